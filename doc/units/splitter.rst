Frame writer, chunk reader and splitter
=======================================

This unit moves every frame from the four link buffers into a frame slot of the SRAM and
from there, one chunk at a time, into the chunk buffers of the six engines, and it gives
the stitcher the order queue that puts the chunks back in order. It follows the frame slot
protocol and the dispatch protocol of the protocol note, message for message where the
neighbouring units allow it. The places where it cannot are listed under Deviations.

.. list-table::
   :header-rows: 1

   * - Module
     - Clock
     - Contents
   * - ``frame_writer``
     - ``sram_clk``
     - frame events, link buffer drain, slot requests, frame numbers, the two SRAM request arbiters
   * - ``chunk_reader``
     - ``sram_clk``
     - chunk reads into the chunk buffers, slot answers for the writer
   * - ``splitter``
     - ``core_clk``
     - slot table, frame records, chunk dispatch, engine starts, order queue head, frame counters
   * - ``splitter_unit``
     - both
     - the three above, the message queue (``sram_clk`` to ``core_clk``), the command queue
       (``core_clk`` to ``sram_clk``) and the handshake synchronizers

Each of ``frame_writer``, ``chunk_reader`` and ``splitter`` keeps its state in one
triplicated register. Its next state is computed once, by one ``*_next`` module fed from one
vote of the three copies, and loaded into all three. This is the shared next state of the
protection primitives document, section Delay lines and shared next state. The next-state
logic of each module is three to four times the size of its register, and three copies of
it took half of the unit's LUTs.

Every register of the unit with one next value is built as ``tmr_state_reg``, three
``tmr_reg_copy`` loaded with the same value. Its disagreement monitor compares the copies in
groups of 16 bits, registers the groups and ORs them a cycle later, so ``mismatch`` pulses
two cycles after an upset, once for each cycle in which the copies differ. A monitor over the
writer's whole state in one cycle is a tree of six or more LUT levels, deeper than the state
paths it watches.

Normal operation
----------------

Frames and slots
~~~~~~~~~~~~~~~~

The writer takes a frame open event only when it holds no frame. It gives the frame the
next frame number, sends ``SLOT_REQUEST`` with the number, mask and class, and waits. Each
link's intake may take the frame's first word meanwhile, and the other words wait in the
link buffers. The splitter answers with a grant or a deny
through the command queue, and the reader hands the answer to the writer from registers.
After a grant the writer writes exactly ``L`` words of every link in the mask into the
slot, and after a deny it takes and discards the same words. It then sends
``FRAME_WRITTEN`` with the periods less one and the ``stopped``, ``reset`` and
``latency`` flags of the close event.

The open length is clamped again in the writer to ``512 * floor(1024 / n)`` for the mask's
``n`` links, so no frame can leave its slot whatever the register file sends. A close event
can only shorten the frame.

Intakes
~~~~~~~

Every link has an intake register of one codeword in the writer, and the event queue has
one of one event. ``lb_ready`` and ``ev_ready`` are the vote of a triplicated register of
ready flags, one LUT from its flip-flops, so nothing of the writer's next state, the reader
or the SRAM ports reaches the read side of a link buffer or of the event queue in the same
cycle. An intake takes a word on the same voted flag, so it agrees with the buffer on every
transfer. The flags are loaded from the
writer's next state: an intake asks for a word only while it will be empty and the frame
needs more words of its link than the link has given, counted as words leave the intake.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Link buffer port
     - Intake
   * - 1
     - ``lb_ready`` and ``lb_valid``, the word leaves the buffer
     - empty
   * - 2
     - ``lb_ready`` low
     - holds the word, and gives it on if its link has the turn
   * - 3
     - ``lb_ready`` again if the word was given on in cycle 2
     - empty

The writer offers the intakes to the SRAM one a cycle in turn, over the links of the mask.
A link drains at up to 75 Mword/s alone or with one other link, 50 Mword/s with three and
37.5 Mword/s with four, one word a cycle in all, as before. A word given on goes to one of
two request entries, which go to the SRAM port in order. The intakes only need to know
whether both entries are held, which is a register, so neither the intakes nor the link
buffers ever wait on the SRAM port's ready in the same cycle. While an entry is free,
the entry to be loaded next takes the address and codeword of the link whose turn it is in
every cycle, whether a word is given or not. While both are held, neither is loaded and no
word is given on. A word goes to slot offset ``512 * (n * (t div 512) + r) + t mod 512`` (the
data formats document, section Frame in an SRAM slot). Each link keeps its word in the
block and its chunk, which starts at its rank ``r`` and grows by ``n`` at the end of each
block, so no multiplier or adder of the count sits in the address.

