# Highworth-CORR

Highworth-CORR is the multi-correlator and spoofing-detection array of a secure GNSS timing receiver, built for IHP SG13G2 at 136 MHz.
It tracks 20 GPS L1 C/A channels, ten satellites each with a second window offset in delay, in four hardened partitions of five channels (`corr_partition`) under the top level `corr_top`.
The top holds the sample crossing from the 34 MHz ADC clock, the AXI4-Lite register bus, the estimator that fits two replica peaks to each channel every 1 ms epoch, the tracker that flags distortion, and the 64-bit result stream.
A sky130 build (`corr_top_sky130`) is kept as a synthesized reference that runs the same testbench cycle for cycle.

<img src="runs/corr_top_final.png" alt="corr_top after routing, run 52" width="480">

The specification is under `doc/`: the plan (*Highworth-CORR*), *Highworth-CORR interfaces*, *Physical design* and *Integration notes*.

## Targets

Every measured figure below comes from run 52, the last layout that passed sign-off. It was made from the design as it stood before commit fb2fcd8 (the restart sum of `estimator_control`) and commit 5aa5e56 (the wider trim stage): the partition and the top up to its fix passes are run 51's clean build of commit ae521d2, and the top's trim stage (commit fccbd01) was added on that build. Partition figures are run 51's, since run 52 changed nothing in the partition. The layout of the current design (runs 53 and 55, `runs/clean_rebuild.rst`) has no complete sign-off run yet; its flow gives setup +0.058 ns and hold +0.026 ns (fast) at the top's final stage (run 53).

| Target | Specification | Measured in run 52 | Check |
|---|---|---|---|
| Setup at slow, 5% OCV, 220 ps uncertainty (320 ps between `clk_core` and `clk_axi`) | 7.35 ns, no violation | partition +0.410 ns, top +0.034 ns (`u_estimator.u_control.held_restart` to `fit_delay2[12]`) | sign-off `slack` |
| Hold at fast and typical, 50 ps (150 ps between `clk_core` and `clk_axi`) | no violation | partition +0.032 ns, top +0.058 ns (fast) | sign-off `slack` |
| Port budgets (samples 10.3 ns, AXI 6.6 ns, results 3.7 ns) | met at mean clock arrival | met; port registers within 0.108 ns (partition) and 0.238 ns (top) of their mean | sign-off `slack`, `clocks` |
| Outline | 1.2 : 1 | 3,202.56 x 2,672.46 um (1.198) | floorplan |
| Die area | partition 1,534,000 um2, top 8,645,000 um2 at most | 1,518,152 um2 and 8,558,713 um2 | sign-off `goals` |
| Partition utilization at the start | 52% | 51.92% (60.42% routed) | `make utilization` |
| Top utilization (spine, strip, channels) | not set | 38.06% at the start, 49.32% routed | `make utilization` |
| Channels between partitions | at most 30 um | 26.46 um | floorplan |
| Partition layers | Metal1 to TopMetal1 | signals on Metal2 to TopMetal1 (143 um on TopMetal1), supply on Metal1, Metal5 and TopMetal1 | floorplan and grid |
| `clk_core` insertion and skew | 5.1 ns, 0.7 ns | slow 3.619 to 4.211 ns, skew 0.592 ns (partition registers 3.619 to 3.958 ns), fast 1.586 to 1.839 ns, skew 0.252 ns | `make clock-tree` |
| `clk_axi` against the top's `clk_core` | within 0.7 ns | 0.171 ns at slow, 0.046 ns at fast | `make clock-tree` |
| Clock slew at the registers | at most 150 ps | partition 78.2 ps, top 117.8 ps (typical) | sign-off `clocks` |
| Idle power | at most 15% of full-load standard-cell power | 9.07% (26.05 mW against 287.38 mW) | `make idle-power` |
| Static IR drop | 1.5% partition, 1.0% top | 0.070% and 0.198% | sign-off `ir` |
| Refit cycles (20 channels, eight iterations) | at most 136,000 | 28,808 | sign-off `bench` (`workload`) |
| Partition cells after synthesis | at most 49,500 (1.5 x 33,000) | 24,352 | sign-off `size` |
| Top's own cells after synthesis | at most 80,000 (specification estimate 13,000, corrected plan about 38,000) | 43,078 | sign-off `size` |
| Scan chains | at most 1,500 flops | partition 8 chains, longest 969, top 40 chains, longest 1,212, shift simulation passes | `make scan-shift` |
| Mutants caught by each level's own bench | 85% of 30, 70% of 20 in control | partition 86.7% and 90.0%, top 86.7% and 95.0%; top 90.0% and 95.0% on the current RTL (`signoff run --only lock,design,bench,mutants,coverage` on commit fb2fcd8) | sign-off `mutants` |
| RTL outside the wrappers, both kits | identical | identical | `make port-rtl` |
| sky130 netlist against the synthesized and final IHP netlists | equal cycle for cycle, equal flops | equal flops (38,546), and the five bench traces of the synthesized and final IHP netlists equal sky130's cycle for cycle | `make port-netlist` |

