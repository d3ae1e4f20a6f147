Integration notes
=================

Highworth-CORR is delivered as one hardened block, ``corr_top``, that contains four copies of the hardened partition ``corr_partition``.
It runs from a single core supply and three clocks, and it talks to the chip over the sample input, an AXI4-Lite register bus with the epoch strobe and interrupt, and the 64-bit result stream.

Hand-off views
--------------

The views are written by ``make views`` from a clean checkout, which needs the routed partition and top.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - ``corr_top`` merged with the partitions and the SRAM macros
   * - LEF
     - Abstract of ``corr_top`` (outline, pins, obstructions)
   * - Liberty
     - One timing view per corner (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``), each written in a session of its own
   * - Netlist
     - Final Verilog netlist of ``corr_top``, scan inserted
   * - SPEF
     - Extracted parasitics per corner (max RC at slow, min RC at fast, nominal at typical)
   * - SDC
     - One file per mode, ``func`` and ``shift``
   * - Partition abstracts
     - LEF, Liberty per corner and GDS of ``corr_partition``
   * - sky130 reference
     - Synthesized netlist of ``corr_top_sky130`` and its testbench result

The mapping of the wrappers to the cells and macros of each kit is tabled in the specification of the kit wrappers.

Ports
-----

Port names and widths are defined in the interface specification (section Top ports).
The table below gives the edge of the block on which each group is placed and its timing budget in ``func``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 20 12 8 8

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input
     - Output
   * - Samples
     - ``sample_i``, ``sample_q``
     - West, at the west channel
     - ``clk_sample``
     - 10.3 ns
     -
   * - Register bus
     - ``s_axi_*``
     - North, centre
     - ``clk_axi``
     - 6.6 ns
     - 6.6 ns
   * - Epoch strobe
     - ``epoch_strobe``
     - North
     - ``clk_axi``
     - 6.6 ns
     -
   * - Interrupt
     - ``irq``
     - North
     - ``clk_axi``
     -
     - 6.6 ns
   * - Result stream
     - ``result_data``, ``result_valid``, ``result_last``, ``result_ready``
     - East, at the east channel
     - ``clk_core``
     - 3.7 ns
     - 3.7 ns
   * - Clocks and resets
     - ``clk_core``, ``clk_axi``, ``rst_core_n``, ``rst_axi_n``
     - North
     -
     -
     -
   * - Clocks and resets
     - ``clk_sample``, ``rst_sample_n``
     - West
     -
     -
     -
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South, at the spine
     -
     - 10.0 ns in ``shift``
     - 10.0 ns in ``shift``

An input budget is the time that the chip may take, after the clock edge, to present data at the pin.
An output budget is the time that the chip needs after the pin before its own capture edge.
Minimum input and output delays are 0 ns.
Each input is timed with an ``sg13g2_buf_4`` driver and each output with a 20 fF load, and every port has a buffer of its own just inside the pin.

The result stream leaves from registers with no logic after them, and ``result_ready`` reaches only a two-entry buffer at the east edge, because more than half of the 7.35 ns period is spent outside the block.
The samples are captured on every rising edge of ``clk_sample``.

Pin map
-------

Every signal pin stands in one of four short spans, where the spine and the two channels meet the die edge, so that chip routing reaches each interface without crossing a partition.
The floorplan script (``flow/floorplan_top.tcl``) fixes the edge and the span of each group and places the three clock pins itself.
Within a span the pin placer chooses the order from the wire lengths, so the order can change whenever the floorplan is run again, and exact positions must be read from the LEF or DEF of the release.

.. figure:: corr_top_pins.png
   :width: 60%

   Pins of ``corr_top`` in run 17, with the partitions (blue), the two strip memories (grey) and the supply strap ends on the west and east edges (VDD red, VSS dark blue).
   Each group is drawn outside its edge and widened so that it shows at this scale, and its tag refers to the table below.
   The picture is drawn by ``scripts/pin_map.py``.
   ``make pin-map`` redraws it from the top's power-grid database (``build/flow/corr_top/pdn.odb``, written out as DEF), and the script reads the top's ``final.def`` or a LEF abstract of ``corr_top`` in the same way.

