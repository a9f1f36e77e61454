"""Saved-state record packing"""

from .arithmetic import pack_complex, to_field, to_signed, unpack_complex

NUM_LANES = 8
NUM_SETS = 16
RECORD_BITS = 2048
RECORD_WORDS = 8
SRAM_WORD_BITS = 256
AHB_WORDS = 64
TAP_BITS = 18
COVARIANCE_BITS = 24


def record_length(num_paths):
    """Bits in use: 8 x P taps of 36 bits and P^2 values of 24 bits."""
    return 288 * num_paths + 24 * num_paths * num_paths


def pack_record(taps, covariance, num_paths):
    """Pack a record into one 2048-bit int.

    taps: taps[k][p] = (I, Q) of lane k, path p, Q2.16.
    covariance: the P^2 values in record order (Engine.values()), Q2.22.
    """
    record = 0
    for lane in range(NUM_LANES):
        for path in range(num_paths):
            record |= pack_complex(taps[lane][path], TAP_BITS) << (36 * (num_paths * lane + path))
    base = 288 * num_paths
    for index, value in enumerate(covariance):
        record |= to_field(value, COVARIANCE_BITS) << (base + COVARIANCE_BITS * index)
    return record


def unpack_record(record, num_paths):
    """Unpack a record into (taps[k][p], covariance values), every field read as signed."""
    taps = [
        [unpack_complex(record >> (36 * (num_paths * lane + path)), TAP_BITS) for path in range(num_paths)]
        for lane in range(NUM_LANES)
    ]
    base = 288 * num_paths
    covariance = [
        to_signed(record >> (base + COVARIANCE_BITS * index), COVARIANCE_BITS)
        for index in range(num_paths * num_paths)
    ]
    return taps, covariance


def record_sram_words(record, set_index):
    """Place a record in the state SRAM pair.

    Returns {(sram, address): 256-bit word}: record word w goes to SRAM w mod 2 at
    address 4 * set_index + (w >> 1).
    """
    words = {}
    for w in range(RECORD_WORDS):
        word = record >> (SRAM_WORD_BITS * w) & ((1 << SRAM_WORD_BITS) - 1)
        words[(w & 1, 4 * set_index + (w >> 1))] = word
    return words


def record_from_sram(srams, set_index):
    """Read set set_index back from srams[sram][address] (two lists of 64 ints)."""
    record = 0
    for w in range(RECORD_WORDS):
        record |= srams[w & 1][4 * set_index + (w >> 1)] << (SRAM_WORD_BITS * w)
    return record


def record_ahb_words(record):
    """The 64 32-bit AHB words of a record, word i at byte offset 4i of its set (bits 32i and up)."""
    return [record >> (32 * i) & 0xFFFF_FFFF for i in range(AHB_WORDS)]


def record_from_ahb_words(words):
    """Inverse of record_ahb_words."""
    record = 0
    for i, word in enumerate(words):
        record |= (word & 0xFFFF_FFFF) << (32 * i)
    return record


def ahb_address(set_index, word_index):
    """Byte address of AHB word word_index of saved set set_index."""
    return 0x4000 + 0x100 * set_index + 4 * word_index
