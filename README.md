# Highworth-CORR

Highworth-CORR is the multi-correlator and spoofing-detection array of a secure GNSS timing receiver, built for IHP SG13G2 at 136 MHz.
It tracks 20 GPS L1 C/A channels, ten satellites each with a second window offset in delay, in four hardened partitions of five channels (`corr_partition`) under the top level `corr_top`.
The top holds the sample crossing from the 34 MHz ADC clock, the AXI4-Lite register bus, the estimator that fits two replica peaks to each channel every 1 ms epoch, the tracker that flags distortion, and the 64-bit result stream.
A sky130 build (`corr_top_sky130`) is kept as a synthesized reference that runs the same testbench cycle for cycle.

<img src="runs/corr_top_final.png" alt="corr_top after routing, run 59" width="480">

The specification is under `doc/`: the plan (*Highworth-CORR*), *Highworth-CORR interfaces*, *Physical design* and *Integration notes*.

## Targets

The rows for setup, hold, `clk_core` skew, clock slew and flat timing give run 59's figures, the layout of the current design (commit f77e2b0, `runs/view_bounds.rst`), beside run 57's. Every other measured figure comes from run 57, `make THREADS=12 SIGNOFF_THREADS=5 release` in one go from a fresh clone of commit 953e26b (`runs/clean_release.rst`), made before the partition's views were bounded; run 59 did not measure them again, or its top's sign-off had not reached them when this was written.

| Target | Specification | Measured | Check |
|---|---|---|---|
| Setup at slow, 5% OCV, 220 ps uncertainty (320 ps between `clk_core` and `clk_axi`) | 7.35 ns, no violation | run 59: partition +0.410 ns, top +0.039 ns (`fit_amp2_i[9]` to `u_estimator.g_pool[0].u_multiply.rows_held[85]`); run 57: +0.413 and +0.113 ns | sign-off `slack` |
| Hold at fast and typical, 50 ps (150 ps between `clk_core` and `clk_axi`) | no violation | run 59: partition +0.031 ns, top +0.032 ns (fast); run 57: +0.051 and +0.058 ns | sign-off `slack` |
| Port budgets (samples 10.3 ns, AXI 6.6 ns, results 3.7 ns) | met at mean clock arrival | met; port registers within 0.122 ns of their mean at the top | sign-off `slack`, `clocks` |
| Outline | 1.2 : 1 | 3,202.56 x 2,672.46 um (1.198) | floorplan |
| Die area | partition 1,534,000 um2, top 8,645,000 um2 at most | 1,518,152 um2 and 8,558,713 um2 | sign-off `goals` |
| Partition utilization at the start | 52% | 51.92% (60.42% routed) | `make utilization` |
| Top utilization (spine, strip, channels) | not set | 38.08% at the start, 49.68% routed | `make utilization` |
| Channels between partitions | at most 30 um | 26.46 um | floorplan |
| Partition layers | Metal1 to TopMetal1 | signals on Metal2 to TopMetal1 (143 um on TopMetal1), supply on Metal1, Metal5 and TopMetal1 | floorplan and grid |
| `clk_core` insertion and skew | 5.1 ns, 0.7 ns | run 59: **skew missed**, 0.942 ns at slow (3.603 to 4.545 ns); run 57: slow 3.644 to 4.174 ns, skew 0.530 ns (partition registers 3.644 to 3.975 ns), fast 1.597 to 1.844 ns, skew 0.247 ns | `make clock-tree` |
| `clk_axi` against the top's `clk_core` | within 0.7 ns | within 0.100 ns at slow, 0.050 ns at fast | `make clock-tree` |
| Clock slew at the registers | at most 150 ps | run 59: partition 78.2 ps, top **290.57 ps, missed** at 5 pins (typical); run 57: 78.2 and 122.8 ps | sign-off `clocks` |
| Slew at the SRAM data pins | at most 0.5952 ns (slow) | top 0.560 ns at `u_tracker.u_history.u_macro/A_DIN[0]`, no pin over | sign-off `electrical` |
| Flat timing over both levels | no violation | run 59: setup +0.007 ns at slow (boundary paths at least +0.467 ns, `u_epoch_path.strobe_q` to `u_partition_3/root_open`), hold +0.032 ns (fast); run 57: missed, -0.075 ns on the `strobe_q` to `root_open` path | `make flat-timing` |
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

The current design is commit f77e2b0 and after: the partition's Liberty views are bounded for the slew and derate that the top may present at its pins (*Physical design*, section Partition view bounds), which closes the boundary path that run 57's flat timing missed.
Its layout is run 59 (`runs/view_bounds.rst`), built from an empty `build/` on this commit's flow in several `make` invocations (the partition, its views, then `make THREADS=12 views`) and judged by the sign-off runs and own checks that `make release` makes, started one by one instead of by one `make release`, to finish within the session.

| Level | With `--record` | Under the release bars |
|---|---|---|
| `corr_partition` | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 30 passed |
| `corr_top` | **fails `clocks`**: clock slew 290.57 ps against 150 ps at 5 of 7,554 register clock pins (typical, both modes); at 12:11 UTC 25 further checks had passed (among them slack, electrical, drc, lvs, routing, equiv, gatesim and coverage) and ir, mutants, levels, goals and record were still running | **fails `clocks`** in the same way; at 12:11 UTC 21 further checks had passed and the rest were still running |

