Top clock tree and first global route
======================================

These runs built the clock trees of ``corr_top`` on the placed top, with the views of the routed partition (``corr_partition_slow.lib``, ``_typ.lib`` and ``_fast.lib``), using ``make build/flow/corr_top/final.gds`` on 10 threads.
Figures are OpenROAD's own after the clock tree stage, with placement parasitics, at the slow and fast corners.

Where the tree puts the top registers
-------------------------------------

The partition model gives a clock tree path of 3.20 to 4.35 ns at the slow corner, and the tree builder balances the top's own ``clk_core`` registers against it.
The trunk reaches the partition clock pins at 1.7 to 2.6 ns, and the top registers come out at a mean of 5.96 ns:

.. code-block:: text

   Clock clk_core
      6.39 source latency cfg_addr[1]$_DFFE_PN0P_/CLK ^
     -1.68 target latency u_partition_1/clk_core ^

With a placement-stage partition model (no tree inside, clock tree path 9.9 ns) an earlier trial had put them at 12.3 ns, so the top tree must be built from the routed partition's views.
Either way the insertion to a partition register is well over the 5.1 ns cap. This is open.

``clk_axi`` balance (DR-10)
---------------------------

The tree builder balances each clock alone, and ``clk_axi`` came out at a mean of 0.56 ns against 5.96 ns for the top's ``clk_core`` registers.
The single-cycle paths between the two clocks then failed by up to 4.8 ns:

.. code-block:: text

   u_reset_core.u_request.u_second (clk_core) to forward_wdata[0] (clk_axi)   -4.80 ns setup
   cfg_addr[4] (clk_axi to clk_core, fast corner)                              -2.45 ns hold

``flow/balance_axi.tcl`` then put ``sg13g2_dlygate4sd3_1`` cells in series at the ``clk_axi`` root until the mean arrival of its registers reached that of the top's ``clk_core`` registers.
Nine cells took ``clk_axi`` to a mean of 6.18 ns.
A trial on a copy of the tree, before repair, gave these crossing figures. The flow's stage then inserted the same nine cells and reached the same mean (6.184 ns), but its crossing paths were not reported apart:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``clk_core`` to ``clk_axi``, setup, slow
     - -4.21 ns
     - +0.88 ns
   * - ``clk_axi`` to ``clk_core``, setup, slow
     - +6.87 ns
     - +1.25 ns
   * - ``clk_axi`` to ``clk_core``, hold, fast
     - -2.45 ns
     - -0.26 ns
   * - ``clk_core`` to ``clk_axi``, hold, fast
     - 
     - +0.12 ns

After repair in the same stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold buffers
   * - Without the ``clk_axi`` balance
     - -4.80 ns
     - -1,505 ns
     - +0.12 ns
     - 1,023
   * - With it
     - -2.83 ns
     - -378 ns
     - +0.05 ns
     - 377

With the balance, the worst path is ``scan_en`` into the sample FIFO registers (-2.83 ns).
That path exists only in the flow, which leaves ``scan_en`` free so that its net is buffered, and sign-off holds it by case analysis in both modes.
The worst functional paths are in the estimator, ``u_estimator.u_control.held_restart`` to ``fit_delay2[11]`` at -2.31 ns and ``state_req`` to ``state_rdata[12]`` at -2.19 ns, which were +0.13 to +0.34 ns at placement with ideal clocks.
They come from skew between the estimator's gated branch and the ungated registers, and are open.

Global route
------------

The global route of this tree went through five rounds of 30 extra iterations to remove overflow and was stopped after about 95 minutes, still not converged.
The reduction table shows the cost of the track reserve taken from the partition:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       439160        141542          67.77%
   Metal3     Horizontal     565300        271452          51.98%

