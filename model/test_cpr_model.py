import cmath
import copy
import math
import random
import unittest
from dataclasses import replace

from model.cpr_model import (
    ARMED, COMPARE_STAGE, EVENT_COUNT_MAX, LANES, LAST_PILOT_WORD, LOCKED, SEARCH, SPAN_WORDS, STATUS_DELAY, SYMBOLS,
    TABLE, TEST, Model, Settings, cosine_sine, detect, is_pilot_word, pack_word, quarter_turn, rotate, sat8,
    slice_symbol, status_word, unpack_word)

# One more shift for each doubling of LANES, because the total error grows with the lane count
GAIN_SHIFT = (LANES - 1).bit_length()

# A word taken in cycle t changes the checker state at the edge that ends cycle t + DECIDED
DECIDED = COMPARE_STAGE - 3

CLEAN = Settings(kp_shift=3 + GAIN_SHIFT, ki_shift=4 + GAIN_SHIFT, init_freq=0, inv_scale=64, radius_sq=32,
                 pilot_spacing=8, lock_threshold=16, miss_limit=4)


def codebook(radius_sq):
    reach = math.isqrt(radius_sq)
    span = range(-reach, reach + 1)
    return [(a, b, c, d) for a in span for b in span for c in span for d in span
            if (a + b + c + d) % 2 == 0 and a * a + b * b + c * c + d * d <= radius_sq]


# steps maps a word index to the quarter turns that the carrier moves from that word on. The pilot
# words of blank spans carry payload.
def clean_workload(words, phase, freq, seed=1, steps=None, blank_spans=()):
    generator = random.Random(seed)
    points = codebook(CLEAN.radius_sq)
    outer = [p for p in points if sum(x * x for x in p) >= 8]
    pilots = [(generator.choice(outer), generator.choice(outer)) for _ in range(SPAN_WORDS)]
    traffic, sent = [], []
    quarters = 0
    for index in range(words):
        symbols = [generator.choice(points) for _ in range(SYMBOLS)]
        if is_pilot_word(index % SPAN_WORDS, CLEAN.pilot_spacing) and index // SPAN_WORDS not in blank_spans:
            symbols[0], symbols[1] = pilots[index % SPAN_WORDS]
        quarters += (steps or {}).get(index, 0)
        rotation = cmath.exp(2j * math.pi * (phase + 16384 * quarters + freq * index) / 65536)
        codes = []
        for point in symbols:
            x = complex(point[0], point[1]) * 16 * rotation
            y = complex(point[2], point[3]) * 16 * rotation
            codes.append(tuple(sat8(round(v)) for v in (x.real, x.imag, y.real, y.imag)))
        traffic.append(pack_word(codes))
        sent.append(symbols)
    return pilots, traffic, sent


def run_full_rate(settings, pilots, traffic, drain=8):
    model = Model(settings, pilots)
    outputs, statuses = [], []
    for word in traffic + [None] * drain:
        out_valid, out_word = model.step(word is not None, word or 0)
        if out_valid:
            outputs.append((model.cycle - 1, out_word))
        statuses.append(model.status())
    return model, outputs, statuses


class TableTest(unittest.TestCase):

    def test_entries(self):
        self.assertEqual(len(TABLE), 256)
        self.assertEqual(TABLE[0], 2)
        self.assertEqual(TABLE[255], 511)
        self.assertEqual(TABLE[127], 361)

    def test_quadrants(self):
        self.assertEqual(cosine_sine(0x0000), (511, 2))
        self.assertEqual(cosine_sine(0x0040), (511, 5))
        self.assertEqual(cosine_sine(0x4000), (-2, 511))
        self.assertEqual(cosine_sine(0x8000), (-511, -2))
        self.assertEqual(cosine_sine(0xC000), (2, -511))
        self.assertEqual(cosine_sine(0xFFFF), (511, -2))

    def test_range(self):
        for phase in range(0, 65536, 64):
            cosine, sine = cosine_sine(phase)
            self.assertLessEqual(max(abs(cosine), abs(sine)), 511)


class RotatorTest(unittest.TestCase):

    def test_rounding_half_up(self):
        self.assertEqual(rotate((1, 0, -1, 0), 256, 0), (1, 0, 0, 0))
        self.assertEqual(rotate((3, 0, -3, 0), 256, 0), (2, 0, -1, 0))

    def test_quarter_rotation(self):
        self.assertEqual(rotate((100, 20, -50, 7), 0, 512), (20, -100, 7, 50))

    def test_saturation(self):
        cosine, sine = TABLE[127], TABLE[128]
        self.assertEqual(rotate((127, 127, -128, -128), cosine, sine), (127, 0, -128, 1))


