Verification
============

``mmr_frontend`` is verified at its ports by one self-checking SystemVerilog
testbench. Every run of the testbench reads its stimulus and its expected
results from a folder under ``tests/cases/``. The expected results come from a
reference model written in Python from the interface specification
(``model/mmr_model.py``), and ``model/gen_cases.py`` builds the stimulus of every
run, evaluates the model on it and writes the folders. The generator uses fixed
seeds, so the folders are reproduced byte for byte by::

    python3 model/gen_cases.py            # rewrites tests/cases/
    python3 model/gen_cases.py --check    # compares a fresh copy with tests/cases/

Both use the Python 3.11 standard library only and take about 15 s. The case
files are never edited by hand, and each one starts with a comment line that
says so.

tests/cases/ holds the nine runs that model/gen_cases.py writes, among them
``cut_chain``, the boundary run that model/gen_own_cases.py writes, and under
depth8/ the ``DESC_DEPTH`` 8 run that model/gen_depth_cases.py writes. ``make
cases`` runs all three generators and ``make cases-check`` compares all three.

Reference model
---------------

The model reads exactly what the testbench drives: the receive words of every
port with their reset and clock-stop flags, the per-cycle flags of the core
side, and the AXI accesses. It produces the frames in close order per port and
class (bytes, status, length, vector), the verify and respond pulse counts, the
counter increments with their times, and the expected value of every register
read.

The receive side of each port is modelled byte by byte with the receive rules,
statuses, lengths and vectors of the specification. CRC and mCRC are computed
with ``zlib.crc32``: the FCS bytes are the CRC-32 of the data in little-endian
order, and the mCRC is the same value with its lower 16 bits inverted, so that
its first two bytes on the line differ from the FCS. The delimiters are those of
the specification's table, with SMD-C 0x61, 0x52, 0x9E and 0x2A for frame
counts 0 to 3. The core
side is modelled at the rate of one word a core cycle per port with express
words read first, which is enough to know when frames are delivered, when the
receive side runs out of SRAM or descriptor entries, and when a flush ends.

Where the specification fixes an outcome, the model is exact. Where an outcome
depends on the phase between clocks or on the depth of an internal buffer, the
model marks the frame optional or prefix as the case format allows, or masks
the register read. The generator builds the runs so that such marks are rare,
and prints their number for each run.

Rules of the model
------------------

Line
~~~~

An ``/S/`` in any lane starts an mPacket. Bytes of 0x55 that follow are
preamble, and the first other byte is the SMD. A value of 0x55 therefore never
reaches the SMD position. The erred SMD of 0x55 in test 99.2.7 part C is sent
as 0x55 followed by a frame whose first byte (0x01) is itself an erred SMD, so
the mPacket is discarded and counted as an erred SMD. A control character other
than ``/S/`` or ``/T/`` inside an mPacket acts as ``/E/``, and the rest of that
mPacket up to its ``/T/`` is ignored. An mPacket that ends before its SMD
changes nothing.

Receive outcomes
~~~~~~~~~~~~~~~~

The statuses follow the receive processing table of the specification. The
model takes these readings where the text allows more than one:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome in the model
   * - Express frame ending with an mCRC
     - crc_error, and the mCRC field is not stored, so the frame holds its bytes
       without the last four
   * - Oversize at a close
     - a frame that closes above 2,000 bytes for another reason (a kept CRC
       field, ``/E/``, ``/S/``) holds its first 2,000 bytes, as an early
       oversize does
   * - Overflow
     - the frame holds the whole words written before the word that found the
       SRAM full, also when that word is the last one, written at the CRC
       outcome
   * - Header vector
     - parsed from the bytes that the frame holds (``desc_length`` bytes), with
       every byte beyond them read as 0, so a field that a short frame reaches
       in part holds its reached bytes
   * - Verify or respond while the receive side is not running
     - the pulse is expected, and a read of its counter is not compared

Reset timing
~~~~~~~~~~~~

Slot k of ``rx<p>.txt`` is sampled by rising edge k of ``rx_clk<p>``. Its
FLAGS bit 0 is the level of ``rx_rst_n<p>`` at that edge. The testbench
changes the level at the falling edge before edge k, so a reset whose first low
slot is k asserts between edges k-1 and k. A frame closed by the word of slot T
has its descriptor written at edge T+4. It is delivered with its own status
when the first low slot k is at least T+5, and it is closed as stopped when k
is T+4 or less. Slots whose FLAGS bit 1 is set have no edge.

Stopped frames
~~~~~~~~~~~~~~

A stopped frame holds the whole words that the receive side had published
before the reset. The model counts the committed bytes of the frame at the
reset: every byte that it held when its terminate had already been sampled,
and otherwise its bytes before the last four of its current mPacket, or all of
its bytes when it was between fragments. The upper bound U is that count
rounded down to a multiple of 4. The lower bound L is the same count taken 10
receive cycles before the reset, which covers the receive pipeline.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bounds
     - Expected frame
   * - L = U
     - U bytes exactly (a frame between fragments that long before the reset)
   * - 0 < L < U
     - prefix of U bytes, status stopped
   * - L = 0 < U
     - optional prefix of U bytes
   * - U = 0
     - not listed, because no word of it reached the core side

