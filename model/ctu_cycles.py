#!/usr/bin/env python3
"""Cycle model of one CTU through the candidate port, dispatch, slots, store and walk."""

import argparse
import heapq
import random
import sys
from collections import deque

import ctx_model as cm

BLOCKS = 16
FULL = frozenset(range(BLOCKS))
SLOTS = 4
LANES = 4

# latencies in cycles, from the first-pass RTL
RESULT_TO_TOP = 3
J_STAGES = 7
FOLD_STEP = 1
ENTRY_NOTIFY = 2
RECORD_OUT = 3
PIPE_DRAIN = 5
LINK_LATENCY = 3
LINK_ROOM = 8
SAVE_GRANT = 4
RESTORE_FIRST = 5
RESTORED_TO_TOP = 3
WAITING = 1 << 40


class Design:
    """The structure being modelled: first pass, or a step of the revision."""

    def __init__(self, **changes):
        self.packed = False
        self.bus = False
        self.pool = 0
        self.slot_buffers = 2
        self.masks = False
        self.numbering = 'first'
        self.markers_per_beat = 1
        self.max_open = 16
        self.early_best = False
        self.merge_restores = False
        self.tag_wait = False
        self.eval_cycles = 0
        self.bus_latency = 2
        self.credit_latency = 2
        for key, value in changes.items():
            if not hasattr(self, key):
                raise KeyError(key)
            setattr(self, key, value)


# entry numbering: context number to table entry

def first_numbering():
    """Residual at 128 to 253, in the order that random tables are still drawn in."""
    return {entry: first for first, entry in enumerate(cm.DRAW_ENTRIES)}


def grouped_numbering():
    """CU syntax keeps entries 0 to 32, luma residual follows it, and chroma residual starts a block of its own."""
    return {entry: entry for entry in range(512)}


NUMBERINGS = {'first': first_numbering, 'grouped': grouped_numbering}


# workload preparation

class Beat:
    def __init__(self, cycles):
        self.cycles = cycles


def candidate_beats(candidate, numbering):
    coder = cm.Coder([0] * 512, False)
    coder.trace = []
    beats = []
    for payload in candidate.payload:
        before = len(coder.trace)
        cm.code_beat(coder, payload)
        beats.append(Beat(max(len(coder.trace) - before, 1)))
    mask = frozenset(numbering[context] >> 5 for context, _, _ in coder.trace)
    return beats, mask


class Table:
    def __init__(self, base, mask, name):
        self.base = base
        self.mask = frozenset(mask)
        self.name = name
        self.known = None
        self.waiters = []


def node_best(node):
    """Best J of a node and the item that wins, as the reference model decides."""
    best, winner = cm.J_MAX, None
    for item in node.items:
        if isinstance(item, cm.Candidate):
            if item.cost < best:
                best, winner = item.cost, item
            continue
        total = 0
        for child in item.children:
            total = cm.add_saturated(total, node_best(child)[0])
        if total < best:
            best, winner = total, item
    return best, winner


def assign_tables(node, entry, tables):
    """Entry and best tables along the chain, with each derived table's base and mask."""
    node.entry = entry
    best_leaf = None
    leaf_cost = cm.J_MAX
    for item in node.items:
        if isinstance(item, cm.Candidate):
            item.entry = entry
            if node.depth <= cm.CHAIN_DEPTH:
                item.final = Table(entry, item.mask, 'F%d' % len(tables))
                tables.append(item.final)
                if item.cost < leaf_cost:
                    leaf_cost, best_leaf = item.cost, item
    previous = None
    for item in node.items:
        if isinstance(item, cm.Candidate):
            continue
        for i, child in enumerate(item.children):
            if child.depth <= cm.CHAIN_DEPTH and i > 0:
                child_entry = previous
            else:
                child_entry = entry
            previous = assign_tables(child, child_entry, tables)
        item.last_best = previous
    if node.depth > cm.CHAIN_DEPTH:
        node.best = None
        return None
    _, winner = node_best(node)
    if winner is None:
        node.best = entry
    elif isinstance(winner, cm.Candidate):
        node.best = winner.final
    elif node.depth < cm.CHAIN_DEPTH:
        node.best = winner.last_best
    else:
        node.best = best_leaf.final if best_leaf is not None else entry
    return node.best


