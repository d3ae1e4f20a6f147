Design review
=============

The architecture was reviewed before design work began, from the requirements and the plan alone.
Each finding below was shown with a concrete failing case, and the plan was changed for every one.
The last column names the bench run (``+test=NAME``) or the run record that shows the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - After reset every channel is off, the partition root gate is closed, and the first channel enable written over ``cfg_*`` is never captured.
     - High
     - Fan-out and ``cfg_*`` port logic on an ungated branch, configuration registers behind a gate opened by their own writes, the root gate opened by any ``cfg_*`` access in flight, the slot number carried by the epoch marker, and the estimator gate opened by register-window accesses.
     - ``idle``, ``enables``
   * - DR-2
     - A channel switched off in one epoch and on in a later one dumps samples of both epochs as the later one.
     - High
     - Enable changes act at the next marker, a channel switched off keeps its clock until its dump registers load, and ``dump_mask`` tells the estimator which channels to fit.
     - ``enables``
   * - DR-3
     - With ``result_ready`` low for 3.5 epochs, nothing is dropped and the estimator goes on fitting a slot that has been overwritten.
     - High
     - When every partition reports the next dump done, the record on the port is finished, the unsent channels are counted in ``DROP_COUNT`` and the newest slot is started. Records are dropped whole.
     - ``backpressure``
   * - DR-4
     - With both delays on one shape entry (a clean signal) the Gram matrix is singular and the 2x2 solve divides by zero.
     - High
     - Below ``DET_FLOOR`` or ``AMP_FLOOR`` the main peak is solved alone and the secondary marked unresolved. Steps are clamped, delays kept apart and inside the table, and a zero divisor saturates and sets a flag, all within the 18-cycle schedule.
     - ``estimator``, ``stalls``
   * - DR-5
     - ``rst_sample_n`` in mid-traffic clears several Gray pointer bits at once, and the core side reads a false fill level.
     - High
     - Each side of a crossing is reset by either domain's reset, synchronized to its own clock. The minimum lengths count both clocks, and the reset synchronizers are bypassed in test mode and kept out of the chains.
     - ``reset_core``, ``reset_axi``, ``reset_sample``, ``reset_all``, ``fifo``, scan shift simulation
   * - DR-6
     - A one-cycle ``clk_core`` pulse falls between two ``clk_axi`` edges and RVALID never rises, while static timing passes.
     - Medium
     - Requests from ``clk_axi`` are edge-detected into one core pulse, and responses from ``clk_core`` are levels held until acknowledged.
     - ``axi``, ``reset_axi``
   * - DR-7
     - The sky130 SRAM model drives X between reads, so a register that captures read data every cycle holds X after a stall on sky130 only.
     - Medium
     - The register next to each macro is loaded by a one-bit read flag in the RTL common to both kits.
     - ``stalls`` and every other run on both kits' netlists, compared cycle for cycle
   * - DR-8
     - With the macros at the ends of the spine-facing edge, the six channels are packed to about 75% in 723 x 1,105 um.
     - Medium
     - Macros side by side along the outer edge under a 150 um writer band, channels in three rows of two, and the read-out mux inside each channel.
     - Routed partition picture and utilization (run record "Partition sign-off, first full run")
   * - DR-9
     - Four chains per partition carry 2,075 flops each, over the 1,500 limit.
     - Medium
     - Eight chains per partition, each on a top port of its own, and separate top chains for each clock domain.
     - Floorplan and scan target check in CI
   * - DR-10
     - Against a small ``clk_axi`` tree, about 60 crossing bits into the top's ``clk_core`` registers miss hold by 2.1 ns.
     - Medium
     - ``clk_axi`` is built to the insertion of the top's ``clk_core`` registers, within 0.7 ns.
     - Run record "Top clock tree and first global route"
   * - DR-11
     - About 6,300 reset-less flops each take a tie cell after ``CHANNELS`` has been set, and a partition grows to about 22,800 cells.
     - Medium
     - Every flop has an asynchronous reset, and the cell count is taken again after floorplan.
     - Trial netlist run record (cell counts at synthesis and after floorplan)

