Physical design
===============

The block is built in two levels on IHP SG13G2.
One hardened ``corr_partition`` layout is placed four times around a vertical estimator spine in ``corr_top``, and a north strip across the full width holds the register bus, the tracker and the two 256x64 macros.
The flow is our own Yosys and OpenROAD Tcl in ``flow/``, one script for each stage with a database saved after each, driven by ``make``.
All sizes below follow from the current netlists, and the floorplan scripts derive them again whenever the netlist changes.
As-built figures are those of the last layout that passed sign-off, run 52, unless another run is named. The current design adds the restart-sum change in ``estimator_control`` (commit fb2fcd8) and the wider trim stage (commit 5aa5e56); with the partition's views bounded (section Partition view bounds) its layout is run 59, whose status and figures stand in the README and the run records. Run 52 added the top's trim stage to run 51's build, so the partition and every top stage before the trim are run 51's.

Partition floorplan
-------------------

In its own frame the partition has the spine to the east and the west channel to the north.
The other three copies are mirrored or turned, so that the spine-facing edge and the inner (north-east) corner always meet the die centre.

- The two ``RM_IHPSG13_1P_256x48_c2_bm_bist`` macros (596.48 x 118.78 um each) sit side by side on the south (outer) edge, mirrored about x (``MX``) so that their pins face north.
- The band of about 150 um above them holds the dump writer and the arbiter. The read data registers stand in a fence along the macro pins (see Placement settings).
- The macro row starts at the west end. The south-east corner stays free for the arbiter next to the ``mem_*`` pins and for the test pins.
- The five channels fill the rest of the core. Placement runs at a target density of 0.60, close to the utilization, so that the channel region is spread evenly instead of packed against the pins.
- No row lies under a macro, and rows are cut 4.80 um (x) and 3.78 um (y) around each macro.

Every pin is on the east (spine-facing) edge, on Metal3:

.. list-table::
   :header-rows: 1

   * - Ports
     - Position on the east edge
     - Partner in the top
   * - ``sample_*``, ``cfg_*``
     - top 250 um, near the inner corner
     - sample fan-out at the spine centre, register block in the north strip
   * - ``mem_*``, ``dump_*``
     - writer band, 5 to 150 um above the macros
     - estimator in the spine, register window
   * - ``clk_core``, ``rst_core_n``
     - middle of the edge, within 10 um
     - clock and reset trunks in the spine
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - below the writer band, beside the macros
     - test ports at the south end of the spine

Pins stand at least two tracks (0.84 um) apart.
The clock root's non-default rule asks for 0.42 um of spacing on Metal2 to Metal5, and ``clk_core`` is 0.64 um from its neighbour ``rst_core_n`` (edge to edge), so the rule holds at the partition pin.

Partition outline
^^^^^^^^^^^^^^^^^

We size the core for 52% starting utilization.
Starting utilization is the standard-cell area of the scan-inserted netlist plus the macro area, over the core area, before any repair or clock tree.
The floorplan script measures the cell area after removing the ABC buffers and adds the growth of every flop to its scan version (``sg13g2_dfrbpq_1`` 48.99 um2 to ``sg13g2_sdfrbpq_1`` 63.50 um2).
The core keeps the 1,360 : 1,105 shape of the first plan, its width is rounded up to whole sites (0.48 um) and its height to whole rows (3.78 um), and the die adds 4.80 um at the sides and 3.78 um at the top and bottom.

For the netlist of run 51 (``CHANNELS`` = 5):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after synthesis, without buffers
     - 23,332 (7,748 flops)
   * - Cell area after the scan swap
     - 635,675 um2
   * - Macro area
     - 141,700 um2
   * - Core area at 52%
     - (635,675 + 141,700) / 0.52 = 1,494,952 um2
   * - Core
     - 1,356.48 x 1,103.76 um
   * - Die
     - 1,366.08 x 1,111.32 um
   * - Starting utilization, measured
     - 51.92%

The first plan assumed 8,300 flops and 8,200 other cells, or 0.62 mm2, in 1,360 x 1,105 um.
At five channels the netlist has 7% fewer flops and about 90% more other cells, and the scan-inserted cell area is 0.64 mm2, so the outline stays within 1% of the planned 1,360 x 1,105 um.

Top floorplan
-------------

The die is a 1.2 : 1 rectangle.
The partitions sit 2x2 with their instance names and orientations fixed:

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Orientation
   * - ``u_partition_0``
     - north-west
     - ``MX``
   * - ``u_partition_1``
     - north-east
     - ``R180``
   * - ``u_partition_2``
     - south-west
     - ``R0``
   * - ``u_partition_3``
     - south-east
     - ``MY``

- The west channel (between NW and SW) and the east channel (between NE and SE) are 26.46 um tall, seven rows. They are blocked during global placement, and the cells that global placement still leaves in them are legalized out into the spine before the blockages are opened for repeaters. In run 35 five ``result_data`` registers stayed in the east channel beside their ports, where the clock tree reached them only round partition 1 (4 ns of insertion at global route); with the legalization first (run 37) they moved into the spine and the global route's worst hold was +0.080 ns at slow.
- The first 60 um of each channel from the spine (the mouth) has no rows. Nets that join a north and a south partition pin (``cfg_*``, ``sample_*``) got their repeater halfway between the two pins, which is the channel mouth, and the stubs of those repeaters took the tracks that the 67 result nets need there. Without rows in the mouth the repeaters stay in the spine.
- The spine runs between the west and east partitions from the south edge to the strip.
- The strip spans the full width above the north partitions. The two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros (784.48 x 118.78 um) stand against the north edge in ``R0`` with their pins facing south into the strip logic. They stand either side of the spine, so the register bus comes down between them from the north pins.

The outline follows from the partition size.
The spine starts at the 250 um of the first plan and widens in steps of 9.6 um until spine and strip hold the top's own cells and macros at the flow's ``TOP_UTILIZATION`` (40%), and the strip is at least 230 um tall.
The die height is then the width over 1.2, rounded to rows.
The first outline used 52%, as in the partitions. Scan, the clock tree and repair then raised the placer's minimum feasible density to 0.61, and global routing did not converge in the spine (run 10 in the runs table), so the top now starts lower. The specification sets 52% for the partitions only.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top cell area at the floorplan, with the scan flops' growth, without partitions
     - 760,451 um2
   * - Macro area in the strip
     - 186,361 um2
   * - Spine width
     - 470.40 um
   * - Strip height
     - 423.36 um
   * - Die
     - 3,202.56 x 2,672.46 um (1.198 : 1)
   * - Starting utilization of spine, strip and channels
     - 38.06%

These figures are those of run 51, whose floorplan run 52 keeps (``floorplan.log`` and ``starting_utilization.txt`` of the top).
The first plan had a spine of 250 um, a strip of 230 um and a die of 2,970 x 2,470 um.

Top pins are placed on Metal2 to Metal5 by interface:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ``sample_*``, ``clk_sample``, ``rst_sample_n``
     - west, within the west channel
   * - ``s_axi_*``, ``epoch_strobe``, ``irq``, ``clk_core``, ``clk_axi``, ``rst_core_n``, ``rst_axi_n``
     - north, within the spine
   * - ``result_*``
     - east, within the east channel
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south, within the spine

The core starts at the die edge, so the south row's VSS rail lies on the edge, and every TopMetal1 strap stacks vias down to it.
Pins on the north and south edges therefore keep 1 um clear of every strap, and the grid stage stops the flow if a port pin overlaps a supply shape on its own layer.

