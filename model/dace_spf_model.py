#!/usr/bin/env python3
import os
import re
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, 'rtl', 'dace_spf_pkg.sv')

COUNT_MAX = (1 << 20) - 1
FRAME_BEATS = 16384
ROW_BEATS = 64
WIDTH = 256

# rows of a frame in which a free from the previous flush may still be on its way
FREE_SETTLE_ROWS = 40

# whole records that a reset of one side can empty out of the output path
RESET_LOSS = 5


def sv_number(text):
    text = text.strip().replace('_', '')
    match = re.fullmatch(r"(\d+)?'([hdb])([0-9a-fA-F]+)", text)
    if match:
        return int(match.group(3), {'h': 16, 'd': 10, 'b': 2}[match.group(2)])
    return int(text)


def read_package(path=PACKAGE):
    pattern = r'localparam\s+(?:int|logic(?:\s*\[[^\]]*\])?)\s+(\w+)\s*=\s*([^;]+);'
    with open(path) as handle:
        return {name: sv_number(value) for name, value in re.findall(pattern, handle.read())}


class ModelError(Exception):
    pass


def check_byte(kind):
    return ~kind & 0xFF


def header_beat(constants, kind, number=0):
    return (constants['SYNC_WORD'] << 32) | (kind << 24) | (check_byte(kind) << 16) | (number & 0xFFFF)


def config_payload(threshold, min_size, span):
    return (threshold & 0xFFFF) | ((min_size & 0xFFFFF) << 16) | ((span & 0x3F) << 36)


# pictures

def noise_image(bits, seed):
    y, x = np.mgrid[0:WIDTH, 0:WIDTH].astype(np.uint64)
    h = (np.uint64(seed & 0xFFFF) << np.uint64(16)) | (y << np.uint64(8)) | x
    mask32 = np.uint64(0xFFFFFFFF)
    multiplier = np.uint64(0x045D9F3B)
    h = (((h >> np.uint64(16)) ^ h) * multiplier) & mask32
    h = (((h >> np.uint64(16)) ^ h) * multiplier) & mask32
    h = (h >> np.uint64(16)) ^ h
    return (h & np.uint64((1 << bits) - 1)).astype(np.int64)


