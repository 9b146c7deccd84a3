#!/usr/bin/env python3
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

MUTATIONS = [
    ("model/gf.py", "PRIMITIVE = 0x11D", "PRIMITIVE = 0x11B"),
    ("model/gf.py", "return power(a, 254)", "return power(a, 253)"),
    ("model/rs.py", "feedback = symbol ^ remainder[0]", "feedback = symbol"),
    ("model/rs.py", "GENERATOR[i + 1])", "GENERATOR[PARITY - i])"),
    ("model/rs.py", "det = gf.mul(s1, s1) ^ gf.mul(s0, s2)", "det = gf.mul(s1, s1) ^ gf.mul(s0, s3)"),
    ("model/rs.py", "x = gf.alpha(symbol + 1)", "x = gf.alpha(symbol)"),
    ("model/rs.py", "gf.alpha(254 - symbol)) ^ b", "gf.alpha(253 - symbol)) ^ b"),
    ("model/rs.py", "if len(corrections) != expected:", "if not corrections:"),
    ("model/rs.py", "for symbol in range(N):", "for symbol in range(K):"),
    ("model/link.py", "^ (state >> 3) ^ (state >> 2)", "^ (state >> 3) ^ (state >> 1)"),
    ("model/link.py", "return (char_index % 2) * 2 + (1 if low else 0)",
     "return (char_index % 2) + (2 if low else 0)"),
    ("model/link.py", "SB_LENGTH = 1 + BLOCKS * BLOCK_DATA", "SB_LENGTH = BLOCKS * BLOCK_DATA"),
    ("model/link.py", "return SR_CHAR if group_index == 0 else SSB_CHAR",
     "return SR_CHAR if group_index == 1 else SSB_CHAR"),
    ("model/link.py", "lanes[lane].append((word >> (16 * lane)) & 0xFFFF)",
     "lanes[lane].append((word >> (16 * (3 - lane))) & 0xFFFF)"),
    ("model/link.py", "(length << 48)", "(length << 47)"),
    ("model/link.py", "return (index - 1) // BLOCK_DATA, (index - 1) % BLOCK_DATA",
     "return index // BLOCK_DATA, (index - 1) % BLOCK_DATA"),
    ("model/link.py", "x += 2 * part", "x += part"),
    ("model/link.py", "self.current.append(header(FILL, remaining - 1))",
     "self.current.append(header(FILL, remaining))"),
    ("model/lane.py", "HOLE_LIMIT = 32", "HOLE_LIMIT = 31"),
    ("model/lane.py", "MISS_LIMIT = 3", "MISS_LIMIT = 2"),
    ("model/lane.py", "            if not valid:\n                if state == LOCKED:",
     "            if not valid:\n                if state != VERIFY:"),
    ("model/lane.py", "                if char == link.SR_CHAR:\n                    state = VERIFY",
     "                if char == link.SR_CHAR and cycle > 10:\n                    state = VERIFY"),
    ("model/lane.py", "link.BLOCK_DATA + position - 1]", "link.BLOCK_DATA + position]"),
    ("model/lane.py", "(char & 0xFFFF) in (link.SR, link.SSB)", "(char & 0xFFFF) in (link.SSB,)"),
    ("model/lane.py", "if link.char_type(char) != link.TYPE_DATA:",
     "if link.char_type(char) == link.TYPE_CONTROL:"),
    ("model/lane.py", "block.decodes[high].uncorrectable or block.decodes[low].uncorrectable",
     "block.decodes[low].uncorrectable"),
    ("model/lane.py", "marker_ok = char == expected", "marker_ok = char in (link.SR_CHAR, link.SSB_CHAR)"),
    ("model/lane.py", "total += sum(len(result.corrections) for result in block.decodes)",
     "total += sum(1 for result in block.decodes if result.corrected)"),
    ("model/lane.py", "closed - 256 <= index < closed", "index < closed"),
    ("model/lane.py", "entry[bit] = min(0xFFFF, entry[bit] + 1)", "entry[bit] = entry[bit] + 1"),
    ("model/lane.py", "entry[2 * pair] | (entry[2 * pair + 1] << 16)", "entry[2 * pair + 1] | (entry[2 * pair] << 16)"),
    ("model/latency.py", "ALIGN_WINDOW = 256", "ALIGN_WINDOW = 255"),
    ("model/latency.py", "BLOCK_DONE_TO_ALIGN_READ = 5", "BLOCK_DONE_TO_ALIGN_READ = 4"),
    ("model/latency.py", "return 15 + 4 * chien_cycles(width)", "return 16 + 4 * chien_cycles(width)"),
    ("model/latency.py", "ALIGNED_WORD_TO_MISMATCH_TRIGGER = 8", "ALIGNED_WORD_TO_MISMATCH_TRIGGER = 7"),
    ("model/top.py", "                if remaining and not discard:\n                    self.format_errors += 1",
     "                if remaining and not discard:\n                    pass"),
    ("model/top.py", "if aligned.fault or kind not in link.PACKET_TYPES:", "if kind not in link.PACKET_TYPES:"),
    ("model/top.py", "    if pixel_op == 1:\n        return column", "    if pixel_op == 1:\n        return row"),
    ("model/top.py", "entry = table[(index // 4) % 256]", "entry = table[(index // 4) % 255]"),
    ("model/top.py", "& settings.compare_mask for i in range(2)]", "& 0xFFFFFFFF for i in range(2)]"),
    ("model/top.py", "address = tile_y * settings.map_pitch + tile_x // 8",
     "address = tile_y * settings.map_pitch + tile_x // 4"),
    ("model/top.py", "entry[tile_x % 8] = min(0xFF, entry[tile_x % 8] + 1)", "entry[tile_x % 8] += 1"),
    ("model/top.py", "(int(flags[1]) << 31) \\\n                    | (int(flags[0]) << 30)",
     "(int(flags[0]) << 31) \\\n                    | (int(flags[1]) << 30)"),
    ("model/top.py", "if len(queue) >= CAPTURE_FIFO + 2:", "if len(queue) >= CAPTURE_FIFO + 1:"),
    ("model/top.py", "if stored - taken >= BUFFER_CHARACTERS:", "if False:"),
    ("model/top.py", "fault = fault or block.faults[offset]", "fault = block.faults[offset]"),
    ("model/top.py", "x, y = 0, 0\n                self.reaims.append((TRIGGER_FRAME, index))",
     "x, y = 0, 0\n                self.reaims.append((TRIGGER_LINE, index))"),
    ("model/stimulus.py", "shift = 0 if codeword % 2 else 8", "shift = 8 if codeword % 2 else 0"),
    ("model/stimulus.py", "cycles = [(0, 0)] * skew", "cycles = []"),
    ("tests/cases/stream_basic/expected_counts.txt", "ALIGN_COUNT 1", "ALIGN_COUNT 2"),
    ("tests/cases/stream_basic/lane2.hex", "\n", "\n\n00000\n"),
]


