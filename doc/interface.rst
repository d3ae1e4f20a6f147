Highworth-CORR interfaces
=========================

``corr_top`` meets the chip at three interfaces: a 4-bit I/Q sample input on ``clk_sample``, an AXI4-Lite register bus with the epoch strobe and the interrupt on ``clk_axi``, and a 64-bit result stream on ``clk_core``.
The four ``corr_partition`` blocks inside it are hardened on their own, so their ports are fixed here as well.
The testbench is written from this note, so every rule is given in clock edges wherever its timing can be seen at the ports.
How the top is built is described in the top specification.

Conventions
-----------

- Every signal is active high unless its name ends in ``_n``.
- Numbers are two's complement where a field is called signed.
- A "core cycle" is one period of ``clk_core`` (7.35 ns), an "AXI cycle" one of ``clk_axi`` and a "sample" one of ``clk_sample``.
- Edges are rising edges. An input is "sampled" at an edge when a flop of that clock captures it there.
- AXI edge ``a`` and core edge ``2a`` are the same instant, because ``clk_axi`` is ``clk_core`` divided by two with aligned rising edges.
- Fields marked *reserved* read as zero and ignore writes.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 136 MHz
   * - ``clk_axi``
     - in
     - 1
     -
     - Register bus clock, ``clk_core`` divided by two, rising edges aligned with ``clk_core`` at the pins
   * - ``clk_sample``
     - in
     - 1
     -
     - ADC sample clock, 34 MHz, phase unknown
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_sample_n``
     - in
     - 1 each
     -
     - Reset of each domain, active low, asynchronous to every clock
   * - ``sample_i``, ``sample_q``
     - in
     - 4 each
     - ``clk_sample``
     - ADC sample, signed, captured on every rising edge
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 16 each
     - ``clk_axi``
     - AXI4-Lite byte address; bits 1:0 are ignored
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rready``
     -
     - 1 each
     - ``clk_axi``
     - AXI4-Lite handshakes (``*ready`` of AW, W and AR and ``*valid`` of B and R are outputs)
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32 each
     - ``clk_axi``
     - Write and read data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``clk_axi``
     - Byte strobes, ignored: every write stores all 32 bits
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``clk_axi``
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``epoch_strobe``
     - in
     - 1
     - ``clk_axi``
     - High for one AXI cycle at the start of each epoch (nominally every 1 ms)
   * - ``irq``
     - out
     - 1
     - ``clk_axi``
     - Level interrupt, ``STATUS & IRQ_ENABLE`` not zero
   * - ``result_data``
     - out
     - 64
     - ``clk_core``
     - Result word
   * - ``result_valid``, ``result_last``
     - out
     - 1 each
     - ``clk_core``
     - Word valid, last word of a record
   * - ``result_ready``
     - in
     - 1
     - ``clk_core``
     - Engine accepts the word when ``result_valid`` and ``result_ready`` are both high on a rising edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     -
     - Held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40 each
     -
     - Scan chains 0 to 31 are partition chains (partition p, chain c is bit 8p+c), 32 to 37 the top's ``clk_core`` chains, 38 the ``clk_axi`` chain and 39 the ``clk_sample`` chain. ``scan_out`` is tied low in the RTL and driven after scan insertion.

Every output of the register bus, ``irq`` and the result stream comes straight from a flop.
The integrator must balance ``clk_axi`` and ``clk_core`` at the block pins to within 0.10 ns either way (integration notes, section Clocking), because the paths between the two domains are timed as ordinary single-cycle paths.

Resets
------

Each reset input is synchronized in its own domain for assertion and for release, so a reset acts only on clock edges of its domain, and the clocks must run while a reset is held.
Let ``t`` be the first edge of the domain at which its reset input is sampled low, and ``u`` the first edge at which it is sampled high again.
Edges are counted in the clock of that domain.

