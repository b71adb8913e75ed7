#!/usr/bin/env python3
"""Self-test of the reference model against worked examples and the committed cases."""

import argparse
import filecmp
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import pqs_model as model  # noqa: E402

results = []
names = []


def check(name, actual, expected):
    names.append(name)
    if name == arguments.bad:
        expected = ("deliberately wrong", expected)
    passed = actual == expected
    results.append(passed)
    print(f"{'ok  ' if passed else 'FAIL'} {name}" + ("" if passed else f": got {actual}, expected {expected}"))


# Worked examples
#
# The values below were worked out by hand (with bc and gawk for the long
# products), not by the model.


def test_depth_example():
    # w row (0, 0, 16, 0) at z = 10 m: A_w = 16 * 1280 = 20480, 2^14 <= W < 2^15
    view = model.project([[0, 0, 0, 0], [0, 0, 0, 0], [0, 0, 16, 0]], 0, 0, 1280)
    check("depth", (view.a_w, view.k, view.d0), (20480, 14, 160))


def test_reciprocal_table():
    check("table ends", (model.RECIPROCAL_TABLE[0], model.RECIPROCAL_TABLE[255]), (65408, 32800))
    # 2^31 / (32768 + 128 * 64 + 64) = 2147483648 / 41024
    check("table entry 64", model.RECIPROCAL_TABLE[64], 52347)


def test_reciprocal():
    # W = 20480: M = 40960, i = 64, e = 40960 * 52347 = 2144133120,
    # t = (2^32 - e) >> 16 = 32819, R = (52347 * 32819) >> 15 = 52428
    check("reciprocal 20480", model.reciprocal(20480), (14, 52428))
    # W = 1: M = 32768, i = 0, e = 2143289344, t = 32832, R = 2147475456 >> 15 = 65535
    check("reciprocal 1", model.reciprocal(1), (0, 65535))
    # W = 2^17 + 1: M = W >> 2 = 32768, the same seed as W = 1
    check("reciprocal 131073", model.reciprocal(131073), (17, 65535))


def test_projection():
    # A_u = 8 * 1280 = 10240, half the depth sum. s = 9, a = 20, p = 17,
    # u0 = (20 * 52428) >> 17 = 7: R lies below 2^30 / W, so the half voxel truncates to 7/16
    view = model.project([[0, 0, 8, 0], [0, 0, 4, 0], [0, 0, 16, 0]], 0, 0, 1280)
    check("projection", (view.a, view.u0, view.b, view.v0), (20, 7, 10, 3))
    check("behind at W = 0", model.project([[0] * 4, [0] * 4, [0] * 4], 5, 5, 5).dropped, "behind")
    # A_u = -1 shifts to a = -1 at any shift and drops the view
    view = model.project([[1, 0, 0, 0], [0, 0, 0, 0], [0, 0, 1, 0]], -1, 0, 2000)
    check("a below zero", view.dropped, "range")


def test_lerp():
    # -100 + ((150 * 5 + 8) >> 4) = -100 + 47
    check("lerp up", model.lerp(-100, 50, 5), -53)
    # 50 + ((-750 + 8) >> 4) = 50 + floor(-46.375)
    check("lerp down", model.lerp(50, -100, 5), 3)
    # half a step rounds up in both directions: 0.5 to 1, -0.5 to 0
    check("lerp halves", (model.lerp(0, 1, 8), model.lerp(0, -1, 8)), (1, 0))
    # 127 + ((-255 * 15 + 8) >> 4) = 127 - 239
    check("lerp full range", model.lerp(127, -128, 15), -112)
    corners = [0, 16, 0, 16, 0, 16, 0, 16]
    check("interpolate x only", model.interpolate(corners, (8, 3, 11)), 8)


