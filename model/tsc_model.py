#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tsc_model.py   Reference model of the tree scorer cluster
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass
from fractions import Fraction
from pathlib import Path

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

DEPTH                     = 8
INTERNAL_NODES            = 255
LEAVES                    = 256
ARRAY_NODES               = INTERNAL_NODES + LEAVES
FIRST_LEAF                = INTERNAL_NODES
FEATURES                  = 256
TREE_BEATS                = 64
SLOTS_PER_WORD            = 4
DOCS_PER_PARTITION        = 64
BEATS_PER_PARTITION       = 512
FEATURE_BANKS             = 8
BANK_WORDS                = 256
WORDS_PER_DOC             = 32
TARGET_DOCS               = 512
TARGET_OVERHEAD           = 4200
# Tile interval beyond 512P + 64T in steady state, at P = 8 and P = 6 alike
SCORING_OVERHEAD          = 32
# The same for the first interval after a core reset, without the columns
FIRST_OVERHEAD            = 25
PADDING_NODE_WORD         = 0
RESET_CREDITS             = 128
RESET_ENABLE              = False
RESET_TREES               = 1


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Split:
    feature: int
    threshold: int


@dataclass(frozen=True)
class Leaf:
    value: int


# ----------------------------------------------------------------------------
# Reference array and padding
# ----------------------------------------------------------------------------

def empty_array():
    return [None] * ARRAY_NODES


def left_child(index):
    return 2 * index + 1


def right_child(index):
    return 2 * index + 2


def check_array(array):
    if len(array) != ARRAY_NODES:
        raise ModelError(f"array has {len(array)} nodes, not {ARRAY_NODES}")
    if not isinstance(array[0], (Split, Leaf)):
        raise ModelError("node 0 holds no root")

    for index, node in enumerate(array):
        if isinstance(node, Split):
            if index >= FIRST_LEAF:
                raise ModelError(f"split at leaf level, node {index}")
            if not 0 <= node.feature < FEATURES:
                raise ModelError(f"feature {node.feature} out of range at node {index}")
            if not 0 <= node.threshold < 256:
                raise ModelError(f"threshold {node.threshold} out of range at node {index}")
            for child in (left_child(index), right_child(index)):
                if array[child] is None:
                    raise ModelError(f"split at node {index} lacks child {child}")
        elif isinstance(node, Leaf):
            if not -32768 <= node.value <= 32767:
                raise ModelError(f"leaf {node.value} out of 16 bits at node {index}")
        elif node is not None:
            raise ModelError(f"node {index} is neither split, leaf nor empty")

        if node is not None and index > 0:
            parent = (index - 1) // 2
            if not isinstance(array[parent], Split):
                raise ModelError(f"node {index} hangs below a leaf or an empty node")


def pad_tree(array):
    """Full array of 255 node words and 256 leaf values."""
    check_array(array)
    node_words = [None] * INTERNAL_NODES
    leaf_values = [None] * LEAVES

    def fill(index, repeated):
        if index >= FIRST_LEAF:
            if repeated is not None:
                leaf_values[index - FIRST_LEAF] = repeated
            else:
                node = array[index]
                if not isinstance(node, Leaf):
                    raise ModelError(f"no leaf at node {index}")
                leaf_values[index - FIRST_LEAF] = node.value
            return

        node = array[index]
        if repeated is None and isinstance(node, Leaf):
            repeated = node.value

        if repeated is not None:
            node_words[index] = PADDING_NODE_WORD
        else:
            node_words[index] = (node.feature << 8) | node.threshold

        fill(left_child(index), repeated)
        fill(right_child(index), repeated)

    fill(0, None)
    return node_words, leaf_values


def score_reference(array, document):
    """Walk of the unpadded reference array."""
    index = 0
    while isinstance(array[index], Split):
        node = array[index]
        if document[node.feature] > node.threshold:
            index = right_child(index)
        else:
            index = left_child(index)
    return array[index].value


# ----------------------------------------------------------------------------
# Link beats
# ----------------------------------------------------------------------------

def node_slots(node_words):
    """Node i travels in slot i + 1; slot 0 is reserved and zero."""
    return [0] + list(node_words)


