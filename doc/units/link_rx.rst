Front-end link receiver
=======================

The link receiver group (``link_rx_group``) takes the four front-end links into the
ingest domain and writes one codeword per link and sample period into each link's buffer.
It contains four ``link_rx`` receivers, one ``acq_ctrl`` and the four link buffers. Each
receiver has a small write side in its own forwarded ``link_clk`` and a read side in
``ingest_clk``. The acquisition control drives the sample clock, places the common sample
boundary, opens and closes frames and queues the frame events. The link buffers are read
by the frame writer in ``sram_clk``.

The method follows "A new interface technique for the acquisition of multiple
multi-channel high speed ADCs" (D. Calvet), Section V.B for the capture and Section V.C for
the self-addressing FIFO. We use a 16-entry ring instead of the paper's six words, and we
place the read pointer from a measured arrival phase instead of a fixed one. Lane, framing
and word formats are those of the data formats document, sections Link lanes and Link
word. The buffer and event interface is the one in the data path document, section Link
receiver group to frame writer.

Capture
-------

Every lane (four data lanes and the framing lane) enters on an LVDS input, passes a
``DELAYG`` in ``SCLK_CENTERED`` mode and is captured by an ``IDDRX1F`` clocked by the
link's own 160 MHz clock on a primary clock net. The front-end forwards a centred clock,
so the rising edge sits in the middle of the even bits and the falling edge in the middle
of the odd ones. ``Q0`` carries the bit taken at the rising edge and ``Q1`` the bit taken
at the following falling edge, so each ``link_clk`` cycle delivers two bits per lane in
transmission order. X2 gearing is not used because the device has four ``CLKDIVF`` and the
transmitter needs one of them.

The framing lane must arrive with its first bit on a rising edge. A framing lane shifted
by one bit shows no valid pattern at any of the eight offsets and the link never locks.

Ring crossing
-------------

Each link writes a 16-entry ring in ``link_clk``. An entry holds the two bits of every
lane (10 bits) and a lap bit. The even entries sit in one LUT RAM of eight words and the
odd entries in another, written in ``link_clk`` and read asynchronously from
``ingest_clk``. The write pointer is a 4-bit count, and the lap bit toggles when it wraps.
Both are held in three copies.

The read side takes two entries per ``ingest_clk`` cycle, at ``position`` and
``position + 1``, and advances by two. A pair always holds one even and one odd entry, so
each RAM gives one entry a cycle. Four reads give one 16-bit word per lane and sample
period. ``position`` is a 5-bit count of the reader's place in the write sequence, and its
top bit is the lap the reader expects. An entry whose stored lap differs from the
expected one was left from the lap before, which happens only when the writer has
stalled. Such a read marks the word as stale, and a stale word is never delivered. Because
of this check a stalled ring is never read as data, however long the clock is gone.

Pointer reset and nominal spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When the receiver sees clock activity on ``link_clk`` it raises a pointer reset request
for eight ingest cycles. The request crosses into ``link_clk`` through a two-flop
synchronizer per copy, and the write pointer is held on entry 0 while it is seen. On
release the reader loads ``position`` with minus the wanted spacing. After a link reset
the ring writes no entry until it has seen such a request, so the reset leaves every
entry as it was and the reader meets the old lap where the writer stopped. We call the spacing
computed this way the nominal spacing ``S``. The synchronizer adds one or two
``link_clk`` cycles depending on the phase of the two clocks, so the real distance between
the write of an entry and its read lies between ``S - 1`` and ``S`` entries.

The reader reads a pair, so the later entry of the pair is one entry younger. Three
entries (18.75 ns) of margin on both sides therefore need a real spacing of 4 to 13
entries, and a nominal spacing of 5 to 13. Every spacing the receiver ever uses lies in
that window, the search included.

Word alignment
--------------

The ingest sample counter runs 0 to 3 in every sample period and is never stopped. Words
are read from a fixed sample phase, the read phase ``r``: the four reads that start at
phase ``r`` form one word. Each lane has a 24-bit stream register that holds the last
read of the word before, the four reads of the word and the first read of the word after.
The framing word is taken from the middle 16 bits.

The receiver tries the eight offsets in 2-bit steps as nominal spacings 5 to 12, which
cover every residue modulo 8. A framing word of either pattern counts as good. Three good
framing words in a row align the link, and a bad one slips the spacing by one entry and
skips one word. After eight offsets without success the pointers are reset again. The
paper's Section V.D describes the same search over six address sequences.

