Stitcher
========

The stitcher turns the engines' out-of-order results into the frame stream. It takes its work from the order queue in chunk order, waits for each chunk's completion, inserts the frame header, the chunk headers and the trailer, concatenates everything at bit level at up to 64 bits a clock and combines the frame CRC from segment CRCs. It writes the stream as 72-bit codewords into the transmitter FIFO and returns every reorder slot to the splitter after its last read. It runs in ``core_clk`` (90 MHz) and is closed out of context at 120 MHz.

The unit contains these parts:

- a two-entry input stage on the order queue
- completion capture, six encoders and a 24-entry completion table in an ``ecc_ram_1c``
- a fetch stage that looks one chunk ahead in the order queue
- the sequencer, which issues one piece a cycle and schedules the CRC steps
- a piece pipeline that lines up the reorder buffer and table reads with the pieces that need them
- the alignment stage (rotator and merge) and the CRC step unit
- a 16-word output FIFO in LUT RAM with its own scrub walker

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - 1
     - in
     - ``core_clk`` and its reset, asynchronous assertion, synchronous release
   * - ``oq_valid``, ``oq_ready``, ``oq_data``
     - 1, 1, 72
     - in, out, in
     - order queue head, entry types as in the data path document. ``oq_ready`` comes from registers through one LUT and never depends on ``oq_valid``
   * - ``done_valid[e]``, ``done_slot[e]``, ``done_hdr[e]``, ``done_crc[e]``
     - 6 × (1, 2, 32, 32)
     - in
     - engine completion pulses
   * - ``rd_en``, ``rd_slot``, ``rd_addr``
     - 1, 5, 9
     - out
     - reorder buffer read request
   * - ``rd_valid``, ``rd_data``, ``rd_double``
     - 1, 64, 1
     - in
     - read result, seven cycles after ``rd_en``
   * - ``free_valid``, ``free_slot``
     - 1, 5
     - out
     - pulse, the slot may be given out again
   * - ``tx_valid``, ``tx_ready``, ``tx_code``
     - 1, 1, 72
     - out, in, out
     - stream words into the transmitter FIFO
   * - ``tx_flush``
     - 1
     - in
     - the transmitter FIFO is flushing after a ``tx_clk`` reset
   * - ``scrub_step``, ``scrub_wrap``
     - 1
     - in, out
     - scrub of the completion table and the output FIFO, registered on entry, and pass of the table
   * - ``err_single``, ``err_double``, ``err_addr``
     - 1, 1, 9
     - out
     - completion table errors (address ``4e + slot``) and output FIFO errors (address ``0x100 + word``) for the monitor
   * - ``frame_drop``
     - 1
     - out
     - pulse, one frame was dropped by a flush
   * - ``mismatch``
     - 1
     - out
     - some triplicated register disagreed

Normal operation
----------------

Order queue input
~~~~~~~~~~~~~~~~~

The order queue enters through a stage of two entries, the head and a skid entry. The sequencer reads only the head and pops it, and nothing of the sequencer reaches ``oq_ready``, so the splitter's order queue head and the sequencer never share a cycle.

- ``oq_ready`` is high while the skid entry is empty. An offered entry is then taken.
- The head takes a new entry when it is empty or popped. It takes the skid entry if there is one, else the offered entry.
- An entry taken while the head is full and not popped waits in the skid entry, and ``oq_ready`` falls in the next cycle.

Entries therefore leave in the order they came, and the stage passes one entry a cycle while the sequencer pops every cycle, because a popped head is refilled straight from ``oq_data`` and the skid entry stays empty. An entry offered to an empty stage reaches the head one cycle after it is taken.

The splitter builds its entries from its frame record and pointers, so an entry taken into the stage has left the splitter and the stage holds its only copy. An entry is 72 bits, of which a frame start uses 71 (bit 69 is in no entry), so it cannot carry the check bits of the data formats' (72,64) code. Both entries and their valid flags are triplicated instead (see Protected state).

