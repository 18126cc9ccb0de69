SRAM controller
===============

Each SRAM channel has one ``sram_ctrl`` and one ``sram_pads``, both in ``sram_clk``. The
controller takes one request a cycle from a single valid/ready stream into a skid register
of two entries, turns each into one SRAM command, checks and corrects every word it reads,
walks the whole channel with a background scrub and fills the channel with valid codewords
after every reset of the SRAM domain. ``sram_pads`` holds the 72 bidirectional DQ buffers, which the top level places
next to the controller's pad-side ports.

The SRAM is a pipelined synchronous SRAM without bus turnaround cycles, 1M words of 72
bits. We use it as in the table below. These are assumed figures of the part, and the
data sheet of the part that is fitted must confirm them.

.. list-table:: Assumed SRAM behaviour
   :header-rows: 1

   * - Item
     - Assumption
   * - Address and controls
     - taken at rising edge *n* with ``ce_n`` and ``adv_ld_n`` low; ``adv_ld_n`` high (burst) is never used
   * - Read data
     - leave the output register at edge *n+1* and are taken by the controller at edge *n+2*
   * - Write data
     - taken at edge *n+2*
   * - Read after write
     - a read returns the last write in command order, also when the write data are taken at the same edge
   * - Output enable ``oe_n``
     - asynchronous; the device releases DQ by itself during write data cycles
   * - Clock to output, output hold, setup and hold, ``tCHZ``, ``tCLZ``
     - 3.0, 1.3, 1.4 and 0.4, 3.0 (maximum), 1.3 (minimum) ns

Ports
-----

.. list-table:: ``sram_ctrl #(TAG_W, FILL_WORDS)``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sram_clk``
     - in
     - 1
     - 150 MHz, PLL B ``CLKOP``
   * - ``sram_clk_out``
     - in
     - 1
     - 150 MHz, PLL B ``CLKOS`` lagging ``sram_clk`` by 202.5°, drives the clock pin only
   * - ``rst``
     - in
     - 1
     - SRAM domain reset, asserted asynchronously, released after an edge
   * - ``scrub_step``
     - in
     - 1
     - pulse, the walker takes one word
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake, ``req_ready`` from a register
   * - ``req_write``
     - in
     - 1
     - 1 for a write
   * - ``req_addr``
     - in
     - 20
     - word address
   * - ``req_code``
     - in
     - 72
     - codeword to write, encoded by the source
   * - ``req_tag``
     - in
     - ``TAG_W`` (4)
     - returned with the read
   * - ``rsp_valid``
     - out
     - 1
     - read response, no backpressure
   * - ``rsp_code``
     - out
     - 72
     - corrected codeword, or the word unchanged after a double error
   * - ``rsp_single``, ``rsp_double``
     - out
     - 1, 1
     - single error corrected, double error found
   * - ``rsp_tag``
     - out
     - ``TAG_W``
     - tag of the request
   * - ``fill_busy``
     - out
     - 1
     - high from the reset until the last fill write is issued
   * - ``err_single``, ``err_double``
     - out
     - 1, 1
     - pulse, an error was found by a read or by the scrub
   * - ``err_scrub``
     - out
     - 1
     - with the pulse, the scrub found it
   * - ``err_addr``
     - out
     - 20
     - with the pulse, word address
   * - ``count_clear``
     - in
     - 1
     - clears both counters
   * - ``single_count``, ``double_count``
     - out
     - 16, 16
     - errors found, saturating
   * - ``double_addr``
     - out
     - 20
     - address of the last double error
   * - ``scrub_wrap``
     - out
     - 1
     - pulse, the walker finished a pass
   * - ``mismatch``
     - out
     - 1
     - some triplicated register disagreed
   * - ``pad_addr``, ``pad_clk``, ``pad_we_n``, ``pad_adv_ld_n``, ``pad_ce_n``, ``pad_oe_n``
     - out
     - 20, 1, 1, 1, 1, 1
     - to the ``{p}_addr``, ``{p}_clk``, ``{p}_we_n``, ``{p}_adv_ld_n``, ``{p}_ce_n`` and ``{p}_oe_n`` pins
   * - ``pad_dq_o``, ``pad_dq_t``, ``pad_dq_i``
     - out, out, in
     - 72 each
     - to ``sram_pads``; ``pad_dq_t`` high releases a pad

``sram_pads`` has ``dq`` (inout, to the ``{p}_dq`` pins), ``dq_o``, ``dq_t`` and ``dq_i``.
The clock feedback pin ``{p}_clk_fb`` is not used by the controller. The top level keeps
the port on its pin with no load.

