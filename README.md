# Highworth-CORR

Highworth-CORR is the multi-correlator and spoofing-detection array of a secure GNSS timing receiver, built for IHP SG13G2 at 136 MHz.
It tracks 20 GPS L1 C/A channels, ten satellites each with a second window offset in delay, in four hardened partitions of five channels (`corr_partition`) under the top level `corr_top`.
The top holds the sample crossing from the 34 MHz ADC clock, the AXI4-Lite register bus, the estimator that fits two replica peaks to each channel every 1 ms epoch, the tracker that flags distortion, and the 64-bit result stream.
A sky130 build (`corr_top_sky130`) is kept as a synthesized reference that runs the same testbench cycle for cycle.

<img src="runs/corr_top_final.png" alt="corr_top after routing, run 57" width="480">

The specification is under `doc/`: the plan (*Highworth-CORR*), *Highworth-CORR interfaces*, *Physical design* and *Integration notes*.

## Targets

Every measured figure below comes from run 57: `make THREADS=12 SIGNOFF_THREADS=5 release` in one go from a fresh clone of commit 953e26b with an empty `build/` and `HOME` (`runs/clean_release.rst`). The commits after 953e26b change only documents and run records.

| Target | Specification | Measured in run 57 | Check |
|---|---|---|---|
| Setup at slow, 5% OCV, 220 ps uncertainty (320 ps between `clk_core` and `clk_axi`) | 7.35 ns, no violation | partition +0.413 ns, top +0.113 ns (`u_divide.divisor_1x[1]` to `u_divide.g_lane[0].bits[1]`) | sign-off `slack` |
| Hold at fast and typical, 50 ps (150 ps between `clk_core` and `clk_axi`) | no violation | partition +0.051 ns, top +0.058 ns (fast) | sign-off `slack` |
| Port budgets (samples 10.3 ns, AXI 6.6 ns, results 3.7 ns) | met at mean clock arrival | met; port registers within 0.122 ns of their mean at the top | sign-off `slack`, `clocks` |
| Outline | 1.2 : 1 | 3,202.56 x 2,672.46 um (1.198) | floorplan |
| Die area | partition 1,534,000 um2, top 8,645,000 um2 at most | 1,518,152 um2 and 8,558,713 um2 | sign-off `goals` |
| Partition utilization at the start | 52% | 51.92% (60.42% routed) | `make utilization` |
| Top utilization (spine, strip, channels) | not set | 38.08% at the start, 49.68% routed | `make utilization` |
| Channels between partitions | at most 30 um | 26.46 um | floorplan |
| Partition layers | Metal1 to TopMetal1 | signals on Metal2 to TopMetal1 (143 um on TopMetal1), supply on Metal1, Metal5 and TopMetal1 | floorplan and grid |
| `clk_core` insertion and skew | 5.1 ns, 0.7 ns | slow 3.644 to 4.174 ns, skew 0.530 ns (partition registers 3.644 to 3.975 ns), fast 1.597 to 1.844 ns, skew 0.247 ns | `make clock-tree` |
| `clk_axi` against the top's `clk_core` | within 0.7 ns | within 0.100 ns at slow, 0.050 ns at fast | `make clock-tree` |
| Clock slew at the registers | at most 150 ps | partition 78.2 ps, top 122.8 ps (typical) | sign-off `clocks` |
| Slew at the SRAM data pins | at most 0.5952 ns (slow) | top 0.560 ns at `u_tracker.u_history.u_macro/A_DIN[0]`, no pin over | sign-off `electrical` |
| Flat timing over both levels | no violation | **missed**: setup -0.075 ns at slow at one endpoint, `u_epoch_path.strobe_q` to `u_partition_1/root_open`; hold +0.051 ns (fast) | `make flat-timing` |
| Idle power | at most 15% of full-load standard-cell power | 8.87% (25.59 mW against 288.33 mW) | `make idle-power` |
| Static IR drop | 1.5% partition, 1.0% top | 0.070% and 0.189% | sign-off `ir` |
| Refit cycles (20 channels, eight iterations) | at most 136,000 | 28,808 | sign-off `bench` (`workload`) |
| Partition cells after synthesis | at most 49,500 (1.5 x 33,000) | 24,352 | sign-off `size` |
| Top's own cells after synthesis | at most 80,000 (specification estimate 13,000, corrected plan about 38,000) | 43,112 | sign-off `size` |
| Scan chains | at most 1,500 flops | partition 8 chains, longest 969, top 40 chains, longest 1,212, shift simulation passes | `make scan-shift` |
| Mutants caught by each level's own bench | 85% of 30, 70% of 20 in control | partition 86.7% and 90.0%, top 90.0% and 95.0% | sign-off `mutants` |
| RTL outside the wrappers, both kits | identical | identical | `make port-rtl` |
| sky130 netlist against the synthesized and final IHP netlists | equal cycle for cycle, equal flops | equal flops (38,546), and the five bench traces of the synthesized and final IHP netlists equal sky130's cycle for cycle | `make port-netlist` |

## Status

The current design, commit 953e26b and after, passes sign-off at both levels, and misses one own check: **flat timing**.

| Level | With `--record` | Under the release bars |
|---|---|---|
| `corr_partition` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `corr_top` | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed |

