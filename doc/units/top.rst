Top level
=========

``pcu_top`` holds the three PLLs, the reset block and every unit of the data path at full size: the link receiver group with four links, two SRAM controllers with their pads, the frame writer, chunk reader and splitter, six engines, the reorder buffer, the stitcher, the transmitter and the register bus. Its ports are exactly the 242 ports of the pin plan with the same names and widths. The top level adds only the clock and reset block, the reset taps of its units and a small amount of glue that turns unit outputs into the inputs the register bus expects.

The sources are ``rtl/top/pcu_top.sv``, ``rtl/top/pcu_resets.sv`` (reset requests and synchronizers) and ``rtl/top/pcu_events.sv`` (monitor events).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Connected to
   * - ``ref_clk``
     - 1
     - in
     - the ``CLKI`` of all three PLLs
   * - ``fe_clk``, ``fe_frame``
     - 4, 4
     - in
     - ``link_clk[l]`` and lane 4 of link ``l``
   * - ``fe_data``
     - 16
     - in
     - lane ``i`` of link ``l`` on bit ``4l + i``
   * - ``fe_sclk``
     - 4
     - out
     - the sample clock of the link receiver group
   * - ``tx_data``, ``tx_clk``
     - 10, 1
     - out
     - the transmitter's ``lane`` and ``lane_clock``
   * - ``tx_ready``
     - 1
     - in
     - the transmitter's ``mm_ready``
   * - ``sa_*``, ``sb_*``
     - 98 each
     - in, out, inout
     - SRAM controller A and B, DQ through ``sram_pads``
   * - ``sa_clk_fb``, ``sb_clk_fb``
     - 1 each
     - in
     - not used, see below
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - 1 each
     - in, in, in, out
     - the register bus
   * - ``irq_n``
     - 1
     - out
     - open drain, driven low while the register bus asks for it, otherwise released

The internal 140 MHz transmitter clock is ``tx_div_clk``, because ``tx_clk`` is the forwarded clock pin. The net names that the constraints file names (``ingest_clk``, ``core_clk``, ``sram_clk``, ``sram_clk_out``, ``tx_eclk``) are the PLL output nets of ``pcu_top`` itself. The PLLs are instantiated in ``pcu_top`` and not in a submodule, so that flattening cannot rename these nets.

Clocks
------

Every PLL uses ``CLKOP`` as internal feedback. ``CPHASE`` is ``DIV - 1`` for an output without phase shift.

.. list-table::
   :header-rows: 1

   * - PLL
     - ``CLKI_DIV``
     - ``CLKFB_DIV``
     - ``CLKOP``
     - ``CLKOS``
     - VCO
   * - A
     - 1
     - 2
     - ``ingest_clk``, ``DIV`` 9, ``CPHASE`` 8, 80 MHz
     - ``core_clk``, ``DIV`` 8, ``CPHASE`` 7, 90 MHz
     - 720 MHz
   * - B
     - 4
     - 15
     - ``sram_clk``, ``DIV`` 4, ``CPHASE`` 3, 150 MHz
     - ``sram_clk_out``, ``DIV`` 4, ``CPHASE`` 5, ``FPHASE`` 2, 150 MHz lagging by 202.5°
     - 600 MHz
   * - C
     - 1
     - 7
     - ``tx_eclk``, ``DIV`` 2, ``CPHASE`` 1, 280 MHz
     -
     - 560 MHz

The lag of ``sram_clk_out`` is two coarse steps of one VCO cycle and two fine steps of an eighth, 2.25 VCO cycles or 3.75 ns. This is the 202.5° that the SRAM controller needs for its read capture on ``sram_clk`` (I/O timing budgets, section Read path). At 225° the read setup fails by 0.04 ns on the assumed figures. The testbench measures the lag and fails a run on any other value. ``tx_eclk`` goes to the transmitter before the edge clock gate. The transmitter owns the ECLKSYNCB and the CLKDIVF.

Resets
------

The power-up reset is held until all three PLLs have reported lock together for 31 reference cycles, and it never returns. It is counted in ``ref_clk`` by a triplicated counter that is not reset and starts from its configuration value of zero. A later loss of lock resets only the domains of that PLL.

