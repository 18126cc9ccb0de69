#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pcu_model import bits as bitops, coder, packet, scenes, stream  # noqa: E402
from pcu_model import crc as crcmod  # noqa: E402

# REGISTERS
ACQ_CONTROL, FRAME_LENGTH, ACQ_COMMAND, TX_CONTROL, SOFT_RESET, IRQ_ENABLE = 0x001, 0x002, 0x004, 0x005, 0x006, 0x009
LINK_STATUS = 0x020
START, STOP = 1, 2
SOFT_INGEST, SOFT_SRAM, SOFT_TX, SOFT_CORE = 0x1, 0x2, 0x4, 0x100

# COUNTER SLOTS
RAM_CLASSES = ["link", "sram_a", "sram_b", "chunk", "reorder", "tx", "stitch", "split", "regbus"]
VOTERS = range(18, 27)
FRAME_ACCEPT, DROP_SLOT, DROP_SRAM, DROP_CORE, DROP_TX, FRAME_SENT = 27, 28, 29, 30, 31, 32
LOCK_LOST, FRAMING = 33, 37
DROPS = (DROP_SLOT, DROP_SRAM, DROP_CORE, DROP_TX)

SRAM_LAG_PS = 3750

# LINKS
# Forwarded clock phases spread over 7.5 ns, inside the quarter period the receivers
# accept, and lane skews inside the capture bands of the I/O timing budget.
PHASES = [0, 2500, 5000, 7500]
SKEWS = [[0, 200, -200, 300, 0], [-300, 0, 250, -150, 100], [150, -250, 0, 200, -100], [300, -300, 100, 0, 0]]
RESTART_NS = 4000


def link_lines(drift=None, restart_ns=RESTART_NS):
    drift = drift or {}
    lines = []
    for link in range(4):
        amplitude, period = drift.get(link, (0, 40000))
        skew = " ".join(str(s) for s in SKEWS[link])
        lines.append(f"link {link} {PHASES[link]} {skew} {amplitude} {period} {restart_ns}")
    return lines


def configure(length, mask=0b1111):
    return [f"write {IRQ_ENABLE:03x} 7f", f"write {FRAME_LENGTH:03x} {length:x}",
            f"write {ACQ_CONTROL:03x} {mask << 4 | 1:x}", f"write {TX_CONTROL:03x} 0"]


def start():
    return [f"write {ACQ_COMMAND:03x} {START:x}"]


def stop():
    return [f"write {ACQ_COMMAND:03x} {STOP:x}"]


def soft_reset(bits, hold_ns=2000):
    return [f"write {SOFT_RESET:03x} {bits:x}", f"wait {hold_ns}", f"write {SOFT_RESET:03x} 0"]


# TESTS
# Each run lists its scene, its stimulus after the SRAM fill, and what the check
# expects. 'exact' frames must match the scene sample for sample; 'allow' names the
# anomalies a run may show in frames around its events; counters give a range.
def test_table(full):
    if full:
        return full_table()
    length = 512
    opens = "2000000"
    tests = {}

    # Flow control pauses throughout, one framing bit error and one link dropout.
    tests["stalls"] = dict(
        kind="terrain", length=length, setup=["ready 3000 8000 500 3000"],
        script=start() + [f"opens 2 {opens}", "wait 5000", "framing 1 100", f"opens 4 {opens}", "wait 5000",
                          "dropout 2 150 100", f"opens 7 {opens}"] + stop(),
        exact=6, allow={"gap"}, gap_frames=1, acquisitions=1,
        counters={FRAMING + 1: (1, 1), LOCK_LOST + 2: (1, 1)})

    # Raw data, slow phase drift on two links, and a stop and restart of the sample clock.
    tests["drift"] = dict(
        kind="random", length=length, drift={1: (1500, 150000), 3: (1000, 110000)},
        script=start() + [f"opens 3 {opens}"] + stop() + ["wait 30000"] + start() + [f"opens 6 {opens}"] + stop(),
        exact=6, allow=set(), acquisitions=2, counters={})

    # A reset of one link, of the SRAM domain and of the ingest domain, each alone in mid-traffic.
    tests["resets_a"] = dict(
        kind="cloud", length=length,
        script=start() + [f"opens 2 {opens}", "wait 10000"] + soft_reset(1 << (4 + 1))
        + [f"opens 4 {opens}", "wait 10000"] + soft_reset(SOFT_SRAM)
        + [f"opens 7 {opens}", "wait 10000"] + soft_reset(SOFT_INGEST) + start() + [f"opens 10 {opens}"] + stop(),
        exact=4, allow={"gap", "cut", "reset", "missing", "drop"}, gap_frames=(1, 3), acquisitions=1,
        counters={LOCK_LOST + 1: (1, 1), DROP_SRAM: (0, 4)}, resets=["link_rst", "sram_rst", "ingest_rst"])

    # A reset of the transmitter domain and of the core domain, each alone in mid-traffic.
    # After the core reset the register file is back at its reset values, so the host
    # configures and starts again.
    tests["resets_b"] = dict(
        kind="dark", length=length,
        script=start() + [f"opens 2 {opens}", "wait 10000"] + soft_reset(SOFT_TX)
        + [f"write {TX_CONTROL:03x} 1", "wait 5000", f"write {TX_CONTROL:03x} 0"]
        + [f"opens 5 {opens}", "wait 10000", f"write {SOFT_RESET:03x} {SOFT_CORE:x}", "wait 2000"]
        + configure(length) + start() + [f"opens 8 {opens}"] + stop(),
        exact=3, allow={"cut", "reset", "missing", "drop"}, acquisitions=1,
        counters={DROP_TX: (0, 2), DROP_CORE: (0, 4)}, resets=["tx_rst", "core_rst"])

    # DR-8 at the top level: frames of one chunk on one link, frames whose last chunks
    # are short, and frames of raw chunks only, each with its CRC over the inserted fields.
    tests["dr8_one_chunk"] = dict(
        kind="terrain", length=length, mask=0b0001,
        script=start() + [f"opens 4 {opens}"] + stop(),
        exact=4, allow=set(), acquisitions=1, counters={}, raw="none")
    tests["dr8_short_last"] = dict(
        kind="terrain", length=700,
        script=start() + [f"opens 4 {opens}"] + stop(),
        exact=4, allow=set(), acquisitions=1, counters={}, raw="none")
    tests["dr8_all_raw"] = dict(
        kind="random", length=600,
        script=start() + [f"opens 4 {opens}"] + stop(),
        exact=4, allow=set(), acquisitions=1, counters={}, raw="all")

    # DR-5: stops at five points of a frame, the second one in the second frame of its
    # acquisition. The stop command takes about 6.6 us on the SPI port, so the stops
    # land near periods 130, 210, 310, 410 and 490.
    cycles, count = [], 0
    for frames, delay_ns in ((1, 0), (2, 4000), (1, 9000), (1, 14000), (1, 18000)):
        count += frames
        cycles += start() + [f"opens {count} {opens}", f"wait {delay_ns}"] + stop() + ["wait 30000"]
    tests["dr5_stop"] = dict(
        kind="terrain", length=length, script=cycles,
        exact=6, allow=set(), acquisitions=5, counters={})

    # DR-1: four links at full rate, both SRAM channels held busy for 10 us from the
    # third frame's open, so the writer's channel is among them. 200 words of every
    # link arrive meanwhile, and the writer must drain them without loss.
    tests["dr1_hold"] = dict(
        kind="terrain", length=length,
        script=start() + [f"opens 3 {opens}", "hold 3 10000", f"opens 6 {opens}"] + stop(),
        exact=6, allow=set(), acquisitions=1, counters={}, holds=1, high_water=(190, 232))

    # LINK RESETS, STATUS CLEARS AND ZERO-PERIOD FRAMES
    # Link resets one link at a time, each aimed by the testbench at a ring position
    # that no reset inside a frame has reached yet, until every position of both laps
    # is covered. A frame takes one reset a link, so each run sweeps two links.
    for name, links in (("link_ring_a", (0, 1)), ("link_ring_b", (2, 3))):
        tests[name] = dict(
            kind="terrain", length=length, periods=1 << 16,
            script=start() + [f"opens 1 {opens}", f"ring_sweep {sum(1 << link for link in links):x} 2000000"]
            + stop(),
            exact=0, allow={"gap"}, gap_frames=(1, 1000), acquisitions=1, resets=["link_rst"],
            counters={LOCK_LOST + link: (32, 1000) for link in links}, ring_links=links)

    # Ingest resets whose 64th SCK edge falls 25 to 100 ns after the open event of a
    # frame, about 500 to 575 ns after the sample time of its first period, each
    # followed by a start. A frame cut to no period must still begin its data packet
    # with frame_start set. A reset up to about 10 ns after the open event loses the
    # frame without a number, which the continuity check does not excuse, so the sweep
    # keeps clear of it.
    cycles = []
    for offset_ps in range(25000, 100001, 12500):
        cycles += [f"reset_at_open {length} {offset_ps} 2000000", f"write {SOFT_RESET:03x} 0"] + start()
    tests["zero_frame"] = dict(
        kind="terrain", length=length, mask=0b0011, periods=1 << 16,
        script=start() + [f"opens 1 {opens}"] + cycles + ["wait 50000"] + stop(),
        exact=0, allow={"gap", "cut", "reset", "missing", "drop"}, gap_frames=(0, 1000), acquisitions=1,
        resets=["ingest_rst"], counters={DROP_SRAM: (0, 1000)}, frame_starts=True)

    # Link status clears swept against a bad framing word (one word) and against a lock
    # loss (four words in a row), each link in turn at every offset. The counters must
    # take every event.
    for name, words in (("clear_framing", 1), ("clear_lock", 4)):
        events = [f"clear_at_error {link} {words} {offset_ns * 1000}"
                  for offset_ns in range(70, 140, 5) for link in range(4)]
        per_link = len(events) // 4
        counters = {FRAMING + link: (2 * words * per_link,) * 2 for link in range(4)}
        if words == 4:
            counters.update({LOCK_LOST + link: (2 * per_link,) * 2 for link in range(4)})
        tests[name] = dict(
            kind="terrain", length=length,
            script=start() + [f"opens 1 {opens}", f"write {ACQ_COMMAND:03x} 4"] + events + ["wait 5000"] + stop(),
            exact=0, allow={"gap"}, gap_frames=(0, 1000), acquisitions=1, counters=counters,
            clear_sweep=words)

    # Link status clears swept against the recalibration of a start with a new link
    # mask (0x7 and 0xF in turn). The front-ends send 10 us after the sample clock
    # returns, so the recalibration comes late enough for a clear after the start. The
    # clear is aimed at the recalibration's ingest cycle and swept from 30 ns before it
    # to 30 ns after it in 2 ns steps. Every recalibration must set IRQ_STATUS bit 2.
    script = start() + ["wait 30000"]
    offsets = range(-30000, 30001, 2000)
    for index, offset_ps in enumerate(offsets):
        mask = 0b0111 if index % 2 == 0 else 0b1111
        script += [f"command_clear {STOP | 4:x}", f"write {ACQ_CONTROL:03x} {mask << 4 | 1:x}",
                   f"write {IRQ_STATUS:03x} 7f", f"recal_start {mask:x} {offset_ps} 200000", "wait 1000",
                   f"mark start_{index}", f"read {IRQ_STATUS:03x}", f"read {LINK_STATUS:03x}"]
    tests["clear_recal"] = dict(
        kind="terrain", length=length, restart_ns=10000, script=script + stop(), trace_only=True,
        exact=0, allow=set(), acquisitions=0, counters={}, recal_sweep=len(offsets))

    # Short run from power-up for the comparison of random power-up states. It is not
    # part of the CI set.
    tests["xcheck"] = dict(
        kind="terrain", length=512, script=start() + ["opens 1 2000000", "wait 20000"], trace_only=True,
        exact=0, allow=set(), acquisitions=0, counters={})

    # Smoke test of the synthesized netlist, which has no internal names to record
    # frame opens or resets by. It is not part of the CI set.
    tests["smoke"] = dict(
        kind="terrain", length=512, script=start() + ["wait 90000"] + stop(), netlist=True,
        exact=3, allow=set(), acquisitions=1, counters={}, trace_only=False)

    # The SRAM fill after the power-up reset alone, to measure what it costs.
    tests["fill"] = dict(kind="terrain", length=512, script=[], trace_only=True, exact=0, allow=set(),
                         acquisitions=0, counters={})

    # REFUSED FRAMES, DOMAIN RESETS AT FRAME STARTS AND INGEST RESTARTS
    tests.update(boundary_tests())
    # POWER-UP STATES
    # Four sequences, each run from the all-zero power-up state and from random ones.
    # Nothing in them upsets a protected register, so every read must give the value of
    # a run without upsets, and the reads and the outputs must agree between the states.
    # The longest goes first: framing errors, core resets once the output has drained, a
    # new acquisition and an ingest reset in its first frame.
    core_resets = []
    for _ in range(27):
        core_resets += [f"write {SOFT_RESET:03x} {SOFT_CORE:x}", "wait 1000"]
    framing = [f"framing {link} {100 * (link + 1)}" for link in range(4)]
    tests["power_resets"] = dict(
        kind="terrain", length=length, framing={link: 1 for link in range(4)},
        script=start() + [f"opens 1 {opens}"] + framing + [f"opens 2 {opens}"] + stop() + ["drain 1000000"]
        + core_resets + configure(length) + start() + [f"opens 3 {opens}", "wait 5000"]
        + power_reads("restarted", [LINK_VOTERS]) + soft_reset(SOFT_INGEST) + ["wait 1000"]
        + power_reads("ingest_reset"))

    # Power-up alone, the first start, and SRAM double errors ahead of both walkers.
    tests["power_idle"] = dict(kind="terrain", length=length, script=["wait 50000"] + power_reads("idle"))
    tests["power_start"] = dict(
        kind="terrain", length=length,
        script=power_reads("power_up", [TX_VOTERS, LINK_VOTERS]) + start() + [f"opens 1 {opens}"] + stop()
        + power_reads("started"))
    tests["power_log"] = dict(
        kind="terrain", length=length,
        script=["double 0 4", "wait 20000", "double 1 4", "wait 15000"] + power_reads("scrubbed"), doubles=2)
    for name in ("power_resets", "power_idle", "power_start", "power_log"):
        tests[name].update(power=True, trace_only=True, exact=0, allow=set(), acquisitions=0, counters={})

    return defaults(tests)


