Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. A second review of the plan followed, also by reading only. Each row
gives the failing case that was shown, its severity, the fix now in the
specification or the reason for none, and the test or run that covers it. Run
names are the testbench runs of doc/verification.rst and the flow runs of runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fragment ending mid-word (99.1.7 part A: 255 bytes and an mCRC, then
       SMD-C0 and 257 bytes) is stored one lane late from byte 255 and leaves
       marked good; in 99.1.5 part B an mCRC filling a word is streamed as data.
     - serious
     - The write controller keeps a byte offset and a held partial word per
       class, merges each continuation at that offset, holds the last four
       bytes of every mPacket until ``/T/``, and publishes only complete words
       before them.
     - bench runs ``errors`` (99.1.5 B, 99.1.7 A to C in every lane with express
       frames between fragments) and ``conformance``; the write pipeline model
   * - R2
     - A streamed 1,518-byte frame leaves at the port's pace, about 602 core
       cycles, so 380 cycles cannot hold for it.
     - serious
     - 380 cycles is the drain of a stored frame. ``drain_cycles`` is measured
       on a frame completely stored before ``out_ready`` rises.
     - bench run ``workload``, FIGURE drain_cycles; goal bench_drain_cycles
   * - R3
     - A 65-byte express frame with SMD-E in lane 1 needs a fifth receive cycle
       (120.0 ns against 115.2 ns).
     - serious
     - The aligner carries the bytes that share the terminate word, and the
       CRC unit folds up to 7 bytes in the terminate cycle, so the descriptor
       is written at the fourth edge after ``/T/``.
     - bench run ``latency``, FIGURE express_latency_ns; goal
       bench_express_latency_ns
   * - R4
     - With ``DESC_DEPTH`` = 2 a preempted frame that reserved its entry at
       SMD-S blocks two back-to-back minimum express frames.
     - serious
     - An entry is taken only when a frame closes. A close that finds the FIFO
       full stays pending, and a new frame of that class is refused and
       counted. A frame is refused only while a descriptor of its class waits
       for an entry, at every ``DESC_DEPTH`` from 2 to 8.
     - bench run ``backpressure`` (bursts of 200 minimum express frames with a
       preempted frame waiting); the bench run at ``DESC_DEPTH`` 8 with the
       cut chains of ``cut_chain`` and ``stop_cases``
   * - R5
     - One descriptor FIFO in completion order blocks express frames behind a
       long preemptable frame and can merge two express frames.
     - serious
     - One descriptor FIFO per class. The first word of a class's next frame
       is published at least two receive cycles after the previous frame's
       descriptor.
     - bench run ``backpressure`` (``out_ready`` low for 5 us during P1, P2, E1,
       E2)
   * - R6
     - A reset half a cycle before an express descriptor is written aborted a
       complete frame, queued frames were cleared uncounted, and the stopped
       frame had no descriptor.
     - serious
     - Pointers and event counts hold through the reset. The core side
       delivers every frame whose descriptor was written, ends each open frame
       with an error beat and a stopped descriptor, and only then raises
       ``flushed``.
     - bench run ``stop_cases`` (resets at every receive cycle from T to T+8
       after an express terminate, a stop with ``out_ready`` low)
   * - R7
     - A core reset alone left the receive pointers ahead of the reset core
       pointers, so old words were replayed as frames.
     - serious
     - ``flushed`` is held high through a core reset. A running receive side
       that sees it drops frames without counting them, clears its pointers
       and comes up through the handshake.
     - bench run ``resets`` (``core_rst_n`` for 10 cycles at full load, AXI
       access in the first cycle after release); Murphi message model
   * - R8
     - Erred SMDs, SMD-C without a frame, verify, respond and refused frames
       write nothing and never reached the counters.
     - serious
     - ``rx_events`` keeps a 4-bit Gray count per event, synchronized like the
       pointers, and ``core_regs`` adds the steps.
     - bench runs ``conformance`` (99.2.7), ``errors`` and ``backpressure``
       (refusals); counters read over AXI
   * - R9
     - A Gray pointer from ``core_clk`` bounded to 12.8 ns can have two steps
       in flight.
     - minor
     - Every asynchronous crossing is bounded to 8.0 ns.
     - signoff crossings and timing checks
   * - R10
     - A receive clock tree reaches input registers at the north edge, its
       lane and its descriptor FIFOs, so its earliest leaf sits late and hold on
       the receive inputs needs delay.
     - minor
     - 0.4 to 1.2 ns of hold delay is budgeted on each of the 144 receive
       inputs.
     - clock tree figures per domain; hold on ``rx_data*`` and ``rx_ctrl*`` at
       both corners
   * - R11
     - The cell area was estimated low (0.49 mm2 of storage before logic).
     - minor
     - The floorplan derives the outline from the synthesized area.
     - synthesis area at the depths tried (runs/); CI floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An asynchronous port reset that lands in the setup window of the SRAM
       write registers or the pointers can write a wrong address or publish a
       half-cleared descriptor, and the damaged frame is then delivered as
       good.
     - serious
     - The SRAM write registers, descriptor entries, pointers and event counts
       are not on the asynchronous reset. An entry store or SRAM write is
       decided one edge ahead in flops that the port reset does not clear, so
       it completes whole at the next edge, where a pointer or count step that
       needs it may land too. Gray pointers and counts step one bit at a
       time, so a reset leaves the old or the new value. The SRAM write port
       refuses any address among the words published and not yet freed. The
       core side waits four cycles before it takes its copies.
     - bench runs ``stop`` and ``stop_cases``; the directed reset and AXI
       tests of ``make bench``; recovery and removal in timing sign-off.
       Zero-delay simulation cannot place a reset inside an edge's setup
       window.
   * - S2
     - After a one-cycle ``core_rst_n`` the core side could take the old high
       ``port_up`` as the end of the handshake and replay old SRAM data.
     - serious
     - After a core reset each core side holds ``flushed`` for 32 core cycles
       before it looks at ``port_up``, longer than a running receive side needs
       to drop it.
     - bench run ``resets`` (one-cycle ``core_rst_n``); Murphi message model
   * - S3
     - A preempted frame whose stored words were all sent and that is then
       aborted had no byte left for a last beat.
     - serious
     - The reader holds a full beat until a later word or the descriptor is
       visible. A frame closed with no stored byte produces only a
       descriptor.
     - bench runs ``errors`` (mPackets cut within their first word) and
       ``stop_cases``
   * - S4
     - Event counters gained the events from before a core reset or a port
       restart.
     - serious
     - The receive side clears its event counts with its pointers. While
       ``flushed`` is high the core side copies the counts without counting.
     - bench run ``resets`` (counters read 0 after a core reset)
   * - S5
     - A frame over 2,047 bytes was reported good with a wrapped length.
     - serious
     - A frame is at most 2,000 bytes. The 2,001st byte closes it as oversize
       with its first 2,000 bytes.
     - bench run ``errors`` (frames of 2,001 to 2,112 bytes)

