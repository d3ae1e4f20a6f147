Estimator
=========

The estimator fits two replica peaks to the twelve tap sums of every channel dumped in an epoch.
Each peak has a complex amplitude and a delay.
The replica is the filtered C/A correlation shape held in the 256x64 shape table, and the fit is a Gauss-Newton iteration on the two delays in which the amplitudes are solved exactly at each step.
One iteration of a channel has five steps:

- the Gram pass reads the shape and slope of both peaks at the twelve taps and accumulates the Gram entries, the right-hand sides and the slope energies
- the normalizer brings the Gram entries and right-hand sides to 16 bits
- the guarded 2x2 solve gives the two amplitudes, or the main amplitude alone
- the residual pass reads the table again and correlates the residual with the slope of each peak
- the delay step divides each correlation by the curvature of its peak, and the update clamps and separates the new delays

The estimator works on one channel at a time.
Three multipliers (M0 to M2) form a pool shared by the Gram pass, the residual pass, the solve and the delay step, which never run at the same time.
Each is a 16x16 signed multiply in two register stages, with a 17-bit first operand so that the unsigned 16-bit register settings fit:

- the second operand is Booth-encoded in eight radix-4 digits, and the first stage reduces the eight rows and one row of constants to three rows in carry-save form
- the second stage reduces those to two rows and adds them
- each operand pair that the estimator issues has a product inside 32 signed bits, and the rows are therefore kept to 32 bits with the product sign-extended

A smaller multiplier of its own interpolates the shape (an 8-bit unsigned fraction times a 16-bit signed slope), also in two register stages.
One divider with four radix-4 lanes on a shared divisor gives four quotients in eight cycles, one bit in the first cycle and two in each of the others.

The model in ``model/estimator.py`` is bit-exact to the RTL for the fit of one channel and epoch, and each rule below can be checked against it.

Ports
-----

``corr_top`` instantiates the estimator with its own ``CHANNELS`` (5, which is also the default of the parameter).
The settings come straight from the register block and are sampled when a channel fit starts.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1 each
     - Core clock and its synchronized reset
   * - ``test_mode``
     - in
     - 1
     - Test enable of the clock gates
   * - ``est_enable``, ``force_iter``
     - in
     - 1 each
     - ``CTRL`` [0] and [1]
   * - ``iter_max``
     - in
     - 4
     - ``ITER_MAX``
   * - ``det_floor``, ``amp_floor``, ``min_sep``, ``max_step``, ``conv_step``, ``search_offset``
     - in
     - 16 each
     - The registers of the same names
   * - ``wake``
     - in
     - 1
     - High in the cycle before ``state_req`` or ``shape_req``
   * - ``state_req``, ``state_we``
     - in
     - 1 each
     - Channel state window access, one cycle
   * - ``state_addr``
     - in
     - 7
     - ``{channel[4:0], word[1:0]}``
   * - ``state_wdata``
     - in
     - 32
     - Write data, held until ``state_ack``
   * - ``state_ack``
     - out
     - 1
     - One cycle, exactly three cycles after ``state_req``
   * - ``state_rdata``
     - out
     - 32
     - Read data, valid with ``state_ack``
   * - ``shape_req``, ``shape_we``
     - in
     - 1 each
     - Shape table access, one cycle
   * - ``shape_addr``
     - in
     - 8
     - Entry
   * - ``shape_wdata``
     - in
     - 64
     - Entry to write
   * - ``shape_ack``
     - out
     - 1
     - One cycle, 2 to 4 cycles after ``shape_req`` for a write and 3 to 5 for a read
   * - ``shape_rdata``
     - out
     - 64
     - Entry read, valid with ``shape_ack``
   * - ``dump_done``
     - in
     - 4
     - One per partition, from ``dump_done`` of each partition
   * - ``dump_slot``
     - in
     - 8
     - Partition ``p`` in bits ``2p+1:2p``
   * - ``dump_mask``
     - in
     - ``4*CHANNELS``
     - Partition ``p`` in bits ``CHANNELS*p`` upwards
   * - ``mem_est_req``, ``mem_est_grant``, ``mem_est_rvalid``
     - out, in, in
     - 4 each
     - Dump memory read handshake, one bit per partition
   * - ``mem_est_addr``
     - out
     - 36
     - Partition ``p`` in bits ``9p+8:9p``, all four carry the same address
   * - ``mem_rdata``
     - in
     - 192
     - Partition ``p`` in bits ``48p+47:48p``
   * - ``fit_valid``, ``fit_ready``
     - out, in
     - 1 each
     - One fit record per channel and epoch, held until ``fit_ready``
   * - ``fit_channel``, ``fit_slot``, ``fit_iterations``
     - out
     - 5, 2, 4
     - Receiver channel ``CHANNELS*p + c``, dump slot, iterations run
   * - ``fit_unresolved``, ``fit_zero_divisor``, ``fit_saturated``, ``fit_converged``
     - out
     - 1 each
     - Flags of the record, defined under Channel fit
   * - ``fit_amp1_i``, ``fit_amp1_q``, ``fit_delay1``, ``fit_amp2_i``, ``fit_amp2_q``, ``fit_delay2``
     - out
     - 16 each
     - Amplitudes (signed) and delays of the main and secondary peak
   * - ``drop_pulse``
     - out
     - 1
     - One cycle for every channel record dropped
   * - ``zero_divisor_pulse``
     - out
     - 1
     - One cycle for every zero divisor met

