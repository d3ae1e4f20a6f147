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

Still open after these runs were the root gate enable and the other clock gate enables (-0.35 to -0.68 ns), and the clock insertion of about 4.7 ns inside the partition, which leaves no room for the top's trunk under the 5.1 ns cap.

Designed tree (run 14)
----------------------

Run 14 took ``corr_partition`` from synthesis to the clock tree stage with ``make build/flow/corr_partition/cts.odb THREADS=5``, on the RTL with two gates in series (the sample, bank, dump and register gates hang on the root gate, whose enable is a flop beside it).
The tree is ``flow/clock_partition.tcl`` (physical design notes, section Clock tree plan), and the figures are from ``make clock-tree-stage-partition`` on ``cts.odb`` with placement parasitics.

Cause
^^^^^

The old tree was the tree builder's alone.
It moved nothing near the pin, balanced the ungated registers to the deepest of three gates in series, and left the partition's registers 3.59 to 4.41 ns from the pin at the tree stage of run 12 (slow), which with a 1.5 ns trunk at the top is over the 5.1 ns cap.

What the first versions of the script showed
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- One tree for each leaf gate, from the tree builder, spread by up to 0.53 ns between its near and far registers where the group was wide (the root clock's 130 registers and memories span the whole partition):

  .. code-block:: text

     2.079212 {gen_channel\[3\].u_channel.bank_stage\[0\]$_DFF_PN0_/CLK} 600 771
     2.611173 {mem_est_rvalid$_DFF_PN0_/CLK} 1342 321

  Groups wider than 500 um (half perimeter) are now built in parts, each with a tree of its own. The largest spread inside a tree fell to 0.17 ns.
- The tree builder skipped every part net, because a cell of its own buffer list drove it, and left 138 registers on one buffer:

  .. code-block:: text

     [WARNING CTS-0105] Net "clock_part14588" already has clock buffer clock_part14596. Skipping...

  The group and part buffers are ``sg13g2_buf_16``, which is now kept out of the tree builder's list. The script stops if any register or memory is not on a leaf buffer of the tree builder with at most 8 loads.
- With buffers only every 200 um, the tree builder gave 22 of its roots up to 32 loads (``clkbuf_0_clock_part_net14358/X``, fanout 32 against 8). The script splits such a net in four by place.
- Balancing every tree to the latest one of each round chased a target that rose by 0.1 ns a round. The target is now the latest tree of the first round.
- The SPEF of the placement estimate could not be read back, because buffer and net names were the same (``pin clock_part14588:0 not found``). The nets now end in ``_net``.

Result
^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - Run 12's tree (three gates)
     - Run 14
   * - Insertion from the pin, slow
     - 3.587 to 4.405 ns
     - 2.393 to 2.574 ns
   * - Skew, slow
     - 0.818 ns
     - 0.181 ns
   * - Insertion from the pin, fast
     - 1.655 to 1.992 ns
     - 1.072 to 1.222 ns
   * - Skew, fast
     - 0.336 ns
     - 0.150 ns
   * - Memories, slow
     - 
     - 2.298 to 2.340 ns
   * - Setup WNS before repair
     - -4.69 ns (first tree of run 7)
     - +0.23 ns
   * - Setup WNS after repair (0.2 ns margin)
     - -0.35 ns
     - +0.01 ns
   * - Hold after repair (0.15 ns margin), hold buffers
     - +0.15 ns, 2,265
     - +0.15 ns, 2,297
   * - Worst register clock pin slew, slow
     - 
     - 0.138 ns

Run 12's insertion comes from the same check on its ``cts.odb``, with insertion taken as the mean of early and late arrival.
The tree has 2,597 cells: 1,926 ``sg13g2_buf_8`` of the tree builder, 407 ``sg13g2_buf_16`` of the script and 256 ``sg13g2_buf_4`` balancing buffers.
Every clock gate drives one buffer, and no clock net has more than eight loads.
The worst setup path after repair is the memory write address (``u_arbiter.write_address[2]`` to ``u_bank_1.u_macro``, +0.01 ns), whose capturing memory is clocked 0.15 ns before the registers.
``make clock-tree-partition-bad STA_INPUTS=cts`` fails on its case (one register 1.0 ns late, giving a skew of 1.052 ns and an insertion of 3.531 ns), as it must.

Later runs (23 and 24)
^^^^^^^^^^^^^^^^^^^^^^

The top's tree stage (run record "Top clock tree and first global route") changed the steps that both levels share, and each change was tried on the partition first:

- Splitting every leaf buffer whose registers lay over 200 um apart (34 of them) or over 400 um (9) added a level below those leaves and raised the partition's skew at the tree stage to 0.429 and 0.416 ns (latest register ``gen_channel[2].u_channel.dump``, 2.728 ns). The split is kept for registers over 800 um apart, which the partition does not have.
- Taking registers over 500 um from the median of a small group out as groups of their own made them the latest trees (2.734 ns against 2.600 ns). The bound is 1,000 um, which no partition register reaches.
- Moving a leaf buffer that the tree builder left over 200 um from its registers moved three in the partition.

Run 24 is the partition of the current scripts, built with ``make build/flow/corr_top/cts.odb THREADS=5`` and judged with ``make clock-tree-stage-partition``:

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage
     - Run 14
     - Run 24
   * - Insertion from the pin, slow
     - 2.393 to 2.574 ns
     - 2.393 to 2.580 ns
   * - Skew, slow
     - 0.181 ns
     - 0.187 ns
   * - Insertion from the pin, fast
     - 1.072 to 1.222 ns
     - 1.072 to 1.222 ns
   * - Skew, fast
     - 0.150 ns
     - 0.150 ns
   * - Setup WNS before and after repair
     - +0.23 ns, +0.01 ns
     - +0.23 ns, +0.01 ns
   * - Hold buffers
     - 2,297
     - 2,297
   * - Worst register clock pin slew, slow
     - 0.138 ns
     - 0.138 ns

Not run yet: sign-off of this tree, and idle and full-load power on it.
