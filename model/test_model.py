# ----------------------------------------------------------------------------
# test_model.py   Self-test of the reference model
# ----------------------------------------------------------------------------

import io
import random
import tempfile
import unittest
from contextlib import redirect_stderr, redirect_stdout
from pathlib import Path

import tsc_model as model
from tsc_model import Leaf, ModelError, Split


def one_split_tree():
    array = model.empty_array()
    array[0] = Split(5, 100)
    array[1] = Leaf(-3)
    array[2] = Leaf(7)
    return array


def document_with(feature, value):
    document = [0] * model.FEATURES
    document[feature] = value
    return document


def unshifted_beats(array):
    """Node i in slot i, as a store that ignores the slot offset sends it."""
    node_words, leaf_values = model.pad_tree(array)
    slots = list(node_words) + [0]
    beats = []
    for beat in range(model.TREE_BEATS):
        first = 4 * beat
        node_half = model.pack_word(slots[first:first + 4])
        leaf_half = model.pack_word(leaf_values[first:first + 4])
        beats.append((leaf_half << 64) | node_half)
    return beats


# ----------------------------------------------------------------------------
# Tree layout
# ----------------------------------------------------------------------------

class TreeLayout(unittest.TestCase):

    def test_one_split_beats(self):
        beats = model.tree_beats(one_split_tree())
        self.assertEqual(beats[0], 0xFFFD_FFFD_FFFD_FFFD_0000_0000_0564_0000)
        for beat in range(1, 32):
            self.assertEqual(beats[beat], 0xFFFD_FFFD_FFFD_FFFD << 64)
        for beat in range(32, 64):
            self.assertEqual(beats[beat], 0x0007_0007_0007_0007 << 64)

    def test_one_split_both_sides_and_equal(self):
        beats = model.tree_beats(one_split_tree())
        cases = [(0, -3), (99, -3), (100, -3), (101, 7), (255, 7)]
        for value, expected in cases:
            document = document_with(5, value)
            self.assertEqual(model.score_beats_walk(beats, document), expected)
            self.assertEqual(model.score_reference(one_split_tree(), document), expected)

    def test_padded_depth_one(self):
        node_words, leaf_values = model.pad_tree(one_split_tree())
        self.assertEqual(node_words[0], 0x0564)
        self.assertEqual(node_words[1:], [0] * 254)
        self.assertEqual(leaf_values, [-3] * 128 + [7] * 128)

    def test_single_leaf(self):
        array = model.empty_array()
        array[0] = Leaf(-32768)
        beats = model.tree_beats(array)
        self.assertEqual(set(beats), {0x8000_8000_8000_8000 << 64})
        self.assertEqual(model.score_beats_walk(beats, [255] * model.FEATURES), -32768)

    def test_uneven_tree(self):
        array = model.empty_array()
        array[0] = Split(0, 10)
        array[1] = Leaf(100)
        chain = [2, 6, 14, 30, 62, 126, 254]
        for depth, index in enumerate(chain, start=1):
            array[index] = Split(depth, 20)
            array[model.left_child(index)] = Leaf(-depth)
        array[510] = Leaf(999)

        node_words, leaf_values = model.pad_tree(array)
        self.assertEqual(leaf_values[:128], [100] * 128)
        self.assertEqual(leaf_values[254], -7)
        self.assertEqual(leaf_values[255], 999)
        self.assertEqual(node_words[254], (7 << 8) | 20)

        beats = model.tree_beats(array)
        deepest = [255] * model.FEATURES
        self.assertEqual(model.score_beats_walk(beats, deepest), 999)
        left = [0] * model.FEATURES
        self.assertEqual(model.score_beats_walk(beats, left), 100)
        middle = [255, 255, 255, 0] + [0] * (model.FEATURES - 4)
        self.assertEqual(model.score_beats_walk(beats, middle), -3)

    def test_random_trees_match_reference(self):
        generator = random.Random(7)
        documents = model.random_documents(generator, 40)
        for _ in range(30):
            array = model.random_tree(generator, leaf_chance=0.1)
            model.verify_beats(array, model.tree_beats(array), documents)

    def test_unshifted_array_is_caught(self):
        array = one_split_tree()
        wrong = unshifted_beats(array)
        self.assertEqual(model.score_beats_walk(wrong, document_with(5, 101)), -3)
        with self.assertRaises(ModelError):
            model.verify_beats(array, wrong, [document_with(5, 101)])

    def test_malformed_arrays_rejected(self):
        missing_child = model.empty_array()
        missing_child[0] = Split(1, 2)
        missing_child[1] = Leaf(0)
        below_leaf = one_split_tree()
        below_leaf[3] = Leaf(1)
        for array in (missing_child, below_leaf, model.empty_array()):
            with self.assertRaises(ModelError):
                model.pad_tree(array)


