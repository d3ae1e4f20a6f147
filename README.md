# Highworth-CORR

Highworth-CORR is the multi-correlator and spoofing-detection array of a secure GNSS timing receiver, built for IHP SG13G2 at 136 MHz.
It tracks 20 GPS L1 C/A channels, ten satellites each with a second window offset in delay, in four hardened partitions of five channels (`corr_partition`) under the top level `corr_top`.
The top holds the sample crossing from the 34 MHz ADC clock, the AXI4-Lite register bus, the estimator that fits two replica peaks to each channel every 1 ms epoch, the tracker that flags distortion, and the 64-bit result stream.
A sky130 build (`corr_top_sky130`) is kept as a synthesized reference that runs the same testbench.

![corr_top after global placement](runs/corr_top_place.png)

The specification starts at [doc/plan.rst](doc/plan.rst), and the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**. It is placed at both IHP levels with timing met at the slow corner; the clock tree, routing, GDS and the full `signoff` runs are not in the flow yet.

Layout figures are from commit ac9449f (runs 5 and 6 of [runs/runs.rst](runs/runs.rst)); later commits changed only the testbench and documents. Bench and mutant figures are from `make ci` on commit 46b884b.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 220 ps uncertainty | 7.35 ns | WNS +0.43 ns partition, +0.13 ns top, at placement with ideal clocks | runs 5, 6 |
| Hold at the fast corner | no violation | not run | |
| Port budgets (samples 10.3 ns, AXI 6.6 ns, results 3.7 ns) | met at mean clock arrival | constrained; `signoff --early` passes sdc and constrained at every level; not timed on a built tree | CI |
| Outline | 1.2 : 1 | 3,096.96 x 2,581.74 um (1.1996) | run 6 |
| Starting utilization in partitions | 52% | 51.89% | run 5 |
| Channels between partitions | at most 30 um | 26.46 um | run 6 |
| Partition layers | Metal1 to TopMetal1 | set in the flow; not routed | |
| Clock insertion to a partition flop / skew | 5.1 ns / 0.7 ns | not run | |
| Idle power | at most 15% of full-load standard-cell power | not run | |
| Static IR drop | 1.5% partition, 1.0% top | not run | |
| Refit cycles (20 channels, eight iterations) | at most 136,000 | 28,567 | bench `workload` |
| Partition cells after synthesis | at most 49,500 (1.5 x 33,000) | 23,000 without buffers, 24,012 in all | run 5 |
| Top cells of its own after synthesis | at most 39,000 (1.5 x 26,000) | 40,564 without buffers (miss) | run 6 |
| Equal flop counts between kits | equal | equal: 7,747 a partition and 7,260 in the top on both kits | flow synthesis of both kits |

## What is closed and what is open

Closed:
- Full-size RTL of every unit, the bit-exact model in `model/` with its vectors in `tests/cases/`, and the top-level testbench (12 runs). `signoff run --only lock,design,bench` passes at `corr_partition`, `corr_top` and `corr_top_sky130`; mutants pass at `corr_top` (27 of 30 caught, 18 of 20 in control logic).
- Synthesis, floorplan, scan replacement and stitching, power grid and global placement of both IHP levels, within timing at the slow corner.

Open:
- Mutants at `corr_partition`: 25 of 30 caught against the 26 required (18 of 20 in control logic). The survivors and their reasons are listed in [doc/verification.rst](doc/verification.rst); the item stands in `signoff/pending`.
- The top's own cell count is over its size bar by about 1,600 cells (in `signoff/pending`).
- Clock trees, routing, antenna repair, fill, GDS, partition abstracts per corner, the full sign-off runs, and the project's own scripts for scan shift simulation, four-state simulation, flat timing, clock insertion, idle power and the two port results on netlists.
- `make signoff` and `make views` stop with an error that says so.

## Tools

The project needs the installed EDA tools and kits of its machine: Yosys with `read_slang`, OpenROAD, Verilator, Python 3 with NumPy, the IHP SG13G2 and sky130 kits (`PDK_ROOT`, default `/opt/pdk`) and the OpenROAD flow platform files (`FLOW_HOME`, default `/opt/orfs/flow`, read in place).
Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off.

## Use

The test command is

    make ci

which runs the model's self-check, `signoff run --only lock,design,bench,mutants` at both IHP levels and `--only lock,design,bench` at the sky130 reference, the flow through global placement of `corr_partition`, the floorplan and scan check (also on a damaged layout, which it must reject) and `signoff run --early` at every level.
`.ci/run` calls it on a clean checkout.

Other targets: `make synth`, `make place` (both IHP levels), `make vectors` (regenerates `tests/cases/` from the model).
Build results go to `build/`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | shared RTL, one module per file |
| `rtl/ihp/`, `rtl/sky130/` | memory, clock-gate and synchronizer wrappers of each kit |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model and the vector generator |
| `tests/cases/` | generated vectors and the damaged-layout case of the floorplan check |
| `flow/` | constraints by mode and the Yosys and OpenROAD stage scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | runs table, run records and layout pictures |
