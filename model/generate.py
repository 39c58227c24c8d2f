import argparse
import os
import random
import sys

from field import PRIME, MASK, pack
from fold import slice_inverses
from block import (CONFIG, INVERSES, CHALLENGE, DATA, RESERVED_MASK, StimulusError,
                   make_header, arity8_of, round_lengths, pack_inverses, simulate)

OP_BEAT = 0x00
OP_IDLE = 0x01
OP_WAIT = 0x02
OP_STATUS = 0x03
OP_DONE = 0x04
OP_END = 0xFF


# STIMULUS BUILDING

def new_case(seed):
    return {'stream': [], 'expect': [], 'random': random.Random(seed), 'packets': [0, 0]}


def idle(case, cycles):
    case['stream'].append(('idle', cycles))


def wait(case, slot, count):
    case['stream'].append(('wait', slot, count))


def status(case):
    case['stream'].append(('status',))


def done(case, slot, count):
    """The bench checks here that exactly count packets of slot have left."""
    case['stream'].append(('done', slot, count))


def send(case, beats, expect='accept', gap=None):
    """Send beats as one packet with in_last on the final beat.

    gap is (beat index, cycles) for an idle stretch inside the packet.
    """
    for index, value in enumerate(beats):
        if gap and gap[0] == index:
            idle(case, gap[1])
        case['stream'].append(('beat', value, int(index == len(beats) - 1)))
    case['expect'].append(expect)


# SLICES

def random_element(rng):
    return tuple(rng.randrange(PRIME) for _ in range(4))


def new_slice(rng, slot, log_length, arities):
    length = 1 << log_length
    shift = rng.randrange(1, PRIME)
    return {
        'slot': slot,
        'log_length': log_length,
        'length': length,
        'arities': list(arities),
        'rounds': len(arities),
        'shift': shift,
        'betas': [random_element(rng) for _ in arities],
        'data': [random_element(rng) for _ in range(length)],
        'inverses': slice_inverses(shift, length, arities),
        'first_packet': None,
    }


def legal_rounds(log_length, arities):
    lengths = round_lengths(1 << log_length, arities)
    count = 0
    while count < 3 and lengths[count] >= 8:
        count += 1
    return count


def random_slice(rng, slot, log_length, rounds=None):
    arities = [rng.choice((4, 8)) for _ in range(3)]
    limit = legal_rounds(log_length, arities)
    if rounds is None or rounds > limit:
        rounds = rng.choice((limit, limit, rng.randint(1, limit)))
    return new_slice(rng, slot, log_length, arities[:rounds])


def junk_bits(rng, kind):
    """Random values in header bits that the packet type ignores."""
    bits = rng.getrandbits(128) & RESERVED_MASK
    if kind in (CONFIG, DATA):
        bits |= rng.getrandbits(2) << 5
    if kind != CONFIG:
        bits |= rng.getrandbits(9) << 32
    return bits


# PACKETS

def config_packet(piece, junk=0):
    arity8 = arity8_of(piece['arities'])
    if junk:
        arity8 |= (junk >> 41) & ~((1 << piece['rounds']) - 1) & 7
    return [make_header(CONFIG, piece['slot'], 1, 0, piece['log_length'], piece['rounds'],
                        arity8, junk)]


def inverses_payload(rng, piece, round_number, values=None):
    length = round_lengths(piece['length'], piece['arities'])[round_number - 1]
    arity = piece['arities'][round_number - 1]
    if values is None:
        values = piece['inverses'][round_number - 1]
    return pack_inverses(values, length, arity, lambda beat, word: rng.randrange(PRIME))


def inverses_packet(rng, piece, round_number, values=None, junk=0):
    payload = inverses_payload(rng, piece, round_number, values)
    header = make_header(INVERSES, piece['slot'], round_number, len(payload), reserved=junk)
    return [header] + payload


