Top level
=========

``corr_top`` holds everything around the four partitions: the sample crossing from ``clk_sample``, the AXI4-Lite slave and the register block behind it, the epoch path, the estimator, the tracker and the result stream.
What the ports show, the register map and the ordering rules are given in the interface specification.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_reset_sample``, ``u_reset_core``, ``u_reset_axi``
     - ``reset_control``
     - its domain
     - Reset synchronizer of each domain, with the stop and clear stages
   * - ``u_sample_fifo``
     - ``sample_fifo``
     - ``clk_sample``, ``clk_core``
     - Sample capture, eight-entry FIFO, read cadence and re-centring
   * - ``u_epoch_path``
     - ``epoch_path``
     - ``clk_axi``, ``clk_core``
     - Strobe register, marker insertion, sample registers to the partitions, epoch count and epoch table
   * - ``u_axi_slave``
     - ``axi_slave``
     - ``clk_axi``
     - AXI4-Lite slave, forwarding to the core side, ``irq`` register
   * - ``u_register_block``
     - ``register_block``
     - ``clk_core``
     - Control and status registers and the windows
   * - ``u_estimator``
     - ``estimator``
     - ``clk_core``, own gate
     - Two-peak fit and the shape table (estimator specification)
   * - ``u_tracker``
     - ``tracker``
     - ``clk_core``, own gate
     - Distortion tracking and the history memory
   * - ``u_result_stream``
     - ``result_stream``
     - ``clk_core``, own gate
     - Record register, word serializer and the skid buffer at the port
   * - ``u_partition_0`` to ``u_partition_3``
     - ``corr_partition``
     - ``clk_core``
     - ``CHANNELS`` channels each (partition specification)

Every flop has an asynchronous active-low reset.
The two ``mem_256x64`` memories are the shape table inside the estimator and the history memory inside the tracker.

Reset control
-------------

Each domain has one ``reset_control``.
Its reset input goes to the D input of a ``sync_cell`` (two flops), whose output is the *stop* level of the domain.
A second ``sync_cell``, the hold stage, delays the stop level by two more edges, and its output is the register reset of the domain.
The stop level therefore falls at the edge after the one that first samples the input low, and the registers clear two edges after that, as the interface specification states.
Release follows the same four stages, and the domain is *live* when both levels are high.

The hold stage is built once for each unit that the reset clears, all on the same stop level. The copies therefore assert and release on the same edge.
A single hold flop for the core domain would drive the reset pins of every ``clk_core`` flop of the top and of the four partitions, and a buffer tree across the whole die does not fit in the period.
The copies are assigned as follows:

.. list-table::
   :header-rows: 1

   * - Domain
     - Copies
   * - ``clk_core``
     - sample FIFO read side, epoch path, AXI slave (the ``live`` level only), register block, estimator, tracker, result stream, result port buffer, and one for each partition
   * - ``clk_axi``
     - AXI slave, epoch path (strobe register and ``live``), register block (``live``)
   * - ``clk_sample``
     - sample FIFO write side

The reset pins of the ``sync_cell`` flops are tied high, because a reset that acted on them directly would make assertion asynchronous again.
In ``test_mode`` both levels are forced high after the flops, so a shifted pattern never resets a domain.
The flow keeps these flops, and the ``rst_core_n`` synchronizer of the sample FIFO, out of the scan chains.

Stopping before clearing is what protects the synchronous crossings.
When the core domain stops, the AXI slave sees it at its next edge and lowers its readies while every ``clk_core`` register still holds its value.
Without the stop stage, an asynchronous assertion could clear the address bits of a forwarded request in the same cycle in which the request bit is captured on the other side.

Sample crossing
---------------

Samples are registered on ``clk_sample`` and written one edge later into eight entries of eight bits.
The write pointer and the read pointer are four-bit Gray counts, and each crosses to the other clock through four ``sync_cell`` instances.
Apart from the reset information described below, only the pointers and a one-bit overflow toggle cross.
The entries are read on ``clk_core`` through a multiplexer from flops that were written at least one core cycle before the synchronized pointer shows them.

