Clean rebuild with the restart-sum change and the wider trim stage (runs 53 to 56)
==================================================================================

``make signoff`` from a clean checkout of commit 0a51a5d, run on two other machines, failed the top on three sign-off checks that run 52's layout had passed:

- ``slack``: setup at slow -0.330 ns, ``u_estimator.u_control.held_restart`` to ``fit_delay2[13]``, 37 of 15,580 endpoints under zero, -3.662 ns in all; ``record`` failed with it, against run 52's +0.034 ns;
- ``electrical``: slew at slow over the limit at three macro data pins, the worst 0.726 ns at the shape table macro's ``A_DIN[47]`` and 0.719 ns at the tracker history macro's ``A_DIN[1]``, against 0.595 ns;
- ``clocks``: slew at typical 223.7 ps at ``part_sample_epoch``, six of 7,554 register clock pins over 150 ps.

These are the kinds of miss that the trim stage mends (setup at a few capture flops, slew at a macro pin, clock slew at a register), but larger and more numerous than those of run 51, which the stage had been written for.
Two changes were made (*Physical design*, section Trim stage):

- Commit fb2fcd8: in ``estimator_control`` the secondary restart sum adds ``SEARCH_OFFSET`` to the resumed main delay (``resume1``), so ``held_restart`` only selects at the end of the paths into ``delay1`` and ``delay2``. The sum is used only when the record is not a restart, where the selected start delay equals that resumed delay. A Yosys equivalence proof (``equiv_make``, ``equiv_simple``, ``equiv_induct``) of the module before and after, with the internal sum itself left out, proved all 514 outputs and registers equal, and the same proof failed on a copy whose start delay ignored ``held_delay``.
- Commit 5aa5e56: the trim stage tries every endpoint under its margin instead of the first 20, with the three delay cells beside ``sg13g2_buf_1`` and ``sg13g2_buf_2``; a pin that no driver size brings under 85% of its slew limit gets a buffer of its own on the pin; and a leaf whose pins over the clock slew target lie within the split distance of its driver hands those pins to the new buffer.

Runs
----

