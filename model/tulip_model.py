from dataclasses import dataclass, field

import numpy as np

QMAX = 8
EDGE_THRESHOLD = 16
FIRST_LINE_PREDICTION = 512
FIRST_LINE_K = 7
MAX_K = 9
LEAST_NOMINAL = 32
NOMINAL_CEILING = 128
BUDGET_CEILING = 256
FIXED_NOMINALS = 4
SCALE_LIMIT = 32767
MAX_STRIDE = 31
MAX_CARRY_CAP = 128
WORD_BITS = 128
SEGMENT_PIXELS = 8
SEGMENT_SAMPLES = 24
SAMPLE_BITS = 10
SAMPLE_MASK = (1 << SAMPLE_BITS) - 1
PIXEL_MASK = (1 << 30) - 1

NOMINAL_BUDGET = (120, 80, 60, 60)
RATIO_NAMES = ("2:1", "3:1", "4:1", "4:1")

ZERO, FLAT, CODED, ESCAPE = range(4)
MODE_NAMES = ("zero", "flat", "coded", "escape")
ZERO_LENGTH = 2
FLAT_LENGTH = 32
HEADER_BITS = 2
CODED_HEADER_BITS = 10
STRIDE_FIELD = 2
SHIFT_FIELD = 7
MAX_SHIFT = 7

BIT_LENGTH = np.array([n.bit_length() for n in range(1024)], dtype=np.int64)
BIT_WEIGHTS = 1 << np.arange(SAMPLE_BITS, dtype=np.int64)


