import pytest

from streams import cycles_of, lane_streams, video_superblocks, words_of
from model import latency, link, top


def run(superblocks, column_table, row_table, skew=(0, 0, 0, 0), settings=None, impair=None, **options):
    streams = lane_streams(superblocks)
    if impair:
        impair(streams)
    return top.Top(cycles_of(streams, skew), settings or top.Settings(), column_table, row_table, **options)


def bare(words, settings=None, column_table=None, row_table=None):
    model = top.Top.__new__(top.Top)
    model.settings = settings or top.Settings()
    model.column_table = column_table or [0] * 256
    model.row_table = row_table or [0] * 256
    model.words = [top.AlignedWord(word, sb_start, fault, index, 1)
                   for index, (word, sb_start, fault) in enumerate(words)]
    model.rebuild()
    model.compare()
    return model


@pytest.fixture(scope="module")
def video():
    return video_superblocks(7)


def test_clean_stream(video):
    superblocks, column_table, row_table = video
    model = run(superblocks, column_table, row_table, skew=(0, 30, 10, 60))
    expected = words_of(superblocks, 2, 5)
    assert [aligned.word for aligned in model.words[:len(expected)]] == expected
    assert model.counters["ALIGN_COUNT"] == 1
    assert model.counters["MISMATCH_PIXELS"] == 0
    assert model.counters["FORMAT_ERRORS"] == 0
    assert model.counters["FRAMES"] >= 2
    assert model.counters["COMPARED_WORDS"] > 4000
    starts = [index for index, aligned in enumerate(model.words) if aligned.sb_start]
    assert starts[:3] == [0, 2008, 4016]


def test_skew_at_window(video):
    superblocks, column_table, row_table = video
    model = run(superblocks, column_table, row_table, skew=(0, 0, 256, 0))
    assert model.counters["ALIGN_COUNT"] == 1
    assert [aligned.word for aligned in model.words[:2008]] == words_of(superblocks, 2, 2)


def test_skew_past_window(video):
    superblocks, column_table, row_table = video
    model = run(superblocks, column_table, row_table, skew=(0, 0, 0, 300))
    assert model.counters["ALIGN_COUNT"] == 0
    assert model.words == []


def test_holes_and_errors_in_latest_lane(video):
    superblocks, column_table, row_table = video

    def impair(streams):
        streams[3].add_holes_at(3, 2, 10, 30)
        streams[3].symbol_error(3, 2, 1, 4, 0x55)
        streams[3].symbol_error(3, 2, 1, 9, 0x66)

    model = run(superblocks, column_table, row_table, skew=(0, 0, 0, 200), impair=impair)
    expected = words_of(superblocks, 2, 5)
    assert [aligned.word for aligned in model.words[:len(expected)]] == expected
    assert model.lanes[3].corrected_bytes() == 2
    occupancy = max(model_occupancy(model, lane) for lane in range(4))
    assert occupancy <= 502 + 256 + latency.L_DEC + 32


def model_occupancy(model, lane):
    reads = model.reads[lane]
    taken = 0
    highest = 0
    for stored, arrival in enumerate(model.arrivals[lane]):
        while taken < len(reads) and reads[taken] < arrival:
            taken += 1
        highest = max(highest, stored + 1 - taken)
    return highest


def test_overflow_drops_lock(video, monkeypatch):
    superblocks, column_table, row_table = video
    monkeypatch.setattr(top, "BUFFER_CHARACTERS", 600)
    model = run(superblocks, column_table, row_table, skew=(0, 0, 0, 200))
    assert model.lanes[0].totals()[7] >= 1
    assert model.lanes[0].totals()[6] >= 1


def test_uncorrectable_block_gives_fault_words(video):
    superblocks, column_table, row_table = video

    def impair(streams):
        for symbol in (1, 2, 3):
            streams[1].symbol_error(3, 0, 0, symbol, 0x0F)

    model = run(superblocks, column_table, row_table, impair=impair)
    assert model.counters["FAULT_WORDS"] == 251
    assert model.trigger_events()[top.TRIGGER_FAULT]


def test_format_errors():
    header = link.header
    words = [
        (header(link.DATA, 2), True, False), (1, False, False), (2, False, False),
        (0x7 << 60, False, False), (header(link.DATA, 1), False, False), (3, False, False),
        (header(link.DATA, 5), True, False), (4, False, False),
        (header(link.DATA, 0), True, False), (header(link.DATA, 0), False, True),
        (header(link.DATA, 0), False, False),
        (header(link.DATA, 0), True, False),
    ]
    model = bare(words)
    assert model.format_errors == 3
    assert model.packets == 4
    assert [kind for kind, _ in model.outputs].count("packet") == 3


