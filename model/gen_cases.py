#!/usr/bin/env python3
"""Writes the testbench case files in tests/cases from the reference model."""

import argparse
import filecmp
import sys
import tempfile
from collections import namedtuple
from pathlib import Path

import numpy as np

import bgs_model
from bgs_model import GRID_X, GRID_Y, Frame

FrameSpec = namedtuple("FrameSpec", "cell_w cell_h lam iterations content seed")
Case = namedtuple("Case", "name purpose frames")

CASES = (
    Case("workload", "sustained run for the throughput figures and power activity, "
         "with frame 2 repeating frame 1 without iterations",
         (FrameSpec(2, 2, 1024, 8, "natural", 101),
          FrameSpec(2, 2, 1024, 0, "natural", 101))),
    Case("defaults", "a frame at the reset values of GEOMETRY, LAMBDA and ITERATIONS",
         (FrameSpec(8, 8, 1024, 8, "natural", 102),)),
    Case("rows", "vertical chroma ramp, odd and even cell heights, row pair change at vertex lines",
         (FrameSpec(2, 3, 1024, 1, "vertical_ramp", 103),
          FrameSpec(3, 5, 1024, 1, "vertical_ramp", 104))),
    Case("edges", "edge columns between tiles, with a solution that steps by plane "
         "and then at the tile boundaries",
         (FrameSpec(2, 2, 128, 1, "plane_steps", 105),
          FrameSpec(2, 2, 128, 1, "tile_steps", 106))),
    Case("credits", "slice output back-pressure",
         (FrameSpec(2, 2, 1024, 2, "natural", 107),)),
    Case("refill", "slice input pauses around row changes, every grid row distinct",
         (FrameSpec(2, 2, 1024, 1, "distinct_rows", 108),
          FrameSpec(3, 5, 1024, 1, "distinct_rows", 109))),
    Case("saturate", "confidence-1 pixels at U = V = 1023 reach the quotient limit",
         (FrameSpec(5, 4, 1024, 0, "saturated", 110),
          FrameSpec(8, 8, 1024, 0, "saturated", 111))),
    Case("geometry", "cell shapes, the largest iteration count, repeated and alternating vertices",
         (FrameSpec(2, 2, 65535, 15, "runs_and_alternation", 113),
          FrameSpec(64, 2, 1024, 2, "runs_and_alternation", 114),
          FrameSpec(3, 7, 1024, 0, "runs_and_alternation", 115),
          FrameSpec(7, 3, 0, 1, "runs_and_alternation", 116))),
    Case("resets", "a frame run again after resets around it",
         (FrameSpec(2, 2, 1024, 1, "natural", 117),)),
    Case("bus", "a frame for the bus and start error tests",
         (FrameSpec(2, 2, 1024, 0, "natural", 118),)),
    Case("dither", "confidence-1 pixels at U = 639 and 640, where a constant half would be off",
         (FrameSpec(16, 16, 1024, 0, "dither_halves", 119),)),
)

# Too large to commit; written to build/cases by --long for a run outside the main bench.
LONG_CASES = (
    Case("saturate_large", "as saturate at 64 x 64 cells",
         (FrameSpec(64, 64, 1024, 0, "saturated", 112),)),
)

FILES = ("cfg.hex", "splat.hex", "slice.hex", "expect_base.hex", "expect_round.hex", "expect_full.hex")


# Content

def frame_positions(cell_w, cell_h):
    px, py = bgs_model.pixel_positions(cell_w, cell_h)
    width = GRID_X * cell_w
    height = GRID_Y * cell_h

    # position in 1/1024 of the frame, so that content scales with the geometry
    return px, py, px * 1024 // width, py * 1024 // height


def clip(plane, top):
    return np.clip(plane, 0, top).astype(np.int64)


