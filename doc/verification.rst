Verification
============

The top-level testbench ``corr_top_tb`` (``tb/corr_top_tb.sv``) drives ``corr_top`` through its ports alone and checks what it sees against the interface specification, the unit specifications and the reference model.
It was written from the specification, not from the RTL.
The same bench runs on the RTL, on the IHP netlist and on the sky130 reference netlist, and must give the same result stream cycle for cycle on all three, so it uses no kit cell, no hierarchical reference into ``dut`` and no random source that a gate-level run reseeds.
The partition configuration has a separate bench, ``corr_partition_tb``, which drives one partition through its ports (see Partition testbench below).

Testbench
---------

We drive ``clk_core`` from ``+period_ns`` and derive the other two clocks from it:

- ``clk_axi`` toggles on each rising edge of ``clk_core``, and its rising edges coincide with every second core edge.
- ``clk_sample`` has exactly four core periods (29.40 ns, 0.03% short of 29.41 ns) and rises 0.3 core periods after a core edge. With a fixed phase the runs are repeatable and never put a sample edge on a core edge.

Inputs change 1 ns after the edge of their clock.
Outputs are judged at the falling edge of ``clk_core`` before the edge that takes them, which works on the netlists with their clock trees as well.
The AXI master has separate AW, W and AR queues with a delay per request and an optional stall in front of every ``BREADY`` and ``RREADY``.
From a bus reset until edge ``u+3`` it keeps all valids and readies low and treats the requests in flight as lost.

The bench keeps a reference of the channels (carrier NCO and mixer table, code NCO and C/A generator, tap line and 22-bit saturating sums), as the partition specification gives them.
It matches 564 dump words of ``model/channel.py`` exactly.
The bench places every marker itself (see Marker placement below) and checks the dumps through the dump window without a vector file.
The estimator's records are checked only against the model's vector files.

A run stops at its third error (``+max_errors=N`` changes this) and has a watchdog of 2,000,000 core cycles.
Random choices come from a generator inside the bench, seeded by ``+seed``.

Marker placement
----------------

The interface specification puts the marker of a strobe captured at core edge S on the first sample sent to the partitions at core edge S+2 or later.
The stream sends the sample captured at a ``clk_sample`` edge a fixed number of core cycles later (the lag), which holds from one FIFO start to the next but cannot be seen at the ports.
Because a sample takes four core cycles and a strobe comes on every second one, a strobe falls at one of two phases against the sample clock.
For half of the possible lags the two phases put the marker at different distances from the strobe, so a distance measured at one strobe does not hold for every strobe.

The bench records the core edge of each ``clk_sample`` edge and works from the lag:

- After each reset or FIFO restart it reads the first dump of a channel that started at a marker and tries every lag that puts that marker from 16 samples before to 16 samples after the strobe, with the next marker placed by the same lag. The lags that reproduce the dump are kept as a range.
- Every later marker is placed from the range. Where the range still allows two samples (a strobe at the phase not yet seen), the bench reads the dump of a channel that ran into the marker, keeps the sample that reproduces it and narrows the range.
- A marker at an undecided phase that starts a channel with none running into it, or whose slot has already been written again, fails the run as a bench error.

In the vector cases each strobe is raised at the AXI edge after a given sample edge, and all strobes of a case have the same phase (see Alignment below).
The run ``+test=axi +strobe_jitter=3`` moves the phase: its first two markers land on the sample captured 3 ``clk_sample`` edges before the strobe capture and its third on the one 4 edges before, which the bench measures once.

Before this placement the bench measured one distance at the alignment and used it for every strobe.
``tests/cases/bench_one_marker_delay.patch`` puts that back, and the jittered run must then fail.
We applied it to a copy of the checkout and ran ``signoff run signoff/corr_top.toml --only design,bench -j 3``, which failed that run alone:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 50 s
           fail run/test=axi,strobe_jitter=3: BENCH FAIL [156041000] window read of epoch 2 channel 0 tap 0
           during traffic: 0x80003affff30, expected 0x8000397fff19

The bench of commit 4bbec33, with only the jitter added, fails in the same place.

Checks in every cycle
---------------------

