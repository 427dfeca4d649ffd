clock_report_shift_1: the clock trees under scan_clk
====================================================

``make clock-report`` judges the trees under the functional clocks only. In
shift mode every tree hangs from the ``core_clk`` pin, and ``scan_clk`` reaches
the registers of release 1.0 with about 0.8 ns of spread at slow, above the
0.6 ns limit of the specification, while no check said how that limit applies
in this mode or which domain the spread comes from.
``scripts/clock_report_shift.tcl`` (``make clock-report-shift``) now measures
insertion and skew per functional domain under ``scan_clk``, and doc/plan.rst
(Clocks) states how the limits apply in shift mode.

The database is ``final.odb`` of commit 2d6f946 (release 1.0, the flow inputs
of 5e1d3a4), rebuilt by make at eight threads from synthesis on. Its
``synth.v`` equals the release's (38cd4f81...), while ``final.odb``
(96ae87bf...) and ``final.gds`` (d306f4bb...) differ from signoff_full_6's
files (3acfe34... and 9bab1bf2...). Both corners ran at four threads on
extracted parasitics, 2 min 8 s together:

.. code-block:: text

   make clock-report-shift THREADS=4

   domain    corner   sinks  insertion   earliest     skew root_mux verdict
   rx_clk0   slow     1620      2.149      1.971    0.178    0.917 pass
   rx_clk1   slow     1620      2.053      1.954    0.099    0.935 pass
   rx_clk2   slow     1620      2.116      1.937    0.179    0.937 pass
   rx_clk3   slow     1620      2.166      1.976    0.190    0.940 pass
   core_clk  slow     6823      2.216      1.728    0.488        - pass
   axi_clk   slow       98      2.578      2.566    0.013    0.886 pass
   all       slow    13401      2.578      1.728    0.850        - -
   rx_clk0   fast     1620      0.957      0.871    0.086    0.424 pass
   rx_clk1   fast     1620      0.942      0.866    0.076    0.435 pass
   rx_clk2   fast     1620      0.954      0.866    0.088    0.438 pass
   rx_clk3   fast     1620      0.978      0.899    0.079    0.441 pass
   core_clk  fast     6823      1.134      0.773    0.361        - pass
   axi_clk   fast       98      1.122      1.112    0.010    0.395 pass
   all       fast    13401      1.134      0.773    0.361        - -

Every domain passes. The 0.85 ns over all registers at slow is the distance
from the earliest ``core_clk`` flops to the AXI flops. Chains cross between
domains only through lockup latches, which tolerate half a shift period
(20 ns) between the two clocks, so that spread is reported and not judged.

The same database under the functional constraints (``scripts/clock_report.tcl``,
slow) gives the same skew in every domain and less insertion in each domain
with a root mux:

========== ============ ============ ==========
domain     func (ns)    shift (ns)   added (ns)
========== ============ ============ ==========
rx_clk0    1.775        2.149        0.374
rx_clk1    1.635        2.053        0.418
rx_clk2    1.692        2.116        0.424
rx_clk3    1.959        2.166        0.207
core_clk   2.216        2.216        0
axi_clk    1.982        2.578        0.596
========== ============ ============ ==========

The added delay is the buffered wire from the ``core_clk`` pin to each root
mux, which ``scan_clk`` leaves 0.89 to 0.94 ns after the pin, against the
shorter leg from each domain's own clock pin.

The check was seen to fail. ``make clock-report-shift-bad`` runs it with
``SKEW_LIMIT=0.1``:

.. code-block:: text

   rx_clk0   slow     1620      2.149      1.971    0.178    0.917 FAIL
   rx_clk1   slow     1620      2.053      1.954    0.099    0.935 pass
   rx_clk2   slow     1620      2.116      1.937    0.179    0.937 FAIL
   rx_clk3   slow     1620      2.166      1.976    0.190    0.940 FAIL
   core_clk  slow     6823      2.216      1.728    0.488        - FAIL
   axi_clk   slow       98      2.578      2.566    0.013    0.886 pass
   clock report shift: 4 misses at the slow corner
   core_clk  fast     6823      1.134      0.773    0.361        - FAIL
   clock report shift: 1 misses at the fast corner
   make[1]: *** [scripts/checks.mk:42: clock-report-shift] Error 1
   clock-report-shift-bad: the domains failed, as they must

With ``DB`` naming a database that does not exist, each corner stopped with
``ORD-0007``, printed ``clock-report-shift: no report at the slow corner`` (and
fast), and the target exited with 2. On ``5_cts.odb`` of the same build, with
placement parasitics, ``axi_clk`` came out at 2.700 ns at slow, over the limit
by less than a picosecond, and the target failed. It met it after routing
(2.574 ns on ``6_2_route.odb``, 2.578 ns on ``final.odb``). The clock tree stage
does not run this check, so a tree can pass that stage with a shift-mode miss.
