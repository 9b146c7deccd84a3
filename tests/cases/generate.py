#!/usr/bin/env python3
import argparse
import filecmp
import os
import random
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))

from model import link, stimulus, top  # noqa: E402

SUPERBLOCKS = 10
FIRST_ALIGNED = 2
LAST_COUNTED = 8
SKEW = (14, 37, 0, 52)
LEAD = 300
TRAILING = 40
LANE_TOTALS = (0, 1, 2, 3, 4, 6, 7)

SETTINGS = top.Settings(align_enable=1, ref_enable=1, capture_source=top.CAPTURE_ALIGNED, pixel_op=0,
                        compare_mask=0x3FFFFFFF, tile_w=0, tile_h=1, map_pitch=2)

README = """These files were written by tests/cases/generate.py from the reference model.
Edit the generator and run it again instead of editing them.
"""


def stream_basic_payload(video):
    # the frame before alignment ends with FILL so that the first aligned super-block opens a frame
    video.frame(first_line=12)
    video.packer.pad_to(FIRST_ALIGNED)
    video.errors[(1, 3, 10)] = 1 << 5
    video.errors[(2, 7, 33)] = 1 << 29
    video.errors[(2, 9, 0)] = 3 << 30
    video.errors[(3, 12, 150)] = 1
    video.errors[(3, 12, 151)] = 1 << 12
    video.slips.add((2, 10, 50))
    video.repeats.add((4, 5, 100))
    while len(video.packer.superblocks) < LAST_COUNTED + 1:
        video.frame()
    superblocks = video.packer.superblocks[:LAST_COUNTED + 1]
    video.packer.superblocks = superblocks
    video.packer.current = []
    video.packer.pad_to(SUPERBLOCKS)
    return video.packer.superblocks


def impair(streams):
    lane0, lane1, lane2, lane3 = streams

    lane0.symbol_error(2, 1, 0, 17, 0x5A)
    lane0.symbol_error(3, 3, 2, 40, 0x01)
    lane0.symbol_error(3, 3, 2, 200, 0xFF)
    lane0.char_error(5, 0, 77, 0x0101)
    lane0.add_holes_at(3, 2, 100, 12)

    lane1.symbol_error(4, 2, 1, 251, 0x33)
    lane1.symbol_error(4, 2, 1, 254, 0x80)
    lane1.damage_marker(5, link.SSB_CHAR ^ 0x0001)
    lane1.symbol_error(6, 1, 3, 100, 0x0F)
    for superblock in range(2, LAST_COUNTED + 1):
        lane1.add_holes_at(superblock, superblock % 4, 37 * superblock, 1)

    lane2.symbol_error(3, 0, 0, 0, 0x11)
    lane2.symbol_error(3, 0, 0, 250, 0x22)
    lane2.replace(6, 2, 300, link.SR_CHAR)
    invalid = lane2.get(lane2.index(7, 0, 5)) & 0xFFFF
    lane2.replace(7, 0, 5, invalid)

    # the latest lane takes a burst of holes inside a block with two-byte errors
    lane3.add_holes_at(6, 2, 200, 20)
    lane3.symbol_error(6, 2, 3, 90, 0x44)
    lane3.symbol_error(6, 2, 3, 91, 0x45)
    lane3.symbol_error(7, 3, 1, 3, 0x99)
    lane3.damage_marker(8, link.SSB_CHAR)


def build():
    rng = random.Random(20)
    column_table, row_table = stimulus.random_tables(rng)
    video = stimulus.Video(link.Packer(fill_word=0xF111000000000000), column_table, row_table, rng,
                           pixel_op=SETTINGS.pixel_op)
    superblocks = stream_basic_payload(video)
    streams = [stimulus.LaneStimulus(chars, stimulus.random_lead(rng, LEAD))
               for chars in stimulus.transmit(superblocks)]
    impair(streams)
    lane_cycles = stimulus.equalize([stream.cycles(skew) for stream, skew in zip(streams, SKEW)], TRAILING)
    model = top.Top(lane_cycles, SETTINGS, column_table, row_table)
    check(model, superblocks)
    return lane_cycles, column_table, row_table, model, superblocks


def check(model, superblocks):
    counted = [word for words in superblocks[FIRST_ALIGNED:LAST_COUNTED + 1] for word in words]
    received = [aligned.word for aligned in model.words]
    if received[:len(counted)] != counted:
        raise SystemExit("generate.py: the model does not return the transmitted words")
    tail = superblocks[LAST_COUNTED + 1]
    if received[len(counted):] != tail[:len(received) - len(counted)]:
        raise SystemExit("generate.py: words past the counted super-blocks are not the FILL tail")
    if model.counters["FORMAT_ERRORS"] or model.counters["FAULT_WORDS"] or model.counters["ALIGN_COUNT"] != 1:
        raise SystemExit("generate.py: the case does not align once without faults")
    if len(model.lane_cycles[0]) >= 30000:
        raise SystemExit("generate.py: the case is longer than 30000 cycles")


