I/O timing budgets
==================

nextpnr times the paths inside the device but not the paths through its pads, and it ignores ``INPUT_SETUP`` and ``CLOCK_TO_OUT``. Every external interface is therefore closed by the budgets below. A figure marked (assumed) comes from neither a data sheet nor a measurement. The board and part figures must replace those before release.

FPGA figures
------------

The FPGA figures are the speed grade 8 cell delays of the Project Trellis timing database, which holds one slow-corner value per path. The database has no fast corner, so for hold we take 0.6 of the slow value (assumed).

.. list-table::
   :header-rows: 1

   * - Path
     - Delay (ns)
   * - LVDS input buffer, pad to fabric
     - 0.44
   * - LVDS output buffer
     - 0.96
   * - LVCMOS25 input buffer
     - 0.88
   * - LVCMOS25 output buffer
     - 1.77
   * - LVCMOS33 input buffer
     - 0.97
   * - LVCMOS33 output buffer
     - 2.19
   * - IDDRX1F setup and hold
     - 0.305, 0.197
   * - Input register setup and hold
     - 0.317, 0.258
   * - Output register, clock to output
     - 1.02
   * - ODDRX1F, clock to output
     - 0.74
   * - ODDRX2F, edge clock to output
     - 0.98

Clock insertion delays are not in the database. Each scheme below either launches clock and data from the same kind of I/O register on the same clock tree, or uses the DELAYG mode that matches a PCLK-pin clock, so the insertion delay cancels except for a skew term.

Front-end link inputs
---------------------

Each lane runs at 320 Mb/s (unit interval 3.125 ns) and is captured by an IDDRX1F on both edges of the link's forwarded 160 MHz clock. The clock enters on a PCLK pad and drives a primary clock. The front-end forwards the clock centred in the data eye. Every data and framing input goes through a DELAYG in ``SCLK_CENTERED`` mode, which delays the data by the insertion delay of a PCLK-pin clock so that the centring seen at the pads also holds at the register.

.. list-table::
   :header-rows: 1

   * - Term
     - Setup side (ns)
     - Hold side (ns)
   * - Data valid before and after the clock edge at the front-end pins (assumed, a requirement on the front-end)
     - 1.20
     - 1.20
   * - Lane-to-clock board skew (assumed)
     - −0.10
     - −0.10
   * - Receiver aperture at the pads: IDDRX1F 0.305 and 0.197, plus 0.25 each for the mismatch of the DELAYG delay with the clock insertion over voltage and temperature (assumed)
     - −0.555
     - −0.447
   * - Forwarded clock jitter (assumed)
     - −0.05
     - −0.05
   * - Duty-cycle distortion of the clock through the LVDS buffer and primary clock, seen by the falling-edge capture (assumed)
     - −0.10
     - −0.10
   * - Margin
     - 0.40
     - 0.50

Skew between lanes is handled in two parts:

- Within a bit, each lane must stay within its margin of the clock. With the board skew already counted, a lane may arrive up to 0.60 ns early (limited by hold) or 0.50 ns late (limited by setup) relative to the clock, so two lanes may differ by up to 1.1 ns.
- Whole bits are removed after capture. The receiver finds each data lane's offset from the framing lane during training, with a range of one bit early or late (3.125 ns).

A lane that sits between those bands, for example 1.5 ns from the clock, is sampled near its transition and cannot be corrected, because the DELAYG is in a fixed mode and not a per-lane trimmed delay. The front-end and the board must keep every lane inside the bands.

The four links need not arrive together. A link's arrival is the time at which the first bit of a period reaches its pins, and the receiver measures it in steps of two bits (6.25 ns).

- At calibration, links that arrive within 12.5 ns of each other are always accepted. Their measured phases then differ by at most two steps, so each lies within two steps of their mean. A link more than two steps from the mean is rejected with the spread flag, as the front-end link receiver note describes under Common spacing choice and the sample boundary.
- During an acquisition, each link may drift by less than 18.75 ns either way from its arrival at lock, whether the links drift together or against each other. This is the ring's margin of three entries. A larger drift is not allowed, because the reader would then meet entries that are being written.

SRAM interface
--------------

Each channel runs at 150 MHz (period 6.667 ns) with a pipelined synchronous SRAM. Address, controls and write data leave from output registers clocked by ``sram_clk``. Write data follow the address by two cycles. The SRAM clock pin is driven by an ODDRX1F (data 1, then 0) on ``sram_clk_out``, the phase-shifted output of PLL B. Read data return two cycles after the address, and the FPGA captures them.

