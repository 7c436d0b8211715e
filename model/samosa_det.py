"""Samosa-DET reference model"""

from collections import namedtuple
from itertools import product

LAYERS = 8
NUM_TILES = 16
GROUPS = 69
GROUP_WORDS = 3
SLOT_WORDS = GROUPS * GROUP_WORDS
HALF_WORDS = 256

Y_BITS = 14
RESIDUAL_BITS = 17
R_BITS = 10
RECIP_BITS = 12
RSQ_BITS = 10
METRIC_MAX = (1 << 18) - 1
LLR_MAX = 127

# off-diagonal terms from column 8 down to column 2
OFF_DIAGONAL_ORDER = [(row, column) for column in range(8, 1, -1) for row in range(1, column)]

Group = namedtuple("Group", "recip rsq off")
Leaf = namedtuple("Leaf", "valid metric bits")
Step = namedtuple("Step", "layer residual z slices symbol term metric")


def sat(value, low, high):
    return low if value < low else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << bits), (value, bits)
    return value & ((1 << bits) - 1)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# group words

def pack_group(group):
    packed = 0
    for layer in range(1, LAYERS + 1):
        recip = group.recip[layer - 1]
        rsq = group.rsq[layer - 1]
        assert 0 <= recip < (1 << RECIP_BITS) and 0 <= rsq < (1 << RSQ_BITS)
        packed |= recip << (12 * (layer - 1))
        packed |= rsq << (96 + 10 * (layer - 1))
    for index, position in enumerate(OFF_DIAGONAL_ORDER):
        real, imag = group.off[position]
        term = to_unsigned(real, R_BITS) | to_unsigned(imag, R_BITS) << R_BITS
        packed |= term << (176 + 20 * index)
    return packed


def unpack_group(packed):
    recip = [field(packed, 12 * (layer - 1), 12) for layer in range(1, LAYERS + 1)]
    rsq = [field(packed, 96 + 10 * (layer - 1), 10) for layer in range(1, LAYERS + 1)]
    off = {}
    for index, position in enumerate(OFF_DIAGONAL_ORDER):
        term = field(packed, 176 + 20 * index, 20)
        off[position] = (to_signed(term, R_BITS), to_signed(term >> R_BITS, R_BITS))
    return Group(recip, rsq, off)


def group_to_words(packed):
    return [field(packed, 256 * index, 256) for index in range(GROUP_WORDS)]


def words_to_group(words):
    return words[0] | words[1] << 256 | words[2] << 512


def word_to_macros(word):
    return [field(word, 64 * macro, 64) for macro in range(4)]


# receive vectors

def pack_vector(y):
    packed = 0
    for layer in range(1, LAYERS + 1):
        real, imag = y[layer - 1]
        packed |= to_unsigned(real, Y_BITS) << (28 * (layer - 1))
        packed |= to_unsigned(imag, Y_BITS) << (28 * (layer - 1) + 14)
    return packed


def unpack_vector(packed):
    return [(to_signed(field(packed, 28 * (layer - 1), 14), Y_BITS),
             to_signed(field(packed, 28 * (layer - 1) + 14, 14), Y_BITS))
            for layer in range(1, LAYERS + 1)]


# path words

def pack_path(children):
    """children[L-1] is k for layer L, 1..4"""
    return sum((k - 1) << (2 * layer) for layer, k in enumerate(children))


def unpack_path(word):
    return [field(word, 2 * layer, 2) + 1 for layer in range(LAYERS)]


# slicer and child

def scale(residual, recip):
    return sat((residual * recip + (1 << 13)) >> 14, -128, 127)


def slice_axis(z):
    q = sat(2 * (z >> 4) + 1, -7, 7)
    return q, z - 8 * q


def neighbour(q, e):
    step = 2 if e >= 0 else -2
    return q + step if abs(q + step) <= 7 else q - step


