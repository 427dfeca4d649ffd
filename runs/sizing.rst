Sizing of DESC_DEPTH
====================

The first full synthesis counted far more logic cells than the planned 32,000,
so ``DESC_DEPTH`` was set to the value that comes nearest the plan. Each depth
was synthesized with the flow's own script (flow/synth.tcl, slow Liberty,
delay-driven ABC script) and counted by flow/synth_report.tcl, which leaves out
buffers, ties and macros as the size check does. The RTL was that of commit
d8a1745.

.. list-table::
   :header-rows: 1

   * - ``DESC_DEPTH``
     - Logic cells
     - Flops
     - Cell area (um2)
     - Each receive port (cells / flops)
   * - 2
     - 86,923
     - 13,379
     - 1,314,707
     - 12,400 / 1,614
   * - 4
     - 94,352
     - 14,635
     - 1,425,465
     - 14,270 / 1,922
   * - 8
     - 109,371
     - 17,091
     - 1,635,596
     - 17,960 / 2,536

``DESC_DEPTH`` = 2 is the nearest, and the design is built at that depth. It is
still 2.7 times the planned count, far more than 15% off. By unit at depth 2:
four receive ports of about 12,400 cells each (1,614 flops, of which the two
descriptor FIFOs hold 310), four readers of about 5,150 cells (1,100 flops),
the registers and counters (13,128 cells and 1,965 flops for 56 counters of 32
bits and their read path), the output arbiter (3,340 cells) and the AXI slave
(306 cells). The flop count alone (13,379) is 1.7 times the 7,800 of the plan,
and the delay-driven mapping adds about 1.3 cells for each cell that an
area-driven mapping would give. No function was cut and nothing was added to
reach a size.
