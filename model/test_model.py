#!/usr/bin/env python3
import random
import sys
import traceback

import pau_model as model


def flat_picture(width, height, value):
    return [bytes([value]) * width for _ in range(height)]


def picture_from_quarter(quarter):
    """Input picture whose 4x4 cells all hold the given quarter pixel."""
    rows = []
    for line in quarter:
        row = bytes(value for value in line for _ in range(4))
        rows += [row] * 4
    return rows


# DECIMATION
def test_rounding_half_up():
    # Sum 168 = 10.5 * 16 rounds up, 167 rounds down
    cell = [[10] * 4 for _ in range(4)]
    cell[3][3] = 18
    assert model.decimate([bytes(row) for row in cell], 4) == [bytes([11])]
    cell[3][3] = 17
    assert model.decimate([bytes(row) for row in cell], 4) == [bytes([10])]

    # Sum 8 is 0.5 and gives 1, sum 7 gives 0
    cell = [[0] * 4 for _ in range(4)]
    cell[0][0] = 8
    assert model.decimate([bytes(row) for row in cell], 4) == [bytes([1])]
    cell[0][0] = 7
    assert model.decimate([bytes(row) for row in cell], 4) == [bytes([0])]

    # 255 everywhere stays 255
    assert model.decimate([bytes([255] * 8)] * 4, 8) == [bytes([255, 255])]


def test_dec_beat_format():
    cfg = model.Config(wblk=2, hrow=8)
    quarter = [bytes((y * 7 + x) & 0xFF for x in range(cfg.wq)) for y in range(cfg.hq)]
    frame = model.Frame(cfg, picture_from_quarter(quarter))
    result = model.PauModel(first_number=0x1234565A).run_frame(frame)
    beats = result.dec_beats
    assert len(beats) == cfg.hq * cfg.wblk
    assert beats[0][1] == (0x5A << 1) | 1
    assert [tuser >> 1 for _, tuser, _ in beats[1:4]] == [0x56, 0x34, 0x12]
    assert all(tuser == 0x5A << 1 for _, tuser, _ in beats[4:])
    assert [tlast for tlast, _, _ in beats[:4]] == [0, 1, 0, 1]

    # Pixel 0 of a word in the low byte
    assert beats[0][2] & 0xFF == quarter[0][0]
    assert (beats[1][2] >> 120) & 0xFF == quarter[0][31]
    assert beats[2][2] & 0xFF == quarter[1][0]


# SEARCH
def tie_pictures(copies):
    """Reference of background 250 holding copies of a random 8x8 patch."""
    rng = random.Random(7)
    patch = [bytes(rng.randrange(0, 60) for _ in range(8)) for _ in range(8)]
    wq, hq = 32, 32
    current = [bytearray([250] * wq) for _ in range(hq)]
    reference = [bytearray([250] * wq) for _ in range(hq)]
    for r in range(8):
        current[8 + r][8:16] = patch[r]
    for dx, dy in copies:
        for r in range(8):
            reference[8 + dy + r][8 + dx:16 + dx] = patch[r]
    return [bytes(row) for row in current], [bytes(row) for row in reference]


def test_tie_same_row():
    current, reference = tie_pictures([(5, 0), (-3, 0)])
    best = model.search_block(current, reference, 1, 1, 32, 32)
    assert best == (0, -3, 0, best[3]), best
    assert best[3] > 0


def test_tie_lower_row_first():
    # (5, -1) has the lower raster index than (-3, 0)
    current, reference = tie_pictures([(-3, 0), (5, -1)])
    assert model.raster_index(5, -1) < model.raster_index(-3, 0)
    assert model.search_block(current, reference, 1, 1, 32, 32)[:3] == (0, 5, -1)


def test_zero_sad():
    current, reference = tie_pictures([(0, 0)])
    assert model.search_block(current, reference, 1, 1, 32, 32) == (0, 0, 0, 0)


