#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

# By default the tx shift stays within 1.5 ns of the testbench's own relation, so that the reset moves, 2 ns after a
# pix edge, still fall between a tx rising edge and the falling edge that samples for the next one. A wider range
# (up to 4 ns, the whole tx period) suits cases whose records do not depend on that sampling.
TX_SHIFT_NS = 1.5
TX_PERIOD_NS = 8.0
TESTBENCH_PHASE = (1.3, 0.0)
MAX_ERRORS = 10

# Each core_clk edge is placed from the start. The testbench's half period of 4.3475 ns is rounded to the 1 ps
# precision, so its core_clk runs at 8.696 ns and drifts 1 ps a cycle against the other clocks.
CORE_START = '''    core_clk = 1'b0;
    #1.3;
    forever #(core_period / 2.0) core_clk = ~core_clk;
'''
CORE_START_PHASED = '''    core_clk = 1'b0;
    if ($value$plusargs("core_start_ns=%f", core_start)) begin
      $display("core_clk starts at %0.3f ns", core_start);
    end
    forever begin
      core_edges++;
      #(core_start + core_edges * core_period / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
'''
TX_START = '''    tx_clk = 1'b1;
    forever #4 tx_clk = ~tx_clk;
'''
TX_START_PHASED = '''    tx_clk = 1'b1;
    if ($value$plusargs("tx_shift_ns=%f", tx_shift)) begin
      $display("tx_clk shifted %0.3f ns", tx_shift);
    end
    #(tx_shift < 0.0 ? tx_shift + 8.0 : tx_shift);
    forever #4 tx_clk = ~tx_clk;
'''
DECLARATION = '''  real core_period;
'''
DECLARATION_PHASED = '''  real core_period;
  real core_start = 1.3;
  real tx_shift = 0.0;
  longint core_edges = 0;
  bit frame_header_seen = 0;
'''
HEADER_TAKEN = '''    if (is_header) begin
      link_started = 1;
'''
HEADER_TAKEN_PHASED = '''    if (is_header) begin
      if (!frame_header_seen && data[31:24] == 8'h02) begin
        frame_header_seen = 1;
        $display("first frame header taken at %0.3f ns", $realtime - 8.0);
      end
      link_started = 1;
'''

STALL_ERROR = re.compile(r'^ERROR at \d+ ns: (\d+) link stall cycles where at most (\d+) are allowed$')
STALL_GOAL = re.compile(r'^(\d+) link stall cycles in a window, goal (\d+)$')
FLUSH = re.compile(r'^flush of frame (\d+) took (\d+) core cycles, bound (\d+)$')
FLUSH_ERROR = re.compile(r'^ERROR at \d+ ns: the flush of frame (\d+) takes (\d+) core cycles, more than (\d+)$')
SUMMARY = re.compile(r'^(\d+) beats sent, (\d+) of (\d+) flushes and (\d+) of (\d+) pieces checked, (\d+) link stall '
                     r'cycles, at \d+ ns$')
CORE_LINE = re.compile(r'^core_clk starts at (-?[\d.]+) ns$')
TX_LINE = re.compile(r'^tx_clk shifted (-?[\d.]+) ns$')
HEADER_LINE = re.compile(r'^first frame header taken at ([\d.]+) ns$')


class LogError(Exception):
    pass


def draw(arguments):
    if not 0.0 < arguments.tx_range <= TX_PERIOD_NS / 2:
        raise LogError('the tx range is %.3f ns, it must lie above 0 and at most %.1f ns' % (
            arguments.tx_range, TX_PERIOD_NS / 2))
    rng = random.Random(arguments.seed)
    print('0 %.3f %.3f' % TESTBENCH_PHASE)
    for index in range(1, arguments.count + 1):
        core = rng.uniform(0.0, arguments.period)
        tx = rng.uniform(-arguments.tx_range, arguments.tx_range)
        print('%d %.3f %.3f' % (index, core, tx))


def offsets(core, tx, header, period):
    # delays from the pix edge that takes the first frame header to the next rising edges of core_clk and tx_clk;
    # core_clk first rises half a period after its start, and tx_clk at the shift
    return (core + period / 2 - header) % period, (tx - header) % TX_PERIOD_NS


def header_time(path):
    with open(path) as handle:
        times = [float(match.group(1)) for match in map(HEADER_LINE.match, handle) if match]
    if len(times) != 1:
        raise LogError('%s: %d lines give the first frame header\'s time' % (path, len(times)))
    return times[0]


