#!/usr/bin/env python3
# Reference model checks

import argparse
import copy
import os
import random
import sys

from twe_forest import (SLOTS, WALKERS, MAX_TREES, CompileError, Node, compile_forest, compile_walker,
                        deal, encode_record, full_binary, random_tree, uniform_tree, virus_tree, walk_nodes)
from twe_score import Engine, WalkError, score_tree, score_trees, walk, walker_partial, MASK32
from twe_stream import (document_packet, forest_load, header, nodes_header, packet, read_part,
                        roots_header, roots_words)

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL " + message)
    return condition


def expect_compile_error(trees, message):
    try:
        compile_walker(trees)
    except CompileError as error:
        print("  rejected as expected: %s" % error)
        return
    check(False, message)


def features_for(rng, trees):
    features = [rng.randrange(0x10000) for _ in range(128)]
    for tree in trees:
        for node in walk_nodes(tree):
            if rng.random() < 0.3:
                threshold = rng.choice(node.thresholds)
                features[node.feature] = min(0xFFFF, max(0, threshold + rng.choice([-1, 0, 1])))
    return features


# Agreement of the two scorers

def mismatches(groups, images, documents):
    """Documents on which tree scoring and slot walking disagree."""
    found = []
    for number, features in enumerate(documents):
        direct = score_trees([tree for group in groups for tree in group], features)
        walked = 0
        for group, image in zip(groups, images):
            try:
                partial, steps = walker_partial(image.slots, image.roots, len(image.roots), features)
            except WalkError as error:
                found.append((number, str(error)))
                break
            walked += partial
            if steps != sum(score_tree(tree, features)[1] for tree in group):
                found.append((number, "step count differs"))
        else:
            if walked & MASK32 != direct:
                found.append((number, "score %08x against %08x" % (walked & MASK32, direct)))
    return found


def random_forest(rng):
    number = rng.choice([1, 2, 3, 5, 8, 16, 40])
    kind = rng.choice(["random", "random", "uniform", "binary", "virus"])
    if kind == "random":
        trees = [random_tree(rng, rng.randint(1, 6), rng.randint(1, 30)) for _ in range(number)]
    elif kind == "uniform":
        trees = [uniform_tree(rng, rng.randint(1, 5), wide=0.3) for _ in range(number)]
    elif kind == "binary":
        trees = [full_binary(rng, rng.randint(1, 6)) for _ in range(number)]
    else:
        trees = [virus_tree(rng, rng.randint(2, 5)) for _ in range(number)]
    return kind, trees


def check_agreement(forests, documents_each):
    print("agreement of tree scoring, slot walking and the stream model")
    rng = random.Random(7301)
    walks = 0
    for index in range(forests):
        kind, trees = random_forest(rng)
        groups = deal(trees, first_walker=rng.randrange(WALKERS))
        origins = [rng.randrange(SLOTS) for _ in range(WALKERS)]
        images = compile_forest(groups, origins)
        documents = [features_for(rng, trees) for _ in range(documents_each)]
        found = mismatches(groups, images, documents)
        check(not found, "forest %d (%s): %s" % (index, kind, found[:3]))

        # score the same forest through the stream
        beats = forest_load(images)
        for tag, features in enumerate(documents):
            beats += document_packet(tag, features)
        engine = Engine()
        try:
            engine.run(beats)
        except WalkError as error:
            check(False, "forest %d (%s): stream model walk failed: %s" % (index, kind, error))
        expected = [(tag, score_trees(trees, features)) for tag, features in enumerate(documents)]
        check(engine.scores == expected, "forest %d (%s): stream model scores differ" % (index, kind))
        walks += len(trees) * len(documents)
        if (index + 1) % 50 == 0:
            print("  %d forests, %d tree walks" % (index + 1, walks))


# Record format

