#!/usr/bin/env python3
"""Checks of the reference model against the hand-worked cases."""

import io
import json
import os
import random
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "cases")
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import mlsd_model as model  # noqa: E402
import mlsd_search as search  # noqa: E402

CASE_FILES = {"levels.json", "slicer.json", "tile_d2_ties.json", "tile_d6_wrap.json",
              "acs_steps.json", "merge.json", "windows.json", "schedule.json"}


def load(name):
    with open(os.path.join(CASES, name)) as handle:
        return json.load(handle)


class CaseFiles(unittest.TestCase):

    def test_every_case_file_is_checked(self):
        present = {name for name in os.listdir(CASES) if name.endswith(".json")}
        self.assertEqual(present, CASE_FILES)


class Levels(unittest.TestCase):

    def test_level_tables(self):
        for case in load("levels.json")["cases"]:
            with self.subTest(case["name"]):
                table = model.levels(case["alpha"], case["scale_q"])
                self.assertEqual(table, case["levels"])
                bus = model.hex_field(model.level_bus(table), 128)
                self.assertEqual(bus, case["lvl_data"])

    def test_symmetry(self):
        # away from the rails e(3-p,3-c) = -e(p,c); sat8 itself is not symmetric
        for alpha in range(32):
            for scale_q in range(256):
                table = model.levels(alpha, scale_q)
                for index in range(16):
                    if abs(table[index]) < 127 or abs(table[15 - index]) < 127:
                        self.assertEqual(table[15 - index], -table[index])


class Slicer(unittest.TestCase):

    def test_thresholds(self):
        for case in load("slicer.json")["thresholds"]:
            with self.subTest(scale_q=case["scale_q"]):
                self.assertEqual(model.slicer_threshold(case["scale_q"]), case["threshold"])

    def test_decisions(self):
        for case in load("slicer.json")["decisions"]:
            with self.subTest(threshold=case["threshold"]):
                symbols = [model.slicer(x, case["threshold"]) for x in case["samples"]]
                self.assertEqual(symbols, case["symbols"])
                self.assertEqual([model.GRAY[s] for s in symbols], case["gray"])


class Tile(unittest.TestCase):

    def check_tile_case(self, case):
        depth = case["depth"]
        level_set = model.levels(case["alpha"], case["scale_q"])
        result = model.run_tile(case["window"], level_set, 0, depth)

        for array in ("forward", "backward"):
            for expected, actual in zip(case[array], result[array], strict=True):
                with self.subTest(array=array, step=expected["step"]):
                    self.assertEqual(actual["position"], expected["position"])
                    self.assertEqual(actual["sample"], expected["sample"])
                    if "bm" in expected:
                        self.assertEqual(actual["bm"], expected["bm"])
                    self.assertEqual(actual["pm"], expected["pm"])
                    self.assertEqual(actual["survivors"], expected["survivors"])

        self.assertEqual(result["backward_next"], case["backward_next"])
        self.assertEqual(result["sums"], case["sums"])
        self.assertEqual(result["best"], case["best"])
        self.assertEqual(result["margin"], case["margin"])
        self.assertEqual(result["symbols"], case["symbols"])
        self.assertEqual(result["gray"], case["gray"])
        self.assertEqual(result["dec_sym"], int(case["dec_sym"], 16))
        for thresh, low_margin in case["low_margin"]:
            gray, flag = model.detect_tile(case["window"], level_set, thresh, depth)
            self.assertEqual(gray, case["gray"])
            self.assertEqual(flag, low_margin, f"threshold {thresh}")

        reference = search.owned_search(case["window"], level_set, depth)
        self.assertEqual(reference["symbols"], case["symbols"])

    def test_d2_ties(self):
        case = load("tile_d2_ties.json")
        self.check_tile_case(case)
        reference = search.brute_force(case["window"], model.levels(case["alpha"], case["scale_q"]),
                                       case["depth"])
        self.assertEqual(reference["symbols"], case["symbols"])
        self.assertEqual(reference["best"], case["sums"][case["best"]])

    def test_d6_wrap(self):
        self.check_tile_case(load("tile_d6_wrap.json"))


