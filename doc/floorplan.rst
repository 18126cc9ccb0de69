Floorplan
=========

Each unit has a box on the device, and three bands of whole slice rows hold the three copies of the unit's protected registers. The flip-flops of copy ``i`` of every protected register of the unit are placed in band ``i`` by the pre-place script ``scripts/floorplan.py``, together with the LUTs and carry chains that the packer has put in one slice with them. An upset that reaches one band, or a routing defect in it, can then disturb only one copy. No other flip-flop may use a band's flip-flop sites, so neighbouring logic can never take the room a copy needs, while the bands' LUT sites stay open to any logic. The rest of a unit is not bound, and the placer builds it around the unit's bands.

The boxes are given in the script as data and the bands in ``constraints/bands.json``, which ``scripts/derive_bands.py`` generates. The same table and file are read by ``scripts/check_tmr_placement.py`` and ``scripts/placement_png.py``.

Device grid
-----------

Coordinates are nextpnr tile columns (x, 0 at the left) and rows (y, 0 at the top) of the LFE5U-85F. Logic tiles lie in columns 2 to 124 and rows 2 to 93, with eight LUTs and eight flip-flops each. Rows 10, 22, 34, 46, 58, 70 and 82 hold block RAM or multiplier sites and no slices. The block RAM rows are 22, 46, 70 and 82, with 52 sites each. That leaves 123 columns by 85 rows, 83,640 LUTs.

Where the pins are
------------------

The pin plan puts the interfaces on these edges. The rows and columns are those of the I/O sites in the Trellis database.

.. list-table::
   :header-rows: 1

   * - Interface
     - Bank
     - Edge and extent
   * - Link 0, and the output link
     - 7
     - left, rows 29 to 44, and rows 11 to 41
   * - Link 1
     - 2
     - right, rows 29 to 44
   * - Link 2
     - 6
     - left, rows 47 to 62
   * - Link 3
     - 3
     - right, rows 47 to 62
   * - SRAM channel A
     - 0, 1
     - top, columns 6 to 119, clock and controls at columns 58 to 65
   * - SRAM channel B
     - 4, 3, 6
     - bottom right, columns 96 to 121 (clock, address, controls), and both lower sides, rows 68 to 92 (data)
   * - Host port
     - 8
     - bottom left, columns 4 to 18

Boxes
-----

The boxes below were the first floorplan, drawn from the specification's LUT budgets. They still name each unit, its instance prefixes and its budgets, but the bands no longer lie in them (see Bands).

We placed the boxes as follows.

- Each link receiver sits in a side strip beside its own bank. The acquisition control, which the four links share, and the frame event queue have a box of their own (acquisition) in the free area below the reorder buffer, between link 2 and engine 2. With both in link 0's box, its sub-boxes held about 500 flip-flops a copy in four clock domains, and the legaliser could not place the shared next-state logic of the acquisition control there.
- The transmitter takes the upper left corner next to bank 7, with the stitcher beside it and the reorder buffer below the stitcher, so the output path runs from the reorder buffer to the pins in a few tile rows.
- SRAM controller A is under its clock and control pins at the top, and controller B is in the lower right corner, between the address pins of bank 4 and the data pins of bank 3.
- The frame writer and splitter sit in the middle of the upper half, below controller A and between the link receivers, because they talk to the link buffers, both SRAM controllers and every engine.
- The register bus and monitor sit in the lower left corner next to the host port in bank 8.
- The six engines fill the rest. Engine 0 is in the upper right corner and engine 1 beside link 1, and engines 2 to 5 take the middle and bottom of the device.