Restart window
~~~~~~~~~~~~~~

After ``rx_rst_n<p>`` is released at slot r, an SMD-E or SMD-S in a slot
before r+4 is dropped and not counted. The model sets the end W of the window
to 80 receive cycles after the later of the release and the model's flush end
plus 32 core cycles, which is the specification's 64 cycles with a margin.
Frames whose SMD lies between r+4 and W are optional. After a ``core_rst_n`` the
same window starts at the release of the core reset. A verify or respond
mPacket before slot r+4 is not allowed, because its pulse count cannot be
optional, and the model stops with an error when the generator places one
there.

Core reset
~~~~~~~~~~

Frames open in a receive side at a core reset are lost and not listed. Frames
stored at the reset, or delivered within 64 core cycles before it, are
optional, and so are frames that start before the window after it ends. Every
counter reads 0 within 8 core cycles after the release. The testbench drops the
beats of a frame that a core reset cuts before its descriptor. ``SCRATCH`` is
not compared after a core reset until it is written with all four strobes.

Backpressure bounds
~~~~~~~~~~~~~~~~~~~

When a run holds ``out_ready`` or ``desc_ready`` low, the model runs twice:

.. list-table::
   :header-rows: 1

   * - Variant
     - Descriptor entries per class
     - Read-ahead per class
     - SRAM words seen free
   * - Lower
     - 1, freed on the descriptor bus
     - 4 words
     - 512
   * - Upper
     - 8 (FIFO and reader)
     - 16 words
     - 528

The lower variant stands for ``DESC_DEPTH`` 2 with each entry held until its
descriptor transfers, which is later than the design frees it, and the upper
one for 8 with every descriptor that a reader may hold. A frame present in one
variant only is optional. An overflowed frame is a prefix of the upper
variant's bytes. A status that differs between the variants is an error of the
generator, which must then change the run.

Freed entries
~~~~~~~~~~~~~

Every run is also evaluated with a late lower variant, in which the receive
side sees each entry freed by a descriptor transfer four receive cycles after
the transfer. The specification's window of four receive cycles starts when the
frame's last beat is taken, which is no later than the transfer. A frame that
one of the two lower variants accepts and the other refuses is optional. A run
without backpressure therefore expects the refusals of ``DESC_DEPTH`` 2, one
entry per class, exactly.

The transfer itself is taken from the model's core side, which has no
arbitration between ports and commits a descriptor that waited three core
cycles after its entry frees. The design transfers later under contention and
after a wait, which the specification allows. Where a frame of a chain starts
or closes after a descriptor written in that chain could have transferred, the
model's outcome is therefore not the only one allowed, and ``cut_chain`` and
``stop_cases`` are built so that no frame depends on such a transfer.

Counters and registers
~~~~~~~~~~~~~~~~~~~~~~

A frame is counted when its descriptor transfers in the model, and a receive
event 12 core cycles plus three receive cycles after its ``/T/``. A counter
read is compared only when no increment of that counter lies within 150 core
cycles of the read or of the ``CLEAR`` before it, no optional frame or
uncertain event contributes to it, and both variants agree. Otherwise its mask
is 0. ``STATUS`` is compared for the ports whose state is settled at the read:
bit p is 1 and bit 4+p is 0 once the restart window has ended, and bit p is 0
and bit 4+p is 1 while a port is held in reset after its flush. An access that
follows another is taken to start 8 core cycles after it.

Case format
-----------

A run is one folder ``tests/cases/<run>/``, chosen by ``+case=<run>``. Numbers
are hexadecimal without a prefix unless stated, and lines starting with ``#``
are comments.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - File
     - Content
   * - ``config.txt``
     - one ``key value`` a line, decimal: ``rx_period_ps<p>``,
       ``rx_phase_ps<p>``, ``core_period_ps``, ``max_core_cycles`` (watchdog),
       ``drain_check`` and ``latency_check`` (0 or 1)
   * - ``rx<p>.txt``
     - one line per slot: ``CTRL DATA FLAGS`` with ``rx_ctrl<p>``,
       ``rx_data<p>`` (lane 0 in bits 7:0) and FLAGS (bit 0 ``rx_rst_n<p>``,
       bit 1 clock stopped); slot k starts at ``rx_phase_ps<p>`` plus k periods;
       after the last line the port idles with reset high
   * - ``core.txt``
     - one line per core cycle: bit 0 ``out_ready``, bit 1 ``desc_ready``,
       bit 2 ``core_rst_n``, bit 3 ``axi_rst_n``; all 1 after the last line
   * - ``axi.txt``
     - one access a line in issue order: ``CYCLE KIND ADDR DATA STRB MASK``
       (see below)
   * - ``frames.txt``
     - expected frames in close order per port and class, each a header
       ``F PORT CLASS STATUS LENGTH VECTOR FLAGS NBEATS`` and ``NBEATS`` lines
       ``B DATA`` (byte 0 of the beat in the least significant byte); FLAGS
       bit 0 optional, bit 1 prefix; a line ``M PORT CLASS INDEX`` marks the
       drain frame
   * - ``events.txt``
     - ``PORT VERIFY RESPOND``, decimal pulse counts of the run
   * - ``marks.txt``
     - with ``latency_check``: ``PORT CLASS INDEX SLOT``, decimal; the frame's
       ``/T/`` is in slot SLOT of ``rx<PORT>.txt``

