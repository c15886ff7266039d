import argparse
import os
import random
import sys

# PIPELINE TIMING
# Times count cycles from cycle 0 of the frame in which an update enters row 1.
# A pass issues in the cycle in which its operands sit in the input register
# of its unit.
PASS_LATENCY = 22          # issue to output register
BOUNDARY_FEEDBACK = 23     # pass 2 issues this long after pass 1 of the same row
READ_LEAD = 6              # R store read (address at the macro) before pass B
DIRECTIONS_DONE = 19       # directions are stored at the end of this cycle of a boundary pass
RII_READ_LEAD = 5          # R_ii sampled for the forgetting multiply before pass 2
ROWS = 8
CELLS = 36
Z_COLUMN = 9

# BALANCE
# Columns are numbered 1 to 8 and the z column is 9.
OWNERS = {
    3: [[9, 5], [8, 6], [7, 4, 3, 2]],
    2: [[9, 7, 4, 2], [8, 6, 5, 3]],
}
FRAME = {3: 40, 2: 56}
C_GAP = {3: 3, 2: 1}       # pass C issues this long after pass B

# Pass B takes the output of pass A B_DELAY cycles after it appears. With
# U = 56 no set of passes tiles the frame when pass B follows at once.
B_DELAY = {3: 0, 2: 3}


def cell_list():
    result = []
    for row in range(1, ROWS + 1):
        for column in range(row + 1, ROWS + 2):
            result.append((row, column))
    return result


CELL_LIST = cell_list()
CELL_INDEX = {cell: s for s, cell in enumerate(CELL_LIST)}


def cell_name(cell):
    row, column = cell
    return '(%d,%s)' % (row, 'z' if column == Z_COLUMN else column)


def snapshot_word(s):
    return 36 + s if s < 28 else 100 + s - 28


def live_word(chain, s):
    return 64 * chain + s


class Timing:
    def __init__(self, n_rot):
        self.n_rot = n_rot
        self.frame = FRAME[n_rot]
        self.c_gap = C_GAP[n_rot]
        self.feedback = PASS_LATENCY + 1 + B_DELAY[n_rot]
        self.owners = OWNERS[n_rot]
        self.unit_of = {}
        for unit, columns in enumerate(self.owners):
            for column in columns:
                self.unit_of[column] = unit

    def pass_b(self, a):
        return a + self.feedback

    def pass_c(self, a):
        return a + self.feedback + self.c_gap

    def read(self, a):
        return a + self.feedback - READ_LEAD

    def result(self, a):
        # pass C output register, pass B output is c_gap cycles older
        return self.pass_c(a) + PASS_LATENCY

    def write(self, a):
        # one register stage between the unit outputs and the macro
        return self.result(a) + 1

    def pass_2(self, t1):
        return t1 + BOUNDARY_FEEDBACK


class Schedule:
    def __init__(self, n_rot, pass_1, pass_a):
        self.timing = Timing(n_rot)
        self.n_rot = n_rot
        self.frame = self.timing.frame
        self.pass_1 = dict(pass_1)      # row -> issue time of boundary pass 1
        self.pass_a = dict(pass_a)      # cell -> issue time of pass A

    def copy(self):
        return Schedule(self.n_rot, self.pass_1, self.pass_a)

    def last_time(self):
        return max(self.timing.write(a) for a in self.pass_a.values())


# SEARCH
# A unit takes passes A, B and C of a cell in slots a, a + feedback and
# a + feedback + C_GAP of the frame, so the residues of its passes A form a
# template that this pattern tiles without overlap. The search takes one
# template per unit, with no residue shared between units because there is
# one R store read per cycle, and places the rows one after another as early
# as their data allows.

def templates(frame, feedback, c_gap, count):
    pattern = [0, feedback, feedback + c_gap]
    forbidden = {(p - q) % frame for p in pattern for q in pattern}
    full = (1 << frame) - 1
    blocks = []
    for a in range(frame):
        mask = 0
        for offset in forbidden:
            mask |= 1 << ((a + offset) % frame)
        blocks.append(mask)
    found = []

    def extend(start, chosen, blocked):
        if len(chosen) == count:
            found.append(tuple(chosen))
            return
        open_slots = bin(full & ~blocked >> start << start).count('1')
        if len(chosen) + open_slots < count:
            return
        for a in range(start, frame):
            if not blocked >> a & 1:
                chosen.append(a)
                extend(a + 1, chosen, blocked | blocks[a])
                chosen.pop()

    extend(1, [0], blocks[0])
    shifted = set()
    for base in found:
        for shift in range(frame):
            shifted.add(tuple(sorted((a + shift) % frame for a in base)))
    return sorted(shifted)