class SlicerTest(unittest.TestCase):

    def test_nearest(self):
        self.assertEqual(slice_symbol((16, -16, 32, 0), 64, 32), (1, -1, 2, 0))
        self.assertEqual(slice_symbol((4, -4, 0, 0), 64, 32), (0, 0, 0, 0))

    def test_parity_fix(self):
        self.assertEqual(slice_symbol((20, 0, 0, 0), 64, 32), (2, 0, 0, 0))
        self.assertEqual(slice_symbol((12, 0, 0, 0), 64, 32), (0, 0, 0, 0))
        self.assertEqual(slice_symbol((16, 6, -5, 0), 64, 32), (1, 1, 0, 0))

    def test_clip(self):
        self.assertEqual(slice_symbol((48, 48, 16, 16), 64, 8), (1, 1, 1, 1))
        self.assertEqual(slice_symbol((48, 48, 16, 16), 64, 20), (3, 3, 1, 1))

    def test_minus_128(self):
        self.assertEqual(slice_symbol((-128, -128, -128, -128), 64, 32), (-2, -2, -2, -2))
        self.assertEqual(slice_symbol((-128, -128, -128, 16), 64, 32), (-1, -2, -2, 1))
        self.assertEqual(slice_symbol((-128, 127, -128, 127), 32, 16), (-2, 2, -2, 2))

    def test_decisions_in_codebook(self):
        generator = random.Random(5)
        for radius_sq in (2, 8, 16, 32, 100, 1023):
            for _ in range(300):
                symbol = tuple(generator.randrange(-128, 128) for _ in range(4))
                decision = slice_symbol(symbol, generator.randrange(256), radius_sq)
                self.assertEqual(sum(decision) % 2, 0)
                self.assertLessEqual(sum(d * d for d in decision), radius_sq)
                self.assertLessEqual(max(map(abs, decision)), 31)


class DetectorTest(unittest.TestCase):

    def test_lane_error(self):
        self.assertEqual(detect((16, 16, 0, 0), (1, 0, 0, 0)), 16)
        self.assertEqual(detect((16, -16, 0, 0), (1, 0, 0, 0)), -16)
        self.assertEqual(detect((1, 2, 3, 4), (5, 6, 7, 8)), 2 * 5 - 1 * 6 + 4 * 7 - 3 * 8)

    def test_quarter_turn(self):
        self.assertEqual(quarter_turn((1, 2, 3, 4), 1), (-2, 1, -4, 3))
        self.assertEqual(quarter_turn((1, 2, 3, 4), 4), (1, 2, 3, 4))
        self.assertEqual(quarter_turn((-128, 5, 0, -128), 1), (-5, -128, 127, 0))
        self.assertEqual(quarter_turn((-128, -128, -128, 0), 2), (127, 127, 127, 0))
        self.assertEqual(quarter_turn((0, -128, -128, 7), 3), (-128, 0, 7, 127))


class SettingsTest(unittest.TestCase):

    def test_reset_values(self):
        self.assertEqual(Settings().registers(), (0x1006, 0, 0x00200040, 0x00041008))
        self.assertEqual(Settings.from_registers(0x1006, 0, 0x00200040, 0x00041008), Settings())

    def test_negative_frequency(self):
        settings = Settings(init_freq=-300)
        self.assertEqual(settings.registers()[1], 0xFFFED4)
        self.assertEqual(Settings.from_registers(*settings.registers()).init_freq, -300)

    def test_clip_max(self):
        self.assertEqual([Settings(radius_sq=r).clip_max for r in (3, 4, 8, 15, 16, 32, 1023)],
                         [0, 1, 1, 1, 2, 2, 15])


