import random
import sys
import time
from pathlib import Path

if __package__ in (None, ''):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.fte_model import (
    BIN_DISABLED, BIN_TIMEOUT, BINS, DELAY_MIN, EPOCH_DEFAULT, LMS_LAG, NOISE, REFILL,
    REG_CTRL, REG_EPOCH, REG_LEVEL, REG_LTAP, REG_STATUS, REG_TXTAP, SYMBOLS,
    TYPE_READ_RESPONSE, TYPE_STATUS, TYPE_TAP_OUT, TX_LEVEL, PacketPort, RxLane, TxLane,
    bin_read_packet, bin_response, gray_decode, gray_encode, header, header_fields,
    pack_samples, pack_symbols, rank_pass, read_packet, sat, sign, slice_level, tap_packet,
    tap_word, unpack_samples, unpack_symbols, write_packet)

LEVELS = (-3, -1, 1, 3)


# CHANNEL
def run_channel(lane, words, echoes, seed, moves=None, noise_draws=2):
    """Drive lane with random symbols through echoes, noise and a partner transmitter.

    The partner applies the lane's partner slots in force for each word. Noise is
    the sum of noise_draws uniform integers in [-2, 2].
    """
    rng = random.Random(seed)
    partner = TxLane(taps=lane.taps)
    scale = lane.level / 32
    sent = []
    errors = 0
    moves = dict(moves or {})
    for w in range(words):
        echoes = moves.get(w, echoes)
        partner.set_taps(lane.partner_slots)
        levels = [rng.choice(LEVELS) for _ in range(SYMBOLS)]
        out = partner.word(levels)
        sent.extend(levels)
        samples = []
        for j in range(SYMBOLS):
            i = SYMBOLS * w + j
            value = out[j] * scale
            for d, r in echoes:
                if i >= d:
                    value += r * sent[i - d]
            value += sum(rng.randint(-2, 2) for _ in range(noise_draws))
            samples.append(max(-128, min(127, round(value))))
        decisions, valid = lane.word(samples)
        if valid:
            errors += sum(a != b for a, b in zip(decisions, levels))
    return errors


def enabled_delays(lane):
    return sorted(d for en, d, _ in lane.local_slots + lane.partner_slots if en)


# SYMBOL CODING AND SLICER
def test_gray_and_packing():
    assert [gray_decode(b) for b in (0b00, 0b01, 0b11, 0b10)] == [-3, -1, 1, 3]
    assert [gray_encode(a) for a in LEVELS] == [0b00, 0b01, 0b11, 0b10]

    levels = [LEVELS[j % 4] for j in range(SYMBOLS)]
    word = pack_symbols(levels)
    assert word & 0xF == 0b0100
    assert unpack_symbols(word) == levels

    samples = [(-128 + 5 * j) for j in range(SYMBOLS)]
    word = pack_samples(samples)
    assert word & 0xFF == 0x80
    assert (word >> 8) & 0xFF == 0x85
    assert word < 1 << 400
    assert unpack_samples(word) == samples


def test_slicer():
    table = [(64, 3), (63, 1), (1, 1), (0, 1), (-1, -1), (-64, -1), (-65, -3), (2047, 3), (-2048, -3)]
    for y, a in table:
        assert slice_level(y, 32) == a, y
    assert slice_level(0, 0) == 3
    assert slice_level(-1, 0) == -3


# CANCELER
def test_single_echo_cancels_exactly():
    level = 22
    rng = random.Random(7)
    lane = RxLane(level=level, ltaps=[(1, 300, 20 * 16)])
    sent = []
    for w in range(40):
        choices = (-1, 1) if w < REFILL else LEVELS
        levels = [rng.choice(choices) for _ in range(SYMBOLS)]
        sent.extend(levels)
        samples = []
        for j in range(SYMBOLS):
            i = SYMBOLS * w + j
            samples.append(level * levels[j] + (20 * sent[i - 300] if i >= 300 else 0))
        assert max(map(abs, samples)) <= 127
        decisions, valid = lane.word(samples)
        assert decisions == levels
        assert valid == (w >= REFILL)
        if valid:
            assert lane.errors == [0] * SYMBOLS
            assert lane.y == [level * a for a in levels]
    assert lane.sum_abs[0] == 0