Release 2.0 review
------------------

The plan for release 2.0 (clock gating for power) was reviewed in the same way,
from the requirements and the plan's power section alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - At about 26 fJ a flop a cycle, gating the counters, descriptor entries,
       header banks and idle CRC state saves about 10.9 mW even if they never
       clock, against the 18.24 mW needed; the SRAMs and the logic and data
       nets were left out of the estimate.
     - serious
     - The power of release 1.1 is measured by group and unit first, each
       gated group is listed with its measured power and expected saving less
       its gates, and the readers' pack slices and beat registers, the
       descriptor queues and the arbiter's registers are gated as well.
     - power_1 (breakdown of 1.1 and plan); ``make power-place`` on the gated
       design after the clock tree (power_2); sign-off's power of 2.0,
       83.22 mW against 120.24 mW, by group and unit (signoff_full_9,
       runs/power_3.rst)
   * - P2
     - The only gate cell has one drive strength and, driving eight buffers,
       takes about 0.48 ns more than a buffer, so port 3's descriptor entries
       on ``rx_clk3`` and the reader branches below the port-stop gates would
       exceed 2.7 ns of insertion under ``scan_clk``.
     - serious
     - Every gate is a leaf that drives at most 8 flops, one wrapper instance
       for each slice, placed in the RTL so that the tools need not clone it.
     - clock reports of both modes at slow and fast, which count gated flops
       and name both branches; on the routed database port 3's descriptor
       entries reach 2.691 ns in ``func`` and 2.438 ns under ``scan_clk``, the
       readers' port-stop branches 2.33 to 2.38 ns, every domain within 2.7 and
       0.6 ns (signoff_full_9; the tree stage in runs/cts_gating_1.rst)
   * - P3
     - A gate at the top of a subtree sees its edge about 0.81 ns before its
       flops, so its enable loses about 0.4 ns against the data path it
       replaces, more than the 0.165 ns of core setup slack.
     - minor
     - Leaf gates, which see their edge about 0.3 ns early; the gating check
       is a setup and hold check around the rising edge at the gate.
     - the flow's gating slack per mode and corner at every stage; sign-off's
       checks at the ``GATE`` pins of all 1,179 gates in both modes at slow,
       typical and fast, worst setup +0.533 ns (``func``, slow, an arbiter
       descriptor gate from ``desc_ready``) and worst hold +0.278 ns (fast);
       the worst path of 1.1 into ``u_arbiter`` has +0.193 ns
       (signoff_full_9)
   * - P4
     - An enable built from the first 16 bytes loses a VLAN-tagged frame's
       EtherType, which is in bytes 16 and 17.
     - minor
     - Each header bank word is gated by the parser's own load of that word.
     - the bench compares every descriptor's vector with the model; all nine
       runs carry VLAN-tagged frames (121 of 689 frames in ``workload``, 435
       of 2,151 in ``backpressure``)


