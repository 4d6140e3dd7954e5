#!/usr/bin/env python3
"""Reference model of the Vinnytsia-CTX rate estimator."""

import argparse
import math
import os
import random
import sys

# cost tables

def round_nearest(value):
    return int(math.floor(value + 0.5))


VVC_COST = [round_nearest(-math.log2((i + 0.5) / 256) * 32768) for i in range(256)]

ALPHA = (0.01875 / 0.5) ** (1 / 63)
HEVC_LPS = [round_nearest(-math.log2(0.5 * ALPHA ** s) * 32768) for s in range(64)]
HEVC_MPS = [round_nearest(-math.log2(1 - 0.5 * ALPHA ** s) * 32768) for s in range(64)]

TRANS_IDX_LPS = [
    0, 0, 1, 2, 2, 4, 4, 5, 6, 7, 8, 9, 9, 11, 11, 12,
    13, 13, 15, 15, 16, 16, 18, 18, 19, 19, 21, 21, 22, 22, 23, 24,
    24, 25, 26, 26, 27, 27, 28, 29, 29, 30, 30, 30, 31, 32, 32, 33,
    33, 33, 34, 34, 35, 35, 35, 36, 36, 36, 37, 37, 37, 38, 38, 63,
]

BYPASS_COST = 32768
RATE_MAX = (1 << 40) - 1
J_MAX = (1 << 64) - 1
RECORD_COST_MAX = (1 << 36) - 1

# kind: cmax, ctxbin, base, nctx, suffix order (None for no suffix)
ELEMENTS = {
    0: (1, 1, 0, 1, None),
    1: (1, 1, 3, 1, None),
    2: (1, 1, 6, 1, None),
    3: (1, 1, 9, 1, None),
    4: (1, 1, 13, 1, None),
    5: (1, 1, 16, 1, None),
    6: (1, 1, 18, 1, None),
    7: (5, 1, 19, 1, None),
    8: (1, 1, 20, 1, None),
    9: (5, 0, 0, 1, None),
    10: (4, 1, 21, 1, None),
    11: (1, 1, 22, 1, None),
    12: (1, 1, 26, 1, None),
    13: (5, 5, 29, 2, 0),
    14: (2, 2, 31, 2, None),
    15: (0, 0, 0, 1, 1),
}

SPLIT_CU, SPLIT_QT, MTT_VERTICAL, MTT_BINARY = 0, 1, 2, 3
CU_SKIP, PRED_MODE, MERGE_FLAG, MERGE_IDX = 4, 5, 6, 7
MPM_FLAG, MPM_IDX, CHROMA_MODE = 8, 9, 10
Y_CODED, C_CODED, QP_DELTA, MVD_GREATER, MVD_MINUS2 = 11, 12, 13, 14, 15

SCAN = [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (0, 3), (1, 2),
        (2, 1), (3, 0), (1, 3), (2, 2), (3, 1), (2, 3), (3, 2), (3, 3)]
SCAN_INDEX = {position: n for n, position in enumerate(SCAN)}
TEMPLATE = [(1, 0), (2, 0), (0, 1), (0, 2), (1, 1)]

RICE = [0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 2, 2,
        2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 3, 3, 3, 3]

QT, BT_H, BT_V, TT_H, TT_V = 1, 2, 3, 4, 5
CHAIN_DEPTH = 2
EVENT_LIMIT = 48
RESTORE_CYCLES = 134
SAVE_CYCLES = 128
MOVE_CYCLES = 128
LANES = 4


def exp_golomb_bins(value, order):
    bins = 0
    while value >= (1 << order):
        value -= 1 << order
        order += 1
        bins += 1
    return bins + 1 + order


# context states

class Coder:
    def __init__(self, table, hevc):
        self.table = table
        self.hevc = hevc
        self.rate = 0
        self.context_bins = 0
        self.bypass_bins = 0
        self.trace = None

    def add(self, cost):
        self.rate = min(self.rate + cost, RATE_MAX)

    def bypass(self, count):
        self.bypass_bins += count
        self.add(BYPASS_COST * count)

    def bin(self, context, value):
        entry = self.table[context]
        if self.hevc:
            state = entry & 0x3F
            mps = (entry >> 6) & 1
            if value == mps:
                cost = HEVC_MPS[state]
                state = min(state + 1, 62)
            else:
                cost = HEVC_LPS[state]
                if state == 0:
                    mps ^= 1
                state = TRANS_IDX_LPS[state]
            entry = (entry & ~0x7F) | (mps << 6) | state
        else:
            q0 = entry & 0x3FF
            q1 = (entry >> 10) & 0x3FFF
            shift = (entry >> 24) & 0xF
            s0 = 2 + (shift >> 2)
            s1 = s0 + 3 + (shift & 3)
            p = 16 * q0 + q1
            probability = p if value else 32768 - p
            cost = VVC_COST[min(probability >> 7, 255)]
            q0 = q0 - (q0 >> s0) + ((1023 * value) >> s0)
            q1 = q1 - (q1 >> s1) + ((16383 * value) >> s1)
            entry = (entry & ~0xFFFFFF) | (q1 << 10) | q0
        self.table[context] = entry
        self.context_bins += 1
        self.add(cost)
        if self.trace is not None:
            self.trace.append((context, value, cost))


def code_element(coder, kind, inc, value):
    cmax, ctxbin, base, nctx, suffix = ELEMENTS[kind]
    unary = min(value, cmax)
    bins = [1] * unary + ([0] if unary < cmax else [])
    for i, bit in enumerate(bins):
        if i < ctxbin:
            coder.bin(base + min(i, nctx - 1) + (inc if i == 0 else 0), bit)
        else:
            coder.bypass(1)
    if suffix is not None and value >= cmax:
        coder.bypass(exp_golomb_bins(value - cmax, suffix))


def code_group(coder, chroma, xg, yg, right, below, levels):
    coded = 1 if any(levels) else 0
    coder.bin((136 if chroma else 45) + (right | below), coded)
    if not coded:
        return
    for n in range(15, -1, -1):
        x, y = SCAN[n]
        template = [levels[SCAN_INDEX[(x + dx, y + dy)]]
                    for dx, dy in TEMPLATE if x + dx < 4 and y + dy < 4]
        t = sum(min(a, 3) for a in template)
        g = sum(1 for a in template if a > 0)
        s = min(sum(template), 31)
        d = 4 * xg + x + 4 * yg + y
        a = levels[n]
        if chroma:
            sig_context = 128 + 4 * (0 if d < 2 else 1) + min((t + 1) >> 1, 3)
            c = 138 + 5 * (0 if d == 0 else 1) + min(t - g, 4)
            level_step = 10
        else:
            dc = 0 if d < 2 else (1 if d < 5 else 2)
            sig_context = 33 + 4 * dc + min((t + 1) >> 1, 3)
            dg = 0 if d == 0 else (1 if d < 3 else (2 if d < 10 else 3))
            c = 47 + 5 * dg + min(t - g, 4)
            level_step = 20
        coder.bin(sig_context, 1 if a > 0 else 0)
        if a > 0:
            coder.bin(c, 1 if a > 1 else 0)
        if a > 1:
            coder.bin(c + level_step, a & 1)
            coder.bin(c + 2 * level_step, 1 if a > 3 else 0)
        if a > 3:
            r = (a - 4) >> 1
            k = RICE[s]
            q = r >> k
            if q < 5:
                coder.bypass(q + 1 + k)
            else:
                coder.bypass(5 + exp_golomb_bins(r - (5 << k), k + 1))
        if a > 0:
            coder.bypass(1)


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


PACKED_GROUPS = 30


def packed_group(word, i):
    group = field(word, 246, 239) if i == 0 else field(word, 8 * i - 1, 8 * i - 8)
    return group >> 5, (group >> 2) & 7, (group >> 1) & 1, group & 1


