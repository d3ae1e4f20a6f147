Release 1.1 (run 38)
====================

Run 38 is the release build of release 1.1.
``make THREADS=12 SIGNOFF_THREADS=5 release`` started at 07:51 UTC on a fresh clone of commit 6cd5e8a, with an empty ``HOME`` and an empty ``build/``, and ran from synthesis to the last sign-off run and own check without a stop: the partition's final stage at 08:16, the top's global route at 08:34, its detailed route from 08:34 to 09:21 (47 minutes at 12 threads), its ECO at 09:42, the views after it the level runs and own checks from about 09:50, and the last own check at 11:30.
The make ended at 11:30 UTC with exit status 2, because the top's run under the release bars, flat timing and the bad case of flat timing failed, as listed below.
Nothing was built or changed by hand in the clone.

Flow
----

Figures from the stage logs (OpenROAD's ``report_slack`` lines at slow, hold at the worst of the corners loaded):

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - Partition, place stage
     - +0.53
     - 0.00
     - 
     - 
     - 
     - 
   * - Partition, global route after repair
     - +0.092
     - 0.00
     - +0.050
     - 0
     - 
     - 
   * - Partition, ECO (extracted before repair, estimate, then final)
     - +0.607, +0.194, then +0.303
     - 0.00
     - +0.060, then +0.020
     - 
     - 0 from the router
     - 476 nets routed again; 905,393 um2 of cells and macros (60%), 1,690,840 um of wire
   * - Top, place stage
     - -0.16
     - -0.16
     - 
     - 
     - 
     - 
   * - Top, clock-tree stage
     - -2.14 (the port path below)
     - -2.76
     - +0.05
     - 
     - 
     - 830 hold buffers
   * - Top, global route after repair
     - -1.113
     - 
     - -0.133 (slow), -0.062 (fast)
     - 0
     - 
     - 211 buffers, 472 resized
   * - Top, detailed route (47 minutes at 12 threads)
     - -1.450 (extracted, at the ECO)
     - 
     - -0.179
     - 
     - 0
     - 
   * - Top, ECO (estimate, then final)
     - -1.450, then -1.448
     - -3.70 over 15 endpoints, then -102.65 over 393
     - +0.060, then +0.051
     - 
     - 0 from the router
     - 32 + 122 buffers, 18 resized, 36 hold buffers, 1,243 nets routed again; 7,306,166 um2 of cells and macros (85% of the die), 5,132,459 um of wire


The partition's final stage came out at +0.303 ns, against +0.289 ns in runs 29, 31 and 34.
Its logs agree with run 31's up to the first legalization after the place stage's electrical repair, whose legalized wire length differs by 10 um (1,333,949.0 against 1,333,958.6 um), and the cause of that difference was not found.

The top's worst path is a port input.
``result_ready`` arrives at the port registers' mean clock arrival plus its 3.7 ns budget (8.28 ns), crosses about 3.3 mm from the east edge through the channel, up the spine and across the strip, and reaches the enable of the skid buffer's output clock gate, whose clock arrives at 1.46 ns:

.. code-block:: text

   3.70    8.28 v input external delay
   0.14    8.44 v input23334/X (sg13g2_buf_16)
   0.55    9.00 v wire27559/X (sg13g2_buf_16)
   0.36    9.74 ^ _41190_/Y (sg13g2_nor2b_2)
   0.10    9.84 v _58436_/Y (sg13g2_nand2_1)
   0.01    8.81 ^ u_result_stream.u_skid_buffer.u_out_gate.u_cell/CLK (sg13g2_slgcp_1)
  -1.45   slack (VIOLATED)

Sign-off reads -1.392 ns for it.
It was -0.93 ns at the clock-tree stage of runs 34 and 35 and did not appear among the failing paths of runs 29 and 33.
The ECO's repair estimated 15 failing endpoints and -3.70 ns; the 1,243 nets it routed again then put 393 endpoints under zero, most of them the estimator's Gram sums and multiplier pool:

.. list-table::
   :header-rows: 1

   * - Endpoints after the ECO (final stage, slow)
     - Count
     - Worst (ns)
   * - ``result_ready`` to the skid buffer's output gate
     - 1
     - -1.448
   * - Gram sums and their inputs (``g11``, ``g12``, ``g22``, ``h1``, ``h2``, ``b1i`` to ``b2q`` sums and registers)
     - 283
     - -0.770
   * - Multiplier pool (``u_multiply.rows_held``)
     - 83
     - -0.339
   * - Divider lanes and control (``u_divide``)
     - 15
     - -0.470
   * - Others (``u_step``, ``fit_delay2``)
     - 11
     - -0.508

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/corr_partition.toml --record``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/corr_partition.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/corr_top.toml --record``
     - SIGNOFF OPEN, 28 passed; open: slack, electrical
   * - ``signoff run signoff/corr_top.toml --release``
     - SIGNOFF FAIL, 29 passed; failed: slack and electrical alone, as the release bars allow no open item
   * - ``signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size``
     - SIGNOFF PARTIAL, 4 passed (lock, design, size, bench 17 of 17)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_partition``
     - ``corr_top``
   * - Setup at slow
     - +0.303 ns
     - -1.392 ns, 393 of 15,581 endpoints, -102.6 ns in all
   * - Hold (worst corner)
     - +0.020 ns (fast)
     - +0.051 ns (fast)
   * - Cell area
     - 763,694 um2
     - 1,047,197 um2 (57,683 cells)
   * - Die
     - 1,518,152 um2
     - 8,558,713 um2
   * - Wire length
     - 1,693,442 um
     - 5,158,907 um
   * - DRC, LVS
     - pass, pass
     - pass, pass
   * - Power on the workload
     - 52.53 mW
     - 239.24 mW, 210.38 mW of it in the memories
   * - Static IR drop
     - 0.054% (0.65 mV)
     - 0.185% (2.22 mV)
   * - Clock slew at typical, port registers' spread
     - 87.1 ps; within 0.151 ns of the mean
     - 105.2 ps; within 0.278 ns of the mean
   * - Mutants, all and control
     - 86.7%, 90.0%
     - 86.7%, 90.0%
   * - Electrical
     - pass
     - 2 pins over the 2.507 ns slew limit (``_63953_/Y`` and ``_63954_/B``, 2.641 ns)

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-corr_partition``, ``scan-shift-corr_top``, ``scan-shift-bad``
     - pass (8 chains, longest 969; 40 chains, longest 1,212); the crossed chains fail, as they must
   * - ``four-state``, ``four-state-bad``
     - pass (16,479 cycles, 3 records); the flop without reset fails, as it must
   * - ``idle-power``, ``idle-power-bad``
     - pass, 8.93% (25.66 mW idle against 287.28 mW of standard-cell power on the workload); the swapped activity fails
   * - ``utilization``, ``utilization-bad``
     - pass; partition 51.92% at the start, 60.47% at the end; top 38.02% and 49.62%; the crowded partition fails
   * - ``port-rtl``, ``port-rtl-bad``
     - pass (34 shared files, the same wrappers in both kits); the widened wrapper port fails
   * - ``port-netlist``, ``port-netlist-bad``
     - PORT NETLIST PASS: five bench runs equal cycle for cycle on the sky130, synthesized IHP and final IHP netlists, 38,546 flops on each; the removed flop and the flipped bit fail
   * - ``lef-corr_top``, ``lef-corr_top-bad``
     - LEF CHECK PASS; the three damages and the cut file fail
   * - ``flat-timing``, ``flat-timing-bad``
     - flat-timing FAIL on the same setup paths (func slow: -1.467 ns, 393 endpoints, -102.673 ns; every other mode and corner passes, hold +0.020 ns at fast); of its bad cases the setup margin is rejected, but the late capture clock (``u_partition_1/u_fanout.input_epoch`` 2 ns late) is **not** rejected for hold, because that path now has more than 2 ns of hold slack (in run 29 it gave -0.204 ns), so ``flat-timing-bad`` failed: the bad case no longer shows that the check catches a hold miss on this layout
   * - ``clock-tree``, ``clock-tree-bad``
     - pass at slow: every ``clk_core`` register between 4.128 and 4.658 ns, skew 0.531 ns (latest ``u_reset_core.g_hold[1].u_hold.u_first``), partitions 4.280 to 4.581 ns; ``clk_axi`` within 0.175 ns of the top's ``clk_core`` mean; at fast 1.764 to 2.088 ns (skew 0.324 ns) and 0.033 ns; clock-tree-bad rejects all three of its cases, as it must


Open items
----------

The block is not signed off.

- Top setup, -1.392 ns at 393 endpoints (``signoff/pending``), with the cause above. Flat timing fails on the same paths.
- Top electrical, two pins of one net at 2.641 ns against the 2.507 ns slew limit (``signoff/pending``).
- The late-capture bad case of flat timing no longer fails on this layout. It needs a lateness taken from the path's own hold slack.

Against release 1.0 (run 29) the routed clock tree now meets its limits (skew 0.531 ns against 1.160 ns), the setup miss is smaller in total (-102.6 against -232.9 ns) and in endpoints (393 against 461), and the worst path is worse (-1.392 against -0.832 ns).

Not run: ``signoff run --release`` on the sky130 reference, which has no layout and is judged by ``--only`` checks.
