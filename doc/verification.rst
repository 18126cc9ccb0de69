Verification plan
=================

Every unit has its own self-checking testbench, and the top-level testbench runs the whole image on its pins against the project's model. A testbench fails on any mismatch, and a run that cannot start, crashes, times out or does not print its pass line fails too. ``make -C tb/<unit> test`` is the CI set of each testbench and ``make -C tb/<unit> full`` the long runs where a unit has them.

Top-level testbench
-------------------

``tb/top`` runs ``pcu_top`` under Verilator 5 (``--timing``, 1 ps precision) with models on every pin:

- four front-end models (``tb/top/front_end.sv``) that lock a 160 MHz forwarded clock to their sample clock pin, with a clock phase per link, per-lane skew, a slow triangular phase wander, a restart time after the sample clock returns, at least 160 training periods, framing bit errors and dropouts. They follow the link receiver testbench's front-end model but send samples read from a scene file,
- two SRAM models on the ``sa_`` and ``sb_`` pins (``tb/sram/sram_model.sv``), which keep the SRAM's pipeline and the board's read timing,
- the mass memory model on ``tx_data``, ``tx_clk`` and ``tx_ready`` (``tb/tx/mass_memory.sv``), which captures the ten lanes on both edges of the forwarded clock, checks every packet header and drives ready with random pauses,
- the SPI host model (``tb/regbus/spi_host.sv``) at 10 MHz, which configures, starts and stops acquisition and reads the counters and the link status words through the register map,
- our models of the ECP5 primitives (``tb/prims``, the SRAM I/O cells in ``tb/sram/ecp5_io_models.sv`` and the block RAM in ``tb/common/models/DP16KD.sv``). The PLL model measures its reference, locks after 64 reference cycles and generates every enabled output with its divider and phase.

``tb/top/top_driver.py`` holds the run table. For each run it writes the scene of the four links into ``build/top/<run>/`` with ``pcu_model.scenes``, and a stimulus file that the testbench executes line by line. The testbench writes what the mass memory received, a record of frame events and domain resets, and the counters it read back over SPI. The driver then decodes the received stream with ``pcu_model.packet.depacketize`` and ``pcu_model.stream.decode_stream`` and checks:

- every frame decodes and its CRC matches,
- every chunk equals the scene from the frame's first sample, found by searching the scene, and a chunk flagged ``gap`` holds scene data up to its first filler period and zeros after it,
- frames arrive in order without repeats, consecutive frames of one acquisition abut in the scene, and every frame number that never arrived is covered by a drop counter or a cut frame. A frame cut by an ingest reset ends its acquisition, because the reset stops the sample clock at once, so it is excused from abutting the next frame when it carries the ``reset`` flag, or has its full length, and an ingest reset was recorded between the two open events,
- a frame closed by a stop closes within two sample periods of the stop command, and its last sample lies at the same distance from the close for every stopped frame of the run,
- no frame has more periods than the clamped length of its mask, and the raw flags of the chunks are the ones the run asks for,
- the latency from each frame's open event to its first sample is the same for every frame, across stops, relocks and resets,
- the mask, class, length and trailer flags are the ones the run allows, and no ECC flag is set,
- the counters of the register bus are within the run's ranges, no voter disagreement was counted and the double-error interrupt is clear,
- the frames counted as sent are exactly the frames that arrived, whole or cut (a cut frame is known by its header), the transmitter drops are no more than the lost frames whose start the stitcher took, and the lost frames whose start it never took are covered by the splitter's drop counters,
- each soft reset the run asks for really reset its domain, and no other domain was reset,
- the mass memory saw no header error and never more than two data packets after dropping ready, the SRAM models saw no protocol error, no link buffer came within one word of full, and no front-end ran past the end of its scene,
- the high-water mark of each link buffer read from its link status word equals the highest level the testbench saw since the last reset of ``ingest_clk``, which also resets the mark,
- every link's period ``t`` of a frame comes from one sample index, found for each link alone, so a link a period behind the others is named,
- no SRAM write outside the fill reaches a slot offset past the last word of a frame of the clamped length, and where no frame was lost the number of writes equals the words of the frames received,
- in ``ingest_reset_open``, every word of every period a frame claims was taken by an SRAM controller between the frame's ``SLOT_REQUEST`` and its ``FRAME_WRITTEN``, at the slot offset of the data formats document, section Frame in an SRAM slot,
- ``sram_clk_out`` lags ``sram_clk`` by 3,750 ps (202.5°) at every edge after the power-up reset.