The clock pins are placed first, and every other pin keeps 3 um clear of them, because each clock root carries the tree's non-default rule (0.42 um spacing on Metal2 to Metal5) and a neighbour one track away breaks it.
``clk_core`` and ``clk_axi`` stand on Metal2 in the middle of the two strap gaps either side of the spine centre, at x = 1,621.44 um and 1,583.52 um, where their trunks start down the spine.
``clk_sample`` stands on Metal3 in the middle of the west channel, at y = 1,124.76 um.

Partition port budgets
----------------------

The partition's port delays are its share of a path that starts or ends at a register of the top.
We take them against the mean clock arrival at the port registers, as the top does.
The outside share is the launch register's clock-to-output, the wire through the spine or the strip, and an allowance for the 0.7 ns skew that may stand between a top register and a partition register.

We use these estimates at the slow corner:

- clock-to-output of a scan flop with a repeater load, 0.45 ns
- repeated wire (``sg13g2_buf_4`` every 250 um on Metal4 or Metal5), 0.6 ns per mm
- setup of the capturing flop, 0.15 ns

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Route in the top
     - Outside share
     - Budget (max, min)
   * - ``sample_*``
     - in
     - fan-out register at the spine centre, up to 0.4 mm
     - 0.45 + 0.25 + 0.7 = 1.4 ns
     - 1.5, 0 ns
   * - ``cfg_*``
     - in
     - register block in the north strip, up to 1.4 mm
     - 0.45 + 0.85 + 0.7 = 2.0 ns
     - 2.5, 0 ns
   * - ``cfg_req``
     - in
     - decoded in the top from the epoch path's blackout count, to the farthest partition
     - 4.0 ns measured (flat timing of run 41)
     - 4.5, 0 ns
   * - ``cfg_*``
     - out
     - to the register block
     - 0.85 + 0.15 + 0.7 = 1.7 ns
     - 2.5, 0 ns
   * - ``mem_*``
     - in
     - estimator in the spine and register window in the strip, up to 1.5 mm
     - 0.45 + 0.9 + 0.7 = 2.05 ns
     - 2.5, 0 ns
   * - ``mem_*``
     - out
     - same
     - 0.9 + 0.15 + 0.7 = 1.75 ns
     - 2.5, 0 ns
   * - ``dump_*``
     - out
     - estimator in the spine, up to 1.0 mm
     - 0.6 + 0.15 + 0.7 = 1.45 ns
     - 2.2, 0 ns
   * - ``rst_core_n``
     - in
     - top reset synchronizer
     - bounded as an asynchronous input
     - ``set_max_delay`` 5.0 ns inside

The estimate for ``cfg_*`` does not hold for ``cfg_req``.
The top decodes it from the epoch path's blackout count in the cycle after the take and drives it to all four partitions, and it reaches the farthest partition's pin about 4.0 ns after the mean clock arrival at the partition's registers.
Inside the partition it enables the root gate's enable flop (``root_open``) through the request logic.
``cfg_req`` therefore has a budget of its own, that arrival and 0.5 ns for the top's layout to move, so that the partition's repair keeps its side of the path short.
The top's side of the same path is held by the bounds of the partition's views (section Partition view bounds).

In shift mode the scan ports get 10 ns of the 40 ns tester period, and the functional ports 2.5 ns.
These budgets are not locked and must be given as ``[[timing.port]]`` entries of the partition's sign-off configuration.

Constraints
-----------

Each level has one SDC for each mode: ``flow/corr_partition_func.sdc``, ``flow/corr_partition_shift.sdc``, ``flow/corr_top_func.sdc`` and ``flow/corr_top_shift.sdc``.
The sky130 reference reads the top's two files, which pick its own port driver and derate its typical-only memories by 10%.

- ``clk_core`` 7.35 ns, ``clk_axi`` 14.70 ns and ``clk_sample`` 29.41 ns are created on their ports. ``clk_core`` and ``clk_axi`` both start at time zero, so every path between them is a single-cycle path.
- Uncertainty is 0.22 ns for setup and 0.05 ns for hold. Cells and nets are derated 5% early and late.
- Port delays count from ``at_mean_arrival`` of the port's clock, with ``sg13g2_buf_4`` drivers and 20 fF loads.
- The only paths between ``clk_sample`` and ``clk_core`` are the sample FIFO's. They are bounded by ``set_max_delay -ignore_clock_latency`` at one ``clk_core`` period in each direction, and their hold checks are removed. No clock group is declared.
- Reset ports are asynchronous inputs with a zero input delay, a ``set_max_delay`` bound and no hold check.
- ``func`` holds ``test_mode`` and ``scan_en`` at 0. ``shift`` runs every clock at 40 ns, holds both at 1 and holds the reset ports inactive.

The flow optimizes against the ``func`` file.

Clock tree plan
---------------

``clk_core`` enters at the north edge over the spine.
The top carries it down the spine on a buffered trunk to a tap halfway between the north and the south partition pins, and from the tap four equal branches run to the partition clock pins at the middle of each partition's spine-facing edge.
The top's own registers are reached from a junction on the trunk, where it passes the centre of the top's root gates and register groups, by trees of their own built to the insertion of the partition registers.
Inside a partition the root gate and its enable flop stand beside the pin, the root gate drives one buffer, and a balanced tree of our own reaches the leaf gates.
Every register group has a leaf tree from the tree builder, and the ungated registers are built to the same insertion from a buffer beside the pin.
No clock net carries more than eight loads, because the sg13g2 Liberty limits every net to a fan-out of 8, and every register and memory hangs on a leaf buffer.

Lengths
^^^^^^^

The lengths follow from the outline of run 11 (die 3,202.56 x 2,672.46 um, partitions 1,366.08 x 1,111.32 um, spine 470.40 um, channels 26.46 um):

- The partition pins lie 555 um from the outer edge of their partition, so the north pins are at y = 1,693.9 um and the south pins at y = 555.2 um. The tap sits halfway between them, at y = 1,124.6 um in the channel row, on the spine's centre line (x = 1,601.3 um).
- The ``clk_core`` port at 0.6 of the spine width (x = 1,648.3 um) lies 2,672.5 - 1,124.6 + 47 = 1,595 um from the tap.
- Each branch runs 569 um along the spine and 235 um across it to the partition edge, 804 um in all.
- Inside the partition the leaf gates stand at the centres of their register groups, up to about 950 um from the pin. A group spans up to 1,340 x 400 um, so wide groups are built in parts of at most 500 um (half perimeter), each with a leaf tree of its own.

Budget
^^^^^^

We estimate each segment from the Liberty tables and the flow's clock wire (2.49 ohm and 0.145 fF per um), with a buffer every 400 um on the trunks.
Insertion is the mean of the early and the late arrival, so the 5% derates do not count.

