Integration notes
=================

``mmr_frontend`` is delivered as one hard block for a die corner against the pad
ring. Every signal pin is on its north edge, and its supply pins are TopMetal1
straps that the chip's TopMetal2 grid joins from above.

Views
-----

``make handoff`` builds the views from a clean checkout into build/handoff/:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``mmr_frontend.gds``
     - the final layout with the kit's cell and SRAM layouts
   * - ``mmr_frontend.lef``
     - abstract with pins and obstructions
   * - ``mmr_frontend.slow.lib``, ``mmr_frontend.fast.lib``
     - timing views of the functional mode, one corner each
   * - ``mmr_frontend.spef``
     - parasitics extracted from the final database
   * - ``mmr_frontend.v``, ``mmr_frontend.pg.v``
     - final netlist, without and with supply pins
   * - ``mmr_frontend.func.sdc``, ``mmr_frontend.shift.sdc``
     - constraints of both modes
   * - ``mmr_frontend.pins.csv``
     - every pin with its position, west to east

Each timing view is written in a session with only its own corner loaded, and
without the port drivers of the SDC, so that the chip's own drivers are not
counted twice. The kit's flow has one set of extraction rules, so one SPEF file
serves both corners. The Liberty views model the block with the tree as built,
so the clock latency at each port is part of every arc.

Pin order
---------

Pins are placed west to east in this order. Bus bits run from bit 0 in the
west.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - port 0 to port 3
     - ``rx_clk<p>``, ``rx_rst_n<p>``, ``rx_data<p>``, ``rx_ctrl<p>``,
       ``rx_verify<p>``, ``rx_respond<p>``
   * - core and scan
     - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - beat bus
     - ``out_valid``, ``out_ready``, ``out_data``, ``out_port``, ``out_class``,
       ``out_first``, ``out_last``, ``out_bytes``, ``out_error``
   * - descriptor bus
     - ``desc_valid``, ``desc_ready``, ``desc_vector``, ``desc_port``,
       ``desc_class``, ``desc_length``, ``desc_status``
   * - AXI4-Lite
     - ``axi_clk``, ``axi_rst_n``, ``s_axi_*``

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Note
   * - ``rx_clk0`` to ``rx_clk3``
     - 12.79872
     - recovered by each PCS, asynchronous to every other clock, may stop
   * - ``core_clk``
     - 8.0
     - 40.0 ns as ``scan_clk`` in shift mode
   * - ``axi_clk``
     - 16.0
     - divided from ``core_clk`` outside the block, rising edges aligned with
       it at the pins

The SDC declares ``axi_clk`` at its own port with the phase of ``core_clk``.
The chip must deliver the two with their rising edges aligned at the pins within
the clock uncertainty, because paths between the two domains are timed as
synchronous.

Resets
------

``rx_rst_n0`` to ``rx_rst_n3``, ``core_rst_n`` and ``axi_rst_n`` are active low,
assert asynchronously and are released inside the block through synchronizers.
A PCS must assert its port's reset before it stops ``rx_clk<p>`` and release it
16 cycles after the clock restarts. ``test_mode`` must be 0 in functional
operation and 1, with ``scan_en``, for scan shift.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``rx_data*``, ``rx_ctrl*``
     - ``rx_clk<p>``
     - input valid 5.8 ns max, 0.8 ns min after the clock at the pin
   * - ``rx_verify*``, ``rx_respond*``
     - ``rx_clk<p>``
     - output delay 5.0 ns
   * - ``out_*``, ``desc_*``
     - ``core_clk``
     - output delay 4.0 ns; ``out_ready``, ``desc_ready`` input delay 4.0 ns
   * - ``s_axi_*``
     - ``axi_clk``
     - input and output delay 8.8 ns

Core-side budgets count from the mean clock arrival at the block's registers.
The receive inputs count from ``rx_clk<p>`` at the pin. The SDC assumes that
every input is driven by ``sg13g2_buf_4`` and that every output drives 10 fF.

Static IR drop
--------------

The static drop limit of 3% per rail is used entirely inside this block. A
chip that spends part of that budget in its own grid must allocate the remainder
to this block and check it again.