``oq_valid`` and ``oq_data`` meet one LUT in front of the stage's registers, because the stage's vote, its take decision and the head's held value are kept as nets. ``oq_ready`` is one LUT after the registers, the inverted vote of the skid flags gated with ``rst``. It is a module of its own (``stitcher_ready``), because synthesis otherwise builds it from the kept vote and a second LUT.

Completions
~~~~~~~~~~~

Each engine has a capture register. A ``done_valid`` pulse encodes ``{done_hdr, done_crc}`` as one codeword and loads it, so a record is protected from the cycle it arrives. The capture encoder forms every check bit and the parity bit as one XOR of record bits, so the parity bit does not wait for the check bits. The code is the one of the data formats document. An arbiter takes one capture register a cycle, lowest engine first, sets the slot's completion flag and registers the record, which is written into the completion table at address ``4e + done_slot`` in the next cycle. A fetch reads the table two cycles after the flag is set at the earliest, so it always finds the new record. All six engines may complete in one cycle, and the last of them is taken five cycles later.

An engine must leave at least six cycles between two of its own ``done_valid`` pulses, or the second record overwrites the first before it is written. The engines take far longer than that to code a chunk.

Release and fetch
~~~~~~~~~~~~~~~~~

When the head of the input stage is a chunk entry whose slot has completed, the fetch stage reads the table and keeps the payload length as the next chunk, then pops the entry. The length is known before the current chunk ends, so the sequencer starts the next chunk header in the cycle after the current chunk's last word. A payload length above 32,768 bits, which only a damaged table word can give, is cut to 32,768.

Frame start, missing chunk and frame end entries are taken straight from the head of the stage and popped when their pieces have been issued. A frame start waits until the previous frame has left the output FIFO.

Pieces
~~~~~~

The sequencer issues one piece a cycle. A piece is up to 64 stream bits, left-aligned, with the bit count of the open output word when it was issued (its fill).

.. list-table::
   :header-rows: 1

   * - Piece
     - Bits
     - Source
   * - frame header
     - 4 × 32
     - order queue entry and the sync word
   * - chunk header
     - 32
     - completion table, read again at the piece's own table stage
   * - missing chunk header
     - 32
     - order queue entry, with ``missing`` set and every other flag and the length zero
   * - payload word
     - 64, or the length modulo 64 for the last word
     - reorder buffer
   * - trailer upper half
     - 32
     - frame end entry, with ``slot_ecc``, ``gap`` and ``ecc`` ORed in at the data stage
   * - frame CRC
     - 32
     - CRC register
   * - pad
     - 64 zero bits
     - none

Because every offset is a prefix sum of lengths known at issue, each piece carries its fill down the pipeline. The alignment stage rotates the piece right by the fill in two registered steps (8-bit then 1-bit granularity) and merges it with the accumulator. The only loop left at the clock rate is the merge itself, one LUT between the accumulator and its next value. Payload bits past the length are cleared at the data stage, so a damaged pad never reaches the next record.

After the frame CRC piece the sequencer flushes the open word and issues pad words until the frame ends on an 80-word packet boundary. It counts the words of the frame for this.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A piece issued in cycle ``t`` is in stage P0 in cycle ``t + 1``, which drives ``rd_en``. The reorder buffer answers seven cycles later. Stage P3 reads the completion table (four cycles), so both reads return in stage P7, the data stage, in cycle ``t + 8``. Three alignment stages follow, the word is written into the output FIFO at the end of cycle ``t + 12`` and it is offered on ``tx_code`` from cycle ``t + 14``. The stage numbers follow ``READ_LATENCY`` in ``reorder_pkg``.

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
   * - ``rd_en`` to ``rd_data``
     - 7
   * - piece issued to ``tx_valid``
     - 14
   * - ``done_valid`` of the head chunk to its chunk header issued
     - 8
   * - ``done_valid`` of the head chunk to its first word on ``tx_code``
     - 23
   * - last payload piece issued to ``free_valid``
     - 8

These figures were measured in the testbench with the output always ready and no other engine completing in the same cycles.

A slot is freed eight cycles after its last payload piece is issued, the cycle in which that read returns, so the slot may be written again from the cycle after ``free_valid``. The last word's table read, which fetches the payload CRC, returns in the same cycle.

