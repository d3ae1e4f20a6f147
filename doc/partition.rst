Correlator partition
====================

``corr_partition`` holds ``CHANNELS`` correlator channels (5, chosen from 5 to 7 by the trial synthesis below), the two 256x48 dump memories they share, and the logic that connects them to the top.
Every fourth core cycle at most, the top presents one 4-bit I/Q sample on the ``sample_*`` ports.
The partition copies it to every channel through two register stages.
Each enabled channel mixes the sample to baseband with its carrier replica, multiplies it by twelve delayed chips of its C/A replica and adds the twelve products into complex accumulators.
At each epoch marker the twelve sums of each channel that was running go to dump registers, and the dump writer copies them into the memories, two words a cycle.
The estimator and the register bus then read the memories through the ``mem_*`` ports.

Everything below is clocked by ``clk_core``.
We count cycles from P, the cycle in which a sample is valid at the partition ports.
Port widths are given in the Highworth-CORR interfaces note, section "Partition ports", and the dump word and channel registers in the sections "Dump word" and "Channel registers" of the same note.

Channel datapath
----------------

Carrier replica and mixer
^^^^^^^^^^^^^^^^^^^^^^^^^

The carrier NCO is a 32-bit phase accumulator.
Its three top bits select a cosine and sine from this table.

.. list-table::
   :header-rows: 1

   * - Phase bits 31:29
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The mixer forms ``bb_i = I*cos + Q*sin`` and ``bb_q = Q*cos - I*sin`` as 7-bit signed values (their magnitude is at most 24).
Because every table entry is 1 or 2 in magnitude, each product is the sample, doubled or negated as needed, and no multiplier is built.
The phase advances by the frequency word once per sample, after the sample's product has been formed.

Code replica and tap line
^^^^^^^^^^^^^^^^^^^^^^^^^

The code NCO is a 32-bit chip-fraction accumulator that adds the code frequency word once per sample.
Each carry out of bit 31 steps the C/A generator by one chip, after the chip of the current sample has been taken.
The generator holds the G1 and G2 registers of IS-GPS-200, 10 bits each, with stage n in bit n-1 as in ``CODE_INIT``.
G1 feeds back stages 3 and 10, and G2 stages 2, 3, 6, 8, 9 and 10.
The chip is G1 stage 10 xor the two G2 stages named by the PRN taps of ``CODE_INIT``, and a tap value outside 1 to 10 reads as 0.
A chip of 0 counts as +1 and a chip of 1 as -1.

The tap line is an 89-bit shift register that takes the chip of every sample.
Tap k (k = 0 to 11) is the chip of 8k samples earlier, so tap 0 is the prompt chip of the current sample.

Epochs and channel enable
^^^^^^^^^^^^^^^^^^^^^^^^^

An epoch runs from one marker sample (``sample_epoch`` high with ``sample_valid``) up to, but not including, the next.
``CTRL.enable`` may be written at any time, and it takes effect at the next marker.
At each marker a channel does one of four things, chosen by ``enable`` and by ``active``, which says that the channel integrated in the epoch that has just ended.

.. list-table::
   :header-rows: 1

   * - ``active``
     - ``enable``
     - At the marker
   * - 0
     - 0
     - Nothing. The channel stays off and is not dumped.
   * - 0
     - 1
     - Start. Phase is loaded from ``CARR_INIT``, G1, G2 and the PRN taps from ``CODE_INIT``, the chip fraction is cleared and the tap line is cleared to chip 0 (+1). The marker sample is the first one integrated.
   * - 1
     - 1
     - Continue. The replicas run on without a reload. The sums are dumped, and the marker sample starts the new sums from zero.
   * - 1
     - 0
     - Stop. The sums are dumped and the channel then integrates nothing.

``CARR_FREQ`` and ``CODE_FREQ`` are copied into working registers at every marker that the channel takes (start, continue or stop), and the marker sample already advances by the new words.
A write to a channel register is therefore stored at once and used from the next marker.
A channel can only be given a new initial phase by switching it off for at least one epoch.

The first sample of the started epoch uses phase ``CARR_INIT`` and the chip given by the loaded G1 and G2 states.
Tap k reads the cleared chips, and so adds ``+bb``, in the first 8k samples after a start.

Accumulator bank and sample slot
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each tap k has a complex accumulator of two 22-bit signed halves with a saturation flag for each half.
The twelve accumulators form a ring of four groups of three (group n holds taps 3n to 3n+2), and the ring passes through three complex adders.
A sample that a channel takes is handled in five cycles.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - P+2
     - The sample is in the channel copy of the fan-out. Mixer and chip are computed and registered, and the NCOs, the code generator and the tap line step.
   * - P+3
     - Group 0 (taps 0 to 2) passes the adders.
   * - P+4
     - Group 1 (taps 3 to 5)
   * - P+5
     - Group 2 (taps 6 to 8)
   * - P+6
     - Group 3 (taps 9 to 11). The ring is back in its starting position.

