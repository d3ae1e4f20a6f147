Request budget and clean builds (runs 42 to 49)
===============================================

Run 41 passed sign-off at both levels, but its flat timing check failed by 0.027 ns in one session, and its layouts came from several runs of the flow rather than from one build of a clean checkout.
Runs 42 and 43 are ``make THREADS=12 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--record signoff`` in fresh clones with an empty ``HOME`` and an empty ``build/``.

The flat timing miss
--------------------

The failing path runs from ``u_epoch_path.blackout_count[0]`` in the top to ``u_partition_2/root_open``, the flop that drives the partition's root gate enable.
OpenSTA on run 41's sign-off netlists and parasitics (``scripts/flat_timing.tcl`` with a path report added, slow corner, functional mode), shortened:

.. code-block:: text

   4.215 ^ u_epoch_path.blackout_count[0]$_DFFE_PN0P_/CLK
   ...    the top's request decode and its repeated wire to partition 2
   7.856 v u_partition_2/input14251/A (sg13g2_buf_2)
   8.083 v u_partition_2/_16610_/C (sg13g2_nor3_1)
   9.084 ^ u_partition_2/_16610_/Y (sg13g2_nor3_1)      61 fF, 1.208 ns slew
   9.616 v u_partition_2/_16611_/Y (sg13g2_nand3_1)
  10.308 ^ u_partition_2/_16647_/Y (sg13g2_nor4_1)
  10.310 ^ u_partition_2/root_open$_DFF_PN1_/D          library setup 0.501 ns
          slack -0.027 ns (VIOLATED)

``cfg_req`` reached the partition pin 6.62 ns after the clock at the partition's clock pin, and 4.0 ns after the mean clock arrival at the partition's registers (the partition alone gives that mean as 2.621 ns from its pin).
The partition's budget for ``cfg_*`` inputs was 2.5 ns, and under it the path from ``cfg_req`` to ``root_open`` had 1.424 ns to spare in the partition's own timing, so no stage repaired it.
Sign-off passes the path at the top against the partition's timing model.

