#!/usr/bin/env python3
# ============================================================================
# make_cases.py : writes the directed bench cases from the model
# ============================================================================
"""Writes tests/cases/*.hex, which the testbench reads with $readmemh.

Every line is one 272-bit record {op[7:0], aux[7:0], payload[255:0]}:

    op    record                 aux                       payload
    0x01  case header            bit 0: revision A, 1: B   -
    0x10  batch start            -                         -
    0x11  table write            bit 0: 1 for BUF_COUNT    index in 37:32, value in 31:0
    0x12  DMA beat               bit 0: tlast              32 bytes
    0x13  DMA pattern beats      bit 0: batch goes on      seed in 31:0, beats in 47:32
    0x14  view beat              bit 0: tlast, 1: two      view A in 127:0, view B in 255:128
    0x15  expected offset beat   bit 0: tlast              tdata in 63:0, tkeep in 71:64
    0x16  expected data beat     bit 0: tlast, 6:1 bytes   tdata
    0x17  expected counter step  -                         register in 43:32, step in 31:0
    0x18  expected sticky bits   -                         STATUS bits 9:8 in 31:0
    0x00  end of case

Table writes and DMA beats of a batch refer to the batch's own half, so a case
can start on either half. Run from the repository root or anywhere else.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import svd_model as model  # noqa: E402

OP_HEADER = 0x01
OP_BATCH = 0x10
OP_TABLE = 0x11
OP_DMA_BEAT = 0x12
OP_DMA_PATTERN = 0x13
OP_VIEW = 0x14
OP_OFFSET = 0x15
OP_DATA = 0x16
OP_COUNTER = 0x17
OP_STICKY = 0x18
OP_END = 0x00

COUNTER_ADDRESS = {
    "VIEW_COUNT": 0x010,
    "LONG_COUNT": 0x014,
    "BATCH_COUNT": 0x018,
    "DMA_COUNT": 0x01C,
    "DATA_COUNT": 0x020,
}

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------

class Case:
    """Builds one case file while driving a Decoder."""

    def __init__(self, name, title, revisions="AB"):
        self.name = name
        self.title = title
        self.revisions = revisions
        self.models = {rev: model.Decoder(rev) for rev in revisions}
        self.lines = []
        self.comment_lines = []
        self.batch_entries = set()
        aux = (1 if "A" in revisions else 0) | (2 if "B" in revisions else 0)
        self.record(OP_HEADER, aux, 0)

    @property
    def reference(self):
        return self.models[self.revisions[0]]

    def record(self, op, aux, payload, note=None):
        word = (op << 264) | (aux << 256) | payload
        line = "%068x" % word
        if note:
            line += "  // " + note
        self.lines.append(line)

    def batch(self, note):
        self.record(OP_BATCH, 0, 0, note)
        self.batch_entries = set()

    def table(self, index, value):
        for decoder in self.models.values():
            decoder.write_base(decoder.dma_half(), index, value)
        self.record(OP_TABLE, 0, (index << 32) | (value & 0xFFFFFFFF))
        self.batch_entries.add(index)

    def buf_count(self, value):
        for decoder in self.models.values():
            decoder.write_buf_count(decoder.dma_half(), value)
        self.record(OP_TABLE, 1, value & 0xFFFFFFFF)
        self.batch_entries.add("count")

    def load_used_entries(self, beats):
        """Writes every table entry and the buffer count that the batch relies on.

        A case then needs nothing from the tables that the bench left behind.
        """
        decoder = self.reference
        half = decoder.view_half()
        if "count" not in self.batch_entries:
            self.record(OP_TABLE, 1, decoder.buf_count[half])
            self.batch_entries.add("count")
        for view_a, view_b in beats:
            for view in (view_a, view_b):
                if view is None:
                    continue
                length, _, index, _ = model.view_fields(view)
                entry = index & 0x3F
                if length > model.INLINE_MAX and entry not in self.batch_entries:
                    self.record(OP_TABLE, 0, (entry << 32) | decoder.base[half][entry])
                    self.batch_entries.add(entry)

    def dma_pattern(self, seed, beats, explicit=()):
        """A DMA batch of pattern beats, then any explicit beats that follow it."""
        pattern = model.pattern_beats(seed, beats)
        for decoder in self.models.values():
            decoder.dma_batch(pattern + list(explicit))
        self.record(OP_DMA_PATTERN, 1 if explicit else 0, (beats << 32) | seed)
        for n, beat in enumerate(explicit):
            self.record(OP_DMA_BEAT, 1 if n == len(explicit) - 1 else 0, model.bytes_to_int(beat))

    def views(self, beats):
        """beats: list of (view_a, view_b or None); the last beat ends the batch."""
        self.load_used_entries(beats)
        results = {rev: decoder.view_batch(beats) for rev, decoder in self.models.items()}
        offsets, data = results[self.revisions[0]]
        for rev, (other_offsets, other_data) in results.items():
            if other_offsets != offsets or other_data != data:
                raise ValueError("case %s differs between revisions; give it one revision" % self.name)
        for n, (view_a, view_b) in enumerate(beats):
            last = n == len(beats) - 1
            aux = (1 if last else 0) | (0 if view_b is None else 2)
            self.record(OP_VIEW, aux, model.view_beat_data(view_a, view_b))
        for beat in offsets:
            self.record(OP_OFFSET, 1 if beat.last else 0, (beat.keep << 64) | beat.data)
        for beat in data:
            self.record(OP_DATA, (beat.count << 1) | (1 if beat.last else 0), beat.data)
        return offsets, data

    def finish(self):
        counters = self.reference.counters()
        for name, value in counters.items():
            self.record(OP_COUNTER, 0, (COUNTER_ADDRESS[name] << 32) | value, "%s step" % name)
        self.record(OP_STICKY, 0, self.reference.status_sticky(), "STATUS sticky bits")
        self.record(OP_END, 0, 0)

    def write(self):
        self.finish()
        path = os.path.join(CASE_DIR, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by model/make_cases.py from the reference model in model/svd_model.py.\n")
            out.write("// Do not edit: run python3 model/make_cases.py instead.\n")
            out.write("// %s\n" % self.title)
            out.write("// Revisions: %s\n" % ", ".join(self.revisions))
            for line in self.lines:
                out.write(line + "\n")
        return path


def pairs(views):
    """Two views to a beat; an odd view ends up alone in the last beat."""
    beats = []
    for n in range(0, len(views), 2):
        beats.append((views[n], views[n + 1] if n + 1 < len(views) else None))
    return beats


def long_at(decoder, address, length, index, rng):
    """A long view of the batch's half that starts at the staging address."""
    base = decoder.base[decoder.view_half()][index]
    offset = (address - base) % model.HALF_BYTES
    return model.long_view(length, index, offset, prefix=rng.getrandbits(32))


