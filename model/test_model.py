#!/usr/bin/env python3
import dataclasses
import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import wfc_model as model

PARAMETERS = [(8, 0), (12, 9), (18, 4), (25, 7), (32, 12)]
passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
    else:
        failed += 1
        print(f"FAIL {name} {detail}")


def bits_of(value, width):
    return format(value, f"0{width}b")


def decoded_or_none(words, nbits, umax=18, kinit=4, taps=model.TAPS):
    try:
        return model.decode_block(words, nbits, umax, kinit, taps)
    except model.PayloadError:
        return None


def payload_string(nbits, words):
    return "".join(bits_of(word, 64) for word in words)[:nbits]


def sample_blocks(seed):
    rng = random.Random(seed)
    blocks = [
        [rng.randrange(model.SAMPLE_MAX + 1) for _ in range(256)],
        [model.SAMPLE_MAX] * 128 + [0] * 128,
        [0] * 256,
        [model.clip(8000 + sum(rng.randrange(-300, 301) for _ in range(4)) * (n % 7), 0, model.SAMPLE_MAX)
         for n in range(256)],
        gen_cases.far_quarter_noise(rng),
    ]
    blocks += [gen_cases.structured(rng, channel, 256) for channel in range(6)]
    return blocks


# round trip

def test_round_trip():
    for taps in range(3, 7):
        for umax, kinit in PARAMETERS:
            for number, samples in enumerate(sample_blocks(taps * 100 + umax)):
                name = f"round trip taps {taps} umax {umax} k {kinit} block {number}"
                nbits, words, guard = model.encode_block(samples, umax, kinit, taps)
                check(name + " length", len(words) == model.ceil_div(nbits, 64) and nbits <= 4096, nbits)
                check(name, decoded_or_none(words, nbits, umax, kinit, taps) == samples)


# page guard

def test_guard_bound():
    rng = random.Random(7)
    for trial in range(60):
        umax, kinit = PARAMETERS[trial % len(PARAMETERS)]
        samples = gen_cases.far_quarter_noise(rng)
        writer, lengths, guard = model.encode_codewords(samples, umax, kinit)
        check(f"guard bound trial {trial}", writer.length <= 4096, writer.length)

        # first guarded sample from the rule, then every later codeword must be raw
        used = lengths[0]
        first = None
        for index in range(1, 256):
            if first is None and used + umax + 14 + 14 * (255 - index) > 4096:
                first = index
            used += lengths[index]
        raw_after = first is None or all(length == 14 for length in lengths[first:])
        check(f"guard rule trial {trial}", guard == (first is not None) and raw_after, first)

    for trial in range(40):
        samples = [rng.randrange(model.SAMPLE_MAX + 1) for _ in range(256)]
        umax, kinit = PARAMETERS[trial % len(PARAMETERS)]
        nbits, words, guard = model.encode_block(samples, umax, kinit)
        check(f"guard bound noise {trial}", nbits <= 4096, nbits)

    # the far-quarter data must reach the guard at reset values
    nbits, words, guard = model.encode_block(gen_cases.far_quarter_noise(random.Random(8)))
    check("far-quarter noise sets the guard", guard and nbits <= 4096, nbits)


# examples worked from the coding rules

