power_1: where release 1.1 draws its power
==========================================

Release 1.1 was built again from a clean checkout of ed93485 with ``make eco-gds
THREADS=8`` and its database measured with ``signoff run
signoff/mmr_frontend_eco.toml --only power -j 4`` (5 min). The figure is that of
signoff_full_7, 120.24 mW at the typical corner on the ``workload`` run
(248,948 ns of activity from the gate-level simulation of the final netlist):

.. code-block:: text

   PASS  power        8 of 8 items passed, 302 s
   figures: power_mw=120.24
   clock 42.64, sequential 54.79, combinational 13.44, macro 9.37 mW
   internal 89.18, switching 31.03, leakage 0.03 mW

``scripts/power_breakdown.py`` sums the run's ``power/instances.tsv`` by kind of
cell, by unit and by register group (a register with its bits, four ports
summed). Its clock tree count takes the tree's buffers and root muxes only, so
it reads 3 mW less than the sign-off's clock group, which also holds every
cell that drives a clock pin.

.. code-block:: text

   kind of cell        cells       mW   share
   register            13385    54.79   45.6%
   clock tree           2847    39.65   33.0%
   logic              335917    16.40   13.6%   (fill and tap cells included)
   macro                   8     9.37    7.8%
   clock gate              4     0.03    0.0%

   unit (four ports summed)        mW
   top level (tree, repair)     48.50
   readers                      21.13
   registers and counters       10.50
   receive, preemptable class    9.46
   receive, express class        8.41
   SRAMs                         9.37
   CRC                           5.97
   arbiter                       3.13

Registers and their tree draw 94 mW of the 120. A flop draws about 4.1 uW on
average, most of it at its clock pin in every cycle, loaded or not. The SRAMs
draw 9.4 mW, far less than the full-rate estimate of the plan (24 mW), because
the workload does not keep all four ports at line rate for its whole length.

Measures and expected savings
-----------------------------

Each group below loads under one enable and is gated in the RTL, one gate for
each slice of at most 8 flops. The saving expected of a group is 90% of its
measured power (the clock pin's share) for the cycles in which it does not
load. The load fractions are estimates from the workload's traffic, so the
savings are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 9 10 14 11

   * - Group (register names of 1.1)
     - Flops
     - 1.1 (mW)
     - Loads in
     - Saving (mW)
   * - statistics counters (``u_regs.count_value``)
     - 1,792
     - 9.60
     - once a frame
     - 8.6
   * - descriptor queue of each reader (``queue_next``, ``desc_vector``,
       ``desc_length`` and the rest of the head)
     - 1,152
     - 5.40
     - once a frame
     - 4.8
   * - ready beat of each reader class (``class_beat_data``)
     - 1,024
     - 4.49
     - a quarter of the words read
     - 3.6
   * - pack slices (``pack_data``)
     - 768
     - 3.36
     - one word in four
     - 2.6
   * - descriptor entries (``u_fifo.read_data``)
     - 1,224
     - 3.39
     - once a frame
     - 3.0
   * - header banks (``u_header.context_byte``)
     - 1,152
     - 3.08
     - the first five words
     - 2.6
   * - arbiter output, skid and descriptor registers
     - 422
     - 2.35
     - 60% of cycles (beats), once a frame (descriptor)
     - 1.1
   * - mPacket end records (``terminal``, ``snap_*``)
     - 520
     - 1.50
     - once an mPacket
     - 1.3
   * - write skids (``skid_*``)
     - 360
     - 1.24
     - rarely
     - 1.1
   * - CRC state of each class (``state_express``, ``state_preempt``)
     - 256
     - 0.98
     - the words of its class
     - 0.4
   * - closing and waiting records
     - 384
     - 0.80
     - once a frame
     - 0.7
   * - current-frame records of the readers
     - 160
     - 0.70
     - once a frame
     - 0.6
   * - **gated groups**
     - **9,214**
     - **36.9**
     -
     - **30.4**
   * - clock tree: the leaves serve 5,334 sinks (4,155 free flops and
       latches, 1,179 gates) instead of 13,385
     -
     - 39.65
     -
     - 8
   * - the gates' own clock pins and outputs, 1,179 at about 2.5 uW
     -
     -
     -
     - -2.9
   * - **total**
     -
     -
     -
     - **35.5**

The sum brings 120.24 mW to about 85 mW, 17 mW under the goal of 102.0 mW, so
no measure beyond the gated groups is planned: the receive pipeline between
frames and the held inputs of the CRC's partial-word terms stay as they are.
Half of the expected register saving alone (15 mW) with no gain in the tree
would still leave 3 mW to find, and the placement estimate of the gated design
decides whether the pipeline must be added.