def challenge_packet(piece, round_number, beta=None, junk=0):
    if beta is None:
        beta = piece['betas'][round_number - 1]
    header = make_header(CHALLENGE, piece['slot'], round_number, 1, reserved=junk)
    return [header, pack(beta)]


def data_packet(piece, junk=0):
    header = make_header(DATA, piece['slot'], 1, piece['length'], reserved=junk)
    return [header] + [pack(value) for value in piece['data']]


def send_config(case, piece, expect='accept', junk=0):
    send(case, config_packet(piece, junk), expect)


def send_inverses(case, piece, round_number, expect='accept', junk=0):
    send(case, inverses_packet(case['random'], piece, round_number, junk=junk), expect)


def send_challenge(case, piece, round_number, expect='accept', junk=0):
    send(case, challenge_packet(piece, round_number, junk=junk), expect)


def send_data(case, piece, expect='accept', junk=0, gap=None):
    send(case, data_packet(piece, junk), expect, gap)
    if expect == 'accept':
        piece['first_packet'] = case['packets'][piece['slot']]
        case['packets'][piece['slot']] += piece['rounds']


def wait_round(case, piece, round_number):
    wait(case, piece['slot'], piece['first_packet'] + round_number)


def wait_final(case, piece):
    wait_round(case, piece, piece['rounds'])


def load(case, piece):
    """CONFIG, every challenge, every round's inverses, then DATA."""
    send_config(case, piece)
    for round_number in range(1, piece['rounds'] + 1):
        send_challenge(case, piece, round_number)
    for round_number in range(1, piece['rounds'] + 1):
        send_inverses(case, piece, round_number)
    send_data(case, piece)


# FILE WRITING

def line(op, flags, data):
    return f"{op:02x}{flags:02x}{data:032x}\n"


def finish(case, name):
    case['stream'].append(('end',))
    try:
        block = simulate(case['stream'])
    except StimulusError as error:
        raise StimulusError(f"{name}: {error}") from None

    # every packet must meet the fate the case intends
    outcomes = block['outcomes']
    if len(outcomes) != len(case['expect']):
        raise StimulusError(f"{name}: {len(outcomes)} packets parsed, {len(case['expect'])} sent")
    for index, (outcome, expect) in enumerate(zip(outcomes, case['expect'])):
        wanted, _, reason = expect.partition(':')
        if outcome['accepted'] != (wanted == 'accept') or (reason and reason not in outcome['reasons']):
            raise StimulusError(f"{name}: packet {index} expected {expect}, model gives {outcome}")
    for slot in range(2):
        if len(block['packets'][slot]) != case['packets'][slot]:
            raise StimulusError(f"{name}: slot {slot} makes {len(block['packets'][slot])} packets")

    stimulus = []
    statuses = iter(block['status'])
    for item in case['stream']:
        kind = item[0]
        if kind == 'beat':
            stimulus.append(line(OP_BEAT, item[2], item[1]))
        elif kind == 'idle':
            stimulus.append(line(OP_IDLE, 0, item[1]))
        elif kind == 'wait':
            stimulus.append(line(OP_WAIT, item[1], item[2]))
        elif kind == 'status':
            stimulus.append(line(OP_STATUS, next(statuses), 0))
        elif kind == 'done':
            stimulus.append(line(OP_DONE, item[1], item[2]))
        elif kind == 'end':
            stimulus.append(line(OP_END, next(statuses), 0))

    expected = []
    for slot, index in block['order']:
        for value, last in block['packets'][slot][index]:
            expected.append(line(OP_BEAT, last, value))
    expected.append(line(OP_END, 0, 0))
    return {f"{name}.stim.hex": ''.join(stimulus), f"{name}.expect.hex": ''.join(expected)}


# WORKLOAD AND SHORT