class ModelTest(unittest.TestCase):

    def test_latency(self):
        pilots, traffic, sent = clean_workload(3 * SPAN_WORDS, phase=300, freq=4)
        model, outputs, _ = run_full_rate(CLEAN, pilots, traffic)
        self.assertEqual(len(outputs), len(traffic) - 127)
        self.assertEqual([cycle for cycle, _ in outputs], [j + 135 for j in range(len(outputs))])

    def test_loop_and_search_lock(self):
        pilots, traffic, sent = clean_workload(4 * SPAN_WORDS, phase=500, freq=6)
        model, outputs, statuses = run_full_rate(CLEAN, pilots, traffic)
        lock = next(cycle for cycle, status in enumerate(statuses) if status["locked"])
        self.assertEqual(lock, SPAN_WORDS + LAST_PILOT_WORD + DECIDED)
        self.assertEqual(statuses[-1]["best_count"], 28)
        self.assertEqual(model.origin, 0)
        for index in range(SPAN_WORDS, len(outputs)):
            decided = [slice_symbol(symbol, 64, 32) for symbol in unpack_word(outputs[index][1])]
            self.assertEqual(decided, sent[index], f"word {index}")

    def test_quarter_turn_lock(self):
        pilots, traffic, sent = clean_workload(3 * SPAN_WORDS + 8, phase=16384 + 400, freq=-3)
        model, outputs, statuses = run_full_rate(CLEAN, pilots, traffic)
        self.assertEqual(statuses[-1]["pending_turn"], 3)
        for index in range(SPAN_WORDS - 28, SPAN_WORDS + 28):
            decided = [slice_symbol(symbol, 64, 32) for symbol in unpack_word(outputs[index][1])]
            turn = 1 if index < SPAN_WORDS else 0
            self.assertEqual(decided, [quarter_turn(p, turn) for p in sent[index]], f"word {index}")
        decided = [slice_symbol(symbol, 64, 32) for symbol in unpack_word(outputs[-1][1])]
        self.assertEqual(decided, sent[len(outputs) - 1])

    def test_loop_latency(self):
        symbols = [quarter_turn((64, 4, 16, 48), s) for s in range(SYMBOLS)]
        for symbol in symbols:
            rotated = rotate(symbol, *cosine_sine(0))
            self.assertEqual(detect(rotated, slice_symbol(rotated, 64, 32)), 16)

        # A shift of 2 makes the first step at least 64 for every LANES, so it moves the table index.
        word = pack_word(symbols)
        pilots = [((0, 0, 0, 0), (0, 0, 0, 0))] * SPAN_WORDS
        model = Model(Settings(kp_shift=2, ki_shift=8), pilots)
        phases, outputs = [], []
        for _ in range(180):
            out_valid, out_word = model.step(True, word)
            phases.append(model.phase)
            if out_valid:
                outputs.append(out_word)
        self.assertEqual(phases[:15], [0] * 15)
        self.assertEqual(phases[15], (16 * SYMBOLS) >> 2)
        self.assertEqual(phases[16], 2 * ((16 * SYMBOLS) >> 2))
        changed = next(index for index, out in enumerate(outputs) if out != outputs[0])
        self.assertEqual(changed, 18)

    def test_settings_event(self):
        pilots, traffic, _ = clean_workload(2 * SPAN_WORDS + 40, phase=300, freq=4)
        model = Model(CLEAN, pilots)
        later = Settings(kp_shift=6, ki_shift=7, pilot_spacing=4, lock_threshold=20)
        applied = None
        for cycle, word in enumerate(traffic):
            if cycle == 20:
                model.write_settings(later)
            before = model.active
            model.step(True, word)
            if applied is None and model.active is not before:
                applied = cycle
            if applied == cycle:
                self.assertIs(model.tile_settings, CLEAN)
            if applied is not None and cycle == applied + 1:
                self.assertIs(model.tile_settings, later)
        self.assertEqual(applied, SPAN_WORDS + 4)

    def test_phase_starts_after_first_take(self):
        model = Model(Settings(init_freq=5 << 8), [((0, 0, 0, 0), (0, 0, 0, 0))] * SPAN_WORDS)
        phases = []
        for valid in (False, False, False, True, False, False):
            model.step(valid, 0)
            phases.append(model.phase)
        self.assertEqual(phases, [0, 0, 0, 0, 5, 10])

    def test_search_after_failed_test(self):
        first, second = (2, 2, 0, 0), (0, 2, 2, 0)
        pilots = [(first, second)] + [((4, 0, 0, 0), (0, 4, 0, 0))] * (SPAN_WORDS - 1)
        word = pack_word([tuple(16 * x for x in first), tuple(16 * x for x in second)]
                         + [(16, 16, 0, 0)] * (SYMBOLS - 2))
        model = Model(CLEAN, pilots)
        states = []
        for _ in range(2 * SPAN_WORDS + 20):
            model.step(True, word)
            states.append(model.state)
        self.assertEqual(states[SPAN_WORDS + LAST_PILOT_WORD + DECIDED - 1], TEST)
        self.assertEqual(states[SPAN_WORDS + LAST_PILOT_WORD + DECIDED], SEARCH)
        self.assertEqual(model.origin, LAST_PILOT_WORD + 3)


