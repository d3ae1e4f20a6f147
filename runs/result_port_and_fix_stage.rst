Result port select, top repair margin and the fix stage (runs 39 and 40)
========================================================================

Release 1.1 (run 38) missed the top's setup by 1.392 ns over 393 endpoints.
Its worst path was the port input ``result_ready`` to the enable of the skid buffer's output clock gate, whose clock arrived about 3 ns before the port registers' mean, from which the port budget counts.
The other misses were in the estimator (Gram sums, multiplier pool, divider), and most of them were made by the ECO's reroute.
Three changes were made for run 39:

- The skid buffer's output entry has no clock gate of its own. ``result_ready`` selects load or hold on each of its 67 flops, under the result stream's root gate, so the check is at the flops' own clock (commit 42e6d85, top specification section Result stream, review RS-1 to RS-9 in *Design review*). Top bench 17 of 17 (``refit_cycles`` 28,808 as before), sky130 bench 17 of 17, coverage 99.6% of lines and 97.9% of branches, mutants 26 of 30 and 18 of 20.
- The top's global route repairs setup to a 0.3 ns margin instead of 0.1 ns (commit 901af7a). On run 38's layout the 322 endpoints under 0.3 ns at both stages lost a median 0.29 ns from the global route to the extracted detailed route (tenth percentile 0.65 ns), while the partition gains slack there.
- A second ECO round at the top was added in the same commit and removed again before run 39 reached the ECO (commit 6b1e626), because the record *Second ECO round* had already shown that it cannot use the global router's estimates on a rerouted layout and that it strung 34 buffers in series on placement estimates.

Run 39
------

Run 39 is ``make THREADS=10 SIGNOFF_THREADS=5 signoff`` in a clone of commit 901af7a, stopped after the top's detailed route, and continued on commit 6b1e626 from the ECO on.
The two commits differ only in the ECO rule, so every stage before the ECO has the same inputs under both.
The partition's stages were taken from run 38, whose sums were equal to the new ones at every stage, so the partition layout is run 38's.
The top's detailed route took 64 minutes at 10 threads.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Run 38
     - Run 39
   * - Place stage, setup
     - -0.16 ns
     - -0.04 ns
   * - Clock-tree stage, setup
     - -2.14 ns (the port path)
     - -0.25 ns
   * - Global route, before and after repair
     - -1.113 ns after
     - -1.169 ns before, -0.203 ns after (34 endpoints under zero, 183 under 0.3 ns; 319 buffers, 916 resized cells)
   * - ECO, before repair (extracted)
     - -1.450 ns, 594 endpoints under the 0.15 ns margin
     - -0.799 ns, 103 endpoints under the margin
   * - ECO, estimate after repair
     - -1.450 ns (15 endpoints)
     - -0.038 ns (1 endpoint), 25 buffers for slew and load, 20 buffers and 42 resized cells for setup
   * - Nets routed again by the ECO
     - 1,243
     - 312
   * - Final stage, setup at slow
     - -1.448 ns, 393 endpoints
     - -0.072 ns, 1 endpoint (``u_estimator.g_pool[1].u_multiply.rows_held[76]``)
   * - Hold, worst corner
     - +0.051 ns
     - +0.059 ns

Sign-off on run 39's top (``signoff run signoff/corr_top.toml -j 5``) agreed on the setup miss, -0.072 ns at one of 15,579 endpoints, and added one output port path under its budget (``result_data[16]``, -0.012 ns).
Electrical passed, so the pending row for it is removed.
The layout itself was broken, though.
Routing, LVS and DRC failed on two clock trunk nets that the ECO had left open, each with a short TopMetal1 piece under the 1.64 um minimum width:

.. code-block:: text

   fail opens: 2 of 57401 signal nets open: clock_junction_net27145 (clock_trunk_repeater27156/A on Metal1
     at 1622.690 1770.725 um does not reach clock_junction27153/X), clock_tap_net27147 (clock_north_repeater27159/A
     on Metal1 at 1615.010 1415.405 um does not reach clock_tap27155/X)
   fail rule/TM1.a: 2 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 um.' at (1622.54, 2030.28) in corr_top, (1615.70, 1375.50) in corr_top

The routed stage's extraction annotates both nets fully, and the ECO's extraction leaves both drivers partly unannotated, so the ECO broke them.
The ECO's detailed router gave no report of it, and no check of the flow looked for it before sign-off.