A box is sized to hold its unit's LUT budget at no more than 70% use where the device allows it. The stitcher's box is the exception at 90%, because the corner next to the transmitter is small. Only its protected registers are bound to it, and the rest of the stitcher can use the free area below the reorder buffer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Box (x0, y0)-(x1, y1)
     - LUT sites
     - LUT budget
     - Use
   * - Acquisition control and frame events
     - (20, 46)-(43, 70)
     - 4,224
     - part of the link receivers'
     - 
   * - Transmitter
     - (2, 2)-(19, 25)
     - 3,168
     - 1,400
     - 44%
   * - Stitcher
     - (20, 2)-(43, 25)
     - 4,224
     - 3,800
     - 90%
   * - SRAM controller A
     - (44, 2)-(90, 13)
     - 4,136
     - 2,400
     - 58%
   * - Engine 0
     - (91, 2)-(124, 25)
     - 5,984
     - 4,200
     - 70%
   * - Link receiver 0
     - (2, 26)-(19, 45)
     - 2,736
     - 900
     - 33%
   * - Reorder buffer
     - (20, 26)-(43, 45)
     - 3,648
     - 2,400
     - 66%
   * - Frame writer and splitter
     - (44, 14)-(90, 33)
     - 7,144
     - 4,500
     - 63%
   * - Engine 1
     - (91, 26)-(110, 63)
     - 5,600
     - 4,200
     - 75%
   * - Link receiver 1
     - (111, 26)-(124, 45)
     - 2,128
     - 900
     - 42%
   * - Engine 2
     - (44, 35)-(67, 69)
     - 6,336
     - 4,200
     - 66%
   * - Engine 3
     - (68, 35)-(90, 69)
     - 6,072
     - 4,200
     - 69%
   * - Link receiver 2
     - (2, 47)-(19, 63)
     - 2,304
     - 900
     - 39%
   * - Link receiver 3
     - (111, 47)-(124, 63)
     - 1,792
     - 900
     - 50%
   * - Register bus and monitor
     - (2, 64)-(19, 93)
     - 4,032
     - 2,600
     - 64%
   * - Engine 4
     - (20, 71)-(55, 93)
     - 6,336
     - 4,200
     - 66%
   * - Engine 5
     - (56, 71)-(90, 93)
     - 6,160
     - 4,200
     - 68%
   * - SRAM controller B
     - (91, 64)-(124, 93)
     - 7,616
     - 2,400
     - 32%

The boxes cover 79,416 of the 83,640 LUT sites. The area left free, columns 20 to 43 between rows 47 and 69, takes logic that spills from the engines and the reorder buffer.

Bands
-----

The three bands of a unit lie one above the other, one slice row apart, so the voter of each copy reads the other two over a few rows. A band spans whole tiles of its rows, because carry chains run along a row. Its height is set per unit in the script, and its width is the fewest columns that hold the unit's largest copy at 55% of the band's flip-flop sites. The two flip-flops of a slice share clock, set or reset and enable, and the register bus's copies mix four clocks, so a fuller band leaves no legal site for some of them. A run fails when a band is filled above 70%.

The bands are centred where a placement without them put the unit's protected flip-flops (median column and row). ``make bands`` places the synthesized netlist without the floorplan (seed 1, no routing) and runs ``scripts/derive_bands.py`` on the result. The units with the most protected flip-flops choose first, and a unit whose bands would overlap bands already taken moves them to the nearest free spot. The committed file comes from seed 1 of the full run ``runs/full/2026-12-21-b`` (netlist of commit ``3e4dd95``), so a full run does not depend on this step. The units have kept their names and sizes since, so only where they settle has moved.

We tried bands inside the unit boxes first, three sixths of a box apart and then stacked in the middle of each box. With the netlist of commit ``3e4dd95`` on seeds 1 and 2, the placer's estimate after placement was the following.

.. list-table::
   :header-rows: 1

   * - Bands
     - Wire length after legalisation
     - ``ingest_clk`` (MHz)
     - ``core_clk`` (MHz)
     - ``sram_clk`` (MHz)
   * - none (no floorplan, seed 1 of the full run)
     - 547,129
     - 58.5
     - 55.2
     - 51.0
   * - a sixth, a half and five sixths of each box
     - 849,952
     - 41.4 to 41.5
     - 37.8 to 38.1
     - 44.5 to 44.6
   * - stacked in the middle of each box
     - 823,351 to 825,972
     - 41.7 to 42.5
     - 39.3 to 41.1
     - 45.4 to 46.6
   * - stacked where the placement without them put each unit
     - 755,930 to 757,704
     - 57.3 to 58.3
     - 43.7
     - 41.9 to 42.3

The boxes were drawn from the specification's LUT budgets and did not match how the placer groups the units, which cost the ingest clock most. The bands placed from the free placement keep the ingest clock and lose less wire. Their effect on the routed design is in the full run records.

