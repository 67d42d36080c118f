from dataclasses import dataclass, field

SAMPLE_BITS = 14
SAMPLE_MAX = (1 << SAMPLE_BITS) - 1
SAMPLE_MID = 1 << (SAMPLE_BITS - 1)
BLOCK_SAMPLES = 256
PAGE_BITS = 4096
WORD_BITS = 64
WORD_MASK = (1 << WORD_BITS) - 1
BEAT_MASK = (1 << 128) - 1

OMEGA = 13
VMIN = -1
VMAX = 3
WEIGHT_INTERVAL = 16
WEIGHT_MIN = -(1 << 15)
WEIGHT_MAX = (1 << 15) - 1
COUNT_EXPONENT = 1
RESCALE_BITS = 6
HIGH_SUM_BITS = 36
ACCUMULATOR_LIMIT = 1 << 20

UMAX_RESET = 18
KINIT_RESET = 4
UMAX_RANGE = (8, 32)
KINIT_RANGE = (0, 12)
TAPS_RANGE = (3, 6)
# predictor order of the RTL (wfc_lane parameter TAPS)
TAPS = 6

KIND_BLOCK = 1
KIND_INDEX = 2
RECORD_ENTRIES = 128
DTIME_BITS = 41
OFFSET_BITS = 13


class StreamError(Exception):
    pass


class PayloadError(Exception):
    pass


def clip(value, low, high):
    return max(low, min(high, value))


