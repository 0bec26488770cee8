#!/usr/bin/env python3
import sys
from operator import sub

# SEARCH RANGE
DX_MAX = 32
DY_MAX = 8
SAD_MAX = (1 << 14) - 1
STATIC_COUNT_MAX = 127

# REGISTER MAP
REG_CTRL = 0x000
REG_GEOMETRY = 0x008
REG_CHANGE_THR = 0x00C
REG_STATIC = 0x010
REG_SCENE_THR = 0x014
REG_VAR_THR01 = 0x018
REG_VAR_THR2 = 0x01C
REG_QTABLE = (0x020, 0x024, 0x028, 0x02C)

# RECORD TYPES
REC_BLOCK = 0
REC_FRAME = 1


class Config:
    """Committed register set as a frame takes it at its start."""

    def __init__(self, wblk=40, hrow=180, change_thr=1024, static_thr=64,
                 static_frames=2, scene_thr=1800, var_thr=(64, 256, 1024),
                 qtable=None):
        if not 2 <= wblk <= 40 or not 8 <= hrow <= 180:
            raise ValueError("geometry out of range: wblk %d hrow %d" % (wblk, hrow))
        self.wblk = wblk
        self.hrow = hrow
        self.change_thr = change_thr & 0x3FFF
        self.static_thr = static_thr & 0x3FFF
        self.static_frames = static_frames & 0x7F
        self.scene_thr = scene_thr & 0xFFF
        self.var_thr = tuple(value & 0xFFFF for value in var_thr)
        self.qtable = list(qtable) if qtable is not None else [0] * 32
        if len(self.qtable) != 32:
            raise ValueError("qtable needs 32 entries")
        self.qtable = [entry & 0xF for entry in self.qtable]

    # GEOMETRY
    @property
    def width(self):
        return 64 * self.wblk

    @property
    def height(self):
        return 8 * self.hrow

    @property
    def wq(self):
        return 16 * self.wblk

    @property
    def hq(self):
        return 2 * self.hrow

    @property
    def blocks_wide(self):
        return 2 * self.wblk

    @property
    def block_rows(self):
        return (self.hrow + 3) // 4

    @property
    def hpad(self):
        return 8 * self.block_rows

    def row_lines(self, row):
        return min(8, self.hq - 8 * row)

    # REGISTER IMAGE
    def registers(self):
        qwords = []
        for k in range(4):
            word = 0
            for i in range(8):
                word |= self.qtable[8 * k + i] << (4 * i)
            qwords.append(word)
        writes = [
            (REG_GEOMETRY, self.wblk | (self.hrow << 16)),
            (REG_CHANGE_THR, self.change_thr),
            (REG_STATIC, self.static_thr | (self.static_frames << 16)),
            (REG_SCENE_THR, self.scene_thr),
            (REG_VAR_THR01, self.var_thr[0] | (self.var_thr[1] << 16)),
            (REG_VAR_THR2, self.var_thr[2]),
        ]
        writes += list(zip(REG_QTABLE, qwords))
        return writes


