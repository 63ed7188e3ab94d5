# ==============================================================================
# ventoux_model.py
# Bit-exact reference model of ventoux-mac
# ==============================================================================

import heapq
import re
from dataclasses import dataclass, field

# ==============================================================================
# Constants
# ==============================================================================

COLUMNS       = 160
MIN_LINE      = 176
MAX_LINE      = 4095
LATENCY_C     = 216
FRONT_LATENCY = 14
MIN_ROWS      = 4
FILL_WIDTH    = 5

STATIC  = 0
MOVING  = 1
FILLED  = 2
INVALID = 3

CORDIC_ANGLES = [131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326,
                 163, 81, 41, 20]
CORDIC_GAIN_INVERSE = 39797
HALF_TURN           = 0x80000

SHORT_LINE    = 0x01
PERIOD_CHANGE = 0x02
WEST_LINK     = 0x04
EAST_LINK     = 0x08
FRAME_OVERRUN = 0x10
STAGED_LOCKED = 0x20
STATUS_BITS   = 0x3F

REG_CTRL        = 0x000
REG_APPLY       = 0x004
REG_STATUS      = 0x008
REG_FRAME_ROWS  = 0x00C
REG_CONF_FLOOR  = 0x010
REG_PAIR_WEIGHT = 0x014
REG_LATENCY     = 0x018
REG_FRAME_COUNT = 0x01C
REG_REVISION    = 0x020
REG_MBIST       = 0x024
REG_THRESHOLD   = 0x040

OKAY   = 0
SLVERR = 2

METAL_REVISION = 0

# Status events reach the AXI domain as two-cycle pulses whose exact delay
# is left to the RTL, so the model only vouches for accesses outside these
# windows around each event.
EVENT_GUARD   = 24
LINK_DECISION = FRONT_LATENCY + 163
AXI_SPACING   = 8

# With BREADY or RREADY at 1 a response ends at the next aclk edge, so an
# access is accepted 4 cycles after the previous one on its channel at the
# earliest, plus two for every edge of hold.
AXI_TURNAROUND = 4


# Memory self-test: MBIST write and read fields
WORDS         = 256
START         = 0x1
INJECT        = 0x2
BUSY          = 0x1
DONE          = 0x2
REFUSED       = 0x80
ADDRESS_SHIFT = 8
MACRO_SHIFT   = 16

# March C-: direction and operations of each element, a read of value v as
# ("r", v) and a write as ("w", v).
MARCH = [
    (+1, (("w", 0),)),
    (+1, (("r", 0), ("w", 1))),
    (+1, (("r", 1), ("w", 0))),
    (-1, (("r", 0), ("w", 1))),
    (-1, (("r", 1), ("w", 0))),
    (-1, (("r", 0),)),
]

# Element 0 takes one edge an address and every later element two, a read
# then a write or an idle edge. One idle edge comes at the start, at each
# reversal to element 3, at the background change and at the end, and BUSY
# falls at the edge after the last.
MARCH_EDGES   = 2 * (WORDS + 2 * WORDS * (len(MARCH) - 1)) + 5


# ==============================================================================
# Variants
# ==============================================================================

@dataclass(frozen=True)
class Variant:
    """A build of the one RTL. test_gap is the number of idle edges between
    March elements 0 and 1 in each background, and fail_bits gives the read
    bit of each macro's FAIL."""
    name: str
    macros: int
    base_revision: int
    test_gap: int
    fail_bits: tuple

    @property
    def revision(self):
        return (self.base_revision & 0xF) << 4 | (METAL_REVISION & 0xF)

    @property
    def test_edges(self):
        return MARCH_EDGES + 2 * self.test_gap

    @property
    def busy_cycles(self):
        return self.test_edges + 1

    def fail_field(self, fail):
        field = 0
        for macro, bit in enumerate(self.fail_bits):
            if (fail >> macro) & 1:
                field |= 1 << bit
        return field


# On one port element 0's last write and element 1's first read cannot share
# an edge, so the single-port build spends one idle edge there. Bit 7 is
# REFUSED, so macro 5's FAIL is read at bit 19.
TWO_PORT    = Variant("two-port", 5, 2, 0, (2, 3, 4, 5, 6))
SINGLE_PORT = Variant("single-port", 6, 3, 1, (2, 3, 4, 5, 6, 19))
VARIANTS    = {variant.name: variant for variant in (TWO_PORT, SINGLE_PORT)}

# A START is accepted once the last result of the previous frame is this
# many cycles behind the decision edge.
IDLE_OFFSET   = 2


