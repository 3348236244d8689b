# Lane model self-checks

import os
import pathlib
import sys

# Hold the matrix library to four threads
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np  # noqa: E402
import pytest  # noqa: E402

TESTS = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(TESTS.parent / "model"))
sys.path.insert(0, str(TESTS))

import cpr_model  # noqa: E402
from channel import LaneStream, Setting  # noqa: E402
from cpr_model import (COS8, FREQUENCY_BLOCK, PHASE_BLOCK, POINT_BITS, QUARTER, QUARTER_WAVE, SIN8,  # noqa: E402
                       LaneModel, angle, check_case, derotate, expected_bits, fourth_power, header_indices,
                       pack_symbols, unpack_symbols)
from gen_cases import COLUMNS as CASE_COLUMNS, MISS_LIMIT, THRESHOLD  # noqa: E402


def test_cordic_against_atan2():
    # Check vectors of 13 to 15 bits, where the integer steps stay within a few LSB of the true angle
    rng = np.random.default_rng(1)
    radius = rng.uniform(2 ** 13, 2 ** 15, 20000)
    direction = rng.uniform(0, 2 * np.pi, 20000)
    x = np.round(radius * np.cos(direction)).astype(np.int64)
    y = np.round(radius * np.sin(direction)).astype(np.int64)
    reference = np.arctan2(y, x) * 65536 / (2 * np.pi)
    error = (angle(x, y) - reference + 32768) % 65536 - 32768
    print(f"largest CORDIC error {np.abs(error).max():.2f} LSB")
    assert np.abs(error).max() <= 6


def test_cordic_quadrants():
    x = np.array([20000, 0, -20000, 0])
    y = np.array([0, 20000, 0, -20000])
    error = (angle(x, y) - np.array([0, 16384, 32768, 49152]) + 32768) % 65536 - 32768
    assert np.abs(error).max() <= 16


def test_sin8_table():
    p = np.arange(256)
    assert tuple(SIN8[:65]) == QUARTER_WAVE
    assert np.array_equal(SIN8[(p + 128) % 256], -SIN8)
    assert np.array_equal(SIN8[(128 - p) % 256], SIN8)
    assert np.array_equal(COS8, SIN8[(p + 64) % 256])
    assert SIN8.max() == 127 and SIN8.min() == -127


def test_header_bits():
    # Compare with the points written out, (+,+), (-,+), (-,-), (+,-) for q = 0 to 3
    signs = {0: (1, 1), 1: (-1, 1), 2: (-1, -1), 3: (1, -1)}
    header = header_indices()
    for k in range(4):
        for m in range(4):
            bits = expected_bits(k, m)
            for polarization in range(2):
                for n in range(32):
                    point = (header[polarization, n] + k + m * n) % 4
                    sign_i, sign_q = signs[point]
                    assert tuple(bits[polarization, n]) == (int(sign_i < 0), int(sign_q < 0))


