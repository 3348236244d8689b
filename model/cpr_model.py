# igil-CPR lane model

import math
import pathlib
import sys

import numpy as np

TURN = 65536
QUARTER = 16384
WORD_SYMBOLS = 8
FRAME_WORDS = 256
HEADER_SYMBOLS = 32
FREQUENCY_BLOCK = 32
PHASE_BLOCK = 16
HYPOTHESES = 16

# First header word whose frame is released. From the edge of the frequency range the loop's residual falls to
# 12 units a symbol only with block 22, applied from word 768, and each theta is used from 32 words after its own
# block starts.
SETTLED_WORD = 800

HEADER = ("21300020100330103001030101231021",
          "01200013323322111023232003121330")

CORDIC_STEPS = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

QUARTER_WAVE = (
    0, 3, 6, 9, 12, 16, 19, 22, 25, 28, 31, 34, 37, 40, 43, 46, 49, 51, 54, 57,
    60, 63, 65, 68, 71, 73, 76, 78, 81, 83, 85, 88, 90, 92, 94, 96, 98, 100,
    102, 104, 106, 107, 109, 111, 112, 113, 115, 116, 117, 118, 120, 121, 122,
    122, 123, 124, 125, 125, 126, 126, 126, 127, 127, 127, 127)

# Point q of the constellation as the slicer bits (I < 0, Q < 0)
POINT_BITS = np.array([[0, 0], [1, 0], [1, 1], [0, 1]], dtype=np.int64)


# Trigonometric tables

def build_sin8():
    quarter = [math.floor(127 * math.sin(2 * math.pi * p / 256) + 0.5)
               for p in range(65)]
    assert tuple(quarter) == QUARTER_WAVE
    table = np.zeros(256, dtype=np.int64)
    for p in range(256):
        if p <= 64:
            table[p] = quarter[p]
        elif p <= 128:
            table[p] = quarter[128 - p]
        elif p <= 192:
            table[p] = -quarter[p - 128]
        else:
            table[p] = -quarter[256 - p]
    return table


SIN8 = build_sin8()
COS8 = SIN8[(np.arange(256) + 64) % 256]


# Fixed-point arithmetic

def s16(value):
    return ((np.asarray(value, dtype=np.int64) + 32768) % TURN) - 32768


def sext14(value):
    return ((np.asarray(value, dtype=np.int64) + 8192) % 16384) - 8192


def angle(x, y):
    x = np.array(x, dtype=np.int64, ndmin=1)
    y = np.array(y, dtype=np.int64, ndmin=1)
    negative = x < 0
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    z = np.where(negative, 32768, 0).astype(np.int64)
    for step, amount in enumerate(CORDIC_STEPS):
        up = y >= 0
        x_shift = x >> step
        y_shift = y >> step
        x, y, z = (np.where(up, x + y_shift, x - y_shift),
                   np.where(up, y - x_shift, y + x_shift),
                   np.where(up, z + amount, z - amount))
    return z % TURN


