#!/usr/bin/env python3
"""Self-test of the reference model against hand-worked numbers."""

import contextlib
import io
import sys
import traceback
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bgs_model as model
from bgs_model import GRID_X, GRID_Y, GRID_Z


def grid(value=0):
    return np.full((GRID_Y, GRID_X, GRID_Z), value, dtype=np.int64)


def uniform_frame(cell_w, cell_h, luma, u, v, conf, iterations=0, lam=1024, slice_luma=None):
    shape = (GRID_Y * cell_h, GRID_X * cell_w)
    planes = [np.broadcast_to(np.asarray(plane, dtype=np.int64), shape).copy()
              for plane in (luma, u, v, conf, luma if slice_luma is None else slice_luma)]
    return model.Frame(cell_w, cell_h, lam, iterations, *planes)


def test_product_shift():
    expected = {
        (2, 2): 0, (4, 4): 0, (4, 5): 1, (5, 4): 1, (3, 7): 1, (8, 8): 2,
        (64, 2): 3, (16, 16): 4, (3, 43): 4, (33, 32): 7, (64, 63): 8, (64, 64): 8,
    }
    for (cell_w, cell_h), s in expected.items():
        assert model.product_shift(cell_w, cell_h) == s, (cell_w, cell_h)


def test_dither_bit_reversal():
    assert model.bit_reverse(1, 3) == 4
    assert model.bit_reverse(3, 3) == 6
    assert model.bit_reverse(6, 3) == 3
    assert model.bit_reverse(1, 8) == 128
    assert model.bit_reverse(3, 8) == 192
    assert model.bit_reverse(5, 0) == 0

    # k = cy * cw + cx, taken mod 2^s
    assert model.dither(1, 0, 64, 8) == 128
    assert model.dither(0, 1, 64, 8) == 2
    assert model.dither(3, 0, 8, 2) == 3
    assert model.dither(4, 0, 8, 2) == 0
    assert model.dither(1, 1, 2, 0) == 0

    # any 2^s consecutive pixels take every dither value once
    for s in range(9):
        values = model.bit_reverse(np.arange(37, 37 + (1 << s)) & ((1 << s) - 1), s)
        assert sorted(values.tolist()) == list(range(1 << s))


def test_sums_cannot_overflow():
    worst_sum = 0
    for cell_w in range(2, 65):
        for cell_h in range(2, 65):
            s = model.product_shift(cell_w, cell_h)
            cy, cx = np.indices((cell_h, cell_w), dtype=np.int64)
            q = (255 * 1023 + model.dither(cx, cy, cell_w, s)) >> s
            worst_sum = max(worst_sum, int(q.sum()))
    assert worst_sum < 1 << 22

    # 64 x 64 cells: 16 full dither periods give exactly 16 * 255 * 1023
    frame = uniform_frame(64, 64, 448, 1023, 1023, 255)
    SU, SV, W = model.splat(frame)
    assert SU.max() == SV.max() == 4_173_840 < 1 << 22
    assert W.max() == 4096 * 255 == 1_044_480 < 1 << 20