.. list-table::
   :header-rows: 1

   * - Segment
     - Built as
     - Slow (ns)
     - Fast (ns)
   * - Port to the trunk tap
     - 1.6 mm, ``sg13g2_buf_16`` every 400 um, TopMetal1
     - 1.00
     - 0.60
   * - Tap to each partition pin
     - 0.8 mm, two ``sg13g2_buf_16``, TopMetal1 along the spine and Metal5 across it
     - 0.45
     - 0.30
   * - Pin to the root gate
     - under 20 um
     - 0.05
     - 0.03
   * - Root gate
     - ``sg13g2_slgcp_1`` driving one buffer
     - 0.25
     - 0.15
   * - Below the root gate to a leaf gate
     - trunk to the centre of the leaf gates, levels of four, balancing buffers
     - 1.05
     - 0.50
   * - Leaf gate
     - ``sg13g2_slgcp_1`` driving one buffer
     - 0.25
     - 0.12
   * - Leaf wire
     - part buffers and the tree builder's trees, clusters of 8 within 60 um
     - 1.00
     - 0.45
   * - Partition register from its pin
     - 
     - 2.60
     - 1.25
   * - Partition register from the port
     - 
     - 4.05
     - 2.15
   * - Top's own registers
     - trees from a junction on the trunk, built to the partition registers
     - 4.05 +/- 0.15
     - 2.15 +/- 0.10

Run 52 measured the routed trees with ``make clock-tree``, over both levels with extracted parasitics, in ns:

.. list-table::
   :header-rows: 1

   * - Registers
     - Budget, slow
     - Run 52, slow
     - Budget, fast
     - Run 52, fast
   * - Partition registers from the port
     - 4.05
     - 3.619 to 3.958
     - 2.15
     - 1.586 to 1.726
   * - Top's own registers
     - 4.05 +/- 0.15
     - 3.705 to 4.211, mean 3.872
     - 2.15 +/- 0.10
     - 1.589 to 1.839, mean 1.659
   * - Every ``clk_core`` register, skew
     - 0.5 (aim)
     - 0.592
     - 
     - 0.252
   * - ``clk_axi`` from the top's ``clk_core`` mean
     - 0.7
     - 0.171
     - 0.7
     - 0.046

Every partition register arrives before its budget at both corners, and the registers of the four partitions lie within 0.34 ns of each other at slow.
The top's own registers spread wider. At slow the earliest of them arrive 0.195 ns ahead of the budget's band and the latest 0.011 ns after it.
The latest register of both levels is one of the top's (``part_sample_epoch``), and the skew of 0.592 ns at slow is over the 0.5 ns aim below but within the specification's 0.7 ns.

The aim is at most 4.6 ns of insertion and 0.5 ns of skew at the slow corner over every ``clk_core`` register of both levels, which leaves 0.5 ns and 0.2 ns under the specification's 5.1 ns and 0.7 ns.
The 4.05 ns leaves 0.55 ns for routing and for the difference between the estimate and the extracted wire.
The skew is shared as follows:

- 0.15 ns inside a leaf tree
- 0.10 ns between the leaf trees after balancing, one balancing buffer
- 0.05 ns between the four partitions, on equal branches
- 0.15 ns between the top's own registers and the partitions
- 0.05 ns for routing

At the clock tree stage each partition register must therefore lie within 2.60 ns of the pin at slow and 1.25 ns at fast, the sums of the segments above, and all of them within 0.25 ns of each other, the share of the leaf trees and their balancing.
Every register on a port path is in one of these groups, so the partition's port registers stay within sign-off's 500 ps of their mean at every corner.

Partition tree
^^^^^^^^^^^^^^

``flow/clock_partition.tcl`` finds the clock pin, the root gate (the only clock gate on the pin), the flop that drives its enable and the leaf gates (the clock gates on the root clock) by query, and stops if a leaf gate drives a third gate.

- The root gate stands 10 um inside the pin, and its enable flop and the flop's inverter beside it.
- Each leaf gate stands at the centre of its registers. A leaf gate drives one buffer, the first buffer of its leaf tree or, for a group in parts, a buffer that feeds the part buffers through levels of four.
- The registers and memories on the root clock, and the ungated registers, are split by place into groups of their own, each starting at a buffer that stands in place of a gate.
- The root gate drives one buffer beside it. A trunk runs from there to a buffer at the centre of the leaf gates and group buffers, and levels of four then split them by place until a buffer drives at most eight. Wires longer than 400 um get a repeater. The ungated groups are reached the same way from a buffer beside the pin, so the pin carries two loads, both within 10 um.
- The tree builder (``clock_tree_synthesis -clk_nets``) builds a tree on each group or part, with clusters of at most 8 sinks within 60 um. A buffer that it leaves with more than eight loads is split in four by place, a leaf buffer whose registers lie over 800 um apart likewise, and a leaf buffer left over 200 um from its registers is moved to them.
- The registers of a small part (32 or fewer) are gathered into clusters, each register within 500 um of another of its cluster, and every cluster of fewer than eight registers forms a part of its own, so that no register shares a leaf buffer with registers across the die. A cluster of eight or more gets leaf buffers of its own from the tree builder and stays in its part. At the top the small clusters are mostly copies of the reset synchronizer, which stand in pairs along the spine.
- The script stops if any register or memory is on a net with more than eight loads or with a buffer or gate among its loads.
- The trees are balanced at the slow corner with placement parasitics. Each tree is brought to the mean arrival of the latest one by ``sg13g2_buf_4`` buffers, which go in as high up the tree as the earliest tree below allows, so that trees which are early by the same amount share them.

Top trunk and ``clk_axi``
^^^^^^^^^^^^^^^^^^^^^^^^^

