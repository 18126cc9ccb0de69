Planted faults
==============

CI plants single faults in copies of the design and fails unless the check that covers each copy catches it. ``scripts/mutants.py`` draws the faulty lines at random and keeps them as rows of ``tests/cases/mutants/table.tsv``. Rows are written before they are ever run, and a later draw only appends to the table.

Drawing rows
------------

``python3 scripts/mutants.py draw --count N --seed S --files GLOB...`` takes the candidate lines of the named files, groups them by unit folder and visits the groups in a shuffled turn, so a draw spreads over the units it is given. For each line it tries the operators that fit the file in a random order and keeps the first one that changes the line. A row that would repeat an existing one, or whose mutated text equals its line, is refused. The seed and file list of every draw are written as a comment above its rows.

Candidate RTL lines carry logic. Comments, declarations, lines with system tasks, the upset hooks under ``FAULT_INJECT`` and the fabric stand-ins of the out-of-context runs (``SRAM_FABRIC_IO``, ``LINK_FABRIC_CAPTURE``) are never drawn, and neither are the black-box shells of the synthesis cells. The constraint files are the pin constraints and the box table of the floorplan script. The flow settings of the top-level makefile are not drawn, because no check short of a full place and route covers them.

.. list-table:: Operators
   :header-rows: 1

   * - Operator
     - Files
     - Fault
   * - ``invert_condition``
     - RTL
     - the condition of an ``if`` becomes ``!(...)``
   * - ``eq_ne``
     - RTL
     - ``==`` becomes ``!=``, or the reverse
   * - ``lt_le``
     - RTL
     - ``<`` becomes ``<=``, ``>`` becomes ``>=``, or the reverse (a ``<=`` is taken as a compare only inside parentheses)
   * - ``and_or``
     - RTL
     - ``&&`` and ``||`` are exchanged, and so are binary ``&`` and ``|``
   * - ``plus_one``, ``minus_one``
     - RTL
     - one is added to or taken from a sized literal or a plain number in an assignment or condition, staying inside the literal's width
   * - ``complement_rhs``
     - RTL
     - the right-hand side of an assignment becomes ``~(...)``
   * - ``zero_rhs``
     - RTL
     - the right-hand side of an assignment becomes ``'0``
   * - ``swap_arms``
     - RTL
     - the two arms of the first conditional operator are exchanged
   * - ``drop_nonblocking``
     - RTL
     - a non-blocking assignment takes its own target, so the register holds as if the assignment were deleted
   * - ``change_site``
     - pin constraints
     - a port is located on a package pad that no other port uses, picked by the seed from the Trellis package list
   * - ``change_io_type``
     - pin constraints
     - ``LVDS`` becomes ``LVCMOS25``, ``LVCMOS25`` becomes ``LVCMOS33`` and ``LVCMOS33`` becomes ``LVCMOS25``
   * - ``change_frequency``
     - pin constraints
     - a port or net clock frequency is halved
   * - ``change_vccio``
     - pin constraints
     - a bank supply changes between 2.5 V and 3.3 V
   * - ``move_box``
     - floorplan box table
     - a unit box moves by one tile up, down, left or right
   * - ``grow_box``
     - floorplan box table
     - one edge of a unit box moves out by one tile

How rows follow their lines
---------------------------

A row holds its file, the line's text with its white space collapsed, the occurrence index when the same text appears more than once, the operator and the mutated text. The runner finds the line by its text, so a row still applies after lines are added or removed above it. When the line is renamed or rewritten, the runner stops with ``ERROR`` and the row is updated by hand to carry the same fault on the new text. It is never dropped for that reason.

Every row has a status:

- ``active`` rows are run,
- ``equivalent`` rows stay listed with the reason why the fault cannot change behaviour, and another row is drawn in their place,
- ``retired`` rows stay listed with their reason, which can only be that the mutant does not build or that its logic was deleted.

Running rows
------------

``python3 scripts/mutants.py run`` copies ``rtl``, ``tb``, ``scripts``, ``constraints`` and ``model`` into ``build/mutants/<id>/``, writes the mutated line into the copy and runs the row's build command and then its check command in the copy, with ``TREE`` set to the copy's path. The working tree is never touched. The testbench makefiles take their root from their own folder, so a check run in a copy reads only the copy.

Each distinct check is first run once on an unmutated copy. A row is reported as follows:

- ``CAUGHT`` when the mutant builds and its check fails,
- ``MISSED`` when the mutant builds and its check passes,
- ``ERROR`` when the row is a no-op, its line is not found or not unique, the check fails on the unmutated copy, the mutant does not build, or a command runs past its time limit (900 s by default).

The run fails unless every active row is ``CAUGHT``. A build failure is never counted as a catch, because the build and the check are separate commands. The build and check of each row are chosen from the file it mutates, as the cheapest unit check that covers it.

