Trial synthesis and the channel count
=====================================

We synthesized ``corr_partition`` on the IHP slow library (1.08 V, 125 C) with Yosys and ABC at a 7,350 ps delay target, the SRAMs as black boxes and no buffers inserted, for each accepted channel count.
The count includes the two SRAM macros and the clock gates.

.. list-table::
   :header-rows: 1

   * - ``CHANNELS``
     - Cells
     - Flops
     - Clock gates
   * - 5
     - 18,885
     - 7,737
     - 41
   * - 6
     - 22,515
     - 9,241
     - 49
   * - 7
     - 26,135
     - 10,745
     - 57

Every channel holds 1,505 flops (552 accumulator, 552 dump register, 170 in the NCOs and the code generator, 89 in the tap line, 125 channel registers, 10 fan-out copies and 7 control), and the partition adds 223 of its own.
The flop count is on the plan's estimate.
The other cells are not. A channel takes about 3,600 cells against the 1,370 that the plan allowed, about 1,000 of them in its six 22-bit saturating adders.

Before this count we removed about 4,500 cells at six channels (27,103 to 22,515).
The accumulator ring is clocked only in its four bank cycles, the dump registers are read out by shifting instead of through a mux, and the mixer is built from shifts.
We found no further cut of that size that keeps every function.

Decision
--------

``CHANNELS`` = 5 comes nearest the 16,500-cell target, so the partition holds five channels and the block tracks 20 channels (ten satellites with a second window each).
The parameter defaults to 5 in ``corr_partition``, and ``corr_top`` instantiates the partitions without an override.

The same partition synthesized on sky130 has exactly the same 9,241 flops at six channels, so the flop count does not depend on the kit.

The project flow's own synthesis (``flow/synth.tcl``, which keeps equal registers apart and maps adders for speed) gives more cells than this trial script, and its figures are the ones in the runs table.

Count after floorplan
---------------------

The project flow at five channels (commit ac9449f) gives 24,012 cells after synthesis, 23,000 of them other than buffers, with 7,747 flops and 2 tie cells.
The floorplan stage removes the synthesis buffers and adds no tie cells, because every flop has its reset in the RTL:

::

    after floorplan: 23000 cells, 2 ties, 0 buffers, 7747 flops

(counted from ``build/flow/corr_partition/floorplan.odb`` with an OpenROAD query of the instances by master).
