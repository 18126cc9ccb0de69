from dataclasses import dataclass, field

import numpy as np

from . import crc as crcmod
from .bits import BitError, BitReader, BitWriter, as_bits, from_int, to_words
from .coder import CHUNK_PERIODS, LANES, CoderError, decode_chunk, encode_chunks, samples_from_words

FRAME_SYNC = 0x1ACFFC1D
HEADER_BITS = 128
CHUNK_HEADER_BITS = 32
TRAILER_BITS = 64
PACKET_BITS = 5120
SLOT_WORDS = 524288
MAX_CHUNKS = 1024
BITWISE_CRC_LIMIT = 1 << 18    # covered bits up to which the bitwise CRC is run as well
ENCODE_BATCH = 256             # chunks coded per call, to bound memory


class StreamError(ValueError):
    pass


# SLOT LAYOUT

def links_of(mask):
    return [link for link in range(4) if mask >> link & 1]


def max_periods(links):
    if not 1 <= links <= 4:
        raise ValueError(f"{links} links in a frame")
    return CHUNK_PERIODS * (MAX_CHUNKS // links)


MIN_PERIODS = 512


def clamp_periods(requested, links):
    """Frame length as the register file clamps it for n links."""
    return min(max(requested, MIN_PERIODS), max_periods(links))


def slot_offset(period, rank, links):
    return CHUNK_PERIODS * (links * (period // CHUNK_PERIODS) + rank) + period % CHUNK_PERIODS


def chunk_count(periods, links):
    return links * -(-periods // CHUNK_PERIODS)


def chunk_periods(chunk, periods, links):
    return min(CHUNK_PERIODS, periods - CHUNK_PERIODS * (chunk // links))


# HEADERS

def frame_header(sequence, periods, mask, chunks, frame_class=0):
    fields = [(sequence, 32, "sequence"), (periods, 20, "periods"), (mask, 4, "mask"),
              (chunks, 11, "chunks"), (frame_class, 2, "class")]
    for value, width, name in fields:
        if not 0 <= value < 1 << width:
            raise ValueError(f"frame header {name} {value} does not fit in {width} bits")
    return FRAME_SYNC << 96 | sequence << 64 | periods << 44 | mask << 40 | chunks << 29 | frame_class << 27


def parse_frame_header(value):
    return {
        "sync": value >> 96,
        "sequence": value >> 64 & 0xFFFFFFFF,
        "periods": value >> 44 & 0xFFFFF,
        "mask": value >> 40 & 0xF,
        "chunks": value >> 29 & 0x7FF,
        "class": value >> 27 & 0x3,
        "reserved": value & ((1 << 27) - 1),
    }


def chunk_header(raw, ecc, gap, link, missing, periods, length):
    if not 1 <= periods <= CHUNK_PERIODS or not 0 <= length <= 64 * CHUNK_PERIODS or not 0 <= link < 4:
        raise ValueError("chunk header field out of range")
    return (int(raw) << 31 | int(ecc) << 30 | int(gap) << 29 | link << 27 | int(missing) << 26
            | (periods - 1) << 16 | length)


def parse_chunk_header(value):
    return {
        "raw": value >> 31 & 1,
        "ecc": value >> 30 & 1,
        "gap": value >> 29 & 1,
        "link": value >> 27 & 3,
        "missing": value >> 26 & 1,
        "reserved": value >> 25 & 1,
        "periods": (value >> 16 & 0x1FF) + 1,
        "length": value & 0xFFFF,
    }


CHUNK_FLAGS = {"ecc", "gap", "missing"}
TRAILER_FLAGS = ["slot_ecc", "gap", "stopped", "reset", "latency", "ecc"]


def trailer_upper(flags):
    return sum(int(bool(flags.get(name, 0))) << (31 - i) for i, name in enumerate(TRAILER_FLAGS))


def parse_trailer(value):
    out = {name: value >> (63 - i) & 1 for i, name in enumerate(TRAILER_FLAGS)}
    out["reserved"] = value >> 32 & ((1 << 26) - 1)
    out["crc"] = value & 0xFFFFFFFF
    return out


# FRAME BUILD

@dataclass
class ChunkRecord:
    index: int
    link: int
    block: int
    periods: int
    header: int
    payload: np.ndarray
    crc: int

    @property
    def fields(self):
        return parse_chunk_header(self.header)


@dataclass
class FrameStream:
    bits: np.ndarray          # header, records, trailer and padding
    length: int               # bits before the padding
    header: int
    trailer: int
    crc: int
    records: list = field(default_factory=list)


def _link_samples(data, periods):
    array = np.asarray(data)
    if array.ndim == 1:
        array = samples_from_words(array.reshape(-1, 1)).reshape(-1, LANES)
    if array.ndim != 2 or array.shape[1] != LANES:
        raise ValueError("link data is an array of (periods, 4) samples or of link words")
    if array.shape[0] < periods:
        raise ValueError(f"link data has {array.shape[0]} periods, the frame needs {periods}")
    if array.size and (array.min() < 0 or array.max() > 0xFFFF):
        raise ValueError("samples are 16-bit unsigned")
    return np.ascontiguousarray(array[:periods], dtype=np.uint16)


def chunk_samples(links, mask, periods, chunk):
    """The 4m interleaved samples of chunk `chunk`, as an engine receives them."""
    ranks = links_of(mask)
    block, rank = divmod(chunk, len(ranks))
    first = block * CHUNK_PERIODS
    m = chunk_periods(chunk, periods, len(ranks))
    return _link_samples(links[ranks[rank]], periods)[first:first + m].reshape(-1)


def gap_flags(filler, mask, periods):
    """Chunk flags from per-link arrays of filler periods (True where the link was not locked)."""
    ranks = links_of(mask)
    flags = {}
    for rank, link in enumerate(ranks):
        if link not in filler:
            continue
        holes = np.asarray(filler[link][:periods], dtype=bool)
        for block in np.unique(np.flatnonzero(holes) // CHUNK_PERIODS):
            flags[int(block) * len(ranks) + rank] = {"gap": True}
    return flags


def build_frame(links, mask, periods=None, sequence=0, frame_class=0, chunk_flags=None,
                slot_ecc=False, stopped=False, reset=False, latency=False):
    """Frame stream of one frame.

    `links` maps each physical link of `mask` to its samples, (periods, 4) or link words.
    `chunk_flags` maps a chunk index to any of 'ecc', 'gap' and 'missing'.
    """
    ranks = links_of(mask)
    count = len(ranks)
    if not count:
        raise ValueError("empty link mask")
    if periods is None:
        periods = min(np.asarray(links[link]).shape[0] for link in ranks)
    if not 0 <= periods <= max_periods(count):
        raise ValueError(f"{periods} periods is outside 0 to {max_periods(count)} for {count} links")
    samples = [_link_samples(links[link], periods) for link in ranks]
    chunk_flags = chunk_flags or {}
    chunks = chunk_count(periods, count)
    for index, flags in chunk_flags.items():
        if not 0 <= index < chunks:
            raise ValueError(f"flags for chunk {index} of {chunks}")
        if set(flags) - CHUNK_FLAGS:
            raise ValueError(f"chunk flags {sorted(set(flags) - CHUNK_FLAGS)} are not among {sorted(CHUNK_FLAGS)}")

    # CODING
    full = periods // CHUNK_PERIODS
    payloads = [None] * chunks
    raws = [False] * chunks
    groups = []
    if full:
        stacked = np.stack([s[: full * CHUNK_PERIODS].reshape(full, -1) for s in samples], axis=1)
        groups.append((0, stacked.reshape(full * count, -1)))
    if periods % CHUNK_PERIODS:
        groups.append((full * count, np.stack([s[full * CHUNK_PERIODS:].reshape(-1) for s in samples])))
    for first, group in groups:
        for start in range(0, group.shape[0], ENCODE_BATCH):
            bits, lengths, raw = encode_chunks(group[start:start + ENCODE_BATCH])
            ends = np.cumsum(lengths)
            for i in range(lengths.size):
                index = first + start + i
                payloads[index] = bits[ends[i] - lengths[i]:ends[i]]
                raws[index] = bool(raw[i])

    # RECORDS
    records = []
    for index in range(chunks):
        flags = chunk_flags.get(index, {})
        missing = bool(flags.get("missing", False))
        rank = index % count
        block = index // count
        m = chunk_periods(index, periods, count)
        if missing:
            payload = np.zeros(0, dtype=np.uint8)
            header = chunk_header(0, 0, 0, ranks[rank], 1, m, 0)
        else:
            payload = payloads[index]
            header = chunk_header(raws[index], flags.get("ecc", False), flags.get("gap", False),
                                  ranks[rank], 0, m, payload.size)
        records.append(ChunkRecord(index, ranks[rank], block, m, header, payload, crcmod.crc32(payload)))

    # TRAILER FLAGS
    trailer_flags = {
        "slot_ecc": slot_ecc, "stopped": stopped, "reset": reset, "latency": latency,
        "gap": any(r.fields["gap"] for r in records),
        "ecc": any(r.fields["ecc"] for r in records),
    }
    upper = trailer_upper(trailer_flags)

    # STREAM AND DIRECT CRC
    header = frame_header(sequence, periods, mask, chunks, frame_class)
    writer = BitWriter()
    writer.write(header, HEADER_BITS)
    for record in records:
        writer.write(record.header, CHUNK_HEADER_BITS)
        writer.write_bits(record.payload)
    writer.write(upper, 32)
    covered = writer.bits()
    direct = crcmod.crc32(covered)
    if covered.size <= BITWISE_CRC_LIMIT and crcmod.crc32_bitwise(covered) != direct:
        raise AssertionError("fast CRC disagrees with the bitwise definition")

    # SEGMENT COMBINATION
    combined = crcmod.combine(0, crcmod.crc32(from_int(header, HEADER_BITS)), HEADER_BITS)
    for record in records:
        combined = crcmod.combine(combined, crcmod.crc32(from_int(record.header, 32)), CHUNK_HEADER_BITS)
        combined = crcmod.combine(combined, record.crc, record.payload.size)
    combined = crcmod.combine(combined, crcmod.crc32(from_int(upper, 32)), 32)
    if combined != direct:
        raise AssertionError(f"combined CRC {combined:08x} disagrees with direct CRC {direct:08x}")

    # PADDING
    trailer = upper << 32 | direct
    length = covered.size + 32
    padded = -(-length // PACKET_BITS) * PACKET_BITS
    bits = np.zeros(padded, dtype=np.uint8)
    bits[: covered.size] = covered
    bits[covered.size:length] = from_int(direct, 32)
    return FrameStream(bits, length, header, trailer, direct, records)


def build_stream(frames):
    """Concatenate frame streams, each a FrameStream or a build_frame keyword dict."""
    built = [f if isinstance(f, FrameStream) else build_frame(**f) for f in frames]
    starts = np.cumsum([0] + [f.bits.size for f in built])[:-1].tolist()
    bits = np.concatenate([f.bits for f in built]) if built else np.zeros(0, dtype=np.uint8)
    return bits, starts, built


# FRAME DECODE

@dataclass
class DecodedFrame:
    start: int
    sequence: int
    periods: int
    mask: int
    chunks: int
    frame_class: int
    links: dict               # physical link -> (periods, 4) uint16 samples
    records: list             # chunk header fields, with 'crc' of the payload
    trailer: dict
    crc: int                  # computed over the received bits
    crc_ok: bool
    end: int                  # after the padding
    missing: list = field(default_factory=list)


def decode_stream(bits, frame_starts=None):
    """Decode concatenated frame streams. Format violations raise StreamError."""
    bits = as_bits(bits)
    reader = BitReader(bits)
    frames = []
    while reader.remaining:
        if reader.position % PACKET_BITS:
            raise StreamError(f"frame at bit {reader.position} does not start on a packet boundary")
        try:
            frames.append(_decode_frame(bits, reader))
        except (BitError, CoderError) as error:
            raise StreamError(f"frame at bit {reader.position}: {error}") from None
    if frame_starts is not None and list(frame_starts) != [f.start for f in frames]:
        raise StreamError(f"frame starts {[f.start for f in frames]} differ from {list(frame_starts)}")
    return frames


def _decode_frame(bits, reader):
    start = reader.position
    header = parse_frame_header(reader.read(HEADER_BITS))
    if header["sync"] != FRAME_SYNC:
        raise StreamError(f"frame sync {header['sync']:08x} at bit {start}")
    if header["reserved"]:
        raise StreamError("frame header reserved bits set")
    ranks = links_of(header["mask"])
    count = len(ranks)
    periods = header["periods"]
    if not count or not 0 <= periods <= max_periods(count):
        raise StreamError(f"frame of {periods} periods on mask {header['mask']:04b}")
    if header["chunks"] != chunk_count(periods, count):
        raise StreamError(f"frame header gives {header['chunks']} chunks, expected {chunk_count(periods, count)}")

    samples = {link: np.zeros((periods, LANES), dtype=np.uint16) for link in ranks}
    records = []
    missing = []
    for index in range(header["chunks"]):
        fields = parse_chunk_header(reader.read(CHUNK_HEADER_BITS))
        rank = index % count
        block = index // count
        m = chunk_periods(index, periods, count)
        where = f"chunk {index}"
        if fields["link"] != ranks[rank] or fields["periods"] != m or fields["reserved"]:
            raise StreamError(f"{where}: header {fields} does not match link {ranks[rank]}, {m} periods")
        payload = reader.read_bits(fields["length"])
        fields["crc"] = crcmod.crc32(payload)
        records.append(fields)
        if fields["missing"]:
            if fields["length"] or fields["raw"] or fields["ecc"] or fields["gap"]:
                raise StreamError(f"{where}: missing chunk with length or flags")
            missing.append(index)
            continue
        if fields["raw"] and fields["length"] != 64 * m:
            raise StreamError(f"{where}: raw payload of {fields['length']} bits for {m} periods")
        try:
            chunk = decode_chunk(payload, m, fields["raw"])
        except CoderError as error:
            raise StreamError(f"{where}: {error}") from None
        first = block * CHUNK_PERIODS
        samples[ranks[rank]][first:first + m] = chunk.reshape(m, LANES)

    covered_end = reader.position + 32
    trailer = parse_trailer(reader.read(TRAILER_BITS))
    if trailer["reserved"]:
        raise StreamError("trailer reserved bits set")
    for name in ("gap", "ecc"):
        if trailer[name] != int(any(r[name] for r in records)):
            raise StreamError(f"trailer {name} flag disagrees with the chunk headers")
    computed = crcmod.crc32(bits[start:covered_end])

    end = -(-reader.position // PACKET_BITS) * PACKET_BITS
    if end > len(reader):
        raise StreamError(f"stream ends at {len(reader)} inside the padding of a frame (to {end})")
    if bits[reader.position:end].any():
        raise StreamError("padding bits set")
    reader.position = end

    return DecodedFrame(start, header["sequence"], periods, header["mask"], header["chunks"], header["class"],
                        samples, records, trailer, computed, computed == trailer["crc"], end, missing)


# WORD VIEWS

def slot_words(payload):
    """Reorder slot words of one payload, first bit in bit 63 of word 0, the last word zero padded."""
    return to_words(payload, 64)


def fifo_words(stream):
    """64-bit words of a padded stream as the stitcher writes them to the transmitter FIFO."""
    stream = as_bits(stream)
    if stream.size % 64:
        raise StreamError(f"stream of {stream.size} bits is not whole 64-bit words")
    return to_words(stream, 64)
