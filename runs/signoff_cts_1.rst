signoff_cts_1: checks without routing on the cts_3 database
=============================================================

With no routed database (route_3), the checks that need no routing were run on
``5_cts.odb`` of cts_3:

.. code-block:: text

   signoff run signoff/mmr_frontend.toml -D stage=5_cts \
     --only placement,macros,grid,structure,crossings,equiv,gatesim,size --out build/signoff-full

Every item of these checks passes. Each check still reports a failure, because
its pending row names no failing item on this database. Those rows stay, because
a run on ``final.odb`` fails them for want of the file.

========= ====================================================================
check     result on 5_cts.odb
========= ====================================================================
size      pass, 88,078 cells (at most 96,000), buffers and ties aside
placement pass, 116,980 cells, 1,799,014 um2 of cells, utilisation 55.4%
macros    pass
grid      pass
structure pass
crossings pass
equiv     pass, 335 of 335 outputs equal to the synthesised netlist
gatesim   pass, eight cases from four seeds each, on the synthesised netlist and on that of 5_cts.odb
========= ====================================================================

The name clash of signoff_full_1 (52 nets named like an instance) is gone from
this database, so structure and crossings ran on it unchanged.

``rtl``, run separately on the same database, proves all 335 outputs and every
reset equal to the RTL, but not the next state of 2,562 of 13,340 registers
(among them ``line_state`` of each lane aligner), the clock of
``express_write_enable`` and ``A_MEN`` and ``A_WEN`` of ``E3``. These were not
examined.
