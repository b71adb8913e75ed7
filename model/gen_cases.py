#!/usr/bin/env python3
"""Generates the bench cases in tests/cases/ from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import pqs_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


class Stream:
    """Seeded numbers built on random() alone, whose sequence Python keeps stable."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def below(self, count):
        return int(self.source.random() * count)

    def pick(self, items):
        return items[self.below(len(items))]

    def chance(self, probability):
        return self.source.random() < probability

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


# Cameras
#
# The vehicle frame has x forward, y left and z up, in metres, with the
# origin on the ground below the camera ring. A camera looks along F, with
# R to its right and D down the image. Its w row is depth_scale * F, so A_w
# is the depth in voxels with eleven fraction bits, and its u and v rows
# put the principal point at the centre of the volume.


def quantize(value):
    coefficient = math.floor(value * 16 + 0.5)
    assert -2048 <= coefficient <= 2047, value
    return coefficient


def camera_matrix(yaw, pitch, position, focal, centre, depth_scale):
    yaw, pitch = math.radians(yaw), math.radians(pitch)
    forward = (math.cos(pitch) * math.cos(yaw), math.cos(pitch) * math.sin(yaw), -math.sin(pitch))
    right = (math.sin(yaw), -math.cos(yaw), 0.0)
    down = (-math.sin(pitch) * math.cos(yaw), -math.sin(pitch) * math.sin(yaw), -math.cos(pitch))
    rows = [
        [focal * r + centre[0] * f for r, f in zip(right, forward)],
        [focal * d + centre[1] * f for d, f in zip(down, forward)],
        list(forward),
    ]
    matrix = []
    for row in rows:
        offset = -sum(a * b for a, b in zip(row, position))
        matrix.append([quantize(depth_scale * value) for value in row + [offset]])
    return matrix


def ring_position(yaw, radius, height):
    return (radius * math.cos(math.radians(yaw)), radius * math.sin(math.radians(yaw)), height)


# The surround rig: six cameras on a 0.6 m ring at 1.5 m, 60 degrees apart,
# pitched 5 degrees down, from 77 degrees wide at the front to 100 at the
# back. The volume is 192 x 96 x 64 voxels at level 0 with 0.75 depth voxel
# per metre (85 m), so the principal point is (96, 48).
SURROUND_VOLUME = (5, 2, 1)
SURROUND_FOCAL = (120, 96, 96, 80, 96, 96)


def surround_rig():
    matrices = []
    for camera in range(model.CAMERAS):
        yaw = 60.0 * camera
        matrices.append(camera_matrix(yaw, 5.0, ring_position(yaw, 0.6, 1.5), SURROUND_FOCAL[camera],
                                      (96, 48), 0.75))
    return matrices


# The front cluster: six cameras behind the windscreen, fanned from -50 to
# +50 degrees with wide outer and narrow inner lenses, so that a point a
# few degrees either side of straight ahead is seen by all six. Depth is
# 0.75 voxel per metre.
FRONT_VOLUME = (5, 2, 1)
FRONT_YAW = (-50.0, -28.0, -10.0, 10.0, 28.0, 50.0)
FRONT_FOCAL = (60, 75, 110, 110, 75, 60)


def front_rig():
    matrices = []
    for camera in range(model.CAMERAS):
        position = (0.1, -0.3 + 0.12 * camera, 1.4)
        matrices.append(camera_matrix(FRONT_YAW[camera], 8.0, position, FRONT_FOCAL[camera], (96, 48), 0.75))
    return matrices


# The edge cameras keep the rows apart, so that a search over one
# coordinate of the point moves A_u, A_v or A_w alone:
#   camera 0   A = (x, y - 25600, z), for small and negative W
#   camera 1   W = z + 49152, from 2^14 to past 2^16, seeing only y <= 0
#   camera 2   W = z + 114688, up to the depth limit
#   camera 3   W = 130 z, for d0 past 2^15
#   camera 4   every coefficient at full scale, for the widest sums
#   camera 5   A_u = 2047 x + z + 126976 and W = z, for the range of a and b
# The volume is 256 x 128 x 64 voxels at level 0.
EDGE_VOLUME = (7, 3, 1)