.. list-table::
   :header-rows: 1

   * - Reset
     - Sources
     - Synchronized in
   * - ``ingest_rst``
     - power-up, PLL A unlocked, soft ingest bit
     - ``ingest_clk``
   * - ``ingest_power_rst``
     - power-up
     - ``ingest_clk``
   * - ``sram_rst``
     - power-up, PLL B unlocked, soft SRAM bit
     - ``sram_clk``
   * - ``sram_power_rst``
     - power-up
     - ``sram_clk``
   * - ``core_rst``
     - power-up, PLL A unlocked, soft core request
     - ``core_clk``
   * - ``core_hard_rst``
     - power-up, PLL A unlocked
     - ``core_clk``
   * - ``tx_rst_request``
     - power-up, PLL C unlocked, soft transmitter bit
     - inside the transmitter, after its gearing start-up
   * - ``link_rst_request[l]``
     - power-up, soft link bit ``l``
     - inside link receiver ``l``, in ``link_clk[l]``

Each synchronized reset is a triplicated ``reset_sync``. The transmitter and link requests stay asynchronous at the top level, because their clocks come from the transmitter's own divider and from the front-ends. The register bus's soft core request resets the register bus too, which is why it counts the request length on ``core_hard_rst``.

Reset taps
~~~~~~~~~~

``pcu_resets`` gives every domain reset out in three forms: the voted reset, the asynchronous request (``ingest_rst_request``, for example) and the three raw chain ends (``ingest_rst_chains``). No unit takes the voted reset. Each unit instance takes every domain reset it uses from a ``reset_tap`` beside it, as the clock and reset plan describes under Distribution, and units with parts placed apart take the request and chain ends on their ports and give each part its own tap. A tap holds six flip-flops and four LUTs, the chain vote of each copy and the output vote. The voted ``ingest_rst``, ``sram_rst`` and ``core_rst`` stay as nets of ``pcu_top`` for the testbench's record of resets and have no load.

The floorplan must place every tap with the unit it serves, by the instance names below. ``[c]`` is an SRAM channel, ``[e]`` an engine and ``[l]`` a link.

.. list-table::
   :header-rows: 1

   * - Tap
     - Reset
     - Loads
   * - ``sram[c].sram_reset``
     - ``sram_rst``
     - SRAM controller ``c``
   * - ``engines[e].sram_reset``, ``engines[e].core_reset``
     - ``sram_rst``, ``core_rst``
     - engine ``e``, chunk buffer write side and the rest
   * - ``reorder_core_reset``
     - ``core_rst``
     - reorder buffer
   * - ``stitch_core_reset``
     - ``core_rst``
     - stitcher
   * - ``events_ingest_reset``, ``events_core_reset``, ``events_sram_power_reset``
     - ``ingest_rst``, ``core_rst``, ``sram_power_rst``
     - monitor event glue
   * - ``registers_core_reset``, ``registers_core_hard_reset``, ``registers_ingest_reset``, ``registers_sram_reset``
     - ``core_rst``, ``core_hard_rst``, ``ingest_rst``, ``sram_rst``
     - register bus
   * - ``links.control_reset``, ``links.control_power_reset``
     - ``ingest_rst``, ``ingest_power_rst``
     - acquisition control
   * - ``links.receiver[l].ingest_reset``
     - ``ingest_rst``
     - link receiver ``l``, ``ingest_clk`` side
   * - ``links.receiver[l].rx.ring.capture_reset``
     - link ``l`` reset, after ``links.receiver[l].rx.ring.link_reset``
     - capture registers and ring write pointer of link ``l``
   * - ``links.buffer[l].write_reset``, ``links.buffer[l].read_reset``
     - ``ingest_rst``, ``sram_rst``
     - link buffer ``l``, write and read side
   * - ``links.events_write_reset``, ``links.events_read_reset``
     - ``ingest_rst``, ``sram_rst``
     - frame event queue, write and read side
   * - ``splitter.writer_reset``, ``splitter.writer_power_reset``
     - ``sram_rst``, ``sram_power_rst``
     - frame writer, message queue write side, SRAM-side disagreement flag
   * - ``splitter.reader_reset``
     - ``sram_rst``
     - chunk reader, command queue read side
   * - ``splitter.scheduler_reset``, ``splitter.scheduler_power_reset``
     - ``core_rst``, ``core_power_rst``
     - splitter scheduler, message queue read side, command queue write side, core-side disagreement flag
   * - ``transmitter.core.fifo_write_reset``
     - ``core_rst``
     - transmitter FIFO write side
   * - ``transmitter.core.packet_reset``
     - ``core_rst``
     - flush state, write-side packet position, core side of the status block, disagreement flag
   * - ``transmitter.core.fifo_read_reset``, ``transmitter.core.framer_reset``
     - ``tx_clk`` reset, after ``transmitter.core.tx_reset``
     - transmitter FIFO read side, and the framer with the ``tx_clk`` side of the status block