All outputs are registered.

Number formats
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Quantity
     - Format
     - Meaning
   * - Delay
     - unsigned Q7.8, 0 to 0x7FFF
     - Delay of a peak in samples, measured from tap 0 towards later taps
   * - Shape value ``R``
     - signed 16 bits, entry [15:0]
     - Correlation shape, 16384 for the ideal peak
   * - Slope ``dR``
     - signed 16 bits, entry [31:16]
     - Change of ``R`` per sample at that entry
   * - Data ``y``
     - signed 16 bits
     - The 22-bit I or Q of a dump word shifted right by 6
   * - Amplitude
     - signed 16 bits
     - The fitted tap sum is ``a * s / 2^14``, so a peak whose shape is 16384 at a tap gives that tap ``a``
   * - Step
     - signed, in delay units
     - Change of a delay in one iteration

Shifts to the right are arithmetic and round towards minus infinity.
``sat16(x)`` clamps ``x`` to -32768..32767.
``len(x)`` of a non-negative integer is its bit length (``len(0)`` = 0), and ``m1(x)`` of a signed integer is ``x`` for ``x >= 0`` and ``-x - 1`` otherwise, so that ``x >> n`` fits in 16 bits exactly when ``len(m1(x)) - n <= 15``.

Shape table geometry
--------------------

Entry ``i`` holds the shape at a lag of ``i - 128`` samples, where the lag is the delay of the peak minus the delay of the tap.
Tap ``k`` (0 to 11) lies ``8k`` samples after tap 0, so a peak at delay ``d`` is read at tap ``k`` from

::

   index = 128 + d[14:8] - 8k
   s     = sat16(R[index] + ((d[7:0] * dR[index]) >> 8))
   slope = dR[index]

``d[7:0]`` is unsigned.
Because delays stay in 0 to 0x7FFF, the index stays in 40 to 255 for every tap and never wraps.
The slope must be the difference of neighbouring values (``dR[i] = R[i+1] - R[i]``) for the interpolation and the delay step to agree, and the model builds its test table (``triangle_table``) that way.
Entry bits [63:32] are not used by the fit.

One iteration
-------------

Gram pass
^^^^^^^^^

With ``s1, p1`` the shape and slope of the main peak at tap ``k``, ``s2, p2`` those of the secondary peak and ``y = yi + j*yq`` the scaled data of tap ``k``, the pass accumulates over ``k`` = 0 to 11:

::

   G11 = sum s1*s1     G22 = sum s2*s2     G12 = sum s1*s2
   B1  = sum s1*y      B2  = sum s2*y      (complex, I and Q apart)
   H1  = sum p1*p1     H2  = sum p2*p2

Each sum is kept without loss in 36 bits (twelve products of at most 2^30).
Each sum has one adder cycle per tap, in the cycle its product arrives, and the first tap of a pass adds to zero, which clears the sums.

Normalization
^^^^^^^^^^^^^

A common shift brings the Gram entries into 16 bits, and the right-hand sides take one more bit of shift:

::

   n   = max(0, len(G11 | G22 | m1(G12)) - 15)
   g11 = G11 >> n      g22 = G22 >> n      g12 = G12 >> n
   b   = sat16(B >> (n + 1))              (b1i, b1q, b2i, b2q)

