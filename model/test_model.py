import filecmp
import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import knoll_stx_model as model
from gen_cases import CASES

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
FAR = 16


def flat(width, slope=0):
    # every window covers the whole column, so data(d) is the column sum at d
    distance = [64 * d for d in range(64)]
    return model.Config([0] * 64, [0] * 64, [63] * 64, distance, slope, 0, 24607, 0, width)


def lagged(width):
    # penalties over 16,320 keep every backpointer on its own disparity
    return flat(width, slope=255)


def matrix(target):
    return [[0 if d == target else FAR for d in range(64)] for _ in range(64)]


def column(target, sof=0, soc=1):
    words = [(model.BEAT, 0, 0, data) for data in model.pack_column(matrix(target))]
    words[0] = (model.BEAT, sof, soc, words[0][3])
    return words


def frame(targets):
    words = []
    for index, target in enumerate(targets):
        words += column(target, sof=int(index == 0))
    return words


def expected(targets, ended=True):
    # with zero penalty each column keeps its own argmin, which matches every row
    n = len(targets) - 1
    return [model.descriptor(i, 63, 0, target, i == 0, ended and i == n, 0)
            for i, target in enumerate(targets)]


def test_descriptor_fields():
    word = model.descriptor(5, 63, 10, 33, True, False, 16320)
    assert word == 0x00003FC0184AFC05
    assert model.descriptor(1023, 0, 0, 63, False, True, 0) == 0x2FC003FF


def test_pack_round_trip():
    cost = [[(7 * r + 3 * d) % 256 for d in range(64)] for r in range(64)]
    beats = model.pack_column(cost)
    assert beats[9] & 0xFF == cost[1][8]
    assert beats[9] >> 56 == cost[1][15]
    assert model.unpack_column(beats) == cost


def test_data_cost():
    cfg = model.Config([7] * 64, [0] * 64, [9] * 64, [0] * 64)
    cfg.top[20] = 30
    cfg.base[20] = 20
    cost = [[0] * 64 for _ in range(64)]
    for r in range(64):
        cost[r][7] = 1
        cost[r][3] = 2
    data = model.data_cost(cost, cfg)
    assert data[3] == 10 * 2 + 54
    assert data[7] == 10 + 54
    assert data[0] == 54
    assert data[20] == 43


def test_penalty_widths():
    cfg = model.Config([0] * 64, [0] * 64, [0] * 64, [0] * 64, 255, 0, 65535)
    cfg.distance[1] = 4095
    assert model.penalty(cfg, 0, 1) == 65535
    cfg.shift = 5
    assert model.penalty(cfg, 1, 0) == 255 * 4095 >> 5
    cfg.clip = 100
    assert model.penalty(cfg, 1, 0) == 100


def test_review_argmin():
    m = [1000] * 64
    data = [1000] * 64
    m[5], data[5] = 0, 30
    m[9], data[9] = 20, 15
    assert model.column_state(m, 0, None, data).a == 5

    first = [1000] * 64
    first[5], first[9] = 0, 20
    states = model.free_space([first, data], lagged(2))
    assert states[1].m[5] == 0
    assert states[1].m[9] == 20
    assert states[1].a == 5
    assert model.decide(states, 0, 1) == 5


def test_argmin_tie_takes_smaller():
    data = [50] * 64
    data[40] = data[12] = 3
    assert model.column_state([0] * 64, 0, None, data).a == 12


def test_sat16_binds():
    cfg = model.Config([0] * 64, [0] * 64, [0] * 64, [64 * d for d in range(64)], 255, 0, 65535)
    data = [16320] * 64
    data[0] = 0
    states = model.free_space([data] * 6, cfg)
    assert states[4].m[63] == 65280
    assert states[4].s[63] == 65535
    assert states[5].m[63] == 65535
    # every candidate saturates, so the smallest j wins
    assert states[5].bp[63] == 0


@pytest.mark.parametrize("width, decided", [
    (1, [40]),
    (5, [36] * 5),
    (6, [35] * 6),
    (7, [35] + [34] * 6),
    (12, [35, 34, 33, 32, 31, 30, 29] + [29] * 5),
])
def test_flush(width, decided):
    targets = [40 - c for c in range(width)]
    states = model.free_space([[0 if d == t else 1024 for d in range(64)] for t in targets], lagged(width))
    assert [states[c].a for c in range(width)] == targets
    assert [model.decide(states, i, width - 1) for i in range(width)] == decided