class Frame:
    """One frame as offered on pix_.

    pixels holds height rows of width bytes. early_sof_line cuts the frame
    with the next frame's start of frame on the first beat of that input line.
    length_error_line ends that line after short_beats beats (tlast early),
    and discard_beats more beats follow without tuser. ref_break_lines breaks
    the reference returned during this frame after that many complete lines.
    core_reset puts a core reset before the frame's start, so it has no
    reference.
    """

    def __init__(self, config, pixels, early_sof_line=None,
                 length_error_line=None, short_beats=3, discard_beats=0,
                 ref_break_lines=None, core_reset=False):
        if len(pixels) != config.height:
            raise ValueError("frame has %d lines, geometry %d" % (len(pixels), config.height))
        if any(len(row) != config.width for row in pixels):
            raise ValueError("line length differs from geometry width %d" % config.width)
        if early_sof_line is not None and length_error_line is not None:
            raise ValueError("one framing event per frame")
        for line in (early_sof_line, length_error_line):
            if line is not None and not 0 < line < config.height:
                raise ValueError("framing event outside the frame")
        if length_error_line is not None and not 0 < short_beats < config.width // 8:
            raise ValueError("short line must end before its last beat")
        self.config = config
        self.pixels = [bytes(row) for row in pixels]
        self.early_sof_line = early_sof_line
        self.length_error_line = length_error_line
        self.short_beats = short_beats
        self.discard_beats = discard_beats
        self.ref_break_lines = ref_break_lines
        self.core_reset = core_reset

    @property
    def whole(self):
        return self.early_sof_line is None and self.length_error_line is None

    @property
    def complete_lines(self):
        if self.early_sof_line is not None:
            return self.early_sof_line
        if self.length_error_line is not None:
            return self.length_error_line
        return self.config.height

    def pix_beats(self):
        """Beats on pix_ as (tlast, tuser, data) for this frame."""
        beats_per_line = self.config.width // 8
        beats = []

        def line_beats(row, count, last_on):
            for b in range(count):
                data = int.from_bytes(row[8 * b:8 * b + 8], "little")
                beats.append([1 if b == last_on else 0, 0, data])

        for y in range(self.complete_lines):
            line_beats(self.pixels[y], beats_per_line, beats_per_line - 1)

        # Short line, then beats that the input drops until the next tuser
        if self.length_error_line is not None:
            y = self.length_error_line
            line_beats(self.pixels[y], self.short_beats, self.short_beats - 1)
            position = self.short_beats
            for _ in range(self.discard_beats):
                row = self.pixels[y % self.config.height]
                data = int.from_bytes(row[8 * position:8 * position + 8], "little")
                beats.append([1 if position == beats_per_line - 1 else 0, 0, data])
                position += 1
                if position == beats_per_line:
                    position = 0
                    y += 1

        beats[0][1] = 1
        return [tuple(beat) for beat in beats]