def code_beat(coder, word):
    if field(word, 248, 248) == 0:
        count = field(word, 247, 244)
        for i in range(count):
            element = field(word, 20 * i + 19, 20 * i)
            code_element(coder, element >> 16, (element >> 14) & 3, element & 0x3FFF)
    elif field(word, 238, 238):
        for i in range(min(field(word, 237, 233), PACKED_GROUPS)):
            xg, yg, right, below = packed_group(word, i)
            code_group(coder, field(word, 247, 247), xg, yg, right, below, [0] * 16)
    else:
        levels = [field(word, 13 * n + 11, 13 * n) for n in range(16)]
        code_group(coder, field(word, 247, 247), field(word, 246, 244), field(word, 243, 241),
                   field(word, 240, 240), field(word, 239, 239), levels)


# beats

def marker_word(kind, node, split=0, close=0):
    return ((kind << 250) | (node.depth << 246) | (node.x << 241) | (node.y << 236)
            | (node.lw << 233) | (node.lh << 230) | (split << 227) | (close << 226))


def header_word(tag, node, candidate):
    return ((tag << 252) | (node.depth << 246) | (node.x << 241) | (node.y << 236)
            | (node.lw << 233) | (node.lh << 230) | (candidate.cls << 228)
            | (len(candidate.payload) << 216) | (candidate.dist << 176))


def syntax_payload(elements):
    word = (len(elements) << 244)
    for i, (kind, inc, value) in enumerate(elements):
        word |= ((kind << 16) | (inc << 14) | value) << (20 * i)
    return word


def residual_payload(chroma, xg, yg, right, below, coefficients):
    word = (1 << 248) | (chroma << 247) | (xg << 244) | (yg << 241) | (right << 240) | (below << 239)
    for n, (level, sign) in enumerate(coefficients):
        word |= ((sign << 12) | level) << (13 * n)
    return word


def packed_payload(chroma, groups):
    word = (1 << 248) | (chroma << 247) | (1 << 238) | (len(groups) << 233)
    for i, (xg, yg, right, below) in enumerate(groups):
        word |= ((xg << 5) | (yg << 2) | (right << 1) | below) << (239 if i == 0 else 8 * i - 8)
    return word


def is_packed(word):
    return field(word, 248, 248) == 1 and field(word, 238, 238) == 1


def uncoded_group(word):
    return (field(word, 248, 248) == 1 and not is_packed(word)
            and not any(field(word, 13 * n + 11, 13 * n) for n in range(16)))


def pack_groups(beats):
    packed = []
    run = []

    def flush():
        for start in range(0, len(run), PACKED_GROUPS):
            chunk = run[start:start + PACKED_GROUPS]
            if len(chunk) == 1:
                packed.append(chunk[0])
                continue
            groups = [(field(w, 246, 244), field(w, 243, 241), field(w, 240, 240), field(w, 239, 239))
                      for w in chunk]
            packed.append(packed_payload(field(chunk[0], 247, 247), groups))
        run.clear()

    for word in beats:
        if not uncoded_group(word):
            flush()
            packed.append(word)
            continue
        if run and field(word, 247, 247) != field(run[0], 247, 247):
            flush()
        run.append(word)
    flush()
    return packed


def payload_word(tag, payload, last):
    return (tag << 252) | (1 << 250) | (last << 249) | payload


# tree

class Candidate:
    def __init__(self, cls, dist, payload):
        self.cls = cls
        self.dist = dist
        self.payload = payload
        self.tag = None
        self.index = None
        self.rate = None
        self.cost = None
        self.cycles = None
        self.hold_for = None


class Split:
    def __init__(self, kind, children):
        self.kind = kind
        self.children = children


class Node:
    def __init__(self, depth, x, y, lw, lh):
        self.depth = depth
        self.x = x
        self.y = y
        self.lw = lw
        self.lh = lh
        self.items = []

    def candidates(self):
        for item in self.items:
            if isinstance(item, Candidate):
                yield item
            else:
                for child in item.children:
                    yield from child.candidates()


