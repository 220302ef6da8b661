# ===========================================================================
# test_cfp_model.py: hand-worked checks of the pixel path model
# ===========================================================================

import math
import random
import time

import pytest

import cfp_model
from cfp_model import (
    Config,
    cordic,
    frame_beats,
    pack_corr,
    pack_frame_word,
    persist_step,
    power_code,
    simulate,
    unpack_color,
    variance,
)

L = 16


# ---------------------------------------------------------------------------
# Stream helpers
# ---------------------------------------------------------------------------

def flat_frame(lines, re=0, im=0, r0=0, bmode=0, line_len=L):
    return [[(pack_corr(re, im, r0), bmode)] * line_len for _ in range(lines)]


def line_frame(values, line_len=L):
    # One R1RE value per line, constant along the line
    return [[(pack_corr(v, 0, 0), 0)] * line_len for v in values]


def run(frames, config=None, **kwargs):
    corr, bmode = frame_beats(frames)
    return simulate(corr, bmode, config or Config(line_len=L), **kwargs)


def beats(items):
    # items: (r1re, bmode, tlast, tuser); both inputs share the framing
    corr = [(pack_corr(re, 0, 0), last, user) for re, _, last, user in items]
    bmode = [(b, last, user) for _, b, last, user in items]
    return corr, bmode


def line_items(count, first_user=False, last_at=None, value=0, bmode=0):
    last_at = count - 1 if last_at is None else last_at
    return [(value, bmode, 1 if x == last_at else 0, 1 if first_user and x == 0 else 0)
            for x in range(count)]


def frame_items(lines, value=0):
    items = []
    for n in range(lines):
        items += line_items(L, first_user=n == 0, value=value)
    return items


def real_part(values, start=0, stop=None):
    return [v[0] for v in values[start:stop]]


# ---------------------------------------------------------------------------
# Register set
# ---------------------------------------------------------------------------

def test_config_defaults():
    assert Config(taps=3).axial_coef == [128, 64, 0, 0]
    assert Config(taps=5).axial_coef == [96, 64, 16, 0]
    assert Config(taps=7).axial_coef == [80, 56, 24, 8]
    cfg = Config(taps=5)
    assert (cfg.color_en, cfg.persist_en) == (1, 1)
    assert cfg.lat_w == [64, 128, 64]
    assert cfg.persist_w == 63
    assert (cfg.power_min, cfg.var_max, cfg.wall_min) == (0, 255, 0)
    assert cfg.bmode_max == 0xFFFF
    assert cfg.line_len == 512


def test_line_len_clamp():
    corr, bmode = beats(frame_items(2))
    low = simulate(corr, bmode, Config(line_len=8))
    assert (len(low.color), low.framing_errors) == (32, 0)

    corr, bmode = beats(line_items(512, first_user=True))
    high = simulate(corr, bmode, Config(line_len=1000))
    assert (len(high.color), high.framing_errors) == (512, 0)


# ---------------------------------------------------------------------------
# Input alignment
# ---------------------------------------------------------------------------

def test_discard_before_lock_per_input():
    frame = [(1000, x, 1 if x % L == L - 1 else 0, 1 if x == 0 else 0) for x in range(2 * L)]
    corr, _ = beats([(7, 0, 1, 0)] * 3 + frame)
    _, bmode = beats([(0, 999, 0, 0)] * 5 + frame)
    result = simulate(corr, bmode, Config(line_len=L))
    assert result.bmode == list(range(2 * L))
    assert real_part(result.axial) == [1000] * (2 * L)
    assert (result.frames, result.framing_errors) == (1, 0)
    assert result.color[0][2] == 1


def test_lock_needs_both_heads():
    corr, _ = beats(frame_items(2))
    _, bmode = beats([(0, 0, x % L == L - 1, 0) for x in range(2 * L)])
    result = simulate(corr, bmode, Config(line_len=L))
    assert (len(result.color), result.frames) == (0, 0)


