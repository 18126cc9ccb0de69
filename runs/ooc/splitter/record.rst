Frame writer and splitter out of context, area
==============================================

The unit is placed and routed alone with ``runs/ooc/splitter/run.sh SEED``, each clock a
third above its own (``sram_clk`` 200 MHz, ``core_clk`` 120 MHz). The script then runs
``scripts/check_tmr_netlist.py`` on the synthesized netlist and requires the same check to
fail on a netlist read without hierarchy.

Tools: Yosys 0.69 (``read_slang --best-effort-hierarchy``, ``synth_ecp5 -nowidelut``),
nextpnr-ecp5 0.11 (``--85k --package CABGA756 --speed 8 --out-of-context --placer static``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Seed
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - ``core_clk`` (MHz)
     - ``sram_clk`` (MHz)
     - TMR check
   * - 1
     - three next-state cones per state machine, three record RAMs
     - 1
     - 12,770
     - 4,626
     - 6
     - 94.06 FAIL
     - 109.18 FAIL
     - pass, 79 groups
   * - 2
     - one next-state cone from one vote, one record RAM
     - 1
     - 6,952
     - 3,882
     - 2
     - 101.57 FAIL
     - 114.97 FAIL
     - pass, 61 groups
   * - 3
     - as run 2
     - 2
     - 6,952
     - 3,882
     - 2
     - 108.60 FAIL
     - 120.31 FAIL
     - pass, 61 groups
   * - 4
     - as run 2, with the count of frames lost to a core reset
     - 1
     - 7,117
     - 3,898
     - 2
     - 97.25 FAIL
     - 120.55 FAIL
     - pass, 62 groups
   * - 5
     - as run 4
     - 2
     - 7,117
     - 3,898
     - 2
     - 92.68 FAIL
     - 115.70 FAIL
     - pass, 62 groups

In run 2 the check reported ``FAIL 2 DP16KD cells, expected 6`` because the script still
expected three record RAMs. The expectation is 2 now, and every group had three equal
copies in every run. The flat netlist failed the check with 185, 147 and 149 failures, as it
must. Run 4 adds the 5-bit count of frames written whole and lost to a core reset, which
costs 165 positions, mostly its subtraction and the 16-bit add into the drop count.

Cause and fix
-------------

Synthesized part by part, the writer took 3,665 logic positions, the reader 799, the
scheduler 6,418 and the two queues 1,371. Three things made up most of it:

- Every state machine had three copies of its next-state logic, each behind its own voter.
  The writer's next state alone is 782 positions, against a register of 209 bits.
- The frame records were held in three ``ecc_ram_1c``, each with its own decoder, walker
  and triplicated valid pipelines, about 560 positions each, although every word already
  carries its own code.
- The voters and the disagreement monitors, about two positions for every protected bit.

The writer, the reader and the scheduler now form their next state once, from one vote of
the three copies, and load it into all three. The protection primitives document allows
this where the logic costs more than the register. The records are in one ``ecc_ram_1c``,
with the RAM request and the two record latches held as triplicated registers and voted.
Each protected bit now has one voter instead of three. The queues and the monitors are
unchanged.

Both clocks missed their targets before and after. The worst routed paths start at the
read pointer of a queue and end in a state register, or run through the writer's count
compares and increments, and most of their delay is routing::

  run 4: Info:   clk-to-q  0.40  0.40 Source writer.control_state.core.tmr_copy0.q_TRELLIS_FF_Q_70.Q
  run 4: Info:      setup  0.00  8.30 Source writer.control_state.core.tmr_copy0.q_TRELLIS_FF_Q_67.M
  run 4: Info: 2.95 ns logic, 5.34 ns routing
  run 5: Info:   clk-to-q  0.40  0.40 Source command_queue.control.read_binary.core.tmr_copy0.stored_TRELLIS_FF_Q_2.Q
  run 5: Info:      setup  0.00  8.64 Source reader.control_state.core.tmr_copy1.q_TRELLIS_FF_Q_20.M
  run 5: Info: 2.02 ns logic, 6.63 ns routing
  run 5: ERROR: Max frequency for clock 'sram_clk': 115.70 MHz (FAIL at 200.00 MHz)
  run 5: Info:   clk-to-q  0.40  0.40 Source message_queue.control.read_binary.core.tmr_copy0.stored_TRELLIS_FF_Q_2.Q
  run 5: Info:      setup  0.00 10.79 Source scheduler.control_state.core.tmr_copy1.q_TRELLIS_FF_Q_163.M
  run 5: Info: 2.19 ns logic, 8.60 ns routing
  run 5: ERROR: Max frequency for clock 'core_clk': 92.68 MHz (FAIL at 120.00 MHz)

The ``core_clk`` path is the same in runs 2 to 5, from the message queue's read pointer
into the scheduler's state, and differs only in its routing (7.19 to 8.60 ns), so the drop
from run 3 to run 5 is placement, not the added count.

In ``sram_clk`` the head of the command queue is decoded straight into the reader's next
state, and in ``core_clk`` the head of the message queue into the scheduler's. Registering
each queue head before it is decoded would take one of these paths away. That costs a cycle
of latency on every slot answer and was not tried. Runs 9 to 11 do it, see Timing.

Timing
------

Runs 6 to 8 start from run 4's RTL on the common primitives of the time, which give 7,001
TRELLIS_COMB instead of 7,117. Runs 9 to 11 are the unit after the changes below. The path
lists come from ``runs/ooc/splitter/paths.py``, which times the routed SDF of a second
nextpnr run with the same netlist, seed and options plus ``--sdf routed.sdf --write
routed.json``. The worst path of each clock must give nextpnr's own figure, or the script
fails, and it did fail when given the log of another seed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Seed
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - ``core_clk`` (MHz)
     - ``sram_clk`` (MHz)
     - TMR check
   * - 6
     - as run 4
     - 1
     - 7,001
     - 3,898
     - 2
     - 93.69 FAIL
     - 122.65 FAIL
     - pass, 62 groups
   * - 7
     - as run 4
     - 2
     - 7,001
     - 3,898
     - 2
     - 107.64 FAIL
     - 118.54 FAIL
     - pass, 62 groups
   * - 8
     - as run 4
     - 3
     - 7,001
     - 3,898
     - 2
     - 103.83 FAIL
     - 116.97 FAIL
     - pass, 62 groups
   * - 9
     - registered queue heads, per-link takes, counts and chunks, registered handshakes
     - 1
     - 7,713
     - 4,254
     - 2
     - 127.13
     - 125.39 FAIL
     - pass, 64 groups
   * - 10
     - as run 9
     - 2
     - 7,713
     - 4,254
     - 2
     - 121.83
     - 128.24 FAIL
     - pass, 64 groups
   * - 11
     - as run 9
     - 3
     - 7,713
     - 4,254
     - 2
     - 122.79
     - 130.26 FAIL
     - pass, 64 groups

Before the changes every clock missed, and most of each worst path was routing (69 to 81%)
over nine or ten LUT levels. Seed 1, run 6::

  core_clk: nextpnr 93.69 MHz
   rank    ns     MHz  levels  routing  from -> to
      1 10.67   93.69      10      79%  message_queue.control.read_binary.stored[3] -> scheduler.step[4]
      3 10.46   95.60       9      81%  message_queue.control.read_binary.stored[3] -> scheduler.write_code[64]
      8  9.86  101.43      10      74%  scheduler.lost[15] -> scheduler.lost[3]
  sram_clk: nextpnr 122.65 MHz
      1  8.15  122.65       9      75%  writer.count[7] -> writer.finished
      2  7.96  125.55       9      75%  command_queue.control.read_binary.stored[3] -> reader.issued[1]
      3  7.94  125.99       9      75%  writer.link[0] -> writer.count[26]

In seeds 2 and 3 the same groups lead, with the writer's chunk number from
``link_next`` (8.44 ns) and the command queue head into the reader (8.55 ns) on top of
``sram_clk``. We fixed them worst first and found the next group behind each fix:

- The heads of both queues went through the read pointer, the 4:1 read multiplexer and the
  output voter straight into the step and phase decode. Each head is now a triplicated
  register in the receiving module. The splitter's head first reloaded in the cycle of a
  pop, which put the scheduler's pop on the queue's own read pointer (9.48 ns), so it now
  loads only when empty.
- The writer took a word by selecting ``room``, ``lb_valid`` and the count of the round-robin
  link, then incremented the selected count. Each link now has its own incrementer and its
  own registered chunk number, worked out a cycle behind its count from the registered link
  count of the mask, and ``room`` is only set for the link whose turn comes next.
- The request bit, the address and the codeword depended on the take, which depends on the
  SRAM port's ready (request to request, 10.24 ns in one intermediate run). The request bit
  now needs only whether a word is on offer, and the address and codeword load whenever no
  request is held.
- The reader's phase and the writer's handshake levels reached the event decode through the
  message arbitration (about 8.5 ns). ``connected`` is a register, the reader's hand-over is
  registered in the writer before it takes part, the message register loads only when empty,
  and the reader's channel lease is a one-hot register.
- The scheduler decremented the drop count and then added to it (``lost`` to ``lost``,
  9.86 ns). No pulse is sent in a step that adds.
- ``CHUNK_READ``'s chunk number was ``n * block + rank`` from the record latch into the queue
  entries (8.88 ns), and the gap lookup found the link of the chunk's rank from the latch in
  the same cycle as its compare. The number is now counted per chunk, and the link is found
  at the fill check a step earlier.
- The search for the shortest link of a cut frame compared 20 bits in the path of
  ``limit``. The result is now registered.

Seed 1, run 9::

  core_clk: nextpnr 127.13 MHz
   rank    ns     MHz  levels  routing  from -> to
      1  7.87  127.13       8      77%  scheduler.tail[0] -> scheduler.step[2]
      2  7.84  127.57      14      70%  scheduler.latch_stored[288] -> scheduler.skipped[8]
  sram_clk: nextpnr 125.39 MHz
      1  7.97  125.39       8      77%  writer.mode[0] -> writer.message_valid
      6  7.68  130.14      10      66%  writer.count[70] -> writer.chunk[38]

.. list-table:: Before and after (MHz)
   :header-rows: 1

   * - Seed
     - ``core_clk`` before
     - ``core_clk`` after
     - ``sram_clk`` before
     - ``sram_clk`` after
   * - 1
     - 93.69
     - 127.13
     - 122.65
     - 125.39
   * - 2
     - 107.64
     - 121.83
     - 118.54
     - 128.24
   * - 3
     - 103.83
     - 122.79
     - 116.97
     - 130.26

``core_clk`` now meets 120 MHz on all three seeds. ``sram_clk`` gained only 3 to 13 MHz,
because each fix in the writer uncovered another cone of the same depth. It misses 200 MHz
and also the 150 MHz of the SRAM clock on every seed. The timing changes cost 712
TRELLIS_COMB and 356 TRELLIS_FF. The flat netlist failed the triplication check with 149
failures in runs 6 to 8 and 156 in runs 9 to 11, as it must.

nextpnr is not exactly repeatable here. The netlist of run 11, placed again with seed 3 and
``--sdf`` and ``--write`` added, gave 125.00 and 130.09 MHz. Seeds 1 and 2 gave the same
figures both times. The path lists of seed 3 come from that second run.

Intakes and sram_clk
--------------------

In the last place and route of the whole design the worst ``sram_clk`` path ran from the
writer's state through its take decision, the SRAM controller's ready and the reader's and
writer's next states into the read side of a link buffer (``links.buffer[3].fifo.drain``,
14.9 ns against 6.67). The writer now takes link words and frame events into intake
registers, and ``lb_ready`` and ``ev_ready`` leave copy 0 of a triplicated register with no
logic after it, so every path of the writer ends in the writer. Out of context the unit
then had to reach 200 MHz on ``sram_clk`` without losing 120 MHz on ``core_clk``.

