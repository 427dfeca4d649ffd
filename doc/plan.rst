mmr_frontend plan
=================

``mmr_frontend`` is the receive side of the MAC merge sublayer for four
2.5 Gb/s ports of a TSN switch, in IHP SG13G2. Each port delivers a 32-bit
stream with four control bits on its own recovered clock. The block finds each
mPacket's start delimiter, separates express from preemptable traffic, checks
CRC and mCRC, reassembles preemptable frames, extracts a 128-bit header vector
and stores each frame in one of two 512x32 two-port SRAMs of its port. Readers on
``core_clk`` drain the SRAMs onto one 128-bit beat bus and a separate descriptor
bus. Registers and counters are reached over AXI4-Lite. The behaviour at the
ports is specified in doc/interface.rst, and the receive rules are those of IEEE
802.3br as exercised by groups 1 and 2 of the MAC Merge Frame Preemption
Conformance Test Plan.

The block is one flat level. There are no hardened partitions, so no flat timing
across levels is needed.

Units
-----

Each port has a receive pipeline in its own domain (``rx_clk<p>``), one word per
cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``rx_input``
     - registers ``rx_data<p>`` and ``rx_ctrl<p>`` once, placed near the pins
   * - ``rx_lane_align``
     - finds the SMD after the preamble in any lane, realigns the data so that
       byte 0 of the mPacket is in lane 0, classifies the delimiter and carries
       the bytes that share the terminate word
   * - ``rx_crc``
     - CRC-32 over 1 to 4 bytes a cycle and up to 7 in the terminate cycle, one
       running state for express (also verify and respond) and one for
       preemptable; compares the CRC field with both the CRC and the mCRC
   * - ``rx_frag_seq``
     - frame count, frag_count sequence, minimum and maximum length, discard of
       unfinished frames, verify and respond events
   * - ``rx_header_parse``
     - destination and source address, VLAN tag and EtherType, with one
       context per class so that parsing resumes across fragments
   * - ``rx_write_ctrl``
     - per class a byte offset, a held partial word, the last four bytes of the
       mPacket and the open frame's descriptor; writes and publishes words;
       pushes the descriptor when the frame closes
   * - ``rx_events``
     - 4-bit Gray counts of the receive events
   * - ``desc_fifo``
     - the descriptor entries of one class, written on ``rx_clk<p>``
   * - ``rx_port``
     - the receive side of one port and its half of the port handshake

On ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``core_reader``
     - one per port; reads one word a cycle from the express or preemptable
       SRAM, express first, packs four words into a beat per class, takes the
       descriptors and ends each frame at its end pointer; the core half of the
       port handshake
   * - ``core_out_arb``
     - round robin per beat onto ``out_*`` and per descriptor onto ``desc_*``
   * - ``core_regs``
     - counters, ``STATUS``, ``CLEAR``, ``SCRATCH`` and ``ID``
   * - ``axi_slave``
     - AXI4-Lite on ``axi_clk``, synchronous 2:1 with ``core_clk``

Wrappers keep kit cells and special structures apart: ``sram_2p_512x32``
(``RM_IHPSG13_2P_512x32_c2_bm_bist``), ``clock_mux`` (``sg13g2_mux2_2``),
``clock_gate`` (``sg13g2_slgcp_1``), ``reset_sync`` and ``sync_2ff``.

Receive to core crossing
------------------------

Each port crosses from ``rx_clk<p>`` to ``core_clk`` through the signals below.
Every multi-bit value that crosses is a Gray count, or data that is held
still while a Gray count says that it is valid.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Direction
     - Content
   * - write pointer, per class
     - to core
     - 10-bit Gray word pointer (address and wrap bit) of the last published word
   * - read pointer, per class
     - to receive
     - 10-bit Gray pointer of the next word to read, for free space
   * - descriptor write count, per class
     - to core
     - 4-bit Gray count of entries written
   * - descriptor read count, per class
     - to receive
     - 4-bit Gray count of entries taken
   * - descriptor entry, per class
     - to core
     - the entry at the reader's index, held still until it is taken
   * - event counts
     - to core
     - five 4-bit Gray counts
   * - ``port_up``
     - to core
     - the receive side is up
   * - ``flushed``
     - to receive
     - the core side has flushed the port

