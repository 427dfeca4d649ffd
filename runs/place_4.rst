place_4: placed design with capture flops at the SRAM pins
==========================================================

This run places the RTL at 92,942 logic cells and 14,640 flops (14,636 scan
flops, four clock gates). The core is 3000.48 x 1874.88 um (aspect 1.600) at a
starting utilization of 52.02%, with 1,205,201 um2 of SRAM. After placement and
setup repair the design area is 3,010,279 um2 (54%), and global placement ended
at an overflow of 0.0993.

Placed timing at the slow corner, with scan flops, 5% OCV derates, the
specification's uncertainty and ideal clocks:

========== ========= ========= ========= =========
clock      period    setup     TNS       hold
========== ========= ========= ========= =========
core_clk   8.000     -0.233    -2.67     +0.050
axi_clk    16.000    +1.150    0         +0.396
rx_clk0    12.799    +1.771    0         -0.440
rx_clk1    12.799    +0.858    0         -0.305
rx_clk2    12.799    +1.217    0         -0.127
rx_clk3    12.799    +1.798    0         +0.062
scan_clk   40.000    +7.484    0         -0.440
========== ========= ========= ========= =========

Every failing endpoint (33) lies in ``u_regs``. The path runs from
``u_regs.frame_port[0]`` through the counter select into a ripple increment of
``count_value``, about 24 gates of ``nand4_1`` and ``nor3_2``:

.. code-block:: text

   ^ u_regs.frame_port[0]$_DFF_PN0_/Q
   4  0.023  0.456  0.447  2.495 v u_regs._3664_/Y (sg13g2_nand4_1)
   ...
   v u_regs.count_value[1279]$_DFF_PN0_/D     7.633   data arrival time
                                              -0.233   slack (VIOLATED)

Registering the decoded counter select in ``u_regs`` takes about 1 ns out of
this path. The SRAM reads close at +0.529 ns (access 6.898 ns, flop at the pin).

The eight scan chains hold 1,829 or 1,830 flops each. Chains 0 to 6 run
``core_clk``, one half of a receive domain, ``core_clk``, with two lockup
latches. Chain 7 also takes the 97 ``axi_clk`` flops, with four.

Hold was not judged: the negative figures come from ideal clocks and wait for
the tree and hold repair. The early sign-off run on the globally placed
database passed lock, exceptions, constrained and sdc once the scan ports had
``[[timing.port]]`` entries. ``check_floorplan`` passed.
