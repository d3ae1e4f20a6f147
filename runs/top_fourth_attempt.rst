Read capture, registered grant and a clean-checkout release build (runs 31 and 33)
==================================================================================

Release run 29 missed the top's setup by 0.832 ns at 461 endpoints, 384 of them the estimator's dump-word registers, which loaded the partitions' read data through the partition select in the cycle the words arrived.
The fourth attempt on the top's timing is in the RTL.
The estimator first registers the selected partition's word and valid before any use (commit dd7a2c9, review RD-1 to RD-6), and then also registers the grant of each dump read and asks for a word in every other cycle (commits a781b63 to 4932a83, review RG-1 to RG-3).
Both are described in the estimator specification (section Size and timing) and reviewed in *Design review*.

Run 31, clean-checkout build with the read capture
--------------------------------------------------

Run 31 was ``make THREADS=12 SIGNOFF_THREADS=5 release`` on a clean clone of commit 0788ee1, with an empty ``HOME`` and ``build/``, started at 01:05 UTC.
That commit holds the read capture, the new ``make release`` target and a second post-route ECO round at the top (record *Second ECO round*).
The make ran from synthesis to the sign-off runs in one go, with no stop and nothing done by hand.
The times were 01:29 for the partition's final stage, 01:47 to 02:52 for the top's detailed route, 03:16 and 03:36 for its first and second ECO rounds, and after 03:45 for the level runs and project checks.
It was stopped at 05:02, while the top's ``--release`` run and the four STA checks that follow it were still running, because the top's layout was already known to be broken by the second ECO round (below).

.. list-table::
   :header-rows: 1

   * - Level and stage
     - WNS at slow (ns)
     - TNS (ns)
     - Note
   * - Partition, final
     - +0.289
     - 0.00
     - the same figures as run 29 at every stage
   * - Top, global route after repair
     - -0.565 (``mem_est_req[0]``)
     - -7.24
     - 0 overflow, and 21 endpoints, none of them ``u_pass``
   * - Top, first ECO round (estimate, then extracted)
     - -1.128, then -1.181
     - -18.4 estimated
     - 1,426 nets routed again. 18 grant endpoints (``mem_est_req``, ``mem_est_addr``, ``u_control.requesting``, ``u_control.granted``) at -0.95 to -1.18 ns, and all others above -0.35 ns.
   * - Top, second ECO round, final
     - -2.301
     - -150.4
     - 423 endpoints, with a chain of 34 buffers in series on a divider net

The read capture removed the whole ``u_pass`` class, and the grant round trip through the partition became the worst path.
In run 29 the grant had left partition 2 at 7.18 ns and run 2 mm north to the control logic and 1 mm back to the request register, 0.246 ns short.
With the new placement of run 31 the same paths missed by up to 1.18 ns.

Sign-off of run 31:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
   * - ``signoff run signoff/corr_partition.toml --record``
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/corr_partition.toml --release``
     - SIGNOFF PASS, 30 passed (``record`` included)
   * - ``signoff run signoff/corr_top.toml --record``
     - SIGNOFF FAIL, 24 passed, with routing, drc, lvs, parasitics and electrical failed and slack open
   * - ``signoff run signoff/corr_top_sky130.toml --only lock,design,bench,size``
     - SIGNOFF PARTIAL, 4 passed (bench 17 of 17)

The top's failures other than slack come from the second ECO round, which left the clock trunk net ``clock_junction_net26387`` in two pieces (``clock_trunk_repeater26398/A`` not reached) with two TopMetal1 pieces under the 1.64 um minimum width:

.. code-block:: text

   fail opens: 1 of 56732 signal nets open: clock_junction_net26387 (clock_trunk_repeater26398/A on Metal1 at 1623.650 1835.395 um does not reach clock_pad26565/A)
   fail rule/TM1.a: 2 of '5.22. TM1.a: Min. TopMetal1 width: 1.64 μm.' at (1624.82, 2021.88) in corr_top, (1624.82, 1859.34) in corr_top

