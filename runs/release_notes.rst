Release notes
=============

Each release of the IHP block is a tagged commit, and its figures come from one release run on a clean clone with an empty ``HOME`` and ``build/``.

Release 1.2
-----------

.. list-table::
   :header-rows: 0

   * - Tag
     - ``v1.2``
   * - Design, constraints, flow and checks
     - commit b27313b
   * - Release run
     - run 50, ``make THREADS=12 SIGNOFF_THREADS=5 release`` from a clean clone of b27313b, 12:25 to 16:15 UTC (3 h 49 min), ended with ``signoff: every level and own check passed`` (``runs/release_1_2.rst``)
   * - Verdict
     - signed off at both IHP levels

The flow stages of b27313b are those of commit 193ef20, which run 49 built and signed off at both levels with ``--record`` and then passed under the release bars (``runs/clean_signoff.rst``).
Commit b27313b adds the own check ``make view-timing`` of the top's Liberty views, and ``make release`` now runs the flat-timing and clock-tree checks beside the level runs under the release bars.
The kit's extra DRC rules are left out of the top's sign-off (``[decks] extra_rules = false``), as sign-off does at a release of over 10,000 cells, and were run once on the release GDS in a run of their own, which found no marker in 37 minutes.
Every figure of run 50 equals run 49's, and the commits after b27313b change documents, run records and, in ``scripts/view_timing.tcl``, a comment and a probe setting that make never sets.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/corr_partition.toml --record``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/corr_partition.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/corr_top.toml --record``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/corr_top.toml --release``
     - SIGNOFF PASS, 31 passed
   * - ``signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size``
     - SIGNOFF PARTIAL, 4 passed (lock, design, size, bench 17 of 17)
   * - Own checks
     - every check passes, and each bad case fails as it must

.. list-table::
   :header-rows: 1

   * - Figure
     - ``corr_partition``
     - ``corr_top``
   * - Setup at slow
     - +0.413 ns
     - +0.012 ns (``result_ready`` to ``result_data[51]``), no failing endpoint
   * - Hold at fast
     - +0.051 ns
     - +0.048 ns
   * - Outputs at slow
     - 
     - +0.322 ns
   * - Port registers' spread from their mean
     - 0.110 ns
     - 0.146 ns
   * - Die
     - 1,518,152 um2
     - 8,558,713 um2
   * - Clock slew at typical
     - 78.2 ps
     - 87.1 ps
   * - Static IR drop
     - 0.070%
     - 0.195%
   * - Mutants, all and control
     - 86.7%, 90.0%
     - 86.7%, 95.0%
   * - Flat timing, worst setup at slow
     - 
     - +0.052 ns, every boundary path at least +0.170 ns
   * - Clock tree, ``clk_core`` skew at slow
     - 
     - 0.497 ns over both levels

Changes since release 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^