def test_short_line_framing_error():
    items = line_items(L, first_user=True) + line_items(10)
    items += [(0, 0, 0, 0)] * 6
    items += frame_items(2)
    corr, bmode = beats(items)
    result = simulate(corr, bmode, Config(line_len=L))
    assert len(result.color) == L + 10 + 2 * L
    assert result.color[L + 9][1] == 1
    assert result.color[L + 10][2] == 1
    assert (result.frames, result.framing_errors) == (2, 1)
    assert result.frame[L + 9] == 0 and result.frame[L + 10] == 1


def test_long_line_framing_error():
    items = line_items(L, first_user=True) + line_items(20)
    items += frame_items(2)
    corr, bmode = beats(items)
    result = simulate(corr, bmode, Config(line_len=L))
    assert len(result.color) == 2 * L + 2 * L
    assert [c[1] for c in result.color[:2 * L]].count(1) == 2
    assert result.color[2 * L - 1][1] == 1
    assert (result.frames, result.framing_errors) == (2, 1)


def test_tuser_mid_line_framing_error():
    items = line_items(L, first_user=True) + line_items(5, last_at=-1)
    items += frame_items(2)
    items += frame_items(2, value=500)
    corr, bmode = beats(items)
    result = simulate(corr, bmode, Config(line_len=L))
    # The tuser beat ends the line as an error pixel and then starts a frame
    assert len(result.color) == L + 6 + 4 * L
    assert result.color[L + 5][1] == 1 and result.color[L + 5][2] == 0
    assert result.color[L + 6][2] == 1
    assert real_part(result.axial, L + 6 + 2 * L) == [500] * (2 * L)
    assert (result.frames, result.framing_errors) == (3, 1)


def test_framing_error_on_one_input():
    items = frame_items(2) + frame_items(1)
    corr, _ = beats(items)
    wrong = list(items)
    wrong[L - 1] = (0, 0, 0, 0)
    _, bmode = beats(wrong)
    result = simulate(corr, bmode, Config(line_len=L))
    assert len(result.color) == 2 * L
    assert result.color[L - 1][1] == 1
    assert result.framing_errors == 1


def test_framing_error_on_lock_pixel():
    items = [(800, 0, 1, 1)] + frame_items(1)
    corr, bmode = beats(items)
    result = simulate(corr, bmode, Config(line_len=L))
    assert result.color[0][1:] == (1, 1)
    assert result.axial[0][0] == 800
    assert (len(result.color), result.frames, result.framing_errors) == (1 + L, 2, 1)


def test_line_len_copied_per_frame():
    def lengths(f):
        return Config(line_len=16 if f == 0 else 32)

    frames = [flat_frame(2, line_len=16), flat_frame(2, line_len=32)]
    result = run(frames, lengths)
    assert (len(result.color), result.framing_errors) == (96, 0)

    frames = [flat_frame(2, line_len=16), flat_frame(2, line_len=16)]
    result = run(frames, lengths)
    assert result.framing_errors == 1
    assert result.color[32 + 15][1] == 1


def test_tuser_on_one_input_at_line_start():
    # Beats that disagree on tuser are a framing error, not a frame start
    items = frame_items(1) + frame_items(1)
    corr, _ = beats(items)
    _, bmode = beats(frame_items(1) + line_items(L))
    result = simulate(corr, bmode, Config(line_len=L))
    assert (result.frames, result.framing_errors) == (1, 1)
    assert result.color[L][1:] == (1, 0)


# ---------------------------------------------------------------------------
# Axial FIR
# ---------------------------------------------------------------------------

def impulse_line(first, last, count=L):
    return [first] + [0] * (count - 2) + [last]


def fir_run(values, taps):
    frames = [[[(pack_corr(v, -v, 0), 0) for v in values]]]
    return run(frames, Config(taps=taps, line_len=len(values)), taps=taps)


