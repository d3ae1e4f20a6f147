Runs
====

Every run below was made with the project flow (``make``), on the project's machines; runs 53 and later name the machine where it matters.
Runs 1 to 6 are at the slow corner (``slow_1p08V_125C``) with ideal clocks and placement parasitics, and WNS and TNS are setup figures after repair in the place stage.
Runs 7 and later give the figures of their last stage. These are OpenROAD's after the clock tree (placement parasitics) or the global route, and sign-off's on a routed level (extracted, both modes, slow, typical and fast corners).
Hold is the worst hold slack over the corners that the run loaded.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - ``corr_partition``, trial synthesis at 5, 6 and 7 channels
     - synthesis
     - 
     - 
     - not run
     - not run
     - not run
     - 18,885 cells at 5 channels
     - ``trial_synthesis.rst``
   * - 2
     - ``corr_partition``, six channels
     - global placement
     - -0.03
     - -0.05
     - not run
     - not run
     - not run
     - 51.87% starting utilization, die 1,466.88 x 1,194.48 um
     - ``placement_timing.rst``
   * - 3
     - ``corr_top``, first RTL
     - global placement
     - -4.68
     - -5,706
     - not run
     - not run
     - not run
     - 62,207 placed cells
     - ``placement_timing.rst``
   * - 4
     - ``corr_top``, pipelined register, reset and result paths
     - global placement
     - -1.34
     - -537.70
     - not run
     - not run
     - not run
     - 46,892 placed cells
     - ``placement_timing.rst``
   * - 5
     - ``corr_partition``, five channels, timing-driven placement
     - global placement
     - +0.43
     - 0.00
     - not run
     - not run
     - not run
     - 51.89% starting utilization, die 1,366.08 x 1,111.32 um, 809,218 um2 design area
     - ``placement_timing.rst``
   * - 6
     - ``corr_top``, timing-driven placement
     - global placement
     - +0.13
     - 0.00
     - not run
     - not run
     - not run
     - 48.95% starting utilization, die 3,096.96 x 2,581.74 um, 51,621 placed cells
     - ``placement_timing.rst``

   * - 7
     - ``corr_partition``, clock tree, routing and GDS
     - GDS, ``signoff run``
     - -0.344
     - -1.43
     - -0.154 (fast)
     - 0
     - 0 (router), DRC and LVS pass
     - 1,518,152 um2 die, 63.1% final utilization, 32,091 placed cells
     - ``partition_clock_tree.rst``
   * - 8
     - ``corr_top``, clock tree without the ``clk_axi`` balance
     - clock tree
     - -4.80
     - -1,505
     - +0.12
     - not run
     - not run
     - 1,023 hold buffers
     - ``top_clock_tree.rst``
   * - 31
     - Both levels by ``make release`` from a clean checkout of commit 0788ee1 (read capture, second ECO round), in one go
     - sign-off; partition SIGNOFF PASS (also under the release bars), top SIGNOFF FAIL (an open clock trunk net from the second ECO round), stopped before the top's release run
     - partition +0.289; top -0.565 at global route, -1.181 after the first ECO round, -2.301 final
     - top -150.4
     - +0.020, +0.039
     - 0
     - top 2 (TopMetal1 width)
     - top 7,297,176 um2 of cells and macros (85%)
     - ``top_fourth_attempt.rst``
   * - 32
     - ``corr_top`` of run 29, a second ECO round by hand on its ``eco.odb``
     - final stage
     - -0.522 (-0.247 estimated)
     - -60.2
     - +0.059
     - not run
     - 0 from the router
     - 219 cells changed, 400 nets routed again
     - ``eco_second_round.rst``
   * - 33
     - ``corr_top`` of commit 9977fc0 (registered grant) on run 31's partition, without setup repair at the tree stage
     - final stage (detailed route 80 minutes at 8 threads), no sign-off
     - -0.577 at global route, -1.127 after the detailed route, -0.492 ECO estimate, -1.455 final (``u_register_block.answer_word``)
     - -53.94 final, 218 endpoints
     - +0.013
     - 0
     - not run
     - 1,157 hold buffers at the tree stage, 182 buffers and 503 resized cells at global route
     - ``top_fourth_attempt.rst``
   * - 34
     - Both levels by ``make release`` from a clean checkout of commit d0b1fa6 (dump-window capture register)
     - top global route, stopped
     - partition +0.289 final; top -0.70 at placement (a 40-buffer chain from the place stage's repair), -0.887 after the repair at global route
     - top -92.2 at placement
     - partition +0.020
     - 0
     - not run
     - 
     - ``top_fourth_attempt.rst``
   * - 35
     - ``corr_top`` of commit 03c2e90 (no buffering in the place stage's repair) on run 34's grid database, 3 threads
     - global route
     - +0.04 at placement, -0.15 at the tree stage, -2.559 at global route after repair (``result_data[31]``)
     - 
     - -4.177 before repair (``result_data[31]``, clock round partition 1)
     - 0
     - not run
     - 
     - ``top_fourth_attempt.rst``
   * - 36
     - Both levels by ``make release`` from a clean checkout of commit 03c2e90
     - stopped in the partition's detailed route, once run 35 showed the clock detour
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top_fourth_attempt.rst``
   * - 37
     - ``corr_top`` of commit 6cd5e8a (cells legalized out of the channels first) on run 34's grid database, 12 threads
     - global route
     - -0.24 at placement, -0.493 at global route after repair (``u_divide.g_lane[2].bits[0]``)
     - -1.00 at global route after repair, 14 endpoints (divider lanes and multiplier pool)
     - +0.080 slow, -0.005 fast
     - 0
     - not run
     - 162 buffers and 367 resized cells at global route
     - ``top_fourth_attempt.rst``
   * - 38
     - Both levels by ``make release`` from a clean checkout of commit 6cd5e8a, in one go (release 1.1)
     - sign-off; partition SIGNOFF PASS, top SIGNOFF OPEN (slack, electrical); under the release bars partition PASS, top FAIL on slack and electrical alone
     - partition +0.303; top -1.113 at global route, -1.450 at the ECO, -1.392 at sign-off (``result_ready`` to the skid buffer's clock gate)
     - top -102.6, 393 of 15,581 endpoints
     - +0.020, +0.051
     - 0
     - 0
     - top 7,306,166 um2 of cells and macros (85%)
     - ``release_1_1.rst``
   * - 39
     - ``corr_top`` of commit 6b1e626 (result port select, global-route setup margin 0.3 ns at the top) on run 38's partition, 10 threads; ``make signoff``
     - sign-off; top SIGNOFF FAIL (open trunk nets after the ECO: routing, LVS, DRC; parasitics; slack)
     - top -0.203 at global route, -0.799 at the ECO, -0.072 at sign-off (``rows_held[76]``), output ``result_data[16]`` -0.012
     - top -0.072, 1 of 15,579 endpoints
     - +0.059
     - 0
     - 2 TopMetal1 width markers on the two open clock trunk nets
     - 312 nets routed again by the ECO (1,243 in run 38)
     - ``result_port_and_fix_stage.rst``
   * - 40
     - ``corr_top`` of commit 88c6dbe (fix stage after the ECO) on run 38's partition and run 39's top through the detailed route, 8 threads
     - final stage; sign-off stopped in favour of run 41
     - top -0.072 after the ECO, -0.030 after the fix stage (``rows_held[76]``, OpenSTA)
     - top -0.030, 1 endpoint
     - +0.059
     - 0
     - 0 from the router; the two open trunk nets routed again
     - 6 resized cells, 15 nets routed again
     - ``result_port_and_fix_stage.rst``
   * - 41
     - ``corr_top`` of commit 4b75276 (second fix pass at 0.15 ns) on run 40's build, 8 threads; ``make signoff`` with ``--record``, the top's run repeated after the pending rows were removed
     - sign-off; partition SIGNOFF PASS; top SIGNOFF PASS (30 passed)
     - top +0.107 after the second pass (OpenSTA); sign-off +0.107
     - 0.00
     - +0.057 (fast)
     - 0
     - 0
     - 31 resized cells, 60 nets routed again; 7,306,359 um2 of cells and macros (85%)
     - ``result_port_and_fix_stage.rst``
   * - 42
     - Both levels by ``make signoff`` from a clean checkout of commit 03a2459 (``cfg_req`` budget 4.5 ns), 12 threads
     - top ECO, stopped by RSZ-0074 in its setup repair
     - partition +0.345 (final stage); top +0.078 at global route after repair, -0.759 at the ECO's input
     - top 365 endpoints under the 0.15 ns margin at the ECO's input
     - partition +0.051 (fast)
     - 0
     - 0 after the top's detailed route (26 minutes at 12 threads)
     - 
     - ``clean_signoff.rst``
   * - 43
     - Both levels by ``make signoff`` from a clean checkout of commit 4b31155 (ECO setup repair by sizing alone), 12 threads
     - ended in the top's global route together with another run's process group
     - 
     - 
     - 
     - 
     - 
     - 
     - ``clean_signoff.rst``
   * - 44
     - Run 42's build carried on from the ECO on commit 10dd44b (buffering repair, sizing alone after an RSZ-0074 stop), 12 threads; ``make signoff`` with ``--record``
     - sign-off; partition SIGNOFF PASS; top SIGNOFF FAIL on ``slack`` alone
     - top -0.114 after the ECO's repair (estimate), -0.733 after its reroute, -0.239 after two fix passes and at sign-off (``g_pool[0].u_multiply.rows_held[78]``)
     - top -2.344, 27 of 15,579 endpoints
     - +0.048 (fast)
     - 0
     - 0
     - 504 cells changed and 973 nets routed again by the ECO; 180 cells resized by the fix passes
     - ``clean_signoff.rst``
   * - 45
     - Run 44's build carried on from the ECO on commit f1d3b0c (a side branch: the ECO repairs the worst 30% of the endpoints under the margin), 12 threads
     - final stage; stopped in the views, sign-off not run; change not kept
     - top -0.565 after the ECO's reroute, -0.299 at the final stage (``g_pool[0].u_multiply.rows_held[77]``)
     - 
     - +0.048 (fast, flow)
     - 0
     - 
     - 425 cells changed and 818 nets routed again by the ECO
     - ``clean_signoff.rst``
   * - 46
     - ``corr_top``, the second fix pass of commit 85023d1 (the fix stage buffers a cell that sizing cannot help) on run 45's database after its first pass, 3 threads, scratch folder
     - second fix pass, rerouted and extracted; final stage and sign-off not run
     - +0.052 (slow, extracted after the reroute; estimate +0.107; run 45 on the same input: -0.299 at its final stage)
     - 0 endpoints under zero
     - +0.048 (fast)
     - 
     - 0 (router, 142 nets)
     - 35 cells resized, 36 buffers put in, 45 buffers tried and taken out
     - ``clean_signoff.rst``
   * - 47
     - Both levels by ``make signoff`` from a clean checkout of commit 85023d1 (fix stage with buffers, repair given ``-max_iterations 100``), 12 threads
     - top final stage; stopped by hand in the first minute of the checks
     - partition +0.341 (final stage); top -0.148 at global route after repair, -0.718 at the ECO's input, -0.075 after its reroute, +0.037 after the first fix pass, -0.387 at the final stage (``u_divide.g_lane[0].bits[3]``)
     - top 121 endpoints under the 0.15 ns margin at the ECO's input
     - partition +0.048, top +0.060 (fast)
     - 0
     - 0 (router)
     - ECO: 222 cells changed, 467 nets routed again; fix passes: 19 resized cells and 17 buffers
     - ``clean_signoff.rst``
   * - 48
     - Run 47's build carried on from the second fix pass on commit 76e722a (the pass keeps its result only if not worse), 12 threads; ``make signoff`` with ``--record``
     - views and GDS of both levels, part of the own checks; the disk filled during the first attempt at the checks, and the machine was shut down during the second; build and logs lost; neither level's sign-off result read
     - top +0.037 (final stage, slow; the second pass's result at -0.387 was not kept)
     - 
     - top +0.060 (fast, flow)
     - 0
     - 0 (router)
     - as run 47 up to the second fix pass
     - ``clean_signoff.rst``
   * - 49
     - Both levels by ``make signoff`` from a clean checkout of commit 193ef20 (the flow of 76e722a), 12 threads, with ``--record``, in one go
     - sign-off of both levels and every own check; partition SIGNOFF PASS (29); top SIGNOFF PASS (30); ``signoff: every level and own check passed``; then ``signoff run --release`` at each level on its build: SIGNOFF PASS (30 and 31)
     - partition +0.413, top +0.012 (sign-off, slow; ``result_ready`` to ``result_data[51]``); top -0.376 after the ECO's reroute, +0.064 after the first fix pass, +0.070 at the final stage
     - 0 failing endpoints
     - partition +0.051, top +0.048 (fast)
     - 0
     - 0
     - ECO: 373 cells changed, 743 nets routed again; fix passes: 23 resized cells and 26 buffers; top utilization 49.55% after routing
     - ``clean_signoff.rst``
   * - 50
     - Release 1.2: both levels by ``make release`` from a clean checkout of commit b27313b (the flow of 193ef20), 12 threads, in one go
     - sign-off of both levels with ``--record`` and under the release bars, every own check; partition SIGNOFF PASS (29, then 30); top SIGNOFF PASS (30, then 31); ``signoff: every level and own check passed``
     - partition +0.413, top +0.012 (sign-off, slow; ``result_ready`` to ``result_data[51]``); top +0.070 at the final stage
     - 0 failing endpoints
     - partition +0.051, top +0.048 (fast)
     - 0
     - 0; the kit's extra rules on the top's GDS in a run of their own: 0 markers
     - equal to run 49 in every figure; top utilization 49.55% after routing
     - ``release_1_2.rst``
   * - 51
     - Both levels by ``make THREADS=12 views`` from a clean clone of commit ae521d2 (the stopped-stream and ``est_enable`` fixes, the ``clk_core`` to ``clk_axi`` skew in the SDC), 12 threads; sign-off and own checks as make targets in streams beside the top's ECO
     - sign-off of both levels and every own check; partition SIGNOFF PASS (29, then 30); top SIGNOFF FAIL (27 passed; setup, slew at one macro pin, clock slew at two register pins), with --record and under the release bars; own checks pass apart from flat timing
     - partition +0.410, top -0.072 (sign-off, slow; ``u_divide.g_lane[2].bits[0]``); top -0.181 at global route, -0.677 after the ECO's reroute, -0.072 after the first fix pass
     - top -0.12 over 2 endpoints
     - partition +0.032, top +0.058 (fast)
     - 0
     - 0
     - ECO: 233 cells changed, 497 nets routed again; fix pass: 5 resized cells and 4 buffers; top slew over at one macro pin and clock slew over at two register pins
     - ``top_fixes_layout.rst``
   * - 52
     - ``corr_top``, the trim stage (commits 30300f8 and fccbd01) added by make on run 51's build, 8 threads; five trials; sign-off and own checks by ``make release`` on the same build
     - sign-off of both levels and every own check; partition SIGNOFF PASS (29, then 30); top SIGNOFF PASS (30, then 31); ``signoff: every level and own check passed``
     - partition +0.410 (run 51's layout), top +0.034 (sign-off, slow; ``held_restart`` to ``fit_delay2[12]``); +0.034 at the final stage
     - 0 failing endpoints
     - partition +0.032, top +0.058 (fast)
     - 0
     - 0
     - trim: 2 clock delay buffers, 1 driver upsized, 1 clock leaf split, 9 nets routed again, 1 open net routed again; top cell area 1,039,810 um2
     - ``top_trim.rst``
   * - 53
     - Both levels by ``make THREADS=12 views`` from a clean clone, moved forward before the top's synthesis and before its trim stage, so that every stage ran on the content of commit b95bac9 (the restart-sum change and the wider trim stage), 12 threads; then ``make release`` on the same build
     - partition SIGNOFF PASS (29, with ``--record``); the top's recorded run had passed ``slack``, ``electrical``, ``clocks``, ``lvs``, ``routing`` and ``power`` when last read; no verdict, since the machine was replaced before the run ended and the build and logs were lost
     - partition +0.341, top +0.058 at the final stage (``u_divide.divisor_3x[31]``); -0.209 at global route, -0.223 after the ECO's estimate
     - not read
     - partition +0.048, top +0.026 at the final stage (fast, ``u_divide.divisor_3x[30]/SCD``)
     - 0
     - not read
     - trim: 4 clock delay buffers, 1 driver upsized, no slew buffer, no leaf split; starting utilization 38.08%
     - ``clean_rebuild.rst``
   * - 54
     - ``corr_top`` of commit 0a51a5d, unchanged, by ``make THREADS=4 build/flow/corr_top/fix.odb`` from a clean clone, on a copy of run 53's partition
     - none
     - the same as run 51 from global route to the first fix pass
     - not run
     - the same as run 51
     - 0
     - not run
     - shows that 0a51a5d gives run 51's layout at 4 threads as at 12
     - ``clean_rebuild.rst``
   * - 55
     - Both levels by ``make THREADS=12 SIGNOFF_THREADS=5 release`` from a clean clone of commit b95bac9, in one go, on the replacement machine
     - not reached when recorded (the run was at the top's second fix pass)
     - the same as run 53 from the partition to the top's first fix pass (+0.053 estimated, -0.073 extracted)
     - not reached
     - the same as run 53 to the first fix pass
     - 0
     - not reached
     - detailed route of the top took 2 h 8 min beside run 56
     - ``clean_rebuild.rst``
   * - 56
     - ``corr_top`` of commit 0a51a5d, unchanged, by ``make THREADS=3 build/flow/corr_top/fix.odb`` under ``nice``, beside run 55, on a copy of run 55's partition
     - none
     - the same as run 51 to global route (-0.957, then -0.181)
     - not run
     - the same as run 51 to global route
     - 0
     - not run
     - stopped in its detailed route to leave the machine to run 55
     - ``clean_rebuild.rst``
   * - 57
     - Both levels by ``make THREADS=12 SIGNOFF_THREADS=5 release`` from a clean clone of commit 953e26b, in one go, on a third machine
     - partition SIGNOFF PASS (29, then 30); top SIGNOFF PASS (30, then 31); ``signoff: failed: flat-timing`` (-0.075 ns at one boundary path into partition 1)
     - partition +0.413, top +0.113 (sign-off, slow; ``u_divide.g_lane[0].bits[1]``)
     - 0 failing endpoints at either level; flat -0.075
     - partition +0.051, top +0.058 (fast)
     - 0
     - 0
     - trim stage changed nothing; top cell area 1,048,730 um2; 5 h 21 min in all
     - ``clean_release.rst``
   * - 58
     - Both levels with the partition's views bounded, in an earlier form of commit 173a2cd that did not reach the repository, from a clean clone, on the machine of 2026-12-31
     - not reached (stopped in the top's detailed route when the session ended)
     - partition +0.341 (final stage); top -0.936, then -0.122 at global route
     - not reached
     - partition +0.048 (fast); top -0.068 (fast) at global route
     - 0
     - not reached
     - equal to run 59 as far as it went
     - ``view_bounds.rst``
   * - 59
     - Both levels of commit f77e2b0 (bounded partition views) from an empty ``build/``, in several ``make`` invocations, sign-off runs and own checks started one by one
     - partition SIGNOFF PASS (29, then 30); top fails ``clocks`` (clock slew 290.57 ps at 5 pins, typical)
     - partition +0.410, top +0.039 (sign-off, slow; ``g_pool[0].u_multiply.rows_held[85]``); flat +0.007
     - 0 failing endpoints at either level; flat 0
     - partition +0.031, top +0.032 (fast)
     - 0
     - partition 0; top 0 (``drc`` passed)
     - flow figures: top final +0.039 ns setup, +0.032 ns hold; partition equal to runs 53, 55 and 58
     - ``view_bounds.rst``
   * - 9
     - ``corr_top``, clock tree with the ``clk_axi`` balance
     - global route, not converged
     - -2.83
     - -378
     - +0.05
     - not converged after 95 minutes (stopped)
     - not run
     - 377 hold buffers
     - ``top_clock_tree.rst``
   * - 10
     - ``corr_top``, first outline (52%), global-route reserves
     - global route, not converged
     - 
     - 
     - 
     - three reserves stopped after 15 to 35 minutes
     - not run
     - minimum feasible density 0.61
     - ``top_route.rst``
   * - 11
     - ``corr_top``, outline at 40%, reserve 0.3 / 0.3 / 0.1, routing ECO
     - GDS, ``signoff run``
     - -2.028
     - -214.8
     - -0.104 (fast)
     - 0
     - 0 (router, after the ECO); 20 shorts to VSS at sign-off; 2 markers of M2.b (main rules, run afterwards)
     - die 3,202.56 x 2,672.46 um, 52.59% final utilization, 61,236 cells
     - ``top_route.rst``
   * - 12
     - ``corr_partition``, run 7's layout rebuilt, assertion fix
     - GDS, ``signoff run``
     - -0.344
     - -1.43
     - -0.154 (fast)
     - 0
     - 0 (router), DRC and LVS pass
     - 63.06% final utilization, 32,091 placed cells
     - ``partition_signoff.rst``
   * - 13
     - ``corr_partition``, run 12's layout, sign-off through ``make signoff-corr_partition``
     - ``signoff run``
     - -0.344
     - -1.43
     - -0.154 (fast)
     - 0
     - 0 (router), DRC and LVS pass
     - as run 12
     - ``partition_signoff.rst``
   * - 13
     - ``corr_top``, pins off the grid straps, Metal3 reserve 0.25
     - GDS, ``signoff run``
     - -2.432
     - -331.2
     - -0.473 (typical); -0.404 (fast)
     - 0
     - 0 (router, after the ECO); routing, DRC (main rules) and LVS pass
     - die 3,202.56 x 2,672.46 um, 52.52% final utilization, 61,100 cells
     - ``top_route.rst``
   * - 14
     - ``corr_partition``, two gates in series, designed clock tree
     - clock tree
     - +0.01
     - 0.00
     - +0.15 (margin)
     - not run
     - not run
     - 2,597 clock tree cells, 2,297 hold buffers; insertion 2.393 to 2.574 ns at slow, skew 0.181 ns
     - ``partition_clock_tree.rst``
   * - 15
     - ``corr_partition``, tie cells, port buffers, ``test_mode`` buffered, memory read fence
     - global route
     - -0.60
     - -6.31
     - +0.08
     - 0
     - not run
     - 28,238 cells at placement
     - ``electrical_mouth.rst``
   * - 15
     - ``corr_top``, as the partition, clock pins spaced, no rows in the channel mouths, run 12's partition views
     - global route
     - -3.22
     - -540.9
     - -0.15
     - 0
     - not run
     - 54,709 cells at placement
     - ``electrical_mouth.rst``
   * - 16
     - ``corr_partition``, two gates in series, registered root enable, designed tree, electrical fixes, post-route ECO
     - GDS, ``signoff run``
     - +0.194
     - 0
     - +0.061 (fast)
     - 0
     - 0 (router), DRC and LVS pass
     - die 1,366.08 x 1,111.32 um, 63% final utilization
     - ``designed_tree.rst``
   * - 17
     - ``corr_top``, registered estimator window and root enables, designed trunk, run 16's views
     - global route
     - -1.21
     - -223.3
     - -0.05
     - 0
     - not run
     - die 3,202.56 x 2,672.46 um, 51,997 cells at placement
     - ``designed_tree.rst``
   * - 18
     - ``corr_partition``, run 12's route through the post-route ECO
     - ECO, ``signoff run --only timing``
     - -0.370
     - -0.370
     - +0.047 (fast)
     - not reported
     - 0 (router), antennas 0
     - 374 cells added or changed
     - ``timing_correlation.rst``
   * - 19
     - ``corr_partition``, run 12's tree, repair at global route, ECO
     - ECO, ``signoff run --only timing``
     - -0.206
     - -0.342
     - +0.047 (fast)
     - 0 (global route)
     - 0 (router), antennas 0
     - 370 cells added or changed in the ECO
     - ``timing_correlation.rst``
   * - 20
     - ``corr_partition``, run 19's route, ECO with corner estimates and no pin swaps
     - ECO, ``signoff run --only timing``
     - -0.305
     - -0.305
     - +0.046 (fast)
     - not reported
     - 0 (router), antennas 0
     - 369 cells added or changed
     - ``timing_correlation.rst``
   * - 21
     - ``corr_top``, designed trunk, on the partition of run 14
     - clock tree
     - -0.91
     - 
     - +0.15
     - not run
     - not run
     - 3,198 hold buffers; insertion 3.718 to 3.999 ns at slow, skew 0.281 ns; one register at 0.570 ns of clock slew
     - ``top_clock_tree.rst``
   * - 22
     - ``corr_top``, small groups split over 1,000 um
     - clock tree, stopped by the leaf check
     - 
     - 
     - 
     - not run
     - not run
     - 1,677 balancing buffers, 16 registers on group buffers
     - ``top_clock_tree.rst``
   * - 23
     - ``corr_top``, leaf buffers split over 800 um
     - clock tree
     - -0.92
     - 
     - +0.14
     - not run
     - not run
     - skew 0.582 ns at slow, one register at 0.366 ns of clock slew
     - ``top_clock_tree.rst``
   * - 24
     - ``corr_partition`` and ``corr_top``, far registers in groups of their own
     - clock tree
     - +0.01 partition, -0.92 top
     - 0.00, -71.0
     - +0.15, +0.13
     - not run
     - not run
     - insertion 3.687 to 4.172 ns at slow over both levels, skew 0.485 ns; 2,297 and 3,227 hold buffers
     - ``partition_clock_tree.rst``, ``top_clock_tree.rst``
   * - 27
     - ``corr_top_sky130``, current RTL (commit 35befb5)
     - synthesis, bench on the RTL and netlists
     - 
     - 
     - not run
     - not run
     - not run
     - 142,283 cells, 38,464 flops, equal to IHP
     - ``sky130_reference.rst``
   * - 25
     - ``corr_partition``, tree-stage hold margin 0.05 ns, views on scaled extraction
     - sign-off, SIGNOFF PASS
     - +0.289
     - 0.00
     - +0.020
     - 0
     - 0
     - 763,677 um2 of cells, die 1,518,152 um2; 156 tree-stage hold buffers
     - ``closure.rst``
   * - 26
     - ``corr_top`` on run 25's views
     - detailed route (ECO stopped)
     - -2.18 routed, -0.34 at global route
     - 
     - -0.02 at global route
     - 0
     - 0 (router)
     - 640 tree-stage hold buffers; detailed route 73 minutes
     - ``closure.rst``
   * - 28
     - ``corr_top``, run 26's route, ECO with electrical repair
     - sign-off, not signed off (slack, electrical open)
     - -0.842
     - -94.65
     - +0.053
     - 0
     - 0
     - 1,028,810 um2 of cells, 48.88% final, die 8,558,713 um2; clock skew 0.935 ns (own check)
     - ``closure.rst``
   * - 29
     - Release 1.0, both levels from a clean checkout (``release.rst``)
     - sign-off; partition SIGNOFF PASS under the release bars, top not signed off (slack, electrical open)
     - partition +0.289, top -0.832
     - top -232.9
     - +0.020, +0.051
     - 0
     - 0
     - partition 763,677 um2 of cells; top 1,030,207 um2 of cells, 48.93% final, die 8,558,713 um2
     - ``release.rst``
   * - 30
     - ``corr_top`` on a clean-checkout build of commit 0954888, small clusters of a register group apart
     - clock tree
     - +0.02
     - 0.00
     - +0.05
     - not run
     - not run
     - 547 hold buffers; insertion 3.775 to 4.024 ns at slow over both levels, skew 0.249 ns (0.319 ns before)
     - ``top_clock_tree.rst``

Run 13 holds the latest sign-off of the top, on its own layout, and until run 16 it held that of the partition, on the layout of run 12.
Runs 11 and 12 were built with the flow of commit 6d3dce2, and the routing ECO, final and GDS stages of run 11 with the scripts of commit 89ff4cc. Their sign-off figures are from ``signoff run signoff/corr_partition.toml -j 3 --record`` and ``signoff run signoff/corr_top.toml -j 10 --record``.
The top of run 13 was built by make with the flow of commit da68b19, which is unchanged up to the commit that adds its figures. Its detailed route and later stages ran through ``make THREADS=8`` at commit 6728b77. Its sign-off figures are from ``make signoff-corr_top SIGNOFF_FLAGS=--record``, repeated as ``signoff run signoff/corr_top.toml -j 10 --record`` after the pending rows of run 11's short were removed.

Before run 13 the record was run 7 for the partition and run 9 for the top.
Both were built from the flow of the commit that adds this table. The partition figures are from ``signoff run signoff/corr_partition.toml -j 4 --record`` on that layout, whose figures are also in ``signoff.csv``.

The routed pictures of the partition and the top are of run 51 (``make build/flow/LEVEL/final.png`` on its build); the placement pictures and the density map were made on earlier runs.

.. image:: corr_partition_final.png

.. image:: corr_top_place.png

.. image:: corr_top_final.png

.. image:: corr_partition_density.png

Rebuild from a clean checkout
-----------------------------

``make THREADS=4 SIGNOFF_THREADS=3 SIGNOFF_FLAGS=--record signoff`` ran on a fresh clone of commit 6728b77 with an empty ``HOME`` and its own empty ``build/``.
It synthesized both levels, took the partition through every stage to GDS and its LEF and three Liberty views, and the top from synthesis through global route, in about 75 minutes beside run 13's detailed route.
It was then stopped in the top's detailed route, to give the cores to run 13, and its later stages, sign-off runs and own checks were not run.
Every database that it had written was compared with ``cmp`` against the build of runs 12 and 13.
These were equal byte for byte:

- the partition's placement, clock-tree, global-route, detailed-route and final databases and its LEF
- the top's synthesized netlist and its floorplan, scan, grid, placement, clock-tree and global-route databases (run 13 had written these at 8 threads, the clean run at 4)

The partition's GDS differs from byte 16 on, in the library header where the write time stands, and the rest of the file was not compared.

Test command
------------

``make ci`` (through ``.ci/run``, with an empty ``HOME``) on a clean clone of commit e7753ab, which holds runs 16 and 17, took 17 min 58 s and passed.
On clean clones of commit 173a2cd, which bounds the partition's views, and of commit f77e2b0, which holds the flow of run 59, with only ``PATH``, the kit and flow locations and an empty ``HOME``, it took 32 min 12 s and 25 min 4 s under ``nice`` beside run 59's flow and passed; the commits after f77e2b0 change only run records, the README, documents and the picture.
On a clean clone of commit 7773384, which holds the reset sentence of the interfaces and the code of run 57, with only ``PATH``, the kit and flow locations and an empty ``HOME``, it took 19 min 38 s beside run 57's flow and passed; the commits after it change only run records, the README and documents.
On a clean clone of commit b95bac9, which holds the restart-sum change and the wider trim stage, with only ``PATH`` and an empty ``HOME``, it took 21 min 49 s beside run 53's sign-off and passed; the commits after it change only run records, the README, documents and comments in ``flow/eco_trim.tcl``.
On a clean clone of commit 03a2459, with the ``cfg_req`` budget, it took 17 min 3 s beside run 42 and passed.
On a clean clone of commit 7b98d89, which holds runs 42 to 44, it took 15 min 29 s and passed.
On a clean clone of commit 98fb2b5, which holds every record of run 49, with only ``PATH`` and an empty ``HOME`` in the environment, it took 17 min 35 s and passed; the commit after it adds only this line.
On a clean clone of commit 35bc9cc, which holds run 49's record, it took 21 min 55 s beside the release-bar runs on run 49's build and passed; the commits after it change only run records and the README.
On a clean clone of commit 8027e76, which changes only the interface specification after run 52, with only ``PATH`` and an empty ``HOME``, it took 26 min 30 s and passed; the commit after it adds only this line.
On a clean clone of commit f6ffbc3, which holds run 52's release record, with only ``PATH`` and an empty ``HOME``, it took 26 min 20 s and passed; the commit after it adds only this line.
On a clean clone of commit fccbd01, which adds the trim stage, with only ``PATH`` and an empty ``HOME``, it took 25 min 59 s beside run 52's own checks and passed; the commits after it change only ``signoff/pending``, run records, the README, documents and the picture.
On a clean clone of commit 2f25c16, which holds the top fixes, their tests and run 51's pending rows, with only ``PATH`` and an empty ``HOME``, it took 25 min 54 s beside run 51's own checks and passed; the commits after it change the README, run records, pictures and ``signoff.csv``.
On a clean clone of commit f507201 (release 1.2, tag ``v1.2``), with only ``PATH`` and an empty ``HOME`` in the environment, it took 15 min 37 s and passed; the commit after it adds only this line.
On a clean clone of commit 193ef20, which holds run 47's record, it took 18 min 32 s beside run 49 and passed; the commits after it change only documents, run records, ``runs/signoff.csv`` and the pictures.
On a clean clone of commit 76e722a, which keeps the second fix pass's result only if it is not worse, it took 15 min 33 s beside run 48 and passed.
On a clean clone of commit 1a896fe, which holds run 46 and the fix stage's buffers, it took 16 min 10 s beside run 47 and passed.
On a clean clone of commit 4d0150c, which adds run 45's record and the physical notes, it took 15 min 2 s and passed; the commits after it change only this table.
On a clean clone of commit b31cff7, which holds runs 39 to 41, it took about 19 minutes beside run 41's own checks and passed, and on commits 551ab2a and 69d40ac it passed as well; the commits after b31cff7 change only documents.
On a clean clone of commit 997e802, the release 1.1 commit, it took 15 min 46 s and passed, every ``signoff`` run ending SIGNOFF PARTIAL.
On a clean clone of commit 6cd5e8a, with the dump-window capture register and both place-stage fixes, it took 16 min 37 s and passed, every ``signoff`` run ending SIGNOFF PARTIAL.
On a clean clone of commit 42ec580 it took 15 min 6 s and passed.
On a clean clone of commit e39aeed, with the read capture and the registered grant, it took 15 min 50 s beside run 33's detailed route and passed, every ``signoff`` run ending SIGNOFF PARTIAL.
On commit d13cff2 it took 15 min 3 s and passed, with no make error and every ``signoff`` run ending SIGNOFF PARTIAL, and later commits change only documents.
On clean clones of commits 117c2c4 and e18d7b3 it took about 22 and 20 minutes and passed, each beside an 8-thread detailed route of the top.
On commit 89ff4cc it had taken 16 min 25 s and passed, with every ``signoff`` run ending SIGNOFF PARTIAL and no make error, and the same run on commit b82a1c5 had taken 19 min 54 s.
On b82a1c5 the results were:

- ``corr_partition`` and ``corr_top``: lock, design, bench, coverage and mutants pass (SIGNOFF PARTIAL, as an ``--only`` run always is).
- ``corr_top_sky130``: lock, design and bench pass.
- The partition flow through global placement, the floorplan and scan check (and its failure on the damaged layout) and ``signoff run --early`` at all three levels pass.

The top's global route of run 9 was stopped after five rounds of overflow removal (about 95 minutes) without converging.