def test_clamp():
    # S_x(0) = 256 and u0 = 252.0 = 4032: levels 2 and 3 sit on the last voxel
    config = model.Configuration()
    config.write(model.VOLUME, 7 | 3 << 8 | 1 << 16)
    expected = {0: (252, False, 0), 1: (126, False, 0), 2: (63, True, 0), 3: (31, True, 0)}
    found = {}
    for level in range(model.LEVELS):
        base, fraction, clamp = model.level_coordinates(config, level, (4032, 1000, 500))
        found[level] = (base[0], clamp[0], fraction[0])
    check("clamp levels", found, expected)
    base, fraction, clamp = model.level_coordinates(config, 3, (4032, 1000, 500))
    sample = model.Sample(0, 3, base, fraction, clamp, 10, True)
    page_columns = sorted({model.page_fields(page)[2] for page in sample.pages()})
    check("clamp pages", page_columns, [7])
    check("clamp mask", sample.clamp_mask(), 0b10101010)


def test_saturation():
    check("saturate high", model.saturate16(24 * 127 * 255), 32767)
    check("saturate low", model.saturate16(-24 * 128 * 255), -32768)
    check("saturate inside", (model.saturate16(-32768), model.saturate16(32767), model.saturate16(-1234)),
          (-32768, 32767, -1234))


def test_feature():
    # f = 1, camera 2, level 3, voxel (4, 5, 6), channel 7 gives h = 0x6d18f334
    check("feature", model.feature(1, 2, 3, 4, 5, 6, 7), 0x34)


def test_beats():
    check("beat 63", (model.beat_voxel(63), model.bank_of(model.beat_voxel(63))), ((3, 3, 3), 7))
    check("beat 9", (model.beat_voxel(9), model.bank_of(model.beat_voxel(9))), ((3, 0, 0), 1))
    check("page number", model.page_number(5, 2, 1, 2, 3), 5 << 29 | 2 << 27 | 3 << 18 | 2 << 9 | 1)


def test_victims():
    # Last uses 5, 3, 9, 1, 7, 8, 6, 2 at sample 10: slot 0 needs c >= 6, slot 1
    # c >= 4 and slot 3 c >= 2, and each is the lowest slot under its c
    state = (tuple(range(10, 18)), (5, 3, 9, 1, 7, 8, 6, 2), 0)
    outcomes = model.pager_step(state, model.Lookup(0, 10, 99), 0)
    victims = [tags.index(99) for _, (tags, _, _) in outcomes]
    check("victims", victims, [0, 1, 3])
    outcomes = model.pager_step(state, model.Lookup(0, 10, 99), 7)
    check("victims past floor 7", [tags.index(99) for _, (tags, _, _) in outcomes], [0])
    outcomes = model.pager_step(state, model.Lookup(0, 10, 13), 0)
    check("hit", [(requested, after[1][3]) for requested, after in outcomes], [(False, 10)])


def test_registers():
    config = model.Configuration()
    check("coefficient write", config.write(model.coefficient_address(5, 2, 3), 0xABCDE801), "OKAY")
    check("coefficient read", config.read(model.coefficient_address(5, 2, 3)), 0x801)
    check("coefficient value", config.matrix(5)[2][3], -2047)
    check("unmapped", config.write(0x130, 1), "ERROR")
    config.write(model.CTRL, 1)
    check("protected while enabled", config.write(model.VOLUME, 5), "ERROR")
    check("invalidate while enabled", config.write(model.CTRL, 2), "ERROR")


# Committed cases


def plans_of(name):
    config, queries, frame = model.load_case(ROOT / "tests" / "cases" / name)
    return config, [model.plan_query(config, query) for query in queries], frame