These are run 57's `make release` from a fresh clone, which ended with `signoff: failed: flat-timing`.
In the flat timing of both levels (`make flat-timing`, func, slow) one path misses setup by 0.075 ns: from `u_epoch_path.strobe_q` in the top to `root_open` in partition 1, a path that sign-off times only up to the partition's Liberty view, where it passes. The next boundary path has +0.192 ns, and every other corner and mode passes.
Every other own check passed and each of its bad cases failed: the clock tree, scan shift at both levels, four-state, idle power, utilization, port-rtl, port-netlist (five traces of the synthesized and the final IHP netlists equal sky130's cycle for cycle, equal flops), the top's LEF and the top's Liberty views (522 port checks a corner within 1.5 ps).
The sky130 reference passes its bench, 17 of 17.
`signoff/pending` is empty.

Release 1.2 (tag `v1.2`, commit f507201, run 50) is the last release.
Earlier releases, the changes in each release and the review findings are in `runs/release_notes.rst`.

What stays open:

- Flat timing misses setup by 0.075 ns at one boundary path into partition 1 (run 57), so the design is not closed at every level. On the path a `sg13g2_buf_1` drives 0.175 pF at the partition's input with 1.10 ns of slew (`runs/clean_release.rst`); why the partition's Liberty view lets the top pass it was not analysed.
- The same commit gives different layouts on different machines: run 57 differs from runs 53 and 55 from the partition's flow on (`runs/clean_release.rst`), cause not found. Sign-off therefore rests on each build's own layout; run 57's margins are setup +0.113 ns, hold +0.058 ns and 0.035 ns of macro pin slew.
- The trim stage repeats some procedures of the fix stage (`flow/eco_trim.tcl` beside `flow/eco_fix.tcl`) instead of sharing them, so that the earlier ECO stages keep their checksums.
- The detailed router can leave a net open without reporting it (run 57: `clock_pad_net27628` after the ECO's route). The fix and trim stages find and route such nets again; the earlier stages have no such check, and sign-off's `routing` and `lvs` catch one.
- The ECO's reroute loses ground against its estimate (run 57: -0.310 ns estimated, -0.451 ns extracted), and the first fix pass keeps its result even when its reroute makes it worse.
- Surviving mutants (top 3 of 30 and 1 of 20, partition 4 of 30 and 2 of 20) have no added test (*Verification*, section Mutants).
- The twelve bench runs take 43 to 50 s together, over the 40 s that sign-off asks for (a note, not a failure).
- The top's Liberty view carries no OCV derate, and its input arcs contain the delay of the `sg13g2_buf_4` port driver, so a driving cell on its inputs counts it twice. *Integration notes*, section Using the Liberty views, gives the rules.
- The partition bench does not place a `cfg_req` two cycles before a marker, which the top now sends while the sample stream is stopped (*Highworth-CORR interfaces*, section Partition ports). The top bench's stopped-stream case does not check the enable semantics of a write at a restart.
- A fresh checkout writes both GDS files again, because their rule follows the date of `flow/gds.py` and not its content.
- The figures in *Integration notes*, *Physical design* and the plan are those of run 52, an earlier layout, except where they name run 57.

## Hand-off views

`make views` builds every view into `build/flow/LEVEL/`.

| View | Files | Checked by |
|---|---|---|
| GDS | `final.gds` | sign-off `drc` and `lvs` |
| LEF abstract | `LEVEL.lef` | partition: sign-off `macros` at the top; top: `make lef-corr_top` |
| Liberty by corner | `LEVEL_CORNER.lib` (slow, typ, fast); the partition's are bounded for the slew and derate at its pins (`LEVEL_CORNER.raw.lib` as written, `LEVEL_CORNER.bounds` the shifts) | partition: sign-off `macros` and `slack` at the top, `make view-bounds-test` for the bounding script; top: `make view-timing` (every port's slacks within 5 ps of the routed top's) |
| SDC by mode and corner, with clock latencies and port budgets | `LEVEL_func_CORNER.sdc`, `LEVEL_shift_CORNER.sdc` | the top's `func` files by `make view-timing`; the others by no check (sign-off reads the flow's own SDC) |
| Netlist, DEF | `final.v`, `final.def` | sign-off `equiv` and `lvs`, `make port-netlist`, `make scan-shift` |
| SPEF by corner | `final_CORNER.spef` | `make view-timing` (top); sign-off extracts its own |
| sky130 reference netlist | `build/flow/corr_top_sky130/synth.v` | `make port-netlist` |

## Tools

The project needs Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 with NumPy, the IHP SG13G2 and sky130 kits (`PDK_ROOT`, default `/opt/pdk`) and the OpenROAD flow platform files (`FLOW_HOME`, default `/opt/orfs/flow`, read in place).
Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off.

## Test command

    make ci

It runs the model's self-check, the test of the partition's view bounds (`make view-bounds-test`), `signoff run --only lock,design,bench,mutants,coverage` at both IHP levels and `--only lock,design,bench` at the sky130 reference, the flow through global placement of `corr_partition`, the floorplan and scan check with its bad case, and `signoff run --early` at every level. `.ci/run` calls it on a clean checkout.

## Make targets

| Target | Result |
|---|---|
| `make synth`, `place`, `route`, `gds`, `views` | the flow stages of both levels and the hand-off views, in `build/flow/` |
| `make signoff` | every level to GDS, the `signoff` run of each level and the own checks (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make release` | `make signoff` with `--record`, and `signoff run --release` at each level into `build/signoff/LEVEL_release` |
| `make scan-shift`, `four-state`, `flat-timing`, `clock-tree`, `idle-power`, `utilization`, `port-rtl`, `port-netlist`, `lef-corr_top`, `view-timing` | the own checks, each with a `-bad` twin that must fail |
| `make view-bounds-test` | `flow/view_bounds.py` on the case in `tests/cases/` and eight damaged copies, each of which must fail |
| `make vectors`, `density-map`, `pin-map` | the test vectors in `tests/cases/`, the partition's density picture and the top's pin map |
