import random

import pytest

from model import gf, rs


def random_codeword(rng):
    return rs.encode([rng.getrandbits(8) for _ in range(rs.K)])


def add_errors(rng, codeword, count):
    received = list(codeword)
    for symbol in rng.sample(range(rs.N), count):
        received[symbol] ^= 1 + rng.getrandbits(8) % 255
    return received


def test_field():
    assert gf.EXP[1] == 0x02
    assert gf.EXP[8] == 0x1D
    assert len(set(gf.EXP[:255])) == 255
    for a in range(1, 256):
        assert gf.mul(a, gf.inverse(a)) == 1
    assert gf.inverse(0) == 0


def test_generator_coefficients():
    assert rs.GENERATOR == [1, 15, 54, 120, 64]
    for root in range(4):
        assert gf.poly_eval(rs.GENERATOR, gf.alpha(root)) == 0


def test_encode_is_systematic_and_clean():
    rng = random.Random(1)
    message = [rng.getrandbits(8) for _ in range(rs.K)]
    codeword = rs.encode(message)
    assert codeword[:rs.K] == message
    assert rs.syndromes(codeword) == [0, 0, 0, 0]
    assert rs.decode(codeword).status == "clean"


def test_parity_is_remainder():
    # m(x) = x^0 alone gives the remainder of x^4 divided by g(x)
    message = [0] * (rs.K - 1) + [1]
    assert rs.encode(message)[rs.K:] == [15, 54, 120, 64]


@pytest.mark.parametrize("count", [1, 2])
def test_round_trip(count):
    rng = random.Random(10 + count)
    for _ in range(200):
        codeword = random_codeword(rng)
        received = add_errors(rng, codeword, count)
        result = rs.decode(received)
        assert result.status == "corrected"
        assert result.expected == count
        assert len(result.corrections) == count
        assert rs.correct(received, result) == codeword


def test_parity_symbol_errors():
    rng = random.Random(5)
    codeword = random_codeword(rng)
    received = list(codeword)
    received[251] ^= 0x33
    received[254] ^= 0x80
    result = rs.decode(received)
    assert sorted(symbol for symbol, _ in result.corrections) == [251, 254]
    assert rs.correct(received, result) == codeword


def test_three_errors_are_flagged_or_miscorrected():
    rng = random.Random(7)
    flagged = 0
    miscorrected = 0
    trials = 300
    for _ in range(trials):
        codeword = random_codeword(rng)
        received = add_errors(rng, codeword, 3)
        result = rs.decode(received)
        if result.uncorrectable:
            flagged += 1
            continue
        fixed = rs.correct(received, result)
        # the code has distance 5, so the decoder can only land on another codeword
        assert fixed != codeword
        assert rs.syndromes(fixed) == [0, 0, 0, 0]
        assert len(result.corrections) <= 2
        miscorrected += 1
    assert flagged + miscorrected == trials
    assert flagged > trials // 4
    assert miscorrected > trials // 10


def test_solver_cases():
    assert rs.solve([0, 0, 0, 0])[0] == 0
    # one error of value 1 at locator alpha^5
    x = gf.alpha(5)
    single = [1, x, gf.mul(x, x), gf.mul(gf.mul(x, x), x)]
    expected, sigma = rs.solve(single)
    assert expected == 1 and sigma == (1, x, 0)
    # S0 = 0 with det = 0 is not a single error
    assert rs.solve([0, 0, 0, 7]) == (None, None)


def test_error_value_formula():
    rng = random.Random(9)
    codeword = random_codeword(rng)
    received = list(codeword)
    received[3] ^= 0x5A
    received[200] ^= 0xA5
    result = rs.decode(received)
    assert dict(result.corrections) == {3: 0x5A, 200: 0xA5}


def test_repeated_root_is_uncorrectable():
    # sigma1 = 0 leaves one distinct root for two expected errors
    rng = random.Random(11)
    for _ in range(100000):
        error = [0] * rs.N
        for symbol in rng.sample(range(rs.N), 3):
            error[symbol] = 1 + rng.getrandbits(8) % 255
        expected, sigma = rs.solve(rs.syndromes(error))
        if expected == 2 and sigma[1] == 0:
            break
    else:
        raise AssertionError("no pattern with a repeated root found")
    assert rs.decode(error).uncorrectable