Runs 12 to 15 are the committed RTL placed again with ``scripts/ooc.sh`` and the file list of
``runs/ooc/splitter/run.sh``, runs 16 to 19 the unit after the changes below with
``runs/ooc/splitter/run.sh SEED``, four seeds side by side. The four netlists of runs 12 to
15 are the same file and were checked once. The path lists come from a second nextpnr run of
each netlist with ``--sdf routed.sdf --write routed.json`` added, which gave the same figures
as the first on all four seeds.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Seed
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - ``core_clk`` (MHz)
     - ``sram_clk`` (MHz)
     - TMR check
   * - 12
     - committed RTL
     - 1
     - 7,638
     - 4,270
     - 2
     - 116.67 FAIL
     - 129.55 FAIL
     - pass, 64 groups
   * - 13
     - as run 12
     - 2
     - 7,638
     - 4,270
     - 2
     - 120.88
     - 124.94 FAIL
     - pass, 64 groups
   * - 14
     - as run 12
     - 3
     - 7,638
     - 4,270
     - 2
     - 123.11
     - 132.15 FAIL
     - pass, 64 groups
   * - 15
     - as run 12
     - 4
     - 7,638
     - 4,270
     - 2
     - 111.21 FAIL
     - 132.54 FAIL
     - pass, 64 groups
   * - 16
     - intakes and the changes below
     - 1
     - 8,739
     - 6,089
     - 2
     - 135.57
     - 151.10 FAIL
     - pass, 66 groups
   * - 17
     - as run 16
     - 2
     - 8,739
     - 6,089
     - 2
     - 132.07
     - 174.16 FAIL
     - pass, 66 groups
   * - 18
     - as run 16
     - 3
     - 8,739
     - 6,089
     - 2
     - 133.89
     - 188.39 FAIL
     - pass, 66 groups
   * - 19
     - as run 16
     - 4
     - 8,739
     - 6,089
     - 2
     - 131.93
     - 163.64 FAIL
     - pass, 66 groups