A descriptor entry has 155 bits: the header vector (127:0), the status (131:128),
the length (142:132), the bytes in the last word minus one (144:143) and the end
pointer (154:145). The express FIFO has (``DESC_DEPTH`` + 1) / 2 entries and the
preemptable FIFO ``DESC_DEPTH`` / 2. Both sides keep a binary entry index next to
their Gray count, which runs modulo 16, so any depth up to four per class works.

Storage that outlives a port reset (SRAM words and descriptor FIFO entries) is
written under decisions held one edge ahead in flops that the port reset does
not clear. A store or write decided before the reset therefore completes whole
at the next edge, where a pointer or count step that needs it may land too. The
Gray write pointers, descriptor counts and event counts step one bit at a time,
so a reset that meets a step leaves the old or the new value. The SRAM write
port refuses any write whose address lies among the words published and not yet
freed, so an address register that caught a reset halfway cannot reach a frame
that will be delivered.

The AXI slave's outputs to the core registers (``reg_write`` with its address,
data and strobes) change only at ``axi_clk`` edges and are cleared
synchronously, so an AXI reset applies a register write whole or not at all.
The slave accepts nothing while the core side is in reset. A flop on
``axi_clk`` that the synchronized core reset clears asynchronously, and that is
set at the first ``axi_clk`` edge after its release, gates the readies, the
accept terms and the holds of writes and reads in flight. It drops with the
assertion of ``core_rst_n`` and is not cleared by ``axi_rst_n``, so the first
access after an AXI reset is taken at full speed.

The handshake has three receive states and four core states.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Behaviour
   * - ``DOWN``
     - receive side, ``port_up`` = 0. Entered on ``rx_rst_n<p>`` or when
       ``flushed`` is seen in ``RUN``. Once ``flushed`` is seen, clears its
       pointers, descriptor counts and event counts, and goes to ``UP_WAIT``.
   * - ``UP_WAIT``
     - receive side, ``port_up`` = 1, accepts nothing. Goes to ``RUN`` when
       ``flushed`` falls.
   * - ``RUN``
     - receive side, ``port_up`` = 1, accepts frames from the next SMD-E or
       SMD-S.
   * - ``RUN``
     - core side, ``flushed`` = 0, reads frames. Goes to ``DRAIN`` when
       ``port_up`` falls.
   * - ``DRAIN``
     - core side. Waits four cycles, delivers every frame whose descriptor is
       visible, ends each open frame as stopped, clears its pointers, gates the
       reader clock, raises ``flushed`` and goes to ``WAIT_UP``.
   * - ``WAIT_UP``
     - core side, ``flushed`` = 1. Copies the event counts without counting.
       Goes to ``RUN`` when ``port_up`` is seen high.
   * - ``SETTLE``
     - core side after ``core_rst_n``, ``flushed`` = 1 for 32 cycles, then
       ``WAIT_UP`` or, if ``port_up`` is high, ``RUN``.

The 32 cycles of ``SETTLE`` (256 ns) exceed what a running receive side needs to
drop ``port_up`` after ``flushed`` rises (three receive cycles of synchronizer
and one to act, 51.2 ns) plus the three core cycles of the ``port_up``
synchronizer (24 ns), with more than twice that as margin. A high ``port_up``
after ``SETTLE`` therefore comes from a receive side in ``UP_WAIT``, whose
pointers are already clear.

The receive side clears its event counts in the cycle in which it raises
``port_up``, and the core side takes ``port_up`` through one more flop than the
counts, so its copies already hold the cleared counts when it sees the port up.
The receive side's ``flushed`` synchronizer is cleared by ``rx_rst_n<p>``, so a
level left from before a reset cannot bring the port up ahead of the core
side's flush. doc/models.rst gives the model runs that found both rules.

Memories
--------

Each of the eight SRAMs is ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x
219.77 um, pins on the bottom edge in Metal2, supplies on Metal4). Port A writes
on the port clock and port B reads on the reader clock. BIST inputs are tied off,
``A_DLY`` and ``B_DLY`` are tied to 1 and the bit masks are all ones.