Release 2.1 review
------------------

The plan for release 2.1 (power recovery in the clock trees) was reviewed in
the same way, from the requirements and the plan's clock tree section alone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Padding compares each branch with its domain's latest register, so
       shortening the 0.94 ns leg from the ``rx_clk3`` pin to its root mux
       moves all 1,626 registers alike and saves no padding, and a reader
       spine made more than about 0.08 ns faster takes a new pad at its root.
     - serious
     - Power is sought at the branch that sets each domain's latest register
       below its root (in every receive domain a descriptor-entry slice whose
       far flops took pads for slew, now driven by a ``buf_16``); the legs get
       a ``buf_16`` at the pin and on each repeater, counted as insertion
       margin only.
     - runs/clock_tree_1.rst names each domain's latest branch and the pads
       by reason on 2.0; runs/clock_tree_2.rst the same on 2.1
   * - T2
     - ``scan_en`` was buffered before the gates moved to the middle of their
       flops, and every later repair skipped the constant net, so reader 0's
       port-stop gate saw 2.497 ns at ``SCE`` against 2.507 ns, while the
       sign-off times slew on constant nets.
     - serious
     - The repairs after the tree, at global route and in the ECO lift the
       case on ``scan_en`` and ``test_mode`` for slew, capacitance and fanout.
     - ``make scan-en-slew`` on the sign-off's slow parasitics, 1.362 ns at
       that pin against 2.507 ns; the sign-off's electrical check
       (signoff_full_10, signoff_full_11)
   * - T3
     - Skews of 0.27 to 0.38 ns at the tree stage grow to 0.35 to 0.48 ns
       extracted, mostly from the spread inside branches, so a margin of 0.6 ns
       less the route's growth alone would let the extracted skew reach about
       0.78 ns.
     - minor
     - The padding margin is the skew limit less the spread inside branches,
       the route's growth and a reserve for the sign-off's slow parasitics:
       0.25 ns.
     - clock reports of both modes at slow, typical and fast on extracted
       parasitics, worst skew 0.445 ns; 0.486 ns on the sign-off's slow
       parasitics (signoff_full_10, runs/clock_tree_2.rst)
   * - T4
     - A delay gate is slower at slow than the ``buf_4`` chain of equal delay
       is, by 47 ps more at fast than the 5% derate covers, so a padded branch
       arrives early at fast and a hold path like 2.0's worst (+0.049 ns)
       falls to about zero.
     - minor
     - Padding is ``buf_1`` only and delay gates stay out of clock paths;
       each padded branch is checked at slow and fast.
     - hold at fast in both modes, worst +0.055 ns, and the clock reports at
       fast (signoff_full_10, signoff_full_11)