def counts_lines(model):
    lines = ["%s %d" % (name, model.counters[name]) for name in top.COUNTER_NAMES]
    for number, lane in enumerate(model.lanes):
        lines.append("LANE%d_CORRECTED_BYTES %d" % (number, lane.corrected_bytes()))
        totals = lane.totals()
        for event in LANE_TOTALS:
            lines.append("LANE%d_EVENT_TOTAL%d %d" % (number, event, totals[event]))
    return lines


def skew_line(skews):
    return "SKEW %s" % ",".join(str(skew) for skew in skews)


def settings_lines(model, words):
    lines = ["%s %08x" % (name, value) for name, value in SETTINGS.registers()]
    lines.append("CYCLES %d" % len(model.lane_cycles[0]))
    lines.append("ALIGNED_WORDS %d" % words)
    lines.append("FIRST_ALIGNED_SUPERBLOCK %d" % FIRST_ALIGNED)
    lines.append("LAST_COUNTED_SUPERBLOCK %d" % LAST_COUNTED)
    lines.append(skew_line(SKEW))
    return lines


def build_stream_basic():
    lane_cycles, column_table, row_table, model, superblocks = build()
    words = (LAST_COUNTED + 1 - FIRST_ALIGNED) * link.SB_PAYLOAD
    counted_cycle = model.words[words - 1].cycle
    mismatch = [record for record, cycle in model.records_of(top.CAPTURE_MISMATCH) if cycle <= counted_cycle]
    packets = [record for record, cycle in model.records_of(top.CAPTURE_PACKETS) if cycle <= counted_cycle]
    return {"lanes": lane_cycles, "settings": settings_lines(model, words), "counts": counts_lines(model),
            "tables": (column_table, row_table),
            "expected_aligned.hex": ["%016x" % aligned.word for aligned in model.words[:words]],
            "expected_mismatch.hex": ["%016x" % record for record in mismatch],
            "expected_packets.hex": ["%016x" % record for record in packets],
            "expected_frame_map.hex": ["%016x" % word for word in model.frame_map_words()]}


# case lock_phase

LOCK_SUPERBLOCKS = 25
LOCK_PICKUP = link.SB_LENGTH + 1200
LOCK_SKEW = (3, 0, 6, 2)
LOCK_FALSE_SR = 2
LOCK_REPHASE = 8
LOCK_EXTRA_SR = (0, 17)
LOCK_MISSING_SR = (1, 20)
LOCK_CHECKED = (17, 22)
LOCK_SETTINGS = top.Settings(align_enable=1, ref_enable=0, capture_source=top.CAPTURE_ALIGNED)


def data_superblocks(rng, count, last_data):
    packer = link.Packer(fill_word=0xF222000000000000)
    while len(packer.superblocks) <= last_data:
        length = min(rng.randrange(1, 240), packer.room() - 1)
        packer.data([rng.getrandbits(64) for _ in range(length)])
    packer.pad_to(count)
    return packer.superblocks


def picked_up(streams, pickup, skews):
    cycles = [[(0, 0)] * skew + stream.cycles()[pickup:] for stream, skew in zip(streams, skews)]
    return stimulus.equalize(cycles, TRAILING)


def last_valid_cycle(lane_cycles):
    return min(max(cycle for cycle, (valid, _) in enumerate(cycles) if valid) for cycles in lane_cycles)


def find_run(words, run):
    starts = [index for index in range(len(words) - 1) if words[index:index + 2] == run[:2]]
    if len(starts) != 1 or words[starts[0]:starts[0] + len(run)] != run:
        raise SystemExit("generate.py: the checked words are not found once and whole in the model's stream")
    return starts[0]


