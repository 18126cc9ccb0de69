Protection primitives
=====================

Every unit builds its protected state from the modules in ``rtl/common/``. A register, state machine, pointer or descriptor queue is held in three copies, and each copy computes its next state from its own voter of all three, so an upset in one copy is repaired on the next clock edge. Every RAM word is a (72,64) codeword as defined in the SECDED section of the data formats document. Each RAM wrapper corrects single errors on every read and has its own scrub walker. The reorder buffer's 24 slots form one wrapper, ``ecc_ram_bank``, with one decoder and one walker.

Interface changes
-----------------

The port lists first published for these modules changed in the following ways. Units written against the first headers must follow them.

- Triplicated values are packed ``[2:0][W-1:0]``, not ``[0:2][W-1:0]``, because Verilator ``-Wall`` warns on every ascending range. Index ``i`` is still copy ``i``, so a concatenation lists copy 2 first.
- ``ecc_ram_dc`` has two more ports in the write clock domain: ``wb_inhibit`` (in) and ``scrub_addr`` (out). Errors found by the scrub come out on ``err_single``, ``err_double`` and ``err_addr`` in ``wclk``. Errors found by traffic reads come out on ``rd_err_single``, ``rd_err_double`` and ``rd_err_addr`` in ``rclk``. One set of pulses cannot serve two clocks.
- ``ecc_fifo_dc`` splits its error pulses the same way.
- ``secded_dec`` has a ``mismatch`` output for its triplicated valid pipeline.
- The joint flush of the dual-clock queues drains the queue instead of clearing both pointers. The reason is given under Dual-clock queues.
- Every synthesis run must read the sources with ``read_slang --best-effort-hierarchy``. Otherwise the three copies are merged (see Keeping three copies).
- The RAM wrappers instantiate DP16KD directly, because inferred block RAM has no output register and its 4.3 ns clock-to-output alone misses 200 MHz. Synthesis reads ``rtl/common/dp16kd_blackbox.sv``, which declares the cell only when ``SYNTHESIS`` is defined, as ``read_slang`` does. Simulation must add ``tb/common/models/DP16KD.sv``.
- ``tmr_reg``, ``tmr_reg_tap`` and ``tmr_reg_copy`` take a parameter ``VOTE``, 1 by default. The ports are unchanged. See Delay lines and shared next state.
- ``ecc_ram_bank`` is new. A unit that reads it with an explicit file list must add ``rtl/common/ecc_ram_bank.sv``.
- ``reset_sync`` has a third output, ``chains``, with the raw chain ends. ``reset_tap`` and ``reset_tap_copy`` are new, and a unit that reads the library with an explicit file list must add both files.

Conventions
-----------

- Every register has an asynchronous active-high reset ``rst`` that is asserted asynchronously and released synchronously by ``reset_sync``, and that reaches its unit through a ``reset_tap``. The exceptions are listed under Dual-clock queues.
- Error outputs are one-cycle pulses in the clock domain given in the tables. ``mismatch`` pulses once for each cycle in which the copies of a protected register differ, and the register bus counts them per unit.
- While its domain is in reset, a port accepts no transfer and drives no valid.
- Configuration starts every flip-flop at its set or reset value, or at zero where it has neither, and every block RAM word at zero. Yosys keeps an initial value as that configured value. The all-zero word is a valid codeword, so scrubbing unwritten words reports nothing.
- A register whose value counts before its own reset has acted carries its reset value as an initial value, so a simulation from any power-up state behaves as the configured device. These are the copies of ``tmr_reg_copy``, the reset chains and taps (asserted), the synchronizer stages, the compare flag of ``tmr_reg_tap`` and the queue storage copies. In simulation, the other registers of a domain whose clock first runs after the power-up reset (``tx_clk``, each ``link_clk``) take their reset values only at that clock's first edge, so a never-reset register there takes no event while its domain is in reset.

SECDED
------

``secded_pkg`` holds the code once for the RTL and the testbenches.

.. list-table::
   :header-rows: 1

   * - Function
     - Returns
   * - ``secded_position(i)``
     - Hamming position ``pos(i)`` of data bit ``i``
   * - ``secded_check(data)``
     - check bits ``h[6:0]``
   * - ``secded_encode(data)``
     - the 72-bit codeword
   * - ``secded_syndrome(code)``
     - ``{p, s[6:0]}``
   * - ``secded_flip_mask(syndrome)``
     - the codeword bit a single error points at, or zero
   * - ``secded_correct(code)``
     - ``secded_result_t`` with ``single_error``, ``double_error`` and the corrected ``code``

``secded_enc`` is combinational. ``secded_dec #(TAG_W)`` has exactly two registered stages. The first registers the received word and its syndrome, the second the corrected word and the flags, so ``out_valid`` follows ``in_valid`` by two cycles. ``in_tag`` travels alongside unchanged. A syndrome with ``p = 1`` and ``s <= 71`` names a real bit and is corrected, and every other non-zero syndrome is a double error.