Read data is valid 6.6 ns after ``B_CLK`` at the slow corner, 6.93 ns with the
5% derate. Each ``B_DOUT`` bit therefore goes straight into a capture flop placed
at its pin:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - period
     - 8.00
   * - macro clock to read data, derated
     - 6.93
   * - setup uncertainty (3%)
     - 0.24
   * - scan flop setup
     - 0.31
   * - left for wire, slew and skew
     - 0.52

The macro clock pins must not arrive later than their capture flops, so the
reader clock reaches both from one branch.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (ns)
     - Contents
   * - ``rx_clk0`` to ``rx_clk3``
     - ``rx_clk0`` to ``rx_clk3``
     - 12.79872
     - receive pipeline, SRAM port A, descriptor storage
   * - ``core_clk``
     - ``core_clk``
     - 8.0
     - readers, SRAM port B and capture flops, arbiter, registers
   * - ``axi_clk``
     - ``axi_clk``
     - 16.0
     - AXI4-Lite slave, rising edges aligned with ``core_clk``
   * - ``scan_clk`` (shift)
     - ``core_clk``
     - 40.0
     - every flop

The receive period is 78.125 MHz plus 100 ppm. Mode ``func`` has
``test_mode`` = 0 and ``scan_en`` = 0, mode ``shift`` has both at 1. Every
receive domain and the AXI domain has a root ``clock_mux`` that selects
``core_clk`` in test mode. Each reader's datapath runs on a ``clock_gate``
output whose enable is forced by ``scan_en``. Insertion delay including the root
mux is at most 2.7 ns and skew at most 0.6 ns in every domain, and the flow
holds insertion to 2.6 ns.

The trees are built by ``flow/cts.tcl`` around the tree builder. Each clock
pin drives its leg into the core through a ``buf_16`` beside the pin, and any
repeater on that leg is a ``buf_16`` as well, since the receive legs run up to
1.5 mm south to their root muxes. Each domain is rooted at its ``clock_mux``,
with a ``buf_16`` beside it for the wire to the tree. The mux legs that carry
``core_clk`` in test mode are driven from a ``buf_16`` beside the ``core_clk``
pin. The tree builder makes clusters of at most 8 sinks within 60 um, each
driven by a ``buf_4``, and adds no dummy loads. Every leaf gate is hung on the
net of its tree that best brings its flops in with the rest of the domain,
and drives its flops through a ``buf_8`` beside it, or a ``buf_16`` when one
of its flops is more than 150 um away. Each reader's ``clock_gate`` is moved to
the middle of the flops it clocks, which span from the reader in the core
column to the capture flops of both SRAMs 2.5 mm to the west. The capture flops
are kept out of the tree builder and get a spine of their own: a ``buf_16`` at
the gate, one ``buf_16`` over each SRAM's capture flops and leaves of at most
8 flops, taken west to east. A lockup latch that follows a capture flop
in a scan chain joins that flop's spine. ``B_CLK`` joins the spine one buffer
ahead of its capture flops. ``A_CLK`` gets a buffer of its own at the pin, fed
from the nearest leaf of the SRAM's write registers that has room. A tree
buffer that the builder leaves with more than 8 loads gets one buffer for each
half of them. ``axi_clk`` gets a chain of ``buf_2`` cells ahead of its root mux
that brings its mean arrival to that of ``core_clk``, with which it is timed.

The trees are then balanced by padding. A branch whose latest register ends
more than 0.25 ns before its clock's latest register gets one ``buf_1`` in
front of it, from the root down, in up to eight passes, and so does a flop
that hangs on a trunk beside later branches or sees more than 150 ps of clock
slew. The pads are legalized before each pass is timed. Padding is judged
against the latest register below the domain's root, so a leg above the root
changes no padding, and only a faster latest branch saves any. The margin is
taken from the skew limit:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - skew limit
     - 0.60
   * - spread inside a branch at the tree stage
     - up to 0.18
   * - growth from placement to extracted parasitics
     - up to 0.10
   * - reserve for the sign-off's slow parasitics over the clock report's
     - 0.07
   * - padding margin
     - 0.25

