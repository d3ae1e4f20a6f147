Electrical repair, clock pins and the east channel mouth
========================================================

Run 15 of the runs table takes both levels of run 13 to global route again with four changes of the place stage and two of the top floorplan, and judges each at global route.
The figures are OpenROAD's, from ``report_check_types -max_slew -max_capacitance -max_fanout`` at ``slow`` and ``fast`` with global-route parasitics and propagated clocks, the global router's log lines, and slack from the flow's stage logs.
The partition stages ran through ``make build/flow/corr_partition/groute.odb THREADS=3``.
The top's floorplan, scan and grid stages ran through make as well, and its place, clock-tree and global-route stages were run with the flow's own scripts and settings outside make, because make would have routed the partition in detail to rebuild its views.
The top was therefore built on the partition views of run 12, and no level was routed in detail.
The RTL and the clock-tree stage are those of run 13.

Electrical misses
-----------------

Sign-off's electrical check of run 13 failed at both levels:

.. code-block:: text

   corr_partition  slew/func/slow_1p08V_125C  208 pins over; worst u_bank_1.u_macro/A_BIST_DIN[47] 1.575 ns (at most 0.5952)
   corr_partition  port_buffers  58 ports meet logic with no buffer or pad between: scan_out[0], cfg_ack, cfg_rdata[0], ...
   corr_top  slew/func/slow_1p08V_125C  638 pins over; worst u_estimator.u_state.g_channel[19].u_record_gate.u_cell/SCE 17.5 ns (at most 2.507)
   corr_top  capacitance/func/slow_1p08V_125C  16 pins over; worst u_estimator.u_shape_table.u_memory.u_macro/A_DOUT[21] 114 fF (at most 64)
   corr_top  port_buffers  50 ports meet logic with no buffer or pad between: irq, rst_axi_n, s_axi_bresp[1], ...

The flow's own check on the global routes of run 12 (partition) and run 13 (top) sorts the misses into four causes:

- Synthesis maps all constants of a level to one tie cell. In the partition one ``sg13g2_tielo`` drives 218 SRAM pins and one ``sg13g2_tiehi`` 98. In the top the tie nets also reach ``A_DLY``, the unused history data bits and the ``RESET_B`` pins of the reset hold synchronizers (3.5 ns of slew there).
- ``test_mode`` is held by case analysis, so neither repair touches its net. It drives the 44 clock gates' ``SCE`` pins and the reset bypass gates of the top, whose outputs then carry 9.5 ns of slew.
- Ports meet flops and gates directly. No stage buffers them.
- The placer pulls each memory read register toward its loads. In the top the register stood 173 um (shape table) and 108 um (history) on average from its macro pin, and up to 333 um.

The place stage now gives every tied pin its own tie cell (``repair_tie_fanout``), buffers every port (``buffer_ports``) with the net between port and buffer held, releases ``test_mode`` from case analysis for the electrical repair alone, and fences each read register, with its load-enable gates, into a band along its macro's pin edge.
A first version moved those cells to their pins after global placement without a fence. The shape table's cells then lost their place to the write data registers beside the pins, and legalization took them up to 270 um away again (``A_DOUT[16]``).
With the fence at 75% density the partition's global-route stage stopped (``[ERROR DPL-0017] cannot place instance u_arbiter.data_high\[26\]$_DFFE_PN0P_``), because its band did not end on a row boundary and held two rows, not three. The fence now ends on a row boundary and is sized for 60%.
The antenna diodes that the global-route stage puts beside the read gates join the fence, because legalization had placed them up to 63 um away on the macro's output net.

