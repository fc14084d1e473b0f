#!/usr/bin/env python3
import argparse
import bisect
import os
import random
import sys

SLOPE_OFFSET = 59392
SLOPE_MAX = 65535
THRESHOLD_MAX = 65535
SEARCH_OUTCOMES = 65537
WINDOW_GROUPS = 64
GROUP_BLOCKS = 16
BALANCE_FLOOR = -(1 << 26)
BALANCE_BITS = 27
MISSING_ZERO_PLANES = 31
ADDRESS_MASK = (1 << 24) - 1

# Revisions after the netlist freeze. ECO A keeps the first point of a short
# block (CONTROL.KEEP_SHORT), ECO B counts windows over budget at 0x34.
REVISIONS = ("base", "eco_a", "eco_b")
SHORT_POINT = 16
MISS_COUNT_MAX = 255

REGISTERS = {
    "CONTROL": 0x00,
    "COMMAND": 0x04,
    "ALLOWANCE": 0x08,
    "BALANCE_CAP": 0x0C,
    "SLOT_COUNT": 0x10,
    "SLOT_STRIDE": 0x14,
    "SEG_BASE": 0x18,
    "DRAIN_CYCLES": 0x1C,
    "PORT_STATUS": 0x20,
    "CORE_STATUS": 0x24,
    "MISFRAMED": 0x28,
    "COMMITTED": 0x2C,
    "BALANCE": 0x30,
    "RESERVED_34": 0x34,
    "UPDATE_CYCLES": 0x38,
    "BUDGET_MISSES": 0x34,
}

CONFIG_FIELDS = {
    "CONTROL": (0x00000001, 0),
    "ALLOWANCE": (0x0000FFFF, 0),
    "BALANCE_CAP": (0x03FFFFFF, 0x3FFFFFF),
    "SLOT_COUNT": (0x00000FFF, 0),
    "SLOT_STRIDE": (0x00003FFF, 256),
    "SEG_BASE": (0x00FFFFFF, 0),
    "DRAIN_CYCLES": (0x0000FFFF, 512),
}


def default_config():
    return {name: reset for name, (mask, reset) in CONFIG_FIELDS.items()}


def config_fields(revision="base"):
    fields = dict(CONFIG_FIELDS)
    if revision != "base":
        fields["CONTROL"] = (0x00000003, 0)
    return fields


def keep_short_enabled(config, revision):
    return revision != "base" and bool(config["CONTROL"] >> 1 & 1)


def budget_misses(updates, reads):
    # Value of BUDGET_MISSES at each read, taken after the update index given, and
    # at the end. Every read clears the flag and the count.
    values = []
    count = 0
    position = 0
    for index in list(reads) + [len(updates) - 1]:
        for threshold, over_budget in updates[position:index + 1]:
            count += over_budget
        position = max(position, index + 1)
        values.append(min(count, MISS_COUNT_MAX) << 8 | int(count > 0))
        count = 0
    return values[:-1], values[-1]


def slot_count(config):
    return config["SLOT_COUNT"] or 4096


# LOG2 AND SLOPES

def lg(x):
    if x < 1:
        raise ValueError("lg of %d" % x)
    e = x.bit_length() - 1
    return 256 * e + ((x << 8) >> e) - 256


def slope(distortion_step, length_step):
    return min(lg(distortion_step) - lg(length_step) + SLOPE_OFFSET, SLOPE_MAX)


def hull_slopes(lengths, distortions):
    hull = []
    for k in range(4):
        if (k == 1 and lengths[0] == 0) or (k == 3 and lengths[2] == 0):
            continue
        while True:
            if hull:
                top = hull[-1][0]
                length_p, distortion_p = lengths[top], distortions[top]
            else:
                length_p, distortion_p = 0, 0
            if lengths[k] <= length_p or distortions[k] <= distortion_p:
                break
            s = slope(distortions[k] - distortion_p, lengths[k] - length_p)
            if hull and s >= hull[-1][1]:
                hull.pop()
                continue
            hull.append((k, s))
            break
    slopes = [0, 0, 0, 0]
    for k, s in hull:
        slopes[k] = s
    return slopes


# RECORDS

class Record:
    def __init__(self, beats, misframed):
        self.beats = beats
        self.misframed = misframed
        self.malformed = False
        self.first = False
        self.slot = 0
        if len(beats) >= 2:
            self.first = bool(beats[1] >> 63 & 1)
            self.slot = beats[1] >> 48 & 0xFFF
        if not misframed:
            beat0, beat1, beat2 = beats[:3]
            self.cc_length = beat0 & 0xFFFF
            self.cr_length = beat0 >> 16 & 0xFFFF
            self.fc_length = beat0 >> 32 & 0xFFFF
            self.fr_length = beat0 >> 48 & 0xFFFF
            self.cc_distortion = beat1 & 0xFFFFFF
            self.cr_distortion = beat1 >> 24 & 0xFFFFFF
            self.fc_distortion = beat2 & 0xFFFFFF
            self.fr_distortion = beat2 >> 24 & 0xFFFFFF
            self.malformed = (self.cc_length + self.cr_length > 0xFFFF
                              or self.fc_length + self.fr_length > 0xFFFF)


def frame(beats):
    # A record that lacks rec_last on its third beat swallows every beat up to
    # and including the next one with rec_last, and counts once.
    records = []
    current = []
    dropping = False
    for data, last in beats:
        if dropping:
            if last:
                dropping = False
            continue
        current.append(data)
        if last and len(current) < 3:
            records.append(Record(current, True))
            current = []
        elif len(current) == 3:
            if last:
                records.append(Record(current, False))
            else:
                records.append(Record(current, True))
                dropping = True
            current = []
    return records, len(current) > 0 or dropping


