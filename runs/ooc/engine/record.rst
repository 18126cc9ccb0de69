Engine out of context
=====================

We placed and routed one engine alone with ``core_clk`` at 120 MHz and ``sram_clk`` at 200 MHz, a third above their 90 and 150 MHz, and iterated on the RTL until both seeds we ran met both clocks. The final runs are

.. code-block:: sh

   runs/ooc/engine/run.sh 1
   runs/ooc/engine/run.sh 2

run side by side, each with one nextpnr thread, on an uncommitted work tree. The script reads the design with ``read_slang --best-effort-hierarchy``, synthesizes with ``synth_ecp5 -nowidelut``, checks the netlist for three copies of every triplicated register after synthesis and after placement, and runs ``nextpnr-ecp5 --out-of-context --placer static``. Outputs go to ``build/engine/ooc/seed<N>``.

Final figures
-------------

.. code-block:: text

   seed 1  Info: Max frequency for clock 'sram_clk': 203.38 MHz (PASS at 200.00 MHz)
           Info: Max frequency for clock 'core_clk': 130.06 MHz (PASS at 120.00 MHz)
   seed 2  Info: Max frequency for clock 'sram_clk': 214.68 MHz (PASS at 200.00 MHz)
           Info: Max frequency for clock 'core_clk': 135.52 MHz (PASS at 120.00 MHz)

   both    Info:           TRELLIS_FF:    2532/  83640     3%
           Info:         TRELLIS_COMB:    4332/  83640     5%
           Info:               DP16KD:       4/    208     1%
           Info:           MULT18X18D:       0/    156     0%
           ok   control_state.tmr_copy*      112  112  112
           PASS every triplicated register has three separate copies

Yosys counts 3,428 LUT4 and 319 CCU2C, which is 4,066 LUT positions. nextpnr's 4,332 ``TRELLIS_COMB`` is 3% above the budget of about 4,200 LUTs per engine, and the Yosys count is 3% below it. The engine uses four of its five block RAMs. The core critical path runs from the scan step through the option weight and the cost adder into the scan candidate register (7.7 ns on seed 1). The only cross-domain path is the scrub hold into its synchronizer, 1.0 ns routed.

Runs that decided something
---------------------------

The first runs used ``scripts/ooc.sh``. The engine's CRC step was written as a 64-step bit loop, which Yosys left as a chain of twelve LUT levels (81 MHz). Writing each CRC bit as the XOR of one matrix row, and forming the data term a cycle early with the codeword, removed it. The next limit was the decode of the stage positions from the cycle count, with 13-bit subtracts and compares in front of the cost accumulators (100 MHz). Registering the data path strobes a cycle ahead and keeping the control's own events in the triplicated state fixed that (140 MHz).

That 140 MHz was not real. ``scripts/ooc.sh`` reads with plain ``read_slang``, which flattens on reading, so the three control copies merged into 30, 7 and 5 flip-flops instead of three full copies. We moved to ``run.sh``, which keeps the copy hierarchy. With the copies kept the engine ran at 110 MHz and used 5,411 LUT positions, far over budget.

We then cut the logic. A six-bit ``tail`` count after the read side's end replaced every compare against ``4m``, a serial scan of sixteen steps replaced the option tree, the sums hold quotients only and clear through the flip-flops' reset, and the block identifier now rides at the end of the previous field so that one shifter places every field. The first version of the scan computed ``n(k + 1)`` with ``*``, which Yosys put in a MULT18X18D on the critical path (112 MHz, and the design uses no multipliers), so it is now a four-way select of shifts and one add.

.. list-table::
   :header-rows: 1

   * - Run
     - ``core_clk`` MHz
     - ``sram_clk`` MHz
     - LUT positions
     - Note
   * - ``ooc.sh``, bit-loop CRC
     - 81.2
     - 170.2
     - 3,422 (Yosys)
     - copies merged
   * - ``ooc.sh``, matrix CRC
     - 100.5
     - 202.8
     -
     - copies merged
   * - ``ooc.sh``, strobes registered
     - 140.6
     - 189.4
     - 3,442 (Yosys)
     - copies merged
   * - ``run.sh``, same RTL
     - 110.3
     - 201.7
     - 5,411
     - three copies
   * - ``run.sh``, cut logic, multiplier
     - 112.0 and 120.2
     - 178.5 and 170.8
     - 4,391
     - multiplier used
   * - ``run.sh``, final
     - 130.1 and 135.5
     - 203.4 and 214.7
     - 4,332
     - seeds 1 and 2

The ``sram_clk`` figures moved with the chunk buffer's own code, which changed between our runs. Until its latest version, the scrub read path of ``ecc_ram_dc`` from the port A output through the syndrome failed 200 MHz on one seed or both (169 to 182 MHz). The last two runs use the same engine RTL with the newer primitives.

For comparison, the final RTL through ``scripts/ooc.sh`` gives 161.9 MHz in ``core_clk``, 196.6 MHz in ``sram_clk`` (fail) and 2,841 LUT positions, and the netlist check then fails (``control_state`` copies of 21, 0 and 42 flip-flops against 112). Its figures must not be used for triplicated units.

Registered port flags
---------------------

The start and completion ports carried logic of the engine in series with the splitter's and the stitcher's in one cycle: ``start_ready``, ``done_valid`` and ``buf_free`` were decoded from the voted state (two LUT levels), ``done_hdr`` came through the length adder and subtractor (four), and ``start_valid`` met three LUT levels in front of the control registers. The control now keeps ``ready`` and ``done`` as flags computed from its next value, the length and ``ecc`` bits of ``done_hdr`` are a 17-bit delay line (``done_record``), the waiting start's fields follow the offer while none waits, and ``cb_scrub_step`` is registered on entry. Every one of these ports is now one LUT level from the engine's registers or to them, by ``runs/ooc/stitcher/port_depth.py`` on the synthesized netlist.

Both columns are ``run.sh`` on this checkout, before and after the change.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``core_clk``, seeds 1 and 2 (MHz)
     - ``sram_clk``, seeds 1 and 2 (MHz)
     - ``TRELLIS_COMB``
     - ``TRELLIS_FF``
   * - before
     - 134.35, 140.10
     - 219.93, 212.00
     - 4,292
     - 2,532
   * - after
     - 135.46, 130.12
     - 216.22, 202.31
     - 4,358
     - 2,594

::

  Info: Max frequency for clock 'core_clk': 130.12 MHz (PASS at 120.00 MHz)
  Info: Max frequency for clock 'sram_clk': 202.31 MHz (PASS at 200.00 MHz)
  17 triplicated registers, 2594 flip-flops in .../seed2/placed.json
  PASS every triplicated register has three separate copies

The worst ``core_clk`` path of the change is the control's own next state on both seeds (7.38 and 7.68 ns, about 75% routing). Before, it was the scan step. Seed 2 lost 10 MHz and keeps 8% over the 120 MHz target. Only seeds 1 and 2 were run.

Not checked
-----------

- Only seeds 1 and 2 were run. No seed sweep.
- nextpnr-ecp5 reports setup only, so hold was not checked.
- The clock routing is out of context. The real clock nets, the floorplan boxes and the placement of the copies into their sub-boxes come with the top level.
