# Stream words and ring packets

from collections import namedtuple

from .arith import signed

SourcePoint = namedtuple(
    "SourcePoint",
    "px py pz nx ny nz intensity pvalid eor eof reserved",
    defaults=(1, 0, 0, 0))

TargetPixel = namedtuple(
    "TargetPixel",
    "depth nx ny nz intensity gx gy unused eof reserved",
    defaults=(0, 0, 0))

# (lsb, width) of each source field
SOURCE_FIELDS = (
    ("px", 0, 20), ("py", 20, 20), ("pz", 40, 20),
    ("nx", 60, 16), ("ny", 76, 16), ("nz", 92, 16),
    ("intensity", 108, 12), ("pvalid", 120, 1), ("eor", 121, 1), ("eof", 122, 1),
    ("reserved", 123, 5))
SOURCE_SIGNED = {"px", "py", "pz", "nx", "ny", "nz"}

TARGET_FIELDS = (
    ("depth", 0, 20), ("nx", 20, 16), ("ny", 36, 16), ("nz", 52, 16),
    ("intensity", 68, 12), ("gx", 80, 16), ("gy", 96, 16), ("unused", 112, 5),
    ("eof", 117, 1), ("reserved", 118, 10))
TARGET_SIGNED = {"nx", "ny", "nz", "gx", "gy"}

PIXEL_BITS = 117


def _pack(item, fields):
    word = 0
    for name, lsb, width in fields:
        value = getattr(item, name)
        limit = 1 << width
        if not -(limit >> 1) <= value < limit:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        word |= (value & (limit - 1)) << lsb
    return word


def _unpack(word, fields, signed_names, kind):
    values = {}
    for name, lsb, width in fields:
        raw = (word >> lsb) & ((1 << width) - 1)
        values[name] = signed(raw, width) if name in signed_names else raw
    return kind(**values)


def pack_source(point):
    return _pack(point, SOURCE_FIELDS)


def unpack_source(word):
    return _unpack(word, SOURCE_FIELDS, SOURCE_SIGNED, SourcePoint)


def pack_target(pixel):
    return _pack(pixel, TARGET_FIELDS)


def unpack_target(word):
    return _unpack(word, TARGET_FIELDS, TARGET_SIGNED, TargetPixel)


# Ring packets as (sop, word) pairs
def ring_header(write, node, addr):
    return (int(bool(write)) << 31) | ((node & 0xFF) << 16) | (addr & 0xFF)


def unpack_ring_header(word):
    return {"write": word >> 31 & 1, "node": word >> 16 & 0xFF, "addr": word & 0xFF}


def ring_packet(write, node, addr, data=0):
    return [(1, ring_header(write, node, addr)), (0, data & 0xFFFFFFFF)]
