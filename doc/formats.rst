Data formats
============

These formats are fixed bit by bit. The Python model in ``model/`` and the RTL implement the same text, and the testbenches compare them. A field written ``[a:b]`` is a bit range of the word named above it, and a word or field is sent most significant bit first wherever the text speaks of transmission order.

Link lanes
----------

Each front-end link has four data lanes, one framing lane and a forwarded 160 MHz clock. Every lane runs at 320 Mb/s, double data rate, so a lane carries 16 bits in each 50 ns sample period. A data lane sends one 16-bit unsigned sample per period, most significant bit first.

The framing lane sends one 16-bit pattern per period, aligned so that its first bit coincides with the most significant bit of the data lanes' samples.

The first bit of every period is sent in the bit time centred on a rising edge of the forwarded clock.

.. list-table::
   :header-rows: 1

   * - Mode
     - Framing pattern
     - Data lanes carry
   * - Data
     - ``0xFF00``
     - samples
   * - Training
     - ``0xFC00``
     - training word ``0xFF00`` on every lane

Every 2-bit rotation of either pattern differs from every rotation of the other, and every 1-bit rotation of the training word is distinct, so a lane that arrives one bit early or late shows a distinct value.

After the sample clock starts, a front-end sends training for at least 128 periods once its forwarded clock is stable, then switches to data mode on a period boundary and stays there until the sample clock stops. The receiver uses the training periods to find the word boundary and each data lane's one-bit deskew. Training periods are never written to the link buffer.

Link word
---------

A link word holds one sample period of one link.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``[15:0]``
     - lane 0 sample
   * - ``[31:16]``
     - lane 1 sample
   * - ``[47:32]``
     - lane 2 sample
   * - ``[63:48]``
     - lane 3 sample

The receiver encodes the link word once as a (72,64) codeword. That codeword is what the link buffer, the SRAM controller queues, the SRAM and the chunk buffers store. A period in which a link of the frame's mask is not locked is written as a filler word, all four samples zero, and the time block it falls in is flagged as a link gap.

SECDED code
-----------

The code is an extended Hamming (72,64) code in systematic form.

.. list-table::
   :header-rows: 1

   * - Codeword bits
     - Content
   * - ``c[63:0]``
     - data ``d[63:0]``
   * - ``c[70:64]``
     - Hamming check bits ``h[6:0]``
   * - ``c[71]``
     - overall parity

Data bit ``i`` takes Hamming position ``pos(i)``, the ``(i+1)``-th integer from 3 to 71 that is not a power of two, so ``pos(0) = 3``, ``pos(1) = 5``, ``pos(2) = 6``, ``pos(3) = 7``, ``pos(4) = 9`` and ``pos(63) = 71``. Check bit ``h[j]`` is the XOR of every ``d[i]`` whose ``pos(i)`` has bit ``j`` set. The parity bit ``c[71]`` is the XOR of ``d[63:0]`` and ``h[6:0]``, so the XOR of all 72 bits of a good codeword is zero.

A reader recomputes the check bits from the received data, forms the syndrome ``s[6:0]`` as the XOR of received and recomputed check bits, and the parity ``p`` as the XOR of all 72 received bits.

.. list-table::
   :header-rows: 1

   * - ``p``
     - ``s``
     - Outcome
   * - 0
     - 0
     - clean
   * - 1
     - 0
     - single error in ``c[71]``, corrected
   * - 1
     - ``2^j``
     - single error in ``c[64+j]``, corrected
   * - 1
     - ``pos(i)``
     - single error in ``d[i]``, corrected
   * - 1
     - any other value
     - uncorrectable, reported as a double error
   * - 0
     - not 0
     - double error

A corrected codeword is passed on whole, check bits included, so errors never accumulate across hops. A word with a double error is passed on unchanged with its flag.

Frame in an SRAM slot
---------------------

Each SRAM channel holds two frame slots of 524,288 words (4 MB of data). Slot ``s`` of a channel starts at word address ``524288 * s``.

A frame takes ``L`` sample periods from the ``n`` links of its mask, all from one common sample index. Its links are ranked ``r = 0 .. n-1`` in ascending physical link number. Word ``t`` of the link of rank ``r`` is stored at slot offset

``512 * (n * (t div 512) + r) + (t mod 512)``

so each chunk lies at 512 consecutive addresses. The host sets the frame length in sample periods. The register file clamps it to the range 512 to ``512 * floor(1024 / n)`` for the mask in force when the frame opens.

The lower bound keeps the output link ahead of the input. Every frame is padded to whole packets, so a frame costs up to 5,119 bits of padding besides its 192 bits of header and trailer. With four links of raw data a frame of ``L`` periods needs at most ``256 L + 32 * 4 * ceil(L / 512) + 5,311`` bits and has ``277.8 L`` bits of link payload time, which fails below 250 periods. At 512 periods the margin is about 5,700 bits a frame.

