#!/usr/bin/env python3
"""Bit-exact reference model of Urchin-BGS, one function per pass."""

import argparse
import sys
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

GRID_X = 32
GRID_Y = 24
GRID_Z = 8
REVISIONS = ("base", "round", "full")

SUM_BITS = 22
WEIGHT_BITS = 20
SOLUTION_MAX = (1 << 14) - 1

# R[n] for n = 3 to 6 in-grid neighbours
RECIPROCAL = np.array([0, 0, 0, 21845, 16384, 13107, 10923], dtype=np.int64)


@dataclass
class Frame:
    cell_w: int
    cell_h: int
    lam: int
    iterations: int
    luma: np.ndarray
    u: np.ndarray
    v: np.ndarray
    conf: np.ndarray
    slice_luma: np.ndarray

    def check(self):
        if not (2 <= self.cell_w <= 64 and 2 <= self.cell_h <= 64):
            raise ValueError(f"cell {self.cell_w} x {self.cell_h} outside 2 to 64")
        if not (0 <= self.lam < 1 << 16 and 0 <= self.iterations <= 15):
            raise ValueError("lambda or iteration count out of range")
        shape = (GRID_Y * self.cell_h, GRID_X * self.cell_w)
        planes = (
            (self.luma, 1023),
            (self.u, 1023),
            (self.v, 1023),
            (self.conf, 255),
            (self.slice_luma, 1023),
        )
        for plane, top in planes:
            if plane.shape != shape:
                raise ValueError(f"pixel plane {plane.shape}, frame is {shape}")
            if plane.dtype.kind not in "iu" or plane.min() < 0 or plane.max() > top:
                raise ValueError("pixel value out of range")


# Frame geometry

def pixel_positions(cell_w, cell_h):
    py, px = np.indices((GRID_Y * cell_h, GRID_X * cell_w), dtype=np.int64)
    return px, py


# Splat

def product_shift(cell_w, cell_h):
    area = cell_w * cell_h
    return max(0, (area - 1).bit_length() - 4)


def bit_reverse(value, width):
    result = value * 0
    for bit in range(width):
        result = (result << 1) | ((value >> bit) & 1)
    return result


def dither(cx, cy, cell_w, s):
    k = (cy * cell_w + cx) & ((1 << s) - 1)
    return bit_reverse(k, s)


