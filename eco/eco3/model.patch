diff -ru a/model/block.py b/model/block.py
--- a/model/block.py
+++ b/model/block.py
@@ -37,11 +37,15 @@
         'log_length': (word >> 32) & 0xF,
         'rounds': (word >> 36) & 3,
         'arity8': (word >> 38) & 7,
+        'marks': (word >> 7) & 0x1FF,
     }
 
 
 # bits a header may carry without changing its meaning
-RESERVED_MASK = (0x1FF << 7) | (((1 << 128) - 1) ^ ((1 << 41) - 1))
+RESERVED_MASK = ((1 << 128) - 1) ^ ((1 << 41) - 1)
+
+# header bits 15:7, which make any packet a dropped one (ECO 3)
+MARK_MASK = 0x1FF << 7
 
 
 def arities_of(rounds, arity8):
@@ -170,6 +174,8 @@
 
 def drop_reasons(slot, header, payload):
     reasons = []
+    if header['marks']:
+        reasons.append('marked')
     if len(payload) < header['length']:
         reasons.append('in_last early')
     if len(payload) > header['length']:
diff -ru a/model/checks.py b/model/checks.py
--- a/model/checks.py
+++ b/model/checks.py
@@ -5,8 +5,8 @@
 import field
 from field import PRIME, RADIX, to_mont, from_mont, ext_to_mont, ext_from_mont
 from fold import root_of_unity, fold_coset, fold_constants, slice_inverses, fold_slice
-from block import (StimulusError, CLEAR, make_header, pack_inverses, unpack_inverses,
-                   inverse_beat_count)
+from block import (StimulusError, CONFIG, INVERSES, CHALLENGE, DATA, CLEAR, RESERVED_MASK,
+                   MARK_MASK, make_header, pack_inverses, unpack_inverses, inverse_beat_count)
 import generate
 
 
@@ -336,7 +336,9 @@
     # each illegal CLEAR is dropped, and frees the CONFIGURED slot it names
     for packet, reason in (([make_header(CLEAR, 1, 1, 1), 0], 'length'),
                            (generate.clear_packet(1) * 2, 'in_last late'),
-                           ([make_header(CLEAR, 1, 1, 2)], 'in_last early')):
+                           ([make_header(CLEAR, 1, 1, 2)], 'in_last early'),
+                           (generate.clear_packet(1, 1 << 7), 'marked'),
+                           (generate.clear_packet(1, 1 << 15), 'marked')):
         generate.send(case, generate.clear_packet(1))
         other = generate.new_slice(rng, 1, 4, [8])
         generate.send_config(case, other)
@@ -349,9 +351,49 @@
     files = generate.finish(case, 'check', marked=True)
     lines = files['check.stim.hex'].split()
     statuses = [int(line[2:4], 16) for line in lines if line[:2] in ('03', 'ff')]
-    require(statuses == [1, 0, 1, 1, 1, 2], f"status_error at STATUS and END lines: {statuses}")
+    require(statuses == [1, 0, 1, 1, 1, 1, 1, 2], f"status_error at STATUS and END lines: {statuses}")
     marks = [int(line[2:4], 16) for line in lines if line[:2] == '00' and int(line[2:4], 16) & 1]