def check_encoding():
    print("record encoding against hand-worked slots")
    node = Node(5, [100, 200, 300], [1, -2, 3, 4])
    words = encode_record(node, 0, 0)
    check(words == [0x0064000000000305, 0x00000000012c00c8, 0xfffffffe00000001, 0x0000000400000003],
          "leaf-only record %s" % [hex(word) for word in words])

    # a stored child between two leaves
    child = Node(127, [0xFFFF], [7, 8])
    root = Node(3, [10, 20], [-1, child, 9])
    image = compile_walker([root], 2046)
    check(image.roots == [2046], "root slot %s" % image.roots)
    check(image.slots[2046] == (3 | 2 << 8 | 1 << 12 | 0b010 << 16 | 1 << 32 | 10 << 48),
          "root header %016x" % image.slots[2046])
    check(image.slots[2047] == 20, "root threshold slot %016x" % image.slots[2047])
    check(image.slots[0] == (0xFFFFFFFF | 9 << 32), "root leaf slot %016x" % image.slots[0])
    check(image.slots[1] == (127 | 1 << 8 | 0xFFFF << 48), "child header %016x" % image.slots[1])

    # walk each child of the root
    for value, leaf, steps in [(10, -1, 1), (11, 7, 2), (20, 7, 2), (21, 9, 1)]:
        features = [0] * 128
        features[3] = value
        features[127] = 0xFFFF
        score, depth = walk(image.slots, 2046, features)
        check((score, depth) == (leaf & MASK32, steps), "walk with feature %d gave %d" % (value, score))

    # pad a short child to its sibling's stride
    wide = Node(1, [5, 6, 7], [1, 2, 3, 4])
    narrow = Node(2, [9], [5, 6])
    image = compile_walker([Node(0, [50], [narrow, wide])])
    check(image.slots[0] >> 12 & 7 == 3 and image.slots[0] >> 32 & 0x7FF == 1,
          "stride and base %016x" % image.slots[0])
    check(image.used == 9 and image.slots[5] == encode_record(wide, 0, 0)[0], "padded child block")


# Compiler limits

def check_rejection():
    print("compiler rejection of records and forests that do not fit")
    expect_compile_error([Node(0, list(range(1, 16)), list(range(16)))],
                         "15 thresholds and 16 leaves (13 slots) were accepted")
    expect_compile_error([Node(0, list(range(1, 11)), list(range(11)))],
                         "10 thresholds and 11 leaves (10 slots) were accepted")
    expect_compile_error([Node(0, [5, 5], [0, 1, 2])], "equal thresholds were accepted")
    expect_compile_error([Node(128, [5], [0, 1])], "feature 128 was accepted")
    expect_compile_error([Node(0, [1], [0, 1])] * (MAX_TREES + 1), "65 trees were accepted")
    rng = random.Random(7302)
    expect_compile_error([full_binary(rng, 9) for _ in range(3)], "three trees of 767 slots were accepted")

    # the largest leaf-only record fills the window
    image = compile_walker([Node(0, list(range(1, 10)), list(range(10)))])
    check(image.used == 8, "9 thresholds and 10 leaves took %d slots" % image.used)
    check(walk(image.slots, 0, [10] + [0] * 127) == (9, 1), "last leaf of a full window")


# Corrupted images must be caught

