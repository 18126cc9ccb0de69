Reference model
===============

The reference model is the Python package ``pcu_model`` in ``model/``. It implements the data formats specification bit for bit: the link lanes, the SECDED code, the slot layout, the coder and decoder, the chunk and frame records, the frame CRC with its segment combination, and the output packets and lanes. The testbenches use it to produce expected outputs and to decode what the RTL sends, and the compression figures of the project come from it.

The model is written for clarity first. The coder is vectorized with numpy over whole batches of chunks, because the compression table runs full 4 MB frames, and the decoder is a plain loop over a bit string. Every frame that the model builds is checked on the way out: its CRC is computed once directly over the covered bits and once by combining per-segment CRCs with the stored matrix powers, and the two must agree.

The only dependency is numpy 2 (``model/requirements.txt``). Scripts and tests put ``model/`` on the import path themselves, so nothing is installed.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Main functions
     - Contents
   * - ``secded``
     - ``encode``, ``decode``, ``encode_array``
     - (72,64) code. ``decode`` returns the corrected codeword, ``'clean'``, ``'single'`` or ``'double'``, and the corrected bit (0 to 71) or ``None``.
   * - ``crc``
     - ``crc32``, ``crc32_bitwise``, ``shift_matrix``, ``power_table``, ``advance``, ``combine``
     - Frame CRC. ``crc32`` runs whole bytes through zlib on bit-reversed bytes and agrees with the bitwise definition. Matrices are lists of 32 row words, bit ``c`` of row ``r`` being element (r, c).
   * - ``coder``
     - ``encode_chunk``, ``encode_chunks``, ``decode_chunk``
     - Chunk coder and decoder. ``encode_chunk`` takes 4m samples (or ``words=`` m link words) and returns the payload bits, the raw flag and the length.
   * - ``stream``
     - ``build_frame``, ``build_stream``, ``decode_stream``, ``slot_offset``, ``clamp_periods``, ``chunk_samples``, ``gap_flags``, ``slot_words``, ``fifo_words``
     - Frame header, chunk records, trailer and padding, and the SRAM slot layout.
   * - ``packet``
     - ``packetize``, ``depacketize``, ``to_lanes``, ``from_lanes``, ``find_packet_start``
     - Output link packets and the ten-lane serialization.
   * - ``link``
     - ``period_words``, ``lane_bits``, ``skew``
     - Front-end lanes: training periods, then data with the framing pattern.
   * - ``scenes``
     - ``make_scene``, ``scene_columns``
     - Synthetic scenes.
   * - ``bits``
     - ``BitWriter``, ``BitReader``, ``pack_codes``, ``from_int``, ``to_int``, ``to_words``
     - Bit sequence utilities.

A bit sequence is a one-dimensional numpy ``uint8`` array of 0 and 1 in transmission order. Codewords, headers and link words are Python integers. The samples of one link are a ``(periods, 4)`` array of ``uint16``, column ``l`` being lane ``l``, and a frame's data is a dict from physical link number to that array.

Frame streams
-------------

``build_frame(links, mask, periods, sequence, frame_class, chunk_flags, slot_ecc, stopped, reset, latency)`` returns a ``FrameStream`` with the padded ``bits``, the unpadded ``length``, the frame ``crc`` and one ``ChunkRecord`` per chunk (header word, payload, payload CRC). ``chunk_flags`` maps a chunk index to any of ``ecc``, ``gap`` and ``missing``. The trailer ``gap`` and ``ecc`` flags are derived from the chunks, and the other trailer flags are arguments. ``gap_flags`` turns per-link arrays of filler periods into chunk flags.

``decode_stream(bits, frame_starts)`` decodes concatenated frame streams into ``DecodedFrame`` objects with the header fields, the samples of every link, the chunk header fields, the trailer flags, the CRC computed over the received bits and ``crc_ok``. Samples of a missing chunk are zero and the chunk is listed in ``missing``. Any format violation raises ``StreamError``, so a wrong CRC is the only fault that comes back as data.