class Block:
    def __init__(self, record, slot):
        self.slot = slot
        self.empty = record.misframed or record.malformed
        if self.empty:
            self.segments = (0, 0, 0, 0)
            self.lengths = [0, 0, 0, 0]
            self.slopes = [0, 0, 0, 0]
            return
        r = record
        self.segments = (r.cc_length, r.cr_length, r.fc_length, r.fr_length)
        self.lengths = [r.cc_length, r.cc_length + r.cr_length,
                        r.fc_length, r.fc_length + r.fr_length]
        distortions = [r.cc_distortion, r.cc_distortion + r.cr_distortion,
                       r.fc_distortion, r.fc_distortion + r.fr_distortion]
        self.slopes = hull_slopes(self.lengths, distortions)

    def short_first(self):
        return 0 < self.lengths[0] < SHORT_POINT

    def selected(self, threshold, keep_short=False):
        # With KEEP_SHORT a short point 0 replaces no point and any kept point shorter than
        # itself, whether or not it is on the hull
        floor = max(threshold, 1)
        point = next((k for k in (3, 2, 1, 0) if self.slopes[k] >= floor), None)
        if keep_short and threshold <= THRESHOLD_MAX and self.short_first():
            if point is None or self.lengths[point] < self.lengths[0]:
                return 0
        return point

    def selected_length(self, threshold, keep_short=False):
        k = self.selected(threshold, keep_short)
        return 0 if k is None else self.lengths[k]


# THRESHOLD SEARCH

def window_length(blocks, threshold, keep_short=False):
    if threshold > THRESHOLD_MAX:
        return 0
    return sum(block.selected_length(threshold, keep_short) for block in blocks)


class Window:
    # L(t) from the hull steps of every block, sorted by slope. Kept points form
    # a prefix of each hull, so L(t) is the sum of the steps of slope max(t, 1) or more.
    # With keep_short, a short block starts with a step of L0 at 65,535, and hull points
    # no longer than L0 add nothing.
    def __init__(self, blocks, keep_short=False):
        steps = []
        for block in blocks:
            previous = 0
            if keep_short and block.short_first():
                previous = block.lengths[0]
                steps.append((THRESHOLD_MAX, previous))
            for k in range(4):
                if block.slopes[k] and block.lengths[k] > previous:
                    steps.append((block.slopes[k], block.lengths[k] - previous))
                    previous = block.lengths[k]
        steps.sort()
        self.slopes = [s for s, _ in steps]
        self.above = [0] * (len(steps) + 1)
        for i in range(len(steps) - 1, -1, -1):
            self.above[i] = self.above[i + 1] + steps[i][1]

    def length(self, threshold):
        if threshold > THRESHOLD_MAX:
            return 0
        return self.above[bisect.bisect_left(self.slopes, max(threshold, 1))]


def pass_count(thresholds):
    base = thresholds + 1
    passes = 1
    while base ** passes < SEARCH_OUTCOMES:
        passes += 1
    return passes


def search(window, budget, thresholds):
    base = thresholds + 1
    passes = pass_count(thresholds)
    low = 0
    step = base ** (passes - 1)
    for _ in range(passes):
        over = 0
        for j in range(1, thresholds + 1):
            probe = low + j * step - 1
            if window.length(probe) > budget:
                over += 1
        low += over * step
        step //= base
    return low


# UPDATE LOOP

class Update:
    def __init__(self, budget, outcome, window):
        self.budget = budget
        self.outcome = outcome
        self.threshold = min(outcome, THRESHOLD_MAX)
        self.over_budget = int(outcome > THRESHOLD_MAX)
        self.length = window.length(outcome)
        self.length_below = window.length(outcome - 1) if outcome else None
        self.points = []
        self.committed_bytes = 0
        self.balance = 0


def updates(blocks, allowance, cap, thresholds, window_budget=None, keep_short=False):
    # Every complete group moves in and, once the window is full, takes its own
    # update. With window_budget set, each search gets that constant budget
    # instead of the balance (the scheme the running balance replaced).
    balance = 0
    result = []
    for group in range(len(blocks) // GROUP_BLOCKS):
        balance = min(balance + GROUP_BLOCKS * allowance, cap)
        if group < WINDOW_GROUPS - 1:
            continue
        first = (group - WINDOW_GROUPS + 1) * GROUP_BLOCKS
        window = Window(blocks[first:(group + 1) * GROUP_BLOCKS], keep_short)
        budget = max(balance, 0) if window_budget is None else window_budget
        update = Update(budget, search(window, budget, thresholds), window)
        for block in blocks[first:first + GROUP_BLOCKS]:
            point = block.selected(update.threshold, keep_short)
            update.points.append((block, point))
            update.committed_bytes += 0 if point is None else block.lengths[point]
        balance = max(balance - update.committed_bytes, BALANCE_FLOOR)
        update.balance = balance
        result.append(update)
    return result


# COMMIT RECORDS

def ceil8(x):
    return (x + 7) >> 3


def commit_record(block, point, last_of_flush):
    cc, cr, fc, fr = block.segments
    cleanup = refinement = 0
    offset = 0
    passes = 0
    coarse = 0
    if point is not None:
        if point <= 1:
            cleanup = cc
            offset = 1
            coarse = 1
            if point == 1:
                refinement = cr
        else:
            cleanup = fc
            offset = 1 + ceil8(cc) + ceil8(cr)
            if point == 3:
                refinement = fr
        passes = 1 if point in (0, 2) else 2
    word_a = cleanup | refinement << 16
    word_b = (offset | passes << 14 | coarse << 16 | (block.slot & 0xFFF) << 17
              | int(last_of_flush) << 29)
    return word_a, word_b


def decode_commit(word_a, word_b):
    return {
        "cleanup": word_a & 0xFFFF,
        "refinement": word_a >> 16 & 0xFFFF,
        "offset": word_b & 0x3FFF,
        "passes": word_b >> 14 & 3,
        "coarse": word_b >> 16 & 1,
        "slot": word_b >> 17 & 0xFFF,
        "flush_last": word_b >> 29 & 1,
    }


# SEGMENT BUFFER

def segment_word(address):
    a = address & ADDRESS_MASK
    low = (a * 0x9E3779B1) & 0xFFFFFFFF
    high = ((a ^ 0x5A5A5A) * 0x85EBCA77) & 0xFFFFFFFF
    return high << 32 | low


class SegmentBuffer:
    def __init__(self, config, descriptors):
        self.base = config["SEG_BASE"]
        self.stride = config["SLOT_STRIDE"]
        self.descriptor_at = {}
        for slot in range(slot_count(config)):
            value = descriptors[slot] if slot < len(descriptors) else 0
            self.descriptor_at[self.slot_address(slot)] = value

    def slot_address(self, slot):
        return (self.base + slot * self.stride) & ADDRESS_MASK

    def word(self, address):
        address &= ADDRESS_MASK
        if address in self.descriptor_at:
            return self.descriptor_at[address]
        return segment_word(address)

    def descriptor(self, slot):
        return self.word(self.slot_address(slot))

    def read_bytes(self, slot, word_offset, count):
        start = self.slot_address(slot) + word_offset
        data = bytearray()
        for i in range(ceil8(count)):
            data += self.word(start + i).to_bytes(8, "little")
        return bytes(data[:count])


def decode_descriptor(value):
    return {
        "zero_planes": value & 0x1F,
        "x": value >> 26 & 7,
        "y": value >> 29 & 7,
        "band_end": value >> 32 & 1,
        "precinct_end": value >> 33 & 1,
        "tile_part_end": value >> 34 & 1,
    }


# PACKET HEADER

class HeaderWriter:
    def __init__(self):
        self.data = bytearray()
        self.current = 0
        self.count = 0
        self.width = 8
        self.stuffed = 0

    def bit(self, value):
        self.current = self.current << 1 | (value & 1)
        self.count += 1
        if self.count == self.width:
            self._emit()

    def bits(self, value, width):
        for i in range(width - 1, -1, -1):
            self.bit(value >> i & 1)

    def _emit(self):
        if self.width == 7:
            self.stuffed += 1
        self.data.append(self.current)
        self.width = 7 if self.current == 0xFF else 8
        self.current = 0
        self.count = 0

    def finish(self):
        if self.count:
            self.current <<= self.width - self.count
            self.count = self.width
            self._emit()
        self.trailing_zero = bool(self.data and self.data[-1] == 0xFF)
        if self.trailing_zero:
            self.data.append(0x00)
        return bytes(self.data)


class TagTree:
    def __init__(self, width, height, leaves, fill):
        self.levels = []
        grid = [[leaves.get((x, y), fill) for x in range(width)] for y in range(height)]
        while True:
            self.levels.append({
                "values": grid,
                "low": [[0] * len(grid[0]) for _ in grid],
                "known": [[False] * len(grid[0]) for _ in grid],
            })
            if len(grid) == 1 and len(grid[0]) == 1:
                break
            next_width = (len(grid[0]) + 1) // 2
            next_height = (len(grid) + 1) // 2
            grid = [[min(grid[yy][xx]
                         for yy in range(2 * y, min(2 * y + 2, len(grid)))
                         for xx in range(2 * x, min(2 * x + 2, len(grid[0]))))
                     for x in range(next_width)] for y in range(next_height)]

    def code(self, x, y, threshold, writer):
        low = 0
        for level in range(len(self.levels) - 1, -1, -1):
            node = self.levels[level]
            nx, ny = x >> level, y >> level
            if low > node["low"][ny][nx]:
                node["low"][ny][nx] = low
            else:
                low = node["low"][ny][nx]
            while low < threshold:
                if low >= node["values"][ny][nx]:
                    if not node["known"][ny][nx]:
                        writer.bit(1)
                        node["known"][ny][nx] = True
                    break
                writer.bit(0)
                low += 1
            node["low"][ny][nx] = low


def packet(blocks, statistics):
    # blocks: list of (commit fields, descriptor fields, band index) in arrival order
    writer = HeaderWriter()
    included = [b for b in blocks if b[0]["passes"]]
    if not included:
        writer.bit(0)
        header = writer.finish()
        statistics["empty_packets"] += 1
        return header, []

    writer.bit(1)
    bands = []
    for commit, descriptor, band in blocks:
        if not bands or bands[-1][0] != band:
            bands.append((band, []))
        bands[-1][1].append((commit, descriptor))

    for _, members in bands:
        width = 1 + max(d["x"] for _, d in members)
        height = 1 + max(d["y"] for _, d in members)
        inclusion_leaves = {}
        zero_plane_leaves = {}
        for commit, descriptor in members:
            position = (descriptor["x"], descriptor["y"])
            if position in inclusion_leaves:
                raise ValueError("two blocks at %s in one band" % (position,))
            inclusion_leaves[position] = 0 if commit["passes"] else 1
            zero_planes = descriptor["zero_planes"]
            if commit["passes"] and commit["coarse"]:
                zero_planes += 1
            zero_plane_leaves[position] = zero_planes
        inclusion = TagTree(width, height, inclusion_leaves, 1)
        zero_plane_tree = TagTree(width, height, zero_plane_leaves, MISSING_ZERO_PLANES)
        for commit, descriptor in members:
            x, y = descriptor["x"], descriptor["y"]
            inclusion.code(x, y, 1, writer)
            if not commit["passes"]:
                continue
            zero_plane_tree.code(x, y, 1 << 30, writer)
            cleanup = commit["cleanup"]
            refinement = commit["refinement"]
            if commit["passes"] == 1:
                writer.bit(0)
                lblock = max(3, cleanup.bit_length())
            else:
                writer.bits(0b1100, 4)
                lblock = max(3, cleanup.bit_length(), refinement.bit_length() - 1)
            for _ in range(lblock - 3):
                writer.bit(1)
            writer.bit(0)
            writer.bits(cleanup, lblock)
            if commit["passes"] == 2:
                writer.bits(refinement, lblock + 1)
            statistics["max_lblock"] = max(statistics["max_lblock"], lblock)

    header = writer.finish()
    statistics["stuffed_bytes"] += writer.stuffed
    statistics["trailing_zero"] += int(writer.trailing_zero)
    body = [(commit, descriptor) for commit, descriptor, _ in blocks if commit["passes"]]
    return header, body


# CORE

class Result:
    def __init__(self):
        self.updates = []
        self.searches = []
        self.commits = []
        self.words = []
        self.pending = b""
        self.status = {}
        self.blocks = 0
        self.statistics = {
            "empty_packets": 0,
            "stuffed_bytes": 0,
            "trailing_zero": 0,
            "max_lblock": 0,
            "packets": 0,
            "tile_parts": 0,
            "included": 0,
            "selected_bytes": 0,
        }


def words_of(data, last):
    words = []
    for i in range(0, len(data), 8):
        chunk = data[i:i + 8]
        keep = (1 << len(chunk)) - 1
        value = int.from_bytes(chunk.ljust(8, b"\0"), "little")
        words.append((value, keep, int(last and i + 8 >= len(data))))
    return words


class Core:
    def __init__(self, config, descriptors, thresholds=7, revision="base"):
        if not 6 <= thresholds <= 14:
            raise ValueError("THRESHOLDS must be 6 to 14")
        if revision not in REVISIONS:
            raise ValueError("unknown revision %s" % revision)
        self.config = dict(config)
        self.thresholds = thresholds
        self.revision = revision
        self.keep_short = keep_short_enabled(self.config, revision)
        self.memory = SegmentBuffer(self.config, descriptors)

    def run(self, beats, flush, miss_reads=()):
        result = Result()
        config = self.config
        count = slot_count(config)

        # framing and the tile-part start
        records, unfinished = frame(beats)
        if unfinished:
            raise ValueError("the stream ends inside a record")
        blocks = []
        misframed = 0
        discarded = 0
        next_slot = None
        for record in records:
            if next_slot is None:
                if record.misframed or not record.first:
                    discarded += 1
                    continue
                next_slot = record.slot
            if record.misframed or record.malformed:
                misframed += 1
            blocks.append(Block(record, next_slot % count))
            next_slot = (next_slot + 1) % count
        result.blocks = len(blocks)

        # updates of complete groups
        commit_points = []
        threshold = 0
        over_budget = 0
        balance = 0
        schedule = updates(blocks, config["ALLOWANCE"], config["BALANCE_CAP"], self.thresholds,
                           keep_short=self.keep_short)
        for update in schedule:
            threshold, over_budget, balance = update.threshold, update.over_budget, update.balance
            result.updates.append((update.threshold, update.over_budget))
            result.searches.append((update.budget, update.length, update.length_below))
            commit_points += [(block, point, False) for block, point in update.points]
        committed = len(commit_points)

        # flush
        # The model has no timing, so every complete group, the last one too, has
        # had its own update before the flush commits start. That is the order the
        # flush keeps whenever the command arrives.
        if flush:
            rest = blocks[committed:]
            for i, block in enumerate(rest):
                commit_points.append((block, block.selected(threshold, self.keep_short),
                                      i == len(rest) - 1))
            committed = len(blocks)
            balance = 0

        for block, point, last in commit_points:
            result.commits.append(commit_record(block, point, last))
            if point is not None:
                result.statistics["included"] += 1
                result.statistics["selected_bytes"] += block.lengths[point]

        self.build_codestream(result)

        window_blocks = len(blocks) - committed
        result.status = {
            "CORE_STATUS": threshold << 16 | over_budget << 2 | int(window_blocks >= 1024) << 1,
            "MISFRAMED": min(discarded, 0xFFFF) << 16 | min(misframed, 0xFFFF),
            "COMMITTED": len(result.commits),
            "BALANCE": balance & ((1 << BALANCE_BITS) - 1),
        }
        result.miss_reads = []
        if self.revision == "eco_b":
            result.miss_reads, result.status["BUDGET_MISSES"] = budget_misses(result.updates,
                                                                              miss_reads)
        return result

    def build_codestream(self, result):
        tile_part = bytearray()
        precinct = []
        band = 0
        for word_a, word_b in result.commits:
            commit = decode_commit(word_a, word_b)
            descriptor = decode_descriptor(self.memory.descriptor(commit["slot"]))
            precinct.append((commit, descriptor, band))
            flush_last = commit["flush_last"]
            tile_part_end = descriptor["tile_part_end"] or flush_last
            precinct_end = descriptor["precinct_end"] or tile_part_end
            if descriptor["band_end"] or precinct_end:
                band += 1
            if not precinct_end:
                continue
            header, body = packet(precinct, result.statistics)
            result.statistics["packets"] += 1
            tile_part += header
            for commit_b, _ in body:
                tile_part += self.memory.read_bytes(commit_b["slot"], commit_b["offset"],
                                                    commit_b["cleanup"])
                tile_part += self.memory.read_bytes(commit_b["slot"],
                                                    commit_b["offset"] + ceil8(commit_b["cleanup"]),
                                                    commit_b["refinement"])
            precinct = []
            band = 0
            if tile_part_end:
                result.words += words_of(bytes(tile_part), True)
                result.statistics["tile_parts"] += 1
                tile_part = bytearray()
        result.pending = bytes(tile_part)
        result.unpacked_blocks = len(precinct)


# STREAM AFTER A FLUSH
# The end of a flush leaves the core empty and waiting for a tile-part start, as a
# core reset does, but the counts go on and the next flush uses the threshold of the
# last search. That threshold is not carried here, so the first stream must run none.

def after_flush(first, second):
    if first.updates:
        raise ValueError("a stream after a flush that follows a search is not modelled")
    result = Result()
    result.updates = second.updates
    result.searches = second.searches
    result.commits = first.commits + second.commits
    result.words = first.words + second.words
    result.pending = second.pending
    result.unpacked_blocks = second.unpacked_blocks
    result.blocks = first.blocks + second.blocks
    result.miss_reads = second.miss_reads
    for name in result.statistics:
        result.statistics[name] = first.statistics[name] + second.statistics[name]
    result.statistics["max_lblock"] = max(first.statistics["max_lblock"],
                                          second.statistics["max_lblock"])

    result.status = dict(second.status)
    misframed = [min((first.status["MISFRAMED"] >> shift & 0xFFFF)
                     + (second.status["MISFRAMED"] >> shift & 0xFFFF), 0xFFFF)
                 for shift in (0, 16)]
    result.status["MISFRAMED"] = misframed[1] << 16 | misframed[0]
    result.status["COMMITTED"] = len(result.commits)
    return result


def run_case(case, thresholds, revision="base", miss_reads=()):
    # records2.hex follows the flush of records.hex in a case that ends with a
    # flush, and a core reset in one that does not (core_reset)
    core = Core(case["config"], case["descriptors"], thresholds, revision)
    if case["records2"] is None:
        return core.run(case["records"], bool(case["flush"]), miss_reads)
    if not case["flush"]:
        return core.run(case["records2"], False, miss_reads)
    if miss_reads:
        raise ValueError("register reads in a stream after a flush are not modelled")
    return after_flush(core.run(case["records"], True), core.run(case["records2"], True))


# CASE FILES

def read_hex(path):
    values = []
    with open(path) as f:
        for line in f:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(directory, revision="base"):
    case = {}
    parameters = read_hex(os.path.join(directory, "case.hex"))
    case["blocks"], case["spacing"], case["flush"] = parameters[0:3]
    case["slot_count"], case["slot_stride"], case["seg_base"] = parameters[3:6]
    case["register_reset_record"] = parameters[6]

    config = default_config()
    for line in read_hex(os.path.join(directory, "config.hex")):
        address, data = line >> 32, line & 0xFFFFFFFF
        if address == 0xFF:
            break
        for name, (mask, _) in config_fields(revision).items():
            if REGISTERS[name] == address:
                config[name] = data & mask
    config["CONTROL"] |= 1
    case["config"] = config

    def beats(name):
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            return None
        out = []
        for line in read_hex(path):
            if line >> 76 & 1:
                return out
            out.append((line & ((1 << 64) - 1), line >> 64 & 1))
        raise ValueError("%s has no end line" % path)

    case["records"] = beats("records.hex")
    case["records2"] = beats("records2.hex")
    case["descriptors"] = read_hex(os.path.join(directory, "descriptors.hex"))

    words = []
    for line in read_hex(os.path.join(directory, "expected.hex")):
        if line >> 75 & 1:
            break
        words.append((line & ((1 << 64) - 1), line >> 64 & 0xFF, line >> 72 & 1))
    case["expected"] = words

    status = []
    for line in read_hex(os.path.join(directory, "expected_status.hex")):
        if line >> 32 == 0xFF:
            break
        status.append((line >> 32, line & 0xFFFFFFFF))
    case["expected_status"] = status

    case["status_reads"] = None
    path = os.path.join(directory, "updates.hex")
    if os.path.exists(path):
        reads = []
        for line in read_hex(path):
            if line >> 56 & 1:
                break
            reads.append((line >> 32 & 0xFFFFFF, line & 0xFFFFFFFF))
        case["status_reads"] = reads

    case["searches"] = None
    path = os.path.join(directory, "searches.hex")
    if os.path.exists(path):
        searches = []
        for line in read_hex(path):
            if line >> 32 & 1:
                break
            searches.append((line >> 16 & 0xFFFF, line >> 2 & 1))
        case["searches"] = searches

    # Register reads during the stream, and after a closing core reset
    case["register_reads"] = []
    path = os.path.join(directory, "reads.hex")
    if os.path.exists(path):
        for line in read_hex(path):
            if line >> 64 & 1:
                break
            case["register_reads"].append((line >> 40 & 0xFFFFFF, line >> 32 & 0xFF,
                                           line & 0xFFFFFFFF))
    case["after_reset"] = []
    path = os.path.join(directory, "after_reset.hex")
    if os.path.exists(path):
        for line in read_hex(path):
            if line >> 32 == 0xFF:
                break
            case["after_reset"].append((line >> 32, line & 0xFFFFFFFF))
    return case


def check_case(directory, thresholds, revision="base"):
    case = read_case(directory, revision)
    errors = []
    miss_reads = []
    for record, address, value in case["register_reads"]:
        if address != REGISTERS["BUDGET_MISSES"] or (record - 1043) % 16 or record < 1043:
            errors.append("reads.hex: no model of a read of %02x at record %d" % (address, record))
        miss_reads.append((record - 1043) // 16)
    result = run_case(case, thresholds, revision, miss_reads)
    if case["register_reads"] and [v for _, _, v in case["register_reads"]] != result.miss_reads:
        errors.append("reads.hex differs from the model's BUDGET_MISSES")
    for address, value in case["after_reset"]:
        if address in (REGISTERS[name] for name in CONFIG_FIELDS):
            continue
        if value != 0:
            errors.append("after_reset.hex: %02x is %08x after a core reset, expected 0"
                          % (address, value))
    if len(result.words) != len(case["expected"]):
        errors.append("%d words, expected %d" % (len(result.words), len(case["expected"])))
    for i, (got, want) in enumerate(zip(result.words, case["expected"])):
        keep = want[1]
        mask = sum(0xFF << 8 * b for b in range(8) if keep >> b & 1)
        if got[1] != keep or got[2] != want[2] or (got[0] ^ want[0]) & mask:
            errors.append("word %d: %016x %02x %d, expected %016x %02x %d"
                          % ((i,) + got + want))
            break
    if case["status_reads"] is not None:
        reads = [(16 * k + 1043, threshold << 16 | over_budget << 2)
                 for k, (threshold, over_budget) in enumerate(result.updates[:-1])]
        if case["status_reads"] != reads:
            errors.append("updates.hex differs from the updates")
    if case["searches"] is not None and case["searches"] != result.updates:
        errors.append("searches.hex differs from the updates")
    # A read of BUDGET_MISSES clears it, so a second read in the list expects 0.
    cleared = set()
    for address, value in case["expected_status"]:
        for name, field in result.status.items():
            if name == "BUDGET_MISSES" and address in cleared:
                field = 0
            if REGISTERS[name] == address and field != value:
                errors.append("%s %08x, expected %08x" % (name, field, value))
        if revision == "eco_b" and address == REGISTERS["BUDGET_MISSES"]:
            cleared.add(address)
    return errors


# SELF CHECKS

def make_block(cc, cr, fc, fr, ccd, crd, fcd, frd, slot=0):
    beats = [cc | cr << 16 | fc << 32 | fr << 48,
             ccd | crd << 24 | slot << 48,
             fcd | frd << 24]
    return Block(Record(beats, False), slot)


def selftest():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append("%s: %r, expected %r" % (name, got, want))

    # log2 by hand: lg(x) = 256 e + floor(x * 256 / 2^e) - 256
    expect("lg(1)", lg(1), 0)
    expect("lg(2)", lg(2), 256)
    expect("lg(3)", lg(3), 384)                  # e 1, 384 - 256 = 128
    expect("lg(10)", lg(10), 832)                # e 3, 320 - 256 = 64
    expect("lg(100)", lg(100), 1680)             # e 6, 400 - 256 = 144
    expect("lg(1000)", lg(1000), 2548)           # e 9, 500 - 256 = 244
    expect("lg(6900)", lg(6900), 3247)           # e 12, floor(431.25) - 256 = 175
    expect("lg(0xFFFFFF)", lg(0xFFFFFF), 6143)   # e 23, 511 - 256 = 255
    expect("lg(0x1FFFFFE)", lg(0x1FFFFFE), 6399)
    expect("slope range low", slope(1, 0xFFFF), 55297)
    expect("slope range high", slope(0x1FFFFFE, 1), 65535)   # 65,791 before the limit
    expect("slope one byte 0xFFFFFF", slope(0xFFFFFF, 1), 65535)
    expect("slope one byte 0xFF8000", slope(0xFF8000, 1), 65535)
    expect("slope one byte 0xFF7FFF", slope(0xFF7FFF, 1), 65534)
    expect("slope one byte 0xFF0000", slope(0xFF0000, 1), 65534)
    expect("slope two bytes 0x1FF0000", slope(0x1FF0000, 2), 65535)

    # hull with one pop, points (10, 100) (30, 2000) (40, 2100) (100, 2200)
    # point 1 from point 0: lg(1900) - lg(20) = 2779 - 1088, slope 61083 >= 60240, pop
    # point 1 from origin: lg(2000) - lg(30) = 2804 - 1248, slope 60948
    # point 2: lg(100) - lg(10), slope 60240; point 3: lg(100) - lg(60), slope 59568
    expect("hull one pop", hull_slopes([10, 30, 40, 100], [100, 2000, 2100, 2200]),
           [0, 60948, 60240, 59568])

    # hull with three pops, last point (100, 9000)
    # from point 2: lg(6900) - lg(60) = 3247 - 1504, slope 61135 >= 60240, pop
    # from point 1: lg(7000) - lg(70) = 3253 - 1560, slope 61085 >= 60948, pop
    # from origin: lg(9000) - lg(100) = 3353 - 1680, slope 61065
    expect("hull two pops", hull_slopes([10, 30, 40, 100], [100, 2000, 2100, 9000]),
           [0, 0, 0, 61065])

    # Slopes at the limit tie, and the tie pops: point 1 from point 0 is
    # lg(0xFFFFFF) - lg(1), from the origin lg(0x1FFFFFE) - lg(2), both 6,143.
    expect("hull tie at the limit", hull_slopes([1, 2, 0, 0], [0xFFFFFF, 0x1FFFFFE, 0, 0]),
           [0, 65535, 0, 0])
    # Point 3 from point 0 is lg(0x1FFFFFD) - lg(1) = 6399, so 65,791 before the limit.
    # Limited, it still pops point 0, where a 16-bit wrap (255) would not.
    expect("hull over the limit", hull_slopes([1, 1, 1, 2], [1, 1, 0xFFFFFF, 0x1FFFFFE]),
           [0, 0, 0, 65535])

    # off-hull points and skips
    expect("hull flat refinement", hull_slopes([50, 50, 0, 0], [800, 900, 0, 0]),
           [slope(800, 50), 0, 0, 0])
    expect("hull no coarse cleanup", hull_slopes([0, 20, 0, 0], [0, 500, 0, 0]),
           [0, 0, 0, 0])
    expect("empty block", make_block(0, 0, 0, 0, 0, 0, 0, 0).slopes, [0, 0, 0, 0])

    # zero bit-plane tag tree on a 3 x 2 band
    #   leaves   2 3 1      level 1   2 1      root   1
    #            4 2 5
    #   (0,0)  root 0 1, node 0 1, leaf 1        01011
    #   (1,0)  root known, node known, leaf 0 1   01
    #   (2,0)  root known, node 1, leaf 1         11
    #   (0,1)  leaf from 2 to 4                   001
    #   (1,1)  leaf at 2                          1
    #   (2,1)  node known at 1, leaf from 1 to 5  00001
    writer = HeaderWriter()
    tree = TagTree(3, 2, {(0, 0): 2, (1, 0): 3, (2, 0): 1, (0, 1): 4, (1, 1): 2, (2, 1): 5}, 31)
    for x, y in [(0, 0), (1, 0), (2, 0), (0, 1), (1, 1), (2, 1)]:
        tree.code(x, y, 1 << 30, writer)
    # 010110111001100001 padded to 24 bits
    expect("zero plane tree", writer.finish(), bytes([0b01011011, 0b10011000, 0b01000000]))

    # inclusion tree on a 2 x 2 band, only (1,0) included
    #   (0,0)  root 1, leaf 0       10
    #   (1,0)  leaf 1               1
    #   (0,1), (1,1)  leaf 0 each   0 0
    writer = HeaderWriter()
    tree = TagTree(2, 2, {(0, 0): 1, (1, 0): 0, (0, 1): 1, (1, 1): 1}, 1)
    for x, y in [(0, 0), (1, 0), (0, 1), (1, 1)]:
        tree.code(x, y, 1, writer)
    expect("inclusion tree", writer.finish(), bytes([0b10100000]))

    # bit stuffing: after 0xFF a byte carries seven bits
    writer = HeaderWriter()
    writer.bits(0xFF, 8)
    writer.bits(0x7F, 7)
    writer.bits(0b101, 3)
    expect("stuffing", writer.finish(), bytes([0xFF, 0x7F, 0b10100000]))
    writer = HeaderWriter()
    writer.bits(0xFF, 8)
    expect("trailing zero", writer.finish(), bytes([0xFF, 0x00]))

    # one-block packet: descriptor zero planes 1, coarse cleanup of 5 bytes
    #   1 | inclusion 1 | zero planes 2 as 001 | passes 0 | Lblock 0 | length 101
    #   = 1100 1001 01, padded to 11001001 01000000
    statistics = Result().statistics
    commit = decode_commit(*commit_record(make_block(5, 0, 0, 0, 100, 0, 0, 0), 0, False))
    descriptor = decode_descriptor(1)
    header, body = packet([(commit, descriptor, 0)], statistics)
    expect("one-block header", header, bytes([0b11001001, 0b01000000]))

    # framing: last on beat 1, last on beat 2, last missing on beat 3
    beats = [(1, 1), (2, 0), (3, 1), (4, 0), (5, 0), (6, 0), (7, 0), (8, 1), (9, 0), (10, 0), (11, 1)]
    records, unfinished = frame(beats)
    expect("framing", [(r.misframed, len(r.beats)) for r in records],
           [(True, 1), (True, 2), (True, 3), (False, 3)])
    expect("framing end", unfinished, False)

    # search against all 65,536 thresholds, with points at and next to the slope limit
    rng = random.Random(11)
    blocks = []
    for _ in range(24):
        cc = rng.randint(1, 300)
        cr = rng.randint(0, 200)
        fc = rng.randint(1, 900)
        fr = rng.randint(0, 300)
        blocks.append(make_block(cc, cr, fc, fr, rng.randint(0, 1 << 23), rng.randint(0, 1 << 20),
                                 rng.randint(0, 1 << 24) - 1, rng.randint(0, 1 << 20)))
    for distortion in (0xFFFFFF, 0xFF8000, 0xFF7FFF, 0xFF0000, 0xFFC000):
        blocks.append(make_block(1, 40, 0, 0, distortion, 40 << 12, 0, 0))
    table = [window_length(blocks, t) for t in range(THRESHOLD_MAX + 1)]
    window = Window(blocks)
    expect("window profile", [window.length(t) for t in range(THRESHOLD_MAX + 2)], table + [0])
    expect("length at the limit", (table[65534], table[65535]), (5, 3))
    budgets = [0, 1, 2, 3, 4, 5, table[0], table[0] - 1, rng.randint(0, table[0])]
    for t in rng.sample(range(55000, 65535), 8):
        budgets += [table[t], table[t] - 1]
    for budget in sorted(set(b for b in budgets if b >= 0)):
        brute = next((t for t, length in enumerate(table) if length <= budget), 65536)
        for thresholds in range(6, 15):
            expect("search T=%d budget %d" % (thresholds, budget),
                   search(window, budget, thresholds), brute)
    expect("outcomes at the limit", [search(window, b, 7) for b in (2, 3, 4)],
           [65536, 65535, 65535])
    expect("passes", [pass_count(t) for t in range(6, 15)], [6, 6, 6, 5, 5, 5, 5, 5, 5])

    failures += balance_check()
    failures += eco_check()

    for line in failures:
        print("FAIL " + line)
    print("selftest %s, %d failures" % ("passed" if not failures else "failed", len(failures)))
    return not failures


def balance_check():
    # Alternating texture: 1,024 detailed blocks of up to 1,000 bytes, then 1,024
    # near-empty ones, four times. The stream ends without a flush, so every
    # commit follows a search.
    rng = random.Random(12)
    allowance = 250
    cap = 1024 * allowance

    def detailed():
        total = rng.randint(880, 1000)
        fc = int(total * rng.uniform(0.68, 0.78))
        fr = total - fc
        cc = int(fc * rng.uniform(0.45, 0.6))
        cr = int(cc * rng.uniform(0.3, 0.5))
        gain = rng.uniform(7.0, 10.0)
        ccd = int(cc * 2 ** gain)
        crd = int(cr * 2 ** (gain - 1))
        fcd = ccd + crd + int((fc - cc - cr) * 2 ** (gain - 2))
        frd = int(fr * 2 ** (gain - 3))
        return make_block(cc, cr, fc, fr, ccd, crd, fcd, frd)

    def black():
        cc = rng.randint(1, 3)
        return make_block(cc, 0, cc + 1, 0, cc * rng.randint(2, 8), 0, cc * 8 + 4, 0)

    blocks = []
    for _ in range(4):
        blocks += [detailed() for _ in range(1024)]
        blocks += [black() for _ in range(1024)]

    # Bound after k commits: committed bytes <= ALLOWANCE * 16 k + BALANCE_CAP.
    # The first search sees at most the cap, and each later group adds at most
    # 16 ALLOWANCE before its search. A search that is not over budget keeps the
    # window, and with it the group it commits, within the balance, so the balance
    # never goes negative and nothing is spent beyond what was added.
    failures = []
    figures = {}
    for name, window_budget in (("running balance", None), ("window budget", 1024 * allowance)):
        schedule = updates(blocks, allowance, cap, 7, window_budget)
        committed = 0
        margin = None
        negative = []
        for k, update in enumerate(schedule, 1):
            committed += update.committed_bytes
            slack = allowance * GROUP_BLOCKS * k + cap - committed
            margin = slack if margin is None else min(margin, slack)
            if update.over_budget or update.balance < 0:
                negative.append(k)
        if window_budget is None and negative:
            failures.append("balance check: %d updates over budget or below zero, the first is %d"
                            % (len(negative), negative[0]))
        figures[name] = (committed, GROUP_BLOCKS * len(schedule), margin)

    count = figures["running balance"][1]
    bound = allowance * count + cap
    print("balance check: ALLOWANCE %d, BALANCE_CAP %d, %d blocks committed, bound %d bytes"
          % (allowance, cap, count, bound))
    for name, (committed, count, margin) in figures.items():
        print("  %-16s %8d bytes, %5.1f per block, %s"
              % (name, committed, committed / count,
                 "closest %d under the bound" % margin if margin >= 0
                 else "up to %d over the bound" % -margin))
    if figures["running balance"][2] < 0:
        failures.append("balance check: running balance exceeds the bound")
    if figures["window budget"][2] >= 0:
        failures.append("balance check: window budget stays within the bound, the pattern shows nothing")
    return failures


def eco_check():
    # KEEP_SHORT against every threshold and a brute-force search, then the miss count
    failures = []
    rng = random.Random(13)
    blocks = [make_block(1, 0, 0, 0, 0xFFFFFF, 0, 0, 0), make_block(15, 4, 40, 8, 120, 16, 178, 8),
              make_block(16, 4, 40, 8, 128, 16, 184, 8), make_block(10, 6, 30, 4, 0, 200, 600, 20),
              make_block(0, 0, 9, 5, 0, 0, 300, 40), make_block(12, 2, 5, 3, 0, 0, 300, 40),
              make_block(12, 2, 5, 20, 0, 0, 300, 100)]
    for _ in range(30):
        cc = rng.randint(1, 40)
        blocks.append(make_block(cc, rng.randint(0, 30), cc + rng.randint(0, 90), rng.randint(0, 60),
                                 rng.randint(1, 1 << 16), rng.randint(0, 1 << 14),
                                 rng.randint(1, 1 << 18), rng.randint(0, 1 << 12)))
    # Point 0 without distortion, so off the hull, and a fine cleanup that may be shorter
    for _ in range(12):
        blocks.append(make_block(rng.randint(1, 15), rng.randint(0, 4), rng.randint(1, 30),
                                 rng.randint(0, 20), 0, rng.randint(0, 1 << 10),
                                 rng.randint(1, 1 << 18), rng.randint(0, 1 << 12)))
    if [b.short_first() for b in blocks[1:7]] != [True, False, True, False, True, True]:
        failures.append("eco: short blocks %r" % [b.short_first() for b in blocks[1:7]])
    points = [blocks[5].selected(t, True) for t in (1, blocks[5].slopes[2], THRESHOLD_MAX)]
    points += [blocks[6].selected(t, True) for t in (1, blocks[6].slopes[2], THRESHOLD_MAX)]
    if points != [0, 0, 0, 3, 0, 0]:
        failures.append("eco: points below L0 %r" % points)
    for block in blocks:
        if block.short_first():
            for t in sorted(set(block.slopes + [s + 1 for s in block.slopes] + [1, THRESHOLD_MAX])):
                if t <= THRESHOLD_MAX and block.selected_length(t, True) < block.lengths[0]:
                    failures.append("eco: short block cut below L0 at %d" % t)
    table = [window_length(blocks, t, True) for t in range(THRESHOLD_MAX + 1)]
    window = Window(blocks, True)
    if [window.length(t) for t in range(THRESHOLD_MAX + 2)] != table + [0]:
        failures.append("eco: window profile with KEEP_SHORT")
    if any(a < b for a, b in zip(table, table[1:])):
        failures.append("eco: L(t) rises with KEEP_SHORT")
    for budget in sorted(set([0, 1, table[-1] - 1, table[-1], table[0]] + rng.sample(range(table[0]), 6))):
        brute = next((t for t, length in enumerate(table) if length <= budget), 65536)
        for thresholds in (6, 7, 14):
            if search(window, budget, thresholds) != brute:
                failures.append("eco: search T=%d budget %d" % (thresholds, budget))

    updates_seen = [(0xFFFF, 1)] * 3 + [(100, 0)] * 2 + [(0xFFFF, 1)] * 300
    reads, last = budget_misses(updates_seen, [1, 3, 4])
    if (reads, last) != ([0x201, 0x101, 0x000], 0xFF01):
        failures.append("eco: budget misses %r %x" % (reads, last))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--check", nargs="*", default=[], metavar="CASE")
    parser.add_argument("--thresholds", type=int, default=7)
    parser.add_argument("--revision", choices=REVISIONS, default="base")
    arguments = parser.parse_args()
    ok = True
    if arguments.selftest:
        ok = selftest() and ok
    for directory in arguments.check:
        if not os.path.isfile(os.path.join(directory, "case.hex")):
            print("%s: no case.hex" % directory)
            ok = False
            continue
        errors = check_case(directory, arguments.thresholds, arguments.revision)
        for error in errors:
            print("%s: %s" % (directory, error))
        print("%s: %s" % (directory, "matches" if not errors else "differs"))
        ok = ok and not errors
    if not arguments.selftest and not arguments.check:
        parser.print_usage()
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
