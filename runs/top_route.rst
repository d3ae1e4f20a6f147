Top outline and global route
============================

Runs 10 and 11 of the runs table took ``corr_top`` from the clock tree to a converged global route.
The figures are OpenROAD's, from the placer's and the global router's log lines and from slack with placement or global-route parasitics at the slow and fast corners.
The experiments at global route ran ``global_route`` on a copy of the clock-tree database outside the flow, with the same SDC and corners and without the flow's block antenna diodes and repair.
The flow's stage then repeated the chosen setting.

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
The spine was too full, and the reserve alone did not make it routable.
The outline of the top is now sized at 40% (``TOP_UTILIZATION`` in the flow), and its placement density is 0.55.

Run 11: the wider spine
-----------------------

With 40%, the spine is 470.40 um, the strip 423.36 um and the die 3,202.56 x 2,672.46 um, and the starting utilization of spine, strip and channels is 37.92%.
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
The reserve is now a setting of each level (``GROUTE_ADJUSTMENTS``).
The partition keeps 0.65, 0.5 and 0.15, and the top takes 0.3, 0.3 and 0.1.

Detailed route (run 11)
-----------------------

With ``flow/droute.tcl`` on 12 threads, the first pass went from 35,948 violations to 15,208, 14,412, 689 and 78, and then stayed between 5 and 15 through the 64 iterations of each pass.
Antenna repair took the nets that break the rule from 95 to 3, 1 and 0 in three rounds, each followed by a detailed route of about 20 minutes.
The router's report then named 14 spacing violations on Metal2 at the north edge, all between the ``clk_core`` and ``clk_axi`` pins and their neighbouring ``s_axi_*`` pins:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:s_axi_wdata[2] net:clk_axi
     bbox = (1626.3400, 2671.7400) - (1626.6200, 2672.4600) on Layer Metal2

The clock roots carry the tree's non-default rule (double spacing), which cannot be met beside port pins one track apart.
A routing ECO stage (``flow/eco.tcl``) was added. It reads the router's report, takes the non-default rule off the nets it names, removes their wires and routes them again on the routed database.
It named six nets and took the rule off ``clk_axi`` and ``clk_core``, and its detailed route went from 531 violations to 0 in five iterations, with no antenna violation.
The log of the detailed route was overwritten later by a stopped make run, and the figures above were read from it before that.

Sign-off (run 11)
-----------------

``signoff run signoff/corr_top.toml -j 10 --record`` on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, placement, antenna, equiv, bench, parasitics, corners, grid, coverage, macros, clocks, constrained, exceptions, sdc, power, ir, rtl, mutants
     - pass
   * - size
     - open: 40,626 logic cells against 39,000
   * - structure
     - fail: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant, address bits 1:0 and ``s_axi_wstrb`` unread
   * - crossings
     - fail: 1,553 crossings between ``clk_core`` and ``clk_axi``, and the reset and FIFO crossings, unlisted
   * - electrical
     - fail: 552 pins over their slew limit at slow (worst 11 ns on the ``SCE`` pins of the estimator's record clock gates), 72.69 fF on the shape table read data against 64 fF, 48 unbuffered ports
   * - slack
     - fail: setup -2.028 ns at slow (``state_req`` to ``u_estimator.u_control.held_delay[4]``, 692 of 14,993 endpoints); hold -0.104 ns at fast, -0.008 ns at typical
   * - gatesim
     - fail: the ``idle``, ``axi`` and ``backpressure`` runs from one random start each
   * - routing
     - fail: 20 shorts between VSS and ``scan_in`` pins on Metal2 at the south edge
   * - lvs
     - fail: the same short, and ``corr_partition`` is not signed off
   * - drc
     - not ended when this record was written. A later ``signoff run signoff/corr_top.toml --only drc -j 4`` on the same layout, with the main rules only (18 minutes), failed on 2 markers of ``M2.b`` (Metal2 space 0.21 um) at (1371.99, 0.09) and (1825.59, 0.09) um, the scan pins against the VSS via stacks

Structure and crossings are matters of the specification.
The interface notes ignore address bits 1:0 and the byte strobes and answer only ``OKAY`` or ``SLVERR``, and ``clk_axi`` is ``clk_core`` divided by two with aligned edges.
``signoff/corr_top.toml`` now lists the allowances, ``related_clocks`` and the reset and FIFO crossings, and ``signoff run signoff/corr_top.toml --only structure,crossings`` then passed both (7 of 7 and 8 of 8 items).
The rest stand in ``signoff/pending`` with their figures.

The project's own checks on this layout, with the partition of run 12:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` (both netlists, sign-off's SPEF per corner, both modes)
     - fail: setup -2.028 ns at slow (735 endpoints, TNS -222.9 ns); hold -0.172 ns at fast (278 endpoints, worst inside ``u_partition_0``), -0.074 ns typical, -0.051 ns slow
   * - ``make clock-tree``
     - fail at slow: ``clk_core`` registers 4.683 to 6.224 ns, skew 1.541 ns; ``clk_axi`` 0.387 ns from the top's ``clk_core`` mean (0.175 ns at fast)
   * - ``make idle-power`` steps (final netlists, SPEF)
     - pass: 9.93% (idle 31.75 mW, workload 319.64 mW of standard cells)
   * - ``scripts/utilization.tcl``
     - pass: partition 51.89% at the start, 63.06% final; top 37.92% and 52.59%
   * - ``scripts/scan_shift.py`` on the final netlists
     - pass: 40 chains, 38,208 scan flops, longest 1,163
   * - ``make port-netlist``
     - pass: five bench runs equal cycle for cycle on the sky130 netlist and on the synthesized and final IHP netlists; 38,248 flops on each

