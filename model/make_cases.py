#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

import itm_model as model
from itm_model import Tables, commit_write, ring_address, table_writes

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_FILES = ("case.hex", "ring.hex", "input.hex", "expected.hex")


# pictures

def random_line(rng, width):
    line = np.empty(width, dtype=np.int64)
    position = 0
    while position < width:
        length = min(int(rng.integers(1, 49)), width - position)
        kind = rng.integers(4)
        if kind == 0:
            level = rng.integers(0, 1024)
            values = level + rng.integers(-6, 7, length)
        elif kind == 1:
            start, end = rng.integers(0, 1024, 2)
            values = np.linspace(start, end, length).round().astype(np.int64)
        elif kind == 2:
            values = rng.integers(0, 1024, length)
        else:
            values = np.full(length, rng.choice([0, 1023]))
        line[position:position + length] = values
        position += length
    return np.clip(line, 0, 1023)


def random_picture(rng, lines, width, chroma_spread=None):
    luma = np.empty((lines, width), dtype=np.int64)
    luma[0] = random_line(rng, width)
    for line in range(1, lines):
        if rng.random() < 0.6:
            luma[line] = np.clip(luma[line - 1] + rng.integers(-12, 13, width), 0, 1023)
        else:
            luma[line] = random_line(rng, width)
    if chroma_spread is None:
        chroma = rng.integers(0, 1024, (lines, width, 2))
        extremes = rng.random((lines, width, 2)) < 0.1
        chroma[extremes] = rng.choice([0, 1023], int(extremes.sum()))
    else:
        chroma = np.clip(rng.normal(512, chroma_spread, (lines, width, 2)).round().astype(np.int64), 0, 1023)
    return np.concatenate([luma[..., None], chroma], axis=-1)


def uniform_picture(rng, lines, width):
    return rng.integers(0, 1024, (lines, width, 3))


# tables

def smooth_tables(rng):
    slope = np.sort(rng.integers(16, 128, model.CURVE_ENTRIES))
    base = np.empty(model.CURVE_ENTRIES, dtype=np.int64)
    base[0] = rng.integers(0, 1024)
    for segment in range(1, model.CURVE_ENTRIES):
        base[segment] = min(0xFFFF, base[segment - 1] + 64 * slope[segment - 1])
    gain = np.clip(1024 + np.cumsum(rng.integers(-64, 65, model.GAIN_ENTRIES)), 600, 1600)
    chroma = rng.integers(1024, 2561, model.CHROMA_ENTRIES)
    matrix = rng.integers(-800, 801, (3, 3))
    matrix[np.diag_indices(3)] = (np.array([4096, 8192, 8192]) * rng.uniform(0.9, 1.1, 3)).round()
    offset = np.array([100, 2048, 2048]) + rng.integers(-100, 101, 3)
    return Tables(base, slope, gain, chroma, matrix, offset)


def wild_tables(rng):
    base = rng.integers(0, 0x10000, model.CURVE_ENTRIES)
    steep = rng.random(model.CURVE_ENTRIES) < 0.3
    slope = np.where(steep, rng.integers(0, 0x1000, model.CURVE_ENTRIES), rng.integers(0, 256, model.CURVE_ENTRIES))
    gain = rng.integers(0, 0x1000, model.GAIN_ENTRIES)
    chroma = rng.integers(0, 0x1000, model.CHROMA_ENTRIES)
    matrix = rng.integers(-8192, 8193, (3, 3))
    offset = rng.integers(-4096, 4096, 3)
    return Tables(base, slope, gain, chroma, matrix, offset)


def with_junk(rng, writes):
    # unused data bits must be ignored, so fill them with noise
    result = []
    for frame, address, data in writes:
        register = address & 0xFF
        if register < model.REG_GAIN:
            used = 28
        elif register < model.REG_MATRIX:
            used = 12
        elif register < model.REG_OFFSET:
            used = 16
        else:
            used = 13
        junk = int(rng.integers(0, 1 << (32 - used))) << used
        result.append((frame, address, data | junk))
    return result


# cases

def workload(seed):
    rng = np.random.default_rng(seed)
    frames = [random_picture(rng, 4, 3840, chroma_spread=120) for _ in range(2)]
    writes = []
    for frame in range(2):
        writes += table_writes(smooth_tables(rng), frame) + [commit_write(frame)]
    return frames, writes


