#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model.

Run from the repository root: python3 model/gen_cases.py [--check] [run ...]
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dursley_model as dm  # noqa: E402

GENERATOR = "model/gen_cases.py"
CASES = "tests/cases"

# the setting of the design that the cases are made for
WINDOW_POSITIONS = 1

# spikes a sweep in a sustained burst: what the slowest array allowed sorts in a sweep
BURST_SPIKES = 3840 // dm.spike_budget(WINDOW_POSITIONS)

CORE_NS = 8.68
ADC_NS = 86.85
SPI_NS = 50.0
WRITE_NS = 25 + 39 * SPI_NS + 50 + 100
READ_NS = 25 + 47 * SPI_NS + 50 + 100
EDGE40_NS = 25 + 39 * SPI_NS
EFFECT_NS = EDGE40_NS + 35
INIT_NS = 512 * CORE_NS + 100
VALID_SAMPLES = 16

# a test-mode write to COMMAND with no hold, in core cycles: from its script step to the request at
# the basis port (the design's own figure), and from one such write to the next
REQUEST_CYCLES = 45
TEST_WRITE_CYCLES = 52
# a host read of the basis is in MEM_RDATA, and MEM_BUSY clear, four cycles after its grant
READ_CYCLES = 4
# the first of two requests comes this many cycles into a pass
REFUSAL_STEP = 8

# register addresses
ID, CONTROL, COMMAND, STATUS = 0x00, 0x01, 0x02, 0x03
THRESHOLD, THRESHOLD_MIN, REFRACTORY = 0x04, 0x05, 0x06
COEF_B0, COEF_B1, COEF_B2, COEF_A1, COEF_A2 = 0x07, 0x08, 0x09, 0x0A, 0x0B
SHIFTS, ACCEPT_LIMIT, MERGE_LIMIT, SPLIT_LIMIT = 0x0C, 0x0D, 0x0E, 0x0F
SUPERVISOR_INTERVAL, MEM_ADDR, MEM_WDATA_LO, MEM_WDATA_HI = 0x10, 0x11, 0x12, 0x13
MEM_RDATA_LO, MEM_RDATA_HI, SWEEP, BUILD = 0x14, 0x15, 0x16, 0x17
DETECTIONS, DROP_GAP, DROP_LATE, DROP_FULL, EVENTS, EVENT_DROPS = 0x18, 0x19, 0x1A, 0x1B, 0x1C, 0x1D
ENABLE_MAP = 0x20

SORT_RESET, ADC_RESET, SUPERVISOR_ENABLE = 1, 2, 4
BASIS_SWAP, BIST_START, MEM_READ, MEM_WRITE = 1, 2, 4, 8
INIT_DONE, BIST_BUSY, BIST_DONE, MEM_BUSY, MEM_ERROR = 1, 2, 4, 8, 16
BASIS_BANK, SWAP_PENDING, ADC_RUNNING, HISTORY_VALID = 32, 64, 128, 256

# script operations, one 128-bit word each: op, address, flag, then three arguments
OPS = {
    "end": 0x00, "wait_ns": 0x01, "wait_until": 0x02, "wait_sample": 0x03, "rst": 0x04,
    "test_power_up": 0x05,
    "write": 0x10, "write_cut": 0x11, "write_late_cs": 0x12, "write_rst": 0x13, "write_long": 0x14,
    "write_blocked": 0x15, "test_write": 0x16,
    "read_eq": 0x20, "read_range": 0x21, "read_tally": 0x22, "poll": 0x23, "history_probe": 0x24,
    "bank_sync": 0x30, "basis_write": 0x31, "unit_write": 0x32,
    "evt_ready": 0x40, "wait_events": 0x41, "quiet": 0x43,
    "truncation": 0x44, "check_pause": 0x45, "host_attempt": 0x46, "check_attempts": 0x47,
    "host_stream": 0x48, "swap_probe": 0x49, "swap_report": 0x4A,
    "check_build": 0x50, "figure_spike_cycles": 0x51, "mark": 0x52, "gates_closed": 0x53,
    "deposit": 0x54, "pair_probe": 0x55, "fifo_check": 0x56,
}
MARKS = ["load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns"]

# expected event classes
MUST, LATE, CUT, PAUSE = 0, 1, 2, 3


def rounded(value):
    return int(math.floor(value + 0.5))


# spike shapes

class Neuron:
    def __init__(self, channel, waveform, footprint):
        self.channel = channel
        self.waveform = waveform
        self.footprint = footprint


def filtered(raw, regs=None):
    regs = regs or dm.REGISTER_DEFAULTS
    word = (0, 0, 0, 0, 0, 0)
    out = []
    for x in raw:
        y, word = dm.filter_step(regs, word, x)
        out.append(y)
    return out, word


def zero_tail(waveform):
    """Appends a small late correction so that the filter word returns to zero."""
    for gap in range(0, 14):
        for value in [v for n in range(1, 9) for v in (-n, n)]:
            raw = list(waveform) + [0] * gap + [value]
            _, word = filtered(raw + [0] * 24)
            if word[:4] == (0, 0, 0, 0):
                return raw
    raise RuntimeError("no zero tail")


def make_basis(shapes):
    """Gram-Schmidt over 64-position shapes, scaled to a norm of 128 and rounded to 8 bits."""
    rows = []
    for shape in shapes:
        vector = [float(v) for v in shape]
        for row in rows:
            dot = sum(a * b for a, b in zip(vector, row))
            vector = [a - dot * b for a, b in zip(vector, row)]
        norm = math.sqrt(sum(a * a for a in vector))
        rows.append([a / norm for a in vector])
    return [[max(-127, min(127, rounded(128 * a))) for a in row] for row in rows]


def site_basis():
    """Weights on the trough sample of the first three window sites only, so that a
    record's template touches no sample that another record of the gaps run reads."""
    rows = [[40, 100, 40], [90, 0, -90], [-50, 80, -50], [70, 30, 70]]
    basis = []
    for row in rows:
        vector = [0] * 64
        for k in range(3):
            vector[16 * k + 5] = row[k]
        basis.append(vector)
    return basis


# the scenario: digitizer stream, host script and model effects

