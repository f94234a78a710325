#!/usr/bin/env python3
"""Bit-exact reference model of Trancoso-TMU: reads a .stim case and writes its .expect lines."""

import argparse
import math
import sys

PHASE_RANGE = 2

# fixed schedule, in clk cycles from L
COMPARE_START = 112
WRITE_DELAY = 14
PIXEL_LATENCY = 124
RECORD_LATENCY = 224

# An error record is queued in the cycle after its faulting beat and can leave on m_rec from the
# cycle after that, because m_rec_tdata is a register.
ERROR_RECORD_DELAY = 2
ERROR_QUEUE_DEPTH = 4

# A register write lands somewhere in this many cycles from the cycle in which the bench offers it.
TRANSFER_WINDOW = 24

# The slave accepts nothing until 4 cfg_clk cycles after a reset is released, and its reset
# synchronizer may add up to 3 more.
RESET_BLOCK_EARLY = 8
RESET_BLOCK_LATE = 14

# STATUS.idle and STATUS.template valid are only read where they are sure; these many cycles after
# a record leaves the idle bit is left undecided.
IDLE_SETTLE = 76
AXI_RESET_GUARD = 60
END_MARGIN = 20

MAX_ROWS = 64
MAX_COLUMNS = 32
WIDTHS = (16, 20, 24, 28, 32)
HEIGHTS = tuple(range(32, 65, 4))

# register offsets
CONTROL = 0x000
STATUS = 0x004
GEOMETRY = 0x008
UPDATE_SHIFT = 0x00C
THRESHOLD = 0x010
VAR_SEED = 0x014
CELL_COUNT = 0x018
MEM_ADDR = 0x020
MEM_DATA = 0x024
ID = 0x03C
ID_VALUE = 0x544D5501

# reset values
RESET_WIDTH = 32
RESET_HEIGHT = 64
RESET_SHIFT = 3
RESET_THRESHOLD = 0x90
RESET_VAR_SEED = 4

OKAY = 0
SLVERR = 2

MEMORY_MEAN_INT = 0
MEMORY_MEAN_FRAC = 1
MEMORY_VARIANCE = 2


class ModelError(Exception):
    """A stimulus that the specification does not decide, or a broken model invariant."""


# arithmetic

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def clog2(value):
    return (value - 1).bit_length()


def normalize_shift(width, height):
    return clog2(width * height) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# projections

def cell_projections(pixels, width, height):
    columns = [sum(pixels[y][x] for y in range(height)) for x in range(width)]
    rows = [sum(pixels[y][:width]) for y in range(height)]
    return columns, rows, sum(rows)


def template_projections(mean, width, height):
    return cell_projections(mean, width, height)


# phase engine

def normalize(projection, total, shift):
    count = len(projection)
    operands = [rnd(count * value - total, shift) for value in projection]
    for operand in operands:
        if not -510 <= operand <= 510:
            raise ModelError(f"normalized operand {operand} outside -510 to 510")
    return operands


def correlate(cell_operands, template_operands, phase_range):
    count = len(cell_operands)
    result = []
    for shift in range(-phase_range, phase_range + 1):
        total = 0
        for index, operand in enumerate(cell_operands):
            total += operand * template_operands[clamp(index + shift, 0, count - 1)]
        result.append(total)
    return result


def peak_phase(correlation, phase_range):
    best = 0
    for index, value in enumerate(correlation):
        if value > correlation[best]:
            best = index
    shift = best - phase_range
    if abs(shift) == phase_range:
        return 16 * shift
    minus = correlation[best - 1]
    centre = correlation[best]
    plus = correlation[best + 1]
    den = 2 * centre - minus - plus
    if den == 0:
        fraction = 0
    else:
        fraction = (16 * (plus - minus) + den) // (2 * den)
    return 16 * shift + fraction


def axis_phase(cell_projection, cell_sum, template_projection, template_sum, sigma, phase_range):
    cell_operands = normalize(cell_projection, cell_sum, sigma)
    template_operands = normalize(template_projection, template_sum, sigma + 4)
    return peak_phase(correlate(cell_operands, template_operands, phase_range), phase_range)


