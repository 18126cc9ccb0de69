Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported faults they could show. A second review of the plan raised six more cases, and the changed plan was reviewed again after the specification was written. This table keeps every finding, the fix, and the test or run that covers it. A test is named by its testbench folder and test name (``tb/link: dropout`` is the ``dropout`` test of ``make -C tb/link``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - All four links finish a chunk of one time block together with 512 words buffered. Moving whole 512-word chunks at 70% SRAM efficiency makes link 3 wait 9.75 µs, needing 707 entries of 512.
     - high
     - The frame writer drains the link buffers round-robin in short bursts and writes each word to its chunk-strided address as it arrives.
     - ``tb/splitter: rate`` (four links at full rate, high-water marks asserted below the depth, channel held busy by scrub, frame switch); ``tb/splitter: rate_full`` in full runs
   * - DR-2
     - Three links and 174,762 periods give 1,026 chunks, so chunks 1,024 and 1,025 land outside the 4 MB slot as valid codewords.
     - high
     - The register file clamps the frame length to ``512 * floor(1024 / n)`` (174,592 for three links), and to at least 512.
     - ``tb/regbus: clamp`` (n = 1 to 4); ``tests/model: test_clamp_length``; ``tb/splitter: span`` (slot-end address arithmetic); ``tb/splitter: span_full`` in full runs
   * - DR-3
     - Arrival phases 3, 3, 0, 0 ingest cycles have a linear mean of 1.5 that puts the boundary on two links' arrival.
     - high
     - Circular mean relative to a reference link, spread over a quarter period rejected, relock near the boundary flagged, link-set change recomputes with a flag.
     - ``tb/link: wrap_cycles`` and ``tb/link: wrap_steps`` (20 stop and restart cycles each, equal latency every time)
   * - DR-4
     - With an 8-entry ring two of eight word phases leave a write-to-read spacing of 0 or 7 entries.
     - high
     - 16-entry ring; spacing ``k`` or ``k + 8``, whichever keeps three entries from both pointers, chosen once for all links and held.
     - ``tb/link: phase_sweep`` (forwarded clock phase swept over the ring in 1 ns steps with drift, spacing margin reported)
   * - DR-5
     - When the sample clock stops, words in the front-end pipeline are lost and the stalled ring is read again as valid data.
     - high
     - Two-step stop with a 32-period flush; link-buffer writes blocked after clock activity is lost; the ring's lap bit marks stale entries.
     - ``tb/link: stop_mid_frame``
   * - DR-6
     - An SRAM-domain reset lets the fill overwrite listed frames, and an ingest reset lets a pointer be sampled mid-change.
     - high
     - Joint flush of every dual-clock buffer, listed frames dropped and counted, pointers never sampled while their domain is in reset, reset in the slot model.
     - ``tb/link: resets``; ``tb/splitter: sram_reset``, ``core_reset``, ``ingest_reset``; ``tb/sram``: reset tests; ``tb/tx: tx_reset``, ``core_reset``; ``tb/regbus: domain_resets``; ``tb/common``: FIFO resets of each side; Murphi ``slot`` run with resets
   * - DR-7
     - One framing bit error drops lock and loses up to 24 sample periods.
     - medium
     - Lock is dropped after four bad framing words in a row; an isolated one is counted.
     - ``tb/link: framing_errors``
   * - DR-8
     - Combining only the engines' payload CRCs leaves out the inserted header, chunk header and trailer bits.
     - medium
     - Every inserted field is appended as its own segment.
     - ``tb/stitcher: dr8_one_chunk``, ``dr8_short_last``, ``dr8_all_raw`` (RTL CRC against the model)
   * - DR-9
     - A double error found after the chunk header has gone cannot be flagged in that header.
     - medium
     - Flag scope per stage: chunk header up to the engine's read, frame trailer for reorder slots, next packet header for the transmitter FIFO.
     - ``tb/engine``: chunk-buffer double errors (``ecc`` flag); ``tb/stitcher: double_error`` (``slot_ecc``); ``tb/tx: double_error`` (``fifo_ecc``); ``tb/splitter: double_error``
   * - DR-10
     - The SRAM channel's signals add up to 98 pins, not 97.
     - low
     - Count corrected; 98 pins per channel.
     - ``scripts/pinplan.py check`` and ``tests/pins``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R2-1
     - Link 2 loses its clock for 100 periods in a 131,072-period frame. Placing words by count shifts every later sample of that link into the next frame, and a link that never returns blocks the frame.
     - high
     - While a frame is open, an unlocked link gets one filler word per period and its chunks are flagged ``gap``; it rejoins only at a frame start.
     - ``tb/link: dropout``; Murphi ``slot-fault4`` shows the failure without filler
   * - R2-2
     - Three links at phase 0 and one at 12.5 ns can pick spacings ``k`` and ``k + 8`` that differ by a whole sample period.
     - high
     - The choice between ``k`` and ``k + 8`` is made once for all links.
     - ``tb/link: quarter_spread``
   * - R2-3
     - A data lane one bit late delivers shifted samples with a good CRC, because data lanes carry no known pattern.
     - high
     - Training mode after every clock start: framing pattern ``0xFC00``, training word ``0xFF00`` on every data lane, per-lane one-bit deskew, out-of-range lanes flagged.
     - ``tb/link: deskew`` (one bit late, one bit early, two bits late flagged)
   * - R2-4
     - Three separately placed synchronizers of a triplicated pointer catch a change in different cycles, giving false disagreements or a hung one-hot state.
     - high
     - The three synchronized values are voted before any copy of the receiving logic uses them; synchronizer stages are not counted as disagreements.
     - By construction in ``tmr_cdc_fifo`` and ``ecc_fifo_dc``. RTL simulation samples the three copies alike, so no test shows the failure; ``tb/common`` runs the queues with jittered clocks of unrelated ratios
   * - R2-5
     - A scrub read on the read port of a dual-clock RAM meets a traffic write of the same address and reports a false error.
     - high
     - The scrub walker of a dual-clock RAM uses the write port in the write clock, so scrub and traffic writes meet in one domain, and a disturbed result is discarded whole.
     - Murphi ``scrub`` run and ``scrub-fault1`` to ``scrub-fault4``; ``tb/common``: ECC RAM race at every relative cycle
   * - R2-6
     - A reset of the SRAM domain one cycle after a write address leaves the SRAM with whatever was on the bus, which scrub then reports as a double error every 2 s.
     - medium
     - The SRAM fill runs after every reset of the SRAM domain, before scrub restarts or a frame is accepted.
     - ``tb/sram``: reset one cycle after a write address; Murphi ``slot-fault6``

Review of the changed plan
--------------------------

The specification was reviewed again after it had been written, against the requirements only. Rows whose fix is marked open are in the README's known issues.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R3-1
     - The top level set PLL B's shifted output to a 225° lag, at which the SRAM read setup fails by 0.04 ns on the assumed figures. The controller needs 202.5°.
     - high
     - ``CLKOS_CPHASE`` 5 and ``CLKOS_FPHASE`` 2 at a 600 MHz VCO in the top level (two coarse steps of 90° and two fine steps of 11.25°); the I/O timing note names 202.5° as the one setting.
     - Read budget in the I/O timing note; the top level's PLL parameters
   * - R3-2
     - A reset of the ingest domain alone at period 1,000 of a frame leaves the writer waiting for 130,072 more words per link, and the next frame open reaches a writer in mid-frame.
     - high
     - Fixed. The writer sees the event queue's flush and cuts the frame in hand then, at the shortest link's count, with ``reset`` set. Open: the slot model has no ingest reset.
     - ``tb/splitter: ingest_reset`` (one frame cut, every announced frame sent) and ``ingest_reset_backlog``; ``tb/top: ingest_restart``
   * - R3-3
     - A core reset clears the slot table in the splitter while the writer finishes a frame into a slot the splitter no longer knows, and a full frame is forgotten without a count.
     - high
     - Mostly fixed. ``core_up`` and ``core_ack`` cross like ``sram_up``; the writer counts the frame in hand, and frames written whole but not ended are held in a power-up-only count and counted on the core-reset counter once the splitter is up again. Open: a message still in a queue at the reset can be lost or counted twice, and the slot model has no core reset.
     - ``tb/splitter: core_reset`` (exact accounting); planted faults ``held`` and ``held_route``; ``tb/top: resets_b``
   * - R3-4
     - After a reset of ``tx_clk`` alone the read side believes nine whole packets are in an empty FIFO, and the write side's packet position is left mid-packet, so ``frame_start`` is never set again.
     - high
     - The case did not occur in the RTL: every joint flush already restarted the write-side packet position, and the framer took the written count while it saw the flush. The transmitter note now states both rules, and the framer also takes the count in its first cycle out of reset.
     - ``tb/tx: tx_reset`` (four resets, one with a full FIFO and one 40 words into a packet); the planted fault ``position_kept`` fails it
   * - R3-5
     - An upset in an SRAM address or write-enable pad flop stores a valid codeword at the wrong address, and the stale word is later read clean.
     - high
     - Open. Fold the word address and a slot epoch into the check bits on the SRAM path, so a misplaced or stale word decodes as a double error.
     - None yet
   * - R3-6
     - A link that restarts in 45 µs is still in training when the first frame opens at 51.6 µs, and the plan does not say whether it joins that frame.
     - high
     - Open. Bound the training length in the formats and the front-end restart time so restart plus training plus 1.7 µs stays within 50 µs, or let a link locked in training write filler until its first data period.
     - ``tb/link`` restart tests with the slowest front-end (to be added)
   * - R3-7
     - A link accepted 1.5 steps from the end of the spacing window raises the relock flag on every restart of a stable setup.
     - medium
     - Open. Flag a relock only when a link has moved from its calibrated phase.
     - ``tb/link: wrap_steps`` (to be extended)
   * - R3-8
     - Four raw links at 519 periods need 27 packets in a 25.95 µs frame, 95.9% of the link, above the 92% stated.
     - medium
     - 519 periods is the worst length from 512 up: 95.87% of the link, 27 packets in 25.95 µs. The transmitter note states it.
     - ``tb/tx: rate_worst`` (12 raw four-link frames of 519 periods offered at 5.327 Gb/s; FIFO high-water mark 151 of 240 words)
   * - R3-9
     - A transmitter flush can cut the tail of one frame and the head of the next, and a dropped frame is counted as sent and as dropped.
     - medium
     - The transmitter counts frames itself: sent when the first packet has gone, dropped for each frame start a flush discards. The stitcher must count only frames of which no word reached the transmitter, which is still open.
     - Frame accounting check in every ``tb/tx`` test (sent equals frame starts received, sent plus dropped equals frame starts written); planted fault ``drops_unreported``
   * - R3-10
     - During a mass-memory pause over 10 ms the 16 words ahead of the transmitter FIFO's read pointer are never scrubbed, nor are the stitcher's 16 LUT-RAM output words.
     - medium
     - The stitcher's 16 output FIFO words have their own walker, paced by the scrub step, which corrects a single error while the FIFO is paused (a pass in 128 µs). In the dual-clock FIFO the walker no longer skips a word near the read pointer: it holds the write-back and runs a four-phase request and grant with the read side, which stops its reads first (protocols note, Write-back hold).
     - ``tb/stitcher: fifo_scrub`` (planted fault ``fifo_unscrubbed``); ``tb/common: pause`` (failed with 16 of 24 words left before the change; a walker built in skip mode must fail it); ``tb/tx: scrub_pause``
   * - R3-11
     - One voter after the three synchronizers of a pointer feeds all three copies, so a transient there corrupts every copy.
     - medium
     - Open. Three voters, one per copy, fed by the same three synchronizer outputs.
     - None yet
   * - R3-12
     - The measured unit sizes add up to about 58,000 LUTs against the 48,300 estimate, and four floorplan boxes cannot hold their units.
     - medium
     - Open. Re-total from the measured figures and resize the boxes.
     - The full flow's unit report
   * - R3-13
     - A read followed by a write on the SRAM bus overlaps the SRAM's release of DQ with the FPGA's drive by about 1.1 ns.
     - medium
     - Open. An idle cycle on read-to-write, unless the part's data sheet shows no overlap.
     - None yet
   * - R3-14
     - After a core reset the splitter's first frame number counts every earlier frame as dropped.
     - medium
     - Both frame numbers are cleared only at power-up, and the splitter's expected number is held through a core reset, so frames discarded while it was down are counted from the gap.
     - ``tb/splitter: core_reset``; planted fault ``expected``
   * - R3-15
     - Engine data-path flops, the SPI shift register in its last three cycles and the reorder read request are single flops, so an upset there corrupts data.
     - medium
     - Open. Parity on the engine data path up to the CRC, a CRC check of the stored SPI bits at commit, a triplicated read request.
     - None yet
   * - R3-16
     - The clock-crossing list leaves out the engine's scrub hold, ``sram_up`` and its acknowledges, the command and scrub-tick toggles, and the ``training`` and ``tx_flush`` levels.
     - low
     - The clock and reset plan lists every crossing of ``pcu_top`` with its synchronizer instance and the delay bound it relies on. The routed check of first stages now takes the shorter of the source and destination periods as the limit. The bounds of held-data paths, ring entries and gearing start-up signals are listed but not yet checked from the routed delays.
     - The full flow's crossing report (``scripts/flow/check_cdc.py``)
   * - R3-17
     - The documents disagree on the frame event kinds, the derivation of the 10 ms scrub pace, the SRAM scrub step, the CI fill length, the training-bit sequence, the clamp floor and the empty mask.
     - low
     - One value each, stated once: event kinds in the data path note, the scrub pace and SRAM step (1.6 µs, a pass in 1.68 s) in the protection note, the training bit and the empty mask in the host interface, the clamp floor of 512 in the formats. Some unit notes still repeat an older value and are listed in the known issues.
     - Reading only

Review of the timing and floorplan changes
------------------------------------------

The reset taps, the SRAM controller's skid, the stitcher's order stage and the copy bands were reviewed from the requirements and the changed sections of the specification only. Smaller wording points of that review were fixed in the text and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R4-1
     - The bands of the stitcher (31 columns by 2 rows) and the SRAM controllers (41 by 1) were drawn from the netlist before the stitcher's order stage and the controller's skid. The stitcher's copies then need 396 of 496 flip-flop sites, above the 70% at which the pre-place script stops nextpnr.
     - high
     - ``scripts/derive_bands.py --netlist`` sizes the bands from the netlist to be placed, walking the kept hierarchy, and the committed bands come from the netlist of commit ``2d11819``.
     - Pre-place fill check of the full run ``runs/full/2026-12-21-c`` (no problems on four seeds)
   * - R4-2
     - A counter whose next value comes from one adder feeds all three copies from one carry chain. The packer puts the chain in a slice with the flip-flops of whichever copy it meets first, bit by bit, so some bits of two copies land in one band.
     - high
     - The transmitter's status counters form their next value in each copy. The pre-place log names every flip-flop that follows a paired LUT into another band, and the TMR placement check fails on it. Other counters with the shared next state are open until a run names them.
     - TMR placement check of ``runs/full/2026-12-21-c``
   * - R4-3
     - A band's LUT sites are open to any logic, so the voter of another copy can be placed there, and a defect in that band then reaches two copies on one edge.
     - medium
     - Open. Only flip-flop sites are reserved.
     - None
   * - R4-4
     - The bands of link receivers 0 and 2 and SRAM controller A were drawn where a free placement put them, far from their pins, so the ring write and the command path to the address pads would cross the die in one cycle.
     - high
     - Units with registers at their pins (link receivers, transmitter, SRAM controllers) are centred at their banks.
     - Band table in the floorplan note; ``fe_clk`` and ``sram_clk`` figures of ``runs/full/2026-12-21-c``
   * - R4-5
     - Bound B5 (a reset request reaching a tap no later than the synchronizer) is required, but no flow step checks it, and it does not say which of the three chains it is measured against.
     - medium
     - Open.
     - None
   * - R4-6
     - The taps of pcu_top did not start with the instance prefix of any unit, so the pre-place script would stop on them as protected cells without a unit.
     - high
     - The floorplan maps the taps' names to the units they serve.
     - Pre-place step of ``runs/full/2026-12-21-c``
   * - R4-7
     - A runt pulse on a PLL lock output can set the taps of some units and not the synchronizer, so part of a domain resets alone. Before the taps, the request reached only the three chains.
     - medium
     - Open.
     - None
   * - R4-8
     - Nothing bounds the release net from a tap's voter to loads far from it, such as pad registers.
     - low
     - Open. nextpnr times the set/reset input as a setup check within the clock.
     - Whole-design timing reports
   * - R4-9
     - The testbench records the voted domain resets, which fall two cycles before any tap, so a transfer offered in the first cycle after a reset is timed against the wrong edge.
     - low
     - Open.
     - None
   * - R4-10
     - The SRAM controller's scrub stage list and race table disagree for a traffic write taken eight cycles after the walker's read, and the rule that the scrub holds the skid's head at most two cycles in a row conflicts with the late force flag.
     - low
     - Open. The data are right in either order.
     - ``tb/sram`` race cases
   * - R4-11
     - The SRAM scrub with the skid has stalls that the protocol's scrub model does not contain, and it counts a single error at a different stage.
     - medium
     - Open.
     - None
   * - R4-12
     - The order stage takes the stitcher further over its LUT budget (4,831 against 3,800 in its note).
     - low
     - Open, in the README's LUT list.
     - Unit report of ``make synth``

Review of the frame writer's intakes
------------------------------------

The frame writer's intakes, request entries and two-step event decode were reviewed from the requirements and the writer's part of the splitter note only. Two wording points were fixed in the text and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R5-1
     - With both write request entries held (a scrub step at four links), the text had the next entry take the turn link's address and codeword in every cycle, which would overwrite a held word.
     - high
     - The design loads an entry only while one is free; the text now says so.
     - ``tb/splitter: rate``, ``tb/top`` runs with scrub at four links
   * - R5-2
     - After an ingest reset in mid-frame, the receivers may open the next frame while the writer still holds the lost one, and its intakes can take the new frame's first word on each link into the old frame before the open event's decision lowers their flags, five or more cycles after the event is taken.
     - high
     - Fixed. The writer sees the flush on the event queue's open flag, long before the restarted acquisition's first word, and from then on the intakes of the frame in hand take nothing. The same case arises without a new frame when the flush takes words of a frame whose close event the writer has already taken.
     - ``tb/splitter: ingest_reset_backlog``; ``tb/top: ingest_restart``, ``ingest_reset_tail``
   * - R5-3
     - The intake flags follow a count load two cycles late, while the text forbids a take only in the cycle after the load, and it does not say when the intakes restart after a trim or an ingest cut.
     - medium
     - Open.
     - None
   * - R5-4
     - The upset run left out copy 0 of the intake ready flags.
     - medium
     - The flags drive the ports through their vote, and the upset run now hits every copy.
     - ``tb/splitter: upset``
   * - R5-5
     - The margin between a shortening close and the next frame's words is argued only for a stop's 32 idle periods, not for a cut after a refused transfer.
     - low
     - Open.
     - None
   * - R5-6
     - The messages of a denied frame (``FRAME_WRITTEN``, and ``GAP`` for a link that loses lock in it) are not specified, and taking a frame's first word before the slot answer is not listed as a deviation from the protocol note.
     - low
     - Open.
     - None
   * - R5-7
     - The splitter note says the link buffers flush on the ingest side only at an ingest reset, the link receiver note that they flush jointly with the frame writer.
     - medium
     - Open.
     - None

Review of the port fixes
------------------------

The frame writer's discard and flush handling, the link ring's write hold, the paced drop counts, the status-clear counts, the zero-period frame start and the power-up values were reviewed from the requirements and the changed sections of the specification only. Rows whose fix is marked open are in the README's known issues.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R6-1
     - Four links, the ``ingest_rst`` request rising in read slot 3 of a frame's last period, after the last words of every link and before the close event. All four words reach the writer's intakes and the close event is flushed. The text said the frame is not cut when every link has its words, so it would wait for a close event that never comes and hold its slot until the next open event.
     - medium
     - Text fixed. The writer cuts such a frame whole with ``reset`` and without the ``stopped`` and ``latency`` flags, and only a frame whose close event was taken and which has every word is left to end normally; the RTL already did this.
     - None at the top level for read slot 3 (``ingest_reset_tail`` sweeps the reset around the next frame's open). Open.
   * - R6-2
     - Link 3 holds a deskew fault, the host clears ``IRQ_STATUS`` bit 4 and masks link 3. A later deskew fault of link 1 raises no interrupt, because the interrupt takes rising edges of the OR of all deskew faults, which ``ACQ_COMMAND`` bit 2 does not clear, and each core reset raises bit 4 again for link 3's old fault.
     - medium
     - Open. An edge per link's fault bit, ORed after the edge detection, or a sticky copy for the interrupt that bit 2 clears.
     - None
   * - R6-3
     - Link reset request rising inside the setup or hold window of a ``link_clk`` edge, with the write pointer at 6 in lap 0 and spacing 5. The asynchronous reset moves the write enable, address and lap of the distributed RAM in the edge that samples them, so one entry the reader still takes as data can be written with lap 0 and wrong bits.
     - low
     - Open. Stop the ring's writes synchronously from the ``link_clk`` chain end and let only the pointer reset request move the pointer and lap. ``ring_resets`` runs in simulation and cannot show it.
     - None
   * - R6-4
     - One upset in a ring copy turns the ring's disagreement toggle and is counted. A later link reset clears the toggle, and ``link_rx`` counts a second disagreement that did not happen.
     - low
     - Open. Keep the ring's toggle through a link reset, as the ingest side's last-seen toggle is kept.
     - None
   * - R6-5
     - Frames of 512 periods, a core reset held 100 ms, so 3,906 frame numbers form a gap. The splitter counts the gap out at one frame in 16 cycles (694 µs), and a second core reset 300 µs after the splitter is up loses about 2,220 counts. Counter ``0x05D`` does not say so.
     - low
     - Fixed. The drop counts still to be counted out and their wait are kept through a core reset in a register of their own, cleared only at power-up.
     - ``tb/top: core_reset_count_out`` (62 refused frames, two core resets in the count-out), ``tb/splitter: drop_burst_core_reset``, ``held_core_reset_twice``
   * - R6-6
     - A core reset while the writer holds a frame. The clock and reset plan said the frames listed in the splitter are counted on ``0x05E``, which read literally counts the writer's frame twice, once by the writer and once as listed.
     - low
     - Text fixed: the plan now counts the frames written whole and not yet ended, as the host interface and the splitter note do.
     - ``tb/splitter: core_reset``
   * - R6-7
     - A link's 16-bit framing-error or lock-loss status count at ``0xFFFF`` takes one more event and wraps to 0. The top level forms counter pulses from a change of the count to a nonzero value, so counters ``0x061`` to ``0x068`` miss one event per wrap.
     - low
     - Open. Saturate the status counts, or also pulse on a change to zero without a clear.
     - None

Review of the drop count and flag fixes
---------------------------------------

The frame writer's event check at a flush, the drop counts kept through a core reset and the link flags around a status clear were reviewed from the requirements and the changed text and RTL only, with cases worked by hand. The fixes of R7-1 to R7-4 went into the same change set.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R7-1
     - ``flag_relock`` set from an earlier relock, the host writes ``ACQ_COMMAND`` bit 2, and another link's relock comes in the ingest cycle that takes the clear. With the event taking precedence over the clear, the flag stays high with no edge, and ``IRQ_STATUS`` bit 2 is never set for the second relock.
     - medium
     - Fixed. A clear that meets an event takes the flags low for two cycles, and the event sets its flag after that, so its rise reaches the interrupt.
     - ``tb/link: relock_clear``, ``cut_clear``, ``recal_clear``
   * - R7-2
     - An event one cycle before a clear made its flag high for one ``ingest_clk`` cycle (12.5 ns), and an event one cycle after a clear on a set flag made it low for one cycle. Both are shorter than two ``core_clk`` periods, so the level crossing can miss them and the event leaves no interrupt.
     - medium
     - Fixed. Every flag level lasts at least two ``ingest_clk`` cycles: a clear in the cycle after a rise acts a cycle later, and events during the two low cycles after a clear are held.
     - ``tb/link: relock_clear``, ``cut_clear``, ``recal_clear``; ``tb/top: clear_recal``
   * - R7-3
     - The splitter's drop pulse registers were cleared by ``core_rst``. A pulse registered on the edge at which a soft core reset is written is cleared before the crossing takes it, while the count has already gone down, so ``0x05D`` ends one short, about once in 16 core resets during a count-out.
     - medium
     - Fixed. The pulse registers are cleared only at power-up and take no pulse while ``core_rst`` is asserted, the term that holds the counts.
     - ``tb/splitter: drop_burst_core_reset`` (a core reset at 17 offsets from a drop pulse), ``held_core_reset_twice`` (a third core reset 0 to 4 cycles after the splitter is up)
   * - R7-4
     - A core reset asserted in the cycle after the splitter comes up and adds the frames held at the last reset to its count. The count of frames held still holds them, because it loads only once the splitter is up, so the next time up adds them again and ``0x05E`` counts them twice.
     - low
     - Fixed. The count of frames held is emptied in the cycle it is added.
     - ``tb/splitter: held_core_reset_twice``
   * - R7-5
     - The count of frames held follows the scheduler a cycle late, so a frame closed on the last edge before a core reset asserts is in neither the count nor any other, and is counted nowhere.
     - low
     - Open, stated in the splitter note. Taking the count from the scheduler's next state would put a subtraction behind the scheduler's next-state logic, on ``core_clk``'s critical paths.
     - None
   * - R7-6
     - The hold of the drop counts, like those of the expected frame number and the frames held, selects with ``core_rst``, whose assertion from a PLL lock loss is asynchronous. A reset asserted in the setup window of an edge at which the count changes can load a mixture of old and new bits into all three copies, since they share one next value.
     - low
     - Open. Take the hold from a copy of the reset that asserts synchronously.
     - None
   * - R7-7
     - An upset in the drop count register while ``core_rst`` is asserted is repaired, but the splitter's mismatch output is held in reset, so the disagreement is not counted on ``0x055``. The same holds for the expected frame number and the frames held.
     - low
     - Open.
     - None
   * - R7-8
     - Text: the scheduler state was given as 186 bits (190 in the RTL, and 211 against 215 before), the splitter's bit total was not updated, the host interface's Counters section said a core reset loses none of a count-out while R7-3 lost one, the note said frames held at a second core reset are added while R7-4 counted them twice, the host interface had no row for a clear meeting a flag event, and the note said an open event held at the flush is dropped where one already taken opens a frame.
     - low
     - Text fixed, with R7-3 and R7-4 fixed in the RTL.
     - None

Review of the flag hold rule
----------------------------

The two-cycle levels of the link flags, the splitter's drop pulse registers and the count of frames held emptied as it is added were reviewed from the requirements, the two changes and the sections they touch, with cases worked by hand and an exhaustive model of the flag logic over 8 to 10 cycles outside the project.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R8-1
     - ``flag_relock`` is set and the host has cleared ``IRQ_STATUS`` bit 2 but not the flags. A start with a new link mask recalibrates and ``flag_recal`` rises, but the top level ORs the two flags before they cross, so the level stays high and bit 2 is not set.
     - medium
     - Open, stated in the host interface's Interrupt table. Cross the two flags separately and set bit 2 on a rise of either.
     - None
   * - R8-2
     - As R7-6, with the new pulse registers: a ``core_rst`` from a PLL lock loss that reaches the pulse registers and the drop counts on different sides of an edge counts a frame twice or not at all, and a split between the copies can change the count by 255.
     - medium
     - Open with R7-6.
     - None
   * - R8-3
     - A relock, then an ingest reset a few ns after the edge that raised its flag: the flag is high for less than a cycle. A recalibration held for after a clear, then an ingest reset: the flag never rises, and the new calibration stays in force.
     - low
     - Text: the link group note says an ingest reset clears the flags and the held events at once. Open as a fault.
     - None
   * - R8-4
     - A second status clear one or two cycles after the first, or three when the first waited, drops the events held for after the first.
     - low
     - Text: the note says so, and that the host's clears reach the group at least one SPI transaction apart, so the host cannot cause it.
     - None
   * - R8-5
     - The count of frames held lags the records by a cycle in two more ways: a frame ended on the last edge before a core reset is counted as held although it was sent, and frames dropped from the ring by an SRAM reset on that edge are counted as SRAM drops and as held.
     - low
     - Open, listed in the splitter note with R7-5, for the same reason.
     - None
   * - R8-6
     - Text: the link group note said all four flags set the interrupt (the cut flag sets none, and relock and recalibration are one level), the host interface's row said every event before a clear gives a rise the interrupt sees, a port row pointed the wrong way, and the power-up paragraph of the clock and reset plan did not list the pulse registers or the count of frames held.
     - low
     - Text fixed.
     - None

Findings from verification and implementation
---------------------------------------------

These came from running the checks on the design, not from reading the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V-1
     - Yosys ``autoname`` names a cell after a nearby net, through an input when its output has no public name. The TMR netlist check counted source registers next to a copy as part of it, and the pre-place script constrained a LUT paired with a flip-flop of another copy, so the placer's legaliser never ended.
     - high
     - The netlist check takes a flip-flop into a copy only from that copy's source locations in the flattened reference. The floorplan constrains flip-flops named from their own output, and a LUT only with the flip-flops it alone drives.
     - ``make synth`` (TMR netlist check) and ``make negative-flow``; the floorplan's count equals the check's (15,273 flip-flops)
   * - V-2
     - A planted fault that no longer gives back a buffer after an SRAM reset passed ``tc_dispatch_cut_frame``, because the reset came before any chunk read was in flight.
     - medium
     - The test waits for a read in flight before the reset.
     - ``tb/splitter`` negative checks (``rewind``)
   * - V-3
     - A reset value of one on the dual-clock ECC RAM's write mismatch flag passed the RAM testbench, which only required some mismatch after walker upsets.
     - medium
     - The testbench requires no mismatch from reset until its first walker upset.
     - Planted-fault row ``m10``
   * - V-4
     - A shared next state formed from one vote (used in the link receivers, splitter, stitcher and register bus to save area) does not mask a transient in that one voter or logic cone at a clock edge. Upsets in the stored copies are still masked.
     - medium
     - None. The requirement covers upsets in protected state; the three stored copies and their separation are kept and checked.
     - Upset runs of ``tb/link``, ``tb/splitter``, ``tb/stitcher`` and ``tb/regbus``
   * - V-5
     - In the whole-design place and route without the floorplan (seed 1), every domain reset was the voted output of one synchronizer, wired to every unit. The worst ``core_clk`` path, 12.8 ns against 11.1, ran from a ``core_rst`` chain through its voter, placed in engine 0, to the transmitter FIFO's block RAM enable. The worst ``tx_div_clk`` path, 10.1 ns against 7.1, ran the same way from the transmitter's reset chain to its FIFO block RAM.
     - high
     - Every unit, and every part of a unit placed apart, takes each domain reset from a ``reset_tap`` of its own. The tap registers the synchronizer's three chain ends for two cycles and votes them beside its loads, so the release crosses the die only as registered chain ends (clock and reset plan, section Resets).
     - ``tb/common: reset_tap``; every unit testbench and the ``tb/top`` runs with each domain reset alone. The next whole-design place and route has not been run.
   * - V-6
     - With the copies bound to sub-boxes, the static placer never finished its strict legalisation in four full runs. It does not see regions while it solves, and its legaliser searches for a site at random outward from the solver's spot, so a cell bound far from that spot takes millions of tries.
     - high
     - The pre-place script places the copy cells itself in bands, checking each site with nextpnr, and keeps other flip-flops off the bands (floorplan note, Pre-place script).
     - Six placements of the netlist of commit ``3e4dd95`` legalised; the full run ``runs/full/2026-12-21-c``
   * - V-7
     - In the full run without the floorplan, the worst ``sram_clk`` path (14.9 ns against 6.67) ran from the frame writer's state through the SRAM controller's ready, which depended on ``req_write`` in the same cycle, into the chunk reader's and writer's next state and a link buffer's drain register.
     - high
     - ``req_ready`` is a registered output behind a two-entry skid at the controller's port (SRAM controller note, Normal operation).
     - ``tb/sram: port`` and the other ``tb/sram`` runs; ``runs/full/2026-12-21-c``
   * - V-8
     - The worst ``core_clk`` path on three of four seeds (13.4 to 15.6 ns against 11.1) ran from the splitter scheduler through the stitcher's queue pop and back into the scheduler in one cycle.
     - high
     - The stitcher takes the order queue through a two-entry stage of its own, so ``oq_ready`` comes from a register. The engines' start, done and free handshakes were registered as well.
     - ``tb/stitcher: queue_rate`` and the planted faults ``skid_lost`` and ``half_rate_queue``; ``runs/full/2026-12-21-c``
   * - V-9
     - A frame discarded right after another frame was ended in its set-up cycle, from the previous frame's ``closing`` and ``all_reached``, before it took a word. Its words stayed in the link buffers for the next frame, until a buffer filled and no frame opened again. It took two discards in a row after a fill, or one after a frame written whole before a core reset.
     - high
     - The writer ends no frame in its set-up cycle.
     - ``tb/splitter: core_down_discards``; ``tb/top: refused_fill``, ``refused_sram_reset``, ``fill_end_open``, ``core_reset_open``
   * - V-10
     - Events of one flag in two consecutive ingest cycles, the first rising the flag and the second in the cycle of a status clear. The clear waits a cycle for the rise to last two cycles, and the second event, in the clear's cycle, was neither kept in the flag nor held for after the clear, so the flag ended low.
     - medium
     - Events from the clear's cycle on are held while the clear waits, and set their flags after the two low cycles.
     - ``tb/link: relock_twice_clear``
