Top outline and global route
============================

These runs took ``corr_top`` from the clock tree to a converged global route.
Runs 10 and 11 of the runs table.
Figures are OpenROAD's own: the placer's and the global router's log lines, and slack with placement or global-route parasitics at the slow and fast corners.
The experiments at global route ran ``global_route`` on a copy of the clock-tree database outside the flow, with the same SDC and corners and without the flow's block antenna diodes and repair; the flow's own stage then repeated the chosen setting.

Run 10: the first outline does not route
----------------------------------------

On the first outline (spine 364.80 um, strip 332.64 um, top cells at 52% of spine and strip) the placer reported:

.. code-block:: text

   [INFO GPL-0041] Total routing overflow: 613.9476
   [INFO GPL-0042] Number of overflowed tiles: 113886 (73.98%)
   [INFO GPL-1004] Minimum Feasible Density        0.6100 (cell_area / free_area)

The placer raised its target density from 0.60 to 0.68 to fit the cells, so scan, the tree and repair had taken the 52% of the floorplan to 61% of the free area.
The estimated-congestion picture (RUDY) of that placement was hottest in the upper spine, next to the north partitions' pins.
Three global routes on its clock-tree database, with 10 extra iterations a round and the track reserves below, still had overflow left when they were stopped:

.. list-table::
   :header-rows: 1

   * - Reserve (Metal2, Metal3, Metal4 and up)
     - Stopped after
   * - 0.65, 0.5, 0.15 (the partition's)
     - 15 minutes
   * - 0.3, 0.3, 0.3 (TopMetal1 0.15)
     - 15 minutes
   * - 0.5, 0.3, 0.1
     - 35 minutes, in its second round

The earlier flow run on this outline (run 9) had also been stopped after about 95 minutes.
Diagnosis: the spine was too full; the reserve alone did not make it routable.
Fix: the top's outline is now sized at 40% (``TOP_UTILIZATION`` in the flow), and the top's placement density is 0.55.

Run 11: the wider spine
-----------------------

With 40%, the spine is 470.40 um, the strip 423.36 um and the die 3,202.56 x 2,672.46 um; the starting utilization of spine, strip and channels is 37.92%.
The placer then reported a minimum feasible density of 0.46 (from 0.61).
The clock tree stage (``flow/cts.tcl`` with the ``clk_axi`` balance, 8 threads) gave, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS / TNS after repair, slow
     - -2.62 ns / -325.19 ns
   * - Hold WNS after repair
     - +0.14 ns
   * - Hold buffers
     - 1,186
   * - ``clk_axi`` delay cells, mean arrival ``clk_core`` / ``clk_axi``
     - 9, 5.742 / 6.216 ns

The flow's global route with the partition's reserve ran two rounds (53 extra iterations, about 25 minutes) on this tree without converging and was stopped.
The first pass of each reserve, without extra iterations, shows where the tracks run short:

.. list-table::
   :header-rows: 1

   * - Reserve (Metal2, Metal3, Metal4 and up)
     - Total overflow after the first pass
     - Metal2
     - Metal4
   * - 0.65, 0.5, 0.15
     - 10,545
     - 5,765
     - 3,643
   * - 0.45, 0.35, 0.1
     - 1,797
     - 1,299
     - 362
   * - 0.3, 0.3, 0.1
     - 1,160
     - 975
     - 96

With 0.3 and 0.1, most of what is left lies in gcells of no capacity beside the channel mouths.
Repeaters that repair placed in the channels drive ``cfg_*`` pins of the north partitions, whose pins sit at the inner corner next to the channel, and the router crosses a few gcells of the blocked partition edge to reach them:

.. code-block:: text

   net28854: wire28859/A (sg13g2_buf_8) @1359,1118   u_partition_0/cfg_addr[0]   wire28860/X @1449,1334
   net28933: wire28938/A (sg13g2_buf_8) @1861,1115   u_partition_1/cfg_wdata[20]  wire28939/X @1680,1338

With 0.3 on Metal2 and Metal3 and 0.1 above, the global route converged after 12 extra iterations in 1 minute 3 seconds (4 threads):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          383956        186724           48.63%             0 /  0 /  0
   Metal3          493425        243382           49.33%             0 /  0 /  0
   Metal4          500013        132651           26.53%             0 /  0 /  0
   Metal5          661788        114889           17.36%             0 /  0 /  0
   TopMetal1          82645          6885            8.33%             0 /  0 /  0

Slack on those routes was -3.14 ns setup and -0.14 ns hold, before the flow's repair on routed wires.
Fix: the reserve is now a setting of each level (``GROUTE_ADJUSTMENTS``): the partition keeps 0.65, 0.5 and 0.15, and the top takes 0.3, 0.3 and 0.1.