.. list-table:: SRAM and board figures
   :header-rows: 1

   * - Figure
     - Value (ns)
   * - SRAM clock to output, maximum (assumed, a 200 MHz part)
     - 3.0
   * - SRAM output hold after clock (assumed)
     - 1.3
   * - SRAM setup and hold of address, controls and data (assumed)
     - 1.4, 0.4
   * - Board trace, each signal (assumed)
     - 1.0 ± 0.1
   * - Clock feedback trace, from the SRAM clock ball back to the clock feedback pad (assumed)
     - 1.0 ± 0.1
   * - Skew between the output register and ODDRX1F clocks, ``CLKOP`` to ``CLKOS`` error included (assumed)
     - 0.2
   * - PLL B jitter, reference through general routing included (assumed)
     - 0.1

Write and command path
~~~~~~~~~~~~~~~~~~~~~~

At the SRAM balls, relative to the launching ``sram_clk`` edge, the figures give:

- address or data arrives at most 1.02 + 1.77 + 1.1 = 3.88 ns and changes at least 0.6 × 2.78 + 0.9 = 2.57 ns after the edge,
- the SRAM clock arrives between 0.6 × 2.51 + 0.9 + φ = 2.41 + φ and 0.74 + 1.77 + 1.1 + φ = 3.61 + φ, where φ is the phase of ``sram_clk_out`` against ``sram_clk``.

The setup slack is 6.667 + φ + 2.41 − 3.88 − 1.4 − 0.2 − 0.1 = 3.49 + φ, and the hold slack is 2.57 − 3.61 − φ − 0.4 − 0.2 = −1.64 − φ.

.. list-table::
   :header-rows: 1

   * - ``sram_clk_out`` phase
     - Setup slack (ns)
     - Hold slack (ns)
   * - 0
     - 3.49
     - −1.64
   * - −90° (−1.67 ns)
     - 1.82
     - 0.03
   * - −135° (−2.50 ns)
     - 0.99
     - 0.86
   * - −157.5° (−2.92 ns)
     - 0.57
     - 1.28

Without a shift, the SRAM clock arrives after the address and the hold fails by 1.6 ns. Moving the SRAM clock 135° earlier would balance the write window alone, but the read capture below needs it moved to −157.5°, a lag of 202.5°, and that is the one setting of ``sram_clk_out``. PLL B's VCO runs at 600 MHz and ``CLKOS_DIV`` is 4, so one VCO cycle is 90° of the output, and the lag is two coarse steps of one VCO cycle and two fine steps of one eighth (``CLKOS_CPHASE`` 5, ``CLKOS_FPHASE`` 2). Write data in a different bank from the clock see a further 0.1 ns of bank-to-bank skew (assumed), which leaves 0.47 ns of setup and 1.18 ns of hold.

Read path
~~~~~~~~~

With φ at −135°, and measured from the ``sram_clk`` edge whose shifted copy clocks the data out of the SRAM, read data reach the input register at most −2.50 + 3.61 + 3.0 + 1.1 + 0.88 = 6.09 ns later and hold until at least 6.667 − 2.50 + 2.41 + 1.3 + 0.9 + 0.53 = 9.30 ns. There are two ways to capture them.

- **Internal phase.** The register is clocked by a third PLL B output at phase ψ. Setup and hold need an edge between 6.09 + 0.317 + 0.3 = 6.70 ns and 9.30 − 0.258 − 0.2 = 8.84 ns, a window of 2.14 ns that moves with the FPGA output delay over voltage and temperature. ``sram_clk`` itself misses it by 0.04 ns. At ψ = 67.5° (1.25 ns) the slacks are 1.21 ns of setup and 0.92 ns of hold, and the data then cross to ``sram_clk`` on a timed path of 5.4 ns.
- **Clock feedback.** The register is clocked by the channel's clock feedback pad through a primary clock, with the DQ inputs in DELAYG ``SCLK_ZEROHOLD`` mode. The feedback trace has the length of a data trace, so at the pads the data trail the feedback clock by exactly the SRAM clock to output. With a pad-referenced setup of 1.3 ns and hold of 0 (both assumed for this mode), the setup slack is 6.667 − 3.0 − 0.2 − 1.3 − 0.1 = 2.07 ns and the hold slack is 1.3 − 0.2 − 0 = 1.1 ns.

The feedback scheme gives a 3.2 ns window that does not depend on φ, on the FPGA output delay or on the clock trace, against 2.1 ns for the internal phase, whose position also depends on all three. Its cost would be a crossing from the feedback clock to ``sram_clk`` at the same frequency and an unknown but bounded phase, which needs a small ring or FIFO. The pins support both schemes.

The SRAM controller uses neither scheme as drawn. An ECP5 I/O cell has one clock for its input, output and tristate registers, so read data can be captured in the input register only on ``sram_clk``. The controller therefore captures on ``sram_clk`` with the SRAM clock at a lag of 202.5°. Read data then reach the input register at most 8.59 + φ = 5.67 ns after the launching edge and hold until at least 11.81 + φ = 8.89 ns, and the next ``sram_clk`` edge takes them with 0.38 ns of setup slack and 1.77 ns of hold slack on the assumed figures. At −135° the setup fails by 0.04 ns. The clock feedback pins are left unused and no crossing is added. The derivation is in the SRAM controller's section of the specification.