def test_fir_edge_replication_k5():
    result = fir_run(impulse_line(1000, 2560), 5)
    re = real_part(result.axial)
    assert re[:4] == [688, 313, 63, 0]
    assert re[-4:] == [0, 160, 800, 1760]
    im = [v[1] for v in result.axial]
    assert im[:3] == [-687, -312, -62]
    assert im[-3:] == [-160, -800, -1760]


def test_fir_edge_replication_k3_k7():
    re3 = real_part(fir_run(impulse_line(1000, 0), 3).axial)
    assert re3[:3] == [750, 250, 0]
    re7 = real_part(fir_run(impulse_line(1000, 0), 7).axial)
    assert re7[:5] == [656, 344, 125, 31, 0]
    re7 = real_part(fir_run(impulse_line(0, 1000), 7).axial)
    assert re7[-5:] == [0, 31, 125, 344, 656]


def test_fir_framing_error_line_length():
    items = line_items(L, first_user=True)
    items += [(0, 0, 0, 0)] * 9 + [(2560, 0, 1, 0)]
    corr, bmode = beats(items)
    result = simulate(corr, bmode, Config(line_len=L))
    assert result.framing_errors == 1
    assert real_part(result.axial, L) == [0] * 7 + [160, 800, 1760]


def test_fir_saturation():
    frames = [flat_frame(1, re=-(1 << 19), im=(1 << 19) - 1, r0=(1 << 24) - 1)]
    result = run(frames, Config(axial_coef=[255, 255, 255, 0], line_len=L))
    assert set(result.axial) == {(-(1 << 19), (1 << 19) - 1, (1 << 24) - 1)}


def test_open_line_holds_last_h_pixels():
    for taps in (3, 5, 7):
        items = line_items(L, first_user=True) + [(0, 0, 0, 0)] * 10
        corr, bmode = beats(items)
        result = simulate(corr, bmode, Config(taps=taps, line_len=L), taps=taps)
        assert len(result.color) == L + 10 - (taps - 1) // 2


# ---------------------------------------------------------------------------
# Line buffer and lateral filter
# ---------------------------------------------------------------------------

def test_lateral_sources():
    frames = [line_frame([1000, 2000, 4000, 8000]), line_frame([3000, 5000])]
    result = run(frames, Config(lat_w=[16, 32, 64], line_len=L))
    per_line = real_part(result.lateral)[::L]
    assert per_line == [438, 500, 750, 1500, 1313, 1438]


def test_lateral_saturation():
    frames = [flat_frame(1, re=1 << 18, im=-(1 << 18), r0=1 << 23)]
    result = run(frames, Config(lat_w=[255, 255, 255], line_len=L))
    assert set(result.axial) == {(1 << 18, -(1 << 18), 1 << 23)}
    assert set(result.lateral) == {((1 << 19) - 1, -(1 << 19), (1 << 24) - 1)}


# ---------------------------------------------------------------------------
# Persistence
# ---------------------------------------------------------------------------

def test_persist_step_rounding():
    assert persist_step(1000, 0, 64) == 250
    assert persist_step(1001, 0, 64) == 251
    assert persist_step(1, 0, 64) == 1
    assert persist_step(0, 1000, 64) == 750
    assert persist_step(0, 1001, 64) == 750
    assert persist_step(0, 1, 64) == 0
    assert persist_step(-5, -5, 64) == -5
    assert persist_step(-300, 200, 256) == -300


def test_persist_settles_at_minimum_weight():
    p = 0
    trace = []
    for _ in range(12):
        p = persist_step(10, p, 1)
        trace.append(p)
    assert trace == list(range(1, 11)) + [10, 10]

    p = 10
    for expected in range(9, -4, -1):
        p = persist_step(-3, p, 1)
        assert p == expected
    assert persist_step(-3, -3, 1) == -3

    s, p = -(1 << 19), (1 << 19) - 1
    for _ in range(10000):
        new = persist_step(s, p, 1)
        assert s <= new < p or new == p == s
        p = new
        if p == s:
            break
    assert p == s