class Picture:
    def __init__(self, noise_bits=9, seed=1, shapes=()):
        self.noise_bits = noise_bits
        self.seed = seed
        self.shapes = []
        self.image = None
        for shape in shapes:
            self.add(*shape)

    def add(self, x0, x1, y0, y1, value, step=0, dx=0, dy=0, nx=1, ny=1):
        if value + 7 * step > 0xFFFF or value < 0 or step < 0:
            raise ModelError('shape value out of range')
        if not (0 <= x0 <= x1 and 0 <= y0 <= y1):
            raise ModelError('shape corners out of order')
        if x1 + dx * (nx - 1) > 255 or y1 + dy * (ny - 1) > 255:
            raise ModelError('shape outside the frame')
        self.shapes.append((x0, x1, y0, y1, value, step, dx, dy, nx, ny))
        self.image = None

    def rect(self, x0, x1, y0, y1, value, step=0):
        self.add(x0, x1, y0, y1, value, step)

    def pixels(self):
        if self.image is None:
            image = noise_image(self.noise_bits, self.seed)
            y, x = np.mgrid[0:WIDTH, 0:WIDTH]
            pattern = (x ^ y) & 7
            for x0, x1, y0, y1, value, step, dx, dy, nx, ny in self.shapes:
                for j in range(ny):
                    for i in range(nx):
                        xa, xb = x0 + i * dx, x1 + i * dx
                        ya, yb = y0 + j * dy, y1 + j * dy
                        area = (slice(ya, yb + 1), slice(xa, xb + 1))
                        image[area] = np.maximum(image[area], value + step * pattern[area])
            self.image = image
        return self.image

    def beat(self, index):
        row = self.pixels()[index // ROW_BEATS]
        column = 4 * (index % ROW_BEATS)
        value = 0
        for lane in range(4):
            value |= int(row[column + lane]) << (16 * lane)
        return value


def row_runs(row, threshold):
    foreground = row >= threshold
    padded = np.concatenate(([False], foreground, [False]))
    edges = np.flatnonzero(padded[1:] != padded[:-1])
    totals = np.concatenate(([0], np.cumsum(row)))
    weighted = np.concatenate(([0], np.cumsum(row * np.arange(WIDTH))))
    runs = []
    for start, stop in zip(edges[0::2], edges[1::2]):
        runs.append((int(start), int(stop - 1), int(stop - start),
                     int(totals[stop] - totals[start]), int(weighted[stop] - weighted[start])))
    return runs


# moment records

class Record:
    __slots__ = ('count', 'sat', 's', 'sx', 'sy', 'sf', 'xmin', 'xmax', 'ymin', 'ymax', 'first', 'span')

    def __init__(self):
        self.count = 0
        self.sat = 0
        self.s = self.sx = self.sy = self.sf = 0
        self.xmin = self.xmax = self.ymin = self.ymax = 0
        self.first = 0
        self.span = 0

    @classmethod
    def from_run(cls, y, xs, xe, n, s, sx, frame):
        record = cls()
        record.count = n
        record.s = s
        record.sx = sx
        record.sy = s * y
        record.xmin, record.xmax = xs, xe
        record.ymin = record.ymax = y
        record.first = frame
        return record

    def copy(self):
        other = Record()
        for name in self.__slots__:
            setattr(other, name, getattr(self, name))
        return other

    def empty(self):
        return self.count == 0

    def words(self, tag):
        w0 = (tag << 62) | (self.count << 42) | (self.s << 6) | self.span
        w1 = (tag << 62) | (self.sx << 18) | (self.first << 2)
        w2 = (tag << 62) | (self.sy << 18) | (self.xmin << 10) | (self.xmax << 2)
        w3 = (tag << 62) | (self.sf << 20) | (self.ymin << 12) | (self.ymax << 4) | (self.sat << 3)
        for word in (w0, w1, w2, w3):
            if word >> 64:
                raise ModelError('record field overflows its word')
        return (w0, w1, w2, w3)


def age(frame, first):
    return (frame - first) & 0xFFFF


def accumulate(record, y, xs, xe, n, s, sx, frame):
    distance = age(frame, record.first)
    record.xmin = min(record.xmin, xs)
    record.xmax = max(record.xmax, xe)
    record.ymin = min(record.ymin, y)
    record.ymax = max(record.ymax, y)
    record.span = max(record.span, distance)
    if record.sat:
        return
    if record.count + n > COUNT_MAX:
        record.count = COUNT_MAX
        record.sat = 1
        return
    record.count += n
    record.s += s
    record.sx += sx
    record.sy += s * y
    record.sf += s * distance


def merge(a, b, frame):
    first = a.first if age(frame, a.first) >= age(frame, b.first) else b.first
    shift_a = age(a.first, first)
    shift_b = age(b.first, first)
    result = a.copy()
    result.first = first
    result.span = max(a.span + shift_a, b.span + shift_b)
    result.xmin = min(a.xmin, b.xmin)
    result.xmax = max(a.xmax, b.xmax)
    result.ymin = min(a.ymin, b.ymin)
    result.ymax = max(a.ymax, b.ymax)
    if a.sat or b.sat or a.count + b.count > COUNT_MAX:
        # sums stay those of the record folded into, as for an accumulation
        result.count = COUNT_MAX
        result.sat = 1
        return result
    result.count = a.count + b.count
    result.s = a.s + b.s
    result.sx = a.sx + b.sx
    result.sy = a.sy + b.sy
    result.sf = a.sf + b.sf + a.s * shift_a + b.s * shift_b
    return result


# block model

class FrameState:
    def __init__(self, number, config, series_start, picture, sequence):
        self.number = number
        self.threshold, self.min_size, self.span = config
        self.series_start = series_start
        self.picture = picture
        self.sequence = sequence
        self.beats = 0
        self.rows_done = 0
        self.row_drops = 0
        self.list_drops = 0
        self.pool_drops = 0
        self.labeled = 0
        self.listed = 0
        self.list_rows = [[] for _ in range(256)]
        self.previous_row = []
        self.late_frees = False


class SpotModel:
    def __init__(self, constants=None):
        self.constants = constants or read_package()
        self.runs_per_row = self.constants['RUNS_PER_ROW']
        self.num_labels = self.constants['NUM_LABELS']
        self.list_depth = self.constants['RUN_LIST_DEPTH']
        self.events = []
        self.piece_group = 0
        self.mark_pending = False
        self.core_reset_state()

    # state after a core reset

    def core_reset_state(self):
        n = self.num_labels
        self.parent = list(range(n))
        self.live = [False] * n
        self.touch = [0] * n
        self.link = [0] * n
        self.records = [Record() for _ in range(n)]
        self.config = (self.constants['RESET_THRESHOLD'], self.constants['RESET_MIN_SIZE'],
                       self.constants['RESET_SPAN'])
        self.state = 'header'
        self.frame = None
        self.pending = None
        self.hunt = 0
        self.sequence = 0
        self.previous_list = None
        self.pieces_since_marker = 0
        self.pending_frees = 0
        self.fold_cut = False

    # stream input

    def mark(self):
        self.mark_pending = True

    def beat(self, value):
        marked = self.mark_pending
        self.mark_pending = False
        if marked:
            self.on_mark()
        if self.state == 'frame':
            raise ModelError('single beat inside a frame payload')
        if self.state == 'config':
            threshold = value & 0xFFFF
            min_size = (value >> 16) & 0xFFFFF
            span = max((value >> 36) & 0x3F, 1)
            self.config = (threshold, min_size, span)
            self.state = 'header'
            return None
        return self.header(value)

    def payload(self, picture, first, count):
        index = first
        remaining = count
        while remaining:
            marked = self.mark_pending
            self.mark_pending = False
            if marked:
                self.on_mark()
            if self.state == 'frame':
                frame = self.frame
                if frame.picture is not picture or frame.beats != index:
                    raise ModelError('payload does not continue the frame in progress')
                take = min(remaining, FRAME_BEATS - frame.beats)
                self.frame_beats(take)
                index += take
                remaining -= take
                continue
            if self.state != 'header':
                raise ModelError('payload where a configuration beat is due')
            value = picture.beat(index)
            if self.valid_header(value):
                raise ModelError('payload beat looks like a header')
            self.discard()
            index += 1
            remaining -= 1

    def valid_header(self, value):
        kind = (value >> 24) & 0xFF
        return ((value >> 32) == self.constants['SYNC_WORD'] and ((value >> 16) & 0xFF) == check_byte(kind)
                and kind in (self.constants['TYPE_CONFIG'], self.constants['TYPE_FRAME'],
                             self.constants['TYPE_END_OF_SERIES']))

    def discard(self):
        self.hunt = min(self.hunt + 1, 0xFFFF)

    def header(self, value):
        if not self.valid_header(value):
            self.discard()
            return None
        kind = (value >> 24) & 0xFF
        number = value & 0xFFFF
        if kind == self.constants['TYPE_CONFIG']:
            self.state = 'config'
            return None
        if kind == self.constants['TYPE_END_OF_SERIES']:
            if self.pending is None:
                return None
            return self.frame_done(self.pending, self.constants['DONE_SERIES_END'], timed=True)
        flush = None
        series_start = True
        if self.pending is not None:
            consecutive = number == ((self.pending.number + 1) & 0xFFFF)
            kind_done = self.constants['DONE_NEXT'] if consecutive else self.constants['DONE_SERIES_END']
            flush = self.frame_done(self.pending, kind_done, timed=True)
            series_start = not consecutive
        self.sequence += 1
        self.frame = FrameState(number, self.config, series_start, None, self.sequence)
        if series_start:
            self.previous_list = None
        self.state = 'frame'
        return flush

    def start_picture(self, picture):
        if self.state != 'frame' or self.frame.beats != 0:
            raise ModelError('picture given outside a frame start')
        self.frame.picture = picture

    def on_mark(self):
        if self.state == 'frame':
            frame = self.frame
            self.check_cut(frame)
            self.state = 'header'
            self.frame = None
            self.frame_done(frame, self.constants['DONE_ABORTED'], timed=False)
            return
        if self.state == 'config':
            # the payload was lost with the input FIFO, so the packet is dropped and the marked beat read as a header
            self.state = 'header'
        if self.pending is not None:
            self.frame_done(self.pending, self.constants['DONE_SERIES_END'], timed=False)

    def check_cut(self, frame):
        # the beats lost in the input FIFO must not change the outcome
        last = frame.beats // ROW_BEATS
        for y in range(max(last - 1, 0), min(last + 1, 256)):
            if (frame.picture.pixels()[y] >= frame.threshold).any():
                raise ModelError('foreground next to the cut of an aborted frame')

    # frame processing

    def frame_beats(self, count):
        frame = self.frame
        frame.beats += count
        while frame.rows_done < frame.beats // ROW_BEATS:
            self.resolve_row(frame, frame.rows_done)
            frame.rows_done += 1
        if frame.beats == FRAME_BEATS:
            self.pending = frame
            self.frame = None
            self.state = 'header'

    def find(self, label):
        while self.parent[label] != label:
            label = self.parent[label]
        return label

    def live_count(self):
        return sum(self.live)

    def allocate(self, frame, y):
        used = self.live_count()
        if used >= self.num_labels:
            return None
        settled = not frame.late_frees and y >= FREE_SETTLE_ROWS
        if not settled and used + self.pending_frees >= self.num_labels:
            raise ModelError('frame %d row %d: allocation depends on when the previous flush frees labels'
                             % (frame.number, y))
        label = self.live.index(False)
        self.live[label] = True
        self.parent[label] = label
        return label

    def resolve_row(self, frame, y):
        runs = row_runs(frame.picture.pixels()[y], frame.threshold)
        if len(runs) > self.runs_per_row:
            frame.row_drops = min(frame.row_drops + len(runs) - self.runs_per_row, 0xFFFF)
            runs = runs[:self.runs_per_row]
        above = frame.previous_row
        earlier = self.previous_list[y] if self.previous_list is not None else []
        current = []
        for xs, xe, n, s, sx in runs:
            overlapping = [entry for entry in above if entry[0] <= xe and xs <= entry[1]]
            overlapping += [entry for entry in earlier if entry[0] <= xe and xs <= entry[1]]
            fresh = not overlapping
            if fresh:
                label = self.allocate(frame, y)
                if label is None:
                    frame.pool_drops = min(frame.pool_drops + 1, 0xFFFF)
                    continue
            else:
                label = self.find(overlapping[0][2])
                while True:
                    other = next((root for root in (self.find(entry[2]) for entry in overlapping)
                                  if root != label), None)
                    if other is None:
                        break
                    keep, gone = min(label, other), max(label, other)
                    self.parent[gone] = keep
                    self.link[gone] = frame.sequence
                    self.fold(keep, gone, frame)
                    label = keep
            self.parent[label] = label
            self.touch[label] = frame.sequence
            self.acc(label, fresh, y, xs, xe, n, s, sx, frame)
            current.append((xs, xe, label))
            frame.labeled += 1
            if frame.listed < self.list_depth:
                frame.listed += 1
                frame.list_rows[y].append((xs, xe, label))
            else:
                frame.list_drops += 1
        frame.previous_row = current

    def piece(self, record, group):
        # a piece cut in frame g must reach the port before the trailer of frame g
        flush_index = sum(1 for event in self.events if event['kind'] == 'flush')
        self.events.append({'kind': 'piece', 'group': group, 'words': record.words(self.constants['TAG_TRUNCATED']),
                            'before': flush_index})
        self.pieces_since_marker = min(self.pieces_since_marker + 1, 0xFFFF)

    def acc(self, label, fresh, y, xs, xe, n, s, sx, frame):
        record = self.records[label]
        if fresh or record.empty():
            self.records[label] = Record.from_run(y, xs, xe, n, s, sx, frame.number)
            return
        if age(frame.number, record.first) >= frame.span:
            if not self.fold_cut:
                self.piece_group += 1
            self.piece(record, self.piece_group)
            self.records[label] = Record.from_run(y, xs, xe, n, s, sx, frame.number)
            return
        accumulate(record, y, xs, xe, n, s, sx, frame.number)

    def fold(self, keep, gone, frame):
        a = self.records[keep]
        b = self.records[gone]
        # Later accumulations of the frame can overtake a queued fold, so once a fold cuts a piece every later piece
        # of the frame joins its group.
        if not self.fold_cut:
            self.piece_group += 1
        if not a.empty() and age(frame.number, a.first) >= frame.span:
            self.piece(a, self.piece_group)
            self.fold_cut = True
            a = Record()
        if not b.empty() and age(frame.number, b.first) >= frame.span:
            self.piece(b, self.piece_group)
            self.fold_cut = True
            b = Record()
        if b.empty():
            result = a
        elif a.empty():
            result = b.copy()
        else:
            result = merge(a, b, frame.number)
        self.records[keep] = result

    # frame end and flush

    def frame_done(self, frame, done_kind, timed):
        series_end = done_kind != self.constants['DONE_NEXT']
        closed = [label for label in range(self.num_labels)
                  if self.live[label] and self.parent[label] == label
                  and (series_end or self.touch[label] != frame.sequence)]
        spots = []
        for label in closed:
            record = self.records[label]
            if record.count >= frame.min_size:
                spots.append(record.words(self.constants['TAG_SPOT']))
        freed = 0
        for label in closed:
            self.live[label] = False
            freed += 1
        for label in range(self.num_labels):
            if self.live[label] and self.parent[label] != label:
                if series_end or self.link[label] != frame.sequence:
                    self.live[label] = False
                    freed += 1
        self.pending_frees = freed
        trailer = self.trailer(frame, done_kind, len(spots))
        self.hunt = 0
        self.pieces_since_marker = 0
        self.fold_cut = False
        self.previous_list = None if series_end else frame.list_rows
        if self.pending is frame:
            self.pending = None
        event = {'kind': 'flush', 'frame': frame.number, 'spots': spots, 'trailer': trailer,
                 'lose': 0, 'void': False, 'timed': timed, 'done_kind': done_kind,
                 'labeled': frame.labeled, 'row_drops': frame.row_drops, 'list_drops': frame.list_drops,
                 'pool_drops': frame.pool_drops, 'closed': len(closed)}
        self.events.append(event)
        return event

    def trailer(self, frame, done_kind, spot_count):
        tag = self.constants['TAG_TRAILER'] << 62
        w0 = tag | (frame.number << 46) | (done_kind << 44) | (spot_count << 28) | (self.pieces_since_marker << 12)
        w1 = tag | (frame.row_drops << 46) | (frame.list_drops << 30) | (frame.pool_drops << 14)
        w2 = tag | (self.hunt << 46) | (frame.threshold << 30) | (frame.min_size << 10) | (frame.span << 4)
        w3 = tag | (frame.labeled << 46)
        return (w0, w1, w2, w3)

    # resets of one domain

    def core_reset(self, void_last_flush):
        if self.pieces_since_marker:
            raise ModelError('truncated pieces in flight at a core reset')
        if void_last_flush:
            self.last_flush().update(void=True)
        self.mark_pending = False
        self.core_reset_state()

    def tx_reset(self, cuts_flush=True):
        if self.pieces_since_marker:
            raise ModelError('truncated pieces in flight at a reset of the spot side')
        if not cuts_flush:
            return
        flush = self.last_flush()
        if len(flush['spots']) < 2 * RESET_LOSS:
            raise ModelError('a reset of the spot side needs a longer flush to cut')
        flush['lose'] = RESET_LOSS

    def last_flush(self):
        flushes = [event for event in self.events if event['kind'] == 'flush']
        if not flushes:
            raise ModelError('no flush to act on')
        return flushes[-1]

    def late_frees(self):
        if self.frame is None:
            raise ModelError('late frees outside a frame')
        self.frame.late_frees = True


# checks of the arithmetic on hand-worked cases

def selftest():
    constants = {'RUNS_PER_ROW': 32, 'NUM_LABELS': 512, 'RUN_LIST_DEPTH': 1024, 'SYNC_WORD': 0xDACE5FA3,
                 'TYPE_CONFIG': 1, 'TYPE_FRAME': 2, 'TYPE_END_OF_SERIES': 3, 'RESET_THRESHOLD': 1000,
                 'RESET_MIN_SIZE': 4, 'RESET_SPAN': 16, 'DONE_NEXT': 0, 'DONE_SERIES_END': 1, 'DONE_ABORTED': 2,
                 'TAG_SPOT': 0, 'TAG_TRUNCATED': 1, 'TAG_TRAILER': 2, 'TAG_ABORTED': 3}
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append('%s: got %r, want %r' % (name, got, want))

    # one 2x2 spot over frames 65535 and 0
    model = SpotModel(constants)
    picture = Picture(0, 0, [(10, 11, 20, 21, 2000)])
    for number in (65535, 0):
        model.beat(header_beat(constants, 2, number))
        model.start_picture(picture)
        model.payload(picture, 0, FRAME_BEATS)
    model.beat(header_beat(constants, 3))
    flushes = [event for event in model.events if event['kind'] == 'flush']
    expect('flush count', len(flushes), 2)
    expect('first flush spots', flushes[0]['spots'], [])
    spot = flushes[1]['spots'][0]
    expect('count', (spot[0] >> 42) & 0xFFFFF, 8)
    expect('sum', (spot[0] >> 6) & ((1 << 36) - 1), 16000)
    expect('span', spot[0] & 0x3F, 1)
    expect('sum x', (spot[1] >> 18) & ((1 << 44) - 1), 2 * 2000 * (10 + 11 + 10 + 11))
    expect('first frame', (spot[1] >> 2) & 0xFFFF, 65535)
    expect('sum y', (spot[2] >> 18) & ((1 << 44) - 1), 2 * 2000 * (20 + 20 + 21 + 21))
    expect('sum frame', (spot[3] >> 20) & ((1 << 42) - 1), 8000)
    expect('box', ((spot[2] >> 10) & 0xFF, (spot[2] >> 2) & 0xFF, (spot[3] >> 12) & 0xFF, (spot[3] >> 4) & 0xFF),
           (10, 11, 20, 21))
    expect('done kinds', [event['done_kind'] for event in flushes], [0, 1])

    # fold rebase: b older by 3 frames
    a = Record.from_run(5, 1, 2, 2, 300, 450, 7)
    b = Record.from_run(6, 1, 1, 1, 100, 100, 4)
    folded = merge(a, b, 7)
    expect('fold first', folded.first, 4)
    expect('fold sum frame', folded.sf, 300 * 3)
    expect('fold span', folded.span, 3)

    # saturation freezes the sums
    record = Record.from_run(0, 0, 255, 256, 256, 0, 0)
    record.count = COUNT_MAX - 10
    accumulate(record, 1, 0, 255, 256, 512, 0, 0)
    expect('saturated count', (record.count, record.sat, record.s), (COUNT_MAX, 1, 256))

    # span cut on both records of a fold, older piece first
    model = SpotModel(constants)
    model.beat(header_beat(constants, 1))
    model.beat(config_payload(1000, 1, 2))
    shapes = {10: [(10, 12, 2, 5, 3000), (15, 17, 6, 9, 3000)], 11: [(10, 12, 2, 5, 3000), (15, 17, 6, 9, 3000)],
              12: [(10, 12, 2, 5, 3000), (10, 17, 6, 6, 3000), (15, 17, 7, 9, 3000)]}
    for number in (10, 11, 12):
        picture = Picture(0, 0, shapes[number])
        model.beat(header_beat(constants, 2, number))
        model.start_picture(picture)
        model.payload(picture, 0, FRAME_BEATS)
    model.beat(header_beat(constants, 3))
    pieces = [event for event in model.events if event['kind'] == 'piece']
    expect('pieces', len(pieces), 2)
    expect('piece spans', [piece['words'][0] & 0x3F for piece in pieces], [1, 1])
    last = [event for event in model.events if event['kind'] == 'flush'][-1]
    expect('merged spot first frame', (last['spots'][0][1] >> 2) & 0xFFFF, 12)

    # a row beyond the held count drops its last runs
    model = SpotModel(constants)
    picture = Picture(0, 0, [(1, 1, 10, 10, 2000, 0, 2, 0, 40, 1), (1, 79, 11, 11, 2000)])
    model.beat(header_beat(constants, 2, 1))
    model.start_picture(picture)
    model.payload(picture, 0, FRAME_BEATS)
    model.beat(header_beat(constants, 3))
    flush = model.events[-1]
    expect('row drops', flush['row_drops'], 8)
    expect('dropped pixels', (flush['spots'][0][0] >> 42) & 0xFFFFF, 32 + 79)

    for failure in failures:
        print('selftest: ' + failure)
    print('selftest: %s' % ('fail' if failures else 'pass'))
    return not failures


if __name__ == '__main__':
    sys.exit(0 if selftest() else 1)