Normal operation
----------------

A request is taken on a rising edge with ``req_valid`` and ``req_ready`` both high, into a
skid register of two entries at the port. Requests issue from the head of the skid, one a
cycle and in the order they were taken, and each one becomes one SRAM command, so reads and
writes to one address take effect in the order they were taken.

``req_ready`` is a register output. In every cycle it depends only on the controller's
state at the edge that began the cycle, and never on ``req_valid``, ``req_write``,
``req_addr``, ``req_code`` or ``req_tag`` in that cycle, so the requester may make its
request depend on ``req_ready``. It is high while the port is open and the skid has room,
and low during reset and fill and while both entries are full.

The head issues in the cycle after it was taken at the earliest. It waits while the scrub
holds a slot, and a read at the head waits in the cycle right after any write command. The
last rule keeps the SRAM from driving read data while write data still leave the pads (1.8
ns of overlap with the figures above). A run of writes or a run of reads with no scrub or
fill in between goes through at one request a cycle with one entry in use and ``req_ready``
high throughout. When the head waits, the second entry takes the request of that cycle and
``req_ready`` is low from the next cycle until the head issues.

A read returns its response in the 8th cycle after it issued, with ``rsp_valid`` high for
one cycle. A read taken into an empty skid issues in the next cycle, so the read latency is
9 cycles from the cycle in which it was taken to ``rsp_valid``. A read that waits in the
skid comes later by the cycles it waited. Responses come in request order and at most one a
cycle, and the requester must be able to take one every cycle. ``rsp_tag`` carries
``req_tag``. Writes have no response.

The 9 cycles are the skid entry, the command register, the address pin register, two
cycles of the SRAM, the input register, one register that spans the die to the decoder, and
the two stages of ``secded_dec``.

Every request passes through the skid, also when it is empty. A bypass from the port to
the command register would keep the latency at 8 with ``req_ready`` still registered, but it
would bring ``req_valid``, ``req_write`` and ``req_addr`` back into the arbitration, the
scrub's hit compare and the command register in the cycle they arrive. That is the
single-cycle path from the frame writer and the chunk reader across the die that the skid
is there to cut, so we take the extra cycle.

Efficiency
~~~~~~~~~~

A write costs one cycle, a read one cycle, and a read that follows a write one more. The
scrub takes one cycle for each step, every 240 cycles, and one more for a write-back.

- The frame writer's pattern (only writes) loses the scrub read and the gap ahead of it,
  2 cycles in 240, so 99.2% is left.
- The chunk reader's pattern (only reads) loses 1 cycle in 240, 99.6%.
- Alternating writes and reads lose one cycle in two.

The requirements assume 70% efficiency. The measured figures are in the verification
section.

Pin interface
-------------

Address, controls, write data, the DQ enables and the read data all use the registers in
the I/O cells, all clocked by ``sram_clk``. An ECP5 I/O cell has one clock and one
set/reset for its input, output and tristate registers, so the read data of a DQ pin must
be captured by the clock that launches its write data. nextpnr refuses to pack a DQ cell
with two clocks. Neither capture scheme of the I/O timing note (a third PLL phase, or the
clock feedback pin) can therefore use the input registers while the write data leave from
the output registers. A capture register in the fabric would add an unbudgeted routing
delay to each of the 72 bits.

We therefore capture in ``sram_clk`` and move ``sram_clk_out`` to balance the write and
read windows. With the figures and formulas of the I/O timing note (SRAM interface), and
φ the phase of ``sram_clk_out`` against ``sram_clk``:

- write setup slack 3.49 + φ, hold slack −1.64 − φ, less 0.1 ns for data in another bank,
- read data at the input register at most 8.59 + φ ns after the edge whose shifted copy
  clocks them out, held until at least 11.81 + φ ns, taken one period later with 0.317 +
  0.3 ns setup and 0.258 + 0.2 ns hold.

.. list-table::
   :header-rows: 1

   * - φ
     - Write setup (ns)
     - Write hold (ns)
     - Read setup (ns)
     - Read hold (ns)
   * - −135° (−2.50 ns)
     - 0.89
     - 0.76
     - −0.04
     - 2.18
   * - −146.25° (−2.71 ns)
     - 0.68
     - 0.97
     - 0.17
     - 1.97
   * - −157.5° (−2.92 ns)
     - 0.47
     - 1.18
     - 0.38
     - 1.77
   * - −168.75° (−3.13 ns)
     - 0.27
     - 1.39
     - 0.59
     - 1.56

