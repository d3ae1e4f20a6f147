Layout after the stopped-stream and est_enable fixes (run 51)
=============================================================

Commit ae521d2 changes three things in the top, so the top is laid out again:

- A pending epoch marker holds channel-register requests back only while the FIFO's read side runs (``rtl/epoch_path.sv``, with ``read_running`` from ``rtl/sample_fifo.sv``). Before, a channel-window access after a strobe waited without limit while the sample stream was stopped, and every later access waited behind it.
- Every complete epoch is accepted by the estimator, with an empty mask while ``est_enable`` is clear (``rtl/estimator_epoch.sv``). Before, such an epoch never ended the older one, whose records were then sent with a later epoch's header and data.
- ``flow/corr_top_func.sdc`` times every path between ``clk_core`` and ``clk_axi`` with 0.10 ns of pin skew added to the common uncertainty (0.32 ns setup, 0.15 ns hold).

The partition's RTL and constraints are unchanged.

Run 51 is ``make THREADS=12 views`` in a fresh clone of ae521d2 with an empty ``HOME`` and an empty ``build/``, from 00:27 UTC.
The clone was then moved forward to the commits with the new bench tests, the documents and the pending rows, none of which is an input of a flow stage, and make rebuilt no stage for them.
Sign-off ran as make's own targets in four streams instead of one ``make release``, to gain time: the partition's runs (``signoff-corr_partition`` with ``--record`` and ``release-corr_partition``) and the sky130 reference from 03:48 while the top's ECO ran, and the top's two runs and every own check from 04:52, when the top's database was final.
A second sky130 run followed, because the ``views`` target had synthesized the sky130 reference again after the first one.

Flow
----

