power_3: power of release 2.0 against release 1.1 at sign-off
=============================================================

Both figures are the sign-off's ``power`` check: typical corner, extracted
parasitics, the activity of the ``workload`` run from the gate-level simulation
of the final netlist (248,948 ns). Release 1.1 is the rebuild of power_1 (equal
to signoff_full_7). Release 2.0 is the database of signoff_eco_5, whose
``final.odb`` equals that of the clean build of signoff_full_9:

.. code-block:: text

   PASS  power        8 of 8 items passed, 656 s
   total 83.22 mW over 323982 instances (internal 59.41, switching 23.79, leakage 0.025)

The goal of the specification is 102.0 mW, so 2.0 is 18.8 mW under it and
37.0 mW (30.8%) under 1.1.

By group
--------

The groups are the sign-off's own figures (``clock_power_mw``,
``sequential_power_mw``, ``combinational_power_mw``, ``macro_power_mw`` in its
report), for 1.1 from power_1:

=============================== ========== ========== ==========
group                            1.1 (mW)   2.0 (mW)   change
=============================== ========== ========== ==========
clock network                    42.64      38.68      -3.96
registers (sequential)           54.79      22.90      -31.89
combinational logic              13.44      12.27      -1.17
macros                           9.37       9.37       0.00
total                            120.24     83.22      -37.02
=============================== ========== ========== ==========

``scripts/power_breakdown.py`` sums ``power/instances.tsv`` of each run by
kind of cell and by unit. It now counts the cells that flow/cts.tcl adds around
the gates and spines (trim, leaf-drive, capture and delay buffers) as clock
tree; taken again with that rule, its clock network of 1.1 (42.56 mW) comes
within 0.1 mW of the sign-off's clock group.

In 2.0 the clock network is the tree's buffers (36.32 mW in 6,385 cells) and
the 1,179 gates (2.27 mW). Of the tree, 14.57 mW is drawn by 3,677
``clock_trim`` buffers, which the tree stage puts where a branch would arrive
early, so that its sinks come in with the latest: 397 of them drive a gate, 925
ungated flops, 4 a lockup latch, and 2,351 drive further buffers, since a long
delay is a chain of them. The plan expected about 8 mW less in the tree; the
gates took the gated flops' pins off the tree, but the trim buffers took most
of that back. A tree that balances the gated and the free branches with fewer
delay cells is where more power can be found.

By unit
-------

========================================= ========== ==========
unit (four ports summed)                   1.1 (mW)   2.0 (mW)
========================================= ========== ==========
top level (tree, repair, ties)             48.50      41.45
readers                                    21.13      10.12
registers and counters (``u_regs``)        10.50      1.33
receive, preemptable class                 9.46       5.14
receive, express class                     8.41       3.95
SRAMs                                      9.37       9.37
CRC                                        5.97       5.60
arbiter                                    3.13       2.44
========================================= ========== ==========

The counters (1,792 flops, 9.60 mW in 1.1) now draw 0.42 mW in their gates and
0.01 mW in their flops, since each counter's gates open only on its event. The
readers keep the capture flops at the SRAM outputs ungated (1.58 mW), as the
plan requires, and their ready and pack slices draw 0.93 and 0.82 mW in their
flops and 0.35 and 0.26 mW in their gates, against 4.49 and 3.36 mW in 1.1.

What was not measured
---------------------

The activity comes from a simulation without cell delays, so glitch power is
left out, as the sign-off notes. Power was measured at typical only, the
corner that the specification's goal names. The plan's list of measures
(power_1) was not measured one by one: the figures above are the sum of all of
them.
