place_5: every clock met at placement
=====================================

The flow was unchanged from place_4. The RTL had changed in ``u_regs`` and the
readers, and synthesized to 93,850 logic cells and 14,627 scan flops. The core is
3006.24 x 1878.66 um at a starting utilization of 52.02%. Global placement ended
at an overflow of 0.0994, and the placed design area is 3,018,414 um2 (53%).

========== ========= ========= ========= =========
clock      period    setup     TNS       hold
========== ========= ========= ========= =========
core_clk   8.000     +0.062    0         -0.039
axi_clk    16.000    +0.996    0         +0.393
rx_clk0    12.799    +2.002    0         -0.082
rx_clk1    12.799    +0.407    0         -0.307
rx_clk2    12.799    +2.267    0         -0.364
rx_clk3    12.799    +2.434    0         -0.145
scan_clk   40.000    +7.369    0         -0.364
========== ========= ========= ========= =========

No endpoint fails setup. The SRAM reads close at +0.529 ns. Hold is shown with
ideal clocks and was not judged. Its worst receive figures come from the SRAM
write ports, whose ``A_ADDR`` and ``A_DIN`` hold time is 0.704 ns at the slow
corner, so each write input needs some 0.4 ns of delay once the tree is built.
The scan chains hold 1,828 or 1,829 flops.
