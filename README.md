# Highworth-CORR

Highworth-CORR is the multi-correlator and spoofing-detection array of a secure GNSS timing receiver, built for IHP SG13G2 at 136 MHz.
It tracks 20 GPS L1 C/A channels, ten satellites each with a second window offset in delay, in four hardened partitions of five channels (`corr_partition`) under the top level `corr_top`.
The top holds the sample crossing from the 34 MHz ADC clock, the AXI4-Lite register bus, the estimator that fits two replica peaks to each channel every 1 ms epoch, the tracker that flags distortion, and the 64-bit result stream.
A sky130 build (`corr_top_sky130`) is kept as a synthesized reference that runs the same testbench cycle for cycle.

<img src="runs/corr_top_final.png" alt="corr_top after routing, release 1.0 (run 29)" width="480">

The specification starts with the plan (*Highworth-CORR*), the ports and registers are in *Highworth-CORR interfaces*, the layout plan in *Physical design* and the hand-off in *Integration notes*, all under `doc/`.

## Release 1.0

Release 1.0 is the commit that adds this section, tagged `v1.0`.
Its design, constraints and flow are those of commit f49f5d7, and run 29 built every result (`runs/release.rst`).
`make THREADS=9 SIGNOFF_THREADS=5 SIGNOFF_FLAGS="--release --record" signoff` started on a clean checkout of commit 0954888 with an empty `HOME`. It stopped in the top's post-route ECO (GRT-0232), which commit f49f5d7 fixes, and the same command then continued from the saved databases, so it did not run in one go.
Sign-off refuses `--release` and `--record` together, so that command ran every own check but no level run, and the level runs were made after it in the same checkout, once with `--record` and once with `--release`.
The commits from f49f5d7 to the tag change only documents, run records, `runs/signoff.csv` and the reasons in `signoff/pending`.

## Since release 1.0

The commits after the tag change the design and flow, and no build of them has been signed off yet.

| Change | Commits | Run | Result |
|---|---|---|---|
| Small register clusters get tree parts of their own | cef3cff | 30 (tree stage) | skew 0.319 -> 0.249 ns at slow on run 29's placement; routed in run 31, but not measured there |
| The estimator registers the selected partition's read data and valid before use (reviewed, RD-1 to RD-6) | dd7a2c9 | 31 | the 384 `u_pass` endpoints of run 29 are gone; the dump-read grant round trip becomes the worst path (-1.181 ns after the ECO) |
| `make release`: both levels recorded, then judged under the release bars in runs of their own | 75ef310 | 31 | ran from a clean checkout of 0788ee1 without a stop to the level runs, ended during the top's release run; partition SIGNOFF PASS under the release bars, top SIGNOFF FAIL (`runs/top_fourth_attempt.rst`) |
| A second post-route ECO round at the top, tried and removed | e8eda3e to 0788ee1, b0cda2c | 31, 32 | -0.832 -> -0.522 ns on run 29's layout, but on run 31 a buffer chain (-2.301 ns) and an open clock trunk net (`runs/eco_second_round.rst`) |
| The estimator registers the grant and requests a dump word in every other cycle; the partition allows a withdrawn request (reviewed, RG-1 to RG-3) | a781b63 to 4932a83 | 33 | grant paths gone at global route; `refit_cycles` 28,808; partition bench gains a `withdraw` run |
| The top skips setup repair at the clock-tree stage | ab1210d | 33 | the 43-buffer chain on a divider net is gone; global route -0.577 ns after repair, 45 endpoints, all in the divider lanes and multiplier pool |
| The register block registers the dump window's answer and read data before its answer multiplexer (reviewed, RW-1 to RW-8) | f401466, d0b1fa6 | 37 | a dump-window read takes one core cycle more; top bench 17 of 17; no `answer_word` path among the 14 endpoints left at global route |
| The top's place-stage setup repair sizes, swaps and clones but does not buffer | 03c2e90 | 35 | the 40-buffer chain of run 34 is gone; place stage -0.70 -> +0.04 ns |
| Cells that global placement leaves in a channel are legalized into the spine before the channels open to repeaters | 6cd5e8a | 37 | the clock detour round partition 1 to five `result_data` registers (hold -4.177 ns at global route in run 35) is gone; global route -0.493 ns after repair, 14 endpoints, -1.00 ns |

## Targets

