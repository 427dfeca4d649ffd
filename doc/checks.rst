Project checks
==============

``mmr_frontend`` has eight scan chains, six clock and reset domains and a
placed outline that the sign-off command does not judge in full. Three short
scripts cover the rest: a scan shift simulation of the stitched netlist, a
four-state simulation of the RTL, and the targets of the specification that no
sign-off check measures. Each writes its scratch files under
``build/checks/`` and runs in under a minute on three threads.

A check that cannot run fails. A missing tool, file, database or report line,
a line that does not parse, a simulator error, a crash or a time-out ends the
check with ``FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Target
     - Script
     - Reads
   * - ``make scan-sim``
     - ``scripts/scan_shift/run.sh``
     - newest stitched database and ``reports/scan_chains.txt``
   * - ``make xcheck``
     - ``scripts/xcheck/run.sh``
     - the RTL files of ``design.json``
   * - ``make targets-check``
     - ``scripts/targets.py``
     - ``reports/floorplan.txt``, ``4_place.odb``, the stop run
   * - ``make clock-report``
     - ``scripts/clock_report.tcl``
     - ``5_cts.odb`` or the database given as ``DB``, extracted where it is routed
   * - ``make clock-report-shift``
     - ``scripts/clock_report_shift.tcl``
     - ``final.odb`` or the database given as ``DB``, extracted where it is routed
   * - ``make clock-tree-report``
     - ``scripts/clock_tree_report.tcl``, ``scripts/clock_tree_summary.py``
     - ``5_cts.odb`` or ``DB``, with ``SPEF_DIR`` and ``POWER`` of a sign-off run
   * - ``make scan-en-slew``
     - ``scripts/scan_en_slew.tcl``
     - ``final.odb`` or ``DB``, with the sign-off's slow SPEF as ``SPEF``
   * - ``make synth-report-bad``
     - ``flow/synth_report.tcl``, ``scripts/merge_ties.py``
     - ``synth.v``
   * - ``make worst-paths``
     - ``scripts/worst_paths.py``
     - the timing reports of the sign-off run in ``SIGNOFF_OUT``
   * - ``make checks``
     - scan shift, four-state and target checks
     -

Each target has a twin with the suffix ``-bad`` that runs its check on a bad
input and passes only when the check fails there. ``BUILD`` selects the flow
directory (``build/mmr_frontend`` by default).

Scan shift simulation
---------------------

The script takes the newest database from global placement on
(``4_1_global_place.odb``, ``4_place.odb``, a later stage or ``final.odb``) and the chain
lengths from the stitching report, which must not be newer than that database.
OpenROAD writes the netlist, and ``cell_models.py`` writes a behavioural model
of every cell in it from the slow Liberty file of the kit. Icarus simulates
the netlist in shift mode:

* ``test_mode`` and ``scan_en`` at 1 and a 40 ns scan clock on ``core_clk``;
* every reset pin inactive, so that the synchronized resets are held off by
  ``test_mode`` alone;
* ``rx_clk0`` to ``rx_clk3`` and ``axi_clk`` toggling at their own rates, so
  that a flop that the root muxes do not move to ``core_clk`` spoils its chain.

A pseudo-random pattern, 64 bits longer than the longest chain and different
for each chain, is shifted into every ``scan_in`` bit. A chain passes when the
whole pattern leaves its ``scan_out`` bit after exactly the number of cycles
that the report gives as its length. On a mismatch the script prints the first
wrong bit and the delay at which the pattern does arrive intact, if any.

Flop and latch models update with non-blocking assignments. A zero-delay clock
tree then delays no capture past the launch of the flop before it, which the
kit's UDP models do not guarantee. The clock gate model keeps every prime
implicant of its Liberty state table, so an unknown functional enable does not
hide the scan clock while ``scan_en`` is 1.

Three simulations run in parallel on chains 0 to 2, 3 to 5, and 6 and 7. Each
netlist keeps the flops and lockup latches of its own chains, the clock gates,
and the combinational fan-in of their clock, reset, scan enable and scan data
pins. Everything else is removed, about 90% of the cells. The data input of a
flop then has no driver and reads as unknown, so a flop that does not select
its scan input fills its chain with X. Flops of the other chains that feed a
clock gate enable or a reset synchronizer are kept as sources whose content is
unknown. Stitching names some nets like the cells that drive them (lockup
latches, scan port buffers), which Verilog does not accept, so the script
renames those nets in its copy.

