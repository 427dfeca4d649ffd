Protocol models
===============

Two Murphi models check the parts of ``mmr_frontend`` where the receive side
and the core side share state across a clock crossing. The message model
(``murphi/messages.m``) covers the mPackets of one port, the frame state of the
write controller, the descriptor FIFO, the core-side reader and the
``port_up``/``flushed`` handshake, with a port stop and a core reset allowed at
any point. The pipeline model (``murphi/write_pipeline.m``) follows the write
controller, CRC state, header context and the write side of the descriptor
FIFOs cycle by cycle on ``rx_clk``. Both run
with rumur and are sized at the smallest configuration in which requests
collide.

Running the models
------------------

``make model`` translates each model with rumur, compiles the verifier with
``cc -O2 -mcx16 -pthread``, runs it on two threads with a limit of 300 s and
writes the logs to ``build/model/``. It prints ``model PASS`` only when every
verifier exits with status 0 and reports no error. A failed assertion, an
unreached cover, a liveness violation, a missing tool or a time-out fails the
target. The target is not part of CI. rumur comes from the Debian package of
that name.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time (2 threads)
   * - ``messages``
     - 1,614,148
     - 15,384,462
     - 38 to 49 s
   * - ``write_pipeline``
     - 794,956
     - 8,586,822
     - 127 to 129 s

Message model
-------------

The line delivers mPackets one at a time: SMD-E, SMD-S with frame count 0 to 3,
SMD-C with frame count 0 to 3 and frag_count 0 to 3, SMD-V or SMD-R, and erred
SMDs. An mPacket carries any number of data words and ends with a CRC field that
is the CRC, the mCRC or neither. The receive side applies the rules of the
interface specification: a new SMD-S closes an open frame as aborted, an SMD-C
in sequence continues the frame and steps the expected frag_count 0, 1, 2, 3, 0,
an SMD-C out of sequence closes it as aborted and discards the mPacket, an SMD-C
without a frame is counted, an mCRC ends a fragment, a CRC ends the frame, and a
field that matches neither closes it as CRC error. A frame that reaches the
frame limit or finds the SRAM full closes early and the rest of its mPacket is
dropped. Every combination of receive state, core state and line message has a
stated outcome, and any other combination stops the model with an error.

The write controller keeps one open frame and at most one descriptor that waits
for FIFO space. A new frame that starts while a descriptor waits is refused and
counted. The reader takes published words up to its copy of the write pointer,
ends a frame when the descriptor at its FIFO index is visible and its read
pointer reaches the descriptor's end, and takes part in the handshake with the
states of the specification (``DOWN``, ``UP_WAIT``, ``RUN`` on the receive side,
``RUN``, ``DRAIN``, ``WAIT_UP``, ``SETTLE`` on the core side).

Every synchronizer is a copy that can lag its source for any number of steps.
The few timing facts that the design relies on are written as guards, each with
its reason in a comment:

* The word pointer copy is never newer than the entry count copy, because the
  first word of a frame is published two receive cycles after the previous
  descriptor.
* ``DRAIN`` acts only once the copies of the pointers, entry count and event
  count equal the values frozen on the receive side (the four cycles of
  ``DRAIN``).
* ``SETTLE`` ends only when the receive side is out of ``RUN`` and the core side
  holds the current ``port_up`` and event counts (the 32 cycles of ``SETTLE``).
* ``port_up`` is seen high only after the cleared event counts have been loaded
  (see Decisions).
* ``rx_rst_n<p>`` is released only after the core side has seen ``port_up``
  fall (the PCS holds the reset for 16 cycles after the clock restarts).

The checks are assertions in the rules, a liveness property and covers:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Ownership
     - A word or descriptor entry is written only when free, that is, read since
       it was last published. The reader takes only published words.
   * - Data and order
     - Each word carries its frame and its index in the frame. The reader sees a
       frame's words in order and never a word of another frame, the descriptor
       that ends the frame belongs to it, and frames end in the order in which
       they closed.
   * - One descriptor per frame
     - A frame closes once. Its end, by its own descriptor or by a stopped
       descriptor from the core side, retires it, and its tag is never reused
       before that.
   * - Port stop
     - A frame ended as stopped never had its descriptor written. When the
       receive side clears after a stop, no written descriptor and no published
       word is left unread.
   * - Event counts
     - The core side never adds more events than the receive side counted since
       the last core reset or receive-side clear.
   * - Recovery
     - Liveness: from every reachable state, once no reset asserts again, a
       state with both sides in ``RUN`` is reachable.
   * - Covers
     - A continuation with frag_count 3 expected, a waiting descriptor, a frame
       delivered during ``DRAIN`` while the port is in reset, a stopped frame and
       a word written at the pointer wrap are each reached.

