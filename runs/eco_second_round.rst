Second ECO round (runs 31 and 32)
=================================

In the release build (run 29) the top's post-route ECO estimated -0.114 ns at the slow corner after its repair.
It then routed 1,136 changed nets again, and the final extraction read -0.832 ns over 461 endpoints.
Many of the repaired paths lost more than 1 ns in that reroute, for example every ``u_pass.data_i`` and ``u_pass.data_q`` endpoint, which the ECO left above +0.3 ns and which ended at -0.83 ns.
We therefore added a second round of the same stage at the top, which repairs again on the extraction of the first round's layout (``eco2.odb``, commits e8eda3e and 0788ee1).
It helped on run 29's layout (run 32) and did harm on the clean-checkout build of the new RTL (run 31), so commit b0cda2c removed it again.

Run 32 applied that round by hand to run 29's ``eco.odb``, with the top's environment from ``flow/flow.mk`` and 3 threads, and then the final stage in a folder of its own.
The RTL and the first round are those of run 29.

First try on run 29
-------------------

The first try stopped in ``repair_design``:

.. code-block:: text

   [WARNING EST-0026] Missing route to pin place17574/A in net net17576.
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_54010_/Y' and net '_30764_' at grid (1508400, 1458000): found route to 1 pins, expected 2

The global router rebuilds every routed net from the guides saved in the database, and after the first round those no longer reached a pin on 101 nets.
On the route stage's database of the same run no net had a pin outside its guides, and on the first round's database 58 had one outright (the other 43 touch a guide only across a global-routing cell edge).
Clearing the guides left the global router nothing to route (``Routed nets: 0``, then EST-0005), because it routes only nets without wires.
The second round now estimates the nets it changes from placement, and the extracted SPEF gives every other net, as in the first round.

Result on run 29
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Note
   * - Run 29 final, before the round
     - -0.832 (461 endpoints, -232.9 total)
     - +0.051
     - one pin at 0.32 pF against 0.30 pF
   * - Repair estimate
     - -0.247 (``mem_est_req[2]``)
     - +0.061
     - 23 buffers for 39 slew and 18 capacitance misses, 110 buffers and 81 resized cells for setup, 4 hold buffers
   * - After the reroute of 400 nets (final stage)
     - -0.522 (380 endpoints, -60.2 total)
     - +0.059
     - no capacitance or slew miss in the final report

The detailed route of the 400 nets took 21 min at 3 threads, with two antenna violations repaired in the rounds after it and no router violation left.
The reroute again cost about 0.28 ns against the estimate, less than the first round's 0.72 ns.
The misses left by class:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ns)
   * - ``u_estimator.u_divide.g_lane``
     - 12
     - -0.522
   * - ``u_estimator.u_pass.data_i``, ``data_now_q``, ``data_q``
     - 356
     - -0.395
   * - ``mem_est_req``, ``mem_est_addr``
     - 9
     - -0.257
   * - ``u_register_block.answer_word``
     - 1
     - -0.237
   * - others
     - 2
     - -0.045

The ``u_pass`` class is removed in the RTL by the read capture of commit dd7a2c9 (estimator specification, section Size and timing).
The divider's worst path crosses the estimator's part of the spine four times between y = 800 and 1,700 um, and the grant path runs from the partition in the south to the control logic in the north and back to the request register, 2 mm each way.
Neither is changed by the second round.
Sign-off was not run on this layout, so these are the final stage's OpenSTA figures.

Run 31
------

Run 31 was ``make THREADS=12 SIGNOFF_THREADS=5 release`` on a clean clone of commit 0788ee1 (the read capture and both ECO rounds), with an empty ``HOME`` and ``build/``.
Its top reached the second round with -1.181 ns at the slow corner, nearly all of it on the dump-read grant paths.
The round estimated -1.175 ns after its repair, with 14 buffers for slew and capacitance, 274 buffers and 210 resized cells for setup and 7 hold buffers, and it routed 769 nets again.
The final extraction read -2.301 ns over 423 endpoints (-150.4 ns in all):

.. code-block:: text

   slack eco2, after repair slow: setup -1.175 mem_est_req[0]$_DFFE_PN0P_/D
   slack final slow: setup -2.301 u_estimator.u_divide.g_lane[0].shifted[5]$_DFFE_PN0P_/D

On the worst path, setup repair had put 34 ``sg13g2_buf_2`` in series behind ``u_divide.divisor_1x[0]`` (``rebuffer29429`` to ``rebuffer29462``), all within about 50 x 110 um of each other, at 0.10 to 0.28 ns each.
The repair had estimated that endpoint at -0.207 ns.
On placement estimates the resizer misjudged the nets that it split, and the extraction of its result was far worse than the estimate.
On the global router's estimates the round cannot run on a rerouted layout.
The second round was removed (commit b0cda2c), and the top's final stage reads the first round's ``eco.odb`` again.
A second repair on a rerouted layout would need global routes whose guides match the first round's wires, and we have not found a way to rebuild them in an ECO session.
