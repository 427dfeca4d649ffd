signoff_full_10: first make signoff of release 2.1
==================================================

A clean clone of commit dabd25d in a new folder with an empty ``build/``,
started at 13:45:36 beside a second clone of the same commit (rebuild_3):

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record THREADS=8

Setup after the route
---------------------

The route came out clean (0 markers, antenna nets 0 after three rounds), but
its extraction gave ``setup -0.008 ns`` on one path while every other endpoint
had more than 0.5 ns:

.. code-block:: text

   g_port[1].u_reader.class_path[0].u_desc_write_sync.data_out[1]/Q  0.207 pF  slew 1.306  1.235
   place29113/X (sg13g2_buf_1)                                      0.226 pF  slew 1.425  1.064
   g_port[1].u_reader.class_path[0].at_end/D                                          -0.012 slack

A synchronizer output and a repair ``buf_1`` each drove about 0.2 pF of wire,
within their Liberty limits (300 fF, 2.5 ns) but slow. At global route the path
had read +0.07 ns. The ECO stage repaired hold and electrical rules only, and
the sign-off's slow extraction reads setup up to 0.37 ns below the flow's
(signoff_full_9: +0.566 against +0.193 ns), so the make was stopped before the
sign-off. The ECO stage now repairs setup to 0.4 ns on the extracted wires
(commit 8d63108). The clone was moved to 8d63108 and make continued from the
ECO stage, which upsized two cells on the path; the final database reads
+0.571 ns (flow extraction). Every database of this build equals a clean build
of 8d63108 (rebuild_3).

Flow
----

======================== ========= ===============================================
step                     minutes   note
======================== ========= ===============================================
synthesis                1.2       73,776 cells, 12,348 tie cells, 1,179 clock
                                   gates kept, no constant net with two loads
floorplan, power grid    0.2       core 2,891.04 x 1,806.84 um, 52.11%
placement                3.5       scan stitched, both modes timed
clock trees              about 12  3,702 ``buf_1`` pads in eight passes; the
                                   trees' own checks pass at slow, typ, fast
global route             about 6   overflow 0, setup +0.072 ns, hold +0.062 ns
detailed route           28.2      0 violations
route extraction         2.0       setup -0.008 ns, hold +0.028 ns
repair, extracted        14.3      setup 1 endpoint (2 cells upsized), 4 fanout
                                   buffers, 6 hold buffers, 3 SRAM pin buffers,
                                   3,427 nets routed again, antenna nets 2, 0
cut repair               0.9       no pair
final database           2.0       drc markers 0, antenna nets 0, cut pairs 0,
                                   setup +0.571 ns, hold +0.053 ns
GDS                      0.2
``signoff run``          78        15:37 to 16:55, drc 4,588 s the last
own checks               about 10  all pass
======================== ========= ===============================================

The ECO ran beside a second ECO and a full build, so its time is long.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 220 s
   PASS  slack        39 of 39 items passed, 223 s
   PASS  clocks       25 of 25 items passed, 403 s
   PASS  power        8 of 8 items passed, 635 s
   ERROR ir           1 of 2 items passed, 1033 s
           error drop/VSS: power.sources: ['TopMetal1', 2901.78, 65.0] lies on no wire of VSS
   PASS  drc          3 of 3 items passed, 4588 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL mmr_frontend (not signed off): 28 passed; failed: ir; not applicable: frozen, rebuilt, levels, faults, record

The feed points of the IR check (signoff/power_sources.toml) were still those
of the 2.0 die, 12 um wider; the die of 2.1 is 2,911.20 x 1,829.52 um. The
same fault stopped signoff_full_8. ``make power-sources`` wrote them again from
this build's ``3_pdn.odb`` (684 points a rail), and the sign-off was run again
on the same build as signoff_full_11. Every other check passed, among them the
goals:

.. code-block:: text

   die_area_um2 pass 5.3261e+06 (at most 5.371e+06)
   power_mw pass 68.482 (at most 76)
   clock_power_mw pass 24.268 (at most 30)

Power at typical on the workload, by the sign-off's groups, in mW:

================== ========= =========
group              2.0       2.1
================== ========= =========
clock network      38.68     24.27
sequential         22.90     22.68
combinational      12.27     12.16
macro              9.37      9.37
**total**          **83.22** **68.48**
================== ========= =========

Worst paths (``make worst-paths`` on this run), slack in ns:

====== ====== ========== ========= ============ ===========
mode   corner setup      hold      gating setup gating hold
====== ====== ========== ========= ============ ===========
func   slow   +0.357     +0.198    +0.357       +0.813
func   fast   +2.548     +0.055    +2.548       +0.269
shift  slow   +4.857 (1) +0.198    +25.463      +0.813
shift  fast   +6.693 (1) +0.056    +27.616      +0.269
====== ====== ========== ========= ============ ===========

(1) recovery at ``g_port[3].u_rx_reset.stage_first`` from ``rx_rst_n3``, the
only check of that kind in shift mode. The worst func setup is the gating
check from ``desc_ready`` to the arbiter's descriptor slice gate 15; the worst
fast hold is ``s_axi_wdata[6]`` to ``u_axi.reg_write_data[6]`` in func and a
pack word to the reader's queue head under ``scan_clk``. The worst gating hold
is at the CRC state gate of port 1 from ``tail_update_preempt``.

The clocks check holds every port register within 0.23 ns of its domain's mean
arrival (0.5 ns allowed) and the clock slew at typical to 109.2 ps (150 ps);
the electrical check's worst slew is ``B_REN`` of an SRAM, 0.442 ns of
0.595 ns. ``make scan-en-slew`` on the sign-off's slow SPEF gives 1.362 ns at
the ``SCE`` pin of reader 0's port-stop gate, against its limit of 2.507 ns
(2.497 ns in 2.0).
