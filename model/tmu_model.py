#!/usr/bin/env python3

import argparse
import math
import sys

KEY_ELEMENTS = 128
MAX_TOKENS = 256
MAX_MERGE = 64

THRESHOLD_RESET = 0x8000
CAP_THRESHOLD = 1 << 24
CAP_KEY_ERROR_IRQ = 1 << 25

# IRQ_ENABLE bits, in the order of the STATUS bits that they enable
IRQ_DONE = 1 << 0
IRQ_ABORTED = 1 << 1
IRQ_KEY_ERROR = 1 << 2

STATUS_BUSY = 1 << 0
STATUS_DONE = 1 << 2
STATUS_ABORTED = 1 << 3
STATUS_KEY_ERROR = 1 << 4

BF16_NAN = 0x7FC0
BF16_ONE = 0x3F80


# reciprocal norm

def mantissa(index):
    return math.isqrt((1 << 31) // (2 * index + 1))


MANTISSA = [mantissa(index) for index in range(64, 256)]


def sum_of_squares(key):
    return sum(value * value for value in key)


def reciprocal_norm(ss):
    if ss == 0:
        return 0
    z = 10
    while (ss << (2 * z)) >= 1 << 22:
        z -= 1
    index = (ss << (2 * z)) >> 14
    return (z << 12) | MANTISSA[index - 64]


# score

def dot_product(key_a, key_b):
    return sum(a * b for a, b in zip(key_a, key_b))


def score(dot, norm_a, norm_b):
    z_a, m_a = norm_a >> 12, norm_a & 0xFFF
    z_b, m_b = norm_b >> 12, norm_b & 0xFFF
    value = (dot * m_a * m_b) >> (30 - z_a - z_b)
    assert -(1 << 15) <= value < 1 << 15
    return value


# edges and selection

def best_edges(keys, norms):
    edges = []
    for a in range((len(keys) + 1) // 2):
        best = None
        for b in range(len(keys) // 2):
            value = score(dot_product(keys[2 * a], keys[2 * b + 1]), norms[2 * a], norms[2 * b + 1])
            if best is None or value > best[0]:
                best = (value, b)
        edges.append((best[0], a, best[1]))
    return edges


def signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def eligible(edge, threshold):
    return edge[0] >= signed16(threshold)


def merge_list(edges, r, threshold=THRESHOLD_RESET):
    """The first m = min(r, NA, E) eligible edges in selector order."""
    ordered = sorted(edges, key=lambda edge: (-edge[0], edge[1]))
    chosen = [edge for edge in ordered if eligible(edge, threshold)]
    return chosen[:min(r, len(edges))]


# bf16 arithmetic

def bf16_decode(bits):
    """Return (sign, magnitude, exponent) with value = (-1)^sign x magnitude x 2^exponent.

    Subnormals come back as zero of their sign. Inf and NaN are not accepted.
    """
    sign = bits >> 15
    field = (bits >> 7) & 0xFF
    assert field != 0xFF
    if field == 0:
        return sign, 0, 0
    return sign, 0x80 | (bits & 0x7F), field - 134


def bf16_round(sign, magnitude, exponent):
    if magnitude == 0:
        return sign << 15
    shift = magnitude.bit_length() - 8
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 0x100:
            kept = 0x80
            shift += 1
    else:
        kept = magnitude << -shift
    field = exponent + shift + 134
    if field < 1:
        return sign << 15
    if field > 254:
        return (sign << 15) | 0x7F80
    return (sign << 15) | (field << 7) | (kept & 0x7F)


def bf16_is_special(bits):
    return (bits >> 7) & 0xFF == 0xFF


def bf16_mul(x, w):
    x_sign, x_mag, x_exp = bf16_decode(x)
    w_sign, w_mag, w_exp = bf16_decode(w)
    if x_mag == 0 or w_mag == 0:
        return x_sign << 15
    return bf16_round(x_sign ^ w_sign, x_mag * w_mag, x_exp + w_exp)


def bf16_add(p, q):
    p_sign, p_mag, p_exp = bf16_decode(p)
    q_sign, q_mag, q_exp = bf16_decode(q)
    if p_mag == 0 and q_mag == 0:
        return (p_sign & q_sign) << 15
    exponent = min(p_exp, q_exp)
    total = (-1) ** p_sign * (p_mag << (p_exp - exponent)) + (-1) ** q_sign * (q_mag << (q_exp - exponent))
    if total == 0:
        return 0
    return bf16_round(int(total < 0), abs(total), exponent)


def weight(x, y):
    if x == 0:
        return 0
    if x == y:
        return BF16_ONE

    # x / y truncated to 8 significant bits, as q x 2^-shift with q in [128, 256)
    shift = 7 + y.bit_length() - x.bit_length()
    while (x << shift) // y < 0x80:
        shift += 1
    while (x << shift) // y >= 0x100:
        shift -= 1
    kept = (x << shift) // y
    return ((134 - shift) << 7) | (kept & 0x7F)


def merge_element(x_a, x_b, w_a, w_b):
    if bf16_is_special(x_a) or bf16_is_special(x_b):
        return BF16_NAN
    return bf16_add(bf16_mul(x_a, w_a), bf16_mul(x_b, w_b))


# layers and runs

class Layer:
    def __init__(self, tokens, parity, threshold):
        self.tokens = tokens
        self.parity = parity
        self.threshold = threshold
        self.eligible = 0
        self.keys = []
        self.edges = []
        self.pairs = []
        self.gather = []
        self.act_before = []
        self.act_after = []


class Tmu:
    """Keeps what survives from one layer to the next: the parity and the two size memories."""

    def __init__(self):
        self.parity = 0
        self.sizes = [[None] * MAX_TOKENS, [None] * MAX_TOKENS]

    def core_reset(self):
        self.parity = 0

    def run(self, tokens, layers, r, new_seq, source, threshold=THRESHOLD_RESET):
        """Process one run. source(layer_number, tokens) gives that layer's keys and activations.

        threshold is the copy of THRESHOLD taken at START, which holds for every layer of the run.
        """
        assert 2 <= tokens <= MAX_TOKENS and 1 <= layers <= 255 and 0 <= r <= MAX_MERGE
        assert 0 <= threshold <= 0xFFFF
        if new_seq:
            self.parity = 0
        results = []
        for number in range(layers):
            keys, act = source(number, tokens)
            layer = self.layer(keys, act, r, new_seq and number == 0, threshold)
            results.append(layer)
            tokens = len(layer.gather)
            if tokens < 2:
                break
        return results

    def layer(self, keys, act, r, size_init, threshold=THRESHOLD_RESET):
        tokens = len(keys)
        current = self.sizes[self.parity]
        following = self.sizes[1 - self.parity]
        layer = Layer(tokens, self.parity, threshold)
        layer.keys = keys

        # keys
        norms = [reciprocal_norm(sum_of_squares(key)) for key in keys]
        for t in range(tokens):
            if size_init:
                current[t] = 1
            elif current[t] is None:
                raise ValueError(f"size of token {t} read before it was written")

        # similarity and selection
        layer.edges = best_edges(keys, norms)
        layer.eligible = sum(1 for edge in layer.edges if eligible(edge, threshold))
        selected = merge_list(layer.edges, r, threshold)

        # merge in list order
        layer.act_before = [list(beats) for beats in act]
        data = [list(beats) for beats in act]
        merged = set()
        for _, a, b in selected:
            token_a, token_b = 2 * a, 2 * b + 1
            size_a, size_b = current[token_a], current[token_b]
            total = size_a + size_b
            current[token_b] = total & 0xFFFF
            w_a, w_b = weight(size_a, total), weight(size_b, total)
            data[token_b] = [merge_element(x_a, x_b, w_a, w_b) for x_a, x_b in zip(data[token_a], data[token_b])]
            layer.pairs.append((a, b, size_a, size_b))
            merged.add(token_a)
        layer.act_after = data

        # gather
        for t in range(tokens):
            if t not in merged:
                following[len(layer.gather)] = current[t]
                layer.gather.append((t, current[t]))

        self.parity ^= 1
        return layer


class Fabric:
    """STATUS, IRQ_ENABLE, RESULT, THRESHOLD and irq as the register block shows them.

    The core takes its own copy of the run configuration at START, so a fabric reset
    never changes which layers run or what they compute. It clears STATUS, IRQ_ENABLE
    and RESULT and returns THRESHOLD to its reset value, and the run in progress then
    ends without setting DONE, KEY_ERROR or RESULT, while BUSY stays set until its last
    layer has ended. KEY_ERROR is reported only with DONE, at the end of a run.
    """

    def __init__(self, lanes=6):
        self.lanes = lanes
        self.busy = False
        self.run_threshold = None
        self.fabric_reset()

    def fabric_reset(self):
        self.done = False
        self.aborted = False
        self.key_error = False
        self.irq_enable = 0
        self.result = 0
        self.reporting = False
        self.threshold = THRESHOLD_RESET

    def cap(self):
        return CAP_KEY_ERROR_IRQ | CAP_THRESHOLD | (MAX_TOKENS << 12) | (MAX_MERGE << 4) | self.lanes

    def status(self):
        return ((STATUS_BUSY if self.busy else 0) | (STATUS_DONE if self.done else 0)
                | (STATUS_ABORTED if self.aborted else 0) | (STATUS_KEY_ERROR if self.key_error else 0))

    def irq(self):
        return bool((self.done and self.irq_enable & IRQ_DONE)
                    or (self.aborted and self.irq_enable & IRQ_ABORTED)
                    or (self.key_error and self.irq_enable & IRQ_KEY_ERROR))

    def write_irq_enable(self, word):
        """A plain write, accepted also while BUSY. Bits above KEY_ERROR are not stored."""
        self.irq_enable = word & (IRQ_DONE | IRQ_ABORTED | IRQ_KEY_ERROR)

    def write_status(self, word):
        """DONE, ABORTED and KEY_ERROR are cleared where the written bit is 1."""
        self.done = self.done and not word & STATUS_DONE
        self.aborted = self.aborted and not word & STATUS_ABORTED
        self.key_error = self.key_error and not word & STATUS_KEY_ERROR

    def write_threshold(self, word):
        """A checked write with no range check: refused while BUSY, with the register kept."""
        if self.busy:
            return False
        self.threshold = word & 0xFFFF
        return True

    def start(self):
        assert not self.busy
        self.busy = True
        self.reporting = True
        self.run_threshold = self.threshold

    def end_of_run(self, layers, key_error=False):
        """key_error tells that a layer of the run broke the key_last rule."""
        self.busy = False
        if self.reporting:
            self.done = True
            self.key_error = self.key_error or key_error
            self.result = (len(layers) << 16) | len(layers[-1].gather)
        self.reporting = False

    def core_reset(self):
        """rst_n alone: a run that this block started ends with ABORTED and reports nothing else."""
        if self.reporting:
            self.aborted = True
        self.busy = False
        self.reporting = False


def gather_word(token, size):
    return (size << 16) | token


def edge_word(score_value, b):
    return ((score_value & 0xFFFF) << 16) | b


# self-test

def self_test():
    low = [-128] * KEY_ELEMENTS
    high = [127] * KEY_ELEMENTS
    norm_low = reciprocal_norm(sum_of_squares(low))
    norm_high = reciprocal_norm(sum_of_squares(high))
    tied = best_edges([low] * 5, [norm_low] * 5)

    numbers = [
        ("mantissa range", (MANTISSA[0], MANTISSA[-1]), (4080, 2050)),
        ("dot of all -128", dot_product(low, low), 1 << 21),
        ("score all -128 with itself", score(1 << 21, norm_low, norm_low), 16312),
        ("score all 127 with all -128", score(dot_product(high, low), norm_high, norm_low), -16315),
        ("score with a zero key", score(dot_product(low, [0] * KEY_ELEMENTS), norm_low, 0), 0),
        ("worked score example", score(dot_product([2] * 128, [3] * 64 + [0] * 64), 0x6B4A, 0x6AA5), 11536),
        ("row maximum tie keeps the lower b", tied, [(16312, 0, 0), (16312, 1, 0), (16312, 2, 0)]),
        ("selection tie keeps the lower a", merge_list(tied, 2), [(16312, 0, 0), (16312, 1, 0)]),
    ]
    words = [
        ("rnorm of a zero key", reciprocal_norm(0), 0x0000),
        ("rnorm of ss = 1", reciprocal_norm(1), 0xAFF0),
        ("rnorm of all -128", norm_low, 0x0B4A),
        ("rnorm of all 2", reciprocal_norm(512), 0x6B4A),
        ("rnorm of 64 x 3", reciprocal_norm(576), 0x6AA5),
        ("weight(1, 2)", weight(1, 2), 0x3F00),
        ("weight(1, 3) truncated", weight(1, 3), 0x3EAA),
        ("weight(2, 3) truncated", weight(2, 3), 0x3F2A),
        ("weight(0, 0)", weight(0, 0), 0x0000),
        ("weight(5, 5)", weight(5, 5), BF16_ONE),
        ("weight(1, 131071)", weight(1, 131071), 0x3700),
        ("tie rounds down to even", bf16_add(0x3F80, 0x3B80), 0x3F80),
        ("tie rounds up to even", bf16_add(0x3F81, 0x3B80), 0x3F82),
        ("merge tie to even", merge_element(0x3F81, 0x3F82, 0x3F00, 0x3F00), 0x3F82),
        ("worked merge example", merge_element(0x4049, 0x3FC0, 0x3EAA, 0x3F2A), 0x4002),
        ("subnormal input reads as zero", merge_element(0x0001, 0x3F80, 0x3F00, 0x3F00), 0x3F00),
        ("negative subnormal and -0", merge_element(0x8001, 0x8000, 0x3F00, 0x3F00), 0x8000),
        ("+0 and -0 add to +0", merge_element(0x0000, 0x8000, 0x3F00, 0x3F00), 0x0000),
        ("exact cancellation gives +0", merge_element(0xBF80, 0x3F80, 0x3F00, 0x3F00), 0x0000),
        ("zero weight keeps the sign of x", bf16_mul(0xC040, 0x0000), 0x8000),
        ("Inf input", merge_element(0x7F80, 0x3F80, 0x3F00, 0x3F00), BF16_NAN),
        ("negative NaN input", merge_element(0x3F80, 0xFFC1, 0x3F00, 0x3F00), BF16_NAN),
        ("overflow of max + max", bf16_add(0x7F7F, 0x7F7F), 0x7F80),
        ("overflow by a tie at max", bf16_add(0x7F7F, 0x7B00), 0x7F80),
        ("negative overflow", bf16_add(0xFF7F, 0xFF7F), 0xFF80),
        ("largest merge of max and max", merge_element(0x7F7F, 0x7F7F, 0x3F00, 0x3F00), 0x7F7F),
        ("product flushed to +0", bf16_mul(0x0080, 0x3F00), 0x0000),
        ("product flushed to -0", bf16_mul(0x8080, 0x3F00), 0x8000),
        ("rounded up to the smallest normal", bf16_mul(0x00FE, 0x3F01), 0x0080),
    ]

    # two A tokens on one B token, after which the run ends at one token
    same = [1] + [0] * (KEY_ELEMENTS - 1)
    act = [[0x3F80] * 16, [0x4040] * 16, [0x4080] * 16]
    tmu = Tmu()
    layers = tmu.run(3, 4, 64, True, lambda number, tokens: ([same] * tokens, act))
    numbers += [
        ("run ends below two tokens", len(layers), 1),
        ("merge list order", [pair[:2] for pair in layers[0].pairs], [(0, 0), (1, 0)]),
        ("sizes seen by the pairs", [pair[2:] for pair in layers[0].pairs], [(1, 1), (1, 2)]),
        ("gather list", layers[0].gather, [(1, 3)]),
        ("parity after one layer", tmu.parity, 1),
    ]
    words.append(("B token after two merges", layers[0].act_after[1][0], 0x402A))

    # sizes carried into a run without NEW_SEQ
    tmu = Tmu()
    tmu.run(3, 1, 1, True, lambda number, tokens: ([same] * tokens, act))
    layers = tmu.run(2, 1, 1, False, lambda number, tokens: ([same] * tokens, act[:2]))
    parity_after_runs = tmu.parity
    tmu.core_reset()
    numbers += [
        ("sizes kept across runs", layers[0].pairs, [(0, 0, 2, 1)]),
        ("gather after the second run", layers[0].gather, [(1, 3)]),
        ("parity and core reset", (parity_after_runs, tmu.parity), (0, 0)),
    ]
    words.append(("weights from sizes 2 and 1", layers[0].act_after[1][0], 0x3FD4))

    # a fabric reset during a run of three layers changes neither the layers nor BUSY
    def source(number, tokens):
        return [same] * tokens, [[0x3F80 + tokens] * 16] * tokens

    plain = Tmu().run(6, 3, 1, True, source)
    fabric = Fabric()
    fabric.start()
    fabric.result = 0x1234
    fabric.fabric_reset()
    busy_after_reset = fabric.busy
    crossed = Tmu().run(6, 3, 1, True, source)
    fabric.end_of_run(crossed)
    reported = Fabric()
    reported.start()
    reported.end_of_run(crossed)
    numbers += [
        ("layers of a run across a fabric reset",
         [(layer.pairs, layer.gather, layer.act_after) for layer in crossed],
         [(layer.pairs, layer.gather, layer.act_after) for layer in plain]),
        ("BUSY across a fabric reset and after the run", (busy_after_reset, fabric.busy), (True, False)),
        ("DONE and RESULT after a run across a fabric reset", (fabric.done, fabric.result), (False, 0)),
        ("DONE and RESULT after a run of three layers", (reported.done, reported.result), (True, (3 << 16) | 3)),
    ]

    # threshold: signed compare, equal scores eligible, m = min(r, NA, E)
    edges = [(100, 0, 0), (-5, 1, 0), (100, 2, 1), (-300, 3, 1), (7, 4, 0)]
    numbers += [
        ("every edge eligible at the reset value", merge_list(edges, 64),
         [(100, 0, 0), (100, 2, 1), (7, 4, 0), (-5, 1, 0), (-300, 3, 1)]),
        ("T equal to a score", merge_list(edges, 64, 100), [(100, 0, 0), (100, 2, 1)]),
        ("T one above that score", merge_list(edges, 64, 101), []),
        ("negative T compared signed", merge_list(edges, 64, 0xFFFB), [(100, 0, 0), (100, 2, 1), (7, 4, 0), (-5, 1, 0)]),
        ("r below E", merge_list(edges, 1, 0xFFFB), [(100, 0, 0)]),
        ("lowest score eligible at the reset value", eligible((-16515, 0, 0), THRESHOLD_RESET), True),
    ]

    # the layer's last edge (A token 1, score 11536) below T, so only A token 0 merges
    two = [2] * KEY_ELEMENTS
    three = [3] * 64 + [0] * 64
    four = [[0x3F80] * 16, [0x4000] * 16, [0x4040] * 16, [0x4080] * 16]
    last_below = Tmu().run(4, 1, 64, True, lambda number, tokens: ([low, low, two, three], four), 11537)[0]
    last_equal = Tmu().run(4, 1, 64, True, lambda number, tokens: ([low, low, two, three], four), 11536)[0]
    numbers += [
        ("last edge of the layer", last_below.edges[-1], (11536, 1, 1)),
        ("E and pairs with the last edge below T", (last_below.eligible, last_below.pairs), (1, [(0, 0, 1, 1)])),
        ("gather with the last edge below T", last_below.gather, [(1, 2), (2, 1), (3, 1)]),
        ("E and pairs with T at the last edge", (last_equal.eligible, len(last_equal.pairs)), (2, 2)),
    ]

    # no eligible edge in any layer: the run keeps N, as with r = 0
    def pattern(number, tokens):
        return [low, low, two, three, [0] * KEY_ELEMENTS, high][:tokens], [[0x3F80 + 3 * t] * 16 for t in range(tokens)]

    closed = Tmu().run(6, 3, 64, True, pattern, 0x7FFF)
    unmerged = Tmu().run(6, 3, 0, True, pattern)
    numbers += [
        ("N and E of each layer above every score", [(layer.tokens, layer.eligible) for layer in closed], [(6, 0)] * 3),
        ("layers above every score equal to layers with r = 0",
         [(layer.pairs, layer.gather, layer.act_after) for layer in closed] ==
         [(layer.pairs, layer.gather, layer.act_after) for layer in unmerged], True),
    ]

    # THRESHOLD in the register block, and the copy that START takes
    fabric = Fabric()
    reset_value = fabric.threshold
    written = fabric.write_threshold(0x12345)
    read_back = fabric.threshold
    fabric.start()
    refused = not fabric.write_threshold(0x0001)
    kept = fabric.threshold
    fabric.fabric_reset()
    copied = Tmu().run(6, 3, 64, True, pattern, fabric.run_threshold)
    direct = Tmu().run(6, 3, 64, True, pattern, 0x2345)
    numbers += [
        ("THRESHOLD reset value and read-back", (reset_value, written, read_back), (0x8000, True, 0x2345)),
        ("THRESHOLD write while BUSY", (refused, kept), (True, 0x2345)),
        ("THRESHOLD and its copy after a fabric reset in a run", (fabric.threshold, fabric.run_threshold), (0x8000, 0x2345)),
        ("T, N and m of each layer of a run across a fabric reset",
         [(layer.threshold, layer.tokens, len(layer.pairs)) for layer in copied], [(0x2345, 6, 2), (0x2345, 4, 2), (0x2345, 2, 1)]),
        ("layers of a run across a fabric reset equal to a run without one",
         [(layer.pairs, layer.gather) for layer in copied] == [(layer.pairs, layer.gather) for layer in direct], True),
    ]
    words.append(("CAP at six lanes", fabric.cap(), 0x03100406))

    # IRQ_ENABLE: three bits, writable while BUSY, cleared by a fabric reset
    fabric = Fabric()
    enable_reset = fabric.irq_enable
    fabric.write_irq_enable(0xFFFFFFFF)
    enable_all = fabric.irq_enable
    fabric.write_irq_enable(0xFFFFFFF8)
    enable_unused = fabric.irq_enable
    fabric.start()
    fabric.write_irq_enable(IRQ_KEY_ERROR)
    enable_busy = fabric.irq_enable
    fabric.fabric_reset()
    numbers += [
        ("IRQ_ENABLE reset, all ones, unused bits, write while BUSY, after a fabric reset",
         (enable_reset, enable_all, enable_unused, enable_busy, fabric.irq_enable), (0, 7, 0, 4, 0)),
    ]

    # a key break in the first of 12 layers: KEY_ERROR and its interrupt come with DONE
    def twelve(number, tokens):
        return [same] * tokens, [[0x3F80 + t] * 16 for t in range(tokens)]

    fabric = Fabric()
    fabric.write_irq_enable(IRQ_KEY_ERROR)
    fabric.start()
    run_layers = Tmu().run(24, 12, 1, True, twelve)
    before_end = (fabric.status(), fabric.irq())
    fabric.end_of_run(run_layers, key_error=True)
    at_end = (fabric.status(), fabric.irq())
    fabric.write_status(STATUS_DONE)
    done_cleared = (fabric.status(), fabric.irq())
    fabric.write_status(STATUS_KEY_ERROR)
    key_error_cleared = (fabric.status(), fabric.irq())
    numbers += [
        ("N of the last of 12 layers", (len(run_layers), run_layers[-1].tokens), (12, 13)),
        ("STATUS and irq, KEY_ERROR enabled alone, before the end of a run with a key break",
         before_end, (STATUS_BUSY, False)),
        ("STATUS and irq at its end", at_end, (STATUS_DONE | STATUS_KEY_ERROR, True)),
        ("STATUS and irq after DONE is cleared", done_cleared, (STATUS_KEY_ERROR, True)),
        ("STATUS and irq after KEY_ERROR is cleared", key_error_cleared, (0, False)),
    ]

    # each enable with the flags of a run with a key break, of a clean run and of an aborted run
    def flags(enable, key_error=False, aborted=False):
        fabric = Fabric()
        fabric.write_irq_enable(enable)
        fabric.start()
        if aborted:
            fabric.core_reset()
        else:
            fabric.end_of_run(run_layers, key_error)
        return fabric.irq()

    numbers += [
        ("irq after a key break, by IRQ_ENABLE 0 to 7",
         [flags(enable, key_error=True) for enable in range(8)], [False, True, False, True, True, True, True, True]),
        ("irq after a clean run, by IRQ_ENABLE 0 to 7",
         [flags(enable) for enable in range(8)], [False, True, False, True, False, True, False, True]),
        ("irq after a core reset in a run with a key break, by IRQ_ENABLE 0 to 7",
         [flags(enable, key_error=True, aborted=True) for enable in range(8)],
         [False, False, True, True, False, False, True, True]),
    ]

    # a fabric reset clears KEY_ERROR and the enable, and a run across it reports no key break
    fabric = Fabric()
    fabric.write_irq_enable(IRQ_KEY_ERROR)
    fabric.start()
    fabric.end_of_run(run_layers, key_error=True)
    set_before = fabric.irq()
    fabric.fabric_reset()
    after_reset = (fabric.status(), fabric.irq_enable, fabric.irq())
    fabric.start()
    fabric.fabric_reset()
    fabric.write_irq_enable(IRQ_KEY_ERROR)
    fabric.end_of_run(run_layers, key_error=True)
    numbers += [
        ("irq, then STATUS, IRQ_ENABLE and irq after a fabric reset", (set_before, after_reset), (True, (0, 0, False))),
        ("STATUS and irq after a run with a key break across a fabric reset", (fabric.status(), fabric.irq()), (0, False)),
    ]

    failures = 0
    for checks, text in ((numbers, repr), (words, lambda value: f"0x{value:04x}")):
        for name, got, expected in checks:
            if got == expected:
                print(f"ok   {name}: {text(got)}")
            else:
                print(f"FAIL {name}: {text(got)}, expected {text(expected)}")
                failures += 1
    total = len(numbers) + len(words)
    print(f"{total - failures} of {total} checks passed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Mojarra-TMU reference model")
    parser.add_argument("--self-test", action="store_true", help="run the hand-worked checks")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