The design-review runs of the first full pass:

- DR-8: the routed partition picture (``runs/corr_partition_final.png``) shows the channels spread over the core with the densest band next to the writer and the spine-facing pins, and the north-west corner lightly used. Sign-off measures 63.1% utilization after the tree and repair, from 51.89% at the start. The density map of the routed partition (``make density-map``, standard-cell area over free area in 20 um bins, drawn as ``runs/corr_partition_density.png`` by ``scripts/density_png.py``) has a mean of 0.562 and a median of 0.620 over 3,574 bins outside the macros. Of these bins 14.8% are over 0.8 and 3.0% over 0.9, and the highest is 0.996. In the picture the bins over 0.8 are spread over the channel area, with a small cluster in the north-east quarter, towards the sample and configuration pins. The west and north edges are the lightest.
- DR-9: the scan shift simulation on the final partition netlist passes through 8 chains of at most 969 flops. On the placed top, and again on the final netlists of run 11, it passes through all 40 chains, the longest 1,163 flops, with none ending on a synchronizer's first stage.
- DR-10: building ``clk_axi`` to the mean insertion of the top's ``clk_core`` registers took the crossing paths from -4.21 ns setup and -2.45 ns fast-corner hold to +0.88 ns and -0.26 ns, and the hold buffers of the top from 1,023 to 377 (run record "Top clock tree and first global route"). On the routed top of run 11 the ``clk_axi`` registers sit 0.387 ns from the top's ``clk_core`` mean at slow and 0.175 ns at fast (``make clock-tree``). The worst setup and hold paths that sign-off names lie within ``clk_core``, and the crossing paths were not reported apart. The tree stage of run 13 put eight delay cells on ``clk_axi`` and brought its mean arrival to 5.732 ns against 5.686 ns for the top's ``clk_core`` registers (``cts.log``), where run 11 had stood 0.47 ns apart. On the routed and extracted top of run 13 (``make clock-tree``) the balance did not hold: the top's ``clk_core`` registers average 6.136 ns at slow and the ``clk_axi`` registers 5.423 ns, up to 0.720 ns apart against 0.7 ns (0.445 ns at fast). The tree stage's figure comes from placement parasitics, and the routing ECO takes the non-default rule off both clock roots, so the balance needs a check on the routed layout before it can be closed.
- DR-11: the cell counts at synthesis and after floorplan are in the trial netlist record (23,000 and 23,000 without buffers, 2 ties).

The review also recomputed the macro sizes and read paths, the AXI tracks against the channel width, the dump address and drain, the FIFO depth, the solve schedule, the estimator cycle budget, the port budgets, the clock insertion, the idle power and the IR split, and found them sound.

Second review
-------------

The fixed plan was reviewed again and five more cases were found.

- **Port budgets against the clock insertion.**
  With about 3.8 ns of insertion, budgets counted from the clock pin fail the outputs on setup and the inputs on hold, the 3.7 ns result stream first.
  Budgets are taken against the mean clock arrival at the port registers, and the integration notes require each connected block to clock its side with that latency.
  Sign-off timing of ``corr_top`` covers it.
- **A partition with every channel off.**
  Such a partition would never report a dump, and the estimator, which waits for all four partitions before it starts an epoch or gives up an older one, would stall.
  Every partition pulses ``dump_done`` once for each marker from ungated logic, with an empty ``dump_mask`` when no channel was dumped.
  The ``idle`` run keeps every partition off, and the ``enables`` run one partition, across several strobes.
  The ``backpressure`` run holds ``result_ready`` low for 3.5 epochs with every channel of partition 3 off, and records are still dropped whole and counted.
- **Asynchronous reset on the synchronous crossings.**
  A reset asserted between clock edges can clear the address and data bits of a ``clk_axi`` to ``clk_core`` request while its request bit is still captured.
  Assertion is therefore synchronized in each domain like release.
  The port readies fall first and the other side ignores the crossing, then the registers clear, and the minimum reset lengths include these cycles.
  The runs ``reset_core``, ``reset_axi``, ``reset_sample`` and ``reset_all`` cover it.
