#!/usr/bin/env python3
"""Generates the bench cases in tests/cases/ from fixed seeds, with their expected results."""

import argparse
import os
import random
import re

import tmu_model
from tmu_model import (CONTROL, GEOMETRY, UPDATE_SHIFT, THRESHOLD, VAR_SEED, CELL_COUNT, MEM_ADDR,
                       MEM_DATA, STATUS, ID)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
PACKAGE = os.path.join(ROOT, "rtl", "tmu_pkg.sv")

# Cells are cut from a texture this many pixels larger on every side, so that a shifted cell
# still samples real texture and not a clamped edge.
MARGIN = 8

# rows, amplitudes (LSB) and half widths (1/16 pixel) of the bands in the params case
BANDS = ((48, 90, 20), (56, -80, 28), (40, 60, 24))

# levels (LSB), columns and rows of the lines in the full_scale case
LINE_BACKGROUND = 8
LINE_LEVEL = 250
LINE_COLUMNS = (7,)
LINE_ROWS = (9, 22)

# spacing rules of the case format
TRANSFER_SPACING = 30
SETTING_GUARD = 40
IDLE_WAIT = 300


def phase_range_from_package():
    with open(PACKAGE) as handle:
        match = re.search(r"localparam\s+int\s+PHASE_RANGE\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise SystemExit(f"gen_cases: no PHASE_RANGE in {PACKAGE}")
    return int(match.group(1))


# texture

class Texture:
    """A smooth random cell pattern in 1/16 LSB, with bit-line and word-line like stripes.

    Everything is integer arithmetic on Python's own generator, so the cases come out the same on
    every machine.
    """

    def __init__(self, rng, width, height, base=110, contrast=26, stripes=4):
        self.width = width + 2 * MARGIN
        self.height = height + 2 * MARGIN
        noise = [[rng.randint(-64, 64) for _ in range(self.width)] for _ in range(self.height)]
        for _ in range(3):
            noise = self.blur_rows(noise)
            noise = self.transpose(self.blur_rows(self.transpose(noise)))

        # scale the blurred noise to the wanted contrast
        spread = max(1, max(abs(value) for row in noise for value in row))
        field = [[16 * base + value * 16 * contrast // spread for value in row] for row in noise]

        # Stripes along both axes stay off the cell edges, because the clamped correlation of the
        # phase engine pulls the phase toward a projection peak that sits on an edge.
        for axis in (0, 1):
            size = width if axis == 0 else height
            for _ in range(stripes):
                centre = 16 * MARGIN + rng.randint(16 * 4, 16 * (size - 5))
                half_width = rng.randint(20, 48)
                amplitude = rng.choice((-1, 1)) * rng.randint(30, 60) * 16
                for y in range(self.height):
                    for x in range(self.width):
                        distance = abs(16 * (x if axis == 0 else y) - centre)
                        if distance < half_width:
                            field[y][x] += amplitude * (half_width - distance) // half_width
        self.field = [[tmu_model.clamp(value, 16 * 12, 16 * 243) for value in row] for row in field]

    def band(self, row, amplitude, half_width):
        """A horizontal band centred on cell row `row`, amplitude in LSB and half width in 1/16 pixel."""
        centre = 16 * (MARGIN + row)
        for y in range(self.height):
            distance = abs(16 * y - centre)
            if distance < half_width:
                change = 16 * amplitude * (half_width - distance) // half_width
                self.field[y] = [tmu_model.clamp(value + change, 16 * 12, 16 * 243)
                                 for value in self.field[y]]

    @staticmethod
    def blur_rows(rows):
        result = []
        for row in rows:
            last = len(row) - 1
            result.append([sum(row[tmu_model.clamp(x + offset, 0, last)] for offset in range(-2, 3))
                           // 5 for x in range(len(row))])
        return result

    @staticmethod
    def transpose(rows):
        return [list(column) for column in zip(*rows)]

    def sample(self, x, y):
        """Bilinear sample at (x, y) in 1/16 pixel, in 1/16 LSB."""
        whole_x, fraction_x = x >> 4, x & 15
        whole_y, fraction_y = y >> 4, y & 15
        field = self.field
        total = ((16 - fraction_x) * (16 - fraction_y) * field[whole_y][whole_x]
                 + fraction_x * (16 - fraction_y) * field[whole_y][whole_x + 1]
                 + (16 - fraction_x) * fraction_y * field[whole_y + 1][whole_x]
                 + fraction_x * fraction_y * field[whole_y + 1][whole_x + 1])
        return total >> 8


class LineTexture(Texture):
    """Lines one pixel wide on a flat field, in 1/16 LSB."""

    def __init__(self, width, height, background, level, columns, rows):
        self.width = width + 2 * MARGIN
        self.height = height + 2 * MARGIN
        self.field = [[16 * (level if x - MARGIN in columns or y - MARGIN in rows else background)
                       for x in range(self.width)] for y in range(self.height)]


def make_cell(rng, texture, width, height, shift_x=0, shift_y=0, noise=24, defects=0):
    """A cell whose pixel x matches the texture at x + shift_x/16, with noise and planted defects."""
    pixels = []
    for y in range(height):
        row = []
        for x in range(width):
            value = texture.sample(16 * (x + MARGIN) + shift_x, 16 * (y + MARGIN) + shift_y)
            value += sum(rng.randint(-noise, noise) for _ in range(4))
            row.append(tmu_model.clamp((value + 8) >> 4, 0, 255))
        pixels.append(row)

    # defects: single pixels and small blobs
    for _ in range(defects):
        x = rng.randrange(width - 1)
        y = rng.randrange(height - 1)
        step = rng.choice((-1, 1)) * rng.randint(40, 90)
        size = rng.choice((1, 1, 2))
        for dy in range(size):
            for dx in range(size):
                pixels[y + dy][x + dx] = tmu_model.clamp(pixels[y + dy][x + dx] + step, 0, 255)
    return pixels


def cell_beats(pixels, width, height, first_user=3):
    words = width // 4
    beats = []
    for index in range(width * height // 4):
        y, word = divmod(index, words)
        data = 0
        for lane in range(4):
            data |= pixels[y][4 * word + lane] << 8 * lane
        user = first_user if index == 0 else (2 if word == 0 else 0)
        beats.append((data, user))
    return beats


# case builder

class Case:
    def __init__(self, name, seed, phase_range):
        self.name = name
        self.seed = seed
        self.phase_range = phase_range
        self.rng = random.Random(seed)
        self.lines = []
        self.beat_cycles = set()
        self.last_transfer = -TRANSFER_SPACING
        self.finishes = []
        self.shifts = []
        self.width = tmu_model.RESET_WIDTH
        self.height = tmu_model.RESET_HEIGHT
        self.cycle = self.reset("both", 16, cycle=0) + 4

    @property
    def beats(self):
        return self.width * self.height // 4

    def add(self, cycle, text):
        self.lines.append((cycle, len(self.lines), f"{cycle} {text}"))

    def reset(self, domain, length, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.add(cycle, f"reset {domain} {length}")
        if domain in ("both", "core"):
            self.width = tmu_model.RESET_WIDTH
            self.height = tmu_model.RESET_HEIGHT
        return cycle + length

    def transfer_cycle(self, cycle):
        return max(cycle, self.last_transfer + TRANSFER_SPACING)

    def write(self, address, data, strobe=0xF, cycle=None, pair=False):
        """Without a cycle the write follows the case's time line, with one it is placed there."""
        start = self.transfer_cycle(self.cycle if cycle is None else cycle)
        self.add(start, f"write {address:03x} {data:08x} {strobe:x}")
        self.last_transfer = start + (TRANSFER_SPACING if pair else 0)
        if cycle is None:
            self.cycle = start
        return start

    def read(self, address, cycle=None):
        start = self.transfer_cycle(self.cycle if cycle is None else cycle)
        self.add(start, f"read {address:03x}")
        self.last_transfer = start
        if cycle is None:
            self.cycle = start
        return start

    def geometry(self, width, height):
        self.write(GEOMETRY, height << 8 | width)
        self.width = width
        self.height = height

    def pair(self, address, data, strobe=0xF, cycle=None):
        """A write and a read of the same register offered in one cycle."""
        cycle = self.write(address, data, strobe, cycle, pair=True)
        self.add(cycle, f"read {address:03x}")
        return cycle

    def settle(self):
        """Wait until any transfer offered so far has surely been answered."""
        self.cycle = max(self.cycle, self.last_transfer + SETTING_GUARD)

    def stream(self, beats, cycle=None, bubbles=0):
        """Drive beats from cycle on, with the given percentage of idle cycles between them."""
        cycle = self.cycle if cycle is None else cycle
        for data, user in beats:
            while bubbles and self.rng.randrange(100) < bubbles:
                cycle += 1
            if cycle in self.beat_cycles:
                raise SystemExit(f"gen_cases: {self.name}: two beats in cycle {cycle}")
            self.beat_cycles.add(cycle)
            self.add(cycle, f"beat {data:08x} {user}")
            cycle += 1
        self.cycle = cycle
        return cycle - 1

    def cell(self, texture, shift_x=0, shift_y=0, defects=0, gap=0, bubbles=0, first_user=3):
        pixels = make_cell(self.rng, texture, self.width, self.height, shift_x, shift_y,
                           defects=defects)
        finish = self.stream(cell_beats(pixels, self.width, self.height, first_user),
                             self.cycle + gap, bubbles)
        self.finishes.append(finish)
        self.shifts.append((shift_x, shift_y))
        return finish

    def texture(self, **options):
        return Texture(self.rng, self.width, self.height, **options)

    def wait_idle(self):
        """Advance past the drain of the last cell, so that the block is surely idle."""
        if self.finishes:
            self.cycle = max(self.cycle, self.finishes[-1] + self.beats + IDLE_WAIT)

    def enable(self, value=1, margin=SETTING_GUARD + 20):
        cycle = self.write(CONTROL, value)
        self.cycle = cycle + margin
        return cycle

    def stim_lines(self, end):
        lines = [f"# generated by model/gen_cases.py, case {self.name}, seed {self.seed}"]
        lines += [text for _, _, text in sorted(self.lines)]
        lines.append(f"{end} end")
        return lines

    def build(self):
        """Run the model, place the end line and return the .stim and .expect text."""
        probe_end = max(cycle for cycle, _, _ in self.lines) + 4000
        model, _ = tmu_model.model_case(self.stim_lines(probe_end), self.phase_range)
        last = max(cycle for cycle, _, _ in self.lines)
        if model.lines:
            last = max(last, model.lines[-1][0])
        if model.transfers:
            last = max(last, model.transfers[-1].last)
        end = last + 40
        stim = self.stim_lines(end)
        model, expect = tmu_model.model_case(stim, self.phase_range)
        header = [f"# generated by model/gen_cases.py from {self.name}.stim, seed {self.seed}",
                  f"# phase range {self.phase_range}"]
        figures = model.figures()
        header.append("# model figures: " + ", ".join(f"{name} {value:g}"
                                                     for name, value in figures.items()
                                                     if value is not None))
        return ("\n".join(stim) + "\n", "\n".join(header + expect) + "\n", model, end)


# cases

def case_workload(case):
    texture = case.texture()
    case.enable()
    for index in range(16):
        shift_x = case.rng.randint(-24, 24) if index >= 2 else 0
        shift_y = case.rng.randint(-24, 24) if index >= 2 else 0
        case.cell(texture, shift_x, shift_y, defects=case.rng.randint(0, 4) if index >= 2 else 0)


def case_smallest(case):
    case.geometry(16, 32)
    case.enable()
    texture = case.texture()
    for index in range(20):
        shift_x = case.rng.randint(-20, 20) if index >= 2 else 0
        shift_y = case.rng.randint(-20, 20) if index >= 2 else 0
        case.cell(texture, shift_x, shift_y, defects=case.rng.randint(0, 3) if index >= 2 else 0)


def case_gaps(case):
    rng = case.rng

    # 24 x 40 with random gaps between and inside cells
    case.geometry(24, 40)
    case.enable()
    texture = case.texture()
    gaps = [0, 3, 1, 57, 130, 0, 211, 1, 1500, 9, 380, 0]
    for index, gap in enumerate(gaps):
        shift = (rng.randint(-16, 16), rng.randint(-16, 16)) if index >= 2 else (0, 0)
        case.cell(texture, *shift, defects=rng.randint(0, 3), gap=gap,
                  bubbles=rng.choice((0, 0, 5, 20)))

    # 20 x 36 after a geometry change, enabled while the stream is mid-cell
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.geometry(20, 36)
    case.settle()
    texture = case.texture()
    beats = cell_beats(make_cell(rng, texture, case.width, case.height), case.width, case.height)
    start = case.cycle
    case.stream(beats[:100], start)
    enable_cycle = case.write(CONTROL, 1, cycle=start + 40)
    case.stream(beats[100:], enable_cycle + 60)
    case.cycle = max(case.cycle, enable_cycle + 60)
    gaps = [0, 0, 44, 2, 0, 97, 1, 0, 310, 5]
    for index, gap in enumerate(gaps):
        shift = (rng.randint(-16, 16), rng.randint(-16, 16)) if index >= 2 else (0, 0)
        case.cell(texture, *shift, defects=rng.randint(0, 3), gap=gap,
                  bubbles=rng.choice((0, 0, 10)))

    # disable while a cell arrives, so that it is dropped without a record
    beats = cell_beats(make_cell(rng, texture, case.width, case.height), case.width, case.height)
    case.stream(beats[:60], case.cycle + 20)
    case.enable(0, margin=0)
    case.stream(beats[60:], case.cycle + 1)
    case.wait_idle()
    case.read(STATUS)


def phase_shifts(phase_range):
    """Cell offsets in 1/16 pixel that drive the phase to both ends of each axis."""
    far = 16 * phase_range + 8
    edge = 16 * phase_range - 8
    return [
        (8, 0), (-8, 0), (0, 8), (0, -8),
        (24, 0), (-24, 0), (0, 24), (0, -24),
        (edge, 0), (-edge, 0), (0, edge), (0, -edge),
        (far, 0), (-far, 0), (0, far), (0, -far),
        (far, far), (-far, -far), (far, -far), (-far, far),
        (-4, 0), (-12, 20), (-40, 8), (20, -36),
        (-far + 4, 0), (0, far - 4),
    ]


def case_phase(case, width, height):
    case.geometry(width, height)
    case.enable()
    texture = case.texture(stripes=3)
    for _ in range(4):
        case.cell(texture)
    for shift_x, shift_y in phase_shifts(case.phase_range):
        case.cell(texture, shift_x, shift_y, defects=1)
        # a cell at zero between shifted ones keeps the template from smearing
        case.cell(texture, 0, 0)


def case_framing(case):
    rng = case.rng
    case.geometry(16, 32)
    case.enable()
    texture = case.texture()
    words = case.width // 4

    def beats(shift_x=0, shift_y=0):
        pixels = make_cell(rng, texture, case.width, case.height, shift_x, shift_y)
        return cell_beats(pixels, case.width, case.height)

    case.cell(texture)
    case.cell(texture)

    # row error: start of row set where it must be clear
    bad = beats()
    bad[5] = (bad[5][0], 2)
    case.stream(bad, case.cycle + 10)
    case.cell(texture, gap=3)

    # row error: start of row missing on the first beat of row 1
    bad = beats()
    bad[words] = (bad[words][0], 0)
    case.stream(bad)
    case.cell(texture, 4, -4, gap=1)

    # row error on the last beat
    bad = beats()
    bad[-1] = (bad[-1][0], 2)
    case.stream(bad)

    # early start in mid-cell, the cut cell followed by a complete one
    case.stream(beats()[:70], case.cycle + 2)
    case.cell(texture, -6, 0)

    # early start on the beat that would have been the last
    case.stream(beats()[:-1])
    case.cell(texture, 0, 6)

    # start of cell with start of row clear, which is not checked
    case.cell(texture, first_user=1)

    # a complete cell, then a start of cell and a second one right behind it
    case.cell(texture)
    case.stream(beats()[:1])
    case.cell(texture, 3, 3)

    # three cells back to back, then a start of cell on every beat while their records fall due
    for _ in range(3):
        case.cell(texture, rng.randint(-10, 10), rng.randint(-10, 10), defects=1)
    run = [(data, 1) for data, _ in beats()] * 3
    case.stream(run[:360])
    case.cell(texture)

    # row errors back to back while a record falls due
    case.cell(texture)
    for _ in range(150):
        bad = beats()[:2]
        bad[1] = (bad[1][0], 2)
        case.stream(bad)
    case.cell(texture)

    # counters and status once idle
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.read(CELL_COUNT)
    case.read(STATUS)


def case_seed(case):
    case.geometry(16, 32)
    case.write(VAR_SEED, 0)
    case.read(STATUS)
    case.enable()
    texture = case.texture()

    # seed with a variance of 0, then a long gap before the unphased cell
    case.cell(texture)
    case.cell(texture, gap=900)
    case.cell(texture, 6, -5, gap=400)
    for _ in range(5):
        case.cell(texture, case.rng.randint(-12, 12), case.rng.randint(-12, 12), defects=2)

    # memory written through MEM_DATA while idle, then a new seed with a non-zero variance
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.read(STATUS)
    case.write(MEM_ADDR, 2 << 12 | 5 << 3 | 1)
    case.read(MEM_DATA)
    case.write(MEM_ADDR, 0 << 12 | 9 << 3 | 2)
    case.write(MEM_DATA, 0x11223344)
    case.read(MEM_DATA)
    case.read(STATUS)
    case.write(VAR_SEED, 40)
    case.enable()
    case.cell(texture)
    case.cell(texture)
    for _ in range(4):
        case.cell(texture, case.rng.randint(-12, 12), case.rng.randint(-12, 12), defects=2)

    # the seed's own values read back
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.read(STATUS)
    case.write(MEM_ADDR, 0 << 12 | 9 << 3 | 2)
    case.read(MEM_DATA)
    case.write(MEM_ADDR, 2 << 12 | 31 << 3 | 3)
    case.read(MEM_DATA)


def case_params(case):
    rng = case.rng
    case.geometry(16, 32)
    case.write(VAR_SEED, 9)
    case.enable()
    texture = case.texture()
    case.cell(texture)
    case.cell(texture)

    # one setting change in the middle of each gap between back-to-back cells
    changes = [(UPDATE_SHIFT, shift) for shift in (0, 1, 2, 3, 4, 5, 6, 7)]
    changes += [(THRESHOLD, value) for value in (0x00, 0x10, 0x48, 0x90, 0xFF, 0x21)]
    changes += [(UPDATE_SHIFT, 0), (UPDATE_SHIFT, 7), (UPDATE_SHIFT, 2), (VAR_SEED, 0)]
    middle = case.beats // 2
    for address, value in changes:
        finish = case.cell(texture, rng.randint(-12, 12), rng.randint(-12, 12),
                           defects=rng.randint(0, 3))
        case.write(address, value, cycle=finish + middle)
    case.cell(texture, rng.randint(-12, 12), rng.randint(-12, 12), defects=2)
    case.cell(texture, rng.randint(-12, 12), rng.randint(-12, 12), defects=2)
    case.read(UPDATE_SHIFT, cycle=case.finishes[-1] + middle)
    case.cell(texture)

    # Narrow bands on a few rows near the bottom of a 16 x 64 cell, folded in with k = 0. Rows 48
    # and 56 carry bands and rows 58 and 63 do not, so a delta of one template row applied to the
    # projection of another moves the vertical phase.
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.geometry(16, 64)
    case.write(UPDATE_SHIFT, 0)
    case.enable()
    texture = case.texture(stripes=2)
    for row, amplitude, half_width in BANDS:
        texture.band(row, amplitude, half_width)
    for shift_y in (0, 0, 5, -7, 11, -3, 9, -12, 2):
        case.cell(texture, rng.randint(-6, 6), shift_y)

    # A uniform cell has every correlation 0, so the tie rule gives s* = -R on both axes.
    uniform = [[140] * case.width for _ in range(case.height)]
    case.finishes.append(case.stream(cell_beats(uniform, case.width, case.height)))
    case.shifts.append((0, 0))
    for _ in range(3):
        case.cell(texture)


def case_geometry(case):
    # default geometry, refused change while enabled
    case.enable()
    texture = case.texture()
    case.cell(texture)
    start = case.cycle
    case.cell(texture)
    case.write(GEOMETRY, 32 << 8 | 16, cycle=start + 100)
    case.read(GEOMETRY, cycle=start + 140)
    case.cell(texture, 5, -7, defects=2)

    # illegal values while idle
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    for value in (64 << 8 | 18, 30 << 8 | 24, 68 << 8 | 24, 48 << 8 | 36, 48 << 8 | 12,
                  33 << 8 | 24, 0, 0xFFFFFFFF):
        case.write(GEOMETRY, value)
    case.read(GEOMETRY)

    # legal change, then the width alone by its byte strobe
    case.geometry(24, 48)
    case.read(GEOMETRY)
    case.write(GEOMETRY, 28, strobe=0x1)
    case.read(GEOMETRY)
    case.read(STATUS)
    case.width = 28
    case.enable()
    texture = case.texture()
    for index in range(5):
        shift = (case.rng.randint(-16, 16), case.rng.randint(-16, 16)) if index >= 2 else (0, 0)
        case.cell(texture, *shift, defects=2)

    # the same geometry written again starts a new template
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.read(STATUS)
    case.write(GEOMETRY, 48 << 8 | 28)
    case.read(STATUS)
    case.enable()
    for index in range(4):
        case.cell(texture, 0 if index < 2 else 9, 0 if index < 2 else -9, defects=1)
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.write(GEOMETRY, 64 << 8 | 32)
    case.read(GEOMETRY)


def case_axi(case):
    # reset values and identification
    for address in (CONTROL, STATUS, GEOMETRY, UPDATE_SHIFT, THRESHOLD, VAR_SEED, CELL_COUNT,
                    MEM_ADDR, ID):
        case.read(address)

    # unmapped offsets, read-only registers and ignored address bits
    for address in (0x01C, 0x028, 0x02C, 0x038, 0x040, 0x100, 0x800, 0xFFC):
        case.read(address)
    for address in (0x01C, 0x030, 0x3C0, 0xFFC):
        case.write(address, 0xFFFFFFFF)
    for address in (STATUS, CELL_COUNT, ID):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.read(ID | 3)
    case.write(UPDATE_SHIFT | 2, 5)
    case.read(UPDATE_SHIFT | 1)

    # every writable register with all ones, then strobes
    case.write(CONTROL, 0xFFFFFFFE)
    case.read(CONTROL)
    for address in (UPDATE_SHIFT, THRESHOLD, VAR_SEED, MEM_ADDR):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
    case.write(THRESHOLD, 0x12345678, strobe=0x1)
    case.read(THRESHOLD)
    case.write(THRESHOLD, 0x000000AA, strobe=0xE)
    case.read(THRESHOLD)
    case.write(MEM_ADDR, 0x00000000, strobe=0x1)
    case.read(MEM_ADDR)
    case.write(MEM_ADDR, 0x00000000, strobe=0x2)
    case.read(MEM_ADDR)
    case.write(UPDATE_SHIFT, 3)
    case.write(THRESHOLD, 0x90)
    case.write(VAR_SEED, 6)

    # a write and a read in one cycle
    case.pair(THRESHOLD, 0x80)
    case.pair(VAR_SEED, 5)

    # fill the template, then refused accesses while enabled
    case.geometry(16, 32)
    case.enable()
    texture = case.texture()
    case.cell(texture)
    case.cell(texture)
    start = case.cycle
    case.cell(texture, 7, -3, defects=2)
    case.write(MEM_ADDR, 0 << 12 | 3 << 3 | 1, cycle=start + 10)
    case.read(MEM_DATA, cycle=start + 40)
    case.write(MEM_DATA, 0x01020304, cycle=start + 70)
    start = case.cycle
    case.cell(texture, -5, 2, defects=1)
    case.write(GEOMETRY, 32 << 8 | 16, cycle=start + 10)
    case.read(CONTROL, cycle=start + 40)
    case.read(MEM_ADDR, cycle=start + 70)
    case.cell(texture, 2, 8)

    # memory reads of all three memories while idle, even and odd rows
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.read(STATUS)
    case.read(CELL_COUNT)
    for memory in (0, 1, 2):
        for row, word in ((0, 0), (1, 3), (30, 2), (31, 1)):
            case.write(MEM_ADDR, memory << 12 | row << 3 | word)
            case.read(MEM_DATA)

    # memory writes under strobes, then read back
    case.write(MEM_ADDR, 0 << 12 | 4 << 3 | 0)
    case.write(MEM_DATA, 0xA1B2C3D4, strobe=0x5)
    case.read(MEM_DATA)
    case.read(STATUS)
    case.write(MEM_ADDR, 1 << 12 | 4 << 3 | 0)
    case.write(MEM_DATA, 0xFFFFFFFF)
    case.read(MEM_DATA)
    case.write(MEM_DATA, 0x00000000, strobe=0x2)
    case.read(MEM_DATA)
    case.write(MEM_ADDR, 2 << 12 | 7 << 3 | 3)
    case.write(MEM_DATA, 0x8040201F, strobe=0xA)
    case.read(MEM_DATA)

    # a word outside the 16 x 32 template
    case.write(MEM_ADDR, 2 << 12 | 50 << 3 | 6)
    case.write(MEM_DATA, 0xCAFEF00D)
    case.read(MEM_DATA)
    case.write(MEM_ADDR, 0 << 12 | 63 << 3 | 7)
    case.pair(MEM_DATA, 0x5A5AA5A5)

    # memory 3 is refused
    case.write(MEM_ADDR, 3 << 12 | 4 << 3)
    case.read(MEM_DATA)
    case.write(MEM_DATA, 0x12345678)
    case.read(MEM_ADDR)

    # the template works again from a new seed
    case.enable()
    case.cell(texture)
    case.cell(texture)
    case.cell(texture, -7, 4, defects=2)
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.write(MEM_ADDR, 1 << 12 | 4 << 3 | 0)
    case.read(MEM_DATA)
    case.read(CELL_COUNT)

    # Aliases with one high address bit set are unmapped offsets. Every write carries a value that
    # the real register does not hold, so a decode that ignores the bit shows in the read-back.
    registers = (CONTROL, STATUS, GEOMETRY, UPDATE_SHIFT, THRESHOLD, VAR_SEED, CELL_COUNT,
                 MEM_ADDR, MEM_DATA, ID)
    aliased_writes = ((CONTROL, 1), (GEOMETRY, 48 << 8 | 24), (UPDATE_SHIFT, 6),
                      (THRESHOLD, 0x3C), (VAR_SEED, 0x77), (MEM_ADDR, 2 << 12 | 1 << 3 | 1),
                      (MEM_DATA, 0x0F0F0F0F))
    for high in (0x100, 0x200, 0x400, 0x800):
        for address, value in aliased_writes:
            case.write(high | address, value)
        for address in registers:
            case.read(high | address)
        for address in registers:
            case.read(address)


def case_reset_core(case):
    rng = case.rng
    case.geometry(16, 32)
    case.write(THRESHOLD, 0x60)
    case.enable()
    texture = case.texture()
    for index in range(6):
        shift = (rng.randint(-12, 12), rng.randint(-12, 12)) if index >= 2 else (0, 0)
        case.cell(texture, *shift, defects=1)

    # a malformed cell, then rst_n while a cell arrives and the last pass streams its results
    bad = cell_beats(make_cell(rng, texture, 16, 32), 16, 32)
    bad[9] = (bad[9][0], 2)
    case.stream(bad)
    finish = case.cell(texture, 3, 3)
    reset_cycle = finish + tmu_model.PIXEL_LATENCY + 40
    beats = cell_beats(make_cell(rng, texture, 16, 32), 16, 32)
    beats += cell_beats(make_cell(rng, texture, 16, 32), 16, 32)
    case.stream(beats[:110], reset_cycle - 100)
    release = case.reset("core", 8, cycle=reset_cycle)
    case.stream(beats[110:], case.cycle)

    # first access in the cycle the reset ends, then recovery at the reset geometry
    case.read(GEOMETRY, cycle=release)
    case.read(CELL_COUNT)
    case.read(THRESHOLD)
    case.read(STATUS)
    case.settle()
    case.cycle = max(case.cycle, max(case.beat_cycles) + 1)
    case.enable()
    texture = case.texture()
    for index in range(4):
        shift = (rng.randint(-12, 12), rng.randint(-12, 12)) if index >= 2 else (0, 0)
        case.cell(texture, *shift, defects=2)
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.read(CELL_COUNT)
    case.read(STATUS)


def case_reset_cfg(case):
    rng = case.rng
    case.geometry(16, 32)
    case.enable()
    texture = case.texture()
    for index in range(5):
        shift = (rng.randint(-12, 12), rng.randint(-12, 12)) if index >= 2 else (0, 0)
        case.cell(texture, *shift, defects=1)

    # cfg_rst_n in mid-traffic, the pixel path runs on
    start = case.cycle
    reset_cycle = start + 60
    release = case.reset("cfg", 8, cycle=reset_cycle)
    for index in range(4):
        case.cell(texture, rng.randint(-12, 12), rng.randint(-12, 12), defects=1)

    # first access in the cycle the reset ends, then a setting change between cells
    case.read(CONTROL, cycle=release)
    case.read(THRESHOLD)
    middle = case.beats // 2
    case.write(THRESHOLD, 0x50, cycle=case.finishes[-1] + middle)
    for index in range(5):
        case.cell(texture, rng.randint(-12, 12), rng.randint(-12, 12), defects=1)
    case.read(THRESHOLD, cycle=case.finishes[-1] + middle)
    case.cell(texture)
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.read(CELL_COUNT)
    case.read(STATUS)


def case_full_scale(case):
    rng = case.rng

    # bright cells at 32 x 64, whose sums lie above 2^18
    case.enable()
    texture = case.texture(base=170)
    for index in range(6):
        shift = (rng.randint(-20, 20), rng.randint(-20, 20)) if index >= 2 else (0, 0)
        case.cell(texture, *shift, defects=rng.randint(0, 3) if index >= 2 else 0)

    # a white cell, with the largest possible sum of 522,240
    white = [[255] * case.width for _ in range(case.height)]
    case.finishes.append(case.stream(cell_beats(white, case.width, case.height)))
    case.shifts.append((0, 0))
    case.cell(texture, rng.randint(-20, 20), rng.randint(-20, 20))

    # One bright column in 16 and two bright rows in 32 put the lines at operands of about 425 and
    # the field between them at about -29. The products of the two, near -12,300, load the sum over
    # the three low Booth digits of the phase engine far more than any textured cell does.
    case.settle()
    case.enable(0, margin=0)
    case.wait_idle()
    case.geometry(16, 32)
    case.enable()
    texture = LineTexture(case.width, case.height, LINE_BACKGROUND, LINE_LEVEL, LINE_COLUMNS,
                          LINE_ROWS)
    case.cell(texture)
    case.cell(texture)
    for shift in ((4, 4), (-4, -4), (6, -6), (-6, 6), (2, 10), (-10, -2), (12, 0), (0, -12)):
        case.cell(texture, *shift)


CASES = {
    "workload": (101, case_workload),
    "smallest": (102, case_smallest),
    "gaps": (103, case_gaps),
    "phase16": (104, lambda case: case_phase(case, 16, 32)),
    "phase32": (105, lambda case: case_phase(case, 32, 32)),
    "framing": (106, case_framing),
    "seed": (107, case_seed),
    "params": (108, case_params),
    "geometry": (109, case_geometry),
    "axi": (110, case_axi),
    "reset_core": (111, case_reset_core),
    "reset_cfg": (112, case_reset_cfg),
    "full_scale": (113, case_full_scale),
}


def summary(name, model, end):
    records = [tmu_model.unpack_record(record) for _, record in model.record_cycles]
    good = [record for record in records if not record["framing"]]
    bad = len(records) - len(good)
    defects = sum(record["defects"] for record in good)
    seeds = sum(record["seed"] for record in good)
    return (f"{name:11s} {end:7d} cycles  {len(good):3d} cells  {bad:4d} malformed  "
            f"{seeds:2d} seeds  {defects:5d} flagged")


def main():
    parser = argparse.ArgumentParser(description="generate the Trancoso-TMU bench cases")
    parser.add_argument("names", nargs="*", help="cases to generate (default: all)")
    parser.add_argument("--output", default=CASE_DIR)
    parser.add_argument("--phases", action="store_true",
                        help="print the offset and phase of every cell")
    arguments = parser.parse_args()
    phase_range = phase_range_from_package()
    names = arguments.names or list(CASES)
    total = 0
    for name in names:
        if name not in CASES:
            raise SystemExit(f"gen_cases: no case {name}")
        seed, builder = CASES[name]
        case = Case(name, seed, phase_range)
        builder(case)
        try:
            stim, expect, model, end = case.build()
        except tmu_model.ModelError as error:
            raise SystemExit(f"gen_cases: {name}: {error}")
        os.makedirs(arguments.output, exist_ok=True)
        with open(os.path.join(arguments.output, f"{name}.stim"), "w") as handle:
            handle.write(stim)
        with open(os.path.join(arguments.output, f"{name}.expect"), "w") as handle:
            handle.write(expect)
        total += end
        print(summary(name, model, end))
        if arguments.phases:
            good = [tmu_model.unpack_record(record) for _, record in model.record_cycles
                    if not record >> 56 & 1]
            for (shift_x, shift_y), record in zip(case.shifts, good):
                print(f"    offset {shift_x:4d} {shift_y:4d}  phase {record['phase_x']:4d} "
                      f"{record['phase_y']:4d}  score {record['score']:6d}  "
                      f"defects {record['defects']}")
        if name == "workload":
            for key, value in model.figures().items():
                print(f"    FIGURE {key} {value:g}")
    print(f"total {total} cycles")


if __name__ == "__main__":
    main()