``packetize(stream, frame_starts, ready, training_packets, first_sequence, fifo_ecc_packets)`` gives the 40-bit link words. ``ready`` is the mass memory's ready input at each packet boundary after training. The model always has a whole packet of stream available, so an idle packet is sent only while ready is low. ``depacketize(words)`` checks the sync, type, sequence and the idle and training payloads, and returns the stream bits with the frame starts taken from the ``frame_start`` flags.

A testbench that checks the RTL output typically runs:

.. code-block:: python

   from pcu_model import packet, stream

   received = packet.depacketize(packet.from_lanes(lanes))
   frames = stream.decode_stream(received.bits, received.frame_starts)
   expected, starts, _ = stream.build_stream([dict(links=data, mask=0b1011, sequence=0)])
   assert (received.bits == expected).all() and frames[0].crc_ok

Scene generator
---------------

The scenes are images of 16 detector columns, column ``4 * link + lane``, with one row per sample period. Each lane therefore sees one column along the track, and neighbouring lanes are neighbouring columns of one field, so they are strongly correlated (correlation 0.99 between lanes, 0.34 between their sample-to-sample differences, in the terrain class). A link's data does not depend on the rest of the mask, so one seed gives the same data for link 1 in masks ``0011`` and ``1010``. Each scene is drawn from ``numpy.random.SeedSequence([seed, class, frame])``. It repeats exactly with the same numpy version, but numpy does not promise the same random streams or FFT rounding across versions, so a committed case must be stored as data rather than regenerated.

The ground is a power-law field generated 32 columns wide, of which 16 are used, so the periodic transform does not tie column 0 to column 15. A short frame is cut from a field of at least four feature sizes, so its statistics match those of a long frame. Every sample then gets shot noise (Poisson in electrons) and read noise and is rounded and clipped to 16 bits.

.. list-table::
   :header-rows: 1

   * - Class
     - Content
     - Main parameters
   * - ``terrain``
     - ground field
     - mean 18,000 DN, spread 6,000 DN, spectrum 1/f^2.6, features up to 4,096 samples
   * - ``cloud``
     - ground with clouds of sharp edges, 26% of samples at 65,535
     - 40% cover, 42,000 DN at the edge rising 60,000 DN per unit of the cloud field
   * - ``dark``
     - faint ground on the dark pedestal
     - pedestal 500 DN, mean signal 150 DN, spread 50 DN
   * - ``saturated``
     - ground with 35% of samples at 65,535 and 35% at 0
     - regions from a 1/f^3 field
   * - ``random``
     - uniform 16-bit samples
     -

The sensor has a gain of 0.5 DN per electron (full well of 131k electrons) and 7.5 DN of read noise. These figures are our own choice for a 16-bit detector, and the compression ratios below depend on them directly.

``scripts/scenes.py OUT`` writes scenes into the folder ``OUT``, by default every class for the masks ``0001``, ``0011``, ``0111``, ``1111`` and ``1010`` at 2,048 periods and seed 1:

.. code-block:: sh

   scripts/scenes.py build/scenes --periods 600 --kinds dark cloud --masks 1010 --frames 2
   scripts/scenes.py build/scenes --format hex --stream

The ``npz`` form holds arrays ``link0`` to ``link3`` of shape ``(periods, 4)`` with the class, mask, periods, seed and frame. The ``hex`` form writes one file per link of 64-bit link words, one word a line, for ``$readmemh``. With ``--stream`` the model's frame stream is written as well, as the 64-bit words that the stitcher writes to the transmitter FIFO, with the frame sequence equal to the frame number. ``scenes.json`` lists the files. Committed test cases stay small, a few KB each.

Compression table
-----------------

``scripts/compression_table.py`` generates every class for each of the five masks at the largest frame of the mask (4 MB, 1,024 chunks, or 1,023 with three links), builds the frame stream, sends it through the packetizer and depacketizer, decodes it and checks that every link decodes to its input and that the CRC matches. It stops with a non-zero exit on the first mismatch. The ratios are input bits over output bits:

* payload ratio counts the chunk payloads only
* stream ratio counts the padded frame stream with frame headers, chunk headers and trailers
* link ratio counts the packets on the output link with their header words

The table below is from ``scripts/compression_table.py --frames 3 --jobs 2``, seed 1, 75 frames of 4 MB (three per class and mask), and the run record is kept in ``runs/model/``.