def test_edge_candidates_invalid():
    wq, hpad = 32, 24
    assert model.candidate_valid(0, 0, 0, 0, wq, hpad)
    assert not model.candidate_valid(0, 0, -1, 0, wq, hpad)
    assert not model.candidate_valid(0, 0, 0, -1, wq, hpad)
    assert model.candidate_valid(3, 0, 0, 0, wq, hpad)
    assert not model.candidate_valid(3, 0, 1, 0, wq, hpad)
    assert model.candidate_valid(2, 2, 0, 0, wq, hpad)
    assert not model.candidate_valid(2, 2, 0, 1, wq, hpad)
    assert not model.candidate_valid(2, 1, 33, 0, 640, hpad)
    assert not model.candidate_valid(2, 1, 0, 9, wq, 64)


def test_edge_match_not_taken():
    # Reference is the current picture moved left by one pixel, so interior
    # blocks match at dx = -1, which the left column may not use
    rng = random.Random(11)
    current = [bytes(rng.randrange(256) for _ in range(32)) for _ in range(16)]
    reference = [row[1:] + row[31:] for row in current]
    interior = model.search_block(current, reference, 1, 0, 32, 16)
    assert interior[:3] == (0, -1, 0), interior
    left = model.search_block(current, reference, 0, 0, 32, 16)
    assert left[1] >= 0 and left[0] > 0, left


def test_search_matches_exhaustive():
    # Every candidate with clamped reads, against the padded-picture search
    rng = random.Random(5)
    wq, hq, hpad = 32, 18, 24
    current = [bytes(rng.randrange(256) for _ in range(wq)) for _ in range(hq)]
    reference = [bytes(max(0, min(255, value + rng.randrange(-20, 21))) for value in row)
                 for row in current]
    cur_pad = model.padded(current, hq, hpad)
    ref_pad = model.padded(reference, hq, hpad)
    for bx, by in ((0, 0), (1, 1), (3, 2), (2, 2)):
        best = None
        zero = None
        for index in range(17 * 65):
            dy, dx = index // 65 - 8, index % 65 - 32
            if not model.candidate_valid(bx, by, dx, dy, wq, hpad):
                continue
            sad = 0
            for r in range(8):
                cur_line = current[min(8 * by + r, hq - 1)]
                ref_line = reference[min(max(8 * by + r + dy, 0), hq - 1)]
                for c in range(8):
                    sad += abs(cur_line[8 * bx + c] - ref_line[8 * bx + dx + c])
            if (dx, dy) == (0, 0):
                zero = sad
            if best is None or sad < best[0]:
                best = (sad, dx, dy)
        assert model.search_block(cur_pad, ref_pad, bx, by, wq, hpad) == best + (zero,)


# ACTIVITY
def block_picture(values):
    rows = [bytes(values[8 * r:8 * r + 8]) for r in range(8)]
    return rows


def test_variance_constant():
    assert model.block_variance(block_picture([77] * 64), 0, 0) == 0
    assert model.block_variance(block_picture([255] * 64), 0, 0) == 0


def test_variance_two_level():
    # n pixels of a and 64 - n of b: (n (64 - n) (a - b)^2) >> 12
    assert model.block_variance(block_picture([0] * 32 + [255] * 32), 0, 0) == 16256
    assert model.block_variance(block_picture([10] * 16 + [30] * 48), 0, 0) == 75
    assert model.block_variance(block_picture([7] * 5 + [200] * 59), 0, 0) == 2682


def test_variance_padded_row():
    # Last block row of a 72-line picture has two real quarter lines
    cfg = model.Config(wblk=2, hrow=9)
    assert (cfg.hq, cfg.block_rows, cfg.row_lines(2)) == (18, 3, 2)
    quarter = [bytes(cfg.wq) for _ in range(cfg.hq)]
    quarter[17] = bytes([100] * cfg.wq)
    result = model.PauModel().run_frame(model.Frame(cfg, picture_from_quarter(quarter)))
    variances = [fields["variance"] for bx, by, fields in result.blocks if by == 2]
    assert variances == [8 * 56 * 100 * 100 >> 12] * 4 == [1093] * 4


