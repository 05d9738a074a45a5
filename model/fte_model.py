from collections import deque
from operator import mul

# CONSTANTS
TAPS = 4
SYMBOLS = 50
DELAY_MIN = 100
DELAY_MAX = 611
BINS = DELAY_MAX - DELAY_MIN + 1
BANKS = 16
PHASES = 32
RX_LATENCY = 4
TX_LATENCY = 4
LMS_LAG = 5
REFILL = 13
EPOCH_MIN = 2
EPOCH_MAX = 14
NOISE = {2: 32, 3: 45, 4: 63, 5: 89, 6: 126, 7: 179, 8: 253, 9: 358,
         10: 506, 11: 716, 12: 1012, 13: 1431, 14: 2024}
LOCAL_SCALE = 15916
PARTNER_SCALE = 7958
TX_LEVEL = {-3: -96, -1: -32, 1: 32, 3: 96}

GRAY_DECODE = {0b00: -3, 0b01: -1, 0b11: 1, 0b10: 3}
GRAY_ENCODE = {level: bits for bits, level in GRAY_DECODE.items()}

# PACKET CODES
START_CODE = 0x5A
TYPE_WRITE = 1
TYPE_READ = 2
TYPE_READ_RESPONSE = 3
TYPE_TAP_IN = 4
TYPE_TAP_OUT = 6
TYPE_BIN_READ = 7
TYPE_BIN_RESPONSE = 8
TYPE_STATUS = 9
INPUT_LENGTH = {TYPE_WRITE: 1, TYPE_READ: 0, TYPE_TAP_IN: 1, TYPE_BIN_READ: 1}
BIN_DONE = 0
BIN_DISABLED = 1
BIN_TIMEOUT = 2
BIN_TIMEOUT_CYCLES = 1 << 20

# REGISTER ADDRESSES
REG_CTRL = 0x00
REG_LEVEL = 0x01
REG_EPOCH = 0x02
REG_STATUS = 0x10
REG_EPOCHS = 0x11
REG_MEAN = 0x12
REG_LTAP = 0x20
REG_TXTAP = 0x28
REG_LSLOT = 0x30
REG_PSLOT = 0x38
EPOCH_DEFAULT = 4 | (8 << 4) | (2 << 12) | (3 << 20)
LTAP_MASK = (1 << 30) | (0x3FF << 16) | 0xFFF
TAP_WORD_MASK = 0x1FFFF


# ARITHMETIC
def sgn(v):
    return 1 if v >= 0 else -1


def sign(v):
    return (v > 0) - (v < 0)