The die is 3,202.56 x 2,672.46 um with its origin at the south-west corner.
The allowed spans come from the floorplan script, and the placed spans from run 17, whose floorplan was made by the present scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 22 18 8

   * - Tag
     - Edge
     - Ports
     - Allowed span (um)
     - Placed in run 17 (um)
     - Layer
   * - 1
     - West
     - ``sample_i[3:0]``, ``sample_q[3:0]``, ``rst_sample_n`` (9 pins)
     - y 1,113.32 to 1,135.78 (west channel)
     - y 1,132.32 to 1,135.68
     - Metal3
   * - 2
     - West
     - ``clk_sample``
     - middle of the west channel
     - y 1,124.76
     - Metal3
   * - 3
     - North
     - ``s_axi_*`` (114 pins), ``epoch_strobe``, ``irq``, ``rst_core_n``, ``rst_axi_n``
     - x 1,371.08 to 1,831.48 (spine)
     - x 1,552.32 to 1,824.48
     - Metal2
   * - 4
     - North
     - ``clk_axi``, ``clk_core``
     - middle of the two TopMetal1 strap gaps either side of the spine centre
     - x 1,583.52 and 1,621.44
     - Metal2
   * - 5
     - East
     - ``result_data[63:0]``, ``result_valid``, ``result_last``, ``result_ready`` (67 pins)
     - y 1,113.32 to 1,135.78 (east channel)
     - y 1,113.42 to 1,135.68
     - Metal3, Metal5
   * - 6
     - South
     - ``test_mode``, ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]`` (82 pins)
     - x 1,371.08 to 1,831.48 (spine)
     - x 1,380.48 to 1,824.48
     - Metal2

Signal pins stand at least one track apart, and every other pin keeps 3 um clear of a clock pin, because the clock roots carry a non-default rule with twice the spacing.
Pins on the north and south edges also keep 1 um clear of the TopMetal1 straps.
The final DEF of run 13, made before the clock pins were spaced, has ``clk_core`` at x = 1,823.52 um, ``clk_axi`` at x = 1,631.52 um and ``clk_sample`` at y = 1,131.90 um, and it must not be used for the pin plan.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and phase at the block pins
   * - ``clk_core``
     - 136 MHz (7.35 ns)
     - Chip PLL
   * - ``clk_axi``
     - 68 MHz (14.70 ns)
     - ``clk_core`` divided by two, every rising edge coincident with a rising edge of ``clk_core``
   * - ``clk_sample``
     - 34 MHz (29.41 ns)
     - ADC, from the same reference but with no phase relation to the other two

The constraints assume a 50% duty cycle on every clock.
``clk_core`` and ``clk_axi`` must arrive balanced at the block pins.
Paths between the two domains inside the block are single-cycle paths timed with both clocks starting at time zero, so skew between the two pins comes straight off their setup and hold margins.
Either phase of the division may be used, because the specification counts AXI edges on their own.
Inside the block ``clk_axi`` is built like the ``clk_core`` path to the top's own registers and is balanced to them.

Port budgets count from the mean clock arrival at our port registers, not from the clock pin.
The block on the other side of an interface must therefore clock its own interface registers with the latency of our port registers, at every corner.
This applies to the time-transfer engine on ``clk_core``, to the register master of the AXI4-Lite bus, the epoch strobe and the interrupt on ``clk_axi``, and to the front end on ``clk_sample``.

No routed figure exists yet for the present clock tree, so the latencies below are tree-stage figures of run 17 (``make clock-tree-stage``, OpenROAD on ``cts.odb`` with placement parasitics).
The result stream and AXI4-Lite port registers are among the top's own registers.

.. list-table::
   :header-rows: 1

   * - Registers
     - Slow (1.08 V, 125 C)
     - Typical
     - Fast
   * - ``clk_core``, mean over the top's own registers
     - 3.854 ns
     - not measured
     - 1.819 ns
   * - ``clk_core``, every register of both levels
     - 3.764 to 4.020 ns (skew 0.256 ns)
     - not measured
     - 1.704 to 1.997 ns (skew 0.293 ns)
   * - ``clk_axi``, farthest register from the ``clk_core`` mean above
     - 0.169 ns
     - not measured
     - 0.120 ns
   * - ``clk_sample``
     - not reported
     - not reported
     - not reported

Run 24, with the same trunk and the later leaf splitting but an older partition, gave 3.687 to 4.172 ns at slow and 1.667 to 2.037 ns at fast for the top's own registers, so the tree-stage figures have moved by up to 0.15 ns from one run to the next.
The latencies to design against are those of the routed top, which its sign-off will report.
Routed figures of run 13 (5.30 to 6.65 ns at slow) belong to the clock tree that was replaced and do not apply.