The ports to the splitter and the reorder buffer come from registers through one voter. ``free_valid`` is a flag of the sequencer set when the free delay is at 2, a cycle before it reaches 1. The delay is reloaded only from 0, so the flag is exact. ``rd_en`` is a one-bit delay line loaded with each issued piece that reads a slot, beside the piece flags of stage P0.

Output
~~~~~~

Every stream word is encoded as a codeword before it enters the output FIFO. A credit counter holds the number of words issued but not yet taken by the transmitter, and the sequencer issues a word-completing piece only while the counter is below 16, one less than the FIFO and its output register hold. The check is registered, a cycle late, to keep it out of the issue loop. The round trip from issue to ``tx_ready`` is 14 cycles, so the credit never limits the rate while ``tx_ready`` is high. In the testbench an all-raw frame of 1,440 words leaves in 1,450 cycles with ``tx_ready`` held high.

Frame CRC
---------

The register starts at zero and every segment is appended in stream order with ``crc = A^len * crc xor crc_segment``. For the stitcher's own 32-bit pieces we use the shift-register identity ``crc(X x) = A^32 (crc(X) xor x)``, so each header piece is one step through the ``A^32`` matrix. A payload of ``L`` bits is appended as ``A^L`` steps followed by an XOR with the engine's CRC.

The unit holds four constant matrices, ``A^256``, ``A^32``, ``A^4`` and ``A^1``, and applies one per cycle. ``L`` is split greedily as ``256a + 32b + 4c + d`` with ``b, c <= 7`` and ``d <= 3``, so a payload takes ``S(L) = a + b + c + d`` steps. The steps are issued with the chunk's pieces, one a cycle from the first payload word on, and run on while the output is paused. The last payload word carries the XOR and waits until the steps are done.

A chunk of ``W = ceil(L / 64)`` words therefore never slows the stream when ``S(L) <= W - 1``:

- A full chunk of zero residuals codes to 64 + 127 × 20 + 16 = 2,620 bits, the shortest full chunk. It takes 10 + 1 + 7 + 0 = 18 steps over 41 words.
- A raw chunk of 32,768 bits takes 128 steps over 512 words.
- The longest payload that can stall is 1,279 bits, and the worst stall is 14 cycles at 255 bits. Only the short last chunk of a frame is that small.

The CRC testbench checks every step against the bitwise definition, every length from 0 to 32,768 for three start values, and these cycle figures.

Special cases
-------------

Output pause
~~~~~~~~~~~~

While ``tx_ready`` is low the FIFO and the credit counter stop the sequencer. Reads already issued complete into the FIFO, nothing is lost and the order queue, the engines and the slots back up behind it.

Missing chunks
~~~~~~~~~~~~~~

A missing chunk entry becomes a 32-bit record with ``missing`` set, ``link`` and ``periods`` from the entry and the length zero. It reads no slot and frees none. Its header is one CRC segment, and its empty payload adds nothing.

Double errors
~~~~~~~~~~~~~

A payload word that comes back with ``rd_double`` (or without ``rd_valid``) is passed on as read and sets the frame's ``slot_ecc`` flag. A double error in a completion table read does the same. The CRC still uses the engine's payload CRC, so the frame CRC fails at the receiver. Bits past the payload length are cleared, so the damage stays inside its record.

The ``gap`` and ``ecc`` trailer flags are the OR of those bits over the frame's chunk headers.

Transmitter flush
~~~~~~~~~~~~~~~~~

``tx_flush`` clears the output FIFO and the credit counter at once. The frame in flight is dropped. The sequencer keeps reading and freeing its chunks at full rate but writes none of its words, until its frame end has been issued and the pipeline is empty. Since a frame starts only after the previous one has left the FIFO, a flush never cuts two frames.

``frame_drop`` pulses for the frame in flight only if none of its words was taken by the transmitter, a word taken in the first cycle of the flush included. Once its first word (the frame sync) is taken, the transmitter counts the frame itself, as sent or as discarded by its own flush, so the frame would otherwise be counted twice. The sequencer keeps a ``taken`` flag for this. It is cleared when the frame header starts and set by every word taken while the frame is open, which belongs to that frame because a frame starts with no word of the previous one outstanding. ``frame_drop`` also pulses once for each frame that starts while the flush is still held.

