"""Reference model of the Craton-NDP gather-reduce function, on bit patterns."""

RANKS = 4
ELEMENTS_PER_SLICE = 32
TABLES = 8
BURST_BITS = 27
LOOKUPS_PER_WORD = 8
BEATS_PER_BAG = 16
FLUSH_WORDS = 8

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
SIGN_BIT = 0x80000000


# Lookup decode

def decode_lookup(word):
    """Split a 32-bit lookup into its fields."""
    return {
        "last": (word >> 31) & 1,
        "table": (word >> 28) & 0x7,
        "valid": (word >> 27) & 1,
        "row": word & ((1 << 27) - 1),
    }


def encode_lookup(row, table=0, last=0, valid=1):
    return (last << 31) | (table << 28) | (valid << 27) | (row & ((1 << 27) - 1))


def split_index_word(index_word):
    """The eight lookups of a 256-bit host index word, lookup 0 first."""
    return [(index_word >> (32 * k)) & 0xFFFFFFFF for k in range(LOOKUPS_PER_WORD)]


def join_index_word(lookups):
    if len(lookups) != LOOKUPS_PER_WORD:
        raise ValueError("an index word holds exactly eight lookups")
    word = 0
    for k, lookup in enumerate(lookups):
        word |= (lookup & 0xFFFFFFFF) << (32 * k)
    return word


# Address map

def burst_address(table_base, table, row):
    return (table_base[table] + row) % (1 << BURST_BITS)


def dram_address(burst):
    """DRAM fields of a burst address. The column is C[9:0] with C[3:0] zero."""
    return {
        "bank_group": burst & 0x7,
        "bank": (burst >> 3) & 0x3,
        "column": ((burst >> 5) & 0x3F) << 4,
        "row": (burst >> 11) & 0xFFFF,
    }


# Number formats

def bf16_to_fp32(bits):
    return (bits & 0xFFFF) << 16


def _fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def is_nan(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction != 0


def is_infinity(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == 0xFF and fraction == 0


def is_subnormal(bits):
    _, exponent, fraction = _fields(bits)
    return exponent == 0 and fraction != 0


def is_zero(bits):
    return bits & 0x7FFFFFFF == 0


def load_value(bits):
    """Value that the first addend of a bag loads into its accumulator."""
    if is_nan(bits):
        return QUIET_NAN
    if is_subnormal(bits):
        return bits & SIGN_BIT
    return bits


# FP32 addition

def _round_to_nearest_even(magnitude, shift):
    """Drop the low `shift` bits of magnitude, rounding to nearest even."""
    if shift <= 0:
        return magnitude << -shift
    kept = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
    return kept


def fp32_add(a, b):
    """a + b under the engine's accumulation rules, on FP32 bit patterns."""
    sign_a, exponent_a, fraction_a = _fields(a)
    sign_b, exponent_b, fraction_b = _fields(b)

    # NaN and infinity
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    if is_infinity(a) and is_infinity(b):
        return a if sign_a == sign_b else QUIET_NAN
    if is_infinity(a):
        return a
    if is_infinity(b):
        return b

    # Subnormal operands count as zeros of their sign
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0
    if zero_a and zero_b:
        return SIGN_BIT if sign_a and sign_b else 0
    if zero_a:
        return b
    if zero_b:
        return a

    # Exact signed sum on a common scale of 2**(low_exponent - 150)
    significand_a = (1 << 23) | fraction_a
    significand_b = (1 << 23) | fraction_b
    low_exponent = min(exponent_a, exponent_b)
    term_a = significand_a << (exponent_a - low_exponent)
    term_b = significand_b << (exponent_b - low_exponent)
    exact = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if exact == 0:
        return 0
    sign = 1 if exact < 0 else 0
    magnitude = -exact if sign else exact

    # Round to a 24-bit significand
    shift = magnitude.bit_length() - 24
    significand = _round_to_nearest_even(magnitude, shift)
    if significand == 1 << 24:
        significand >>= 1
        shift += 1
    exponent = low_exponent + shift

    # Overflow and flush
    if exponent >= 0xFF:
        return (sign << 31) | POSITIVE_INFINITY
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (significand & 0x7FFFFF)


def accumulate(addends):
    """Sum of FP32 addends in order, the first one loading the accumulator."""
    if not addends:
        raise ValueError("a bag has at least one addend")
    total = load_value(addends[0])
    for addend in addends[1:]:
        total = fp32_add(total, addend)
    return total


# Gather and reduce

def reduce_stream(lookups, table_base, read_slice):
    """Bag results of a lookup stream.

    table_base holds the eight table bases. Every rank uses the same set for
    the whole stream, because a base can change only while the engine is
    idle. read_slice(rank, burst) returns the 32 BF16 elements of that rank's
    slice, element 0 first. Each bag is a list of 128 FP32 sums, element
    32r+e taken from element e of rank r. Lookups after the last `last` form
    an open bag and give no result.
    """
    bags = []
    open_addends = None
    for lookup in lookups:
        fields = decode_lookup(lookup)
        if not fields["valid"]:
            continue
        if open_addends is None:
            open_addends = [[] for _ in range(RANKS * ELEMENTS_PER_SLICE)]
        burst = burst_address(table_base, fields["table"], fields["row"])
        for rank in range(RANKS):
            elements = read_slice(rank, burst)
            for element in range(ELEMENTS_PER_SLICE):
                addend = bf16_to_fp32(elements[element])
                open_addends[ELEMENTS_PER_SLICE * rank + element].append(addend)
        if fields["last"]:
            bags.append([accumulate(addends) for addends in open_addends])
            open_addends = None
    return bags


def read_words(elements):
    """The two 256-bit DFI read words of a slice, word 0 first."""
    words = []
    for half in range(2):
        word = 0
        for j in range(16):
            word |= (elements[16 * half + j] & 0xFFFF) << (16 * j)
        words.append(word)
    return words


def flush_words(rank_sums):
    """The eight 128-bit flush words of one rank's 32 sums."""
    words = []
    for w in range(FLUSH_WORDS):
        word = 0
        for i in range(4):
            word |= rank_sums[4 * w + i] << (32 * i)
        words.append(word)
    return words


def result_beats(bag):
    """The sixteen 256-bit host result beats of a bag of 128 sums."""
    beats = []
    for k in range(BEATS_PER_BAG):
        beat = 0
        for rank in range(RANKS):
            low = bag[ELEMENTS_PER_SLICE * rank + 2 * k]
            high = bag[ELEMENTS_PER_SLICE * rank + 2 * k + 1]
            beat |= low << (64 * rank)
            beat |= high << (64 * rank + 32)
        beats.append(beat)
    return beats