def case_workload(name, arity, seed):
    case = new_case(seed)
    rng = case['random']
    pieces = [new_slice(rng, slot, 11, [arity] * 3) for slot in (0, 1, 0)]

    # The slice loaded first keeps the lanes, so all its rounds leave before the first round
    # of the slice loaded while it folds
    load(case, pieces[0])
    load(case, pieces[1])
    wait_final(case, pieces[0])
    done(case, 1, 0)
    load(case, pieces[2])
    wait_final(case, pieces[1])
    done(case, 0, pieces[0]['rounds'])
    return finish(case, name)


def case_short(name, seed):
    case = new_case(seed)
    piece = new_slice(case['random'], 0, 6, [8, 4])
    send_config(case, piece)
    send_inverses(case, piece, 1)
    send_inverses(case, piece, 2)
    send_challenge(case, piece, 1)
    send_challenge(case, piece, 2)
    send_data(case, piece)
    return finish(case, name)


# RANDOM TRAFFIC

def slice_program(case, piece):
    """Steps of one slice; each step is a list of actions sent back to back."""
    rng = case['random']
    rounds = piece['rounds']

    timing = {}
    for round_number in range(1, rounds + 1):
        choices = ['before', 'after data'] + (['after wait'] if round_number > 1 else [])
        timing[round_number] = rng.choice(choices)
    after_wait = {}
    for round_number, when in timing.items():
        if when == 'after wait':
            after_wait.setdefault(rng.randint(1, round_number - 1), []).append(round_number)

    def junk(kind):
        return junk_bits(rng, kind) if rng.random() < 0.5 else 0

    early = []
    for round_number in range(1, rounds + 1):
        step = []
        if rng.random() < 0.2:
            decoy = [rng.randrange(PRIME) for _ in piece['inverses'][round_number - 1]]
            step.append(lambda r=round_number, d=decoy: send(
                case, inverses_packet(rng, piece, r, d, junk(INVERSES))))
        step.append(lambda r=round_number: send_inverses(case, piece, r, junk=junk(INVERSES)))
        early.append(step)
        if timing[round_number] == 'before':
            early.append([lambda r=round_number: send_challenge(case, piece, r, junk=junk(CHALLENGE))])
    rng.shuffle(early)

    # DATA and the challenges that follow it go out with no idle between
    load_step = [lambda: send_data(case, piece, junk=junk(DATA), gap=data_gap(rng, piece))]
    for round_number in range(1, rounds + 1):
        if timing[round_number] == 'after data':
            load_step.append(lambda r=round_number: send_challenge(case, piece, r, junk=junk(CHALLENGE)))

    late = []
    for round_number in range(1, rounds + 1):
        if round_number in after_wait or round_number == rounds or rng.random() < 0.3:
            step = [lambda r=round_number: wait_round(case, piece, r)]
            for challenged in after_wait.get(round_number, []):
                step.append(lambda r=challenged: send_challenge(case, piece, r, junk=junk(CHALLENGE)))
            late.append(step)

    return [[lambda: send_config(case, piece, junk=junk(CONFIG))]] + early + [load_step] + late


def data_gap(rng, piece):
    if rng.random() < 0.3:
        return (rng.randint(1, piece['length']), rng.randint(1, 12))
    return None


def case_random(name, seed, extra_lengths):
    case = new_case(seed)
    rng = case['random']

    log_lengths = list(range(3, 12)) + extra_lengths
    rng.shuffle(log_lengths)
    slots = [index % 2 for index in range(len(log_lengths))]
    rng.shuffle(slots)
    queues = [[], []]
    for slot, log_length in zip(slots, log_lengths):
        queues[slot].append(random_slice(rng, slot, log_length))

    programs = [[], []]
    while any(queues) or any(programs):
        for slot in range(2):
            if not programs[slot] and queues[slot]:
                programs[slot] = slice_program(case, queues[slot].pop(0))
        ready = [slot for slot in range(2) if programs[slot]]
        slot = rng.choice(ready)
        for action in programs[slot].pop(0):
            action()
        if rng.random() < 0.15:
            idle(case, rng.randint(1, 20))
    return finish(case, name)