The idle power, utilization and scan shift steps were run with their scripts' own command lines, outside make, because make would have started the top's detailed route again (see the Status section of the README).

Run 13: pins off the grid, Metal3 reserve 0.25
----------------------------------------------

Sign-off's routing check on run 11 named 20 shorts, all alike:

.. code-block:: text

   fail shorts: 20 shorts: VSS to scan_in[16] on Metal2 at 1373.775 0.048 um, VSS to scan_in[18] on Metal2 at 1373.330 0.048 um, ...

The core area starts at the die edge, so the south row's VSS rail lies on the edge, and each TopMetal1 strap stacks vias from Metal1 to TopMetal1 onto it (Metal2 pad 1372.0 to 1376.8 um by -0.22 to 0.22 um for the strap at 1371.9 um).
The floorplan had placed the south scan pins (Metal2, 0 to 0.72 um from the edge) before the grid existed, over two of these stacks.
The floorplan now excludes every TopMetal1 strap, widened by 1 um, from pin placement on the south and north edges (``flow/top_straps.tcl``, which the grid stage reads for the strap pitch and offset).
The grid stage then fails if any port pin overlaps a VDD or VSS shape on its own layer.
On run 11's grid database that check named 20 pins (32 ``scan_in`` and 8 ``scan_out`` overlaps), and on run 13's it reports ``port pins clear of the supply shapes``.

The flow's global route of run 13 at run 11's reserve (Metal2 0.3, Metal3 0.3, upper layers 0.1) ended with one overflow after 30 extra iterations:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:net26432
     comment: capacity:0 usage:1 overflow:1
     bbox = (1836.0000, 1137.6000) - (1843.2000, 1144.8000) on Layer -

The gcell is the mouth of the east channel against ``u_partition_1``.
The net runs from a spine buffer to a repeater in the channel, and the channel also carries the 67 result nets to the east edge.
On a copy of the clock-tree database, a shifted gcell origin left the same overflow, while a Metal3 reserve of 0.25 or 0.2 converged in four or five extra iterations with no overflow.
The flow takes 0.25, the smaller change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Pins over a supply shape
     - 20
     - 0
   * - Global route: extra iterations, overflow
     - 12, 0
     - 4, 0
   * - Setup / hold WNS on the global routes, before repair
     - -3.14 / -0.14 ns (trial copy)
     - -3.01 / -0.42 ns
   * - Detailed route, first pass: violations after 64 iterations; antenna nets
     - 5 to 15; 95
     - 3; 105
   * - Antenna nets after each repair round
     - 3, 1, 0
     - 2, 1, 0
   * - Router violations before the ECO
     - 14
     - 14
   * - ECO: nets named; violations in its detailed route
     - 6; 531 to 0 in five iterations
     - 6; 426 to 0 in four iterations, no antenna violation