def sat(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if v > high else low if v < low else v


def sext(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def clamp_delay(d):
    return min(max(d, DELAY_MIN), DELAY_MAX)


def slice_level(y, level):
    if y >= 2 * level:
        return 3
    if y >= 0:
        return 1
    if y >= -2 * level:
        return -1
    return -3


# SYMBOL CODING AND BUS PACKING
def gray_decode(bits2):
    return GRAY_DECODE[bits2 & 3]


def gray_encode(level):
    return GRAY_ENCODE[level]


def pack_samples(samples):
    word = 0
    for j, value in enumerate(samples):
        word |= (value & 0xFF) << (8 * j)
    return word


def unpack_samples(word, count=SYMBOLS):
    return [sext(word >> (8 * j), 8) for j in range(count)]


def pack_symbols(levels):
    word = 0
    for j, level in enumerate(levels):
        word |= GRAY_ENCODE[level] << (2 * j)
    return word


def unpack_symbols(word, count=SYMBOLS):
    return [GRAY_DECODE[(word >> (2 * j)) & 3] for j in range(count)]


pack_tx_word = pack_samples


# TAP WORDS AND REGISTER FIELDS
def tap_word(en, d, t):
    return ((1 if en else 0) << 16) | ((d & 0x3FF) << 6) | (t & 0x3F)


def tap_fields(word):
    return ((word >> 16) & 1, (word >> 6) & 0x3FF, sext(word, 6))


def ltap_word(en, d, cfull):
    return ((1 if en else 0) << 30) | ((d & 0x3FF) << 16) | (cfull & 0xFFF)


def ltap_fields(word):
    return ((word >> 30) & 1, (word >> 16) & 0x3FF, sext(word, 12))


def epoch_fields(word):
    """Return (s, thr_mult, margin, pshift) of an EPOCH register value."""
    s = min(max(word & 0xF, EPOCH_MIN), EPOCH_MAX)
    return s, (word >> 4) & 0xFF, (word >> 12) & 0xFF, (word >> 20) & 0xF


# PLACEMENT CONTROLLER
def rank_pass(bins, mean, s, level, local, partner, sums,
              thr_mult=8, margin=2, pshift=3):
    """One ranking pass over the final bins of an epoch.

    sums holds the coefficient sum of each local slot over the epoch: its
    c = cfull >> 4 in every word that fed its own bin, since the slot was
    last loaded. Returns (local, partner, actions), where actions maps
    (side, k) to 'free', 'move', 'place', 'replace' or 'track' for every
    slot that changed.
    """
    scale = 1 << s
    noise = NOISE[s]
    threshold = thr_mult * noise * mean
    replace_margin = margin * noise * mean
    acc_dec = [b[0] for b in bins]
    acc_err = [b[1] for b in bins]
    taps = len(local)
    order = [('local', k) for k in range(taps)] + [('partner', k) for k in range(taps)]
    slots = {('local', k): tuple(local[k]) for k in range(taps)}
    slots.update({('partner', k): tuple(partner[k]) for k in range(taps)})

    # ESTIMATES
    estimate = {}
    for key in order:
        en, d, coef = slots[key]
        if not en:
            continue
        if key[0] == 'local':
            v = sums[key[1]] * LOCAL_SCALE * 16 + acc_dec[d - DELAY_MIN] * mean
        else:
            v = -coef * level * PARTNER_SCALE * scale + acc_dec[d - DELAY_MIN] * mean
        estimate[key] = abs(v)
    held = {slots[key][1] for key in estimate}
    actions = {}

    # FREE
    for key in order:
        if key in estimate and estimate[key] < threshold:
            slots[key] = (0, 0, 0)
            actions[key] = 'free'

    # MOVE
    for key in order:
        en, d, _ = slots[key]
        if not en:
            continue
        occupied = {slots[other][1] for other in order if slots[other][0]}
        best = None
        for nd in (d - 1, d + 1):
            if DELAY_MIN <= nd <= DELAY_MAX and nd not in occupied:
                if best is None or abs(acc_dec[nd - DELAY_MIN]) > abs(acc_dec[best - DELAY_MIN]):
                    best = nd
        if best is not None and abs(acc_dec[best - DELAY_MIN]) * mean > estimate[key] + replace_margin:
            slots[key] = (1, best, 0)
            actions[key] = 'move'

    # PLACE
    blocked = set()
    for d in held:
        blocked.update((d - 1, d, d + 1))
    candidate = None
    for n in range(BINS):
        if n + DELAY_MIN in blocked:
            continue
        if candidate is None or abs(acc_dec[n]) > abs(acc_dec[candidate]):
            candidate = n
    if candidate is not None and abs(acc_dec[candidate]) * mean > threshold:
        candidate_estimate = abs(acc_dec[candidate]) * mean
        r_local = 5 * abs(acc_err[candidate])
        r_partner = abs(acc_dec[candidate]) >> pshift
        side = 'partner' if r_partner < r_local else 'local'
        other = 'local' if side == 'partner' else 'partner'
        target = None
        for choice in (side, other):
            free = [k for k in range(taps) if not slots[(choice, k)][0]]
            if free:
                target = (choice, free[0])
                break
        if target is None:
            weakest = min(range(taps), key=lambda k: (estimate[(side, k)], k))
            if candidate_estimate > estimate[(side, weakest)]:
                target = (side, weakest)
        if target is not None:
            was_enabled = slots[target][0]
            slots[target] = (1, candidate + DELAY_MIN, 0)
            actions[target] = 'replace' if was_enabled else 'place'

    # TRACK PARTNER TAPS
    for k in range(taps):
        key = ('partner', k)
        en, d, t = slots[key]
        if not en or actions.get(key) in ('move', 'place', 'replace'):
            continue
        residual = acc_dec[d - DELAY_MIN]
        step = -1 if residual > noise else 1 if residual < -noise else 0
        stepped = min(max(t + step, -32), 31)
        if stepped != t:
            slots[key] = (1, d, stepped)
            actions[key] = 'track'

    new_local = [slots[('local', k)] for k in range(taps)]
    new_partner = [slots[('partner', k)] for k in range(taps)]
    return new_local, new_partner, actions


# RECEIVE PATH
class RxLane:
    """Receive path, correlator and placement controller from the enable on."""

    def __init__(self, taps=TAPS, level=32, s=4, thr_mult=8, margin=2, pshift=3,
                 search=False, track=False, ltaps=None):
        self.taps = taps
        self.level = level & 0xFF
        self.s = min(max(s, EPOCH_MIN), EPOCH_MAX)
        self.sweeps = 1 << self.s
        self.epoch_words = PHASES * self.sweeps
        self.thr_mult = thr_mult
        self.margin = margin
        self.pshift = pshift
        self.search = bool(search)
        self.track = bool(track)

        self.w = 0
        self.base = 0
        self.decisions = []
        self.error_signs = []
        self.errors = []
        self.y = []
        self.ltaps = [(0, 0, 0)] * taps
        self.local_slots = [(0, 0, 0)] * taps
        self.partner_slots = [(0, 0, 0)] * taps
        self.pending = [deque() for _ in range(taps)]
        self.sums = [0] * taps
        self.scheduled = None
        self.events = []
        self.ranks = []

        self.acc_dec = [0] * BINS
        self.acc_err = [0] * BINS
        self.final = {}
        self.sum_abs = {}
        self.means = {}
        self.epochs_ranked = 0
        self.mean = 0

        if ltaps is not None:
            self.set_manual(ltaps)

    # MANUAL TAPS
    def set_manual(self, ltaps):
        """Write LTAP; changed taps take effect from word self.w when search is 0.

        Each entry is (en, d, cfull) or an LTAP register value. A slot is loaded
        only when its LTAP entry changes, so a tracked manual tap keeps its
        coefficient across unrelated configuration writes.
        """
        entries = []
        for entry in ltaps:
            en, d, cfull = ltap_fields(entry) if isinstance(entry, int) else entry
            entries.append((1 if en else 0, d & 0x3FF, sext(cfull, 12)))
        entries += [(0, 0, 0)] * (self.taps - len(entries))
        for k, entry in enumerate(entries):
            if entry != self.ltaps[k] and not self.search:
                self._load('local', k, self._manual_slot(entry), 'manual')
        self.ltaps = entries

    def set_search(self, on):
        """Change CTRL.search from word self.w on."""
        on = bool(on)
        if on == self.search:
            return
        self.search = on
        if self.scheduled is not None:
            self.scheduled = self.scheduled[:5] + ({},)
        for k in range(self.taps):
            local = (0, 0, 0) if on else self._manual_slot(self.ltaps[k])
            self._load('local', k, local, 'search')
            self._load('partner', k, (0, 0, 0), 'search')

    def set_track(self, on):
        """Change CTRL.track; steps are taken for words from self.w on."""
        self.track = bool(on)

    def _manual_slot(self, entry):
        en, d, cfull = entry
        return (en, clamp_delay(d), cfull)

    def _load(self, side, k, slot, reason):
        if side == 'local':
            self.local_slots[k] = slot
            self.pending[k].clear()
            self.sums[k] = 0
        else:
            self.partner_slots[k] = slot
        self.events.append((self.w, side, k, reason, slot))

    # READERS
    def final_bins(self, epoch):
        return self.final[epoch]

    def live_bins(self):
        return list(zip(self.acc_dec, self.acc_err))

    def epoch_of(self, w):
        return (w - REFILL) // self.epoch_words if w >= REFILL else None

    def pass_word(self, epoch):
        """First word of the clearing sweep that reads epoch's final bins."""
        return REFILL + self.epoch_words * (epoch + 1)

    def apply_word(self, epoch):
        return self.pass_word(epoch) + 3 * PHASES

    # ONE WORD
    def word(self, samples):
        if isinstance(samples, int):
            samples = unpack_samples(samples)
        w = self.w
        level = self.level
        refill = w < REFILL

        # SLOT CHANGES DUE
        if self.scheduled is not None and self.scheduled[0] == w:
            self._apply(*self.scheduled[1:])
        for k in range(self.taps):
            queue = self.pending[k]
            while queue and queue[0][0] <= w - LMS_LAG:
                en, d, cfull = self.local_slots[k]
                self.local_slots[k] = (en, d, sat(cfull + queue.popleft()[1], 12))

        # RANKING PASS
        if not refill and (w - REFILL) % self.epoch_words == 0 and w > REFILL:
            self._rank((w - REFILL) // self.epoch_words - 1)

        # CANCELER
        start = SYMBOLS * w - self.base
        decisions = self.decisions
        y = list(samples)
        if not refill:
            for en, d, cfull in self.local_slots:
                c = cfull >> 4
                if en and c:
                    lo = start - d
                    y = [value - c * a for value, a in zip(y, decisions[lo:lo + SYMBOLS])]
        a_word = [slice_level(value, level) for value in y]
        e_word = [value - level * a for value, a in zip(y, a_word)]
        sg_word = [1 if e >= 0 else -1 for e in e_word]
        decisions.extend(a_word)
        self.error_signs.extend(sg_word)
        self.errors = e_word
        self.y = y

        # LMS STEPS
        if self.track and not refill:
            for k, (en, d, _) in enumerate(self.local_slots):
                if en:
                    lo = start - d
                    step = sign(sum(map(mul, sg_word, decisions[lo:lo + SYMBOLS])))
                    if step:
                        self.pending[k].append((w, step))

        # CORRELATOR
        if not refill:
            self._sum_coefficients(w)
            self._correlate(w, start, sg_word, e_word)

        self._trim()
        self.w = w + 1
        return a_word, not refill

    def run(self, words):
        return [self.word(samples) for samples in words]

    def _sum_coefficients(self, w):
        """Add c of word w to the sum of each enabled local slot whose bin the
        word feeds. A sum starts again at its word in the clearing sweep."""
        offset = w - REFILL
        phase = offset % PHASES
        clearing = offset % self.epoch_words < PHASES
        for k, (en, d, cfull) in enumerate(self.local_slots):
            if en and (d - DELAY_MIN) // BANKS == phase:
                self.sums[k] = (0 if clearing else self.sums[k]) + (cfull >> 4)

    def _correlate(self, w, start, sg_word, e_word):
        offset = w - REFILL
        phase = offset % PHASES
        epoch = offset // self.epoch_words
        clearing = offset % self.epoch_words < PHASES
        decisions = self.decisions
        error_signs = self.error_signs
        for b in range(BANKS):
            n = BANKS * phase + b
            lo = start - (DELAY_MIN + n)
            c_dec = sum(map(mul, sg_word, decisions[lo:lo + SYMBOLS]))
            c_err = sum(map(mul, sg_word, error_signs[lo:lo + SYMBOLS]))
            if clearing:
                self.acc_dec[n] = c_dec
                self.acc_err[n] = c_err
            else:
                self.acc_dec[n] = sat(self.acc_dec[n] + c_dec, 23)
                self.acc_err[n] = sat(self.acc_err[n] + c_err, 23)

        total = self.sum_abs.get(epoch, 0) + sum(map(abs, e_word))
        self.sum_abs[epoch] = min(total, (1 << 40) - 1)
        if (offset + 1) % self.epoch_words == 0:
            self.final[epoch] = self.live_bins()
            self.means[epoch] = min(self.sum_abs[epoch] >> self.s, 65535)

    def _rank(self, epoch):
        mean = self.means[epoch]
        local = list(self.local_slots)
        partner = list(self.partner_slots)
        actions = {}
        if self.search:
            local, partner, actions = rank_pass(
                self.final[epoch], mean, self.s, self.level, local, partner, list(self.sums),
                self.thr_mult, self.margin, self.pshift)
        self.scheduled = (self.apply_word(epoch), epoch, mean, local, partner, actions)
        self.ranks.append((self.w, epoch, mean, self.apply_word(epoch), actions))

    def _apply(self, epoch, mean, local, partner, actions):
        self.scheduled = None
        self.epochs_ranked += 1
        self.mean = mean
        for (side, k), action in sorted(actions.items()):
            if side == 'local':
                self._load(side, k, local[k], action)
            else:
                self._load(side, k, partner[k], action)

    def _trim(self):
        excess = len(self.decisions) - 40 * SYMBOLS
        if excess >= 20 * SYMBOLS:
            del self.decisions[:excess]
            del self.error_signs[:excess]
            self.base += excess


# TRANSMIT PATH
class TxLane:
    """Transmit path from the enable on."""

    def __init__(self, taps=TAPS, tx_taps=None):
        self.taps = taps
        self.v = 0
        self.history = []
        self.base = 0
        self.tx_taps = [(0, DELAY_MIN, 0)] * taps
        if tx_taps is not None:
            self.set_taps(tx_taps)

    def set_taps(self, tx_taps):
        """Set the transmit taps from word self.v on.

        Each entry is (en, d, t) or a tap word.
        """
        entries = []
        for entry in tx_taps:
            en, d, t = tap_fields(entry) if isinstance(entry, int) else entry
            entries.append((1 if en else 0, clamp_delay(d & 0x3FF), sext(t, 6)))
        entries += [(0, DELAY_MIN, 0)] * (self.taps - len(entries))
        self.tx_taps = entries[:self.taps]

    def word(self, levels):
        levels = unpack_symbols(levels) if isinstance(levels, int) else list(levels)
        v = self.v
        start = SYMBOLS * v - self.base
        history = self.history
        history.extend(levels)
        correction = [0] * SYMBOLS
        if v >= REFILL:
            for en, d, t in self.tx_taps:
                if en and t:
                    lo = start - d
                    correction = [c + t * a for c, a in zip(correction, history[lo:lo + SYMBOLS])]
        out = [TX_LEVEL[a] + sat(c, 6) for a, c in zip(levels, correction)]

        excess = len(history) - 20 * SYMBOLS
        if excess >= 20 * SYMBOLS:
            del history[:excess]
            self.base += excess
        self.v = v + 1
        return out

    def run(self, words):
        return [self.word(levels) for levels in words]


# PACKET FORMAT
def header(type, length, tag, addr):
    return (1 << 31) | (START_CODE << 24) | ((type & 0xF) << 20) | ((length & 0xF) << 16) \
        | ((tag & 0xFF) << 8) | (addr & 0xFF)


def header_fields(word):
    """Return (type, length, tag, addr) of a header word."""
    return (word >> 20) & 0xF, (word >> 16) & 0xF, (word >> 8) & 0xFF, word & 0xFF


def is_header(word):
    return (word >> 31) & 1 == 1 and (word >> 24) & 0x7F == START_CODE


def write_packet(addr, data, tag=0):
    return [header(TYPE_WRITE, 1, tag, addr), data & 0x7FFFFFFF]


def read_packet(addr, tag=0):
    return [header(TYPE_READ, 0, tag, addr)]


def tap_packet(slot, word, tag=0):
    return [header(TYPE_TAP_IN, 1, tag, slot), word & 0x7FFFFFFF]


def bin_read_packet(n, tag=0):
    return [header(TYPE_BIN_READ, 1, tag, 0), n & 0x1FF]


def bin_response(tag, code, acc_dec=0, acc_err=0, epoch=0):
    if code != BIN_DONE:
        acc_dec = acc_err = epoch = 0
    return [header(TYPE_BIN_RESPONSE, 3, tag, code), acc_dec & 0x7FFFFFFF,
            acc_err & 0x7FFFFFFF, epoch & 0xFFFF]


# PACKET PORT AND REGISTERS
class PacketPort:
    """Parser, register file and output arbiter of the MCLK domain."""

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.lslots = [0] * taps
        self.pslots = [0] * taps
        self.rx_valid = 0
        self.rx_enabled = 0
        self.tx_enabled = 0
        self.epochs = 0
        self.mean = 0
        self.reset()

    def reset(self):
        """mrst_n: registers to defaults, parser hunting, queues empty."""
        self.regs = {REG_CTRL: 0, REG_LEVEL: 32, REG_EPOCH: EPOCH_DEFAULT}
        for k in range(self.taps):
            self.regs[REG_LTAP + k] = 0
            self.regs[REG_TXTAP + k] = 0
        self.dropped = 0
        self.expect = None
        self.payload = []
        self.responses = deque()
        self.bin_tag = None
        self.partner_sent = [0] * self.taps
        self.status_sent = 0

    # STATUS IMAGE FROM RCLK AND TCLK
    def set_status(self, rx_valid=None, rx_enabled=None, tx_enabled=None,
                   epochs=None, mean=None, lslots=None, pslots=None):
        if rx_valid is not None:
            self.rx_valid = int(bool(rx_valid))
        if rx_enabled is not None:
            self.rx_enabled = int(bool(rx_enabled))
        if tx_enabled is not None:
            self.tx_enabled = int(bool(tx_enabled))
        if epochs is not None:
            self.epochs = epochs & 0xFFFF
        if mean is not None:
            self.mean = mean & 0xFFFF
        if lslots is not None:
            self.lslots = [s if isinstance(s, int) else ltap_word(*s) for s in lslots]
        if pslots is not None:
            self.pslots = [s if isinstance(s, int) else tap_word(*s) for s in pslots]

    def status_from_lane(self, lane):
        self.set_status(rx_valid=lane.w > REFILL, rx_enabled=1, epochs=lane.epochs_ranked,
                        mean=lane.mean, lslots=lane.local_slots, pslots=lane.partner_slots)

    def status_word(self):
        return (min(self.dropped, 0xFFFF) | (self.rx_valid << 16) | (self.rx_enabled << 17)
                | (self.tx_enabled << 18))

    # REGISTERS
    def read_register(self, addr):
        if addr in self.regs:
            return self.regs[addr]
        if addr == REG_STATUS:
            return self.status_word()
        if addr == REG_EPOCHS:
            return self.epochs
        if addr == REG_MEAN:
            return self.mean
        if REG_LSLOT <= addr < REG_LSLOT + self.taps:
            return self.lslots[addr - REG_LSLOT]
        if REG_PSLOT <= addr < REG_PSLOT + self.taps:
            return self.pslots[addr - REG_PSLOT]
        return 0

    def write_register(self, addr, data):
        if addr == REG_CTRL:
            self.regs[addr] = data & 0xF
        elif addr == REG_LEVEL:
            self.regs[addr] = data & 0xFF
        elif addr == REG_EPOCH:
            self.regs[addr] = data & 0xFFFFFF
        elif REG_LTAP <= addr < REG_LTAP + self.taps:
            self.regs[addr] = data & LTAP_MASK
        elif REG_TXTAP <= addr < REG_TXTAP + self.taps:
            self.regs[addr] = data & TAP_WORD_MASK

    @property
    def ctrl(self):
        control = self.regs[REG_CTRL]
        return {'rx_enable': control & 1, 'tx_enable': (control >> 1) & 1,
                'search': (control >> 2) & 1, 'track': (control >> 3) & 1}

    def rx_config(self):
        """RxLane arguments that the configuration registers select."""
        s, thr_mult, margin, pshift = epoch_fields(self.regs[REG_EPOCH])
        control = self.ctrl
        return {'taps': self.taps, 'level': self.regs[REG_LEVEL], 's': s,
                'thr_mult': thr_mult, 'margin': margin, 'pshift': pshift,
                'search': bool(control['search']), 'track': bool(control['track']),
                'ltaps': [ltap_fields(self.regs[REG_LTAP + k]) for k in range(self.taps)]}

    def tx_taps(self):
        return [tap_fields(self.regs[REG_TXTAP + k]) for k in range(self.taps)]

    # PARSER
    @property
    def ready(self):
        return not self.responses and self.bin_tag is None

    def feed(self, word, last=False):
        """Take one pkt_in word; return the effects of the packets it ends."""
        effects = []
        if self.expect is not None:
            if (word >> 31) & 1:
                effects.append(self._drop())
            else:
                self.payload.append(word)
                if len(self.payload) < self.expect[1]:
                    if last:
                        effects.append(self._drop())
                    return effects
                if not last:
                    effects.append(self._drop())
                    return effects
                effects += self._execute(*self.expect, self.payload)
                self.expect = None
                return effects

        if not is_header(word):
            return effects
        kind, length, tag, addr = header_fields(word)
        if INPUT_LENGTH.get(kind) != length:
            effects.append(self._drop())
        elif length == 0:
            effects += self._execute(kind, length, tag, addr, []) if last else [self._drop()]
        elif last:
            effects.append(self._drop())
        else:
            self.expect = (kind, length, tag, addr)
            self.payload = []
        return effects

    def _drop(self):
        self.expect = None
        self.payload = []
        self.dropped = min(self.dropped + 1, 0xFFFF)
        return ('drop',)

    def _execute(self, kind, length, tag, addr, payload):
        if kind == TYPE_WRITE:
            self.write_register(addr, payload[0])
            return [('write', addr, payload[0] & 0x7FFFFFFF)]
        if kind == TYPE_READ:
            data = self.read_register(addr)
            self.responses.append([header(TYPE_READ_RESPONSE, 1, tag, addr), data])
            return [('read', tag, addr)]
        if kind == TYPE_TAP_IN:
            if addr < self.taps:
                self.write_register(REG_TXTAP + addr, payload[0])
            return [('tap', addr, payload[0] & TAP_WORD_MASK)]
        n = payload[0] & 0x1FF
        if not self.ctrl['rx_enable']:
            self.responses.append(bin_response(tag, BIN_DISABLED))
        else:
            self.bin_tag = tag
        return [('bin', tag, n)]

    # BIN REPLIES FROM RCLK
    def bin_reply(self, tag, acc_dec, acc_err, epoch):
        """Take a bin reply; a reply whose tag is not outstanding is discarded."""
        if self.bin_tag != tag:
            return False
        self.bin_tag = None
        self.responses.append(bin_response(tag, BIN_DONE, acc_dec, acc_err, epoch))
        return True

    def bin_timeout(self):
        if self.bin_tag is not None:
            self.responses.append(bin_response(self.bin_tag, BIN_TIMEOUT))
            self.bin_tag = None

    # OUTPUT ORDER
    def pending_output(self):
        """The packet that pkt_out sends next, or None; nothing is consumed."""
        if self.responses:
            return self.responses[0]
        for k in range(self.taps):
            if self.pslots[k] != self.partner_sent[k]:
                return [header(TYPE_TAP_OUT, 1, 0, k), self.pslots[k]]
        if self.status_word() != self.status_sent:
            return [header(TYPE_STATUS, 1, 0, 0), self.status_word()]
        return None

    def next_output(self):
        """Start the next packet on pkt_out and return its words."""
        if self.responses:
            return self.responses.popleft()
        packet = self.pending_output()
        if packet is None:
            return None
        kind, _, _, addr = header_fields(packet[0])
        if kind == TYPE_TAP_OUT:
            self.partner_sent[addr] = packet[1]
        else:
            self.status_sent = packet[1]
        return packet

    def drain(self):
        packets = []
        while True:
            packet = self.next_output()
            if packet is None:
                return packets
            packets.append(packet)