# ----------------------------------------------------------------------------
# Documents and scores
# ----------------------------------------------------------------------------

class TileLayout(unittest.TestCase):

    def test_document_beat_single_byte(self):
        documents = [[0] * model.FEATURES for _ in range(64)]
        documents[5][10] = 0xAB
        beats = model.document_beats(documents, 1)
        self.assertEqual(len(beats), 512)
        self.assertEqual(beats[33], 0xAB << 80)
        self.assertEqual(sum(1 for beat in beats if beat), 1)

        banks = model.feature_banks(beats, 0)
        self.assertEqual(banks[5][1], 0xAB << 16)

    def test_document_beat_last_partition(self):
        documents = [[0] * model.FEATURES for _ in range(512)]
        documents[197][255] = 0x11
        beats = model.document_beats(documents, 8)
        self.assertEqual(len(beats), 4096)
        self.assertEqual(beats[1599], 0x11 << 120)
        banks = model.feature_banks(beats, 3)
        self.assertEqual(banks[5][31], 0x11 << 56)

    def test_tile_size_checked(self):
        with self.assertRaises(ModelError):
            model.document_beats([[0] * model.FEATURES] * 63, 1)

    def test_score_sum_and_beats(self):
        trees = []
        for value in (-32768, -32768, 5):
            array = model.empty_array()
            array[0] = Leaf(value)
            trees.append(array)
        scores = model.tile_scores(trees, [[0] * model.FEATURES] * 2)
        self.assertEqual(scores, [0xFFFF0005, 0xFFFF0005])
        self.assertEqual(model.score_beats([1, 0xFFFFFFFF]), [0xFFFFFFFF_00000001])

    def test_score_banks(self):
        scores = list(range(128))
        even, odd = model.score_banks(scores, 1)
        self.assertEqual(even[0], 64)
        self.assertEqual(odd[31], 127)


# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

class Throughput(unittest.TestCase):

    def test_eight_partitions(self):
        self.assertEqual(model.tile_interval(100, 8), 10528)
        self.assertEqual(model.tile_interval(8, 8), 4640)
        self.assertEqual(model.tile_interval(8, 6), 3616)
        for trees in (1, 100, 65535):
            self.assertTrue(model.meets_target(trees, 8))
        self.assertTrue(model.meets_target(100, 8, overhead=104))
        self.assertFalse(model.meets_target(100, 8, overhead=105))

    def test_six_partitions(self):
        self.assertTrue(model.meets_target(2, 6))
        self.assertFalse(model.meets_target(3, 6))

    def test_no_trees(self):
        with self.assertRaises(ModelError):
            model.tile_interval(0, 8)


# ----------------------------------------------------------------------------
# Core reset and configuration
# ----------------------------------------------------------------------------

