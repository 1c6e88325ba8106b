"""Stream-level model of ipred: registers, descriptors, stores, reconstruction and output beats."""

import vvc_intra as vi

KIND_PICTURE = 1
KIND_CTU = 2
KIND_TU = 3
KIND_END = 4

SOURCE_INTRA = 0
SOURCE_MIP = 1
SOURCE_INTER = 2
SOURCE_BLOCK_COPY = 3

ADDRESS_ID = 0x000
ADDRESS_COMMIT = 0x004
ADDRESS_PICTURE_SIZE = 0x008
ADDRESS_CODING = 0x00C
ADDRESS_STATUS = 0x010
ADDRESS_TU_COUNT = 0x014
ADDRESS_ACTIVE_SIZE = 0x018
ADDRESS_LMCS_PIVOT = 0x100
ADDRESS_LMCS_SCALE = 0x180
ADDRESS_LMCS_CHROMA_SCALE = 0x200

ID_VALUE = 0x49500100
MAX_WIDTH = 6144

# writable registers and their field masks
WRITABLE = {ADDRESS_PICTURE_SIZE: 0x1FFF1FFF, ADDRESS_CODING: 0x00FF0333}
WRITABLE.update({ADDRESS_LMCS_PIVOT + 4 * i: 0x7FF for i in range(17)})
WRITABLE.update({ADDRESS_LMCS_SCALE + 4 * i: 0x3FFF for i in range(16)})
WRITABLE.update({ADDRESS_LMCS_CHROMA_SCALE + 4 * i: 0xFFFF for i in range(16)})


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def pack_samples(samples, bits=10):
    word = 0
    for index, value in enumerate(samples):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def unpack_residuals(beat):
    values = []
    for index in range(16):
        value = (beat >> (16 * index)) & 0xFFFF
        values.append(value - 0x10000 if value & 0x8000 else value)
    return values


def boundary_beat_count(width, height):
    """Beats of a MIP boundary; a partial last beat is padded with zero samples."""
    return (width + height + 7) // 8


def stand_in_mip(boundary, width, height):
    """Testbench stand-in for the MIP unit (not MIP): pred[y][x] = (top[x] + left[y] + 1) >> 1."""
    top, left = boundary[:width], boundary[width:width + height]
    return [(top[x] + left[y] + 1) >> 1 for y in range(height) for x in range(width)]


class Config:
    """The copy of the registers that the core takes at a picture start."""

    def __init__(self, registers):
        size = registers[ADDRESS_PICTURE_SIZE]
        coding = registers[ADDRESS_CODING]
        self.width = field(size, 12, 0)
        self.height = field(size, 28, 16)
        self.ctu_log2 = field(coding, 1, 0) + 5
        self.ctu_size = 1 << self.ctu_log2
        self.dual_tree = bool(field(coding, 4, 4))
        self.collocated = bool(field(coding, 5, 5))
        self.lmcs = bool(field(coding, 8, 8))
        self.chroma_scaling = self.lmcs and bool(field(coding, 9, 9))
        self.tables = vi.LmcsTables(
            field(coding, 19, 16), field(coding, 23, 20),
            [registers[ADDRESS_LMCS_PIVOT + 4 * i] for i in range(17)],
            [registers[ADDRESS_LMCS_SCALE + 4 * i] for i in range(16)],
            [registers[ADDRESS_LMCS_CHROMA_SCALE + 4 * i] for i in range(16)])
        assert self.ctu_log2 <= 7, "CTU size field 3 is reserved"
        assert 0 < self.width <= MAX_WIDTH and self.width % 8 == 0, "picture width %d" % self.width
        assert 0 < self.height and self.height % 8 == 0, "picture height %d" % self.height


class TransformUnit:
    """Fields of a TU descriptor."""

    def __init__(self, word, ordinal):
        self.ordinal = ordinal
        self.cidx = field(word, 59, 58)
        self.x = field(word, 57, 53) * 4
        self.y = field(word, 52, 48) * 4
        self.log2w = field(word, 47, 45)
        self.log2h = field(word, 44, 42)
        self.source = field(word, 41, 40)
        self.mode = field(word, 39, 33)
        self.reference_line = field(word, 32, 31)
        self.isp = field(word, 30, 29)
        self.coded = field(word, 28, 25)
        self.width = 1 << self.log2w
        self.height = 1 << self.log2h