def test_persistence_across_frames():
    frames = [flat_frame(2, 1000, -2000, 4000), flat_frame(2), flat_frame(2)]
    result = run(frames)
    n = 2 * L
    assert set(result.persisted[:n]) == {(1000, -2000, 1000)}
    assert set(result.persisted[n:2 * n]) == {(750, -1500, 750)}
    assert set(result.persisted[2 * n:]) == {(562, -1125, 562)}
    assert result.frame_words[n] == pack_frame_word(750, -1500, 750, 1, 1)
    assert unpack_color(result.color[n][0])["pcode"] == 91


# ---------------------------------------------------------------------------
# Velocity, variance and power code
# ---------------------------------------------------------------------------

def test_cordic_velocity_random():
    rng = random.Random(7)
    for _ in range(20000):
        re = rng.randint(-(1 << 19), (1 << 19) - 1)
        im = rng.randint(-(1 << 19), (1 << 19) - 1)
        vel, _ = cordic(re, im)
        ideal = round(math.atan2(im, re) * 128 / math.pi)
        error = (vel - ideal) % 256
        assert min(error, 256 - error) <= 1, (re, im, vel, ideal)


def test_cordic_negative_real_axis():
    assert cordic(-1000, 0)[0] == -128
    assert cordic(1000, 0)[0] == 0
    # Zero R1 turns left at every step: z = sum(A) = 18177, VEL = 71
    assert cordic(0, 0) == (71, 0)


def test_variance_limits():
    for r0p in (4, 1000, (1 << 24) - 4):
        assert variance(cordic(0, 0)[1], r0p) == 255
    for r0 in (4, 100, 1000, 2000):
        for re, im in ((r0, 0), (0, r0), (-r0, 0), (0, -r0)):
            assert variance(cordic(re, im)[1], r0) == 0
    for k in (1, 10, 100):
        assert variance(cordic(3 * k, -4 * k)[1], 5 * k) == 0
    assert variance(cordic(0, 0)[1], 0) == 0


def test_variance_gain_rounding():
    # 26981 / 16384 is slightly above the 12-step gain, so full coherence at
    # large power reads VAR = 1: R0k = 4 * 26981 = 107924 > m.
    vel, m = cordic(65536, 0)
    assert m < 107924
    assert variance(m, 65536) == 1


def test_power_code():
    assert power_code(0) == 0
    assert power_code(1) == 0
    assert power_code(7) == 22
    assert power_code(8) == 24
    assert power_code(1 << 23) == 184
    assert power_code((1 << 24) - 4) == 191
    assert power_code(3000) == 91


# ---------------------------------------------------------------------------
# Threshold, color pixel and frame word
# ---------------------------------------------------------------------------

def test_color_and_frame_word_format():
    result = run([flat_frame(1, 0, 0, 4000)])
    assert set(c[0] for c in result.color) == {0x015FFF47}
    assert result.color[0][1:] == (0, 1)
    assert result.color[L - 1][1:] == (1, 0)

    result = run([flat_frame(1, -1000, 0, 0)])
    assert set(c[0] for c in result.color) == {0x01000080}

    result = run([flat_frame(1, -1000, 300, 4000), flat_frame(1, -1000, 300, 4000)])
    word = 1000 | 300 << 22 | ((-1000) & 0xFFFFF) << 42
    assert result.frame_words[0] == word | 1 << 63
    assert result.frame_words[1] == word
    assert result.frame_words[L] == word | 1 << 62 | 1 << 63


