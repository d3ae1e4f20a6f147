Clean release of the current design (run 57)
============================================

Run 57 is ``make THREADS=12 SIGNOFF_THREADS=5 release`` in a fresh clone of commit 953e26b, in one go, from 22:33 UTC on 2026-12-30, with an empty ``build/`` (a link to an empty folder) and an environment of only ``PATH``, an empty ``HOME``, ``TMPDIR=/tmp``, ``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE``.
Commit 953e26b holds the restart-sum change in ``estimator_control`` (fb2fcd8) and the wider trim stage (5aa5e56, comments f817335); the commits after it change only documents and run records, which no flow stage or sign-off check reads.
It ran on a machine that had not built the project before (15 cores, AMD EPYC), so its results are not those of runs 53 and 55.

Tools and threads
-----------------

.. list-table::
   :header-rows: 1

   * - Tool
     - Version
   * - OpenROAD
     - 26Q2
   * - OpenSTA (``sta``)
     - 3.1.0
   * - Yosys (with ``read_slang``)
     - 0.69+post (git sha1 v0.69)
   * - ``signoff``
     - 1.6d
   * - KLayout
     - 0.30.8
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - Magic, Netgen
     - 8.3.629, 1.5.321
   * - Python (``python3`` and ``PYTHON_EXE``)
     - 3.11.7
   * - IHP SG13G2 kit
     - 0.3.0

Every OpenROAD stage ran with 12 threads (``THREADS=12``), and each ``signoff run`` with 5 (``SIGNOFF_THREADS=5``).

Flow
----