class PredictionRequest:
    """What the block asks of the external prediction source for one TU."""

    def __init__(self, unit, picture_x, picture_y, boundary):
        self.ordinal = unit.ordinal
        self.cidx = unit.cidx
        self.source = unit.source
        self.width = unit.width
        self.height = unit.height
        self.picture_x = picture_x
        self.picture_y = picture_y
        self.boundary = boundary


class BlockModel:
    """Reference of the whole block; run() plays descriptors, residuals and external predictions."""

    def __init__(self):
        self.registers = {address: 0 for address in WRITABLE}
        self.commit = False
        self.pictures_done = 0
        self.tus_done = 0
        self.active_size = 0
        self.config = None

    def write_register(self, address, data):
        if address in WRITABLE:
            self.registers[address] = data & WRITABLE[address]
        elif address == ADDRESS_COMMIT and data & 1:
            self.commit = True

    def fabric_reset(self):
        self.registers = {address: 0 for address in WRITABLE}
        self.commit = False

    def read_register(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_COMMIT:
            return int(self.commit)
        if address == ADDRESS_STATUS:
            return (self.pictures_done & 0xFFFF) << 16
        if address == ADDRESS_TU_COUNT:
            return self.tus_done & 0xFFFFFFFF
        if address == ADDRESS_ACTIVE_SIZE:
            return self.active_size
        return self.registers.get(address, 0)

    # stream

    def run(self, descriptors, residual_beats, prediction_source, writes=()):
        """Play descriptors in order; writes are (descriptor index, address, data) made before that descriptor.
        prediction_source(PredictionRequest) returns W*H samples in raster order for MIP, inter and block-copy TUs.
        Returns (recon beats, boundary beats) as integers of 96 and 80 bits. last_read then maps the
        descriptor index of each TU to that of the latest earlier TU whose samples lie in its
        reference lines, or to None."""
        self.recon_beats = []
        self.bound_beats = []
        self.last_read = {}
        self.residuals = iter(residual_beats)
        self.prediction_source = prediction_source
        pending = sorted(writes, key=lambda write: write[0])
        position = 0
        for index, word in enumerate(descriptors):
            while position < len(pending) and pending[position][0] <= index:
                self.write_register(pending[position][1], pending[position][2])
                position += 1
            kind = field(word, 63, 60)
            if kind == KIND_PICTURE:
                self._start_picture()
            elif kind == KIND_CTU:
                self._start_ctu(word)
            elif kind == KIND_TU:
                self._transform_unit(TransformUnit(word, index))
            elif kind == KIND_END:
                self.pictures_done += 1
                self.config = None
        leftover = next(self.residuals, None)
        assert leftover is None, "residual beats left over"
        return self.recon_beats, self.bound_beats

    def _start_picture(self):
        # a start without a commit would wait for ever, so a case must commit before its PICTURE
        assert self.commit, "picture start without a commit"
        self.commit = False
        config = Config(self.registers)
        self.config = config
        self.active_size = self.registers[ADDRESS_PICTURE_SIZE]
        self.ctu = None
        widths = (config.width, config.width // 2, config.width // 2)
        heights = (config.height, config.height // 2, config.height // 2)
        self.plane_size = list(zip(widths, heights))
        self.store = [[[0] * w for _ in range(h)] for w, h in self.plane_size]
        self.written = [[bytearray(w) for _ in range(h)] for w, h in self.plane_size]
        self.owner = [[[-1] * w for _ in range(h)] for w, h in self.plane_size]

    def _start_ctu(self, word):
        assert self.config is not None, "CTU outside a picture"
        self.ctu = {
            "column": field(word, 7, 0),
            "row": field(word, 15, 8),
            "left": bool(field(word, 16, 16)),
            "above": bool(field(word, 17, 17)),
            "above_right": bool(field(word, 18, 18)),
            "above_left": bool(field(word, 19, 19)),
        }
        assert self.ctu["column"] * self.config.ctu_size < self.config.width
        assert self.ctu["row"] * self.config.ctu_size < self.config.height

    # availability and store access

    def _ctu_size(self, cidx):
        return self.config.ctu_size >> (1 if cidx else 0)

    def available(self, cidx, x, y):
        """Availability of a reference sample at picture position (x, y) of component cidx for the current CTU."""
        width, height = self.plane_size[cidx]
        if x < 0 or y < 0 or x >= width or y >= height:
            return False
        size = self._ctu_size(cidx)
        column, row = x // size, y // size
        ctu = self.ctu
        if row == ctu["row"] and column == ctu["column"]:
            return bool(self.written[cidx][y][x])
        if row == ctu["row"] and column == ctu["column"] - 1:
            flag = ctu["left"]
        elif row == ctu["row"] - 1 and column == ctu["column"] - 1:
            flag = ctu["above_left"]
        elif row == ctu["row"] - 1 and column == ctu["column"]:
            flag = ctu["above"]
        elif row == ctu["row"] - 1 and column == ctu["column"] + 1:
            flag = ctu["above_right"]
        else:
            flag = False
        if flag:
            assert self.written[cidx][y][x], "flagged neighbour CTU sample (%d, %d) of component %d never written" % (x, y, cidx)
        return flag

    def sample(self, cidx, x, y):
        """Stored sample (mapped luma) at picture position; the CTU row above is visible only through its last row."""
        size = self._ctu_size(cidx)
        top = self.ctu["row"] * size
        assert y >= top - 1, "read of row %d above the line buffer row %d" % (y, top - 1)
        assert self.written[cidx][y][x], "read of unwritten sample (%d, %d) of component %d" % (x, y, cidx)
        return self.store[cidx][y][x]

    def reference_line(self, cidx, x0, y0, ref_w, ref_h, ref_line):
        """Reference samples and availability in substitution order."""
        positions = [(x0 - 1 - ref_line, y0 + j) for j in range(ref_h - 1, -2 - ref_line, -1)]
        positions += [(x0 + i, y0 - 1 - ref_line) for i in range(-ref_line, ref_w)]
        available = [self.available(cidx, x, y) for x, y in positions]
        samples = [self.sample(cidx, x, y) if flag else 0 for (x, y), flag in zip(positions, available)]
        for (x, y), flag in zip(positions, available):
            if flag and self.owner[cidx][y][x] != self.current:
                self.latest_read = max(self.latest_read, self.owner[cidx][y][x])
        return samples, available

    # TU processing

    def _transform_unit(self, unit):
        config = self.config
        assert self.ctu is not None, "TU before a CTU descriptor"
        cidx = unit.cidx
        assert cidx <= 2
        size = self._ctu_size(cidx)
        assert 2 <= unit.log2w <= (6 if cidx == 0 else 5) and 2 <= unit.log2h <= (6 if cidx == 0 else 5)
        assert unit.x + unit.width <= size and unit.y + unit.height <= size, "TU leaves its CTU"
        x0 = self.ctu["column"] * size + unit.x
        y0 = self.ctu["row"] * size + unit.y
        plane_w, plane_h = self.plane_size[cidx]
        assert x0 + unit.width <= plane_w and y0 + unit.height <= plane_h, "TU leaves the picture"

        intra = unit.source == SOURCE_INTRA
        isp = unit.isp if (intra and cidx == 0) else vi.ISP_NONE
        if isp:
            assert isp in (vi.ISP_HORIZONTAL, vi.ISP_VERTICAL)
            assert unit.width * unit.height > 16, "ISP on a 4x4 TU"
            assert unit.mode <= 66
        if intra and unit.mode in vi.CCLM_MODES:
            assert cidx != 0, "CCLM on luma"
        elif intra:
            assert unit.mode <= 66, "mode %d" % unit.mode
        ref_line = self._effective_reference_line(unit, isp)
        self.current = unit.ordinal
        self.latest_read = -1

        parts = self._partitions(unit, isp)
        external = None
        if not intra:
            external = self._external_prediction(unit, x0, y0)

        group = None
        for index, (dx, dy, width, height) in enumerate(parts):
            if intra and unit.mode in vi.CCLM_MODES:
                pred = self._cclm(unit, x0, y0)
            elif intra:
                if isp == vi.ISP_VERTICAL and width < 4:
                    if dx % 4 == 0:
                        group = self._intra(unit, x0 + dx, y0 + dy, 4, height, ref_line, isp)
                    pred = [row[dx % 4:dx % 4 + width] for row in group]
                else:
                    pred = self._intra(unit, x0 + dx, y0 + dy, width, height, ref_line, isp)
            else:
                pred = [row[dx:dx + width] for row in external[dy:dy + height]]

            coded = bool(unit.coded >> index & 1) if isp else bool(unit.coded & 1)
            residual = self._residual(width, height) if coded else [[0] * width for _ in range(height)]
            if cidx and config.chroma_scaling and width * height > 4:
                var_scale = self._var_scale(x0, y0)
                residual = [[vi.chroma_scale(value, var_scale) for value in row] for row in residual]

            recon = [[vi.clip1(p + r) for p, r in zip(prow, rrow)] for prow, rrow in zip(pred, residual)]
            for y in range(height):
                for x in range(width):
                    self.store[cidx][y0 + dy + y][x0 + dx + x] = recon[y][x]
                    self.written[cidx][y0 + dy + y][x0 + dx + x] = 1
                    self.owner[cidx][y0 + dy + y][x0 + dx + x] = unit.ordinal
            self._emit(cidx, unit.x + dx, unit.y + dy, recon)
            self.tus_done += 1
        self.last_read[unit.ordinal] = self.latest_read if self.latest_read >= 0 else None

    def _effective_reference_line(self, unit, isp):
        """Line 1 or 3 only for a luma intra TU, angular or DC, without ISP, below its CTU's top edge."""
        if unit.cidx != 0 or unit.source != SOURCE_INTRA or isp or unit.mode == vi.MODE_PLANAR:
            return 0
        if unit.y == 0:
            return 0
        assert unit.reference_line <= 2, "reference line field 3"
        return vi.REFERENCE_LINES[unit.reference_line]

    @staticmethod
    def _partitions(unit, isp):
        width, height = unit.width, unit.height
        if not isp:
            return [(0, 0, width, height)]
        count = 2 if (width, height) in ((4, 8), (8, 4)) else 4
        if isp == vi.ISP_HORIZONTAL:
            step = height // count
            return [(0, index * step, width, step) for index in range(count)]
        step = width // count
        return [(index * step, 0, step, height) for index in range(count)]

    def _residual(self, width, height):
        values = []
        for _ in range(width * height // 16):
            beat = next(self.residuals, None)
            assert beat is not None, "residual beats run out"
            values.extend(unpack_residuals(beat))
        return [values[y * width:(y + 1) * width] for y in range(height)]

    def _intra(self, unit, x0, y0, width, height, ref_line, isp):
        cidx = unit.cidx
        log2w, log2h = vi.log2(width), vi.log2(height)
        ref_w, ref_h = vi.reference_size(log2w, log2h, cidx, isp, unit.log2w, unit.log2h)
        samples, available = self.reference_line(cidx, x0, y0, ref_w, ref_h, ref_line)
        line = vi.substitute(samples, available)
        if vi.smoothing_needed(unit.mode, log2w, log2h, cidx, ref_line, isp):
            line = vi.smooth(line)
        top, left = vi.sides_from_line(line, ref_w, ref_h, ref_line)
        return vi.predict_intra(top, left, unit.mode, log2w, log2h, cidx, ref_line, isp, unit.log2w, unit.log2h)

    def _external_prediction(self, unit, x0, y0):
        boundary = None
        if unit.source == SOURCE_MIP:
            samples, available = self.reference_line(unit.cidx, x0, y0, unit.width, unit.height, 0)
            line = vi.substitute(samples, available)
            top, left = vi.sides_from_line(line, unit.width, unit.height, 0)
            boundary = top[1:unit.width + 1] + left[1:unit.height + 1]
            padded = boundary + [0] * (8 * boundary_beat_count(unit.width, unit.height) - len(boundary))
            for start in range(0, len(padded), 8):
                self.bound_beats.append(pack_samples(padded[start:start + 8]))
        flat = list(self.prediction_source(PredictionRequest(unit, x0, y0, boundary)))
        assert len(flat) == unit.width * unit.height
        assert all(0 <= value <= vi.MAX_SAMPLE for value in flat)
        if unit.source == SOURCE_INTER and unit.cidx == 0 and self.config.lmcs:
            flat = [vi.lmcs_forward(value, self.config.tables) for value in flat]
        return [flat[y * unit.width:(y + 1) * unit.width] for y in range(unit.height)]

    def _cclm(self, unit, x0, y0):
        cidx, width, height, mode = unit.cidx, unit.width, unit.height, unit.mode
        avail_left = self.available(cidx, x0 - 1, y0)
        avail_top = self.available(cidx, x0, y0 - 1)
        top_right = 0
        if mode == vi.MODE_LM_T and avail_top:
            while top_right < width and self.available(cidx, x0 + width + top_right, y0 - 1):
                top_right += 1
        left_below = 0
        if mode == vi.MODE_LM_L and avail_left:
            while left_below < height and self.available(cidx, x0 - 1, y0 + height + left_below):
                left_below += 1
        num_top, num_left = vi.cclm_sample_counts(mode, width, height, avail_left, avail_top, top_right, left_below)
        if num_top == 0 and num_left == 0:
            return [[vi.HALF_SAMPLE] * width for _ in range(height)]
        pick_top, pick_left = vi.cclm_pick_positions(mode, num_top, num_left, avail_left, avail_top)

        luma_x, luma_y = 2 * x0, 2 * y0
        ctu_top = luma_y % self.config.ctu_size == 0
        span_w = 2 * max(width, num_top) + 2
        span_h = 2 * max(height, num_left) + 2
        window = []
        for y in range(-vi.LUMA_MARGIN, span_h):
            row = []
            for x in range(-vi.LUMA_MARGIN, span_w):
                row.append(self._luma_for_cclm(luma_x + x, luma_y + y, x, y, avail_left, avail_top, ctu_top,
                                               2 * width, 2 * height, 2 * num_top, 2 * num_left))
            window.append(row)

        downsampled = vi.downsample_luma(window, width, height, avail_left, avail_top, self.config.collocated)
        selected_luma = vi.downsample_neighbours(window, pick_top, pick_left, avail_left, avail_top,
                                                 self.config.collocated, ctu_top)
        selected_chroma = [self.sample(cidx, x0 + x, y0 - 1) for x in pick_top]
        selected_chroma += [self.sample(cidx, x0 - 1, y0 + y) for y in pick_left]
        a, b, k = vi.cclm_parameters(selected_luma, selected_chroma)
        return vi.cclm_predict(downsampled, a, b, k)

    def _luma_for_cclm(self, x, y, dx, dy, avail_left, avail_top, ctu_top, width, height, top_span, left_span):
        """Window entry for CCLM, or None where the block holds no usable luma (a read of None is a model error)."""
        rows_above = 1 if ctu_top else 3
        if dx >= 0 and dy >= 0:
            usable = dx < width and dy < height
        elif dx >= 0:
            usable = avail_top and dy >= -rows_above and dx < max(width, top_span)
        elif dy >= 0:
            usable = avail_left and dy < max(height, left_span)
        else:
            usable = avail_left and avail_top and dy >= -rows_above
        plane_w, plane_h = self.plane_size[0]
        if not usable or x < 0 or y < 0 or x >= plane_w or y >= plane_h or not self.written[0][y][x]:
            return None
        return self.store[0][y][x]

    def _var_scale(self, x0, y0):
        """varScale of the VPDU (64x64, or the CTU when it is 32) holding the chroma TU at (x0, y0)."""
        config = self.config
        size = min(config.ctu_size, 64)
        vpdu_x = (2 * x0) // size * size
        vpdu_y = (2 * y0) // size * size
        plane_w, plane_h = self.plane_size[0]
        samples = []
        if self.available(0, vpdu_x - 1, vpdu_y):
            samples += [self.sample(0, vpdu_x - 1, min(vpdu_y + i, plane_h - 1)) for i in range(size)]
        if self.available(0, vpdu_x, vpdu_y - 1):
            samples += [self.sample(0, min(vpdu_x + i, plane_w - 1), vpdu_y - 1) for i in range(size)]
        return vi.lmcs_var_scale(vi.lmcs_average(samples), config.tables)

    def _emit(self, cidx, x, y, recon):
        height, width = len(recon), len(recon[0])
        flat = [value for row in recon for value in row]
        for start in range(0, width * height, 8):
            tag = (cidx << 14) | ((y + start // width) << 7) | (x + start % width)
            self.recon_beats.append((tag << 80) | pack_samples(flat[start:start + 8]))
