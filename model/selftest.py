#!/usr/bin/env python3
"""Samosa-DET reference model self-test"""

import sys

import samosa_det as model
from samosa_det import Leaf, RWord, Vector

failures = 0
checks = 0


def check(name, got, expected):
    global failures, checks
    checks += 1
    if got == expected:
        print("ok      %s" % name)
    else:
        failures += 1
        print("FAILED  %s: got %r, expected %r" % (name, got, expected))


def raises(name, error, action):
    try:
        action()
    except error as caught:
        check(name, type(caught).__name__, error.__name__)
    else:
        check(name, "no error", error.__name__)


# scale with round half up
check("scale -345 by 1311", model.scale(-345, 1311), -28)
check("scale 1000 by 1311", model.scale(1000, 1311), 80)
check("scale half up 8 by 1024", model.scale(8, 1024), 1)
check("scale half up -8 by 1024", model.scale(-8, 1024), 0)
check("scale half up 4096 by 6", model.scale(4096, 6), 2)
check("scale half up -4096 by 6", model.scale(-4096, 6), -1)
check("scale saturates high", model.scale(33280, 4095), 127)
check("scale saturates low", model.scale(-33280, 4095), -128)
check("scale by zero", model.scale(-33280, 0), 0)

# slicer
check("slice -28", model.slice_axis(-28), (-3, -4))
check("slice 0", model.slice_axis(0), (1, -8))
check("slice 127", model.slice_axis(127), (7, 71))
check("slice -128", model.slice_axis(-128), (-7, -72))
check("slice 15", model.slice_axis(15), (1, 7))
check("slice -1", model.slice_axis(-1), (-1, 7))

# zigzag child, inward at the constellation edge
check("child edge k1", model.child(127, -100, 1), (7, -7))
check("child edge k2", model.child(127, -100, 2), (5, -7))
check("child edge k3", model.child(127, -100, 3), (7, -5))
check("child edge k4", model.child(127, -100, 4), (5, -5))
check("child interior k2", model.child(-28, 10, 2), (-5, 1))
check("child interior k3", model.child(-28, 10, 3), (-3, 3))

# equal errors make the real axis dominant
check("child tie k2", model.child(20, 4, 2), (1, 1))
check("child tie k3", model.child(20, 4, 3), (3, -1))

# Gray bits, {b5, b4, b3, b2, b1, b0}
check("gray -3+5j", model.gray_bits(-3, 5), 0x09)
check("gray 7+7j", model.gray_bits(7, 7), 0x3C)
check("gray 1-1j", model.gray_bits(1, -1), 0x32)
check("gray -7-7j", model.gray_bits(-7, -7), 0x3F)

# metric term truncates
check("term", model.metric_term(-28, 10, (-3, 1), 700), 54)
check("term largest", model.metric_term(-128, -128, (-5, -5), 1023), 61891)

# cancellation truncates each product towards minus infinity
group = model.Group([2048] * 8, [0] * 8, {p: (0, 0) for p in model.OFF_DIAGONAL_ORDER})
group.off[(1, 2)] = (301, -200)
trace = []
y = [(1000, 2000)] + [(64 * 3, 64 * -5)] + [(0, 0)] * 6
model.tile_path(y, group, [1] * 8, trace)
check("layer 2 symbol", trace[-2].symbol, (3, -5))
check("layer 1 residual", trace[-1].residual, (1049, 3053))

# whole path on independent layers
layered = model.Group([2048] * 8, [1023] * 8, {p: (0, 0) for p in model.OFF_DIAGONAL_ORDER})
leaf = model.tile_path([(0, 0)] * 8, layered, [1] * 8)
check("path at zero", (leaf.metric, leaf.bits), (4088, sum(0x30 << (6 * i) for i in range(8))))
leaf = model.tile_path([(-8192, -8192)] * 8, layered, [4] * 8)
check("path at the largest metric saturates", leaf.metric, model.METRIC_MAX)

# the largest term of any layer, over every z and child
largest = max(model.metric_term(zr, zi, model.child(zr, zi, k), 1023)
              for zr in range(-128, 128) for zi in range(-128, 128) for k in range(1, 5))
check("largest term", largest, 61891)
check("saturation reachable", 8 * largest > model.METRIC_MAX, True)

