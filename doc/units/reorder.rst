Reorder buffer
==============

The reorder buffer holds the engines' payloads until the stitcher takes them in chunk order. It contains 24 slots of 512 codewords, one 4 KB payload each, in one ``ecc_ram_bank``. Every slot has its own pair of DP16KD blocks, 48 in all. Engine ``e`` writes only slots ``4e`` to ``4e + 3`` through its own write port, so every slot has exactly one writer and the six ports never compete. The stitcher reads through one port with a fixed latency, and one SECDED decoder and one scrub walker serve all 24 slots behind that port. The unit runs in ``core_clk``.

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
     - ``core_clk`` and its reset
   * - ``rb_we[e]``, ``rb_slot[e]``, ``rb_addr[e]``, ``rb_code[e]``
     - 6 × (1, 2, 9, 72)
     - in
     - engine ``e`` writes codeword ``rb_code`` to word ``rb_addr`` of slot ``4e + rb_slot``
   * - ``rd_en``, ``rd_slot``, ``rd_addr``
     - 1, 5, 9
     - in
     - stitcher read request
   * - ``rd_valid``, ``rd_data``, ``rd_double``
     - 1, 64, 1
     - out
     - corrected data word and its double-error flag, seven cycles after ``rd_en``. ``rd_data`` and ``rd_double`` are zero in every cycle without ``rd_valid``.
   * - ``scrub_step``
     - 1
     - in
     - pulse from the scrub scheduler, one word of every slot, registered on entry
   * - ``scrub_wrap``
     - 1
     - out
     - pulse, the walker finished a pass over all 24 slots
   * - ``err_single_count``, ``err_double_count``
     - 5, 5
     - out
     - errors reported in this cycle, 0 or 1 each
   * - ``err_double``, ``err_double_slot``, ``err_double_addr``
     - 1, 5, 9
     - out
     - pulse with the slot and word of a double error
   * - ``last_double_slot``, ``last_double_addr``
     - 5, 9
     - out
     - slot and word of the last double error, held
   * - ``mismatch``
     - 1
     - out
     - some triplicated register disagreed

Operation
---------

A write is decoded to its slot and goes straight into that slot's block RAMs. A read request made in the same cycle as the write, or later, returns the new word.

The bank registers every read request once. Each engine group keeps its own copy of the read address, loaded only when one of its slots is read, and every slot its own read enable, so the 48 block RAMs are driven from registers placed beside them. The slot number travels with the request. Two cycles later the two slots of each pair are selected into a register beside their block RAMs, the twelve pair registers are ORed into the decoder, and the decoder's result is registered once more and cleared when no traffic read ends.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle after ``rd_en``
   * - request, group address and slot enable registers
     - 1
   * - block RAM read and output register
     - 2 to 3
   * - pair select register
     - 4
   * - decoder, syndrome and correction
     - 5 to 6
   * - output register, ``rd_valid``
     - 7

The latency is ``READ_LATENCY`` in ``reorder_pkg``, and the stitcher imports it from there. The stitcher's merge ORs every piece into its accumulator, so ``rd_data`` must be zero without ``rd_valid``, and the output register is cleared for that reason.

Every single error is corrected on the way out, and the data bits of a word with a double error are passed on unchanged with ``rd_double``. The stitcher flags such a word in the frame trailer, because the chunk header has already gone.

Scrub
-----

The bank's walker visits word 0 to 511 of slot 0, then of slot 1, and so on to slot 23. It reads through the stitcher's port on cycles without ``rd_en`` and writes a corrected word back through the owning engine's port on a cycle without ``rb_we`` from that engine. Up to seven words are in flight, so the walker can use every free read cycle. The rules are those of the ECC RAM wrappers, and the protection primitives document gives them.

A ``scrub_step`` asks for 24 words, one word of every slot as when each slot had its own walker, so a pass is 512 steps. The step is registered in a one-bit delay line before it reaches the walker, so the walker's logic is not in series with the register bus in one cycle. Steps that the walker cannot serve yet are kept as credit, up to 86 steps. The register bus gives a step every 720 cycles (8 µs), so a pass takes 4.1 ms when the read port has room. A pass within the specification's 10 ms needs a step period of at most 900,000 / 512 = 1,757 cycles and one free read cycle per word.

