# Highworth-CORR

Highworth-CORR is the multi-correlator and spoofing-detection array of a secure GNSS timing receiver, built for IHP SG13G2 at 136 MHz.
It tracks 20 GPS L1 C/A channels, ten satellites each with a second window offset in delay, in four hardened partitions of five channels (`corr_partition`) under the top level `corr_top`.
The top holds the sample crossing from the 34 MHz ADC clock, the AXI4-Lite register bus, the estimator that fits two replica peaks to each channel every 1 ms epoch, the tracker that flags distortion, and the 64-bit result stream.
A sky130 build (`corr_top_sky130`) is kept as a synthesized reference that runs the same testbench cycle for cycle.

<img src="runs/corr_top_final.png" alt="corr_top after routing, run 28" width="480">

The specification starts with the plan (*Highworth-CORR*), the ports and registers are in *Highworth-CORR interfaces*, the layout plan in *Physical design* and the hand-off in *Integration notes*, all under `doc/`.

## Targets

Figures come from the runs named. Run 25 is the partition and run 28 the top, both built by make from the RTL and flow of commit 5be45b6 (the runs table and the records are in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at slow, 5% OCV, 220 ps uncertainty | 7.35 ns, no violation | partition +0.289 ns; top -0.842 ns over 517 endpoints | runs 25 and 28, sign-off |
| Hold, fast and typical corners, 50 ps | no violation | partition +0.020 ns; top +0.053 ns | runs 25 and 28, sign-off |
| Port budgets (samples 10.3 ns, AXI 6.6 ns, results 3.7 ns) | met at mean clock arrival | met at both levels (no port endpoint fails) | runs 25 and 28, sign-off |
| Outline | 1.2 : 1 | 3,202.56 x 2,672.46 um (1.198) | run 28 |
| Die area | partition at most 1,534,000 um2, top at most 8,645,000 um2 | 1,518,152 um2 and 8,558,713 um2 (goals pass) | runs 25 and 28, sign-off |
| Starting utilization in partitions | 52% | 51.92% (60.47% final) | run 25, `make utilization` |
| Top utilization (spine, strip and channels) | not set | 37.83% at the start, 48.88% final | run 28, `make utilization` |
| Channels between partitions | at most 30 um | 26.46 um | run 28 |
| Partition layers | Metal1 to TopMetal1 | signals on Metal2 to Metal5, supply on Metal1, Metal5 and TopMetal1 | run 25 |
| Clock insertion to any `clk_core` flop, skew | 5.1 ns, 0.7 ns | 3.769 to 4.704 ns at slow, skew 0.935 ns (one late reset register; all others within 3.769 to 4.079 ns); 1.609 to 2.109 ns at fast | run 28, `make clock-tree` |
| `clk_axi` at the top's `clk_core` insertion | within 0.7 ns | 0.149 ns at slow, 0.035 ns at fast | run 28, `make clock-tree` |
| Clock slew at the registers | at most 150 ps | 126 ps | run 28, sign-off `clocks` |
| Idle power | at most 15% of full-load standard-cell power | 8.70% (24.95 mW against 286.74 mW) | run 28, `make idle-power` |
| Static IR drop | 1.5% partition, 1.0% top | 0.054% and 0.204% | runs 25 and 28, sign-off `ir` |
| Refit cycles (20 channels, eight iterations) | at most 136,000 | 28,568 | bench `workload`, sign-off `bench` |
| Partition cells after synthesis | at most 49,500 (1.5 x 33,000) | 24,352 | run 25, sign-off `size` |
| Top cells of its own after synthesis | specification estimate 13,000; corrected plan about 38,000; limit 80,000 | 43,391 | run 28, sign-off `size` |
| Scan chains | at most 1,500 flops | partition 8 chains, longest 969; top 40 chains, longest 1,198; shift simulation passes | runs 25 and 28, `make scan-shift` |
| Mutants by each level's own bench | 85% of 30, 70% of 20 in control | 86.7% and 90.0% at both levels | runs 25 and 28, sign-off |
| RTL outside the wrappers identical for both kits | identical | equal (`make port-rtl`) | run 27 |
| sky130 netlist cycle for cycle, equal flops | equal | equal traces in five bench runs and 38,464 flops on both kits, against the synthesized and the final IHP netlists | runs 27 and 28, `make port-netlist` |

## Status

The design is **not signed off**. The partition is signed off and the top is not.

- `corr_partition`: **SIGNOFF PASS** with 29 checks passed (run 25, `signoff run signoff/corr_partition.toml`, repeated on the same layout after its GDS was rewritten without time stamps).
- `corr_top`: **SIGNOFF OPEN**. Run 28 passes 29 sign-off checks (DRC, LVS, antenna, grid, IR drop, power, equivalence, gatesim, crossings, clocks and mutants among them) and leaves two open, listed in `signoff/pending`. Setup misses by 0.842 ns at 517 endpoints, 278 of them from the memory ports of `u_partition_2` (mostly `mem_est_rvalid`, the load enable of 257 estimator registers) and the rest inside the estimator, after the post-route ECO's routes were lengthened in the crowded spine, and three pins exceed the 2.507 ns slew limit by up to 0.1 ns.
- Own checks on run 28: scan shift, idle power, utilization and the top's abstract check pass, and every own check fails on its bad case. Flat timing fails on the same setup paths. The clock-tree check fails on skew (0.935 ns against 0.7 ns), all of it from one register of the core reset synchronizer at 4.704 ns.
- The sky130 reference passes its bench (17 of 17) and both port results (run 27), and its traces equal those of the final IHP netlists of runs 25 and 28 cycle for cycle (`make port-netlist`).
- Sign-off judges a hardened block's LEF only from the level above it (`macros`), where `corr_partition`'s abstract passes in run 28. No level lies above `corr_top`, so its abstract is checked by the own `make lef-corr_top`, which passes.
- `make signoff` has not been run end to end from a clean checkout in one go, and no release has been made.

The findings of the review of run 13 and the runs that show each one fixed:

| Finding | Fix | Run |
|---|---|---|
| Clock tree not designed | clock plan and budgets in *Physical design*, trunk and trees by script, two gates in series | 28: insertion 3.769 to 4.704 ns at slow, `clk_axi` within 0.149 ns; skew open (one register) |
| Root-gate enables from far registers | enables registered next to each gate, a cycle ahead | 25 and 28: gating checks pass in sign-off `slack` |
| Repair only after the tree | repair at global route and a post-route ECO on extracted parasitics, margins from correlation | 25: partition signed off; 28: top setup open |
| Unbuffered static nets, tie cells, ports, memory read data | place-stage fixes | 25: electrical passes; 28: three slew pins open |
| Clock pins too close to other pins | pins spaced 3 um, rows cleared at the channel mouths | 28: detailed route 73 minutes against 4 h 10 min |
| Window multiplexer in one cycle | registered window select, one AXI edge more per channel-state read | 28: no `state_rdata` path fails |
| Partition short of the mutant bar by the top bench | the partition's own bench is its design bench | 25: 86.7% and 90.0% |

The RTL was frozen at commit a8ba6d0 and changed afterwards only for the review's findings, each change reviewed from the requirements (*Design review*). The commits after 5be45b6 change documents, comments and the warning handling of the flat-timing script only.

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
| `make signoff` | every level to GDS, the `signoff` runs of each level and the project's own checks; `make signoff-LEVEL` runs one level, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
