signoff_full_12: make signoff of release 2.2
============================================

A clean clone of commit c7131c0, the first with every RTL repair of release
2.2, in a new folder with an empty ``build/``, started at 04:05:30:

.. code-block:: text

   make build/mmr_frontend/final.gds THREADS=8

After the floorplan, the die came out at 2,916.96 x 1,833.30 um, 5.76 um wider
and 3.78 um taller than that of 2.1, so ``make power-sources`` wrote the IR
check's feed points from this build's ``3_pdn.odb`` (684 points on ``VDD``,
702 on ``VSS``) and they were committed (a6162cd) while the flow went on.
Once the GDS was written, the clone was moved to commit ca6b8d2, which adds
tests, documents and the protocol model, and the sign-off was started at
05:43:07:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record SIGNOFF_THREADS=8

The move changed design.json (a bench run was added), which synthesis reads,
so make ran synthesis again. It wrote the same netlist (synth.v
5004c790...), so no later stage was rebuilt.

Flow
----

======================== ========= ===============================================
step                     minutes   note
======================== ========= ===============================================
synthesis                2.0       75,356 cells, 12,228 tie cells, 1,155 clock
                                   gates kept, no constant net with two loads
floorplan, power grid    0.2       core 2,896.80 x 1,810.62 um, 51.93%
placement                4.3       scan stitched, both modes timed
clock trees              20.6      3,294 ``buf_1`` pads in eight passes, the last
                                   padding 27 branches; the trees' own checks
                                   pass at slow, typ and fast
global route             5.6       overflow 0, setup +0.237 ns, hold +0.060 ns
detailed route           37.4      0 violations, antenna nets 0 after three rounds
route extraction, repair 18.6      before: setup +0.092 ns, hold +0.029 ns; setup
                                   7 endpoints (2 cells upsized), 11 fanout
                                   buffers, 9 hold buffers, 24 SRAM pin buffers,
                                   3,452 nets routed again, antenna nets 0
cut repair               0.9       no pair
final database           0.1       drc markers 0, antenna nets 0, cut pairs 0,
                                   setup +0.408 ns, hold +0.052 ns
GDS                      2.5
======================== ========= ===============================================

The flow took 92 minutes to the GDS. The clock tree, the detailed route and
the repair ran beside the CI run of the tests and three simulation jobs, so
their times are long.

Sign-off
--------

.. code-block:: text

   PASS  bench        18 of 18 items passed, 58 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  slack        39 of 39 items passed, 269 s
   PASS  clocks       25 of 25 items passed, 478 s
   PASS  power        8 of 8 items passed, 1062 s
   PASS  lvs          10 of 10 items passed, 1063 s
   PASS  ir           2 of 2 items passed, 2245 s
   PASS  mutants      2 of 2 items passed, 2466 s
   PASS  rtl          7 of 7 items passed, 2588 s
   PASS  drc          3 of 3 items passed, 5418 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mmr_frontend: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The sign-off took 90 minutes, drc the last. The clone lay where the project's
lock has no counterpart, so the lock check did not apply here; ``signoff
lock`` passed in the working tree at the same commit. The goals passed with
``power_mw`` 68.01 of 76.0, ``clock_power_mw`` 23.67 of 30.0 and
``die_area_um2`` 5,347,663 of 5,371,000. Setup slack was +0.125 ns (func,
slow) and hold +0.057 ns (func, fast), with 0.408 and 0.052 ns in the flow's
own extraction. The IR check read 1.99 mV (0.17%) on ``VDD`` and 1.91 mV on
``VSS``.

Clock report
------------

The project's clock report on ``final.odb`` then failed at slow:

.. code-block:: text

   clock     corner   sinks   gated  gates  insertion   earliest     skew verdict
   core_clk  slow     6823    5583    675      2.451      1.842    0.609 FAIL

The eight earliest ``core_clk`` registers were the flops of one slice of reader
2's queue (``u_queue_next.value[143:136]``) at 1.842 to 1.844 ns. The next one
came at 2.060 ns. The tree stage had measured 0.564 ns of skew on placement
parasitics. Its eighth and last padding pass still delayed 27 branches, so the
branch was left without a pad, and the route widened the spread by 45 ps. The
sign-off's own clocks check passed, because it judges port registers against
their domain's mean arrival. The ECO stage now pads every branch whose
registers all end more than 0.5 ns before their domain's latest register
(commit ef10fa3), and the build went on from the ECO stage as
signoff_full_13. The own checks after the clock report (shift-mode clock
report, scan shift simulation, four-state check, target checks) were not run
on this database.
