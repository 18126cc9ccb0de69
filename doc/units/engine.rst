Compression engine
==================

An engine codes one chunk at a time from its own chunk buffer into one of its four reorder slots and reports the chunk header, the payload length and the payload CRC. Six engines run side by side in ``core_clk`` (90 MHz). The chunk buffer's write side runs in ``sram_clk`` (150 MHz). The formats are those of the data formats document, sections Coder, Chunk header and CRC, and the ports follow the data path document, section Engine.

The engine contains:

- two chunk buffers of 512 codewords in one ``ecc_ram_dc`` of 1,024 words (four DP16KD)
- the predictor and mapper, which take one sample a clock from the buffer
- the option selector, which sums the quotients of all fifteen Rice splits as a block arrives and scans the sixteen options of each block
- the field coder and bit packer, which build 64-bit payload words
- the slot writer with its SECDED encoder, and the payload CRC
- the triplicated control, which sequences all of the above from one cycle count

Ports
-----

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Clock
     - Meaning
   * - ``cb_we``, ``cb_addr``, ``cb_code``
     - 1, 10, 72
     - ``sram_clk``
     - chunk buffer write, buffer in ``cb_addr[9]``, refused while ``sram_rst`` is high
   * - ``cb_scrub_step``
     - 1
     - ``sram_clk``
     - pulse, the scrub checks one word, registered on entry
   * - ``cb_err_single``, ``cb_err_double``, ``cb_err_addr``
     - 1, 1, 10
     - ``sram_clk``
     - errors found by the scrub
   * - ``cb_scrub_wrap``
     - 1
     - ``sram_clk``
     - pulse, the scrub finished a pass
   * - ``cb_mismatch``
     - 1
     - ``sram_clk``
     - a triplicated register of the write side disagreed
   * - ``start_valid``, ``start_ready``
     - 1
     - ``core_clk``
     - start coding a filled buffer
   * - ``start_buf``, ``start_slot``, ``start_hdr``
     - 1, 2, 32
     - ``core_clk``
     - buffer, local slot and header template, held with ``start_valid``
   * - ``buf_free``, ``buf_free_id``
     - 1, 1
     - ``core_clk``
     - pulse, the engine has finished with the buffer
   * - ``done_valid``
     - 1
     - ``core_clk``
     - pulse, the slot holds the payload
   * - ``done_slot``, ``done_hdr``, ``done_crc``
     - 2, 32, 32
     - ``core_clk``
     - local slot, final chunk header and payload CRC, valid with ``done_valid``
   * - ``rb_we``, ``rb_slot``, ``rb_addr``, ``rb_code``
     - 1, 2, 9, 72
     - ``core_clk``
     - reorder slot write, slot ``4e + rb_slot``
   * - ``rd_err_single``, ``rd_err_double``, ``rd_err_addr``
     - 1, 1, 10
     - ``core_clk``
     - errors found by the engine's own reads of the chunk buffer
   * - ``mismatch``
     - 1
     - ``core_clk``
     - a triplicated register of the coder disagreed

Normal operation
----------------

Start
~~~~~

The splitter fills a buffer, then offers a start. The engine keeps one waiting start, so ``start_ready`` is high whenever none is waiting, also while it codes the other buffer. From ``start_hdr`` it keeps bits ``[30:16]``, which are ``ecc``, ``gap``, ``link``, ``missing``, the reserved bit and ``periods`` (``m - 1``). Bits ``raw`` and ``length`` of the template are ignored.

While no start waits, the fields of the waiting start follow ``start_buf``, ``start_slot`` and ``start_hdr``, so ``start_valid`` reaches only the pending flag, ``ready`` and the buffer hold, each through one LUT.

A chunk starts once its start has waited three cycles and the previous chunk is done. Back to back, the next start is taken in the cycle after the previous ``done_valid``. The buffer must not be written from the start handshake until ``buf_free`` for it.

Coding pass
~~~~~~~~~~~