Every figure comes from run 29.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow, 5% OCV, 220 ps uncertainty | 7.35 ns, no violation | partition +0.289 ns; top **-0.832 ns** over 461 endpoints (open) | sign-off `slack` |
| Hold, fast and typical corners, 50 ps | no violation | partition +0.020 ns; top +0.051 ns | sign-off `slack` |
| Port budgets (samples 10.3 ns, AXI 6.6 ns, results 3.7 ns) | met at mean clock arrival | met at both levels (port registers within 0.131 ns of their mean, no port endpoint fails) | sign-off `slack` |
| Outline | 1.2 : 1 | 3,202.56 x 2,672.46 um (1.198) | floorplan |
| Die area | partition at most 1,534,000 um2, top at most 8,645,000 um2 | 1,518,152 um2 and 8,558,713 um2 | sign-off `goals` |
| Starting utilization in partitions | 52% | 51.92% (60.47% after routing) | `make utilization` |
| Top utilization (spine, strip and channels) | not set | 37.83% at the start, 48.93% after routing | `make utilization` |
| Channels between partitions | at most 30 um | 26.46 um | floorplan |
| Partition layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, supply on Metal1, Metal5 and TopMetal1 | floorplan and grid |
| Clock insertion to any `clk_core` flop, skew | 5.1 ns, 0.7 ns | 3.703 to 4.862 ns at slow, skew **1.160 ns** (open; the latest register is one of the core reset synchronizer, `u_reset_core.g_hold[1]`, and every partition register lies within 3.703 to 3.994 ns); 1.600 to 2.176 ns at fast | `make clock-tree` |
| `clk_axi` at the top's `clk_core` insertion | within 0.7 ns | 0.055 ns at slow, 0.038 ns at fast | `make clock-tree` |
| Clock slew at the registers | at most 150 ps | 95.5 ps at typical | sign-off `clocks` |
| Idle power | at most 15% of full-load standard-cell power | 8.68% (24.86 mW against 286.36 mW) | `make idle-power` |
| Static IR drop | 1.5% partition, 1.0% top | 0.054% and 0.177% | sign-off `ir` |
| Refit cycles (20 channels, eight iterations) | at most 136,000 | 28,568 | bench `workload`, sign-off `bench` |
| Partition cells after synthesis | at most 49,500 (1.5 x 33,000) | 24,352 | sign-off `size` |
| Top cells of its own after synthesis | specification estimate 13,000; corrected plan about 38,000; limit 80,000 | 43,391 | sign-off `size` |
| Scan chains | at most 1,500 flops | partition 8 chains, longest 969; top 40 chains, longest 1,198; shift simulation passes at both levels | `make scan-shift` |
| Mutants by each level's own bench | 85% of 30, 70% of 20 in control | partition 86.7% and 90.0%; top 86.7% and 90.0% | sign-off `mutants`, release bars |
| RTL outside the wrappers identical for both kits | identical | equal | `make port-rtl` |
| sky130 netlist cycle for cycle, equal flops | equal | equal traces in five bench runs and 38,464 flops on both kits, against the synthesized and the final IHP netlists | `make port-netlist` |

## Status

The design is **not signed off**. The first five items give release 1.0 (run 29).

- `corr_partition`: **SIGNOFF PASS**, 29 checks passed under the release bars (`signoff run --release`, run 29).
- `corr_top`: **SIGNOFF OPEN**, 27 checks passed with two open, listed in `signoff/pending`; under the release bars it fails on those two alone. Setup misses by 0.832 ns at 461 endpoints, 384 of them the estimator's dump-word registers, which load the partitions' read data through the partition select in the cycle the words arrive from up to 1 mm away. One buffer output is 23.5 fF over the 300 fF capacitance limit. Three attempts on the top's timing are recorded (repair at global route, the post-route ECO, the ECO with an electrical repair). The fourth, registers on the read data and on the grant at the estimator, is on the design after the tag (see Since release 1.0) and has been built only to global route.
- Own checks on run 29: scan shift, four-state, idle power, utilization, both port checks and the top's abstract check pass, and every own check fails on its bad case. Flat timing fails on the same setup paths. The clock-tree check fails on skew (1.160 ns against 0.7 ns at slow), set by its latest register, `u_reset_core.g_hold[1].u_hold.u_second` at 4.862 ns; every partition register lies between 3.703 and 3.994 ns.
- The sky130 reference passes its bench (17 of 17) and equals both IHP netlists cycle for cycle.
- Sign-off judges a hardened block's LEF only from the level above it (`macros`), where `corr_partition`'s abstract passes. No level lies above `corr_top`, so its abstract is checked by the own `make lef-corr_top`, which passes.
- Release 1.0 itself was not built in one go (see Release 1.0). `make release` ran from a clean checkout of commit 0788ee1 without a stop through every stage and the level runs in run 31, and it was ended during the top's release run and the STA checks after it, because the second ECO round had broken the top's layout.
- On the current design the top reaches -0.577 ns at global route (run 33), set by the estimator's divider lanes, whose logic and quotient registers lie 1.8 mm apart along the spine. Routed with its ECO, the final stage reads -1.455 ns over 218 endpoints (-53.9 ns in all, against -232.9 ns in release 1.0), set by the register window's read of the dump memories (`u_register_block.answer_word`), then the multiplier pool (-0.649 ns) and the divider lanes (-0.504 ns), with three pins over the slew limit. Sign-off has not been run on it (`runs/top_fourth_attempt.rst`).

