Bounded partition views (runs 58 and 59)
========================================

Runs 58 and 59 lay out the design with the partition's Liberty views bounded for the slew and derate at its pins (*Physical design*, section Partition view bounds).
Run 58 used an earlier form of that change, which did not reach the repository; its machine and build went with its session, and its figures below come from the notes taken while it ran.
Run 59 is this record's run.

The cause
---------

Run 57's own flat timing missed setup by 0.075 ns from ``u_epoch_path.strobe_q`` to ``u_partition_1/root_open``, while the top's layout stages and sign-off passed the same path against the partition's Liberty view.
The view's arcs are written by OpenSTA's ``write_timing_model``. A model of a small netlist (two flops behind two clock buffers, a combinational output and a two-bit bus each way, the form of ``tests/cases/view_bounds_case.lib``) showed how it times them:

- The input setup and hold arcs are scalars. The model came out the same with and without 5% derates in the SDC, and with a 0.5 ns input transition set beside the driving cell: the derates are set aside and the input slew does not enter the checks.
- Under the SDC's ``sg13g2_buf_4`` driver, a 1.0 ns input delay and a propagated clock, ``report_checks`` gave the setup check from ``cfg_req`` 6.27 ns of slack at slow, and 7.35 - 1.0 - 0.0817 ns (its setup arc) is 6.268 ns: the arc is timed under that driver, without derate, with an ideal edge at the clock port.
- The top derates the view's delay arcs (clock to output, input to output), not its check arcs.

At each partition input the top therefore lost the 5% derate of the partition's own data path and clock tree (2.35 ns of the partition's clock tree stand behind ``root_open`` at slow, whose 5% alone is about 0.12 ns) and the slew of its own wire into the pin: in run 57 an ``sg13g2_buf_1`` drove ``cfg_req`` of partition 1 at 1.10 ns of slew, where the arc assumed an ``sg13g2_buf_4``'s.
The flat timing times the partition from its netlist and counts both.

What changed
------------

- ``flow/view_bounds.tcl`` and ``flow/view_bounds.py`` bound each corner's view of the partition (commit 173a2cd): each arc by port and edge grows by the difference of its worst slack between the written condition and the worst condition that the top may present, and the view gets ``max_transition`` limits of 0.5 ns on the data inputs and 0.25 ns on ``clk_core`` and the drivers' ``max_capacitance`` on the outputs, which the top's repairs and trim stage find by query like any other limit.
- The top's floorplan follows the partition's views by content, so that the whole top is laid out again when a view changes.
- The flow marks no database as intermediate (commit f77e2b0). With ``.SECONDARY``, a second ``make`` after the partition's views reran the partition's final stage and two of its three views on unchanged inputs, in run 58 and again in run 59; ``make -d`` on a copy of run 59's partition gave "due to unknown reasons", and with ``.NOTINTERMEDIATE`` the same ``make`` on the same copy remade only the missing files.

