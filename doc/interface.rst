Interface specification
=======================

``mmr_frontend`` receives four 2.5 Gb/s MAC merge streams, one per port, each on
its own recovered clock. It separates express from preemptable traffic,
reassembles preemptable frames from their fragments, checks CRC and mCRC,
extracts a 128-bit header vector, and hands every frame to the switch core as a
stream of 128-bit beats on ``core_clk`` with one descriptor per frame. Registers
and counters are reached over AXI4-Lite on ``axi_clk``.

This document states what is seen at the ports and registers. The testbench and
the reference model are written from it.

Ports
-----

All signals are active high unless the name ends in ``_n``. ``<p>`` is the port
number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``rx_clk<p>``
     - in
     - 1
     - 
     - Receive clock of port p, 78.125 MHz, may stop
   * - ``rx_rst_n<p>``
     - in
     - 1
     - async
     - Receive reset of port p
   * - ``rx_data<p>``
     - in
     - 32
     - ``rx_clk<p>``
     - Four byte lanes, lane 0 in bits 7:0 and first in time
   * - ``rx_ctrl<p>``
     - in
     - 4
     - ``rx_clk<p>``
     - Control flag of each lane
   * - ``rx_verify<p>``
     - out
     - 1
     - ``rx_clk<p>``
     - Pulse of one cycle for each valid verify mPacket
   * - ``rx_respond<p>``
     - out
     - 1
     - ``rx_clk<p>``
     - Pulse of one cycle for each valid respond mPacket
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 125 MHz; scan clock in shift mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``core_clk`` for every domain and holds resets off
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``core_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``core_clk``
     - Scan chain outputs; in functional mode they follow the last flop of each chain
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - Beat valid
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - Beat ready
   * - ``out_data``
     - out
     - 128
     - ``core_clk``
     - Beat data, byte k of the beat in bits 8k+7:8k
   * - ``out_port``
     - out
     - 2
     - ``core_clk``
     - Receive port of the beat
   * - ``out_class``
     - out
     - 1
     - ``core_clk``
     - 1 for express, 0 for preemptable
   * - ``out_first``
     - out
     - 1
     - ``core_clk``
     - First beat of a frame
   * - ``out_last``
     - out
     - 1
     - ``core_clk``
     - Last beat of a frame
   * - ``out_bytes``
     - out
     - 4
     - ``core_clk``
     - Valid bytes of the beat minus one; 15 on every beat but the last
   * - ``out_error``
     - out
     - 1
     - ``core_clk``
     - On the last beat, the frame's status is not good
   * - ``desc_valid``
     - out
     - 1
     - ``core_clk``
     - Descriptor valid
   * - ``desc_ready``
     - in
     - 1
     - ``core_clk``
     - Descriptor ready
   * - ``desc_vector``
     - out
     - 128
     - ``core_clk``
     - Header vector
   * - ``desc_port``
     - out
     - 2
     - ``core_clk``
     - Receive port
   * - ``desc_class``
     - out
     - 1
     - ``core_clk``
     - 1 for express, 0 for preemptable
   * - ``desc_length``
     - out
     - 11
     - ``core_clk``
     - Bytes of the frame on the beat bus
   * - ``desc_status``
     - out
     - 4
     - ``core_clk``
     - Status code in bits 2:0, VLAN tag present in bit 3
   * - ``axi_clk``
     - in
     - 1
     - 
     - 62.5 MHz, rising edges aligned with ``core_clk``
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - Byte address; bits 1:0 are ignored
   * - ``s_axi_awprot``, ``s_axi_arprot``
     - in
     - 3
     - ``axi_clk``
     - Not used
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rready``
     - 
     - 1
     - ``axi_clk``
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32
     - ``axi_clk``
     - Write and read data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Byte strobes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - Always OKAY (0)

Receive line format
-------------------

Each ``rx_clk<p>`` cycle carries four byte lanes. A lane with its ``rx_ctrl``
bit set holds a control character: idle ``/I/`` (0x07), start ``/S/`` (0xFB),
terminate ``/T/`` (0xFD) or error ``/E/`` (0xFE). Lanes after a ``/T/`` in the
same word hold idles.

An mPacket starts with ``/S/`` in any lane. It is followed by preamble bytes
(0x55) of any number, then the SMD, then for an SMD-C the frag_count byte, then
the mPacket's data, and it ends at ``/T/``. The last four data bytes before
``/T/`` are its CRC field. The first data byte after the SMD (or frag_count) is
byte 0 of the mPacket.