Resets
------

Each clock domain has its own active-low reset port: ``rst_core_n``, ``rst_axi_n`` and ``rst_sample_n``.
A port may be asserted and released at any time, with no timing relation to any clock.
Inside the block it enters two flops of its own domain, whose output is the stop level, and two more flops, whose output clears the registers, so assertion and release both act on edges of that domain's clock.
Every clock that a reset must clear must therefore keep running for the whole minimum length.

Counted in edges of the domain's clock, with ``t`` the first edge that samples the port low and ``u`` the first that samples it high again:

- from edge ``t+2`` the domain is stopped, the readies of the ports behind it are low and the other domains ignore its crossings
- from edge ``t+3`` up to edge ``u+3`` its registers are held clear
- from edge ``u+4`` it works normally, and a ready can rise at the first edge of its port's clock at or after ``u+4``

The minimum low times are set by the synchronizers on the far side of each crossing:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_sample_n``
     - 2 ``clk_sample`` cycles (58.8 ns)
     - Clears both sides of the sample FIFO
   * - ``rst_core_n``
     - 2 ``clk_sample`` cycles (58.8 ns, 8 ``clk_core`` cycles)
     - The write side of the sample FIFO takes it through a synchronizer on ``clk_sample``
   * - ``rst_axi_n``
     - 2 ``clk_axi`` cycles (29.4 ns)
     - Clears the register bus forwarding and the epoch strobe register

A reset shorter than its minimum may be missed by a synchronizer and then has no defined effect.
What a reset of one domain alone does to the others is given in the interface specification (section Resets).
In short, ``rst_sample_n`` stops the sample stream and marks the epoch invalid, ``rst_axi_n`` leaves the sample stream, the estimator and the result stream running, and ``rst_core_n`` clears everything on the core side but keeps the SRAM contents, the shape table among them.

At power-up we expect this order:

#. Hold ``test_mode`` and ``scan_en`` low, and all three resets low.
#. Start the three clocks with ``clk_axi`` in phase with ``clk_core``.
#. Keep the resets low for at least 2 ``clk_sample`` cycles after the clocks run. The resets may then be released in any order.
#. Wait until the AXI4-Lite readies rise. They rise at the first AXI edge that is at least four edges of each domain's own clock after the release of ``rst_core_n`` and of ``rst_axi_n``, and no transfer is accepted before it.
#. Load the shape table with ``est_enable`` clear, because it holds no valid data after power-up. Then write the control registers and the channel registers, and set ``est_enable`` last.

The sample stream starts by itself once both its domains run, and the first strobe after the core reset opens epoch 1, whose records are the first that carry data.
With ``test_mode`` high the reset synchronizers are bypassed and every reset is held inactive, so ``test_mode`` must be low in functional use.

Result stream
-------------

The time-transfer engine takes the results on a valid/ready stream on ``clk_core`` at the east edge.

- A word moves on a rising edge of ``clk_core`` at which ``result_valid`` and ``result_ready`` are both high.
- ``result_data``, ``result_valid`` and ``result_last`` come from flops with no logic after them. Once ``result_valid`` is high, the word and ``result_last`` stay unchanged until the word is taken, and ``result_valid`` falls only after a transfer or at a core reset.
- ``result_ready`` may change at any edge, and it reaches no output in the same cycle. It may stay low for as long as the engine needs.
- The engine may take 3.7 ns after its clock edge to present ``result_ready`` at the pin, and it must capture the outputs with 3.7 ns of its own path before its clock edge, both counted from the mean clock arrival at our port registers (section Clocking).

Every fitted channel gives one record of four words in each epoch (header, main peak, secondary peak, tracker), and ``result_last`` marks the fourth.
Records never interleave, epochs come in order, and within an epoch the channels come in receiver channel order.
The fields are tabled in the interface specification (section Result record).
The header carries the epoch number, an invalid bit for an epoch disturbed by a re-centred FIFO or a reset, and the sample count of the marker sample, which ties the record to the sample stream.

A record leaves at most every five cycles, four words in five.
In the top's last sign-off bench run (``runs/signoff.csv``) the last word of an epoch left 28,567 core cycles after the strobe, with 20 channels, eight iterations and ``result_ready`` high.

