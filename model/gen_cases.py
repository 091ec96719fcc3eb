#!/usr/bin/env python3
# Testbench case generator

import argparse
import collections
import os
import random
import sys
import time

from twe_forest import (SLOTS, WALKERS, FEATURES, compile_forest, deal, max_depth, min_depth,
                        tree_slots, walk_nodes, full_binary, uniform_tree, random_tree, virus_tree)
from twe_score import Engine, score_tree, MASK32
from twe_stream import (header, packet, document_header, document_packet, feature_words,
                        forest_load, nodes_header, roots_header, roots_words, write_part)


class Part:
    def __init__(self, purpose):
        self.purpose = purpose
        self.beats = []
        self.scores = []
        self.groups = [[] for _ in range(WALKERS)]
        self.images = None
        self.steps = [0] * WALKERS
        self.documents = 0

    def load(self, groups, images, splits=None):
        self.groups = groups
        self.images = images
        self.beats += forest_load(images, splits)

    def score(self, tag, features):
        total = 0
        for walker, group in enumerate(self.groups):
            for tree in group:
                leaf, depth = score_tree(tree, features)
                total += leaf
                self.steps[walker] += depth
        self.scores.append((tag & 0xFF, total & MASK32))
        self.documents += 1

    def document(self, tag, features):
        self.beats += document_packet(tag, features)
        self.score(tag, features)


# Documents

def random_features(rng):
    return [rng.randrange(0x10000) for _ in range(FEATURES)]