def test_hand_examples():
    # K = 0: A = (3 * 64 - 49) * 2 / 128 = 2 and C = 2, so only k = 0 satisfies
    # C 2^k <= A + 49 C / 128. A constant block has every difference 0, so sh is the
    # previous sample, delta is 0 and every mapped residual is 0: each codeword is "1".
    samples = [4660] * 256
    nbits, words, guard = model.encode_block(samples, 18, 0)
    expected = bits_of(4660, 14) + "1" * 255
    check("constant block length", nbits == 269, nbits)
    check("constant block payload", payload_string(nbits, words) == expected)
    check("constant block padding", words[-1] & ((1 << (5 * 64 - 269)) - 1) == 0)
    check("constant block words", words[0] == 0x48D3FFFFFFFFFFFF, hex(words[0]))

    # ramp s_i = 1000 + i with K = 4: A = 47, C = 2, k = 4.
    # i = 1: no differences, sh = 1000, st = 2001 (odd), delta = 1 gives m = 1, codeword 1 0001.
    # i = 2: W = (7168, 896, ...), U = (4, 0, ...), dhat = 28672, st = 2 s_1 + 2, sh = 1002,
    #        m = 0; A = 48, C = 3, k = 4, codeword 1 0000.
    # i = 3: w1 = 7168 + (4 + 1) >> 1 = 7170, U = (4, 4, 0, 0), dhat = 32264, sh = 1003,
    #        m = 0; A = 48, C = 4, bound 49, k = 3, codeword 1 000.
    samples = [1000 + i for i in range(256)]
    nbits, words, guard = model.encode_block(samples, 18, 4)
    expected = bits_of(1000, 14) + "10001" + "10000" + "1000"
    check("ramp prefix", payload_string(nbits, words).startswith(expected),
          payload_string(nbits, words)[:len(expected)])

    # a full-scale jump at i = 1: sh = 0, theta = 0, m = 16383, and 16383 >> 4 >= 18,
    # so the escape is 18 zeros and the residual in 14 bits
    samples = [0] + [model.SAMPLE_MAX] * 255
    nbits, words, guard = model.encode_block(samples, 18, 4)
    check("escape codeword", payload_string(nbits, words).startswith("0" * 14 + "0" * 18 + "1" * 14))

    # mapping: st even means (-1)^st = +1
    cases = [
        (100, 200, 103, 6),
        (100, 200, 97, 5),
        (100, 201, 103, 5),
        (100, 201, 97, 6),
        (100, 200, model.SAMPLE_MAX, model.SAMPLE_MAX),
        (16300, 32600, 0, 16383),
        (16300, 32600, 16383, 16383 - 16300 + 83),
    ]
    for predicted, double, sample, mapped in cases:
        prediction = model.Prediction(predicted, double, 0)
        result = model.map_residual(sample, prediction)
        check(f"map {predicted} {double} {sample}", result == mapped, result)
        check(f"unmap {predicted} {double} {mapped}", model.unmap_residual(mapped, prediction) == sample)

    # initial accumulator and parameter
    for kinit, accumulator, k in [(0, 2, 0), (4, 47, 4), (12, 12287, 12)]:
        statistics = model.Statistics(kinit)
        found = (statistics.accumulator, statistics.parameter())
        check(f"initial statistics K {kinit}", found == (accumulator, k), found)

    check("initial weights", model.initial_weights(6) == [7168, 896, 112, 14, 1, 0])


# header, descriptor and index field positions

def test_fields():
    block = model.Block(lane=1, tid=2, seq=3, page=1, nbits=269, words=[0] * 5, guard=False, umax=18, kinit=4,
                        cfgcnt=7, dropped=True, time=0x1234, end_time=0, samples=[])
    header = ("0001" + bits_of(6, 4) + bits_of(3, 16) + bits_of(269, 13) + bits_of(5, 7) + bits_of(7, 8)
              + bits_of(18, 6) + bits_of(4, 4) + "1" + "0" + bits_of(0x1234, 64))
    check("block header fields", bits_of(block.header(), 128) == header)
    descriptor = ("10" + "1" + bits_of(269, 13) + bits_of(5, 7) + bits_of(7, 8) + bits_of(18, 6) + bits_of(4, 4)
                  + "1" + "0" + bits_of(3, 16) + "00000")
    check("descriptor fields", bits_of(block.descriptor(), 64) == descriptor)

    record = model.IndexRecord(base_offset=40, base_time=0x1300)
    record.entries.append((block, 77))
    entry = bits_of(6, 4) + bits_of(4, 6) + bits_of(37, 13) + bits_of((0x1234 - 0x1300) % (1 << 41), 41)
    beats = record.beats()
    check("index entry fields", bits_of(beats[1] >> 64, 64) == entry)
    check("index header fields", bits_of(beats[0], 128) == "0010" + bits_of(1, 8) + bits_of(40, 52)
          + bits_of(0x1300, 64))
    check("index odd entry padding", beats[1] & model.WORD_MASK == 0)


# lane

