"""Sizes read from the RTL package, so that models and vectors follow the built channel count."""

import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parents[1]


def num_channels():
    text = (ROOT / "rtl" / "tdcp_pkg.sv").read_text()
    return int(re.search(r"NUM_CHANNELS\s*=\s*(\d+)\s*;", text).group(1))


def group_size():
    text = (ROOT / "rtl" / "tdcp_pkg.sv").read_text()
    return int(re.search(r"GROUP_SIZE\s*=\s*(\d+)\s*;", text).group(1))
