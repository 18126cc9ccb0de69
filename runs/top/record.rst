Top-level testbench findings
============================

Faults after the port fixes, 2026-12-24
---------------------------------------

Three new runs drive the cases of the last faults found from the pins: an ingest reset at the first open of an acquisition, two core resets during the count-out of refused frames, and a link status clear swept across a recalibration. Each failed on the RTL of commit ``6c43e47`` and passes on commit ``021b252``. ``make -C tb/top test JOBS=6`` passed all 27 runs and both negative checks in 5 min 50 s, on the RTL of ``021b252``.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (``6c43e47``)
     - Cause and fix
   * - ``ingest_reset_open``
     - six frames of 691 periods on mask ``0xF`` sent from old slot contents, ``chunk 0 (link 0) has 0 of its 512 words written since the frame's SLOT_REQUEST``, ECC flags and the double-error interrupt from words past the CI fill
     - the writer's registered event check still held in the cycle the intake dropped an open event at the flush, so the frame was taken and set up from the next word, an old close event; the decisions now skip that cycle
   * - ``core_reset_count_out``
     - ``0x05D`` reads 5 for 62 refused frames, 57 frames still to be counted at the second core reset
     - the counts still to be counted out were scheduler state that a core reset clears; they are now kept through a core reset in a register of their own, and the drop pulse registers no longer lose a pulse as the reset asserts
   * - ``clear_recal``
     - in the 6 of 31 starts whose clear met the recalibration, ``IRQ_STATUS`` reads ``0x00`` and ``0x020`` bit 13 is clear
     - the clear overrode a flag set in its cycle; events around a clear are now held so that every flag level lasts two ``ingest_clk`` cycles and every event after the clear rises its flag

The checker of ``ingest_reset_open`` also compares every period a frame claims with the words an SRAM controller wrote for it, and takes one mask and length for each acquisition. ``core_reset_count_out`` allows one frame for each core reset in its totals, the message in flight at a core reset that the host interface's ``0x05E`` row names. ``clear_recal`` decodes no frames, because its link mask changes at every start.

Not run: ``make -C tb/top full`` and the netlist smoke test.

Faults at the ports, 2026-12-23
-------------------------------

We ran the top level from its pins against the specification with new runs for refused and discarded frames, domain resets at frame starts, link resets at every ring position, zero-period frames, status clears against framing errors and lock losses, and four power-up sequences from random states. Every new run failed on the RTL of commit ``38de84f`` and passes on commit ``112c578`` (``make -C tb/top test JOBS=8``, 2 min 57 s, all 24 runs and both negative checks pass).

.. list-table::
   :header-rows: 1

   * - Run
     - Before (``38de84f``)
     - Cause and fix
   * - ``refused_fill``, ``refused_sram_reset``, ``fill_end_open``
     - after two refused frames in a row no frame opens again (``event 90000206``, link buffer 0 full), one link a period behind after the fill
     - the writer formed ``finished`` in the set-up cycle from the last frame's flags, so a discard ended at once; ``finished`` now waits for the set-up
   * - ``core_reset_open``
     - first frame after a core reset holds three periods of samples taken before it
     - same cause, through the core loss in the take cycle
   * - ``refused_fill`` (counter)
     - ``0x05D`` reads ``0xFFFFFFFF``, ``IRQ_STATUS`` bit 5 set, with the writer mended
     - the splitter sent its lost count as one pulse a cycle; drop pulses now come at most one in 16 cycles
   * - ``ingest_restart``
     - ``link 0 at sample 1892 (+1 periods), link 1 at sample 1892 (+1 periods), the others at sample 1891``
     - the intakes of a frame lost to an ingest reset stayed open until the next open event was decided and took the new frame's first words; the writer now sees the event queue flush and stops them
   * - ``ingest_reset_tail``
     - whole unflagged frame whose last period holds a sample of the restarted acquisition
     - same fix (review finding R5-2)
   * - ``link_ring_a``, ``link_ring_b``
     - ``link 1 period 267 holds 3a49 39c4 39c5 3c40 where the sample was 3a79 39d4 39e5 3c50, filler from period 268``
     - the ring wrote entry 0 through a link reset; it now writes only after the reader's next pointer reset
   * - ``zero_frame``
     - a frame of 0 periods begins a data packet whose header has ``frame_start`` 0
     - the framer asked for a nonzero period count at a packet start
   * - ``clear_framing``, ``clear_lock``
     - counter 37 reads 26 for 28 bad words, counter 33 reads 25 for 28 lock losses
     - the link counter's clear overrode an event in its cycle and the pulse was formed from a change to a nonzero count
   * - ``power_idle``, ``power_start``, ``power_log``, ``power_resets``
     - from random states ``0x013`` reads ``0x00010001``, ``0x059`` and ``0x052`` count, the log loses an entry, ``0x052`` saturates after an ingest reset
     - reset chains, taps, synchronizer stages and compare flags start at their reset values; read errors, reports and taken toggles move only out of reset; each link keeps its last disagreement toggle through an ingest reset