The ring is clocked only in these four bank cycles. Group n is therefore always at the adders in cycle P+3+n, and the tap of each adder lane is fixed by the cycle.
With a sample every four cycles, cycle P+6 of one sample is cycle P+2 of the next, and the bank is busy in all cycles.

The adders add ``+bb`` for a chip of 0 and ``-bb`` for a chip of 1, to I and to Q separately.
A sum that would leave the 22-bit range is clamped to -2^21 or 2^21-1 and its flag is set.
A flag stays set until the marker sample restarts the sums from zero.

Dump registers and read-out
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The dump registers form a second ring of four groups.
In the four bank cycles of a marker sample that ends an active epoch, the old sums of the group at the adders are shifted into the dump ring on the same edge that stores the new sums, so the dump ring is complete from cycle P+7.
These are the sums of every sample from the previous marker up to the one before this marker.

The read-out mux sits inside the channel, so only two 46-bit words a cycle leave it.
Word pair k (k = 0 to 5) is tap k for bank 0 and tap k+6 for bank 1.
Pairs 0 to 2 are read from dump slots 0 and 2.
After pair 2 the dump ring shifts once, which brings groups 1 and 3 into those slots for pairs 3 to 5.
The group shifted in behind them is never read.

Sample and epoch fan-out
------------------------

The ``sample_*`` ports are registered once at the port (cycle P+1).
The second stage has one copy of ``sample_valid``, ``sample_i``, ``sample_q`` and the marker for each channel and one copy of the marker for the dump writer (cycle P+2). All channels and the writer therefore see a sample in the same cycle.
Each copy is placed in the region of the channel it drives.
The RTL marks the copies with a keep attribute, because synthesis would otherwise merge registers that have the same inputs.
``sample_slot`` and ``sample_tag`` are held by the writer copy from one marker to the next.

Dump writer
-----------

The writer captures the ``active`` bits of all channels in cycle P+2 of a marker as ``dump_mask``.
After four cycles it visits the channels in order, six cycles each, whether or not they were dumped.
In cycle P+7+6c+k it writes word pair k of channel c, if channel c is in the mask, to address ``{sample_slot, c, k}`` of both memories, with ``sample_tag`` of the marker in bits 47:46.
A partition of five channels finishes in 30 cycles, and one of six in 36.

``dump_done`` is high for one cycle in cycle P+7+6*CHANNELS (P+37 at five channels), with ``dump_slot`` and ``dump_mask``.
It follows every marker, also when the mask is zero and nothing was written, and it comes from logic that is never clock gated.
Channels outside the mask keep their old words in the memories.

Consecutive markers must be at least 6*CHANNELS+5 cycles apart (12 samples cover every ``CHANNELS`` up to 7), so that a dump has been written and ``dump_done`` sent before the next marker reaches the writer and the dump registers.

Memory reads
------------

Both memories have one port, which is shared by the dump writer, the estimator (``mem_est_*``) and the register window (``mem_reg_*``).
The register window holds its request and address until it is granted.
The estimator may instead withdraw a refused request in the next cycle and ask again later, and a withdrawn request has no effect (no read and no ``mem_est_rvalid``).
The address is ``{bank, slot[1:0], channel[2:0], tap modulo 6}``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - G
     - ``mem_est_grant`` or ``mem_reg_grant`` high. The request is taken and may change in cycle G+1.
   * - G+1
     - The memory of the addressed bank is read.
   * - G+2
     - The read data is registered next to the memory, loaded by the read flag.
   * - G+3
     - ``mem_est_rvalid`` or ``mem_reg_rvalid`` high for one cycle, with the word on ``mem_rdata``

Priority goes to the dump writer, then to the estimator, then to register reads.
A request is refused in the cycle before each write, because the read would need the memory in the write cycle.
These are cycles P+6+6c+k for every channel c in the mask.
When both requests are present and not refused, the estimator is granted and the register read waits.
A register read is therefore granted in the first cycle in which the estimator does not request and no write follows.
One read can be granted in every cycle, and the reads of each requester return in the order of their grants.

``mem_*_grant`` depends on ``mem_*_req`` through one gate level in the same cycle.
It is the only path from an input port to an output port.
``mem_rdata`` is valid only with an ``rvalid``, and between reads it may show the other bank.

A read takes the memory as it is after every write of cycle G or earlier.
A read of the slot being dumped thus returns the old word or the new one, depending on whether it was granted before or after the write of that word.
A read requested in the cycle of ``dump_done`` or later returns the new dump.

Channel register port
---------------------

``cfg_req`` and its address and data are registered at the port in cycle R+1.
In that cycle a write is stored in the addressed register and a read selects its value.
``cfg_ack`` is high in cycle R+2, exactly two cycles after ``cfg_req``, for reads and writes alike.
``cfg_rdata`` carries the read value with ``cfg_ack`` and is zero in every other cycle and for writes.
Reserved registers 5 to 7 and channel numbers of ``CHANNELS`` or more read as zero and ignore writes.