``g11`` and ``g22`` are 0 to 32767 and ``g12`` is -32768 to 32767.
The amplitude then follows as ``a = 2^15 * adj(g) * b / det``, which is ``2^14 * G^-1 * B``.
``b`` saturates only for an amplitude near full scale.

The sums are shifted in place, one bit a cycle, while any of ``G11``, ``G22`` and ``m1(G12)`` needs more than 15 bits.
One more cycle shifts the right-hand sides and the next one saturates them, so the step takes ``n + 3`` cycles (at most 22, since every Gram sum stays below 2^34 in magnitude).
The solve reads the low 16 bits of the sum registers.

Guarded solve
^^^^^^^^^^^^^

::

   P    = g11*g22                     det  = P - g12*g12
   T    = DET_FLOOR * (P >> 16)
   N1   = g22*b1 - g12*b2             N2   = g11*b2 - g12*b1      (complex)
   mag  = max(|N2i|, |N2q|) + (min(|N2i|, |N2q|) >> 1)
   det_low = det <= T
   amp_low = not det_low and mag < (AMP_FLOOR * det) >> 15

``amp_low`` is the test ``|a2| < AMP_FLOOR`` taken on the numerator, so that it is known before the division.
When ``det_low`` or ``amp_low`` holds, the solve is for the main peak alone, ``a1 = q(b1, g11)`` and ``a2 = 0``, and the secondary peak is unresolved.
Otherwise ``a1 = q(N1, det)`` and ``a2 = q(N2, det)``.
Note that ``det`` can come out negative, since each entry is truncated on its own, and that case is caught by ``det_low`` with any floor.

The quotient of a divider is sign and magnitude with 15 fraction bits:

::

   q(N, D) = sign(N) * (|N| >= D ? 32767 : floor(|N| * 2^15 / D))

A zero divisor therefore gives 32767 with the sign of the numerator (+32767 for 0/0).
Only the main-peak solve can meet one (``g11`` = 0), and it sets the zero-divisor flag of the record and pulses ``zero_divisor_pulse``.
In the full solve ``det`` is at least 1.

The solve takes 17 cycles from the edge that registers ``g`` and ``b`` to the edge that registers the amplitudes.
Cycle ``c`` is the cycle after edge ``c``, and a product started in cycle ``c`` is registered at edge ``c+2``.
A numerator whose two products arrive in different cycles keeps the first in a holding register (``held``).

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Cycle
     - Multipliers started
     - Registered at the end of the cycle
   * - 0
     - M0 ``g11*g22``, M1 ``g12*g12``, M2 ``g11*b2i``
     -
   * - 1
     - M0 ``g11*b2q``, M1 ``g12*b1q``, M2 ``g12*b1i``
     -
   * - 2
     - M0 ``DET_FLOOR*(P>>16)``, M1 ``g22*b1i``, M2 ``g12*b2i``
     - ``det``, ``held`` = ``g11*b2i``
   * - 3
     - M0 ``AMP_FLOOR*det[29:15]``, M1 ``AMP_FLOOR*det[14:0]``, M2 ``g22*b1q``
     - ``N2q``, ``N2i``
   * - 4
     - M2 ``g12*b2q``
     - ``det_low``, ``N1i``, ``|N2i|``, ``|N2q|``
   * - 5
     -
     - ``mag``, ``(AMP_FLOOR*det) >> 15`` formed as ``AMP_FLOOR*det[29:15] + (AMP_FLOOR*det[14:0] >> 15)``, ``held`` = ``g22*b1q``
   * - 6
     -
     - ``N1q``, ``amp_low``
   * - 7
     -
     - Divider operands and the shared divisor (``det``, or ``g11`` when ``det_low | amp_low``)
   * - 8 to 15
     -
     - Quotient bits in each of the four lanes, one in cycle 8 and two in each later cycle
   * - 16
     -
     - ``a1``, ``a2``, unresolved and zero-divisor flags

In a main-peak solve the two lanes of the secondary peak also divide by ``g11``, and their quotients are dropped.
The RTL asserts this latency of 17 cycles, one inside the 18-cycle limit.

Residual pass
^^^^^^^^^^^^^

The pass reads the same entries as the Gram pass and forms, at each tap,

::

   r  = sat16(y - ((a1*s1 + a2*s2) >> 14))      (I and Q apart)
   C1 = sum p1*r      C2 = sum p2*r              (complex, 36 bits)

Delay step
^^^^^^^^^^

For each peak, with its amplitude ``a``, correlation ``C`` and slope energy ``H``:

::

   m   = max(0, len(m1(Ci) | m1(Cq) | H) - 15)
   c   = C >> m             h = H >> m
   num = (ai*ci + aq*cq) * 2^7
   A   = ai*ai + aq*aq
   den = A*h                (as (A[31:16]*h << 16) + A[15:0]*h)
   t   = max(0, len(|num| | den) - 30)
   step = sign(num) * q(|num| >> t, den >> t)

This is ``2^22 * Re(conj(a) * C) / (|a|^2 * H)``, the Gauss-Newton step of one delay with the amplitudes held, in delay units.
A zero ``den`` sets the zero-divisor flag and gives a saturated step.
When the solve was for the main peak alone, the secondary step is 0 and no zero divisor is counted for it.

The step works on the main peak and then on the secondary peak, and uses M0, M1 and divider lane 0:

- ``C`` and ``H`` are shifted in place, one bit a cycle, until all three fit 16 bits (``m + 1`` cycles)
- ``ai*ci`` and ``aq*cq`` start in the last of those cycles, ``ai*ai`` and ``aq*aq`` in the next, and the two ``A``-by-``h`` products two cycles later
- ``|num| * 2^7`` and ``den`` are shifted right together, one bit a cycle, until both fit 30 bits (``t + 1`` cycles)
- the quotient is ready nine cycles after the divider is loaded, and the clamped step is registered in the cycle after

A peak takes ``m + t + 17`` cycles.
Since ``C`` and ``H`` stay below 2^34 in magnitude and ``den`` below 2^47, ``m`` is at most 19 and ``t`` at most 17, so a peak takes at most 53 cycles.

Delay update
^^^^^^^^^^^^

Each step is clamped to ``MAX_STEP`` (unsigned) and added to its delay, and the sum is clamped to 0..0x7FFF.
The secondary delay is then moved when it lies less than ``MIN_SEP`` from the main delay:

- if it is at or above the main delay, it goes to ``main + MIN_SEP``, to ``main - MIN_SEP`` when ``main + MIN_SEP`` is above 0x7FFF, and to 0x7FFF when both are outside the table
- if it is below, it goes to ``main - MIN_SEP``, to ``main + MIN_SEP`` when ``main - MIN_SEP`` is below 0, and to 0 when both are outside

The iteration has converged when both clamped steps are at most ``CONV_STEP`` in magnitude.
The secondary delay of an unresolved iteration is held and only the separation rule moves it.

Channel fit
-----------

A fit runs iterations until one converges, unless ``force_iter`` is set, and at most ``ITER_MAX`` of them (0 acts as 1, above 8 as 8).
The record carries:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - ``fit_amp1_*``, ``fit_amp2_*``
     - Amplitudes of the last solve
   * - ``fit_delay1``, ``fit_delay2``
     - Delays after the last update
   * - ``fit_iterations``
     - Iterations run, 1 to 8
   * - ``fit_unresolved``
     - The last solve was for the main peak alone
   * - ``fit_converged``
     - The last iteration converged
   * - ``fit_zero_divisor``
     - A zero divisor was met in any iteration of this fit
   * - ``fit_saturated``
     - Bit 44 or 45 was set in any of the twelve dump words

The delays a fit starts from are taken from the channel state.
After reset, and on the first fitted epoch after an epoch in which the channel was missing from its partition's ``dump_mask``, both come from ``DELAY_INIT``.
Otherwise they are the delays of the last record of that channel, and when that record was unresolved the secondary delay restarts at ``main + SEARCH_OFFSET`` (``SEARCH_OFFSET`` signed, the sum clamped to 0..0x7FFF), so that the singular-matrix guard cannot hold the secondary peak for good.
Start delays above 0x7FFF are clamped to 0x7FFF.

Epochs and channel order
------------------------

