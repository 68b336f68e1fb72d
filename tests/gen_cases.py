#!/usr/bin/env python3
import copy
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, 'model'))
sys.dont_write_bytecode = True

from dace_spf_model import (COUNT_MAX, FRAME_BEATS, ROW_BEATS, ModelError, Picture, SpotModel,  # noqa: E402
                            config_payload, header_beat, read_package, row_runs)

CASES = os.path.join(HERE, 'cases')
COMMAND = 'python3 tests/gen_cases.py'
CONSTANTS = read_package()
RUNS_PER_ROW = CONSTANTS['RUNS_PER_ROW']
TYPE_CONFIG = CONSTANTS['TYPE_CONFIG']
TYPE_FRAME = CONSTANTS['TYPE_FRAME']
TYPE_END = CONSTANTS['TYPE_END_OF_SERIES']
BEAT_NS = 16.0


class Program:
    def __init__(self, name):
        self.name = name
        self.model = SpotModel(CONSTANTS)
        self.lines = []
        self.pictures = []
        self.beats = 0
        self.delay_ns = 0
        self.options = []

    def line(self, text):
        self.lines.append(text)

    def option(self, text):
        self.options.append(text)

    def picture(self, shapes, noise_bits=9, seed=None):
        picture = Picture(noise_bits, len(self.pictures) + 1 if seed is None else seed, shapes)
        picture.index = len(self.pictures)
        self.pictures.append(picture)
        self.line('picture %d %d %d %d' % (picture.index, noise_bits, picture.seed, len(picture.shapes)))
        for shape in picture.shapes:
            self.line('shape ' + ' '.join(str(value) for value in shape))
        return picture

    # beats

    def header(self, kind, number=0):
        value = header_beat(CONSTANTS, kind, number)
        flush = self.model.beat(value)
        ends = 1 if flush is not None and flush['timed'] else 0
        self.line('header %016x %d' % (value, ends))
        self.beats += 1

    def raw(self, value):
        self.model.beat(value)
        self.line('raw %016x' % value)
        self.beats += 1

    def payload(self, picture, first, count):
        self.model.payload(picture, first, count)
        self.line('beats %d %d %d' % (picture.index, first, count))
        self.beats += count

    def config(self, threshold, min_size, span):
        self.header(TYPE_CONFIG)
        self.raw(config_payload(threshold, min_size, span))

    def frame(self, number, picture, rows=256, actions=None, late_frees=False):
        self.header(TYPE_FRAME, number)
        self.model.start_picture(picture)
        if late_frees:
            self.model.late_frees()
        first = 0
        for row in sorted(actions or {}):
            if row * ROW_BEATS > first:
                self.payload(picture, first, row * ROW_BEATS - first)
                first = row * ROW_BEATS
            actions[row]()
        if rows * ROW_BEATS > first:
            self.payload(picture, first, rows * ROW_BEATS - first)

    def end_of_series(self):
        self.header(TYPE_END)

    # resets and the spot side

    def reset(self, domain, ns, void_last_flush=False):
        self.line('reset %s %d' % (domain, ns))
        self.delay_ns += ns
        if domain == 'pix':
            self.model.mark()
        elif domain == 'core':
            self.model.core_reset(void_last_flush)
        else:
            self.model.tx_reset()

    def tx(self, text, cuts_flush=True):
        self.line('tx ' + text)
        words = text.split()
        if words[0] == 'delay':
            self.delay_ns += int(words[1])
        if words[:2] == ['reset', 'tx']:
            self.delay_ns += int(words[2])
            self.model.tx_reset(cuts_flush)

    def wait_tx(self):
        self.line('waittx')

    def drain(self):
        events = self.model.events
        flushes = sum(1 for event in events if event['kind'] == 'flush')
        pieces = sum(1 for event in events if event['kind'] == 'piece')
        self.line('drain %d %d' % (flushes, pieces))
        self.delay_ns += 8000

    def branches(self, outcomes, rest):
        # Each outcome of a reset is run on its own copy of the model, with the stimulus that follows. The
        # stimulus and the records must agree, and the trailers that differ are all allowed.
        start = self.model
        saved = (len(self.lines), self.beats, self.delay_ns)
        runs = []
        for outcome in outcomes:
            self.model = copy.deepcopy(start)
            outcome(self.model)
            rest()
            runs.append((self.model, self.lines[saved[0]:], self.beats, self.delay_ns))
            del self.lines[saved[0]:]
            self.beats, self.delay_ns = saved[1], saved[2]
        self.model, lines, self.beats, self.delay_ns = runs[0]
        self.lines += lines
        count = len(start.events)
        for model, other_lines, _, _ in runs[1:]:
            if other_lines != lines or len(model.events) != len(self.model.events):
                raise ModelError('the outcomes of a reset differ in their stimulus or their records')
            for event, other in zip(self.model.events[count:], model.events[count:]):
                if event['kind'] != other['kind'] or event['kind'] == 'piece' and event['words'] != other['words']:
                    raise ModelError('the outcomes of a reset differ in their records')
                if event['kind'] != 'flush':
                    continue
                if sorted(event['spots']) != sorted(other['spots']) or event['void'] != other['void']:
                    raise ModelError('frame %d: the outcomes of a reset differ in their spots' % event['frame'])
                trailers = event.setdefault('trailers', [event['trailer']])
                if other['trailer'] not in trailers:
                    trailers.append(other['trailer'])

    def choice(self, outcomes):
        # Each outcome of a reset is run on its own copy of the model, and its records become one form of the
        # stretch. The forms may differ in their number of flushes, which the testbench learns from the first
        # trailer, so none of them is timed. The model goes on from the first outcome.
        start = len(self.model.events)
        runs = []
        for outcome in outcomes:
            model = copy.deepcopy(self.model)
            outcome(model)
            runs.append(model)
        events = [{'kind': 'choice'}]
        for model in runs:
            if later_state(model) != later_state(runs[0]):
                raise ModelError('the outcomes of a reset leave the model in different states')
            added = model.events[start:]
            if not added or any(event['kind'] != 'flush' or event['void'] for event in added):
                raise ModelError('a form of a choice must hold flushes alone')
            events.append({'kind': 'form'})
            for event in added:
                event['timed'] = False
                events.append(event)
        events.append({'kind': 'endchoice'})
        self.model = runs[0]
        self.model.events[start:] = events

    def idle(self, ns):
        self.line('idle %d' % ns)
        self.delay_ns += ns

    def bound_flush(self, cycles):
        # the flush that the last header started must end within this many core cycles
        flush = self.model.last_flush()
        if not flush['timed']:
            raise ModelError('frame %d: its flush is not timed' % flush['frame'])
        flush['bound'] = cycles

    # output files

    def write(self):
        events = self.model.events
        flushes = [event for event in events if event['kind'] == 'flush']
        timeout_us = int((self.beats * BEAT_NS * 1.3 + self.delay_ns) / 1000) + 400
        head = ['# made by ' + COMMAND, 'runs_per_row %d' % RUNS_PER_ROW, 'timeout_us %d' % timeout_us]
        with open(os.path.join(CASES, self.name + '.stim'), 'w') as handle:
            handle.write('\n'.join(head + self.options + self.lines + ['end']) + '\n')
        lines = ['# made by ' + COMMAND]
        for event in events:
            if event['kind'] in ('choice', 'form', 'endchoice'):
                lines.append(event['kind'])
                continue
            if event['kind'] == 'piece':
                lines.append('piece %d %d %s' % (event['group'], event['before'],
                                                 ' '.join('%016x' % word for word in event['words'])))
                continue
            bound = ' %d' % event['bound'] if 'bound' in event else ''
            lines.append('flush %d %d %d %d %d%s' % (len(event['spots']), event['lose'], int(event['void']),
                                                     int(event['timed']), event['frame'], bound))
            for spot in sorted(event['spots']):
                lines.append('spot ' + ' '.join('%016x' % word for word in spot))
            if not event['void']:
                for trailer in event.get('trailers', [event['trailer']]):
                    lines.append('trailer ' + ' '.join('%016x' % word for word in trailer))
        with open(os.path.join(CASES, self.name + '.exp'), 'w') as handle:
            handle.write('\n'.join(lines + ['end']) + '\n')
        pieces = sum(1 for event in events if event['kind'] == 'piece')
        spots = sum(len(event['spots']) for event in flushes)
        print('%-15s %6d beats %4d flushes %5d spots %4d pieces, sim about %.2f ms' % (
            self.name, self.beats, len(flushes), spots, pieces,
            (self.beats * BEAT_NS + self.delay_ns) / 1e6))
        return flushes


