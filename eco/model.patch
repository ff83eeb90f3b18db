# ============================================================================
# model.patch  Seeding rule of the model and the duplicate cases
# ============================================================================

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 18bc7e7..47f22bd 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,10 +9,10 @@ import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 
-from matcher_model import (BINS, CONFIG_RESET, OUTPUT_ROWS, TARGET_COEF,
-                           TARGET_CONFIG, TARGET_NONE, TARGET_SCHEDULE,
-                           Matcher, matrix_form, muon_word, signed,
-                           track_word)
+from matcher_model import (BINS, CONFIG_RESET, DUPLICATE_QUALITY,
+                           OUTPUT_ROWS, TARGET_COEF, TARGET_CONFIG,
+                           TARGET_NONE, TARGET_SCHEDULE, Matcher,
+                           matrix_form, muon_word, signed, track_word)
 
 ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
 CASES = os.path.join(ROOT, "tests", "cases")
@@ -239,6 +239,13 @@ def random_track(rng, crossing, phi0=None, cot=None, quality=None):
                 crossing=crossing, reserved=rng.bits(40))
 
 
+def window_quality(rng, quality_min):
+    """Quality of a track that is meant to be a candidate."""
+    # A draw of 255 is taken as 254 rather than drawn from a narrower range,
+    # so that every other word of the cases stays as it was.
+    return min(rng.uniform(quality_min, 255), DUPLICATE_QUALITY - 1)
+
+
 def encode_track(track):
     return track_word(track["qpt"], track["phi0"], track["cot"], track["z0"],
                       track["quality"], track["crossing"], track["reserved"])
@@ -276,7 +283,7 @@ def plan_muon(case, plan, crossing, taken):
             rng, crossing,
             phi0=clamp18(phi_vertex + rng.uniform(-phi_window, phi_window)),
             cot=clamp18(cot + rng.uniform(-cot_window, cot_window)),
-            quality=rng.uniform(quality_min, 255))
+            quality=window_quality(rng, quality_min))
         if tracks and rng.chance(70):
             track["qpt"] = clamp18(tracks[0]["qpt"] + rng.magnitude(0, 3000))
         tracks.append(track)
@@ -329,7 +336,7 @@ def put_track(case, cycle, crossing, qpt, phi0, cot, z0=None, quality=None):
     rng = case.rng
     track = dict(qpt=qpt, phi0=phi0, cot=cot,
                  z0=rng.uniform(-40000, 40000) if z0 is None else z0,
-                 quality=rng.uniform(case.config[2], 255)
+                 quality=window_quality(rng, case.config[2])
                  if quality is None else quality,
                  crossing=crossing, reserved=rng.bits(40))
     case.add_track(cycle, encode_track(track))
@@ -1504,6 +1511,247 @@ STATION_BINS = [5 * eta + eta % 5 for eta in range(8)]
 RANDOM_BINS = [b for b in range(BINS) if b not in STATION_BINS]
 
 