def boundary_tests():
    tests = {}
    counted = (0, 0xFFFFFFFE)

    # Acquisition started from power-up while the SRAM domain is still down. The long
    # fill build fills 65,536 words a channel (437 us), so about eight frames of 1,024
    # periods open and are refused before the fill ends, and every later frame must
    # arrive whole with its own samples.
    tests["refused_fill"] = dict(
        kind="terrain", length=1024, mask=0b0001, fill="long", configure=False,
        setup=["wait 3000", f"write {FRAME_LENGTH:03x} 400", f"write {ACQ_CONTROL:03x} 11",
               f"write {TX_CONTROL:03x} 0"] + start(),
        script=["open_next 4 400000"] + stop(),
        exact=3, allow={"drop"}, acquisitions=1, counters={DROP_SRAM: counted}, refused=True)

    # SRAM reset with the acquisition left running through the refill, one link.
    tests["refused_sram_reset"] = dict(
        kind="terrain", length=512, mask=0b0001, fill="long",
        script=start() + ["open_next 3 200000", "wait 10000"] + soft_reset(SOFT_SRAM)
        + ["fill 2000000", "open_next 5 400000"] + stop(),
        exact=5, allow={"drop", "cut", "reset", "missing"}, acquisitions=1, counters={DROP_SRAM: counted},
        resets=["sram_rst"], refused=True)

    # Four links started from power-up so that two frames of 512 periods open in the
    # fill's last 31 us, the second about 5 us before the fill's last word. A frame opens
    # about 14 us after the start write takes effect.
    tests["fill_end_open"] = dict(
        kind="terrain", length=512, fill="long", configure=False,
        setup=["wait 3000"] + configure(512) + ["align_fill 44600"] + start(),
        script=["open_next 4 200000"] + stop(),
        exact=4, allow={"drop"}, acquisitions=1, counters={DROP_SRAM: counted}, refused=True)

    # Link 1 alone, started from power-up, with the SRAM domain kept down for about 62
    # frames. Three SRAM resets, each taking effect 5.3 us after about the 15th frame
    # open of a fill, restart the fill before it ends. Frames open again from the
    # release, so the last fill, at 437 us, ends about 13 us after its 17th open with
    # frames of 530 periods. A core reset takes effect 1 us after the next open, while
    # the splitter counts the refused frames out at one every 16 core_clk cycles (11 us
    # for all of them), and a second one follows as soon as the host port is back, 7.6 us
    # later. The acquisition is then configured and started again.
    length = 530
    setup = ["wait 3000", f"write {FRAME_LENGTH:03x} {length:x}", f"write {ACQ_CONTROL:03x} 21"] + start()
    for _ in range(3):
        setup += ["open_next 14 1000000", f"align {length} -5300", f"write {SOFT_RESET:03x} {SOFT_SRAM:x}",
                  f"write {SOFT_RESET:03x} 0"]
    core_reset = f"write {SOFT_RESET:03x} {SOFT_CORE:x}"
    setup += [f"align_after_fill {length} -1000 1000000", core_reset, "wait 1000", core_reset, "wait 3000"]
    tests["core_reset_count_out"] = dict(
        kind="terrain", length=length, mask=0b0010, fill="long", setup=setup, periods=1 << 16,
        script=start() + ["open_next 3 200000"] + stop(),
        exact=3, allow={"drop"}, acquisitions=1, counters={DROP_SRAM: counted, DROP_CORE: counted},
        resets=["sram_rst", "core_rst"], count_out=True)

    # Core resets whose write takes effect from the open of a frame to 500 ns after it,
    # each after the new acquisition's first frame and followed by a new configuration
    # and start. The frames of the open and the one before are lost and counted, and
    # every first frame holds its own samples.
    script = []
    leads = range(0, -501, -100)
    for lead_ns in leads:
        script += start() + ["open_next 2 200000", f"align 1024 {lead_ns}", f"write {SOFT_RESET:03x} {SOFT_CORE:x}",
                             "wait 2000"] + configure(512)
    script += start() + ["open_next 2 200000"] + stop()
    tests["core_reset_open"] = dict(
        kind="terrain", length=512, script=script, periods=1 << 16,
        exact=len(leads) + 2, allow={"drop", "missing"}, acquisitions=1,
        counters={DROP_CORE: counted, DROP_SRAM: counted, DROP_TX: counted}, resets=["core_rst"])

    # Ingest resets swept over a frame in steps of 31 periods and 7 ns, held 0 to 2.9 us
    # and followed by a start. The first frame after every restart must take every
    # link's period t from one sample index.
    script = []
    restarts = 18
    for index in range(restarts):
        offset = 512 + 3 + (31 * index) % 509
        script += start() + ["open_next 1 200000", f"align {offset} {(7 * index) % 50}"]
        script += soft_reset(SOFT_INGEST, (index * 170) % 3000)
    script += start() + ["open_next 2 200000"] + stop()
    tests["ingest_restart"] = dict(
        kind="terrain", length=512, script=script, periods=1 << 16,
        exact=restarts, allow={"cut", "reset", "missing", "drop"}, acquisitions=1,
        counters={DROP_SRAM: counted}, resets=["ingest_rst"])

    # Two links: ingest resets taking effect from 4 ns before to 12 ns after the open of
    # the frame that follows a whole one, in steps of 1 ns, held 0.3 to 1.8 us, then a
    # start. The frame before must keep its own last samples or be cut with the reset
    # flag. The outcome changes within these 16 ns, so the steps are fine. In this window
    # the flush mostly finds the frame's last word still in the link buffers, so only the
    # last acquisition's two frames are sure to end without the flag.
    script = []
    for index, lead_ns in enumerate(range(4, -13, -1)):
        script += start() + ["open_next 1 200000", f"align 532 {lead_ns}"]
        script += soft_reset(SOFT_INGEST, 300 + (index * 290) % 1500)
    script += start() + ["open_next 2 200000"] + stop()
    tests["ingest_reset_tail"] = dict(
        kind="terrain", length=532, mask=0b0011, script=script, periods=1 << 16,
        exact=2, allow={"cut", "reset", "missing", "drop"}, acquisitions=1,
        counters={DROP_SRAM: counted}, resets=["ingest_rst"])

    # Four links: ingest resets whose 64th SCK edge falls from 10 ns before to 15 ns after
    # the expected open event of an acquisition's first frame, in steps of 1 ns, so the
    # flush reaches the writer from before the open event is offered to four cycles
    # after it. Ahead of each, an acquisition on link 1 alone leaves its words at the
    # start of the slot that the next frame takes, so old slot contents cannot pass for
    # the frame's samples. A frame taken before the flush must be cut at the periods that
    # every link wrote for it, and never claim more.
    script = start() + ["open_next 1 200000"] + stop()
    offsets = range(-10, 16)
    for offset_ns in offsets:
        script += [f"write {ACQ_CONTROL:03x} 21"] + start() + ["open_next 1 200000"] + stop()
        script += [f"write {ACQ_CONTROL:03x} f1", f"start_reset_at_open f {offset_ns * 1000} 200000", "wait 1000",
                   f"write {SOFT_RESET:03x} 0"]
    script += start() + ["open_next 2 200000"] + stop()
    tests["ingest_reset_open"] = dict(
        kind="terrain", length=691, lengths={0b1111: 691, 0b0010: 691}, script=script, periods=1 << 16,
        exact=len(offsets) + 3, allow={"reset"}, acquisitions=len(offsets) + 2,
        counters={}, resets=["ingest_rst"], words_written=True, open_flushes=(1, 2, 3))
    return tests


def defaults(tests):
    for name, test in tests.items():
        test["name"] = name
        test.setdefault("setup", [])
        test.setdefault("gap_frames", 0)
        test.setdefault("resets", [])
        test.setdefault("mask", 0b1111)
    return tests


# FULL RUNS
# Frames of 131,072 periods on all four links at full rate, two whole ones and a third
# that the stop closes, after the full SRAM fill.
def full_table():
    tests = {}
    for name, kind in (("rate", "terrain"), ("rate_raw", "random")):
        tests[name] = dict(
            kind=kind, length=131072, script=start() + ["opens 3 40000000"] + stop(),
            exact=3, allow=set(), acquisitions=1, counters={}, rates=True)

    # DR-2: three links (0, 1 and 3) at a requested length past the clamp, which the
    # register file cuts to 174,592 periods. Two whole frames fill their slots up to
    # offset 523,775, and no write may reach the 512 words after it or the next slot.
    tests["span"] = dict(
        kind="terrain", length=174762, mask=0b1011, script=start() + ["opens 3 40000000"] + stop(),
        exact=3, allow=set(), acquisitions=1, counters={}, slot_end=True)
    return defaults(tests)


# Counters every run reads: voter disagreements, frames, drops, lock losses and
# framing errors. Double errors of every RAM class show as the interrupt status bit.
REPORT_SLOTS = list(range(18, 41))


# PREPARE

