Top clock tree and first global route
======================================

These runs built the clock trees of ``corr_top`` on the placed top, with the views of the routed partition (``corr_partition_slow.lib``, ``_typ.lib`` and ``_fast.lib``), using ``make build/flow/corr_top/final.gds`` on 10 threads.
Figures are OpenROAD's own after the clock tree stage, with placement parasitics, at the slow and fast corners.

Where the tree puts the top registers
-------------------------------------

The partition model gives a clock tree path of 3.20 to 4.35 ns at the slow corner, and the tree builder balances the top's own ``clk_core`` registers against it.
The trunk reaches the partition clock pins at 1.7 to 2.6 ns, and the top registers come out at a mean of 5.96 ns:

.. code-block:: text

   Clock clk_core
      6.39 source latency cfg_addr[1]$_DFFE_PN0P_/CLK ^
     -1.68 target latency u_partition_1/clk_core ^

With a placement-stage partition model (no tree inside, clock tree path 9.9 ns) an earlier trial had put them at 12.3 ns, so the top tree must be built from the routed partition's views.
Either way the insertion to a partition register is well over the 5.1 ns cap. This is open.

``clk_axi`` balance (DR-10)
---------------------------

The tree builder balances each clock alone, and ``clk_axi`` came out at a mean of 0.56 ns against 5.96 ns for the top's ``clk_core`` registers.
The single-cycle paths between the two clocks then failed by up to 4.8 ns:

.. code-block:: text

   u_reset_core.u_request.u_second (clk_core) to forward_wdata[0] (clk_axi)   -4.80 ns setup
   cfg_addr[4] (clk_axi to clk_core, fast corner)                              -2.45 ns hold

``flow/balance_axi.tcl`` now puts ``sg13g2_dlygate4sd3_1`` cells in series at the ``clk_axi`` root until the mean arrival of its registers reaches that of the top's ``clk_core`` registers.
Nine cells took ``clk_axi`` to a mean of 6.18 ns.
A trial on a copy of the tree, before repair, gave these crossing figures. The flow's stage then inserted the same nine cells and reached the same mean (6.184 ns); its crossing paths were not reported apart:

.. list-table::
   :header-rows: 1

   * - Path
     - Before
     - After
   * - ``clk_core`` to ``clk_axi``, setup, slow
     - -4.21 ns
     - +0.88 ns
   * - ``clk_axi`` to ``clk_core``, setup, slow
     - +6.87 ns
     - +1.25 ns
   * - ``clk_axi`` to ``clk_core``, hold, fast
     - -2.45 ns
     - -0.26 ns
   * - ``clk_core`` to ``clk_axi``, hold, fast
     - 
     - +0.12 ns

After repair in the same stage:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold buffers
   * - Without the ``clk_axi`` balance
     - -4.80 ns
     - -1,505 ns
     - +0.12 ns
     - 1,023
   * - With it
     - -2.83 ns
     - -378 ns
     - +0.05 ns
     - 377

With the balance, the worst path is ``scan_en`` into the sample FIFO registers (-2.83 ns).
That path exists only in the flow, which leaves ``scan_en`` free so that its net is buffered, and sign-off holds it by case analysis in both modes.
The worst functional paths are in the estimator, ``u_estimator.u_control.held_restart`` to ``fit_delay2[11]`` at -2.31 ns and ``state_req`` to ``state_rdata[12]`` at -2.19 ns, which were +0.13 to +0.34 ns at placement with ideal clocks.
They come from skew between the estimator's gated branch and the ungated registers, and are open.

Global route
------------

The global route of this tree went through five rounds of 30 extra iterations to remove overflow and was stopped after about 95 minutes, still not converged.
The reduction table shows the cost of the track reserve taken from the partition:

.. code-block:: text

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       439160        141542          67.77%
   Metal3     Horizontal     565300        271452          51.98%

Every layer up to TopMetal1 is blocked over the four partitions, so all top signals run in the spine, the strip and the two 26.46 um channels, and the reserve of 0.65 on Metal2 and 0.5 on Metal3 that suited the partition leaves the channels short of tracks.
The next run will take the top's own adjustments, read from the congestion map of this run. Detailed routing, GDS and the top's sign-off run were not reached in this pass.