When a link aligns at spacing ``S`` with read phase ``r``, its arrival phase is
``a = (2r - S) mod 8``. This is the time, in 2-bit steps after sample phase 0, at which a
word starts in the ring. It depends only on the front-end's timing, not on the pointer
reset, because a later reset shifts the write pointer and the found spacing together.

Common spacing choice and the sample boundary
---------------------------------------------

Words are read one period apart, so each arrival phase can be read at a spacing ``k`` or
``k + 8``, and the two choices deliver samples one period apart. The choice is made once
for all links, by placing a common sample boundary ``b``, and it is held.

At the first lock the acquisition control takes the links of the mask that have aligned,
picks the lowest-numbered one as reference ``a0`` and computes each link's circular
difference ``d = ((a - a0 + 4) mod 8) - 4``, from -4 to 3. The circular mean is
``m = a0 + sum(d) / n``.

- A link more than a quarter period (two steps) from ``m`` rejects the calibration and
  raises ``flag_spread``. Nothing locks until the host masks the link or the set changes.
- The boundary is ``b = floor(m) + 4.5``, half a period from the mean within half a step.
- The spacing window is ``[t, t + 7]`` with ``t`` 5 or 6, chosen so that the read phase
  ``r = (b - 0.5 + t) / 2`` is a whole ingest cycle.
- Every link reads at ``S = t + ((2r - a - t) mod 8)``.

This choice is always valid and always common:

- The window lies inside 5 to 13 for either ``t``, so every link keeps three entries of
  margin whatever its arrival.
- Each link's arrival is unwrapped into the interval ``(b - 8, b)`` as ``u``, and its
  spacing is ``S = X - u`` with one ``X = b + t - 0.5`` for all links. Every link therefore
  reads the word that started ``X`` steps before the read, the same sample, as long as the
  real spread is under half a period.
- Within two steps of the mean, every link lies at least 1.5 steps from either end of the
  interval, so a relock that moves a link by less than that keeps its sample index.

Three links at phase 0 and a fourth at 12.5 ns (phases 0, 0, 0, 2) give ``m = 0.5``,
``b = 4.5``, ``t = 6`` and read phase 1, so the links read at spacings 10, 10, 10 and 8.
The fourth link's word starts two steps later and is read two entries sooner, the same
sample. If instead the read phase stayed at 0 and each link took the lowest spacing with
margin, phases 2, 2, 2 and 4 would give spacings 6, 6, 6 and 12, and the fourth link
would deliver its samples one period behind the others.

The boundary, the read phase and ``t`` are held across clock stops and ingest resets and
cleared only by the power-up reset. A relock searches at the held read phase and lifts its
spacing into the held window, which changes the spacing by 0 or 8 and nothing else. A link
that relocks within two steps of either end of the interval raises ``relock_edge``, which
sets ``flag_relock`` and the latency bit of the next close event. If the mask differs from
the set used for the calibration when acquisition starts, the boundary is computed again
at that lock, with ``flag_recal`` and the latency bit.

Arrival phases are known only modulo one period. Two links whose latencies differ by a
whole period look alike, so the front-ends must have the same pipeline depth and cables
matched to well within half a period.

Deskew
------

After alignment each data lane's one-bit shift is measured on training words (framing
``0xFC00``, data lanes ``0xFF00``). The 16-bit windows one bit early, on time and one bit
late are compared with the training word. Three training periods in a row that give the
same shifts for all four lanes set the deskew, and the shifts are then applied to every
word. A lane that matches none of the three windows in four training periods is flagged
in ``link_deskew_fault`` and the link does not lock, so a lane two bits late never
delivers shifted samples.

The shifts are held. A relock that sees only data words, after a dropout for instance,
uses the held shifts. A relock during training measures them again.

Lock
----

Lock is declared after three good framing words in a row at the operating spacing and a
completed deskew. It is dropped after four bad framing words in a row. Every bad framing
word is counted in ``framing_error_count``, and a single one changes nothing else. Its
word is delivered as data with the mode of the word before it.

