Highworth-CORR
==============

Highworth-CORR is the multi-correlator and spoofing-detection array of our secure GNSS timing receiver, built on IHP SG13G2 with a 136 MHz core clock.
It tracks GPS L1 C/A channels in pairs.
Each satellite is followed by a main channel and by a second channel whose window is offset in delay and Doppler, so that a counterfeit copy of the signal shows up as a second peak.

The channels are held in four identical hardened partitions of ``CHANNELS`` channels, placed 2x2 under ``corr_top``.
The plan was 24 channels (twelve satellites) in partitions of six.
The trial synthesis set ``CHANNELS`` to 5, the count nearest the 16,500-cell target, and the block now tracks 20 channels (ten satellites).
A partition takes one 4-bit I/Q sample every four core cycles.
Each of its channels mixes the sample to baseband, correlates it against twelve taps of its C/A code and, at the end of each 1 ms epoch, dumps the twelve complex sums into the two 256x48 SRAMs of the partition, which keep three epochs.

The top contains the sample crossing from the ADC clock, the AXI4-Lite register bus, the estimator and tracker, and the result stream.
For every channel dumped in an epoch, the estimator fits two replica peaks (complex amplitude and delay) against a filtered C/A correlation shape held in a 256x64 SRAM.
The tracker keeps the history of each secondary peak in a second 256x64 SRAM and flags distortion.
The fits leave on a 64-bit valid/ready stream to the time-transfer engine, one record of four words per channel and epoch.

The same RTL is synthesized for sky130 as a reference.
Only the wrappers around SRAMs, clock gates and synchronizers differ between the kits, and the two netlists must give the same result stream cycle for cycle, with equal flop counts.

Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Level
     - Module and instances
     - Contents
   * - Top
     - ``corr_top``
     - Sample crossing, register bus, estimator, tracker and result stream, planned at about 13,000 cells of its own, and two 256x64 SRAMs
   * - Partition
     - ``corr_partition``, placed as ``u_partition_0`` (NW), ``u_partition_1`` (NE), ``u_partition_2`` (SW) and ``u_partition_3`` (SE)
     - ``CHANNELS`` channels, sample and epoch fan-out, channel registers, dump writer and memory arbiter, planned at about 16,500 cells, and two 256x48 SRAMs
   * - Reference
     - ``corr_top_sky130``
     - The whole design synthesized for sky130, with the partitions kept as modules

The sign-off configurations carry the same names.
The cell counts of the synthesized levels are given in the physical design notes.
``CHANNELS`` may be 5 to 7.
It is a parameter of ``corr_partition`` with a default of 5, and ``corr_top`` instantiates the partitions without an override, so that the hardened layout and the RTL agree.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 18 32 35

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 7.35 ns (136 MHz)
     - Chip PLL
     - Partitions, estimator, tracker, result stream, read side of the sample FIFO
   * - ``clk_axi``
     - 14.70 ns (68 MHz)
     - ``clk_core`` divided by two, rising edges aligned with ``clk_core`` at the pins
     - AXI4-Lite slave, epoch strobe capture, interrupt
   * - ``clk_sample``
     - 29.41 ns (34 MHz)
     - ADC, same reference, phase unknown
     - Sample capture, write side of the sample FIFO

``clk_core`` and ``clk_axi`` are related clocks, and paths between them are timed as ordinary single-cycle paths without synchronizers.
At a 2:1 ratio a one-cycle pulse would be lost or seen twice, so a request from the ``clk_axi`` side is edge-detected into one ``clk_core`` pulse, and a response from ``clk_core`` is a level held until the ``clk_axi`` side acknowledges it.
``clk_sample`` is asynchronous to both, and its only crossing is the eight-entry sample FIFO.

Each domain has its own active-low reset (``rst_core_n``, ``rst_axi_n``, ``rst_sample_n``), synchronized in that domain for assertion and for release.
What each reset clears and its minimum length are part of the top specification.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - As in the table above
   * - ``shift``
     - 1
     - 1
     - Every clock port driven by the tester at 25 MHz (40 ns)

