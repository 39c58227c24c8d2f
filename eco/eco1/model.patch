--- a/model/block.py
+++ b/model/block.py
@@ -6,6 +6,7 @@
 CHALLENGE = 3
 DATA = 4
 RESULT = 5
+CLEAR = 6
 
 
 class StimulusError(Exception):
@@ -222,6 +223,9 @@
                 reasons.append('length')
         if not payload_canonical(payload):
             reasons.append('noncanonical')
+    elif kind == CLEAR:
+        if header['length'] != 0:
+            reasons.append('length')
     else:
         reasons.append('unknown type')
     return reasons
@@ -253,6 +257,8 @@
         slot['next_round'] = 1
         slot['final_packet'] = len(block['packets'][slot_index]) + slot['rounds']
         advance(block, slot_index)
+    elif kind == CLEAR:
+        block['error'] = 0
 
 
 def handle_packet(block, beats):
@@ -294,7 +300,7 @@
                 handle_packet(block, current)
                 current = []
             continue
-        if kind == 'idle':
+        if kind in ('idle', 'hold', 'release'):
             continue
         if current:
             raise StimulusError(f"{kind} inside a packet")
--- a/model/checks.py
+++ b/model/checks.py
@@ -5,7 +5,7 @@
 import field
 from field import PRIME, RADIX, to_mont, from_mont, ext_to_mont, ext_from_mont
 from fold import root_of_unity, fold_coset, fold_constants, slice_inverses, fold_slice
-from block import (StimulusError, make_header, pack_inverses, unpack_inverses,
+from block import (StimulusError, CLEAR, make_header, pack_inverses, unpack_inverses,
                    inverse_beat_count)
 import generate
 
@@ -316,6 +316,44 @@
         raise CheckFailed(str(error))
 
 
+def check_clear(corrupt=False):
+    """A legal CLEAR lowers the flag and leaves the slots alone, an illegal one is a drop."""
+    case = generate.new_case(10)
+    rng = case['random']
+    piece = generate.new_slice(rng, 0, 5, [4])
+    generate.send_config(case, piece)
+    generate.send(case, [make_header(0, 1)], 'drop:unknown type')
+    generate.status(case)
+    if not corrupt:
+        generate.send(case, generate.clear_packet(0, generate.clear_junk(rng)))
+    generate.status(case)
+
+    # slot 0 is still CONFIGURED
+    generate.send_inverses(case, piece, 1)
+    generate.send_challenge(case, piece, 1)
+    generate.send_data(case, piece)
+
+    # each illegal CLEAR is dropped, and frees the CONFIGURED slot it names
+    for packet, reason in (([make_header(CLEAR, 1, 1, 1), 0], 'length'),
+                           (generate.clear_packet(1) * 2, 'in_last late'),
+                           ([make_header(CLEAR, 1, 1, 2)], 'in_last early')):
+        generate.send(case, generate.clear_packet(1))
+        other = generate.new_slice(rng, 1, 4, [8])
+        generate.send_config(case, other)
+        generate.send(case, packet, 'drop:' + reason)
+        generate.status(case)
+    generate.send_config(case, generate.new_slice(rng, 1, 4, [8]))
+    generate.send(case, generate.clear_packet(1))
+    generate.wait_final(case, piece)
+
+    files = generate.finish(case, 'check', marked=True)
+    lines = files['check.stim.hex'].split()
+    statuses = [int(line[2:4], 16) for line in lines if line[:2] in ('03', 'ff')]
+    require(statuses == [1, 0, 1, 1, 1, 2], f"status_error at STATUS and END lines: {statuses}")
+    marks = [int(line[2:4], 16) for line in lines if line[:2] == '00' and int(line[2:4], 16) & 1]
+    require(marks == [1, 3, 5, 1, 1, 1, 5, 1, 3, 5, 1, 3, 5, 1, 3, 1, 5], f"beat marks: {marks}")
+
+
 # RUNNER
 
 def main():
@@ -340,6 +378,7 @@
         ('outcome tags', check_outcome_tags, lambda: check_outcome_tags(corrupt=True)),
         ('timing guard', check_timing_guard, lambda: check_timing_guard(corrupt=True)),
         ('packet count guard', check_done_guard, lambda: check_done_guard(corrupt=True)),
+        ('clear packet', check_clear, lambda: check_clear(corrupt=True)),
     ]
 
     passed = 0
--- a/model/generate.py
+++ b/model/generate.py
@@ -5,7 +5,7 @@
 
 from field import PRIME, MASK, pack
 from fold import slice_inverses
