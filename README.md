# Highworth-CORR

Highworth-CORR is the multi-correlator and spoofing-detection array of a secure GNSS timing receiver, built for IHP SG13G2 at 136 MHz.
It tracks 20 GPS L1 C/A channels, ten satellites each with a second window offset in delay, in four hardened partitions of five channels (`corr_partition`) under the top level `corr_top`.
The top holds the sample crossing from the 34 MHz ADC clock, the AXI4-Lite register bus, the estimator that fits two replica peaks to each channel every 1 ms epoch, the tracker that flags distortion, and the 64-bit result stream.
A sky130 build (`corr_top_sky130`) is kept as a synthesized reference that runs the same testbench.

![corr_partition after routing](runs/corr_partition_final.png)

![corr_top after routing](runs/corr_top_final.png)

The specification starts at [doc/plan.rst](doc/plan.rst), and the ports and registers are in [doc/interface.rst](doc/interface.rst).

## Status

The design is **not signed off**.
Both levels are routed to GDS.

- `corr_partition`: its full `signoff` run, repeated through `make signoff-corr_partition` on the same layout (runs 12 and 13 of [runs/runs.rst](runs/runs.rst)), ends SIGNOFF OPEN with 25 checks passed and 3 open (slack, clocks, electrical), each listed in `signoff/pending` with its figure.
- `corr_top`: its full `signoff` run on the layout of run 13 ends SIGNOFF OPEN with 24 checks passed, routing, DRC (the kit's main rules) and LVS among them, and 6 open: gatesim, size, slack, clocks (one flop's clock slew, 433.69 ps at typical against 150 ps), electrical, and levels (the partition is not signed off). Every miss is listed in `signoff/pending` with its figure ([runs/top_route.rst](runs/top_route.rst)).
- Run 13 keeps the edge pins off the grid's straps, which removed run 11's scan-pin shorts to VSS.

RTL freeze: the RTL is frozen at commit a8ba6d0, which arms the estimator's solve-latency assertion at the first core reset, the last change that the sign-off runs called for.
A later change to `rtl/` needs a reason from a report, a review finding or a failing test, named in its commit.