A saturated scene can hold a short frame at many places (frame 6 of ``resets_a``, 329 periods of the cloud scene, matches at 5,175). The checker then takes the place that follows a recorded open event and, among those, the one where the frame before it ended. The samples are compared in full at that place, but such a frame's position is not checked by its data.

The ``hold`` command holds SRAM channels busy as another master on the channel would. It forces ``req_valid`` and ``req_ready`` of the channel low inside ``pcu_top``, so the controller sees no request and the splitter no ready. The forces fall on a falling edge of ``sram_clk``, and ``req_ready`` is released one cycle before ``req_valid``. A released register keeps its forced value until its next clock edge, and with both released together the controller took one write that the splitter sent again, which the write count caught.

The CI build shortens the SRAM fill through the top level's ``SRAM_FILL_WORDS`` to 2,048 words a channel, as the top-level note describes. At 13.65 µs this fill is shorter than a frame of 512 periods, so no two frames can open inside it. The runs that need several frame opens while the SRAM domain is down (``refused_fill``, ``refused_sram_reset``, ``fill_end_open`` and ``core_reset_count_out``) use a second CI build with a fill of 65,536 words a channel (437 µs), selected in the Makefile by ``top_driver.py list --long-fill``. The full fill of 1M words a channel takes 7.03 ms of simulated time, and it cost 965 s of one core (7.4 µs simulated per second), which is why the CI runs shorten it. The CI runs simulate 4.5 to 8 µs a second, depending on the load of the machine.