def random_small(seed):
    rng = np.random.default_rng(seed)
    frames = [random_picture(rng, 5, 64) for _ in range(3)]

    first = wild_tables(rng)
    writes = with_junk(rng, table_writes(first, 0)) + [commit_write(0)]

    second = wild_tables(rng)
    chosen = sorted(rng.choice(model.TABLE_REGISTERS, 40, replace=False).tolist())
    chosen += rng.choice(chosen, 4).tolist()
    partial = with_junk(rng, table_writes(second, 1, chosen))
    unused = [0x10, 0x1F, 0x8C, 0xEF, 0xF3, 0xFF]
    partial += [(1, ring_address(register), int(rng.integers(0, 1 << 32))) for register in unused]
    partial.append((1, ring_address(model.REG_STATUS), 0xFFFFFFFF))
    order = rng.permutation(len(partial))
    writes += [partial[index] for index in order] + [commit_write(1)]

    third = wild_tables(rng)
    third.matrix[1, 2] = -0x8000
    third.matrix[2, 1] = 0x7FFF
    third.offset[0] = -0x1000
    third.offset[2] = 0xFFF
    writes += table_writes(third, 2) + [commit_write(2)]
    return frames, writes


def edges_gain():
    return [300 + 22 * ((index * 13) % model.GAIN_ENTRIES) for index in range(model.GAIN_ENTRIES)]


