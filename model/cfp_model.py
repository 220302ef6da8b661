# ===========================================================================
# cfp_model.py: bit-exact reference model of the cfp_top pixel path
# ===========================================================================

from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

AXIAL_COEF_RESET = {
    3: (128, 64, 0, 0),
    5: (96, 64, 16, 0),
    7: (80, 56, 24, 8),
}

R1_LO = -(1 << 19)
R1_HI = (1 << 19) - 1
R0_LO = 0
R0_HI = (1 << 24) - 1
LIMITS = ((R1_LO, R1_HI), (R1_LO, R1_HI), (R0_LO, R0_HI))

CORDIC_ANGLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_GAIN = 26981
PRIOR_COUNT_LIMIT = (1 << 20) - 1

LINE_LEN_MIN = 16
LINE_LEN_MAX = 512


# ---------------------------------------------------------------------------
# Register set
# ---------------------------------------------------------------------------

@dataclass
class Config:
    taps: int = 5
    color_en: int = 1
    persist_en: int = 1
    axial_coef: list = None
    lat_w: list = field(default_factory=lambda: [64, 128, 64])
    persist_w: int = 63
    power_min: int = 0
    var_max: int = 255
    wall_min: int = 0
    bmode_max: int = 0xFFFF
    line_len: int = 512

    def __post_init__(self):
        if self.taps not in AXIAL_COEF_RESET:
            raise ValueError(f"AXIAL_TAPS must be 3, 5 or 7, not {self.taps}")
        if self.axial_coef is None:
            self.axial_coef = list(AXIAL_COEF_RESET[self.taps])


@dataclass(frozen=True)
class _Settings:
    color_en: int
    persist_en: int
    axial_coef: tuple
    lat_w: tuple
    persist_w: int
    power_min: int
    var_max: int
    wall_min: int
    bmode_max: int
    line_len: int


def _settings(cfg, taps):
    # Stored register values: field widths, LINE_LEN clamp, reserved taps read 0.
    h = (taps - 1) // 2
    coef = [c & 0xFF for c in cfg.axial_coef[:h + 1]]
    coef += [0] * (4 - len(coef))
    return _Settings(
        color_en=cfg.color_en & 1,
        persist_en=cfg.persist_en & 1,
        axial_coef=tuple(coef),
        lat_w=tuple(w & 0xFF for w in cfg.lat_w),
        persist_w=cfg.persist_w & 0xFF,
        power_min=cfg.power_min & 0xFF,
        var_max=cfg.var_max & 0xFF,
        wall_min=cfg.wall_min & 0xFF,
        bmode_max=cfg.bmode_max & 0xFFFF,
        line_len=min(max(cfg.line_len, LINE_LEN_MIN), LINE_LEN_MAX),
    )


# ---------------------------------------------------------------------------
# Field helpers
# ---------------------------------------------------------------------------

def sat(v, lo, hi):
    return lo if v < lo else hi if v > hi else v


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def unpack_corr(word):
    return signed(word, 20), signed(word >> 20, 20), (word >> 40) & 0xFFFFFF


def pack_corr(r1re, r1im, r0):
    return (r1re & 0xFFFFF) | (r1im & 0xFFFFF) << 20 | (r0 & 0xFFFFFF) << 40


def pack_frame_word(p0, pim, pre, par, sof):
    return (p0 & 0x3FFFFF) | (pim & 0xFFFFF) << 22 | (pre & 0xFFFFF) << 42 \
        | (par & 1) << 62 | (sof & 1) << 63


def unpack_frame_word(word):
    return {
        "p0": word & 0x3FFFFF,
        "pim": signed(word >> 22, 20),
        "pre": signed(word >> 42, 20),
        "par": (word >> 62) & 1,
        "sof": (word >> 63) & 1,
    }


def pack_color(vel, var, pcode, flag):
    return (vel & 0xFF) | (var & 0xFF) << 8 | (pcode & 0xFF) << 16 | (flag & 1) << 24


def unpack_color(word):
    return {
        "vel": signed(word, 8),
        "var": (word >> 8) & 0xFF,
        "pcode": (word >> 16) & 0xFF,
        "flag": (word >> 24) & 1,
    }


# ---------------------------------------------------------------------------
# Axial FIR
# ---------------------------------------------------------------------------