Reset
~~~~~

A ``core_clk`` reset clears every register of the unit, including the order queue stage, the completion flags, the output FIFO pointers and the piece data and alignment registers. The data registers are cleared because the merge ORs in every piece, so a piece left from before the reset, or a random power-up value in simulation, would damage the first word after it. While ``rst`` is high ``oq_ready``, ``rd_en``, ``free_valid`` and ``tx_valid`` are low and completions are ignored. ``oq_ready`` is high from the first cycle after the reset. The splitter, the engines and the reorder buffer are reset with the unit, and the entries held in the stage are lost with the splitter's records, so the unit restarts at a new order queue entry with an empty output word. The frame that was being sent is cut short, and the transmitter FIFO flushes jointly with this side.

Protected state
---------------

Every register that steers the stream is a ``tmr_reg`` with ``VOTE`` 0 and one ``tmr_vote`` on its three copies. Its next value is computed once, from that vote, and loaded into all three copies. This is the shared next-state pattern of the protection primitives document (section Delay lines and shared next state). An upset in any one copy is outvoted on the next edge. A transient in the voter or in the one logic cone is not covered. Building the sequencer, the completion logic and the FIFO pointers once instead of three times saved about 1,100 LUT positions in synthesis, and one voter per register instead of three about 500 more.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Next value
   * - order queue stage: head and skid entries (71 bits each) and their valid flags
     - 144
     - from the vote
   * - sequencer: job, part, fill, payload and CRC lengths, packet word, credit, slot, address, freed slot and wait, free flag, next chunk slot and length, fetch wait, frame, taken and drop flags, and the condition flags kept beside them
     - 113
     - from the vote
   * - completions: six capture flags and slots, 24 completion flags
     - 42
     - from the vote
   * - table write request and slot
     - 6
     - from the vote
   * - piece flags (valid, word complete, table read) in P0 to P7
     - 24
     - from the vote
   * - slot read request (``rd_en``)
     - 1
     - delay line, voted at the port
   * - scrub step
     - 1
     - delay line, voted
   * - word complete in the three alignment stages, FIFO write
     - 4
     - from the vote
   * - frame flags ``slot_ecc``, ``gap``, ``ecc``
     - 3
     - from the vote
   * - output FIFO pointers and output valid
     - 11
     - from the vote
   * - output FIFO walker: word address, count of words written since the reset, and the step, check, repair and disturbed flags
     - 13
     - from the vote
   * - frame CRC
     - 32
     - from the vote

The capture registers and the completion table hold codewords, and the table is scrubbed by its walker. The output FIFO holds codewords and has a walker of its own, described below. The piece data pipeline, the alignment registers and the ``tx_code`` register are data path and not triplicated. An upset there damages the bits of one word, and the frame CRC, which is built from the engines' CRCs and not from the stream, shows it at the receiver.

Output FIFO scrub
~~~~~~~~~~~~~~~~~

A word can stay in the output FIFO for as long as the transmitter holds ``tx_ready`` low, which has no upper bound, so the 16 LUT-RAM words are scrubbed like a block RAM. Each ``scrub_step`` asks the walker for one word. It reads the word on a cycle without an output load (the read address is shared with the output register), checks it in the next cycle and, for a single error, writes the corrected word back on the next cycle without a FIFO write. A FIFO write to the word at any time from its read to the write-back cancels the result and the write-back, because the new word is fresh. A double error is reported and the word is left as it is. The word address then advances, so a pass takes 16 steps, 128 µs at the register bus's 8 µs step.

The LUT RAM holds no codeword until a word is first written, and random content would be reported as double errors. The walker therefore checks only words written since the reset. Every reset and every flush restarts the write pointer at word 0, so those words are always words 0 to ``written - 1``, and a 5-bit count that rises with each write at its own value and stops at 16 is enough. A word above the count is read and dropped like a disturbed one.

Errors found by this walker leave on ``err_single`` and ``err_double`` with ``err_addr`` set to ``0x100`` plus the word. A result that meets a table report waits one cycle, and the walker waits for it. The three outputs are registered once more before they leave the unit.