The write side compares its pointer with the synchronized read pointer.
When the FIFO is full it drops the sample and inverts the overflow toggle.
The read side converts the synchronized write pointer to binary and takes the difference with the read pointer as the occupancy.

.. list-table::
   :header-rows: 1

   * - Read state
     - Action in each core cycle
   * - ``WAIT``
     - More than four: discard one entry. Exactly four: read one entry and go to ``RUN``. Fewer: nothing.
   * - ``RUN``
     - Every fourth cycle read one entry, or set underflow and go to ``WAIT`` when the FIFO is empty.
   * - any
     - A change of the synchronized overflow toggle sets overflow and goes to ``WAIT``.

In steady state the reader sees four entries just before each read, which leaves about three samples of margin against underflow.
The write side judges full against the read pointer seen through its synchronizer, which lags by about two samples, so an overflow comes after about two samples of drift.
Discarding one entry a cycle moves the read pointer by one Gray step at a time, so the write side always synchronizes a valid pointer.

Each side is reset by the reset of its domain or by that of the other domain, brought in through a ``sync_cell`` on its clock:

- The write side is cleared by ``rst_sample_n`` or by ``rst_core_n`` synchronized on ``clk_sample``.
- The read side is cleared by the core reset or while the write side is not running. A flop on ``clk_sample`` (``write_running``) falls when the write side stops, one sample before its pointer clears, and rises when it runs again. It crosses through a ``sync_cell``, and two core edges are well inside that one sample.

The read side therefore never synchronizes a pointer that is about to jump to zero, and it is running again before the first new sample is written, so it always starts from an empty FIFO and waits for four samples.
The read side is not used to reset the write side, because the two would then hold each other in reset.
After ``rst_core_n`` alone the read pointer clears before the write side has seen the reset, and the write side may see a false full for a sample or two.
The dropped sample and the overflow toggle are cleared with the write side before the core leaves reset, so nothing reaches ``STATUS``.

Register bus
------------

The AXI4-Lite slave keeps the write address, the write data and the read address in three registers and forwards one complete access at a time.
Forwarding uses a request level, ``forward_req``, with the access held in ``clk_axi`` flops.
The register block takes the request on the first ``clk_core`` edge at which it sees ``forward_req`` high and has not taken it yet, and works from a copy of the access.
While it is idle it decodes the forwarded address into one-hot region, partition, read-data and control-register selects, and it loads a separate copy of the address and write data for each group of targets (partitions, estimator and history windows, control registers).
These flops hold from the take on, and their load enables come from four copies of the idle state.
Every request, read multiplexer and write enable behind the take therefore starts at a flop with a small fan-out, and each read-data select has a copy for either half of the word.
Its response is the level ``done`` with the read data and the error bit, held until ``forward_req`` falls.
The slave lowers ``forward_req`` at the edge at which it raises ``s_axi_bvalid`` or ``s_axi_rvalid``, and ``done`` falls one core cycle later.

A control register access is finished in the cycle after it is taken.
A window access is sent to its target as a one-cycle request and waits for the answer:

.. list-table::
   :header-rows: 1

   * - Window
     - Target
     - Request and answer
   * - Channel registers
     - partition ``cfg_*``
     - ``cfg_req`` for one cycle, ``cfg_ack`` two cycles later
   * - Channel state
     - estimator
     - ``state_req`` for one cycle, ``state_ack`` for one cycle with the data
   * - Shape table
     - estimator
     - ``shape_req`` for one cycle, ``shape_ack`` for one cycle with the data
   * - Tracker history
     - tracker
     - ``history_req`` for one cycle, ``history_ack`` for one cycle with the data
   * - Dump memories
     - partition ``mem_reg_*``
     - ``mem_reg_req`` held until ``mem_reg_grant``, then the data with ``mem_reg_rvalid``

