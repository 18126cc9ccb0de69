Stitcher out of context at 120 MHz
===================================

The stitcher is placed and routed alone at 120 MHz, a third above ``core_clk``, with ``make -C tb/stitcher ooc SEEDS="1 2 3"``. The target runs the steps of ``scripts/ooc.sh`` with two changes to the read. ``--best-effort-hierarchy`` keeps the ``tmr_reg_copy`` modules as modules, and without it the three copies of every protected register merged, which made the first run look 2,200 LUTs smaller than the real design. ``--blackboxed-module DP16KD`` with the project's DP16KD model, followed by ``setparam -unset WIDE``, keeps the block RAM a primitive with its parameters. ``scripts/ooc.sh`` as it stands fails on ``ecc_bram`` with ``unknown module 'DP16KD'``.

Tools: Yosys 0.69, nextpnr-ecp5 0.11 (``--85k --package CABGA756 --speed 8 --out-of-context --placer static``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Seeds and Fmax (MHz)
     - TRELLIS_COMB
     - TRELLIS_FF
   * - 1
     - first netlist, read flat, copies merged
     - 1: 114.61 FAIL
     - 3,135
     - 1,932
   * - 2
     - hierarchy kept, copies apart
     - 1: 114.08 FAIL, 2: 112.56 FAIL
     - 5,334
     - 2,369
   * - 3
     - credit check registered, counter steps prepared from the current state
     - 1: 122.73, 2: 116.96 FAIL
     - 5,406
     - 2,369
   * - 4
     - condition flags kept beside the length and wait counters
     - 1: 125.49, 2: 135.69, 3: 129.18
     - 5,504
     - 2,384
   * - 5
     - reorder read latency 7, wider free wait
     - 1: 126.71, 2: 115.69 FAIL, 3: 116.84 FAIL
     - 5,597
     - 2,451
   * - 6
     - table write registered, its request triplicated
     - 1: 139.49, 2: 132.94, 3: 133.73
     - 5,679
     - 2,542

Runs 1 to 3 failed in the sequencer. The credit counter was compared with its limit, the compare steered the issue decision and the decision fed the counter's adder, all in one cycle. After the check was registered (a cycle early, against a limit one lower, which is safe because the credit rises by at most one a cycle) the worst path went from the voters through 16-bit compares of the payload length, the CRC step count and the free wait into the decision. Run 4 keeps ``payload_left > 64``, ``crc_left == 0``, ``free_wait == 0`` and the next chunk's length tests as flags updated with the counters, which removed two to three LUT levels.

Run 5 failed on two of three seeds between a capture flag and the completion table, through the write arbiter and the RAM's own write address multiplexer to the block RAM's address pins::

  Info:   clk-to-q  0.40  0.40 Source completion_state.core.tmr_copy2.stored_TRELLIS_FF_Q_35.Q
  Info:      setup  0.20  8.64 Source completion_table.ram.bank[1].wide.ram.ADA5
  ERROR: Max frequency for clock 'clk': 115.69 MHz (FAIL at 120.00 MHz)

Run 6 registers the granted record before the table. The write request and slot are a ``tmr_reg`` of 6 bits, because a flipped request would write a stale record, and the codeword is a plain register. The completion flag is set one cycle before the write lands, which is safe because a fetch reads the table two cycles after the flag at the earliest. Run 6 is the committed RTL.

Figures of run 6
----------------

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax (MHz)
   * - 1
     - 139.49
   * - 2
     - 132.94
   * - 3
     - 133.73

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Budget
   * - TRELLIS_COMB
     - 5,679 (5,167 LUT4, 133 CCU2C, 18 TRELLIS_DPR16X4 in Yosys)
     - 3,800
   * - TRELLIS_FF
     - 2,542
     -
   * - DP16KD
     - 2
     - 4

Not met or not checked
----------------------

- The LUT budget is missed by about 1,900. About 800 of that are voters, one LUT per protected bit and copy, which the kept hierarchy stops from merging with the next-state logic. The sequencer's logic is built three times (about 240 LUTs a copy), the six capture encoders take 490 and the completion table's ``ecc_ram_1c`` about 540.
- nextpnr-ecp5 reports no hold analysis, so hold was not checked.
- Only the one clock is constrained. Paths from and to the ports are not timed out of context.

Shared next state, one voter and the output FIFO walker
-------------------------------------------------------

Run 7 was made with ``scripts/ooc.sh`` as the top Makefile's ``ooc`` target calls it (stitcher, ``clk=120``, seed 1, the whole RTL file list and ``SYNTHESIS``): 7a on the committed RTL, 7b and 7c after the changes below.

- 7b. Every ``tmr_reg`` of the unit takes its next value from one logic cone fed by copy 0's vote, loaded into all three copies. The sequencer, the completion logic, the table write request, the piece and late flags, the frame flags and the FIFO pointers were each built three times before. This is the shared next-state pattern of the protection primitives, and it leaves a transient in the one cone uncovered.
- 7b. The 16 output FIFO words were never scrubbed, although a word can stay there for as long as the transmitter pauses. The FIFO now has a walker of its own, paced by ``scrub_step``, with a corrector and a write-back through the FIFO's write port. It adds 175 flip-flops and about 300 LUTs.
- 7c. In 7b the voters of copies 1 and 2 were still built inside each kept ``tmr_reg_copy``, although nothing read them. Every register is now built with ``VOTE`` 0 and one ``tmr_vote`` on its copies.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Fmax, seed 1 (MHz)
     - TRELLIS_COMB
     - TRELLIS_FF
     - DP16KD
     - Yosys LUT4, CCU2C
   * - 7a
     - committed
     - 133.74
     - 5,638
     - 2,542
     - 2
     - 5,138, 129
   * - 7b
     - shared next state, FIFO walker
     - 132.36
     - 4,937
     - 2,717
     - 2
     - 4,657, 57
   * - 7c
     - one voter per register
     - 137.19
     - 4,450
     - 2,717
     - 2
     - 4,170, 57

::

  Info: Max frequency for clock 'clk': 137.19 MHz (PASS at 120.00 MHz)
  Info:           TRELLIS_FF:    2717/  83640     3%
  Info:         TRELLIS_COMB:    4450/  83640     5%

The netlist check of run 7c against the elaborated design (``scripts/check_tmr_netlist.py --expect-cells DP16KD=2``) gives ``19 triplicated registers, 2717 flip-flops`` and ``PASS every triplicated register has three separate copies``.

The unit still misses the requirements' budget of 3,800 LUTs by about 650 LUT positions. The unit note divides the LUTs by part.

Seeds 2 and 3 of 7c, with the same script and settings, give 133.19 and 132.03 MHz with the same resource counts.

Not run: seeds 2 and 3 of 7b and the whole-design synthesis. Hold was not checked, as before. After 7c one continuation line of ``stitcher.sv`` was re-indented, which changes no logic.

Order queue stage and registered ports
--------------------------------------

In the last whole-design run without the floorplan the worst ``core_clk`` path on three of four seeds (13.4 to 15.6 ns against 11.1) ran from the splitter's scheduler state through ``order_valid`` into the sequencer, back out as ``oq_ready`` (``queue_pop && !rst``) and into the scheduler's next state. One cycle spanned both units and the die between them. Out of context the ports are not timed, so this run cannot show that path. It shows what the fix costs inside the unit.

The fix takes the order queue through a stage of two entries, the head and a skid entry. ``oq_ready`` is the inverted vote of the skid flags gated with ``rst``, and the sequencer reads the head. The entries are not codewords, because a frame start uses 71 of the 72 bits, so both entries are triplicated with their flags (144 bits, next value from one vote). The same pass registered the other ports that carried logic of the unit to a neighbour or from one into the unit's next state: ``free_valid`` (a flag set a cycle ahead), ``rd_en`` (a one-bit delay line beside the P0 flags), ``scrub_step`` (registered on entry) and the three error outputs. The capture encoder now forms each check bit and the parity bit as one XOR of record bits.

Runs 8a to 8d were made with ``scripts/ooc.sh`` as the top Makefile's ``ooc`` target calls it (stitcher, ``clk=120``, the whole RTL file list and ``SYNTHESIS``), each seed in its own folder under ``build/``, three seeds side by side.

- 8a. The RTL of the checkout before the change.
- 8b. The stage, ``free_valid``, ``rd_en`` and the scrub step registered, and the balanced capture encoder.
- 8c. 8b with the CRC's header bits taken from the table or the sequencer only. Seed 1 of 8b failed on the data stage's path from the piece source through the 64-bit piece select into the CRC step. No piece from the reorder buffer or the CRC register carries a header step, so the read data's select is not needed there::

    Info:   clk-to-q  0.40  0.40 Source rd_valid_LUT4_C_D_LUT4_Z_D_TRELLIS_FF_Q_1.Q
    Info:      setup  0.00  8.40 Source crc_state.core.tmr_copy0.q_TRELLIS_FF_Q_1.M
    Info: 1.84 ns logic, 6.56 ns routing
    ERROR: Max frequency for clock 'clk': 119.12 MHz (FAIL at 120.00 MHz)

- 8d. 8c with ``err_single``, ``err_double`` and ``err_addr`` registered once more. This is the RTL of the change.

.. list-table::
   :header-rows: 1

   * - Run
     - Fmax, seeds 1, 2, 3 (MHz)
     - TRELLIS_COMB
     - TRELLIS_FF
     - Yosys LUT4, CCU2C, DPR16X4
   * - 8a
     - 130.14, 136.65, 130.09
     - 4,522
     - 2,737
     - 4,224, 62, 18
   * - 8b
     - 119.12 FAIL, 132.78, 135.39
     - 5,179
     - 3,181
     -
   * - 8c
     - 132.29, 128.39, 136.04
     - 5,210
     - 3,181
     -
   * - 8d
     - 136.74, 135.26, 135.10
     - 5,209
     - 3,192
     - 4,911, 62, 18

::

  Info: Max frequency for clock 'clk': 136.74 MHz (PASS at 120.00 MHz)
  Info: Max frequency for clock 'clk': 135.26 MHz (PASS at 120.00 MHz)
  Info: Max frequency for clock 'clk': 135.10 MHz (PASS at 120.00 MHz)

The worst path of 8d on all three seeds runs from the sequencer state into the output FIFO walker (7.31 to 7.40 ns, 77% routing). In 8a it ran from the completion flags into the table write request on seed 1, from the data stage into the CRC register on seed 2 and from the output pointers through the FIFO read into the walker's word on seed 3.

The netlist check of 8d against the elaborated design (``scripts/check_tmr_netlist.py --expect-cells DP16KD=2``) gives ``22 triplicated registers, 3192 flip-flops`` and ``PASS every triplicated register has three separate copies``, the order stage with 144 flip-flops in each copy.

The port depths below are LUT levels in the ``synth_ecp5`` netlist of seed 1, a carry chain counted as one level, from ``python3 runs/ooc/stitcher/port_depth.py <netlist> stitcher``. The script flattens the netlist, kept copies included, and walks from each input port to the registers and from the registers to each output port. On a small test module it reports two levels for an eight-input XOR of registers and one for a port ANDed into a register, and it stops with an error on a netlist it cannot read, a missing top module or an unmapped netlist.

.. list-table::
   :header-rows: 1

   * - Port
     - 8a
     - 8d
   * - ``oq_ready`` from registers
     - 6
     - 1
   * - ``oq_valid``, ``oq_data`` to ``oq_ready``, combinational
     - 4, 3
     - none
   * - ``oq_valid``, ``oq_data`` to registers
     - 6, 7
     - 1, 1
   * - ``free_valid`` from registers
     - 3
     - 1
   * - ``rd_en`` from registers
     - 2
     - 1
   * - ``scrub_step`` to registers
     - 4
     - 0
   * - ``err_addr`` from registers
     - 2
     - 0
   * - ``done_hdr`` to registers
     - 8
     - 6
   * - ``rd_data`` to registers
     - 8
     - 4

The stage and the registered ports cost 687 LUT4 and 455 flip-flops. Most of it is the stage: 432 flip-flops, a voter and a mismatch compare for each of its 144 bits, and the head and skid selects. The unit's LUTs are now further above the requirements' budget of 3,800.

Not run or not checked: the whole-design place and route, which alone can show the path between the units, and hold (nextpnr-ecp5 0.11 writes no hold figures). Ports are not timed out of context. ``done_hdr`` still meets six LUT levels in the capture encoders, because synthesis does not keep the XOR trees balanced. The engine now drives it from a register through one voter.
