#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

MAX_DETECTIONS = 2048
MAX_CLUSTERS = 255
QUEUE_ENTRIES = 256
WINDOW = 16
LANES = 8
RESET_THRESHOLDS = (10000, 64, 4)

META_DIGITS = 50
DET_DIGITS = 17
CLU_DIGITS = 33


# DETECTION FIELDS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def decode(detection):
    x = signed(detection >> 48, 16)
    y = signed(detection >> 32, 16)
    v = signed(detection >> 20, 12)
    distance = (detection >> 8) & 0xFFF
    return x, y, v, distance


def encode(x, y, v, distance, snr=0):
    assert -32768 <= x <= 32767 and -32768 <= y <= 32767
    assert -2048 <= v <= 2047 and 0 <= distance <= 4095 and 0 <= snr <= 255
    return ((x & 0xFFFF) << 48) | ((y & 0xFFFF) << 32) | ((v & 0xFFF) << 20) | (distance << 8) | snr


def range_bin(detection):
    return (detection >> 12) & 0xFF


# SORTED ORDER

def sorted_order(detections):
    kept = detections[:MAX_DETECTIONS]
    return sorted(range(len(kept)), key=lambda index: (range_bin(kept[index]), index & 1, index))


# NEIGHBOURS

def mask_position(position, bit):
    if bit < WINDOW:
        return position - WINDOW + bit
    return position + bit - (WINDOW - 1)


def mask_bit(position, other):
    distance = other - position
    if distance < 0:
        return WINDOW + distance
    return distance + WINDOW - 1


def neighbour_masks(points, eps2, vmax):
    count = len(points)
    masks = [0] * count
    for position in range(count):
        x, y, v = points[position]
        for other in range(position + 1, min(count, position + WINDOW + 1)):
            other_x, other_y, other_v = points[other]
            dx = x - other_x
            dy = y - other_y
            if dx * dx + dy * dy <= eps2 and abs(v - other_v) <= vmax:
                masks[position] |= 1 << mask_bit(position, other)
                masks[other] |= 1 << mask_bit(other, position)
    return masks


def mask_positions(position, mask):
    bit = 0
    while mask:
        if mask & 1:
            yield mask_position(position, bit)
        mask >>= 1
        bit += 1


# EXPANSION

@dataclass
class Expansion:
    labels: list
    core: list
    clusters: int = 0
    pops: int = 0
    rescans: int = 0
    spill: bool = False
    cluster_overflow: bool = False
    peak_entries: int = 0


class Expander:
    def __init__(self, masks, core, queue_entries=QUEUE_ENTRIES, cluster_limit=MAX_CLUSTERS):
        self.masks = masks
        self.core = core
        self.queue_entries = queue_entries
        self.cluster_limit = cluster_limit
        count = len(masks)
        self.visited = [False] * count
        self.pending = [False] * count
        self.result = Expansion(labels=[None] * count, core=core)
        self.queue = deque()
        self.cluster_spill = False

    def pop(self, position, cluster):
        self.result.pops += 1
        push = 0
        mask = self.masks[position]
        bit = 0
        while mask:
            if mask & 1:
                other = mask_position(position, bit)
                if not self.visited[other]:
                    self.visited[other] = True
                    self.result.labels[other] = cluster
                    if self.core[other]:
                        push |= 1 << bit
            mask >>= 1
            bit += 1

        if not push:
            return
        if len(self.queue) < self.queue_entries:
            self.queue.append([position, push])
            self.result.peak_entries = max(self.result.peak_entries, len(self.queue))
            return
        for other in mask_positions(position, push):
            self.pending[other] = True
        self.cluster_spill = True
        self.result.spill = True

    def run_queue(self, cluster):
        while self.queue:
            entry = self.queue[0]
            lowest = entry[1] & -entry[1]
            entry[1] ^= lowest

            # The head leaves before its last pop is processed.
            if not entry[1]:
                self.queue.popleft()
            self.pop(mask_position(entry[0], lowest.bit_length() - 1), cluster)

    def grow(self, seed, cluster):
        self.visited[seed] = True
        self.result.labels[seed] = cluster
        self.cluster_spill = False
        self.pop(seed, cluster)
        self.run_queue(cluster)

        # Rescan passes
        while self.cluster_spill:
            self.cluster_spill = False
            self.result.rescans += 1
            pointer = 0
            while True:
                hit = next((q for q in range(pointer, len(self.pending)) if self.pending[q]), None)
                if hit is None:
                    break
                pointer = hit + 1
                self.pending[hit] = False
                self.pop(hit, cluster)
                self.run_queue(cluster)

    def run(self):
        seed = 0
        count = len(self.masks)
        while True:
            while seed < count and (self.visited[seed] or not self.core[seed]):
                seed += 1
            if seed == count:
                break
            if self.result.clusters == self.cluster_limit:
                self.result.cluster_overflow = True
                break
            self.grow(seed, self.result.clusters)
            self.result.clusters += 1
        return self.result