Edges ``t`` and ``u`` of a reset are counted in its own domain as in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Rule
   * - ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid``, ``s_axi_rdata``, ``s_axi_rresp``
     - Held unchanged until the handshake, only for an accepted request, ``OKAY`` or ``SLVERR``
   * - AXI readies
     - Low from edge ``t+2`` to ``u+3`` of ``rst_axi_n``. ``s_axi_awready`` and ``s_axi_arready`` low from core edge ``t+4`` to ``u+3`` of ``rst_core_n``, and ``s_axi_wready`` too unless a write address waits for its data
   * - Responses during a core reset
     - A response raised from core edge ``t+4`` to ``u+3`` is ``SLVERR``, with read data ``0x0000_0100``
   * - ``s_axi_bvalid``, ``s_axi_rvalid``, ``irq``
     - Low from edge ``t+3`` to ``u+3`` of ``rst_axi_n``
   * - ``irq``
     - Low from core edge ``t+5`` of ``rst_core_n`` to ``u+3``, low while ``IRQ_ENABLE`` is zero, high while a ``STATUS`` bit that a read has shown is enabled
   * - ``result_valid``, ``result_data``, ``result_last``
     - Held until accepted, ``result_last`` on every fourth word and on no other, ``result_valid`` low from core edge ``t+3`` to ``u+3``
   * - Record fields
     - Reserved bits zero, channel below ``4*CHANNELS``, 1 to 8 iterations, channels rising within an epoch

Runs
----

``signoff`` runs the bench once for each entry below and adds ``+period_ns``.
Each run starts from all three resets, with ``rst_sample_n`` released last so that the first sample written into the FIFO is known.
The times are processor seconds of the RTL runs with Verilator in the mutants and coverage run of commit bf5a3ba below, 31.9 s for the twelve together.

.. list-table::
   :header-rows: 1
   :widths: 16 62 12 10

   * - Run
     - What it does and checks
     - Findings
     - Time
   * - ``+test=workload``
     - Model case ``workload``: 20 channels, eight iterations forced, ``result_ready`` high. Every word of the 60 records and the 240 dump words is compared. Prints ``FIGURE refit_cycles`` from the last strobe to the last word of its epoch, and gives the activity for power.
     -
     - 7.7 s
   * - ``+test=idle``
     - Every channel off with ``est_enable`` set and six strobes 2,000 samples apart: no result word, ``STATUS`` zero, ``irq`` low, ``EPOCH`` stepping once a strobe. ``FIGURE idle_end_ns`` marks the end of the idle window. One channel is then switched on and gives exactly one record, so the partitions with every channel off still report each marker.
     - DR-1
     - 1.4 s
   * - ``+test=reset_core``
     - ``rst_core_n`` for 8 core cycles while a record waits on the port, a write waits for its data and every idle channel holds nonzero settings. The write gets ``SLVERR``, a read posted at the release is taken no earlier than core edge ``u+5`` and no later than ``u+10`` and returns ``ID``. Every register, with all five registers of every channel, reads zero afterwards, while the shape table and the dump words of the last epoch are kept and the shape staging register is cleared. Two epochs of traffic follow on the last channel of each partition alone, so its own clock request must keep the partition's root gate open, and their dumps and records are checked.
     - DR-5
     - 1.5 s
   * - ``+test=reset_axi``
     - ``rst_axi_n`` for 2 AXI cycles while the core side holds a dump read. The read is lost and the next read returns its own data, taken at edge ``u+5`` to ``u+7``. Register values, the sample stream and the records carry on (same marker position, start counts 1,500 apart), and only the epoch of the reset is invalid. A write is then reset in each of 7 cycles of its transfer, with its data on time and two cycles late: it must be carried out exactly when the reset is first sampled after the edge that completes it. A dump read is reset in each of 8 cycles, and a strobe during the reset is ignored.
     - DR-5, DR-6
     - 1.8 s
   * - ``+test=reset_sample``
     - ``rst_sample_n`` for 2 samples in mid-epoch, with an AXI read during the restart. That epoch is invalid, ``STATUS`` stays clear, and channels started after the restart dump what the reference gives. The next header counts its start from the sample captured at edge ``u+4``. Then ``rst_sample_n`` is held, a channel write, a strobe and reads of a channel ``CTRL`` and ``STATUS`` follow, and both reads must be answered within 150 AXI edges with ``EPOCH`` unchanged. After the release the marker goes out (``EPOCH`` steps once), the written value reads back, and the stopped epoch (invalid) and the next one (valid, starting at sample count 0) give their records.
     - DR-5
     - 1.6 s
   * - ``+test=reset_all +seed=3``
     - Random configuration, strobes, back-pressure and AXI traffic, then all three resets together for 8 core cycles. Every register reads zero. All resets are then applied in each of 24 core cycles of a write and of a dump read, and the next accesses see reset values and their own data. Traffic from the reset state, on channel 3 of each partition alone, is checked as above.
     - DR-5
     - 1.1 s
   * - ``+test=axi +strobe_jitter=3``
     - Every periodic strobe comes 0 to 3 AXI cycles late at random, so the strobes fall at both phases against the sample clock. Register map: ``ID``, every field of every read-write register, distinct values written back to back, read-only registers, ignored byte strobes, unused addresses and missing channels (``SLVERR``, read zero), channel registers, ``DELAY_INIT``, shape staging, read-only windows. Requests that meet: a read and a write taken at the same edge (new value), a read ahead of a write waiting for its data (old value), control response at least three edges after the handshake, channel-state read response handshake exactly six edges after the address handshake, on an otherwise idle bus with RREADY high. Window reads during traffic: dump words of epoch ``EPOCH``-2, shape entries during fits, history and channel registers. Dump reads against the writer: channels 1 to 4 of every partition start with a ``CARR_FREQ`` of 2 to 9 and a ``CARR_INIT`` just below a multiple of 2^29, so the low phase bits decide when the carrier sector changes. Channels 3 and 4 stop after one epoch. That epoch is read back over and over while channels 0 to 2 dump four more times (epochs of 400 samples, the last dump into the same slot), and every word must match the reference.
     - DR-2, DR-6
     - 1.6 s
   * - ``+test=fifo``
     - Overflow (sample clock at 3.5 core periods for 64 samples) and underflow (clock stopped for 8 samples): sticky bits, ``irq`` and its mask, write-one-to-clear, the invalid bit of both epochs and clean start counts after them. Two strobes while the stream is stopped give one marker. The held-reset case of the ``reset_sample`` run is repeated with ``clk_sample`` stopped outside a reset, where ``STATUS`` shows the underflow.
     - DR-5
     - 1.5 s
   * - ``+test=backpressure``
     - Nine channels in partitions 0 to 2, with every channel of partition 3 off, epochs of 1,300 samples, ``result_ready`` low for 1.5 and later for 3.5 epochs. Received records plus ``DROP_COUNT`` equal the records fitted, records stay whole and in order, the epochs after the stall arrive complete with their start counts, the dumps match the reference, and the state window matches the last records. Clearing ``STATUS`` [2] clears ``DROP_COUNT``. Then 20 channels on two satellites are fitted for epoch 1 and ``est_enable`` is cleared before the later epochs complete, once with ``result_ready`` low from marker 2 until 4,000 cycles after marker 7 (epochs of 4,000 cycles) and once with it high and epochs of 400 cycles. Every record is whole and carries epoch 1 with its start count, the first case sends at most three records, and records plus the rise of ``DROP_COUNT`` equal 20.
     - DR-3
     - 2.5 s
   * - ``+test=enables``
     - A channel enable as the first write after reset, seen as ``active`` at the next marker. The shape table loaded and read back with every channel off. Seven enable writes placed around a strobe, each acting before the marker exactly when it is forwarded before the strobe edge. Model case ``enable_toggle``: an idle partition across two strobes, enables toggled in mid-epoch, results of the following epochs.
     - DR-1, DR-2
     - 2.7 s
   * - ``+test=estimator``
     - Model cases ``clean``, ``equal_delays`` and ``late_counterfeit``: singular Gram matrix on a clean signal, equal start delays, a counterfeit after three clean epochs.
     - DR-4
     - 7.1 s
   * - ``+test=stalls``
     - Model case ``amp2_zero`` (second amplitude below its floor) with ``RREADY`` held 3 cycles and ``BREADY`` 2 cycles after every response and ``result_ready`` low in 30% of cycles, while shape, channel and ``ID`` reads run. The records must not change.
     - DR-4, DR-7
     - 1.5 s

