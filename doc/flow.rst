Implementation flow
===================

The image is built by the top-level ``Makefile`` from the committed RTL, the pin constraints and the floorplan script, with Yosys, nextpnr-ecp5 and ecppack. Every stage writes under ``build/flow/``, which is never committed. Each stage is repeated only when the hash of its inputs changes. The hash covers the content of the source files, the tool version and the command line, so a checkout that touches dates but not content rebuilds nothing. Within one ``make full`` the netlist is synthesized once, and the seeds and reports use it even when the RTL changes during the run (``FROZEN_NETLIST=1`` in the inner steps).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Fails when
   * - ``make lint``
     - Verilator ``--lint-only -Wall`` of ``pcu_top`` with the whole RTL and the primitive models
     - any warning that ``tb/top/waivers.vlt`` does not waive
   * - ``make synth``
     - Yosys ``read_slang --best-effort-hierarchy`` and ``synth_ecp5 -nowidelut``, the TMR netlist check, the unit report
     - a read or synthesis error, a merged or missing copy, no LUT counted, the design over the device, a multiplier in the netlist
   * - ``make pack-only``
     - nextpnr-ecp5 with the LPF and ``--pack-only``
     - an unplaced port, an illegal I/O setting, a cell that cannot be packed
   * - ``make full``
     - synthesis, place and route on four seeds side by side, ecppack of the committed seed, the reports with the TMR netlist check
     - see Verdict below. A failed netlist check does not stop the run, so the timing of a netlist with a known fault is still reported.
   * - ``make negative-flow``
     - each flow check on a planted fault, using the last full run
     - a check passes on its fault
   * - ``make ooc``
     - every unit through ``scripts/ooc.sh`` with each clock a third above its own
     - a unit misses a clock target or does not route
   * - ``make model``
     - the Murphi models of ``formal/murphi``, outside CI
     - a model finds an error or runs out of states
   * - ``make test``
     - ``scripts/ci.py``, the CI stages in order
     - any stage fails

CI runs ``make lint``, ``make synth`` and ``make pack-only``. ``make full`` and ``make ooc`` take too long for CI and are run for a release and whenever a decision needs them. The records of full runs are kept in ``runs/full/``.

Sources
-------

``scripts/flow/sources.mk`` holds the one list of RTL files of ``pcu_top``, so that the flow and the top-level testbench read the same design. Lint reads the primitive models under ``tb/`` with the RTL. Synthesis never reads them. It reads ``rtl/common/dp16kd_blackbox.sv``, the four I/O cell port lists in ``scripts/flow/ecp5_cells.sv`` and the black-box cell list installed with Yosys (``cells_bb_ecp5.v`` in ``yosys-config --datdir``). We do this because ``read_slang`` passes every parameter of a model on to the cell, and ``synth_ecp5`` rejects a cell that carries a parameter it does not know (``DELAY_PS`` of the DELAYG model, for example).

Synthesis
---------

The read must keep the hierarchy (``--best-effort-hierarchy``), or the three copies of every protected register are merged, as described in the protection note, section Keeping three copies. ``synth_ecp5`` then flattens every module except ``tmr_reg_copy`` and ``reset_sync_chain``, which leaves about 1,800 modules. We run ``synth_ecp5`` up to its check step and repeat that step without ``stat``, because ``stat`` had not finished after 15 minutes on this hierarchy. The unit report gives the cell counts instead.

``scripts/check_tmr_netlist.py`` compares the netlist with the same RTL read without kept hierarchy, processed and flattened. It fails unless every protected register has the same number of flip-flops in each copy as in the RTL.

``scripts/unit_report.py units`` counts LUT positions, flip-flops and block RAMs per unit and sets them against the specification's table. A carry cell counts as two LUT positions and a 16x4 distributed RAM as four. Most LUTs lose their hierarchical name when ABC maps them, so a LUT is given to a unit by its own name, then by the names of the nets it drives, and then by the unit that most of its neighbours belong to. The split between two units that talk to each other is therefore approximate to a few percent, while the totals are exact. Cells that reach no unit (the PLLs, the I/O buffers and top-level glue) are listed on their own line.

Place and route
---------------

nextpnr-ecp5 runs with ``--85k --package CABGA756 --speed 8``, the LPF from the pin plan, ``--placer static`` and the pre-place script ``scripts/floorplan.py``. The four seeds (1, the committed seed, and 2, 3 and 4) run side by side with one thread each. nextpnr is never given ``--timing-allow-fail`` or ``--lpf-allow-unconstrained``. Every seed runs to its end and keeps its own exit code, so all four are reported even when one fails.

Each seed writes the routed netlist (``routed.json``), an SDF of the routed delays, the JSON timing report, the text configuration and its log into ``build/flow/pnr/seed<N>/``. ecppack turns the committed seed's configuration into ``build/flow/pcu_top.bit``, and only when that seed finished with exit code 0.