.. list-table:: ``secded_dec`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     -
   * - ``in_valid``, ``in_code``, ``in_tag``
     - in
     - 1, 72, ``TAG_W``
     - received codeword and side information
   * - ``out_valid``, ``out_code``, ``out_tag``
     - out
     - 1, 72, ``TAG_W``
     - corrected codeword, or the received word for a double error
   * - ``out_single``, ``out_double``
     - out
     - 1
     - flags, low when ``out_valid`` is low
   * - ``mismatch``
     - out
     - 1
     - the triplicated valid bits disagreed

TMR
---

``tmr_reg #(W, RESET_VALUE, VOTE)`` holds three copies. Copy ``i`` lives in the instance ``tmr_copy<i>`` of ``tmr_reg_copy``, which contains its flip-flops and its own voter. ``q[i]`` is the voted value seen by copy ``i``, and ``d[i]`` must be computed from ``q[i]`` only. With ``VOTE`` 0 the voter is left out and ``q[i]`` is copy ``i``'s own value. ``tmr_reg_tap`` is the same register with the raw copies on an extra port ``stored``, which a clock crossing must use because a voter output can glitch.

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
   * - ``tmr_vote #(W)``
     - ``a``, ``b``, ``c`` in, ``y`` out, bitwise majority
   * - ``tmr_reg #(W, RESET_VALUE, VOTE)``
     - ``clk``, ``rst``, ``d[2:0][W-1:0]`` in, ``q[2:0][W-1:0]`` out, ``mismatch`` out (registered)
   * - ``tmr_reg_tap #(W, RESET_VALUE, VOTE)``
     - as ``tmr_reg`` plus ``stored[2:0][W-1:0]`` out
   * - ``tmr_counter #(W)``
     - ``clk``, ``rst``, ``clear``, ``enable`` in, ``count[W-1:0]``, ``mismatch`` out. The count wraps to zero after its top value, and ``clear`` wins over ``enable``.
   * - ``sync_bit #(W, STAGES, RESET_VALUE)``
     - ``clk``, ``rst``, ``d`` (asynchronous), ``q``. Tie ``rst`` low where a local reset must not show a false value.
   * - ``reset_sync #(STAGES)``
     - ``clk``, ``rst_in`` (asynchronous), ``rst_out``, ``chains[2:0]`` out (the raw chain ends)
   * - ``reset_tap #(STAGES)``
     - ``clk``, ``rst_request`` (asynchronous, the request of the domain's ``reset_sync``), ``chains[2:0]`` (that synchronizer's chain ends), ``rst`` out

Writing a protected state machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tmr_counter`` is the pattern. The next-state logic is a module written once (``tmr_counter_next``) and instantiated three times as ``tmr_logic0`` to ``tmr_logic2``, each fed by its own copy's voted view. The state is one ``tmr_reg``, and the outputs are taken from copy 0's view.

.. code-block:: systemverilog

   logic [2:0][W-1:0] current, next;

   tmr_counter_next #(.W(W)) tmr_logic0 (.clear, .enable, .current(current[0]), .next(next[0]));
   tmr_counter_next #(.W(W)) tmr_logic1 (.clear, .enable, .current(current[1]), .next(next[1]));
   tmr_counter_next #(.W(W)) tmr_logic2 (.clear, .enable, .current(current[2]), .next(next[2]));

   tmr_reg #(.W(W)) state (.clk, .rst, .d(next), .q(current), .mismatch);

A ``for`` generate loop over the copies works as well, and the queues use one. What keeps the three logic copies apart is that their inputs come from three separate voters, so synthesis sees three different cones. The voters and registers themselves are kept apart by hierarchy, as below. A value that several copies share, such as a handshake input, may feed all three.

Keeping three copies
~~~~~~~~~~~~~~~~~~~~

We tried the following with Yosys 0.69 and ``synth_ecp5 -nowidelut`` on a 4-bit ``tmr_reg`` whose three copies are fed the same next value, which is the hardest case.

.. list-table::
   :header-rows: 1

   * - Variant
     - Flip-flops left (of 12)
   * - ``read_slang`` as is, ``(* keep_hierarchy *)`` on ``tmr_reg_copy``
     - 1
   * - ``(* keep *)`` on the register variable
     - 1
   * - ``(* keep *)`` on the ``always_ff`` block
     - 4
   * - ``read_slang --keep-hierarchy`` or ``--best-effort-hierarchy``, ``(* keep_hierarchy *)`` on ``tmr_reg_copy``
     - 12, and three voters

``read_slang`` flattens the design while reading unless told to keep the hierarchy, so a ``keep_hierarchy`` attribute has nothing left to act on and ``opt_merge`` and ABC merge the copies. With ``--best-effort-hierarchy``, ``synth_ecp5`` flattens everything except the modules marked ``keep_hierarchy`` (``tmr_reg_copy``, ``reset_sync_chain``, ``reset_tap_copy``, ``input_sync_copy`` and ``tx_input_copy``). The same holds with ``-abc9``. nextpnr-ecp5 accepts the hierarchical JSON and flattens it on reading. Every netlist check in ``make -C tb/common synth`` passes with these settings.

Naming convention
~~~~~~~~~~~~~~~~~

Every flip-flop of a protected copy sits under an instance named ``tmr_copy0``, ``tmr_copy1`` or ``tmr_copy2``. The path before that instance names the protected register. A script finds the copies with

``^(?P<group>.*)\.tmr_copy(?P<copy>[012])\.``

on the flip-flop's full instance path. In the Yosys JSON the path is the chain of instance names down the kept hierarchy plus the cell name (``state.core.tmr_copy1`` then ``stored_TRELLIS_FF_Q_3``). In the placed JSON written by nextpnr it is the cell name itself (``state.core.tmr_copy1.stored_TRELLIS_FF_Q_3``). The voter LUTs of a ``tmr_reg_copy`` carry the same prefix, so a floorplan can place each voter with its own copy.

.. list-table:: Instances that carry the copy names
   :header-rows: 1

   * - Module
     - Instance
     - Contents
   * - ``tmr_reg``, ``tmr_reg_tap``
     - ``tmr_copy<i>`` of ``tmr_reg_copy``
     - register copy and its voter
   * - ``tmr_sync``
     - ``tmr_copy<i>`` of ``sync_bit``
     - synchronizer of source copy ``i``
   * - ``tmr_fifo``, ``tmr_cdc_fifo``
     - ``tmr_copy<i>`` of ``queue_storage``
     - storage copy
   * - ``reset_sync``
     - ``tmr_copy<i>`` of ``reset_sync_chain``
     - synchronizer chain
   * - ``reset_tap``
     - ``tmr_copy<i>`` of ``reset_tap_copy``
     - shift register and its vote of the chains

``scripts/check_tmr_netlist.py`` compares a synthesized or placed netlist with the elaborated design (``read_slang``, ``proc``, ``flatten``). It fails unless every group has exactly as many flip-flops in each copy as the elaborated design, and it fails when a flip-flop named by one copy also drives another copy's names, when a file cannot be read, or when a cell count given with ``--expect-cells`` differs.

Delay lines and shared next state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two patterns save the voters and logic copies where they buy nothing.

- A register whose next value never depends on its own value, such as a valid pipeline, a level recomputed from two pointers or a synchronized pointer converted to binary, is a delay line. It is built as ``tmr_reg`` with ``VOTE`` 0, and ``q[i]`` is then copy ``i``'s own stored value. An upset lives in one copy until the line recomputes it, and it is outvoted where that copy's logic meets a voted register or where the line's output is voted. Every output of such a line that leaves the copies goes through one ``tmr_vote``.
- Where three copies of the next-state logic would cost more than the register itself, the next value is formed once from one vote of the three copies and loaded into all of them (``VOTE`` 0 and one ``tmr_vote``). An upset in any one copy is outvoted on the next cycle, as the specification asks. A transient in that single logic cone is not covered, as for the stitcher's CRC register.

.. list-table:: Where the patterns are used
   :header-rows: 1

   * - Module
     - Register
     - Pattern
   * - ``cdc_fifo_ctrl``
     - converted pointers, levels, last-cycle flags, registered ready and valid
     - delay line, outputs voted
   * - ``cdc_fifo_ctrl``
     - write-side Gray pointer
     - delay line of the binary pointer's next value, raw copies cross
   * - ``ecc_fifo_dc``
     - scrub grant
     - delay line of the synchronized request, raw copies cross
   * - ``ecc_ram_1c``, ``ecc_ram_dc``
     - valid pipelines
     - delay line, taps voted
   * - ``ecc_fifo_dc``
     - scrub guard
     - delay line, output voted
   * - ``ecc_fifo_dc``
     - high-water mark
     - next value from one vote
   * - ``ecc_ram_bank``
     - valid pipelines
     - delay line, taps voted
   * - ``ecc_ram_bank``
     - scrub walker
     - next value from one vote
   * - ``link_rx``, ``link_ring``, ``link_counter``
     - receiver control, ring write pointer, lock-loss and framing-error counters
     - next value from one vote
   * - ``acq_ctrl``
     - acquisition state, held calibration, cut counter
     - next value from one vote
   * - ``frame_writer``, ``chunk_reader``, ``splitter``
     - state, frame numbers, expected number, frames held through a core reset, record RAM request
     - next value from one vote
   * - ``stitcher``
     - sequencer, completion flags, table write request, frame flags, CRC, FIFO pointers
     - next value from one vote
   * - ``reg_bus``, ``reg_store``, ``spi_target``, ``scrub_scheduler``
     - core-domain registers
     - next value from one vote
   * - ``tx_status``, ``tx_framer``
     - pulses, previous samples, frame accounting
     - next value from one vote

A register built with the next value from one vote keeps three stored copies in their own bands, so an upset in any one copy is outvoted on the next edge. A transient in its single voter or logic cone at a clock edge is not masked. The units above use it because their next-state logic is several times larger than the register. A counter whose next value comes from one adder is the exception. The packer puts the carry chain in one slice with the flip-flops of whichever copy it meets first, bit by bit, so the copies of one counter end up in one band. The transmitter's status counters therefore form their next value in each copy from its own vote.

What is not triplicated
~~~~~~~~~~~~~~~~~~~~~~~

- Codewords in flight (RAM output registers, decoder stages, the scrub write-back word, the prefetch buffer of ``ecc_fifo_dc``, the pair select and output registers of ``ecc_ram_bank``). They carry their own code, and every reader corrects them again.
- The read request of ``ecc_ram_bank``: group address, slot enable and slot number registers. An upset gives one wrong read. During a scrub read it makes the walker check another word, which can harm the walker's word only if that other word already holds a single error.
- The syndrome register of ``secded_dec``. An upset there flips one bit of the word passing through, which leaves a single error for the next reader, and it reports a false single error.
- Side information: ``in_tag`` of the decoder, error addresses and the ``single`` and ``double`` flags stored with a prefetched word.
- Monitor outputs: ``mismatch`` and the error pulses. An upset costs one false count.

Clock crossings and resets
--------------------------

``sync_bit`` carries ``async_reg`` and ``keep`` on its stages, and its stages are named ``sync_stage``, so a constraint script can find every first stage. ``reset_sync`` holds three chains of ``STAGES`` flip-flops that are set asynchronously by ``rst_in`` and shift in zeros. The output is the vote of the three chain ends, so an upset in one chain never asserts the domain reset. The chains may release one cycle apart after metastability, and the voted output then follows the second chain. It changes only just after a clock edge, and a two-of-three majority with one input changing is glitch-free.

The chain ends also leave ``reset_sync`` raw on ``chains``, for the ``reset_tap`` of every unit in the domain. A tap holds three shift registers of ``STAGES`` flip-flops. Each copy is set asynchronously by ``rst_request``, the same request the synchronizer takes, and shifts in its own vote of the three chains on every edge. ``rst`` is the vote of the three last stages, so it asserts with the request and releases exactly ``STAGES`` cycles after the second chain, on the same edge in every tap of the domain. An upset in one tap flip-flop changes one copy only and never reaches ``rst``. An upset in one chain is outvoted at the input of every copy while the chains agree. In the one cycle in which they disagree after metastability it moves the vote itself, and every tap of the domain releases one cycle earlier or later, together.

The vote at each copy's input is needed because the chains may release a cycle apart after metastability. With chain ``i`` alone shifted into copy ``i``, the copies would disagree for that cycle, and an upset in a tap flip-flop within it would move ``rst`` by a cycle. Each copy keeps its own voter, so a transient in one of them is outvoted as well. Each copy sits in its own kept hierarchy, because the three copies of a tap and the taps of a domain have identical inputs and synthesis would otherwise merge them. The clock and reset plan describes where the taps sit and bounds the request's skew against the chains (B5).

Dual-clock queues
-----------------

``tmr_cdc_fifo`` and ``ecc_fifo_dc`` share ``cdc_fifo_ctrl``. Both pointers are triplicated in binary and in Gray code. The writer's Gray copies are the Gray code of each binary copy's next value, so they are delay lines with no voter. The reader's Gray copies keep their own voters, because the extra LUT level after the increment took the 512-word FIFO's read side from 213.5 to 187.3 MHz. The three raw Gray copies of each side, with that side's flush flags, are synchronized separately by ``tmr_sync`` and voted once before any copy of the receiving side uses them. Because every copy of the receiving side sees the one voted value, capture timing never makes the copies disagree. Synchronizer stages are not part of ``mismatch``.

Joint flush
~~~~~~~~~~~

A reset of either side flushes the queue, and neither side accepts a transfer until both have finished. The writer freezes, the reader discards every entry up to the writer's frozen pointer, and then both reopen. ``tmr_cdc_fifo`` gives the reader's open state as ``out_open``, low from the cycle the flush is seen until the queue reopens, so a consumer can tell what it took before a flush from what it takes after.

.. list-table:: Writer states
   :header-rows: 1

   * - State
     - Flag sent
     - Leaves when
   * - ``W_OPEN``
     - none
     - the reader's request is seen, to ``W_FREEZE``
   * - ``W_FREEZE`` (reset state)
     - flush
     - the reader's done flag is seen, to ``W_RELEASE``
   * - ``W_RELEASE``
     - none
     - the done flag is gone, to ``W_OPEN``

.. list-table:: Reader states
   :header-rows: 1

   * - State
     - Flag sent
     - Leaves when
   * - ``R_OPEN``
     - none
     - the writer's flush flag is seen, to ``R_WAIT``
   * - ``R_REQ`` (reset state)
     - request
     - the flush flag is seen, to ``R_WAIT``
   * - ``R_WAIT``
     - none
     - after 6 cycles, to ``R_DRAIN``
   * - ``R_DRAIN``
     - none
     - its pointer equals the writer's, to ``R_DONE``, else one entry is discarded each cycle
   * - ``R_DONE``
     - done
     - the flush flag is gone, to ``R_OPEN``

``R_WAIT`` covers the case where the pointer synchronizer captures the last write a cycle after the flush flag, and the three registered steps that follow. Each side converts the other's voted Gray pointer to binary into a triplicated register. The writer judges its room from a level one cycle old plus its writes of this cycle and the last. The reader judges the words available from a count two cycles old less its reads of this cycle and the two before. Both estimates can only understate, and with the writer frozen the reader's count is exact, so a drain always empties the queue. Ready, valid and room are registered, which keeps 200 MHz. A flush takes about two round trips through the synchronizers plus one read cycle per discarded entry, at most ``DEPTH`` cycles.

The pointers and their synchronizers are not reset by either domain's reset, because an asynchronous jump of a Gray pointer to zero would be sampled by the other side in mid-change. They start at zero at configuration and only ever step by one, so every value crossing the boundary is a valid Gray code, even while a domain is in reset. This replaces "both pointers clear" in the first description: after a flush both pointers are equal, not zero. The writer's state is reset asynchronously, so ``in_ready`` falls at once with ``wrst``, and the reader's likewise drops ``out_valid`` at once with ``rrst``. The other side learns of the reset through a synchronizer. Until then, for about three of its own cycles, the writer may still accept words, and every one of them is discarded by the flush. A writer reset may likewise let the reader deliver words for about three read cycles before it freezes, and those words were all written before the reset.

``tmr_fifo`` is single-clock. It holds exactly ``DEPTH`` words, and a write offered while it is full is refused, also in a cycle that reads. Its pointers reset with ``rst`` and both ports are closed while ``rst`` is high.

ECC RAM wrappers
----------------

Callers pass codewords in and get corrected codewords out. The read latency of ``ecc_ram_1c`` and ``ecc_ram_dc`` is 4 cycles of the read clock from ``re`` to ``rvalid``: the block RAM with its output register, then the two decoder stages. A read and a write of the same address in the same cycle return undefined data.

``ecc_bram`` holds the 72-bit array. A 512-word ``ecc_ram_1c`` takes two DP16KD in 36-bit pseudo dual-port mode. Every other configuration takes four in 18-bit true dual-port mode, because a true dual port is at most 18 bits wide.

.. list-table:: ``ecc_ram_1c #(DEPTH)``, one clock
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``we``, ``waddr``, ``wcode[71:0]``
     - in
     - write port
   * - ``re``, ``raddr``
     - in
     - read port
   * - ``rvalid``, ``rcode[71:0]``, ``rsingle``, ``rdouble``
     - out
     - read result, 4 cycles after ``re``
   * - ``scrub_step``
     - in
     - one-cycle pulse, check one word
   * - ``err_single``, ``err_double``, ``err_addr``
     - out
     - error found by a traffic read or by the scrub, two cycles after the result
   * - ``scrub_wrap``
     - out
     - the walker finished a pass
   * - ``mismatch``
     - out
     - a triplicated register disagreed

.. list-table:: ``ecc_ram_dc #(DEPTH)``, two clocks
   :header-rows: 1

   * - Port
     - Domain
     - Meaning
   * - ``we``, ``waddr``, ``wcode``
     - ``wclk``
     - write port, block RAM port A
   * - ``scrub_step``, ``scrub_wrap``
     - ``wclk``
     - scrub control
   * - ``err_single``, ``err_double``, ``err_addr``
     - ``wclk``
     - errors found by the scrub
   * - ``scrub_addr``, ``wb_inhibit``
     - ``wclk``
     - word the walker is on, and a request to skip its write-back
   * - ``wmismatch``
     - ``wclk``
     - triplicated register disagreement
   * - ``re``, ``raddr``, ``rvalid``, ``rcode``, ``rsingle``, ``rdouble``
     - ``rclk``
     - read port on block RAM port B, 4 cycles
   * - ``rd_err_single``, ``rd_err_double``, ``rd_err_addr``
     - ``rclk``
     - errors found by traffic reads, one cycle after the result
   * - ``rmismatch``
     - ``rclk``
     - triplicated register disagreement

``ecc_ram_dc`` uses the block RAM as true dual port. Port A carries traffic writes, scrub reads and scrub write-backs in ``wclk``, and port B the traffic reads in ``rclk``. A port B read of a word that port A writes in the same instant returns undefined data. Traffic cannot do this in a queue, but a scrub write-back can, so a caller that reads live words on port B must raise ``wb_inhibit`` while ``scrub_addr`` is near its read address. The write-back of that word is then skipped for this pass. ``ecc_fifo_dc`` builds the same RAM arrangement itself, because it holds the write-back instead of skipping it (see Dual-clock FIFO).

Scrub walker
~~~~~~~~~~~~

``ecc_scrub`` keeps its address, state, flags and the flags of its last result in triplicated registers. One ``scrub_step`` asks for one word. A step that arrives while a word is in progress is kept, and further steps are merged with it. The walker reads on a cycle when the read port is free (``re`` low in ``ecc_ram_1c``, ``we`` low in ``ecc_ram_dc``) and gets the decoded result 4 cycles later. A traffic write to the word is registered as a hit and acted on a cycle later, to keep the address compare out of the state logic, so the walker decides on the result one cycle after it arrives. For a single error it then writes the corrected word back on the next cycle when the write port is free, which in ``ecc_ram_1c`` is a cycle with neither a traffic write nor a traffic read.

.. list-table:: Traffic write to the scrubbed word, ``k`` cycles after the scrub read
   :header-rows: 1

   * - ``k``
     - Outcome
   * - below 0
     - the scrub reads the new word
   * - 0 to 4
     - the result is dropped, nothing is reported, and the word is read again
   * - 5 or more
     - the error is reported once, and the write-back is cancelled if not yet done
   * - any
     - the traffic write survives

With ``WAIT`` set, ``wb_inhibit`` holds a single error's write-back instead of cancelling it. The walker then stays on the word until ``wb_inhibit`` falls or a traffic write to the word cancels the write-back, and ``wb_waiting`` shows each copy's view of that state. Only ``ecc_fifo_dc`` sets ``WAIT``.

A double error is reported and the word is left as it is. The address advances after every completed word, and ``scrub_wrap`` pulses with the last word of a pass. A write-side reset restarts the walk at word 0. The steps come from the register bus at the pace given under Scrub pace.

Slot bank
~~~~~~~~~

``ecc_ram_bank #(SLOTS, DEPTH, WRITERS, STEP_WORDS, BACKLOG)`` holds ``SLOTS`` slots of ``DEPTH`` codewords, each in its own ``ecc_bram``, so a 512-word slot takes two DP16KD in 36-bit mode. Writer ``e`` owns slots ``GROUP * e`` to ``GROUP * e + GROUP - 1``, where ``GROUP = SLOTS / WRITERS`` must be a power of two, and writes them through its own port. One read port, one read select and one decoder serve every slot, and one walker scrubs every word of every slot. The reorder buffer uses the defaults: 24 slots of 512 words, six writers and 24 words a step.

.. list-table:: ``ecc_ram_bank`` ports, one clock
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``we[e]``, ``wslot[e]``, ``waddr[e]``, ``wcode[e]``
     - in
     - writer ``e`` writes slot ``GROUP * e + wslot``
   * - ``re``, ``rslot``, ``raddr``
     - in
     - read port
   * - ``rvalid``, ``rcode[71:0]``, ``rsingle``, ``rdouble``
     - out
     - read result, 7 cycles after ``re``, all zero in a cycle without ``rvalid``
   * - ``scrub_step``
     - in
     - one-cycle pulse, check ``STEP_WORDS`` words
   * - ``err_single``, ``err_double``, ``err_slot``, ``err_addr``
     - out
     - error found by a traffic read or by the scrub, two cycles after the decoder
   * - ``scrub_wrap``
     - out
     - the walker finished a pass over every slot
   * - ``mismatch``
     - out
     - a triplicated register disagreed

A read is registered once, with one copy of the address for each writer's group of slots and one read enable per slot. The slot number travels with the request. The block RAM takes two cycles, a register beside each pair of slots selects one of the two, the pairs are ORed into the decoder, and the decoder's result is registered once more and cleared unless a traffic read ends there. A write goes straight to its slot, so a read requested in the cycle of a write, or later, returns the new word.

The walker reads the words of one slot in order, and then the next slot. It issues a read on every cycle without ``re`` while it has step credit, up to seven words in flight, and decides on the results in order, one cycle after each leaves the decoder. A word is in flight from the cycle after its read request, when the block RAM reads it, to its decision. The words in flight never cross the end of a slot, because in the last eight words of a slot the walker reads one word at a time. Every write by the owner of the walker's slot is compared with the window of words in flight.

- A write that meets any word in flight marks the window. The next decision drops its result and every result behind it, reports nothing and reads the same word again.
- A single error is reported at its decision, every word behind it is dropped, and the walker waits to write the corrected word back through the owner's port, on a cycle when the owner does not write. A write by the owner to that word in the meantime, including one that keeps the port busy, cancels the write-back.
- A clean word or a double error is passed, and a double error is reported and left as it is.

These are the single-clock rules of the scrub pipeline in the protocols document, applied to the oldest word in flight. Results are dropped more often than the rules require, never less, and only the oldest word reaches the write-back stage, because every result behind a single error is dropped, so the write-back stage still holds one word. A traffic write to a word in the cycle after its scrub read request meets the block RAM read of that word, which is why it counts as a hit. The Murphi scrub model checks one word in flight and has not been run on this window.

A step adds ``STEP_WORDS`` words of credit and every decided word takes one. Steps are taken while the credit is below ``2 ** (CW - 1)`` words, where ``CW = clog2(BACKLOG * STEP_WORDS) + 1``, which is 2,048 words or 86 waiting steps for the reorder buffer. A pass takes ``SLOTS * DEPTH / STEP_WORDS`` steps, 512 for the reorder buffer, and the walker needs one read cycle per word. The reorder buffer document derives that the stitcher leaves enough of them.

Scrub pace
~~~~~~~~~~

The requirements give 10 ms for a pass over every on-chip RAM word and 2 s for a pass over the external SRAM. The register bus's scrub scheduler divides ``core_clk`` by 144 into a tick every 1.6 µs, and that tick by five into one every 8 µs. While its class's ``SCRUB_ENABLE`` bit is set, every on-chip walker gets one step every 8 µs (720 ``core_clk`` cycles) and the walker of each SRAM channel one step every 1.6 µs (240 ``sram_clk`` cycles).

.. list-table::
   :header-rows: 1

   * - RAM
     - Words
     - Steps a pass
     - Pass
     - Limit
   * - chunk buffers, transmitter FIFO (the largest on-chip RAMs)
     - 1,024
     - 1,024
     - 8.19 ms
     - 10 ms
   * - link buffers, splitter records, stitcher completion table, counter and log store
     - 512 or fewer
     - 512 or fewer
     - 4.10 ms or less
     - 10 ms
   * - reorder slots (one ``ecc_ram_bank``, 24 words a step)
     - 12,288
     - 512
     - 4.10 ms
     - 10 ms
   * - SRAM channel
     - 1,048,576
     - 1,048,576
     - 1.68 s
     - 2 s

The margins are 18% on chip and 16% for the SRAM. A walker keeps one step while a word is in progress and merges further ones, so a step is lost only when the walker waits longer than a step period for its port. The longest wait on chip is a stitcher read of a whole reorder slot, 512 cycles (5.7 µs), and the slot bank keeps up to 86 steps as credit besides. The reorder buffer's note shows that the stitcher leaves the bank enough free read cycles. An SRAM word takes less than 80 ``sram_clk`` cycles of its 240, as the SRAM controller's note shows.

Dual-clock FIFO
~~~~~~~~~~~~~~~

``ecc_fifo_dc`` is ``cdc_fifo_ctrl`` on the RAM arrangement of ``ecc_ram_dc``, built in the FIFO itself so that its walker can wait for the read side. The read side prefetches into a six-entry buffer, because an entry holds a slot for six read cycles from issue to consumption, so the FIFO sustains one word a cycle. A flush closes the reader for at least eight cycles, longer than the read latency, so a read issued before a flush never lands after it.

The 16 words from the read pointer that the write side sees may be read on port B at any time, which covers the synchronizer lag for read clocks up to about three times the write clock. A scrub write-back to one of them waits for the read side to stop reading. The walker runs with ``WAIT`` set, and the two sides exchange a four-phase request and grant:

- The write side raises ``scrub_request`` while the walker holds a write-back for a guarded word, and only once the previous grant is seen gone.
- The read side clears its prefetch credit from the cycle after it sees the request, so it issues no more reads. Its ``scrub_grant`` is the request as seen, registered, so the last port B read is no later than the edge that raises the grant.
- The walker writes back once it sees the grant with its request still up, and then drops the request. The read side issues again in the cycle after it sees the request gone.

Both flags are triplicated registers whose raw copies cross through one synchronizer each and are voted on the other side, as the pointers are. As for the pointers, that one vote feeds all three copies of the receiving side, which finding R3-11 of the design review covers. The grant is not reset, so a reset of the read side never stalls the walker, and a reset of the write side drops the request. The write-back follows the last port B read by at least two write cycles, and the next port B read follows the write-back by at least two read cycles. A held write-back stops the reader for about four cycles of each clock. It happens only for a word with a single error within 16 words of the read pointer, so the cost in throughput is negligible.

A stopped read clock holds a waiting walker, and with it the scrub of the whole RAM, until the clock runs again. The transmitter's read clock is divided from the edge clock, which is stopped for a short time around a reset of that side.

The testbench records every write-back and every port B read of the same word and fails if they come within 5 ns of each other.

The read side keeps three loops short. Whether a prefetch slot is free for the next issue is registered from the next count. Both next counts of the prefetch, with and without a word taken, are prepared from registers, so ``out_ready`` only selects between them. ``cdc_fifo_ctrl`` registers its open state beside the state, so ``r_open`` comes from a register through one vote, and it converts each Gray pointer in two LUT levels, the XOR of every four bits being kept as a net.

.. list-table:: ``ecc_fifo_dc #(DEPTH)``
   :header-rows: 1

   * - Port
     - Domain
     - Meaning
   * - ``in_valid``, ``in_ready``, ``in_code``
     - ``wclk``
     - write side
   * - ``level``, ``high_water``, ``high_water_clear``
     - ``wclk``
     - words in the RAM, and the largest level since reset or the last clear
   * - ``scrub_step``, ``err_single``, ``err_double``, ``err_addr``, ``scrub_wrap``, ``wmismatch``
     - ``wclk``
     - as in ``ecc_ram_dc``
   * - ``out_valid``, ``out_ready``, ``out_code``, ``out_single``, ``out_double``
     - ``rclk``
     - read side, first word shown, with its flags
   * - ``rd_err_single``, ``rd_err_double``, ``rd_err_addr``, ``rmismatch``
     - ``rclk``
     - as in ``ecc_ram_dc``

Fault injection
---------------

With ``FAULT_INJECT`` defined, every protected storage element has a task that flips one bit. The flip lands on the next rising edge of that element's clock, as an upset just after the edge would, and a traffic write to the same RAM word on that edge wins.

.. list-table::
   :header-rows: 1

   * - Element
     - Call
   * - a copy of a ``tmr_reg``
     - ``<reg>.core.tmr_copy<i>.upset(bit)``
   * - a copy of a ``tmr_reg_tap``
     - ``<reg>.tmr_copy<i>.upset(bit)``
   * - a synchronizer copy
     - ``<sync>.tmr_copy<i>.upset(stage, bit)``
   * - a ``reset_sync`` chain
     - ``<reset_sync>.tmr_copy<i>.upset(bit)``
   * - a ``reset_tap`` shift register
     - ``<reset_tap>.tmr_copy<i>.upset(bit)``
   * - a storage copy of a register queue
     - ``<fifo>.tmr_copy<i>.upset(entry, bit)``
   * - a word of ``ecc_ram_1c``, ``ecc_ram_dc`` or ``ecc_bram`` (``<fifo>.ram`` in ``ecc_fifo_dc``)
     - ``<ram>.upset(address, bit)``, and ``<ram>.peek(address)`` returns the stored word
   * - a word of slot ``s`` of ``ecc_ram_bank``
     - ``<bank>.upset(s, address, bit)``, at most one call per time step, and ``<bank>.slot[s].ram.hook.peek(address)``
   * - a word of slot ``s`` of ``reorder_buf``
     - ``<rob>.slots[s].ram.upset(address, bit)`` and ``<rob>.slots[s].ram.peek(address)``, with ``s`` a constant

A SystemVerilog testbench calls the tasks by hierarchical name, as the testbenches in ``tb/common`` do. A Verilator C++ testbench built with ``--public-flat-rw`` sets the element's ``upset_mask`` (and ``upset_index`` for a queue entry), then increments ``upset_count``. For a RAM word it does the same in the DP16KD model that holds the bit, with ``upset_word`` and ``upset_bit``. A 72-bit word is spread over the blocks of ``ecc_bram`` 18 bits to a block, or 36 in the 512-word ``ecc_ram_1c`` and in a 512-word slot of ``ecc_ram_bank``, lowest bits in block 0.

Resources and timing
--------------------

Figures from ``make -C tb/common synth`` (Yosys 0.69, ``synth_ecp5 -nowidelut``) and ``make -C tb/common ooc`` (nextpnr-ecp5 0.11, ``--out-of-context``, static placer, seed 1, every clock of the module at 200 MHz). The first LUT4 column is the library before the slot bank and the area changes, and the run records for the primitives and the reorder buffer give the runs behind both.

.. list-table::
   :header-rows: 1

   * - Module (parameters)
     - LUT4 before
     - LUT4
     - CCU2C
     - FF
     - DP16KD
     - Fmax at seed 1 (MHz)
   * - ``secded_dec`` (``TAG_W`` 9)
     - 212
     - 212
     - 3
     - 180
     - 0
     - 280.3
   * - ``tmr_counter`` (32 bits)
     - 249
     - 249
     - 48
     - 97
     - 0
     - 218.4
   * - ``ecc_ram_1c`` (512)
     - 554
     - 520
     - 18
     - 373
     - 2
     - 212.1
   * - ``ecc_ram_1c`` (1,024)
     - 567
     - 524
     - 18
     - 382
     - 4
     - 225.7
   * - ``ecc_ram_dc`` (512)
     - 721
     - 707
     - 21
     - 524
     - 4
     - not run
   * - ``ecc_ram_dc`` (1,024)
     - 713
     - 711
     - 21
     - 533
     - 4
     - 215.9 write, 236.0 read
   * - ``ecc_fifo_dc`` (512)
     - 1,917
     - 1,759
     - 91
     - 1,523
     - 4
     - 167.6 write (missed), 198.5 read (missed)
   * - ``ecc_fifo_dc`` (1,024)
     - 2,026
     - 1,851
     - 103
     - 1,571
     - 4
     - 180.3 write (missed), 207.1 read
   * - ``tmr_cdc_fifo`` (64 bits, 4 words)
     - 1,530
     - 1,006
     - 0
     - 1,038
     - 0
     - 208.8 write, 198.7 read (missed)
   * - ``tmr_fifo`` (64 bits, 4 words)
     - 1,244
     - 796
     - 0
     - 854
     - 0
     - not run
   * - ``ecc_ram_bank`` (24 slots of 512)
     - new
     - 2,294
     - 31
     - 1,531
     - 48
     - 125.1 and 133.8 in the reorder buffer, at 120 MHz
   * - ``reset_sync``
     - 1
     - 1
     - 0
     - 9
     - 0
     - not run
   * - ``reset_tap``
     - new
     - 4
     - 0
     - 6
     - 0
     - not run

The ``reset_tap`` row comes from the same ``synth_ecp5`` command run on the tap alone, which is not yet one of the ``synth`` targets. Two taps on the same inputs keep their 12 flip-flops with ``--best-effort-hierarchy``, and without it they are merged into 2.

Where the LUTs went:

- ``tmr_cdc_fifo`` and ``tmr_fifo`` compared their storage copies through a second read port, a multiplexer on every stored bit of every copy. Each copy's monitor port now reads the entry at that copy's read address, so synthesis shares it with the read multiplexer, and the compare is registered behind the read data. The monitor still sees every word as it is shown.
- ``cdc_fifo_ctrl`` voted every copy of its recomputed registers three times. They are delay lines now, with one vote on each output (see Delay lines and shared next state).
- The valid pipelines of ``ecc_ram_1c`` and the scrub valid pipeline of ``ecc_ram_dc`` vote only their taps. The traffic valid pipeline of ``ecc_ram_dc`` keeps its voters, because with both pipelines as delay lines synthesis gave the 1,024-word wrapper 24 LUTs more than before.
- The high-water mark of ``ecc_fifo_dc`` forms its next value once from one vote, which saves two comparators.
- The reorder buffer's 24 ``ecc_ram_1c`` became one ``ecc_ram_bank``, 16,278 to 2,441 LUTs by nextpnr's count.

The 1,024-word ``ecc_fifo_dc`` breaks down as follows, from ``synth_ecp5 -nowidelut -noflatten`` before the write-back hold. The flattened total is 1,864 LUT4 and 103 CCU2C, about 2,070 LUT positions.

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - FF
   * - ``cdc_fifo_ctrl``: triplicated binary and Gray pointers, seen pointers, levels and their voters
     - 656
     - 72
     - 492
   * - prefetch buffer (6 x 74-bit flip-flops and the six-way output multiplexer), guard and high-water compares
     - 417
     - 10
     - 444
   * - traffic read decoder
     - 220
     - 3
     - 182
   * - scrub decoder
     - 222
     - 3
     - 164
   * - scrub walker
     - 197
     - 15
     - 129
   * - RAM port A multiplexers, valid pipelines, error registers
     - 100
     - 0
     - 60
   * - prefetch counts and credit, high-water mark, guard registers
     - 85
     - 0
     - 82

The write-back hold adds 21 LUT4 and 20 flip-flops to the 512-word FIFO and 10 LUT4 and 20 flip-flops to the 1,024-word one. Dropping the voters of the writer's Gray copies then saves 26 and 23 LUT4, so both FIFOs end slightly below their size before the hold. The table above includes both changes.

Most of the FIFO is what the protection rules ask for, and we kept it:

- The six-entry prefetch buffer sets the read rate. Fewer entries lower it below one word a cycle, and LUT RAM would be an on-chip RAM that is never scrubbed. A pipeline that stalls on ``out_ready`` needs no buffer, but ``out_ready`` would then drive the clock enables of about 230 flip-flops and the block RAM, and the read side has no margin for that.
- The voters (331 LUT4) and the mismatch monitors of the triplicated registers (231 LUT4) are a third of the FIFO. A monitor that compares the parity of each copy instead of every bit saves 50 LUT4 in the 1,024-word FIFO and some in every unit. It misses an even number of flips in one copy, and it changes the monitor of every unit, so it is left for a decision at design level.
- Forming the writer's level once from the voted pointers saves 12 CCU2C, but it is one more cone shared by all three copies, the kind of path that finding R3-11 of the design review asks us to remove.
- Recomputing the reader's Gray copies the same way as the writer's took the 512-word read side to 187.3 MHz.

Both decoders of ``ecc_ram_dc`` stay, because the scrub reads in the write clock and the traffic in the read clock, so they can never share a cycle. The prefetch buffer of ``ecc_fifo_dc`` is a six-way multiplexer of 74 bits, about 370 LUTs, and an AND-OR with a one-hot pointer came out larger.

With the write-back hold and the writer's Gray change, the 1,024-word ``ecc_fifo_dc`` closes its read side at 207.1 MHz on seed 1, above the 186.7 MHz that the transmitter's 140 MHz read clock needs. The 512-word one closes 198.5 MHz on seed 1 and 197.3 MHz on seed 2, against 213.1 and 209.3 MHz before, and so misses the primitives' 200 MHz target. Its path is the block RAM output into the read decoder's syndrome, which neither change touched, and the same netlist without the Gray change gave 213.5 and 192.8 MHz, so the figure moves with placement by about 10%. The write sides miss 200 MHz but are clocked at 80 MHz (link buffers, 106.7 MHz needed) and 90 MHz (transmitter FIFO, 120 MHz needed). The path is the push into the scrub walker's next state. ``make -C tb/common ooc`` fails on these misses.

The first versions inferred their block RAM and closed between 84 and 192 MHz. The changes that brought the wrappers over 200 MHz were the DP16KD output register, a registered hit in the scrub walker, registered ready, valid and room flags in the queue control with the pointer increments prepared beside them, a kept four-input XOR level in the syndrome and in the Gray conversion, a registered prefetch credit and open state, and prepared prefetch counts.

The DP16KD counts are checked in ``make synth``, and no wrapper uses LUT RAM. We note two budget consequences for the units:

- A 512-word ``ecc_fifo_dc`` takes four DP16KD, not two, because the scrub needs a read and a write port on the write side and a true dual port is only 18 bits wide. The four link buffers therefore take 16 block RAMs against 8 in the unit table, and the design total rises from 110 to 118.
- ``ecc_fifo_dc`` of 512 words is still about 1,760 LUTs (two decoders, the scrub walker, triplicated pointers and the prefetch buffer), almost twice the link receiver's budget of 900 LUTs a link.

Verification
------------

``make -C tb/common test`` runs everything below under Verilator 5.046 (``--binary --timing``, ``FAULT_INJECT`` defined). Every testbench exits non-zero on a failure, and a missing vector file, an unparsed line or a missing ``PASS`` line fails the target.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
   * - ``lint``
     - Verilator ``-Wall`` on every top, with and without ``FAULT_INJECT``, and ``read_slang`` of the whole library
   * - ``secded``
     - 277,818 vectors from ``tb/common/secded_ref.py``: 66 fixed and 1,000 random words, each clean and with every single-bit error, and 200,000 random double errors, through ``secded_encode``, ``secded_correct``, ``secded_enc`` and ``secded_dec``
   * - ``tmr``
     - 600 upsets in each of ``tmr_counter`` and ``tmr_reg``, every copy in turn, masked with one ``mismatch`` pulse each, and every bit of every ``reset_sync`` chain
   * - ``fifo``
     - ``tmr_fifo``, ``tmr_cdc_fifo`` and ``ecc_fifo_dc`` of 512 and 1,024 words at 80/150, 90/150 and 90/140 MHz each way round, with 2% half-period jitter, random valid and ready, stalls, resets of each side alone at random times and for 0 to 20 cycles, and upsets in every triplicated control register, synchronizer and storage copy or RAM word
   * - ``pause``
     - ``ecc_fifo_dc`` of 512 and 1,024 words at 80/150 MHz each way round, filled with the reader stalled, single errors in the 20 words from the read pointer and four words elsewhere, and ``2 * DEPTH + 16`` scrub steps. Every word must be clean in the RAM and reported, the read pointer must not move, and then a slow reader with fresh upsets ahead of its pointer must get every word intact with no write-back near a port B read
   * - ``ram``
     - both RAM wrappers at 512 and 1,024 words: read latency, every bit position as a single error, 40 double errors, a scrub pass over words with injected single and double errors, a traffic write at every cycle from 3 before to 9 after the scrub read, and access refused in reset and accepted in the first cycle after it
   * - ``bank``
     - ``ecc_ram_bank`` with 24 slots: every slot filled through its owner and read back at latency 7, 72 single and 24 double errors spread over all slots, one pass of exactly 512 steps on an idle port, a pass under random reads on 85% of cycles and writes from all six writers with four single errors in every slot, doubles in eight slots and upsets in the walker and the valid pipelines, an owner write at every cycle from 4 before to 11 after the scrub read, a write-back that waits for a busy owner, 64 steps waiting behind a busy port and 100 steps saturating at 86, the read outputs zero without ``rvalid``, and access refused in reset and accepted in the first cycle after it
   * - ``synth``
     - every primitive through ``synth_ecp5``, then ``scripts/check_tmr_netlist.py`` against the elaborated design, and the DP16KD counts
   * - ``negative``
     - each check fails on a planted fault: a wrong reference vector, the same bit upset in two copies, a flush that skips the drain, a scrub that ignores traffic writes in ``ecc_scrub`` and in ``ecc_ram_bank``, a FIFO walker that skips guarded words instead of waiting, a netlist read without hierarchy, and a missing netlist

The FIFO checker holds a write time for every word. It fails on a word out of order, repeated, corrupted or never written, on a word lost without a reset near its write, on a word written before a reset and delivered more than 120 ns after it, on ``in_ready`` high in a write reset and on ``out_valid`` high in a read reset, and at the end unless the queue drains completely. For ``ecc_fifo_dc`` it also fails when a scrub write-back and a port B read of the same word come within 5 ns of each other.

What the testbenches do not cover:

- The DP16KD model does not corrupt a read that meets a write on the other port, so the collision monitor, the guard and the read side's hold are checked by timing only. No planted fault removes the hold, because with a slow reader a collision within 5 ns is too rare for the monitor to catch it reliably.
- The joint flush is checked by random simulation only. No formal or model check of the handshake was run.
- Throughput is not asserted, only the word counts are reported.
- The bank's walker window of up to seven words is covered by the race sweep and random traffic only. The Murphi scrub model has one word in flight.
- The walker's pace is derived in the reorder buffer document from the stitcher's largest output. No simulation runs the stitcher at that rate for 10 ms.
- Icarus 13 compiles the library with ``-g2012``, with warnings that some ``always_comb`` blocks are sensitive to whole packed arrays. With ``FAULT_INJECT`` defined it rejects the variable index in the upset task of ``sync_bit``. No Icarus simulation is in ``make test``.