def child(z_real, z_imag, k):
    q_real, e_real = slice_axis(z_real)
    q_imag, e_imag = slice_axis(z_imag)
    n_real = neighbour(q_real, e_real)
    n_imag = neighbour(q_imag, e_imag)
    real_dominant = abs(e_real) >= abs(e_imag)
    if k == 1:
        return q_real, q_imag
    if k == 4:
        return n_real, n_imag
    # k = 2 moves the dominant axis, k = 3 the other one
    move_real = real_dominant if k == 2 else not real_dominant
    return (n_real, q_imag) if move_real else (q_real, n_imag)


# Gray map of TS 38.211 64-QAM, magnitude to (b2, b4) or (b3, b5)
MAGNITUDE_BITS = {1: (0, 1), 3: (0, 0), 5: (1, 0), 7: (1, 1)}


def gray_bits(real, imag):
    high_real, low_real = MAGNITUDE_BITS[abs(real)]
    high_imag, low_imag = MAGNITUDE_BITS[abs(imag)]
    bits = [int(real < 0), int(imag < 0), high_real, high_imag, low_real, low_imag]
    return sum(bit << index for index, bit in enumerate(bits))


def metric_term(z_real, z_imag, symbol, rsq):
    d_real = z_real - 8 * symbol[0]
    d_imag = z_imag - 8 * symbol[1]
    return (rsq * (d_real * d_real + d_imag * d_imag)) >> 8


# one tile path

def tile_path(y, group, children, trace=None):
    """Return the leaf (valid, metric, bits) of one path through the tree."""
    residual = [list(value) for value in y]
    symbols = [None] * (LAYERS + 1)
    metric = 0
    bits = 0
    limit = 1 << (RESIDUAL_BITS - 1)
    for layer in range(LAYERS, 0, -1):
        if layer < LAYERS:
            s_real, s_imag = symbols[layer + 1]
            for row in range(1, layer + 1):
                r_real, r_imag = group.off[(row, layer + 1)]
                p_real = r_real * s_real - r_imag * s_imag
                p_imag = r_real * s_imag + r_imag * s_real
                residual[row - 1][0] -= p_real >> 1
                residual[row - 1][1] -= p_imag >> 1
                assert -limit <= residual[row - 1][0] < limit
                assert -limit <= residual[row - 1][1] < limit

        recip = group.recip[layer - 1]
        z_real = scale(residual[layer - 1][0], recip)
        z_imag = scale(residual[layer - 1][1], recip)
        symbol = child(z_real, z_imag, children[layer - 1])
        symbols[layer] = symbol

        term = metric_term(z_real, z_imag, symbol, group.rsq[layer - 1])
        metric = min(metric + term, METRIC_MAX)
        bits |= gray_bits(*symbol) << (6 * (layer - 1))

        if trace is not None:
            trace.append(Step(layer, tuple(residual[layer - 1]), (z_real, z_imag),
                              (slice_axis(z_real), slice_axis(z_imag)), symbol, term, metric))
    return Leaf(1, metric, bits)


def tile_leaves(y, group, paths, tiles=NUM_TILES):
    return [tile_path(y, group, unpack_path(paths[tile])) for tile in range(tiles)]


# reduction and LLR words

def llr_words(leaves, shift, clip):
    """Return the eight 48-bit words of one vector, layer 1 first."""
    valid = [(tile, leaf) for tile, leaf in enumerate(leaves) if leaf.valid]
    if not valid:
        return [0] * LAYERS
    best_tile, best = min(valid, key=lambda item: (item[1].metric, item[0]))
    words = []
    for layer in range(1, LAYERS + 1):
        word = 0
        for bit in range(6):
            position = 6 * (layer - 1) + bit
            best_bit = (best.bits >> position) & 1
            counters = [leaf.metric for _, leaf in valid if (leaf.bits >> position) & 1 != best_bit]
            if counters:
                magnitude = min((min(counters) - best.metric) >> shift, LLR_MAX)
            else:
                magnitude = clip
            llr = -magnitude if best_bit else magnitude
            word |= to_unsigned(llr, 8) << (8 * bit)
        words.append(word)
    return words


def detect(y, group, paths, shift, clip, tiles=NUM_TILES):
    return llr_words(tile_leaves(y, group, paths, tiles), shift, clip)