Every partition pulses ``dump_done`` once for every epoch marker.
The estimator registers ``dump_done``, ``dump_slot`` and ``dump_mask`` on its ungated clock and acts on them one cycle later.
It keeps the last ``dump_slot`` and ``dump_mask`` of each partition, and an epoch is complete once all four partitions have reported.
If ``est_enable`` is low at that point the epoch is taken with an empty mask, so no channel of it is fitted but it still ends an older epoch under the drop rule.
Otherwise the estimator fits the channels of the epoch that are set in their partition's mask, in receiver channel order (0 to ``4*CHANNELS-1``).
For each of them it reads the twelve dump words of slot ``dump_slot`` of its partition in tap order, and then runs the fit.
The estimator requests in every other cycle.
``mem_est_req`` of the partition is high for one cycle with the address of a word, and low in the next, in which the registered ``mem_est_grant`` of the request decides.
After a grant the next tap is requested.
After a refusal the request is withdrawn for one cycle, and the same word is requested again.
The requests follow the grants and not the read data, and they end after the twelfth grant.
The word on ``mem_rdata`` of the channel's partition and its ``mem_est_rvalid`` are registered at the edge that ends the valid cycle, and the registered valid loads the word into the tap ring in the next cycle.
The estimator stays on the channel, with its partition selected, until the registered valid of every granted word has been counted, also when the read is to be ignored under the drop rule.
A valid therefore never arrives for a channel other than the one selected.
The record goes out on ``fit_valid`` with ``fit_slot`` set to that slot.

Drop rule
^^^^^^^^^

When a newer epoch is complete while the estimator is still on an older one, whatever ``est_enable`` is:

- a record already on ``fit_valid`` is handed off first
- a fit in progress stops at the end of its current pass or step (at most 106 cycles later), a dump read already granted is completed and its data ignored, and no further word is requested
- a request already on the port is decided in its low cycle and counted like any other
- the units that the last step had already started run to their end (at most 106 cycles) and their results are not used
- every channel of the older epoch without a handed-off record, the stopped one included, gives one ``drop_pulse``
- the newest complete epoch is started

A complete epoch that is overtaken by a newer one before it was started is dropped whole, with one pulse for each channel in its masks.
Records are dropped whole.
A read of the older slot can still be on the port in the third cycle after the ``dump_done`` that completes the newer epoch, because that ``dump_done`` is registered, then marks its partition pending, and the complete epoch is then registered as the next one, which stops the requests.
That read is harmless, since the dump writer does not write the older slot.
The drop pulses come one a cycle and start after the last record of the older epoch.

Channel state window
--------------------

Each receiver channel has four 32-bit words, reached at ``state_addr = {channel, word}``.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Word
     - Name
     - Access
     - Content
   * - 0
     - ``DELAY_INIT``
     - RW
     - [15:0] main, [31:16] secondary start delay
   * - 1
     - ``DELAY``
     - RO
     - Delays of the last record
   * - 2
     - ``AMP_MAIN``
     - RO
     - [15:0] I, [31:16] Q of the last record
   * - 3
     - ``AMP_SEC``
     - RO
     - As ``AMP_MAIN`` for the secondary peak

A write to words 1 to 3 or to a channel number of ``4*CHANNELS`` or more is ignored, and such a channel reads as zero.
``state_rdata`` is zero with the acknowledge of a write.
Reset clears every word.

The window multiplexer has two register stages behind a registered select:

- the edge after ``state_req`` registers the channel as a one-hot select, the word and the write flag, and a ``DELAY_INIT`` write is stored at the edge after that
- the first stage registers the four words of the selected channel, ORed over the channels in groups of four
- the second stage picks the word and registers it as ``state_rdata`` with ``state_ack``

Each access is therefore answered three cycles after ``state_req``, whatever the estimator is doing.
In a cycle without ``state_req`` the select takes the channel of the fit, and the fit reads ``DELAY_INIT`` and ``DELAY`` together from the first stage.
Where an access meets a fit of the same channel, the outcome is:

- counting from the second cycle after the ``mem_est_rvalid`` of its last dump word, the fit takes its start delays in the first cycle in which the first stage does not hold a window access, so a ``DELAY_INIT`` write whose ``state_req`` comes three or more cycles before that cycle is used by the fit and a later one is not
- the record is stored at the edge after ``fit_valid`` rises, so a read whose ``state_req`` comes in the first cycle of ``fit_valid`` or later returns the new record and an earlier one the previous record

Shape table window
^^^^^^^^^^^^^^^^^^

The window writes or reads one 64-bit entry.
The fit reads the table in two of every three cycles of a pass, and the window access waits for the next cycle without a fit read, at most two cycles.
A write takes effect at once, so a fit in progress reads the old entry before that cycle and the new one after it.
The outcome of such a fit is not covered by the model, and the table must be loaded while the estimator is idle.
The window must not issue a new request before the previous one is acknowledged.

Pipeline and throughput
-----------------------