def later_state(model):
    # what the frames after a choice can see of the model
    return (model.live, model.parent, model.config, model.state, model.pending is None, model.frame is None,
            model.hunt, model.previous_list is None, model.pending_frees, model.mark_pending,
            model.pieces_since_marker)


# shapes on a grid of 12 x 12 cells, drawn within columns and rows 2 to 10 of a cell

CELL = 12


class Track:
    def __init__(self, kind, cx, cy, birth, life, value, step):
        self.kind = kind
        self.cx, self.cy = cx, cy
        self.birth, self.life = birth, life
        self.value, self.step = value, step

    def alive(self, frame):
        return self.birth <= frame < self.birth + self.life

    def shapes(self, frame, rng):
        k = frame - self.birth
        ox, oy = CELL * self.cx, CELL * self.cy
        v, s = self.value, self.step
        boxes = []
        if self.kind == 'blob':
            w = rng.randint(2, 6)
            h = rng.randint(2, 4)
            x0 = rng.randint(max(2, 7 - w), min(6, 11 - w))
            y0 = rng.randint(max(2, 7 - h), min(6, 11 - h))
            boxes = [(x0, x0 + w - 1, y0, y0 + h - 1)]
        elif self.kind == 'small':
            boxes = [(6, 5 + rng.randint(1, 3), 6, 6)]
        elif self.kind == 'u':
            boxes = [(3, 4, 4, 5), (7, 8, 4, 5), (3, 8, 6, 6)]
        elif self.kind == 'pi':
            boxes = [(3, 8, 5, 5), (3, 4, 6, 7), (7, 8, 6, 7)]
        elif self.kind == 'up':
            boxes = [(4, 8, max(4, 7 - k), 8)]
        elif self.kind == 'merge':
            boxes = [(2, 4, 5, 7), (7, 9, 5, 7)]
            if k >= 1:
                boxes.append((2, 9, 6, 6))
        elif self.kind == 'triple':
            if k == 0:
                boxes = [(5, 7, 6, 7)]
            else:
                boxes = [(2, 3, 4, 5), (9, 10, 4, 5), (2, 10, 6, 6), (5, 7, 7, 8)]
        elif self.kind == 'fold':
            if k < 4:
                boxes = [(2, 4, 2, 5), (7, 9, 6, 9)]
            else:
                boxes = [(2, 4, 2, 5), (2, 9, 6, 6), (7, 9, 7, 9)]
        return [(ox + x0, ox + x1, oy + y0, oy + y1, v, s) for x0, x1, y0, y1 in boxes]


class Population:
    def __init__(self, rng, cells, kinds):
        self.rng = rng
        self.cells = cells
        self.kinds = kinds
        self.tracks = []

    def occupied(self, frame):
        return {(track.cx, track.cy) for track in self.tracks if track.alive(frame)}

    def add(self, kind, cell, birth, life, value=None, step=None):
        rng = self.rng
        value = rng.randint(1200, 30000) if value is None else value
        step = rng.randint(0, 300) if step is None else step
        track = Track(kind, cell[0], cell[1], birth, life, value, step)
        self.tracks.append(track)
        return track

    def populate(self, frame, target, lives=(1, 5), births=None):
        busy = self.occupied(frame) | self.occupied(frame - 1)
        free = [cell for cell in self.cells if cell not in busy]
        self.rng.shuffle(free)
        needed = target - len(self.occupied(frame))
        if births is not None:
            needed = births
        for cell in free[:max(needed, 0)]:
            kind = self.rng.choices([kind for kind, _ in self.kinds], [weight for _, weight in self.kinds])[0]
            self.add(kind, cell, frame, self.rng.randint(*lives))

    def shapes(self, frame):
        shapes = []
        for track in self.tracks:
            if track.alive(frame):
                shapes += track.shapes(frame, self.rng)
        return shapes


def grid_cells(columns, rows):
    return [(cx, cy) for cy in rows for cx in columns]


KINDS = [('blob', 55), ('u', 10), ('pi', 10), ('up', 8), ('merge', 8), ('triple', 5), ('small', 4)]


def runs_in_row(shapes, y, threshold, noise_bits=9):
    picture = Picture(noise_bits, 1, shapes)
    return len(row_runs(picture.pixels()[y], threshold))


def fill_row(shapes, y, runs, taken_cells, threshold=1000, value=2500):
    # single-pixel spots in the free columns of row y until the row holds exactly the given count
    have = runs_in_row(shapes, y, threshold)
    places = [0] + [CELL * k for k in range(1, 21)] + [253]
    places += [CELL * cx + offset for cx in range(21) for offset in (3, 6, 9) if (cx, y // CELL) not in taken_cells]
    need = runs - have
    if need < 0 or need > len(places):
        raise ModelError('row %d holds %d runs' % (y, have))
    dots = [(x, x, y, y, value) for x in sorted(places)[:need]]
    if runs_in_row(shapes + dots, y, threshold) != runs:
        raise ModelError('row %d does not reach %d runs' % (y, runs))
    return dots


def check_flushes(flushes, **limits):
    for flush in flushes:
        for name, limit in limits.items():
            if flush[name] > limit:
                raise ModelError('frame %d: %s %d over %d' % (flush['frame'], name, flush[name], limit))


# sustained workload, with frame numbers wrapping from 65535 to 0

def workload():
    rng = random.Random(11)
    program = Program('workload')
    program.option('figures 1')
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 4, 4)
    population = Population(rng, grid_cells(range(21), range(21)), KINDS)
    population.add('fold', (10, 10), 1, 5, 9000, 50)
    numbers = (65533, 65534, 65535, 0, 1, 2)
    for frame in range(1, 7):
        population.populate(frame, 200, births=30 if frame == 6 else None)
        shapes = population.shapes(frame)
        y = CELL * 4 * (frame - 1) + 6
        shapes += fill_row(shapes, y, RUNS_PER_ROW, population.occupied(frame))
        program.frame(numbers[frame - 1], program.picture(shapes, 9, 100 + frame))
    program.end_of_series()
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)
    return flushes


# labeling cases

def comb(frame, rows=(130, 150, 170, 190, 210, 230)):
    # one-pixel teeth take new labels and are united by the bar below them; the teeth move by four
    # columns every frame so that they never link to the previous frame
    shapes = []
    phase = 4 * (frame % 2)
    teeth = min(26, RUNS_PER_ROW)
    for top in rows:
        shapes.append((2 + phase, 2 + phase, top, top + 1, 3000, 100, 9, 0, teeth, 1))
        shapes.append((0, 255, top + 2, top + 2, 3000, 100))
    return shapes


def pi_shapes(top):
    shapes = []
    for j in range(10):
        x = 10 + 20 * j
        shapes += [(x, x + 5, top, top, 5000, 30), (x, x + 1, top + 1, top + 3, 5000, 30),
                   (x + 4, x + 5, top + 1, top + 3, 5000, 30)]
    return shapes


def joined_row(y, count):
    # separate runs in row y, all united by a bar in row y + 1, so every listed label is one hop from its root
    return [(4, 6, y, y, 4000, 20, 11, 0, count, 1), (4, 6 + 11 * (count - 1), y + 1, y + 1, 4000, 20)]


def held_edges(frame):
    # every held slot is met in exactly one column, or missed by one, at its first or last column, by the
    # same row of the next frame (rows 11 to 18) and by the row below (frame 30 rows 16 to 22, frame 31 rows
    # 23 and 24)
    count = min(RUNS_PER_ROW, 24)
    last_odd = [(10 * i + 1, 10 * i + 3 + 2 * (i % 3)) for i in range(count)]
    first_even = [(10 * i + 4, 10 * i + 5 + i % 4) for i in range(count)]
    short = [(10 * i + 1, 10 * i + 2 + i % 5) for i in range(count)]
    late = [(10 * i + 5, 10 * i + 7 + i % 3) for i in range(count)]
    rows = {}
    if frame == 30:
        rows[11] = last_odd
        rows[13] = first_even
        rows[15] = short
        rows[16] = [(x1 + 1, x1 + 3) for x0, x1 in short]
        rows[18] = late
        rows[19] = [(x0 - 4, x0 - 1) for x0, x1 in late]
        rows[21] = last_odd
        rows[22] = [(x1, x1 + 1) for x0, x1 in last_odd]
    else:
        rows[11] = [(x1, x1 + 1) for x0, x1 in last_odd]
        rows[13] = [(x0 - 2, x0) for x0, x1 in first_even]
        rows[15] = [(x1 + 1, x1 + 3) for x0, x1 in short]
        rows[18] = [(x0 - 4, x0 - 1) for x0, x1 in late]
        rows[23] = first_even
        rows[24] = [(x0 - 2, x0) for x0, x1 in first_even]
    return [(x0, x1, y, y, 4000, 20) for y, runs in sorted(rows.items()) for x0, x1 in runs]


