"""The whole filter chain on one picture."""

from .alf import alf_chroma, alf_luma, ccalf
from .deblock import deblock
from .sao import sao_picture


def run_chain(frame, registers):
    deblocked = deblock(frame)
    sao_out = sao_picture(frame, deblocked)
    luma, classes = alf_luma(frame, registers, sao_out[0])
    chroma = []
    for comp in (1, 2):
        filtered = alf_chroma(frame, registers, sao_out[comp], comp)
        chroma.append(ccalf(frame, registers, sao_out[0], filtered, comp))
    return {
        "deblocked": deblocked,
        "sao": sao_out,
        "alf": [luma] + chroma,
        "classes": classes,
    }