.. list-table::
   :header-rows: 1

   * - Links ``n``
     - Maximum ``L`` (periods)
     - Words at maximum
     - Chunks at maximum
   * - 1
     - 524,288
     - 524,288
     - 1,024
   * - 2
     - 262,144
     - 524,288
     - 1,024
   * - 3
     - 174,592
     - 523,776
     - 1,023
   * - 4
     - 131,072
     - 524,288
     - 1,024

A frame also closes early when acquisition stops, at the last period written, and its actual length replaces ``L`` in the frame header. Such a frame can be shorter than 512 periods.

Chunk
-----

Chunk ``c`` of a frame is time block ``b = c div n`` of the link of rank ``r = c mod n``. It holds ``m = min(512, L - 512 * b)`` periods, so only the last time block can be short. A frame has ``n * ceil(L / 512)`` chunks, numbered in that order, and the stitcher emits them in that order.

The chunk's samples are taken in word order with the lanes interleaved, ``x[4t + l]`` being lane ``l`` of word ``t``, for ``j = 4t + l`` from 0 to ``4m - 1``. A full chunk has 2,048 samples.

Coder
-----

The coder is lossless and works on one chunk at a time.

1. The first four samples ``x[0] .. x[3]`` (the first sample of each lane) are sent verbatim, 16 bits each, 64 bits in all.
2. Every later sample is predicted from the previous sample of the same lane. The residual ``(x[j] - x[j-4]) mod 65536`` is read as a signed 16-bit value ``d`` and mapped to ``u[j] = 2d`` when ``d >= 0`` and ``u[j] = -2d - 1`` when ``d < 0``, so ``u`` runs from 0 to 65,535.
3. The values ``u[4] .. u[4m-1]`` are cut into consecutive blocks of 16. The last block holds ``(4m - 4) mod 16`` values when that is not zero, so a full chunk has 127 blocks of 16 and one of 12.
4. Each block is sent as a 4-bit option identifier followed by its values.

.. list-table::
   :header-rows: 1

   * - Identifier
     - Option
     - Code of one value ``u``
   * - ``k`` = 0 to 14
     - Rice split ``k``
     - ``q = u >> k`` zero bits, one bit 1, then the ``k`` low bits of ``u``
   * - 15
     - uncoded
     - ``u`` in 16 bits

Split ``k`` is eligible for a block only if every value of the block has ``q <= 31``. Split 14 is always eligible. The cost of split ``k`` is the sum of ``q + 1 + k`` over the block, and the cost of the uncoded option is 16 bits per value. The coder takes the option of least cost, and on a tie the lower identifier. No code of one value exceeds 46 bits.

The coded payload is the 64 verbatim bits followed by the blocks. When its length would exceed ``64 * m`` bits (a length equal to ``64 * m`` stays coded, so a one-period chunk is always coded), the chunk is sent raw instead: the samples ``x[0] .. x[4m-1]`` in order, 16 bits each, ``64 * m`` bits in all. A payload therefore never exceeds 32,768 bits, one 4 KB reorder slot. An engine may stop coding as soon as the running length passes ``64 * m`` and re-emit the chunk raw from its chunk buffer.

The engine writes its payload into the reorder slot as 64-bit words, first payload bit in bit 63 of word 0, the last word padded with zeros, each word encoded as a (72,64) codeword.

Chunk header
------------

The stitcher inserts a 32-bit header ahead of each payload. The engine builds its fields and reports them with the payload's length and CRC.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[31]``
     - ``raw``
     - 0 coded, 1 raw
   * - ``[30]``
     - ``ecc``
     - a double error was found in the chunk's words before or at the engine's read of its chunk buffer
   * - ``[29]``
     - ``gap``
     - some of the chunk's periods are filler words
   * - ``[28:27]``
     - ``link``
     - physical link number
   * - ``[26]``
     - ``missing``
     - the chunk was lost to a reset, its payload is empty
   * - ``[25]``
     - reserved
     - zero
   * - ``[24:16]``
     - ``periods``
     - ``m - 1``
   * - ``[15:0]``
     - ``length``
     - payload length in bits, 0 to 32,768

The ``gap`` flag of a chunk is set when a filler word falls in its own periods. Filler words of another link in the same time block do not flag it. A missing chunk's header has only ``missing``, ``link`` and ``periods`` set, and every other field zero.

Frame stream
------------