def test_case_contents():
    cases = ROOT / "tests" / "cases"
    for folder in sorted(path for path in cases.iterdir() if path.is_dir()):
        config, plans, frame = plans_of(folder.name)
        expected = model.read_hex(folder / "expected.hex")
        computed = [model.result_word(plan.query.index, model.query_result(plan, model.constant_frame(frame)))
                    for plan in plans]
        if folder.name == "frame_stale":
            check("frame_stale differs from frame 1", computed != expected, True)
            check("frame_stale holds frame 0 results", expected, model.read_hex(cases / "frame_0" / "expected.hex"))
        else:
            check(f"{folder.name} expected", computed, expected)
        samples = model.read_hex(folder / "samples.hex")
        check(f"{folder.name} samples", samples, [len(plan.samples) for plan in plans])
        heights = [plan.query.z for plan in plans]
        check(f"{folder.name} z-sorted", heights, sorted(heights))

    _, plans, _ = plans_of("workload")
    pages = {page for plan in plans for sample in plan.samples for page in sample.pages()}
    check("workload pages fit the slots", len(pages) <= model.SLOTS, True)
    check("workload samples after query 0", sum(len(plan.samples) for plan in plans[1:]) >= 200, True)
    check("workload every query seen", min(plan.view_count for plan in plans) >= 1, True)

    _, plans, _ = plans_of("random")
    check("random view counts", sorted({plan.view_count for plan in plans}), list(range(7)))

    _, plans, _ = plans_of("unseen")
    seen = "".join("S" if plan.view_count else "U" for plan in plans)
    check("unseen first, last and runs", (seen[0], seen[-1], "UUUU" in seen, "S" in seen), ("U", "U", True, True))

    _, plans, _ = plans_of("wrap")
    lookups = model.lookups_of(plans)
    early = lookups[0].page
    uses = [lookup.sample for lookup in lookups if lookup.page == early]
    widest = max(lookups, key=lambda lookup: sum(other.sample == lookup.sample for other in lookups))
    pages = [lookup.page for lookup in lookups if lookup.sample == widest.sample]
    check("wrap early page left alone", uses, [0])
    check("wrap eight-page sample", (widest.sample, widest.sample % 256, len(pages)), (456, 200, 8))

    _, plans, _ = plans_of("evict")
    pages = {lookup.page for lookup in model.lookups_of(plans)}
    check("evict queue wraps and pages evict", (len(plans) > 256, len(pages) > model.SLOTS), (True, True))

    config, plans, _ = plans_of("edge")
    clamped = set()
    for plan in plans:
        for sample in plan.samples:
            for axis in range(3):
                if sample.clamp[axis]:
                    clamped.add((axis, sample.level))
    check("edge clamps every axis at every level", clamped, {(axis, level) for axis in range(3) for level in range(4)})


def projection_checks(config, query):
    """Camera 0's failed checks of one query, with a and b wrapped to 17 bits as a unit that skipped them would."""
    view = model.project(config.matrix(0), query.x, query.y, query.z)
    failed = set()
    if view.a_w <= 0:
        return {"behind"}, view, None
    limit = [16 * voxels for voxels in config.level_size(0)]
    precision = 12 + view.k - view.shift
    u0 = (view.a % (1 << 17) * view.r) >> precision
    v0 = (view.b % (1 << 17) * view.r) >> precision
    failed |= {name for name, bad in (("a below", view.a < 0), ("a above", view.a >= 1 << 17),
                                       ("b below", view.b < 0), ("b above", view.b >= 1 << 17)) if bad}
    if not failed:
        failed |= {name for name, bad in (("u0 above", u0 >= 1 << 15), ("v0 above", v0 >= 1 << 15)) if bad}
    if view.d0 >= limit[2]:
        failed.add("d0 volume")
    wrapped_inside = u0 % (1 << 15) < limit[0] and v0 % (1 << 15) < limit[1] and view.d0 % (1 << 15) < limit[2]
    return failed, view, wrapped_inside


def test_projection_cases():
    """Every range check fails alone with the rest inside the volume, and W takes every leading-one position."""
    alone = set()
    visible_positions = set()
    powers = set()
    for name in ("projection_0", "projection_1", "projection_2"):
        config, plans, _ = plans_of(name)
        matrices = [config.matrix(camera) for camera in range(model.CAMERAS)]
        check(f"{name} one matrix for every camera", all(matrix == matrices[0] for matrix in matrices), True)
        for plan in plans:
            failed, view, wrapped_inside = projection_checks(config, plan.query)
            if len(failed) == 1 and wrapped_inside and "behind" not in failed:
                alone |= failed
            if plan.views[0].visible:
                visible_positions.add(plan.views[0].k)
            if view.a_w > 0 and view.a_w & (view.a_w - 1) == 0:
                powers.add(view.k)
    check("projection checks failed alone", sorted(alone),
          sorted(["a below", "a above", "b below", "b above", "u0 above", "v0 above", "d0 volume"]))
    check("projection leading ones of visible views", sorted(visible_positions), list(range(22)))
    check("projection W = 2^k", sorted(powers), list(range(28)))