Figures below come from the layouts of runs 13 (top) and 12 (partition), unless a row names another run. The top was built by make with the flow of commit da68b19, whose flow files have not changed since, up to the commit that adds these figures; its detailed route, ECO, final and GDS stages were run by `make THREADS=8` at commit 6728b77. The partition was built with the flow of commit 6d3dce2, and a clean clone of 6728b77 rebuilt its databases byte for byte equal. The figures are from `signoff run` on each level and from the project's own checks, run through make on the same layouts.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow, 5% OCV, 220 ps uncertainty | 7.35 ns | partition -0.344 ns (root gate enable); top -2.432 ns (estimator control to the state read data); flat -2.431 ns over 1,154 endpoints | runs 12, 13, `make flat-timing` |
| Hold, fast corner, 50 ps | no violation | partition -0.154 ns; top -0.404 ns fast and -0.473 ns typical (scan data pins of the result register); flat -0.404 ns over 530 endpoints at fast | runs 12, 13, `make flat-timing` |
| Port budgets (samples 10.3 ns, AXI 6.6 ns, results 3.7 ns) | met at mean clock arrival | partition met; top misses by 0.043 ns at `result_data[16]` | runs 12, 13 |
| Outline | 1.2 : 1 | 3,202.56 x 2,672.46 um (1.198) | run 13 |
| Starting utilization in partitions | 52% | 51.89% (63.06% final) | run 12, `make utilization` |
| Top utilization (spine, strip and channels) | not set | 37.92% at the start, 52.52% final | run 13, `make utilization` |
| Channels between partitions | at most 30 um | 26.46 um | run 13 |
| Partition layers | Metal1 to TopMetal1 | routed on Metal2 to Metal5, supply on Metal1, Metal5 and TopMetal1 | run 12 |
| Clock insertion to any `clk_core` flop / skew | 5.1 ns / 0.7 ns | missed: 5.30 to 6.65 ns at slow, skew 1.350 ns; 2.41 to 3.13 ns and 0.712 ns at fast | run 13, `make clock-tree` |
| `clk_axi` at the top's `clk_core` insertion | within 0.7 ns | missed at slow: up to 0.720 ns apart (means 5.423 and 6.136 ns); 0.445 ns at fast | run 13, `make clock-tree` |
| Clock slew | at most 150 ps (sign-off's clocks check, failing at typical) | 433.69 ps at one flop on a trunk net; the other 7,259 clock pins meet it | run 13 |
| Idle power | at most 15% of full-load standard-cell power | 9.90% (31.66 mW against 319.61 mW), final netlists with their SPEF | run 13, `make idle-power` |
| Static IR drop | 1.5% partition, 1.0% top | partition 0.12%; top passes its 1.0% bar | runs 12, 13 |
| Refit cycles (20 channels, eight iterations) | at most 136,000 | 28,567 | bench `workload` |
| Partition cells after synthesis | at most 49,500 (1.5 x 33,000) | 24,012 | run 12 |
| Top cells of its own after synthesis | at most 39,000 (1.5 x 26,000) | 40,626 without buffers (miss) | run 13 |
| Scan chains | at most 1,500 flops | 40 chains at the top, longest 1,163 flops; shift simulation passes on the final netlists | run 13, `make scan-shift-corr_top` |
| RTL outside the wrappers identical for both kits | identical | pass (`make port-rtl`) | run on the RTL of commit a8ba6d0 |
| sky130 netlist cycle for cycle, equal flops | equal | equal traces on five bench runs against both the synthesized and the final IHP netlists; 38,248 flops on both kits | run 13, `make port-netlist` |

## What is closed and what is open

Closed:
- Full-size RTL of every unit, the bit-exact model in `model/` with its vectors in `tests/cases/`, the top-level testbench (13 runs) and a partition-level bench (6 runs). Mutants pass at both IHP levels (partition 28 of 30, top 27 of 30) and coverage passes (partition lines and branches 100%; top 99.2% and 97.6% by the design's own bench).
- The flow from synthesis to GDS at both levels: clock trees with root gates held on their enable drivers and `clk_axi` built to the top's `clk_core` registers at the tree stage, global routing with a track reserve for each level, detailed routing with antenna repair and fill, the top's routing ECO, extraction, the hand-off netlist, DEF, SPEF and GDS, and the partition's LEF and one Liberty model for each corner, each written in a session of its own.
- At sign-off the partition passes routing, DRC, LVS, antenna, grid, IR drop, power, equivalence, crossings and gatesim; the top (run 13) passes routing, DRC with the kit's main rules, LVS with the partition as a black box, placement, antenna, equivalence, structure, crossings, grid, power, IR drop, macros, SDC, constraint checks, coverage and mutants.
- The project's own checks, each seen to fail on its case in `tests/cases/`: scan shift (passes at both levels on the final netlists), the four-state Icarus run on the RTL (passes, 16,477 cycles), utilization (passes), idle power (passes), the two port results (pass), flat timing and clock insertion (both run on the final layouts of runs 12 and 13, both fail, as listed below). The SDC sets no clock-path slew limit, so no clock-slew script is needed; sign-off's clocks check reads clock slew.
- The top's grid stage stops the flow when a port pin overlaps a supply shape on its own layer. It named the 20 scan pins on run 11's grid database and passed on run 13's, whose routing, DRC and LVS then passed at sign-off.
- A clean clone rebuilt every partition stage and the top's stages through global route byte for byte equal to runs 12 and 13 ([runs/runs.rst](runs/runs.rst)).

Open:
- Timing: the top misses setup by 2.43 ns on estimator control paths and both levels miss hold, the top by up to 0.47 ns on the scan data pins of its result register (flat timing, `signoff/pending`).
- Clock insertion and skew: 6.65 ns and 1.35 ns at slow against 5.1 ns and 0.7 ns. The partition's model gives 3.2 to 4.35 ns from its clock pin, through three gate levels in series. The `clk_axi` balance of the tree stage did not hold after routing (0.720 ns apart at slow against 0.7 ns), and one top flop hangs on a trunk net with a clock slew of 433.69 ps (sign-off's clocks check).
- The top's gatesim runs on the synthesized netlist fail from one random start each (the final netlist of run 13 passed every run; run 11's failed from seed 3). A partition whose reset synchronizer starts at 0 has `rst_core_n` low from time zero with no falling edge, so its RTL flops behind closed clock gates keep their random start values in the two-state simulation (a channel's `CTRL` reads 0x2, a channel with `enable` at 0 dumps). The top bench on the RTL fails the same way from random starts (3 of 60 seeds of the `axi` run). Opening the partition's clock gates while `rst_core_n` is low made 72 of 72 runs pass on a copy of the RTL and the synthesized netlist; it needs both levels hardened again and is not in the frozen RTL ([runs/top_route.rst](runs/top_route.rst)).
- A weakness of the top bench: it measures the marker's delay after the strobe once and reuses it, so its dump check can be one sample off when the strobe's phase against `clk_axi` changes. The committed bench passes it in every run whose resets were seen.
- The top's LVS treats `corr_partition` as a black box that its own run signs; the partition is not signed off yet.
- The top's DRC runs the kit's main rules only (`extra_rules = false` in `signoff/corr_top.toml`). The extra decks ran over an hour each on this die and one had not ended after 90 minutes; a release over 10,000 cells leaves them out too, and the partition's run keeps them.
- The clock roots' non-default rule cannot be spaced from the neighbouring AXI pins at the north edge, and the routing ECO takes the rule off those nets. Because the router cannot remove those violations, each antenna round of the top spends its 64 iterations around them, and the top's detailed route took about 4 hours 10 minutes at 8 threads. Spacing the clock pins in the floorplan would remove both.
- Electrical checks at both levels (a shared SRAM tie cell and unbuffered ports in the partition; slow scan-enable slew at the estimator's clock gates (17.5 ns), shape table and history read-data load and unbuffered ports at the top), and the top's cell count (40,626 against 39,000), all in `signoff/pending`.
- `make signoff` has not been run end to end from a clean checkout in one go. Its steps are make targets of their own (`signoff-corr_partition`, `signoff-corr_top`, `signoff-corr_top_sky130` and the own checks). A clean clone ran it through the top's global route and was stopped in the top's detailed route; every stage and check after that ran through make on this machine's build of the same inputs (runs 12 and 13).
- At a release only the design's own bench counts, and the partition's mutant score by the top bench alone is 25 of 30.

## Tools

The project needs the installed EDA tools and kits of its machine: Yosys with `read_slang`, OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module (`PYTHON_EXE`), Python 3 with NumPy, the IHP SG13G2 and sky130 kits (`PDK_ROOT`, default `/opt/pdk`) and the OpenROAD flow platform files (`FLOW_HOME`, default `/opt/orfs/flow`, read in place).
Sign-off is the machine's `signoff` command; only its SIGNOFF PASS counts as signed off.

## Use

The test command is

    make ci

which runs the model's self-check, `signoff run --only lock,design,bench,mutants,coverage` at both IHP levels and `--only lock,design,bench` at the sky130 reference, the flow through global placement of `corr_partition`, the floorplan and scan check (also on a damaged layout, which it must reject) and `signoff run --early` at every level.
`.ci/run` calls it on a clean checkout.

Other targets: `make synth`, `make place`, `make route`, `make gds`, `make views` (GDS, LEF, Liberty by corner, netlist, DEF and SPEF), `make signoff` (every level to GDS, the `signoff` runs and the own checks; one level's run alone is `make signoff-LEVEL`, with `SIGNOFF_FLAGS=--record` to renew `runs/signoff.csv`), `make vectors` (regenerates `tests/cases/` from the model), `make density-map` (the routed partition's density picture, `runs/corr_partition_density.png`).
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