def scene_periods(test, full):
    # Every period the front-ends send draws one sample index, training included.
    if full:
        return 1 << 19
    return test.get("periods", 1 << 15)


def prepare(test, out, full, fill_timeout_ns):
    os.makedirs(out, exist_ok=True)
    periods = scene_periods(test, full)
    links = scenes.make_scene(test["kind"], 0b1111, periods, seed=1, frame=0)
    for link, samples in links.items():
        words = coder.words_from_samples(samples)
        with open(os.path.join(out, f"link{link}.hex"), "w") as handle:
            handle.write("\n".join(f"{int(word):016x}" for word in words))
            handle.write("\n")
    lines = [f"scene {link} {os.path.join(out, f'link{link}.hex')}" for link in range(4)]
    lines += link_lines(test.get("drift"), test.get("restart_ns", RESTART_NS))
    lines += test["setup"]
    lines += [f"fill {fill_timeout_ns}"]
    if test.get("configure", True):
        lines += configure(test["length"], test["mask"])
    lines += test["script"]
    drain_ns = 60_000_000 if full else 1_000_000
    if not test.get("trace_only"):
        lines += [f"drain {drain_ns}", f"report {len(REPORT_SLOTS)} " + " ".join(str(x) for x in REPORT_SLOTS)]
    lines += ["end"]
    with open(os.path.join(out, "stimulus.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


# CHECK

def read_segments(path):
    segments = [[]]
    with open(path) as received:
        for line in received:
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                if segments[-1]:
                    segments.append([])
                continue
            segments[-1].append(int(line, 16))
    return [s for s in segments if s]


def read_report(path):
    report = {"counter": {}, "link_status": {}, "sram_status": {}, "core_status": {}, "lb_high_water": {}}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "sram_slot":
                report.setdefault("sram_slot", {})[int(parts[1])] = (int(parts[2]), int(parts[3]))
            elif parts[0] in report:
                report[parts[0]][int(parts[1])] = int(parts[2])
            else:
                report[parts[0]] = [int(p) for p in parts[1:]] if len(parts) > 2 else int(parts[1])
    return report


def read_events(path):
    """Sample index of every frame open and stop command, the domains reset after the
    power-up reset, the number of opens that came before each ingest reset, and the
    frames that reached the stitcher."""
    events = dict(opens=[], stops=[], closes=[], resets=set(), ingest_resets=[], holds=[], started=set())
    started = False
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "open":
                events["opens"].append(int(parts[2]))
                started = True
            elif parts[0] == "stop":
                events["stops"].append(int(parts[1]))
            elif parts[0] == "close":
                events["closes"].append(int(parts[1]))
            elif parts[0] == "order_start":
                events["started"].add(int(parts[1]))
            elif parts[0] in ("hold", "release"):
                events["holds"].append((parts[0], int(parts[1]), int(parts[2])))
            elif started and parts[0].endswith("_rst") and parts[1].strip("0"):
                events["resets"].add(parts[0])
                if parts[0] == "ingest_rst":
                    events["ingest_resets"].append(len(events["opens"]))
    return events


class Scene:
    """Samples of the four links and a lookup of the periods where a row occurs."""

    def __init__(self, kind, periods):
        self.links = scenes.make_scene(kind, 0b1111, periods, seed=1, frame=0)
        self.keys = {link: (s[:, 0].astype(np.uint64) << 48 | s[:, 1].astype(np.uint64) << 32
                            | s[:, 2].astype(np.uint64) << 16 | s[:, 3].astype(np.uint64))
                     for link, s in self.links.items()}

    def find(self, link, row):
        key = np.uint64(int(row[0]) << 48 | int(row[1]) << 32 | int(row[2]) << 16 | int(row[3]))
        return np.nonzero(self.keys[link] == key)[0].tolist()


def compare_frame(frame, scene, offset, failures, where):
    """Compare every chunk of a frame with the scene from sample index `offset`."""
    ranks = stream.links_of(frame.mask)
    gap_links = set()
    for index, record in enumerate(frame.records):
        link = ranks[index % len(ranks)]
        block = index // len(ranks)
        first = block * stream.CHUNK_PERIODS
        m = record["periods"]
        got = frame.links[link][first:first + m]
        if offset + first + m > len(scene.links[link]):
            failures.append(f"{where}: chunk {index} lies past the end of the scene")
            return gap_links
        want = scene.links[link][offset + first:offset + first + m]
        if record["missing"]:
            continue
        if record["gap"]:
            # Filler runs from the first filler period to the end of the frame.
            differs = np.nonzero((got != want).any(axis=1))[0]
            start = int(differs[0]) if differs.size else m
            if got[start:].any():
                failures.append(f"{where}: chunk {index} of link {link} has data after its first filler period")
            if link in gap_links and start != 0:
                failures.append(f"{where}: chunk {index} of link {link} has data again after filler")
            gap_links.add(link)
            continue
        if link in gap_links:
            failures.append(f"{where}: chunk {index} of link {link} follows filler without the gap flag")
        if not np.array_equal(got, want):
            bad = np.nonzero((got != want).any(axis=1))[0]
            failures.append(f"{where}: chunk {index} of link {link} differs from the scene at {bad.size} periods,"
                            f" first at period {first + int(bad[0])}")
    return gap_links


def frame_offsets(frame, scene):
    """Every sample index at which all whole chunks of the frame equal the scene."""
    ranks = stream.links_of(frame.mask)
    whole = []
    for index, record in enumerate(frame.records):
        if record["missing"] or record["gap"]:
            continue
        link = ranks[index % len(ranks)]
        first = (index // len(ranks)) * stream.CHUNK_PERIODS
        whole.append((link, first, frame.links[link][first:first + record["periods"]]))
    if not whole:
        return []
    link, first, rows = whole[0]
    found = []
    for candidate in scene.find(link, rows[0]):
        offset = candidate - first
        if offset < 0:
            continue
        for link, first, rows in whole:
            want = scene.links[link][offset + first:offset + first + len(rows)]
            if len(want) != len(rows) or not np.array_equal(rows, want):
                break
        else:
            found.append(offset)
    return found


def pick_offset(candidates, opens, previous):
    """The frame's place in the scene. A saturated scene (cloud) can hold a whole short
    frame at several places, and then the data alone cannot place it. Such a frame is
    placed where a recorded open event precedes it, and failing that where the frame
    before it ended. The samples are compared in full at the place taken in any case."""
    if len(candidates) <= 1:
        return (candidates[0] if candidates else None), None
    opened = [c for c in candidates if any(0 <= edge - c < 256 for edge in opens)]
    narrowed = opened if opened else candidates
    if len(narrowed) > 1 and previous in narrowed:
        narrowed = [previous]
    note = (f"its samples occur at {len(candidates)} places in the scene, {len(opened)} of them after"
            f" an open event; placed at sample {narrowed[0]}")
    return narrowed[0], note


def check(test, out, full):
    failures = []
    notes = []
    mask = test["mask"]
    links = len(stream.links_of(mask))
    length = stream.clamp_periods(test["length"], links)
    # A run may change the mask between acquisitions, and each mask has its own length.
    lengths = {key: stream.clamp_periods(value, len(stream.links_of(key)))
               for key, value in test.get("lengths", {mask: test["length"]}).items()}
    report_path = os.path.join(out, "report.txt")
    received_path = os.path.join(out, "received.txt")
    for path in (report_path, received_path, os.path.join(out, "events.txt")):
        if not os.path.exists(path):
            print(f"FAIL {test['name']}: {path} is missing")
            return False
    report = read_report(report_path)
    missing = [key for key in ("irq_status", "mm_packets", "sim_time_ns", "tb_errors", "mm_errors", "beyond_scene",
                               "mm_late_max", "sram_protocol") if key not in report]
    if missing:
        print(f"FAIL {test['name']}: the report has no {', '.join(missing)}")
        return False
    events = read_events(os.path.join(out, "events.txt"))
    opens, resets = events["opens"], events["resets"]
    for name in test["resets"]:
        if name not in resets:
            failures.append(f"no {name} after the first frame, though the run asks for one")
    for name in resets - set(test["resets"]):
        failures.append(f"an unexpected {name} after the first frame")
    counters = report["counter"]
    if sorted(counters) != REPORT_SLOTS:
        failures.append(f"report holds counters {sorted(counters)}, not {REPORT_SLOTS}")

    # DECODE
    scene = Scene(test["kind"], scene_periods(test, full))
    decoded, cut, cut_numbers = [], 0, set()
    for number, words in enumerate(read_segments(received_path)):
        whole = len(words) // packet.PACKET_WORDS * packet.PACKET_WORDS
        try:
            result = packet.depacketize(words[:whole])
        except packet.PacketError as error:
            failures.append(f"lock {number}: {error}")
            continue
        starts = result.frame_starts + [result.bits.size]
        if result.frame_starts and result.frame_starts[0] != 0:
            cut += 1
        for first, end in zip(starts[:-1], starts[1:]):
            try:
                decoded.extend(stream.decode_stream(result.bits[first:end], [0]))
            except stream.StreamError as error:
                cut += 1
                notes.append(f"lock {number}: frame at bit {first} does not decode ({error})")
                if end - first >= stream.HEADER_BITS:
                    header = stream.parse_frame_header(bitops.to_int(result.bits[first:first + stream.HEADER_BITS]))
                    if header["sync"] == stream.FRAME_SYNC:
                        cut_numbers.add(header["sequence"])

    # EVERY FRAME
    exact, gap_frames, offsets, latencies, open_index = 0, 0, {}, [], {}
    previous_end = None
    for frame in decoded:
        where = f"frame {frame.sequence}"
        flags = frame.trailer
        if not frame.crc_ok:
            failures.append(f"{where}: CRC {frame.crc:08x} differs from the trailer's {flags['crc']:08x}")
        if frame.mask not in lengths or frame.frame_class != 0:
            failures.append(f"{where}: mask {frame.mask:04b} class {frame.frame_class}")
        frame_length = lengths.get(frame.mask, length)
        if frame.periods != frame_length and not (flags["stopped"] or flags["reset"]):
            failures.append(f"{where}: {frame.periods} periods without the stopped or reset flag")
        if frame.periods > frame_length:
            failures.append(f"{where}: {frame.periods} periods, more than the clamped length {frame_length}")
        raw = sum(1 for record in frame.records if record["raw"] and not record["missing"])
        coded = sum(1 for record in frame.records if not record["missing"])
        if test.get("raw") == "all" and raw != coded:
            failures.append(f"{where}: {coded - raw} of {coded} chunks compressed where every chunk must be raw")
        if test.get("raw") == "none" and raw:
            failures.append(f"{where}: {raw} of {coded} chunks raw where the scene compresses")
        if flags["ecc"] or flags["slot_ecc"]:
            failures.append(f"{where}: ECC flags in the trailer {flags}")
        if frame.missing and "missing" not in test["allow"]:
            failures.append(f"{where}: missing chunks {frame.missing}")
        if flags["reset"] and "reset" not in test["allow"]:
            failures.append(f"{where}: reset flag")
        offset, ambiguous = pick_offset(frame_offsets(frame, scene), opens, previous_end)
        if ambiguous:
            notes.append(f"{where}: {ambiguous}")
        if offset is None:
            if len(frame.missing) == frame.chunks:
                continue
            failures.append(f"{where}: no chunk matches the scene")
            continue
        gap_links = compare_frame(frame, scene, offset, failures, where)
        offsets[frame.sequence] = (offset, frame.periods, bool(flags["stopped"]), bool(flags["reset"]))
        previous_end = offset + frame.periods
        if gap_links:
            gap_frames += 1
            if "gap" not in test["allow"]:
                failures.append(f"{where}: filler on links {sorted(gap_links)}")
        elif not frame.missing and not flags["reset"]:
            exact += 1
        # The open event of a frame comes a few periods before its first sample, and
        # frames are at least 512 periods apart unless a stop closed one early.
        if not test.get("netlist"):
            near = [edge - offset for edge in opens if 0 <= edge - offset < 256]
            if len(near) == 1:
                latencies.append(near[0])
                open_index[frame.sequence] = next(i for i, edge in enumerate(opens) if edge - offset == near[0])
            else:
                failures.append(f"{where}: {len(near)} frame open events within 256 periods before its first sample")

    # ORDER, CONTINUITY AND LATENCY
    sequences = [f.sequence for f in decoded]
    if sequences != sorted(sequences) or len(set(sequences)) != len(sequences):
        failures.append(f"frames out of order or repeated: {sequences}")
    if sequences and sequences[0] != 0 and "drop" not in test["allow"]:
        failures.append(f"the first frame is number {sequences[0]}")
    skipped = sorted(set(range(max(sequences) + 1)) - set(sequences)) if sequences else []
    drops = sum(counters.get(slot, 0) for slot in DROPS)
    if skipped and "drop" not in test["allow"]:
        failures.append(f"frames {skipped} never arrived")
    if len(skipped) > drops + cut:
        failures.append(f"{len(skipped)} frames never arrived, {drops} counted as dropped and {cut} cut")

    # FRAME ACCOUNTING
    # The transmitter counts a frame as sent once its first packet has gone out, so every
    # frame that arrived, whole or cut, is counted sent exactly once. A frame lost after
    # the stitcher took its start can only be counted by a flush, and one lost before
    # that only by the splitter's drop counters (the register map's frame counters).
    if counters.get(FRAME_SENT) != len(decoded) + cut:
        failures.append(f"{counters.get(FRAME_SENT)} frames counted as sent, {len(decoded)} arrived whole"
                        f" and {cut} cut")
    if not test.get("netlist"):
        lost = set(skipped) - cut_numbers
        after = sorted(lost & events["started"])
        before = sorted(lost - events["started"])
        splitter_drops = sum(counters.get(slot, 0) for slot in (DROP_SLOT, DROP_SRAM, DROP_CORE))
        if counters.get(DROP_TX, 0) > len(after):
            failures.append(f"{counters.get(DROP_TX)} frames counted as lost to a transmitter flush, but only"
                            f" {len(after)} of those that reached the stitcher never arrived {after}")
        if len(before) > splitter_drops:
            failures.append(f"frames {before} never reached the stitcher, and the splitter counted"
                            f" {splitter_drops} drops")
    frames_by_number = {frame.sequence: frame for frame in decoded}
    for sequence in sorted(offsets):
        if sequence + 1 in offsets:
            offset, periods, stopped, reset = offsets[sequence]
            # An ingest reset stops the sample clock at once and cuts the open frame
            # with its reset flag, and acquisition goes on only after a new start (clock
            # and reset plan, section Resets), so the next frame need not abut it. This
            # holds only for a frame with the flag and an ingest reset recorded between
            # its open event and the next frame's. A frame that reached its full length just
            # before the reset ended its acquisition whole, and needs no flag.
            first, second = open_index.get(sequence), open_index.get(sequence + 1)
            whole = periods == lengths.get(frames_by_number[sequence].mask, length)
            if (reset or whole) and first is not None and second is not None \
                    and any(first < count <= second for count in events["ingest_resets"]):
                continue
            if not stopped and offsets[sequence + 1][0] != offset + periods:
                failures.append(f"frame {sequence + 1} starts at sample {offsets[sequence + 1][0]},"
                                f" not {offset + periods} after frame {sequence}")
    if test.get("netlist"):
        notes.append("latency, resets and link buffer levels are not recorded in a netlist run")
    elif not latencies:
        failures.append("no frame to measure the latency on")
    elif len(set(latencies)) != 1:
        failures.append(f"latency from frame open to first sample differs between frames: {latencies}")
    else:
        notes.append(f"latency {latencies[0]} sample periods on all {len(latencies)} frames")
    # STOPS
    # A stop closes the open frame at the end of the sample period in which it arrives
    # (link receiver note, section Sample clock, start and stop). The close is recorded
    # when frame_open falls, a register after the closing cycle, and the sample index
    # counts at one point of each period, so it may follow the stop command by up to two
    # periods. The frame's last sample must lie at the same distance from the close for
    # every stopped frame, so a word repeated or lost at the end shows as a change.
    stop_distances = []
    for sequence, (offset, periods, stopped, reset) in sorted(offsets.items()):
        if not stopped or test.get("netlist"):
            continue
        closes = [edge for edge in events["closes"] if edge >= offset + periods]
        stops = [edge for edge in events["stops"] if offset <= edge <= (closes[0] if closes else -1)]
        if not closes or not stops:
            failures.append(f"frame {sequence}: closed by a stop, but no stop command and close were recorded")
            continue
        if not 0 <= closes[0] - stops[-1] <= 2:
            failures.append(f"frame {sequence}: closed {closes[0] - stops[-1]} periods after its stop command")
        stop_distances.append(closes[0] - (offset + periods))
    if len(set(stop_distances)) > 1:
        failures.append(f"distance from the close to the last sample differs between stopped frames: {stop_distances}")
    elif stop_distances:
        notes.append(f"close {stop_distances[0]} sample periods after the last sample on all"
                     f" {len(stop_distances)} stopped frames")
    acquisitions = sum(1 for f in decoded if f.trailer["stopped"])
    if acquisitions != test["acquisitions"]:
        failures.append(f"{acquisitions} frames closed by a stop, expected {test['acquisitions']}")

    # AMOUNTS
    if exact < test["exact"]:
        failures.append(f"{exact} exact frames, expected at least {test['exact']}")
    low, high = test["gap_frames"] if isinstance(test["gap_frames"], tuple) else (test["gap_frames"],) * 2
    if not low <= gap_frames <= high:
        failures.append(f"{gap_frames} frames with filler, expected {low} to {high}")
    if cut and "cut" not in test["allow"]:
        failures.append(f"{cut} frames cut")

    # COUNTERS
    for slot in VOTERS:
        if counters.get(slot, 0):
            failures.append(f"{counters[slot]} voter disagreements counted in slot {slot}")
    expected = {LOCK_LOST + link: (0, 0) for link in range(4)}
    expected.update({FRAMING + link: (0, 0) for link in range(4)})
    expected.update({slot: (0, 0) for slot in DROPS})
    expected.update(test["counters"])
    for slot, (low, high) in expected.items():
        if counters.get(slot) is None or not low <= counters[slot] <= high:
            failures.append(f"counter {slot} is {counters.get(slot)}, expected {low} to {high}")
    if counters.get(FRAME_ACCEPT, 0) < len(decoded):
        failures.append(f"{counters.get(FRAME_ACCEPT)} frames accepted, {len(decoded)} received")
    if report["irq_status"] & 1:
        failures.append("the double-error interrupt is set")

    # RUN
    data, idle, training = report["mm_packets"]
    high = [report["lb_high_water"].get(link) for link in range(4)]
    for name in ("tb_errors", "mm_errors", "beyond_scene"):
        if report.get(name, 1):
            failures.append(f"{name} is {report.get(name)}")
    if report.get("mm_late_max", 3) > 2:
        failures.append(f"the mass memory got {report['mm_late_max']} data packets after dropping ready")
    if any(report.get("sram_protocol", [1, 1])):
        failures.append(f"SRAM protocol errors {report.get('sram_protocol')}")
    # LINK BUFFERS
    # The high-water mark is read over SPI from the link status words and must agree
    # with the largest level the testbench saw.
    register_high = [report["link_status"].get(2 + link, -1) >> 22 & 0x3FF for link in range(4)]
    if any(report["link_status"].get(2 + link) is None for link in range(4)):
        failures.append("the report has no link status words 2 to 5")
    for link in range(4):
        if not test.get("netlist") and report["lb_high_water"].get(link, 512) >= 511:
            failures.append(f"link buffer {link} reached {report['lb_high_water'].get(link)} words")
        if not test.get("netlist") and register_high[link] != report["lb_high_water"].get(link):
            failures.append(f"link buffer {link}: high-water mark {register_high[link]} in its status word,"
                            f" {report['lb_high_water'].get(link)} seen by the testbench")
        if test.get("netlist") and register_high[link] >= 511:
            failures.append(f"link buffer {link} reached {register_high[link]} words")
    if "high_water" in test:
        low, high_limit = test["high_water"]
        for link in stream.links_of(mask):
            if not low <= register_high[link] <= high_limit:
                failures.append(f"link buffer {link}: high-water mark {register_high[link]},"
                                f" expected {low} to {high_limit} for the hold")
        notes.append(f"link buffer high-water marks {register_high} words during the SRAM hold")
    holds = [entry for entry in events["holds"] if entry[0] == "hold"]
    if len(holds) != test.get("holds", 0):
        failures.append(f"{len(holds)} SRAM holds recorded, expected {test.get('holds', 0)}")

    # SRAM SLOTS
    # No write outside the fill may reach past the last word of a frame of the clamped
    # length, and with nothing dropped or cut the writes are exactly the frames' words.
    if not test.get("netlist"):
        slots = report.get("sram_slot", {})
        limit = max(stream.slot_offset(value - 1, len(stream.links_of(key)) - 1, len(stream.links_of(key)))
                    for key, value in lengths.items())
        if sorted(slots) != [0, 1, 2, 3]:
            failures.append(f"the report holds SRAM slots {sorted(slots)}, not 0 to 3")
        for slot, (writes, top) in sorted(slots.items()):
            if top > limit:
                failures.append(f"slot {slot}: a write at offset {top}, past the last word {limit} of a frame")
        # A frame cut by an ingest reset ends at its shortest link, and the words that the
        # longer links gave before the flush are written with it. The writer takes the
        # links in turn, so each is at most two words past the shortest.
        total = sum(writes for writes, top in slots.values())
        words = sum(len(stream.links_of(frame.mask)) * frame.periods for frame in decoded)
        severed = sum(1 for f in decoded if f.trailer["reset"])
        spare = sum(2 * (len(stream.links_of(f.mask)) - 1) for f in decoded if f.trailer["reset"])
        if not cut and not skipped and not any(f.missing for f in decoded) \
                and not words <= total <= words + spare:
            failures.append(f"{total} SRAM writes outside the fill, {words} words in the frames received"
                            f" and {severed} frames cut by a reset")
        if test.get("slot_end"):
            reached = [slot for slot, (writes, top) in slots.items() if top == limit]
            whole = sum(1 for frame in decoded if frame.periods == length)
            if not whole or len(reached) < whole:
                failures.append(f"{len(reached)} slots written up to offset {limit}, the clamp's last word,"
                                f" for {whole} whole frames")
            else:
                notes.append(f"slots {reached} written up to offset {limit}, the clamp's last word, and no further;"
                             f" slot writes {[slots[k][0] for k in sorted(slots)]}")

        # PLL B
        # sram_clk_out lags sram_clk by 202.5 degrees, 3,750 ps at 150 MHz.
        lag = report.get("sram_clk_lag_ps")
        if not isinstance(lag, list) or len(lag) != 2:
            failures.append("the report has no SRAM clock lag")
        elif not (SRAM_LAG_PS - 2 <= lag[0] <= lag[1] <= SRAM_LAG_PS + 2):
            failures.append(f"sram_clk_out lags sram_clk by {lag[0]} to {lag[1]} ps, not {SRAM_LAG_PS} ps")

    summary = (f"{test['name']}: {len(decoded)} frames decoded, {exact} exact, {gap_frames} with filler, "
               f"{cut} cut, {len(skipped)} never arrived, {drops} counted as dropped; packets {data} data, "
               f"{idle} idle, {training} training; link buffer high water {high}; "
               f"{report['sim_time_ns'] / 1000:.0f} us simulated")
    if test.get("rates"):
        first, last = report.get("mm_data_time", [-1, -1])
        if first < 0 or last <= first:
            failures.append("no span of data packets to measure the output rate on")
        else:
            span_ns = (last - first) / 1000 + 129 / 0.14
            stream_rate = data * packet.PAYLOAD_BITS / span_ns
            notes.append(f"stream rate {stream_rate:.3f} Gb/s over {data} data packets in {span_ns / 1000:.1f} us")
        gaps = [b - a for a, b in zip(opens, opens[1:])]
        if gaps and any(gap != test["length"] for gap in gaps[:-1]):
            failures.append(f"frames were not back to back: open intervals {gaps} periods")
        else:
            notes.append(f"input 5.12 Gb/s, frames back to back every {test['length']} periods")
        fifo_high = report["core_status"].get(4, 0) >> 11 & 0x7FF
        notes.append(f"link buffer high water {high} of 512 words, transmitter FIFO high water {fifo_high} of 1024")
    boundary_checks(test, out, scene, report, decoded, skipped, offsets, failures, notes)
    if test.get("words_written") or test.get("open_flushes"):
        try:
            found = read_first_opens(os.path.join(out, "events.txt"))
        except ValueError as error:
            failures.append(str(error))
        else:
            if test.get("words_written"):
                check_words_written(found["words"], decoded, failures, notes)
            if test.get("open_flushes"):
                check_open_flushes(test, found, failures, notes)
    if test.get("ring_links") or test.get("frame_starts") or test.get("clear_sweep"):
        timed = read_timed(os.path.join(out, "events.txt"))
        if test.get("ring_links"):
            check_ring_positions(timed, test["ring_links"], failures, notes)
            check_link_words(decoded, scene, opens, failures, notes)
        if test.get("frame_starts"):
            check_frame_starts(received_path, timed, scene, failures, notes)
        if test.get("clear_sweep"):
            check_clear_sweep(test, timed, failures, notes)
    if test.get("count_out"):
        check_count_out(out, counters, decoded, cut, opens, failures, notes)
    for note in notes:
        print("NOTE " + note)
    for failure in failures:
        print("FAIL " + failure)
    print(summary)
    print(("PASS " if not failures else "FAIL ") + test["name"])
    return not failures


# REFUSED FRAMES AND LINK ALIGNMENT
def read_domain_events(path):
    """Frame opens with their sample index and the SRAM resets and fill ends between
    them, in the order recorded."""
    sequence = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts and parts[0] == "open":
                sequence.append(("open", int(parts[2])))
            elif parts and parts[0] == "fill_end":
                sequence.append(("fill_end", int(parts[1])))
            elif parts[:2] == ["sram_rst", "1"]:
                sequence.append(("sram_down", None))
            elif parts[:2] == ["ingest_rst", "1"]:
                sequence.append(("ingest_down", None))
    return sequence


def link_offsets(frame, scene):
    """For each link of the frame, the sample indices at which all its whole chunks equal
    the scene, found for that link alone."""
    ranks = stream.links_of(frame.mask)
    found = {}
    for link in ranks:
        chunks = []
        for index, record in enumerate(frame.records):
            if ranks[index % len(ranks)] != link or record["missing"] or record["gap"]:
                continue
            first = (index // len(ranks)) * stream.CHUNK_PERIODS
            chunks.append((first, frame.links[link][first:first + record["periods"]]))
        if not chunks:
            continue
        first, rows = chunks[0]
        places = []
        for candidate in scene.find(link, rows[0]):
            offset = candidate - first
            if offset >= 0 and all(np.array_equal(scene.links[link][offset + f:offset + f + len(r)], r)
                                   for f, r in chunks):
                places.append(offset)
        found[link] = places
    return found


def foreign_period(frame, link, scene):
    """Where a link's samples leave the scene, placed by its first period."""
    rows = frame.links[link]
    places = scene.find(link, rows[0])
    if not places:
        return "has a first period found nowhere in the scene"
    own = scene.links[link][places[0]:places[0] + len(rows)]
    bad = np.nonzero((rows[:len(own)] != own).any(axis=1))[0]
    if not bad.size:
        return "has whole chunks that match the scene nowhere"
    period = int(bad[0])
    found = scene.find(link, rows[period])
    return (f"period {period} holds scene sample {found[:3]}, not sample {places[0] + period} that follows"
            f" its first period ({bad.size} periods differ)")


def boundary_checks(test, out, scene, report, decoded, skipped, offsets, failures, notes):
    counters = report["counter"]

    # Every frame period t of every link comes from one common sample index.
    for frame in decoded:
        found = link_offsets(frame, scene)
        if len(found) < 2:
            continue
        firsts = {link: places[0] for link, places in found.items() if len(places) == 1}
        if len(set(firsts.values())) > 1:
            common = max(set(firsts.values()), key=list(firsts.values()).count)
            apart = ", ".join(f"link {link} at sample {place} ({place - common:+d} periods)"
                              for link, place in sorted(firsts.items()) if place != common)
            failures.append(f"frame {frame.sequence}: links not from one sample index, {apart}, the others"
                            f" at sample {common}")
        for link, places in sorted(found.items()):
            if not places:
                failures.append(f"frame {frame.sequence}: link {link} {foreign_period(frame, link, scene)}")

    if not test.get("refused"):
        return

    # Opens in the order recorded, each marked by the reset that follows it before the
    # next open, if any.
    sequence = read_domain_events(os.path.join(out, "events.txt"))
    followed = {}
    for position, (kind, edge) in enumerate(sequence):
        if kind == "open":
            after = next((k for k, _ in sequence[position + 1:] if k in ("open", "sram_down", "ingest_down")), None)
            followed[edge] = after
    starts = {offset: (periods, stopped, reset) for offset, periods, stopped, reset in offsets.values()}

    def opened_at(offset):
        return next((edge for edge in followed if 0 <= edge - offset < 256), None)

    # Every frame number is read whole, or counted once in a drop counter. A frame cut by
    # an SRAM reset is counted as well, one cut by an ingest reset is not.
    flagged = sum(1 for offset, (periods, stopped, reset) in starts.items()
                  if reset and followed.get(opened_at(offset)) != "ingest_down")
    counted = counters.get(DROP_SLOT, 0) + counters.get(DROP_SRAM, 0)
    if counted != len(skipped) + flagged:
        failures.append(f"counters 0x05C and 0x05D hold {counters.get(DROP_SLOT)} and {counters.get(DROP_SRAM)},"
                        f" expected {len(skipped) + flagged} together: {len(skipped)} frame numbers never"
                        f" arrived {skipped} and {flagged} arrived cut by an SRAM reset")
    else:
        notes.append(f"{counted} frames counted as dropped, {len(skipped)} numbers missing and {flagged} cut")
    if report["irq_status"] >> 5 & 1:
        failures.append(f"IRQ_STATUS bit 5 (counter saturated) is set, status {report['irq_status']:#04x}")

    # Frames that open once the domain is up arrive whole. A reset of the SRAM domain
    # drops the listed frames, so the last two opens before each one are not checked, and
    # an ingest reset cuts the frame it finds open.
    epochs, up, refused = [], False, 0
    for kind, edge in sequence:
        if kind == "sram_down":
            if up:
                epochs[-1] = epochs[-1][:-2]
            up = False
        elif kind == "fill_end":
            up = True
            epochs.append([])
        elif kind == "open" and not up:
            refused += 1
        elif kind == "open" and followed[edge] != "ingest_down":
            epochs[-1].append(edge)
    missed, accepted = [], 0
    for edge in (edge for epoch in epochs for edge in epoch):
        match = [offset for offset in starts if 0 <= edge - offset < 256]
        if len(match) != 1 or starts[match[0]][2]:
            missed.append(edge)
        else:
            accepted += 1
    if not epochs:
        failures.append("no fill end was recorded")
    if not accepted:
        failures.append("no frame opened with the SRAM domain up arrived")
    if missed:
        failures.append(f"{len(missed)} frames opened with the SRAM domain up and did not arrive whole,"
                        f" opened at samples {missed[:8]}")
    notes.append(f"{refused} frame opens found the SRAM domain down, {accepted} opened with it up and arrived")


# CORE RESETS DURING A COUNT-OUT
def read_count_events(path):
    """Frame opens, fill ends, core reset rises and the drop events of counters 0x05D and
    0x05E, in the order recorded, and the lines of these kinds that are not understood."""
    sequence, problems = [], []
    fields = {"open": 4, "fill_end": 3, "drop_sram_reset": 2, "drop_core_reset": 2, "core_rst": 3}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts or parts[0] not in fields:
                continue
            if len(parts) != fields[parts[0]] or not all(part.isdigit() for part in parts[1:]):
                problems.append(f"line {number} of {path} is not understood: {line.strip()!r}")
            elif parts[0] != "core_rst":
                sequence.append(parts[0])
            elif parts[1] == "1":
                sequence.append("core_down")
    return sequence, problems


def check_count_out(out, counters, decoded, cut, opens, failures, notes):
    """Frames refused while the SRAM domain was down are all counted on 0x05D and the
    frame held at the first core reset on 0x05E, though both core resets land while
    frames are still to be counted out. A core reset that finds a message between the
    writer and the splitter may leave one frame uncounted or counted twice (host
    interface, Counters), so each core reset widens every comparison by one."""
    sequence, problems = read_count_events(os.path.join(out, "events.txt"))
    if problems:
        failures.extend(problems[:4])
        return
    if "open" not in sequence:
        failures.append("no frame open was recorded")
        return
    downs = [index for index, kind in enumerate(sequence) if kind == "core_down" and index > sequence.index("open")]
    fills = [index for index, kind in enumerate(sequence) if kind == "fill_end" and (not downs or index < downs[0])]
    if len(fills) != 1 or sequence.index("open") > fills[0]:
        failures.append(f"{len(fills)} fill ends recorded before the first core reset, the run needs the SRAM"
                        f" domain down from the first frame open to a single fill end")
        return
    fill = fills[0]
    resets = [index for index in downs if index > fill]
    if len(resets) < 2:
        failures.append(f"{len(resets)} core resets recorded after the fill end, the run needs two")
        return
    first, second = resets[0], resets[1]
    refused = sequence[:fill].count("open")
    held = sequence[fill:first].count("open")
    if held != 1:
        failures.append(f"{held} frames opened between the fill end and the first core reset, the run needs one")
        return

    # BOTH RESETS IN A COUNT-OUT
    counted = sequence[:first].count("drop_sram_reset")
    if not 0 < counted < refused:
        failures.append(f"the first core reset came after {counted} of the {refused} refused frames were counted,"
                        f" so it did not land in their count-out")
    else:
        notes.append(f"the first core reset came after {counted} of the {refused} refused frames were counted")
    waiting = refused + held - sum(sequence[:second].count(kind) for kind in ("drop_sram_reset", "drop_core_reset"))
    if waiting <= 0:
        failures.append(f"the second core reset found all {refused + held} refused and held frames counted, so it"
                        f" did not land in a count-out")
    else:
        notes.append(f"{waiting} of the {refused + held} refused and held frames were not yet counted at the second"
                     f" core reset")

    # RECORD AGAINST THE REGISTER BUS
    for slot, kind in ((DROP_SRAM, "drop_sram_reset"), (DROP_CORE, "drop_core_reset")):
        if counters.get(slot) != sequence.count(kind):
            failures.append(f"counter 0x{0x40 + slot:03X} reads {counters.get(slot)}, but {sequence.count(kind)}"
                            f" of its events were recorded")

    # FRAME ACCOUNTING
    windows = len(resets)
    starts = len(opens)
    sent = counters.get(FRAME_SENT, 0)
    drops = [counters.get(slot, 0) for slot in DROPS]
    last = max((frame.sequence for frame in decoded), default=-1)
    if last + 1 != starts:
        failures.append(f"{starts} frame opens recorded, but the last frame received is number {last}")
    if abs(sent + sum(drops) - starts) > windows:
        failures.append(f"{sent} frames sent and {sum(drops)} counted as dropped (0x05C to 0x05F read"
                        f" {', '.join(str(value) for value in drops)}), {sent + sum(drops)} in all for"
                        f" {starts} frame starts, more than {windows} apart")
    if abs(counters.get(DROP_SRAM, 0) - refused) > windows:
        failures.append(f"counter 0x05D (frames dropped, SRAM reset) reads {counters.get(DROP_SRAM)}, expected the"
                        f" {refused} frames refused while the SRAM domain was down")
    if abs(counters.get(DROP_CORE, 0) - held) > windows:
        failures.append(f"counter 0x05E (frames dropped, core reset) reads {counters.get(DROP_CORE)}, expected"
                        f" {held} for the frame that the writer held at the first core reset")
    notes.append(f"{starts} frame starts, {sent} sent, {len(decoded)} received whole and {cut} cut, drop counters"
                 f" 0x05C to 0x05F {drops}")


# LINK RESETS, STATUS CLEARS AND ZERO-PERIOD FRAMES

def read_timed(path):
    """Ring positions of the link resets, timed ingest resets and status clears, and the
    clears that met a count of a receiver in one ingest cycle."""
    timed = dict(ring=[], resets=[], clears=[], meets=[])
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "ring_reset":
                timed["ring"].append((int(parts[1]), int(parts[2]), parts[3] == "1"))
            elif parts[0] == "timed_reset":
                timed["resets"].append(dict(offset=int(parts[1]), edge=int(parts[2]), since=int(parts[3])))
            elif parts[0] == "timed_clear":
                timed["clears"].append((int(parts[1]), int(parts[2]), int(parts[3])))
            elif parts[0] == "clear_meets":
                timed["meets"].append((int(parts[1]), parts[2]))
    return timed


def check_ring_positions(timed, links, failures, notes):
    """Every link of the sweep was reset inside a frame at every position of both laps
    of its 16-entry ring."""
    for link in links:
        resets = [(position, framed) for number, position, framed in timed["ring"] if number == link]
        reached = {position for position, framed in resets if framed}
        missing = sorted(set(range(32)) - reached)
        if missing:
            failures.append(f"link {link}: no reset inside a frame at ring positions {missing}"
                            f" (entry + 16 * lap), {len(resets)} resets")
        else:
            notes.append(f"link {link}: {len(resets)} resets, {sum(f for p, f in resets)} inside a frame,"
                         f" every ring position of both laps reached")


def check_link_words(decoded, scene, opens, failures, notes):
    """Every period of every link holds its sample or a filler word, and filler lasts to
    the end of the frame. A frame is placed in the scene by a link period that holds
    data and the open event before it."""
    checked, damaged = 0, 0
    for frame in decoded:
        where = f"frame {frame.sequence}"
        offset = None
        for link in stream.links_of(frame.mask):
            rows = frame.links[link]
            data = np.nonzero(rows.any(axis=1))[0]
            if not data.size:
                continue
            first = int(data[0])
            for candidate in scene.find(link, rows[first]):
                if any(0 <= edge - (candidate - first) < 256 for edge in opens):
                    offset = candidate - first
                    break
            if offset is not None:
                break
        if offset is None:
            failures.append(f"{where}: no link period places the frame in the scene")
            continue
        for link in stream.links_of(frame.mask):
            rows = frame.links[link]
            want = scene.links[link][offset:offset + frame.periods]
            if len(want) != frame.periods:
                failures.append(f"{where}: lies past the end of the scene")
                break
            filler = None
            for period in range(frame.periods):
                if not rows[period].any():
                    filler = period if filler is None else filler
                    continue
                if filler is None and np.array_equal(rows[period], want[period]):
                    continue
                damaged += 1
                got_text = " ".join(f"{int(value):04x}" for value in rows[period])
                want_text = " ".join(f"{int(value):04x}" for value in want[period])
                if filler is None:
                    failures.append(f"{where}: link {link} period {period} holds {got_text} where the sample"
                                    f" was {want_text}, filler from period"
                                    f" {next((p for p in range(period + 1, frame.periods) if not rows[p].any()), '-')}")
                else:
                    failures.append(f"{where}: link {link} period {period} holds {got_text} after filler from"
                                    f" period {filler}")
                break
            checked += 1
    notes.append(f"{checked} frame links checked period by period, {damaged} with a word that is neither"
                 f" its sample nor filler")


def walk_frames(words):
    """Frames of a received lock segment found from their own headers, each with the
    data packet it begins and the frame_start bit of that packet's header."""
    headers, payload = [], []
    for number in range(len(words) // packet.PACKET_WORDS):
        header = packet.parse_packet_header(words[number * packet.PACKET_WORDS])
        if header["type"] == packet.DATA:
            headers.append(words[number * packet.PACKET_WORDS])
            payload.append(packet.payload_bits(words[number * packet.PACKET_WORDS + 1:
                                                     (number + 1) * packet.PACKET_WORDS]))
    bits = np.concatenate(payload) if payload else np.zeros(0, dtype=np.uint8)
    frames, position = [], 0
    while position < bits.size:
        start = position
        if bits.size - position < stream.HEADER_BITS + stream.TRAILER_BITS:
            raise ValueError(f"{bits.size - position} bits left at bit {position}, too few for a frame")
        header = stream.parse_frame_header(bitops.to_int(bits[position:position + stream.HEADER_BITS]))
        if header["sync"] != stream.FRAME_SYNC:
            raise ValueError(f"no frame header at bit {position} (sync {header['sync']:08x})")
        position += stream.HEADER_BITS
        for _ in range(header["chunks"]):
            fields = stream.parse_chunk_header(bitops.to_int(bits[position:position + stream.CHUNK_HEADER_BITS]))
            position += stream.CHUNK_HEADER_BITS + fields["length"]
        covered = position + 32
        trailer = stream.parse_trailer(bitops.to_int(bits[position:position + stream.TRAILER_BITS]))
        position += stream.TRAILER_BITS
        if position > bits.size:
            raise ValueError(f"frame at bit {start} runs past the end of the stream")
        packet_index = start // packet.PAYLOAD_BITS
        frames.append(dict(start=start, end=position, bits=bits, packet=packet_index, header_word=headers[packet_index],
                           frame_start=packet.parse_packet_header(headers[packet_index])["frame_start"],
                           sequence=header["sequence"], periods=header["periods"], chunks=header["chunks"],
                           trailer=trailer, crc_ok=crcmod.crc32(bits[start:covered]) == trailer["crc"]))
        position = -(-position // packet.PAYLOAD_BITS) * packet.PAYLOAD_BITS
    starts = {frame["packet"] for frame in frames}
    flagged = [index for index, word in enumerate(headers)
               if packet.parse_packet_header(word)["frame_start"] and index not in starts]
    return frames, flagged


def check_frame_starts(received_path, timed, scene, failures, notes):
    """Every frame begins a data packet whose header has frame_start set, and no other
    data packet has it. The frames are found by their own lengths, not by the bit."""
    zero, places = [], {}
    for number, words in enumerate(read_segments(received_path)):
        whole = len(words) // packet.PACKET_WORDS * packet.PACKET_WORDS
        try:
            frames, flagged = walk_frames(words[:whole])
        except ValueError as error:
            failures.append(f"lock {number}: the frames cannot be walked: {error}")
            continue
        for index in flagged:
            failures.append(f"lock {number}: data packet {index} has frame_start set, but no frame begins in it")
        for index, frame in enumerate(frames):
            if frame["periods"] == 0 and index > 0:
                before = frames[index - 1]
                try:
                    decoded = stream.decode_stream(before["bits"][before["start"]:-(-before["end"] // packet.PAYLOAD_BITS)
                                                                  * packet.PAYLOAD_BITS])
                    found = frame_offsets(decoded[0], scene)
                    if len(found) == 1:
                        places[frame["sequence"]] = found[0] + decoded[0].periods
                except stream.StreamError:
                    pass
            text = (f"frame {frame['sequence']} of {frame['periods']} periods and {frame['chunks']} chunks"
                    f" (trailer reset {frame['trailer']['reset']}, CRC {'right' if frame['crc_ok'] else 'wrong'})")
            if not frame["frame_start"]:
                failures.append(f"lock {number}: {text} begins data packet {frame['packet']}, whose header"
                                f" {frame['header_word']:010x} has frame_start 0")
            if frame["periods"] == 0:
                zero.append(frame["sequence"])
                if frame["chunks"] or not frame["trailer"]["reset"] or not frame["crc_ok"]:
                    failures.append(f"lock {number}: {text} is not a frame cut by a reset")
    if not zero:
        failures.append("no frame was cut to zero periods, so the sweep never reached the case")
        return
    # The cut frame's first period follows the frame before it in the scene, and its
    # reset is the first timed one after that period's sample time.
    for sequence in zero:
        if sequence not in places:
            notes.append(f"frame {sequence}: cut to zero periods")
            continue
        first = places[sequence]
        after = [reset for reset in timed["resets"] if reset["edge"] >= first]
        if after:
            distance = (after[0]["edge"] - first) * 50 + after[0]["since"] / 1000
            notes.append(f"frame {sequence}: cut to zero periods by an ingest reset whose 64th SCK edge fell"
                         f" {distance:.1f} ns after the sample time of its first period")


def check_clear_sweep(test, timed, failures, notes):
    """The sweep placed a link status clear in the ingest cycle of a count on every link."""
    kind = "error" if test["clear_sweep"] == 1 else "lost"
    name = "framing error" if kind == "error" else "lock loss"
    for link in stream.links_of(test["mask"]):
        met = sum(1 for number, what in timed["meets"] if number == link and what == kind)
        clears = sum(1 for number, words, offset in timed["clears"] if number == link)
        if not met:
            failures.append(f"link {link}: none of its {clears} timed clears met a {name} count in one ingest"
                            f" cycle, so the sweep never reached the case")
        else:
            notes.append(f"link {link}: {met} of its {clears} timed clears met a {name} count in one ingest cycle")


def read_recal_run(events_path, reads_path):
    """Starts of the recalibration sweep, each with its calibrations, relock edges, the
    ingest cycle that took its timed clear and its reads, in the order recorded."""
    starts, clear_pending = [], False
    with open(events_path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts or parts[0] not in ("recal_start", "recal_clear", "clear_cycle", "calibrated",
                                             "relock_edge"):
                continue
            try:
                if parts[0] == "recal_start":
                    starts.append(dict(number=int(parts[1]), mask=int(parts[2], 16), offset=int(parts[3]),
                                       calibrations=[], relocks=[], clear=None, aimed=None, reads={}))
                elif not starts:
                    continue
                elif parts[0] == "recal_clear":
                    starts[-1]["aimed"] = int(parts[2])
                    clear_pending = True
                elif parts[0] == "clear_cycle" and clear_pending:
                    starts[-1]["clear"] = int(parts[1])
                    clear_pending = False
                elif parts[0] == "calibrated":
                    starts[-1]["calibrations"].append((int(parts[1]), int(parts[2], 16)))
                elif parts[0] == "relock_edge":
                    starts[-1]["relocks"].append(int(parts[1]))
            except (IndexError, ValueError):
                raise ValueError(f"line {number} of {events_path} is not understood: {line.strip()!r}")
    label = None
    by_number = {start["number"]: start for start in starts}
    with open(reads_path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) == 2 and parts[0] == "mark" and parts[1].startswith("start_"):
                label = int(parts[1][len("start_"):])
            elif len(parts) == 5 and parts[0] == "read" and label in by_number:
                by_number[label]["reads"][int(parts[1], 16)] = (int(parts[2], 16), int(parts[3], 16))
            else:
                raise ValueError(f"line {number} of {reads_path} is not understood: {line.strip()!r}")
    return starts


def check_recal(test, out):
    """Every start of the sweep recalibrated, and the recalibration flag raised IRQ_STATUS
    bit 2 whatever the timed status clear met. A flag whose clear reached the link group in
    its own cycle or before must still be set."""
    failures, notes = [], []
    try:
        starts = read_recal_run(os.path.join(out, "events.txt"), os.path.join(out, "reads.txt"))
    except (OSError, ValueError) as error:
        print(f"FAIL {test['name']}: {error}")
        print(f"FAIL {test['name']}")
        return False
    if len(starts) != test["recal_sweep"]:
        failures.append(f"{len(starts)} starts recorded, the sweep has {test['recal_sweep']}")
    timing = {"before": 0, "same": 0, "after": 0}
    for start in starts:
        where = f"start {start['number']} (mask {start['mask']:#x}, offset {start['offset'] / 1000:+.1f} ns)"
        if len(start["calibrations"]) != 1 or start["calibrations"][0][1] != start["mask"]:
            failures.append(f"{where}: calibrations {start['calibrations']} (cycle, links), expected one of"
                            f" links {start['mask']:#x}")
            continue
        if start["clear"] is None:
            failures.append(f"{where}: no ingest cycle took the timed status clear")
            continue
        missing = [address for address in (IRQ_STATUS, LINK_STATUS) if address not in start["reads"]]
        if missing:
            failures.append(f"{where}: no read of {', '.join(f'{a:#05x}' for a in missing)}")
            continue
        bad = {address: status for address, (value, status) in start["reads"].items() if status & 0xFE != 0xA0}
        if bad:
            failures.append(f"{where}: reads with status {', '.join(f'{a:#05x} {s:02x}' for a, s in bad.items())}")
            continue
        calibrated = start["calibrations"][0][0]
        distance = start["clear"] - calibrated
        kind = "before" if distance < 0 else "same" if distance == 0 else "after"
        if not start["relocks"]:
            timing[kind] += 1
        cycles = f"{abs(distance)} ingest cycle" + ("s" if abs(distance) > 1 else "")
        met = (f"the status clear reached the link group {cycles} {kind} the recalibration"
               if distance else "the status clear reached the link group in the recalibration's ingest cycle")
        irq = start["reads"][IRQ_STATUS][0]
        status = start["reads"][LINK_STATUS][0]
        if not irq >> 2 & 1:
            failures.append(f"{where}: IRQ_STATUS reads {irq:#04x}, bit 2 (link latency flag) clear after a"
                            f" recalibration, and {met}")
        if distance <= 0 and not status >> 13 & 1:
            failures.append(f"{where}: link status 0x020 reads {status:08x}, recalibration flag (bit 13) clear,"
                            f" and {met}")
    relocked = [start["number"] for start in starts if start["relocks"]]
    if relocked:
        notes.append(f"starts {relocked} had a relock edge as well, which sets bit 2 alone, and are not counted"
                     f" below")
    notes.append(f"timed clears {timing['before']} before, {timing['same']} in and {timing['after']} after the"
                 f" recalibration's ingest cycle")
    if not timing["same"]:
        failures.append("no timed status clear reached the link group in the ingest cycle of a recalibration,"
                        " so the sweep never reached the case")
    for note in notes:
        print("NOTE " + note)
    for failure in failures:
        print("FAIL " + failure)
    print(f"{test['name']}: {len(starts)} starts, {len(failures)} failed checks")
    print(("PASS " if not failures else "FAIL ") + test["name"])
    return not failures
# INGEST RESETS AT A FIRST OPEN

def read_first_opens(path):
    """The words written for each frame, by chunk, and the timed resets, open event
    offers and flushes at the writer's event port. A line of these kinds that does not
    parse is an error."""
    found = dict(words={}, resets=[], offers=[], flushes=[], leads=[])
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if not parts or parts[0] not in ("frame_words", "first_open_reset", "open_offer", "ev_open", "first_open"):
                continue
            try:
                if parts[0] == "frame_words" and len(parts) >= 5:
                    chunks = {}
                    for item in parts[4:-1]:
                        chunk, prefix, total = (int(value) for value in item.split(":"))
                        chunks[chunk] = (prefix, total)
                    found["words"][int(parts[1])] = chunks
                elif parts[0] == "first_open_reset" and len(parts) == 4:
                    found["resets"].append((int(parts[1]), int(parts[3])))
                elif parts[0] == "open_offer" and len(parts) == 4:
                    found["offers"].append((int(parts[2]), int(parts[3])))
                elif parts[0] == "ev_open" and len(parts) == 4:
                    if parts[1] == "0":
                        found["flushes"].append((int(parts[2]), int(parts[3])))
                elif parts[0] == "first_open" and len(parts) == 4:
                    found["leads"].append((int(parts[1], 16), int(parts[2])))
                else:
                    raise ValueError
            except ValueError:
                raise ValueError(f"line {number} of {path} is not understood: {line.strip()!r}") from None
    return found


def check_words_written(written, decoded, failures, notes):
    """Every period that a frame claims was written into its slot for that frame: each
    chunk holds its m words from the chunk's first, written between the frame's
    SLOT_REQUEST and its FRAME_WRITTEN (data formats, section Frame in an SRAM slot)."""
    checked = 0
    for frame in decoded:
        where = f"frame {frame.sequence}"
        if frame.sequence not in written:
            failures.append(f"{where}: no FRAME_WRITTEN recorded at the writer")
            continue
        ranks = stream.links_of(frame.mask)
        short = []
        for chunk, record in enumerate(frame.records):
            if record["missing"]:
                continue
            block = chunk // len(ranks)
            periods = min(stream.CHUNK_PERIODS, frame.periods - block * stream.CHUNK_PERIODS)
            prefix = written[frame.sequence].get(chunk, (0, 0))[0]
            if prefix < periods:
                short.append((chunk, ranks[chunk % len(ranks)], prefix, periods))
        if short:
            chunk, link, prefix, periods = short[0]
            failures.append(f"{where}: claims {frame.periods} periods on mask {frame.mask:04b}, more than its links"
                            f" wrote for it; chunk {chunk} (link {link}) has {prefix} of its {periods} words written"
                            f" since the frame's SLOT_REQUEST, and {len(short)} of {len(frame.records)} chunks are short")
        checked += 1
    notes.append(f"{checked} frames checked against the words their links wrote into the slot")


def check_open_flushes(test, found, failures, notes):
    """The timed resets reached the writer's event port at every distance from the open
    event's offer that the run asks for, counted in sram_clk cycles from the offer to the
    first cycle in which ev_open is seen low."""
    distances = []
    for offset, placed in found["resets"]:
        flush = next(((cycle, time) for cycle, time in found["flushes"] if time > placed), None)
        if flush is None or flush[1] - placed > 10_000_000:
            failures.append(f"the ingest reset timed {offset / 1000:+.0f} ns from the first open flushed no event"
                            f" queue within 10 us")
            continue
        offers = [cycle for cycle, time in found["offers"] if placed < time <= flush[1]]
        distances.append(flush[0] - offers[-1] if offers else None)
    counts = {distance: distances.count(distance) for distance in set(distances)}
    text = ", ".join(f"{counts[d]} at {d}" for d in sorted(d for d in counts if d is not None))
    notes.append(f"{len(distances)} timed ingest resets: {counts.get(None, 0)} flushed before the open event was"
                 f" offered to the writer, and by cycles from the offer to the flush {text or 'none'}")
    missing = [distance for distance in test["open_flushes"] if distance not in counts]
    if missing:
        failures.append(f"no timed ingest reset flushed the event queue {', '.join(map(str, missing))} sram_clk"
                        f" cycles after the open event was offered, so the sweep missed the case")
    leads = sorted({lead for mask, lead in found["leads"]})
    notes.append(f"first frame opened {', '.join(f'{lead / 1e6:.3f}' for lead in leads)} us after the sample clock"
                 f" restarted")


# POWER-UP STATES
def compare(paths):
    """The output traces of runs from different power-up states must be equal."""
    traces = []
    for path in paths:
        if not os.path.exists(path):
            print(f"FAIL compare: {path} is missing")
            return False
        with open(path) as handle:
            traces.append(handle.read().splitlines())
    if not traces[0]:
        print(f"FAIL compare: {paths[0]} is empty")
        return False
    ok = True
    for path, trace in zip(paths[1:], traces[1:]):
        if len(trace) != len(traces[0]):
            print(f"FAIL compare: {path} has {len(trace)} edges, {paths[0]} has {len(traces[0])}")
            ok = False
        for edge, (first, other) in enumerate(zip(traces[0], trace)):
            if first != other:
                print(f"FAIL compare: {path} differs at ref_clk edge {edge} after the power-up reset:")
                print(f"  {first}\n  {other}")
                ok = False
                break
    print(f"compare: {len(paths)} runs, {len(traces[0])} ref_clk edges each")
    print("PASS compare" if ok else "FAIL compare")
    return ok


# POWER-UP RUNS
# Each state is a Verilator start: every variable without an initial value begins at
# zero (rand reset 0) or at the seed's random value (rand reset 2).
POWER_STATES = [("zero", 0, 1), ("random1", 2, 1), ("random2", 2, 2), ("random45", 2, 45)]

IRQ_STATUS, LOG_STATUS, LOG_BASE, TX_FIFO_ERRORS = 0x008, 0x00B, 0x100, 0x013
COUNTER_BASE, COUNTERS = 0x040, 41
LINK_VOTERS, TX_VOTERS = 0x052, 0x059
LOG_READS = 3
POWER_DIFFERENCES = 6     # differing reads listed per state
SRAM_CLASS = (1, 2)


def power_reads(label, addresses=None):
    if addresses is None:
        addresses = ([LOG_STATUS] + [LOG_BASE + entry for entry in range(LOG_READS)]
                     + [IRQ_STATUS, TX_FIFO_ERRORS] + [COUNTER_BASE + slot for slot in range(COUNTERS)])
    return [f"mark {label}"] + [f"read {address:03x}" for address in addresses]


def read_power_run(path):
    """The reads of one run as (label, address, value, status, doubles placed before it),
    and the channel and word of every double error placed."""
    reads, doubles, label = [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) == 2 and parts[0] == "mark":
                label = parts[1]
            elif len(parts) == 5 and parts[0] == "read":
                reads.append((label, int(parts[1], 16), int(parts[2], 16), int(parts[3], 16), len(doubles)))
            elif len(parts) == 4 and parts[0] == "double":
                doubles.append((int(parts[1]), int(parts[2], 16)))
            else:
                raise ValueError(f"line {number} of {path} is not understood: {line.strip()!r}")
    return reads, doubles


def power_expected(test, address, doubles):
    """Value and mask of a read in a run without upsets, after the double errors placed so
    far, or None where the register map leaves the value to the run."""
    entries = [SRAM_CLASS[channel] << 28 | 1 << 23 | word for channel, word in doubles]
    if address == LOG_STATUS:
        return len(entries), 0x101FF
    if LOG_BASE <= address < LOG_BASE + 256:
        index = address - LOG_BASE
        return (entries[index] if index < len(entries) else 0), 0xFFFFFFFF
    if address == TX_FIFO_ERRORS:
        return 0, 0xFFFFFFFF
    if address == IRQ_STATUS:
        # double error, counter saturated and log full
        return (1 if entries else 0), 0x61
    slot = address - COUNTER_BASE
    if 0 <= slot < len(RAM_CLASSES) * 2:
        return sum(1 for channel, word in doubles if slot == 2 * SRAM_CLASS[channel] + 1), 0xFFFFFFFF
    if slot in VOTERS or slot in DROPS or LOCK_LOST <= slot < LOCK_LOST + 4:
        return 0, 0xFFFFFFFF
    if FRAMING <= slot < FRAMING + 4:
        return test.get("framing", {}).get(slot - FRAMING, 0), 0xFFFFFFFF
    return None


def power_stimulus_reads(path):
    with open(path) as handle:
        return sum(1 for line in handle if line.startswith("read "))


def check_power(test, out):
    """Every state's reads against a run without upsets, and the reads and output traces
    of the random states against the all-zero state."""
    failures, notes, runs, traces = [], [], {}, {}
    for name, _, _ in POWER_STATES:
        where = os.path.join(out, name)
        log_path = os.path.join(where, "sim.log")
        if not os.path.exists(log_path):
            failures.append(f"{name}: {log_path} is missing")
            continue
        with open(log_path) as handle:
            if f"DONE {test['name']}" not in handle.read().splitlines():
                failures.append(f"{name}: the simulation did not print DONE {test['name']}")
                continue
        try:
            reads, doubles = read_power_run(os.path.join(where, "reads.txt"))
            wanted = power_stimulus_reads(os.path.join(where, "stimulus.txt"))
            with open(os.path.join(where, "outputs.txt")) as handle:
                traces[name] = handle.read().splitlines()
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")
            continue
        runs[name] = (reads, doubles)
        if len(reads) != wanted:
            failures.append(f"{name}: {len(reads)} reads recorded, the stimulus has {wanted}")
        if len(doubles) != test.get("doubles", 0):
            failures.append(f"{name}: {len(doubles)} double errors placed, expected {test.get('doubles', 0)}")
        if not traces[name]:
            failures.append(f"{name}: the output trace is empty")
        for label, address, value, status, placed in reads:
            where_read = f"{name}, {label}: {address:03x}"
            if status & 0xFE != 0xA0:
                failures.append(f"{where_read} read with status {status:02x}")
            expected = power_expected(test, address, doubles[:placed])
            if expected is not None and value & expected[1] != expected[0]:
                under = f" under mask {expected[1]:08x}" if expected[1] != 0xFFFFFFFF else ""
                failures.append(f"{where_read} reads {value:08x}, expected {expected[0]:08x}{under}")

    # AGAINST THE ALL-ZERO STATE
    reference = POWER_STATES[0][0]
    if reference in runs:
        base_reads, base_doubles = runs[reference]
        for name, (reads, doubles) in runs.items():
            if name == reference:
                continue
            if doubles != base_doubles:
                failures.append(f"{name}: double errors placed at {doubles}, from the all-zero state at"
                                f" {base_doubles}")
            differing = [(a, b) for a, b in zip(base_reads, reads) if a[:4] != b[:4]]
            for first, other in differing[:POWER_DIFFERENCES]:
                failures.append(f"{name}, {other[0]}: {other[1]:03x} reads {other[2]:08x} status {other[3]:02x},"
                                f" from the all-zero state {first[2]:08x} status {first[3]:02x}")
            if len(differing) > POWER_DIFFERENCES:
                failures.append(f"{name}: {len(differing) - POWER_DIFFERENCES} more reads differ from the all-zero"
                                f" state")
    if reference in traces:
        for name, trace in traces.items():
            if name == reference:
                continue
            base = traces[reference]
            edge = next((index for index, (a, b) in enumerate(zip(base, trace)) if a != b), None)
            if edge is not None:
                failures.append(f"{name}: outputs differ from the all-zero state at ref_clk edge {edge} after"
                                f" the power-up reset: {trace[edge]} against {base[edge]}")
            elif len(trace) != len(base):
                failures.append(f"{name}: {len(trace)} ref_clk edges traced, {len(base)} from the all-zero state")
        notes.append(f"{len(traces)} power-up states compared over {len(traces[reference])} ref_clk edges")

    for note in notes:
        print("NOTE " + note)
    for failure in failures:
        print("FAIL " + failure)
    print(f"{test['name']}: {len(runs)} of {len(POWER_STATES)} power-up states ran,"
          f" {len(failures)} failed checks")
    print(("PASS " if not failures else "FAIL ") + test["name"])
    return not failures


# NEGATIVE CHECKS
# Each case damages a copy of a passing run's files in one way, and the check must
# fail on every one of them.
def negative(test, out, full):
    import shutil
    cases = {}

    def lines_of(path):
        with open(path) as handle:
            return handle.read().splitlines()

    received = lines_of(os.path.join(out, "received.txt"))
    data_headers, position = [], 0
    while position + packet.PACKET_WORDS <= len(received):
        if received[position].startswith("#"):
            position += 1
            continue
        if packet.parse_packet_header(int(received[position], 16))["type"] == packet.DATA:
            data_headers.append(position)
        position += packet.PACKET_WORDS
    if len(data_headers) < 3:
        print(f"FAIL negative: {out} holds too few data packets to damage")
        return False

    flipped = list(received)
    word = data_headers[1] + 40
    flipped[word] = f"{int(flipped[word], 16) ^ (1 << 17):010x}"
    cases["payload bit flipped"] = {"received.txt": flipped}

    cases["data packet removed"] = {"received.txt": received[:data_headers[2]] + received[data_headers[2] + 129:]}

    events = lines_of(os.path.join(out, "events.txt"))
    moved = [line for line in events]
    for index, line in enumerate(moved):
        parts = line.split()
        if parts and parts[0] == "open" and parts[1] == "1":
            parts[2] = str(int(parts[2]) + 1)
            moved[index] = " ".join(parts)
    cases["frame open one period late"] = {"events.txt": moved}

    report = lines_of(os.path.join(out, "report.txt"))
    cases["report missing"] = {"report.txt": None}
    cases["voter disagreement counted"] = {"report.txt": [line if line != "counter 18 0" else "counter 18 1"
                                                          for line in report]}
    cases["report cut short"] = {"report.txt": report[:5]}

    def changed(lines, start, change):
        """The lines with the first one that begins with `start` changed."""
        out, done = [], False
        for line in lines:
            if not done and line.startswith(start):
                line, done = change(line.split()), True
            out.append(line)
        return out if done else None

    def numbers(*values):
        return " ".join(str(value) for value in values)

    damaged = {
        "extra SRAM write": ("report.txt", "sram_slot 0 ",
                             lambda p: numbers(p[0], p[1], int(p[2]) + 1, p[3])),
        "SRAM write past the frame": ("report.txt", "sram_slot 0 ",
                                      lambda p: numbers(p[0], p[1], p[2], (1 << 19) - 1)),
        "SRAM clock at 225 degrees": ("report.txt", "sram_clk_lag_ps ", lambda p: "sram_clk_lag_ps 4167 4167"),
        "high-water register differs": ("report.txt", "link_status 2 ",
                                        lambda p: numbers(p[0], p[1], int(p[2]) + (1 << 22))),
        "stop recorded three periods early": ("events.txt", "stop ", lambda p: numbers(p[0], int(p[1]) - 3, *p[2:])),
        "one more frame counted as sent": ("report.txt", f"counter {FRAME_SENT} ",
                                           lambda p: numbers(p[0], p[1], int(p[2]) + 1)),
    }
    # The write count is exact only where no frame was lost.
    if test["allow"] & {"drop", "cut", "missing", "reset"}:
        del damaged["extra SRAM write"]
    for name, (file, start, change) in damaged.items():
        lines = changed(report if file == "report.txt" else events, start, change)
        if lines is None:
            print(f"FAIL negative: {file} of {out} has no line to damage for '{name}'")
            return False
        cases[name] = {file: lines}

    # The ingest reset recorded one frame earlier, so the frame it cut is no longer
    # excused from abutting the next one.
    if test["name"] == "resets_a":
        reset = next((i for i, line in enumerate(events) if line.startswith("ingest_rst 1 ")
                      and i > next(j for j, e in enumerate(events) if e.startswith("open "))), None)
        opens_before = [i for i, line in enumerate(events[:reset or 0]) if line.startswith("open ")]
        if reset is None or len(opens_before) < 2:
            print(f"FAIL negative: {out} holds no ingest reset after two frame opens")
            return False
        moved = events[:opens_before[-1]] + [events[reset]] + events[opens_before[-1]:reset] + events[reset + 1:]
        cases["ingest reset recorded a frame early"] = {"events.txt": moved}

    ok = True
    cases = {"unchanged (must pass)": {}, **cases}
    for name, changes in cases.items():
        where = os.path.join(out, "negative", name.replace(" ", "_"))
        shutil.rmtree(where, ignore_errors=True)
        os.makedirs(where)
        for file in ("received.txt", "events.txt", "report.txt"):
            if file in changes:
                if changes[file] is not None:
                    with open(os.path.join(where, file), "w") as handle:
                        handle.write("\n".join(changes[file]) + "\n")
            else:
                shutil.copy(os.path.join(out, file), where)
        with open(os.path.join(where, "check.log"), "w") as log:
            saved = sys.stdout
            sys.stdout = log
            try:
                passed = check(test, where, full)
            except Exception as error:  # a crash of the check is a failure too
                print(f"FAIL check crashed: {error!r}")
                passed = False
            finally:
                sys.stdout = saved
        with open(os.path.join(where, "check.log")) as log:
            reason = next((line.strip() for line in log if line.startswith("FAIL ")), "")
        if not changes:
            print(("passes     " if passed else "FAILS      ") + name)
            ok = ok and passed
        else:
            print(("caught     " if not passed else "NOT CAUGHT ") + f"{name}: {reason}")
            ok = ok and not passed
    print("PASS negative" if ok else "FAIL negative")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["prepare", "check", "negative", "compare", "list", "states"])
    parser.add_argument("test", nargs="?")
    parser.add_argument("out", nargs="*")
    parser.add_argument("--full", action="store_true", help="full-length frames")
    parser.add_argument("--long-fill", action="store_true", help="list the runs of the long fill build")
    parser.add_argument("--fill-timeout-ns", type=int, default=2_000_000)
    args = parser.parse_args()
    tests = test_table(args.full)
    if args.command == "compare":
        return 0 if compare([args.test] + args.out) else 1
    if args.command == "list" and args.long_fill:
        print(" ".join(name for name, test in tests.items() if test.get("fill") == "long"))
        return 0
    if args.command == "list":
        print(" ".join(name for name, test in tests.items()
                       if (test.get("power") or test.get("recal_sweep") or not test.get("trace_only"))
                       and not test.get("netlist")))
        return 0
    if args.command == "states":
        print(" ".join(f"{name}:{reset}:{seed}" for name, reset, seed in POWER_STATES))
        return 0
    if args.command == "check" and tests.get(args.test, {}).get("power"):
        return 0 if args.out and check_power(tests[args.test], args.out[0]) else 1
    if args.command == "check" and tests.get(args.test, {}).get("recal_sweep"):
        return 0 if args.out and check_recal(tests[args.test], args.out[0]) else 1
    if args.test not in tests:
        print(f"unknown test {args.test}, one of {' '.join(tests)}")
        return 2
    out = args.out[0] if args.out else None
    if out is None:
        print("no output folder")
        return 2
    if args.command == "prepare":
        prepare(tests[args.test], out, args.full, args.fill_timeout_ns)
        return 0
    if args.command == "negative":
        return 0 if negative(tests[args.test], out, args.full) else 1
    return 0 if check(tests[args.test], out, args.full) else 1


if __name__ == "__main__":
    sys.exit(main())
