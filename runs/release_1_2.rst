Release 1.2 (run 50)
====================

Run 50 is the release build of release 1.2.
``make THREADS=12 SIGNOFF_THREADS=5 release`` started at 12:25 UTC on a fresh clone of commit b27313b, with an empty ``HOME`` and an empty ``build/``, and ran from synthesis to the last sign-off run and own check without a stop: the partition's views at 12:52, the top's global route at 13:11, its detailed route to 14:10 (59 minutes), its ECO at 14:45, the two fix passes to 14:55, the last view at 15:00 (2 h 34 min of flow), and the level runs and own checks from then to 16:15 UTC (3 h 49 min in all, ``/usr/bin/time``, exit status 0).
It ended with::

   SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS corr_partition: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS corr_top: 31 passed; not applicable: frozen, rebuilt, faults
   signoff: every level and own check passed

Nothing was built or changed by hand in the clone.
Commit b27313b has the design, constraints and flow stages of commit 193ef20, which run 49 built (``clean_signoff.rst``), and adds the own check of the top's Liberty views (``make view-timing``) and a change to ``make signoff``, which now runs flat timing and the clock-tree check beside the two level runs under the release bars instead of after them.

Flow
----

Figures from the stage logs (OpenROAD's ``slack`` lines at slow, hold at the worst of the corners loaded).
Every figure equals run 49's.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - Partition, global route after repair
     - +0.106
     - 0.00
     - +0.044
     - 0
     - 
     - 
   * - Partition, ECO (extracted before repair, then after)
     - +0.351, then +0.351
     - 0.00
     - -0.088, then +0.060
     - 
     - 0 from the router
     - 
   * - Partition, final stage
     - +0.345 (``root_open``)
     - 0.00
     - +0.051
     - 
     - 0
     - 60.42% of the core after routing
   * - Top, global route (before, then after repair)
     - -1.027, then +0.078
     - -2,741.21, then 0.00
     - +0.009 (fast)
     - 0
     - 
     - 
   * - Top, detailed route (185 antenna diodes, a second detailed route)
     - 
     - 
     - 
     - 
     - 0, no antenna violation
     - 
   * - Top, ECO (extracted input, then estimate)
     - -0.759, then -0.111
     - -24.50 over 365 endpoints under the 0.15 ns margin
     - -0.050, then +0.060
     - 
     - 0 from the router
     - 169 resized, 53 buffers, 128 hold buffers; 373 cells changed, 743 nets routed again
   * - Top, first fix pass (extracted before, then estimate)
     - -0.376, then +0.058
     - 
     - +0.048
     - 
     - 0
     - 8 resized, 12 buffers, 40 nets routed again
   * - Top, second fix pass (extracted before, then estimate; kept)
     - +0.064, then +0.102; +0.070 extracted
     - 
     - +0.048
     - 
     - 0
     - 15 resized, 14 buffers, 62 nets routed again
   * - Top, final stage
     - +0.070 (``result_data[51]``), +1.150 at typical
     - 0.00
     - +0.048 (fast)
     - 
     - 0
     - 49.55% of the core after routing

The partition's databases, netlist, Liberty views, abstract and GDS are byte for byte those of run 49.
Its DEF differs from run 49's only in the order of the names in one ``GROUPS`` list, with the same members, and the databases from placement on differ by a few bytes without any difference in the logs or reports written from them.
The top's netlist, GDS, Liberty views, interface SDC files, abstract and stage reports (timing, endpoints, router and antenna reports) are byte for byte those of run 49, and so are the routed pictures of both levels drawn from run 50's databases, which are the ones committed under ``runs/``.

Sign-off
--------

The partition's recorded run took 18 minutes from 15:00 and the top's until 15:43; the two runs under the release bars followed to 15:51 and 16:15, beside flat timing and the clock-tree check.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/corr_partition.toml --record``
     - SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   * - ``signoff run signoff/corr_partition.toml --release``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``signoff run signoff/corr_top.toml --record``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, faults, record
   * - ``signoff run signoff/corr_top.toml --release``
     - SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, faults
   * - ``signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size``
     - SIGNOFF PARTIAL, 4 passed (lock, design, size, bench 17 of 17), as an ``--only`` run is

Every figure in both levels' ``report.json`` equals run 49's, apart from the RTL simulation's run time.
Shortened:

.. code-block:: text

   corr_partition  setup/func/slow     0.4133 ns   hold/func/fast   0.0514 ns
                   clock slew 78.2 ps  port registers within 0.110 ns of their mean   IR 0.070%
                   die area 1,518,152 um2   mutants 86.7% and 90.0%
   corr_top        setup/func/slow     0.0118 ns, result_ready to result_data[51]$_DFFE_PN0P_/D
                   output_setup/func/slow 0.3223 ns   hold/func/fast 0.0482 ns
                   electrical          0 pins over; worst slew u_shape_table A_DIN[34] 0.558 ns (at most 0.595)
                   port_skew clk_core  0.146 ns (at most 0.5), clk_axi 0.083 ns, clk_sample 0.084 ns (slow)
                   clock slew 87.1 ps  IR 0.195% (VDD)   power 239 mW (workload, typical)
                   mutants 86.7% and 95.0%   coverage 99.57% of lines, 98.14% of branches
                   drc 590 rules, 0 markers   die area 8,558,713 um2 (at most 8,645,000)   refit cycles 28,808

Own checks
----------

Every line that the own checks print equals run 49's, apart from run times.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift-corr_partition``, ``scan-shift-corr_top``, ``scan-shift-bad``
     - pass (8 chains, longest 969; 40 chains, longest 1,212, 38,506 of 38,546 flops on chains); the crossed chains fail, as they must
   * - ``four-state``, ``four-state-bad``
     - pass (16,479 cycles, 3 records); the flop without reset fails, as it must
   * - ``idle-power``, ``idle-power-bad``
     - pass, 8.90% (25.539 mW idle against 287.032 mW of standard-cell power on the workload); the swapped activity fails
   * - ``utilization``, ``utilization-bad``
     - pass; partition 51.92% at the start, 60.42% at the end; top 38.10% and 49.55%; the crowded partition fails
   * - ``port-rtl``, ``port-rtl-bad``
     - pass (34 shared files, the same wrappers in both kits); the widened wrapper port fails
   * - ``port-netlist``, ``port-netlist-bad``
     - pass (five traces equal, 38,546 flops on both kits); the removed flop and the flipped bit fail
   * - ``lef-corr_top``, ``lef-corr_top-bad``
     - pass; the damaged abstract fails once for each damage, the abstract without obstructions as an incomplete input
   * - ``view-timing``, ``view-timing-bad``
     - pass at slow, typical and fast (522 port checks each, at most 0.1 ps apart at the inputs and 1.6 ps at the outputs); the view without ``result_ready``'s setup arc fails as a missing check, the one with ``result_data[51]`` 10 ps late as a difference
   * - ``flat-timing``, ``flat-timing-bad``
     - every session passes (worst +0.052 ns at slow, hold +0.048 ns at fast, every boundary path at least +0.170 ns); the setup-margin and late-capture cases fail for setup and hold
   * - ``clock-tree``, ``clock-tree-bad``
     - pass; ``clk_core`` registers 3.645 to 4.142 ns at slow (skew 0.497 ns) and 1.557 to 1.858 ns at fast (0.300 ns), ``clk_axi`` within 0.057 ns and 0.052 ns; the late root, late flop and ``clk_axi`` offset fail

.. code-block:: text

   WORST slow output setup: 146 checks, largest difference +0.0014 ns at result_data[44] (clk_core)
   PASS slow: 522 port checks within 0.005 ns
   WORST fast output setup: 146 checks, largest difference +0.0016 ns at result_data[44] (clk_core)
   PASS fast: 522 port checks within 0.005 ns
   FAIL missing: input result_ready clk_core setup is timed on the block and not through the view
   FAIL differs: output result_data[51] clk_core setup slack -2.8089 on the block, -2.8181 through the view (-0.0092 ns)

Two probes of ``scripts/view_timing.tcl`` on run 50's top at slow, outside make, measure the two limits of the view that the physical notes state.
With ``VIEW_PROBE=derate`` the block side is timed with the level's 5% derates, and the view reads up to 0.357 ns more slack at the outputs (``scan_out[12]``) and 0.313 ns at the inputs (``result_ready``).
With ``VIEW_PROBE=driver`` the view side gets the ``sg13g2_buf_4`` driver too, and ``sample_q[2]`` reads 0.482 ns less setup slack and 0.412 ns more hold slack than on the block.
The probe setting was added to the script after run 50, together with a comment that had described the derates wrongly, and make never sets it.

Extra DRC rules on the top
--------------------------

Sign-off leaves the kit's extra rule decks out of a ``--release`` of over 10,000 cells, and the top's configuration leaves them out of its other runs too (``[decks] extra_rules = false``), while the partition's runs keep them.
They were run once on the release GDS of the top, in a run of its own: a clone of commit b27313b with ``extra_rules = true`` in ``signoff/corr_top.toml`` (not committed) and ``build/`` pointing at run 50's, ``signoff run signoff/corr_top.toml --only drc -j 3 --out build/signoff/corr_top_extra_rules``, started when the partition's recorded run had finished, beside run 50's sign-off.

The run started at 15:18 UTC and passed in 37 min (2,230 s in ``drc``), with no marker in any deck:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2230 s
         gds/wires: 0 shapes of the database are missing from the GDS
         gds/cells: 0 cells differ between the GDS and the database
         deck: ran 862 KLayout rules
   extra decks 0 to 5: 476 to 1,590 s each, "Number of DRC errors for maximum rule set: 0"
   main decks (front, back, wells): 262 to 328 s each, no marker

The top's own runs in run 50 ran 590 rules, so the 272 rules of the extra decks were judged on the release GDS only here.
No marker was found, so nothing was fixed or listed.

A first run of the same command on run 49's GDS, while run 50's flow was running, passed in 55 min (3,318 s in ``drc``) with no marker: six extra decks of 688 to 2,296 s each, three at a time, and the main decks after them.

Against run 49
--------------

Run 50 repeats run 49 figure for figure: the stage logs' ``slack`` and ``tns`` lines, the keep-better choice of the second fix pass (``input setup 0.064 hold 0.049, result setup 0.070 hold 0.048: result``), every figure in both levels' sign-off reports but the RTL simulation's run time, ``runs/signoff.csv`` (rewritten by ``--record`` with the same content), and every result line of the own checks.
The only differences are in time. The top's detailed route stage took 59 minutes instead of 54, and the sign-off part 75 minutes with the release bars against run 49's 85 minutes without them, because the level runs were faster (18 and 43 minutes from the start of sign-off, against 25 and 58). The reason was not looked into. The extra-rules DRC run shared the machine from 15:18 to 15:55.
Besides the SPEF date lines and the ``GROUPS`` order above, no output of the flow differs.

What was not run
----------------

- The shift-mode interface SDCs are compared by no check, because the top's Liberty view is written in ``func`` only.
- The partition's interface SDCs are read by no check; its Liberty views are judged by sign-off at the top.
- The hand-off SPEF files are read only by ``make view-timing``; sign-off extracts its own.