The electrical check failed only because the pending row for run 29's capacitance pin no longer had anything under it.
The capacitance and slew limits were met.
The project checks that ran (scan shift, four-state, idle power, utilization, both port checks, the top's abstract check and every bad case) passed or failed as they must, and the port netlist comparison passed on the new RTL.
Flat timing and the clock-tree check did not run, so the routed skew of run 30's tree change is still not measured.
The second round was removed (commit b0cda2c), and run 31's layout is not a hand-off candidate.

Run 33, registered grant
------------------------

Run 33 built the top of commit 9977fc0 (read capture and registered grant, one ECO round) in a separate clone on run 31's partition databases and views, at 6 threads.
The partition's RTL and flow are unchanged, and its slow Liberty view came out the same in runs 29 and 31.
The make was given ``-o`` for the partition's databases and views, so that it built only the top.

At global route the grant class was gone, and one path class was new: the clock-tree stage's setup repair, on placement estimates, had put 43 buffers in series (``rebuffer27522`` to ``rebuffer27564``) between ``u_divide.divisor_1x[1]`` and ``g_lane[1].shifted[5]``, all within about 50 x 50 um.
The repair at global route cannot remove buffers, and it left that path at -1.504 ns.
Commit ab1210d drops the top's setup repair at the clock-tree stage and keeps its hold repair there.
Setup is then repaired first at global route, on the global router's estimates.
The partition keeps its repair.

.. list-table::
   :header-rows: 1

   * - Top at global route, after repair
     - WNS at slow (ns)
     - TNS (ns)
     - Endpoints
     - Hold (ns)
     - Overflow
   * - Run 31 (read capture)
     - -0.565
     - -7.24
     - 21
     - +0.050
     - 0
   * - Run 33, tree-stage setup repair
     - -1.504
     - -18.7
     - 44
     - +0.048
     - 0
   * - Run 33, no tree-stage setup repair
     - -0.577
     - -7.30
     - 45
     - +0.070 (slow), 0.000 (fast)
     - 0

The 45 endpoints left are 32 in the divider lanes (``u_divide.g_lane``, worst -0.577 ns) and 13 in the multiplier pool (-0.080 ns).
The worst divider path runs from the lane logic at y = 500 to 800 um through 1.8 mm of buffered wire to a quotient register at y = 2,272 um, so the estimator's placement along the spine now sets the top's timing.
The detailed route of this database took 80 minutes at 8 threads (04:10 to 05:31 UTC, beside other runs).
The ECO's extraction of it, before repair, reads -1.127 ns at the slow corner at ``u_register_block.answer_word[25]``, the register window's read of a partition's dump memory (``mem_reg_rvalid`` to the answer word), with hold at -0.131 ns (fast) before its repair:

.. code-block:: text

   slack eco, before repair slow: setup -1.127 u_register_block.answer_word[25]$_DFFE_PN0P_/D hold -0.092 u_register_block.cfg_select[0]$_DFFE_PN0P_/SCD

The register window's read path has the same shape as the estimator's old one, the partition's read valid and data going across the spine into logic in the same cycle, and it was 0.22 ns short in run 29.
The ECO's repair then estimated -0.492 ns, with 82 endpoints and -13.07 ns in all, every one of them in the divider lanes (33, worst -0.492 ns) or the multiplier pool (49, worst -0.240 ns), and hold +0.060 ns at fast.
It routed 1,668 nets again.

.. code-block:: text

   slack eco, after repair slow: setup -0.492 u_estimator.u_divide.g_lane[2].bits[0]$_DFFE_PN0P_/D hold 0.171 u_estimator.state_delay[6]$_DFF_PN0_/SCD
   eco: 1668 nets to route again, 0 named in build/flow/corr_top/route_drc.rpt

The final stage (05:59 UTC) then read -1.455 ns over 218 endpoints, -53.94 ns in all, with hold +0.013 ns at fast, so the reroute again cost about 1 ns against the ECO's estimate, as in runs 28 and 29:

.. list-table::
   :header-rows: 1

   * - Endpoints after the ECO (final stage, slow)
     - Count
     - Worst (ns)
   * - ``u_register_block.answer_word``
     - 3
     - -1.455
   * - ``u_estimator.g_pool`` (multiplier pool)
     - 137
     - -0.649
   * - ``u_estimator.u_divide.g_lane``
     - 55
     - -0.504
   * - Gram sums and others
     - 23
     - -0.097

Three pins exceed the 2.51 ns slew limit (``_65745_/C`` and ``_65738_/Y`` at 3.17 ns, ``place17720/A`` at 2.81 ns).
Against release run 29 (-0.832 ns, 461 endpoints, -232.9 ns) the total is a quarter, and the estimator's read and grant classes are gone.
The worst path is now the register window's read, and the ECO's reroute still loses most of what its repair gains.
Sign-off was not run on this layout, so these are the final stage's OpenSTA figures.

The three ``answer_word`` endpoints are two kinds of path into the register window's common answer register, both ending in the answer OR tree, whose gates the reroute left on long wires (the slew pins above are in it):

.. code-block:: text

   u_register_block.cfg_select[2] -> answer_word[27]   -1.455 ns
      2.51   10.94 v _65738_/Y (sg13g2_nand4_1)
      0.87   11.81 ^ _65745_/Y (sg13g2_nor4_2)
   u_partition_2/mem_rdata[29] -> answer_word[29]       -1.450 ns
      5.28    6.68 v u_partition_2/mem_rdata[29] (corr_partition)
      0.87   10.93 ^ place17720/X (sg13g2_buf_4)

Commit f401466 registers the selected partition's dump word and ``mem_reg_rvalid`` in the register block before the OR tree (top specification, section Register bus, reviewed as RW-1 to RW-8), so the dump words no longer cross the top and the tree in one cycle, and the tree has seven sources instead of eleven.
The channel-register path keeps its shape, with the smaller tree.
A dump-window read takes one core cycle more.
The top bench passed 17 of 17 with ``refit_cycles`` unchanged at 28,808.

The divider lanes were read on run 33's global-route database with placement parasitics (a probe outside the flow).
Each lane's remainder registers (``shifted``) lie at y = 500 to 1,100 um next to the divisor registers, and its quotient registers (``bits``, ``saturated``) mostly at y = 2,050 to 2,420 um beside ``u_step`` (lane 0's ``bits[0]`` stayed at y = 900 um), which takes the quotient.
``u_solve``, the other user, lies at y = 740 to 1,860 um.
The remainder path alone is long: from ``divisor_1x[1]`` through the 33-bit subtraction's carry and the 30-bit select, which fans out over eight buffers, it takes 5.8 ns from clock to data on placement estimates, and it misses by up to 0.34 ns at global route.
The quotient path adds the 1.8 mm to ``bits[0]`` on top of the same carry.
Both need an RTL change (a registered digit, or the remainder select split from the carry), which was not made here.
The multiplier pool's paths, which start at ``u_step.second`` and fan out over 0.6 mm, were not studied further.

