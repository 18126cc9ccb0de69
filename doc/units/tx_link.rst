Output link transmitter
=======================

The transmitter takes the stitcher's frame stream as 64-bit codewords in ``core_clk``, keeps it in a 1,024-word dual-clock ECC FIFO, and sends it to the mass memory in 129-word packets on ten LVDS lanes and a forwarded clock. It reads the FIFO in ``tx_clk`` (140 MHz), cuts the stream into 40-bit link words with a 64-to-40 gearbox, and drives eleven ODDRX2F output registers from the 280 MHz edge clock. Packet formats are those of the data formats document, section Output link.

The unit is ``tx_link``. It contains two parts:

- ``tx_core`` holds all fabric logic: the FIFO, the write-side packet count, the framer and gearbox, the status counters and the start-up sequence of the gearing. It has ``tx_clk`` as an input, so it can be placed and routed out of context.
- ``tx_io`` holds the primitives that have no site out of context: the ECLKSYNCB edge clock gate, the CLKDIVF divider and the eleven ODDRX2F.

Clocks
------

We take ``tx_eclk`` before the edge clock gate. The top level connects PLL C ``CLKOP`` (the net the constraints name ``tx_eclk``) straight to ``tx_link``, and the ECLKSYNCB and CLKDIVF sit inside ``tx_io``. The transmitter drives the gate's ``STOP`` input itself, because the gearing start-up needs it. The divided clock leaves ``tx_link`` on its ``tx_clk`` port, together with the word it feeds to the output registers (``link_word``), so a testbench or the top level sees that domain at the boundary. Note that the forwarded clock pin is also called ``tx_clk`` in the pin plan, so the top level must give the internal net another name.

Every status output is moved to ``core_clk`` inside the unit, so the register bus needs no logic in ``tx_clk``.

Normal operation
----------------

The stitcher writes the padded frame stream into the FIFO. Frames are padded to whole packets, so every frame starts on a packet boundary of the stream and every 80 words written form one packet. The write side counts whole packets written in a 4-bit Gray counter, and the read side counts the data packets it has started in the same code. While the two differ a whole packet is in the FIFO, which the FIFO itself does not show on its read side. The FIFO never holds more than 13 packets, so a 4-bit count is enough.

The read side pulls words through five 64-bit registers ``e``, ``d``, ``c``, ``b`` and ``a``. Words enter at ``e`` and move forward whenever a register ahead is free, so ``a`` and ``b`` hold the next two stream words while the link sends idle packets. The gearbox takes each payload word from ``{a, b}``.

.. list-table:: Gearbox, eight payload words from five stream words
   :header-rows: 1

   * - Payload word ``k``
     - Stream bits
     - Byte offset in ``{a, b}``
     - Needs ``b``
     - ``a`` moves on after it
   * - 0
     - 0 to 39
     - 0
     - no
     - no
   * - 1
     - 40 to 79
     - 5
     - yes
     - yes
   * - 2
     - 80 to 119
     - 2
     - no
     - no
   * - 3
     - 120 to 159
     - 7
     - yes
     - yes
   * - 4
     - 160 to 199
     - 4
     - yes
     - yes
   * - 5
     - 200 to 239
     - 1
     - no
     - no
   * - 6
     - 240 to 279
     - 6
     - yes
     - yes
   * - 7
     - 280 to 319
     - 3
     - no
     - yes

A packet is one header cycle and 128 payload cycles, so a data packet takes exactly 80 stream words and the next packet starts again at ``k = 0`` with a new word in ``a``. The kind of each packet is decided in its header cycle:

- training while the host's training bit or the transmitter's own training hold is set,
- data when the mass memory's ready is high, a whole packet is in the FIFO, ``a`` and ``b`` hold words and no flush is running,
- idle otherwise.

The header carries the sync ``0xF6F628``, the kind, ``fifo_ecc``, ``frame_start`` and the 12-bit packet number. The number counts every packet from 0 after a reset of ``tx_clk``. An idle payload is zero and a training payload is ``0xCCCCCCCCCC`` in every word.