def solve(n_rot, budget=20000):
    timing = Timing(n_rot)
    sizes = {sum(1 for cell in CELL_LIST if timing.unit_of[cell[1]] == unit) for unit in range(n_rot)}
    if len(sizes) != 1:
        raise RuntimeError('units must own equal numbers of cells')
    choices = templates(timing.frame, timing.feedback, timing.c_gap, sizes.pop())

    def combinations(unit, used):
        if unit == n_rot:
            yield []
            return
        for template in choices:
            if unit == 0 and template[0] != 0:
                continue
            if used & set(template):
                continue
            for rest in combinations(unit + 1, used | set(template)):
                yield [template] + rest

    # snapshot reads wait for the idle read slots, so spread them evenly
    ranked = sorted(combinations(0, set()), key=lambda combination: idle_gap(timing.frame, combination))
    for combination in ranked:
        found = place_rows(timing, [set(template) for template in combination], budget)
        if found:
            return Schedule(n_rot, found[0], found[1])
    raise RuntimeError('no schedule for N_ROT = %d' % n_rot)


def idle_gap(frame, combination):
    used = set()
    for template in combination:
        used |= set(template)
    idle = sorted(set(range(frame)) - used)
    if not idle:
        return frame
    return max((idle[(k + 1) % len(idle)] - idle[k]) % frame or frame for k in range(len(idle)))


def consumer_window(timing, producer):
    """Issue times at which a pass may take the row data that a cell writes:
    from the cycle after the write until the next update overwrites it."""
    visible = timing.result(producer) + 1
    return visible + 1, visible + timing.frame


def pass_a_window(timing, t1):
    # directions d1 and d2 of the row are held for one frame each
    t2 = timing.pass_2(t1)
    low = max(t1, t2 - timing.feedback) + DIRECTIONS_DONE + 2
    high = min(t1 + DIRECTIONS_DONE + 1 + timing.frame,
               t2 + DIRECTIONS_DONE + 1 + timing.frame - timing.feedback - timing.c_gap)
    return low, high


def place_rows(timing, free, budget):
    frame = timing.frame
    pass_1 = {}
    pass_a = {}
    boundary_busy = set()
    nodes = [0]

    def row_cells(row):
        group = [(row, column) for column in range(row + 1, ROWS + 2)]
        group.sort(key=lambda cell: cell[1] != row + 1)
        return group

    def place_row(row):
        if row > ROWS:
            return True
        if row == 1:
            # the update register holds row 1 data from cycle 1 to cycle U
            low, high = 2, frame + 1
        else:
            low, high = consumer_window(timing, pass_a[(row - 1, row)])
        for t1 in range(low, high + 1):
            slots = {t1 % frame, timing.pass_2(t1) % frame}
            if len(slots) < 2 or slots & boundary_busy:
                continue
            boundary_busy.update(slots)
            pass_1[row] = t1
            if place_cells(row, row_cells(row), 0):
                return True
            boundary_busy.difference_update(slots)
            del pass_1[row]
        return False

    def place_cells(row, group, index):
        nodes[0] += 1
        if nodes[0] > budget:
            return False
        if index == len(group):
            return place_row(row + 1)
        cell = group[index]
        unit = timing.unit_of[cell[1]]
        low, high = pass_a_window(timing, pass_1[row])
        if row == 1:
            high = min(high, frame + 1)
        else:
            window = consumer_window(timing, pass_a[(row - 1, cell[1])])
            low = max(low, window[0])
            high = min(high, window[1])
        for a in range(low, high + 1):
            if a % frame not in free[unit]:
                continue
            free[unit].discard(a % frame)
            pass_a[cell] = a
            if place_cells(row, group, index + 1):
                return True
            free[unit].add(a % frame)
            del pass_a[cell]
        return False

    if place_row(1):
        return dict(pass_1), dict(pass_a)
    return None


# EVENTS
# (time, kind, detail) for one update. The proof and the tables use the same list.