Sizes: an SRAM of two words (pointer with wrap bit), frames of up to three
words, a descriptor FIFO of one entry, frame tags modulo 2, event counts
modulo 2 with one event in flight.

Left out of the message model:

* The express class is not stored. An express mPacket occupies the line only.
  Its SRAM, FIFO and reader path are the same mechanism as a preemptable frame
  of one fragment, and with both classes stored the state space passed 10^8
  states without finishing. The express first order of the reader is not
  modelled.
* Descriptor status values. Every close is the same message, and the stopped
  status is told apart by the path that ends the frame.
* Beats. The reader delivers words and a frame end, not 16-byte beats.
* The five receive events share one count, since they share the mechanism.
* Verify and respond pulses, the header vector and the byte lengths.

Pipeline model
--------------

One firing of a cycle rule is one ``rx_clk`` cycle. The input is the aligned
stream at the write controller: a delimiter, then at most one body word of four
bytes, then an end word of 0 to 3 bytes, so mPacket lengths of every residue
modulo 4 occur. The next delimiter can follow in the cycle after an end word,
or share the end word of an mPacket that it cuts, as the lane aligner reports
a ``/S/`` followed at once by its SMD. An mPacket ends with its CRC field kept
(a CRC, or a field that matches neither, which the write controller treats
alike), with an mCRC, or cut by a control character. Only a cut mPacket can be
shorter than four bytes. Bytes are labelled with their index in the frame
modulo 8, and the bytes of an mCRC field carry a label of their own.

Per class the model keeps the byte offset, the partial word, the last four bytes
of the mPacket, the words written and not yet published, and the CRC state and
header context as tokens of the frame that they belong to. The class select is
registered in the cycle after the delimiter, the CRC compare of an end word
takes one more cycle, and at most one word per class is published in a cycle.
A frame's first word is written when its fourth byte arrives, or at its close
for a shorter frame, and reaches the header context two edges later. An entry
store sees a word written in the cycle before it through the write register.

The descriptor side of each class follows ``rx_write_ctrl`` and ``desc_fifo``
with two entries, which is ``DESC_DEPTH`` 4. It keeps the last-close record,
``waiting_valid``, ``store_pending`` with ``store_slot``, ``ahead``, the write
index, the entries counted and not yet freed, ``close_fresh``, the hold after a
count step, and the two entries, each with the tag of its frame and the token of
the header vector that it was written with. In every cycle, from the state at
its start:

* A frame that closes takes an entry if the entries counted and not freed plus
  ``ahead`` are fewer than two. Otherwise it waits in the last-close record.
  A waiting frame takes the first entry that frees.
* The entry of a store decided in one cycle is written at the next edge, from
  the last-close record and the header context, into slot (write index +
  ``ahead``) mod 2 latched at the decision.
* The head is the oldest closed frame without its count step: the entry at the
  write index (or the record while that entry is being written), else the
  waiting frame, else a frame closing in this cycle. Publication stops at the
  head's last word.
* ``commit`` steps the count for the head once all its words are published,
  one cycle after its store decision at the soonest and two cycles after an
  abort or early close.
* ``refuse_start`` is ``waiting_valid || (full && (outcome_close || writing ||
  open)) || (outcome_close && writing && last)``, where ``full`` and ``last``
  count the entries stored ahead. A refused mPacket is ignored, and an SMD-S
  still aborts the open preemptable frame.

The preemptable reader frees the head entry at any point between two cycles.
The express reader frees each entry at its count step.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Bytes in order
     - Every word holds exactly the next bytes of its frame, in lane order,
       including a continuation merged at any byte offset, and words are
       published in frame order. Every byte of a closed frame is in a word.
   * - mCRC
     - No mCRC byte is ever committed to a word.
   * - Publication
     - Each word is published once, at most one per class and cycle. A CRC
       outcome writes at most two words of a class (write register and skid).
   * - Descriptor
     - A frame's count step comes in the cycle of its last word's publication
       or later.
   * - Next frame
     - The first word of a frame is published at least two cycles after the
       previous count step of its class.
   * - Latency
     - The count step comes at most two cycles after the end word reaches the
       write controller, which is edge T+4 of the interface specification. This
       is checked for a close that finds no other closed frame of its class
       without its count step, the previous count step at least two cycles
       back and every earlier word published.
   * - State tables
     - Every word folds into the CRC state and header context of its own class
       and frame, and the compare reads the state of the frame that ended.
   * - Entry ownership
     - An entry is written only after the reader freed it, and the reader
       takes only stored entries.
   * - Stored before counted
     - The entry at the write index is stored, or written at the same edge,
       when the count steps.
   * - Close order
     - The reader sees the descriptors of a class in the order of their
       closes.
   * - Header vector
     - Every descriptor carries the header vector of its own frame. A frame
       without bytes is exempt, since its vector reads zero.
   * - Waiting
     - No frame of a class closes while another frame of that class waits.
   * - Refusal
     - A start is refused only while a frame of its class waits, or when the
       close of this cycle and the close that the start causes find no free
       entry.
   * - Deadlock
     - Liveness: from every reachable state, a state in which no closed frame
       of either class waits or is stored ahead of the count is reachable.
   * - Covers
     - A continuation merged at byte offset 3, a first word held back by the
       previous count step, a count step at the latency limit, an express
       mPacket between two fragments, two entries stored ahead of the count, a
       waiting frame, an mPacket ignored while a frame waits, and the head
       entry read while it is being written are each reached.