# A pilot coordinate of -128 matches no decision.
NEVER = ((-128, -128, -128, -128), (-128, -128, -128, -128))


class PilotWriteTest(unittest.TestCase):

    # Every word holds entry 0's pilots, so that the search compares a match in every cycle.
    def test_entry_zero_written_in_search(self):
        first, second = (2, 2, 0, 0), (0, 2, 2, 0)
        word = pack_word([tuple(16 * x for x in first), tuple(16 * x for x in second)]
                         + [(16, 16, 0, 0)] * (SYMBOLS - 2))
        for landing in (30, 31, 57):
            model = Model(CLEAN, [NEVER] + [((4, 0, 0, 0), (0, 4, 0, 0))] * (SPAN_WORDS - 1))
            states = []
            for cycle in range(landing + 8):
                if cycle == landing:
                    model.write_pilot(0, (first, second))
                model.step(True, word)
                states.append(model.state)
            self.assertEqual(states[landing + 2], SEARCH, f"write at {landing}")
            self.assertEqual(states[landing + 3], ARMED, f"write at {landing}")
            self.assertEqual(model.origin, (landing + 3 - DECIDED) % SPAN_WORDS)

    def test_checker_read_wins(self):
        pilots, traffic, _ = clean_workload(3 * SPAN_WORDS, phase=300, freq=4)
        model = Model(CLEAN, pilots)
        cycle = 0
        while not (model.state == LOCKED and model.stage[7].valid
                   and (model.write_pointer - model.origin) % SPAN_WORDS == 8):
            model.step(True, traffic[cycle])
            cycle += 1
        new = ((2, 0, 0, 2), (0, -2, 2, 0))
        same_edge, edge_before = copy.deepcopy(model), copy.deepcopy(model)
        same_edge.write_pilot(8, new)
        same_edge.step(True, traffic[cycle])
        self.assertEqual(same_edge.tags[8].pilot, pilots[8])
        self.assertEqual(same_edge.pilots[8], new)

        # as a write at the edge before leaves the store
        edge_before.pilots[8] = new
        edge_before.step(True, traffic[cycle])
        self.assertEqual(edge_before.tags[8].pilot, new)

    # Entry 0 rewritten while locked is searched for after the loss, because entering SEARCH reads it.
    def test_entry_zero_written_while_locked(self):
        pilots, traffic, _ = clean_workload(7 * SPAN_WORDS, phase=300, freq=4, blank_spans=(2, 3, 4, 5))
        new = ((2, 0, 0, 2), (0, -2, 2, 0))
        model = Model(CLEAN, pilots)
        losses = []
        for cycle, word in enumerate(traffic):
            if cycle == 2 * SPAN_WORDS + 40:
                self.assertEqual(model.state, LOCKED)
                model.write_pilot(0, new)
            before = model.state
            model.step(True, word)
            if before == LOCKED and model.state == SEARCH:
                losses.append(cycle)
                self.assertEqual(model.entry_zero, new)
        self.assertEqual(losses, [5 * SPAN_WORDS + LAST_PILOT_WORD + DECIDED])


# Span decisions driven directly, with the counts of a span as the checker holds them at word 111
def reached(turn):
    return tuple(24 if t == turn else 2 for t in range(4))


def missed(turn):
    return tuple(6 if t == turn else 1 for t in range(4))


def checker(state, pending_turn=0, settings=CLEAN):
    model = Model(settings, [((0, 0, 0, 0), (0, 0, 0, 0))] * SPAN_WORDS)
    model.state, model.pending_turn = state, pending_turn
    return model


# The decision is also shifted into the STATUS register, as step() does at its edge.
def decide(model, counts):
    model.state, model.best_count, model.pending_turn, model.misses, slip, loss = model.span_decision(
        counts, model.active)
    model.slips = min(model.slips + slip, EVENT_COUNT_MAX)
    model.lock_losses = min(model.lock_losses + loss, EVENT_COUNT_MAX)
    model.shift_status(status_word(model.status()) & 0xFFFF, slip, loss)
    return model.status()