class Scenario:
    def __init__(self, name, description, watchdog_us):
        self.name = name
        self.description = description
        self.watchdog_us = watchdog_us
        self.adc_ns = ADC_NS
        # the digitizer clock runs a few samples ahead of the first frame, so that the
        # reset synchronizer of its domain has released when that frame arrives
        self.segments = [("extra", 8)]
        self.overlay = {}
        self.noise = (0, 0, 0, 1)
        self.adc_start = None
        self.ripple = None
        self.script = []
        self.effects = []
        self.t = 0.0
        self.synced = True
        self.notes = []

    # stream

    def sweeps(self, count):
        self.segments.append(("sweeps", count))

    def partial(self, samples):
        self.segments.append(("partial", samples))

    def extra(self, samples):
        self.segments.append(("extra", samples))

    def ripple_sweeps(self, count):
        """Whole sweeps with ripple[(sweep + channel) mod 3] added to every sample."""
        self.segments.append(("ripple", count))

    def pause(self, ns):
        self.segments.append(("pause", int(ns)))

    def frame_run(self, count):
        """count samples in a row, each with adc_frame high."""
        for _ in range(count):
            self.partial(1)

    def stop(self, channels, ns, at_frame):
        """Channels 0 to channels-1 of a sweep, then the digitizer stops for ns. It starts again
        with the next sweep's frame, or else with the rest of the sweep, whose samples are zero."""
        self.partial(channels)
        self.pause(ns)
        if not at_frame:
            self.extra(dm.CHANNELS - channels)

    def spike(self, neuron, sweep, gain=1.0):
        for offset, weight in neuron.footprint.items():
            channel = neuron.channel + offset
            if not 0 <= channel < dm.CHANNELS:
                continue
            for tau, value in enumerate(neuron.waveform):
                key = (sweep + tau, channel)
                self.overlay[key] = self.overlay.get(key, 0) + rounded(gain * weight * value)

    def expand(self):
        """Every bus sample: (index, digitizer sweep, channel, frame, data, rise time in ns)."""
        samples = []
        t = self.adc_start
        n = 0
        sweep = -1
        state = self.noise[3] or 1
        amplitude, low, high, _ = self.noise
        pauses = {}

        def emit(channel, frame, ripple=False):
            nonlocal t, n, state
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            value = self.overlay.get((sweep, channel), 0)
            if amplitude and low <= channel <= high:
                value += ((state >> 16) % (2 * amplitude + 1)) - amplitude
            if ripple:
                value += self.ripple[(sweep + channel) % 3]
            value = max(-512, min(511, value))
            samples.append((n, sweep, channel, frame, value, t))
            n += 1
            t += self.adc_ns

        for kind, count in self.segments:
            if kind in ("sweeps", "ripple"):
                for _ in range(count):
                    sweep += 1
                    for channel in range(dm.CHANNELS):
                        emit(channel, channel == 0, kind == "ripple")
            elif kind == "partial":
                sweep += 1
                for channel in range(count):
                    emit(channel, channel == 0)
            elif kind == "extra":
                for channel in range(dm.CHANNELS, dm.CHANNELS + count):
                    emit(channel, False)
            elif kind == "pause":
                pauses[n] = count
                t += count
        self.pauses = pauses
        return samples

    def sample_index(self, sweep, channel):
        return self.first_sample[sweep] + channel

    def rise(self, index):
        return self.samples[index][5]

    def layout(self):
        self.samples = self.expand()
        self.first_sample = {}
        for index, sweep, channel, frame, value, t in self.samples:
            if frame:
                self.first_sample[sweep] = index

    # script

    def op(self, name, address=0, flag=0, a=0, b=0, c=0):
        self.script.append((OPS[name], address & 0xFF, flag & 0xFFFF, a & 0xFFFFFFFF,
                            b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def effect(self, at, action, *args):
        self.effects.append((at, len(self.effects), action, args))

    def need_sync(self):
        if not self.synced:
            raise RuntimeError(f"{self.name}: timed action after an operation of unknown length")

    def write(self, address, data, action=None, *args):
        if action is not None:
            self.need_sync()
            self.effect(self.t + EFFECT_NS, action, *args)
        self.op("write", address, 0, data)
        self.t += WRITE_NS

    def read_eq(self, address, expect, mask=0xFFFFFFFF):
        self.op("read_eq", address, 0, mask, expect & mask)
        self.t += READ_NS

    def read_range(self, address, mask, low, high):
        self.op("read_range", address, 0, mask, low, high)
        self.t += READ_NS

    def read_tally(self, address, base, late=0, cut=0, pause=0, slack=0, holds=False, wraps=False, past=False):
        coefficients = ((late & 0xF) | (cut & 0xF) << 4 | (pause & 0xF) << 8
                        | int(holds) << 12 | int(wraps) << 13 | int(past) << 14)
        self.op("read_tally", address, coefficients, base, slack)
        self.t += READ_NS

    def poll(self, address, mask, value, timeout_us):
        self.op("poll", address, 0, mask, value, int(timeout_us * 1000))
        self.synced = False

    def wait_until(self, t):
        if self.synced and self.t > t:
            raise RuntimeError(f"{self.name}: script at {self.t:.0f} ns is late for {t:.0f} ns")
        self.op("wait_until", 0, 0, int(t))
        self.t = float(int(t))
        self.synced = True

    def wait_ns(self, ns):
        self.op("wait_ns", 0, 0, int(ns))
        self.t += int(ns)

    def wait_sample(self, index):
        t = self.rise(index)
        if self.synced and self.t > t:
            raise RuntimeError(f"{self.name}: script at {self.t:.0f} ns is late for sample {index}")
        self.op("wait_sample", 0, 0, index)
        self.t = t
        self.synced = True

    def at(self, sweep, channel):
        self.wait_sample(self.sample_index(sweep, channel))

    def unit_write(self, site, unit, value, timed=True):
        bank, word = dm.centroid_address(site, unit)
        packed = dm.pack_unit(value)
        if timed:
            self.need_sync()
            self.effect(self.t + 3 * WRITE_NS + EFFECT_NS, "unit", site, unit, value)
        else:
            self.effect(-1.0, "unit", site, unit, value)
        self.op("unit_write", 0, bank, word, packed & 0xFFFFFFFF, packed >> 32)
        self.t += 4 * WRITE_NS

    def unit_read(self, site, unit, value, count_slack=0):
        bank, word = dm.centroid_address(site, unit)
        packed = dm.pack_unit(value)
        self.write(MEM_ADDR, bank << 12 | word)
        self.write(COMMAND, MEM_READ)
        self.read_eq(MEM_RDATA_LO, packed & 0xFFFFFFFF)
        high = packed >> 32
        if count_slack:
            self.read_eq(MEM_RDATA_HI, high, 0xFF00FFFF)
            self.read_range(MEM_RDATA_HI, 0x00FF0000, high & 0x00FF0000,
                            (high & 0x00FF0000) + (count_slack << 16))
        else:
            self.read_eq(MEM_RDATA_HI, high)

    def load_basis(self, basis, swap=True):
        """Writes the inactive bank, found from STATUS, and swaps to it."""
        self.op("bank_sync")
        self.t += READ_NS
        for w, word in enumerate(dm.basis_words(basis)):
            self.op("basis_write", 0, 0, w, word & 0xFFFFFFFF, word >> 32)
            self.t += 4 * WRITE_NS
        self.effect(self.t, "basis", basis)
        if swap:
            self.write(COMMAND, BASIS_SWAP)
            self.effect(self.t, "swap")
            self.poll(STATUS, SWAP_PENDING, 0, 2000)
            self.t += READ_NS

    def reset_pulse(self, low_ns=200):
        self.op("rst", 0, 0, 0)
        self.op("wait_ns", 0, 0, int(low_ns))
        self.op("rst", 0, 0, 1)
        self.t += low_ns

    def wait_init(self):
        self.poll(STATUS, INIT_DONE, INIT_DONE, 40)
        self.t += INIT_NS + 3 * READ_NS

    def mark(self, name):
        self.op("mark", 0, MARKS.index(name))

    def history_probe(self, first):
        """Reads STATUS back to back from sweep first+14 on. HISTORY_VALID must stay clear
        until sweep first+15, the 16th after the gap, is complete, and be set within
        VALID_SAMPLES samples after that."""
        complete = self.sample_index(first + 15, dm.CHANNELS - 1)
        self.at(first + 14, 256)
        self.op("history_probe", STATUS, 0, HISTORY_VALID, complete, VALID_SAMPLES)
        self.synced = False

    def start_stream(self, gap_ns=1000):
        """Places the stream start after the script so far."""
        self.adc_start = math.ceil((self.t + gap_ns) / 100.0) * 100.0
        self.layout()
        self.wait_until(self.adc_start)


def check_build(scenario):
    """The cases hold for one setting of the window positions, which BUILD must show."""
    scenario.op("check_build")
    scenario.t += READ_NS


def standard_setup(scenario, registers=(), enable_map=None):
    scenario.op("rst", 0, 0, 0)
    scenario.wait_ns(100)
    scenario.op("rst", 0, 0, 1)
    scenario.wait_init()
    scenario.wait_until(scenario.t)
    check_build(scenario)
    for address, value in registers:
        scenario.write(address, value)
        scenario.effect(-1.0, "register", address, value)
    if enable_map is not None:
        write_map(scenario, enable_map, timed=False)


def write_map(scenario, enabled, timed=True, previous=None):
    previous = previous or [True] * dm.CHANNELS
    for w in range(12):
        word = sum(1 << b for b in range(32) if enabled[32 * w + b])
        old = sum(1 << b for b in range(32) if previous[32 * w + b])
        if word != old or not timed:
            scenario.write(ENABLE_MAP + w, word)
    if timed:
        scenario.effect(scenario.t - WRITE_NS + EFFECT_NS, "map", list(enabled))
    else:
        scenario.effect(-1.0, "map", list(enabled))


def register_field(address, value):
    if address == SHIFTS:
        return {"FEATURE_SHIFT": value & 0xF, "TEMPLATE_SHIFT": (value >> 4) & 0xF,
                "MOVE_SHIFT": (value >> 8) & 0x7}
    names = {THRESHOLD: "THRESHOLD", THRESHOLD_MIN: "THRESHOLD_MIN", REFRACTORY: "REFRACTORY",
             COEF_B0: "COEF_B0", COEF_B1: "COEF_B1", COEF_B2: "COEF_B2", COEF_A1: "COEF_A1",
             COEF_A2: "COEF_A2", ACCEPT_LIMIT: "ACCEPT_LIMIT", MERGE_LIMIT: "MERGE_LIMIT",
             SPLIT_LIMIT: "SPLIT_LIMIT"}
    if address not in names:
        return {}
    widths = {COEF_B0: 16, COEF_B1: 16, COEF_B2: 16, COEF_A1: 16, COEF_A2: 16}
    if address in widths:
        return {names[address]: dm.signed(value, 16)}
    masks = {THRESHOLD: 0xFF, THRESHOLD_MIN: 0xFFFF, REFRACTORY: 0xF, ACCEPT_LIMIT: 0x7FFF,
             MERGE_LIMIT: 0x7FFF, SPLIT_LIMIT: 0xFF}
    return {names[address]: value & masks[address]}


# model run

class Outcome:
    def __init__(self, chip):
        self.chip = chip


def run_model(scenario, jitter=0.0, late=(), swap_before=None, bist_ns=60000.0, faults=()):
    """Feeds the stream and the host effects to the model. jitter moves every host
    effect, in ns, to show that the expected results do not depend on it, and bist_ns
    is the length of a BIST run."""
    chip = dm.Chip(WINDOW_POSITIONS)
    chip.slot_cycles = scenario.adc_ns / CORE_NS
    chip.late = set(late)
    chip.faults = set(faults)
    effects = sorted(scenario.effects, key=lambda e: (e[0], e[1]))
    pre = [e for e in effects if e[0] < 0]
    timed = [e for e in effects if e[0] >= 0]
    state = {"held": None, "stopped": False, "init_until": None, "hold": []}

    def cycles(ns):
        return ns / CORE_NS

    def apply(action, args, time_ns):
        time = cycles(time_ns)
        if action == "register":
            if args[0] not in [address for address, _ in state["hold"]]:
                chip.regs.update(register_field(*args))
        elif action == "map":
            chip.set_enable_map(args[0])
        elif action == "unit":
            chip.write_unit(args[0], args[1], args[2], time if time_ns >= 0 else None)
        elif action == "basis":
            chip.settle(time)
            chip.basis_banks[chip.active_bank ^ 1] = [list(row) for row in args[0]]
        elif action == "basis_active":
            chip.settle(time)
            chip.basis_banks[chip.active_bank] = [list(row) for row in args[0]]
        elif action == "swap":
            chip.request_swap(time, swap_before if args else None)
        elif action == "port_reset":
            chip.restart(time)
            state["held"] = "port"
        elif action == "port_release":
            state["held"] = None
        elif action == "sorter_reset":
            chip.sorter_reset(time)
            state["held"] = "sorter"
        elif action == "sorter_release":
            state["held"] = None
        elif action == "bist":
            chip.sorter_reset(time)
            state["held"] = "sorter"
            timed.append((time_ns + bist_ns, 10 ** 6, "bist_end", ()))
            timed.sort(key=lambda e: (e[0], e[1]))
        elif action == "hold_events":
            chip.hold_events(time)
        elif action == "release_events":
            chip.release_events(time)
        elif action == "bist_end":
            chip.settle(time)
            chip.clear_memories()
            state["held"] = None
        elif action == "chip_reset":
            chip.chip_reset(time)
            for address, value in state["hold"]:
                chip.regs.update(register_field(address, value))
            state["init_until"] = time_ns + INIT_NS
            state["held"] = "chip"
        elif action == "test_mode":
            chip.restart(time)
        elif action == "hold":
            state["hold"].append(args)
            chip.regs.update(register_field(*args))
        else:
            raise RuntimeError(action)

    for at, _, action, args in pre:
        apply(action, args, -1.0)

    # digitizer stops, from the last sample before each to the first after it
    captures = [rise + scenario.adc_ns / 2 + 30 for _, _, _, _, _, rise in scenario.samples]
    for index, ns in scenario.pauses.items():
        if ns >= 64 * CORE_NS and 0 < index <= len(captures):
            resumed = cycles(captures[index]) if index < len(captures) else math.inf
            chip.stops.append((cycles(captures[index - 1]), resumed))

    for index, sweep, channel, frame, value, rise in scenario.samples:
        capture = rise + scenario.adc_ns / 2 + 30
        while timed and timed[0][0] + (jitter if timed[0][2] != "bist_end" else 0) <= capture:
            at, _, action, args = timed.pop(0)
            apply(action, args, at + (jitter if action != "bist_end" else 0))
        if index in scenario.pauses and scenario.pauses[index] >= 64 * CORE_NS:
            state["stopped"] = True
        if state["held"] == "chip":
            if frame and abs(capture - state["init_until"]) < 600:
                raise dm.Ambiguity("a frame arrives as the initialization pass ends")
            if capture < state["init_until"]:
                continue
            state["held"] = None
        if state["held"] == "port":
            continue
        if state["held"] == "sorter":
            continue
        if state["stopped"]:
            chip.restart(cycles(capture))
            state["stopped"] = False
        chip.sample(frame, value, cycles(capture))
    while timed:
        at, _, action, args = timed.pop(0)
        apply(action, args, at + jitter)
    chip.finish()
    return Outcome(chip)


class Expectation:
    """Events and counter ranges that hold for every host timing tried."""

    def __init__(self, outcomes):
        self.outcome = outcomes[len(outcomes) // 2]
        # a record is known by its detection, because host timing may add or remove records
        # ahead of it
        records = {}
        for outcome in outcomes:
            for record in outcome.chip.records:
                entry = records.setdefault((record["detected"], record["channel"], record["sweep"]), [])
                if record.get("lost"):
                    entry.append((record["event"], "lost"))
                elif record["fate"] == "sorted":
                    entry.append((record["event"], CUT if record.get("optional") else MUST))
                else:
                    entry.append((None, record["fate"]))
        self.events = []
        for index in sorted(records):
            seen = records[index]
            values = {event for event, _ in seen if event is not None}
            if len(values) > 1:
                raise RuntimeError(f"record {index[1:]} gives different events with host timing")
            if not values:
                continue
            kinds = {kind for _, kind in seen}
            if kinds == {"lost"}:
                continue
            kind = MUST if kinds == {MUST} and len(seen) == len(outcomes) else CUT
            self.events.append((values.pop(), kind))
        self.ranges = {}
        for name in ("DETECTIONS", "DROP_GAP", "DROP_LATE", "DROP_FULL", "EVENTS"):
            lows = []
            highs = []
            for outcome in outcomes:
                value = outcome.chip.counters[name]
                spread = {"DROP_GAP": outcome.chip.drop_gap_spread,
                          "EVENTS": outcome.chip.events_spread}.get(name, 0)
                lows.append(value)
                highs.append(value + spread)
            self.ranges[name] = (min(lows), max(highs))


def check_stable(scenario, jitters=(-120.0, 0.0, 120.0), **options):
    outcomes = [run_model(scenario, jitter, **options) for jitter in jitters]
    expectation = Expectation(outcomes)
    exact = [e for e, kind in expectation.events if kind == MUST]
    for outcome in outcomes:
        events = [r["event"] for r in outcome.chip.records if r["fate"] == "sorted"]
        position = 0
        for event in events:
            if position < len(exact) and event == exact[position]:
                position += 1
        if position != len(exact):
            raise RuntimeError(f"{scenario.name}: results depend on host timing")
    outcome = expectation.outcome
    outcome.expectation = expectation
    return outcome


# files

def hex_lines(width, values):
    digits = (width + 3) // 4
    return [f"{v & ((1 << width) - 1):0{digits}x}" for v in values]


def write_file(path, width, values):
    lines = [f"// generated by {GENERATOR}"] + hex_lines(width, values)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def emit(scenario, expected, outdir):
    """expected: list of alternatives, each a list of (event, class)."""
    os.makedirs(outdir, exist_ok=True)
    for name in os.listdir(outdir):
        if name.endswith(".hex"):
            os.remove(os.path.join(outdir, name))
    segments = []
    kinds = {"sweeps": 1, "partial": 2, "extra": 3, "pause": 4, "ripple": 5}
    for kind, count in scenario.segments:
        segments.append(kinds[kind] << 28 | count)
    segments.append(0)
    overlay = []
    for (sweep, channel), value in sorted(scenario.overlay.items()):
        if value:
            overlay.append(sweep << 32 | channel << 16 | (max(-512, min(511, value)) & 0x3FF))
    script = []
    for op, address, flag, a, b, c in scenario.script + [(OPS["end"], 0, 0, 0, 0, 0)]:
        script.append(op << 120 | address << 112 | flag << 96 | a << 64 | b << 32 | c)
    amplitude, low, high, seed = scenario.noise
    header = [0x44535053, int(scenario.adc_start), scenario.watchdog_us, amplitude, low, high,
              seed, len(segments), len(overlay), len(script), WINDOW_POSITIONS, len(expected)]
    header += [len(alternative) for alternative in expected]
    if scenario.adc_ns != ADC_NS or scenario.ripple:
        header += [0] * (20 - len(header)) + [rounded(scenario.adc_ns * 1000) if scenario.adc_ns != ADC_NS else 0]
    if scenario.ripple:
        header += [value & 0xFFFFFFFF for value in scenario.ripple]
    write_file(os.path.join(outdir, "case.hex"), 32, header)
    write_file(os.path.join(outdir, "stream.hex"), 32, segments)
    write_file(os.path.join(outdir, "overlay.hex"), 64, overlay or [0])
    write_file(os.path.join(outdir, "script.hex"), 128, script)
    for number, alternative in enumerate(expected):
        words = [kind << 56 | event for event, kind in alternative]
        write_file(os.path.join(outdir, f"events{number}.hex"), 64, words or [0])


# shapes common to the runs

WAVE_A = [-60, -150, -90, 30, 45, 25, 10]
WAVE_B = [-40, -90, -110, -50, 30, 40, 20, 8]
FOOT_A = {-1: 0.3, 0: 1.0, 1: 0.45, 2: 0.15}
FOOT_B = {-1: 0.15, 0: 0.8, 1: 0.4, 2: 0.25}
WAVE_CLEAN = zero_tail(WAVE_A)


def temporal_basis():
    """Components from the filtered shapes of the two standard units, trough at t = 5."""
    def window(wave, footprint):
        ys, _ = filtered([0] * 5 + wave + [0] * 24)
        trough = min(range(len(ys)), key=lambda i: ys[i])
        vector = []
        for k in range(4):
            gain = footprint.get(k - 1, 0.0)
            vector += [gain * ys[trough - 5 + t] for t in range(16)]
        return vector

    shape_a = window(WAVE_A, FOOT_A)
    shape_b = window(WAVE_B, FOOT_B)
    slope = [shape_a[i + 1] - shape_a[i - 1] if 0 < i % 16 < 15 else 0 for i in range(64)]
    side = window(WAVE_A, {-1: 1.0, 1: -1.0})
    return make_basis([shape_a, shape_b, slope, side])


BASIS = temporal_basis()


def other_basis():
    """The standard basis with components 0 and 1 exchanged and component 2 negated."""
    return [BASIS[1], BASIS[0], [-v for v in BASIS[2]], BASIS[3]]


def full_range_basis():
    """Coefficients from -128 to 127 in every component, -128 and 127 among them, so that
    every digit pattern of the array's multipliers is used."""
    state = 0x2545F491
    basis = []
    for j in range(4):
        row = []
        for i in range(64):
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            row.append(((state >> 16) & 0xFF) - 128)
        row[j] = -128
        row[63 - j] = 127
        basis.append(row)
    return basis


def burst_stimulus(scenario, first, last, top=6 * BURST_SPIKES, preamble=True):
    """Every channel below top fires every six sweeps, BURST_SPIKES a sweep at spacing
    six, so that a sweep's records are released together early in the sweep."""
    if preamble:
        for channel in range(dm.CHANNELS):
            scenario.spike(Neuron(channel, WAVE_A, {0: 1.0}), 0)
    for sweep in range(first, last):
        for channel in range(sweep % 6, top, 6):
            firing = (sweep - channel % 6) // 6
            if firing % 2 == 0:
                gain = 1.0 + 0.05 * ((channel * 7) % 5)
                scenario.spike(Neuron(channel, WAVE_A, FOOT_A), sweep, gain)
            else:
                scenario.spike(Neuron(channel, WAVE_B, FOOT_B), sweep, 1.0)


def array_burst(scenario, first, last):
    """BURST_SPIKES channels six apart fire in each sweep, so that a sweep's records are
    released together and queue for the array. Burst sweep j fires residue j mod 6, in
    block (j div 6) mod 4 of that residue's 64 channels, the blocks starting at 0, 20, 40
    and 44, so 24 sweeps reach every channel. The block only moves up the sweep: at a
    spike every 192 cycles the array is fully loaded, and a block that came earlier in
    the sweep than the one before would miss deadlines."""
    per_residue = dm.CHANNELS // 6
    blocks = -(-per_residue // BURST_SPIKES)
    for channel in range(dm.CHANNELS):
        scenario.spike(Neuron(channel, WAVE_A, {0: 1.0}), 0)
    for sweep in range(first, last):
        j = sweep - first
        block = (j // 6) % blocks
        start = min(block * BURST_SPIKES, per_residue - BURST_SPIKES)
        for index in range(start, start + BURST_SPIKES):
            channel = j % 6 + 6 * index
            if block % 2 == 0:
                gain = 1.0 + 0.05 * ((channel * 7) % 5)
                scenario.spike(Neuron(channel, WAVE_A, FOOT_A), sweep, gain)
            else:
                scenario.spike(Neuron(channel, WAVE_B, FOOT_B), sweep, 1.0)


def expected_from(outcome, kind=MUST):
    expectation = getattr(outcome, "expectation", None)
    if expectation is None:
        expectation = Expectation([outcome])
        outcome.expectation = expectation
    return [(event, kind if k == MUST else k) for event, k in expectation.events]


def check_counters(scenario, outcome, ranges=None):
    ranges = ranges or outcome.expectation.ranges
    low, high = ranges["DETECTIONS"]
    scenario.read_range(DETECTIONS, 0xFFFF, low, high)
    low, high = ranges["DROP_GAP"]
    scenario.read_tally(DROP_GAP, low, slack=high - low)
    low, high = ranges["DROP_LATE"]
    scenario.read_tally(DROP_LATE, low, late=1, slack=high - low)
    low, high = ranges["DROP_FULL"]
    scenario.read_range(DROP_FULL, 0xFFFF, low, high)
    low, high = ranges["EVENTS"]
    scenario.read_tally(EVENTS, low, late=-1, pause=-1, slack=high - low)
    scenario.read_tally(EVENT_DROPS, 0, pause=1)


def finish_run(scenario, outcome, expected, settle_ns=20000):
    """Waits for the stream and the last events, then checks the counters."""
    last = len(scenario.samples) - 1
    scenario.wait_sample(last)
    scenario.wait_ns(settle_ns)
    required = max([k + 1 for k, (_, kind) in enumerate(expected) if kind == MUST], default=0)
    scenario.op("wait_events", 0, 0, required, 200000)
    check_counters(scenario, outcome)


def build_workload(name="workload", enabled=None, interleaved=False):
    description = {
        "workload": f"full load: all channels, {BURST_SPIKES} spikes a sweep, each sweep's released together",
        "quarter_contiguous": "channels 0 to 95 enabled, workload stimulus",
        "quarter_interleaved": "every fourth channel enabled, workload stimulus",
    }[name]
    scenario = Scenario(name, description, 2000)
    scenario.noise = (3, 0, dm.CHANNELS - 1, 0x2468ACE1)

    # channel 0 starts disabled in the interleaved run, so that its first filter access
    # after the chip reset comes with the map change, and it must find a cleared word
    first_map = [c != 0 for c in range(dm.CHANNELS)] if name == "quarter_interleaved" else None
    standard_setup(scenario, [(REFRACTORY, 0), (THRESHOLD, 0)], enable_map=first_map)
    total = 42
    array_burst(scenario, 6, total - 12)
    scenario.sweeps(total)
    scenario.start_stream()
    if enabled is not None:
        scenario.at(2, 5)
        write_map(scenario, enabled, previous=first_map)
    scenario.load_basis(BASIS)
    if enabled is not None:
        # a live unit on a disabled candidate site, at the features of a later spike
        channel = 95 if name == "quarter_contiguous" else 100
        probe = run_model(scenario)
        record = next(r for r in probe.chip.records if r["channel"] == channel and r["fate"] == "sorted")
        scenario.notes.append(f"site {channel + 1} holds the features of ({channel}, {record['sweep']})")
        scenario.at(12, 100)
        scenario.unit_write(channel + 1, 0, (record["features"], 9, 0))
    if name == "workload":
        scenario.history_probe(0)
    scenario.at(18, 0)
    scenario.mark("load_start_ns")
    scenario.at(total - 1, 380)
    scenario.mark("load_end_ns")
    outcome = check_stable(scenario)
    if outcome.chip.check_deadlines():
        raise RuntimeError(f"{name}: records at risk of their deadline")
    expected = expected_from(outcome)
    if enabled is not None:
        catches(scenario, expected, "stale_disabled", "disabled_candidates")
    finish_run(scenario, outcome, expected)
    if name == "workload":
        scenario.op("check_build", 0, 1)
        scenario.t += READ_NS
        scenario.op("figure_spike_cycles")
    return scenario, [expected]


def build_idle():
    scenario = Scenario("idle", "a lone spike released just before the digitizer stops", 1500)
    standard_setup(scenario)
    scenario.spike(Neuron(200, WAVE_A, FOOT_A), 5)
    scenario.sweeps(17)
    scenario.partial(204)
    scenario.pause(60000)
    scenario.start_stream()
    scenario.load_basis(BASIS)
    scenario.at(16, 0)
    scenario.read_eq(STATUS, ADC_RUNNING, ADC_RUNNING)
    outcome = check_stable(scenario)
    expected = expected_from(outcome)
    if len(expected) != 1:
        raise RuntimeError("idle: the lone spike must give exactly one event")
    scenario.wait_sample(len(scenario.samples) - 1)
    scenario.wait_ns(5000)
    scenario.mark("idle_start_ns")
    scenario.op("wait_events", 0, 0, 1, 10000)
    scenario.wait_ns(40000)
    scenario.mark("idle_end_ns")
    scenario.read_eq(STATUS, 0, ADC_RUNNING)
    check_counters(scenario, outcome)
    return scenario, [expected]


def build_overlap():
    scenario = Scenario("overlap", "overlapping spikes and a trough on adjacent sites one sample "
                        "apart", 2000)
    # The digitizer runs 5% fast, so sample slots come 9 or 10 cycles apart. The filter's
    # delayed writes must still alternate between their two entries, or a detection's
    # refractory count lands on a neighbouring site: the probes three sites either side of
    # the detection at 232 are judged while its count stands, and must be detected.
    scenario.adc_ns = ADC_NS / 1.05
    standard_setup(scenario, [(THRESHOLD, 8)])
    scenario.spike(Neuron(235, WAVE_A, {0: 1.0}), 5)
    scenario.spike(Neuron(229, WAVE_A, {0: 1.0}), 6)

    # each unit first alone, then inside the window of another
    scenario.spike(Neuron(60, WAVE_A, FOOT_A), 4)
    scenario.spike(Neuron(143, WAVE_B, FOOT_B), 4)
    scenario.spike(Neuron(232, WAVE_A, FOOT_A), 4)
    scenario.spike(Neuron(60, WAVE_B, FOOT_B), 20)
    scenario.spike(Neuron(60, WAVE_A, FOOT_A), 25)
    scenario.spike(Neuron(140, WAVE_A, FOOT_A), 20)
    scenario.spike(Neuron(143, WAVE_B, FOOT_B), 21)
    scenario.spike(Neuron(230, WAVE_B, FOOT_B), 21)
    scenario.spike(Neuron(232, WAVE_A, FOOT_A), 24)

    # troughs on sites 100 and 101 one sample apart
    for first in (4, 20):
        scenario.spike(Neuron(100, WAVE_A, {0: 0.62}), first)
        scenario.spike(Neuron(101, WAVE_A, {0: 0.5}), first + 1)
    scenario.sweeps(38)
    scenario.start_stream()
    scenario.load_basis(BASIS)
    outcome = check_stable(scenario)
    probes = [r for r in outcome.chip.records if r["channel"] in (229, 235)]
    if len(probes) != 2:
        raise RuntimeError(f"overlap: probes give {[(r['channel'], r['sweep']) for r in probes]}")
    pairs = [r for r in outcome.chip.records if r["channel"] in (100, 101)]
    if len(pairs) != 2 or any(r["channel"] != 100 for r in pairs):
        raise RuntimeError(f"overlap: adjacent troughs give {[(r['channel'], r['sweep']) for r in pairs]}")
    without = run_model_with(scenario, refractory=0)
    if sum(1 for r in without.chip.records if r["channel"] in (100, 101)) != 4:
        raise RuntimeError("overlap: without the neighbour refractory the pair should detect twice")
    expected = expected_from(outcome)
    catches(scenario, expected, "no_residue")
    finish_run(scenario, outcome, expected)
    return scenario, [expected]


def catches(scenario, expected, *faults):
    """The case must fail on a design with any one of these faults."""
    for fault in faults:
        try:
            events = expected_from(run_model(scenario, faults=(fault,)))
        except dm.Ambiguity:
            continue
        if events == expected:
            raise RuntimeError(f"{scenario.name}: the case does not catch {fault}")


def run_model_with(scenario, refractory=None, threshold=None):
    """The model with a register held at another value for the whole run."""
    effects = list(scenario.effects)
    held = [(REFRACTORY, refractory), (THRESHOLD, threshold)]
    scenario.effects = effects + [(-1.0, 10 ** 6, "hold", (address, value))
                                  for address, value in held if value is not None]
    try:
        return run_model(scenario)
    finally:
        scenario.effects = effects


def build_drift():
    scenario = Scenario("drift", "two units whose shapes drift over seven spikes, then a memory "
                        "request refused while MEM_BUSY is set", 2000)
    standard_setup(scenario, [(THRESHOLD, 0), (SHIFTS, 0x268)])
    for k in range(7):
        scenario.spike(Neuron(150, WAVE_A, FOOT_A), 4 + 5 * k, 1.0 + 0.12 * k)
        blend = [rounded(a + (b - a) * k / 9.0) for a, b in zip(WAVE_A + [0], WAVE_B)]
        scenario.spike(Neuron(260, blend, FOOT_A), 5 + 5 * k, 1.1)
    scenario.sweeps(49)
    scenario.start_stream()
    scenario.load_basis(BASIS)
    outcome = check_stable(scenario)
    for channel in (150, 260):
        records = [r for r in outcome.chip.records if r["channel"] == channel and r["fate"] == "sorted"]
        events = [dm.unpack_event(r["event"]) for r in records]
        # the last spike of a train has no successor inside its window, so it is left out
        if len(records) != 7 or not events[0]["seeded"] or any(e["seeded"] or e["unsorted"] for e in events[1:6]):
            raise RuntimeError(f"drift: channel {channel} does not track: {events}")
        if dm.distance(records[0]["features"], records[5]["features"]) <= dm.REGISTER_DEFAULTS["ACCEPT_LIMIT"]:
            raise RuntimeError(f"drift: channel {channel} drifts too little")
    expected = expected_from(outcome)

    # the last record is alone in the array, so its passes are known to the cycle
    refused_while_busy(scenario, outcome, 5)
    outcome = check_stable(scenario)
    if expected_from(outcome) != expected:
        raise RuntimeError("drift: the test-mode writes change the events")
    finish_run(scenario, outcome, expected)
    return scenario, [expected]


def refused_while_busy(scenario, outcome, word):
    """Two MEM_READ requests to one word of the active basis bank, the first early in the reverse
    pass of the run's last record, the second while the first still waits for that pass to end.
    SPI writes take effect at least 230 cycles apart, longer than a pass, so both are test-mode
    writes, which the SPI registers take on clk_core. Test mode also clocks the digitizer port
    from clk_core, which is a gap, so this comes after the run's last release."""
    sorted_records = [r for r in outcome.chip.records if r["fate"] == "sorted"]
    record = sorted_records[-1]
    if len(sorted_records) > 1 and sorted_records[-2]["finish"][1] > record["release"]:
        raise RuntimeError(f"{scenario.name}: the last record may not find the array idle")
    key = (max(record["sites"]), record["sweep"] + 10)
    index = scenario.sample_index(key[1], key[0])
    capture = scenario.rise(index) + scenario.adc_ns / 2 + 30
    start = capture / CORE_NS + dm.IDLE_START
    first, last = dm.basis_passes(WINDOW_POSITIONS, start)[1]
    request = first + REFUSAL_STEP

    # the first request is served in the cycle after the pass, and MEM_BUSY falls when the word
    # is in MEM_RDATA
    served = last + 1 + READ_CYCLES
    slack = rounded(served - (request + TEST_WRITE_CYCLES))
    if slack < REFUSAL_STEP:
        raise RuntimeError(f"{scenario.name}: the second request has {slack} cycles to spare")
    bank = outcome.chip.active_bank
    value = dm.basis_words(outcome.chip.basis_banks[bank])[word]
    if value >> 32 == 0 or value & 0xFFFFFFFF == 0:
        raise RuntimeError(f"{scenario.name}: basis word {word} does not show the read")

    # the record's event is written during its reverse pass, and test mode would send it on the
    # core clock unseen, so it is held in the event FIFO until test mode ends
    scenario.write(MEM_ADDR, 3 << 12 | 32 * bank + word)
    scenario.wait_sample(index)
    scenario.op("evt_ready", 0, 0, 0)
    scenario.effect(scenario.t, "hold_events")
    scenario.wait_ns(rounded((request - REQUEST_CYCLES) * CORE_NS - scenario.t))
    for _ in range(2):
        scenario.op("test_write", COMMAND, 0, MEM_READ, 0)
        scenario.t += TEST_WRITE_CYCLES * CORE_NS

    # no record is released while test mode lasts, and the last one has certainly started by
    # its end, so the model takes the gap there
    scenario.effect(scenario.t, "test_mode")
    scenario.op("evt_ready", 0, 0, 1)
    scenario.effect(scenario.t, "release_events")
    scenario.read_eq(STATUS, MEM_ERROR, MEM_BUSY | MEM_ERROR)
    scenario.read_eq(MEM_RDATA_LO, value & 0xFFFFFFFF)
    scenario.read_eq(MEM_RDATA_HI, value >> 32)
    scenario.read_eq(STATUS, MEM_ERROR, MEM_BUSY | MEM_ERROR)
    scenario.write(COMMAND, MEM_READ)
    scenario.read_eq(STATUS, 0, MEM_BUSY | MEM_ERROR)
    scenario.read_eq(MEM_RDATA_LO, value & 0xFFFFFFFF)
    scenario.notes.append(f"the first request comes at reverse step {REFUSAL_STEP} of ({record['channel']}, "
                          f"{record['sweep']}), {slack} cycles before the second would be served")
    return record


def expected_with_late(scenario, outcome):
    """Records that may miss their deadline become optional. Their own events must not
    change any other event, which is shown by dropping them all."""
    risky = {r["index"] for r in outcome.chip.check_deadlines()}
    expected = []
    for record in outcome.chip.records:
        if record["fate"] == "sorted":
            expected.append((record["event"], LATE if record["index"] in risky else MUST))
    if risky:
        dropped = run_model(scenario, late=risky)
        kept = [r["event"] for r in dropped.chip.records if r["fate"] == "sorted"]
        if kept != [event for event, kind in expected if kind == MUST]:
            raise RuntimeError(f"{scenario.name}: late records change other events")
    return expected, len(risky)


# gaps: the sweep ripple, which the band-pass filter passes with its trough below the floor of
# THRESHOLD_MIN, and the frame errors that take DROP_GAP past its top value
RIPPLE = (300, -150, -150)
GAP_CYCLE = 11
GAP_CYCLES = 48
CROSSING_CYCLE = 46


def build_gaps():
    scenario = Scenario("gaps", "deadline drops under overload, then a port reset, a frame error, "
                        "a stop and restart, an enable map change and a full queue", 26000)
    standard_setup(scenario, [(REFRACTORY, 0)])
    clean = {0: 1.0}

    # overload: records of one sweep whose windows and candidate sites do not meet, placed
    # above the channels of the gaps below, so that the records that may miss their
    # deadline touch no other record
    for channel in range(133, 380, 3):
        scenario.spike(Neuron(channel, WAVE_CLEAN, clean), 5)

    # each gap: records queued across it and detections too close after it
    plan = [(9, (30, 120)), (13, (60, 90)), (24, (45,)), (26, (33, 75)), (31, (105,)),
            (33, (36, 78)), (38, (48,)), (40, (39, 81)), (45, (51,)), (47, (42, 84, 126, 360))]
    for sweep, channels in plan:
        for channel in channels:
            scenario.spike(Neuron(channel, WAVE_CLEAN, clean), sweep)

    # a full queue: every enabled channel fires every fourth sweep, in turn with its
    # neighbours, which gives more detections than the queue holds before the first of
    # them is released
    full = 77
    for sweep in range(full, full + 9):
        for channel in range(sweep % 4, 352, 4):
            scenario.spike(Neuron(channel, [-300], clean), sweep)
    scenario.sweeps(30)
    scenario.extra(1)
    scenario.sweeps(7)
    scenario.pause(10000)
    scenario.sweeps(full - 38 + 24)
    last = 30 + 7 + full - 38 + 24 - 1

    # DROP_GAP past its top value by counting: a sweep ripple makes every third channel a
    # detection in each sweep, and a frame error every GAP_CYCLE sweeps drops the detections of
    # its first five sweeps one by one and the records queued from the rest at once
    scenario.ripple = RIPPLE
    scenario.pause(100000)
    stop_valid = last + 1
    scenario.sweeps(17)
    scenario.extra(1)
    frame_error = stop_valid + 17
    for _ in range(GAP_CYCLES):
        scenario.ripple_sweeps(GAP_CYCLE)
        scenario.extra(1)
    after_errors = frame_error + GAP_CYCLES * GAP_CYCLE
    sorter_reset = after_errors + 17
    scenario.sweeps(17 + 19)
    scenario.start_stream()
    scenario.load_basis(site_basis())
    scenario.at(21, 0)
    scenario.read_eq(STATUS, HISTORY_VALID, HISTORY_VALID)

    # port reset in sweep 22, on quiet channels
    scenario.at(22, 227)
    scenario.write(CONTROL, ADC_RESET, "port_reset")
    scenario.write(CONTROL, 0, "port_release")
    scenario.read_eq(CONTROL, 0)
    scenario.at(23, 100)
    scenario.read_eq(STATUS, 0, HISTORY_VALID)

    # enable map change in sweep 43, the last gap
    enabled = [channel < 352 for channel in range(dm.CHANNELS)]
    scenario.at(43, 20)
    write_map(scenario, enabled)
    scenario.history_probe(44)

    # ahead of the full queue: features of zero from the cleared basis bank, and a unit
    # of zero features on every third site, so that every record is accepted at distance
    # zero by a unit that no other record creates, whichever of them miss their deadline
    scenario.at(full - 16, 0)
    scenario.write(THRESHOLD, 0, "register", THRESHOLD, 0)
    scenario.write(COMMAND, BASIS_SWAP, "swap")
    zero = ([0, 0, 0, 0], 1, 0)
    packed = dm.pack_unit(zero)
    scenario.write(MEM_WDATA_LO, packed & 0xFFFFFFFF)
    scenario.write(MEM_WDATA_HI, packed >> 32)
    for site in list(range(1, 350, 3)) + [350]:
        bank, word = dm.centroid_address(site, 0)
        scenario.write(MEM_ADDR, bank << 12 | word)
        scenario.write(COMMAND, MEM_WRITE, "unit", site, 0, zero)

    # the counters once the traffic above is done, with the digitizer stopped
    scenario.wait_sample(scenario.sample_index(last, dm.CHANNELS - 1))
    scenario.read_eq(STATUS, HISTORY_VALID, HISTORY_VALID)
    before_stop = outcomes_until(scenario, scenario.t)
    if before_stop[1].chip.valid_from != 44:
        raise RuntimeError(f"gaps: the last gap starts sweep {before_stop[1].chip.valid_from}, the probe expects 44")
    scenario.wait_ns(20000)
    existing = Expectation(before_stop)
    wait_step = len(scenario.script)
    scenario.op("wait_events", 0, 0, 0, 200000)
    check_counters(scenario, None, existing.ranges)

    # HISTORY_VALID after the restart, then after a frame error
    scenario.at(stop_valid, 100)
    scenario.read_eq(STATUS, 0, HISTORY_VALID)
    scenario.history_probe(stop_valid)
    scenario.at(frame_error - 1, 300)
    scenario.read_eq(STATUS, HISTORY_VALID, HISTORY_VALID)
    scenario.at(frame_error, 100)
    scenario.read_eq(STATUS, 0, HISTORY_VALID)

    # every channel enabled again for the ripple, which is one more gap among the frame errors
    scenario.at(frame_error + 1, 0)
    write_map(scenario, [True] * dm.CHANNELS, previous=enabled)

    # DROP_GAP below the top in the cycle that passes it, then held there
    crossing = frame_error + CROSSING_CYCLE * GAP_CYCLE
    scenario.at(crossing + GAP_CYCLE - 2, 0)
    below = counts_until(scenario, scenario.t)
    read_counter(scenario, "DROP_GAP", 0, below["DROP_GAP"])
    scenario.at(crossing + GAP_CYCLE + 1, 0)
    above = counts_until(scenario, scenario.t)
    read_counter(scenario, "DROP_GAP", 0, above["DROP_GAP"], past=True)
    low, high = below["DROP_GAP"][1], above["DROP_GAP"][0]
    if high - low < 2 * GAP_CYCLE or low >= dm.COUNTER_TOP or high <= dm.COUNTER_TOP + 1:
        raise RuntimeError(f"gaps: DROP_GAP {below['DROP_GAP']} before the crossing gap, {above['DROP_GAP']} after it")
    scenario.notes.append(f"DROP_GAP counts {low} before the gap that passes the top and {high} after it")

    # the last frame error, then a sorter reset in traffic, each probed over the 16 sweeps after it
    scenario.history_probe(after_errors)
    scenario.at(sorter_reset, 100)
    scenario.read_eq(STATUS, HISTORY_VALID, HISTORY_VALID)
    scenario.write(CONTROL, SORT_RESET, "sorter_reset")
    scenario.read_eq(STATUS, 0, HISTORY_VALID)
    scenario.write(CONTROL, 0, "sorter_release")
    scenario.read_eq(STATUS, 0, HISTORY_VALID)
    scenario.history_probe(sorter_reset + 1)

    outcome = check_stable(scenario)
    expected, late = expected_with_late(scenario, outcome)
    if len(expected) != len(existing.events):
        raise RuntimeError(f"gaps: {len(expected) - len(existing.events)} events after the stop")
    required = max([k + 1 for k, (_, kind) in enumerate(expected) if kind == MUST], default=0)
    scenario.script[wait_step] = (OPS["wait_events"], 0, 0, required, 200000, 0)
    if late < 10:
        raise RuntimeError("gaps: the overload must put records at risk")
    drops = outcome.expectation.ranges["DROP_FULL"]
    if drops[0] < 20 or drops[0] != drops[1]:
        raise RuntimeError(f"gaps: DROP_FULL {drops}")
    if drops != existing.ranges["DROP_FULL"]:
        raise RuntimeError(f"gaps: DROP_FULL {drops} at the end, {existing.ranges['DROP_FULL']} before the stop")
    scenario.notes.append(f"{late} records may be dropped at their deadline, {drops[0]} find the queue full")

    # every counter at the end
    scenario.wait_sample(len(scenario.samples) - 1)
    scenario.wait_ns(20000)
    ranges = outcome.expectation.ranges
    read_counter(scenario, "DETECTIONS", 0, ranges["DETECTIONS"], past=True)
    read_counter(scenario, "DROP_GAP", 0, ranges["DROP_GAP"], past=True)
    read_counter(scenario, "DROP_LATE", 0, ranges["DROP_LATE"], late=1)
    read_counter(scenario, "DROP_FULL", 0, ranges["DROP_FULL"])
    read_counter(scenario, "EVENTS", 0, ranges["EVENTS"], late=-1, pause=-1)
    read_counter(scenario, "EVENT_DROPS", 0, (0, 0), pause=1)
    return scenario, [expected]


def build_event_pause():
    scenario = Scenario("event_pause", "evt_ready held low until the event FIFO overflows, then three frames "
                        "in a row and records on sites 0 to 3 from the fifth sweep after the restart", 4000)
    scenario.noise = (3, 0, dm.CHANNELS - 1, 0x13579BDF)
    standard_setup(scenario, [(REFRACTORY, 0), (THRESHOLD, 0)])

    # the pause lasts long enough for 300 events, well past the 256 that the FIFO holds
    paused = -(-300 // BURST_SPIKES) + 1
    total = 31 + paused - 10
    burst_stimulus(scenario, 4, total - 12)

    # A frame error right after a sweep start, once the burst is sorted, so that sweep v reads channel 0
    # while the short sweep's write of it is still delayed. At the nominal rate the flush bubbles hold
    # sweep v back, and channel 1 then starts 8 cycles after channel 0, before channel 0 is done with
    # the forwarded word.
    short = total + 2
    scenario.sweeps(short)
    first = frame_restart(scenario, short, 1)
    scenario.start_stream()
    scenario.load_basis(BASIS)
    scenario.at(16, 0)
    scenario.op("evt_ready", 0, 0, 0)
    scenario.at(16 + paused, 0)
    scenario.op("evt_ready", 0, 0, 1)
    outcome = check_stable(scenario)
    if outcome.chip.check_deadlines():
        raise RuntimeError("event_pause: records at risk of their deadline")

    # events of the pause may be dropped at the FIFO, those after the restart must all come
    valid = outcome.chip.valid_from
    expected = [(event, MUST if dm.unpack_event(event)["sweep"] >= valid else kind)
                for event, kind in expected_from(outcome, PAUSE)]
    produced = sum(1 for r in outcome.chip.records
                   if r["fate"] == "sorted" and 16 <= r["sweep"] + 10 < 16 + paused)
    if produced < 300:
        raise RuntimeError(f"event_pause: only {produced} events while paused")
    check_restart(scenario, outcome, expected, short, first)
    finish_run(scenario, outcome, expected, settle_ns=40000)
    scenario.op("check_pause", 0, 0, 256, 258)
    return scenario, [expected]


# every clock_gate instance: the four root gates, the gates of the digitizer stream, the command
# registers, the centroid arbiter, the history port, the queue and the event FIFO, and two at each
# of the ten macros
CLOCK_GATES = 4 + 6 + 2 * 10


def idle_reset_stream(scenario, base):
    """The idle run's stream from sweep base, then a stop long enough for the host steps of
    idle_reset_script. Returns the sweep that starts the digitizer again."""
    scenario.spike(Neuron(200, WAVE_A, FOOT_A), base + 5)
    scenario.sweeps(17)
    scenario.partial(204)
    scenario.pause(250000)
    scenario.sweeps(30)
    return base + 18


def idle_reset_script(scenario, base, resumed, watch_gates):
    """A sorter reset at idle, after a lone spike has seeded unit 0 of site 200, then sorting
    again. Returns the counters at the reset."""
    scenario.load_basis(BASIS)
    scenario.at(base + 16, 0)
    scenario.read_eq(STATUS, ADC_RUNNING, ADC_RUNNING)
    before = run_model(scenario).chip
    seeded = before.units[200][0]
    if seeded[1] != 1 or before.active_bank != 1:
        raise RuntimeError(f"{scenario.name}: the lone spike must seed unit 0 of site 200 on bank 1")

    # registers that sorting does not read, and a map word over channels that stay quiet
    last = scenario.sample_index(base + 17, 203)
    scenario.wait_sample(last)
    scenario.wait_ns(5000)
    events = expected_from(run_model(scenario))
    scenario.op("wait_events", 0, 0, max(k + 1 for k, (_, kind) in enumerate(events) if kind == MUST), 10000)
    scenario.wait_until(scenario.rise(last) + 30000)
    scenario.read_eq(STATUS, 0, ADC_RUNNING)
    kept = [(SUPERVISOR_INTERVAL, 0x1234), (MERGE_LIMIT, 321), (SPLIT_LIMIT, 77),
            (MEM_WDATA_LO, 0xC0FFEE11), (MEM_WDATA_HI, 0x5EB0DA7A)]
    for address, value in kept:
        scenario.write(address, value)
    enabled = [channel < 380 for channel in range(dm.CHANNELS)]
    write_map(scenario, enabled)
    kept.append((ENABLE_MAP + 11, 0x0FFFFFFF))

    # every gate closed before the reset, and again after it, where the gates are watched
    def gates_closed():
        if watch_gates:
            scenario.op("gates_closed", 0, 0, 20000, CLOCK_GATES)
            scenario.t += 20000
        else:
            scenario.wait_ns(20000)

    gates_closed()
    counters = counts_until(scenario, scenario.t)
    scenario.write(CONTROL, SORT_RESET, "sorter_reset")
    scenario.read_eq(CONTROL, SORT_RESET)
    scenario.write(CONTROL, 0, "sorter_release")
    scenario.write(MEM_ADDR, 0x1ABC)
    scenario.read_eq(MEM_ADDR, 0x1ABC & 0x31FF)
    scenario.read_eq(CONTROL, 0)
    for address, value in kept:
        scenario.read_eq(address, value)
    scenario.read_eq(THRESHOLD, 24)
    scenario.read_eq(STATUS, INIT_DONE | BASIS_BANK, 0xFFFF)
    for name in ("DETECTIONS", "DROP_GAP", "DROP_LATE", "DROP_FULL", "EVENTS"):
        low, high = counters[name]
        if low != high:
            raise RuntimeError(f"{scenario.name}: {name} reads {low} to {high} at the sorter reset")
        scenario.read_eq(COUNTER_ADDRESSES[name], low)
    scenario.read_eq(EVENT_DROPS, 0)
    gates_closed()
    scenario.unit_read(200, 0, seeded)
    if scenario.t > scenario.rise(scenario.sample_index(resumed, 0)) - 20000:
        raise RuntimeError(f"{scenario.name}: the host steps run into the restart")

    # after the restart: a spike inside the 16 sweeps after the gap, a burst, and the seeded site
    # again, which must find its unit
    scenario.spike(Neuron(300, WAVE_A, FOOT_A), resumed + 2)
    burst_stimulus(scenario, resumed + 6, resumed + 12, preamble=False)
    scenario.spike(Neuron(200, WAVE_A, FOOT_A), resumed + 13)
    scenario.layout()
    scenario.history_probe(resumed)
    return counters


def check_idle_reset(scenario, outcome, counters):
    """The seeded site is found again after the reset, and detections too close after the gap
    are dropped."""
    records = [r for r in outcome.chip.records if r["fate"] == "sorted"]
    again = [dm.unpack_event(r["event"]) for r in records if r["channel"] == 200][-1:]
    if len(again) != 1 or again[0]["seeded"] or again[0]["unit"] != 0 or again[0]["site"] != 200:
        raise RuntimeError(f"{scenario.name}: the second spike at site 200 gives {again}")
    if outcome.expectation.ranges["DROP_GAP"][0] <= counters["DROP_GAP"][1]:
        raise RuntimeError(f"{scenario.name}: no detection is dropped after the gap")


def build_sorter_idle_reset():
    scenario = Scenario("sorter_idle_reset", "a sorter reset at idle with every clock gate closed, "
                        "then sorting again", 3000)
    standard_setup(scenario)
    resumed = idle_reset_stream(scenario, 0)
    scenario.start_stream()
    counters = idle_reset_script(scenario, 0, resumed, watch_gates=True)
    outcome = check_stable(scenario)
    if outcome.chip.check_deadlines():
        raise RuntimeError("sorter_idle_reset: records at risk of their deadline")
    if outcome.chip.valid_from != resumed:
        raise RuntimeError(f"sorter_idle_reset: sweeps are valid from {outcome.chip.valid_from}")
    check_idle_reset(scenario, outcome, counters)
    expected = expected_from(outcome)
    records = [r for r in outcome.chip.records if r["fate"] == "sorted"]
    scenario.notes.append(f"{len(records) - 1} events after the reset")
    if outcome.chip.sweep != resumed + 29:
        raise RuntimeError(f"sorter_idle_reset: the last sweep is {outcome.chip.sweep}")
    finish_run(scenario, outcome, expected)
    scenario.read_range(SWEEP, 0xFFFF, resumed + 29, resumed + 29)
    return scenario, [expected]


COUNTER_ADDRESSES = {"DETECTIONS": DETECTIONS, "DROP_GAP": DROP_GAP, "DROP_LATE": DROP_LATE,
                     "DROP_FULL": DROP_FULL, "EVENTS": EVENTS, "EVENT_DROPS": EVENT_DROPS}


def outcomes_until(scenario, time_ns):
    """The model over the samples and host effects before time_ns, for each host timing."""
    samples, effects = scenario.samples, scenario.effects
    scenario.samples = [sample for sample in samples if sample[5] < time_ns]
    scenario.effects = [effect for effect in effects if effect[0] < time_ns]
    try:
        return [run_model(scenario, jitter) for jitter in (-120.0, 0.0, 120.0)]
    finally:
        scenario.samples, scenario.effects = samples, effects


def counts_until(scenario, time_ns):
    """The model's counter ranges over the samples and host effects before time_ns."""
    return Expectation(outcomes_until(scenario, time_ns)).ranges


def read_counter(scenario, name, start, counted, past=False, **tallies):
    """A counter that started at `start` and has since counted within the range `counted`.
    With past set, the run fails unless the count has gone beyond the top value."""
    low, high = counted
    scenario.read_tally(COUNTER_ADDRESSES[name], start + low, slack=high - low, past=past,
                        holds=name in dm.LOSS_COUNTERS, wraps=name not in dm.LOSS_COUNTERS, **tallies)


def build_loss_counters():
    scenario = Scenario("loss_counters", "every loss counter past its top value, DETECTIONS and EVENTS "
                        "past theirs, then a chip reset", 8000)
    top = dm.COUNTER_TOP

    # BUILD is read at the end rather than here, so that a design whose counters wrap fails on
    # them first
    scenario.op("rst", 0, 0, 0)
    scenario.wait_ns(100)
    scenario.op("rst", 0, 0, 1)
    scenario.wait_init()
    scenario.wait_until(scenario.t)
    for address, value in ((REFRACTORY, 0), (THRESHOLD, 0)):
        scenario.write(address, value)
        scenario.effect(-1.0, "register", address, value)

    # The basis stays cleared, so every feature is zero and a unit of zero features on every
    # third site accepts every record at distance zero. Which records meet their deadline then
    # changes no event.
    zero = ([0, 0, 0, 0], 1, 0)
    packed = dm.pack_unit(zero)
    scenario.write(MEM_WDATA_LO, packed & 0xFFFFFFFF)
    scenario.write(MEM_WDATA_HI, packed >> 32)
    for site in range(1, dm.CHANNELS, 3):
        bank, word = dm.centroid_address(site, 0)
        scenario.write(MEM_ADDR, bank << 12 | word)
        scenario.write(COMMAND, MEM_WRITE)
        scenario.effect(-1.0, "unit", site, 0, zero)

    # Detections lie at least three channels apart, so a sweep gives at most 128 losses and
    # 65,535 take at least 512 sweeps (17 ms). Every counter therefore starts near its top value
    # by a deposit from the testbench (tb/counter_deposit.sv, which only make bench compiles).
    # The model counts from zero and each expected reading adds the deposit.
    start = {"DETECTIONS": top - 60, "DROP_GAP": top - 26, "DROP_LATE": top - 10,
             "DROP_FULL": top - 40, "EVENTS": top - 100, "EVENT_DROPS": top - 10}
    for name, value in start.items():
        scenario.op("deposit", COUNTER_ADDRESSES[name], 0, value)
        scenario.t += 10
    for name, value in start.items():
        scenario.read_eq(COUNTER_ADDRESSES[name], value)

    # two port resets drop the records queued across them, the second enough to take DROP_GAP
    # past its top value in one drop, and detections follow each too close to be admitted
    clean = {0: 1.0}
    spikes = [(5, range(40, 384, 60)), (8, range(30, 384, 40)), (19, (50, 150, 250)),
              (24, range(10, 370, 12)), (32, (60, 160, 260, 360))]
    for sweep, channels in spikes:
        for channel in channels:
            scenario.spike(Neuron(channel, WAVE_CLEAN, clean), sweep)

    # a full queue: every fourth channel in each of nine sweeps, 864 detections for 768
    # records, then most of them dropped at their deadline
    full = 37
    for sweep in range(full, full + 9):
        for channel in range(sweep % 4, dm.CHANNELS, 4):
            scenario.spike(Neuron(channel, [-300], clean), sweep)

    # a sustained burst while evt_ready is low for 16 sweeps
    burst = 62
    paused = (burst + 12, burst + 28)
    burst_stimulus(scenario, burst, burst + 21, preamble=False)
    scenario.sweeps(burst + 33)
    scenario.start_stream()

    for gap, read in ((17, 23), (30, 36)):
        scenario.at(gap, 227)
        scenario.write(CONTROL, ADC_RESET, "port_reset")
        scenario.write(CONTROL, 0, "port_release")
        scenario.at(read, 0)
        ranges = counts_until(scenario, scenario.t)
        for name in ("DETECTIONS", "DROP_GAP", "EVENTS"):
            read_counter(scenario, name, start[name], ranges[name])
    before = counts_until(scenario, scenario.rise(scenario.sample_index(30, 200)))["DROP_GAP"]
    after = counts_until(scenario, scenario.rise(scenario.sample_index(31, 100)))["DROP_GAP"]
    if start["DROP_GAP"] + before[1] >= top or start["DROP_GAP"] + after[0] <= top + 1:
        raise RuntimeError(f"loss_counters: DROP_GAP {before} before the second gap, {after} after it")
    scenario.notes.append(f"DROP_GAP counts {before[0]} before the second gap and {after[0]} after it")

    scenario.at(60, 0)
    ranges = counts_until(scenario, scenario.t)
    for name in ("DETECTIONS", "DROP_GAP", "DROP_FULL"):
        read_counter(scenario, name, start[name], ranges[name])
    read_counter(scenario, "DROP_LATE", start["DROP_LATE"], ranges["DROP_LATE"], late=1)
    read_counter(scenario, "EVENTS", start["EVENTS"], ranges["EVENTS"], late=-1)

    scenario.at(paused[0], 0)
    scenario.op("evt_ready", 0, 0, 0)
    scenario.at(paused[1], 0)
    scenario.op("evt_ready", 0, 0, 1)

    outcome = check_stable(scenario)
    expected, late = expected_with_late(scenario, outcome)
    records = [r for r in outcome.chip.records if r["fate"] == "sorted"]
    if any(kind == LATE for (_, kind), r in zip(expected, records) if r["sweep"] >= burst):
        raise RuntimeError("loss_counters: burst records at risk of their deadline")
    expected = [(event, PAUSE if r["sweep"] >= burst else kind) for (event, kind), r in zip(expected, records)]

    # of the events made while evt_ready is low, at most 258 are held or still sent, as the
    # event_pause run checks, and the rest are dropped
    produced = sum(1 for r in records if paused[0] <= r["sweep"] + 10 < paused[1])
    if start["EVENT_DROPS"] + produced - 258 <= top + 1:
        raise RuntimeError(f"loss_counters: only {produced} events while evt_ready is low")
    ranges = outcome.expectation.ranges
    for name in ("DETECTIONS", "DROP_FULL"):
        if start[name] + ranges[name][0] <= top + 1:
            raise RuntimeError(f"loss_counters: {name} counts {ranges[name]}")
    scenario.notes.append(f"{late} records may be dropped at their deadline, {produced} events while "
                          f"evt_ready is low")

    last = len(scenario.samples) - 1
    scenario.wait_sample(last)
    scenario.wait_ns(40000)
    required = max(k + 1 for k, (_, kind) in enumerate(expected) if kind == MUST)
    scenario.op("wait_events", 0, 0, required, 200000)
    read_counter(scenario, "DETECTIONS", start["DETECTIONS"], ranges["DETECTIONS"], past=True)
    read_counter(scenario, "DROP_GAP", start["DROP_GAP"], ranges["DROP_GAP"], past=True)
    read_counter(scenario, "DROP_LATE", start["DROP_LATE"], ranges["DROP_LATE"], late=1, past=True)
    read_counter(scenario, "DROP_FULL", start["DROP_FULL"], ranges["DROP_FULL"], past=True)
    read_counter(scenario, "EVENTS", start["EVENTS"], ranges["EVENTS"], late=-1, pause=-1, past=True)
    read_counter(scenario, "EVENT_DROPS", start["EVENT_DROPS"], (0, 0), pause=1, past=True)

    scenario.read_eq(BUILD, dm.METAL_REVISION << 8 | dm.LAYER_REVISION << 4, 0xFF0)
    check_build(scenario)

    # a chip reset clears every counter, those held at the top value too
    scenario.reset_pulse(200)
    scenario.wait_init()
    for address in COUNTER_ADDRESSES.values():
        scenario.read_eq(address, 0)
    return scenario, [expected]


def supervisor_sites():
    """Host setups of the visited sites: the first before the stream, the second in traffic,
    each unit write in the order given, the last one making the change possible."""
    first = {
        250: [(0, ([100, -50, 30, 0], 10, 20)), (1, ([140, -60, 20, 10], 6, 40))],
        254: [(0, ([-300, 200, 0, 50], 20, 230))],
        258: [(2, ([-220, 0, 0, 30], 5, 10)), (0, ([0, 0, 0, 0], 40, 220))],
        262: [(1, ([400, 400, 0, 0], 3, 0)), (2, ([440, 380, 10, 0], 3, 0)), (3, ([380, 420, 0, 30], 2, 0))],
        266: [(0, ([-900, 0, 0, 0], 7, 50))],
        270: [(0, ([0, 0, 0, 0], 9, 250)), (1, ([600, 0, 0, 0], 9, 0)), (2, ([-600, 0, 0, 0], 9, 0)),
              (3, ([0, 600, 0, 0], 9, 0))],
    }
    second = {
        250: [(2, ([500, 0, 0, 0], 3, 5)), (3, ([520, 10, 0, 0], 4, 8))],
        254: [(0, None)],
        266: [(0, ([-900, 0, 0, 0], 7, 50)), (1, ([900, 0, 0, 0], 2, 0))],
    }
    return first, second


def chain_unit(features):
    """A unit far from the target unit whose splits and merges by the supervisor halve
    its spread on every second visit until it settles."""
    return ([features[0], features[1] + 1000, features[2], features[3]], 4, 15)


def build_supervisor():
    scenario = Scenario("supervisor", "host centroid writes timed into classifications, merges "
                        "and splits by the supervisor, and supervisor write pairs among "
                        "classifications and host writes", 14000)
    targets = list(range(2, 194, 4))
    visited = sorted(supervisor_sites()[0])
    pair_start = 62
    pair_bursts = (66, 82)
    pair_end = 120
    sweep_start = pair_end + 2
    sweep_end = sweep_start + 104 + 24
    enabled = [c in targets or c in visited for c in range(dm.CHANNELS)]
    regs = dict(dm.REGISTER_DEFAULTS)
    standard_setup(scenario, enable_map=enabled)
    first, second = supervisor_sites()
    state = {site: [([0, 0, 0, 0], 0, 0) for _ in range(4)] for site in visited}
    for site, writes in first.items():
        for unit, value in writes:
            scenario.unit_write(site, unit, value, timed=False)
            state[site][unit] = value
    settled = {}
    for site in visited:
        settled[site], changes = dm.supervisor_settle(regs, state[site])
        scenario.notes.append(f"site {site}: {changes} changes after the first setup")
    scenario.write(CONTROL, SUPERVISOR_ENABLE)

    # each burst fires the targets in groups of consecutive sweeps, no more in one sweep
    # than the array sorts in time
    size = -(-len(targets) // -(-len(targets) // BURST_SPIKES))
    groups = [targets[k:k + size] for k in range(0, len(targets), size)]
    bursts = (4, 20, 36) + pair_bursts
    for sweep in bursts:
        for g, group in enumerate(groups):
            for channel in group:
                scenario.spike(Neuron(channel, WAVE_CLEAN, {0: 1.0}), sweep + g)
    scenario.sweeps(sweep_end)
    scenario.start_stream()
    scenario.load_basis(BASIS)
    probe = run_model(scenario)
    features = probe.chip.records[0]["features"]

    # host writes timed into the classifications of the second and third bursts, each
    # 2 to 68 cycles ahead of the event of the record that writes the same unit
    for burst, count in ((1, 100), (2, 150)):
        sweep = 4 + 16 * burst
        first_event = burst * len(targets)
        scenario.at(sweep + 10, 0)
        packed = dm.pack_unit((features, count, 0))
        scenario.write(MEM_WDATA_LO, packed & 0xFFFFFFFF)
        scenario.write(MEM_WDATA_HI, packed >> 32)
        a = 0
        group_first = first_event
        for group in groups:
            group_last = group_first + len(group) - 1
            for sync in range(group_first + 4, group_last - 4, 6):
                lead = 2 + 6 * (2 * a + burst - 1)
                scenario.op("host_attempt", 0, 4, sync, lead, group_last)
                a += 1
            group_first = group_last + 1
        scenario.synced = False
        scenario.op("wait_events", 0, 0, first_event + len(targets), 100000)
        scenario.op("check_attempts", 0, 0, packed & 0xFFFFFFFF, packed >> 32, 1)
        if burst == 1:
            scenario.at(40, 0)
            for site, writes in second.items():
                for unit, value in writes:
                    if value is None:
                        c, n, spread = settled[site][unit]
                        value = (c, n, 240)
                    scenario.unit_write(site, unit, value, timed=False)
                    settled[site][unit] = value
            for site in visited:
                settled[site], changes = dm.supervisor_settle(regs, settled[site])
                scenario.notes.append(f"site {site}: {changes} changes after the second setup")

    scenario.at(52, 0)
    for site in visited:
        for unit in range(4):
            if settled[site][unit][1] or state[site][unit][1] or site in second:
                scenario.unit_read(site, unit, settled[site][unit])

    # write pairs everywhere: every target site gets a second unit that the supervisor
    # splits and merges eight times, while the targets keep being classified and the host
    # writes a word of an unused site about once a visit, a cycle later each time
    scenario.at(pair_start, 0)
    limits = [(MERGE_LIMIT, 600), (SPLIT_LIMIT, 0)]
    for address, value in limits:
        scenario.write(address, value, "register", address, value)
        regs.update(register_field(address, value))
    write_map(scenario, [c in targets for c in range(dm.CHANNELS)], previous=enabled)
    chain = chain_unit(features)
    packed = dm.pack_unit(chain)
    scenario.write(MEM_WDATA_LO, packed & 0xFFFFFFFF)
    scenario.write(MEM_WDATA_HI, packed >> 32)
    for site in targets:
        bank, word = dm.centroid_address(site, 1)
        scenario.write(MEM_ADDR, bank << 12 | word)
        scenario.write(COMMAND, MEM_WRITE, "unit", site, 1, chain)
    _, changes = dm.supervisor_settle(regs, [(features, 1, 0), chain, ([0] * 4, 0, 0), ([0] * 4, 0, 0)])
    scenario.notes.append(f"{changes} changes at each of {len(targets)} target sites")
    spare = (381, 0x5A0F3C96A5F0C369)
    spare_bank, spare_word = dm.centroid_address(spare[0], 0)
    scenario.write(MEM_ADDR, spare_bank << 12 | spare_word)
    scenario.write(MEM_WDATA_LO, spare[1] & 0xFFFFFFFF)
    scenario.write(MEM_WDATA_HI, spare[1] >> 32)
    scenario.at(pair_bursts[0] + 8, 0)
    scenario.op("host_stream", 0, 0, 256, int(257 * CORE_NS * 1000))
    scenario.synced = False

    # a disabled site is never visited: site 136 is given a change that a visit would
    # make, with site 200 enabled 64 sites above it, and the visits start again from
    # site 0 after a sorter reset
    scenario.at(pair_end - 14, 0)
    scenario.write(CONTROL, 0)
    write_map(scenario, [c in targets or c == 200 for c in range(dm.CHANNELS)],
              previous=[c in targets for c in range(dm.CHANNELS)])
    scenario.write(CONTROL, SORT_RESET, "sorter_reset")
    scenario.write(CONTROL, 0, "sorter_release")
    units, _ = dm.supervisor_settle(regs, [(features, 1, 0), chain, ([0] * 4, 0, 0), ([0] * 4, 0, 0)])
    packed = dm.pack_unit(units[1])
    scenario.write(MEM_WDATA_LO, packed & 0xFFFFFFFF)
    scenario.write(MEM_WDATA_HI, packed >> 32)
    disabled = 136
    for unit in (0, 1):
        bank, word = dm.centroid_address(disabled, unit)
        scenario.write(MEM_ADDR, bank << 12 | word)
        scenario.write(COMMAND, MEM_WRITE)
    scenario.write(CONTROL, SUPERVISOR_ENABLE)
    scenario.wait_ns(45000 * CORE_NS)
    scenario.write(CONTROL, 0)
    for unit in (0, 1):
        scenario.unit_read(disabled, unit, units[1])

    # a pair in every visit, all in bank 0, while the host rewrites unit 3 of one of the
    # visited sites. The host period is half a cycle longer than a visit, so over the 1024
    # visits that the chains last the write lands four times in every cycle of a visit,
    # including the one that a pair's second write owns.
    scenario.at(sweep_start, 0)
    sweep_sites = sweep_setup(scenario, regs)
    write_map(scenario, [c in sweep_sites for c in range(dm.CHANNELS)],
              previous=[c in targets or c == 200 for c in range(dm.CHANNELS)])
    scenario.write(CONTROL, SUPERVISOR_ENABLE)
    host_writes = 1024
    host_period_ns = 256.5 * CORE_NS
    scenario.op("host_stream", 0, 0, host_writes, int(host_period_ns * 1000))
    settled_by = scenario.t + host_writes * host_period_ns + 64 * 256 * CORE_NS
    scenario.synced = False

    # host writes to a site in the same bank that is never visited, while six other sites
    # go through their chains, discard no visit. The host period is two cycles longer than
    # a visit, so its writes cross every cycle of a visit at least once, and the supervisor
    # is stopped three visits after the last change is due.
    scenario.wait_until(settled_by)
    scenario.write(CONTROL, 0)
    quiet_sites = list(range(3, dm.CHANNELS, 66))
    write_map(scenario, [c in quiet_sites for c in range(dm.CHANNELS)],
              previous=[c in sweep_sites for c in range(dm.CHANNELS)])
    quiet_units, changes = chain_setup(scenario, regs, quiet_sites)
    spare_bank, spare_word = dm.centroid_address(spare[0], 0)
    scenario.write(MEM_ADDR, spare_bank << 12 | spare_word)
    scenario.write(MEM_WDATA_LO, spare[1] & 0xFFFFFFFF)
    scenario.write(MEM_WDATA_HI, spare[1] >> 32)
    enabled_at = scenario.t + EFFECT_NS
    scenario.write(CONTROL, SUPERVISOR_ENABLE)
    host_writes = changes - 2
    host_period_ns = 258 * CORE_NS
    scenario.op("host_stream", 0, 0, host_writes, int(round(host_period_ns * 1000)))
    scenario.t += host_writes * host_period_ns
    scenario.wait_until(enabled_at + (changes + 2.5) * 256 * CORE_NS - EFFECT_NS)
    scenario.write(CONTROL, 0)

    # a host write forced between the two writes of a pair, at one enabled site whose every
    # visit changes unit 0, with the host writing the free unit 3 as it stands
    pair_site = 382
    pair_interval = 4096
    pair_width = 1024
    pair_map = [c == pair_site for c in range(dm.CHANNELS)]
    write_map(scenario, pair_map, previous=[c in quiet_sites for c in range(dm.CHANNELS)])
    scenario.write(SUPERVISOR_INTERVAL, pair_interval)
    pair_units = [([0, 0, 0, 0], 4, 255)] + [([0, 0, 0, 0], 0, 0)] * 3
    scenario.unit_write(pair_site, 0, pair_units[0], timed=False)
    scenario.write(MEM_WDATA_LO, 0)
    scenario.write(MEM_WDATA_HI, 0)
    pair_settled, changes = dm.supervisor_settle(regs, pair_units)
    probe_visits = math.ceil(math.log2(pair_width)) + 2
    if changes < probe_visits + 2:
        raise RuntimeError(f"supervisor: {changes} changes at the pair site, the probe needs {probe_visits + 2}")
    for c, n, spread in pair_settled[1:]:
        if n:
            raise RuntimeError("supervisor: the pair site must end with unit 3 free")
    first_pair_sweep = next(sweep for sweep in range(sweep_end) if scenario.rise(scenario.sample_index(sweep, 0)) > scenario.t) + 2
    scenario.at(first_pair_sweep, 0)
    scenario.op("pair_probe", 0, 0, pair_site, pair_interval, pair_width)
    scenario.synced = False
    visits = changes + 3
    done_sweep = first_pair_sweep + 2 + math.ceil(visits * pair_interval * CORE_NS / (dm.CHANNELS * ADC_NS))
    scenario.at(done_sweep, 0)
    scenario.write(CONTROL, 0)
    scenario.notes.append(f"{changes} changes at the pair site, done by sweep {done_sweep}")
    if scenario.t > scenario.rise(scenario.sample_index(sweep_end - 1, 0)):
        raise RuntimeError("supervisor: the digitizer stops before the chains are done")

    outcome = check_stable(scenario)
    if outcome.chip.check_deadlines():
        raise RuntimeError("supervisor: records at risk of their deadline")
    records = [r for r in outcome.chip.records if r["fate"] == "sorted"]
    if len(records) != len(bursts) * len(targets):
        raise RuntimeError(f"supervisor: {len(records)} records")
    if any(r["features"] != features for r in records):
        raise RuntimeError("supervisor: target spikes differ")
    for r in records[len(targets):]:
        e = dm.unpack_event(r["event"])
        if e["seeded"] or e["unsorted"] or e["distance"] != 0:
            raise RuntimeError("supervisor: a target spike is not accepted at distance zero")
    expected = expected_from(outcome)
    scenario.wait_sample(len(scenario.samples) - 1)
    scenario.op("wait_events", 0, 0, len(expected), 100000)

    # the chains have settled
    for site in targets:
        scenario.unit_read(site, 1, units[1])
        scenario.unit_read(site, 2, units[2])
    scenario.unit_read(spare[0], 0, dm.unpack_unit(spare[1]))
    for site, units in sweep_sites.items():
        for unit in range(4):
            scenario.unit_read(site, unit, units[unit])
    for site, units in quiet_units.items():
        for unit in range(4):
            scenario.unit_read(site, unit, units[unit])
    for unit in range(4):
        scenario.unit_read(pair_site, unit, pair_settled[unit])
    check_counters(scenario, outcome)
    return scenario, [expected]


def chain_setup(scenario, regs, sites):
    """The two chains of sweep_setup at each site, with units 2 and 3 free. Returns the
    settled units by site and the number of changes."""
    chains = [([0, -750 + 1500 * k, 0, 0], 4, 255) for k in range(2)]
    free = ([0, 0, 0, 0], 0, 0)
    for unit, value in enumerate(chains + [free, free]):
        packed = dm.pack_unit(value)
        scenario.write(MEM_WDATA_LO, packed & 0xFFFFFFFF)
        scenario.write(MEM_WDATA_HI, packed >> 32)
        for site in sites:
            bank, word = dm.centroid_address(site, unit)
            scenario.write(MEM_ADDR, bank << 12 | word)
            scenario.write(COMMAND, MEM_WRITE)
    settled = {}
    total = 0
    for site in sites:
        settled[site], changes = dm.supervisor_settle(regs, chains + [free, free])
        total += changes
    return settled, total


def sweep_setup(scenario, regs):
    """Two chains of eight splits and eight merges at each of 32 sites, far apart in feature
    1, and the host's word in unit 3 of one site, far from them all. Returns the settled
    units by site."""
    sites = list(range(0, dm.CHANNELS, 12))
    host_site = sites[len(sites) // 2]
    chains = [([0, -750 + 1500 * k, 0, 0], 4, 255) for k in range(2)]
    host_word = ([0, 0, 1500, 0], 9, 0)
    for k, chain in enumerate(chains):
        packed = dm.pack_unit(chain)
        scenario.write(MEM_WDATA_LO, packed & 0xFFFFFFFF)
        scenario.write(MEM_WDATA_HI, packed >> 32)
        for site in sites:
            bank, word = dm.centroid_address(site, k)
            scenario.write(MEM_ADDR, bank << 12 | word)
            scenario.write(COMMAND, MEM_WRITE)
    packed = dm.pack_unit(host_word)
    scenario.write(MEM_WDATA_LO, packed & 0xFFFFFFFF)
    scenario.write(MEM_WDATA_HI, packed >> 32)
    bank, word = dm.centroid_address(host_site, 3)
    scenario.write(MEM_ADDR, bank << 12 | word)
    scenario.write(COMMAND, MEM_WRITE)
    free = ([0, 0, 0, 0], 0, 0)
    settled = {}
    for site in sites:
        units = chains + [free, host_word if site == host_site else free]
        settled[site], changes = dm.supervisor_settle(regs, units)
        if changes != 32:
            raise RuntimeError(f"supervisor: {changes} changes at sweep site {site}")
    return settled


RW_REGISTERS = [
    (CONTROL, 0, 0x7), (THRESHOLD, 24, 0xFF), (THRESHOLD_MIN, 256, 0xFFFF), (REFRACTORY, 2, 0xF),
    (COEF_B0, 5407, 0xFFFF), (COEF_B1, 0, 0xFFFF), (COEF_B2, -5407 & 0xFFFF, 0xFFFF),
    (COEF_A1, -19661 & 0xFFFF, 0xFFFF), (COEF_A2, 5734, 0xFFFF), (SHIFTS, 0x468, 0x7FF),
    (ACCEPT_LIMIT, 400, 0x7FFF), (MERGE_LIMIT, 100, 0x7FFF), (SPLIT_LIMIT, 200, 0xFF),
    (SUPERVISOR_INTERVAL, 256, 0xFFFF), (MEM_ADDR, 0, 0x31FF), (MEM_WDATA_LO, 0, 0xFFFFFFFF),
    (MEM_WDATA_HI, 0, 0xFFFFFFFF),
] + [(ENABLE_MAP + w, 0xFFFFFFFF, 0xFFFFFFFF) for w in range(12)]
RO_REGISTERS = [(ID, 0x44535053), (COMMAND, 0), (STATUS, INIT_DONE), (MEM_RDATA_LO, 0),
                (MEM_RDATA_HI, 0), (SWEEP, 0), (DETECTIONS, 0), (DROP_GAP, 0), (DROP_LATE, 0),
                (DROP_FULL, 0), (EVENTS, 0), (EVENT_DROPS, 0)]
UNLISTED = [0x1E, 0x1F, 0x2C, 0x40, 0x7F]


def register_walk(scenario, registers):
    for address, reset, mask in registers:
        for pattern in (0xFFFFFFFF, 0x5AC3A53C):
            scenario.write(address, pattern)
            scenario.read_eq(address, pattern & mask)
        scenario.write(address, reset)


def build_registers():
    scenario = Scenario("registers", "register reset values, writes and reads, host memory access "
                        "and a basis swap in the middle of a record", 4000)

    # power-up in test mode with a reset pulse that no clock edge reaches, then the
    # counters, which nothing has counted. In functional mode the reset synchronizer gives
    # every register at least two clock edges in reset, and those edges would hide a
    # register that lost its reset but loads zero during it.
    pulse_ns = 1
    test_cycles = 16
    scenario.op("test_power_up", 0, 0, pulse_ns, test_cycles)
    scenario.t += 2 * pulse_ns + test_cycles * CORE_NS + 1
    scenario.wait_init()
    for address in (DETECTIONS, DROP_GAP, DROP_LATE, DROP_FULL, EVENTS, EVENT_DROPS):
        scenario.read_eq(address, 0)
    standard_setup(scenario)

    # reset values, with the digitizer not yet running
    for address, value in RO_REGISTERS:
        scenario.read_eq(address, value)
    check_build(scenario)
    for address, reset, mask in RW_REGISTERS:
        scenario.read_eq(address, reset)
    for address in UNLISTED:
        scenario.read_eq(address, 0)

    # read-only and unlisted addresses ignore writes
    for address, value in RO_REGISTERS:
        if address != COMMAND:
            scenario.write(address, 0xFFFFFFFF)
            scenario.read_eq(address, value)
    for address in UNLISTED[:2]:
        scenario.write(address, 0xFFFFFFFF)
        scenario.read_eq(address, 0)

    # every register once ahead of the first frame
    register_walk(scenario, RW_REGISTERS)
    scenario.write(REFRACTORY, 0)
    scenario.write(THRESHOLD, 0)
    scenario.effect(-1.0, "register", REFRACTORY, 0)
    scenario.effect(-1.0, "register", THRESHOLD, 0)

    # the first swap may wait for the first record, from sweep 26, so the second basis and
    # the swap under test come late enough for either
    probe_burst = 44
    burst_stimulus(scenario, 14, 20, preamble=False)
    burst_stimulus(scenario, 26, 32, preamble=False)
    burst_stimulus(scenario, probe_burst, probe_burst + 4, preamble=False)
    scenario.sweeps(probe_burst + 18)
    scenario.start_stream()
    scenario.load_basis(BASIS)

    # host access to the centroid banks and the inactive basis bank
    words = [(0, 400, 0x0123456789ABCDEF), (1, 401, 0xFEDCBA9876543210), (2, 511, 0x8000000100F00F01)]
    for bank, word, value in words:
        scenario.op("unit_write", 0, bank, word, value & 0xFFFFFFFF, value >> 32)
        scenario.t += 4 * WRITE_NS
    for bank, word, value in words:
        scenario.write(MEM_ADDR, bank << 12 | word)
        scenario.write(COMMAND, MEM_READ)
        scenario.read_eq(STATUS, 0, MEM_BUSY | MEM_ERROR)
        scenario.read_eq(MEM_RDATA_LO, value & 0xFFFFFFFF)
        scenario.read_eq(MEM_RDATA_HI, value >> 32)
    scenario.write(MEM_ADDR, 3 << 12 | 5)
    scenario.write(MEM_WDATA_LO, 0x11223344)
    scenario.write(MEM_WDATA_HI, 0x55667788)
    scenario.write(COMMAND, MEM_WRITE)
    scenario.read_eq(STATUS, 0, MEM_BUSY | MEM_ERROR)
    scenario.write(COMMAND, MEM_READ)
    scenario.read_eq(MEM_RDATA_LO, 0x11223344)
    scenario.read_eq(MEM_RDATA_HI, 0x55667788)

    # a write to the active bank is refused and leaves the word
    active_word = dm.basis_words(BASIS)[7]
    scenario.write(MEM_ADDR, 3 << 12 | 32 + 7)
    scenario.write(COMMAND, MEM_WRITE)
    scenario.read_eq(STATUS, MEM_ERROR | BASIS_BANK, MEM_BUSY | MEM_ERROR | BASIS_BANK)
    scenario.write(COMMAND, MEM_READ)
    scenario.read_eq(STATUS, BASIS_BANK, MEM_BUSY | MEM_ERROR | BASIS_BANK)
    scenario.read_eq(MEM_RDATA_LO, active_word & 0xFFFFFFFF)
    scenario.read_eq(MEM_RDATA_HI, active_word >> 32)

    # chip select raised right after the last edge of a write, and a write clocked on
    # past edge 40
    scenario.op("write_late_cs", MEM_WDATA_LO, 0, 0x600DF00D)
    scenario.t += WRITE_NS
    scenario.read_eq(MEM_WDATA_LO, 0x600DF00D)
    scenario.op("write_long", MEM_WDATA_HI, 0, 0x0BADCAFE)
    scenario.t += READ_NS
    scenario.read_eq(MEM_WDATA_HI, 0x0BADCAFE)

    # the second basis goes into bank 0, and the swap lands inside a burst
    scenario.load_basis(other_basis(), swap=False)
    swap_sweep = 38
    scenario.at(swap_sweep, 20)
    request = scenario.t + EFFECT_NS
    scenario.write(COMMAND, BASIS_SWAP)
    scenario.effect(request, "swap", "tested")
    scenario.at(swap_sweep + 1, 0)
    scenario.read_eq(STATUS, 0, BASIS_BANK | SWAP_PENDING)
    scenario.write(MEM_ADDR, 3 << 12 | 9)
    scenario.write(COMMAND, MEM_WRITE)
    scenario.read_eq(STATUS, MEM_ERROR, MEM_BUSY | MEM_ERROR | BASIS_BANK)

    # swaps between two banks that hold the same basis change no event, so they are
    # requested at eight phases of the records of the last burst, with STATUS read at once
    scenario.load_basis(other_basis(), swap=False)
    first_probe = sum(1 for r in run_model(scenario, swap_before=10 ** 9).chip.records
                      if r["fate"] == "sorted" and r["sweep"] < probe_burst + 1)
    for probe in range(8):
        scenario.op("swap_probe", 0, 0, first_probe + 4 + 7 * (probe % 2) + 20 * (probe // 2),
                    int(probe * 18 * CORE_NS))
    scenario.op("swap_report")
    scenario.synced = False

    # every record that may start either side of the request is a candidate for the first
    # record on the new bank
    probe = run_model(scenario, swap_before=10 ** 9)
    request_cycles = request / CORE_NS
    margin = 2 * dm.Chip(WINDOW_POSITIONS).margin
    candidates = [r["index"] for r in probe.chip.records if r.get("start")
                  and r["start"][1] >= request_cycles - margin and r["start"][0] <= request_cycles + margin + 100]
    first = min(candidates)
    last = max(candidates) + 1
    alternatives = []
    for before in range(first, last + 1):
        outcome = run_model(scenario, swap_before=before)
        if outcome.chip.check_deadlines():
            raise RuntimeError("registers: records at risk of their deadline")
        expected = expected_from(outcome)
        if expected not in alternatives:
            alternatives.append(expected)
    if len(alternatives) > 8:
        raise RuntimeError(f"registers: {len(alternatives)} swap alternatives")
    scenario.notes.append(f"the swap may come before record {first} to {last}")
    finish_run(scenario, outcome, alternatives[0])

    # test mode with scan_en low: a write clocked into the SPI registers by clk_core, and
    # frames taken by the digitizer port on clk_core while adc_frame is held high
    frames = sum(count if kind == "sweeps" else 1 for kind, count in scenario.segments
                 if kind in ("sweeps", "partial"))
    scenario.read_eq(SWEEP, frames - 1, 0xFFFF)
    scenario.op("test_write", THRESHOLD, 0, 0x5A, 200)
    scenario.t += 250 * CORE_NS
    scenario.read_eq(THRESHOLD, 0x5A)
    scenario.read_range(SWEEP, 0xFFFF, frames, 0xFFFF)
    return scenario, alternatives


def build_resets():
    scenario = Scenario("resets", "each reset alone in traffic, with an access right after it, and a "
                        "sorter reset at idle", 11500)

    # strong noise on the top channels, where the noise estimate lifts the threshold
    # above its floor
    noisy = (350, 383)
    scenario.noise = (30, noisy[0], noisy[1], 0x0BADF00D)
    trials = 32

    # SPI while the chip is in reset: the write is lost and the read gives zero
    scenario.op("rst", 0, 0, 0)
    scenario.wait_ns(200)
    scenario.write(THRESHOLD, 99)
    scenario.read_eq(ID, 0)
    scenario.op("rst", 0, 0, 1)
    scenario.wait_ns(8000)

    # the first transaction after the chip reset is a write
    scenario.write(MEM_WDATA_LO, 0x13572468)
    scenario.read_eq(MEM_WDATA_LO, 0x13572468)
    scenario.read_eq(THRESHOLD, 24)

    # a read taken by the core in the last cycles of the initialization pass returns zero
    # even though its data bits leave after the pass
    scenario.reset_pulse(100)
    scenario.wait_ns(500 * CORE_NS - 25 - 7 * SPI_NS)
    scenario.read_eq(ID, 0)
    scenario.wait_ns(8000)
    scenario.read_eq(ID, 0x44535053)

    # a write cut by a chip reset is ignored to its end, even when chip select stays low
    # and a whole write follows the initialization pass
    scenario.op("write_blocked", THRESHOLD, 12, 99, 8000)
    scenario.t += 200 + 8000 + WRITE_NS + 12 * SPI_NS
    scenario.read_eq(THRESHOLD, 24)

    # a chip reset, with a write in its first cycle that the initialization pass discards
    scenario.sweeps(80 + 3 * trials + 8)
    idle = 80 + 3 * trials + 8
    resumed = idle_reset_stream(scenario, idle)
    scenario.start_stream()
    scenario.at(1, 100)
    scenario.effect(scenario.t, "chip_reset")
    scenario.reset_pulse(200)
    scenario.write(THRESHOLD, 77)
    scenario.wait_ns(8000)
    scenario.read_eq(THRESHOLD, 24)
    scenario.read_eq(ID, 0x44535053)

    # a chip reset in the middle of a write: the rest of it and the next read are ignored
    scenario.at(3, 100)
    scenario.effect(scenario.t + 25 + 12 * SPI_NS, "chip_reset")
    scenario.op("write_rst", THRESHOLD, 12, 55, 300)
    scenario.t += WRITE_NS
    scenario.read_eq(ID, 0)
    scenario.wait_ns(8000)
    scenario.write(MEM_WDATA_HI, 0x2468ACE0)
    scenario.read_eq(MEM_WDATA_HI, 0x2468ACE0)
    scenario.read_eq(THRESHOLD, 24)
    start = 4
    scenario.write(REFRACTORY, 0, "register", REFRACTORY, 0)
    scenario.write(THRESHOLD, 0, "register", THRESHOLD, 0)
    scenario.load_basis(BASIS)
    burst_stimulus(scenario, start + 4, start + 9, preamble=False)

    # SPI reset: a write cut after 20 bits has no effect
    scenario.at(start + 12, 0)
    scenario.op("write_cut", THRESHOLD, 20, 200)
    scenario.t += 25 + 20 * SPI_NS + 150
    scenario.write(MEM_WDATA_LO, 0xA5A5F00F)
    scenario.read_eq(MEM_WDATA_LO, 0xA5A5F00F)
    scenario.read_eq(THRESHOLD, 0)

    # sorter reset inside a burst
    scenario.at(start + 17, 60)
    scenario.read_eq(STATUS, HISTORY_VALID, HISTORY_VALID)
    scenario.at(start + 17, 150)
    scenario.op("truncation", 0, 1)
    scenario.write(CONTROL, SORT_RESET, "sorter_reset")
    scenario.read_eq(STATUS, 0, HISTORY_VALID)
    scenario.write(MEM_WDATA_LO, 0x0D15EA5E)
    scenario.read_eq(MEM_WDATA_LO, 0x0D15EA5E)
    scenario.write(CONTROL, 0, "sorter_release")
    scenario.write(MEM_WDATA_HI, 0x0F0F1234)
    scenario.read_eq(MEM_WDATA_HI, 0x0F0F1234)
    scenario.read_eq(CONTROL, 0)
    scenario.op("truncation", 0, 0)

    # digitizer port reset
    scenario.at(start + 21, 277)
    scenario.write(CONTROL, ADC_RESET, "port_reset")
    scenario.write(CONTROL, 0, "port_release")
    scenario.write(MEM_WDATA_LO, 0x5EED5EED)
    scenario.read_eq(MEM_WDATA_LO, 0x5EED5EED)
    scenario.read_eq(CONTROL, 0)
    scenario.read_range(SWEEP, 0xFFFF, 21, 22)

    for sweep in range(start + 26, start + 31):
        for channel in range(220 + sweep % 6, 220 + 6 * BURST_SPIKES, 6):
            firing = (sweep - channel % 6) // 6
            neuron = Neuron(channel, WAVE_A, FOOT_A) if firing % 2 == 0 else Neuron(channel, WAVE_B, FOOT_B)
            scenario.spike(neuron, sweep)

    # chip reset while those records are in the array; every register is then back at
    # its reset value, so the adaptive threshold and the refractory count judge the
    # spikes of several sizes that follow on the noisy channels
    scenario.at(start + 41, 280)
    scenario.effect(scenario.t, "chip_reset")
    scenario.reset_pulse(200)
    scenario.wait_ns(8000)
    scenario.read_eq(THRESHOLD, 24)
    scenario.read_eq(DETECTIONS, 0)
    scenario.load_basis(BASIS)
    for k, channel in enumerate(range(noisy[0] + 2, noisy[1] - 2, 3)):
        gain = (0.45, 0.55, 0.7, 1.0)[k % 4]
        scenario.spike(Neuron(channel, WAVE_A, FOOT_A), start + 56 + k % 3, gain)

    # chip resets among the detections of a sweep, one cycle later each time, so that one
    # of them lands in the cycle of a detection; DETECTIONS must read zero after each.
    # The first sample of each spike comes before the frame and is not taken.
    first = start + 74
    for trial in range(trials):
        sweep = first + 3 * trial
        for channel in range(2, 242, 3):
            scenario.spike(Neuron(channel, WAVE_A, {0: 1.0}), sweep - 1)
        scenario.at(sweep + 2, 150)
        scenario.wait_ns(trial * CORE_NS)
        scenario.effect(scenario.t, "chip_reset")
        scenario.reset_pulse(200)
        scenario.wait_ns(6000)
        scenario.read_eq(DETECTIONS, 0)

    # the sorter reset at idle of the sorter_idle_reset run, without its watch on the clock gates
    scenario.layout()
    counters = idle_reset_script(scenario, idle, resumed, watch_gates=False)
    outcome = check_stable(scenario)
    if outcome.chip.check_deadlines():
        raise RuntimeError("resets: records at risk of their deadline")
    check_idle_reset(scenario, outcome, counters)
    expected = expected_from(outcome)
    optional = sum(1 for _, kind in expected if kind == CUT)
    scenario.notes.append(f"{optional} events may be cut by the sorter and chip resets, "
                          f"{outcome.chip.drop_gap_spread} records may or may not have started")
    floor = run_model_with(scenario, threshold=0)
    if len(floor.chip.records) == len(outcome.chip.records):
        raise RuntimeError("resets: the adaptive threshold decides no spike")
    finish_run(scenario, outcome, expected)
    scenario.read_range(SWEEP, 0xFFFF, outcome.chip.sweep, outcome.chip.sweep)
    return scenario, [expected]


def build_bist():
    scenario = Scenario("bist", "memory BIST started in traffic, then sorting again", 4000)
    standard_setup(scenario, [(REFRACTORY, 0), (THRESHOLD, 0)])
    burst_stimulus(scenario, 4, 9, preamble=False)
    burst_stimulus(scenario, 27, 32, preamble=False)
    scenario.sweeps(45)
    scenario.start_stream()
    scenario.load_basis(BASIS)

    # events of the first burst wait in the FIFO from mid-sweep, and BIST starts while the
    # rest of that sweep's records are sorted. evt_ready rises again during BIST, by which
    # time the FIFO must be empty.
    scenario.at(16, 150)
    scenario.op("evt_ready", 0, 0, 0)
    scenario.effect(scenario.t, "hold_events")
    scenario.at(16, 277)
    start = scenario.t + EFFECT_NS
    scenario.op("truncation", 0, 1)
    scenario.write(COMMAND, BIST_START, "bist")
    scenario.op("quiet", 0, 1)
    scenario.t += 200
    scenario.write(COMMAND, BIST_START)
    scenario.write(COMMAND, MEM_READ)
    scenario.read_eq(STATUS, BIST_BUSY | MEM_ERROR, BIST_BUSY | BIST_DONE | MEM_ERROR)
    scenario.op("evt_ready", 0, 0, 1)
    scenario.effect(scenario.t, "release_events")
    scenario.poll(STATUS, BIST_BUSY | BIST_DONE, BIST_DONE, 3000)
    scenario.op("quiet", 0, 0)
    scenario.op("truncation", 0, 0)
    scenario.read_eq(STATUS, BIST_DONE | INIT_DONE, 0x03FF0007)
    # the basis loaded after BIST spans the whole coefficient range, with a feature shift
    # that keeps the features of the second burst clear of saturation
    basis = full_range_basis()
    shifts = 0x46A
    reload = scenario.rise(scenario.sample_index(25, 0))
    scenario.effect(reload, "basis_active", basis)
    scenario.effect(reload, "register", SHIFTS, shifts)
    scenario.op("bank_sync")
    for w, word in enumerate(dm.basis_words(basis)):
        scenario.op("basis_write", 0, 0, w, word & 0xFFFFFFFF, word >> 32)
    scenario.write(COMMAND, BASIS_SWAP)
    scenario.write(SHIFTS, shifts)

    # the sweep count does not advance while BIST holds the front end, and the length of
    # the run is the design's own, so each number of frames it may cover is an alternative
    # from the shortest March C- run (10 operations on 512 words) to 24,000 cycles
    alternatives = []
    covered = []
    for frames in range(1, 8):
        end = scenario.rise(scenario.sample_index(16 + frames, 192))
        length = end - start
        if length < 5120 * CORE_NS or length > 24000 * CORE_NS:
            continue
        outcome = check_stable(scenario, bist_ns=length)
        expected = expected_from(outcome)
        if outcome.chip.check_deadlines():
            raise RuntimeError("bist: records at risk of their deadline")
        if any(abs(f) >= 2047 for r in outcome.chip.records if r["fate"] == "sorted" for f in r["features"]):
            raise RuntimeError("bist: a feature saturates")
        if alternatives and outcome.expectation.ranges != first_ranges:
            raise RuntimeError("bist: the counters depend on the length of the BIST run")
        first_ranges = outcome.expectation.ranges
        alternatives.append(expected)
        covered.append(frames)
    lost = sum(1 for r in outcome.chip.records if r.get("lost"))
    if lost < 4:
        raise RuntimeError(f"bist: only {lost} events wait in the FIFO when BIST starts")
    scenario.notes.append(f"BIST may cover {covered[0]} to {covered[-1]} frames, "
                          f"{lost} events wait in the FIFO")
    scenario.at(26, 100)
    scenario.read_range(SWEEP, 0xFFFF, 26 - covered[-1], 26 - covered[0])
    finish_run(scenario, outcome, alternatives[0])
    return scenario, alternatives


# stops and port resets of the digitizer while a record waits for its release: (kind, core cycles,
# whether a stop ends at a frame). The 30-cycle stop is shorter than the 64 cycles that make a gap.
# In the busy trial two sweeps' worth of records are released just ahead of the stop. The last of them
# would miss their deadline if the digitizer ran on, and the array sorts them while it is stopped.
STOP_TRIALS = [("stop", 30, False), ("stop", 100, False), ("stop", 100, True), ("stop", 1000, False),
               ("stop", 1000, True), ("stop", 3900, False), ("stop", 4889, False), ("stop", 4889, True),
               ("stop", 6500, True), ("stop", 9000, False), ("stop", 9000, True), ("stop", 12000, False),
               ("busy", 8000, False), ("port", 245, False), ("port", 1000, False), ("port", 4405, False),
               ("port", 7000, False), ("port", 9000, False)]
STOP_CHANNEL = 218
STOP_AFTER = 80
BUSY_CHANNELS = range(3, 3 + 12 * BURST_SPIKES, 6)
BUSY_AFTER = BUSY_CHANNELS[-1] + 8
PORT_CHANNEL = 308
PORT_AT = 270
TROUGH_DELAY = 2


def build_stop_gaps():
    scenario = Scenario("stop_gaps", "records waiting for their release or for the array across a stop "
                        "or a port reset of 30 to 12,000 cycles", 16000)
    standard_setup(scenario)
    clean = {0: 1.0}

    # each trial: a record (c, p) six sweeps clear of the last gap, then a stop in sweep p+10
    # before its release, or a port reset there; sweeps are counted as the digitizer sends them
    trials = []
    sweep = 0
    trough = 19
    for kind, length, at_frame in STOP_TRIALS:
        channels = {"stop": [STOP_CHANNEL], "busy": list(BUSY_CHANNELS), "port": [PORT_CHANNEL]}[kind]
        for channel in channels:
            scenario.spike(Neuron(channel, WAVE_CLEAN, clean), trough - TROUGH_DELAY)
        if kind == "port":
            after = trough + 11 + -(-length // (10 * dm.CHANNELS)) + 1
            scenario.sweeps(after - sweep)
        else:
            scenario.sweeps(trough + 10 - sweep)
            scenario.stop((BUSY_AFTER if kind == "busy" else STOP_AFTER) + 1, length * CORE_NS, at_frame)
            after = trough + 11
        trials.append((kind, length, channels, trough, after))
        sweep = after
        trough = sweep + 6
    scenario.spike(Neuron(STOP_CHANNEL, WAVE_CLEAN, clean), trough - TROUGH_DELAY)
    scenario.sweeps(trough + 14 - sweep)
    scenario.start_stream()
    scenario.load_basis(BASIS)

    for kind, length, channels, trough, after in trials:
        if kind == "port":
            scenario.at(trough + 10, PORT_AT)
            scenario.write(CONTROL, ADC_RESET, "port_reset")
            scenario.wait_ns(length * CORE_NS - WRITE_NS)
            scenario.write(CONTROL, 0, "port_release")
        scenario.at(after + 2, 0)
        ranges = counts_until(scenario, scenario.t)
        read_counter(scenario, "DROP_GAP", 0, ranges["DROP_GAP"])
        read_counter(scenario, "DROP_LATE", 0, ranges["DROP_LATE"])

    # a record still queued at a gap is dropped and counted in DROP_GAP, the others are sorted
    outcome = check_stable(scenario)
    if outcome.chip.check_deadlines():
        raise RuntimeError("stop_gaps: records at risk of their deadline")
    fates = [(r["channel"], r["fate"]) for r in outcome.chip.records]
    wanted = []
    for kind, length, channels, _, _ in trials:
        fate = "sorted" if kind == "busy" or length < 64 else "gap"
        wanted += [(channel, fate) for channel in channels]
    if fates != wanted + [(STOP_CHANNEL, "sorted")]:
        raise RuntimeError(f"stop_gaps: records {fates}")
    dropped = sum(1 for _, fate in fates if fate == "gap")
    scenario.notes.append(f"{dropped} records dropped by a gap, {len(BUSY_CHANNELS)} sorted while the digitizer "
                          "is stopped")
    expected = expected_from(outcome)
    finish_run(scenario, outcome, expected)
    return scenario, [expected]


# runs of consecutive frames, each followed by sweeps enough for a record after it
FRAME_RUNS = (20, 41, 66, 80)
RATED_NS = 10 * CORE_NS
FAST_NS = RATED_NS / 1.15


def build_frame_runs(name, adc_ns):
    scenario = Scenario(name, f"runs of {FRAME_RUNS[0]} to {FRAME_RUNS[-1]} samples that each carry a frame, "
                        f"digitizer at {adc_ns:.2f} ns", 8000)
    scenario.adc_ns = adc_ns
    standard_setup(scenario)
    clean = {0: 1.0}

    # a record ahead of the runs, then after each run a record whose event carries the sweep
    # number; every other frame of a run starts a sweep
    scenario.spike(Neuron(150, WAVE_CLEAN, clean), 19 - TROUGH_DELAY)
    sweep = 32
    scenario.sweeps(sweep)
    probes = []
    for number, length in enumerate(FRAME_RUNS):
        scenario.frame_run(length)
        sweep += length
        scenario.spike(Neuron(100 + 60 * number, WAVE_CLEAN, clean), sweep + 8 - TROUGH_DELAY)
        probes.append(sweep + 3)
        scenario.sweeps(20)
        sweep += 20
    scenario.start_stream()
    scenario.load_basis(BASIS)

    # SWEEP in the middle of the third sweep after each run
    for probe in probes:
        scenario.at(probe, 200)
        current = outcomes_until(scenario, scenario.t)[1].chip.sweep
        scenario.read_eq(SWEEP, current, 0xFFFF)

    outcome = check_stable(scenario)
    if outcome.chip.check_deadlines():
        raise RuntimeError(f"{name}: records at risk of their deadline")
    started = sum((length + 1) // 2 for length in FRAME_RUNS)
    skipped = sum(length % 2 for length in FRAME_RUNS)
    if outcome.chip.sweep != sweep - sum(FRAME_RUNS) + started - 1 - skipped:
        raise RuntimeError(f"{name}: the last sweep is {outcome.chip.sweep}")
    records = [r for r in outcome.chip.records if r["fate"] == "sorted"]
    if len(records) != 1 + len(FRAME_RUNS):
        raise RuntimeError(f"{name}: {len(records)} records sorted")
    scenario.notes.append(f"{started} frames of the runs start a sweep, the last sweep is {outcome.chip.sweep}")
    expected = expected_from(outcome)
    finish_run(scenario, outcome, expected)
    scenario.read_eq(SWEEP, outcome.chip.sweep, 0xFFFF)
    scenario.op("fifo_check")
    scenario.t += 10
    return scenario, [expected]


# The frame error comes while the short sweep's write of channel 0 is still delayed, and the next
# frame starts sweep v with a read of that channel.
RESTART_SWEEP = 20
RESTART_SAMPLES = (-200, 450)
RESTART_TROUGHS = ((1, 5), (0, 8), (1, 14), (2, 18), (1, 26), (0, 29))
RESTART_SWEEPS = 42

# Slower digitizers start sweep v 10 to 12 cycles after the last bubble, so the waiting write reaches the
# filter's port in the slot's third cycle (19 cycles a sample) or before it (20 cycles a sample).
RESTART_SLOW_NS = 19 * CORE_NS
RESTART_SLOWER_NS = 20 * CORE_NS


def frame_restart(scenario, short, short_length):
    """The stream from the short sweep S on: S, the early frame, then sweep v with the troughs and the
    sweeps that their records need. Returns the stream's number of sweep v."""
    scenario.overlay[(short - 1, 0)] = RESTART_SAMPLES[0]
    scenario.overlay[(short, 0)] = RESTART_SAMPLES[1]
    scenario.partial(short_length)
    scenario.partial(1)
    first = short + 2
    for channel, trough in RESTART_TROUGHS:
        scenario.spike(Neuron(channel, WAVE_A, FOOT_A), first + trough - TROUGH_DELAY)
    scenario.sweeps(RESTART_SWEEPS)
    return first


def check_restart(scenario, outcome, expected, short, first):
    """Channel 0 starts sweep v from the word that sweep S wrote, every planned trough gives a sorted
    record, and a stale word of channel 0 changes at least two events."""
    name = scenario.name

    # the model's own sweep v, one below the stream's because the early frame starts none
    restart = outcome.chip.valid_from
    if restart != short + 1:
        raise RuntimeError(f"{name}: sweeps are valid from {restart}")

    # channel 0 reads in sweep v the word that sweep S wrote
    taken = scenario.samples[scenario.sample_index(short, 0)][4]
    read = scenario.rise(scenario.sample_index(first, 0))
    before = outcomes_until(scenario, read)[1].chip.words[0]
    after = outcomes_until(scenario, read + scenario.adc_ns)[1].chip
    sample = scenario.samples[scenario.sample_index(first, 0)][4]
    if before[0] != taken or after.words[0][1] != taken:
        raise RuntimeError(f"{name}: channel 0 holds x1 {before[0]} in sweep {restart}, sweep {short} took {taken}")
    if after.history[(0, restart)] != dm.filter_step(outcome.chip.regs, before, sample)[0]:
        raise RuntimeError(f"{name}: channel 0 of sweep {restart} does not follow from its word")

    # every planned trough is a sorted record on sites 0 to 3
    records = [(r["channel"], r["sweep"] - restart) for r in outcome.chip.records
               if r["channel"] <= 3 and r["sweep"] >= restart + 5 and r["fate"] == "sorted"]
    if sorted(records) != sorted(RESTART_TROUGHS):
        raise RuntimeError(f"{name}: records at (channel, sweep - v) {records}")
    stale = expected_from(run_model(scenario, faults=("stale_restart",)))
    changed = sum(1 for (mine, _), (other, _) in zip(expected, stale) if mine != other)
    if changed < 2:
        raise RuntimeError(f"{name}: a stale word of channel 0 changes {changed} events")
    scenario.notes.append(f"sweep v is {restart}, {changed} of {len(expected)} events differ when channel 0 "
                          "starts it from a stale word")


def build_frame_restart(name, adc_ns, short_length):
    pattern = {1: "three frames in a row", 2: "a frame, a plain sample and two frames"}[short_length]
    scenario = Scenario(name, f"{pattern}, then records on sites 0 to 3 from the fifth sweep after the "
                        f"restart, digitizer at {adc_ns:.2f} ns", int(3000 * max(1.0, adc_ns / RATED_NS)))
    scenario.adc_ns = adc_ns
    scenario.noise = (3, 0, dm.CHANNELS - 1, 0x1F2E3D4C)

    # At the default threshold of 6.0 the noise estimate of channel 0 climbs with the restart
    # transient past the troughs of spikes three sweeps apart, so THRESHOLD is 2.0 here.
    standard_setup(scenario, [(REFRACTORY, 1), (THRESHOLD, 8)])

    # clean sweeps, the short sweep S, the early frame and sweep v
    short = RESTART_SWEEP
    scenario.sweeps(short)
    first = frame_restart(scenario, short, short_length)
    scenario.start_stream()
    scenario.load_basis(BASIS)

    outcome = check_stable(scenario)
    if outcome.chip.check_deadlines():
        raise RuntimeError(f"{name}: records at risk of their deadline")
    expected = expected_from(outcome)
    check_restart(scenario, outcome, expected, short, first)
    finish_run(scenario, outcome, expected)
    scenario.read_eq(SWEEP, outcome.chip.sweep, 0xFFFF)
    scenario.op("fifo_check")
    scenario.t += 10
    return scenario, [expected]


BUILDERS = {
    "workload": lambda: build_workload("workload"),
    "idle": build_idle,
    "quarter_contiguous": lambda: build_workload("quarter_contiguous", [c < 96 for c in range(dm.CHANNELS)]),
    "quarter_interleaved": lambda: build_workload("quarter_interleaved",
                                                  [c % 4 == 0 for c in range(dm.CHANNELS)]),
    "overlap": build_overlap,
    "drift": build_drift,
    "supervisor": build_supervisor,
    "gaps": build_gaps,
    "registers": build_registers,
    "resets": build_resets,
    "bist": build_bist,
    "event_pause": build_event_pause,
    "sorter_idle_reset": build_sorter_idle_reset,
    "loss_counters": build_loss_counters,
    "stop_gaps": build_stop_gaps,
    "frame_runs": lambda: build_frame_runs("frame_runs", RATED_NS),
    "frame_runs_fast": lambda: build_frame_runs("frame_runs_fast", FAST_NS),
    "frame_restart": lambda: build_frame_restart("frame_restart", RATED_NS, 1),
    "frame_restart_fast": lambda: build_frame_restart("frame_restart_fast", FAST_NS, 2),
    "frame_restart_slow": lambda: build_frame_restart("frame_restart_slow", RESTART_SLOW_NS, 1),
    "frame_restart_slower": lambda: build_frame_restart("frame_restart_slower", RESTART_SLOWER_NS, 1),
}


def self_checks():
    """A few properties of the model that the cases rely on."""
    regs = dict(dm.REGISTER_DEFAULTS)
    for j in range(4):
        features, residue = dm.project(regs, BASIS, list(BASIS[j]))
        if max(range(4), key=lambda k: abs(features[k])) != j:
            raise RuntimeError(f"basis component {j} does not project onto itself")
    ys, word = filtered([0, 0] + WAVE_A + [0] * 20)
    troughs = [i for i in range(1, len(ys) - 1) if ys[i] < ys[i - 1] and ys[i] <= ys[i + 1]
               and -ys[i] > regs["THRESHOLD_MIN"]]
    if len(troughs) != 1:
        raise RuntimeError("the standard spike must give one trough above the floor")
    _, word = filtered(WAVE_CLEAN + [0] * 24)
    if word[:4] != (0, 0, 0, 0):
        raise RuntimeError("the clean spike must return the filter to rest")
    low, high = dm.supervisor_visit(regs, [([0, 0, 0, 0], 4, 210), ([0] * 4, 0, 0), ([0] * 4, 0, 0),
                                           ([0] * 4, 0, 0)])
    if low[1][0][0] != -210 or high[1][0][0] != 210 or low[1][1] != 2 or high[1][2] != 105:
        raise RuntimeError("split formula")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the files in place")
    parser.add_argument("--out", default=CASES)
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()
    self_checks()
    names = args.runs or list(BUILDERS)
    failed = []
    for name in names:
        scenario, expected = BUILDERS[name]()
        target = os.path.join(args.out, name)
        if args.check:
            import tempfile
            with tempfile.TemporaryDirectory() as folder:
                emit(scenario, expected, folder)
                for file in sorted(os.listdir(folder)):
                    mine = open(os.path.join(folder, file)).read()
                    path = os.path.join(target, file)
                    if not os.path.exists(path) or open(path).read() != mine:
                        failed.append(path)
                if os.path.isdir(target):
                    extra = set(os.listdir(target)) - set(os.listdir(folder))
                    failed += [os.path.join(target, file) for file in sorted(extra)]
        else:
            emit(scenario, expected, target)
        counts = "/".join(str(len(alternative)) for alternative in expected)
        print(f"{name}: {scenario.description}; {len(scenario.samples) / dm.CHANNELS:.1f} sweeps, {counts} events"
              + "".join(f"; {note}" for note in scenario.notes if "changes" not in note))
    if failed:
        print("differs: " + " ".join(failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