Sizes: two classes, bodies of at most one word, so mPackets of 0 to 7 bytes,
two descriptor entries a class, and at most four unpublished words a class.
Frame tags run modulo 4 and are renumbered at the end of every cycle, so that
states that differ only in the numbering are one state.

Left out of the pipeline model:

* SRAM space (the reader keeps up with the words), the frame count and
  frag_count checks (an SMD-C continues the open frame or is ignored), verify
  and respond mPackets, the 64-byte minimum (shorter mPackets only bring ends
  closer together), and the lane aligner and input register in front of the
  write controller.
* Express mPackets end only with their CRC field kept and are never cut, and
  the express reader frees each entry at its count step. Only the preemptable
  FIFO therefore fills, waits and refuses. Both classes use the same
  ``rx_write_ctrl`` and ``desc_fifo``, and with both FIFOs filled by cut
  frames the model passed 14 million states without finishing.
* Bodies of two words. With them the model runs past five minutes.
* A run of cut frames of a few bytes closes a frame every cycle, faster than
  the count steps, so its unpublished words have no bound. Traces in which a
  class holds more than four unpublished words are not followed (an
  ``assume``). A real frame of 64 bytes or more never comes near that bound.

Results
-------

Both models pass. The points that they forced are listed under Decisions, and
each case under Counterexamples is a test for the testbench.

Each model was also run once on variants with a rule removed or weakened, to
show that its checks fail. Each variant failed as listed.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Variant
     - Failed check
     - Trace
   * - Word pointer copy synchronized without the entry count
     - word out of frame or byte order
     - 16 steps
   * - ``SETTLE`` ends while the receive side is still in ``RUN``
     - event counted that happened before a reset
     - 19 steps
   * - ``DRAIN`` ends without waiting for settled copies
     - published word left unread by the flush
     - 17 steps
   * - Receive side clears only after ``port_up`` is seen low and outside
       ``WAIT_UP``
     - liveness, port returns to running
     - 55 steps
   * - Continuation merged at lane 0 instead of the byte offset
     - frame bytes that never reached a word
     - 5 cycles
   * - Class select registered one cycle later
     - word folded with the other class's state
     - 2 cycles
   * - No wait for the previous count step
     - first word less than two cycles after the previous descriptor
     - 5 cycles
   * - Write register without skid (one word at a CRC outcome)
     - more words at a CRC outcome than the write port and skid take
     - 4 cycles
   * - ``refuse_start`` counts an entry stored ahead as a full FIFO
       (``ahead != 0`` in place of ``full``)
     - frame refused although its closes find an entry
     - 4 cycles
   * - Count step in the cycle of the close
     - descriptor counted before its entry was stored
     - 4 cycles

Decisions
---------

These were left open and are fixed as follows. The models check them as stated.

#. ``rx_rst_n<p>`` clears the receive side's ``flushed`` synchronizer to 0.
   Without that, a reset in ``UP_WAIT`` just after the core side has seen
   ``port_up`` high leaves a stale 1 in the synchronizer. After release the
   receive side clears and comes up before the core side has flushed, the core
   side then ends the new running frame as stopped, and the receive side closes
   it again (frame closed twice, 21 steps). A ``sync_2ff`` without reset
   depends instead on the flush of an idle port ending within the PCS's
   minimum reset time.
#. The receive side clears its event counts in the cycle in which it raises
   ``port_up``. The core side takes ``port_up`` through one more flop than the
   event counts, and keeps loading its copies without counting in ``WAIT_UP``
   and ``SETTLE``, so its copies hold the cleared counts when it sees
   ``port_up`` high. Otherwise it counts the step from the old count to 0 as
   events (15 with a 4-bit count).