# ERRORS

def background(case, state):
    """Keep the other slot busy with checked slices."""
    rng = case['random']
    if state['piece'] is not None:
        wait_final(case, state['piece'])
    state['piece'] = random_slice(rng, state['slot'], rng.randint(5, 8))
    load(case, state['piece'])


def missing_inverse_drop(case, slot, arities, sent_rounds):
    piece = new_slice(case['random'], slot, 7, arities)
    send_config(case, piece)
    send_challenge(case, piece, 1)
    for round_number in sent_rounds:
        send_inverses(case, piece, round_number)
    send_data(case, piece, 'drop:no inverses')


def free_drops(case, slot):
    rng = case['random']
    piece = new_slice(rng, slot, 6, [8])

    send(case, [make_header(0, slot)], 'drop:unknown type')
    status(case)
    send(case, [make_header(9, slot, 1, 2), 5, 6], 'drop:unknown type')
    send(case, [make_header(15, slot)], 'drop:unknown type')
    send(case, inverses_packet(rng, piece, 1), 'drop:slot state')
    packet = inverses_packet(rng, piece, 1)
    packet[1] = (packet[1] & ~MASK) | PRIME
    send(case, packet, 'drop:noncanonical')
    send(case, challenge_packet(piece, 1), 'drop:slot state')
    send(case, data_packet(piece), 'drop:slot state')

    for log_length, rounds, arity8 in ((2, 1, 0), (12, 1, 0), (15, 1, 0), (8, 0, 0),
                                       (5, 2, 1), (3, 2, 0), (6, 3, 3)):
        send(case, [make_header(CONFIG, slot, 1, 0, log_length, rounds, arity8)],
             'drop:config fields')
    send(case, config_packet(piece) * 2, 'drop:in_last late')
    header = config_packet(piece)[0]
    send(case, [header | (1 << 16), 0], 'drop:length')
    send(case, challenge_packet(piece, 1)[:1], 'drop:in_last early')


def configured_drops(case, slot, other):
    rng = case['random']

    def configure(log_length, arities):
        piece = new_slice(rng, slot, log_length, arities)
        send_config(case, piece)
        return piece

    piece = configure(6, [4, 4])
    send(case, [make_header(6, slot, 1, 1), 0], 'drop:unknown type')

    piece = configure(6, [8])
    send_inverses(case, piece, 1)
    send(case, [make_header(CONFIG, slot, 1, 0, 12, 1, 0)], 'drop:config fields')

    piece = configure(7, [8, 4])
    send_challenge(case, piece, 2)
    send(case, config_packet(new_slice(rng, slot, 5, [4])), 'drop:slot busy')
    background(case, other)

    # INVERSES defects
    piece = configure(9, [8, 8])
    packet = inverses_packet(rng, piece, 1)
    send(case, [packet[0] - (1 << 16)] + packet[1:-1], 'drop:length')

    piece = configure(9, [4, 8])
    packet = inverses_packet(rng, piece, 1)
    send(case, packet[:-3], 'drop:in_last early')

    piece = configure(8, [8, 4])
    send_inverses(case, piece, 1)
    packet = inverses_packet(rng, piece, 2)
    send(case, packet + config_packet(piece), 'drop:in_last late')

    piece = configure(8, [4])
    packet = inverses_packet(rng, piece, 1)
    packet[3] = (packet[3] & ~(MASK << 64)) | (PRIME << 64)
    send(case, packet, 'drop:noncanonical')
    background(case, other)

    # an ignored word past the last coset is still checked
    piece = configure(5, [4, 4])
    send_inverses(case, piece, 1)
    packet = inverses_packet(rng, piece, 2)
    packet[1] |= MASK << 96
    send(case, packet, 'drop:noncanonical')

    piece = configure(6, [8])
    packet = inverses_packet(rng, new_slice(rng, slot, 6, [8, 8]), 2)
    send(case, packet, 'drop:round above count')

    piece = configure(9, [8, 8, 8])
    send(case, [make_header(INVERSES, slot, 4, 1), 0], 'drop:round above count')
    status(case)

    # CHALLENGE defects
    piece = configure(6, [8, 4])
    send(case, [make_header(CHALLENGE, slot, 1, 2), 1, 2], 'drop:length')

    piece = configure(6, [8, 4])
    send(case, challenge_packet(piece, 1) + [0], 'drop:in_last late')

    piece = configure(6, [8, 4])
    send(case, challenge_packet(piece, 2)[:1], 'drop:in_last early')

    piece = configure(6, [8, 4])
    send(case, challenge_packet(piece, 2) + [make_header(DATA, slot, 1, 64)], 'drop:in_last late')
    background(case, other)

    piece = configure(6, [8, 4])
    beta = list(piece['betas'][0])
    beta[3] = PRIME
    send(case, challenge_packet(piece, 1, tuple(beta)), 'drop:noncanonical')

    piece = configure(6, [8, 4])
    send(case, challenge_packet(piece, 3, random_element(rng)), 'drop:round above count')

    piece = configure(6, [8, 4])
    send_challenge(case, piece, 1)
    send(case, challenge_packet(piece, 1, random_element(rng)), 'drop:challenge present')

    # DATA defects
    piece = configure(6, [4])
    send_inverses(case, piece, 1)
    packet = data_packet(piece)
    send(case, [packet[0] - (1 << 16)] + packet[1:-1], 'drop:length')

    piece = configure(6, [4])
    send_inverses(case, piece, 1)
    packet = data_packet(piece)
    send(case, [packet[0] + (1 << 16)] + packet[1:] + [0], 'drop:length')

    piece = configure(6, [4])
    send_inverses(case, piece, 1)
    send(case, data_packet(piece)[:1], 'drop:in_last early')
    background(case, other)