def test_quotient_saturation():
    # whole cell of confidence-1 pixels at 1023: 16 products of 3, 4080 of 4
    s = model.product_shift(64, 64)
    SU = np.array(16 * 3 + 4080 * 4)
    W = np.array(4096)
    assert (2 * (SU << s)) // W == 2046
    assert model.target(SU, W, s, "base") == 1023
    assert model.target(SU, W, s, "round") == 960
    assert model.target(SU, W, s, "full") == 1023

    # only the products that round up: the quotient is 1024 and must saturate
    SU = np.array(4080 * 4)
    W = np.array(4080)
    assert (2 * (SU << s)) // W == 2048
    assert model.target(SU, W, s, "base") == 1023
    assert model.target(SU, W, s, "round") == 960
    assert model.target(SU, W, s, "full") == 1023

    # a frame with both kinds of vertex, read back at bin 5
    px, py = model.pixel_positions(64, 64)
    d = model.dither(px % 64, py % 64, 64, s)
    luma = np.where(((px // 64) % 2 == 1) & (d == 0), 576, 704)
    frame = uniform_frame(64, 64, luma, 1023, 1023, 1, slice_luma=704)
    assert np.all(model.run_frame(frame, "base") == (1023 << 10) | 1023)
    assert np.all(model.run_frame(frame, "round") == (960 << 10) | 960)
    assert np.all(model.run_frame(frame, "full") == (1023 << 10) | 1023)


def test_alpha_and_empty_vertex():
    W = grid()
    for lam in (0, 1024, 65535):
        assert np.all(model.confidence_weight(W, lam) == 0)
    for revision in model.REVISIONS:
        assert np.all(model.target(grid(), W, 3, revision) == 512)

    # interior n = 6, corner n = 3
    W[10, 10, 3] = 1020
    W[0, 0, 0] = 100
    alpha = model.confidence_weight(W, 1024)
    assert alpha[10, 10, 3] == 32768 * 1020 // (1020 + 6 * 1024) == 4665
    assert model.confidence_weight(W, 100)[0, 0, 0] == 8192
    assert model.confidence_weight(W, 0)[10, 10, 3] == 32768

    n = model.neighbour_count()
    assert n[0, 0, 0] == 3 and n[0, 5, 0] == 4 and n[0, 5, 5] == 5 and n[10, 10, 3] == 6
    assert n[23, 31, 7] == 3 and n.sum() == 2 * (31 * 24 * 8 + 32 * 23 * 8 + 32 * 24 * 7)


def test_jacobi_step():
    x = grid()
    t = grid()
    alpha = grid()

    # corner (y, x, z) = (0, 0, 0): neighbours 100, 200 and 300 codes, target 100, alpha 0.5
    x[0, 1, 0] = 1600
    x[1, 0, 0] = 3200
    x[0, 0, 1] = 4800
    t[0, 0, 0] = 100
    alpha[0, 0, 0] = 16384

    # interior (10, 10, 3): neighbours sum to 6005, m = 1001, target 50, alpha 0.25
    for y, column, z in ((9, 10, 3), (11, 10, 3), (10, 9, 3), (10, 11, 3), (10, 10, 2)):
        x[y, column, z] = 1000
    x[10, 10, 4] = 1005
    t[10, 10, 3] = 50
    alpha[10, 10, 3] = 8192

    result, same = model.jacobi(x, x, t, t, alpha)
    assert np.array_equal(result, same)
    assert result[0, 0, 0] == 2400
    assert result[10, 10, 3] == 951

    # alpha 0 takes the neighbour mean (5 neighbours), alpha 1.0 keeps the target
    assert result[0, 1, 1] == (4800 + 1600) // 5
    alpha[10, 10, 3] = 32768
    result, _ = model.jacobi(x, x, t, t, alpha)
    assert result[10, 10, 3] == 800


def test_slice_fractions():
    # (cw, px) -> (i, fx) at both ends of a line
    expected = {
        (2, 0): (0, 0), (2, 1): (0, 64), (2, 62): (30, 192), (2, 63): (30, 256),
        (3, 0): (0, 0), (3, 1): (0, 0), (3, 2): (0, 85), (3, 93): (30, 170),
        (3, 94): (30, 256), (3, 95): (30, 256),
        (64, 0): (0, 0), (64, 31): (0, 0), (64, 32): (0, 2), (64, 63): (0, 126),
        (64, 1984): (30, 130), (64, 2016): (30, 256), (64, 2047): (30, 256),
    }
    for (cell_w, px), corner in expected.items():
        i, fx = model.slice_fraction(np.array(px), cell_w, GRID_X - 2)
        assert (int(i), int(fx)) == corner, (cell_w, px, int(i), int(fx))

    # rows clamp at 22
    assert tuple(map(int, model.slice_fraction(np.array(47), 2, GRID_Y - 2))) == (22, 256)
    assert tuple(map(int, model.slice_fraction(np.array(0), 3, GRID_Y - 2))) == (0, 0)

    # inside the grid, fx is floor(256 fx) or one below it
    for cell in range(2, 65):
        position = np.arange(GRID_X * cell)
        i, fx = model.slice_fraction(position, cell, GRID_X - 2)
        for p in range(cell // 2 + 1, (GRID_X - 1) * cell + cell // 2):
            exact = Fraction(2 * int(position[p]) + 1, 2 * cell) - Fraction(1, 2) - int(i[p])
            assert 0 <= exact < 1
            assert int(fx[p]) in (int(256 * exact), int(256 * exact) - 1), (cell, p)

    k, fz = model.luma_fraction(np.array([0, 64, 191, 192, 960, 1023]))
    assert k.tolist() == [0, 0, 0, 1, 6, 6]
    assert fz.tolist() == [0, 0, 254, 0, 256, 256]


def test_lerp_endpoints():
    a = np.arange(0, 16384, 7)
    b = a[::-1]
    assert np.array_equal(model.lerp(a, b, 0), a)
    assert np.array_equal(model.lerp(a, b, 256), b)
    assert model.lerp(0, 16383, 128) == 8192
    assert model.lerp(16383, 16383, 77) == 16383

    # a flat grid reads back its own value everywhere, packed {V, U}
    frame = uniform_frame(3, 5, 448, 300, 700, 200)
    assert np.all(model.run_frame(frame, "base") == (700 << 10) | 300)


def test_revisions_differ_by_half_bit():
    random = np.random.RandomState(3)
    s = 4
    W = random.randint(0, 1 << 12, size=20000)
    SU = (W * random.randint(0, 1024, size=W.size) >> s) + random.randint(-3, 4, size=W.size)
    SU = np.maximum(SU, 0)
    base = model.target(SU, W, s, "base")
    rounded = model.target(SU, W, s, "round")

    Q2 = np.minimum(2047, (2 * (SU << s)) // np.maximum(W, 1))
    clamped = (((Q2 + 1) >> 1) < 64) | (((Q2 + 1) >> 1) > 960)
    free = (W > 0) & ~clamped
    assert np.array_equal(rounded[free] - base[free], Q2[free] & 1)
    assert np.all(base[W == 0] == 512) and np.all(rounded[W == 0] == 512)
    assert np.all((rounded[clamped & (W > 0)] == 64) | (rounded[clamped & (W > 0)] == 960))
    assert (Q2[free] & 1).any() and clamped.any()


def target_at(Q2, revision):
    # W = 2 and s = 0 make the quotient equal S, so Q2 is set directly
    Q2 = np.asarray(Q2, dtype=np.int64)
    return model.target(Q2, np.full_like(Q2, 2), 0, revision)


def test_full_edges():
    expected = {
        0: (0, 64, 0), 1: (0, 64, 1), 127: (63, 64, 64), 128: (64, 64, 64),
        1919: (959, 960, 960), 1920: (960, 960, 960), 1921: (960, 960, 961),
        2045: (1022, 960, 1023), 2046: (1023, 960, 1023), 2047: (1023, 960, 1023),
    }
    for Q2, targets in expected.items():
        found = tuple(int(target_at(Q2, revision)) for revision in ("base", "round", "full"))
        assert found == targets, (Q2, found)

    # at 2047 the rounded value is 1024, which would wrap to 0 in 10 bits
    assert (2047 + 1) >> 1 == 1 << 10
    assert target_at(2047, "full") == 1023

    # a quotient past 2047 saturates before rounding
    assert model.target(np.array(4096), np.array(1), 0, "full") == 1023
    assert model.target(np.array(0), np.array(0), 0, "full") == 512
    assert np.all(model.target(grid(700), grid(), 4, "full") == 512)


def test_full_against_round_and_base():
    Q2 = np.arange(2048)
    base = target_at(Q2, "base")
    rounded = target_at(Q2, "round")
    full = target_at(Q2, "full")
    assert full.min() == 0 and full.max() == 1023

    # full is round without the clamp
    unclamped = (Q2 >= 127) & (Q2 <= 1920)
    assert np.array_equal(full[unclamped], rounded[unclamped])
    assert np.all(full[Q2 < 127] < 64) and np.all(full[Q2 > 1920] > 960)
    assert np.count_nonzero(full != rounded) == 127 + 127

    # full is base plus the half bit, except at 2047 where both saturate
    below = Q2 < 2047
    assert np.array_equal(full[below] - base[below], Q2[below] & 1)
    assert full[2047] == base[2047] == 1023
    assert np.count_nonzero(full != base) == 1023


def test_error_study():
    with contextlib.redirect_stdout(io.StringIO()) as printed:
        table = model.error_study(trials=20)
    assert "half max" in printed.getvalue()
    rows = {(row[0], row[2], row[3], row[4]): row for row in table[1:]}
    assert rows[("64 x 64", "1", "639", "all")][7:] == ("0.00", "0.00", "127.00", "127.00")
    assert rows[("64 x 64", "1", "640", "all")][7:] == ("0.00", "0.00", "128.00", "128.00")


def scalar_frame(frame, revision):
    cell_w, cell_h = frame.cell_w, frame.cell_h
    height, width = frame.luma.shape
    s = max(0, (cell_w * cell_h - 1).bit_length() - 4)
    sums = {}
    for py in range(height):
        for px in range(width):
            k = ((py % cell_h) * cell_w + px % cell_w) % (1 << s)
            d = int(format(k, f"0{s}b")[::-1], 2) if s else 0
            w = int(frame.conf[py, px])
            vertex = (py // cell_h, px // cell_w, int(frame.luma[py, px]) // 128)
            SU, SV, W = sums.get(vertex, (0, 0, 0))
            sums[vertex] = (SU + ((w * int(frame.u[py, px]) + d) >> s),
                            SV + ((w * int(frame.v[py, px]) + d) >> s), W + w)

    def inside(y, x, z):
        return 0 <= y < GRID_Y and 0 <= x < GRID_X and 0 <= z < GRID_Z

    def neighbours(y, x, z):
        steps = ((1, 0, 0), (-1, 0, 0), (0, 1, 0), (0, -1, 0), (0, 0, 1), (0, 0, -1))
        return [(y + a, x + b, z + c) for a, b, c in steps if inside(y + a, x + b, z + c)]

    def quotient(S, W):
        Q2 = min(2047, 2 * (S << s) // W)
        if revision == "base":
            return Q2 >> 1
        if revision == "round":
            return min(960, max(64, (Q2 + 1) >> 1))
        return min(1023, (Q2 + 1) >> 1)

    vertices = [(y, x, z) for y in range(GRID_Y) for x in range(GRID_X) for z in range(GRID_Z)]
    target, alpha = {}, {}
    for vertex in vertices:
        SU, SV, W = sums.get(vertex, (0, 0, 0))
        if W == 0:
            target[vertex], alpha[vertex] = (512, 512), 0
        else:
            target[vertex] = (quotient(SU, W), quotient(SV, W))
            alpha[vertex] = 32768 * W // (W + len(neighbours(*vertex)) * frame.lam)
    solution = {vertex: (target[vertex][0] << 4, target[vertex][1] << 4) for vertex in vertices}
    reciprocal = {3: 21845, 4: 16384, 5: 13107, 6: 10923}
    for _ in range(frame.iterations):
        previous = solution
        solution = {}
        for vertex in vertices:
            near = neighbours(*vertex)
            pair = []
            for channel in (0, 1):
                m = (sum(previous[other][channel] for other in near) * reciprocal[len(near)]
                     + (1 << 15)) >> 16
                t = target[vertex][channel] << 4
                pair.append((32768 * m + alpha[vertex] * (t - m) + (1 << 14)) >> 15)
            solution[vertex] = tuple(pair)

    def corner(position, cell, last):
        g = Fraction(2 * position + 1 - cell, 2 * cell)
        if g < 0:
            return 0, 0
        if g >= last + 1:
            return last, 256
        i = min(int(g), last)
        return i, ((2 * position + 1 - cell - 2 * cell * i) * ((1 << 23) // cell)) >> 16

    def lerp(a, b, f):
        return (a * (256 - f) + b * f + 128) >> 8

    chroma = np.zeros((height, width), dtype=np.int64)
    for py in range(height):
        j, fy = corner(py, cell_h, GRID_Y - 2)
        for px in range(width):
            i, fx = corner(px, cell_w, GRID_X - 2)
            L = int(frame.slice_luma[py, px])
            k = min(max(L - 64, 0) // 128, GRID_Z - 2)
            fz = min(256, 2 * max(0, L - 64 - 128 * k))
            out = []
            for channel in (0, 1):
                def at(dy, dx, dz):
                    return solution[(j + dy, i + dx, k + dz)][channel]
                planes = [lerp(lerp(at(0, 0, dz), at(0, 1, dz), fx),
                               lerp(at(1, 0, dz), at(1, 1, dz), fx), fy) for dz in (0, 1)]
                out.append(min(1023, (lerp(planes[0], planes[1], fz) + 8) >> 4))
            chroma[py, px] = out[1] << 10 | out[0]
    return chroma


def test_scalar_reference():
    # the array model against a per-pixel, per-vertex reading of the same rules
    random = np.random.RandomState(5)
    for cell_w, cell_h, lam, iterations in ((2, 2, 1024, 2), (3, 2, 40, 1), (5, 4, 0, 1)):
        shape = (GRID_Y * cell_h, GRID_X * cell_w)
        luma = (np.indices(shape)[1] * 1024 // shape[1] + random.randint(-90, 90, size=shape)) % 1024
        frame = model.Frame(cell_w, cell_h, lam, iterations, luma,
                            random.randint(0, 1024, size=shape), random.randint(0, 1024, size=shape),
                            random.randint(0, 256, size=shape), random.randint(0, 1024, size=shape))
        for revision in model.REVISIONS:
            assert np.array_equal(model.run_frame(frame, revision), scalar_frame(frame, revision))


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = failed = 0
    for test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