def events(schedule):
    timing = schedule.timing
    result = []
    for row, t1 in schedule.pass_1.items():
        t2 = timing.pass_2(t1)
        source = ('input', 0) if row == 1 else ('xbuf', CELL_INDEX[(row - 1, row)])
        result.append((t1, 'bnd_issue', ('p1', row)))
        result.append((t1 - 1, 'read_x', (source, row, 'pass 1')))
        result.append((t2, 'bnd_issue', ('p2', row)))
        result.append((t2 - RII_READ_LEAD, 'read_rii', row))
        result.append((t2 + PASS_LATENCY, 'write_rii', row))
        result.append((t1 + DIRECTIONS_DONE, 'write_dir', ('d1', row)))
        result.append((t2 + DIRECTIONS_DONE, 'write_dir', ('d2', row)))
    for cell, a in schedule.pass_a.items():
        row, column = cell
        unit = timing.unit_of[column]
        s = CELL_INDEX[cell]
        source = ('input', column - 1) if row == 1 else ('xbuf', CELL_INDEX[(row - 1, column)])
        b = timing.pass_b(a)
        c = timing.pass_c(a)
        result.append((a, 'unit_issue', (unit, 'A', s)))
        result.append((a - 1, 'read_x', (source, row, 'pass A of %s' % cell_name(cell))))
        result.append((a - 1, 'read_dir', ('d1', row)))
        result.append((b, 'unit_issue', (unit, 'B', s)))
        result.append((b - 1, 'read_dir', ('d2', row)))
        result.append((c, 'unit_issue', (unit, 'C', s)))
        result.append((c - 1, 'read_dir', ('d2', row)))
        result.append((timing.read(a), 'read_r', s))
        result.append((timing.write(a), 'write_r', s))
        if cell != (ROWS, Z_COLUMN):
            result.append((timing.result(a), 'write_x', (unit, s)))
    return result


# PROOF

PORT_NAMES = {
    'bnd_issue': lambda detail: 'boundary unit',
    'unit_issue': lambda detail: 'rotation unit %d' % detail[0],
    'read_r': lambda detail: 'R store read port',
    'write_r': lambda detail: 'R store write port',
    'read_rii': lambda detail: 'R_ii forgetting multiplier',
    'write_rii': lambda detail: 'R_ii write',
    'write_dir': lambda detail: 'direction store write',
    'write_x': lambda detail: 'row data write of unit %d' % detail[0],
}