.. list-table::
   :header-rows: 1

   * - Unit
     - Rows a band
     - Copy 0
     - Copy 1
     - Copy 2
   * - Transmitter
     - 3
     - (18, 2)-(57, 4)
     - (18, 6)-(57, 8)
     - (18, 11)-(57, 13)
   * - Stitcher
     - 2
     - (49, 31)-(79, 32)
     - (49, 35)-(79, 36)
     - (49, 38)-(79, 39)
   * - SRAM controller A
     - 1
     - (84, 74)-(124, 74)
     - (84, 76)-(124, 76)
     - (84, 78)-(124, 78)
   * - Engine 0
     - 1
     - (38, 44)-(70, 44)
     - (38, 47)-(70, 47)
     - (38, 49)-(70, 49)
   * - Link receiver 0
     - 2
     - (81, 4)-(116, 5)
     - (81, 7)-(116, 8)
     - (81, 11)-(116, 12)
   * - Reorder buffer
     - 1
     - (44, 67)-(59, 67)
     - (44, 69)-(59, 69)
     - (44, 72)-(59, 72)
   * - Frame writer and splitter
     - 4
     - (63, 50)-(124, 53)
     - (63, 55)-(124, 59)
     - (63, 61)-(124, 64)
   * - Acquisition control and frame events
     - 3
     - (81, 35)-(119, 37)
     - (81, 39)-(119, 41)
     - (81, 43)-(119, 45)
   * - Engine 1
     - 1
     - (23, 59)-(55, 59)
     - (23, 61)-(55, 61)
     - (23, 63)-(55, 63)
   * - Link receiver 1
     - 2
     - (89, 13)-(124, 14)
     - (89, 16)-(124, 17)
     - (89, 19)-(124, 20)
   * - Engine 2
     - 1
     - (16, 24)-(48, 24)
     - (16, 26)-(48, 26)
     - (16, 28)-(48, 28)
   * - Engine 3
     - 1
     - (36, 18)-(68, 18)
     - (36, 20)-(68, 20)
     - (36, 23)-(68, 23)
   * - Link receiver 2
     - 2
     - (69, 21)-(104, 23)
     - (69, 25)-(104, 26)
     - (69, 28)-(104, 29)
   * - Link receiver 3
     - 2
     - (89, 65)-(124, 66)
     - (89, 68)-(124, 69)
     - (89, 72)-(124, 73)
   * - Register bus and monitor
     - 3
     - (84, 79)-(108, 81)
     - (84, 84)-(108, 86)
     - (84, 88)-(108, 90)
   * - Engine 4
     - 1
     - (24, 87)-(56, 87)
     - (24, 89)-(56, 89)
     - (24, 91)-(56, 91)
   * - Engine 5
     - 1
     - (51, 75)-(83, 75)
     - (51, 77)-(83, 77)
     - (51, 79)-(83, 79)
   * - SRAM controller B
     - 1
     - (43, 81)-(83, 81)
     - (43, 84)-(83, 84)
     - (43, 86)-(83, 86)

Pre-place script
----------------

nextpnr-ecp5 runs ``scripts/floorplan.py`` with ``--pre-place``, after packing. A protected flip-flop is one whose name matches ``^(group).tmr_copy(i).``, as the protection note's naming convention sets out, and that is named from its own output net. Yosys ``autoname`` names a cell after a nearby net, through an input when its output has no public name, so a LUT or a source register next to a copy can carry that copy's name. On the netlist of the first full run this rule takes 15,273 flip-flops, the same number the TMR netlist check counts from the source locations, and leaves out 30 that only carry a copy's name. The unit is found from the instance path at the start of the name (``engines[3].coder.`` for engine 3, for example).

The script then works in three steps.

- Each protected flip-flop is given its band. A LUT that the packer paired with it in one slice goes with it, and so does the whole carry chain such a LUT belongs to. A chain that feeds flip-flops of several copies goes to the band of most of them, and a flip-flop paired with a LUT in a band goes to that band as well. The run log counts those that land in another copy's band this way, and the placement check reports each one.
- Every other LUT, flip-flop and distributed RAM cell is bound to a region of all logic sites except the bands' flip-flop sites.
- The band cells are placed by the script itself, before the placer starts. Chains go first, longest first, from slice A of a tile along one row, then LUT and flip-flop pairs and single flip-flops, in order of clock, set or reset and enable. Every binding is checked with nextpnr's own site validity check, and the script moves on to the next site when it fails.

The last step is needed because nextpnr's static placer does not see regions while it solves, and its strict legaliser searches for a free site at random, outward from the solver's spot. A cell bound to a small region far from that spot is found a place only after millions of tries. The four full runs that bound the copies with sub-boxes of a third of each box never finished legalising. With the bands placed beforehand the netlist of commit ``3e4dd95`` legalised on six placements, two for each band layout in the table above, within the usual time.

The script stops nextpnr with an error when:

- a box lies outside the logic area, overlaps another box or has a band without slices
- a protected cell belongs to no unit box
- no protected cell is found at all
- the copy cells of one type bound to a band exceed 70% of its sites
- a band cell finds no valid site in its band.

It writes the cell counts bound to each band to ``floorplan.json`` in the run folder. Run outside nextpnr, ``python3 scripts/floorplan.py`` prints the box table and checks it.

The three copies of a crossing synchronizer (``tmr_sync``) are named ``tmr_copy<i>`` as well, so they are split across the bands of the unit that owns them, like every other protected register.

Limits
------

- The boxes are drawn from the specification's LUT budgets, not from the measured units (review finding R3-12), and the bands no longer lie in them. The boxes now only name the units and their budgets.
- A placement with the bands has a longer wire length than one without, because a third of every register's fan-in comes from each band.
- The script places the band cells by first fit, not for timing. The placer may move nothing that the script has placed.