def fourth_power(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    a = (i * i - q * q) >> 6
    b = (2 * i * q) >> 6
    c = (a * a - b * b) >> 8
    d = (2 * a * b) >> 8
    return c, d


def derotate(i, q, index):
    cos = COS8[index]
    sin = SIN8[index]
    y_i = (i * cos + q * sin + 128) >> 8
    y_q = (q * cos - i * sin + 128) >> 8
    return np.clip(y_i, -31, 31), np.clip(y_q, -31, 31)


def turn_back(i, q, rotation):
    rotation = np.asarray(rotation) % 4
    out_i = np.select([rotation == 0, rotation == 1, rotation == 2], [i, q, -i], -q)
    out_q = np.select([rotation == 0, rotation == 1, rotation == 2], [q, -i, -q], i)
    return out_i, out_q


# Header hypotheses

def header_indices():
    return np.array([[int(digit) for digit in text] for text in HEADER], dtype=np.int64)


def expected_bits(k, m):
    points = (header_indices() + k + m * np.arange(HEADER_SYMBOLS)) % 4
    return POINT_BITS[points]


def expected_signs():
    signs = np.zeros((2, 2, HEADER_SYMBOLS, HYPOTHESES), dtype=np.float32)
    for hypothesis in range(HYPOTHESES):
        bits = expected_bits(hypothesis % 4, hypothesis // 4)
        signs[:, :, :, hypothesis] = 1 - 2 * bits.transpose(0, 2, 1)
    return signs


EXPECTED_SIGNS = expected_signs()


# Word packing

def pack_symbols(i, q, width):
    # Pack (T, 2, 8) symbols into one integer per word, X first, I in the upper half
    half = width // 2
    mask = (1 << half) - 1
    fields = ((np.asarray(i, dtype=np.int64) & mask) << half) | (np.asarray(q, dtype=np.int64) & mask)
    fields = fields.reshape(len(fields), 2 * WORD_SYMBOLS)
    words = []
    for row in fields.tolist():
        value = 0
        for position, field in enumerate(row):
            value |= field << (width * position)
        words.append(value)
    return words


def unpack_symbols(words, width):
    half = width // 2
    count = len(words)
    fields = np.zeros((count, 2 * WORD_SYMBOLS), dtype=np.int64)
    for row, value in enumerate(words):
        for position in range(2 * WORD_SYMBOLS):
            fields[row, position] = (value >> (width * position)) & ((1 << width) - 1)
    i = fields >> half
    q = fields & ((1 << half) - 1)
    i = np.where(i >= 1 << (half - 1), i - (1 << half), i)
    q = np.where(q >= 1 << (half - 1), q - (1 << half), q)
    return i.reshape(count, 2, WORD_SYMBOLS), q.reshape(count, 2, WORD_SYMBOLS)


# Lane

class LaneModel:
    """Bit-true cpr_lane in word time, from reset, for one stream of valid words."""

    def __init__(self, columns=8, threshold=112, miss_limit=2):
        self.columns = columns
        self.threshold = threshold
        self.miss_limit = max(miss_limit, 1)
        self.groups = -(-HYPOTHESES // columns)

    # Input-only estimators

    def _increments(self, c, d):
        count = len(c)
        stream_c = c.transpose(1, 0, 2).reshape(2, -1)
        stream_d = d.transpose(1, 0, 2).reshape(2, -1)
        previous_c = np.zeros_like(stream_c)
        previous_d = np.zeros_like(stream_d)
        previous_c[:, 1:] = stream_c[:, :-1]
        previous_d[:, 1:] = stream_d[:, :-1]
        real = stream_c * previous_c + stream_d * previous_d
        imaginary = stream_d * previous_c - stream_c * previous_d
        real = real.reshape(2, count, WORD_SYMBOLS).sum(axis=(0, 2))
        imaginary = imaginary.reshape(2, count, WORD_SYMBOLS).sum(axis=(0, 2))

        blocks = count // FREQUENCY_BLOCK
        block_real = real[:blocks * FREQUENCY_BLOCK].reshape(blocks, -1).sum(axis=1) >> 8
        block_imaginary = imaginary[:blocks * FREQUENCY_BLOCK].reshape(blocks, -1).sum(axis=1) >> 8
        raw = s16(angle(block_real, block_imaginary)) >> 2

        # Run the loop filter, on the error's 90-degree branch nearest the estimate
        filtered = np.zeros(blocks, dtype=np.int64)
        state = 0
        for block in range(blocks):
            state = int(s16(state + (int(sext14(int(raw[block]) - state)) >> 2)))
            filtered[block] = state
        self.block_frequency = filtered

        increment = np.zeros(count, dtype=np.int64)
        source = np.arange(count) // FREQUENCY_BLOCK - 2
        applied = source >= 0
        increment[applied] = filtered[source[applied]]
        return increment

    def _phases(self, c, d, phase):
        count = len(c)
        index = ((4 * phase) % TURN) >> 8
        cos = COS8[index][:, None, :]
        sin = SIN8[index][:, None, :]
        real = ((c * cos + d * sin) >> 7).sum(axis=(1, 2))
        imaginary = ((d * cos - c * sin) >> 7).sum(axis=(1, 2))

        blocks = count // PHASE_BLOCK
        block_real = real[:blocks * PHASE_BLOCK].reshape(blocks, -1).sum(axis=1)
        block_imaginary = imaginary[:blocks * PHASE_BLOCK].reshape(blocks, -1).sum(axis=1)
        raw = s16(angle(block_real, block_imaginary) - 32768) >> 2

        # Unwrap onto the nearest quarter branch
        unwrapped = np.zeros(blocks, dtype=np.int64)
        state = 0
        for block in range(blocks):
            state = (state + int(sext14(int(raw[block]) - state))) % TURN
            unwrapped[block] = state
        self.block_phase = unwrapped

        theta = np.zeros(count, dtype=np.int64)
        source = np.arange(count) // PHASE_BLOCK - 2
        applied = source >= 0
        theta[applied] = unwrapped[source[applied]]
        return theta

    # Derotated stream and scores

    def _stream(self, fold):
        rows = np.arange(len(fold))
        return self._derotated_i[fold, rows], self._derotated_q[fold, rows]

    def _scores(self, stream, starts):
        # Score 32-symbol windows at the given symbol starts under all 16 hypotheses
        y_i, y_q = stream
        total = np.zeros((len(starts), HYPOTHESES), dtype=np.float32)
        positions = np.asarray(starts)[:, None] + np.arange(HEADER_SYMBOLS)
        for polarization in range(2):
            for plane, values in enumerate((y_i, y_q)):
                signs = np.where(values[:, polarization, :].reshape(-1) < 0, -1.0, 1.0)
                signs = signs.astype(np.float32)
                total += signs[positions] @ EXPECTED_SIGNS[polarization, plane]
        return ((total + 128) / 2).round().astype(np.int64)

    def _best(self, stream, start, first, stop):
        # Take each word's best column and offset, a tie going to the lower column, then the lower offset
        words = np.arange(first, stop)
        starts = (WORD_SYMBOLS * (words - 4))[:, None] + np.arange(WORD_SYMBOLS)
        scores = self._scores(stream, starts.reshape(-1)).reshape(len(words), WORD_SYMBOLS, HYPOTHESES)
        group = ((words - start) // FRAME_WORDS) % self.groups
        tested = group[:, None] * self.columns + np.arange(self.columns)
        candidates = scores[np.arange(len(words))[:, None], :, np.minimum(tested, HYPOTHESES - 1)]
        candidates = np.where((tested < HYPOTHESES)[:, :, None], candidates, -1)
        candidates = candidates.reshape(len(words), -1)
        choice = np.argmax(candidates, axis=1)
        column, offset = np.divmod(choice, WORD_SYMBOLS)
        best = candidates[np.arange(len(words)), choice]
        return words, best, tested[np.arange(len(words)), column], offset

    def _acquire(self, stream, start, first, stop):
        # Find the first detection in words first..stop-1 of a run started at start
        if first >= stop:
            return None
        words, best, hypothesis, offset = self._best(stream, start, first, stop)
        found = np.nonzero(best >= self.threshold)[0]
        if len(found) == 0:
            return None
        row = found[0]
        return int(words[row]), int(hypothesis[row]), int(offset[row]), int(best[row])

    def best_scores(self, first, stop, start=0):
        """Best acquisition score, hypothesis and offset of words first..stop-1 in a run from start."""
        return self._best(self._stream(self.fold), start, max(first, 4), stop)

    # Word-time run

    def run(self, i_words, q_words, hold=None):
        i = np.asarray(i_words, dtype=np.int64)
        q = np.asarray(q_words, dtype=np.int64)
        count = len(i)
        hold = np.zeros(count, dtype=bool) if hold is None else np.asarray(hold, dtype=bool)
        self.word_count = count

        # Estimate frequency and phase
        c, d = fourth_power(i, q)
        increment = self._increments(c, d)
        accumulator = np.zeros(count, dtype=np.int64)
        accumulator[1:] = np.cumsum(8 * increment[:-1]) % TURN
        phase = (accumulator[:, None] + np.arange(WORD_SYMBOLS) * increment[:, None]) % TURN
        theta = self._phases(c, d, phase)
        index = ((phase + theta[:, None]) % TURN) >> 8
        self.increment = increment
        self.theta = theta

        # Derotate under every fold, since the fold only moves the table index by 64 m j
        self._derotated_i = np.zeros((4, count, 2, WORD_SYMBOLS), dtype=np.int64)
        self._derotated_q = np.zeros((4, count, 2, WORD_SYMBOLS), dtype=np.int64)
        for fold in range(4):
            folded = (index + 64 * fold * np.arange(WORD_SYMBOLS)) % 256
            y_i, y_q = derotate(i, q, folded[:, None, :])
            self._derotated_i[fold] = y_i
            self._derotated_q[fold] = y_q

        self._control(count, hold)
        self._release(count)
        return self

    def _control(self, count, hold):
        fold = np.zeros(count, dtype=np.int64)
        self.events = []
        self.frames = []
        self.locked = False
        self.hypothesis = 0
        self.offset = 0
        self.rotation = 0
        self.loss_count = 0
        start = 0

        while True:
            # Start acquisition at the first word with hold low
            quiet = np.nonzero(~hold[start:])[0]
            if len(quiet) == 0:
                break
            start += int(quiet[0])
            busy = np.nonzero(hold[start:])[0]
            stop = start + int(busy[0]) if len(busy) else count

            # Count word 4 from reset, so a run that starts after a loss scores from its first word on,
            # with the last words of the old fold still in its window.
            stream = self._stream(fold)
            found = self._acquire(stream, start, max(start, 4), stop)
            if found is None:
                if stop >= count:
                    break
                start = stop
                continue

            # Lock on the detection
            word, hypothesis, offset, score = found
            header = word - 4
            k, m = hypothesis % 4, hypothesis // 4
            # Keep the rotation field, which only a header hit in lock sets
            self.locked = True
            self.hypothesis = hypothesis
            self.offset = offset
            self.events.append(("detect", word, header, k, m, offset, score))
            if header >= SETTLED_WORD:
                self.frames.append(("detected", header, offset, k, m))
            fold[header + FRAME_WORDS:] = m
            self.events.append(("fold", header + FRAME_WORDS, m))
            stream = self._stream(fold)

            # Monitor the later headers
            misses = 0
            decided = word
            start = None
            frame = 1
            while True:
                header_word = header + FRAME_WORDS * frame
                decision = header_word + 4

                # Hold seen high in lock ends lock on that word. The header still to be scored counts as the
                # last miss without a loss, so the fold ends 256 words after it.
                window = hold[decided + 1:min(decision, count - 1) + 1]
                if window.any():
                    self.locked = False
                    self.events.append(("hold", decided + 1 + int(np.argmax(window)), header_word))
                    fold[header_word + FRAME_WORDS:] = 0
                    self.events.append(("fold", header_word + FRAME_WORDS, 0))
                    start = header_word + FRAME_WORDS
                    break
                if decision >= count:
                    break
                position = WORD_SYMBOLS * header_word + offset
                scores = self._scores(stream, [position])[0]
                candidates = [scores[0], scores[1], 128 - scores[0], 128 - scores[1]]
                rotation = int(np.argmax(candidates))
                if candidates[rotation] >= self.threshold:
                    misses = 0
                    self.rotation = rotation
                    self.events.append(("hit", decision, header_word, rotation, int(candidates[rotation])))
                    if header_word >= SETTLED_WORD:
                        self.frames.append(("hit", header_word, offset, rotation, 0))
                else:
                    misses += 1
                    self.events.append(("miss", decision, header_word, int(max(candidates))))
                    if misses >= self.miss_limit:
                        self.locked = False
                        self.loss_count = min(self.loss_count + 1, 255)
                        self.events.append(("loss", decision, header_word))
                        fold[header_word + FRAME_WORDS:] = 0
                        self.events.append(("fold", header_word + FRAME_WORDS, 0))
                        start = header_word + FRAME_WORDS
                        break
                decided = decision
                frame += 1
            if start is None or start >= count:
                break

        # Report f_eff of the last input word, fold included
        self.fold = fold
        last = count - 1
        self.frequency = int((self.increment[last] + QUARTER * fold[last]) % TURN) if count else 0

    def _release(self, count):
        # Release output word i of a frame at word w when input word w + 257 + i is written, so a frame
        # whose later words never come in is cut short at the end of the input.
        y_i, y_q = self._stream(self.fold)
        stream_i = y_i.transpose(1, 0, 2).reshape(2, -1)
        stream_q = y_q.transpose(1, 0, 2).reshape(2, -1)
        out_i, out_q, out_frame, out_word = [], [], [], []
        for kind, header, offset, k, m in self.frames:
            released = min(FRAME_WORDS, count - (header + FRAME_WORDS + 1))
            if released <= 0:
                continue
            n = np.arange(released)[:, None] * WORD_SYMBOLS + np.arange(WORD_SYMBOLS)
            positions = WORD_SYMBOLS * header + offset + n
            if kind == "detected":
                # The last o symbols lie in word w + 256, which was derotated under the new fold. Words of an
                # older fold at the start of the frame count as before the fold.
                folded = positions // WORD_SYMBOLS >= header + FRAME_WORDS
                rotation = np.where(folded, k - m * offset, k + m * n) % 4
            else:
                rotation = np.full(n.shape, k)
            symbols_i = stream_i[:, positions].transpose(1, 0, 2)
            symbols_q = stream_q[:, positions].transpose(1, 0, 2)
            turned_i, turned_q = turn_back(symbols_i, symbols_q, rotation[:, None, :])
            out_i.append(turned_i)
            out_q.append(turned_q)
            marker = np.zeros(released, dtype=bool)
            marker[0] = True
            out_frame.append(marker)
            out_word.append(header + FRAME_WORDS + 1 + np.arange(released))
        if out_i:
            self.out_i = np.concatenate(out_i)
            self.out_q = np.concatenate(out_q)
            self.out_frame = np.concatenate(out_frame)
            self.out_word = np.concatenate(out_word)
        else:
            self.out_i = np.zeros((0, 2, WORD_SYMBOLS), dtype=np.int64)
            self.out_q = np.zeros((0, 2, WORD_SYMBOLS), dtype=np.int64)
            self.out_frame = np.zeros(0, dtype=bool)
            self.out_word = np.zeros(0, dtype=np.int64)

    # Status registers

    def derotated(self):
        return self._stream(self.fold)

    def status_register(self):
        """LANE_STATUS after the input."""
        return (int(self.locked) | (self.hypothesis << 4) | (self.offset << 8)
                | (self.rotation << 12) | (self.loss_count << 16))

    def frequency_register(self):
        """LANE_FREQUENCY after the input."""
        return self.frequency


# Case files

def read_input(path, lane):
    """Valid words of one lane from an input.hex of the top."""
    words = []
    for line in pathlib.Path(path).read_text().split():
        value = int(line, 16)
        if (value >> (4 * 224 + lane)) & 1:
            words.append((value >> (224 * lane)) & ((1 << 224) - 1))
    return unpack_symbols(words, 14)


def expected_lines(model):
    data = pack_symbols(model.out_i, model.out_q, 12)
    return [f"{(int(frame) << 192) | word:049x}" for frame, word in zip(model.out_frame, data)]


def check_case(directory, columns=8, threshold=112, miss_limit=2):
    """Run the model on a case folder and compare with its expected files, one message a lane."""
    directory = pathlib.Path(directory)
    meta = [int(line, 16) for line in (directory / "meta.hex").read_text().split()]
    results = []
    for lane in range(4):
        model = LaneModel(columns, threshold, miss_limit).run(*read_input(directory / "input.hex", lane))
        expected = (directory / f"expect_lane{lane}.hex").read_text().split()
        got = expected_lines(model)
        mismatch = next((index for index, (a, b) in enumerate(zip(got, expected)) if a != b), None)
        passed = (got == expected and len(got) == meta[1 + lane]
                  and model.status_register() == meta[5 + lane]
                  and model.frequency_register() == meta[9 + lane])
        results.append((passed, f"lane {lane}: {len(got)} words against {len(expected)}, "
                                f"status 0x{model.status_register():08x} against 0x{meta[5 + lane]:08x}, "
                                f"frequency 0x{model.frequency_register():04x} against 0x{meta[9 + lane]:04x}, "
                                f"first differing word {mismatch}"))
    return results


def main(arguments):
    # Take the lane's column count first, as the cases are generated for one
    columns = 8
    if arguments[:1] == ["--columns"] and len(arguments) > 1:
        columns = int(arguments[1])
        arguments = arguments[2:]
    failures = 0
    for directory in arguments:
        print(f"Checking {directory} with {columns} columns")
        for passed, message in check_case(directory, columns):
            print(f"  {'pass' if passed else 'FAIL'} {message}")
            failures += not passed
    return 1 if failures or not arguments else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