def test_reference_and_mask():
    column = [0] * 256
    row = [0] * 256
    column[1] = 0x44444444_33333333_22222222_11111111
    row[2] = 0xDDDDDDDD_CCCCCCCC_BBBBBBBB_AAAAAAAA
    assert top.reference_pixel(column, row, 5, 9, 0) == 0x22222222 ^ 0xBBBBBBBB
    assert top.reference_pixel(column, row, 5, 9, 1) == 0x22222222
    assert top.reference_pixel(column, row, 5, 9, 2) == 0xBBBBBBBB
    assert top.reference_pixel(column, row, 4 + 4 * 256, 8, 1) == 0x11111111

    good = link.pixel_word(0x11111111 ^ 0xAAAAAAAA, 0x22222222 ^ 0xAAAAAAAA)
    words = [(link.header(link.LINE, y=8), True, False), (link.header(link.VIDEO, 2, x=4), False, False),
             (good, False, False), (good ^ (3 << 62) ^ 1, False, False)]
    model = bare(words, column_table=column, row_table=row)
    # the second word is checked at x = 6 and 7, so both pixels mismatch there
    assert [flags for *_, flags in model.comparisons] == [[False, False], [True, True]]
    words[3] = (link.pixel_word(0x33333333 ^ 0xAAAAAAAA | 3 << 30, 0x44444444 ^ 0xAAAAAAAA ^ 1), False, False)
    model = bare(words, column_table=column, row_table=row)
    assert [flags for *_, flags in model.comparisons] == [[False, False], [False, True]]


def test_frame_map_tiles():
    settings = top.Settings(tile_w=0, tile_h=1, map_pitch=2)
    model = bare([], settings=settings)
    model.count_tile(0, 0)
    model.count_tile(15, 1)
    model.count_tile(16, 2)
    model.count_tile(130, 3)
    for _ in range(300):
        model.count_tile(40, 0)
    model.count_tile(0, 2 * 600)
    words = model.frame_map_words()
    assert words[0] == 2 | (255 << 16)
    assert words[2] == 1 << 8
    assert words[3] == 1
    assert sum(1 for word in words if word) == 3


def test_capture_records_and_drops():
    column = [0] * 256
    row = [0] * 256
    words = [(link.header(link.LINE, y=3), True, False), (link.header(link.VIDEO, 1, x=10), False, False),
             (link.pixel_word(0, 0x1234), False, False), (link.header(link.DATA, 1), False, False),
             (0xABCD, False, False)]
    model = bare(words, column_table=column, row_table=row)
    model.cap_ready = None
    assert [record for record, _ in model.records_of(top.CAPTURE_MISMATCH)] == \
        [(3 << 48) | (10 << 32) | (1 << 31) | 0x1234]
    assert [record for record, _ in model.records_of(top.CAPTURE_PACKETS)] == [link.header(link.DATA, 1), 0xABCD]

    model.words = [top.AlignedWord(index, index == 0, False, index, 1) for index in range(40)]
    model.settings.capture_source = top.CAPTURE_ALIGNED
    model.cap_ready = lambda cycle: cycle >= 100
    model.capture()
    assert model.capture_drops == 40 - top.CAPTURE_FIFO - 2
    assert model.records == list(range(top.CAPTURE_FIFO + 2))


def test_latency_constants():
    assert latency.chien_cycles(8) == 32
    assert latency.decode_latency(8) == 143
    assert latency.L_DEC == 15 + 4 * latency.C
    for width in range(4, 17):
        assert 4 * latency.chien_cycles(width) <= link.BLOCK_DATA
    assert latency.BLOCK_END_TO_CAPTURE == latency.L_DEC + 14
    assert latency.ALIGNED_WORD_TO_MISMATCH_TRIGGER - latency.ALIGNED_WORD_TO_CAPTURE == 5
    assert latency.ALIGNED_WORD_TO_MISMATCH_RECORD - latency.ALIGNED_WORD_TO_CAPTURE == 7
    assert latency.REAIM_TO_COMPARISON == latency.REBUILD_TO_COMPARATOR + 1


def test_first_word_latency(video):
    superblocks, column_table, row_table = video
    model = run(superblocks, column_table, row_table, skew=(0, 5, 9, 2))
    last = max(lane.superblocks[1].blocks[0].end_cycle for lane in model.lanes)
    assert model.words[0].cycle + latency.ALIGNED_WORD_TO_CAPTURE == last + latency.BLOCK_END_TO_CAPTURE


def test_mismatch_trigger_cycles():
    column = [0] * 256
    words = [(link.header(link.FRAME), True, False), (link.header(link.VIDEO, 1, x=0), False, False),
             (1, False, False)]
    model = bare(words, column_table=column, row_table=column)
    model.drop_cycles = []
    model.aligner_events = []
    model.lanes = []
    events = model.trigger_events()
    assert events[top.TRIGGER_MISMATCH] == [2 + 8]
    assert events[top.TRIGGER_FRAME] == [0]
