Register bus and monitor
========================

The register bus (``reg_bus``) is the host's only way into the image. An SPI target, oversampled in ``core_clk``, carries 64-bit transactions to a register file of triplicated configuration registers and read-only status words. Behind the same port sit the event counters and the double-error log, held together in one ECC block RAM, the scrub scheduler that paces every RAM walker, the voter monitor, the interrupt, and the crossings that carry configuration out to the ingest and SRAM domains and status back. Everything the host sees is specified in the interface document. This note describes how the unit produces it.

The unit has three clocks. Almost all of it runs in ``core_clk``. Small remote parts run in ``ingest_clk`` and ``sram_clk``: the receiving side of the configuration crossing, the status select, the double-error reporter and the event counters of the monitor crossing.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Contents
   * - ``reg_bus``
     - register file, address decode, interrupt, crossings, event sums
   * - ``spi_target``
     - pin synchronizers, transaction control, CRC checks, shift registers
   * - ``reg_store``
     - counter scan, accumulators, error log, host reads of both, one ``ecc_ram_1c`` of 512 words
   * - ``scrub_scheduler``
     - 1.6 µs and 8 µs ticks
   * - ``regbus_remote``
     - status select and double-error report of one remote domain
   * - ``cdc_hold``
     - held-data handshake, used once per direction and domain
   * - ``pulse_cross``
     - event pulses carried across as small Gray counts

SPI target
----------

The three host inputs pass an ``input_sync`` of two stages (three chains fed from the same pin, voted), so an upset in one chain cannot fake an edge. A rising SCK edge is seen two or three ``core_clk`` cycles after the pin edge. MOSI goes through the same depth and is taken in the cycle the edge is seen. MISO comes from the top bit of a 40-bit shift register and changes one cycle after a rising edge is seen, never on a falling edge, which is the timing the host port budget in the I/O timing note assumes.

The transaction control (armed, active, SCK history, edge count, settled, read-ready and error flags, completion and last-failed flags, 15 bits) is a ``tmr_reg``. The shift registers are single. Every transaction carries two CRC-8 check bytes, and the target checks them over the stored bits, the command at the 24th edge and the whole frame at the 64th. An upset in a shift register between shift-in and check therefore fails the check, and a write is refused rather than corrupting a register. This costs about 120 LUTs, where triplicated shift registers would cost about 400, and it also catches bit errors on the host lines.

The first 56 bits of a write stop changing eight SCK periods before its last edge. Their CRC is built in registers, the command part and the data part separately and then combined by the linearity of the code, so at the 64th edge only the last byte is checked. An upset of a stored bit in the three cycles before the commit therefore escapes the check.

A falling CS starts a transaction only when the control has seen CS high since the last one or since reset. A transaction that was in progress when a ``core_clk`` reset began is therefore ignored in full, and MISO stays low until CS rises.

Read fetch
~~~~~~~~~~

The command is complete at the 16th rising edge. The address decode is registered, so the fetch starts a cycle later, when the control's ``settled`` bit is set, and it must finish before the 24th edge is seen, when the data and status are loaded into the MISO shift register. Eight SCK periods at 10 MHz, less two cycles for the decode and the edge-detection jitter, leave 777 ns (69 ``core_clk`` cycles). The longest fetches are:

- a counter or log entry, which waits for a cycle that the counter scan leaves free (at most 46 cycles), a cycle for the registered request, 4 cycles of RAM latency and a cycle for the registered answer, 53 cycles at most,
- a status word of the ingest or SRAM domain, which takes one request and one reply handshake, about 25 cycles at most by the synchronizer delays.

The testbench measures every fetch it makes. The longest were 53 cycles for the store, 17 for a link status word and 12 for an SRAM-domain word.

A fetch could not be done without the turnaround byte, because the last address bit is seen in the same cycle in which the first data bit would have to be driven. A fetch that has not finished at the 24th edge returns zero with the data error bit, which is what a read of a domain held in reset does.

