#!/usr/bin/env python3
# ============================================================================
# svd_model.py : reference model of the string-view decoder
# ============================================================================
"""Reference model of the decoder as seen at the ports of svd_top.

The model takes DMA batches, base-table and buffer-count writes and view
batches in the order in which the block takes them, and returns the offset
and data beats of each view batch. Revision 'B' adds the malformed-view rule
(interface specification, section 5.3). Its other change, the age rule of the
bank scheduler, changes only when a bank serves a request, never a value at
the ports, so the model has no part of it.
"""

import struct

HALF_BYTES = 32768
BEAT_BYTES = 32
MAX_DMA_BEATS = 1024
BASE_ENTRIES = 64
REGION_BYTES = 8192
MAX_LONG_LENGTH = 32768
INLINE_MAX = 12

ID_REVISION = {"A": 0x5356_0001, "B": 0x5356_0002}


# ----------------------------------------------------------------------------
# View and beat encoding
# ----------------------------------------------------------------------------

def inline_view(text, filler=b""):
    """16-byte view of a string of at most 12 bytes."""
    text = bytes(text)
    if len(text) > INLINE_MAX:
        raise ValueError("inline string longer than 12 bytes")
    body = text + bytes(filler)[: INLINE_MAX - len(text)]
    body = body + bytes(INLINE_MAX - len(body))
    return struct.pack("<I", len(text)) + body


def long_view(length, index, offset, prefix=0):
    """16-byte view of a string held in the staging half."""
    return struct.pack("<IIII", length & 0xFFFFFFFF, prefix & 0xFFFFFFFF,
                       index & 0xFFFFFFFF, offset & 0xFFFFFFFF)


def raw_view(length, body12):
    """16-byte view with any length field and body, for odd cases."""
    return struct.pack("<I", length & 0xFFFFFFFF) + bytes(body12).ljust(12, b"\0")[:12]


def view_fields(view):
    length, prefix, index, offset = struct.unpack("<IIII", bytes(view))
    return length, prefix, index, offset


def bytes_to_int(data):
    return int.from_bytes(bytes(data), "little")


def pattern_byte(seed, address):
    """Staging byte used by pattern DMA batches (the bench computes the same)."""
    x = (address * 0x9E3779B1 + seed * 0x85EBCA77) & 0xFFFFFFFF
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & 0xFFFFFFFF
    x ^= x >> 12
    return x & 0xFF


def pattern_beats(seed, beats):
    """DMA beats of a pattern batch, beat n holding bytes 32n to 32n+31."""
    result = []
    for n in range(beats):
        result.append(bytes(pattern_byte(seed, BEAT_BYTES * n + k) for k in range(BEAT_BYTES)))
    return result


# ----------------------------------------------------------------------------
# Output beats
# ----------------------------------------------------------------------------

class OffsetBeat:
    __slots__ = ("data", "keep", "last")

    def __init__(self, data, keep, last):
        self.data = data
        self.keep = keep
        self.last = last

    def __eq__(self, other):
        return (self.data, self.keep, self.last) == (other.data, other.keep, other.last)

    def __repr__(self):
        return "OffsetBeat(%016x, %02x, %d)" % (self.data, self.keep, self.last)


class DataBeat:
    __slots__ = ("payload", "last")

    def __init__(self, payload, last):
        self.payload = bytes(payload)
        self.last = last

    @property
    def count(self):
        return len(self.payload)

    @property
    def keep(self):
        return (1 << len(self.payload)) - 1

    @property
    def data(self):
        return bytes_to_int(self.payload)

    def __eq__(self, other):
        return (self.payload, self.last) == (other.payload, other.last)

    def __repr__(self):
        return "DataBeat(%d bytes, last=%d)" % (len(self.payload), self.last)


def pack_data(batch_bytes):
    """Data beats of one batch: full beats, then one last beat of 0 to 31 bytes."""
    beats = []
    full = len(batch_bytes) // BEAT_BYTES
    for n in range(full):
        beats.append(DataBeat(batch_bytes[BEAT_BYTES * n: BEAT_BYTES * (n + 1)], False))
    beats.append(DataBeat(batch_bytes[BEAT_BYTES * full:], True))
    return beats


# ----------------------------------------------------------------------------
# Decoder
# ----------------------------------------------------------------------------