class Proof:
    """Runs a stream of updates through the schedule cycle by cycle. Every
    port may be used once per cycle, and every read must find the value of
    the update that it expects: the previous valid update of the same chain
    for R store words and R_ii, its own update for row data and directions."""

    def __init__(self, schedule, updates=48, seed=1):
        self.schedule = schedule
        self.timing = schedule.timing
        self.frame = schedule.frame
        self.updates = updates
        self.seed = seed
        self.errors = []
        self.fifo_depth = 0
        self.snapshot_done = None
        self.read_latency = 0
        self.idle_reads = []
        self.idle_writes = []

    def fail(self, text):
        if len(self.errors) < 50:
            self.errors.append(text)

    def run(self):
        self.check_tags()
        self.check_resources()
        for pattern in ('every frame', 'random'):
            self.check_hazards(pattern)
        if not self.errors:
            self.check_snapshot()
            self.check_snapshot_reads()
        return not self.errors

    def check_tags(self):
        # the tag register shifts at the end of cycle 0, so the update that
        # enters in this frame is known from cycle 1 on
        for time, kind, detail in events(self.schedule):
            if time < 1:
                self.fail('%s %s at time %d comes before the update is sampled' % (kind, detail, time))
            if kind in ('read_r', 'read_rii', 'write_rii') and time < 2:
                self.fail('%s %s at time %d has no tag yet' % (kind, detail, time))
            if kind == 'write_r' and time < 3:
                self.fail('%s %s at time %d has no tag yet' % (kind, detail, time))

    def check_resources(self):
        frame = self.frame
        usage = {}
        for time, kind, detail in events(self.schedule):
            if kind not in PORT_NAMES:
                continue
            port = PORT_NAMES[kind](detail)
            slot = time % frame
            table = usage.setdefault(port, {})
            if slot in table:
                self.fail('%s is used twice in frame cycle %d: %s and %s' % (port, slot, table[slot], (kind, detail)))
            table[slot] = (kind, detail)
        for unit in range(self.schedule.n_rot):
            port = 'rotation unit %d' % unit
            owned = sum(1 for cell in CELL_LIST if self.timing.unit_of[cell[1]] == unit)
            if len(usage.get(port, {})) != 3 * owned:
                self.fail('%s issues %d passes a frame instead of %d' % (port, len(usage.get(port, {})), 3 * owned))
        self.idle_reads = sorted(set(range(frame)) - set(usage.get('R store read port', {})))
        self.idle_writes = sorted(set(range(frame)) - set(usage.get('R store write port', {})))

    def check_hazards(self, pattern):
        frame = self.frame
        generator = random.Random(self.seed)
        stream = []
        for k in range(self.updates):
            if pattern == 'every frame':
                stream.append((True, 0))
            else:
                stream.append((generator.random() < 0.7, generator.randrange(2)))

        timeline = {}
        for k in range(self.updates):
            for time, kind, detail in events(self.schedule):
                timeline.setdefault(k * frame + time, []).append((k, kind, detail))

        # per port and cycle: one user
        last_write = {}
        previous = {}
        for k, (valid, chain) in enumerate(stream):
            earlier = [j for j in range(k) if stream[j][0] and stream[j][1] == chain]
            previous[k] = earlier[-1] if earlier else None

        for cycle in sorted(timeline):
            items = timeline[cycle]
            seen = {}
            for k, kind, detail in items:
                if kind in PORT_NAMES:
                    port = PORT_NAMES[kind](detail)
                    if port in seen:
                        self.fail('cycle %d: %s taken by updates %d and %d' % (cycle, port, seen[port], k))
                    seen[port] = k

            # reads sample during their cycle, writes land at its end
            for k, kind, detail in items:
                valid, chain = stream[k]
                if kind == 'read_r':
                    self.expect(last_write, ('r', chain, detail), previous[k], k, cycle,
                                'R store word of cell %s, chain %d' % (cell_name(CELL_LIST[detail]), chain))
                elif kind == 'read_rii':
                    self.expect(last_write, ('rii', chain, detail), previous[k], k, cycle,
                                'R_ii of row %d, chain %d' % (detail, chain))
                elif kind == 'read_dir':
                    self.expect(last_write, ('dir',) + detail, k, k, cycle, 'directions %s of row %d' % detail)
                elif kind == 'read_x':
                    source, row, what = detail
                    if source[0] == 'input':
                        relative = cycle - k * frame
                        if not 1 <= relative <= frame:
                            self.fail('cycle %d: update %d takes its row 1 input for %s outside cycles 1 to %d'
                                      % (cycle, k, what, frame))
                    else:
                        self.expect(last_write, ('x', source[1]), k, k, cycle,
                                    'row data of cell %s for %s' % (cell_name(CELL_LIST[source[1]]), what))
            for k, kind, detail in items:
                valid, chain = stream[k]
                if kind == 'write_r' and valid:
                    last_write[('r', chain, detail)] = (k, cycle)
                elif kind == 'write_rii' and valid:
                    last_write[('rii', chain, detail)] = (k, cycle)
                elif kind == 'write_dir':
                    last_write[('dir',) + detail] = (k, cycle)
                elif kind == 'write_x':
                    last_write[('x', detail[1])] = (k, cycle)

    def expect(self, last_write, key, producer, consumer, cycle, what):
        if producer is None:
            if key in last_write:
                self.fail('cycle %d: update %d reads %s, expected the initial value, found update %d'
                          % (cycle, consumer, what, last_write[key][0]))
            return
        if key not in last_write:
            self.fail('cycle %d: update %d reads %s before update %d wrote it' % (cycle, consumer, what, producer))
            return
        writer, when = last_write[key]
        if writer != producer or when >= cycle:
            self.fail('cycle %d: update %d reads %s, expected from update %d, found update %d written in cycle %d'
                      % (cycle, consumer, what, producer, writer, when))

    def check_snapshot(self):
        """Results of the captured update go into a FIFO when the write
        register takes them and leave it in idle write slots."""
        frame = self.frame
        idle = set(self.idle_writes)
        pushes = sorted((time - 1, detail) for time, kind, detail in events(self.schedule) if kind == 'write_r')
        queue = []
        copied = {}
        depth = 0
        cycle = pushes[0][0]
        while pushes or queue:
            # the register loaded at the end of this cycle writes the macro in the next
            if queue and (cycle + 1) % frame in idle:
                copied[queue.pop(0)] = cycle + 1
            while pushes and pushes[0][0] == cycle:
                queue.append(pushes.pop(0)[1])
            depth = max(depth, len(queue))
            cycle += 1
        self.fifo_depth = depth
        self.snapshot_done = max(copied.values())
        if sorted(copied) != list(range(CELLS)):
            self.fail('the snapshot copy misses cells')
        words = [snapshot_word(s) for s in range(CELLS)]
        live = {live_word(chain, s) for chain in (0, 1) for s in range(CELLS)}
        if len(set(words)) != CELLS or set(words) & live:
            self.fail('snapshot words overlap each other or live words')

    def check_snapshot_reads(self):
        # request seen at the end of cycle q, address at the macro from
        # cycle q + 2, data register loaded two cycles after the address
        frame = self.frame
        worst = 0
        idle = set(self.idle_reads)
        for q in range(frame):
            n = q + 2
            while n % frame not in idle:
                n += 1
            worst = max(worst, n + 3 - q)
        self.read_latency = worst
        if worst > frame:
            self.fail('a snapshot read can take %d cycles, more than U = %d' % (worst, frame))


