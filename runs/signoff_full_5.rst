signoff_full_5: make signoff from a clean checkout, the run of record
=====================================================================

A clean clone of commit ccc42f8 in a new folder with an empty ``build/`` and the
specification's lock in the folder above it, started at 12:25:

.. code-block:: text

   make signoff SIGNOFF_ARGS="--record --release"

with the Makefile's defaults (eight threads, fourteen for the detailed route and
the repair on extracted parasitics). The flow ran to the GDS, and the sign-off
command then stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The two options cannot be combined, so the release bars were never applied. The
make went on with the project's own checks, and the sign-off command was then
run by hand in the same folder with the Makefile's arguments and ``--record``
alone, at 15:17:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml -j 8 --record --out build/signoff-full

A second sign-off run with ``--release`` in a copy of the same build, started
beside it at six threads, was stopped after its lvs check had failed in the
same way (below); it judged nothing that the record run did not.

======================== ========= ===============================================
step                     minutes   note
======================== ========= ===============================================
synthesis                2.5
floorplan, power grid    0.3
placement                8.5       scan stitched, both modes timed
clock trees              16        the trees' own checks pass at slow, typ, fast
global route             14.5      overflow 0, 75 buffers at SRAM pins,
                                   setup +0.061 ns, hold +0.061 ns in both modes
detailed route           82        four routes, antenna nets 45, 6, 2, then 0
route extraction         3         setup +0.390 ns, hold +0.024 ns
repair, extracted        36.5      1 hold buffer, 6 fanout buffers, 3,332 nets
                                   routed again, antenna nets 5, 1, then 0
final and GDS            3         drc markers 0, antenna nets 0, setup +0.366 ns,
                                   hold +0.064 ns on the flow's extraction
own checks               12        clock report, scan shift, four-state, targets
``signoff run``          213.5     by hand, see above; drc 12,792 s
======================== ========= ===============================================

The flow took 2 h 47 min, an hour more than signoff_full_4's: the detailed
route took 82 minutes against 63 and the repair stage, new in this run, 40
with its extraction. With the sign-off run (3 h 34 min, from 15:17 to 18:51, sharing the
machine with the trials below) and the own checks, ``make signoff`` takes
about 6 h 33 min in sequence, over the 5.5 h aimed at.

Verdict
-------

``SIGNOFF FAIL mmr_frontend (not signed off): 28 passed; failed: lvs; not applicable: frozen, rebuilt, levels, faults, record``. The record check wrote its figures to runs/signoff.csv.

=========== ======================================================================
check       result
=========== ======================================================================
lock        pass
design      pass
bench       pass, 16 of 16 items
size        pass
coverage    pass (lines 99.1%, branches 98.4%)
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
drc         pass, 12,792 s
lvs         fail, 1 short, the SRAMs as the kit's black boxes
corners     pass
parasitics  pass
slack       pass
clocks      pass
electrical  pass
sdc         pass
constrained pass
exceptions  pass
goals       pass (drain 371 cycles, express latency 107.2 ns)
=========== ======================================================================

Worst slack, ns (extracted by sign-off):

====== ====================== ====================== ======================
mode   slow setup / hold      typ setup / hold       fast setup / hold
====== ====================== ====================== ======================
func   +0.165 / +0.204        +1.623 / +0.132        +2.402 / +0.062
shift  +4.952 / +0.211        +6.100 / +0.114        +6.745 / +0.047
====== ====================== ====================== ======================

The one failing item:

.. code-block:: text

   FAIL  lvs          9 of 10 items passed, 2453 s
           fail shorts: 1 shorts: _04364_ [g_port[0].u_rx.u_align._195_/B (521.76, 1782.27)]
                with _04352_ [g_port[0].u_rx.u_align._392_/C (554.16, 1778.49)]

The project's own checks, run by the same make on ``final.odb``, all pass:

* clock report: every domain within 2.7 ns and 0.6 ns, worst ``core_clk`` with
  2.239 ns insertion and 0.487 ns skew at slow (1.142 and 0.359 at fast);
  every ``B_CLK`` ahead of its earliest capture flop, every capture flop on its
  spine, clock slew 85 ps worst at typical, no tree net over a fanout of 8.
* scan shift simulation: eight chains (1,670 and 7 x 1,671 flops), 1,735 bits
  each arrived intact.
* four-state check: 0 unknown control outputs.
* target checks: core 1.5994:1, starting utilization 51.99%, 582 pins on the
  north edge in order, stop/restart in 26,719 cycles with 20 stops a port.

The short
---------

The two nets meet at ``g_port[0].u_rx.u_align._392_``, a ``sg13g2_nor3_1``
placed flipped at (552.96, 1776.60): ``_04364_`` on its pin B and ``_04352_``
on pin C. The router reached both pins with a Via1 off their centres, towards
each other, and left the two cuts 0.22 um apart, the kit's minimum Via1 spacing:

