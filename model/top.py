from model import latency, link
from model.lane import Lane, BUFFER_CHARACTERS

CAPTURE_OFF = 0
CAPTURE_ALIGNED = 1
CAPTURE_MISMATCH = 2
CAPTURE_PACKETS = 3

TRIGGER_NONE = 0
TRIGGER_MISMATCH = 1
TRIGGER_FRAME = 2
TRIGGER_LINE = 3
TRIGGER_FAULT = 4
TRIGGER_ALIGNED = 5
TRIGGER_ALIGN_LOST = 6
TRIGGER_CAPTURE_DROP = 7
TRIGGER_DATA = 8
TRIGGER_LOCK_LOST = 9
TRIGGER_LOCKSTEP = 13
TRIGGER_CORRECTED = 14
TRIGGER_MAP_OVERRUN = 15

CAPTURE_FIFO = 16
FRAME_MAP_WORDS = 1024
COUNTER_MAX = 0xFFFFFFFF

COUNTER_NAMES = ("MISMATCH_PIXELS", "COMPARED_WORDS", "FAULT_WORDS", "ALIGN_COUNT",
                 "LOCKSTEP_ERRORS", "CAPTURE_DROPS", "PACKETS", "FORMAT_ERRORS", "FRAMES")


class Settings:
    def __init__(self, align_enable=1, ref_enable=1, capture_source=CAPTURE_ALIGNED, pixel_op=0,
                 compare_mask=0x3FFFFFFF, tile_w=0, tile_h=0, map_pitch=0x0F, trig_select=0):
        self.align_enable = align_enable
        self.ref_enable = ref_enable
        self.capture_source = capture_source
        self.pixel_op = pixel_op
        self.compare_mask = compare_mask
        self.tile_w = tile_w
        self.tile_h = tile_h
        self.map_pitch = map_pitch
        self.trig_select = trig_select

    @property
    def ctrl(self):
        return (self.align_enable | (self.ref_enable << 1) | (self.capture_source << 2)
                | (self.pixel_op << 4))

    @property
    def tile(self):
        return self.tile_w | (self.tile_h << 2) | (self.map_pitch << 8)

    def registers(self):
        return [("CTRL", self.ctrl), ("COMPARE_MASK", self.compare_mask),
                ("TILE", self.tile), ("TRIG_SELECT", self.trig_select)]


class AlignedWord:
    def __init__(self, word, sb_start, fault, cycle, alignment):
        self.alignment = alignment
        self.word = word
        self.sb_start = sb_start
        self.fault = fault
        self.cycle = cycle


