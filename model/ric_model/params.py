"""Design parameters"""

import re
from pathlib import Path

PACKAGE_FILE = Path(__file__).resolve().parents[2] / "rtl" / "ric_pkg.sv"


def num_paths_from_package(path=PACKAGE_FILE):
    """NUM_PATHS from the RTL package (``localparam int NUM_PATHS = N;``)."""
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+NUM_PATHS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"NUM_PATHS not found in {path}")
    value = int(match.group(1))
    if not 3 <= value <= 5:
        raise ValueError(f"NUM_PATHS = {value} is outside 3 to 5")
    return value