There are 52 taps, which add 312 flip-flops and about 208 LUTs.

Glue
----

The register bus was written against event pulses in given clocks, and some units report the same information as counts or in another clock. ``pcu_events`` converts them.

.. list-table::
   :header-rows: 1

   * - Register bus input
     - Source
     - Conversion
   * - ``link_lock_lost[l]``, ``link_framing_error[l]``
     - ``lock_lost_count[l]``, ``framing_error_count[l]``
     - one pulse in ``ingest_clk`` for each change of the count to a nonzero value, and for a nonzero count in the cycle after ``status_clear``, so a status clear is not counted and an event in its cycle is
   * - ``frame_accepted``, ``frame_drop_slot``, ``frame_drop_sram_reset``
     - splitter, ``core_clk``
     - ``pulse_cross`` into ``sram_clk``, where the register bus takes them
   * - ``frame_drop_core_reset``
     - splitter ``frame_drop_core_held`` (``core_clk``), writer ``frame_drop_core_reset`` (``sram_clk``)
     - the splitter's pulse crosses with the three above, then both are merged into one pulse a
       ``sram_clk`` cycle, a coincident pulse waiting in a 3-bit count that only ``sram_power_rst`` clears
   * - ``frame_sent``
     - transmitter ``frame_sent``
     - none
   * - ``frame_drop_tx``
     - stitcher ``frame_drop``, transmitter ``frame_dropped``
     - merged into one pulse a cycle, a coincident pulse waits in a 3-bit count
   * - ``tx_err_single``, ``tx_err_double``
     - ``single_errors``, ``double_errors`` of the transmitter
     - difference of the counts from one ``core_clk`` cycle to the next, held at 3
   * - ``tx_err_addr``
     - ``scrub_addr`` of the transmitter
     - none. The transmitter gives no address for a double error found by a traffic read.
   * - ``link_flag_latency``, ``link_flag_spread``, ``link_flag_deskew``
     - link receiver group
     - ``flag_relock`` or ``flag_recal``, ``flag_spread``, OR of ``link_deskew_fault``
   * - ``writer_err_*``
     - none
     - tied to zero. The frame writer has no RAM of its own.

These registers are monitor logic and are not triplicated. An upset in one of them costs at most one false count.

Status words
------------

The register bus reads eight link status words, four SRAM status words and eight core status words, each in its own clock, at the addresses of the register map in ``regbus_pkg``. Their contents are fixed here.

.. list-table:: Link status (``ingest_clk``)
   :header-rows: 1

   * - Word
     - Bits
   * - 0
     - ``[31:29]`` ``acq_state``, ``[28]`` ``sample_running``, ``[27]`` ``frame_open``, ``[26]`` ``cal_valid``, ``[25:24]`` ``read_phase``, ``[23]`` ``window_high``, ``[22:19]`` ``boundary``, ``[18:15]`` ``cal_links``, ``[14]`` ``flag_spread``, ``[13]`` ``flag_recal``, ``[12]`` ``flag_relock``, ``[11]`` ``flag_cut``, ``[7:4]`` ``link_aligned``, ``[3:0]`` ``link_locked``
   * - 1
     - ``[31:16]`` ``cut_count``, ``[15:0]`` ``link_deskew_fault`` (four bits a link)
   * - 2 to 5, link ``l`` in word ``2 + l``
     - ``[31:22]`` link buffer high-water mark, ``[21:19]`` ``link_arrival``, ``[18:15]`` ``link_spacing``, ``[14:7]`` ``link_deskew``
   * - 6, 7
     - ``lock_lost_count`` of links 1 and 0 in word 6, of links 3 and 2 in word 7, the higher link in ``[31:16]``