def natural(cell_w, cell_h, random):
    px, py, fx, fy = frame_positions(cell_w, cell_h)
    luma = 200 + fx * 260 // 1024 + fy * 160 // 1024
    u = 430 + fx * 110 // 1024 - fy * 70 // 1024
    v = 570 - fx * 90 // 1024 + fy * 120 // 1024

    # objects with their own luma and chroma, so chroma edges follow luma edges
    levels = [20, 1010] + list(random.randint(60, 980, size=4))
    for level in levels:
        centre_x, centre_y = random.randint(100, 924, size=2)
        radius_x, radius_y = random.randint(90, 320, size=2)
        if random.randint(2):
            inside = ((fx - centre_x) ** 2 * radius_y ** 2 + (fy - centre_y) ** 2 * radius_x ** 2
                      <= radius_x ** 2 * radius_y ** 2)
        else:
            inside = (abs(fx - centre_x) <= radius_x) & (abs(fy - centre_y) <= radius_y)
        slope_x, slope_y = random.randint(-60, 61, size=2)
        object_u, object_v = random.randint(120, 900, size=2)
        luma = np.where(inside, level + slope_x * (fx - centre_x) // 1024, luma)
        u = np.where(inside, object_u + slope_y * (fy - centre_y) // 1024, u)
        v = np.where(inside, object_v - slope_x * (fx - centre_x) // 1024, v)

    luma = clip(luma + random.randint(-6, 7, size=luma.shape), 1023)
    u = clip(u + random.randint(-4, 5, size=u.shape), 1023)
    v = clip(v + random.randint(-4, 5, size=v.shape), 1023)

    # low confidence near luma edges, where the warp is least reliable
    step = np.zeros_like(luma)
    step[:, 1:] = abs(luma[:, 1:] - luma[:, :-1])
    step[1:, :] = np.maximum(step[1:, :], abs(luma[1:, :] - luma[:-1, :]))
    edge = step > 40
    edge[:, :-1] |= edge[:, 1:]
    edge[:-1, :] |= edge[1:, :]
    conf = np.where(edge, random.randint(4, 60, size=luma.shape),
                    random.randint(140, 256, size=luma.shape))

    # occluded patches and scattered drop-outs
    for _ in range(3):
        centre_x, centre_y = random.randint(0, 1024, size=2)
        size_x, size_y = random.randint(20, 90, size=2)
        hole = (abs(fx - centre_x) <= size_x) & (abs(fy - centre_y) <= size_y)
        conf = np.where(hole, random.randint(0, 3, size=conf.shape), conf)
    conf = np.where(random.randint(0, 40, size=conf.shape) == 0, 0, conf)
    return luma, u, v, clip(conf, 255), luma


def vertical_ramp(cell_w, cell_h, random):
    px, py, fx, fy = frame_positions(cell_w, cell_h)
    height = GRID_Y * cell_h
    u = 60 + py * 900 // (height - 1)
    v = 960 - py * 880 // (height - 1)
    luma = 300 + fx * 480 // 1024 + random.randint(-20, 21, size=px.shape)
    conf = random.randint(128, 256, size=px.shape)
    return clip(luma, 1023), clip(u, 1023), clip(v, 1023), clip(conf, 255), clip(luma, 1023)


def stepped_luma(cell_w, cell_h, random):
    px, py, fx, fy = frame_positions(cell_w, cell_h)
    cell_x, cell_y = px // cell_w, py // cell_h
    position = (py % cell_h) * cell_w + px % cell_w

    # each cell fills every other luma bin, so most vertices hold weight
    bins = ((cell_x + cell_y) % 2 + 2 * position) % 8
    splat_luma = 128 * bins + random.randint(16, 112, size=px.shape)
    slice_luma = (px * 37 + py * 101) % 1024
    return cell_x, cell_y, clip(splat_luma, 1023), clip(slice_luma, 1023)


def plane_steps(cell_w, cell_h, random):
    cell_x, cell_y, luma, slice_luma = stepped_luma(cell_w, cell_h, random)
    u = 16 * cell_y
    v = np.full_like(u, 512)
    conf = np.full_like(u, 255)
    return luma, u, v, conf, slice_luma


def tile_steps(cell_w, cell_h, random):
    cell_x, cell_y, luma, slice_luma = stepped_luma(cell_w, cell_h, random)
    tile = cell_x // (GRID_X // 4)
    u = np.array([200, 760, 330, 900])[tile]
    v = np.array([850, 240, 700, 150])[tile]
    conf = np.full_like(u, 255)
    return luma, u, v, conf, slice_luma


def distinct_rows(cell_w, cell_h, random):
    px, py, fx, fy = frame_positions(cell_w, cell_h)
    cell_x, cell_y = px // cell_w, py // cell_h
    u = 40 + 41 * cell_y + 2 * (cell_x % 8)
    v = 990 - 37 * cell_y - 3 * (cell_x % 5)
    bins = (cell_x + 3 * cell_y + (px % cell_w)) % 8
    luma = 128 * bins + 24 + (py % cell_h) * 80 // cell_h + random.randint(0, 8, size=px.shape)
    conf = random.randint(180, 256, size=px.shape)
    return clip(luma, 1023), clip(u, 1023), clip(v, 1023), clip(conf, 255), clip(luma, 1023)


def saturated(cell_w, cell_h, random):
    px, py, fx, fy = frame_positions(cell_w, cell_h)
    s = bgs_model.product_shift(cell_w, cell_h)
    d = bgs_model.dither(px % cell_w, py % cell_h, cell_w, s)

    # A whole cell of these pixels gives a quotient of exactly 1023. In odd cell
    # columns we move the pixels of dither 0 to bin 4, so the bin-5 vertex keeps
    # only products that round up and its quotient reaches 1024.
    split = ((px // cell_w) % 2 == 1) & (d == 0)
    luma = np.where(split, 576, 704)
    full = np.full_like(px, 1023)
    return luma, full, full, np.ones_like(px), np.full_like(px, 704)


def runs_and_alternation(cell_w, cell_h, random):
    px, py, fx, fy = frame_positions(cell_w, cell_h)
    height, width = px.shape

    # runs of identical pixels in the top third
    luma = np.zeros_like(px)
    u = np.zeros_like(px)
    v = np.zeros_like(px)
    conf = np.zeros_like(px)
    for line in range(height // 3):
        start = 0
        while start < width:
            length = random.randint(8, 4 * cell_w + 40)
            end = min(width, start + length)
            luma[line, start:end] = random.randint(0, 1024)
            u[line, start:end] = random.randint(0, 1024)
            v[line, start:end] = random.randint(0, 1024)
            conf[line, start:end] = random.randint(0, 256)
            start = end

    # two and three luma bins taking turns below, each bin with its own chroma
    period = np.where(py < 2 * height // 3, 2, 3)
    turn = px % period
    lower = py >= height // 3
    base_bin = (fx * 5 // 1024 + fy * 3 // 1024) % 6
    luma = np.where(lower, 128 * ((base_bin + 2 * turn) % 8) + 40 + 16 * turn, luma)
    u = np.where(lower, 150 + 300 * turn + fx * 200 // 1024, u)
    v = np.where(lower, 880 - 250 * turn - fy * 150 // 1024, v)
    conf = np.where(lower, 60 + 90 * turn + random.randint(0, 16, size=px.shape), conf)
    return clip(luma, 1023), clip(u, 1023), clip(v, 1023), clip(conf, 255), clip(luma, 1023)


def dither_halves(cell_w, cell_h, random):
    px, py, fx, fy = frame_positions(cell_w, cell_h)
    left = fx < 512
    u = np.where(left, 639, 640)
    v = np.where(left, 640, 639)
    luma = np.full_like(px, 448)
    return luma, u, v, np.ones_like(px), luma


CONTENT = {
    "natural": natural,
    "vertical_ramp": vertical_ramp,
    "plane_steps": plane_steps,
    "tile_steps": tile_steps,
    "distinct_rows": distinct_rows,
    "saturated": saturated,
    "runs_and_alternation": runs_and_alternation,
    "dither_halves": dither_halves,
}


def build_frame(spec):
    random = np.random.RandomState(spec.seed)
    planes = CONTENT[spec.content](spec.cell_w, spec.cell_h, random)
    planes = [np.asarray(plane, dtype=np.int64) for plane in planes]
    return Frame(spec.cell_w, spec.cell_h, spec.lam, spec.iterations, *planes)


# Words

def config_word(frame):
    return frame.cell_w | frame.cell_h << 8 | frame.lam << 16 | frame.iterations << 32


def splat_words(frame):
    return (frame.luma | frame.u << 10 | frame.v << 20 | frame.conf << 30).ravel()


def hex_lines(words):
    return "".join(f"{word:016x}\n" for word in words.tolist())


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    counts = dict.fromkeys(FILES, 0)
    files = {name: open(folder / name, "w") for name in FILES}
    try:
        for spec in case.frames:
            frame = build_frame(spec)
            words = {
                "cfg.hex": np.array([config_word(frame)], dtype=np.int64),
                "splat.hex": splat_words(frame),
                "slice.hex": frame.slice_luma.ravel(),
            }
            for revision in bgs_model.REVISIONS:
                words[f"expect_{revision}.hex"] = bgs_model.run_frame(frame, revision).ravel()
            for name, values in words.items():
                files[name].write(hex_lines(values))
                counts[name] += len(values)
    finally:
        for handle in files.values():
            handle.close()
    return counts


def write_manifest(path, counts):
    lines = [
        "Generated by model/gen_cases.py from fixed seeds. Edit the generator rather than these files.",
        "",
        "case            frame  cells     pixels       lambda  iterations  content",
    ]
    for case in CASES:
        for number, spec in enumerate(case.frames, 1):
            cells = f"{spec.cell_w} x {spec.cell_h}"
            pixels = f"{GRID_X * spec.cell_w} x {GRID_Y * spec.cell_h}"
            lines.append(f"{case.name:<15} {number:<6} {cells:<9} {pixels:<12} "
                         f"{spec.lam:<7} {spec.iterations:<11} {spec.content}")
    lines += ["", "case            " + "  ".join(f"{name:>16}" for name in FILES)]
    for case in CASES:
        lines.append(f"{case.name:<15} " + "  ".join(f"{counts[case.name][name]:>16}"
                                                     for name in FILES))
    lines += ["", "Purpose"]
    for case in CASES:
        lines.append(f"{case.name:<15} {case.purpose}")
    path.write_text("\n".join(lines) + "\n")


def generate(root, cases=CASES):
    counts = {}
    for case in cases:
        counts[case.name] = write_case(case, root / case.name)
    write_manifest(root / "MANIFEST.txt", counts)
    return counts


def relative_files(root):
    return sorted(str(path.relative_to(root)) for path in root.rglob("*") if path.is_file())


def check(root):
    with tempfile.TemporaryDirectory(prefix="urchin-bgs-cases-") as scratch:
        fresh = Path(scratch)
        generate(fresh)
        expected = relative_files(fresh)
        present = relative_files(root)
        problems = [f"missing: {name}" for name in expected if name not in present]
        problems += [f"not generated: {name}" for name in present if name not in expected]
        problems += [f"differs: {name}" for name in expected
                     if name in present and not filecmp.cmp(fresh / name, root / name, shallow=False)]
    for problem in problems:
        print(problem)
    print(f"{len(expected)} files generated, {len(problems)} problems")
    return 1 if problems else 0


def main(argv):
    default_root = Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser = argparse.ArgumentParser(description="write the Urchin-BGS testbench cases")
    parser.add_argument("--out", type=Path, default=default_root, help="case folder")
    parser.add_argument("--check", action="store_true",
                        help="fail if the case folder differs from a fresh generation")
    parser.add_argument("--long", action="store_true",
                        help="write the long cases instead, by default to build/cases")
    args = parser.parse_args(argv)
    if args.check:
        return check(args.out)
    if args.long:
        out = args.out if args.out != default_root else default_root.parent.parent / "build" / "cases"
        for name, files in generate(out, LONG_CASES).items():
            print(f"{name:<15} {files['splat.hex']:>8} pixels")
        return 0
    for name, files in generate(args.out).items():
        print(f"{name:<15} {files['splat.hex']:>8} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