The top's grid leaves the spine's upper layers mostly free: TopMetal1 carries a 5 um strap every 37.8 um, and Metal5 carries supply only over the strip macros.
The trunk and its branches therefore run on TopMetal1 along the spine and on Metal5 across it, under a non-default rule of twice the width and twice the spacing (TopMetal1 3.28 um wide and 3.28 um apart, Metal5 0.40 um and 0.42 um).
The top's tree stage reads the partition's timing models, whose clock tree path (the partition's pin-to-register insertion) is added to each partition pin's arrival when the top's own registers are balanced against the partitions.

``clk_axi`` enters at 0.4 of the spine width.
It is built from the same buffer cells, at the same spacing and on the same layers as the ``clk_core`` path to the top's strip registers, and is tapped where its registers sit, so that the two track at every corner.
No delay cell stands at a clock root.
The SRAM clock pins may be clocked early to help their 5.3 to 5.5 ns read path, and the partition's two memories come out about 0.15 ns ahead of its registers.

Power grid
----------

The 2.5% static IR-drop limit is split 1.5% (18 mV at 1.2 V) inside a partition and 1.0% (12 mV) at the top, because the drops of the two levels add.

Partition grid:

- Metal1 rails under every row.
- TopMetal1 straps, 5.0 um wide at a 75.6 um pitch, from edge to edge. They are the partition's supply pins.
- Over each macro, horizontal Metal5 straps 2.2 um wide at a 10.08 um pitch. They cross the macro's upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps above.

Top grid:

- Metal1 rails and TopMetal1 straps (5.0 um at 75.6 um) in the spine, the strip and the channels.
- TopMetal2 straps, 10 um wide at a 60 um pitch, across the whole die. They join the partitions' TopMetal1 pins.
- Metal5 straps over the strip macros, as in the partition.
- The TopMetal2 straps reach the west and east edges, and their ends there are the top's ``VDD`` and ``VSS`` pins. The sign-off configuration gives the same ends as ``power.sources``.

Both levels are checked with ``check_power_grid`` on ``VDD`` and ``VSS`` after placement.
The drop itself is measured by sign-off's ``ir`` check at each level. Run 51 gives 0.070% in the partition against its 1.5% share, and run 52 gives 0.198% at the top against its 1.0%.

Scan chains
-----------

The flow replaces every ``sg13g2_dfrbpq`` flop with ``sg13g2_sdfrbpq`` after the floorplan and before the power grid, because IHP's own ``scan_replace`` crashes once the grid exists.
The scan enable of every scan flop is tied to ``scan_en``.
Reset synchronizer flops are found as the only flops with ``RESET_B`` tied high, because the reset enters them on D. They stay plain flops and out of the chains.

After global placement the flops of each clock domain are stitched by location.
Each chain takes a horizontal band with an equal share of the flops and snakes through it in strips about 20 um tall.
A chain never ends on a synchronizer's first stage (``u_first`` of a ``sync_cell``).

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
   * - Partition
     - ``scan_in[7:0]`` to ``scan_out[7:0]``, all ``clk_core``
     - 969 (965 on chain 7), 7,748 in all
   * - Top
     - chains 0 to 31 through the partitions (partition p, chain c is bit 8p+c)
     - as in the partition
   * - Top
     - chains 32 to 37, ``clk_core`` flops of the top
     - 1,212 (1,209 on chain 37), 7,269 in all, at most 1,500
   * - Top
     - chain 38 ``clk_axi``, chain 39 ``clk_sample``
     - 154 and 91

The lengths are those of the partition of run 51 and the top of run 52.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Database under ``build/flow/LEVEL/``
   * - Synthesis (Yosys, ``read_slang``)
     - ``flow/synth.tcl``
     - ``synth.v``
   * - Floorplan, macros and pins
     - ``flow/floorplan_partition.tcl``, ``flow/floorplan_top.tcl``
     - ``floorplan.odb``
   * - Scan replacement
     - ``flow/scan_replace.tcl``
     - ``scan.odb``
   * - Power grid
     - ``flow/pdn_partition.tcl``, ``flow/pdn_top.tcl``
     - ``pdn.odb``
   * - Global placement, scan stitching, repair and legalization
     - ``flow/place.tcl``
     - ``place.odb``, ``place.png``
   * - Clock tree, setup and hold repair
     - ``flow/cts.tcl``
     - ``cts.odb``
   * - Global route, repair on its parasitics
     - ``flow/groute.tcl``
     - ``groute.odb``
   * - Detailed route, antennas and fill
     - ``flow/droute.tcl``
     - ``route.odb``
   * - Post-route ECO on extracted parasitics, and at the top the fix stage
     - ``flow/extract.tcl``, ``flow/eco.tcl``, ``flow/eco_fix.tcl``
     - ``eco.odb``
   * - Trim at the top: useful skew, slew and clock slew
     - ``flow/extract.tcl``, ``flow/eco_trim.tcl``
     - ``trim.odb``
   * - Hand-off views and timing at three corners
     - ``flow/final.tcl``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
   * - Views of each level, one corner a session
     - ``flow/views.tcl``
     - ``LEVEL.lef``, ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - SDC for the level above, by mode and corner
     - ``flow/interface_sdc.tcl``
     - ``LEVEL_func_slow.sdc`` and the other five

Synthesis keeps equal registers apart, because the RTL copies them on purpose to split a fan-out.
It maps with a delay-oriented ABC script, names every flop after its register, and fails when a flop has no asynchronous reset.
The floorplan removes the ABC buffers, and cell counts are given without them.
The top is synthesized with ``corr_partition`` as a black box and timed by the partition's views.
The sky130 reference is the top and one partition synthesized apart with ``sky130_fd_sc_hd`` and joined, so that each partition stays a module.

Each stage reruns when the content of its inputs changes.
A checksum file beside each database records the scripts, the checkpoint of the stage before and the settings, and it is rewritten only when they differ, so a fresh checkout does not rebuild a current database.

``make ci`` runs the sign-off tool's lock, design and bench checks at every level, with mutants and coverage at both IHP levels, the partition flow through placement, ``scripts/check_floorplan.tcl`` on the placed partition, the same check on a damaged copy (``make check-floorplan-bad``, which must fail), and ``signoff run --early`` at every level.
The place stage fails on an unconstrained endpoint, a constraint that matches nothing, an illegal placement or an unconnected supply pin.

Placement settings
------------------

Both levels are placed by ``flow/place.tcl`` with the same settings, except that the top's setup repair does not buffer:

- Global placement is timing-driven as well as routability-driven. Its virtual repair sizes and buffers the critical nets while the cells are still spread, and the placer keeps that result.
- ``sg13g2_buf_1`` is excluded from repair (``set_dont_use``), so new buffers start at ``sg13g2_buf_2``.
- ``repair_design`` buffers every wire longer than 400 um.
- ``repair_timing -setup`` works to a 0.3 ns setup margin, which is kept for the clock tree and routing. At the top it only sizes, swaps pins and clones (``-skip_buffering``). Its rebuffering strung 40 ``sg13g2_buf_2`` in series on ``u_divide.divisor_1x[1]`` to ``g_lane[2].shifted[4]`` in run 34 (-0.70 ns after the place stage, -0.887 ns after the repair at global route), and no later repair removes buffers. Without it the same placement ended at +0.04 ns, and the repair at global route buffers on the global router's estimates.
- Each tied pin gets a tie cell of its own, 2 um from the pin (``repair_tie_fanout``). Synthesis maps every constant of a level to one tie cell, which drove 218 SRAM pins in the partition at 1.6 ns of slew.
- Every input and output port gets a buffer (``buffer_ports``), and the net between the port and its buffer is marked don't-touch, because hold repair after the clock tree otherwise puts its delay cells in front of the buffer.
- ``test_mode`` is released from case analysis for the port buffers and the electrical repair, and held at 0 again before timing repair. Held, its net is skipped by both, and it reached the clock gates' ``SCE`` pins at 17.5 ns of slew.
- The register that takes each memory output, with the gates of its load enable (up to three cells deep), is fenced into a band along the macro's pin edge that no other cell may enter. The band is one row for the halo and enough whole rows to hold these cells at 60% density. Placed freely, they went up to 330 um toward their loads, and the macro output cannot drive that wire (64 fF limit). The fence is set after global placement, because the placer's timing repair stops on a fenced register (RSZ-2008), and each cell is then moved to the pin that it reads.

Without these, the top missed by 1.34 ns (TNS -537.70 ns) after repair, and the worst paths were made by the repair itself rather than by the logic:

- ``repair_timing`` strung 23 ``sg13g2_buf_1`` rebuffers in series, 0.10 to 0.12 ns each, on ``u_estimator.u_control.held_restart`` to ``fit_delay2[4]`` (-1.34 ns).
- ``repair_design`` built fan-out trees of ``sg13g2_buf_1`` on long wires. On the reset from ``u_reset_core.g_hold[11]`` to ``result_data`` two of them drove 0.39 and 0.31 pF at 1.80 ns each (-0.82 ns recovery).
- x1 gates drove wires across the strip, as on ``u_register_block.cfg_select[2]`` to ``answer_word[11]`` (-1.04 ns):

::

     1    0.12    1.95    5.68 ^ _74400_/Y (sg13g2_a221oi_1)
     1    0.05    1.65    7.33 v _74415_/Y (sg13g2_nand4_1)

We judged each setting on the top's power-grid database.
Runs A and B used the partition views from before the change, and C and D the views of the partition placed with setting A.

.. list-table::
   :header-rows: 1

   * - Run
     - Settings
     - WNS before setup repair
     - WNS, TNS after setup repair
     - Standard cells
     - Place stage
   * - Earlier
     - routability-driven only, default repair
     - -13.19 ns
     - -1.34 ns, -537.70 ns
     - 46,892
     - not recorded
   * - A
     - timing-driven, no ``buf_1``, 400 um wires
     - -0.14 ns
     - 0.00 ns, 0.00 ns
     - 51,843
     - 326 s
   * - B
     - A with 60% slew and 50% capacitance margins in ``repair_design``
     - -0.14 ns
     - 0.00 ns, 0.00 ns
     - 52,004
     - 470 s
   * - C
     - A without timing-driven placement
     - -5.02 ns
     - -0.72 ns, -15.51 ns
     - 50,608
     - 572 s
   * - D
     - A with a 0.3 ns setup margin
     - -0.08 ns
     - +0.13 ns, 0.00 ns
     - 51,621
     - 337 s

Timing-driven placement gives most of the gain, and the rest comes from the buffer and wire settings.
The margins of B changed nothing and cost 161 cells, so they are not used.
We kept D.
The cells added against the earlier run are mostly buffers that the placer's repair kept, and they add 1.3% to the design area.

Results at placement
--------------------

Timing is at ``slow_1p08V_125C`` with ideal clocks and placement parasitics, after ``repair_design`` and one ``repair_timing -setup`` pass.
The top is timed against the partition's timing model written from its placed database.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells without buffers after synthesis
     - Standard cells placed
     - WNS before setup repair
     - WNS, TNS after setup repair
   * - ``corr_partition``
     - 23,000
     - 26,372
     - +0.43 ns
     - +0.43 ns, 0.00 ns
   * - ``corr_top`` (own cells)
     - 40,564
     - 51,621
     - -0.08 ns
     - +0.13 ns, 0.00 ns

Both levels meet the 7.35 ns period at placement.
The partition keeps 0.43 ns, more than the repair margin, so repair leaves it unchanged.
In the top, only the output path from ``result_data[24]`` to ``scan_out[34]`` stays under the margin, at +0.13 ns, and every other endpoint has at least 0.30 ns.
The paths that missed before now read:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``state_req`` to ``u_estimator.u_control.held_*`` and ``state_rdata``
     - -1.01 ns
     - +0.34 ns
   * - ``u_register_block`` selects to ``answer_word``
     - -1.04 ns
     - +1.11 ns
   * - ``u_reset_core.g_hold[11]`` to ``result_data`` (recovery)
     - -0.82 ns
     - +0.75 ns
   * - ``u_reset_core`` stop level to the sample FIFO read pointer
     - -0.65 ns
     - +2.75 ns

None of them needed an RTL change.
We did not try a wire limit other than 400 um. The resizer warns (RSZ-0065) that it is below the 1,471 um it computes for the least wire delay.

Clock tree stage
----------------

``flow/cts.tcl`` builds the tree of every clock with the slow and the fast corner loaded, by the level's own script: ``flow/clock_partition.tcl`` in the partition and ``flow/clock_trunk.tcl`` at the top (section Clock tree plan).
Both share the steps of ``flow/clock_tree.tcl``: register groups split by place, leaf trees from the tree builder, balanced trees of four to the groups, and balancing at the slow corner.

At the top the script:

- finds the ``clk_core``, ``clk_axi`` and ``clk_sample`` ports, the four partition clock pins and the root gates (the clock gates on ``clk_core``) by query, and places each root gate beside its enable flop, so that the flop drives the enable pin over a short wire;
- groups the top's registers as in a partition (one group for each leaf gate, the root gates' own registers and the ungated registers split by place) and has the tree builder build a leaf tree on each group;
- runs the ``clk_core`` trunk from a buffer below the port to the tap, with a repeater every 400 um, and from the tap one branch to each pair of partition pins;
- starts, at a junction where the trunk passes the centre of the top's root gates and register groups, one tree to the root gates and one to the ungated groups. A route to the tap and back cost the top's registers 0.8 ns, and they sit behind as many gates as the partitions' registers;
- splits the top's trees in eight at each level, because its groups are many and spread over the strip and the spine, and drives a tree of eight entries or fewer from its source;
- runs ``clk_axi`` from a buffer below its port down to the junction row and from there to its register groups, with the same cells and spacing;
- gives every trunk net the double-width rule ``clock_trunk`` on Metal5 and TopMetal1;
- balances the top's ``clk_core`` registers, the ``clk_axi`` registers and the partitions, which count as their pin's arrival plus the clock tree path of the partition's slow model.