def text(rng, length):
    return bytes(rng.getrandbits(8) for _ in range(length))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_long_chunks():
    rng = random.Random(11)
    case = Case("long_chunks", "Strings over 256 chunks, each followed by strings in other banks")
    decoder = case.reference

    case.batch("half A: long strings that cover most of a region")
    for index in range(8):
        case.table(index, rng.getrandbits(15))
    case.dma_pattern(0x1001, 1024)
    views = [
        long_at(decoder, 0x00A3, 8000, 0, rng),
        long_at(decoder, 0x2345, 100, 1, rng),
        long_at(decoder, 0x4011, 8100, 2, rng),
        long_at(decoder, 0x6F0D, 40, 3, rng),
        long_at(decoder, 0x2001, 8000, 4, rng),
        long_at(decoder, 0x0777, 77, 5, rng),
        long_at(decoder, 0x6000, 8192, 6, rng),
        model.inline_view(b"tail"),
        long_at(decoder, 0x1003, 33, 7, rng),
    ]
    case.views(pairs(views))

    case.batch("half B: long strings across regions, then every other bank")
    for index in range(8):
        case.table(index, rng.getrandbits(15))
    case.dma_pattern(0x2002, 1024)
    views = [
        long_at(decoder, 0x1805, 8000, 0, rng),
        long_at(decoder, 0x4101, 64, 1, rng),
        long_at(decoder, 0x6202, 65, 2, rng),
        long_at(decoder, 0x0303, 66, 3, rng),
        model.inline_view(b"between"),
        long_at(decoder, 0x7F01, 8500, 4, rng),
        long_at(decoder, 0x5555, 300, 5, rng),
    ]
    case.views(pairs(views))
    return case