def field_of(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# prediction

def initial_weights(taps):
    weights = [7 * (1 << OMEGA) // 8]
    for _ in range(1, taps):
        weights.append(weights[-1] // 8)
    return weights


@dataclass
class Prediction:
    predicted: int
    double: int
    dot: int


class Predictor:
    def __init__(self, taps):
        assert TAPS_RANGE[0] <= taps <= TAPS_RANGE[1], taps
        self.taps = taps
        self.weights = initial_weights(taps)
        self.differences = [0] * taps
        self.previous = None

    def start(self, sample):
        self.previous = sample

    def predict(self):
        dot = sum(w * u for w, u in zip(self.weights, self.differences))
        local_sum = 4 * self.previous
        high_sum = (dot + (1 << OMEGA) * (local_sum - 4 * SAMPLE_MID)
                    + (1 << (OMEGA + 2)) * SAMPLE_MID + (1 << (OMEGA + 1)))
        assert -(1 << (HIGH_SUM_BITS - 1)) <= high_sum < (1 << (HIGH_SUM_BITS - 1)), high_sum
        high = clip(high_sum, 0, (1 << (OMEGA + 2)) * SAMPLE_MAX + (1 << (OMEGA + 1)))
        double = high >> (OMEGA + 1)
        return Prediction(double >> 1, double, dot)

    def update(self, index, sample, prediction):
        difference = 4 * (sample - self.previous)
        positive = 2 * sample - prediction.double >= 0
        # the hardware takes the sign from this comparison, so hold the model to it
        assert positive == (prediction.dot < (1 << OMEGA) * difference)
        sign = 1 if positive else -1

        rho = clip(VMIN + (index - 1) // WEIGHT_INTERVAL, VMIN, VMAX) + SAMPLE_BITS - OMEGA
        assert 0 <= rho <= 4, rho
        for j, u in enumerate(self.differences):
            increment = (sign * u + (1 << rho)) >> (rho + 1)
            self.weights[j] = clip(self.weights[j] + increment, WEIGHT_MIN, WEIGHT_MAX)
        assert all(WEIGHT_MIN <= w <= WEIGHT_MAX for w in self.weights)

        self.differences = [difference] + self.differences[:-1]
        self.previous = sample


def map_residual(sample, prediction):
    predicted = prediction.predicted
    theta = min(predicted, SAMPLE_MAX - predicted)
    delta = sample - predicted
    parity = -1 if prediction.double & 1 else 1
    if abs(delta) > theta:
        mapped = abs(delta) + theta
    elif 0 <= parity * delta <= theta:
        mapped = 2 * abs(delta)
    else:
        mapped = 2 * abs(delta) - 1
    assert 0 <= mapped < (1 << SAMPLE_BITS), mapped
    return mapped


def unmap_residual(mapped, prediction):
    predicted = prediction.predicted
    theta = min(predicted, SAMPLE_MAX - predicted)
    parity = -1 if prediction.double & 1 else 1
    if mapped > 2 * theta:
        magnitude = mapped - theta
        delta = magnitude if theta == predicted else -magnitude
    elif mapped % 2 == 0:
        delta = parity * mapped // 2
    else:
        delta = -parity * (mapped + 1) // 2
    sample = predicted + delta
    if not 0 <= sample <= SAMPLE_MAX:
        raise PayloadError(f"mapped residual {mapped} gives sample {sample}")
    return sample


# sample-adaptive coder

class Statistics:
    def __init__(self, kinit):
        self.counter = 1 << COUNT_EXPONENT
        self.accumulator = ((3 * (1 << (kinit + 6)) - 49) * self.counter) >> 7

    def parameter(self):
        bound = self.accumulator + ((49 * self.counter) >> 7)
        for k in range(SAMPLE_BITS - 2, -1, -1):
            if self.counter << k <= bound:
                return k
        return 0

    def update(self, mapped):
        if self.counter < (1 << RESCALE_BITS) - 1:
            self.accumulator += mapped
            self.counter += 1
        else:
            self.accumulator = (self.accumulator + mapped + 1) >> 1
            self.counter = (self.counter + 1) >> 1
        assert self.accumulator < ACCUMULATOR_LIMIT, self.accumulator


def guard_test(used_bits, index, umax):
    return used_bits + umax + SAMPLE_BITS + SAMPLE_BITS * (BLOCK_SAMPLES - 1 - index) > PAGE_BITS


class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def write(self, value, width):
        assert 0 <= value < (1 << width)
        self.value = (self.value << width) | value
        self.length += width

    def words(self):
        count = ceil_div(self.length, WORD_BITS)
        padded = self.value << (count * WORD_BITS - self.length)
        return [(padded >> (WORD_BITS * (count - 1 - n))) & WORD_MASK for n in range(count)]


class BitReader:
    def __init__(self, words, length):
        self.words = words
        self.length = length
        self.position = 0

    def read(self, width):
        value = 0
        for _ in range(width):
            if self.position >= self.length:
                raise PayloadError(f"codeword runs past bit {self.length}")
            word = self.words[self.position // WORD_BITS]
            bit = (word >> (WORD_BITS - 1 - self.position % WORD_BITS)) & 1
            value = (value << 1) | bit
            self.position += 1
        return value


def check_parameters(umax, kinit, taps):
    assert UMAX_RANGE[0] <= umax <= UMAX_RANGE[1], umax
    assert KINIT_RANGE[0] <= kinit <= KINIT_RANGE[1], kinit
    assert TAPS_RANGE[0] <= taps <= TAPS_RANGE[1], taps


def encode_codewords(samples, umax=UMAX_RESET, kinit=KINIT_RESET, taps=TAPS):
    check_parameters(umax, kinit, taps)
    assert len(samples) == BLOCK_SAMPLES
    assert all(0 <= s <= SAMPLE_MAX for s in samples)

    predictor = Predictor(taps)
    statistics = Statistics(kinit)
    writer = BitWriter()
    writer.write(samples[0], SAMPLE_BITS)
    lengths = [SAMPLE_BITS]
    predictor.start(samples[0])
    guard = False
    guard_seen = False

    for index in range(1, BLOCK_SAMPLES):
        sample = samples[index]
        prediction = predictor.predict()
        mapped = map_residual(sample, prediction)
        start = writer.length

        test = guard_test(writer.length, index, umax)
        assert test or not guard, "page guard cleared inside a block"
        guard = test
        guard_seen = guard_seen or guard

        if guard:
            writer.write(sample, SAMPLE_BITS)
        else:
            k = statistics.parameter()
            unary = mapped >> k
            if unary < umax:
                writer.write(1, unary + 1)
                writer.write(mapped & ((1 << k) - 1), k)
            else:
                writer.write(0, umax)
                writer.write(mapped, SAMPLE_BITS)
        lengths.append(writer.length - start)

        statistics.update(mapped)
        predictor.update(index, sample, prediction)

    assert writer.length <= PAGE_BITS, writer.length
    return writer, lengths, guard_seen


def encode_block(samples, umax=UMAX_RESET, kinit=KINIT_RESET, taps=TAPS):
    writer, _, guard = encode_codewords(samples, umax, kinit, taps)
    return writer.length, writer.words(), guard


def decode_block_guard(words, nbits, umax=UMAX_RESET, kinit=KINIT_RESET, taps=TAPS):
    check_parameters(umax, kinit, taps)
    if not SAMPLE_BITS <= nbits <= PAGE_BITS:
        raise PayloadError(f"payload length {nbits} out of range")
    if len(words) != ceil_div(nbits, WORD_BITS):
        raise PayloadError(f"{len(words)} words for {nbits} bits")

    predictor = Predictor(taps)
    statistics = Statistics(kinit)
    reader = BitReader(words, nbits)
    samples = [reader.read(SAMPLE_BITS)]
    predictor.start(samples[0])
    guard = False

    for index in range(1, BLOCK_SAMPLES):
        prediction = predictor.predict()
        guard = guard or guard_test(reader.position, index, umax)

        if guard:
            sample = reader.read(SAMPLE_BITS)
            mapped = map_residual(sample, prediction)
        else:
            k = statistics.parameter()
            unary = 0
            while unary < umax and reader.read(1) == 0:
                unary += 1
            if unary < umax:
                mapped = (unary << k) | reader.read(k)
            else:
                mapped = reader.read(SAMPLE_BITS)
                if mapped >> k < umax:
                    raise PayloadError(f"escape of sample {index} holds a short residual")
            sample = unmap_residual(mapped, prediction)

        samples.append(sample)
        statistics.update(mapped)
        predictor.update(index, sample, prediction)

    if reader.position != nbits:
        raise PayloadError(f"block ends at bit {reader.position}, header says {nbits}")
    tail = len(words) * WORD_BITS - nbits
    if tail and words[-1] & ((1 << tail) - 1):
        raise PayloadError("padding bits after the last codeword are not 0")
    return samples, guard


def decode_block(words, nbits, umax=UMAX_RESET, kinit=KINIT_RESET, taps=TAPS):
    return decode_block_guard(words, nbits, umax, kinit, taps)[0]


# blocks, descriptor and header

@dataclass
class Block:
    lane: int
    tid: int
    seq: int
    page: int
    nbits: int
    words: list
    guard: bool
    umax: int
    kinit: int
    cfgcnt: int
    dropped: bool
    time: int
    end_time: int
    samples: list

    @property
    def channel(self):
        return 4 * self.lane + self.tid

    @property
    def beats(self):
        return 1 + ceil_div(len(self.words), 2)

    def descriptor(self):
        return ((self.tid << 62) | (self.page << 61) | (self.nbits << 48)
                | (len(self.words) << 41) | (self.cfgcnt << 33) | (self.umax << 27)
                | (self.kinit << 23) | (int(self.dropped) << 22) | (int(self.guard) << 21)
                | ((self.seq & 0xFFFF) << 5))

    def header(self, with_time=True):
        value = ((KIND_BLOCK << 124) | (self.channel << 120) | ((self.seq & 0xFFFF) << 104)
                 | (self.nbits << 91) | (len(self.words) << 84) | (self.cfgcnt << 76)
                 | (self.umax << 70) | (self.kinit << 66) | (int(self.dropped) << 65)
                 | (int(self.guard) << 64))
        if with_time:
            value |= self.time & ((1 << 64) - 1)
        return value

    def payload_beats(self):
        padded = self.words + [0] * (len(self.words) % 2)
        return [(padded[2 * j] << 64) | padded[2 * j + 1] for j in range(len(padded) // 2)]


# lane

@dataclass
class LaneResult:
    blocks: list
    slot_errors: int
    open_samples: list

    @property
    def slot_error_register(self):
        return min(self.slot_errors, 0xFFFF)


@dataclass
class OpenBlock:
    time: int
    umax: int
    kinit: int
    cfgcnt: int
    samples: list = field(default_factory=list)


def run_lane(cycles, lane=0, params=(UMAX_RESET, KINIT_RESET, 0), time_offset=0, taps=TAPS):
    """cycles holds (valid, tid, data) per edge; params is (umax, kinit, cfgcnt) or a
    function of the cycle that returns it."""
    slot = None
    slot_errors = 0
    open_blocks = [None] * 4
    sequence = [0] * 4
    page = [0] * 4
    blocks = []

    for cycle, (valid, tid, data) in enumerate(cycles):
        if slot is not None:
            slot = (slot + 1) % 4
        if not valid:
            continue
        if slot is None:
            slot = tid
        if tid != slot:
            slot_errors += 1
            continue

        time = time_offset + cycle
        if open_blocks[tid] is None:
            umax, kinit, cfgcnt = params(cycle) if callable(params) else params
            open_blocks[tid] = OpenBlock(time, umax, kinit, cfgcnt)
        current = open_blocks[tid]
        current.samples.append(data & SAMPLE_MAX)
        if len(current.samples) < BLOCK_SAMPLES:
            continue

        nbits, words, guard = encode_block(current.samples, current.umax, current.kinit, taps)
        blocks.append(Block(lane, tid, sequence[tid], page[tid], nbits, words, guard,
                            current.umax, current.kinit, current.cfgcnt, False,
                            current.time, time, current.samples))
        sequence[tid] += 1
        page[tid] ^= 1
        open_blocks[tid] = None

    open_samples = [0 if b is None else len(b.samples) for b in open_blocks]
    return LaneResult(blocks, slot_errors, open_samples)


# stream and index

@dataclass
class IndexRecord:
    base_offset: int
    base_time: int
    entries: list = field(default_factory=list)

    def entry_word(self, block, offset):
        dtime = block.time - self.base_time
        return ((block.channel << 60) | (block.beats << 54) | ((offset - self.base_offset) << 41)
                | (dtime & ((1 << DTIME_BITS) - 1)))

    def beats(self):
        assert 1 <= len(self.entries) <= RECORD_ENTRIES
        header = ((KIND_INDEX << 124) | (len(self.entries) << 116)
                  | (self.base_offset << 64) | (self.base_time & ((1 << 64) - 1)))
        words = [self.entry_word(block, offset) for block, offset in self.entries]
        words += [0] * (len(words) % 2)
        return [header] + [(words[2 * j] << 64) | words[2 * j + 1] for j in range(len(words) // 2)]


def dtime_fits(block, record):
    dtime = block.time - record.base_time
    return -(1 << (DTIME_BITS - 1)) <= dtime < (1 << (DTIME_BITS - 1))


@dataclass
class Stream:
    beats: list
    block_offsets: list
    records: list
    open_record: object


FLUSH = "flush"


def build_stream(events, record_delay=0):
    """events holds blocks in grant order and FLUSH for a write of INDEX_FLUSH. A closed
    record enters the stream after record_delay more blocks, or at the end."""
    beats = []
    block_offsets = []
    records = []
    waiting = []
    record = None

    def close():
        nonlocal record
        if record is not None and record.entries:
            waiting.append([record, record_delay])
        record = None

    def send_ready(force=False):
        for item in list(waiting):
            if item[1] <= 0 or force:
                frame = item[0].beats()
                records.append((len(beats), item[0]))
                beats.extend((data, n == len(frame) - 1) for n, data in enumerate(frame))
                waiting.remove(item)

    for event in events:
        if event == FLUSH:
            close()
            send_ready()
            continue

        block = event
        if record is not None and not dtime_fits(block, record):
            close()
        send_ready()

        offset = len(beats)
        frame = [block.header()] + block.payload_beats()
        beats.extend((data, n == len(frame) - 1) for n, data in enumerate(frame))
        block_offsets.append((offset, block))
        for item in waiting:
            item[1] -= 1

        if record is None:
            record = IndexRecord(offset, block.time)
        assert offset - record.base_offset < (1 << OFFSET_BITS)
        record.entries.append((block, offset))
        if len(record.entries) == RECORD_ENTRIES:
            close()
        send_ready()

    send_ready(force=True)
    return Stream(beats, block_offsets, records, record)


@dataclass
class StreamBlock:
    offset: int
    channel: int
    seq: int
    nbits: int
    nwords: int
    cfgcnt: int
    umax: int
    kinit: int
    dropped: bool
    guard: bool
    time: int
    words: list
    samples: list = None


@dataclass
class StreamEntry:
    channel: int
    beats: int
    offset: int
    dtime: int


@dataclass
class StreamRecord:
    offset: int
    base_offset: int
    base_time: int
    entries: list


@dataclass
class StreamContents:
    blocks: list
    records: list
    decoded: dict


def read_block_frame(beats, offset):
    if offset >= len(beats):
        raise StreamError(f"no beat at offset {offset}")
    header = beats[offset][0]
    if field_of(header, 127, 124) != KIND_BLOCK:
        raise StreamError(f"beat {offset} is not a block header")
    nbits = field_of(header, 103, 91)
    nwords = field_of(header, 90, 84)
    if nwords != ceil_div(nbits, WORD_BITS) or not 1 <= nwords <= PAGE_BITS // WORD_BITS:
        raise StreamError(f"block at {offset}: {nwords} words for {nbits} bits")
    length = 1 + ceil_div(nwords, 2)
    frame = beats[offset:offset + length]
    if len(frame) != length:
        raise StreamError(f"block at {offset} is cut off")
    words = []
    for data, _ in frame[1:]:
        words += [data >> 64, data & WORD_MASK]
    if len(words) > nwords and words[-1]:
        raise StreamError(f"block at {offset}: unused half of the last beat is not 0")
    return StreamBlock(offset, field_of(header, 123, 120), field_of(header, 119, 104), nbits, nwords,
                       field_of(header, 83, 76), field_of(header, 75, 70), field_of(header, 69, 66),
                       bool(field_of(header, 65, 65)), bool(field_of(header, 64, 64)),
                       field_of(header, 63, 0), words[:nwords])


def check_framing(beats):
    blocks = []
    records = []
    offset = 0
    while offset < len(beats):
        header = beats[offset][0]
        kind = field_of(header, 127, 124)
        if kind == KIND_BLOCK:
            block = read_block_frame(beats, offset)
            length = 1 + ceil_div(block.nwords, 2)
            blocks.append(block)
        elif kind == KIND_INDEX:
            count = field_of(header, 123, 116)
            if not 1 <= count <= RECORD_ENTRIES:
                raise StreamError(f"record at {offset} holds {count} entries")
            length = 1 + ceil_div(count, 2)
            frame = beats[offset:offset + length]
            if len(frame) != length:
                raise StreamError(f"record at {offset} is cut off")
            words = []
            for data, _ in frame[1:]:
                words += [data >> 64, data & WORD_MASK]
            if len(words) > count and words[-1]:
                raise StreamError(f"record at {offset}: unused half of the last beat is not 0")
            entries = [StreamEntry(field_of(w, 63, 60), field_of(w, 59, 54), field_of(w, 53, 41),
                                   signed(field_of(w, 40, 0), DTIME_BITS)) for w in words[:count]]
            records.append(StreamRecord(offset, field_of(header, 115, 64), field_of(header, 63, 0), entries))
        else:
            raise StreamError(f"beat {offset} has frame kind {kind}")

        for n in range(length):
            last = beats[offset + n][1]
            if last != (n == length - 1):
                raise StreamError(f"tlast {int(last)} at beat {offset + n}, "
                                  f"frame from {offset} has {length} beats")
        offset += length
    return blocks, records


def read_stream(beats, taps=TAPS, require_indexed=True):
    """Checks the framing, then reaches every block through its index entry and decodes
    it alone. Returns the decoded samples by (channel, seq)."""
    blocks, records = check_framing(beats)
    by_offset = {block.offset: block for block in blocks}

    last_seq = {}
    for block in blocks:
        expected = (last_seq.get(block.channel, -1) + 1) & 0xFFFF
        if block.dropped != (block.seq != expected):
            raise StreamError(f"block at {block.offset}: dropped flag {int(block.dropped)} "
                              f"with sequence {block.seq} after {last_seq.get(block.channel)}")
        last_seq[block.channel] = block.seq

    decoded = {}
    indexed = set()
    for record in records:
        if record.entries[0].offset != 0 or record.entries[0].dtime != 0:
            raise StreamError(f"record at {record.offset}: first entry is not at the base")
        for entry in record.entries:
            offset = record.base_offset + entry.offset
            if offset >= record.offset:
                raise StreamError(f"record at {record.offset} lists a block at {offset} that follows it")
            block = read_block_frame(beats, offset)
            if block.channel != entry.channel or 1 + ceil_div(block.nwords, 2) != entry.beats:
                raise StreamError(f"entry for {offset} names channel {entry.channel}, {entry.beats} beats")
            if block.time != (record.base_time + entry.dtime) & ((1 << 64) - 1):
                raise StreamError(f"entry for {offset}: time {record.base_time + entry.dtime}, "
                                  f"header {block.time}")
            if offset in indexed:
                raise StreamError(f"block at {offset} is listed twice")
            indexed.add(offset)

            try:
                samples, guard = decode_block_guard(block.words, block.nbits, block.umax, block.kinit, taps)
            except PayloadError as error:
                raise StreamError(f"block at {offset}: {error}") from error
            if guard != block.guard:
                raise StreamError(f"block at {offset}: guard flag {int(block.guard)}, payload {int(guard)}")
            block.samples = samples
            by_offset[offset].samples = samples
            decoded[(block.channel, block.seq)] = (block.time, samples)

    if require_indexed:
        missing = [block.offset for block in blocks if block.offset not in indexed]
        if missing:
            raise StreamError(f"blocks at {missing[:4]} are in no index record")
    return StreamContents(blocks, records, decoded)