``cfg_req`` is driven in the cycle after the take, because the order against a marker is decided in that cycle.
``state_req``, ``shape_req`` and ``history_req`` come from flops one cycle later, so that the long read multiplexers of the estimator and the tracker start at a flop.
In the issue cycle the register block raises ``estimator_wake`` for a channel-state or shape-table access and ``tracker_wake`` for a history access or a ``STATUS`` [3] write, so that the registered gate enables of those units know of the request a cycle ahead.
``mem_reg_req`` also comes from a flop, rising in the cycle after the issue cycle like ``state_req``, and is held until ``mem_reg_grant``.
The answer of every window is registered, with its read data, in the cycle after the target gives it, and ``done`` and ``done_rdata`` follow one cycle later.
A dump word leaves the read data register beside a partition's memories and crosses up to 1 mm of the top, so the register block registers the selected partition's ``mem_reg_rvalid`` with the selected half word before they reach the common answer multiplexer.
With ``mem_reg_rvalid`` high in cycle X, that register is high in cycle X+1, the common answer register holds the word from edge X+2, and ``done`` rises at core edge X+3.
A channel access therefore takes one core cycle more than its target needs, and a dump-window, estimator or tracker window access two.

The register block never sends a second window request before the answer to the first, and each target must answer each request, including one that arrives while the clock gate of the target is closed.

While a marker is pending, and for 16 core cycles after the marker cycle, the register block holds back channel-register requests.
That keeps each configuration write clearly before or after a marker at the partition ports, and the partitions need no comparison with their fan-out depth.
A pending marker counts only while the FIFO's read side is running, because no sample can carry it otherwise and a request held for it would wait without limit.
With the read side stopped the request goes out at once, ahead of the marker.
The read side needs one cycle to send a sample after it starts, and the marker then passes the sample register and two fan-out stages, so it reaches the channels two cycles after the write.

After ``rst_axi_n`` the register block no longer answers the access it holds.
A request already sent to a target is allowed to finish and its answer is dropped, so a late answer is never taken for the next access.
An access has finished when its answer has passed the common answer register (for a dump-window read, at edge X+3), and a new access is taken only after that.

Epoch path
----------

The strobe register on ``clk_axi`` is followed by an edge detector on ``clk_core`` that sets a pending marker.
A new strobe holds back channel-register requests from the cycle in which it is seen, even while the core domain is stopped, so the stop level does not reach the ``cfg_req`` pins.
The samples read from the FIFO pass one more register stage, where the marker, the slot and the tag are added, and that stage drives the sample ports of all four partitions.
The counters and the epoch table are updated one cycle later, from local copies of the read strobe, the marker and the invalid events, because the FIFO read register and the table sit far apart.
One set of flops feeds all 20 channels, and the partitions have fan-out trees of equal depth, so every channel sees the marker on the same sample.

The epoch path counts markers (16 bits), the slot (a separate counter modulo 3) and samples sent since the read side last left reset (16 bits).
An epoch table of three entries, one per slot, holds the epoch number, the start sample count and the invalid bit of the epoch dumped into that slot.
The entry is written in the cycle after the marker leaves, and its invalid bit collects every re-centring, restart and reset until the next marker.
An event in the core cycle in which the marker is sent still counts for both epochs, because the events are delayed by the same cycle.
The result stream registers ``fit_slot`` at the first edge at which an offered record meets its open gate and copies the entry at the next edge, and the entry of epoch ``n`` is overwritten by marker ``n+3``.

Estimator
---------

The estimator is described in the estimator specification.
The top gives it the settings from the control registers as static levels, the two windows, the dump ports of the four partitions and the fit port.
Its root clock gate sits inside it.

The fit port is a valid/ready handshake.
A record is *offered* while ``fit_valid`` is high and *taken* when ``fit_valid`` and ``fit_ready`` are both high at an edge, and from then on it is always sent whole.
When the newer dump completes, the estimator hands off a record already offered and drops the rest of the older epoch.
An offered record can therefore wait on ``fit_valid`` for as long as ``result_ready`` stays low, past the marker that reuses its slot.
The result stream copies the epoch table entry of ``fit_slot`` one edge after it registers the slot and builds the header from that copy, so the header stays right however long the record waits.
The estimator offers records of epoch ``n`` only until the dump of marker ``n+2`` completes, whatever ``est_enable`` is, so the copy is always taken before marker ``n+3``.

