cts_5: capture spines, fanout and clock slew built into the tree stage
=====================================================================

signoff_full_3 found three faults of the clock trees, all patched after routing
until then: a capture flop of port 2 left off its SRAM's spine on a 950 um
branch (191 ps of clock slew at typical, and ``B_CLK`` of P2 0.20 ns after that
flop), and ``clkbuf_0_axi_clock`` driving 16 loads against the kit's fanout
limit of 8. The spines were built after the tree builder had clustered the
capture flops with other sinks, and leaves that mixed them stayed off the
spine.

``flow/cts.tcl`` now disconnects every capture flop (each load of a
``B_DOUT`` pin) before the tree builder runs and builds its spine from leaves
of at most 8 flops, west to east. Any tree buffer over a fanout of 8 is split
in two halves. The stage ends with ``scripts/clock_report.tcl`` on its own
database at slow, typical and fast, and fails on a capture flop off its spine,
a tree net over 8 loads, a clock slew over 150 ps at typical, a ``B_CLK``
later than its earliest capture flop, or a domain over 2.7 ns of insertion or
0.6 ns of skew.

The check failed twice before the stage passed, each time on a fault that the
earlier flow carried into routing unseen:

.. code-block:: text

   clock slew 0.386 ns at scan_lockup_5_0/GATE_N FAIL            (first trial, typical)
   clock slew 0.173 ns at g_port[1].u_sram_p.u_macro/A_CLK FAIL   (third trial, typical)

``scan_lockup_5_0`` follows a capture flop in chain 5. With the capture flops
taken out of the tree, the builder hung the latch alone on a net 1.1 mm away.
A lockup latch after a capture flop now joins that flop's spine (33 sinks on
five leaves for E2). ``A_CLK`` had joined the leaf that clocks most of the
SRAM's write registers, which can lie a lane's length away (277 ps in the
second trial). It now gets a ``buf_4`` of its own at the pin, fed from the
nearest leaf of those registers that has room.

Placement estimates, ``5_cts.odb`` of this run (make cts, 8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_full_3 tree (cts stage)
     - cts_5
   * - capture flops off their spine
     - 1 (seen at sign-off)
     - 0
   * - tree nets over a fanout of 8
     - 1 (16 loads, seen at sign-off)
     - 0 of 2,549
   * - worst register clock slew at typical
     - not checked
     - 0.079 ns
   * - ``core_clk`` insertion / skew, slow
     - 2.669 / 0.587 (routed)
     - 2.277 / 0.370
   * - ``B_CLK`` ahead of earliest capture flop, slow
     - -0.20 ns on P2 (routed)
     - 0.054 to 0.057 ns, all eight
   * - setup, ``core_clk``, slow
     - 0.070
     - 0.109
   * - shift hold endpoints repaired at the tree
     - none (not repaired)
     - 73, 77 buffers

The stage took 22 minutes: the tree and functional repair 15, shift hold 2,
the timing report 1, the three clock checks 4.
