import math

ELEMENTS = 16
BEAMS = 4
SUBCARRIERS = 128
PHASE_MASK = (1 << 24) - 1

SINE = [min(32767, int(math.floor(32768 * math.sin(2 * math.pi * i / 1024) + 0.5)))
        for i in range(257)]

ADDR_ID = 0x0000
ADDR_LANES = 0x0004
ADDR_CTRL = 0x0008
ADDR_STATUS = 0x000C
ADDR_GUARD = 0x0010
ADDR_BLOCK = 0x0014
ADDR_TABLE = 0x1000
ADDR_TABLE_END = 0x17FC
BLOCK_ID = 0x54584246

CTRL_ENABLE = 1
CTRL_SWAP = 2
CTRL_CLEAR = 4

STATUS_ACTIVE = 1 << 0
STATUS_SWAP_PENDING = 1 << 1
STATUS_FRAMING_ERROR = 1 << 2
STATUS_SYNC_ERROR = 1 << 3
STATUS_ACCESS_ERROR = 1 << 4
STATUS_CORE_RESET = 1 << 5
STATUS_RUNNING = 1 << 6
STATUS_ALIGNED = 1 << 7


def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def apply_gain(gain, x):
    return sat16((gain * x + (1 << 13)) >> 14)


def phasor(theta):
    quadrant = (theta >> 22) & 3
    index = (theta >> 14) & 0xFF
    if quadrant == 0:
        return SINE[256 - index], SINE[index]
    if quadrant == 1:
        return -SINE[index], SINE[256 - index]
    if quadrant == 2:
        return -SINE[256 - index], -SINE[index]
    return SINE[index], -SINE[256 - index]


def lane_product(yi, yq, c, s):
    k1 = c * (yi + yq)
    k2 = yi * (s - c)
    k3 = yq * (c + s)
    zi = k1 - k3
    zq = k1 + k2
    return sat16((zi + (1 << 14)) >> 15), sat16((zq + (1 << 14)) >> 15)


def beam_block(samples, step, slope, gain):
    """Element samples [k][n] = (ei, eq) of one beam over one block."""
    out = []
    phi = step & PHASE_MASK
    for k in range(SUBCARRIERS):
        if k:
            phi = (phi + slope) & PHASE_MASK
        xi, xq = samples[k]
        yi = apply_gain(gain, xi)
        yq = apply_gain(gain, xq)
        row = []
        for n in range(ELEMENTS):
            c, s = phasor((n * phi) & PHASE_MASK)
            row.append(lane_product(yi, yq, c, s))
        out.append(row)
    return out


def combine(values):
    return (sum(values) + 2) >> 2


def guard_fields(guard):
    lower = min(guard & 0x7F, 63)
    upper = min((guard >> 8) & 0x7F, 63)
    return lower, upper


def is_null_bin(j, guard):
    lower, upper = guard_fields(guard)
    if j == 0:
        return True
    if 64 - upper <= j <= 63:
        return True
    return 64 <= j <= 64 + lower - 1


def egress_block(beats, coefficients, guard):
    """The 128 grid bins of a block, each a list of 16 (oi, oq), from 128 beats of
    four (xi, xq) and the four beams' (step, slope, gain)."""
    per_beam = []
    for b in range(BEAMS):
        step, slope, gain = coefficients[b]
        per_beam.append(beam_block([beat[b] for beat in beats], step, slope, gain))
    bins = []
    for j in range(SUBCARRIERS):
        if is_null_bin(j, guard):
            bins.append([(0, 0)] * ELEMENTS)
            continue
        k = (j + 64) % SUBCARRIERS
        row = []
        for n in range(ELEMENTS):
            oi = combine([per_beam[b][k][n][0] for b in range(BEAMS)])
            oq = combine([per_beam[b][k][n][1] for b in range(BEAMS)])
            row.append((oi, oq))
        bins.append(row)
    return bins