The writer's remaining paths were the ones run 9 left: the event decode into the message
register, the chunk number's adders from a link's count, the take through the SRAM port's
ready into the counts, and the reader's issue count into its lease. Each was a shared next
state of eight to ten LUT levels behind one voter, 65 to 77% routing. We cut them as follows.

- Link words and events now wait in intake registers. A link's intake asks for a word from
  registered flags only, so the link buffer handshake no longer waits on the writer's
  decisions, and its word goes to one of two request entries, so the take waits on no
  ready of the SRAM port. The intakes only need to know that both entries are held.
- Events are decoded in two registered steps, decisions are taken on every second cycle and
  carried out in the next as one-hot actions, and the message is an AND-OR of its sources.
- The chunk number is no longer formed from the count. Each link keeps its word in the block
  and its chunk, which grows by the link count at the end of a block, with the next chunk
  registered beside it. The count against the length became a count of the words still
  needed, less one, whose sign and the sign of its decrement are the two flags the intake
  asks. A close event that shortens the frame and the cut after an ingest reset subtract
  through the load of those counts, one link at a time, and the search compares five bits
  a step.
- The reader's phase is one-hot, the last read is known a read ahead from a count of the
  reads to come, its lease is dropped a cycle after its last read, and the command head is
  loaded through a landing register.