- Just after edge ``t+1`` the domain is *stopped*. Logic that samples this at an edge from ``t+2`` on, in any clock, lowers the readies of its ports and ignores the crossings to the domain. A ready therefore falls at the first edge of its port's clock at or after ``t+2``, and a handshake at that same edge is still completed.
- The registers of the domain are cleared just after edge ``t+3`` and held clear up to edge ``u+3``.
- Edge ``u+4`` is the first at which the domain works normally. A ready can rise at the first edge of its port's clock at or after ``u+4``, so the first handshake is one edge of that clock later.

So the readies fall and the crossings are ignored before any register clears, and no port accepts a transfer while the logic behind it is in reset.
For the AXI ports during a core reset, ``t`` and ``u`` are core edges and the AXI edges are core edges ``2a``, as in the conventions.
In ``test_mode`` every reset synchronizer is bypassed and held inactive.
A reset shorter than its minimum length may be missed by a synchronizer and then has no defined effect.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Crossings it must clear
   * - ``rst_sample_n``
     - 2 samples (8 core cycles)
     - Sample FIFO, both sides
   * - ``rst_core_n``
     - 2 samples (8 core cycles, 4 AXI cycles)
     - Sample FIFO, both sides, and the register bus forwarding
   * - ``rst_axi_n``
     - 2 AXI cycles (4 core cycles)
     - Register bus forwarding and epoch strobe

``rst_sample_n`` alone clears the sample capture and the write side of the sample FIFO.
The write side stops at ``clk_sample`` edge ``t+2``, and the core side sees that through a two-stage synchronizer, clears the read pointer and the write-pointer synchronizer, and stops sending samples to the partitions, all before the write pointer clears at edge ``t+3``.
The read side stays clear until the write side runs again.
The register bus, the estimator, the partitions and every register keep working, and the channels simply receive no samples while the stream is stopped.
When both sides are running again the stream restarts at half full, as after any reset, and the epoch in progress is marked invalid.

``rst_core_n`` alone clears every ``clk_core`` register: the registers of the register block, the epoch count, the read side of the sample FIFO, the partitions, the estimator, the tracker and the result stream.
The write side of the sample FIFO sees it through a two-stage synchronizer on ``clk_sample`` and is cleared as well.
While the core domain is stopped the AXI slave holds ``s_axi_awready`` and ``s_axi_arready`` low, and ``s_axi_wready`` low unless a write address is already accepted.
An access accepted before that, or whose write data is still to come, is answered with ``SLVERR``.
A write whose data was taken before the core domain stopped, or at the edge at which ``s_axi_wready`` falls, and whose address comes after the domain works again is carried out and answered ``OKAY``.
``result_valid`` is low from the edge at which the registers clear.
SRAM contents are not cleared: the shape table, the tracker history and the dump memories keep their words.

``rst_axi_n`` alone clears the AXI slave, the ``epoch_strobe`` register and the ``irq`` register.
From edge ``t+2`` the slave holds ``s_axi_bvalid`` and ``s_axi_rvalid`` low as well as its readies, so a response still waiting at that edge is withdrawn and never reaches the master after its reset.
A response may still be raised, or taken, at edges ``t`` and ``t+1``, because the slave has not seen the reset yet.
The core side sees it as a synchronous level and, from core edge ``2t+3`` (``t`` counted in AXI edges), takes no new access and drops the response of the access it holds (the core-side copy of the forwarded request).
An access that the core side has already begun is completed inside the core and its response discarded, and an access held back by an epoch marker (see Requests that meet) is dropped.
The epoch in progress is marked invalid, because a strobe may be lost.
The sample stream, the estimator and the result stream carry on.

With more than one reset low the effects add up, and each domain leaves reset as its own rule says.
The read side of the sample FIFO never starts before the write side has cleared, whatever the order of release.

Register bus
------------

The slave serves one access at a time.
It holds a write address, write data and a read address in three registers, each with its own ready, so a read can be accepted while a write is still waiting for its data.
An access is complete at the edge of its AR handshake (read) or of the later of its AW and W handshakes (write).
It is forwarded to the core side at the edge after it is complete, or at the edge after the response handshake of the access before it, whichever is later.
When a read and a write are both waiting, the write is forwarded first.