nextpnr's ``set_false_path`` does nothing, so the clock crossings are not excluded from timing. nextpnr reports each crossing between unrelated clocks as a cross-domain path but does not count it against either clock's Fmax. We bound the crossings ourselves from the routed delays, as below.

Reports
-------

``scripts/unit_report.py full`` writes ``build/flow/report/summary.txt`` with the sections below. A section that is missing or empty fails the run, so a log that could not be read is never taken as a pass.

.. list-table::
   :header-rows: 1

   * - Section
     - Content
   * - FMAX
     - achieved and target frequency of every clock on every seed, from the last Fmax lines of each log
   * - HOLD
     - hold violations per seed. nextpnr prints a count only when there are violations, so a seed whose log holds Fmax lines and no count has none.
   * - WORST PATHS
     - the critical path of every clock pair of the committed seed, longest first
   * - DEVICE UTILISATION
     - nextpnr's cell counts of the committed seed
   * - UNIT UTILISATION
     - the synthesis unit report against the specification's table
   * - CLOCK CROSSINGS
     - the result of ``scripts/flow/check_cdc.py``
   * - TMR NETLIST
     - the result of ``scripts/check_tmr_netlist.py``
   * - TMR PLACEMENT
     - the result of ``scripts/check_tmr_placement.py``
   * - BITSTREAM
     - the ecppack step
   * - VERDICT
     - every failed condition, or one PASS line

``build/flow/report/placement.png`` is a picture of the committed seed's placement, with the unit boxes outlined in black and the copy bands in dotted grey. It is drawn by ``scripts/placement_png.py`` without any plotting package and must stay under 200 KB. Each logic tile is a block of four by four pixels, slices A to D across, the two LUTs and then the two flip-flops down. A block RAM is a bar two tiles wide. Cells are coloured by unit, the same way as in the unit report, and units of the same kind differ in shade only.

.. list-table::
   :header-rows: 1

   * - Colour
     - Unit
   * - blue
     - link receivers
   * - brown
     - SRAM controllers
   * - orange
     - frame writer and splitter
   * - green
     - engines
   * - red
     - reorder buffer
   * - purple
     - stitcher
   * - pink
     - transmitter
   * - olive
     - register bus and monitor
   * - dark grey
     - not attributed to a unit

Clock crossings
~~~~~~~~~~~~~~~

Every synchronizer in the design is a ``sync_bit``, alone or inside ``tmr_sync``, and its flip-flops are named ``sync_stage``. ``scripts/flow/check_cdc.py`` finds every ``sync_stage`` flip-flop whose data does not come from another stage of the same instance. That is the first stage. For each one it walks back from the data pin through LUTs to the launching flip-flops or pins, adding the routed interconnect delays and the cell delays of the SDF. The delay is compared with the shorter of the destination clock's period and the periods of the clocks that launch it, less the stage's setup time (bound B1 of the clock and reset plan). The check fails when any delay exceeds its limit, when a first stage has no data input or no constrained clock, when a routed delay is missing from the SDF, or when no first stage is found at all.

The check bounds the skew between the bits of a Gray-coded pointer only through this limit. The reset synchronizers (``reset_sync_chain``) have a constant data input and are released through their asynchronous set, so they are not in the list. The link capture ring and the held-data handshakes are crossings without a ``sync_bit`` on the data. They appear among nextpnr's cross-domain paths in WORST PATHS and are not bounded by this check.

TMR placement
~~~~~~~~~~~~~

``scripts/check_tmr_placement.py`` reads the routed JSON and the ``NEXTPNR_BEL`` of every flip-flop whose name carries ``tmr_copy<i>`` (the naming convention of the protection note). It fails unless every flip-flop of copy ``i`` sits in band ``i`` of its unit, unless every copy of every protected register has at least one flip-flop, when a flip-flop has no placement, and when no protected register is found. The bands are those of ``constraints/bands.json``, read through ``scripts/floorplan.py`` and described in the floorplan note.

Verdict
~~~~~~~

``make full`` passes only when all of the following hold:

- the committed seed finished, met every clock and had no hold violation
- at least one of the other three seeds did the same
- the TMR netlist check, the TMR placement check and the clock-crossing check passed
- the bitstream was packed
- every report section is present

How to run
----------

.. code-block:: sh

   make lint synth pack-only      # the CI stages
   make full                      # four cores for the seeds
   make ooc                       # one unit at a time
   make clean-flow                # removes build/flow

``SEED`` selects the committed seed and ``SEEDS`` the four seeds, for example ``make full SEEDS="1 5 6 7"``. ``make full`` uses four cores for the seeds and one for everything else. Synthesis of the whole design takes about 18 minutes, most of it in ABC. The time of place and route is given in the records under ``runs/full/``.
