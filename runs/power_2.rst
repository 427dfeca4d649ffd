power_2: the gated design after the clock tree
===============================================

The gated RTL (1,179 gates before 9,470 flops, the capture flops behind the
port-stop gates included) was taken through synthesis, floorplan, placement and
the clock tree of the gated flow (cts_gating_1, its second trial, whose tree
misses the core insertion limit by 0.21 ns), and its database was measured with
``make power-place``: the ``workload`` run of the bench, dumped from the RTL and
mapped onto the netlist, at the typical corner with placement parasitics and
propagated clocks. The same script on the clock-tree database of release 1.1
gave 129.97 mW against the sign-off's 120.24 mW; it reads the logic about 9 mW
high, because most logic nets take their activity from the timer's propagation
rather than from the dump. Both figures are estimates.

.. code-block:: text

   group            instances  internal_mw switching_mw   leakage_mw   total_mw  share
   clock_network         5144        16.89        11.45        0.003      28.35  34.9%
     tree_buffers        3960        14.68        11.34        0.002      26.03  32.0%
     root_muxes             5         0.01         0.01        0.000       0.02   0.0%
     clock_gates         1179         2.20         0.10        0.000       2.30   2.8%
   registers            13409        21.19         1.57        0.009      22.77  28.0%
   combinational        85025         6.59        14.16        0.010      20.76  25.6%
   macros                   8         9.35         0.00        0.003       9.36  11.5%
   total               103586        54.02        27.18        0.024      81.22 100.0%

   register outputs from the dump: 13391 of 13409 (99.9%)
   clock gate outputs from the dump: 1179 of 1179

.. list-table::
   :header-rows: 1

   * - Group
     - 1.1, estimate (mW)
     - 2.0, estimate (mW)
     - Change (mW)
     - Planned saving (power_1, mW)
   * - clock network (tree, root muxes, gates)
     - 42.92
     - 28.35
     - -14.57
     - -8 for the tree, +2.9 for the gates
   * - registers
     - 55.23
     - 22.77
     - -32.46
     - -30.4
   * - combinational logic
     - 22.46
     - 20.76
     - -1.70
     - not counted
   * - macros
     - 9.36
     - 9.36
     - 0
     - 0
   * - **total**
     - **129.97**
     - **81.22**
     - **-48.75**
     - **-35.5**

The registers fell by as much as planned. The tree fell by more, because the
leaves that remain serve 5,334 sinks instead of 13,385, and the gates drew
2.30 mW, less than the 2.9 mW allowed. Taken at the 1.1 script's bias, the gated
design would read about 72 mW at sign-off, 30 mW under the goal of 102.0 mW;
that figure is an estimate and stands until the sign-off's power check has run
on a routed 2.0 database, which has not happened yet. No measure beyond the
gated groups is needed for the goal.
