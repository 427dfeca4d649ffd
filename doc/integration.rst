Integration notes
=================

``mmr_frontend`` is delivered as one hard block for a die corner against the pad
ring. Every signal pin is on its north edge, which must face the neighbours that
its buses connect to. The supply pins are TopMetal1 straps, fed from above by the
chip's TopMetal2 grid. Whether the run below signed the block off, and
what it left open, is stated under Not checked.

.. include:: integration_figures.rst
   :start-after: .. begin-source
   :end-before: .. end-source

The tables of supplies, clocks and port timing are generated from those reports by
``scripts/integration_figures.py`` (doc/integration_figures.rst); the outline, pins
and straps are those of the frozen floorplan.

Outline and layers
------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die (block outline)
     - 2,911.20 x 1,829.52 um, 5.326 mm2, origin at the south-west corner
   * - core
     - 2,891.04 x 1,806.84 um, from (10.08, 11.34) um
   * - macros
     - eight ``RM_IHPSG13_2P_512x32_c2_bm_bist``, in two columns in the west

The block uses Metal1 to TopMetal1. Signals route on Metal2 to TopMetal1 and
clock trees on Metal3 to Metal5, and TopMetal2 carries no wire of the block.

.. list-table::
   :header-rows: 1

   * - Layer
     - Block
     - Chip over the block
   * - Metal1 to Metal5
     - cells, SRAMs (Metal1 to Metal4), routing, power rails and straps
     - none
   * - TopMetal1
     - signal routing, VDD and VSS straps (supply pins)
     - none, except TopVia2 onto the supply straps
   * - TopMetal2
     - none
     - power grid and signals

The LEF view obstructs Metal1 to TopMetal1 over the whole block except a margin
of about 10 um on the west, south and east edges.

Pins
----

The 582 signal pins are Metal4 rectangles of 0.24 x 1.0 um whose north side lies
on the die edge (y = 1,828.52 to 1,829.52 um). They sit on a pitch of 2.88 um,
six Metal4 tracks, in the order below from west to east. Each bus runs from
bit 0 in the west.

.. list-table::
   :header-rows: 1
   :widths: 14 50 8 28

   * - Group
     - Pins in order
     - Count
     - Centres, x (um)
   * - port 0
     - ``rx_clk0``, ``rx_rst_n0``, ``rx_data0``, ``rx_ctrl0``, ``rx_verify0``,
       ``rx_respond0``
     - 40
     - 296.64 to 408.96
   * - port 1
     - the same for port 1
     - 40
     - 689.28 to 801.60
   * - port 2
     - the same for port 2
     - 40
     - 1,082.40 to 1,194.72
   * - port 3
     - the same for port 3
     - 40
     - 1,435.68 to 1,548.00
   * - core and scan
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 20
     - 1,550.88 to 1,605.60
   * - beat bus
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_port``, ``out_class``,
       ``out_first``, ``out_last``, ``out_bytes``, ``out_error``
     - 140
     - 1,608.48 to 2,008.80
   * - descriptor bus
     - ``desc_valid``, ``desc_ready``, ``desc_vector``, ``desc_port``,
       ``desc_class``, ``desc_length``, ``desc_status``
     - 148
     - 2,011.68 to 2,435.04
   * - AXI4-Lite
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_awaddr``, ``s_axi_awprot``,
       ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata``, ``s_axi_wstrb``,
       ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp``, ``s_axi_bvalid``,
       ``s_axi_bready``, ``s_axi_araddr``, ``s_axi_arprot``, ``s_axi_arvalid``,
       ``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - 114
     - 2,437.92 to 2,763.36

The ports themselves are specified in Interface specification, section Ports.

Supplies and IR drop
--------------------

``VDD`` has 38 and ``VSS`` 39 TopMetal1 straps, 5.0 um wide, running north to
south over the core on a pitch of 75.6 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Strap centres, x (um)
     - Strap extent, y (um)
   * - ``VDD``
     - 66.78 + 75.6 k, k = 0 to 37
     - 11.12 to 1,825.96
   * - ``VSS``
     - 28.98 + 75.6 k, k = 0 to 38
     - 10.71 to 1,826.37

The chip's TopMetal2 grid must run east to west over the block with a ``VDD``
and a ``VSS`` strap every 100 um, ``VDD`` at y = 45 + 100 k um and ``VSS`` at
y = 65 + 100 k um in block coordinates, and must drop a TopVia2 array at every
crossing with a block strap of its net. The static IR analysis fed the block only
at these crossings (684 for ``VDD``, 702 for ``VSS``), each an ideal 5 x 5 um
source. A chip grid with another pitch or offset needs new feed points
(``make power-sources``, after its pitch and offsets are changed) and a new IR
analysis of the block.

