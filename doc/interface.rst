Host interface
==============

The host reaches the image through an SPI port and an interrupt line. Every transaction carries one 32-bit word to or from a 15-bit word address, with a check byte on the command and one on the whole frame. Configuration registers are held in three copies. Status words are read from the units in their own clock domains when the host asks for them. Event counters and a log of double errors are kept in an ECC block RAM. This note gives what the host sees, and what it can rely on where two requests meet. The register bus's own unit note describes how it is built.

SPI transaction
---------------

The port works in SPI mode 0. SCK idles low, the target samples MOSI on the rising edge, and the host samples MISO on the rising edge. A transaction is 64 rising edges with CS low, most significant bit first.

.. list-table::
   :header-rows: 1

   * - Edges
     - MOSI
     - MISO
   * - 0 to 15
     - command: bit 15 is 1 for a read, bits 14 to 0 the word address
     - 0
   * - 16 to 23
     - command check, CRC-8 of edges 0 to 15
     - 0
   * - 24 to 55
     - write data (any value in a read)
     - read data (0 in a write)
   * - 56 to 63
     - frame check, CRC-8 of edges 0 to 55
     - status

::

   CS_N  ‾‾‾\_______________________________________________________________/‾‾‾
   SCK   _____/‾\_/‾\_ .. _/‾\_/‾\_ .. _/‾\_/‾\_ .. _/‾\_/‾\_ .. _/‾\_/‾\_______
   MOSI  ====< R >< A14 > .. < A0 >< K7 > .. < K0 >< D31 > .. < D0 >< F7 > .. < F0 >
   MISO  _______0_______ .. ________0_____ .. _____< D31 > .. < D0 >< S7 > .. < S0 >__

The CRC is 8 bits with polynomial ``0x07``, a register that starts at zero, no reflection and no final inversion, so a message followed by its own CRC leaves zero. A write of ``0x00000001`` to address ``0x001`` is sent as the bytes ``00 01 07 00 00 00 01 07``.

Host timing
~~~~~~~~~~~

These follow from the oversampling in ``core_clk`` (two synchronizer stages and an edge detector) and from the I/O timing note, section Host port.

- SCK at most 10 MHz, each level at least 45 ns.
- MOSI changes at most 10 ns after a falling edge.
- At least 60 ns from CS falling to the first rising edge, and CS high for at least 50 ns between transactions.
- CS rises no earlier than the falling edge after the 64th rising edge.
- MISO changes 22 to 45 ns after each rising edge that the target has seen, and is low whenever CS is high.

Edges after the 64th are ignored and MISO stays low.

Outcome
~~~~~~~

- The command check is tested at the 24th edge. A read that fails it returns whatever was fetched and reports it in status bit 4. A write that fails it is refused.
- The read fetch starts after the 16th edge and its data is taken at the 24th. Eight SCK periods cover the longest fetch, a status word of another clock domain.
- A write takes effect when the target sees the 64th edge, and only if both checks pass. Until then nothing is changed. A clear of counters or of the log acts one ``core_clk`` cycle later.
- A transaction that ends before its 64th edge changes nothing.
- A CS pulse with no rising SCK edge that stays low for 11.1 ns (one ``core_clk`` period) or more is a transaction that ended before its 64th edge, and sets status bit 1. A shorter one may be missed.

.. list-table:: Status byte
   :header-rows: 1

   * - Bit
     - Meaning
   * - 7 to 5
     - ``101``, so a floating or stuck line is seen
   * - 4
     - the command check of this transaction failed
   * - 3
     - read data error: the data was not ready at the 24th edge (its domain is in reset), or the counter or log word had an uncorrectable error. The data field is then zero or the word as stored.
   * - 2
     - a read of an unmapped address (data zero), or a write to an address that is not writable (nothing changed)
   * - 1
     - the previous transaction did not complete: it ended before its 64th edge or failed a check, so a write in it was not made
   * - 0
     - the interrupt is asserted

Register map
------------

Addresses not listed read as zero with status bit 2. Bits not listed read as zero and ignore writes. Write-only registers read as zero. Registers marked TMR are held in three voted copies.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Field
     - Bits
     - Reset
     - Access
     - TMR
   * - ``0x000``
     - ``ID``
     - identifier
     - 31:0
     - ``0x50435501``
     - RO
     - constant
   * - ``0x001``
     - ``ACQ_CONTROL``
     - acquisition enable
     - 0
     - 0
     - RW
     - yes
   * -
     -
     - link mask, bit ``l`` for link ``l``
     - 7:4
     - ``0xF``
     - RW
     - yes
   * -
     -
     - frame class; 2 and 3 are reserved and must not be written
     - 9:8
     - 0
     - RW
     - yes
   * - ``0x002``
     - ``FRAME_LENGTH``
     - frame length in sample periods; a value above 1,048,575 is stored as 1,048,575
     - 19:0
     - 131,072
     - RW
     - yes
   * - ``0x003``
     - ``FRAME_LENGTH_EFFECTIVE``
     - the length the link group receives, clamped
     - 19:0
     - 131,072
     - RO
     - from TMR
   * - ``0x004``
     - ``ACQ_COMMAND``
     - start, stop, clear link status, clear high-water marks (link buffers and transmitter FIFO); write 1
     - 3:0
     - 0
     - WO
     - pulses
   * - ``0x005``
     - ``TX_CONTROL``
     - transmitter training
     - 0
     - 1
     - RW
     - yes
   * - ``0x006``
     - ``SOFT_RESET``
     - reset of ``ingest_clk``, ``sram_clk``, ``tx_clk``, held while set
     - 0, 1, 2
     - 0
     - RW
     - yes
   * -
     -
     - reset of ``link_clk[l]``, held while set
     - 7:4
     - 0
     - RW
     - yes
   * -
     -
     - reset of ``core_clk`` for 31 cycles; write 1, reads 0
     - 8
     - 0
     - WO
     - yes
   * - ``0x007``
     - ``SCRUB_ENABLE``
     - scrub pacing of RAM class ``k`` in bit ``k`` (classes below)
     - 8:0
     - ``0x1FF``
     - RW
     - yes
   * - ``0x008``
     - ``IRQ_STATUS``
     - interrupt sources (below); write 1 to clear
     - 6:0
     - 0
     - RW1C
     - yes
   * - ``0x009``
     - ``IRQ_ENABLE``
     - 1 lets the source assert ``irq_n``
     - 6:0
     - 0
     - RW
     - yes
   * - ``0x00A``
     - ``COUNTER_CONTROL``
     - clear every counter; write 1
     - 0
     - 0
     - WO
     - yes
   * - ``0x00B``
     - ``LOG_STATUS``
     - entries in the log, 0 to 256
     - 8:0
     - 0
     - RO
     - yes
   * -
     -
     - full: a double error found the log full and was not logged
     - 16
     - 0
     - RO
     - yes
   * - ``0x00C``
     - ``LOG_CONTROL``
     - empty the log; write 1
     - 0
     - 0
     - WO
     - yes
   * - ``0x010`` to ``0x017``
     - core status words
     - below
     - 31:0
     - unit state
     - RO
     - in the units
   * - ``0x018`` to ``0x01B``
     - SRAM-domain status words
     - below
     - 31:0
     - unit state
     - RO
     - in the units
   * - ``0x020`` to ``0x027``
     - link status words
     - below
     - 31:0
     - unit state
     - RO
     - in the units
   * - ``0x040`` to ``0x068``
     - counters
     - below; a write of any value clears the counter
     - 31:0
     - 0 at power-up
     - RO, W clears
     - SECDED RAM
   * - ``0x100`` to ``0x1FF``
     - error log entries 0 to 255
     - below; entries at or above the count read as zero
     - 31:0
     - 0 at power-up
     - RO
     - SECDED RAM