Two checks of the testbench were corrected on the mended design. A frame cut by an ingest reset ends at its shortest link, while the words the longer links gave before the flush are written with it, so the SRAM write count now allows up to two words a link for each frame with the ``reset`` flag (``ingest_restart`` wrote 56,492 words for 56,484 received). In ``ingest_reset_tail`` the flush mostly takes the last word of the frame before each reset, which is then cut to 531 periods with the flag, so the run asks for the two whole frames of its last acquisition instead of eight.

Not run on the mended design: ``make -C tb/top full`` and the netlist smoke test.

Earlier runs
------------

``resets_b`` failed on the two unit faults below, not on the check. Both are fixed: the splitter counts the frames it held at a core reset on a pulse of its own, which the top level merges into counter ``0x05E``, and the stitcher counts a flushed frame only when none of its words reached the transmitter. The run now passes, with counter ``0x05D`` at 0, ``0x05E`` at 2 and ``0x05F`` at 1.

- ``resets_b``, core reset. Frames 0 to 7 opened. The core reset at 215.5 µs came 0.4 µs after the stitcher had taken the end of frame 2, whose tail was still in the transmitter FIFO, so frame 2 arrived cut. Frame 3 was written whole and listed in the splitter, and frame 4 was in the writer's hands (closed by the stop that the register file reset causes, ``event a000014a``). Only frame 4 was counted on counter ``0x05E``. Frame 3 was counted nowhere in one state of the splitter, and on counter ``0x05D`` (dropped by an SRAM reset, though the run has none) in a later one. The register map defines counter ``0x05E`` as the frames lost to a reset of ``core_clk``, and the clock and reset plan says every frame read or being read is lost and counted. The splitter note lists the uncounted listed frames as a deviation from the plan (review finding R3-3). The fix was in the splitter, which now counts every frame it held at the reset.
- ``resets_b``, transmitter reset. The reset at 138.7 µs cut frame 0, whose header the stitcher had already written into the transmitter FIFO. The stitcher counted it (``stitcher_drop``) and the transmitter counted its discarded frame sync too (``flush_drop``), so counter ``0x05F`` reads 2 for one frame. The transmitter note says the stitcher must count a frame only when none of its words was taken before the flush, and the stitcher counted the frame in flight in every case. The fix was in the stitcher.

With the older frame counting, in which ``0x060`` counted the frame ends the stitcher took and ``0x05F`` only the stitcher's drops, the run failed on the core reset alone (four frames never arrived against two drops and one cut).


- ``resets_a``, ingest reset. The cut frame 6 looked as if it held samples 1,001 to 1,329 of the scene. It holds its own samples 3,335 to 3,663, but 328 of its 329 periods are saturated on every link, and the checker took the first place in the scene where its first chunk matched. The checker now compares the whole frame at every candidate place and prefers the one after a recorded open event. The frame was also held to abut frame 7, which the ingest reset does not allow. Both were checker faults, and ``resets_a`` passes.
- ``resets_a``, link reset. A soft reset of link 1 in mid-frame once delivered one wrong word before the filler, with an 8,192-word fill. Period 334 of frame 1 on link 1 held ``0xFFFC`` on all four lanes where the scene has ``0xFFFF``, and filler followed from period 335. The ring wrote entry 0 with lap 0 and zero pairs all through the link reset, and the reader took it when it came to that entry in lap 0. The ring now writes nothing from a link reset until the reader's next pointer reset, and the unit test ``ring_resets`` resets every link at every ring position in both laps.
- ``resets_b``, mass memory model. After a reset of the transmitter the model did not always find the word boundary again, because its search restarts from an event control on its lost lock count, which did not fire under Verilator in one of two runs. The testbench polls that count on the model's clock and restarts the search itself.