def given(arguments):
    # phases given as delays after the first frame header's pix edge, turned into the core start and tx shift of the
    # copy with that edge's time from the run at the testbench phase
    header = header_time(arguments.header_log)
    print('0 %.3f %.3f' % TESTBENCH_PHASE)
    index = 0
    with open(arguments.offsets) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split('#')[0].split()
            if not words:
                continue
            try:
                core, tx = (float(word) for word in words)
            except ValueError:
                raise LogError('%s:%d: cannot read %r' % (arguments.offsets, number, line.rstrip('\n')))
            if not (0.0 <= core < arguments.period and 0.0 <= tx < TX_PERIOD_NS):
                raise LogError('%s:%d: delays lie outside the clock periods' % (arguments.offsets, number))
            index += 1
            start = round((header + core - arguments.period / 2) % arguments.period, 3)
            shift = round((header + tx) % TX_PERIOD_NS, 3)
            if shift >= TX_PERIOD_NS / 2:
                shift -= TX_PERIOD_NS
            print('%d %.3f %.3f %.3f %.3f' % (index, start, shift, core, tx))
    if index == 0:
        raise LogError('%s gives no phase' % arguments.offsets)


def testbench(arguments):
    with open(arguments.input) as handle:
        text = handle.read()
    for old, new in ((DECLARATION, DECLARATION_PHASED), (CORE_START, CORE_START_PHASED), (TX_START, TX_START_PHASED),
                     (HEADER_TAKEN, HEADER_TAKEN_PHASED)):
        if text.count(old) != 1:
            sys.exit('clock phases: %s holds %d copies of\n%s' % (arguments.input, text.count(old), old))
        text = text.replace(old, new)
    with open(arguments.output, 'w') as handle:
        handle.write(text)


def header_frame(value):
    kind = (value >> 24) & 0xFF
    return value & 0xFFFF if kind == 2 else None


def case_scenes(case):
    # stall windows from the stimulus, named by their frames, and the bounded flushes from the expectation
    windows = []
    frame = None
    goals = False
    with open(case + '.stim') as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['header']:
                number = header_frame(int(words[1], 16))
                if number is None:
                    continue
                frame = number
                if windows and windows[-1]['open']:
                    windows[-1]['last'] = frame
            elif words[:1] == ['stall_limit']:
                windows.append({'first': frame, 'last': frame, 'limit': int(words[1]), 'open': True})
            elif words[:1] == ['stall_end'] and windows:
                windows[-1]['open'] = False
            elif words[:1] == ['goals']:
                goals = True
    flushes = []
    with open(case + '.exp') as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['flush'] and len(words) == 7:
                flushes.append(int(words[5]))
    names = ['stall, frames %s to %s' % (window['first'], window['last']) for window in windows]
    names += ['flush of frame %d' % frame for frame in flushes]
    if not goals and any(window['limit'] != 0 for window in windows):
        raise LogError('%s: without goals only a window held to 0 can be read' % case)
    return names, len(windows), flushes, goals


def read_log(path, windows, flushes, goals):
    with open(path + '.status') as handle:
        status = handle.read().strip()
    if status != '0':
        raise LogError('%s: the simulator ended with status %s' % (path, status))
    stalls = []
    taken = []
    summary = None
    verdict = None
    phase = {}
    errors = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip('\n')
            where = '%s:%d' % (path, number)
            for pattern, key in ((CORE_LINE, 'core'), (TX_LINE, 'tx'), (HEADER_LINE, 'header')):
                match = pattern.match(line)
                if match:
                    phase[key] = float(match.group(1))
            if line.startswith('ERROR'):
                errors += 1
                stall = STALL_ERROR.match(line)
                if stall and not goals:
                    stalls.append(int(stall.group(1)))
                elif not FLUSH_ERROR.match(line):
                    raise LogError('%s: a failure other than a stall or a flush over its bound: %s' % (where, line))
            elif 'link stall cycles' in line and not SUMMARY.match(line):
                stall = STALL_GOAL.match(line)
                if not stall or not goals:
                    raise LogError('%s: cannot read %r' % (where, line))
                stalls.append(int(stall.group(1)))
            elif line.startswith('flush of frame') and ' took ' in line:
                flush = FLUSH.match(line)
                if not flush:
                    raise LogError('%s: cannot read %r' % (where, line))
                taken.append((int(flush.group(1)), int(flush.group(2))))
            elif SUMMARY.match(line):
                summary = [int(value) for value in SUMMARY.match(line).groups()]
            elif line in ('BENCH PASS', 'BENCH FAIL'):
                verdict = line
            elif 'beats sent' in line:
                raise LogError('%s: cannot read %r' % (where, line))

    # the run must have ended by the end of its stimulus, with every record checked
    if summary is None or verdict is None:
        raise LogError('%s: the run did not end' % path)
    if summary[1] != summary[2] or summary[3] != summary[4]:
        raise LogError('%s: the run ended with %d of %d flushes and %d of %d pieces checked' % (
            path, summary[1], summary[2], summary[3], summary[4]))
    if errors >= MAX_ERRORS:
        raise LogError('%s: the testbench stopped at its error limit' % path)

    # Without goals a window within its limit prints nothing, so the stall lines can be placed only when every
    # window printed one or none did.
    if not goals and 0 < len(stalls) < windows:
        raise LogError('%s: %d stall lines for %d windows cannot be placed' % (path, len(stalls), windows))
    if not goals and not stalls:
        stalls = [0] * windows
    if len(stalls) != windows:
        raise LogError('%s: %d stall windows read, %d in the case' % (path, len(stalls), windows))
    if sum(stalls) > summary[5]:
        raise LogError('%s: the windows hold %d stall cycles, the run %d' % (path, sum(stalls), summary[5]))
    if [frame for frame, _ in taken] != flushes:
        raise LogError('%s: bounded flushes of frames %r, the case has %r' % (
            path, [frame for frame, _ in taken], flushes))
    return stalls + [cycles for _, cycles in taken], phase