def build_lock_phase():
    rng = random.Random(23)
    superblocks = data_superblocks(rng, LOCK_SUPERBLOCKS, LOCK_CHECKED[1])
    streams = [stimulus.LaneStimulus(chars) for chars in stimulus.transmit(superblocks)]
    for stream in streams:
        stream.damage_marker(LOCK_FALSE_SR, link.SR_CHAR)
    streams[LOCK_EXTRA_SR[0]].damage_marker(LOCK_EXTRA_SR[1], link.SR_CHAR)
    streams[LOCK_MISSING_SR[0]].damage_marker(LOCK_MISSING_SR[1], link.SSB_CHAR)
    lane_cycles = picked_up(streams, LOCK_PICKUP, LOCK_SKEW)
    model = top.Top(lane_cycles, LOCK_SETTINGS)

    # every lane locks one group phase off and takes the right one at the SR of the rephase super-block
    received = [aligned.word for aligned in model.words]
    clean = [word for words in superblocks[LOCK_REPHASE:LOCK_CHECKED[1] + 1] for word in words]
    checked = [word for words in superblocks[LOCK_CHECKED[0]:LOCK_CHECKED[1] + 1] for word in words]
    find_run(received, clean)
    find_run(received, checked)
    if model.counters["ALIGN_COUNT"] != 1:
        raise SystemExit("generate.py: lock_phase does not align once")
    if len(lane_cycles[0]) >= 60000:
        raise SystemExit("generate.py: lock_phase is longer than 60000 cycles")

    end = last_valid_cycle(lane_cycles)
    lines = []
    for number, lane in enumerate(model.lanes):
        for event in (1, 6):
            count = sum(1 for cycle, bit in lane.events if bit == event and cycle < end)
            lines.append("LANE%d_EVENT_TOTAL%d %d" % (number, event, count))
    settings = ["CTRL %08x" % LOCK_SETTINGS.ctrl,
                "CYCLES %d" % len(lane_cycles[0]),
                "ALIGNED_WORDS %d" % len(checked),
                "FIRST_CHECKED_SUPERBLOCK %d" % LOCK_CHECKED[0],
                "LAST_CHECKED_SUPERBLOCK %d" % LOCK_CHECKED[1],
                skew_line(LOCK_SKEW)]
    return {"lanes": lane_cycles, "settings": settings, "counts": lines,
            "expected_aligned.hex": ["%016x" % word for word in checked]}


# case align_drain

DRAIN_SUPERBLOCKS = 40
DRAIN_LEAD = 100
DRAIN_SKEW = (5, 0, 130, 9)
DRAIN_LATE_LANE = 2
DRAIN_OFFSETS = (-3, 14)
DRAIN_FIRST_TARGET = 4
DRAIN_SETTINGS = top.Settings(align_enable=1, ref_enable=0, capture_source=top.CAPTURE_OFF)


def build_align_drain():
    rng = random.Random(24)
    superblocks = data_superblocks(rng, DRAIN_SUPERBLOCKS, DRAIN_SUPERBLOCKS - 1)
    streams = [stimulus.LaneStimulus(chars, stimulus.random_lead(rng, DRAIN_LEAD))
               for chars in stimulus.transmit(superblocks)]
    lane_cycles = stimulus.equalize([stream.cycles(skew) for stream, skew in zip(streams, DRAIN_SKEW)], TRAILING)
    model = top.Top(lane_cycles, DRAIN_SETTINGS)

    late = DRAIN_SKEW[DRAIN_LATE_LANE]
    behind = [late - skew for lane, skew in enumerate(DRAIN_SKEW) if lane != DRAIN_LATE_LANE]
    if not 60 <= min(behind) <= max(behind) <= 200:
        raise SystemExit("generate.py: align_drain's late lane is not 60 to 200 characters behind")
    if model.counters["ALIGN_COUNT"] != 1 or model.words[0].word != superblocks[2][0]:
        raise SystemExit("generate.py: align_drain does not align at super-block 2")

    # a calibration attempt right after alignment, then one attempt every second super-block
    steered = DRAIN_OFFSETS[1] - DRAIN_OFFSETS[0] + 1
    last_target = DRAIN_FIRST_TARGET + 2 * (steered - 1)
    if last_target + 1 >= DRAIN_SUPERBLOCKS:
        raise SystemExit("generate.py: align_drain has no super-block for the last realignment")

    lines = ["ALIGN_COUNT %d" % (2 + steered)]
    for number in range(link.LANES):
        for event in (6, 7):
            lines.append("LANE%d_EVENT_TOTAL%d 0" % (number, event))
    settings = ["CTRL %08x" % DRAIN_SETTINGS.ctrl,
                "CYCLES %d" % len(lane_cycles[0]),
                "LATE_LANE %d" % DRAIN_LATE_LANE,
                "ATTEMPTS %d" % (1 + steered),
                "FIRST_OFFSET %d" % DRAIN_OFFSETS[0],
                "FIRST_TARGET_SUPERBLOCK %d" % DRAIN_FIRST_TARGET,
                skew_line(DRAIN_SKEW)]
    return {"lanes": lane_cycles, "settings": settings, "counts": lines}


# case tile_write

TILE_SUPERBLOCKS = 5
TILE_VIDEO_SUPERBLOCK = 3
TILE_SKEW = (2, 0, 4, 1)
TILE_LINE = 2
TILE_PACKETS = 6
TILE_PACKET_WORDS = 128
TILE_SWITCH = 0x2D12
TILE_SETTINGS = top.Settings(align_enable=1, ref_enable=1, capture_source=top.CAPTURE_MISMATCH, pixel_op=0,
                             compare_mask=0x3FFFFFFF, tile_w=1, tile_h=0, map_pitch=0x3D)


