# Checks of the reference model against numbers worked by hand from the specification

import filecmp
import math
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tmu_model as tm  # noqa: E402

WIDTH = 16
HEIGHT = 32
BEATS = WIDTH * HEIGHT // 4


def ramp(x, y):
    return 100 + x + 2 * y


def beat_lines(pixels, start, first_user=3):
    lines = []
    for index in range(BEATS):
        y, word = divmod(index, WIDTH // 4)
        data = sum(pixels[y][4 * word + lane] << 8 * lane for lane in range(4))
        user = first_user if index == 0 else (2 if word == 0 else 0)
        lines.append(f"{start + index} beat {data:08x} {user}")
    return lines


def run(lines):
    model, expect = tm.model_case(lines)
    expect = [line for line in expect if not line.startswith("#")]
    records = {}
    pixels = {}
    for line in expect:
        fields = line.split()
        if fields[1] == "rec":
            records[int(fields[0])] = tm.unpack_record(int(fields[2], 16))
        elif fields[1] == "pix":
            pixels[int(fields[0])] = (int(fields[2], 16), int(fields[3]))
    return model, expect, records, pixels


def header(start_enable=60):
    return ["0 reset both 16",
            "20 write 008 00002010 f",
            f"{start_enable} write 000 00000001 f"]


# rounding

def test_rnd_rounds_half_up_for_negative_values():
    assert tm.rnd(-5, 1) == -2       # -2.5
    assert tm.rnd(-6, 2) == -1       # -1.5
    assert tm.rnd(-7, 2) == -2       # -1.75
    assert tm.rnd(-8, 4) == 0        # -0.5
    assert tm.rnd(-24, 4) == -1      # -1.5
    assert tm.rnd(-40, 4) == -2      # -2.5
    assert tm.rnd(-9, 0) == -9
    assert tm.rnd(5, 1) == 3


def test_difference_and_nearest_pixel():
    assert tm.difference(0, 8) == 0          # 16*0 - 8 = -0.5 LSB
    assert tm.difference(0, 9) == -1
    assert tm.difference(10, 152) == 1       # +0.5 LSB
    assert tm.difference(10, 168) == 0       # -0.5 LSB
    assert tm.difference(10, 169) == -1
    assert tm.rnd(-8, 4) == 0 and tm.rnd(8, 4) == 1


# phase

def test_parabola_example_from_specification():
    # C(-1..1) = 100, 400, 300 at s* = 0: den = 400, f = floor(3600 / 800) = 4
    assert tm.peak_phase([-50, 0, 100, 400, 300, 10, -20], 3) == 4


def test_peak_at_range_end_and_ties():
    assert tm.peak_phase([0, 0, 0, 0, 0, 10, 20], 3) == 48
    assert tm.peak_phase([7, 7, 7, 7, 7, 7, 7], 3) == -48
    # tie between s = 0 and s = 1 picks 0: den = 2*5 - 1 - 5 = 4, f = floor((64 + 4) / 8) = 8
    assert tm.peak_phase([0, 0, 1, 5, 5, 0, 0], 3) == 8
    # cm = 300, c0 = 400, cp = 100 at s* = -1: f = floor((-3200 + 400) / 800) = -4
    assert tm.peak_phase([0, 300, 400, 100, 0, 0, 0], 3) == -20


def test_interpolation_weights():
    mean = [[0] * 32 for _ in range(64)]
    mean[5][3], mean[5][4], mean[6][3], mean[6][4] = 1600, 1680, 1760, 2000
    # phase (4, 8): fx = 4, fy = 8 at pixel (3, 5)
    # (12*8*1600 + 4*8*1680 + 12*8*1760 + 4*8*2000) / 256 = 1720
    assert tm.interpolate(mean, 3, 5, 4, 8, 16, 32) == 1720
    # phase -4 is whole part -1 and fraction 12: pixel 4 reads columns 3 and 4
    assert tm.interpolate(mean, 4, 5, -4, 0, 16, 32) == (4 * 1600 + 12 * 1680 + 8) // 16


def test_defect_threshold():
    # c = 9.0 (0x90) and V = 4: flagged when 4*d*d > 576, so for |d| > 12
    assert not tm.is_defect(12, 0x90, 4)
    assert tm.is_defect(13, 0x90, 4)
    assert tm.is_defect(-13, 0x90, 4)
    assert tm.is_defect(1, 0x90, 0)
    assert not tm.is_defect(0, 0, 0)


def test_score_and_clamp():
    # Sa = Sb = 10, Saa = Sbb = Sab = 30 over 4 pixels: num = va = vb = 20, d = 4*4 = 16,
    # floor((20*65536 + 16) / 32) = 40960, clamped to 32767
    assert tm.cell_score([10, 10, 30, 30, 30], 4) == 32767
    assert tm.cell_score([10, 10, 30, 30, 20], 4) == -32768
    assert tm.cell_score([8, 10, 16, 30, 20], 4) == 0
    # Sa = 10, Sb = 11, Saa = 30, Sbb = 35, Sab = 31: num = 14, va = 20, vb = 19, d = 4*4 = 16,
    # floor((14*65536 + 16) / 32) = 28672
    assert tm.cell_score([10, 11, 30, 35, 31], 4) == 28672


# update

def test_variance_seeded_at_zero_never_grows_below_half_step():
    # M = 100.0 (1600), k = 3: e = 16p - M
    assert tm.update_pixel(1600, 0, 102, 3) == (1604, 0)    # e = 32, q = 1
    assert tm.update_pixel(1600, 0, 103, 3) == (1606, 0)    # e = 48, q = 2
    assert tm.update_pixel(1600, 0, 104, 3) == (1608, 1)    # e = 64, q = 4 = 2**(k-1)
    # k = 5: q = 9 stays at 0, q = 16 gives 1
    assert tm.update_pixel(1600, 0, 106, 5)[1] == 0          # e = 96
    assert tm.update_pixel(1600, 0, 108, 5)[1] == 1          # e = 128


def test_variance_above_zero_never_returns_to_zero():
    for shift in range(1, 8):
        assert tm.update_pixel(1600, 1, 100, shift) == (1600, 1)
    assert tm.update_pixel(1600, 9, 100, 0) == (1600, 0)
    assert tm.update_pixel(1600, 250, 200, 1)[1] == 255


def test_mean_update_rounds_half_up():
    # e = -8 at k = 4 is -0.5, which rounds to 0
    assert tm.update_pixel(1608, 0, 100, 4)[0] == 1608
    assert tm.update_pixel(1609, 0, 100, 4)[0] == 1608
    assert tm.update_pixel(0, 0, 255, 0)[0] == 4080


def test_write_latency_of_the_word_schedule():
    # rx >= 0 feeds word w from beats w-1 and w, rx < 0 from w and w+1 except the last word
    assert max(tm.write_latencies(0, 0, 16, 32)) == 15
    assert set(tm.write_latencies(-16, 0, 16, 32)) == {14, 15}
    assert set(tm.write_latencies(48, 0, 32, 32)) == {15}


# whole-block behaviour

def test_seed_then_unphased_cell():
    first = [[ramp(x, y) for x in range(WIDTH)] for y in range(HEIGHT)]
    second = [row[:] for row in first]
    second[5][3] += 20
    second[20][10] -= 13
    second[0][0] += 12
    second[31][15] -= 30
    lines = header() + beat_lines(first, 120) + beat_lines(second, 120 + BEATS) + ["1200 end"]
    model, expect, records, pixels = run(lines)

    seed_finish = 120 + BEATS - 1
    next_finish = seed_finish + BEATS
    assert f"{seed_finish} cell 0 16 32" in expect
    assert f"{next_finish} cell 1 16 32" in expect

    # seed: zero results, seed bit and nothing else
    seed = records.pop(seed_finish + BEATS + 224)
    assert seed == tm.unpack_record(tm.pack_record(sequence=0, seed=True))
    for index in range(BEATS):
        data, user = pixels[seed_finish + 124 + index]
        assert data == 0
        assert user == (3 if index == 0 else 2 if index % 4 == 0 else 0)

    # unphased: phase 0, diff = p2 - p1 exactly, flagged where |diff| > 12
    unphased = records.pop(next_finish + BEATS + 224)
    assert not records
    assert unphased["unphased"] == 1 and unphased["seed"] == 0
    assert (unphased["phase_x"], unphased["phase_y"]) == (0, 0)
    assert unphased["sequence"] == 1
    assert unphased["defects"] == 3
    data, user = pixels[next_finish + 124 + 5 * 4]
    assert user == 2
    assert data >> 30 & 0x3FF == 1 << 9 | 20
    data, _ = pixels[next_finish + 124 + 31 * 4 + 3]
    assert data >> 30 & 0x3FF == 1 << 9 | (-30 & 0x1FF)
    data, _ = pixels[next_finish + 124]
    assert data & 0x3FF == 12

    # score: b = p1, the plain correlation of the two ramps in Q1.15
    a = [p for row in second for p in row]
    b = [p for row in first for p in row]
    count = len(a)
    num = count * sum(p * q for p, q in zip(a, b)) - sum(a) * sum(b)
    var_a = count * sum(p * p for p in a) - sum(a) ** 2
    var_b = count * sum(q * q for q in b) - sum(b) ** 2
    den = math.isqrt(var_a) * math.isqrt(var_b)
    assert unphased["score"] == min(32767, (num * 65536 + den) // (2 * den))

    # the rounded-down roots keep it within a few LSB of the exact correlation
    exact = 32768 * num / (var_a * var_b) ** 0.5
    bound = 32768 * (1 / math.isqrt(var_a) + 1 / math.isqrt(var_b)) + 1
    assert abs(unphased["score"] - exact) < bound


def test_phase_uses_projections_after_update_k_minus_2():
    texture = [[(37 * x * x + 11 * y * y + 5 * x * y) % 97 + 80 for x in range(WIDTH + 8)]
               for y in range(HEIGHT + 8)]
    seed = [row[4:4 + WIDTH] for row in texture[4:4 + HEIGHT]]
    shifted = [row[6:6 + WIDTH] for row in texture[4:4 + HEIGHT]]
    third = [row[5:5 + WIDTH] for row in texture[5:5 + HEIGHT]]
    start = 120

    # k = 0 makes update 1 replace the template, so a phase taken after it would be near -1 pixel
    lines = header() + ["90 write 00c 00000000 f"]
    lines += beat_lines(seed, start) + beat_lines(shifted, start + BEATS) \
        + beat_lines(third, start + 2 * BEATS) + ["1500 end"]
    model, expect, records, pixels = run(lines)
    third_record = records[start + 3 * BEATS - 1 + BEATS + 224]

    seed_projection = tm.cell_projections(seed, WIDTH, HEIGHT)
    template = tuple([16 * value for value in part] if isinstance(part, list) else 16 * part
                     for part in seed_projection)
    expected = tm.cell_phase(tm.cell_projections(third, WIDTH, HEIGHT), template, WIDTH, HEIGHT, 3)
    assert (third_record["phase_x"], third_record["phase_y"]) == expected == (16, 16)


def test_error_record_overtakes_earlier_cell():
    pixels = [[ramp(x, y) for x in range(WIDTH)] for y in range(HEIGHT)]
    good = beat_lines(pixels, 120)
    finish = 120 + BEATS - 1

    # a row error on the second beat of the next cell: start of row set where it is clear
    bad = beat_lines(pixels, finish + 1)[:2]
    bad[1] = bad[1][:-1] + "2"
    fault = finish + 2
    _, expect, records, _ = run(header() + good + bad + ["1000 end"])
    assert records[fault + 2] == tm.unpack_record(tm.pack_record(sequence=1, framing=True))
    assert records[finish + BEATS + 224]["sequence"] == 0
    order = [line.split()[0] for line in expect if " rec " in line]
    assert order == [str(fault + 2), str(finish + BEATS + 224)]


def test_error_record_waits_for_a_due_record():
    pixels = [[ramp(x, y) for x in range(WIDTH)] for y in range(HEIGHT)]
    finish = 120 + BEATS - 1
    due = finish + BEATS + 224

    # an early start whose record becomes eligible exactly when the seed record is due
    fault = due - 2
    early = beat_lines(pixels, fault - 5)[:5] + beat_lines(pixels, fault)[:1]
    _, _, records, _ = run(header() + beat_lines(pixels, 120) + early + ["1200 end"])
    assert records[due]["seed"] == 1
    assert records[due + 1] == tm.unpack_record(tm.pack_record(sequence=1, framing=True,
                                                               early=True))


def test_disable_drops_the_arriving_cell():
    pixels = [[ramp(x, y) for x in range(WIDTH)] for y in range(HEIGHT)]
    lines = header() + beat_lines(pixels, 120)[:60] + ["180 write 000 00000000 f"] \
        + beat_lines(pixels, 120)[60:] + ["900 end"]
    _, expect, records, pixels_out = run(lines)
    assert not records and not pixels_out
    assert not [line for line in expect if " cell " in line]


def test_reset_kills_results_and_restarts_sequence():
    pixels = [[ramp(x, y) for x in range(WIDTH)] for y in range(HEIGHT)]
    finish = 120 + BEATS - 1
    reset = finish + 200
    lines = header() + beat_lines(pixels, 120) + [f"{reset} reset core 8",
                                                  f"{reset + 8} read 008", "900 end"]
    _, expect, records, pixels_out = run(lines)
    assert max(pixels_out) == reset - 1
    assert not records
    assert expect[-1] == "2 axi read 0 00004020"


def test_register_responses():
    lines = ["0 reset both 16", "20 read 03c", "50 write 004 00000001 f", "80 read 01c",
             "110 write 008 0000401e f", "140 write 008 00000018 1", "170 read 008",
             "200 write 020 00003000 f", "230 read 024", "260 write 00c 000000f5 e",
             "290 read 00c", "320 write 010 00000077 f", "320 read 010", "400 end"]
    _, expect, _, _ = run(lines)
    assert expect == ["0 axi read 0 544d5501", "1 axi write 2", "2 axi read 2 00000000",
                      "3 axi write 2", "4 axi write 0", "5 axi read 0 00004018",
                      "6 axi write 0", "7 axi read 2 00000000", "8 axi write 0",
                      "9 axi read 0 00000003", "10 axi write 0", "11 axi read 0 00000077"]


# stimuli the model must refuse

@pytest.mark.parametrize("bad", [
    ["0 reset both 16", "20 write 000 00000001 f", "30 beat 00000000 1", "200 end"],
    ["0 reset both 16", "20 write 000 00000001 f", "20 write 004 00000001 f", "200 end"],
    ["0 reset both 16", "20 bet 00000000 1", "200 end"],
    ["0 reset both 16", "20 beat 0000000 1", "200 end"],
    ["0 reset both 16", "20 read 004"],
    ["0 reset core 16", "200 end"],
    ["0 reset both 16", "100 read 004", "140 reset core 8", "400 end"],
    ["0 reset both 16", "20 write 000 00000001 f"]
    + [f"{70 + index} beat 00000000 {3 if index == 0 else 2 if index % 8 == 0 else 0}"
       for index in range(501)] + ["571 write 014 00000003 f"]
    + [f"{571 + index} beat 00000000 {2 if index % 8 == 3 else 0}" for index in range(11)]
    + ["1500 end"],
    ["0 reset both 16", "20 write 000 00000001 f"]
    + [f"{70 + index} beat 00000000 {3 if index == 0 else 2 if index % 8 == 0 else 0}"
       for index in range(512)] + ["700 write 000 00000000 f", "1337 read 024", "1600 end"],
])
def test_model_refuses_undecided_stimulus(bad):
    with pytest.raises(tm.ModelError):
        tm.model_case(bad)


def test_committed_cases_match_the_generator(tmp_path):
    subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"),
                    "--output", str(tmp_path)], check=True, capture_output=True)
    names = sorted(os.listdir(tmp_path))
    assert len(names) == 26
    committed = os.path.join(ROOT, "tests", "cases")
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, committed, names, shallow=False)
    assert not mismatch and not errors