The bad input (``make scan-sim-bad``, or ``run.sh --break 3``) moves the scan
input of the second flop of chain 3 to the net that feeds the first one, in the
simulated copy only.

Four-state simulation
---------------------

Icarus simulates the RTL files of ``design.json`` with the kit's models of
``sg13g2_mux2_2`` and ``sg13g2_slgcp_1`` and the kit's SRAM model with its
behavioural core (``FUNCTIONAL`` defined). The testbench asserts every reset
from time zero, releases each one away from any clock edge, and then drives
idle lines on all four ports (``/I/`` in every lane), holds ``out_ready`` and
``desc_ready`` at 1 and leaves the AXI master idle with ``s_axi_bready`` and
``s_axi_rready`` at 0. The run lasts 600 core cycles.

From the twentieth rising edge of its domain's clock after its reset pin is
released, each control output is sampled at every falling edge and must be 0 or
1:

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs
   * - ``core_clk``
     - ``out_valid``, ``desc_valid``, ``scan_out``
   * - ``axi_clk``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready``, ``s_axi_rvalid``
   * - ``rx_clk<p>``
     - ``rx_verify<p>``, ``rx_respond<p>``

A domain that was never sampled fails the run.

Icarus 13 does not elaborate a procedural write to a packed two-dimensional
array with two variable indices (``increment[port][index]`` in an
``always_comb`` loop of ``core_regs``). The check fails on such RTL until the
loop is written with generate loops or a flat index.

The bad input (``make xcheck-bad``, or ``run.sh --missing-reset``) is a copy of
``axi_slave.sv`` under ``build/checks/xcheck/missing_reset/`` without the reset
of ``s_axi_rvalid``. With ``s_axi_rready`` at 0 nothing else sets that flop.
``DESIGN_JSON`` points the script at another file list.

Target checks
-------------

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Target
     - Source
     - Passes when
   * - Outline 1.6:1, long side north
     - ``die_um`` and ``core_um`` of ``reports/floorplan.txt``
     - width above height and width / height within 1% of 1.6, for die and
       core
   * - Starting utilization 52%
     - ``utilization_pct`` of the same report
     - within 0.5 point of 52
   * - Pin side and order
     - ``scripts/check_floorplan.tcl`` on ``4_place.odb``
     - the script passes, and its core size equals the report's within 0.01 um
   * - Stop and restart
     - ``tests/cases/stop`` and the stop run's bench log
     - at least 20 clock stops of every port, a watchdog and a run of at most
       50,000 core cycles, ``BENCH PASS``

The core is sized from the synthesized area at 52% and 1.6:1, and its height is
then rounded to whole rows of 3.78 um and its width to sites of 0.48 um. One
row moves the ratio of a 1,880 um high core by 0.2% and its utilization by 0.1
point. The die adds a margin of 10 um on each side, which lowers its ratio by
about 0.6% (1.590 for a core of 1.598). Tolerances of 1% and 0.5 point cover
both effects, while an outline of 1.55:1 or a utilization of 51% still fails.

``check_floorplan.tcl`` belongs to the flow. Besides the pins it judges the
SRAM placement, keep-outs, chains and routing layers, and any of its failures
fails this target too.

The stop run's log is the newest ``run.case=stop.log`` of a sign-off run under
``build/`` that is younger than every RTL, testbench and stop case file.
Without one, the script builds the testbench with Verilator as
``tb/bench.mk`` does and runs ``+case=stop`` itself. The cycle count is the
testbench's own line ``frames received ... in N core cycles``.

The bad inputs (``make targets-check-bad``, or ``targets.py --bad``) are
written to ``build/checks/targets/bad/``: the floorplan report with width and
height exchanged, the placed database with ``rx_clk0`` and ``rx_rst_n0``
exchanged, and the stop log with a count of 50,001 cycles.