Run 34, a buffer chain at the place stage
-----------------------------------------

Run 34 was ``make THREADS=12 SIGNOFF_THREADS=5 release`` on a clean clone of commit d0b1fa6 (the dump-window capture register), with an empty ``HOME`` and ``build/``, from 06:31 UTC.
The partition came out as in runs 29 and 31 (final +0.289 ns at slow, hold +0.020 ns at fast).
At the top the place stage ended at -0.70 ns, against +0.10 ns in run 33, because its setup repair had strung 40 ``sg13g2_buf_2`` in series (``rebuffer27597`` to ``rebuffer27635``, 0.11 to 0.12 ns each) after ``u_divide.divisor_1x[1]``:

.. code-block:: text

   0.12    2.30 v rebuffer27635/X (sg13g2_buf_2)
   ...
   0.11    6.63 v rebuffer27597/X (sg13g2_buf_2)
   0.00    7.45 v u_estimator.u_divide.g_lane[2].shifted[4]$_DFFE_PN0P_/D
   -0.70   slack (VIOLATED)

It is the fault that commit ab1210d removed from the top's clock-tree stage, now on placement estimates one stage earlier.
The repair at global route, which does not remove buffers, ended at -0.887 ns on the same lanes, and the run was stopped there at 07:21 UTC.
Commit 03c2e90 keeps the top's place-stage repair to sizing, pin swaps and cloning (``-skip_buffering``).
A trial on run 34's grid database at 3 threads then gave:

.. list-table::
   :header-rows: 1

   * - Top, slow corner
     - Run 34
     - Trial without buffering
   * - Place stage after repair
     - -0.70 ns
     - +0.04 ns
   * - Clock-tree stage, worst ``clk_core`` register path
     - -0.86 ns
     - -0.15 ns

Both tree stages also show -0.93 ns on the port path from ``result_ready`` to the skid buffer's clock gate, which is judged against the mean clock arrival at sign-off.

Runs 35 to 37, result registers in the east channel
---------------------------------------------------

Run 35 took the top of commit 03c2e90 from run 34's grid database to global route at 3 threads.
Its place and tree stages were the ones in the table above, but global route read, before repair:

.. code-block:: text

   slack global route, before timing repair slow: setup -3.098 result_data[31] hold -4.177 result_data[31]$_DFF_PN0_/SCD

and the repair left -2.559 ns at the port ``result_data[31]``.
On placement estimates the same port path had +1.07 ns.
Global placement had left five ``result_data`` registers (20, 23, 25, 26 and 31) inside the east channel, which is blocked for it, and the legalizer kept them there beside their ports once the blockages were made soft for the repeaters (runs 34 and 35 alike; in run 33 all 64 stood in the strip).
The clock tree fed them from a part buffer in the strip at (3,196, 2,253) um to a repeater at (3,142, 1,130) um, a straight line over partition 1, which the top cannot route across.
With global-route parasitics that net carried 1.00 pF and the repeater took 4.80 ns at fast and 5.49 ns at slow:

.. code-block:: text

     2    1.00    0.18    0.23    3.78 ^ clkbuf_0_clock_part_net27503/X (sg13g2_buf_8)
     1    0.03    0.29    5.49    9.27 ^ clock_repeater27895/X (sg13g2_buf_16)

Run 36, ``make release`` on a clean checkout of 03c2e90, was stopped during the partition's detailed route once this was known, so it measured nothing.
Commit 6cd5e8a legalizes the cells that global placement leaves in a channel while the blockages still hold, so that they move into the spine, and opens the channels to repeaters only afterwards.
The partition has no blockages and is unchanged by this.
Run 37 took the same database to global route at 12 threads:

.. list-table::
   :header-rows: 1

   * - Top, slow corner
     - Run 33
     - Run 37
   * - Place stage after repair
     - +0.10 ns
     - -0.24 ns
   * - Global route before repair
     - -0.945 ns
     - -1.277 ns, hold -0.107 ns
   * - Global route after repair
     - -0.577 ns, 45 endpoints, -7.30 ns
     - -0.493 ns, 14 endpoints, -1.00 ns
   * - Hold after repair (slow, fast)
     - +0.070, 0.000 ns
     - +0.080, -0.005 ns

The 14 endpoints are eight in the divider lanes (``bits`` and ``saturated``) and six in the multiplier pool, and no ``result_data`` or ``answer_word`` path is among them.

Not run: sign-off on run 33, the views of its top, flat timing and the clock-tree check on any routed layout with run 30's tree change.