def prepare(seed, design):
    rng = random.Random(seed)
    table = cm.random_table(rng, False)
    ctu = cm.make_ctu(rng, cm.reference_preset, 7680, packed=design.packed)
    cm.serialize([ctu])
    cm.evaluate_ctus([ctu], table, False)
    numbering = NUMBERINGS[design.numbering]()
    items = []
    cm.walk_items(ctu.root, [], items, [])
    candidates = [item[1] for item in items if item[0] == 'cand']
    for candidate in candidates:
        candidate.beats, candidate.mask = candidate_beats(candidate, numbering)
    root_table = Table(None, FULL, 'T0')
    tables = [root_table]
    assign_tables(ctu.root, root_table, tables)

    # the neighbour's order, with each payload beat standing for one beat of the design
    saved = {}
    for candidate in candidates:
        saved[id(candidate)] = candidate.payload
        candidate.payload = list(range(len(candidate.beats)))
    words = cm.serialize([ctu], max_open=design.max_open)
    for candidate in candidates:
        candidate.payload = saved[id(candidate)]
    stream = []
    position = 0
    by_tag = {}
    for word in words:
        kind = cm.field(word, 251, 250)
        if kind == 1:
            candidate = by_tag[cm.field(word, 255, 252)]
            stream.append(('beat', candidate, cm.field(word, 15, 0)))
            continue
        item = items[position]
        position += 1
        if kind == 0:
            by_tag[cm.field(word, 255, 252)] = item[1]
            stream.append(('header', item[1]))
        elif item[0] == 'node':
            stream.append(('close' if item[2] else 'open', item[1]))
        else:
            stream.append(('split_close' if item[3] else 'split_open', item[1], item[2]))
    if design.markers_per_beat > 1:
        packed = []
        run = 0
        for item in stream:
            marker = item[0] not in ('header', 'beat')
            if marker and run and run < design.markers_per_beat:
                packed[-1] = packed[-1] + (item,)
                run += 1
                continue
            if marker:
                packed.append(('markers', item))
                run = 1
            else:
                packed.append(item)
                run = 0
        stream = packed
    return ctu, candidates, stream, tables


# the machine

class Slot:
    def __init__(self, lane, index):
        self.lane = lane
        self.index = index
        self.busy = False
        self.need_save = False
        self.restore_pending = False
        self.holds = None
        self.own = FULL
        self.candidate = None
        self.buffer = deque()
        self.left = 0
        self.coded = 0
        self.started = False
        self.ready_at = 0
        self.save_start = None
        self.save_reads_until = -1
        self.credits = 0


class Lane:
    def __init__(self, index):
        self.index = index
        self.commands = deque()
        self.data_busy = False
        self.data_left = 0
        self.data_slot = None
        self.data_beat = None
        self.pipe = deque()
        self.queue = deque()
        self.assembled = None
        self.assembly = 0
        self.restores = deque()
        self.restore_until = -1
        self.restore_job = None
        self.saves = deque()
        self.save_until = -1
        self.save_job = None
        self.results = deque()
        self.arrivals = deque()