Readies are registered. A ready falls at the edge of its handshake and rises at the edge that completes the response of that access.
For a control and status register, an access forwarded at AXI edge ``f`` raises ``s_axi_bvalid`` or ``s_axi_rvalid`` at edge ``f+2``, so its response handshake is at edge ``f+3`` at the earliest.
A channel-state access (``DELAY_INIT`` to ``AMP_SEC``) that is not answered with ``SLVERR`` raises its response at edge ``f+4``, whatever the estimator is doing.
The first access forwarded after ``rst_axi_n`` is released can answer later than this, because the core side first completes an access that the reset abandoned, and the count above then starts when that access has finished.
Other window accesses wait for the estimator, the tracker, the dump-memory arbiter or an epoch marker, and respond between these edges:

.. list-table::
   :header-rows: 1

   * - Access, not answered with ``SLVERR``
     - Earliest
     - Latest
     - Latest when
   * - Shape-table low-word write (staging)
     - ``f+2``
     - ``f+2``
     -
   * - Shape-table read or high-word write
     - ``f+4``
     - ``f+5``
     - the fit reads the table in the two cycles after the request
   * - Tracker-history read
     - ``f+5``
     - ``f+7``
     - a record is taken in the cycle after the request
   * - Dump-window read
     - ``f+5``
     - ``f+5+3*CHANNELS``
     - the dump writer starts its 6*``CHANNELS`` write cycles with the request
   * - Channel-register access
     - ``f+3``
     - ``f+13``
     - the access is held for a marker of a strobe sampled at ``s = f``

The latest edges hold for epochs of at least ``EPOCH_MIN`` and whether or not samples flow.
An access answered with ``SLVERR`` while the core domain works responds at ``f+2``.
A response stays until its handshake.

``SLVERR`` is returned for:

- an unused address or a region that does not exist at this ``CHANNELS``
- a write to a read-only region
- a channel-window access to a channel of ``CHANNELS`` or more
- a channel-state access to a channel of 4*``CHANNELS`` or more
- any access while the core domain is stopped, with read data ``0x0000_0100``

Other ``SLVERR`` reads return zero.
A write to a read-only register inside the control block is ignored and answered ``OKAY``.
A write answered ``SLVERR`` because of a core reset may or may not have reached an SRAM word, and every register it could have changed is cleared by that reset.
A write forwarded at AXI edge ``f`` is carried out if ``rst_axi_n`` is sampled high at every edge up to ``f-1``.
If ``rst_axi_n`` is first sampled low at edge ``f-1`` or earlier, the write is not carried out.
A write forwarded while the core side still completes an access abandoned by an earlier ``rst_axi_n`` may be dropped by a further ``rst_axi_n`` that arrives before the write is taken (order free).

Epoch strobe and markers
------------------------

A strobe is the rising edge of the registered ``epoch_strobe``.
A strobe sampled at AXI edge ``s`` becomes one core pulse in the core cycle that begins at core edge ``2s``, and a marker is then pending from core edge ``2s+1``.
The pending marker is put on the next sample sent to the partitions, so while samples flow it is at the partition ports, with ``sample_valid``, in a cycle that begins at one of the core edges ``2s+2`` to ``2s+5``.
A strobe that arrives while a marker is still pending (for example while the sample stream is stopped) is merged with it.
A strobe is ignored when the AXI domain or the core domain is stopped.

The epoch number counts markers sent since the core reset, modulo 2^16.
Epoch ``n`` runs from marker ``n`` to marker ``n+1``, and epoch 0 is the time before the first marker, in which no channel integrates.
Marker ``n+1`` carries ``sample_slot`` = n mod 3 and ``sample_tag`` = n mod 4 of the epoch that has just ended, where the slot is counted continuously and does not jump when the epoch number wraps.
``EPOCH`` reads ``n`` between the two markers.
So after a core reset ``EPOCH`` reads 0, the first marker carries slot 0 and tag 0 and makes ``EPOCH`` read 1, and the first records that can carry data are those of epoch 1, dumped into slot 1 at the second marker.

