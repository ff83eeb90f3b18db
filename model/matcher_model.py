# ============================================================================
# matcher_model.py  Bit-exact transaction model of the sector matcher
# ============================================================================

TERMS = 68
OUTPUT_ROWS = 12
BINS = 40
SLOPE_ROW = 240
PHI_WINDOW = 0
COT_WINDOW = 1
QUALITY_MIN = 2
ETA_THRESHOLD = 3
CONFIG_RESET = [2048, 4096, 0] + [(k - 3) * 16384 for k in range(7)]
TARGET_COEF = 0
TARGET_CONFIG = 1
TARGET_SCHEDULE = 2
TARGET_NONE = 3

# Age and visibility margins, in core cycles
TICK = 28
AGE_LIMIT = 32
UNCONTENDED_GAP = 60
CONTENDED_READ = 300
READ_MARGIN = 30
RESTART_UNMATCHED = 4
RESTART_IGNORED = 10
DROP_QUIET = 60


class ModelError(Exception):
    pass


class StimulusError(Exception):
    pass


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def field(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def sat18(value):
    return max(-131072, min(131071, value))


def station_residual(phi, phi0, slope, qpt):
    difference = phi - phi0
    return sat18(((difference << 12) - slope * qpt + 2048) >> 12)


def round_row(accumulator):
    return sat18((accumulator + 16384) >> 15)


def chi_square(weighted):
    return min(65535, sum(w * w for w in weighted) >> 6)


# ----------------------------------------------------------------------------
# Lane layout
# ----------------------------------------------------------------------------

def row_name(row):
    return "G%d" % row if row < 4 else "W%d" % (row - 4)


class Layout:
    def __init__(self, lanes=12):
        if not 10 <= lanes <= 14:
            raise ModelError("LANES must be 10 to 14")
        self.lanes = lanes
        self.cycles = (TERMS + lanes - 1) // lanes
        self.rows_per_bin = 5 if lanes == 14 else 6

        # Fill order G0 to G3, then W7 down to W0
        self.fill = []
        for row in [0, 1, 2, 3] + [4 + i for i in range(7, -1, -1)]:
            count = 8 if row < 4 else row - 3
            for j in range(count):
                self.fill.append((row, j))

        # Output row of every slot, None where unused
        self.slot_row = [[None] * lanes for _ in range(self.cycles)]
        self.reference = [[0] * lanes for _ in range(self.cycles)]
        for k in range(self.cycles):
            for lane in range(lanes):
                n = lane * self.cycles + k
                if n < TERMS:
                    self.slot_row[k][lane] = self.fill[n][0]
                    self.reference[k][lane] = self.fill[n][1]

    def terms(self, row):
        return range(8) if row < 4 else range(row - 3)

    def coef_location(self, bin_number, k, lane):
        """SRAM, address and low bit of the coefficient of lane cycle k."""
        if k < 6:
            position, row = lane, k
        else:
            spare = 16 - self.lanes
            position = self.lanes + lane % spare
            row = lane // spare
        return (position // 4, self.rows_per_bin * bin_number + row,
                16 * (position % 4))

    def slope_location(self, bin_number):
        return bin_number % 4, SLOPE_ROW + bin_number // 4

    def image(self, bin_number, matrix, table=None, filler=None):
        """SRAM words {(sram, address): value} of one bin for a table."""
        table = table or self.reference
        words = {}
        for k in range(self.cycles):
            for lane in range(self.lanes):
                sram, address, low = self.coef_location(bin_number, k, lane)
                row = self.slot_row[k][lane]
                if row is None:
                    value = filler(k, lane) if filler else 0
                else:
                    residual = table[k][lane]
                    if residual not in self.terms(row):
                        raise ModelError("table names r%d in row %s"
                                         % (residual, row_name(row)))
                    value = matrix[row][residual]
                word = words.get((sram, address), 0)
                words[(sram, address)] = word | (unsigned(value, 16) << low)

        # A table must give every term of a row exactly one slot
        for row in range(OUTPUT_ROWS):
            used = sorted(table[k][lane] for k in range(self.cycles)
                          for lane in range(self.lanes)
                          if self.slot_row[k][lane] == row)
            if used != list(self.terms(row)):
                raise ModelError("table is not a permutation in row %s"
                                 % row_name(row))
        return words

    def slope_word(self, slopes):
        return sum(unsigned(m, 16) << (16 * s) for s, m in enumerate(slopes))

    def table_payload(self, table, k):
        return sum((table[k][lane] & 7) << (3 * lane)
                   for lane in range(self.lanes))


def matrix_form(matrix, residuals):
    sums = []
    for row in range(OUTPUT_ROWS):
        count = 8 if row < 4 else row - 3
        sums.append(sum(matrix[row][j] * residuals[j] for j in range(count)))
    return sums


# ----------------------------------------------------------------------------
# Words
# ----------------------------------------------------------------------------

def track_word(qpt, phi0, cot, z0, quality, crossing, reserved=0):
    return (unsigned(qpt, 18) | unsigned(phi0, 18) << 18
            | unsigned(cot, 18) << 36 | unsigned(z0, 18) << 54
            | unsigned(quality, 8) << 72 | unsigned(crossing, 8) << 80
            | unsigned(reserved, 40) << 88)


def muon_word(phi, valid, cot, phi_vertex, crossing, bend=(0, 0, 0, 0),
              reserved=0):
    word = 0
    for s in range(4):
        word |= unsigned(phi[s], 18) << (27 * s)
        word |= unsigned(bend[s], 8) << (27 * s + 18)
        word |= (1 if valid[s] else 0) << (27 * s + 26)
    return (word | unsigned(cot, 18) << 108 | unsigned(phi_vertex, 18) << 126
            | unsigned(crossing, 8) << 144 | unsigned(reserved, 8) << 152)


class Track:
    def __init__(self, word):
        self.qpt = signed(field(word, 0, 18), 18)
        self.phi0 = signed(field(word, 18, 18), 18)
        self.cot = signed(field(word, 36, 18), 18)
        self.z0 = signed(field(word, 54, 18), 18)
        self.quality = field(word, 72, 8)
        self.crossing = field(word, 80, 8)


class Muon:
    def __init__(self, word):
        self.phi = [signed(field(word, 27 * s, 18), 18) for s in range(4)]
        self.valid = [field(word, 27 * s + 26, 1) for s in range(4)]
        self.cot = signed(field(word, 108, 18), 18)
        self.phi_vertex = signed(field(word, 126, 18), 18)
        self.crossing = field(word, 144, 8)


class Record:
    def __init__(self, crossing, muon_index):
        self.chi2 = 65535
        self.params = [0, 0, 0, 0]
        self.slot = 0
        self.crossing = crossing
        self.matched = 0
        self.muon_index = muon_index
        self.muon_overflow = 0
        self.track_overflow = 0
        self.ring_drop = 0

    def beats(self):
        beat0 = (self.chi2 | unsigned(self.params[0], 18) << 16
                 | self.slot << 34 | self.crossing << 38 | self.matched << 46
                 | self.muon_index << 47 | self.muon_overflow << 48
                 | self.track_overflow << 49 | self.ring_drop << 50)
        beat1 = (unsigned(self.params[1], 18)
                 | unsigned(self.params[2], 18) << 18
                 | unsigned(self.params[3], 18) << 36)
        return beat0, beat1

    def value(self):
        beat0, beat1 = self.beats()
        return beat1 << 64 | beat0


# ----------------------------------------------------------------------------
# Matcher
# ----------------------------------------------------------------------------

class Entry:
    def __init__(self):
        self.tag = 0
        self.count = 0
        self.written = None
        self.slots = []


class Matcher:
    def __init__(self, lanes=12):
        self.layout = Layout(lanes)
        self.sram = [[None] * 256 for _ in range(4)]
        self.ring_reset()
        self.core_reset()

    # Resets
    def core_reset(self):
        self.config = list(CONFIG_RESET)
        self.table = [list(row) for row in self.layout.reference]
        self.entries = [Entry() for _ in range(16)]
        self.last_track_crossing = None
        self.last_muon_crossing = None
        self.track_overflow = 0

    def ring_reset(self):
        self.frame = None
        self.synchronized = False

    # Ring frames
    def ring_word(self, valid, start, data):
        """One ring_clk cycle; returns the command taken, if any."""
        if not valid:
            self.frame = None
            return None
        if start:
            self.synchronized = True
            self.frame = [data]
            return None
        if not self.synchronized or self.frame is None:
            return None
        self.frame.append(data)
        if len(self.frame) < 5:
            return None
        header, words = self.frame[0], self.frame[1:]
        self.frame = None
        if header & 15:
            return None
        payload = sum(word << (16 * i) for i, word in enumerate(words))
        command = (field(header, 4, 2), field(header, 6, 2),
                   field(header, 8, 8), payload)
        self.apply(*command)
        return command

    def ring(self, words):
        return [c for c in (self.ring_word(*w) for w in words) if c]

    def apply(self, target, select, address, payload):
        if target == TARGET_COEF:
            self.sram[select][address] = payload
        elif target == TARGET_CONFIG:
            if address <= 1:
                self.config[address] = field(payload, 0, 18)
            elif address == 2:
                self.config[address] = field(payload, 0, 8)
            elif address <= 9:
                self.config[address] = signed(payload, 18)
        elif target == TARGET_SCHEDULE:
            if address < self.layout.cycles:
                self.table[address] = [field(payload, 3 * lane, 3)
                                       for lane in range(self.layout.lanes)]

    # Bin of a muon
    def bin_of(self, muon):
        missing = [s for s in range(4) if not muon.valid[s]]
        if len(missing) > 1:
            return None
        pattern = missing[0] + 1 if missing else 0
        thresholds = self.config[ETA_THRESHOLD:ETA_THRESHOLD + 7]
        eta = sum(1 for t in thresholds if muon.cot >= t)
        return 5 * eta + pattern

    def read(self, sram, address):
        word = self.sram[sram][address]
        if word is None:
            raise StimulusError("SRAM %d row %d read before written"
                                % (sram, address))
        return word

    def slopes(self, bin_number):
        word = self.read(*self.layout.slope_location(bin_number))
        return [signed(field(word, 16 * s, 16), 16) for s in range(4)]

    def coefficient(self, bin_number, k, lane):
        sram, address, low = self.layout.coef_location(bin_number, k, lane)
        return signed(field(self.read(sram, address), low, 16), 16)

    # Seeding
    def candidates(self, muon, tracks):
        phi_window = self.config[PHI_WINDOW]
        cot_window = self.config[COT_WINDOW]
        quality_min = self.config[QUALITY_MIN]
        found = []
        for slot, track in enumerate(tracks):
            dphi = abs(track.phi0 - muon.phi_vertex)
            if (dphi <= phi_window
                    and abs(track.cot - muon.cot) <= cot_window
                    and track.quality >= quality_min):
                found.append((dphi, slot, track))
        found.sort(key=lambda item: (item[0], item[1]))
        return found[:2]

    # Refit of one pair, lane form
    def residuals(self, muon, track, bin_number):
        slopes = self.slopes(bin_number)
        values = [track.qpt, track.phi0, track.cot, track.z0]
        for s in range(4):
            if muon.valid[s]:
                values.append(station_residual(muon.phi[s], track.phi0,
                                               slopes[s], track.qpt))
            else:
                values.append(0)
        return values

    def refit(self, residuals, bin_number):
        layout = self.layout
        sums = [0] * OUTPUT_ROWS
        for k in range(layout.cycles):
            for lane in range(layout.lanes):
                row = layout.slot_row[k][lane]
                if row is None:
                    continue
                coefficient = self.coefficient(bin_number, k, lane)
                sums[row] += coefficient * residuals[self.table[k][lane]]
        for value in sums:
            if not -(1 << 39) <= value < (1 << 39):
                raise ModelError("accumulator exceeds 40 bits")
        values = [round_row(a) for a in sums]
        return {"residuals": residuals, "sums": sums,
                "params": values[:4], "weighted": values[4:],
                "chi2": chi_square(values[4:])}

    # Traffic
    def traffic(self, tracks, muons, strict=True, exempt=()):
        """Plays per-cycle word lists (None where not valid).

        Returns one record per accepted muon and a list of muon details.
        With strict set, stimulus whose outcome depends on timing that the
        specification leaves open raises StimulusError.
        """
        checker = Checker(self, strict, set(exempt))
        restarts = [[] for _ in range(16)]
        cycles = max(len(tracks), len(muons))

        # Track side first, edge by edge, then muons see the state after it
        muon_list = []
        for edge in range(cycles):
            word = tracks[edge] if edge < len(tracks) else None
            if word is not None:
                self.capture_track(edge, Track(word), restarts, checker)
            word = muons[edge] if edge < len(muons) else None
            if word is not None:
                muon_list.append(self.capture_muon(edge, Muon(word), checker))

        # Restarts that follow a capture
        records, details = [], []
        for item in muon_list:
            record, detail = self.resolve(item, restarts, checker)
            records.append(record)
            details.append(detail)
        checker.finish(muon_list)
        return records, details

    def capture_track(self, edge, track, restarts, checker):
        c4 = track.crossing & 15
        if track.crossing != self.last_track_crossing:
            entry = self.entries[c4]
            entry.tag = track.crossing
            entry.count = 0
            entry.slots = []
            restarts[c4].append((edge, track.crossing))
        self.last_track_crossing = track.crossing
        checker.track(edge, track)
        entry = self.entries[c4]
        if entry.count == 16:
            self.track_overflow = 1
            checker.drop(edge)
            return
        entry.slots.append((track, edge))
        entry.count += 1
        entry.written = edge

    def capture_muon(self, edge, muon, checker):
        index = 0 if muon.crossing != self.last_muon_crossing else 1
        self.last_muon_crossing = muon.crossing
        entry = self.entries[muon.crossing & 15]
        item = {"edge": edge, "muon": muon, "index": index,
                "bin": self.bin_of(muon),
                "tag": entry.tag, "written": entry.written,
                "tracks": [t for t, _ in entry.slots],
                "track_overflow": self.track_overflow}
        self.track_overflow = 0
        checker.muon(item)
        return item

    def resolve(self, item, restarts, checker):
        muon = item["muon"]
        record = Record(muon.crossing, item["index"])
        record.track_overflow = item["track_overflow"]
        detail = {"edge": item["edge"], "bin": item["bin"], "pairs": [],
                  "reason": None, "record": record}

        visible = checker.visibility(item, restarts[muon.crossing & 15])
        if item["bin"] is None:
            detail["reason"] = "stations"
        elif visible != "seen":
            detail["reason"] = visible
        else:
            chosen = self.candidates(muon, item["tracks"])
            if not chosen:
                detail["reason"] = "no candidate"
            for dphi, slot, track in chosen:
                fit = self.refit(self.residuals(muon, track, item["bin"]),
                                 item["bin"])
                fit["slot"] = slot
                fit["dphi"] = dphi
                detail["pairs"].append(fit)

        if detail["pairs"]:
            best = detail["pairs"][0]
            for fit in detail["pairs"][1:]:
                if fit["chi2"] < best["chi2"]:
                    best = fit
            record.matched = 1
            record.chi2 = best["chi2"]
            record.params = best["params"]
            record.slot = best["slot"]
            detail["chosen"] = detail["pairs"].index(best)
        return record, detail


# ----------------------------------------------------------------------------
# Timing rules the model cannot resolve
# ----------------------------------------------------------------------------

class Checker:
    """Refuses stimulus whose record depends on timing left open."""

    def __init__(self, model, strict, exempt):
        self.model = model
        self.strict = strict
        self.exempt = exempt
        self.last_muon_edge = None
        self.drops = []
        self.starts = []
        self.pending = {}

    def fail(self, rule, text):
        if self.strict and rule not in self.exempt:
            raise StimulusError("%s: %s" % (rule, text))

    def track(self, edge, track):
        # A track of a crossing whose muon is already captured
        for item in self.pending.get(track.crossing, []):
            if 0 < edge - item["edge"] <= CONTENDED_READ:
                self.fail("late-track", "crossing %d track at edge %d after "
                          "its muon at edge %d" % (track.crossing, edge,
                                                   item["edge"]))

    def drop(self, edge):
        if self.last_muon_edge is not None and \
                edge - self.last_muon_edge < DROP_QUIET:
            self.fail("drop-quiet", "drop at edge %d with a muon at edge %d"
                      % (edge, self.last_muon_edge))
        self.drops.append(edge)

    def muon(self, item):
        edge = item["edge"]
        for drop in self.drops:
            if drop == edge:
                self.fail("drop-order", "muon at the edge of a drop %d" % edge)

        # Four-entry queue, each muon held for at least 14 cycles
        start = edge + 3
        if self.starts:
            start = max(start, self.starts[-1] + 14)
        waiting = sum(1 for s in self.starts if s > edge)
        if waiting >= 4:
            self.fail("queue", "muon at edge %d may find four waiting" % edge)
        self.starts.append(start)
        item["delay"] = start - edge
        item["uncontended"] = (self.last_muon_edge is None
                               or edge - self.last_muon_edge
                               >= UNCONTENDED_GAP)
        self.last_muon_edge = edge
        self.pending.setdefault(item["muon"].crossing, []).append(item)

        # Tracks sent long before their muon
        if item["written"] is not None and item["tag"] == \
                item["muon"].crossing:
            first = min(e for _, e in
                        self.model.entries[item["muon"].crossing & 15].slots)
            if edge - first > 448:
                self.fail("track-lead", "crossing %d tracks %d cycles ahead "
                          "of its muon" % (item["muon"].crossing,
                                           edge - first))

    def visibility(self, item, restarts):
        muon = item["muon"]
        edge = item["edge"]
        if item["tag"] != muon.crossing:
            return "tag"

        # A restart after the capture edge
        settled = item["delay"] + READ_MARGIN
        for restart_edge, _ in restarts:
            delay = restart_edge - edge
            if delay <= 0:
                continue
            if item["uncontended"]:
                if delay <= RESTART_UNMATCHED:
                    return "restart"
                if delay < RESTART_IGNORED:
                    self.fail("restart-window", "restart %d edges after "
                              "the muon at edge %d" % (delay, edge))
            elif delay <= settled:
                self.fail("restart-contended", "restart %d edges after a "
                          "queued muon at edge %d" % (delay, edge))

        # Age when the entry is read, the tick phase being unknown
        if item["written"] is None:
            return "expired"
        age_cycles = edge - item["written"]
        if age_cycles >= AGE_LIMIT * TICK:
            return "expired"
        if age_cycles + settled > (AGE_LIMIT - 1) * TICK:
            self.fail("age", "muon at edge %d reads an entry %d cycles old"
                      % (edge, age_cycles))
        return "seen"

    def finish(self, muon_list):
        # A drop is reported by the first muon captured after it
        for drop in self.drops:
            later = [m for m in muon_list if m["edge"] > drop]
            if not later:
                self.fail("drop-record", "no muon after the drop at edge %d"
                          % drop)