The control counts cycles from the start of the pass (``tick``). Every stage works on sample ``j`` in cycle ``j`` plus a fixed offset, so no valid bits travel with the data. Word ``t`` of the buffer is read in cycle ``4t``, and the read port answers four cycles later.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - read
     - ``4t``
     - ``re`` for word ``t``
   * - lane and predictor
     - ``j + 5``
     - lane ``j mod 4`` of the word, ``x[j] - x[j-4]`` from the previous word's lane, mapping to ``u``
   * - map
     - ``j + 6``
     - quotients ``u >> k`` for ``k`` = 0 to 14, value into the delay line
   * - accumulate
     - ``j + 7``
     - quotient sums and the flag for a quotient above 31, per split
   * - scan
     - ``b + 23`` to ``b + 39``
     - cost of option ``s`` in step ``s``, one step a cycle, ``b`` the block's first sample
   * - winner
     - ``b + 41``
     - option and cost of the block, coded length updated
   * - field
     - ``j + 42``
     - code of the value, with the next block's identifier appended
   * - fill and shift
     - ``j + 43`` to ``j + 45``
     - place in the open word, two shift stages
   * - merge
     - ``j + 46``
     - OR into the 128-bit window, a full word leaves
   * - slot write
     - ``j + 48``
     - ``rb_we`` with the encoded word, CRC step

The sums hold only quotients. The cost of split ``k`` is the quotient sum plus ``n(k + 1)`` for a block of ``n`` values, and the uncoded option costs ``16n``. A split is not eligible when a quotient of the block exceeds 31. The scan takes options 0 to 15 in order and replaces the best only with a strictly cheaper eligible one, so a tie goes to the lower identifier. The scan of a block overlaps the sums of the next. Every block, the short last one included, is snapshot at its sixteenth position, and samples past the chunk's end enter the sums as zero.

A field is ``q`` zero bits and a tail of up to 20 bits. The block identifier is appended to the field of the value before the block, which is the fourth verbatim sample for the first block. The field therefore always ends in its tail and is placed with one shifter. No field exceeds 47 bits with its identifier, and a 128-bit window takes it at any fill.

Each full word is encoded as a (72,64) codeword and written to the slot at the next address, starting from zero. After the chunk's last field, an open word is written with zero padding.

Payload CRC
~~~~~~~~~~~

The CRC register starts at zero with each pass and takes one 64-bit word a clock. The padded last word goes through whole, which leaves the register ``z`` shifts ahead for ``z`` padding bits. Fourteen correction cycles follow every coded pass. The first seven apply the inverse of eight shifts ``z div 8`` times, and the next seven the inverse of one shift ``z mod 8`` times. The register then holds the CRC of the payload bits only. A raw payload is whole words and needs no correction.

Completion
~~~~~~~~~~

``done_valid`` and ``buf_free`` are asserted together for one cycle, after the last slot write and the last CRC step. ``done_hdr`` is the template with ``raw``, ``length`` and the ``ecc`` flag filled in.

Every port of the start and completion handshakes leaves the engine from a register through one voter at most, so no logic of the engine is in series with the splitter's or the stitcher's in one cycle. ``start_ready``, ``done_valid`` and ``buf_free`` are flags of the control state (``ready`` and ``done``) computed from its next value. The length and ``ecc`` bits of ``done_hdr`` are registered every cycle in a delay line of 17 bits (``done_record``). They have settled a cycle before ``done_valid``, because the last of them to change is the ``ecc`` flag of a raw pass's last read, two cycles before ``done_valid``. ``done_crc`` is the CRC register itself.

.. list-table::
   :header-rows: 1

   * - Bits
     - Value
   * - ``[31]``
     - 1 when the chunk went raw
   * - ``[30]``
     - template ``ecc`` OR a double error on any of the engine's reads of this chunk
   * - ``[29:16]``
     - template
   * - ``[15:0]``
     - ``64m`` when raw, else the coded length

Latency and throughput
----------------------

A coded pass lasts ``4m + 63`` cycles: ``4m`` of reads, 49 for the pipeline to drain and 14 for the CRC correction. With the next start waiting, ``done_valid`` pulses every ``4m + 64`` cycles, 2,112 for a full chunk. From an idle engine, ``done_valid`` comes ``4m + 68`` cycles after the start handshake, because the start waits three cycles and the pass begins one cycle later.

The raw decision is made when the coded length passes ``64m``, which is known one cycle after each block's winner. The worst case is a chunk that passes at its last block. Its pass lasts ``b + 43`` cycles, ``b`` being the last block's first sample (2,036 for a full chunk), and the raw pass ``m + 6``. A full chunk then takes 2,598 cycles from the previous ``done_valid``, and at most ``5m + 46`` in general.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles a full chunk
     - Six engines
     - Share of the 320 Msample/s load
   * - coded
     - 2,112
     - 523.6 Msample/s
     - 61%
   * - raw after a full coded pass
     - 2,598
     - 425.7 Msample/s
     - 75%

Raw fallback
------------

The control keeps ``64m`` minus the coded length so far (``budget``), set to ``64(m - 1)`` at the start and reduced by 4 plus the winner's cost for each block. When it goes negative, the engine abandons the coded pass in the next cycle. Every coded word still in the pipeline is dropped, and a raw pass reads the buffer again from word 0, one word a clock.