## Status

The current design, commit b95bac9 and after, is **not signed off**.
`make signoff` from a clean checkout of commit 0a51a5d failed the top on machines other than this one: setup -0.330 ns from `u_estimator.u_control.held_restart` to `fit_delay2[13]` (37 of 15,580 endpoints under zero, -3.662 ns in all, and `record` with it), slew at three macro data pins (0.726 ns at the shape table's `A_DIN[47]` and 0.719 ns at the tracker history's `A_DIN[1]`, against 0.595 ns) and clock slew at typical (223.7 ps at `part_sample_epoch`, six of 7,554 pins over 150 ps).
On this project's machines the same commit gave run 51's layout on two machines and at 3, 4 and 12 threads (runs 51, 54 and 56), so those misses were not reproduced and their cause was not found.
Commit fb2fcd8 moves the restart selection in `estimator_control` to the end of the paths into `delay1` and `delay2` (proved equal to the design before it), and commit 5aa5e56 widens the trim stage so that it also buffers a macro pin that no driver size mends and hands clock pins over the slew target to a new leaf buffer (*Physical design*, section Trim stage).
Run 53 built the current design and reached setup +0.058 ns and hold +0.026 ns at the top's final stage; its sign-off run was lost with its machine before it ended. Run 55, `make release` in one go from a clean clone of b95bac9 on the replacement machine, equals run 53 as far as the top's first fix pass (-0.073 ns extracted) and had not reached sign-off when this was written. Until a sign-off run of the current design ends, each of the misses above stays open.