Release 2.1 defects
-------------------

Six defects of the release 2.1 RTL were found against IEEE 802.3br and the
specification after its sign-off. They are kept here in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A standard verify mPacket (60 zero bytes and the mCRC 0xF7, 0x76,
       0x12, 0x04) gave no ``rx_verify<p>`` pulse and no count, and a first
       fragment ending in its mCRC closed as crc_error, because the last two
       bytes on the line were inverted instead of the first two.
     - serious
     - The CRC unit takes as mCRC the FCS with its first two bytes on the
       line inverted (MAC Merge Frame Preemption Conformance Test Plan,
       Annex A). The specification, the model and the cases follow the same
       definition.
     - the bench's nine runs with the model's cases
   * - D2
     - A frame with frame count 2 sent as SMD-S2 and SMD-C2 (0x9E) closed as
       aborted after its first fragment and lost its continuations, because
       0x9E was decoded as SMD-C3 and 0x2A as SMD-C2.
     - serious
     - The aligner decodes SMD-C2 as 0x9E and SMD-C3 as 0x2A (IEEE 802.3br,
       Table 99-1), as do the specification and the model.
     - the bench's nine runs with the model's cases
   * - D3
     - At ``DESC_DEPTH`` 8, an express frame cut after 30 bytes by the
       ``/S/`` of a second one, itself cut before its first data byte by the
       ``/S/`` of a good 90-byte frame, left that third frame refused and lost
       with at most two of four entries in use, because a close waiting for
       its commit counted as a full FIFO.
     - serious
     - A frame is refused only while a descriptor of its class waits for an
       entry, at every ``DESC_DEPTH`` from 2 to 8, and a waiting frame keeps
       its own header vector.
     - the bench run at ``DESC_DEPTH`` 8 of ``make bench``, with the cut
       chains of ``cut_chain`` and ``stop_cases``
   * - D4
     - An ``rx_rst_n<p>`` assertion inside the setup window of the edge that
       stores a descriptor entry and steps its count, or of the edge that
       registers an SRAM write from the skid or terminal address, could
       publish an entry mixed from two descriptors, after which the flush
       never ended, or write a word of a frame delivered as good.
     - serious
     - Entry stores and SRAM writes are decided one edge ahead in flops that
       the port reset does not clear, so they complete whole, and the SRAM
       write port refuses any address among the words published and not yet
       freed.
     - the directed reset and AXI tests of ``make bench``; bench runs
       ``stop`` and ``stop_cases``
   * - D5
     - A write of ``SCRATCH`` presented while ``core_rst_n`` was low was
       accepted and answered OKAY but lost, and a read in the reset returned
       data from registers being cleared. A slave that saw the core reset
       only at ``axi_clk`` edges still accepted at the first two edges after
       the assertion.
     - serious
     - The AXI slave's readies and accept terms are gated by a flop that
       the synchronized core reset clears at its assertion and that is set
       at the first ``axi_clk`` edge after the release. A write or read
       accepted at the ``axi_clk`` edge before the assertion waits for the
       release. The AXI reset does not clear that flop.
     - the directed reset and AXI tests of ``make bench``
   * - D6
     - An ``axi_rst_n`` assertion just before the ``core_clk`` edge that
       applies a write of ``SCRATCH`` left each bit with the old value, the
       new value or 0 (0xCAFEBABE written with 0x12345678 could read
       0x1234BABE), and a ``CLEAR`` in flight cleared part of its port's
       counters.
     - serious
     - ``reg_write`` and its address, data and strobes change only at
       ``axi_clk`` edges and are cleared synchronously, so a write that an
       AXI reset meets is applied whole or not at all.
     - the directed reset and AXI tests of ``make bench``; the bound check
       that ``reg_write`` and its data change only at ``axi_clk`` edges
