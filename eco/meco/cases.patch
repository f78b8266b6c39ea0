--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -14,7 +14,7 @@
 ALL_FINGERS = (1 << FINGERS) - 1
 
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
-CASES_DIR = os.path.join(ROOT, "tests", "cases")
+CASES_DIR = os.path.join(os.path.dirname(ROOT), "cases")
 
 LATENCY = 256  # symbols between transmission and decision, so every path delay is positive
 ROLLOFF = 0.35
@@ -45,6 +45,53 @@
     return wshift | dshift << 8 | bshift << 16
 
 
+# DIRECTED LLR FIELDS
+LLR_LOW = 0x21
+LLR_HIGH = 0x1F
+
+CLASSES = {
+    1: ("x >> 7 below -32", LLR_LOW),
+    2: ("x >> 7 at -32", LLR_LOW),
+    3: ("x >> 7 at -31", LLR_LOW),
+    4: ("x >> 7 above +31", LLR_HIGH),
+    5: ("QPSK |x| of 6144 or more", None),
+    6: ("(2048 - |x|) >> 7 below -32", LLR_LOW),
+    7: ("(2048 - |x|) >> 7 at -32", LLR_LOW),
+    8: ("(2048 - |x|) >> 7 at -31", LLR_LOW),
+}
+REQUIRED = {0: (1, 2, 3, 4, 5), 1: (1, 2, 3, 4, 6, 7, 8)}
+
+# Sample levels (I, Q) of the directed symbols, each sent on every branch for two symbols.
+# Through one finger at a delay of 4 samples and a weight of 1, u is 16 times the level. Most
+# levels sit in the middle of their LLR step, because the weight may still move by one LSB.
+DIRECTED_LEVELS = [
+    (-272, 272),
+    (-252, -244),
+    (-244, -252),
+    (400, -400),
+    (-380, 380),
+    (372, -372),
+    (384, -384),
+    (-256, 257),
+    (-2047, 2047),
+]
+
+
+def classify(value, distance):
+    step = value >> 7
+    if step < -32:
+        kind = 1
+    elif step == -32:
+        kind = 2
+    elif step == -31:
+        kind = 3
+    elif step > 31:
+        kind = 4
+    else:
+        return None
+    return kind + 5 if distance else kind
+
+
 # CHANNEL
 
 class Path:
@@ -178,6 +225,8 @@
         self.air = 0
         self.notes = []
         self.raw = []
+        self.directed = None
+        self.tail_start = None
 
     def axi_slot(self, N):
         N = max(N, self.axi_next)
@@ -303,6 +352,42 @@
         llr_lines = ["%08x%06x" % (N, value) for N, value in self.llrs]
         return event_lines, llr_lines
 
+    def directed_rows(self):
+        """Edge, field and class of every LLR field in a directed class, checked against the model."""
+        qam16 = self.directed
+        rows = []
+        for item in self.model.trace:
+            if item["llr"] is None:
+                continue
+            edge = item["F"] + 15
+            u_i, u_q = item["u"]
+            if qam16:
+                terms = [(0, u_i, False), (1, 2048 - abs(u_i), True), (2, u_q, False), (3, 2048 - abs(u_q), True)]
+            else:
+                terms = [(0, u_i, False), (1, u_q, False)]
+            for field, value, distance in terms:
+                kind = classify(value, distance)
+                if kind:
+                    rows.append((edge, field, kind))
+                if not qam16 and abs(value) >= 6144:
+                    rows.append((edge, field, 5))
+
+        words = dict(self.llrs)
+        for edge, field, kind in rows:
+            code = words[edge] >> 6 * field & 0x3F
+            expected = CLASSES[kind][1]
+            if expected is not None and code != expected:
+                sys.exit("FAIL %s: LLR field %d at edge %d (%s) is %02x, expected %02x" % (
+                    self.name, field, edge, CLASSES[kind][0], code, expected))
+            if kind == 5 and words[edge] >> 12:
+                sys.exit("FAIL %s: QPSK LLR word %06x at edge %d has bits 23:12 set" % (self.name, words[edge], edge))
+        counts = {kind: sum(1 for row in rows if row[2] == kind) for kind in REQUIRED[qam16]}
+        for kind, count in counts.items():
+            if count == 0:
+                sys.exit("FAIL %s: directed class '%s' not reached" % (self.name, CLASSES[kind][0]))
+        self.directed_counts = counts
+        return rows
+
     # SUMMARY
 
     def summary(self, settle):
