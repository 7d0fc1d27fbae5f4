# Entiat-TMU reference model

from collections import namedtuple

OP_REAL = 0
OP_IMAG = 1

# STATUS bits
STATUS_INVALID = 1
STATUS_OVERFLOW = 2
STATUS_DROPPED = 4
STATUS_BITS = STATUS_INVALID | STATUS_OVERFLOW | STATUS_DROPPED

GRID_BITS = 86
GRID_LSB_EXP = -48
QNAN32 = 0x7FC00000
PINF32 = 0x7F800000
NINF32 = 0xFF800000

# Prove that 32 of the largest products fit the grid
LARGEST_PRODUCT = (2047 * 2047) << 58
assert 32 * LARGEST_PRODUCT < 1 << (GRID_BITS - 1)

Half = namedtuple("Half", "kind sign significand exponent")
Lane = namedtuple("Lane", "sum nan pinf ninf invalid")


def decode_fp16(word):
    sign = (word >> 15) & 1
    exponent = (word >> 10) & 0x1F
    mantissa = word & 0x3FF

    if exponent == 0:
        return Half("zero", sign, 0, 0)
    if exponent == 31 and mantissa == 0:
        return Half("inf", sign, 0, 0)
    if exponent == 31:
        kind = "qnan" if mantissa & 0x200 else "snan"
        return Half(kind, sign, 0, 0)
    return Half("normal", sign, 1024 + mantissa, exponent)


def place_product(x, y, negate):
    """Return (grid value, nan, pinf, ninf, invalid) of one FP16 product."""
    a = decode_fp16(x)
    b = decode_fp16(y)
    sign = a.sign ^ b.sign ^ negate
    kinds = (a.kind, b.kind)

    # Check NaN operands ahead of Inf and zero
    if "snan" in kinds:
        return 0, True, False, False, True
    if "qnan" in kinds:
        return 0, True, False, False, False

    # Turn Inf times zero into an invalid NaN
    if "inf" in kinds:
        if "zero" in kinds:
            return 0, True, False, False, True
        return 0, False, sign == 0, sign == 1, False

    if "zero" in kinds:
        return 0, False, False, False, False

    # Place the exact product with its LSB at 2^-48
    magnitude = (a.significand * b.significand) << (a.exponent + b.exponent - 2)
    assert magnitude <= LARGEST_PRODUCT
    return (-magnitude if sign else magnitude), False, False, False, False


def lane_sum(op, a_pairs, b_pairs):
    """Sum one element's 32 products on the grid.

    Returns (sum_int, nan, pinf, ninf, invalid). sum_int counts units of
    2^-48 and leaves out every product that raised a special bit.
    """
    assert op in (OP_REAL, OP_IMAG)
    assert len(a_pairs) == 16 and len(b_pairs) == 16
    total = 0
    nan = pinf = ninf = invalid = False

    for a_word, b_word in zip(a_pairs, b_pairs):
        a_real, a_imag = a_word & 0xFFFF, (a_word >> 16) & 0xFFFF
        b_real, b_imag = b_word & 0xFFFF, (b_word >> 16) & 0xFFFF

        # Pick the product operands and the cross-product negation
        if op == OP_REAL:
            products = ((a_real, b_real, 0), (a_imag, b_imag, 1))
        else:
            products = ((a_real, b_imag, 0), (a_imag, b_real, 0))

        for x, y, negate in products:
            value, p_nan, p_pinf, p_ninf, p_invalid = place_product(x, y, negate)
            total += value
            nan |= p_nan
            pinf |= p_pinf
            ninf |= p_ninf
            invalid |= p_invalid

    assert -(1 << (GRID_BITS - 1)) <= total < 1 << (GRID_BITS - 1)
    return Lane(total, nan, pinf, ninf, invalid)


def round_fp32(numerator, scale_exp):
    """Round numerator * 2^scale_exp to FP32, nearest even, flush to zero.

    Returns (word, overflow). The numerator must not be zero.
    """
    assert numerator != 0
    sign = 1 if numerator < 0 else 0
    magnitude = abs(numerator)

    # Keep 24 significant bits with round to nearest even
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift

    # Check the range with an unbounded exponent
    exponent = shift + scale_exp + 23
    if exponent > 127:
        return (sign << 31) | PINF32, True
    if exponent < -126:
        return sign << 31, False
    return (sign << 31) | ((exponent + 127) << 23) | (kept - (1 << 23)), False