Run 53 is ``make THREADS=12 views`` in a fresh clone of 0a51a5d with an empty ``HOME`` and an empty ``build/``, from 01:49 UTC on 2026-12-30.
The clone was moved forward to fb2fcd8 while the partition was built and before the top's synthesis started, and to 5aa5e56 before the top's trim stage, so every stage ran on the content of commit b95bac9 (the partition's inputs are the same in all four commits).
``make THREADS=12 SIGNOFF_THREADS=5 release`` then ran on the same build at commit b95bac9 from 04:50 UTC, and rebuilt no flow stage.
The machine was replaced before that run ended, and its build and logs went with it.
What is known of its sign-off comes from its output as it ran, read at 05:25 and 05:35 UTC: the partition's recorded run ended with SIGNOFF PASS, 29 passed; in the top's recorded run ``slack``, ``electrical``, ``clocks``, ``lvs``, ``routing`` and ``power`` had passed and the run had not ended; the scan shift and four-state checks had passed; no check had been listed as failed.
No sign-off figure of the top was read, and there is no verdict of the top, of the runs under the release bars or of the other own checks.

Run 54 is the top of commit 0a51a5d, unchanged, by ``make THREADS=4 build/flow/corr_top/fix.odb`` in a fresh clone with an empty ``HOME``, on a copy of run 53's partition, from 02:12 UTC on the same machine as run 53.
It tells whether the layout of 0a51a5d follows from its commit on this machine at another thread count than run 51's 12.

Run 55 is ``make THREADS=12 SIGNOFF_THREADS=5 release`` in a fresh clone of commit b95bac9 with only ``PATH``, the kit and flow locations and an empty ``HOME`` and ``build/``, on the replacement machine, from 15:27 UTC on 2026-12-30, in one go.
Its detailed route of the partition took 21 minutes and that of the top 2 h 8 min (run 50: 59 minutes), while run 56 shared the machine, so the run had reached the top's second fix pass, not its sign-off, when these records were written.

Run 56 is the top of commit 0a51a5d, unchanged, by ``make THREADS=3 build/flow/corr_top/fix.odb`` under ``nice`` in a fresh clone with an empty ``HOME``, on a copy of run 55's partition, beside run 55 from 16:20 UTC.
It was stopped in its detailed route at 19:56 UTC, to leave the machine to run 55.

Flow of run 53
--------------

Figures from the stage logs (OpenROAD's ``slack`` lines at slow, hold at the worst corner loaded).

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS (ns)
     - Hold (ns)
     - Changes
     - Time (UTC)
   * - Partition, final stage
     - +0.341 (``root_open``)
     - +0.048 (fast)
     - as run 51
     - views at 02:09
   * - Top, synthesis
     -
     -
     - 43,112 cells (run 51: 43,078), 7,554 flops
     - 02:11
   * - Top, global route (before, then after repair)
     - -0.990, then -0.209 (``u_divide.divisor_3x[30]``)
     - -0.071, then +0.020 (fast)
     - overflow 0
     - 02:40
   * - Top, detailed route
     -
     -
     - 0 violations, 193 antenna diodes
     - 03:40
   * - Top, ECO (extracted input, then estimate)
     - -0.742, then -0.223
     - +0.004, then +0.060 (fast)
     - 313 cells changed, 647 nets routed again
     - 04:13
   * - Top, first fix pass (estimate; extracted)
     - +0.053; -0.073
     - +0.050 (fast)
     - 13 resized, 15 buffers, 60 nets routed again, one of them (``clock_tap_net27156``) open after the ECO's route
     -
   * - Top, second fix pass (extracted; kept)
     - -0.017 (``u_divide.divisor_3x[30]``)
     - +0.049 (fast)
     - 24 resized, 11 buffers, 74 nets routed again
     - 04:29
   * - Top, trim stage (estimate)
     - +0.058
     - +0.031 (fast)
     - 4 clock buffers for skew (one ``sg13g2_dlygate4sd1_1``, two ``sg13g2_dlygate4sd2_1``, one ``sg13g2_dlygate4sd3_1``), 1 driver upsized (``A_DIN[46]`` of the shape table macro, 0.598 to 0.310 ns), no slew buffer, no leaf split, 9 nets routed again, 0 open nets
     - 04:40
   * - Top, final stage
     - +0.058 (``u_divide.divisor_3x[31]``), +1.229 at typical
     - +0.026 (fast, ``u_divide.divisor_3x[30]/SCD``)
     - starting utilization 38.08%
     - 04:42

With the restart sum changed, no path from ``held_restart`` is among the top's critical ones: after placement the worst into ``fit_delay2`` starts at the ``SEARCH_OFFSET`` register (+1.15 ns with placement parasitics), the worst from ``held_restart`` has +2.48 ns, and at the final stage no ``fit_delay1`` or ``fit_delay2`` endpoint is in the list of endpoints under 0.3 ns.
The misses that the fix passes and the trim stage met were in the divider and the multiplier pool of the estimator, as in earlier runs.

Run 54 against run 51
---------------------

Run 54 came out equal to run 51 in every figure that both record, from the top's global route to the first fix pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 51 (12 threads)
     - Run 54 (4 threads)
   * - Global route, before and after repair
     - -0.957, -0.181 (``g_lane[2].bits[0]``); hold -0.197, -0.060
     - the same
   * - ECO, extracted input and estimate
     - -0.438, -0.283; hold -0.020, +0.060
     - the same
   * - First fix pass, extracted input, estimate, extracted result
     - -0.677, -0.086, -0.072; 5 resized, 4 buffers, 21 nets
     - the same, with ``clock_pad_net27524`` open after the ECO's route and routed again

Run 55 against run 53
---------------------

Run 55 ran the same commit content as run 53 on another machine, and came out equal to it in every figure that both record, as far as run 55 had gone at 20:41 UTC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 53 (first machine)
     - Run 55 (replacement machine)
   * - Partition, final stage
     - +0.341 (``root_open``), hold +0.048 (fast)
     - the same
   * - Top, synthesis
     - 43,112 cells, 7,554 flops
     - the same
   * - Top, global route, before and after repair
     - -0.990, then -0.209 (``u_divide.divisor_3x[30]``); hold -0.071, then +0.020 (fast)
     - the same
   * - Top, detailed route
     - 0 violations, 193 antenna diodes
     - the same
   * - Top, ECO, extracted input and estimate
     - -0.742, then -0.223; hold +0.004, then +0.060 (fast); 313 cells changed
     - the same
   * - Top, first fix pass, estimate and extracted result
     - +0.053 and -0.073; 13 resized, 15 buffers, 60 nets routed again, ``clock_tap_net27156`` open after the ECO's route
     - the same

The second fix pass, the trim stage, the final stage, the views and every sign-off run of run 55 were still to come.

Run 56 against run 51
---------------------

Run 56 built the top of commit 0a51a5d, as the failing builds did, on the replacement machine.
Up to where it was stopped it equals run 51 (first machine, 12 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 51
     - Run 56 (3 threads)
   * - Top, synthesis
     - 43,078 cells
     - the same
   * - Top, global route, before and after repair
     - -0.957, then -0.181 (``g_lane[2].bits[0]``); hold -0.197, then -0.060 (worst corner loaded)
     - the same

So on two machines here, and at 3, 4 and 12 threads, the flow of 0a51a5d gives one layout as far as it was run, and that layout passed sign-off (run 52).
The failing builds of 0a51a5d elsewhere gave a different layout (setup -0.330 ns from ``held_restart``, three macro pins over their slew limit, six clock pins over 150 ps). Their cause was not found: their stage logs were not available here, and no build here has reproduced them.

What the changes are for
------------------------

The restart-sum change removes the structure of the failing path itself: ``held_restart`` now selects only at the end of the paths into ``delay1`` and ``delay2``, so a layout no longer needs to place the restart mux ahead of the adder to meet setup there.
The wider trim stage mends slew at a macro data pin by a buffer on the pin where no driver size serves, and clock slew at a register by handing the pins over the target to a new leaf buffer, which covers the kinds of miss reported; whether it mends misses of their size was not shown, since no build here has produced them.

Not done
--------

- No sign-off verdict of the current design: run 53's sign-off was lost with its machine before it ended, and run 55 had not reached sign-off when these records were written. The sign-off figures of the current layout (setup, hold, pin and clock slew, IR, power) are therefore not known; the last signed-off layout is run 52's, of the design before the restart-sum change.
- ``make release`` in one go from a clean clone: run 55 is such a run, but it had not ended.
- The failing builds of 0a51a5d were not reproduced, so the changes were not seen to mend those misses.
- CI on commit b95bac9 passed in 21 min 49 s (runs table, section Test command). The commits after it change run records, documents and comments in ``flow/eco_trim.tcl``, and CI was not run on them here. The comment change alters the trim stage's checksum, so ``make`` runs that stage again on a build of b95bac9 such as run 55's.