An access starts at the first ``axi_clk`` edge at or after core cycle CYCLE
(decimal), once the previous access has completed. A CYCLE of -1 starts it
after the traffic has drained and 2,000 further core cycles have passed idle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - KIND
     - Access
   * - 0
     - read of ADDR, passes when ``(rdata & MASK) == (DATA & MASK)``
   * - 1
     - write of DATA to ADDR with strobes STRB
   * - 2
     - write of DATA with STRB and a read of the same ADDR, both presented in
       the same ``axi_clk`` cycle; a seventh field EXPECT holds the value that
       the read returns (the value before the write), compared under MASK
   * - 3
     - read as kind 0, with ``s_axi_rready`` held at 0 for the first three
       cycles of ``s_axi_rvalid``
   * - 4
     - write as kind 1, with ``s_axi_bready`` held at 0 for the first three
       cycles of ``s_axi_bvalid``

An optional frame may be absent, and when present it matches exactly and keeps
its place. A prefix frame may end early: its bytes are a prefix of the
expected ones, its status equals STATUS, and each byte of its vector equals the
expected one where its length reaches that frame byte and is 0 beyond. Every
other frame's vector is compared whole.

Runs
----

The nine runs of model/gen_cases.py take about 330,000 core cycles of traffic together. The cycle
counts below are the model's, up to the last descriptor; the final register
reads add about 2,500 cycles to each.