- **The singular-matrix guard locking.**
  Once the secondary peak is marked unresolved its delay is held, and it could stay on the main delay for good.
  At the start of each epoch an unresolved secondary delay restarts at the main delay plus ``SEARCH_OFFSET``, clamped into the table.
  The ``estimator`` run covers it with a clean signal and with a counterfeit that appears late.
- **An epoch damaged by the sample FIFO.**
  A re-centring after overflow or underflow, or a reset, drops or repeats samples within an epoch.
  Such an epoch is still fitted and sent, with the invalid bit set in the result header, and is kept out of the tracker history and the persistence count.
  The ``fifo`` run and the reset runs check the invalid bit.

Review of the clock gating change
---------------------------------

After the first full layout the clock gating of the partition was changed.
The channel gate was removed, so that each flop sits behind at most two gates.
The enable of the root gate became a flop beside the gate that takes each request one cycle ahead, and all gates open while ``rst_core_n`` is low.
The changed specification was reviewed from the requirements and the plan alone.
The reviewer worked a channel enable written in the last cycle before a marker, register writes and memory reads with the root gate closed, a read granted next to the writer's start, a channel stopped at a marker beside an idle one, the writer's last write at the shortest marker spacing, reset release in each case, scan shift and idle, and found every needed edge present.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CG-1
     - The size section still counted one gate per channel more than the gating table gives, and no root enable flop.
     - Low
     - Flop list and gate count taken from the current netlist (7,748 flops, 36 gates at five channels).
     - Synthesis log of the partition
   * - CG-2
     - The reset section said every flop clears to zero, while the gating section sets the root enable flop, so a bench written from the first would keep the root gate shut in reset.
     - Low
     - The reset section names the root enable flop as the one flop that the reset sets.
     - ``gatesim`` of the partition (24 of 24 runs)
   * - CG-3
     - The plan's list of logic that runs in idle left out the dump writer's sequence, the read address stage and the root enable flop.
     - Low
     - Added to the plan's idle power section. The effect is about 20 flops.
     - Idle power script on the final netlist

Review of the clock plan and the estimator changes
--------------------------------------------------

The designed clock tree, the registered channel-state window of the estimator and the registered root-gate enables of the top were reviewed in the same way, from the requirements and the changed specification alone.
The reviewer recomputed the clock budget from the stated lengths at both corners and worked a channel-state read and write against a concurrent fit, shape-table, history and flag-clear accesses with each gate closed, ``dump_done`` arriving with the estimator gate closed, result back-pressure and reset release in each case, and found no request lost.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CT-1
     - A partition tree at the tree-stage limit of 2.9 ns from the pin, with the 1.45 ns trunk and the routing allowance, comes to 4.90 ns, over the 4.6 ns aim, and the 0.35 ns skew share with the other shares to 0.60 ns. No fast-corner limit was given.
     - Medium
     - Tree-stage limits set to the sums of the budget: 2.60 ns at slow and 1.25 ns at fast from the pin, 0.25 ns of skew at both corners. One definition of insertion (mean of early and late arrival) in the plan and the physical design notes.
     - ``make clock-tree-stage-partition``, which fails on run 16 (2.516 to 2.708 ns at slow, 1.123 to 1.293 ns at fast, 0.108 ns and 0.043 ns over the share) while ``make clock-tree-stage`` gives 3.764 to 4.020 ns from the port over both levels, within the aim
   * - CT-2
     - The rule that busy state needs no more than itself misses the edge after the one that sets the busy state. Read from the specification alone, the tracker's enable list left out the take and ``history_req``.
     - Low
     - The rule now says that every cause of new busy state also sets the enable flop. The tracker's RTL already had both terms in its enable.
     - ``axi`` and ``workload`` runs of the top bench
   * - CT-3
     - The result stream's slot timing was stated only for a closed gate. With a record held, the gate is open and the slot is registered one edge sooner.
     - Low
     - Both cases stated in the top and estimator specifications.
     - ``backpressure``
   * - CT-4
     - The physical design notes placed the root gates at their enable driver "because the enables are still combinational", and the estimator specification put every estimator flop behind the gate, including the enable flop and the registered dump inputs.
     - Low
     - Text corrected in both places.
     - None (text only)
   * - CT-5
     - The tree-stage record counted 7,748 registers in the partition against 7,747 in the outline and scan tables.
     - Low
     - The 7,748 includes the root enable flop added by the gating change. The outline and scan tables now give the netlist of run 16.
     - Scan shift of run 16
   * - CT-6
     - The bench's check of a channel-state read at exactly six AXI edges holds only on an idle bus with ``RREADY`` high.
     - Low
     - Conditions added to the verification plan. The bench makes the check on an idle bus with ``RREADY`` high.
     - ``axi``