def prove(schedule):
    proof = Proof(schedule)
    proof.run()
    return proof


def perturb(schedule, cell, shift=1):
    bad = schedule.copy()
    bad.pass_a[cell] += shift
    return bad


# TABLES

def local_entries(schedule):
    """Row data registers of each unit, one per owned cell whose x goes on to
    another row, in cell order."""
    result = []
    for unit in range(schedule.n_rot):
        entries = [s for s, (row, column) in enumerate(CELL_LIST)
                   if schedule.timing.unit_of[column] == unit and (row, column) != (ROWS, Z_COLUMN)]
        result.append(entries)
    return result


def tag_index(time, frame):
    """Index into the update tag register for a control registered during
    cycle time - 1. The register shifts at the end of cycle 0, so lookups in
    cycles 0 and U - 1 see it one frame behind."""
    use = time % frame
    back = time // frame
    return back - 1 if use in (0, 1) else back


def tag_depth(schedule):
    return max(tag_index(time, schedule.frame) for time, kind, detail in events(schedule)) + 1


def frame_tables(schedule):
    """Controls by frame cycle n, each valid during cycle n."""
    frame = schedule.frame
    timing = schedule.timing
    n_rot = schedule.n_rot
    local = local_entries(schedule)
    names = ['bnd_kind', 'bnd_row', 'bnd_source',
             'rii_read_row', 'rii_read_tag',
             'rii_write', 'rii_write_row', 'rii_write_tag',
             'dir_write', 'dir_write_sel',
             'read_valid', 'read_cell', 'read_tag',
             'write_valid', 'write_cell', 'write_tag', 'write_unit']
    for unit in range(n_rot):
        names += ['unit%d_%s' % (unit, name) for name in ('kind', 'dir_sel', 'source', 'xbuf_write', 'xbuf_entry', 'feed')]
    tables = {name: [0] * frame for name in names}

    for time, kind, detail in events(schedule):
        if kind == 'bnd_issue':
            n = (time - 1) % frame
            which, row = detail
            tables['bnd_kind'][n] = 1 if which == 'p1' else 2
            tables['bnd_row'][n] = row - 1
            if which == 'p1':
                tables['bnd_source'][n] = n_rot if row == 1 else timing.unit_of[row]
        elif kind == 'read_rii':
            n = time % frame
            tables['rii_read_row'][n] = detail - 1
            tables['rii_read_tag'][n] = tag_index(time, frame)
        elif kind == 'write_rii':
            n = time % frame
            tables['rii_write'][n] = 1
            tables['rii_write_row'][n] = detail - 1
            tables['rii_write_tag'][n] = tag_index(time, frame)
        elif kind == 'write_dir':
            n = time % frame
            which, row = detail
            tables['dir_write'][n] = 1
            tables['dir_write_sel'][n] = (row - 1) + (8 if which == 'd2' else 0)
        elif kind == 'unit_issue':
            unit, which, s = detail
            n = (time - 1) % frame
            row, column = CELL_LIST[s]
            tables['unit%d_kind' % unit][n] = {'A': 1, 'B': 2, 'C': 3}[which]
            tables['unit%d_dir_sel' % unit][n] = (row - 1) + (0 if which == 'A' else 8)
            if which == 'A':
                if row == 1:
                    position = timing.owners[unit].index(column)
                    tables['unit%d_source' % unit][n] = len(local[unit]) + position
                else:
                    tables['unit%d_source' % unit][n] = local[unit].index(CELL_INDEX[(row - 1, column)])
        elif kind == 'read_r':
            n = time % frame
            tables['read_valid'][n] = 1
            tables['read_cell'][n] = detail
            tables['read_tag'][n] = tag_index(time, frame)
        elif kind == 'write_r':
            n = (time - 1) % frame
            tables['write_valid'][n] = 1
            tables['write_cell'][n] = detail
            tables['write_tag'][n] = tag_index(time - 1, frame)
            tables['write_unit'][n] = timing.unit_of[CELL_LIST[detail][1]]
        elif kind == 'write_x':
            unit, s = detail
            n = time % frame
            tables['unit%d_xbuf_write' % unit][n] = 1
            tables['unit%d_xbuf_entry' % unit][n] = local[unit].index(s)
        elif kind == 'read_x':
            source, row, what = detail
            if what == 'pass 1' and source[0] == 'xbuf':
                n = time % frame
                unit = timing.unit_of[row]
                tables['unit%d_feed' % unit][n] = local[unit].index(source[1])
    return tables