Tracker
-------

The tracker receives every record in the cycle in which the result stream takes it.
It registers the absolute values of the secondary amplitude in that cycle and forms the magnitude in the next.
In the third cycle it compares the magnitude with ``TRK_THRESH`` and reads the channel's count, and in the fourth it updates the count and flag and issues the history write.
Each step is short because the amplitude arrives from estimator flops across the spine and ``TRK_THRESH`` from the register block.
Word 3 is ready three cycles after the take, which is the cycle in which the serializer reaches it at full rate.
The history memory is a ``mem_256x64`` whose inputs are registered, and its read data is loaded into a register next to the macro by a one-bit read flag.
A history read waits for any cycle without a tracker write.

The tracker shares the work of the estimator but not its timing, and it has a separate clock gate.
The gate is open while a record is in the pipeline (four cycles from the take), a history access is pending or in progress, or the flags are being cleared.
Its enable is registered, so the result stream gives it the take one cycle ahead (``record_take_next``, the next value of ``fit_ready``), and the register block gives it the history request and the flag clear through ``tracker_wake``.
The flags and counts are held in gated flops, which the register block reads directly.
The flag clear from a ``STATUS`` [3] write comes from a flop in the register block and acts one core cycle after the write, which is still before the write response.

Result stream
-------------

The result stream holds one record.
``fit_ready`` is a flop, high when the record register is empty and the epoch table entry of the offered record has been copied.
When the stream's clock gate is closed it opens one cycle after ``fit_valid`` rises, so the slot is registered at the second edge after it, and a new offer is taken three cycles after ``fit_valid`` rises at the earliest.
When the gate is already open, because a record is still held, the slot is registered at the first edge.
In both cases the estimator sees back-pressure one cycle after the record is taken.
A record takes five cycles from one take to the next when ``result_ready`` is high and the next record is already offered.
The record registers load on every cycle in which ``fit_ready`` is high, so ``fit_valid`` reaches only the take and not their enables, and the same holds for the tracker's capture registers.
The header is built from the record and the copied table entry, and the four words are then pushed one per cycle into a word register, which passes them on to the skid buffer while it accepts them.
The word multiplexer is selected by one-hot flops, with a copy of them for each half of the word.
The word register makes every input of the output entry's multiplexer a flop, so the path to the buffer is a wire between flops.
Word 3 waits for the tracker.

The skid buffer has two entries.
The channels hold only repeaters, so it is placed in the strip or the spine, and its port nets run through the east channel (about 3.3 mm from the pins to the buffer at the east end of the strip in release 1.1).
The output entry drives ``result_data``, ``result_valid`` and ``result_last`` from flops with no logic after them, and its ready towards the word register is a separate flop as well.
``result_ready`` reaches the skid flag and its copies, the ready flop towards the word register, and the load select of the output entry's 67 flops (65 word bits and two valid flags).
The entry loads in every cycle in which ``result_ready`` is high or the entry is empty, and it then takes the skid entry if that is full and the word register otherwise.
That choice is made by four copies of the skid flag, one for each quarter of the word.
The output entry may therefore load a stale word while ``result_valid`` is low.
The skid entry follows the word register while it is empty, so its enable does not depend on ``result_ready``, unlike the output entry's load select.
The skid buffer has a separate copy of the core reset, because it is placed away from the rest of the result stream.
``result_valid`` has a copy inside the buffer for the logic there, and the port flop drives only the port.

The output entry has no clock gate of its own.
In the routed top of release 1.1 the output entry's gate was in the strip with the result stream's root gate, and its gated clock had far to go to the flops, so the gate's clock arrived at 1.46 ns against 4.58 ns at the port registers.
The input budget counts from the port registers' mean clock arrival, so the gate's enable check on ``result_ready`` failed by 1.39 ns.
The load select is checked at each flop's own clock instead.
Of the 3.65 ns that the 3.7 ns budget leaves in the 7.35 ns period, the clock uncertainty (0.22 ns), the flop's setup (about 0.4 ns at slow) and the select logic (about 0.3 ns) take about 0.9 ns, and the rest is for the wire from the pin and the buffer tree of the select.
``result_ready`` is an input and cannot be copied like the other selects with a large fan-out, so it is buffered as a tree within that budget, and the entry-empty term comes from the buffer's own copy of ``result_valid``.