class Decoder:
    """State seen at the ports from one reset on."""

    def __init__(self, revision="A"):
        if revision not in ID_REVISION:
            raise ValueError("revision must be 'A' or 'B'")
        self.revision = revision
        self.reset()

    def reset(self):
        # Staging contents are undefined after reset, so every byte starts unwritten
        self.stage = [bytearray(HALF_BYTES) for _ in range(2)]
        self.written = [bytearray(HALF_BYTES) for _ in range(2)]
        self.base = [[0] * BASE_ENTRIES for _ in range(2)]
        self.buf_count = [64, 64]
        self.dma_batches = 0
        self.view_batches = 0
        self.view_count = 0
        self.long_count = 0
        self.batch_count = 0
        self.dma_count = 0
        self.data_count = 0
        self.dma_overflow = False
        self.malformed = False

    # Registers
    def write_base(self, half, index, value):
        self.base[half][index] = value & 0x7FFF

    def write_buf_count(self, half, value):
        self.buf_count[half] = value & 0x7F

    def dma_half(self):
        return self.dma_batches % 2

    def view_half(self):
        return self.view_batches % 2

    def status_sticky(self):
        value = 0
        if self.dma_overflow:
            value |= 1 << 8
        if self.malformed and self.revision == "B":
            value |= 1 << 9
        return value

    # DMA
    def dma_batch(self, beats):
        """Writes one DMA batch (a list of 32-byte beats) into its half."""
        if not beats:
            raise ValueError("a DMA batch holds at least one beat")
        half = self.dma_half()
        for n, beat in enumerate(beats):
            if len(beat) != BEAT_BYTES:
                raise ValueError("a DMA beat holds 32 bytes")
            if n >= MAX_DMA_BEATS:
                self.dma_overflow = True
                continue
            start = BEAT_BYTES * n
            self.stage[half][start:start + BEAT_BYTES] = beat
            self.written[half][start:start + BEAT_BYTES] = b"\1" * BEAT_BYTES
            self.dma_count += 1
        self.dma_batches += 1

    # Views
    def is_malformed(self, half, length, index):
        if self.revision != "B" or length <= INLINE_MAX:
            return False
        return index >= self.buf_count[half] or length > MAX_LONG_LENGTH

    def string_address(self, half, index, offset):
        return (self.base[half][index & 0x3F] + (offset & 0x7FFF)) % HALF_BYTES

    def view_bytes(self, half, view):
        """Effective length and bytes of one view."""
        length, _, index, offset = view_fields(view)
        if length <= INLINE_MAX:
            return length, bytes(view[4:4 + length])
        if self.is_malformed(half, length, index):
            self.malformed = True
            return 0, b""
        self.long_count += 1
        if length > MAX_LONG_LENGTH:
            raise ValueError("revision A leaves the bytes of a view over 32,768 bytes undefined")
        address = self.string_address(half, index, offset)
        result = bytearray()
        for k in range(length):
            byte_address = (address + k) % HALF_BYTES
            if not self.written[half][byte_address]:
                raise ValueError("view reads staging byte 0x%04x of half %d, which no DMA batch wrote"
                                 % (byte_address, half))
            result.append(self.stage[half][byte_address])
        return length, bytes(result)

    def view_batch(self, beats):
        """Decodes one view batch.

        beats is a list of (view_a, view_b) with view_b None for a beat of
        view A alone. Returns (offset beats, data beats).
        """
        if not beats:
            raise ValueError("a view batch holds at least one beat")
        if self.dma_batches <= self.view_batches:
            raise ValueError("view batch %d has no DMA batch" % self.view_batches)
        half = self.view_half()
        total = 0
        batch_bytes = bytearray()
        offsets = []
        for n, (view_a, view_b) in enumerate(beats):
            last = n == len(beats) - 1
            ends = []
            for view in (view_a, view_b):
                if view is None:
                    continue
                length, text = self.view_bytes(half, view)
                total = (total + length) & 0xFFFFFFFF
                ends.append(total)
                batch_bytes += text
                self.view_count += 1
            if view_b is None:
                offsets.append(OffsetBeat(ends[0], 0x0F, last))
            else:
                offsets.append(OffsetBeat(ends[0] | (ends[1] << 32), 0xFF, last))
        data = pack_data(bytes(batch_bytes))
        self.batch_count += 1
        self.data_count += len(data)
        self.view_batches += 1
        return offsets, data

    def counters(self):
        return {
            "VIEW_COUNT": self.view_count & 0xFFFFFFFF,
            "LONG_COUNT": self.long_count & 0xFFFFFFFF,
            "BATCH_COUNT": self.batch_count & 0xFFFFFFFF,
            "DMA_COUNT": self.dma_count & 0xFFFFFFFF,
            "DATA_COUNT": self.data_count & 0xFFFFFFFF,
        }


def view_beat_data(view_a, view_b):
    """tdata of a view beat: view A in bits 127:0, view B in 255:128."""
    data = bytes_to_int(view_a)
    if view_b is not None:
        data |= bytes_to_int(view_b) << 128
    return data
