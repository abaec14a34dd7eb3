from .wfp import (
    FORMAT_24,
    FORMAT_FP8,
    LINE_BYTES,
    Command,
    Memory,
    Tile,
    decode_row,
    fetch_tile,
    row_extents,
)