Figures from the stage logs (OpenROAD's ``slack`` lines at slow, hold at the worst corner loaded).

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area and changes
   * - Partition, global route after repair
     - +0.106
     - 0.00
     - +0.044 (fast)
     - 0
     -
     -
   * - Partition, ECO (before, then after repair)
     - +0.346, then +0.346
     -
     - -0.080, then +0.061 (fast)
     -
     - 0 from the router
     -
   * - Partition, final stage
     - +0.341 (``root_open``)
     - 0.00
     - +0.048 (fast)
     -
     - 0
     - starting utilization 51.92%
   * - Top, synthesis
     -
     -
     -
     -
     -
     - 43,078 cells (run 50: 43,283), 7,554 flops
   * - Top, global route (before, then after repair)
     - -0.957, then -0.181 (``u_divide.g_lane[2].bits[0]``)
     - -0.18 after
     - -0.197, then -0.060 (fast, a scan input)
     - 0
     -
     -
   * - Top, detailed route
     -
     -
     -
     -
     - 0 (186 antenna diodes)
     -
   * - Top, ECO (extracted input, then estimate)
     - -0.438, then -0.283
     - -94.8 under the 0.15 ns margin
     - -0.020, then +0.060 (fast)
     -
     - 0 from the router
     - 59 resized, 23 buffers, 28 hold buffers, 34 electrical buffers; 233 cells changed, 497 nets routed again
   * - Top, first fix pass (extracted before, then estimate; kept)
     - -0.677, then -0.086; -0.072 extracted
     -
     - +0.155
     -
     - 0
     - 5 resized, 4 buffers, 21 nets routed again
   * - Top, second fix pass (estimate, then extracted; not kept)
     - -0.081, then -0.072
     -
     - +0.056
     -
     - 0
     - 7 resized, 11 buffers, 37 nets routed again
   * - Top, final stage
     - -0.072 (``u_divide.g_lane[2].bits[0]``), +1.233 at typical
     - -0.12 over 2 endpoints
     - +0.058 (fast)
     -
     - 0
     -

The partition came out a few picoseconds from run 50's (final +0.341 against +0.345 ns), as runs 47 and 49 did.

The top's setup miss
--------------------

The ECO's repair stopped at -0.283 ns on the divider lane path, and its reroute lost 0.39 ns more (-0.677 ns on the extracted result).
The first fix pass put a buffer after the ``sg13g2_o21ai_1`` that drove 62 fF over the long wire to the flop (-0.677 to -0.119 ns) and sized three more cells, and tried a buffer after every other stage without gain.
The path then reads, at slow (``report_checks`` on the fix pass's input, shortened)::

   u_estimator.u_divide.divisor_1x[1]/CLK                        4.303  (clock, late branch)
   ...                                                            9.302  fix_buffer29335/X
   place14830, place14829, wire22650, wire22649 (buf_16)         10.672  about 1.2 ns of wire
   u_estimator.u_divide.g_lane[2].bits[0]/D                      10.795  data arrival
   capture clock                                                 11.093  (3.743 ns after the edge, eight delay pads on its branch)
   slack                                                         -0.072

The capture flop's clock arrives 0.56 ns before the launch flop's, and ``fit_delay2[0]``'s 0.40 ns before that of its launch flop ``u_control.held_restart``.
On the same database both flops have room for a later clock: hold into ``D`` at least +0.338 and +0.361 ns, into ``SCD`` at least +0.211 and +0.321 ns, and setup from ``Q`` at least +2.788 and +0.670 ns (slow and fast loaded).
A scripted ECO that delays those two capture clocks by about 0.2 ns is expected to close both; it has not been written or run.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/corr_partition.toml --record``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   * - ``signoff run signoff/corr_partition.toml --release``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``signoff run signoff/corr_top.toml --record``
     - SIGNOFF FAIL, 27 passed; failed: clocks, electrical; open: slack; not applicable: frozen, rebuilt, faults, record
   * - ``signoff run signoff/corr_top.toml --release``
     - SIGNOFF FAIL, 27 passed; failed: slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults
   * - ``signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size``
     - SIGNOFF PARTIAL, 4 passed (lock, design, size, bench 17 of 17), as an ``--only`` run is

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.072291 ns (at least 0), u_estimator.u_divide.divisor_1x[1]$_DFFE_PN0P_/Q
         to u_estimator.u_divide.g_lane[2].bits[0]$_DFFE_PN0P_/D; 2 of 15580 endpoints miss, by 0.1234 ns in all
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_tracker.u_history.u_macro/A_DIN[3] 0.6456 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: 1 pins over; worst u_tracker.u_history.u_macro/A_DIN[3] 0.6456 ns (at most 0.5952)

   FAIL  clocks       20 of 22 items passed
         fail slew/func/typ_1p20V_25C: 191.12 ps (at most 150), u_register_block.dump_capture[23]$_DFF_PN0_/CLK; 2 of 7554 pins over
   FAIL  record       16 of 17 items passed          (release run only)
         fail excepted_endpoints: 84, recorded as 82 (within 0.02)

The recorded run read ``signoff/pending`` when only the slack row was in it, so it lists ``clocks`` and ``electrical`` as failed and ``slack`` as open; their rows were added while it ran.
The release run started beside the recorded run and compared its figures with run 50's ``runs/signoff.csv``, which the recorded run then rewrote; where the excepted endpoints rose from 82 to 84 (their cause was not examined), and whether the release run's record check passes against run 51's own record was not tried.
Every other check passed at both runs: lock, design, size, structure, placement, antenna, equivalence, grid, crossings, bench (17 of 17), parasitics, corners, coverage, constraints, exceptions, SDC, power, LVS, DRC (0 markers), routing, macros, IR, gate-level simulation (24 runs), RTL, mutants, levels and goals.

.. code-block:: text

   corr_partition  setup/func/slow     0.4101 ns   hold/func/fast   0.0319 ns   (run 50: 0.4133 and 0.0514)
                   clock slew 78.2 ps  port registers within 0.108 ns of their mean   IR 0.070%
                   mutants 86.7% and 90.0%
   corr_top        setup/func/slow    -0.0723 ns, 2 of 15,580 endpoints, -0.1234 ns in all
                   hold/func/fast      0.0579 ns   port registers within 0.239 ns of their mean
                   clock slew 191.1 ps   IR 0.198%   power 239 mW (workload, typical)
                   mutants 86.7% and 95.0%   coverage 99.57% of lines, 98.14% of branches
                   die area 8,558,713 um2   refit cycles 28,808   bench runs 48 to 50 s in all

Own checks
----------

The own checks ran as make targets in three streams from 04:55 (four for the partition's and RTL checks from 03:58).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``port-rtl``, ``port-rtl-bad``
     - pass (34 shared files, the same wrappers in both kits); the widened wrapper port fails, as it must
   * - ``four-state``, ``four-state-bad``
     - pass (16,479 cycles, 3 records); the flop without reset fails, as it must
   * - ``scan-shift-corr_partition``, ``scan-shift-corr_top``, ``scan-shift-bad``
     - pass (8 chains, longest 969; 40 chains, longest 1,212, 38,506 of 38,546 flops on chains); the crossed chains fail, as they must
   * - ``flat-timing``, ``flat-timing-bad``
     - **fail**: the functional session at slow has -0.072 ns at the two endpoints of the sign-off miss (-0.123 ns in all); the other eleven sessions pass (hold at least +0.048 ns at fast), and every boundary path has at least +0.149 ns (``read_running`` to ``u_partition_1/root_open``); the setup-margin and late-capture cases fail for setup and hold, as they must
   * - ``clock-tree``, ``clock-tree-bad``
     - pass; ``clk_core`` registers 3.619 to 4.209 ns at slow (skew 0.590 ns) and 1.586 to 1.837 ns at fast (0.251 ns), ``clk_axi`` within 0.166 ns and 0.044 ns of the top's ``clk_core`` mean; the late root, late flop and ``clk_axi`` offset fail, as they must
   * - ``view-timing``, ``view-timing-bad``
     - pass at slow, typical and fast (522 port checks each, within 0.0013 ns); the view without ``result_ready``'s setup arc fails as a missing check, the one with ``result_data[51]`` 10 ps late as a difference
   * - ``idle-power``, ``idle-power-bad``
     - pass, 9.06% (26.046 mW idle against 287.366 mW of standard-cell power on the workload, run 50: 8.90%); the swapped activity fails, as it must
   * - ``utilization``, ``utilization-bad``
     - pass; partition 51.92% at the start, 60.42% at the end; top 38.06% and 49.32%; the crowded partition fails, as it must
   * - ``lef-corr_top``, ``lef-corr_top-bad``
     - pass; the damaged abstract fails once for each damage, the abstract without obstructions as an incomplete input
   * - ``port-netlist``, ``port-netlist-bad``
     - flop counts equal on both kits (7,554 in the top, 7,748 a partition, 38,546 in all, synthesized and final netlists); the five bench traces of the synthesized IHP netlist pass; the traces of the other netlists, their comparison and the bad cases had not ended when this record was committed (started 04:55)