# DECISION
def test_static_count_saturates():
    cfg = model.Config(static_thr=10, static_frames=2, change_thr=100)
    still = (3, 0, 0, 3, False)
    assert model.decide(still, 0, 126, True, cfg)["history"] == 127
    assert model.decide(still, 0, 127, True, cfg)["history"] == 127
    assert model.decide(still, 0, 0x80 | 127, True, cfg)["history"] == 127
    moving = (3, 1, 0, 11, False)
    assert model.decide(moving, 0, 127, True, cfg)["history"] == 0


def test_static_flag_needs_frames():
    cfg = model.Config(static_thr=10, static_frames=2, change_thr=100)
    still = (3, 0, 0, 10, False)
    first = model.decide(still, 0, 0, True, cfg)
    assert (first["static"], first["history"]) == (0, 1)
    second = model.decide(still, 0, first["history"], True, cfg)
    assert (second["static"], second["history"]) == (1, 2)

    # Without history the stored count is ignored
    assert model.decide(still, 0, 50, False, cfg)["history"] == 1


def test_change_and_no_reference():
    cfg = model.Config(static_thr=10, change_thr=100)
    assert model.decide((100, 0, 0, 100, False), 0, 0, True, cfg)["change"] == 0
    assert model.decide((101, 0, 0, 200, False), 0, 0, True, cfg)["change"] == 1
    no_ref = model.decide((0, 0, 0, 0, True), 0, 0x05, True, cfg)
    assert (no_ref["change"], no_ref["static"], no_ref["history"]) == (1, 0, 0x80)


def test_quantizer_index():
    qtable = list(range(16)) + [15 - i for i in range(16)]
    cfg = model.Config(static_thr=10, static_frames=1, change_thr=5,
                       var_thr=(10, 20, 30), qtable=qtable)
    # static 1, change 1, last change 1, class 2: index 0b11110
    fields = model.decide((6, 0, 0, 6, False), 25, 0x80, True, cfg)
    assert fields["qindex"] == 0b11110
    assert fields["qoffset"] == 1
    assert [model.var_class(v, cfg) for v in (9, 10, 19, 20, 29, 30)] == [0, 1, 1, 2, 2, 3]


# RECORDS
def test_block_record_layout():
    fields = {"best_sad": 1000, "dx": -7, "dy": 2, "variance": 300, "qoffset": 13,
              "no_ref": 0, "static": 1, "change": 0}
    record = model.block_record(5, 3, fields)
    # 5<<55 | 3<<49 | 1000<<35 | 25<<28 | 10<<23 | 300<<7 | 13<<3 | 1<<1
    assert record == 0x02861F419500966A, hex(record)
    assert record >> 62 == 0


def test_no_reference_record():
    fields = model.decide((0, 0, 0, 0, True), 0, 0, False, model.Config(qtable=[0] * 32))
    record = model.block_record(0, 0, fields)
    assert (record >> 28) & 0x7F == 32
    assert (record >> 23) & 0x1F == 8
    assert (record >> 35) & 0x3FFF == 0
    assert record & 7 == 0b101


def test_frame_record_layout():
    record = model.frame_record(0xA5, True, False, True, True, 300, 3600)
    # 1<<62 | 0xA5<<54 | 1<<53 | 1<<51 | 1<<50 | 300<<38 | 3600<<26
    assert record == 0x696C4B3840000000, hex(record)


# FRAME SEQUENCES
def moving_frames(cfg, count, step=2):
    rng = random.Random(3)
    wide = cfg.width + 4 * step * count
    base = [bytes(rng.randrange(256) for _ in range(wide)) for _ in range(cfg.height)]
    frames = []
    for t in range(count):
        offset = 4 * step * t
        frames.append([row[offset:offset + cfg.width] for row in base])
    return frames


def test_motion_found():
    cfg = model.Config(wblk=2, hrow=8, change_thr=100)
    pictures = moving_frames(cfg, 2, step=2)
    results = model.PauModel().run([model.Frame(cfg, picture) for picture in pictures])
    found = [(fields["dx"], fields["dy"], fields["best_sad"])
             for bx, by, fields in results[1].blocks if bx < 3]
    assert all(entry == (2, 0, 0) for entry in found), found