def test_traceback_follows_backpointers():
    targets = [40 - c for c in range(9)]
    descriptors, faults = model.run_stream(flat(9), frame(targets))
    assert descriptors == expected(targets)
    assert faults == 0


def test_height_tie():
    cfg = model.Config([0] * 64, [0] * 64, [5] * 64, [0] * 64, threshold=10)
    cost = [[0] * 64 for _ in range(64)]
    for r, excess in enumerate([50, 0, 0, 30, 0, 0]):
        cost[r][2] = excess
    base, top, stixel_cost = model.height(cost, 2, cfg)
    scores = [sum(cost[r][2] - 10 for r in range(h, 6)) for h in range(6)]
    assert scores == [20, -20, -10, 0, -20, -10]
    assert (base, top, stixel_cost) == (5, 1, 30)


def test_height_scores_against_row_best():
    cfg = model.Config([0] * 64, [0] * 64, [3] * 64, [0] * 64, threshold=5)
    cost = [[200] * 64 for _ in range(64)]
    for r in range(4):
        cost[r][8] = 20
    cost[0][1] = 0
    cost[1][1] = 0
    assert model.height(cost, 8, cfg) == (3, 2, 40)


@pytest.mark.parametrize("width", [1, 5, 6, 7])
def test_back_to_back_frames(width):
    first = [10 + c for c in range(width)]
    second = [50 - c for c in range(width)]
    descriptors, faults = model.run_stream(flat(width), frame(first) + frame(second))
    assert descriptors == expected(first) + expected(second)
    assert faults == 0


def test_frames_are_independent():
    first = [40 - c for c in range(6)]
    second = [20 + c for c in range(6)]
    alone, _ = model.run_stream(lagged(6), frame(second))
    both, _ = model.run_stream(lagged(6), frame(first) + frame(second))
    assert both[6:] == alone


def test_soc_low_at_first_beat():
    words = frame([1, 2, 3])[:2 * 512]
    words += [(model.BEAT, 0, 0, 0)] + column(9)[1:] + frame([4, 5, 6, 7])
    descriptors, faults = model.run_stream(flat(4), words)
    assert descriptors == expected([1, 2]) + expected([4, 5, 6, 7])
    assert faults == 1


def test_sof_alone_at_first_beat():
    words = frame([1, 2])[:512] + column(3, sof=1, soc=0)[:4] + frame([4, 5, 6, 7])
    descriptors, faults = model.run_stream(flat(4), words)
    assert descriptors == expected([1]) + expected([4, 5, 6, 7])
    assert faults == 1


@pytest.mark.parametrize("sof, soc", [(0, 1), (1, 0)])
def test_lone_flag_inside_column(sof, soc):
    words = frame([1, 2, 3])
    words[2 * 512 + 100] = (model.BEAT, sof, soc, 0)
    words = words[:2 * 512 + 103] + frame([4, 5, 6, 7])
    descriptors, faults = model.run_stream(flat(4), words)
    assert descriptors == expected([1, 2]) + expected([4, 5, 6, 7])
    assert faults == 1


def test_frame_start_at_first_beat():
    words = frame([1, 2, 3]) + frame([4, 5, 6, 7])
    descriptors, faults = model.run_stream(flat(4), words)
    assert descriptors == expected([1, 2, 3]) + expected([4, 5, 6, 7])
    assert faults == 1


def test_frame_start_inside_column():
    words = frame([1, 2, 3])[:2 * 512 + 511] + frame([4, 5, 6, 7])
    descriptors, faults = model.run_stream(flat(4), words)
    assert descriptors == expected([1, 2]) + expected([4, 5, 6, 7])
    assert faults == 1


def test_no_frame_open():
    words = [(model.BEAT, 0, 0, 1), (model.BEAT, 0, 1, 2), (model.BEAT, 1, 0, 3)] + column(8)
    words += frame([4, 5])
    descriptors, faults = model.run_stream(flat(2), words)
    assert descriptors == expected([4, 5])
    assert faults == 3