We take −157.5°, a lag of 202.5°, which leaves at least 0.38 ns on every side. With
``CLKOS_DIV`` 4 a VCO cycle is 90°, so the setting is two coarse steps and two fine steps
of one eighth. The smallest slack is less than the 0.8 to 1.1 ns that the two schemes of
the I/O timing note would give, and it rests on the assumed fast-corner factor of 0.6.

The clock pin is driven by an ODDRX1F (1, then 0) on ``sram_clk_out``. It runs through
resets. The DQ enables are registered per pin, and the enable register of each group of
nine pins is triplicated and voted so that one upset cannot release or drive more than
one pin. Address, control and DQ register outputs are single flops at the pads.

Scrub
-----

The walker reads one word for each pulse of ``scrub_step``, from word 0 up, and wraps
after word 1,048,575. The register bus gives a step every 1.6 µs (240 cycles), so a pass
takes 1,048,576 × 240 = 251,658,240 cycles, 1.68 s at 150 MHz, against the 2 s limit.

The walker's read takes a cycle in which the skid holds no request. If it has waited 32
cycles it holds the head of the skid for one cycle and takes that one, or for two cycles
when its read would follow a write. The read goes through the same pipeline as a traffic
read, and the walker acts on the result.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Action
   * - 0
     - read issue
     - command register, only in a free or forced slot
   * - 1 to 5
     - read
     - address pins, two SRAM cycles, input register, register across the die
   * - 6
     - syndrome
     - syndrome and error class registered
   * - 7
     - correction
     - corrected word registered, result counted and decided
   * - 8 and later
     - write-back
     - corrected word written when a slot is free, only after a single error

The read issue and the write-back are the only stages that stall, and there is no
bypass. These are the stages of the scrub pipeline in the scrub protocol (Frame slot,
dispatch and scrub protocols, section Scrub pipeline) with the SRAM's longer read, and
its rules apply:

- only a word with a single error is written back, a double error is counted and logged,
- every traffic write issued after the walker's read is compared with the walker's word
  until the write-back is issued, including the cycles the write-back waits, and a match
  cancels the write-back,
- the result is counted in the correction stage, whatever happens to the write-back.

The protocol drops a result only when a traffic write and the walker's read meet in one
cycle. The SRAM takes one command a cycle, so that never happens here and no result is
dropped. The walker sees issued commands one cycle late, from registers, and its word
moves only on the way to idle, where traffic writes do not matter, so the order of the
compare is kept.

With ``c`` the cycle in which the walker's read issues on an idle port and ``c + d`` the
cycle in which a traffic write to the same word is taken at the port, a single error in
the word and the port otherwise idle:

.. list-table::
   :header-rows: 1

   * - ``d``
     - Outcome
   * - −1 or less
     - the read sees the new word, clean
   * - 0 to 8
     - the single error is counted, the write-back is cancelled
   * - 9 or more
     - the single error is counted and the write-back precedes the traffic write

The write issues one cycle after it is taken, so these are the bounds of the command order
(0 or less, 1 to 9, 10 or more) moved by the skid's cycle. A write taken in the cycle
before the read would issue goes first, and the read follows it after the gap.

The scrub holds the head of the skid for at most two cycles in a row, and for at most two
cycles per read of the walker and two per write-back (the write-back and the gap before a
following read). Under full load the port refuses traffic for as many cycles as the head
is held. In a rare case the force flag outlives a grant by one cycle and holds the head one
more. A word takes less than 80 cycles even under full load, so no step is lost. A
step that comes while the walker is busy is kept, and a further one merges with it.

The protocol's limits hold here too. An upset that lands in a word between its read and
its write-back is overwritten and never counted, a double error is found and logged again
on every pass until traffic overwrites the word, and a single error read by traffic before
the walker reaches it is counted by both.

Fill
----

After the reset, ``fill_busy`` is high and the controller writes the zero codeword (all
72 bits 0, a valid codeword) into words 0 to 1,048,575, one a cycle. The port refuses
every request and the walker ignores its steps until the last fill write has been issued.
The fill takes 1,048,576 cycles, 6.99 ms. The first request is taken in the cycle after
``fill_busy`` falls and issues in the next one, a read too, because by then the last fill
write is two cycles old.

The parameter ``FILL_WORDS`` shortens the fill. It is for simulation only, and elaboration
fails unless it is 1,048,576 or ``SIMULATION`` is defined. Only the four-state testbench
uses it, with a fill of 256 words. The full-size testbench and every other use keep the
full fill.

Errors
------

Every word read is checked by ``secded_dec``, syndrome in the first stage and correction
in the second, one register after the I/O registers. A single error is corrected and the
whole codeword is passed on, a double error passes the word unchanged.