The result stream has a clock gate that is open in the cycle after any cycle in which ``fit_valid`` is high, an offer is recorded or a word is held.
``fit_valid`` is held until the take, so the one cycle of delay loses no offer.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Gate
     - Opened by
   * - Estimator root (inside the estimator)
     - Fits, pending dumps and window accesses
   * - Tracker
     - A record taken, a history access, a flag clear
   * - Result stream
     - ``fit_valid``, an offer recorded, a record held, a word in the word register or the skid buffer

The sample crossing, the epoch path, the register block, the AXI slave and the reset control run on ungated clocks, because they work while every channel is off.
Every gate is a ``clock_gate`` with its test enable tied to ``test_mode``.

The enable of each root gate (estimator, tracker, result stream) is a flop on the ungated ``clk_core`` next to the gate.
The gate's clock arrives far earlier than that of the flops under it, and a flop drives the enable pin with no logic, so the gate's setup check no longer spans that difference.
A registered enable passes edge ``k`` only for work that was known before edge ``k-1``:

- every cause of new busy state also sets the enable flop, so the edge after the one that sets the busy state is passed too (the tracker's enable takes the record take and ``history_req`` as well as their announcements)
- a request that is a pulse must be announced a cycle ahead (``estimator_wake``, ``tracker_wake``, ``record_take_next``) or registered on the ungated clock first (``dump_done`` in the estimator)
- a level held until the gated logic answers it (``fit_valid`` at the result stream) is seen one cycle later

The gates may stay open one edge longer than the work.
On such an edge the logic under them is idle, and it changes no state that is read before it is written again.

Every root enable flop is set during reset, and the gates below the root gates (the estimator's init and record gates) are open during reset.
A flop with an asynchronous reset clears without a clock in silicon, but in an RTL simulation whose reset is low from time zero it clears only at a clock edge during the reset, so a closed gate would leave it at its start value.
The start-up of the estimator, for example, depends on ``restart_flag``, whose reset value is all ones.

Shortest epoch
--------------

``EPOCH_MIN`` is 64 samples (256 core cycles).
The design works for any epoch of at least that length, although the estimator may then drop records.
We derive it from the largest of these needs:

- The dump of a marker must leave the dump registers before the next marker loads them, which takes 42 cycles at seven channels plus arbitration.
- Channel-register accesses are held back for up to 5 cycles before a marker and 16 after it, which leaves over 200 cycles of each epoch for them.
- A record of epoch ``n`` must be first offered before marker ``n+3``. The estimator gives up epoch ``n`` when the dump of marker ``n+2`` completes, about 50 cycles after that marker.
- Two strobes must become two markers, which needs them more than five core cycles apart.

Timing notes
------------

- The sample capture register sits with the FIFO at the centre of the spine, at the end of the west channel. After the 10.3 ns input delay the samples have 19 ns of the 29.41 ns period for that wire.
- Each AXI output is a flop, and each AXI input reaches a flop through a few gates at most, because 6.6 ns of the 14.70 ns period is outside on each side.
- Paths between ``clk_axi`` and ``clk_core`` flops are single core cycles (7.35 ns) in both directions.
- The units of the top are spread over the strip, the spine and the east channel. A signal that crosses between them leaves a flop and enters a flop with little logic on the way. Selects and load enables with a fan-out above about 30 are built from copied flops, and the reset of each unit comes from a separate hold stage.
- ``result_ready`` reaches the load select of the output entry, the skid flags and the ready flop towards the word register, and nothing else. It is buffered as a tree, as the only select with a large fan-out that is not built from copied flops.
- The synchronized pointers and the overflow toggle are the only ``clk_sample`` crossings. The FIFO entries are a qualified crossing, selected by the read pointer after the write pointer has passed its synchronizer.