A pass streams the twelve taps at one tap every three cycles.
Within the period of tap ``k`` the table is read for the main peak, then for the secondary peak, and the third cycle is left to the window.
Read data is registered next to the macro, loaded by the read flag, two cycles after the read.
The interpolation multiplier takes each entry in the next cycle, and the shape values of tap ``k`` are ready six cycles after its first read.
The twelve dump words of the channel sit in a ring of registers that turns by one tap in each tap period, so the data of the current tap is always at its head.

Phase 0 of tap ``k`` is the cycle after its secondary shape is registered, and phases 3 to 5 of tap ``k`` are phases 0 to 2 of tap ``k+1``.
The Gram pass uses the pool as follows:

.. list-table::
   :header-rows: 1

   * - Phase
     - M0
     - M1
     - M2
   * - 0
     - ``s1*s1``
     - ``s2*s2``
     - ``s1*s2``
   * - 1
     - ``s1*yi``
     - ``s1*yq``
     - ``p1*p1``
   * - 2
     - ``s2*yi``
     - ``s2*yq``
     - ``p2*p2``

The residual pass forms the I model sum in phase 2 and the Q model sum in phase 3 in one register, and each residual one cycle later.
Its correlations of tap ``k-1`` fill the pool in the phases of tap ``k``:

.. list-table::
   :header-rows: 1

   * - Phase
     - M0
     - M1
     - M2
   * - 0
     - ``a1i*s1``
     - ``a2i*s2``
     -
   * - 1
     - ``a1q*s1``
     - ``a2q*s2``
     - ``p1*ri`` of tap ``k-1``
   * - 2
     - ``p2*ri`` of tap ``k-1``
     - ``p1*rq`` of tap ``k-1``
     - ``p2*rq`` of tap ``k-1``

The cycles of one iteration, as counted in simulation, are:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Worst case
   * - Gram pass
     - 45
     - 45
   * - Normalization
     - ``n + 3``, typically 18
     - 22
   * - Solve
     - 17
     - 17
   * - Residual pass
     - 48
     - 48
   * - Delay step, both peaks
     - typically 51 (35 for the main peak alone)
     - 106
   * - Delay update
     - 3
     - 3
   * - Iteration
     - about 182
     - 241

A channel adds about 57 cycles to read its dump words, take its start delays and hand off its record, with every request granted.
Each refused request adds two cycles.
The result stream sees a record at the second edge after ``fit_valid`` rises when its clock gate is closed, and at the first edge when it is open (top specification, section Result stream).
At 8 iterations, 20 channels take about 20 x (8 x 182 + 57) = 30,300 cycles, and at most 20 x (8 x 241 + 57) = 39,700, against the 136,000-cycle epoch.
Our unit testbench measured 31,050 to 32,559 cycles from the dumps to the last record over 40 seeds, with forced iterations, grants withheld at random half of the time and ``fit_ready`` low a quarter of the time.
That measurement was made before the read data was registered and before the requests were spaced to every other cycle, and with grants withheld half of the time it is not comparable with the design described here.
It was not repeated.

Size and timing
---------------

We synthesized the estimator alone at ``CHANNELS`` = 5 with the project script (flattened, flops kept apart, ``abc.script`` with ``-D 7350``, against the IHP SG13G2 slow corner library at 1.08 V and 125 C), and once more with the default ABC script.
The script and runs are kept with the unit testbench in the build area, outside the project flow.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells, buffers excluded
     - Buffers
     - Flops
   * - Previous estimator, default ABC script
     - 38,109
     - 0
     - 7,091
   * - Previous estimator, project script
     - 47,033
     - 40,044
     - 7,091
   * - This estimator, default ABC script
     - 26,267
     - 0
     - 5,484
   * - This estimator, project script
     - 35,274
     - 5,337
     - 5,484

When this estimator was designed, the top was locked at 26,000 cells with a size ratio of 1.5, which allowed 39,000, and the rest of the top needed about 12,000.
We aimed at 24,000 cells for the estimator to keep a margin, and neither figure reaches it.
The size limit of the top is now 80,000 cells (plan, section Top cell count).
With the default script the estimator and the rest of the top come to about 38,300 cells, inside the limit, and with the project script, which upsizes and duplicates logic for delay, to about 47,300.
What remains is set by the interface and by the 18-cycle solve:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (hierarchical run, default ABC script)
   * - Channel state (20 channels of four words, 2,560 flops)
     - 4,480
   * - Gram and residual passes, with the tap data and sums
     - 5,241
   * - Interpolation multiplier
     - 737
   * - Divider, four lanes
     - 3,668
   * - Solve
     - 3,429
   * - Three pool multipliers
     - 3,663
   * - Delay step
     - 1,657
   * - Control, delay update, epochs, normalization, shape table port
     - 3,193
   * - Total
     - 26,068