def test_threshold_conditions():
    frames = [flat_frame(1, -1000, 0, 4000, bmode=500)]

    def pixel(**fields):
        return unpack_color(run(frames, Config(line_len=L, **fields)).color[0][0])

    base = pixel()
    assert (base["flag"], base["vel"], base["pcode"]) == (1, -128, 95)
    shown = dict(base)
    hidden = {"vel": 0, "var": 0, "pcode": 95, "flag": 0}
    assert pixel(color_en=0) == hidden
    assert pixel(power_min=95) == shown
    assert pixel(power_min=96) == hidden
    assert pixel(var_max=base["var"]) == shown
    assert pixel(var_max=base["var"] - 1) == hidden
    assert pixel(wall_min=128) == shown
    assert pixel(bmode_max=500) == shown
    assert pixel(bmode_max=499) == hidden


def test_frame_config_per_frame():
    def sets(f):
        if f == 1:
            return Config(line_len=L, color_en=0, axial_coef=[0, 128, 0, 0])
        return Config(line_len=L)

    frame = [[(pack_corr(v, 0, 4000), 0) for v in impulse_line(1000, 0)]]
    result = run([frame, frame, frame], sets)
    flags = [unpack_color(c[0])["flag"] for c in result.color]
    assert flags == [1] * L + [0] * L + [1] * L
    assert real_part(result.axial)[:2] == [688, 313]
    assert real_part(result.axial)[L:L + 2] == [500, 500]


# ---------------------------------------------------------------------------
# Prior frame alignment
# ---------------------------------------------------------------------------

N = 2 * L


def re_of(result, start, stop):
    return [p[0] for p in result.persisted[start:stop]]


def test_prior_normal_loopback():
    frames = [flat_frame(2, re=1000), flat_frame(2), flat_frame(2)]
    result = run(frames)
    assert result.prior == [False] * N + [True] * 2 * N
    assert re_of(result, N, 2 * N) == [750] * N
    assert re_of(result, 2 * N, 3 * N) == [562] * N
    assert (result.frames, result.prior_errors, result.stalled) == (3, 0, False)
    assert len(result.frame_words) == 3 * N


def test_first_frame_takes_no_word():
    stale = [pack_frame_word(0, 0, 5000, 1, 1)] + [pack_frame_word(0, 0, 5000, 1, 0)] * 19
    frames = [flat_frame(2, re=1000), flat_frame(2)]
    for memory in (None, lambda words: stale + words):
        result = run(frames, frame_memory=memory)
        assert result.prior == [False] * N + [True] * N
        assert re_of(result, 0, N) == [1000] * N
        assert re_of(result, N, 2 * N) == [750] * N
        assert result.prior_errors == 0


def test_line_len_change():
    def lengths(f):
        return Config(line_len=16 if f == 0 else 32)

    frames = [flat_frame(2, re=1000, line_len=16),
              flat_frame(1, re=0, line_len=32),
              flat_frame(1, re=1000, line_len=32)]
    result = run(frames, lengths)
    assert result.prior == [False] * 64 + [True] * 32
    assert re_of(result, 32, 64) == [0] * 32
    assert re_of(result, 64, 96) == [250] * 32
    assert result.prior_errors == 0


def test_shorter_then_longer_frame():
    frames = [flat_frame(3, re=1000), flat_frame(2), flat_frame(4), flat_frame(3)]
    result = run(frames)
    f1, f2, f3 = 3 * L, 5 * L, 9 * L
    assert result.prior == [False] * f1 + [True] * (f2 - f1) + [True] * N + [False] * N \
        + [True] * 3 * L
    assert re_of(result, f1, f2) == [750] * N
    assert re_of(result, f2, f3) == [562] * N + [0] * N
    assert re_of(result, f3, f3 + 3 * L) == [421] * N + [0] * L
    assert result.prior_errors == 0


def test_return_starts_mid_frame():
    frames = [flat_frame(2, re=1000), flat_frame(2), flat_frame(2, re=1000), flat_frame(2)]
    result = run(frames, frame_memory=lambda words: words[5:])
    assert result.prior == [False] * 2 * N + [True] * 2 * N
    assert re_of(result, N, 2 * N) == [0] * N
    assert re_of(result, 2 * N, 3 * N) == [250] * N
    assert re_of(result, 3 * N, 4 * N) == [187] * N
    assert (result.prior_errors, result.stalled) == (1, False)


