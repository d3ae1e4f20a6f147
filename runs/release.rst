Release 1.0 (run 29)
====================

Run 29 is the release build.
``make THREADS=9 SIGNOFF_THREADS=5 SIGNOFF_FLAGS="--release --record" signoff`` started on a fresh clone of commit 0954888, with an empty ``HOME`` and an empty ``build/``, at 19:36 UTC.
It built the partition to its views and the top through its detailed route, and then stopped after 2 h 13 min in the top's post-route ECO:

.. code-block:: text

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: eco.tcl, 73 GRT-0232

The resizer routes every net it changes again with the global router, and the buffers that setup repair put into the spine left overflow there (setup had been repaired from -0.961 to -0.252 ns when it stopped).
Commit f49f5d7 lets the ECO's two global routes finish with congestion, because the detailed router routes the changed nets afresh and sign-off's DRC judges them.
The clone was brought to f49f5d7 and the same command ran again at 22:03 UTC, continuing from the saved databases.
The partition's ECO ran again, since its script had changed, and wrote the same ``eco.odb`` byte for byte, so its later stages and the top before its ECO stayed as built.
The second command ended at 23:51 UTC after 1 h 48 min with exit status 2, because ``SIGNOFF_FLAGS="--release --record"`` is refused by sign-off (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``).
Both level runs therefore stopped at once, and the four project checks that read the partition's sign-off run (flat timing and clock tree, each with its bad case) failed on its missing netlist.
All other project checks and the sky130 reference ran in that command.
The level runs were then made in the same clone, by hand and with nothing rebuilt: ``make signoff-corr_partition`` and ``make signoff-corr_top`` with ``SIGNOFF_FLAGS=--record``, the four checks after them, and beside them ``signoff run --release`` at each level with its own ``--out``.
The release therefore rests on commit f49f5d7, and ``make signoff`` did not run from a clean checkout in one go.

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
   * - Partition, clock tree
     - +0.03
     - 0.00
     - +0.04
     - 
     - 
     - 156 hold buffers
   * - Partition, global route after repair
     - +0.092
     - 0.00
     - +0.050
     - 0
     - 
     - 5 buffers, 10 resized, 97 hold buffers
   * - Partition, detailed route
     - 
     - 
     - 
     - 
     - 0
     - 
   * - Partition, ECO (estimate, then final)
     - +0.181, then +0.289
     - 0.00
     - +0.060, then +0.020
     - 
     - 0
     - 54 hold buffers and 474 nets routed again, with 905,377 um2 of cells and macros (60%)
   * - Top, clock tree
     - +0.11
     - 0.00
     - +0.04
     - 
     - 
     - 628 hold buffers
   * - Top, global route after repair
     - -0.100
     - 
     - +0.031
     - 0
     - 
     - 80 buffers, 291 resized, 3 hold buffers
   * - Top, detailed route (77 minutes at 9 threads)
     - -0.961 (extracted, at the ECO)
     - 
     - +0.015
     - 
     - 0
     - 
   * - Top, ECO (estimate, then final)
     - -0.114, then -0.832
     - -232.9 (sign-off)
     - +0.060, then +0.051
     - 10 gcells over by one track in the ECO's global route
     - 0
     - 38 + 108 buffers, 407 resized, 4 hold buffers and 1,136 nets routed again, with 7,289,176 um2 of cells and macros (85% of the die)

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/corr_partition.toml --record``
     - SIGNOFF PASS, 28 passed (lock not applicable in the clone, which has no locked limits beside it)
   * - ``signoff run signoff/corr_partition.toml --release``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/corr_top.toml --record``
     - SIGNOFF OPEN, 27 passed, with slack and electrical open
   * - ``signoff run signoff/corr_top.toml --release``
     - SIGNOFF FAIL on slack and electrical alone, because the release bars allow no open item. All other checks pass.
   * - ``signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size``
     - SIGNOFF PARTIAL, 3 passed (design, size, bench 17 of 17)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_partition``
     - ``corr_top``
   * - Setup at slow
     - +0.289 ns
     - -0.832 ns, 461 of 15,425 endpoints, -232.9 ns in all
   * - Hold (worst corner)
     - +0.020 ns (fast)
     - +0.051 ns (fast)
   * - Cell area
     - 763,677 um2
     - 1,030,207 um2 (57,295 cells)
   * - Die
     - 1,518,152 um2
     - 8,558,713 um2
   * - Wire length
     - 1,693,344 um
     - 5,150,448 um
   * - DRC, LVS
     - pass, pass
     - pass, pass (the kit's main rules; its extra rules are off for a design of over 10,000 cells)
   * - Power on the workload
     - 52.52 mW
     - 238.33 mW, 210.37 mW of it in the memories
   * - Static IR drop
     - 0.054% (0.65 mV)
     - 0.177% (2.13 mV)
   * - Clock slew, port registers' spread
     - pass
     - 95.5 ps at typical, and a spread within 0.131 ns of the mean
   * - Mutants, all and control
     - 86.7%, 90.0%
     - 86.7%, 90.0%
   * - Electrical
     - pass
     - 1 pin over its capacitance limit (``place21516/X``, 323.5 fF against 300 fF)

In the partition, four of 30 mutants survive in all (``dump_writer.sv`` line 64, ``corr_partition.sv`` line 115 on the root request, ``channel_config.sv`` line 64 and ``channel.sv`` line 39) and two of 20 in control (``dump_writer.sv`` line 83 and ``memory_arbiter.sv`` line 61).
The top's survivors are listed in its ``mutants.csv``, which was not copied here.
No test has been added for the survivors yet, so they stand as known weaknesses of the benches.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-corr_partition``, ``scan-shift-corr_top``, ``scan-shift-bad``
     - pass (partition 8 chains, longest 969, and top 40 chains, longest 1,198), and the crossed chains fail, as they must
   * - ``four-state``, ``four-state-bad``
     - pass, and the flop without reset fails, as it must
   * - ``idle-power``, ``idle-power-bad``
     - pass, 8.68% (24.86 mW idle against 286.36 mW of standard-cell power on the workload), and the swapped activity fails
   * - ``utilization``, ``utilization-bad``
     - pass, with the partition at 51.92% at the start and 60.47% at the end, and the top at 37.83% and 48.93%
   * - ``port-rtl``, ``port-rtl-bad``
     - pass (34 shared files, the same wrappers in both kits), and the widened wrapper port fails
   * - ``port-netlist``, ``port-netlist-bad``
     - PORT NETLIST PASS, with five bench runs equal cycle for cycle on the sky130, synthesized IHP and final IHP netlists and 38,464 flops on each. The removed flop and the flipped bit fail.
   * - ``lef-corr_top``, ``lef-corr_top-bad``
     - LEF CHECK PASS, and the three damages and the cut file fail
   * - ``flat-timing``, ``flat-timing-bad``
     - flat-timing FAIL (setup -0.833 ns at 462 endpoints, -232.757 ns in all). flat-timing-bad rejects both of its cases, as it must.
   * - ``clock-tree``, ``clock-tree-bad``
     - clock-tree FAIL on skew, 1.160 ns at slow (3.703 to 4.862 ns, latest ``u_reset_core.g_hold[1].u_hold.u_second``) and 0.576 ns at fast. ``clk_axi`` is within 0.055 ns (slow) and 0.038 ns (fast) of the top's ``clk_core`` mean. clock-tree-bad rejects all three of its cases (late root, late flop, ``clk_axi`` offset), as it must. Because the real layout already fails on skew, the late-flop case shows less here than on a passing layout.

Open items
----------

Three items stay open, and the block is not signed off.

- Top setup, -0.832 ns at 461 endpoints (``signoff/pending``).
  384 of them are the estimator's dump-word registers (``u_pass.data_i`` and ``data_q``).
  Their data come from the four partitions' ``mem_rdata`` through the partition select (``u_control.partition``), loaded by ``mem_est_rvalid`` in the cycle the words arrive, and the partitions stand up to about 1 mm away across the spine.
  The top's share of that port budget is 1.75 ns, which assumed a register at the port.
  The rest are inside the estimator (``u_divide``, ``u_step.scaled``, ``u_pass.data_now_q``).
  The ECO repaired the routed top from -0.961 to -0.114 ns on its estimates, and the 1,136 nets it routed again came out longer in the crowded spine, as in run 28.
  The fourth attempt should register each partition's read data and valid at the estimator before the select, a cycle that goes into the specification.
- Top electrical, one pin 23.5 fF over the 300 fF capacitance limit (``signoff/pending``).
- Clock skew in our clock-tree check, 1.160 ns at slow against 0.7 ns, from one late pair of the core reset synchronizer (``u_reset_core.g_hold[1]``) hung on a spread leaf of the tree builder.
  Run 30 (record *Top clock tree*, section Late reset register) gives such small clusters parts of their own and takes the tree-stage skew of this build from 0.319 to 0.249 ns.
  It has not been routed.

Not run:

- ``signoff run --release`` on the sky130 reference, which has no layout and is judged by ``--only`` checks
- ``make signoff`` from a clean checkout in one go (see above)