def apply(tree, path, old, new):
    target = os.path.join(tree, path)
    with open(target) as handle:
        text = handle.read()
    if old not in text:
        raise SystemExit("mutation.py: text not found in %s: %r" % (path, old))
    with open(target, "w") as handle:
        handle.write(text.replace(old, new, 1))


def failures(tree):
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "-p", "no:cacheprovider", "--tb=no", "-rf",
                             "tests/model"], cwd=tree, capture_output=True, text=True, timeout=900)
    names = set(re.findall(r"^FAILED (\S+)", result.stdout, re.MULTILINE))
    if result.returncode not in (0, 1) or (result.returncode == 1 and not names):
        raise SystemExit("mutation.py: pytest did not run in %s\n%s%s" % (tree, result.stdout, result.stderr))
    return names


def copy_tree(destination):
    shutil.copytree(os.path.join(ROOT, "model"), os.path.join(destination, "model"))
    shutil.copytree(os.path.join(ROOT, "tests"), os.path.join(destination, "tests"),
                    ignore=shutil.ignore_patterns("__pycache__"))


def run(mutation):
    with tempfile.TemporaryDirectory() as tree:
        copy_tree(tree)
        apply(tree, *mutation)
        return mutation, failures(tree)


def collected():
    result = subprocess.run([sys.executable, "-m", "pytest", "-q", "--collect-only", "-p", "no:cacheprovider",
                             "tests/model"], cwd=ROOT, capture_output=True, text=True, timeout=300)
    tests = set(line.strip() for line in result.stdout.splitlines() if "::" in line)
    if result.returncode != 0 or not tests:
        raise SystemExit("mutation.py: test collection failed\n" + result.stdout + result.stderr)
    return tests


def main():
    tests = collected()
    with tempfile.TemporaryDirectory() as tree:
        copy_tree(tree)
        clean = failures(tree)
    if clean:
        print("unmutated tree fails: %s" % ", ".join(sorted(clean)))
        return 1

    killed = set()
    survivors = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for (path, old, new), names in pool.map(run, MUTATIONS):
            killed |= names
            label = "%s: %r" % (path, old.strip().splitlines()[0] if old.strip() else old)
            print("%-3d %s" % (len(names), label))
            if not names:
                survivors.append(label)
    unkilled = sorted(tests - killed)
    for label in survivors:
        print("survived: %s" % label)
    for name in unkilled:
        print("never failed: %s" % name)
    print("%d mutations, %d tests, %d never failed" % (len(MUTATIONS), len(tests), len(unkilled)))
    return 1 if survivors or unkilled else 0


if __name__ == "__main__":
    sys.exit(main())