A start acts only while the acquisition enable is set. A stop, or clearing the enable, ends acquisition, and a start and a stop in one write act as a stop.

The clamp is to ``512 * floor(1024 / n)`` periods for the ``n`` links of the mask and to at least 512, as fixed in the data formats document, section Frame in an SRAM slot. A mask of no links is clamped as one link, which is the value ``FRAME_LENGTH_EFFECTIVE`` reads. No frame opens while the mask is empty.

.. list-table:: Clamped maximum
   :header-rows: 1

   * - Links in the mask
     - Maximum length
   * - 0 or 1
     - 524,288
   * - 2
     - 262,144
   * - 3
     - 174,592
   * - 4
     - 131,072

The mask and the clamped length reach the link group together, so the link group never sees a length clamped for another mask.

Reset values
~~~~~~~~~~~~

A reset of ``core_clk`` returns every configuration register to its reset value, so acquisition stops (``ACQ_CONTROL`` enable 0), the training bit is set, the interrupt enables clear and scrub pacing is on for every class. The counters and the log keep their contents through it. They are cleared only by the host. A reset of another domain alone leaves the registers as they are, and the configuration reaches the link group again once ``ingest_clk`` leaves reset.

The transmitter sends training packets while the training bit of ``TX_CONTROL`` is set or while its own training hold is set. Every reset of ``tx_clk``, the power-up reset included, sets the hold, and the hold clears once the transmitter sees the bit set. The host therefore starts data as follows:

- after the power-up reset or a reset of ``core_clk``, the bit is already set, and one write of 0 starts data,
- after a reset of ``tx_clk`` alone, the bit may still be clear, and the host writes 1 and then 0.

Core status word ``0x014`` bit 31 is set while a training packet is being sent. Training starts and stops only at packet boundaries.

Interrupt
---------

``irq_n`` is open-drain and active low. It is asserted while any bit of ``IRQ_STATUS`` is set with its ``IRQ_ENABLE`` bit, starting one ``core_clk`` cycle after the bit is set, and it floats high with the board pull-up otherwise, during configuration too.

.. list-table::
   :header-rows: 1

   * - Bit
     - Source
     - Set when
   * - 0
     - double error
     - any RAM class reports an uncorrectable word (counters 1, 3, ... 17 move)
   * - 1
     - frame dropped
     - any drop counter (28 to 31) moves
   * - 2
     - link latency flag
     - the link group's relock margin or recalibration flag rises while the other is clear (the two are ORed before they cross)
   * - 3
     - link spread rejected
     - the link group's spread flag rises
   * - 4
     - deskew range
     - a data lane of any link is flagged outside one bit
   * - 5
     - counter saturated
     - a counter is written at its maximum, on every scan while it stays there
   * - 6
     - log full
     - a double error finds the log full

The three link flags are sticky in the link group until ``ACQ_COMMAND`` bit 2 clears them, and the interrupt takes their rising edges, so clearing the source bit does not wait for the flag to fall. A link flag still set when a reset of ``core_clk`` ends sets its source again. The deskew faults (link status ``0x021``) are not cleared by ``ACQ_COMMAND`` bit 2. They clear at the next training in which every lane of the link lies within one bit. A saturated counter sets bit 5 again until the counter is cleared.

Counters
--------

Every counter is 32 bits and stops at ``0xFFFFFFFF``. A counter reads the events up to about 70 ``core_clk`` cycles before its fetch. It counts exactly while it takes at most six events in any 64 consecutive ``core_clk`` cycles (0.71 µs). Seven or more events between two visits of its slot in the 64-cycle scan set it to ``0xFFFFFFFF`` as if it had overflowed, so seven events within 64 cycles may be counted or saturate it. A saturated counter means either more than 2^32 − 1 events or a burst faster than the counter can follow. In both cases the saturation interrupt source is set.

