# Document scoring

from twe_forest import Node, SLOTS, WINDOW, MAX_TREES, WALKERS

MASK32 = 0xFFFFFFFF


class WalkError(Exception):
    pass


# Scoring on tree objects

def chosen_child(thresholds, feature_value):
    return sum(1 for threshold in thresholds if threshold < feature_value)


def score_tree(root, features):
    """Leaf score and depth of one tree."""
    node = root
    depth = 0
    while True:
        depth += 1
        child = node.children[chosen_child(node.thresholds, features[node.feature])]
        if not isinstance(child, Node):
            return child, depth
        node = child


def score_trees(trees, features):
    return sum(score_tree(tree, features)[0] for tree in trees) & MASK32


# Scoring on slot images

def walk(slots, root, features, step_limit=256):
    """Walk one tree from its root slot as the walker does.

    Returns the leaf score (unsigned 32-bit) and the number of steps.
    """
    address = root
    for step in range(1, step_limit + 1):
        window = [slots[(address + offset) % SLOTS] for offset in range(WINDOW)]
        header = window[0]
        if header is None:
            raise WalkError("node at slot %d was never written" % address)

        # decode the header
        feature = header & 0x7F
        count = (header >> 8) & 0xF
        stride = (header >> 12) & 0x7
        bitmap = (header >> 16) & 0xFFFF
        base = (header >> 32) & 0x7FF
        thresholds = [header >> 48]
        for k in range(1, count):
            lane_word = window[1 + (k - 1) // 4]
            if lane_word is None:
                raise WalkError("threshold slot of node %d was never written" % address)
            thresholds.append((lane_word >> (16 * ((k - 1) % 4))) & 0xFFFF)

        # compare and count stored children below
        child = chosen_child(thresholds, features[feature])
        below = bin(bitmap & ((1 << child) - 1)).count("1")
        if bitmap >> child & 1:
            address = (base + (stride + 1) * below) % SLOTS
            continue

        # read the leaf score
        leaf = child - below
        offset = 1 + (count + 2) // 4 + leaf // 2
        if offset >= WINDOW:
            raise WalkError("leaf %d of node %d lies outside the window" % (leaf, address))
        leaf_word = window[offset]
        if leaf_word is None:
            raise WalkError("leaf slot of node %d was never written" % address)
        return (leaf_word >> (32 * (leaf % 2))) & MASK32, step
    raise WalkError("walk from slot %d did not end in %d steps" % (root, step_limit))


def walker_partial(slots, roots, tree_count, features):
    """Partial sum and steps of one walker for one document."""
    total = 0
    steps = 0
    for root in roots[:tree_count]:
        score, depth = walk(slots, root, features)
        total += score
        steps += depth
    return total & MASK32, steps


# Stream-level model of the engine

def header_length(kind, data):
    """Payload beats of a packet, or None for a malformed header."""
    if kind == 1:
        return 32
    if kind == 2:
        count = data & 0xFFF
        return count if count <= SLOTS else None
    if kind == 3:
        count = data & 0x7F
        return (count + 3) // 4 if count <= MAX_TREES else None
    return None


class Engine:
    """What the ports show for a stream of beats, with no timing."""

    def __init__(self):
        self.slots = [[None] * SLOTS for _ in range(WALKERS)]
        self.roots = [[None] * MAX_TREES for _ in range(WALKERS)]
        self.tree_count = [0] * WALKERS
        self.scores = []
        self.errors = {"header": 0, "truncated": 0, "overlong": 0}
        self.state = "header"
        self.header = 0
        self.kind = 0
        self.length = 0
        self.received = 0
        self.payload = []

    def feed(self, last, data):
        if self.state == "discard":
            if last:
                self.state = "header"
            return
        if self.state == "header":
            if not self.start_packet(data):
                self.errors["header"] += 1
                self.state = "header" if last else "discard"
                return
        else:
            self.take_payload(data)
            self.received += 1

        # end the packet by length or by tlast
        if self.received == self.length:
            self.finish_packet()
            if not last:
                self.errors["overlong"] += 1
                self.state = "discard"
                return
            self.state = "header"
        elif last:
            self.errors["truncated"] += 1
            self.state = "header"
        else:
            self.state = "payload"

    def start_packet(self, data):
        self.header = data
        self.kind = data >> 60
        self.received = 0
        self.payload = []
        self.length = header_length(self.kind, data)
        return self.length is not None

    def take_payload(self, data):
        walker = (self.header >> 48) & 0x3
        if self.kind == 2:
            start = (self.header >> 32) & 0x7FF
            self.slots[walker][(start + self.received) % SLOTS] = data
        elif self.kind == 3:
            count = self.header & 0x7F
            for lane in range(4):
                index = 4 * self.received + lane
                if index < count:
                    self.roots[walker][index] = (data >> (16 * lane)) & 0x7FF
        else:
            self.payload.append(data)

    def finish_packet(self):
        if self.kind == 3:
            walker = (self.header >> 48) & 0x3
            self.tree_count[walker] = self.header & 0x7F
        elif self.kind == 1:
            features = []
            for word in self.payload:
                features.extend((word >> (16 * lane)) & 0xFFFF for lane in range(4))
            total = 0
            for walker in range(WALKERS):
                total += walker_partial(self.slots[walker], self.roots[walker],
                                        self.tree_count[walker], features)[0]
            self.scores.append((self.header & 0xFF, total & MASK32))

    def run(self, beats):
        for last, data in beats:
            self.feed(last, data)
        return self.scores
