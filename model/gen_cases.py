import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import knoll_stx_model as model

HORIZON = 20
SKY = 8
CAMERA_HEIGHT = 1.2
OBJECT_HEIGHT = 1.5
BEATS = model.BEATS


def camera(k, frame_width, slope, shift, clip, threshold):
    last = model.ROWS - 1
    ground = [max(0, round(last * (r - HORIZON) / (last - HORIZON))) for r in range(model.ROWS)]
    base = [HORIZON + round(d * (last - HORIZON) / last) for d in range(model.DISPARITIES)]
    # the window holds the object's height in rows, so it is empty at disparity 0
    top = [max(0, b + 1 - round((b - HORIZON) * OBJECT_HEIGHT / CAMERA_HEIGHT)) for b in base]
    distance = [min(0xFFF, round(k / (d + 1))) for d in range(model.DISPARITIES)]
    return model.Config(ground, top, base, distance, slope, shift, clip, threshold, frame_width)


def column_cost(rng, cfg, disparity, object_height, background):
    base = cfg.base[disparity]
    top = max(0, base + 1 - round((base - HORIZON) * object_height / CAMERA_HEIGHT))
    cost = []
    for r in range(model.ROWS):
        if r > base:
            truth = cfg.ground[r]
        elif r >= top:
            truth = disparity
        elif r >= SKY:
            truth = background
        else:
            truth = None
        contrast = rng.choice([5, 9, 14, 20])
        row = []
        for d in range(model.DISPARITIES):
            if truth is None:
                value = rng.randint(50, 140)
            else:
                value = 3 + contrast * abs(d - truth) + rng.randint(-4, 6)
            if rng.random() < 0.02:
                value = rng.randint(0, 40)
            row.append(min(255, max(0, value)))
        cost.append(row)
    return cost


def scene(rng, cfg, count, near=48, road=0.35):
    background = rng.randint(0, 2)
    columns = []
    while len(columns) < count:
        span = rng.randint(2, 10)
        if rng.random() < road:
            disparity = rng.randint(1, 4)
            object_height = rng.uniform(3.0, 6.0)
        else:
            disparity = rng.randint(6, near)
            object_height = rng.uniform(1.2, 2.5)
        step = rng.choice([-1, 0, 0, 1])
        for _ in range(span):
            columns.append(column_cost(rng, cfg, disparity, object_height, background))
            disparity = min(near, max(1, disparity + step))
    return columns[:count]


def column_words(cost, sof=0):
    words = [(model.BEAT, 0, 0, data) for data in model.pack_column(cost)]
    return flagged(words, 0, sof, 1)


def frame_words(columns):
    words = []
    for index, cost in enumerate(columns):
        words += column_words(cost, sof=int(index == 0))
    return words


def flagged(words, index, sof, soc):
    words[index] = (model.BEAT, sof, soc, words[index][3])
    return words


def gap(cycles):
    return (model.GAP, 0, 0, cycles)


STOP = (model.STOP, 0, 0, 0)
END = (model.END, 0, 0, 0)


def workload(rng):
    cfg = camera(4000, 64, slope=4, shift=5, clip=600, threshold=20)
    words = []
    for _ in range(2):
        words += frame_words(scene(rng, cfg, 64))
    return cfg, words


def stalls(rng):
    cfg = camera(4000, 40, slope=4, shift=5, clip=600, threshold=20)
    words = []
    for _ in range(2):
        words += frame_words(scene(rng, cfg, 40))
    return cfg, words


def frames(width, count):
    def case(rng):
        cfg = camera(4000, width, slope=6, shift=4, clip=400, threshold=30)
        words = []
        for _ in range(count):
            words += frame_words(scene(rng, cfg, width))
        return cfg, words
    return case


def frames_gap(rng):
    # each frame's last column follows a matcher pause, and the next frame follows at full rate
    cfg = camera(4000, 4, slope=6, shift=4, clip=400, threshold=30)
    words = []
    for pause in [600, 700, 800, 900]:
        frame = frame_words(scene(rng, cfg, 4))
        frame.insert(3 * BEATS, gap(pause))
        words += frame
    return cfg, words