@@ -328,10 +413,14 @@
         ser = errors / total if total else float("nan")
         lock = "locked" if final.locked else "unlocked"
         masked = sum(1 for mask in self.loose.values() if mask)
-        return ("%-12s SER %.4f over %d symbols, %s, M %d, fingers locked 0x%02x, %d LLRs, "
+        text = ("%-12s SER %.4f over %d symbols, %s, M %d, fingers locked 0x%02x, %d LLRs, "
                 "%d masked reads\n    delays D/true: %s" % (
                     self.name, ser, total, lock, final.metric_m, final.finger_lock(),
                     len(self.llrs), masked, ", ".join(delays)))
+        if self.directed is not None:
+            text += "\n    directed tail from edge %d, before the state above: %s" % (self.tail_start, ", ".join(
+                "%s %d" % (CLASSES[kind][0], count) for kind, count in self.directed_counts.items()))
+        return text
 
 
 def frame_phase(case, N):
@@ -363,6 +452,29 @@
     return N
 
 
+def directed_tail(case, N, qam16, finger=0):
+    """One finger at a delay of 4 samples and a weight of 1, the DFE off and the loop gains at their
+    largest shifts, then the directed levels with quiet symbols before and after."""
+    assert case.air % 2 == 0
+    case.tail_start = N
+    N = case.write(N, REG["CTRL"], qam16)
+    N = case.write(N, REG["GAIN"], gain(31, 15, 31))
+    N = case.write(N, REG["FINGER_EN"], 1 << finger)
+    N = case.write(N, delay_reg(finger), 0x40)
+    N = case.write(N, weight_reg(finger), 0x4000)
+    N = case.write(N, REG["LOAD"], 1 << finger)
+    N += 16
+    levels = [(0, 0)] * 8 + [level for level in DIRECTED_LEVELS for _ in range(2)] + [(0, 0)] * 4
+    for level_i, level_q in levels:
+        part = (level_i & 0xFFF) << 12 | level_q & 0xFFF
+        word = part | part << 24 | part << 48 | part << 72
+        for _ in range(2):
+            case.raw.append((N, word))
+            N += 4
+    case.directed = qam16
+    return N
+
+
 # CASES
 
 def case_workload():
@@ -401,6 +513,9 @@
         case.read(edge, track_reg(finger))
     case.read(N - 400, REG["STATUS"], "STATUS")
     case.read(N - 300, REG["FINGER_LOCK"], "FINGER_LOCK")
+
+    # The directed tail starts at the end of the second revision's case, which it leaves as it is.
+    N = directed_tail(case, N + 40, qam16)
     case.build(N + 40)
     return case, 400
 
@@ -693,6 +808,10 @@
             handle.write("\n".join(event_lines) + "\n")
         with open(os.path.join(folder, "llr.hex"), "w") as handle:
             handle.write("\n".join(llr_lines) + "\n")
+        if case.directed is not None:
+            rows = case.directed_rows()
+            with open(os.path.join(folder, "directed.hex"), "w") as handle:
+                handle.write("".join("%08x%02x%02x\n" % row for row in rows))
         written.append(case.name)
         if verbose:
             end = case.events_final[-1][0]
@@ -700,19 +819,20 @@
     return written
 
 
-def check():
+def check(cases_dir):
+    shown = os.path.relpath(cases_dir)
     with tempfile.TemporaryDirectory() as scratch:
         names = generate(scratch, verbose=False)
         failures = []
-        present = sorted(entry for entry in os.listdir(CASES_DIR)
-                         if os.path.isdir(os.path.join(CASES_DIR, entry)))
+        present = sorted(entry for entry in os.listdir(cases_dir)
+                         if os.path.isdir(os.path.join(cases_dir, entry)))
         for name in sorted(set(present) - set(names)):
-            failures.append(os.path.join("tests", "cases", name) + " is not generated")
+            failures.append(os.path.join(shown, name) + " is not generated")
         for name in names:
-            for file_name in ("events.hex", "llr.hex"):
+            for file_name in sorted(os.listdir(os.path.join(scratch, name))):
                 fresh = os.path.join(scratch, name, file_name)
-                stored = os.path.join(CASES_DIR, name, file_name)
-                relative = os.path.join("tests", "cases", name, file_name)
+                stored = os.path.join(cases_dir, name, file_name)
+                relative = os.path.join(shown, name, file_name)
                 if not os.path.exists(stored):
                     failures.append(relative + " is missing")
                 elif not filecmp.cmp(fresh, stored, shallow=False):
@@ -721,18 +841,77 @@
         print("FAIL " + failure)
     if failures:
         return 1
-    print("tests/cases matches model/gen_cases.py (%d cases)" % len(names))
+    print("%s matches the generator output (%d cases)" % (shown, len(names)))
     return 0
 
 
+# COMPARISON WITH THE FROZEN CASES
+
+def read_lines(path):
+    with open(path) as handle:
+        return [line.strip() for line in handle if line.strip()]
+
+
+def clipped(line):
+    """An llr.hex line with every field at 100000 read as 100001."""
+    word = int(line[8:], 16)
+    for field in range(4):
+        if word >> 6 * field & 0x3F == 0x20:
+            word += 1 << 6 * field
+    return "%s%06x" % (line[:8], word)
+
+
+def compare_frozen(cases_dir, frozen_dir):
+    """Every case must equal the frozen one with each 100000 field read as 100001. A case with a
+    directed tail must begin with the frozen case, whose END is the only event that it drops."""
+    failures = []
+    frozen_names = sorted(entry for entry in os.listdir(frozen_dir)
+                          if os.path.isdir(os.path.join(frozen_dir, entry)))
+    names = sorted(entry for entry in os.listdir(cases_dir) if os.path.isdir(os.path.join(cases_dir, entry)))
+    if names != frozen_names:
+        failures.append("cases %s, frozen cases %s" % (" ".join(names), " ".join(frozen_names)))
+    for name in sorted(set(names) & set(frozen_names)):
+        events = read_lines(os.path.join(cases_dir, name, "events.hex"))
+        llrs = read_lines(os.path.join(cases_dir, name, "llr.hex"))
+        frozen_events = read_lines(os.path.join(frozen_dir, name, "events.hex"))
+        frozen_llrs = read_lines(os.path.join(frozen_dir, name, "llr.hex"))
+        expected_llrs = [clipped(line) for line in frozen_llrs]
+        low_codes = sum(1 for line in frozen_llrs for field in range(4)
+                        if int(line[8:], 16) >> 6 * field & 0x3F == 0x20)
+        if os.path.exists(os.path.join(cases_dir, name, "directed.hex")):
+            end = int(frozen_events[-1][:8], 16)
+            same = (len(events) > len(frozen_events) and events[:len(frozen_events) - 1] == frozen_events[:-1]
+                    and llrs[:len(frozen_llrs)] == expected_llrs
+                    and all(int(line[:8], 16) > end for line in llrs[len(frozen_llrs):]))
+            tail = ", then %d events and %d LLRs of the directed tail" % (
+                len(events) - len(frozen_events) + 1, len(llrs) - len(frozen_llrs))
+        else:
+            same = events == frozen_events and llrs == expected_llrs
+            tail = ""
+        if not same:
+            failures.append("%s differs from the frozen case %s" % (os.path.join(cases_dir, name),
+                                                                    os.path.join(frozen_dir, name)))
+        print("%-12s %5d fields of 100000 in the frozen LLRs, %s%s" % (
+            name, low_codes, "equal after the clip" if same else "DIFFERENT", tail))
+    for failure in failures:
+        print("FAIL " + failure)
+    return 1 if failures else 0
+
+
 def main():
     parser = argparse.ArgumentParser(description="Generate the test cases from the reference model.")
     parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
+    parser.add_argument("--cases", default=CASES_DIR, help="case folder to write or check")
+    parser.add_argument("--frozen", metavar="DIR", help="compare the cases with the frozen cases in DIR")
     args = parser.parse_args()
+    status = 0
     if args.check:
-        return check()
-    generate(CASES_DIR)
-    return 0
+        status |= check(args.cases)
+    if args.frozen:
+        status |= compare_frozen(args.cases, args.frozen)
+    if not (args.check or args.frozen):
+        generate(args.cases)
+    return status
 
 
 if __name__ == "__main__":