def pack_word(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack_word(word):
    return [(word >> (16 * position)) & 0xFFFF for position in range(SLOTS_PER_WORD)]


def tree_beats(array):
    node_words, leaf_values = pad_tree(array)
    slots = node_slots(node_words)
    beats = []
    for beat in range(TREE_BEATS):
        first = SLOTS_PER_WORD * beat
        node_half = pack_word(slots[first:first + SLOTS_PER_WORD])
        leaf_half = pack_word(leaf_values[first:first + SLOTS_PER_WORD])
        beats.append((leaf_half << 64) | node_half)
    return beats


def beat_slots(beats):
    if len(beats) != TREE_BEATS:
        raise ModelError(f"tree has {len(beats)} beats, not {TREE_BEATS}")
    slots = []
    leaves = []
    for beat in beats:
        slots.extend(unpack_word(beat & ((1 << 64) - 1)))
        leaves.extend(unpack_word(beat >> 64))
    return slots, leaves


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def score_beats_walk(beats, document):
    """Walk of the slots as a partition sees them: child of h is 2h or 2h+1."""
    slots, leaves = beat_slots(beats)
    slot = 1
    for level in range(DEPTH):
        word = slots[slot]
        feature = word >> 8
        threshold = word & 0xFF
        slot = 2 * slot + (1 if document[feature] > threshold else 0)
    return signed16(leaves[slot - 2 ** DEPTH])


def verify_beats(array, beats, documents):
    """Raise ModelError unless the beats carry the array and score like it."""
    expected = tree_beats(array)
    for beat, (seen, wanted) in enumerate(zip(beats, expected)):
        if seen != wanted:
            raise ModelError(f"beat {beat} is {seen:032x}, expected {wanted:032x}")
    if len(beats) != len(expected):
        raise ModelError(f"tree has {len(beats)} beats, not {len(expected)}")
    for number, document in enumerate(documents):
        walked = score_beats_walk(beats, document)
        reference = score_reference(array, document)
        if walked != reference:
            raise ModelError(f"document {number} scores {walked}, reference {reference}")


# ----------------------------------------------------------------------------
# Documents and feature banks
# ----------------------------------------------------------------------------

def document_beats(documents, partitions):
    count = DOCS_PER_PARTITION * partitions
    if len(documents) != count:
        raise ModelError(f"tile of {partitions} partitions holds {count} documents")

    beats = []
    for index in range(BEATS_PER_PARTITION * partitions):
        group = index // WORDS_PER_DOC
        word = index % WORDS_PER_DOC
        value = 0
        for lane in range(4):
            document = documents[4 * group + lane]
            for byte in range(8):
                value |= document[8 * word + byte] << (64 * lane + 8 * byte)
        beats.append(value)
    return beats


def feature_banks(beats, partition):
    """Eight banks of 256 words as partition p holds them after a LOAD."""
    banks = [[0] * BANK_WORDS for _ in range(FEATURE_BANKS)]
    first = BEATS_PER_PARTITION * partition
    for local_beat in range(BEATS_PER_PARTITION):
        value = beats[first + local_beat]
        group = local_beat // WORDS_PER_DOC
        word = local_beat % WORDS_PER_DOC
        for lane in range(4):
            local_document = 4 * group + lane
            bank = local_document % FEATURE_BANKS
            address = (local_document // FEATURE_BANKS) * WORDS_PER_DOC + word
            banks[bank][address] = (value >> (64 * lane)) & ((1 << 64) - 1)
    return banks


# ----------------------------------------------------------------------------
# Scores
# ----------------------------------------------------------------------------

def tile_scores(trees, documents):
    """Bit-exact 32-bit scores, as unsigned words."""
    all_beats = [tree_beats(array) for array in trees]
    scores = []
    for document in documents:
        total = 0
        for beats in all_beats:
            total += score_beats_walk(beats, document)
        scores.append(total & 0xFFFFFFFF)
    return scores


def score_beats(scores):
    if len(scores) % 2:
        raise ModelError("odd number of scores")
    return [(scores[2 * index + 1] << 32) | scores[2 * index]
            for index in range(len(scores) // 2)]


def score_banks(scores, partition):
    """Even documents in score bank 0 and odd in bank 1, at address l/2."""
    first = DOCS_PER_PARTITION * partition
    local = scores[first:first + DOCS_PER_PARTITION]
    return local[0::2], local[1::2]


# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

def tile_interval(trees, partitions, overhead=SCORING_OVERHEAD):
    if trees < 1:
        raise ModelError("T = 0 starts no tile")
    return BEATS_PER_PARTITION * partitions + TREE_BEATS * trees + overhead


def cycles_per_target(trees, partitions, overhead=SCORING_OVERHEAD):
    """Tile interval scaled to 512 documents."""
    documents = DOCS_PER_PARTITION * partitions
    return Fraction(tile_interval(trees, partitions, overhead) * TARGET_DOCS, documents)


def meets_target(trees, partitions, overhead=SCORING_OVERHEAD):
    return cycles_per_target(trees, partitions, overhead) <= TREE_BEATS * trees + TARGET_OVERHEAD


def first_interval(trees, partitions):
    """First tile interval after a core reset, where the run count waits 0."""
    return tile_interval(trees, partitions, FIRST_OVERHEAD + partitions // 2)


# ----------------------------------------------------------------------------
# Core reset and framing
# ----------------------------------------------------------------------------

def resumed_tree(resume_beat):
    """Beats of a tree that the store resumes after the core reset.

    The cluster takes them as beats 0 on and discards them at the early
    tree_last, and every one gets its credit back.
    """
    if not 0 < resume_beat < TREE_BEATS:
        raise ModelError(f"a tree resumed at beat {resume_beat} is no partial tree")
    return TREE_BEATS - resume_beat


def framing_flag(first_frame, early_last):
    """An early last on the first frame after a core reset sets no flag."""
    return not (first_frame and early_last)


def store_credits(started, kept, in_progress=0):
    """Credits that the store holds once every returned credit has arrived.

    The reset grant pays for trees 0 and 1, and every start after the first
    pays for the tree after it. Discarded beats are refunded, so only the
    kept trees and the beats of the tree in progress count.
    """
    granted = RESET_CREDITS + TREE_BEATS * max(started - 1, 0)
    held = granted - TREE_BEATS * kept - in_progress
    if held < 0:
        raise ModelError(f"{kept} trees kept after {started} starts need more credits than granted")
    return held


# ----------------------------------------------------------------------------
# Configuration copy
# ----------------------------------------------------------------------------

class Configuration:
    """CTRL and TREES, the core's copy of them and STATUS config_pending."""

    def __init__(self):
        self.enable = RESET_ENABLE
        self.trees = RESET_TREES
        self.core = None
        self.pending = False
        self.carried = False

    def write(self, enable=None, trees=None):
        if enable is not None:
            self.enable = bool(enable)
        if trees is not None:
            if not 0 <= trees <= 0xFFFF:
                raise ModelError(f"T = {trees} does not fit TREES")
            self.trees = trees
        self.pending = True
        self.carried = False

    def capture(self):
        """A copy starts, carrying the registers as they are now."""
        self.carried = self.pending
        return (self.enable, self.trees, self.carried)

    def arrive(self, copy):
        enable, trees, carried = copy
        self.core = (enable, trees)
        if carried and self.carried:
            self.pending = False
            self.carried = False

    def core_reset(self):
        self.core = None

    def port_open(self):
        return self.core is not None and self.core[0] and self.core[1] > 0

    def tile_trees(self):
        """T of a tile whose beat 0 is transferred now."""
        if not self.port_open():
            raise ModelError("no tile starts while the core's copy has enable low or T zero")
        return self.core[1]


# ----------------------------------------------------------------------------
# Random cases
# ----------------------------------------------------------------------------

def random_tree(generator, leaf_chance=0.2):
    array = empty_array()

    def grow(index, depth):
        if depth == DEPTH or (depth > 0 and generator.random() < leaf_chance):
            array[index] = Leaf(generator.randint(-32768, 32767))
            return
        array[index] = Split(generator.randrange(FEATURES), generator.randrange(256))
        grow(left_child(index), depth + 1)
        grow(right_child(index), depth + 1)

    grow(0, 0)
    return array


def random_documents(generator, count):
    return [[generator.randrange(256) for _ in range(FEATURES)] for _ in range(count)]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def command_interval(arguments):
    if arguments.after_reset:
        print(f"first_interval     {first_interval(arguments.trees, arguments.partitions)}")
    interval = tile_interval(arguments.trees, arguments.partitions, arguments.overhead)
    scaled = cycles_per_target(arguments.trees, arguments.partitions, arguments.overhead)
    limit = TREE_BEATS * arguments.trees + TARGET_OVERHEAD
    verdict = "meets" if scaled <= limit else "misses"
    print(f"tile_interval      {interval}")
    print(f"per_512_documents  {float(scaled):.1f}")
    print(f"target             {limit}")
    print(f"result             {verdict}")
    return 0


def command_vectors(arguments):
    generator = random.Random(arguments.seed)
    documents_per_tile = DOCS_PER_PARTITION * arguments.partitions
    directory = Path(arguments.out)
    directory.mkdir(parents=True, exist_ok=True)

    tree_lines = []
    document_lines = []
    score_lines = []
    for tile in range(arguments.tiles):
        trees = [random_tree(generator) for _ in range(arguments.trees)]
        documents = random_documents(generator, documents_per_tile)
        for array in trees:
            tree_lines.extend(tree_beats(array))
        document_lines.extend(document_beats(documents, arguments.partitions))
        score_lines.extend(score_beats(tile_scores(trees, documents)))

    write_hex(directory / "tree_beats.hex", tree_lines, 32)
    write_hex(directory / "document_beats.hex", document_lines, 64)
    write_hex(directory / "score_beats.hex", score_lines, 16)
    print(f"wrote {len(tree_lines)} tree, {len(document_lines)} document "
          f"and {len(score_lines)} score beats to {directory}")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tree scorer cluster reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    interval = commands.add_parser("interval", help="expected tile interval")
    interval.add_argument("--trees", type=int, required=True)
    interval.add_argument("--partitions", type=int, default=8)
    interval.add_argument("--overhead", type=int, default=SCORING_OVERHEAD)
    interval.add_argument("--after-reset", action="store_true", help="also the first interval after a core reset")
    interval.set_defaults(handler=command_interval)

    vectors = commands.add_parser("vectors", help="random tiles as hex beat files")
    vectors.add_argument("--trees", type=int, default=3)
    vectors.add_argument("--partitions", type=int, default=8)
    vectors.add_argument("--tiles", type=int, default=1)
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--out", required=True)
    vectors.set_defaults(handler=command_vectors)

    arguments = parser.parse_args(argv)
    try:
        return arguments.handler(arguments)
    except ModelError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