class Machine:
    def __init__(self, ctu, candidates, stream, design):
        self.design = design
        self.ctu = ctu
        self.stream = stream
        self.candidates = candidates
        self.lanes = [Lane(l) for l in range(LANES)]
        self.slots = [Slot(self.lanes[l], s) for l in range(LANES) for s in range(SLOTS)]
        for slot in self.slots:
            slot.credits = design.slot_buffers
        self.events = []
        self.sequence = 0
        self.now = 0
        self.position = 0
        self.port_buffer = deque()
        self.pool = []
        self.parked = None
        self.bus_free = 0
        self.next_lane = 0
        self.top_results = deque()
        self.open_nodes = []
        self.end = None
        self.start = None
        self.stats = {'port_stall': 0, 'restores': 0, 'restore_blocks': 0, 'full_restores': 0,
                      'bus_busy': 0, 'saves': 0, 'skipped_restores': 0}
        self.block_counts = []
        for node in self.nodes(ctu.root):
            node.pending = 1 + len(node.items)
            node.leaves_left = sum(1 for item in node.items if isinstance(item, cm.Candidate))
            node.closed = None
            node.resolved = None
            node.opened = None
            for item in node.items:
                if isinstance(item, cm.Split):
                    item.pending = 1 + len(item.children)
                    item.parent = node
                    for child in item.children:
                        child.split = item
        ctu.root.split = None
        for candidate in candidates:
            candidate.rate_at = None
            candidate.saved_at = None
            candidate.slot = None
            candidate.placed = None

    def nodes(self, node):
        yield node
        for item in node.items:
            if isinstance(item, cm.Split):
                for child in item.children:
                    yield from self.nodes(child)

    def at(self, time, action, *args):
        self.sequence += 1
        heapq.heappush(self.events, (time, self.sequence, action, args))

    # evaluator

    def table_known(self, table, time):
        if table.known is None:
            table.known = time

    def node_item_done(self, node, time):
        node.pending -= 1
        if node.pending == 0:
            self.at(time + FOLD_STEP, self.resolve_node, node)

    def resolve_node(self, node):
        node.resolved = self.now
        if node in self.open_nodes:
            self.open_nodes.remove(node)
        if node.depth <= cm.CHAIN_DEPTH and node.best is not None:
            self.table_known(node.best, self.now + ENTRY_NOTIFY)
        if node.depth == 0:
            self.end = self.now + RECORD_OUT
            return
        split = node.split
        split.pending -= 1
        if split.pending == 0:
            self.node_item_done(split.parent, self.now)

    def fold(self, candidate):
        node = candidate.node
        node.leaves_left -= 1
        self.early_table(node)
        self.node_item_done(node, self.now)

    def early_table(self, node):
        # at the chain's last depth the best table is the best leaf's, whichever choice wins
        if (self.design.early_best and node.depth == cm.CHAIN_DEPTH and node.leaves_left == 0
                and node.closed is not None):
            self.table_known(node.best, self.now + ENTRY_NOTIFY)

    def rate_arrives(self, slot, candidate):
        candidate.rate_at = self.now
        slot.busy = False
        if candidate.node.depth <= cm.CHAIN_DEPTH:
            slot.need_save = True
        else:
            self.at(self.now + J_STAGES, self.fold, candidate)

    def saved_arrives(self, slot, candidate):
        candidate.saved_at = self.now
        if not slot.busy and not slot.restore_pending and slot.candidate is candidate:
            slot.holds = candidate.final
            slot.own = frozenset()
        self.at(max(self.now, candidate.rate_at + J_STAGES), self.fold, candidate)

    def restored_arrives(self, slots):
        for slot in slots:
            slot.restore_pending = False

    # slot choice

    def need(self, slot, table):
        if slot.holds is table:
            return slot.own
        if self.design.masks and slot.holds is not None and table.base is slot.holds:
            return slot.own | table.mask
        return FULL

    def lane_restoring(self, lane):
        return any(s.restore_pending for s in self.slots if s.lane is lane)

    def free(self, slot):
        return not slot.busy and not slot.need_save

    def choose_slot(self, table):
        order = [self.lanes[(self.next_lane + j) % LANES] for j in range(LANES)]
        best = None
        for lane in order:
            for slot in self.slots:
                if slot.lane is not lane or not self.free(slot):
                    continue
                if not self.design.bus and not self.room(lane, 1):
                    continue
                if not self.need(slot, table):
                    return slot, False
        for lane in order:
            for slot in self.slots:
                if slot.lane is not lane or not self.free(slot) or slot.restore_pending:
                    continue
                if not self.design.bus and not self.room(lane, 2):
                    continue
                key = (self.lane_restoring(lane), len(self.need(slot, table)))
                if best is None or key < best[0]:
                    best = (key, slot)
        if best is None:
            return None, False
        return best[1], True

    def room(self, lane, count):
        return len(lane.commands) + count <= 4

    # dispatch

    def send(self, lane, command):
        if self.design.bus:
            self.stats['bus_busy'] += 1
            self.bus_free = max(self.bus_free, self.now) + 1
            self.at(self.now + self.design.bus_latency + lane.index, self.lane_command, lane, command)
        else:
            lane.commands.append(command)

    def restore_command(self, lane, table, slots):
        blocks = frozenset()
        for slot in slots:
            blocks |= self.need(slot, table)
            slot.restore_pending = True
            slot.holds = table
            slot.own = frozenset()
        self.send(lane, ('restore', table, tuple(slots), blocks))

    def place(self, candidate):
        slot, restore = self.choose_slot(candidate.entry)
        if slot is None:
            return False
        lane = slot.lane
        if restore:
            group = [s for s in self.slots if s.lane is lane and self.free(s) and not s.restore_pending
                     and self.need(s, candidate.entry)]
            self.restore_command(lane, candidate.entry, group)
        else:
            self.stats['skipped_restores'] += 1
        slot.busy = True
        slot.candidate = candidate
        candidate.slot = slot
        candidate.placed = self.now
        candidate.sent = 0
        self.send(lane, ('start', slot, candidate))
        self.next_lane = (lane.index + 1) % LANES
        return True

    def own_blocks(self, slot, candidate):
        if self.design.masks:
            slot.own = slot.own | candidate.mask
        else:
            slot.own = FULL

    def save_ready(self):
        for slot in reversed(self.slots):
            if slot.need_save and (self.design.bus or self.room(slot.lane, 1)):
                return slot
        return None

    def issue_save(self, slot):
        slot.need_save = False
        self.stats['saves'] += 1
        self.send(slot.lane, ('save', slot, slot.candidate))

    def ahead_target(self):
        for node in reversed(self.open_nodes):
            if node.depth <= cm.CHAIN_DEPTH:
                table = node.entry
                if table.known is not None and table.known <= self.now and node.resolved is None:
                    return table
                return None
        return None

    def ahead(self):
        table = self.ahead_target()
        if table is None:
            return False
        for lane in self.lanes:
            if self.lane_restoring(lane) or (not self.design.bus and not self.room(lane, 1)):
                continue
            stale = [s for s in self.slots if s.lane is lane and self.free(s) and not s.restore_pending
                     and self.need(s, table)]
            if stale:
                self.restore_command(lane, table, stale)
                return True
        return False

    def entry_ready(self, candidate):
        table = candidate.entry
        return table.known is not None and table.known <= self.now

    # front end, first pass: one action a cycle from the head of a two-beat buffer

    def front_first(self):
        save = self.save_ready()
        if save is not None:
            self.issue_save(save)
            return
        head = self.port_buffer[0] if self.port_buffer else None
        placed = False
        if self.parked is not None:
            if self.place(self.parked):
                self.parked = None
                placed = True
        if head is not None and head[0] in ('open', 'close', 'split_open', 'split_close'):
            self.take_marker(head)
            self.port_buffer.popleft()
            return
        if head is not None and head[0] == 'header' and not placed and self.parked is None:
            if self.entry_ready(head[1]):
                self.port_buffer.popleft()
                if not self.place(head[1]):
                    self.parked = head[1]
                return
        if placed:
            return
        if head is not None and head[0] == 'beat':
            candidate = head[1]
            lane = candidate.slot.lane if candidate.slot is not None else None
            if lane is not None and self.room(lane, 1) and not lane.data_busy:
                self.port_buffer.popleft()
                lane.data_busy = True
                self.send(lane, ('beat', candidate.slot, candidate.beats[head[2]]))
                return
        self.ahead()

    def take_marker(self, item):
        kind, node = item[0], item[1]
        if kind == 'open':
            node.opened = self.now
            if self.start is None:
                self.start = self.now
                node.entry.known = self.now
            self.open_nodes.append(node)
        elif kind == 'close':
            node.closed = self.now
            self.early_table(node)
            self.node_item_done(node, self.now)
        elif kind == 'split_close':
            for split in node.items:
                if isinstance(split, cm.Split) and split.kind == item[2]:
                    split.pending -= 1
                    if split.pending == 0:
                        self.node_item_done(node, self.now)

    # front end, revision: beat pool and a bus at one beat or command a cycle

    def front_pool(self):
        if self.bus_free > self.now:
            return
        save = self.save_ready()
        if save is not None:
            self.issue_save(save)
            return
        for index, item in enumerate(self.pool):
            if item[0] == 'header':
                if self.design.tag_wait and self.tag_busy(item[1]):
                    break
                if self.entry_ready(item[1]) and self.place(item[1]):
                    del self.pool[index]
                    return
                break
        for index, item in enumerate(self.pool):
            if item[0] != 'beat':
                continue
            candidate = item[1]
            slot = candidate.slot
            if slot is None or slot.credits == 0 or item[2] != candidate.sent:
                continue
            slot.credits -= 1
            candidate.sent += 1
            del self.pool[index]
            self.send(slot.lane, ('beat', slot, candidate.beats[item[2]]))
            return
        self.ahead()

    def tag_busy(self, candidate):
        # a pool that keys its beats by tag holds a header while beats of its tag's last candidate are still in it
        return any(item[0] == 'beat' and item[1] is not candidate and item[1].slot is not None
                   and item[1].tag == candidate.tag for item in self.pool)

    def port_pool(self):
        if self.position >= len(self.stream):
            return
        item = self.stream[self.position]
        if item[0] in ('header', 'beat'):
            if len(self.pool) >= self.design.pool:
                self.stats['port_stall'] += 1
                return
            self.pool.append(item)
        elif item[0] == 'markers':
            for marker in item[1:]:
                self.take_marker(marker)
        else:
            self.take_marker(item)
        self.position += 1

    # lanes

    def lane_command(self, lane, command):
        """A command reaches the lane's decode from the bus."""
        self.decode(lane, command)

    def decode(self, lane, command):
        kind = command[0]
        if kind == 'restore':
            lane.restores.append(command)
            for slot in command[2]:
                slot.ready_at = WAITING
        elif kind == 'save':
            lane.saves.append(command)
        elif kind == 'start':
            slot, candidate = command[1], command[2]
            slot.coded = 0
            slot.started = True
            self.own_blocks(slot, candidate)
        else:
            command[1].buffer.append(command[2])

    def step_link(self, lane):
        # serializer: a beat is a command word and four data words
        occupancy = len(lane.pipe) + len(lane.queue)
        if occupancy < LINK_ROOM:
            if lane.data_left:
                lane.data_left -= 1
                word = ('data', lane.data_slot, lane.data_beat, 4 - lane.data_left)
                if lane.data_left == 0:
                    lane.data_busy = False
                lane.pipe.append((self.now + LINK_LATENCY, word))
            elif lane.commands:
                command = lane.commands.popleft()
                if command[0] == 'beat':
                    lane.data_left = 4
                    lane.data_slot = command[1]
                    lane.data_beat = command[2]
                    lane.pipe.append((self.now + LINK_LATENCY, ('beat_word',)))
                else:
                    lane.pipe.append((self.now + LINK_LATENCY, command))
        while lane.pipe and lane.pipe[0][0] <= self.now:
            lane.queue.append(lane.pipe.popleft()[1])
        # beat register to its slot
        if lane.assembled is not None:
            slot, beat = lane.assembled
            if len(slot.buffer) < 2:
                slot.buffer.append(beat)
                lane.assembled = None
        # decode, one word a cycle
        if not lane.queue:
            return
        word = lane.queue[0]
        if word[0] == 'data':
            if lane.assembled is not None:
                return
            if word[3] == 4:
                lane.assembled = (word[1], word[2])
            lane.queue.popleft()
            return
        if word[0] == 'beat_word':
            lane.queue.popleft()
            return
        if word[0] == 'restore' and len(lane.restores) >= 4:
            return
        if word[0] == 'save' and len(lane.saves) >= 4:
            return
        lane.queue.popleft()
        self.decode(lane, word)

    def step_transfers(self, lane):
        if lane.restore_job is None and lane.restores:
            command = lane.restores[0]
            _, table, slots, blocks = command
            start = self.now
            ordered = sorted(blocks)
            for slot in slots:
                if slot.save_start is not None and slot.save_reads_until >= self.now:
                    for i, block in enumerate(ordered):
                        if self.design.masks:
                            start = max(start, slot.save_start + 8 * block + 8 - RESTORE_FIRST - 8 * i)
                        else:
                            start = max(start, slot.save_start + 1)
            if start <= self.now:
                lane.restores.popleft()
                if self.design.merge_restores:
                    for other in [c for c in lane.restores if c[1] is table
                                  and all(s.save_reads_until < self.now for s in c[2])]:
                        lane.restores.remove(other)
                        slots = slots + other[2]
                        blocks = blocks | other[3]
                count = len(blocks)
                self.stats['restores'] += 1
                self.stats['restore_blocks'] += count
                self.block_counts.append(count)
                if count == BLOCKS:
                    self.stats['full_restores'] += 1
                done = self.now + 8 * count + RESTORE_FIRST
                lane.restore_job = (done, slots)
                for slot in slots:
                    slot.ready_at = done + 1 if slot.ready_at == WAITING else max(slot.ready_at, done + 1)
        if lane.restore_job is not None and lane.restore_job[0] <= self.now:
            slots = lane.restore_job[1]
            lane.restore_job = None
            self.at(self.now + RESTORED_TO_TOP, self.restored_arrives, slots)
        if lane.save_job is None and lane.saves:
            _, slot, candidate = lane.saves.popleft()
            first = self.now + SAVE_GRANT
            slot.save_start = first
            slot.save_reads_until = first + 127
            slot.ready_at = max(slot.ready_at, first + 128)
            lane.save_job = (first + 128, candidate, slot)
        if lane.save_job is not None and lane.save_job[0] <= self.now:
            _, candidate, slot = lane.save_job
            lane.save_job = None
            lane.results.append(('saved', slot, candidate))

    def step_slot(self, slot):
        if not slot.started or self.now < slot.ready_at:
            return
        if slot.left == 0 and slot.buffer:
            beat = slot.buffer[0]
            slot.left = beat.cycles
        if slot.left:
            slot.left -= 1
            if slot.left == 0:
                slot.buffer.popleft()
                if self.design.bus:
                    self.at(self.now + self.design.credit_latency + slot.lane.index, self.credit, slot)
                slot.coded += 1
                candidate = slot.candidate
                if slot.coded == len(candidate.beats):
                    slot.started = False
                    self.at(self.now + PIPE_DRAIN, self.lane_result, slot.lane, ('rate', slot, candidate))

    def credit(self, slot):
        slot.credits += 1

    def lane_result(self, lane, result):
        lane.results.append(result)

    def step_results(self):
        for lane in self.lanes:
            if lane.results:
                result = lane.results.popleft()
                self.at(self.now + RESULT_TO_TOP, self.top_result, result)

    def top_result(self, result):
        self.top_results.append(result)

    def step_top_results(self):
        if not self.top_results:
            return
        kind, slot, candidate = self.top_results.popleft()
        if kind == 'rate':
            self.rate_arrives(slot, candidate)
        else:
            self.saved_arrives(slot, candidate)

    # one cycle

    def run(self, limit=400000):
        while self.end is None or self.now < self.end:
            while self.events and self.events[0][0] <= self.now:
                _, _, action, args = heapq.heappop(self.events)
                action(*args)
            self.step_top_results()
            for slot in self.slots:
                self.step_slot(slot)
            for lane in self.lanes:
                if not self.design.bus:
                    self.step_link(lane)
                self.step_transfers(lane)
            self.step_results()
            if self.design.bus:
                self.front_pool()
                self.port_pool()
            else:
                self.front_first()
                if self.position < len(self.stream) and len(self.port_buffer) < 2:
                    self.port_buffer.append(self.stream[self.position])
                    self.position += 1
                elif self.position < len(self.stream):
                    self.stats['port_stall'] += 1
            self.now += 1
            if self.now > limit:
                raise RuntimeError('no end after %d cycles' % limit)
        return self.end - self.start