.. list-table:: Delimiters (IEEE 802.3br, Table 99-1)
   :header-rows: 1

   * - Code
     - Meaning
   * - 0xD5
     - SMD-E, express frame
   * - 0x07
     - SMD-V, verify
   * - 0x19
     - SMD-R, respond
   * - 0xE6, 0x4C, 0x7F, 0xB3
     - SMD-S with frame count 0, 1, 2, 3
   * - 0x61, 0x52, 0x9E, 0x2A
     - SMD-C with frame count 0, 1, 2, 3
   * - 0xE6, 0x4C, 0x7F, 0xB3
     - frag_count 0, 1, 2, 3 (the byte after an SMD-C)

Any other value in the SMD position is an erred SMD. A frag_count byte that is
none of the four codes counts as a wrong frag_count. An mPacket that ends, at
``/T/`` or at any other control character, in the word that holds its SMD (or
its frag_count), or before its SMD, is ignored and not counted. An mPacket with
fewer than four data bytes matches neither CRC nor mCRC.

The CRC is the Ethernet FCS: the CRC-32 of the bytes, complemented and sent
least significant byte first (for the bytes 0x31 to 0x39 of "123456789" the
field is 0x26, 0x39, 0xF4, 0xCB). The mCRC of the same bytes is the FCS with its
first two bytes on the line inverted (0xD9, 0xC6, 0xF4, 0xCB), as defined in
the MAC Merge Frame Preemption Conformance Test Plan, Annex A. For the 60 zero
bytes of a verify mPacket the FCS is 0x08, 0x89, 0x12, 0x04 and the mCRC 0xF7,
0x76, 0x12, 0x04. For a preemptable frame both are computed over all of the
frame's data bytes received so far, across its fragments, excluding the mCRC
fields.

Receive processing
------------------

The receive side of a port accepts frames only while it is running (see
`Port stop and restart`_). Express and preemptable frames are handled
independently: an express frame can arrive between two fragments of a
preemptable frame.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - mPacket
     - Outcome
   * - SMD-E
     - Starts an express frame. At ``/T/`` it closes as good if the CRC field is
       the CRC of the bytes before it, else as CRC error.
   * - SMD-S
     - Starts a preemptable frame with that frame count and an expected
       frag_count of 0. A preemptable frame that is still open is first closed
       as aborted. At ``/T/``: a CRC field equal to the mCRC ends the fragment
       and the frame stays open; equal to the CRC closes the frame as good;
       anything else closes it as CRC error.
   * - SMD-C with an open frame
     - If the frame count matches the open frame and frag_count is the expected
       one, the data continues the frame exactly where the previous fragment
       ended, and the expected frag_count steps 0, 1, 2, 3, 0. Otherwise the
       open frame closes as aborted and the mPacket is discarded. ``/T/`` is
       handled as for SMD-S.
   * - SMD-C, no open frame
     - Discarded and counted as an SMD-C without a frame.
   * - SMD-V, SMD-R
     - Valid if the CRC field is the mCRC of the bytes before it, whatever
       their number or value. A valid one pulses ``rx_verify<p>`` or
       ``rx_respond<p>`` once and is counted. Nothing is written.
   * - Erred SMD
     - Discarded and counted. An open preemptable frame stays open.
   * - ``/S/`` or any other control character but ``/T/`` inside an mPacket
     - The open frame of the mPacket's class closes as aborted. A ``/S/``
       starts a new mPacket.

The four bytes of a CRC field that matched the CRC are kept with the frame. An
mCRC field is never stored, so an express frame that ends with an mCRC closes as
CRC error without those four bytes. A field that matched neither is kept.

A frame is at least 64 and at most 2,000 bytes, FCS included. A frame that
closes with a matching CRC but fewer than 64 bytes closes as undersize. The
2,001st byte of a frame closes it as oversize, holding its first 2,000 bytes, and
the rest of its mPacket is discarded. A byte counts as a frame byte once four
more bytes of its mPacket have arrived, or at a ``/T/`` whose CRC field is kept,
so an mCRC field never counts. A frame that closes with more than 2,000 bytes
for any other reason also closes as oversize, holding its first 2,000 bytes. A
frame whose next word finds its SRAM full closes as overflow, holding the bytes
of the words written before, and the rest of its mPacket is discarded. A frame
closed as aborted holds every data byte received before the event that closed
it. SMD-C mPackets that arrive after a preemptable frame closed early are
counted as SMD-C without a frame.

Each class has a descriptor FIFO, of (``DESC_DEPTH`` + 1) / 2 entries for
express and ``DESC_DEPTH`` / 2 for preemptable frames, where ``DESC_DEPTH`` is
the build's descriptor entries per port (2 to 8). A frame takes an entry when
it closes. If the FIFO is full at the close, the descriptor waits in the
receive side until an entry frees, and a new frame of that class that starts
meanwhile is refused whole: nothing of it is written, it gets no descriptor,
and it is counted as refused. A frame is refused in no other case, at every
``DESC_DEPTH``. Continuations of a refused preemptable frame are counted as
SMD-C without a frame.