def cell_phase(cell_projection, template_projection, width, height, phase_range):
    columns, rows, total = cell_projection
    template_columns, template_rows, template_total = template_projection
    sigma = normalize_shift(width, height)
    phase_x = axis_phase(columns, total, template_columns, template_total, sigma, phase_range)
    phase_y = axis_phase(rows, total, template_rows, template_total, sigma, phase_range)
    return phase_x, phase_y


# compare

def interpolate(mean, x, y, phase_x, phase_y, width, height):
    whole_x, fraction_x = phase_x >> 4, phase_x & 15
    whole_y, fraction_y = phase_y >> 4, phase_y & 15
    x0 = clamp(x + whole_x, 0, width - 1)
    x1 = clamp(x + whole_x + 1, 0, width - 1)
    y0 = clamp(y + whole_y, 0, height - 1)
    y1 = clamp(y + whole_y + 1, 0, height - 1)
    total = ((16 - fraction_x) * (16 - fraction_y) * mean[y0][x0]
             + fraction_x * (16 - fraction_y) * mean[y0][x1]
             + (16 - fraction_x) * fraction_y * mean[y1][x0]
             + fraction_x * fraction_y * mean[y1][x1])
    return rnd(total, 8)


def difference(pixel, interpolated):
    return rnd(16 * pixel - interpolated, 4)


def is_defect(diff, threshold, variance):
    return 4 * diff * diff > threshold * variance


def compare_cell(pixels, mean, variance, phase_x, phase_y, threshold, width, height):
    near_x = rnd(phase_x, 4)
    near_y = rnd(phase_y, 4)
    diffs = []
    flags = []
    sums = [0, 0, 0, 0, 0]
    for y in range(height):
        diff_row = []
        flag_row = []
        variance_row = variance[clamp(y + near_y, 0, height - 1)]
        for x in range(width):
            pixel = pixels[y][x]
            diff = difference(pixel, interpolate(mean, x, y, phase_x, phase_y, width, height))
            if not -255 <= diff <= 255:
                raise ModelError(f"difference {diff} outside the 9-bit field")
            flag = is_defect(diff, threshold, variance_row[clamp(x + near_x, 0, width - 1)])
            reference = pixel - diff
            sums[0] += pixel
            sums[1] += reference
            sums[2] += pixel * pixel
            sums[3] += reference * reference
            sums[4] += pixel * reference
            diff_row.append(diff)
            flag_row.append(flag)
        diffs.append(diff_row)
        flags.append(flag_row)
    return diffs, flags, sums