Each link also keeps the number of its words the frame still needs, less one, as a count
that falls by one for each word given on. The intake's ready flag is worked out from flags
of that count a cycle old, asking for two words left where the intake holds one or gave one
in the last cycle. Nothing is taken in the cycle after the length or the counts are loaded.

Events
~~~~~~

An event is taken into the intake and decoded there in two registered steps: its kind, the
clamp for its links and the compare of a close event's length with the frame's. The writer
decides what to do with an event, and which message to load, on every second cycle, and
carries the decision out in the next, so no decision sees the state half way through the
last one. A frame is set up in the cycle after its open event is taken, from the event still
in the intake, and takes its number then. An event therefore takes four cycles or more,
against one before, which the event queue of eight entries absorbs. A frame has at most one
open, one close and four gap events.

A close event that shortens the frame stops the intakes. Once no intake holds a word, the
periods it takes off are subtracted from each link's count in turn, eight steps a link, so a
count never needs two adders in one cycle. A close event of the open length, the normal
case, takes nothing off.

Gap events are passed on as ``GAP`` messages with the links and the time block of the
first filler period. The splitter keeps the first filler block of every link in the frame
record. This is how the record gets the ``first_filled[link]`` field of ``FRAME_WRITTEN``.

Slot table
~~~~~~~~~~

The slot table lives in the splitter. It lists the slots of the frames that hold one, in
grant order. A request is granted the lowest free slot that is not on the channel of the
oldest listed frame, or any free slot when none is listed. When there is no such slot the
request is denied, even if the other slot of the oldest frame's channel is free. A slot is
freed when the ``CHUNK_READY`` of its frame's last chunk has been taken and that chunk's
engine started, never earlier. A frame with no periods is freed once every frame before it
is.

Chunk reads
~~~~~~~~~~~

The reader executes one chunk read at a time: ``m`` reads of consecutive addresses on the
chunk's channel, then ``m`` responses into buffer ``b`` of engine ``e`` through ``cb_we``,
``cb_addr`` and ``cb_code``, one cycle after each response. It then sends ``CHUNK_READY``
with the OR of the responses' double-error flags. The reader takes a read off the command
queue as it starts it, so a slot answer behind it reaches the writer at once.

The reader starts no chunk on a channel while the writer holds a slot or a request entry of
it. A chunk already started keeps its channel until its last read is taken, and the writer's
requests on that channel wait meanwhile. The splitter keeps one read in flight, so the
reader never holds more than one chunk and a slot answer never waits behind a read in the
command queue.

Both sides look at each other through registers a cycle old, and the rules above still hold
because each side's own change is one cycle ahead of what the other sees:

- The reader's lease on a channel is set with its first read and dropped a cycle after its
  last, so the port is idle for that cycle.
- The writer offers a request only while its channel was free a cycle ago. A lease can only
  start while the writer, a cycle ago as the reader sees it, held neither the slot's
  channel nor a request, and a request needs a cycle in the writing mode first.
- The reader sees the writer's ``connected`` flag a cycle late, so it may issue one more
  read of a chunk that it then aborts.
- The last read of a chunk is known a read ahead, from a count of the reads still to come,
  and the drain ends a cycle after the last response is in.

Dispatch and engine starts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Chunk ``g``, counted from the reset over all frames, goes to engine ``g mod 6``, its buffer
``(g div 6) mod 2`` and its reorder slot ``4e + (g div 6) mod 4``. This is the order in
which the engines free their buffers and the stitcher frees the slots, so a buffer or slot
is reused exactly by the chunk 12 or 24 chunks later. A chunk is dispatched when its buffer
is free, fewer than 24 slots are in use and its frame has been written. The splitter then
sends ``CHUNK_READ`` with the slot, chunk number, words less one, engine and buffer.

The chunk number in ``CHUNK_READ`` is counted up by one per chunk dispatched and cleared at
every new record, which gives ``n * block + rank`` without a multiplier on the record
latch. Whether a chunk is the last of its block and of its frame is found a step before it
is used, from the record in the latch: for a fill while its gap word is read, and for a
dispatch in a check step after the record is read, so a dispatch takes one step more. The
flag that the ring of records is full is a cycle old, which is safe because the tail only
moves on in steps after which no request is looked at in the next cycle.

When ``CHUNK_READY`` arrives, the splitter starts the engine with the header template:
``link`` of the chunk's rank, ``periods`` of its block, ``gap`` from the record and ``ecc``
from the message. The start is held until ``start_ready``.

Order queue head
~~~~~~~~~~~~~~~~

Nothing is queued for the stitcher. Its entries are made from the record of the frame at
the output pointer and from the pointers themselves:

- ``FRAME_START`` once the frame's first chunk has been handed over, with the frame number,
  periods, mask, chunk count ``n * ceil(L / 512)`` and class,
- ``CHUNK`` with the slot of each chunk, once its engine has been started,
- ``MISSING`` for each chunk of a frame cut by an SRAM reset after its cut point,
- ``FRAME_END`` after the last chunk, with ``reset`` set for a cut frame.

This gives the order of the protocol note, in which entries are queued at hand-over, with
no queue to overflow. An entry is held on ``oq_data`` until ``oq_ready``.

Frame records
~~~~~~~~~~~~~

The splitter keeps a ring of 32 frame records, two words each, in one ``ecc_ram_1c`` of
512 words. A frame has a record from its grant until its ``FRAME_END`` is taken. At most four
frames hold slots and at most 24 more can be read whole and not yet sent, one chunk each at
the least, so the ring cannot fill.

Every word carries its own code and the RAM's walker scrubs it, so the records are kept once.
The RAM's request (write, read and the 6-bit word address) is a triplicated register loaded
from the step, one cycle ahead of the RAM, and voted at the RAM ports. The word read is held
in two triplicated latches, one for the record of the step in hand and one for the frame at
the output pointer, and the scheduler sees their vote.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - A
     - ``[63:32]``
     - frame number
   * - A
     - ``[31:12]``
     - periods less one
   * - A
     - ``[11:8]``, ``[7:6]``
     - mask, class
   * - A
     - ``[5:3]``
     - ``stopped``, ``reset``, ``latency``
   * - A
     - ``[2]``, ``[1:0]``
     - no periods, slot
   * - B
     - ``[11l+10:11l]``
     - first filler block of link ``l``, bit 10 set for none

Messages
--------

.. list-table:: Message queue, ``sram_clk`` to ``core_clk``, 40 bits, kind in ``[39:38]``
   :header-rows: 1

   * - Kind
     - Protocol message
     - Fields
   * - 0
     - ``SLOT_REQUEST``
     - ``[37:6]`` frame number, ``[5:2]`` mask, ``[1:0]`` class
   * - 1
     - first filled period of ``FRAME_WRITTEN``
     - ``[13:10]`` links, ``[9:0]`` time block
   * - 2
     - ``FRAME_WRITTEN``
     - ``[22:20]`` ``stopped``, ``reset``, ``latency``, ``[19:0]`` periods less one, all ones for none
   * - 3
     - ``CHUNK_READY``
     - ``[0]`` double error

.. list-table:: Command queue, ``core_clk`` to ``sram_clk``, 26 bits
   :header-rows: 1

   * - ``[25]``
     - Protocol message
     - Fields
   * - 0
     - ``CHUNK_READ``
     - ``[24:23]`` slot, ``[22:13]`` chunk, ``[12:4]`` words less one, ``[3:1]`` engine, ``[0]`` buffer
   * - 1
     - ``SLOT_GRANT``, ``SLOT_DENY``
     - ``[24]`` deny, ``[23:22]`` slot

The head of each queue is copied into a triplicated register in the receiving domain before
anything decodes it, so the queue's read multiplexer and output voter end at a register.

- The splitter loads its head register only when it is empty. A message therefore takes one
  core cycle more, which is small beside the two or more steps of every message. The head
  is emptied when the splitter drops an SRAM epoch, and nothing is loaded from then until it
  sees ``sram_up`` again, so the rest of that epoch is left to the queue's own flush as
  before. Whether the head may load is registered a cycle ahead from the next state, so the
  queue's ``out_ready`` leaves a register.
- The reader pops the queue only while a landing register and its head register are both
  empty. The landing register takes the queue's output in every cycle, and the head takes
  the landing register in the cycle after a pop, so neither sees the queue's read
  multiplexer in the cycle of a decode. A command waits three cycles or more in the reader.
  The splitter keeps at most one read and one answer in the queue, so the rate does not
  matter.
- The writer decides on a message only in every second cycle and loads it in the next. Its
  message register is loaded only when empty, so the queue's ``in_ready`` stays off the
  event and frame paths. Consecutive messages are at least two cycles apart. The reader's
  hand-over is registered in the writer before it takes part and goes first, so
  ``CHUNK_READY`` is loaded two or three cycles after the reader asks.

The protocol note has separate queues for the writer's requests and the reader's
completions, and for grants and reads. We share one queue each way. A completion never
waits on the output, because the splitter takes it as soon as its engine takes the start,
so it cannot hold up a request. The splitter keeps one read in flight and the reader takes
it off the queue as it starts, so a grant never waits behind a read. The tags of
``CHUNK_READ`` and ``CHUNK_READY`` are left out, because reads complete in the order they
were sent and the splitter knows which chunk each one is.