Bad-input results
-----------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Check
     - Bad input
     - Result
   * - ``scan-sim``
     - chain 3 skips its first flop
     - chain 3 fails, its pattern arrives intact after 1,828 cycles instead of
       1,829; the other seven chains pass
   * - ``xcheck``
     - ``s_axi_rvalid`` without reset
     - ``s_axi_arready`` and ``s_axi_rvalid`` are X from the twentieth
       ``axi_clk`` cycle on; 548 unknown samples (run with the ``core_regs``
       loop in generate form)
   * - ``targets-check``
     - exchanged width and height
     - die 0.629:1 and core 0.626:1, long side east
   * - ``targets-check``
     - two pins exchanged
     - ``check_floorplan: FAIL pin order: rx_rst_n0 where rx_clk0 belongs``
   * - ``targets-check``
     - stop run of 50,001 cycles
     - stop and restart run fails
   * - ``clock-report-shift``
     - skew limit of 0.1 ns (``SKEW_LIMIT``)
     - ``rx_clk0``, ``rx_clk2``, ``rx_clk3`` and ``core_clk`` fail at slow and
       ``core_clk`` at fast; ``rx_clk1`` (0.099 ns) and ``axi_clk`` pass
   * - synthesis report
     - ``synth.v`` with two tie cells merged into one
     - ``tie cells 12347, constant nets with more than one load or cells on
       constants alone 1: FAIL``, the merged tie drives 2 pins
   * - ``clock-report``
     - insertion limit of 2.0 ns (``LATENCY_LIMIT``)
     - every domain and the five watched branches fail at slow, 11 misses;
       typical and fast pass

Synthesis report
----------------

``flow/synth_report.tcl`` runs in the synthesis stage on the new netlist and
stops the stage on a fault. Besides the cell, flop and gate counts by unit and
the slice check of the clock gates, it requires one tie cell for each constant
pin and no logic cell whose inputs are all tied, because the timer sees no
transition on a constant net while the sign-off times its slew. ``make
synth-report-bad`` merges two tie cells of the netlist into one and passes
only when the report fails on it.

Slew on scan_en
---------------

``scripts/scan_en_slew.tcl`` follows ``scan_en`` from its port through the
buffer tree to every load, lifts the case on ``scan_en`` and ``test_mode`` so
that the nets carry a transition, and reports the worst slew at slow with that
pin's ``max_transition`` from the slow Liberty file. It reads the sign-off's
slow SPEF when ``SPEF`` names it and extracts the layout otherwise. The figure
is reported, not judged; the sign-off's electrical check judges it. On the 2.0
database with the sign-off's parasitics it gives 2.497 ns at the ``SCE`` pin of
reader 0's port-stop gate against 2.507 ns.

Clock report
------------

``scripts/clock_report.tcl`` reads one corner a session and the functional
constraints with propagated clocks. On a routed database it extracts the
parasitics; on an earlier one it estimates them from placement, with clock
wires on Metal4 as the tree was built. For each domain it takes the latest
arrival at any flop, latch or SRAM clock pin as the insertion delay, which
counts the root mux, and the spread between the earliest and the latest as the
skew. A domain fails above 2.6 ns or 0.6 ns, and an SRAM fails where its
``B_CLK`` arrives after the earliest flop that captures its read data.
Every net of the trees, from each register clock pin up to its root, may drive
at most 8 loads (``FANOUT_LIMIT``). An antenna diode is not counted, as in the
sign-off's fanout rule, because the router places diodes on tree nets (four on
one ``rx_clk0`` leaf net in signoff_full_8). ``make clock-report`` runs the
slow and the fast corner and fails if either does. ``make
clock-report-latency-bad`` runs it with an insertion limit of 2.0 ns and passes
only when every domain fails, and ``make clock-report-bad`` runs it with a
fanout limit of 7 and passes only when tree nets fail.

The limit of 2.6 ns keeps 0.1 ns of each tree's insertion under the
specification's 2.7 ns and can be set with ``LATENCY_LIMIT``. Both clock
reports also count the padding cells on the trees by master (``clock_trim``
and ``clock_pad`` buffers and delay gates on clock nets) and name, for each
domain, its latest register, the branch below the root on that register's path
and its leaf, as ``make clock-tree-report`` takes them. These lines are not
judged.