def test_columns_beyond_width():
    words = frame([1, 2]) + column(3) + column(4)[:10] + frame([5, 6])
    descriptors, faults = model.run_stream(flat(2), words)
    assert descriptors == expected([1, 2]) + expected([5, 6])
    assert faults == 2


def test_frame_without_complete_column():
    words = column(1, sof=1)[:300] + [(model.BEAT, 1, 1, 0)]
    descriptors, faults = model.run_stream(flat(4), words)
    assert descriptors == []
    assert faults == 1


def test_stop_at_boundary():
    stop = (model.STOP, 0, 0, 0)
    words = frame([1, 2, 3]) + [stop, stop] + column(4) + frame([5, 6]) + [stop]
    descriptors, faults = model.run_stream(flat(8), words)
    assert descriptors == expected([1, 2, 3]) + expected([5, 6])
    assert faults == 1


def test_stop_inside_column():
    stop = (model.STOP, 0, 0, 0)
    words = frame([1, 2, 3])
    words = words[:2 * 512 + 40] + [stop] + words[2 * 512 + 40:] + frame([5]) + [stop, stop]
    descriptors, faults = model.run_stream(flat(8), words)
    assert descriptors == expected([1, 2]) + expected([5])
    assert faults == 0


def test_gap_changes_nothing():
    words = frame([1, 2, 3])
    words.insert(700, (model.GAP, 0, 0, 5000))
    descriptors, _ = model.run_stream(flat(3), words)
    assert descriptors == expected([1, 2, 3])


def test_open_frame_at_end():
    words = frame([40 - c for c in range(8)]) + [(model.END, 0, 0, 0)] + frame([1])
    descriptors, _ = model.run_stream(lagged(10), words)
    assert descriptors == [model.descriptor(0, 63, 63, 35, True, False, FAR),
                           model.descriptor(1, 63, 63, 34, False, False, FAR),
                           model.descriptor(2, 63, 63, 33, False, False, FAR)]