Every layer up to TopMetal1 is blocked over the four partitions, so all top signals run in the spine, the strip and the two 26.46 um channels, and the reserve of 0.65 on Metal2 and 0.5 on Metal3 that suited the partition leaves the channels short of tracks.
The next run will take the top's own adjustments, read from the congestion map of this run. Detailed routing, GDS and the top's sign-off run were not reached in this pass.

Designed trunk (runs 21 to 24)
------------------------------

These runs built the top's trees with ``flow/clock_trunk.tcl`` (physical design notes, section Clock tree plan) on the routed partition of the designed tree, with ``make build/flow/corr_top/cts.odb THREADS=5``, and judged them with ``make clock-tree-stage`` on both levels' ``cts.odb`` with placement parasitics.
The top's placement is that of the same make run, on the pins of run 13.

Cause
^^^^^

The tree builder balanced the top's registers against the partitions' clock tree path of 3.20 to 4.35 ns, put ``clk_axi`` behind nine delay cells and hung ``u_epoch_path.sample_sent`` on a trunk net (433.69 ps of clock slew at typical in run 13).
With two gates in series the partition's model now gives 2.483 ns (late, slow).

Trials on run 13's placement
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Before the make runs the script was tried on run 13's placed top:

- With the top's registers reached from the tap and back up the spine, they came out at 5.84 ns (late, slow), and every partition was padded to it. A junction on the trunk where it passes the centre of the top's entries took the latest tree to 4.48 ns.
- Levels of eight instead of four in the top's trees and trees of eight entries or fewer driven from their source took it to 4.02 ns, with the partitions at 4.00 ns.

Runs
^^^^

- Run 21 gave 3.718 to 3.999 ns at slow and a skew of 0.281 ns, but one register of the reset control hung on a leaf buffer 1.3 mm away. ``sample_sent`` was on a leaf net of five registers (0.054 ns of slew at slow).

  .. code-block:: text

     u_reset_core.g_hold\[10\].u_hold.u_second net clknet_1_0_1_clock_ungated_net27990
       driver clkbuf_1_0_1_clock_ungated_net27990 sg13g2_buf_8 loads 6 at 1805280 582120 driver at 1827840 1848420
     worst register clock pin slew 0.569946 at u_reset_core.g_hold[10].u_hold.u_second/CLK

- Run 22 split every small group that spanned over 1,000 um. The top then had 535 leaf trees and 1,677 balancing buffers, and 16 registers were left on their group buffers, where the tree builder builds nothing for a single sink. The script's own leaf check stopped the stage:

  .. code-block:: text

     Error: cts.tcl, 13 16 clock sinks are not on a leaf buffer of at most 8 loads

- Run 23 split leaf buffers whose registers lay over 800 um apart instead. The reset pair then came out last (skew 0.582 ns), and ``det_floor[12]`` sat with four other registers on a leaf buffer 1 mm away (0.366 ns of slew).
- Run 24 takes registers over 1,000 um from the median of a small group out as groups of their own (the reset synchronizer copies stand in pairs near the partitions), and moves a leaf buffer left over 200 um from its registers to them (105 at the top, 3 in the partition).

Figures
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Run 13, routed
     - Run 21, tree stage
     - Run 24, tree stage
   * - Insertion, slow
     - 5.30 to 6.65
     - 3.718 to 3.999
     - 3.687 to 4.172
   * - Skew, slow
     - 1.350
     - 0.281
     - 0.485
   * - Insertion and skew, fast
     - 2.41 to 3.13, 0.712
     - 1.654 to 2.014, 0.360
     - 1.667 to 2.037, 0.370
   * - ``clk_axi`` from the top's ``clk_core`` mean, slow and fast
     - 0.720, 0.445
     - 0.091, 0.101
     - 0.105, 0.096
   * - Worst register clock pin slew
     - 0.434 (typical)
     - 0.570 (slow)
     - 0.184 (slow)
   * - Setup WNS before and after repair
     - 
     - -2.67, -0.91
     - -2.67, -0.92 (TNS -71.0)
   * - Hold buffers
     - 
     - 3,198
     - 3,227
   * - Balancing buffers at the top
     - 
     - 706
     - 763