Register file
-------------

The configuration registers are one ``tmr_reg`` of 51 bits. It has one voter, and its next value is computed once, from the voted value and the SPI commit decision, and loaded into all three copies. The address and data come from the single, CRC-checked shift registers. A commit happens in the cycle the 64th rising edge of a checked write is seen. Clears of counters and of the log go to the store through a 3-bit ``tmr_reg`` and act one cycle after the commit, which keeps the commit decision off the store's paths.

The voted value drives the outputs. A voter output changes only when the three copies change, and then in one direction, so it is glitch-free, and an upset in one copy leaves it unchanged. The soft reset requests are taken from it. The core soft reset is a separate 5-bit ``tmr_reg`` on ``core_hard_rst``, loaded with 31 by a write of ``SOFT_RESET`` bit 8 and counted down, because a request held in a register of the core domain would clear itself at once.

The frame length is stored as written (20 bits, saturated at 2^20 − 1) and clamped on its way out to ``512`` to ``512 * floor(1024 / n)`` periods for the ``n`` links of the mask, one link when the mask is empty. The lower bound is the one the data formats document derives for the output link. The clamped value and the mask leave in the same crossing, so the link group always sees a consistent pair.

Crossings
---------

``cdc_hold`` carries a value from a source domain into a destination domain and keeps it refreshed. The source toggles a request, the destination takes the value in the cycle it sees the toggle and returns the toggle as its acknowledge, and the source starts again as soon as the acknowledge is back, so a crossing is always in progress. Both toggles and their ``tmr_sync`` synchronizers are never reset, so a reset on either side can neither start a transfer nor leave one half done. The acknowledge follows the synchronized request even while the destination is in reset, so the destination takes nothing in reset and, after it, only a value whose request it sees once the reset has ended. That value has stood still since its launch.