def case_empty_batches():
    rng = random.Random(12)
    case = Case("empty_batches", "Batches of empty strings and batches whose byte count is a multiple of 32")
    decoder = case.reference
    empty = model.inline_view(b"", filler=b"garbage_bytes")

    def dma(seed):
        case.dma_pattern(seed, 64)

    case.batch("two empty strings in one beat")
    dma(0x31)
    case.views([(empty, empty)])

    case.batch("one empty string alone")
    dma(0x32)
    case.views([(empty, None)])

    case.batch("several beats of empty strings")
    dma(0x33)
    case.views([(empty, empty), (empty, None), (empty, empty)])

    case.batch("32 inline bytes, then empty strings")
    dma(0x34)
    case.views([(model.inline_view(text(rng, 12)), model.inline_view(text(rng, 12))),
                (model.inline_view(text(rng, 8)), empty),
                (empty, empty)])

    case.batch("one long string of 32 bytes, then empty strings")
    dma(0x35)
    case.views([(long_at(decoder, 0x0105, 32, 0, rng), empty), (empty, None)])

    case.batch("64 bytes, last view empty")
    dma(0x36)
    case.views([(long_at(decoder, 0x0011, 40, 1, rng), model.inline_view(text(rng, 12))),
                (model.inline_view(text(rng, 12)), empty)])

    case.batch("31 bytes, then empty strings")
    dma(0x37)
    case.views([(model.inline_view(text(rng, 12)), model.inline_view(text(rng, 12))),
                (model.inline_view(text(rng, 7)), empty)])

    case.batch("33 bytes, then empty strings")
    dma(0x38)
    case.views([(long_at(decoder, 0x03F0, 21, 2, rng), model.inline_view(text(rng, 12))),
                (empty, empty)])

    case.batch("two 16-byte long strings between empty strings")
    dma(0x39)
    case.views([(empty, long_at(decoder, 0x0200, 16, 3, rng)),
                (empty, long_at(decoder, 0x0301, 16, 4, rng)),
                (empty, None)])

    case.batch("an empty string after a view of 12 bytes")
    dma(0x3A)
    case.views([(model.inline_view(text(rng, 12)), empty)])
    return case


def case_wrap_half():
    rng = random.Random(13)
    case = Case("wrap_half", "Strings that wrap from the end of the half to its start")
    decoder = case.reference

    case.batch("wrap through base plus offset")
    case.table(5, 0x7F00)
    case.table(6, 0x7FFF)
    case.table(7, 0x0000)
    case.dma_pattern(0x4004, 1024)
    views = [
        model.long_view(100, 5, 0x00F0, prefix=rng.getrandbits(32)),
        model.long_view(13, 6, 0x7FFF, prefix=rng.getrandbits(32)),
        model.long_view(64, 7, 0x7FE1, prefix=rng.getrandbits(32)),
        model.long_view(2000, 5, 0x00C1, prefix=rng.getrandbits(32)),
        model.long_view(17, 6, 0x7FF9, prefix=rng.getrandbits(32)),
        model.long_view(32768, 7, 0x4321, prefix=rng.getrandbits(32)),
        model.long_view(13, 5, 0x00FF, prefix=rng.getrandbits(32)),
    ]
    case.views(pairs(views))

    case.batch("offset bits above 14 are ignored")
    case.table(0, 0x7FF0)
    case.dma_pattern(0x4005, 1024)
    views = [
        model.long_view(48, 0, 0xFFFF8005, prefix=rng.getrandbits(32)),
        model.long_view(29, 0, 0x12340008, prefix=rng.getrandbits(32)),
        long_at(decoder, 0x7FFE, 14, 1, rng),
    ]
    case.views(pairs(views))
    return case