def table_pixel(table, index):
    entry = table[(index // 4) % 256]
    return (entry >> (32 * (index % 4))) & 0xFFFFFFFF


def reference_pixel(column_table, row_table, x, y, pixel_op):
    column = table_pixel(column_table, x)
    row = table_pixel(row_table, y)
    if pixel_op == 1:
        return column
    if pixel_op == 2:
        return row
    return column ^ row


class Top:
    def __init__(self, lane_cycles, settings=None, column_table=None, row_table=None,
                 cap_ready=None):
        self.lane_cycles = lane_cycles
        self.settings = settings or Settings()
        self.column_table = column_table or [0] * 256
        self.row_table = row_table or [0] * 256
        self.cap_ready = cap_ready
        self.forced_drops = [[] for _ in range(link.LANES)]
        self.run()

    def run(self):
        for _ in range(64):
            self.lanes = [Lane(cycles, drops) for cycles, drops in zip(self.lane_cycles, self.forced_drops)]
            self.align()
            overflow = self.find_overflow()
            if overflow is None:
                break
            lane, cycle = overflow
            self.forced_drops[lane].append(cycle)
        else:
            raise RuntimeError("buffer overflow did not settle")
        self.rebuild()
        self.compare()
        self.capture()
        self.count()

    # aligner

    def all_locked_from(self, cycle):
        starts = []
        for lane in self.lanes:
            for start, end in lane.lock_intervals:
                if end is None or end > cycle:
                    starts.append(max(start, cycle))
                    break
            else:
                return None
        earliest = max(starts)
        if all(lane.locked_at(earliest) for lane in self.lanes):
            return earliest
        return self.all_locked_from(earliest + 1)

    def align(self):
        self.words = []
        self.align_count = 0
        self.aligner_events = []
        self.reads = [[] for _ in range(link.LANES)]
        self.arrivals = [[] for _ in range(link.LANES)]
        cycle = 0
        if not self.settings.align_enable:
            return
        while True:
            locked = self.all_locked_from(cycle)
            if locked is None:
                return
            lock_end = min((lane.lock_end(locked) for lane in self.lanes if lane.lock_end(locked) is not None),
                           default=None)
            clear = locked + latency.LOCK_TO_CLEAR
            chosen = self.first_superblocks(clear, lock_end)
            while chosen is not None:
                seen = [superblock.marker_cycle for _, superblock in chosen]
                first = min(seen)
                if max(seen) - first <= latency.ALIGN_WINDOW:
                    break
                clear = first + latency.ALIGN_WINDOW + latency.SB_SEEN_TO_ALIGNER
                chosen = self.first_superblocks(clear, lock_end)
            if chosen is None:
                if lock_end is None:
                    return
                cycle = lock_end
                continue

            aligned = max(seen) + latency.SB_SEEN_TO_ALIGNER
            self.align_count += 1
            self.aligner_events.append((aligned, TRIGGER_ALIGNED))
            end = None if lock_end is None else lock_end + latency.LOCK_LOSS_TO_IDLE
            self.read(chosen, aligned, end)
            if end is None:
                return
            self.aligner_events.append((end, TRIGGER_ALIGN_LOST))
            cycle = lock_end

    def first_superblocks(self, clear, lock_end):
        chosen = []
        for lane in self.lanes:
            for index, superblock in enumerate(lane.superblocks):
                if superblock.marker_cycle > clear and (lock_end is None or superblock.marker_cycle < lock_end):
                    chosen.append((index, superblock))
                    break
            else:
                return None
        return chosen

    def lane_blocks(self, lane, index):
        first = lane.superblocks[index]
        for superblock in lane.superblocks[index:]:
            if superblock.epoch != first.epoch:
                return
            for block in superblock.blocks:
                yield superblock, block
            if not superblock.complete:
                return

    def read(self, chosen, aligned, end):
        streams = [self.lane_blocks(lane, index) for lane, (index, _) in zip(self.lanes, chosen)]
        previous = aligned
        while True:
            blocks = []
            for stream in streams:
                item = next(stream, None)
                if item is None or item[1].discarded:
                    return
                blocks.append(item[1])
            start = max(max(block.done_cycle for block in blocks) + latency.BLOCK_DONE_TO_ALIGN_READ,
                        previous)
            if end is not None and start >= end:
                return
            for lane, block in enumerate(blocks):
                self.arrivals[lane].extend(block.arrivals)
            for offset in range(link.BLOCK_PAYLOAD):
                read_cycle = start + offset
                if end is not None and read_cycle >= end:
                    return
                word = 0
                fault = False
                for lane, block in enumerate(blocks):
                    word |= block.chars[offset] << (16 * lane)
                    fault = fault or block.faults[offset]
                    self.reads[lane].append(read_cycle)
                sb_start = offset == 0 and blocks[0].index == 0
                cycle = (read_cycle + latency.ALIGN_READ_TO_LANE_DATA
                         + latency.LANE_DATA_TO_ALIGNED_WORD)
                self.words.append(AlignedWord(word, sb_start, fault, cycle, self.align_count))
            previous = start + link.BLOCK_PAYLOAD

    def find_overflow(self):
        for lane in range(link.LANES):
            reads = self.reads[lane]
            taken = 0
            for stored, arrival in enumerate(self.arrivals[lane]):
                while taken < len(reads) and reads[taken] < arrival:
                    taken += 1
                if stored - taken >= BUFFER_CHARACTERS:
                    return lane, arrival
        return None

    # rebuild

    def rebuild(self):
        self.outputs = []
        self.format_errors = 0
        self.frames = 0
        self.packets = 0
        remaining = 0
        kind = None
        discard = False
        alignment = None
        for index, aligned in enumerate(self.words):
            # the parser starts clean on every new alignment
            if aligned.alignment != alignment:
                alignment = aligned.alignment
                remaining = 0
                discard = False

            if aligned.sb_start:
                if remaining and not discard:
                    self.format_errors += 1
                remaining = 0
                discard = False
            elif discard:
                continue
            elif remaining:
                remaining -= 1
                if kind == link.VIDEO:
                    self.outputs.append(("pixel", index))
                elif kind == link.BLANK:
                    self.outputs.append(("blank", index))
                elif kind == link.DATA:
                    self.outputs.append(("packet", index))
                continue

            word = aligned.word
            kind = link.header_type(word)
            if aligned.fault or kind not in link.PACKET_TYPES:
                self.format_errors += 1
                discard = True
                continue
            remaining = link.header_length(word)
            if kind == link.FRAME:
                self.frames += 1
                self.outputs.append(("frame", index))
            elif kind == link.LINE:
                self.outputs.append(("line", index))
            elif kind == link.VIDEO:
                self.outputs.append(("video", index))
            elif kind == link.DATA:
                self.packets += 1
                self.outputs.append(("data", index))

    # reference generator and comparator

    def compare(self):
        settings = self.settings
        self.comparisons = []
        self.frame_map = [[0] * 8 for _ in range(FRAME_MAP_WORDS)]
        self.reaims = []
        x = 0
        y = 0
        for kind, index in self.outputs:
            word = self.words[index].word
            if kind == "frame":
                x, y = 0, 0
                self.reaims.append((TRIGGER_FRAME, index))
            elif kind == "line":
                x, y = 0, link.header_y(word)
                self.reaims.append((TRIGGER_LINE, index))
            elif kind == "video":
                x = link.header_x(word)
            elif kind == "pixel":
                if settings.ref_enable:
                    self.compare_word(index, word, x, y)
                x = (x + 2) & 0xFFFF

    def compare_word(self, index, word, x, y):
        settings = self.settings
        received = link.pixels_of(word)
        expected = [reference_pixel(self.column_table, self.row_table, x + i, y, settings.pixel_op)
                    for i in range(2)]
        differences = [(received[i] ^ expected[i]) & settings.compare_mask for i in range(2)]
        flags = [difference != 0 for difference in differences]
        self.comparisons.append((index, x, y, expected, differences, flags))
        for i in range(2):
            if flags[i]:
                self.count_tile(x + i, y)

    def count_tile(self, x, y):
        settings = self.settings
        tile_x = x >> (4 + settings.tile_w)
        tile_y = y >> settings.tile_h
        address = tile_y * settings.map_pitch + tile_x // 8
        if address < FRAME_MAP_WORDS:
            entry = self.frame_map[address]
            entry[tile_x % 8] = min(0xFF, entry[tile_x % 8] + 1)

    def frame_map_words(self):
        words = []
        for entry in self.frame_map:
            word = 0
            for tile, count in enumerate(entry):
                word |= count << (8 * tile)
            words.append(word)
        return words

    # capture

    def records_of(self, source):
        if source == CAPTURE_ALIGNED:
            return [(aligned.word, aligned.cycle) for aligned in self.words]
        if source == CAPTURE_MISMATCH:
            records = []
            for index, x, y, _, differences, flags in self.comparisons:
                if not any(flags):
                    continue
                difference = differences[0] if flags[0] else differences[1]
                record = ((y & 0xFFFF) << 48) | ((x & 0xFFFF) << 32) | (int(flags[1]) << 31) \
                    | (int(flags[0]) << 30) | (difference & 0x3FFFFFFF)
                records.append((record, self.words[index].cycle))
            return records
        if source == CAPTURE_PACKETS:
            return [(self.words[index].word, self.words[index].cycle)
                    for kind, index in self.outputs if kind in ("data", "packet")]
        return []

    def capture(self):
        # the output register and its skid entry sit behind the FIFO
        self.records = []
        self.capture_drops = 0
        self.drop_cycles = []
        pending = self.records_of(self.settings.capture_source)
        if self.cap_ready is None:
            self.records = [record for record, _ in pending]
            return
        queue = []
        taken = 0
        cycle = pending[0][1] if pending else 0
        while taken < len(pending) or queue:
            while taken < len(pending) and pending[taken][1] <= cycle:
                if len(queue) >= CAPTURE_FIFO + 2:
                    self.capture_drops += 1
                    self.drop_cycles.append(cycle)
                else:
                    queue.append(pending[taken][0])
                taken += 1
            if queue and self.cap_ready(cycle):
                self.records.append(queue.pop(0))
            cycle += 1

    # counters and events

    def count(self):
        self.counters = {
            "MISMATCH_PIXELS": sum(sum(flags) for *_, flags in self.comparisons),
            "COMPARED_WORDS": len(self.comparisons),
            "FAULT_WORDS": sum(1 for aligned in self.words if aligned.fault),
            "ALIGN_COUNT": self.align_count,
            "LOCKSTEP_ERRORS": 0,
            "CAPTURE_DROPS": self.capture_drops,
            "PACKETS": self.packets,
            "FORMAT_ERRORS": self.format_errors,
            "FRAMES": self.frames,
        }
        for name, value in self.counters.items():
            self.counters[name] = min(COUNTER_MAX, value)

    def trigger_events(self):
        # only the mismatch cycles are fixed by the latency table
        events = {code: [] for code in range(16)}
        for index, *_, flags in self.comparisons:
            if any(flags):
                events[TRIGGER_MISMATCH].append(self.words[index].cycle
                                                + latency.ALIGNED_WORD_TO_MISMATCH_TRIGGER)
        for code, index in self.reaims:
            events[code].append(self.words[index].cycle)
        for aligned in self.words:
            if aligned.fault:
                events[TRIGGER_FAULT].append(aligned.cycle)
        for cycle, code in self.aligner_events:
            events[code].append(cycle)
        events[TRIGGER_CAPTURE_DROP] = list(self.drop_cycles)
        for kind, index in self.outputs:
            if kind == "data":
                events[TRIGGER_DATA].append(self.words[index].cycle)
        for number, lane in enumerate(self.lanes):
            for cycle, bit in lane.events:
                if bit == 6:
                    events[TRIGGER_LOCK_LOST + number].append(cycle)
                if bit == 3:
                    events[TRIGGER_CORRECTED].append(cycle)
        events[TRIGGER_CORRECTED] = sorted(set(events[TRIGGER_CORRECTED]))
        return events