.. list-table:: CI runs (``make -C tb/top test``), frames of 512 periods on all four links unless stated
   :header-rows: 1

   * - Run
     - Stimulus
     - Expected
     - Covers
   * - ``stalls``
     - terrain scene, mass memory ready low for 5 to 30 µs every 30 to 80 µs, one framing bit error on link 1 in frame 1, a dropout of 100 periods on link 2 in frame 3, stop after frame 6 opens
     - 7 frames, 6 exact, frame 3 with filler from the dropout to its end, one framing error on link 1, one lock loss on link 2, no drop
     - DR-7, dropout, flow control, DR-8
   * - ``drift``
     - random scene (every chunk raw), phase wander of 1.5 ns and 1 ns on links 1 and 3, stop, restart after 30 µs, stop
     - 6 exact frames, two closed by a stop, equal latency across the relock
     - DR-3, DR-4 (drift only), DR-5, raw fallback
   * - ``resets_a``
     - cloud scene, soft reset of link 1, then of the SRAM domain, then of the ingest domain followed by a start, each in mid-traffic
     - frames before and after each reset exact, filler only on link 1, every lost frame counted, equal latency before and after the ingest reset
     - DR-6
   * - ``resets_b``
     - dark scene, soft reset of the transmitter domain with the training bit set and cleared, then of the core domain, after which the host configures and starts again
     - frames before and after each reset exact, every lost frame counted
     - DR-6
   * - ``dr8_one_chunk``
     - terrain scene on link 0 alone (mask ``0001``), frames of one chunk, stop after frame 3 opens
     - 4 exact frames, every chunk compressed
     - DR-8 (one-chunk frame)
   * - ``dr8_short_last``
     - terrain scene, frames of 700 periods, so the last four chunks hold 188 periods, stop after frame 3 opens
     - 4 exact frames, every chunk compressed
     - DR-8 (short last chunk)
   * - ``dr8_all_raw``
     - random scene, frames of 600 periods, stop after frame 3 opens
     - 4 exact frames, every chunk raw
     - DR-8 (all-raw frame)
   * - ``dr5_stop``
     - terrain scene, in which no two periods of a link are alike, five acquisitions stopped at about periods 130, 210 (second frame), 310, 410 and 490, with 30 µs between them
     - 6 exact frames, 5 closed by a stop, equal distance from close to last sample, so no word repeated or lost at the end
     - DR-5
   * - ``dr1_hold``
     - terrain scene, four links back to back, both SRAM channels held busy for 10 µs from the open event of frame 2, stop after frame 5 opens
     - 6 exact frames, high-water marks of 190 to 232 words read over SPI, writes equal to the frames' words
     - DR-1
   * - ``refused_fill``
     - long fill build, link 0 alone, frames of 1,024 periods, configured and started 3 µs after the power-up reset, so about eight frames open before the fill ends, stop after four more open
     - every frame opened after the fill arrives exact, ``0x05C`` plus ``0x05D`` equals the frame numbers that never arrived plus the frames cut, ``IRQ_STATUS`` bit 5 clear
     - frame slot protocol, Reset of the SRAM domain and Counters
   * - ``refused_sram_reset``
     - long fill build, link 0 alone, soft reset of the SRAM domain after frame 2 with the acquisition left running through the refill, stop after five more frames open
     - as ``refused_fill``, except the last two frames opened before the reset
     - frame slot protocol, Reset of the SRAM domain and Counters
   * - ``fill_end_open``
     - long fill build, four links, started so that two frames open in the fill's last 31 µs, the second about 5 µs before its last word
     - as ``refused_fill``
     - frame slot protocol, Reset of the SRAM domain
   * - ``core_reset_count_out``
     - long fill build, link 1 alone, frames of 530 periods, started from power-up with three SRAM resets that restart the fill, so about 62 frames are refused, then a soft reset of the core domain 1 µs after the first frame open after the fill and a second one 7.6 µs later, then a new configuration and start
     - every refused frame counted on ``0x05D`` and the frame held by the writer on ``0x05E``, frames sent plus ``0x05C`` to ``0x05F`` equal to the frame starts, each within one frame per core reset, and both resets landing while frames are still to be counted out
     - frame slot protocol, Counters; host interface, Counters and Reset values
   * - ``core_reset_open``
     - six soft resets of the core domain whose write takes effect 0 to 500 ns after a frame open, each followed by a new configuration and start
     - the first frame of every acquisition exact, lost frames counted
     - clock and reset plan, ``core_clk``
   * - ``ingest_restart``
     - 18 soft resets of the ingest domain, 3 to 509 periods into the frame after the first whole one, held 0 to 2.9 µs, each followed by a start
     - the first frame of every acquisition exact, with all links from one sample index
     - clock and reset plan, ``ingest_clk``
   * - ``ingest_reset_tail``
     - links 0 and 1, frames of 532 periods, 17 soft resets of the ingest domain taking effect 4 ns before to 12 ns after the open of the frame that follows a whole one, held 0.3 to 1.8 µs, each followed by a start
     - every frame holds its own samples, the frame before each reset whole or cut with the ``reset`` flag
     - clock and reset plan, ``ingest_clk``
   * - ``ingest_reset_open``
     - terrain scene, frames of 691 periods, 26 cycles of an acquisition on link 1 alone stopped in its first frame followed by one on all four links whose start is followed by a soft reset of the ingest domain, with its 64th SCK edge 10 ns before to 15 ns after the expected open event of the first frame in steps of 1 ns, held 1 µs, then a start on all four links
     - every frame holds its own samples and only periods that its links wrote for it, a frame taken before the flush is cut with the ``reset`` flag, no frame number missing, and flushes seen by the writer one, two and three ``sram_clk`` cycles after the open event was offered
     - clock and reset plan, ``ingest_clk``; data formats, Frame in an SRAM slot
   * - ``link_ring_a``, ``link_ring_b``
     - terrain scene, soft resets of links 0 and 1 (2 and 3) one link at a time, two in each frame, each aimed at a ring position that no reset inside a frame has reached yet, until every position of both laps is reached on both links
     - every period of a link holds its sample or a filler word, filler lasts to the end of the frame, all 32 ring positions reset inside a frame on both links, no framing error counted
     - link reset
   * - ``zero_frame``
     - terrain scene on links 0 and 1, seven ingest resets whose 64th SCK edge falls 25 to 100 ns after the open event of a frame (about 500 to 575 ns after the sample time of its first period), each followed by a start
     - every frame, found from its own header and chunk lengths, begins a data packet whose header has ``frame_start`` set, no other data packet has it, and at least one frame is cut to zero periods
     - packet header
   * - ``clear_framing``
     - terrain scene, on each link in turn a bad framing word and then a second one with a link status clear whose 64th SCK edge falls 70 to 135 ns after the word began on the framing lane, in 5 ns steps
     - counters ``0x065`` to ``0x068`` equal to the bad words sent (28 a link), and on every link a clear in the ingest cycle of a count
     - status clear and counters
   * - ``clear_lock``
     - as ``clear_framing`` with four bad words in a row each time, so that each group drops lock, while another link keeps its data
     - counters ``0x061`` to ``0x064`` equal to the lock losses (28 a link) and ``0x065`` to ``0x068`` to the bad words (112 a link), and on every link a clear in the ingest cycle of a lock loss
     - status clear and counters
   * - ``clear_recal``
     - terrain scene, front-ends that send 10 µs after the sample clock returns, 31 starts with the link masks ``0x7`` and ``0xF`` in turn, each after a stop with a status clear and a clear of ``IRQ_STATUS``, and after each start a link status clear aimed from 30 ns before to 30 ns after the recalibration's ingest cycle, in 2 ns steps
     - ``IRQ_STATUS`` bit 2 set after every start, the recalibration flag (``0x020`` bit 13) set wherever the clear reached the link group in the recalibration's cycle or before it, and at least one clear in that cycle
     - link flags and interrupt

