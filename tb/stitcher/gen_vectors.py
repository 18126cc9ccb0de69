#!/usr/bin/env python3
"""Write the stitcher testbench's frame vectors and expected output words."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from pcu_model import crc, scenes, stream  # noqa: E402
from pcu_model.bits import from_int, to_words  # noqa: E402

POLY = 0x04C11DB7
PACKET_BITS = 5120


# INDEPENDENT REFERENCE
# The frame stream and its CRC assembled directly from the data formats document,
# kept apart from the model so that the two can be compared.

def reference_crc(bits):
    value = 0
    for bit in bits:
        feedback = (value >> 31) ^ int(bit)
        value = (value << 1) & 0xFFFFFFFF
        if feedback:
            value ^= POLY
    return value


def reference_stream(frame, stitch):
    bits = []

    def put(value, width):
        bits.extend((value >> (width - 1 - i)) & 1 for i in range(width))

    put(0x1ACFFC1D, 32)
    put(frame["sequence"], 32)
    put(stitch.header >> 44 & 0xFFFFF, 20)
    put(frame["mask"], 4)
    put(len(stitch.records), 11)
    put(0, 2)
    put(0, 27)
    for record in stitch.records:
        put(record.header, 32)
        bits.extend(int(b) for b in record.payload)
    flags = [frame["slot_ecc"], any(r.fields["gap"] for r in stitch.records), frame["stopped"],
             frame["reset"], frame["latency"], any(r.fields["ecc"] for r in stitch.records)]
    for flag in flags:
        put(int(bool(flag)), 1)
    put(0, 26)
    put(reference_crc(bits), 32)
    bits.extend([0] * (-len(bits) % PACKET_BITS))
    return bits


# SCENARIOS

def frame_spec(rng, sequence, **fixed):
    mask = fixed.get("mask", int(rng.integers(1, 16)))
    links = bin(mask).count("1")
    limit = fixed.get("max_periods", 1300)
    periods = fixed.get("periods", int(rng.integers(1, limit + 1)))
    chunks = stream.chunk_count(periods, links)
    kind = fixed.get("kind", str(rng.choice(["terrain", "cloud", "dark", "saturated", "random"])))
    flags = {}
    for index in range(chunks):
        draw = rng.random()
        if fixed.get("missing", True) and draw < 0.08:
            flags[index] = {"missing": True}
        elif draw < 0.16:
            flags[index] = {"gap": bool(rng.random() < 0.5), "ecc": bool(rng.random() < 0.5)}
    if "flags" in fixed:
        flags = fixed["flags"]
    return {
        "sequence": sequence, "mask": mask, "periods": periods, "kind": kind, "flags": flags,
        "stopped": fixed.get("stopped", bool(rng.random() < 0.2)),
        "reset": fixed.get("reset", bool(rng.random() < 0.2)),
        "latency": fixed.get("latency", bool(rng.random() < 0.2)),
        "slot_ecc": False, "inject": fixed.get("inject", []),
    }


def scenario(name, rng):
    if name == "dr8_one_chunk":
        return [frame_spec(rng, 0, mask=0b0001, periods=512, kind="terrain", missing=False, flags={},
                           stopped=False, reset=False, latency=False),
                frame_spec(rng, 1, mask=0b1000, periods=300, kind="cloud", missing=False, flags={},
                           stopped=True, reset=False, latency=False)]
    if name == "dr8_short_last":
        return [frame_spec(rng, 0, mask=0b0101, periods=2 * 512 + 37, kind="terrain", missing=False,
                           flags={}, stopped=False, reset=False, latency=False),
                frame_spec(rng, 1, mask=0b1111, periods=512 + 1, kind="dark", missing=False, flags={},
                           stopped=True, reset=False, latency=True)]
    if name == "dr8_all_raw":
        return [frame_spec(rng, 0, mask=0b1111, periods=512, kind="random", missing=False, flags={},
                           stopped=False, reset=False, latency=False),
                frame_spec(rng, 1, mask=0b0110, periods=700, kind="random", missing=False, flags={},
                           stopped=False, reset=False, latency=False)]
    if name == "double_error":
        # Two flips in a payload word, one flip in another word, and two flips that land in
        # the padding of a last word, where the stitcher must clear them.
        return [frame_spec(rng, 0, mask=0b0011, periods=1024, kind="terrain", missing=False, flags={},
                           inject=[(1, 3, (40, 7)), (2, 10, (5,))]),
                frame_spec(rng, 1, mask=0b0001, periods=512, kind="dark", missing=False, flags={},
                           inject=[(0, "last", "pad")]),
                frame_spec(rng, 2, mask=0b0100, periods=512, kind="cloud", missing=False, flags={})]
    if name == "burst":
        # Short coded chunks on four links, so all six engines finish inside one wait.
        return [frame_spec(rng, sequence, mask=0b1111, periods=3072, kind="dark", missing=False, flags={})
                for sequence in range(2)]
    if name == "queue_rate":
        # 32 missing chunks, each popped in one cycle, so the order queue must deliver one
        # entry a cycle, then a frame of real chunks.
        return [frame_spec(rng, 0, mask=0b1111, periods=4096, kind="dark",
                           flags={index: {"missing": True} for index in range(32)}),
                frame_spec(rng, 1, mask=0b0011, periods=700, kind="terrain", missing=False, flags={})]
    if name in ("random", "reset", "flush", "upset"):
        count = {"random": 14, "reset": 8, "flush": 8, "upset": 6}[name]
        return [frame_spec(rng, sequence) for sequence in range(count)]
    raise SystemExit(f"unknown scenario {name}")


# OUTPUT

def build(frame):
    links = scenes.make_scene(frame["kind"], frame["mask"], frame["periods"], seed=frame["sequence"] + 7)
    chunk_flags = {k: v for k, v in frame["flags"].items()}
    doubles = [i for i in frame["inject"] if len(i[2]) == 2 or i[2] == "pad"]
    frame["slot_ecc"] = bool(doubles)
    return stream.build_frame(links, frame["mask"], frame["periods"], sequence=frame["sequence"],
                              chunk_flags=chunk_flags, slot_ecc=frame["slot_ecc"], stopped=frame["stopped"],
                              reset=frame["reset"], latency=frame["latency"])


def write(name, out, seed):
    rng = np.random.default_rng(seed)
    frames = scenario(name, rng)
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    expect = []
    for frame in frames:
        stitch = build(frame)
        bits = stitch.bits.copy()
        if list(bits) != reference_stream(frame, stitch):
            raise SystemExit(f"{name}: model stream of frame {frame['sequence']} differs from the reference")

        # The stitcher's segment order: four header words, each record's header and payload,
        # then the trailer's upper half, each 32-bit piece appended as its own segment.
        combined = 0
        pieces = [stitch.header >> (96 - 32 * i) & 0xFFFFFFFF for i in range(4)]
        for piece in pieces:
            combined = crc.combine(combined, crc.crc32(from_int(piece, 32)), 32)
        for record in stitch.records:
            combined = crc.combine(combined, crc.crc32(from_int(record.header, 32)), 32)
            combined = crc.combine(combined, record.crc, record.payload.size)
        combined = crc.combine(combined, crc.crc32(from_int(stitch.trailer >> 32, 32)), 32)
        if combined != stitch.crc or stitch.crc != reference_crc(bits[:stitch.length - 32]):
            raise SystemExit(f"{name}: segment CRC of frame {frame['sequence']} differs from the direct CRC")

        ranks = stream.links_of(frame["mask"])
        chunks = len(stitch.records)
        lines.append(f"frame {frame['sequence']} {frame['periods']} {frame['mask']} {chunks} 0 "
                     f"{int(frame['stopped'])} {int(frame['reset'])} {int(frame['latency'])}")
        position = 128
        for record in stitch.records:
            words = to_words(record.payload, 64) if record.payload.size else []
            missing = record.fields["missing"]
            lines.append(f"chunk {record.index} {missing} {record.link} {record.periods - 1} "
                         f"{record.header:08x} {record.crc:08x} {len(words)}")
            corrupt = {}
            for chunk, word, flips in frame["inject"]:
                if chunk != record.index:
                    continue
                if word == "last":
                    word = len(words) - 1
                    pad = 64 * len(words) - record.payload.size
                    if pad < 2:
                        raise SystemExit(f"{name}: chunk {chunk} has no padding to corrupt")
                    flips = (0, pad - 1)
                corrupt[word] = flips
                for bit in flips:
                    stream_bit = position + 32 + 64 * word + (63 - bit)
                    if len(flips) == 2 and 64 * word + (63 - bit) < record.payload.size:
                        bits[stream_bit] ^= 1
            for word_index, word in enumerate(words):
                flips = corrupt.get(word_index, ())
                flip_text = " ".join(str(b) for b in flips)
                lines.append(f"word {word:016x} {len(flips)} {flip_text}".rstrip())
            position += 32 + record.payload.size
        lines.append("end")

        trailer_at = stitch.length - 64
        expect.append(f"frame {frame['sequence']} {bits.size // 64} {stitch.crc:08x} {trailer_at}")
        expect.extend(f"{w:016x}" for w in to_words(bits, 64))

    (out / "input.txt").write_text("\n".join(lines) + "\n")
    (out / "expect.txt").write_text("\n".join(expect) + "\n")
    print(f"{name}: {len(frames)} frames, {sum(1 for l in expect if not l.startswith('frame'))} words")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    write(args.scenario, args.out, args.seed)


if __name__ == "__main__":
    main()
