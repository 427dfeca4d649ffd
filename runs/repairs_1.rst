repairs_1: tests of the release 2.2 repairs, before and after
=============================================================

Release 2.1 broke two receive rules of IEEE 802.3br, refused frames with free
descriptor entries above ``DESC_DEPTH`` 2, and let three resets split an update
of stored data or of a register write. Each repair came with a test that was
run on the RTL before the repair and after it. All runs below are ``make
bench`` (Verilator, the locked testbench with the bound checks, the
``DESC_DEPTH`` 8 run and the directed tests) or parts of it.

mCRC and SMD-C codes
--------------------

The reference model now computes the mCRC as the FCS with its first two bytes
on the line inverted and decodes SMD-C2 as 0x9E and SMD-C3 as 0x2A, and its
cases were written again by ``make cases``. On the release 2.1 RTL, which
inverted the last two bytes and swapped the two codes, eight of the nine runs
failed:

.. code-block:: text

   conformance  ERROR 3532000 ps cycle 441: port 1 class 0 frame 0: got status 1 length 259 ...,
                expected frame 0 status 0 length 512 ..., first byte difference at 255
   backpressure ERROR 15428000 ps cycle 1928: port 0 class 1 frame 1: got status 1 length 545 ...,
                expected frame 1 status 1 length 541
   latency      BENCH PASS (express frames end in an FCS only)

With the CRC unit's compare pattern at 0x0000FFFF and the aligner's two codes
exchanged (commit 0957db6), the nine runs pass, with express latency 107.2 ns
and drain 371 core cycles as before.

Refusal above DESC_DEPTH 2
--------------------------

The ``DESC_DEPTH`` 8 run ``depth8/cut_refusal`` (model/gen_depth_cases.py)
holds the failing chain on port 3 (an express frame cut after 30 bytes, a
second cut before its first byte, then a good 90-byte frame) and the cut
chains of ``cut_chain``, against the model at four entries a class. Before the
repair:

.. code-block:: text

   port 3 class 1 frame 2: got status 0 length 64 ..., expected ... length 90
   read of 1f4: 00000001, expected 00000000

After it (commit ee23cf8, which takes an entry at the close when one is free,
writes each stored-ahead entry into the slot after those already stored, and
refuses only while a frame of the class waits) the run passes. The same RTL
passed scratch builds at ``DESC_DEPTH`` 3 to 8 with every run of
model/gen_cases.py evaluated at that depth. Those builds are not part of the
bench. The figures stayed at 107.2 ns and 371 cycles at every depth.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Release 2.1 RTL (0957db6)
     - Repaired RTL
   * - ``store_before_port_reset``: ``rx_rst_n`` asserted in the cycle in which
       an entry store is pending
     - FAIL, entry 0 not written, the reset cleared the store
     - PASS
   * - ``sram_write_guard``: write address register forced to a published,
       unread word
     - FAIL, ``sram word 016, published and unread, written from 615a534c to
       7d766f68``
     - PASS, and a legitimate write in the same run lands
   * - ``axi_during_core_reset``: write to ``SCRATCH`` and reads while
       ``core_rst_n`` is low
     - FAIL, 7 transfers accepted during the reset, ``SCRATCH`` reads 0
     - PASS, ``SCRATCH`` reads 0x5555AAAA
   * - ``axi_first_cycle_after_core_reset``
     - PASS
     - PASS
   * - ``axi_reset_during_write``: ``axi_rst_n`` falls 1 ns before the
       core edge that loads ``SCRATCH``
     - FAIL, the write signals change between ``axi_clk`` edges
     - PASS, ``SCRATCH`` reads 0x12345678
   * - bound check ``axi_write_checks`` in the ``resets`` run
     - FAIL, assertion in ``u_axi``
     - PASS
   * - bound check ``desc_fifo_checks``
     - PASS
     - PASS

The first-cycle test guards against a repair that blocks too much, so it
passes on both. The descriptor count check cannot tell the two RTLs apart,
because the old reset lost the store and the count step together in
zero-delay simulation. It was seen to fail on a copy in which a store that
meets a count step is dropped. No simulation here places a reset inside an
edge's setup window, so the repairs rest on the rule that the store and write
decisions sit in flops that the port reset does not clear, and on the SRAM
write port's refusal of published words.

Cost
----

``make bench`` now runs ten runs at ``DESC_DEPTH`` 2, the ``DESC_DEPTH`` 8 run
and the five directed tests in 48 s of wall time, builds included. The sign-off's
bench (ten runs) took 60 s beside a layout run.