def summary(arguments):
    names, windows, flushes, goals = case_scenes(arguments.case)
    phases = []
    with open(arguments.phases) as handle:
        for line in handle:
            words = line.split()
            if len(words) not in (3, 5):
                raise LogError('%s: cannot read %r' % (arguments.phases, line.rstrip('\n')))
            phases.append((int(words[0]), float(words[1]), float(words[2]), [float(word) for word in words[3:]]))
    figures = {}
    delays = {}
    for index, core, tx, wanted in phases:
        path = os.path.join(arguments.folder, 'phase_%d.log' % index)
        values, printed = read_log(path, windows, flushes, goals)
        if abs(printed.get('core', -99.0) - core) > 0.0005 or abs(printed.get('tx', -99.0) - tx) > 0.0005:
            raise LogError('%s: the run did not take core start %.3f ns and tx shift %.3f ns' % (path, core, tx))
        if 'header' not in printed:
            raise LogError('%s: the time of the first frame header is missing' % path)
        delays[index] = offsets(core, tx, printed['header'], arguments.period)
        if wanted and any(abs(value - want) > 0.0015 for value, want in zip(delays[index], wanted)):
            raise LogError('%s: delays %.3f and %.3f ns after the first frame header, %.3f and %.3f ns given' % (
                path, delays[index][0], delays[index][1], wanted[0], wanted[1]))
        figures[index] = values
    case = os.path.basename(arguments.case)
    print('%s on %s: %d phases of seed %s and the testbench phase' % (case, arguments.release, len(phases) - 1,
                                                                        arguments.seed))
    for position, name in enumerate(names):
        values = {index: figures[index][position] for index in figures}
        largest = max(values, key=lambda index: (values[index], -index))
        _, core, tx, _ = phases[largest]
        unit = 'pix cycles' if name.startswith('stall') else 'core cycles'
        print('%s | %s | testbench %d | smallest %d | largest %d %s at phase %d (core start %.3f ns, tx shift '
              '%+.3f ns; after the first frame header core_clk %.3f ns, tx_clk %.3f ns), %d of %d phases' % (
                  case, name, values[0], min(values.values()), values[largest], unit, largest, core, tx,
                  delays[largest][0], delays[largest][1], list(values.values()).count(values[largest]), len(values)))
        if arguments.values:
            print('%s | %s | by phase %s' % (case, name, ' '.join(str(values[index]) for index in sorted(values))))
    if arguments.values:
        for index in sorted(delays):
            print('%s | phase %d | after the first frame header core_clk %.3f ns, tx_clk %.3f ns' % (
                case, index, delays[index][0], delays[index][1]))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('draw')
    command.add_argument('--seed', type=int, required=True)
    command.add_argument('--count', type=int, required=True)
    command.add_argument('--period', type=float, required=True)
    command.add_argument('--tx-range', type=float, default=TX_SHIFT_NS)
    command = commands.add_parser('given')
    command.add_argument('--offsets', required=True)
    command.add_argument('--header-log', required=True)
    command.add_argument('--period', type=float, required=True)
    command = commands.add_parser('testbench')
    command.add_argument('--input', required=True)
    command.add_argument('--output', required=True)
    command = commands.add_parser('summary')
    command.add_argument('--case', required=True)
    command.add_argument('--phases', required=True)
    command.add_argument('--folder', required=True)
    command.add_argument('--release', required=True)
    command.add_argument('--seed', required=True)
    command.add_argument('--period', type=float, required=True)
    command.add_argument('--values', action='store_true')
    arguments = parser.parse_args()
    try:
        {'draw': draw, 'given': given, 'testbench': testbench, 'summary': summary}[arguments.command](arguments)
    except LogError as error:
        sys.exit('clock phases: FAIL %s' % error)


if __name__ == '__main__':
    main()