``core_reset_open``, ``ingest_restart`` and ``ingest_reset_tail`` place a host write with the ``align`` command, which starts it so that its 64th SCK edge falls a given time before a sample clock edge counted from the last frame open, and ``fill_end_open`` with ``align_fill``, which does the same against the last word of the fill that follows the last SRAM reset. ``core_reset_count_out`` uses ``align_after_fill``, which waits for that fill to end and then aims at the next frame open. The testbench records each fill end, so the checker knows which frame opens found the SRAM domain down.

The splitter counts the frames found lost in a group out at one every 16 ``core_clk`` cycles, so a counter read over SPI cannot show where a core reset fell in the count-out. The testbench therefore also records every drop event that reaches the register bus for ``0x05D`` and ``0x05E``, and ``core_reset_count_out`` checks that these records add up to the counters read at the end. A core reset can only follow another after a whole host write (about 7.6 µs with the wait for the register bus), and at the specified pace that is 43 frames, which is why the run keeps the SRAM domain down for about 62 frames. An SRAM reset cuts the open frame and the next one opens as the reset ends, so the end of the last fill falls at a fixed point of a frame, and the length of 530 periods places it about 13 µs from the opens on either side.

The runs from ``link_ring_a`` on place their events against the design's clocks. A register write acts at its 64th SCK edge, 6.36 µs after the transaction starts, so the testbench starts each transaction that far ahead of the moment wanted. The ring position of a link reset is the entry that the write pointer would have written next, with its lap. The reset acts at the ``core_clk`` edge a fixed number of cycles after the 64th edge, which the testbench learns from every reset, and it aims each reset at a position that is still missing from the link's record. Only a reset that finds its link locked since the frame's open counts as one inside a frame. The checker compares every period of every link with the scene, and places the frame by a period that holds data. For the clears, the testbench records each ingest cycle in which a link status clear meets a receiver's count, so the checker can tell that the sweep reached the case.

In ``clear_recal`` the testbench learns two delays: from the restart of the sample clock to the rise of the held calibration, for each link mask, and from the 64th SCK edge of a status clear to the ingest cycle that takes it. It aims each clear from the restart with them. A calibration is recorded in the cycle of the edge that set it and a clear in the cycle of the edge that took it, so equal cycles mean that the two met. The first start with each mask is aimed with the delay of the first calibration after power-up, which comes about 50 ns later, so its clear lands two cycles after the recalibration. The run judges only its reads of ``IRQ_STATUS`` and ``0x020`` against these cycles. Its frames are not decoded, because every start changes the link mask, which the frame checks take as fixed for a run.

``ingest_reset_open`` times its resets against the first open of an acquisition, which has no open before it to count from. The testbench learns, for each mask, the time from the restart of the sample clock to the first open event (13.975 µs in every acquisition of the run), and the ``start_reset_at_open`` command writes the start and then places the reset's 64th SCK edge against the open expected from it. The testbench records every open event offered to the frame writer and every change of ``ev_open`` in ``sram_clk`` cycles, and the checker fails the run unless the flushes fell at each distance from the offer that the run asks for. The slot of the frame that opens at the reset last held a frame of link 1 alone, so a frame sent from old slot contents puts link 1's samples in link 0's first chunk and cannot match the scene.

The hold in ``dr1_hold`` lets 200 words of every link arrive while the writer cannot write. The writer drains faster than the links fill once the channel is free, so the high-water mark is 200 words plus the few that wait in normal operation. The range 190 to 232 shows that the hold took effect and allows 32 words of pipeline.