Drops, pauses and errors
------------------------

- A denied frame is discarded whole by the writer, its words drained, and counted on
  ``frame_drop_slot``.
- A frame that opens while the SRAM domain or the splitter is down is discarded by the
  writer without a request. It keeps its number, and the splitter counts it from the gap at
  the next request on ``frame_drop_sram_reset``, as the protocol note's counter table says.
- An output pause stops the stitcher, so the slots of the reorder buffer stay in use and
  dispatch stops. The reader then stops, the frame slots fill and new frames are denied.
  Nothing is lost but the denied frames.
- A double error on an SRAM read sets the chunk's ``ecc`` flag. The word is passed on as
  read.
- A link that loses lock sends filler, and the chunk headers of its blocks from the first
  filler block on carry ``gap``.
- An ingest reset flushes the link buffers and the event queue, so the frame in hand loses
  the words still in the buffers and perhaps its close event. The writer sees the flush on
  the queue's ``ev_open`` flag. From then on the intakes of that frame take no word,
  because the next word of a link may be the first of the restarted acquisition. An open
  event held in the writer's intake and not yet taken at the flush is dropped with the
  queue, and no decision takes it in the cycle it is dropped. One taken before the flush
  opens a frame that the flush cuts at the shortest link's count. A close or gap event
  held there is still acted on. Unless the frame's close event has been taken and every
  link has its words by then, the frame is cut at the last period every
  link has written, the shortest link's count, and it ends with the ``reset`` flag. A
  frame that has every word but lost its close event is cut whole in this way, without
  the ``stopped`` and ``latency`` flags that the close event would have carried. The completion flags lag by two
  cycles, so a frame whose last words were taken just before the flush can be cut whole,
  with the flag. The shortest link is looked for once no intake holds a word, eight steps
  a link. A word an intake took before the flush
  belongs to the lost frame and is written with it. An open event that arrives before a
  frame's close event cuts the frame in the same way.

Resets
------

Each of the three domains can be reset alone. Every port into a domain in reset refuses
transfers: ``lb_ready``, ``ev_ready``, ``req_valid`` and ``cb_we`` are low while
``sram_rst`` is high, and ``start_valid`` and ``oq_valid`` while ``core_rst`` is high.

The two sides keep each other informed with two levels each, which cross through one
synchronizer per register copy.

.. list-table::
   :header-rows: 1

   * - Level
     - High while
   * - ``sram_up``
     - both SRAM fills are done and the splitter acknowledged the last SRAM reset
   * - ``sram_ack``
     - the SRAM side holds nothing of the splitter's epoch, from its reset or from seeing
       ``core_up`` low, until it sees ``core_up`` high
   * - ``core_up``
     - the splitter has seen ``sram_ack`` after its own reset
   * - ``core_ack``
     - the splitter holds nothing of the SRAM side's epoch, from its reset or from the
       drop that follows ``sram_up`` low, until it sees ``sram_up`` high

The writer sends messages only while both ``sram_up`` and the synchronized ``core_up`` are
high, and the splitter takes them only while it sees ``sram_up``, so nothing of a cut epoch
is taken on either side.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on this unit
   * - ``sram_rst``
     - The writer, the reader and the SRAM side of both queues are cleared. The splitter,
       on seeing ``sram_up`` low, gives back the buffer and slot of a read it sent and did
       not get back, drops every listed frame and counts each one on
       ``frame_drop_sram_reset``. A listed frame with chunks already handed over is cut
       there: its chunks are sent, then ``MISSING`` entries and ``FRAME_END`` with
       ``reset``. Frames read whole before the reset are sent normally. The splitter then
       raises ``core_ack``, and the SRAM side opens after both fills. A second reset that
       finds a cut frame still being sent is acted on once that frame's end is taken.
   * - ``core_rst``
     - The slot table, the records and the engines' and stitcher's state are lost. The
       writer, on seeing ``core_up`` low, discards the frame in hand and counts it on
       ``frame_drop_core_reset``, and the reader drops its chunk read. The frames written
       whole and not yet ended are counted on ``frame_drop_core_held`` once the splitter
       is up again, from a count that only the power-up reset clears. The frame numbers and
       the splitter's expected number run on, so frames taken by the writer while the
       splitter is down show as a gap and are counted on ``frame_drop_sram_reset``, and
       frames sent before the reset are never counted.
   * - ingest reset
     - The link buffers and the event queue flush on the ingest side only. The unit has no
       port for the reset and sees the flush on ``ev_open``, the event queue's open flag,
       which leaves a voted register of the queue's read side. The writer then cuts the
       frame in hand as described above. We dropped a synchronized reset input because its
       three synchronizer copies see the same input and synthesis merged them.
   * - ``sram_power_rst``, ``core_power_rst``
     - Power-up only. They clear the frame numbers on the two sides, which start at 0.