def labels():
    rng = random.Random(12)
    program = Program('labels')
    program.line('stall_limit 0')
    program.line('powerup')
    program.tx('ready high')
    population = Population(rng, grid_cells(range(21), [7, 8]), [('blob', 70), ('u', 10), ('merge', 10), ('small', 10)])
    stripe = [(4 * i + 1, 4 * i + 2) for i in range(24)]
    row0 = [(98 + 6 * j, 99 + 6 * j) for j in range(RUNS_PER_ROW - len(stripe))]
    for frame in range(1, 5):
        population.populate(frame, 12, (1, 3))
        shapes = population.shapes(frame) + comb(frame)
        if frame == 1:
            shapes += [(x0, x1, 0, 1, 4000, 20) for x0, x1 in stripe]
            shapes += [(x0, x1, 0, 0, 4000, 20) for x0, x1 in row0]
            shapes += pi_shapes(60)
        if frame == 2:
            shapes += [(x0, x1, 0, 25, 4000, 20) for x0, x1 in stripe]
            shapes += [(x0, x1, 0, 0, 4000, 20) for x0, x1 in row0]
            shapes += [(104 + 20 * m, 106 + 20 * m, 52, 54, 6000, 40) for m in range(5)]
            shapes += joined_row(30, 22)
        if frame == 3:
            shapes += [(x0, x1, 0, 25, 4000, 20) for x0, x1 in stripe]
            shapes += [(4 + 11 * 18, 6 + 11 * 18, 30, 30, 4000, 20)]
            shapes += [(4 * (23 - k) + 1, 4 * (24 - k) + 2, k, k, 4000, 20) for k in range(1, 24)]
            for m in range(5):
                x = 100 + 20 * m
                shapes += [(x + 2, x + 3, 49, 51, 6000, 40), (x + 8, x + 9, 49, 51, 6000, 40),
                           (x + 2, x + 9, 52, 52, 6000, 40), (x + 4, x + 6, 53, 54, 6000, 40)]
        if frame == 4:
            shapes += [(100 + 14 * j, 102 + 14 * j, 0, 2, 7000, 10) for j in range(10)]
            shapes += pi_shapes(60)
        program.frame(frame, program.picture(shapes, 9, 200 + frame))
    program.end_of_series()
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)
    return flushes


# overflows of the row, the run list and the label pool