Review of the estimator read capture
------------------------------------

The capture register on the estimator's dump read data was reviewed in the same way, from the requirements and the changed estimator specification alone.
The reviewer worked a twelve-word fetch with grants withheld at random and a newer epoch completing in the last word's valid cycle, a ``DELAY_INIT`` write around the cycle in which the fit takes its start delays, reset and a closed gate with a word in the register, two channels in different partitions back to back, and the epoch cycle budget.
Reset, the change of partition between channels, the budget against the 136,000-cycle epoch and identity between the kits were found sound.
The findings all concern the text, and the RTL already behaved as the fixed text says.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RD-1
     - A newer epoch completes in the valid cycle of the last word of a channel in partition 2. If the estimator moved on to a channel in another partition at once, the registered valid would have no owner, and if the new channel were in partition 2 an old-slot word could load its first tap.
     - High
     - The specification states that the estimator stays on the channel, with its partition selected, until every granted word's registered valid has been counted, also for a read that is ignored. The RTL leaves the fetch only when the received count equals the granted count.
     - ``backpressure`` drops fetches in progress and counts every record, though no run places the newer epoch in the last valid cycle
   * - RD-2
     - "After its last dump word is registered" could mean the capture register or the tap ring, one cycle apart, so a ``DELAY_INIT`` write in the cycle before the last valid had two outcomes.
     - Medium
     - The rule is tied to the valid cycle. Start delays are taken from the second cycle after the last word's ``mem_est_rvalid``.
     - None, the bench cannot place the race from the ports (verification plan, section Not covered)
   * - RD-3
     - If each request waited for the previous word, the capture would cost a cycle per word (240 per epoch), not per channel.
     - Medium
     - The text states that the request follows the grants and is held until twelve grants are counted, so the capture adds one cycle per channel.
     - ``workload`` (``refit_cycles`` 28,568 before and 28,588 after, 20 channels)
   * - RD-4
     - No figure showed that the wire and the 4:1 select fit the new cycle, and the text said the wire nearly took the 1.75 ns budget share.
     - Medium
     - The arrival at the partition port and the required time at the capture register of run 29 are given (about 5 ns for the wire and the select). Registering before the select is named as the alternative.
     - The next hardened run of the top
   * - RD-5
     - The budget formula kept 45 cycles per channel, and the unit testbench's measured range was not said to predate the capture.
     - Low
     - Formula at 46 cycles. The range is marked as measured before the change.
     - None (text only)
   * - RD-6
     - The gate enable's causes did not name a dump read in flight, so a withheld grant past the last drop pulse seemed to let the gate close on the capture edge.
     - Low
     - A dump read in flight is named as work. The RTL holds the gate open in every state but idle, and the fetch leaves its state only after the last registered valid.
     - ``backpressure`` and ``workload`` run fetches with the gate under its own control, without a check of this case of their own

Review of the registered grant
------------------------------

