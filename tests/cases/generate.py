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


def settings_lines(model, words):
    lines = ["%s %08x" % (name, value) for name, value in SETTINGS.registers()]
    lines.append("CYCLES %d" % len(model.lane_cycles[0]))
    lines.append("ALIGNED_WORDS %d" % words)
    lines.append("FIRST_ALIGNED_SUPERBLOCK %d" % FIRST_ALIGNED)
    lines.append("LAST_COUNTED_SUPERBLOCK %d" % LAST_COUNTED)
    lines.append("SKEW %s" % ",".join(str(skew) for skew in SKEW))
    return lines


def write_case(folder):
    lane_cycles, column_table, row_table, model, superblocks = build()
    os.makedirs(folder, exist_ok=True)
    words = (LAST_COUNTED + 1 - FIRST_ALIGNED) * link.SB_PAYLOAD

    for number, cycles in enumerate(lane_cycles):
        stimulus.write_lane(os.path.join(folder, "lane%d.hex" % number), cycles)
    stimulus.write_table(os.path.join(folder, "column.hex"), column_table)
    stimulus.write_table(os.path.join(folder, "row.hex"), row_table)
    stimulus.write_lines(os.path.join(folder, "expected_aligned.hex"),
                         ["%016x" % aligned.word for aligned in model.words[:words]])

    counted_cycle = model.words[words - 1].cycle
    mismatch = [record for record, cycle in model.records_of(top.CAPTURE_MISMATCH) if cycle <= counted_cycle]
    packets = [record for record, cycle in model.records_of(top.CAPTURE_PACKETS) if cycle <= counted_cycle]
    stimulus.write_lines(os.path.join(folder, "expected_mismatch.hex"), ["%016x" % record for record in mismatch])
    stimulus.write_lines(os.path.join(folder, "expected_packets.hex"), ["%016x" % record for record in packets])
    stimulus.write_lines(os.path.join(folder, "expected_frame_map.hex"),
                         ["%016x" % word for word in model.frame_map_words()])
    stimulus.write_lines(os.path.join(folder, "expected_counts.txt"), counts_lines(model))
    stimulus.write_lines(os.path.join(folder, "settings.txt"), settings_lines(model, words))
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write(README)


def main():
    parser = argparse.ArgumentParser(description="Write the model cases of the testbench.")
    parser.add_argument("--check", action="store_true", help="fail if a committed file differs")
    arguments = parser.parse_args()
    target = os.path.join(HERE, "stream_basic")
    if not arguments.check:
        write_case(target)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = os.path.join(scratch, "stream_basic")
        write_case(fresh)
        names = sorted(os.listdir(fresh))
        match, mismatch, errors = filecmp.cmpfiles(fresh, target, names, shallow=False)
        extra = sorted(set(os.listdir(target)) - set(names)) if os.path.isdir(target) else []
        for name in mismatch + errors + extra:
            print("stale or missing: stream_basic/%s" % name)
        return 1 if mismatch or errors or extra else 0


if __name__ == "__main__":
    sys.exit(main())