The solve needs three multipliers and four radix-4 lanes to finish in 17 cycles.
With two multipliers its last numerator is registered at edge 9 and the amplitudes at edge 19, and a radix-2 lane gives 15 bits in no fewer than 15 cycles after the numerators are known.

The SRAM read data reaches its register 5.3 ns after the clock, 1.6 ns inside the period.
For the register-to-register paths we placed the netlist of the project script at 45% utilization with OpenROAD, buffered it and repaired setup (three passes), outside the project flow, so the figures are estimates.
All inputs were given 2.0 ns of input delay.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous estimator (24 channels)
     - This estimator
   * - Worst slack
     - -1.97 ns, divider digit loop
     - -0.23 ns, magnitude of ``N2i`` in the solve (a 32-bit negation that synthesis built as a ripple chain)
   * - Divider digit loop
     - -1.97 ns
     - -0.22 ns
   * - Pool multipliers
     - -0.4 to -0.6 ns, final sum
     - -0.17 ns, first stage
   * - Total negative slack
     - -182.9 ns
     - -3.3 ns

The divider lanes hold the shifted remainder itself, so the three compares start straight from a register, and the digit select is the only logic after them.
The remaining paths are left to the repair of the project flow, which runs more passes than this estimate.

The channel state window first ran the 80-word multiplexer in the cycle of ``state_req``, with ``state_req`` and the fit's state decode in its select.
Routed run 13 missed setup there by 2.432 ns at the slow corner (``u_control.state`` to ``state_rdata``), with 1.0 ns of decode, 2.0 ns of select fan-out and 4.3 ns of multiplexer, and the same multiplexer fed the fit's start delays (``held_init`` and ``held_delay``).
The store of a record opened the 20 record gates straight from the state decode (-1.249 ns), and ``state_req`` opened the 20 init gates (-1.263 ns).
The window now has a registered one-hot select, two multiplexer stages and a registered store, as described under Channel state window.
We measured the change on the synthesized top with OpenSTA at the slow corner, with ideal clocks and no wires, so the figures show the logic of each cycle and not its wire delay:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``u_control.state`` to ``state_rdata``, ``held_init``, ``held_delay``
     - 3.60 ns
     - no path
   * - ``state_req`` to ``state_rdata``, ``held_init``, ``held_delay``
     - 3.88 ns
     - no path
   * - ``state_req`` to the one-hot select
     -
     - 1.59 ns
   * - Select to the first stage (20 channels)
     -
     - 2.09 ns
   * - First stage to ``state_rdata``
     -
     - 1.78 ns
   * - First stage to ``held_init`` and ``held_delay``
     -
     - 2.31 ns
   * - Enable of a record gate
     - 2.24 ns (iteration count and state decode)
     - 0.84 ns (store flop)
   * - Enable of an init gate
     - 2.09 ns (``state_req``)
     - 1.58 ns (select)
   * - Enable of the root gate
     - 2.60 ns at the gate (``shape_req``)
     - 2.53 ns at the enable flop, which drives the gate alone
   * - Worst path from ``u_control.state``
     - 3.60 ns (``state_rdata``)
     - 3.25 ns (``u_epoch.backlog``)

The arrival includes the clock-to-output delay, against 6.91 ns available after uncertainty and flop setup (about 4.9 ns at a clock gate enable, whose setup at the slow corner is about 2.2 ns).
The select is part of the estimator in the spine, so the wire from the register block in the north strip falls into the cycle with 1.59 ns of logic.
These are figures of the synthesized netlist (``make build/flow/corr_top/synth.v``), and the routed figures of the changed window come from the next hardened run of the top.