# reduction with a tie, a clip, an invalid leaf and a saturated magnitude
leaves = [Leaf(1, 100, 0b000011), Leaf(1, 90, 0b000001), Leaf(1, 90, 0b000101), Leaf(0, 0, 0b111111)]
words = model.llr_words(leaves, 1, 55)
check("llr layer 1", words[0], 0x3737370005C9)
check("llr layer 2", words[1], 0x373737373737)
leaves[0] = Leaf(1, 100000, 0b000011)
check("llr saturates", model.llr_words(leaves, 1, 55)[0], 0x37373700_7FC9)
check("llr saturates negative", model.llr_words([Leaf(1, 5, 1), Leaf(1, 900, 0)], 0, 3)[0] & 0xFF, 0x81)
check("llr without valid leaves", model.llr_words([Leaf(0, 5, 1)] * 4, 0, 3), [0] * 8)

# R word and vector bit maps
group = model.Group([0xABC] + [0] * 7, [0] * 7 + [0x3FF], {p: (0, 0) for p in model.OFF_DIAGONAL_ORDER})
group.off[(1, 2)] = (-1, 1)
group.off[(7, 8)] = (5, -6)
packed = model.pack_group(group)
check("recip of layer 1", packed & 0xFFF, 0xABC)
check("rsq of layer 8", packed >> 166 & 0x3FF, 0x3FF)
check("R(1,2) in word 2", model.group_to_words(packed)[2] >> 204 & 0xFFFFF, 0x7FF)
check("R(7,8)", packed >> 296 & 0xFFFFF, (0x3FA << 10) | 5)
check("group round trip", model.unpack_group(packed), group)
check("macro 1 of word 0", model.word_to_macros(model.group_to_words(packed)[0])[1], 0)
check("macro 2 of word 0", model.word_to_macros(model.group_to_words(packed)[0])[2], 0x3FF << 38)
check("vector layer 2 imaginary", model.pack_vector([(0, 0), (1, -1)] + [(0, 0)] * 6) >> 28, 0x3FFF << 14 | 1)
check("path word", model.pack_path([1, 2, 3, 4, 1, 1, 1, 4]), 0xC0E4)


# half rules
def slot(tag, count=model.SLOT_WORDS, last=None, after=0):
    last = {count - 1} if last is None else set(last)
    return [RWord(after, tag, int(index in last), index) for index in range(count)]


def vectors(tag, count, after, group=0):
    return [Vector(after, tag, group, 0) for _ in range(count)]


rwords = slot(0) + slot(1)
outcomes, counters = model.resolve(rwords, vectors(0, 2, 1) + vectors(1, 2, 208))
check("two good slots", (outcomes, counters), ([("run", 0)] * 2 + [("run", 207)] * 2, (0,) * 6))

rwords = slot(0, last=()) + slot(1)
outcomes, counters = model.resolve(rwords, vectors(0, 1, 1) + vectors(1, 1, 208))
check("missing last", (outcomes, counters), ([("zero", 3), ("run", 207)], (1, 0, 0, 1, 0, 0)))

rwords = slot(0, count=258)
outcomes, counters = model.resolve(rwords, vectors(0, 1, 1))
check("past address 255", (outcomes, counters), ([("zero", 3)], (1, 2, 0, 1, 0, 0)))

rwords = slot(0) + slot(0, after=1)
outcomes, counters = model.resolve(rwords, vectors(0, 1, 1) + vectors(0, 1, 208))
check("tag repeated", (outcomes, counters), ([("run", 0), ("run", 207)], (0, 0, 1, 0, 0, 0)))

rwords = slot(0) + slot(1) + slot(0, last=()) + slot(1)
outcomes, counters = model.resolve(rwords, vectors(0, 1, 1) + vectors(1, 1, 208) + vectors(0, 1, 415))
check("new tag with no free half", counters, (2, 1, 0, 1, 0, 0))

outcomes, counters = model.resolve(slot(1), vectors(1, 1, 1, group=69) + vectors(1, 1, 1))
check("group range", (outcomes, counters), ([("zero", 4), ("run", 0)], (0, 0, 0, 0, 1, 0)))

# a vector that meets no half races an ungated slot of its tag
raises("race detected", model.OrderError, lambda: model.resolve(slot(1), vectors(1, 1, 0)))

# three slots with the first never released
raises("hang detected", model.HangError,
       lambda: model.resolve(slot(0) + slot(1) + slot(0), vectors(0, 1, 1)))

print("selftest: %d checks, %d failed" % (checks, failures))
sys.exit(1 if failures else 0)
