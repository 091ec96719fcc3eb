# Forest building and compiling

SLOTS = 2048
WINDOW = 8
MAX_TREES = 64
WALKERS = 4
FEATURES = 128
FEATURE_MAX = 0xFFFF


class CompileError(Exception):
    pass


class Node:
    """A split with n thresholds. Each of its n + 1 children is a Node or a leaf score."""

    def __init__(self, feature, thresholds, children):
        self.feature = feature
        self.thresholds = list(thresholds)
        self.children = list(children)

    def is_leaf(self, index):
        return not isinstance(self.children[index], Node)

    def node_children(self):
        return [child for child in self.children if isinstance(child, Node)]

    def leaf_scores(self):
        return [child for child in self.children if not isinstance(child, Node)]


# Record geometry

def threshold_slots(count):
    return (count + 2) // 4


def record_slots(node):
    leaves = len(node.leaf_scores())
    return 1 + threshold_slots(len(node.thresholds)) + (leaves + 1) // 2


def walk_nodes(root):
    stack = [root]
    while stack:
        node = stack.pop()
        yield node
        stack.extend(reversed(node.node_children()))


def leaf_depths(root, depth=1):
    for child in root.children:
        if isinstance(child, Node):
            yield from leaf_depths(child, depth + 1)
        else:
            yield depth


def max_depth(root):
    return max(leaf_depths(root))


def min_depth(root):
    return min(leaf_depths(root))


def expected_steps(root, bounds=None):
    """Mean number of comparisons for features drawn uniformly and independently.

    Each feature keeps the interval that the splits above have left it, so a
    feature tested twice on one path is weighted correctly.
    """
    bounds = bounds or {}
    low, high = bounds.get(root.feature, (0, FEATURE_MAX))
    span = high - low + 1
    edges = [-1] + root.thresholds + [FEATURE_MAX]
    steps = 1.0
    for index, child in enumerate(root.children):
        child_low = max(low, edges[index] + 1)
        child_high = min(high, edges[index + 1])
        if child_high < child_low or not isinstance(child, Node):
            continue
        inner = dict(bounds)
        inner[root.feature] = (child_low, child_high)
        steps += (child_high - child_low + 1) / span * expected_steps(child, inner)
    return steps


def tree_slots(root):
    total = record_slots(root)
    for node in walk_nodes(root):
        children = node.node_children()
        if children:
            total += len(children) * max(record_slots(child) for child in children)
    return total


# Node checks

def check_node(node):
    count = len(node.thresholds)
    if not 1 <= count <= 15:
        raise CompileError("threshold count %d outside 1 to 15" % count)
    if not 0 <= node.feature < FEATURES:
        raise CompileError("feature %d outside 0 to 127" % node.feature)
    if len(node.children) != count + 1:
        raise CompileError("%d children for %d thresholds" % (len(node.children), count))
    for low, high in zip(node.thresholds, node.thresholds[1:]):
        if not low < high:
            raise CompileError("thresholds not strictly ascending")
    if node.thresholds[0] < 0 or node.thresholds[-1] > FEATURE_MAX:
        raise CompileError("threshold outside 16 bits")
    for score in node.leaf_scores():
        if not -(1 << 31) <= score < (1 << 31):
            raise CompileError("leaf score %d outside 32 bits" % score)
    if record_slots(node) > WINDOW:
        raise CompileError("record of %d slots (n=%d, %d leaves) exceeds the window"
                           % (record_slots(node), count, len(node.leaf_scores())))


# Record encoding