A ``buf_1`` gives about 0.125 ns at slow for 11 fJ a cycle, against 0.148 ns
and 36 fJ for a ``buf_4``, and scales between corners like the rest of the
tree. The kit's delay gates are kept out of clock paths, since they are about
twice as slow at slow as at fast and would arrive early at fast.

The clock tree stage fails unless its own database meets these rules at the
slow, typical and fast corners (``scripts/clock_report.tcl``): every capture
flop on its SRAM's spine, no tree net with more than 8 loads, clock slew at most
150 ps at every register clock pin at the typical corner, every ``B_CLK`` no
later than its earliest capture flop, insertion at most 2.6 ns and skew at
most 0.6 ns in every domain. The 2.6 ns keeps 0.1 ns under the specification's
2.7 ns for the growth of the route. The reports of both modes also count the
padding cells by kind and name each domain's latest register and its branch
below the root.

``scan_en`` and ``test_mode`` are constant in both modes' constraints, so
repair skips their nets unless the case is lifted. The tree stage lifts it
before the tree to buffer ``scan_en``'s 14,600 loads, and lifts it again for
the slew, capacitance and fanout repairs after the tree, at global route and
in the ECO, because the gates move to the middle of their flops after the
first repair (a reader's port-stop gate by up to 700 um) and the sign-off
times slew on constant nets too.

In shift mode ``scan_clk`` enters at the ``core_clk`` pin and reaches the
receive and AXI trees through the test leg of their root muxes, so every tree
hangs from that one pin. The limits of 2.6 ns and 0.6 ns then apply to each
functional domain on its own: the ``scan_clk`` arrival at every flop and latch
of a domain, counted from the ``core_clk`` pin through the root mux, is at most
2.6 ns, and the arrivals within the domain spread by at most 0.6 ns. Within a
domain a chain shifts from flop to flop with no latch between, so this skew
counts against the hold of each shift step as it does in functional mode.

The spread between domains is not held to 0.6 ns. A chain leaves a domain only
through a lockup latch (``sg13g2_dllrq_1``) that is placed at the last flop of
the domain and clocked from that flop's clock net. The latch is transparent
while its clock is low, so a bit launched at a rising edge passes it at the
following falling edge and is held there until the next one. The first flop of
the next domain therefore keeps its hold while its clock arrives up to half a
shift period (20 ns), less the latch delay, after the launching clock, and its
setup while it arrives up to half a period, less the latch delay and the setup
time, before it. Functional paths between domains need no balance either,
because ``scan_en`` holds every scan flop on its scan input and the shift
constraints remove their hold checks to the functional inputs.

``make clock-report-shift`` (``scripts/clock_report_shift.tcl``) measures both
figures per domain on extracted parasitics at the slow and fast corners and
fails on a miss. On ``final.odb`` of release 1.1 (signoff_full_7, the ECO's
database; the 1.0 database of the same run differs by at most 1 ps), every
domain is within both limits. The last column is the functional
insertion of the same database (``scripts/clock_report.tcl``, slow corner).

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops and latches
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
     - Functional insertion, slow (ns)
   * - ``rx_clk0``
     - 1,620
     - 2.195
     - 0.173
     - 0.980
     - 0.086
     - 1.781
   * - ``rx_clk1``
     - 1,620
     - 2.107
     - 0.100
     - 0.966
     - 0.075
     - 1.641
   * - ``rx_clk2``
     - 1,620
     - 2.166
     - 0.180
     - 0.978
     - 0.088
     - 1.687
   * - ``rx_clk3``
     - 1,620
     - 2.210
     - 0.186
     - 0.999
     - 0.076
     - 1.955
   * - ``core_clk``
     - 6,823
     - 2.239
     - 0.487
     - 1.142
     - 0.359
     - 2.239
   * - ``axi_clk``
     - 98
     - 2.618
     - 0.013
     - 1.138
     - 0.011
     - 1.984
   * - all domains
     - 13,401
     - 2.618
     - 0.866
     - 1.142
     - 0.359
     - 2.239

The skew of each domain is the same in both modes, since only the leg into the
root mux changes. In shift mode that leg is the buffered wire from the
``core_clk`` pin, and ``scan_clk`` leaves the muxes 0.92 to 0.99 ns after the
pin at slow, which adds 0.26 to 0.63 ns to the functional insertion. ``axi_clk``
gains most. The buffers after its mux bring its functional arrival to the mean
of ``core_clk``, so under ``scan_clk`` it ends 0.37 ns after the latest
``core_clk`` flop, and the 0.87 ns across all domains lies between the earliest
``core_clk`` flops and the AXI flops.

Paths between domains are timed only where the domains are synchronous
(``core_clk`` and ``axi_clk``). Each asynchronous crossing is bounded by
``set_max_delay -ignore_clock_latency`` to 8.0 ns, the shorter of its two
periods, so a Gray count never has two steps in flight, and its hold check is
removed.

Every reset asserts asynchronously and is released by ``reset_sync`` in its own
domain. ``test_mode`` holds every synchronized reset inactive.

Clock gating
------------

Every register group that loads under one enable sits behind clock gates in
the RTL (``rtl/gated_register.sv``) in place of the enable mux in front of each
flop. A gate is a ``clock_gate`` (``sg13g2_slgcp_1``, latch based, test enable
tied to ``scan_en``) that clocks one slice of at most 8 flops, and a group of W
flops gets ceil(W / 8) gates that share its width evenly and take the same
enable. The kit has no other drive strength of the gate and the flow keeps it
from the tools, so the gate must be a leaf of its tree: driving 8 flops it adds
about 0.15 ns at the slow corner to a branch, against 0.48 ns for a gate that
drives a subtree. A gated flop with an asynchronous reset resets while its gate
is closed. In shift mode ``scan_en`` opens every gate, so the chains shift
through gated flops as through free ones.

.. list-table::
   :header-rows: 1
   :widths: 38 22 10 8 22

   * - Group
     - Unit
     - Flops
     - Gates
     - Enable
   * - statistics counters, 56 of 32 bits
     - ``core_regs``
     - 1,792
     - 224
     - increment, or a clear selected for the port
   * - pack slices, 3 of 32 bits a class
     - ``core_reader``
     - 768
     - 96
     - a captured word for that slice
   * - ready beat, 128 bits a class
     - ``core_reader``
     - 1,024
     - 128
     - a beat formed
   * - current-frame record, 20 bits a class
     - ``core_reader``
     - 160
     - 24
     - descriptor taken, or frame stopped
   * - descriptor queue, two entries of 144 bits
     - ``core_reader``
     - 1,152
     - 144
     - head and next load
   * - output, skid and descriptor registers
     - ``core_out_arb``
     - 422
     - 55
     - output load, grant, descriptor load
   * - descriptor entries, 155 bits each
     - ``desc_fifo``
     - 1,240
     - 160
     - entry stored
   * - header bank words, 18 bytes a class
     - ``rx_header_parse``
     - 1,152
     - 144
     - the parser's load of that word, from the write register or the skid
   * - CRC state, 32 bits a class
     - ``rx_crc``
     - 256
     - 32
     - update of that class
   * - mPacket end record, 65 bits a class
     - ``rx_write_ctrl``
     - 520
     - 72
     - mPacket ends
   * - last-close record, 24 bits a class
     - ``rx_write_ctrl``
     - 192
     - 24
     - a frame closes
   * - skid, 45 bits a class
     - ``rx_write_ctrl``
     - 360
     - 48
     - word lost the write port
   * - **total**
     -
     - **9,038**
     - **1,151**
     -

The gates of the pack slices and ready beats take the reader's port-stop enable
(``datapath_enable``) into their own enable and sit on the free clock, rather
than below the port-stop gate, which clocks only the SRAM read clocks and the
capture flops. Below that gate they made the longest branch of the core tree,
two gates deep (runs/cts_gating_1.rst). With the four port-stop gates of the readers the block has 1,179 gates. Not
gated are the synchronizer stages, ``reset_sync``, the Gray pointers and
counts that cross domains, the SRAM capture flops on their spines, the whole
AXI domain (98 flops, and the least margin under ``scan_clk``), and groups that
load in most cycles on the workload, such as the receive pipeline's word and
write registers. Each enable comes from its own domain. The counter gates take
the registered decode of a clear write (``clear_select``) rather than the clear
itself, which comes from ``reg_write`` on ``axi_clk``; the counter's own logic
still clears only at the write, so a gate that opens for a selected clear and
no increment loads the same count.

The gate's latch is transparent while its clock is low, so its enable must
settle before the rising edge at the gate and hold after it, which the timer
checks as a clock gating setup and hold check at the ``GATE`` pin. A leaf gate
sees its edge about 0.3 ns ahead of its flops, and its enable no longer passes
a mux or meets a flop's setup, so the enable has about as much time as the data
had. No exception applies to these checks.

Floorplan
---------

The outline is derived from synthesis. With A the synthesized cell area
including scan flops and M = 8 x 685.49 x 219.77 um2 = 1.205 mm2 of macros, the
core area is (A + M) / 0.52 and the core is 1.6 times as wide as it is high. At
``DESC_DEPTH`` = 2 the RTL of release 2.1 synthesizes to A = 1.517 mm2, so
the core is 2,891.04 x 1,806.84 um (52.11%) and the die, with a margin of
10.08 um east and west and 11.34 um north and south, 2,911.20 x 1,829.52 um
(5.326 mm2). Release 2.0's die of 5.370 mm2 is the specification's ceiling
from release 2.1 on, and the outline frozen for release 1.1 (A = 1.613 mm2, a
core of 2,944.32 x 1,840.86 um and a die of 5.524 mm2) bounds the floorplan
script, which can only shrink it and stops if a synthesis moves the starting
utilization outside 50 to 54%. The plan's estimate of 0.95 mm2 was low
because the flop count is 1.7 times the planned 7,800 (runs/sizing.rst).

All signal pins are on the north edge in the order port 0, port 1, port 2,
port 3, then ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``,
``scan_in``, ``scan_out``, then ``out_*``, ``desc_*``, then ``axi_clk``,
``axi_rst_n`` and ``s_axi_*``.

The SRAMs form two columns of four rows in the west part of the core,
unrotated and mirrored about the x axis (MX) so that their pins face north into
a lane above each row. The lanes take the height that the rows leave, 230.58 um
each in 2.0, because one port's receive logic (about 0.22 mm2) does not fit the
150 um of the first plan. Placement holds each port's receive logic in a region
over its lane that runs from the west edge of the core as far east as its cells need at a density of 0.55 (to x = 2,146 um in 2.0), and the
core units fill the column east of it (runs/lanes_1.rst). The express SRAM is the east one of each pair, nearer
its reader. Port p's receive pipeline, its SRAM write registers and the capture
flops of its two SRAMs sit in lane p, its descriptor FIFOs at the lane's east
end. The core column lies east of the array under the output, descriptor and
AXI pins, each reader at the east end of its lane. A channel of about 100 um
between the SRAM columns and one of about 60 um east of the array carry the
receive pins of ports 1 to 3 down to their lanes. The SRAMs block Metal1 to
Metal4, so only Metal5 and TopMetal1 cross them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - um
   * - SRAM row pitch (219.77 + lane of 230.58)
     - 450
   * - four rows (core height 1,814)
     - 1,801
   * - SRAM columns (2 x 685.49 + 100)
     - 1,471
   * - array with east channel
     - 1,531

Power grid
----------

Metal1 rails, Metal5 straps across the core and over the SRAMs, where they meet
the SRAMs' Metal4 supply pins, and TopMetal1 straps north to south. The block's
supply pins are the TopMetal1 straps. Each rail joins every TopMetal1 strap of
its net through a via stack two cuts wide (0.7 um), so that the stacks leave
Metal2 and Metal4 nearly free for the north-south buses. The Metal5 straps of
the core lie midway between two rails and touch none of them, since a strap on
a rail would bring a row of vias along its whole length, a wall across Metal2 to
Metal4 (runs/route_5.rst). The chip grid is on TopMetal2 (VDD and VSS
pairs every 100 um, east to west), and the IR analysis feeds the block only
where those would cross the TopMetal1 straps. The static drop limit is 3% of the
supply on each rail, all of it in this level (36 mV at 1.2 V).

Test
----

Full scan in eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, declared in the
RTL and stitched by the flow after global placement. A chain stays in one clock
domain or crosses a domain boundary through a lockup latch, no chain ends on a
synchronizer's first stage, and chain lengths differ by at most 10%. The SRAMs
are not scanned.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``rx_data*``, ``rx_ctrl*``
     - valid 5.8 ns max and 0.8 ns min after ``rx_clk<p>`` at the pin
   * - ``rx_verify*``, ``rx_respond*``
     - 5.0 ns output delay on ``rx_clk<p>``
   * - ``out_*``, ``desc_*``
     - 4.0 ns output delay; ``out_ready``, ``desc_ready`` 4.0 ns input delay
   * - ``s_axi_*``
     - 8.8 ns in and out on ``axi_clk``
   * - uncertainty
     - setup 3% of the period, hold 50 ps; 5% derate on cells and nets

With 1.2 to 2 ns of insertion delay at the input registers, the receive inputs
need 0.4 to 1.2 ns of delay each for hold, because the 0.6 ns skew limit rules
out an early branch.

Repair margins
--------------

Timing and electrical repair run on estimated parasitics, placement after the
clock tree and global routes after that, while sign-off reads the extracted
design. The margins are the gap between the two on the routed design of
signoff_full_3, at every endpoint within 0.4 ns of a hold miss, between the
global-route estimate and two extractions of the same layout: the flow's
(``rcx_patterns.rules`` of the platform) and the sign-off's own (the kit's
rules with its via resistances, capacitance scaled by 1.12 at the slow corner
and 0.88 at the fast one). The margins in use were set from the flow's
extraction, the only one measured when they were chosen.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Gap, flow extraction, slow / fast (ns)
     - Gap, sign-off extraction, slow / fast (ns)
     - Margin used (ns)
   * - SRAM read side (``B_ADDR``, ``B_REN``), 20 and 71
     - 0.342 / 0.218
     - 0.279 / 0.247
     - 0.34 on top of 0.06
   * - receive input registers, 34 and 141
     - 0.237 / 0.037
     - 0.289 / 0.042
     - 0.24 on top of 0.06
   * - SRAM write side (``A_DIN``, ``A_ADDR``), 32 and 318
     - 0.181 / 0.098
     - 0.121 / 0.111
     - 0.12 on top of 0.06 (from route_8 on)
   * - AXI inputs in shift mode, 61 and 158
     - 0.110 / 0.108
     - 0.077 / 0.110
     - 0.06
   * - all others, 95th percentile
     - 0.098 / 0.036
     - 0.089 / 0.035
     - 0.06
   * - first flop of each scan chain, from ``scan_in`` (signoff_full_4)
     - 0.187 at fast
     - 0.176 at fast
     - 0.18 on top of 0.06 (from route_9 on)