# Edges without a decision, which bring the last ones into the STATUS register
def idle(model, edges=STATUS_DELAY):
    for _ in range(edges):
        model.shift_status(status_word(model.status()) & 0xFFFF, False, False)


# A read that samples at the next edge, which takes no decision
def read(model):
    value = model.read_status()
    idle(model, 1)
    return value


def counts_of(value):
    return (value >> 16) & 0xFF, value >> 24


def run_with_reads(settings, pilots, traffic, reads, drain=8):
    """Full-rate run with a STATUS read that samples at the edge ending each cycle in reads."""
    model = Model(settings, pilots)
    outputs, shown, values = [], [], {}
    for cycle, word in enumerate(traffic + [None] * drain):
        if cycle in reads:
            values[cycle] = model.read_status()
        out_valid, out_word = model.step(word is not None, word or 0)
        if out_valid:
            outputs.append((cycle, out_word))
        shown.append(model.status_register())
    return outputs, shown, values


class CountTest(unittest.TestCase):

    def test_slip(self):
        model = checker(LOCKED, pending_turn=0)
        status = decide(model, reached(1))
        self.assertEqual((status["pending_turn"], status["slips"], status["lock_losses"]), (1, 1, 0))
        status = decide(model, reached(3))
        self.assertEqual((status["pending_turn"], status["slips"]), (3, 2))

    def test_same_turn_is_no_slip(self):
        model = checker(LOCKED, pending_turn=2)
        for _ in range(3):
            status = decide(model, reached(2))
        self.assertEqual((status["locked"], status["slips"]), (True, 0))

    def test_lock_from_test_is_no_slip(self):
        model = checker(TEST, pending_turn=0)
        status = decide(model, reached(3))
        self.assertEqual((status["locked"], status["pending_turn"], status["slips"]), (True, 3, 0))

    def test_miss_is_no_slip(self):
        model = checker(LOCKED, pending_turn=0)
        status = decide(model, missed(1))
        self.assertEqual((status["locked"], status["pending_turn"], status["slips"]), (True, 0, 0))
        self.assertEqual(model.misses, 1)

    def test_loss_at_miss_limit(self):
        model = checker(LOCKED, settings=replace(CLEAN, miss_limit=3))
        decide(model, missed(0))
        decide(model, missed(0))
        decide(model, reached(0))
        decide(model, missed(0))
        status = decide(model, missed(0))
        self.assertEqual((status["locked"], status["lock_losses"]), (True, 0))
        status = decide(model, missed(0))
        self.assertEqual((status["state"], status["lock_losses"], status["slips"]), ("SEARCH", 1, 0))

    def test_no_loss_without_miss_limit(self):
        model = checker(LOCKED, settings=replace(CLEAN, miss_limit=0))
        for _ in range(20):
            status = decide(model, missed(0))
        self.assertEqual((status["locked"], status["lock_losses"], model.misses), (True, 0, 15))

    def test_failed_test_is_no_loss(self):
        model = checker(TEST)
        status = decide(model, missed(0))
        self.assertEqual((status["state"], status["lock_losses"]), ("SEARCH", 0))

    # After a loss the pending turn holds, and the next lock decides another without a slip.
    def test_relock_after_loss_is_no_slip(self):
        model = checker(LOCKED, pending_turn=1, settings=replace(CLEAN, miss_limit=2))
        decide(model, missed(1))
        status = decide(model, missed(1))
        self.assertEqual((status["state"], status["pending_turn"], status["lock_losses"]), ("SEARCH", 1, 1))
        model.state = TEST
        status = decide(model, reached(2))
        self.assertEqual((status["locked"], status["pending_turn"], status["slips"]), (True, 2, 0))
        status = decide(model, reached(3))
        self.assertEqual((status["slips"], status["lock_losses"]), (1, 1))

    def test_saturation(self):
        model = checker(LOCKED, settings=replace(CLEAN, miss_limit=1))
        for count in range(1, EVENT_COUNT_MAX + 45):
            status = decide(model, reached(count % 4))
            self.assertEqual(status["slips"], min(count, EVENT_COUNT_MAX))
        for count in range(1, EVENT_COUNT_MAX + 45):
            model.state = TEST
            decide(model, reached(0))
            status = decide(model, missed(0))
            self.assertEqual(status["lock_losses"], min(count, EVENT_COUNT_MAX))
        self.assertEqual(status["slips"], EVENT_COUNT_MAX)
        self.assertEqual(status_word(status), 0xFFFF0000 | status["best_count"] << 8)

    # A clear takes LOCKED to SEARCH without a loss and sets both counts to 0.
    def test_clear(self):
        model = checker(LOCKED, settings=replace(CLEAN, miss_limit=1))
        decide(model, reached(1))
        decide(model, missed(1))
        model.state = LOCKED
        self.assertEqual((model.slips, model.lock_losses), (1, 1))
        model.clear()
        status = model.status()
        self.assertEqual((status["state"], status["slips"], status["lock_losses"]), ("SEARCH", 0, 0))
        self.assertEqual(status_word(status), 0)

    def test_status_word(self):
        status = {"locked": True, "pending_turn": 2, "best_count": 28, "slips": 3, "lock_losses": 255}
        self.assertEqual(status_word(status), 0xFF031C05)

    # The lock is taken at turn 3, which differs from the cleared pending turn, and the carrier steps
    # by a quarter turn in span 2 after word 111, so the decision of span 3 slips to turn 2.
    def test_slip_in_stream(self):
        step = 2 * SPAN_WORDS + 116
        pilots, traffic, _ = clean_workload(4 * SPAN_WORDS, phase=16384 + 400, freq=-3, steps={step: 1})
        _, _, statuses = run_full_rate(CLEAN, pilots, traffic)
        lock = SPAN_WORDS + LAST_PILOT_WORD + DECIDED
        slip = 3 * SPAN_WORDS + LAST_PILOT_WORD + DECIDED
        self.assertEqual([s["locked"] for s in statuses[lock - 1:lock + 1]], [False, True])
        self.assertEqual(statuses[lock]["pending_turn"], 3)
        self.assertEqual({s["slips"] for s in statuses[:slip]}, {0})
        self.assertEqual({s["slips"] for s in statuses[slip:]}, {1})
        self.assertEqual(statuses[slip]["pending_turn"], 2)
        self.assertEqual({s["lock_losses"] for s in statuses}, {0})

    def test_loss_in_stream(self):
        settings = replace(CLEAN, miss_limit=2)
        pilots, traffic, _ = clean_workload(4 * SPAN_WORDS + 16, phase=500, freq=6, blank_spans=(2, 3))
        model, _, statuses = run_full_rate(settings, pilots, traffic)
        loss = 3 * SPAN_WORDS + LAST_PILOT_WORD + DECIDED
        self.assertEqual(statuses[loss - 1]["state"], "LOCKED")
        self.assertEqual(statuses[loss - 1]["lock_losses"], 0)
        self.assertEqual(statuses[loss]["state"], "SEARCH")
        self.assertEqual({s["lock_losses"] for s in statuses[loss:]}, {1})
        self.assertEqual({s["slips"] for s in statuses}, {0})