An epoch is invalid when, at any time between its starting marker and the next one, the sample FIFO was re-centred or restarted, or a reset of any domain was in progress.
Epoch 0 after a core reset is always invalid.
A restart makes invalid the epoch in which the stream stopped, not the epoch that starts on the first sample after it.
An event in the core cycle in which a marker is sent counts for both epochs.

Epochs shorter than ``EPOCH_MIN`` (given in the top specification) are outside this specification.

Sample stream
-------------

The core side starts reading the sample FIFO when it holds four samples, and then reads one sample every four core cycles.
All four partitions receive each sample in the same core cycle, with ``sample_valid`` high for that cycle.

- Underflow: the FIFO is empty when a read is due. ``STATUS`` [1] is set, the stream stops, and reading restarts when the FIFO again holds four samples. ``clk_sample`` may stop outside a reset, which gives an underflow.
- Overflow: a sample arrives while the FIFO is full as seen from the write side. The sample is dropped, ``STATUS`` [0] is set, and the stream stops while the core side discards samples until the FIFO holds four, then reads on.
- Restart: after a reset of either domain the FIFO starts empty. Let ``u`` be the first ``clk_sample`` edge at which ``rst_sample_n`` is sampled high after it was low, and ``v`` the first ``clk_sample`` edge at which ``rst_core_n`` is sampled high after it was low (a reset that did not take part is left out). The first sample sent is the one on ``sample_i`` and ``sample_q`` at ``clk_sample`` edge ``u+4`` or ``v+2``, whichever is later.

Each of these marks the epoch in progress invalid.
The sample count in the result header counts samples sent to the partitions since the read side last left reset, modulo 2^16, so the first sample after a restart is number 0 and the count goes on across a re-centring.

Interrupt
---------

``irq`` is a flop on ``clk_axi`` that is high while any bit of ``STATUS`` [4:0] is set together with its bit in ``IRQ_ENABLE``.
It follows a change of ``STATUS`` or ``IRQ_ENABLE`` at the next AXI edge, and it is low while either domain is in reset.

Result stream
-------------

``result_data``, ``result_valid`` and ``result_last`` leave from flops.
``result_ready`` goes only to a two-entry skid buffer, so the engine may lower it at any edge.
``result_data`` and ``result_last`` are defined only while ``result_valid`` is high.
Outside the block, 3.7 ns of the 7.35 ns core period is budgeted on each side of the result port, counted from the mean clock arrival at the port registers.
A word is held until it is accepted, and words of different records never interleave.
There is no limit on how long ``result_ready`` may stay low: the estimator stalls behind the skid buffer and, when a newer epoch is dumped, drops whole records of the older one (``DROP_COUNT``).
A core reset clears the port registers at edge ``t+3`` (section Resets), so a record that is still being sent then ends without ``result_last``.
The first word after the reset is the header of a new record.

Partition ports
---------------