def test_half_turn_complements():
    for k in range(4):
        for m in range(4):
            assert np.array_equal(expected_bits((k + 2) % 4, m), 1 - expected_bits(k, m))

    # Score random windows under every hypothesis and its half turn
    rng = np.random.default_rng(2)
    model = LaneModel()
    values = rng.integers(-31, 32, size=(2, 40, 2, 8))
    stream = (values[0], values[1])
    scores = model._scores(stream, np.arange(0, 200))
    for hypothesis in range(16):
        partner = 4 * (hypothesis // 4) + (hypothesis % 4 + 2) % 4
        assert np.array_equal(scores[:, partner], 128 - scores[:, hypothesis])


def test_fourth_power_range():
    i, q = np.meshgrid(np.arange(-64, 64), np.arange(-64, 64))
    c, d = fourth_power(i, q)
    assert c.min() >= -64 and c.max() <= 64
    assert d.min() >= -64 and d.max() <= 64


def test_saturation_never_gives_minus_32():
    i, q, p = np.meshgrid(np.arange(-64, 64), np.arange(-64, 64), np.arange(256), indexing="ij")
    y_i, y_q = derotate(i, q, p)
    assert y_i.min() == -31 and y_q.min() == -31
    assert y_i.max() == 31 and y_q.max() == 31


def test_word_packing():
    rng = np.random.default_rng(3)
    i = rng.integers(-64, 64, size=(20, 2, 8))
    q = rng.integers(-64, 64, size=(20, 2, 8))
    words = pack_symbols(i, q, 14)
    assert (words[0] >> 7) & 0x7F == i[0, 0, 0] & 0x7F
    assert (words[0] >> 112) & 0x7F == q[0, 1, 0] & 0x7F
    back_i, back_q = unpack_symbols(words, 14)
    assert np.array_equal(back_i, i) and np.array_equal(back_q, q)


def clean_lane(offset, m, seed, columns=8, lead=516, extra=2):
    # Put a header in the window of every group, and frames enough that a lock releases two
    groups = -(-16 // columns)
    setting = Setting(frequency=120 + QUARTER * m, phase=7000, amplitude=45, noise=0)
    stream = LaneStream(seed)
    stream.add_random(8 * lead + offset, setting)
    stream.add_frames(groups + 1 + extra, setting)
    stream.add_random(8 * 269 - offset, setting)
    return stream, LaneModel(columns).run(*stream.words())


def released_frames(stream, model):
    # Count the released symbols of each frame that do not lie in the quadrant of the point sent
    points = stream.transmitted()
    frames = []
    row = 0
    for _, header, offset, _, _ in model.frames:
        count = min(256, model.word_count - header - 257)
        if count <= 0:
            continue
        first = 8 * header + offset
        sent = points[:, first:first + 8 * count].reshape(2, count, 8).transpose(1, 0, 2)
        rows = slice(row, row + count)
        got = np.stack([model.out_i[rows] < 0, model.out_q[rows] < 0], axis=-1).astype(np.int64)
        wrong = int((got != POINT_BITS[sent]).any(axis=-1).sum())
        marked = bool(model.out_frame[row]) and not model.out_frame[row + 1:row + count].any()
        frames.append((header, count, wrong, marked))
        row += count
    assert row == len(model.out_i)
    return frames


@pytest.mark.parametrize("columns", [8, 2])
@pytest.mark.parametrize("offset, m", [(0, 0), (3, 1), (5, 2), (7, 3), (6, 1)])
def test_clean_channel(offset, m, columns):
    stream, model = clean_lane(offset, m, 40 + offset, columns)
    detections = [event for event in model.events if event[0] == "detect"]
    assert len(detections) == 1
    _, word, header, k, detected_m, detected_offset, score = detections[0]
    assert detected_offset == offset and detected_m == m and score == 128
    print(f"{columns} columns, offset {offset}, m {m}: lock at header word {header}, "
          f"{len(model.out_i)} words released")

    # Check the lock against the schedule: the first header whose window tests its group
    groups = -(-16 // columns)
    group = (4 * detected_m + k) // columns
    first = next(frame for frame in range(groups) if (516 + 256 * frame + 4) // 256 % groups == group)
    assert header == 516 + 256 * first and word == header + 4

    # Compare every released symbol with the transmitted point
    frames = released_frames(stream, model)
    assert all(wrong == 0 and marked for _, _, wrong, marked in frames)
    assert sum(count for _, count, _, _ in frames) >= 512


def first_frame_lane(seed, columns):
    # Send clean frames from reset with a small frequency offset, the first header at word 90 to 130
    rng = np.random.default_rng(seed)
    lead = int(rng.integers(90, 131))
    offset = int(rng.integers(0, 8))
    setting = Setting(frequency=100, phase=float(rng.uniform(0, 65536)), amplitude=45, noise=1)
    stream = LaneStream(seed)
    stream.add_random(8 * lead + offset, setting)
    stream.add_frames(4, setting)
    stream.add_random(8 * 269 - offset, setting)
    return lead, offset, stream, LaneModel(columns).run(*stream.words())


@pytest.mark.parametrize("columns", [8, 2])
@pytest.mark.parametrize("seed", [1000, 1002, 1005])
def test_first_frame_after_reset(seed, columns):
    lead, offset, stream, model = first_frame_lane(seed, columns)
    detection = [event for event in model.events if event[0] == "detect"][0]
    frames = released_frames(stream, model)
    print(f"{columns} columns, first header {lead} at offset {offset}: lock at header word {detection[2]}, "
          f"released headers and wrong symbols {[(header, wrong) for header, _, wrong, _ in frames]}")
    assert frames and frames[0][1] == 256
    for header, _, wrong, marked in frames:
        assert wrong == 0, f"frame at header word {header}: {wrong} of 4096 symbols wrong"
        assert marked


@pytest.mark.parametrize("m", [0, 1, 2, 3])
@pytest.mark.parametrize("frequency", [-8180, 8170])
def test_edge_of_range(frequency, m):
    # Send 3,584 words with an offset near the edge of the frequency range, where the block angle falls on
    # either side of it, and check every released symbol
    rng = np.random.default_rng(2000 + 4 * m + (frequency > 0))
    lead = int(rng.integers(0, 256))
    offset = int(rng.integers(0, 8))
    setting = Setting(frequency=frequency + QUARTER * m, phase=float(rng.uniform(0, 65536)), amplitude=45,
                      noise=2.5)
    stream = LaneStream(3000 + m)
    stream.add_random(8 * lead + offset, setting)
    stream.add_frames(13, setting)
    stream.add_random(8 * (3584 - 13 * 256 - lead) - offset, setting)
    model = LaneModel(8, threshold=112, miss_limit=3).run(*stream.words())
    frames = released_frames(stream, model)
    print(f"offset {frequency} + {m} x 16384, first header {lead}: released headers and wrong symbols "
          f"{[(header, wrong) for header, _, wrong, _ in frames]}")
    assert frames
    for header, _, wrong, _ in frames:
        assert wrong == 0, f"frame at header word {header}: {wrong} of 4096 symbols wrong"


def test_settled_word():
    # Close the frequency loop from each edge of its range until 320 symbols of residual stay within 22.5
    # degrees, then count the two blocks of delay and the 32 words by which theta follows
    settled = 0
    for edge in (8191, -8192):
        estimate = 0
        block = -1
        while 320 * abs(edge - estimate) > 4096:
            estimate += (edge - estimate) >> 2
            block += 1
        settled = max(settled, block)
    print(f"residual within 12 units a symbol from frequency block {settled}")
    assert FREQUENCY_BLOCK * (settled + 2) + 2 * PHASE_BLOCK == cpr_model.SETTLED_WORD


@pytest.mark.parametrize("columns", [2, 3, 5])
def test_fewer_columns(columns):
    # Give the slowest schedule, six windows at 3 columns, a header in each
    setting = Setting(frequency=120 + QUARTER, phase=7000, amplitude=45, noise=0)
    stream = LaneStream(45)
    stream.add_random(8 * 516 + 5, setting)
    stream.add_frames(8, setting)
    stream.add_random(8 * 269 - 5, setting)
    full = LaneModel().run(*stream.words())
    fewer = LaneModel(columns=columns).run(*stream.words())
    first = [event for event in full.events if event[0] == "detect"][0]
    found = [event for event in fewer.events if event[0] == "detect"]
    print(f"{columns} columns: lock at word {found[0][1] if found else None}")
    assert found and found[0][3:6] == first[3:6]
    assert found[0][1] <= first[1] + 256 * (-(-16 // columns) - 1)


@pytest.mark.parametrize("columns", [8, 2])
def test_hold(columns):
    # Move the frames on by 2048 words, a whole number of schedules at 8 and at 2 columns, so that the lock
    # falls after the estimators have settled and its frame is released
    stream, model = clean_lane(3, 2, 46, columns, lead=516 + 2048, extra=0)
    i, q = stream.words()

    # Hold the whole run
    held = LaneModel(columns).run(i, q, hold=np.ones(len(i), dtype=bool))
    assert not held.events and len(held.out_i) == 0

    # Raise hold for a while in lock
    hold = np.zeros(len(i), dtype=bool)
    _, detection, header = [event for event in model.events if event[0] == "detect"][0][:3]
    hold[detection + 100:detection + 120] = True
    paused = LaneModel(columns).run(i, q, hold=hold)
    assert paused.loss_count == 0
    assert [event[0] for event in paused.events][:3] == ["detect", "fold", "hold"]

    # Release the detected frame alone, since hold cuts the next header and no later window finds one
    released = [frame[1] for frame in paused.frames]
    assert released[0] == header and header + 256 not in released
    assert paused.out_word[0] == header + 257 and paused.out_frame[:256].sum() == 1
    again = [event[1] for event in paused.events if event[0] == "detect"][1:]
    print(f"{columns} columns: lock at header word {header}, locks again at words {again}")
    assert not again and len(paused.out_i) == 256


CASE_NAMES = ("offsets_a", "offsets_b", "hypotheses", "gaps", "skew125", "skew126", "skew127", "skew128",
              "skew129", "fullscale", "noise_only", "workload", "reset_b")


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files(name):
    # Run the model again on the written input and compare with the written expectations
    directory = TESTS / "cases" / name
    for passed, message in check_case(directory, CASE_COLUMNS, THRESHOLD, MISS_LIMIT):
        print(message)
        assert passed, message
