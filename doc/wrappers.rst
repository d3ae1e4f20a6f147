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
   * - ``mem_256x48``
     - ``clk``, ``en``, ``we``, ``addr[7:0]``, ``wdata[47:0]``, ``rdata[47:0]``
     - Single-port memory. A write when ``en`` and ``we`` are high, a read when ``en`` is high and ``we`` low.
   * - ``mem_256x64``
     - ``clk``, ``en``, ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``
     - As ``mem_256x48``, 64 bits wide
   * - ``clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gclk``
     - Latch-based gate. ``gclk`` pulses when ``enable`` or ``test_enable`` was high while ``clk`` was low.
   * - ``sync_cell``
     - ``clk``, ``rst_n``, ``d``, ``q``
     - Two flops in series, reset asynchronously to 0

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
     - ``din0``
   * - ``rdata``
     - ``A_DOUT``
     - ``dout0``
   * - tied
     - ``A_BM`` all ones, ``A_DLY`` = 1, ``A_BIST_EN``, ``A_BIST_CLK`` and every other ``A_BIST_*`` input 0
     - ``clk1`` = 0, ``csb1`` = 1, ``addr1`` = 0, ``dout1`` open, ``wmask0`` as in the table above

The IHP datasheet recommends ``A_DLY`` tied high.
``A_WEN`` and ``A_REN`` are never high together, so the write-through mode of the IHP macro is not used.
Port 1 of the sky130 macro is read only and is held deselected with its clock tied low, so it never toggles.

The clock gates connect ``clk`` to ``CLK``, ``enable`` to ``GATE``, ``test_enable`` to ``SCE`` and ``gclk`` to ``GCLK`` in both kits.
The shared RTL ties ``test_enable`` to ``test_mode``, so every gated clock runs during scan shift.
The synchronizer flops connect ``clk`` to ``CLK`` and ``rst_n`` to ``RESET_B``.

Read timing
-----------

Read data of a memory wrapper is valid only in the cycle after the read.
A read is issued on rising edge n with ``en`` high and ``we`` low, and ``rdata`` may be captured on edge n+1 and on no other edge.

The two kit models differ outside that cycle:

- The IHP macro drives ``A_DOUT`` 5.1 to 5.3 ns after the rising edge at the slow corner (datasheet figures) and holds it until the next read.
- The sky130 macro registers its inputs on the rising edge and drives ``dout0`` after the falling edge. Its model drives X on ``dout0`` shortly after every following rising edge, whether or not that edge starts an access.

A register that captured ``rdata`` on every edge would hold valid data on IHP and X on sky130 one cycle after a read, and a testbench would then pass on one kit and fail on the other.
The shared RTL therefore registers the read data next to each wrapper with a load enable from a one-bit read flag, which is the read enable delayed by one cycle.
No logic is placed between ``rdata`` and that register, because the IHP read path already uses 5.3 to 5.5 ns of the 7.35 ns period at the slow corner.

We simulated both versions of the memory wrappers together with the kit models, writing four words and reading one back into a register loaded by the read flag.
Both returned the written data, and the sky130 ``rdata`` no longer held the word one cycle later.
