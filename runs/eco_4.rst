eco_4: the cut-chain correction on the routed 1.0 database
===========================================================

Cause
-----

Release 1.0 handled a run of express mPackets wrongly when each one is cut by
the ``/S/`` of the next. ``make probe-cut-chain`` (model/probe_cut_chain.py)
ended in ``BENCH FAIL``: on every port the descriptor of the middle frame of a
chain of three carried the first two bytes of the frame after it as its header
vector (port 2: ``c2ff`` where its own bytes are ``ab73``), and that third frame
was delivered.

The descriptor FIFO of each class has one entry at ``DESC_DEPTH`` 2. With
mPackets one word long, the first frame closes from the write controller's snap
stage in the same receive cycle in which the third mPacket's start cuts the
second frame. The first close takes the only entry, so the second frame must
wait, and the specification refuses every later frame of the class while a
descriptor waits. ``refuse_start`` of ``rx_write_ctrl`` looked only at closes
already registered (``closing_valid``, ``waiting_valid``) and at a full FIFO, so
it let the third frame start. That frame then wrote its first word into the
header context of the class, and the waiting descriptor took its vector from
there when it was stored.

The specification said neither that a cut frame closes before the mPacket that
cuts it starts, nor when a freed entry becomes usable to the receive side. Both
were settled in doc/interface.rst (Descriptor FIFOs). The second made the model
stricter than the design: it let a frame start 0.3 ns after the descriptor that
freed the entry transferred, while the design learns of the free entry through
a synchronizer. The model now also runs a late lower variant (doc/
verification.rst, Freed entries).

Fix
---

eco/rtl.patch adds one term to the refusal: a start is refused when a frame
closes from the snap stage while the start cuts the frame being written and
only one entry is left. At ``DESC_DEPTH`` 2 that is the snap close and the write
flag alone. An express end always closes, and a preemptable one stays open on
an mCRC, so each port gains these gates, derived by hand from the patched
logic:

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Instance
     - Cell
     - Function
   * - ``g_port[p].u_rx.u_express.refuse_cut``
     - ``sg13g2_a21o_1``
     - ``refuse | snap_valid & writing``
   * - ``g_port[p].u_rx.u_preempt.snap_closes``
     - ``sg13g2_nand2_1``
     - ``!(snap_terminate & preempt_mcrc_match)``
   * - ``g_port[p].u_rx.u_preempt.cut_write``
     - ``sg13g2_and2_1``
     - ``snap_valid & writing``
   * - ``g_port[p].u_rx.u_preempt.refuse_cut``
     - ``sg13g2_a21o_1``
     - ``refuse | cut_write & snap_closes``

Every load of the net ``g_port[p].u_rx.<class>_refuse`` moves to the new
gate's output, and each register output that a gate reads is taken from the
net of its buffer tree nearest the register that has room for one more load
(fanout 8). No register is added, so no clock tree or scan chain changes.