The remaining setup misses are skewed.
On run 38's final layout 157 of the 393 failing paths would pass with zero clock skew between launch and capture, and the mean effective skew (capture minus launch, with the reconvergence credit) was -0.227 ns.
The estimator's launching registers (``b2q``, the pool inputs) have their clock at about 4.60 ns and the capturing sums at about 4.10 ns.
On ``g22_sum[28]`` the two branches diverge below the estimator's root gate, at 2.17 ns, and about two thirds of the -0.34 ns is the 5% OCV derating of those long branches (the balancing pads sit below the divergence), the rest their nominal difference.
Moving the shared pad delay above the divergence would shorten the derated part, which is left for a later change of the tree script.

Fix stage
---------

The resizer cannot run a second time on the ECO's result, so a fix stage follows the ECO at the top (commits 7d5047f and 88c6dbe, ``flow/eco_fix.tcl``, described in *Physical design*).
It extracts the ECO's database in a session of its own, sizes up one cell at a time on the worst path under a 0.05 ns setup margin while the wires keep their extracted parasitics, and routes the nets of the resized cells again.
Its first trial, on a copy of run 39's ECO database at 4 threads, stopped in the detailed route with DRT-0206 on the two open trunk nets.
The stage now takes every driver that the extraction leaves partly unannotated as open and routes its net afresh with the others.

Run 40
------

Run 40 is ``make THREADS=8 SIGNOFF_THREADS=4 signoff`` in a clone of commit 88c6dbe, with run 38's partition stages and run 39's top stages up to the detailed route, whose sums were equal to the new ones.
The ECO ran again from the routed database, because its sum now includes the fix stage, and it gave run 39's figures exactly at 8 threads.
The make was stopped when its sign-off began and started again as ``make THREADS=8 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--record signoff``, so that the level runs renew ``runs/signoff.csv``.
That sign-off was stopped after the partition's run (SIGNOFF PASS, 29 checks), once run 41 had started, so the top of run 40 was not judged by sign-off.

.. code-block:: text

   slack fix, before slow: setup -0.072 u_estimator.g_pool[1].u_multiply.rows_held[76]$_DFF_PN0_/D
   fix: _63520_ sg13g2_inv_1 -> sg13g2_inv_2, ...rows_held[76]$_DFF_PN0_/D -0.072 -> -0.008 ns
   fix: _63887_ sg13g2_inv_1 -> sg13g2_inv_2, ...rows_held[76]$_DFF_PN0_/D -0.008 -> 0.038 ns
   fix: place19824 sg13g2_buf_2 -> sg13g2_buf_4, result_data[16] 0.036 -> 0.612 ns
   fix: _45585_ sg13g2_nor2b_1 -> sg13g2_nor2b_2, ...g_lane[2].bits[0]$_DFFE_PN0P_/D 0.036 -> 0.053 ns
   fix: place16024 sg13g2_buf_2 -> sg13g2_buf_4, ...rows_held[76]$_DFF_PN0_/D 0.038 -> 0.042 ns
   fix: place16419 sg13g2_buf_4 -> sg13g2_buf_8, ...rows_held[76]$_DFF_PN0_/D 0.042 -> 0.082 ns
   fix: clock_junction_net27145 is open, from clock_junction27153/X
   fix: clock_tap_net27147 is open, from clock_tap27155/X
   fix: 15 nets to route again, 2 of them open
   slack final slow: setup -0.030 u_estimator.g_pool[1].u_multiply.rows_held[76]$_DFF_PN0_/D hold 0.123 ...
   slack final fast: setup 1.821 result_data[39] hold 0.059 u_result_stream.header[8]$_DFFE_PN0P_/SCD ...

The fix stage took 12 minutes at 8 threads, and its detailed route ended with no violation and no antenna violation.
The sized path to ``rows_held[76]`` reached +0.082 ns on the old wires, but after the reroute another path to the same flop (through ``_63887_`` and ``place16419``) ends at -0.030 ns, while the capture clock arrives 0.033 ns later than in run 39 (the trunk nets routed afresh).
The reroute of the resized cells' nets cost about 0.11 ns against the estimate.

