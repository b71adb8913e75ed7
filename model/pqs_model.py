#!/usr/bin/env python3
"""Bit-exact reference model of marmande-pqs, with a transaction-level model of its paging."""

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

CAMERAS = 6
LEVELS = 4
CHANNELS = 32
SLOTS = 8
BUFFER_ENTRIES = 8
SEQUENCE_RANGE = 256
PAGE_EDGE = 4
BEATS_PER_PAGE = 64
MASK32 = 0xFFFFFFFF

# Register map
CTRL = 0x000
STATUS = 0x004
VOLUME = 0x008
ID = 0x00C
COEFFICIENT_BASE = 0x100
ID_PREFIX = 0x505153


def coefficient_address(camera, row, column):
    return COEFFICIENT_BASE + 0x40 * camera + 4 * (4 * row + column)


def id_value(lanes):
    return ID_PREFIX << 8 | lanes


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate16(value):
    return max(-32768, min(32767, value))


# Configuration registers


class Configuration:
    """CTRL, VOLUME and the coefficients as the clk side holds them."""

    def __init__(self):
        self.enable = 0
        self.volume = [0, 0, 0]
        self.coefficient_bits = [[[0] * 4 for _ in range(3)] for _ in range(CAMERAS)]

    def write(self, address, data, idle=True):
        """Apply one AHB write. Returns 'OKAY' or 'ERROR' (no effect)."""
        data &= MASK32
        if address & 3 or not self.is_mapped(address) or address in (STATUS, ID):
            return "ERROR"
        protected = address != CTRL or data & 2
        if protected and (self.enable or not idle):
            return "ERROR"
        if address == CTRL:
            if data & 2 and data & 1:
                return "ERROR"
            self.enable = data & 1
        elif address == VOLUME:
            self.volume = [data & 0x3F, (data >> 8) & 0x3F, (data >> 16) & 0x3F]
        else:
            camera, row, column = self.coefficient_position(address)
            self.coefficient_bits[camera][row][column] = data & 0xFFF
        return "OKAY"

    def read(self, address):
        """Register contents as a read returns them (STATUS and ID excluded)."""
        if address == CTRL:
            return self.enable
        if address == VOLUME:
            return self.volume[0] | self.volume[1] << 8 | self.volume[2] << 16
        camera, row, column = self.coefficient_position(address)
        return self.coefficient_bits[camera][row][column]

    @staticmethod
    def is_mapped(address):
        if address in (CTRL, STATUS, VOLUME, ID):
            return True
        offset = address - COEFFICIENT_BASE
        return 0 <= offset < 0x40 * CAMERAS and offset % 0x40 < 0x30

    @staticmethod
    def coefficient_position(address):
        offset = address - COEFFICIENT_BASE
        camera, word = divmod(offset, 0x40)
        row, column = divmod(word // 4, 4)
        return camera, row, column

    def matrix(self, camera):
        return [[to_signed(bits, 12) for bits in row] for row in self.coefficient_bits[camera]]

    def pages_per_axis(self):
        return tuple(size + 1 for size in self.volume)

    def level_size(self, level):
        """Voxels per axis (x from u, y from v, z from d) at one level."""
        return tuple(4 * pages << (3 - level) for pages in self.pages_per_axis())


# Projection


def reciprocal_seed(index):
    return (1 << 31) // ((1 << 15) + 128 * index + 64)


RECIPROCAL_TABLE = [reciprocal_seed(i) for i in range(256)]


def reciprocal(w):
    """Return (k, R) for a depth sum W > 0, with R close to 2^(16+k) / W."""
    assert w > 0
    k = w.bit_length() - 1
    if k <= 15:
        mantissa = w << (15 - k)
    else:
        mantissa = w >> (k - 15)
    seed = RECIPROCAL_TABLE[(mantissa >> 7) & 0xFF]
    error = mantissa * seed
    assert error < 1 << 32
    correction = ((1 << 32) - error) >> 16
    assert correction < 1 << 16
    return k, min(65535, (seed * correction) >> 15)


@dataclass
class Projection:
    a_u: int
    a_v: int
    a_w: int
    k: int = None
    r: int = None
    shift: int = None
    a: int = None
    b: int = None
    u0: int = None
    v0: int = None
    d0: int = None
    dropped: str = None
    visible: bool = False


def project(matrix, x, y, z):
    """Project one point with a camera's 3x4 matrix of signed coefficients."""
    a_u, a_v, a_w = (row[0] * x + row[1] * y + row[2] * z + row[3] * 128 for row in matrix)
    for value in (a_u, a_v, a_w):
        assert -(1 << 28) <= value < 1 << 28
    view = Projection(a_u, a_v, a_w)
    if a_w <= 0:
        view.dropped = "behind"
        return view
    view.k, view.r = reciprocal(a_w)
    view.shift = max(0, view.k - 5)
    view.a = a_u >> view.shift
    view.b = a_v >> view.shift
    view.d0 = a_w >> 7
    if not (0 <= view.a < 1 << 17 and 0 <= view.b < 1 << 17):
        view.dropped = "range"
        return view
    precision = 12 + view.k - view.shift
    view.u0 = (view.a * view.r) >> precision
    view.v0 = (view.b * view.r) >> precision
    return view


def check_visible(view, config):
    size = config.level_size(0)
    if view.dropped:
        return False
    inside = view.u0 < 16 * size[0] and view.v0 < 16 * size[1] and view.d0 < 16 * size[2]
    if not inside:
        view.dropped = "volume"
    view.visible = inside
    return inside


# Queries and samples


@dataclass(frozen=True)
class Query:
    x: int
    y: int
    z: int
    index: int
    weights: tuple

    def word(self):
        value = self.x & 0xFFFF | (self.y & 0xFFFF) << 16 | (self.z & 0xFFFF) << 32
        value |= (self.index & 0xFFFF) << 48
        for level, weight in enumerate(self.weights):
            value |= (weight & 0xFF) << (64 + 8 * level)
        return value

    @classmethod
    def from_word(cls, value):
        return cls(to_signed(value, 16), to_signed(value >> 16, 16), to_signed(value >> 32, 16),
                   (value >> 48) & 0xFFFF, tuple((value >> (64 + 8 * level)) & 0xFF for level in range(LEVELS)))


def page_number(camera, level, page_x, page_y, page_z):
    return camera << 29 | level << 27 | page_z << 18 | page_y << 9 | page_x


def page_fields(page):
    """(camera, level, page x, page y, page z) of a 32-bit page number."""
    return page >> 29, (page >> 27) & 3, page & 0x1FF, (page >> 9) & 0x1FF, (page >> 18) & 0x1FF


@dataclass(frozen=True)
class Sample:
    camera: int
    level: int
    base: tuple
    fraction: tuple
    clamp: tuple
    weight: int
    last: bool

    def corner_voxel(self, corner):
        """Voxel of corner {dz, dy, dx}, or None where a clamped axis cuts it off."""
        offsets = (corner & 1, (corner >> 1) & 1, corner >> 2)
        if any(offset and clamped for offset, clamped in zip(offsets, self.clamp)):
            return None
        return tuple(base + offset for base, offset in zip(self.base, offsets))

    def pages(self):
        """Distinct pages of the unclamped corners, in corner order."""
        found = []
        for corner in range(8):
            voxel = self.corner_voxel(corner)
            if voxel is None:
                continue
            page = page_number(self.camera, self.level, *(v // PAGE_EDGE for v in voxel))
            if page not in found:
                found.append(page)
        return found

    def parity(self):
        return (self.base[2] & 1) << 2 | (self.base[1] & 1) << 1 | (self.base[0] & 1)

    def clamp_mask(self):
        return sum(1 << corner for corner in range(8) if self.corner_voxel(corner) is None)


def level_coordinates(config, level, coordinates):
    """Base voxel, fractions and clamped axes at one level, from level-0 (u0, v0, d0)."""
    base, fraction, clamp = [], [], []
    for coordinate, voxels in zip(coordinates, config.level_size(level)):
        scaled = coordinate >> level
        voxel = scaled >> 4
        clamped = voxel + 1 == voxels
        base.append(voxel)
        fraction.append(0 if clamped else scaled & 15)
        clamp.append(clamped)
    return tuple(base), tuple(fraction), tuple(clamp)


@dataclass
class QueryPlan:
    query: Query
    views: list
    view_count: int
    samples: list


def plan_query(config, query):
    """Project a query and list its samples in the order the sampler takes them."""
    views = []
    for camera in range(CAMERAS):
        view = project(config.matrix(camera), query.x, query.y, query.z)
        check_visible(view, config)
        views.append(view)
    count = sum(view.visible for view in views)
    samples = []
    for camera, view in enumerate(views):
        if not view.visible:
            continue
        for level in range(LEVELS):
            base, fraction, clamp = level_coordinates(config, level, (view.u0, view.v0, view.d0))
            samples.append(Sample(camera, level, base, fraction, clamp, query.weights[level] // count, False))
    if samples:
        last = samples[-1]
        samples[-1] = Sample(last.camera, last.level, last.base, last.fraction, last.clamp, last.weight, True)
    return QueryPlan(query, views, count, samples)


# Feature data


def feature(frame, camera, level, x, y, z, channel):
    """INT8 feature that the slab source serves for one voxel and channel."""
    h = (x * 0x9E3779B1) & MASK32
    h ^= (y * 0x85EBCA77) & MASK32
    h ^= (z * 0xC2B2AE3D) & MASK32
    h ^= (channel * 0x27D4EB2F) & MASK32
    h ^= (camera * 0x165667B1) & MASK32
    h ^= (level * 0xD3A2646C) & MASK32
    h ^= (frame * 0xFD7046C5) & MASK32
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & MASK32
    h ^= h >> 12
    return to_signed(h, 8)


def beat_voxel(beat):
    """Page-local (x, y, z) of refill beat 0 to 63."""
    return ((beat >> 3) & 1) << 1 | beat & 1, ((beat >> 4) & 1) << 1 | (beat >> 1) & 1, \
        ((beat >> 5) & 1) << 1 | (beat >> 2) & 1


def page_beats(frame, page):
    return [refill_beat(frame, page, beat) for beat in range(BEATS_PER_PAGE)]


def refill_beat(frame, page, beat):
    """256-bit refill beat of a page, channel c in bits [8c+7:8c]."""
    camera, level, page_x, page_y, page_z = page_fields(page)
    local = beat_voxel(beat)
    voxel = (4 * page_x + local[0], 4 * page_y + local[1], 4 * page_z + local[2])
    value = 0
    for channel in range(CHANNELS):
        value |= (feature(frame, camera, level, *voxel, channel) & 0xFF) << (8 * channel)
    return value


def bank_of(voxel):
    return (voxel[2] & 1) << 2 | (voxel[1] & 1) << 1 | voxel[0] & 1


def bank_address(slot, voxel, word):
    sub = ((voxel[2] >> 1) & 1) << 2 | ((voxel[1] >> 1) & 1) << 1 | (voxel[0] >> 1) & 1
    return slot << 5 | sub << 2 | word


# Interpolation and accumulation


def lerp(a, b, fraction):
    return a + (((b - a) * fraction + 8) >> 4)


def interpolate(corners, fraction):
    """Seven lerps over corner features indexed {dz, dy, dx}: x, then y, then z."""
    f_x, f_y, f_z = fraction
    along_x = [lerp(corners[base], corners[base + 1], f_x) for base in (0, 2, 4, 6)]
    along_y = [lerp(along_x[0], along_x[1], f_y), lerp(along_x[2], along_x[3], f_y)]
    return lerp(along_y[0], along_y[1], f_z)


def sample_values(sample, frame_of_page):
    """Interpolated INT8 value of every channel. frame_of_page maps a page to its data frame."""
    values = []
    corner_frames = []
    for corner in range(8):
        voxel = sample.corner_voxel(corner)
        if voxel is None:
            corner_frames.append(None)
            continue
        page = page_number(sample.camera, sample.level, *(v // PAGE_EDGE for v in voxel))
        corner_frames.append((frame_of_page(page), voxel))
    for channel in range(CHANNELS):
        corners = [0 if entry is None else feature(entry[0], sample.camera, sample.level, *entry[1], channel)
                   for entry in corner_frames]
        value = interpolate(corners, sample.fraction)
        assert -128 <= value <= 127
        values.append(value)
    return values


def query_result(plan, frame_of_page):
    """The 32 saturated INT16 channels of one query."""
    sums = [0] * CHANNELS
    for sample in plan.samples:
        for channel, value in enumerate(sample_values(sample, frame_of_page)):
            sums[channel] += value * sample.weight
            assert -(1 << 23) <= sums[channel] < 1 << 23
    return [saturate16(total) for total in sums]


def result_word(index, channels):
    """{index[15:0], channel 31 ... channel 0}, 528 bits."""
    value = index << (16 * CHANNELS)
    for channel, number in enumerate(channels):
        value |= (number & 0xFFFF) << (16 * channel)
    return value


def result_beats(channels):
    """The four 128-bit result beats, channel 8k+j in bits [16j+15:16j] of beat k."""
    beats = []
    for beat in range(4):
        value = 0
        for j in range(8):
            value |= (channels[8 * beat + j] & 0xFFFF) << (16 * j)
        beats.append(value)
    return beats


def constant_frame(frame):
    return lambda page: frame


# Paging
#
# At the lookup of sample s the sampler has completed samples 0 to c-1 for
# some c with c <= s (it cannot start s before its lookups end) and c at
# least the first sample of query q-7 (query q-8 has left the eight-entry
# buffer). A slot is in use exactly while its last use is >= c, and a slot
# that is not in use is resident, because its last sample could only start
# once it was. So the victim of a miss is the lowest free slot, else the
# lowest slot with last use < c, and c is the only unknown. It only grows.

HIT = 0
MISS = 1
EITHER = 2


@dataclass(frozen=True)
class Lookup:
    query: int
    sample: int
    page: int

    @property
    def sequence(self):
        return self.sample % SEQUENCE_RANGE


def lookups_of(plans):
    """Every page lookup of a query stream, in the pager's order."""
    found = []
    number = 0
    for query_number, plan in enumerate(plans):
        for sample in plan.samples:
            for page in sample.pages():
                found.append(Lookup(query_number, number, page))
            number += 1
    return found


def completion_floors(plans):
    """Per query, the fewest samples that must have completed when its samples are looked up."""
    first = []
    total = 0
    for plan in plans:
        first.append(total)
        total += len(plan.samples)
    return [first[q - (BUFFER_ENTRIES - 1)] if q >= BUFFER_ENTRIES - 1 else 0 for q in range(len(plans))]


def empty_table():
    return ((None,) * SLOTS, (-1,) * SLOTS, 0)


def pager_step(state, lookup, floor):
    """All outcomes of one lookup: a list of (requested, next state)."""
    tags, last, completed = state
    completed = max(completed, floor)
    last = tuple(-1 if use < completed else use for use in last)
    if lookup.page in tags:
        slot = tags.index(lookup.page)
        return [(False, (tags, last[:slot] + (lookup.sample,) + last[slot + 1:], completed))]

    def allocate(slot, completed_then):
        new_tags = tags[:slot] + (lookup.page,) + tags[slot + 1:]
        new_last = last[:slot] + (lookup.sample,) + last[slot + 1:]
        return True, (new_tags, tuple(-1 if use < completed_then else use for use in new_last), completed_then)

    if None in tags:
        return [allocate(tags.index(None), completed)]
    # Outcomes run from the largest c (lockstep) to the smallest.
    outcomes = []
    lowest_needed = None
    for slot in range(SLOTS):
        needed = max(completed, last[slot] + 1)
        if needed <= lookup.sample and (lowest_needed is None or needed < lowest_needed):
            outcomes.append(allocate(slot, needed))
        if lowest_needed is None or needed < lowest_needed:
            lowest_needed = needed
    assert outcomes, "no slot can ever be freed"
    return outcomes


def loaded_table(pages):
    """A slot table holding these pages, resident and not in use, as after an earlier stream."""
    assert len(pages) <= SLOTS
    tags = tuple(pages) + (None,) * (SLOTS - len(pages))
    return (tags, (-1,) * SLOTS, 0)


def classify_lookups(plans, state_limit=4000, initial=None):
    """Label every lookup HIT, MISS or EITHER over all orders the specification allows.

    Returns (lookups, labels, exact). The slot tables that the orders can
    reach are followed one by one while there are at most state_limit of
    them. Past that, each page is only known to be surely present, perhaps
    present or surely absent, and every allocation that might evict is
    taken to evict every page not used by the current sample. That keeps
    the labels sound but turns many of them into EITHER, and exact is False.
    """
    all_lookups = lookups_of(plans)
    floors = completion_floors(plans)
    start = initial or empty_table()
    states = {start[:2]: start[2]}
    labels = []
    exact = True
    for position, lookup in enumerate(all_lookups):
        floor = floors[lookup.query]
        if len(states) > state_limit:
            exact = False
            break
        outcomes = set()
        following = {}
        for (tags, last), completed in states.items():
            for requested, (new_tags, new_last, new_completed) in pager_step((tags, last, completed), lookup, floor):
                outcomes.add(requested)
                key = (new_tags, tuple(-1 if use < floor else use for use in new_last))
                following[key] = min(new_completed, following.get(key, new_completed))
        states = following
        labels.append(EITHER if len(outcomes) > 1 else (MISS if True in outcomes else HIT))
    if exact:
        return all_lookups, labels, True

    # Coarse tracking from here on
    tables = [tags for tags, _ in states]
    certain = set.intersection(*(set(tags) for tags in tables)) - {None}
    possible = set.union(*(set(tags) for tags in tables)) - {None}
    most = max(sum(tag is not None for tag in tags) for tags in tables)
    last_use = {page: -1 for page in possible}
    for earlier in all_lookups[:position]:
        last_use[earlier.page] = earlier.sample
    for lookup in all_lookups[position:]:
        if lookup.page in certain:
            label = HIT
        elif lookup.page in possible:
            label = EITHER
        else:
            label = MISS
        labels.append(label)
        if label != HIT:
            if most >= SLOTS:
                certain = {page for page in certain if last_use[page] >= lookup.sample}
            most = min(SLOTS, most + 1)
        certain.add(lookup.page)
        possible.add(lookup.page)
        last_use[lookup.page] = lookup.sample
    return all_lookups, labels, False


def determined_requests(all_lookups, labels):
    """The requests up to the first lookup whose outcome depends on timing."""
    requests = []
    for lookup, label in zip(all_lookups, labels):
        if label == EITHER:
            break
        if label == MISS:
            requests.append(lookup.page)
    return requests


def request_order(plans, lockstep, initial=None):
    """Requests of one legal order: lockstep (c = s) or the deepest lookahead (smallest c)."""
    floors = completion_floors(plans)
    state = initial or empty_table()
    requests = []
    for lookup in lookups_of(plans):
        outcomes = pager_step(state, lookup, floors[lookup.query])
        requested, state = outcomes[0] if lockstep else outcomes[-1]
        if requested:
            requests.append(lookup.page)
    return requests


# Case files


def read_hex(path):
    """Entries of a case file, without its count (element 0)."""
    words = []
    for line in Path(path).read_text().split("\n"):
        line = line.split("//")[0].strip()
        if line:
            words.extend(int(token, 16) for token in line.split())
    count = words[0]
    if count != len(words) - 1:
        raise ValueError(f"{path}: count {count} but {len(words) - 1} entries")
    return words[1:]


def load_case(folder):
    """Configuration, queries and frame number of a case folder."""
    folder = Path(folder)
    config = Configuration()
    for entry in read_hex(folder / "config.hex"):
        response = config.write(entry >> 32, entry & MASK32)
        if response != "OKAY":
            raise ValueError(f"{folder}: write {entry:011x} gets {response}")
    queries = [Query.from_word(word) for word in read_hex(folder / "queries.hex")]
    frame = read_hex(folder / "frame.hex")[0]
    return config, queries, frame


def print_table(decimal):
    for start in range(0, 256, 8):
        entries = RECIPROCAL_TABLE[start:start + 8]
        text = " ".join(f"{value:5d}" if decimal else f"{value:04x}" for value in entries)
        print(f"{start:3d}: {text}")


def print_query(folder, number):
    config, queries, frame = load_case(folder)
    plan = plan_query(config, queries[number])
    query = plan.query
    print(f"query {number}: x {query.x} y {query.y} z {query.z} index {query.index} "
          f"weights {list(query.weights)} views {plan.view_count}")
    for camera, view in enumerate(plan.views):
        print(f"  camera {camera}: A {view.a_u} {view.a_v} {view.a_w} k {view.k} R {view.r} "
              f"a {view.a} b {view.b} u0 {view.u0} v0 {view.v0} d0 {view.d0} "
              f"{'visible' if view.visible else 'dropped (' + str(view.dropped) + ')'}")
    for sample in plan.samples:
        pages = " ".join(f"{page:08x}" for page in sample.pages())
        print(f"  sample camera {sample.camera} level {sample.level} base {sample.base} "
              f"fraction {sample.fraction} clamp {sample.clamp} weight {sample.weight} pages {pages}")
    result = query_result(plan, constant_frame(frame))
    print("  result " + " ".join(str(value) for value in result))


def main(argv):
    parser = argparse.ArgumentParser(description="marmande-pqs reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    table = commands.add_parser("table", help="print the 256-entry reciprocal table")
    table.add_argument("--decimal", action="store_true")
    query = commands.add_parser("query", help="print one query of a case, step by step")
    query.add_argument("case")
    query.add_argument("number", type=int)
    arguments = parser.parse_args(argv)
    if arguments.command == "table":
        print_table(arguments.decimal)
    else:
        print_query(arguments.case, arguments.number)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