Back-pressure stalls the estimator behind the buffer.
When a newer epoch has been dumped while records of an older one are still due, the record on the port is sent whole and every other channel of the older epoch is dropped and counted in ``DROP_COUNT`` (``STATUS`` [2], with its interrupt if enabled).
With 1 ms epochs the engine can therefore hold ``result_ready`` low for about 107,000 core cycles (0.79 ms) in each epoch, the epoch less the refit time above, before records are lost.
An epoch also gives fewer records than there are enabled channels when a channel was switched on in it (a channel starts at the next marker) or when ``est_enable`` was clear as the epoch's dumps completed.

A core reset clears the result registers, so a record that is being sent when ``rst_core_n`` is applied ends without ``result_last``.
The engine must discard such a partial record.
``rst_axi_n`` and ``rst_sample_n`` do not stop the stream.

Power
-----

The block has one core supply (``VDD``, ``VSS``) at 1.20 V nominal.
Its grid ends in TopMetal2 straps, 10 um wide at a 60 um pitch, that run east to west over the whole die: 44 ``VDD`` straps from y = 50 um to y = 2,630 um and 45 ``VSS`` straps from y = 20 um to y = 2,660 um, with one more ``VSS`` shape 2.5 um wide at y = 1,118 um in the channel row.
Each strap ends in a pin shape on the west and on the east edge, and these ends must all be fed, on both edges.
The sign-off configuration takes exactly these points as its supply sources.

The static IR-drop limit of 2.5% per rail is shared between the levels, because their drops add:

- 1.0% (12 mV) at the top, from the feed points to the partitions' TopMetal1 pins
- 1.5% (18 mV) inside each partition, from its TopMetal1 pins

So the whole 2.5% is spent inside the block.
The chip grid must bring the supply to the strap ends on both edges, and any drop it adds before them is outside this budget.
Sign-off's IR check passed at both levels on their last routed layouts, in the partition's sign-off of run 16 and at the top in run 13 (frozen RTL). The partition's first sign-off, on run 7's layout, measured 0.12% (1.46 mV).
Run 13's idle-power check measured 319.6 mW of standard-cell power on the workload run, SRAMs not included.

Every routing layer up to TopMetal1 is used inside the block and TopMetal2 carries its straps, so chip signals should not cross the block.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Use
   * - ``test_mode``
     - High during every scan operation, low in functional use. It opens every clock gate and bypasses the reset synchronizers.
   * - ``scan_en``
     - High to shift, low to capture
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - 40 chains of at most 1,500 flops each

Each chain stays in one clock domain and contains no lockup latch, because the tester drives every clock port with the same edges.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Flops a chain
   * - 0 to 31, partition ``p`` chain ``c`` on bit 8p+c
     - ``corr_partition``, ``clk_core``
     - 969 (965 on the eighth chain of each partition), run 16
   * - 32 to 37
     - the top's own ``clk_core`` flops
     - 1,198 (1,197 on one chain), run 17 placement
   * - 38
     - ``clk_axi`` flops
     - 154, run 17 placement
   * - 39
     - ``clk_sample`` flops
     - 91, run 17 placement

The chain lengths follow the netlist and are stitched again by location in every place stage (``SCAN_CHAINS`` in ``flow/flow.mk``), so the release's scan-inserted netlist gives the final ones.
The flops of the reset synchronizers stay out of the chains, and no chain ends on the first stage of a synchronizer.

In ``shift`` every clock port is driven by the tester at 25 MHz (40 ns), ``test_mode`` and ``scan_en`` are high and the reset ports are held high.
The scan ports leave a quarter of that period, 10 ns, to the tester on each side.
Loading the longest chain takes 1,198 shift cycles, 47.9 us at 25 MHz.
Capture is not timed as a mode of its own.
The scan shift simulation passed on run 16's partition netlist (8 chains) and on run 13's top (40 chains, longest 1,163 flops), and it has not yet run on a top with the present RTL.

The BIST ports of the SRAM macros are tied off inside the block, so memory test is not reachable from the pins.

SRAMs
-----

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Macro
     - Count
     - Use
   * - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 8
     - Dump memories, two in each partition (taps 0 to 5 and taps 6 to 11)
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 2
     - Shape table and tracker history, in the north strip

``A_DLY`` is tied high, the write mask ``A_BM`` is all ones and every BIST input is low.
The shape table holds no valid data after power-up.
Firmware must load it through the register bus before the estimator is enabled.

Status
------

The sign-off status of the release stands in the README, with every open item and its figure.
Figures in these notes that are not yet backed by a sign-off run are budgets, tree-stage or placement figures, and each names its run.