.. list-table:: Checks by file
   :header-rows: 1

   * - Files
     - Check
   * - ``rtl/engine``
     - ``engine_tb`` on the model's vectors, without upsets
   * - ``rtl/reorder``
     - ``tb_reorder``, seed 1
   * - ``rtl/stitcher``
     - ``make -C tb/stitcher`` with the CRC unit and every scenario except ``upset``
   * - ``rtl/regbus``
     - ``tb_reg_bus`` with all ten tests, without the four-state run
   * - ``rtl/sram``
     - ``make -C tb/sram verilator``
   * - ``rtl/common``
     - the unit's own testbench in ``tb/common``: SECDED vectors, the TMR primitives, the FIFO of the file's kind at four clock pairs, the single-clock or dual-clock ECC RAM or the slot bank
   * - pin constraints
     - ``python3 scripts/pinplan.py check --lpf constraints/pcu.lpf``
   * - floorplan box table
     - ``python3 scripts/floorplan.py``, which runs ``check_table()``

The pin rows pass ``--lpf`` on purpose. Without it the checker also compares the file with what its pin plan generates, and that comparison fails on any edit, so it would catch every row without testing a single pin rule.

``python3 scripts/mutants.py selftest`` checks the runner itself. Every operator must change a sample line, the row check must refuse a no-op row, and ``run`` on ``tests/cases/mutants/negative.tsv`` must give ``ERROR`` for each of its four rows (a no-op, a missing line, a check that fails on the unmutated copy and a mutant that does not build). We fed ``selftest`` a table whose one row is a real catch, and it failed as it should.

Results
-------

The first draws took six RTL rows from six units and three rows from the pin constraints and the floorplan, all with seed 1221. Two RTL rows were found equivalent, and one row was drawn in place of each with seed 1222 from the same unit. A seed repeats its draw only with the version of the script that made it, because the candidate lines depend on the script's exclusions.

The last run (``python3 scripts/mutants.py run --jobs 1``) took 20 minutes on two cores, with other jobs sharing the machine. The unmutated runs of the eight distinct checks took 751 s of that, 452 s of them for the SRAM testbench.

.. list-table:: Current table
   :header-rows: 1

   * - Row
     - File
     - Operator
     - Result
     - Build, check
   * - m1
     - ``rtl/engine/engine_strobe.sv``
     - ``and_or``
     - caught
     - 56 s, 5 s
   * - m2
     - ``rtl/stitcher/stitcher_sequencer.sv``
     - ``zero_rhs``
     - caught
     - 67 s, 4 s
   * - m3
     - ``rtl/sram/sram_io.sv``
     - ``zero_rhs``
     - missed, equivalent
     - 52 s, 311 s
   * - m4
     - ``rtl/regbus/reg_bus.sv``
     - ``zero_rhs``
     - caught
     - 94 s, 18 s
   * - m5
     - ``rtl/reorder/reorder_buf.sv``
     - ``complement_rhs``
     - caught
     - 31 s, 1 s
   * - m6
     - ``rtl/common/ecc_fifo_dc.sv``
     - ``lt_le``
     - missed, equivalent
     - 26 s, 10 s
   * - m7
     - ``scripts/floorplan.py``
     - ``move_box``
     - caught
     - under 1 s
   * - m8
     - ``constraints/pcu.lpf``
     - ``change_site``
     - caught
     - under 1 s
   * - m9
     - ``scripts/floorplan.py``
     - ``move_box``
     - caught
     - under 1 s
   * - m10
     - ``rtl/common/ecc_ram_dc.sv``
     - ``plus_one``
     - missed
     - 25 s, under 1 s
   * - m11
     - ``rtl/sram/sram_issue.sv``
     - ``and_or``
     - caught
     - 65 s, 68 s

Row m10 sets the reset value of ``wmismatch`` in the dual-clock ECC RAM to 1, so the RAM reports a voter disagreement throughout a write-side reset and until the first clock edge after it. The RAM testbench only requires that walker upsets raise at least one mismatch pulse. It never requires that ``wmismatch`` stays low in a reset or without upsets, so the row is missed and the run fails until the testbench checks that. The row stays active.

Row m3 makes the SRAM data pins drive on every cycle in the fabric stand-in that only the out-of-context timing run compiles (``SRAM_FABRIC_IO``). The image and every testbench take the I/O cell branch, so the fault cannot change the image, and the row is equivalent. Draws have skipped the fabric stand-ins since.

Row m6 makes the credit of the dual-clock ECC FIFO's prefetch buffer compare ``<=`` instead of ``<``. The two differ only when the next count with a word taken is 6. The count first reaches 6 by an issue without a take, which clears the credit, and no issue follows while the credit is clear, so the count with a word taken never exceeds 5. An exhaustive search of the three counters, with a word landing whenever a read is in flight and taken whenever one is held, found 28 reachable states and no take count of 6. The same search with the credit ignored finds one at once. The RTL itself was not proved formally.

What is not covered
-------------------

- The link receiver, splitter, transmitter and top-level units have no rows yet, because their RTL was being changed when the table was drawn.
- The makefile's flow settings have no rows, because only a full place and route would check them.
- The floorplan check looks only for boxes and bands outside the logic area, overlaps and bands without slices. A box or band that shrinks or moves into free space passes it (a transmitter box starting at column 3 gives no problem), and only the pre-place fill check or the placement check after a full run would see it. Rows m7 and m9 move boxes, which no longer decide where anything is placed.
- The pin checker does not compare ``FREQUENCY NET`` statements with its own clock list. A core clock halved to 45 MHz passes ``check --lpf``, and only the comparison with the pin plan catches it.
- Rows that follow a line whose text appears again elsewhere in the file rely on the occurrence index, which shifts if an identical line is added above.