Commit 03a2459 gives ``cfg_req`` an input budget of its own, 4.5 ns (the measured 4.0 ns and 0.5 ns for the top's layout to move), in the partition's SDC and in its sign-off configuration (*Physical design*, section Partition port budgets).
On run 41's partition the new budget gives -0.576 ns at slow, which the partition's repair must recover.

Run 42
------

Run 42 is the clean build of commit 03a2459.
It stopped in the top's ECO at 19:11 UTC, 77 minutes after it started.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Partition, global route after repair
     - setup +0.106 ns at slow (``gen_channel[0].u_channel.u_carrier.phase[31]``), ``root_open`` +0.161 ns
   * - Partition, final stage
     - setup +0.345 ns at slow (``root_open``), hold +0.051 ns at fast
   * - Partition's slow timing view, ``cfg_req`` setup
     - rise -1.150 ns, fall -0.522 ns (run 41: -1.116 ns and +0.341 ns)
   * - Top, clock-tree stage
     - setup -0.43 ns (top repairs only hold there)
   * - Top, global route
     - -1.027 ns before repair, +0.078 ns after (run 39: -0.203 ns after)
   * - Top, detailed route
     - 26 minutes at 12 threads, no violation, no antenna violation
   * - Top, ECO input (extracted)
     - -0.759 ns (``u_register_block.dump_pending``), 365 endpoints under the 0.15 ns margin

The ECO's setup repair reached -0.080 ns in 66 attempts, made no progress in the 277 attempts after them, and then stopped the stage:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net net18190. The following pins are not covered: _41962_/B1 .
   [WARNING EST-0026] Missing route to pin _41962_/B1 in net net18190.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18190/X' and net 'net18190' at grid (3135600, 2494800): found route to 6 pins, expected 7
   Error: eco.tcl, 76 RSZ-0074

After a move is undone, the global router restores the net from its guides, and these no longer reached a pin of a resized cell; a later buffering move on that net found the route incomplete.
Commit 4b31155 repaired setup in the ECO by sizing alone (no buffering, no cloning), as the fix stage after it does.
The partition's ECO makes no setup move (+0.351 ns before repair), so only the top's ECO changes.
Run 42's build was continued on that commit at 3 threads: the partition's ECO, final stage and views came out equal to run 42's, so the top went straight to its ECO, which ended at -0.269 ns with 104 endpoints under the margin, all of them on the result port (``result_data[57]`` and 63 more ``result_data`` registers, ``skid_select``, ``buffer_ready``, ``result_valid``, ``result_last``).
Those paths start at ``result_ready``, whose load-or-hold select fans out to the skid buffer's 67 output flops and needs buffers, which sizing cannot give.
That continuation was stopped in the ECO's detailed route.

Commit 10dd44b runs the repair with buffering as before and, if RSZ-0074 stops it, goes on by sizing alone from where it stopped; any other error still stops the stage.

Run 43
------

Run 43 was the clean build of commit 4b31155, started at 19:13 UTC.
It was ended in the top's global route at 19:56 UTC together with the continuation above, which had been started in the same process group, and it was not started again, because a clean build takes about 3 h 40 min and commit 4b31155 was already known to leave the result port's paths failing.

Run 44
------

Run 44 continues run 42's build on commit 10dd44b from 19:57 UTC, with ``make THREADS=12 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--record signoff``.
The stages up to the top's detailed route do not read ``flow/eco.tcl`` and keep run 42's results; the partition's ECO and the stages after it run again.

.. code-block:: text

   slack eco, before repair slow: setup -0.759 u_register_block.dump_pending$_DFF_PN0_/D hold 0.020 ...
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place18190/X' and net 'net18190' ...
   eco: setup repair stopped with RSZ-0074, and goes on by sizing alone
   slack eco, where the repair stopped slow: setup -0.111 u_estimator.g_pool[0].u_multiply.rows_held[86]$_DFF_PN0_/D ...
   slack eco, after repair slow: setup -0.114 u_estimator.g_pool[0].u_multiply.rows_held[46]$_DFF_PN0_/D hold 0.168 ...
   eco: 504 new or changed cells legalized
   eco: 973 nets to route again, 0 named in build/flow/corr_top/route_drc.rpt
   slack fix, before slow: setup -0.733 u_estimator.u_solve.det[25]$_DFFE_PN0P_/D ...
   fix: 88 cells resized, 32 endpoints left under the margin
   slack fix, before slow: setup -0.258 u_estimator.g_pool[0].u_multiply.rows_held[78]$_DFF_PN0_/D ...
   fix: 92 cells resized, 55 endpoints left under the margin
   slack final slow: setup -0.239 u_estimator.g_pool[0].u_multiply.rows_held[78]$_DFF_PN0_/D hold 0.168 ...
   slack final fast: setup 1.794 result_data[54]$_DFFE_PN0P_/D hold 0.048 u_estimator.u_shape_table.u_memory.u_macro/A_ADDR[3] ...

The fallback worked as written: the buffering repair stopped at the same net as in run 42, with the worst path at -0.111 ns, and sizing alone went on from there.
The ECO changed 504 cells (128 of them hold buffers) and routed 973 nets again, three times as many as run 39's ECO (312), and after the reroute ``u_solve.det[25]`` was at -0.733 ns, at least 0.62 ns below the ECO's estimate (-0.114 ns at worst).
The two fix passes took that back to -0.239 ns, but the worst paths now stay where no single cell can be sized up.
On ``g_pool[0].u_multiply.rows_held[78]`` (final layout, slow corner) the stage that costs most is an ``sg13g2_o21ai_1`` (``_51408_``, the library's only size of that cell) driving 97 fF at 1.473 ns of slew, 1.229 ns of delay, and launch and capture hang on different pad chains below the estimator's root gate, with the launch clock at 4.226 ns and the capture clock at 3.728 ns (0.191 ns of reconvergence credit).
The fix stage only sizes cells, so it cannot buffer that net.

The make ended at 21:52 UTC (1 h 55 min) with ``signoff: failed: signoff-corr_top flat-timing``.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 41
     - Run 44
   * - ``corr_partition`` sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks; setup +0.413 ns at slow (``cfg_req`` to ``root_open``, under the 4.5 ns budget), hold +0.051 ns at fast, IR 0.070%
   * - ``corr_top`` sign-off
     - SIGNOFF PASS, 30 checks
     - SIGNOFF FAIL on ``slack`` alone (29 passed): setup -0.239 ns at slow, 27 of 15,579 endpoints, -2.344 ns in all; output ports +0.323 ns; hold +0.048 ns at fast; electrical, LVS, DRC, routing, antenna, IR (0.192%) and mutants (86.7%, 95.0%) pass; power 239 mW
   * - Port registers (sign-off ``clocks``)
     - within 0.177 ns of their mean
     - within 0.146 ns (``clk_core``), 0.083 ns (``clk_axi``), 0.084 ns (``clk_sample``) at slow
   * - Clock slew at the registers
     - 108.4 ps at typical
     - 87.1 ps at typical
   * - Flat timing, boundary paths at slow
     - -0.027 ns (``cfg_req`` to partition 2's ``root_open``)
     - worst boundary path +0.194 ns; every path into a ``root_open`` flop has at least +0.449 ns (the worst from ``dump_pending`` into partition 3)
   * - Flat timing, whole design
     - FAIL, one session, -0.027 ns
     - FAIL, one session (functional, slow), -0.239 ns over 27 endpoints, the top's own paths as in sign-off; the other five sessions pass, hold +0.048 ns at fast
   * - Clock tree at slow
     - 3.691 to 4.389 ns, skew 0.698 ns
     - 3.646 to 4.142 ns, skew 0.496 ns; ``clk_axi`` within 0.057 ns
   * - Clock tree at fast
     - skew 0.284 ns
     - 1.558 to 1.863 ns, skew 0.305 ns; ``clk_axi`` within 0.052 ns
   * - Idle power
     - 8.94%
     - 8.90% (25.54 mW against 287.08 mW of standard cells at full load)
   * - Utilization, partition and top, start and end
     - 51.92/60.47%, 38.10/49.63%
     - 51.92/60.42%, 38.10/49.61%
   * - Scan shift, four-state, port-rtl, port-netlist, top abstract
     - pass
     - pass (port-netlist: five traces equal against the synthesized and the final IHP netlists, 38,546 flops on both kits)
   * - Bad cases of every own check
     - fail as they must
     - fail as they must
   * - sky130 reference
     - bench 17 of 17
     - bench 17 of 17, lock, design and size pass

The top's late outlier of run 41 (``u_register_block.dump_pending``, 4.389 ns, on a register group of 12 that spanned 850 um) does not appear in this placement, and the clock tree meets the plan's 0.5 ns aim at slow.
The flat timing check fails only on the paths inside the top that sign-off fails too.

Run 45
------

Run 45 tried one more change on run 44's build: the ECO's setup repair visiting only the worst 30% of the endpoints under the margin (``-repair_tns 30``, commit f1d3b0c on a side branch), on the reading that the counter of the repair's table counted endpoints.
It counts repair attempts instead: the buffering repair made the same 343 attempts and stopped with RSZ-0074 on the same net as in runs 42 and 44 (109 of 365 endpoints were to be repaired), and only the sizing pass after it changed (67 of 224 endpoints, 69 resized cells instead of 128).

.. code-block:: text

   eco: 425 new or changed cells legalized
   eco: 818 nets to route again, 0 named in build/flow/corr_top/route_drc.rpt
   slack fix, before slow: setup -0.565 u_estimator.u_solve.det[25]$_DFFE_PN0P_/D ...
   fix: 96 cells resized, 28 endpoints left under the margin
   slack fix, before slow: setup -0.295 u_estimator.g_pool[0].u_multiply.rows_held[46]$_DFF_PN0_/D ...
   slack fix, after sizing slow: setup -0.338 u_estimator.g_pool[0].u_multiply.rows_held[77]$_DFF_PN0_/D ...
   fix: 111 cells resized, 60 endpoints left under the margin
   slack final slow: setup -0.299 u_estimator.g_pool[0].u_multiply.rows_held[77]$_DFF_PN0_/D hold 0.168 ...

The final stage ended at -0.299 ns, worse than run 44, and in the second fix pass one path's upsizing made another worse on the estimate (-0.295 ns before, -0.338 ns after).
The run was stopped in the views stage, sign-off and the own checks were not run on it, and the change was not taken into the flow.
Run 45 overwrote run 44's top databases from the ECO on in the build folder; run 44's figures above come from its logs and reports, which were read before.

Run 46
------

The worst stage of runs 44 and 45, ``_51408_``, sits 400 um east of the inverter that drives it (``_63537_``, at x 1,754 um) and 270 um from its only load (``wire23172``, at x 1,885 um), pulled by its other input, and nothing the fix stage could size was left on the path.
OpenSTA on run 45's final layout (slow corner) with an ``sg13g2_buf_8`` put after ``_51408_`` by ``insert_buffer`` and the cell's extracted pi model and Elmore delay set on the buffer's output by hand took ``rows_held[77]`` from -0.299 ns to +0.422 ns (the cell's delay from 1.229 ns to 0.103 ns, 0.241 ns for the buffer).
The resizer drops the net's extracted parasitics when it inserts a buffer, so without the models set by hand the buffer's output sees no wire at all.

Commit 85023d1 makes two changes:

- The ECO's setup repair stops after 100 moves (``-max_iterations``).
- Where the fix stage cannot size the longest stage's cell up, or its larger size does not gain, it puts an ``sg13g2_buf_4`` or ``sg13g2_buf_8`` next to the cell and keeps it if the endpoint gains and hold stays above the margin (*Physical design*, section Post-route ECO).

Run 46 runs the new fix stage once, as the second fix pass, on run 45's database after its first pass (the pair of database and SPEF that run 45's second pass read), at a 0.15 ns setup margin and 3 threads, in a scratch folder; the rerouted database was then extracted and timed at three corners.

.. code-block:: text

   slack fix, before slow: setup -0.295 u_estimator.g_pool[0].u_multiply.rows_held[46]$_DFF_PN0_/D ...
   fix: _51408_ sg13g2_o21ai_1 buffered by fix_buffer29658 sg13g2_buf_4, u_estimator.g_pool[0].u_multiply.rows_held[46]$_DFF_PN0_/D -0.295 -> -0.196 ns
   fix: _51520_ sg13g2_nor3_2 buffered by fix_buffer29659 sg13g2_buf_4, u_estimator.g_pool[0].u_multiply.rows_held[46]$_DFF_PN0_/D -0.196 -> -0.080 ns
   fix: _70304_ sg13g2_xnor2_1 buffered by fix_buffer29660 sg13g2_buf_8, u_estimator.u_solve.det[25]$_DFFE_PN0P_/D -0.151 -> 0.483 ns
   ...
   slack fix, after sizing slow: setup 0.107 result_data[54]$_DFFE_PN0P_/D hold 0.168 ...
   fix: 35 cells resized, 36 buffers put in, 10 endpoints left under the margin
   fix: 142 nets to route again, 0 of them open
   slack measure, rerouted slow: setup 0.052 u_estimator.g_pool[0].u_multiply.rows_held[77]$_DFF_PN0_/D hold 0.168 ...
   slack measure, rerouted fast: setup 1.782 result_data[54]$_DFFE_PN0P_/D hold 0.048 u_estimator.u_shape_table.u_memory.u_macro/A_ADDR[3] ...
   measure: 0 endpoints under 0 at slow

Run 45's second pass on the same input ended at -0.338 ns (estimate) and its final stage at -0.299 ns; run 46 ends at +0.052 ns after the reroute, 0.055 ns below its estimate, with no endpoint under zero and hold unchanged at +0.048 ns.
45 buffers were tried and taken out again.
The detailed route of the 142 nets left no violation and no antenna violation.
A first version of the stage looked for open nets after its changes and named 81: the 36 nets that the new buffers drive, and 45 on which a buffer had been tried and taken out, which lose their extracted network with it.
Commit 85023d1 looks for them before any change, and the run above found none.

Run 46 does not make a layout: it changes only the last pass, at 3 threads, on a database that a clean build of commit 85023d1 does not make.
Its final stage, views and sign-off were not run.

Run 47
------

Run 47 is ``make THREADS=12 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--record signoff`` in a fresh clone of commit 85023d1 with an empty ``HOME`` and an empty ``build/``, started at 23:52 UTC.
Its final stage wrote the top's database at 01:53 UTC, two hours after the start (a CI run shared the machine for 16 minutes of it), and the run was stopped by hand at 01:59 UTC, in the first minute of its checks, once the final stage's figure was known, so that its build could be carried on (run 48).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Partition, global route after repair
     - setup +0.106 ns at slow, hold +0.044 ns at fast (run 42: the same setup)
   * - Partition, final stage
     - setup +0.341 ns at slow (``root_open``), hold +0.048 ns at fast (run 42: +0.345 and +0.051 ns)
   * - Top, global route
     - -1.188 ns before repair, -0.148 ns after (run 42: +0.078 ns), no overflow
   * - Top, detailed route
     - 44 minutes from the global route's database to the routed one, no violation, no antenna violation
   * - Top, ECO input (extracted)
     - -0.718 ns (``g_pool[1].u_multiply.rows_held[75]``), 121 endpoints under the 0.15 ns margin (run 42: -0.759 ns and 365)
   * - Top, ECO after repair (estimate)
     - -0.113 ns; 196 moves in the repair's table, no RSZ-0074; 222 cells changed, 467 nets routed again (run 44: 504 and 973)
   * - Top, first fix pass
     - -0.075 ns before (extracted, 0.038 ns better than the estimate); +0.063 ns estimated after 2 resized cells and 6 buffers; 18 nets routed again
   * - Top, second fix pass
     - +0.037 ns before (extracted); +0.141 ns estimated after 17 resized cells and 11 buffers; 55 nets routed again
   * - Top, final stage
     - setup -0.387 ns at slow (``u_divide.g_lane[0].bits[3]``), hold +0.060 ns at fast

The partition differs from run 42's by a few picoseconds, so the top's placement is not run 42's, and run 46's figures do not carry over to this layout.
The ECO's reroute came out better than its estimate this time, and the first fix pass ended above zero.
The second pass then lost 0.53 ns on its own reroute.
OpenSTA on the pass's input and on the final layout (slow corner, ``report_checks`` and ``report_net`` on each side's own extraction), shortened:

