"""BabyBear field in Montgomery form, and its degree-4 extension."""

P = 15 * 2**27 + 1
R_BITS = 32
R = 1 << R_BITS
R_MASK = R - 1
P_PRIME = 0x77FFFFFF
R_MOD_P = R % P
R_INVERSE = pow(R, -1, P)
NONRESIDUE = 11


def to_mont(x):
    return x * R % P


def from_mont(x):
    return x * R_INVERSE % P


def mont_mul(a, b):
    """Montgomery product with one final subtraction, as the multiplier computes it."""
    product = a * b
    quotient = ((product & R_MASK) * P_PRIME) & R_MASK
    reduced = (product + quotient * P) >> R_BITS
    if reduced >= P:
        reduced -= P
    return reduced


def mac_reduced_sum(a, b, c):
    """(a * b + c * R + m * p) / R, the multiply-add's sum below 3p before its two subtractions of p."""
    product = a * b
    quotient = ((product & R_MASK) * P_PRIME) & R_MASK
    return ((product + quotient * P) >> R_BITS) + c


def mac(a, b, c):
    total = mont_mul(a, b) + c
    if total >= P:
        total -= P
    return total


def add(a, b):
    total = a + b
    if total >= P:
        total -= P
    return total


def sub(a, b):
    difference = a - b
    if difference < 0:
        difference += P
    return difference


# extension elements are tuples (e0, e1, e2, e3) of plain field values

def ext_add(a, b):
    return tuple((x + y) % P for x, y in zip(a, b))


def ext_sub(a, b):
    return tuple((x - y) % P for x, y in zip(a, b))


def ext_mul(a, b):
    result = [0] * 4
    for i in range(4):
        for j in range(4):
            term = a[i] * b[j]
            if i + j >= 4:
                result[i + j - 4] += NONRESIDUE * term
            else:
                result[i + j] += term
    return tuple(x % P for x in result)


def ext_fold(lo, hi, r):
    return ext_add(lo, ext_mul(r, ext_sub(hi, lo)))


def ext_to_mont(a):
    return tuple(to_mont(x) for x in a)


def ext_from_mont(a):
    return tuple(from_mont(x) for x in a)


def challenge_registers(r):
    """Montgomery values of r0..r3 and 11*r0..11*r3 for CHALLENGE 0..7."""
    plain = list(r) + [NONRESIDUE * x % P for x in r]
    return [to_mont(x) for x in plain]


def fold_challenge_index(k, j):
    """Challenge register that multiplies d_j in coefficient k of r * d."""
    return (k - j) % 4 + (4 if j > k else 0)