def overflow():
    program = Program('overflow')
    program.line('stall_figure overflow_link_stall_cycles')
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 3, 16)

    # held runs: 40 and 33 runs over a bar, and exactly the held count over another
    wide = RUNS_PER_ROW + 8
    drops = [(1, 1, 10, 10, 2000, 0, 2, 0, wide, 1), (1, 2 * wide - 1, 11, 11, 2000),
             (1, 1, 12, 12, 2000, 0, 2, 0, RUNS_PER_ROW + 1, 1),
             (0, 0, 20, 20, 2500, 0, 4, 0, RUNS_PER_ROW, 1), (0, 4 * RUNS_PER_ROW - 4, 21, 21, 2500)]
    stripes = [(150 + 12 * j, 153 + 12 * j, 90, 255, 3000, 50) for j in range(8)]
    seen = [(10, 20, 100, 104, 5000, 10)]
    lost = [(10, 20, 230, 234, 5000, 10)]
    program.frame(1, program.picture(drops + stripes + seen + lost, 9))

    # frame 2 links only what frame 1 listed, and fills the pool with two-label spots
    cups = []
    per_row = RUNS_PER_ROW // 2
    for i in range(-(-220 // per_row)):
        y = 24 + 3 * i
        count = min(per_row, 220 - i * per_row)
        cups.append((0, 0, y, y, 2200, 0, 8, 0, count, 1))
        cups.append((2, 2, y, y, 2200, 0, 8, 0, count, 1))
        cups.append((0, 2, y + 1, y + 1, 2200, 0, 8, 0, count, 1))
    shorter = [(x0, x1, y0, 235, value, step) for x0, x1, y0, y1, value, step in stripes]
    cut_frame(program, 2, program.picture(shorter + seen + lost + cups, 9), 242)

    # a new series takes every label and drops the rest
    program.config(1000, 1, 16)
    per_row = min(30, RUNS_PER_ROW)
    rows = -(-600 // per_row)
    singles = [(3, 3, 40 + 2 * i, 40 + 2 * i, 2000 + i, 0, 8, 0, min(per_row, 600 - i * per_row), 1)
               for i in range(rows)]
    program.frame(10, program.picture(singles, 9), rows=44 + 2 * rows)
    program.reset('pix', 200)

    # the 512-spot flush runs while the next frame streams in, with no link stall once its header is taken
    program.frame(11, program.picture([], 9), rows=40, actions={0: lambda: program.line('stall_limit 0')})
    program.line('stall_end')
    program.reset('pix', 200)
    program.end_of_series()
    flushes = program.write()
    if not flushes[0]['list_drops'] or not flushes[2]['pool_drops'] or len(flushes[2]['spots']) != 512:
        raise ModelError('the overflow case misses an overflow')
    return flushes


# Union patterns that must leave the link free of backpressure. The pairs: in each pair of rows, 24 one-pixel runs
# four columns apart are united by a bar in the row below, which ends at the right edge or starts at the left one
# (21 pairs take 504 labels). The zones: every row holds 13 runs in one of three zones and the bar under the runs of
# the row above (507 labels). Each of these lies between empty frames, so that the pool starts empty and the frame
# after closes the spots. At the frame boundary a bar over four runs ends row 255, and row 0 of the next frame holds
# 24 runs. Last, the flush of 250 records runs beside 14 pairs of 18 runs, which fit the 262 labels left, and must
# end within the flush bound. The series end closes those pairs.

FLUSH_BOUND = 1100


def pairs(first_row, count, runs):
    shapes = []
    for pair in range(count):
        y = first_row + 2 * pair
        x = 256 - 4 * runs + 3 if pair % 2 == 0 else 0
        shapes += [(x, x, y, y, 3000, 0, 4, 0, runs, 1), (x, x + 4 * (runs - 1), y + 1, y + 1, 3000)]
    return shapes


def zones(first_row, rows, runs):
    shapes = []
    for row in range(rows + 1):
        y = first_row + row
        if row < rows:
            shapes.append((84 * (y % 3), 84 * (y % 3), y, y, 3000, 0, 4, 0, runs, 1))
        if row > 0:
            x = 84 * ((y - 1) % 3)
            shapes.append((x, x + 4 * (runs - 1), y, y, 3000))
    return shapes


def last_row_bar(runs):
    # one-pixel runs four columns apart in row 254, ending at column 255, and a bar in row 255 over them
    bar = 255 - 4 * (runs - 1)
    return [(bar, bar, 254, 254, 3000, 0, 4, 0, runs, 1), (bar, 255, 255, 255, 3000)]


# 250 spots of 2 x 2 pixels, rows 2 to 198
SQUARES = [(2 + 16 * (i % 16), 3 + 16 * (i % 16), 2 + 13 * (i // 16), 3 + 13 * (i // 16), 3000) for i in range(250)]


def stall_free(program, number, picture, rows=256):
    program.frame(number, picture, rows=rows, actions={0: lambda: program.line('stall_limit 0')})


def dense():
    program = Program('dense')
    program.line('stall_figure dense_link_stall_cycles')
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 1, 16)
    empty = program.picture([], 9, 1101)
    program.frame(1, empty)
    stall_free(program, 2, program.picture(pairs(100, 21, 24), 9, 1102))
    program.frame(3, empty)
    program.line('stall_end')

    stall_free(program, 4, program.picture(zones(100, 39, 13), 9, 1104))
    program.frame(5, empty)
    program.line('stall_end')

    # a bar in row 255 over four runs of row 254, at the frame boundary bound
    bounded_bar = last_row_bar(4)
    stall_free(program, 6, program.picture(bounded_bar, 9, 1106))
    program.frame(7, program.picture([(0, 0, 0, 0, 3000, 0, 4, 0, 24, 1)], 9, 1107))
    program.frame(8, empty)
    program.line('stall_end')

    program.frame(9, program.picture(SQUARES, 9, 1109))
    program.frame(10, empty)
    stall_free(program, 11, program.picture(pairs(0, 14, 18), 9, 1111))
    program.bound_flush(FLUSH_BOUND)

    # 250 records closing behind the bar in row 255: the flush that sends frame 13's squares waits for the folds
    # of frame 14's last row and must still end within the bound. The stall limit of frame 11 holds to the end,
    # over the flush of frame 11's pairs during frame 12.
    program.frame(12, empty)
    program.frame(13, program.picture(SQUARES, 9, 1113))
    program.frame(14, program.picture(bounded_bar, 9, 1114))
    program.frame(15, empty)
    program.bound_flush(FLUSH_BOUND)
    program.end_of_series()
    program.line('stall_end')
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)

    def sizes(frame):
        return sorted((spot[0] >> 42) & COUNT_MAX for flush in flushes if flush['frame'] == frame
                      for spot in flush['spots'])
    expected = {3: [117] * 21, 5: [62] * 39, 7: [17], 8: [1] * 24, 10: [4] * 250, 12: [87] * 14, 14: [4] * 250, 15: [17]}
    for frame, counts in expected.items():
        if sizes(frame) != counts:
            raise ModelError('dense: the flush of frame %d sends %r' % (frame, sizes(frame)))
    return flushes


# Patterns beyond the measured bounds, each the requirement's test: no link stall while its frame streams, and a
# flush within FLUSH_BOUND cycles. They miss, as signoff/pending lists (union_burst_stalls, last_row_flush); the
# records stay exact. This case is a listed miss (make beyond-bounds-run), not one of the bench's runs.

def beyond():
    program = Program('beyond')
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 1, 16)
    empty = program.picture([], 9, 1201)
    program.frame(1, empty)

    # a bar in row 255 over 24 runs of row 254 ending a frame, then a row of 24 runs opening the next
    wide_bar = last_row_bar(RUNS_PER_ROW)
    stall_free(program, 2, program.picture(wide_bar, 9, 1202))
    program.frame(3, program.picture([(0, 0, 0, 0, 3000, 0, 4, 0, RUNS_PER_ROW, 1)], 9, 1203))
    program.frame(4, empty)
    program.line('stall_end')

    # three zones of 14 runs a row, one run over the bound
    stall_free(program, 5, program.picture(zones(100, 36, 14), 9, 1205))
    program.frame(6, empty)
    program.line('stall_end')

    # pairs of 24 runs beside a flush of 250 records
    program.frame(7, empty)
    program.frame(8, program.picture(SQUARES, 9, 1208))
    program.frame(9, empty)
    stall_free(program, 10, program.picture(pairs(0, 10, 24), 9, 1210))
    program.bound_flush(FLUSH_BOUND)
    program.frame(11, empty)
    program.line('stall_end')

    # 250 records closing behind the bar over 24 runs in row 255
    program.frame(12, program.picture(SQUARES, 9, 1212))
    program.frame(13, program.picture(wide_bar, 9, 1213))
    program.frame(14, empty)
    program.bound_flush(FLUSH_BOUND)

    # 250 records closing behind a run in row 255 that unites 24 roots of row 254 with 24 of the previous frame's
    # row 255: 47 folds in the last row
    # row 255 of the previous frame holds 24 runs two columns left of those of row 254, and the run in row 255
    # starts at the first of them
    program.frame(15, empty)
    runs_254, bar_255 = wide_bar
    left = bar_255[0] - 2
    program.frame(16, program.picture(SQUARES + [(left, left, 255, 255, 3000, 0, 4, 0, RUNS_PER_ROW, 1)], 9, 1216))
    program.frame(17, program.picture([runs_254, (left, 255, 255, 255, 3000)], 9, 1217))
    program.frame(18, empty)
    program.bound_flush(FLUSH_BOUND)
    program.end_of_series()
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)
    return flushes


# The beyond-bounds scenes as bench runs. Their windows and flush bounds are goals (goals beyond): the testbench prints
# the stall cycles inside the windows and the longest bounded flush as figures, and fails only on a record. Each
# scene has the frames of the beyond case up to the end of its folds and flush, and the frame after it is cut by a
# pix reset, which closes the scene's spots and saves most of a frame of run time.

# 16.4 us, more than the longest bounded flush (1,256 cycles, 10.9 us)
CLOSING_ROWS = 16


def beyond_start(name):
    program = Program(name)
    program.option('goals beyond')
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 1, 16)
    return program


def cut_window(program):
    # the window ends ahead of the pix reset, whose release holds pix_ready low for a few cycles
    program.line('stall_end')
    program.reset('pix', 200)
    program.end_of_series()


def boundary_scene(program, number):
    stall_free(program, number, program.picture(last_row_bar(RUNS_PER_ROW), 9, 1301))
    program.frame(number + 1, program.picture([(0, 0, 0, 0, 3000, 0, 4, 0, RUNS_PER_ROW, 1)], 9, 1302),
                  rows=CLOSING_ROWS)
    cut_window(program)


def beyond_burst():
    program = beyond_start('beyond_burst')

    # ten pairs of 24 runs beside a flush of 250 records
    program.frame(1, program.picture(SQUARES, 9, 1401))
    program.frame(2, program.picture([], 9, 1402))
    stall_free(program, 3, program.picture(pairs(0, 10, 24), 9, 1403), rows=24)
    program.bound_flush(FLUSH_BOUND)
    cut_window(program)
    program.drain()

    # three zones of 14 runs a row over 36 rows; they follow the pairs because their first runs, in row 100, lie
    # past the rows in which the labels freed by the cut may still be on their way
    stall_free(program, 10, program.picture(zones(100, 36, 14), 9, 1410), rows=140)
    cut_window(program)
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)
    return flushes


def last_row_run(roots):
    # one-pixel roots in row 255 two columns left of the runs of row 254, and the next frame's last rows, whose run in
    # row 255 starts at the first root and unites the 24 runs above with every root: 23 + roots folds
    runs_254, bar_255 = last_row_bar(RUNS_PER_ROW)
    left = bar_255[0] - 2
    return (left, left, 255, 255, 3000, 0, 4, 0, roots, 1), [runs_254, (left, 255, 255, 255, 3000)]


def last_row_flushes(program):
    empty = program.picture([], 9, 1501)
    wide_bar = last_row_bar(RUNS_PER_ROW)

    # 250 records closing behind the bar over 24 runs in row 255
    program.frame(1, program.picture(SQUARES, 9, 1502))
    program.frame(2, program.picture(wide_bar, 9, 1503))
    program.frame(3, empty, rows=CLOSING_ROWS)
    program.bound_flush(FLUSH_BOUND)
    program.reset('pix', 200)
    program.end_of_series()
    program.drain()

    # 250 records closing behind a run in row 255 that unites 24 roots of row 254 with 24 of the previous frame's
    # row 255
    old_roots, last_rows = last_row_run(RUNS_PER_ROW)
    program.frame(10, program.picture(SQUARES + [old_roots], 9, 1510))
    program.frame(11, program.picture(last_rows, 9, 1511))
    program.frame(12, empty, rows=CLOSING_ROWS)
    program.bound_flush(FLUSH_BOUND)
    program.reset('pix', 200)
    program.end_of_series()


# the run in row 255 at the bound beside a flush (design review finding CR-6)
FOLDS_BESIDE_FLUSH = 29


def folds_beside_flush(program):
    old_roots, last_rows = last_row_run(FOLDS_BESIDE_FLUSH - RUNS_PER_ROW + 1)
    program.frame(30, program.picture(SQUARES + [old_roots], 9, 1530))

    # 250 records close at the end of frame 31, beside the 24 runs of row 0 of frame 32
    count_unions(program.model)
    stall_free(program, 31, program.picture(last_rows, 9, 1531))
    if program.model.unions != FOLDS_BESIDE_FLUSH:
        raise ModelError('beyond_last_row: the run in row 255 makes %d folds' % program.model.unions)
    program.frame(32, program.picture([(0, 0, 0, 0, 3000, 0, 4, 0, RUNS_PER_ROW, 1)], 9, 1532), rows=CLOSING_ROWS)
    program.bound_flush(FLUSH_BOUND)
    cut_window(program)


# the last-row flushes, the bar ending a frame and the folds beside a flush as one bench run
def beyond_last_row():
    program = beyond_start('beyond_last_row')
    last_row_flushes(program)
    program.drain()
    boundary_scene(program, 20)
    program.drain()
    folds_beside_flush(program)
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)
    return flushes