The findings of the review of run 13 and the runs that show each one fixed:

| Finding | Fix | Run |
|---|---|---|
| Clock tree not designed | clock plan and budgets in *Physical design*, trunk and trees by script, two gates in series | 29: insertion 3.703 to 4.862 ns at slow, `clk_axi` within 0.055 ns; skew open (one pair of reset-synchronizer registers) |
| Root-gate enables from far registers | enables registered next to each gate, a cycle ahead | 29: gating checks pass in sign-off `slack` |
| Repair only after the tree | repair at global route and a post-route ECO on extracted parasitics, margins from correlation | 29: partition signed off; top setup open at -0.832 ns |
| Unbuffered static nets, tie cells, ports, memory read data | place-stage fixes, and an electrical repair in the top's ECO | 29: partition passes; top one pin over its capacitance limit |
| Clock pins too close to other pins | pins spaced 3 um, rows cleared at the channel mouths | 29: detailed route 77 minutes at 9 threads, against 4 h 10 min in run 13 |
| Window multiplexer in one cycle | registered window select, one AXI edge more per channel-state read | 29: no `state_rdata` path fails |
| Partition short of the mutant bar by the top bench | the partition's own bench is its design bench | 29: 86.7% and 90.0% under the release bars |
| Marker delay measured once in the top bench | every marker placed from the strobe's phase, and strobes at moving phases in the `axi` run | bench `axi`, sign-off `bench` in run 29 |

The RTL was frozen at commit a8ba6d0 and changed afterwards only for the review's findings, each change reviewed from the requirements (*Design review*).

## Tools

The project needs the installed EDA tools and kits of its machine: Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 with NumPy, the IHP SG13G2 and sky130 kits (`PDK_ROOT`, default `/opt/pdk`) and the OpenROAD flow platform files (`FLOW_HOME`, default `/opt/orfs/flow`, read in place).
Sign-off is the machine's `signoff` command, and only its SIGNOFF PASS counts as signed off.

## Test command

    make ci

It runs the model's self-check, `signoff run --only lock,design,bench,mutants,coverage` at both IHP levels and `--only lock,design,bench` at the sky130 reference, the flow through global placement of `corr_partition`, the floorplan and scan check (also on a damaged layout, which it must reject) and `signoff run --early` at every level.
`.ci/run` calls it on a clean checkout.

## Make targets

| Target | Result |
|---|---|
| `make synth`, `make place`, `make route`, `make gds` | the flow stages of both levels, in `build/flow/` |
| `make views` | hand-off views of both levels: GDS, LEF, Liberty by corner, netlist, DEF, SPEF by corner, SDC by mode and corner, and the sky130 netlist |
| `make signoff` | every level to GDS, the `signoff` runs of each level and the project's own checks; `make signoff-LEVEL` runs one level, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` and `SIGNOFF_FLAGS=--release` applies the release bars (sign-off refuses the two together) |
| `make release` | `make signoff` with `--record`, followed by `signoff run --release` at each level with its own `--out` (`build/signoff/LEVEL_release`) |
| `make scan-shift`, `four-state`, `flat-timing`, `clock-tree`, `idle-power`, `utilization`, `port-rtl`, `port-netlist`, `lef-corr_top` | the own checks, each with a `-bad` twin that must fail |
| `make vectors` | regenerates `tests/cases/` from the model |
| `make density-map`, `make pin-map` | the partition's density picture and the top's pin map |

Make runs one recipe at a time, and build results go to `build/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | shared RTL, one module per file |
| `rtl/ihp/`, `rtl/sky130/` | memory, clock-gate and synchronizer wrappers of each kit |
| `tb/` | the top-level and partition testbenches, and the benches of the own checks |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors and the bad inputs of the own checks |
| `flow/` | constraints by mode and the Yosys and OpenROAD stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, physical design, integration notes and design review |
| `runs/` | runs table, run records and layout pictures |