.. code-block:: text

   input of the second pass                            final stage
   place17579/X (sg13g2_buf_1)  0.070 pF  0.413 ns     0.161 pF  0.796 ns
   _64033_/Y   (inv_1 -> inv_2) 0.065 pF  0.554 ns     0.065 pF  0.627 ns
   net of place17579/X          wire 0.0605 pF         wire 0.1489 pF
   u_divide.g_lane[0].bits[3]   slack +0.083 ns        slack -0.387 ns

The pass sized ``_64033_`` from ``sg13g2_inv_1`` to ``sg13g2_inv_2`` for ``g_lane[2].shifted[21]`` (+0.072 to +0.280 ns estimated), which did not move it, but every net of a resized cell is routed again, and the net from ``place17579`` to it, with two other loads, came back more than twice as long.
The estimate keeps the old wires, so it could not see that.

Commit 76e722a times the second pass's input and its result each on their own extraction and keeps the result only if it is not worse (*Physical design*, section Post-route ECO).

Run 48
------

Run 48 carries run 47's build on at commit 76e722a, from the second fix pass, with the same command (started 01:59 UTC).
The pass's result was timed again on its own extraction and compared with its input:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Top, second fix pass
     - input +0.037 ns setup at slow, hold +0.060 ns at fast; result -0.387 ns; the input was kept
   * - Top, final stage
     - setup +0.037 ns at slow (``g_pool[0].u_multiply.rows_held[76]``), hold +0.060 ns at fast, setup +1.259 ns at typical
   * - Own checks, first attempt
     - scan shift pass (8 chains, longest 969; 40 chains, longest 1,212), four-state pass, utilization pass (partition 51.92% placed, 60.42% with the macros; top 38.10% and 49.71%), port-rtl pass, lef-corr_top pass; each of their bad cases fails, as it must