The header word and the gearbox output are registered apart, and the link word register then takes one of them, the training word or zero. The link word enters the ODDRX2F of each lane as ``D0 = bit 4i+3`` to ``D3 = bit 4i``, so lane ``i`` sends bit ``4i+3`` first. The forwarded clock comes from an eleventh ODDRX2F with ``D0`` to ``D3`` fixed at 1, 0, 1, 0.

Frame start
~~~~~~~~~~~

The stitcher's interface carries no frame marker, and the FIFO word has no spare bit, so the transmitter finds frame starts in the stream. A data packet has ``frame_start`` set when its first two stream words are a valid frame header:

- word 0 bits ``[63:32]`` equal the frame sync ``0x1ACFFC1D``,
- word 1 has its 27 reserved bits zero and a nonzero link mask,
- the chunk count equals the number of links in the mask times the period count divided by 512 and rounded up, which is zero for a frame cut before its first period.

The check runs in three register steps as the words move from ``e`` to ``b``. Note that this is a content test. A packet boundary inside a frame whose data happen to form a valid header would be flagged too. For random data that takes about 70 fixed bits, about once in 10\ :sup:`21` packets or once in 3 × 10\ :sup:`7` years at the full packet rate, but a deliberately built raw chunk could do it. A frame marker from the stitcher would remove the risk and is the fix we would make if the stitcher interface changes.

Flow control
------------

The mass memory's ready input ``mm_ready`` passes three separate two-flop synchronizers in ``tx_clk``. Their outputs are voted and registered once more in three copies, because the synchronizers are placed apart from the framer. The framer looks at ready only in the header cycle. A drop therefore reaches the decision at most four cycles (28.6 ns) after it arrives, one cycle more than the I/O timing note assumes in its section Output link. The header word then needs about four more cycles (the header register, the link word register, the ODDRX2F capture and its first bit) to reach the pins. Both delays together are far below the 129 cycles of a packet, so after ready falls the mass memory receives at most the packet in flight and one more data packet. That is within the two packets that it must accept.

A pause backs up through the FIFO. At the worst stream rate of 5.327 Gb/s the 1,024 words (12.8 packets) fill in 12.3 µs, and after that the stitcher waits on ``tx_ready``.

Frame accounting
----------------

The transmitter counts frames for the host, because only it knows which frames reach the mass memory. A frame is counted once, when its first packet has gone out or when a flush discards its start.

- ``frame_sent`` pulses for a data packet whose first stream word carries the frame sync, once the header of the packet after it has reached the link word register. The mass memory keeps a packet only when the next header follows it, so a packet cut by a reset of ``tx_clk`` is not counted as sent.
- ``frame_dropped`` pulses once for every frame sync written at a packet boundary that a flush discarded before its packet was sent.

The write side counts frame syncs written at packet position 0 in a 4-bit Gray counter that is never reset, next to the packet count. The read side counts the frames it has accounted for, sent or dropped, in another never-reset 4-bit count. While the flush has the write side closed, the read side copies the written count. Once the write side has opened again and the packet in flight has ended, the difference between the copy and the accounted count is the number of frames the flush discarded, and the read side reports them at one a packet, in payload word 3, so that the host's counter takes them exactly. A 4-bit count is enough because the FIFO and the word registers hold at most 14 frame starts.

A frame whose first packet went out before a flush counts as sent even if the flush cut its tail, because the transmitter cannot tell the end of a frame from a pause of the stitcher. The mass memory sees such a frame without its trailer. The accounting uses the frame sync alone, not the whole header check of ``frame_start``, so a raw chunk that places the sync word at a packet boundary is counted as a frame of its own.

The stitcher must count a frame as dropped only when none of its words was taken before the flush, and the top level takes the frames sent from ``frame_sent`` and the frames lost to a transmitter flush from ``frame_dropped`` plus the stitcher's count. Every frame then falls into exactly one of the three counts.

Training
--------

