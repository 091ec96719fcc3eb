# Stream packets and case files

import os

DOCUMENT = 1
NODES = 2
ROOTS = 3


def header(kind, fields=0):
    return kind << 60 | fields


def document_header(tag):
    return header(DOCUMENT, tag & 0xFF)


def nodes_header(walker, start, count):
    return header(NODES, walker << 48 | start << 32 | count)


def roots_header(walker, count):
    return header(ROOTS, walker << 48 | count)


def packet(words):
    """Beats (tlast, tdata) with tlast on the last word."""
    return [(index == len(words) - 1, word) for index, word in enumerate(words)]


def feature_words(features):
    words = []
    for k in range(32):
        word = 0
        for lane in range(4):
            word |= (features[4 * k + lane] & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


def document_packet(tag, features):
    return packet([document_header(tag)] + feature_words(features))


def roots_words(roots):
    words = []
    for first in range(0, len(roots), 4):
        word = 0
        for lane, root in enumerate(roots[first:first + 4]):
            word |= root << (16 * lane)
        words.append(word)
    return words


def forest_load(images, splits=None):
    """Nodes packets then a roots packet for every walker.

    splits[w], when given, lists the lengths of walker w's nodes packets.
    """
    beats = []
    for walker, image in enumerate(images):
        lengths = [image.used]
        if splits and splits[walker]:
            lengths = splits[walker]
        assert sum(lengths) == image.used
        offset = 0
        for length in lengths:
            start = (image.origin + offset) % len(image.slots)
            words = [image.slots[(start + k) % len(image.slots)] for k in range(length)]
            beats += packet([nodes_header(walker, start, length)] + words)
            offset += length
        beats += packet([roots_header(walker, len(image.roots))] + roots_words(image.roots))
    return beats


# Case files

def write_part(folder, part, beats, scores):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "part%d_stream.hex" % part), "w") as stream:
        for last, data in beats:
            stream.write("%d%016x\n" % (int(last), data))
    with open(os.path.join(folder, "part%d_scores.hex" % part), "w") as expected:
        for tag, value in scores:
            expected.write("%02x%08x\n" % (tag, value))
    with open(os.path.join(folder, "part%d_count.hex" % part), "w") as count:
        count.write("%08x\n%08x\n" % (len(beats), len(scores)))


def read_part(folder, part):
    beats = []
    with open(os.path.join(folder, "part%d_stream.hex" % part)) as stream:
        for line in stream:
            line = line.strip()
            if len(line) != 17 or line[0] not in "01":
                raise ValueError("bad stream line %r" % line)
            beats.append((line[0] == "1", int(line[1:], 16)))
    scores = []
    with open(os.path.join(folder, "part%d_scores.hex" % part)) as expected:
        for line in expected:
            line = line.strip()
            if len(line) != 10:
                raise ValueError("bad score line %r" % line)
            scores.append((int(line[:2], 16), int(line[2:], 16)))
    with open(os.path.join(folder, "part%d_count.hex" % part)) as count:
        numbers = [int(line, 16) for line in count.read().split()]
    if numbers != [len(beats), len(scores)]:
        raise ValueError("count file %s does not match part %d" % (numbers, part))
    return beats, scores