def read_fill_width(package_path):
    pattern = re.compile(r"^\s*(?:parameter|localparam)\s+int\s+FILL_WIDTH\s*=\s*(\d+)\s*;")
    try:
        with open(package_path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    return int(match.group(1))
    except FileNotFoundError:
        pass
    return FILL_WIDTH


# ==============================================================================
# Configuration set
# ==============================================================================

@dataclass
class Config:
    enable: int = 0
    west_end: int = 0
    east_end: int = 0
    frame_rows: int = 480
    conf_floor: int = 16
    pair_weight: int = 0
    thresholds: list = field(default_factory=lambda: [64] * 16)

    def copy(self):
        return Config(self.enable, self.west_end, self.east_end, self.frame_rows,
                      self.conf_floor, self.pair_weight, list(self.thresholds))

    def rows(self):
        return max(MIN_ROWS, self.frame_rows)


STAGED_MASKS = {REG_CTRL: 0x7, REG_FRAME_ROWS: 0x3FF, REG_CONF_FLOOR: 0xFF,
                REG_PAIR_WEIGHT: 0xFFFF}
for _index in range(16):
    STAGED_MASKS[REG_THRESHOLD + 4 * _index] = 0x1FFF


def staged_value(config, address):
    if address == REG_CTRL:
        return config.enable | (config.west_end << 1) | (config.east_end << 2)
    if address == REG_FRAME_ROWS:
        return config.frame_rows
    if address == REG_CONF_FLOOR:
        return config.conf_floor
    if address == REG_PAIR_WEIGHT:
        return config.pair_weight
    return config.thresholds[(address - REG_THRESHOLD) // 4]


def set_staged_value(config, address, value):
    value &= STAGED_MASKS[address]
    if address == REG_CTRL:
        config.enable = value & 1
        config.west_end = (value >> 1) & 1
        config.east_end = (value >> 2) & 1
    elif address == REG_FRAME_ROWS:
        config.frame_rows = value
    elif address == REG_CONF_FLOOR:
        config.conf_floor = value
    elif address == REG_PAIR_WEIGHT:
        config.pair_weight = value
    else:
        config.thresholds[(address - REG_THRESHOLD) // 4] = value


def strobe_mask(strobe):
    mask = 0
    for lane in range(4):
        if (strobe >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return mask


def background_word(value, background, address):
    """Solid background 0, or background 1 whose bit i is value ^ i[0] ^ address[0]."""
    word = 0xFFFFFFFF if value else 0
    if background:
        word ^= 0x55555555 if address & 1 else 0xAAAAAAAA
    return word


def march(inject=False, inject_macro=0, inject_address=0, faults=None, variant=TWO_PORT):
    """March C- on the variant's macros in parallel. faults maps (macro,
    address) to (mask, value), bits stuck at value. Returns FAIL, FIRST_MACRO
    and FIRST_ADDRESS as the test leaves them, FAIL with bit m for macro m."""
    faults = faults or {}
    macros = variant.macros
    memory = [[0] * WORDS for _ in range(macros)]
    fail = 0
    first_macro = inject_macro if inject else 0
    first_address = inject_address if inject else 0

    def store(macro, address, word):
        mask, value = faults.get((macro, address), (0, 0))
        memory[macro][address] = (word & ~mask) | (value & mask)

    for background in (0, 1):
        for direction, operations in MARCH:
            addresses = range(WORDS) if direction > 0 else range(WORDS - 1, -1, -1)
            for address in addresses:
                for kind, value in operations:
                    word = background_word(value, background, address)
                    if kind == "w":
                        for macro in range(macros):
                            store(macro, address, word)
                        continue
                    failing = []
                    for macro in range(macros):
                        expected = word
                        if inject and macro == first_macro and address == first_address:
                            expected ^= 0xFFFFFFFF
                        if memory[macro][address] != expected:
                            failing.append(macro)
                    if failing and fail == 0:
                        first_macro = failing[0]
                        first_address = address
                    for macro in failing:
                        fail |= 1 << macro
    return fail, first_macro, first_address


# ==============================================================================
# Arithmetic
# ==============================================================================

def unpack_taps(data):
    return [(data >> (12 * k)) & 0xFFF for k in range(8)]


def pack_taps(taps):
    data = 0
    for k, tap in enumerate(taps):
        data |= (tap & 0xFFF) << (12 * k)
    return data


def round_divide(numerator, denominator):
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def saturate(value, low, high):
    return max(low, min(high, value))


@dataclass
class Consistency:
    index: int
    threshold: int
    error_a: int
    error_b: int
    error_x: int
    saturated: bool

    @property
    def ok_a(self):
        return self.error_a <= self.threshold

    @property
    def ok_b(self):
        return self.error_b <= self.threshold

    @property
    def ok_x(self):
        return self.error_x <= self.threshold


def consistency(taps, thresholds):
    a0, a1, a2, a3, b0, b1, b2, b3 = taps
    sums = (a0 + a2, a1 + a3, b2 + b0, b3 + b1)
    index = sum(sums) >> 11
    return Consistency(index=index,
                       threshold=thresholds[index] & 0x1FFF,
                       error_a=abs(sums[0] - sums[1]),
                       error_b=abs(sums[2] - sums[3]),
                       error_x=abs((sums[0] + sums[1]) - (sums[2] + sums[3])) >> 1,
                       saturated=4095 in taps)


def classify(check):
    if check.saturated:
        return INVALID, 0b0000
    if check.ok_a and check.ok_b and check.ok_x:
        return STATIC, 0b1111
    if check.ok_a and (not check.ok_b or check.error_a <= check.error_b):
        return MOVING, 0b0011
    if check.ok_b:
        return MOVING, 0b1100
    return INVALID, 0b0000


def pair_weights(pair_weight, mask):
    return [((pair_weight >> (4 * p)) & 0xF) + 1 if (mask >> p) & 1 else 0 for p in range(4)]


def weighted_half_mean(weight_first, difference_first, weight_second, difference_second):
    denominator = weight_first + weight_second
    if denominator == 0:
        return 0
    numerator = weight_first * difference_first + weight_second * difference_second
    return saturate(round_divide(numerator, 2 * denominator), -2048, 2047)


@dataclass
class Solved:
    i: int
    q: int
    conf: int
    cls: int

    def word(self):
        return pack_word(self.i, self.q, self.conf)


def solve(taps, thresholds, pair_weight):
    cls, mask = classify(consistency(taps, thresholds))
    a0, a1, a2, a3, b0, b1, b2, b3 = taps
    differences = (a0 - a2, a1 - a3, b2 - b0, b3 - b1)
    weights = pair_weights(pair_weight, mask)
    i = weighted_half_mean(weights[0], differences[0], weights[2], differences[2])
    q = weighted_half_mean(weights[1], differences[1], weights[3], differences[3])
    if cls == STATIC:
        conf = min(255, (abs(i) + abs(q)) >> 2)
    elif cls == MOVING:
        conf = min(255, (abs(i) + abs(q)) >> 3)
    else:
        conf = 0
    return Solved(i, q, conf, cls)


def pack_word(i, q, conf):
    return ((conf & 0xFF) << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF)


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def unpack_word(word):
    return signed12(word), signed12(word >> 12), (word >> 24) & 0xFF


def fill_weight(conf):
    return 0 if conf == 0 else 1 << (conf.bit_length() - 1)


def fill(window, address, conf_floor, half):
    """window holds five decoded rows (i, q, conf) by line-buffer address."""
    centre = window[2][address]
    if centre[2] >= conf_floor:
        return centre, False
    weight_sum = 0
    sum_i = 0
    sum_q = 0
    for row_index, row in enumerate(window):
        for position in range(address - half, address + half + 1):
            if row_index == 2 and position == address:
                continue
            i, q, conf = row[position]
            weight = fill_weight(conf)
            weight_sum += weight
            sum_i += weight * i
            sum_q += weight * q
    if weight_sum == 0:
        return centre, False
    filled = (round_divide(sum_i, weight_sum), round_divide(sum_q, weight_sum),
              min(255, weight_sum >> 2))
    return filled, True


def cordic(i, q):
    if i < 0:
        x, y, z = -i, -q, HALF_TURN
    else:
        x, y, z = i, q, 0
    x <<= 4
    y <<= 4
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
    phase = (((z % (1 << 20)) + 8) >> 4) & 0xFFFF
    amplitude = min(4095, (x * CORDIC_GAIN_INVERSE + (1 << 19)) >> 20)
    return phase, amplitude


# ==============================================================================
# Stimulus
# ==============================================================================

@dataclass
class AxiOp:
    cycle: int
    kind: str
    address: int
    data: int = 0
    strobe: int = 0xF
    response: int = None
    read_data: int = None
    address_cycle: int = None
    data_cycle: int = None
    hold: int = 0

    def first_cycle(self):
        if self.address_cycle is None:
            return self.cycle
        return min(self.address_cycle, self.data_cycle)


class Stimulus:
    def __init__(self):
        self.pixels = {}
        self.idle_pixels = {}
        self.west_in = {}
        self.east_in = {}
        self.pixel_reset = [(0, 0)]
        self.axi_reset = [(0, 0)]
        self.axi = []
        self.end = 0

    def pixel(self, cycle, data, sof=0, sol=0):
        if cycle in self.pixels:
            raise ValueError(f"two pixels in cycle {cycle}")
        self.pixels[cycle] = (sof, sol, data)

    def idle_pixel(self, cycle, data, sof=0, sol=0):
        """Marks and data with pix_valid 0: the marks are ignored, the data is not."""
        if cycle in self.pixels or cycle in self.idle_pixels:
            raise ValueError(f"two pixels in cycle {cycle}")
        self.idle_pixels[cycle] = (sof, sol, data)

    def write(self, cycle, address, data, strobe=0xF, hold=0):
        """hold: aclk edges that BVALID waits for BREADY."""
        op = AxiOp(cycle, "W", address, data, strobe, hold=hold)
        self.axi.append(op)
        return op

    def split_write(self, address_cycle, data_cycle, address, data, strobe=0xF):
        """AW and W in different aclk edges: the write is performed at the later one."""
        op = AxiOp(max(address_cycle, data_cycle), "W", address, data, strobe,
                   address_cycle=address_cycle, data_cycle=data_cycle)
        self.axi.append(op)
        return op

    def read(self, cycle, address, hold=0):
        """hold: aclk edges that RVALID waits for RREADY."""
        op = AxiOp(cycle, "R", address, hold=hold)
        self.axi.append(op)
        return op


class ResetPin:
    def __init__(self, changes):
        self.changes = sorted(changes)

    def level(self, cycle):
        value = 0
        for change_cycle, change_level in self.changes:
            if change_cycle > cycle:
                break
            value = change_level
        return value


# ==============================================================================
# Interface model
# ==============================================================================

@dataclass
class Line:
    start: int
    west_halo: list = None
    east_halo: list = None
    west_error: bool = False
    east_error: bool = False


class Frame:
    def __init__(self, number, config):
        self.number = number
        self.config = config
        self.lines = []
        self.state = "active"
        self.last = None
        self.rows = []


@dataclass
class Outcome:
    results: dict
    west_out: dict
    east_out: dict
    frames: list
    status_events: list
    hazards: list
    count_changes: list


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.staged = Config()
        self.active = Config()
        self.arm = 0
        self.apply_frame = 0
        self.status = 0
        self.cleared_at = None
        self.refused = 0


class Model:
    def __init__(self, fill_width=FILL_WIDTH, variant=TWO_PORT):
        if fill_width not in (3, 5, 7):
            raise ValueError(f"FILL_WIDTH {fill_width} not supported")
        self.fill_width = fill_width
        self.half = (fill_width - 1) // 2
        self.variant = variant

    def run(self, stimulus):
        return _Simulation(self, stimulus).execute()


class _Simulation:
    def __init__(self, model, stimulus):
        self.model = model
        self.half = model.half
        self.variant = model.variant
        self.stimulus = stimulus
        self.pixel_pin = ResetPin(stimulus.pixel_reset)
        self.axi_pin = ResetPin(stimulus.axi_reset)
        self.pixel_reset_starts = self._pixel_reset_starts()
        self.axi_reset_starts = self._axi_reset_starts()
        self.hazards = []

        self.registers = Registers()
        self.count = 0
        self.current = None
        self.previous_sol = None
        self.period = None
        self.pending = []
        self.frames = []

        self.status_events = []
        self.sof_edges = []
        self.match_edges = []
        self.count_changes = []
        self.queue = []
        self.sequence = 0
        self.tests = []

    # --------------------------------------------------------------------------
    # Reset timing
    # --------------------------------------------------------------------------

    def pixel_in_reset(self, edge):
        return edge < 2 or self.pixel_pin.level(edge - 2) == 0

    def axi_in_reset(self, edge):
        sample = edge - 4
        if sample % 2:
            sample -= 1
        return sample < 0 or self.axi_pin.level(sample) == 0

    def _pixel_reset_starts(self):
        candidates = {0} | {cycle + 2 for cycle, _ in self.pixel_pin.changes}
        return sorted(edge for edge in candidates
                      if self.pixel_in_reset(edge) and (edge == 0 or not self.pixel_in_reset(edge - 1)))

    def _axi_reset_starts(self):
        candidates = {0}
        for cycle, _ in self.axi_pin.changes:
            candidates.add(cycle + 4 + (cycle % 2))
        return sorted(edge for edge in candidates
                      if self.axi_in_reset(edge) and (edge == 0 or not self.axi_in_reset(edge - 2)))

    def next_pixel_reset(self, edge):
        if self.pixel_in_reset(edge):
            return edge
        for start in self.pixel_reset_starts:
            if start > edge:
                return start
        return 1 << 62

    # --------------------------------------------------------------------------
    # Event queue
    # --------------------------------------------------------------------------

    # Reads see every register as it was before their edge. The transfer goes
    # before the writes of its edge, so a write of APPLY.ARM there wins.
    PRIORITY = {"pixel_reset": 0, "mark": 1, "test_start": 2, "read": 3, "transfer": 4,
                "write": 5, "status": 6, "test_answer": 6, "axi_reset": 7}

    def schedule(self, edge, kind, payload=None):
        heapq.heappush(self.queue, (edge, self.PRIORITY[kind], self.sequence, kind, payload))
        self.sequence += 1

    @staticmethod
    def next_aclk_edge(edge):
        return edge + 1 if edge % 2 else edge + 2

    @staticmethod
    def transfer_edge(edge):
        """The aclk edge that samples the transfer pulse of a match at edge."""
        return edge + 2 + edge % 2

    def execute(self):
        for edge in self.pixel_reset_starts:
            self.schedule(edge, "pixel_reset")
        for edge in self.axi_reset_starts:
            self.schedule(edge, "axi_reset")
        for cycle, (sof, sol, data) in self.stimulus.pixels.items():
            if sol and not self.pixel_in_reset(cycle):
                self.schedule(cycle, "mark", sof)
        for op in self.stimulus.axi:
            self.schedule(op.cycle, "read" if op.kind == "R" else "write", op)

        while self.queue:
            edge, _, _, kind, payload = heapq.heappop(self.queue)
            if kind == "pixel_reset":
                self.on_pixel_reset(edge)
            elif kind == "axi_reset":
                self.registers.reset()
            elif kind == "mark":
                self.on_mark(edge, payload)
            elif kind == "read":
                self.on_read(payload)
            elif kind == "write":
                self.on_write(payload)
            elif kind == "transfer":
                self.on_transfer(edge)
            elif kind == "status":
                self.on_status(edge, payload)
            elif kind == "test_start":
                self.on_test_start(edge, payload)
            elif kind == "test_answer":
                self.on_test_answer(edge, payload)

        for frame, row, start in self.pending:
            frame.rows.append((row, start))
        self.pending = []

        results, west_out, east_out = self.outputs()
        self.check_hazards()
        return Outcome(results, west_out, east_out, self.frames, self.status_events,
                       self.hazards, self.count_changes)

    # --------------------------------------------------------------------------
    # Pixel domain
    # --------------------------------------------------------------------------

    def on_pixel_reset(self, edge):
        self.pending = [entry for entry in self.pending if entry[2] < edge]
        for frame, row, start in self.pending:
            frame.rows.append((row, start))
        self.pending = []
        if self.count != 0:
            self.count_changes.append(edge)
        self.count = 0
        self.current = None
        self.previous_sol = None
        self.period = None

    def cancel_pending(self, edge):
        kept = []
        for entry in self.pending:
            if entry[2] <= edge:
                kept.append(entry)
        self.pending = kept

    def event(self, edge, bits, window_start, window_end):
        self.status_events.append((edge, bits, window_start, window_end))
        self.schedule(self.next_aclk_edge(edge), "status", (bits, edge))
        if self.next_pixel_reset(edge) <= edge + EVENT_GUARD:
            self.hazards.append(f"status event {bits:#x} at {edge} meets a pixel reset")

    def line_event(self, edge, bits):
        self.event(edge, bits, edge - 1, edge + EVENT_GUARD)

    def on_mark(self, edge, sof):
        if sof:
            self.on_frame_start(edge)
            return
        frame = self.current
        if frame is None or frame.state != "active":
            return
        interval = min(edge - self.previous_sol, MAX_LINE)
        if interval < MIN_LINE:
            self.line_event(edge, SHORT_LINE)
            frame.state = "abandoned"
            self.current = None
            self.cancel_pending(edge)
            return
        if self.period is None:
            self.period = interval
        elif interval != self.period:
            self.line_event(edge, PERIOD_CHANGE)
            self.period = interval
            self.cancel_pending(edge)
        self.accept(frame, edge)

    def on_frame_start(self, edge):
        number = self.count
        self.count = (self.count + 1) & 0xFFFF
        self.count_changes.append(edge)
        self.sof_edges.append(edge)
        registers = self.registers
        if registers.arm and registers.apply_frame == number:
            config = registers.staged.copy()
            self.match_edges.append(edge)
            self.schedule(self.transfer_edge(edge), "transfer")
        else:
            config = registers.active.copy()

        # A frame that starts while the self-test runs is taken as disabled.
        if self.test_state(edge)[0]:
            config.enable = 0

        if not config.enable:
            if self.current is not None and self.current.state == "active":
                self.current.state = "replaced"
            self.current = None
            self.frames.append(Frame(number, config))
            return

        if self.previous_sol is not None and edge - self.previous_sol < MIN_LINE:
            self.line_event(edge, SHORT_LINE)
            if self.current is not None and self.current.state == "active":
                self.current.state = "abandoned"
            self.current = None
            self.cancel_pending(edge)
            return

        previous = self.current
        overrun = False
        if previous is not None:
            if previous.state == "active":
                overrun = True
                previous.state = "replaced"
            elif previous.state == "complete" and edge - previous.last < self.period:
                overrun = True
        if overrun:
            self.line_event(edge, FRAME_OVERRUN)
            self.cancel_pending(edge)

        frame = Frame(number, config)
        self.frames.append(frame)
        self.current = frame
        self.accept(frame, edge)

    def accept(self, frame, edge):
        half = self.half
        config = frame.config
        line = Line(edge)
        self.previous_sol = edge

        if not config.west_end:
            cycles = [edge + FRONT_LATENCY + 2 + COLUMNS - half + j for j in range(half)]
            words = [self.stimulus.west_in.get(cycle, 0) for cycle in cycles]
            if all((word >> 32) & 1 for word in words):
                line.west_halo = [word & 0xFFFFFFFF for word in words]
            else:
                line.west_error = True
        if not config.east_end:
            cycles = [edge + FRONT_LATENCY + 2 + j for j in range(half)]
            words = [self.stimulus.east_in.get(cycle, 0) for cycle in cycles]
            if all((word >> 32) & 1 for word in words):
                line.east_halo = [word & 0xFFFFFFFF for word in words]
            else:
                line.east_error = True
        decision = edge + LINK_DECISION
        killed = self.next_pixel_reset(edge)
        for error, bits in ((line.west_error, WEST_LINK), (line.east_error, EAST_LINK)):
            if not error:
                continue
            if killed <= decision + EVENT_GUARD:
                self.hazards.append(f"link error of line {edge} meets a pixel reset")
            if killed > decision:
                self.event(decision, bits, edge + 2, decision + EVENT_GUARD)

        frame.lines.append(line)
        row = len(frame.lines) - 1
        if row >= 2:
            frame.rows.append((row - 2, edge))
        if len(frame.lines) == config.rows():
            frame.state = "complete"
            frame.last = edge
            rows = config.rows()
            self.pending.append((frame, rows - 2, edge + self.period))
            self.pending.append((frame, rows - 1, edge + 2 * self.period))

    # --------------------------------------------------------------------------
    # AXI domain
    # --------------------------------------------------------------------------

    def on_transfer(self, edge):
        if self.axi_in_reset(edge):
            self.hazards.append(f"APPLY transfer at {edge} meets an AXI reset")
            return
        registers = self.registers
        registers.active = registers.staged.copy()

        # A staged write performed at this edge still sees ARM as it was before it.
        if registers.arm:
            registers.cleared_at = edge
        registers.arm = 0

    def on_status(self, edge, payload):
        bits, origin = payload
        if self.axi_in_reset(edge):
            self.hazards.append(f"status event {bits:#x} from {origin} meets an AXI reset")
            return
        self.registers.status |= bits

    def on_read(self, op):
        registers = self.registers
        address = op.address & ~3
        op.response = OKAY
        if address in STAGED_MASKS:
            op.read_data = staged_value(registers.staged, address)
        elif address == REG_APPLY:
            op.read_data = (registers.arm << 31) | registers.apply_frame
        elif address == REG_STATUS:
            op.read_data = registers.status
        elif address == REG_LATENCY:
            op.read_data = LATENCY_C
        elif address == REG_FRAME_COUNT:
            op.read_data = self.count
        elif address == REG_REVISION:
            op.read_data = self.variant.revision
        elif address == REG_MBIST:
            op.read_data = self.test_status(op.cycle)
        else:
            op.read_data = 0
            op.response = SLVERR

    def on_write(self, op):
        registers = self.registers
        address = op.address & ~3
        mask = strobe_mask(op.strobe)
        op.response = OKAY
        if address in STAGED_MASKS:
            if registers.arm or registers.cleared_at == op.cycle:
                op.response = SLVERR
                registers.status |= STAGED_LOCKED
                return
            old = staged_value(registers.staged, address)
            set_staged_value(registers.staged, address, (old & ~mask) | (op.data & mask))
        elif address == REG_APPLY:
            old = (registers.arm << 31) | registers.apply_frame
            new = (old & ~mask) | (op.data & mask)
            registers.arm = (new >> 31) & 1
            registers.apply_frame = new & 0xFFFF
        elif address == REG_STATUS:
            registers.status &= ~(op.data & mask) & STATUS_BITS
        elif address == REG_MBIST:
            if op.data & START and op.strobe & 0x1:
                if self.test_state(op.cycle - 1)[0]:
                    registers.refused = 1
                else:
                    self.schedule(op.cycle + 1, "test_start", op)
        else:
            op.response = SLVERR

    # --------------------------------------------------------------------------
    # Memory self-test
    # --------------------------------------------------------------------------

    def test_state(self, edge):
        """(busy, done, fail, first macro, first address) as registered at edge."""
        idle = (0, 0, 0, 0, 0)
        started = [test for test in self.tests if test["start"] <= edge]
        if not started:
            return idle
        test = started[-1]
        if any(test["start"] < start <= edge for start in self.pixel_reset_starts):
            return idle
        if edge < test["start"] + self.variant.busy_cycles:
            return (1, 0, 0, 0, 0)
        return (0, 1) + test["result"]

    def test_status(self, edge):
        """The MBIST register read at aclk edge edge."""
        busy, done, fail, first_macro, first_address = self.test_state(edge - 1)
        return (busy * BUSY | done * DONE | self.variant.fail_field(fail) | self.registers.refused * REFUSED
                | first_address << ADDRESS_SHIFT | first_macro << MACRO_SHIFT)

    def frame_mark_at(self, edge):
        record = self.stimulus.pixels.get(edge)
        return record is not None and record[0] and record[1] and not self.pixel_in_reset(edge)

    def pipeline_idle(self, edge):
        """No accepted frame receiving rows or with tail rows pending, and no
        row left in the pipeline."""
        if self.current is not None and self.current.state == "active":
            return False

        def alive(start):
            return not any(start < reset <= edge for reset in self.pixel_reset_starts)

        last_result = None
        for frame in self.frames:
            for _, start in frame.rows:
                if start <= edge and alive(start):
                    last_result = max(last_result or 0, start + LATENCY_C + COLUMNS - 1)
        for _, _, start in self.pending:
            if start > edge:
                return False
            if alive(start):
                last_result = max(last_result or 0, start + LATENCY_C + COLUMNS - 1)
        if last_result is not None and edge < last_result + IDLE_OFFSET:
            return False

        # A line with no output row of its own, as in an abandoned frame,
        # holds the pipeline for a time that the model does not give.
        for frame in self.frames:
            for line in frame.lines:
                if line.start <= edge < line.start + LATENCY_C + COLUMNS + IDLE_OFFSET and alive(line.start):
                    if last_result is None or line.start > last_result - LATENCY_C - COLUMNS:
                        self.hazards.append(f"START decision at {edge} meets the line of {line.start}")
        return True

    def on_test_start(self, edge, op):
        accepted = (not self.pixel_in_reset(edge) and not self.frame_mark_at(edge)
                    and not self.frame_mark_at(edge - 1) and self.pipeline_idle(edge))
        if accepted:
            inject = bool(op.data & INJECT)
            macro = (op.data >> 2) & 0x7
            address = (op.data >> 8) & 0xFF if op.strobe & 0x2 else 0
            self.tests.append({"start": edge, "result": march(inject, macro, address, variant=self.variant)})
        self.schedule(edge + 1, "test_answer", (accepted, op.cycle))

    def on_test_answer(self, edge, payload):
        accepted, origin = payload
        if self.axi_in_reset(edge):
            self.hazards.append(f"START of {origin} answered in an AXI reset")
            return
        self.registers.refused = 0 if accepted else 1

    # --------------------------------------------------------------------------
    # Results and exchange outputs
    # --------------------------------------------------------------------------

    def solve_line(self, frame, line):
        pixels = self.stimulus.pixels
        config = frame.config
        solved = []
        for column in range(COLUMNS):
            record = pixels.get(line.start + column) or self.stimulus.idle_pixels.get(line.start + column)
            data = record[2] if record else 0
            solved.append(solve(unpack_taps(data), config.thresholds, config.pair_weight))
        words = [pixel.word() for pixel in solved]
        west = line.west_halo if line.west_halo is not None else [words[0]] * self.half
        east = line.east_halo if line.east_halo is not None else [words[-1]] * self.half
        extended = [unpack_word(word) for word in west + words + east]
        return solved, words, extended

    def outputs(self):
        half = self.half
        results = {}
        west_out = {}
        east_out = {}
        for frame in self.frames:
            if not frame.config.enable or not frame.lines:
                continue
            solved_lines = [self.solve_line(frame, line) for line in frame.lines]

            for line, (_, words, _) in zip(frame.lines, solved_lines):
                killed = self.next_pixel_reset(line.start)
                for column in list(range(half)) + list(range(COLUMNS - half, COLUMNS)):
                    cycle = line.start + FRONT_LATENCY + 1 + column
                    if cycle >= killed:
                        continue
                    target = west_out if column < half else east_out
                    if cycle in target:
                        self.hazards.append(f"two exchange words in cycle {cycle}")
                    target[cycle] = (1 << 32) | words[column]

            last_row = frame.config.rows() - 1
            conf_floor = frame.config.conf_floor
            for row, start in frame.rows:
                killed = self.next_pixel_reset(start)
                window_lines = [min(max(row + offset, 0), last_row) for offset in range(-2, 3)]
                window = [solved_lines[index][2] for index in window_lines]
                centre_solved = solved_lines[row][0]
                for column in range(COLUMNS):
                    cycle = start + LATENCY_C + column
                    if cycle >= killed:
                        break
                    values, filled = fill(window, column + half, conf_floor, half)
                    i, q, conf = values
                    cls = FILLED if filled else centre_solved[column].cls
                    phase, amplitude = cordic(i, q)
                    if cycle in results:
                        self.hazards.append(f"two results in cycle {cycle}")
                    results[cycle] = (phase, amplitude, conf, cls,
                                      int(row == 0 and column == 0), int(column == 0))
        return results, west_out, east_out

    # --------------------------------------------------------------------------
    # Accesses the model cannot time exactly
    # --------------------------------------------------------------------------

    def check_hazards(self):
        last_cycle = {"R": None, "W": None}
        for op in sorted(self.stimulus.axi, key=lambda item: item.cycle):
            edge = op.cycle
            where = f"{op.kind} {op.address:#05x} at {edge}"
            if edge % 2:
                self.hazards.append(f"{where}: not an aclk edge")
            if self.axi_in_reset(edge):
                self.hazards.append(f"{where}: AXI domain in reset")
            for start in self.axi_reset_starts:
                if 0 < start - edge <= AXI_SPACING + 2 * op.hold:
                    self.hazards.append(f"{where}: response meets an AXI reset")
            first = op.first_cycle()
            if first % 2:
                self.hazards.append(f"{where}: first channel not on an aclk edge")
            if self.axi_in_reset(first) or any(first < start <= edge for start in self.axi_reset_starts):
                self.hazards.append(f"{where}: AXI reset while the first channel waits")
            previous = last_cycle[op.kind]
            if previous is not None and first - previous < AXI_TURNAROUND:
                self.hazards.append(f"{where}: too close to the previous {op.kind}")
            last_cycle[op.kind] = edge + 2 * op.hold

            if op.address == REG_STATUS:
                for event_edge, bits, window_start, window_end in self.status_events:
                    if window_start <= edge <= window_end:
                        self.hazards.append(f"{where}: status event {bits:#x} at {event_edge}")
            if op.kind == "R" and op.address == REG_FRAME_COUNT:
                for change in self.count_changes:
                    if change - 1 <= edge <= change + EVENT_GUARD:
                        self.hazards.append(f"{where}: frame count changes at {change}")

        for start in self.axi_reset_starts:
            for sof in self.sof_edges:
                if abs(sof - start) <= 4:
                    self.hazards.append(f"pix_sof at {sof} meets the AXI reset at {start}")
        for start in self.pixel_reset_starts:
            for match in self.match_edges:
                if match <= start <= match + EVENT_GUARD:
                    self.hazards.append(f"APPLY transfer at {match} meets the pixel reset at {start}")