A ``/S/`` that cuts a frame closes it before the mPacket that the ``/S/``
starts begins. In a run of mPackets of one class, each cut by the next, every
cut frame therefore takes an entry, and once one of them waits, every later
frame of the run is refused until an entry frees. A waiting frame keeps its own
header vector.

An entry frees when the frame's last beat is taken by the beat bus's output
registers, which is no later than that beat's transfer. For a frame without
beats it frees when the reader takes the descriptor. The reader then keeps the
descriptor in its queue of two (see `Descriptor bus`_) until it transfers. The
receive side learns of a freed entry through a synchronizer, so a frame whose
SMD is sampled within four receive cycles after the entry frees may be accepted
or refused. A frame whose SMD is sampled later is accepted.

For example, at ``DESC_DEPTH`` 2 with ``desc_ready`` held at 0 and
``out_ready`` at 1, five 64-byte express frames on one port, 60 idle lanes
apart, give four frames and one refusal. The first two frames fill the reader's
queue, the third keeps the entry because its last beat is held, the fourth
waits in the receive side, and the fifth is refused. The four frames are
delivered once ``desc_ready`` rises.

Descriptor status
-----------------

.. list-table::
   :header-rows: 1

   * - ``desc_status[2:0]``
     - Name
     - Cause
   * - 0
     - good
     - CRC matched, 64 to 2,000 bytes
   * - 1
     - crc_error
     - CRC field matched neither CRC nor mCRC, or an express frame ended with an mCRC
   * - 2
     - aborted
     - new SMD-S, wrong frame count or frag_count, ``/E/`` or ``/S/`` inside the mPacket
   * - 3
     - undersize
     - CRC matched with fewer than 64 bytes
   * - 4
     - oversize
     - more than 2,000 bytes
   * - 5
     - overflow
     - the class's SRAM was full
   * - 6
     - stopped
     - the port stopped or the core side was reset before the frame closed

``desc_status[3]`` is 1 when the frame carried a VLAN tag (TPID 0x8100 at bytes
12 and 13).

Header vector
-------------

.. list-table::
   :header-rows: 1

   * - ``desc_vector`` bits
     - Field
   * - 127:80
     - destination address, frame byte 0 in bits 127:120
   * - 79:32
     - source address, frame byte 6 in bits 79:72
   * - 31:16
     - VLAN tag control information, bytes 14 and 15 when tagged, else 0
   * - 15:0
     - EtherType, bytes 12 and 13, or 16 and 17 when tagged

Each byte of a field that lies beyond the frame's last stored byte reads 0,
and the VLAN tag is recognised only in a frame that holds at least 14 bytes.

Beat bus
--------

A frame leaves as beats of 16 bytes, aligned to its start: beat k holds frame
bytes 16k to 16k+15, byte 16k in ``out_data[7:0]``. ``out_first`` marks beat 0
and ``out_last`` the final beat. ``out_bytes`` is the number of valid bytes
minus one on the last beat and 15 on every other beat. Bytes past the end of the
frame on the last beat have no defined value. ``out_error`` is 1 on the last beat
of a frame whose status is not good, and 0 on every other beat. A beat transfers
in a cycle in which ``out_valid`` and ``out_ready`` are both 1. Once
``out_valid`` is 1, the beat does not change until it transfers.

Each port has a reader that takes words of both classes, express first, so the
beats of one port's express and preemptable frames interleave. Beats of the
four ports interleave by round robin: while every reader has a beat ready, each
transfers one beat in every four. Beats of one port and class leave in frame
order and byte order. Beyond this, the order of beats between ports and classes
is free, and a testbench must sort them by ``out_port`` and ``out_class``.

Both classes are cut-through: a frame's beats can leave before its end has been
received. A full beat is held back until a later word of its frame, or the
frame's descriptor, has reached the reader, so the final beat can always carry
``out_last``. A frame that closes with no stored byte produces a descriptor and
no beat.

A stored 1,518-byte frame (95 beats) leaves in at most 380 core cycles from first
to last beat when no other port has traffic and ``out_ready`` is 1. A frame that
arrives while it leaves follows its port's line rate, about 602 core cycles for
1,518 bytes.

Descriptor bus
--------------