+# ----------------------------------------------------------------------------
+# Duplicate tracks
+# ----------------------------------------------------------------------------
+
+DUPLICATE_BINS = [12, 23]
+DUPLICATE = DUPLICATE_QUALITY
+FAR = None
+
+
+def far_offset(rng):
+    return rng.magnitude(20000, 40000)
+
+
+def duplicate_crossing(case, cycle, crossing, bin_number, layout, reference):
+    """Tracks of one crossing in slot order, then one muon.
+
+    layout gives (phi offset, quality) for each slot, FAR as the offset for
+    a track outside the phi window. The muon's station phi follows the track
+    in slot reference, so that this track is the best fit. Returns the
+    cycle after the muon.
+    """
+    rng = case.rng
+    pv = rng.uniform(-80000, 80000)
+    cot = rng.uniform(*eta_range(bin_number // 5, case.config[3:10]))
+    tracks = []
+    for slot, (offset, quality) in enumerate(layout):
+        if offset is FAR:
+            offset = far_offset(rng)
+        tracks.append(put_track(case, cycle + slot, crossing,
+                                rng.magnitude(1000, 60000),
+                                clamp18(pv + offset),
+                                clamp18(cot + rng.uniform(-2000, 2000)),
+                                quality=quality))
+    muon_cycle = cycle + len(layout) + 2
+    case.add_muon(muon_cycle, make_muon(case, crossing, bin_number, pv, cot,
+                                        reference=tracks[reference]))
+    return muon_cycle + 1
+
+
+def compare_slot_layouts(rng):
+    """A nearest duplicate in compare slot j of scan row j, for each j."""
+    layouts = []
+    for j in range(4):
+        layout = [(FAR, rng.uniform(0, 255)) for _ in range(16)]
+        layout[5 * j] = (50, DUPLICATE)
+        layout[(5 * j + 6) % 16] = (-700, 120)
+        layout[(5 * j + 11) % 16] = (900, 121)
+        layouts.append((layout, 5 * j))
+    return layouts
+
+
+def compare_edges(case, cycle, crossing):
+    """Window and quality edges in each compare slot.
+
+    Each edge track is the best fit. A track just inside its window has at
+    most one nearer candidate, and one just outside has one, so that the
+    record changes if the edge is misjudged. Returns the next cycle and
+    crossing.
+    """
+    rng = case.rng
+    phi_window, cot_window, quality_min = case.config[0:3]
+    # (bound, inside, phi offset, cot offset, quality, widening that takes
+    # the track in). The offsets 3072 and 6144 are outside by half a window
+    # and have the two bits above the window's bit set.
+    edges = [("phi", 1, phi_window, 0, quality_min, 0),
+             ("phi", 0, phi_window + 1, 0, quality_min, 1),
+             ("phi", 1, -phi_window, 0, quality_min, 0),
+             ("phi", 0, -phi_window - 1, 0, quality_min, 1),
+             ("phi", 0, 3072, 0, quality_min, 1024),
+             ("phi", 0, -3072, 0, quality_min, 1024),
+             ("cot", 1, 300, cot_window, quality_min, 0),
+             ("cot", 0, 300, cot_window + 1, quality_min, 1),
+             ("cot", 1, -300, -cot_window, quality_min, 0),
+             ("cot", 0, -300, -cot_window - 1, quality_min, 1),
+             ("cot", 0, 300, 6144, quality_min, 2048),
+             ("cot", 0, -300, -6144, quality_min, 2048),
+             ("quality", 1, 300, 0, quality_min, 0),
+             ("quality", 0, 300, 0, quality_min - 1, -1)]
+    for j in range(4):
+        for number, (kind, inside, dphi, dcot, quality, widening) \
+                in enumerate(edges):
+            row = (j + number) % 4
+            slot = 4 * row + j
+            other = (slot + 1) if slot % 2 == 0 else (slot - 1)
+            layout = [(FAR, rng.uniform(0, 254), 0)
+                      for _ in range(max(slot, other) + 1)]
+            layout[slot] = (dphi, quality, dcot)
+            layout[other] = (100 if dphi > 0 else -100, 254, 0)
+            bin_number = DUPLICATE_BINS[number % 2]
+            pv = rng.uniform(-80000, 80000)
+            cot = rng.uniform(*eta_range(bin_number // 5, case.config[3:10]))
+            # A small q/pT keeps the edge track's station phi unclamped, so
+            # that its chi-square stays below the saturation
+            tracks = []
+            for at, (offset, track_quality, cot_offset) in enumerate(layout):
+                qpt = rng.magnitude(500, 8000 if at == slot else 60000)
+                if offset is FAR:
+                    offset = far_offset(rng)
+                    cot_offset = rng.uniform(-2000, 2000)
+                tracks.append(put_track(case, cycle + at, crossing, qpt,
+                                        clamp18(pv + offset),
+                                        clamp18(cot + cot_offset),
+                                        quality=track_quality))
+            muon_cycle = cycle + len(layout) + 2
+            case.add_muon(muon_cycle, make_muon(case, crossing, bin_number,
+                                                pv, cot,
+                                                reference=tracks[slot]))
+            case.edges.append((len(case.muons) - 1, kind, widening, slot))
+            cycle = muon_cycle + 41
+            crossing = next_crossing(crossing)
+    return cycle, crossing
+
+
+def case_duplicates():
+    case = Case("duplicates", 24, 1024)
+    rng = case.rng
+    for bin_number in DUPLICATE_BINS:
+        case.load_bin(bin_number)
+    case.write_config(2, 0)
+    cycle = 10
+    crossing = 0x20
+
+    # (layout, reference slot), every duplicate the best fit
+    layouts = [
+        # Nearest in phi, the next two chosen
+        ([(900, 40), (100, DUPLICATE), (-400, 90), (-1500, 7),
+          (FAR, 12)], 1),
+        # Equal key beside a track in a lower slot, then in a higher slot
+        ([(600, 50), (-600, DUPLICATE), (1200, 60)], 1),
+        ([(-600, DUPLICATE), (600, 50), (1200, 60)], 0),
+        # Equal keys in two scan rows, the duplicate in the lower one
+        ([(FAR, 3)] * 3 + [(500, DUPLICATE)] + [(FAR, 3)] * 3
+         + [(-500, 80), (900, 70)], 3),
+        # Equal keys in two scan rows, the duplicate in the higher one
+        ([(FAR, 3), (-500, 80)] + [(FAR, 3)] * 4 + [(500, DUPLICATE),
+                                                   (900, 70)], 6),
+        # The only track of its crossing
+        ([(0, DUPLICATE)], 0),
+        # A duplicate beside quality 0, which QUALITY_MIN 0 seeds
+        ([(300, DUPLICATE), (-700, 0)], 0),
+        # Four duplicates in one compare row, the tracks around them chosen
+        ([(FAR, 9), (FAR, 9), (1500, 33), (FAR, 9), (100, DUPLICATE),
+          (-200, DUPLICATE), (300, DUPLICATE), (-400, DUPLICATE),
+          (FAR, 9), (-1700, 34)], 4),
+        # Fourteen duplicates around two tracks
+        ([(100 * (slot + 1), DUPLICATE) for slot in range(13)]
+         + [(1800, 200)] + [(50, DUPLICATE)] + [(-1900, 201)], 14),
+    ]
+    layouts += compare_slot_layouts(rng)
+    sensitive = list(range(len(layouts)))
+
+    # One quality with a single zero bit in each position, nearest but a
+    # duplicate, and the best fit
+    for bit in range(8):
+        slot = bit % 4 + 4 * (bit // 4)
+        layout = [(FAR, 5)] * 8
+        layout[slot] = (300, DUPLICATE_QUALITY - (1 << bit))
+        layout[(slot + 1) % 8] = (-100, DUPLICATE)
+        layout[(slot + 3) % 8] = (1600, 60)
+        layouts.append((layout, slot))
+
+    for number, (layout, reference) in enumerate(layouts):
+        bin_number = DUPLICATE_BINS[number % 2]
+        cycle = duplicate_crossing(case, cycle, crossing, bin_number, layout,
+                                   reference) + 40
+        crossing = next_crossing(crossing)
+    case.sensitive = sensitive
+    case.kept = {len(sensitive) + bit: bit % 4 + 4 * (bit // 4)
+                 for bit in range(8)}
+    return case
+
+
+def case_compare_edges():
+    case = Case("compare_edges", 28, 1028)
+    for bin_number in DUPLICATE_BINS:
+        case.load_bin(bin_number)
+    case.write_config(2, 170)
+    case.edges = []
+    compare_edges(case, 10, 0x40)
+    return case
+
+
+def case_duplicates_late():
+    case = Case("duplicates_late", 25, 1025)
+    rng = case.rng
+    for bin_number in DUPLICATE_BINS:
+        case.load_bin(bin_number)
+    cycle = 10
+    crossing = 0x70
+
+    # Duplicates from the muon's capture edge on, through its scan. The
+    # second muon of the crossing waits in the queue meanwhile.
+    for delay in range(12):
+        pv = [rng.uniform(-90000, -10000), rng.uniform(30000, 90000)]
+        cot = [rng.uniform(*eta_range(b // 5)) for b in DUPLICATE_BINS]
+        tracks = []
+        for m in range(2):
+            for offset in [600, -900, 1500]:
+                tracks.append(put_track(
+                    case, cycle + len(tracks), crossing,
+                    rng.magnitude(1000, 60000), pv[m] + offset,
+                    clamp18(cot[m] + rng.uniform(-2000, 2000))))
+        muon_cycle = cycle + len(tracks) + 1
+        duplicates = []
+        for i in range(4):
+            duplicates.append(put_track(
+                case, muon_cycle + delay + i, crossing,
+                rng.magnitude(1000, 60000), pv[i % 2] + 40 * (i + 1),
+                cot[i % 2], quality=DUPLICATE))
+        for m in range(2):
+            case.add_muon(muon_cycle + m, make_muon(
+                case, crossing, DUPLICATE_BINS[m], pv[m], cot[m],
+                reference=duplicates[m]))
+        cycle += 90
+        crossing = next_crossing(crossing)
+    return case
+
+
+def case_quality_min(name, number, seed, quality_min, crossing):
+    case = Case(name, number, seed)
+    rng = case.rng
+    for bin_number in DUPLICATE_BINS:
+        case.load_bin(bin_number)
+    case.write_config(2, quality_min)
+    cycle = 10
+
+    layouts = [
+        ([(100, DUPLICATE), (-300, 254), (600, 253), (900, 0)], 0),
+        ([(-300, 254), (100, DUPLICATE), (600, 253)], 1),
+        ([(0, DUPLICATE)], 0),
+    ]
+    layouts += compare_slot_layouts(rng)
+    for number, (layout, reference) in enumerate(layouts):
+        cycle = duplicate_crossing(case, cycle, crossing,
+                                   DUPLICATE_BINS[number % 2], layout,
+                                   reference) + 40
+        crossing = next_crossing(crossing)
+    case.sensitive = list(range(len(layouts)))
+    return case
+
+
 # ----------------------------------------------------------------------------
 # Checks of intent
 # ----------------------------------------------------------------------------
@@ -1583,6 +1831,41 @@ def check_restore_b(details):
         raise AssertionError("reset_restore_b: first or stale record")
 
 
+def check_duplicates(case, details):
+    """The rule decides every listed muon's record, and kept tracks win."""
+    model = Matcher(LANES)
+    model.duplicate_quality = None
+    model.ring(case.ring)
+    tracks, muons = case.streams()
+    seeded, _ = model.traffic(tracks, muons, strict=False)
+    for index in getattr(case, "sensitive", []):
+        if seeded[index].value() == details[index]["record"].value():
+            raise AssertionError("%s: muon %d does not depend on the rule"
+                                 % (case.name, index))
+    for index, slot in getattr(case, "kept", {}).items():
+        record = details[index]["record"]
+        if not record.matched or record.slot != slot:
+            raise AssertionError("%s: muon %d chose slot %d, not %d"
+                                 % (case.name, index, record.slot, slot))
+
+    # An edge track inside its window is chosen, and one outside changes the
+    # record once the window is widened to take it in
+    for index, kind, widening, slot in getattr(case, "edges", []):
+        record = details[index]["record"]
+        if not widening:
+            if not record.matched or record.slot != slot:
+                raise AssertionError("%s: edge muon %d chose slot %d, not %d"
+                                     % (case.name, index, record.slot, slot))
+            continue
+        wider = Matcher(LANES)
+        wider.ring(case.ring)
+        wider.config[{"phi": 0, "cot": 1, "quality": 2}[kind]] += widening
+        widened, _ = wider.traffic(tracks, muons, strict=False)
+        if widened[index].value() == record.value():
+            raise AssertionError("%s: edge muon %d does not depend on its "
+                                 "%s edge" % (case.name, index, kind))
+
+
 def build_cases():
     """Cases in the order in which they are needed."""
     restore_a = case_reset_restore_a()
@@ -1611,6 +1894,13 @@ def build_cases():
         (case_ring_frames(), None),
         (restore_a, None),
         (case_reset_restore_b(restore_a), check_restore_b),
+        (case_duplicates(), check_duplicates),
+        (case_duplicates_late(), check_duplicates),
+        (case_quality_min("quality_min_254", 26, 1026, 254, 0xC8),
+         check_duplicates),
+        (case_quality_min("quality_min_255", 27, 1027, 255, 0xE0),
+         check_duplicates),
+        (case_compare_edges(), check_duplicates),
     ]
 
 
@@ -1630,7 +1920,9 @@ def main():
             alternatives = None
         if case.name != "reset_restore_b":
             check_matrix_form(case, old_details)
-        if check:
+        if check is check_duplicates:
+            check(case, details)
+        elif check:
             check(details)
         write_case(case, records, alternatives)
         print(summary(case, records, details))
diff --git a/model/matcher_model.py b/model/matcher_model.py
index da53262..b57562f 100644
--- a/model/matcher_model.py
+++ b/model/matcher_model.py
@@ -11,6 +11,7 @@ COT_WINDOW = 1
 QUALITY_MIN = 2
 ETA_THRESHOLD = 3
 CONFIG_RESET = [2048, 4096, 0] + [(k - 3) * 16384 for k in range(7)]
+DUPLICATE_QUALITY = 255
 TARGET_COEF = 0
 TARGET_CONFIG = 1
 TARGET_SCHEDULE = 2
@@ -247,6 +248,7 @@ class Entry:
 class Matcher:
     def __init__(self, lanes=12):
         self.layout = Layout(lanes)
+        self.duplicate_quality = DUPLICATE_QUALITY
         self.sram = [[None] * 256 for _ in range(4)]
         self.ring_reset()
         self.core_reset()
@@ -342,7 +344,8 @@ class Matcher:
             dphi = abs(track.phi0 - muon.phi_vertex)
             if (dphi <= phi_window
                     and abs(track.cot - muon.cot) <= cot_window
-                    and track.quality >= quality_min):
+                    and track.quality >= quality_min
+                    and track.quality != self.duplicate_quality):
                 found.append((dphi, slot, track))
         found.sort(key=lambda item: (item[0], item[1]))
         return found[:2]
@@ -497,6 +500,11 @@ class Checker:
             raise StimulusError("%s: %s" % (rule, text))
 
     def track(self, edge, track):
+        # A duplicate is never a candidate, so its arrival time cannot change
+        # a record
+        if track.quality == DUPLICATE_QUALITY:
+            return
+
         # A track of a crossing whose muon is already captured
         for item in self.pending.get(track.crossing, []):
             if 0 < edge - item["edge"] <= CONTENDED_READ:
