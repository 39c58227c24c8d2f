from field import is_canonical, pack, unpack
from fold import fold_round

CONFIG = 1
INVERSES = 2
CHALLENGE = 3
DATA = 4
RESULT = 5


class StimulusError(Exception):
    """The stimulus cannot complete, or its outcome depends on the block's timing."""


# HEADERS

def make_header(kind, slot=0, round_number=1, length=0, log_length=0, rounds=0,
                arity8=0, reserved=0):
    word = reserved
    word |= kind & 0xF
    word |= (slot & 1) << 4
    word |= ((round_number - 1) & 3) << 5
    word |= (length & 0xFFFF) << 16
    word |= (log_length & 0xF) << 32
    word |= (rounds & 3) << 36
    word |= (arity8 & 7) << 38
    return word


def parse_header(word):
    return {
        'type': word & 0xF,
        'slot': (word >> 4) & 1,
        'round': ((word >> 5) & 3) + 1,
        'length': (word >> 16) & 0xFFFF,
        'log_length': (word >> 32) & 0xF,
        'rounds': (word >> 36) & 3,
        'arity8': (word >> 38) & 7,
    }


# bits a header may carry without changing its meaning
RESERVED_MASK = (0x1FF << 7) | (((1 << 128) - 1) ^ ((1 << 41) - 1))


def arities_of(rounds, arity8):
    return [8 if (arity8 >> index) & 1 else 4 for index in range(rounds)]


def arity8_of(arities):
    return sum(1 << index for index, arity in enumerate(arities) if arity == 8)


def round_lengths(length, arities):
    lengths = []
    for arity in arities:
        lengths.append(length)
        length //= arity
    return lengths


def config_legal(log_length, rounds, arity8):
    if not 3 <= log_length <= 11 or not 1 <= rounds <= 3:
        return False
    return min(round_lengths(1 << log_length, arities_of(rounds, arity8))) >= 8


# INVERSES LAYOUT

def inverse_beat_count(length, arity):
    gathers = length // 8
    per_beat = 4 if arity == 8 else 2
    return (gathers + per_beat - 1) // per_beat


def inverse_word_cosets(length, arity, beat):
    """Coset held by each word of one INVERSES beat, None past the last coset."""
    gathers = length // 8
    if arity == 8:
        cosets = [4 * beat + word for word in range(4)]
        return [coset if coset < gathers else None for coset in cosets]
    result = []
    for half in range(2):
        gather = 2 * beat + half
        if gather < gathers:
            result += [gather, gather + gathers]
        else:
            result += [None, None]
    return result


def pack_inverses(inverses, length, arity, filler):
    """INVERSES payload beats; filler(beat, word) supplies the ignored words."""
    beats = []
    for beat in range(inverse_beat_count(length, arity)):
        words = []
        for word, coset in enumerate(inverse_word_cosets(length, arity, beat)):
            words.append(filler(beat, word) if coset is None else inverses[coset])
        beats.append(pack(words))
    return beats