``CHANNELS`` is the number of channels in a partition (5 to 7). Channel ``c`` of partition ``p`` is receiver channel ``CHANNELS*p + c``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock
   * - ``rst_core_n``
     - in
     - 1
     - Core reset, already synchronized by the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains of this partition
   * - ``sample_valid``
     - in
     - 1
     - One sample on this cycle, at most once every four cycles
   * - ``sample_i``, ``sample_q``
     - in
     - 4 each
     - Sample, signed
   * - ``sample_epoch``
     - in
     - 1
     - This sample is the first of a new epoch (the epoch marker); only with ``sample_valid``
   * - ``sample_slot``
     - in
     - 2
     - With the marker, the slot (0 to 2) into which the epoch that has just ended is dumped
   * - ``sample_tag``
     - in
     - 2
     - With the marker, the epoch tag (epoch number modulo 4) of the epoch that has just ended
   * - ``cfg_req``
     - in
     - 1
     - Channel register access, one cycle
   * - ``cfg_we``
     - in
     - 1
     - Write when high, read when low
   * - ``cfg_addr``
     - in
     - 6
     - ``{channel[2:0], register[2:0]}``
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - One cycle, exactly two cycles after ``cfg_req``, for reads and writes
   * - ``cfg_rdata``
     - out
     - 32
     - Read data, valid with ``cfg_ack`` (zero for a write)
   * - ``mem_est_req``, ``mem_reg_req``
     - in
     - 1 each
     - Read request from the estimator and from the register window. A register read is held until granted, and the estimator may withdraw a refused request, which then has no effect
   * - ``mem_est_addr``, ``mem_reg_addr``
     - in
     - 9 each
     - ``{bank, slot[1:0], channel[2:0], tap[2:0]}``
   * - ``mem_est_grant``, ``mem_reg_grant``
     - out
     - 1 each
     - Request taken in this cycle
   * - ``mem_est_rvalid``, ``mem_reg_rvalid``
     - out
     - 1 each
     - ``mem_rdata`` holds the data of that requester's oldest granted read
   * - ``mem_rdata``
     - out
     - 48
     - Dump word
   * - ``dump_done``
     - out
     - 1
     - One cycle, once for every epoch marker, when the dump of that marker is in memory
   * - ``dump_slot``
     - out
     - 2
     - With ``dump_done``, the slot written
   * - ``dump_mask``
     - out
     - ``CHANNELS``
     - With ``dump_done``, the channels dumped (zero when no channel was enabled)

The top drives the sample ports of all four partitions from one set of flops, so every partition sees a sample and its marker in the same cycle.
The top sends ``cfg_req`` to one partition at a time and never while a marker is pending with the sample stream running, nor earlier than 16 cycles after the marker cycle at the partition ports.
While the stream is stopped it sends ``cfg_req`` with a marker pending, and the marker then reaches the partition ports two cycles after ``cfg_req`` at the earliest.
A partition must therefore:

- act on a ``cfg_*`` access whose ``cfg_req`` comes two or more cycles before the marker cycle as before the marker, so a write is used from that marker
- act on an access whose ``cfg_req`` comes 16 or more cycles after the marker cycle as after the marker, so a write is used from the next marker and ``active`` reads the state of the new epoch

Channel registers
-----------------

Each channel has these registers, reached at the top through the channel window and inside the partition through ``cfg_addr``.
A write to ``CTRL``, ``CARR_FREQ``, ``CODE_FREQ``, ``CARR_INIT`` or ``CODE_INIT`` is stored at once and used from the next epoch marker.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Fields
   * - 0
     - ``CTRL``
     - [0] ``enable`` (read back as written); [1] ``active``, read only: the channel integrates in the current epoch
   * - 1
     - ``CARR_FREQ``
     - [31:0] carrier phase step per sample, unsigned, in units of 2^-32 cycle
   * - 2
     - ``CODE_FREQ``
     - [31:0] code phase step per sample, unsigned, in units of 2^-32 chip
   * - 3
     - ``CARR_INIT``
     - [31:0] carrier phase loaded at the marker where the channel starts
   * - 4
     - ``CODE_INIT``
     - [9:0] G1 state and [19:10] G2 state loaded at the start marker, [23:20] and [27:24] the two G2 taps (1 to 10) of the PRN, [31:28] reserved
   * - 5 to 7
     -
     - reserved

Dump word
---------

Each of the 12 taps of a channel gives one 48-bit word per epoch.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [21:0]
     - accumulated I, signed, saturated
   * - [43:22]
     - accumulated Q, signed, saturated
   * - [44]
     - I saturated during the epoch
   * - [45]
     - Q saturated during the epoch
   * - [47:46]
     - epoch tag

The dump memory of a partition holds bank 0 (taps 0 to 5) and bank 1 (taps 6 to 11) at address ``{slot[1:0], channel[2:0], tap[2:0]}``, where ``tap`` is the tap number modulo 6.
Words that no dump has written read as undefined data.

Register map
------------

The register bus decodes ``s_axi_awaddr`` and ``s_axi_araddr`` as follows.
Every access is 32 bits wide.