- The writer's state grew from 243 to 640 bits, and the disagreement monitor of one
  ``tmr_reg`` over it was nine LUT levels. Every register of the unit is now a
  ``tmr_state_reg``, whose monitor compares 16-bit groups in one cycle and ORs them in the
  next.
- The committed RTL already misses 120 MHz on ``core_clk`` on seeds 1 and 4, though runs 9
  to 11 met it on seeds 1 to 3. Its worst paths were the ring-full compare of the tail into
  the step and the step into the command queue's write pointer, and the writer's changes
  moved the placement enough to fail two seeds in between. The ring-full compare, the
  message head's load gate, the record word's check bits and parity, the gap before a
  request, the drop count at an SRAM reset and the last-chunk compares of the fill and
  dispatch pointers now each come a step or a cycle ahead from registers.

Seed 1, run 16::

  sram_clk: nextpnr 151.10 MHz
   rank    ns     MHz  levels  routing  from -> to
      1  6.62  151.10       5      80%  writer.discarding -> writer.offered[0]
      2  6.43  155.59       5      80%  command_queue.control.read_binary.stored[6] -> reader.landing_stored[9]
      3  6.10  163.91       5      79%  writer.discarding -> writer.intake_stored[5]
      8  5.78  173.01       5      78%  writer.both -> writer.chunk[10]
     12  5.74  174.28       5      77%  reader.linked -> reader.draining

Seeds 2 and 3, runs 17 and 18::

  sram_clk: nextpnr 174.16 MHz
      1  5.74  174.16       5      77%  writer.send_written -> writer.message[18]
      3  5.65  176.90       5      77%  message_queue.control.w_ready_q[0] -> message_queue.control.w_gray_q[7]
      7  5.57  179.60       8      68%  writer.search[3] -> writer.load_value[11]
  sram_clk: nextpnr 188.39 MHz
      1  5.31  188.39       5      76%  command_queue.control.r_valid_q[1] -> command_queue.control.r_gray_raw[4]
      2  5.25  190.33       5      75%  command_queue.control.read_binary.stored[6] -> reader.landing_stored[38]

.. list-table:: Before and after (MHz)
   :header-rows: 1

   * - Seed
     - ``core_clk`` before
     - ``core_clk`` after
     - ``sram_clk`` before
     - ``sram_clk`` after
   * - 1
     - 116.67
     - 135.57
     - 129.55
     - 151.10
   * - 2
     - 120.88
     - 132.07
     - 124.94
     - 174.16
   * - 3
     - 123.11
     - 133.89
     - 132.15
     - 188.39
   * - 4
     - 111.21
     - 131.93
     - 132.54
     - 163.64