def test_stale_words_before_first_frame():
    # Parity 0 from mid-frame: frame 1 reports one prior error, frame 2 recovers
    stale = [pack_frame_word(77, 0, 77, 0, 0)] * 10
    frames = [flat_frame(2, re=1000), flat_frame(2), flat_frame(2, re=1000)]
    result = run(frames, frame_memory=lambda words: stale + words)
    assert result.prior == [False] * 2 * N + [True] * N
    assert re_of(result, 2 * N, 3 * N) == [250] * N
    assert result.prior_errors == 1

    # Parity 1 from a frame start: frame 0 drains it, even when frame 1 has no prior
    stale = [pack_frame_word(0, 0, 5000, 1, 1)] + [pack_frame_word(0, 0, 5000, 1, 0)] * 19

    def lengths(f):
        return Config(line_len=16 if f == 0 else 32)

    frames = [flat_frame(2, re=1000, line_len=16),
              flat_frame(1, re=0, line_len=32),
              flat_frame(1, re=1000, line_len=32)]
    result = run(frames, lengths, frame_memory=lambda words: stale + words)
    assert result.prior == [False] * 64 + [True] * 32
    assert re_of(result, 64, 96) == [250] * 32
    assert result.prior_errors == 0


def test_prior_error_mid_frame():
    frames = [flat_frame(2, re=1000), flat_frame(2), flat_frame(2)]
    result = run(frames, frame_memory=lambda words: words[:29] + words[32:])
    assert result.prior == [False] * N + [True] * 29 + [False] * 3 + [True] * N
    assert re_of(result, N, 2 * N) == [750] * 29 + [0] * 3
    assert re_of(result, 2 * N, 3 * N) == [562] * 29 + [0] * 3
    assert result.prior_errors == 1


def test_missing_frame_stalls():
    frames = [flat_frame(2, re=1000), flat_frame(2), flat_frame(2), flat_frame(2)]
    result = run(frames, frame_memory=lambda words: words[:N] + words[2 * N:])
    assert result.stalled
    assert len(result.color) == 2 * N
    assert len(result.frame_words) == 2 * N
    assert result.frames == 3


def test_prior_count_limit(monkeypatch):
    frames = [flat_frame(2, re=1000), flat_frame(2)]
    monkeypatch.setattr(cfp_model, "PRIOR_COUNT_LIMIT", N)
    result = run(frames)
    assert result.prior == [False] * 2 * N
    assert result.prior_errors == 0
    monkeypatch.setattr(cfp_model, "PRIOR_COUNT_LIMIT", N + 1)
    assert run(frames).prior == [False] * N + [True] * N


def test_persistence_off_still_aligns():
    frames = [flat_frame(2, re=1000), flat_frame(2), flat_frame(2, re=1000)]

    def sets(f):
        return Config(line_len=L, persist_en=0 if f == 1 else 1)

    result = run(frames, sets)
    assert result.prior == [False] * N + [True] * 2 * N
    assert re_of(result, N, 2 * N) == [0] * N
    assert re_of(result, 2 * N, 3 * N) == [250] * N

    off = Config(line_len=L, persist_en=0)
    result = run(frames, off, frame_memory=lambda words: words[N:])
    assert result.stalled and len(result.color) == N


# ---------------------------------------------------------------------------
# Throughput of the model
# ---------------------------------------------------------------------------

