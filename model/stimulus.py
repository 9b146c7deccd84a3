import argparse
import os
import random

from model import link, top

HOLD = "hold"


def random_tables(rng):
    column = [rng.getrandbits(128) for _ in range(256)]
    row = [rng.getrandbits(128) for _ in range(256)]
    return column, row


class Video:
    def __init__(self, packer, column_table, row_table, rng, width=160, height=24, pixel_op=0,
                 video_words=40, line_blank=6, frame_blank=(30, 30, 30), data_every=5):
        self.packer = packer
        self.column_table = column_table
        self.row_table = row_table
        self.rng = rng
        self.width = width
        self.height = height
        self.pixel_op = pixel_op
        self.video_words = video_words
        self.line_blank = line_blank
        self.frame_blank = frame_blank
        self.data_every = data_every
        self.errors = {}
        self.slips = set()
        self.repeats = set()
        self.frame_count = 0

    def pixel(self, x, y):
        # bits 31:30 are random because the default mask ignores them
        value = top.reference_pixel(self.column_table, self.row_table, x, y, self.pixel_op)
        return (value & 0x3FFFFFFF) | (self.rng.getrandbits(2) << 30)

    def line_pixels(self, frame, y):
        # a slip or repeat shifts the pixels up to the end of its own VIDEO packet
        segment = 2 * self.video_words
        pixels = []
        for start in range(0, self.width, segment):
            end = min(start + segment, self.width)
            run = [self.pixel(x, y) for x in range(start, end + 1)]
            for x in range(start, end):
                if (frame, y, x) in self.slips:
                    run = run[:x - start] + run[x - start + 1:]
                if (frame, y, x) in self.repeats:
                    run = run[:x - start + 1] + run[x - start:]
            pixels.extend(run[:end - start])
        for x in range(self.width):
            pixels[x] ^= self.errors.get((frame, y, x), 0)
        return pixels

    def data_packet(self):
        length = self.rng.getrandbits(4) % 13
        return [self.rng.getrandbits(64) for _ in range(length)]

    def line(self, frame, y):
        if y == 0:
            self.packer.frame()
        else:
            self.packer.line(y)
        self.packer.blank(self.line_blank, word=0x00000000FFFFFFFF)
        pixels = self.line_pixels(frame, y)
        words = [link.pixel_word(pixels[x], pixels[x + 1]) for x in range(0, self.width, 2)]
        for start in range(0, len(words), self.video_words):
            self.packer.video(2 * start, words[start:start + self.video_words])
        if self.data_every and y % self.data_every == self.data_every - 1:
            self.packer.data(self.data_packet())

    def frame(self, first_line=0):
        frame = self.frame_count
        for y in range(first_line, self.height):
            self.line(frame, y)
        for count in self.frame_blank:
            self.packer.blank(count)
        self.frame_count += 1

    def until(self, superblocks):
        while len(self.packer.superblocks) < superblocks:
            self.frame()
        return self.packer.superblocks[:superblocks]


class LaneStimulus:
    def __init__(self, chars, lead=()):
        self.lead = list(lead)
        self.chars = list(chars)
        self.holes = {}

    def index(self, superblock, block=None, char=None):
        offset = len(self.lead) + superblock * link.SB_LENGTH
        if block is None:
            return offset
        return offset + 1 + block * link.BLOCK_DATA + char

    def all_chars(self):
        return self.lead + self.chars

    def corrupt(self, index, mask):
        self.set(index, self.get(index) ^ mask)

    def get(self, index):
        if index < len(self.lead):
            return self.lead[index]
        return self.chars[index - len(self.lead)]

    def set(self, index, value):
        if index < len(self.lead):
            self.lead[index] = value
        else:
            self.chars[index - len(self.lead)] = value

    def symbol_error(self, superblock, block, codeword, symbol, mask):
        # the scrambler is additive, so an error on the line is the same error after descrambling
        char = 2 * symbol + codeword // 2
        shift = 0 if codeword % 2 else 8
        self.corrupt(self.index(superblock, block, char), (mask & 0xFF) << shift)

    def char_error(self, superblock, block, char, mask):
        self.corrupt(self.index(superblock, block, char), mask & 0x3FFFF)

    def replace(self, superblock, block, char, value):
        self.set(self.index(superblock, block, char), value)

    def damage_marker(self, superblock, value):
        self.set(self.index(superblock), value)

    def add_holes(self, index, count):
        self.holes[index] = self.holes.get(index, 0) + count

    def add_holes_at(self, superblock, block, char, count):
        self.add_holes(self.index(superblock, block, char), count)

    def hole_total(self):
        return sum(self.holes.values())

    def cycles(self, skew=0, hole_char=HOLD):
        cycles = [(0, 0)] * skew
        last = 0
        for index, char in enumerate(self.all_chars()):
            for _ in range(self.holes.get(index, 0)):
                cycles.append((0, last if hole_char == HOLD else hole_char))
            cycles.append((1, char))
            last = char
        return cycles