.. list-table::
   :header-rows: 1
   :widths: 13 9 50 28

   * - Run
     - Core cycles
     - Content
     - Covers
   * - ``workload``
     - 28,900
     - A 1,518-byte preemptable frame on port 0 is stored whole while
       ``out_ready`` is low, and its drain is printed as
       ``FIGURE drain_cycles``. Then all four ports run at full line rate for
       17,000 receive cycles: express frames of every length from 64 to 127
       and a stride through 128 to 1,518, preemptable frames of up to four
       fragments with express frames between them, four of 2,000 bytes, SMD
       in all lanes, preamble of 0 to 15 bytes, gaps of 9 to 20 bytes, and
       VLAN tags on a fifth of the frames. Every counter is read at the end.
     - Throughput and power activity, drain of 380 cycles, design review R2
   * - ``latency``
     - 10,100
     - Express frames of 64 to 67 bytes with the SMD in lanes 0 to 3, from
       ``/S/`` in lanes 0 and 2, on every port, one frame at a time.
       ``marks.txt`` names each ``/T/`` slot, and the largest latency is
       printed as ``FIGURE express_latency_ns``.
     - Express latency of 115.2 ns, R3
   * - ``stop``
     - 24,500
     - Each port is stopped 20 times in turn, one stop every 180 receive
       cycles, while the other three run at full line rate. At each stop the
       continuation of a preemptable frame of 640 to 1,518 bytes is on the
       line, after its first fragment and up to two express frames.
       ``rx_rst_n`` goes low, the clock is stopped for 8 to 40 cycles and
       restarted, and the reset is released 16 cycles later. The port is idle
       for 110 cycles after the release and then resumes full load. The
       generator checks that no stop meets another port's stop or idle
       period.
     - Stop/restart target within 50,000 cycles, including the final reads
   * - ``stop_cases``
     - 49,500
     - Stops of special kinds, one every 290 receive cycles, with the other
       ports at full load. Port 0 is reset at every receive cycle from T to
       T+8 after an express terminate, with a preempted frame open. Ports 0
       to 3 are stopped 14 times while an express frame is cut and the
       preempted frame waits between its fragments. One stop of port 2 has
       ``out_ready`` low from before its queued frames until after the reset.
       Then every port is reset at T+4 and at T+5 after a preemptable
       terminate in each lane, and all four ports are held down together for
       400 cycles while ``STATUS`` is read. Last, one case of the protocol
       models on each port. Port 0 counts an SMD-C without a frame across a
       restart (``COUNT[0][10]`` reads 1, then 2), and is then reset one to
       four cycles after an SMD-S in every lane. Port 1 is restarted 68 times,
       each time reset again for 16 cycles with its clock running, 0 to 67
       cycles after the release, and then sends one express frame. Port 2
       sends 63 bytes and an mCRC, then a continuation of 62 bytes and the
       FCS, and port 3 a 65-byte express frame, each reset at T+4 and at T+5
       with ``/T/`` in every lane. The counters are then read and cleared, and
       each port is stopped 13 times in a chain of four mPackets of two or
       three words, each cut by the next (express on ports 0 and 2,
       preemptable on ports 1 and 3, ``/S/`` in lane p): ``rx_rst_n`` is first
       low one to four slots after the word that closes the first frame, or
       one to three after the word that closes the second, which waits. After
       each restart the port sends three mPackets of the class, two of one
       word, each cut by the next, and a good frame, then full load.
     - R6, R1, model counterexamples 1, 3, 4, 6 and 7, a waiting frame at a
       port stop
   * - ``resets``
     - 17,300
     - At full load on every port: ``core_rst_n`` for 10 cycles and later for
       one cycle, each followed by counter reads in the first cycle after it;
       ``axi_rst_n`` for 8 cycles with ``SCRATCH`` read in the first cycle
       after it; ``rx_rst_n3`` for 20 cycles with the clock running and a new
       ``/S/`` in the first slot after it, which is dropped; a stop of port 1
       of 300 cycles with ``STATUS`` read while it is down. Then port 0 sends
       express frames and an SMD-C without a frame, ``core_rst_n`` is low for
       10 cycles while port 2 is stopped, and ``COUNT[0][10]`` reads 0 after
       the restart and 1 after one more SMD-C. The ports then go quiet,
       ``CLEAR`` is written, and traffic resumes, so that the final counters
       are exact. After the final reads the run ends with about 1,800 cycles
       in test mode: the receive clocks stop low, ``test_mode`` rises with
       ``scan_en`` at 0, and ``test.txt`` drives every port on ``core_clk``
       with express frames (SMD in each lane, up to 1,518 bytes) and a
       preemptable frame in two fragments with an express frame between
       them, while ``rx_rst_n1`` and ``rx_rst_n3`` are held low. Every frame
       arrives as in functional mode, because test mode feeds every domain
       from ``core_clk`` and holds the synchronized resets off.
     - Each reset alone, R7, the one-cycle core reset, a core reset during a
       port stop, model counterexample 2, the root clock muxes and the reset
       bypass in test mode
   * - ``conformance``
     - 16,300
     - The receive cases of the MAC Merge Frame Preemption Conformance Test
       Plan, tests 99.1.1 to 99.1.13 and 99.2.1 to 99.2.7, one group of tests
       per port. The long interval of 99.1.6 is 1,500 receive cycles, with
       express and verify frames in part B. Verify and respond outcomes are
       checked through ``events.txt`` and the counters.
     - Receive processing, R1, R8
   * - ``backpressure``
     - 76,500
     - First 29 rounds with ``out_ready`` low, in which every port receives a
       1,518-byte express frame and then an express mPacket that ends in an
       mCRC, 136 to 164 words long with the last one to three mCRC bytes in
       the word after them, one length a round. The ports start 24 receive
       cycles apart, so that each port sees the same SRAM room in every
       round, and one length on each port ends exactly where that room
       ends. The counters are read and cleared after the rounds. Then
       ``out_ready`` low for 5 us from the middle of P1 (1,518 bytes) until
       after P2, E1 and E2 (64 bytes) on port 0. Bursts of 200 minimum express
       frames at 9- and then 12-byte gaps on all ports while a preempted frame
       waits, with no overflow or refusal. ``desc_ready`` low for 500 cycles
       with a few frames on every port. Then ``out_ready`` low for 1,211
       cycles: port 1 overflows its express SRAM (1,518 then 1,000 bytes),
       port 3 its preemptable and then its express SRAM, after which a
       3-byte express mPacket finds no word free, ports 0 and 2 refuse
       express frames in
       bursts of 12 and 14 minimum frames, and ports 0 and 1 refuse
       preemptable frames in bursts of 10. Last, ``out_ready`` is low in 45%
       of the cycles at random, in runs of one or more cycles, for 2,600
       receive cycles at half load on every port.
     - R4, R5, R8 (overflow and refusal), beats held over stalls of every
       length, an mCRC end with the SRAM full
   * - ``errors``
     - 50,300
     - Erred SMDs (0xAB, 0x9B, 0x00, 0xD4, 0x62 and the 0x55 case), one between
       fragments, SMD-C without a frame, valid and invalid verify and respond,
       and ``CLEAR`` of port 0 between them. Fragments ending in every lane
       (99.1.7 parts A to C and others) and 99.1.5 part B, with express frames
       between the fragments. Frames of 2,112, 2,000, 2,001, 63, 60, 64 and
       1,518 bytes in both classes, and fragmented oversize and undersize
       frames. ``/E/`` and ``/S/`` inside express and preemptable mPackets, an
       express frame with an mCRC, a wrong frag_count byte, a new SMD-S with an
       express frame between. Registers: ``ID``, ``SCRATCH`` with byte strobes,
       address bits 1:0 ignored, a read and write of ``SCRATCH`` in one cycle,
       reads and writes of unlisted and read-only addresses, and accesses whose
       response is held for three cycles. Then on every
       port: mPackets of 0 to 7 bytes of every kind with the SMD in every lane
       and ``/T/`` or ``/E/`` after them, mPackets that end in the word of
       their SMD or frag_count between two fragments of an open frame, frames
       cut by ``/S/`` with an SMD of the same class later in that word and
       followed by a frame or by a few bytes, 65-byte preemptable mPackets cut
       by ``/S/`` in every lane that starts a good 64-byte frame after 0 to 6
       preamble bytes, frames of 2,001 to 2,112 bytes
       in both classes, mCRC fields that end at 2,001 to 2,004 bytes, and
       aborts beyond 2,000 bytes. Port p then sends p+1 good, crc_error and
       aborted frames of each class, so that no two ports count alike.
     - R1, R8, size limits, short mPackets, closes in quick succession,
       register map, model counterexample 5
   * - ``cut_chain``
     - 57,000
     - First the stimulus of ``model/probe_cut_chain.py``: on every port,
       express mPackets of one word (two with the ``/S/`` in lane 3), 2 to 6
       in a row, each cut by the ``/S/`` of the next in lanes 0 to 3, the
       last ending in ``/T/`` or ``/E/``, then a 64-byte frame. Then express
       and preemptable chains of mPackets of 1, 2, 3 and 5 words on ports 0
       to 3, two to four in a row on ports 0 and 1 and two or three on ports
       2 and 3, with every ``/S/`` of a chain in one lane, each lane in turn,
       or a lane further each time, and the last mPacket ending in a few
       bytes and ``/T/``, in ``/E/``, as a good frame, or for preemptable
       chains in an mCRC with its continuation after a pause.
       Then preemptable frames of a first fragment and a continuation cut by
       the SMD-S of the next frame, an SMD-S whole or cut followed by
       continuations each cut by the next, express chains while a
       preemptable frame waits between its fragments (the last express
       mPacket ended, or cut by the continuation), chains that change class
       (ES, SE, ESES, SESE, ESESES, EESS, SSEE, ESSE, SEES), and chains of
       three mPackets of 4 to 12 words, in which the first entry frees. Last,
       4,000 receive cycles at full load on every port with a chain of one
       class in place of about one frame in three, that class kept off the
       line for 60 slots before and after the chain while the other class
       fills it. The counters are read and cleared after each of the first
       three parts.
     - cut frames in a run of mPackets: each takes an entry, a waiting frame
       keeps its own vector, later frames are refused until an entry frees,
       and continuations of a refused frame count as SMD-C without a frame

