repairs_2: the AXI slave and the core reset, before and after
=============================================================

Release 2.2's AXI slave learned the core side's reset only through
``core_up``, a flop on ``axi_clk`` that sampled the synchronized core reset at
each edge and that ``axi_rst_n`` cleared. After ``core_rst_n`` fell, a ready
already at 1 still accepted at the next ``axi_clk`` edge, a ready computed
there from the old ``core_up`` stayed up one more cycle, and the holds of a
write or read in flight took the same stale value. A write accepted 4 or 12 ns
before the assertion sent its register pulse into registers in reset and was
lost. After an AXI reset, ``core_up`` read the core side first at the third
edge, so the readies of the first access came one cycle late.

The repair (commit 4c760b7) clears ``core_up`` asynchronously from the
synchronized core reset, sets it at the first ``axi_clk`` edge after the
release, gates ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready`` and the
accept terms with it, and no longer clears it with ``axi_rst_n``. Its release
is a ``core_clk`` to ``axi_clk`` recovery path, so no new timing exception was
needed.

Tests
-----

Six directed tests were added to ``tb/directed/mmr_frontend_directed.sv``
(listed in doc/verification.rst). A monitor samples the handshakes 0.5 ns
before every ``axi_clk`` edge from the fall of ``core_rst_n`` to its
synchronized release. ``make directed`` with release 2.2's slave (the file at
82f2d78) and the final tests:

.. code-block:: text

   10693000 ps: fall at E1+4 ns: accepted at 10516000 ps, synchronized release at 10676000 ps
   11109000 ps: fall at E1+12 ns: accepted at 10932000 ps, synchronized release at 11100000 ps
   FAIL core_reset_ready_up
   11509000 ps: fall at E1-4 ns: accepted at 11348000 ps, synchronized release at 11500000 ps
   FAIL core_reset_valids_first
   11957000 ps: read in core reset: accepted at 11732000 ps, synchronized release at 11900000 ps
   FAIL core_reset_read
   12292000 ps: write accepted 48 ns after R2, expected 32 ns (R4)
   FAIL first_write_after_axi_reset
   12596000 ps: read accepted 48 ns after R2, expected 32 ns (R4)
   FAIL first_read_after_axi_reset
   13020000 ps: write, fall at A+4 ns: read of 00c gave 00000000, expected 5a000070
   13452000 ps: write, fall at A+12 ns: read of 00c gave 00000000, expected 5a000070
   14261000 ps: read, fall at A+4 ns: read data returned at 14100000 ps, synchronized release at 14244000 ps
   FAIL core_reset_after_write_accept
   DIRECTED FAIL (6 tests)

With the repaired slave all eleven directed tests pass, and so do the eleven
runs of the locked testbench (``make bench``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Test
     - Release 2.2 slave
     - Repaired slave
   * - ``core_reset_ready_up``
     - FAIL (taken at E2)
     - PASS
   * - ``core_reset_valids_first``
     - FAIL (taken at E2)
     - PASS
   * - ``core_reset_read``
     - FAIL (taken at E1)
     - PASS
   * - ``first_write_after_axi_reset``
     - FAIL (taken at R5)
     - PASS
   * - ``first_read_after_axi_reset``
     - FAIL (taken at R5)
     - PASS
   * - ``core_reset_after_write_accept``
     - FAIL (writes lost, reads returned in reset)
     - PASS

The first form of ``first_read_after_axi_reset`` expected the read at R3. No
document stated that, and the repaired slave raises ``s_axi_arready`` at the
first edge after its own release, as release 2.1 did, so it failed on the
repaired slave as well. The interface specification's ``axi_rst_n`` row now
states that a read or a write presented after the release is taken at the
second edge after it, and the test checks that rule (R4).

Each of these edits of the repaired slave, made in a scratch copy, was caught
by the new tests:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Edit
     - Failing tests
   * - ``core_up`` gate removed from ``s_axi_arready``
     - ``core_reset_read``
   * - ``core_up`` gate removed from the write readies
     - ``core_reset_ready_up``
   * - ``core_up`` also cleared by the AXI reset
     - ``first_write_after_axi_reset``
   * - ``reg_write`` without the ``core_up`` gate
     - ``core_reset_after_write_accept``
   * - ``core_up`` sampled at ``axi_clk`` edges, as in release 2.2
     - three of the four core reset tests (``core_reset_valids_first``
       survives)

Not covered
-----------

The readies now fall asynchronously with the reset. An assertion within a setup
or hold time of an ``axi_clk`` edge can reach the master and the slave
differently, and no simulation places it there. The integration notes (section
Resets) give the rule that avoids it. The OKAY of a write held over a core
reset is given before the register takes the write, and a write whose core
reset asserts after the next ``axi_clk`` edge following its accept is cleared by
the reset, as the ``core_rst_n`` row states.