def test_lane():
    rng = random.Random(21)
    for trial in range(4):
        phase = rng.randrange(4)
        lead = rng.randrange(6)
        sources = [[rng.randrange(model.SAMPLE_MAX + 1) for _ in range(700)] for _ in range(4)]
        positions = [0] * 4
        accepted = [[] for _ in range(4)]
        first_times = [[] for _ in range(4)]
        traffic = []
        errors = 0
        cycle = 0
        while min(positions) < 600:
            tid = (phase + cycle) % 4
            if cycle < lead or rng.random() < 0.2:
                traffic.append((0, rng.randrange(4), rng.randrange(1 << 16)))
            elif traffic and any(t[0] for t in traffic) and rng.random() < 0.02:
                traffic.append((1, (tid + rng.randrange(1, 4)) % 4, rng.randrange(1 << 16)))
                errors += 1
            else:
                sample = sources[tid][positions[tid]]
                positions[tid] += 1
                if len(accepted[tid]) % 256 == 0:
                    first_times[tid].append(cycle)
                accepted[tid].append(sample)
                traffic.append((1, tid, sample | (rng.randrange(4) << 14)))
            cycle += 1

        result = model.run_lane(traffic, lane=2, time_offset=100)
        name = f"lane trial {trial}"
        check(name + " slot errors", result.slot_errors == errors, (result.slot_errors, errors))
        check(name + " open samples", result.open_samples == [len(a) % 256 for a in accepted], result.open_samples)
        for tid in range(4):
            blocks = [b for b in result.blocks if b.tid == tid]
            check(f"{name} channel {tid} block count", len(blocks) == len(accepted[tid]) // 256)
            for seq, block in enumerate(blocks):
                check(f"{name} channel {tid} block {seq}",
                      block.samples == accepted[tid][256 * seq:256 * seq + 256]
                      and block.seq == seq and block.page == seq % 2 and block.channel == 8 + tid
                      and block.time == 100 + first_times[tid][seq]
                      and decoded_or_none(block.words, block.nbits) == block.samples)


# stream and index

def base_blocks(count, seed):
    rng = random.Random(seed)
    encoded = []
    for number in range(count):
        samples = gen_cases.structured(rng, number, 256)
        umax, kinit = PARAMETERS[number % len(PARAMETERS)]
        nbits, words, guard = model.encode_block(samples, umax, kinit)
        encoded.append(model.Block(0, 0, 0, 0, nbits, words, guard, umax, kinit, number % 256, False,
                                   0, 0, samples))
    return encoded


def make_block(template, channel, seq, time, dropped=False):
    return dataclasses.replace(template, lane=channel // 4, tid=channel % 4, seq=seq, page=seq % 2,
                               time=time, dropped=dropped)


def stream_matches(name, events, record_delay=0):
    stream = model.build_stream(events, record_delay)
    contents = model.read_stream([beat for beat in stream.beats])
    blocks = [event for event in events if event != model.FLUSH]
    found = all(contents.decoded.get((b.channel, b.seq)) == (b.time, b.samples) for b in blocks)
    check(name + " decoded", found and len(contents.decoded) == len(blocks))
    return stream, contents


def test_stream_lanes():
    lanes = []
    for lane in range(4):
        rng = random.Random(300 + lane)
        samples = [gen_cases.structured(rng, 4 * lane + tid, 512) for tid in range(4)]
        traffic = gen_cases.lane_traffic(samples, lane, lane, 2060)
        lanes.append(model.run_lane(traffic, lane, time_offset=4))
    granted = sorted((b for result in lanes for b in result.blocks), key=lambda b: (b.end_time, b.lane))
    stream, contents = stream_matches("stream from lanes", granted + [model.FLUSH])
    check("stream from lanes block count", len(contents.blocks) == 32)
    check("stream from lanes one record", [len(r.entries) for r in contents.records] == [32])
    lasts = [n for n, (_, last) in enumerate(stream.beats) if last]
    expected = []
    position = 0
    for block in granted:
        position += block.beats
        expected.append(position - 1)
    expected.append(position + model.ceil_div(32, 2))
    check("stream from lanes tlast positions", lasts == expected)


def test_stream_dropped():
    templates = base_blocks(6, 41)
    events = [make_block(templates[0], 5, 0, 10), make_block(templates[1], 2, 0, 12),
              make_block(templates[3], 5, 2, 2058, dropped=True), make_block(templates[4], 2, 1, 1036),
              model.FLUSH]
    stream, contents = stream_matches("block after a dropped block", events)
    check("dropped block absent", (5, 1) not in contents.decoded)

    events[2] = make_block(templates[3], 5, 2, 2058, dropped=False)
    stream = model.build_stream(events)
    try:
        model.read_stream(stream.beats)
        check("missing dropped flag is rejected", False)
    except model.StreamError:
        check("missing dropped flag is rejected", True)


def test_stream_negative_dtime():
    templates = base_blocks(3, 43)
    events = [make_block(templates[0], 0, 0, 1000), model.FLUSH,
              make_block(templates[1], 1, 0, 3000), make_block(templates[2], 2, 0, 2000), model.FLUSH]
    stream, contents = stream_matches("negative dtime", events)
    dtimes = [[entry.dtime for entry in record.entries] for record in contents.records]
    check("negative dtime entries", dtimes == [[0], [0, -1000]], dtimes)


def test_stream_record_closing():
    templates = base_blocks(8, 47)
    events = [make_block(templates[n % 8], n % 16, n // 16, 1024 * (n // 16) + n % 16) for n in range(300)]
    stream, contents = stream_matches("128-entry records", events + [model.FLUSH], record_delay=2)
    counts = [len(record.entries) for record in contents.records]
    check("128-entry record sizes", counts == [128, 128, 44], counts)
    first_offsets = [offset for offset, _ in stream.block_offsets]
    check("record after later blocks", contents.records[0].offset > first_offsets[128])

    base = 1 << 41
    times = [base, base + (1 << 40) - 1, base - (1 << 40), base + (1 << 40), base - (1 << 40) - 1]
    events = [make_block(templates[n], n, 0, time) for n, time in enumerate(times)] + [model.FLUSH]
    stream, contents = stream_matches("dtime range", events)
    counts = [len(record.entries) for record in contents.records]
    check("dtime range closes records", counts == [3, 1, 1], counts)

    stream = model.build_stream(events[:2])
    check("open record stays out of the stream", stream.open_record is not None and not stream.records)
    try:
        model.read_stream(stream.beats)
        check("unindexed block is reported", False)
    except model.StreamError:
        check("unindexed block is reported", True)


def test_stream_faults():
    templates = base_blocks(4, 53)
    events = [make_block(templates[n], n, 0, 100 * n) for n in range(4)] + [model.FLUSH]
    stream = model.build_stream(events)
    faults = {}

    beats = list(stream.beats)
    data, last = beats[2]
    beats[2] = (data ^ (1 << 77), last)
    faults["flipped payload bit"] = beats

    beats = list(stream.beats)
    data, last = beats[1]
    beats[1] = (data, not last)
    faults["moved tlast"] = beats

    beats = list(stream.beats)
    offset, _ = stream.records[0]
    data, last = beats[offset + 1]
    beats[offset + 1] = (data ^ (1 << (64 + 41)), last)
    faults["index offset"] = beats

    for name, beats in faults.items():
        try:
            contents = model.read_stream(beats)
            detected = any(contents.decoded.get((b.channel, b.seq)) != (b.time, b.samples) for b in events[:4])
        except model.StreamError:
            detected = True
        check(f"{name} is detected", detected)


# case files

def read_hex(path, name):
    lines = path.read_text().splitlines()
    check(f"{path.name} first line", lines[0] == f"// generated by model/gen_cases.py {name} -- do not edit")
    return [int(line, 16) for line in lines[1:]]


def test_case_files():
    for name in gen_cases.SEEDS:
        inputs = read_hex(gen_cases.OUTPUT / f"{name}_in.hex", name)
        cycles, count = read_hex(gen_cases.OUTPUT / f"{name}_len.hex", name)
        expected = read_hex(gen_cases.OUTPUT / f"{name}_exp.hex", name)
        check(f"{name} sizes", len(inputs) == cycles < 2100 and len(expected) == 33 * count,
              (len(inputs), cycles, len(expected), count))

        umax = model.field_of(expected[0], 75, 70)
        kinit = model.field_of(expected[0], 69, 66)
        check(f"{name} parameters", (umax, kinit) == ((12, 9) if name == "params" else (18, 4)))
        fields = [[(value >> (20 * lane)) & 0xFFFFF for value in inputs] for lane in range(4)]
        check(f"{name} bit 18 of every lane field is 0", not any(f & (1 << 18) for lane in fields for f in lane))

        blocks = []
        for lane in range(4):
            traffic = [(f >> 19, (f >> 16) & 3, f & 0xFFFF) for f in fields[lane]]
            blocks += model.run_lane(traffic, lane, (umax, kinit, 0)).blocks
        blocks.sort(key=lambda block: (block.channel, block.seq))
        check(f"{name} block count", len(blocks) == count, (len(blocks), count))

        for number, block in enumerate(blocks[:count]):
            record = expected[33 * number:33 * number + 33]
            beats = block.payload_beats()
            padded = beats + [0] * (32 - len(beats))
            check(f"{name} record {number}", record == [block.header(with_time=False)] + padded)
            words = []
            for beat in record[1:1 + len(beats)]:
                words += [beat >> 64, beat & model.WORD_MASK]
            words = words[:model.field_of(record[0], 90, 84)]
            decoded = decoded_or_none(words, model.field_of(record[0], 103, 91), umax, kinit)
            check(f"{name} record {number} decodes alone", decoded == block.samples)
            if name == "guard":
                check(f"{name} record {number} guard flag", model.field_of(record[0], 64, 64) == 1)
            if name == "aligned":
                crossing = gen_cases.ends_across_word(block.samples, umax, kinit)
                check(f"{name} record {number} ends across a word", crossing)
                check(f"{name} record {number} end cycle", block.end_time == 1020 + block.tid)


def main():
    tests = [test_hand_examples, test_fields, test_round_trip, test_guard_bound, test_lane,
             test_stream_lanes, test_stream_dropped, test_stream_negative_dtime, test_stream_record_closing,
             test_stream_faults, test_case_files]
    for test in tests:
        try:
            test()
        except Exception:
            check(test.__name__, False, "raised")
            traceback.print_exc()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
