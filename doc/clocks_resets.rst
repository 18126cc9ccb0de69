Clock and reset plan
====================

Clocks
------

A 40 MHz board oscillator (an assumed figure) on ``ref_clk`` feeds three PLLs. Every internal clock comes from them except the four forwarded link clocks, which enter on PCLK pins and drive only the capture logic of their link.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``ref_clk``
     - 40 MHz
     - board oscillator
     - PLL references, power-up reset count
   * - ``ingest_clk``
     - 80 MHz
     - PLL A ``CLKOP``, VCO 720 MHz (``CLKI_DIV`` 1, ``CLKFB_DIV`` 2, ``CLKOP_DIV`` 9)
     - sample clock outputs, link read side, alignment, deskew, link buffer write
   * - ``core_clk``
     - 90 MHz
     - PLL A ``CLKOS``, ``CLKOS_DIV`` 8
     - splitter scheduler, engines, reorder buffer, stitcher, transmitter FIFO write side, register bus, scrub scheduler, gearing start-up
   * - ``sram_clk``
     - 150 MHz
     - PLL B ``CLKOP``, VCO 600 MHz (``CLKI_DIV`` 4, ``CLKFB_DIV`` 15, ``CLKOP_DIV`` 4)
     - SRAM controllers, frame writer, chunk reader, chunk buffer write side
   * - ``sram_clk_out``
     - 150 MHz
     - PLL B ``CLKOS``, lagging ``sram_clk`` by 202.5° (``CLKOS_CPHASE`` 5, ``CLKOS_FPHASE`` 2)
     - drives the ``sa_clk`` and ``sb_clk`` pins only
   * - ``link_clk[3:0]``
     - 160 MHz
     - forwarded by each front-end on a PCLK pin
     - IDDRX1F and the write side of the link's ring
   * - ``tx_eclk``
     - 280 MHz
     - PLL C ``CLKOP``, VCO 560 MHz (``CLKI_DIV`` 1, ``CLKFB_DIV`` 7, ``CLKOP_DIV`` 2), through ECLKSYNCB
     - ODDRX2F gearing only
   * - ``tx_clk``
     - 140 MHz
     - CLKDIVF (divide by 2) of ``tx_eclk``
     - transmitter read side and framer

The lag of ``sram_clk_out`` is derived in the I/O timing budgets, section SRAM interface. In ``pcu_top`` the 140 MHz net is called ``tx_div_clk``, because ``tx_clk`` is also the name of the forwarded clock pin.

PLL A keeps running while the sample clock is stopped. The 20 MHz sample clock is not a clock net. It is a registered pattern in ``ingest_clk``, two cycles high and two low, so it starts and stops glitch-free on a sample boundary and every edge falls on a known ingest cycle.

``tx_clk`` and ``tx_eclk`` come from one CLKDIVF, so they are phase-aligned by construction and the ODDRX2F needs no crossing logic. ``ingest_clk`` and ``core_clk`` share PLL A's VCO, but the design treats them as unrelated and crosses between them only through synchronizers. ``sram_clk`` and ``sram_clk_out`` meet only at the SRAM pins, which the I/O timing budgets cover.

Clock crossings
---------------

A signal crosses between clock domains in one of five ways:

- a level or a toggle through a ``sync_bit`` of two stages, which changes at most once in any two destination cycles,
- a Gray-coded pointer or count, which changes one bit at a time,
- a held-data handshake (``cdc_hold``), whose data stand still from before the request toggle leaves until the destination has taken them,
- a dual-clock RAM, whose read side reaches a word only after a message or pointer that crossed later than the word's write,
- an asynchronously asserted reset, released through a ``reset_sync`` of three stages in the destination domain and passed to its loads through the ``reset_tap`` of each unit (see Resets).

A triplicated source has three synchronizers (``tmr_sync``), one per raw register copy, and the three synchronized values are voted bitwise before the receiving logic uses them. Copies therefore never disagree because their synchronizers caught a change in different cycles. A Gray-coded value changes one bit at a time, so the vote of old and new values is always one or the other. Where one source feeds all three copies (a pin, or a single register), ``input_sync`` or ``tx_input_sync`` keeps each chain in its own kept hierarchy, so synthesis cannot merge them. Synchronizer stages are not counted as voter disagreements, because their source registers are monitored in their own domain. Monitor events cross through single chains, because an upset there costs at most one count.

