Kit wrappers
============

Every SRAM, clock gate and synchronizer of Highworth-CORR is reached through one of four wrapper modules.
The shared RTL instantiates only these modules, and the build reads either ``rtl/ihp/`` or ``rtl/sky130/`` for their bodies.
Both versions of a wrapper have the same ports, so the RTL outside the wrappers is identical for both kits.
The wrappers contain no flops of their own apart from the two synchronizer stages, so flop counts stay equal between the kits.

Wrapper ports
-------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
     - Function
     - Instances
   * - ``mem_256x48``
     - ``clk``, ``en``, ``we``, ``addr[7:0]``, ``wdata[47:0]``, ``rdata[47:0]``
     - Single-port memory. A write when ``en`` and ``we`` are high, a read when ``en`` is high and ``we`` low.
     - Two in each partition (``u_bank_0``, ``u_bank_1``), eight in all
   * - ``mem_256x64``
     - ``clk``, ``en``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - As ``mem_256x48``, 64 bits wide
     - Shape table and tracker history
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - Latch-based gate. ``gclk`` pulses when ``enable`` or ``test_enable`` was high while ``clk`` was low.
     - Root, channel and register gates of the partition, the estimator, tracker and result stream gates
   * - ``sync_cell``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - Two flops in series, reset asynchronously to 0
     - Reset control of each domain, and the pointer, overflow and reset crossings of the sample FIFO

Mapping to the kits
-------------------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - IHP SG13G2
     - sky130
   * - ``mem_256x48``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - Two ``sky130_sram_1kbyte_1rw1r_32x256_8``. The low macro holds bits 31:0, and bits 15:0 of the high macro hold bits 47:32 (written with ``wmask0`` = 0011).
   * - ``mem_256x64``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - Two ``sky130_sram_1kbyte_1rw1r_32x256_8``, bits 31:0 and 63:32
   * - ``clock_gate``
     - ``sg13g2_slgcp_1``
     - ``sky130_fd_sc_hd__sdlclkp_1``
   * - ``sync_cell``
     - Two ``sg13g2_dfrbpq_1``
     - Two ``sky130_fd_sc_hd__dfrtp_1``

Both clock gate cells are on the synthesis don't-use list of their kit, so a gate appears in a netlist only where a wrapper instantiates it.

Pin mapping
-----------

.. list-table::
   :header-rows: 1

   * - Wrapper pin
     - IHP SRAM pin
     - sky130 SRAM pin (both macros)
   * - ``clk``
     - ``A_CLK``
     - ``clk0``
   * - ``en``
     - ``A_MEN``
     - ``csb0`` = not ``en``
   * - ``we``
     - ``A_WEN`` = ``we``, ``A_REN`` = not ``we``
     - ``web0`` = not ``we``
   * - ``addr``
     - ``A_ADDR``
     - ``addr0``
   * - ``wdata``
     - ``A_DIN``
     - ``din0`` (bits 31:16 of the high 48-bit macro tied low)
   * - ``rdata``
     - ``A_DOUT``
     - ``dout0``
   * - tied
     - ``A_BM`` all ones, ``A_DLY`` = 1, ``A_BIST_EN``, ``A_BIST_CLK`` and every other ``A_BIST_*`` input 0
     - ``clk1`` = 0, ``csb1`` = 1, ``addr1`` = 0, ``dout1`` open, ``wmask0`` as in the table above

The IHP datasheet of each macro (section Macro Interface Signal List) recommends ``A_DLY`` tied to 1.
``A_WEN`` and ``A_REN`` are never high together, so the write-through mode of the IHP macro is not used.
Port 1 of the sky130 macro is read only and is held deselected with its clock tied low, so it never toggles.

.. list-table::
   :header-rows: 1

   * - Wrapper pin
     - ``sg13g2_slgcp_1``, ``sky130_fd_sc_hd__sdlclkp_1``
     - ``sg13g2_dfrbpq_1``, ``sky130_fd_sc_hd__dfrtp_1``
   * - ``clk``
     - ``CLK``
     - ``CLK`` of both flops
   * - ``enable``, ``d``
     - ``GATE``
     - ``D`` of the first flop
   * - ``test_enable``, ``rst_n``
     - ``SCE``
     - ``RESET_B`` of both flops
   * - ``gclk``, ``q``
     - ``GCLK``
     - ``Q`` of the second flop

The shared RTL ties ``test_enable`` to ``test_mode``, so every gated clock runs during scan shift.
The reset control ties ``rst_n`` of its ``sync_cell`` instances high, because the reset enters on ``d``.

Read timing
-----------