def edges(seed):
    rng = np.random.default_rng(seed)
    lines, width = 3, 18

    # bright points on grey
    points = np.zeros((lines, width, 3), dtype=np.int64)
    points[..., 0] = 256
    for line, pixel in [(0, 0), (0, 8), (0, width - 1), (1, 0), (1, width - 1), (2, 0), (2, 9), (2, width - 1)]:
        points[line, pixel, 0] = 1023

    # steps and dark points on bright
    steps = np.zeros((lines, width, 3), dtype=np.int64)
    steps[0, :, 0] = 1023
    steps[1:, :, 0] = 100
    steps[1, :1, 0] = 900
    steps[2, width - 2:, 0] = 900
    steps[1, width // 2:, 0] = 600
    steps[0, 0, 0] = 0
    steps[0, width - 1, 0] = 0

    for frame in (points, steps):
        frame[..., 1:] = rng.integers(0, 1024, (lines, width, 2))
    tables = Tables.pass_through()
    tables.gain[:] = edges_gain()
    registers = list(range(model.REG_GAIN, model.REG_GAIN + model.GAIN_ENTRIES))
    writes = table_writes(tables, 0, registers) + [commit_write(0)]
    return [points, steps], writes


def saturate_tables():
    tables = Tables.pass_through()
    tables.base[14] = 65535 - 63 * 1040
    tables.slope[14] = 1040
    tables.base[15] = 0xFFF0
    tables.slope[15] = 0xFFF
    tables.gain[:] = [4095 - 3 * index for index in range(model.GAIN_ENTRIES)]
    tables.chroma[:] = 0xFFF
    tables.matrix[:] = [[0x7FFF, -0x8000, -0x8000], [-0x8000, 0x7FFF, 0x7FFF], [0x2000, 0, 0x7FFF]]
    tables.offset[:] = [0xFFF, -0x1000, -0x800]
    return tables


def saturate(seed):
    rng = np.random.default_rng(seed)
    lines, width = 2, 32
    luma = [0, 200, 700, 959, 960, 961, 1000, 1023]
    extreme = [0, 1023]
    frame = np.empty((lines, width, 3), dtype=np.int64)
    combinations = [(y, cb, cr) for y in luma for cb in extreme for cr in extreme]
    frame[0] = combinations[:width]
    frame[1, :, 0] = rng.choice(luma[3:], width)
    frame[1, :, 1:] = rng.choice(extreme + [511, 512, 513], (width, 2))
    writes = table_writes(saturate_tables(), 0) + [commit_write(0)]
    return [frame], writes


def passthrough(seed):
    rng = np.random.default_rng(seed)
    frame = uniform_picture(rng, 3, 32)
    frame[1] = 512
    frame[0, :4] = [[0, 0, 0], [1023, 1023, 1023], [512, 512, 512], [1023, 0, 1023]]
    return [frame], []


def partial_update(seed):
    rng = np.random.default_rng(seed)
    frames = [random_picture(rng, 2, 32) for _ in range(2)]
    tables = Tables.pass_through()
    tables.gain[:] = rng.integers(0, 0x1000, model.GAIN_ENTRIES)
    registers = list(range(model.REG_GAIN, model.REG_GAIN + model.GAIN_ENTRIES))
    writes = table_writes(tables, 1, registers) + [commit_write(1)]
    return frames, writes


CASES = {
    "workload": (workload, 1101),
    "random_small": (random_small, 1202),
    "edges": (edges, 1303),
    "saturate": (saturate, 1404),
    "passthrough": (passthrough, 1505),
    "partial_update": (partial_update, 1606),
}


# coverage goals

def stage_totals(frames, writes):
    outputs, active = model.run_frames(frames, writes)
    stages = [model.frame_stages(frame, tables) for frame, tables in zip(frames, active)]

    def joined(name):
        return np.concatenate([stage[name].reshape(-1, *stage[name].shape[2:]) for stage in stages])

    return joined, active


def require(name, condition, what):
    if not condition:
        raise model.CaseError(f"{name}: coverage goal missed: {what}")


def check_goals(name, frames, writes):
    joined, active = stage_totals(frames, writes)
    output = joined("output_raw")
    low = (output < 0).any(axis=0)
    high = (output > model.OUTPUT_MAX).any(axis=0)
    inside = ((output >= 0) & (output <= model.OUTPUT_MAX)).any(axis=0)
    luma = np.concatenate([frame[..., 0].ravel() for frame in frames])
    gain_indices = set(joined("gain_index").tolist())

    if name == "workload":
        require(name, len(gain_indices) == model.GAIN_ENTRIES, "every gain index")
        require(name, len(set((luma >> 6).tolist())) == model.CURVE_ENTRIES, "every expander segment")
        require(name, len(set((luma >> 4).tolist())) == model.CHROMA_ENTRIES, "every chroma index")
        require(name, active[0] != active[1], "two table sets")
    if name == "random_small":
        require(name, low.all() and high.all() and inside.all(), "both clamps and the range in every channel")
        require(name, (joined("expanded_raw") > model.EXPANDED_MAX).any(), "expander saturation")
        require(name, (joined("gained_raw") > model.GAINED_MAX).any(), "gain saturation")
        require(name, len(gain_indices) >= 24, "most gain indices")
        require(name, active[0] != active[1] != active[2], "a table set per frame")
    if name == "edges":
        require(name, len(gain_indices) >= 8, "averages spread over the gain table")
        require(name, (joined("gained_raw") <= model.GAINED_MAX).all(), "no gain saturation")
    if name == "saturate":
        require(name, low.all() and high.all(), "both clamps in every channel")
        require(name, (joined("expanded_raw") > model.EXPANDED_MAX).any(), "expander saturation")
        require(name, (joined("expanded_raw") == model.EXPANDED_MAX).any(), "expander at 65535 unsaturated")
        require(name, (joined("gained_raw") > model.GAINED_MAX).any(), "gain saturation")
        require(name, joined("scaled").min() == -2047 and joined("scaled").max() == 2044, "chroma extremes")
    if name == "passthrough":
        for frame, output in zip(frames, model.run_frames(frames, writes)[0]):
            require(name, np.array_equal(output, 4 * frame), "output equal to four times the input")
    if name == "partial_update":
        outputs, _ = model.run_frames(frames, writes)
        require(name, np.array_equal(outputs[0], 4 * frames[0]), "frame 0 passed through")
        require(name, np.array_equal(outputs[1][..., 1:], 4 * frames[1][..., 1:]), "frame 1 chroma passed through")
        require(name, not np.array_equal(outputs[1][..., 0], 4 * frames[1][..., 0]), "frame 1 luma gained")


def build(name):
    builder, seed = CASES[name]
    frames, writes = builder(seed)
    check_goals(name, frames, writes)
    return model.case_texts(frames, writes, seed)


# commands

def generate(folder, names):
    for name in names:
        texts = build(name)
        (folder / name).mkdir(parents=True, exist_ok=True)
        for file_name, text in texts.items():
            (folder / name / file_name).write_text(text)
        size = sum(len(text) for text in texts.values())
        print(f"{name}: {size} bytes")


def check(folder, names, everything):
    if not folder.is_dir():
        print(f"FAIL {folder} is missing")
        return False
    passed = True
    for name in names:
        if not model.check_case(folder / name):
            passed = False
            continue
        texts = build(name)
        stale = [file_name for file_name in CASE_FILES if (folder / name / file_name).read_text() != texts[file_name]]
        if stale:
            print(f"  FAIL differs from a fresh generation: {', '.join(stale)}")
            passed = False
        else:
            print("  ok, all files match a fresh generation")
    others = []
    if everything:
        others = sorted(path.name for path in folder.iterdir() if path.is_dir() and path.name not in CASES)
    for name in others:
        print(f"{name}: not made by this generator, checked against the model only")
        passed = model.check_case(folder / name) and passed
    print("check passed" if passed else "check FAILED")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Generate or check the itm test cases.")
    parser.add_argument("names", nargs="*", metavar="NAME", help="cases to handle (default all)")
    parser.add_argument("--check", action="store_true", help="compare the case folders with the model and a fresh generation")
    parser.add_argument("--dir", type=Path, default=CASES_FOLDER, help="cases folder (default tests/cases)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}, known: {', '.join(CASES)}")
    if arguments.check:
        return 0 if check(arguments.dir, names, not arguments.names) else 1
    generate(arguments.dir, names)
    return 0


if __name__ == "__main__":
    sys.exit(main())