After a reset of ``tx_clk`` the framer sets its training hold, and it sends training packets while the hold or the host's training bit is set. The hold clears once the host bit is seen high. The host bit resets to 1 with the register file, so after the power-up reset a single clear of the bit starts data. After a reset of ``tx_clk`` alone the host bit may already be clear. Training then goes on until the host sets the bit and clears it again, and ``training_active`` tells the host that this is needed. Training starts and stops only at packet boundaries.

Errors
------

Every FIFO word is a (72,64) codeword. The FIFO corrects a single error and passes a double error on unchanged with its flag, on traffic reads and in its scrub walker.

- A double error seen on a word the framer takes from the FIFO sets ``fifo_ecc`` in the next header that it sends. Because words are taken up to five words ahead, that header belongs to the packet that holds the word or to the packet after it.
- Singles and doubles found by traffic reads in ``tx_clk`` and by the scrub in ``core_clk`` are counted in ``single_errors`` and ``double_errors``. ``read_double`` pulses for a traffic-read double, and the scrub's own outputs carry the address of its finds for the error log. The address of a traffic-read double is not reported, because the word has been sent by then and the packet number in the flagged header locates it better.
- A data packet whose words run out is sent with zeros to its end. Only a flush in the middle of a data packet can cause this, as shown below.
- Every voter disagreement of the unit raises ``mismatch`` for a cycle in ``core_clk``. Disagreements in ``tx_clk`` reach it through a Gray counter.
- Disagreements and FIFO read errors in ``tx_clk`` are not counted while that domain is in reset. ``tx_clk`` first runs after the gearing start-up, and its first edge clears the read error flags, which can hold their power-up value until then in simulation. An upset during a reset of ``tx_clk`` is repaired without a count.

Resets
------

Each side has its own reset. ``core_rst`` is the reset of ``core_clk``, which the unit takes as the request and the raw chain ends of its synchronizer and passes through two ``reset_tap`` instances, one for the FIFO write side and one for the packet logic and the status block (clock and reset plan, section Resets). ``tx_rst_in`` is the asynchronous reset request of the ``tx_clk`` domain, the OR of the power-up reset, the loss of lock of PLL C and the host's soft reset, and the unit synchronizes it itself because ``tx_clk`` comes from its own divider.

Gearing start-up
~~~~~~~~~~~~~~~~

An X2 output interface needs its divider and every ODDRX2F to leave reset while the edge clock is stopped, so that all of them start in phase with it on the same edge. The sequence runs in ``core_clk``, because ``tx_clk`` stops with the edge clock. It starts when ``tx_rst_in`` is released and has four steps of eight ``core_clk`` cycles (89 ns each):

.. list-table::
   :header-rows: 1

   * - Step
     - ECLKSYNCB ``STOP``
     - CLKDIVF and ODDRX2F ``RST``
   * - hold, from ``tx_rst_in`` on
     - 0
     - 1
   * - stop
     - 1
     - 1
   * - release
     - 1
     - 0
   * - start
     - 0
     - 0
   * - ready
     - 0
     - 0

``gearing_ready`` rises at the last step, and the ``tx_clk`` logic leaves reset five ``tx_clk`` cycles later, three in its own reset synchronizer and two in the taps of the FIFO read side and the framer. Each output is one register bit of the sequencer and changes at most once per step.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - What the transmitter does
   * - ``tx_clk``
     - The link stops in the middle of its packet, the gearing restarts as above, and the FIFO flushes jointly with the write side. ``tx_flush`` rises, so the stitcher drops the frame it is sending, and the write-side packet position restarts. The framer restarts at packet number 0 with training packets and keeps the hold until the host sets and clears the training bit. It takes the write side's packet count as its own in its first cycle out of reset and again while the flush runs. Words already in the FIFO are lost, and the frames that start in them are counted as dropped.
   * - ``core_clk``
     - The FIFO flushes jointly with the read side and the write-side packet position restarts. The read side drops the words in its registers, takes the write side's packet count as its own, and sends the rest of a data packet in progress as zeros. That packet still counts as sent if it starts a frame, and the frames whose start the flush discarded count as dropped. The link itself keeps running, with training if the host bit was set again by the register file reset. The status counters restart from zero.