A tenth run, ``boundaries`` (89,700 core cycles, written by
``model/gen_own_cases.py`` after ``gen_cases.py`` in ``make cases`` and compared
by ``make cases-check``), sends on every port frames of 1,999 to 2,005 bytes in
both classes, whole and in three fragments and some with a bad FCS, express
mPackets that end in an mCRC with 0 to 20 and 1,995 to 2,002 data bytes and
their ``/T/`` in every lane, and mCRC ends of a multiple of 4 bytes after a
1,518-byte frame with ``out_ready`` low, whose 108 frames that one variant
keeps and the other closes as overflow are listed twice as in ``backpressure``
and leave the express crc_error and overflow counters of the final reads
uncompared.

Marks and unchecked reads
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Run
     - Optional
     - Prefix
     - Cause
   * - ``stop``
     - 0
     - 80
     - the frames cut by the 80 stops
   * - ``stop_cases``
     - 142
     - 134
     - stopped frames cut in mid-mPacket or closed at T+4 or earlier, and
       frames reset three or four cycles after their SMD-S, which may have
       published a word or not; in the chains cut by a stop, the frames that
       only the upper variant accepts
   * - ``resets``
     - 36
     - 2
     - frames around the three core resets
   * - ``backpressure``
     - 254
     - 115
     - the last seven frames of each of the four refusal bursts, one
       preemptable frame and the 3-byte express mPacket of port 3, the
       three overflowed frames, and the 112 mCRC frames that one variant
       keeps whole and the other closes as overflow, each listed twice
       (whole, and as an overflow prefix of its whole words)
   * - ``cut_chain``
     - 90
     - 0
     - frames whose SMD is sampled within the four receive cycles after an
       entry frees, 15 in the probe's chains and 75 in the third part

In ``backpressure`` the good and refused counters of the classes that refuse
frames (port 0 both classes, port 1 preemptable, port 2 express) are not
compared, nor are the preemptable good, SMD-C without a frame and refused
counters and the express overflow counter of port 3, because their values
depend on ``DESC_DEPTH``. The reads before that run's ``CLEAR`` do not compare
the express crc_error and overflow counters, which count the mCRC frames of
either kind. In ``stop_cases`` the stopped counter of port 0 is
not compared, because of its optional frames, and the final reads after the
chains cut by a stop do not compare the good, stopped and refused counters of
each port's chain class. In ``cut_chain`` the reads after the
probe's chains and after the third part do not compare the counters that
optional frames reach (12 and 24 reads), while the reads after the second part
and at the end are all compared. Every other register read of every run is
compared.

Self-checks
-----------

``python3 -m unittest model/test_model.py`` runs in about 28 s. It checks the
CRC and mCRC against the specification's example, the header vector with
fields reached in part, and short
stimuli for each group of receive rules: express statuses, fragments ending
mid-word, sequence errors and events, the 0x55 preamble rule, size limits,
mCRC fields near 2,000 bytes, mPackets that end in the word of their SMD, an
empty frame, aborts, a chain of cut mPackets in each class, the reset at T+4
against T+5, a reset before a frame's
first word, the restart window, and overflow under backpressure, also by a
frame's last word. It then derives every run's frames again from the case files
alone and compares them with ``frames.txt``, regenerates all runs into a
scratch folder and compares them with ``tests/cases/``, and checks the header
line of every case file.

The suite holds its own bad input: a copy of the ``errors`` run with one data
byte of ``rx2.txt`` changed must give frames that differ from its
``frames.txt``. A byte changed by hand in ``tests/cases/conformance/frames.txt``
was seen to fail two of the checks, and ``gen_cases.py --check`` reports such a
file by name.

