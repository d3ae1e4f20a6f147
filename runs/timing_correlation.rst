Timing repair against sign-off (runs 18 to 20)
==============================================

These runs took the partition of run 12 through the new repair at global route and the post-route ECO, and compared each stage's slack with sign-off's on the same layout.
All ran on 3 threads.
Sign-off figures are from ``signoff run signoff/corr_partition.toml --only timing -j 3`` on the final database of each run (about 3 minutes each).

ECO on the routed partition of run 12 (run 18)
----------------------------------------------

Run 12 missed setup at the slow corner on the root gate enable and on eight memory data pins, and hold at every corner:

.. code-block:: text

   fail setup/func/slow_1p08V_125C -0.34424 ns (at least 0), u_config_port.channel[1]$_DFF_PN0_/Q to u_root_gate.u_cell/GATE; 9 of 15653 endpoints miss, by 1.426 ns in all
   fail hold/func/fast_1p32V_m40C -0.15425 ns (at least 0), gen_channel[4].u_channel.carrier_frequency[4]$_DFF_PN0_/Q to cfg_rdata[4]$_DFF_PN0_/D; 109 of 15653 endpoints miss, by 6.606 ns in all

``make THREADS=3 build/flow/corr_partition/final.odb`` at commit 13e9d55 found every stage up to the detailed route current, and ran only the ECO (25 min 5 s, most of it in detailed routing) and the final stage (40 s).
Its slack before repair equalled sign-off's on run 12 at every corner to the picosecond.
It added or changed 374 cells, routed 755 nets again, and left no router or antenna violation.

.. code-block:: text

   slack eco, before repair fast: setup 1.630 mem_est_grant hold -0.154 cfg_rdata[4]$_DFF_PN0_/D removal none
   slack eco, after repair fast: setup 1.372 mem_est_grant hold 0.060 u_bank_0.u_macro/A_DIN[13] removal none
   fail setup/func/slow_1p08V_125C -0.37032 ns (at least 0), u_config_port.channel[1]$_DFF_PN0_/Q to u_root_gate.u_cell/GATE; 1 of 15653 endpoints miss, by 0.3703 ns in all
   pass hold/func/fast_1p32V_m40C 0.046675 ns (at least 0), gen_channel[4].u_channel.carrier_init[30]$_DFF_PN0_/Q to cfg_rdata[30]$_DFF_PN0_/D

The resizer reports no possible change for the root gate enable.
Its launch registers sit at the end of the ungated branch (4.56 ns at slow, behind 34 delay buffers), its capture clock arrives at 0.30 ns, and the enable logic runs about 1.1 mm from the flop to the gate and back.
The moves of the ECO left that path between -0.21 and -0.37 ns in three runs, as the router rerouted its neighbours (the ``sg13g2_nor3_2`` output net went from 39 to 50 fF in run 18).
We left it to the register next to the gate in the clock plan.
A delay cell on the root gate clock gave it 0.2 ns in a timing trial on run 18's layout, but it moves every gated register against the ungated branch and took the same from the ``cfg_rdata`` paths, so it is not in the flow.

Repair at global route (run 19)
-------------------------------

Run 19 took run 12's clock-tree database through ``make THREADS=3`` at commit 0219b56, with global route and timing repair (1 minute), detailed route (47 minutes), ECO (29 minutes) and final (52 s).
Setup repair on global-route parasitics ended in 40 s:

.. code-block:: text

   slack global route, before timing repair slow: setup -0.679 u_root_gate.u_cell/GATE hold 0.126 ...
   [INFO RSZ-0040] Inserted 15 buffers.
   [INFO RSZ-0051] Resized 31 instances: 31 up, 0 up match, 0 down, 0 VT
   slack global route, after timing repair fast: setup 1.589 mem_est_grant hold 0.086 u_bank_0.u_macro/A_DIN[34] removal none

The earlier passes of 15 and 10 minutes ran while the root gate enable missed by 1.58 ns, before the gate was held on its enable driver, and we did not rerun that state.
Hold read 0.086 ns at the fast corner, so no hold buffer was added, yet the extracted route missed by 0.148 ns.
The ECO closed hold, but one memory data pin that it had passed (+0.056 ns) missed setup by 0.136 ns after it.
The ECO had swapped the inputs of the ``sg13g2_a22oi_1`` behind a 320 um net from an ``sg13g2_a221oi_1``, and the net, routed again, went from 50.5 to 61.3 fF where the resizer had estimated 43.3 fF.

ECO with corner estimates (run 20)
----------------------------------

The ECO now scales the estimates of the nets that it changes by the same 1.12 and 0.88 as the extracted capacitance, and it no longer swaps pins.
Run 20 ran the ECO and final stages of the commit that adds this record on run 19's detailed route, in OpenROAD sessions with make's settings (28 min 30 s).
Only the root gate enable misses.
On run 19's route, the ECO of commit 3584af4, which also cuts the paths of ``scan_en`` and removes no buffers, gave the same repair on the same route, 370 cells instead of 369, and at sign-off -0.307 ns of setup on the root gate enable and +0.286, +0.159 and +0.046 ns of hold (25 minutes for the ECO and final stages).