def cell_score(sums, count):
    sum_a, sum_b, sum_aa, sum_bb, sum_ab = sums
    num = count * sum_ab - sum_a * sum_b
    var_a = count * sum_aa - sum_a * sum_a
    var_b = count * sum_bb - sum_b * sum_b
    if var_a == 0 or var_b == 0:
        return 0
    den = math.isqrt(var_a) * math.isqrt(var_b)
    return clamp((num * 65536 + den) // (2 * den), -32768, 32767)


# update

def update_pixel(mean, variance, pixel, shift):
    error = 16 * pixel - mean
    new_mean = mean + rnd(error, shift)
    sample = rnd(error * error, 10)
    new_variance = min(255, variance + rnd(sample - variance, shift))
    if not 0 <= new_mean <= 4080 or new_variance < 0:
        raise ModelError("update left the mean or variance range")
    return new_mean, new_variance


def update_cell(pixels, mean, variance, phase_x, phase_y, shift, width, height):
    """Fold the cell in at the nearest whole pixel and return the projection deltas and written positions."""
    near_x = rnd(phase_x, 4)
    near_y = rnd(phase_y, 4)
    column_delta = [0] * width
    row_delta = [0] * height
    written = []
    for v in range(height):
        y = v - near_y
        if not 0 <= y < height:
            continue
        for u in range(width):
            x = u - near_x
            if not 0 <= x < width:
                continue
            new_mean, new_variance = update_pixel(mean[v][u], variance[v][u], pixels[y][x], shift)
            delta = new_mean - mean[v][u]
            column_delta[u] += delta
            row_delta[v] += delta
            mean[v][u] = new_mean
            variance[v][u] = new_variance
            written.append((v, u))
    return column_delta, row_delta, sum(row_delta), written


def seed_cell(pixels, mean, variance, var_seed, width, height):
    column_delta = [0] * width
    row_delta = [0] * height
    written = []
    for v in range(height):
        for u in range(width):
            delta = 16 * pixels[v][u]
            mean[v][u] = delta
            variance[v][u] = var_seed
            column_delta[u] += delta
            row_delta[v] += delta
            written.append((v, u))
    return column_delta, row_delta, sum(row_delta), written


def write_latencies(phase_x, phase_y, width, height):
    """Cycles from each template write back to the cell-buffer read of its last feeding beat."""
    words = width // 4
    near_x = rnd(phase_x, 4)
    near_y = rnd(phase_y, 4)
    latencies = []
    for row in range(height):
        if not 0 <= row + near_y < height:
            continue
        for word in range(words):
            last_pixel = min(width - 1, 4 * word + 3 - near_x)
            write_cycle = row * words + word + 1 + WRITE_DELAY
            read_cycle = row * words + last_pixel // 4
            latencies.append(write_cycle - read_cycle)
    return latencies


# records and result beats

def pack_record(phase_x=0, phase_y=0, score=0, defects=0, sequence=0,
                framing=False, early=False, seed=False, unphased=False):
    return ((phase_x & 0xFF)
            | (phase_y & 0xFF) << 8
            | (score & 0xFFFF) << 16
            | (defects & 0xFFF) << 32
            | (sequence & 0xFFF) << 44
            | int(framing) << 56
            | int(early) << 57
            | int(seed) << 58
            | int(unphased) << 59)


def unpack_record(value):
    return {
        "phase_x": to_signed(value, 8),
        "phase_y": to_signed(value >> 8, 8),
        "score": to_signed(value >> 16, 16),
        "defects": value >> 32 & 0xFFF,
        "sequence": value >> 44 & 0xFFF,
        "framing": value >> 56 & 1,
        "early": value >> 57 & 1,
        "seed": value >> 58 & 1,
        "unphased": value >> 59 & 1,
    }


def pack_results(diffs, flags):
    word = 0
    for lane, (diff, flag) in enumerate(zip(diffs, flags)):
        word |= (int(flag) << 9 | (diff & 0x1FF)) << (10 * lane)
    return word


def result_beats(diffs, flags, width, height):
    words = width // 4
    beats = []
    for beat in range(width * height // 4):
        y, word = divmod(beat, words)
        lanes = range(4 * word, 4 * word + 4)
        data = pack_results([diffs[y][x] for x in lanes], [flags[y][x] for x in lanes])
        user = (1 if beat == 0 else 0) | (2 if word == 0 else 0)
        beats.append((data, user))
    return beats


def beat_pixels(data):
    return [data >> (8 * lane) & 0xFF for lane in range(4)]


# register values that the datapath samples

class Setting:
    """A clk-domain register as the datapath sees it, undecided while a write may be landing."""

    def __init__(self, value):
        self.history = [(-1, -1, value)]
        self.value = value

    def write(self, first, last, value):
        self.history.append((first, last + 1, value))
        self.value = value

    def force(self, cycle, value):
        self.history.append((cycle, cycle, value))
        self.value = value

    def at(self, cycle):
        value = self.history[0][2]
        undecided = False
        for first, certain, new in self.history[1:]:
            if cycle < first:
                break
            if cycle >= certain:
                undecided = False
            else:
                undecided = undecided or new != value
            value = new
        return None if undecided else value


# stimulus

class Transfer:
    def __init__(self, index, cycle, kind, address, data=0, strobe=0):
        self.index = index
        self.cycle = cycle
        self.kind = kind
        self.address = address
        self.data = data
        self.strobe = strobe
        self.first = cycle
        self.last = cycle + TRANSFER_WINDOW
        self.response = None
        self.read_data = 0


class Stimulus:
    def __init__(self):
        self.resets = []
        self.beats = {}
        self.transfers = []
        self.end = None


def parse_hex(text, digits, line_number):
    if len(text) != digits:
        raise ModelError(f"line {line_number}: '{text}' is not {digits} hex digits")
    try:
        return int(text, 16)
    except ValueError:
        raise ModelError(f"line {line_number}: '{text}' is not hex") from None


def parse_stimulus(lines):
    stim = Stimulus()
    last_cycle = -1
    for line_number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        try:
            cycle = int(fields[0])
            kind = fields[1]
        except (ValueError, IndexError):
            raise ModelError(f"line {line_number}: cannot parse '{line}'") from None
        if cycle < last_cycle:
            raise ModelError(f"line {line_number}: cycle {cycle} out of order")
        if stim.end is not None:
            raise ModelError(f"line {line_number}: line after end")
        last_cycle = cycle
        if kind == "reset" and len(fields) == 4 and fields[2] in ("both", "core", "cfg"):
            stim.resets.append((cycle, fields[2], int(fields[3])))
        elif kind == "beat" and len(fields) == 4:
            user = int(fields[3])
            if cycle in stim.beats or not 0 <= user <= 3:
                raise ModelError(f"line {line_number}: bad beat")
            stim.beats[cycle] = (parse_hex(fields[2], 8, line_number), user)
        elif kind == "write" and len(fields) == 5:
            stim.transfers.append(Transfer(len(stim.transfers), cycle, "write",
                                           parse_hex(fields[2], 3, line_number),
                                           parse_hex(fields[3], 8, line_number),
                                           parse_hex(fields[4], 1, line_number)))
        elif kind == "read" and len(fields) == 3:
            stim.transfers.append(Transfer(len(stim.transfers), cycle, "read",
                                           parse_hex(fields[2], 3, line_number)))
        elif kind == "end" and len(fields) == 2:
            stim.end = cycle
        else:
            raise ModelError(f"line {line_number}: cannot parse '{line}'")
    if stim.end is None:
        raise ModelError("stimulus has no end line")
    if not stim.resets or stim.resets[0] != (0, "both", 16):
        raise ModelError("stimulus must start with '0 reset both 16'")
    return stim


# the block

class CellInFlight:
    def __init__(self, finish, sequence, width, height):
        self.finish = finish
        self.sequence = sequence
        self.width = width
        self.height = height
        self.beats = width * height // 4
        self.busy_end = finish + self.beats + RECORD_LATENCY
        self.settle_end = self.busy_end + IDLE_SETTLE - 1
        self.update_end = finish + COMPARE_START + self.beats - 1 + 16
        self.written = []


class ErrorRecord:
    def __init__(self, fault, record):
        self.fault = fault
        self.eligible = fault + ERROR_RECORD_DELAY
        self.record = record
        self.sent = None
        self.settle_end = None


class TrancosoModel:
    def __init__(self, phase_range=PHASE_RANGE):
        self.phase_range = phase_range
        self.mean = [[0] * MAX_COLUMNS for _ in range(MAX_ROWS)]
        self.variance = [[0] * MAX_COLUMNS for _ in range(MAX_ROWS)]
        self.mean_int_known = [[False] * MAX_COLUMNS for _ in range(MAX_ROWS)]
        self.mean_frac_known = [[False] * MAX_COLUMNS for _ in range(MAX_ROWS)]
        self.variance_known = [[False] * MAX_COLUMNS for _ in range(MAX_ROWS)]
        self.lines = []
        self.cells = []
        self.errors = []
        self.count_events = []
        self.latencies = []
        self.record_cycles = []
        self.checks = []
        self.transfers = []
        self.core_reset_until = -1
        self.blocks = []
        self.reset_core(0)

    # reset effects

    def reset_core(self, cycle):
        self.enable = Setting(0)
        self.shift = Setting(RESET_SHIFT)
        self.threshold = Setting(RESET_THRESHOLD)
        self.var_seed = Setting(RESET_VAR_SEED)
        self.valid = Setting(0)
        self.width = RESET_WIDTH
        self.height = RESET_HEIGHT
        self.mem_addr = 0
        self.sequence = 0
        self.invalidate()
        self.arriving = None
        self.pixel_schedule = {}
        self.record_schedule = {}
        self.queue = []
        self.count_events.append((cycle, "reset"))
        for cell in self.cells:
            cell.busy_end = min(cell.busy_end, cycle - 1)
            cell.settle_end = min(cell.settle_end, cycle - 1)
            if cell.update_end >= cycle:
                for v, u in cell.written:
                    self.mean_int_known[v][u] = False
                    self.mean_frac_known[v][u] = False
                    self.variance_known[v][u] = False
        for error in self.errors:
            if error.sent is None:
                error.sent = cycle - 1
            if error.settle_end is None or error.settle_end >= cycle:
                error.settle_end = min(error.sent + IDLE_SETTLE - 1, cycle - 1)

    def invalidate(self):
        self.cells_since_valid = 0
        self.working = None
        self.committed = {}

    # status as seen at a cycle, None where it is not decided

    def idle_at(self, cycle):
        undecided = False
        for cell in self.cells:
            if cell.finish <= cycle <= cell.busy_end:
                return 0
            if cell.busy_end < cycle <= cell.settle_end:
                undecided = True
        for error in self.errors:
            sent = error.sent if error.sent is not None else float("inf")
            if error.fault <= cycle <= sent:
                return 0
            settle = error.settle_end if error.settle_end is not None else sent + IDLE_SETTLE - 1
            if sent < cycle <= settle:
                undecided = True
        enable = self.enable.at(cycle)
        if enable == 1:
            return 0
        if enable is None or undecided:
            return None
        return 1

    def status_at(self, cycle):
        idle = self.idle_at(cycle)
        valid = self.valid.at(cycle)
        if idle is None or valid is None:
            return None
        return idle | valid << 1

    def cell_count_at(self, cycle):
        good = 0
        bad = 0
        for event_cycle, kind in self.count_events:
            if event_cycle > cycle:
                continue
            if kind == "reset":
                good = bad = 0
            elif kind == "good":
                good += 1
            else:
                bad += 1
        return (bad & 0xFFFF) << 16 | (good & 0xFFFF)

    def sampled(self, setting, cycle, name):
        value = setting.at(cycle)
        if value is None:
            raise ModelError(f"cycle {cycle}: {name} is sampled while a write to it may be landing")
        return value

    # framing

    def framing_step(self, cycle, beat):
        if cycle < self.core_reset_until:
            self.arriving = None
            return
        enable = self.enable.at(cycle)
        if enable == 0:
            self.arriving = None
            return
        if beat is None:
            return
        data, user = beat
        undecided = enable is None
        start_of_cell = user & 1
        start_of_row = user >> 1 & 1
        if start_of_cell:
            if undecided:
                raise ModelError(f"cycle {cycle}: start of cell while CONTROL.enable may be changing")
            if self.arriving is not None:
                self.malformed(cycle, early=True)
            self.arriving = [data]
            return
        if self.arriving is None:
            return
        words = self.width // 4
        expected = len(self.arriving) % words == 0
        if start_of_row != expected:
            if undecided:
                raise ModelError(f"cycle {cycle}: row error while CONTROL.enable may be changing")
            self.malformed(cycle, early=False)
            self.arriving = None
            return
        self.arriving.append(data)
        if len(self.arriving) == self.width * self.height // 4:
            if undecided:
                raise ModelError(f"cycle {cycle}: cell completes while CONTROL.enable may be changing")
            beats = self.arriving
            self.arriving = None
            self.complete(cycle, beats)

    def next_sequence(self):
        sequence = self.sequence
        self.sequence = (self.sequence + 1) % 4096
        return sequence

    def malformed(self, cycle, early):
        record = pack_record(sequence=self.next_sequence(), framing=True, early=early)
        error = ErrorRecord(cycle, record)
        self.errors.append(error)
        self.queue.append(error)
        self.count_events.append((cycle + 1, "bad"))

    def complete(self, finish, beats):
        width = self.width
        height = self.height
        count = width * height
        words = width // 4
        sequence = self.next_sequence()
        shift = self.sampled(self.shift, finish, "UPDATE_SHIFT")
        threshold = self.sampled(self.threshold, finish, "THRESHOLD")
        var_seed = self.sampled(self.var_seed, finish, "VAR_SEED")
        pixels = [[0] * width for _ in range(height)]
        for index, data in enumerate(beats):
            y, word = divmod(index, words)
            pixels[y][4 * word:4 * word + 4] = beat_pixels(data)
        projection = cell_projections(pixels, width, height)
        cell = CellInFlight(finish, sequence, width, height)
        order = self.cells_since_valid
        self.cells_since_valid += 1

        # seed
        if order == 0:
            phase_x = phase_y = 0
            deltas = seed_cell(pixels, self.mean, self.variance, var_seed, width, height)
            self.working = ([0] * width, [0] * height, 0)
            diffs = [[0] * width for _ in range(height)]
            flags = [[False] * width for _ in range(height)]
            record = pack_record(sequence=sequence, seed=True)
            self.valid.write(finish, cell.settle_end, 1)

        # compare and update on the memory after the previous update
        else:
            if order == 1:
                phase_x = phase_y = 0
            else:
                phase_x, phase_y = cell_phase(projection, self.committed[order - 2],
                                              width, height, self.phase_range)
            self.check_known(width, height)
            diffs, flags, sums = compare_cell(pixels, self.mean, self.variance, phase_x, phase_y,
                                              threshold, width, height)
            score = cell_score(sums, count)
            defects = sum(sum(row) for row in flags)
            deltas = update_cell(pixels, self.mean, self.variance, phase_x, phase_y, shift,
                                 width, height)
            record = pack_record(phase_x, phase_y, score, defects, sequence,
                                 unphased=order == 1)

        # working projections through the deltas
        column_delta, row_delta, total_delta, cell.written = deltas
        columns = [a + b for a, b in zip(self.working[0], column_delta)]
        rows = [a + b for a, b in zip(self.working[1], row_delta)]
        self.working = (columns, rows, self.working[2] + total_delta)
        if self.working != template_projections(self.mean, width, height):
            raise ModelError("working projections differ from the template memory")
        self.committed[order] = self.working
        self.committed.pop(order - 3, None)
        for v, u in cell.written:
            self.mean_int_known[v][u] = True
            self.mean_frac_known[v][u] = True
            self.variance_known[v][u] = True

        # results
        for index, result in enumerate(result_beats(diffs, flags, width, height)):
            self.pixel_schedule[finish + PIXEL_LATENCY + index] = result
        self.record_schedule[cell.busy_end] = record
        self.latencies.extend(write_latencies(phase_x, phase_y, width, height))
        self.cells.append(cell)
        self.count_events.append((finish + 1, "good"))
        self.lines.append((finish, f"{finish} cell {sequence} {width} {height}"))

    def check_known(self, width, height):
        for v in range(height):
            for u in range(width):
                if not (self.mean_int_known[v][u] and self.mean_frac_known[v][u]
                        and self.variance_known[v][u]):
                    raise ModelError(f"template position ({u}, {v}) read before it was written")

    # outputs

    def emit(self, cycle):
        result = self.pixel_schedule.pop(cycle, None)
        if result is not None:
            self.lines.append((cycle, f"{cycle} pix {result[0]:010x} {result[1]}"))
        record = self.record_schedule.pop(cycle, None)
        if record is None and self.queue and self.queue[0].eligible <= cycle:
            error = self.queue.pop(0)
            error.sent = cycle
            error.settle_end = cycle + IDLE_SETTLE - 1
            record = error.record
        if record is not None:
            self.lines.append((cycle, f"{cycle} rec {record:016x}"))
            self.record_cycles.append((cycle, record))
        waiting = sum(1 for error in self.queue if error.fault < cycle)
        if waiting > ERROR_QUEUE_DEPTH:
            raise ModelError(f"cycle {cycle}: error-record queue holds {waiting} records")

    # configuration bus

    def blocked_until(self, cycle):
        """First and last cycle in which a transfer offered in this cycle can start."""
        first = last = cycle
        for start, length in self.blocks:
            if start <= first < start + length + RESET_BLOCK_EARLY:
                first = start + length + RESET_BLOCK_EARLY
                last = max(last, start + length + RESET_BLOCK_LATE)
        return first, last

    def idle_over(self, transfer):
        values = {self.idle_at(cycle) for cycle in range(transfer.first, transfer.last + 1)}
        if len(values) != 1 or None in values:
            raise ModelError(f"AXI transfer {transfer.index} at cycle {transfer.cycle} "
                             "meets the block neither surely idle nor surely busy")
        return values.pop() == 1

    def start_transfer(self, transfer):
        offset = transfer.address & 0xFFC
        if transfer.kind == "write":
            transfer.response = self.register_write(transfer, offset)
        else:
            transfer.response, transfer.read_data = self.register_read(transfer, offset)

    def register_write(self, transfer, offset):
        data = transfer.data
        strobe = transfer.strobe
        first, last = transfer.first, transfer.last

        def merge(old):
            value = old
            for byte in range(4):
                if strobe >> byte & 1:
                    value = value & ~(0xFF << 8 * byte) | data & 0xFF << 8 * byte
            return value

        if offset == CONTROL:
            self.enable.write(first, last, merge(self.enable.value) & 1)
        elif offset == GEOMETRY:
            if not self.idle_over(transfer):
                return SLVERR
            value = merge(self.height << 8 | self.width)
            width = value & 0x3F
            height = value >> 8 & 0x7F
            if width not in WIDTHS or height not in HEIGHTS:
                return SLVERR
            self.width = width
            self.height = height
            self.valid.force(first, 0)
            self.invalidate()
        elif offset == UPDATE_SHIFT:
            self.shift.write(first, last, merge(self.shift.value) & 0x7)
        elif offset == THRESHOLD:
            self.threshold.write(first, last, merge(self.threshold.value) & 0xFF)
        elif offset == VAR_SEED:
            self.var_seed.write(first, last, merge(self.var_seed.value) & 0xFF)
        elif offset == MEM_ADDR:
            self.mem_addr = merge(self.mem_addr) & 0x31FF
        elif offset == MEM_DATA:
            if not self.idle_over(transfer) or self.mem_addr >> 12 == 3:
                return SLVERR
            self.memory_write(data, strobe)
            self.valid.force(first, 0)
            self.invalidate()
        else:
            return SLVERR
        return OKAY

    def register_read(self, transfer, offset):
        if offset == CONTROL:
            return OKAY, self.enable.value
        if offset == STATUS:
            value = self.status_at(transfer.first)
            self.checks.append((transfer.last, transfer, self.status_at))
            if value is None:
                raise ModelError(f"AXI transfer {transfer.index}: STATUS is not decided")
            return OKAY, value
        if offset == GEOMETRY:
            return OKAY, self.height << 8 | self.width
        if offset == UPDATE_SHIFT:
            return OKAY, self.shift.value
        if offset == THRESHOLD:
            return OKAY, self.threshold.value
        if offset == VAR_SEED:
            return OKAY, self.var_seed.value
        if offset == CELL_COUNT:
            self.checks.append((transfer.last, transfer, self.cell_count_at))
            return OKAY, self.cell_count_at(transfer.first)
        if offset == MEM_ADDR:
            return OKAY, self.mem_addr
        if offset == MEM_DATA:
            if not self.idle_over(transfer) or self.mem_addr >> 12 == 3:
                return SLVERR, 0
            return OKAY, self.memory_read()
        if offset == ID:
            return OKAY, ID_VALUE
        return SLVERR, 0

    def memory_word(self):
        index = self.mem_addr & 0x1FF
        return self.mem_addr >> 12, index >> 3, 4 * (index & 7)

    def memory_read(self):
        memory, row, column = self.memory_word()
        known = {MEMORY_MEAN_INT: self.mean_int_known, MEMORY_MEAN_FRAC: self.mean_frac_known,
                 MEMORY_VARIANCE: self.variance_known}[memory]
        if not all(known[row][column + lane] for lane in range(4)):
            raise ModelError(f"MEM_DATA read of memory {memory} row {row} before it was written")
        word = 0
        for lane in range(4):
            mean = self.mean[row][column + lane]
            if memory == MEMORY_MEAN_INT:
                word |= (mean >> 4) << 8 * lane
            elif memory == MEMORY_MEAN_FRAC:
                word |= (mean & 15) << 4 * lane
            else:
                word |= self.variance[row][column + lane] << 8 * lane
        return word

    def memory_write(self, data, strobe):
        memory, row, column = self.memory_word()
        for lane in range(4):
            position = column + lane
            mean = self.mean[row][position]
            if memory == MEMORY_MEAN_INT and strobe >> lane & 1:
                self.mean[row][position] = (data >> 8 * lane & 0xFF) << 4 | mean & 15
                self.mean_int_known[row][position] = True
            elif memory == MEMORY_MEAN_FRAC and strobe >> (lane // 2) & 1:
                self.mean[row][position] = mean & ~15 | data >> 4 * lane & 15
                self.mean_frac_known[row][position] = True
            elif memory == MEMORY_VARIANCE and strobe >> lane & 1:
                self.variance[row][position] = data >> 8 * lane & 0xFF
                self.variance_known[row][position] = True

    def run_checks(self, cycle):
        remaining = []
        for due, transfer, probe in self.checks:
            if due > cycle:
                remaining.append((due, transfer, probe))
                continue
            values = {probe(t) for t in range(transfer.first, transfer.last + 1)}
            if len(values) != 1 or None in values:
                raise ModelError(f"AXI transfer {transfer.index} at cycle {transfer.cycle} "
                                 "reads a value that changes while it is in flight")
        self.checks = remaining

    # whole case

    def schedule_transfers(self, stim):
        previous_first = previous_last = -1
        reset_cycles = [cycle for cycle, _, _ in stim.resets]
        self.blocks = [(cycle, length) for cycle, _, length in stim.resets]
        for transfer in stim.transfers:
            first, last = self.blocked_until(transfer.cycle)
            transfer.first = max(first, previous_first + 1)
            transfer.last = max(last, previous_last) + TRANSFER_WINDOW
            for reset_cycle in reset_cycles:
                if transfer.cycle < reset_cycle <= transfer.last + 1 \
                        or reset_cycle - AXI_RESET_GUARD <= transfer.cycle < reset_cycle:
                    raise ModelError(f"AXI transfer {transfer.index} at cycle {transfer.cycle} "
                                     f"is too close to the reset at cycle {reset_cycle}")
            previous_first, previous_last = transfer.first, transfer.last
        same_cycle = {}
        for transfer in stim.transfers:
            kinds = same_cycle.setdefault(transfer.cycle, [])
            if kinds and (kinds[-1] == "read" or transfer.kind == "write" or len(kinds) > 1):
                raise ModelError(f"cycle {transfer.cycle}: only one write and then one read "
                                 "may be offered in one cycle")
            kinds.append(transfer.kind)

    def run(self, stim):
        self.transfers = stim.transfers
        self.schedule_transfers(stim)
        resets = {}
        for cycle, domain, length in stim.resets:
            resets.setdefault(cycle, []).append((domain, length))
        starts = {}
        for transfer in stim.transfers:
            starts.setdefault(transfer.first, []).append(transfer)
        for cycle in range(stim.end + 1):
            for domain, length in resets.get(cycle, []):
                if domain in ("core", "both"):
                    self.reset_core(cycle)
                    self.core_reset_until = cycle + length
            for transfer in starts.get(cycle, []):
                self.start_transfer(transfer)
            self.framing_step(cycle, stim.beats.get(cycle))
            self.emit(cycle)
            self.run_checks(cycle)

        # case length
        if self.pixel_schedule or self.record_schedule or self.queue or self.checks:
            raise ModelError("results or checks are still due at the end of the case")
        if stim.transfers and stim.transfers[-1].last + END_MARGIN > stim.end:
            raise ModelError("the last AXI response may come after the end of the case")
        if self.lines and self.lines[-1][0] + END_MARGIN > stim.end:
            raise ModelError(f"the last result at cycle {self.lines[-1][0]} leaves fewer than "
                             f"{END_MARGIN} cycles before the end")
        return self.expect_lines(stim)

    def expect_lines(self, stim):
        lines = [text for _, text in self.lines]
        if stim.transfers:
            lines.append("# AXI responses in stim order")
        for transfer in stim.transfers:
            if transfer.kind == "write":
                lines.append(f"{transfer.index} axi write {transfer.response}")
            else:
                lines.append(f"{transfer.index} axi read {transfer.response} "
                             f"{transfer.read_data:08x}")
        return lines

    def figures(self):
        records = [cycle for cycle, record in self.record_cycles if not record >> 56 & 1]
        interval = (records[-1] - records[0]) / (len(records) - 1) if len(records) > 1 else None
        return {
            "cell_interval_cycles": interval,
            "compare_start_cycles": COMPARE_START,
            "template_write_cycles": max(self.latencies) if self.latencies else None,
        }


def model_case(stim_lines, phase_range=PHASE_RANGE):
    model = TrancosoModel(phase_range)
    lines = model.run(parse_stimulus(stim_lines))
    return model, lines


def main():
    parser = argparse.ArgumentParser(description="Trancoso-TMU reference model")
    parser.add_argument("stim")
    parser.add_argument("-o", "--output", help="expect file (default: standard output)")
    parser.add_argument("--phase-range", type=int, default=PHASE_RANGE)
    parser.add_argument("--figures", action="store_true")
    arguments = parser.parse_args()
    with open(arguments.stim) as handle:
        stim_lines = handle.readlines()
    try:
        model, lines = model_case(stim_lines, arguments.phase_range)
    except ModelError as error:
        print(f"tmu_model: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if arguments.figures:
        for name, value in model.figures().items():
            print(f"FIGURE {name} {value}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