DESC_DEPTH 8 and directed tests
-------------------------------

``model/gen_depth_cases.py`` (run by ``make cases`` after ``gen_cases.py``,
which removes every folder it does not write, and compared by ``make
cases-check``) writes ``tests/cases/depth8/cut_refusal`` from the model at four
entries per class, freed on the descriptor bus and four receive cycles late,
merged as for the default runs. It imports ``mmr_model`` and ``gen_cases`` as
libraries. Port 3 receives frame A cut after 30 data bytes by the ``/S/`` of an
SMD-E mPacket B in lanes 2 and 3, B cut with no data byte by the ``/S/`` of C,
and C, 90 bytes with a good FCS, while ports 0 to 2 carry full-rate traffic.
With the express FIFO empty, A and B close as aborted, C is good and
``COUNT[3][13]`` stays 0 (the generator checks this, and
``model/test_depth_cases.py`` checks that one entry per class refuses C). The
probe's chains and the chains of each class of ``cut_chain`` follow, chains of
five and six only where every frame of the chain starts before its first entry
frees. ``make bench-depth`` builds the locked testbench against a copy of
``mmr_frontend.sv`` in the build folder whose ``DESC_DEPTH`` default is 8 and
runs the folders under ``tests/cases/depth8``.

``make directed`` builds ``tb/directed/mmr_frontend_directed.sv`` around the
design and prints one line per test and ``DIRECTED PASS`` at the end. In the
AXI tests E0, E1 and E2 are consecutive ``axi_clk`` rising edges, and R1 to R4
the first four after ``axi_rst_n`` rises. A monitor samples the handshakes
0.5 ns before every ``axi_clk`` rising edge from each fall of ``core_rst_n`` to
the second ``core_clk`` edge after its rise, and fails the test on any transfer
in that window.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Checks
   * - ``store_before_port_reset``
     - ``rx_rst_n0`` falls in the cycle after the edge that makes an express
       entry store pending; the entry at the FIFO's write index holds the
       decided descriptor after the next edge
   * - ``sram_write_guard``
     - with ``out_ready`` low, the write address register of port 1's express
       controller is forced to the last published word in a cycle with a write
       request; the SRAM word stays, and the writes after it land
   * - ``axi_during_core_reset``
     - a write of SCRATCH and reads of SCRATCH, ``COUNT[0][0]`` and ``ID``
       made while ``core_rst_n`` is low for 150 cycles; nothing is accepted
       before its release, all complete, SCRATCH reads 0x5555AAAA after
   * - ``axi_first_cycle_after_core_reset``
     - a write and a read that start in the first AXI cycle after
       ``core_rst_n`` rises complete
   * - ``axi_reset_during_write``
     - ``axi_rst_n`` falls 1 ns before the third core edge after the accept of
       a write of 0x12345678 over 0xCAFEBABE; SCRATCH reads one of the two,
       and the register write signals change only at AXI clock edges
   * - ``core_reset_ready_up``
     - the write readies are up after E1 for a write of 0x5A000070 over
       0xA5000070 when ``core_rst_n`` falls 4 ns after E1, and again 12 ns
       after it; no transfer is taken from the fall to the synchronized
       release, the write then completes with OKAY and SCRATCH reads
       0x5A000070
   * - ``core_reset_valids_first``
     - the write valids rise after E0 and ``core_rst_n`` falls 4 ns before
       E1; the same checks
   * - ``core_reset_read``
     - ``arvalid`` for SCRATCH (0x3C3C0011) rises after E0 and ``core_rst_n``
       falls 4 ns before E1; the read is taken only after the synchronized
       release and returns 0
   * - ``first_write_after_axi_reset``
     - ``axi_rst_n`` rises 4 ns after an edge and the write valids rise after
       R2, the edge that releases the slave; the readies are 1 right after
       R3, the write is taken at R4 and SCRATCH reads its value
   * - ``first_read_after_axi_reset``
     - the read form: ``arready`` is 1 right after R3, a read of ``ID`` is
       taken at R4 and returns 0x4D4D5201
   * - ``core_reset_after_write_accept``
     - ``core_rst_n`` falls 4 and 12 ns after the edge A that accepts a write
       of SCRATCH, which then reads 0x5A000070 after the release, and 20 ns
       after A, which leaves 0; a read accepted at A with the fall 4 or 12 ns
       later returns 0 after the release
   * - ``read_response_held``
     - with ``s_axi_rready`` at 0, a read of SCRATCH (0x6C3A91E5) is answered
       and a read of ``ID`` is then presented for six edges; at each of them
       ``rvalid`` is 1, ``rdata`` holds the SCRATCH value and ``arready`` is
       0. Once ``rready`` rises the response transfers with that value, and
       the ``ID`` read is then taken and returns 0x4D4D5201

Register reads in four-state simulation
---------------------------------------

``make registers`` builds ``tb/registers/mmr_frontend_registers.sv`` around
the RTL in Icarus, with the kit's cell and SRAM models, and reads all 1,024
word addresses over AXI twice. The first pass follows the reset with idle
lines. The second follows a write of 0xA5C30F96 to ``SCRATCH`` and p + 1
mPackets with the erred SMD 0xAB on port p. Every read must return exactly
the specified value with no unknown bit: ``ID``, ``STATUS`` at 0x0000000F,
``SCRATCH``, ``COUNT[p][9]`` at p + 1 in the second pass, and 0 at every other
counter and at every unlisted address. The test ends with ``REGISTERS PASS``
and takes about 12 s.