def corner_features(rng, trees):
    """Random features, a third of them moved onto or next to a threshold."""
    features = random_features(rng)
    splits = [(node.feature, threshold)
              for tree in trees for node in walk_nodes(tree) for threshold in node.thresholds]
    for feature, threshold in rng.sample(splits, len(splits) // 3):
        features[feature] = min(0xFFFF, max(0, threshold + rng.choice([-1, 0, 0, 1])))
    for feature in rng.sample(range(FEATURES), 8):
        features[feature] = rng.choice([0, 0xFFFF])
    return features


def all_trees(groups):
    return [tree for group in groups for tree in group]


def check_banks(groups):
    for walker, group in enumerate(groups):
        banks = {node.feature >> 2 & 1 for tree in group for node in walk_nodes(tree)}
        assert banks == {0, 1}, "walker %d tests only bank %s" % (walker, banks)


# Cases

def case_workload():
    rng = random.Random(2101)
    mix = {2: 4, 3: 8, 4: 40, 5: 8, 6: 4}
    trees = [uniform_tree(rng, depth)
             for depth, number in mix.items() for _ in range(WALKERS * number)]
    groups = deal(trees)
    check_banks(groups)
    part = Part("sustained run, 256 trees of depths 2 to 6, mean depth 4 in every walker")
    part.load(groups, compile_forest(groups))
    for tag in range(96):
        part.document(tag, random_features(rng))
    assert part.steps == [256 * 96] * WALKERS
    return [part]


def virus_features(index):
    """Features low and high by word, flipping every document."""
    low, high = (0x0000, 0xFFFF) if index // 2 % 2 == 0 else (0x5555, 0xAAAA)
    return [low if ((feature >> 2) + index) % 2 == 0 else high for feature in range(FEATURES)]


def case_virus():
    rng = random.Random(2102)
    mix = {4: 56, 5: 4, 6: 4}
    trees = [virus_tree(rng, depth) for depth, number in mix.items() for _ in range(WALKERS * number)]
    groups = deal(trees)
    part = Part("power virus, mid-range thresholds against features that swing every document")
    part.load(groups, compile_forest(groups))
    for tag in range(64):
        part.document(tag, virus_features(tag))
    assert part.steps == [268 * 64] * WALKERS
    return [part]


def wrapping_origin(group):
    """An origin at which some record straddles slot 2047 and slot 0."""
    used = sum(tree_slots(tree) for tree in group)
    for shift in range(used // 2, used):
        origin = SLOTS - shift
        image = compile_forest([group], [origin])[0]
        if any(start + length > SLOTS for start, length, _ in image.records):
            return origin
    raise AssertionError("no record straddles the end of the node store")


def random_splits(rng, used):
    """Three nodes packets and an empty one after the first."""
    if used < 4:
        return [used]
    cuts = sorted(rng.sample(range(1, used), 2))
    return [cuts[0], 0, cuts[1] - cuts[0], used - cuts[1]]


def case_forests():
    rng = random.Random(2112)
    forests = [[random_tree(rng, 5, 24) for _ in range(number)] for number in [1, 2, 3, 5]]
    parts = []
    counts = set()
    strides = set()
    for index, trees in enumerate(forests):
        groups = deal(trees, first_walker=index)
        origins = [rng.randrange(SLOTS) if index < 2 else 0 for _ in range(WALKERS)]
        if index == 3:
            origins = [wrapping_origin(group) for group in groups]
        images = compile_forest(groups, origins)
        part = Part("forest of %d random tree%s" % (len(trees), "s" if len(trees) > 1 else ""))
        part.load(groups, images, [random_splits(rng, image.used) for image in images])
        for document in range(20):
            part.document(32 * index + document, corner_features(rng, trees))
        parts.append(part)
        for image in images:
            strides.update(stride for _, _, stride in image.records)
        for tree in trees:
            counts.update(len(node.thresholds) for node in walk_nodes(tree))
    assert counts == set(range(1, 16)), "threshold counts %s" % sorted(counts)
    assert strides == set(range(8)), "strides %s" % sorted(strides)
    parts[3].purpose += ", node stores that wrap from slot 2047 to slot 0"
    return parts


def case_tags():
    rng = random.Random(2104)
    trees = [random_tree(rng, 4, 10) for _ in range(16)]
    groups = deal(trees)
    part = Part("300 documents whose tags recur within a few documents")
    part.load(groups, compile_forest(groups))
    pool = rng.sample(range(256), 24)
    recent = []
    for document in range(300):
        if 150 <= document < 158:
            tag = pool[0]
        elif recent and rng.random() < 0.5:
            tag = rng.choice(recent[-4:])
        else:
            tag = rng.choice(pool)
        recent.append(tag)
        part.document(tag, corner_features(rng, trees))
    return [part]


def case_bank0():
    rng = random.Random(2105)
    features = [feature for feature in range(FEATURES) if not feature & 4]
    trees = [uniform_tree(rng, 4, features) for _ in range(256)]
    groups = deal(trees)
    part = Part("every split on a feature whose index has bit 2 clear")
    part.load(groups, compile_forest(groups))
    for tag in range(64):
        part.document(tag, random_features(rng))
    assert part.steps == [256 * 64] * WALKERS
    return [part]


def case_binary64():
    rng = random.Random(2106)
    trees = [full_binary(rng, 4) for _ in range(256)]
    groups = deal(trees)
    part = Part("64 full binary trees of depth 4 in every walker")
    part.load(groups, compile_forest(groups))
    assert [image.used for image in part.images] == [1472] * WALKERS
    for tag in range(32):
        part.document(tag, random_features(rng))
    return [part]


def case_malformed():
    rng = random.Random(2107)
    trees = [random_tree(rng, 4, 10) for _ in range(8)]
    groups = deal(trees)
    images = compile_forest(groups)
    part = Part("malformed packets between valid documents")
    part.load(groups, images)
    tags = iter(range(256))

    def valid(count=1):
        for _ in range(count):
            part.document(next(tags), corner_features(rng, trees))

    valid(4)

    # unknown type, payload made of document headers
    part.beats += packet([header(0x7)] + [document_header(0xA0 + k) for k in range(3)])
    valid()

    # truncated document, its tag used again at once
    truncated = next(tags)
    part.beats += packet([document_header(truncated)] + feature_words(random_features(rng))[:20])
    part.document(truncated, corner_features(rng, trees))

    # overlong document, scored on its first 32 payload beats
    overlong = next(tags)
    features = corner_features(rng, trees)
    extra = [document_header(0x55), rng.getrandbits(64), rng.getrandbits(64)]
    part.beats += packet([document_header(overlong)] + feature_words(features) + extra)
    part.score(overlong, features)
    valid()

    # roots count 65, every entry the walker's first root
    part.beats += packet([roots_header(1, 65)] + roots_words([images[1].roots[0]] * 65))
    valid()

    # nodes count 3000 aimed at walker 0's first root
    leaf_node = 1 << 8 | 0x8000 << 48
    part.beats += packet([nodes_header(0, images[0].roots[0], 3000), leaf_node, 0x1234567876543210])
    valid()

    # type 0 header alone, then a document header alone
    part.beats += packet([0])
    empty = next(tags)
    part.beats += packet([document_header(empty)])
    part.document(empty, corner_features(rng, trees))
    valid(4)
    return [part]


def case_mbist():
    rng = random.Random(2108)
    trees = [random_tree(rng, 4, 10) for _ in range(8)]
    groups = deal(trees)
    images = compile_forest(groups)
    documents = [corner_features(rng, trees) for _ in range(8)]

    first = Part("forest and documents before the memory test")
    first.load(groups, images)
    for tag, features in enumerate(documents):
        first.document(tag, features)

    empty = Part("documents after the memory test, no forest, every score 0")
    for tag in range(8, 16):
        empty.document(tag, random_features(rng))

    again = Part("the same forest and documents as part 0")
    again.load(groups, images)
    for tag, features in enumerate(documents):
        again.document(tag, features)
    return [first, empty, again]


def case_reset():
    rng = random.Random(2109)
    parts = []
    for number, count in [(32, 40), (12, 16)]:
        trees = [random_tree(rng, 5, 12) for _ in range(number)]
        groups = deal(trees)
        part = Part("forest of %d random trees and %d documents" % (number, count))
        part.load(groups, compile_forest(groups))
        for tag in range(count):
            part.document(tag, corner_features(rng, trees))
        parts.append(part)
    parts[0].purpose += ", cut by a reset"
    parts[1].purpose += " after the reset"
    return parts


def case_loop():
    rng = random.Random(2110)
    trees = [full_binary(rng, 6) for _ in range(64)]
    groups = deal(trees)
    part = Part("16 full binary trees of depth 6 in every walker, walk loop timing")
    part.load(groups, compile_forest(groups))
    assert [image.used for image in part.images] == [1520] * WALKERS
    for tag in range(16):
        part.document(tag, random_features(rng))
    assert part.steps == [96 * 16] * WALKERS
    return [part]


CASES = [
    ("workload", case_workload),
    ("virus", case_virus),
    ("forests", case_forests),
    ("tags", case_tags),
    ("bank0", case_bank0),
    ("binary64", case_binary64),
    ("malformed", case_malformed),
    ("mbist", case_mbist),
    ("reset", case_reset),
    ("loop", case_loop),
]


# Index

def per_walker(values):
    return "/".join(values)


def depth_mix(groups):
    trees = all_trees(groups)
    if not trees:
        return "none"
    depths = collections.Counter(max_depth(tree) for tree in trees)
    text = " ".join("%d:%d" % (depth, depths[depth]) for depth in sorted(depths))
    if any(min_depth(tree) != max_depth(tree) for tree in trees):
        text += " mixed"
    return text


def steps_text(part):
    values = []
    for steps in part.steps:
        mean = steps / part.documents
        values.append("%d" % mean if mean == int(mean) else "%.2f" % mean)
    return per_walker(values)


def table(header_row, rows):
    widths = [max(len(row[column]) for row in [header_row] + rows) for column in range(len(header_row))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header_row, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


INTRO = """\
Test cases
==========

This file and every file below ``tests/cases`` are generated by
``model/gen_cases.py``. Do not edit them by hand. Run ``make cases`` to
rebuild them and ``make cases-check`` to confirm that they match the
generator.

Every case is a folder with one or more parts, numbered from 0. The
testbench reads each part with ``$readmemh`` and runs the parts of a case in
order. A part sends its beats to the stream port (``s_axis_*``) and expects
its scores at the score port in the order given.

========================== ====================================================
File                       Content
========================== ====================================================
``part<N>_stream.hex``     one beat a line, 17 hex digits: ``s_axis_tlast``,
                           then ``s_axis_tdata[63:0]``
``part<N>_scores.hex``     one score a line, 10 hex digits: ``score_tag``, then
                           ``score_value``
``part<N>_count.hex``      two lines of 8 hex digits: the number of beats and
                           the number of scores
========================== ====================================================

A forest load sends, for each walker in turn, its nodes packets and then its
roots packet. A walker with no trees gets a nodes packet of count 0 and a
roots packet of count 0. The trees are dealt so that the walkers' expected
steps per document are equal.

Cases
-----

In the table, trees, steps and slots are given for walkers 0 to 3. Steps
are the mean comparisons a document takes in each walker, counted by the
model on the part's own documents. The depth mix counts trees by their
deepest leaf (depth:trees) and says ``mixed`` when a tree has leaves at more
than one depth.

"""

NOTES = """

Notes on the cases
------------------

The ``workload`` part is the sustained run. Every tree has all of its leaves
at one depth, so each walker takes exactly 256 steps a document. Its splits
use features of both banks.

The ``virus`` documents set every feature either low or high, and feature
``f`` of document ``k`` is low when ``(f div 4) + k`` is even. Documents
0 and 1 of every four use 0x0000 and 0xFFFF, the other two use 0x5555 and
0xAAAA. Every threshold lies between 0x6000 and 0x9FFF, so each comparison
and each path flips from one document to the next. The roots have three
thresholds with two leaves in the middle, which these documents never reach.

In ``forests``, parts 0 to 2 leave some walkers without trees. Each walker's
nodes are sent as several nodes packets, one of them of count 0. In parts 0
and 1 the forest of each walker starts at a random slot. In part 3 it starts
so that a record straddles slot 2047 and slot 0, so node windows, child
addresses and the nodes packets wrap. Documents in ``forests``, ``tags``,
``malformed``, ``mbist`` and ``reset`` have a third of the tested features
placed on a threshold or one away from it, and a few at 0x0000 or 0xFFFF.

The ``tags`` part draws its tags from a pool of 24. Half of its documents
repeat one of the four tags used just before, and documents 150 to 157 all
carry the same tag. The part has more than 256 documents.

In ``bank0`` a feature word goes to bank ``(w mod 2) XOR (s mod 2)`` for
document slot ``s``, so every document reads a single feature bank, which
alternates with the parity of its slot.

The ``mbist`` parts are run with a memory test between parts 0 and 1. Part 1
loads no forest, so every score is 0. Part 2 repeats part 0 exactly and
expects the same scores.

The ``reset`` parts are run with a core reset during part 0. Part 1 starts
after the reset. Scores of part 0 that leave before the reset match the file
in order.

Malformed sequence
------------------

The ``malformed`` part loads 8 trees, then sends these packets with tags
counting up from 0:

%s

The part sets ERROR.header %s, ERROR.truncated %s and ERROR.overlong %s.
"""

MALFORMED_STEPS = """\
#. four valid documents
#. a packet of type 0x7 with 3 payload beats, each a document header
#. one valid document
#. a truncated document, ``s_axis_tlast`` on its 20th payload beat, with no
   score
#. a valid document with the tag of the truncated one
#. an overlong document of 35 payload beats, scored on its first 32, whose
   33rd beat is a document header
#. one valid document
#. a roots packet for walker 1 with count 65 and 17 payload beats, every
   entry the walker's first root, discarded whole
#. one valid document
#. a nodes packet for walker 0 with count 3000 and 2 payload beats, starting
   at the walker's first root, discarded whole
#. one valid document
#. a header of type 0 alone, with ``s_axis_tlast``
#. a document header alone, with ``s_axis_tlast`` and no score
#. a valid document with the tag of that header
#. four valid documents"""


def times(count):
    return {1: "once", 2: "twice"}.get(count, "%d times" % count)


def write_index(folder, rows, errors):
    header_row = ["Case", "Part", "Beats", "Documents", "Trees", "Depth mix", "Steps", "Slots", "Purpose"]
    text = INTRO + table(header_row, rows) + NOTES % ((MALFORMED_STEPS,) + errors)
    with open(os.path.join(folder, "index.rst"), "w") as index:
        index.write(text)


# Generation

def cross_check(name, number, part):
    """Score the stream again with the port-level engine model."""
    engine = Engine()
    engine.run(part.beats)
    if engine.scores != part.scores:
        raise AssertionError("%s part %d: engine model and tree scores differ" % (name, number))
    return engine


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    arguments = parser.parse_args()

    started = time.time()
    rows = []
    errors = None
    total = 0
    for name, build in CASES:
        folder = os.path.join(arguments.out, name)
        for stale in os.listdir(folder) if os.path.isdir(folder) else []:
            os.remove(os.path.join(folder, stale))
        for number, part in enumerate(build()):
            engine = cross_check(name, number, part)
            if name == "malformed":
                errors = tuple(times(engine.errors[flag]) for flag in ["header", "truncated", "overlong"])
            write_part(folder, number, part.beats, part.scores)
            slots = [str(image.used) for image in part.images] if part.images else ["0"] * WALKERS
            rows.append([name, str(number), str(len(part.beats)), str(part.documents),
                         per_walker(str(len(group)) for group in part.groups),
                         depth_mix(part.groups), steps_text(part), per_walker(slots), part.purpose])
            print("%-9s part %d: %5d beats, %3d scores, trees %s, slots %s"
                  % (name, number, len(part.beats), len(part.scores), rows[-1][4], rows[-1][7]))
            total += len(part.beats)
    write_index(arguments.out, rows, errors)
    print("wrote %d beats in %d cases to %s in %.1f s"
          % (total, len(CASES), os.path.normpath(arguments.out), time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