Power-up states
~~~~~~~~~~~~~~~

The four ``power_`` runs of the CI set each repeat one stimulus from four power-up states. Verilator starts every variable that has no initial value at zero (``+verilator+rand+reset+0``) in the first and at a random value (``+verilator+rand+reset+2``, seeds 1, 2 and 45) in the others. Block RAM starts at zero in every state, as after configuration. The testbench writes every register read with its status byte to ``reads.txt``, and the pins at every ``ref_clk`` edge after the power-up reset to ``outputs.txt``. The check fails unless, in every state:

- each read gives the value that the register map gives for a run without upsets, where it gives one, with status ``101`` and no error bit,
- each read equals the same read from the all-zero state, and the double errors were placed at the same words,
- the outputs equal those of the all-zero state at every edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus after the fill and the configuration
     - Expected reads
   * - ``power_idle``
     - nothing for 50 µs, then the full set of reads (below)
     - ``0x013`` zero, every counter zero, ``LOG_STATUS`` 0 and log entries zero, ``IRQ_STATUS`` bits 0, 5 and 6 clear
   * - ``power_start``
     - reads of ``0x059`` and ``0x052``, start, stop once the first frame has opened, full set
     - as ``power_idle``, so also no voter disagreement once the link clocks have run
   * - ``power_log``
     - a double error 4 words ahead of the SRAM A walker, another ahead of the SRAM B walker 20 µs later, full set 15 µs after that
     - counters ``0x043`` and ``0x045`` at 1, ``LOG_STATUS`` 2, the entries ``0x10800000`` and ``0x20800000`` plus their word addresses in that order and no lost bit, ``IRQ_STATUS`` bit 0 set, the rest as ``power_idle``
   * - ``power_resets``
     - start, one framing error on each link, stop after frame 1 opens, 27 core resets once the output has drained (64 idle packets in a row), configuration, start, ``0x052`` 5 µs after the next frame opens, ``SOFT_RESET`` bit 0 for 2 µs, full set 1 µs later
     - counters ``0x065`` to ``0x068`` at 1, no drop or lock loss, the rest as ``power_idle``

The full set is ``LOG_STATUS``, log entries 0 to 2, ``IRQ_STATUS``, core status ``0x013`` and counters ``0x040`` to ``0x068``. The frame counters ``0x05B`` and ``0x060`` and ``IRQ_STATUS`` bits 1 to 4 are left to the run by the register map, so for them only agreement between the states is checked.

The ``double`` command flips bits 5 and 40 of one word in an SRAM model, so the zero codeword of the fill becomes a double error. The word lies the given number of words past the next read on that channel's pins. Before the first acquisition every read there is the walker's, so the walker reaches the word about that many scrub steps (1.6 µs each) later. The ``read`` command writes a read to ``reads.txt`` instead of failing the run on its status, and ``mark`` names the reads that follow.

The runs cost one core each. On the machine as loaded during our runs (three runs side by side) they took:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Wall time
   * - ``stalls``
     - 515 µs
     - 74 s
   * - ``drift``
     - 536 µs
     - 74 s
   * - ``resets_a``
     - 612 µs
     - 86 s
   * - ``resets_b``
     - 578 µs
     - 81 s
   * - ``dr8_one_chunk``
     - 424 µs
     - 59 s
   * - ``dr8_short_last``
     - 472 µs
     - 59 s
   * - ``dr8_all_raw``
     - 477 µs
     - 62 s
   * - ``dr5_stop``
     - 660 µs
     - 92 s
   * - ``dr1_hold``
     - 490 µs
     - 73 s
   * - ``link_ring_a``
     - 1,377 µs
     - 72 s
   * - ``link_ring_b``
     - 1,237 µs
     - 61 s
   * - ``zero_frame``
     - 813 µs
     - 32 s
   * - ``clear_framing``
     - 819 µs
     - 38 s
   * - ``clear_lock``
     - 967 µs
     - 50 s
   * - ``clear_recal``
     - 1,716 µs
     - 84 to 97 s
   * - ``ingest_reset_open``
     - 2,247 µs
     - 103 s
   * - ``power_resets``
     - 4 × 824 µs
     - 87 s
   * - ``power_idle``
     - 4 × 437 µs
     - 41 s
   * - ``power_start``
     - 4 × 427 µs
     - 42 s
   * - ``power_log``
     - 4 × 424 µs
     - 43 s