Events of one counter that come from several RAMs of one class in the same cycle of ``ingest_clk`` or ``sram_clk`` count as one. Sources in ``core_clk`` that fire in the same cycle are all counted.

Frames found lost in a group are counted out at a pace that the counter follows, so a large group never saturates it. The frames of a gap in frame numbers (``0x05D``) and those held in the splitter at a core reset (``0x05E``) arrive at one every 16 ``core_clk`` cycles, and the frame starts discarded by a transmitter flush (``0x05F``) at one a packet (0.92 µs). A counter read while such a group is being counted out is short of its final value. A core reset during the count-out of ``0x05D`` or ``0x05E`` delays the rest of it but loses none.

.. list-table:: RAM classes (single errors at ``0x040 + 2k``, double errors at ``0x041 + 2k``)
   :header-rows: 1

   * - ``k``
     - Class
     - Sources
   * - 0
     - link buffers
     - scrub of the four link buffers (``ingest_clk``) and the writer's reads of them (``sram_clk``)
   * - 1
     - SRAM A
     - SRAM controller A, traffic and scrub
   * - 2
     - SRAM B
     - SRAM controller B, traffic and scrub
   * - 3
     - chunk buffers
     - scrub of the six write sides (``sram_clk``) and the engines' reads
   * - 4
     - reorder slots
     - all 24 slots, traffic and scrub
   * - 5
     - transmitter FIFO
     - traffic reads in ``tx_clk`` and scrub
   * - 6
     - stitcher RAMs
     - traffic and scrub
   * - 7
     - splitter and writer RAMs
     - splitter (``core_clk``) and frame writer and chunk reader (``sram_clk``)
   * - 8
     - register bus store
     - the counter and log RAM itself, traffic and scrub

.. list-table:: Other counters
   :header-rows: 1

   * - Address
     - Counter
     - Counts
   * - ``0x052``
     - voter disagreements, link receivers
     - cycles with a disagreement, in ``ingest_clk`` and ``link_clk`` and in the read side
   * - ``0x053``, ``0x054``
     - voter disagreements, SRAM controllers A and B
     - cycles with a disagreement
   * - ``0x055``
     - voter disagreements, frame writer and splitter
     - cycles with a disagreement, in each domain
   * - ``0x056``
     - voter disagreements, engines
     - cycles with a disagreement, per engine in ``core_clk`` and once for all write sides in ``sram_clk``
   * - ``0x057``, ``0x058``, ``0x059``
     - voter disagreements, reorder buffer, stitcher, transmitter
     - cycles with a disagreement
   * - ``0x05A``
     - voter disagreements, register bus
     - cycles with a disagreement, in each of its domains
   * - ``0x05B``
     - frames accepted
     - frames granted a slot by the splitter
   * - ``0x05C``
     - frames dropped, no slot
     - ``SLOT_DENY``
   * - ``0x05D``
     - frames dropped, SRAM reset
     - listed frames dropped by a reset of ``sram_clk``, and frames lost before listing. These are found from the gap in frame numbers at the next slot request, so a frame discarded while the splitter is still down after a reset of ``core_clk`` is counted here too
   * - ``0x05E``
     - frames dropped, core reset
     - frames lost to a reset of ``core_clk``: the frame that the frame writer holds, plus the frames written whole and not yet ended in the splitter, which are counted once the splitter is up again. A message in flight between the writer and the splitter at the reset can leave one frame uncounted or counted twice, as described in the frame writer, chunk reader and splitter note, section Resets
   * - ``0x05F``
     - frames dropped, transmitter reset
     - frames lost to a transmitter flush: frames the stitcher drops before any of their words reach the transmitter, plus frame starts the transmitter's flush discards before their first packet is sent
   * - ``0x060``
     - frames sent
     - frames whose first packet the transmitter has sent, counted on its read side
   * - ``0x061`` to ``0x064``
     - lock losses, links 0 to 3
     - lock dropped while the sample clock runs
   * - ``0x065`` to ``0x068``
     - isolated framing errors, links 0 to 3
     - bad framing words counted by the receiver