.. list-table:: ``cdc_hold`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``src_clk``
     - in
     - source clock
   * - ``src_data[2:0][W-1:0]``
     - in
     - value copies; with ``TMR_DATA`` they must not change while ``src_idle`` is low
   * - ``src_pause``
     - in
     - hold off new transfers
   * - ``src_idle``
     - out
     - no transfer in flight, the value may change in this cycle
   * - ``dst_clk``, ``dst_rst``
     - in
     - destination clock and reset
   * - ``dst_data[2:0][W-1:0]``, ``dst_valid[2:0]``
     - out
     - voted views of the destination copies, and whether a value has arrived since ``dst_rst``
   * - ``src_mismatch``, ``dst_mismatch``
     - out
     - voter disagreement pulses of each side

With ``TMR_DATA`` set (configuration) the destination holds three copies, and copy ``i`` takes source copy ``i``. The register bus keeps its configuration still by pausing the crossing from the command of a write to the end of the transaction, so a commit never falls inside a transfer. With ``TMR_DATA`` clear (status replies) the source registers the value once per transfer in a single hold register and the destination keeps one copy. Those words are data in flight: an upset changes one reply.

.. list-table:: Crossings of the unit
   :header-rows: 1

   * - From, to
     - Carries
     - Method
   * - ``core_clk``, ``ingest_clk``
     - acquisition enable, mask, class, clamped length, status read request (31 bits)
     - ``cdc_hold``, triplicated data, paused during writes
   * - ``core_clk``, ``ingest_clk``
     - start, stop, status clear, high-water clear, link buffer scrub tick
     - ``pulse_cross``, 1-bit toggles, triplicated
   * - ``core_clk``, ``sram_clk``
     - status read request (3 bits)
     - ``cdc_hold``, triplicated data
   * - ``core_clk``, ``sram_clk``
     - SRAM A, SRAM B, chunk buffer and writer scrub ticks
     - ``pulse_cross``, 1-bit toggles, triplicated
   * - ``ingest_clk``, ``sram_clk`` to ``core_clk``
     - status word, double-error report (68 bits)
     - ``cdc_hold``, single hold register
   * - ``core_clk`` to ``ingest_clk``, ``sram_clk``
     - report taken toggle
     - ``tmr_sync``
   * - ``ingest_clk``, ``sram_clk`` to ``core_clk``
     - 12 and 20 event sources
     - ``pulse_cross``, 2-bit Gray counters, single
   * - ``ingest_clk`` to ``core_clk``
     - link flags (latency, spread, deskew)
     - ``input_sync`` of levels

Commands arriving while the link group has no configuration, in reset or just after it, are dropped.

Counters
--------

Each counter is one word of the store RAM, 32 bits wide and saturating. In front of every counter is a 3-bit accumulator that collects its events. A scan visits one slot per cycle, 64 slots in all (41 are counters), so every counter is visited every 64 cycles. The scan restarts at slot 60 after a reset, in the idle part of the pass, so that no word arrives for a read that was never issued. The read, result, write and free flags of each cycle are worked out a cycle ahead and held in the triplicated state with the scan. A slot's word is read three cycles before its visit. At the visit its accumulator is moved to a register and restarts with that cycle's events. In the next cycle the word arrives and is added to the taken events, and the sum, the saturated value or the cleared value is encoded and registered. It is written in the cycle after. The read, take, result and write positions all follow from the triplicated scan count, so nothing about the scan is held in the pipeline, and the sum is encoded before it is registered, so the word in flight is a codeword. The candidates are encoded before the choice between them, which keeps the encoder out of the path behind the adder's carry.

The accumulator holds 0 to 6 events, and 7 means more than it can hold. A counter that receives seven or more events between two visits is set to its maximum, the same value a count past 2^32 − 1 gives, and the saturation interrupt source fires on every visit while it stays there. Events per cycle enter as small counts: the sum of the monitor crossings and of the core-domain sources of that counter, held at 7.

The accumulators, the register of taken events and the monitor crossings are monitor state and are single. An upset there changes one count by at most four. The counter words are protected by their code and by the store's own walker.

Events in the ingest and SRAM domains are counted in 2-bit Gray counters there and read in ``core_clk`` every cycle. The difference of two samples is the number of events in between, so one source may fire in every cycle of its domain. Sources of one counter in one remote domain are ORed first, so two RAMs of one class that report in the same remote cycle count once.

Clears
~~~~~~

A write to a counter's address, or ``COUNTER_CONTROL`` bit 0 for all of them, clears in the cycle after its commit. The accumulator restarts with that cycle's events, events already taken for a word in flight are dropped, and a triplicated flag (one counter, or a 6-bit count of the 63 results that follow for all) makes the next result write the taken events instead of the sum. An event in the cycle after the commit or later is counted, an event in the commit cycle or before is discarded. The flag holds the scan count at which the counter's word arrives, one more than its slot, so the clear is compared with the scan count directly.

Error log
~~~~~~~~~

The upper 256 words of the store RAM hold the log, filled from entry 0 in arrival order. The count, the full flag and the write strobe are triplicated. An entry is chosen and encoded in one cycle and written in the next, which has no counter write-back, at the address that follows from the count. None is chosen while a host read of the store waits, and no host read is issued in a log write cycle, so a read never meets the write of its own word.

Double errors arrive from three directions. In ``core_clk`` the lowest-numbered source of a cycle is kept in a pending register, and the others of that cycle set its lost bit. Each remote domain holds one report at a time in its ``regbus_remote``, sends it in the status reply and frees it when the core's taken toggle comes back, a few hundred nanoseconds later. A double error that finds the report busy is dropped and sets the lost bit of the next report from that domain. The counters count every double error in any case. The report toggle and the taken toggles are never reset, so a remote domain takes no report while it is in reset, and the taken toggles do not move while ``core_rst`` is asserted. A report flag left from before a reset then never turns a toggle.

Scrub scheduler
---------------

One triplicated prescaler of 144 ``core_clk`` cycles makes a tick every 1.6 µs, and a divider by five makes one every 8 µs. The ticks go straight to the walkers in ``core_clk`` and through ``pulse_cross`` to those in ``ingest_clk`` and ``sram_clk``, each gated by its class's enable bit.

.. list-table:: Scrub periods
   :header-rows: 1

   * - RAM
     - Words
     - Step period
     - Full pass
     - Limit
   * - chunk buffers, transmitter FIFO (largest on-chip)
     - 1,024
     - 8 µs
     - 8.19 ms
     - 10 ms
   * - link buffers, reorder slots, store, stitcher and splitter RAMs
     - 512 or fewer
     - 8 µs
     - 4.1 ms or less
     - 10 ms
   * - SRAM channel
     - 1,048,576
     - 1.6 µs
     - 1.68 s
     - 2 s

The margins are 18% and 16%. A walker keeps one step pending and merges further ones, so a step is lost only if the walker waits more than 8 µs for its port. The longest wait we know of is a stitcher read of a whole reorder slot, 512 cycles (5.7 µs).

Interrupt
---------

Seven sources set triplicated sticky bits: any double error, any frame drop, a rising edge of each of the three link flags, a saturated counter and a log entry refused because the log is full. The events pass a triplicated register first, so a bit is set one cycle after its event, and a host clear of the bit in the event's cycle or in the cycle after leaves it set. ``irq_pull`` is a registered OR of the enabled bits, one cycle after a bit is set. The top level drives the open-drain ``irq_n`` pad low while it is high.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect on the unit
   * - ``core_rst``
     - SPI target, register file, interrupt, scheduler and reply captures return to reset values. The transaction in progress is dropped and the next one must start with CS falling after the reset. Counters, accumulators, log and the core soft reset counter are kept.
   * - ``core_hard_rst``
     - Everything, including the store state and accumulators. The counter and log words themselves are not cleared by any reset. They are zero after configuration.
   * - ``ingest_rst``
     - The link group's copy of the configuration returns to reset values and ``link_config_valid`` falls. The next transfer after the reset restores the host's values, within a few hundred nanoseconds (the testbench allows 450 ns). Commands written meanwhile are dropped, and link status reads fail with the data error bit.
   * - ``sram_rst``
     - SRAM-domain status reads fail with the data error bit. A double-error report held there is lost.

Ports
-----

.. list-table:: Clocks, resets and host pins
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``core_clk``, ``ingest_clk``, ``sram_clk``
     - 1
     - in
     - 90, 80 and 150 MHz
   * - ``core_rst``
     - 1
     - in
     - ``core_clk`` domain reset, soft reset included
   * - ``core_hard_rst``
     - 1
     - in
     - ``core_clk`` reset from power-up and PLL lock only
   * - ``ingest_rst``, ``sram_rst``
     - 1
     - in
     - domain resets, synchronized
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - 1
     - in
     - host pins, asynchronous
   * - ``spi_miso``
     - 1
     - out
     - low outside transactions
   * - ``irq_pull``
     - 1
     - out
     - 1 drives ``irq_n`` low
   * - ``soft_rst_core``, ``soft_rst_ingest``, ``soft_rst_sram``, ``soft_rst_tx``, ``soft_rst_link``
     - 1, 1, 1, 1, 4
     - out
     - soft reset requests into the reset logic of each domain

.. list-table:: Link receiver group
   :header-rows: 1

   * - Port
     - Width
     - Clock
     - Meaning
   * - ``link_config_valid``
     - 1
     - ingest
     - the configuration below has arrived since ``ingest_rst``
   * - ``acq_enable``, ``link_mask``, ``frame_length``, ``frame_class``
     - 1, 4, 20, 2
     - ingest
     - configuration, the length clamped
   * - ``acq_start``, ``acq_stop``, ``link_status_clear``, ``link_high_water_clear``
     - 1 each
     - ingest
     - command pulses
   * - ``lb_scrub_step``
     - 4
     - ingest
     - link buffer scrub pulses
   * - ``link_status``
     - 8 × 32
     - ingest
     - status words, interface document
   * - ``link_flag_latency``, ``link_flag_spread``, ``link_flag_deskew``
     - 1 each
     - ingest
     - levels for the interrupt
   * - ``link_lock_lost``, ``link_framing_error``
     - 4, 4
     - ingest
     - event pulses per link
   * - ``lb_scrub_single``, ``lb_scrub_double``, ``lb_scrub_addr``
     - 4, 4, 4 × 9
     - ingest
     - link buffer scrub errors
   * - ``link_ingest_mismatch``
     - 1
     - ingest
     - voter disagreement pulse
   * - ``lb_read_single``, ``lb_read_double``, ``lb_read_addr``
     - 4, 4, 4 × 9
     - sram
     - link buffer read errors
   * - ``link_sram_mismatch``
     - 1
     - sram
     - voter disagreement pulse of the read side

.. list-table:: SRAM domain (``sram_clk``)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``sram_scrub_step``
     - 2
     - scrub pulses of channels A (bit 0) and B
   * - ``sram_err_single``, ``sram_err_double``, ``sram_err_scrub``, ``sram_err_addr``
     - 2, 2, 2, 2 × 20
     - SRAM errors, ``sram_err_scrub`` when the scrub found it
   * - ``sram_mismatch``
     - 2
     - voter disagreement pulses of the controllers
   * - ``sram_status``
     - 4 × 32
     - status words
   * - ``writer_scrub_step``, ``writer_err_single``, ``writer_err_double``, ``writer_err_addr``, ``writer_mismatch``
     - 1, 1, 1, 10, 1
     - frame writer and chunk reader RAMs
   * - ``frame_accepted``, ``frame_drop_slot``, ``frame_drop_sram_reset``, ``frame_drop_core_reset``
     - 1 each
     - frame event pulses
   * - ``cb_scrub_step``, ``cb_err_single``, ``cb_err_double``, ``cb_err_addr``, ``cb_mismatch``
     - 6, 6, 6, 6 × 10, 6
     - chunk buffer write sides

.. list-table:: Core domain (``core_clk``)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``core_status``
     - 8 × 32
     - status words
   * - ``engine_read_single``, ``engine_read_double``, ``engine_read_addr``, ``engine_mismatch``
     - 6, 6, 6 × 10, 6
     - chunk buffer read errors and voter pulses of the engines
   * - ``splitter_scrub_step``, ``splitter_err_single``, ``splitter_err_double``, ``splitter_err_addr``, ``splitter_mismatch``
     - 1, 1, 1, 10, 1
     - splitter RAMs
   * - ``reorder_scrub_step``, ``reorder_single_count``, ``reorder_double_count``
     - 1, 5, 5
     - errors counted per cycle
   * - ``reorder_double``, ``reorder_double_slot``, ``reorder_double_addr``, ``reorder_mismatch``
     - 1, 5, 9, 1
     - double error location, voter pulse
   * - ``stitcher_scrub_step``, ``stitcher_err_single``, ``stitcher_err_double``, ``stitcher_err_addr``, ``stitcher_mismatch``
     - 1, 1, 1, 9, 1
     - stitcher RAMs
   * - ``frame_drop_tx``, ``frame_sent``
     - 1, 1
     - frame event pulses
   * - ``tx_training``, ``tx_high_water_clear``, ``tx_scrub_step``
     - 1, 1, 1
     - transmitter control
   * - ``tx_err_single``, ``tx_err_double``, ``tx_err_addr``, ``tx_mismatch``
     - 2, 2, 10, 1
     - transmitter FIFO errors counted per cycle, address of a scrub find, voter pulse

Protected state
---------------

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock
     - Protection
   * - configuration (``configuration``)
     - 51
     - core
     - ``tmr_reg``, reset values in the interface document
   * - interrupt status, link flag history, interrupt output, remote read requests (``status``)
     - 20
     - core
     - ``tmr_reg``
   * - interrupt events (``irq_events``)
     - 7
     - core
     - ``tmr_reg``
   * - SPI transaction control (``spi.state``)
     - 15
     - core
     - ``tmr_reg``
   * - store clear requests (``store_request``)
     - 3
     - core
     - ``tmr_reg``
   * - scan and its port flags, clear flags, log count, full and write strobe, pending core report (``store.state``)
     - 36
     - core
     - ``tmr_reg``, on ``core_hard_rst``
   * - core soft reset counter (``core_reset_hold``)
     - 5
     - core
     - ``tmr_reg``, on ``core_hard_rst``
   * - scrub prescaler and divider (``scheduler.state``)
     - 11
     - core
     - ``tmr_reg``
   * - report taken toggles (``taken``)
     - 2
     - core
     - ``tmr_reg_tap``, never reset
   * - request toggles and acknowledges of the four ``cdc_hold``
     - 8
     - both sides
     - ``tmr_reg_tap``, never reset
   * - configuration and request copies in the ingest and SRAM domains, their valid bits
     - 31 + 1, 3 + 1
     - ingest, sram
     - ``tmr_reg``
   * - reply valid bits
     - 2
     - core
     - ``tmr_reg``
   * - command and tick toggles, their last samples (``ingest_commands``, ``sram_ticks``)
     - 5 + 5, 4 + 4
     - core, remote
     - ``tmr_reg``, never reset
   * - remote report toggle and flags
     - 1 + 2 per domain
     - ingest, sram
     - ``tmr_reg``
   * - store walker and read pipeline (inside ``ecc_ram_1c``)
     - 26
     - core
     - ``tmr_reg``
   * - counter and log words
     - 512 × 72
     - core
     - SECDED, scrubbed

The core-domain registers of the SPI control, the configuration, the soft reset hold, the store requests, the status and interrupt state, the report taken toggles, the scrub scheduler, the store control and the remote report state are each built with ``VOTE`` 0 and one ``tmr_vote`` on the three copies. The next value is computed once from that vote and loaded into all three copies, as in the protection primitives document (section Delay lines and shared next state). An upset in one copy is outvoted on the next edge. A transient in the voter or in the one logic cone is not covered. The crossings (``cdc_hold`` and ``pulse_cross``) keep one logic copy per register copy, because each copy there takes its own source copy.

Every synchronizer of control is triplicated: a ``tmr_sync`` where each copy has its own source (toggles, acknowledges), and an ``input_sync`` where the three share one source (the SPI pins and the link flags). ``input_sync`` keeps each copy in its own hierarchy, because synthesis merges three chains with one input into one. Single by design: the SPI shift registers and their partial CRCs (CRC-checked), the registered address decode (the fetch it steers is checked by the command CRC), the MISO shift register and read data register (one reply), the registered host read request (a lost or extra read only), the reply hold and capture registers (one reply or one report), the pending core report and the remote report entries (error addresses, as in the protection primitives), the accumulators, the register of taken events, the monitor Gray counters, their synchronizers and last samples (one count), and the codewords in flight to the store (their own code).

Resources and timing
--------------------

Out of context, with each clock a third above its own, the unit meets ``core_clk`` at 127.2 MHz on seed 1 (120 MHz needed), ``sram_clk`` at 265 MHz (200) and ``ingest_clk`` at 192 MHz (107). nextpnr counts 4,278 ``TRELLIS_COMB``, 2,179 ``TRELLIS_FF`` and 2 DP16KD, and Yosys 4,160 LUT positions (3,918 LUT4 and 121 CCU2C). That is about 1,650 LUTs over the requirements' budget of 2,600. The block RAMs are within it. Before the shared next state and the single voters the unit took 5,265 ``TRELLIS_COMB``. The run record (Register bus out of context) gives the division of the LUTs, the earlier runs on seeds 1 to 3 and the changes that brought ``core_clk`` from 63 to 125 MHz or more.

Verification
------------

``make -C tb/regbus test`` runs the lint (Verilator ``-Wall`` with and without ``FAULT_INJECT``, Yosys ``read_slang``, Icarus), the self-checking testbench under Verilator with ten tests, a four-state run under Icarus and six planted faults. The testbench drives the real pins through ``spi_host``, a host model that the top-level testbench can use as well. Its ``write`` and ``read`` tasks build the check bytes, and its rate, CS gaps and MOSI delay are variables. Faults for the next transaction (a cut after ``stop_after`` edges, a bad command or frame check byte) are flags.

.. list-table::
   :header-rows: 1

   * - Test
     - Checks
   * - ``reset_values``
     - every register, counter and a spread of log entries after power-up, every status word of the three domains, nine unmapped addresses, the outputs
   * - ``registers``
     - every writable register at 10, 4 and 1 MHz with 50 and 400 ns CS gaps, the values arriving in the ingest domain, writes to read-only and unmapped addresses, each command alone and together, a bad command check, a bad frame check, a cut transaction and the status bits that report them
   * - ``clamp``
     - fourteen lengths from 0 to 2^32 − 1 against ten masks with 0 to 4 links, read back and at the link group's port, and the design review's case of three links at 174,762 periods (174,592)
   * - ``counters``
     - every one of the event sources into its counter, all counters kept through a hard reset of ``core_clk``, one and all counters cleared, six SRAM-domain events in six cycles, a clear with an increment one cycle before its commit, in its cycle, one and two cycles after (0, 0, 1, 1), a counter preloaded near its maximum counting up to it and holding there, saturation by a burst, a counter kept through a core reset
   * - ``interrupt``
     - each source sets its bit alone, masking, unmasking, clearing, a saturated counter setting its bit again, an event in the cycle of the clear and one in the cycle before keeping the bit
   * - ``log``
     - one double error from each of the 28 double-error sources with random addresses and the exact entry for each, two in one cycle (lost bit), two back to back in the SRAM domain (the second dropped, the next marked), the log filled to 256 and one more (full flag and interrupt), the clear
   * - ``scrub``
     - the step period of every output over 60 µs, and every class disabled alone for 20 µs
   * - ``core_reset``
     - a reset in the data phase of a write (no commit, MISO low), CS falling in the first cycle after the reset (the write is taken), CS falling two cycles before the reset ends (ignored in full), the host's core soft reset (31 cycles)
   * - ``domain_resets``
     - the ingest reset alone (configuration held at reset values, link status reads fail, a command is dropped, the host's values return), the SRAM reset alone (SRAM status reads fail and recover, scrub steps resume)
   * - ``upsets``
     - every bit of every copy of every ``tmr_reg`` of the unit (738) and every synchronizer copy stage (150) flipped once: outputs unchanged, the voter counter up by exactly one for a voted register and unchanged for a synchronizer, registers, counters and log intact afterwards. The store RAM's valid pipelines are delay lines (``VOTE`` 0), where an upset disagrees for every cycle until it leaves the line, so there the counter must move by at least one and at most the line's length. The 738 bits moved it by 774.
   * - ``store_scrub`` (outside ``make test``)
     - the store's walker finishes a pass every 4.10 ms (two passes in 9 ms of simulation)

The upset sites and the synchronizer list for the four-state run are read by ``gen_upsets.py`` from the elaborated design, so a register added to the unit is covered without editing the testbench. The four-state run (``tb_four_state``, Icarus) starts every synchronizer stage at zero as configuration does, because they have no reset, and then checks that no output is unknown from the first cycle after the resets end, across a write and three kinds of read.

The planted faults, each of which must fail its test: the three-link maximum moved to 174,762 (``clamp``), a clear that drops the events of its own cycle (``counters``), a clear that beats a new interrupt event (``interrupt``), the register file's voters left out of the voter counter (``upsets``), the frame check ignored (``registers``), a CS that fell in reset taken as a start (``core_reset``), and the scan restarting at slot 0 after a reset (``counters``).
