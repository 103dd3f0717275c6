"""Bit-exact reference model of the Dursley-SPS data path.

The arithmetic follows the Data path section of the Dursley-SPS
specification. Time is kept only as far as it decides which records are
started before a gap and whether a record can meet its deadline. Where the
specification leaves a cycle free, the model carries the earliest and the
latest start of every record and raises Ambiguity when a decision depends on
where inside that range the design lands.
"""

import math

CHANNELS = 384
QUEUE_RECORDS = 768
QUEUE_SWEEPS = 16

# BUILD[7:4] and BUILD[11:8] of the design
LAYER_REVISION = 3
METAL_REVISION = 0

# the loss counters hold at the top value, DETECTIONS and EVENTS wrap
COUNTER_TOP = 0xFFFF
LOSS_COUNTERS = ("DROP_GAP", "DROP_LATE", "DROP_FULL", "EVENT_DROPS")

REGISTER_DEFAULTS = {
    "THRESHOLD": 24,
    "THRESHOLD_MIN": 256,
    "REFRACTORY": 2,
    "COEF_B0": 5407,
    "COEF_B1": 0,
    "COEF_B2": -5407,
    "COEF_A1": -19661,
    "COEF_A2": 5734,
    "FEATURE_SHIFT": 8,
    "TEMPLATE_SHIFT": 6,
    "MOVE_SHIFT": 4,
    "ACCEPT_LIMIT": 400,
    "MERGE_LIMIT": 100,
    "SPLIT_LIMIT": 200,
}