Bounds
~~~~~~

The design relies on five delay bounds. Periods are 25 ns (``ref_clk``), 12.5 ns (``ingest_clk``), 11.11 ns (``core_clk``), 6.667 ns (``sram_clk``), 6.25 ns (``link_clk``) and 7.143 ns (``tx_clk``).

.. list-table::
   :header-rows: 1

   * - Bound
     - Applies to
     - Limit on the routed delay
   * - B1
     - every ``sync_bit`` first stage
     - the shorter of the source and destination periods, less the first stage's setup time
   * - B2
     - the data of a ``cdc_hold``, from the source register to the capture register
     - two destination periods less setup
   * - B3
     - a ring entry of a link receiver, from the entry flop to the ``ingest_clk`` read register
     - 18.75 ns (three ring entries) less setup, including the skew between the ``link_clk`` and ``ingest_clk`` trees
   * - B4
     - the gearing start-up outputs (ECLKSYNCB ``STOP``, CLKDIVF and ODDRX2F ``RST``)
     - 88.9 ns, one step of the start-up sequence
   * - B5
     - a domain reset request, to every ``reset_tap`` of the domain, against its delay to the domain's ``reset_sync``
     - three periods of the domain clock, less the flip-flop's recovery time

B1 uses the shorter period because a Gray-coded bundle from a faster clock can step once per source cycle. Its bits must therefore reach the first stage in the order they changed, or a capture between two steps gives a value that the source never held. For a single level or toggle the destination period alone would do.

B2 holds because the capture register loads two destination edges after the first stage has seen the request toggle. The request and the data leave on the same source edge.

B5 holds because a chain end falls no earlier than the third edge after the synchronizer sees the request released, and a tap shifts it in on the fourth. A tap whose request is released before that edge releases with every other tap of its domain. A later release makes it leave reset a cycle late, or go metastable with a zero at its input.

The place-and-route flow must fail when any of the five is exceeded. The crossing report of the full flow checks B1 against the shorter of the source and destination periods, less the first stage's setup time. It does not check B2, B3, B4 or B5.

Crossing list
~~~~~~~~~~~~~

Instances are named from ``pcu_top``. ``[l]`` is a link and ``[e]`` an engine. Every ``tmr_cdc_fifo`` and ``ecc_fifo_dc`` synchronizes its write pointer and flush flag in the read clock (``control.write_to_read``) and its read pointer, request and done flags in the write clock (``control.read_to_write``), as the protection primitives document describes under Dual-clock queues. Every ``ecc_fifo_dc`` also passes its walker's write-back request to the read clock (``request_to_read``) and the read side's grant back to the write clock (``grant_to_write``), each through a ``tmr_sync``, as the protocols note describes under Write-back hold.

.. list-table:: Link clocks and ``ingest_clk``
   :header-rows: 1
   :widths: 28 12 32 28

   * - Signal
     - From, to
     - Synchronizer (module, instance)
     - Bound
   * - ring entries, 16 of 11 bits
     - ``link_clk[l]``, ``ingest_clk``
     - none, two LUT RAMs of 8 entries of 11 bits (even and odd entries), self-addressing with a lap bit, read asynchronously in ``links.receiver[l].rx``
     - B3, with a write-to-read spacing of at least three entries on both sides
   * - clock activity (a ``link_clk`` bit divided by eight)
     - ``link_clk[l]``, ``ingest_clk``
     - ``tmr_sync``, ``links.receiver[l].rx.activity_sync``
     - B1. The bit toggles every 25 ns, and lock drops after seven ingest cycles without an edge
   * - voter disagreement toggle
     - ``link_clk[l]``, ``ingest_clk``
     - ``tmr_sync``, ``links.receiver[l].rx.toggle_sync``
     - B1
   * - ring pointer reset request
     - ``ingest_clk``, ``link_clk[l]``
     - ``tmr_sync``, ``links.receiver[l].rx.ring.init_sync``
     - B1. The request is held for eight ingest cycles, and the one-cycle capture uncertainty is part of the spacing window
   * - link reset request (power-up, host soft reset bit ``l``)
     - ``ref_clk`` and ``core_clk``, ``link_clk[l]``
     - ``reset_sync``, ``links.receiver[l].rx.ring.link_reset``, then the ``reset_tap`` ``links.receiver[l].rx.ring.capture_reset``
     - B5 for the tap