``clear_recal`` and ``ingest_reset_open`` were timed alone on the machine, the first in three runs. The ``power_`` rows are the sums over their four states and were measured later, in a run of the whole target in which ``stalls`` took 16 s and ``dr5_stop`` 21 s. Together the four add about 3.6 min of one core, and with ``JOBS=3`` that whole target took 2 min 41 s.

With ``JOBS=3`` the whole target took 6 min 29 s, with the build of the simulator, lint and the negative checks, and with ``JOBS=4`` and the longer drain (each run about 40 µs longer) 6 min 18 s. The five DR runs add 345 s of one core to the CI, about 2 min of wall time with four jobs. The times of the five runs from ``link_ring_a`` on come from one later run of the whole target with ``JOBS=3``, which took 3 min 16 s on a less loaded machine.

``make -C tb/top test`` also lints ``pcu_top`` (Verilator ``-Wall`` and Yosys ``read_slang``) and runs the negative checks. Damaged copies of the ``stalls`` run's files (a flipped payload bit, a removed data packet, a frame open moved by one period, a missing or truncated report, a counted voter disagreement, one more SRAM write, a write at the end of a slot, a 225° SRAM clock lag, a high-water register that differs, a stop command three periods early, one more frame counted as sent) must each fail the check, and the unchanged copy must pass. The same is done with the ``resets_a`` run, without the extra write, which that run cannot count exactly, and with one more damage: its ingest reset recorded a frame early, so the cut frame is no longer excused from abutting the next one.

``RTL_DIR`` points the build at another copy of the RTL tree, for example one exported with ``git archive``, so the testbench can run on a fixed state of the units while they change.

Further targets, outside CI:

- ``make -C tb/top full`` runs with the real fill (1M words, 7.05 ms simulated, about 20 min). ``rate`` and ``rate_raw`` send full-length frames of 131,072 periods at full rate and report the sustained rates. ``span`` (DR-2) asks for 174,762 periods on links 0, 1 and 3, which the register file clamps to 174,592, and sends two whole frames and a third that the stop closes. Each whole frame must fill its slot up to offset 523,775, and no write may reach past it into the rest of the slot or the next one. It simulates about 29 ms on one core at 4.9 µs a second, about 100 min. Its one run so far wrote frame 0 and the stopped frame 2 into slot 0 of channel A (524,166 writes) and frame 1 into slot 0 of channel B (523,776 writes), both up to offset 523,775 and no further, with nothing written to the other two slots, and frame 0 arrived exact. The run then failed, because the drain ended 23 µs after frame 1 closed, before its first packet, so frame 1 arrived cut and frame 2 not at all. The drain now waits 64 idle packets instead of 24, and ``span`` has not been run again.
- ``make -C tb/top xcheck`` runs 114 µs from power-up three times, once from an all-zero state and twice from random power-up states (``+verilator+rand+reset+2``), and requires every output to be equal at every ``ref_clk`` edge after the power-up reset. A value that no reset or initial value sets would show as a difference. This is a two-state stand-in for a four-state run, see below.
- ``make -C tb/top four_state`` runs ``pcu_top`` in Icarus 13 for 60 µs from power-up with silent front-ends and an idle host port, and fails if a control output is unknown at any ``ref_clk`` edge after 5 µs. It does not compile yet, see below.
- ``make -C tb/top synth`` synthesizes ``pcu_top`` as the release would and writes the netlist.
- ``make -C tb/top netlist`` synthesizes the smoke netlist (``SIMULATION`` defined and the CI fill, which changes only the fill counter's last address), simulates it with our models of the ECP5 logic cells (``tb/top/netlist_cells.sv``) in place of the RTL, and runs the ``smoke`` run on it: three frames of 512 periods, checked as the CI runs are except for the latency, the domain resets, the stops, the SRAM writes and the SRAM clock lag, which have no names in a netlist. Its link buffer levels come from the link status words alone.

Unit testbenches
----------------

.. list-table::
   :header-rows: 1

   * - Testbench
     - Where
     - What it checks
     - Covers
   * - ``tests/model``
     - CI
     - the model's coder, CRC, SECDED, stream and packet formats against their own reference code and fixed vectors
     - DR-8
   * - ``tests/pins``, ``scripts/pinplan.py check``
     - CI
     - the pin plan and the LPF against the Trellis database, and 26 broken variants
     - DR-10
   * - ``tests/flow``
     - CI
     - the crossing check on a one-net design: a delay within the shorter of the source and destination periods passes with a message that names that limit, and one that fits only the destination period fails
     - bound B1
   * - ``tb/common``
     - CI
     - SECDED on 277,818 vectors, upsets in every triplicated primitive, the dual-clock queues with resets of either side, the RAM wrappers and their scrub, three copies after synthesis
     - DR-6 (queues), DR-9 (RAM classes)
   * - ``tb/link``
     - CI short, ``full`` long
     - wrap of the arrival phases, phase sweep over the ring, stop mid-frame, framing errors, dropout, quarter-period spread, deskew, each domain's reset, masked link
     - DR-3, DR-4, DR-5, DR-6, DR-7
   * - ``tb/sram``
     - CI
     - fill, random traffic, traffic and scrub errors, the scrub race, frame patterns on a 4 MB slot, resets in traffic, a four-state run in Icarus, a whole scrub pass outside CI
     - DR-6 (SRAM domain), scrub
   * - ``tb/splitter``
     - CI short, ``full`` long
     - frame writer, chunk reader and splitter with the SRAM controllers: mixed frames, full rate, SRAM, core and ingest resets, output pauses, double errors, the span of a frame slot
     - DR-1, DR-2, DR-6
   * - ``tb/engine``
     - CI
     - every scene class and edge length against the model, raw fallback at the last block, resets of either domain, scrub, upsets in the control state
     - DR-8 (payload CRC), DR-9 (chunk buffer)
   * - ``tb/reorder``
     - CI
     - random writes from six engines, reads at seven cycles, doubles, scrub, reset in traffic
     - DR-9 (reorder slots)
   * - ``tb/stitcher``
     - CI
     - CRC steps and lengths, one-chunk, short-last and all-raw frames against the model, random frames, bursts, double errors, reset, flush, upsets
     - DR-8, DR-9 (slot flag in the trailer)
   * - ``tb/tx``
     - CI
     - random pauses, lanes through the ODDRX2F models, training, double errors, resets of either domain, rate, upsets
     - DR-9 (FIFO flag in the packet header)
   * - ``tb/regbus``
     - CI
     - reset values, registers, the length clamp for every mask, counters, interrupt, log, scrub, domain resets, upsets, a four-state run in Icarus
     - DR-2 (clamp)
   * - ``formal/murphi``
     - ``make model``, outside CI
     - the frame slot, dispatch and scrub protocols
     - DR-6

What is not covered
-------------------

- No four-state run of ``pcu_top`` was made, because ``make -C tb/top four_state`` does not compile. Icarus 13 gives a syntax error on the assignment patterns with ``default`` in the struct parameters ``WRITER_RESET`` and ``SPLITTER_RESET`` of ``splitter_pkg`` (lines 173 and 274). With those two rewritten in a scratch copy, it goes on to refuse the struct ``strobe`` of ``engine_strobe``, which is assigned both continuously and in an ``always_ff`` (lines 47 to 71), and variable indices followed by a part select, such as ``stream[index][18:3]``, in ``link_rx`` (lines 155 and 185 to 191), ``acq_ctrl`` (line 103), ``acq_ctrl_next`` (lines 77 and 78) and ``frame_writer_next`` (lines 185 to 189), where it then aborts on an internal assertion (``elab_lval.cc``, line 1406). All of these are in the units. No error was reported in the top level or in ``tb_four_state.sv``, but Icarus stopped before it had elaborated the whole design. ``xcheck`` is the stand-in until the units compile.
- Line coverage of the top-level runs has not been measured.
- No upset of a protected register is injected at the top level. Fault injection is covered per unit. ``power_log`` places two double errors in SRAM words.
- A reset in the first cycle after another reset ends is tested in the unit testbenches only, because the host port cannot time an access to one cycle.
- DR-1 is run with the channels held by forces at the splitter's request ports, not by a scrub or a chunk read, which cannot be made to last 10 µs from the pins.
- The write count against the frames' words is exact only in runs that lose no frame. In the reset runs only the slot offsets are checked.
- Only ``power_log`` checks the error log, and the runs read no status word beyond the transmitter FIFO state, its error counts (``0x013``) and the interrupt status.