Shifts added in run 59, in ns, over every arc of each kind (``corr_partition_CORNER.bounds``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Input setup (166 arcs)
     - Input hold (164)
     - Clock to output (202)
     - Input to output (6)
     - ``cfg_req`` setup, rise / fall
   * - slow
     - 0.269 to 0.443, median 0.355
     - 0.240 to 0.324
     - 0.058 to 0.085
     - 0.157 to 0.162
     - 0.374 / 0.400
   * - typ
     - 0.188 to 0.298, median 0.250
     - 0.169 to 0.226
     - 0.054 to 0.081
     - 0.124 to 0.129
     - 0.257 / 0.272
   * - fast
     - 0.128 to 0.203, median 0.176
     - 0.118 to 0.163
     - 0.043 to 0.070
     - 0.087 to 0.097
     - 0.179 / 0.182

Machine, tools and threads
--------------------------

Run 59 ran on a machine with 15 cores (Intel Xeon at 2.00 GHz) and 47 GiB, with an environment of only ``PATH``, an empty ``HOME``, ``TMPDIR=/tmp``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE``, and ``build/`` a link to an empty folder at the start.
The tools are those of run 57: OpenROAD 26Q2, OpenSTA 3.1.0, Yosys 0.69+post with ``read_slang``, ``signoff`` 1.6d, KLayout 0.30.8, Verilator 5.046, Icarus Verilog 13.0, Python 3.11.7 and the IHP SG13G2 kit 0.3.0.
Every OpenROAD stage of both levels ran with 12 threads (``THREADS=12``), and each ``signoff run`` with 5.

The build folder started empty, and the layout came from these invocations, in order: ``make THREADS=12 build/flow/corr_partition/final.odb`` and ``make synth-corr_top synth-corr_top_sky130`` side by side (on commit e2c6109, whose partition stages have the same inputs as f77e2b0's), ``make THREADS=12`` of the partition's three views and abstract, and ``make THREADS=12 views`` (both on commit 173a2cd, whose flow f77e2b0 changes only by the ``.NOTINTERMEDIATE`` line).
The sign-off runs and own checks that ``make release`` makes were then started one by one on that build, on commit f77e2b0: the partition's ``signoff run --record`` and ``--release`` while the top's detailed route ran, and the top's two runs, the own checks and the sky130 reference once the top's GDS was written.
The layout took from 06:32 to 11:44 UTC (views and picture); the sign-off runs and own checks were still running at 12:11, when this record was written, against 5 h 21 min for run 57's whole ``make release``.

Flow
----

Figures from the stage logs (OpenROAD's ``slack`` lines; setup at slow, hold at the worst corner the stage loaded). Times are UTC on 2027-01-01, when the stage's database was written.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS (ns)
     - Hold (ns)
     - Changes
     - Time
   * - Partition, synthesis to final
     - global route -0.509, then +0.106; ECO +0.346 (extracted, no setup repair needed); final +0.341 (``root_open``), +1.267 at typical
     - global route -0.144, then +0.044; ECO -0.080, then +0.061 (fast); final +0.048 (fast)
     - 24,352 cells, 7,748 flops; 23 antenna diodes; 0 routing violations
     - 06:32 to 07:09
   * - Partition, views
     - 
     - 
     - 166 input setup, 164 input hold, 202 clock-to-output and 6 input-to-output arcs bounded at each corner; 101 output load limits
     - 07:11 to 07:17; the final stage and the typical and fast views again at 07:18 to 07:22, and the slow view again at 11:42 (see above), each time with the same content; GDS and SDC 07:24
   * - Top, synthesis
     - 
     - 
     - 43,112 cells, 7,554 flops
     - 06:33
   * - Top, placement and clock tree
     - placement repair to -0.02
     - clock tree: 964 hold buffers
     - ``repair_design``: 282 slew violations, 7,055 buffers; starting utilization 38.08%
     - 07:31, 07:35
   * - Top, global route (before, then after repair)
     - -0.936 (``g_pool[0].u_multiply.rows_held[80]``), then -0.122 (``u_divide.g_lane[3].bits[0]``)
     - -0.099, then -0.068 (fast)
     - 904 block antenna diodes
     - 08:10
   * - Top, detailed route
     - 
     - 
     - 0 violations; antenna repair in two rounds, 200 and 4 diodes
     - 09:47
   * - Top, ECO (extracted input, then estimate)
     - -0.920, then -0.189 (``g_pool[0].u_multiply.rows_held[82]``)
     - -0.042, then +0.060 (fast)
     - 122 resized, 217 hold buffers; 463 cells legalized, 969 nets routed again
     - 10:22
   * - Top, first fix pass (extracted input; estimate; extracted result, kept)
     - -0.303; +0.012; -0.047 (``u_divide.g_lane[0].bits[0]``)
     - +0.046 (fast)
     - 17 resized, 31 buffers, 105 nets routed again, 0 open
     - 10:47
   * - Top, second fix pass (estimate; extracted result, not kept)
     - -0.014; -0.068
     - +0.046 (fast)
     - 18 resized, 18 buffers, 75 nets routed again, 0 open; the first pass's result kept (``flow/keep_better.py``)
     - 11:11
   * - Top, trim stage
     - -0.047, then +0.039 (``g_pool[0].u_multiply.rows_held[85]``)
     - +0.032 (fast)
     - 3 clock buffers for useful skew (``sg13g2_dlygate4sd2_1`` among them), 0 slew buffers, 2 leaf nets split, 12 nets routed again, 0 open
     - 11:31
   * - Top, final stage
     - +0.039, +1.210 at typical
     - +0.032 (fast, ``u_reset_core.g_hold[8].u_hold.u_second/D``)
     - 
     - 11:34; GDS 11:36; views and SDC by 11:44

Two builds of one commit
------------------------

Run 59's partition equals run 57's through the global route's repair (-0.509 then +0.106 ns setup, -0.144 then +0.044 ns hold, 23 antenna diodes), and equals runs 53, 55 and 58 at its final stage (+0.341 ns setup at slow, +0.048 ns hold at fast), where run 57 gave +0.345 and +0.051 ns.
Its ECO stage read +0.346 ns from the extracted detailed route, where run 57's ECO gave +0.351 ns, so the first step at which the builds differ is the detailed route of the partition (or the extraction of it), after a global route that came out the same.
Run 57 ran on an AMD EPYC machine, run 59 on an Intel Xeon; the runs that agree (53, 55, 58 and 59) include this one, and run 57 is the only one that differs. No stage log of runs 53 and 55 is left, so the router's own figures were not compared.

Run 59's top equals run 58's as far as run 58 went: placement with 282 slew violations and 7,055 buffers from ``repair_design``, the global route at -0.936 ns, then -0.122 ns (``u_divide.g_lane[3].bits[0]``), with hold +0.019 ns at slow and -0.068 ns at fast after repair. Run 58 stopped in its detailed route when its session ended.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - With ``--record``
     - Under the release bars
   * - ``corr_partition``
     - SIGNOFF PASS, 29 passed (07:50 to about 08:55, beside the top's detailed route)
     - SIGNOFF PASS, 30 passed
   * - ``corr_top``
     - fails ``clocks`` (clock slew at 5 register clock pins at typical); at 12:11 UTC 25 further checks had passed (lock, design, size, structure, antenna, equiv, placement, parasitics, electrical, crossings, slack, corners, bench, grid, exceptions, constrained, sdc, routing, macros, power, coverage, rtl, lvs, gatesim, drc) and ir, mutants, levels, goals and record were still running
     - fails ``clocks`` in the same way; at 12:11 UTC 21 further checks had passed and the rest were still running

Partition sign-off figures (``report.json``): setup +0.410 ns at slow, hold +0.031 ns, clock slew 78.2 ps at typical, port register skew 0.108 ns, IR drop 0.070%, 0 DRC and router violations, power 52.47 mW on the workload, mutants 86.7% and 90.0%, lines and branches 100%.

The top's sign-off started at 11:36, once its GDS was written. Its ``clocks`` check fails: clock slew at typical 290.57 ps against 150 ps at 5 of 7,554 register clock pins, in both modes, the worst at ``u_register_block.dump_capture[10]``. That pin lies on ``trim_clock_net1``: the trim stage found ``cfg_select[4]``, ``cfg_target[1]`` and ``cfg_target[3]`` at 0.164 ns and ``u_reset_core.g_hold[8].u_hold.u_first`` at 0.155 ns (typical, against its 0.13 ns target), split the leaf ``clknet_1_1_0_clock_ungated_net28690`` and gave five of its sinks to a new ``sg13g2_buf_8``, whose net then reached 0.29 ns at ``dump_capture[10]`` (an OpenROAD session on the final database and its typical SPEF). The trim stage does not time a split leaf again after its route. Slack passed at every corner and mode (setup +0.039 ns at slow, ``fit_amp2_i[9]`` to ``g_pool[0].u_multiply.rows_held[85]``; hold +0.032 ns at fast, ``u_reset_core.g_hold[8]``), as did electrical, crossings, parasitics, corners, placement, grid, antenna, equivalence, structure and the bench (17 of 17).

Own checks
----------

- Flat timing (``make flat-timing`` on sign-off's netlists and parasitics): functional mode setup +0.007 ns at slow (``result_data[27]`` to its port), +1.134 ns at typical and +1.779 ns at fast; hold +0.054, +0.049 and +0.032 ns. The worst boundary paths at slow: ``u_epoch_path.strobe_q`` to ``u_partition_3/root_open`` +0.467 ns (the path that run 57 missed by 0.075 ns into partition 1), ``u_partition_2/u_arbiter.data_bank`` to ``u_register_block.dump_capture[2]`` +0.533 ns; boundary hold at least +0.403 ns at slow. On the flow's own netlists and SPEF (``STA_INPUTS=flow``) the functional sessions at slow and fast gave the same figures. On that path the partition's ``cfg_req`` pin is now reached at 0.142 ns of slew (an ``sg13g2_buf_1`` near the pin driving 0.026 pF), where run 57 had 1.10 ns, after a 0.726 ns hold delay cell. Shift mode passes at every corner (setup at least +5.539 ns, hold at least +0.032 ns). Both bad cases (``flat_timing_setup_margin``, ``flat_timing_late_capture``) were rejected, as they must be.
- Partition scan shift (8 chains), four-state (16,479 cycles, 3 records) with its bad case, port-rtl with its bad case, and the sky130 reference (bench 17 of 17): passed, each bad case failing as it must.
- Clock tree (``make clock-tree``) **failed** at slow: ``clk_core`` registers of both levels 3.603 to 4.545 ns, skew 0.942 ns against 0.7 ns, the latest ``u_estimator.u_divide.g_lane[0].bits[0]``, behind the trim stage's useful-skew delay cells; ``clk_axi`` within 0.079 ns of the top's ``clk_core`` mean; the fast session passed, and the late-root bad case was rejected.
- Port-netlist: equal flops (38,546) between sky130 and the final IHP netlists; its traces, the top's scan shift, utilization, LEF, view and idle-power checks and the clock-tree check's other bad case had not ended when this was written, so their verdicts on run 59 are not known.
- ``runs/signoff.csv`` holds run 59's partition rows beside run 57's top rows, since the top's recorded run had not ended.

Not done
--------

- The own clock-tree check fails on skew at slow (``clock-tree`` row of ``signoff/pending``).
- The top does not pass sign-off (``clocks``), so the design is not signed off at every level; the ``corr_top:clocks`` row of ``signoff/pending`` gives the miss, and a scripted ECO on ``trim_clock_net1`` is next.
- No single ``make release`` from a clean checkout was run on commit f77e2b0; this run's parts were started one by one on one build.
- No ECO or metal-change script was made for the boundary path, so none is kept outside the build.