Words wait four periods in a delay line before they leave the receiver. When the fourth
bad word drops lock, the three before it are still in the line and become filler, so a
dropout's filler starts at its first bad word. A stale read or the loss of clock activity
(seven ingest cycles without an edge of a ``link_clk`` divided by eight) also drops lock,
without touching words that were read before the stall. The lap check, not the activity
timeout, keeps a stalled ring out of the data.
``lock_lost_count`` counts lock losses while the sample clock runs.

Sample clock, start and stop
----------------------------

The 20 MHz sample clock is a registered pattern of the sample counter, high in phases 0
and 1, and drives all four ``fe_sclk`` pins. It starts and stops only at the end of a
period, so every pulse is whole.

- ``acq_start`` starts the sample clock. Frames open once every link of the mask is
  locked and shows data words, or 1,000 periods (50 µs) after the start if at least one
  link does, and then after a further 32 periods.
- ``acq_stop``, or ``acq_enable`` low, closes the open frame at the end of the current
  period with its ``stopped`` flag. A frame that reaches its length in that period is
  whole and has no ``stopped`` flag. The sample clock runs on for 32 periods and then
  stops.
- After a restart the first frame again waits for lock, data mode and the 32 periods, so
  it never holds a training period.

Frames and events
-----------------

Frames follow back to back while acquisition runs. Each frame takes the mask in force when
it opens, a length clamped to ``512 * floor(1024 / n)`` for its ``n`` links (the register
file has already raised it to at least 512) and the class. In every period each link of the mask gets exactly one word, a
sample word or a filler word, so a frame always gets its length from every link and
always completes.

.. list-table:: Read slots of one period (slot 0 is the read phase)
   :header-rows: 1

   * - Slot
     - Link buffers
     - Events
   * - 0
     - links 0 and 1 taken
     - open event, when a frame starts in this period
   * - 1
     - links 0 and 1 written, links 2 and 3 taken
     - gap event, when a link starts filler in this period
   * - 2
     - links 2 and 3 written
     -
   * - 3
     -
     - close event, after the frame's last word

Each receiver encodes its word once, as it enters the delay line, so codewords leave the
receiver from flops. A filler word is the all-zero codeword. The acquisition control takes
each link's codeword into a register of its own and writes it a cycle later. A filler word
is made by the register's synchronous reset, so no multiplexer sits in front of the
buffers.

.. list-table:: Frame events (32 bits)
   :header-rows: 1

   * - Kind ``[31:30]``
     - Fields
   * - ``01`` open
     - mask ``[27:24]``, class ``[23:22]``, clamped length less one ``[19:0]``
   * - ``11`` gap
     - links ``[27:24]`` whose filler starts at period ``[19:0]`` of the frame and lasts to
       its end
   * - ``10`` close
     - ``stopped [29]``, ``reset [28]``, gap bits ``[27:24]``, ``latency [21]``, actual
       length less one ``[19:0]``

The gap event is the one the data path document defines. A link that leaves lock inside a
frame keeps its place with one filler word (all samples zero, encoded) per period and
rejoins only at the next frame start, so one period index per link tells the writer which
time blocks carry filler. Links that start filler in the same period share one event, so
a period needs at most three events.

Masking
-------

``link_mask`` bit ``l`` set means link ``l`` takes part in frames. A cleared bit masks an
absent link. It is not waited for, gets no words and takes no part in the calibration. A
link of the mask that is absent is waited for up to 50 µs, after which frames run with
filler for it and a gap event in every frame.

Limits
------

- Relock time in the receiver, worst case: activity detection 3 ingest cycles, pointer
  reset and ring fill 25 cycles, search 19 periods, admission and confirmation 5 periods,
  deskew 3 periods. That is about 1.7 µs. At a first lock the calibration may wait up to
  60 periods (3 µs) for the last link of the mask to align. The relock budget is therefore
  the front-end restart time plus under 5 µs, within 50 µs for a restart time up to
  45 µs (an assumed front-end figure).
- Training must last at least 40 periods after the front-end's clock is stable, well
  below the 128 periods the format guarantees.
- Latency from a sample clock edge to the link buffer write: the front-end's own latency,
  the ring spacing (0.6 to 1.6 periods), one period of extraction and the four-period delay
  line. With a front-end latency up to 20 periods this stays under the 32-period flush.
- A stalled link writes filler from the period of its first stale read. The last bits
  before a clock stop stay in the capture registers, so the word they belong to is lost
  too, and the filler starts at most one period before the first word the front-end did
  not send. The last real word is written within eight periods (32 ingest cycles) of the
  last ``link_clk`` edge: up to 13 entries to reach the stall, one period to extract and
  four in the delay line.