def test_refill_masking():
    rng = random.Random(3)
    samples = [[rng.randint(-128, 127) for _ in range(SYMBOLS)] for _ in range(REFILL)]
    samples.append([0] * SYMBOLS)
    masked = RxLane(ltaps=[(1, 611, 10 * 16)])
    plain = RxLane()
    history = []
    for w, x in enumerate(samples):
        decisions, valid = masked.word(x)
        reference, _ = plain.word(x)
        assert valid == (w == REFILL)
        if w < REFILL:
            assert decisions == reference
            assert masked.y == x
            history.extend(decisions)
    expected = [slice_level(-10 * history[39 + j], 32) for j in range(SYMBOLS)]
    assert decisions == expected


def test_lms_steps_and_lag():
    rng = random.Random(11)
    lane = RxLane(track=True, ltaps=[(1, 200, 3 * 16), (1, 420, -40)])
    history = []
    error_signs = []
    steps = {0: [], 1: []}
    cfull = {0: [], 1: []}
    for w in range(120):
        x = [rng.randint(-120, 120) for _ in range(SYMBOLS)]
        decisions, _ = lane.word(x)
        for k in (0, 1):
            cfull[k].append(lane.local_slots[k][2])
        history.extend(decisions)
        error_signs.extend(1 if e >= 0 else -1 for e in lane.errors)
        for k, d in ((0, 200), (1, 420)):
            if w >= REFILL:
                i0 = SYMBOLS * w
                total = sum(error_signs[i0 + j] * history[i0 + j - d] for j in range(SYMBOLS))
                steps[k].append(sign(total))
    for k, start in ((0, 48), (1, -40)):
        value = start
        for w in range(120):
            if w - LMS_LAG >= REFILL:
                value = sat(value + steps[k][w - LMS_LAG - REFILL], 12)
            assert cfull[k][w] == value, (k, w)