# R halves and slot tags

FREE, FILLING, VALID, BAD = "free", "filling", "valid", "bad"

SLOT_LENGTH, WORD_DROPPED, TAG_REPEATED, VECTOR_WITHOUT_R, GROUP_RANGE, CONFIG_REFUSED = range(6)
ERROR_NAMES = ["R slot length", "R word dropped", "R tag repeated", "vector without R",
               "vector group range", "configuration write refused"]

RWord = namedtuple("RWord", "after_vectors slot last data")
Vector = namedtuple("Vector", "after_rwords slot group data")
Half = namedtuple("Half", "state tag count start order releasing")
EMPTY_HALF = Half(FREE, 0, 0, 0, 0, False)

# Readings of points that the half rules leave open. A case is kept only when its outcome is the
# same under every combination, so no case depends on them.
Reading = namedtuple("Reading", "range_releases range_waits releasing_serves repeat_counts_bad")


def readings(vectors):
    # skip the group-range readings when no vector is out of range, since they cannot differ
    range_choices = (False, True) if any(vector.group >= GROUPS for vector in vectors) else (False,)
    for flags in product(range_choices, range_choices, (False, True), (False, True)):
        yield Reading(*flags)


class HangError(Exception):
    pass


class OrderError(Exception):
    pass


def _increment(counters, kind):
    return counters[:kind] + (counters[kind] + 1,) + counters[kind + 1:]


def rmat_ready(halves):
    return any(half.state in (FREE, FILLING) for half in halves)


def _complete(halves, index, counters, order, reading, closed_by_tag=False):
    half = halves[index]
    good = half.count == SLOT_WORDS and not closed_by_tag
    if not good:
        counters = _increment(counters, SLOT_LENGTH)
    order += 1
    halves = list(halves)
    halves[index] = half._replace(state=VALID if good else BAD, order=order)

    # release an older half of the same tag
    other = halves[1 - index]
    repeat_states = (VALID, BAD) if reading.repeat_counts_bad else (VALID,)
    if good and other.state in repeat_states and other.tag == half.tag and not other.releasing:
        halves[1 - index] = other._replace(releasing=True)
        counters = _increment(counters, TAG_REPEATED)
    return tuple(halves), counters, order


def accept_rword(halves, counters, order, word, index, reading):
    """Apply one transferred R word. The caller has checked rmat_ready."""
    filling = [h for h, half in enumerate(halves) if half.state == FILLING]
    target = filling[0] if filling else None

    # close a half whose tag the stream has left
    if target is not None and halves[target].tag != word.slot:
        halves, counters, order = _complete(halves, target, counters, order, reading, closed_by_tag=True)
        target = None

    if target is None:
        free = [h for h, half in enumerate(halves) if half.state == FREE]
        if not free:
            return halves, _increment(counters, WORD_DROPPED), order
        target = free[0]
        halves = list(halves)
        halves[target] = Half(FILLING, word.slot, 0, index, 0, False)
        halves = tuple(halves)

    half = halves[target]
    if half.count < HALF_WORDS:
        halves = list(halves)
        halves[target] = half._replace(count=half.count + 1)
        halves = tuple(halves)
    else:
        counters = _increment(counters, WORD_DROPPED)

    if word.last:
        halves, counters, order = _complete(halves, target, counters, order, reading)
    return halves, counters, order


def vector_waits(halves, vector, reading):
    if vector.group >= GROUPS and not reading.range_waits:
        return False
    return any(half.state == FILLING and half.tag == vector.slot for half in halves)


def serving_half(halves, vector, reading):
    candidates = [h for h, half in enumerate(halves)
                  if half.state == VALID and half.tag == vector.slot
                  and (reading.releasing_serves or not half.releasing)]
    if not candidates:
        return None
    return max(candidates, key=lambda h: halves[h].order)


