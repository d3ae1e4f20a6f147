# Highworth-CORR

Highworth-CORR is the multi-correlator and spoofing-detection array of a secure GNSS timing receiver, built for IHP SG13G2 at 136 MHz.
It tracks 20 GPS L1 C/A channels, ten satellites each with a second window offset in delay, in four hardened partitions of five channels (`corr_partition`) under the top level `corr_top`.
The top holds the sample crossing from the 34 MHz ADC clock, the AXI4-Lite register bus, the estimator that fits two replica peaks to each channel every 1 ms epoch, the tracker that flags distortion, and the 64-bit result stream.
A sky130 build (`corr_top_sky130`) is kept as a synthesized reference that runs the same testbench.

![corr_partition after routing](runs/corr_partition_final.png)

The specification starts at [doc/plan.rst](doc/plan.rst), and the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**.
The partition is routed to GDS and its full `signoff` run ends with 24 checks passed and 4 failed (gatesim, slack, clocks, electrical), each listed in `signoff/pending`.
The top has its clock trees and stops in global routing, which did not converge, so it has no GDS or full `signoff` run yet.
RTL is not frozen.

Partition figures are from `signoff run signoff/corr_partition.toml` (run 7 of [runs/runs.rst](runs/runs.rst), [runs/partition_signoff.rst](runs/partition_signoff.rst)); top figures from runs 6 and 9. The top was built with the flow of the commit that adds run 9 to the runs table. The partition was built just before its last edits (the `clk_axi` balance hook, which only the top uses, and make rules), so the same flow rebuilds it unchanged. Bench, coverage and mutant figures are from the same partition sign-off run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow, 5% OCV, 220 ps uncertainty | 7.35 ns | partition -0.344 ns (root gate enable); top -2.31 ns after its tree (estimator paths) | run 7, run 9 |
| Hold, fast corner, 50 ps | no violation | partition -0.154 ns (109 endpoints); top +0.05 ns at the tree stage | run 7, run 9 |
| Port budgets (samples 10.3 ns, AXI 6.6 ns, results 3.7 ns) | met at mean clock arrival | partition port budgets met (sdc and slack items); top not timed after routing | run 7 |
| Outline | 1.2 : 1 | 3,096.96 x 2,581.74 um (1.1996) | run 6 |
| Starting utilization in partitions | 52% | 51.89% (63.1% after tree and repair) | runs 5, 7 |
| Channels between partitions | at most 30 um | 26.46 um | run 6 |
| Partition layers | Metal1 to TopMetal1 | routed on Metal2 to Metal5, supply on Metal1, Metal5 and TopMetal1 | run 7 |
| Clock insertion to a partition flop / skew | 5.1 ns / 0.7 ns | missed: 3.2 to 4.35 ns inside the partition, top registers at 5.96 ns | runs 7, 9 |
| `clk_axi` at the top's `clk_core` insertion | within 0.7 ns | 6.18 ns against 5.96 ns | run 9 |
| Idle power | at most 15% of full-load standard-cell power | not run on the final netlist (8.3% on the synthesized netlists, no parasitics) | `make idle-power` on synthesis |
| Static IR drop | 1.5% partition, 1.0% top | partition 0.12%; top not run | run 7 |
| Refit cycles (20 channels, eight iterations) | at most 136,000 | 28,567 | bench `workload` |
| Partition cells after synthesis | at most 49,500 (1.5 x 33,000) | 24,012 | run 7 |
| Top cells of its own after synthesis | at most 39,000 (1.5 x 26,000) | 40,564 without buffers (miss) | run 6 |
| RTL outside the wrappers identical for both kits | identical | pass (`make port-rtl`) | this session |
| sky130 netlist cycle for cycle, equal flops | equal | equal traces on five bench runs and 38,248 flops on both kits (`make port-netlist`, on a sky130 netlist synthesized before the last two RTL edits, which change no logic) | this session |

## What is closed and what is open

Closed:
- Full-size RTL of every unit, the bit-exact model in `model/` with its vectors in `tests/cases/`, the top-level testbench (13 runs) and a partition-level bench (6 runs). Mutants pass at both IHP levels (partition 28 of 30, top 27 of 30) and coverage passes (partition lines and branches 100%, top 99.5% and 98.1%).
- The flow from synthesis to GDS for the partition: clock tree with root gates held on their enable drivers, global and detailed routing with antenna repair and fill, extraction, the hand-off netlist, DEF, SPEF and GDS, and its LEF and one Liberty model for each corner, each written in a session of its own. At sign-off the partition passes routing, DRC, LVS, antenna, grid, IR drop, power, equivalence and crossings.
- The project's own checks, each seen to fail on its case in `tests/cases/`: scan shift through every chain (passes on the routed partition and the placed top), the four-state Icarus run on the RTL (passes), flat timing and clock insertion across the hierarchy, idle power, utilization and the two port results.

Open:
- The top's routing: global routing of the top did not converge within this pass ([runs/top_clock_tree.rst](runs/top_clock_tree.rst)); its detailed routing, GDS, full `signoff` run, flat timing, clock insertion, idle power on the final netlist and final utilization are not run.
- Clock insertion: the partition's three gate levels in series put its registers at 3.2 to 4.35 ns, so no partition flop can meet the 5.1 ns cap once the top's trunk is added.
- Partition sign-off failures listed in `signoff/pending`: gatesim (the estimator's solve-latency assertion fires from two of the four random starts before the synchronized reset arrives), slack, clock port skew and electrical (a shared SRAM tie cell and unbuffered output ports).
- The top's own cell count is over its size bar by about 1,600 cells (in `signoff/pending`).
- `make signoff` runs the whole chain and every own check, but has not been run end to end from a clean checkout.
- At a release only the design's own bench counts, and the partition's mutant score by the top bench alone is 25 of 30.

## Tools

The project needs the installed EDA tools and kits of its machine: Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 with NumPy, the IHP SG13G2 and sky130 kits (`PDK_ROOT`, default `/opt/pdk`) and the OpenROAD flow platform files (`FLOW_HOME`, default `/opt/orfs/flow`, read in place).
Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off.

## Use

The test command is

    make ci

which runs the model's self-check, `signoff run --only lock,design,bench,mutants,coverage` at both IHP levels and `--only lock,design,bench` at the sky130 reference, the flow through global placement of `corr_partition`, the floorplan and scan check (also on a damaged layout, which it must reject) and `signoff run --early` at every level.
`.ci/run` calls it on a clean checkout.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views` (GDS, LEF, Liberty by corner, netlist, DEF and SPEF), `make signoff` (every level to GDS, the `signoff` runs and the own checks), `make vectors` (regenerates `tests/cases/` from the model).
Make runs one recipe at a time. Build results go to `build/`.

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
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | runs table, run records and layout pictures |