def splat(frame):
    s = product_shift(frame.cell_w, frame.cell_h)
    px, py = pixel_positions(frame.cell_w, frame.cell_h)
    d = dither(px % frame.cell_w, py % frame.cell_h, frame.cell_w, s)

    w = frame.conf.astype(np.int64)
    qU = (w * frame.u + d) >> s
    qV = (w * frame.v + d) >> s

    vertex = (py // frame.cell_h, px // frame.cell_w, frame.luma.astype(np.int64) >> 7)
    SU = np.zeros((GRID_Y, GRID_X, GRID_Z), dtype=np.int64)
    SV = np.zeros_like(SU)
    W = np.zeros_like(SU)
    np.add.at(SU, vertex, qU)
    np.add.at(SV, vertex, qV)
    np.add.at(W, vertex, w)

    # the vertex word has no room for a carry
    assert SU.max() < 1 << SUM_BITS and SV.max() < 1 << SUM_BITS
    assert W.max() < 1 << WEIGHT_BITS
    return SU, SV, W


# Normalize

def neighbour_count():
    n = np.full((GRID_Y, GRID_X, GRID_Z), 6, dtype=np.int64)
    n[0, :, :] -= 1
    n[-1, :, :] -= 1
    n[:, 0, :] -= 1
    n[:, -1, :] -= 1
    n[:, :, 0] -= 1
    n[:, :, -1] -= 1
    return n


def target(S, W, s, revision):
    X = S << s
    Q2 = np.minimum(2047, (2 * X) // np.maximum(W, 1))
    if revision == "base":
        t = Q2 >> 1
    elif revision == "round":
        t = np.minimum(960, np.maximum(64, (Q2 + 1) >> 1))
    elif revision == "full":
        t = np.minimum(1023, (Q2 + 1) >> 1)
    else:
        raise ValueError(f"unknown revision {revision}")
    return np.where(W == 0, 512, t)


def confidence_weight(W, lam):
    n = neighbour_count()

    # the guard only matters for W = 0 with lambda 0, which takes alpha 0 anyway
    alpha = (32768 * W) // np.maximum(W + n * lam, 1)
    return np.where(W == 0, 0, alpha)


def normalize(SU, SV, W, s, lam, revision):
    tU = target(SU, W, s, revision)
    tV = target(SV, W, s, revision)
    alpha = confidence_weight(W, lam)
    return tU, tV, alpha


# Jacobi iterations

def neighbour_sum(x):
    S = np.zeros_like(x)
    S[1:, :, :] += x[:-1, :, :]
    S[:-1, :, :] += x[1:, :, :]
    S[:, 1:, :] += x[:, :-1, :]
    S[:, :-1, :] += x[:, 1:, :]
    S[:, :, 1:] += x[:, :, :-1]
    S[:, :, :-1] += x[:, :, 1:]
    return S


def jacobi_channel(x, t, alpha):
    m = (neighbour_sum(x) * RECIPROCAL[neighbour_count()] + (1 << 15)) >> 16
    result = (32768 * m + alpha * ((t << 4) - m) + (1 << 14)) >> 15
    assert result.min() >= 0 and result.max() <= SOLUTION_MAX
    return result


def jacobi(xU, xV, tU, tV, alpha):
    return jacobi_channel(xU, tU, alpha), jacobi_channel(xV, tV, alpha)


# Slice

def slice_fraction(position, cell, last):
    cell_index = position // cell
    q = 2 * (position % cell) + 1 - cell
    corner = np.where(q >= 0, cell_index, cell_index - 1)
    num = np.where(q >= 0, q, q + 2 * cell)
    f = (num * ((1 << 23) // cell)) >> 16

    f = np.where(corner < 0, 0, f)
    corner = np.maximum(corner, 0)
    f = np.where(corner > last, 256, f)
    corner = np.minimum(corner, last)
    return corner, f


def luma_fraction(L):
    k = np.minimum(np.maximum(L - 64, 0) >> 7, GRID_Z - 2)
    fz = np.minimum(256, 2 * np.maximum(0, L - 64 - 128 * k))
    return k, fz


def lerp(a, b, f):
    return (a * (256 - f) + b * f + 128) >> 8


def slice_channel(x, i, j, k, fx, fy, fz):
    x00 = lerp(x[j, i, k], x[j, i + 1, k], fx)
    x10 = lerp(x[j + 1, i, k], x[j + 1, i + 1, k], fx)
    x01 = lerp(x[j, i, k + 1], x[j, i + 1, k + 1], fx)
    x11 = lerp(x[j + 1, i, k + 1], x[j + 1, i + 1, k + 1], fx)

    y0 = lerp(x00, x10, fy)
    y1 = lerp(x01, x11, fy)

    v = lerp(y0, y1, fz)
    return np.minimum(1023, (v + 8) >> 4)


def slice_pass(xU, xV, slice_luma, cell_w, cell_h):
    px, py = pixel_positions(cell_w, cell_h)
    i, fx = slice_fraction(px, cell_w, GRID_X - 2)
    j, fy = slice_fraction(py, cell_h, GRID_Y - 2)
    k, fz = luma_fraction(slice_luma.astype(np.int64))

    U = slice_channel(xU, i, j, k, fx, fy, fz)
    V = slice_channel(xV, i, j, k, fx, fy, fz)
    return (V << 10) | U


# Whole frame

def solve(frame, revision):
    """Return the solved grid (tU, tV, alpha, solution U, solution V).

    Every iteration reads only the previous iteration's solutions, so the
    result does not depend on the streaming order, and the tile must match it
    with LANES = 1 and with LANES = 2.
    """
    frame.check()
    s = product_shift(frame.cell_w, frame.cell_h)
    SU, SV, W = splat(frame)
    tU, tV, alpha = normalize(SU, SV, W, s, frame.lam, revision)

    xU = tU << 4
    xV = tV << 4
    for _ in range(frame.iterations):
        xU, xV = jacobi(xU, xV, tU, tV, alpha)
    return tU, tV, alpha, xU, xV


def run_frame(frame, revision):
    """Return the slice chroma {V, U} of every slice pixel, in raster order."""
    _, _, _, xU, xV = solve(frame, revision)
    return slice_pass(xU, xV, frame.slice_luma, frame.cell_w, frame.cell_h)


# Error of the product shift

def cell_target(conf, chroma, cell_w, cell_h, member, rounding):
    """Base target of one vertex that takes the pixels of one cell where member is set."""
    s = product_shift(cell_w, cell_h)
    cy, cx = np.indices((cell_h, cell_w), dtype=np.int64)
    if rounding == "dither":
        d = dither(cx, cy, cell_w, s)
    else:
        d = (1 << s) >> 1
    q = (conf * chroma + d) >> s
    S = np.array(int(q[member].sum()))
    W = np.array(int(conf[member].sum()))
    return int(target(S, W, s, "base"))


def exact_mean(conf, chroma, member):
    return Fraction(int((conf * chroma)[member].sum()), int(conf[member].sum()))


def hundredths(value):
    text = f"{round(abs(value) * 100):d}"
    text = text.rjust(3, "0")
    return f"{text[:-2]}.{text[-2:]}"


# cells, confidence, chroma, pixels of the cell at the vertex ("all" or a random "half")
ERROR_STUDY = (
    (64, 64, 1, 639, "all"),
    (64, 64, 1, 640, "all"),
    (64, 64, 10, 639, "all"),
    (64, 64, 10, 640, "all"),
    (16, 16, 1, 639, "all"),
    (16, 16, 1, 640, "all"),
    (9, 15, 1, 639, "all"),
    (8, 8, 1, 639, "all"),
    (64, 64, 1, "random", "all"),
    (64, 64, 10, "random", "all"),
    (64, 64, "random", "random", "all"),
    (64, 64, 1, 640, "half"),
    (64, 64, 10, "random", "half"),
    (64, 64, "random", "random", "half"),
)


def study_vertices(random, cell_w, cell_h, confidence, chroma, pixels, trials):
    shape = (cell_h, cell_w)
    fixed = confidence != "random" and chroma != "random" and pixels == "all"
    for _ in range(1 if fixed else trials):
        if confidence == "random":
            conf = random.randint(1, 256, size=shape).astype(np.int64)
        else:
            conf = np.full(shape, confidence, dtype=np.int64)
        if chroma == "random":
            values = random.randint(0, 1024, size=shape).astype(np.int64)
        else:
            values = np.full(shape, chroma, dtype=np.int64)
        if pixels == "half":
            member = random.randint(0, 2, size=shape) == 1
        else:
            member = np.ones(shape, dtype=bool)
        yield conf, values, member


def error_study(trials=200, seed=7):
    random = np.random.RandomState(seed)
    header = ("cells", "s", "w", "U", "pixels", "vertices", "bound",
              "dither max", "dither mean", "half max", "half mean")
    table = [header]
    for cell_w, cell_h, confidence, chroma, pixels in ERROR_STUDY:
        s = product_shift(cell_w, cell_h)
        errors = {"dither": [], "half": []}
        bound = Fraction(0)
        for conf, values, member in study_vertices(random, cell_w, cell_h, confidence,
                                                   chroma, pixels, trials):
            mean = exact_mean(conf, values, member)
            for rounding, found in errors.items():
                found.append(abs(cell_target(conf, values, cell_w, cell_h, member, rounding) - mean))
            bound = max(bound, Fraction((1 << s) * int(member.sum()), int(conf[member].sum())) + 1)
        count = len(errors["dither"])
        table.append((f"{cell_w} x {cell_h}", str(s), str(confidence), str(chroma), pixels,
                      str(count), hundredths(bound),
                      hundredths(max(errors["dither"])), hundredths(sum(errors["dither"]) / count),
                      hundredths(max(errors["half"])), hundredths(sum(errors["half"]) / count)))

    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    lines = ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in table]
    lines.insert(1, "  ".join("-" * width for width in widths))
    print("Target error |tU - Um| in codes, base revision, dither against constant half")
    print("\n".join(lines))
    return table


def main(argv):
    parser = argparse.ArgumentParser(description="Urchin-BGS reference model")
    parser.add_argument("--error-study", action="store_true",
                        help="print the target error of the product shift")
    args = parser.parse_args(argv)
    if not args.error_study:
        parser.print_help()
        return 1
    error_study()
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