The specification allows a static drop of 3% of the supply on each rail, 36 mV at
1.2 V. The drops of the chip grid and of the block add, so the chip grid, from
its supply to the crossings above the block, may use only what the block leaves.

.. include:: integration_figures.rst
   :start-after: .. begin-ir
   :end-before: .. end-ir

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period (ns)
     - Source
   * - ``rx_clk0`` to ``rx_clk3``
     - ``rx_clk0`` to ``rx_clk3``
     - 12.79872
     - recovered by each PCS, asynchronous to every other clock, may stop
   * - ``core_clk``
     - ``core_clk``
     - 8.0
     - the switch's core clock
   * - ``axi_clk``
     - ``axi_clk``
     - 16.0
     - ``core_clk`` divided by 2 outside the block
   * - ``scan_clk`` (shift mode)
     - ``core_clk``
     - 40.0
     - the tester

The block expects ``axi_clk`` to be ``core_clk`` divided by two outside it, with
each rising edge of ``axi_clk`` aligned with a rising edge of ``core_clk`` at the
pins. The SDC declares ``axi_clk`` at its own pin with the phase of ``core_clk``,
and the paths between the two domains are timed as synchronous. Their worst
slacks in mode ``func``, over the endpoints whose worst path crosses:

.. include:: integration_figures.rst
   :start-after: .. begin-crossing
   :end-before: .. end-crossing

Insertion delay runs from the clock pin, driven by ``sg13g2_buf_4`` as the SDC
assumes, to the clock pins of the registers, from the sign-off timing on
extracted parasitics. The reference arrival is that of the register whose
arrival is nearest the mean, from which the SDC counts the core-side and receive
event budgets. The SRAMs' read clocks are not in these figures; the project's
clock report of the same run checks each against its capture flops.

.. include:: integration_figures.rst
   :start-after: .. begin-clocks
   :end-before: .. end-clocks

A chip driver weaker or stronger than ``sg13g2_buf_4`` on a clock pin moves these
arrivals, most of all on ``core_clk``, the largest tree.

Resets
------

Every reset is active low, asserts asynchronously and is released by a two-flop
synchronizer in its own domain. The synchronized reset is released on the second
rising edge of its clock after the pin rises, so that clock must run for the
release. ``test_mode`` at 1 holds every synchronized reset inactive.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Released on
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - receive side of port p
     - the second rising edge of ``rx_clk<p>``
   * - ``core_rst_n``
     - readers, arbiter, registers and counters
     - the second rising edge of ``core_clk``
   * - ``axi_rst_n``
     - AXI4-Lite slave
     - the second rising edge of ``axi_clk``