The selected dump word and its valid are registered in the estimator's control before any other use.
The wire and the 4:1 select form one cycle, and the tap load the next.
This register adds one cycle to a channel's dump read, 20 cycles in an epoch of 20 channels.
Without it, the words went from ``mem_rdata`` through the partition select straight into the Gram pass, with ``mem_est_rvalid`` of the selected partition as the load enable of its 368 tap registers.
Release run 29, built that way, missed setup there by 0.832 ns at the slow corner on 384 of its 461 failing endpoints (``u_partition_2/mem_est_rvalid`` to ``u_pass.data_i``), with 3.84 ns from the partition's clock pin to its port, about 1 ns of wire across the spine and 2 to 3 ns of select and enable logic.
The top's budget share for that path is 1.75 ns (Physical design, section Partition port budgets), and the select and enable logic alone took more.
In run 29 the valid reached the partition port at 5.30 ns and the capture register must be reached by about 10.5 ns, which leaves about 5 ns for the wire and the select.
In run 31 no capture or tap register was among the failing endpoints at global route or in the first ECO round's estimate.
Registering each partition's word and valid before the select (147 more flops) would take the select out of the wire's cycle as well, and it was not needed by this estimate.

The estimator registers ``mem_est_grant`` after the partition select and acts on it in the next cycle, in which the request is low.
The path from the partition therefore ends at that register.
The twelve requests of a channel span 23 cycles instead of 12, which adds 11 cycles per channel.
The ``workload`` run of the top bench gave ``refit_cycles`` of 28,588 before and 28,808 after, 220 cycles for 20 channels.
``mem_est_req`` leaves its register in the estimator's control for the selected partition, whose arbiter returns ``mem_est_grant`` in the same cycle.
Without the grant register, the grant drove the granted count, the next address, ``requesting`` and ``mem_est_req`` itself, and crossed the die twice in one cycle.
In release run 29 the grant left partition 2 at 7.18 ns, and the path then ran about 2 mm north to the control logic and 1 mm back to the request register, 0.246 ns short at the slow corner.
Once the read data was registered (run 31) these paths were the worst of the top, at ``mem_est_req``, ``mem_est_addr``, ``u_control.requesting`` and ``u_control.granted``, with -0.565 ns after the repair at global route and -1.128 ns in the first ECO round's estimate.
The partition's arbiter was kept as it is, because the partition is signed off.
The routed figure of the new path comes from the next hardened run of the top.

Clocking and reset
------------------

All estimator flops, and the shape table, run on the output of one ``clock_gate`` with ``test_enable`` tied to ``test_mode``, except the gate's enable flop and the registered ``dump_done``, ``dump_slot`` and ``dump_mask``, which run on the ungated clock.
Its enable is a flop on the ungated clock next to the gate, and the gate therefore passes an edge only for work that was known before the edge before it.
The flop is set while any work (a dump read in flight included), pending dump, dropped record or window access is outstanding, and in any cycle in which ``wake``, ``state_req``, ``shape_req``, ``dump_done`` or the registered ``dump_done`` is high.
Each cause of busy state sets the flop as well, so the edge after the one that sets the busy state is passed too.
A window request is announced by ``wake`` one cycle ahead, and a dump is registered on the ungated clock before the gated logic sees it.
The flop is set during reset, so every gated flop sees clock edges while ``rst_core_n`` is low.
Below it, each channel has two gates for its state words, one opened by a ``DELAY_INIT`` write and one by the storing of a record, which replace a load multiplexer in front of each of the 127 flops (the delays of a record are stored in 15 bits each).
Both are also open during reset.
Every flop is reset asynchronously by ``rst_core_n``.
Reset clears the channel state, the pending dumps and any fit in progress, and a record on ``fit_valid`` is withdrawn.

Model usage
-----------

``model/estimator.py`` needs Python 3 and its standard library only.

::

   import estimator
   settings = estimator.Settings(iter_max=8, force_iter=False, det_floor=0x100, amp_floor=50,
                                 min_sep=0x400, max_step=0x800, conv_step=0x10, search_offset=0x800)
   table = estimator.triangle_table()            # 256 entries, or the entries written to the table
   fit = estimator.fit(words, table, settings, delay1, delay2, unresolved)
   delay1, delay2, unresolved = fit.next_state()

``words`` are the twelve 48-bit dump words in tap order.
``delay1``, ``delay2`` and ``unresolved`` are the channel state: ``DELAY_INIT`` with ``unresolved`` false when the channel restarts, else the values returned by ``next_state`` for the previous record.
The returned object has one attribute for each ``fit_*`` field of the same name (``iterations``, ``unresolved``, ``zero_divisor``, ``saturated``, ``converged``, ``amp1_i``, ``amp1_q``, ``delay1``, ``amp2_i``, ``amp2_q``, ``delay2``), all as Python integers or booleans, with amplitudes signed.
``fit.trace`` lists the intermediate sums, solve values and steps of each iteration.