.. code-block:: text

   - _04364_ ... NEW Metal1 ( 554435 1778720 ) Via1_YY
   - _04352_ ... NEW Metal1 ( 554845 1778720 ) Via1_YY

   Via1 cuts in the GDS:  (554.34,1778.625;554.53,1778.815)  (554.75,1778.625;554.94,1778.815)

No metal of the two nets touches in the GDS, and the router's own check found
no marker. The sign-off's extraction reads Via1 through the kit's input rules
for its extractor:

.. code-block:: text

   layer m2c VIA1
    and-not EDGESEAL
    grow 5
    grow 105
    shrink 105
    shrink 95
    grow 95

Each cut grows by 0.005 um, and the closing of 0.105 um that follows joins
cuts up to 0.21 um apart after that growth, so that a via array becomes one
contact. Two cuts 0.22 um apart thus become one contact, and the two nets one
node. Via2 to Via4 have the same rule, and TopVia1 joins cuts up to 0.42 um
apart, its minimum spacing. A search of every cut of the final database for
cuts of different nets within these reaches (``merged_cut_pairs`` in
flow/backend_common.tcl) found this pair and no other among 1,269,423 cuts;
signoff_full_4's database, whose lvs passed, has none.

The fix and its trial
---------------------

The layout is legal, but a check that joins two nets cannot pass it, and the
cure costs the design nothing. A new stage, ``flow/cut_repair.tcl``, finds
every pair and routes both nets again before the final database, which
``flow/final.tcl`` refuses with a pair in it. The trial cuts_1 ran the stage's
first round on this run's repaired database (``6_3_eco.odb``), by hand from a
copy of the flow at commit edec686, and then ``flow/final.tcl`` and the GDS:

.. code-block:: text

   cut pairs before: 1
     Via1 _04364_ _04352_ 554.34 1778.625
   round 1: nets routed again 2
   cut pairs after round 1: 0
   antenna nets: 0

   drc_markers 0
   antenna_nets 0
   cut_pairs 0
   setup 0.366 ns, hold 0.064 ns

The partial run signoff_cuts_1 on that database, from the same copy:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml --only lvs,routing,antenna,slack,electrical,clocks -j 6 --out build/signoff-cutfix

   PASS  antenna      1 of 1 items passed, 190 s
   PASS  electrical   19 of 19 items passed, 427 s
   PASS  slack        39 of 39 items passed, 435 s
   PASS  clocks       25 of 25 items passed, 898 s
   PASS  routing      6 of 6 items passed, 1012 s
   PASS  lvs          10 of 10 items passed, 1863 s
   SIGNOFF PARTIAL mmr_frontend (not signed off): 6 passed; not run: lock, design, bench, ...

Its worst slacks equal signoff_full_5's to the picosecond (setup +0.165 ns,
hold +0.047 ns), since only the two nets changed. drc was not run on this
database.

Commit edec686 also raised the router's cut spacing to 0.23 um (TopVia1 0.43
um) in every routing session, to keep such pairs from arising. Two trials
showed no effect: a detailed route from this run's global routes with it
(route_10, stopped after two iterations) had the same marker counts as this
run's (33,183 and 7,825), and a new route of the pair's two nets without it
came out exactly as in cuts_1, both vias on their pins' centres 0.48 um apart.
The setting was therefore taken out again. A second round for a pair that
comes back was tried as well (around_1, on ``6_3_eco.odb``): the first net
routed again with a blockage on the cut layer over the other net's cut, 0.23 um
wider on each side. It left no pair, but the blockage also covered the other
net's pin, and the router ended with two markers against it (Cut Short with the
obstruction on Via1), so that round is not in the flow either. A pair that the
first round leaves stops the flow.

Against signoff_full_4
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - signoff_full_4 (b5174f2)
     - signoff_full_5 (ccc42f8)
   * - hold, func, slow / typ / fast
     - +0.239 / +0.062 / -0.028 ns
     - +0.204 / +0.132 / +0.062 ns
   * - hold, shift, slow / typ / fast
     - +0.208 / +0.068 / -0.031 ns
     - +0.211 / +0.114 / +0.047 ns
   * - setup, worst
     - +0.167 ns
     - +0.165 ns
   * - slew at SRAM pins
     - 4 pins, worst 0.6875 ns on 0.5952
     - pass
   * - antenna
     - 0 nets (failed on its stale pending row)
     - pass
   * - lvs
     - pass
     - 1 short, two Via1 cuts of different nets at 0.22 um
   * - drc
     - pass
     - pass
   * - make signoff
     - 4 h 58 min (flow 1 h 43 min)
     - about 6 h 33 min in sequence (flow 2 h 47 min)