Three kinds of window of a core reset are not counted exactly. A ``FRAME_WRITTEN`` still in the
message queue when the reset flushes it is lost without a count, because the writer has
let the frame go and the splitter never closed it. A frame whose ``SLOT_REQUEST`` is flushed
the same way, or whose ``SLOT_DENY`` is, is counted twice, by the writer and again from the
frame number gap or as denied. The count of frames held follows the records a cycle late,
so on the last edge before the reset asserts a frame closed is counted nowhere, a frame
ended is counted as held although it was sent, and the frames that an SRAM reset drops
from the ring are counted both as SRAM reset drops and as held.

The drops to be counted on ``frame_drop_sram_reset`` are held in a 16-bit count and sent as
one pulse every 16 cycles, because a register bus counter counts exactly only up to six
events in 64 ``core_clk`` cycles and a gap in frame numbers can be far larger. No pulse is
sent in a step that adds to the count, which keeps the decrement and the add off one path,
so a pulse can come a cycle late. The count saturates at 65,535 with the pending pulse still
in it.

The frames held at a core reset are added to a 16-bit count of their own when the splitter
comes up, and sent on ``frame_drop_core_held`` at the same pace. One 4-bit wait paces both,
and this pulse and the one on ``frame_drop_sram_reset`` can come in the same cycle. The two
counts and the wait are kept in a triplicated register of their own, which only
``core_power_rst`` clears and which holds while ``core_rst`` is asserted. The two pulse
registers are cleared only by ``core_power_rst`` as well, and no pulse is formed while
``core_rst`` is asserted, so a pulse registered as the reset asserts still reaches its
crossing. The count of frames held is emptied in the cycle it is added. A core reset
therefore only delays the count-out, and frames held at a second core reset are added to
those still pending from the first.

``lb_ready`` and ``ev_ready`` leave registers that ``sram_rst`` clears, so they rise in the
second cycle after the reset ends. An open event waiting in the first cycle is taken then.
The domain is not up yet, so the frame is discarded and keeps its number. An event or word
held in an intake when ``sram_rst`` rises is lost with the flush of its queue.

Later change: a second frame class
----------------------------------

The class travels in the request, the record and ``FRAME_START``, but every frame goes
through one ring of records now. A housekeeping class would get its own ring of records and
its own dispatch and output pointers over the same record RAM, with the splitter choosing
at a frame boundary which ring to dispatch next, housekeeping first. Slots would stay
shared, since the policy only looks at the order of grants.

Ports
-----

.. list-table:: ``splitter_unit``, clocks and resets
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``sram_clk``, ``core_clk``
     - 1 each
     - 150 MHz and 90 MHz
   * - ``sram_rst_request``, ``sram_power_rst_request``, ``core_rst_request``, ``core_power_rst_request``
     - 1 each
     - asynchronous requests of the domain resets and the power-up resets of both domains
   * - ``sram_rst_chains``, ``sram_power_rst_chains``, ``core_rst_chains``, ``core_power_rst_chains``
     - 3 each
     - raw chain ends of those resets' synchronizers. The writer, the reader and the scheduler each take them through a ``reset_tap`` of their own (clock and reset plan, section Resets), and the names ``sram_rst`` and ``core_rst`` in this note stand for the taps' outputs

.. list-table:: ``splitter_unit``, ``sram_clk`` side
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``lb_valid``, ``lb_ready``, ``lb_code``
     - 4, 4, 4 × 72
     - in, out, in
     - link buffer read ports (data path document)
   * - ``ev_valid``, ``ev_ready``, ``ev_data``
     - 1, 1, 32
     - in, out, in
     - frame events
   * - ``ev_open``
     - 1
     - in
     - the event queue's read side is open, low while it flushes
   * - ``req_valid``, ``req_ready``, ``req_write``, ``req_addr``, ``req_code``
     - 2, 2, 2, 2 × 20, 2 × 72
     - out, in, out, out, out
     - request ports of the two SRAM controllers, channel A in entry 0, no tag
   * - ``rsp_valid``, ``rsp_code``, ``rsp_double``
     - 2, 2 × 72, 2
     - in
     - read responses
   * - ``fill_busy``
     - 2
     - in
     - the controllers' fills
   * - ``cb_we``, ``cb_addr``, ``cb_code``
     - 6, 10, 72
     - out
     - chunk buffer write ports, one enable per engine, address and codeword shared
   * - ``frame_drop_core_reset``, ``writer_mismatch``
     - 1, 1
     - out
     - pulses