.. list-table::
   :header-rows: 1

   * - Sign-off, ``func`` and ``shift``
     - Run 12
     - Run 18
     - Run 19
     - Run 20
   * - Setup, slow
     - -0.344 ns, 9 endpoints
     - -0.370 ns, 1 endpoint
     - -0.206 ns, 2 endpoints
     - -0.305 ns, 1 endpoint
   * - Hold, slow
     - -0.051 ns
     - +0.278 ns
     - +0.271 ns
     - +0.286 ns
   * - Hold, typical
     - -0.074 ns
     - +0.145 ns
     - +0.142 ns
     - +0.159 ns
   * - Hold, fast
     - -0.154 ns
     - +0.047 ns
     - +0.047 ns
     - +0.046 ns

The ``shift`` mode read within 0.1 ps of ``func`` for hold in every run, and had more than 27 ns of setup slack.

Correlation
-----------

Each stage wrote the slack of every endpoint under 0.3 ns (``*_endpoints.txt``), and we compared it endpoint by endpoint with the extracted slack of the same netlist, which equals sign-off's.
A positive difference means that the stage read the endpoint better than sign-off.

.. list-table::
   :header-rows: 1

   * - Stage, run
     - Hold at fast, worst and 99th percentile
     - Setup at slow, worst and median
   * - Clock tree, run 12 (placement estimate)
     - 0.413, 0.221 ns
     - 0.289, -0.091 ns
   * - Global route, run 19 (global-route estimate)
     - 0.359, 0.196 ns
     - 0.086, -0.173 ns
   * - ECO after repair, run 18
     - 0.056, 0.011 ns
     - 0.127, -0.040 ns
   * - ECO after repair, run 19
     - 0.053, 0.010 ns
     - 0.331, 0.009 ns
   * - ECO after repair, run 20
     - 0.091, 0.008 ns
     - 0.089, 0.013 ns
   * - ECO before repair and final stage
     - 0
     - 0

The worst hold errors of the clock tree and global route stages are all on paths from a gated register into the ungated branch (``cfg_rdata``, ``dump_mask``).
At ``cfg_rdata[4]`` the global-route estimate put the launch clock 0.31 ns late, most of it on the root gate output, which an ``sg13g2_slgcp_1`` drives through 1 mm of non-default-rule wire to its first buffer (0.33 ns there against 0.16 ns extracted at the fast corner).
On run 19's route the global-route estimate gives the non-default-rule clock nets 1.71 times their extracted capacitance at the typical corner, the other clock nets 1.36 times and a tenth of the signal nets 1.32 times.

Repair on the top of run 13, without the route
----------------------------------------------

The ECO's repair ran on the top's detailed route of run 13 in an OpenROAD session with the top's settings, stopped before legalization, because the clock nets that the router report names keep their non-default rule now and cannot be routed before the clock pins are spaced.
The first attempt found 6,584 endpoints under the setup margin, the worst at -3.062 ns on a scan enable pin (``u_sample_fifo.entry[34]`` ``SCE``).
The flow leaves ``scan_en`` free so that the scan data checks are timed, and with it free the port's own paths to the scan enables were timed at the functional period, although both sign-off modes hold it constant.
The repair stages now cut them with ``set_false_path -from [get_ports scan_en]``, which left 1,278 endpoints and the worst slack of sign-off's path.
The partition had no scan enable pin under a margin in runs 19 and 20 (the lowest was +0.13 ns at global route), so those runs would not change.
The second attempt stopped in the incremental global router while the resizer merged two nets:

.. code-block:: text

   [ERROR GRT-0013] Net net26293 is not present in FastRouteCore structures when trying to merge with net net26292

Setup repair in the ECO now removes no buffers.
The third attempt took 12 min 24 s on 3 threads, of which about 8 minutes were setup repair over the 1,278 endpoints behind the estimator's window multiplexer.

.. list-table::
   :header-rows: 1

   * - ECO session, top of run 13
     - Sign-off, run 13
     - ECO, before repair
     - ECO, after repair (estimate)
   * - Setup, slow
     - -2.432 ns
     - -2.428 ns
     - -1.074 ns
   * - Hold, slow / typical / fast
     - -0.418 / -0.473 / -0.404 ns
     - -0.420 / -0.460 / -0.392 ns
     - +0.087 / +0.087 / +0.060 ns
   * - Removal, typical / fast
     - -0.205 / -0.247 ns
     - -0.192 / -0.237 ns
     - +0.204 / +0.074 ns

Hold repair covers the removal checks, and it added 52 buffers in its last pass.
Before repair, the ECO's hold and removal read up to 13 ps better than sign-off's at the top, where they had been equal at the partition. We did not find the cause.

The global-route stage, with the cut on ``scan_en``, ran on the top's clock-tree database of run 13 and stopped there (18 min 11 s on 3 threads).
Setup repair took about 10 minutes over 1,139 endpoints, again behind the window multiplexer, and took the worst from -2.477 to -2.077 ns (211 buffers, 1,087 resized, 11 buffers removed).
Hold went from -0.337 ns, on scan inputs of the partitions, to +0.039 ns at fast.

Not checked
-----------

- The ECO on the top was not routed, and no sign-off ran on it.
- The clock-tree margins in the table of the physical design notes are those of run 12, and no clock tree was rebuilt with other margins.
