"""Fixed-point helpers"""


def rnd(value, shift):
    """Round half up: (value + 2^(shift-1)) >> shift, arithmetic shift, shift >= 1."""
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    """Limit value to the signed range of the given width."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high
    if value < low:
        return low
    return value


def clamp(value, low, high):
    """Limit value to low .. high."""
    return low if value < low else high if value > high else value


def cmul(a, b):
    """Full-width complex product of two (I, Q) pairs."""
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """Full-width product a * conj(b) of two (I, Q) pairs."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def to_signed(value, bits):
    """Read the low bits of value as a two's-complement field."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    """Two's-complement field of the given width, as a non-negative int."""
    return value & ((1 << bits) - 1)


def pack_complex(pair, bits):
    """Pack (I, Q) into one word, I in the low field."""
    return to_field(pair[0], bits) | to_field(pair[1], bits) << bits


def unpack_complex(word, bits):
    """Unpack a word of two fields into (I, Q), I from the low field."""
    return (to_signed(word, bits), to_signed(word >> bits, bits))
