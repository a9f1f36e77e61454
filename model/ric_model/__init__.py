"""Remote interference canceller reference model

Public API:

- ``Canceller``, ``Change``, ``BlockRecord``, ``DetectionRecord``, ``RunResult``: the whole block
- ``Lane`` and ``FEED_TAPS``: one lane partition
- ``RegressorGenerator``, ``INTERPOLATOR``, ``pack_bank``, ``unpack_bank``
- ``Engine``: covariance and gain engine
- ``Correlator``, ``peak_search``, ``magnitude``, ``history_entry``, ``pack_candidate``
- ``pack_record``, ``unpack_record`` and the state SRAM and AHB mappings
- ``rnd``, ``sat`` and the complex helpers
- ``num_paths_from_package``: P from rtl/ric_pkg.sv
"""

from .arithmetic import clamp, cmul, cmul_conj, pack_complex, rnd, sat, to_field, to_signed, unpack_complex
from .canceller import BlockRecord, Canceller, Change, DetectionRecord, RunResult
from .correlator import (
    Correlator,
    Detection,
    det_path_word,
    history_entry,
    magnitude,
    pack_candidate,
    peak_search,
    unpack_candidate,
    unpack_history_entry,
)
from .engine import Engine
from .lane import (
    FEED_TAPS,
    FRAME_CLEAR,
    FRAME_LOAD,
    FRAME_NONE,
    FRAME_SNAPSHOT,
    LANE_CTRL_RESET,
    Lane,
)
from .params import num_paths_from_package
from .record import (
    ahb_address,
    pack_record,
    record_ahb_words,
    record_from_ahb_words,
    record_from_sram,
    record_length,
    record_sram_words,
    unpack_record,
)
from .regressor import INTERPOLATOR, RegressorGenerator, pack_bank, unpack_bank