It runs in four-state values because a fault can make a read unknown while a
two-state simulator still reads the right value. A fifteenth counter per port
(``COUNTERS`` set to 15 in ``core_regs``) has an increment that nothing
drives. Verilator holds that increment at 0, so ``COUNT[p][14]`` (0x138 +
0x40 p) reads 0, as an unlisted address must, and the bench, the directed
tests and the sign-off's bench check all pass with it. Synthesis ties the
increment to 0 (``setundef -zero``), so in a netlist the added counters also
stay at 0. A synthesis of the fault in a scratch build kept them as 128 more
flops in ``core_regs`` (2,093 against 1,965). In Icarus the
increment is unknown, the counter's clock gate opens on it, and those four
reads return xxxxxxxx. ``make registers-bad`` plants this fault in a copy of
``core_regs.sv`` in the build folder and passes only when the read of
``COUNT[0][14]`` fails. It was seen to fail 8 reads, four in each pass, while
the design as it stands passes all 2,053 reads.

``make bench`` builds the three binaries side by side, runs the default
folders, then ``bench-depth``, ``directed`` and ``registers``. The bound checks of
``tb/mmr_frontend_checks.sv`` also require that a descriptor FIFO steps its
count only over an entry stored at that edge or earlier, and that the AXI
slave's register write signals change only at its clock's rising edges.

Not covered
-----------

A counter increment that meets a read or a ``CLEAR`` of that counter in the
same cycle cannot be placed from the case files, so those two rows of the
specification are not targeted. The exact point of overflow and the number of
refused frames depend on the reader's read-ahead and on ``DESC_DEPTH``, and are
checked only within the bounds above.

Two weaknesses of the model were found while the chains were written. A
waiting frame of fewer than four bytes that a port stop ends leaves its partial
word in the model's reader, and the model then stops with "core side does not
drain", so no run stops a port while such a frame waits. The specification
closes such a frame as stopped with that word, whose bytes past the frame's end
have no defined value. In runs evaluated with
the upper variant, a frame that only the upper variant accepts can be listed
ahead of a waiting frame of the lower one, so a build at ``DESC_DEPTH`` 8 could
fail the order check; ``stop_cases`` ends each restart chain with a long frame
to keep clear of it.

``scan_out`` is not checked in functional mode. The RTL ties it to 0, but once
the flow stitches the chains it follows the last flop of each chain, so an
earlier assertion that it stays 0 failed every gate-level run of the stitched
netlist and was removed together with that sentence of the specification. The
chains themselves are checked by the scan shift simulation (doc/checks.rst).

Code coverage
~~~~~~~~~~~~~

The sign-off's coverage check counts the lines and branches that all runs
reach together. These points are not reached:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Place
     - Reason
   * - ``core_regs``, ``default`` of the status decode
     - descriptors carry status codes 0 to 6 only, so code 7 never arrives
   * - ``rx_lane_align``, the arm after ``found_end`` for a second control
       character in the data state
     - every return to the data state within a word sets ``found_start``, so
       a later control character in that word takes the ``found_start`` arm
   * - ``rx_write_ctrl``, a close while the previous close record waits for
       its commit (``waiting_valid`` set and used), and a terminal write while
       the skid register holds a word and no new word completes
     - both need two closes of one class within the two or three cycles
       before the first one commits, which no run produces yet

Corrected defects
~~~~~~~~~~~~~~~~~

Three or more express mPackets in consecutive words, each cut by the ``/S/``
of the next, were handled wrongly by the RTL of release 1.0. The descriptor of
a middle frame carried the header vector of the frame after it, although its
beats were correct, and the last frame was accepted where the specification
refuses it. The design refuses a frame only while a descriptor of its class
waits for an entry, at every ``DESC_DEPTH`` from 2 to 8, and a waiting frame
keeps its own vector. The ECO eco_cut_1 put the correction of release 1.1 into
the routed 1.0 database (runs/eco_cut_1.rst). The run ``cut_chain`` opens with
the stimulus that showed the defect, and the bench run at ``DESC_DEPTH`` 8 of
``make bench`` holds the refusal at the largest depth.

``cut_chain`` and the chains cut by a stop in ``stop_cases`` hold the case. Both
pass on the corrected RTL, in ``make bench`` and in the bench and gate-level
checks of the 1.1 configuration's sign-off (signoff_full_7 and release_2:
bench 17 of 17 items, gatesim 18 of 18). With this bench built against the
1.0 RTL (at ed93485, ``make eco-bench-frozen``), both runs fail and the seven
others pass:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - First error on the 1.0 RTL
   * - ``cut_chain``
     - cycle 1,484, in the probe's chains: ``port 0 class 1 frame 25: got
       status 2 length 2 vector 0966...``, where the waiting frame has its own
       vector ``6ddb...``; the frame after it is then accepted (``got status 1
       length 5``) where the model refuses it
   * - ``stop_cases``
     - cycle 41,540, in the first chain after a restart: ``port 0 class 1
       frame 53: got status 2 length 2 vector 0eac...``, the vector of the
       following frame, where the waiting frame's own is ``0121...``