We derive the free read cycles from the stitcher's output. The transmitter takes at most 87.5 M words/s (40 bits at 140 MHz), and ``core_clk`` has 90 M cycles/s, so in 10 ms (900,000 cycles) the stitcher writes at most 875,000 words plus the 1,040 that its output FIFO and the transmitter FIFO hold. A chunk of ``r`` payload reads gives at least ``r - 0.5`` output words and costs one cycle for its chunk header. With ``N`` chunks in the window the read cycles are therefore at most 900,000 - ``N`` and at most 876,040 + 0.5 ``N``, so at least 15,970 cycles are free whatever ``N`` is. A pass needs 12,288. In the last eight words of each slot the walker reads one word at a time, which costs nothing while free cycles are seven or more cycles apart.

``scrub_wrap`` pulses when the walker leaves slot 23.

Errors for the monitor
----------------------

One decoder serves the whole bank, so at most one error is reported per cycle: a traffic read's error two cycles after its result, or the walker's error in the cycle after its decision. ``err_single_count`` and ``err_double_count`` are 0 or 1, and ``err_double`` comes with its slot and word. The triplicated ``last_double_slot`` and ``last_double_addr`` keep the last one for the error log. A double error found by a read is reported here and flagged by the stitcher, and the same word is reported again at every later read and scrub pass until it is overwritten.

Reset
-----

A ``core_clk`` reset clears the request and output registers, the valid pipelines, the walker and the held error location, and the walk restarts at word 0 of slot 0. The RAM contents are kept, but every slot is written again before it is read, because the splitter and the engines are reset too. While ``rst`` is high the slots accept no write and return no read, and a request in the first cycle after the reset is served.

Protected state
---------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Protection
   * - last double error slot and word
     - 14
     - ``tmr_reg``, next value formed once from the vote
   * - scrub step
     - 1
     - ``tmr_reg`` delay line, voted
   * - walker: slot, word, owner, words in flight, step credit, decision flags
     - 41
     - ``tmr_reg``, next value formed once from the vote
   * - traffic and scrub valid pipelines
     - 7 and 6
     - ``tmr_reg`` delay lines, taps voted
   * - decoder valid pipeline
     - 2
     - ``tmr_reg`` inside ``secded_dec``
   * - slot words
     - 24 × 512 × 72
     - SECDED, scrubbed

The request, address, slot enable, tag, pair select and output registers and the write-back word are data path. An upset there gives one wrong read or one wrong count. An upset that changes the slot number of a scrub read makes the walker check another word. Only if that word holds a single error would its corrected value be written to the walker's word, which takes a second upset.

Verification
------------

``make -C tb/reorder test`` lints the RTL and runs one self-checking testbench. Random writes come from all six engines at once, some of them with two data bits flipped, and random reads check every result, ``rd_valid`` and ``rd_double`` at exactly seven cycles, and that ``rd_data`` is zero without ``rd_valid``. Single upsets are planted in the RAM of every slot in turn, double upsets in several slots, the scrub runs throughout, and a reset falls in mid-traffic with traffic again in the first cycle after it. After 60,000 cycles the traffic stops and the scrub runs two more passes. The test checks that doubles are reported only at the planted words, that singles are reported, that every planted single has been written back corrected, that the held double location is the last one reported and that the scrub finishes its passes. Its ``negative`` part plants four faults in copies of the RTL (the pair select, the slot write decode, the write-back enable and the double error log) and requires each to fail the testbench.

The bank itself is tested in ``tb/common``, as described in the protection primitives document.

Resources and timing
--------------------

The out-of-context figures are kept with the run records. The unit uses 2,441 LUTs by nextpnr's count against the requirements' budget of 2,400, 48 DP16KD and 1,567 flip-flops, and closes 120 MHz on two seeds. The read select of 24 words of 72 bits takes about 1,160 LUTs, the six write ports with their write-back multiplexers about 520, and the decoder about 210.