class AcsSteps(unittest.TestCase):

    def test_wrapping_steps(self):
        cases = load("acs_steps.json")
        steps = {"forward": model.acs_forward_step, "backward": model.acs_backward_step}
        for case in cases["cases"]:
            with self.subTest(case["direction"]):
                new_pm, survivors = steps[case["direction"]](case["pm"], cases["bm"])
                self.assertEqual(new_pm, case["new_pm"])
                self.assertEqual(survivors, case["survivors"])

    def test_scan_equals_tournament(self):
        # carry-save form: a beats b on bit 8 of pm(a) + bm(a) - pm(b) - bm(b)
        def beats(pm, bm, a, b):
            return ((pm[a] + bm[a] - pm[b] - bm[b]) % 512) & 256 != 0

        def tournament(pm, bm):
            low = 1 if beats(pm, bm, 1, 0) else 0
            high = 3 if beats(pm, bm, 3, 2) else 2
            return high if beats(pm, bm, high, low) else low

        rng = random.Random(7)
        for _ in range(20000):
            base = rng.randrange(512)
            pm = [(base + rng.randrange(64)) % 512 for _ in range(4)]
            bm = [rng.choice((rng.randrange(64), 0, 63)) for _ in range(4)]
            candidates = [model.pm_add(pm[s], bm[s]) for s in range(4)]
            self.assertEqual(model.lowest_argmin(candidates), tournament(pm, bm))


class Merge(unittest.TestCase):

    def test_merge_cases(self):
        cases = load("merge.json")
        for case in cases["cases"]:
            for thresh, low_margin in case["low_margin"]:
                with self.subTest(case["name"], threshold=thresh):
                    result = model.merge(case["pm_forward"], case["pm_backward"],
                                         cases["forward_survivors"], cases["backward_current"],
                                         cases["backward_next"], thresh)
                    self.assertEqual(result["sums"], case["sums"])
                    self.assertEqual(result["best"], case["best"])
                    self.assertEqual(result["margin"], case["margin"])
                    self.assertEqual(result["low_margin"], low_margin)
                    self.assertEqual(result["symbols"], case["symbols"])
                    self.assertEqual(model.dec_sym_bits(result["symbols"]), int(case["dec_sym"], 16))


class Windows(unittest.TestCase):

    def test_cut(self):
        previous_block = [f"p{k}" for k in range(48)]
        block = [f"b{k}" for k in range(48)]
        next_block = [f"n{k}" for k in range(48)]
        for case in load("windows.json")["cases"]:
            with self.subTest(depth=case["depth"], tile=case["tile"]):
                windows = model.cut_windows(previous_block, block, next_block, case["depth"])
                self.assertEqual(windows[case["tile"]], case["window"])

    def test_lane_order(self):
        rng = random.Random(3)
        level_set = model.levels(16, 80)
        blocks = [[rng.randrange(-64, 64) for _ in range(48)] for _ in range(3)]
        for depth in (2, 6):
            decisions, flags = model.detect_block(*blocks, level_set, 4, depth)
            windows = model.cut_windows(*blocks, depth)
            for tile in range(12):
                gray, flag = model.detect_tile(windows[tile], level_set, 4, depth)
                self.assertEqual(decisions[4 * tile:4 * tile + 4], gray)
                self.assertEqual(flags[tile], flag)

    def test_zero_window_margin(self):
        # sum[s] equals sum[3-s] for an all-zero window, so the flag is always set
        rng = random.Random(6)
        for _ in range(500):
            depth = rng.randrange(2, 7)
            level_set = model.levels(rng.randrange(32), rng.randrange(256))
            _, low_margin = model.detect_tile([0] * (4 + 2 * depth), level_set, 0, depth)
            self.assertTrue(low_margin)

    def test_invalid_blocks_are_zero(self):
        rng = random.Random(4)
        block = [rng.randrange(-64, 64) for _ in range(48)]
        level_set = model.levels(0, 80)
        self.assertEqual(model.detect_block(None, block, None, level_set, 4, 6),
                         model.detect_block([0] * 48, block, [0] * 48, level_set, 4, 6))


