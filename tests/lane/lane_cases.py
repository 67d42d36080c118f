#!/usr/bin/env python3
"""Stimulus and expected blocks for the lane testbench (tests/lane/lane_tb.v).

Each case gives two files in tests/cases: lane_NAME_stim.hex, one line per clock
edge or command, and lane_NAME_exp.hex, the blocks that the model codes from the
samples the lane must accept.

Stimulus line (32 bits):
  15:0  tdata, 17:16 tid, 18 tvalid, 19 reset asserted, 20 first sample of a block,
  21 slot error expected, 22 cfg_enable, 23 command, 31:24 sequence number of the
  block that the sample starts
Command line (bit 23 set), 31:24 the command:
  1 wait until stat_idle, 2 write the code parameters (5:0 Umax, 11:8 K),
  3 hold grants (bit 0), 4 end of stimulus

Expected file (64-bit words): blocks started per channel (4 words), then for each
channel and sequence number below MAX_SEQ a record of 65 words: the descriptor with
page and dropped flag 0 (bit 1 set when the block exists, bit 0 set when it is
aborted by a stop), then 64 payload words.
"""
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import wfc_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"
MAX_SEQ = 8
RECORD_WORDS = 65
RESET_LINES = 6
# no block may start this close to a parameter write, so its exact cycle is free
CFG_MARGIN = 16
TAPS = model.TAPS

COMMAND_WAIT_IDLE = 1
COMMAND_CODE = 2
COMMAND_HOLD = 3
COMMAND_END = 4


def clip(value):
    return max(0, min(model.SAMPLE_MAX, value))


# waveforms

def ramp(rng, count):
    start = rng.randrange(model.SAMPLE_MAX + 1)
    return [(start + 13 * n) % (model.SAMPLE_MAX + 1) for n in range(count)]


def sine(rng, count):
    period = rng.uniform(60.0, 200.0)
    return [clip(round(model.SAMPLE_MID + 7000 * math.sin(2 * math.pi * n / period))) for n in range(count)]


def white_noise(rng, count):
    return [rng.randrange(model.SAMPLE_MAX + 1) for _ in range(count)]