class CoreReset(unittest.TestCase):

    def test_first_interval(self):
        self.assertEqual(model.first_interval(8, 8), 4637)
        self.assertEqual(model.first_interval(8, 6), 3612)
        self.assertEqual(model.first_interval(2, 8), 4253)

    def test_resumed_tree_refunded(self):
        self.assertEqual(model.resumed_tree(14), 50)
        self.assertEqual(model.resumed_tree(62), 2)
        held = model.RESET_CREDITS - model.resumed_tree(14) + model.resumed_tree(14)
        self.assertEqual(held - 2 * model.TREE_BEATS, 0)
        for beat in (0, 64):
            with self.assertRaises(ModelError):
                model.resumed_tree(beat)

    def test_framing_flag(self):
        self.assertFalse(model.framing_flag(first_frame=True, early_last=True))
        self.assertTrue(model.framing_flag(first_frame=True, early_last=False))
        self.assertTrue(model.framing_flag(first_frame=False, early_last=True))

    def test_store_credits(self):
        self.assertEqual(model.store_credits(0, 0), 128)
        self.assertEqual(model.store_credits(0, 2), 0)
        self.assertEqual(model.store_credits(24, 25), 0)
        self.assertEqual(model.store_credits(24, 24, in_progress=10), 54)
        with self.assertRaises(ModelError):
            model.store_credits(1, 3)


class ConfigurationCopy(unittest.TestCase):

    def test_power_up(self):
        config = model.Configuration()
        self.assertFalse(config.pending)
        self.assertFalse(config.port_open())
        config.arrive(config.capture())
        self.assertFalse(config.port_open())
        with self.assertRaises(ModelError):
            config.tile_trees()

    def test_copy_before_write_keeps_pending(self):
        config = model.Configuration()
        config.write(trees=3)
        config.write(enable=1)
        config.arrive(config.capture())
        self.assertFalse(config.pending)
        self.assertEqual(config.tile_trees(), 3)

        early = config.capture()
        config.write(trees=5)
        self.assertTrue(config.pending)
        config.arrive(early)
        self.assertTrue(config.pending)
        self.assertEqual(config.tile_trees(), 3)
        config.arrive(config.capture())
        self.assertFalse(config.pending)
        self.assertEqual(config.tile_trees(), 5)

    def test_write_while_in_flight(self):
        config = model.Configuration()
        config.write(enable=1, trees=2)
        copy = config.capture()
        config.write(trees=4)
        config.arrive(copy)
        self.assertTrue(config.pending)
        config.arrive(config.capture())
        self.assertFalse(config.pending)
        self.assertEqual(config.tile_trees(), 4)

    def test_core_reset_keeps_registers(self):
        config = model.Configuration()
        config.write(enable=1, trees=7)
        config.arrive(config.capture())
        config.core_reset()
        self.assertFalse(config.port_open())
        config.arrive(config.capture())
        self.assertEqual(config.tile_trees(), 7)

    def test_zero_trees_close_the_port(self):
        config = model.Configuration()
        config.write(enable=1, trees=0)
        config.arrive(config.capture())
        self.assertFalse(config.port_open())


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

class CommandLine(unittest.TestCase):

    def test_vectors(self):
        with tempfile.TemporaryDirectory() as directory:
            with redirect_stdout(io.StringIO()):
                status = model.main(["vectors", "--trees", "2", "--partitions", "6",
                                     "--tiles", "2", "--out", directory])
            self.assertEqual(status, 0)
            lines = Path(directory, "tree_beats.hex").read_text().split()
            self.assertEqual(len(lines), 256)
            lines = Path(directory, "document_beats.hex").read_text().split()
            self.assertEqual(len(lines), 6144)
            lines = Path(directory, "score_beats.hex").read_text().split()
            self.assertEqual(len(lines), 384)

    def test_interval_after_reset(self):
        output = io.StringIO()
        with redirect_stdout(output):
            status = model.main(["interval", "--trees", "8", "--after-reset"])
        self.assertEqual(status, 0)
        self.assertIn("first_interval     4637", output.getvalue())

    def test_interval_rejects_no_trees(self):
        with redirect_stdout(io.StringIO()), redirect_stderr(io.StringIO()):
            status = model.main(["interval", "--trees", "0"])
        self.assertEqual(status, 1)


if __name__ == "__main__":
    unittest.main()