A second pass of the same stage at a 0.15 ns setup margin was run by hand at 4 threads on a copy of the first pass's result, which had also ended at -0.030 ns.
It resized 31 cells and routed 60 nets again, with no open net.
OpenSTA on its extraction (slow corner, capacitance 12% up, the flow's constraints) found no setup miss, the worst endpoint at +0.107 ns (``g_pool[0].u_multiply.rows_held[76]``).
Hold, sign-off and the own checks were not run on that layout.
The flow now runs this second pass at the top (commit 4b75276), and the final stage reads its result.

Run 41
------

Run 41 is ``make THREADS=8 SIGNOFF_THREADS=5 SIGNOFF_FLAGS=--record signoff`` in a clone of commit 4b75276, with run 40's build folder copied in.
The final stage now reads its input by name (``FINAL_INPUT``), so the partition's final stage and views ran again. They came out byte for byte as before (LEF, Liberty, SDC, netlist, DEF and GDS compared equal, the SPEF files apart from their date line), so the top was not rebuilt on them.
The top then ran the second fix pass, its final stage, the views and the sign-off runs.

.. code-block:: text

   fix: 31 cells resized, 3 endpoints left under the margin
   fix: 60 nets to route again, 0 of them open
   slack final slow: setup 0.107 u_estimator.g_pool[0].u_multiply.rows_held[76]$_DFF_PN0_/D hold 0.123 ...
   slack final fast: setup 1.821 result_data[39] hold 0.058 u_result_stream.header[8]$_DFFE_PN0P_/SCD ...

The partition's run (``--record``) ended SIGNOFF PASS with 29 checks.
The top's run in make found no setup and no electrical miss, and failed both checks only on their pending rows (``nothing fails under the pending row corr_top:slack: remove the row``).
It was stopped, the rows were removed (commit 576437b), and ``signoff run signoff/corr_top.toml -j 5 --record --out build/signoff/corr_top_pass`` ended SIGNOFF PASS with 30 checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38
     - Run 41
   * - Setup at slow
     - -1.392 ns, 393 endpoints
     - +0.107 ns (``rows_held[76]`` of ``g_pool[0]``)
   * - Hold (fast)
     - +0.051 ns
     - +0.057 ns
   * - Output ports at slow
     - 
     - +0.246 ns (``result_data[30]``)
   * - Electrical
     - 2 slew pins over
     - pass (worst slew 0.526 ns against 0.595 ns, at a memory input)
   * - Port registers against their mean (slow)
     - within 0.278 ns
     - within 0.177 ns
   * - Clock slew at the registers (typical)
     - 105.2 ps
     - 108.4 ps
   * - Static IR drop
     - 0.185%
     - 0.226% (2.71 mV)
   * - Power on the workload
     - 239.24 mW
     - 238.99 mW
   * - Wire length
     - 5,158,907 um
     - 5,109,960 um
   * - Mutants, all and control
     - 86.7%, 90.0%
     - 86.7%, 95.0%

The own checks of run 41 (make's streams, with the clock-tree checks and the flat-timing bad cases also run in folders of their own while the top's sign-off ran):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clock-tree``, ``clock-tree-bad``
     - pass: slow 3.691 to 4.389 ns, skew 0.698 ns (0.531 ns in run 38), ``clk_axi`` within 0.118 ns; fast 1.609 to 1.893 ns, skew 0.284 ns, ``clk_axi`` within 0.069 ns; the three bad cases rejected
   * - ``flat-timing``
     - **fail** in the functional mode at slow, -0.027 ns at one endpoint; the other five sessions pass
   * - ``flat-timing-bad``
     - both cases rejected (setup margin; late capture at -1.111 ns)
   * - ``scan-shift``, ``four-state``, ``idle-power``, ``utilization``, ``port-rtl``, ``lef-corr_top`` and their bad cases
     - pass (idle power 8.94%, top utilization 38.10% and 49.63%), and each bad case fails as it must
   * - ``port-netlist``
     - pass: five bench runs equal cycle for cycle against the synthesized and the final IHP netlists, 38,546 flops on each kit; the removed flop and the flipped bit fail

The flat-timing miss is a path from the top into a partition:

.. code-block:: text

   RESULT func slow setup worst -0.027 total -0.027 failing 1
   BOUNDARY func slow setup -0.027 u_epoch_path.blackout_count[0]$_DFFE_PN0P_/Q -> u_partition_2/root_open$_DFF_PN1_/D
   BOUNDARY func slow setup 0.042 u_epoch_path.blackout_count[0]$_DFFE_PN0P_/Q -> u_partition_3/root_open$_DFF_PN1_/D

The signal leaves the top's epoch path, crosses the spine through eight buffers and reaches the partition pin at 7.86 ns, 3.6 ns after its launch.
Inside the partition an ``sg13g2_nor3_1`` drives 61 fF at 1.2 ns of slew (1.00 ns of delay), and the pin to ``root_open`` takes 2.45 ns.
Sign-off times the top against the partition's timing model, in which this pin passes, and the partition alone against its input budget, so neither run sees the sum.
The skew grew from 0.531 ns to 0.698 ns at slow, inside the 0.7 ns target but above the clock plan's 0.5 ns aim, with the latest register now ``u_register_block.dump_pending``; its cause was not looked into.

Make's own run ended with exit status 2 and listed ``signoff-corr_top`` (the first top run, stopped as above) and ``flat-timing`` as failed.
