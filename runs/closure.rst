Closure on the designed tree (runs 25 and 26)
=============================================

Run 25 rebuilt ``corr_partition`` from the clock tree to GDS after three flow changes, and signed it off.
Run 26 took ``corr_top`` from its clock tree to GDS on run 25's views.
Both ran through ``make THREADS=8`` with the flow stages of commit 35befb5.
The partition's views were written by the views script of commit 5dfbdba and written again, with the same content, by that of commit cec17c2.

The flow changes were these:

- The tree stage repairs hold to 0.05 ns instead of 0.15 ns, because the global-route and ECO stages repair hold again with margins set from their correlation with sign-off.
- Every repair stage cuts the paths of ``scan_en`` with a written reason, since both sign-off modes hold it constant.
- A leaf buffer left over 200 um from its registers moves to them, and far registers of a small group form groups of their own (the top's reset synchronizer copies).
- The partition's timing views read the extracted capacitance scaled by corner, as the ECO and sign-off do.

Partition (run 25)
------------------

The tree stage inserted 156 hold buffers, against 2,297 with the old margin in run 16.
Global route repaired setup from -0.460 to +0.092 ns and hold from -0.099 to +0.050 ns, both on memory write data, with 5 buffers, 10 resized cells and 97 hold buffers.
The ECO found setup +0.602 ns and hold -0.064 ns at fast on the extracted route and ended at +0.181 and +0.060 ns with 54 hold buffers (237 cells legalized, 474 nets routed again).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Clock tree
     - 2 minutes
   * - Global route with repair
     - 1 minute
   * - Detailed route
     - 24 minutes
   * - Extraction and ECO
     - 15 minutes
   * - Final and GDS
     - 2 minutes

``signoff run signoff/corr_partition.toml -j 6 --record --out build/signoff/corr_partition`` (20 minutes, DRC 1,193 s) ended:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 120 s
   PASS  slack        33 of 33 items passed, 120 s
   PASS  clocks       10 of 10 items passed, 284 s
   PASS  gatesim      14 of 14 items passed, 459 s
   PASS  mutants      2 of 2 items passed, 805 s
   PASS  drc          3 of 3 items passed, 1193 s
   SIGNOFF PASS corr_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 25
   * - Setup at slow
     - +0.194 ns
     - +0.289 ns
   * - Hold at fast
     - +0.061 ns
     - +0.020 ns
   * - Cell area
     - 796,467 um2
     - 763,677 um2
   * - Wire length
     - 1,717,210 um
     - 1,693,344 um
   * - Power on the workload
     - 53.63 mW
     - 52.52 mW
   * - Static IR drop
     - 
     - 0.054% (0.65 mV)
   * - Mutants, all and control
     - 26 of 30, 18 of 20
     - 86.7%, 90.0%

Hold at the fast corner is the thinnest figure, on ``u_bank_0.u_macro/A_DIN[29]``, and the flow's final stage read the same +0.020 ns.
Our scan shift simulation passed on the final netlist (``make scan-shift-corr_partition``: 8 chains, longest 969, 1,225 shift cycles).

The routed partition tree is still over its 2.60 ns share at the slow corner, by 0.046 ns (``make clock-tree-partition STA_INPUTS=signoff``):

.. code-block:: text

   CLOCK slow partition ungated: 170 clock pins, insertion 2.465 to 2.646 ns, mean 2.570 ns
   CLOCK slow partition leaf: 7450 clock pins, insertion 2.412 to 2.616 ns, mean 2.494 ns
   CLOCK slow partition registers: 7748, insertion 2.412 to 2.646 ns from the pin, skew 0.234 ns, mean 2.497 ns
   CLOCK fast partition registers: 7748, insertion 1.033 to 1.118 ns from the pin, skew 0.086 ns, mean 1.069 ns

The ungated branch routes 0.08 ns later on average than the gated leaves, although the tree stage balanced them with placement parasitics.
The share is a budget line, and the flat check over both levels judges the total.

Top (runs 26 and 28)
--------------------

Run 26 built the top's clock tree, global route and detailed route on run 25's views.
The tree stage inserted 640 hold buffers, against 3,227 in run 24 with the old margin, and its balancing took four rounds with 539 pad buffers.
Global route ended with no overflow, and its repair took setup from -0.716 to -0.339 ns (106 buffers, 279 resized cells) and hold from -0.137 to -0.018 ns (241 hold buffers).
Setup after repair read +0.023 ns inside the setup pass, and the hold buffers and their legalization took it back to -0.339 ns.

The detailed route took 73 minutes at 8 threads, 52 of them in the first pass, and two antenna rounds (154 nets, then 1, with 188 diodes).
Run 13 had taken 4 hours 10 minutes, most of it spent on the clock pins that could not be spaced.

The ECO of run 26 read setup -2.182 ns at slow on the extracted route, on the register block's read data (``u_register_block.answer_word[19]``), where global route had read more than +0.3 ns.
Two single-fanout nets in the spine had routed far beyond their global routes:

.. code-block:: text

   Fanout   Cap    Slew   Delay   Time
        1  0.158  3.085   1.996   9.141 ^ _66627_/Y (sg13g2_a221oi_1)
        1  0.149  2.984   3.501  12.691 v _66637_/Y (sg13g2_nand4_1)

Setup repair resized the first but never buffered either net, and it stopped at -1.064 ns.
That run's ECO then failed at its end, because its script was edited while it ran.
Run 28 repeated the ECO and later stages on run 26's route with an electrical repair first, at the top only.
``repair_design`` with 40% slew and capacitance margins buffered 97 nets (39 buffers, 22 resized cells), and setup repair then ended at -0.607 ns on one endpoint.
The partition's ECO ran again with the new script and the electrical repair off, and gave the same database and views as run 25.

The endpoint left is ``u_register_block.answer_word[11]``, whose data start at the memory read data of ``u_partition_0``.
The partition's model gives that output 5.195 ns after the clock pin at slow, within the partition's 2.5 ns output budget.
On run 26's route the top's part of the path, from the partition pin through six gates of the read multiplexer to the register, took 5.0 ns of the 3.98 ns left.
The placer spread its six gates up and down the spine (x about 1,795 um) between y = 1,845 and 2,393 um, hops of 100 to 260 um each and about 1.3 mm of wire in all, driven mostly by ``_1`` cells.

After the ECO had routed its 1,228 changed nets again, the final stage read setup -0.842 ns at slow over 516 endpoints, on the same read multiplexer and on the estimator's step and pass registers (``u_estimator.u_step.power``, ``u_estimator.u_pass.data_i``), which had met before the ECO.
The ECO estimates each changed net from its global route, and in the crowded spine the detailed router took many of them round it.
The ECO's view of 7 endpoints short was therefore too hopeful at the top, although at the partition it had matched sign-off.

Sign-off of run 28
^^^^^^^^^^^^^^^^^^

``make signoff-corr_top SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` (20 minutes, DRC 899 s) ended:

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 204 s
         fail slew/func/slow_1p08V_125C: 3 pins over; worst _69271_/A 2.608 ns (at most 2.507)
   OPEN  slack        35 of 36 items passed, 205 s
         fail setup/func/slow_1p08V_125C: -0.84192 ns (at least 0), u_partition_2/mem_rdata[47] to
              u_register_block.answer_word[15]$_DFFE_PN0P_/D; 517 of 15416 endpoints miss, by 94.65 ns in all
   FAIL  clocks       22 of 23 items passed, 337 s
         fail pending/*: nothing fails under the pending row corr_top:clocks: remove the row
   FAIL  gatesim      24 of 25 items passed, 652 s
         fail pending/*: nothing fails under the pending row corr_top:gatesim: remove the row
   PASS  drc          3 of 3 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 1198 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL corr_top (not signed off): 26 passed; failed: gatesim, clocks; open: slack, electrical

The clocks and gatesim rows were removed, since both checks now pass, and the slack and electrical rows carry this run's figures.
``signoff run signoff/corr_top.toml -j 6 --out build/signoff/corr_top_28b`` on the same layout then ended:

.. code-block:: text

   SIGNOFF OPEN corr_top (not signed off): 29 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 28
   * - Setup at slow
     - -2.432 ns, 1,105 endpoints
     - -0.842 ns, 517 endpoints, TNS -94.65 ns
   * - Hold (worst corner)
     - -0.473 ns at typical
     - +0.053 ns
   * - Removal at fast
     - -0.247 ns
     - passes
   * - Clock slew at the registers
     - 433.69 ps on a trunk net
     - 126 ps
   * - Port-register spread (sign-off)
     - not recorded
     - 0.135 ns
   * - Mean ``clk_core`` and ``clk_axi`` arrival, slow
     - not recorded
     - 3.938 and 4.057 ns
   * - Mean ``clk_core`` and ``clk_axi`` arrival, fast
     - not recorded
     - 1.688 and 1.704 ns
   * - Slew misses at slow
     - 638 pins
     - 3 pins, up to 2.608 ns
   * - Cell area, utilization
     - 52.52% final
     - 1,028,810 um2, 37.83% at the start and 48.88% final
   * - Power on the workload, static IR drop
     - 271.6 mW
     - 238.5 mW, 0.204%
   * - Detailed route
     - 4 h 10 min
     - 73 min
   * - DRC (main rules), LVS, gatesim, equivalence, mutants
     - DRC 2 markers
     - pass, 86.7% and 90.0% of mutants

Our checks on run 28 (commands from the Makefile, logs under ``build/``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift-corr_top``
     - pass, 40 chains, longest 1,198 flops, 38,424 scan flops
   * - ``make idle-power``
     - pass, 8.70% (idle 24.95 mW, workload 286.74 mW of standard cells, final netlists)
   * - ``make utilization``
     - pass, partition 51.92% to 60.47%, top 37.83% to 48.88%
   * - ``make lef-corr_top``
     - pass on the abstract of ``make views``
   * - ``make flat-timing``
     - fail, setup -0.839 ns at slow over 496 endpoints (both levels flat on sign-off's parasitics). Hold is +0.020 ns at fast, +0.064 ns at typical and +0.104 ns at slow, and ``shift`` meets setup by 5.65 ns.
   * - ``make clock-tree``
     - fail, skew 0.935 ns at slow over 38,205 ``clk_core`` registers (3.769 to 4.704 ns) against 0.7 ns, and 0.499 ns at fast (1.609 to 2.109 ns). ``clk_axi`` is within 0.149 ns (slow) and 0.035 ns (fast) of the top's ``clk_core`` mean.
   * - ``make port-netlist``
     - pass, five bench runs equal cycle for cycle on the sky130 netlist, the synthesized IHP netlists and the final IHP netlists of runs 25 and 28, and 38,464 flops on each (``PORT NETLIST PASS``, 61 minutes)
   * - ``-bad`` twins of scan shift, idle power, utilization, flat timing, clock tree, port netlist and the LEF check
     - each failed on its case, as it must

``make flat-timing-bad`` first failed itself, because the late-capture case's path search printed STA's warning 1010 (no common period between ``clk_sample`` and the other clocks), which the script took as a fault in the case.
The script now passes over that warning, and the case was then rejected for hold (-0.152 ns), as it must be.

The clock-tree check fails on one late register, the first stage of the core reset request synchronizer (``u_reset_core.u_request.u_first``, 4.704 ns at slow).
Every partition register lies between 3.774 and 4.079 ns, and the top's own registers start at 3.769 ns.
This register was not traced further in this run.
It is one of the small groups that the tree script stands apart, and the tree stage of run 26 was not judged by ``make clock-tree-stage`` before routing.

An OpenSTA session on the final database with the slow SPEF found the start points of the 517 failing endpoints:

- 278 at memory ports of ``u_partition_2`` (274 at ``mem_est_rvalid``, which enables the estimator's dump-word registers ``u_pass.data_i`` and ``data_q``, 2 at ``mem_est_grant`` and 2 at ``mem_rdata``)
- 111 at ``u_estimator.u_step.second``
- 50 at ``u_estimator.u_step.state``
- 38 at ``u_estimator.g12_sum``
- 30 at ``u_estimator.b1q``
- 10 elsewhere

These outputs leave the partition within its 2.5 ns output budget (``mem_rdata`` 5.2 ns after the clock pin), and at the top one enable reaches 257 registers.

Still open after run 28, at the top: setup on the read multiplexer and the estimator paths that the ECO's routes lengthened, slew on three pins, and the one late reset register.