def case_region_cross():
    rng = random.Random(14)
    case = Case("region_cross", "Strings that cross 8 KB region boundaries at odd offsets")
    decoder = case.reference

    for half_pass in range(2):
        case.batch("every region boundary, pass %d" % half_pass)
        for index in range(16):
            case.table(index, rng.getrandbits(15))
        case.dma_pattern(0x5005 + half_pass, 1024)
        views = []
        for boundary in (0x2000, 0x4000, 0x6000, 0x8000):
            for back, length in ((5, 37), (15, 200), (1, 13), (3, 50), (9, 700), (13, 29)):
                address = (boundary - back - 16 * rng.randrange(2)) % model.HALF_BYTES
                views.append(long_at(decoder, address, length, rng.randrange(16), rng))
            views.append(model.inline_view(text(rng, rng.randrange(13))))
        views.append(long_at(decoder, 0x1FFF, 8194, 3, rng))
        views.append(long_at(decoder, 0x5FF1, 16, 4, rng))
        views.append(long_at(decoder, 0x5FF1, 15, 4, rng))
        case.views(pairs(views))
    return case


def case_reuse_three():
    rng = random.Random(15)
    case = Case("reuse_three", "One staging address read in three batches of its half, with new data each time")
    decoder = case.reference
    address = 0x4285

    def other_banks_batch(seed):
        case.batch("other half: no read in the bank of the reused address")
        case.dma_pattern(seed, 256)
        views = [long_at(decoder, 0x0010 + 16 * n, 40 + n, n, rng) for n in range(4)]
        views.append(model.inline_view(text(rng, 9)))
        case.views(pairs(views))

    case.batch("first read of the address")
    case.table(9, 0x4000)
    case.dma_pattern(0x6001, 600)
    case.views([(model.long_view(20, 9, address - 0x4000, prefix=1), long_at(decoder, address, 16, 1, rng))])

    other_banks_batch(0x6002)

    case.batch("new data, same address")
    case.dma_pattern(0x6003, 600)
    case.views([(model.long_view(20, 9, address - 0x4000, prefix=2), None)])

    other_banks_batch(0x6004)

    case.batch("DMA batch too short to reach the address, which keeps its bytes")
    case.dma_pattern(0x6005, 400)
    case.views([(model.long_view(20, 9, address - 0x4000, prefix=3), model.inline_view(b"kept"))])

    other_banks_batch(0x6006)

    case.batch("new data again")
    case.dma_pattern(0x6007, 600)
    case.views([(long_at(decoder, address, 20, 2, rng), long_at(decoder, address + 3, 33, 3, rng))])
    return case


def case_dma_overflow():
    rng = random.Random(16)
    case = Case("dma_overflow", "A DMA batch of 1,030 beats: the last six are dropped")
    decoder = case.reference

    case.batch("overflowing DMA batch")
    dropped = [bytes(rng.getrandbits(8) for _ in range(32)) for _ in range(6)]
    case.dma_pattern(0x7007, 1024, explicit=dropped)
    views = [
        long_at(decoder, 0x0000, 192, 0, rng),
        long_at(decoder, 0x7FE0, 32, 1, rng),
        long_at(decoder, 0x2000, 64, 2, rng),
    ]
    case.views(pairs(views))
    return case