-from block import (CONFIG, INVERSES, CHALLENGE, DATA, RESERVED_MASK, StimulusError,
+from block import (CONFIG, INVERSES, CHALLENGE, DATA, CLEAR, RESERVED_MASK, StimulusError,
                    make_header, arity8_of, round_lengths, pack_inverses, simulate)
 
 OP_BEAT = 0x00
@@ -13,8 +13,14 @@
 OP_WAIT = 0x02
 OP_STATUS = 0x03
 OP_DONE = 0x04
+OP_HOLD = 0x05
 OP_END = 0xFF
 
+# flags of a beat line in a marked case, beside in_last in bit 0
+MARK_DROPPED = 0x02                     # last beat of a packet that the block drops
+MARK_CLEAR = 0x04                       # a legal CLEAR
+MARK_CASE = 0x02                        # on the END line: the case carries these marks
+
 
 # STIMULUS BUILDING
 
@@ -39,6 +45,15 @@
     case['stream'].append(('done', slot, count))
 
 
+def hold(case, beats):
+    """out_ready falls after beats more outbound beats, and the case goes on once a beat waits."""
+    case['stream'].append(('hold', beats))
+
+
+def release(case):
+    case['stream'].append(('release',))
+
+
 def send(case, beats, expect='accept', gap=None):
     """Send beats as one packet with in_last on the final beat.
 
@@ -136,6 +151,10 @@
     return [header] + [pack(value) for value in piece['data']]
 
 
+def clear_packet(slot=0, junk=0):
+    return [make_header(CLEAR, slot, 1, 0, reserved=junk)]
+
+
 def send_config(case, piece, expect='accept', junk=0):
     send(case, config_packet(piece, junk), expect)
 
@@ -179,7 +198,7 @@
     return f"{op:02x}{flags:02x}{data:032x}\n"
 
 
-def finish(case, name):
+def finish(case, name, marked=False):
     case['stream'].append(('end',))
     try:
         block = simulate(case['stream'])
@@ -200,10 +219,22 @@
 
     stimulus = []
     statuses = iter(block['status'])
+    fates = iter(outcomes)
     for item in case['stream']:
         kind = item[0]
         if kind == 'beat':
-            stimulus.append(line(OP_BEAT, item[2], item[1]))
+            flags = item[2]
+            if item[2] and marked:
+                outcome = next(fates)
+                if not outcome['accepted']:
+                    flags |= MARK_DROPPED
+                elif outcome['type'] == CLEAR:
+                    flags |= MARK_CLEAR
+            stimulus.append(line(OP_BEAT, flags, item[1]))
+        elif kind == 'hold':
+            stimulus.append(line(OP_HOLD, 1, item[1]))
+        elif kind == 'release':
+            stimulus.append(line(OP_HOLD, 0, 0))
         elif kind == 'idle':
             stimulus.append(line(OP_IDLE, 0, item[1]))
         elif kind == 'wait':
@@ -213,7 +244,7 @@
         elif kind == 'done':
             stimulus.append(line(OP_DONE, item[1], item[2]))
         elif kind == 'end':
-            stimulus.append(line(OP_END, next(statuses), 0))
+            stimulus.append(line(OP_END, next(statuses) | (MARK_CASE if marked else 0), 0))
 
     expected = []
     for slot, index in block['order']:
@@ -389,7 +420,7 @@
         return piece
 
     piece = configure(6, [4, 4])
-    send(case, [make_header(6, slot, 1, 1), 0], 'drop:unknown type')
+    send(case, [make_header(CLEAR, slot, 1, 1), 0], 'drop:length')
 
     piece = configure(6, [8])
     send_inverses(case, piece, 1)
@@ -688,6 +719,261 @@
     return finish(case, name)
 
 
+# CLEAR
+
+def clear_junk(rng):
+    """Random values in every CLEAR header field but type and length."""
+    return rng.getrandbits(128) & ~(0xF | (0xFFFF << 16))
+
+
+def send_clear(case, slot=0, junk=0):
+    send(case, clear_packet(slot, junk))
+
+
+def send_drop(case, slot=0, kind=0):
+    send(case, [make_header(kind, slot)], 'drop:unknown type')
+
+
+def illegal_clears(rng, slot):
+    """CLEAR headers that break the lone-beat rule, with the reason the block drops each for."""
+    beat = lambda: rng.getrandbits(128)
+    return [
+        ('in_last early', [make_header(CLEAR, slot, 1, 1)]),
+        ('in_last early', [make_header(CLEAR, slot, 1, 2)]),
+        ('length', [make_header(CLEAR, slot, 1, 1), beat()]),
+        ('length', [make_header(CLEAR, slot, 1, 3), beat(), beat(), beat()]),
+        ('in_last late', clear_packet(slot) + clear_packet(slot)),
+        ('in_last late', clear_packet(slot) + config_packet(new_slice(rng, slot, 5, [4]))),
+        ('in_last early', [make_header(CLEAR, slot, 1, 2), beat()]),
+        ('in_last late', [make_header(CLEAR, slot, 1, 1), beat(), beat()]),
+    ]
+
+
+def clear_burst(case, rng):
+    """Drops and CLEARs one and two edges apart, on slots that are folding or draining."""
+    send_drop(case, 0, 0)
+    send_clear(case)
+    send_drop(case, 1, 9)
+    idle(case, 1)
+    send_clear(case, 1)
+    send_clear(case, 0, clear_junk(rng))
+    send_drop(case, 1, 15)
+    status(case)
+    send_clear(case)
+    send_drop(case, 0, 12)
+    send_clear(case, 1)
+    status(case)
+
+
+def case_clear(name, seed):
+    case = new_case(seed)
+    rng = case['random']
+    status(case)
+
+    # drop, then CLEAR
+    send_drop(case, 0, 0)
+    status(case)
+    send_clear(case)
+    status(case)
+    send_clear(case, 1)
+    status(case)
+
+    # D = C - 1, with the flag low and then high
+    send_drop(case, 1, 15)
+    send_clear(case)
+    status(case)
+    send_drop(case, 0, 9)
+    status(case)
+    send_drop(case, 1, 0)
+    send_clear(case, 1, clear_junk(rng))
+    status(case)
+
+    # D = C - 2, across an idle edge and across a kept beat
+    send_drop(case, 0, 12)
+    idle(case, 1)
+    send_clear(case)
+    status(case)
+    piece = new_slice(rng, 0, 6, [8, 4])
+    send_drop(case, 1, 7)
+    send_config(case, piece)
+    send_clear(case, 0)
+    status(case)
+
+    # D = C + 1, then a CLEAR right after that drop
+    send_clear(case)
+    send_drop(case, 1, 5)
+    status(case)
+    send_clear(case)
+    send_drop(case, 1, 0)
+    send_clear(case, 0, clear_junk(rng))
+    status(case)
+
+    # a long dropped packet that ends right before a CLEAR
+    other = new_slice(rng, 1, 5, [4])
+    send(case, data_packet(other), 'drop:slot state')
+    send_clear(case, 1)
+    status(case)
+
+    # legal CLEARs leave a CONFIGURED and a READY slot as they are
+    send_inverses(case, piece, 1)
+    send_clear(case, 0, clear_junk(rng))
+    send_inverses(case, piece, 2)
+    send_challenge(case, piece, 1)
+    send_data(case, piece)
+    send_clear(case, 0)
+    send_clear(case, 0, clear_junk(rng))
+    wait_round(case, piece, 1)
+    send_clear(case, 0)
+    send_challenge(case, piece, 2)
+    wait_final(case, piece)
+    status(case)
+
+    # illegal CLEARs return a CONFIGURED slot to FREE
+    # With the flag low before one, its drop must raise it; with the flag high, nothing may lower it.
+    for slot, flag in ((0, 0), (1, 0), (0, 1), (1, 1)):
+        for reason, packet in illegal_clears(rng, slot):
+            piece = new_slice(rng, slot, rng.randint(4, 7), [rng.choice((4, 8))])
+            send_config(case, piece)
+            if flag:
+                send_drop(case, 1 - slot, 0)
+            else:
+                send_clear(case)
+            send(case, packet, 'drop:' + reason)
+            status(case)
+            send_clear(case, slot)
+            follow = random_slice(rng, slot, rng.randint(4, 7))
+            load(case, follow)
+            wait_final(case, follow)
+
+    # an illegal CLEAR on one slot leaves the other CONFIGURED
+    first = new_slice(rng, 0, 6, [4, 8])
+    second = new_slice(rng, 1, 7, [8])
+    send_config(case, first)
+    send_config(case, second)
+    send(case, [make_header(CLEAR, 1, 1, 1), 0], 'drop:length')
+    send_inverses(case, first, 1)
+    send_inverses(case, first, 2)
+    replacement = new_slice(rng, 1, 5, [4])
+    load(case, replacement)
+    send_challenge(case, first, 1)
+    send_challenge(case, first, 2)
+    send_data(case, first)
+    wait_final(case, first)
+    wait_final(case, replacement)
+    send_clear(case)
+
+    # and nothing changes a READY slot
+    piece = new_slice(rng, 1, 7, [8, 4])
+    send_config(case, piece)
+    send_inverses(case, piece, 1)
+    send_inverses(case, piece, 2)
+    send_data(case, piece)
+    send(case, [make_header(CLEAR, 1, 1, 1), 0], 'drop:length')
+    send(case, clear_packet(1) + clear_packet(1), 'drop:in_last late')
+    send(case, [make_header(CLEAR, 1, 1, 2)], 'drop:in_last early')
+    status(case)
+    send_clear(case, 1)
+    send_challenge(case, piece, 1)
+    wait_round(case, piece, 1)
+    send(case, [make_header(CLEAR, 1, 1, 1), 0], 'drop:length')
+    send_challenge(case, piece, 2)
+    wait_final(case, piece)
+    status(case)
+
+    # drops and CLEARs at random spacing on FREE slots
+    for _ in range(120):
+        draw = rng.random()
+        if draw < 0.35:
+            send_clear(case, rng.getrandbits(1), clear_junk(rng) if rng.random() < 0.5 else 0)
+        elif draw < 0.7:
+            send_drop(case, rng.getrandbits(1), rng.choice((0, 5, 7, 9, 12, 15)))
+        elif draw < 0.8:
+            reason, packet = rng.choice(illegal_clears(rng, rng.getrandbits(1)))
+            send(case, packet, 'drop:' + reason)
+        else:
+            idle(case, rng.randint(1, 4))
+        if rng.random() < 0.1:
+            status(case)
+    send_clear(case)
+    return finish(case, name, marked=True)
+
+
+def case_clear_fold(name, seed):
+    case = new_case(seed)
+    rng = case['random']
+    first = new_slice(rng, 0, 10, [8, 8])
+    second = new_slice(rng, 1, 8, [4, 4])
+    load(case, first)
+
+    # second slice loaded while the first folds, with CLEARs between its packets
+    send_config(case, second)
+    send_clear(case, 1, clear_junk(rng))
+    for round_number in (1, 2):
+        send_challenge(case, second, round_number)
+        send_clear(case, 1)
+        send_inverses(case, second, round_number)
+    send_drop(case, 0, 0)
+    send_clear(case, 1, clear_junk(rng))
+    send_data(case, second)
+
+    # both slots fold
+    clear_burst(case, rng)
+    done(case, 0, 0)
+    done(case, 1, 0)
+
+    # outbound stream held inside the first round's packet
+    hold(case, 5)
+    clear_burst(case, rng)
+    release(case)
+    wait_final(case, first)
+    wait_final(case, second)
+    return finish(case, name, marked=True)
+
+
+def case_clear_first(name, seed):
+    case = new_case(seed)
+    rng = case['random']
+    piece = new_slice(rng, 0, 7, [8, 4])
+    send_clear(case, 1, clear_junk(rng))
+    send_config(case, piece)
+    send_drop(case, 1, 0)
+    status(case)
+    send_inverses(case, piece, 1)
+    send_inverses(case, piece, 2)
+    send_challenge(case, piece, 1)
+    send_challenge(case, piece, 2)
+    send_data(case, piece)
+    send_clear(case)
+    status(case)
+    wait_final(case, piece)
+    return finish(case, name, marked=True)
+
+
+def case_clear_cut(name, seed):
+    case = new_case(seed)
+    rng = case['random']
+    first = new_slice(rng, 0, 6, [8])
+    second = new_slice(rng, 1, 6, [4, 4])
+
+    # the bench resets at each beat from two before the CLEAR to two after it
+    send_config(case, first)
+    send_config(case, second)
+    send_clear(case)
+    send_challenge(case, first, 1)
+    send_challenge(case, second, 1)
+
+    send_inverses(case, first, 1)
+    send_inverses(case, second, 1)
+    send_inverses(case, second, 2)
+    send_data(case, first)
+    send_challenge(case, second, 2)
+    send_data(case, second)
+    status(case)
+    wait_final(case, first)
+    wait_final(case, second)
+    return finish(case, name, marked=True)
+
+
 # CASE LIST
 
 CASES = {
@@ -699,6 +985,10 @@
     'stale_challenge': lambda name: case_stale_challenge(name, 0x57A1),
     'early_config': lambda name: case_early_config(name, 0xEA71),
     'short': lambda name: case_short(name, 0x5407),
+    'clear': lambda name: case_clear(name, 0xC1EA),
+    'clear_fold': lambda name: case_clear_fold(name, 0xC1F0),
+    'clear_first': lambda name: case_clear_first(name, 0xC1F1),
+    'clear_cut': lambda name: case_clear_cut(name, 0xC1C7),
 }
 
 