The registered grant of the estimator's dump reads, and the partition's rule that lets the estimator withdraw a refused request, were reviewed in the same way, from the requirements and the changed estimator and partition specifications and the partition port table alone.
The reviewer worked a twelve-word fetch with refusals before each dump write (the last word included), a register-window read waiting during a fetch, the drop rule with a newer epoch seen in a request cycle, in a deciding cycle and after the last grant, a one-cycle request with the partition's root gate closed, reset during a fetch and the epoch cycle budget.
No word is lost or read twice, a waiting register read is served in the estimator's low cycles, and the gate and reset cases complete.
The change replaces the held request that the fix of RD-3 describes.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RG-1
     - A request for word 11 can be on the port after the ``dump_done`` that completes a newer epoch, while the text said that no further word is requested and that no read of the older slot follows the newer dump. Read literally, its grant would go uncounted and its valid would reach the next channel.
     - Medium
     - The drop rule now says that a request already on the port is decided in its low cycle and counted like any other. The last read of the older slot is bounded at the third cycle after that ``dump_done`` (three register stages to the abort in the RTL), and it is harmless, since that slot is not written.
     - ``backpressure`` drops fetches in progress, though no run places the newer epoch at this cycle
   * - RG-2
     - The added cycles per channel hold only with every request granted, since a refusal now costs two cycles, and the unit testbench's old range with half the grants withheld cannot be corrected by a fixed offset.
     - Low
     - The cost of a refusal is stated, the channel figure is stated for granted requests, and the old range is marked as not comparable.
     - ``workload`` (``refit_cycles`` 28,808, 220 more than before)
   * - RG-3
     - The new path from the partition's grant to the estimator's register has no estimate, and the text did not say whether the register follows the partition select.
     - Low
     - The register follows the 4:1 select. Its routed slack comes from the next hardened run of the top.
     - The next hardened run of the top

Review of the dump-window capture register
------------------------------------------

The register that the register block puts on the dump window's answer and read data was reviewed in the same way, from the requirements and the changed top, interface and partition specifications alone.
The reviewer worked a dump read granted at once and one that waits behind the dump writer, counted in core and AXI edges, ``rst_axi_n`` at every cycle from the request to the answer with the next access after it, ``rst_core_n`` during a dump read, a read of a word that the current dump rewrites, the fixed response edges of the control and channel-state registers, and a closed clock gate.
A read granted at once answers at AXI edge ``f+5`` instead of ``f+4``.
The interface allows this, because it gives no count for the dump window.
The control and channel-state counts, the core reset and the gates were found sound.
Two findings (RW-4, RW-5) concern text that was there before the change.
All findings were fixed in the text, and the RTL already behaved as the fixed text says.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RW-1
     - A dump read abandoned by ``rst_axi_n`` delivers its word at X, the new register holds it at X+1 and the common answer register loads it at X+2. Had the block counted the access as finished when the target answered, a new access taken at X+1 would have been answered with the dropped word.
     - High
     - The text now says that an access has finished when its answer has passed the common answer register (edge X+3 for a dump read), and that the next access is taken only after that. The RTL leaves the wait state only on the registered answer.
     - ``reset_axi`` resets a dump read in each of 8 cycles and checks that the next read returns its own data, though no check shows that those cycles reach X+2
   * - RW-2
     - The cycle of ``mem_reg_req`` and whether the new register comes before or in place of the common answer register were not stated, so a read granted at once could be read as answering at ``f+4`` or ``f+5``.
     - Medium
     - ``mem_reg_req`` rises in the cycle after the issue cycle, like ``state_req``. With ``mem_reg_rvalid`` in cycle X the new register is high at X+1, the common register holds the word from X+2 and ``done`` rises at X+3.
     - ``axi`` and ``reset_axi`` read dump words through the window
   * - RW-3
     - The interface gave a run result (an ``EPOCH`` read delayed to ``f+9`` behind an abandoned dump read) instead of a rule, and the new stage can move it.
     - Medium
     - The sentence is replaced by the rule that the count of the first access after ``rst_axi_n`` starts when the abandoned access has finished.
     - ``reset_axi``
   * - RW-4
     - A write forwarded while the core side still completes an abandoned access is dropped if a second ``rst_axi_n`` arrives before it is taken, although the write rule said that it is carried out.
     - Medium
     - The interface states this case as order free.
     - None, no run resets twice while an access is held
   * - RW-5
     - A channel-window access that waits for an abandoned read across a strobe acts after the marker, against the rule for ``f < s``.
     - Low
     - The interface states the order as free for the first access after ``rst_axi_n``.
     - None
   * - RW-6
     - The two halves of a dump word are separate reads and can be granted either side of the write that rewrites the word, so a rebuilt 48-bit word can mix two dumps.
     - Low
     - The request table says so.
     - None, the bench reads only words that no dump rewrites during the read
   * - RW-7
     - The reason given for the register named the SRAM outputs, while the partition registers the read data beside its memories.
     - Low
     - The reason now names the read data register beside the memories and the distance across the top.
     - Not a behaviour
   * - RW-8
     - A sentence repeated the control register's response edge and described the change rather than the design.
     - Low
     - Removed.
     - Not a behaviour