def test_hundred_thousand_pixels():
    rng = random.Random(11)
    line_len = 250
    frames = []
    for _ in range(4):
        frames.append([[(pack_corr(rng.randint(-(1 << 19), (1 << 19) - 1),
                                   rng.randint(-(1 << 19), (1 << 19) - 1),
                                   rng.randint(0, (1 << 24) - 1)),
                         rng.randint(0, 0xFFFF)) for _ in range(line_len)]
                       for _ in range(100)])
    corr, bmode = frame_beats(frames)
    start = time.monotonic()
    result = simulate(corr, bmode, Config(taps=7, line_len=line_len), taps=7)
    elapsed = time.monotonic() - start
    assert len(result.color) == 100000
    assert sum(result.prior) == 75000
    assert elapsed < 20.0


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__, "-q"]))


def test_leftover_words_before_line_len_change():
    # Frame 1 leaves 16 words of frame 0; frame 2 changes LINE_LEN and drains
    # them ahead of frame 1's words without taking its own first word as
    # lost, so frame 3 takes frame 2 and frame 4 takes frame 3
    def lengths(f):
        return Config(line_len=L if f < 2 else 2 * L)

    frames = [flat_frame(3, re=1000), flat_frame(2, re=0),
              flat_frame(1, re=2000, line_len=2 * L), flat_frame(1, re=0, line_len=2 * L),
              flat_frame(1, re=1000, line_len=2 * L)]
    result = run(frames, lengths)
    f1, f3, f4 = 3 * L, 7 * L, 9 * L
    assert result.prior == ([False] * f1 + [True] * 2 * L + [False] * 2 * L
                            + [True] * 2 * L + [True] * 2 * L)
    assert re_of(result, f3, f3 + 2 * L) == [1500] * 2 * L
    assert re_of(result, f4, f4 + 2 * L) == [1375] * 2 * L
    assert (result.prior_errors, result.stalled) == (0, False)


def test_dropped_beat_realigns_at_next_frame():
    # B-mode loses one beat of frame 0's last line; the error pixel leaves the
    # B-mode tuser beat in place, so frame 1 pairs its own beats
    first = frame_items(2, value=100)
    second = frame_items(2, value=300)
    corr, _ = beats(first + second)
    short = first[:L + 3] + first[L + 4:]
    _, bmode = beats([(v, 7, last, user) for v, _, last, user in short]
                     + [(v, 9, last, user) for v, _, last, user in second])
    result = simulate(corr, bmode, Config(line_len=L))
    assert (result.frames, result.framing_errors) == (2, 1)
    assert result.bmode[-2 * L:] == [9] * (2 * L)
    assert real_part(result.axial, len(result.axial) - 2 * L) == [300] * (2 * L)


def test_prior_frame_does_not_depend_on_return_timing():
    # Frame 1 leaves words of frame 0, frames 2 and 3 change LINE_LEN, and
    # frames 4 and 5 take frames 3 and 4, however late the words come back
    def lengths(f):
        return Config(line_len=(L, L, 2 * L, L // 2, L // 2, L // 2)[f], persist_w=127)

    frames = [flat_frame(4, re=1000), flat_frame(1, re=3000),
              flat_frame(1, re=500, line_len=2 * L), flat_frame(1, re=800, line_len=L // 2),
              flat_frame(1, re=0, line_len=L // 2), flat_frame(1, re=0, line_len=L // 2)]
    starts = [0, 4 * L, 5 * L, 7 * L, 7 * L + L // 2, 8 * L, 8 * L + L // 2]
    for lag in (0, 1, 3, 7):
        def memory(words, lag=lag):
            return words[:max(len(words) - lag, 0)]

        result = run(frames, lengths, frame_memory=memory)
        assert result.prior == ([False] * 4 * L + [True] * L + [False] * 2 * L + [False] * (L // 2)
                                + [True] * L)
        assert re_of(result, starts[1], starts[2]) == [2000] * L
        assert re_of(result, starts[4], starts[5]) == [400] * (L // 2)
        assert re_of(result, starts[5], starts[6]) == [200] * (L // 2)
        assert (result.prior_errors, result.stalled) == (0, False)