In ``shift`` the reset synchronizers are bypassed and the resets held inactive, so that a shifted pattern never resets a domain.
Each chain stays inside one clock domain, so no lockup latches are needed.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Core clock
     - 7.35 ns at the slow corner (1.08 V, 125 C) with 5% OCV, hold also at the fast corner, uncertainty 220 ps for setup and 50 ps for hold
   * - Register bus and sample clocks
     - 14.70 ns and 29.41 ns, as above
   * - Scan shift
     - 40 ns on every clock
   * - Port budgets
     - By interface, as listed in the integration notes (section Ports)
   * - Core clock insertion
     - At most 5.1 ns to any flop in a partition
   * - Core clock skew
     - At most 0.7 ns
   * - Outline
     - 1.2:1 rectangle, partitions 2x2 around a central estimator spine, channels between partitions at most 30 um wide
   * - Partition utilization
     - 52% at the start of placement
   * - Routing layers
     - Metal1 to Metal5 and TopMetal1 in the partitions, TopMetal2 added at the top for power only
   * - Static IR drop
     - At most 2.5% of the supply on every rail, split between the levels as derived below
   * - Idle power
     - At most 15% of standard-cell power at full load
   * - Refit throughput
     - ``refit_cycles`` at most 136,000 in the workload run
   * - Both kits
     - RTL outside the wrappers identical for IHP and sky130, and both netlists equal on the testbench cycle for cycle, with equal flop counts

The idle limit is tight because in holdover the power budget of the receiver module goes to its oven oscillator.

Sizes and margins
-----------------

The sizes below were derived from the first estimates, at six channels and before any synthesis.
The floorplan scripts apply the same rules to the measured netlists, and the physical design notes give the sizes that result.

Partition area and outline
^^^^^^^^^^^^^^^^^^^^^^^^^^

A channel holds about 1,350 flops: 528 accumulator bits (12 taps, I and Q, 22 bits), as many dump register bits, and the NCO, code and tap-line state.
Six channels and the common logic of the partition come to about 8,300 flops.

- Standard cells: 8,300 scan flops at 63.5 um2 give 0.527 mm2, and about 8,200 other cells at 11 um2 give 0.090 mm2, so 0.62 mm2 in all.
- Macros: two ``RM_IHPSG13_1P_256x48_c2_bm_bist``, each 596.5 x 118.8 um, give 2 x 70,850 um2 = 0.142 mm2.
- Outline at 52% starting utilization, as defined in the physical design notes: (0.617 + 0.142) mm2 / 0.52 = 1.46 mm2.

The two macros stand side by side along the outer edge and take 1,193 um. We fix the width at 1,360 um, which leaves about 80 um beyond each end of the row.
The height then comes to 1,073 um, which we round up to 1,105 um (1.50 mm2, 50.5% on these estimates).
Above the macros a band of about 150 um holds the dump writer and arbiter, which leaves 1,360 x 836 um (1.14 mm2) for the six channels.
At about 0.60 mm2 of channel logic that region starts near 53%, close to the partition as a whole.

The synthesized partition has more cells than this estimate, even at five channels, because the saturating adders of a channel cost far more than planned.
The floorplan keeps the 1,360 : 1,105 shape and scales it to 52% of the measured area (physical design, section Partition outline).

Top cell count
^^^^^^^^^^^^^^

The specification estimates the top at about 13,000 cells of its own.
The first synthesis at RTL freeze gave about 26,000 cells for the estimator after its area pass and about 12,000 for the rest, so the plan was corrected to about 38,000.
The estimator needs this size because every product of its recurrence is a 16x16 multiply in two pipeline stages, and the Gram sums, the guarded 2x2 solve and the delay step each keep their own registered operands for the 18-cycle schedule.
The size limit of the top is twice the corrected plan, 80,000 cells.
The synthesized top of the frozen RTL (commit a8ba6d0) has 45,874 cells of its own, as counted by sign-off's size check.

Die
^^^

The partitions sit 2x2 around a vertical estimator spine, one layout in four orientations (SW as drawn, NW mirrored about x, SE mirrored about y, NE turned half round), so that the spine-facing edge and inner corner of each meet the die centre.
A 30 um channel runs between the two partitions on each side and carries only repeaters, the samples in the west channel and the result stream in the east one.
A north strip across the whole width holds the AXI slave, the register block, the tracker and the two ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros (784.5 x 118.8 um each), pins facing south.