def transmit(superblocks, first_group_index=0):
    lanes = [[] for _ in range(link.LANES)]
    for number, words in enumerate(superblocks):
        group_index = (first_group_index + number) % link.GROUP
        for lane, payload in enumerate(link.stripe(words)):
            lanes[lane].extend(link.superblock_chars(payload, group_index))
    return lanes


def random_lead(rng, length):
    return [link.data_char(rng.getrandbits(16)) for _ in range(length)]


def equalize(lane_cycles, trailing):
    length = max(len(cycles) for cycles in lane_cycles) + trailing
    padded = []
    for cycles in lane_cycles:
        last = cycles[-1][1] if cycles else 0
        padded.append(cycles + [(0, last)] * (length - len(cycles)))
    return padded


def lane_line(valid, char):
    return "%05x" % (((valid & 1) << 18) | (char & 0x3FFFF))


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_lane(path, cycles):
    write_lines(path, [lane_line(valid, char) for valid, char in cycles])


def write_table(path, table):
    write_lines(path, ["%032x" % entry for entry in table])


def read_lane(path):
    cycles = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            value = int(text, 16)
            if value >> 19:
                raise ValueError("%s:%d: value wider than 19 bits" % (path, number))
            cycles.append(((value >> 18) & 1, value & 0x3FFFF))
    return cycles


def read_table(path):
    with open(path) as handle:
        table = [int(line, 16) for line in handle if line.strip()]
    if len(table) != 256:
        raise ValueError("%s: a table has 256 entries" % path)
    return table


def parse_list(text, count):
    values = [int(item, 0) for item in text.split(",")]
    if len(values) != count:
        raise argparse.ArgumentTypeError("expected %d values" % count)
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write lane stimulus files of random video traffic.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--superblocks", type=int, default=6)
    parser.add_argument("--skew", default="0,0,0,0", help="leading holes per lane")
    parser.add_argument("--holes", type=int, default=0, help="single holes per lane and super-block")
    parser.add_argument("--errors", type=int, default=0, help="random byte errors per codeword, 0 to 3")
    parser.add_argument("--error-blocks", type=int, default=0, help="blocks per lane that carry errors")
    parser.add_argument("--lead", type=int, default=300, help="characters before the first SR")
    parser.add_argument("--pixel-op", type=int, default=0)
    arguments = parser.parse_args(argv)

    rng = random.Random(arguments.seed)
    skew = parse_list(arguments.skew, link.LANES)
    column_table, row_table = random_tables(rng)
    video = Video(link.Packer(), column_table, row_table, rng, pixel_op=arguments.pixel_op)
    superblocks = video.until(arguments.superblocks)
    streams = [LaneStimulus(chars, random_lead(rng, arguments.lead)) for chars in transmit(superblocks)]

    for stream in streams:
        for superblock in range(1, arguments.superblocks):
            for _ in range(arguments.holes):
                stream.add_holes_at(superblock, rng.getrandbits(2), rng.getrandbits(16) % link.BLOCK_DATA, 1)
        for _ in range(arguments.error_blocks):
            superblock = 2 + rng.getrandbits(16) % max(1, arguments.superblocks - 2)
            block = rng.getrandbits(2)
            codeword = rng.getrandbits(2)
            for symbol in rng.sample(range(255), arguments.errors):
                stream.symbol_error(superblock, block, codeword, symbol, 1 + rng.getrandbits(8) % 255)

    lane_cycles = equalize([stream.cycles(lane_skew) for stream, lane_skew in zip(streams, skew)], 40)
    os.makedirs(arguments.out, exist_ok=True)
    for lane, cycles in enumerate(lane_cycles):
        write_lane(os.path.join(arguments.out, "lane%d.hex" % lane), cycles)
    write_table(os.path.join(arguments.out, "column.hex"), column_table)
    write_table(os.path.join(arguments.out, "row.hex"), row_table)
    print("%d cycles per lane in %s" % (len(lane_cycles[0]), arguments.out))


if __name__ == "__main__":
    main()