- Link buffer: 512 codewords per link (data path document). Event queue: 8 entries, at
  most three events per period.
- The ring keeps three entries of margin when the spacing is chosen, and a phase drift
  after lock reduces the margin by the drift. A relock after a drift that leaves a link
  within two steps of the boundary raises ``relock_edge`` before the link can cross it.

Errors and flags
----------------

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - One bad framing word while locked
     - counted, word delivered as data
   * - Four bad framing words in a row
     - lock dropped and counted, filler from the first of them, gap event, relock
   * - Stale ring read or no clock activity
     - lock dropped, counted while the sample clock runs, filler, relock
   * - Lane outside one bit of the framing lane
     - ``link_deskew_fault``, no lock
   * - Spread over a quarter period at calibration
     - ``flag_spread``, no calibration
   * - Relock within two steps of the boundary
     - ``flag_relock``, latency bit in the next close event
   * - Set of links changed at a start
     - new calibration, ``flag_recal``, latency bit
   * - Link buffer or event queue refuses a transfer inside a frame
     - frame cut at its last whole period, close event with ``reset``, ``flag_cut`` and
       ``cut_count``

The four flags are sticky until ``status_clear``. The spread flag, and the relock and
recalibration flags ORed into one level, cross to ``core_clk``, where the interrupt takes
their rising edges. The cut flag is read in the link status only. Each level lasts at
least two ``ingest_clk`` cycles, longer than two ``core_clk`` periods. A clear that comes
in the cycle after a flag rose acts a cycle later. Events from a clear's cycle until the
flags have been low for two cycles are held and then set their flags, so each of them
gives its flag a rising edge. A second clear while events are held drops them, which the
host cannot cause, because its clears reach the group at least one SPI transaction
apart. An ingest reset clears the flags and the held events at once, so it can end a
level early and lose an event held for after a clear. A clear in the cycle after a cut
can leave ``flag_cut`` clear while ``cut_count`` counts the cut after its restart.

Resets
------

Every domain has its own reset, and every port into a domain in reset refuses transfers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``link_rst[l]`` (asynchronous request, synchronized in ``link_clk[l]``)
     - The write pointer stops on entry 0 and no entry is written until the reader's next
       pointer reset. The reader sees stale reads and no activity,
       drops lock and gives the link filler until the next frame start, then relocks.
   * - ``ingest_rst``
     - The sample clock stops at once and every link drops lock. The link buffers and the
       event queue flush jointly with the frame writer, and the frame in progress is lost
       on this side without a close event. The held calibration is kept, and a start in
       the first cycle after the reset is taken. The last disagreement toggle seen from
       each ``link_clk`` is not reset, so the reset itself counts no disagreement.
   * - ``ingest_power_rst``
     - Clears the held calibration. Asserted with ``ingest_rst`` at power-up only.
   * - ``sram_rst``
     - The read sides of the link buffers and of the event queue flush jointly with the
       write sides. The open frame is cut with the ``reset`` flag. Its close event can reach
       the writer after the flush without the open event, and the writer ignores a close
       that follows no open.

Ports
-----

.. list-table:: Clocks, resets and pins
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``ingest_clk``, ``sram_clk``
     - 1
     - in
     - 80 MHz and 150 MHz
   * - ``link_clk``
     - 4
     - in
     - forwarded 160 MHz clocks on PCLK pins
   * - ``ingest_rst_request``, ``ingest_power_rst_request``, ``sram_rst_request``
     - 1
     - in
     - asynchronous requests of the domain resets
   * - ``ingest_rst_chains``, ``ingest_power_rst_chains``, ``sram_rst_chains``
     - 3
     - in
     - raw chain ends of those resets' synchronizers. The group gives each receiver, each buffer side, the acquisition control and each event queue side its own ``reset_tap``, and each link's ring has one after its ``link_clk`` synchronizer (clock and reset plan, section Resets)
   * - ``link_rst``
     - 4
     - in
     - asynchronous reset requests of the link domains
   * - ``link_lane[l]``
     - 4 x 5
     - in
     - lanes 0 to 3 and the framing lane (4) of each link
   * - ``fe_sclk``
     - 4
     - out
     - sample clock to each front-end