def pack_sample(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def pack_egress(row):
    word = 0
    for n, (i, q) in enumerate(row):
        word |= pack_sample(i, q) << (32 * n)
    return word


def pack_ingress(beat, sob, eob):
    data = 0
    for b, (i, q) in enumerate(beat):
        data |= pack_sample(i, q) << (32 * b)
    return (((eob << 1) | sob) << 128) | data


def entry_words(step, slope, gain):
    low = (step & PHASE_MASK) | ((slope & 0xFF) << 24)
    high = ((slope >> 8) & 0xFFFF) | ((gain & 0xFFFF) << 16)
    return low, high


def entry_fields(word):
    low = word & 0xFFFFFFFF
    high = word >> 32
    step = low & PHASE_MASK
    slope = ((low >> 24) & 0xFF) | ((high & 0xFFFF) << 8)
    gain = (high >> 16) & 0xFFFF
    return step, slope, gain


class Txbf:
    """The block as its ports and registers show it, with its tables and framing."""

    def __init__(self, lanes=None):
        self.lanes = lanes
        self.tables = [[None] * 256, [None] * 256]
        self.active = 0
        self.swap_pending = False
        self.framing_error = False
        self.sync_error = False
        self.access_error = False
        self.core_in_reset = False
        self.aligned = True
        self.enable = False
        self.guard = 0
        self.holding = None
        self.state = "idle"
        self.blocks = []
        self.reset_core_domain()

    # resets

    def reset_core_domain(self):
        self.active = 0
        self.swap_pending = False
        self.framing_error = False
        self.sync_error = False
        self.state = "idle"
        self.enable = False
        self.block_counter = 0
        self.started = False
        self.subcarrier = 0
        self.current = None
        self.following = None
        self.collected = []

    def reset_register_block(self):
        self.guard = 0
        self.holding = None
        self.access_error = False
        self.disable()

    # register port

    def is_datapath_access(self, address, write, data=0):
        if ADDR_TABLE <= address <= ADDR_TABLE_END:
            return not (write and address % 8 == 0)
        if address == ADDR_BLOCK:
            return not write
        if address == ADDR_CTRL and write:
            return bool(data & (CTRL_SWAP | CTRL_CLEAR))
        return False

    def status(self):
        value = 0
        value |= STATUS_ACTIVE if self.active else 0
        value |= STATUS_SWAP_PENDING if self.swap_pending else 0
        value |= STATUS_FRAMING_ERROR if self.framing_error else 0
        value |= STATUS_SYNC_ERROR if self.sync_error else 0
        value |= STATUS_ACCESS_ERROR if self.access_error else 0
        value |= STATUS_CORE_RESET if self.core_in_reset else 0
        value |= STATUS_RUNNING if self.state in ("running", "draining") else 0
        value |= STATUS_ALIGNED if self.aligned else 0
        return value

    def write(self, address, data):
        if self.core_in_reset and self.is_datapath_access(address, True, data):
            self.access_error = True
            if address == ADDR_CTRL:
                self.enable = bool(data & CTRL_ENABLE)
            return
        if address == ADDR_CTRL:
            if data & CTRL_SWAP:
                self.request_swap()
            if data & CTRL_CLEAR:
                self.framing_error = False
                self.sync_error = False
                self.access_error = False
            if data & CTRL_ENABLE and not self.enable:
                self.enable = True
                self.start()
            elif not data & CTRL_ENABLE and self.enable:
                self.disable()
        elif address == ADDR_GUARD:
            self.guard = data & 0x7F7F
        elif ADDR_TABLE <= address <= ADDR_TABLE_END:
            entry = (address - ADDR_TABLE) // 8
            if address % 8 == 0:
                self.holding = data
            else:
                low = self.holding if self.holding is not None else 0
                self.tables[1 - self.active][entry] = (data << 32) | low

    def read(self, address):
        """Value read, or None where the specification leaves it undefined."""
        if self.core_in_reset and self.is_datapath_access(address, False):
            self.access_error = True
            return 0
        if address == ADDR_ID:
            return BLOCK_ID
        if address == ADDR_LANES:
            return self.lanes
        if address == ADDR_CTRL:
            return CTRL_ENABLE if self.enable else 0
        if address == ADDR_STATUS:
            return self.status()
        if address == ADDR_GUARD:
            return self.guard
        if address == ADDR_BLOCK:
            return self.block_counter % 64
        if ADDR_TABLE <= address <= ADDR_TABLE_END:
            entry = (address - ADDR_TABLE) // 8
            word = self.tables[1 - self.active][entry]
            if word is None:
                return None
            return (word >> 32) if address % 8 else (word & 0xFFFFFFFF)
        return 0

    # datapath

    def request_swap(self):
        if self.state == "idle":
            self.active ^= 1
            self.swap_pending = False
        else:
            self.swap_pending = True

    def fetch(self, block):
        table = self.tables[self.active]
        coefficients = []
        for beam in range(BEAMS):
            word = table[(block % 64) * 4 + beam]
            coefficients.append(None if word is None else entry_fields(word))
        return coefficients

    def start(self):
        if self.state != "idle" or self.core_in_reset or not self.aligned:
            return
        self.state = "running"
        self.block_counter = 0
        self.started = False
        self.subcarrier = 0
        self.current = self.fetch(0)
        self.following = None
        self.collected = []

    def disable(self):
        self.enable = False
        if self.state == "running":
            self.state = "draining"

    def drained(self):
        if self.state == "draining":
            self.state = "idle"
        if self.state == "idle" and self.swap_pending:
            self.active ^= 1
            self.swap_pending = False

    def assert_core_reset(self):
        self.core_in_reset = True
        self.aligned = False
        self.reset_core_domain()

    def release_core_reset(self, aligned=True):
        self.core_in_reset = False
        self.aligned = aligned

    def accept(self, beat, sob, eob):
        """One accepted ingress beat. Returns a finished egress block or None."""
        assert self.state == "running"
        if not self.started:
            if not sob:
                return None
            self.started = True
            self.subcarrier = 0
        k = self.subcarrier
        if bool(sob) != (k == 0) or bool(eob) != (k == SUBCARRIERS - 1):
            self.framing_error = True
        self.collected.append(beat)
        if k == 64:
            if self.swap_pending:
                self.active ^= 1
                self.swap_pending = False
            self.following = self.fetch(self.block_counter + 1)
        if k < SUBCARRIERS - 1:
            self.subcarrier = k + 1
            return None
        if None in self.current:
            raise ValueError("block %d reads an unwritten table entry" % self.block_counter)
        block = egress_block(self.collected, self.current, self.guard)
        self.block_counter += 1
        self.current = self.following
        self.following = None
        self.collected = []
        self.subcarrier = 0
        return block