class EvaluatedMachine(Machine):
    """The evaluator as one engine that starts an operation every eval_cycles cycles: resolve work first, then the
    scan of a 64-entry event queue that markers and headers enter at the port."""

    EVENT_QUEUE = 64

    def __init__(self, ctu, candidates, stream, design):
        super().__init__(ctu, candidates, stream, design)
        self.event_queue = deque()
        self.operations = deque()
        self.evaluator_free = 0
        for candidate in candidates:
            candidate.scanned = False
        for node in self.nodes(ctu.root):
            node.scanned = False
        ctu.root.chain = ctu.root
        for node in self.nodes(ctu.root):
            for item in node.items:
                if isinstance(item, cm.Split):
                    for child in item.children:
                        child.chain = child if child.depth <= cm.CHAIN_DEPTH else node.chain

    # every step of the evaluator takes a turn of the engine
    def table_known(self, table, time):
        self.operations.append((self.notify, (table,)))

    def notify(self, table):
        if table.known is None:
            table.known = self.now + 1

    def node_item_done(self, node, time):
        node.pending -= 1
        if node.pending == 0:
            self.operations.append((self.resolve_node, (node,)))

    def resolve_node(self, node):
        node.resolved = self.now
        if node in self.open_nodes:
            self.open_nodes.remove(node)
        if node.depth <= cm.CHAIN_DEPTH and node.best is not None:
            self.table_known(node.best, self.now)
        if node.depth == 0:
            self.end = self.now + RECORD_OUT
            return
        split = node.split
        split.pending -= 1
        if split.pending == 0:
            self.operations.append((self.split_done, (split,)))

    def split_done(self, split):
        self.node_item_done(split.parent, self.now)

    def rate_arrives(self, slot, candidate):
        candidate.rate_at = self.now
        slot.busy = False
        if candidate.node.depth <= cm.CHAIN_DEPTH:
            slot.need_save = True
        else:
            self.at(self.now + J_STAGES, self.fold_ready, candidate)

    def saved_arrives(self, slot, candidate):
        candidate.saved_at = self.now
        if not slot.busy and not slot.restore_pending and slot.candidate is candidate:
            slot.holds = candidate.final
            slot.own = frozenset()
        self.at(max(self.now, candidate.rate_at + J_STAGES), self.fold_ready, candidate)

    def fold_ready(self, candidate):
        self.operations.append((self.fold, (candidate,)))

    def early_table(self, node):
        if (self.design.early_best and node.depth == cm.CHAIN_DEPTH and node.leaves_left == 0
                and node.closed is not None and not getattr(node, 'passed', False)):
            node.passed = True
            self.operations.append((self.notify, (node.best,)))

    def entry_ready(self, candidate):
        return super().entry_ready(candidate) and candidate.node.chain.scanned

    def step_evaluator(self):
        if self.now < self.evaluator_free:
            return
        if self.operations:
            action, args = self.operations.popleft()
            # a fold waits for its header's scan
            if action == self.fold and not args[0].scanned:
                self.operations.append((action, args))
            else:
                action(*args)
                self.evaluator_free = self.now + self.design.eval_cycles
                return
        if self.event_queue:
            item = self.event_queue.popleft()
            if item[0] == 'header':
                item[1].scanned = True
            else:
                if item[0] == 'open':
                    item[1].scanned = True
                self.take_marker(item)
            self.evaluator_free = self.now + self.design.eval_cycles

    def front_pool(self):
        self.step_evaluator()
        super().front_pool()

    def port_pool(self):
        if self.position >= len(self.stream):
            return
        item = self.stream[self.position]
        if item[0] == 'beat':
            super().port_pool()
            return
        if len(self.event_queue) >= self.EVENT_QUEUE:
            self.stats['port_stall'] += 1
            return
        if item[0] == 'header':
            if len(self.pool) >= self.design.pool:
                self.stats['port_stall'] += 1
                return
            self.pool.append(item)
        self.event_queue.append(item)
        if self.start is None and item[0] == 'open':
            self.start = self.now
            item[1].entry.known = self.now
        self.position += 1