Review of the result port's output entry
----------------------------------------

The removal of the clock gate in front of the result port's output entry was reviewed from the requirements and the changed top and interface specifications alone.
The reviewer built a cycle model of the word register, both entries, the skid flags and the root gate from the text, and worked ``result_ready`` high throughout, toggling every cycle, low for long stretches and changing in the cycle a word arrives, with the skid entry empty and full, plus 20,000 random patterns of three records each.
No word was lost, duplicated or reordered.
The load condition is the old gate's enable, so the port behaves as before in every cycle.
Reset from time zero and in mid-record, the root gate closing and opening while a word is held, test mode and the idle power target were found sound.
All findings were faults of the text, and all were fixed in it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RS-1
     - The text gave the gate's clock a lead of about 3 ns over its flops with no source, while the removed text called the path a short local one.
     - Medium
     - The lead is given as measured in release 1.1 (gate at 1.46 ns, port registers at 4.58 ns, the gate placed in the strip with the root gate).
     - Release 1.1 record
   * - RS-2
     - The whole 3.65 ns was given to the wire and buffers, although the clock uncertainty, the setup time and the select logic come out of it.
     - Low
     - The budget is written out term by term, about 2.7 ns being left for the wire and the buffer tree.
     - Run 41, where every setup path passes at sign-off; ``result_ready`` to the output entry is the worst path at the typical corner (+1.353 ns)
   * - RS-3
     - The interface specification gave no timing for the result port, so the reference point of the 3.7 ns budget, on which the reason for the change rests, could not be checked.
     - Medium
     - The interface specification gives the 3.7 ns budget on each side, counted from the mean clock arrival at the port registers.
     - Sign-off's port budget check
   * - RS-4
     - Selects with a fan-out above about 30 are said to come from copied flops, which an input port cannot be.
     - Low
     - ``result_ready`` is named as the exception and buffered as a tree, and the source of the entry-empty term is given.
     - Not a behaviour
   * - RS-5
     - The ready flop towards the word register was left out of the loads of ``result_ready``. If it ignored ``result_ready``, a word handed off into a full skid entry would be lost, or the record rate would halve.
     - Low
     - The ready flop is named among the loads.
     - ``backpressure`` and the random stalls of ``reset_core`` and ``reset_all``, under the monitor's word-hold and record checks; the record rate is not checked
   * - RS-6
     - "either" referred to the output entry's select, which now depends on ``result_ready``.
     - Low
     - Reworded.
     - Not a behaviour
   * - RS-7
     - "Both inputs of the output multiplexer" was stale, since each flop selects among itself, the skid entry and the word register.
     - Low
     - Every input of the multiplexer is now said to be a flop.
     - Not a behaviour
   * - RS-8
     - The interface did not say that ``result_data`` and ``result_last`` are undefined while ``result_valid`` is low, although the output entry may load a stale word then (``result_last`` can stay high after the last word).
     - Low
     - The interface says so. The behaviour is unchanged.
     - Not a behaviour
   * - RS-9
     - The skid buffer's position was given as the east end of the spine and as the east edge.
     - Low
     - The text says that the buffer is placed in the strip or the spine and gives release 1.1's distance from the pins.
     - Not a behaviour