A voter disagreement is counted once per cycle per unit and domain, however many registers of that unit disagree in the cycle. An upset in one copy of a voted register is repaired on the next edge, so it counts one. An upset in a delay line (a valid pipeline built without a voter per copy, as the protection primitives document describes under Delay lines and shared next state) counts once for each cycle until it leaves the line.

Error log
---------

The log holds the first 256 double errors since it was last emptied, in the order they reached the register bus.

.. list-table:: Log entry
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - RAM class, as in the counter table
   * - 27:24
     - instance: link for the link buffers, engine for the chunk buffers, 1 for the frame writer and chunk reader and 0 for the splitter in class 7, else 0
   * - 23
     - found by the scrub walker (link buffer and chunk buffer scrub, and SRAM controllers when they say so)
   * - 22
     - lost: at least one double error of the same clock domain, reported no later than this one, is missing from the log
   * - 21:20
     - zero
   * - 19:0
     - word address; for the reorder buffer the slot in 13:9 and the word in 8:0; for the stitcher the completion table entry (0 to 23) or ``0x100`` plus the word of its output FIFO (0 to 15)

Each of ``ingest_clk`` and ``sram_clk`` passes one report at a time to ``core_clk``, and ``core_clk`` keeps one of its own until it is written, so a burst of double errors can lose entries. The counters still count every one. A word with a double error is found again on every scrub pass until traffic overwrites it, and is logged again each time.

Status words
------------

The status words are assembled at the top level (``pcu_top``) from the units' status ports. They are read in the unit's own clock domain when the host asks, and a word read while its domain is in reset returns zero with status bit 3. The layout below is the one the top level builds.

.. list-table:: Core status words
   :header-rows: 1

   * - Address
     - Bits
     - Content
   * - ``0x010``, ``0x011``, ``0x012``
     - 23:0
     - transmitter data, idle and training packets sent, wrapping. They count on through a reset of ``tx_clk`` and may count a packet that the reset cut.
   * - ``0x013``
     - 31:16, 15:0
     - transmitter FIFO double and single errors, wrapping
   * - ``0x014``
     - 31, 30, 29, 28
     - training packet being sent, mass memory ready, gearing ready, FIFO flushing
   * -
     - 21:11, 10:0
     - FIFO high-water mark since its last clear, FIFO level
   * - ``0x015``
     - 31:29
     - PLL C, B and A locked
   * -
     - 13:9, 8:0
     - reorder slot and word of the last double error
   * - ``0x016``, ``0x017``
     - 31:0
     - zero

.. list-table:: SRAM-domain status words
   :header-rows: 1

   * - Address
     - Bits
     - Content
   * - ``0x018``, ``0x019``
     - 31:16, 15:0
     - SRAM channel A (B) double and single errors counted by the controller
   * - ``0x01A``, ``0x01B``
     - 31, 19:0
     - channel A (B) fill running, address of its last double error

.. list-table:: Link status words
   :header-rows: 1

   * - Address
     - Bits
     - Content
   * - ``0x020``
     - 31:29, 28, 27, 26
     - acquisition state, sample clock running, frame open, calibration held
   * -
     - 25:24, 23, 22:19, 18:15
     - read phase, spacing window high, boundary, links of the calibration
   * -
     - 14, 13, 12, 11
     - spread, recalibration, relock and cut flags
   * -
     - 7:4, 3:0
     - links aligned, links locked
   * - ``0x021``
     - 31:16, 15:0
     - frames cut, deskew faults (link ``l`` in bits ``4l+3`` to ``4l``)
   * - ``0x022`` to ``0x025``
     - 31:22, 21:19, 18:15, 14:7
     - link 0 to 3: buffer high-water mark, arrival phase, spacing, deskew
   * - ``0x026``, ``0x027``
     - 31:16, 15:0
     - lock losses counted by links 1 and 0 (3 and 2), wrapping, cleared by ``ACQ_COMMAND`` bit 2