Raw word ``t`` is ``{x[4t], x[4t+1], x[4t+2], x[4t+3]}``, which is the buffer word with its four lanes in reverse order, because lane 0 sits in bits ``[15:0]`` of a link word and ``x[4t]`` must be sent first. The raw pass writes slot words 0 to ``m - 1`` again, so any coded words already written are overwritten. Coded words can never reach address ``m`` before the decision, because the length passed ``64m`` by at most one block.

Errors
------

The engine's reads of the chunk buffer go through the wrapper's decoder. A single error is corrected and counted on ``rd_err_single``. A double error passes the stored word unchanged into the coder, is counted on ``rd_err_double`` and sets the chunk's ``ecc`` flag. Reads of the coded pass and of the raw pass both count.

The scrub walker writes corrected words back through port A. A write-back that meets a port B read of the same word in the same instant would return undefined data to the coder. The engine therefore holds off write-backs (``wb_inhibit``) into a buffer from its start handshake until ``buf_free``. The hold crosses into ``sram_clk`` through ``tmr_sync`` and a triplicated register and acts at most four ``sram_clk`` cycles (27 ns) after the handshake, while the first read comes five ``core_clk`` cycles (56 ns) after it. An error found by the scrub in a held buffer is still reported, and the word is corrected on a later pass.

Resets
------

``core_rst`` resets the control. A chunk being coded is lost without ``done_valid`` or ``buf_free``, and a waiting start is dropped. ``start_ready`` is low during the reset and in the first cycle after it. ``rb_we`` stays low, so a slot is never written in reset. The buffers keep their contents, and the scrub hold is released. The splitter, which is reset with the engine, is expected to restart both buffers.

``sram_rst`` resets only the write side of the chunk buffer. Writes are refused while it is high and taken again from the first cycle after it. The scrub walker restarts from word 0. Coding goes on, because the read side and the coder run in ``core_clk``, and a buffer being read is not written by the splitter.

Protection
----------

Every control register of the coder sits in one ``tmr_reg_tap`` of 114 bits per copy (``control_state``). Its next value is computed by ``engine_control``, instantiated three times as ``tmr_logic0`` to ``tmr_logic2``, each from its own copy's voted view. The data path and the ports use copy 0's view, which is a vote of all three registers.

.. list-table:: Triplicated registers
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - ``phase``, ``done``
     - 2, 1
     - idle, coding pass, raw pass, done, and the done flag for ``done_valid`` and ``buf_free``
   * - ``running``, ``pending``, ``ready``, ``settle``
     - 1, 1, 1, 2
     - start intake, ``ready`` for ``start_ready``
   * - ``pending_buffer``, ``pending_slot``, ``pending_header``
     - 1, 2, 15
     - the waiting start
   * - ``buffer``, ``slot``, ``header``
     - 1, 2, 15
     - the chunk being coded
   * - ``raw``, ``ecc``
     - 1, 1
     - header flags
   * - ``tick``, ``ended``, ``tail``
     - 13, 1, 6
     - position in the pass
   * - ``select_event``, ``option_event``, ``fill_event``, ``flush_event``, ``last_event``
     - 5
     - events decoded a cycle ahead
   * - ``budget``
     - 17
     - raw decision and payload length
   * - ``option``
     - 4
     - option of the block in the field stage
   * - ``fill``, ``word_done``
     - 6, 3
     - packer pointer and word flags to the merge stage
   * - ``out_write``, ``slot_write``, ``slot_address``
     - 1, 1, 9
     - slot writes
   * - ``in_use``
     - 2
     - scrub hold per buffer

The scrub hold in ``sram_clk`` is a separate one-bit ``tmr_reg`` (``scrub_hold``), and so is the scrub step, registered on entry as a delay line (``step_state``). The completion record (``done_record``, 17 bits) is a delay line as the protection primitives document describes. All three copies are loaded every cycle from the header formed from copy 0's view, and the port reads one vote of them. The chunk buffer's own pointers and flags are triplicated inside ``ecc_ram_dc``, as the protection primitives document describes.

We did not triplicate these registers:

- The read words, the sample, value and quotient stages, the 35-stage value delay line, the sums, snapshot and scan registers, the field and shift stages, the packer window, the output word and ``crc``. They carry samples or payload, and an upset in one corrupts at most the current chunk's payload or CRC. Because the pass is timed by the triplicated count, such an upset can never stall the engine or write outside the chunk's own slot.
- The registered strobes (``engine_strobe``). Each is decoded afresh from the voted state every cycle, so an upset lasts one cycle and acts like an upset in the data it gates.
- ``rb_code``. A flipped bit there is a single error in the slot, which the reorder buffer corrects.

