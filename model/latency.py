CHIEN_WIDTH = 16


def chien_cycles(width=CHIEN_WIDTH):
    return -(-255 // width)


def decode_latency(width=CHIEN_WIDTH):
    return 15 + 4 * chien_cycles(width)


C = chien_cycles()
L_DEC = decode_latency()

# fixed by the latency table, cycles of clk_char
RESET_TO_FIRST_CHARACTER = 6
BLOCK_DONE_TO_ALIGN_READ = 5
ALIGN_READ_TO_LANE_DATA = 3
LANE_DATA_TO_ALIGNED_WORD = 3
ALIGNED_WORD_TO_CAPTURE = 3
BLOCK_END_TO_CAPTURE = L_DEC + 14
REBUILD_TO_COMPARATOR = 5
REAIM_TO_COMPARISON = 6
ALIGNED_WORD_TO_MISMATCH_TRIGGER = 8
ALIGNED_WORD_TO_MISMATCH_RECORD = 10

# not fixed by the specification, used only to place events in time
LOCK_TO_CLEAR = 10
LOCK_LOSS_TO_IDLE = 6
SB_SEEN_TO_ALIGNER = 4
ALIGN_CLEAR_BLANKING = 6
ALIGN_WINDOW = 256