def axial_line(samples, coef, taps, lo, hi):
    h = (taps - 1) // 2
    n = len(samples)
    padded = [samples[0]] * h + list(samples) + [samples[-1]] * h
    out = []
    for j in range(h, n + h):
        acc = coef[0] * padded[j]
        for k in range(1, h + 1):
            acc += coef[k] * (padded[j - k] + padded[j + k])
        out.append(sat((acc + 128) >> 8, lo, hi))
    return out


# ---------------------------------------------------------------------------
# Lateral filter
# ---------------------------------------------------------------------------

def lateral_line(line_n, line_n1, line_n2, number, weight, lo, hi):
    # Lateral sources by line number in the frame
    if number == 0:
        source1 = source2 = line_n
    elif number == 1:
        source1 = source2 = line_n1
    else:
        source1, source2 = line_n1, line_n2
    w0, w1, w2 = weight
    return [sat((w0 * a + w1 * b1 + w2 * b2 + 128) >> 8, lo, hi)
            for a, b1, b2 in zip(line_n, source1, source2)]


# ---------------------------------------------------------------------------
# Persistence
# ---------------------------------------------------------------------------

def persist_step(s, pp, w):
    e = s - pp
    return pp + ((w * e + (255 if e > 0 else 0)) >> 8)


# ---------------------------------------------------------------------------
# Velocity, variance and power code
# ---------------------------------------------------------------------------

