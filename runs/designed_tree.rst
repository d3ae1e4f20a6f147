Designed clock tree: partition sign-off and top global route (runs 16 and 17)
=============================================================================

Run 16 rebuilt ``corr_partition`` from synthesis to GDS on the post-freeze RTL (two clock gates in series, a registered root-gate enable, gates open in reset), with the partition tree of ``flow/clock_partition.tcl``, the electrical fixes of the place stage and the post-route ECO stage.
Run 17 took ``corr_top`` to global route on run 16's views, with the registered estimator window and root-gate enables and the trunk of ``flow/clock_trunk.tcl``.
Both ran through make on this machine, the partition stages up to global route at 6 threads with the flow of commit 21988f5, the detailed route and later stages at 8 threads with the flow of commit dd7c157 (the route stage first stopped on ODB-0373, as described below), and the top at 5 threads with the flow of commit dd7c157.

Partition sign-off (run 16)
---------------------------

``make signoff-corr_partition SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` first failed only on the three pending rows that nothing failed under any more (slack, clocks, electrical).
With the rows removed, ``make signoff-corr_partition SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` (23 minutes, 22.8 of them in DRC) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 75 s
   PASS  slack        33 of 33 items passed, 79 s
   PASS  clocks       10 of 10 items passed, 162 s
   PASS  gatesim      14 of 14 items passed, 307 s
   PASS  drc          3 of 3 items passed, 1361 s
   figures: synth_cells=24352 die_area_um2=1.5182e+06 ... power_mw=53.63 period_ns=7.35 setup_slack_ns=0.19361 hold_slack_ns=0.060685
   SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 (sign-off of run 13)
     - Run 16
   * - Setup at slow
     - -0.344 ns (root gate enable)
     - +0.194 ns
   * - Hold at fast
     - -0.154 ns
     - +0.061 ns
   * - Port-register spread of ``clk_core`` at slow
     - 0.689 ns
     - within 0.5 ns (clocks passes)
   * - Slew misses at slow
     - 208 to 247 SRAM pins, one tie cell; 58 unbuffered outputs
     - none
   * - Die area
     - 1,518,200 um2
     - 1,518,200 um2 (goal 1,534,000 um2)

The ECO stage found setup +0.283 ns and hold -0.034 ns at fast on the extracted route, changed 103 cells, rerouted 206 nets and ended at +0.181 ns setup and +0.061 ns hold, which sign-off read as +0.194 and +0.061 ns.
The detailed route first stopped in its antenna round with ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net cfg_wdata[9]``.
The nets between a port and its new buffer are held against hold repair, and the diode could not join one.
The route and ECO stages now release those nets for the antenna rounds and hold them again after.

The own scan shift simulation passed on the final netlist (``make scan-shift-corr_partition``: 8 chains, 1,225 shift cycles).
The partition's share of the clock budget is not met:

.. code-block:: text

   CLOCK slow partition registers: 7748, insertion 2.516 to 2.708 ns from the pin, skew 0.192 ns   (tree stage)
   CLOCK slow partition registers: 7748, insertion 2.408 to 2.657 ns from the pin, skew 0.248 ns   (routed)
   CLOCK fast partition registers: 7748, insertion 1.034 to 1.122 ns from the pin, skew 0.087 ns   (routed)

At the slow corner the routed tree is 0.057 ns over its 2.60 ns share (``make clock-tree-partition``).
At the tree stage it came out about 0.13 ns later than in run 14, whose placement had neither the port buffers nor the memory read fences.
We have not yet traced which leaf trees grew.
The top's trunk came out about 0.14 ns shorter than its budget (partition means 3.913 ns from the port and 2.599 ns from the pin), so the whole tree stays within the aim (below).

Top to global route (run 17)
----------------------------

``make clock-tree-stage`` on the tree-stage databases of both levels (placement parasitics):

.. code-block:: text

   CLOCK slow clk_core registers: 38205, insertion 3.764 to 4.020 ns, skew 0.256 ns
   CLOCK slow clk_axi against the top clk_core mean of 3.854 ns: at most 0.169 ns apart
   CLOCK fast clk_core registers: 38205, insertion 1.704 to 1.997 ns, skew 0.293 ns
   CLOCK fast clk_axi against the top clk_core mean of 1.819 ns: at most 0.120 ns apart

.. list-table::
   :header-rows: 1

   * - Figure at slow
     - Run 13 (routed)
     - Run 17 (tree stage)
   * - ``clk_core`` insertion
     - 5.302 to 6.652 ns
     - 3.764 to 4.020 ns
   * - Skew over every ``clk_core`` register
     - 1.350 ns
     - 0.256 ns
   * - ``clk_axi`` against the top's ``clk_core`` mean
     - 0.720 ns
     - 0.169 ns (no delay cells)

Global route converged with no overflow.
With ``scan_en`` held as sign-off holds it, OpenSTA on the global-route parasitics read setup -1.21 ns (TNS -223.3 ns over 648 endpoints) and hold -0.05 ns (3 endpoints).
Of the 648, 631 are in the estimator (176 in the multiplier pool, 116 in the divider, 264 in the estimator's own registers such as the Gram sums, and the rest in the solve, pass, step and update), 15 are ``fit_delay2`` and 2 are ``u_register_block.answer_word``.
The worst paths start at the Gram registers (``u_estimator.g22``) and end in the multiplier pool, through an ``sg13g2_inv_1`` and an ``sg13g2_nor3_1`` that drive about 0.1 pF each at 1.7 ns.
This run had no timing repair at global route and no routing, so those are the first targets of the next run.
No ``state_rdata``, ``held_delay`` or ``held_init`` endpoint fails, which were the window paths of run 13 (-2.432 ns).

Not run: the top's detailed route, ECO, sign-off and the own checks that need the routed top (flat timing, clock tree, idle power, utilization, port-netlist).