Every joint flush, whichever side's reset caused it, restarts the write-side packet position and makes the read side take the written packet count, so the next word written starts a packet on both sides. ``tx_flush`` is high from the reset, or from the other side's reset, until the FIFO write side has closed and opened again. The stitcher stops writing when it rises. The write side itself closes a few cycles after a reset of the read side and refuses words until the flag falls, and in the first cycle after ``core_rst`` falls it still refuses them until the joint flush has finished. The flush flag also reaches ``tx_clk``, where it clears the word registers before any new word can arrive. The write-side packet count is never reset, so a reset never shows the read side a jump.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``core_clk``
     - 1
     - in
     -
     - core clock
   * - ``core_rst_request``, ``core_rst_chains``
     - 1, 3
     - in
     - async, ``core_clk``
     - request and raw chain ends of the ``core_clk`` reset synchronizer
   * - ``tx_valid``, ``tx_ready``, ``tx_code``
     - 1, 1, 72
     - in, out, in
     - ``core_clk``
     - stream word from the stitcher, a codeword of 64 stream bits, first bit in bit 63
   * - ``tx_flush``
     - 1
     - out
     - ``core_clk``
     - a joint FIFO flush is running
   * - ``frame_sent``, ``frame_dropped``
     - 1, 1
     - out
     - ``core_clk``
     - pulses of the frame accounting
   * - ``training``
     - 1
     - in
     - ``core_clk``
     - host training bit
   * - ``high_water_clear``
     - 1
     - in
     - ``core_clk``
     - restart the FIFO high-water mark
   * - ``scrub_step``, ``scrub_wrap``
     - 1
     - in, out
     - ``core_clk``
     - scrub one FIFO word, pass finished
   * - ``scrub_single``, ``scrub_double``, ``scrub_addr``
     - 1, 1, 10
     - out
     - ``core_clk``
     - error found by the scrub and its address
   * - ``tx_rst_in``
     - 1
     - in
     - async
     - reset request of ``tx_clk``
   * - ``tx_eclk``
     - 1
     - in
     -
     - 280 MHz from PLL C, before the edge clock gate
   * - ``tx_clk``
     - 1
     - out
     -
     - 140 MHz divided clock
   * - ``link_word``
     - 40
     - out
     - ``tx_clk``
     - word entering the output registers
   * - ``lane``
     - 10
     - out
     - pins
     - ODDRX2F outputs, to ``tx_data[9:0]``
   * - ``lane_clock``
     - 1
     - out
     - pins
     - forwarded clock, to the ``tx_clk`` pin
   * - ``mm_ready``
     - 1
     - in
     - pins, async
     - mass memory ready, from the ``tx_ready`` pin

Status
------

Every status port is in ``core_clk``. Counters run free and wrap, and the host takes differences.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``data_packets``, ``idle_packets``, ``training_packets``
     - 24 each
     - packets sent of each kind
   * - ``single_errors``, ``double_errors``
     - 16 each
     - FIFO errors, traffic reads and scrub together
   * - ``read_double``
     - 1
     - pulse, a traffic read found a double error
   * - ``frame_sent``, ``frame_dropped``
     - 1 each
     - pulse, a frame counted as sent or as dropped, at most one of each per cycle
   * - ``fifo_level``, ``high_water``
     - 11 each
     - FIFO occupancy and its maximum since the last clear
   * - ``training_active``
     - 1
     - the packet being sent is a training packet
   * - ``link_ready``
     - 1
     - mass memory ready, synchronized
   * - ``gearing_ready``
     - 1
     - the gearing start-up has finished
   * - ``mismatch``
     - 1
     - pulse, a voter of the unit disagreed

At full rate ``data_packets`` wraps every 15.5 s.

Rates and latencies
-------------------

