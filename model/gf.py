PRIMITIVE = 0x11D
ORDER = 255

EXP = [0] * (2 * ORDER)
LOG = [0] * 256

value = 1
for power in range(ORDER):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= PRIMITIVE
for power in range(ORDER, 2 * ORDER):
    EXP[power] = EXP[power - ORDER]
del value, power


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power(a, n):
    if n == 0:
        return 1
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % ORDER]


def alpha(n):
    return EXP[n % ORDER]


def inverse(a):
    # same as the solver: a^254, which maps zero to zero
    return power(a, 254)


def div(a, b):
    return mul(a, inverse(b))


def poly_eval(coefficients, x):
    # coefficients from the highest power down
    result = 0
    for coefficient in coefficients:
        result = mul(result, x) ^ coefficient
    return result


def poly_mul(p, q):
    result = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            result[i + j] ^= mul(a, b)
    return result