.. list-table:: ``ingest_clk`` and ``sram_clk``
   :header-rows: 1
   :widths: 28 12 32 28

   * - Signal
     - From, to
     - Synchronizer (module, instance)
     - Bound
   * - link buffers, 512 codewords each
     - ``ingest_clk``, ``sram_clk``
     - ``ecc_fifo_dc``, ``links.buffer[l].fifo``, pointers both ways, data through its ``ecc_ram_dc``
     - B1. The write side skips scrub write-backs within 16 words of the read pointer it sees, which covers the pointer's lag of about eight reads
   * - frame events, 8 entries of 32 bits
     - ``ingest_clk``, ``sram_clk``
     - ``tmr_cdc_fifo``, ``links.events``, pointers both ways
     - B1

.. list-table:: ``sram_clk`` and ``core_clk``
   :header-rows: 1
   :widths: 28 12 32 28

   * - Signal
     - From, to
     - Synchronizer (module, instance)
     - Bound
   * - messages (``SLOT_REQUEST``, first filled periods, ``FRAME_WRITTEN``, ``CHUNK_READY``)
     - ``sram_clk``, ``core_clk``
     - ``tmr_cdc_fifo``, ``splitter.message_queue``, pointers both ways
     - B1
   * - commands (``CHUNK_READ``, ``SLOT_GRANT``, ``SLOT_DENY``)
     - ``core_clk``, ``sram_clk``
     - ``tmr_cdc_fifo``, ``splitter.command_queue``, pointers both ways
     - B1
   * - ``sram_up``, ``sram_ack`` (levels)
     - ``sram_clk``, ``core_clk``
     - ``tmr_sync``, ``splitter.sram_to_core``
     - B1. Each level holds far longer than a round trip, since ``sram_up`` waits for the 6.99 ms fill
   * - ``core_up``, ``core_ack`` (levels)
     - ``core_clk``, ``sram_clk``
     - ``tmr_sync``, ``splitter.core_to_sram``
     - B1
   * - chunk buffer words
     - ``sram_clk``, ``core_clk``
     - ``ecc_ram_dc``, ``engines[e].coder.chunk_buffer``
     - none. The engine reads a buffer only after its ``CHUNK_READY`` has crossed the message queue, and the reader writes it only after the engine's ``buf_free`` has come back as a later ``CHUNK_READ``
   * - engine scrub hold, one level per chunk buffer
     - ``core_clk``, ``sram_clk``
     - ``tmr_sync``, ``engines[e].coder.buffer_in_use``, then the ``tmr_reg`` ``scrub_hold``
     - B1. The hold must reach ``wb_inhibit`` before the engine's first read, five ``core_clk`` cycles (55.6 ns) after the start handshake, and it arrives within four ``sram_clk`` cycles (26.7 ns) plus the routed delay
   * - SRAM-domain status read request (3 bits)
     - ``core_clk``, ``sram_clk``
     - ``cdc_hold``, ``registers.sram_request`` (``request_sync`` and ``ack_sync``)
     - B1 for the toggles, B2 for the data
   * - SRAM-domain status word and double-error report (68 bits)
     - ``sram_clk``, ``core_clk``
     - ``cdc_hold`` with one hold register, ``registers.sram_reply``
     - B1 for the toggles, B2 for the data
   * - report taken toggle
     - ``core_clk``, ``sram_clk``
     - ``tmr_sync``, ``registers.sram_remote.taken_sync``
     - B1
   * - scrub ticks of SRAM A, SRAM B, the chunk buffers and the writer (four toggles)
     - ``core_clk``, ``sram_clk``
     - ``pulse_cross``, ``registers.sram_ticks``
     - B1. A toggle changes at most every 1.6 µs
   * - monitor events of the SRAM domain (20 two-bit Gray counts)
     - ``sram_clk``, ``core_clk``
     - single ``pulse_cross``, ``registers.sram_monitor_cross``
     - B1. At most two steps fall between two ``core_clk`` samples, and the code holds three
   * - frames accepted, dropped for want of a slot, dropped by an SRAM reset, held by the splitter at a core reset (four two-bit Gray counts)
     - ``core_clk``, ``sram_clk``
     - single ``pulse_cross``, ``events.frame_cross``
     - B1. At most one step per ``sram_clk`` cycle