Not covered
^^^^^^^^^^^

- The model case ``saturation`` needs an epoch of 88,000 samples (about 14 s of simulation at the rate of the workload run) and is not in the runs, to keep them within the 40 s budget. The partition bench clamps every sum instead.
- Races whose order the specification fixes but which the bench cannot place from the ports: a ``STATUS`` clear in the cycle of an event, a history read in the cycle of a tracker write, and overflow in the cycle of a marker.
- ``scan_out`` is not checked, because the netlists drive it after scan insertion.
- DR-7 is covered by running the whole bench on both netlists, which ``signoff`` does, not by a check of its own.

Partition testbench
-------------------

``corr_partition_tb`` (``tb/corr_partition_tb.sv``) drives the ports of one ``corr_partition`` and checks them against the partition specification and the section "Partition ports" of the interface specification, from which it was written.
It reaches what the top cannot: register accesses within 16 cycles of a marker, a read request held through a reset, a reset in the four cycles after a marker, and a sum that clamps at 22 bits, which needs an epoch of at least 87,382 samples.
It is the bench of the partition configuration (``designs/corr_partition.json``), so it alone counts for the partition's coverage and mutants at a release, and its ``workload`` run gives the partition's activity for power.
The top bench still runs all four partitions where they stand in the top, under the top configuration.