Every frame that starts is closed by exactly one descriptor, except a refused
one and a frame stopped before any of its words was published, which leave no
trace. The descriptor of a stopped frame has ``desc_vector`` 0 and
``desc_status`` 6. A descriptor transfers when ``desc_valid`` and ``desc_ready`` are both 1,
and holds until it transfers. ``desc_length`` is the number of bytes that the
frame placed on the beat bus. A frame's descriptor is presented only after its
last beat has transferred. Descriptors of one port and class leave in the order
of their frames. Between ports the order is free (round robin).

``desc_ready`` held at 0 stalls a reader once it holds two descriptors that have
not transferred: it then sends no further last beat. ``out_ready`` held at 0
stalls every reader, and the receive side then fills its SRAMs and descriptor
FIFOs.

Receive events
--------------

``rx_verify<p>`` and ``rx_respond<p>`` are 1 for exactly one ``rx_clk<p>``
cycle for each valid verify or respond mPacket, starting at the third rising edge
after the one that samples its ``/T/``. They pulse whenever the port is out of
reset, but the events are counted only while the receive side is running. They
are 0 while ``rx_rst_n<p>`` is low, and an event whose pulse has not started
when ``rx_rst_n<p>`` asserts is neither pulsed nor counted.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of an unlisted address
return 0 and writes to it are ignored. Every access returns OKAY.

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4D4D5201
   * - 0x004
     - ``STATUS``
     - RO
     - bit p: reader of port p is running, 1 from the end of port p's restart
       handshake until its core side sees the port go down; bit 4+p:
       ``flushed`` of port p, 1 from the end of the flush, or from a core
       reset, until the handshake ends. Both are 0 while the flush runs.
   * - 0x008
     - ``CLEAR``
     - WO
     - writing 1 to bit p clears the counters of port p (byte strobe 0 must be
       set); reads 0
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 32 bits, cleared by ``core_rst_n``, byte strobes honoured
   * - 0x100 + 0x40 p + 4 i
     - ``COUNT[p][i]``
     - RO
     - counter i of port p, below

.. list-table:: Counters of each port
   :header-rows: 1

   * - i
     - Counts
   * - 0, 1, 2, 3
     - express frames closed as good, crc_error, aborted (aborted, undersize or oversize), overflow
   * - 4, 5, 6, 7
     - preemptable frames closed as good, crc_error, aborted (aborted, undersize or oversize), overflow
   * - 8
     - frames closed as stopped, both classes
   * - 9
     - erred SMDs
   * - 10
     - SMD-C without a frame
   * - 11
     - valid verify mPackets
   * - 12
     - valid respond mPackets
   * - 13
     - refused frames

Counters are 32 bits and wrap. A frame's count is in its counter from the
``core_clk`` edge that follows the one at which its descriptor transfers.
Receive events are counted within 12 core cycles plus three receive cycles
after their ``/T/`` is sampled. Erred SMDs, SMD-C without a frame and refused
frames are counted within the same time after the word that holds the SMD (for
an SMD-C, its frag_count) is sampled.

A read of a counter returns its value just after the ``axi_clk`` edge that
accepts the read. Outside a core reset, a write, ``CLEAR`` included, takes
effect at the third ``core_clk`` edge after the edge that accepts it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Beats of two ports ready in one cycle
     - Round robin decides; the order is free.
   * - Express and preemptable words of one port
     - Express words are read first; beats of the two classes interleave.
   * - A descriptor and its frame's last beat
     - The descriptor is presented after the last beat transfers, never in
       the same cycle.
   * - AXI read and write of one register accepted in the same cycle
     - The read returns the value before the write.
   * - AXI write address and write data
     - Both are taken in the same cycle. Outside a core reset,
       ``s_axi_awready`` and ``s_axi_wready`` rise together in the cycle after
       both valids are seen with no write response pending, so writes are at
       least three cycles apart, and read data follows two cycles after the
       read is accepted. During a core reset every access waits (see
       `Clocks and resets`_).
   * - A counter increment and a read of that counter
     - The read returns the value just after its accept edge, so it includes
       an increment at that edge and not a later one. The increment is kept.
   * - A counter increment at the edge at which a ``CLEAR`` of its port takes
       effect
     - The counter reads 0 after; that increment is lost.
   * - A port stop during a flush
     - The flush completes first; the port restarts through a new handshake.
   * - A core reset during a port stop
     - The core side of every port restarts as after a core reset; the
       stopped port comes up once its reset is released.

Clocks and resets
-----------------