SLOT_FIELDS = [
    ('bnd_kind', 2, False), ('bnd_row', 3, False), ('bnd_source', 2, False),
    ('rii_read_row', 3, False), ('rii_read_tag', 4, False),
    ('rii_write', 1, False), ('rii_write_row', 3, False), ('rii_write_tag', 4, False),
    ('dir_write', 1, False), ('dir_write_sel', 4, False),
    ('read_valid', 1, False), ('read_cell', 6, False), ('read_tag', 4, False),
    ('write_valid', 1, False), ('write_cell', 6, False), ('write_tag', 4, False), ('write_unit', 2, False),
    ('kind', 2, True), ('dir_sel', 4, True), ('source', 5, True),
    ('xbuf_write', 1, True), ('xbuf_entry', 5, True), ('feed', 5, True),
]
MAX_UNITS = 3


def slot_literal(tables, n, n_rot):
    parts = []
    for name, width, per_unit in SLOT_FIELDS:
        if per_unit:
            values = []
            for unit in reversed(range(MAX_UNITS)):
                value = tables['unit%d_%s' % (unit, name)][n] if unit < n_rot else 0
                values.append("%d'd%d" % (width, value))
            parts.append('unit_%s: {%s}' % (name, ', '.join(values)))
        else:
            parts.append("%s: %d'd%d" % (name, width, tables[name][n]))
    return "'{" + ', '.join(parts) + '}'


def write_package(path, schedules, proofs):
    lines = ['// Generated by model/schedule.py from the frame schedules that it proves.',
             'package qr_sched_pkg;', '']
    lines.append('  localparam int MAX_UNITS = %d;' % MAX_UNITS)
    lines.append('')
    lines.append('  typedef struct packed {')
    for name, width, per_unit in SLOT_FIELDS:
        if per_unit:
            lines.append('    logic [MAX_UNITS-1:0][%d:0] unit_%s;' % (width - 1, name))
        else:
            lines.append('    logic [%d:0] %s;' % (width - 1, name))
    lines.append('  } slot_t;')
    lines.append('')

    def function(name, body):
        lines.append('  function automatic int %s;' % name)
        lines.extend('    ' + line for line in body)
        lines.append('  endfunction')
        lines.append('')

    function('frame_cycles(input int n_rot)',
             ['return n_rot == 3 ? %d : %d;' % (schedules[3].frame, schedules[2].frame)])
    function('b_delay(input int n_rot)',
             ['return n_rot == 3 ? %d : %d;' % (B_DELAY[3], B_DELAY[2])])
    function('c_gap(input int n_rot)',
             ['return n_rot == 3 ? %d : %d;' % (schedules[3].timing.c_gap, schedules[2].timing.c_gap)])
    function('tag_depth(input int n_rot)',
             ['return n_rot == 3 ? %d : %d;' % (tag_depth(schedules[3]), tag_depth(schedules[2]))])
    function('fifo_depth(input int n_rot)',
             ['return n_rot == 3 ? %d : %d;' % (proofs[3].fifo_depth, proofs[2].fifo_depth)])
    body = []
    for n_rot in (3, 2):
        local = local_entries(schedules[n_rot])
        for unit in range(n_rot):
            body.append('if (n_rot == %d && unit == %d) return %d;' % (n_rot, unit, len(local[unit])))
    body.append('return 1;')
    function('entries(input int n_rot, input int unit)', body)
    body = []
    for n_rot in (3, 2):
        for unit in range(n_rot):
            body.append('if (n_rot == %d && unit == %d) return %d;' % (n_rot, unit, len(schedules[n_rot].timing.owners[unit])))
    body.append('return 1;')
    function('columns(input int n_rot, input int unit)', body)
    body = []
    for n_rot in (3, 2):
        for unit in range(n_rot):
            for position, column in enumerate(schedules[n_rot].timing.owners[unit]):
                body.append('if (n_rot == %d && unit == %d && position == %d) return %d;'
                            % (n_rot, unit, position, column - 1))
    body.append('return 0;')
    function('input_element(input int n_rot, input int unit, input int position)', body)

    for n_rot in (3, 2):
        schedule = schedules[n_rot]
        tables = frame_tables(schedule)
        lines.append('  localparam slot_t SLOTS_%d [%d] = \'{' % (n_rot, schedule.frame))
        for n in range(schedule.frame):
            tail = ',' if n < schedule.frame - 1 else ''
            lines.append('    %s%s' % (slot_literal(tables, n, n_rot), tail))
        lines.append('  };')
        lines.append('')
    lines.append('endpackage')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# REPORT