def rails(rng, count):
    """Square wave close to both ends of the range, with a little noise."""
    return [clip((16340 if (n // 37) % 2 else 40) + rng.randrange(-30, 31)) for n in range(count)]


def low_noise(rng, count):
    level = rng.randrange(2000, 14000)
    return [clip(level + rng.randrange(-3, 4)) for _ in range(count)]


def greedy_block(rng, umax, kinit):
    """Each sample is the candidate with the longest codeword, so the page guard
    has to act before the block ends."""
    predictor = model.Predictor(TAPS)
    statistics = model.Statistics(kinit)
    samples = [rng.randrange(model.SAMPLE_MAX + 1)]
    predictor.start(samples[0])
    for index in range(1, model.BLOCK_SAMPLES):
        prediction = predictor.predict()
        k = statistics.parameter()
        best = None
        for candidate in [0, model.SAMPLE_MAX] + [rng.randrange(model.SAMPLE_MAX + 1) for _ in range(6)]:
            mapped = model.map_residual(candidate, prediction)
            length = umax + model.SAMPLE_BITS if mapped >> k >= umax else (mapped >> k) + 1 + k
            if best is None or length > best[0]:
                best = (length, candidate, mapped)
        samples.append(best[1])
        statistics.update(best[2])
        predictor.update(index, best[1], prediction)
    return samples


# lane acceptance, cycle by cycle as doc/interface.rst gives it

class Case:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.enable = 1
        self.code = (model.UMAX_RESET, model.KINIT_RESET)
        self.count = 0
        self.code_lines = []

        self.state = "stopped"
        self.loaded = False
        self.slot = 0
        self.open = [None] * 4
        self.seq = [0] * 4
        self.blocks = {}
        self.idle_cycles = 0

    def command(self, code, value=0):
        self.lines.append((1 << 23) | (code << 24) | value)

    def write_code(self, umax, kinit):
        self.code = (umax, kinit)
        self.count = (self.count + 1) % 256
        self.code_lines.append(len(self.lines))
        self.command(COMMAND_CODE, umax | (kinit << 8))

    def hold_grants(self, hold):
        self.command(COMMAND_HOLD, int(hold))

    def reset(self, lines=RESET_LINES):
        """Samples sent while the reset is sampled low must all be ignored."""
        for line in range(lines):
            self.lines.append((1 << 19) | (self.enable << 22) | (1 << 18) | ((line % 4) << 16) | (0x1555 * line))
        self.state = "stopped"
        self.loaded = False
        self.open = [None] * 4

    def idle(self, lines):
        for _ in range(lines):
            self.cycle(False)

    def set_enable(self, enable):
        self.enable = enable

    def wait_idle(self):
        """The bench stops the samples until the lane reports itself stopped, which
        discards every block still open."""
        assert self.enable == 0
        for channel in range(4):
            if self.open is not None and self.open[channel] is not None:
                self.finish_block(channel, aborted=True)
        self.state = "stopped"
        self.loaded = False
        self.command(COMMAND_WAIT_IDLE)

    def finish_block(self, channel, aborted):
        block = self.open[channel]
        self.blocks[(channel, block["seq"])] = dict(block, aborted=aborted)
        self.open[channel] = None

    def cycle(self, valid, tid=0, data=0):
        enable = self.enable
        run = self.state == "run" or (self.state == "stopped" and enable)
        finish = self.state == "finish"
        active = run or finish
        any_open = any(block is not None for block in self.open)

        slot_load = valid and run and not self.loaded
        match = valid and self.loaded and tid == self.slot
        slot_error = valid and self.loaded and tid != self.slot and active
        take = (slot_load or match) and (run or (finish and self.open[tid] is not None))

        line = (data & 0xFFFF) | (tid << 16) | (int(valid) << 18) | (enable << 22) | (int(slot_error) << 21)
        if take:
            if self.open[tid] is None:
                line |= (1 << 20) | ((self.seq[tid] & 0xFF) << 24)
                self.open[tid] = dict(seq=self.seq[tid], line=len(self.lines), umax=self.code[0],
                                      kinit=self.code[1], count=self.count, samples=[])
                self.seq[tid] += 1
            self.open[tid]["samples"].append(data & model.SAMPLE_MAX)
            if len(self.open[tid]["samples"]) == model.BLOCK_SAMPLES:
                self.finish_block(tid, aborted=False)
        self.lines.append(line)

        if not active:
            self.loaded = False
        elif slot_load:
            self.loaded = True
        self.slot = (tid + 1) % 4 if slot_load else (self.slot + 1) % 4

        if self.state == "finish":
            self.idle_cycles = 0 if take else self.idle_cycles + 1
            assert self.idle_cycles < 1000, "the stop would time out inside the stimulus"
        if self.state == "stopped" and enable:
            self.state = "run"
        elif self.state == "run" and not enable:
            self.state = "finish"
            self.idle_cycles = 0
        elif self.state == "finish" and not any_open:
            self.state = "drain"
        return take

    def stream(self, waves, gap=0.0, mismatch=0.0, rng=None, first_tid=0, lines=None, only=None):
        """Sends the channels' waveforms in slot order until each has sent its samples
        (or for a number of lines). Gaps leave a slot empty, a mismatch sends a sample
        with a wrong tid."""
        position = [0] * 4
        tid = first_tid
        sent = 0
        channels = range(4) if only is None else only
        while True:
            if lines is not None and sent >= lines:
                break
            if lines is None and all(position[c] >= len(waves[c]) for c in channels):
                break
            channel = tid
            wave = waves[channel]
            if (only is not None and channel not in only) or position[channel] >= len(wave) \
                    or (rng is not None and rng.random() < gap):
                self.cycle(False)
            elif rng is not None and rng.random() < mismatch:
                self.cycle(True, (tid + rng.randrange(1, 4)) % 4, rng.randrange(model.SAMPLE_MAX + 1))
            else:
                self.cycle(True, tid, wave[position[channel]])
                position[channel] += 1
            tid = (tid + 1) % 4
            sent += 1

    def write(self):
        for line in self.code_lines:
            for block in self.blocks.values():
                assert abs(block["line"] - line) > CFG_MARGIN, "a block starts next to a parameter write"
        for block in self.open:
            assert block is None, "a block is still open at the end"

        stimulus = [f"// generated by tests/lane/lane_cases.py, case {self.name}"]
        stimulus += [f"{line:08x}" for line in self.lines]
        stimulus.append(f"{(1 << 23) | (COMMAND_END << 24):08x}")
        (CASES / f"lane_{self.name}_stim.hex").write_text("\n".join(stimulus) + "\n")

        words = [0] * (4 + 4 * MAX_SEQ * RECORD_WORDS)
        for channel in range(4):
            words[channel] = self.seq[channel]
        guarded = 0
        for (channel, seq), block in self.blocks.items():
            assert seq < MAX_SEQ
            base = 4 + (channel * MAX_SEQ + seq) * RECORD_WORDS
            if block["aborted"]:
                words[base] = (channel << 62) | ((seq & 0xFFFF) << 5) | 3
                continue
            nbits, payload, guard = model.encode_block(block["samples"], block["umax"], block["kinit"], TAPS)
            descriptor = model.Block(0, channel, seq, 0, nbits, payload, guard, block["umax"], block["kinit"],
                                     block["count"], False, 0, 0, block["samples"]).descriptor()
            words[base] = descriptor | 2
            words[base + 1:base + 1 + len(payload)] = payload
            guarded += guard
        expected = [f"// generated by tests/lane/lane_cases.py, case {self.name}"]
        expected += [f"{word:016x}" for word in words]
        (CASES / f"lane_{self.name}_exp.hex").write_text("\n".join(expected) + "\n")

        print(f"lane_{self.name}: {len(self.lines)} lines, {len(self.blocks)} blocks, "
              f"{sum(1 for b in self.blocks.values() if b['aborted'])} aborted, {guarded} guarded, "
              f"{sum(1 for line in self.lines if not line & (1 << 23) and line & (1 << 21))} slot errors")



def waves_case():
    """Four waveforms in step, first tid 1, with two parameter writes in mid-block."""
    rng = random.Random(5)
    case = Case("waves")
    case.reset()
    count = 4 * model.BLOCK_SAMPLES
    waves = [ramp(rng, count), sine(rng, count), white_noise(rng, count), rails(rng, count)]
    half = model.BLOCK_SAMPLES // 2
    pieces = [(0, 3 * half, None), (3 * half, 5 * half, (8, 0)), (5 * half, 8 * half, (32, 12))]
    for start, end, code in pieces:
        if code:
            case.write_code(*code)
        case.stream([w[start:end] for w in waves], first_tid=1)
    case.write()


def gaps_case():
    """Gaps in tvalid and wrong tids; one channel is driven to the page guard."""
    rng = random.Random(17)
    case = Case("gaps")
    case.write_code(32, 0)
    case.reset()
    case.idle(CFG_MARGIN)
    blocks = 3
    count = blocks * model.BLOCK_SAMPLES
    guard_wave = sum((greedy_block(rng, 32, 0) for _ in range(blocks)), [])
    waves = [low_noise(rng, count), guard_wave, sine(rng, count), white_noise(rng, count)]
    case.stream(waves, gap=0.2, mismatch=0.01, rng=rng, first_tid=3)
    case.write()


def stop_case():
    """A disable in mid-block with the grants held: three channels finish their
    blocks, so both of their pages wait, and the fourth sends no more samples and is
    discarded after the timeout. The lane restarts at another phase of the tid
    rotation and is stopped again, this time with every block finishing."""
    rng = random.Random(29)
    case = Case("stop")
    case.reset()
    count = 4 * model.BLOCK_SAMPLES
    waves = [sine(rng, count), ramp(rng, count), rails(rng, count), white_noise(rng, count)]
    cut = model.BLOCK_SAMPLES + 100
    case.stream([w[:200] for w in waves], first_tid=0)
    case.hold_grants(True)
    case.stream([w[200:cut] for w in waves], first_tid=0)
    case.set_enable(0)
    case.stream([w[cut:2 * model.BLOCK_SAMPLES + 40] for w in waves], only=(0, 1, 2), first_tid=0)
    case.stream([w[:4] for w in waves], lines=40, mismatch=0.3, rng=rng, first_tid=0, only=(0, 1, 2))
    case.hold_grants(False)
    case.wait_idle()
    case.set_enable(1)
    case.stream([w[:model.BLOCK_SAMPLES + 50] for w in waves], first_tid=2)
    case.set_enable(0)
    case.stream([w[model.BLOCK_SAMPLES + 50:2 * model.BLOCK_SAMPLES + 8] for w in waves], first_tid=2)
    case.wait_idle()
    case.write()


def backpressure_case():
    """White noise with the grants held back long enough for pages to be reused."""
    rng = random.Random(41)
    case = Case("backpressure")
    case.reset()
    count = 7 * model.BLOCK_SAMPLES
    waves = [white_noise(rng, count) for _ in range(4)]
    case.stream([w[:model.BLOCK_SAMPLES // 2] for w in waves])
    case.hold_grants(True)
    case.stream([w[model.BLOCK_SAMPLES // 2:5 * model.BLOCK_SAMPLES] for w in waves])
    case.hold_grants(False)
    case.stream([w[5 * model.BLOCK_SAMPLES:] for w in waves], gap=0.05, rng=rng)
    case.write()


def bist_case():
    case = Case("bist")
    case.set_enable(0)
    case.reset()
    case.idle(4)
    case.write()


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    waves_case()
    gaps_case()
    stop_case()
    backpressure_case()
    bist_case()


if __name__ == "__main__":
    main()
