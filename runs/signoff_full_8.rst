signoff_full_8: first make signoff of release 2.0
==================================================

A clean clone of commit 5bc66b0 in a new folder with an empty ``build/``,
started at 03:56:37:

.. code-block:: text

   make signoff SIGNOFF_ARGS=--record THREADS=8

A second clean clone of the same commit built ``final.odb`` beside it under
``nice -n 19`` for the digest comparison (runs/rebuild_2.rst).

Flow
----

The flow ran from 03:56:37 to 05:07:02, 70 minutes.

======================== ========= ===============================================
step                     minutes   note
======================== ========= ===============================================
synthesis                2.1       74,942 cells, 1,179 clock gates kept
floorplan, power grid    0.2       core 2,903.04 x 1,814.40 um, 51.93%
placement                4.5       scan stitched, both modes timed
clock trees              17.4      the trees' own checks pass at slow, typ, fast
global route             6.8       overflow 0, setup +0.059 ns, hold +0.061 ns,
                                   59 buffers at SRAM pins
detailed route           25.0      0 violations after the third iteration
route extraction         1.9       setup +0.568 ns, hold +0.016 ns, 0 cut pairs
repair, extracted        9.0       3,391 nets routed again, antenna nets 2, 0
cut repair               0.8       no pair
final and GDS            2.4       drc markers 0, antenna nets 0, cut pairs 0,
                                   setup +0.566 ns, hold +0.051 ns
======================== ========= ===============================================

Sign-off
--------

``signoff run`` started at 05:07 and was stopped at 06:24, with only the kit's
first extra DRC deck still running, to free memory for the run on the repaired
database. Every check but three had ended:

.. code-block:: text

   FAIL  crossings    5 of 7 items passed, 128 s
           fail unlisted/func: 2648 crossings with no [[crossing]] entry:
             g_port[3].u_rx.u_express.u_fifo.g_entry[0].u_entry.value[83] (rx_clk3) to
             g_port[3].u_reader.u_queue_next.value[99] (core_clk), ...
   FAIL  electrical   17 of 19 items passed, 203 s
           fail slew/func/slow_1p08V_125C: 147 pins over; worst
             g_port[0].u_rx.u_express._792_/A2 3.727 ns (at most 2.507)
   ERROR ir           1 of 2 items passed, 1984 s
           error drop/VDD: power.sources: ['TopMetal1', 2939.58, 45.0] lies on no wire of VDD
   PASS  power        8 of 8 items passed, 1821 s

lock, design, size, placement, bench, structure, grid, antenna, equiv, macros,
coverage, parasitics, corners, slack, clocks, constrained, exceptions, sdc,
routing, lvs, power, gatesim, mutants and rtl passed. The power of the workload
at typical is 83.21 mW, against the goal of 102.0 mW.

Causes and fixes
----------------

**crossings.** The descriptor entries are now ``gated_register`` instances, so
their flops are named ``g_entry[*].u_entry.value`` and the qualified crossing,
which named the FIFO's ``read_data``, matched nothing. The entry in
signoff/mmr_frontend.toml names the entry registers, with the same reason.
``signoff run --only crossings`` on this build then passed (7 of 7).

**electrical.** Two causes:

* 145 pins in the four express write controllers, on 12 nets of 11 to 39 loads
  (``_05292_``: a ``nor2_1`` with 38 ``a22oi_1`` loads). The controller is
  mapped as its own module, and its ``start_continue`` and ``abort_open``
  inputs are tied to 0 at the instance, so the logic behind them survives
  synthesis with a constant (from a ``tielo``) at its inputs. The flow's timer
  propagates that constant and sees no transition on these nets, so no
  ``repair_design`` buffers them, while the sign-off times their slew. The
  repair at the ECO now splits every signal net of more than 8 loads (antenna
  diodes aside) into groups of at most 8 by height, each behind a ``buf_4``.
  That the logic is still there is listed as a weakness in the README.
* ``B_MEN`` and ``B_REN`` of P1 (0.714 ns against the macro's 0.595 ns). The
  ECO's own fanout repair drove them from a ``buf_1`` 415 um away, and the
  session had no wire of that new net to time. An SRAM pin behind a ``buf_1``
  farther than the pin reach (100 um) now gets a ``buf_4`` at the pin.

**ir.** signoff/power_sources.toml still held the feed points of the 1.1 grid,
whose TopMetal1 straps stood east of the 2.0 die. They were written again by
``make power-sources`` from the 2.0 power grid.

Own checks
----------

They were run by hand on a copy of ``final.odb``, since the make was stopped.
The clock report of ``func`` failed at every corner on one tree net:

.. code-block:: text

   tree nets 7101, over a fanout of 8: clknet_4_13__leaf_g_port\[0\].u_rx.clock (12) FAIL

Its 12 loads are 8 tree cells and 4 antenna diodes that the global route added.
The sign-off counts a diode as capacitance and not as fanout, and the project's
clock report now does the same (``make clock-report-bad`` shows that it still
fails with a limit of 7). With that, every domain passes in both modes; the
figures of the repaired database are in runs/signoff_full_9.rst.