Shift-mode clock report
-----------------------

``scripts/clock_report_shift.tcl`` reads the shift constraints, one corner a
session, and takes its parasitics as ``scripts/clock_report.tcl`` does. Under
``scan_clk`` every tree hangs from the ``core_clk`` pin, so the clocks that the
timer gives cannot tell the domains apart. The script therefore follows the net
at each flop or latch clock pin up through buffers, reader clock gates and the
functional leg (``A0``) of a root mux to a clock port, which names the domain.
For each domain it reports the latest ``scan_clk`` arrival as the insertion
delay, counted from the ``core_clk`` pin through the root mux, the earliest
arrival, their spread as the skew, and the arrival at the root mux output. A
domain fails above 2.6 ns or 0.6 ns. The spread over all domains is reported
and not judged, because chains cross domains only through lockup latches
(doc/plan.rst, Clocks).

A register on any other tree, a clock pin that ``scan_clk`` does not reach
alone, a domain without registers or a missing report fails the target.
``make clock-report-shift`` runs the slow and the fast corner on ``final.odb``
unless ``DB`` names another database, and fails if either does.
``make clock-report-shift-bad`` runs it with a skew limit of 0.1 ns and passes
only when ``rx_clk0`` fails.

Clock tree report
-----------------

``scripts/clock_tree_report.tcl`` measures the functional trees at slow, first
on placement parasitics with clock wires on Metal4, as the tree stage estimates
them, and again on the sign-off's slow SPEF where ``SPEF_DIR`` names a sign-off
run's ``parasitics`` directory. For each domain it gives the arrival
distribution at the flop and latch clock pins, and the branches that end
latest. A domain's root is the first cell below its root mux, or below the
``core_clk`` pin, whose net divides, and a branch is the cell below it on a
register's path. The report follows the latest register's path from the root
and names, at each cell, the latest register beside it. It also gives each
register's arrival less the padding above it, by leaf.

Padding cells are the tree stage's ``clock_trim`` and ``clock_pad`` buffers
and any delay gate on a clock net. They are counted by master, domain and what
they drive, by pass of the tree stage (from the order of their names against
the pass counts in ``logs/cts.log`` beside the database, or ``CTS_LOG``), and
as chains of cells in series with their delay. An estimate gives the fewest
padding delay that the tree as built would need if every register had to
arrive within a margin of a reference and the delay went as high up the tree as
it can.

With ``POWER`` naming a sign-off run's ``power/instances.tsv``,
``scripts/clock_tree_summary.py`` sums the clock network's power by kind of
cell and domain, and the hold buffers (``hold*`` and every delay gate off the
clock network). A cell on the clock network that no kind names is listed under
its own name. The total is compared with ``scripts/power_breakdown.py`` and with
the sign-off's clock group in the run's ``report.json``. A missing database,
log or table, a domain without registers, a line that does not parse or a
clock network cell without power fails the target. The report is written to
``reports/clock_tree_report.txt``.

Worst paths
-----------

``scripts/worst_paths.py`` names the worst setup and the worst hold path of each
mode at the slow and the fast corner, with its check, slack, startpoint and
endpoint and their clocks, and the worst clock gating setup and hold, which are
the gate cells' own checks at their ``GATE`` pins. It reads them from the sign-off run's path reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` under ``SIGNOFF_OUT``). As in
the sign-off's own slack figures, the setup side includes recovery and the hold
side removal. The reports keep the worst five paths of each path group, so the
script takes the worst endpoint of each side from the run's endpoint list
(``sta.tsv``) and fails unless the report holds a path to it with the same slack
and startpoint. A gate's check is seldom among those five paths, so its row
takes the ends from the endpoint list and leaves the clocks as ``-``. A mode and
corner without any gate check fails, as does a missing mode, corner or report,
or one that does not parse (an endpoint list without the ``GATE`` rows failed
so). ``make handoff`` writes the same table for all three corners into
``reports/worst_paths.csv``.
