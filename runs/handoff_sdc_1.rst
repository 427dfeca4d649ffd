handoff_sdc_1: worst paths and the shift SDC by query
=====================================================

Two changes to the hand-off were tried on ``final.odb`` of commit 2d6f946
(release 1.0), rebuilt by make (runs/clock_report_shift_1.rst). The
hand-off reports gain a table of the worst setup and hold path of each mode
and corner with their clocks, and the shift SDC writes its hold exception to
the scan flops' D inputs as a query in place of 13,367 pin names.

Worst paths
-----------

The sign-off's timing checks ran on the copied database at four threads and
took 7 minutes:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml --only timing --out build/signoff-timing -j 4

   PASS  slack        39 of 39 items passed, 229 s
   PASS  clocks       25 of 25 items passed, 430 s
   PASS  sdc          25 of 25 items passed, 431 s
   figures: period_ns=8 setup_slack_ns=0.069775 hold_slack_ns=0.045446 timed_endpoints=58141 exceptions=14 excepted_endpoints=16493 max_delays_ns=8
   SIGNOFF PARTIAL mmr_frontend (not signed off): 8 passed; not run: lock, design, bench, ...

Its reports carry the paths, so ``scripts/worst_paths.py`` reads them and
computes nothing itself (``make worst-paths SIGNOFF_OUT=build/signoff-timing``):

===== ====== ======== ========== =========================================== ================================================== ========
mode  corner check    slack (ns) startpoint                                  endpoint                                           clock
===== ====== ======== ========== =========================================== ================================================== ========
func  slow   setup    0.0698     ``g_port[3].u_reader.beat_class``           ``u_arbiter.out_data[96]``                         core_clk
func  slow   hold     0.2062     ``rx_data1[5]``                             ``g_port[1].u_rx.u_input.data[5]``                 rx_clk1
func  fast   setup    2.4111     ``out_ready``                               ``u_arbiter.out_data[13]``                         core_clk
func  fast   hold     0.0578     ``g_port[2].u_reader.class_path[1].at_end`` ``g_port[2].u_reader.class_path[1].pack_data[47]`` core_clk
shift slow   recovery 4.9910     ``rx_rst_n3``                               ``g_port[3].u_rx_reset.stage_first``               scan_clk
shift slow   hold     0.2060     ``s_axi_awvalid``                           ``u_axi.reg_write_address[3]``                     scan_clk
shift fast   recovery 6.7628     ``rx_rst_n3``                               ``g_port[3].u_rx_reset.stage_first``               scan_clk
shift fast   hold     0.0454     ``s_axi_awvalid``                           ``u_axi.reg_write_address[3]``                     scan_clk
===== ====== ======== ========== =========================================== ================================================== ========

Register names lose their ``$_DFF...`` suffixes here. Every path launches and
captures on the same clock. In shift mode the worst path of the setup side is
the release of ``rx_rst_n3`` into its reset synchronizer, bounded by
``set_max_delay`` to 8.0 ns. A copy of the folder without ``shift/fast``
stopped the script with ``0 folders of the fast corner``, and one with a
``setup.rpt`` cut short with ``the path from u_core_reset.stage_last$_DFF_PN0_
is not complete``, both with exit 2.

This database is not signoff_full_6's. Its synthesized netlist is the same, but
its setup slack at func, slow is +0.070 ns where signoff_full_6 and release_1
had +0.165 ns, and its hold slack at shift, fast +0.045 ns for +0.047 ns.
Neither misses, and the cause of the difference was not looked into.

Shift SDC
---------

``flow/handoff.tcl`` ran for the slow corner to extract the SPEF, and then the
SDC and check sessions of ``make handoff`` ran by hand for both modes at the
three corners, two threads each:

.. code-block:: text

   sdc check: func slow, 582 ports, design setup 0.3902 hold 0.2462 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func typ, 582 ports, design setup 1.6267 hold 0.1357 ns, largest difference 0.000002 ns, 0 misses
   sdc check: func fast, 582 ports, design setup 2.3501 hold 0.0617 ns, largest difference 0.000002 ns, 0 misses
   sdc check: shift slow, 582 ports, design setup 5.1332 hold 0.1703 ns, largest difference 0.000004 ns, 0 misses
   sdc check: shift typ, 582 ports, design setup 6.1279 hold 0.1119 ns, largest difference 0.000000 ns, 0 misses
   sdc check: shift fast, 582 ports, design setup 6.7000 hold 0.0603 ns, largest difference 0.000001 ns, 0 misses

The exception now reads:

.. code-block:: text

   set_false_path -hold -from [all_registers] -to [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ sg13g2_sdfrbpq*"] -filter "lib_pin_name == D"]

=============================== ============ ===========
file                            bytes before bytes after
=============================== ============ ===========
``mmr_frontend.shift.slow.sdc`` 2,190,711    171,477
``mmr_frontend.shift.typ.sdc``               171,476
``mmr_frontend.shift.fast.sdc``              171,477
``mmr_frontend.func.slow.sdc``  171,674      171,674
=============================== ============ ===========

The file of the earlier script on the same database differs from the new one
only in that exception. The func files are unchanged, since no exception of
theirs matches. In OpenSTA on the hand-off netlist (``mmr_frontend.v`` read
with the slow Liberty files, no database), the query gives 13,367 pins and
``all_registers`` 13,393 cells, the same sets as the timer held on the
database, and the shift SDC reads without error.