def edge_rig():
    return [
        [[1, 0, 0, 0], [0, 1, 0, -200], [0, 0, 1, 0]],
        [[512, 0, 0, 0], [0, -256, 0, 0], [0, 0, 1, 384]],
        [[2047, 0, 0, 0], [0, 1024, 0, 0], [0, 0, 1, 896]],
        [[1000, 0, 0, 0], [0, 1000, 0, 0], [0, 0, 130, 0]],
        [[-2048, -2048, -2048, -2048], [2047, 2047, 2047, 2047], [2047, 2047, 2047, 2047]],
        [[2047, 0, 1, 992], [0, 2047, 1, 992], [0, 0, 1, 0]],
    ]


def configuration_writes(volume, matrices, junk=None):
    """VOLUME, every coefficient, then CTRL.enable. junk fills the unused bits."""
    def fill(value, used):
        if junk is None:
            return value
        return value | (junk.below(1 << 32) & ~used & model.MASK32)

    volume_word = volume[0] | volume[1] << 8 | volume[2] << 16
    writes = [(model.VOLUME, fill(volume_word, 0x3F3F3F))]
    for camera, matrix in enumerate(matrices):
        for row in range(3):
            for column in range(4):
                writes.append((model.coefficient_address(camera, row, column),
                               fill(matrix[row][column] & 0xFFF, 0xFFF)))
    writes.append((model.CTRL, fill(1, 0x3)))
    return writes


def configure(writes):
    config = model.Configuration()
    for address, data in writes:
        assert config.write(address, data) == "OKAY"
    return config


# Points and weights
#
# The bird's-eye-view grid is 128 x 128 cells of 0.75 m around the vehicle
# with four heights, -0.5 m to 2.5 m. A point's output index is its cell
# number {height[1:0], row[6:0], column[6:0]}.

GRID_STEP = 96
GRID_HEIGHTS = (-64, 64, 192, 320)


def grid_point(column, row, height):
    return GRID_STEP * column - 6096, GRID_STEP * row - 6096, GRID_HEIGHTS[height], height << 14 | row << 7 | column


def level_weights(stream):
    """Weights that sum to at most 255, as after a softmax over the levels."""
    logits = [stream.source.random() * 3.0 for _ in range(model.LEVELS)]
    scale = sum(math.exp(value) for value in logits)
    return tuple(int(255 * math.exp(value) / scale) for value in logits)


def full_weights(stream):
    return tuple(stream.below(256) for _ in range(model.LEVELS))


def z_sorted(queries):
    return sorted(queries, key=lambda query: query.z)


# Case files


def hex_file(path, entries, digits):
    lines = [f"{len(entries):0{digits}x}"]
    lines += [f"{entry:0{digits}x}" for entry in entries]
    path.write_text("\n".join(lines) + "\n")


class Case:
    def __init__(self, name, writes, queries, frame=0, data_frame=None, readback=False):
        self.name = name
        self.writes = writes
        self.queries = queries
        self.frame = frame
        self.data_frame = data_frame or model.constant_frame(frame)
        self.readback = readback
        self.initial = None
        self.config = configure(writes)
        self.plans = [model.plan_query(self.config, query) for query in queries]

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        hex_file(folder / "config.hex", [address << 32 | data for address, data in self.writes], 11)
        hex_file(folder / "queries.hex", [query.word() for query in self.queries], 24)
        expected = [model.result_word(plan.query.index, model.query_result(plan, self.data_frame))
                    for plan in self.plans]
        hex_file(folder / "expected.hex", expected, 132)
        hex_file(folder / "frame.hex", [self.frame], 4)
        hex_file(folder / "samples.hex", [len(plan.samples) for plan in self.plans], 4)
        lookups, labels, exact = model.classify_lookups(self.plans, initial=self.initial)
        hex_file(folder / "lookups.hex", [label << 32 | lookup.page for lookup, label in zip(lookups, labels)], 9)
        hex_file(folder / "requests.hex", model.determined_requests(lookups, labels), 8)
        if self.readback:
            addresses = sorted({address for address, _ in self.writes})
            hex_file(folder / "readback.hex", [address << 32 | self.config.read(address) for address in addresses], 11)
        self.summary = self.describe(lookups, labels, exact)

    def describe(self, lookups, labels, exact):
        views = [plan.view_count for plan in self.plans]
        mix = " ".join(f"{count}:{views.count(count)}" for count in range(7) if views.count(count))
        pages = {lookup.page for lookup in lookups}
        return {
            "case": self.name,
            "queries": len(self.queries),
            "views": mix,
            "samples": sum(len(plan.samples) for plan in self.plans),
            "pages": len(pages),
            "lookups": len(lookups),
            "miss": labels.count(model.MISS),
            "hit": labels.count(model.HIT),
            "either": labels.count(model.EITHER),
            "exact": exact,
            "lockstep": len(model.request_order(self.plans, True, self.initial)),
            "lookahead": len(model.request_order(self.plans, False, self.initial)),
        }