Errors found by traffic reads and by the scrub are reported the same way.

.. list-table::
   :header-rows: 1

   * - Event
     - Report
   * - traffic read with an error
     - ``rsp_single`` or ``rsp_double`` with the response, ``err_*`` and ``err_addr`` one cycle later
   * - scrub read with an error
     - ``err_*`` with ``err_scrub`` and ``err_addr``, 9 cycles after the read was taken
   * - any error
     - ``single_count`` or ``double_count`` one cycle after the pulse
   * - double error
     - ``double_addr`` one cycle after the pulse

The counters stop at 65,535. ``count_clear`` and a reset of the SRAM domain clear both
counters and the log.

Resets
------

A reset of the SRAM domain acts on the controller at once:

- ``req_ready`` and ``rsp_valid`` are low, the port refuses every transfer,
- requests held in the skid are dropped, reads in flight are never answered, and writes
  already issued may or may not reach the SRAM,
- ``pad_ce_n``, ``pad_we_n`` and ``pad_oe_n`` go high, ``pad_adv_ld_n`` low and every DQ pad is
  released, asynchronously,
- the clock pin keeps running, so the SRAM registers the deselect.

The walker, counters and log restart from zero and the fill runs when the reset ends. An
asynchronous change of the pins can be taken by the SRAM as a partly changed command, and
the SRAM finishes a write whose address it took before the reset with whatever is on the
released bus. Both can leave a bad word anywhere, and the fill overwrites every word before
the port opens, so no such word is ever read or scrubbed.

Protected state
---------------

Every register below is triplicated with ``tmr_reg`` in slices of at most four bits, and
each copy computes its next value from its own vote. Copy 0 drives the outputs, and the
select of the write data has a vote of its own. The 72-bit codeword registers (the two skid
entries, request, write-back, write pipeline, captured and decoded words) and the address
pipeline of the error log are data path and not triplicated.

The skid keeps its two codewords in two fixed code slots, and each entry names its slot.
A slot that no entry holds loads ``req_code`` on every edge, taken or not, and the head's
slot is copied into the request register on every edge, so the command that issues it
finds its codeword there one cycle later. The slot enables come from registered busy
flags, which keeps the 144 codeword bits off the issue decision.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Content
   * - ``issue.skid``
     - 5 + 2 × (22 + ``TAG_W``)
     - port ready, busy flags of the two code slots, valid of each entry, and code slot, write, tag and address of each entry
   * - ``issue.fill``
     - 23
     - busy, last word, carry, fill address
   * - ``issue.scrub``
     - 14
     - walker phase (one-hot), step, pending step, write-back cancelled, traffic write to the walker's word (two halves), force, moved on, port open, write-back word taken, lower address half full
   * - ``issue.address``
     - 20
     - walker address
   * - ``issue.waited``
     - 6
     - cycles waited for a slot
   * - ``issue.last_write``
     - 1
     - last command was a write
   * - ``issue.command``
     - 28
     - command register: select, write, traffic, scrub, tag, address
   * - ``write_1``, ``tristate_2``
     - 1, 8
     - write pipeline, DQ enable per group of nine
   * - ``read_pipe``
     - 42
     - seven stages of traffic read, scrub read and tag
   * - ``flags``
     - 3
     - error pulses
   * - ``single_total``, ``double_total``
     - 17, 17
     - counters with their saturated flag
   * - ``double_log``
     - 20
     - last double error address
   * - ``decoder`` (``secded_dec``)
     - 2
     - valid bits of the syndrome and correction stages

Resources and timing
--------------------

Out of context at 200 MHz (``--placer static``, ``TAG_W`` 4), the controller uses 2,626
LUTs, 1,915 flip-flops and no block RAM, of which the skid takes 476 LUTs and 330
flip-flops. The routed maximum frequency on seeds 1 to 3 is 220.5, 217.1 and 204.3 MHz,
against 216.2, 217.0 and 219.1 MHz before the skid. The worst paths are the walker's
result decision and the mismatch tree, as before. The hit compare from the head was first
mapped as a chain of four LUTs and missed 200 MHz on two seeds, so its pairs of address
bits are kept.

With ``TAG_W`` 1, as in the image, Yosys counts 2,393 LUT positions (LUT4 and two per
CCU2C) against 1,949 before the skid. Two controllers then come to about 4,700 of the
4,800 in the budget.