# Scenes measured over clock phases (make clock-phases), one window a case. Neither testbench prints a window that
# stays within its limit unless goals are set, and release 1.0's refuses goals, so a case with one window tells a
# quiet window from a missing one on both releases.

def measurement_start(name):
    program = Program(name)
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 1, 16)
    return program


def measurement_end(program):
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)
    return flushes


def row_0_runs():
    return [(0, 0, 0, 0, 3000, 0, 4, 0, RUNS_PER_ROW, 1)]


# the table "Pattern at the bound": 21 pairs of 24 runs in rows 100 to 141 between empty frames
def pair_bound():
    program = measurement_start('pair_bound')
    empty = program.picture([], 9, 1701)
    stall_free(program, 1, empty)
    program.frame(2, program.picture(pairs(100, 21, 24), 9, 1702))
    program.frame(3, empty)
    program.frame(4, empty)
    program.end_of_series()
    program.line('stall_end')
    flushes = measurement_end(program)
    sizes = [(spot[0] >> 42) & COUNT_MAX for flush in flushes if flush['frame'] == 3 for spot in flush['spots']]
    if sizes != [117] * 21:
        raise ModelError('pair_bound: the flush of frame 3 sends %r' % sizes)
    return flushes


# a bar over four runs ending frame 2, whose flush sends the 250 squares of frame 1, and 24 runs in row 0 of frame 3
def bar_flush_row_0():
    program = measurement_start('bar_flush_row_0')
    program.frame(1, program.picture(SQUARES, 9, 1711))
    stall_free(program, 2, program.picture(last_row_bar(4), 9, 1712))
    program.frame(3, program.picture(row_0_runs(), 9, 1713), rows=CLOSING_ROWS)
    program.bound_flush(FLUSH_BOUND)
    cut_window(program)
    return measurement_end(program)


def fold_run_frames(program, number, shapes, seed):
    # the roots of frame number in row 255, and the 47 folds of the run in row 255 of the next frame
    old_roots, last_rows = last_row_run(RUNS_PER_ROW)
    program.frame(number, program.picture(shapes + [old_roots], 9, seed))
    count_unions(program.model)
    stall_free(program, number + 1, program.picture(last_rows, 9, seed + 1))
    if program.model.unions != 2 * RUNS_PER_ROW - 1:
        raise ModelError('%s: the run in row 255 makes %d folds' % (program.name, program.model.unions))


# frames 16 to 18 of the beyond case: the 47-fold run closes 250 records, and frame 18 is empty
def fold_run_flush():
    program = measurement_start('fold_run_flush')
    fold_run_frames(program, 16, SQUARES, 1721)
    program.frame(18, program.picture([], 9, 1723))
    program.bound_flush(FLUSH_BOUND)
    program.end_of_series()
    program.line('stall_end')
    return measurement_end(program)


# the 47-fold run with 24 runs in row 0 of the next frame and no flush beside it
def fold_run_row_0():
    program = measurement_start('fold_run_row_0')
    fold_run_frames(program, 1, [], 1731)
    program.frame(3, program.picture(row_0_runs(), 9, 1733), rows=CLOSING_ROWS)
    cut_window(program)
    return measurement_end(program)


# the same beside the flush of 250 records, the series going on
def fold_run_row_0_flush():
    program = measurement_start('fold_run_row_0_flush')
    fold_run_frames(program, 1, SQUARES, 1741)
    program.frame(3, program.picture(row_0_runs(), 9, 1743), rows=CLOSING_ROWS)
    program.bound_flush(FLUSH_BOUND)
    cut_window(program)
    return measurement_end(program)


# The 47-fold run ends the series, so its flush of the 250 squares waits for the fold queue. The window also holds
# the first rows of the next series, with 24 runs in row 0, which meet that wait.
def fold_run_series_end():
    program = measurement_start('fold_run_series_end')
    fold_run_frames(program, 1, SQUARES, 1751)
    program.end_of_series()
    program.bound_flush(FLUSH_BOUND)
    program.frame(10, program.picture(row_0_runs(), 9, 1760), rows=CLOSING_ROWS)
    cut_window(program)
    return measurement_end(program)


# The scenes of the beyond case as series of their own that end with an empty frame and the series end, with no
# pix reset, so that tx_clk can take any phase: ten pairs of 24 runs beside the flush of 250 records, and the bar
# over 24 runs and the 47-fold run in row 255 with 24 runs in row 0 of the next frame, each closing 250 records.

def pairs_flush():
    program = measurement_start('pairs_flush')
    empty = program.picture([], 9, 1772)
    program.frame(1, program.picture(SQUARES, 9, 1771))
    program.frame(2, empty)
    stall_free(program, 3, program.picture(pairs(0, 10, 24), 9, 1773))
    program.bound_flush(FLUSH_BOUND)
    program.frame(4, empty)
    program.end_of_series()
    program.line('stall_end')
    return measurement_end(program)


def bar_row_0_flush():
    program = measurement_start('bar_row_0_flush')
    program.frame(1, program.picture(SQUARES, 9, 1781))
    program.frame(2, program.picture(last_row_bar(RUNS_PER_ROW), 9, 1782))
    program.frame(3, program.picture(row_0_runs(), 9, 1783))
    program.bound_flush(FLUSH_BOUND)
    program.frame(4, program.picture([], 9, 1784))
    program.end_of_series()
    return measurement_end(program)


def fold_run_row_0_end():
    program = measurement_start('fold_run_row_0_end')
    fold_run_frames(program, 1, SQUARES, 1791)
    program.frame(3, program.picture(row_0_runs(), 9, 1793))
    program.bound_flush(FLUSH_BOUND)
    program.frame(4, program.picture([], 9, 1794))
    program.end_of_series()
    program.line('stall_end')
    return measurement_end(program)


# Review scenes of the release 1.1 change, whose records are exact on release 1.0 as well. A fold cuts record a
# only where no accumulation reaches it first, which is where a run unites a young root of the row above with old
# roots of the previous frame whose labels fall from left to right. An old root that the run's own accumulation
# reaches is cut by an earlier run of the frame. The old roots take their labels in the first rows of frame 65534,
# after row 0, whose ten labels the pool's queue hands out in another order than the model does. Every label freed
# later lies above them.

def dots(x, y, count, step=4, rows=1):
    return (x, x, y, y + rows - 1, 3000, 0, step, 0, count, 1)


def stripe(x, first, last):
    return (x, x, first, last, 3000)


def falling(x, y, count, step=8):
    # roots in row y whose labels fall from left to right, since the rightmost starts first
    return [stripe(x + step * i, y - 1 - i, y) for i in range(count)]