The four partition pins are reached within 3 ps of each other, at 1.33 ns from the port at slow.
The worst setup paths are the estimator's (run record "Top outline and global route", section Sign-off (run 13)), which this run did not change.

Not run: the routing of these trees, their extraction and sign-off, the clock slew at typical, and idle and full-load power. The placement estimate gives the trunks the same wire as every clock net, so the trunk on TopMetal1 will be faster once routed, and the balance must be judged again on the routed top.

Late reset register (run 30)
----------------------------

Run 28's routed top failed the project's clock-tree check on skew alone, 0.935 ns at slow over 38,205 ``clk_core`` registers.
One register was late, ``u_reset_core.u_request.u_first`` at 4.704 ns, and every other register of both levels lay between 3.769 and 4.079 ns.
Its clock path on run 28's final database (``report_checks``, slow, ``final_slow.spef``):

.. code-block:: text

   clock_ungated26657/X (buf_16)            3.582
   clkbuf_0_clock_ungated_net26649/X        3.717   fanout 2
   clkbuf_1_1_0_clock_ungated_net26649/X    3.914   fanout 1
   clkbuf_1_1_1_clock_ungated_net26649/X    4.244   fanout 5, 0.471 pF, slew 0.364
   clock_repeater26757/X (buf_16)           4.748   0.158 pF
   clock_branch26756/X (buf_16)             4.939
   u_reset_core.u_request.u_first/CLK       4.939

Cause
^^^^^

The register belongs to ``ungated_11``, one of the parts into which the top's ungated registers are split by place.
The part holds eleven registers in a column along the east side of the spine, 1,523 um long.
They are ``u_estimator.dump_seen_slot[6]`` and ``[7]`` at y = 550 um, three reset synchronizer pairs (``g_hold[1]``, ``g_hold[10]`` and ``u_request``) near the die centre at y = 1,060 to 1,130 um, and ``g_hold[8]`` and ``u_register_block.cfg_select[4]`` at y = 1,816 to 2,058 um.
A part of 32 registers or fewer was not split further, and only registers over 1,000 um from its median stood apart.
The farthest one here lay 994 um from it.
The tree builder split the eleven by count into six and five, and the leaf buffer of the five (at y = 1,718 um) got the request pair 590 um below it with three registers above it.
``build_leaf_trees`` found those loads 940 um apart and added a level below the leaf, so the pair came one repeater and one branch buffer after the rest of its part.
The balancing brings every part up to the latest one and never speeds a part up, so the pair stayed late.
At the tree stage such a pair stands only about 0.07 ns above the next register (4.096 against 4.027 ns in run 30 below).
Routed, the leaf net carried 0.471 pF at 0.364 ns of slew, and ``u_request.u_first`` stood 0.63 ns above the next register.

A clean-checkout build of commit 0954888 placed the top a little differently.
There the same part and the same kind of leaf took the ``g_hold[1]`` pair instead, while ``u_request`` sat on the other leaf:

.. code-block:: text

   leaf trees: 255, tree builder buffers split for more than 8 loads: 8, for loads over 800.0 um apart: 1, moved to loads over 200.0 um away: 10
   clock unit ungated_11: 11 sinks, arrival 3.966 to 4.301 ns, mean 4.094 ns

Fix
^^^

``split_loads`` now gathers the registers of a small part into clusters, each register within 500 um (the group span) of another of its cluster, and every cluster of fewer than eight registers becomes a part of its own.
The part above becomes three (2, 6 and 3 registers), and two more parts of the top each lose a small cluster (the pair ``overflow`` and ``u_epoch_path.underflow``, and on ``clk_sample`` three registers of ``u_reset_sample``).
A cluster of eight or more stays in its part, because the tree builder gives it leaf buffers of its own.
The partition has one such cluster, eight root-clock registers about 800 um from the other 24 of their part, and the fix leaves it alone.