The last sign-off pass is that of run 52's layout, of the design before fb2fcd8: `make release` on run 52's build (commit fce3846, 15:35 to 18:17 UTC, 2 h 42 min, no flow stage rebuilt) ended with `signoff: every level and own check passed`.
Commit ae521d2 mends two faults of the top (a register access after a strobe waited without limit while the sample stream was stopped, and records were sent under a later epoch's header after `est_enable` was cleared) and times 0.10 ns of pin skew between `clk_core` and `clk_axi`, so the top was laid out again in run 51 (`runs/top_fixes_layout.rst`).
That layout missed setup at two estimator endpoints, slew at one macro pin and clock slew at two register pins, so a trim stage after the top's fix passes (commits 30300f8 and fccbd01) mends them on the routed database in run 52 (`runs/top_trim.rst`).

| Level | With `--record` | Under the release bars |
|---|---|---|
| `corr_partition` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `corr_top` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

Every own check passed in that run and each of its bad cases failed: flat timing (six sessions, worst +0.034 ns setup and +0.048 ns hold), the clock tree, scan shift at both levels, four-state, idle power, utilization, port-rtl, port-netlist (five traces of the final IHP netlist equal sky130's), the top's LEF and the top's Liberty views (522 port checks a corner within 1.3 ps).
The sky130 reference passes its bench, 17 of 17.
`signoff/pending` is empty.

Release 1.2 (tag `v1.2`, commit f507201, run 50) is the last release, with both faults above still in it.
Earlier releases, the changes in each release and the review findings are in `runs/release_notes.rst`.

What stays open:

- The current design has no sign-off verdict (runs 53 and 55), and the misses of 0a51a5d's builds elsewhere (setup -0.330 ns, macro pin slew 0.726 ns against 0.595 ns, clock slew 223.7 ps against 150 ps) were neither reproduced here nor shown to be mended. The flow's margins on the current layout are thin: setup +0.058 ns and hold +0.026 ns at the top's final stage (run 53). `make release` in one go from a clean clone has not ended for the current design.
- The trim stage repeats some procedures of the fix stage (`flow/eco_trim.tcl` beside `flow/eco_fix.tcl`) instead of sharing them, so that the earlier ECO stages keep their checksums.
- The detailed router can leave a net open without reporting it (run 52, trial 4). The trim stage finds and routes such nets again; the earlier stages have no such check, and sign-off's `routing` and `lvs` catch one.
- The ECO's reroute loses 0.27 to 0.62 ns against its estimate (runs 44, 49 and 51), and the first fix pass keeps its result even when its reroute makes it worse.
- Two clean builds of the same partition flow differ by a few picoseconds (runs 47 and 49, and runs 50 and 51), cause not found.
- Surviving mutants (top 3 of 30 and 1 of 20 on the current RTL, partition 4 of 30 and 2 of 20) have no added test (*Verification*, section Mutants).
- The twelve bench runs take 43 to 50 s together on this machine, over the 40 s that sign-off asks for (a note, not a failure).
- The top's Liberty view carries no OCV derate, and its input arcs contain the delay of the `sg13g2_buf_4` port driver, so a driving cell on its inputs counts it twice. *Integration notes*, section Using the Liberty views, gives the rules.
- The partition bench does not place a `cfg_req` two cycles before a marker, which the top now sends while the sample stream is stopped (*Highworth-CORR interfaces*, section Partition ports). The top bench's stopped-stream case does not check the enable semantics of a write at a restart.
- A fresh checkout writes both GDS files again, because their rule follows the date of `flow/gds.py` and not its content.

## Hand-off views

`make views` builds every view into `build/flow/LEVEL/`.

| View | Files | Checked by |
|---|---|---|
| GDS | `final.gds` | sign-off `drc` and `lvs` |
| LEF abstract | `LEVEL.lef` | partition: sign-off `macros` at the top; top: `make lef-corr_top` |
| Liberty by corner | `LEVEL_CORNER.lib` (slow, typ, fast) | partition: sign-off `macros` and `slack` at the top; top: `make view-timing` (every port's slacks within 5 ps of the routed top's) |
| SDC by mode and corner, with clock latencies and port budgets | `LEVEL_func_CORNER.sdc`, `LEVEL_shift_CORNER.sdc` | the top's `func` files by `make view-timing`; the others by no check (sign-off reads the flow's own SDC) |
| Netlist, DEF | `final.v`, `final.def` | sign-off `equiv` and `lvs`, `make port-netlist`, `make scan-shift` |
| SPEF by corner | `final_CORNER.spef` | `make view-timing` (top); sign-off extracts its own |
| sky130 reference netlist | `build/flow/corr_top_sky130/synth.v` | `make port-netlist` |

## Tools

The project needs Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 with NumPy, the IHP SG13G2 and sky130 kits (`PDK_ROOT`, default `/opt/pdk`) and the OpenROAD flow platform files (`FLOW_HOME`, default `/opt/orfs/flow`, read in place).
Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off.

## Test command

    make ci

It runs the model's self-check, `signoff run --only lock,design,bench,mutants,coverage` at both IHP levels and `--only lock,design,bench` at the sky130 reference, the flow through global placement of `corr_partition`, the floorplan and scan check with its bad case, and `signoff run --early` at every level. `.ci/run` calls it on a clean checkout.

## Make targets

| Target | Result |
|---|---|
| `make synth`, `place`, `route`, `gds`, `views` | the flow stages of both levels and the hand-off views, in `build/flow/` |
| `make signoff` | every level to GDS, the `signoff` run of each level and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | `make signoff` with `--record`, and `signoff run --release` at each level into `build/signoff/LEVEL_release` |
| `make scan-shift`, `four-state`, `flat-timing`, `clock-tree`, `idle-power`, `utilization`, `port-rtl`, `port-netlist`, `lef-corr_top`, `view-timing` | the own checks, each with a `-bad` twin that must fail |
| `make vectors`, `density-map`, `pin-map` | the test vectors in `tests/cases/`, the partition's density picture and the top's pin map |