Every reset asserts asynchronously and is released through a synchronizer in
its own domain. No interface accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What it does alone
   * - ``rx_rst_n<p>``
     - Stops port p's receive side. The open frames of the port are closed as
       stopped by the core side. Frames whose descriptors were written before
       the reset are still delivered. No other port, and no counter of another
       port, sees it. The first word that the receive side takes after
       ``rx_rst_n<p>`` rises is the one sampled at the second rising edge of
       ``rx_clk<p>`` after the rise, or at the third when the rise falls within
       a setup time of an edge.
   * - ``core_rst_n``
     - Clears the core side of every port, the arbiter, the output buses and
       every counter. ``out_valid`` and ``desc_valid`` are 0 during and after
       it until new frames arrive. Frames open or stored at the reset are lost
       without a descriptor. Each receive side drops what it holds. Until it
       has gone through the handshake again, at most 64 ``rx_clk<p>`` cycles
       after the release of ``core_rst_n``, it also drops every frame that
       starts, without counting it. The AXI slave drops ``s_axi_awready``,
       ``s_axi_wready`` and ``s_axi_arready`` to 0 at the assertion and
       accepts no transfer until the synchronized release, which is the second
       ``core_clk`` rising edge after ``core_rst_n`` rises. The readies rise
       again at the second ``axi_clk`` edge after that release at the
       earliest, so an access presented during the reset waits and then
       completes. A write accepted at an ``axi_clk`` edge also waits and
       completes after the release when ``core_rst_n`` asserts before the
       next ``axi_clk`` edge. Its OKAY response does not wait, and the
       register takes the write after the release. When it asserts later, the write reaches the
       registers before or during the reset, and the reset clears it. A read
       accepted at an edge returns the value after the reset when
       ``core_rst_n`` asserts before the next ``axi_clk`` edge, and the value
       before it otherwise. The readies fall asynchronously, so an assertion
       within a setup or hold time of an ``axi_clk`` rising edge can be seen
       differently by the master and the slave at that edge (see the
       integration notes, section Resets).
   * - ``axi_rst_n``
     - Resets only the AXI slave. Its ready outputs are 0 during the reset, and
       an access that starts in the first cycle after release completes
       normally. The slave's synchronized reset is released at the second
       ``axi_clk`` rising edge after ``axi_rst_n`` rises. ``s_axi_arready``
       rises at the next edge, and the write readies as the write row of
       `Where requests meet`_ gives, so a read or a write whose valids rise
       after the release is accepted at the second edge after it. Counters and ``SCRATCH`` keep their values. A register write
       that the reset meets is applied whole or not at all, because the
       signals that carry it to the core side change only at ``axi_clk``
       edges.

A descriptor counts as written before an ``rx_rst_n<p>`` assertion when the
``/T/`` of its frame was sampled at least four ``rx_clk<p>`` rising edges
before the assertion. Formally, if edge T samples the word with ``/T/``, the
descriptor is written at edge T+4, and a reset that asserts after edge T+4 keeps
the frame. The same holds for a frame closed early, counting from the sampled
word that closed it. A frame whose descriptor still waits for an entry when
``rx_rst_n<p>`` asserts is closed as stopped with the words that it had
published, and the bytes of its last word past its end have no defined value.

The write side publishes at most one word a cycle per class, and the first word
of a frame at least two cycles after the class's previous descriptor. Where a
frame starts less than about nine byte times after the previous frame of its
class closed (a new SMD-S that aborts the open frame, a ``/S/`` inside an
mPacket, a short preamble after a close), its words and its descriptor can
follow one or two cycles later than above, until a gap lets the write side catch
up. The core side still sees each frame's descriptor no later than the first
word of the next frame of that class.

Port stop and restart
---------------------

A PCS asserts ``rx_rst_n<p>`` before it stops ``rx_clk<p>``, and releases it
16 cycles after the clock restarts. The handshake relies on the reset lasting
until the core side has seen ``port_up`` fall, which those 16 cycles give.

The core side sees the port go down, delivers every frame whose descriptor was
written before the reset, ends each class's open frame with an error on its last
beat and a descriptor with status stopped, counts it, and signals the receive
side that it has flushed. The receive side, once its reset is released, clears
its pointers and comes up. It accepts frames from the next SMD-E or SMD-S after
the core side has seen it up, which takes at most 64 ``rx_clk<p>`` cycles after
the later of the reset release and the end of the flush. Frames whose SMD arrives
earlier are dropped and not counted.

A stopped frame's last beat holds the last word that the receive side had
published. Bytes of the frame that had not yet made a full word are lost, so
``desc_length`` of a stopped frame is a multiple of 4.

Latency
-------

Without contention, an express frame's last beat transfers at most 4
``rx_clk`` cycles plus 8 ``core_clk`` cycles (115.2 ns) after the ``rx_clk``
edge that samples its ``/T/``, for every SMD lane and frame length.