def fold_order():
    program = Program('fold_order')
    program.line('powerup')
    program.tx('ready high')
    bar = last_row_bar(RUNS_PER_ROW)

    # core reset just after a frame end, with the folds of the last row still queued
    program.config(1000, 1, 2)
    program.frame(60, program.picture(bar, 9, 1601))
    program.header(TYPE_FRAME, 61)
    program.idle(500)
    program.reset('core', 400, void_last_flush=True)

    # Core reset in the middle of the folds of a bar over 24 runs. It comes second because the testbench drops a
    # voided flush at the next core reset.
    program.config(1000, 1, 2)
    burst = program.picture([(x0, x1, y0 - 253, y1 - 253, *rest) for x0, x1, y0, y1, *rest in bar], 9, 1602)
    program.header(TYPE_FRAME, 30)
    program.model.start_picture(burst)
    program.payload(burst, 0, 3 * ROW_BEATS + 30)
    program.reset('core', 400)
    count_unions(program.model)

    # Six spots of frame 50 fill the output while spot_ready is low, so its flush holds the trailer, and the end of
    # frame 65534 waits for it for 6 us. The idle time lets the six labels return to the pool first.
    program.config(1000, 1, 2)
    empty = program.picture([], 9, 1603)
    hold_ns = (12 * ROW_BEATS + FRAME_BEATS + 3) * BEAT_NS + 2400 + 6000

    def hold():
        program.tx('ready low')
        program.tx('delay %d' % hold_ns)
        program.tx('ready high')
    spots = [(10 + 20 * i, 11 + 20 * i, 3, 4, 3000) for i in range(6)]
    program.frame(50, program.picture(spots, 9, 1604), rows=12, actions={0: hold})
    program.reset('pix', 200)
    program.end_of_series()
    program.idle(2000)

    # old roots, in frames 65534 and 65535
    first_rows = [dots(0, 0, 9, rows=2), stripe(163, 0, 20), (50, 51, 2, 4, 3000)]
    flush_side = [stripe(252, 2, 4), stripe(248, 3, 4), stripe(251, 5, 7), stripe(247, 6, 7), stripe(253, 7, 9),
                  stripe(249, 8, 9)]
    port_held = [stripe(252, 50, 63), dots(0, 58, 6, step=8, rows=3), stripe(60, 62, 64), stripe(248, 62, 63)]
    both = [stripe(252, 75, 80), stripe(244, 78, 80), stripe(248, 79, 80)]
    chain = falling(4, 100, 12) + [dots(104, 95, 6, step=8, rows=3)]
    closing = [dots(0, 120 + 2 * i, 22) for i in range(13)]
    program.frame(65534, program.picture(first_rows + flush_side + port_held + both + chain + closing, 9, 1605))

    # one-row spots in row 0, and the line from row 0 down to a bar over 24 runs in row 255
    line = [stripe(163, 0, 254), dots(167, 0, RUNS_PER_ROW - 1), dots(167, 254, RUNS_PER_ROW - 1), bar[1]]
    carried = [dots(0, 1, 9), (50, 51, 2, 4, 3000)] + flush_side + port_held + both + chain
    crowd = [dots(0, 150 + 2 * i, 22) for i in range(3)]
    program.frame(65535, program.picture(line + carried + crowd, 9, 1606))
    live = program.model.live_count()

    # frame 0: spot_ready goes low for 12 us at rows 56 and 94, and six cut pieces fill the output before the cut
    # folds of rows 63 and 100
    def ready_low():
        program.tx('ready low')
        program.tx('delay 12000')
        program.tx('ready high')
    row_0 = [(163, 255, 0, 0, 3000), dots(68, 0, RUNS_PER_ROW - 1), dots(0, 1, 9), (50, 51, 2, 4, 3000)]
    flush_side_runs = [stripe(244, 3, 3), (244, 252, 4, 4, 3000), dots(20, 5, 8, step=8), stripe(243, 6, 6),
                       (243, 251, 7, 7, 3000), dots(24, 8, 8, step=8), stripe(241, 8, 8), (241, 253, 9, 9, 3000),
                       dots(28, 10, 8, step=8)]
    port_held_runs = [stripe(252, 50, 50), dots(0, 60, 6, step=8), stripe(244, 62, 62), (244, 252, 63, 63, 3000),
                      dots(24, 64, 10, step=8), stripe(60, 64, 64)]
    both_runs = [stripe(252, 75, 75), (244, 252, 80, 80, 3000), dots(16, 81, 10, step=8)]
    chain_runs = [dots(104, 97, 6, step=8), dots(0, 99, 12, step=8), (0, 92, 100, 100, 3000)]
    row_255 = [dots(165, 254, RUNS_PER_ROW - 1), bar[1]]
    shapes = row_0 + flush_side_runs + port_held_runs + both_runs + chain_runs + row_255
    program.frame(0, program.picture(shapes, 9, 1607), actions={56: ready_low, 94: ready_low})

    # pix reset just after the end of frame 0, with the folds of row 255 still queued
    program.header(TYPE_FRAME, 1)
    program.model.start_picture(empty)
    program.idle(500)
    program.reset('pix', 200)
    program.end_of_series()
    joins = fold_beside_row_0(program)
    review_flushes = sum(1 for event in program.model.events if event['kind'] == 'flush')
    header_reset_sweep(program)
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)

    # 445 live labels, and the 23 new runs of row 0 of frame 0 take 23 more while the flush frees 286
    pieces = [event for event in program.model.events if event['kind'] == 'piece']
    sizes = [len(flush['spots']) for flush in flushes[:review_flushes]]
    if live != 445 or len(pieces) != 50 or sizes != [0, 6, 0, 286, 66, 97, 0, 6, 2 + joins]:
        raise ModelError('fold_order: %d live labels, %d pieces, flushes of %r' % (live, len(pieces), sizes))

    # frame 71 cuts the stripe in row 200 and the one-pixel root in its last fold, and frame 72 cuts the corner
    last = pieces[-3:]
    if [piece['before'] for piece in last] != [7, 7, 8] or (last[1]['words'][0] >> 42) & COUNT_MAX != 1:
        raise ModelError('fold_order: the last fold of frame 71 does not cut the root of frame 70')
    return flushes


def count_unions(model):
    # the fold queue's pointers count the unions since the last core reset
    fold = model.fold

    def counted(keep, gone, frame):
        model.unions += 1
        fold(keep, gone, frame)
    model.unions = 0
    model.fold = counted


def fold_beside_row_0(program):
    # At span 1 the last fold of the bar ending frame 71 cuts the one-pixel root of frame 70's row 255. It cuts that
    # record as b, which no accumulation of the bar reaches first, because the stripe that the bar meets first took
    # a lower label in frame 70. The six spots of row 100 use up the labels that the pool's queue kept from before
    # the last flush freed its labels. Row 0 of frame 72 continues the corner spot of frame 71 and cuts it as well,
    # and release 1.1 can send that piece ahead of the fold's.
    # Joined pairs from row 150 down add unions ahead of the bar, so that the bar's last fold lands in entry 6 of a
    # wrapped fold queue, below the write pointer, when frame 71 ends. Taken as a fold of frame 72 after the frame
    # end, it would also cut record a, and its piece would miss frame 71's trailer.
    program.config(1000, 1, 1)
    runs_254, bar_255 = last_row_bar(RUNS_PER_ROW)
    line = stripe(bar_255[0], 200, 254)
    corner = dots(0, 0, 1)
    program.frame(70, program.picture([dots(100, 100, 6, step=8), line, stripe(255, 255, 255)], 9, 1608))

    # the bar unites 23 roots of row 254 and one of frame 70
    depth = CONSTANTS['FOLD_QUEUE_DEPTH']
    last_entry = 6
    joins = (last_entry + 1 - program.model.unions - RUNS_PER_ROW) % depth
    joined = []
    for join in range(joins):
        y = 150 + 3 * join
        joined += [dots(100, y, 2), (100, 104, y + 1, y + 1, 3000)]
    program.frame(71, program.picture([corner, line, runs_254, bar_255] + joined, 9, 1609))
    if (program.model.unions - 1) % depth != last_entry:
        raise ModelError('fold_order: the last fold of frame 71 is not queued in entry %d' % last_entry)
    cut_frame(program, 72, program.picture([corner], 9, 1610), 4)
    return joins


# A pix reset placed at steps over the two pix_clk periods after the edge that takes a frame header, which follows a
# held frame with one spot. Either the header reached the parser, and the held frame continues into a frame that the
# reset aborts, or the input FIFO lost it, and the reset ends the series. In both the spot is sent before the last
# trailer of the choice. Each scene ends with a frame cut by a pix reset. Its flush sends every spot still open, and
# its trailer ends a form that waits for a flush the design never sends, so a design that keeps the spot fails within
# the scene and not in the next one.

HEADER_RESET_NS = 80
HEADER_RESET_STEPS_PS = range(0, 32000, 3200)


def header_outcomes(number):
    following = header_beat(CONSTANTS, TYPE_FRAME, number + 1)
    closing = header_beat(CONSTANTS, TYPE_END)

    def taken(model):
        model.beat(following)
        model.start_picture(Picture(0, 0))
        model.mark()
        model.beat(closing)

    def lost(model):
        model.mark()
        model.beat(closing)
    return [taken, lost]


def header_reset_scene(program, number, delay_ps):
    program.frame(number, program.picture([(10, 12, 10, 12, 3000)], 0, number))
    program.line('phase pix %d pix 1 %d' % (HEADER_RESET_NS, delay_ps))
    program.line('header %016x 0' % header_beat(CONSTANTS, TYPE_FRAME, number + 1))
    program.line('waitphase')
    program.line('header %016x 0' % header_beat(CONSTANTS, TYPE_END))
    program.beats += 2
    program.delay_ns += HEADER_RESET_NS
    program.choice(header_outcomes(number))
    cut_frame(program, number + 2, program.picture([], 0, number + 2), 1)
    program.drain()


def header_reset_sweep(program):
    program.config(CONSTANTS['RESET_THRESHOLD'], CONSTANTS['RESET_MIN_SIZE'], CONSTANTS['RESET_SPAN'])
    for index, delay_ps in enumerate(HEADER_RESET_STEPS_PS):
        header_reset_scene(program, 300 + 4 * index, delay_ps)