def framing(rng):
    cfg = camera(4000, 8, slope=3, shift=6, clip=800, threshold=15)

    def columns(count):
        return frame_words(scene(rng, cfg, count))

    # cost_soc low at a first beat, after seven columns
    words = flagged(columns(8), 7 * BEATS, 0, 0)[:7 * BEATS + 4]

    # flags while no frame is open
    words += [(model.BEAT, 0, 1, 0x1111), (model.BEAT, 1, 0, 0x2222), gap(40)]
    words += columns(8)

    # columns beyond the frame width
    words += column_words(scene(rng, cfg, 1)[0])
    words += column_words(scene(rng, cfg, 1)[0])[:20]

    # lone cost_soc and lone cost_sof inside a column
    words += flagged(columns(3), 2 * BEATS + 200, 0, 1)[:2 * BEATS + 204]
    words += flagged(columns(1), 9, 1, 0)[:12]
    words += [gap(1000)]
    words += columns(8)

    # cost_sof without cost_soc at a first beat
    words += flagged(columns(2), BEATS, 1, 0)[:BEATS + 6]

    # frame start at a first beat of an open frame
    words += columns(4)
    words += columns(8)

    # frame start on the last beat of a column
    words += columns(3)[:2 * BEATS + 511]
    words += columns(8)
    return cfg, words


def restarts(rng):
    cfg = camera(4000, 12, slope=4, shift=5, clip=600, threshold=20)

    # frame starts inside the column after six complete ones, around the end of its first pass group
    words = []
    for beat in range(62, 69):
        words += frame_words(scene(rng, cfg, 7))[:6 * BEATS + beat]
    words += frame_words(scene(rng, cfg, 6)) + [STOP]
    return cfg, words


def restarts_late(rng):
    cfg = camera(4000, 12, slope=4, shift=5, clip=600, threshold=20)

    # frame starts at beats 128 and 131 of the column after six complete ones, where the
    # repeated flush meets the backpointer write of the pass's group 1
    words = []
    for beat in (128, 131):
        words += frame_words(scene(rng, cfg, 7))[:6 * BEATS + beat]
    words += frame_words(scene(rng, cfg, 6)) + [STOP]
    return cfg, words


def stop(rng):
    cfg = camera(4000, 8, slope=8, shift=5, clip=1000, threshold=40)

    def columns(count):
        return frame_words(scene(rng, cfg, count))

    # at a column boundary
    words = columns(7) + [STOP]

    # inside a column, then the matcher resumes it
    partial = columns(3)
    words += partial[:2 * BEATS + 100] + [STOP] + partial[2 * BEATS + 100:2 * BEATS + 112]

    # twice in a row, inside the first column and at a boundary
    words += columns(1)[:1] + [STOP, STOP]
    words += columns(3) + [STOP, STOP]

    # a long gap inside a column while running drops nothing
    clean = columns(8)
    clean.insert(6 * BEATS, gap(20))
    clean.insert(3 * BEATS + 77, gap(300))
    words += clean + [STOP]
    return cfg, words


def saturate(rng):
    cfg = camera(8000, 16, slope=255, shift=0, clip=0xFFFF, threshold=25)
    words = frame_words(scene(rng, cfg, 16, near=60, road=0.2))
    return cfg, words