def test_registers_round_trip():
    cfg = model.Config(list(range(64)), [d // 2 for d in range(64)], [63 - d for d in range(64)],
                       [4095 - d for d in range(64)], 7, 5, 900, 33, 1023)
    assert model.Config.from_registers(cfg.registers()) == cfg
    assert model.Config.from_registers([(model.FRAME_WIDTH, 0)]).frame_width == 256


def test_reader_rejects_bad_input(tmp_path):
    path = tmp_path / "bad.expect.hex"
    path.write_text(model.HEADER + "\n10000000000000001\n1000000000000002\n00000000000000000\n")
    with pytest.raises(ValueError, match="unparsed line"):
        model.read_hex(str(path), 17)
    path.write_text("10000000000000001\n")
    with pytest.raises(ValueError, match="header"):
        model.read_hex(str(path), 17)
    path.write_text(model.HEADER + "\n10000000000000001\n")
    with pytest.raises(ValueError, match="no end word"):
        model.until_clear(model.read_hex(str(path), 17), 64, str(path))


@pytest.mark.parametrize("name", [case[0] for case in CASES])
def test_case_files(name):
    cfg, words, descriptors = model.read_case(CASE_DIR, name)
    assert descriptors
    assert model.run_stream(cfg, words)[0] == descriptors


def test_saturate_case_binds():
    cfg, words, _ = model.read_case(CASE_DIR, "saturate")
    beats = [word[3] for word in words if word[0] == model.BEAT]
    columns = [model.unpack_column(beats[k:k + 512]) for k in range(0, len(beats), 512)]
    states = model.free_space([model.data_cost(cost, cfg) for cost in columns], cfg)
    assert any(value == 65535 for state in states for value in state.s)
    assert any(value == 65535 for state in states[1:] for value in state.m)


def case_states(name):
    cfg, words, expected = model.read_case(CASE_DIR, name)
    beats = [word[3] for word in words if word[0] == model.BEAT]
    columns = [model.unpack_column(beats[k:k + 512]) for k in range(0, len(beats), 512)]
    return model.free_space([model.data_cost(cost, cfg) for cost in columns], cfg), expected


def test_steer_case_binds():
    states, _ = case_states("steer")
    valley = states[0].a
    returning = []
    for d in range(64):
        saturated = [c for c, state in enumerate(states) if state.s[d] == model.STATE_MAX]
        close = [c for c, state in enumerate(states)
                 if 0 < state.s[d] - state.s[valley] < 1024 and state.a == valley]
        if saturated and close and min(saturated) < min(close):
            returning.append(d)
    assert len(returning) == 8
    # the same states less 32768 would undercut the valley
    held = [d for d in range(64)
            if sum(32768 <= state.s[d] < 32768 + state.s[valley] for state in states) >= 8]
    assert len(held) == 2


def test_near_case_decides_near():
    _, expected = case_states("near")
    disparities = [word >> 22 & 63 for word in expected]
    assert sum(d >= 50 for d in disparities) >= 16
    assert {c % 2 for c, d in enumerate(disparities) if d == 58} == {0, 1}


def test_restarts_case():
    cfg, words, expected = model.read_case(CASE_DIR, "restarts")
    assert model.run_stream(cfg, words)[1] == 7
    assert [word & 0x3FF for word in expected] == list(range(6)) * 8


def test_tables_case_corners():
    cfg, _, expected = model.read_case(CASE_DIR, "tables")
    windows = list(zip(cfg.top, cfg.base))
    assert (0, 0) in windows and (63, 63) in windows
    assert any(top == base for top, base in windows)
    assert any(top > base for top, base in windows)
    assert any(top == 0 for top, _ in windows) and any(base == 63 for _, base in windows)
    assert cfg.ground.count(34) >= 8
    assert sum(cfg.ground[r] != cfg.ground[r - 1] for r in range(1, 64)) >= 56
    disparities = [word >> 22 & 63 for word in expected]
    assert 3 <= disparities.count(34) <= len(disparities) - 3


def test_tables_case_decides_near_ties():
    # with no penalty each decision is the argmin of the column's own data cost
    cfg, words, _ = model.read_case(CASE_DIR, "tables")
    beats = [word for word in words if word[0] == model.BEAT]
    starts = [index for index, word in enumerate(beats) if word[2]]
    margins = []
    for begin, end in zip(starts, starts[1:] + [len(beats)]):
        if end - begin == 512:
            data = model.data_cost(model.unpack_column([word[3] for word in beats[begin:end]]), cfg)
            margins.append(data[34] - min(value for d, value in enumerate(data) if d != 34))
    assert len(margins) == 13
    assert set(margins) <= {-2, -1, 0, 1, 2} and min(margins) < 0 < max(margins)


def test_frames_gap_case_pauses_before_last_columns():
    cfg, words, _ = model.read_case(CASE_DIR, "frames_gap")
    gaps = [index for index, word in enumerate(words) if word[0] == model.GAP]
    assert len(gaps) == 4
    for index in gaps:
        assert words[index + 1][2] == 1 and words[index + 1][1] == 0
        assert words[index - 3 * 512][1] == 1


def test_fresh_case_decides_26():
    _, expected = case_states("fresh")
    assert [word >> 22 & 63 for word in expected[:4]] == [26] * 4
    assert [word & 0x3FF for word in expected] == [0, 1] * 5


def test_fresh_case_norm_from_last_group():
    # a sweep that took the norm of groups 0 to 6 would decide 0 in each of the last three frames
    cfg, words, expected = model.read_case(CASE_DIR, "fresh")
    beats = [word[3] for word in words if word[0] == model.BEAT]
    columns = [model.unpack_column(beats[k:k + 512]) for k in range(0, len(beats), 512)]
    assert [word >> 22 & 63 for word in expected[4:]] == [56, 56, 60, 60, 63, 63]
    for frame in range(2, 5):
        data = [model.data_cost(cost, cfg) for cost in columns[2 * frame:2 * frame + 2]]
        states = model.free_space(data, cfg)
        early = min(states[1].m[:56])
        assert early > states[1].norm
        assert model.sat16(states[1].m[0] - early + data[1][0]) < min(states[1].s)


def test_cases_are_current(tmp_path):
    script = os.path.join(ROOT, "model", "gen_cases.py")
    subprocess.run([sys.executable, script, "--out", str(tmp_path)], check=True, timeout=300)
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(CASE_DIR) if name.endswith(".hex"))
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASE_DIR, names, shallow=False)
    assert mismatch == [] and errors == []