- Width: 2 x 1,360 + 250 um of spine = 2,970 um.
- Height at 1.2:1: 2,970 / 1.2 = 2,475 um, about 2,470 um.
- Strip: 2,470 - 2 x 1,105 - 30 um = 230 um, the macro height and a band of logic along their pins.
- Area: 2,970 x 2,470 um = 7.34 mm2, of which the four partitions take 6.01 mm2 and the top 1.33 mm2.

A 256x64 macro is 784 um wide and cannot stand in the spine without rotation, so both sit in the strip, one on each side of the spine.
The spine is widened until the top's own cells and macros fit at a set utilization in spine and strip (40% since run 11, after 52% left the spine unroutable), and the height follows from the 1.2:1 shape (physical design, section Top floorplan).

Clock insertion
^^^^^^^^^^^^^^^

The ``clk_core`` port is at the north centre.
The top tree runs down the spine and branches to the clock pins of the four partitions, each at the middle of its spine-facing edge.
On the first outline the farthest pins (SW and SE) lie about 230 + 1,105 + 30 + 553 um = 1,918 um from the port, and the nearer two are balanced to them.
Inside a partition the farthest flop is about 1,360 + 553 um = 1,913 um from the clock pin.
The IHP fanout limit of 8 binds clock nets too, and 8^4 = 4,096 is less than the flops of a partition, so the partition tree needs five levels (8^5 = 32,768).

At the slow corner we allow 0.6 ns per mm of repeated wire, 0.3 ns for a clock gate and 0.2 ns for each fan-out-8 level:

- first outline: 1.9 x 0.6 + 0.3 + 1.9 x 0.6 + 5 x 0.2 = 3.6 ns
- the built tree, with a root gate and one leaf gate on every path: 4.05 ns from the port at slow and 2.15 ns at fast (physical design, section Clock tree plan)

Insertion is taken as the mean of the early and the late arrival, and the 5% derates therefore do not add to it.
The 4.05 ns leaves 1.05 ns under the 5.1 ns cap, of which 0.5 ns is kept as the aim's margin and the rest for routing.

Skew must stay within 0.7 ns over every ``clk_core`` register of the top and the partitions.
``clk_axi`` is built to the insertion of the top's own ``clk_core`` registers, within the same 0.7 ns, because the synchronous crossings between the two would otherwise need about 2 ns of hold repair.
SRAM clock pins may be clocked early to help their 5.3 to 5.5 ns read path.

Static IR drop
^^^^^^^^^^^^^^

The drop inside a partition is measured from its TopMetal1 supply pins, and the drop at the top is measured to those pins.
A cell in a partition sees the sum, so the 2.5% limit is split between the levels:

- 1.5% inside each partition (18 mV at 1.20 V), where the current runs from the TopMetal1 straps through the via stacks and along the thin Metal1 rails
- 1.0% at the top (12 mV), over the TopMetal2 straps fed at the west and east edges of the die

Estimator throughput
^^^^^^^^^^^^^^^^^^^^

An epoch is 1 ms x 136 MHz = 136,000 core cycles.
One iteration of a channel takes about 24 shape reads (two delays at twelve taps), 40 cycles of products, 18 cycles of solve and a delay step of up to a few hundred cycles, so 100 to 300 cycles.
With eight iterations for each of the 24 planned channels the epoch needs 192 x (100 to 300) = 19,200 to 57,600 cycles, at most 42% of the epoch, and five channels a partition need a sixth less.
The estimator as designed needs at most 39,500 cycles for 20 channels, 29% of the epoch (estimator specification, section Pipeline and throughput).

``refit_cycles`` counts from the epoch strobe to the last result word of that epoch, with eight iterations forced and ``result_ready`` held high.

Dump drain
^^^^^^^^^^

At an epoch marker each channel has 12 words to store, one per tap.
The two banks take one word each per cycle, so six channels drain in 6 x 12 / 2 = 36 cycles (30 at five channels, 42 at seven).
The address ``{slot[1:0], channel[2:0], tap[2:0]}`` fits 256 words for up to eight channels.

Scan
^^^^