The general margin of 0.06 ns covers the 95th percentile of the gap at the
fast corner, where almost every hold endpoint lies. It is given to
``repair_timing -hold``. The classes whose gap was largest get theirs on top
as hold uncertainty at their clock pins, set only while the repair runs. The
write side joined them after route_8, where ``A_CLK`` came through a buffer at
its pin and one write data pin missed hold by 0.040 ns at fast. Hold is
repaired in both modes: functional first, then shift mode on the same database,
after the clock tree and again on the global routes.

The first flop of a scan chain is timed in both modes against a port budget
that follows another register's clock arrival, while its own clock comes at the
end of a capture spine. In signoff_full_4, ``scan_in[3]`` into a capture flop of
port 1 had +0.148 ns on the global routes and -0.028 ns at sign-off, because the
spine's long wire came out later and the port's wire shorter than estimated.

Capacitance came out up to 1.94 times the global-route estimate in the flow's
extraction and 2.2 times in the sign-off's on the nets that broke the 300 fF
limit (a capture flop's output at 0.17 pF estimated, 0.33 and 0.37 pF
extracted), against medians of 1.05 and 1.12 over the nets above 150 fF.
``repair_design`` runs with a capacitance margin of 45% and a slew margin of
30%, set from the flow's extraction. The sign-off's figures call for 55%.