def accept_vector(halves, counters, vector, reading):
    """Return the outcome of an accepted vector, with the new halves and counters."""
    if vector.group >= GROUPS:
        outcome = ("zero", GROUP_RANGE)
        counters = _increment(counters, GROUP_RANGE)
    else:
        served = serving_half(halves, vector, reading)
        if served is None:
            outcome = ("zero", VECTOR_WITHOUT_R)
            counters = _increment(counters, VECTOR_WITHOUT_R)
        else:
            outcome = ("run", halves[served].start)

    # release the older half once a vector of the newer one arrives
    if vector.group < GROUPS or reading.range_releases:
        done = [h for h, half in enumerate(halves) if half.state in (VALID, BAD)]
        if len(done) == 2:
            older, newer = sorted(done, key=lambda h: halves[h].order)
            if halves[newer].tag == vector.slot and not halves[older].releasing:
                halves = list(halves)
                halves[older] = halves[older]._replace(releasing=True)
                halves = tuple(halves)
    return outcome, halves, counters


def release(halves, index):
    halves = list(halves)
    halves[index] = EMPTY_HALF
    return tuple(halves)


def explore(rwords, vectors, reading):
    """Walk every order of transfers that the case's gates allow under one reading.

    Returns the set of outcomes seen for each vector and the set of final counter values.
    A pending release may complete at any point after it is triggered.
    """
    start = (0, 0, (EMPTY_HALF, EMPTY_HALF), (0,) * 6, 0)
    seen = {start}
    frontier = [start]
    outcomes = [set() for _ in vectors]
    finals = set()
    while frontier:
        state = frontier.pop()
        word_index, vector_index, halves, counters, order = state
        successors = []

        if word_index < len(rwords):
            word = rwords[word_index]
            if vector_index >= word.after_vectors and rmat_ready(halves):
                new = accept_rword(halves, counters, order, word, word_index, reading)
                successors.append((word_index + 1, vector_index) + new)

        if vector_index < len(vectors):
            vector = vectors[vector_index]
            if word_index >= vector.after_rwords and not vector_waits(halves, vector, reading):
                outcome, new_halves, new_counters = accept_vector(halves, counters, vector, reading)
                outcomes[vector_index].add(outcome)
                successors.append((word_index, vector_index + 1, new_halves, new_counters, order))

        for index, half in enumerate(halves):
            if half.releasing:
                successors.append((word_index, vector_index, release(halves, index), counters, order))

        if word_index == len(rwords) and vector_index == len(vectors):
            finals.add(counters)
        elif not successors:
            raise HangError("no transfer can happen after %d R words and %d vectors: %s"
                            % (word_index, vector_index, halves))

        for successor in successors:
            if successor not in seen:
                seen.add(successor)
                frontier.append(successor)
    return outcomes, finals


def resolve(rwords, vectors):
    """Return the outcome of every vector and the final error counters of a case.

    Raises OrderError when some allowed order or some reading gives another result.
    """
    result = None
    for reading in readings(vectors):
        outcomes, finals = explore(rwords, vectors, reading)
        for index, seen in enumerate(outcomes):
            if len(seen) != 1:
                raise OrderError("vector %d has outcomes %s under %s" % (index, sorted(seen), reading))
        if len(finals) != 1:
            raise OrderError("error counters %s under %s" % (sorted(finals), reading))
        found = ([next(iter(seen)) for seen in outcomes], next(iter(finals)))
        if result is None:
            result = found
        elif found != result:
            raise OrderError("outcome changes under %s" % (reading,))
    return result


def expected_output(rwords, vectors, paths, shift, clip, tiles=NUM_TILES):
    """Return the LLR words, in order, and the error counters of a case."""
    outcomes, counters = resolve(rwords, vectors)
    words = []
    for vector, outcome in zip(vectors, outcomes):
        if outcome[0] == "run":
            address = outcome[1] + GROUP_WORDS * vector.group
            group = unpack_group(words_to_group([rwords[address + offset].data
                                                 for offset in range(GROUP_WORDS)]))
            y = unpack_vector(vector.data)
            words.extend(detect(y, group, paths, shift, clip, tiles))
        else:
            words.extend([0] * LAYERS)
    return words, counters, outcomes