def loading_drops(case, slot, other):
    rng = case['random']

    def prepare(log_length, arities):
        piece = new_slice(rng, slot, log_length, arities)
        send_config(case, piece)
        for round_number in range(1, piece['rounds'] + 1):
            send_challenge(case, piece, round_number)
            send_inverses(case, piece, round_number)
        return piece

    piece = prepare(7, [8, 4])
    packet = data_packet(piece)
    packet[40] = (packet[40] & ~(MASK << 64)) | (PRIME << 64)
    send(case, packet, 'drop:noncanonical')

    piece = prepare(6, [4, 4])
    packet = data_packet(piece)
    packet[-1] |= MASK
    send(case, packet, 'drop:noncanonical')
    background(case, other)

    piece = prepare(7, [4, 8])
    send(case, data_packet(piece)[:100], 'drop:in_last early')

    piece = prepare(6, [8])
    extra = config_packet(new_slice(rng, slot, 6, [8])) + data_packet(piece)[:3]
    send(case, data_packet(piece) + extra, 'drop:in_last late')
    background(case, other)


def busy_drops(case, slot, other):
    rng = case['random']

    # round 2 and 3 challenges held back, so the slot cannot become FREE
    piece = new_slice(rng, slot, 8, [4, 8, 4])
    send_config(case, piece)
    for round_number in range(1, 4):
        send_inverses(case, piece, round_number)
    send_challenge(case, piece, 1)
    send_data(case, piece)

    send(case, [make_header(12, slot, 1, 1), 0], 'drop:unknown type')
    send(case, config_packet(new_slice(rng, slot, 6, [8])), 'drop:slot busy')
    send(case, [make_header(CONFIG, slot, 1, 0, 3, 3, 0)], 'drop:config fields')
    send(case, inverses_packet(rng, piece, 1), 'drop:slot state')
    send(case, data_packet(piece), 'drop:slot state')
    beta = list(random_element(rng))
    beta[0] = MASK
    send(case, challenge_packet(piece, 2, tuple(beta)), 'drop:noncanonical')
    send(case, challenge_packet(piece, 2, random_element(rng)) + [0], 'drop:in_last late')
    send(case, challenge_packet(piece, 2)[:1], 'drop:in_last early')
    send(case, [make_header(CHALLENGE, slot, 2, 0)], 'drop:length')
    send(case, challenge_packet(piece, 1, random_element(rng)), 'drop:challenge present')
    send(case, [make_header(CHALLENGE, slot, 4, 1), pack(random_element(rng))],
         'drop:round above count')
    background(case, other)

    # round 1 has started once its packet is out
    wait_round(case, piece, 1)
    send(case, challenge_packet(piece, 1, random_element(rng)), 'drop:challenge present')
    send_challenge(case, piece, 2)
    send(case, challenge_packet(piece, 2, random_element(rng)), 'drop:challenge present')
    wait_round(case, piece, 2)
    send(case, challenge_packet(piece, 2, random_element(rng)), 'drop:challenge present')
    send_challenge(case, piece, 3)
    send(case, challenge_packet(piece, 3, random_element(rng)), 'drop:challenge present')
    wait_final(case, piece)

    # challenges above a one-round count
    piece = new_slice(rng, slot, 6, [8])
    send_config(case, piece)
    send_inverses(case, piece, 1)
    send_data(case, piece)
    send(case, challenge_packet(new_slice(rng, slot, 6, [8, 4]), 2), 'drop:round above count')
    send(case, [make_header(CHALLENGE, slot, 3, 1), pack(random_element(rng))],
         'drop:round above count')
    send_challenge(case, piece, 1)
    wait_final(case, piece)

    # the slot still takes a full slice
    piece = random_slice(rng, slot, 8, 3)
    load(case, piece)
    wait_final(case, piece)