def expand(masks, min_pts, queue_entries=QUEUE_ENTRIES, cluster_limit=MAX_CLUSTERS):
    core = [bin(mask).count("1") + 1 >= min_pts for mask in masks]
    return Expander(masks, core, queue_entries, cluster_limit).run()


# RECORDS

def rounded_mean(total, count):
    return (2 * total + count) // (2 * count)


def cluster_fields(members):
    count = len(members)
    sum_x = sum(x for x, _, _ in members)
    sum_y = sum(y for _, y, _ in members)
    sum_v = sum(v for _, _, v in members)
    sum_v2 = sum(v * v for _, _, v in members)
    vmean = rounded_mean(sum_v, count)
    vspread = max(0, sum_v2 // count - vmean * vmean)
    return count, rounded_mean(sum_x, count), rounded_mean(sum_y, count), vmean, vspread


def cluster_record(cluster, count, cx, cy, vmean, vspread):
    assert 0 <= cluster < 255 and 1 <= count <= 2048 and 0 <= vspread < 1 << 24
    return (cluster << 120) | (count << 108) | ((cx & 0xFFFF) << 92) | ((cy & 0xFFFF) << 76) \
        | ((vmean & 0xFFF) << 64) | (vspread << 40)


def trailer_record(clusters, detections, spill, cluster_overflow, detection_overflow):
    assert 0 <= clusters <= 255 and 0 <= detections <= 2048
    return (clusters << 120) | (detections << 96) | (int(spill) << 2) | (int(cluster_overflow) << 1) \
        | int(detection_overflow)


def unpack_record(data):
    return {
        "cluster": data >> 120,
        "count": (data >> 108) & 0xFFF,
        "cx": signed(data >> 92, 16),
        "cy": signed(data >> 76, 16),
        "vmean": signed(data >> 64, 12),
        "vspread": (data >> 40) & 0xFFFFFF,
        "detections": (data >> 96) & 0xFFF,
        "spill": (data >> 2) & 1,
        "cluster_overflow": (data >> 1) & 1,
        "detection_overflow": data & 1,
    }


def frame_bound(kept, pops, clusters, rescans, lanes=LANES):
    cycles_per_point = -(-32 // lanes)
    return 720 + (cycles_per_point + 1) * kept + max(5 * pops + 10 * clusters + 40 * rescans, 16 * clusters)


# FRAME

@dataclass
class Frame:
    beats: int
    kept: int
    pops: int
    clusters: int
    rescans: int
    spill: bool
    cluster_overflow: bool
    detection_overflow: bool
    bound: int
    records: list = field(default_factory=list)
    order: list = field(default_factory=list)
    labels: list = field(default_factory=list)
    peak_entries: int = 0


def run_frame(detections, eps2, vmax, min_pts, queue_entries=QUEUE_ENTRIES, cluster_limit=MAX_CLUSTERS):
    assert 0 <= eps2 < 1 << 32 and 0 <= vmax < 1 << 12 and 0 <= min_pts < 1 << 6
    assert len(detections) >= 1
    order = sorted_order(detections)
    points = [decode(detections[index])[:3] for index in order]
    masks = neighbour_masks(points, eps2, vmax)
    expansion = expand(masks, min_pts, queue_entries, cluster_limit)

    members = [[] for _ in range(expansion.clusters)]
    for position, cluster in enumerate(expansion.labels):
        if cluster is not None:
            members[cluster].append(points[position])
    records = [(0, cluster_record(cluster, *cluster_fields(group))) for cluster, group in enumerate(members)]

    kept = len(points)
    detection_overflow = len(detections) > MAX_DETECTIONS
    records.append((1, trailer_record(expansion.clusters, kept, expansion.spill,
                                      expansion.cluster_overflow, detection_overflow)))
    return Frame(
        beats=len(detections),
        kept=kept,
        pops=expansion.pops,
        clusters=expansion.clusters,
        rescans=expansion.rescans,
        spill=expansion.spill,
        cluster_overflow=expansion.cluster_overflow,
        detection_overflow=detection_overflow,
        bound=frame_bound(kept, expansion.pops, expansion.clusters, expansion.rescans),
        records=records,
        order=order,
        labels=expansion.labels,
        peak_entries=expansion.peak_entries,
    )


# CASE FILES

def pack_meta(eps2, vmax, min_pts, frame):
    return (eps2 << 168) | (vmax << 152) | (min_pts << 144) | (frame.beats << 128) \
        | (len(frame.records) << 112) | (frame.kept << 96) | (frame.pops << 80) \
        | (frame.clusters << 64) | (frame.rescans << 48) | frame.bound


def unpack_meta(word):
    return {
        "eps2": word >> 168,
        "vmax": (word >> 152) & 0xFFFF,
        "min_pts": (word >> 144) & 0xFF,
        "beats": (word >> 128) & 0xFFFF,
        "records": (word >> 112) & 0xFFFF,
        "kept": (word >> 96) & 0xFFFF,
        "pops": (word >> 80) & 0xFFFF,
        "clusters": (word >> 64) & 0xFFFF,
        "rescans": (word >> 48) & 0xFFFF,
        "zero": (word >> 32) & 0xFFFF,
        "bound": word & 0xFFFFFFFF,
    }


class CaseError(Exception):
    pass


def read_hex(path, digits):
    words = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        if len(line) != digits or any(c not in "0123456789abcdefABCDEF" for c in line):
            raise CaseError(f"{path}:{number}: expected {digits} hex digits, got '{line}'")
        words.append(int(line, 16))
    return words


def read_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex", META_DIGITS)
    beats = read_hex(folder / "det.hex", DET_DIGITS)
    records = read_hex(folder / "clu.hex", CLU_DIGITS)
    if not meta or meta[0] >> 16:
        raise CaseError(f"{folder}/meta.hex: bad header")
    count = meta[0]
    if len(meta) != count + 1:
        raise CaseError(f"{folder}/meta.hex: header gives {count} frames, file has {len(meta) - 1}")

    frames = []
    beat_index = 0
    record_index = 0
    for number, word in enumerate(meta[1:]):
        fields = unpack_meta(word)
        if fields["vmax"] >> 12 or fields["min_pts"] >> 6:
            raise CaseError(f"{folder}: frame {number}: vmax or min_pts wider than its register")
        frame_beats = beats[beat_index:beat_index + fields["beats"]]
        closing = [0] * (fields["beats"] - 1) + [1]
        if not frame_beats or [beat >> 64 for beat in frame_beats] != closing:
            raise CaseError(f"{folder}: frame {number}: det_last does not close the frame after {fields['beats']} beats")
        detections = [beat & ((1 << 64) - 1) for beat in frame_beats]

        frame_records = records[record_index:record_index + fields["records"]]
        if len(frame_records) != fields["records"]:
            raise CaseError(f"{folder}: frame {number}: clu.hex ends early")
        expected = [(record >> 128, record & ((1 << 128) - 1)) for record in frame_records]
        frames.append((fields, detections, expected, record_index))
        beat_index += fields["beats"]
        record_index += fields["records"]
    if beat_index != len(beats) or record_index != len(records):
        raise CaseError(f"{folder}: det.hex or clu.hex has lines beyond the frames in meta.hex")
    return frames


def check_case(folder, out=sys.stdout):
    failures = 0
    for number, (fields, detections, expected, first_record) in enumerate(read_case(folder)):
        frame = run_frame(detections, fields["eps2"], fields["vmax"], fields["min_pts"])
        got_fields = unpack_meta(pack_meta(fields["eps2"], fields["vmax"], fields["min_pts"], frame))
        for key, value in got_fields.items():
            if fields[key] != value:
                print(f"{folder}: frame {number}: meta {key} is {fields[key]}, model gives {value}", file=out)
                failures += 1
        for offset, (want, got) in enumerate(zip(expected, frame.records)):
            if want != got:
                print(f"{folder}: frame {number}: clu.hex record {first_record + offset} is "
                      f"{want[0]:01x}{want[1]:032x}, model gives {got[0]:01x}{got[1]:032x}", file=out)
                failures += 1
        if len(expected) != len(frame.records):
            print(f"{folder}: frame {number}: {len(expected)} records expected, model gives {len(frame.records)}",
                  file=out)
            failures += 1
        print(f"{folder}: frame {number}: N {frame.beats} n {frame.kept} P {frame.pops} C {frame.clusters} "
              f"R {frame.rescans} spill {int(frame.spill)} T {frame.bound}", file=out)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check test cases against the Ascidian-RDC reference model.")
    parser.add_argument("cases", nargs="+", help="case folders (tests/cases/NAME)")
    arguments = parser.parse_args()

    failures = 0
    for folder in arguments.cases:
        try:
            failures += check_case(folder)
        except (CaseError, OSError) as error:
            print(f"ERROR {error}")
            failures += 1
    print("FAIL" if failures else "PASS", f"{len(arguments.cases)} case(s), {failures} difference(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
