"""Self tests of the reference model; run with python3 -m pytest model/."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import block as bm  # noqa: E402
import vvc_intra as vi  # noqa: E402


def flat_sides(value):
    return [value] * 132, [value] * 132


# intra prediction by hand

def test_dc_of_flat_reference():
    top, left = flat_sides(321)
    for log2w, log2h in ((2, 2), (3, 5), (6, 2), (4, 4)):
        pred = vi.predict_intra(top, left, vi.MODE_DC, log2w, log2h, 0, 0)
        assert all(value == 321 for row in pred for value in row)


def test_dc_of_non_square_uses_longer_side():
    top = [0] + [100] * 131
    left = [0] + [900] * 131
    wide = vi.predict_intra(top, left, vi.MODE_DC, 4, 2, 1, 0)
    tall = vi.predict_intra(top, left, vi.MODE_DC, 2, 4, 1, 0)
    assert wide[3][15] == 100 and tall[15][3] == 900


def test_planar_of_constant():
    top, left = flat_sides(700)
    for log2w, log2h in ((2, 2), (3, 4), (5, 2), (6, 6)):
        pred = vi.predict_intra(top, left, vi.MODE_PLANAR, log2w, log2h, 0, 0)
        assert all(value == 700 for row in pred for value in row)


def test_vertical_copies_top_without_pdpc_on_line_one():
    top = [0] + [10 * i for i in range(1, 132)]
    left = [0] + [500] * 131
    pred = vi.predict_intra(top, left, vi.MODE_VERTICAL, 3, 3, 0, 1)
    assert pred[5] == [top[2 + x] for x in range(8)]


def test_wide_angle_mapping():
    cases = [((2, 8, 4), 67), ((7, 8, 4), 72), ((8, 8, 4), 8), ((61, 4, 8), -6), ((60, 4, 8), 60),
             ((15, 64, 4), 80), ((53, 4, 64), -14), ((11, 32, 8), 76), ((12, 32, 8), 12), ((34, 16, 4), 34)]
    for (mode, width, height), expected in cases:
        assert vi.wide_angle_mode(mode, width, height) == expected


def test_angles_and_inverse_angles():
    assert [vi.intra_pred_angle(mode) for mode in (2, 18, 34, 50, 66, 80, -14, 35)] == [32, 0, -32, 0, 32, 512, 512, -29]
    assert vi.inverse_angle(29) == 565 and vi.inverse_angle(86) == 191 and vi.inverse_angle(-32) == -512


def test_smoothing_conditions():
    assert vi.smoothing_needed(vi.MODE_PLANAR, 3, 3, 0, 0, 0)
    assert not vi.smoothing_needed(vi.MODE_PLANAR, 3, 2, 0, 0, 0)
    assert not vi.smoothing_needed(vi.MODE_PLANAR, 4, 4, 1, 0, 0)
    assert not vi.smoothing_needed(34, 4, 4, 0, 1, 0)
    assert not vi.smoothing_needed(34, 4, 4, 0, 0, vi.ISP_HORIZONTAL)
    assert vi.smoothing_needed(7, 4, 3, 0, 0, 0)
    assert not vi.smoothing_needed(7, 3, 3, 0, 0, 0)
    assert not vi.smoothing_needed(vi.MODE_DC, 5, 5, 0, 0, 0)
    assert vi.smooth([0, 4, 8, 0]) == [0, 4, 5, 0]


def test_substitution():
    assert vi.substitute([1, 2, 3], [False] * 3) == [512] * 3
    assert vi.substitute([9, 7, 5, 3], [False, False, True, False]) == [5, 5, 5, 5]
    assert vi.substitute([9, 7, 5, 3], [True, False, True, False]) == [9, 9, 5, 5]
    top = list(range(100, 232))
    left = [100] + list(range(500, 631))
    line = vi.line_from_sides(top, left, 16, 8, 3)
    assert len(line) == 16 + 8 + 2 * 3 + 1 and line[0] == left[11] and line[11] == 100 and line[-1] == top[19]
    again_top, again_left = vi.sides_from_line(line, 16, 8, 3)
    assert again_top[:20] == top[:20] and again_left[:12] == left[:12]


# independent transcription in the coordinates of H.266 clause 8.4.5.2

def spec_prediction(p, mode, width, height, cidx, ref, ref_w, ref_h, cu_w, cu_h, isp):
    n_w, n_h = (cu_w, cu_h) if isp else (width, height)
    mapped = vi.wide_angle_mode(mode, n_w, n_h)
    pred = {}
    if mode == 0:
        log_w, log_h = vi.log2(width), vi.log2(height)
        for x in range(width):
            for y in range(height):
                vertical = ((height - 1 - y) * p[(x, -1 - ref)] + (y + 1) * p[(-1 - ref, height)]) << log_w
                horizontal = ((width - 1 - x) * p[(-1 - ref, y)] + (x + 1) * p[(width, -1 - ref)]) << log_h
                pred[(x, y)] = (vertical + horizontal + (1 << (log_w + log_h))) >> (log_w + log_h + 1)
    elif mode == 1:
        tops = sum(p[(x, -1 - ref)] for x in range(width))
        lefts = sum(p[(-1 - ref, y)] for y in range(height))
        if width == height:
            value = (tops + lefts + width) >> (vi.log2(width) + 1)
        elif width > height:
            value = (tops + (width >> 1)) >> vi.log2(width)
        else:
            value = (lefts + (height >> 1)) >> vi.log2(height)
        pred = {(x, y): value for x in range(width) for y in range(height)}
    else:
        angle = vi.intra_pred_angle(mapped)
        gauss = cidx == 0 and vi.interpolation_uses_gauss(mapped, vi.log2(width), vi.log2(height), ref, isp)
        table = vi.FILTER_GAUSS if gauss else vi.FILTER_CUBIC
        ref_line = {}
        if mapped >= 34:
            for x in range(width + ref + 2):
                ref_line[x] = p[(-1 - ref + x, -1 - ref)]
            if angle < 0:
                inverse = vi.inverse_angle(angle)
                for x in range(-height, 0):
                    ref_line[x] = p[(-1 - ref, -1 - ref + min((x * inverse + 256) >> 9, height))]
            else:
                for x in range(width + 2 + ref, ref_w + ref + 1):
                    ref_line[x] = p[(-1 - ref + x, -1 - ref)]
                for x in range(1, max(1, width // height) * ref + 3):
                    ref_line[ref_w + ref + x] = p[(-1 + ref_w, -1 - ref)]
            for x in range(width):
                for y in range(height):
                    index = (((y + 1 + ref) * angle) >> 5) + ref
                    fraction = ((y + 1 + ref) * angle) & 31
                    if cidx == 0:
                        total = sum(table[fraction][i] * ref_line[x + index + i] for i in range(4))
                        pred[(x, y)] = vi.clip1((total + 32) >> 6)
                    else:
                        pred[(x, y)] = ((32 - fraction) * ref_line[x + index + 1]
                                        + fraction * ref_line[x + index + 2] + 16) >> 5
        else:
            for x in range(height + ref + 2):
                ref_line[x] = p[(-1 - ref, -1 - ref + x)]
            if angle < 0:
                inverse = vi.inverse_angle(angle)
                for x in range(-width, 0):
                    ref_line[x] = p[(-1 - ref + min((x * inverse + 256) >> 9, width), -1 - ref)]
            else:
                for x in range(height + 2 + ref, ref_h + ref + 1):
                    ref_line[x] = p[(-1 - ref, -1 - ref + x)]
                for x in range(1, max(1, height // width) * ref + 3):
                    ref_line[ref_h + ref + x] = p[(-1 - ref, -1 + ref_h)]
            for x in range(width):
                for y in range(height):
                    index = (((x + 1 + ref) * angle) >> 5) + ref
                    fraction = ((x + 1 + ref) * angle) & 31
                    if cidx == 0:
                        total = sum(table[fraction][i] * ref_line[y + index + i] for i in range(4))
                        pred[(x, y)] = vi.clip1((total + 32) >> 6)
                    else:
                        pred[(x, y)] = ((32 - fraction) * ref_line[y + index + 1]
                                        + fraction * ref_line[y + index + 2] + 16) >> 5

    # position-dependent filtering with refL, refT, wL, wT as the clause writes them
    if ref == 0 and width >= 4 and height >= 4:
        special = mapped in (0, 1, 18, 50)
        if special:
            scale = (vi.log2(width) + vi.log2(height) - 2) >> 2
        elif mapped < 18 or mapped > 50:
            scale = vi.pdpc_angular_scale(mapped, width, height)
        else:
            scale = -1
        if special or scale >= 0:
            for x in range(width):
                for y in range(height):
                    value = pred[(x, y)]
                    ref_left = ref_top = weight_left = weight_top = 0
                    if mapped in (0, 1):
                        ref_left, ref_top = p[(-1, y)], p[(x, -1)]
                        weight_top = 32 >> min(31, (y << 1) >> scale)
                        weight_left = 32 >> min(31, (x << 1) >> scale)
                    elif mapped in (18, 50):
                        ref_left = p[(-1, y)] - p[(-1, -1)] + value
                        ref_top = p[(x, -1)] - p[(-1, -1)] + value
                        weight_top = 32 >> ((y << 1) >> scale) if mapped == 18 else 0
                        weight_left = 32 >> ((x << 1) >> scale) if mapped == 50 else 0
                    elif mapped < 18:
                        inverse = vi.inverse_angle(vi.intra_pred_angle(mapped))
                        shift = ((y + 1) * inverse + 256) >> 9
                        ref_top = p[(x + shift, -1)] if y < (3 << scale) else 0
                        weight_top = 32 >> ((y << 1) >> scale)
                    else:
                        inverse = vi.inverse_angle(vi.intra_pred_angle(mapped))
                        shift = ((x + 1) * inverse + 256) >> 9
                        ref_left = p[(-1, y + shift)] if x < (3 << scale) else 0
                        weight_left = 32 >> ((x << 1) >> scale)
                    pred[(x, y)] = vi.clip1((ref_left * weight_left + ref_top * weight_top
                                             + (64 - weight_left - weight_top) * value + 32) >> 6)
    return [[pred[(x, y)] for x in range(width)] for y in range(height)]


def test_predict_intra_matches_clause_transcription():
    rng = random.Random(7)
    shapes = [(2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (3, 2), (2, 3), (4, 2), (2, 4), (5, 2), (2, 5),
              (6, 2), (2, 6), (6, 4), (4, 6), (5, 3), (3, 5)]
    for log2w, log2h in shapes:
        for mode in range(67):
            for cidx, ref in ((0, 0), (0, 1), (0, 3), (1, 0)):
                if (cidx and (log2w > 5 or log2h > 5)) or (ref and mode == 0):
                    continue
                width, height = 1 << log2w, 1 << log2h
                ref_w, ref_h = 2 * width, 2 * height
                top = [rng.randint(0, 1023) for _ in range(132)]
                left = [rng.randint(0, 1023) for _ in range(132)]
                left[0] = top[0]
                p = {(i - 1 - ref, -1 - ref): top[i] for i in range(ref_w + ref + 1)}
                p.update({(-1 - ref, j - 1 - ref): left[j] for j in range(ref_h + ref + 1)})
                expected = spec_prediction(p, mode, width, height, cidx, ref, ref_w, ref_h, width, height, False)
                got = vi.predict_intra(top, left, mode, log2w, log2h, cidx, ref)
                assert got == expected, (log2w, log2h, mode, cidx, ref)


def test_isp_prediction_matches_clause_transcription():
    rng = random.Random(11)
    for cu_log2w, cu_log2h, split in ((4, 2, 1), (6, 2, 1), (3, 3, 1), (2, 4, 2), (3, 4, 2), (2, 6, 2), (5, 3, 2)):
        parts = 2 if (cu_log2w, cu_log2h) in ((2, 3), (3, 2)) else 4
        log2w = max(2, cu_log2w - vi.log2(parts)) if split == 2 else cu_log2w
        log2h = cu_log2h - vi.log2(parts) if split == 1 else cu_log2h
        for mode in range(67):
            width, height = 1 << log2w, 1 << log2h
            ref_w, ref_h = (1 << cu_log2w) + width, (1 << cu_log2h) + height
            top = [rng.randint(0, 1023) for _ in range(132)]
            left = [rng.randint(0, 1023) for _ in range(132)]
            left[0] = top[0]
            p = {(i - 1, -1): top[i] for i in range(ref_w + 1)}
            p.update({(-1, j - 1): left[j] for j in range(ref_h + 1)})
            expected = spec_prediction(p, mode, width, height, 0, 0, ref_w, ref_h, 1 << cu_log2w, 1 << cu_log2h, True)
            got = vi.predict_intra(top, left, mode, log2w, log2h, 0, 0, split, cu_log2w, cu_log2h)
            assert got == expected, (cu_log2w, cu_log2h, split, mode)


# CCLM

def test_cclm_parameters_of_linear_relation():
    a, b, k = vi.cclm_parameters([100, 200, 300, 400], [150, 200, 250, 300])
    assert (a, b, k) == (8, 100, 4)
    assert vi.cclm_predict([[600, 150]], a, b, k) == [[400, 175]]


def test_cclm_prediction_of_linear_luma():
    width = height = 4
    luma = [[200 + 10 * x + 3 * y for x in range(-3, 20)] for y in range(-3, 20)]
    for collocated in (False, True):
        top, left = vi.cclm_pick_positions(vi.MODE_LM, width, height, True, True)
        assert (top, left) == ([1, 3], [1, 3])
        selected = vi.downsample_neighbours(luma, top, left, True, True, collocated, False)
        chroma = [value // 2 + 64 for value in selected]
        a, b, k = vi.cclm_parameters(selected, chroma)
        pred = vi.cclm_predict(vi.downsample_luma(luma, width, height, True, True, collocated), a, b, k)
        expected = [[value // 2 + 64 for value in row] for row in vi.downsample_luma(luma, width, height, True, True,
                                                                                      collocated)]
        assert all(abs(p - e) <= 1 for prow, erow in zip(pred, expected) for p, e in zip(prow, erow))


def test_cclm_without_neighbours_and_flat_luma():
    assert vi.cclm_parameters([], []) == (0, 512, 0)
    assert vi.cclm_parameters([300, 300, 300, 300], [90, 110, 100, 100]) == (0, 95, 0)
    top, left = vi.cclm_pick_positions(vi.MODE_LM_T, 12, 0, False, True)
    assert top == [1, 4, 7, 10] and left == []


# LMCS

def test_lmcs_identity_tables():
    tables = vi.derive_lmcs_tables([64] * 16, 0, 15, 0)
    assert tables.scale == [2048] * 16 and tables.chroma_scale == [2048] * 16
    assert all(vi.lmcs_forward(value, tables) == value for value in range(1024))
    assert all(vi.lmcs_inverse(value, tables) == value for value in range(1024))


def test_lmcs_inverse_bin_bounded_by_coding_bins():
    tables = vi.derive_lmcs_tables([0, 0] + [80] * 10 + [0] * 4, 2, 11, 0)
    assert vi.lmcs_inverse_bin(0, tables) == 2
    assert vi.lmcs_inverse_bin(1000, tables) == 12
    assert vi.lmcs_inverse_bin(799, tables) == 11
    assert vi.lmcs_inverse_bin(80, tables) == 3
    assert vi.lmcs_inverse(1000, tables) == 12 * 64
    assert vi.lmcs_var_scale(1000, tables) == 2048


def test_chroma_scaling_example():
    assert vi.chroma_scale(100, 2570) == 125
    assert vi.chroma_scale(-100, 2570) == -125
    assert vi.chroma_scale(5000, 2048) == 1023


def _tu(cidx, x, y, log2w, log2h, source=0, mode=0, coded=0):
    return ((3 << 60) | (cidx << 58) | ((x // 4) << 53) | ((y // 4) << 48) | (log2w << 45) | (log2h << 42)
            | (source << 40) | (mode << 33) | (coded << 25))


def _picture_writes(width, height, coding, tables=None):
    writes = [(0, bm.ADDRESS_PICTURE_SIZE, (height << 16) | width), (0, bm.ADDRESS_CODING, coding)]
    if tables is not None:
        writes += [(0, bm.ADDRESS_LMCS_PIVOT + 4 * i, tables.pivot[i]) for i in range(17)]
        for i in range(16):
            writes += [(0, bm.ADDRESS_LMCS_SCALE + 4 * i, tables.scale[i]),
                       (0, bm.ADDRESS_LMCS_CHROMA_SCALE + 4 * i, tables.chroma_scale[i])]
    return writes + [(0, bm.ADDRESS_COMMIT, 1)]


def test_block_chroma_residual_scaling_example():
    tables = vi.derive_lmcs_tables([64] * 16, 0, 15, 0)
    tables.chroma_scale = [2570] * 16
    coding = 0 | (1 << 8) | (1 << 9) | (15 << 20)
    descriptors = [1 << 60, 2 << 60, _tu(0, 0, 0, 4, 4, mode=vi.MODE_DC), _tu(1, 0, 0, 3, 3, mode=vi.MODE_DC, coded=1),
                   4 << 60]
    residual = sum(100 << (16 * i) for i in range(16))
    recon, bound = bm.BlockModel().run(descriptors, [residual] * 4, None, _picture_writes(32, 32, coding, tables))
    chroma = [beat for beat in recon if beat >> 94 == 1]
    assert len(chroma) == 8 and not bound
    assert all((beat >> (10 * i)) & 1023 == 512 + 125 for beat in chroma for i in range(8))


def test_block_mip_boundary_and_stand_in():
    descriptors = [1 << 60, 2 << 60, _tu(0, 0, 0, 2, 2, mode=vi.MODE_DC, coded=1), _tu(0, 4, 0, 2, 2, source=1),
                   4 << 60]
    residual = sum(((16 * i) & 0xFFFF) << (16 * i) for i in range(16))
    requests = []

    def source(request):
        requests.append(request.boundary)
        return bm.stand_in_mip(request.boundary, request.width, request.height)

    recon, bound = bm.BlockModel().run(descriptors, [residual], source, _picture_writes(32, 32, 0))
    first = [512 + 16 * i for i in range(16)]
    left = [first[4 * y + 3] for y in range(4)]
    assert requests == [[left[0]] * 4 + left]
    assert bound == [bm.pack_samples([left[0]] * 4 + left)]
    second = [(beat >> (10 * i)) & 1023 for beat in recon[2:] for i in range(8)]
    assert second == [(left[0] + left[y] + 1) >> 1 for y in range(4) for x in range(4)]


def test_block_above_right_only():
    """The CTU above right as the only neighbour gives the whole line (H.266 clause 8.4.5.2.8)."""
    def ctu(column, row, left=0, above_right=0):
        return (2 << 60) | (above_right << 18) | (left << 16) | (row << 8) | column

    def flat(value):
        return [sum((value & 0xFFFF) << (16 * i) for i in range(16))] * 64

    descriptors = [1 << 60, ctu(0, 0), _tu(0, 0, 0, 5, 5, mode=vi.MODE_DC, coded=1),
                   ctu(1, 0, left=1), _tu(0, 0, 0, 5, 5, mode=vi.MODE_DC, coded=1),
                   ctu(0, 1, above_right=1), _tu(0, 0, 0, 5, 5, mode=66), 4 << 60]
    recon, _ = bm.BlockModel().run(descriptors, flat(100) + flat(-300), None, _picture_writes(64, 64, 0))
    samples = [(beat >> (10 * i)) & 1023 for beat in recon for i in range(8)]
    assert samples[:1024] == [612] * 1024 and samples[1024:2048] == [312] * 1024
    assert samples[2048:] == [312] * 1024


def test_block_last_read():
    descriptors = [1 << 60, 2 << 60, _tu(0, 0, 0, 2, 2), _tu(0, 4, 0, 2, 2), _tu(0, 0, 4, 2, 2), _tu(0, 4, 4, 2, 2),
                   _tu(0, 8, 0, 2, 2), _tu(0, 0, 8, 2, 2, source=1), _tu(1, 0, 0, 2, 2, mode=vi.MODE_LM), 4 << 60]
    model = bm.BlockModel()
    model.run(descriptors, [], lambda request: [512] * 16, _picture_writes(32, 32, 0))
    assert model.last_read == {2: None, 3: 2, 4: 3, 5: 4, 6: 5, 7: 4, 8: None}


def test_block_tags_and_order():
    descriptors = [1 << 60, (2 << 60) | 1, _tu(0, 8, 4, 3, 2, mode=vi.MODE_PLANAR), 4 << 60]
    recon, _ = bm.BlockModel().run(descriptors, [], None, _picture_writes(64, 32, 0))
    tags = [(beat >> 80) for beat in recon]
    assert tags == [(4 << 7) | 8, (5 << 7) | 8, (6 << 7) | 8, (7 << 7) | 8]


def _direct_cclm(luma, chroma, x0, y0, width, height, mode, avail_left, avail_top, top_right, left_below,
                 collocated, ctu_top):
    """CCLM of a chroma block at picture position (x0, y0), written in picture coordinates."""
    def p(x, y):
        if x < 0 and not avail_left:
            x = 0
        if y < 0 and not avail_top:
            y = 0
        return luma[2 * y0 + y][2 * x0 + x]

    def six(x, y):
        return (p(x - 1, y) + p(x - 1, y + 1) + 2 * p(x, y) + 2 * p(x, y + 1) + p(x + 1, y) + p(x + 1, y + 1) + 4) >> 3

    def five(x, y):
        return (p(x, y - 1) + p(x - 1, y) + 4 * p(x, y) + p(x + 1, y) + p(x, y + 1) + 4) >> 3

    if mode == vi.MODE_LM:
        count_top, count_left = (width if avail_top else 0), (height if avail_left else 0)
    else:
        count_top = width + min(top_right, height) if avail_top and mode == vi.MODE_LM_T else 0
        count_left = height + min(left_below, width) if avail_left and mode == vi.MODE_LM_L else 0
    if not count_top and not count_left:
        return [[512] * width for _ in range(height)]
    four = 0 if avail_top and avail_left and mode == vi.MODE_LM else 1
    luma_picks, chroma_picks = [], []
    if count_top:
        for index in range(min(count_top, (1 + four) << 1)):
            x = (count_top >> (2 + four)) + index * max(1, count_top >> (1 + four))
            if ctu_top:
                luma_picks.append((p(2 * x - 1, -1) + 2 * p(2 * x, -1) + p(2 * x + 1, -1) + 2) >> 2)
            else:
                luma_picks.append(five(2 * x, -2) if collocated else six(2 * x, -2))
            chroma_picks.append(chroma[y0 - 1][x0 + x])
    if count_left:
        for index in range(min(count_left, (1 + four) << 1)):
            y = (count_left >> (2 + four)) + index * max(1, count_left >> (1 + four))
            luma_picks.append(five(-2, 2 * y) if collocated else six(-2, 2 * y))
            chroma_picks.append(chroma[y0 + y][x0 - 1])
    a, b, k = vi.cclm_parameters(luma_picks, chroma_picks)
    block = [[five(2 * x, 2 * y) if collocated else six(2 * x, 2 * y) for x in range(width)] for y in range(height)]
    return [[vi.clip1(((value * a) >> k) + b) for value in row] for row in block]


def test_block_cclm_matches_direct_formula():
    rng = random.Random(5)
    model = bm.BlockModel()
    for address, data in ((bm.ADDRESS_PICTURE_SIZE, (128 << 16) | 128), (bm.ADDRESS_CODING, 1)):
        model.write_register(address, data)
    for trial in range(200):
        collocated = trial % 2 == 1
        model.write_register(bm.ADDRESS_CODING, 1 | (int(collocated) << 5))
        model.write_register(bm.ADDRESS_COMMIT, 1)
        model._start_picture()
        for plane in (0, 1):
            width, height = model.plane_size[plane]
            for y in range(height):
                for x in range(width):
                    model.store[plane][y][x] = rng.randint(0, 1023)
                    model.written[plane][y][x] = 1
        row = rng.choice([0, 1])
        model.ctu = {"column": 1, "row": row, "left": rng.random() < 0.7, "above": rng.random() < 0.7,
                     "above_right": rng.random() < 0.5, "above_left": True}
        model.ctu["above_left"] = model.ctu["left"] and model.ctu["above"]
        width, height = rng.choice([4, 8, 16]), rng.choice([4, 8, 16])
        x0 = 32 + rng.choice([0, 4, 8, 16]) % (32 - width + 1)
        y0 = 32 * row + rng.choice([0, 4, 8]) % (32 - height + 1)
        for y in range(y0, 32 * row + 32):
            for x in range(x0, 64):
                if y >= y0 + height or x >= x0:
                    model.written[1][y][x] = 0
        for y in range(2 * y0, 64 * row + 64):
            for x in range(2 * x0, 128):
                if y >= 2 * y0 or x >= 2 * x0:
                    model.written[0][y][x] = 0 if (y >= 2 * (y0 + height) or x >= 2 * (x0 + width)) else 1
        mode = rng.choice(vi.CCLM_MODES)
        word = _tu(1, x0 - 32, y0 - 32 * row, vi.log2(width), vi.log2(height), mode=mode)
        unit = bm.TransformUnit(word, 0)
        avail_left = model.available(1, x0 - 1, y0)
        avail_top = model.available(1, x0, y0 - 1)
        top_right = 0
        while avail_top and top_right < width and model.available(1, x0 + width + top_right, y0 - 1):
            top_right += 1
        left_below = 0
        while avail_left and left_below < height and model.available(1, x0 - 1, y0 + height + left_below):
            left_below += 1
        expected = _direct_cclm(model.store[0], model.store[1], x0, y0, width, height, mode, avail_left, avail_top,
                                top_right, left_below, collocated, (2 * y0) % 64 == 0)
        assert model._cclm(unit, x0, y0) == expected, trial


# registers, commit and the recon domain

def test_commit_register():
    model = bm.BlockModel()
    assert model.read_register(bm.ADDRESS_COMMIT) == 0
    model.write_register(bm.ADDRESS_COMMIT, 0xFFFFFFFE)
    assert model.read_register(bm.ADDRESS_COMMIT) == 0
    model.write_register(bm.ADDRESS_COMMIT, 1)
    model.write_register(bm.ADDRESS_COMMIT, 0)
    assert model.read_register(bm.ADDRESS_COMMIT) == 1
    model.write_register(bm.ADDRESS_PICTURE_SIZE, (16 << 16) | 24)
    model.fabric_reset()
    assert model.read_register(bm.ADDRESS_COMMIT) == 0 and model.read_register(bm.ADDRESS_PICTURE_SIZE) == 0


def test_tu_count_counts_isp_subpartitions():
    descriptors = [1 << 60, 2 << 60, _tu(0, 0, 0, 4, 4, mode=vi.MODE_DC) | (vi.ISP_HORIZONTAL << 29),
                   _tu(0, 16, 0, 3, 2, mode=vi.MODE_DC) | (vi.ISP_VERTICAL << 29), _tu(0, 24, 0, 3, 2, mode=vi.MODE_DC),
                   _tu(1, 0, 0, 3, 3, mode=vi.MODE_DC) | (vi.ISP_HORIZONTAL << 29), 4 << 60]
    model = bm.BlockModel()
    model.run(descriptors, [], None, _picture_writes(32, 32, 0))
    assert model.read_register(bm.ADDRESS_TU_COUNT) == 4 + 2 + 1 + 1


def test_inverse_scale_addresses_unused():
    model = bm.BlockModel()
    for i in range(16):
        model.write_register(0x1C0 + 4 * i, 0xFFFF)
        assert model.read_register(0x1C0 + 4 * i) == 0


def test_picture_takes_committed_copy_once():
    writes = _picture_writes(32, 32, 0)
    descriptors = [1 << 60, 4 << 60, 1 << 60, 4 << 60]
    model = bm.BlockModel()
    model.run(descriptors[:2], [], None, writes + [(0, bm.ADDRESS_COMMIT, 1)])
    assert model.read_register(bm.ADDRESS_COMMIT) == 0 and model.read_register(bm.ADDRESS_ACTIVE_SIZE) == (32 << 16) | 32
    try:
        model.run(descriptors[2:], [], None, [(0, bm.ADDRESS_PICTURE_SIZE, (8 << 16) | 8)])
    except AssertionError as error:
        assert "without a commit" in str(error)
    else:
        raise AssertionError("a picture started without a commit")


def test_recon_luma_stays_mapped():
    codewords = [64] * 16
    codewords[8] = 128
    codewords[15] = 0
    tables = vi.derive_lmcs_tables(codewords, 0, 14, 0)
    coding = (1 << 8) | (14 << 20)
    descriptors = [1 << 60, 2 << 60, _tu(0, 0, 0, 2, 2, mode=vi.MODE_DC, coded=1), 4 << 60]
    residual = sum(i << (16 * i) for i in range(16))
    recon, _ = bm.BlockModel().run(descriptors, [residual], None, _picture_writes(32, 32, coding, tables))
    samples = [(beat >> (10 * i)) & 1023 for beat in recon for i in range(8)]
    assert samples == list(range(512, 528))
    inverse = [vi.lmcs_inverse(value, tables) for value in samples]
    assert len(set(inverse)) < len(samples)


if __name__ == "__main__":
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            test()
            print("passed", name)