- A packet carries 5,120 stream bits in 129 cycles, so the link carries 5,120 / 129 × 140 MHz = 5.557 Gb/s of stream and the framing costs 0.78%.
- The worst stream is four raw links in frames of 519 periods. Each frame is padded to 27 packets and lasts 25.95 µs, so the stream needs 5.327 Gb/s and loads the link to 95.9%. Of the frame lengths from the 512-period minimum up, 519 periods is the worst. A frame of 1,024 periods needs 5.20 Gb/s (93.6%). Shorter frames, which only an acquisition stop can make, are absorbed by the FIFO one at a time.
- At that rate the stitcher writes 2,160 words per frame, 92.5% of the ``core_clk`` cycles.
- The write side takes one word per ``core_clk`` cycle, 5.76 Gb/s, so the FIFO fills whenever the link pauses.
- A data packet starts only with a whole packet in the FIFO. The first header of a stream therefore leaves one packet time (0.92 µs at 90 MHz writes) after its first word was written, plus up to one packet time waiting for the next boundary.
- The read side keeps up with bursts of two words in two cycles (``k = 3, 4`` and ``6, 7``) because it holds five words and the FIFO prefetches six more.

Protected state
---------------

Every register below has three copies (``tmr_reg`` or ``tmr_reg_tap``). Most have a voter in each copy. The frame accounting, the status counters, their pulses and the previous samples use the shared next state and delay line patterns of the protection primitives document, with one vote for all three copies. The five stream-word registers, the frame header flags derived from them, the registered header and payload words, their select and the link word register are data and have one copy each, like the payload they carry. An upset there corrupts at most one link word, one ``frame_start`` bit or one frame count.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Reset
   * - framer: packet word, kind, packet number, cycle flags, ``fifo_ecc`` pending, cut, training hold, packets started (Gray), word registers loaded, FIFO ready, first cycle after reset
     - 53, held as four registers of 14
     - ``tx_clk``
     - ``tx_clk`` reset
   * - frame accounting: frame flags, flush seen, written frame copy, frames to report (one vote)
     - 11
     - ``tx_clk``
     - ``tx_clk`` reset
   * - frames accounted (one vote)
     - 4
     - ``tx_clk``
     - none
   * - written packet and frame counts (Gray)
     - 8
     - ``core_clk``
     - none
   * - synchronized packet and frame counts, flush state, ready and training bit
     - 12
     - ``tx_clk``
     - none
   * - flush state
     - 2
     - ``core_clk``
     - ``core_rst``
   * - write-side packet position
     - 7
     - ``core_clk``
     - ``core_rst``
   * - gearing sequencer
     - 6
     - ``core_clk``
     - ``tx_rst_in``
   * - packet and frame toggles, error and mismatch Gray counters, last-cycle disagreement
     - 15
     - ``tx_clk``
     - none
   * - previous samples of those (delay line)
     - 14
     - ``core_clk``
     - none
   * - status counters (one vote)
     - 104
     - ``core_clk``
     - ``core_rst``
   * - status pulses (one vote)
     - 4
     - ``core_clk``
     - ``core_rst``

Synchronizers come in three copies voted after the last stage. The single-source inputs ``mm_ready`` and ``training`` use ``tx_input_sync``, whose copies are kept in separate hierarchy, because synthesis would otherwise merge three flops with one input into one.

Mass memory model
-----------------

``tb/tx/mass_memory.sv`` is the receiver model that the unit testbench uses and the top-level testbench can reuse. It takes either the lanes and the forwarded clock, which it delays by 893 ps to centre it and samples on both edges, or the 40-bit ``link_word`` on ``tx_clk`` for fast runs. It finds the word boundary and the packet sync itself.

- A packet is delivered only when the next header arrives where expected, so a packet cut by a reset is dropped. A pause of the word clock of more than 30 ns also drops the lock.
- It checks the packet number sequence, the types, the idle and training payloads and that ``frame_start`` appears only on data packets.
- It drives ready from random run and pause lengths in its own clock (``run_min``, ``run_max``, ``pause_min``, ``pause_max``, ``hold_low``), and it flags a third data packet after a drop of ready.
- It writes what it received to a text file. Each lock starts with a line ``# lock N``, followed by every packet received whole, 129 lines of 10 hex digits each, header first.