class Schedule(unittest.TestCase):

    def test_changes(self):
        rng = random.Random(5)
        blocks = [[rng.randrange(-64, 64) for _ in range(48)] for _ in range(10)]
        valids = [True] * len(blocks)
        old_levels, new_levels = model.levels(0, 80), model.levels(31, 120)
        named_levels = {"o": old_levels, "n": new_levels}
        named_thresh = {"o": 0, "n": 127}
        discriminating = 0

        for case in load("schedule.json")["cases"]:
            depth = case["depth"]
            level_changes = [(0, old_levels)]
            thresh_changes = [(0, 0)]
            if "level_change_cycle" in case:
                level_changes.append((case["level_change_cycle"], new_levels))
            if "thresh_change_cycle" in case:
                thresh_changes.append((case["thresh_change_cycle"], 127))
            results = model.detect_stream(blocks, valids, level_changes, thresh_changes, depth)

            for key, names in case.get("sets", {}).items():
                b = int(key)
                sets = [named_levels[name] for name in names]
                expected = model.detect_block(blocks[b - 1] if b else None, blocks[b],
                                              blocks[b + 1], sets, 0, depth)
                with self.subTest(depth=depth, block=b):
                    self.assertEqual(results[b], expected)
                if expected != model.detect_block(blocks[b - 1] if b else None, blocks[b],
                                                  blocks[b + 1], old_levels, 0, depth):
                    discriminating += 1

            for key, name in case.get("thresh", {}).items():
                b = int(key)
                expected = model.detect_block(blocks[b - 1] if b else None, blocks[b],
                                              blocks[b + 1], old_levels, named_thresh[name], depth)
                with self.subTest(depth=depth, block=b, threshold=name):
                    self.assertEqual(results[b], expected)

        self.assertGreater(discriminating, 0)


class SearchCrossCheck(unittest.TestCase):

    def test_brute_force_d2(self):
        summary = search.cross_check(300, 11, 2, exhaustive=True)
        self.assertEqual(summary["failures"], [])
        self.assertGreater(summary["ties"], 0)

    def test_owned_search_all_depths(self):
        for depth in range(2, 7):
            with self.subTest(depth=depth):
                summary = search.cross_check(300, 12 + depth, depth, exhaustive=False)
                self.assertEqual(summary["failures"], [])
                if depth >= 3:
                    self.assertGreater(summary["straddle"], 0)

    def test_reading_order_differs_only_on_ties(self):
        rng = random.Random(13)
        for number in range(200):
            window, sets = search.random_case(rng, 2, "coarse")
            reference = search.brute_force(window, sets, 2)
            if reference["reading_order_symbols"] != reference["symbols"]:
                self.assertGreater(reference["owned_tuples"], 1)


class Channel(unittest.TestCase):

    def test_deterministic(self):
        self.assertEqual(model.channel(9, 200, 12, 90, 3.0), model.channel(9, 200, 12, 90, 3.0))
        self.assertNotEqual(model.channel(9, 200, 12, 90, 3.0), model.channel(10, 200, 12, 90, 3.0))

    def test_noise_free_decisions(self):
        for alpha, scale_q in ((0, 80), (16, 80), (24, 64)):
            symbols, samples = model.channel(21, 6 * 48, alpha, scale_q, 0.0)
            blocks = [samples[48 * b:48 * (b + 1)] for b in range(6)]
            level_set = model.levels(alpha, scale_q)
            for depth in (2, 4, 6):
                for b in range(1, 5):
                    with self.subTest(alpha=alpha, depth=depth, block=b):
                        decisions, _ = model.detect_block(blocks[b - 1], blocks[b], blocks[b + 1],
                                                          level_set, 4, depth)
                        sent = [model.GRAY[s] for s in symbols[48 * b:48 * (b + 1)]]
                        self.assertEqual(decisions, sent)


class Vectors(unittest.TestCase):

    def test_round_trip(self):
        for depth in (2, 6):
            text = io.StringIO()
            model.write_vectors(text, 3, depth, 12, 16, 80, 4, 4.0, 0.8, [(6, 20, 72)])
            vectors = model.read_vectors(text.getvalue().splitlines())
            self.assertEqual(vectors["depth"], depth)
            self.assertEqual(len(vectors["blocks"]), 12)
            self.assertEqual([v["first"] for v in vectors["levels"]], [0, 6])
            self.assertEqual(vectors["levels"][1]["levels"], model.levels(20, 72))

            blocks = [v["samples"] for v in vectors["blocks"]]
            valids = [v["valid"] for v in vectors["blocks"]]
            changes = [(v["first"], v["levels"]) for v in vectors["levels"]]
            results = model.detect_stream(blocks, valids, changes, [(0, 4)], depth)
            for vector, (decisions, flags) in zip(vectors["blocks"], results):
                self.assertEqual(vector["decisions"], decisions)
                self.assertEqual(vector["low_margin"], [int(f) for f in flags])
            self.assertIn(False, valids)

    def test_bad_line_fails(self):
        with self.assertRaises(ValueError):
            model.read_vectors(["depth 2", "thresh 4", "levels 0 0 80 00", "blok 0 1 0 0 0 0"])


if __name__ == "__main__":
    unittest.main()
