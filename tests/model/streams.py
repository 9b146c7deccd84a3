import random

from model import link, stimulus


def video_superblocks(count, seed=3, column_table=None, row_table=None, first_frame=2, **options):
    rng = random.Random(seed)
    if column_table is None:
        column_table, row_table = stimulus.random_tables(rng)
    video = stimulus.Video(link.Packer(), column_table, row_table, rng, **options)
    video.packer.pad_to(first_frame)
    while len(video.packer.superblocks) < count:
        video.frame()
    return video.packer.superblocks[:count], column_table, row_table


def lane_streams(superblocks, seed=4, lead=50):
    rng = random.Random(seed)
    return [stimulus.LaneStimulus(chars, stimulus.random_lead(rng, lead))
            for chars in stimulus.transmit(superblocks)]


def cycles_of(streams, skew=(0, 0, 0, 0), trailing=40):
    return stimulus.equalize([stream.cycles(lane_skew) for stream, lane_skew in zip(streams, skew)], trailing)


def words_of(superblocks, first, last):
    return [word for words in superblocks[first:last + 1] for word in words]
