import argparse
import random
import sys

import field
from field import PRIME, RADIX, to_mont, from_mont, ext_to_mont, ext_from_mont
from fold import root_of_unity, fold_coset, fold_constants, slice_inverses, fold_slice
from block import (StimulusError, make_header, pack_inverses, unpack_inverses,
                   inverse_beat_count)
import generate


class CheckFailed(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailed(message)


# PLAIN ARITHMETIC FOR REFERENCE
# Standard-form integers mod p, kept apart from the Montgomery code under test.

def plain_ext_mul(a, b, nonresidue=field.NONRESIDUE):
    product = [0] * 7
    for i in range(4):
        for j in range(4):
            product[i + j] += a[i] * b[j]
    return tuple((product[i] + nonresidue * (product[i + 4] if i < 3 else 0)) % PRIME
                 for i in range(4))


def plain_ext_add(a, b):
    return tuple((x + y) % PRIME for x, y in zip(a, b))


def plain_ext_scale(scalar, a):
    return tuple(scalar * x % PRIME for x in a)


def plain_ext_power(base, exponent):
    result = (1, 0, 0, 0)
    while exponent:
        if exponent & 1:
            result = plain_ext_mul(result, base)
        base = plain_ext_mul(base, base)
        exponent >>= 1
    return result


def evaluate(coefficients, point):
    """Extension-valued polynomial at a base-field point, by Horner."""
    result = (0, 0, 0, 0)
    for coefficient in reversed(coefficients):
        result = plain_ext_add(plain_ext_scale(point, result), coefficient)
    return result


def direct_fold(coefficients, arity, beta):
    """f(x) = sum_j x^j f_j(x^k) folds to sum_j beta^j f_j."""
    folded = []
    for index in range(len(coefficients) // arity):
        total = (0, 0, 0, 0)
        weight = (1, 0, 0, 0)
        for j in range(arity):
            total = plain_ext_add(total, plain_ext_mul(weight, coefficients[index * arity + j]))
            weight = plain_ext_mul(weight, beta)
        folded.append(total)
    return folded


def random_plain_element(rng):
    return tuple(rng.randrange(PRIME) for _ in range(4))


# CHECKS

def check_montgomery(neg_inverse=field.NEG_INVERSE):
    require((PRIME * neg_inverse + 1) % RADIX == 0, f"{neg_inverse:#x} is not -p^-1 mod 2^32")
    require(PRIME == (1 << 31) - (1 << 27) + 1, "p is not 2^31 - 2^27 + 1")
    require(neg_inverse == (1 << 31) - (1 << 27) - 1, "-p^-1 is not 2^31 - 2^27 - 1")

    rng = random.Random(1)
    radix_inverse = pow(RADIX, -1, PRIME)
    for _ in range(2000):
        a = rng.randrange(PRIME)
        b = rng.randrange(PRIME)
        reduced = field.mont_reduce(a * b, neg_inverse)
        require(reduced == a * b * radix_inverse % PRIME, f"REDC({a} * {b}) = {reduced}")
        require(from_mont(to_mont(a)) == a, f"round trip of {a}")
        require(from_mont(field.mul(to_mont(a), to_mont(b))) == a * b % PRIME, "mul")
        require(from_mont(field.add(to_mont(a), to_mont(b))) == (a + b) % PRIME, "add")
        require(from_mont(field.sub(to_mont(a), to_mont(b))) == (a - b) % PRIME, "sub")
        if a:
            require(field.mul(field.inverse(to_mont(a)), to_mont(a)) == field.ONE, "inverse")
    require(field.mont_reduce((PRIME - 1) * (PRIME - 1), neg_inverse) < PRIME, "REDC range")


def check_extension(nonresidue=field.NONRESIDUE):
    # quartic criterion: X^4 - a is irreducible iff a is a non-square and p = 1 mod 4
    require(pow(nonresidue, (PRIME - 1) // 2, PRIME) == PRIME - 1, f"{nonresidue} is a square")
    require(PRIME % 4 == 1, "p is not 1 mod 4")

    # Rabin test: X^(p^4) = X, and no factor of degree 1 or 2
    x = (0, 1, 0, 0)

    def ring_power(base, exponent):
        result = (1, 0, 0, 0)
        while exponent:
            if exponent & 1:
                result = plain_ext_mul(result, base, nonresidue)
            base = plain_ext_mul(base, base, nonresidue)
            exponent >>= 1
        return result

    require(ring_power(x, PRIME ** 4) == x, "X^(p^4) != X")
    frobenius2 = ring_power(x, PRIME ** 2)
    difference = list(frobenius2)
    difference[1] = (difference[1] - 1) % PRIME
    modulus = [(-nonresidue) % PRIME, 0, 0, 0, 1]
    require(len(polynomial_gcd(modulus, difference)) == 1,
            f"X^4 - {nonresidue} has a factor of degree 1 or 2")

    # the model's multiplier against the plain one, and the field property
    rng = random.Random(2)
    for _ in range(200):
        a = random_plain_element(rng)
        b = random_plain_element(rng)
        product = ext_from_mont(field.ext_mul(ext_to_mont(a), ext_to_mont(b)))
        require(product == plain_ext_mul(a, b, nonresidue), "extension product")
        require(field.unpack(field.pack(ext_to_mont(a))) == ext_to_mont(a), "pack round trip")
    for _ in range(4):
        a = ext_to_mont(random_plain_element(rng))
        require(field.ext_power(a, PRIME ** 4 - 1) == field.EXT_ONE, "a^(p^4 - 1) != 1")


def polynomial_gcd(a, b):
    def trim(poly):
        poly = [c % PRIME for c in poly]
        while len(poly) > 1 and poly[-1] == 0:
            poly.pop()
        return poly

    a, b = trim(a), trim(b)
    while b != [0]:
        while len(a) >= len(b) and a != [0]:
            factor = a[-1] * pow(b[-1], -1, PRIME) % PRIME
            offset = len(a) - len(b)
            for index, coefficient in enumerate(b):
                a[offset + index] -= factor * coefficient
            a = trim(a)
        a, b = b, a
    return a


def check_roots(generator=field.GENERATOR):
    for factor in (2, 3, 5):
        require(pow(generator, (PRIME - 1) // factor, PRIME) != 1, f"{generator} is not a generator")
    for log_order in range(1, 28):
        order = 1 << log_order
        root = root_of_unity(order, generator)
        require(pow(root, order, PRIME) == 1 and pow(root, order // 2, PRIME) != 1,
                f"w_{order} has the wrong order")
    require(root_of_unity(4, generator) == 1728404513, "w_4 differs from the interface")
    require(root_of_unity(8, generator) == 1592366214, "w_8 differs from the interface")
    for arity in (4, 8):
        twiddles, scale = fold_constants(arity)
        require(field.mul(twiddles[1], to_mont(root_of_unity(arity))) == field.ONE, "twiddle")
        require(from_mont(scale) * arity % PRIME == 1, "1/k")


def check_coset_fold(corrupt=False):
    rng = random.Random(3)
    for arity in (4, 8):
        for trial in range(40):
            coefficients = [random_plain_element(rng) for _ in range(arity * 4)]
            beta = random_plain_element(rng)
            point = rng.randrange(1, PRIME)
            root = root_of_unity(arity)

            values = [ext_to_mont(evaluate(coefficients, point * pow(root, index, PRIME) % PRIME))
                      for index in range(arity)]
            if corrupt and trial == 7:
                values[3] = (field.add(values[3][0], field.ONE),) + values[3][1:]
            folded = ext_from_mont(fold_coset(values, to_mont(pow(point, -1, PRIME)),
                                              ext_to_mont(beta)))

            expected = evaluate(direct_fold(coefficients, arity, beta), pow(point, arity, PRIME))
            require(folded == expected, f"arity {arity} coset fold, trial {trial}")


def check_chained_fold(corrupt=False):
    rng = random.Random(4)
    length = 256
    for arities in ([8, 4, 8], [4, 8, 4]):
        shift = rng.randrange(1, PRIME)
        coefficients = [random_plain_element(rng) for _ in range(length)]
        betas = [random_plain_element(rng) for _ in arities]

        root = root_of_unity(length)
        data = [ext_to_mont(evaluate(coefficients, shift * pow(root, index, PRIME) % PRIME))
                for index in range(length)]
        inverses = slice_inverses(shift, length, arities)
        if corrupt:
            inverses[1][3] = field.add(inverses[1][3], field.ONE)
        rounds = fold_slice(data, arities, [ext_to_mont(beta) for beta in betas], inverses)

        # each round's output is the folded polynomial on the squared-up domain
        size = length
        for number, (arity, beta, output) in enumerate(zip(arities, betas, rounds), 1):
            coefficients = direct_fold(coefficients, arity, beta)
            shift = pow(shift, arity, PRIME)
            size //= arity
            root = root_of_unity(size)
            expected = [evaluate(coefficients, shift * pow(root, index, PRIME) % PRIME)
                        for index in range(size)]
            require([ext_from_mont(value) for value in output] == expected,
                    f"arities {arities}, round {number}")


def check_packet_model(corrupt=False):
    """A whole slice through the port-level model, against direct evaluation."""
    rng = random.Random(5)
    for arities in ([8, 4, 8], [4, 4, 4]):
        case = generate.new_case(6)
        piece = generate.new_slice(case['random'], 1, 8, arities)
        coefficients = [random_plain_element(rng) for _ in range(piece['length'])]
        root = root_of_unity(piece['length'])
        piece['data'] = [ext_to_mont(evaluate(coefficients,
                                              piece['shift'] * pow(root, index, PRIME) % PRIME))
                         for index in range(piece['length'])]

        generate.send_config(case, piece)
        for round_number in (3, 1, 2):
            packet = generate.inverses_packet(case['random'], piece, round_number)
            if corrupt and round_number == 2:
                words = list(field.unpack(packet[1]))
                words[0], words[1] = words[1], words[0]
                packet[1] = field.pack(words)
            generate.send(case, packet)
        generate.send_challenge(case, piece, 2)
        generate.send_data(case, piece)
        generate.send_challenge(case, piece, 3)
        generate.send_challenge(case, piece, 1)
        files = generate.finish(case, 'check')
        lines = files['check.expect.hex'].split()

        size = piece['length']
        shift = piece['shift']
        position = 0
        for number, (arity, beta) in enumerate(zip(arities, piece['betas']), 1):
            coefficients = direct_fold(coefficients, arity, ext_from_mont(beta))
            shift = pow(shift, arity, PRIME)
            size //= arity
            header = make_header(5, 1, number, size)
            require(lines[position] == f"0000{header:032x}", f"round {number} header")
            root = root_of_unity(size)
            for index in range(size):
                value = evaluate(coefficients, shift * pow(root, index, PRIME) % PRIME)
                last = int(index == size - 1)
                word = field.pack(ext_to_mont(value))
                require(lines[position + 1 + index] == f"00{last:02x}{word:032x}",
                        f"arities {arities}, round {number}, element {index}")
            position += size + 1
        require(lines[position] == 'ff' + '0' * 34, "end line")


def check_inverse_layout(corrupt=False):
    """Every coset appears exactly once in an INVERSES payload, and round-trips."""
    for length in (8, 16, 32, 64, 2048):
        for arity in (4, 8):
            cosets = length // arity
            inverses = list(range(100, 100 + cosets))
            beats = pack_inverses(inverses, length, arity, lambda beat, word: 7)
            if corrupt and length == 64 and arity == 4:
                beats = beats[1:] + beats[:1]
            require(len(beats) == inverse_beat_count(length, arity), "beat count")
            require(unpack_inverses(beats, length, arity) == inverses,
                    f"layout at n = {length}, arity {arity}")


def check_outcome_tags(corrupt=False):
    """The generator must reject a case whose intended outcome the model does not give."""
    case = generate.new_case(7)
    piece = generate.new_slice(case['random'], 0, 5, [4])
    generate.send_config(case, piece)
    generate.send(case, generate.config_packet(piece), 'accept' if corrupt else 'drop:slot busy')
    generate.finish(case, 'check')


def check_timing_guard(corrupt=False):
    """A CONFIG that may meet the slot FREE or busy must be refused as a stimulus."""
    case = generate.new_case(8)
    piece = generate.new_slice(case['random'], 0, 5, [4])
    generate.load(case, piece)
    if not corrupt:
        generate.wait_final(case, piece)
    generate.send_config(case, generate.new_slice(case['random'], 0, 5, [4]))
    try:
        generate.finish(case, 'check')
    except StimulusError as error:
        raise CheckFailed(str(error))


def check_done_guard(corrupt=False):
    """A packet count that the slot cannot have reached must be refused as a stimulus."""
    case = generate.new_case(9)
    piece = generate.new_slice(case['random'], 0, 5, [4])
    generate.load(case, piece)
    generate.wait_final(case, piece)
    generate.done(case, 0, 2 if corrupt else 1)
    try:
        generate.finish(case, 'check')
    except StimulusError as error:
        raise CheckFailed(str(error))


# RUNNER

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--neg-inverse', type=lambda text: int(text, 0), default=field.NEG_INVERSE)
    parser.add_argument('--nonresidue', type=int, default=field.NONRESIDUE)
    parser.add_argument('--generator', type=int, default=field.GENERATOR)
    arguments = parser.parse_args()

    # each check runs once as given, and once on a bad input where it must fail
    checks = [
        ('montgomery constants', lambda: check_montgomery(arguments.neg_inverse),
         lambda: check_montgomery(field.NEG_INVERSE ^ 2)),
        ('irreducible extension', lambda: check_extension(arguments.nonresidue),
         lambda: check_extension(9)),
        ('roots of unity', lambda: check_roots(arguments.generator),
         lambda: check_roots(4)),
        ('coset fold', check_coset_fold, lambda: check_coset_fold(corrupt=True)),
        ('chained fold', check_chained_fold, lambda: check_chained_fold(corrupt=True)),
        ('inverses layout', check_inverse_layout, lambda: check_inverse_layout(corrupt=True)),
        ('packet model', check_packet_model, lambda: check_packet_model(corrupt=True)),
        ('outcome tags', check_outcome_tags, lambda: check_outcome_tags(corrupt=True)),
        ('timing guard', check_timing_guard, lambda: check_timing_guard(corrupt=True)),
        ('packet count guard', check_done_guard, lambda: check_done_guard(corrupt=True)),
    ]

    passed = 0
    failed = 0
    for name, good, bad in checks:
        try:
            good()
            print(f"PASS {name}")
            passed += 1
        except (CheckFailed, StimulusError) as error:
            print(f"FAIL {name}: {error}")
            failed += 1

        try:
            bad()
            print(f"FAIL {name} (negative): a bad input passed")
            failed += 1
        except (CheckFailed, StimulusError) as error:
            print(f"PASS {name} (negative): {error}")
            passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