-    require(marks == [1, 3, 5, 1, 1, 1, 5, 1, 3, 5, 1, 3, 5, 1, 3, 1, 5], f"beat marks: {marks}")
+    require(marks == [1, 3, 5, 1, 1, 1] + [5, 1, 3] * 5 + [1, 5], f"beat marks: {marks}")
+
+    # the random fill of a legal CLEAR leaves bits 15:7 alone
+    for _ in range(1000):
+        junk = generate.clear_junk(rng)
+        require(not junk & MARK_MASK, f"CLEAR junk {junk:#x} sets bits 15:7")
+
+
+def check_marked(corrupt=False):
+    """A header with any of bits 15:7 set is dropped, whatever its type, and frees a CONFIGURED slot."""
+    case = generate.new_case(11)
+    rng = case['random']
+    piece = generate.new_slice(rng, 0, 5, [4, 8])
+
+    def configure():
+        generate.send_config(case, piece)
+        generate.send_inverses(case, piece, 1)
+        generate.send_inverses(case, piece, 2)
+
+    configure()
+    for kind in generate.PROBE_TYPES:
+        for marks in generate.SINGLE_MARKS + [generate.ALL_MARKS]:
+            if corrupt and kind == DATA and marks == 1 << 11:
+                marks = 0
+            generate.probe(case, kind, 0, marks, piece, rng.randint(1, 2), legal=[configure])
+    generate.send_challenge(case, piece, 1)
+    generate.send_challenge(case, piece, 2)
+    generate.send_data(case, piece)
+    generate.wait_final(case, piece)
+    generate.finish(case, 'check', marked=True)
+
+
+def check_reserved_fill(mask=RESERVED_MASK):
+    """The random fill of ignored header bits stays out of bits 15:7."""
+    require(not mask & MARK_MASK, f"reserved mask {mask:#x} holds bits 15:7")
+    require(mask | MARK_MASK | ((1 << 41) - 1) == (1 << 128) - 1, "reserved mask misses bits 127:41")
+    rng = random.Random(12)
+    for kind in (CONFIG, INVERSES, CHALLENGE, DATA):
+        for _ in range(500):
+            junk = generate.junk_bits(rng, kind)
+            require(not junk & MARK_MASK, f"junk {junk:#x} for type {kind} sets bits 15:7")
 
 
 # RUNNER
@@ -379,6 +421,9 @@
         ('timing guard', check_timing_guard, lambda: check_timing_guard(corrupt=True)),
         ('packet count guard', check_done_guard, lambda: check_done_guard(corrupt=True)),
         ('clear packet', check_clear, lambda: check_clear(corrupt=True)),
+        ('marked headers', check_marked, lambda: check_marked(corrupt=True)),
+        ('reserved fill', check_reserved_fill,
+         lambda: check_reserved_fill(RESERVED_MASK | MARK_MASK)),
     ]
 
     passed = 0
diff -ru a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -5,8 +5,8 @@
 
 from field import PRIME, MASK, pack
 from fold import slice_inverses
-from block import (CONFIG, INVERSES, CHALLENGE, DATA, CLEAR, RESERVED_MASK, StimulusError,
-                   make_header, arity8_of, round_lengths, pack_inverses, simulate)
+from block import (CONFIG, INVERSES, CHALLENGE, DATA, CLEAR, RESERVED_MASK, MARK_MASK,
+                   StimulusError, make_header, arity8_of, round_lengths, pack_inverses, simulate)
 
 OP_BEAT = 0x00
 OP_IDLE = 0x01
@@ -722,8 +722,8 @@
 # CLEAR
 
 def clear_junk(rng):
-    """Random values in every CLEAR header field but type and length."""
-    return rng.getrandbits(128) & ~(0xF | (0xFFFF << 16))
+    """Random values in every CLEAR header field but type, marks and length."""
+    return rng.getrandbits(128) & ~(0xF | MARK_MASK | (0xFFFF << 16))
 
 
 def send_clear(case, slot=0, junk=0):
@@ -974,6 +974,218 @@
     return finish(case, name, marked=True)
 
 