.. list-table:: ``ingest_clk`` and ``core_clk``
   :header-rows: 1
   :widths: 28 12 32 28

   * - Signal
     - From, to
     - Synchronizer (module, instance)
     - Bound
   * - configuration (acquisition enable, mask, class, clamped length) and the link status read request, 31 bits
     - ``core_clk``, ``ingest_clk``
     - ``cdc_hold`` with three data copies, ``registers.ingest_config`` (``request_sync`` and ``ack_sync``)
     - B1 for the toggles, B2 for the data. The crossing is paused from the command of a host write to the end of the transaction, so the data never change while a transfer is in flight
   * - start, stop, status clear, high-water clear and the link buffer scrub tick (five toggles)
     - ``core_clk``, ``ingest_clk``
     - ``pulse_cross``, ``registers.ingest_commands``
     - B1. A toggle must not change twice within two ingest cycles. Commands are at least one SPI transaction (6.4 µs) apart and ticks 8 µs
   * - report taken toggle
     - ``core_clk``, ``ingest_clk``
     - ``tmr_sync``, ``registers.ingest_remote.taken_sync``
     - B1
   * - link status word and double-error report (68 bits)
     - ``ingest_clk``, ``core_clk``
     - ``cdc_hold`` with one hold register, ``registers.ingest_reply``
     - B1 for the toggles, B2 for the data
   * - monitor events of the ingest domain (12 two-bit Gray counts)
     - ``ingest_clk``, ``core_clk``
     - single ``pulse_cross``, ``registers.ingest_monitor_cross``
     - B1. At most one step per ``core_clk`` cycle
   * - link flags (latency, spread, deskew), levels
     - ``ingest_clk``, ``core_clk``
     - ``input_sync``, ``registers.flag_sync``
     - B1

.. list-table:: ``core_clk`` and the transmitter clocks
   :header-rows: 1
   :widths: 28 12 32 28

   * - Signal
     - From, to
     - Synchronizer (module, instance)
     - Bound
   * - transmitter FIFO, 1,024 codewords
     - ``core_clk``, ``tx_clk``
     - ``ecc_fifo_dc``, ``transmitter.core.fifo``, pointers both ways, data through its ``ecc_ram_dc``
     - B1. The 16-word write-back guard covers the read pointer's lag of about six reads
   * - whole packets and frame starts written (Gray counts), ``tx_flush`` and the closed flag of the write side
     - ``core_clk``, ``tx_clk``
     - ``tmr_sync``, ``transmitter.core.write_to_tx``, then the ``tmr_reg`` ``tx_inputs``
     - B1
   * - host training bit, a level
     - ``core_clk``, ``tx_clk``
     - ``tx_input_sync``, ``transmitter.core.training_to_tx``, then ``tx_inputs``
     - B1. It is acted on at packet boundaries only
   * - packet and frame toggles, FIFO read error and disagreement Gray counts, training in progress
     - ``tx_clk``, ``core_clk``
     - ``tmr_sync``, ``transmitter.core.status.to_core``
     - B1. At most three steps of a 3-bit count fall between two ``core_clk`` samples
   * - gearing start-up: ECLKSYNCB ``STOP``, CLKDIVF and ODDRX2F ``RST``
     - ``core_clk``, ``tx_eclk``
     - none, ``transmitter.core.gearing`` changes each output at most once per step of eight ``core_clk`` cycles
     - B4. ``RST`` is released while the edge clock is stopped
   * - gearing ready
     - ``core_clk``, ``tx_clk``
     - ``reset_sync``, ``transmitter.core.tx_reset``, then the ``reset_tap`` instances ``transmitter.core.framer_reset`` and ``transmitter.core.fifo_read_reset``
     - B5 for the taps