def unpack_inverses(beats, length, arity):
    inverses = [None] * (length // arity)
    for beat, value in enumerate(beats):
        words = unpack(value)
        for word, coset in enumerate(inverse_word_cosets(length, arity, beat)):
            if coset is not None:
                inverses[coset] = words[word]
    return inverses


# OUTBOUND PACKETS

def result_packet(slot, round_number, values):
    header = make_header(RESULT, slot, round_number, len(values))
    beats = [(header, 0)]
    beats += [(pack(value), 0) for value in values]
    beats[-1] = (beats[-1][0], 1)
    return beats


# BLOCK STATE

def new_slot():
    return {
        'state': 'FREE',        # FREE, CONFIGURED or ACTIVE (READY, FOLDING, DRAINING)
        'length': 0,
        'rounds': 0,
        'arities': [],
        'inverses': {},
        'challenges': {},
        'held': set(),          # rounds whose inverses were ever accepted
        'values': None,
        'next_round': 1,
        'final_packet': 0,
    }


def free_slot(slot):
    slot['state'] = 'FREE'
    slot['inverses'] = {}
    slot['challenges'] = {}
    slot['values'] = None


def uncertain(slot):
    """True when an ACTIVE slot may already have become FREE."""
    if slot['state'] != 'ACTIVE':
        return False
    return all(r in slot['challenges'] for r in range(1, slot['rounds'] + 1))


def advance(block, slot_index):
    slot = block['slots'][slot_index]
    while slot['next_round'] <= slot['rounds'] and slot['next_round'] in slot['challenges']:
        round_number = slot['next_round']
        arity = slot['arities'][round_number - 1]
        slot['values'] = fold_round(slot['values'], arity, slot['challenges'][round_number],
                                    slot['inverses'][round_number])
        block['packets'][slot_index].append(result_packet(slot_index, round_number, slot['values']))
        block['order'].append((slot_index, len(block['packets'][slot_index]) - 1))
        slot['next_round'] += 1


def payload_canonical(payload):
    return all(is_canonical(word) for beat in payload for word in unpack(beat))


def drop_reasons(slot, header, payload):
    reasons = []
    if len(payload) < header['length']:
        reasons.append('in_last early')
    if len(payload) > header['length']:
        reasons.append('in_last late')

    kind = header['type']
    state = slot['state']
    round_number = header['round']
    if kind == CONFIG:
        if not config_legal(header['log_length'], header['rounds'], header['arity8']):
            reasons.append('config fields')
        if header['length'] != 0:
            reasons.append('length')
        if state != 'FREE':
            reasons.append('slot busy')
    elif kind == INVERSES:
        if state != 'CONFIGURED':
            reasons.append('slot state')
        elif round_number > slot['rounds']:
            reasons.append('round above count')
        else:
            arity = slot['arities'][round_number - 1]
            length = round_lengths(slot['length'], slot['arities'])[round_number - 1]
            if header['length'] != inverse_beat_count(length, arity):
                reasons.append('length')
        if not payload_canonical(payload):
            reasons.append('noncanonical')
    elif kind == CHALLENGE:
        if state == 'FREE':
            reasons.append('slot state')
        elif round_number > slot['rounds']:
            reasons.append('round above count')
        elif round_number in slot['challenges']:
            reasons.append('challenge present')
        if header['length'] != 1:
            reasons.append('length')
        if not payload_canonical(payload):
            reasons.append('noncanonical')
    elif kind == DATA:
        if state != 'CONFIGURED':
            reasons.append('slot state')
        else:
            missing = [r for r in range(1, slot['rounds'] + 1) if r not in slot['inverses']]
            if missing:
                reasons.append('no inverses')
                if slot['held'] & set(missing):
                    # Whether inverses outlive the slot's return to FREE is not
                    # visible in the port description, so no case may rely on it.
                    raise StimulusError("DATA relies on inverses of an earlier slice")
            if header['length'] != slot['length']:
                reasons.append('length')
        if not payload_canonical(payload):
            reasons.append('noncanonical')
    else:
        reasons.append('unknown type')
    return reasons


def accept(block, slot_index, header, payload):
    slot = block['slots'][slot_index]
    kind = header['type']
    round_number = header['round']
    if kind == CONFIG:
        slot['state'] = 'CONFIGURED'
        slot['length'] = 1 << header['log_length']
        slot['rounds'] = header['rounds']
        slot['arities'] = arities_of(header['rounds'], header['arity8'])
        slot['inverses'] = {}
        slot['challenges'] = {}
    elif kind == INVERSES:
        arity = slot['arities'][round_number - 1]
        length = round_lengths(slot['length'], slot['arities'])[round_number - 1]
        slot['inverses'][round_number] = unpack_inverses(payload, length, arity)
        slot['held'].add(round_number)
    elif kind == CHALLENGE:
        slot['challenges'][round_number] = unpack(payload[0])
        if slot['state'] == 'ACTIVE':
            advance(block, slot_index)
    elif kind == DATA:
        slot['state'] = 'ACTIVE'
        slot['values'] = [unpack(beat) for beat in payload]
        slot['next_round'] = 1
        slot['final_packet'] = len(block['packets'][slot_index]) + slot['rounds']
        advance(block, slot_index)


def handle_packet(block, beats):
    header = parse_header(beats[0])
    payload = beats[1:]
    slot_index = header['slot']
    slot = block['slots'][slot_index]
    state = slot['state']
    reasons = drop_reasons(slot, header, payload)

    if reasons == ['slot busy'] and uncertain(slot):
        raise StimulusError(f"CONFIG to slot {slot_index} while it may or may not be FREE")

    if reasons:
        block['error'] = 1
        if slot['state'] == 'CONFIGURED':
            free_slot(slot)
    else:
        accept(block, slot_index, header, payload)
    block['outcomes'].append({'type': header['type'], 'slot': slot_index, 'state': state,
                              'accepted': not reasons, 'reasons': reasons})


def simulate(stream):
    """Run a stimulus at packet level.

    Returns the outbound packets per slot, the order in which they were made,
    the outcome of every inbound packet and the status_error value at each
    STATUS and END item.
    """
    block = {'slots': [new_slot(), new_slot()], 'packets': [[], []], 'order': [],
             'outcomes': [], 'status': [], 'error': 0}
    current = []
    for item in stream:
        kind = item[0]
        if kind == 'beat':
            current.append(item[1])
            if item[2]:
                handle_packet(block, current)
                current = []
            continue
        if kind == 'idle':
            continue
        if current:
            raise StimulusError(f"{kind} inside a packet")

        if kind == 'wait':
            slot_index, count = item[1], item[2]
            if count > len(block['packets'][slot_index]):
                raise StimulusError(f"wait for packet {count} of slot {slot_index} never completes")
            slot = block['slots'][slot_index]
            if slot['state'] == 'ACTIVE' and count >= slot['final_packet']:
                free_slot(slot)
        elif kind == 'done':
            slot_index, count = item[1], item[2]
            if count > len(block['packets'][slot_index]):
                raise StimulusError(f"slot {slot_index} cannot have made {count} packets here")
        elif kind in ('status', 'end'):
            block['status'].append(block['error'])
            if kind == 'end':
                break
        else:
            raise StimulusError(f"unknown stimulus item {kind}")

    for slot_index, slot in enumerate(block['slots']):
        if slot['state'] == 'ACTIVE' and not uncertain(slot):
            raise StimulusError(f"slot {slot_index} is left waiting for a challenge")
    return block