Figures from the stage logs (OpenROAD's ``slack`` lines; setup at slow, hold at the worst corner the stage loaded). Times are UTC, when the stage's database was written.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS (ns)
     - Hold (ns)
     - Changes
     - Time
   * - Partition, synthesis to views
     - global route -0.509, then +0.106; ECO +0.351; final +0.345 (``root_open``), +1.272 at typical
     - global route -0.144, then +0.044; final +0.051 (fast)
     - 24,352 cells, 7,748 flops; starting utilization 51.92%; 23 antenna diodes; 0 routing violations
     - 22:33 to 22:53
   * - Top, synthesis
     -
     -
     - 43,112 cells, 7,554 flops
     - 22:55
   * - Top, placement and clock tree
     -
     -
     - starting utilization 38.08%
     - 23:02, 23:04
   * - Top, global route (before, then after repair)
     - -0.949 (``g_pool[0].u_multiply.rows_held[84]``), then -0.081 (``u_divide.divisor_3x[30]``)
     - -0.044, then +0.007 (fast)
     - overflow 0
     - 23:36
   * - Top, detailed route
     -
     -
     - 0 violations; antenna repair in two rounds, 194 and 6 diodes
     - 01:13
   * - Top, ECO (extracted input, then estimate)
     - -0.875, then -0.310 (``g_pool[0].u_multiply.rows_held[75]``)
     - -0.053, then +0.060 (fast)
     - 285 cells changed, 587 nets routed again
     - 01:44
   * - Top, first fix pass (extracted input; estimate; extracted result)
     - -0.451; +0.057; +0.052 (``u_divide.divisor_3x[30]``)
     - +0.055 (fast)
     - 1 resized, 28 buffers, 59 nets routed again, one of them (``clock_pad_net27628``) open after the ECO's route and routed again
     -
   * - Top, second fix pass (estimate; extracted result, kept)
     - +0.153; +0.113 (``u_divide.g_lane[0].bits[1]``)
     - +0.057 (fast)
     - 9 resized, 16 buffers, 53 nets routed again, 0 open
     - 01:53
   * - Top, trim stage
     - +0.113
     - +0.057 (fast)
     - nothing under its margins: 0 clock buffers, 0 slew buffers, 0 leaf splits, 0 nets routed again
     - 02:02
   * - Top, final stage
     - +0.113 (``u_divide.g_lane[0].bits[1]``), +1.235 at typical
     - +0.058 (fast, ``u_state.g_channel[17].init_held[2]/SCD``)
     -
     - 02:04, views 02:08

Against runs 53 and 55
----------------------

Runs 53 and 55 built the same content on two other machines and came out equal to each other stage by stage.
Run 57 differs from them from the partition on: the partition's final setup is +0.345 ns against +0.341 ns and its hold +0.051 ns against +0.048 ns, the top's synthesis is the same (43,112 cells), and its global route starts at -0.949 ns against -0.990 ns.
The later stages follow a different layout: the ECO estimate -0.310 against -0.223 ns, the fix passes +0.052 and +0.113 against -0.073 and -0.017 ns, the final stage +0.113 against +0.058 ns, 200 antenna diodes against 193, and a trim stage that changed nothing against four clock buffers and a driver upsized.
So one commit gives different layouts on different machines from the partition's flow onwards, as the failing builds of commit 0a51a5d did elsewhere; which step diverges first was not found, since the stage logs of runs 53 and 55 went with their machines.

Sign-off
--------

``make release`` ran from 02:10 UTC and ended at 03:54 with ``signoff: failed: flat-timing``; the whole run took 5 h 21 min.

.. list-table::
   :header-rows: 1

   * - Level
     - With ``--record``
     - Under the release bars
   * - ``corr_partition``
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - ``corr_top``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed

Sign-off figures (``report.json`` of each level):

- Setup at slow: partition +0.413 ns (``cfg_req`` to ``root_open``), top +0.113 ns (``u_divide.divisor_1x[1]`` to ``u_divide.g_lane[0].bits[1]``); at typical +1.221 ns, at fast +1.849 ns.
- Hold: partition +0.051 ns, top +0.058 ns (fast, ``u_state.g_channel[4].init_held[8]`` to ``g_channel[17].init_held[2]/SCD``).
- Slew at the top's pins: no pin over; worst ``u_tracker.u_history.u_macro/A_DIN[0]`` 0.560 ns against 0.5952 ns at slow.
- Clock slew at typical: partition 78.2 ps, top 122.8 ps (``u_state.delay_word[78]``), no pin over 150 ps.
- Port register skew at the top: at most 0.122 ns from the mean (``clk_axi``, slow).
- IR drop: partition 0.070% (``VSS``), top 0.189% (``VDD``) and 0.137% (``VSS``).
- Power on the workload at typical: partition 52.47 mW, top 239.5 mW.
- Mutants: partition 26 of 30 and 18 of 20, top 27 of 30 and 19 of 20; coverage of the top 99.57% of lines and 98.15% of branches.
- ``record`` under the release bars: every figure within its tolerance of the recorded run.

The same figures came from a second pair of runs, ``signoff run`` without ``--record`` on the same build with their own output folders, made beside the release to read the verdict early (partition 30 passed, top 31 passed).

Own checks
----------

- Flat timing (``make flat-timing``) **failed**: func at slow, setup -0.075 ns at one endpoint, from ``u_epoch_path.strobe_q`` in the top to ``u_partition_1/root_open``; the next boundary path +0.192 ns (``u_partition_3/u_arbiter.data_bank`` to ``u_register_block.dump_capture[1]``). Every other session passed: setup at typical +1.250 ns and at fast +1.854 ns, hold +0.051 ns at fast; shift mode +5.335 ns setup. Both bad cases failed, as they must. The failing path, read from the flat session's report, is ``clk_axi`` to ``clk_core`` with 0.320 ns of inter-clock uncertainty: after ``strobe_q`` a hold delay cell (``hold29387``, ``sg13g2_dlygate4sd3_1``, 0.900 ns), and near the partition's input an ``sg13g2_buf_1`` (``place16904``) that drives 0.175 pF with 1.10 ns of slew and takes 0.889 ns; the partition's own part from its input buffer to ``root_open`` takes 0.98 ns. Why the partition's Liberty view lets the top pass this path was not analysed, and no change was tried.
- Clock tree: ``clk_core`` registers of both levels 3.644 to 4.174 ns at slow (skew 0.530 ns), 1.597 to 1.844 ns at fast (skew 0.247 ns); ``clk_axi`` within 0.100 ns of the top's ``clk_core`` mean at slow and 0.050 ns at fast. Passed, and both bad cases failed.
- Scan shift: partition 8 chains, longest 969; top 40 chains, longest 1,212; passed, and the crossed chains failed.
- Four-state: passed (16,479 cycles, 3 records), and the flop without reset failed.
- Idle power: 8.87% (25.59 mW against 288.33 mW of standard-cell power); passed, and the swapped activity failed.
- Utilization: partition 51.92% at the start, 60.42% routed; top 38.08% and 49.68%; passed, and the crowded partition failed.
- Port RTL, port netlist (equal flops, 38,546; five traces of the synthesized and the final IHP netlists equal sky130's cycle for cycle), the top's LEF and the top's Liberty views (522 port checks a corner, within 1.5 ps): passed, and each bad case failed.
- sky130 reference: bench 17 of 17.

Not done
--------

- Flat timing stays missed; no ECO or new layout was made for it.
- Which flow step first makes run 57 differ from runs 53 and 55 was not found.
