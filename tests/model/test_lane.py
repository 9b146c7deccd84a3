import random

from model import lane, link, stimulus


def payloads(count, seed=1):
    rng = random.Random(seed)
    return [[rng.getrandbits(16) for _ in range(link.SB_PAYLOAD)] for _ in range(count)]


def stream(count=6, seed=1, lead=20):
    rng = random.Random(seed + 100)
    data = payloads(count, seed)
    return data, stimulus.LaneStimulus(link.lane_stream(data), stimulus.random_lead(rng, lead))


def received(model):
    result = []
    for superblock in model.superblocks:
        chars = [char for block in superblock.blocks for char in block.chars]
        result.append(chars)
    return result


def test_lock_at_first_ssb():
    data, lane_stream = stream()
    model = lane.Lane(lane_stream.cycles())
    start, end = model.lock_intervals[0]
    assert start == 20 + link.SB_LENGTH
    assert end is None
    assert received(model) == data[1:]
    assert [superblock.group_index for superblock in model.superblocks] == [1, 2, 3, 0, 1]


def test_false_sr_in_search_costs_a_group():
    data, lane_stream = stream()
    lane_stream.lead[5] = link.SR_CHAR
    model = lane.Lane(lane_stream.cycles())
    # verify from the false SR misses the real one, so lock waits for the next SR
    assert model.lock_intervals[0][0] == 20 + 5 * link.SB_LENGTH
    assert received(model) == data[5:]


def test_marker_misses():
    for misses, dropped in ((2, False), (3, True)):
        data, lane_stream = stream()
        for superblock in range(2, 2 + misses):
            lane_stream.damage_marker(superblock, link.SSB_CHAR ^ 0x10)
        model = lane.Lane(lane_stream.cycles())
        totals = model.totals()
        assert totals[lane.EVENT_MARKER_MISS] == misses
        assert totals[lane.EVENT_LOCK_LOST] == int(dropped)


def test_damaged_sr_still_reseeds():
    data, lane_stream = stream()
    lane_stream.damage_marker(4, link.SSB_CHAR)
    model = lane.Lane(lane_stream.cycles())
    assert model.totals()[lane.EVENT_MARKER_MISS] == 1
    assert received(model) == data[1:]


def test_hole_limit():
    for holes, dropped in ((32, False), (33, True)):
        data, lane_stream = stream()
        lane_stream.add_holes_at(2, 1, 10, holes - 2)
        lane_stream.add_holes_at(2, 3, 10, 2)
        model = lane.Lane(lane_stream.cycles())
        totals = model.totals()
        assert totals[lane.EVENT_HOLE] == holes
        assert totals[lane.EVENT_LOCK_LOST] == int(dropped)


def test_holes_before_lock_are_not_events():
    data, lane_stream = stream()
    lane_stream.add_holes(3, 100)
    model = lane.Lane(lane_stream.cycles())
    assert model.totals()[lane.EVENT_HOLE] == 0
    assert received(model) == data[1:]


def test_extra_marker_and_invalid_are_corrected():
    data, lane_stream = stream()
    lane_stream.replace(2, 1, 40, link.SR_CHAR)
    index = lane_stream.index(3, 0, 9)
    lane_stream.set(index, lane_stream.get(index) & 0xFFFF)
    model = lane.Lane(lane_stream.cycles())
    totals = model.totals()
    assert totals[lane.EVENT_INVALID] == 1
    assert totals[lane.EVENT_EXTRA_MARKER] == 1
    assert totals[lane.EVENT_CORRECTED] == 2
    assert model.corrected_bytes() == 2
    assert received(model) == data[1:]


def test_uncorrectable_sets_fault_flags():
    data, lane_stream = stream()
    for symbol in (5, 6, 7):
        lane_stream.symbol_error(2, 1, 2, symbol, 0x21)
    model = lane.Lane(lane_stream.cycles())
    block = model.superblocks[1].blocks[1]
    assert [result.uncorrectable for result in block.decodes] == [False, False, True, False]
    faults = [c for c, fault in enumerate(block.faults) if fault]
    assert faults == list(range(1, link.BLOCK_PAYLOAD, 2))
    assert model.totals()[lane.EVENT_UNCORRECTABLE] == 1


def test_codeword_errors_corrected():
    data, lane_stream = stream()
    lane_stream.symbol_error(3, 2, 0, 0, 0x11)
    lane_stream.symbol_error(3, 2, 0, 250, 0x22)
    lane_stream.symbol_error(3, 3, 1, 252, 0x01)
    model = lane.Lane(lane_stream.cycles())
    assert model.corrected_bytes() == 3
    assert model.totals()[lane.EVENT_CORRECTED] == 2
    assert received(model) == data[1:]


def test_lane_map_bins():
    events = [(10, 3), (300, 3), (300, 5), (700, 0), (1000, 1)]
    entries = lane.lane_map(events, 0, 768)
    assert entries[0][3] == 1
    assert entries[1][3] == 1 and entries[1][5] == 1
    assert entries[2][0] == 1
    assert entries[3] == [0] * 8
    words = lane.lane_map_words(entries)
    assert words[4 * 1 + 1] == 1 << 16
    assert words[4 * 1 + 2] == 1 << 16
    assert words[4 * 2] == 1


def test_lane_map_saturates_and_wraps():
    events = [(5, 2)] * 70000 + [(256 * 256 + 3, 4)]
    entries = lane.lane_map(events, 0, 256 * 257)
    assert entries[0][2] == 0
    assert entries[0][4] == 1
    entries = lane.lane_map(events, 0, 256 * 2)
    assert entries[0][2] == 0xFFFF


def test_wrong_group_phase_is_taken_from_the_next_sr():
    data, lane_stream = stream(count=12)
    lane_stream.damage_marker(0, link.data_char(0x1234))
    lane_stream.damage_marker(2, link.SR_CHAR)
    model = lane.Lane(lane_stream.cycles())
    totals = model.totals()
    # locked at super-block 3 in the phase of the false SR, the SR position of
    # super-block 6 holds SSB, and the SR of super-block 8 sets the phase
    assert model.lock_intervals[0][0] == 20 + 3 * link.SB_LENGTH
    assert totals[lane.EVENT_MARKER_MISS] == 2
    assert totals[lane.EVENT_LOCK_LOST] == 0
    assert [superblock.group_index for superblock in model.superblocks][5:] == [0, 1, 2, 3]
    assert received(model)[5:] == data[8:]


def test_sr_at_ssb_position_after_good_sr_is_a_miss():
    data, lane_stream = stream(count=8)
    lane_stream.damage_marker(5, link.SR_CHAR)
    model = lane.Lane(lane_stream.cycles())
    assert model.totals()[lane.EVENT_MARKER_MISS] == 1
    assert [superblock.group_index for superblock in model.superblocks] == [1, 2, 3, 0, 1, 2, 3]
    assert received(model) == data[1:]
