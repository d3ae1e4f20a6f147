Partition clock tree and routing, first pass
=============================================

These runs took ``corr_partition`` from the placed database of commit ac9449f to the first routed layout.
Each was run with ``make build/flow/corr_partition/final.gds`` and the views, on 10 to 12 threads, and the figures are OpenROAD's own at the slow and fast corners with estimated parasitics (clock tree) or global-route parasitics (global route).

Reset recovery after the tree
-----------------------------

The first tree gave 7,785 failing endpoints, almost all of them ``RESET_B`` pins:

.. code-block:: text

   0.00    3.52 ^ input external delay
   ...
   0.01    7.56 ^ gen_channel[3].u_channel.carrier_init[23]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   5.00    5.00   max_delay
          -2.91   slack (VIOLATED)

The reset port took its input delay against the mean clock arrival, like the data ports, so its launch carried the 3.52 ns of the tree although ``set_max_delay -ignore_clock_latency`` bounds it from the pin.
The reset ports of both levels now take their clock without a reference pin.
The 5.0 ns bound then held with 0.61 ns to spare on the same buffer tree.

Root gate enable
----------------

The partition root gate missed its gating check by 4.69 ns before repair and 1.58 ns after it.
The enable comes from registers under the channel gates, at about 3.5 ns of insertion, and must reach the root gate before its clock at about 0.5 ns in the next cycle.
The last gate of the enable drove 600 um of wire:

.. code-block:: text

   1.87    8.44 v _30964_/Y (sg13g2_nand3_1)
   0.15    8.60 v u_root_gate.u_cell/GATE (sg13g2_slgcp_1)
          -1.57   slack (VIOLATED)

Placement had put the root gate next to that driver, and the tree builder moved it to the middle of its loads.
The clock tree stage now places every root gate on the driver of its enable and holds it there (``FIRM``) while the tree is built.
This took the worst slack after repair from -1.58 to -0.54 ns.
The balancing then delayed the ungated registers further, from 3.9 to 4.7 ns of insertion, and setup repair strung about 40 buffers along the enable.

Repair on global routes
-----------------------

Setup repair on global-route parasitics stayed on its first pass for 15 minutes, and hold repair for another ten, both on clock gate enables and memory address pins.
Both were taken out of the global route stage.
Hold is repaired after the tree with a margin of 0.15 ns instead of 0.05 ns, which covers the 0.10 ns that routing took from the memory address paths, and costs about 1,500 more hold buffers.

Antenna check on an unbuffered net
----------------------------------

``repair_antennas`` on the global routes, and later ``check_antennas`` on the detailed routes, ran for over 20 minutes without an end.
The stack showed the time in ``ant::AntennaChecker::Impl::checkAntennas``.
The global router had warned about one net:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 7748 terminals.

The functional SDC holds ``scan_en`` at 0 by case analysis, so no repair ever buffered it.
The flow now removes that case analysis in its repair stages, so that the scan enable is buffered like any other net and the shift paths get hold repair.
Sign-off still holds it in each mode.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage and change
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold buffers
   * - Tree, first run, before repair
     - -4.69
     - -12,518.9
     - -0.81
     - 
   * - Tree, reset bound from the pin, after repair
     - -1.58
     - -3.24
     - 0.03
     - 711
   * - Tree, root gate held on its enable driver, after repair
     - -0.54
     - -3.39
     - 0.05
     - 789
   * - Tree, hold margin 0.15 ns, scan enable free, after repair
     - -0.35
     - -1.08
     - 0.15
     - 2,265
   * - Global route of that tree, overflow 0
     - -0.68
     - -5.37
     - 0.09
     - 

Still open after these runs: the root gate enable and the other clock gate enables (-0.35 to -0.68 ns), and the clock insertion of about 4.7 ns inside the partition, which leaves no room for the top's trunk under the 5.1 ns cap.
