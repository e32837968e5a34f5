# Montargis-ICP reference model

from .arith import asr, rhu, rhe, sat, narrow, reciprocal, RECIP_TABLE
from .words import (SourcePoint, TargetPixel, pack_source, unpack_source, pack_target, unpack_target,
                    ring_header, ring_packet, unpack_ring_header)
from .registers import Config, config_writes, result_image, ENTRY_PAIRS, entry_index
from .icp import Options, Results, run_frame, process_point, frame_rows

__all__ = [
    "asr", "rhu", "rhe", "sat", "narrow", "reciprocal", "RECIP_TABLE",
    "SourcePoint", "TargetPixel", "pack_source", "unpack_source", "pack_target", "unpack_target",
    "ring_header", "ring_packet", "unpack_ring_header",
    "Config", "config_writes", "result_image", "ENTRY_PAIRS", "entry_index",
    "Options", "Results", "run_frame", "process_point", "frame_rows",
]
