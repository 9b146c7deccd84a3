from model import rs

TYPE_DATA = 1
TYPE_CONTROL = 2
SSB = 0xF00F
SR = 0x0FF0
SR_CHAR = (TYPE_CONTROL << 16) | SR
SSB_CHAR = (TYPE_CONTROL << 16) | SSB

BLOCK_DATA = 510
BLOCK_PAYLOAD = 502
BLOCKS = 4
SB_LENGTH = 1 + BLOCKS * BLOCK_DATA
SB_PAYLOAD = BLOCKS * BLOCK_PAYLOAD
GROUP = 4
GROUP_DATA = GROUP * BLOCKS * BLOCK_DATA
SR_PERIOD = GROUP * SB_LENGTH
LANES = 4

SCRAMBLER_SEED = 0xFFFF

FILL = 0
VIDEO = 1
LINE = 2
FRAME = 3
BLANK = 4
DATA = 5
PACKET_TYPES = (FILL, VIDEO, LINE, FRAME, BLANK, DATA)
MAX_LENGTH = 0xFFF


def data_char(payload):
    return (TYPE_DATA << 16) | (payload & 0xFFFF)


def char_type(char):
    return (char >> 16) & 3


def marker_for(group_index):
    return SR_CHAR if group_index == 0 else SSB_CHAR


# scrambler

def scrambler_step(state):
    feedback = ((state >> 15) ^ (state >> 4) ^ (state >> 3) ^ (state >> 2)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def scrambler_advance(state, steps=16):
    for _ in range(steps):
        state = scrambler_step(state)
    return state


def keystream(length=GROUP_DATA, seed=SCRAMBLER_SEED):
    states = []
    state = seed
    for _ in range(length):
        states.append(state)
        state = scrambler_advance(state)
    return states


KEYSTREAM = keystream()


# block byte order

def codeword_of(char_index, low):
    return (char_index % 2) * 2 + (1 if low else 0)


def block_codewords(chars):
    codewords = [[0] * rs.N for _ in range(4)]
    for index, char in enumerate(chars):
        symbol = index // 2
        codewords[codeword_of(index, False)][symbol] = (char >> 8) & 0xFF
        codewords[codeword_of(index, True)][symbol] = char & 0xFF
    return codewords


def block_chars(codewords):
    chars = []
    for index in range(BLOCK_DATA):
        symbol = index // 2
        high = codewords[codeword_of(index, False)][symbol]
        low = codewords[codeword_of(index, True)][symbol]
        chars.append((high << 8) | low)
    return chars


def encode_block(payload):
    if len(payload) != BLOCK_PAYLOAD:
        raise ValueError("block payload must have %d characters" % BLOCK_PAYLOAD)
    padded = list(payload) + [0] * (BLOCK_DATA - BLOCK_PAYLOAD)
    messages = [codeword[:rs.K] for codeword in block_codewords(padded)]
    return block_chars([rs.encode(message) for message in messages])


# super-blocks

def superblock_data(payload):
    if len(payload) != SB_PAYLOAD:
        raise ValueError("super-block payload must have %d characters" % SB_PAYLOAD)
    data = []
    for block in range(BLOCKS):
        data.extend(encode_block(payload[block * BLOCK_PAYLOAD:(block + 1) * BLOCK_PAYLOAD]))
    return data


def superblock_chars(payload, group_index):
    offset = group_index * BLOCKS * BLOCK_DATA
    chars = [marker_for(group_index)]
    for index, value in enumerate(superblock_data(payload)):
        chars.append(data_char(value ^ KEYSTREAM[offset + index]))
    return chars


def position(index):
    if index == 0:
        return None
    return (index - 1) // BLOCK_DATA, (index - 1) % BLOCK_DATA


def lane_stream(payloads, first_group_index=0):
    chars = []
    for number, payload in enumerate(payloads):
        chars.extend(superblock_chars(payload, (first_group_index + number) % GROUP))
    return chars


# striping

def stripe(words):
    lanes = [[] for _ in range(LANES)]
    for word in words:
        for lane in range(LANES):
            lanes[lane].append((word >> (16 * lane)) & 0xFFFF)
    return lanes


def unstripe(lanes):
    words = []
    for chars in zip(*lanes):
        word = 0
        for lane, char in enumerate(chars):
            word |= (char & 0xFFFF) << (16 * lane)
        words.append(word)
    return words


# packets and pixels

def header(packet_type, length=0, x=0, y=0):
    if not 0 <= length <= MAX_LENGTH:
        raise ValueError("packet length out of range")
    return (packet_type << 60) | (length << 48) | ((x & 0xFFFF) << 32) | ((y & 0xFFFF) << 16)


def header_type(word):
    return (word >> 60) & 0xF


def header_length(word):
    return (word >> 48) & 0xFFF


def header_x(word):
    return (word >> 32) & 0xFFFF


def header_y(word):
    return (word >> 16) & 0xFFFF


def pixel_word(pixel0, pixel1):
    return (pixel0 & 0xFFFFFFFF) | ((pixel1 & 0xFFFFFFFF) << 32)


def pixels_of(word):
    return word & 0xFFFFFFFF, (word >> 32) & 0xFFFFFFFF


class Packer:
    def __init__(self, fill_word=0):
        self.superblocks = []
        self.current = []
        self.fill_word = fill_word

    def room(self):
        return SB_PAYLOAD - len(self.current)

    def pad(self):
        if self.current:
            remaining = self.room()
            if remaining:
                self.current.append(header(FILL, remaining - 1))
                self.current.extend(self.fill_payload(remaining - 1))
            self.superblocks.append(self.current)
            self.current = []

    def fill_payload(self, count):
        return [(self.fill_word + index) & 0xFFFFFFFFFFFFFFFF for index in range(count)]

    def place(self, words):
        if len(words) > self.room():
            self.pad()
        if len(words) > SB_PAYLOAD:
            raise ValueError("packet longer than a super-block")
        self.current.extend(words)
        if self.room() == 0:
            self.superblocks.append(self.current)
            self.current = []

    def frame(self):
        self.place([header(FRAME)])

    def line(self, y):
        self.place([header(LINE, y=y)])

    def data(self, payload):
        self.place([header(DATA, len(payload))] + list(payload))

    def fill(self, count):
        self.place([header(FILL, count)] + self.fill_payload(count))

    def blank(self, count, word=0):
        # blanking may be split at a super-block boundary
        while count:
            if self.room() < 2:
                self.pad()
            part = min(count, self.room() - 1, MAX_LENGTH)
            self.place([header(BLANK, part)] + [word] * part)
            count -= part

    def video(self, x, words):
        # a pixel run is split at a super-block boundary with a new VIDEO header
        words = list(words)
        while words:
            if self.room() < 2:
                self.pad()
            part = min(len(words), self.room() - 1, MAX_LENGTH)
            self.place([header(VIDEO, part, x=x)] + words[:part])
            words = words[part:]
            x += 2 * part

    def finish(self):
        self.pad()
        return self.superblocks

    def pad_to(self, count):
        self.pad()
        while len(self.superblocks) < count:
            self.current = [header(FILL, SB_PAYLOAD - 1)] + self.fill_payload(SB_PAYLOAD - 1)
            self.superblocks.append(self.current)
            self.current = []