def cordic(re, im):
    # 22-bit x and y never wrap: |x|, |y| stay below 1.65 * sqrt(2) * 2^19.
    if re < 0:
        x, y, z = -re, -im, 32768
    else:
        x, y, z = re, im, 0
    for i, angle in enumerate(CORDIC_ANGLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    vel = (((z + 128) & 0xFFFF) >> 8)
    if vel >= 128:
        vel -= 256
    return vel, x


def variance(m, r0p):
    r0k = (r0p * CORDIC_GAIN) >> 14
    q = 255 if r0k == 0 else min(255, (255 * m) // r0k)
    return 255 - q


def power_code(r0p):
    if r0p == 0:
        return 0
    e = r0p.bit_length() - 1
    t = (r0p >> (e - 3)) & 7 if e >= 3 else (r0p << (3 - e)) & 7
    return 8 * e + t


def estimate(pre, pim, r0p):
    vel, m = cordic(pre, pim)
    return vel, variance(m, r0p), power_code(r0p)


# ---------------------------------------------------------------------------
# Threshold and arbitration
# ---------------------------------------------------------------------------

def threshold(vel, var, pcode, bmode, regs):
    flag = (regs.color_en == 1
            and pcode >= regs.power_min
            and var <= regs.var_max
            and abs(vel) >= regs.wall_min
            and bmode <= regs.bmode_max)
    if not flag:
        return pack_color(0, 0, pcode, 0)
    return pack_color(vel, var, pcode, 1)


# ---------------------------------------------------------------------------
# Input alignment
# ---------------------------------------------------------------------------

class _Line:
    __slots__ = ("frame", "number", "corr", "bmode", "closed", "error_at")

    def __init__(self, frame, number):
        self.frame = frame
        self.number = number
        self.corr = []
        self.bmode = []
        self.closed = False
        self.error_at = None


def align(corr_beats, bmode_beats, line_len_of):
    # Returns lines in order, the number of frames started and the framing
    # error count.
    lines = []
    line = None
    frames = 0
    framing_errors = 0
    locked = False
    x = 0
    line_len = LINE_LEN_MAX
    ci = bi = 0
    nc = len(corr_beats)
    nb = len(bmode_beats)

    while True:
        # Discard before lock, per input
        if not locked:
            while ci < nc and not corr_beats[ci][2]:
                ci += 1
            while bi < nb and not bmode_beats[bi][2]:
                bi += 1
        if ci >= nc or bi >= nb:
            break
        c_data, c_last, c_user = corr_beats[ci]
        b_data, b_last, b_user = bmode_beats[bi]
        ci += 1
        bi += 1

        # Frame and line start
        if not locked:
            locked = True
            start = True
        else:
            # Both beats with tuser at x = 0 start a frame
            start = x == 0 and bool(c_user and b_user)
        if start:
            line_len = line_len_of(frames)
            line = _Line(frames, 0)
            lines.append(line)
            frames += 1
        elif x == 0:
            line = _Line(line.frame, line.number + 1)
            lines.append(line)
        line.corr.append(c_data)
        line.bmode.append(b_data & 0xFFFF)

        # Framing check
        last = x == line_len - 1
        correct = (bool(c_last) == last and bool(b_last) == last
                   and bool(c_user) == bool(b_user)
                   and (x == 0 or not c_user))
        if not correct:
            framing_errors += 1
            line.closed = True
            line.error_at = x
            locked = False
            x = 0
            # A tuser beat that does not start this pixel's frame stays at
            # its input's head for the next lock
            if not start:
                if c_user:
                    ci -= 1
                if b_user:
                    bi -= 1
        elif last:
            line.closed = True
            x = 0
        else:
            x += 1

    return lines, frames, framing_errors


# ---------------------------------------------------------------------------
# Frame-read stream
# ---------------------------------------------------------------------------

class _FrameRead:
    # Returned words in order; a callable return is re-evaluated on the
    # words written so far whenever the known part runs out.

    def __init__(self, written, frame_memory):
        self.written = written
        self.memory = frame_memory
        self.words = written if frame_memory is None else []
        self.source_len = 0
        self.pointer = 0

    def head(self):
        if self.pointer < len(self.words):
            return self.words[self.pointer]
        if self.memory is None or len(self.written) == self.source_len:
            return None
        returned = [w & (2**64 - 1) for w in self.memory(list(self.written))]
        if returned[:self.pointer] != self.words[:self.pointer]:
            raise ValueError("frame_memory must extend its earlier return")
        self.words = returned
        self.source_len = len(self.written)
        return self.head()

    def pop(self):
        self.pointer += 1


# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

@dataclass
class Result:
    color: list = field(default_factory=list)
    frame_words: list = field(default_factory=list)
    framing_errors: int = 0
    prior_errors: int = 0
    frames: int = 0
    stalled: bool = False
    axial: list = field(default_factory=list)
    lateral: list = field(default_factory=list)
    persisted: list = field(default_factory=list)
    prior: list = field(default_factory=list)
    frame: list = field(default_factory=list)
    bmode: list = field(default_factory=list)


# ---------------------------------------------------------------------------
# Prior frame alignment
# ---------------------------------------------------------------------------

class _Stall(Exception):
    pass


class _PriorAlign:
    PRIOR, DRAIN = range(2)

    def __init__(self, frame_read):
        self.read = frame_read
        self.mode = None
        self.frame = -1
        self.returned = -1
        self.counted = False
        self.limit = 0
        self.errors = 0

    def _of(self, word):
        # A returned word belongs to the first frame from the last one
        # returned on that has its parity
        ahead = ((word >> 62) & 1) != (self.returned & 1)
        return self.returned + ahead, ahead and not word >> 63

    def _pop(self, word):
        frame, lost = self._of(word)
        if lost and not self.counted:
            self.errors += 1
        self.returned = frame
        self.counted = False
        self.read.pop()

    def _fault(self):
        if not self.counted:
            self.errors += 1
        self.counted = True

    def _drain(self):
        while True:
            word = self.read.head()
            if word is None or self._of(word)[0] >= self.frame:
                return
            self._pop(word)

    def end_frame(self):
        if self.mode == self.DRAIN:
            self._drain()

    def start_frame(self, frame, eligible, prior_count):
        self.frame = frame
        self.limit = prior_count
        if not eligible:
            self.mode = self.DRAIN
            self._drain()
            return None

        # Older words go, then the first word of frame - 1 decides
        while True:
            word = self.read.head()
            if word is None:
                raise _Stall
            if self._of(word)[0] >= frame - 1:
                break
            self._pop(word)
        if self._of(word)[0] == frame - 1 and word >> 63:
            self._pop(word)
            self.mode = self.PRIOR
            return word
        self._fault()
        self.mode = self.DRAIN
        self._drain()
        return None

    def next_pixel(self, index):
        if self.mode != self.PRIOR:
            return None
        if index >= self.limit:
            self.mode = self.DRAIN
            self._drain()
            return None
        word = self.read.head()
        if word is None:
            raise _Stall
        if word >> 63 or self._of(word)[0] != self.frame - 1:
            self._fault()
            self.mode = self.DRAIN
            self._drain()
            return None
        self._pop(word)
        return word


# ---------------------------------------------------------------------------
# Whole pixel path
# ---------------------------------------------------------------------------

def simulate(corr_beats, bmode_beats, frame_config, taps=5, frame_memory=None):
    if taps not in AXIAL_COEF_RESET:
        raise ValueError(f"AXIAL_TAPS must be 3, 5 or 7, not {taps}")
    h = (taps - 1) // 2

    settings_cache = {}

    def settings(f):
        if f not in settings_cache:
            cfg = frame_config(f) if callable(frame_config) else frame_config
            settings_cache[f] = _settings(cfg, taps)
        return settings_cache[f]

    lines, frames, framing_errors = align(
        corr_beats, bmode_beats, lambda f: settings(f).line_len)

    result = Result()
    written = result.frame_words
    alignment = _PriorAlign(_FrameRead(written, frame_memory))
    frame_count = []
    frame = -1
    regs = None
    above1 = above2 = None
    serial = 0

    try:
        for line in lines:
            # Frame start
            if line.frame != frame:
                alignment.end_frame()
                frame = line.frame
                regs = settings(frame)
                frame_count.append(0)
                index = 0
                above1 = above2 = None

            # Axial FIR
            fields = [unpack_corr(word) for word in line.corr]
            axial = [axial_line([v[c] for v in fields], regs.axial_coef, taps, *LIMITS[c])
                     for c in range(3)]

            # Lateral filter
            lateral = [lateral_line(axial[c],
                                    above1[c] if above1 else None,
                                    above2[c] if above2 else None,
                                    line.number, regs.lat_w, *LIMITS[c])
                       for c in range(3)]
            above2 = above1
            above1 = axial

            # The last h pixels of an open line wait for beats that never came
            count = len(line.corr) if line.closed else max(len(line.corr) - h, 0)
            w = regs.persist_w + 1

            for j in range(count):
                # Prior word
                if index == 0:
                    eligible = (frame >= 1
                                and regs.line_len == settings(frame - 1).line_len
                                and frame_count[frame - 1] < PRIOR_COUNT_LIMIT)
                    prior = alignment.start_frame(
                        frame, eligible, frame_count[frame - 1] if frame else 0)
                else:
                    prior = alignment.next_pixel(index)

                # Persistence
                sre, sim, sr0 = lateral[0][j], lateral[1][j], lateral[2][j]
                s0 = sr0 >> 2
                if prior is not None and regs.persist_en:
                    pp = unpack_frame_word(prior)
                    pre = persist_step(sre, pp["pre"], w)
                    pim = persist_step(sim, pp["pim"], w)
                    p0 = persist_step(s0, pp["p0"], w)
                else:
                    pre, pim, p0 = sre, sim, s0
                sof = 1 if index == 0 else 0
                written.append(pack_frame_word(p0, pim, pre, frame & 1, sof))

                # Estimator and threshold
                vel, var, pcode = estimate(pre, pim, p0 << 2)
                color = threshold(vel, var, pcode, line.bmode[j], regs)
                eol = 1 if line.closed and j == len(line.corr) - 1 else 0
                result.color.append((color, eol, sof))

                # Debug arrays
                result.axial.append((axial[0][j], axial[1][j], axial[2][j]))
                result.lateral.append((sre, sim, sr0))
                result.persisted.append((pre, pim, p0))
                result.prior.append(prior is not None)
                result.frame.append(frame)
                result.bmode.append(line.bmode[j])

                frame_count[frame] += 1
                index += 1
                serial += 1
        alignment.end_frame()
        result.frames = frames
        result.framing_errors = framing_errors
    except _Stall:
        # Counts as far as the pixel that holds the pipeline
        result.stalled = True
        result.frames = frame + 1
        result.framing_errors = _errors_before(lines, serial)

    result.prior_errors = alignment.errors
    return result


def _errors_before(lines, serial):
    errors = 0
    seen = 0
    for line in lines:
        if seen > serial:
            break
        if line.error_at is not None and seen + line.error_at <= serial:
            errors += 1
        seen += len(line.corr)
    return errors


# ---------------------------------------------------------------------------
# Stream builders
# ---------------------------------------------------------------------------

def frame_beats(frames):
    # frames: list of frames, each a list of lines of (corr_word, bmode) pairs
    corr = []
    bmode = []
    for lines in frames:
        for n, line in enumerate(lines):
            for x, (c, b) in enumerate(line):
                last = 1 if x == len(line) - 1 else 0
                user = 1 if n == 0 and x == 0 else 0
                corr.append((c, last, user))
                bmode.append((b, last, user))
    return corr, bmode