The views and the GDS of both levels were written.
The machine's disk then filled up: the partition's sign-off log was cut short (every check it had printed until then had passed), and the idle-power check failed on a missing precompiled header, which it could not write.
Space was freed by deleting build folders of earlier runs, and the checks and sign-off were started again at 02:45 UTC.
That second attempt had passed the sky130 reference's bench, the scan shift check and the four-state check, each with its bad case failing, when the machine was shut down at about 03:00 UTC.
The build and its logs went with the machine, so neither level's sign-off result of run 48 was read, and the idle-power, clock-tree, flat-timing and port-netlist checks of run 48 have no result.
Run 48 is also not a clean build in one go: it carries run 47's build on after a change to the flow.

The choice (``flow/keep_better.py``) was seen to stop with exit status 1 on a malformed slack file and on a missing one, and to pick the better side of the two slack lines above in either order.

Run 49
------

Run 49 is ``make THREADS=12 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--record signoff`` in a fresh clone of commit 193ef20 with an empty ``HOME`` and an empty ``build/``, on a new machine, started at 03:10 UTC.
Commit 193ef20 has the design, constraints and flow of commit 76e722a; the commits between them change only records and a comment in ``flow/eco.tcl``.
The run went in one go from synthesis through both levels' sign-off runs and every own check, and ended at 07:12 UTC (4 h 02 min, ``/usr/bin/time``) with::

   SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   signoff: every level and own check passed