The router violations left in run 13 are again the clock roots' non-default spacing against the neighbouring ``s_axi_*`` pins at the north edge, reported as Metal2 shorts at the pins (``clk_axi`` against ``s_axi_wdata[9]`` and ``s_axi_wdata[24]``, ``clk_core`` against ``s_axi_araddr[0]`` and a spine net), and the routing ECO stage removed them:

.. code-block:: text

   eco: 6 nets named in build/flow/corr_top/route_drc.rpt: _38205_ clk_axi clk_core {s_axi_araddr[0]} {s_axi_wdata[24]} {s_axi_wdata[9]}
   eco: non-default rule removed from clk_axi
   eco: non-default rule removed from clk_core

The detailed route stage of run 13 took about 4 hours 10 minutes at 8 threads (``make THREADS=8``), about 2 hours of it in the first pass.
Each antenna round runs the router's 64 iterations again, and because the clock-pin violations cannot be removed by the router, each round spends them on the stubborn-tile iterations around those pins (3 to 10 minutes each).
Spacing the clock pins in the floorplan would remove both the ECO's work and most of that time.

Sign-off (run 13)
-----------------

``make THREADS=8 SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record signoff-corr_top`` on the final layout of run 13, with the partition of run 12 (about 20 minutes):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, antenna, bench, placement, structure, crossings, grid, equiv, parasitics, corners, coverage, constrained, exceptions, sdc, macros, power, rtl, ir, mutants, goals
     - pass
   * - routing, drc (main rules only), lvs
     - clean. Each failed only because its pending row, written for run 11's scan-pin short, named nothing that still fails, and the rows were removed
   * - clocks
     - fail: clock slew 433.69 ps at typical against 150 ps at ``u_epoch_path.sample_sent`` (1 of 7,260 clock pins), both modes
   * - slack
     - open: setup -2.432 ns at slow (``u_estimator.u_control.state[2]`` to ``state_rdata[13]``, 1,105 of 14,995 endpoints, TNS -331.2 ns), -0.043 ns at the ``result_data[16]`` port; hold -0.418 ns slow, -0.473 ns typical, -0.404 ns fast on the scan data pins of the result register; removal -0.247 ns at fast
   * - electrical
     - open: 638 pins over their slew limit at slow (worst 17.5 ns on the estimator clock gates' ``SCE`` pins), 114 fF on the shape table read data against 64 fF, unbuffered ports
   * - gatesim
     - open: the synthesized netlist's ``idle``, ``axi`` and ``backpressure`` runs fail from seed 1; the final netlist passed every run
   * - size
     - open: 40,626 logic cells against 39,000
   * - levels
     - open: ``corr_partition`` is not signed off

With those three rows removed and a row added for the clock slew, ``signoff run signoff/corr_top.toml -j 10 --record --out build/signoff/corr_top_13b`` on the same layout ended ``SIGNOFF OPEN corr_top (not signed off): 24 passed; open: gatesim, size, slack, clocks, electrical, levels`` (about 18 minutes, with routing, DRC and LVS passing).

The flop ``u_epoch_path.sample_sent`` sits at (2912.2, 2419.2) um in the north-east strip and hangs on the trunk net ``clknet_5_28_0_clk_core_regs`` of a level-5 buffer at (1822.1, 2143.3) um, beside four leaf buffers about 1 mm east, instead of on a leaf buffer.
The long wire gives the slew.
Hold is worse than in run 11 (-0.104 ns at fast).
The misses lie on the scan data pins of the result register, and reset removal misses start at the top's reset hold synchronizers. Neither was diagnosed further here.

The project's own checks on this layout, with the partition of run 12, each through make after the sign-off run (``THREADS`` 2 to 4):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing`` (both netlists, sign-off's SPEF per corner, both modes)
     - fail: setup -2.431 ns at slow (1,154 endpoints, TNS -342.5 ns); hold -0.418 ns slow (51 endpoints), -0.473 ns typical (189), -0.404 ns fast (530); the shift mode meets setup and misses hold by the same figures
   * - ``make clock-tree``
     - fail: ``clk_core`` registers 5.302 to 6.652 ns at slow, skew 1.350 ns (2.414 to 3.126 ns and 0.712 ns at fast); ``clk_axi`` registers up to 0.720 ns from the top's ``clk_core`` mean at slow (means 5.423 and 6.136 ns), 0.445 ns at fast
   * - ``make idle-power``
     - pass: 9.90% (idle 31.656 mW, workload 319.610 mW of standard cells)
   * - ``make utilization``
     - pass: partition 51.89% at the start, 63.06% final; top 37.92% and 52.52%
   * - ``make scan-shift-corr_top``
     - pass: 40 chains, 38,208 scan flops, longest 1,163, 1,419 shift cycles
   * - ``make port-netlist``
     - pass: 38,248 flops on each netlist; the five bench runs give equal traces cycle for cycle on the sky130 netlist and on the synthesized and final IHP netlists (``PORT NETLIST PASS``; the final netlist's bench took 1,135 s to build)

Gate-level runs from random starts (run 11 netlists)
----------------------------------------------------

Sign-off's gatesim check fails the ``axi``, ``idle`` and ``backpressure`` runs from one random start each, on both top netlists:

.. code-block:: text

   fail synth/test=axi: fails from seed1: BENCH FAIL [22153000] read 0x1020 channel CTRL: 0x00000002, expected 0x00000000
   fail synth/test=idle: fails from seed1: BENCH FAIL [298337000] 4 result words with every channel off
   fail synth/test=backpressure: fails from seed1: BENCH FAIL [548442000] 72 records received and 37 dropped, but 108 were fitted

The check simulates the top's netlist with the partitions as RTL.
A traced rebuild of the synthesized netlist's bench (seed 1) showed the cause.
Each partition's ``rst_core_n`` comes from a hold synchronizer of the top's reset control, whose flops have no reset, so that the assertion is synchronized.
When both flops of one chain start at 0, that partition's reset is low from time zero and never has a falling edge.
The partition's RTL flops have ``negedge rst_core_n`` in their sensitivity lists, so in a two-state simulation they are cleared only when their clock runs during the reset.
Behind a closed clock gate they keep their random start values.
In the seed 1 run, channel 1 of ``u_partition_0`` kept ``active`` at 1 with ``enable`` at 0.
Its ``CTRL`` then reads 0x2, it dumps an epoch with every channel off (the four words of ``idle``), and in ``backpressure`` the first enable does not start it, which gives the extra record.
The final netlist fails the same way on partition 3 from seed 3.
A silicon flop's reset pin acts on the level, and the netlist's own flops are given a power-on pulse by the check, so this is a behaviour of the simulation model and not of the design.
The design's RTL bench shows it too: with random starts the ``axi`` run fails at seeds 14, 19 and 50 of 60.

A change that opens the partition's root, channel, sample, register and bank clock gates while ``rst_core_n`` is low (an OR term on seven enables) made 72 of 72 runs of the three tests pass on the synthesized netlist (seeds 1 to 24, against 15 failures before), and 48 of 48 runs of all twelve tests from four starts.
It was run on a copy of the RTL only.
It has not been through equivalence, timing or the routed netlist, and it needs both levels hardened again, so it is not in the frozen RTL yet.

The same trace showed a weakness of the bench.
The ``axi`` run's later dump check (epoch 9, channel 1) expects the integration one sample later than the channel's own marker.
The bench measures the marker's delay from the strobe once and reuses it, and the delay can differ by one sample edge with the phase of the strobe against ``clk_axi``.
A variant of the bench that held the resets inactive for 24 cycles before the first reset shifted that timing and failed the check from seeds 2, 3, 11, 12 and 24.
The committed bench passed it in every sign-off run whose resets were seen.
This explanation comes from reading the bench and the one-sample offset, not from a trace of the bench.
