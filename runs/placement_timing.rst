Placement timing of both levels
===============================

The first placement of the partition (six channels) ended at -0.03 ns, a few register-to-macro data paths.
The first placement of the top ended far off, at WNS -4.68 ns and TNS -5,706 ns after repair.
The worst paths were the register-window read mux (``u_register_block.high_word`` to ``state_rdata``, about 25 levels and 11.4 ns), the core reset hold fanning out as a synchronous clear to thousands of flops (-1.23 ns into ``s_axi_rdata``) and the result-word select with a fan-out of 112.

Fixes in the RTL
----------------

- The register block decodes its address into one-hot flops, keeps a copy of address and data for each group of targets, and registers every window answer before the response.
  Channel and dump window accesses take one core cycle more and estimator and tracker window accesses two, which the handshake absorbs.
- Every unit gets its own copy of the reset hold stage, all released on the same edge.
- The result stream registers the slot, the epoch-table entry and the word before the skid buffer, and the word select uses copied one-hot flops.

The top then ended at -1.34 ns (TNS -537.70 ns).
The remaining paths were made by the repair steps: 23 ``sg13g2_buf_1`` rebuffers in series on ``held_restart`` to ``fit_delay2[4]``, ``buf_1`` fan-out trees driving 0.3 to 0.4 pF, and x1 gates on wires across the strip.

Fixes in the flow
-----------------

Global placement became timing-driven, ``sg13g2_buf_1`` was kept out of repair, wires over 400 um are buffered, and ``repair_timing`` works to a 0.3 ns margin.
The experiments that chose these settings are in the physical design notes (section "Placement settings").

.. list-table::
   :header-rows: 1

   * - Level
     - Before
     - After
   * - ``corr_partition``
     - -0.02 ns, TNS -0.03 ns
     - +0.43 ns, TNS 0.00 ns
   * - ``corr_top``
     - -1.34 ns, TNS -537.70 ns
     - +0.13 ns, TNS 0.00 ns

The last figures come from ``build/flow/*/place.log`` of the runs at commit ac9449f:

::

    corr_partition: worst slack max 0.43 / tns max 0.00 / Design area 809218 um^2 54% utilization.
    corr_top:       worst slack max 0.13 / tns max 0.00 / standard cells: 51621

Not checked
-----------

- The clock tree, routing, extraction and the fast corner are not in the flow yet, so hold and the true clock latencies are unknown.
- The top's worst endpoint is ``result_data[24]`` to ``scan_out[34]`` at +0.13 ns, a scan path timed in the functional constraints.
- The top's own logic is 40,564 cells without buffers after synthesis, above the 39,000 that the size check allows (1.5 times the planned 26,000).