Each reset may be asserted and released alone. What each one does is given in
Interface specification, section Clocks and resets. While ``core_rst_n`` holds
the registers, the AXI slave keeps ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` low, so a master's accesses wait for the release and then
complete in the usual cycles. The readies fall with the assertion itself, not at
an ``axi_clk`` edge, because a ready that is already high must not take a
transfer into registers in reset. An assertion within a setup or hold time of an
``axi_clk`` rising edge can therefore reach the master and the slave differently
at that edge. The master can then count a transfer as accepted that the slave
did not take, and wait for its response without end. A system that resets the
core side while AXI accesses can be in flight should assert ``core_rst_n`` from
a register on the falling edge of ``core_clk``, which is 4 ns away from every
``axi_clk`` rising edge. The reset pins are asynchronous to every clock, and
their release paths inside the block are bounded to 8.0 ns, with at least 4.80
ns of slack in every mode and corner.

A port is stopped and restarted in this order:

#. The PCS drives ``rx_rst_n<p>`` low while ``rx_clk<p>`` still runs.
#. It stops ``rx_clk<p>`` and keeps the reset low while the clock is stopped.
#. It restarts ``rx_clk<p>`` and releases ``rx_rst_n<p>`` 16 or more cycles
   later. The core side needs these cycles to see the port go down.
#. The port accepts frames from the next SMD-E or SMD-S once the handshake has
   completed, at most 64 ``rx_clk<p>`` cycles after the later of the release and
   the end of the core side's flush. Frames that start earlier are dropped and
   not counted.

``core_clk`` must run throughout, because the core side flushes the port on it.
The other ports see nothing of the stop (Interface specification, section Port
stop and restart).

Scan
----

The block has full scan in eight chains. The SRAMs are not scanned, and their
BIST inputs are tied off.

.. list-table::
   :header-rows: 1

   * - Pin
     - Shift
     - Functional
   * - ``test_mode``
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
   * - ``core_clk``
     - scan clock, 40 ns (25 MHz)
     - core clock
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain ends, 10.0 ns input and output delay
     - timed on ``core_clk`` with 4.0 ns

In test mode each receive domain and the AXI domain take ``core_clk`` through
their root clock muxes, so ``rx_clk0`` to ``rx_clk3`` and ``axi_clk`` are ignored
and the resets are held inactive.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latches
   * - 0
     - 1,670
     - 2
   * - 1 to 6
     - 1,671
     - 2 each
   * - 7
     - 1,671
     - 4

One load therefore takes 1,671 shift cycles, 66.8 us at 25 MHz. The scan shift
simulation of the same run shifts 1,735 bits through every chain of the final
netlist and checks that they arrive intact.

Port timing
-----------

The tables give the worst slack in ns of the paths through each group of pins,
from the sign-off timing with extracted parasitics and 5% OCV. Each input is
driven by ``sg13g2_buf_4`` and each output drives 10 fF. The receive inputs
count from ``rx_clk<p>`` at the pin, and every other budget from the reference
arrival of its clock (see Clocks). A negative slack is set in bold.

Worst slack of each check over the whole block:

.. include:: integration_figures.rst
   :start-after: .. begin-summary
   :end-before: .. end-summary

Mode ``func``:

.. include:: integration_figures.rst
   :start-after: .. begin-func-ports
   :end-before: .. end-func-ports

The receive inputs of each port, ``rx_data<p>`` and ``rx_ctrl<p>``, which need
the most hold delay at the slow corner:

.. include:: integration_figures.rst
   :start-after: .. begin-receive
   :end-before: .. end-receive

Mode ``shift``, with every port timed on ``scan_clk`` at 10.0 ns; the reset pins
and the clock pins, which have no port budget in this mode, are left out:

.. include:: integration_figures.rst
   :start-after: .. begin-shift-ports
   :end-before: .. end-shift-ports

Views
-----

``make handoff`` builds the views from the final database into build/handoff/.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the final layout, streamed with the kit's cell and SRAM layouts
   * - LEF
     - abstract with pins, obstructions, and antenna gate and diffusion areas
       on the pins
   * - Liberty, slow, typ and fast
     - timing model of mode ``func``, one corner each
   * - netlist, without and with supplies
     - the final netlist, the second with ``VDD`` and ``VSS`` connections
   * - SPEF
     - parasitics extracted from the final database
   * - SDC, ``func`` and ``shift``, each at slow, typ and fast
     - stand-alone constraints, every port delay a number against its clock
       at the pin, resolved with that corner's clock arrivals
   * - pin order
     - CSV of every signal and supply pin with its side, layer and offset,
       west to east
   * - reports
     - worst paths per mode and corner (setup and recovery, hold and
       removal), a table of the worst setup and hold path of each with its
       clocks, port budgets, insertion and skew per domain, and the worst
       static drop per rail with its feed points, all from the sign-off run
   * - README.txt
     - the run and commit of the views, and their notes

The port delays of the project's constraints are taken against the mean clock
arrival inside the block, which differs by corner, so each mode has one SDC per
corner. ``make handoff`` reads every SDC back on the routed design and compares
its slack with the project's constraints at every port.

In shift mode ``scan_en`` holds every scan flop on its scan input, so the hold
checks from registers to the functional D inputs of the scan flops are removed.
The shift SDC selects those pins by a query that a flat netlist answers, the D
pins of every ``sg13g2_sdfrbpq*`` cell, and names none of them.

Each Liberty view is written in a session with only its corner loaded, and
without the port drivers of the SDC, so that the chip's own drivers are not
counted twice. It models the clock trees as built, so the insertion delay at
each clock pin is part of every arc. The kit's flow has one set of extraction
rules, so one SPEF file serves every corner.

Not checked
-----------

The views are of release 2.1, the design of release 2.0 with its clock trees
rebuilt for power and built again from synthesis. Its make signoff run
(signoff_full_10) passed every check but the IR check, whose feed points were
still those of the 2.0 die; with new feed points the sign-off on the same
database (signoff_full_11) and the release bars (release_4, runs/release_4.rst)
passed, and the project's own checks passed. The hand-off reports name the worst setup,
hold and clock gating path of each mode and corner (reports/worst_paths.csv).

The following were not run for this block:

* timing in scan capture (``test_mode`` = 1, ``scan_en`` = 0), which has no SDC,
  and any ATPG pattern or fault coverage
* a test of the SRAMs, whose BIST inputs are tied off
* metal density in DRC
* LVS inside the SRAMs, which the check treats as the kit's black boxes
* IR drop with the chip's real grid, dynamic IR drop and crosstalk
* power at any corner but typical, and glitch power, which the activity of a
  simulation without cell delays leaves out
* the Liberty and LEF views against the flat netlist in a chip context