The bench drives ``clk_core`` alone, from ``+period_ns``.
Inputs change 1 ns after the rising edge and ``rst_core_n`` 0.5 ns after it, and the outputs are judged at the falling edge.
``rst_core_n`` starts high and falls after the first edge, so a netlist run from a random start also sees a falling reset edge.
Inputs that no request qualifies carry random values, for example ``cfg_addr`` without ``cfg_req`` and ``sample_i`` without ``sample_valid``.
The bench keeps three references, all updated from the inputs seen at the ports:

- the channels, one sample at a time, with the same carrier, code, tap line and saturating sums as the top bench
- the channel registers as written, and the ``active`` bits of the last four cycles
- an image of both memories, written in the cycles of the dump schedule

A word that was never written, or whose write falls in the cycle in which a reset starts, is unknown, and its data is not compared.
A run stops at its third error and has a watchdog of 1,500,000 cycles.

Checks in every cycle
^^^^^^^^^^^^^^^^^^^^^

P is the cycle of a marker sample at the ports, G that of a grant and R that of a ``cfg_req``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - Rule
   * - ``dump_done``, ``dump_slot``, ``dump_mask``
     - High in cycle P+37 of every marker, with its slot and the channels active in the epoch that ended, a zero mask included, and low in every other cycle
   * - ``mem_est_grant``
     - Equal to ``mem_est_req``, except low in cycles P+6+6c+k before each write of a dumped channel c
   * - ``mem_reg_grant``
     - As ``mem_est_grant``, and low while ``mem_est_req`` is high
   * - ``mem_est_rvalid``, ``mem_reg_rvalid``, ``mem_rdata``
     - Valid in cycle G+3 of each grant of that requester and in no other, with the word of the memory image after the writes of cycle G
   * - ``cfg_ack``, ``cfg_rdata``
     - Acknowledge in cycle R+2 of every request. A read returns the writes of earlier requests and ``active`` after the markers up to cycle R-2, and zero for reserved registers and channels 5 to 7. Data is zero for writes and in every cycle without ``cfg_ack``
   * - All of the above, in reset
     - ``cfg_ack``, ``cfg_rdata``, both ``rvalid`` outputs and ``dump_done`` low

Note that the specification does not say what ``mem_*_grant`` shows while ``rst_core_n`` is low.
The partition grants a request there, because the grant follows the request through one gate, so the bench ignores grants in reset and treats them as lost.

Runs
^^^^

Times are processor seconds of the RTL runs with Verilator in the mutants and coverage run of commit bf5a3ba below, 5.8 s for the seven together.
Random channel settings include, one time in four, a carrier frequency word of 1 to 15 with an initial phase up to 60 below a sector boundary, so the low phase bits decide when the sector changes.

.. list-table::
   :header-rows: 1
   :widths: 18 70 12

   * - Run
     - What it does and checks
     - Time
   * - ``+test=workload``
     - Sustained load for power: every channel on at the nominal code rate with a random carrier, noise samples every four cycles, six markers 4,000 samples apart, every dumped word fetched by both readers and a register read every 200 to 2,000 cycles.
     - 0.7 s
   * - ``+test=registers``
     - A read and an enable as the first accesses after reset, with every clock gate closed. Every register index of channel numbers 0 to 7, written back to back and read back to back, twice, then each register read in the cycle after its write. Four markers with every channel off, reporting a zero mask in slots 0, 1, 2 and 0. An enable toggled by a write at P-2, P-1, P, P+1 and P+2 of a marker, with ``CTRL`` read at P to P+3. A marker that stops every channel with no read or access in flight, so only the dump writer keeps the root gate open, and its words read back. Twelve setting changes across epochs of 40 samples, with every dumped word read back.
     - 0.02 s
   * - ``+test=dumps``, ``+test=dumps +seed=2``
     - 61 markers with epochs of 9 to 14 samples (the shortest that the dump allows at four to six cycles a sample) or of 40 to 400 samples. Enables and settings are written at any time, also just after a marker, and ``sample_epoch`` rises without ``sample_valid``. Both readers request with random gaps, following every dumped word and adding random addresses.
     - 0.4 s
   * - ``+test=arbiter``
     - Dump masks 11111, 10101, 01010, 00001, 10000 and 00000 against both readers without gaps, against each reader alone and against both with gaps of up to two cycles, so reads meet the refused cycles, each other and the words being written. At least 100 cycles with both requests and 100 refused requests.
     - 0.01 s
   * - ``+test=withdraw``
     - The estimator port requests as the estimator does, high for one cycle and low in the next, against 16 markers with the dump masks 11111, 01101, 10010 and 00001 in turn, and the register port reads in every other epoch. A request refused in the cycle before a write is withdrawn for one cycle and then asked again with its address, so the checks in every cycle must see no grant and no ``mem_est_rvalid`` for it, and the right word once it is granted. With every channel off, one-cycle requests with gaps of 1 to 10 cycles follow for 2,000 cycles. At least 50 withdrawn requests and 50 requests after three quiet cycles, when the root gate is closed.
     - 0.02 s
   * - ``+test=reset``
     - ``rst_core_n`` for 1 to 4 cycles at each offset from 0 to 40 cycles after a marker, so through the wait of the writer and the whole dump. Both readers hold their requests through the reset, register reads are posted for the first cycle after it, and on odd offsets ``cfg_req`` is high during the reset. Afterwards every register reads zero, the next marker reports a zero mask, and the words of earlier dumps read back unchanged.
     - 0.1 s
   * - ``+test=saturation``
     - One epoch of 149,700 samples with both NCOs stopped and the constant samples (I, Q) = (-8, -8), then (7, -8), then (-8, 7). Channel 1 sits in carrier sector 0, so every I sum clamps, then every Q sum clamps while I comes back into range, and Q comes back at the end, and both flags must hold to the dump. Channels 0, 2, 3 and 4 sit in sectors 3, 1, 7 and 4. A 50-sample epoch of noise follows, whose words have clear flags.
     - 4.2 s

