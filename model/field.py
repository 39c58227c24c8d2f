PRIME = 0x78000001
RADIX_BITS = 32
RADIX = 1 << RADIX_BITS
MASK = RADIX - 1
NEG_INVERSE = 0x77FFFFFF            # -p^-1 mod 2^32
RADIX_SQUARED = RADIX * RADIX % PRIME
NONRESIDUE = 11                     # X^4 = 11 in the extension
GENERATOR = 31                      # generates the multiplicative group


# BASE FIELD, MONTGOMERY FORM

def mont_reduce(value, neg_inverse=NEG_INVERSE):
    low = (value * neg_inverse) & MASK
    result = (value + low * PRIME) >> RADIX_BITS
    if result >= PRIME:
        result -= PRIME
    return result


def to_mont(value):
    return mont_reduce((value % PRIME) * RADIX_SQUARED)


def from_mont(residue):
    return mont_reduce(residue)


def add(a, b):
    total = a + b
    if total >= PRIME:
        total -= PRIME
    return total


def sub(a, b):
    difference = a - b
    if difference < 0:
        difference += PRIME
    return difference


def mul(a, b):
    return mont_reduce(a * b)


def power(base, exponent):
    result = ONE
    while exponent:
        if exponent & 1:
            result = mul(result, base)
        base = mul(base, base)
        exponent >>= 1
    return result


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero")
    return power(a, PRIME - 2)


def is_canonical(word):
    return 0 <= word < PRIME


ONE = to_mont(1)
ELEVEN = to_mont(NONRESIDUE)


# QUARTIC EXTENSION

EXT_ZERO = (0, 0, 0, 0)
EXT_ONE = (ONE, 0, 0, 0)


def ext_add(a, b):
    return tuple(add(x, y) for x, y in zip(a, b))


def ext_sub(a, b):
    return tuple(sub(x, y) for x, y in zip(a, b))


def ext_scale(scalar, a):
    return tuple(mul(scalar, x) for x in a)


def ext_mul(a, b):
    a0, a1, a2, a3 = a
    b0, b1, b2, b3 = b

    # products that wrap past X^3 pick up X^4 = 11
    high0 = add(add(mul(a1, b3), mul(a2, b2)), mul(a3, b1))
    high1 = add(mul(a2, b3), mul(a3, b2))
    high2 = mul(a3, b3)

    c0 = add(mul(a0, b0), mul(ELEVEN, high0))
    c1 = add(add(mul(a0, b1), mul(a1, b0)), mul(ELEVEN, high1))
    c2 = add(add(add(mul(a0, b2), mul(a1, b1)), mul(a2, b0)), mul(ELEVEN, high2))
    c3 = add(add(add(mul(a0, b3), mul(a1, b2)), mul(a2, b1)), mul(a3, b0))
    return (c0, c1, c2, c3)


def ext_power(base, exponent):
    result = EXT_ONE
    while exponent:
        if exponent & 1:
            result = ext_mul(result, base)
        base = ext_mul(base, base)
        exponent >>= 1
    return result


# PACKING

def pack(element):
    value = 0
    for index, word in enumerate(element):
        value |= word << (32 * index)
    return value


def unpack(value):
    return tuple((value >> (32 * index)) & MASK for index in range(4))


def ext_to_mont(coefficients):
    return tuple(to_mont(c) for c in coefficients)


def ext_from_mont(element):
    return tuple(from_mont(c) for c in element)
