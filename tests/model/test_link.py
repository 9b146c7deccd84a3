import random

from model import link, rs


def test_sizes():
    assert link.SB_LENGTH == 2041
    assert link.SB_PAYLOAD == 2008
    assert link.BLOCK_PAYLOAD == 502
    assert link.BLOCK_PAYLOAD * 2 == rs.K * 4
    assert link.SR_PERIOD == 8164


def test_scrambler_period():
    state = link.SCRAMBLER_SEED
    seen = set()
    for _ in range(65535):
        seen.add(state)
        state = link.scrambler_step(state)
    assert state == link.SCRAMBLER_SEED
    assert len(seen) == 65535
    assert 0 not in seen


def test_scrambler_step():
    assert link.scrambler_step(0xFFFF) == 0xFFFE
    assert link.scrambler_step(0x8000) == 0x0001
    assert link.scrambler_step(0x0010) == 0x0021
    assert link.scrambler_step(0x0004) == 0x0009
    assert link.scrambler_step(0x0008) == 0x0011
    assert link.KEYSTREAM[0] == 0xFFFF
    assert link.KEYSTREAM[1] == link.scrambler_advance(0xFFFF, 16)


def test_byte_order():
    chars = [((7 * index) & 0xFF) << 8 | ((5 * index + 3) & 0xFF) for index in range(link.BLOCK_DATA)]
    codewords = link.block_codewords(chars)
    # byte b is codeword b mod 4, symbol b / 4
    for byte in range(1020):
        char = chars[byte // 2]
        value = (char >> 8) & 0xFF if byte % 2 == 0 else char & 0xFF
        assert codewords[byte % 4][byte // 4] == value
    assert link.block_chars(codewords) == chars


def test_block_parity_positions():
    rng = random.Random(2)
    payload = [rng.getrandbits(16) for _ in range(link.BLOCK_PAYLOAD)]
    chars = link.encode_block(payload)
    assert chars[:link.BLOCK_PAYLOAD] == payload
    for codeword in link.block_codewords(chars):
        assert rs.syndromes(codeword) == [0, 0, 0, 0]


def test_one_character_reaches_two_codewords():
    rng = random.Random(3)
    chars = link.encode_block([rng.getrandbits(16) for _ in range(link.BLOCK_PAYLOAD)])
    chars[77] ^= 0x0101
    hit = [index for index, codeword in enumerate(link.block_codewords(chars)) if any(rs.syndromes(codeword))]
    assert hit == [2, 3]


def test_superblock_markers_and_scrambling():
    rng = random.Random(4)
    payload = [rng.getrandbits(16) for _ in range(link.SB_PAYLOAD)]
    for group_index in range(4):
        chars = link.superblock_chars(payload, group_index)
        assert len(chars) == link.SB_LENGTH
        assert chars[0] == (link.SR_CHAR if group_index == 0 else link.SSB_CHAR)
        assert all(link.char_type(char) == link.TYPE_DATA for char in chars[1:])
        offset = group_index * 2040
        plain = [(char & 0xFFFF) ^ link.KEYSTREAM[offset + index] for index, char in enumerate(chars[1:])]
        assert plain == link.superblock_data(payload)
    stream = link.lane_stream([payload] * 5)
    assert [index for index, char in enumerate(stream) if char == link.SR_CHAR] == [0, 8164]


def test_position():
    assert link.position(0) is None
    assert link.position(1) == (0, 0)
    assert link.position(510) == (0, 509)
    assert link.position(511) == (1, 0)
    assert link.position(2040) == (3, 509)


def test_striping():
    words = [0x0003000200010000 + index * 0x0004000400040004 for index in range(8)]
    lanes = link.stripe(words)
    assert lanes[0][:2] == [0, 4]
    assert lanes[3][:2] == [3, 7]
    assert link.unstripe(lanes) == words


def test_header_fields():
    word = link.header(link.VIDEO, 40, x=80)
    assert link.header_type(word) == link.VIDEO
    assert link.header_length(word) == 40
    assert link.header_x(word) == 80
    assert link.header_y(link.header(link.LINE, y=513)) == 513
    assert link.pixels_of(link.pixel_word(1, 2)) == (1, 2)


def test_packer_splits_and_pads():
    packer = link.Packer()
    packer.data([1] * 2000)
    packer.video(0, list(range(100)))
    packer.data([2] * 50)
    superblocks = packer.finish()
    assert [len(words) for words in superblocks] == [2008, 2008]
    first, second = superblocks
    assert link.header_type(first[2001]) == link.VIDEO
    assert link.header_length(first[2001]) == 6
    assert link.header_type(second[0]) == link.VIDEO
    assert link.header_x(second[0]) == 12
    assert link.header_length(second[0]) == 94
    assert link.header_type(second[146]) == link.FILL
    assert link.header_length(second[146]) == 2008 - 147
