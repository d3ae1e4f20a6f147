Trim stage on run 51's layout (run 52)
======================================

Run 51 left the top with three sign-off misses after the fix passes: setup at two estimator endpoints, slew at one input of the tracker history macro, and clock slew at two register clock pins.
None of them needs a new layout, so a last stage after the fix passes mends them on the routed database (``flow/eco_trim.tcl``, commits 30300f8 and fccbd01, *Physical design*, section Trim stage).

Run 52 is that stage and everything after it, made by ``make`` on run 51's build, in run 51's clone moved forward to each commit and, for the release below, in a fresh checkout of fce3846 with its ``build/`` linked to the same folder.
Every stage up to the fix passes and the whole partition are run 51's, and make rebuilt none of them.

Causes
------

Read on run 51's final database (slow corner unless stated):

- ``u_divide.g_lane[2].bits[0]`` (-0.072 ns) and ``fit_delay2[0]`` (-0.051 ns) capture on clock branches 0.56 and 0.40 ns earlier than their launch flops. Neither sizing nor buffering had shortened their paths in either fix pass, and the paths from both flops had +2.79 and +0.67 ns.
- ``u_tracker.u_history.u_macro/A_DIN[3]`` was driven by an ``sg13g2_buf_1`` (``place18619``) through 72 fF of wire, 0.484 ns of slew at the driver and 0.646 ns at the pin, against the macro's 0.595 ns.
- The register block's ungated leaf ``clknet_1_1__leaf_clock_ungated_net26761`` (an ``sg13g2_buf_8``) drove 247 fF of wire to sinks 120 to 540 um away. ``dump_capture[23]``, 540 um away, had 191 ps at typical and ``dump_seen_mask[14]`` 154 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result (final stage, then sign-off)
   * - 1
     - first script: stale timing paths after the first clock buffer
     - stopped with an assertion in the timer (``getProperty`` on a path found before the netlist change); the endpoints are now taken by name first
   * - 2
     - clock slew read with ``set_max_transition -clock_path``
     - no clock pin reported at typical; stopped by hand, and the slew is now read pin by pin with ``report_slews -scenes typ``
   * - 3
     - split buffer on the leaf driver's input net
     - setup +0.034 ns, clock slew under 130 ps, but hold at fast +0.008 ns at ``u_register_block.cfg_target[2]/SCD``: the new buffer's 0.19 pF on the level-0 buffer clocked the other leaf 0.05 ns later
   * - 4
     - split buffer on the net above the leaf driver's driver
     - setup +0.034 ns, hold +0.056 ns at fast; sign-off failed routing, parasitics and LVS on ``clock_pad_net27524``, a clock pad net at the ``clk_core`` port that the stage's route left in two pieces without a report
   * - 5
     - the open-net repair and check after the route (``flow/reroute_open.tcl``)
     - see below

In trial 5 the stage's own route ended with 0 violations and still left ``clock_pad_net27524`` in two pieces.
The repair found it by its partly unannotated driver after extraction (``open: clock_pad_net27524 is open, from clock_pad27532/X``), routed it again (1,604 violations in the first round, 0 at the end), and the check after a second extraction reported ``open: 0 open nets``.
The netlist is the same as trial 4's (``cmp`` of ``final.v``), so the port-netlist comparison made on trial 4 stands for it, and it was run again by the release below.

Trim actions
------------

From ``trim.log`` of trial 5 (the stage's own estimates, slow corner):

.. code-block:: text

   trim: u_estimator.u_divide.g_lane[2].bits[0]$_DFFE_PN0P_ clocked through skew_buffer29368 sg13g2_dlygate4sd1_1, -0.072 -> 0.120 ns
   trim: fit_delay2[0]$_DFFE_PN0P_ clocked through skew_buffer29369 sg13g2_dlygate4sd1_1, -0.051 -> 0.141 ns
   trim: u_tracker.u_history.u_macro/A_DIN[3] slew 0.646 -> 0.333 ns (limit 0.595), driver place18619 sg13g2_buf_1 -> sg13g2_buf_2
   trim: 3 sinks of clknet_1_1__leaf_clock_ungated_net26761 moved to trim_clock_buffer1 sg13g2_buf_8, driven from clock_ungated_net26761
   trim: 2 clock buffers for skew, 1 leaf nets split, 4 cells changed
   trim: 9 nets to route again

For both capture flops the delay cell was chosen over ``sg13g2_buf_1`` and ``sg13g2_buf_2``, which left +0.018 to +0.045 ns.

Result
------

Sign-off of the top with ``--record`` on trial 5's database (``signoff 1.6d``, 8 jobs), against run 51:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 51
     - Run 52
   * - Setup at slow
     - -0.072 ns (``u_divide.g_lane[2].bits[0]``)
     - +0.034 ns (``held_restart`` to ``fit_delay2[12]``)
   * - Hold at fast
     - +0.058 ns
     - +0.058 ns (``main_held[16]`` to ``main_held[16]/SCD``)
   * - Worst pin slew at slow
     - 0.646 ns at the history macro's ``A_DIN[3]`` (limit 0.595 ns)
     - 0.588 ns at the shape table macro's ``A_DIN[48]``, 0 pins over
   * - Clock slew at the registers, typical
     - 191.1 ps at 2 pins
     - 117.8 ps at ``u_register_block.access_state[0]``, 0 of 7,554 pins over
   * - ``clk_core`` port registers against their mean, slow
     - 0.239 ns
     - 0.238 ns
   * - Static IR drop (VDD)
     - 0.198%
     - 0.198%
   * - Power on the workload, typical
     - 239.4 mW
     - 239.4 mW
   * - Cell area, wire length
     - 1,039,760 um2, 5,133,900 um
     - 1,039,810 um2, 5,134,070 um
   * - Verdict
     - SIGNOFF FAIL, 27 passed
     - SIGNOFF FAIL, 27 passed; slack, electrical and clocks failed only on their pending rows, with nothing under them

With the pending rows removed, ``make THREADS=12 SIGNOFF_THREADS=5 release`` ran on the same build at commit fce3846 (``signoff/pending`` empty), from 15:35 to 18:17 UTC.
Make rebuilt no flow stage, and the recorded figures in ``runs/signoff.csv`` came out equal to the first run's.

.. code-block:: text

   SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS corr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults
   RESULT func slow setup worst 0.034 total 0.000 failing 0
   RESULT func fast hold worst 0.048 total 0.000 failing 0
   CLOCK slow clk_core registers: 38287, insertion 3.619 to 4.211 ns, skew 0.592 ns
   CLOCK slow clk_axi against the top clk_core mean of 3.872 ns: at most 0.171 ns apart
   idle_power_pct 9.07 (idle 26.053 mW, workload 287.381 mW standard cells, final netlist)
   PORT NETLIST PASS
   signoff: every level and own check passed

Every own check's bad cases failed as they must, and the sky130 reference passed its bench (17 of 17).

Not done
--------

- The trim stage has run on this one database only. ``make release`` in one go from a clean clone was not made for this state, so the stage's behaviour on a rebuilt layout is not known.
- The stage's route left an open net without a report, which only sign-off's routing, parasitics and LVS checks caught in trial 4. The new repair covers the trim stage alone, not the earlier routed stages.
- The top keeps +0.034 ns of setup and +0.058 ns of hold at sign-off, and the worst pin slew is 0.588 ns against 0.595 ns at the shape table macro's ``A_DIN[48]``, which the stage did not touch because it was under the limit.