``clk_sample`` gets a tree of the same kind but is not balanced, because its only paths to ``clk_core`` are the FIFO's, bounded without clock latency.
The delay cells that once stood at the ``clk_axi`` root are gone.

After the tree the SDC is read again, so that every port budget counts from the mean arrival at its registers, and setup (0.2 ns margin) and hold (0.05 ns margin) are repaired at both corners. The top repairs only hold here, because its setup repair on placement estimates put 43 buffers in series on one divider net in run 33, which no later stage removes. Hold is repaired again at global route and in the post-route ECO with margins from their correlation with sign-off, so the tree stage no longer takes the 0.15 ns that cost the partition 2,297 hold buffers. The paths of ``scan_en`` are cut here as in the later repair stages.

``make clock-tree-stage-partition`` judges the partition's tree on ``cts.odb`` with placement parasitics, at the slow and the fast corner, against the partition's share of the budget (``scripts/flat_timing.tcl`` with ``STA_LEVEL=corr_partition``).
``make clock-tree-stage`` runs the flat check of both levels on their ``cts.odb`` in the same way.
Run 24 gave, in ns:

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow
     - Fast
   * - Partition from its pin: ungated (170)
     - 2.404 to 2.534
     - 1.072 to 1.128
   * - Partition from its pin: root clock (128)
     - 2.411 to 2.580
     - 1.107 to 1.208
   * - Partition from its pin: behind a leaf gate (7,450)
     - 2.393 to 2.574
     - 1.073 to 1.222
   * - Partition from its pin: skew
     - 0.187
     - 0.150
   * - Flat: partition registers from the port
     - 3.813 to 4.003
     - 1.821 to 1.975
   * - Flat: the top's own ``clk_core`` registers (7,001)
     - 3.687 to 4.172
     - 1.667 to 2.037
   * - Flat: every ``clk_core`` register, skew
     - 3.687 to 4.172, 0.485
     - 1.667 to 2.037, 0.370
   * - Flat: ``clk_axi`` registers (162), farthest from the top's ``clk_core`` mean
     - 3.883 to 3.930, 0.105
     - 1.708 to 1.748, 0.096
   * - Memories, reported only
     - 3.532 to 3.763
     - 1.623 to 1.852

The partition's figures come from its own ``cts.odb``, and the top is balanced against the clock tree path of the routed partition's slow model (2.482 ns), so the two differ by the routing of the partition.
The worst register clock pin slew is 0.138 ns in the partition and 0.184 ns at the top, both at the slow corner.

Routing stage
-------------