Each partition has eight chains.
At six channels that is 8,300 / 8, about 1,050 flops a chain, and about 1,200 at seven, against a limit of 1,500.
At five channels the synthesized partition has fewer flops than the estimate for six, and its chains stay well inside the limit (physical design, section Scan chains).
The top brings each partition chain to a port of its own (32 chains) and adds six ``clk_core`` chains, one ``clk_axi`` chain and one ``clk_sample`` chain, 40 in all.
No chain ends on the first stage of a synchronizer.

Idle power
^^^^^^^^^^

Idle means every channel switched off while samples and epoch strobes keep arriving.
Only the tree above the root gates, the sample crossing, the fan-out registers, the ungated ``cfg_*`` port logic, the dump writer's sequence after each marker, the read address stage and the root enable flops then run.

The ratio is measured on the final netlist with extracted parasitics, at the corner that sign-off uses for power.
Full-load power is the standard-cell power of the workload run (total power less macro power).
Idle power is that of the ``idle`` bench run up to its ``idle_end_ns`` figure, computed the same way.
The ratio must be at most 0.15.
``make idle-power`` computes it. It gave 9.90% on the frozen RTL in run 13, 8.93% after the clock gating changes in run 38, 8.90% on release 1.2 (run 50) and 9.07% on run 52's layout, the last that passed sign-off.

As built
--------

The figures below are those of run 52, the last layout that passed sign-off, made before the restart-sum change in ``estimator_control`` (commit fb2fcd8) and the wider trim stage (commit 5aa5e56); the layout of the current design is run 59, whose status the README gives (section Status). Run 51 built both levels from a fresh clone of commit ae521d2, and run 52 added the top's trim stage on that build. The partition's figures are therefore run 51's.
These figures stand beside the plan's below, and the physical design notes give the derivations.
The sizes follow the plan's rules on the measured netlists, so the die grew with the cell counts.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Plan
     - Run 52
   * - Partition cells after synthesis
     - about 16,500 at six channels, 8,300 flops
     - 24,352 at five channels, 7,748 flops
   * - Partition core
     - 1,360 x 1,105 um, 52% at the start of placement
     - 1,356.48 x 1,103.76 um, 51.92% at the start and 60.42% after routing
   * - Top cells of its own
     - 13,000 in the specification, 38,000 in the corrected plan
     - 43,078
   * - Die
     - 2,970 x 2,470 um (7.34 mm2)
     - 3,202.56 x 2,672.46 um (8.56 mm2)
   * - Spine, strip and channels
     - 250 um, 230 um and 30 um
     - 470.40 um, 423.36 um and 26.46 um
   * - Top utilization in spine, strip and channels
     - 40% at the start
     - 38.06% at the start, 49.32% after routing
   * - ``clk_core`` insertion at slow
     - 4.05 ns by the budget, aim at most 4.6 ns
     - 3.619 to 4.211 ns, the partitions' registers 3.619 to 3.958 ns
   * - ``clk_core`` skew at slow
     - aim 0.5 ns, limit 0.7 ns
     - 0.592 ns
   * - ``clk_axi`` against the top's ``clk_core`` registers
     - within 0.7 ns
     - 0.171 ns at slow, 0.046 ns at fast
   * - Static IR drop
     - 1.5% in a partition, 1.0% at the top
     - 0.070% and 0.198%
   * - Idle power
     - at most 15%
     - 9.07%
   * - ``refit_cycles``
     - 19,200 to 57,600 estimated, at most 136,000
     - 28,808
   * - Longest scan chain
     - about 1,050 flops at six channels, at most 1,500
     - 969 in the partition, 1,212 at the top
   * - Setup at slow
     - no violation
     - partition +0.410 ns, top +0.034 ns
   * - Hold
     - no violation
     - partition +0.032 ns, top +0.058 ns

Both levels of run 52's layout pass sign-off, with ``--record`` and under the release bars (``make release`` on run 52's build). The current design's layout is run 59 (README, section Status).
Release 1.2 (run 50) is the last release.
Release 1.1 (run 38) was not signed off, because its top missed setup at slow and the slew limit on one net (runs table, run 38).

Documents
---------

.. toctree::
   :maxdepth: 2

   interface
   partition
   estimator
   top
   physical
   wrappers
   verification
   integration
   design_review