def model(seed, design):
    ctu, candidates, stream, tables = prepare(seed, design)
    machine = (EvaluatedMachine if design.eval_cycles else Machine)(ctu, candidates, stream, design)
    cycles = machine.run()
    counts = machine.block_counts
    port_beats = len(stream)
    return {
        'cycles': cycles,
        'port_beats': port_beats,
        'payload_beats': sum(len(c.beats) for c in candidates),
        'port_stall': machine.stats['port_stall'],
        'restores': machine.stats['restores'],
        'full_restores': machine.stats['full_restores'],
        'skipped': machine.stats['skipped_restores'],
        'mean_blocks': sum(counts) / max(len(counts), 1),
        'max_blocks': max(counts) if counts else 0,
        'mean_candidate_blocks': sum(len(c.mask) for c in candidates) / len(candidates),
        'max_candidate_blocks': max(len(c.mask) for c in candidates),
        'bus_use': machine.stats['bus_busy'] / max(cycles, 1),
        'blocks_per_candidate': machine.stats['restore_blocks'] / len(candidates),
    }


REVISION = {'packed': True, 'bus': True, 'pool': 64, 'masks': True, 'numbering': 'grouped'}

STEPS = [
    ('first pass', {}),
    ('packed uncoded groups', {'packed': True}),
    ('dispatch bus', {'packed': True, 'bus': True, 'pool': 2}),
    ('beat pool of 64', {'packed': True, 'bus': True, 'pool': 64}),
    ('block masks', {'packed': True, 'bus': True, 'pool': 64, 'masks': True}),
    ('entry numbering', dict(REVISION)),
    ('depth-2 best table at its leaves', dict(REVISION, early_best=True)),
    ('restores of one table merged', dict(REVISION, early_best=True, merge_restores=True)),
    ('pool of 48, three buffers a slot', dict(REVISION, early_best=True, merge_restores=True, pool=48,
                                              slot_buffers=3)),
    ('step 8 with the pool keyed by tag', dict(REVISION, early_best=True, merge_restores=True, pool=48,
                                               slot_buffers=3, tag_wait=True)),
    ('step 8, evaluator every 4th cycle', dict(REVISION, early_best=True, merge_restores=True, pool=48,
                                               slot_buffers=3, eval_cycles=4)),
    ('step 8, evaluator every cycle', dict(REVISION, early_best=True, merge_restores=True, pool=48,
                                           slot_buffers=3, eval_cycles=1)),
    ('step 8, evaluator every 2nd cycle', dict(REVISION, early_best=True, merge_restores=True, pool=48,
                                               slot_buffers=3, eval_cycles=2)),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seed', type=int, default=2026)
    parser.add_argument('--step', type=int, help='run one step only')
    args = parser.parse_args()
    steps = list(enumerate(STEPS)) if args.step is None else [(args.step, STEPS[args.step])]
    print('%-4s %-34s %7s %6s %6s %6s %9s %9s %7s' % (
        'step', 'design', 'cycles', 'beats', 'stall', 'bus', 'blocks', 'per cand', 'full'))
    for number, (name, changes) in steps:
        figures = model(args.seed, Design(**changes))
        print('%-4d %-34s %7d %6d %6d %6.2f %5.2f/%-3d %9.2f %7d' % (
            number, name, figures['cycles'], figures['port_beats'], figures['port_stall'],
            figures['bus_use'], figures['mean_blocks'], figures['max_blocks'],
            figures['blocks_per_candidate'], figures['full_restores']))
    return 0


if __name__ == '__main__':
    sys.exit(main())