@dataclass(frozen=True)
class Config:
    ratio: int = 0
    nseg: int = 256
    carry_cap: int = MAX_CARRY_CAP

    def __post_init__(self):
        assert 0 <= self.ratio <= 3, self.ratio
        assert 16 <= self.nseg <= 256, self.nseg
        assert 0 <= self.carry_cap <= MAX_CARRY_CAP, self.carry_cap

    @property
    def nominal(self):
        return NOMINAL_BUDGET[self.ratio]

    @property
    def width(self):
        return self.nseg * SEGMENT_PIXELS

    @property
    def line_budget(self):
        return self.nseg * self.nominal

    @property
    def slot_words(self):
        return -(-self.line_budget // WORD_BITS)


# pixel and word packing

def segments_to_pixels(datas):
    count = len(datas)
    raw = b"".join(data.to_bytes(30, "little") for data in datas)
    bits = np.unpackbits(np.frombuffer(raw, np.uint8), bitorder="little")
    samples = bits.reshape(count * SEGMENT_PIXELS, 3, SAMPLE_BITS).astype(np.int64) @ BIT_WEIGHTS
    return samples[:, ::-1].copy()


def pixels_to_segments(pixels):
    pixels = np.asarray(pixels, dtype=np.int64)
    count = len(pixels) // SEGMENT_PIXELS
    bits = (pixels[:, ::-1, None] >> np.arange(SAMPLE_BITS)) & 1
    raw = np.packbits(bits.reshape(count, 240).astype(np.uint8), axis=1, bitorder="little")
    return [int.from_bytes(row.tobytes(), "little") for row in raw]


def bits_to_int(bits):
    raw = np.packbits(np.asarray(bits, dtype=np.uint8), bitorder="little")
    return int.from_bytes(raw.tobytes(), "little")


def int_to_bits(value, count):
    raw = value.to_bytes(-(-count // 8), "little")
    return np.unpackbits(np.frombuffer(raw, np.uint8), bitorder="little")[:count]


def split_words(value, count):
    raw = value.to_bytes(count * 16, "little")
    return [int.from_bytes(raw[16 * i:16 * i + 16], "little") for i in range(count)]


# prediction and coding

def first_line_prediction(width):
    prediction = np.full((width, 3), FIRST_LINE_PREDICTION, dtype=np.int64)
    k = np.full((width, 3), FIRST_LINE_K, dtype=np.int64)
    return prediction, k


def predict(above):
    b = np.asarray(above, dtype=np.int64)
    c = np.concatenate((b[:1], b[:-1]))
    d = np.concatenate((b[1:], b[-1:]))
    g1 = np.abs(b - c)
    g2 = np.abs(d - b)
    left = g1 <= EDGE_THRESHOLD
    right = g2 <= EDGE_THRESHOLD
    prediction = np.where(left & right, (c + 2 * b + d + 2) >> 2,
                          np.where(left, (c + b + 1) >> 1,
                                   np.where(right, (b + d + 1) >> 1, b)))
    k = np.minimum(MAX_K, BIT_LENGTH[(g1 + g2) >> 1])
    return prediction, k


def shift_mask(shift):
    return (1 << shift) - 1


def shift_middle(shift):
    return np.where(shift > 0, 1 << np.maximum(shift - 1, 0), 0)


def map_residual(x, prediction, shift=0):
    mask = shift_mask(shift)
    d = ((x & ~mask) - (prediction & ~mask)) & SAMPLE_MASK
    e = (d - ((d >> (SAMPLE_BITS - 1)) << SAMPLE_BITS)) >> shift
    return e, np.where(e >= 0, 2 * e, -2 * e - 1)


def unmap_residual(v, prediction, shift=0):
    e = v >> 1 if v % 2 == 0 else -((v + 1) >> 1)
    return ((prediction & ~shift_mask(shift)) + (e << shift) & SAMPLE_MASK) + int(shift_middle(shift))


def next_shift(mode, shift, budget):
    if mode == CODED:
        return max(0, shift - 1)
    if mode == ESCAPE:
        t = min(SAMPLE_BITS, (budget - HEADER_BITS) // SEGMENT_SAMPLES)
        return min(MAX_SHIFT, max(0, SAMPLE_BITS - 1 - t))
    return 0


def escape_layout(budget):
    t = min(SAMPLE_BITS, (budget - HEADER_BITS) // SEGMENT_SAMPLES)
    r = budget - HEADER_BITS - SEGMENT_SAMPLES * t if t < SAMPLE_BITS else 0
    kept = np.where(np.arange(SEGMENT_SAMPLES) < r, t + 1, t)
    planes = t + 1 if r else t
    return kept, planes


def truncate(samples, kept):
    dropped = SAMPLE_BITS - kept
    middle = np.where(dropped > 0, 1 << np.maximum(dropped - 1, 0), 0)
    return ((samples >> dropped) << dropped) + middle


def escape_section(samples, budget):
    kept, planes = escape_layout(budget)
    plane = np.arange(planes)[:, None]
    bits = ((samples[None, :] >> (SAMPLE_BITS - 1 - plane)) & 1) * (plane < kept[None, :])
    payload = bits_to_int(bits.reshape(-1))
    return ESCAPE | payload << HEADER_BITS, truncate(samples, kept)


def escape_samples(payload, budget):
    kept, planes = escape_layout(budget)
    bits = int_to_bits(payload, planes * SEGMENT_SAMPLES).reshape(planes, SEGMENT_SAMPLES).astype(np.int64)
    plane = np.arange(planes)[:, None]
    weights = (1 << (SAMPLE_BITS - 1 - plane)) * (plane < kept[None, :])
    return truncate((bits * weights).sum(axis=0), kept)


class LineAnalysis:
    def __init__(self, pixels, prediction, k, shifts=None):
        x = np.asarray(pixels, dtype=np.int64)
        segments = len(x) // SEGMENT_PIXELS
        if shifts is None:
            shifts = [0] * segments
        shift = np.repeat(np.asarray(shifts, dtype=np.int64), SEGMENT_PIXELS)[:, None]
        k = np.maximum(0, k - shift)
        e, v = map_residual(x, prediction, shift)
        q = v >> k
        escaped = q >= QMAX
        limited = np.minimum(q, QMAX)
        lengths = np.where(escaped, QMAX + SAMPLE_BITS, q + 1 + k)
        codes = np.where(escaped, ((1 << QMAX) - 1) | (x << QMAX),
                         ((1 << limited) - 1) | ((v & ((1 << k) - 1)) << (limited + 1)))
        packed = (x[:, 0] << 20) | (x[:, 1] << 10) | x[:, 2]
        rows = packed.reshape(segments, SEGMENT_PIXELS)
        chunk_lengths = lengths.sum(axis=1)

        self.x = x
        self.shifts = list(shifts)
        self.coded_recon = np.where(escaped, x, (x & ~shift_mask(shift)) + shift_middle(shift))
        self.packed = packed.tolist()
        self.codes = codes.tolist()
        self.lengths = lengths.tolist()
        self.strides = chunk_lengths.reshape(segments, SEGMENT_PIXELS).max(axis=1).tolist()
        self.zero = (x == prediction).reshape(segments, SEGMENT_SAMPLES).all(axis=1).tolist()
        self.flat = (rows == rows[:, :1]).all(axis=1).tolist()

    def section(self, s, budget):
        first = SEGMENT_PIXELS * s
        if self.zero[s]:
            return ZERO, ZERO, ZERO_LENGTH, None
        if self.flat[s]:
            return FLAT, FLAT | self.packed[first] << HEADER_BITS, FLAT_LENGTH, None
        stride = self.strides[s]
        shift = self.shifts[s]
        length = CODED_HEADER_BITS + SEGMENT_PIXELS * stride
        if stride <= MAX_STRIDE and length <= budget:
            value = CODED | stride << STRIDE_FIELD | shift << SHIFT_FIELD
            for lane in range(SEGMENT_PIXELS):
                codes = self.codes[first + lane]
                lengths = self.lengths[first + lane]
                chunk = codes[0] | codes[1] << lengths[0] | codes[2] << (lengths[0] + lengths[1])
                value |= chunk << (CODED_HEADER_BITS + lane * stride)
            return CODED, value, length, self.coded_recon[first:first + SEGMENT_PIXELS]
        samples = self.x[first:first + SEGMENT_PIXELS].reshape(SEGMENT_SAMPLES)
        value, recon = escape_section(samples, budget)
        return ESCAPE, value, budget, recon.reshape(SEGMENT_PIXELS, 3)


def encode_section(pixels, prediction, k, budget, shift=0):
    return LineAnalysis(pixels, prediction, k, [shift]).section(0, budget)


def decode_lane(field, prediction, k, shift=0):
    samples = []
    position = 0
    for c in range(3):
        rest = field >> position
        ones = ((~rest) & (rest + 1)).bit_length() - 1
        if ones >= QMAX:
            samples.append((rest >> QMAX) & SAMPLE_MASK)
            position += QMAX + SAMPLE_BITS
        else:
            depth = max(0, k[c] - shift)
            remainder = (rest >> (ones + 1)) & ((1 << depth) - 1)
            samples.append(unmap_residual(ones << depth | remainder, prediction[c], shift))
            position += ones + 1 + depth
    return samples, position


# rate allocation

def nominals(config, previous_spends):
    a = config.nominal
    if previous_spends is None:
        return [a] * config.nseg
    rest = [spend + HEADER_BITS for spend in previous_spends[FIXED_NOMINALS:]]
    remainder = config.line_budget - FIXED_NOMINALS * a - (config.nseg - FIXED_NOMINALS) * LEAST_NOMINAL
    total = sum(rest)
    scale = min(SCALE_LIMIT, (256 * remainder) // total)
    shares = [weight * scale // 256 for weight in rest]
    result = [a] * FIXED_NOMINALS + [min(NOMINAL_CEILING, LEAST_NOMINAL + share) for share in shares]

    # invariants 1 and 2
    assert sum(shares) <= remainder, (sum(shares), remainder)
    assert sum(result) <= config.line_budget, (sum(result), config.line_budget)
    assert max(result) <= NOMINAL_CEILING
    assert total < 1 << 16 and scale < 1 << 15
    return result


class Allocator:
    def __init__(self, config):
        self.config = config

    def start_line(self, previous_spends):
        self.nominals = nominals(self.config, previous_spends)
        self.budgets = []
        self.lengths = []
        self.spends = []
        self.carry = 0
        self.overrun = False

    def budget(self):
        s = len(self.budgets)
        budget = self.nominals[s]
        if s > 0:
            budget += min(self.carry, self.config.carry_cap)
        assert budget <= BUDGET_CEILING, budget
        self.budgets.append(budget)
        return budget

    def account(self, length):
        budget = self.budgets[-1]
        over = length > budget
        self.overrun |= over
        self.carry = 0 if over else budget - length
        self.lengths.append(length)
        self.spends.append(length - HEADER_BITS)
        return not over

    def finish_line(self):
        assert len(self.lengths) == self.config.nseg
        total = sum(self.lengths)
        assert total <= self.config.line_budget, total
        assert total < 1 << 16

        # any run of n sections holds at most 128n + 128 bits
        running = 0
        lowest = 0
        for length in self.lengths:
            running += length - NOMINAL_CEILING
            assert running - lowest <= NOMINAL_CEILING, (running, lowest)
            lowest = min(lowest, running)
        return self.spends


class PreviousLine:
    def __init__(self):
        self.frame = None
        self.line = None
        self.pixels = None
        self.spends = None
        self.shifts = None

    def write(self, frame, line, pixels, spends, shifts=None):
        self.frame = frame
        self.line = line
        self.pixels = pixels
        self.spends = spends
        self.shifts = shifts

    def read(self, frame, line):
        # invariant 3: nothing is read on a frame's first line or from another frame
        assert line > 0, "first line of a frame reads the previous line"
        assert self.frame == frame and self.line == line - 1, (self.frame, self.line, frame, line)
        return self.pixels, self.spends

    def read_shifts(self, frame, line):
        self.read(frame, line)
        return self.shifts


@dataclass
class Line:
    frame: int
    line: int
    pixels: np.ndarray
    modes: list
    lengths: list
    budgets: list
    nominals: list
    shifts: list = field(default_factory=list)
    words: list = field(default_factory=list)
    first_word: int = 0

    def section_words(self):
        end = 0
        result = []
        for length in self.lengths:
            end += length
            result.append(self.first_word + (end - 1) // WORD_BITS)
        return result


# encoder

def encode_line(config, pixels, frame, line, memory, allocator):
    if line == 0:
        prediction, k = first_line_prediction(config.width)
        allocator.start_line(None)
        shifts = [0] * config.nseg
    else:
        above, spends = memory.read(frame, line)
        prediction, k = predict(above)
        allocator.start_line(spends)
        shifts = memory.read_shifts(frame, line)

    analysis = LineAnalysis(pixels, prediction, k, shifts)
    recon = analysis.x.copy()
    modes = []
    below = []
    value = 0
    position = 0
    for s in range(config.nseg):
        budget = allocator.budget()
        mode, section, length, reconstructed = analysis.section(s, budget)
        assert allocator.account(length)
        if reconstructed is not None:
            recon[SEGMENT_PIXELS * s:SEGMENT_PIXELS * (s + 1)] = reconstructed
        modes.append(mode)
        below.append(next_shift(mode, shifts[s], budget))
        value |= section << position
        position += length
    spends = allocator.finish_line()
    memory.write(frame, line, recon, spends, below)

    # invariant 1 seen at the output: the line fits its slot
    count = -(-position // WORD_BITS)
    assert count <= config.slot_words, (count, config.slot_words)
    result = Line(frame, line, recon, modes, allocator.lengths, allocator.budgets, allocator.nominals,
                  [shift if mode == CODED else 0 for mode, shift in zip(modes, shifts)])
    result.words = split_words(value, count)
    return result


@dataclass
class EncoderOutput:
    words: list
    lines: list
    status: set


def encode_stream(config, segments):
    memory = PreviousLine()
    allocator = Allocator(config)
    words = []
    lines = []
    status = set()
    frame = -1
    line = 0
    pending = []
    for sof, eol, data in segments:
        if not pending:
            if sof:
                frame += 1
                line = 0
            elif frame < 0:
                status.add("enc_no_sof")
                continue
        elif sof:
            status.add("enc_sof_error")
        pending.append(data)
        last = len(pending) == config.nseg
        if eol != last:
            status.add("enc_eol_error")
        if not last:
            continue

        coded = encode_line(config, segments_to_pixels(pending), frame, line, memory, allocator)
        coded.first_word = len(words)
        for index, word in enumerate(coded.words):
            start = line == 0 and index == 0
            end = index == len(coded.words) - 1
            words.append((int(start), int(end), word))
        lines.append(coded)
        line += 1
        pending = []
    return EncoderOutput(words, lines, status)


# decoder

class WordReader:
    def __init__(self, words, start):
        self.words = words
        self.start = start
        self.count = 0
        self.value = 0
        self.markers = []

    def need(self, end):
        while self.count * WORD_BITS < end:
            index = self.start + self.count
            if index >= len(self.words):
                raise EOFError
            sof, eol, data = self.words[index]
            self.value |= data << (self.count * WORD_BITS)
            self.markers.append((sof, eol))
            self.count += 1

    def bits(self, position, count):
        self.need(position + count)
        return (self.value >> position) & ((1 << count) - 1)


def decode_line(config, reader, frame, line, memory, allocator):
    if line == 0:
        prediction, k = first_line_prediction(config.width)
        allocator.start_line(None)
    else:
        above, spends = memory.read(frame, line)
        prediction, k = predict(above)
        allocator.start_line(spends)

    prediction_list = prediction.tolist()
    k_list = k.tolist()
    pixels = np.empty((config.width, 3), dtype=np.int64)
    modes = []
    shifts = []
    position = 0
    for s in range(config.nseg):
        first = SEGMENT_PIXELS * s
        budget = allocator.budget()
        mode = reader.bits(position, HEADER_BITS)
        shift = 0
        if mode == ZERO:
            length = ZERO_LENGTH
            pixels[first:first + SEGMENT_PIXELS] = prediction[first:first + SEGMENT_PIXELS]
        elif mode == FLAT:
            length = FLAT_LENGTH
            value = reader.bits(position + HEADER_BITS, 30)
            pixels[first:first + SEGMENT_PIXELS] = (value >> 20, (value >> 10) & SAMPLE_MASK, value & SAMPLE_MASK)
        elif mode == CODED:
            stride = reader.bits(position + STRIDE_FIELD, 5)
            shift = reader.bits(position + SHIFT_FIELD, 3)
            length = CODED_HEADER_BITS + SEGMENT_PIXELS * stride
            payload = reader.bits(position + CODED_HEADER_BITS, length - CODED_HEADER_BITS)
            for lane in range(SEGMENT_PIXELS):
                column = first + lane
                field = (payload >> (lane * stride)) & ((1 << stride) - 1)
                samples, used = decode_lane(field, prediction_list[column], k_list[column], shift)
                assert used <= stride and field >> used == 0, "lane chunk does not match its field"
                pixels[column] = samples
        else:
            length = budget
            payload = reader.bits(position + HEADER_BITS, budget - HEADER_BITS)
            pixels[first:first + SEGMENT_PIXELS] = escape_samples(payload, budget).reshape(SEGMENT_PIXELS, 3)
        allocator.account(length)
        modes.append(mode)
        shifts.append(shift)
        position += length
    spends = allocator.finish_line()
    memory.write(frame, line, pixels, spends)
    return Line(frame, line, pixels, modes, allocator.lengths, allocator.budgets, allocator.nominals, shifts)


@dataclass
class DecoderOutput:
    segments: list
    lines: list
    status: set


def decode_stream(config, words):
    memory = PreviousLine()
    allocator = Allocator(config)
    segments = []
    lines = []
    status = set()
    frame = -1
    line = 0
    index = 0
    while index < len(words):
        sof = words[index][0]
        if sof:
            frame += 1
            line = 0
        elif frame < 0:
            status.add("dec_no_sof")
            index += 1
            continue

        reader = WordReader(words, index)
        try:
            decoded = decode_line(config, reader, frame, line, memory, allocator)
        except EOFError:
            status.add("dec_incomplete_line")
            break
        if allocator.overrun:
            status.add("dec_section_error")
        if any(marker[0] for marker in reader.markers[1:]):
            status.add("dec_sof_error")
        if [marker[1] for marker in reader.markers] != [0] * (reader.count - 1) + [1]:
            status.add("dec_eol_error")
        decoded.first_word = index
        decoded.words = [word[2] for word in words[index:index + reader.count]]
        for s, data in enumerate(pixels_to_segments(decoded.pixels)):
            segments.append((int(line == 0 and s == 0), int(s == config.nseg - 1), data))
        lines.append(decoded)
        index += reader.count
        line += 1
    return DecoderOutput(segments, lines, status)


# frames as arrays of lines x width x 3

def frames_to_segments(frames):
    segments = []
    for image in frames:
        for line, pixels in enumerate(image):
            datas = pixels_to_segments(pixels)
            for s, data in enumerate(datas):
                segments.append((int(line == 0 and s == 0), int(s == len(datas) - 1), data))
    return segments


def round_trip(config, frames):
    encoded = encode_stream(config, frames_to_segments(frames))
    decoded = decode_stream(config, encoded.words)
    assert not encoded.status and not decoded.status, (encoded.status, decoded.status)
    assert len(decoded.lines) == len(encoded.lines)
    for sent, received in zip(encoded.lines, decoded.lines):
        assert np.array_equal(sent.pixels, received.pixels), (sent.frame, sent.line)
        assert sent.modes == received.modes and sent.budgets == received.budgets
        assert sent.shifts == received.shifts
        assert sent.first_word == received.first_word and sent.words == received.words
    return encoded, decoded