def case_errors(name, seed):
    case = new_case(seed)
    rng = case['random']
    status(case)

    # DATA without inverses comes first, while no earlier slice left any in the slot
    piece = new_slice(rng, 1, 6, [8])
    load(case, piece)
    wait_final(case, piece)
    status(case)
    missing_inverse_drop(case, 0, [4, 4], [])
    status(case)
    missing_inverse_drop(case, 0, [4, 4, 4], [1, 2])
    missing_inverse_drop(case, 1, [8, 4], [1])
    missing_inverse_drop(case, 1, [4, 4, 4], [1, 2])

    for target in (0, 1):
        other = {'slot': 1 - target, 'piece': None}
        background(case, other)
        free_drops(case, target)
        piece = random_slice(rng, target, 6, 2)
        load(case, piece)
        wait_final(case, piece)
        configured_drops(case, target, other)
        loading_drops(case, target, other)
        busy_drops(case, target, other)
        status(case)
        wait_final(case, other['piece'])
    return finish(case, name)


# STALE CHALLENGES AND EARLY CONFIG

def case_stale_challenge(name, seed):
    case = new_case(seed)
    rng = case['random']

    # challenges taken before a dropped DATA packet must not survive it
    first = new_slice(rng, 0, 8, [8, 4])
    send_config(case, first)
    send_challenge(case, first, 1)
    send_challenge(case, first, 2)
    send_inverses(case, first, 1)
    send_inverses(case, first, 2)
    packet = data_packet(first)
    packet[77] = (packet[77] & ~MASK) | PRIME
    send(case, packet, 'drop:noncanonical')
    status(case)

    second = dict(first, betas=[random_element(rng), random_element(rng)])
    send_config(case, second)
    send_challenge(case, second, 1)
    send_inverses(case, second, 1)
    send_inverses(case, second, 2)
    send_challenge(case, second, 2)
    send_data(case, second)
    wait_final(case, second)

    # the same after a dropped INVERSES packet, with the new challenge after DATA
    third = new_slice(rng, 0, 7, [4, 4])
    send_config(case, third)
    send_challenge(case, third, 1)
    send_challenge(case, third, 2)
    packet = inverses_packet(rng, third, 1)
    packet[-1] |= MASK << 32
    send(case, packet, 'drop:noncanonical')
    fourth = dict(third, betas=[random_element(rng), random_element(rng)])
    send_config(case, fourth)
    send_inverses(case, fourth, 1)
    send_inverses(case, fourth, 2)
    send_data(case, fourth)
    send_challenge(case, fourth, 1)
    send_challenge(case, fourth, 2)
    wait_final(case, fourth)

    # a round-2 challenge to a one-round slice is dropped and leaves no trace
    one_round = new_slice(rng, 1, 7, [8])
    send_config(case, one_round)
    send_inverses(case, one_round, 1)
    send_challenge(case, one_round, 1)
    send_data(case, one_round)
    send(case, challenge_packet(one_round, 2, random_element(rng)), 'drop:round above count')
    wait_final(case, one_round)

    following = new_slice(rng, 1, 7, [4, 8])
    send_config(case, following)
    send_inverses(case, following, 1)
    send_inverses(case, following, 2)
    send_challenge(case, following, 1)
    send_data(case, following)
    wait_round(case, following, 1)
    send_challenge(case, following, 2)
    wait_final(case, following)

    # and again with the next slice's round-2 challenge right after DATA
    one_round = new_slice(rng, 1, 6, [4])
    load(case, one_round)
    send(case, challenge_packet(one_round, 2, random_element(rng)), 'drop:round above count')
    wait_final(case, one_round)
    following = new_slice(rng, 1, 8, [8, 8])
    send_config(case, following)
    send_inverses(case, following, 1)
    send_inverses(case, following, 2)
    send_data(case, following)
    send_challenge(case, following, 1)
    send_challenge(case, following, 2)
    return finish(case, name)


