# ----------------------------------------------------------------------------
# address.py
# AXI byte address split into line, bank, row, region
# ----------------------------------------------------------------------------

from collections import namedtuple

ADDRESS_BITS     = 28
LINE_BYTES       = 64
LINE_BITS        = 22
CALIBRATION_LINE = (1 << LINE_BITS) - 1

Location = namedtuple("Location", "line byte column bank row region")


def split(address):
    if address < 0 or address >= (1 << ADDRESS_BITS):
        raise ValueError("address outside 28 bits")
    return Location(
        line   = (address >> 6) & CALIBRATION_LINE,
        byte   = address & 0x3F,
        column = ((address >> 6) & 0x7F) << 3,
        bank   = (address >> 13) & 0x3,
        row    = (address >> 15) & 0x1FFF,
        region = (address >> 20) & 0xFF)


def line_address(line):
    return line << 6


def is_calibration_line(address):
    """The last line is kept for read calibration, so AXI gets SLVERR there."""
    return split(address).line == CALIBRATION_LINE
