from model import link, rs
from model import latency

SEARCH = "search"
VERIFY = "verify"
LOCKED = "locked"

EVENT_INVALID = 0
EVENT_MARKER_MISS = 1
EVENT_EXTRA_MARKER = 2
EVENT_CORRECTED = 3
EVENT_UNCORRECTABLE = 4
EVENT_HOLE = 5
EVENT_LOCK_LOST = 6
EVENT_OVERFLOW = 7
EVENT_NAMES = ("invalid", "marker miss", "extra marker", "corrected",
               "uncorrectable", "hole", "lock lost", "overflow")

HOLE_LIMIT = 32
MISS_LIMIT = 3
BUFFER_CHARACTERS = 1024


class Block:
    def __init__(self, index, end_cycle):
        self.index = index
        self.end_cycle = end_cycle
        self.decodes = []
        self.chars = []
        self.faults = []
        self.arrivals = []
        self.discarded = False

    @property
    def done_cycle(self):
        return self.end_cycle + latency.L_DEC

    def codeword_event_cycle(self, codeword):
        return self.end_cycle + 5 + codeword * latency.C + 8 + latency.C


class SuperBlock:
    def __init__(self, epoch, marker_cycle, group_index, marker_ok):
        self.epoch = epoch
        self.marker_cycle = marker_cycle
        self.group_index = group_index
        self.marker_ok = marker_ok
        self.blocks = []

    @property
    def complete(self):
        return len(self.blocks) == link.BLOCKS


def correct_block(data, arrivals, index, end_cycle):
    block = Block(index, end_cycle)
    codewords = link.block_codewords(data)
    for codeword in codewords:
        block.decodes.append(rs.decode(codeword))
    fixed = [rs.correct(codeword, result) for codeword, result in zip(codewords, block.decodes)]
    chars = link.block_chars(fixed)
    for c in range(link.BLOCK_PAYLOAD):
        high = link.codeword_of(c, False)
        low = link.codeword_of(c, True)
        block.chars.append(chars[c])
        block.faults.append(block.decodes[high].uncorrectable or block.decodes[low].uncorrectable)
    block.arrivals = arrivals[:link.BLOCK_PAYLOAD]
    return block


class Lane:
    # buffer writes depend on the aligner's clears, which the top applies afterwards
    def __init__(self, cycles, forced_drops=()):
        self.cycles = cycles
        self.forced_drops = set(forced_drops)
        self.events = []
        self.superblocks = []
        self.lock_intervals = []
        self.run()

    def event(self, cycle, bit):
        self.events.append((cycle, bit))

    def run(self):
        state = SEARCH
        position = 0
        group_index = 0
        misses = 0
        sr_missed = False
        holes = 0
        epoch = -1
        locked_since = None
        current = None
        data = []
        arrivals = []

        def drop(cycle):
            nonlocal state, current, locked_since
            self.event(cycle, EVENT_LOCK_LOST)
            self.lock_intervals.append((locked_since, cycle))
            self.discard_in_flight(cycle)
            state = SEARCH
            current = None
            locked_since = None

        for cycle, (valid, char) in enumerate(self.cycles):
            if cycle in self.forced_drops and state == LOCKED:
                self.event(cycle, EVENT_OVERFLOW)
                drop(cycle)

            if not valid:
                if state == LOCKED:
                    self.event(cycle, EVENT_HOLE)
                    holes += 1
                    if holes > HOLE_LIMIT:
                        drop(cycle)
                continue

            if state == SEARCH:
                if char == link.SR_CHAR:
                    state = VERIFY
                    position = 0
                continue

            position = (position + 1) % link.SB_LENGTH

            if state == VERIFY:
                if position == 0:
                    if char == link.SSB_CHAR:
                        state = LOCKED
                        group_index = 1
                        misses = 0
                        sr_missed = False
                        holes = 0
                        epoch += 1
                        locked_since = cycle
                        current = SuperBlock(epoch, cycle, group_index, True)
                        self.superblocks.append(current)
                        data = []
                        arrivals = []
                    elif char != link.SR_CHAR:
                        state = SEARCH
                continue

            if position == 0:
                holes = 0
                group_index = (group_index + 1) % link.GROUP
                expected = link.marker_for(group_index)
                marker_ok = char == expected
                if group_index == 0:
                    sr_missed = not marker_ok
                elif char == link.SR_CHAR and sr_missed:
                    # locked in the wrong group phase: the SR sets it
                    group_index = 0
                    marker_ok = True
                    sr_missed = False
                if marker_ok:
                    misses = 0
                else:
                    self.event(cycle, EVENT_MARKER_MISS)
                    misses += 1
                    if misses >= MISS_LIMIT:
                        drop(cycle)
                        continue
                current = SuperBlock(epoch, cycle, group_index, marker_ok)
                self.superblocks.append(current)
                data = []
                arrivals = []
                continue

            if link.char_type(char) == link.TYPE_CONTROL and (char & 0xFFFF) in (link.SR, link.SSB):
                self.event(cycle, EVENT_EXTRA_MARKER)
            elif link.char_type(char) != link.TYPE_DATA:
                self.event(cycle, EVENT_INVALID)
            key = link.KEYSTREAM[group_index * link.BLOCKS * link.BLOCK_DATA + position - 1]
            data.append((char & 0xFFFF) ^ key)
            arrivals.append(cycle)
            if len(data) == link.BLOCK_DATA:
                block = correct_block(data, arrivals, len(current.blocks), cycle)
                current.blocks.append(block)
                data = []
                arrivals = []

        if state == LOCKED:
            self.lock_intervals.append((locked_since, None))
        self.decode_events()
        self.events.sort()

    def discard_in_flight(self, cycle):
        # decodes still in the pipeline when lock drops are lost with their events
        for superblock in self.superblocks:
            for block in superblock.blocks:
                if block.end_cycle < cycle < block.done_cycle:
                    block.discarded = True

    def decode_events(self):
        for superblock in self.superblocks:
            for block in superblock.blocks:
                if block.discarded:
                    continue
                for codeword, result in enumerate(block.decodes):
                    if result.corrected:
                        self.event(block.codeword_event_cycle(codeword), EVENT_CORRECTED)
                    elif result.uncorrectable:
                        self.event(block.codeword_event_cycle(codeword), EVENT_UNCORRECTABLE)

    def locked_at(self, cycle):
        for start, end in self.lock_intervals:
            if start <= cycle and (end is None or cycle < end):
                return True
        return False

    def lock_end(self, cycle):
        for start, end in self.lock_intervals:
            if start <= cycle and (end is None or cycle < end):
                return end
        return None

    def totals(self):
        counts = [0] * 8
        for _, bit in self.events:
            counts[bit] += 1
        return counts

    def corrected_bytes(self):
        total = 0
        for superblock in self.superblocks:
            for block in superblock.blocks:
                if block.discarded:
                    continue
                total += sum(len(result.corrections) for result in block.decodes)
        return total


def lane_map(events, start_cycle, end_cycle, bin_shift=0):
    length = 256 << bin_shift
    closed = (end_cycle - start_cycle) // length
    entries = [[0] * 8 for _ in range(256)]
    for cycle, bit in events:
        index = (cycle - start_cycle) // length
        # only the latest closing of each entry survives
        if cycle >= start_cycle and closed - 256 <= index < closed:
            entry = entries[index % 256]
            entry[bit] = min(0xFFFF, entry[bit] + 1)
    return entries


def lane_map_words(entries):
    words = []
    for entry in entries:
        for pair in range(4):
            words.append(entry[2 * pair] | (entry[2 * pair + 1] << 16))
    return words
