# Full run of pcu_top after the flush, count-out and flag fixes

This run took the RTL of commit `021b252` (the frame writer's event check at a flush, the drop counts kept through a core reset with their pulse registers, the count of held frames emptied as it is added, and the link flags held two cycles around a status clear) through synthesis once and four seeds of place and route without the floorplan, in one copy of the tree: `make synth`, `make -j 4 seeds FROZEN_NETLIST=1 NO_FLOORPLAN=1` and `make reports FROZEN_NETLIST=1`. In a second copy, `make bands FROZEN_NETLIST=1` derived the copy bands from this netlist and seed 2 was placed with them and without routing, for the TMR placement check. No seed was routed with the bands, for the reason in known issue 1 of the README.

## Synthesis

The netlist holds 68,088 LUT positions (81.4% of the device), 47,165 flip-flops and 98 block RAMs. The TMR netlist check passed on 741 triplicated registers (740 before, the new one being the splitter's drop counts).

| Unit | LUTs, `112c578` | LUTs, `021b252` | Estimate | Flip-flops | Block RAMs |
|---|---|---|---|---|---|
| Front-end link receivers | 12,214 | 12,286 | 3,600 | 11,387 | 16 |
| SRAM controllers | 4,817 | 4,836 | 4,800 | 3,802 | 0 |
| Frame writer and splitter | 11,440 | 11,587 | 4,500 | 6,326 | 2 |
| Compression engines | 23,193 | 22,902 | 25,200 | 15,012 | 24 |
| Reorder buffer | 2,406 | 2,438 | 2,400 | 2,068 | 48 |
| Stitcher | 5,699 | 5,936 | 3,800 | 3,152 | 2 |
| Output link transmitter | 4,276 | 4,261 | 1,400 | 2,854 | 4 |
| Register bus and monitor | 3,838 | 3,842 | 2,600 | 2,564 | 2 |
| Total | 67,883 | 68,088 | 48,300 | 47,165 | 98 |

The first column is `runs/full/2026-12-23`. The total grew by 205 LUT positions. The link receivers (+72, seven bits of flag state and their logic) and the splitter (+147, the drop count register with its voter and monitor) changed in the RTL. The engines, reorder buffer and stitcher did not, and moved by −291, +32 and +237, which is the spread that synthesis gives to unchanged units between runs.

## Without the floorplan

Every seed routed completely with the default router, with wire length after legalisation of 570,290 to 596,189.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 74.10 FAIL | 81.37 FAIL | 77.91 FAIL | 79.28 FAIL |
| `sram_clk` | 150 | 91.49 FAIL | 105.64 FAIL | 91.22 FAIL | 101.27 FAIL |
| `ingest_clk` | 80 | 99.35 | 98.80 | 100.01 | 102.24 |
| `tx_div_clk` | 140 | 124.13 FAIL | 104.13 FAIL | 156.13 | 159.16 |
| `fe_clk[0]` | 160 | 170.01 | 134.44 FAIL | 230.57 | 228.99 |
| `fe_clk[1]` | 160 | 149.41 FAIL | 205.47 | 154.49 FAIL | 200.76 |
| `fe_clk[2]` | 160 | 199.00 | 155.84 FAIL | 210.00 | 175.25 |
| `fe_clk[3]` | 160 | 154.15 FAIL | 272.41 | 139.08 FAIL | 159.85 FAIL |
| `ref_clk` | 40 | 262.74 | 257.53 | 254.97 | 264.41 |

No seed meets every clock, and no seed meets `core_clk`, which seed 1 of `runs/full/2026-12-23` met at 90.56 MHz; that run's four seeds ranged from 70.5 to 90.6. `ingest_clk` passes on every seed with more margin than before (84.5 to 100.1 then). The worst paths are long wires between units that a placement without the bands puts far apart, not the logic added here:

```
13.50 ns  core_clk  7 logic levels   registers.scheduler.state.core.tmr_copy2.q_TRELLIS_FF_Q_4 -> transmitter.core.fifo.ram.bank[2].narrow.ram   (seed 1)
12.29 ns  core_clk  2.02 ns logic, 10.27 ns routing   splitter.scheduler.control_state.tmr_copy2 -> splitter.command_queue.tmr_copy2.entry CE   (seed 2)
10.93 ns  sram_clk  5 logic levels   splitter.reader_reset.tmr_copy2.rst_out_TRELLIS_FF_Q -> engines[2].coder.chunk_buffer.scrub.address.core.tmr_copy1   (seed 1)
 9.46 ns  sram_clk  1.65 ns logic, 7.81 ns routing   engines[3].sram_reset.tmr_copy2.rst_out -> engines[3].coder.chunk_buffer.scrub.state.core.tmr_copy2   (seed 2)
```

On seed 1 the register bus's scrub scheduler sits at (34,92) and drives a scrub step into the transmitter FIFO's RAM across the die. The `sram_clk` misses come again from reset tap copies far from the scrub walkers they reset.

Crossings (`scripts/flow/check_cdc.py`), seed 1 from the report and seed 2 run by hand:

```
core_clk: 216 first stages, least margin 4.317 ns (2.118 ns of 6.435 ns from sram_clk), worst delay 5.880 ns
tx_div_clk: 75 first stages, least margin 3.429 ns (3.482 ns of 6.911 ns from core_clk), worst delay 3.482 ns
783 synchronizer first stages
PASS every synchronizer first stage is reached within the shorter of its source and destination periods, less its setup time
```

Seed 2 passes the same check (least margin 3.116 ns, `tx_div_clk` from `core_clk`). The flow makes no bitstream of a seed that fails a clock. Packed by hand with `ecppack --compress`, the routed configurations of seeds 1 and 2 give bitstreams of 1,569,248 and 1,564,903 bytes. The TMR placement check fails on the routed placements, as it must without the bands (first line: `engines[0].coder.buffer_in_use: copy 0 flip-flop ... at (41,11) is outside band (35, 52, 72, 52) of engine0`). The picture `placement.png` is seed 1.

## With the bands

`make bands` placed this netlist without the floorplan (seed 1) and centred the bands where that placement put each unit's protected registers. The pre-place script then bound 28,839 cells to the bands for 18,894 protected flip-flops and kept 89,007 cells off the bands' flip-flop sites. Seed 2, placed with these bands and written out without routing (`nextpnr-ecp5 ... --pre-place scripts/floorplan.py --no-route`), legalised with a wire length of 1,124,602, 1.9 times that of the routed seeds, and its placer estimates were 48.6 MHz for `core_clk`, 57.6 for `sram_clk` and 40.7 for `ingest_clk`. The TMR placement check passes on it:

```
741 protected registers in build/flow/bandplace/placed.json
PASS every copy of every protected register sits in its own band
```

The picture `placement_bands.png` is that placement. The committed `constraints/bands.json` was not replaced by these bands, since bands derived the same way did not route in `runs/full/2026-12-23`.

## Not run or not checked

- No seed meets every clock, so the flow made no bitstream and the committed seed fails the report's verdict. No placement with the bands was routed.
- Hold: the report prints 0 hold violations for every seed because nextpnr-ecp5 0.11 printed no hold line, so hold is not measured.
- The netlist smoke test, line coverage, `make -C tb/top full` and the out-of-context runs were not run on this RTL.
