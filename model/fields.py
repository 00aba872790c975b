"""Header words, edge fields and the pictures they describe."""

from dataclasses import dataclass, field

import numpy as np

CTU = 64


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# edge segment field

def pack_edge(bs, len_p, len_q, qp):
    return bs | (len_p << 2) | (len_q << 5) | (qp << 8)


def unpack_edge(value):
    return value & 3, (value >> 2) & 7, (value >> 5) & 7, (value >> 8) & 63


# header words

@dataclass
class CtbParams:
    sao_luma_type: int = 0
    sao_luma_band: int = 0
    sao_luma_class: int = 0
    sao_luma_offsets: tuple = (0, 0, 0, 0)
    sao_chroma_type: int = 0
    sao_chroma_class: int = 0
    sao_cb_band: int = 0
    sao_cr_band: int = 0
    sao_cb_offsets: tuple = (0, 0, 0, 0)
    sao_cr_offsets: tuple = (0, 0, 0, 0)
    alf_luma: int = 0
    alf_luma_set: int = 0
    alf_cb: int = 0
    alf_cr: int = 0
    alf_cb_alt: int = 0
    alf_cr_alt: int = 0
    ccalf_cb: int = 0
    ccalf_cr: int = 0
    beta_offset: tuple = (0, 0, 0)
    tc_offset: tuple = (0, 0, 0)

    def words(self):
        h0 = self.sao_luma_type | (self.sao_luma_band << 2) | (self.sao_luma_class << 7)
        for i, offset in enumerate(self.sao_luma_offsets):
            h0 |= unsigned(offset, 6) << (9 + 6 * i)
        h0 |= self.sao_chroma_type << 33
        h0 |= self.sao_chroma_class << 35
        h0 |= self.sao_cb_band << 37
        h0 |= self.sao_cr_band << 42

        h1 = 0
        for i, offset in enumerate(self.sao_cb_offsets):
            h1 |= unsigned(offset, 6) << (6 * i)
        for i, offset in enumerate(self.sao_cr_offsets):
            h1 |= unsigned(offset, 6) << (24 + 6 * i)

        h2 = self.alf_luma | (self.alf_luma_set << 1) | (self.alf_cb << 6) | (self.alf_cr << 7)
        h2 |= (self.alf_cb_alt << 8) | (self.alf_cr_alt << 11)
        h2 |= (self.ccalf_cb << 14) | (self.ccalf_cr << 17)

        h3 = 0
        for comp in range(3):
            h3 |= unsigned(self.beta_offset[comp], 4) << (8 * comp)
            h3 |= unsigned(self.tc_offset[comp], 4) << (8 * comp + 4)
        return [h0, h1, h2, h3]

    @classmethod
    def from_words(cls, words):
        h0, h1, h2, h3 = words
        return cls(
            sao_luma_type=h0 & 3,
            sao_luma_band=(h0 >> 2) & 31,
            sao_luma_class=(h0 >> 7) & 3,
            sao_luma_offsets=tuple(signed(h0 >> (9 + 6 * i), 6) for i in range(4)),
            sao_chroma_type=(h0 >> 33) & 3,
            sao_chroma_class=(h0 >> 35) & 3,
            sao_cb_band=(h0 >> 37) & 31,
            sao_cr_band=(h0 >> 42) & 31,
            sao_cb_offsets=tuple(signed(h1 >> (6 * i), 6) for i in range(4)),
            sao_cr_offsets=tuple(signed(h1 >> (24 + 6 * i), 6) for i in range(4)),
            alf_luma=h2 & 1,
            alf_luma_set=(h2 >> 1) & 31,
            alf_cb=(h2 >> 6) & 1,
            alf_cr=(h2 >> 7) & 1,
            alf_cb_alt=(h2 >> 8) & 7,
            alf_cr_alt=(h2 >> 11) & 7,
            ccalf_cb=(h2 >> 14) & 7,
            ccalf_cr=(h2 >> 17) & 7,
            beta_offset=tuple(signed(h3 >> (8 * comp), 4) for comp in range(3)),
            tc_offset=tuple(signed(h3 >> (8 * comp + 4), 4) for comp in range(3)),
        )

    def sao(self, comp):
        if comp == 0:
            return (self.sao_luma_type, self.sao_luma_band, self.sao_luma_class,
                    self.sao_luma_offsets)
        if comp == 1:
            return (self.sao_chroma_type, self.sao_cb_band, self.sao_chroma_class,
                    self.sao_cb_offsets)
        return (self.sao_chroma_type, self.sao_cr_band, self.sao_chroma_class,
                self.sao_cr_offsets)


@dataclass
class Frame:
    """One picture with its side info, all in picture coordinates."""

    width: int
    height: int
    planes: list = None
    ctbs: list = None
    ver_luma: np.ndarray = None
    hor_luma: np.ndarray = None
    ver_chroma: np.ndarray = None
    hor_chroma: np.ndarray = None
    reach: int = 64
    meta: dict = field(default_factory=dict)

    def __post_init__(self):
        rows, cols = self.ctu_rows, self.ctu_cols
        if self.planes is None:
            self.planes = [np.zeros((self.height, self.width), np.int64),
                           np.zeros((self.height // 2, self.width // 2), np.int64),
                           np.zeros((self.height // 2, self.width // 2), np.int64)]
        if self.ctbs is None:
            self.ctbs = [[CtbParams() for _ in range(cols)] for _ in range(rows)]
        if self.ver_luma is None:
            self.ver_luma = np.zeros((self.height // 4, self.width // 4), np.int64)
            self.hor_luma = np.zeros((self.height // 4, self.width // 4), np.int64)
            self.ver_chroma = np.zeros((2, self.height // 8, self.width // 8), np.int64)
            self.hor_chroma = np.zeros((2, self.height // 8, self.width // 8), np.int64)

    @property
    def ctu_cols(self):
        return (self.width + CTU - 1) // CTU

    @property
    def ctu_rows(self):
        return (self.height + CTU - 1) // CTU

    def unit_size(self, row, col):
        unit_width = min(CTU, self.width - CTU * col)
        unit_height = min(CTU, self.height - CTU * row)
        return unit_width, unit_height

    def ctb_at(self, x, y, comp=0):
        scale = 1 if comp == 0 else 2
        return self.ctbs[(y * scale) // CTU][(x * scale) // CTU]

    def copy(self):
        return Frame(self.width, self.height,
                     [plane.copy() for plane in self.planes],
                     [[CtbParams(**vars(ctb)) for ctb in row] for row in self.ctbs],
                     self.ver_luma.copy(), self.hor_luma.copy(),
                     self.ver_chroma.copy(), self.hor_chroma.copy(),
                     self.reach, dict(self.meta))