A live word is read after at most 16 output loads, and every cycle without a load is free for the walker. So a word that stays longer than a pass is checked in that pass. An output word may leave with a single error that the walker has not yet reached, and the transmitter FIFO's reader corrects it.

Verification
------------

``make -C tb/stitcher test`` lints the RTL and runs these tests against vectors from the project's model.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
   * - ``crc``
     - every CRC step against the bitwise definition, every length, the cycle budget
   * - ``dr8_one_chunk``, ``dr8_short_last``, ``dr8_all_raw``
     - RTL CRC against the model on a one-chunk frame, a frame with short last chunks and an all-raw frame
   * - ``random``
     - 14 frames of random masks, lengths, scenes, flags and missing chunks, random completion order and output pauses
   * - ``burst``
     - all six engines completing in one cycle
   * - ``queue_rate``
     - a frame of 32 missing chunks from a splitter that offers an entry every cycle, with the output always ready. The order queue must take at least 32 entries in consecutive cycles
   * - ``double_error``
     - a double error in a payload word, a single error, a double error in the pad of a last word
   * - ``reset``
     - a reset in mid-traffic and an order entry in the first cycle after it
   * - ``flush``
     - a transmitter flush in mid-frame, the drop count against the frames lost before any of their words was taken
   * - ``flush_taken``, ``flush_held``, ``flush_first``
     - a flush right after the first word of frame 1 was taken (no drop), with that word held on ``tx_code`` (one drop), and with that word taken in the first flush cycle (no drop)
   * - ``upset``
     - 200 single upsets in every triplicated register class (the order queue stage, the slot read request and the scrub steps of the unit and of the reorder buffer included), in the completion table and in a reorder slot, output unchanged
   * - ``fifo_scrub``
     - an output pause with the FIFO full, one flipped bit in each of the 16 words, every word clean within 17 step periods and 16 single errors reported, then the stream unchanged
   * - ``power_up``
     - the ``random`` frames from three random power-up states (Verilator ``+verilator+rand+reset+2``), with every word as expected, no error report and no voter disagreement
   * - ``negative``
     - a wrong CRC matrix, swapped trailer flags, voters removed, an output FIFO walker that never steps, a drop counted after a taken word, a walker that checks unwritten words, a skid entry that is taken but never kept, an order queue that takes an entry only into an empty stage, a damaged expected word and a missing vector file, each of which must make its test fail

Line coverage of ``stitcher_sequencer`` over these tests is 146 of 151 points. The branches never taken are the zero-length chunk, which no engine sends, and two defaults.

Resources and timing
--------------------

The out-of-context figures are kept with the run records. The unit does not meet the requirements' budget of 3,800 LUTs. With the hierarchy of the main parts kept for counting (Yosys 0.69, ``synth_ecp5 -nowidelut``), the 4,144 LUT4 of the unit without the order queue stage divide as follows. The stage and the registered ports added 687 LUT4 and 455 flip-flops in the out-of-context run, most of it the 144 triplicated bits of the stage with their voter, mismatch compare and selects.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - Cause
   * - data stage, piece and table selects, capture arbiter, FIFO ports and walker
     - 1,180
     - selects of 64 and 72 bits
   * - alignment (two rotators and the merge)
     - 546
     - 64-bit rotate by any fill, without wide LUTs
   * - completion table (``ecc_ram_1c``) with its own voters
     - 534
     - decoder and scrub walker of its own
   * - six capture encoders
     - 504
     - one encoder per engine, so a record is a codeword from its first cycle
   * - sequencer, completion and FIFO pointer logic
     - 485
     - built once
   * - CRC step unit
     - 473
     - four 32 × 32 matrices and the operand select
   * - voters, one per bit of every register of the unit
     - 241
     -
   * - output FIFO corrector and encoder
     - 181
     -

The remaining parts follow from the function, so we see no further cut that keeps every width and the protection. Encoding the records once after the arbiter would save about 420 LUTs, but a record would then sit unprotected for up to six cycles, and a flipped header bit would be covered by a frame CRC computed over the same flipped bit.