A frame is sent as a frame header, one chunk record per chunk (chunk header followed by its payload, bit-aligned with no padding between records), and a trailer. The stream is then padded with zero bits to the end of the current output packet, so every frame starts at the first payload bit of a data packet. A trailer that ends exactly on a packet boundary gets no padding. The ``gap`` and ``ecc`` bits of the trailer are the OR of the chunks' flags.

Frame header, 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[127:96]``
     - ``sync``
     - ``0x1ACFFC1D``
   * - ``[95:64]``
     - ``sequence``
     - frame number, from 0 after the power-up reset; a dropped frame uses its number too, so drops show as gaps
   * - ``[63:44]``
     - ``periods``
     - actual frame length ``L`` in sample periods
   * - ``[43:40]``
     - ``mask``
     - links in the frame
   * - ``[39:29]``
     - ``chunks``
     - number of chunk records, ``n * ceil(L / 512)``
   * - ``[28:27]``
     - ``class``
     - 0 for science frames; 1 is kept for housekeeping frames; 2 and 3 are reserved and sent as written
   * - ``[26:0]``
     - reserved
     - zero

Trailer, 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[63]``
     - ``slot_ecc``
     - a double error was found in a reorder slot after the chunk header had gone
   * - ``[62]``
     - ``gap``
     - some chunk carries the ``gap`` flag
   * - ``[61]``
     - ``stopped``
     - the frame closed early because acquisition stopped. A frame that reaches its length in the period in which a stop takes effect is whole and has no ``stopped`` flag.
   * - ``[60]``
     - ``reset``
     - a domain reset cut the frame short; missing chunks are sent as empty records
   * - ``[59]``
     - ``latency``
     - a relock before or during the frame was flagged (boundary margin or a change of the link set)
   * - ``[58]``
     - ``ecc``
     - some chunk carries the ``ecc`` flag
   * - ``[57:32]``
     - reserved
     - zero, kept for a per-frame index record
   * - ``[31:0]``
     - ``crc``
     - frame CRC

CRC
---

The CRC is 32 bits with polynomial ``0x04C11DB7``, a register that starts at zero, bits taken in transmission order into the top of the register, no reflection and no final inversion. For each bit ``b``: the feedback is ``crc[31] xor b``, the register shifts left by one, and when the feedback is 1 it is XORed with ``0x04C11DB7``.

The frame CRC covers the frame header, every chunk record and the trailer's upper 32 bits, in transmission order. It is not computed over the stream itself. Because the register starts at zero, the CRC is linear, and for two segments ``X`` and ``Y``

``CRC(X Y) = A^len(Y) * CRC(X) xor CRC(Y)``

where ``A`` is the 32 by 32 matrix over GF(2) of one shift of the register with a zero input bit, and ``len(Y)`` is the length of ``Y`` in bits. The engines report the CRC of their payload. The stitcher starts from zero and appends every segment in order with this rule: the frame header, each chunk header, each payload with the engine's CRC, and the trailer's upper 32 bits. An empty payload is a segment of length zero and leaves the CRC unchanged.

Output link
-----------

The output link has ten data lanes and a forwarded clock at 560 Mb/s a lane. The transmitter sends one 40-bit word per ``tx_clk`` cycle (140 MHz), lane ``i`` carrying bits ``[4i+3:4i]`` with bit ``4i+3`` first. The forwarded clock lane carries the pattern 1010 in every cycle, a 280 MHz clock edge-aligned with the data, which the mass memory centres.

Everything on the link is sent in packets of 129 words: one header word and 128 payload words (5,120 bits, 80 stream words of 64 bits). The framing overhead is 1/129, 0.78%.

Packet header word, 40 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[39:16]``
     - ``sync``
     - ``0xF6F628``
   * - ``[15:14]``
     - ``type``
     - 0 data, 1 idle, 2 training, 3 reserved
   * - ``[13]``
     - ``fifo_ecc``
     - a double error was found in the transmitter FIFO since the previous header
   * - ``[12]``
     - ``frame_start``
     - the payload begins with a frame header
   * - ``[11:0]``
     - ``sequence``
     - packet number modulo 4,096, counting every packet sent (training and idle too), from 0 after a reset of the transmitter

A data packet carries the next 5,120 bits of the stream. Payload word ``w`` holds stream bits ``40w`` to ``40w + 39`` of the packet, the first of them in bit 39. An idle packet has an all-zero payload, and a training packet has every payload word equal to ``0xCCCCCCCCCC``.

The transmitter sends training packets while its training bit or its own training hold is set, as the host interface document describes under Reset values. Otherwise it starts a data packet when a whole packet of stream (80 words) is in its FIFO and the mass memory's ready input is high, and an idle packet when either is not the case. The ready input is looked at only at packet boundaries. The mass memory must accept two more packets after it drops ready.
