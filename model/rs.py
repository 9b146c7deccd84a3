from model import gf

N = 255
K = 251
PARITY = N - K


def generator():
    poly = [1]
    for root in range(PARITY):
        poly = gf.poly_mul(poly, [1, gf.alpha(root)])
    return poly


GENERATOR = generator()


def encode(message):
    # symbol j is the coefficient of x^(254 - j), so the list is already highest power first
    if len(message) != K:
        raise ValueError("message must have %d symbols" % K)
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= gf.mul(feedback, GENERATOR[i + 1])
    return list(message) + remainder


def syndromes(codeword):
    return [gf.poly_eval(codeword, gf.alpha(i)) for i in range(PARITY)]


class Decode:
    def __init__(self, status, expected, corrections, syndrome):
        self.status = status
        self.expected = expected
        self.corrections = corrections
        self.syndromes = syndrome

    @property
    def uncorrectable(self):
        return self.status == "uncorrectable"

    @property
    def corrected(self):
        return self.status == "corrected"


def solve(syndrome):
    s0, s1, s2, s3 = syndrome
    if not any(syndrome):
        return 0, (0, 0, 0)
    det = gf.mul(s1, s1) ^ gf.mul(s0, s2)
    product = gf.mul(s1, s3) ^ gf.mul(s2, s2)
    if det:
        sigma1 = gf.mul(s1, s2) ^ gf.mul(s0, s3)
        return 2, (det, sigma1, product)
    if product == 0 and s0 and s1:
        return 1, (s0, s1, 0)
    return None, None


def decode(codeword):
    syndrome = syndromes(codeword)
    expected, sigma = solve(syndrome)
    if expected == 0:
        return Decode("clean", 0, [], syndrome)
    if expected is None:
        return Decode("uncorrectable", None, [], syndrome)

    sigma0, sigma1, sigma2 = sigma
    omega0 = gf.mul(syndrome[0], sigma0)
    omega1 = gf.mul(syndrome[1], sigma0) ^ gf.mul(syndrome[0], sigma1)
    a = gf.div(omega0, sigma1)
    b = gf.div(omega1, sigma1)

    corrections = []
    for symbol in range(N):
        x = gf.alpha(symbol + 1)
        if sigma0 ^ gf.mul(sigma1, x) ^ gf.mul(sigma2, gf.mul(x, x)):
            continue
        corrections.append((symbol, gf.mul(a, gf.alpha(254 - symbol)) ^ b))
    if len(corrections) != expected:
        return Decode("uncorrectable", expected, [], syndrome)
    return Decode("corrected", expected, corrections, syndrome)


def correct(codeword, result):
    fixed = list(codeword)
    for symbol, value in result.corrections:
        fixed[symbol] ^= value
    return fixed