Mutants not caught
~~~~~~~~~~~~~~~~~~

The checks of ``make test`` (lock, design, bench, coverage and mutants, run
on the release 2.3 RTL and bench in build/signoff-test) caught 29 of the 30
mutants drawn over all modules, with two more proved equivalent by the mutant
check, and 18 of the 20 drawn in control logic. Lines are covered at 99.76% and
branches at 98.98%. The ten runs took 52 s together beside a layout run, over
the guideline of 40 s, because the gated clocks slow the simulation by about
three times.

The mutants are drawn from the RTL, so a change of the RTL draws another set.
Release 2.3's draw leaves three survivors: the counter carry, the held-response
term of ``read_ready`` and ``class_idle``. The terminal-write mutant survived
release 2.2's draw and is not in this one. Its row stays in the table, because
no run of the bench catches it. The boundary run (``boundaries``) was written
for it. It places frames of 1,999 to 2,005 bytes and express mPackets that end
in an mCRC at every byte count and lane, and it passes with that mutant
applied.

None of the four mutants below is caught by any run of the bench:

.. list-table::
   :header-rows: 1
   :widths: 20 12 42 26

   * - Place
     - Change
     - Reason
     - Check instead
   * - ``core_regs``, carry into bits 24 and up of ``COUNT[3][7]``
     - stuck at 0
     - the counter must first reach 2^24 increments, far beyond any run.
       Counters are read-only, and the bench cannot load one by a
       hierarchical reference, because the sign-off also runs it on the
       mutated design and on netlists, which are flat
     - proof ``counter_step``: every counter steps by exactly its increment
       from any value
   * - ``rx_write_ctrl`` (express), terminal write at an mCRC end
     - ``outcome_write`` set to 1 where an express mPacket ends in a valid
       mCRC
     - the extra write goes to the word after the dropped frame's end. While
       that word holds an unread word of an earlier frame, the SRAM write port
       refuses the write.
       Otherwise it lies outside every frame, or the next frame writes it
       before it is published, and the header bytes it changes lie past the
       dropped frame's length. The mutant check's proof of equivalence ends
       without a result
     - the boundary run, and the assertion that a published word is never
       written again
   * - ``core_reader``, ``class_idle``
     - ``capture_valid`` stuck at 0
     - a word can be in capture with the class otherwise idle only in the two
       cycles after the retire of the previous frame, while that frame's
       descriptor still holds ``desc_valid``, so the flush cannot complete
       early
     - assertion ``reader_checks``, which holds in every run, and the
       bounded check ``flush_idle``
   * - ``axi_slave``, ``read_ready``
     - the held-response term stuck at 0
     - the bench's master presents a read only after the previous response
       has transferred, so ``s_axi_arready`` is never sampled with a response
       held
     - directed test ``read_response_held``

The two assertions are in ``tb/mmr_frontend_checks.sv``, which ``make bench``
binds to the RTL modules. The sign-off does not compile that file, because it
runs the same bench on the mutated design and on netlists, where those modules
no longer exist. Each assertion was seen to fail once its condition was
widened (a close at any commit, a flush with either class idle).

``make formal`` runs the checks under ``tb/formal`` with SymbiYosys. Each has a
check task, which must pass, and a fault task, which must fail:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - Claim
     - Fault task
   * - ``counter_step``
     - over ``core_regs``, every counter steps by exactly its increment, or
       clears, from any value; a proof by induction (9 s)
     - the carry into bit 24 of ``COUNT[3][7]`` held at 0, from any start;
       fails in its second cycle
   * - ``flush_idle``
     - over ``core_reader`` with any receive side that keeps the pointer and
       descriptor rules, the claim of ``reader_checks``; bounded to 60 cycles
       from reset (40 s), because PDR did not end within 15 minutes. A run to
       80 cycles also passed (8 min)
     - the claim widened to a flush with either class idle, which fails in
       46 cycles

The write-control term was also checked over ``rx_port`` alone, with any
core-side timing and line words that hold idles after ``/T/``. That bounded
check reaches the term in 20 cycles: an express frame is cut by the ``/S/`` of
a second one of about 26 bytes, and two short mPackets follow, each cut by the
next ``/S/`` or by a control character. The publish lag of the back-to-back
frames delays the commit of the second frame to the cycle of the fourth close,
and the core side frees the first frame's entry just before. With the reader's
own timing, 1,200 such sequences of varied lengths and lanes, sent at the
ports outside the runs, did not reach the term, so the mutant stays listed and
that check is not part of ``make formal``. A proof over the receive side by
PDR did not end within 15 minutes either.

While the write-control term was probed, three express mPackets were sent,
each cut by the ``/S/`` of the next one in the following word. The descriptor
of the middle frame then carries the header vector of the frame after it,
while its beats are right, and the third frame is accepted where the model
refuses it, because it starts at the close that finds the descriptor FIFO
full. The first disagrees with the header vector rule of the interface
specification. The RTL has since been corrected, and ``cut_chain`` holds the
case (Corrected defects).