Read data of a memory wrapper is valid only in the cycle after the read.
A read is issued on rising edge n with ``en`` high and ``we`` low, and ``rdata`` may be captured on edge n+1 and on no other edge.
A write is taken on the rising edge as well, and a read of the same word in a later cycle returns it on both kits.

The two kits differ outside that cycle:

.. list-table::
   :header-rows: 1

   * - 
     - IHP SG13G2
     - sky130
   * - Read data
     - ``A_DOUT`` after the rising edge of the read, held until the next read
     - ``dout0`` after the falling edge that follows the read
   * - Clock to data, slow corner
     - 5.21 ns falling and 5.32 ns rising for the 256x48, and 5.10 and 5.22 ns for the 256x64, in the datasheet (1.08 V, 125 C). The Liberty model gives 5.04 to 5.57 ns over its slew and load tables.
     - 0.34 to 0.48 ns after the falling edge of ``clk0``, from a Liberty model that is typical only (1.8 V, 25 C). The reference's SDC derates it by 10% each way.
   * - Between reads
     - Output holds the last word read
     - The model drives X on ``dout0`` 1 ns after every rising edge, whether or not that edge starts an access
   * - Write
     - At the rising edge, through ``A_BM``
     - Inputs registered at the rising edge, array written at the falling edge, through ``wmask0``

A register that captured ``rdata`` on every edge would hold valid data on IHP and X on sky130 one cycle after a read, and a testbench would then pass on one kit and fail on the other.
The shared RTL therefore registers the read data next to each wrapper with a load enable from a one-bit read flag, which is the read enable delayed by one cycle.
No logic is placed between ``rdata`` and that register, because the IHP read path already uses 5.0 to 5.6 ns of the 7.35 ns period at the slow corner.

A short Verilator run of the 48-bit wrapper on each kit's model, with four writes and one read into a register loaded by the read flag, returned the written word on both kits, and the sky130 ``rdata`` no longer held it one cycle later.
The bench on both kits' netlists covers the same rule at full size (``make port-netlist``, below).

Other differences
-----------------

- The sky130 build is a synthesized reference only (``corr_top_sky130``).
  It has no floorplan, layout or sign-off of timing, and its standard cells are mapped against ``sky130_fd_sc_hd`` at ``ss_100C_1v60``.
- A sky130 memory wrapper holds two macros where IHP has one, so the reference has 20 SRAM instances against 10.
- The IHP macros carry BIST ports, which the wrappers tie off.
  The sky130 macros carry a second, read-only port, which the wrappers hold deselected.

Identical RTL outside the wrappers
----------------------------------

The rule is that every cell or macro of a kit is instantiated only inside a wrapper in ``rtl/ihp/`` or ``rtl/sky130/``, that both folders hold the same wrapper modules with the same ports and parameters, and that both kits read the same shared files in ``rtl/``.
No kit define exists.
Synthesis defines only ``SYNTHESIS``, for both kits alike.

The build applies the rule when it makes its file lists.
``scripts/rtl_files.py`` collects the modules that a top reaches, looking for a file of the module's name first in ``rtl/`` and then in ``rtl/ihp/`` or ``rtl/sky130/``, and ``flow/flow.mk`` takes the four lists (both levels, both kits) from it.
A kit cell instantiated in shared RTL would stop the other kit's synthesis at elaboration, because that kit's libraries do not define it.

``make port-rtl`` (``scripts/port_rtl.py``) checks the rule on the built syntheses:

- both design configurations of the sign-off tool list the same shared files and wrappers, and each lists the files of its kit's flow list and no others
- each of the four flow lists holds only shared files and wrappers of its kit, and both kits have the same shared files and wrapper names at each level
- each synthesis record (``synth.sum``) read its flow list and no other file, with each file unchanged since, and both kits read the same content of every shared file
- each wrapper has the same ports, widths and parameters in both folders

``make port-rtl-bad`` runs the check on a copy of the checkout in which one sky130 wrapper port is widened (``tests/cases/port_rtl_bad.patch``), and it must fail on that port.
``make port-netlist`` checks the second port result: equal flop counts in the IHP and sky130 netlists, and equal result and register-read traces, cycle for cycle, from five bench runs on each.
These checks run in ``make signoff`` and not in ``make ci``, because they need both kits synthesized.
``make port-netlist`` also runs the final IHP netlist when it is built.

One case is not caught.
A file in ``rtl/`` that took the name of a wrapper module would be found first for both kits and replace both wrappers, and since it would be shared, the check would still see equal lists.
The name of each wrapper must therefore stay unused in ``rtl/``.
