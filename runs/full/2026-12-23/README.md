# Full run of pcu_top after the port fixes

This run took the RTL of commit `112c578` (the frame writer's discard and flush fixes, the link ring's write hold, paced drop counts, the zero-period frame start, the status-clear counts and the power-up values) through synthesis once, four seeds of place and route without the floorplan, the copy bands derived again from this netlist, and four seeds with the bands. Commands: `make synth`, then `make -j 4 seeds FROZEN_NETLIST=1 NO_FLOORPLAN=1` and `make reports FROZEN_NETLIST=1` in one copy of the tree, and `make bands FROZEN_NETLIST=1` and `make -j 4 seeds FROZEN_NETLIST=1` on the same netlist in another. The reports were written with the Makefile of the following commit, in which the TMR netlist section of the report no longer comes out empty when the check's result is already up to date.

## Synthesis

The netlist holds 67,883 LUT positions (81.2% of the device), 47,109 flip-flops and 98 block RAMs. The TMR netlist check passed on 740 triplicated registers (734 before).

| Unit | LUTs, `38de84f` | LUTs, `112c578` | Estimate | Flip-flops | Block RAMs |
|---|---|---|---|---|---|
| Front-end link receivers | 12,163 | 12,214 | 3,600 | 11,370 | 16 |
| SRAM controllers | 4,812 | 4,817 | 4,800 | 3,802 | 0 |
| Frame writer and splitter | 10,037 | 11,440 | 4,500 | 6,300 | 2 |
| Compression engines | 22,897 | 23,193 | 25,200 | 15,038 | 24 |
| Reorder buffer | 2,399 | 2,406 | 2,400 | 2,036 | 48 |
| Stitcher | 5,944 | 5,699 | 3,800 | 3,152 | 2 |
| Output link transmitter | 4,265 | 4,276 | 1,400 | 2,853 | 4 |
| Register bus and monitor | 5,139 | 3,838 | 2,600 | 2,558 | 2 |
| Total | 67,656 | 67,883 | 48,300 | 47,109 | 98 |

The first column is a synthesis of the RTL before the fixes, made in this session for the comparison. The total grew by 227 LUT positions. The split between the register bus and the splitter moved by about 1,300 LUTs the other way than the total, as it did with the reset tap names before, and was not traced.

## Without the floorplan

Every seed routed completely with the default router.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 90.56 | 73.51 FAIL | 88.60 FAIL | 70.46 FAIL |
| `sram_clk` | 150 | 97.21 FAIL | 99.21 FAIL | 98.13 FAIL | 101.65 FAIL |
| `ingest_clk` | 80 | 84.45 | 97.83 | 100.12 | 95.07 |
| `tx_div_clk` | 140 | 155.06 | 159.95 | 143.23 | 114.82 FAIL |
| `fe_clk[0]` | 160 | 180.90 | 241.49 | 206.91 | 157.43 FAIL |
| `fe_clk[1]` | 160 | 147.91 FAIL | 167.14 | 189.72 | 167.00 |
| `fe_clk[2]` | 160 | 274.05 | 269.32 | 210.00 | 162.44 |
| `fe_clk[3]` | 160 | 171.29 | 140.85 FAIL | 191.13 | 242.54 |
| `ref_clk` | 40 | 243.90 | 259.20 | 262.19 | 259.40 |

Against `runs/full/2026-12-21-c` (the netlist of commit `876c744` on seed 1 without the floorplan), `core_clk` rose from 78.8 to 90.6 MHz and `sram_clk` from 84.5 to 97.2 MHz on seed 1. No seed meets every clock. Seed 1 misses `sram_clk` and `fe_clk[1]`, and seed 3 misses `sram_clk` and `core_clk` by 1.4 MHz. Wire length after legalisation was 550,100 to 606,348.

Worst paths of seed 1 from the report:

```
11.84 ns  ingest_clk -> ingest_clk  10 logic levels  links.control.sequence_state.core.tmr_copy2.q_TRELLIS_FF_Q_54 -> links.control.sequence_state.core.tmr_copy1.q_TRELLIS_FF_Q_68
11.04 ns  core_clk -> core_clk  9 logic levels  registers.spi.command_TRELLIS_FF_Q_13 -> registers.read_data_TRELLIS_FF_Q_17
10.29 ns  sram_clk -> sram_clk  5 logic levels  splitter.writer_reset.tmr_copy1.rst_out_TRELLIS_FF_Q -> sram[0].controller.issue.skid.part[12].bits.core.tmr_copy2.stored_TRELLIS_FF_Q
 6.76 ns  fe_clk[1] -> fe_clk[1]  1 logic levels  links.receiver[1].rx.ring.capture_reset.tmr_copy1.rst_out_TRELLIS_FF_Q -> fe_frame[1]$tr_io$IOL
```