.. list-table::
   :header-rows: 1

   * - Address
     - Region
   * - 0x0000 to 0x003C
     - Control and status registers
   * - 0x0400 to 0x05FC
     - Estimator channel state: 0x0400 + 16 * channel + 4 * word, channels 0 to 4*CHANNELS−1
   * - 0x1000 to 0x13FC
     - Channel window: 0x1000 + 4 * {partition[1:0], channel[2:0], register[2:0]}
   * - 0x2000 to 0x27FC
     - Shape table: entry ``i`` low word at 0x2000 + 8i, high word at +4
   * - 0x3000 to 0x37FC
     - Tracker history: entry ``i`` low word at 0x3000 + 8i, high word at +4 (read only)
   * - 0x4000 to 0x7FFC
     - Dump memories: 0x4000 + 8 * {partition[1:0], bank, address[7:0]}, low word at +0 (bits 31:0), high word at +4 (bits 47:32 in bits 15:0, bits 31:16 zero), read only

Every other address is unused.

Control and status registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - [31:16] 0x4843, [15:8] ``CHANNELS``, [7:0] 4 (partitions)
   * - 0x04
     - ``CTRL``
     - RW
     - [0] ``est_enable``: fit each dumped epoch; [1] ``force_iter``: always run ``ITER_MAX`` iterations (no convergence stop); [2] ``trk_enable``
   * - 0x08
     - ``STATUS``
     - RW1C
     - [0] FIFO overflow, [1] FIFO underflow, [2] record dropped, [3] distortion flagged, [4] zero divisor, sticky; [8] core domain in reset (read only)
   * - 0x0C
     - ``IRQ_ENABLE``
     - RW
     - Same bit positions as ``STATUS`` [4:0]
   * - 0x10
     - ``DROP_COUNT``
     - RO
     - [15:0] channel records dropped, saturating; cleared by writing 1 to ``STATUS`` [2]
   * - 0x14
     - ``EPOCH``
     - RO
     - [15:0] epoch number of the last marker sent to the partitions
   * - 0x18
     - ``ITER_MAX``
     - RW
     - [3:0] iterations per channel and epoch, 1 to 8 (0 reads as written and acts as 1, values above 8 act as 8)
   * - 0x1C
     - ``DET_FLOOR``
     - RW
     - [15:0] determinant floor, unsigned, as a fraction of g11*g22 in units of 2^-16
   * - 0x20
     - ``AMP_FLOOR``
     - RW
     - [15:0] floor on the secondary amplitude, compared with ``max(|I|, |Q|) + (min(|I|, |Q|) >> 1)`` as the estimator specification gives
   * - 0x24
     - ``MIN_SEP``
     - RW
     - [15:0] minimum separation of the two delays, in delay units
   * - 0x28
     - ``MAX_STEP``
     - RW
     - [15:0] largest delay change per iteration, in delay units
   * - 0x2C
     - ``CONV_STEP``
     - RW
     - [15:0] convergence: both delay steps at most this
   * - 0x30
     - ``SEARCH_OFFSET``
     - RW
     - [15:0] secondary delay restart offset from the main delay, in delay units
   * - 0x34
     - ``TRK_THRESH``
     - RW
     - [15:0] secondary magnitude above which an epoch counts as distorted
   * - 0x38
     - ``TRK_PERSIST``
     - RW
     - [3:0] distorted epochs in a row that flag distortion (0 acts as 1)
   * - 0x3C
     - ``TRK_FLAGS``
     - RO
     - [4*CHANNELS−1:0] distortion flag of each channel, all cleared by writing 1 to ``STATUS`` [3]

Every register resets to zero.
A ``STATUS`` bit is set by its event and cleared by writing 1 to it, and an event in the cycle of the clearing write leaves the bit set.
The same holds for ``DROP_COUNT`` (a drop in the clearing cycle leaves the count at 1) and for ``TRK_FLAGS``, whose clearing cycle is the core cycle after that of the write.
``STATUS`` [8] is 0 in every ``OKAY`` read, because an access while the core domain is in reset is answered with ``SLVERR`` and the read data ``0x0000_0100``.