- ``flow/groute.tcl`` places an antenna diode beside every input pin of a hardened block whose abstract carries no antenna values, and beside every gate that such a block output drives. The SRAM abstracts carry their values and need none. It then routes globally with 0.65, 0.5 and 0.15 of the tracks reserved on Metal2, Metal3 and the layers above, repairs slew and load on the routed wires, and repairs setup at the slow corner and hold at both corners on the global-route parasitics. The nets that the repair changed are routed again incrementally.
- ``flow/droute.tcl`` routes in detail from Metal2 to TopMetal1, repairs antennas on the detailed routes in up to three rounds, and places fill (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells).
- ``flow/eco.tcl`` repairs the detailed routes on their extracted parasitics, as described below.
- ``flow/final.tcl`` writes ``final.odb``, ``final.def`` and ``final.v`` before extraction, extracts ``final.spef`` with the platform's RC rules, and reports the slow, typical and fast corners.
- ``flow/gds.py`` reads the DEF with KLayout and fills every placed cell from the kit's GDS (and, at the top, from the partition's ``final.gds``).

The flow leaves ``scan_en`` free in its repair stages.
Case analysis holds it at 0 in the functional SDC, and with it held no repair buffered its 7,748-pin net, on which the antenna checker then stalled.
``test_mode`` is freed only for the electrical repair of the place stage, as above.

An antenna diode placed beside a gate in a memory read fence joins that fence, because legalization otherwise takes it out again, up to 63 um away on the memory's output net.
With ``scan_en`` free, one session of the functional SDC also times the shift paths into the scan inputs, so the repair stages need no second mode.
The port's own paths to the scan enables are cut there (``set_false_path -from``), because both sign-off modes hold it constant, and at the functional period they put 5,306 false setup misses into the top's repair.
Hold in the ``shift`` mode was within 0.1 ps of ``func`` in every sign-off run of the partition, and its setup has more than 27 ns of slack.

Post-route ECO
^^^^^^^^^^^^^^

Both levels go through the same ECO stage between the detailed route and the final stage:

- ``flow/extract.tcl`` extracts ``route.odb`` in a session of its own, because extraction drops the router's patches from the database in memory.
- ``flow/eco.tcl`` reads that SPEF at three corners. The slow corner takes the extracted capacitance 12% up and the fast corner 12% down, as sign-off's maximum and minimum RC corners do, so the ECO's slack before repair equals sign-off's on the same layout.
- Setup is repaired first, then hold in up to three passes, because a pass can stop with a few endpoints left (RSZ-0064). Hold repair covers the removal checks. The resizer estimates each net that it changes from the global router.
- The same RSZ-0074 can stop the first setup repair too: in run 42 a buffering move found a net whose route the router had restored, after an undone move, from guides that no longer reached a resized cell's pin (GRT-0304). When that error stops it, the repair goes on by sizing alone from where it stopped (run 44), and any other error stops the stage. Sizing alone from the start left the result port's load-or-hold select unbuffered and its paths at -0.269 ns (run record *Request budget and clean builds*).
- The setup repair is given ``-max_iterations 100``, meant as a cap on its moves: in runs 44 and 45 its worst slack stopped gaining after 66 moves (-0.080 ns estimated), while the changed cells, whose nets are all routed again, grew from 68 to 210 by the RSZ-0074 stop at move 343. In run 47 the repair's table still counted 196 moves and ended by itself (121 endpoints, 222 cells changed, 467 nets routed again), so the option does not bound that count (453 rows in run 49); what it bounds in this version of the resizer was not found out.
- Every cell whose master, location and orientation are unchanged is locked while the new and resized cells are legalized.
- Every net whose pins changed, or one of whose cells was resized or moved, loses its wires, and so does every net that the detailed router's report still names. Global routing is run again for the guides, and the detailed router routes those nets while the other wires stay. The antenna rounds and the fill of the route stage are then repeated.
- Both global routes of the ECO allow congestion (``-allow_congestion``). The resizer routes each net it changes again, and in the build of release 1.0 (run 29) that reroute stopped the top's ECO with GRT-0232 on overflow in the spine. The detailed router routes the changed nets afresh, and sign-off's DRC judges the result.

The clock nets keep their non-default rule in the ECO, so the clock pins at the top must be spaced for it in the floorplan.

In run 38 the 1,243 nets that the ECO routed again came out a median 0.31 ns slower than its estimate on the endpoints under 0.3 ns, and ``g22_sum[28]`` went from +0.153 ns estimated to -0.770 ns routed (-0.451 ns before the ECO), because the resized driver's net was routed again at 0.243 pF instead of 0.095 pF.
A second round on the rerouted layout cannot use the global router's estimates, whose guides no longer reach every pin (RSZ-0074), and on placement estimates it strung 34 buffers in series in run 31 (run record "Second ECO round"), so the ECO keeps one round.

At the top a fix stage follows the ECO in the same make rule (``flow/eco_fix.tcl``).
It extracts the ECO's database in a session of its own and times it at three corners.
At each step it takes the worst endpoint under a 0.05 ns setup margin and sizes up by one drive strength the cell with the longest stage on that path (its delay and the wire after it), and it keeps the change only if the endpoint gains and hold stays above 0.03 ns.
A resized cell keeps its pin names, so the wires keep their extracted parasitics while it decides.
Where the cell has no larger size, or its larger size does not gain, it gets a buffer next to it (``sg13g2_buf_4`` or ``sg13g2_buf_8``, whichever gains more) that drives its loads.
In runs 44 and 45 the worst stage was an ``sg13g2_o21ai_1``, which has no larger size, driving 97 fF of wire at 1.47 ns of slew (1.23 ns of delay) on the paths into the estimator's multiplier pool.
The resizer drops a net's extracted parasitics when it puts a buffer in, so the stage sets them by hand at each corner: the buffer's output gets the cell's extracted pi model and Elmore delays, since it stands where the cell stood and drives the same wire, and the short net from the cell to the buffer gets 1 fF.
These models are set again after every resize, because the timer drops a reduced model when a cell on the net changes.
A buffer that does not gain is taken out again and the cell's own models are set back.
Nets that the extraction leaves partly unannotated are open, and the ECO's detailed route left two clock trunk nets so in run 39, so they are routed afresh with the nets of the resized cells and the new buffers.
They are found before any change, because a net that a buffer was put on and taken off again has lost its extracted network too.
The resized cells and the new buffers are legalized with every other cell locked, and the antenna rounds and the fill are repeated as in the ECO.

The second pass's input and its result are each timed on their own extraction at three corners (``flow/measure.tcl``), and the result is kept only if its worst setup slack is at least the input's and its worst hold slack is not below the smaller of the input's and the 0.03 ns margin (``flow/keep_better.py``); otherwise the trim stage reads the input.
In run 47 the second pass estimated +0.141 ns, but the net from ``place17579`` (an ``sg13g2_buf_1``) to the resized ``_64033_``, routed again with the cell's other nets, came out at 0.149 pF instead of 0.061 pF, and its result was at -0.387 ns, against +0.037 ns for its input.
The first pass has no such choice yet: in runs 44, 45, 47 and 49 its result measured better than its input.
In run 49, the clean build that passed sign-off, the first pass took the ECO's -0.376 ns to +0.064 ns and the second pass's result, +0.070 ns, was kept; sign-off measured +0.012 ns on that layout.

Trim stage
^^^^^^^^^^

At the top a last stage mends what the fix passes leave (``flow/eco_trim.tcl``), on the fix stage's database and its own extraction:

- Every capture flop still under a 0.03 ns setup margin gets a clock buffer of its own on its leaf net. Of ``sg13g2_buf_1``, ``sg13g2_buf_2`` and the three delay cells ``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1`` it takes the one that leaves the most setup slack into and out of the flop, as long as hold over the design stays at 0.03 ns or more. Such endpoints capture on clock branches that can be several hundred picoseconds earlier than their launch flops' (0.56 and 0.40 ns in run 51), on paths that no sizing or buffering shortened.
- A pin over its slew limit gets a larger driver, one size at a time, until it is under 85% of its limit, as long as hold stays at 0.03 ns or more. Where no size reaches that (a driver without a larger size, or a wire whose own resistance makes the slew), the driver keeps its cell and the pin gets a buffer of its own placed on it, the smallest of ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` that brings the pin under 85% with hold at 0.03 ns or more and setup through the pin at 0.03 ns or more, or no worse than before.
- A register clock pin over 0.13 ns of slew at typical (sign-off's limit is 150 ps) has its leaf split. The sinks more than 300 um from the leaf driver move to a new buffer of the same cell at their centre, driven from the net above the leaf driver's own driver. Where no sink lies that far, the pins over 0.13 ns move instead, unless they are all of the leaf's sinks.

The buffers of the first two kinds are timed in the stage with hand-set parasitics as in the fix stage (the driver keeps its extracted model, the load's Elmore delay moves to the buffer input, and the buffer's output net gets 1 fF). The leaf splits are judged by the final stage's extraction.
The changed cells are legalized with every other cell locked, their nets are routed again, and the antenna rounds and the fill are repeated as in the fix stage.
The detailed router can leave a net in two pieces and report no violation, as it did in run 52 with a clock pad net at the ``clk_core`` port. After the stage's extraction every driver whose net is only partly annotated is therefore routed again (``flow/reroute_open.tcl``), and a second extraction must find no such driver, or the stage fails.

Repair margins
^^^^^^^^^^^^^^

Each repair stage reads its own parasitics, so its slack differs from sign-off's on the routed result.
We compare the two endpoint by endpoint (runs 18 to 20) and set the margins from that difference:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Hold at fast, worst and 99th percentile of the stage's optimism
     - Setup at slow, worst optimism and median
     - Margins (setup, hold)
   * - Global route
     - global-route estimate
     - 0.36, 0.20 ns
     - 0.09, -0.17 ns
     - 0.1, 0.05 ns (setup 0.3 ns at the top)
   * - Post-route ECO
     - extracted, with estimates on the changed nets
     - 0.09, 0.01 ns
     - 0.09, 0.01 ns
     - 0.15, 0.06 ns

The ECO's setup margin covers its worst error.
Its hold margin covers 99% of its endpoints. The worst one, 0.09 ns, was an endpoint that the ECO had lifted well above the margin, and hold after the ECO was 0.046 to 0.047 ns in each of the three runs.
At global route the median endpoint reads setup 0.17 ns worse than sign-off, and a margin of 0.1 ns is enough.
The hold tail at global route is not covered, because it comes from the gated clock branches.
The top's estimator reads the other way.
In run 38 its 322 endpoints under 0.3 ns at both stages lost a median 0.29 ns (tenth percentile 0.65 ns) from the global route to the extracted detailed route, mostly in the multiplier pool, the divider and the Gram sums, so the top's global route repairs setup to a 0.3 ns margin, and the partition keeps 0.1 ns.
Each clock gate drives its branch through a non-default-rule wire, and the global-route estimate gives those nets 1.7 times their extracted capacitance (1.3 to 1.4 times on other nets), so a gated branch reads up to 0.3 ns late.
That hides hold misses from a gated register into the ungated branch (``cfg_rdata``, ``dump_mask``).
The ECO repairs them on extracted parasitics with about 370 cells.

The ECO scales the estimates of the nets that it changes by the same factors as the extracted capacitance, and it swaps no pins.
Without both, a swapped input behind a long net from an ``sg13g2_a221oi_1`` read 0.33 ns better than it routed.
It removes no buffers either, because a merge of two nets stopped the incremental global router at the top (GRT-0013).

Partition views
---------------

Both levels write their abstract and models with ``flow/views.tcl`` on the routed database.
The top is built with the partition's ``corr_partition.lef`` (``write_abstract_lef -bloat_occupied_layers``) and a Liberty model for each corner (``corr_partition_slow.lib``, ``_typ.lib`` and ``_fast.lib``), and the top's own views of the same kind go to chip integration.
Each model is written from the routed level with its SPEF in an OpenROAD session that has only that corner loaded, because with several corners loaded the fast model takes the slow corner's clock-to-output. The SPEF's capacitance is scaled by corner (1.12 slow, 1.0 typical, 0.88 fast) as in the ECO and final stages, and the final stage leaves ``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef`` beside the database.
The session defines its one corner by name, because the scaled SPEF is read for a named corner.
Every clock port gets an ideal edge while the model is written, so that the port's driving cell is not counted into every arc.
The model's input checks are scalars, timed with the level's ``sg13g2_buf_4`` driver at the data inputs, whose delay into the port's net they contain, and none of its arcs carries a derate; the partition's models are therefore bounded before the top reads them (next section).
The top's own models go to chip integration as written (*Integration notes*, section Using the Liberty views).
The flat timing check times the boundary paths on the netlists without the models.
The top's floorplan, and with it every later stage of the top, reruns when the content of the abstract or of a model changes.

Partition view bounds
---------------------

``write_timing_model`` times each arc of the partition's model under one condition: the SDC's ``sg13g2_buf_4`` driver at every data input, an ideal clock edge without slew at ``clk_core``, and no derate.
The top derates only the model's delay arcs, not its check arcs, and its checks at the partition's inputs are scalars, so that the slew with which the top's wire reaches an input and the 5% derate of the partition's own data path and clock tree are lost there.
In the flat timing, where the partition is timed from its netlist, both count.
The top's layout stages, its fix and trim stages and sign-off read the models, so each model is bounded before the top reads it:

- ``flow/views.tcl`` writes the model as ``corr_partition_CORNER.raw.lib``.
- ``flow/view_bounds.tcl``, in an OpenROAD session of its own on the routed partition at that corner, measures the worst slack of each arc, by port and edge, under the written condition and under the worst condition that the top may present, and writes the difference (``corr_partition_CORNER.bounds``).
- ``flow/view_bounds.py`` adds the difference to each arc's values and writes ``corr_partition_CORNER.lib``. It gives every data input a ``max_transition`` of the input slew bound, the clock pin one of the clock slew bound, and every output the ``max_capacitance`` of the cell pin that drives it, so that the top's repair and sign-off hold their wires inside the bounds. It fails on an arc without a bound, a bound without an arc, an output without a driver and any line that it does not understand. ``make view-bounds-test`` runs it on the case in ``tests/cases`` and on eight damaged copies of it.

.. list-table::
   :header-rows: 1

   * - Arcs
     - Bound condition
   * - Input setup
     - 5% derate, 0.5 ns slew at the data input (``VIEW_INPUT_SLEW``), no slew at ``clk_core``
   * - Input hold
     - 5% derate, no slew at the data input, 0.25 ns at ``clk_core`` (``VIEW_CLOCK_SLEW``)
   * - Clock to output
     - no derate (the top derates the arc), 0.25 ns at ``clk_core``
   * - Input to output
     - no derate, 0.5 ns at the data input

The bound conditions have no driving cell, so the driver's delay that the written checks contain is taken out, and the top's own driver is counted once.
A slower clock edge at ``clk_core`` makes the partition's internal clock later, which only helps its input setup checks and hurts its hold checks and clock-to-output arcs, so the setup bound keeps the ideal edge.
A difference below zero is taken as zero.
The clock tree path arcs of the clock pin are left as written.
The clock-to-output arcs are written for the late path only, so the top's hold checks on the partition's outputs read the late clock-to-output with the early derate; the flat timing check times those paths from the netlists.

Constraints for the level above
-------------------------------

A level's own SDC counts its port delays from a register inside the level (``at_mean_arrival``), which the level above cannot see.
``flow/interface_sdc.tcl`` therefore writes an SDC for each mode and corner (``LEVEL_MODE_CORNER.sdc`` beside the database) that the level above reads with the abstract and the model.
It contains:

- the clocks of the level's own SDC, on the same ports
- the mean clock arrival at the level's registers at that corner, as ``set_clock_latency``
- the case analysis of the mode
- the input and output delays of the level's own SDC, without reference pins

The budgets count from that latency, so a register outside that exchanges data with the ports must be clocked with the same latency at every corner.
The file is generated from the constraints as OpenROAD reads them (``write_sdc``), so the budgets are written only once, in the level's own SDC.
Reset ports are asynchronous inputs, bounded inside the level by ``set_max_delay -ignore_clock_latency``, and have no budget in the file.
Clock uncertainty, derates, drivers and loads are left to the level that reads it.

Each partition budget is a share of the 7.35 ns period.
The top's share is its launching or capturing register, the wire through the spine or the strip and the skew allowance, as derived in section Partition port budgets.
The partition keeps the rest, less the 0.22 ns setup uncertainty, for the path between the port and its own register:

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Top's share
     - Budget (max)
     - Partition's register at the port
     - Left in the partition
   * - ``sample_*``
     - in
     - 1.4 ns
     - 1.5 ns
     - input register of the sample fan-out (``u_fanout.input_*``)
     - 5.63 ns
   * - ``cfg_*``
     - in
     - 2.0 ns
     - 2.5 ns
     - request, write and channel registers of the register port, the channels' copies of the register select and write data, and the root gate's enable flop (``root_open``, from ``cfg_req``)
     - 4.63 ns
   * - ``cfg_req``
     - in
     - 4.0 ns
     - 4.5 ns
     - ``root_open`` through the request logic, and the request register of the register port
     - 2.63 ns
   * - ``cfg_*``
     - out
     - 1.7 ns
     - 2.5 ns
     - ``cfg_ack`` and ``cfg_rdata`` registers
     - 4.63 ns
   * - ``mem_*``
     - in
     - 2.05 ns
     - 2.5 ns
     - read request registers of the arbiter (``read_valid``, ``read_estimator``, ``read_address``) and ``root_open``
     - 4.63 ns
   * - ``mem_*``
     - out
     - 1.75 ns
     - 2.5 ns
     - ``mem_*_rvalid`` registers, and the arbiter's read data registers through the bank select (``mem_rdata``)
     - 4.63 ns
   * - ``mem_*_grant``
     - out
     - 2.05 + 1.75 ns
     - 2.5 + 2.5 ns
     - none, because the grant is decoded from ``mem_*_req`` in the same cycle
     - 2.13 ns
   * - ``dump_*``
     - out
     - 1.45 ns
     - 2.2 ns
     - ``dump_done``, ``dump_slot`` and ``dump_mask`` registers of the dump writer
     - 4.93 ns

The test ports, and every port in ``shift``, keep the budgets given in section Partition port budgets.

Top abstract check
------------------

Sign-off checks the partition's abstract at the top (``macros:lef/corr_partition``), but no level of this project reads the top's.
``make lef-corr_top`` runs ``scripts/check_lef.py`` in its place, on ``corr_top.lef`` against the routed ``final.def``:

- the abstract's size equals the die, its origin is the die's lower-left corner, and its class is ``BLOCK``
- every port of the DEF is a pin of the same direction and use, with a shape on the same layer and at the same place as each shape of the DEF pin, and the abstract has no other pin
- on every routing layer that the layout uses (wires, special wires, pins, and the cells and macros placed on it), the area in use is covered by obstructions, apart from the pin shapes

A missing file or section, or one that is cut short, fails the check.
``make lef-corr_top-bad`` runs it on a copy damaged by ``tests/cases/lef_damage_top.awk`` (outline one site narrower, ``result_valid`` one site west, no Metal4 obstruction), which must fail once for each damage, and on a copy without obstructions, which must fail as an incomplete input.
Both targets run in ``make signoff``.

Top view check
--------------

The partition's views are judged by sign-off at the top, but no level of this project reads the top's Liberty views and interface SDC.
``make view-timing`` compares them with the routed top at each corner (``scripts/view_timing.tcl`` and ``scripts/view_compare.py``).
Two OpenSTA sessions read the corner's interface SDC (``corr_top_func_CORNER.sdc``) with 20 fF on every output, propagated clocks and an ideal edge at each clock port, as the views were written:

- the block session times the routed netlist with the partition's model of the same corner and the corner's SPEF (``final_CORNER.spef``), with an ``sg13g2_buf_4`` driving every input
- the view session times a wrapper that holds one ``corr_top`` from ``corr_top_CORNER.lib``, with no driving cell, because the view's input arcs already contain the delay of that driver into the port's net

For every port, capturing clock and check (setup or hold), each session takes the worst slack over all paths through the port.
The constraints are equal on both sides, so a difference in slack is exactly the difference in the port's setup or hold requirement, or in the output's clock-to-output delay.
The check fails when a port is timed on one side only, or when a slack differs by more than 5 ps.

The tolerance follows from how the model is built.
An input's setup and hold arcs are scalars, taken at the same driver, slew and clock edge that the block session uses, so they differ only by the rounding of the Liberty numbers (10 fs).
An output's delay is a table over seven loads, and 20 fF lies between its first two points (1 fF and 46.8 fF), where linear interpolation of a gently curved delay is at most a few picoseconds off.
Run 52 gave at most 0.1 ps at the inputs and 1.3 ps at the outputs, at every corner, over 522 checks (setup and hold at 115 inputs and 146 outputs). Runs 49 and 50 gave up to 1.6 ps at the outputs.
A limit of 5 ps is three times the largest interpolation error seen and still well below any fault that matters, such as a lost arc or a driver counted twice.

Two limits of the view came out of the check and are stated in the integration notes.
The arcs carry no OCV derate, although the level's SDC sets 5% when the view is written, so timing the block side with the derates makes the view up to 0.36 ns optimistic at the outputs and 0.31 ns at the inputs, for setup and hold alike.
Because the input arcs contain the driver's delay, a driving cell on the view's inputs counts it twice, which at the west sample pins (0.45 pF of wire and buffer input) makes setup 0.48 ns pessimistic and hold 0.41 ns optimistic.
Both figures are from run 50 at the slow corner, with ``VIEW_PROBE=derate`` and ``VIEW_PROBE=driver``, which make never sets.
The shift SDCs are not compared, because the view is written in ``func`` only.

``make view-timing-bad`` runs the slow corner on two copies damaged by ``tests/cases/view_damage.py``: one without the setup arc of ``result_ready``, which must fail as a missing check, and one with the clock-to-output delay of ``result_data[51]`` 10 ps later, which must fail as a difference.
Both targets run in ``make signoff``.