+# MARKED HEADERS
+
+BIT7 = 1 << 7
+BIT15 = 1 << 15
+ALL_MARKS = MARK_MASK
+SINGLE_MARKS = [1 << bit for bit in range(7, 16)]
+UNKNOWN_TYPES = (0, 5, 7, 9, 12, 15)
+PROBE_TYPES = (CONFIG, INVERSES, CHALLENGE, DATA, CLEAR, 'unknown')
+
+
+def marked_packet(case, kind, slot, marks, piece, round_number=1):
+    """A packet of kind for slot whose only defect is its marks where the slot state allows it.
+
+    Payloads are decoys, so a marked packet that the block took would change a result.
+    """
+    rng = case['random']
+    if kind == CONFIG:
+        decoy = new_slice(rng, slot, piece['log_length'], piece['arities'])
+        return config_packet(decoy, marks)
+    if kind == INVERSES:
+        decoy = [rng.randrange(1, PRIME) for _ in piece['inverses'][round_number - 1]]
+        return inverses_packet(rng, piece, round_number, decoy, marks)
+    if kind == CHALLENGE:
+        return challenge_packet(piece, round_number, random_element(rng), marks)
+    if kind == DATA:
+        decoy = dict(piece, data=[random_element(rng) for _ in range(piece['length'])])
+        return data_packet(decoy, marks)
+    if kind == CLEAR:
+        return clear_packet(slot, marks | (clear_junk(rng) & ~(1 << 4)))
+    count = case.setdefault('unknown', 0)
+    unknown = UNKNOWN_TYPES[count % len(UNKNOWN_TYPES)]
+    case['unknown'] = count + 1
+    length = rng.randint(0, 2)
+    beats = [rng.getrandbits(128) for _ in range(length)]
+    return [make_header(unknown, slot, 1, length, reserved=marks)] + beats
+
+
+def probe(case, kind, slot, marks, piece, round_number=1, legal=()):
+    """CLEAR, then the marked packet, then the legal packets right after it.
+
+    A legal packet that is followed by a CLEAR should end at least two edges before it, or the
+    CLEAR hides its drop. The packets that follow a CLEAR show whether the one before it was
+    taken.
+    """
+    send_clear(case, case['random'].getrandbits(1))
+    send(case, marked_packet(case, kind, slot, marks, piece, round_number), 'drop:marked')
+    for packet in legal:
+        packet()
+
+
+def witness_inverses(case, witness):
+    """Legal INVERSES for a CONFIGURED slice on the other slot; each one replaces the last."""
+    round_number = case['random'].randint(1, witness['rounds'])
+    return lambda: send_inverses(case, witness, round_number)
+
+
+def witness_finish(case, witness):
+    for round_number in range(1, witness['rounds'] + 1):
+        send_inverses(case, witness, round_number)
+        send_challenge(case, witness, round_number)
+    send_data(case, witness)
+
+
+def marked_free(case, slot):
+    """Marked packets at a FREE slot, while the other slot folds.
+
+    The legal CONFIG right after each is taken only by a FREE slot, and the INVERSES after the
+    next CLEAR only by a CONFIGURED one. A plain drop then frees the slot again.
+    """
+    rng = case['random']
+    other = new_slice(rng, 1 - slot, 10, [8, 4])
+    load(case, other)
+    piece = new_slice(rng, slot, 5, [4, 4])
+    legal = [lambda: send_config(case, piece),
+             lambda: send_clear(case, rng.getrandbits(1)),
+             lambda: send_inverses(case, piece, 1),
+             lambda: send_drop(case, slot, rng.choice(UNKNOWN_TYPES))]
+    for kind in PROBE_TYPES:
+        for marks in (BIT7, BIT15, ALL_MARKS):
+            probe(case, kind, slot, marks, piece, legal=legal)
+        status(case)
+    wait_final(case, other)
+
+
+def marked_configured(case, slot):
+    """Every single mark and all nine at a CONFIGURED slot, which the drop returns to FREE.
+
+    The slot holds every round's inverses, so a marked DATA header is the one that would start
+    LOADING. The CONFIG right after each is taken only by a FREE slot, and the INVERSES after
+    the next CLEAR only by a CONFIGURED one.
+    """
+    rng = case['random']
+    piece = new_slice(rng, slot, 6, [4, 4])
+
+    def configure():
+        send_config(case, piece)
+        send_clear(case, rng.getrandbits(1))
+        send_inverses(case, piece, 1)
+        send_inverses(case, piece, 2)
+
+    configure()
+    for kind in PROBE_TYPES:
+        for marks in SINGLE_MARKS + [ALL_MARKS]:
+            round_number = rng.randint(1, 2)
+            probe(case, kind, slot, marks, piece, round_number, legal=[configure])
+        status(case)
+
+    # the last configuration still folds, with its own challenges
+    send_challenge(case, piece, 1)
+    send_data(case, piece)
+    send_challenge(case, piece, 2)
+    wait_final(case, piece)
+
+
+def marked_busy(case, slot):
+    """Marked packets at a READY, FOLDING and DRAINING slot, which none of them may disturb.
+
+    The slice's 2048 elements keep round 1 folding for thousands of edges after its challenge,
+    and the outbound stream is held inside round 1's packet so that the slot stays DRAINING.
+    A legal INVERSES for a CONFIGURED slice on the other slot follows each marked packet, and
+    another one after the next CLEAR shows that the first was taken.
+    """
+    rng = case['random']
+    piece = new_slice(rng, slot, 11, [8, 8])
+    send_config(case, piece)
+    send_inverses(case, piece, 1)
+    send_inverses(case, piece, 2)
+    send_data(case, piece)
+    witness = new_slice(rng, 1 - slot, 6, [8])
+    send_config(case, witness)
+    small = new_slice(rng, slot, 3, [8])
+
+    def busy_probes(round_number):
+        legal = [witness_inverses(case, witness),
+                 lambda: send_clear(case, rng.getrandbits(1)),
+                 witness_inverses(case, witness)]
+        for kind in PROBE_TYPES:
+            for marks in (BIT7, BIT15, ALL_MARKS):
+                if kind == CHALLENGE:
+                    probe(case, kind, slot, marks, piece, round_number, legal)
+                else:
+                    probe(case, kind, slot, marks, small, legal=legal)
+
+    # READY(1), then FOLDING(1)
+    busy_probes(1)
+    status(case)
+    send_challenge(case, piece, 1)
+    busy_probes(2)
+
+    # DRAINING(1)
+    hold(case, 3)
+    busy_probes(2)
+    release(case)
+    status(case)
+    send_challenge(case, piece, 2)
+    witness_finish(case, witness)
+    wait_final(case, piece)
+    wait_final(case, witness)
+
+
+def marked_traffic(case, count):
+    """Random slices on both slots, with marked packets between their steps.
+
+    Marked packets go only to a slot that is not CONFIGURED, where a drop changes no state.
+    """
+    rng = case['random']
+    queues = [[], []]
+    for index in range(count):
+        slot = index % 2
+        queues[slot].append(random_slice(rng, slot, rng.randint(4, 9)))
+    programs = [[], []]
+    started = [False, False]
+    configured = [False, False]
+    while any(queues) or any(programs):
+        for slot in range(2):
+            if not programs[slot] and queues[slot]:
+                programs[slot] = slice_program(case, queues[slot].pop(0))
+                started[slot] = False
+        ready = [slot for slot in range(2) if programs[slot]]
+        slot = rng.choice(ready)
+        packets = case['packets'][slot]
+        for action in programs[slot].pop(0):
+            action()
+
+        # the first step sends CONFIG, and the step that sends DATA ends CONFIGURED
+        if not started[slot]:
+            started[slot] = True
+            configured[slot] = True
+        if case['packets'][slot] != packets:
+            configured[slot] = False
+        for target in range(2):
+            if not configured[target] and rng.random() < 0.4:
+                kind = rng.choice(PROBE_TYPES)
+                marks = rng.choice((BIT7, BIT15, ALL_MARKS, rng.randrange(1, 0x200) << 7))
+                probe(case, kind, target, marks, new_slice(rng, target, 3, [8]))
+        if rng.random() < 0.15:
+            idle(case, rng.randint(1, 20))
+        if rng.random() < 0.1:
+            status(case)
+
+
+def case_marked(name, seed):
+    case = new_case(seed)
+    for slot in (0, 1):
+        marked_free(case, slot)
+        marked_configured(case, slot)
+        marked_busy(case, slot)
+    marked_traffic(case, 8)
+    send_clear(case)
+    return finish(case, name, marked=True)
+
+
 # CASE LIST
 
 CASES = {
@@ -989,6 +1201,7 @@
     'clear_fold': lambda name: case_clear_fold(name, 0xC1F0),
     'clear_first': lambda name: case_clear_first(name, 0xC1F1),
     'clear_cut': lambda name: case_clear_cut(name, 0xC1C7),
+    'marked': lambda name: case_marked(name, 0x3A7D),
 }
 
 