Windows
^^^^^^^

Each channel has four words of estimator state at 0x0400 + 16 * channel.
A write to words 1 to 3 is answered with ``SLVERR``.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Fields
   * - 0
     - ``DELAY_INIT``
     - RW
     - [15:0] main and [31:16] secondary delay that the channel starts from on its first fitted epoch
   * - 1
     - ``DELAY``
     - RO
     - [15:0] main and [31:16] secondary delay of the last fit
   * - 2
     - ``AMP_MAIN``
     - RO
     - [15:0] I and [31:16] Q of the main amplitude
   * - 3
     - ``AMP_SEC``
     - RO
     - [15:0] I and [31:16] Q of the secondary amplitude

A shape table entry holds the shape value ``R`` in [15:0] and the slope ``dR`` in [31:16], both signed.
Bits [63:32] are reserved in use, but they are stored and read back.
A low-word write is held in a staging register of the register block, and the high-word write stores the staging register and its own data in the table as one 64-bit word.
Reads return the table entry, never the staging register, and the staging register is cleared by ``rst_core_n`` only.

Tracker history entry ``i`` = ``{channel[4:0], epoch[2:0]}`` belongs to a channel and the epoch number modulo 8.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [15:0]
     - secondary magnitude
   * - [31:16]
     - secondary delay
   * - [47:32]
     - main delay
   * - [48]
     - secondary unresolved
   * - [49]
     - distorted
   * - [63:50]
     - reserved

Entries that the tracker has not written read as undefined data.

Tracker
^^^^^^^

The tracker looks at every record that the result stream takes, in the order taken.
Its *secondary magnitude* is ``|I| + |Q|`` of the secondary amplitude, unsigned and saturated at 65,535.

- The epoch is *distorted* for the channel when the secondary peak is resolved and its magnitude is greater than ``TRK_THRESH``.
- With ``trk_enable`` set and the epoch valid, the channel's count of distorted epochs in a row becomes the count plus one (saturating at 15) for a distorted epoch and 0 otherwise, the history entry of the channel and epoch is written, and the distortion flag is set when the new count is at least ``TRK_PERSIST``. A flag that is set also sets ``STATUS`` [3].
- With ``trk_enable`` clear or the epoch invalid, the count, the flag and the history are left as they are.

Word 3 of the record carries the magnitude and the count and flag after this record.
Counts are cleared by ``rst_core_n`` only.

Result record
-------------

The result stream carries one record of four words for each fitted channel and epoch, in the order in which the estimator finishes them (channel order within an epoch).
``result_last`` is high on the fourth word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0 header
     - [7:0]
     - receiver channel (0 to 4*CHANNELS−1)
   * -
     - [23:8]
     - epoch number
   * -
     - [27:24]
     - iterations run
   * -
     - [28]
     - epoch invalid
   * -
     - [29]
     - secondary peak unresolved
   * -
     - [30]
     - zero divisor met
   * -
     - [31]
     - an accumulator saturated
   * -
     - [32]
     - converged
   * -
     - [47:33]
     - reserved
   * -
     - [63:48]
     - epoch start sample count (the sample count of the marker sample)
   * - 1 main peak
     - [15:0], [31:16]
     - amplitude I and Q, signed
   * -
     - [47:32]
     - delay
   * -
     - [63:48]
     - reserved
   * - 2 secondary peak
     - [15:0], [31:16]
     - amplitude I and Q, signed
   * -
     - [47:32]
     - delay
   * -
     - [63:48]
     - reserved
   * - 3 tracker
     - [15:0]
     - secondary magnitude
   * -
     - [19:16]
     - distorted epochs in a row
   * -
     - [20]
     - distortion flagged
   * -
     - [63:21]
     - reserved

Records are dropped whole.
When a newer epoch is dumped while records of an older one are still due, the records already taken by the result stream and the one offered to it (at most three) are sent whole, and every other channel of the older epoch is counted in ``DROP_COUNT`` and never sent.
This holds whatever ``est_enable`` is, because an epoch whose dumps complete while it is clear ends the older epoch in the same way and gives no records of its own.
The header of a record that waited through later markers still carries its own epoch.

