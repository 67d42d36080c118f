#!/usr/bin/env python3
import argparse
import math
import random
from pathlib import Path

import wfc_model as model

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"
MAX_CYCLES = 2100
SEEDS = {"waves": 11, "params": 23, "aligned": 37, "guard": 41, "noise": 53}


# waveforms

def ramp(rng, count):
    start = rng.randrange(model.SAMPLE_MAX + 1)
    slope = rng.choice([3, 5, 11, -7, -13])
    return [(start + slope * n) % (model.SAMPLE_MAX + 1) for n in range(count)]


def noisy_sine(rng, count):
    amplitude = rng.randrange(2000, 7000)
    period = rng.uniform(40.0, 300.0)
    phase = rng.uniform(0.0, 2 * math.pi)
    sigma = rng.uniform(5.0, 40.0)
    return [model.clip(round(model.SAMPLE_MID + amplitude * math.sin(2 * math.pi * n / period + phase)
                             + rng.gauss(0.0, sigma)), 0, model.SAMPLE_MAX)
            for n in range(count)]


def step_train(rng, count):
    samples = []
    while len(samples) < count:
        level = rng.randrange(500, 15900)
        for _ in range(rng.randrange(20, 80)):
            samples.append(level + rng.randrange(-2, 3))
    return samples[:count]


def slow_decay(rng, count):
    amplitude = rng.randrange(8000, 15000)
    tau = rng.uniform(300.0, 900.0)
    base = rng.randrange(100, 1000)
    return [model.clip(round(base + amplitude * math.exp(-n / tau)) + rng.randrange(-1, 2), 0, model.SAMPLE_MAX)
            for n in range(count)]