Hold delay cells (``sg13g2_dlygate4sd3_1``) have one drive strength. Where
the hold repair leaves one driving the wire to an SRAM pin, the load came out
twice the estimate (0.073 pF for 0.035 on ``B_ADDR[5]`` of E3) and the slew
up to 0.688 ns on the pin's limit of 0.595 ns in signoff_full_4, 225 to 242 um
from the pin, while ``repair_design`` saw 0.286 ns. After each hold repair at
global route, every SRAM input net driven by a delay cell more than 100 um
from the pin gets a ``buf_4`` at the pin (75 nets in route_9). The repair on
extracted parasitics does the same before its own ``repair_design``, which in
eco_3 had left those slews as they were.

What the routed design still shows is repaired on its own extraction by
``flow/eco.tcl``. A clock branch whose registers all end more than 0.5 ns
before the latest register of their domain first gets a ``buf_1`` ahead of its
driver, because the tree stage stops padding after eight passes and the route
widens the spread (one reader queue slice of the first 2.2 build ended 0.609 ns
early on ``core_clk``). Slew, capacitance and fanout follow with margins of
12%, the sign-off's capacitance scaling at the slow corner, then setup to
0.4 ns and functional hold with 0.05 ns. Only the nets that the repair changed are routed again, together with
those on SRAM pins and ports, whose off-grid access the router cannot read
back, and up to two antenna rounds follow. ``flow/final.tcl`` then extracts the
repaired database. In eco_3 this met the one hold miss of signoff_full_4 in both
modes, in 43.5 minutes at six threads.

