"""Register file contents that the filters read."""

from .fields import signed
from .tables import ALF_CLASS_TO_FILTER, ALF_FIXED_COEFF

ADDR_CONTROL = 0x01
ADDR_NEXT_SIZE = 0x02
ADDR_NEXT_REACH = 0x03
ADDR_ALF_STAGE = 0x10
ADDR_ALF_COMMIT = 0x14
ADDR_CHROMA_ALT = 0x20
ADDR_CCALF = 0x30

FIXED_SETS = 16
CLASSES = 25


def pack_luma_entry(coeffs, clips):
    value = 0
    for i in range(12):
        value |= (coeffs[i] & 0xFF) << (8 * i)
        value |= (clips[i] & 3) << (96 + 2 * i)
    return value


def pack_chroma_alt(coeffs, clips):
    word0 = 0
    for i in range(4):
        word0 |= (coeffs[i] & 0xFF) << (8 * i)
    word1 = (coeffs[4] & 0xFF) | ((coeffs[5] & 0xFF) << 8)
    for i in range(6):
        word1 |= (clips[i] & 3) << (16 + 2 * i)
    return word0, word1


def pack_ccalf(coeffs):
    word0 = 0
    for i in range(4):
        word0 |= (coeffs[i] & 0xFF) << (8 * i)
    word1 = 0
    for i in range(4, 7):
        word1 |= (coeffs[i] & 0xFF) << (8 * (i - 4))
    return word0, word1


def luma_entry_writes(set_index, class_index, coeffs, clips):
    entry = pack_luma_entry(coeffs, clips)
    writes = [(ADDR_ALF_STAGE + i, (entry >> (32 * i)) & 0xFFFFFFFF) for i in range(4)]
    writes.append((ADDR_ALF_COMMIT, CLASSES * set_index + class_index))
    return writes


class RegisterFile:
    def __init__(self):
        self.stage = [0, 0, 0, 0]
        self.luma_sets = [None] * (8 * CLASSES)
        self.chroma_alt = [0] * 16
        self.ccalf = [0] * 16
        self.next_size = 0
        self.next_reach = 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if ADDR_ALF_STAGE <= address < ADDR_ALF_STAGE + 4:
            self.stage[address - ADDR_ALF_STAGE] = data
        elif address == ADDR_ALF_COMMIT:
            entry = data & 0xFF
            if entry < len(self.luma_sets):
                self.luma_sets[entry] = (self.stage[0] | (self.stage[1] << 32)
                                         | (self.stage[2] << 64)
                                         | ((self.stage[3] & 0xFFFFFF) << 96))
        elif ADDR_CHROMA_ALT <= address < ADDR_CHROMA_ALT + 16:
            self.chroma_alt[address - ADDR_CHROMA_ALT] = data
        elif ADDR_CCALF <= address < ADDR_CCALF + 16:
            self.ccalf[address - ADDR_CCALF] = data
        elif address == ADDR_NEXT_SIZE:
            self.next_size = data
        elif address == ADDR_NEXT_REACH:
            self.next_reach = data

    def copy(self):
        other = RegisterFile()
        other.stage = list(self.stage)
        other.luma_sets = list(self.luma_sets)
        other.chroma_alt = list(self.chroma_alt)
        other.ccalf = list(self.ccalf)
        other.next_size = self.next_size
        other.next_reach = self.next_reach
        return other

    def luma_filter(self, set_index, class_index):
        """Coefficients and clipping indices of one class of a luma set (0-15 fixed)."""
        if set_index < FIXED_SETS:
            row = ALF_FIXED_COEFF[ALF_CLASS_TO_FILTER[set_index][class_index]]
            return list(row), [0] * 12
        if set_index >= FIXED_SETS + 8:
            raise ValueError(f"luma filter set {set_index} does not exist")
        entry = self.luma_sets[CLASSES * (set_index - FIXED_SETS) + class_index]
        if entry is None:
            raise ValueError(f"luma set {set_index - FIXED_SETS} class {class_index} never committed")
        coeffs = [signed(entry >> (8 * i), 8) for i in range(12)]
        clips = [(entry >> (96 + 2 * i)) & 3 for i in range(12)]
        return coeffs, clips

    def chroma_filter(self, alternative):
        word0 = self.chroma_alt[2 * alternative]
        word1 = self.chroma_alt[2 * alternative + 1]
        coeffs = [signed(word0 >> (8 * i), 8) for i in range(4)]
        coeffs += [signed(word1, 8), signed(word1 >> 8, 8)]
        clips = [(word1 >> (16 + 2 * i)) & 3 for i in range(6)]
        return coeffs, clips

    def ccalf_filter(self, index):
        word0 = self.ccalf[2 * index]
        word1 = self.ccalf[2 * index + 1]
        return ([signed(word0 >> (8 * i), 8) for i in range(4)]
                + [signed(word1 >> (8 * i), 8) for i in range(3)])