The ``withdraw`` run was added with the registered grant of the estimator, and its time is from the run of ``signoff run signoff/corr_partition.toml --only design,bench,mutants,coverage -j 3`` on that change.
We ran the bench on two altered copies of the partition RTL, and the ``withdraw`` run alone failed on each:

- an arbiter that grants a refused estimator request in the next cycle, without the request (``mem_est_grant 1 with request 0, refused 0`` at cycle 279)
- a root gate request that takes ``mem_est_req`` one cycle late (``mem_est_rvalid 0, expected 1`` at cycle 1097)

Mutants
-------

Each configuration is judged by the bench in its design file, and only that bench counts at a release.
The top configuration adds ``+test=iterations`` as a second bench, which counts outside a release.
``signoff`` refuses ``--release`` together with ``--only``, but such a run prints the figures of the design's own bench as notes, and a copy of ``signoff/corr_top.toml`` without its ``[[extra_bench]]`` gave the same figures.
The figures below are from ``signoff run signoff/NAME.toml --only lock,design,bench,mutants,coverage -j 3`` on commits 310b3ff and bf5a3ba, which hold the same RTL and benches (the partition gating of commit 0c1320e and the estimator changes merged in commit 4ac9005).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Benches
     - Main draw (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``corr_partition``
     - ``corr_partition_tb``
     - 26
     - 18
   * - ``corr_top``
     - ``corr_top_tb``
     - 26
     - 18
   * - ``corr_top``
     - ``corr_top_tb`` and ``+test=iterations``
     - 26
     - 18

On the current RTL, with the restart sum of ``estimator_control`` changed (commit fb2fcd8), ``signoff run signoff/corr_top.toml --only lock,design,bench,mutants,coverage -j 3`` on commit b117beb gave the top 27 of 30 in the main draw and 19 of 20 in control, both for the design's own bench alone, with 99.6% of lines and 97.9% of branches; its survivors are those listed for the top below.
The partition is exactly at the bar of the main draw, so a change that moves the draw needs the survivors worked through again.
``signoff run signoff/NAME.toml --only design,bench,mutants,coverage -j 3`` on commit a650319, which registers the estimator's grant and adds the partition's ``withdraw`` run, gave the same figures at both levels, with the survivors listed below.
Two tests were added for the gating of the post-freeze RTL.
In the partition bench, the dump that stops every channel is read back, which catches the dump writer's clock request inverted.
In the top bench, the core reset and the all-resets runs restart on a single channel (the last one, and channel 3) in each partition, which catches a channel's clock request inverted.

The ``reset_sample`` run also reads back the epoch that the sample reset interrupts, on the first channel of each partition.
Its dump must hold every sample up to the last one sent before the stream stops, and every sample from the restart on.
The bench finds that last sample from the dump.
It must be sent no later than the second core edge after ``clk_sample`` edge ``t+2``, because the write side stops at that edge and the core side sees it through a two-stage synchronizer, and the sample after it must be due later.
Both bounds allow for the lag range measured before the reset.
This catches the stop level of the sample-domain reset held high, which lets the stream send one sample more.
With it the top's control draw catches 19 of 20 (``signoff run signoff/corr_top.toml --only mutants -j 3`` on commit 0412eaf with this bench), and the main draw and the coverage are unchanged (26 of 30, 99.57% of lines and 98.14% of branches).

Three of the partition's survivors below change only when a clock gate opens or a memory is read, which the idle power target covers.
A bench check on the gate enable by hierarchical name would catch them, but sign-off's design check refuses a bench that reaches inside the design, so the idle-power check on the final netlist is the only one that judges that rule.

These survive in the partition, and no port shows them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - ``dump_writer``, bit 0 of the channel count forced to zero while the writer waits
     - The count is set to zero before the first write. While waiting it reaches only the write data pins of the memories, with no write enabled.
   * - ``corr_partition``, root request held high
     - The root gate is already open whenever a flop behind it can change, so the extra edges change no state.
   * - ``channel_config``, ``CARR_INIT`` of a channel without its reset
     - Every gate is open while ``rst_core_n`` is low, and the register then loads the write data of the port stage, which the reset clears. It reads zero from the first edge of the reset, and a reset from the top's synchronizer always spans an edge.
   * - ``channel``, bank-cycle request held low
     - It holds the root gate open only in the bank cycles after a channel stops, and a stopping channel is always in the dump mask, so the writer's request covers those cycles.
   * - ``dump_writer``, ``busy`` held high (control)
     - The same extra root clock edges, while the writer waits or writes with a zero mask.
   * - ``memory_arbiter``, memory enable held high (control)
     - The memories are read at every root clock edge with no write enabled, and the read data registers load only in the cycle after a granted read.

These survive in the top:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no run catches it
   * - ``corr_partition``, root enable flop without its reset
     - The flop is set in reset only so that a gate-level start opens the gates. In the RTL every flop behind it clears asynchronously, and after the reset it follows the requests, of which there are none.
   * - ``epoch_path``, invalid bits of the epoch table without their reset
     - Slots 1 and 2 are written at a marker before any record reads them, and slot 0 holds epoch 0, in which no channel integrates, until the third marker writes it.
   * - ``delay_update``, second delay without its reset
     - The register is loaded with its valid flag and read only under it.
   * - ``delay_update``, start held high (control)
     - The register of the first moved delay then loads in every cycle, but it is read only in the two cycles after a start, and its inputs (the first delay and its step) cannot change in those cycles.

Coverage
--------

Coverage is measured on the RTL over all runs of the benches of a configuration, by the same runs as the mutants above.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Benches
     - Lines
     - Branches
   * - ``corr_partition``
     - ``corr_partition_tb``
     - 100% (278 of 278)
     - 100% (125 of 125)
   * - ``corr_top``
     - ``corr_top_tb``
     - 99.5% (2,045 of 2,056)
     - 98.0% (832 of 849)
   * - ``corr_top``
     - ``corr_top_tb`` and ``+test=iterations``
     - 99.5% (2,045 of 2,056)
     - 98.2% (834 of 849)

Both configurations meet the bars of 90% for lines and for branches.
On commit a650319 the partition stays at 100% of lines and branches, and the top with both benches reaches 99.6% of lines (2,063 of 2,072) and 98.1% of branches (840 of 856), or 99.6% and 97.9% with ``corr_top_tb`` alone.
All RTL files have procedures, and no toggle figure is taken.
The run ``+test=iterations`` of ``corr_top_tb`` is a second bench of the top, because the top bench already has twelve runs.
It plays the model case ``clean`` with ``ITER_MAX`` 12, which must act as 8 and give the model's records exactly, and again with ``ITER_MAX`` 0, where every record must report one iteration (2.5 s).

Three exclusions in the top configuration cover branches that no input reaches: the ``default`` arms of the state machines of ``delay_step`` and ``estimator_control``, and the guard in ``tracker`` for a channel number of ``4*CHANNELS`` or more.
The clamp of a 22-bit sum in ``accumulator_bank`` is reachable and reached by the partition bench, but not by the top bench, for the reason given under Not covered.
The other branches left in the top have not yet been worked through for a test or a reason:

- the separation clamps of ``delay_update`` and the clamp of the secondary restart delay in ``estimator_control``
- the ``abort`` path of ``estimator_control`` and its wait on the state words, and one arm of the restart flag in ``estimator_state``
- the two refusal arms of the registered grant in ``estimator_control``, because no top run has the estimator read a partition in the cycle before a dump write.
  A unit run of the estimator outside the project flow, against partitions that refused half and four fifths of the requests at random, gave the same 40 records and the same order of granted addresses as with no refusal.
- the limits of ``ITER_MAX`` in ``estimator_control``, which only ``+test=iterations`` reaches
- the 16-bit clamps of the shape sum in ``gram_pass`` and of the secondary magnitude in ``tracker``, and the count of distorted epochs at 15
- one ``axi_live`` arm in ``register_block`` and one arm of the offer state in ``result_stream``

Vector files
------------

The expected results come from the bit-exact model in ``model/``.
``python3 model/gen_vectors.py`` writes the vector files in ``tests/cases/`` from the cases in ``model/cases.py``, and two runs give identical files.
``python3 model/check_model.py`` checks the model itself, against the first chips of PRN 1 to 32 in IS-GPS-200 (Table 3-Ia) and against peaks injected at known delays.
Each file is read with ``$readmemh``, one value per line, after a first comment line that names the generator.
The files are written for ``CHANNELS`` = 5 (the generator takes ``--channels``), and a run must fail when ``ID`` [15:8] differs from the ``CHANNELS`` line of the parameter file.

Each case has five files, named after the case:

.. list-table::
   :header-rows: 1

   * - File
     - Line
     - Content
   * - ``CASE_params.hex``
     - 32 bits
     - Run parameters, one per line in the order of the next table
   * - ``CASE_samples.hex``
     - 8 bits
     - One sample, I in [7:4] and Q in [3:0]
   * - ``CASE_setup.hex``
     - 64 bits
     - One AXI write, sample line in [63:48], byte address in [47:32] and data in [31:0]
   * - ``CASE_records.hex``
     - 64 bits
     - One expected result word
   * - ``CASE_dumps.hex``
     - 64 bits
     - One expected dump word, dump window index in [58:48] and the word in [47:0]

.. list-table::
   :header-rows: 1

   * - Line
     - Parameter
     - Meaning
   * - 0
     - ``SAMPLE_LINES``
     - Lines of the sample file
   * - 1
     - ``SETUP_WRITES``
     - Lines of the setup file
   * - 2
     - ``FIRST_STROBE``
     - Sample line at which the first epoch strobe is raised
   * - 3
     - ``STROBE_PERIOD``
     - Samples from one strobe to the next
   * - 4
     - ``STROBES``
     - Strobes in the run
   * - 5
     - ``ALIGN_FIRST``
     - Marker offset of alignment set 0, signed
   * - 6
     - ``ALIGN_SETS``
     - Alignment sets in the record and dump files
   * - 7
     - ``RECORDS``
     - Records in one alignment set, four words each
   * - 8
     - ``DUMP_WORDS``
     - Dump words in one alignment set
   * - 9
     - ``CHANNELS``
     - ``CHANNELS`` the files were written for

Running a case
^^^^^^^^^^^^^^

- The sample file is played in a loop. Line ``c`` modulo ``SAMPLE_LINES`` must be sample number ``c`` sent to the partitions after reset, counting from 0, because the model takes the start sample count of a header as the line number of the marker sample. The bench therefore presents line 0 at the ``clk_sample`` edge of the first sample sent, which the interface specification gives in its section "Sample stream" (edge ``u+4`` or ``v+2``, whichever is later).
- The setup writes are made in file order. A write with sample line 0 must be answered before line ``FIRST_STROBE`` is presented. These load the shape table, the estimator settings, ``DELAY_INIT`` of each channel in use and the channel registers, with each channel's ``CTRL`` after its other registers and the top ``CTRL`` last. A write with a sample line above 0 is a change in mid-run, made when that line is presented. It always lies in the middle of an epoch, and the model applies it at the next marker.
- ``epoch_strobe`` is high for one ``clk_axi`` cycle, starting at the ``clk_axi`` edge that coincides with the ``clk_sample`` edge presenting line ``FIRST_STROBE + e * STROBE_PERIOD``, for ``e`` = 0 to ``STROBES`` - 1.
- ``result_ready`` is held high, since the expected records assume that none is dropped.

Alignment
^^^^^^^^^

The marker of strobe ``e`` lands on sample ``FIRST_STROBE + e * STROBE_PERIOD + d``.
The offset ``d`` depends on the crossing latency and on the strobe's phase against the sample clock, and it is normally negative because the FIFO holds about four samples.
All strobes of a case come at the same phase, and ``d`` is therefore the same throughout a run.
The model writes ``ALIGN_SETS`` sets, set ``a`` for ``d = ALIGN_FIRST + a``.
Set ``a`` takes lines ``4 * RECORDS * a`` to ``4 * RECORDS * (a + 1) - 1`` of the record file and lines ``DUMP_WORDS * a`` to ``DUMP_WORDS * (a + 1) - 1`` of the dump file, counted from the first line after the comment.
The bench selects the set whose first header has the same start sample count (bits [63:48]) as the first header it receives, and it uses the same set for the dump words.
No match is a failure.

Note that the channel data depend on ``d`` alone, while the start count also depends on which sample is sent first.
When no set matches, the set whose first main-peak word (word 1) matches tells ``d``, and the difference between the start counts is the number of lines by which the sample file was presented early or late.

Records
^^^^^^^

Records are listed in stream order, epoch by epoch, and by receiver channel within an epoch.
The first records belong to the epoch that begins at the first marker.
Each word is compared in all 64 bits, and ``result_last`` must be high on every fourth word.
A run may stop after any whole epoch of records.

Dump words
^^^^^^^^^^

After the last record has been received, the bench reads each listed word through the dump window, the low word at byte address ``0x4000 + 8 * index`` and bits [47:32] from [15:0] of the word at ``+4``.
The list holds each channel dumped in the last epochs of the run (one epoch for ``workload`` and ``saturation``, three for the others), in order of epoch, receiver channel and tap.
The slot of each word is in its index, so the bench also checks the slot rotation.
No strobe follows, so none of these slots is written again.

Cases
^^^^^

All cases use ``FIRST_STROBE`` = 2500, ``ALIGN_FIRST`` = -12 and ``ALIGN_SETS`` = 16.
The core cycles of a run are about ``4 * (FIRST_STROBE + (STROBES - 1) * STROBE_PERIOD)``, plus the fit of the last epoch.
Channels are given as partition/channel, and the receiver channel is ``CHANNELS * partition + channel``.

.. list-table::
   :header-rows: 1

   * - Case
     - Channels
     - ``STROBE_PERIOD``
     - ``STROBES``
     - ``RECORDS``
     - Core cycles
     - Content
   * - ``workload``
     - receiver channels 0 to 23
     - 17,500
     - 4
     - 72
     - 220,000
     - Twelve satellites, each with a main window (even receiver channel) and a second window two chips later and one carrier step higher (odd receiver channel). Satellites 0 to 3 carry a counterfeit half a chip behind the main peak, and satellites 4 and 5 one that only the second window sees. Eight iterations are forced.
   * - ``clean``
     - 0/0, 2/1
     - 4,096
     - 4
     - 6
     - 59,152
     - Clean signals only, secondary start half a chip behind the main peak. In most alignment sets the secondary peak stays unresolved and restarts at ``SEARCH_OFFSET`` in every epoch.
   * - ``equal_delays``
     - 1/2, 2/3, 3/2
     - 4,096
     - 4
     - 9
     - 59,152
     - Both start delays equal, so the first solve has a zero determinant. Channel 1/2 carries a counterfeit half a chip late, channel 3/2 a clean signal. Channel 2/3 starts both delays at the end of the table, where every tap reads a shape of zero, so the main-peak solve meets a zero divisor in every epoch.
   * - ``amp2_zero``
     - 0/3, 3/4
     - 4,096
     - 4
     - 6
     - 59,152
     - Noise-free single peaks with the secondary start one chip away, so the secondary amplitude falls below ``AMP_FLOOR``.
   * - ``late_counterfeit``
     - 0/1, 3/1
     - 4,096
     - 7
     - 12
     - 108,304
     - A clean signal on channel 0/1 for three epochs, then a counterfeit half a chip late from 1,000 samples into the fourth epoch. The secondary peak is found after a ``SEARCH_OFFSET`` restart and the distortion flag rises. Channel 3/1 stays clean.
   * - ``saturation``
     - 0/0, 1/3, 2/4
     - 88,000
     - 2
     - 3
     - 362,000
     - Constant input of -8 on I and Q. Channels 0/0 and 1/3 have both NCOs stopped, so every tap clamps on I (0/0) or on Q (1/3, carrier sector 3). Channel 2/4 runs normal NCOs and stays in range.
   * - ``enable_toggle``
     - 2/0, 3/0
     - 4,096
     - 6
     - 7
     - 91,920
     - Partition 2 has every channel off for two strobes, then channel 2/0 is switched on in mid-epoch and starts at the third marker. Channel 3/0 is switched off in the third epoch, which is still dumped, and on again in the fourth with ``CODE_INIT`` moved on by 512 chips. It then restarts from ``DELAY_INIT`` on a peak half a chip later.

At ``CHANNELS`` = 5 the ``workload`` case has 20 channels (ten satellites) and 60 records.

The signals use a code step of ``1023 * 2^17``, so that one code period is exactly 32,768 samples, and carrier steps that are multiples of 2^17.
The ``workload`` sample file holds exactly one such period and loops without a seam.
The estimator settings of each case are in its setup file (``ITER_MAX`` 8, ``DET_FLOOR`` 0x1000, ``AMP_FLOOR`` 64, ``MIN_SEP`` 0x0800, ``MAX_STEP`` 0x0400, ``CONV_STEP`` 0x0010, ``SEARCH_OFFSET`` 0x1000, ``TRK_THRESH`` 80, ``TRK_PERSIST`` 2).