.. list-table:: Configuration (``ingest_clk``, held stable by the register bus crossing)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``acq_enable``
     - 1
     - acquisition allowed; low acts as a stop
   * - ``acq_start``, ``acq_stop``
     - 1
     - one-cycle pulses
   * - ``link_mask``
     - 4
     - links taking part in frames
   * - ``frame_length``
     - 20
     - frame length in sample periods, clamped at frame open
   * - ``frame_class``
     - 2
     - class of the frames
   * - ``status_clear``, ``high_water_clear``
     - 1
     - pulses, clear flags and counters, and the high-water marks
   * - ``lb_scrub_step``
     - 4
     - scrub pulses for the link buffers

.. list-table:: Status (``ingest_clk``)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``sample_running``, ``acq_state``, ``frame_open``
     - 1, 3, 1
     - sample clock on, acquisition state (idle, wait, gate, run, stop), frame open
   * - ``link_locked``, ``link_aligned``
     - 4, 4
     - per link
   * - ``link_arrival``
     - 4 x 3
     - arrival phase in 2-bit steps after sample phase 0
   * - ``link_spacing``
     - 4 x 4
     - nominal spacing in entries
   * - ``link_deskew``
     - 4 x 8
     - two bits per data lane: ``00`` on time, ``01`` one bit late, ``11`` one bit early
   * - ``link_deskew_fault``
     - 4 x 4
     - data lanes outside one bit
   * - ``lock_lost_count``, ``framing_error_count``
     - 4 x 16
     - per link, cleared by ``status_clear`` to 0, or to 1 when an event falls in its cycle
   * - ``cal_valid``, ``read_phase``, ``window_high``
     - 1, 2, 1
     - held calibration: read phase and the spacing choice (window 6 to 13 when set)
   * - ``boundary``, ``cal_links``
     - 4, 4
     - boundary in half steps after sample phase 0, links of the calibration
   * - ``flag_spread``, ``flag_recal``, ``flag_relock``, ``flag_cut``
     - 1 each
     - sticky until ``status_clear``, each level held for two cycles (section Errors and flags)
   * - ``cut_count``
     - 16
     - frames cut by a refused transfer, cleared like the counts above
   * - ``lb_high_water``
     - 4 x 10
     - link buffer high-water marks
   * - ``lb_scrub_single``, ``lb_scrub_double``, ``lb_scrub_addr``, ``lb_scrub_wrap``
     - 4, 4, 4 x 9, 4
     - scrub results of the link buffers
   * - ``ingest_mismatch``
     - 1
     - pulse, a voter of the group disagreed in ``ingest_clk`` or in a link domain

.. list-table:: Link buffers and events (``sram_clk``)
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``lb_valid``, ``lb_ready``, ``lb_code``, ``lb_double``
     - 4, 4, 4 x 72, 4
     - link buffer read ports (data path document)
   * - ``lb_read_single``, ``lb_read_double``, ``lb_read_addr``
     - 4, 4, 4 x 9
     - errors found by traffic reads
   * - ``ev_valid``, ``ev_ready``, ``ev_data``
     - 1, 1, 32
     - frame events
   * - ``ev_open``
     - 1
     - the event queue's read side is open, low while it flushes
   * - ``sram_mismatch``
     - 1
     - pulse, a voter of the read sides disagreed

Protection
----------

Every state machine, pointer, counter and register of the group is held in three copies
of a ``tmr_reg``. The next value is formed once, from one vote of the three copies, and
loaded into all of them, which is the shared next state of the protection primitives
document, which allows it where the logic is larger than the register, as it is here in
every case. An upset in one copy is outvoted and repaired on the next clock edge. A
transient in the single logic cone is not covered, as for the stitcher's CRC register.

This covers the ring write pointer, lap bit, write enable and activity divider in each
``link_clk``, the receiver control in ``ingest_clk`` (state, position, spacing, counts,
arrival, deskew), the two status counters of each receiver (``link_counter``), the acquisition sequence, the
frame counters, the calibration pipeline, the cut counter and the held calibration. Each
receiver keeps its own registered copies of the group's read slot and held calibration, so
the long routes from the acquisition control end at a flop.

Data registers are single: the ring entries, the read and stream registers, the extracted
word, the delay line and the codeword registers. The pointer reset request and the
activity and disagreement toggles cross through one synchronizer per copy. The sample
clock leaves through a voter after its three registers.

