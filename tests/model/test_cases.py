import os
import subprocess
import sys

from model import link, stimulus

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "stream_basic")


def read_pairs(name):
    with open(os.path.join(CASE, name)) as handle:
        return dict(line.split() for line in handle if line.strip())


def test_committed_case_matches_generator():
    result = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "cases", "generate.py"), "--check"],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, result.stdout + result.stderr


def test_case_format():
    settings = read_pairs("settings.txt")
    lanes = [stimulus.read_lane(os.path.join(CASE, "lane%d.hex" % lane)) for lane in range(4)]
    assert len({len(cycles) for cycles in lanes}) == 1
    assert len(lanes[0]) == int(settings["CYCLES"]) < 30000
    for cycles in lanes:
        assert all(valid in (0, 1) for valid, _ in cycles)
        assert sum(1 for valid, char in cycles if valid and char == link.SR_CHAR) >= 2
    with open(os.path.join(CASE, "expected_aligned.hex")) as handle:
        aligned = [line.strip() for line in handle]
    assert len(aligned) == int(settings["ALIGNED_WORDS"])
    assert all(len(line) == 16 for line in aligned)
    assert len(stimulus.read_table(os.path.join(CASE, "column.hex"))) == 256
    total = sum(os.path.getsize(os.path.join(CASE, name)) for name in os.listdir(CASE))
    assert total < 2 * 1024 * 1024


def test_case_counts():
    counts = read_pairs("expected_counts.txt")
    for name in ("MISMATCH_PIXELS", "COMPARED_WORDS", "FRAMES", "PACKETS"):
        assert int(counts[name]) > 0
    assert counts["ALIGN_COUNT"] == "1"
    assert counts["FORMAT_ERRORS"] == "0"
    assert sum(int(counts["LANE%d_CORRECTED_BYTES" % lane]) for lane in range(4)) > 0