def header_reset():
    program = Program('header_reset')
    program.line('powerup')
    program.tx('ready high')
    header_reset_sweep(program)
    return program.write()


def cut_frame(program, number, picture, rows):
    # a frame ended by a pix reset; the end-of-series header after it is the marked beat
    program.frame(number, picture, rows=rows)
    program.reset('pix', 200)
    program.end_of_series()


# configuration changes and extreme values

def config():
    rng = random.Random(14)
    program = Program('config')
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 4, 2)
    population = Population(rng, grid_cells(range(21), range(2, 21)), KINDS)
    pair = [[(10, 12, 2, 5, 4000, 0), (15, 17, 6, 9, 4000, 0)], [(10, 12, 2, 5, 4000, 0), (15, 17, 6, 9, 4000, 0)]]
    cups = [(40 + 12 * j, 41 + 12 * j, 0, 2, 3000, 0) for j in range(8)]
    cups += [(44 + 12 * j, 45 + 12 * j, 0, 2, 3000, 0) for j in range(8)]
    cups += [(40 + 12 * j, 45 + 12 * j, 3, 3, 3000, 0) for j in range(8)]

    # spot_ready stays low from the end of frame 31 for 120 us; the flush of 31 and the pieces of frame 32
    # wait, and the pipeline backs up into the link
    def hold():
        program.tx('ready low')
        program.tx('delay 120000')
        program.tx('ready high')
    for index, frame in enumerate((30, 31)):
        population.populate(frame, 40, (1, 3))
        shapes = population.shapes(frame) + pair[index] + held_edges(frame)
        if frame > 30:
            shapes += cups
        picture = program.picture(shapes, 9, 300 + frame)
        program.frame(frame, picture, actions={250: hold} if frame == 31 else None)

    # the flush of frame 31 keeps minimum size 4; everything is foreground in frame 32 at span 0, taken
    # as 1, so every spot of frame 31 is cut as a piece and one spot of exactly 65,536 pixels remains,
    # under a minimum size whose low 16 bits would pass it
    program.config(0, (1 << 20) - 1, 0)
    program.frame(32, program.picture([(100, 120, 100, 120, 9000, 100)], 9, 332), late_frees=True)
    program.end_of_series()

    # only full-scale counts are foreground
    program.config(0xFFFF, 0, 63)
    shapes = [(5 + 12 * j, 5 + 12 * j, 30, 30, 0xFFFF, 0) for j in range(20)]
    shapes += [(5 + 12 * j, 5 + 12 * j, 50, 50, 0xFFFE, 0) for j in range(20)]
    shapes += [(20, 25, 40, 40, 0xFFFF), (20, 21, 41, 43, 0xFFFF), (24, 25, 41, 43, 0xFFFF)]
    cut_frame(program, 100, program.picture(shapes, 15, 400), 64)
    flushes = program.write()
    check_flushes(flushes, list_drops=0, pool_drops=0)
    giant = flushes[2]
    if giant['frame'] != 32 or giant['spots'] or giant['closed'] != 1:
        raise ModelError('frame 32 does not end with one spot under the minimum size')
    return flushes


# series ends and the sync hunt

def series():
    rng = random.Random(15)
    program = Program('series')
    program.line('powerup')
    program.tx('ready random 60')
    program.config(1000, 4, 8)
    population = Population(rng, grid_cells(range(21), range(3, 21)), KINDS)
    edge = [(6 + 14 * j, 8 + 14 * j, 0, 3, 5000, 20) for j in range(12)]
    population.populate(0, 40, (1, 2))
    program.frame(1, program.picture(population.shapes(0) + edge, 9, 501))

    # frame 5 after 1 ends the series; its new spots at the old places carry the next frame tag
    population.populate(1, 40, (1, 2))
    program.frame(5, program.picture(population.shapes(1) + edge, 9, 505))

    # headers that fail their check, then a configuration found by the hunt, then a restart at 0
    sync = CONSTANTS['SYNC_WORD']
    program.raw(0x12345678_02FD0006)
    program.raw((sync << 32) | 0x02000006)
    program.raw((sync << 32) | 0x07F80006)
    program.raw((sync << 32) | 0x03000000)
    for value in (0x0123456789ABCDEF, 0xFFFFFFFFFFFFFFFF, 0):
        program.raw(value)
    program.config(1500, 6, 8)
    blobs = [(30 + 30 * j, 33 + 30 * j, 15, 18, 2500, 50) for j in range(6)]
    cut_frame(program, 0, program.picture(edge + blobs, 9, 506), 40)

    # an end-of-series header with no frame open, and a beat hunted after it, send nothing
    program.end_of_series()
    program.raw(0x0F0F0F0F0F0F0F0F)
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)
    return flushes


# reset of one domain in mid-traffic

def resets():
    rng = random.Random(16)
    program = Program('resets')
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 4, 16)

    def blobs(count, seed, rows):
        cells = grid_cells(range(21), rows)
        local = Population(random.Random(seed), cells, [('blob', 80), ('u', 20)])
        for cell in rng.sample(cells, count):
            local.add(local.rng.choices(['blob', 'u'], [80, 20])[0], cell, 0, 1)
        return local.shapes(0)

    # frame 20 cut by a pix reset with the next header offered at once; its flush waits on spot_ready
    def hold():
        program.tx('ready low')
    program.frame(20, program.picture(blobs(24, 1, range(1, 9)), 9, 620), rows=128, actions={100: hold})
    program.reset('pix', 200)

    # core reset in frame 21 with a record of that flush cut after word 1
    def cut_by_core():
        program.tx('take 5')
        program.tx('waitvalid')
        program.wait_tx()
        program.reset('core', 400, void_last_flush=True)
        program.tx('waitrelease')
        program.tx('ready high')
    program.frame(21, program.picture(blobs(10, 2, range(1, 2)), 9, 621), rows=20, actions={20: cut_by_core})

    # frame 30 ends with a pix reset between frames, so frame 31 starts a series although it follows 30
    early = [(10 + 16 * j, 13 + 16 * j, 0, 3, 3500, 30) for j in range(8)]
    program.frame(30, program.picture(blobs(30, 3, range(1, 18)) + early, 9, 630), actions={250: hold})
    program.idle(3000)
    program.reset('pix', 200)

    # spot side reset with words 0 and 1 taken and word 2 presented
    def cut_by_tx():
        program.tx('take 6')
        program.tx('waitvalid')
        program.tx('reset tx 300')
        program.tx('waitrelease')
        program.tx('ready high')
    again = blobs(20, 4, range(1, 11))
    aborted = program.picture(again + early, 9, 631)
    program.header(TYPE_FRAME, 31)
    program.model.start_picture(aborted)
    program.payload(aborted, 0, 20 * ROW_BEATS)
    cut_by_tx()
    program.payload(aborted, 20 * ROW_BEATS, 140 * ROW_BEATS)

    # pix reset inside frame 31: the rest of the frame is hunted through, then the frame is sent again
    program.reset('pix', 200)
    program.payload(aborted, 160 * ROW_BEATS, 10 * ROW_BEATS)
    program.header(TYPE_FRAME, 31)
    resent = program.picture(again + early, 9, 632)
    program.model.start_picture(resent)
    program.payload(resent, 0, 160 * ROW_BEATS)

    # spot side reset while the port is idle
    program.tx('reset tx 300', cuts_flush=False)
    program.tx('waitrelease')
    program.tx('ready high')
    program.payload(resent, 160 * ROW_BEATS, 32 * ROW_BEATS)
    program.reset('pix', 200)
    program.end_of_series()
    return program.write()


# Each reset alone, asserted at steps through the edges that take a configuration payload and through the
# edges that load a word at the spot port. The configuration of the next frame must be wholly the one before
# the packet, wholly the new one or the reset values, as its trailer shows, and a cut record must be real words
# followed by fillers.

PHASE_SETTINGS = ((1200, 5, 9), (2100, 7, 12))
# the release figures of the reset timing hold only after a reset of 50 ns or more
PHASE_RESET_NS = 50
PAYLOAD_PHASES = [('pix', 1, offset) for offset in (-2000, 0, 2000)]
PAYLOAD_PHASES += [('core', edge, offset) for edge in range(2, 8) for offset in (-1000, 0, 1000)]
WORD_PHASES = [(edge, offset) for edge in range(1, 5) for offset in (-3000, -1000, 0, 1000, 3000)]