def test_has_reference_rule():
    small = model.Config(wblk=4, hrow=8)
    large = model.Config(wblk=4, hrow=16)
    pictures = moving_frames(small, 1)
    tall = moving_frames(large, 1)
    frames = [
        model.Frame(small, pictures[0]),
        model.Frame(small, pictures[0], early_sof_line=40),
        model.Frame(small, pictures[0]),
        model.Frame(small, pictures[0], length_error_line=20, short_beats=5, discard_beats=9),
        model.Frame(small, pictures[0]),
        model.Frame(small, pictures[0]),
        model.Frame(large, tall[0]),
        model.Frame(large, tall[0]),
    ]
    results = model.PauModel().run(frames)
    assert [r.has_ref for r in results] == [False, True, False, True, False, True, False, True]
    assert [r.tag for r in results] == list(range(8))

    # Cut at input line 40: ten quarter lines and one block row
    assert len(results[1].dec_beats) == 10 * 4
    assert len(results[1].blocks) == 8
    frame_rec = results[1].records[-1][1]
    assert (frame_rec >> 53) & 1 == 1 and (frame_rec >> 26) & 0xFFF == 8

    # Length error at line 20: five quarter lines and no block row
    assert len(results[3].dec_beats) == 5 * 4
    assert results[3].records == [(1, model.frame_record(3, True, False, False, False, 0, 0))]


def test_pix_beats_framing():
    cfg = model.Config(wblk=2, hrow=8)
    picture = moving_frames(cfg, 1)[0]
    beats = model.Frame(cfg, picture, length_error_line=2, short_beats=3,
                        discard_beats=16).pix_beats()
    assert len(beats) == 2 * 16 + 3 + 16
    assert beats[0][1] == 1 and all(beat[1] == 0 for beat in beats[1:])
    assert [beat[0] for beat in beats[32:35]] == [0, 0, 1]
    assert beats[47][0] == 1
    assert beats[1][2] == int.from_bytes(picture[0][8:16], "little")


def test_broken_reference_rows():
    # Hq 32: row 0 needs 16 lines, row 1 needs 24, so a break after 20 lines
    # leaves row 0 searched and rows 1 to 3 without reference
    cfg = model.Config(wblk=2, hrow=16)
    pictures = moving_frames(cfg, 2)
    frames = [model.Frame(cfg, pictures[0]), model.Frame(cfg, pictures[1], ref_break_lines=20)]
    result = model.PauModel().run(frames)[1]
    rows = {}
    for bx, by, fields in result.blocks:
        rows.setdefault(by, set()).add(fields["no_ref"])
    assert rows == {0: {0}, 1: {1}, 2: {1}, 3: {1}}
    frame_rec = result.records[-1][1]
    assert ((frame_rec >> 52) & 1, (frame_rec >> 51) & 1) == (0, 1)

    # A break after 10 lines leaves every row without reference
    frames[1].ref_break_lines = 10
    result = model.PauModel().run(frames)[1]
    assert all(fields["no_ref"] for _, _, fields in result.blocks)


def test_break_in_cut_frame_rejected():
    cfg = model.Config(wblk=2, hrow=16)
    pictures = moving_frames(cfg, 2)
    frames = [model.Frame(cfg, pictures[0]),
              model.Frame(cfg, pictures[1], early_sof_line=100, ref_break_lines=20)]
    try:
        model.PauModel().run(frames)
    except ValueError:
        return
    raise AssertionError("cut frame with a broken reference was accepted")


def test_scene_count():
    cfg = model.Config(wblk=2, hrow=8, scene_thr=8)
    frames = [model.Frame(cfg, picture) for picture in moving_frames(cfg, 1)]
    record = model.PauModel().run(frames)[0].records[-1][1]
    assert (record >> 50) & 1 == 1 and (record >> 38) & 0xFFF == 8
    cfg.scene_thr = 9
    record = model.PauModel().run(frames)[0].records[-1][1]
    assert (record >> 50) & 1 == 0


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
            passed += 1
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