The flow took 2 h 36 min to the last view (the partition's in 26 min), and the checks 1 h 26 min.
A CI run shared the machine for its first 19 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Partition, global route after repair
     - setup +0.106 ns at slow, hold +0.044 ns at fast
   * - Partition, final stage
     - setup +0.345 ns at slow (``root_open``), hold +0.051 ns at fast, as in run 42 (run 47: +0.341 and +0.048 ns)
   * - Top, global route
     - -1.027 ns before repair, +0.078 ns after, as in run 42; no overflow
   * - Top, detailed route
     - 54 minutes from the global route's database to the routed one (a detailed route, 185 antenna diodes, a second detailed route of 16 minutes), no violation, no antenna violation
   * - Top, ECO input (extracted)
     - -0.759 ns (``u_register_block.dump_pending``), 365 endpoints under the 0.15 ns margin, as in run 42
   * - Top, ECO after repair (estimate)
     - -0.111 ns; 169 cells resized and 53 buffers, no RSZ-0074; 128 hold buffers; 373 cells changed, 743 nets routed again (run 44: 504 and 973)
   * - Top, first fix pass
     - -0.376 ns before (extracted, ``u_pass.model[17]``); +0.058 ns estimated after 8 resized cells and 12 buffers; 40 nets routed again
   * - Top, second fix pass
     - +0.064 ns before (extracted); +0.102 ns estimated after 15 resized cells and 14 buffers; 62 nets routed again; result +0.070 ns, kept
   * - Top, final stage
     - setup +0.070 ns at slow (``result_data[51]``), +1.150 ns at typical, hold +0.048 ns at fast

The partition came out equal to run 42's in every figure above, and at sign-off to run 44's (which rebuilt run 42's partition from its ECO on), though run 47 had built the same partition flow and differed by a few picoseconds; the top then followed run 42 up to the ECO's input.
The ECO's buffering repair ran to its end this time without RSZ-0074, and the reroute again lost more than the estimate (-0.111 to -0.376 ns), on other endpoints than in run 44.
The fix stage's first pass, which can now buffer a cell that no size helps, took that back to +0.064 ns after its own reroute, 0.006 ns above its estimate, and the second pass gained 0.006 ns more.

Sign-off, shortened from each level's ``report.json``:

.. code-block:: text

   corr_partition  setup/func/slow     0.4133 ns   hold/func/fast   0.0514 ns
                   clock slew 78.2 ps  port registers within 0.110 ns of their mean   IR 0.070%
   corr_top        setup/func/slow     0.0118 ns (at least 0), result_ready to result_data[51]$_DFFE_PN0P_/D
                   output_setup/func/slow 0.3223 ns, result_data[23] to result_data[23]
                   hold/func/fast      0.0482 ns
                   electrical          0 pins over; worst slew u_shape_table A_DIN[34] 0.558 ns (at most 0.595)
                   port_skew clk_core  0.146 ns (at most 0.5), clk_axi 0.083 ns, clk_sample 0.084 ns (slow)
                   clock slew 87.1 ps  IR 0.195% (VDD)   power 239 mW (workload, typical)
                   mutants 86.7% and 95.0%   coverage 99.57% of lines, 98.14% of branches
                   die area 8,558,713 um2 (at most 8,645,000)   refit cycles 28,808

The top's worst path at sign-off runs from the ``result_ready`` port to the skid buffer's output entry, at +0.012 ns; the flow's own final report gives that path +0.070 ns, and the flat timing check +0.052 ns.

Own checks, from the make log:

.. code-block:: text

   SCAN SHIFT PASS corr_partition: 8 chains            (longest chain 969)
   SCAN SHIFT PASS corr_top: 40 chains                 (38,506 of 38,546 flops on chains, longest 1,212)
   FOURSTATE PASS 16479 cycles checked, 3 records
   PASS idle_power: 8.90% of full-load standard-cell power, at most 15%   (25.539 mW against 287.032 mW)
   corr_partition utilization 51.92% at the start, 60.42% at the end
   corr_top utilization 38.10% at the start, 49.55% at the end
   PORT RTL PASS          LEF CHECK PASS (corr_top)
   RESULT func slow setup worst 0.052 ... failing 0   (flat timing; every session passes, fast hold +0.048)
   BOUNDARY func slow setup 0.170 u_register_block.dump_pending$_DFF_PN0_/Q -> u_register_block.dump_pending$_DFF_PN0_/D
   BOUNDARY func slow setup 0.440 u_register_block.dump_pending$_DFF_PN0_/Q -> u_partition_3/root_open$_DFF_PN1_/D
   CLOCK slow clk_core registers: 38287, insertion 3.645 to 4.142 ns, skew 0.497 ns
   CLOCK fast clk_core registers: 38287, insertion 1.557 to 1.858 ns, skew 0.300 ns
   CLOCK slow clk_axi against the top clk_core mean of 3.835 ns: at most 0.057 ns apart (fast: 0.052 ns)
   PASS flops of total: ihp_final 38546, sky130 38546
   PASS trace workload.trace: 257525 cycles equal, 240 result words, 962 read responses
   (and stalls, reset_core, reset_axi, reset_sample equal)
   sky130 reference: lock, design, size, bench 17 of 17 pass (SIGNOFF PARTIAL, as an --only run is)

Each own check's bad cases failed as they must: the crossed scan chains, the flop without reset, the swapped idle-power case, the crowded partition, the changed wrapper port, the damaged and the obstruction-free abstract, flat timing's setup-margin and late-capture cases, the clock tree's late root, late flop and ``clk_axi`` offset, and the removed flop and flipped bit of the port netlist check.

Release bars on run 49's build
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

After the make, each level was judged again under the release bars on the same build, as ``make release`` does after its recorded runs: ``signoff run signoff/LEVEL.toml -j 5 --release --out build/signoff/LEVEL_release``, the two levels side by side beside a CI run.

.. code-block:: text

   SIGNOFF PASS corr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults      (770 s)
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults                    (1,895 s)

These are two commands after the make, not one ``make release``, and no release was tagged.

What is left
------------

Run 49 meets every target of the closure at both levels from one clean build.
What it does not settle:

- The top's setup margin is thin: +0.012 ns at sign-off, on the result port path. The ECO's reroute still loses against its estimate, 0.27 ns in run 49 (-0.111 to -0.376 ns) and 0.62 ns in run 44 (-0.114 to -0.733 ns). The fix stage recovered that on run 49's layout, but a small change upstream gives another layout, and run 48 ended at +0.037 ns only because the second pass's worse result was not kept.
- The first fix pass has no such choice: its result is kept even if its reroute makes it worse.
- ``-max_iterations 100`` did not bound the number of attempts in the repair's table (453 rows in run 49, 196 in run 47); what it bounds in this OpenROAD version was not found out.
- Runs 42, 47 and 49 build the partition with the same scripts, apart from the ECO's setup repair, which makes no move there; runs 42 and 49 are equal, and run 47 differs by a few picoseconds. The cause was not found.
- Run 49 ran ``make signoff``; the release bars were applied afterwards by two ``signoff run --release`` commands on its build, which passed, and no release was tagged. Release 1.2 (run 50, ``release_1_2.rst``) then repeated run 49 in one ``make release``.
