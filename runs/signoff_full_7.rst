signoff_full_7: make signoff of release 1.1 from a clean checkout
=================================================================

A clean clone of commit 27cf0ff in a new folder with an empty ``build/``,
started at 11:42:04:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record

with the Makefile's defaults (eight threads for the flow and the ECO, seven for
each of the two sign-off runs side by side). The folder above the clone held
no copy of the specification's lock, so the ``lock`` check of this make was
N/A; it passed in a run of ``signoff run signoff/mmr_frontend.toml --only lock``
in the same clone once the lock was in place, and in release_2.

======================== ========= ===============================================
step                     minutes   note
======================== ========= ===============================================
synthesis                1.2       synth.v 38cd4f81..., as signoff_full_6
floorplan, power grid    0.6
placement                4.2       scan stitched, both modes timed
clock trees              7.7       the trees' own checks pass at slow, typ, fast
global route             5.2       overflow 0, setup +0.061 ns, hold +0.061 ns in
                                   both modes, 75 buffers at SRAM pins
detailed route           28.1
route extraction         1.9       setup +0.390 ns, hold +0.024 ns, 1 cut pair
repair, extracted        12.9      3,332 nets routed again, antenna nets 5, 1, 0
cut repair               6.9
final and GDS            2.6       drc markers 0, antenna nets 0, cut pairs 0,
                                   setup +0.366 ns, hold +0.064 ns
ECO of release 1.1       11.4      16 gates, drc markers 0 (runs/eco_cut_1.rst)
``signoff run`` 1.0      79.5      13:05 to 14:24:35, drc 4,723 s the last to end
``signoff run`` 1.1      87.0      15:59:24 to 17:26:23 alone, ten threads,
                                   drc 5,204 s the last to end
own checks, both         13.3      clock reports of both modes, scan shift,
                                   four-state, targets, on each database
======================== ========= ===============================================

The 1.0 flow ran from 11:42:04 to 12:53:03, 71 minutes, against 2 h 35 min in
signoff_full_6 on the same machine type. Its ``final.odb`` has the SHA-256 of
signoff_full_6's (3acfe34...), so this make rebuilt the 1.0 database exactly.
An earlier rebuild of 2d6f946 in the work on this release had differed from the
first iteration of the detailed route (33,294 markers against 33,183) and ended
with +0.070 ns of func setup at slow; it had been run beside other jobs, and the
cause was not traced. This run is the one of record.

The two sign-off runs started side by side at 13:05. While they ran, a run of
the release bars was started beside them in another clone, and the machine ran
out of memory: the kernel killed the 1.1 sign-off run (``signoff run
signoff/mmr_frontend_eco.toml``) after its ``power`` check, so the make ended
with status 2 at 14:37:55 after the 1.0 run and every own check had passed. The
1.1 sign-off run was then started again on the same build, in the same clone,
with the same arguments and ten threads, from 15:59:24:

.. code-block:: text

   signoff run signoff/mmr_frontend_eco.toml -j 10 --record --out build/signoff-eco

Without the memory fault the make would have taken about 3 h 5 min (the two
sign-off runs end within minutes of each other, as in this run's first part).

Verdicts
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4723 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmr_frontend: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1011 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 5204 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mmr_frontend_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The rerun of the 1.1 configuration had the lock beside it, and its ``lock``
check passed. Its ``frozen`` check found 0 changes to ports, pins, pin order,
outline, placement and clock tree against the 1.0 ``final.odb``; its goals are
met: 16 cells added (at most 16), 0 removed, 0 moved, 82 nets rerouted (at most
150), drain 371 cycles, express latency 107.2 ns, die 5.5244 mm2. ``equiv``
compares the ECO's netlist with the synthesis of the corrected RTL and ``rtl``
with the corrected RTL, and both pass; mutants 29 of 30 and 19 of 20 in
control, coverage 99.05% of lines and 98.61% of branches of the corrected RTL.
The drc check ran the kit's extra rules, which the release bars leave out.

The figures that the 1.0 run wrote to runs/signoff.csv equal signoff_full_6's in
every digit (setup +0.16483 ns, hold +0.046932 ns), so the file's row for
``mmr_frontend`` did not change. The 1.1 run wrote the first row for
``mmr_frontend_eco``.

Worst slack, ns, extracted by sign-off, setup side including recovery:

====== ====================== ====================== ======================
mode   slow setup / hold      typ setup / hold       fast setup / hold
====== ====================== ====================== ======================
1.0
func   +0.165 / +0.204        +1.623 / +0.132        +2.402 / +0.062
shift  +4.952 / +0.211        +6.100 / +0.114        +6.745 / +0.047
1.1
func   +0.165 / +0.204        +1.623 / +0.132        +2.402 / +0.062
shift  +4.952 / +0.211        +6.100 / +0.113        +6.743 / +0.045
====== ====================== ====================== ======================

The worst paths of each mode and corner of 1.1 are in runs/eco_cut_1.rst. For 1.0,
``make worst-paths SIGNOFF_OUT=build/signoff-full`` gives the same start and
end points at slow and fast, with shift fast hold at +0.0469 ns.

Own checks
----------

Every own check passed on both databases:

.. code-block:: text

   == own checks, release 1.0
   core_clk  slow     6823      2.239      1.752    0.487 pass    8 at 1.942 to 2.169
   tree nets 2549, over a fanout of 8: none pass
   axi_clk   slow       98      2.618      2.605    0.013    0.924 pass   (under scan_clk)
   all       slow    13401      2.618      1.752    0.866        - -      (under scan_clk, not judged)
   scan-sim: PASS
   xcheck: PASS
   targets: PASS stop and restart run: 26719 core cycles, BENCH PASS
   targets-check: PASS
   == own checks, release 1.1
   core_clk  slow     6823      2.239      1.752    0.487 pass    8 at 1.942 to 2.169
   axi_clk   slow       98      2.618      2.605    0.013    0.924 pass   (under scan_clk)
   scan-sim: PASS
   xcheck: PASS
   targets: PASS stop and restart run: 26719 core cycles, BENCH PASS, build/checks/targets_eco/bench/run.case=stop.log
   targets-check: PASS

* clock report, functional clocks: every domain within 2.7 and 0.6 ns on both
  databases, worst ``core_clk`` 2.239 ns and 0.487 ns at slow; every ``B_CLK``
  ahead of its capture flops; clock slew 85 ps worst at typical; no tree net over
  a fanout of 8. The ECO moved no clock pin: the 1.1 figures differ from 1.0's
  by at most 3 ps at an SRAM clock pin (``rx_clk2`` at slow, 1.578 against
  1.581 ns) and 1 ps in skew, from the new extraction.
* clock report under ``scan_clk``: every domain within the limits, worst
  insertion ``axi_clk`` 2.618 ns and worst skew ``core_clk`` 0.487 ns at slow;
  0.866 ns across domains, which the lockup latches cover (doc/plan.rst).
* scan shift: eight chains of 1,670 and 7 x 1,671 flops, 1,735 bits each
  intact, on each database (the ECO adds no register).
* four-state check: 0 unknown control outputs, on the 1.0 and on the corrected
  RTL.
* targets: outline, utilization 51.99%, 582 pins in order, stop/restart in
  26,719 cycles with 20 stops a port, on the 1.0 and on the corrected RTL.