.. list-table::
   :header-rows: 1

   * - Scene class
     - Payload ratio
     - Stream ratio
     - Link ratio
     - Worst frame
     - Raw chunks
   * - terrain
     - 1.543
     - 1.541
     - 1.529
     - 1.529
     - 0
   * - cloud
     - 1.928
     - 1.924
     - 1.909
     - 1.886
     - 0
   * - dark
     - 2.502
     - 2.495
     - 2.476
     - 2.494
     - 0
   * - saturated
     - 3.748
     - 3.733
     - 3.704
     - 3.690
     - 0
   * - random
     - 1.000
     - 0.999
     - 0.991
     - 0.999
     - every chunk

The ratio hardly depends on the mask (within 0.06 for every class). Incompressible data costs 0.1% in the stream and 0.9% on the link, so a raw frame of four links needs 5.17 Gb/s of the link's 5.6 Gb/s.

The model runs a 4 MB frame in about 2 s for generation, 2 s for coding and 3 s for decoding on one core. The bitwise CRC is also run on every frame of up to 262,144 covered bits, which takes 0.1 s.

Specification notes
-------------------

Where the data formats specification leaves a choice, the model takes the one below.

* A missing chunk has a header with ``missing``, ``link`` and ``periods`` set and every other field zero, including ``length``, ``raw``, ``ecc`` and ``gap``. Its payload is an empty segment. ``ecc`` or ``gap`` flags given for a missing chunk are ignored, and the decoder rejects a missing record with any other field set.
* A chunk is raw only when the coded length is greater than ``64 * m``. A coded length of exactly ``64 * m`` stays coded. A one-period chunk is therefore always coded, and its payload is the same 64 bits as the raw form with ``raw`` = 0.
* A filler word flags the ``gap`` bit of the chunk of its own link in its time block only. The other links' chunks of that block are not flagged. The trailer ``gap`` and ``ecc`` bits are the OR of the chunk flags, and the decoder rejects a trailer that disagrees.
* A frame whose trailer ends exactly on a packet boundary gets no padding, never a whole packet of zeros.
* The first packet sequence number is an argument of the packetizer (0 by default). Training and idle packets are counted. The depacketizer takes the first packet's number and checks every later one modulo 4,096.
* ``fifo_ecc`` may be set on a packet of any type. ``frame_start`` on an idle or training packet is an error.
* Frame classes 2 and 3 are reserved. The decoder accepts and reports them as they are.
* The decoder is strict. It rejects a quotient above 31, a coded payload longer than ``64 * m``, bits left after the last block, a raw payload that is not ``64 * m`` bits, set reserved or padding bits, and chunk headers whose link or period count differ from the frame header. A block coded with an option other than the cheapest still decodes, so bit-exactness is checked by comparing with ``build_frame``.
* ``combine`` accepts segment lengths of 0 to 65,535 bits, which the sixteen stored powers cover. The longest segment is a 32,768-bit payload.
* ``clamp_periods`` takes the number of links of a frame and clamps a requested length as the register file does, a length below 512 to 512. No frame opens with an empty mask, so zero links are rejected. What the register file shows for an empty mask is given in the host interface document, section Register map.
* The lane bits of a front-end link are given in transmission order. What a lane shows before its first period is not specified, and ``skew`` fills a delayed lane with zeros.

Every frame is padded to whole packets, so short frames sent back to back cost more link time than their data. With four links and incompressible data, every frame length from 1 to 239 periods needs more than the link's 5.56 Gb/s of packet payload (55 periods with three links and 18 with one or two). The formats therefore set a minimum frame length of 512 periods. Only a frame closed early by an acquisition stop can be shorter.

What the model does not cover
-----------------------------

* Timing. The packetizer has no FIFO, so it never sends an idle packet for want of data, and it does not model the two packets that the mass memory accepts after dropping ready.
* Acquisition, lock, resets and upsets. The caller gives the samples, the filler periods and the flags, and the model formats them.
* The contents of the reorder slots and the FIFO as codewords. ``slot_words`` and ``fifo_words`` give the 64-bit data words, and ``secded.encode`` adds the check bits.