def square(rng, count):
    low = rng.randrange(1000, 6000)
    high = rng.randrange(10000, 15000)
    half_period = rng.randrange(16, 65)
    return [high if (n // half_period) % 2 else low for n in range(count)]


def nearly_constant(rng, count):
    level = rng.randrange(model.SAMPLE_MAX + 1)
    return [model.clip(level + (rng.choice([-1, 1]) if rng.random() < 0.05 else 0), 0, model.SAMPLE_MAX)
            for n in range(count)]


def white_noise(rng, count):
    return [rng.randrange(model.SAMPLE_MAX + 1) for _ in range(count)]


WAVEFORMS = [ramp, noisy_sine, step_train, slow_decay, square, nearly_constant]


def structured(rng, channel, count):
    return WAVEFORMS[channel % len(WAVEFORMS)](rng, count)


def far_quarter_noise(rng, taps=model.TAPS):
    """Each sample is drawn from the quarter of the range farthest from the model's own
    prediction, so every mapped residual is near its maximum."""
    predictor = model.Predictor(taps)
    samples = [rng.randrange(model.SAMPLE_MAX + 1)]
    predictor.start(samples[0])
    quarter = (model.SAMPLE_MAX + 1) // 4
    for index in range(1, model.BLOCK_SAMPLES):
        prediction = predictor.predict()
        if prediction.predicted >= model.SAMPLE_MID:
            sample = rng.randrange(quarter)
        else:
            sample = model.SAMPLE_MAX - rng.randrange(quarter)
        predictor.update(index, sample, prediction)
        samples.append(sample)
    return samples


def ends_across_word(samples, umax, kinit):
    writer, lengths, _ = model.encode_codewords(samples, umax, kinit)
    before = writer.length - lengths[-1]
    return before // model.WORD_BITS != writer.length // model.WORD_BITS and writer.length % model.WORD_BITS


def crossing_block(rng, channel, umax, kinit):
    """Searches the last sample, then the waveform, until the final codeword completes a
    word and leaves a partial one."""
    for _ in range(64):
        samples = structured(rng, channel, model.BLOCK_SAMPLES)
        candidates = list(range(model.SAMPLE_MAX + 1))
        rng.shuffle(candidates)
        for last in candidates[:256]:
            samples[-1] = last
            if ends_across_word(samples, umax, kinit):
                return samples
    raise RuntimeError(f"no crossing block found for channel {channel}")


# traffic

def lane_traffic(channel_samples, start, first_tid, cycles, upper_bits=None):
    positions = [0] * 4
    traffic = []
    for cycle in range(cycles):
        if cycle < start:
            traffic.append((0, 0, 0))
            continue
        tid = (first_tid + cycle - start) % 4
        if positions[tid] >= len(channel_samples[tid]):
            traffic.append((0, 0, 0))
            continue
        data = channel_samples[tid][positions[tid]]
        if upper_bits is not None:
            data |= upper_bits.randrange(4) << model.SAMPLE_BITS
        positions[tid] += 1
        traffic.append((1, tid, data))
    return traffic


def build_case(name):
    rng = random.Random(SEEDS[name])
    umax, kinit = model.UMAX_RESET, model.KINIT_RESET
    blocks_per_channel = 1
    staggered = True
    upper_bits = None

    if name == "waves":
        blocks_per_channel = 2
        samples = [structured(rng, channel, 2 * model.BLOCK_SAMPLES) for channel in range(16)]
    elif name == "params":
        umax, kinit = 12, 9
        samples = [structured(rng, channel, model.BLOCK_SAMPLES) for channel in range(16)]
    elif name == "aligned":
        staggered = False
        samples = [crossing_block(rng, channel, umax, kinit) for channel in range(16)]
    elif name == "guard":
        samples = [far_quarter_noise(rng) for _ in range(16)]
    elif name == "noise":
        blocks_per_channel = 2
        samples = [white_noise(rng, 2 * model.BLOCK_SAMPLES) for _ in range(16)]
        upper_bits = random.Random(SEEDS[name] + 1)
    else:
        raise ValueError(name)

    # lanes start in different cycles and tid phases unless block ends must line up
    starts = [lane if staggered else 0 for lane in range(4)]
    first_tids = [(3 * lane + 1) % 4 if staggered else 0 for lane in range(4)]
    cycles = max(starts) + 4 * blocks_per_channel * model.BLOCK_SAMPLES
    assert cycles < MAX_CYCLES, cycles

    traffic = []
    blocks = []
    for lane in range(4):
        lane_samples = samples[4 * lane:4 * lane + 4]
        traffic.append(lane_traffic(lane_samples, starts[lane], first_tids[lane], cycles, upper_bits))
        result = model.run_lane(traffic[lane], lane, (umax, kinit, 0))
        assert result.slot_errors == 0 and not any(result.open_samples)
        blocks += result.blocks
    blocks.sort(key=lambda block: (block.channel, block.seq))
    assert len(blocks) == 16 * blocks_per_channel

    for block in blocks:
        assert block.samples == samples[block.channel][block.seq * 256:(block.seq + 1) * 256]
        if name == "guard":
            assert block.guard, block.channel
        if name == "aligned":
            assert ends_across_word(block.samples, umax, kinit)
    return traffic, blocks, cycles


def write_case(name, traffic, blocks, cycles):
    comment = f"// generated by model/gen_cases.py {name} -- do not edit\n"

    lines = [comment]
    for cycle in range(cycles):
        value = 0
        for lane in range(4):
            valid, tid, data = traffic[lane][cycle]
            value |= ((valid << 19) | (tid << 16) | data) << (20 * lane)
        lines.append(f"{value:020x}\n")
    (OUTPUT / f"{name}_in.hex").write_text("".join(lines))

    (OUTPUT / f"{name}_len.hex").write_text(comment + f"{cycles:08x}\n{len(blocks):08x}\n")

    lines = [comment]
    for block in blocks:
        header = block.header(with_time=False)
        beats = block.payload_beats()
        beats += [0] * (32 - len(beats))
        lines += [f"{value:032x}\n" for value in [header] + beats]
    (OUTPUT / f"{name}_exp.hex").write_text("".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(SEEDS))
    arguments = parser.parse_args()

    OUTPUT.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        traffic, blocks, cycles = build_case(name)
        write_case(name, traffic, blocks, cycles)
        guards = sum(block.guard for block in blocks)
        print(f"{name}: {cycles} cycles, {len(blocks)} blocks, {guards} with the guard set")


if __name__ == "__main__":
    main()