The file is read with the model in ``model/pcu_model``. ``tb/tx/frames.py`` splits it at the ``#`` lines, passes each part to ``pcu_model.packet.depacketize``, and decodes the bits from each frame start with ``pcu_model.stream.decode_stream``.

Verification
------------

``make -C tb/tx test`` lints the unit (Verilator ``-Wall`` and Yosys ``read_slang``), builds the testbench with Verilator and runs the tests below. The stream is 60 frames (592 packets) built by the model from generated scenes, with one to four links and one to 1,400 periods, and one frame of no periods. The worst-rate stream is 12 frames of four raw links and 519 periods. Every test ends with the frame accounting check: the frames counted as sent equal the frame starts the mass memory received, and sent and dropped together equal the frame starts written.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``random``
     - random push rate and random pauses of ready, every data packet against the pushed stream, ``frame_start``, counters, the two-packet rule, and the model's decode of the received file
   * - ``lanes``
     - the same through the ODDRX2F models and the lanes, and the lane receiver against the 40-bit words
   * - ``training``
     - idle packets on an empty FIFO, training set in mid-traffic and cleared again without loss
   * - ``double_error``
     - a double error in a FIFO word sets ``fifo_ecc`` once, on its packet or the next, and a single is corrected, both counted
   * - ``tx_reset``
     - four resets of ``tx_clk`` alone: two in random traffic, one with the FIFO full and more than nine packets waiting, and one with the write side in the middle of a packet, the last two followed by a slow source into the empty FIFO once training is over. The flush, training from packet 0, the host release, ready dropped in the first cycle after the reset, ``frame_start`` on the first data packet after each reset, no cut packet, and the frames discarded counted as dropped
   * - ``core_reset``
     - three resets of ``core_clk`` alone, two inside a data packet and one while words wait on ready, a word offered in the first cycle after the reset, cut packets, no stale word afterwards
   * - ``rate``
     - saturated payload rate, and the FIFO high-water mark (at most 240 words) with 5.13 Gb/s offered
   * - ``rate_worst``
     - the same on the worst-rate stream, offered at its own 5.327 Gb/s
   * - ``scrub_pause``
     - run by ``make -C tb/tx scrub_pause``, not by ``test``, because it fails: with ready held low and the FIFO full, single errors in the 16 words ahead of the read pointer and in four other words, and two scrub passes must correct all of them in the RAM
   * - ``upset``
     - single-bit upsets in every triplicated register, synchronizer, reset chain and reset tap of the unit during traffic, with traffic and counters unchanged
   * - ``power_up``
     - the ``training`` run from two random power-up states (Verilator ``+verilator+rand+reset+2``), with no voter disagreement reported
   * - ``negative``
     - planted faults (ready ignored, no ``frame_start``, no ``fifo_ecc``, no word clear on a flush, write-side packet position kept through a flush, discarded frames never reported, discarded frames reported every four cycles, no ``frame_start`` on a frame of no periods, swapped ODDRX2F bits, two copies upset, disagreements counted during the ``tx_clk`` reset, a flipped bit in the received file), each of which must fail its test

The FIFO itself, the scrub walker and the upsets inside ``rtl/common`` are covered by that library's own tests and are not repeated here.

``scrub_pause`` fails because the FIFO skips the scrub write-back of the 16 words ahead of the read pointer that its write side sees, and a stalled read side leaves that window in place for as long as the pause lasts. Those words are checked but not corrected, so a pause of the mass memory longer than 10 ms breaks the on-chip scrub limit for them. The fix belongs in ``ecc_fifo_dc`` and its walker. While the read side is stalled it can grant the walker one guarded word at a time through a handshake. The write side asks, the read side answers only while it has no read in flight and then holds its reads until the request falls, and the walker waits in its write-back state for the answer instead of skipping the word. A read side that keeps reading never answers, so its words are read and corrected by the traffic decoder within a few microseconds, as now. Place and route out of context is in the run record for the transmitter.