.. list-table:: Flow check at global route, misses at ``slow`` / ``fast``
   :header-rows: 1

   * - Level and figure
     - Before (runs 12 and 13)
     - After (run 15)
   * - Partition, slew
     - 258 / 282 pins, worst 2.17 / 2.26 ns on ``A_BIST_DIN[47]``
     - 0 / 0
   * - Partition, capacitance and fan-out
     - 0 / 0
     - 0 / 0
   * - Partition, ports without a buffer
     - 58 at sign-off
     - 0 (every port meets only a buffer)
   * - Partition, read register from its pin (mean, worst)
     - 32 and 130 um (bank 0), 15 and 26 um (bank 1), at placement
     - 17 and 20 um, 18 and 19 um, diode included
   * - Top, slew
     - 559 / 532 pins, worst 26.4 ns on ``A_BIST_DIN[63]`` (tie net), 17.5 ns on ``SCE``
     - 0 / 0, worst ``SCE`` 0.44 ns, worst tied macro pin 0.04 ns
   * - Top, capacitance
     - 2 / 2 pins, worst 76.3 fF on ``A_DOUT[21]``
     - 0 / 0, worst memory output 11.2 fF
   * - Top, fan-out
     - 0 / 0
     - 0 / 0
   * - Top, ports that meet logic
     - 50 at sign-off
     - 3: ``s_axi_bresp[0]`` and ``s_axi_rresp[0]``, which a tie cell holds constant, and ``clk_axi``, whose root is the first delay cell of the ``clk_axi`` balance
   * - Top, read register from its pin (mean, worst)
     - 187 and 375 um (shape table), 110 and 333 um (history)
     - 16 and 22 um, 19 and 22 um, diode included
   * - Tie cells (partition, top)
     - 2, 2
     - 316, 468
   * - Port buffers (partition, top)
     - 0, 0
     - 184, 240

Sign-off's extraction read the shape table's output at 114 fF where global route estimated 76 fF, so the 11.2 fF now estimated leaves room.
At placement the partition grew from 27,691 to 28,238 cells (677,201 to 682,189 um2).

Clock pins
----------

The top's clock pins stood one track from their neighbours, 0.28 um edge to edge for ``clk_core`` (``s_axi_rresp[0]``) and ``clk_axi`` (``s_axi_wdata[24]``) and 0.22 um for ``clk_sample`` (``sample_q[2]``), while the tree's rule on the clock roots (``CTS_NDR_*``) asks for 0.42 um on Metal2 to Metal5.
The floorplan now places the three clock pins first and keeps every other pin 3 um clear of them, which leaves 3.16, 3.16 and 7.36 um.
``clk_core`` (x = 1,621.44 um) and ``clk_axi`` (x = 1,583.52 um) stand in the strap gaps either side of the spine centre, and ``clk_sample`` (y = 1,124.76 um) in the middle of the west channel.
The grid stage again reported ``port pins clear of the supply shapes``.
The partition's ``clk_core`` pin is 0.64 um from ``rst_core_n`` on Metal3, so the rule already holds there. Run 12's detailed route had no violation at that pin, and the partition's pins are unchanged.
The routing ECO's removal of the rule from ``clk_core`` and ``clk_axi`` is still in ``flow/eco.tcl``. It was not tested here, because no level was routed in detail.

East channel mouth
------------------

Run 13's global route left one overflow at the mouth of the east channel at a Metal3 reserve of 0.3, and a trial with a slightly narrower partition left 19 at 0.25, all between x = 1,829 and 1,850 um and y = 1,094 and 1,159 um:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:net29308
     comment: capacity:0 usage:1 overflow:1
     bbox = (1828.8000, 1094.4000) - (1836.0000, 1101.6000) on Layer -

The gcells of zero capacity lie in the partitions, so a route there is a detour around full gcells.
The nets named were the stubs of repeaters in the channel mouth.
Each joins a ``cfg_*`` or ``sample_*`` pin of the north-east partition (y about 1,340 to 1,385 um) to the same pin of the south-east one (y about 870 to 910 um), on the spine edge at x = 1,836.48 um:

.. code-block:: text

   net26375: u_partition_3/cfg_addr[2] @1837,869   DRV wire26381/X (sg13g2_buf_8) @1853,1128
   net26376: wire26381/A @1850,1128   u_partition_1/cfg_addr[2] @1837,1381   DRV max_length26382/X @1762,1382
   net29308: u_partition_1/sample_q[1] @1836,1341   DRV wire29313/X (sg13g2_buf_8) @1846,1132   (trial)

