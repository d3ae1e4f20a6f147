sky130 reference (runs 27 and 38)
=================================

The sky130 reference ``corr_top_sky130`` is the whole design synthesized with ``sky130_fd_sc_hd`` and the sky130 bodies of the kit wrappers.
The top and one partition are synthesized apart and joined, so each partition stays a module as on IHP.
It carries two port results.
The top-level testbench must give the same trace on the sky130 and IHP netlists cycle for cycle, and both netlists must hold the same number of flops.

Release 1.1 (run 38)
--------------------

Run 38, the build of release 1.1 from a clean checkout of commit 6cd5e8a, made both checks on the RTL of that release, which adds the estimator's read capture and registered grant and the register window's dump capture to the RTL of run 27.

.. code-block:: text

   build/flow/corr_top_sky130/top/synth_stat.json: cells 40150, without buffers 39050, buffers 1100, flops 7554, ties 2, macros 4, blocks 4, area 1116498 um2
   build/flow/corr_top_sky130/partition/synth_stat.json x 4: cells 25434, without buffers 24703, buffers 731, flops 7748, ties 2, macros 4, blocks 0, area 1042277 um2
   total: cells 141886, without buffers 137862, buffers 4024, flops 38546, ties 10, macros 20, blocks 0, area 5285606 um2
   PASS  bench        17 of 17 items passed, 54 s
   PASS trace stalls.trace: 63327 cycles equal, 24 result words, 434 read responses
   PASS trace workload.trace: 257525 cycles equal, 240 result words, 962 read responses
   PASS trace reset_core.trace: 51909 cycles equal, 68 result words, 1228 read responses
   PASS trace reset_axi.trace: 41233 cycles equal, 64 result words, 518 read responses
   PASS trace reset_sample.trace: 33377 cycles equal, 64 result words, 486 read responses
   PASS flops of total: ihp 38546, sky130 38546
   PASS flops of total: ihp_final 38546, sky130 38546
   PORT NETLIST PASS

The sky130 bench ran 17 of 17 (``refit_cycles`` 28,808), ``make port-rtl`` passed, and the five traces were equal against both the synthesized and the final IHP netlists.
The removed flop and the flipped result bit of ``port-netlist-bad`` failed, as they must.
The sections below give run 27, on the RTL before these changes.

Run 27
------

Run 27 checked both on commit 35befb5 of the main branch, which holds the release RTL.
The commits after it up to b7125d1 change documents, comments and the stages of the hand-off views only, so the figures hold for them as well.
Every step ran through make in a fresh clone with its own ``build/`` folder, with at most three threads busy at a time (Yosys 0.69, Verilator 5.046, ``signoff`` 1.6d).

Netlist
-------

The joined netlist is the make target ``build/flow/corr_top_sky130/synth.v``.
``make synth``, ``make views`` and ``make signoff`` build it, and ``make ci`` builds it for ``early-corr_top_sky130``.
The default goal (``make``) places the two IHP levels and does not build it.
Each of the four syntheses took under a minute:

.. code-block:: text

   build/flow/corr_top_sky130/top/synth_stat.json: cells 40547, without buffers 39387, buffers 1160, flops 7472, ties 2, macros 4, blocks 4, area 1114255 um2
   build/flow/corr_top_sky130/partition/synth_stat.json x 4: cells 25434, without buffers 24703, buffers 731, flops 7748, ties 2, macros 4, blocks 0, area 1042277 um2
   total: cells 142283, without buffers 138199, buffers 4084, flops 38464, ties 10, macros 20, blocks 0, area 5283362 um2

``make port-rtl`` passed on these builds (``PORT RTL PASS``).
The 34 shared RTL files were read with the same content by both kits at both levels, and the four wrappers have equal ports.

Testbench on the RTL
--------------------

``make signoff-corr_top_sky130 SIGNOFF_THREADS=1`` runs ``signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size`` with the output folder ``build/signoff/corr_top_sky130``.
It took 1 min 54 s:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  bench        17 of 17 items passed, 111 s
   figures: bench_refit_cycles=28568 bench_idle_end_ns=2.9842e+05 synth_cells=1.4228e+05
   SIGNOFF PARTIAL corr_top_sky130 (not signed off): 3 passed; not applicable: lock; not run: ...

All twelve bench runs ended ``BENCH PASS`` on the RTL with the sky130 wrappers and the OpenRAM model.
The size check counted 138,188 cells without buffers and ties against a bar of 237,000 (1.5 times the 158,000 planned).
The lock check compared nothing, because this clone has no locked limits folder beside it.

Netlists cycle for cycle
------------------------

``make port-netlist`` (``scripts/port_netlist.py``) counts the flops of each netlist and runs the top-level testbench on each.
Yosys flattens a netlist, with logic cells and flops simulated from their Liberty functions, while clock gates and SRAMs stay the kits' Verilog models.
Verilator builds the bench on it with zero delay, and every run starts from one random state (seed 1).
Five of the twelve bench runs are made at 7.35 ns: ``stalls``, ``workload``, ``reset_core``, ``reset_axi`` and ``reset_sample``.
Each run must end ``BENCH PASS`` on both netlists.

At every falling edge of ``clk_core``, from the first release of ``rst_core_n`` to the end of the run, the bench writes one trace line with these ports:

- ``result_valid``, ``result_ready``, ``result_last``, ``result_data``
- ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rresp``, ``s_axi_rdata``

