# Floorplanned run of pcu_top: bands legalise, routing does not converge

This run took the RTL of commit `876c744` (the reset taps, the SRAM controller's skid, the stitcher's order stage and the transmitter's per-copy status counters) through synthesis, and four seeds of place and route with the copy bands of the flow of commit `2eb6c7e` (`make synth`, then `make -j 4 seeds FROZEN_NETLIST=1`). For the first time every placement with the floorplan legalised. None of them routed: the placement with the bands has about 1.8 times the wire length of one without, and both of nextpnr's routers stalled with tens of thousands of overused wires. No seed produced a routed netlist, timing figures or a bitstream, and the frame writer's intakes (commit `fdaadb7`) are not in this netlist. Lining the copies up in their bands did not shorten the wire length much.

## Synthesis

The netlist holds 66,911 LUT positions (80.0% of the device), 45,254 flip-flops and 98 block RAMs. The TMR netlist check passed on 734 triplicated registers, with `links.events` trimmed alike to 248 of 256 bits in every copy.

| Unit | LUTs | Estimate | Flip-flops | Block RAMs | Estimate |
|---|---|---|---|---|---|
| Front-end link receivers | 12,266 | 3,600 | 11,353 | 16 | 8 |
| SRAM controllers | 4,757 | 4,800 | 3,802 | 0 | 8 |
| Frame writer and splitter | 10,581 | 4,500 | 4,482 | 2 | 6 |
| Compression engines | 23,197 | 25,200 | 15,023 | 24 | 30 |
| Reorder buffer | 2,390 | 2,400 | 2,040 | 48 | 48 |
| Stitcher | 5,742 | 3,800 | 3,152 | 2 | 4 |
| Output link transmitter | 4,285 | 1,400 | 2,854 | 4 | 4 |
| Register bus and monitor | 3,693 | 2,600 | 2,548 | 2 | 2 |
| Total | 66,911 | 48,300 | 45,254 | 98 | 110 |

Against the netlist of commit `3e4dd95` (`runs/full/2026-12-21-b`) the design grew by 3,220 LUT positions and 2,239 flip-flops: the 52 reset taps, the SRAM skid, the stitcher's order stage held in three copies, and the registered handshakes of the engines. The shift of about 1,750 LUTs from the register bus to the splitter in the unit report comes with the new reset tap names and was not traced further.

## Placement with the bands

The pre-place script bound 26,917 cells to the bands for 17,454 protected flip-flops and kept 87,809 cells off the bands' flip-flop sites. It reported no problem and no flip-flop that followed a paired LUT into another copy's band. Every seed legalised. After packing, the design takes 69,910 of 83,640 logic cells (83%) and 44,774 flip-flops.

| Seed | Wire length after legalisation | Wire length after refinement | `ingest_clk` | `core_clk` | `sram_clk` | `tx_div_clk` |
|---|---|---|---|---|---|---|
| 1 | 958,541 | 851,901 | 47.7 | 47.8 | 44.5 | 93.9 |
| 2 | 958,225 | 846,399 | 47.3 | 48.2 | 46.7 | 95.0 |
| 3 | 954,445 | 846,357 | 47.7 | 48.7 | 45.2 | 90.7 |
| 4 | 949,886 | 840,681 | 47.7 | 49.5 | 46.5 | 92.8 |

The clock figures are the placer's estimates in MHz, before routing. Every link clock's estimate passed 160 MHz on every seed (183 to 215 MHz), now that the link receivers' bands sit at their pins. Two placements of this netlist without the floorplan, stopped in refinement, stood at a wire length of 458,000 and 477,000 at the same stage.

## Routing

The four seeds were routed with nextpnr's default router. After 70 minutes and 345,000 iterations about 203,000 arcs were still unrouted on seeds 1 and 2, and each 10,000 iterations cleared fewer than 1,500. The run without the floorplan of `runs/full/2026-12-21-b` had routed completely at 385,000 iterations, 18% of them with a rip-up, against 36% here. Two further placements (seeds 1 and 3) were routed with `--router router2`:

```
Info:     iter=1 wires=1232508 overused=125622 overuse=156524 archfail=NA
Info:     iter=3 wires=1325465 overused=75242 overuse=81152 archfail=NA
Info:     iter=5 wires=1368648 overused=65846 overuse=69826 archfail=NA
```

Seed 3 still had 65,369 wires overused at its sixth iteration. All six runs were stopped.

## Copies lined up, and the same netlist without bands

The script first placed each copy's groups in its band one after another in name order, so the three copies of a bit drifted apart along their bands. Commit `c580b77` makes copy 0 fill its band column by column and puts each group of copies 1 and 2 in the column of its counterpart. On seed 1 this changed little, so the drift was not the main cause. The same netlist without the floorplan was placed for comparison on seed 1.

| Seed 1 | Wire length after legalisation | After refinement | `ingest_clk` | `core_clk` | `sram_clk` | `tx_div_clk` |
|---|---|---|---|---|---|---|
| bands, copies in name order | 958,541 | 851,901 | 47.7 | 47.8 | 44.5 | 93.9 |
| bands, copies lined up | 955,461 | 824,281 | 46.7 | 46.5 | 46.6 | 114.6 |
| no floorplan | 587,572 | 476,605 | 63.2 | 52.6 | 68.4 | 178.6 |
| no floorplan, netlist of commit `3e4dd95` (`runs/full/2026-12-21-b`) | 547,129 | 454,259 | 58.5 | 55.2 | 51.0 | 65.0 |

All clock figures are the placer's estimates in MHz. Without the floorplan, the estimates for `sram_clk` and `tx_div_clk` rose by a third and by nearly three times against the netlist before the reset taps, the SRAM skid and the order stage, while `core_clk` stayed where it was. 

The placement without the floorplan was routed completely (`--router router1`, seed 1, 6 errors, all of them failed clocks):

| Clock | Target (MHz) | `runs/full/2026-12-21-b`, seed 1 | This netlist, seed 1 |
|---|---|---|---|
| `ingest_clk` | 80 | 88.2 | 78.4 FAIL |
| `core_clk` | 90 | 78.0 FAIL | 78.8 FAIL |
| `sram_clk` | 150 | 67.1 FAIL | 84.5 FAIL |
| `tx_div_clk` | 140 | 99.3 FAIL | 182.0 |
| `fe_clk[0]` to `fe_clk[3]` | 160 | 141.6 to 240.3, two FAIL | 129.1 to 240.7, three FAIL |

Without the floorplan the placer leaves reset tap copies far from their loads: the worst `core_clk` path runs from a copy of `splitter.scheduler_reset` at (20,25) to the scheduler at (107,54), 11.4 ns of routing, and the worst `fe_clk[2]` path from a copy of link 2's capture tap at (34,14) to the pads at (3,87). The worst `ingest_clk` path runs from the acquisition state at (14,84) to (89,6), and the worst `sram_clk` path starts in the event queue's read pointer. The bands are meant to hold each tap with its unit, so this run shows what the RTL changes gave, not what the floorplan will.

## TMR placement check

A placement of seed 2 with the lined-up bands (flow of commit `c580b77`, no routing) was written out and checked with `scripts/check_tmr_placement.py`:

```
734 protected registers in placed.json
PASS every copy of every protected register sits in its own band
```

All 17,454 protected flip-flops lie in their own copy's band, none misplaced, in every unit. The picture `placement.png` is of this placement; the black outlines are the unit boxes of the floorplan note, which no longer decide where a unit goes. Its wire length after refinement was 813,729 and its estimates 47.8 MHz for `ingest_clk`, 46.9 for `core_clk`, 43.2 for `sram_clk` and 116.2 for `tx_div_clk`.

The lined-up placement of seed 1 was routed with the default router: after 42 minutes and 189,000 iterations, 212,768 arcs were still unrouted, and it was stopped.

## Cause and next step

The bands fix about a quarter of the design's cells before the solver starts, at positions taken from another netlist's placement and moved apart wherever bands met. Every voter and shared next-state cone of a unit is then pulled towards its bands, and the analytic solution before legalisation is already about 1.5 times as long as one without bands. The next step is to derive the bands from a placement of the same netlist without them and to put each copy's cells at the sites nearest to where that placement had them, split by copy into three neighbouring bands, so that the solver starts from its own layout.

## Not run or not checked

- Timing, the clock-crossing check and the bitstream of a floorplanned placement, because none routed. The TMR placement check ran on one placement only.
- The netlist with the frame writer's intakes.
- Hold timing, which nextpnr does not report here.