class Ambiguity(Exception):
    pass


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def spike_budget(window_positions):
    return max(192 // window_positions, 65)


def array_cycles(window_positions):
    """The forward pass and the template rebuild, each 64/W cycles."""
    return 2 * -(-64 // window_positions)


# The cycle counts below are the design's own, not the specification's. The first step of the
# forward pass comes three cycles after a record starts, and two settle cycles at one window
# position (three at more) separate the passes. A record released into an idle array starts 15
# cycles after the release sample's capture, give or take a cycle for the digitizer crossing.
FORWARD_LEAD = 3
IDLE_START = 15


def basis_passes(window_positions, start):
    """First and last cycle of each pass of a record that starts at `start`. Every cycle of a
    pass reads the basis, so a host access to it waits for the cycle after the pass."""
    steps = -(-64 // window_positions)
    forward = start + FORWARD_LEAD
    reverse = forward + steps + (2 if window_positions == 1 else 3)
    return [(forward, forward + steps - 1), (reverse, reverse + steps - 1)]


def window_first_site(channel):
    return min(max(channel - 1, 0), CHANNELS - 4)


def candidate_sites(channel):
    return [site for site in (channel - 1, channel, channel + 1) if 0 <= site < CHANNELS]


# words

def pack_unit(unit):
    features, count, spread = unit
    word = 0
    for j in range(4):
        word |= (features[j] & 0xFFF) << (12 * j)
    return word | (count & 0xFF) << 48 | (spread & 0xFF) << 56


def unpack_unit(word):
    features = [signed(word >> (12 * j), 12) for j in range(4)]
    return features, (word >> 48) & 0xFF, (word >> 56) & 0xFF


def centroid_address(site, unit):
    return site % 3, 4 * (site // 3) + unit


def basis_words(basis):
    """basis[j][i] as the 32 words of one bank."""
    words = []
    for w in range(32):
        word = 0
        for e in range(8):
            word |= (basis[e & 3][2 * w + (e >> 2)] & 0xFF) << (8 * e)
        words.append(word)
    return words


def pack_event(sweep, channel, site, unit, unsorted, seeded, distance):
    return ((sweep & 0xFFFF) << 32 | (channel & 0x1FF) << 23 | (site & 0x1FF) << 14
            | (unit & 3) << 12 | int(unsorted) << 11 | int(seeded) << 10 | min(distance, 1023))


def unpack_event(word):
    return {
        "sweep": (word >> 32) & 0xFFFF,
        "channel": (word >> 23) & 0x1FF,
        "site": (word >> 14) & 0x1FF,
        "unit": (word >> 12) & 3,
        "unsorted": (word >> 11) & 1,
        "seeded": (word >> 10) & 1,
        "distance": word & 0x3FF,
    }


# filter and detector

def filter_step(regs, word, x):
    x1, x2, y1, y2, noise, refractory = word
    acc = ((regs["COEF_B0"] * x + regs["COEF_B1"] * x1 + regs["COEF_B2"] * x2) << 3) \
        - regs["COEF_A1"] * y1 - regs["COEF_A2"] * y2
    y = saturate(acc >> 14, 16)
    magnitude = min(abs(y), 32767)
    level = 16 * noise
    new_noise = noise
    if magnitude > level and noise < 255:
        new_noise = noise + 1
    if magnitude < level and noise > 0:
        new_noise = noise - 1
    return y, (x, x1, y, y1, new_noise, refractory)


def threshold(regs, noise):
    return max(4 * noise * regs["THRESHOLD"], regs["THRESHOLD_MIN"])


# projection array

def project(regs, basis, window):
    features = []
    for j in range(4):
        acc = sum(window[i] * basis[j][i] for i in range(64))
        features.append(saturate(acc >> regs["FEATURE_SHIFT"], 12))
    residue = []
    for i in range(64):
        total = sum(features[j] * basis[j][i] for j in range(4))
        template = saturate(total >> regs["TEMPLATE_SHIFT"], 16)
        residue.append(saturate(window[i] - template, 16))
    return features, residue


# classifier

def distance(features, centroid):
    return sum(abs(features[j] - centroid[j]) for j in range(4))


def classify(regs, units, enabled, channel, features):
    """Returns (site, unit, unsorted, seeded, reported distance) and the unit write or None."""
    candidates = []
    for site in candidate_sites(channel):
        if not enabled[site]:
            continue
        for u in range(4):
            centroid, count, spread = units[site][u]
            if count:
                candidates.append((distance(features, centroid), site, u))
    least = min((c[0] for c in candidates), default=None)
    report = 1023 if least is None else min(least, 1023)
    if least is not None and least <= regs["ACCEPT_LIMIT"]:
        d, site, u = next(c for c in candidates if c[0] == least)
        centroid, count, spread = units[site][u]
        shift = regs["MOVE_SHIFT"]
        moved = [centroid[j] + ((features[j] - centroid[j]) >> shift) for j in range(4)]
        new_spread = spread + ((min(d >> 2, 255) - spread) >> shift)
        return (site, u, False, False, report), (site, u, (moved, min(count + 1, 255), new_spread))
    for u in range(4):
        if units[channel][u][1] == 0:
            return (channel, u, False, True, report), (channel, u, (list(features), 1, 0))
    return (channel, 0, True, False, report), None


# supervisor

def supervisor_visit(regs, site_units):
    """One visit: the two writes of a change as [(unit, value), (unit, value)], or None."""
    live = [u for u in range(4) if site_units[u][1]]
    for i, j in ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)):
        if i in live and j in live:
            ci, ni, si = site_units[i]
            cj, nj, sj = site_units[j]
            if distance(ci, cj) <= regs["MERGE_LIMIT"]:
                merged = [ci[k] + ((cj[k] - ci[k]) >> 1) for k in range(4)]
                return [(i, (merged, min(ni + nj, 255), max(si, sj))), (j, ([0, 0, 0, 0], 0, 0))]
    free = [u for u in range(4) if not site_units[u][1]]
    if free:
        for u in live:
            c, n, s = site_units[u]
            if s > regs["SPLIT_LIMIT"] and n >= 2:
                low = [saturate(c[0] - s, 12)] + list(c[1:])
                high = [saturate(c[0] + s, 12)] + list(c[1:])
                return [(u, (low, n >> 1, s >> 1)), (free[0], (high, n - (n >> 1), s >> 1))]
    return None


def supervisor_settle(regs, site_units, limit=64):
    """Visits one site until it stops changing; returns its units and the number of changes."""
    units = [(list(c), n, s) for c, n, s in site_units]
    for changes in range(limit):
        writes = supervisor_visit(regs, units)
        if writes is None:
            return units, changes
        for u, value in writes:
            units[u] = value
    raise Ambiguity("supervisor does not settle")


class Chip:
    """One chip from a chip reset onward, fed with the samples that its port takes.

    faults may name a design error to model (stale_disabled, disabled_candidates,
    no_residue, stale_restart), so that a case can be shown to catch it.

    Times are in core cycles. A record takes at least the array's two passes and at
    most the budget per spike, start to start. latency is the longest time from the
    sample that releases a record to its start in an idle array, and margin the
    uncertainty of any time that the testbench causes over SPI. stops lists the
    digitizer stops as (last sample, next sample), the next at infinity for a stop
    that ends the stream.
    """

    def __init__(self, window_positions, margin=40, latency=60):
        self.window_positions = window_positions
        self.budget = spike_budget(window_positions)
        self.service = (array_cycles(window_positions), self.budget)
        self.margin = margin
        self.latency = latency
        self.slot_cycles = 10.0
        self.stops = []
        self.records = []
        self.late = set()
        self.flight = []
        self.faults = set()
        self.regs = None
        self.chip_reset()

    def chip_reset(self, time=0):
        """Everything clears. A record that may have been in the array has an optional
        event, and events still in the FIFO or on the bus may be lost."""
        if self.regs is not None:
            self.flush()
            self.settle(time)
            self.cut_tail(time)
            for record in self.started:
                if record["start"][0] < time + self.margin:
                    self.process(record)
                    record["optional"] = True
                    record["cut"] = True
                else:
                    record["fate"] = "reset"
            for record in self.queue:
                record["fate"] = "reset"
        self.regs = dict(REGISTER_DEFAULTS)
        self.enabled = [True] * CHANNELS
        self.pending_map = None
        self.words = [(0, 0, 0, 0, 0, 0)] * CHANNELS
        self.history = {}
        self.times = {}
        self.units = [[([0, 0, 0, 0], 0, 0) for _ in range(4)] for _ in range(CHANNELS)]
        self.basis_banks = [[[0] * 64 for _ in range(4)] for _ in range(2)]
        self.active_bank = 0
        self.swap = None
        self.counters = dict(DETECTIONS=0, DROP_GAP=0, DROP_LATE=0, DROP_FULL=0, EVENTS=0)
        self.sweep = -1
        self.channel = 0
        self.synced = False
        self.valid_from = None
        self.gap_pending = True
        self.current = None
        self.previous = None
        self.queue = []
        self.started = []
        self.busy = (time, time)
        self.uncertain_sites = set()
        self.drop_gap_spread = 0
        self.events_spread = 0
        self.held_since = None

    # port

    def sample(self, frame, data, time):
        """One bus sample that reaches the core at `time`."""
        if frame:
            if self.synced and self.channel != CHANNELS:
                # stale_restart: channel 0 keeps its word from before the short sweep
                stale = None
                if "stale_restart" in self.faults and 0 in self.current["pending"]:
                    stale = self.current["read"][0]
                self.gap(time)
                if stale is not None:
                    self.words[0] = stale
                self.synced = False
                return
            self.start_sweep(time)
            self.take(data, time)
            return
        if not self.synced:
            return
        if self.channel >= CHANNELS:
            self.gap(time)
            self.synced = False
            return
        self.take(data, time)

    def start_sweep(self, time):
        if self.pending_map is not None:
            self.gap(time)
            self.enabled = self.pending_map
            self.pending_map = None
        self.sweep += 1
        self.channel = 0
        self.synced = True
        self.previous = None if self.gap_pending else self.current
        if self.gap_pending:
            self.valid_from = self.sweep
            self.gap_pending = False
        self.current = {"flag": {}, "low": {}, "count": {}, "pending": set()}

    def restart(self, time):
        """The digitizer starts again after a stop or a port reset."""
        self.gap(time)
        self.synced = False

    def set_enable_map(self, enabled):
        self.pending_map = list(enabled)

    # front end

    def take(self, data, time):
        c = self.channel
        s = self.sweep
        self.channel += 1
        current = self.current
        self.times[(c, s)] = time
        if self.enabled[c]:
            word = self.words[c]
            y, new_word = filter_step(self.regs, word, signed(data, 10))
            old_y1, old_y2 = word[2], word[3]
            limit = threshold(self.regs, word[4])
            current["flag"][c] = -old_y1 > limit and old_y1 < old_y2 and old_y1 <= y
            current["low"][c] = old_y1
            current["count"][c] = word[5]
            current["pending"].add(c)
            if "stale_restart" in self.faults:
                current.setdefault("read", {})[c] = word
            self.words[c] = new_word
            self.history[(c, s)] = y
        if c >= 2:
            self.judge(current, c - 2, s - 1, time)
        elif self.previous is not None:
            self.judge(self.previous, CHANNELS - 2 + c, s - 2, time)
        self.release(time)

    def judge(self, table, c, q, time):
        if c not in table["pending"]:
            return
        table["pending"].remove(c)
        flag = table["flag"]
        low = table["low"]
        detected = flag[c]
        if detected:
            for j in (c - 2, c - 1):
                if flag.get(j) and not low[c] < low[j]:
                    detected = False
            for j in (c + 1, c + 2):
                if flag.get(j) and not low[c] <= low[j]:
                    detected = False
            if any(table["count"].get(j, 0) for j in range(c - 2, c + 3)):
                detected = False
        word = self.words[c]
        count = self.regs["REFRACTORY"] if detected else max(word[5] - 1, 0)
        self.words[c] = word[:5] + (count,)
        if detected:
            self.detect(c, q, time)

    def flush(self):
        """Pending judgements count as not detected, and their words are written."""
        for table in (self.previous, self.current):
            if table is None:
                continue
            for c in sorted(table["pending"]):
                word = self.words[c]
                self.words[c] = word[:5] + (max(word[5] - 1, 0),)
            table["pending"] = set()

    def detect(self, c, p, time):
        self.counters["DETECTIONS"] += 1
        if self.valid_from is None or p - 5 < self.valid_from:
            self.counters["DROP_GAP"] += 1
            return
        if self.queue_full(p, time):
            self.counters["DROP_FULL"] += 1
            return
        w0 = window_first_site(c)
        record = {"channel": c, "sweep": p, "index": len(self.records), "detected": time,
                  "sites": [site for site in range(w0, w0 + 4) if self.enabled[site]],
                  "enabled": list(self.enabled), "fate": "queued"}
        self.queue.append(record)
        self.records.append(record)

    def queue_full(self, p, time):
        """A record stays in the queue memory until the array takes or drops it, so a
        released record that may not have been taken yet counts as a maybe."""
        certain = list(self.queue)
        maybe = []
        self.flight = [r for r in self.flight if r["start"][1] + self.margin >= time]
        for record in self.flight:
            if record["fate"] in ("started", "late"):
                if record["start"][0] > time + self.margin:
                    certain.append(record)
                else:
                    maybe.append(record)

        def full(held):
            sweeps = {r["sweep"] for r in held}
            return len(held) >= QUEUE_RECORDS or (p not in sweeps and len(sweeps) >= QUEUE_SWEEPS)

        low = full(certain)
        if low != full(certain + maybe):
            raise Ambiguity(f"the queue may or may not be full at ({p}, {time:.0f})")
        return low

    # queue and array

    def release(self, time):
        """Start bounds of each released record, from the bounds of the time at which the
        array is next free. A record that is late in the latest case may be dropped at
        its deadline (risky), and one that is late even in the earliest case is dropped
        for certain. An array that drops a record was too late for it, which raises the
        earliest free time."""
        slots = -(-self.budget // 10) + 1
        fast, slow = self.service
        while self.queue:
            record = self.queue[0]
            key = (max(record["sites"]), record["sweep"] + 10)
            if key not in self.times:
                return
            self.queue.pop(0)
            released = self.times[key]
            span = max(record["sites"]) - min(record["sites"])
            deadline = released + (CHANNELS - span) * self.slot_cycles
            # While the digitizer is stopped no sample of sweep p+11 is written, and the
            # restart is a gap, so a stop ahead of the deadline write leaves no deadline.
            if any(released <= last < deadline for last, _ in self.stops):
                deadline = math.inf
            latest = deadline - slots * self.slot_cycles
            early = max(released, self.busy[0])
            late = max(released + self.latency, self.busy[1])
            record["release"] = released
            record["deadline"] = deadline
            self.flight.append(record)
            if early > latest + self.margin:
                record["start"] = (early, late)
                record["fate"] = "late"
                self.counters["DROP_LATE"] += 1
                continue
            risky = late > latest - self.margin
            if risky:
                late = min(late, latest + self.margin)
                self.busy = (min(early + fast, max(self.busy[0], latest - self.margin)),
                             max(self.busy[1], late + slow))
            else:
                self.busy = (early + fast, late + slow)
            record["start"] = (early, late)
            record["finish"] = (early + fast, late + slow)
            record["risky"] = risky
            record["fate"] = "started"
            self.started.append(record)

    def settle(self, time):
        """Processes, in order, every started record that certainly began before `time`
        (all of them when time is None)."""
        while self.started:
            record = self.started[0]
            if time is not None and record["start"][1] > time - self.margin:
                return
            self.started.pop(0)
            self.process(record)

    def process(self, record):
        c, p = record["channel"], record["sweep"]
        if record["index"] in self.late:
            record["fate"] = "late"
            self.counters["DROP_LATE"] += 1
            return
        if self.swap is not None:
            request, before = self.swap
            if before is not None:
                take = record["index"] >= before
            elif record["start"][1] < request - self.margin:
                take = False
            elif record["start"][0] > request + self.margin:
                take = True
            else:
                raise Ambiguity(f"basis swap at {request} meets record ({c}, {p})")
            if take:
                self.active_bank ^= 1
                self.swap = None
        record["bank"] = self.active_bank
        w0 = window_first_site(c)
        enabled = record["enabled"]
        window = []
        for k in range(4):
            for t in range(16):
                key = (w0 + k, p - 5 + t)
                if enabled[w0 + k]:
                    if key not in self.history:
                        raise Ambiguity(f"record ({c}, {p}) reads unwritten {key}")
                    window.append(self.history[key])
                elif "stale_disabled" in self.faults:
                    older = [s for (site, s) in self.history if site == w0 + k and s % 16 == key[1] % 16]
                    window.append(self.history[(w0 + k, max(older))] if older else 0)
                else:
                    window.append(0)
        features, residue = project(self.regs, self.basis_banks[self.active_bank], window)
        for k in range(4):
            if enabled[w0 + k] and "no_residue" not in self.faults:
                for t in range(16):
                    self.history[(w0 + k, p - 5 + t)] = residue[16 * k + t]
        for site in candidate_sites(c):
            if site in self.uncertain_sites and enabled[site]:
                raise Ambiguity(f"record ({c}, {p}) meets units that a reset may have cut")
        offered = [True] * CHANNELS if "disabled_candidates" in self.faults else enabled
        fields, write = classify(self.regs, self.units, offered, c, features)
        if write is not None:
            site, u, value = write
            self.units[site][u] = value
        site, u, unsorted, seeded, report = fields
        record["features"] = features
        record["event"] = pack_event(p, c, site, u, unsorted, seeded, report)
        record["fate"] = "sorted"
        self.counters["EVENTS"] += 1

    # gaps and resets

    def drop_queue(self):
        for record in self.queue:
            self.counters["DROP_GAP"] += 1
            record["fate"] = "gap"
        self.queue = []

    def gap(self, time):
        """A gap of the front end: started records finish, queued ones are dropped."""
        self.flush()
        self.gap_pending = True
        self.settle(time)
        if self.started and self.started[0]["start"][0] < time + self.margin:
            record = self.started[0]
            raise Ambiguity(f"record ({record['channel']}, {record['sweep']}) may start "
                            f"either side of the gap at {time}")
        for record in self.started:
            record["fate"] = "gap"
            self.counters["DROP_GAP"] += 1
        self.started = []
        self.drop_queue()

    def cut_tail(self, time):
        """Events of records sorted shortly before a reset at `time` may be lost in the
        FIFO, and a record that may have been in the array may not have written one."""
        for record in self.records:
            if record["fate"] == "sorted" and record["finish"][1] + 100 > time - self.margin:
                record["optional"] = True
                if not record.get("cut") and record["finish"][1] > time - self.margin:
                    # it may have been cut in the array, before its event was written
                    record["cut"] = True
                    self.counters["EVENTS"] -= 1
                    self.events_spread += 1

    def sorter_reset(self, time):
        """SORT_RESET or BIST: queue, array and events clear at `time`. A record that may
        have been in the array has an optional event and may or may not have written
        its unit, and a record that may not have started may be counted in DROP_GAP."""
        self.flush()
        self.gap_pending = True
        self.synced = False
        self.settle(time)
        self.cut_tail(time)
        for record in self.started:
            if record["start"][0] < time + self.margin:
                # it may have been sorted, cut or not started: its event is optional
                self.process(record)
                record["optional"] = True
                record["cut"] = True
                self.drop_gap_spread += 1
                self.events_spread += 1
                self.counters["EVENTS"] -= 1
                for site in candidate_sites(record["channel"]):
                    self.uncertain_sites.add(site)
            else:
                record["fate"] = "gap"
                self.counters["DROP_GAP"] += 1
        self.started = []
        self.drop_queue()
        self.busy = (time, time)
        if self.held_since is not None:
            self.lose_held()

    def hold_events(self, time):
        """Events written after evt_ready falls wait in the FIFO."""
        self.settle(time)
        self.held_since = time

    def release_events(self, time):
        self.settle(time)
        self.held_since = None

    def lose_held(self):
        """A sorter reset empties the FIFO while evt_ready is low. An event written after the fall
        is lost, and one written close to it may have left first."""
        held = self.held_since
        for record in self.records:
            if record["fate"] != "sorted" or record.get("lost"):
                continue
            if record["start"][0] > held + self.margin:
                record["lost"] = True
            elif record["finish"][1] + 100 > held - self.margin:
                record["optional"] = True

    def clear_memories(self):
        """The end of BIST: every macro reads zero."""
        self.words = [(0, 0, 0, 0, 0, 0)] * CHANNELS
        self.history = {key: 0 for key in self.history}
        self.units = [[([0, 0, 0, 0], 0, 0) for _ in range(4)] for _ in range(CHANNELS)]
        self.basis_banks = [[[0] * 64 for _ in range(4)] for _ in range(2)]
        self.uncertain_sites = set()

    # host

    def write_unit(self, site, unit, value, time=None):
        if time is not None:
            self.settle(time)
            if self.started and self.started[0]["start"][0] < time + self.margin:
                raise Ambiguity(f"unit write at {time} meets a record")
        self.units[site][unit] = (list(value[0]), value[1], value[2])

    def write_basis(self, bank, basis, time=None):
        if time is not None:
            self.settle(time)
        if bank == self.active_bank and self.swap is None:
            raise Ambiguity("basis write to the active bank")
        self.basis_banks[bank] = [list(row) for row in basis]

    def request_swap(self, time, before=None):
        """The swap takes effect before the first record that starts after `time`, or,
        when `before` is given, before the record with that index. With the array idle it
        takes effect at once."""
        self.settle(time)
        if before is None and not self.started and self.busy[1] < time - self.margin:
            self.active_bank ^= 1
            return
        self.swap = (time, before)

    def finish(self):
        self.settle(None)
        if self.swap is not None and self.swap[1] is None:
            self.active_bank ^= 1
            self.swap = None

    def check_deadlines(self):
        """Records that may be dropped at their deadline."""
        return [r for r in self.records if r.get("risky")]