def split_children(node, kind):
    w, h = 1 << node.lw, 1 << node.lh
    d = node.depth + 1
    if kind == QT:
        return [Node(d, node.x + dx * w // 2, node.y + dy * h // 2, node.lw - 1, node.lh - 1)
                for dy in (0, 1) for dx in (0, 1)]
    if kind == BT_H:
        return [Node(d, node.x, node.y + dy * h // 2, node.lw, node.lh - 1) for dy in (0, 1)]
    if kind == BT_V:
        return [Node(d, node.x + dx * w // 2, node.y, node.lw - 1, node.lh) for dx in (0, 1)]
    if kind == TT_H:
        return [Node(d, node.x, node.y + off, node.lw, lh) for off, lh in
                ((0, node.lh - 2), (h // 4, node.lh - 1), (3 * h // 4, node.lh - 2))]
    return [Node(d, node.x + off, node.y, lw, node.lh) for off, lw in
            ((0, node.lw - 2), (w // 4, node.lw - 1), (3 * w // 4, node.lw - 2))]


# walk and tables

class Ctu:
    def __init__(self, root, lam, init_table=None):
        self.root = root
        self.lam = lam
        self.init_table = init_table


def add_saturated(a, b):
    return min(a + b, J_MAX)


def record_word(node, choice, tag, cost):
    return ((1 << 62) | (node.depth << 59) | (node.x << 54) | (node.y << 49) | (node.lw << 46)
            | (node.lh << 43) | (choice << 40) | (tag << 36) | min(cost, RECORD_COST_MAX))


def run_candidate(candidate, entry, hevc, lam):
    table = list(entry)
    coder = Coder(table, hevc)
    cycles = 0
    for payload in candidate.payload:
        before = coder.context_bins
        code_beat(coder, payload)
        cycles += max(coder.context_bins - before, 1)
    candidate.rate = coder.rate
    candidate.cycles = cycles
    candidate.context_bins = coder.context_bins
    candidate.bypass_bins = coder.bypass_bins
    candidate.cost = candidate.dist + ((lam * coder.rate) >> 23)
    return table


def evaluate(node, entry, hevc, lam, records):
    best, choice, tag = J_MAX, 7, 0
    best_final = None
    leaf_best, leaf_final = J_MAX, None
    split_best = None
    for item in node.items:
        if isinstance(item, Candidate):
            final = run_candidate(item, entry, hevc, lam)
            if item.cost < best:
                best, choice, tag, best_final = item.cost, 0, item.tag, final
            if item.cost < leaf_best:
                leaf_best, leaf_final = item.cost, final
            continue
        total = 0
        previous = None
        for i, child in enumerate(item.children):
            if child.depth <= CHAIN_DEPTH and i > 0:
                child_entry = previous
            else:
                child_entry = entry
            child_cost, previous = evaluate(child, child_entry, hevc, lam, records)
            total = add_saturated(total, child_cost)
        if total < best:
            best, choice, tag = total, item.kind, 0
            split_best = previous
    records.append(record_word(node, choice, tag, best))
    if node.depth > CHAIN_DEPTH:
        return best, None
    if choice == 0:
        return best, best_final
    if choice == 7:
        return best, entry
    if node.depth < CHAIN_DEPTH:
        return best, split_best
    return best, leaf_final if leaf_final is not None else entry


def evaluate_ctus(ctus, table, hevc):
    records = []
    entry = table
    for ctu in ctus:
        if ctu.init_table is not None:
            entry = ctu.init_table
        _, entry = evaluate(ctu.root, entry, hevc, ctu.lam, records)
    return records, entry


# neighbor: depth-first walk, up to max_open interleaved candidates

def walk_items(node, required, items, groups):
    items.append(('node', node, 0))
    for item in node.items:
        if isinstance(item, Candidate):
            item.required = required
            item.checked = 0
            items.append(('cand', item))
            continue
        items.append(('split', node, item.kind, 0))
        earlier = []
        for child in item.children:
            child_required = required
            if 1 <= child.depth <= CHAIN_DEPTH:
                child_required = required + earlier
            start = len(groups)
            walk_items(child, child_required, items, groups)
            earlier = earlier + groups[start:]
        items.append(('split', node, item.kind, 1))
    items.append(('node', node, 1))
    groups.extend(c for c in node.items if isinstance(c, Candidate))


def held(candidate, done):
    return (candidate.hold_for is not None and candidate.sent == len(candidate.payload) - 1
            and id(candidate.hold_for) not in done)


def serialize(ctus, max_open=16, seed=None, close_waits=False, event_limit=EVENT_LIMIT):
    rng = random.Random(seed) if seed is not None else None
    beats = []
    for ctu in ctus:
        items = []
        walk_items(ctu.root, [], items, [])
        open_list = []
        free_tags = list(range(16))
        done = set()
        position = 0
        turn = 0
        while position < len(items) or open_list:
            item = items[position] if position < len(items) else None
            ready = False
            if item is not None:
                if item[0] == 'node':
                    closing = item[2] == 1
                    if closing and item[1].depth == 0:
                        ready = not open_list
                    elif closing and close_waits:
                        ready = not any(c.node is item[1] for c in open_list)
                    else:
                        ready = True
                elif item[0] == 'split':
                    ready = True
                else:
                    candidate = item[1]
                    while candidate.checked < len(candidate.required) and \
                            id(candidate.required[candidate.checked]) in done:
                        candidate.checked += 1
                    ready = (len(open_list) < max_open and bool(free_tags)
                             and candidate.checked == len(candidate.required))
            hold = rng is not None and open_list and rng.random() < 0.3
            if open_list and open_list[0].events >= event_limit:
                ready = False
                turn = 0
            if ready and not hold:
                for candidate in open_list:
                    candidate.events += 1
                if item[0] == 'node':
                    beats.append(marker_word(3, item[1], 0, item[2]))
                elif item[0] == 'split':
                    beats.append(marker_word(2, item[1], item[2], item[3]))
                else:
                    candidate = item[1]
                    node = candidate.node
                    candidate.tag = free_tags.pop(0)
                    candidate.sent = 0
                    candidate.events = 0
                    beats.append(header_word(candidate.tag, node, candidate))
                    open_list.append(candidate)
                position += 1
                continue
            if not open_list:
                raise RuntimeError('walk cannot proceed')
            turn %= len(open_list)
            if rng is not None and open_list[0].events < event_limit:
                turn = rng.randrange(len(open_list))
            for _ in range(len(open_list)):
                if not held(open_list[turn], done):
                    break
                turn = (turn + 1) % len(open_list)
            else:
                raise RuntimeError('every open candidate holds its last beat')
            candidate = open_list[turn]
            last = 1 if candidate.sent == len(candidate.payload) - 1 else 0
            beats.append(payload_word(candidate.tag, candidate.payload[candidate.sent], last))
            candidate.sent += 1
            if last:
                open_list.pop(turn)
                done.add(id(candidate))
                free_tags.append(candidate.tag)
                free_tags.sort()
            else:
                turn += 1
    return beats


def attach(node):
    for item in node.items:
        if isinstance(item, Candidate):
            item.node = node
        else:
            for child in item.children:
                attach(child)


# workload generation

CODED_SHARE = {8: 0.45, 16: 0.30, 32: 0.20, 64: 0.10, 128: 0.10}
LUMA_CODED = {8: (0.80, 0.40), 16: (0.70, 0.35), 32: (0.60, 0.30), 64: (0.50, 0.25), 128: (0.50, 0.25)}
SKIP_SHARE = 0.3
NONZERO_SHARE = 0.25
LEVEL_SHARES = [(1, 0.55), (2, 0.20), (3, 0.10), (4, 0.05)]
LEVEL_TAIL = 0.3
DIST_PER_SAMPLE = {8: 17, 16: 19, 32: 22, 64: 26, 128: 30}


def draw_level(rng):
    u = rng.random()
    for level, share in LEVEL_SHARES:
        if u < share:
            return level
        u -= share
    level = 5
    while rng.random() > LEVEL_TAIL and level < 4095:
        level += 1
    return level


def draw_group(rng):
    count = 1 + sum(1 for _ in range(15) if rng.random() < NONZERO_SHARE)
    positions = rng.choices(range(16), weights=[16 - n for n in range(16)], k=64)
    chosen = []
    for n in positions:
        if n not in chosen:
            chosen.append(n)
        if len(chosen) == count:
            break
    levels = [0] * 16
    for n in chosen:
        levels[n] = draw_level(rng)
    return levels


def transform_blocks(width, height, chroma, hevc):
    limit = 32 if (chroma or hevc) else 64
    tw, th = min(width, limit), min(height, limit)
    blocks = []
    for by in range(height // th):
        for bx in range(width // tw):
            if not hevc and not chroma and tw == 64:
                blocks.append((8, min(th, 32) // 4))
            elif not hevc and not chroma and th == 64:
                blocks.append((min(tw, 32) // 4, 8))
            else:
                blocks.append((tw // 4, th // 4))
    return blocks


def group_order(columns, rows):
    order = [(xg, yg) for s in range(columns + rows - 1) for yg in range(rows) for xg in range(columns)
             if xg + yg == s]
    return order[::-1]


def residual_beats(rng, width, height, chroma, share, hevc, packed=False):
    beats = []
    for columns, rows in transform_blocks(width, height, chroma, hevc):
        block = []
        coded = {(xg, yg): rng.random() < share for xg in range(columns) for yg in range(rows)}
        coded[(0, 0)] = True
        for xg, yg in group_order(columns, rows):
            right = 1 if coded.get((xg + 1, yg), False) else 0
            below = 1 if coded.get((xg, yg + 1), False) else 0
            if coded[(xg, yg)]:
                coefficients = [(level, rng.randrange(2) if level else 0) for level in draw_group(rng)]
            else:
                coefficients = [(0, 0)] * 16
            block.append(residual_payload(chroma, xg, yg, right, below, coefficients))
        beats += pack_groups(block) if packed else block
    return beats


def size_key(width, height):
    return max(width, height)


def make_candidate(rng, node, intra, split_flags, can_split, hevc, packed=False):
    width, height = 4 << node.lw, 4 << node.lh
    size = size_key(width, height)
    elements = list(split_flags)
    if can_split:
        elements.append((SPLIT_CU, rng.randrange(3), 0))
    skip = False
    if intra:
        elements.append((CU_SKIP, rng.randrange(3), 0))
        elements.append((PRED_MODE, rng.randrange(2), 1))
        mpm = rng.random() < 0.7
        elements.append((MPM_FLAG, 0, 1 if mpm else 0))
        if mpm:
            elements.append((MPM_IDX, 0, rng.randrange(5)))
        elements.append((CHROMA_MODE, 0, 0 if rng.random() < 0.6 else rng.randrange(1, 5)))
    else:
        skip = rng.random() < SKIP_SHARE
        elements.append((CU_SKIP, rng.randrange(3), 1 if skip else 0))
        if not skip:
            elements.append((PRED_MODE, rng.randrange(2), 0))
        merge = skip or rng.random() < 0.5
        if not skip:
            elements.append((MERGE_FLAG, 0, 1 if merge else 0))
        if merge:
            index = 0
            while index < 5 and rng.random() < 0.4:
                index += 1
            elements.append((MERGE_IDX, 0, index))
        else:
            for _ in range(2):
                greater = rng.choice((0, 1, 2, 2))
                elements.append((MVD_GREATER, 0, greater))
                if greater == 2:
                    elements.append((MVD_MINUS2, 0, min(int(rng.expovariate(1 / 12)), 16383)))
    residual = []
    if not skip:
        luma_share = LUMA_CODED[size][0 if intra else 1]
        luma = rng.random() < luma_share
        chroma = [rng.random() < luma_share / 2 for _ in range(2)]
        elements.append((Y_CODED, rng.randrange(4), 1 if luma else 0))
        for component in chroma:
            elements.append((C_CODED, rng.randrange(3), 1 if component else 0))
        if luma or any(chroma):
            value = 0 if rng.random() < 0.7 else min(int(rng.expovariate(1 / 2.5)) + 1, 40)
            elements.append((QP_DELTA, 0, value))
        share = CODED_SHARE[size]
        if luma:
            residual += residual_beats(rng, width, height, 0, share, hevc, packed)
        for component in chroma:
            if component:
                residual += residual_beats(rng, width // 2, height // 2, 1, share, hevc, packed)
    payload = [syntax_payload(elements[i:i + 12]) for i in range(0, len(elements), 12)]
    payload += residual
    dist_scale = DIST_PER_SAMPLE[size] * (1.0 if intra else 0.9)
    dist = int(width * height * dist_scale * rng.uniform(0.5, 1.5))
    return Candidate(0 if intra else (2 if skip else 1), dist, payload)


def split_flag_elements(rng, kind):
    if kind == QT:
        return [(SPLIT_CU, rng.randrange(3), 1), (SPLIT_QT, rng.randrange(3), 1)]
    vertical = 1 if kind in (BT_V, TT_V) else 0
    binary = 1 if kind in (BT_H, BT_V) else 0
    return [(SPLIT_CU, rng.randrange(3), 1), (SPLIT_QT, rng.randrange(3), 0),
            (MTT_VERTICAL, rng.randrange(3), vertical), (MTT_BINARY, rng.randrange(4), binary)]


def build_tree(rng, node, preset, hevc, split_flags=(), leaf_only=False, packed=False):
    width, height = 4 << node.lw, 4 << node.lh
    leaves, splits = preset(width, height)
    if leaf_only:
        leaves, splits = True, []
    if leaves:
        for intra in (True, False):
            node.items.append(make_candidate(rng, node, intra, split_flags, bool(splits), hevc, packed))
    for kind, child_leaf_only in splits:
        children = split_children(node, kind)
        flags = split_flag_elements(rng, kind)
        for i, child in enumerate(children):
            build_tree(rng, child, preset, hevc, flags if i == 0 else (), child_leaf_only, packed)
        node.items.append(Split(kind, children))
    return node


def reference_preset(width, height):
    splits = []
    if width == height and width > 8:
        splits.append((QT, False))
    if width == height and width in (32, 16):
        splits += [(BT_H, True), (BT_V, True)]
    return True, splits


def small_preset(width, height):
    splits = []
    if width == height and width > 32:
        splits.append((QT, False))
    if width == height and width == 32:
        splits += [(BT_H, True), (BT_V, True)]
    return True, splits


def chain_preset(width, height):
    return True, ([(QT, False)] if width == height and width > 32 else [])


def hevc_preset(width, height):
    return width <= 64, ([(QT, False)] if width == height and width > 16 else [])


# random tables are drawn in the order of the first numbering, which had the residual contexts at 128 to 253,
# so that every context kept its drawn state, and every case its rates, when the entries were renumbered
FIRST_NUMBERING = [(0, 0, 33), (128, 33, 12), (150, 45, 2), (160, 47, 20), (192, 67, 20), (224, 87, 20),
                   (140, 128, 8), (152, 136, 2), (180, 138, 10), (212, 148, 10), (244, 158, 10)]


def draw_entries():
    entries = {}
    for first, entry, count in FIRST_NUMBERING:
        for k in range(count):
            entries[first + k] = entry + k
    spare = sorted(set(range(512)) - set(entries.values()))
    return [entries[first] if first in entries else spare.pop(0) for first in range(512)]


DRAW_ENTRIES = draw_entries()


def random_table(rng, hevc):
    table = [0] * 512
    for entry in DRAW_ENTRIES:
        top = rng.randrange(16) << 28
        if hevc:
            table[entry] = top | (rng.randrange(1 << 21) << 7) | (rng.randrange(2) << 6) | rng.randrange(63)
        else:
            q0 = rng.randrange(1024)
            q1 = min(16383, max(0, 16 * q0 + rng.randrange(-512, 512)))
            table[entry] = top | (rng.randrange(16) << 24) | (q1 << 10) | q0
    return table


def make_ctu(rng, preset, lam, hevc=False, packed=False):
    root = Node(0, 0, 0, 5, 5)
    build_tree(rng, root, preset, hevc, packed=packed)
    attach(root)
    return Ctu(root, lam)


# directed cases

def leaf(node, cls, dist, payload):
    candidate = Candidate(cls, dist, payload)
    node.items.append(candidate)
    return candidate


def big_group(level):
    return [(level, n & 1) for n in range(16)]


FINE_LAMBDA = (1 << 24) - 1
RACES = 8
SYNTAX_INC = {SPLIT_CU: 2, SPLIT_QT: 2, MTT_VERTICAL: 2, MTT_BINARY: 3, CU_SKIP: 2, PRED_MODE: 1,
              Y_CODED: 3, C_CODED: 2}


def sweep_ctu(payload, lam):
    """Sixteen one-candidate nodes at depth 4 under one depth-2 region, so that every slot codes the
    payload and every rate shows in a record."""
    root = Node(0, 0, 0, 5, 5)
    children = split_children(root, QT)
    regions = split_children(children[0], QT)
    quarters = split_children(regions[0], QT)
    for i, quarter in enumerate(quarters):
        cells = split_children(quarter, QT)
        for j, cell in enumerate(cells):
            leaf(cell, (i + j) % 3, 1000 + 4 * i + j, payload)
        quarter.items.append(Split(QT, cells))
    regions[0].items.append(Split(QT, quarters))
    children[0].items.append(Split(QT, regions))
    root.items.append(Split(QT, children))
    return Ctu(root, lam)


SWEEP_VALUES = [0, 1, 2, 3, 4, 5, 7, 40]


def syntax_sweep(rng):
    """Every kind at every element position with each of the sweep's values, below, at and above cmax."""
    payload = []
    for b in range(16 * len(SWEEP_VALUES)):
        elements = []
        for i in range(12):
            kind = (b + 5 * i) % 16
            value = SWEEP_VALUES[(b // 16 + i) % len(SWEEP_VALUES)]
            elements.append((kind, rng.randint(0, SYNTAX_INC.get(kind, 0)), value))
        payload.append(syntax_payload(elements))
    return payload


def residual_sweep(rng, beats):
    """Groups of small levels with escapes at every position, for a range of Rice parameters and prefixes."""
    payload = []
    for b in range(beats):
        levels = []
        for n in range(16):
            level = rng.choice((0, 0, 0, 1, 1, 2, 3))
            if rng.random() < 0.35:
                level = 4 + int(2 ** rng.uniform(0, 8))
            levels.append((level, rng.randrange(2)))
        payload.append(residual_payload(b & 1, rng.randrange(8), rng.randrange(8), rng.randrange(2),
                                        rng.randrange(2), levels))
    return payload


HEVC_SWEEP_CONTEXTS = [(SPLIT_CU, 0), (SPLIT_CU, 1), (SPLIT_CU, 2), (SPLIT_QT, 0), (SPLIT_QT, 1), (SPLIT_QT, 2),
                       (MTT_VERTICAL, 0), (MTT_VERTICAL, 1), (MTT_VERTICAL, 2), (MTT_BINARY, 0),
                       (MTT_BINARY, 1), (MTT_BINARY, 2)]


def hevc_state_sweep(entry):
    """One-bin flags that climb each of twelve contexts to every HEVC state and code an LPS there,
    so that every entry of both cost tables is used."""
    coder = Coder(list(entry), True)
    plans = []
    for i, (kind, inc) in enumerate(HEVC_SWEEP_CONTEXTS):
        plans.append([t for t in range(63) if t % 12 == i])
    payload = []
    while any(plans):
        elements = []
        for i, (kind, inc) in enumerate(HEVC_SWEEP_CONTEXTS):
            context = ELEMENTS[kind][2] + inc
            state, mps = coder.table[context] & 63, (coder.table[context] >> 6) & 1
            if not plans[i]:
                value = mps
            elif state == plans[i][0]:
                value = 1 - mps
                plans[i].pop(0)
            else:
                value = mps if state < plans[i][0] else 1 - mps
            elements.append((kind, inc, value))
        word = syntax_payload(elements)
        code_beat(coder, word)
        payload.append(word)
    return payload


def corner_ctus(rng):
    ctus = []

    # same-context bins at distances 1, 2 and 3
    root = Node(0, 0, 0, 5, 5)
    distance_one = [syntax_payload([(CU_SKIP, 0, v & 1) for v in range(12)]),
                    syntax_payload([(QP_DELTA, 0, 5 + v) for v in range(12)])]
    distance_two = [syntax_payload([(SPLIT_CU, 0, v & 1) if v % 2 == 0 else (SPLIT_QT, 0, (v >> 1) & 1)
                                    for v in range(12)])]
    distance_three = [syntax_payload([[(SPLIT_CU, 1, v & 1), (SPLIT_QT, 1, 1), (MTT_VERTICAL, 1, 0)][v % 3]
                                      for v in range(12)])]
    bypass_between = [syntax_payload([(MERGE_IDX, 0, 4), (MERGE_IDX, 0, 5)] * 6)]
    leaf(root, 0, 1000, distance_one + distance_two + distance_three + bypass_between)
    residual = [residual_payload(0, 0, 0, 0, 0, [(1 + (n % 3), n & 1) for n in range(16)]),
                residual_payload(0, 1, 0, 1, 0, [(2 if n % 2 else 0, 0) for n in range(16)]),
                residual_payload(1, 0, 0, 0, 0, [(3, 1)] * 16)]
    leaf(root, 1, 900, residual * 3)
    ctus.append(Ctu(root, 7680))

    # all-zero groups, escape codes and suffixes
    root = Node(0, 0, 0, 5, 5)
    zeros = [residual_payload(c, x, y, x & 1, y & 1, [(0, 0)] * 16)
             for c in (0, 1) for x in range(8) for y in range(2)]
    leaf(root, 0, 5000, zeros)
    escapes = []
    for level_set in ([4, 5, 6, 7, 8, 9, 12, 13], [20, 21, 40, 41, 100, 101, 4094, 4095],
                      [4095] * 8, [17, 18, 19, 33, 34, 35, 66, 67]):
        coefficients = [(level_set[n % 8], n & 1) for n in range(16)]
        escapes.append(residual_payload(0, 3, 2, 1, 1, coefficients))
        escapes.append(residual_payload(1, 7, 7, 0, 0, coefficients))
    single = [[(0, 0)] * 16 for _ in range(4)]
    for n, level in ((0, 4095), (15, 4095), (5, 9), (10, 6)):
        single[n % 4][n] = (level, 1)
    escapes += [residual_payload(0, 0, 0, 0, 0, s) for s in single]
    suffixes = [syntax_payload([(QP_DELTA, 0, v) for v in (0, 4, 5, 6, 7, 20, 100, 16383, 1, 2, 3, 12)]),
                syntax_payload([(MVD_MINUS2, 0, v) for v in (0, 1, 2, 3, 5, 6, 100, 1000, 8191, 16383, 13, 14)]),
                syntax_payload([(MVD_GREATER, i % 2, i % 3) for i in range(12)]),
                syntax_payload([(MPM_IDX, 0, v) for v in (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 16383, 2)]),
                syntax_payload([(CHROMA_MODE, 3, v) for v in (0, 1, 2, 3, 4, 5, 0, 4, 1, 9, 2, 3)]),
                syntax_payload([(kind, 3, 1) for kind in range(12)]),
                syntax_payload([])]
    leaf(root, 1, 4000, escapes + suffixes)
    ctus.append(Ctu(root, 7680))

    # split that wins against a rate above 2^32
    root = Node(0, 0, 0, 5, 5)
    heavy = [residual_payload(0, i % 8, (i // 8) % 8, 1, 1, big_group(4095)) for i in range(360)]
    leaf(root, 0, 0, heavy)
    children = split_children(root, QT)
    for i, child in enumerate(children):
        leaf(child, 1, 10000 + i,
             [syntax_payload([(CU_SKIP, 0, 1), (MERGE_IDX, 0, i)])] +
             [residual_payload(0, 0, 0, 0, 0, big_group(4095)) for _ in range(40)])
    root.items.append(Split(QT, children))
    ctus.append(Ctu(root, 256))

    # sixteen open tags, one node below the chain
    root = Node(0, 0, 0, 5, 5)
    children = split_children(root, QT)
    for child in children:
        grandchildren = split_children(child, QT)
        for region in grandchildren:
            quarters = split_children(region, QT)
            if region is grandchildren[0] and child is children[0]:
                for quarter in quarters:
                    if quarter is quarters[0]:
                        for i in range(16):
                            payload = [residual_payload(i & 1, j % 4, 0, 0, 0, [(j % 3, 0), (1, 1)] + [(0, 0)] * 14)
                                       for j in range(6 + i % 3)]
                            leaf(quarter, i % 3, 300 + 7 * i, payload)
                    else:
                        leaf(quarter, 0, 100, [syntax_payload([(CU_SKIP, 1, 0)])])
                region.items.append(Split(QT, quarters))
            else:
                leaf(region, 1, 500, [syntax_payload([(CU_SKIP, 2, 1), (MERGE_IDX, 0, 1)])])
        child.items.append(Split(QT, grandchildren))
    root.items.append(Split(QT, children))
    ctus.append(Ctu(root, 7680))

    # nodes with no candidates
    root = Node(0, 0, 0, 5, 5)
    children = split_children(root, QT)
    for i, child in enumerate(children):
        if i == 1:
            continue
        if i == 2:
            grandchildren = split_children(child, BT_H)
            leaf(grandchildren[0], 0, 2000, [syntax_payload([(CU_SKIP, 0, 0), (Y_CODED, 0, 0)])])
            child.items.append(Split(BT_H, grandchildren))
            continue
        leaf(child, 1, 3000 + i, [syntax_payload([(CU_SKIP, 0, 1), (MERGE_IDX, 0, 0)])])
    root.items.append(Split(QT, children))
    ctus.append(Ctu(root, 7680))

    # depth-0 node with nothing coded
    ctus.append(Ctu(Node(0, 0, 0, 5, 5), 7680))

    # every slot through the syntax and residual coders
    ctus.append(sweep_ctu(syntax_sweep(rng) + residual_sweep(rng, 64), FINE_LAMBDA))

    # the chain after an empty CTU
    root = Node(0, 0, 0, 5, 5)
    leaf(root, 0, 100, [syntax_payload([(CU_SKIP, 0, 0)] * 12)])
    ctus.append(Ctu(root, 7680))

    for ctu in ctus:
        attach(ctu.root)
    return ctus


def probe_payload(rng):
    kinds = rng.sample(range(15), 12)
    syntax = syntax_payload([(kind, rng.randint(0, SYNTAX_INC.get(kind, 0)), rng.randrange(7)) for kind in kinds])
    groups = [residual_payload(chroma, rng.randrange(4), rng.randrange(4), rng.randrange(2), rng.randrange(2),
                               [(rng.choice((0, 0, 1, 1, 2, 3, 6)), rng.randrange(2)) for _ in range(16)])
              for chroma in (0, 1)]
    return [syntax] + groups


def protocol_ctus(rng, table):
    ctus = []
    tiny = lambda i: [syntax_payload([(CU_SKIP, i % 3, i & 1), (MERGE_IDX, 0, i % 6)])]

    # saves that a restore of the same table follows at once, and table reuse
    root = Node(0, 0, 0, 5, 5)
    leaf(root, 0, 900000, tiny(0))
    children = split_children(root, QT)
    for i, child in enumerate(children):
        leaf(child, 1, 200000 + i, tiny(i))
        grandchildren = split_children(child, QT)
        for j, region in enumerate(grandchildren):
            for k in range(3):
                leaf(region, k % 3, 40000 + 13 * j + k, tiny(j + k))
        child.items.append(Split(QT, grandchildren))
    root.items.append(Split(QT, children))
    ctus.append(Ctu(root, 7680))

    # restores of one table joining a pass at different times
    root = Node(0, 0, 0, 5, 5)
    children = split_children(root, QT)
    for i, child in enumerate(children):
        grandchildren = split_children(child, QT)
        for j, region in enumerate(grandchildren):
            leaf(region, 0, 30000 + j, tiny(j))
            for kind in (BT_H, BT_V):
                halves = split_children(region, kind)
                for h, half in enumerate(halves):
                    length = 1 + (h + j + i) % 4
                    leaf(half, 1, 14000 + h, [residual_payload(0, 0, 0, 0, 0, [(1, 0)] * 16)] * length)
                region.items.append(Split(kind, halves))
        child.items.append(Split(QT, grandchildren))
    root.items.append(Split(QT, children))
    ctus.append(Ctu(root, 7680))

    # sixteen open candidates at depths 0 to 2
    root = Node(0, 0, 0, 5, 5)
    for i in range(8):
        leaf(root, i % 3, 500000 + i, [residual_payload(0, i % 8, 0, 0, 0, [(1, 0)] * 16)] * 4)
    children = split_children(root, QT)
    for i, child in enumerate(children):
        count = 8 if i == 0 else 2
        for k in range(count):
            leaf(child, k % 3, 100000 + k, [residual_payload(1, k % 8, 0, 0, 0, [(2, 1)] * 16)] * 3)
    root.items.append(Split(QT, children))
    ctus.append(Ctu(root, 7680))

    # a root leaf whose last beat waits behind the first child of its split
    root = Node(0, 0, 0, 5, 5)
    late = leaf(root, 0, 3 << 20, probe_payload(rng))
    children = split_children(root, QT)
    for i, child in enumerate(children):
        first = leaf(child, 1, (1 << 20) + i, probe_payload(rng))
        if i == 0:
            late.hold_for = first
    root.items.append(Split(QT, children))
    ctus.append(Ctu(root, FINE_LAMBDA))

    # sixteen open candidates at depths 0 to 2 that take every table, with the winners moved around.
    # Save tables go out lowest first in the order of the rates, so the lengths are drawn to spread
    # the winners' tables over the store. The next node's first header goes to the slot that already
    # holds the table, so the last of three wins there, to show a table read back from the store.
    def racer(node, cls, dist, wins):
        payload = probe_payload(rng)
        return leaf(node, cls, dist, payload + payload[1:] * rng.randrange(4))

    races = [(5, 4, 4, 1), (0, None, 1, 0), (3, 0, None, 1), (2, 3, 0, 0)]
    races += [(rng.randrange(6), rng.choice((None, 0, 1, 2, 3, 4)), rng.choice((None, 0, 1, 2, 3, 4)),
               rng.randrange(2)) for _ in range(RACES - len(races))]
    for root_best, child_best, region_best, split_wins in races:
        root = Node(0, 0, 0, 5, 5)
        for i in range(6):
            racer(root, i % 3, (1 << 33 if split_wins else 1 << 20) + (0 if i == root_best else 1 << 31),
                  i == root_best)
        children = split_children(root, QT)
        for i, child in enumerate(children):
            if i in (1, 3):
                for k in range(3 if i == 1 else 1):
                    leaf(child, 1, (1 << 20) + ((2 - k) << 28), probe_payload(rng))
                continue
            if i == 2:
                child_best, region_best = rng.choice((None, 0, 2, 4)), rng.choice((None, 1, 3))
            for k in range(5):
                losing = child_best is not None and k != child_best
                racer(child, k % 3, (1 << 20 if child_best is not None else 1 << 30) + (1 << 30 if losing else 0),
                      k == child_best)
            regions = split_children(child, QT)
            for j, region in enumerate(regions):
                for k in range(5 if j == 0 else 3 if j == 1 else 1):
                    losing = j == 0 and region_best is not None and k != region_best
                    racer(region, k % 3, (1 << 20) + (1 << 30 if losing else 0) + ((2 - k) << 28 if j == 1 else 0),
                          j == 0 and k == region_best)
            child.items.append(Split(QT, regions))
        root.items.append(Split(QT, children))
        ctus.append(Ctu(root, FINE_LAMBDA))

    # equal costs, the earlier candidate's rate arriving last
    root = Node(0, 0, 0, 5, 5)
    ties = [(leaf(root, 0, 1 << 24, probe_payload(rng) * 2), leaf(root, 1, 0, probe_payload(rng)[:1]))]
    leaf(root, 2, 1 << 30, probe_payload(rng))
    children = split_children(root, QT)
    ties.append((leaf(children[0], 0, 1 << 24, probe_payload(rng) * 2),
                 leaf(children[0], 1, 0, probe_payload(rng)[:1])))
    for child in children[1:]:
        leaf(child, 1, 1 << 32, probe_payload(rng))
    root.items.append(Split(QT, children))
    for ctu in ctus:
        attach(ctu.root)
    serialize(ctus)
    _, entry = evaluate_ctus(ctus, table, False)
    for earlier, later in ties:
        run_candidate(earlier, entry, False, 7680)
        run_candidate(later, entry, False, 7680)
        later.dist = earlier.cost - ((7680 * later.rate) >> 23)
    ctus.append(Ctu(root, 7680))

    # initial states written again after an empty CTU, whose record comes while the lanes still load
    root = Node(0, 0, 0, 5, 5)
    root.items.append(Split(QT, split_children(root, QT)))
    ctus.append(Ctu(root, 7680))
    root = Node(0, 0, 0, 5, 5)
    leaf(root, 0, 1 << 20, probe_payload(rng))
    children = split_children(root, QT)
    for i, child in enumerate(children):
        leaf(child, 1, (1 << 18) + i, probe_payload(rng))
    root.items.append(Split(QT, children))
    ctus.append(Ctu(root, FINE_LAMBDA, init_table=random_table(rng, False)))

    for ctu in ctus:
        attach(ctu.root)
    return ctus


# cases

def write_hex(path, words, digits):
    with open(path, 'w') as handle:
        for word in words:
            handle.write('%0*x\n' % (digits, word))


def write_case(folder, name, ctus, table, hevc, max_open=16, seed=None):
    beats = serialize(ctus, max_open, seed)
    records, _ = evaluate_ctus(ctus, table, hevc)
    if len(ctus) > 16:
        raise RuntimeError('a case holds 16 CTUs at most')
    lambdas = [ctu.lam for ctu in ctus] + [0] * (16 - len(ctus))
    rewritten = [k for k, ctu in enumerate(ctus) if ctu.init_table is not None]
    if len(rewritten) > 1 or rewritten == [0]:
        raise RuntimeError('initial states may be rewritten once, ahead of a later CTU')
    meta = [len(beats), len(records), 1 if hevc else 0, len(ctus)] + lambdas + rewritten[:1] + [0] * (1 - len(rewritten))
    tables = table + (ctus[rewritten[0]].init_table if rewritten else [])
    write_hex(os.path.join(folder, name + '.beats.hex'), beats, 64)
    write_hex(os.path.join(folder, name + '.records.hex'), records, 16)
    write_hex(os.path.join(folder, name + '.table.hex'), tables, 8)
    write_hex(os.path.join(folder, name + '.meta.hex'), meta, 8)
    return beats, records


def generate(folder, seed, max_open, packed=False, reference_unpacked=False):
    os.makedirs(folder, exist_ok=True)
    summary = []

    rng = random.Random(seed)
    table = random_table(rng, False)
    # the reference CTU comes as the neighbour sends it, with runs of uncoded groups packed
    ctus = [make_ctu(rng, reference_preset, 7680, packed=not reference_unpacked)]
    beats, records = write_case(folder, 'reference', ctus, table, False, max_open)
    summary.append(('reference', ctus, beats, records))

    rng = random.Random(seed + 1)
    hevc_table = random_table(rng, True)
    ctus = [make_ctu(rng, hevc_preset, 5120, True, packed)]
    serialize(ctus)
    _, entry = evaluate_ctus(ctus, hevc_table, True)
    ctus.append(sweep_ctu(hevc_state_sweep(entry), FINE_LAMBDA))
    attach(ctus[-1].root)
    beats, records = write_case(folder, 'hevc', ctus, hevc_table, True, max_open)
    summary.append(('hevc', ctus, beats, records))

    rng = random.Random(seed + 2)
    ctus = [make_ctu(rng, small_preset, 7680, packed=packed)]
    beats, records = write_case(folder, 'small', ctus, table, False, max_open)
    summary.append(('small', ctus, beats, records))

    rng = random.Random(seed + 3)
    ctus = [make_ctu(rng, chain_preset, lam, packed=packed) for lam in (7680, 2560, 12800)]
    beats, records = write_case(folder, 'sequence', ctus, table, False, max_open, seed=seed + 3)
    summary.append(('sequence', ctus, beats, records))

    rng = random.Random(seed + 4)
    ctus = [make_ctu(rng, chain_preset, lam, packed=packed) for lam in (7680, 1280)]
    beats, records = write_case(folder, 'lambda', ctus, table, False, max_open)
    summary.append(('lambda', ctus, beats, records))

    rng = random.Random(seed + 5)
    ctus = corner_ctus(rng)
    beats, records = write_case(folder, 'corners', ctus, table, False, max_open)
    summary.append(('corners', ctus, beats, records))

    rng = random.Random(seed + 6)
    ctus = protocol_ctus(rng, table)
    beats, records = write_case(folder, 'protocol', ctus, table, False, max_open)
    summary.append(('protocol', ctus, beats, records))

    for name, ctus, beats, records in summary:
        rate_max = max(c.rate for ctu in ctus for c in ctu.root.candidates())
        line = '%-10s ctus %d beats %6d records %4d candidates %5d max rate %d' % (
            name, len(ctus), len(beats), len(records),
            sum(1 for ctu in ctus for _ in ctu.root.candidates()), rate_max)
        if packed:
            counts = port_counts(beats)
            line += ' packed %d (%d groups at most)' % (counts['packed'], counts['groups'])
        print(line)


# throughput bounds

def chain_elements(node, entry_key, elements, key_counter):
    """Map each candidate to the key of its entry table; return the node's best-table key."""
    for item in node.items:
        if isinstance(item, Candidate):
            elements.setdefault(entry_key, []).append(item)
            continue
        previous = None
        for i, child in enumerate(item.children):
            if child.depth <= CHAIN_DEPTH and i > 0:
                key_counter[0] += 1
                child_key = key_counter[0]
            else:
                child_key = entry_key
            chain_elements(child, child_key, elements, key_counter)


def bounds(ctu, slots):
    slot_count = LANES * slots
    candidates = list(ctu.root.candidates())
    cycles = sum(c.cycles for c in candidates)
    bins_bound = cycles / slot_count
    occupancy_bound = (cycles + RESTORE_CYCLES * len(candidates)) / slot_count
    early_bound = sum(max(RESTORE_CYCLES, c.cycles) for c in candidates) / slot_count

    elements = {}
    chain_elements(ctu.root, 0, elements, [0])
    restores = sum(math.ceil(len(members) / slots) for members in elements.values())
    saves = sum(1 for c in candidates if c.node.depth <= CHAIN_DEPTH)
    link_bound = max(restores, saves) / LANES * MOVE_CYCLES

    keys = sorted(elements)
    chain = sum(RESTORE_CYCLES + max(c.cycles for c in elements[key]) for key in keys)
    chain += SAVE_CYCLES * (len(keys) - 1)

    # regions follow one another, so each waits for the larger of its longest candidate and its slot load
    combined = {}
    for name, occupancy in (('combined', lambda c: c.cycles + RESTORE_CYCLES),
                            ('combined_early', lambda c: max(c.cycles, RESTORE_CYCLES))):
        total = SAVE_CYCLES * (len(keys) - 1)
        for key in keys:
            members = elements[key]
            load = sum(occupancy(c) for c in members) / slot_count
            total += RESTORE_CYCLES + max(max(c.cycles for c in members), load)
        combined[name] = total
    return {
        'candidates': len(candidates),
        'context_bins': sum(c.context_bins for c in candidates),
        'bypass_bins': sum(c.bypass_bins for c in candidates),
        'slot_cycles': cycles,
        'bins': bins_bound,
        'occupancy': occupancy_bound,
        'early': early_bound,
        'restores': restores,
        'saves': saves,
        'links': link_bound,
        'hops': len(keys) - 1,
        'chain': chain,
        'combined': combined['combined'],
        'combined_early': combined['combined_early'],
    }


def port_counts(beats):
    kinds = [field(word, 251, 250) for word in beats]
    packed = [word for word, kind in zip(beats, kinds) if kind == 1 and is_packed(word)]
    return {
        'beats': len(beats),
        'payload': kinds.count(1),
        'headers': kinds.count(0),
        'markers': kinds.count(2) + kinds.count(3),
        'packed': len(packed),
        'groups': max((min(field(word, 237, 233), PACKED_GROUPS) for word in packed), default=0),
    }


def node_order(node, nodes):
    for item in node.items:
        if isinstance(item, Split):
            for child in item.children:
                node_order(child, nodes)
    nodes.append(node)
    return nodes


def reference_run(seed, packed):
    rng = random.Random(seed)
    table = random_table(rng, False)
    ctu = make_ctu(rng, reference_preset, 7680, packed=packed)
    beats = serialize([ctu])
    records, _ = evaluate_ctus([ctu], table, False)
    return ctu, beats, records


def compare_packed(seed):
    plain, _, plain_records = reference_run(seed, False)
    ctu, beats, records = reference_run(seed, True)
    failures = []
    if port_counts(beats)['packed'] == 0:
        failures.append('no packed beat')
    plain_candidates = list(plain.root.candidates())
    candidates = list(ctu.root.candidates())
    if len(candidates) != len(plain_candidates) or len(records) != len(plain_records):
        failures.append('%d candidates and %d records against %d and %d' % (
            len(candidates), len(records), len(plain_candidates), len(plain_records)))
    pairs = list(zip(plain_candidates, candidates))
    for i, (a, b) in enumerate(pairs):
        if (a.rate, a.context_bins, a.bypass_bins, a.cycles, a.cost) != \
                (b.rate, b.context_bins, b.bypass_bins, b.cycles, b.cost):
            failures.append('candidate %d rate %d against %d' % (i, b.rate, a.rate))

    # tags are handed out in send order, so a packed walk can give the same winner another tag
    tag_mask = ~(0xF << 36)
    retagged = 0
    for i, (a, b) in enumerate(zip(plain_records, records)):
        if a & tag_mask != b & tag_mask:
            failures.append('record %d %016x against %016x' % (i, b, a))
        retagged += a != b

    # a leaf decision must name the tag of the first cheapest leaf in both walks
    for name, root, run_records in (('unpacked', plain.root, plain_records), ('packed', ctu.root, records)):
        for i, (node, record) in enumerate(zip(node_order(root, []), run_records)):
            leaves = [c for c in node.items if isinstance(c, Candidate)]
            if field(record, 42, 40) == 0 and min(leaves, key=lambda c: c.cost).tag != field(record, 39, 36):
                failures.append('%s record %d names tag %d' % (name, i, field(record, 39, 36)))
    for failure in failures[:10]:
        print('FAIL ' + failure)
    print('packed against unpacked: %d candidates, %d records, %d with another tag, %s' % (
        len(pairs), len(records), retagged, 'FAIL' if failures else 'PASS'))
    return 1 if failures else 0


def print_bounds(seed, packed=False):
    ctu, port, records = reference_run(seed, packed)
    nodes = len(records)
    candidates = list(ctu.root.candidates())
    beats = sum(len(c.payload) for c in candidates)
    print('nodes %d candidates %d payload beats %d' % (nodes, len(candidates), beats))
    counts = port_counts(port)
    print('port beats %d: payload %d (packed %d, %d groups at most), headers %d, markers %d' % (
        counts['beats'], counts['payload'], counts['packed'], counts['groups'], counts['headers'],
        counts['markers']))
    by_size = {}
    for c in candidates:
        key = '%dx%d' % (4 << c.node.lw, 4 << c.node.lh)
        entry = by_size.setdefault(key, [0, 0, 0])
        entry[0] += 1
        entry[1] += c.context_bins
        entry[2] += c.cycles
    for key in sorted(by_size, key=lambda k: -int(k.split('x')[0]) * int(k.split('x')[1])):
        count, bins, cycles = by_size[key]
        print('  %-7s candidates %4d context bins %7d mean %6.1f' % (key, count, bins, bins / count))
    for slots in (2, 3, 4, 5):
        b = bounds(ctu, slots)
        print('SLOTS %d: bins %d cycles, bins and restores %d (early issue %d), links %d '
              '(%d restores, %d saves), chain %d (%d hops), combined %d (early issue %d)' % (
                  slots, round(b['bins']), round(b['occupancy']), round(b['early']), round(b['links']),
                  b['restores'], b['saves'], round(b['chain']), b['hops'], round(b['combined']),
                  round(b['combined_early'])))
    b = bounds(ctu, 4)
    print('context bins %d bypass bins %d slot cycles %d' % (b['context_bins'], b['bypass_bins'], b['slot_cycles']))
    residual = [p for c in candidates for p in c.payload if (p >> 248) & 1]
    groups = sum(min(field(p, 237, 233), PACKED_GROUPS) if is_packed(p) else 1 for p in residual)
    coded = sum(1 for p in residual if not is_packed(p) and not uncoded_group(p))
    print('residual beats %d, groups %d, coded %d (%.1f%%)' % (
        len(residual), groups, coded, 100.0 * coded / max(groups, 1)))
    wins = {}
    for r in records:
        wins[(r >> 40) & 7] = wins.get((r >> 40) & 7, 0) + 1
    print('choices', sorted(wins.items()))


# self-check of the cost tables and coder

def self_check():
    failures = []
    if VVC_COST[0] != 9 * 32768:
        failures.append('vvc_cost[0] %d' % VVC_COST[0])
    if VVC_COST[128] != round_nearest(-math.log2(128.5 / 256) * 32768):
        failures.append('vvc_cost[128]')
    if HEVC_LPS[0] != 32768 or HEVC_MPS[0] != 32768:
        failures.append('hevc cost at state 0')
    if exp_golomb_bins(0, 0) != 1 or exp_golomb_bins(1, 0) != 3 or exp_golomb_bins(3, 0) != 5:
        failures.append('EG0 length')
    if exp_golomb_bins(0, 1) != 2 or exp_golomb_bins(2, 1) != 4:
        failures.append('EG1 length')
    coder = Coder([0] * 512, True)
    coder.bin(0, 1)
    if coder.table[0] != 0x40 or coder.rate != HEVC_LPS[0]:
        failures.append('hevc mps flip at state 0')
    coder = Coder([(5 << 24) | (8192 << 10) | 512] * 512, False)
    coder.bin(7, 1)
    if coder.table[7] & 0x3FF != 512 - (512 >> 3) + (1023 >> 3):
        failures.append('vvc q0 update')
    if coder.rate != VVC_COST[(16 * 512 + 8192) >> 7]:
        failures.append('vvc cost')

    # packed beats against single-group beats
    rng = random.Random(1)
    groups = [(rng.randrange(8), rng.randrange(8), rng.randrange(2), rng.randrange(2)) for _ in range(PACKED_GROUPS)]
    for hevc in (False, True):
        table = random_table(rng, hevc)
        single, packed, capped = Coder(list(table), hevc), Coder(list(table), hevc), Coder(list(table), hevc)
        for chroma in (0, 1):
            for xg, yg, right, below in groups:
                code_beat(single, residual_payload(chroma, xg, yg, right, below, [(0, 0)] * 16))
            code_beat(packed, packed_payload(chroma, groups))
            code_beat(capped, packed_payload(chroma, groups) | (31 << 233))
        for name, coder in (('packed', packed), ('count 31', capped)):
            if (coder.table, coder.rate, coder.context_bins) != (single.table, single.rate, single.context_bins):
                failures.append('%s beat, hevc %d: rate %d against %d' % (name, hevc, coder.rate, single.rate))
        empty = Coder(list(table), hevc)
        code_beat(empty, packed_payload(1, []))
        if (empty.table, empty.rate, empty.context_bins) != (table, 0, 0):
            failures.append('packed beat of count 0, hevc %d' % hevc)

    # drawn 32x32 blocks packed after the draw, the second with runs of 30, 30 and 3
    table = random_table(rng, True)
    for share in (0.1, 0.0):
        blocks = [residual_beats(random.Random(5), 32, 32, 0, share, False, packed) for packed in (False, True)]
        coders = [Coder(list(table), True) for _ in blocks]
        for coder, block in zip(coders, blocks):
            for word in block:
                code_beat(coder, word)
        if len(blocks[1]) >= len(blocks[0]) or (coders[0].table, coders[0].rate) != (coders[1].table, coders[1].rate):
            failures.append('packed block at share %.1f: %d beats against %d, rate %d against %d' % (
                share, len(blocks[1]), len(blocks[0]), coders[1].rate, coders[0].rate))

    # entry numbering: the luma residual reaches exactly entries 33 to 106 and the chroma residual 128 to 167
    if sorted(DRAW_ENTRIES) != list(range(512)):
        failures.append('draw order is not a permutation of the entries')
    rng = random.Random(2)
    neighbours = [SCAN_INDEX[position] for position in TEMPLATE]
    for chroma, expected in ((0, set(range(33, 107))), (1, set(range(128, 168)))):
        coder = Coder([0] * 512, False)
        coder.trace = []
        # the DC coefficient of the first group is the only one at d = 0, so each of its classes is coded once
        for excess in range(5):
            levels = [4] + [0] * 15
            for n in neighbours[:excess]:
                levels[n] = 2
            code_group(coder, chroma, 0, 0, 0, excess & 1, levels)
        for i in range(200):
            fill = rng.random()
            levels = [rng.choice((1, 2, 4, 9)) if rng.random() < fill else 0 for _ in range(16)]
            code_group(coder, chroma, i % 3, i % 2, i & 1, 0, levels)
        reached = {context for context, _, _ in coder.trace}
        if reached != expected:
            failures.append('%s contexts: missing %s, outside %s' % (
                'chroma' if chroma else 'luma', sorted(expected - reached), sorted(reached - expected)))
    for failure in failures:
        print('FAIL ' + failure)
    print('self-check %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest='command', required=True)
    cases = sub.add_parser('cases', help='write the test cases')
    cases.add_argument('--out', default='tests/cases')
    cases.add_argument('--seed', type=int, default=2026)
    cases.add_argument('--open', type=int, default=16, help='open candidates at most, 4 x SLOTS')
    cases.add_argument('--packed', action='store_true', help='pack runs of uncoded groups in every drawn CTU')
    cases.add_argument('--reference-unpacked', action='store_true',
                       help='send the reference CTU one uncoded group a beat, for its cycle count only')
    throughput = sub.add_parser('bounds', help='print the throughput bounds of the reference CTU')
    throughput.add_argument('--seed', type=int, default=2026)
    throughput.add_argument('--packed', action='store_true',
                            help='pack runs of uncoded groups, and compare rates and records with the unpacked CTU')
    tables = sub.add_parser('tables', help='print the cost tables')
    sub.add_parser('check', help='check the cost tables and the coder')
    args = parser.parse_args()
    if args.command == 'cases':
        generate(args.out, args.seed, args.open, args.packed, args.reference_unpacked)
    elif args.command == 'bounds':
        print_bounds(args.seed, args.packed)
        if args.packed:
            return compare_packed(args.seed)
    elif args.command == 'tables':
        print('vvc_cost', VVC_COST)
        print('hevc_lps', HEVC_LPS)
        print('hevc_mps', HEVC_MPS)
    else:
        return self_check()
    return 0


if __name__ == '__main__':
    sys.exit(main())