On seed 3 the worst `sram_clk` path (10.19 ns, 8.72 ns of it routing) runs from a copy of engine 1's SRAM-domain reset tap at (74,49) through the chunk buffer's scrub walker, whose logic the placer spread from (108,49) to (66,28). As in the last run, the `sram_clk` and link clock misses come from reset tap copies and voters that a placement without the bands leaves far from their loads, not from logic depth.

Crossings, seed 1 (`scripts/flow/check_cdc.py`):

```
core_clk: 216 first stages, least margin 3.557 ns (7.323 ns of 10.880 ns from EHXPLLL pll_a), worst delay 7.323 ns
sram_clk: 257 first stages, least margin 4.198 ns (2.237 ns of 6.435 ns from ingest_clk), worst delay 2.237 ns
tx_div_clk: 75 first stages, least margin 4.668 ns (2.243 ns of 6.911 ns from core_clk), worst delay 2.243 ns
783 synchronizer first stages
PASS every synchronizer first stage is reached within the shorter of its source and destination periods, less its setup time
```

Seed 3 passes the same check (783 first stages, least margin 3.876 ns). The flow makes no bitstream of a seed that fails a clock. Packed by hand with `ecppack --compress`, the routed configurations of seeds 1 and 3 give bitstreams of 1,567,202 and 1,560,990 bytes. The TMR placement check fails on these placements, as it must without the bands (first line: `engines[0].coder.buffer_in_use: copy 0 flip-flop ... at (79,15) is outside band (35, 52, 72, 52) of engine0`). The picture `placement.png` is seed 1.

## With the bands

`make bands` placed this netlist without the floorplan (seed 1) and centred the bands where that placement put each unit's protected registers. The pre-place script then bound 28,766 cells to the bands for 18,840 protected flip-flops and kept 88,811 cells off the bands' flip-flop sites. Every seed legalised.

| Seed | Wire length after legalisation | `ingest_clk` | `core_clk` | `sram_clk` | `tx_div_clk` |
|---|---|---|---|---|---|
| 1 | 1,138,721 | 38.5 | 55.7 | 57.6 | 106.4 |
| 2 | 1,112,876 | 39.3 | 57.1 | 57.2 | 105.7 |
| 3 | 1,133,130 | 39.6 | 57.1 | 58.4 | 103.7 |
| 4 | 1,135,063 | 37.4 | 57.3 | 58.2 | 100.4 |

The clock figures are the placer's estimates in MHz. The wire length is 1.9 times that of the same netlist without the bands, and more than the 950,000 of `runs/full/2026-12-21-c`, whose bands came from another netlist's placement. Centring the bands on this netlist's own placement therefore did not shorten the placement. The bands still fix a quarter of the cells before the solver starts, and the copies of a bit, held a band apart, pull every shared voter and next-state cone across the die.

The four seeds were routed with the default router. After about 40 minutes (2,350 to 2,480 s of routing, 223,000 to 237,000 iterations), 217,334 to 219,536 of about 287,200 arcs were still unrouted, and from iteration 200,000 on each 10,000 iterations cleared fewer than 1,300 while each 1,000 took two to three minutes. All four were stopped.

```
Info:       1000 |      372        627 |  372   627 |    286742|       5.15       5.15|
Info:     200000 |    59216     140783 |  511   489 |    220920|      31.73     774.69|
Info:     237000 |    76421     160578 |  448   552 |    217334|     155.36    2375.57|
```

A placement of seed 2 with the bands, written out without routing, passes the TMR placement check:

```
740 protected registers in placed.json
PASS every copy of every protected register sits in its own band
```

The picture `placement_bands.png` is that placement.

## Not run or not checked

- No seed meets every clock, so the flow made no bitstream and the committed seed fails the report's verdict. No floorplanned placement routed.
- Hold: the report counts hold violations from nextpnr's violation line and prints 0 when that line is absent. nextpnr-ecp5 0.11 printed no hold figures for these runs, so hold is not measured.
- The netlist smoke test, line coverage and `make -C tb/top full` were not run on this RTL.