These changes follow release 1.1, with the runs that judged them (``runs/result_port_and_fix_stage.rst``, ``runs/clean_signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Change
     - Commits
     - Run
     - Result
   * - ``result_ready`` selects load or hold on the skid buffer's output entry instead of enabling a clock gate (reviewed, RS-1 to RS-9)
     - 42e6d85, 0412eaf
     - 39
     - the port path of release 1.1 (-1.392 ns) is gone, clock-tree stage -2.14 -> -0.25 ns, top bench 17 of 17
   * - The top's global route repairs setup to 0.3 ns, from the measured loss to the detailed route
     - 901af7a
     - 39
     - ECO input -1.450 ns over 594 endpoints -> -0.799 ns over 103, 312 nets routed again by the ECO instead of 1,243, -0.072 ns at one endpoint after the ECO
   * - A second ECO round, added and removed before it ran
     - 901af7a, 6b1e626
     - none
     - it cannot use the global router's estimates on a rerouted layout (``runs/eco_second_round.rst``)
   * - A fix stage after the top's ECO sizes up the last misses on extracted parasitics and routes afresh any net that the ECO left open
     - 7d5047f, 88c6dbe
     - 40
     - the two clock trunk nets that run 39's ECO left open are routed, -0.072 -> -0.030 ns at one endpoint
   * - A second pass of the fix stage at a 0.15 ns margin
     - 4b75276
     - 41
     - +0.107 ns after the pass, top sign-off setup +0.107 ns at slow, SIGNOFF PASS
   * - The flat-timing late-capture case takes its lateness from the path's hold slack and puts it on the clock wire
     - 0bdf538
     - run 38's layout, 41
     - rejected for hold on run 38's layout (-0.913 ns), where the old case passed
   * - The top bench checks the epoch that a sample reset interrupts
     - 51ad640
     - 41
     - the top's control mutants 18 -> 19 of 20
   * - ``cfg_req`` gets a partition input budget of its own, 4.5 ns, from its measured arrival of 4.0 ns after the mean clock
     - 03a2459
     - 42, 44
     - flat timing's boundary miss (-0.027 ns into ``root_open``) is gone, every path into a ``root_open`` flop has at least +0.449 ns, partition sign-off +0.413 ns on that path
   * - The ECO's setup repair goes on by sizing alone when a buffering move stops it with RSZ-0074 (sizing alone from the start, tried first, left the result port at -0.269 ns)
     - 4b31155, 10dd44b
     - 42, 44
     - run 42's ECO stopped with RSZ-0074. Run 44's went on, but changed 504 cells and routed 973 nets again, and the top ended at -0.239 ns.
   * - The ECO's setup repair is given ``-max_iterations 100``, and the fix stage puts a buffer after a cell that no larger size helps
     - 85023d1
     - 46, 47, 49
     - on run 45's database the second pass ended at +0.052 ns after its reroute (run 45: -0.299 ns). ``-max_iterations`` did not bound the repair's attempts (196 in run 47, 453 in run 49). In run 49 the first pass took the ECO's -0.376 ns to +0.064 ns with 12 buffers.
   * - The second fix pass keeps its result only if its extracted slack is not worse than its input's
     - 76e722a
     - 48, 49
     - run 48 kept its input (+0.037 ns) over a result at -0.387 ns, run 49 kept its result (+0.070 ns against +0.064 ns)
   * - Own check of the top's Liberty views against the routed top (``make view-timing``), and the flat checks beside the release-bar runs
     - b27313b
     - run 49's build
     - passes at slow, typical and fast over 522 checks, at most 1.6 ps apart (*Physical design*, section Top view check), and rejects a view without the setup arc of ``result_ready`` and one with ``result_data[51]`` 10 ps late

Review findings
^^^^^^^^^^^^^^^

The findings of the review of run 13 and the runs that show each one fixed:

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix
     - Run
   * - Clock tree not designed
     - clock plan and budgets in *Physical design*, trunk and trees by script, two gates in series
     - 49: insertion 3.645 to 4.142 ns at slow, skew 0.497 ns (0.698 ns in run 41), ``clk_axi`` within 0.057 ns
   * - Root-gate enables from far registers
     - enables registered next to each gate, a cycle ahead, and no gate of its own on the result port's output entry
     - 49: every gating check passes at both levels
   * - Repair only after the tree
     - repair at global route and a post-route ECO on extracted parasitics, margins from correlation, and at the top two fix passes on the ECO's extraction
     - 49: both levels pass setup and hold at sign-off from a clean build (top +0.012 ns and +0.048 ns, partition +0.413 ns and +0.051 ns). In run 44 the top had missed setup by 0.239 ns.
   * - Unbuffered static nets, tie cells, ports, memory read data
     - place-stage fixes, and an electrical repair in the top's ECO
     - 41, 44 and 49: electrical passes at both levels
   * - Clock pins too close to other pins
     - pins spaced 3 um, rows cleared at the channel mouths
     - 39: detailed route 64 minutes at 10 threads, against 4 h 10 min in run 13
   * - Window multiplexer in one cycle
     - registered window select, one AXI edge more per channel-state read
     - 41, 44 and 49: no ``state_rdata`` path fails
   * - Partition short of the mutant bar by the top bench
     - the partition's own bench is its design bench
     - 38: 86.7% and 90.0% under the release bars. 41, 44 and 49: the same figures with ``--record``, and run 49's build passes the release bars at both levels.
   * - Marker delay measured once in the top bench
     - every marker placed from the strobe's phase, and strobes at moving phases in the ``axi`` run
     - bench ``axi``, sign-off ``bench`` in runs 41, 44 and 49

The RTL was frozen at commit a8ba6d0 and changed afterwards only for these findings and the result port's output entry, each change reviewed from the requirements (*Design review*).

Release 1.1
-----------

.. list-table::
   :header-rows: 0

   * - Tag
     - ``v1.1``, commit 997e802
   * - Design, constraints and flow
     - commit 6cd5e8a
   * - Release run
     - run 38, ``make THREADS=12 SIGNOFF_THREADS=5 release`` from a clean clone of 6cd5e8a, 07:51 to 11:30 UTC (``runs/release_1_1.rst``)
   * - Verdict
     - not signed off

Run 38 built every result in one go, from synthesis through both levels' sign-off runs (with ``--record``, then under the release bars) and every own check, and nothing was built or changed by hand in the clone.
It ended with exit status 2, only on the checks that failed below.
The commits from 6cd5e8a to the tag change only documents, run records, ``runs/signoff.csv`` and the reasons in ``signoff/pending``.

The top misses setup at 393 endpoints, with its worst path on the ``result_ready`` port input, and has two pins of one net over the 2.507 ns slew limit.
Flat timing fails on the same setup paths, and ``flat-timing-bad`` failed because its late-capture case was no longer rejected for hold on this layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/corr_partition.toml --record``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/corr_partition.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/corr_top.toml --record``
     - SIGNOFF OPEN, 28 passed, slack and electrical open
   * - ``signoff run signoff/corr_top.toml --release``
     - SIGNOFF FAIL, 29 passed, failed on slack and electrical alone
   * - ``signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size``
     - SIGNOFF PARTIAL, 4 passed (lock, design, size, bench 17 of 17)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 29)
     - Release 1.1 (run 38)
   * - Top setup at slow, worst
     - -0.832 ns
     - -1.392 ns
   * - Top setup, failing endpoints and total
     - 461, -232.9 ns
     - 393, -102.6 ns
   * - Top electrical
     - 1 pin over the capacitance limit
     - 2 pins over the slew limit (2.641 ns)
   * - ``clk_core`` skew at slow (``make clock-tree``)
     - 1.160 ns
     - 0.531 ns

