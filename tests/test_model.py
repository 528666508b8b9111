import io
import random
import shutil
import subprocess
import sys
import tempfile
import unittest
from fractions import Fraction
from math import floor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import ascidian_model as model  # noqa: E402


# PLAIN REFERENCE

def field(word, high, low, signed=False):
    width = high - low + 1
    value = (word >> low) & ((1 << width) - 1)
    if signed and value >= 1 << (width - 1):
        value -= 1 << width
    return value


def plain_clusters(detections, eps2, vmax, min_pts, cluster_limit=255):
    """Clusters by connected components of core points, without a queue."""
    kept = list(enumerate(detections[:2048]))
    kept.sort(key=lambda item: (field(item[1], 19, 12), item[0] % 2, item[0]))
    points = [(field(d, 63, 48, True), field(d, 47, 32, True), field(d, 31, 20, True)) for _, d in kept]
    count = len(points)

    def near(a, b):
        (xa, ya, va), (xb, yb, vb) = points[a], points[b]
        return 1 <= abs(a - b) <= 16 and (xa - xb) ** 2 + (ya - yb) ** 2 <= eps2 and abs(va - vb) <= vmax

    neighbours = [[b for b in range(count) if near(a, b)] for a in range(count)]
    core = [len(neighbours[a]) + 1 >= min_pts for a in range(count)]

    parent = list(range(count))

    def root(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    for a in range(count):
        for b in neighbours[a]:
            if core[a] and core[b]:
                parent[root(a)] = root(b)

    first_core = {}
    for a in range(count):
        if core[a]:
            first_core.setdefault(root(a), a)
    ranked = sorted(first_core, key=first_core.get)
    number = {component: index for index, component in enumerate(ranked[:cluster_limit])}

    labels = [None] * count
    for a in range(count):
        if core[a]:
            labels[a] = number.get(root(a))
        else:
            reached = [number[root(b)] for b in neighbours[a] if core[b] and root(b) in number]
            labels[a] = min(reached) if reached else None
    return points, labels, core, len(ranked) > cluster_limit


def half_up(total, count):
    return floor(Fraction(total, count) + Fraction(1, 2))


def random_frame(rng, size):
    scale = rng.choice([5, 30, 200])
    centres = [(rng.randint(-300, 300), rng.randint(-300, 300), rng.randint(-40, 40)) for _ in range(4)]
    detections = []
    for _ in range(size):
        cx, cy, cv = rng.choice(centres)
        x = max(-32768, min(32767, cx + rng.randint(-scale, scale)))
        y = max(-32768, min(32767, cy + rng.randint(-scale, scale)))
        v = cv + rng.randint(-scale // 5, scale // 5)
        detections.append(model.encode(x, y, v, rng.choice([16, 17, 40, 41, 300]) + rng.randrange(30)))
    return detections


class ClusteringTest(unittest.TestCase):
    def compare(self, detections, eps2, vmax, min_pts, queue_entries=256, cluster_limit=255):
        frame = model.run_frame(detections, eps2, vmax, min_pts, queue_entries, cluster_limit)
        points, labels, core, overflow = plain_clusters(detections, eps2, vmax, min_pts, cluster_limit)
        self.assertEqual(frame.labels, labels)
        self.assertEqual(frame.cluster_overflow, overflow)
        self.assertEqual(frame.pops, sum(1 for a, label in enumerate(labels) if core[a] and label is not None))

        clusters = max((label for label in labels if label is not None), default=-1) + 1
        self.assertEqual(frame.clusters, clusters)
        for cluster in range(clusters):
            members = [points[a] for a, label in enumerate(labels) if label == cluster]
            n = len(members)
            vmean = half_up(sum(p[2] for p in members), n)
            fields = model.unpack_record(frame.records[cluster][1])
            self.assertEqual(fields["cluster"], cluster)
            self.assertEqual(fields["count"], n)
            self.assertEqual(fields["cx"], half_up(sum(p[0] for p in members), n))
            self.assertEqual(fields["cy"], half_up(sum(p[1] for p in members), n))
            self.assertEqual(fields["vmean"], vmean)
            self.assertEqual(fields["vspread"], max(0, sum(p[2] ** 2 for p in members) // n - vmean ** 2))
        return frame

    def test_random_frames(self):
        rng = random.Random(7)
        for _ in range(300):
            detections = random_frame(rng, rng.randint(1, 70))
            self.compare(detections, rng.choice([0, 400, 2500, 10000, 90000]), rng.choice([0, 5, 64, 4095]),
                         rng.randint(0, 8))

    def test_small_queue_keeps_membership(self):
        rng = random.Random(8)
        spills = 0
        for _ in range(300):
            detections = random_frame(rng, rng.randint(10, 70))
            frame = self.compare(detections, 10000, 64, rng.randint(1, 4), queue_entries=rng.randint(1, 3))
            spills += frame.spill
            self.assertEqual(frame.spill, frame.rescans > 0)
        self.assertGreater(spills, 20)

    def test_cluster_limit(self):
        rng = random.Random(9)
        overflows = 0
        for _ in range(200):
            detections = random_frame(rng, rng.randint(10, 70))
            frame = self.compare(detections, 2500, 64, rng.randint(1, 4), cluster_limit=rng.randint(1, 3))
            overflows += frame.cluster_overflow
        self.assertGreater(overflows, 20)

    def test_detection_limit(self):
        rng = random.Random(10)
        detections = random_frame(rng, 2100)
        frame = self.compare(detections, 10000, 64, 3)
        self.assertEqual(frame.kept, 2048)
        self.assertTrue(frame.detection_overflow)
        self.assertEqual(model.unpack_record(frame.records[-1][1])["detections"], 2048)


class QueueOrderTest(unittest.TestCase):
    def graph(self, edges, count):
        masks = [0] * count
        for a, b in edges:
            masks[a] |= 1 << model.mask_bit(a, b)
            masks[b] |= 1 << model.mask_bit(b, a)
        return masks

    def test_head_leaves_before_its_last_pop(self):
        # 0 pushes 1 and 2 in one entry; 1 then finds the queue full, 2 does not
        masks = self.graph([(0, 1), (0, 2), (1, 3), (2, 4)], 5)
        result = model.expand(masks, 2, queue_entries=1)
        self.assertEqual((result.pops, result.rescans, result.spill), (5, 1, True))
        self.assertEqual(result.labels, [0] * 5)

        chain = model.expand(self.graph([(a, a + 1) for a in range(9)], 10), 2, queue_entries=1)
        self.assertEqual((chain.pops, chain.rescans, chain.spill), (10, 0, False))

    def test_spill_inside_a_pass_starts_another(self):
        # Point 3 is found by the first pass, spills 7, and 7 is popped in the same pass
        masks = self.graph([(0, 1), (0, 2), (1, 3), (2, 4), (3, 5), (3, 6), (5, 7), (6, 8)], 9)
        result = model.expand(masks, 2, queue_entries=1)
        self.assertEqual((result.pops, result.rescans, result.spill), (9, 2, True))

    def test_pending_below_the_pass_pointer_waits(self):
        # Pass 1 pops 8 and spills 6, pass 2 pops 6 and spills 4, pass 3 pops 4
        edges = [(0, 1), (0, 9), (1, 8), (1, 9), (2, 3), (2, 6), (2, 8), (3, 8), (4, 5), (4, 7), (5, 6), (6, 7)]
        result = model.expand(self.graph(edges, 10), 2, queue_entries=1)
        self.assertEqual((result.pops, result.rescans, result.spill), (10, 3, True))


class ArithmeticTest(unittest.TestCase):
    def test_rounding(self):
        for total in range(-3000, 3001):
            for count in range(1, 9):
                self.assertEqual(model.rounded_mean(total, count), half_up(total, count))
        self.assertEqual(model.rounded_mean(-3, 2), -1)
        self.assertEqual(model.rounded_mean(-5, 2), -2)
        self.assertEqual(model.rounded_mean(-1, 2), 0)
        self.assertEqual(model.rounded_mean(-2, 3), -1)
        self.assertEqual(model.rounded_mean(-65536, 2), -32768)

    def test_vspread(self):
        self.assertEqual(model.cluster_fields([(0, 0, 0), (0, 0, 1)])[3:], (1, 0))
        self.assertEqual(model.cluster_fields([(0, 0, -2048), (0, 0, 2047)])[3:], (0, 4192256))
        self.assertEqual(model.cluster_fields([(0, 0, -3), (0, 0, -4), (0, 0, -8)])[3:], (-5, 4))

    def test_extreme_differences(self):
        top = (1 << 32) - 1
        self.assertEqual(model.neighbour_masks([(-32768, -32768, 0), (32767, 32767, 0)], top, 0), [0, 0])
        self.assertNotEqual(model.neighbour_masks([(-32768, 0, -2048), (32767, 0, 2047)], top, 4095), [0, 0])
        self.assertEqual(model.neighbour_masks([(32767, 0, 0), (-32767, 0, 0)], 10000, 64), [0, 0])
        self.assertEqual(model.neighbour_masks([(0, 0, 2047), (0, 0, -2047)], 10000, 64), [0, 0])

    def test_window(self):
        points = [(0, 0, 0)] * 40
        masks = model.neighbour_masks(points, 0, 0)
        self.assertEqual(masks[20], (1 << 32) - 1)
        self.assertEqual(masks[0], 0xFFFF0000)
        self.assertEqual(list(model.mask_positions(20, masks[20])), list(range(4, 20)) + list(range(21, 37)))


class OrderTest(unittest.TestCase):
    def test_even_then_odd(self):
        bins = [5, 5, 2, 5, 5, 2, 5, 9]
        detections = [model.encode(0, 0, 0, 16 * b + index) for index, b in enumerate(bins)]
        self.assertEqual(model.sorted_order(detections), [2, 5, 0, 4, 6, 1, 3, 7])

    def test_drop_after_2048(self):
        detections = [model.encode(0, 0, 0, 4095)] * 2050 + [model.encode(0, 0, 0, 0)]
        order = model.sorted_order(detections)
        self.assertEqual(len(order), 2048)
        self.assertEqual(order[:3], [0, 2, 4])

    def test_dense_bin_depends_on_order(self):
        frames = model.read_case(REPOSITORY / "tests" / "cases" / "dense_bin")
        plain = model.sorted_order
        try:
            model.sorted_order = lambda detections: list(range(min(len(detections), 2048)))
            arrival = [model.run_frame(d, f["eps2"], f["vmax"], f["min_pts"]).records for f, d, _, _ in frames]
        finally:
            model.sorted_order = plain
        for (_, _, expected, _), records in zip(frames, arrival):
            self.assertNotEqual(expected, records)


class PackingTest(unittest.TestCase):
    def test_cluster_record(self):
        data = model.cluster_record(254, 2048, -1, 32767, -2048, (1 << 22))
        self.assertEqual(field(data, 127, 120), 254)
        self.assertEqual(field(data, 119, 108), 2048)
        self.assertEqual(field(data, 107, 92), 0xFFFF)
        self.assertEqual(field(data, 91, 76), 0x7FFF)
        self.assertEqual(field(data, 75, 64), 0x800)
        self.assertEqual(field(data, 63, 40), 1 << 22)
        self.assertEqual(field(data, 39, 0), 0)

    def test_trailer_record(self):
        data = model.trailer_record(255, 2048, True, False, True)
        self.assertEqual(field(data, 127, 120), 255)
        self.assertEqual(field(data, 119, 108), 0)
        self.assertEqual(field(data, 107, 96), 2048)
        self.assertEqual(field(data, 95, 3), 0)
        self.assertEqual(field(data, 2, 0), 0b101)

    def test_detection_fields(self):
        word = model.encode(-2, 300, -7, 4095, 0xA5)
        self.assertEqual(word, 0xFFFE012CFF9FFFA5)
        self.assertEqual(model.decode(word), (-2, 300, -7, 4095))
        self.assertEqual(model.range_bin(word), 255)

    def test_meta_and_bound(self):
        self.assertEqual(model.frame_bound(2048, 2048, 255, 0), 23750)
        self.assertEqual(model.frame_bound(1, 0, 0, 0), 725)
        frame = model.run_frame([model.encode(0, 0, 0, 0)], 10000, 64, 4)
        word = model.pack_meta(10000, 64, 4, frame)
        self.assertEqual(f"{word:050x}", "00002710" "0040" "04" "0001" "0001" "0001" "0000" "0000" "0000" "0000" "000002d5")


class CaseFilesTest(unittest.TestCase):
    cases = sorted(path for path in (REPOSITORY / "tests" / "cases").iterdir() if path.is_dir())

    def test_cases_present(self):
        names = {path.name for path in self.cases}
        for name in ("workload", "chain", "interleaved", "dense_bin", "one_detection", "all_noise", "over_2048",
                     "clusters_255", "clusters_256", "stale_labels", "worst", "extremes", "queue_full", "small_clusters",
                     "short_frames", "random"):
            self.assertIn(name, names)

    def test_cases_match_model(self):
        for folder in self.cases:
            self.assertEqual(model.check_case(folder, out=io.StringIO()), 0, folder.name)

    def test_regeneration(self):
        result = subprocess.run([sys.executable, str(REPOSITORY / "model" / "cases.py"), "--check"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_corrupt_case_fails(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch) / "dense_bin"
            shutil.copytree(REPOSITORY / "tests" / "cases" / "dense_bin", folder)
            lines = (folder / "clu.hex").read_text().splitlines()
            lines[2] = lines[2][:-1] + ("0" if lines[2][-1] != "0" else "1")
            (folder / "clu.hex").write_text("\n".join(lines) + "\n")
            self.assertGreater(model.check_case(folder, out=io.StringIO()), 0)
            result = subprocess.run([sys.executable, str(REPOSITORY / "model" / "ascidian_model.py"), str(folder)],
                                    capture_output=True, text=True)
            self.assertEqual(result.returncode, 1)

            (folder / "det.hex").write_text("0123\n")
            with self.assertRaises(model.CaseError):
                model.read_case(folder)


if __name__ == "__main__":
    unittest.main()