.. list-table:: SRAM status (``sram_clk``)
   :header-rows: 1

   * - Word
     - Bits
   * - 0, 1
     - channel A in word 0, channel B in word 1: ``[31:16]`` double errors, ``[15:0]`` single errors
   * - 2, 3
     - channel A in word 2, channel B in word 3: ``[31]`` fill running, ``[19:0]`` address of the last double error

.. list-table:: Core status (``core_clk``)
   :header-rows: 1

   * - Word
     - Bits
   * - 0, 1, 2
     - ``[23:0]`` data, idle and training packets sent
   * - 3
     - ``[31:16]`` transmitter FIFO double errors, ``[15:0]`` single errors
   * - 4
     - ``[31]`` training packet being sent, ``[30]`` mass memory ready, ``[29]`` gearing ready, ``[28]`` transmitter flush, ``[21:11]`` transmitter FIFO high-water mark, ``[10:0]`` FIFO level
   * - 5
     - ``[31:29]`` lock of PLLs C, B and A, ``[13:9]`` slot and ``[8:0]`` word of the last reorder buffer double error
   * - 6, 7
     - zero

The bits not listed are zero. The counters of the register bus are the primary record of events. These words give the state behind them.

Unit interfaces
---------------

Where a unit's ports did not fit, we adapted at the top level and changed no unit.

- The register bus takes ``frame_accepted``, ``frame_drop_slot``, ``frame_drop_sram_reset`` and ``frame_drop_core_reset`` in ``sram_clk``, while the splitter produces the first three and its share of the fourth (``frame_drop_core_held``) in ``core_clk``. They are crossed as listed under Glue. Moving them to the register bus's core-domain inputs would remove the crossing.
- The register bus expects per-link event pulses and per-cycle transmitter error counts, and the units give running counts, as listed under Glue.
- The splitter takes no double-error flag from the link buffers (``lb_double``). A double error stays in the stored codeword and is found again by the chunk reader.
- The SRAM controllers capture read data on ``sram_clk``, so the clock feedback pins ``sa_clk_fb`` and ``sb_clk_fb`` are placed and constrained but unused.
- The register bus's ``writer_scrub_step`` and ``link_config_valid`` and the units' ``scrub_wrap`` outputs are not connected.
- ``fe_sclk`` leaves the link receiver group through the voter of its three registers, so it cannot use the output register of its I/O cell that the I/O timing note assumes. The edges then carry a fabric delay that is not budgeted. The note already treats the four outputs as uncontrolled against each other.

Simulation-only parameter
-------------------------

``SRAM_FILL_WORDS`` sets the number of words the SRAM controllers fill after a reset of the SRAM domain. Its default is the full 1M words, and ``sram_ctrl`` refuses any other value unless ``SIMULATION`` is defined, so a synthesis run always gets the full fill. The CI build of the top-level testbench sets it to 2,048, and the full build keeps 1M. Nothing in the design depends on the fill length except the time before the first frame is accepted. The shortened fill leaves the rest of each channel unwritten, and the CI runs end long before the scrub walker (one word per 240 SRAM cycles, 3.28 ms to reach word 2,048) reaches the first unwritten word.

Resources
---------

We synthesized ``pcu_top`` with ``synth_ecp5 -nowidelut`` (Yosys 0.69, ``read_slang --best-effort-hierarchy``) for the netlist smoke test, with ``SIMULATION`` defined and the CI fill length, which changes only the fill counter's last address. The synthesis takes 17 minutes on one core. The closing statistics of ``synth_ecp5`` take more than 20 minutes on this hierarchy of several thousand kept modules, so the counts below are from the written netlist.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Device
   * - LUT4
     - 67,522
     -
   * - CCU2C (two LUT positions each)
     - 4,555
     -
   * - LUT positions, without the distributed RAM
     - 76,632
     - 83,640
   * - TRELLIS_DPR16X4
     - 18
     -
   * - TRELLIS_FF
     - 43,889
     -
   * - DP16KD
     - 102
     - 208

The LUT positions are 159% of the requirements' 48,300 and 92% of the device, before placement. The unit notes give the reasons per unit. The design was not placed and routed as a whole here. These counts were taken before the reset taps were added, and the design has not been synthesized with them.

Verification
------------

The top-level testbench, its runs and what they check are described in the verification plan.