def decode_fp32(word):
    """Return (kind, sign, signed integer value in units of 2^-149)."""
    sign = (word >> 31) & 1
    exponent = (word >> 23) & 0xFF
    mantissa = word & 0x7FFFFF

    if exponent == 255 and mantissa == 0:
        return "inf", sign, 0
    if exponent == 255:
        return ("qnan" if mantissa & 0x400000 else "snan"), sign, 0
    if exponent == 0 and mantissa == 0:
        return "zero", sign, 0
    if exponent == 0:
        return "subnormal", sign, -mantissa if sign else mantissa
    magnitude = (0x800000 + mantissa) << (exponent - 1)
    return "normal", sign, -magnitude if sign else magnitude


def complete(sum_int, nan, pinf, ninf, invalid, c_word, zero_start):
    """Add C to a lane sum and round once. Returns (word, invalid, overflow)."""
    # Read C, or +0 in its place
    if zero_start:
        c_word = 0
    kind, c_sign, c_value = decode_fp32(c_word)

    # Merge the special bits of C
    nan = nan or kind in ("qnan", "snan")
    pinf = pinf or (kind == "inf" and c_sign == 0)
    ninf = ninf or (kind == "inf" and c_sign == 1)
    invalid = invalid or kind == "snan" or (pinf and ninf)

    if nan or (pinf and ninf):
        return QNAN32, invalid, False
    if pinf:
        return PINF32, invalid, False
    if ninf:
        return NINF32, invalid, False

    # Return C itself on a zero sum, which keeps -0. The hardware must not add
    # such a C on its window either, where a C far below the grid would round away.
    # A subnormal C is then a subnormal result and flushes to a zero of its sign.
    if sum_int == 0:
        if kind in ("zero", "subnormal"):
            return c_sign << 31, invalid, False
        return c_word, invalid, False

    # Add exactly in units of 2^-149, where the grid LSB 2^-48 is 2^101 units and
    # a subnormal C counts at its own value
    exact = (sum_int << 101) + c_value
    if exact == 0:
        return 0, invalid, False
    word, overflow = round_fp32(exact, -149)
    return word, invalid, overflow


def decode_op(op_word):
    return {
        "opcode": op_word & 3,
        "a_bank": (op_word >> 2) & 1,
        "b_bank": (op_word >> 3) & 1,
        "b_slot": (op_word >> 4) & 1,
        "c_bank": (op_word >> 5) & 1,
        "zero_start": (op_word >> 6) & 1,
    }


def tile_op(op_word, a_tile, b_tile, c_tile):
    """Run one instruction on A[i][k], B[k][j] and C[i][j].

    Returns (new C tile, invalid, overflow). A reserved opcode leaves C as it
    is and raises nothing.
    """
    fields = decode_op(op_word)
    opcode = fields["opcode"]
    zero_start = fields["zero_start"]
    if opcode not in (OP_REAL, OP_IMAG):
        return [list(row) for row in c_tile], False, False

    invalid_any = overflow_any = False
    c_new = []
    for i in range(16):
        row = []
        for j in range(16):
            column = [b_tile[k][j] for k in range(16)]
            lane = lane_sum(opcode, a_tile[i], column)
            word, invalid, overflow = complete(*lane, c_tile[i][j], zero_start)
            row.append(word)
            invalid_any |= invalid
            overflow_any |= overflow
        c_new.append(row)
    return c_new, invalid_any, overflow_any


def is_reserved(op_word):
    return decode_op(op_word)["opcode"] not in (OP_REAL, OP_IMAG)


def op_status(op_word, invalid, overflow):
    """Return the STATUS bits that one op sets, dropped for a reserved opcode."""
    if is_reserved(op_word):
        return STATUS_DROPPED
    return (STATUS_INVALID if invalid else 0) | (STATUS_OVERFLOW if overflow else 0)


def status_cycle(status, events=0, clear=0):
    """Run STATUS through one core cycle with its flag events and write data.

    Returns (read value, new value). A read sees STATUS as it stood before the
    cycle, and a flag set in the cycle of a write that clears it stays set.
    """
    read = status & STATUS_BITS
    return read, ((status & ~clear) | events) & STATUS_BITS