def simulate_paging(plans, stream, pace):
    """One legal run of the paging rules, written out slot by slot; returns hit or miss per lookup.

    The sampler completes samples in order and may fall behind the pager by
    any amount the buffer allows. pace is the chance that it catches up on
    a given lookup, so low values keep the pager far ahead.
    """
    floors = model.completion_floors(plans)
    tag = [None] * model.SLOTS
    resident = [False] * model.SLOTS
    last_use = [None] * model.SLOTS
    in_use = [False] * model.SLOTS
    completed = 0
    pages_of = []
    for plan in plans:
        pages_of += [sample.pages() for sample in plan.samples]

    def complete_one():
        nonlocal completed
        for page in pages_of[completed]:
            resident[tag.index(page)] = True
        for slot in range(model.SLOTS):
            if last_use[slot] == completed:
                in_use[slot] = False
        completed += 1

    outcome = []
    for lookup in model.lookups_of(plans):
        while completed < floors[lookup.query]:
            complete_one()
        if stream.random() < pace:
            target = completed + int(stream.random() * (lookup.sample - completed + 1))
            while completed < target:
                complete_one()
        if lookup.page in tag:
            slot = tag.index(lookup.page)
            outcome.append(model.HIT)
        else:
            while True:
                free = [slot for slot in range(model.SLOTS) if tag[slot] is None]
                idle = [slot for slot in range(model.SLOTS) if tag[slot] is not None and resident[slot]
                        and not in_use[slot]]
                if free or idle:
                    break
                complete_one()
            slot = (free or idle)[0]
            tag[slot], resident[slot] = lookup.page, False
            outcome.append(model.MISS)
        last_use[slot] = lookup.sample
        in_use[slot] = True
    return outcome


def test_paging_labels():
    """Every lookup label holds in many random legal runs of each case."""
    import random
    stream = random.Random(1)
    cases = ROOT / "tests" / "cases"
    for folder in sorted(path for path in cases.iterdir() if path.is_dir()):
        if folder.name == "frame_stale":
            continue
        _, plans, _ = plans_of(folder.name)
        labels = [entry >> 32 for entry in model.read_hex(folder / "lookups.hex")]
        wrong = 0
        for run in range(60):
            outcome = simulate_paging(plans, stream, (0.02, 0.3, 1.0)[run % 3])
            wrong += sum(label != model.EITHER and label != found for label, found in zip(labels, outcome))
        check(f"{folder.name} lookup labels", (len(outcome), wrong), (len(labels), 0))


def test_generator():
    """The generator rebuilds the committed cases byte for byte."""
    out = ROOT / "build" / "model-py" / "cases-check"
    shutil.rmtree(out, ignore_errors=True)
    run = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(out)],
                         capture_output=True, text=True)
    check("generator runs", run.returncode, 0)
    committed = ROOT / "tests" / "cases"
    differing = []
    for folder in sorted(path for path in committed.iterdir() if path.is_dir()):
        names = sorted(path.name for path in folder.iterdir())
        match, mismatch, errors = filecmp.cmpfiles(folder, out / folder.name, names, shallow=False)
        differing += [f"{folder.name}/{name}" for name in mismatch + errors]
    check("committed cases are current", differing, [])


parser = argparse.ArgumentParser(description="reference model self-test")
parser.add_argument("--bad", metavar="CHECK", help="give this check a wrong expected value, to see it fail")
parser.add_argument("--quick", action="store_true", help="skip regenerating the cases")
arguments = parser.parse_args()

tests = [test_depth_example, test_reciprocal_table, test_reciprocal, test_projection, test_lerp, test_clamp,
         test_saturation, test_feature, test_beats, test_victims, test_registers, test_case_contents,
         test_projection_cases, test_paging_labels]
if not arguments.quick:
    tests.append(test_generator)
for test in tests:
    try:
        test()
    except Exception as error:
        results.append(False)
        print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")

if arguments.bad and arguments.bad not in names:
    results.append(False)
    print(f"FAIL --bad {arguments.bad}: no check has that name")
failed = results.count(False)
print(f"MODEL TEST {'PASS' if failed == 0 else 'FAIL'} ({len(results) - failed} of {len(results)} checks passed)")
sys.exit(1 if failed else 0)