def case_early_config(name, seed):
    case = new_case(seed)
    rng = case['random']
    plan = [(0, 6, [8]), (1, 9, [8, 4, 4]), (0, 5, [4]), (0, 8, [4, 8]), (1, 3, [8]),
            (1, 4, [4]), (0, 7, [8, 4]), (1, 6, [4, 4]), (0, 11, [8, 8, 8]), (1, 5, [4])]
    current = [None, None]
    for slot, log_length, arities in plan:
        piece = new_slice(rng, slot, log_length, arities)
        if current[slot] is not None:
            wait_final(case, current[slot])
        load(case, piece)
        current[slot] = piece
    return finish(case, name)


# CASE LIST

CASES = {
    'workload8': lambda name: case_workload(name, 8, 0x5108),
    'workload4': lambda name: case_workload(name, 4, 0x5104),
    'random1': lambda name: case_random(name, 0x7201, [5, 7]),
    'random2': lambda name: case_random(name, 0x7202, [4, 6, 8]),
    'errors': lambda name: case_errors(name, 0xE770),
    'stale_challenge': lambda name: case_stale_challenge(name, 0x57A1),
    'early_config': lambda name: case_early_config(name, 0xEA71),
    'short': lambda name: case_short(name, 0x5407),
}


def generate(names):
    files = {}
    for name in names:
        files.update(CASES[name](name))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--output', help="write the case files to this folder")
    parser.add_argument('--compare', help="fail if the files in this folder differ")
    parser.add_argument('cases', nargs='*', default=list(CASES))
    arguments = parser.parse_args()

    files = generate(arguments.cases)

    if arguments.output:
        os.makedirs(arguments.output, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(arguments.output, file_name), 'w') as handle:
                handle.write(text)
        print(f"wrote {len(files)} files to {arguments.output}")

    if arguments.compare:
        stale = []
        for file_name, text in files.items():
            path = os.path.join(arguments.compare, file_name)
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(file_name)
        if stale:
            print("differ from the generator: " + ' '.join(stale))
            return 1
        print(f"{len(files)} case files match the generator")
    return 0


if __name__ == '__main__':
    sys.exit(main())