def encode_record(node, base, stride):
    check_node(node)
    count = len(node.thresholds)
    bitmap = 0
    for index in range(count + 1):
        if not node.is_leaf(index):
            bitmap |= 1 << index
    words = [0] * record_slots(node)
    words[0] = (node.feature
                | count << 8
                | stride << 12
                | bitmap << 16
                | base << 32
                | node.thresholds[0] << 48)

    # place thresholds 1 to n-1
    for k in range(1, count):
        words[1 + (k - 1) // 4] |= node.thresholds[k] << (16 * ((k - 1) % 4))

    # place leaf scores
    first = 1 + threshold_slots(count)
    for j, score in enumerate(node.leaf_scores()):
        words[first + j // 2] |= (score & 0xFFFFFFFF) << (32 * (j % 2))
    return words


class WalkerImage:
    def __init__(self, origin=0):
        self.origin = origin
        self.slots = [None] * SLOTS
        self.roots = []
        self.records = []
        self.used = 0

    def written(self):
        return [(self.origin + offset) % SLOTS for offset in range(self.used)]


def compile_walker(trees, origin=0):
    if len(trees) > MAX_TREES:
        raise CompileError("%d trees in one walker" % len(trees))
    image = WalkerImage(origin)
    cursor = origin

    for tree in trees:
        address = {id(tree): cursor}
        cursor += record_slots(tree)
        layout = []

        # place child blocks breadth first
        queue = [tree]
        while queue:
            node = queue.pop(0)
            children = node.node_children()
            base = 0
            stride = 0
            if children:
                size = max(record_slots(child) for child in children)
                base = cursor % SLOTS
                stride = size - 1
                for index, child in enumerate(children):
                    address[id(child)] = cursor + index * size
                cursor += len(children) * size
                queue.extend(children)
            layout.append((node, address[id(node)], base, stride))

        if cursor - origin > SLOTS:
            raise CompileError("forest needs %d slots" % (cursor - origin))

        # write records, padding to the stride
        for node, start, base, stride in layout:
            words = encode_record(node, base, stride)
            for offset, word in enumerate(words):
                image.slots[(start + offset) % SLOTS] = word
            image.records.append((start % SLOTS, len(words), stride))
        image.roots.append(address[id(tree)] % SLOTS)

    # zero the padding slots
    image.used = cursor - origin
    for slot in image.written():
        if image.slots[slot] is None:
            image.slots[slot] = 0
    return image


# Dealing to walkers

def deal(trees, first_walker=0):
    """Deal trees so that every walker has the same expected steps per document.

    Longest first, each to the least loaded walker that still has room.
    Ties go to the walker nearest after first_walker.
    """
    steps = [expected_steps(tree) for tree in trees]
    sizes = [tree_slots(tree) for tree in trees]
    groups = [[] for _ in range(WALKERS)]
    load = [0.0] * WALKERS
    used = [0] * WALKERS
    for index in sorted(range(len(trees)), key=lambda i: (-steps[i], i)):
        open_walkers = [w for w in range(WALKERS)
                        if len(groups[w]) < MAX_TREES and used[w] + sizes[index] <= SLOTS]
        if not open_walkers:
            raise CompileError("tree %d fits no walker" % index)
        walker = min(open_walkers, key=lambda w: (load[w], (w - first_walker) % WALKERS))
        groups[walker].append(index)
        load[walker] += steps[index]
        used[walker] += sizes[index]
    return [[trees[i] for i in sorted(group)] for group in groups]


def compile_forest(groups, origins=(0, 0, 0, 0)):
    return [compile_walker(group, origin) for group, origin in zip(groups, origins)]


# Tree builders

def random_thresholds(rng, count, low=0, high=FEATURE_MAX):
    return sorted(rng.sample(range(low, high + 1), count))


def random_leaf(rng):
    pick = rng.random()
    if pick < 0.1:
        return rng.choice([0, 1, -1, (1 << 31) - 1, -(1 << 31)])
    if pick < 0.3:
        return rng.randint(-1000, 1000)
    return rng.randint(-(1 << 31), (1 << 31) - 1)


def full_binary(rng, depth, features=range(FEATURES), low=0, high=FEATURE_MAX):
    features = list(features)
    children = []
    for _ in range(2):
        if depth > 1:
            children.append(full_binary(rng, depth - 1, features, low, high))
        else:
            children.append(random_leaf(rng))
    return Node(rng.choice(features), random_thresholds(rng, 1, low, high), children)


def uniform_tree(rng, depth, features=range(FEATURES), wide=0.06, wide_inner=None):
    """A tree whose leaves all sit at one depth, mostly binary.

    Nodes above the last level are widened only in trees of depth 3 or less,
    because a wide node high in a deep tree multiplies its slots.
    """
    features = list(features)
    if wide_inner is None:
        wide_inner = depth <= 3
    count = 1
    if (depth == 1 or wide_inner) and rng.random() < wide:
        count = rng.choice([2, 3])
    if depth == 1:
        children = [random_leaf(rng) for _ in range(count + 1)]
    else:
        children = [uniform_tree(rng, depth - 1, features, wide, wide_inner) for _ in range(count + 1)]
    return Node(rng.choice(features), random_thresholds(rng, count), children)


def max_leaves(count):
    return 2 * (WINDOW - 1 - threshold_slots(count))


def random_tree(rng, depth_limit, node_limit, features=range(FEATURES)):
    """A tree of random shape with 1 to 15 thresholds a node."""
    features = list(features)
    spare = [node_limit - 1]

    def build(depth):
        room = min(spare[0], 16) if depth < depth_limit else 0
        while True:
            count = rng.randint(1, 15)
            fewest = max(0, count + 1 - max_leaves(count))
            if fewest <= room:
                break
        most = min(room, count + 1)
        nodes = rng.randint(fewest, max(fewest, min(most, fewest + 3)))
        spare[0] -= nodes
        positions = set(rng.sample(range(count + 1), nodes))
        children = []
        for index in range(count + 1):
            if index in positions:
                children.append(None)
            else:
                children.append(random_leaf(rng))
        for index in range(count + 1):
            if children[index] is None:
                children[index] = build(depth + 1)
        return Node(rng.choice(features), random_thresholds(rng, count), children)

    return build(1)


def virus_tree(rng, depth, features=range(FEATURES), low=0x6000, high=0x9FFF):
    """A full binary tree under a three-threshold root, every threshold mid-range.

    Documents whose features are all below low or all above high take child 0
    or child 3 of the root, so both reach full depth.
    """
    features = list(features)
    children = [full_binary(rng, depth - 1, features, low, high),
                random_leaf(rng),
                random_leaf(rng),
                full_binary(rng, depth - 1, features, low, high)]
    return Node(rng.choice(features), random_thresholds(rng, 3, low, high), children)