.. list-table:: ``splitter_unit``, ``core_clk`` side
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``start_valid``, ``start_ready``
     - 6, 6
     - out, in
     - engine starts, one per engine
   * - ``start_buf``, ``start_slot``, ``start_hdr``
     - 1, 2, 32
     - out
     - shared by the six start ports
   * - ``buf_free``, ``buf_free_id``
     - 6, 6
     - in
     - engine buffer frees
   * - ``oq_valid``, ``oq_ready``, ``oq_data``
     - 1, 1, 72
     - out, in, out
     - order queue head (data path document, section Stitcher)
   * - ``free_valid``, ``free_slot``
     - 1, 5
     - in
     - reorder slot frees, in chunk order; ``free_slot`` is not used
   * - ``splitter_scrub_step``
     - 1
     - in
     - scrub pulse for the record RAM
   * - ``splitter_err_single``, ``splitter_err_double``, ``splitter_err_addr``
     - 1, 1, 9
     - out
     - record RAM errors
   * - ``frame_accepted``, ``frame_drop_slot``, ``frame_drop_sram_reset``, ``frame_drop_core_held``,
       ``splitter_mismatch``
     - 1 each
     - out
     - pulses, one per frame

Sizes and rates
---------------

- The link buffers hold 512 words, 25.6 µs of one link. The writer stalls at a frame start
  for the slot request's round trip, about 0.2 µs, and for a chunk the reader has already
  started on the new slot's channel, at most 512 reads or 3.4 µs.