# Point searches


def plan_point(config, x, y, z):
    return model.plan_query(config, model.Query(x, y, z, 0, (0, 0, 0, 0)))


def single_page_key(plan):
    """The page of every sample, or None where a sample touches more than one."""
    pages = [sample.pages() for sample in plan.samples]
    if any(len(found) != 1 for found in pages):
        return None
    return tuple(found[0] for found in pages)


def resident_patch(config, centre, views, reach=24, heights=16):
    """Points on a 1/8 m grid near centre whose samples all fall in one fixed page each.

    Returns the largest such group, which uses 4 * views pages in all.
    """
    groups = {}
    for step_x in range(-reach, reach + 1):
        for step_y in range(-reach, reach + 1):
            for step_z in range(heights):
                point = (centre[0] + 16 * step_x, centre[1] + 16 * step_y, 16 * step_z)
                plan = plan_point(config, *point)
                if plan.view_count != views:
                    continue
                key = single_page_key(plan)
                if key is not None:
                    groups.setdefault(key, []).append(point)
    return max(groups.values(), key=len)


def polar_point(distance, yaw):
    return (round(distance * math.cos(math.radians(yaw)) * 128), round(distance * math.sin(math.radians(yaw)) * 128))


def make_queries(points, weights, stream, first_index=0):
    queries = []
    for number, point in enumerate(points):
        x, y, z = point[:3]
        index = point[3] if len(point) > 3 else first_index + number
        queries.append(model.Query(x, y, z, index, weights(stream)))
    return queries


# Cases


def workload_case():
    """Eight pages, two views a query: after query 0 every sample hits."""
    stream = Stream(101)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig())
    config = configure(writes)
    patch = resident_patch(config, polar_point(32.0, 24.0), views=2)
    stream.shuffle(patch)
    queries = z_sorted(make_queries(patch[:40], level_weights, stream, first_index=0x4000))
    return [Case("workload", writes, queries)]


def random_case():
    """The front cluster: nine queries with 0 to 6 views, from a 6 x 9 m patch ahead."""
    stream = Stream(202)
    writes = configuration_writes(FRONT_VOLUME, front_rig())
    config = configure(writes)
    wanted = {0: 2, 1: 2, 2: 1, 3: 1, 4: 1, 5: 1, 6: 1}
    points = []
    while any(wanted.values()):
        column, row, height = 63 + stream.below(8), 57 + stream.below(12), stream.below(4)
        point = grid_point(column, row, height)
        count = plan_point(config, *point[:3]).view_count
        if wanted[count] and point not in points:
            wanted[count] -= 1
            points.append(point)
    queries = z_sorted(make_queries(points, full_weights, stream))
    return [Case("random", writes, queries)]


def unseen_case():
    """Unseen queries alone, in runs, first and last, between seen ones."""
    stream = Stream(303)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig())
    config = configure(writes)
    # Ten queries a height. At 1.5 m only four cells near the middle are unseen.
    pattern = "UUSUSSUUUS" + "USSSUUUUSU" + "SUSSUSSUSS" + "SSUSUSUUUU"
    points = []
    for position, kind in enumerate(pattern):
        height = position // 10
        for _ in range(10000):
            if kind == "U":
                column, row = 60 + stream.below(8), 60 + stream.below(8)
            else:
                column, row = 72 + stream.below(8), 60 + stream.below(8)
            point = grid_point(column, row, height)
            seen = plan_point(config, *point[:3]).view_count > 0
            if seen == (kind == "S") and point not in points:
                points.append(point)
                break
        else:
            raise RuntimeError(f"no {kind} point at height {height}")
    return [Case("unseen", writes, make_queries(points, level_weights, stream))]