class ReadTest(unittest.TestCase):

    def test_status_register_follows_the_checker(self):
        model = checker(LOCKED, pending_turn=0, settings=replace(CLEAN, miss_limit=1))
        decide(model, reached(2))
        self.assertEqual(model.status_register(), 0)
        idle(model, STATUS_DELAY - 1)
        self.assertEqual(model.status_register(), 0)
        idle(model, 1)
        self.assertEqual(model.status_register(), status_word(model.status()))

    def test_read_clears_both_counts(self):
        model = checker(LOCKED, pending_turn=0, settings=replace(CLEAN, miss_limit=1))
        decide(model, reached(2))
        decide(model, missed(2))
        idle(model)
        value = read(model)
        self.assertEqual(value, status_word(model.status()))
        self.assertEqual(counts_of(value), (1, 1))
        self.assertEqual(model.status_register(), value & 0xFFFF)
        self.assertEqual(counts_of(read(model)), (0, 0))
        self.assertEqual((model.state, model.pending_turn, model.slips, model.lock_losses), (SEARCH, 2, 1, 1))

    # A decision that reaches STATUS at the sampling edge counts from 0, so its event goes to the next
    # read. One edge later the read sees it.
    def test_decision_at_the_sampling_edge(self):
        for late in (0, 1):
            model = checker(LOCKED, pending_turn=0)
            decide(model, reached(1))
            idle(model)
            decide(model, reached(3))
            idle(model, STATUS_DELAY - 1 + late)
            first = read(model)
            self.assertEqual(((first >> 1) & 3, counts_of(first)), ((3, (2, 0)) if late else (1, (1, 0))))
            self.assertEqual(counts_of(read(model)), (0, 0) if late else (1, 0))

    def test_saturation_between_reads(self):
        model = checker(LOCKED, settings=replace(CLEAN, miss_limit=1))
        for _ in range(EVENT_COUNT_MAX + 30):
            decide(model, reached((model.pending_turn + 1) % 4))
        idle(model)
        self.assertEqual(counts_of(read(model)), (EVENT_COUNT_MAX, 0))
        decide(model, reached((model.pending_turn + 1) % 4))
        idle(model)
        self.assertEqual(counts_of(read(model)), (1, 0))
        for _ in range(EVENT_COUNT_MAX + 30):
            model.state = TEST
            decide(model, reached(1))
            decide(model, missed(1))
        idle(model)
        self.assertEqual(counts_of(read(model)), (0, EVENT_COUNT_MAX))
        model.state = LOCKED
        decide(model, missed(1))
        idle(model)
        self.assertEqual(counts_of(read(model)), (0, 1))

    def test_clear_leaves_nothing_to_read(self):
        model = checker(LOCKED, settings=replace(CLEAN, miss_limit=1))
        decide(model, reached(1))
        model.read_status()
        model.clear()
        self.assertFalse(model.read_due)
        self.assertEqual(model.status_register(), 0)
        idle(model)
        self.assertEqual(model.status_register(), 0)

    # Reads that sample from 3 edges before the edge at which the slip reaches STATUS to 3 after it.
    # A read at that edge returns every field from before it, and the slip goes to the last read.
    def test_reads_around_a_slip(self):
        step = 2 * SPAN_WORDS + 116
        pilots, traffic, _ = clean_workload(4 * SPAN_WORDS, phase=16384 + 400, freq=-3, steps={step: 1})
        base_outputs, shown, _ = run_with_reads(CLEAN, pilots, traffic, set())
        _, _, statuses = run_full_rate(CLEAN, pilots, traffic)
        slip = 3 * SPAN_WORDS + LAST_PILOT_WORD + DECIDED + STATUS_DELAY
        self.assertEqual(counts_of(shown[slip - 1]), (0, 0))
        self.assertEqual(shown[slip], status_word(statuses[slip - STATUS_DELAY]))
        last = len(traffic) + 4
        for offset in range(-3, 4):
            sample = slip + offset
            outputs, _, values = run_with_reads(CLEAN, pilots, traffic, {sample, last})
            self.assertEqual(outputs, base_outputs)
            before = offset <= 0
            self.assertEqual(values[sample] & 0xFFFF, shown[slip - 1 if before else slip] & 0xFFFF, f"offset {offset}")
            self.assertEqual(counts_of(values[sample]), (0, 0) if before else (1, 0), f"offset {offset}")
            self.assertEqual(counts_of(values[last]), (1, 0) if before else (0, 0), f"offset {offset}")

    # Reads every few cycles through slips and lock losses: what they return adds up to the events
    # of a run without reads, and the words do not change.
    def test_reads_add_up(self):
        settings = replace(CLEAN, miss_limit=1)
        steps = {SPAN_WORDS + 116: 1, 2 * SPAN_WORDS + 116: 2, 5 * SPAN_WORDS + 116: 1, 6 * SPAN_WORDS + 116: 3}
        pilots, traffic, _ = clean_workload(8 * SPAN_WORDS + 16, phase=500, freq=6, steps=steps,
                                            blank_spans=(3,))
        base_outputs, shown, _ = run_with_reads(settings, pilots, traffic, set())
        self.assertEqual(counts_of(shown[-1]), (3, 1))
        for spacing in (1, 2, 7, 40, 129):
            reads = set(range(3, len(traffic) + 8, spacing)) | {len(traffic) + 7}
            outputs, _, values = run_with_reads(settings, pilots, traffic, reads)
            self.assertEqual(outputs, base_outputs)
            total = tuple(sum(counts_of(value)[k] for value in values.values()) for k in range(2))
            self.assertEqual(total, (3, 1), f"reads every {spacing} cycles")
