# Ring register map

from dataclasses import dataclass, replace

from .arith import signed

ID_VALUE = 0x4D494350

# index: (field, element, width, is signed, lowest legal, highest legal)
CONFIG_REGISTERS = {}
for _k in range(9):
    CONFIG_REGISTERS[0x03 + _k] = ("rot", _k, 18, True, None, None)
for _k in range(3):
    CONFIG_REGISTERS[0x0C + _k] = ("trans", _k, 24, True, None, None)
CONFIG_REGISTERS.update({
    0x0F: ("fx", None, 16, False, None, None),
    0x10: ("fy", None, 16, False, None, None),
    0x11: ("cx", None, 18, False, None, None),
    0x12: ("cy", None, 18, False, None, None),
    0x13: ("height", None, 9, False, 1, 480),
    0x14: ("lead", None, 5, False, 1, 21),
    0x15: ("depth_gate", None, 20, False, None, None),
    0x16: ("normal_gate", None, 16, True, None, None),
    0x17: ("intensity_gate", None, 12, False, None, None),
    0x18: ("shift_geo", None, 5, False, None, None),
    0x19: ("shift_pho", None, 5, False, None, None),
    0x1A: ("weight_geo", None, 16, False, None, None),
    0x1B: ("weight_pho", None, 16, False, None, None),
})

RESULT_INDICES = tuple(range(0x20, 0x25)) + tuple(range(0x40, 0x78))

# Upper-triangle pairs in entry order
ENTRY_PAIRS = tuple((i, j) for i in range(7) for j in range(i, 7))


def entry_index(i, j):
    return i * (13 - i) // 2 + j


@dataclass(frozen=True)
class Config:
    rot: tuple = (65536, 0, 0, 0, 65536, 0, 0, 0, 65536)
    trans: tuple = (0, 0, 0)
    fx: int = 0x1000
    fy: int = 0x1000
    cx: int = 0x0A000
    cy: int = 0x07800
    height: int = 240
    lead: int = 11
    depth_gate: int = 1600
    normal_gate: int = 11585
    intensity_gate: int = 4095
    shift_geo: int = 14
    shift_pho: int = 8
    weight_geo: int = 256
    weight_pho: int = 256

    def write(self, index, value):
        """Apply one ring write; return (new config, accepted)."""
        if index not in CONFIG_REGISTERS:
            return self, False
        name, element, width, is_signed, low, high = CONFIG_REGISTERS[index]
        raw = value & ((1 << width) - 1)
        stored = signed(raw, width) if is_signed else raw
        if low is not None and not low <= stored <= high:
            return self, False
        if element is None:
            return replace(self, **{name: stored}), True
        values = list(getattr(self, name))
        values[element] = stored
        return replace(self, **{name: tuple(values)}), True

    def read(self, index):
        name, element, width, is_signed, low, high = CONFIG_REGISTERS[index]
        value = getattr(self, name)
        if element is not None:
            value = value[element]
        return value & 0xFFFFFFFF

    def writes(self):
        """Every configuration register as (index, 32-bit value), in index order."""
        return [(index, self.read(index)) for index in sorted(CONFIG_REGISTERS)]

    def check(self):
        for index in CONFIG_REGISTERS:
            name, element, width, is_signed, low, high = CONFIG_REGISTERS[index]
            value = getattr(self, name)
            if element is not None:
                value = value[element]
            limit = 1 << width
            lowest = -(limit >> 1) if is_signed else 0
            highest = (limit >> 1) - 1 if is_signed else limit - 1
            if low is not None:
                lowest, highest = low, high
            if not lowest <= value <= highest:
                raise ValueError(f"{name} = {value} outside {lowest} .. {highest}")
        return self


def config_writes(writes, start=None):
    config = start if start is not None else Config()
    for index, value in writes:
        config, _ = config.write(index, value)
    return config


def result_image(results):
    """Result registers as (index, 32-bit value) in the order 0x20-0x24, 0x40-0x77."""
    image = [
        (0x20, results.inliers_geo & 0xFFFFFFFF),
        (0x21, results.inliers_pho & 0xFFFFFFFF),
        (0x22, results.rejects & 0xFFFFFFFF),
        (0x23, results.overflow),
        (0x24, results.frame_status),
    ]
    for e, value in enumerate(results.entries):
        unsigned = value & ((1 << 64) - 1)
        image.append((0x40 + 2 * e, unsigned & 0xFFFFFFFF))
        image.append((0x41 + 2 * e, unsigned >> 32))
    return image