#. ``SETTLE`` also covers the event count synchronizers. A receive side in
   ``RUN`` can drop and raise ``port_up`` within ``SETTLE``, and the core side
   must leave ``SETTLE`` with the cleared counts.
#. The handshake relies on ``rx_rst_n<p>`` staying low until the core side has
   seen ``port_up`` fall. The PCS's 16 cycles after restart give this. With a
   shorter pulse in ``UP_WAIT`` the core side can act on the old ``port_up``
   after the receive side has come up again.
#. A frame that had published no word when its port stopped is invisible to the
   core side. It gets no descriptor and is not counted. Every other started
   frame gets exactly one descriptor, except a refused one and those lost in a
   core reset.
#. After a core reset the receive side can still write words and descriptor
   entries until it sees ``flushed``. That storage is abandoned, and it is
   cleared in ``DOWN`` before the core side reads again.
#. A word is published in the cycle in which four more bytes of its mPacket have
   arrived, or at the CRC outcome, since it was written when its own bytes
   arrived. The descriptor may be written in the cycle of the last word's
   publication, because both counts step on the same edge and a reset cancels
   both or neither. With these rules the descriptor meets T+4 for every length
   and gap, and only the first word of a following frame waits.
#. The write side needs two write entries per class, because a CRC outcome can
   complete a full word and a final partial word in the same cycle.
#. A frame takes its descriptor entry in the cycle of its close, and the entry
   is written at the next edge from the last-close record and the header
   context. The next frame's first word is written in the cycle after its
   start at the earliest and reaches the context two edges later, so the entry
   of a frame that a start cuts, whether at once (open frame) or one cycle
   later through the CRC outcome (writing frame), is written from its own
   context. A waiting frame keeps the record and the context because every
   start of its class is refused while it waits.
#. Count steps follow the close order from the FIFO's head, and an entry is
   written no later than the edge at which its count steps. The head is read
   from the record while its entry is being written.
#. The latency limit holds for a close that finds no other closed frame of its
   class without its count step, the previous count step at least two cycles
   back and every earlier word published. Cut frames of a few bytes can break
   it: after a preemptable frame of 3 bytes cut by ``/S/`` and
   a frame of 5 bytes right behind it, the second frame's count step comes
   three cycles after its end word, because its first word waits for the first
   frame's count step. Frames of 64 bytes or more always meet the conditions.

Counterexamples
---------------

Each case is a test for the testbench, given as the input sequence and the
expected outcome.

#. Event count across a port restart. With the port running, send one SMD-C
   mPacket without an open frame, assert ``rx_rst_n<p>`` and restart the port
   through the handshake. ``COUNT[p][10]`` reads 1, and after one more SMD-C
   without a frame it reads 2.
#. Event count across a core reset. With the port running, send one SMD-C
   without a frame, then pulse ``core_rst_n`` for 10 cycles while the port keeps
   receiving. After the port is up again ``COUNT[p][10]`` reads 0, and one more
   SMD-C without a frame makes it 1.
#. Reset in ``UP_WAIT``. Restart a port, and assert ``rx_rst_n<p>`` for the
   minimum time in the first three receive cycles after the core side raised
   ``STATUS`` bit p, then release it and send one express frame. The frame
   leaves once with status good, and no stopped descriptor appears.
#. Stop before the first word. Send an SMD-S and assert ``rx_rst_n<p>`` at each
   of the first four receive cycles after the SMD. No descriptor and no counter
   change appear, and the port comes up again.
#. Abort followed at once by a frame. A preemptable mPacket of 65 bytes is cut by
   ``/S/``, which starts an SMD-S mPacket of 64 bytes with a good CRC. The first
   frame closes as aborted with 65 bytes, the second as good, and the core side
   sees the first descriptor before any word of the second frame.
#. Continuation at byte offset 3. An SMD-S mPacket of 63 data bytes and an
   mCRC, then an SMD-C0 mPacket of 62 data bytes and the FCS. The frame of 129
   bytes arrives intact, without the mCRC, and its descriptor is written at
   T+4.
#. Two words at one outcome. An express frame of 65 bytes (length 1 modulo 4)
   puts a full word and a one-byte word into the write queue at its CRC
   outcome. The frame arrives intact with its descriptor at T+4.
#. Cut with an entry stored ahead. With ``DESC_DEPTH`` 4, send a preemptable
   SMD-S mPacket of 3 bytes cut by ``/S/``, then an SMD-S mPacket whose SMD
   ends a word and which is cut by a ``/S/`` at the start of the next word,
   with the SMD-S of a 64-byte mPacket with a good CRC in that same word. The
   first two frames close as aborted with 3 and 0 bytes, the third as good, and
   the refused count stays 0.
