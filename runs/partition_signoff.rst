Partition sign-off, first full run
==================================

``signoff run signoff/corr_partition.toml`` was run twice on the routed partition of run 7, first with ``-j 6`` and then with ``-j 4 --record``.
The first run failed ``crossings`` on ``rst_core_n``, which reaches every register without a synchronizer inside the partition:

.. code-block:: text

   fail unlisted/func: 7747 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_writer.writing (clk_core)

The top's reset control asserts and releases that reset on ``clk_core`` edges, so the partition configuration now lists it with the scheme ``other`` and that reason, which the tool prints as not verified.
The second run ended with 24 checks passed and four failed:

.. code-block:: text

   SIGNOFF FAIL corr_partition (not signed off): 24 passed; failed: gatesim, slack, clocks, electrical

Passed: lock, design, bench, coverage, mutants, size, structure, equiv, rtl, crossings, placement, antenna, grid, macros, routing, lvs, drc, power, ir, parasitics, corners, sdc, constrained, exceptions.
The DRC note says that density was not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - -0.344 / +1.376 / +1.630 ns
   * - Hold slack, func, slow / typical / fast
     - -0.051 / -0.074 / -0.154 ns
   * - Clock latency (mean) and skew, as sign-off measures them
     - 3.68 ns, 1.06 ns
   * - Port skew at the ``clk_core`` port registers
     - 0.689 ns (limit 0.5 ns)
   * - Power on the ``workload`` run, of which clock
     - 60.08 mW, 26.40 mW
   * - Static IR drop
     - 0.12% (1.46 mV), fed over the TopMetal1 pins
   * - Router violations, DRC, LVS
     - 0, pass, pass
   * - Mutants
     - 28 of 30 and 18 of 20 with the partition bench
   * - Placed cells, utilization
     - 32,091, 63.1%

The four failures stand in ``signoff/pending`` with their figures:

- ``gatesim``: the netlists pass from two of the four starts. From the third random start and from all ones the estimator's solve-latency assertion fires at the first clock edge, before the synchronized core reset has arrived.
- ``slack``: the root gate enable at the slow corner (-0.344 ns), and hold misses of up to 0.154 ns at the fast corner on 109 endpoints. These are ECO work on the routed database.
- ``clocks``: the port registers spread 0.689 ns against 0.5 ns, because the tree balances the ungated port registers to the deepest gated branch.
- ``electrical``: one ``sg13g2_tielo`` drives 218 SRAM BIST and mask pins, at 1.575 ns of slew, and 58 output ports leave a register with no buffer. The floorplan stage needs ``repair_tie_fanout`` and the place stage ``buffer_ports``.

The own scan shift simulation passed on the final netlist (``make scan-shift-corr_partition``: 8 chains, 969 flops at most, 56 s).
Flat timing, clock insertion against 5.1 ns, idle power and the final utilization check need the routed top and were not run on this layout.

Second full run, after the assertion fix (run 12)
-------------------------------------------------

The solve-latency assertion in ``rtl/estimator.sv`` is now armed once the core reset has been seen low, by a flag that exists in simulation only (commit a8ba6d0).
On its own, ``signoff run signoff/corr_partition.toml --only gatesim -j 4`` then passed 24 of 25 items.
The one item that failed said only that the pending row for gatesim had nothing left to cover, and the row was removed.

The partition was then rebuilt from global route with the flow of commit 6d3dce2, whose reserve setting (``GROUTE_ADJUSTMENTS``) gives the partition its earlier values. Its LEF and its three Liberty views came out byte for byte equal to those of run 7.
``signoff run signoff/corr_partition.toml -j 3 --record`` on that layout took 47 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN corr_partition (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record

Every open check is on the pending list, with the same figures as in run 7 (setup -0.344 ns, fast hold -0.154 ns, port skew 0.689 ns, 208 to 247 slow SRAM pins behind the shared tie cell, 58 unbuffered output ports).
``gatesim`` passed 24 of 24 items. The figures written to ``signoff.csv`` are those of run 7.

Sign-off through make (run 13)
------------------------------

``make signoff-corr_partition SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--record``, the partition's step of ``make signoff``, ran on the same layout.
Make found every flow stage of the partition up to date by content and started no OpenROAD stage.
The run took about 38 minutes (its longest check ended at 2,262 s) and ended as run 12 did, with the same figures:

.. code-block:: text

   SIGNOFF OPEN corr_partition (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, goals, faults, record