Changes since release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^

The changes that release 1.1 adds, with the runs that judged them.

.. list-table::
   :header-rows: 1

   * - Change
     - Commits
     - Run
     - Result
   * - Small register clusters get tree parts of their own
     - cef3cff
     - 30 (tree stage)
     - skew 0.319 -> 0.249 ns at slow on run 29's placement. Routed in run 38, skew 0.531 ns at slow, against 1.160 ns in run 29.
   * - The estimator registers the selected partition's read data and valid before use (reviewed, RD-1 to RD-6)
     - dd7a2c9
     - 31
     - the 384 ``u_pass`` endpoints of run 29 are gone, and the dump-read grant round trip becomes the worst path (-1.181 ns after the ECO)
   * - ``make release``: both levels recorded, then judged under the release bars in runs of their own
     - 75ef310
     - 31
     - ran from a clean checkout of 0788ee1 without a stop to the level runs and ended during the top's release run. Partition SIGNOFF PASS under the release bars, top SIGNOFF FAIL (``runs/top_fourth_attempt.rst``).
   * - A second post-route ECO round at the top, tried and removed
     - e8eda3e to 0788ee1, b0cda2c
     - 31, 32
     - -0.832 -> -0.522 ns on run 29's layout, but on run 31 a buffer chain (-2.301 ns) and an open clock trunk net (``runs/eco_second_round.rst``)
   * - The estimator registers the grant and requests a dump word in every other cycle, and the partition allows a withdrawn request (reviewed, RG-1 to RG-3)
     - a781b63 to 4932a83
     - 33
     - grant paths gone at global route, ``refit_cycles`` 28,808, partition bench gains a ``withdraw`` run
   * - The top skips setup repair at the clock-tree stage
     - ab1210d
     - 33
     - the 43-buffer chain on a divider net is gone. Global route -0.577 ns after repair, 45 endpoints, all in the divider lanes and multiplier pool.
   * - The register block registers the dump window's answer and read data before its answer multiplexer (reviewed, RW-1 to RW-8)
     - f401466, d0b1fa6
     - 37
     - a dump-window read takes one core cycle more, top bench 17 of 17, no ``answer_word`` path among the 14 endpoints left at global route
   * - The top's place-stage setup repair sizes, swaps and clones but does not buffer
     - 03c2e90
     - 35
     - the 40-buffer chain of run 34 is gone, place stage -0.70 -> +0.04 ns
   * - Cells that global placement leaves in a channel are legalized into the spine before the channels open to repeaters
     - 6cd5e8a
     - 37
     - the clock detour round partition 1 to five ``result_data`` registers (hold -4.177 ns at global route in run 35) is gone. Global route -0.493 ns after repair, 14 endpoints, -1.00 ns.

Release 1.0
-----------

.. list-table::
   :header-rows: 0

   * - Tag
     - ``v1.0``, commit 1085dab
   * - Design, constraints and flow
     - commit f49f5d7
   * - Release run
     - run 29, in two parts (``runs/release.rst``)
   * - Verdict
     - not signed off

Run 29 started ``make THREADS=9 SIGNOFF_THREADS=5 SIGNOFF_FLAGS="--release --record" signoff`` on a clean clone of commit 0954888, and stopped in the top's post-route ECO with GRT-0232.
Commit f49f5d7 lets the ECO's global routes finish with congestion, and the same command then continued on it from the saved databases.
Sign-off refuses ``--release`` beside ``--record``, so the level runs were made afterwards in the same clone with nothing rebuilt, once with ``--record`` and once under the release bars.
The commits from f49f5d7 to the tag change only documents, run records, ``runs/signoff.csv`` and the reasons in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/corr_partition.toml --record``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/corr_partition.toml --release``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/corr_top.toml --record``
     - SIGNOFF OPEN, 27 passed, slack and electrical open
   * - ``signoff run signoff/corr_top.toml --release``
     - SIGNOFF FAIL on slack and electrical alone
   * - ``signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size``
     - SIGNOFF PARTIAL, 3 passed (design, size, bench 17 of 17)

The top missed setup by 0.832 ns at 461 of 15,425 endpoints (-232.9 ns in all), 384 of them on the estimator's dump-word registers, and had one pin at 323.5 fF against the 300 fF capacitance limit.
``make clock-tree`` failed on a skew of 1.160 ns at slow, and flat timing on setup (-0.833 ns at 462 endpoints).
