Verification
============

The top-level testbench ``corr_top_tb`` (``tb/corr_top_tb.sv``) drives ``corr_top`` through its ports alone and checks what it sees against this specification and the reference model.
It is written from the interface and unit documents, not from the RTL.
The same bench runs on the RTL, on the IHP netlist and on the sky130 reference netlist, and must give the same result stream cycle for cycle on all three.

The test plan below is being filled in with the bench.

Vector files
------------

The expected results come from the bit-exact model in ``model/``.
``python3 model/gen_vectors.py`` writes every file in ``tests/cases/`` from the cases in ``model/cases.py``, and two runs give identical files.
``python3 model/check_model.py`` checks the model itself, against the first chips of PRN 1 to 32 in IS-GPS-200 (Table 3-Ia) and against peaks injected at known delays.
Each file is read with ``$readmemh``, one value per line, after a first comment line that names the generator.
The files are written for ``CHANNELS`` = 6 (the generator takes ``--channels``), and a run must fail when ``ID`` [15:8] differs from the ``CHANNELS`` line of the parameter file.

Every case has five files, named after the case:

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
The offset ``d`` depends only on the crossing latency, so it is the same for every strobe of a run, and it is normally negative because the FIFO holds about four samples.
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
Every word is compared in all 64 bits, and ``result_last`` must be high on every fourth word.
A run may stop after any whole epoch of records.

Dump words
^^^^^^^^^^

After the last record has been received, the bench reads every listed word through the dump window, the low word at byte address ``0x4000 + 8 * index`` and bits [47:32] from [15:0] of the word at ``+4``.
The list holds every channel dumped in the last epochs of the run (one epoch for ``workload`` and ``saturation``, three for the others), in order of epoch, receiver channel and tap.
The slot of each word is in its index, so the bench also checks the slot rotation.
No strobe follows, so none of these slots is written again.

Cases
^^^^^

Every case uses ``FIRST_STROBE`` = 2500, ``ALIGN_FIRST`` = -12 and ``ALIGN_SETS`` = 16.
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
The estimator settings of every case are in its setup file (``ITER_MAX`` 8, ``DET_FLOOR`` 0x1000, ``AMP_FLOOR`` 64, ``MIN_SEP`` 0x0800, ``MAX_STEP`` 0x0400, ``CONV_STEP`` 0x0010, ``SEARCH_OFFSET`` 0x1000, ``TRK_THRESH`` 80, ``TRK_PERSIST`` 2).