def test_coefficient_sums():
    # Slot 0 is tracked across epochs; slot 1 is rewritten in the middle of
    # an epoch and sums only from its new entry on.
    s = 2
    lane = RxLane(s=s, track=True, ltaps=[(1, 230, -9), (1, 611, 40)])
    rng = random.Random(13)
    rewrite = REFILL + lane.epoch_words + 50
    applied = {0: [], 1: []}
    checked = 0
    for w in range(REFILL + 4 * lane.epoch_words):
        if w == rewrite:
            lane.set_manual([(1, 230, -9), (1, 140, -70)])
        lane.word([rng.randint(-120, 120) for _ in range(SYMBOLS)])
        for k in (0, 1):
            applied[k].append(lane.local_slots[k])
        if w >= REFILL and (w + 1 - REFILL) % lane.epoch_words == 0:
            first = w + 1 - lane.epoch_words
            for k in (0, 1):
                start = max(first, rewrite) if k == 1 and w >= rewrite else first
                expected = sum(cfull >> 4 for v, (_, d, cfull) in enumerate(applied[k])
                               if v >= start and (v - REFILL) % 32 == (d - DELAY_MIN) // 16)
                assert lane.sums[k] == expected, (w, k, lane.sums[k], expected)
                checked += 1
    assert checked == 8 and len({cfull for _, _, cfull in applied[0]}) > 1


# CORRELATOR
def test_correlator_bins_match_direct_sum():
    s = 2
    lane = RxLane(s=s)
    rng = random.Random(5)
    sent = []
    history = []
    errors = []
    words = REFILL + lane.epoch_words + 32
    for w in range(words):
        levels = [rng.choice(LEVELS) for _ in range(SYMBOLS)]
        sent.extend(levels)
        x = []
        for j in range(SYMBOLS):
            i = SYMBOLS * w + j
            echo = 6 * sent[i - 300] if i >= 300 else 0
            x.append(32 * levels[j] + echo + rng.randint(-3, 3))
        decisions, _ = lane.word(x)
        history.extend(decisions)
        errors.extend(lane.errors)
        if w == REFILL + lane.epoch_words - 1:
            live_at_end = lane.live_bins()

    def sgn(v):
        return 1 if v >= 0 else -1

    def direct(first, last, n):
        d = DELAY_MIN + n
        acc_dec = acc_err = 0
        for w in range(first, last):
            if (w - REFILL) % 32 != n // 16:
                continue
            for i in range(SYMBOLS * w, SYMBOLS * w + SYMBOLS):
                acc_dec += sgn(errors[i]) * history[i - d]
                acc_err += sgn(errors[i]) * sgn(errors[i - d])
        return acc_dec, acc_err

    epoch_end = REFILL + lane.epoch_words
    final = lane.final_bins(0)
    assert final == live_at_end
    for n in range(BINS):
        assert final[n] == direct(REFILL, epoch_end, n), n
    assert max(range(BINS), key=lambda n: abs(final[n][0])) == 300 - DELAY_MIN

    clearing = lane.live_bins()
    for n in range(0, BINS, 7):
        assert clearing[n] == direct(epoch_end, epoch_end + 32, n), n

    total = sum(abs(e) for e in errors[SYMBOLS * REFILL:SYMBOLS * epoch_end])
    assert lane.sum_abs[0] == total
    assert lane.means[0] == min(total >> s, 65535)


# PLACEMENT CONTROLLER
def bins_with(values, errors=None):
    bins = [(0, 0)] * BINS
    for d, value in values.items():
        bins[d - DELAY_MIN] = (value, (errors or {}).get(d, 0))
    return bins


EMPTY = [(0, 0, 0)] * 4
NO_SUMS = [0] * 4


def held_sums(local, s):
    """Coefficient sums of local slots that held their coefficient for a whole epoch."""
    return [(cfull >> 4) << s if en else 0 for en, _, cfull in local]


def test_rank_place_side_and_threshold():
    s, mean = 2, 1000
    threshold = 8 * NOISE[s]
    bins = bins_with({250: threshold + 1, 470: -(threshold + 40)}, errors={470: 1})
    local, partner, actions = rank_pass(bins, mean, s, 32, EMPTY, EMPTY, NO_SUMS)
    assert actions == {('local', 0): 'place'}
    assert local[0] == (1, 470, 0)

    bins = bins_with({470: threshold}, errors={470: 0})
    assert rank_pass(bins, mean, s, 32, EMPTY, EMPTY, NO_SUMS)[2] == {}

    # 800 >> 3 against 5 * abs(C_err): a tie goes local.
    bins = bins_with({300: 800}, errors={300: -20})
    assert rank_pass(bins, mean, s, 32, EMPTY, EMPTY, NO_SUMS)[2] == {('local', 0): 'place'}
    bins = bins_with({300: 800}, errors={300: -21})
    _, partner, actions = rank_pass(bins, mean, s, 32, EMPTY, EMPTY, NO_SUMS)
    assert actions == {('partner', 0): 'place'} and partner[0] == (1, 300, 0)


def test_rank_free_move_track():
    s, mean = 2, 1000
    local = [(1, 300, 16 * 6), (1, 400, 16 * 6), (0, 0, 0), (0, 0, 0)]
    partner = [(1, 500, -31), (1, 550, 31), (1, 200, 0), (0, 0, 0)]
    bins = bins_with({301: 500, 500: 100, 550: -100, 200: 10, 399: 9000})
    new_local, new_partner, actions = rank_pass(bins, mean, s, 32, local, partner, held_sums(local, s))
    assert actions[('local', 1)] == 'move' and new_local[1] == (1, 399, 0)
    assert ('local', 0) not in actions
    assert actions[('partner', 0)] == 'track' and new_partner[0] == (1, 500, -32)
    assert ('partner', 1) not in actions
    assert actions[('partner', 2)] == 'free' and new_partner[2] == (0, 0, 0)

    # Two slots share one free neighbour, and the first in slot order takes it.
    local = [(1, 300, 16), (1, 302, 16), (0, 0, 0), (0, 0, 0)]
    bins = bins_with({300: -25, 302: -25, 301: 9000})
    new_local, _, actions = rank_pass(bins, mean, s, 32, local, EMPTY, held_sums(local, s))
    assert new_local[0] == (1, 301, 0) and actions == {('local', 0): 'move'}

    # Margin edge: U = 1 * 32 * 7958 * 4 * 1 and MG = 2 * 32 * 1000.
    partner = [(1, 300, -1), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    for value, moved in ((1082, False), (1083, True)):
        bins = bins_with({300: 0, 299: value, 301: -value})
        _, new_partner, actions = rank_pass(bins, mean, s, 32, EMPTY, partner, NO_SUMS)
        assert (actions.get(('partner', 0)) == 'move') == moved
        if moved:
            assert new_partner[0] == (1, 299, 0)


def test_rank_counts_coefficient_sum():
    # A slot that cancels a 1 LSB echo leaves its bin near 0. Its coefficient
    # sum of -64 over the 64 sweeps keeps it, wherever cfull stood at the
    # start of the pass (here C_dec = 48 at M = 1004, TH = 2,024,064).
    s, mean = 6, 1004
    local = [(1, 171, 0), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    bins = bins_with({171: 48})
    kept = rank_pass(bins, mean, s, 40, local, EMPTY, [-64, 0, 0, 0], thr_mult=16)
    assert kept[2] == {}
    freed = rank_pass(bins, mean, s, 40, local, EMPTY, NO_SUMS, thr_mult=16)
    assert freed[2] == {('local', 0): 'free'}

    # At M = 15916 a sum of 3 and C_dec = 16 x 123 give U = TH exactly.
    mean = 15916
    for value, action in ((16 * 123 - 2, {('local', 0): 'free'}), (16 * 123, {})):
        bins = bins_with({171: value})
        assert rank_pass(bins, mean, s, 40, local, EMPTY, [3, 0, 0, 0], thr_mult=16)[2] == action


def test_rank_replace_weakest():
    s, mean = 2, 1000
    local = [(1, 200 + 10 * k, 16 * (8 - k)) for k in range(4)]
    partner = [(1, 400 + 10 * k, -20) for k in range(4)]
    bins = bins_with({600: 6000}, errors={600: 0})
    new_local, _, actions = rank_pass(bins, mean, s, 32, local, partner, held_sums(local, s))
    assert actions[('local', 3)] == 'replace' and new_local[3] == (1, 600, 0)

    bins = bins_with({600: 300}, errors={600: 0})
    assert 'replace' not in rank_pass(bins, mean, s, 32, local, partner, held_sums(local, s))[2].values()

    # The partner side is full, so the lowest free local slot is taken.
    local = [(1, 200, 64), (0, 0, 0), (0, 0, 0), (0, 0, 0)]
    bins = bins_with({600: 300}, errors={600: 100})
    new_local, _, actions = rank_pass(bins, mean, s, 32, local, partner, held_sums(local, s))
    assert actions == {('local', 1): 'place'} and new_local[1] == (1, 600, 0)


def test_full_search_places_two_echoes():
    # Echoes of 24 and -16 LSB close the eye of 8-bit samples, so the
    # decision-directed loop cannot acquire them; a quarter of each is used.
    taps = 4
    for seed in (1, 2):
        lane = RxLane(taps=taps, s=2, search=True, track=True)
        epochs = 3 * taps
        run_channel(lane, REFILL + lane.epoch_words * epochs, [(250, 6), (470, -4)], seed)
        settled = lane.apply_word(2 * taps - 1)
        placed = [event for event in lane.events if event[3] in ('place', 'replace', 'move', 'free')]
        assert placed and all(event[0] <= settled for event in placed), placed
        assert placed[0][0] == lane.apply_word(0) == REFILL + lane.epoch_words + 96
        assert all((event[0] - lane.apply_word(0)) % lane.epoch_words == 0 for event in lane.events)
        assert enabled_delays(lane) == [250, 470]
        assert lane.epochs_ranked == epochs - 1
        for en, d, cfull in lane.local_slots:
            if en and d == 250:
                assert 80 <= cfull <= 120
        for en, d, t in lane.partner_slots:
            if en and d == 250:
                assert -7 <= t <= -5
            if en and d == 470:
                assert 3 <= t <= 5


def test_neighbour_move():
    lane = RxLane(s=2, search=True, track=True)
    move_word = REFILL + lane.epoch_words * 5 + 40
    run_channel(lane, REFILL + lane.epoch_words * 12, [(300, 6)], seed=2,
                moves={move_word: [(301, 6)]})
    before = [event for event in lane.events if event[0] <= move_word]
    after = [event for event in lane.events if event[0] > move_word and event[3] != 'track']
    assert [event[4][1] for event in before if event[3] == 'place'] == [300]
    assert after[0][3] == 'free' and after[-1][3] in ('place', 'move') and after[-1][4][1] == 301
    assert after[-1][0] <= lane.apply_word(8)
    assert enabled_delays(lane) == [301]


def test_cancelled_echo_keeps_its_slot():
    # An echo of -1 LSB is cancelled exactly by c = -1, and LMS then moves
    # cfull between -16 and 0 on noise alone. The slot's estimate must hold
    # the echo whatever cfull reads at the start of a pass.
    level, d, passes = 40, 171, 3
    lane = RxLane(taps=3, level=level, s=6, thr_mult=16, margin=2, pshift=3, search=True, track=True)
    rng = random.Random(1)
    sent = []
    for w in range(REFILL + lane.epoch_words * passes + 100):
        levels = [rng.choice(LEVELS) for _ in range(SYMBOLS)]
        sent.extend(levels)
        base = SYMBOLS * w
        lane.word([round(level * levels[j] - (sent[base + j - d] if base + j >= d else 0) + rng.gauss(0, 0.7))
                   for j in range(SYMBOLS)])
    changes = [(event[3], event[4]) for event in lane.events if event[3] != 'search']
    assert changes == [('place', (1, d, 0))], changes
    assert lane.epochs_ranked == passes and lane.local_slots[0][:2] == (1, d)


# TRANSMIT PATH
def test_transmit_tap_at_611():
    rng = random.Random(9)
    lane = TxLane(tx_taps=[(1, 611, 5)])
    sent = []
    for v in range(REFILL + 1):
        levels = [rng.choice(LEVELS) for _ in range(SYMBOLS)]
        sent.extend(levels)
        out = lane.word(levels)
        if v < REFILL:
            assert out == [TX_LEVEL[a] for a in levels]
    i = SYMBOLS * REFILL
    assert out[0] == TX_LEVEL[sent[i]] + 5 * sent[i - 611]

    lane = TxLane(tx_taps=[(1, 611, 31), (1, 600, 31), (1, 100, -32)])
    ones = [3] * SYMBOLS
    for v in range(REFILL + 1):
        out = lane.word(ones)
    assert out == [96 + 31] * SYMBOLS
    lane.set_taps([tap_word(1, 611, -32), tap_word(1, 700, -32), (0, 300, 31)])
    assert lane.tx_taps[1] == (1, 611, -32)
    assert lane.word(ones) == [96 - 32] * SYMBOLS
    assert unpack_samples(pack_samples(out)) == out


# PACKET PORT
def feed_packet(port, words):
    effects = []
    for index, word in enumerate(words):
        effects += port.feed(word, index == len(words) - 1)
    return effects


def test_packet_registers():
    port = PacketPort()
    assert port.read_register(REG_EPOCH) == EPOCH_DEFAULT
    assert port.read_register(REG_LEVEL) == 32
    assert feed_packet(port, write_packet(REG_LTAP + 1, (1 << 30) | (700 << 16) | 0xFFF)) == \
        [('write', REG_LTAP + 1, (1 << 30) | (700 << 16) | 0xFFF)]
    assert port.rx_config()['ltaps'][1] == (1, 700, -1)
    feed_packet(port, write_packet(REG_STATUS, 5))
    feed_packet(port, write_packet(0x05, 5))
    feed_packet(port, write_packet(REG_CTRL, 0x7FFFFFFF))
    assert port.read_register(REG_STATUS) == 0
    assert port.read_register(0x05) == 0
    assert port.read_register(REG_CTRL) == 0xF
    assert port.dropped == 0

    assert feed_packet(port, read_packet(REG_CTRL, tag=0x33)) == [('read', 0x33, REG_CTRL)]
    assert not port.ready
    assert port.next_output() == [header(TYPE_READ_RESPONSE, 1, 0x33, REG_CTRL), 0xF]

    assert feed_packet(port, tap_packet(2, tap_word(1, 611, -3))) == [('tap', 2, tap_word(1, 611, -3))]
    assert port.tx_taps()[2] == (1, 611, -3)
    feed_packet(port, write_packet(REG_TXTAP + 2, tap_word(1, 100, 4)))
    assert port.tx_taps()[2] == (1, 100, 4)


def test_packet_drop_rules():
    port = PacketPort()
    assert port.feed(0x12345, False) == []
    assert port.feed(header(1, 1, 0, REG_LEVEL) ^ (1 << 25), False) == []
    assert port.dropped == 0

    cases = [
        [(header(3, 1, 0, 0), False), (0, True)],
        [(header(1, 0, 0, REG_LEVEL), True)],
        [(header(1, 1, 0, REG_LEVEL), True)],
        [(header(2, 0, 0, REG_LEVEL), False)],
        [(header(1, 1, 0, REG_LEVEL), False), (7, False), (8, True)],
    ]
    for number, case in enumerate(cases, 1):
        effects = []
        for word, last in case:
            effects += port.feed(word, last)
        assert effects == [('drop',)], case
        assert port.dropped == number
        assert port.read_register(REG_LEVEL) == 32

    effects = port.feed(header(1, 1, 0, REG_LEVEL), False)
    effects += port.feed(read_packet(REG_LEVEL, tag=9)[0], True)
    assert effects == [('drop',), ('read', 9, REG_LEVEL)]
    assert port.dropped == 6
    assert port.next_output()[1] == 32

    assert feed_packet(port, write_packet(REG_LEVEL, 77)) == [('write', REG_LEVEL, 77)]
    assert port.read_register(REG_LEVEL) == 77
    port.reset()
    assert port.read_register(REG_LEVEL) == 32 and port.dropped == 0


def test_packet_bin_read_and_output_order():
    port = PacketPort()
    assert feed_packet(port, bin_read_packet(200, tag=4)) == [('bin', 4, 200)]
    assert port.next_output() == bin_response(4, BIN_DISABLED)
    assert port.next_output() is None

    feed_packet(port, write_packet(REG_CTRL, 1))
    feed_packet(port, bin_read_packet(200, tag=5))
    assert not port.ready
    assert not port.bin_reply(4, 1, 2, 3)
    assert port.bin_reply(5, -300, 12, 0x12345)
    packet = port.next_output()
    assert packet == [header(8, 3, 5, 0), (-300) & 0x7FFFFFFF, 12, 0x2345]
    assert port.ready

    feed_packet(port, bin_read_packet(3, tag=6))
    port.bin_timeout()
    assert not port.bin_reply(6, 1, 1, 1)
    assert port.next_output() == bin_response(6, BIN_TIMEOUT)

    port.set_status(rx_valid=1, rx_enabled=1, pslots=[(0, 0, 0), (1, 470, 4), (1, 250, -6), (0, 0, 0)])
    port.feed(0x55, True)
    feed_packet(port, [header(5, 0, 0, 0)])
    feed_packet(port, read_packet(0x39, tag=1))
    packets = port.drain()
    kinds = [header_fields(packet[0])[0] for packet in packets]
    assert kinds == [TYPE_READ_RESPONSE, TYPE_TAP_OUT, TYPE_TAP_OUT, TYPE_STATUS]
    assert packets[0][1] == tap_word(1, 470, 4)
    assert [header_fields(packet[0])[3] for packet in packets[1:3]] == [1, 2]
    assert packets[3][1] == 1 | (1 << 16) | (1 << 17)
    assert port.drain() == []


# RUNNER
if __name__ == '__main__':
    tests = [(name, item) for name, item in list(globals().items()) if name.startswith('test_')]
    start = time.perf_counter()
    failed = 0
    for name, test in tests:
        began = time.perf_counter()
        try:
            test()
            result = 'ok'
        except Exception as exc:
            failed += 1
            result = 'FAIL %s: %s' % (type(exc).__name__, exc)
        print('%-44s %6.2f s  %s' % (name, time.perf_counter() - began, result))
    print('%d tests, %d failed, %.1f s' % (len(tests), failed, time.perf_counter() - start))
    sys.exit(1 if failed else 0)
