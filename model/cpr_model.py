import copy
import math
import os
import re
from dataclasses import dataclass
from pathlib import Path


# SIZES
# LANES follows the RTL package, so that the model and the design cannot differ in size. CPR_PACKAGE
# names another copy of the package, such as one built with another LANES.
PACKAGE = Path(os.environ.get("CPR_PACKAGE") or Path(__file__).resolve().parent.parent / "rtl" / "cpr_pkg.sv")
LANES = int(re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", PACKAGE.read_text())[1])
TILES = 16
SYMBOLS = TILES * LANES
WORD_BITS = SYMBOLS * 32
SPAN_WORDS = 128
LAST_PILOT_WORD = 111
SETTINGS_DELAY = 96                 # cycles from a settings event to its first possible boundary
ENTRY_READ_CYCLES = 2               # entry 0 is held two cycles after entering SEARCH
ENTRY_ZERO_EDGES = 3                # from a store write of entry 0 to the first compare with the new entry
COMPARE_STAGE = 13                  # tile 0's decisions pass one register after stage 12 to the checker

SEARCH, ARMED, TEST, LOCKED = range(4)
STATE_NAMES = ("SEARCH", "ARMED", "TEST", "LOCKED")
MISS_COUNT_MAX = 15
EVENT_COUNT_MAX = 255               # slips and lock losses in STATUS saturate here
STATUS_DELAY = 2                    # edges from a span decision here to the design's STATUS register


# ARITHMETIC
def sat8(value):
    return max(-128, min(127, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# SINE AND COSINE TABLE
TABLE = tuple(min(511, round(512 * math.sin(2 * math.pi * (i + 0.5) / 1024)))
              for i in range(256))


def table_lookup(phase):
    k = (phase >> 6) & 0x3FF
    i = k & 0xFF
    return TABLE[i], TABLE[255 - i], k >> 8


def quadrant_signs(low, high, quadrant):
    if quadrant == 0:
        return high, low
    if quadrant == 1:
        return -low, high
    if quadrant == 2:
        return -high, -low
    return low, -high


def cosine_sine(phase):
    return quadrant_signs(*table_lookup(phase))


# ROTATOR
def rotator_products(symbol, cosine, sine):
    xi, xq, yi, yq = symbol
    return (xi * cosine, xq * sine, xq * cosine, xi * sine,
            yi * cosine, yq * sine, yq * cosine, yi * sine)


def rotator_round(products):
    xic, xqs, xqc, xis, yic, yqs, yqc, yis = products
    return (sat8((xic + xqs + 256) >> 9),
            sat8((xqc - xis + 256) >> 9),
            sat8((yic + yqs + 256) >> 9),
            sat8((yqc - yis + 256) >> 9))


def rotate(symbol, cosine, sine):
    return rotator_round(rotator_products(symbol, cosine, sine))


# SLICER
def clip_max_of(radius_sq):
    return math.isqrt(radius_sq // 4)


def slicer_scale(symbol, inv_scale):
    return tuple(x * inv_scale for x in symbol)


def slicer_nearest(scaled):
    nearest = tuple((y + 512) >> 10 for y in scaled)
    residual = tuple(y - 1024 * n for y, n in zip(scaled, nearest))
    worst = 0
    for index in range(1, 4):
        if abs(residual[index]) > abs(residual[worst]):
            worst = index
    odd = sum(nearest) & 1
    return nearest, residual, worst, odd


def slicer_parity(nearest, residual, worst, odd):
    point = list(nearest)
    if odd:
        point[worst] += 1 if residual[worst] >= 0 else -1
    return tuple(point)


def slicer_clip(point, radius_sq, clip_max):
    over = sum(n * n for n in point) > radius_sq
    clipped = [clamp(n, -clip_max, clip_max) for n in point]
    if sum(clipped) & 1:
        for index in range(4):
            if abs(clipped[index]) == clip_max:
                clipped[index] += -1 if clipped[index] > 0 else 1
                break
    return tuple(clipped), over


def slice_symbol(symbol, inv_scale, radius_sq, clip_max=None):
    if clip_max is None:
        clip_max = clip_max_of(radius_sq)
    point = slicer_parity(*slicer_nearest(slicer_scale(symbol, inv_scale)))
    clipped, over = slicer_clip(point, radius_sq, clip_max)
    return clipped if over else point


# DETECTOR
def detector_products(symbol, decision):
    xi, xq, yi, yq = symbol
    dxi, dxq, dyi, dyq = decision
    return xq * dxi, xi * dxq, yq * dyi, yi * dyq


def lane_error(products):
    return products[0] - products[1] + products[2] - products[3]


def detect(symbol, decision):
    return lane_error(detector_products(symbol, decision))


# QUARTER TURNS
def quarter_turn(symbol, turn):
    xi, xq, yi, yq = symbol
    turn &= 3
    if turn == 1:
        return sat8(-xq), xi, sat8(-yq), yi
    if turn == 2:
        return sat8(-xi), sat8(-xq), sat8(-yi), sat8(-yq)
    if turn == 3:
        return xq, sat8(-xi), yq, sat8(-yi)
    return xi, xq, yi, yq


def turn_matches(decision, pilot):
    return [quarter_turn(decision, turn) == pilot for turn in range(4)]


# WORDS
def unpack_symbol(value):
    return tuple(to_signed(value >> shift, 8) for shift in (24, 16, 8, 0))


def pack_symbol(symbol):
    value = 0
    for coordinate in symbol:
        value = (value << 8) | (coordinate & 0xFF)
    return value


def unpack_word(word):
    return [unpack_symbol(word >> (32 * s)) for s in range(SYMBOLS)]


def pack_word(symbols):
    word = 0
    for s, symbol in enumerate(symbols):
        word |= pack_symbol(symbol) << (32 * s)
    return word


# SETTINGS
@dataclass(frozen=True)
class Settings:
    kp_shift: int = 6
    ki_shift: int = 16
    init_freq: int = 0
    inv_scale: int = 64
    radius_sq: int = 32
    pilot_spacing: int = 8
    lock_threshold: int = 16
    miss_limit: int = 4

    @property
    def clip_max(self):
        return clip_max_of(self.radius_sq)

    def registers(self):
        return ((self.ki_shift & 0x1F) << 8 | (self.kp_shift & 0x1F),
                self.init_freq & 0xFFFFFF,
                (self.radius_sq & 0x3FF) << 16 | (self.inv_scale & 0xFF),
                ((self.miss_limit & 0xF) << 16 | (self.lock_threshold & 0xFF) << 8
                 | (self.pilot_spacing & 0x7F)))

    @classmethod
    def from_registers(cls, loop_gain, loop_freq, slicer, checker):
        return cls(kp_shift=loop_gain & 0x1F,
                   ki_shift=(loop_gain >> 8) & 0x1F,
                   init_freq=to_signed(loop_freq, 24),
                   inv_scale=slicer & 0xFF,
                   radius_sq=(slicer >> 16) & 0x3FF,
                   pilot_spacing=checker & 0x7F,
                   lock_threshold=(checker >> 8) & 0xFF,
                   miss_limit=(checker >> 16) & 0xF)


def is_pilot_word(span_word, spacing):
    if span_word > LAST_PILOT_WORD:
        return False
    return spacing <= 1 or span_word % spacing == 0


def pilot_words(pilots):
    words = []
    for first, second in pilots:
        words.append(pack_symbol(first))
        words.append(pack_symbol(second))
    return words


# MODEL
@dataclass
class Stage:
    valid: bool = False
    data: object = None


@dataclass(frozen=True)
class Tag:
    address: int
    span_word: int
    counted: bool
    pilot: tuple


PIPELINE = ("S", 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17)


def decide(data):
    rotated, points, clips = data
    decisions = [clipped if over else point for point, (clipped, over) in zip(points, clips)]
    return [detector_products(x, d) for x, d in zip(rotated, decisions)], decisions


def best_turn(counts):
    return max(range(4), key=lambda turn: (counts[turn], -turn))


def status_word(status):
    return (status["lock_losses"] << 24 | status["slips"] << 16 | status["best_count"] << 8
            | status["pending_turn"] << 1 | int(status["locked"]))


class Model:
    """Every clk-domain register of the block, starting from a clear.

    step() is one cycle. It returns out_valid and out_data as seen during that
    cycle, then applies the rising edge that ends it.
    """

    def __init__(self, settings, pilots):
        self.pilots = [tuple(tuple(symbol) for symbol in entry) for entry in pilots]
        self.cycle = 0
        self.port_open = True

        # pilot-store writes of this cycle's edge, and the edges at which writes to entry 0 reach the search
        self.store_writes = []
        self.entry_zero_due = []

        # settings
        self.active = settings
        self.shadow = None
        self.shadow_edge = 0
        self.clear()

    def clear(self):
        """Registers as a clear leaves them. Every segment starts from one, and a disable, a core reset
        and the disable that an APB reset's defaults cause each apply one. Settings and the port stay."""
        self.tile_settings = self.active

        # loop, registers 1 to 4 and 18
        self.phase = 0
        self.started = False
        self.lookup = table_lookup(0)
        self.trig = cosine_sine(0)
        self.broadcast = cosine_sine(0)
        self.proportional = 0
        self.proportional_valid = False
        self.integrator = to_signed(self.active.init_freq, 24)

        # data pipeline, S and 5 to 17, with the checker's tags beside 8 to COMPARE_STAGE
        self.stage = {key: Stage() for key in PIPELINE}
        self.tags = {key: None for key in range(8, COMPARE_STAGE + 1)}
        self.pilot_decisions = Stage()

        # span buffer and output path
        self.memory = [None] * SPAN_WORDS
        self.write_pointer = 0
        self.filled = False
        self.read_latch = Stage()
        self.read_register = Stage()
        self.correction = Stage()
        self.output = Stage()
        self.applied_turn = 0

        # checker
        self.state = SEARCH
        self.origin = 0
        self.entry_wait = 0
        self.entry_zero = self.pilots[0]
        self.counts = (0, 0, 0, 0)
        self.best_count = 0
        self.pending_turn = 0
        self.misses = 0
        self.slips = 0
        self.lock_losses = 0

        # STATUS register, the fields and the counts since the last read as one word
        self.shown = 0
        self.effects = [(0, False, False)] * STATUS_DELAY
        self.read_due = False

    def write_settings(self, settings):
        """Settings event in the current cycle."""
        self.shadow = settings
        self.shadow_edge = self.cycle + SETTINGS_DELAY

    def write_pilot(self, entry, pilot):
        """Pilot-store write that lands at the edge ending the current cycle.

        A checker read of the store at that edge returns the old entry, because the checker's reads
        win and the write goes to the next free edge. After a write to entry 0 the search compares
        with the new entry from the third edge on, and with the held one before.
        """
        self.store_writes.append((entry, tuple(tuple(symbol) for symbol in pilot)))

    def snapshot(self):
        """Every register and the buffer, for comparing the state at two cycles."""
        state = dict(vars(self))
        del state["cycle"]
        state["shadow_edge"] = self.shadow_edge - self.cycle if self.shadow is not None else None
        return copy.deepcopy(state)

    def status(self):
        # The checker's registers as the model keeps them, the counts since the clear. The design
        # decides two edges later and shows the decision then (status_register).
        return {"locked": self.state == LOCKED,
                "pending_turn": self.pending_turn,
                "best_count": self.best_count,
                "slips": self.slips,
                "lock_losses": self.lock_losses,
                "state": STATE_NAMES[self.state]}

    def status_register(self):
        """STATUS as a read samples it during this cycle.

        The design takes a span decision STATUS_DELAY edges after the model does. Its counts take it
        one edge after its other fields, and a read that would sample in between is held until they
        have, so here all fields change at once.
        """
        return self.shown

    def read_status(self):
        """STATUS read that samples at the edge ending this cycle and clears both counts there.

        A decision that reaches STATUS at the same edge counts from 0, so it goes to the next read. In
        the design it reaches the counts one edge later, and no read samples there.
        """
        self.read_due = True
        return self.shown

    def shift_status(self, fields, slip, loss):
        """STATUS register at the edge ending this cycle, which takes a decision STATUS_DELAY edges old."""
        self.effects.append((fields, slip, loss))
        fields, slip, loss = self.effects.pop(0)
        slips = 0 if self.read_due else (self.shown >> 16) & 0xFF
        lock_losses = 0 if self.read_due else self.shown >> 24
        self.shown = (min(lock_losses + loss, EVENT_COUNT_MAX) << 24 | min(slips + slip, EVENT_COUNT_MAX) << 16
                      | fields)
        self.read_due = False

    def span_decision(self, counts, settings):
        """Checker registers after the decision at word 111 of a counted span, in TEST or LOCKED.

        Returns state, best count, pending turn, miss count, and whether the decision is a slip and
        whether it is a lock loss.
        """
        state, pending_turn, misses = self.state, self.pending_turn, self.misses
        slip, loss = False, False
        turn = best_turn(counts)
        best_count = counts[turn]
        if best_count >= settings.lock_threshold:
            slip = state == LOCKED and turn != pending_turn
            state, pending_turn, misses = LOCKED, turn, 0
        elif state == TEST:
            state = SEARCH
        else:
            misses = min(misses + 1, MISS_COUNT_MAX)
            if settings.miss_limit and misses >= settings.miss_limit:
                state = SEARCH
                loss = True
        return state, best_count, pending_turn, misses, slip, loss

    def step(self, in_valid, in_word):
        now = self.stage
        tile = self.tile_settings
        active = self.active
        out_valid = self.output.valid
        out_word = pack_word(self.output.data) if out_valid else 0

        # DATA PIPELINE
        take = bool(in_valid) and self.port_open
        stage = {"S": Stage(take, unpack_word(in_word) if take else now["S"].data)}
        broadcast = self.broadcast

        def load(key, make):
            source = now[PIPELINE[PIPELINE.index(key) - 1]]
            stage[key] = Stage(source.valid, make(source.data) if source.valid else now[key].data)

        load(5, lambda word: (word, broadcast))
        load(6, lambda data: [rotator_products(symbol, *data[1]) for symbol in data[0]])
        load(7, lambda products: [rotator_round(p) for p in products])
        load(8, lambda rotated: (rotated, [slicer_scale(x, tile.inv_scale) for x in rotated]))
        load(9, lambda data: (data[0], [slicer_nearest(y) for y in data[1]]))
        load(10, lambda data: (data[0], [slicer_parity(*n) for n in data[1]]))
        load(11, lambda data: (data[0], data[1],
                               [slicer_clip(p, tile.radius_sq, tile.clip_max) for p in data[1]]))
        load(12, decide)
        load(13, lambda data: [lane_error(p) for p in data[0]])
        load(14, lambda lanes: [sum(lanes[t * LANES:(t + 1) * LANES]) for t in range(TILES)])
        load(15, lambda tiles: [tiles[2 * c] + tiles[2 * c + 1] for c in range(TILES // 2)])
        load(16, lambda columns: (sum(columns[:4]), sum(columns[4:])))
        load(17, lambda halves: halves[0] + halves[1])

        # LOOP FILTER
        proportional, proportional_valid, integrator = self.proportional, False, self.integrator
        if now[17].valid:
            error = now[17].data
            proportional = to_signed(error >> active.kp_shift, 16)
            proportional_valid = True
            integrator = clamp(integrator + (error >> active.ki_shift), -(1 << 23), (1 << 23) - 1)

        # PHASE ACCUMULATOR
        phase = self.phase
        if self.started:
            phase += self.integrator >> 8
            if self.proportional_valid:
                phase += self.proportional
            phase &= 0xFFFF

        # SPAN BUFFER
        written = now[7]
        boundary = written.valid and self.write_pointer == self.origin
        read_latch = Stage(False, self.read_latch.data)
        write_pointer, filled, tag = self.write_pointer, self.filled, None
        if written.valid:
            address = self.write_pointer
            read_address = (address + 1) % SPAN_WORDS
            read_latch = Stage(self.filled, (self.memory[read_address], read_address == self.origin))

            # The memory is written before the edge is committed. This is safe because the
            # read address is always the one after the write address.
            self.memory[address] = written.data
            write_pointer = read_address
            filled = self.filled or address == SPAN_WORDS - 2

            # tag fixed at the write
            span_word = (address - self.origin) % SPAN_WORDS
            counted = self.state in (TEST, LOCKED) or (self.state == ARMED and boundary)
            pilot = None
            if counted and is_pilot_word(span_word, active.pilot_spacing):
                pilot = self.pilots[span_word]
            tag = Tag(address, span_word, counted, pilot)

        # OUTPUT PATH
        read_register = Stage(self.read_latch.valid,
                              self.read_latch.data if self.read_latch.valid else self.read_register.data)
        correction = Stage(False, self.correction.data)
        applied_turn = self.applied_turn
        if self.read_register.valid:
            word, at_origin = self.read_register.data
            turn = self.pending_turn if at_origin else self.applied_turn
            correction = Stage(True, [quarter_turn(symbol, turn) for symbol in word])
            applied_turn = turn
        output = Stage(self.correction.valid,
                       self.correction.data if self.correction.valid else self.output.data)

        # CHECKER
        state, origin, counts = self.state, self.origin, self.counts
        best_count, pending_turn, misses = self.best_count, self.pending_turn, self.misses
        slips, lock_losses = self.slips, self.lock_losses
        slip, loss = False, False
        if self.state == ARMED and boundary:
            state = TEST

        while self.entry_zero_due and self.entry_zero_due[0] <= self.cycle:
            self.entry_zero = self.pilots[0]
            self.entry_zero_due.pop(0)
        decided, compared = self.pilot_decisions, self.tags[COMPARE_STAGE]
        if decided.valid:
            first, second = decided.data
        if decided.valid and self.state == SEARCH and self.entry_wait == 0:
            entry = self.entry_zero
            both = zip(turn_matches(first, entry[0]), turn_matches(second, entry[1]))
            if any(a and b for a, b in both):
                origin = compared.address
                state = ARMED
        elif decided.valid and self.state in (TEST, LOCKED) and compared.counted:
            if compared.pilot is not None:
                counts = tuple(count + a + b for count, a, b in
                               zip(counts, turn_matches(first, compared.pilot[0]),
                                   turn_matches(second, compared.pilot[1])))
            if compared.span_word == LAST_PILOT_WORD:
                state, best_count, pending_turn, misses, slip, loss = self.span_decision(counts, active)
                slips = min(slips + slip, EVENT_COUNT_MAX)
                lock_losses = min(lock_losses + loss, EVENT_COUNT_MAX)
                counts = (0, 0, 0, 0)

        # PILOT STORE
        for entry, pilot in self.store_writes:
            self.pilots[entry] = pilot
            if entry == 0:
                self.entry_zero_due.append(self.cycle + ENTRY_ZERO_EDGES)
        self.store_writes = []

        entry_wait = max(self.entry_wait - 1, 0)
        if state == SEARCH and self.state != SEARCH:
            entry_wait = ENTRY_READ_CYCLES
            self.entry_zero = self.pilots[0]

        # SETTINGS
        next_active = active
        if boundary and self.shadow is not None and self.cycle >= self.shadow_edge:
            next_active = self.shadow
            self.shadow = None

        # RISING EDGE
        self.tags = {8: tag if written.valid else self.tags[8],
                     **{key: self.tags[key - 1] if now[key - 1].valid else self.tags[key]
                        for key in range(9, COMPARE_STAGE + 1)}}
        self.pilot_decisions = Stage(now[12].valid, tuple(now[12].data[1][:2]) if now[12].valid
                                     else self.pilot_decisions.data)
        self.stage = stage
        self.lookup, self.trig, self.broadcast = table_lookup(self.phase), quadrant_signs(*self.lookup), self.trig
        self.phase, self.started = phase, self.started or take
        self.proportional, self.proportional_valid, self.integrator = proportional, proportional_valid, integrator
        self.write_pointer, self.filled, self.read_latch = write_pointer, filled, read_latch
        self.read_register, self.correction, self.output = read_register, correction, output
        self.applied_turn = applied_turn
        self.state, self.origin, self.entry_wait, self.counts = state, origin, entry_wait, counts
        self.best_count, self.pending_turn, self.misses = best_count, pending_turn, misses
        self.slips, self.lock_losses = slips, lock_losses
        self.shift_status(best_count << 8 | pending_turn << 1 | int(state == LOCKED), slip, loss)
        self.tile_settings, self.active = active, next_active
        self.cycle += 1
        return out_valid, out_word

