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
Each input is timed with an ``sg13g2_buf_4`` driver and each output with a 20 fF load.

The result stream leaves from registers with no logic after them, and ``result_ready`` is registered on entry, because more than half of the 7.35 ns period is spent outside the block.
The samples are captured on every rising edge of ``clk_sample``.

Clocking
--------

Budgets count from the mean clock arrival at our port registers, not from the clock pin.
The block on the other side of an interface must therefore clock its own registers with the latency of our port registers, at every corner.
This applies to the time-transfer engine on the result stream, to the register master on the AXI4-Lite bus, the epoch strobe and the interrupt, and to the front end on the samples.
The latency of each clock at our port registers, per corner, will be given in the sign-off report of the release.
It has not been measured yet.

- ``clk_core`` and ``clk_axi`` must arrive balanced at the block pins, and every rising edge of ``clk_axi`` must coincide with a rising edge of ``clk_core``.
  Paths between the two domains inside the block are synchronous single-cycle paths, so skew between the pins comes straight off their hold and setup margins.
- ``clk_sample`` needs no phase relation to the other clocks.
- Inside the block, ``clk_axi`` is built to the insertion of the top's ``clk_core`` registers, and ``clk_core`` reaches the partition flops in at most 5.1 ns.

Resets
------

Each clock domain has its own active-low reset port: ``rst_core_n``, ``rst_axi_n`` and ``rst_sample_n``.
A reset is synchronized in its domain for assertion as well as release, so it acts only while the clock of that domain runs.
Every clock that a reset must clear must therefore keep running for the whole minimum length, which is given for each reset in the interface specification (section Resets).

The resets may be asserted alone or together, in any order.
What a reset of one domain does to the other domains is specified there as well, and no port accepts a transfer while the logic behind it is in reset.
The reset ports need no timing relation to any clock.
With ``test_mode`` high the reset synchronizers are bypassed and every reset is held inactive, so ``test_mode`` must be low in functional use.

Test
----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Use
   * - ``test_mode``
     - High during every scan operation, low in functional use
   * - ``scan_en``
     - High to shift, low to capture
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - 40 chains of at most 1,500 flops each, assigned as listed in the interface specification

In ``shift`` every clock port is driven by the tester at 25 MHz, all with the same edges, and the scan ports leave a quarter of that period to the tester on each side.
Each chain stays in one clock domain and contains no lockup latch.
Capture is not timed as a mode of its own.

The BIST ports of the SRAM macros are tied off inside the block, so memory test is not reachable from the pins.

Power
-----

The block has one core supply (``VDD``, ``VSS``) at 1.20 V nominal.
Its grid ends in TopMetal2 straps that run east to west over the whole die, and these must be fed at both ends, on the west and east edges.
The IR-drop budget below holds for exactly those feed points.

Of the 2.5% limit, 1.0% is allotted to the top, measured to the partition pins, and 1.5% to each partition, measured from its TopMetal1 pins.
Any drop that the chip grid adds before the feed points is outside this budget.
Signals inside the block use Metal1 to TopMetal1 and the straps fill TopMetal2, which leaves no layer for chip signals to cross the block.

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
Figures in these notes that are not yet backed by a sign-off run are budgets and not results.
