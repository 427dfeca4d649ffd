handoff_1: hand-off views of the routed database
================================================

``make handoff`` was run on the routed database that signoff_full_3 checked
(``final.odb``, sha256 7bda3401e3ad), with the reports of that run, at commit
2f92609 and three threads:

.. code-block:: text

   make handoff -o build/mmr_frontend/final.gds HANDOFF=build/handoff_dev THREADS=3 RUN=handoff_1 \
     SIGNOFF_OUT=/var/cache/mmr/clean/build/signoff-full

It took 25 minutes. Each corner session (read, extraction, SPEF written and read
back, Liberty) took about 3.3 minutes, and each SDC took about 3 minutes to
write and read back. The three corners extracted identical parasitics apart from
the date in the SPEF header, so one SPEF is handed over. The LEF check found
every signal pin on the north edge on Metal4 and VDD and VSS on TopMetal1 only,
and put antenna data on 572 pins. The ten inputs left without a gate area are
the AXI4-Lite protection and low address bits, which the design does not read
and which reach no cell.

The copied GDS differs from the file that signoff_full_3 checked in its dates
only: a record-by-record comparison found differences in the BGNLIB record and
in 243 BGNSTR records and nowhere else.

Views
-----

=========================== ================= ===========================================
file                        bytes             content
=========================== ================= ===========================================
mmr_frontend.gds            133,275,772       layout with the kit's cell and SRAM layouts
mmr_frontend.lef            135,107           abstract with antenna data
mmr_frontend.slow.lib       484,567           functional mode, slow corner
mmr_frontend.typ.lib        484,568           functional mode, typical corner
mmr_frontend.fast.lib       484,576           functional mode, fast corner
mmr_frontend.v              25,273,974        netlist
mmr_frontend.pg.v           34,432,612        netlist with supply pins
mmr_frontend.spef           122,854,275       parasitics, every corner
mmr_frontend.func.slow.sdc  171,677           func mode, slow corner
mmr_frontend.func.typ.sdc   171,676           func mode, typical corner
mmr_frontend.func.fast.sdc  171,606           func mode, fast corner
mmr_frontend.shift.slow.sdc 2,190,714         shift mode, slow corner
mmr_frontend.shift.typ.sdc  2,190,713         shift mode, typical corner
mmr_frontend.shift.fast.sdc 2,190,714         shift mode, fast corner
mmr_frontend.pins.csv       31,317            582 signal pins and 78 supply straps
reports/timing/\*.setup.rpt 31,088 to 211,085 worst setup and recovery paths, six files
reports/timing/\*.hold.rpt  22,190 to 131,743 worst hold and removal paths, six files
reports/timing_summary.csv  2,134             worst slack per check, mode and corner
reports/port_budgets.csv    39,611            port delays and slack per bus
reports/clock_trees.csv     948               insertion and skew per domain
reports/ir_drop.csv         226               worst static drop per rail
reports/ir_feed_points.csv  41,936            1,443 feed points
README.txt                  6,722             the views and their notes
=========================== ================= ===========================================

Constraints
-----------

The hand-off SDC is written with ``write_sdc`` after the project's constraints
have been read on the extracted database, and each delay against a reference
register is then turned into a plain number against the clock at its port. The
first version, tried at the slow corner during development, gave the output
delays the early arrival for ``-max`` and the late one for ``-min``, as for a
capture clock. The read-back check then found 679 port slacks off by 0.227 ns
(``out_valid`` setup 2.181 ns instead of 2.408 ns). OpenSTA uses the late
arrival at the reference pin for ``-max`` and the early one for ``-min`` on
outputs as on inputs, and with that every port matches:

===== ====== ========== ========= =======================
mode  corner setup (ns) hold (ns) largest difference (ns)
===== ====== ========== ========= =======================
func  slow   0.2594     -0.1784   0.000002
func  typ    1.5599     -0.0861   0.000002
func  fast   2.3117     -0.0798   0.000002
shift slow   4.9548     -0.3558   0.000004
shift typ    6.0278     -0.2157   0.000004
shift fast   6.6409     -0.1699   0.000001
===== ====== ========== ========= =======================

The typical figures equal those of signoff_full_3 (1.560 and -0.086 ns in func
mode), since both rest on the nominal extraction. At slow and fast the sign-off
run scales the capacitance by 1.12 and 0.88, so its slow func setup slack is
0.035 ns against 0.259 ns here.

Checks seen to fail
-------------------

Each check was run once on a bad input:

================================================= ===========================================================================
bad input                                         result
================================================= ===========================================================================
slow Liberty cut to its first 200,000 bytes       read-back stops with ``STA-1866 ... line 4974, unterminated string``
fast Liberty emptied                              read-back stops with ``STA-0164 ... line 1, syntax error``
fast Liberty emptied, ``ir_drop.csv`` removed     view check: ``missing or empty: mmr_frontend.fast.lib reports/ir_drop.csv``
typical Liberty without the ``out_valid`` pin     ``the pins of mmr_frontend differ from those of the abstract``
abstract with VDD on Metal5                       ``supply pin VDD is on Metal5, not on TopMetal1 alone``
abstract with ``rx_clk0`` 62 um below the edge    ``signal pin rx_clk0 ... not on the north edge on Metal4``
no cell on the net of ``out_valid``               ``output out_valid has no driver``
``rx_clk0`` moved in the pin order view           ``... lists 660 pin shapes, the abstract has 660, and they differ``
``out_valid`` output delay 1.700 instead of 1.617 ``1 misses``, setup 2.325 ns against the project's 2.408 ns
``source /opt/signoff/sdc.tcl`` added to the SDC  ``does not stand alone``
``5_cts.odb`` given as the database               ``the sign-off run ... checked another database``
sign-off folder without shift ``typ`` hold.rpt    ``hold.rpt is missing or empty``
one capacitance changed in a SPEF copy            the SPEF comparison fails, a changed date alone passes
================================================= ===========================================================================

Every case ended with a non-zero exit code. The cases were run with the check's
own script, or the SPEF comparison of the make file, on copies of the views and
of the sign-off folder, not through the whole target.

Not checked
-----------

The abstract was not tried in a chip-level router. Its obstructions cover the
whole block on every layer from Metal1 to TopMetal1, over the pins too, as
``write_abstract_lef -bloat_occupied_layers`` writes them. The LEF gives no
ANTENNAPARTIALMETALAREA for the wires inside the block. The Liberty views were
read back but not compared with flat timing of the netlist at chip level. No
Liberty view of the shift mode is written.
