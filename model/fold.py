from field import (PRIME, GENERATOR, EXT_ZERO, to_mont, power, inverse,
                   ext_add, ext_mul, ext_scale)


def root_of_unity(order, generator=GENERATOR):
    if (PRIME - 1) % order:
        raise ValueError(f"no subgroup of order {order}")
    return pow(generator, (PRIME - 1) // order, PRIME)


_constants = {}


def fold_constants(arity):
    if arity not in _constants:
        root = power(to_mont(GENERATOR), (PRIME - 1) // arity)
        root_inverse = inverse(root)
        twiddles = [power(root_inverse, index) for index in range(arity)]
        scale = inverse(to_mont(arity))
        _constants[arity] = (twiddles, scale)
    return _constants[arity]


def fold_coset(values, shift_inverse, beta):
    arity = len(values)
    twiddles, scale = fold_constants(arity)

    # inverse DFT, scaled by 1/k
    coefficients = []
    for j in range(arity):
        total = EXT_ZERO
        for index, value in enumerate(values):
            total = ext_add(total, ext_scale(twiddles[(j * index) % arity], value))
        coefficients.append(ext_scale(scale, total))

    # Horner in z = beta / x
    point = ext_scale(shift_inverse, beta)
    result = coefficients[-1]
    for coefficient in reversed(coefficients[:-1]):
        result = ext_add(ext_mul(result, point), coefficient)
    return result


def fold_round(values, arity, beta, shift_inverses):
    stride = len(values) // arity
    return [fold_coset(values[coset::stride], shift_inverses[coset], beta)
            for coset in range(stride)]


# DOMAINS

def coset_inverses(shift, length, arity):
    """Montgomery inverses of x_c = shift * w_length^c for every coset c of one round."""
    root = root_of_unity(length)
    point = shift % PRIME
    result = []
    for _ in range(length // arity):
        result.append(to_mont(pow(point, -1, PRIME)))
        point = point * root % PRIME
    return result


def slice_inverses(shift, length, arities):
    """Per-round inverses for a slice on the domain shift * <w_length>, natural order.

    Round r + 1 sees the image of round r's domain under x -> x^k, so its shift
    is the previous shift raised to the previous arity.
    """
    result = []
    for arity in arities:
        result.append(coset_inverses(shift, length, arity))
        shift = pow(shift, arity, PRIME)
        length //= arity
    return result


def fold_slice(data, arities, betas, inverses):
    rounds = []
    values = data
    for arity, beta, shift_inverses in zip(arities, betas, inverses):
        values = fold_round(values, arity, beta, shift_inverses)
        rounds.append(values)
    return rounds