def build_tile_write():
    rng = random.Random(25)
    column_table, row_table = stimulus.random_tables(rng)
    packer = link.Packer(fill_word=0xF333000000000000)
    packer.pad_to(TILE_VIDEO_SUPERBLOCK)
    pixels = [top.reference_pixel(column_table, row_table, x, TILE_LINE, TILE_SETTINGS.pixel_op) ^ 1
              for x in range(2 * TILE_PACKET_WORDS)]
    words = [link.pixel_word(pixels[x], pixels[x + 1]) for x in range(0, len(pixels), 2)]
    for _ in range(TILE_PACKETS):
        packer.line(TILE_LINE)
        packer.place([link.header(link.VIDEO, len(words))] + words)
    packer.pad_to(TILE_SUPERBLOCKS)
    superblocks = packer.superblocks

    streams = [stimulus.LaneStimulus(chars, stimulus.random_lead(rng, LEAD))
               for chars in stimulus.transmit(superblocks)]
    lane_cycles = stimulus.equalize([stream.cycles(skew) for stream, skew in zip(streams, TILE_SKEW)], TRAILING)
    model = top.Top(lane_cycles, TILE_SETTINGS, column_table, row_table)

    pixel_count = TILE_PACKETS * 2 * TILE_PACKET_WORDS
    frame_map = model.frame_map_words()
    counted = [word for word, value in enumerate(frame_map) if value]
    if model.counters["MISMATCH_PIXELS"] != pixel_count or counted != [2 * TILE_SETTINGS.map_pitch]:
        raise SystemExit("generate.py: tile_write does not count every pixel in one frame map word")
    if max(max(entry) for entry in model.frame_map) >= 0xFF or model.counters["FORMAT_ERRORS"]:
        raise SystemExit("generate.py: tile_write saturates a tile or has a format error")

    mismatch = [record for record, _ in model.records_of(top.CAPTURE_MISMATCH)]
    settings = ["%s %08x" % (name, value) for name, value in TILE_SETTINGS.registers()[:3]]
    settings += ["TILE_SWITCH %08x" % TILE_SWITCH,
                 "CYCLES %d" % len(lane_cycles[0]),
                 "PACKETS %d" % TILE_PACKETS,
                 "PACKET_WORDS %d" % TILE_PACKET_WORDS,
                 "COLUMN_ENTRIES %d" % (2 * TILE_PACKET_WORDS // 4),
                 "ROW_ENTRIES %d" % (TILE_LINE // 4 + 1),
                 skew_line(TILE_SKEW)]
    counts = ["%s %d" % (name, model.counters[name]) for name in ("MISMATCH_PIXELS", "COMPARED_WORDS")]
    return {"lanes": lane_cycles, "settings": settings, "counts": counts, "tables": (column_table, row_table),
            "expected_mismatch.hex": ["%016x" % record for record in mismatch],
            "expected_frame_map.hex": ["%016x" % word for word in frame_map]}


def write_case(folder, case):
    os.makedirs(folder, exist_ok=True)
    for number, cycles in enumerate(case["lanes"]):
        stimulus.write_lane(os.path.join(folder, "lane%d.hex" % number), cycles)
    if "tables" in case:
        stimulus.write_table(os.path.join(folder, "column.hex"), case["tables"][0])
        stimulus.write_table(os.path.join(folder, "row.hex"), case["tables"][1])
    for name in case:
        if name.startswith("expected_"):
            stimulus.write_lines(os.path.join(folder, name), case[name])
    stimulus.write_lines(os.path.join(folder, "expected_counts.txt"), case["counts"])
    stimulus.write_lines(os.path.join(folder, "settings.txt"), case["settings"])
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write(README)


CASES = {
    "stream_basic": build_stream_basic,
    "lock_phase": build_lock_phase,
    "align_drain": build_align_drain,
    "tile_write": build_tile_write,
}


def main():
    parser = argparse.ArgumentParser(description="Write the model cases of the testbench.")
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    arguments = parser.parse_args()
    if not arguments.check:
        for name, build_case in CASES.items():
            write_case(os.path.join(HERE, name), build_case())
        return 0

    status = 0
    with tempfile.TemporaryDirectory() as scratch:
        for name, build_case in CASES.items():
            fresh = os.path.join(scratch, name)
            target = os.path.join(HERE, name)
            write_case(fresh, build_case())
            names = sorted(os.listdir(fresh))
            match, mismatch, errors = filecmp.cmpfiles(fresh, target, names, shallow=False)
            extra = sorted(set(os.listdir(target)) - set(names)) if os.path.isdir(target) else []
            for stale in mismatch + errors + extra:
                print("stale or missing: %s/%s" % (name, stale))
            if mismatch or errors or extra:
                status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