def spread(rng, total):
    values = [total // model.ROWS + int(r < total % model.ROWS) for r in range(model.ROWS)]
    for _ in range(48):
        up = rng.randrange(model.ROWS)
        down = rng.randrange(model.ROWS)
        step = rng.randint(0, 12)
        if values[up] + step <= 255 and values[down] >= step:
            values[up] += step
            values[down] -= step
    return values


def column_from_data(rng, data):
    rows = [spread(rng, max(0, min(255 * model.ROWS, total))) for total in data]
    return [[rows[d][r] for d in range(model.DISPARITIES)] for r in range(model.ROWS)]


class Tracker:
    def __init__(self, cfg):
        self.table = [[model.penalty(cfg, j, d) for d in range(model.DISPARITIES)]
                      for j in range(model.DISPARITIES)]
        self.state = None

    def add(self, data):
        if self.state is None:
            self.state = model.column_state([0] * model.DISPARITIES, 0, None, data)
        else:
            previous = self.state.s
            m = [min(model.sat16(previous[j] + self.table[j][d]) for j in range(model.DISPARITIES))
                 for d in range(model.DISPARITIES)]
            self.state = model.column_state(m, min(m), None, data)
        return self.state


def steer(rng):
    # every window spans the column, so data(d) is the column sum at d, and
    # penalties reach the clip five disparities apart
    distance = [64 * d for d in range(model.DISPARITIES)]
    cfg = model.Config([0] * model.ROWS, [0] * model.DISPARITIES, [model.ROWS - 1] * model.DISPARITIES,
                       distance, 255, 0, 0xFFFF, 25, 24)
    valley = 20
    returning = [3, 8, 14, 26, 44, 49, 55, 61]
    upper = [32, 38]
    tracker = Tracker(cfg)
    columns = []
    phase = "rise"
    held = 0
    for index in range(cfg.frame_width):
        data = [15000 + rng.randint(0, 1300) for _ in range(model.DISPARITIES)]
        data[valley] = 7600 + rng.randint(0, 200)
        state = tracker.state

        # saturate, come back to 500 above the valley, hold, then win
        if phase == "rise":
            for d in returning:
                data[d] = 16320
            if state and all(state.s[d] == model.STATE_MAX for d in returning):
                phase = "descend"
        elif phase == "descend":
            for d in returning:
                gap = state.s[d] - state.s[valley]
                data[d] = max(0, min(16320, data[valley] - gap + 500))
            if max(state.s[d] - state.s[valley] for d in returning) < 7500:
                phase = "hold"
        elif phase == "hold":
            for d in returning:
                data[d] = data[valley] + state.s[valley] - state.s[d] + 500
            held += 1
            if held == 3:
                phase = "win"
        else:
            for d in returning:
                data[d] = data[valley] - 3000

        # states held just above 32768 for eight columns, then saturated
        for d in upper:
            if state is None or index >= 12:
                data[d] = 16320
            else:
                data[d] = max(0, min(16320, data[valley] + 35000 - state.s[d]))

        columns.append(column_from_data(rng, data))
        tracker.add(model.data_cost(columns[-1], cfg))
    return cfg, frame_words(columns)


def near(rng):
    cfg = camera(4000, 20, slope=6, shift=4, clip=400, threshold=30)
    background = rng.randint(0, 2)
    columns = []
    for disparity, span in [(57, 3), (58, 3), (59, 2), (63, 2), (58, 2), (50, 2), (54, 2), (58, 2), (61, 2)]:
        object_height = rng.uniform(0.6, 1.6)
        for _ in range(span):
            columns.append(column_cost(rng, cfg, disparity, object_height, background))
    return cfg, frame_words(columns)


def corner_tables(rng):
    ground = [rng.randrange(model.ROWS) for _ in range(model.ROWS)]
    for r in rng.sample(range(model.ROWS), 8):
        ground[r] = 34
    ground[40] = 0
    ground[63] = 63
    top = []
    base = []
    for _ in range(model.DISPARITIES):
        kind = rng.randrange(6)
        if kind == 0:
            window = (0, rng.randrange(model.ROWS))
        elif kind == 1:
            row = rng.randrange(model.ROWS)
            window = (row, row)
        elif kind == 2:
            window = (rng.randrange(model.ROWS), model.ROWS - 1)
        elif kind == 3:
            row = rng.randrange(1, model.ROWS)
            window = (row, rng.randrange(row))
        else:
            row = rng.randrange(model.ROWS)
            window = (row, rng.randrange(row, model.ROWS))
        top.append(window[0])
        base.append(window[1])
    for d, window in [(0, (0, 0)), (33, (63, 63)), (34, (58, 60)), (35, (0, 63)), (36, (1, 0))]:
        top[d], base[d] = window
    distance = [rng.randrange(0x1000) for _ in range(model.DISPARITIES)]
    # with no penalty every column decides the argmin of its own data cost
    return model.Config(ground, top, base, distance, 0, 0, 0, 12, 8)


def close_to_34(rng, cfg, margin):
    cost = [[rng.randint(40, 255) for _ in range(model.DISPARITIES)] for _ in range(model.ROWS)]
    for r in range(model.ROWS):
        cost[r][cfg.ground[r]] = rng.randint(0, 25)

    # set the window rows of 34 so that its data cost lands within the margin of the best other
    data = model.data_cost(cost, cfg)
    other = min(value for d, value in enumerate(data) if d != 34)
    rows = [r for r in range(cfg.top[34], cfg.base[34] + 1) if cfg.ground[r] != 34]
    wanted = other + margin - data[34] + sum(cost[r][34] for r in rows)
    for r in rows:
        cost[r][34] = max(0, min(255, wanted))
        wanted -= cost[r][34]
    return cost


def tables(rng):
    cfg = corner_tables(rng)

    def columns(count):
        return frame_words([close_to_34(rng, cfg, rng.choice([-2, -1, 0, 1, 2])) for _ in range(count)])

    # pauses inside columns, then a column cut short by a frame start
    words = columns(5)
    for beat, pause in [(4 * BEATS + 301, 40), (3 * BEATS + 33, 3), (2 * BEATS + 260, 1), (BEATS + 4, 7)]:
        words.insert(beat, gap(pause))
    words += columns(1)[:300]
    words += columns(cfg.frame_width)
    return cfg, words


def fresh(rng):
    # the first columns after a reset decide 26 from the cleared state
    distance = [64 * d for d in range(model.DISPARITIES)]
    cfg = model.Config([0] * model.ROWS, [0] * model.DISPARITIES, [model.ROWS - 1] * model.DISPARITIES,
                       distance, 8, 0, 400, 20, 2)
    columns = []
    for _ in range(4):
        data = [9000 + rng.randint(0, 600) for _ in range(model.DISPARITIES)]
        data[26] = 8850 + rng.randint(0, 40)
        columns.append(column_from_data(rng, data))
    words = frame_words(columns[:2]) + frame_words(columns[2:])

    # frames whose sweep decides a near object in the last lane group over disparity 0 by 100,
    # a margin that a norm taken over groups 0 to 6 alone would reverse
    for near in [56, 60, 63]:
        columns = []
        for lead in [200, -100]:
            data = [9000 + rng.randint(0, 600) for _ in range(model.DISPARITIES)]
            data[near] = 2000 + rng.randint(0, 40)
            data[0] = data[near] + lead
            columns.append(column_from_data(rng, data))
        words += frame_words(columns)
    return cfg, words


def short(rng):
    cfg = camera(4000, 8, slope=2, shift=4, clip=200, threshold=10)
    return cfg, frame_words(scene(rng, cfg, 8))


CASES = [
    ("workload", 1, workload),
    ("stalls", 14, stalls),
    ("frames_w1", 2, frames(1, 6)),
    ("frames_w2", 15, frames(2, 8)),
    ("frames_gap", 16, frames_gap),
    ("frames_w5", 3, frames(5, 3)),
    ("frames_w6", 4, frames(6, 3)),
    ("frames_w7", 5, frames(7, 3)),
    ("frames_w12", 6, frames(12, 2)),
    ("framing", 7, framing),
    ("restarts", 13, restarts),
    ("restarts_late", 19, restarts_late),
    ("stop", 8, stop),
    ("saturate", 9, saturate),
    ("short", 10, short),
    ("steer", 11, steer),
    ("near", 12, near),
    ("tables", 17, tables),
    ("fresh", 18, fresh),
]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, seed, build in CASES:
        cfg, words = build(random.Random(seed))
        words.append(END)
        descriptors, faults = model.write_case(args.out, name, cfg, words)
        beats = sum(1 for word in words if word[0] == model.BEAT)
        starts = sum(1 for word in words if word[0] == model.BEAT and word[2])
        print(f"{name}: width {cfg.frame_width}, {beats} beats, {starts} columns offered, "
              f"{len(descriptors)} descriptors, {faults} frame faults")


if __name__ == "__main__":
    main()