Run
^^^

Run 30 copied that build (both levels placed, the partition routed with its views, the top through its tree stage) and ran ``make clock-tree-stage THREADS=6`` on it.
With the fix, ``make build/flow/corr_partition/cts.odb THREADS=6`` rebuilt the partition's tree stage, whose ``cts.odb`` equals the copied one byte for byte, and ``make clock-tree-stage-partition`` gave the same figures as before.
``make build/flow/corr_top/cts.odb THREADS=6``, with the partition's route, final database and views held by ``-o`` because its tree had not changed, then rebuilt the top's tree stage, and ``make clock-tree-stage`` ran again:

.. code-block:: text

   leaf trees: 259, tree builder buffers split for more than 8 loads: 8, for loads over 800.0 um apart: 0, moved to loads over 200.0 um away: 10
   CLOCK slow clk_core registers: 38205, insertion 3.775 to 4.024 ns, skew 0.249 ns
   CLOCK slow clk_core latest register: u_partition_3/gen_channel[4].u_channel.enable$_DFFE_PN0P_/CLK
   CLOCK slow clk_axi against the top clk_core mean of 3.865 ns: at most 0.073 ns apart

Run 28's figures come from the check on its routed layout with sign-off's parasitics, and run 30's from the tree-stage check (placement parasitics) and the stage's log, in ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28, routed
     - Run 30, before
     - Run 30, after
   * - Every ``clk_core`` register, slow
     - 3.769 to 4.704
     - 3.778 to 4.096
     - 3.775 to 4.024
   * - Skew, slow
     - 0.935
     - 0.319
     - 0.249
   * - The top's own registers, slow
     - 3.769 to 4.704
     - 3.778 to 4.096
     - 3.775 to 3.976
   * - Latest register, slow
     - ``u_reset_core.u_request.u_first``
     - ``u_reset_core.g_hold[1].u_hold.u_second``
     - ``u_partition_3/gen_channel[4].u_channel.enable``
   * - ``u_request.u_first`` and ``g_hold[1].u_hold.u_second``, slow
     - 4.704 and within 4.079
     - 3.779 and 4.096
     - 3.837 and 3.842
   * - Every ``clk_core`` register, fast
     - 1.609 to 2.109
     - 1.684 to 1.999
     - 1.694 to 1.996
   * - Skew, fast
     - 0.499
     - 0.315
     - 0.302
   * - Latest register, fast
     - 
     - ``u_partition_3/gen_channel[4].u_channel.u_bank.ring[442]``
     - the same
   * - ``clk_axi`` from the top's ``clk_core`` mean, slow and fast
     - 0.149, 0.035
     - 0.050, 0.113
     - 0.073, 0.110
   * - Worst clock pin slew of the top's registers, slow
     - 
     - 0.147 (``overflow``)
     - 0.130
   * - Pad buffers, hold buffers
     - 
     - 497, 628
     - 443, 547
   * - Setup WNS before and after repair
     - 
     - -0.65, +0.11
     - -0.67, +0.02

The eleven registers of the old part lay between 3.778 and 4.096 ns at slow before the fix and lie between 3.808 and 3.902 ns after it.
The latest register of both levels is now a partition register at both corners.
The clock pin slews and the single registers come from an STA session on the netlist and parasitics of the check.

Not run: the route of this tree, its extraction, sign-off and the routed check, which need a full top run.
The partition's tree stage misses its 2.60 ns share of the insertion at slow (2.710 ns, ``gen_channel[4].u_channel.enable``) and its 1.25 ns at fast (1.293 ns), before and after the fix alike.
Any change to ``flow/clock_tree.tcl`` reruns the partition from its tree stage in a full build.
Its databases should then come out as before, and the top's tree stage reads the same views.