def wrap_case():
    """Page of query 0 left alone across a wrap, then a sample that needs eight pages.

    Query 0 is alone on its level-0 page. Queries 1 to 113 share its
    level-1 to level-3 pages but use another level-0 page, so the slot of
    the first page is last used by sample 0. The last query, 114, starts
    with sample 456 (200 modulo 256), whose base voxel is at local
    (3, 3, 3) of its level-0 page.
    """
    stream = Stream(404)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig())
    config = configure(writes)
    centre = polar_point(12.5, -6.0)
    groups = {}
    corner_points = []
    for step_x in range(-24, 25, 2):
        for step_y in range(-24, 25, 2):
            for step_z in range(16):
                point = (centre[0] + 16 * step_x, centre[1] + 16 * step_y, 64 + 8 * step_z)
                plan = plan_point(config, *point)
                if plan.view_count != 1:
                    continue
                key = single_page_key(plan)
                if key is not None:
                    groups.setdefault(key, []).append(point)
                level_zero = plan.samples[0]
                if all(voxel % 4 == 3 for voxel in level_zero.base) and len(level_zero.pages()) == 8:
                    corner_points.append(point)
    keys = sorted(groups, key=lambda key: -len(groups[key]))
    busy = keys[0]
    early = next(key for key in keys if key[1:] == busy[1:] and key[0] != busy[0])
    height = min(point[2] for point in groups[busy])
    shared_height = [point for point in groups[busy] if point[2] == height]
    early_point = max((point for point in groups[early] if point[2] <= height), key=lambda point: point[2])
    corner_point = min((point for point in corner_points if point[2] >= height), key=lambda point: point[2])
    points = [early_point] + [stream.pick(shared_height) for _ in range(113)] + [corner_point]
    queries = make_queries(points, level_weights, stream, first_index=0x8000)
    return [Case("wrap", writes, queries)]


def evict_case():
    """264 queries in eight phases of 33, each phase on its own four pages.

    Each phase holds one resident patch of the front camera at one height,
    with the heights rising from phase to phase. A phase change evicts most
    of the last phase's pages while the sampler still works on it.
    """
    stream = Stream(505)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig())
    config = configure(writes)
    points = []
    # Near and far patches alternate, stepping across the front camera's view.
    distances = (12.0, 23.0, 28.0, 13.0, 24.0, 27.5, 12.5, 22.5)
    previous = None
    for phase, distance in enumerate(distances):
        best = []
        for yaw in (-9.0, -6.0, -3.0, 0.0, 3.0, 6.0, 9.0)[phase % 3::2] + (-12.0, 12.0):
            centre = polar_point(distance, yaw)
            groups = {}
            for step_x in range(-16, 17, 2):
                for step_y in range(-16, 17, 2):
                    for height in range(40 * phase, 40 * phase + 40, 8):
                        point = (centre[0] + 16 * step_x, centre[1] + 16 * step_y, height)
                        plan = plan_point(config, *point)
                        key = single_page_key(plan) if plan.view_count == 1 else None
                        if key is not None and key != previous:
                            groups.setdefault(key, []).append(point)
            if groups:
                key = max(groups, key=lambda key: len(groups[key]))
                if len(groups[key]) > len(best):
                    best, chosen = groups[key], key
            if len(best) >= 8:
                break
        assert best, phase
        previous = chosen
        points += sorted((stream.pick(best) for _ in range(33)), key=lambda point: point[2])
    return [Case("evict", writes, make_queries(points, full_weights, stream, first_index=0x1000))]


def first_true(test, low, high):
    """Smallest value in [low, high] where a monotone test turns true."""
    assert test(high), (low, high)
    while low < high:
        middle = (low + high) // 2
        if test(middle):
            high = middle
        else:
            low = middle + 1
    return low


