clock_report_1: insertion and skew check after the tree
=========================================================

``scripts/clock_report.tcl`` (``make clock-report``) reads a database in one
session per corner, as the timing sign-off does, and reports for each domain the
latest clock arrival at its flops and latches from the clock port (root mux
included) and the spread of those arrivals. It also checks that each SRAM's
``B_CLK`` arrives no later than the earliest flop that captures its read data.
It exits with 1 on any miss.

Run on ``5_cts.odb`` of cts_1 (placement parasitics, clock wires on Metal4):

========== ====== ========= ========= ========= ========= ========
clock      sinks  slow      slow      fast      fast      verdict
                  insertion skew      insertion skew
========== ====== ========= ========= ========= ========= ========
rx_clk0    1928   2.060     0.969     0.960     0.432     FAIL
rx_clk1    1928   2.258     1.201     1.075     0.567     FAIL
rx_clk2    1928   2.798     1.545     1.372     0.720     FAIL
rx_clk3    1928   2.801     1.301     1.412     0.632     FAIL
core_clk   6855   3.242     1.214     1.613     0.711     FAIL
axi_clk    98     2.333     0.020     0.999     0.020     pass
========== ====== ========= ========= ========= ========= ========

The read clocks of ``E2``, ``P2``, ``E3`` and ``P3`` arrive 0.01 to 0.16 ns after
their earliest capture flop at the slow corner, and ``E1`` too at the fast corner.

The check was seen to fail on bad input. With ``LATENCY_LIMIT=2.0`` the
``axi_clk`` row, which passes at 2.7 ns, turned to FAIL and the script exited
with 1:

.. code-block:: text

   axi_clk   slow       98      2.333      2.313    0.020 FAIL
   clock report: 10 misses at the slow corner

With a database that does not exist it stopped with ``ORD-0007`` and exit 1.