The top's clock slew miss lies on a leaf net that the trim stage split (`u_register_block.dump_capture[10]` on `trim_clock_net1`, whose new `sg13g2_buf_8` drives five spread sinks); it stands as the `corr_top:clocks` row of `signoff/pending`, and a scripted ECO on that net is next. Every other check of the top's sign-off that had ended when this was written passed, slack among them (setup +0.039 ns at slow, `g_pool[0].u_multiply.rows_held[85]`; hold +0.032 ns at fast); `runs/view_bounds.rst` lists them. The verdicts of the checks still running are not known, and `runs/signoff.csv` holds run 59's partition rows beside run 57's top rows, since the top's recorded run had not ended.

Flat timing of both levels (`make flat-timing`, on sign-off's netlists and parasitics) passes in every session that ran: functional mode at slow setup +0.007 ns (`result_data[27]` to its port) and hold +0.054 ns, at typical +1.134 and +0.049 ns, at fast +1.779 and +0.032 ns. The boundary path that run 57 missed, from `u_epoch_path.strobe_q` to a partition's `root_open`, now has +0.467 ns (partition 3), and the worst boundary path of every other kind at least +0.533 ns. Shift mode passes at every corner (setup at least +5.539 ns, hold at least +0.032 ns). Both bad cases are rejected, as they must be.
The partition's own checks (scan shift, four-state, port-rtl) and the sky130 reference's bench passed, each bad case failing; port-netlist compares equal flops (38,546) between sky130 and the final IHP netlists; its traces and the top's other own checks (scan shift, utilization, LEF, views, idle power) had not ended when this was written, so their verdicts on run 59 are not known.
The own clock-tree check fails at slow: the `clk_core` registers of both levels span 3.603 to 4.545 ns, a skew of 0.942 ns against 0.7 ns, the latest behind the useful-skew delay cells that the trim stage added (`u_divide.g_lane[0].bits[0]`); it passes at fast.
`signoff/pending` holds the `corr_top:clocks` and `clock-tree` rows.

Release 1.2 (tag `v1.2`, commit f507201, run 50) is the last release.
Earlier releases, the changes in each release and the review findings are in `runs/release_notes.rst`.

What stays open:

- The top does not pass sign-off: its `clocks` check fails on clock slew at five register clock pins behind a leaf that the trim stage split (run 59, `signoff/pending`). The trim stage does not time a split leaf again after routing it.
- The own clock-tree check fails at slow with 0.942 ns of `clk_core` skew against 0.7 ns (run 59, `signoff/pending`): the trim stage's useful skew is not bounded by the tree's skew target.
- Run 59 was not made by one `make release` from a clean checkout: the layout came from several `make` invocations on one empty `build/`, and the sign-off runs and own checks were started one by one. A `make` for the top's picture, made after the views, wrote the partition's slow view and abstract again while the top's sign-off ran (the view had been left older than the partition's database by the make fault that commit f77e2b0 mends); both came out byte for byte as before.
- The same commit gives different layouts on different machines. Runs 53, 55, 58 and 59 agree on the partition's final stage and run 57 does not; run 59 equals run 57 through the partition's global route, so the first step that differs is the partition's detailed route or its extraction (`runs/view_bounds.rst`). Why was not found. Sign-off therefore rests on each build's own layout.
- The view bounds are pessimistic for hold: every input's hold check assumes 0.25 ns of slew at `clk_core` (the clock pin's limit), where the top's tree gives less, so the top may add hold delay that the flat timing does not need. The partition's clock-to-output arcs are written for the late path only, so the top's hold checks on the partition's outputs read them with the early derate; the flat timing times those paths from the netlists.
- The trim stage repeats some procedures of the fix stage (`flow/eco_trim.tcl` beside `flow/eco_fix.tcl`) instead of sharing them, so that the earlier ECO stages keep their checksums.
- The detailed router can leave a net open without reporting it (run 57: `clock_pad_net27628` after the ECO's route). The fix and trim stages find and route such nets again; the earlier stages have no such check, and sign-off's `routing` and `lvs` catch one.
- The ECO's reroute loses ground against its estimate (run 59: -0.189 ns estimated, -0.303 ns extracted; run 57: -0.310 and -0.451 ns), and the first fix pass keeps its result even when its reroute makes it worse.
- Surviving mutants (top 3 of 30 and 1 of 20, partition 4 of 30 and 2 of 20) have no added test (*Verification*, section Mutants).
- The twelve bench runs take 43 to 50 s together, over the 40 s that sign-off asks for (a note, not a failure).
- The top's Liberty view carries no OCV derate, and its input arcs contain the delay of the `sg13g2_buf_4` port driver, so a driving cell on its inputs counts it twice. *Integration notes*, section Using the Liberty views, gives the rules.
- The partition bench does not place a `cfg_req` two cycles before a marker, which the top now sends while the sample stream is stopped (*Highworth-CORR interfaces*, section Partition ports). The top bench's stopped-stream case does not check the enable semantics of a write at a restart.
- A fresh checkout writes both GDS files again, because their rule follows the date of `flow/gds.py` and not its content.
- The figures in *Integration notes*, *Physical design* and the plan are those of run 52, an earlier layout, except where they name run 57 or run 59.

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