def check_negative():
    print("negative test: corrupted slot images must disagree")
    rng = random.Random(7303)
    trees = [random_tree(rng, 4, 12) for _ in range(8)]
    groups = deal(trees)
    images = compile_forest(groups)
    documents = [features_for(rng, trees) for _ in range(40)]
    check(not mismatches(groups, images, documents), "clean forest disagrees")

    # add 1 to every leaf score of one walker
    walker = next(index for index, group in enumerate(groups) if group)
    slots = list(images[walker].slots)
    for start, length, _ in images[walker].records:
        count = slots[start] >> 8 & 0xF
        for offset in range(1 + (count + 2) // 4, length):
            word = slots[(start + offset) % SLOTS]
            slots[(start + offset) % SLOTS] = (word + 1) & MASK32 | ((word >> 32) + 1 & MASK32) << 32
    corrupted = list(images)
    corrupted[walker] = copy.copy(images[walker])
    corrupted[walker].slots = slots
    found = mismatches(groups, corrupted, documents)
    check(len(found) == len(documents), "changed leaf scores went unnoticed")
    print("  changed leaf scores: %d of %d documents disagree, first %s"
          % (len(found), len(documents), found[:1]))

    # flip the low stride bit of every header with stored children
    slots = list(images[walker].slots)
    for start, _, _ in images[walker].records:
        if slots[start] >> 16 & 0xFFFF:
            slots[start] ^= 1 << 12
    corrupted[walker].slots = slots
    found = mismatches(groups, corrupted, documents)
    check(found, "changed strides went unnoticed")
    print("  changed strides: %d of %d documents disagree, first %s" % (len(found), len(documents), found[:1]))


# Stream rules of the engine model

def check_stream_rules():
    print("stream model against the malformed-packet rules")
    leaf = Node(0, [0x8000], [11, 22])
    image = compile_walker([leaf])
    low = [0] * 128
    load = forest_load([image, compile_walker([]), compile_walker([]), compile_walker([])])

    # truncated roots keeps the tree count
    engine = Engine()
    engine.run(load + [(False, roots_header(0, 5)), (True, 0)])
    engine.run(document_packet(1, low))
    check(engine.tree_count[0] == 1 and engine.scores == [(1, 11)], "truncated roots packet")
    check(engine.errors["truncated"] == 1, "truncated roots not flagged")

    # truncated nodes keeps the slots it wrote
    engine = Engine()
    engine.run(load)
    engine.run([(False, nodes_header(0, 1, 4)), (True, 33 | 44 << 32)])
    engine.run(document_packet(2, low))
    check(engine.scores == [(2, 33)], "truncated nodes packet %s" % engine.scores)

    # overlong roots of count 0 empties the walker and discards the rest
    engine = Engine()
    engine.run(load)
    engine.run([(False, roots_header(0, 0)), (False, 0x1111), (True, document_packet(3, low)[0][1])])
    engine.run(document_packet(4, low))
    check(engine.scores == [(4, 0)] and engine.errors["overlong"] == 1, "overlong roots packet")

    # unknown types and oversized counts are discarded whole
    engine = Engine()
    engine.run(load)
    for kind in [0, 4, 7, 15]:
        engine.run(packet([header(kind), nodes_header(0, 0, 1)]))
    engine.run(packet([nodes_header(0, 0, 2049), 0]))
    engine.run(packet([roots_header(0, 65)] + roots_words([5] * 65)))
    engine.run(document_packet(5, [0xFFFF] * 128))
    check(engine.scores == [(5, 22)] and engine.errors["header"] == 6, "malformed headers %s" % engine.errors)


# Committed case files

def check_cases(folder):
    print("committed cases in %s" % folder)
    if not check(os.path.isdir(folder), "no case folder %s" % folder):
        return
    parts = 0
    for case in sorted(os.listdir(folder)):
        path = os.path.join(folder, case)
        if not os.path.isdir(path):
            continue
        part = 0
        while os.path.exists(os.path.join(path, "part%d_stream.hex" % part)):
            try:
                beats, scores = read_part(path, part)
            except ValueError as error:
                check(False, "%s part %d: %s" % (case, part, error))
                break
            engine = Engine()
            engine.run(beats)
            check(engine.scores == scores, "%s part %d: stream model gives other scores" % (case, part))
            check(engine.state == "header", "%s part %d: stream ends inside a packet" % (case, part))
            print("  %-9s part %d: %5d beats, %3d scores" % (case, part, len(beats), len(scores)))
            part += 1
            parts += 1
        check(part > 0, "%s has no parts" % case)
    check(parts > 0, "no case parts found")


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--forests", type=int, default=300)
    parser.add_argument("--documents", type=int, default=12)
    parser.add_argument("--cases", help="case folder to re-score from its streams")
    arguments = parser.parse_args()

    check_encoding()
    check_rejection()
    check_stream_rules()
    check_negative()
    check_agreement(arguments.forests, arguments.documents)
    if arguments.cases:
        check_cases(arguments.cases)

    if failures:
        print("model check FAILED: %d failures" % len(failures))
        return 1
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