.. list-table:: Pins and resets
   :header-rows: 1
   :widths: 28 12 32 28

   * - Signal
     - From, to
     - Synchronizer (module, instance)
     - Bound
   * - ``tx_ready``
     - pin, ``tx_clk``
     - ``tx_input_sync``, ``transmitter.core.ready_to_tx``, then ``tx_inputs``
     - A drop reaches the packet decision within four ``tx_clk`` cycles (I/O timing budgets, section Output link)
   * - ``tx_ready`` for the status word
     - pin, ``core_clk``
     - ``tx_input_sync``, ``transmitter.core.ready_to_core``
     - none, status only
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - pins, ``core_clk``
     - ``input_sync``, ``registers.spi.pin_sync``, then edge detection
     - Host timing in the host interface document, section SPI transaction
   * - PLL A, B and C lock
     - PLLs, ``core_clk``
     - single ``sync_bit``, ``lock_status``
     - none, status only
   * - PLL lock for the power-up count
     - PLLs, ``ref_clk``
     - ``sync_bit`` cleared while any PLL is unlocked, ``resets.lock_sync``
     - none
   * - domain resets (power-up count in ``ref_clk``, PLL lock, host soft reset bits in ``core_clk``)
     - those, each domain
     - ``reset_sync`` of three chains: ``resets.ingest_sync``, ``ingest_power_sync``, ``sram_sync``, ``sram_power_sync``, ``core_sync``, ``core_hard_sync``, ``core_power_sync``, and in the transmitter ``transmitter.core.gearing.sequence_reset``. Each of the seven in ``resets`` reaches its units through their ``reset_tap`` instances, which the top-level note lists
     - B5 for the taps

The front-end lanes are captured on their own forwarded clock and the SRAM read data on ``sram_clk``. Both are source-synchronous pin interfaces with the budgets in the I/O timing note, not crossings.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released synchronously by a ``reset_sync`` in that domain. The power-up reset is held until all three PLLs have reported lock together for 31 ``ref_clk`` cycles, and it never returns.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Synchronized in
   * - ``ingest_rst``
     - power-up, PLL A unlocked, soft ingest bit
     - ``ingest_clk``
   * - ``sram_rst``
     - power-up, PLL B unlocked, soft SRAM bit
     - ``sram_clk``
   * - ``core_rst``
     - power-up, PLL A unlocked, soft core request (31 cycles)
     - ``core_clk``
   * - ``core_hard_rst``
     - power-up, PLL A unlocked
     - ``core_clk``
   * - ``tx_clk`` reset
     - power-up, PLL C unlocked, soft transmitter bit
     - the transmitter, after its gearing start-up
   * - ``link_clk[l]`` reset
     - power-up, soft link bit ``l``
     - link receiver ``l``, in ``link_clk[l]``
   * - ``ingest_power_rst``, ``sram_power_rst``, ``core_power_rst``
     - power-up only
     - their domains

The power-up resets clear what must survive every other reset: the held link calibration, the frame numbers, and the splitter's count of frames held at a core reset, its drop counts still to be counted out and their two pulse registers. ``core_hard_rst`` keeps the counters, the error log and the core soft reset count of the register bus through a soft core reset.