Placed on channel A's pins behind a stub, with every I/O register packed into its I/O
cell, ``sram_clk`` routed at 182.6 MHz before the skid. That run and its record in
``runs/ooc/sram`` have not been repeated with the skid. The controller's only queue is the
skid, in registers, because the response has a fixed latency from the command and the
requester takes it, so the four block RAMs of the budget are not used.

Verification
------------

``make -C tb/sram test`` runs the lint, a check that a shortened fill does not elaborate
outside simulation, the full-size testbench under Verilator and the four-state testbench
under Icarus, in about 7 minutes. ``make -C tb/sram pass`` runs one whole scrub pass with a
step every 12 cycles and is not part of CI.

The SRAM model (``tb/sram/sram_model.sv``) stores written words sparsely (densely under
Icarus, which has no associative arrays). It returns X, or random bits in a two-state
simulator, for words never written and for bits written from a released bus. A two-state
simulator cannot see a released bus, so the testbench connects the model's ``driven``
input to the inverted ``pad_dq_t``. The model times its read data with two figures, valid
8.59 ns and held 5.14 ns after its clock pin edge, which include the board and the FPGA
buffers. It also keeps a trace of accesses, takes bit flips for fault injection and
counts reads that follow a write with no idle cycle.

.. list-table:: ``sram_model #(NAME)``
   :header-rows: 1

   * - Item
     - Use
   * - ``clk``, ``addr``, ``we_n``, ``adv_ld_n``, ``ce_n``, ``oe_n``, ``dq``
     - the channel's pins
   * - ``driven``
     - 1 where the controller drives DQ, read only with ``USE_DRIVEN`` (two-state simulators)
   * - ``READ_VALID_NS``, ``READ_HOLD_NS``
     - read data timing, also ``+<NAME>_read_valid_ns=`` and ``+<NAME>_read_hold_ns=``
   * - ``UNKNOWN``
     - 1 for X, 2 for random bits, 0 for the simulator's own choice, also ``+<NAME>_random_unknown``
   * - ``peek``, ``poke``, ``flip``, ``is_poisoned``, ``clear``
     - read, write, invert one bit of, and check a stored word, forget every word
   * - ``trace_keep``, ``next_access``, ``+<NAME>_trace=<file>``
     - keep the accesses and take them in order, or write them to a file
   * - ``turnaround_count``, ``protocol_count``, ``undriven_count``
     - reads right after a write, unknown or burst controls, writes from a released bus

.. list-table:: Full-size testbench (Verilator, fill of 1M words)
   :header-rows: 1

   * - Test
     - Result
   * - fill after reset, read held from the first cycle
     - 1,048,576 cycles (6.99 ms), every word zero, read taken in the cycle after the fill
   * - random traffic, 100,000 requests, 85% offered, windows of 64 words
     - every response checked against the reference and the SRAM, 8 cycles after its
       command and 9 to 12 after it was taken, and every cycle that a request waited at
       the head of the skid explained by a scrub or fill command, the gap after a write or
       the late force flag
   * - 8 single and 4 double errors injected, then read
     - corrected or passed, flagged, counted, last double address logged
   * - single and double error ahead of the walker
     - single written back, double reported and logged, no write-back
   * - traffic write taken at ``d`` = −2 to 12
     - outcomes as in the scrub table, no write-back after a traffic write
   * - frame writer pattern, 4 links, 524,288 words, bursts of 8, a step every 240 cycles
     - 99.17%, at most 2 refusals in a row and 2 per scrub read
   * - chunk reader pattern, 1,024 chunks of 512 words
     - 99.58%, at most 1 refusal in a row
   * - reset in random traffic, random length and phase
     - port closed, bus released, no response after the reset, every word refilled
   * - reset 18.0, 21.0 and 27.7 ns after a write was taken
     - SRAM writes a released bus, fill repairs the word, no double error later
   * - whole scrub pass, a step every 12 cycles (``make pass``)
     - 1,048,576 words in 12,582,911 cycles, every word read exactly once

The four-state run (Icarus, fill of 256 words) checks that no port or pin control is ever
X after the reset, that unwritten words read as X and that a write from a released bus
stores X until the fill.

Not covered
-----------

- Board and part figures are assumed, and the 0.38 ns read setup slack depends on them.
- Only channel A's pins have been placed, and not with the floorplan's sub-boxes.
- Contention at the pads is checked only as the command rule in the model, not as an
  electrical overlap.
- The scrub pass at 240 cycles a word is derived, and checked only from the spacing of the
  walker's reads under load.
- Upsets of the triplicated registers are not injected by this testbench.
- The whole design has not been placed and routed with the skid, so the gain on the path
  from the frame writer and the chunk reader through the port is not measured.