The sign-off's layout extraction reads via cuts through the kit's input rules for
its extractor, which grow each cut of Via1 to Via4 by 0.005 um and close gaps of
up to 0.21 um between them (TopVia1: 0.1 um and 0.22 um), so that a via array
becomes one contact. Two cuts of different nets at the kit's minimum spacing,
0.22 um (TopVia1 0.42 um), are joined by this although the layout is legal. In
signoff_full_5 the one short that lvs found was such a pair of Via1 cuts, on
the B and C pins of a ``nor3_1`` that the router had reached 0.035 um off their
centres, towards each other; it was the only such pair among 1.27 million cuts.
``flow/cut_repair.tcl``, a stage between the repair and the final database,
finds every such pair and routes both nets again, and the stage and
``flow/final.tcl`` stop the flow if a pair remains. Raising the router's cut
spacing to 0.23 um (0.43 um) in the session was tried first and showed no
effect on the route, and a second round around a blockage on the cut layer
left markers against the blockage; neither is in the flow.

The router writes each net's wire as loose paths, and the extraction first
orders them into a tree of the net's pins. In the first build of release 2.3
that ordering left net31275, one net of 105,607, as two trees, although its
metal is continuous and LVS passed, and the sign-off's parasitics check failed.
A new route of the net gave the same shapes. ``flow/open_repair.tcl``, a stage
after the cut repair, extracts the database, lists the nets whose resistor
network leaves a pin apart (``flow/split_nets.py``) and writes each one's wire
again as one ordered tree of the same segments and vias, which the extraction
then takes as it is. No shape moves. ``flow/final.tcl`` stops the flow if its
own extraction still splits a net.

Sizing
------

``DESC_DEPTH`` sets the descriptor entries per port (2 to 8). Each entry adds
about 155 flops per port. Its value is chosen at the first synthesis so that the
logic cell count comes nearest the planned 32,000; runs/ records the counts at the
depths tried.

RTL freeze
----------

The RTL is frozen as of commit 4419cb2. The testbench passes every run on it,
coverage is 98.6% of lines and 98.2% of branches, and the mutant check catches 28
of 30 mutants and 17 of 20 in control logic. From here an RTL change needs a
reason from a report, a review or a failing test, named in its commit.