def case_malformed():
    rng = random.Random(17)
    case = Case("malformed", "Revision B: malformed views count as length 0", revisions="B")
    decoder = case.reference

    case.batch("buffer count 10: index and length causes in each view of a beat")
    case.buf_count(10)
    for index in range(12):
        case.table(index, 0x100 * index)
    case.dma_pattern(0x8008, 1024)
    views = [
        model.long_view(20, 9, 0x10, prefix=1),
        model.long_view(20, 10, 0x10, prefix=2),
        model.long_view(20, 0x40, 0x10, prefix=3),
        model.long_view(32769, 1, 0x10, prefix=4),
        model.long_view(0xFFFFFFFF, 1, 0x10, prefix=5),
        model.long_view(32768, 2, 0x123, prefix=6),
        model.inline_view(text(rng, 12)),
        model.long_view(13, 0x10000000, 0, prefix=7),
        model.long_view(16, 3, 0x7FF8, prefix=8),
    ]
    case.views(pairs(views))

    case.batch("buffer count 4: both causes in one view, in each view of a beat")
    case.buf_count(4)
    for index in range(4):
        case.table(index, rng.getrandbits(15))
    case.dma_pattern(0x8009, 1024)
    views = [
        model.long_view(40000, 7, 0x20, prefix=9),
        long_at(decoder, 0x1234, 20, 1, rng),
        long_at(decoder, 0x4321, 33, 2, rng),
        model.long_view(0x80000000, 0xFFFFFFFF, 0x20, prefix=10),
        model.long_view(13, 4, 0x40, prefix=11),
        model.inline_view(text(rng, 3)),
        model.long_view(32768, 3, 0x5000, prefix=12),
        model.long_view(0x10000, 5, 0x40, prefix=13),
    ]
    case.views(pairs(views))

    case.batch("malformed views between long views of one bank and line pair")
    case.buf_count(8)
    for index in range(8):
        case.table(index, 0x2000 + 0x10 * index)
    case.dma_pattern(0x800A, 1024)
    views = [
        model.long_view(40, 0, 0x100, prefix=14),
        model.long_view(40, 8, 0x0F8, prefix=15),
        model.long_view(24, 0, 0x108, prefix=16),
        model.long_view(33000, 0, 0x104, prefix=17),
        model.long_view(30, 1, 0x0F2, prefix=18),
        model.long_view(200, 0x108, 0x0F0, prefix=19),
        model.long_view(100, 2, 0x0E0, prefix=20),
        model.long_view(16, 7, 0x090, prefix=21),
    ]
    case.views(pairs(views))

    case.batch("buffer count 100: indexes 64 to 99 take the entry of bits 5:0")
    case.buf_count(100)
    for index in (3, 6, 35, 36):
        case.table(index, rng.getrandbits(15))
    case.dma_pattern(0x800B, 1024)
    views = [
        model.long_view(50, 70, 0x321, prefix=22),
        model.long_view(50, 99, 0x777, prefix=23),
        model.long_view(50, 100, 0x10, prefix=24),
        model.long_view(50, 127, 0x10, prefix=25),
        model.long_view(31, 67, 0x7FF0, prefix=26),
        model.long_view(14, 3, 0x55, prefix=27),
    ]
    case.views(pairs(views))

    case.batch("buffer count 0: every long view is malformed and the half is released")
    case.buf_count(0)
    case.dma_pattern(0x800C, 16)
    views = [
        model.long_view(20, 0, 0x10, prefix=28),
        model.inline_view(text(rng, 12)),
        model.long_view(13, 0, 0, prefix=29),
        model.long_view(5000, 0, 0x10, prefix=30),
        model.inline_view(text(rng, 7)),
    ]
    case.views(pairs(views))

    for batch in range(2):
        case.batch("well-formed views only, buffer count 64 again, MALFORMED still set")
        case.buf_count(64)
        for index in range(4):
            case.table(index, rng.getrandbits(15))
        case.dma_pattern(0x800D + batch, 1024)
        views = [
            long_at(decoder, 0x0040, 64, 0, rng),
            model.inline_view(text(rng, 9)),
            long_at(decoder, 0x7F00, 300, 3, rng),
            long_at(decoder, 0x3FF9, 13, 1, rng),
        ]
        case.views(pairs(views))
    return case


def case_index_bits():
    rng = random.Random(18)
    case = Case("index_bits", "Revision A: only bits 5:0 of the buffer index select the base", revisions="A")

    case.batch("index bits above 5 set")
    for index in range(64):
        case.table(index, (index * 0x1F3) & 0x7FFF)
    case.dma_pattern(0x9009, 1024)
    views = [
        model.long_view(30, 0x40 + 3, 0x10, prefix=1),
        model.long_view(45, 0xFFFFFFC0 + 63, 0x7F00, prefix=2),
        model.long_view(19, 0x80 + 17, 0x12348000, prefix=3),
        model.inline_view(text(rng, 5)),
        model.long_view(64, 64 * 1000 + 33, 0x200, prefix=4),
    ]
    case.views(pairs(views))
    return case


CASES = [
    case_long_chunks,
    case_empty_batches,
    case_wrap_half,
    case_region_cross,
    case_reuse_three,
    case_dma_overflow,
    case_malformed,
    case_index_bits,
]


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for build in CASES:
        path = build().write()
        print("wrote", os.path.relpath(path))


if __name__ == "__main__":
    main()