The meaning of each field is in the unit notes of the transmitter, the reorder buffer and the front-end link receiver, and in the SRAM controller's ports.

Scrub pacing
------------

While a class's ``SCRUB_ENABLE`` bit is set, its walkers are stepped at the pace that the protection primitives document gives under Scrub pace, which keeps every pass within the specification's 10 ms and 2 s. A walker whose bit is clear gets no steps, so the limits hold only with every bit set, as after a reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Host clear of a counter and an event of that counter in the same cycle
     - The clear acts in the cycle after the one in which the 64th edge of the write is seen. An event in that cycle or later is counted after the clear, an event in an earlier cycle is discarded.
   * - ``ACQ_COMMAND`` bit 2 and a lock loss or bad framing word of a link in the cycle the clear reaches the link group
     - The link's status count restarts at 1, and the event is counted once in its counter (``0x061`` to ``0x068``).
   * - ``ACQ_COMMAND`` bit 2 and a spread, recalibration, relock or cut event within a cycle of the clear reaching the link group
     - Every flag stays at each level for two ``ingest_clk`` cycles. An event in the cycle before the clear rises its flag, if the flag was low, and the clear acts a cycle late. An event from the clear's cycle until the flags have been low for two cycles sets its flag after that. The rise of the spread flag sets bit 3, and the rise of the relock or recalibration flag sets bit 2 when the other of the two is low. The cut flag sets no source.
   * - Host clear of an ``IRQ_STATUS`` bit and a new event of that source in the same cycle
     - The bit stays set. So does it for an event in the cycle before the clear.
   * - ``LOG_CONTROL`` clear and a new log entry chosen in the cycle the clear acts
     - The entry is kept as entry 0 of the emptied log.
   * - Two double errors in one ``core_clk`` cycle, or two engines reporting in one cycle
     - Both are counted. The lowest-numbered source (register bus store, engines 0 to 5, reorder buffer, transmitter, stitcher, splitter) is logged with its lost bit set, the others are not logged. The completion reports of two engines in one cycle are the dispatch protocol's and need no order, as fixed in the frame slot, dispatch and scrub protocols, section Dispatch, completion and release.
   * - A second double error of ``ingest_clk`` or ``sram_clk`` while that domain's report is on its way
     - Counted, not logged, and the next logged report of that domain carries the lost bit.
   * - Host write in the first ``core_clk`` cycle after a reset of that domain
     - A transaction whose CS falls once the reset has ended, including in its first cycle, is taken. One whose CS fell earlier is ignored until CS rises, and MISO stays low for it.
   * - Reset of ``core_clk`` in the middle of a transaction
     - The transaction is dropped, nothing is written, and MISO stays low for the rest of it. Registers return to their reset values.
   * - Write of a configuration register while its value is crossing to ``ingest_clk``
     - Cannot happen. The crossing is held from the command of a write to the end of the transaction, and the link group sees the old value or the new one, never a mixture.
   * - Command or configuration change while ``ingest_clk`` is in reset
     - Commands are dropped. Configuration written meanwhile is the value the link group receives after the reset.
   * - Status read of a domain in reset
     - Zero with status bit 3.
   * - Scrub write-back and a traffic write to the same word
     - The traffic write survives and the write-back is cancelled or the word read again, as fixed in the protection primitives document, section Scrub walker, and in the frame slot, dispatch and scrub protocols, section Scrub pipeline.
   * - Frame writer and SRAM read sequencer on one channel
     - They always use different slots, and the sequencer waits before a chunk while the channel is written, as fixed in the frame slot, dispatch and scrub protocols, section Where requests meet.
   * - Reads of any register, counter or status word racing each other
     - Cannot happen. The port serves one transaction at a time.