# DECIMATION
def decimate(rows, width):
    """4x4 average with rounding half up over groups of four complete rows."""
    quarter = []
    for j in range(len(rows) // 4):
        r0, r1, r2, r3 = rows[4 * j:4 * j + 4]
        column = [a + b + c + d for a, b, c, d in zip(r0, r1, r2, r3)]
        quarter.append(bytes((column[4 * i] + column[4 * i + 1] + column[4 * i + 2]
                              + column[4 * i + 3] + 8) >> 4 for i in range(width // 4)))
    return quarter


def padded(quarter, hq, hpad):
    # A cut frame stops at its last complete line, which no complete row reaches past
    return [quarter[min(y, hq - 1)] for y in range(hpad) if min(y, hq - 1) < len(quarter)]


# SEARCH
def candidate_valid(bx, by, dx, dy, wq, hpad):
    if not (-DX_MAX <= dx <= DX_MAX and -DY_MAX <= dy <= DY_MAX):
        return False
    x0 = 8 * bx + dx
    y0 = 8 * by + dy
    return x0 >= 0 and x0 + 7 <= wq - 1 and y0 >= 0 and y0 + 7 <= hpad - 1


def raster_index(dx, dy):
    return (dy + DY_MAX) * (2 * DX_MAX + 1) + (dx + DX_MAX)


def block_rows(picture, bx, by):
    x0 = 8 * bx
    return [picture[8 * by + r][x0:x0 + 8] for r in range(8)]


def block_sad(current, reference, x0, y0):
    total = 0
    for r in range(8):
        total += sum(map(abs, map(sub, current[r], reference[y0 + r][x0:x0 + 8])))
    return total


def search_block(cur_pad, ref_pad, bx, by, wq, hpad):
    """Returns (best_sad, dx, dy, zero_sad) over the valid candidates.

    Candidates are visited in raster order and the best is replaced only by a
    strictly lower SAD, so ties go to the lower raster index.
    """
    current = block_rows(cur_pad, bx, by)
    dx_low = max(-DX_MAX, -8 * bx)
    dx_high = min(DX_MAX, wq - 8 - 8 * bx)
    best = None
    zero_sad = None
    for dy in range(-DY_MAX, DY_MAX + 1):
        y0 = 8 * by + dy
        if y0 < 0 or y0 + 7 > hpad - 1:
            continue
        for dx in range(dx_low, dx_high + 1):
            sad = block_sad(current, ref_pad, 8 * bx + dx, y0)
            if best is None or sad < best[0]:
                best = (sad, dx, dy)
            if dx == 0 and dy == 0:
                zero_sad = sad
    return best[0], best[1], best[2], zero_sad


# ACTIVITY
def block_variance(cur_pad, bx, by):
    values = b"".join(block_rows(cur_pad, bx, by))
    s1 = sum(values)
    s2 = sum(v * v for v in values)
    return (64 * s2 - s1 * s1) >> 12


# DECISION
def var_class(variance, cfg):
    for level, threshold in enumerate(cfg.var_thr):
        if variance < threshold:
            return level
    return 3


def decide(result, variance, hist_byte, history_valid, cfg):
    """Flags, quantizer offset and new history byte of one block.

    result is (best_sad, dx, dy, zero_sad, no_ref). Returns a dict of the
    record fields plus 'history', the byte written back.
    """
    best_sad, dx, dy, zero_sad, no_ref = result
    if not history_valid:
        hist_byte = 0
    last_change = (hist_byte >> 7) & 1
    count = hist_byte & 0x7F

    static_now = not no_ref and zero_sad <= cfg.static_thr
    count = min(count + 1, STATIC_COUNT_MAX) if static_now else 0
    static = int(static_now and count >= cfg.static_frames)
    change = int(bool(no_ref) or best_sad > cfg.change_thr)
    vclass = var_class(variance, cfg)
    index = (static << 4) | (change << 3) | (last_change << 2) | vclass
    return {
        "best_sad": best_sad,
        "dx": dx,
        "dy": dy,
        "variance": variance,
        "qoffset": cfg.qtable[index],
        "no_ref": int(bool(no_ref)),
        "static": static,
        "change": change,
        "qindex": index,
        "history": (change << 7) | count,
    }


# RECORDS
def block_record(bx, by, fields):
    return ((REC_BLOCK << 62)
            | ((bx & 0x7F) << 55)
            | ((by & 0x3F) << 49)
            | ((fields["best_sad"] & 0x3FFF) << 35)
            | (((fields["dx"] + DX_MAX) & 0x7F) << 28)
            | (((fields["dy"] + DY_MAX) & 0x1F) << 23)
            | ((fields["variance"] & 0xFFFF) << 7)
            | ((fields["qoffset"] & 0xF) << 3)
            | (fields["no_ref"] << 2)
            | (fields["static"] << 1)
            | fields["change"])


def frame_record(tag, short, no_ref, ref_lost, scene, scene_count, blocks):
    return ((REC_FRAME << 62)
            | ((tag & 0xFF) << 54)
            | (int(short) << 53)
            | (int(no_ref) << 52)
            | (int(ref_lost) << 51)
            | (int(scene) << 50)
            | ((scene_count & 0xFFF) << 38)
            | ((blocks & 0xFFF) << 26))


def decode_record(tlast, data):
    if (data >> 62) == REC_FRAME:
        return ("frame tag=%d short=%d no_ref=%d ref_lost=%d scene=%d count=%d blocks=%d tlast=%d"
                % ((data >> 54) & 0xFF, (data >> 53) & 1, (data >> 52) & 1, (data >> 51) & 1,
                   (data >> 50) & 1, (data >> 38) & 0xFFF, (data >> 26) & 0xFFF, tlast))
    qoffset = (data >> 3) & 0xF
    return ("block bx=%d by=%d sad=%d dx=%d dy=%d var=%d q=%d no_ref=%d static=%d change=%d tlast=%d"
            % ((data >> 55) & 0x7F, (data >> 49) & 0x3F, (data >> 35) & 0x3FFF,
               ((data >> 28) & 0x7F) - DX_MAX, ((data >> 23) & 0x1F) - DY_MAX,
               (data >> 7) & 0xFFFF, qoffset - 16 if qoffset & 8 else qoffset,
               (data >> 2) & 1, (data >> 1) & 1, data & 1, tlast))


# FRAME SEQUENCE
class FrameResult:
    def __init__(self, tag, has_ref):
        self.tag = tag
        self.has_ref = has_ref
        self.dec_beats = []    # (tlast, tuser[8:0], data)
        self.records = []      # (tlast, data)
        self.blocks = []       # (bx, by, fields)
        self.ref_lost = False
        self.quarter = []


# Quarter line and word of the beats whose tag field carries an upper byte of the frame
# number, with the byte's lowest bit.
NUMBER_FIELDS = {(0, 1): 8, (1, 0): 16, (1, 1): 24}


class PauModel:
    # number_fields=False gives every beat the tag, as the case files hold it: their tags
    # count from the case's own base, and the testbench writes the block's number bytes.
    def __init__(self, first_number=0, number_fields=True):
        self.number = first_number & 0xFFFFFFFF
        self.number_fields = number_fields
        self.previous = None    # (wblk, hrow, quarter lines) of the last whole frame
        self.history = {}

    def core_reset(self):
        """A core reset keeps the frame number counter and drops the reference."""
        self.previous = None

    def run(self, frames):
        return [self.run_frame(frame) for frame in frames]

    def run_frame(self, frame):
        cfg = frame.config
        if frame.core_reset:
            self.core_reset()
        number = self.number
        tag = number & 0xFF
        self.number = (self.number + 1) & 0xFFFFFFFF

        has_ref = (self.previous is not None
                   and self.previous[0] == cfg.wblk and self.previous[1] == cfg.hrow)
        reference = self.previous[2] if has_ref else None
        result = FrameResult(tag, has_ref)

        # Decimated lines
        quarter = decimate(frame.pixels[:frame.complete_lines], cfg.width)
        result.quarter = quarter
        first = True
        for index, line in enumerate(quarter):
            for word in range(cfg.wblk):
                data = int.from_bytes(line[16 * word:16 * word + 16], "little")
                field = tag
                if self.number_fields and (index, word) in NUMBER_FIELDS:
                    field = (number >> NUMBER_FIELDS[(index, word)]) & 0xFF
                tuser = (field << 1) | int(first)
                result.dec_beats.append((int(word == cfg.wblk - 1), tuser, data))
                first = False

        # Reference as the search sees it
        ref_pad = None
        break_lines = None
        if has_ref:
            ref_pad = padded(reference, cfg.hq, cfg.hpad)
            if frame.ref_break_lines is not None and frame.ref_break_lines < cfg.hq:
                # A cut frame may close before the break arrives
                if not frame.whole:
                    raise ValueError("broken reference in a cut frame has no fixed outcome")
                break_lines = frame.ref_break_lines
                result.ref_lost = True

        # Blocks of the complete rows
        scene_count = 0
        complete_rows = [row for row in range(cfg.block_rows)
                         if 8 * row + cfg.row_lines(row) <= len(quarter)]
        cur_pad = padded(quarter, cfg.hq, cfg.hpad) if complete_rows else None
        for by in complete_rows:
            searched = has_ref and (break_lines is None
                                    or min(cfg.hq, 8 * by + 16) <= break_lines)
            for bx in range(cfg.blocks_wide):
                if searched:
                    best_sad, dx, dy, zero_sad = search_block(cur_pad, ref_pad, bx, by,
                                                              cfg.wq, cfg.hpad)
                    outcome = (best_sad, dx, dy, zero_sad, False)
                else:
                    outcome = (0, 0, 0, 0, True)
                variance = block_variance(cur_pad, bx, by)
                index = by * cfg.blocks_wide + bx
                fields = decide(outcome, variance, self.history.get(index, 0), has_ref, cfg)
                self.history[index] = fields["history"]
                scene_count += fields["change"]
                result.blocks.append((bx, by, fields))
                result.records.append((0, block_record(bx, by, fields)))

        # Frame record
        blocks = len(result.blocks)
        result.records.append((1, frame_record(tag, not frame.whole, not has_ref,
                                               result.ref_lost, scene_count >= cfg.scene_thr,
                                               scene_count, blocks)))

        self.previous = (cfg.wblk, cfg.hrow, quarter) if frame.whole else None
        return result


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if set(line) == {"F"}:
                break
            values.append(int(line, 16))
    return values


def main(argv):
    if len(argv) != 2:
        sys.stderr.write("usage: pau_model.py REC_HEX\n")
        return 2
    for value in read_hex(argv[1]):
        print(decode_record(value >> 64, value & ((1 << 64) - 1)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