def table_text(schedule, proof):
    timing = schedule.timing
    frame = schedule.frame
    lines = ['N_ROT = %d, U = %d' % (schedule.n_rot, frame),
             'row  pass 1  pass 2  (time, frame cycle)']
    for row in range(1, ROWS + 1):
        t1 = schedule.pass_1[row]
        t2 = timing.pass_2(t1)
        lines.append('%3d  %4d %2d  %4d %2d' % (row, t1, t1 % frame, t2, t2 % frame))
    lines.append('cell     unit    A    B    C  read write  (times)')
    for cell in CELL_LIST:
        a = schedule.pass_a[cell]
        lines.append('%-8s %4d %4d %4d %4d %5d %5d' % (
            cell_name(cell), timing.unit_of[cell[1]], a, timing.pass_b(a), timing.pass_c(a),
            timing.read(a), timing.write(a)))
    lines.append('idle read slots %s, idle write slots %s' % (proof.idle_reads, proof.idle_writes))
    lines.append('snapshot FIFO depth %d, copy done at time %d, snapshot read at most %d cycles'
                 % (proof.fifo_depth, proof.snapshot_done, proof.read_latency))
    lines.append('last write at time %d (frame %d after entry)' % (schedule.last_time(), schedule.last_time() // frame))
    return '\n'.join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument('--n-rot', type=int, choices=(2, 3), action='append')
    parser.add_argument('--perturb', metavar='ROW,COLUMN',
                        help='move pass A of one cell (column 9 is z) later; the proof must reject it')
    parser.add_argument('--shift', type=int, default=1, help='cycles to move the perturbed pass A')
    parser.add_argument('--write', action='store_true', help='write rtl/qr_sched_pkg.sv')
    parser.add_argument('--print', action='store_true', help='print the schedule')
    args = parser.parse_args(argv)
    n_rots = args.n_rot or [3, 2]
    schedules = {}
    proofs = {}
    failed = False
    for n_rot in n_rots:
        schedule = solve(n_rot)
        if args.perturb:
            row, column = (int(text) for text in args.perturb.split(','))
            schedule = perturb(schedule, (row, column), args.shift)
        proof = prove(schedule)
        schedules[n_rot] = schedule
        proofs[n_rot] = proof
        if args.print and not proof.errors:
            print(table_text(schedule, proof))
        if proof.errors:
            failed = True
            print('N_ROT = %d: schedule rejected' % n_rot)
            for error in proof.errors[:8]:
                print('  ' + error)
        else:
            print('N_ROT = %d: schedule holds' % n_rot)
    if args.perturb:
        return 0 if failed else 1
    if args.write:
        if failed or sorted(schedules) != [2, 3]:
            print('the package needs both schedules proven')
            return 1
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        write_package(os.path.join(root, 'rtl', 'qr_sched_pkg.sv'), schedules, proofs)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