Repair puts such a repeater halfway between the two pins, which is the channel's centre line, and legalization found the nearest free site in the channel rows.
Run 13 had 19 repeaters and one clock buffer in the first 60 um of the east channel, the trial 17 and one.
Their stubs crossed the mouth next to the 67 result nets, so 94 to 103 nets crossed x = 1,840 to 1,850 um within the channel, against 67 further east.
The floorplan now cuts the rows of the first 60 um of each channel, so those repeaters stay in the spine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 15
   * - Cells in the first 60 um of the east channel
     - 19 repeaters, 1 clock buffer
     - none
   * - Nets crossing x = 1,840 um in the channel
     - 103
     - 71
   * - Flow's global route (Metal3 reserve 0.25): extra iterations, overflow
     - 4, 0
     - 5, 0
   * - Same clock-tree database at a Metal3 reserve of 0.3: extra iterations, overflow
     - 30, 1 (at the mouth)
     - 9, 0

The 71 nets at x = 1,840 um are the result nets with their output buffers at the east edge and four others.
The congestion that the top's global route still works off in its extra iterations lies in the north strip under the shape table (x 600 to 1,200 um, y 2,400 to 2,530 um), among the estimator's clock gates and their trees, and none lies at a channel mouth.

Timing
------

Slack at the end of each stage, ``slow`` corner, worst / total negative:

.. list-table::
   :header-rows: 1

   * - Stage
     - Partition, run 12
     - Partition, run 15
     - Top, run 13
     - Top, run 15
   * - Place, after setup repair (ideal clocks)
     - +0.43 ns
     - +0.70 ns
     - -0.34 / -2.51 ns
     - -0.50 / -7.64 ns
   * - Clock tree, after repair: setup, hold
     - -0.35 / -1.08 ns, +0.15 ns
     - -0.31 / -1.05 ns, +0.15 ns
     - -2.38 / -1,365 ns, +0.13 ns
     - -2.83 / -330.8 ns, +0.14 ns
   * - Global route, before repair: setup, hold (both corners)
     - -0.68 / -5.37 ns, +0.09 ns
     - -0.60 / -6.31 ns, +0.08 ns
     - -3.01 / -1,476 ns, -0.42 ns
     - -3.22 / -540.9 ns, -0.15 ns
   * - Global route, ``scan_en`` held, ``clk_core`` and ``clk_axi`` groups
     - 
     - 
     - -1.72 / -155.3 ns, ``clk_axi`` -0.98 ns
     - -1.33 / -145.3 ns, ``clk_axi`` -0.38 ns

The top's worst paths in the stage logs start at the ``scan_en`` port, which the flow leaves free and sign-off holds in both modes (sample FIFO flops under their ``clk_core`` to ``clk_sample`` bound).
With ``scan_en`` held, the worst ``clk_core`` path of run 15 starts at ``u_partition_2/mem_est_grant`` of run 12's partition model (3.48 ns from its clock pin).
An earlier top run, with the fence sized for 50% (five rows), read -2.14 ns there instead, on the estimator's window paths (``u_estimator.u_control.state[2]`` to ``held_delay[13]``).
The legalization of the clock-tree stage had moved gates of those paths up to 190 um under the shape table, where the fence took the most area.
The fence was then made smaller, and the figures above are from the run with the committed flow.

On the merged RTL and clock tree
--------------------------------

After the post-freeze RTL and the scripted clock trees were merged, the partition was built again from synthesis to global route with this flow (``make build/flow/corr_partition/groute.odb THREADS=3``, about 5 minutes):

- 218 ``sg13g2_tielo`` and 98 ``sg13g2_tiehi`` cells, 83 input and 101 output buffers, fences of 144 and 96 cells (4 rows each), 28,576 cells at placement.
- no slew, capacitance or fan-out miss at ``slow`` or ``fast`` on the global routes, and every memory output's farthest load within 20 um.
- setup +0.03 ns and hold +0.15 ns after the clock-tree stage's repair, and -0.33 ns (TNS -2.36 ns) and +0.02 ns on the global routes, with no overflow.
- every port meets only buffers except ``clk_core``, which drives the root gate ``u_root_gate`` directly beside the buffer of the ungated branch, as the partition's clock script builds it.

Not run
-------

- Detailed routing, extraction and sign-off at either level. A make run of the top started the partition's detailed route to rebuild its views, and it was stopped after 23 minutes.
- The top on views of the changed partition.
- The top on the merged RTL and clock-tree scripts.
