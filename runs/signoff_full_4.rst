signoff_full_4: make signoff from a clean checkout, the run of record
=====================================================================

A clean clone of commit b5174f2 in a new folder with an empty ``build/`` and
the specification's lock in the folder above it:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

with the Makefile's defaults (eight threads, fourteen for the detailed route).
It ran from 06:10 to 11:08, 4 h 58 min in all.

======================== ========= ===============================================
step                     minutes   note
======================== ========= ===============================================
synthesis                2
floorplan, power grid    0.5
placement                8.5       scan stitched, both modes timed
clock trees              15.5      the trees' own checks pass at slow, typ, fast
global route             10.5      overflow 0, setup +0.060 ns, hold +0.061 ns
detailed route           63        four routes, antenna nets 44, 2, 1, then 0
final and GDS            2.5       drc markers 0, antenna nets 0
``signoff run``          about 180 drc alone 10,807 s, beside the runs below
own checks               about 15  clock report, scan shift, four-state, targets
======================== ========= ===============================================

The sign-off run shared the machine with eco_3 (six threads), route_9 (four,
then seven) and a CI check, so its time is an upper figure.

Verdict: ``SIGNOFF FAIL mmr_frontend (not signed off): 26 passed; failed:
antenna; open: slack, electrical; not applicable: frozen, rebuilt, levels,
faults, record``. The record check wrote its 15 figures to runs/signoff.csv.

=========== ======================================================================
check       result
=========== ======================================================================
lock        pass
design      pass
bench       pass, 16 of 16 items
size        pass
coverage    pass
mutants     pass
gatesim     pass
equiv       pass
rtl         pass
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
power       pass (120.2 mW)
ir          pass
lvs         pass, the SRAMs as the kit's black boxes
drc         pass, 10,807 s
parasitics  pass
corners     pass
sdc         pass
constrained pass
exceptions  pass
clocks      pass
routing     pass
goals       pass (drain 371 cycles, express latency 107.2 ns)
antenna     fail on its pending row only: no net breaks a rule, so the row must go
electrical  open, 4 SRAM address pins over their slew limit at slow, both modes, worst
            g_port[3].u_sram_e.u_macro/B_ADDR[5] 0.6875 ns (at most 0.5952)
slack       open, hold only: -0.028 ns (func) and -0.031 ns (shift) at fast, 1 endpoint
=========== ======================================================================

Worst slack, ns (extracted by sign-off):

====== ====================== ====================== ======================
mode   slow setup / hold      typ setup / hold       fast setup / hold
====== ====================== ====================== ======================
func   +0.167 / +0.239        +1.632 / +0.062        +2.416 / -0.028
shift  +4.966 / +0.208        +6.120 / +0.068        +6.752 / -0.031
====== ====================== ====================== ======================

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.028343 ns (at least 0), scan_in[3] to
        g_port[1].u_reader.class_path[1].capture_data[15]$_DFF_P_/SCD; 1 of 26854 endpoints miss
   fail slew/func/slow_1p08V_125C: 4 pins over; worst g_port[3].u_sram_e.u_macro/B_ADDR[5]
        0.6875 ns (at most 0.5952), g_port[0].u_sram_e.u_macro/B_ADDR[0] 0.6847 ns (at most 0.5952)

The project's own checks, run by the same make on ``final.odb``, all pass:

* clock report: every domain within 2.7 ns and 0.6 ns, worst ``core_clk`` with
  2.234 ns insertion and 0.493 ns skew at slow (1.145 and 0.364 at fast);
  every ``B_CLK`` ahead of its earliest capture flop, every capture flop on its
  spine, clock slew 88 ps worst at typical, no tree net over a fanout of 8.
* scan shift simulation: eight chains (1,670 and 7 x 1,671 flops), 1,735 bits
  each arrived intact.
* four-state check: 0 unknown control outputs.
* target checks: core 1.5994:1, starting utilization 51.99%, 582 pins on the
  north edge in order, stop/restart in 26,719 cycles with 20 stops a port.

The make ended with an error, as it must while the command fails.

Against signoff_full_3
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff_full_3 (80718d8)
     - signoff_full_4 (b5174f2)
   * - clock tree structure
     - 191 ps clock slew at typical; B_CLK of P2 0.20 ns after a capture flop;
       a tree fanout of 16
     - all pass
   * - capacitance
     - 370 and 360 fF (at most 300)
     - pass
   * - hold, func, slow / typ / fast
     - -0.214 / -0.086 / -0.097 ns
     - +0.239 / +0.062 / -0.028 ns
   * - hold, shift, slow / typ / fast
     - -0.330 / -0.216 / -0.182 ns
     - +0.208 / +0.068 / -0.031 ns
   * - setup, worst
     - +0.035 ns
     - +0.167 ns
   * - antenna nets
     - 42, worst ratio 287
     - 0
   * - slew
     - pass
     - 4 SRAM address pins, worst 0.6875 ns
   * - make signoff
     - 5 h 12 min (flow 1 h 48 min)
     - 4 h 58 min (flow 1 h 43 min)

Causes and what followed
------------------------

Each slew miss is a hold delay cell driving the wire to an SRAM address pin
from about 230 um away. The hold miss is the first flop of scan chain 3, a
capture flop that takes ``scan_in[3]``. route_9 and eco_3 hold the diagnosis
and the fixes. signoff_route_9 and signoff_eco_4 show both classes met on a new route of this
run's trees, and a complete ``make signoff`` with those fixes is still to be
run.