.. list-table::
   :header-rows: 1

   * - Domain
     - A reset of this domain alone
   * - ``ingest_clk``
     - The sample clock stops at once and every link drops lock. The link buffers and the event queue flush jointly with the frame writer, and the frame in progress loses its close event. The writer sees the event queue flush, takes no further word into that frame and cuts it at the shortest link's count with the ``reset`` flag, unless its close event has been taken and every link already has its words. The held boundary and spacing choice are kept. Acquisition stops, and the next start command restarts it with a new lock.
   * - ``link_clk[l]``
     - Link ``l`` drops lock and relocks after the reset. Inside an open frame it gets filler words until the next frame start.
   * - ``sram_clk``
     - The frame writer, the chunk reader and the SRAM side of every queue are cleared, and the link buffers and the event queue flush jointly. The open frame is cut with the ``reset`` flag. The splitter, once it sees ``sram_up`` low, drops every listed frame and counts each one, and a listed frame with chunks already handed over is sent with those chunks, a missing record for each of the others and the ``reset`` trailer. The SRAM fill runs before scrub restarts or a frame is accepted.
   * - ``core_clk``
     - The splitter, engines, reorder buffer, stitcher and register bus restart. The slot table and the frame records are lost. The writer discards the frame in its hands and counts it. The frames written whole and not yet ended in the splitter are lost and are counted on counter ``0x05E`` once the splitter is up again. The register file returns to its reset values, so acquisition stops and training resumes. The transmitter FIFO flushes jointly.
   * - ``tx_clk``
     - The transmitter FIFO flushes jointly with the stitcher's side, the stitcher drops the frame it is sending with a count, and the transmitter restarts with training packets as the host interface document describes under Reset values.

Each of the two SRAM controllers fills its channel with the zero codeword, one word a cycle over all 1,048,576 words (6.99 ms), after the power-up reset and after every reset of the SRAM domain. A write that the SRAM completed while its controller was being reset can then never leave a word that scrub would report as a double error. Only a simulation build may shorten the fill (``SRAM_FILL_WORDS``), and the verification plan gives the length its runs use.

While a domain is in reset, every port into it refuses transfers and its peers see that refusal. Every dual-clock queue flushes jointly. A reset on either side freezes the writer, the reader discards every entry up to the writer's frozen pointer, and both sides reopen together, as the protection primitives document describes under Joint flush. The pointers are never reset, so after a flush they are equal, not zero, and every value that crosses is a valid Gray code even while a domain is in reset.

Each unit's section of the specification gives the detail for its own state.

Distribution
~~~~~~~~~~~~

The voted output of a domain's ``reset_sync`` drives no unit. Every unit takes each domain reset it uses from a ``reset_tap`` of its own, which is instantiated beside the unit and placed with it. The tap receives the domain's asynchronous request and the three raw chain ends of the domain's ``reset_sync``. It holds three shift registers of two flip-flops, each set by the request and shifting in its own vote of the three chain ends on every clock edge, and the unit's reset is the vote of their last stages. The release of a reset therefore crosses the die as three registered chain ends, and only the tap's voter drives the unit's loads.

- A tap asserts with the request, asynchronously, like the synchronizer.
- A tap releases exactly two cycles after the second chain, which is two cycles after the voted ``rst_out``. Every tap fed by the same chains releases on the same edge, so the units of a domain still leave reset together.
- A single upset in a tap flip-flop never changes a tap's output. An upset in one chain is outvoted too, except in the one cycle in which the chains disagree after metastability. It then moves the vote, and every tap of the domain releases one cycle earlier or later, together, as a different metastable outcome would.
- A unit never takes one domain reset both from a tap and from the voted output, because the two release two cycles apart. Where this plan or a unit note speaks of the first cycle after a reset, it means the first cycle after the unit's own tap has released.

Where one unit has parts that are placed apart, each part has its own tap:

- in the link receiver group, each link receiver, each side of each link buffer, the acquisition control and each side of the event queue,
- in the splitter unit, the frame writer, the chunk reader and the scheduler, each of which also serves the queue side next to it,
- in the transmitter, each side of the FIFO, the packet logic of the write side and the framer.

The ``tx_clk`` synchronizer of the transmitter and the ring synchronizer of each link feed taps in the same way, because their loads sit apart from them. The top-level note lists every tap with the unit it serves.

Because the request sets every tap directly, a glitch that asserted it could reach some taps and not others and reset part of a domain. Every request is therefore formed from registers, PLL lock outputs and the power-up compare, whose count changes a single bit as it reaches 31. The request and the chain ends meet at the tap within bound B5.