- Four links need 80 Mword/s, 53% of a channel at one write a cycle. The controller's scrub
  takes 2 cycles in 240 (one step every 1.6 µs, the protection note's Scrub pace).
- The reader moves a chunk in ``m + 9`` cycles of reads and responses plus about 34 cycles
  for the hand-over and the next read command, 3.7 µs for a full chunk, 138 Mword/s. The
  engines need 80 Mword/s on average.
- One read in flight and two buffers per engine keep every engine fed: an engine codes a
  chunk in at least 2,112 core cycles (23.5 µs), and the reader refills six buffers in
  22 µs.
- The ring of 32 records covers the worst case of 28 frames in the splitter.
- The frame number is 32 bits and a gap is counted to 65,535 at most per request.

Resources
---------

Figures from Yosys 0.69 (``read_slang -DSYNTHESIS --best-effort-hierarchy``, ``synth_ecp5
-nowidelut``), each part synthesized as its own top. The logic positions are LUT4 plus two
per CCU2C, as nextpnr counts them. The first columns are the unit before the next state was
shared and the records moved into one RAM.

.. list-table::
   :header-rows: 1

   * - Part
     - Positions before
     - FF before
     - Positions
     - FF
     - DP16KD
   * - ``frame_writer``
     - 3,665
     - 792
     - 1,735
     - 792
     - 0
   * - ``chunk_reader``
     - 799
     - 283
     - 405
     - 283
     - 0
   * - ``splitter``
     - 6,418
     - 2,255
     - 3,401
     - 1,527
     - 2 (6 before)
   * - message queue (``tmr_cdc_fifo``, 40 bits, 4 entries)
     - 765
     - 726
     - 765
     - 726
     - 0
   * - command queue (``tmr_cdc_fifo``, 26 bits, 4 entries)
     - 606
     - 544
     - 606
     - 544
     - 0
   * - ``splitter_unit``
     - 12,332
     - 4,626
     - 6,852
     - 3,898
     - 2

Placed alone, the unit takes 8,739 TRELLIS_COMB and 6,089 TRELLIS_FF (12,770 and 4,626
before). The registered queue heads, the per-link counters and chunk numbers and the other
timing changes cost 712 TRELLIS_COMB and 356 TRELLIS_FF of that (Frame writer and splitter
out of context, section Timing), and the intakes with the rest of the pipelining another
1,101 TRELLIS_COMB and 1,819 TRELLIS_FF (Frame writer and splitter out of context, section
Intakes and sram_clk). The writer's state grew from 243 to 640 bits, most of it registered
compares, counts and addresses formed a cycle ahead, each in three copies. The per-part
figures in the table above are from before both. That is well above the 4,500 LUTs of the
specification's unit table. What remains is mostly the price of the protection and of the
two queues:

- The voters and the disagreement monitors cost about two LUTs for every protected bit, and
  the unit holds 1,255 bits of its own outside the queues, so about 2,500 LUTs.
- The two queues take 1,371 LUTs, most of it three storage copies with their read
  multiplexers and monitors.
- The three next-state cones took about 1,900 LUTs before the intakes (writer 782, reader
  131, scheduler 962).
- The record RAM with its decoder and walker takes 556.

Protected state
---------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Next value
   * - writer state (``frame_writer.control_state``): handshakes, event intake and its
       decode, flush flag, decisions, mode, frame flags, trim and search, links in the mask,
       intake flags, four link counts, words and chunks, turn, request entries and their
       addresses, hand-over flag, message register
     - 642
     - once from one vote
   * - intake ready flags (``frame_writer.intake``), voted to ``lb_ready`` and ``ev_ready``
     - 5
     - once from one vote
   * - frame number (``frame_writer.frame_number``)
     - 32
     - once from one vote
   * - reader state (``chunk_reader.control_state``): phase, channel lease, head flags, chunk
       read in hand, counts, slot answer, chunk buffer write enable and address
     - 83
     - once from one vote
   * - command landing register (``chunk_reader.command_landing``)
     - 26
     - delay line of the queue's output
   * - command queue head (``chunk_reader.command_head``)
     - 26
     - once from one vote
   * - scheduler state (``splitter.control_state``): handshakes, step, ring and pointers,
       cut point, slot table, buffer frees, skipped frame count, flags found a step ahead
     - 190
     - once from one vote
   * - message queue head (``splitter.message_head``) and its load gate
     - 42
     - once from one vote
   * - expected frame number (``splitter.frame_expected``)
     - 32
     - once from one vote
   * - frames written whole and not ended (``splitter.frame_held``), kept through a core reset
     - 5
     - once from one vote
   * - drop counts still to be counted out and their wait (``splitter.drop_counts``), kept
       through a core reset
     - 36
     - once from one vote
   * - record latches (``splitter.record_latch``): record in hand, record at the output
     - 128
     - once from one vote
   * - record RAM request (``splitter.ram_request``)
     - 8
     - delay line, voted at the RAM
   * - message and command queues (``tmr_cdc_fifo``)
     - 40, 26 per entry
     - as in the primitive
   * - frame records
     - 64 words of 512 in one ``ecc_ram_1c``
     - SECDED, scrubbed

Not triplicated, with the reason:

- The codewords in the four intakes and beside the two request entries, the chunk buffer
  codeword and the written record word. Each carries its own check bits, so an upset is a
  single error for the next reader. The record word's check bits and overall parity are
  registered in four parts each, one for each quarter of the data, all formed before the
  register, and the parity is taken from the data alone. An upset in any of these flips one
  bit of the word.
- The monitor pulses and the monitors' group registers.

An upset in any one register copy is outvoted on the next edge and repaired there, because
every copy loads the one next value. A transient in a next-state cone or in a voter is not
covered, since that logic exists once. The ports were already driven from one copy's logic
before, so this adds the state paths to what was already single.

The intake ready flags are voted like every other protected register, so an upset in one
copy of a flag is outvoted before it reaches a port or an intake.

Verification
------------

``make -C tb/splitter test`` lints the RTL, runs the writer alone at full speed, the upset
run and the CI runs below, and then the negative checks. ``make -C tb/splitter full`` runs
the full-size runs with the whole 1M-word SRAM fill. The testbench drives the unit through
the real link buffers and event queue, two SRAM controllers with the SRAM model, six
behavioural engines and a behavioural stitcher. It checks:

- the address of every SRAM write against its word's frame, link and period, and that it
  lies in the slot granted to that frame,
- every slot decision against the policy, and that no slot is freed before its frame's last
  chunk is handed over,
- every chunk buffer word and chunk header at the engine, and no write into a buffer an
  engine is reading,
- the order queue against the frames written: order, frame numbers, chunk count, link,
  periods and filler flags, missing chunks and trailer flags,
- the frame accounting after every run, ports in reset, and every buffer and slot given
  back at rest,
- the link buffer high-water marks,
- at least 16 ``core_clk`` cycles between two pulses of ``frame_drop_sram_reset``, and
  between two of ``frame_drop_core_held``.

.. list-table:: CI runs (fill of 4,096 words)
   :header-rows: 1

   * - Run
     - What it covers
   * - ``span`` (writer alone)
     - every link count at its clamp, the last word at slot offset 524,287 (523,775 for
       three links), a request past the clamp cut to it, an open event waiting in the first
       cycle after the reset and taken in the second, the drain rate of every link count
       (75 Mword/s a link for one and two links, one word a cycle in all for three and four)
   * - ``smoke``, ``mixed``
     - four links, then every mask from 1 to 4 links, short and stopped frames, class 1,
       filler from periods 5, 777 and 1024
   * - ``rate``
     - DR-1 at CI size: four links back to back with the writer's channel held for 10 µs at
       a frame switch, high-water mark below 512
   * - ``stop_backlog``
     - a frame of four links stopped at period 1,000 of 2,048 while the writer's channel is
       held, so the close event shortens a frame whose words still wait in the buffers and
       the counts are trimmed with words left to take
   * - ``sram_reset``, ``core_reset``, ``ingest_reset``
     - each reset alone in mid-traffic. After the core reset every frame taken by the writer
       must be sent or counted exactly once, the writer must count one frame, the splitter
       exactly the frames it held at the reset, and the SRAM reset count must equal the frames
       the writer took while not connected
   * - ``core_down_discards``
     - three frames opened while the splitter is held in reset, right after a frame written
       whole, so the writer discards them one after another. Each must drain its own words,
       and the two frames after the reset must be sent whole
   * - ``ingest_reset_backlog``
     - an ingest reset while the writer's channel is held, after the writer has taken a
       frame's close event and before the frame's last words have left the link buffers.
       The frame must be cut with ``reset`` and hold only its own words, and the frames
       the source sends after the reset must be sent whole
   * - ``drop_burst``
     - the core reset held while the writer takes eight frames, which the splitter then
       counts from one gap in frame numbers
   * - ``drop_burst_core_reset``
     - a gap of 40 frame numbers, then a core reset at each of 17 offsets from a drop
       pulse, two of them while a pulse is in its register. The pulses must equal the gap
   * - ``held_core_reset_twice``
     - 20 frames held at a core reset, 3 more held at a second reset during their
       count-out, and a third reset 0 to 4 cycles after the splitter is up again. Exactly
       23 frames must be counted as held
   * - ``tc_dispatch_cut_frame``
     - an SRAM reset while a chunk read is sent and held by a busy channel, so the rewind
       must give its buffer and slot back
   * - ``pause``, ``double_error``
     - output paused until frames are denied, a double error in an SRAM word
   * - ``upset``
     - one bit of one copy of every protected register class (including the record latches,
       the record RAM request, the two queue heads, the command landing register, the
       intake ready flags and the drop counts), queue entry and record RAM word, every 300 to
       1,500 cycles during traffic
   * - ``tc_*``
     - the directed tests of the protocol note that concern this unit, under their names

.. list-table:: Full-size runs (fill of 1M words)
   :header-rows: 1

   * - Run
     - What it covers
   * - ``rate_full``
     - DR-1: three frames of 131,072 periods on four links, the writer's channel held for
       20 µs at a frame switch
   * - ``span_full``
     - DR-2: three frames of three links at 174,592 periods
   * - ``sram_reset``, ``core_reset``
     - the resets with frames of 4,096 periods

The negative checks plant a fault in a copy of the RTL and require the named test to fail:
a slot policy that ignores the oldest frame's channel, a link number in place of its rank,
a gap flag one block late, no buffer given back after an SRAM reset, a header without
the ``ecc`` flag, an expected frame number cleared by the core reset, no count of the
frames lost with the records at a core reset, and those frames counted on
``frame_drop_sram_reset`` instead of ``frame_drop_core_held``.

Not covered: the order queue against the real stitcher, the chunk buffers against the real
engines, an SRAM reset in every cycle of the protocol (the resets land at a few chosen
points), the TMR check of the placed netlist at the top level, and words of the next frame reaching an intake before a close event that
shortens the frame is decided, which the link receivers rule out with 32 idle periods after
a stop.

Deviations
----------

- The receivers give no frame numbers and no acknowledge of ``sram_up``. The writer
  numbers the frames it takes, from its own power-up reset, and the link buffers and event
  queue flush jointly with the writer on an SRAM reset instead. A frame whose open event
  is flushed is never numbered and never counted.
- ``FRAME_WRITTEN`` carries its per-link first filled periods as separate messages, as the
  link receivers send them.
- The clock and reset plan keeps the slot table in the writer across a core reset. It
  lives in the splitter, as the protocol note and the architecture put it, so a core reset
  loses the listed frames. The writer counts the one in its hands and the splitter the
  others, both on the core reset counter. The frames the writer discards while the splitter
  is down are found only from the gap in frame numbers, so they stay on the SRAM reset
  counter with the other frames skipped between two requests, as in the protocol note's
  counter table.
- The frame counters of the register map come from both domains. ``frame_drop_core_reset``
  is in ``sram_clk`` and the others, ``frame_drop_core_held`` among them, in ``core_clk``.
  The top level merges the two core reset pulses into one counter.