Summary:

- The shifted PLL output buys the write-side hold margin and the read capture on ``sram_clk``. At 202.5° it leaves 0.47 and 1.18 ns of write setup and hold and 0.38 and 1.77 ns of read setup and hold.
- The clock feedback pin buys a read window about 1 ns wider, and it removes the FPGA output delay, the clock trace and the write shift from the read timing.

Output link
-----------

Each of the ten lanes runs at 560 Mb/s (unit interval 1.786 ns) from an ODDRX2F on the 280 MHz ``tx_eclk``, with ``tx_clk`` (140 MHz, the CLKDIVF output) as its parallel clock. The forwarded clock is an eleventh ODDRX2F in the same bank on the same edge clock, sending 1010, so it leaves edge-aligned with the data through an identical path. The mass memory centres it.

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - Unit interval
     - 1.786
   * - Data-to-clock skew at the FPGA pads, ±0.16 for an aligned X2 transmit interface (assumed, taken from the 800 Mb/s example of the ECP5 high-speed I/O technical note)
     - −0.32
   * - Lane-to-clock board skew, ±0.1 (assumed)
     - −0.20
   * - Error of the mass memory's half-bit clock delay, ±0.1 (assumed)
     - −0.20
   * - PLL C jitter not common to clock and data (assumed)
     - −0.10
   * - Mass memory receiver setup and hold (assumed)
     - −0.50
   * - Margin
     - 0.47 (±0.23)

All eleven outputs are in bank 7 and use its edge clock 0, so the 0.98 ns ODDRX2F delay and the 0.96 ns buffer delay are common to clock and data. The margin is small, and the receiver's figures must be confirmed before release.

``tx_ready`` is asynchronous. It passes three two-flop synchronizers in ``tx_clk``, whose vote is registered once more, and it is looked at only at packet boundaries. A drop reaches the packet decision at most 0.44 ns plus four ``tx_clk`` cycles (28.6 ns) after it arrives, and the header word takes about four more cycles to reach the pins. Both are far below the 129 cycles of a packet, so at most the packet in flight and one that starts inside that time are sent. This matches the two packets that the mass memory must accept after it drops ready.

Sample clock outputs
--------------------

Each ``fe_sclk[l]`` is the vote of the three 20 MHz pattern registers in ``ingest_clk``, so it cannot use the output register of its I/O cell. It leaves through fabric routing and the LVDS buffer (0.96 ns) after an ``ingest_clk`` edge, and the routing part is not budgeted. Its edges carry the jitter of PLL A, whose reference comes through general routing (±0.1 ns, assumed). The four outputs are in four banks, so their mutual skew (±0.5 ns, assumed) is not controlled. That does not matter, because latency is measured per link against the ingest sample counter.

Host port
---------

The host SPI clock is at most 10 MHz (assumed), with each level at least 45 ns long (assumed). ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` pass two-flop synchronizers in the 90 MHz ``core_clk`` (11.1 ns) and an edge detector. The port works in SPI mode 0, and the host changes MOSI at most 10 ns after a falling SCK edge (assumed).

- Each SCK level is sampled at least four times, and two are enough for the edge detector.
- MOSI passes through the same synchronizer depth as SCK, so it is taken between 12.1 ns before and 12.1 ns after the SCK rising edge, one cycle for sampling and one for a metastable first stage, with 1 ns of pad skew. The host holds it from 35 ns before to 45 ns after that edge, which leaves 22.9 ns and 32.9 ns.
- MISO must change after the detected rising edge, not after the falling edge. The detection and the output register put the change 22.2 to 44.4 ns after the rising edge, and the output path and board add 1.9 to 3.2 ns and 1 ns. The host samples at the next rising edge, 100 ns later, with a setup of 10 ns (assumed), so the setup slack is 100 − 48.6 − 10 = 41.4 ns. Its hold of 5 ns (assumed) after the same edge leaves 25.1 − 5 = 20.1 ns. Changing MISO after the falling edge instead would put the change up to 48.6 ns after it, later than the 45 ns at which the host samples, so the SPI target must not do that.
- The first MISO bit must be valid before the first rising edge. It is driven at most 48.6 ns after CS falls, so the host must leave at least 60 ns (assumed host setting) between CS falling and the first SCK edge.

``irq_n`` is open-drain and is a level. It has no timing requirement beyond the host's own sampling.

Not covered
-----------

- No budget here has been checked against a measurement, a board simulation or a timing tool. nextpnr times none of these paths.
- The fast-corner factor of 0.6 and the DELAYG residuals are assumptions. The data sheet's I/O switching tables for the ``SCLK_CENTERED`` and ``SCLK_ZEROHOLD`` modes should replace them.
- Signal integrity at 150 MHz on 2.5 V pads at the default drive strength has not been simulated.
- Reference clock jitter through the general routing that feeds PLLs A and B is an assumed figure.