Note that the payload is plain data from the buffer's decoder to the slot encoder, and the CRC is formed from the same words, so an upset in that stretch is neither corrected nor caught by the frame CRC. The exposure is about 1,900 flip-flops per engine.

Resources and timing
--------------------

The engine is placed and routed out of context by ``runs/ooc/engine/run.sh``, with ``core_clk`` at 120 MHz and ``sram_clk`` at 200 MHz. Synthesis keeps the hierarchy of the register copies, and the netlist check confirms three copies of every triplicated register after synthesis and after placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Budget per engine
   * - LUT4, Yosys
     - 3,472
     -
   * - CCU2C (two LUT positions each), Yosys
     - 314
     -
   * - LUT positions in use, nextpnr (``TRELLIS_COMB``)
     - 4,358
     - about 4,200
   * - flip-flops
     - 2,594
     -
   * - DP16KD
     - 4
     - 5
   * - multipliers
     - 0
     - 0
   * - ``core_clk`` Fmax, seeds 1 and 2
     - 135.5 and 130.1 MHz
     - 120 MHz
   * - ``sram_clk`` Fmax, seeds 1 and 2
     - 216.2 and 202.3 MHz
     - 200 MHz

The LUT figure is 4% above the budget by nextpnr's count and 2% below it by Yosys's. The registered port flags, the completion record and the scrub step cost 66 LUT positions and 62 flip-flops. The ``core_clk`` limit is now the control's own next state (7.38 and 7.68 ns), and before these flags it was the scan step, from the step count through the option weight and the cost adder. The ``sram_clk`` limit lies inside ``ecc_ram_dc``, on the scrub read from the block RAM's port A output into the scrub decoder. The engine's only own logic in ``sram_clk`` is the scrub hold and scrub step registers.

Verification
------------

``make -C tb/engine test`` lints the RTL with Verilator ``-Wall``, writes the vectors, runs the testbench in a plain and in a fault-injection build, and then runs the negative checks. It takes about four minutes on two cores. ``tb/engine/gen_vectors.py`` takes the expected payload, length, raw flag and CRC from the reference model (``pcu_model.coder.encode_chunk`` and ``pcu_model.crc``) and checks each against its own short reading of the coder, CRC and SECDED text. The two have agreed on every case.

The testbench writes each chunk through ``cb_we``, starts it and compares the slot words (decoded, every codeword clean), ``done_hdr``, ``done_crc``, ``done_slot`` and ``buf_free_id`` with the expected values. It fails on a slot write past the payload, a coded slot word written twice, a read port latency other than four cycles, a coded chunk slower than ``4m + 68`` cycles, and a scrub write-back into a buffer the engine holds.

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
   * - back to back, then with write and start stalls
     - every scene class at ``m`` = 512, terrain and random at ``m`` = 1, 2, 5, 511, 512, an all-zero chunk, long-field chunks, coded length exactly ``64m`` (``m`` = 2 and 512), ``64m + 1`` and ``64m + 4`` (raw at the last block), double errors in data bits, check bits and a raw chunk, single errors, an upstream ``ecc`` flag
   * - ``core_rst`` mid-chunk
     - start offered in the first cycle after the reset (refused), chunk coded again
   * - ``sram_rst`` mid-traffic
     - writes during the reset dropped, a write in the first cycle after it taken, the chunk coded meanwhile exact
   * - scrub at full rate
     - four chunks with a single error in every fourth word, write-backs counted, none into a held buffer
   * - upsets (``FAULT_INJECT`` build)
     - one bit of one copy of the control state flipped every 150 to 400 cycles over every case, each of the 114 bits at least once, and one bit of one copy of the completion record flipped on the edge into every ``done_valid``, each of its 17 bits at least once, now and then one copy of the scrub step, every result exact, ``mismatch`` seen

The negative checks plant a fault and require the testbench to fail: a wrong expected CRC, an upset in two copies at once, ties going to the higher identifier, a wrong lane order in raw words, no scrub hold, no CRC correction for the padding bits, and a completion record read from one copy without its vote. Each of them is caught.

We have not run the engine in a four-state simulator. Its modules elaborate in Icarus, but the block RAM model used by the chunk buffer does not parse there. Upsets were injected into the control state, the completion record and the scrub step, not into the data path or the chunk buffer words.