A request may come in every cycle.
A read returns every write whose request came at least one cycle before it.
A write whose ``cfg_req`` is in cycle P of a marker or earlier is used by that marker, and a later write waits for the next one.
``CTRL.active`` shows the result of a marker to reads whose ``cfg_req`` is in cycle P+2 or later.

Clock gating
------------

The clock gates are ``clock_gate`` wrappers with the test enable tied to ``test_mode``, which clocks all flops during scan shift.
A gate enable is computed from flops in the cycle before the edge that it lets through.
Every flop sits behind at most two gates in series, the root gate and one leaf gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Fed from
     - Open while
     - Clocks
   * - none
     - ``clk_core``
     - always
     - Fan-out registers, ``cfg_*`` port registers, dump writer, address stage of the reads, root enable flop
   * - root
     - ``clk_core``
     - the root enable flop is set (see below)
     - Leaf gates, bank-cycle stages and ``CTRL.enable``, both memories, read flags and read data registers
   * - sample (one per channel)
     - root
     - the channel takes the sample in cycle P+2
     - NCOs, code generator, tap line, mixer output, epoch flags
   * - bank (one per channel)
     - root
     - bank cycles P+3 to P+6
     - Accumulator ring
   * - dump (one per channel)
     - root
     - bank cycles of a marker that ends an active epoch, or the read-out shift
     - Dump ring
   * - register (four per channel)
     - root
     - that register is written
     - ``CARR_FREQ``, ``CODE_FREQ``, ``CARR_INIT``, ``CODE_INIT``

The root gate's enable is a flop on the ungated branch, placed beside the gate, so that no enable path starts under the gated tree.
The flop is loaded in every cycle with the OR of these requests:

- a channel has ``active`` or ``enable`` set, a bank cycle running, a write, or a dump ring shift
- the dump writer is waiting or writing with a nonzero mask
- a read is between its address stage and ``rvalid``
- a ``cfg_*`` access is in cycle R+1
- ``cfg_req``, ``mem_est_req`` or ``mem_reg_req`` is high at the port

Because the flop delays each request by one cycle, a request must be known one cycle before the edge that it needs.
The port requests are taken in the cycle before their register stage, and a channel, writer or reader state is set by an edge that the gate already passed while its cause was still present.
No access therefore takes longer than with a direct enable, and the root gate stays open for one cycle after the last request.

A channel that stops at a marker keeps its bank and dump gates open until its dump ring is loaded in cycle P+6, and it gets one more dump-ring edge when the writer shifts it.
A channel that is enabled but waits for its start marker keeps the root gate open, because the start must be taken at the marker sample.
With every channel off and samples arriving, only the ungated branch runs.
The root gate then opens only for ``cfg_*`` accesses and reads.

All gates are open while ``rst_core_n`` is low. The reset sets the root enable flop, and each leaf enable includes the inverted reset.
A reset that is low from power-up has no falling edge, and the gate-level flop models then clear only at a clock edge.

Reset and test
--------------

``rst_core_n`` comes synchronized from the top and clears every flop asynchronously to zero, except the root enable flop, which it sets.
After reset every channel is off, the memories hold no defined data, and the first marker gives ``dump_done`` with a zero mask.
``scan_out`` is tied low and ``scan_in`` and ``scan_en`` are unused until scan insertion, which builds eight chains.
``test_mode`` is used only for the test enables of the clock gates.

Size
----

The flops of one channel follow from the datapath.

.. list-table::
   :header-rows: 1

   * - Item
     - Flops
   * - Accumulator ring, 12 x (2 x 22 + 2 flags)
     - 552
   * - Dump ring
     - 552
   * - Carrier phase, frequency copy and mixer output
     - 78
   * - Code fraction, frequency copy, G1, G2 and PRN taps
     - 92
   * - Tap line
     - 89
   * - Epoch flags and bank-cycle stage
     - 7
   * - Channel registers
     - 125
   * - Fan-out copy
     - 10
   * - Channel total
     - 1,505

The rest of the partition adds 224 flops (fan-out port stage and writer copy 19, register port 73, dump writer 17, reads 114, root enable 1).
At five channels this gives 7,749 flops, and at six 9,254.
Synthesis merges the two top bits of each mixer output, which always agree (the magnitude is at most 24).
The trial synthesis below was run before the root enable flop was added and the channel gates were removed.

We synthesized the partition with Yosys against the IHP slow-corner Liberty, with the SRAM as a black box, and counted cells without buffers.
The counts include the two SRAM macros and the clock gates.

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - Cells
     - Flops
     - Clock gates
   * - 5
     - 18,885
     - 7,737
     - 41
   * - 6
     - 22,515
     - 9,241
     - 49
   * - 7
     - 26,135
     - 10,745
     - 57

Five channels come nearest the 16,500-cell target, so ``CHANNELS`` is 5.
With the present clock gating the five-channel netlist has 7,748 flops and 36 clock gates (one root gate and seven for each channel).
A channel costs about 3,600 cells, of which about 1,000 are the six saturating adders and about 1,500 are flops.