``sram_clk`` gained 22 to 56 MHz and now clears the SRAM clock's own 150 MHz on every seed, but
misses 200 MHz on all four. Apart from the trim's subtraction, no path left has more than
six LUT levels. They are the writer's take loop from the request entries and the mode
through the intake flags (five levels with the voter, 77 to 80% routing, because the three
copies are placed apart and the loop fans out to every link), the message register, the trim
and search steps, the reader's drain and command head, and three paths inside the shared
dual-clock queue: the command
queue's read pointer through its read multiplexer and output voter into the landing register
(5.3 to 6.4 ns), its read valid into its read pointer (5.3 ns), and the message queue's ready
into its write pointer (5.7 ns). The last three start and end inside ``tmr_cdc_fifo`` and
``cdc_fifo_ctrl``, outside this unit. The spread of 151 to 188 MHz over the seeds is
placement. ``core_clk`` meets 120 MHz on all four seeds by 11.9 to 15.6 MHz. The changes cost
1,101 TRELLIS_COMB and 1,819 TRELLIS_FF against runs 12 to 15. The flat netlist failed the
triplication check with 162 failures in runs 16 to 19, as it must.

What failed or was not checked
------------------------------

- ``sram_clk`` misses 200 MHz on every seed (151.10, 174.16, 188.39 and 163.64 MHz in runs
  16 to 19). The paths left are listed under Intakes and sram_clk. Three of them lie inside
  the shared dual-clock queue and cannot be reached from this unit's files, so 200 MHz needs
  a change there as well, such as a registered read word in ``tmr_cdc_fifo``.
- ``core_clk`` meets 120 MHz on seeds 1 to 4 by 11.9 to 15.6 MHz. Its worst paths are the
  idle step's choice from the output pointer and the queue head into the RAM address and the
  output chunk pointers, and the push into the command queue's write pointer
  (``command_queue.control.w_gray_q``), all at 7.2 to 7.6 ns.
- ``scripts/ooc.sh`` reports ``nextpnr failed`` and writes no ``fmax.txt`` when a clock
  misses its target, because nextpnr itself exits with an error then. ``run.sh`` prints the
  figures from ``pnr.log`` instead.
- Copy 0 of the intake ready flags drives ``lb_ready`` and ``ev_ready`` with no voter, so an
  upset there is one wrong handshake with a link buffer or the event queue (Frame writer,
  chunk reader and splitter, section Protected state). The upset run leaves that copy out. Three copies at the queues'
  read ports would remove it.
- Not run on the changed RTL: the full-size runs (``make -C tb/splitter full``) and the whole
  design, where the unit gives back about a third of these figures.
- The unit is further above the 4,500 LUTs of the specification's unit table, at 8,739
  TRELLIS_COMB.
- Runs 1 to 5 used seeds 1 and 2 only, runs 6 to 11 seeds 1 to 3, runs 12 to 19 seeds 1 to
  4, all with no floorplan. The placement check of the copies was not run, because it needs
  the whole design's floorplan.
- ``make -C tb/splitter test`` passed on the RTL of runs 9 to 11 (154 upsets, every planted
  fault caught). The upset run now also hits the two queue heads. In a copy of the RTL with
  the heads' voters taken out and every upset put into copy 0 of a head, the run failed
  (``engine 3 buffer 0 written while the engine reads it``), as it must.
- ``make -C tb/splitter test`` passed on the RTL of runs 16 to 19 (154 upsets with 122 voter
  disagreement cycles, every planted fault caught), with the new ``stop_backlog`` run. Its
  first run failed at the planted fault of the expected frame number, whose edit still named
  the old register line, and passed once the edit followed the line. ``stop_backlog`` failed
  on an earlier trim that subtracted link 0's cut a second time (``frame 1 link 0 period 851
  written at slot offset 0, expected 2387``). ``make -C tb/top test JOBS=3`` passed all nine
  runs bit-exact, with ``dr1_hold`` at high-water marks of 204, 204, 204 and 203 words.
- Probes on copies of the RTL and testbench, not part of CI:

  - Every upset put into copy 0 of the intake ready flags misplaced words (``frame 2 link 2
    period 1138 written at slot offset 5239, expected 5234``).
  - Ready flags reset high failed the writer-alone run's first-cycle check.
  - An intake that waits a cycle more failed its rate check at 50.0 Mword/s for one link.
  - Decisions on undecoded events failed the check of the intake's event order.
- A transient in one of the three next-state cones or their voters is now seen by all three
  copies. An upset stored in any copy is still outvoted on the next edge.