The sky130 trace must equal the IHP trace line for line and end in the same cycle.
The write response channel, the AXI readies, ``irq`` and ``scan_out`` are not traced.
The bench judges them by its rules in every run, but they are not compared between the kits.

Only the synthesized IHP netlists were compared (``build/flow/corr_top/synth.v`` and ``build/flow/corr_partition/synth.v``), because this clone has no final netlist and the script then prints ``note: the IHP final netlist is not built, so only the synthesized netlists are compared``.
The last routed top (run 13) was built before the RTL changes after the freeze, and the top was then being rebuilt on the current RTL.
In run 27 the comparison with the final IHP netlist was therefore open.
``make port-netlist`` on the final netlists of runs 25 and 28 then passed with the same five runs equal cycle for cycle (record of the closure runs).

.. code-block:: text

   PASS trace stalls.trace: 63019 cycles equal, 24 result words, 434 read responses
   PASS trace workload.trace: 256325 cycles equal, 240 result words, 962 read responses
   PASS trace reset_core.trace: 51285 cycles equal, 67 result words, 1228 read responses
   PASS trace reset_axi.trace: 40853 cycles equal, 64 result words, 520 read responses
   PASS trace reset_sample.trace: 33343 cycles equal, 64 result words, 486 read responses
   PORT NETLIST PASS

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles equal
     - Result words
     - Read responses
     - IHP run
     - sky130 run
   * - ``stalls``
     - 63,019
     - 24
     - 434
     - 5 s
     - 5 s
   * - ``workload``
     - 256,325
     - 240
     - 962
     - 29 s
     - 37 s
   * - ``reset_core``
     - 51,285
     - 67
     - 1,228
     - 4 s
     - 5 s
   * - ``reset_axi``
     - 40,853
     - 64
     - 520
     - 4 s
     - 4 s
   * - ``reset_sample``
     - 33,343
     - 64
     - 486
     - 3 s
     - 4 s

The ``workload`` run printed ``FIGURE refit_cycles 28568`` on both netlists, the same figure as on the RTL.
Each bench build took about 21 minutes at two threads (1,287 s for IHP and 1,353 s for sky130 with flattening), and the whole check about 46 minutes.

``make port-netlist-bad`` and ``make port-rtl-bad`` then failed on their bad inputs, as they must:

.. code-block:: text

   FAIL flops of corr_top: ihp 7472, sky130 7471
   FAIL trace sky130.trace: first difference at line 27001, cycle 27017, in result_data: ...
   FAIL mem_256x48: port addr is input 8 bits on IHP and input 9 bits on sky130

Flop counts
-----------

The script counts as flops the cells that have an ``ff`` group in their kit's Liberty file.
Integrated clock gates are counted apart, and no latch is left in either netlist.

.. list-table::
   :header-rows: 1

   * - Level
     - IHP flops
     - sky130 flops
     - IHP clock gates
     - sky130 clock gates
     - IHP macros
     - sky130 macros
   * - ``corr_top`` without its partitions
     - 7,472
     - 7,472
     - 44
     - 44
     - 2
     - 4
   * - ``corr_partition``, each
     - 7,748
     - 7,748
     - 36
     - 36
     - 2
     - 4
   * - Whole design
     - 38,464
     - 38,464
     - 188
     - 188
     - 10
     - 20

The flop counts are equal at every level.
The synchronizer flops are kit cells inside ``sync_cell`` (two ``sg13g2_dfrbpq_1`` or two ``sky130_fd_sc_hd__dfrtp_1``) and are counted in the top on both kits.
The synthesis keeps equal registers apart on both kits, so neither kit merges a fan-out copy that the other keeps.
Scan insertion on IHP swaps each flop for a scan flop and adds none.
The routed partition of run 16 holds 7,748 flops, all of them ``sg13g2_sdfrbpq_1``, so a final netlist keeps the synthesized count, while the sky130 reference leaves its declared scan ports unstitched.
The macro counts differ because each sky130 memory is a pair of 256x32 macros.

Against the frozen RTL
^^^^^^^^^^^^^^^^^^^^^^

We synthesized the IHP levels of the frozen RTL (commit a8ba6d0) again with the current flow to split run 13's total by level.
``flow/synth.tcl`` has not changed since then, so the difference comes from the RTL alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (frozen RTL, levels synthesized again)
     - Run 27 (commit 35befb5)
   * - Flops of ``corr_top`` without its partitions
     - 7,260
     - 7,472
   * - Flops of each ``corr_partition``
     - 7,747
     - 7,748
   * - Flops of the whole design, equal on each netlist
     - 38,248
     - 38,464
   * - Bench runs equal cycle for cycle
     - 5 of 5, on the synthesized and final IHP netlists
     - 5 of 5, on the synthesized IHP netlists
   * - Comparison with the final IHP netlist
     - pass
     - open in run 27; pass on runs 25 and 28

The only change to the partition after the freeze is its clock gating with a registered root enable (commit 0c1320e), which added one flop.
The 212 flops added in the top come from its changes after the freeze (commits b073425, 5914473 and 00b581a), which we did not count one by one.

Not run
-------

- The comparison with the final IHP netlist of the current RTL.
- Seven bench runs (``idle``, ``axi``, ``fifo``, ``backpressure``, ``enables``, ``estimator`` and ``reset_all``) on either netlist.
  They ran on the RTL only.
- Sign-off's ``gatesim`` check on the sky130 netlist (every run from three random starts and from all ones), which no make target runs for the reference.
- ``make early-corr_top_sky130`` and any timing of the sky130 netlist.
