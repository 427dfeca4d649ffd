signoff_full_6: make signoff from a clean checkout, the run of record
=====================================================================

A clean clone of commit 5e1d3a4 in a new folder with an empty ``build/`` and the
specification's lock in the folder above it, started at 20:21:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

with the Makefile's defaults (eight threads, fourteen for the detailed route and
the repair on extracted parasitics). The machine ran nothing else until the
flow had written the GDS. The sign-off command then ran in the same make,
beside the release run of the same build (runs/release_1.rst) and, from 00:07,
a CI run of a clean clone.

======================== ========= ===============================================
step                     minutes   note
======================== ========= ===============================================
synthesis                2.5
floorplan, power grid    0.5
placement                8.6       scan stitched, both modes timed
clock trees              14.9      the trees' own checks pass at slow, typ, fast
global route             10.7      overflow 0, setup +0.061 ns, hold +0.061 ns in
                                   both modes
detailed route           65.5      four routes, antenna nets 45, 6, 2, then 0
route extraction         3.2       setup +0.390 ns, hold +0.024 ns
repair, extracted        30.9      1 hold buffer, 6 fanout buffers, 3,332 nets
                                   routed again, antenna nets 5, 1, then 0
cut repair               14.8      1 pair of Via1 cuts, 2 nets routed again, 0 left
final and GDS            3.2       drc markers 0, antenna nets 0, cut pairs 0,
                                   setup +0.366 ns, hold +0.064 ns on the flow's
                                   extraction
``signoff run``          163       22:56 to 01:39, drc 9,765 s the last to end
own checks               8         clock report, scan shift, four-state, targets
======================== ========= ===============================================

The flow took 2 h 35 min from 20:21:07 to 22:56:20, and the whole make 5 h 26
min, ending at 01:47:25 with status 0. Up to the repair on
extracted parasitics it repeated signoff_full_5 exactly: the same clock tree
figures, global-route slack, antenna rounds and repair counts, at the same
thread counts. The detailed route took 65.5 minutes against 82 in
signoff_full_5, which shared the machine with trials. The cut repair found the
same pair as in signoff_full_5 and cleared it in its first round:

.. code-block:: text

   cut pairs before: 1
     Via1 _04364_ _04352_ 554.34 1778.625
   round 1: nets routed again 2
   cut pairs after round 1: 0
   antenna nets: 0

Most of the stage's 14.8 minutes is the router's pin access and guide reading
for the whole design (6.4 minutes of pin access alone) before the two nets are
routed.

Verdict
-------

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1718 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 9765 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmr_frontend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The design is signed off. The figures written to runs/signoff.csv equal the
committed ones of signoff_full_5 in every digit, so the file did not change.
The drc check ran the kit's extra rules as well, which the release bars leave
out.

=========== ======================================================================
check       result
=========== ======================================================================
lock        pass
design      pass
bench       pass, 16 of 16 items
size        pass
coverage    pass (lines 99.05%, branches 98.38%)
mutants     pass (29 of 30, 18 of 20 in control)
gatesim     pass
equiv       pass
rtl         pass
structure   pass
crossings   pass
placement   pass
macros      pass
grid        pass
routing     pass
antenna     pass
power       pass (120.2 mW)
ir          pass (2.12 mV, 0.18%)
drc         pass, 9,765 s, the kit's extra rules included
lvs         pass, 0 opens, 0 shorts, the SRAMs as the kit's black boxes
corners     pass
parasitics  pass
slack       pass
clocks      pass
electrical  pass
sdc         pass
constrained pass
exceptions  pass
goals       pass (drain 371 cycles, express latency 107.2 ns, die 5.5244 mm2)
=========== ======================================================================

Worst slack, ns (extracted by sign-off):

====== ====================== ====================== ======================
mode   slow setup / hold      typ setup / hold       fast setup / hold
====== ====================== ====================== ======================
func   +0.165 / +0.204        +1.623 / +0.132        +2.402 / +0.062
shift  +4.952 / +0.211        +6.100 / +0.114        +6.745 / +0.047
====== ====================== ====================== ======================

The project's own checks, run by the same make on ``final.odb``, all pass:

.. code-block:: text

   core_clk  slow     6823      2.239      1.752    0.487 pass    8 at 1.942 to 2.169
   rx_clk3   slow     1620      1.955      1.770    0.185 pass    2 at 1.900 to 1.955
   clock slew 0.121 ns at g_port[0].u_reader.class_path[1].capture_data[9]$_DFF_P_/CLK pass
   clock slew 0.085 ns at g_port[2].u_sram_e.u_macro/B_CLK pass
   scan-sim: PASS
   0 unknown control outputs
   xcheck: PASS
   targets: PASS stop and restart run: 26719 core cycles, BENCH PASS
   targets-check: PASS

* clock report: every domain within 2.7 ns and 0.6 ns, worst ``core_clk``
  with 2.239 ns insertion and 0.487 ns skew at slow (1.142 and 0.359 at fast);
  every ``B_CLK`` ahead of its earliest capture flop at slow, typical and fast,
  every capture flop on its spine, clock slew 85 ps worst at typical, no tree
  net over a fanout of 8.
* scan shift simulation: eight chains (1,670 and 7 x 1,671 flops), 1,735 bits
  each arrived intact.
* four-state check: 0 unknown control outputs.
* target checks: core 1.5994:1, starting utilization 51.99%, 582 pins on the
  north edge in order, stop/restart in 26,719 cycles with 20 stops a port.

Against signoff_full_5
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff_full_5 (ccc42f8)
     - signoff_full_6 (5e1d3a4)
   * - lvs
     - 1 short, two Via1 cuts of different nets at 0.22 um that the extraction joins
     - pass
   * - drc
     - pass, 12,792 s
     - pass, 9,765 s
   * - hold, func, slow / typ / fast
     - +0.204 / +0.132 / +0.062 ns
     - the same
   * - hold, shift, slow / typ / fast
     - +0.211 / +0.114 / +0.047 ns
     - the same
   * - setup, worst
     - +0.165 ns
     - the same
   * - verdict
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 29 passed
   * - make signoff
     - about 6 h 33 min in sequence (flow 2 h 47 min), sign-off run by hand
     - 5 h 26 min in one make (flow 2 h 35 min)

The make came in under the 5.5 h aimed at. The flow had the machine to itself
(detailed route 65.5 minutes against 82), and the drc check, whose extra rules
run one KLayout process each, took 9,765 s against 12,792 s. It stays the
longest part of the sign-off run.