Requests that meet
------------------

Where two requests can reach one address or resource, the outcome is as follows.
Where the order is free, the testbench must accept either outcome.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI read and write complete at the same edge
     - The write is forwarded first, so a read of the same address returns the new value.
   * - AXI read complete while a write still waits for its address or data
     - The read is forwarded first.
   * - Channel-window access and a strobe
     - An access forwarded at AXI edge ``f`` acts before the marker of a strobe sampled at edge ``s`` if ``f < s``, and after that marker if ``f >= s`` (it waits until 16 cycles after the marker cycle). For strobes merged into one marker, ``s`` is the first of them. A pending marker holds accesses back only while the sample stream runs. While it is stopped (section Sample stream) an access acts at once and before the marker, which is sent with the first sample read when the stream runs again, and an access that the marker holds back when the stream stops then goes ahead of it. For the first access forwarded after ``rst_axi_n``, which may wait for an abandoned access, the order is free.
   * - Channel-window write and an ``enable`` change in the same epoch
     - The last write before the marker counts.
   * - Dump-window read and the dump writer on one partition
     - The dump writer goes first and the estimator second, so the read waits. A read of a word that the current dump rewrites returns the old or the new word (order free), and the two halves of a word are separate reads, so they can come from different dumps. The slot of epoch ``EPOCH``−2 is never written while ``EPOCH`` is unchanged.
   * - Shape-table read or write and the estimator
     - The estimator orders them. A write takes effect for every read of the table that the estimator issues after it, and a fit running across the write may use the old or the new entry (order free). The table should be loaded with ``est_enable`` clear.
   * - ``DELAY_INIT`` write and the start of a channel's first fit
     - Order free. Written before the channel's first dump of an epoch, it is used.
   * - Channel-state read and the update of that channel's fit
     - Order free. The read returns the values of the last or of the current fit.
   * - ``est_enable`` write and an epoch in progress
     - ``est_enable`` is read when the four dumps of an epoch are complete. A write takes effect from the next complete epoch. An epoch that completes with ``est_enable`` clear is fitted for no channel, and it ends the older epoch as any newer dump does (section Result record).
   * - Other estimator register write (``CTRL`` [1], ``ITER_MAX``, floors and steps) and a fit in progress
     - Order free for that fit. Every channel fit that starts after the write response uses the new value.
   * - Tracker-history read and a tracker write
     - The tracker write goes first, so a read of the entry being written returns the new entry.
   * - ``TRK_THRESH``, ``TRK_PERSIST`` or ``trk_enable`` write and a record being taken
     - Order free for a record taken before the write response. Records taken after it use the new value.
   * - ``STATUS`` clear and an event, ``DROP_COUNT`` clear and a drop, ``TRK_FLAGS`` clear and a new flag
     - The event wins.
   * - ``EPOCH`` read and a marker
     - The read returns the number before or after the marker (order free).
   * - ``STATUS``, ``DROP_COUNT`` or ``TRK_FLAGS`` read and an event that sets a bit or counts a drop
     - Order free. The read returns the value before or after the event.
   * - Channel-register write and the channel running
     - As in section Channel registers. The write is stored at once and used from the next marker.
   * - Two strobes before a marker is sent
     - One marker, and the epoch counts once.
   * - Overflow or underflow and a marker in the same cycle
     - Both epochs are invalid.
   * - A strobe and the dump of the previous marker
     - They never meet in epochs of at least ``EPOCH_MIN``, and shorter epochs are outside this specification.
   * - A newer dump and a record held back by ``result_ready``
     - As in section Result record. The records already taken by the result stream and the one offered to it (at most three) are sent whole, and the other channels of the older epoch are dropped and counted in ``DROP_COUNT``.
   * - ``rst_core_n`` and a record on the result port
     - The record ends without ``result_last`` (section Result stream).