Note that the vote, the logic and the fan-out to the three copies form one path, so when
a floorplan places the copies in separate regions the path crosses between them twice
instead of once.

Verification
------------

The testbench (``tb/link``) runs the group with the real link buffers against four
front-end models. Each model has a 160 MHz clock locked to its ``fe_sclk`` edges with a
phase offset and a triangular phase wander, per-lane skew in picoseconds, a restart time
(an assumed front-end figure, 3 to 4 µs in the short runs and 40 µs in the long ones),
at least 160 training periods, framing bit errors and dropouts. Every sample encodes its
sample index and link, so the checker at the link buffer read side finds every lost,
repeated, shifted or misplaced word. The latency of every word is its write time in
sample clock edges less its sample index, and it must not change within a test.

.. list-table::
   :header-rows: 1

   * - Test
     - Covers
     - Checks
   * - ``wrap_cycles``
     - DR-3
     - arrivals 0, 3, 0, 3 ingest cycles with the reference link across the wrap from two
       others, 21 stop and restart cycles, equal latency, lock time, first frame no earlier
       than lock plus 32 periods
   * - ``wrap_steps``
     - DR-3
     - arrivals 0, 7, 1, 6 steps (6, 7, 0, 1 in another order), 21 cycles, equal latency
   * - ``phase_sweep``
     - DR-4
     - clock phase over the 100 ns ring (5 ns steps, 1 ns in the long run) with 300 ps
       wander, a first lock at every step, no error, ring margins
   * - ``stop_mid_frame``
     - DR-5
     - six stops at different points, exact last samples, no repeated word
   * - ``framing_errors``
     - DR-7
     - one bad framing bit counted only; four in a row drop lock, filler from the first
   * - ``dropout``
     - dropout
     - 100-period dropout on link 2 at period 1,000 of 2,048 (10,000 of 131,072 in the
       long run), filler, gap event, frame completes, rejoin at the next frame
   * - ``quarter_spread``
     - DR-3, DR-4
     - three links at one phase and one 12.5 ns later over a whole period of base phases,
       one sample index
   * - ``deskew``
     - deskew
     - lanes one bit late and one bit early, exact samples; a lane two bits late flagged
       and never locked
   * - ``resets``
     - DR-6
     - each domain's reset alone in mid-traffic, ready from the first cycle after the SRAM
       reset, a start in the first cycle after the ingest reset, held calibration kept
   * - ``ring_resets``
     - DR-6
     - a link reset at each of the 16 write positions in both laps on every link (128
       resets), every word the sample or filler, rejoin at the next frame, no framing error
   * - ``masked_link``
     - masking, DR-2
     - an absent link masked and not waited for, the length clamped to 174,592 periods for
       three links, no word in the masked link's buffer
   * - ``upsets``
     - protection
     - one bit of one copy at a time in every triplicated register and synchronizer of the
       receivers and the acquisition control (1,854 upsets) during frames, exactly one
       ``ingest_mismatch`` pulse for each register upset, no lock loss, framing error, gap,
       cut or changed sample
   * - ``relock_clear``, ``cut_clear``, ``recal_clear``, ``relock_twice_clear``
     - status clear
     - a clear at every offset from 3 cycles before to 3 cycles after a relock, cut or
       recalibration, with the flag low and set; two relocks 1 to 3 cycles apart, and a
       relock and a cut in adjacent cycles, with the clear around both. Every flag level
       lasts two cycles or more, the flag ends set when an event came at or after the
       clear, and such an event gives a rising edge after it

``make -C tb/link test`` runs the sixteen tests short, built with ``FAULT_INJECT``, and an
exhaustive check of the calibration arithmetic (``link_math``), ``make -C tb/link full``
runs the long versions and ``make -C tb/link mutants`` builds copies of the RTL with the
planted faults listed in ``tb/link/mutants.txt``, each of which its named test must catch.
``make -C tb/link ooc`` places and routes the group out of context. The ``IDDRX1F`` and
``DELAYG`` models in ``tb/prims`` follow the primitives' documented behaviour. The model's
bit order of ``Q0`` and ``Q1`` cannot be checked by a testbench and must be confirmed on
hardware.

The upsets of the link buffers and the event queue are covered by the testbenches of the
protection primitives, not here.