def payload_outcomes(domain, payload):
    # payload read by the parser before the reset, lost with the input FIFO, or offered again after it
    def loaded(model):
        model.beat(payload)
        reset(model)

    def lost(model):
        reset(model)

    def again(model):
        reset(model)
        model.beat(payload)

    def reset(model):
        if domain == 'pix':
            model.mark()
        elif domain == 'core':
            model.core_reset(False)
        else:
            model.tx_reset(False)
    return [loaded] if domain == 'tx' else [loaded, lost, again]


def payload_phase(program, domain, clock, edge, offset, number):
    settle, new = PHASE_SETTINGS[number % 2], PHASE_SETTINGS[1 - number % 2]
    program.drain()
    program.config(*settle)
    program.idle(200)
    program.header(TYPE_CONFIG)
    payload = config_payload(*new)
    program.line('phase %s %d %s %d %d' % (domain, PHASE_RESET_NS, clock, edge, offset))
    program.line('raw %016x' % payload)
    program.line('waitphase')
    program.beats += 1
    program.delay_ns += PHASE_RESET_NS + (6000 if domain == 'core' else 0)
    dots = [(20 + 40 * j, 27 + 40 * j, 0, 0, 6000, 100) for j in range(3)]
    picture = program.picture(dots, 9, 900 + number % 50)
    program.branches(payload_outcomes(domain, payload), lambda: cut_frame(program, number, picture, 3))


def word_phase(program, domain, edge, offset, number):
    program.drain()
    program.tx('ready low')
    program.config(*PHASE_SETTINGS[0])
    blocks = [(4 + 20 * j, 6 + 20 * j, 0, 1, 5000, 100) for j in range(12)]
    cut_frame(program, number, program.picture(blocks, 9, 950 + number % 50), 4)
    program.tx('waitvalid')
    program.tx('cut %s %d %d %d' % (domain, PHASE_RESET_NS, edge, offset))
    program.delay_ns += PHASE_RESET_NS + (6000 if domain == 'core' else 0)
    if domain == 'pix':
        program.model.mark()
    elif domain == 'core':
        program.model.core_reset(True)
    else:
        program.model.tx_reset(True)
    program.tx('waitrelease')
    program.tx('ready high')
    program.wait_tx()


def phases():
    program = Program('phases')
    program.line('powerup')
    program.tx('ready high')
    number = 1000
    for domain in ('pix', 'core', 'tx'):
        for clock, edge, offset in PAYLOAD_PHASES:
            payload_phase(program, domain, clock, edge, offset, number)
            number += 1
    for domain in ('pix', 'core', 'tx'):
        for edge, offset in WORD_PHASES:
            word_phase(program, domain, edge, offset, number)
            number += 1
    flushes = program.write()
    check_flushes(flushes, row_drops=0, list_drops=0, pool_drops=0)
    return flushes


def cancelled_walk(program):
    # Frame 61 is cut about 25 cycles after the loader starts on row 8 of frame 60, whose 24 labels form a
    # chain of 23 links, so finds and path compressions are under way at the cut. A compression that lands
    # after the freeing sweep would bring a freed label back as a live non-root. The eight spots of frame 70
    # leave labels 4 to 7 in the pool queue, where such a label is freed again by the flush of frame 70, and
    # frame 80 would then hand it out twice.
    program.config(1000, 1, 16)
    top = 8
    stripes = [(1, 2, top, top + 25, 4000, 20, 4, 0, 24, 1)]
    bridges = [(4 * (23 - m) + 1, 4 * (24 - m) + 2, top + m, top + m, 4000, 20) for m in range(1, 24)]
    program.frame(60, program.picture(stripes + bridges, 9))

    # the flush of frame 60 is over before the cut, so the sweep of frame 61 starts at once; four beats of
    # row 7 let row 6 end before the reset empties the input FIFO
    empty = program.picture([], 9)
    program.frame(61, empty, rows=top - 1)
    program.payload(empty, (top - 1) * ROW_BEATS, 4)
    program.reset('pix', 40)
    program.end_of_series()
    program.idle(3000)

    cut_frame(program, 70, program.picture([(3, 5, 0, 0, 3000, 0, 8, 0, 8, 1)], 9), 4)
    program.idle(3000)
    dots = [(3, 5, 0, 0, 3000, 0, 8, 0, 24, 1), (7, 9, 1, 1, 3000, 0, 8, 0, 24, 1)]
    cut_frame(program, 80, program.picture(dots, 9), 4)


# scan shift through the clock multiplexers, then the loader cancel from a known label state and part of a
# frame in functional mode

def scan():
    rng = random.Random(17)
    program = Program('scan')
    program.line('scan 256')
    program.tx('ready high')
    cancelled_walk(program)
    program.config(1200, 5, 16)
    population = Population(rng, grid_cells(range(21), range(4)), KINDS)
    population.populate(0, 30, (1, 1))
    cut_frame(program, 7, program.picture(population.shapes(0), 9, 700), 64)
    return program.write()


# one spot over the whole frame for 17 frames: its count passes 2^20 - 1 during frame 16, so the record that the
# end of the series flushes carries count 2^20 - 1 and the saturation flag. 17 full frames take about 4.5 ms,
# beyond the time that the bench's runs share, so this case runs on its own (make saturation-run).

def saturation():
    program = Program('saturation')
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 1, 20)
    for number in range(1, 18):
        program.frame(number, program.picture([(0, 255, 0, 255, 3000)], 9, 800 + number))
    program.end_of_series()
    flushes = program.write()
    write_unflagged('saturation', flushes)
    return flushes


# Two spots, columns 0 to 126 and 128 to 255, grow apart for 16 frames and rows 0 to 254 of frame 17. Neither
# reaches 2^20 - 1 pixels, but their sum does, and the full row 255 of frame 17 unites them, so the fold
# saturates the record. 17 full frames run on their own, as the saturation case does
# (make saturation-fold-run).

def saturation_fold():
    program = Program('saturation_fold')
    program.line('powerup')
    program.tx('ready high')
    program.config(1000, 1, 20)
    halves = [(0, 126, 0, 255, 3000), (128, 255, 0, 255, 3000)]
    for number in range(1, 17):
        program.frame(number, program.picture(halves, 9, 820 + number))

    def before_union():
        model = program.model
        roots = [label for label in range(model.num_labels) if model.live[label] and model.parent[label] == label]
        counts = [model.records[label].count for label in roots]
        if len(roots) != 2 or max(counts) >= COUNT_MAX or sum(counts) <= COUNT_MAX or any(
                model.records[label].sat for label in roots):
            raise ModelError('saturation_fold: the two spots do not reach 2^20 - 1 only together: %r' % counts)
    joined = program.picture(halves + [(0, 255, 255, 255, 3000)], 9, 837)
    program.frame(17, joined, actions={255: before_union})
    program.end_of_series()
    flushes = program.write()
    write_unflagged('saturation_fold', flushes)
    return flushes


def write_unflagged(name, flushes):
    # the failing case of a saturation run: the same stimulus, with the record expected without its flag
    spots = [spot for event in flushes for spot in event['spots']]
    if len(spots) != 1 or not (spots[0][3] >> 3) & 1 or (spots[0][0] >> 42) & COUNT_MAX != COUNT_MAX:
        raise ModelError('%s: the model does not flush one saturated spot' % name)
    flagged = '%016x' % spots[0][3]
    unflagged = '%016x' % (spots[0][3] & ~(1 << 3))
    with open(os.path.join(CASES, name + '.stim')) as handle:
        stimulus = handle.read()
    with open(os.path.join(CASES, name + '.exp')) as handle:
        expected = handle.read()
    if expected.count(flagged) != 1:
        raise ModelError('%s: the flagged word is not found once in the expectation' % name)
    with open(os.path.join(CASES, name + '_unflagged.stim'), 'w') as handle:
        handle.write(stimulus)
    with open(os.path.join(CASES, name + '_unflagged.exp'), 'w') as handle:
        handle.write(expected.replace(flagged, unflagged))


def main():
    os.makedirs(CASES, exist_ok=True)
    for build in (workload, labels, overflow, dense, config, series, resets, phases, scan, saturation,
                  saturation_fold, beyond, beyond_burst, beyond_last_row, fold_order, header_reset, pair_bound,
                  bar_flush_row_0, fold_run_flush, fold_run_row_0, fold_run_row_0_flush, fold_run_series_end,
                  pairs_flush, bar_row_0_flush, fold_run_row_0_end):
        build()


if __name__ == '__main__':
    main()