def edge_points(config):
    """Points at and just past every bound of the projection and the volume."""
    limits = [16 * voxels for voxels in config.level_size(0)]

    def view(camera, point):
        projected = model.project(config.matrix(camera), *point)
        model.check_visible(projected, config)
        return projected

    def reach(camera, point, axis, field, target, low=0, exact=True):
        """Move one coordinate away from zero until the view's field first reaches target.

        The coordinate grows where the camera's coefficient is positive and
        falls where it is negative, and a view that drops counts as past.
        """
        row = 2 if field == "d0" else (0 if field == "u0" else 1)
        sign = 1 if config.matrix(camera)[row][axis] > 0 else -1

        def moved_to(value):
            moved = list(point)
            moved[axis] = sign * value
            return moved

        def test(value):
            found = getattr(view(camera, moved_to(value)), field)
            return found is None or found >= target
        moved = moved_to(first_true(test, low, 32767))
        found = getattr(view(camera, moved), field)
        assert found == target or not exact and target <= found < target + 64, (camera, field, target)
        return tuple(moved)

    points = []

    # u0 and v0 on both sides of every level's clamp and of the volume (camera 1, W = 2^15)
    middle = (16000, -8000, -16384)
    for axis, field in ((0, "u0"), (1, "v0")):
        limit = limits[axis]
        targets = [limit - 16 * (1 << level) + side for level in range(model.LEVELS) for side in (-1, 0)]
        for target in targets + [limit - 1, limit]:
            points.append(reach(1, middle, axis, field, target))

    # d0 likewise (camera 2, W = z + 114688)
    for target in [limits[2] - 16 * (1 << level) + side for level in range(model.LEVELS) for side in (-1, 0)] + \
            [limits[2] - 1, limits[2]]:
        points.append(reach(2, (3000, 3000, -2048), 2, "d0", target, -2048))

    # corners of the volume: u and v at camera 1, u, v and d at camera 2
    corner = reach(1, middle, 0, "u0", limits[0] - 4)
    points.append(reach(1, corner, 1, "v0", limits[1] - 4))
    corner = reach(2, (3000, 3000, -2048), 2, "d0", limits[2] - 4, -2048)
    corner = reach(2, corner, 0, "u0", limits[0] - 4)
    points.append(reach(2, corner, 1, "v0", limits[1] - 4))

    # a and b at zero and just below (camera 0, W = z)
    for z in (100, 2000):
        points += [(0, 25650, z), (-1, 25650, z), (50, 25600, z), (50, 25599, z)]

    # a and b at 2^17 and one above (camera 5, shift 0), and near it at shift 5
    points += [(2, 0, 1), (2, 0, 2), (0, 2, 1), (0, 2, 2)]
    points += [(1985, 0, 2000), (1986, 0, 2000), (0, 1985, 2000), (0, 1986, 2000)]

    # W at and around zero, one and powers of two (camera 0, W = z)
    for w in (-1, 0, 1, 2, 3, 4, 16, 31, 32, 33, 1024):
        points.append((w * 3 // 4, 25600 + w // 2, w))

    # W around 2^14, 2^15 and 2^16 (camera 1, W = z + 49152)
    for w in (16384, 32767, 32768, 32769, 49152, 65535, 65536):
        points.append((4000, -4000, w - 49152))

    # u0, v0 and d0 past 2^15 and 2^16 with low bits inside the volume (cameras 0 and 3),
    # which a compare on the stored 15 bits would take as visible
    for target in (32768 + 100, 65536 + 100):
        points.append(reach(0, (0, 25603, 1), 0, "u0", target, exact=False))
        points.append(reach(0, (3, 25600, 1), 1, "v0", target, 25600, exact=False))
    for target in (1000, 32767, 32768, 32768 + 100):
        points.append(reach(3, (26000, 10000, 1), 2, "d0", target, 1))

    # the widest sums (camera 4)
    points += [(32767, 32767, 32767), (-32768, -32768, -32768), (32767, -32768, 32767)]
    return points


def edge_case():
    stream = Stream(606)
    writes = configuration_writes(EDGE_VOLUME, edge_rig())
    config = configure(writes)
    points = []
    for point in edge_points(config):
        if point not in points:
            points.append(point)
    queries = z_sorted(make_queries(points, full_weights, stream, first_index=0xE000))
    return [Case("edge", writes, queries)]


# Projection checks
#
# All six cameras share one matrix, so every range check, depth check and
# leading-one position reaches each projection unit at once, and a fault in
# any one unit changes a result or a request. Three rigs share the work:
#   range rig    A_u = 2047 (x + y + 128) + z and A_v = W = x - y, so A_u is
#                set exactly while W stays below 2^16
#   swapped rig  the range rig with its u and v rows exchanged, for b and v0
#   depth rig    W = 2047 (x + y + 128) + z, A_u = 2047 (x - y) and
#                A_v = A_u + z, for W from 2^15 to 2^27
# A visible point costs the refill of about 24 pages, so most points are
# ones that every camera drops.
#
# The volume is 2016 voxels on every axis, so u0, v0 and d0 meet the volume
# at 32256, below the 15-bit limit at 32768. A view dropped by one range
# check is placed so that its other values lie inside the volume and, where
# it can be, so that the dropped value wraps to a small number in 17 or 15
# bits. A unit that skipped the check would then pass the view on.
PROJECTION_VOLUME = (62, 62, 62)
VOLUME_BOUND = 16 * 4 * 63 * 8
WIDE_ROW = (2047, 2047, 1, 2047)
DIFFERENCE_ROW = (1, -1, 0, 0)
SPREAD_ROW = (2047, -2047, 0, 0)
SPREAD_FINE_ROW = (2047, -2047, 1, 0)


def shared_rig(rows):
    return [[list(row) for row in rows] for _ in range(model.CAMERAS)]


def wide_point(wide, difference, z_range=(-32768, 32767), slack=0):
    """(x, y, z) with 2047 (x + y + 128) + z = wide and x - y = difference, or None.

    x + y and x - y have the same parity, so difference may move by up to
    slack, nearest first.
    """
    low = -((z_range[1] - wide) // 2047)
    high = (wide - z_range[0]) // 2047
    for moved in sorted(range(difference - slack, difference + slack + 1), key=lambda value: abs(value - difference)):
        for multiple in sorted(range(low, high + 1), key=lambda value: abs(wide - 2047 * value)):
            total = multiple - 128
            if (total - moved) % 2:
                continue
            point = ((total + moved) // 2, (total - moved) // 2, wide - 2047 * multiple)
            if all(-32768 <= value <= 32767 for value in point):
                return point
    return None


def scale_shift(w):
    return max(0, w.bit_length() - 6)


def first_scaled(w, target):
    """Smallest a >= 0 whose (a * R) >> p reaches target at depth sum w, or None past 2^17."""
    k, r = model.reciprocal(w)
    precision = 12 + k - scale_shift(w)
    a = -((-target << precision) // r)
    return a if a < 1 << 17 else None


# Range rig depths, W = 1 to 20000 (k = 0 to 14). The neighbours inside
# the checks are visible points of the sweep over W = 2^k.
RANGE_DEPTHS = (1, 5, 24, 48, 200, 1500, 12000, 20000)
INSIDE_DEPTHS = {0: 16, 1 << 14: 128, VOLUME_BOUND: 1024}


def range_targets(w):
    """A_u just outside both ends of the range of a and around the bounds of u0."""
    shift = scale_shift(w)
    targets = [-1, -(1 << 17) << shift, ((1 << 17) << shift) - 1, (1 << 17) << shift]
    for bound in (VOLUME_BOUND, 1 << 15):
        a = first_scaled(w, bound)
        if a is not None:
            targets.append(a << shift)
    return targets


def inside_target(bound, w):
    """A_u that puts u0 at the bound (0, 2^14) or one step below it (the volume)."""
    if bound == 0:
        return 0
    return (first_scaled(w, bound) - (bound == VOLUME_BOUND)) << scale_shift(w)


def range_points(sweep):
    """Points for the range and swapped rigs, where W = x - y."""
    points = []
    for w in RANGE_DEPTHS:
        for target in range_targets(w):
            point = wide_point(target, w)
            if point is not None:
                points.append(point)

    # a with one bit from 18 to 27 set, at shift 0
    for bit in range(18, 28):
        points.append(wide_point(1 << bit, 8))

    # u0 at or just past 2^16 to 2^20 at W = 1, where p = 12
    for bit in range(16, 21):
        points.append(wide_point(first_scaled(1, 1 << bit), 1))

    # behind the camera
    for w in (0, -1, -20000):
        points.append(wide_point(100, w))

    # a = 0 and u0 at 2^14 and at the last voxel of the volume
    for bound, w in INSIDE_DEPTHS.items():
        points.append(wide_point(inside_target(bound, w), w))

    # the rest of W = 2^k for k = 0 to 14, with u0 near 10 voxels and v0 near 1
    if sweep:
        points += [wide_point(10 << k, 1 << k) for k in range(15) if 1 << k not in INSIDE_DEPTHS.values()]
    return points


def depth_points():
    """Points for the depth rig: W from 2^15 to 2^27, the depth bounds and the signs at large W."""
    points = []

    def add(w, spread, z_range=(0, 2046), slack=1):
        # Near W = 2047 * 2^16 the sum x + y leaves little room, so x - y is halved until it fits.
        point = wide_point(w, spread, z_range, slack)
        while point is None and abs(spread) > 1:
            spread //= 2
            point = wide_point(w, spread, z_range, slack)
        assert point is not None, (w, spread, z_range)
        points.append(point)

    # the leading one at every position from 15 to 27, with u0 and v0 near 10 voxels
    for k in range(15, 28):
        add(1 << k, (10 << k) // 2047)

    # a and b at -1, each with the other at 0, at three depths
    for k in (16, 18, 21):
        w = 3 << k >> 1
        add(w, -1, (2047, 4094))
        add(w, 0, (-4094, -1), slack=0)

    # d0 on both sides of the volume and of 2^15
    for w in (VOLUME_BOUND * 128 - 1, VOLUME_BOUND * 128, (1 << 22) - 1, 1 << 22):
        add(w, 5000)

    # zero and negative depth sums
    for w in (0, -1, -2048, -(1 << 26) - 5):
        add(w, 5000, (-2047, 2046))
    return points


def projection_cases():
    stream = Stream(1010)
    phases = (
        ((WIDE_ROW, DIFFERENCE_ROW, DIFFERENCE_ROW), range_points(True)),
        ((DIFFERENCE_ROW, WIDE_ROW, DIFFERENCE_ROW), range_points(False)),
        ((SPREAD_ROW, SPREAD_FINE_ROW, WIDE_ROW), depth_points()),
    )
    cases = []
    for number, (rows, points) in enumerate(phases):
        writes = configuration_writes(PROJECTION_VOLUME, shared_rig(rows))
        unique = []
        for point in points:
            assert point is not None
            if point not in unique:
                unique.append(point)
        queries = z_sorted(make_queries(unique, full_weights, stream, first_index=0xA000 + 0x1000 * number))
        cases.append(Case(f"projection_{number}", writes, queries))
    return cases


def frame_cases():
    """Sixteen queries on four pages, run on frame 0 and then on frame 1."""
    stream = Stream(707)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig())
    config = configure(writes)
    patch = resident_patch(config, polar_point(18.0, -5.0), views=1)
    stream.shuffle(patch)
    queries = z_sorted(make_queries(patch[:16], level_weights, stream, first_index=0x2000))
    first = Case("frame_0", writes, queries, frame=0)
    second = Case("frame_1", writes, queries, frame=1)
    resident = {page for lookup in model.lookups_of(first.plans) for page in [lookup.page]}
    assert len(resident) <= model.SLOTS
    stale = Case("frame_stale", writes, queries, frame=1,
                 data_frame=lambda page: 0 if page in resident else 1)
    stale.initial = model.loaded_table(sorted(resident))
    return [first, second, stale]


def reset_case():
    """Twenty-four queries over a 6 m square ahead, with evictions."""
    stream = Stream(808)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig())
    points = []
    while len(points) < 24:
        point = grid_point(78 + stream.below(8), 60 + stream.below(8), stream.below(4))
        if point not in points:
            points.append(point)
    queries = z_sorted(make_queries(points, full_weights, stream))
    return [Case("reset", writes, queries)]


def config_case():
    """Surround rig written with junk in every unused bit, and eight queries."""
    stream = Stream(909)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig(), junk=stream)
    points = [grid_point(80 + 4 * i, 60 + i, i % 4) for i in range(8)]
    queries = z_sorted(make_queries(points, full_weights, stream))
    return [Case("config", writes, queries, readback=True)]


# Rate streams
#
# The rate bench measures the block's pace with pages resident and no
# backpressure, so each stream uses few enough pages to stay resident. The
# pure streams give about a hundred queries in the steady state. The mixed
# stream is longer, because the projected-query buffer fills while the pages
# load, and its window starts only once the lanes have worked off that lead.
RATE_QUERIES = 100
RATE_MIXED_GROUPS = 200


def rate_one_view_case():
    """One camera (camera 2) sees every query, and all of them share its four pages."""
    stream = Stream(1111)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig())
    config = configure(writes)
    patch = resident_patch(config, polar_point(20.0, 120.0), views=1)
    stream.shuffle(patch)
    queries = z_sorted(make_queries(patch[:RATE_QUERIES], level_weights, stream, first_index=0x3000))
    return Case("rate_one_view", writes, queries)


def rate_unseen_case():
    """No camera sees any query: cells under the camera ring at all four heights."""
    stream = Stream(1212)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig())
    config = configure(writes)
    points = []
    for column in range(56, 72):
        for row in range(56, 72):
            for height in range(len(GRID_HEIGHTS)):
                point = grid_point(column, row, height)
                if plan_point(config, *point[:3]).view_count == 0:
                    points.append(point)
    stream.shuffle(points)
    queries = z_sorted(make_queries(points[:RATE_QUERIES], level_weights, stream))
    return Case("rate_unseen", writes, queries)


def rate_mixed_case():
    """One query that camera 2 alone sees, then two that no camera sees, repeated.

    The seen queries come from the one-view stream's patch and share its four
    pages. Each unseen pair lies under the camera ring at the height of the
    seen query before it, so the stream is z-sorted and keeps its order.
    """
    stream = Stream(1313)
    writes = configuration_writes(SURROUND_VOLUME, surround_rig())
    config = configure(writes)
    patch = resident_patch(config, polar_point(20.0, 120.0), views=1)
    stream.shuffle(patch)
    under_ring = [(16 * step_x, 16 * step_y) for step_x in range(-4, 5) for step_y in range(-4, 5)]
    points = []
    for seen in sorted(patch[:RATE_MIXED_GROUPS], key=lambda point: point[2]):
        points.append(seen)
        for _ in range(2):
            unseen = stream.pick(under_ring) + (seen[2],)
            assert plan_point(config, *unseen).view_count == 0, unseen
            points.append(unseen)
    queries = make_queries(points, level_weights, stream, first_index=0x5000)
    assert queries == z_sorted(queries)
    return Case("rate_mixed", writes, queries)


def rate_cases():
    return [rate_one_view_case(), rate_unseen_case(), rate_mixed_case()]


BUILDERS = {
    "workload": workload_case,
    "random": random_case,
    "unseen": unseen_case,
    "wrap": wrap_case,
    "evict": evict_case,
    "edge": edge_case,
    "frame": frame_cases,
    "projection": projection_cases,
    "reset": reset_case,
    "config": config_case,
    "rate": rate_cases,
}


def build_cases(names):
    cases = []
    for name, builder in BUILDERS.items():
        if names and name not in names:
            continue
        cases += builder()
    return cases


def main(argv):
    parser = argparse.ArgumentParser(description="write the bench cases")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--only", nargs="*", help="case names")
    arguments = parser.parse_args(argv)
    out = Path(arguments.out)
    cases = build_cases(arguments.only)
    for case in cases:
        case.write(out / case.name)
    print(f"{'case':12} {'queries':>7} {'samples':>7} {'pages':>5} {'lookups':>7} "
          f"{'miss':>5} {'hit':>5} {'either':>6} {'lockstep':>8} {'lookahead':>9}  views")
    for case in cases:
        row = case.summary
        print(f"{row['case']:12} {row['queries']:7d} {row['samples']:7d} {row['pages']:5d} {row['lookups']:7d} "
              f"{row['miss']:5d} {row['hit']:5d} {row['either']:6d} {row['lockstep']:8d} {row['lookahead']:9d}  "
              f"{row['views']}{'' if row['exact'] else '  (coarse labels)'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
