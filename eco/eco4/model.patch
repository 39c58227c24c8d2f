diff -ru a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -285,6 +285,30 @@
     return finish(case, name)
 
 
+# SCAN SHIFT
+
+def case_scan(name, seed):
+    """Both slots fold at once, and slot 1, whose DATA goes first, keeps the lanes."""
+    case = new_case(seed)
+    rng = case['random']
+    late = new_slice(rng, 0, 9, [8, 4])
+    early = new_slice(rng, 1, 9, [4])
+    for piece in (late, early):
+        send_config(case, piece)
+        for round_number in range(1, piece['rounds'] + 1):
+            send_inverses(case, piece, round_number)
+
+    # The challenges follow both DATA packets, so that neither slot starts while the other loads
+    send_data(case, early)
+    send_data(case, late)
+    for piece in (late, early):
+        for round_number in range(1, piece['rounds'] + 1):
+            send_challenge(case, piece, round_number)
+    wait_final(case, late)
+    wait_final(case, early)
+    return finish(case, name)
+
+
 # RANDOM TRAFFIC
 
 def slice_program(case, piece):
@@ -1197,6 +1221,7 @@
     'stale_challenge': lambda name: case_stale_challenge(name, 0x57A1),
     'early_config': lambda name: case_early_config(name, 0xEA71),
     'short': lambda name: case_short(name, 0x5407),
+    'scan': lambda name: case_scan(name, 0x5CA9),
     'clear': lambda name: case_clear(name, 0xC1EA),
     'clear_fold': lambda name: case_clear_fold(name, 0xC1F0),
     'clear_first': lambda name: case_clear_first(name, 0xC1F1),
