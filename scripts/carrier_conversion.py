#!/usr/bin/env python3
# ============================================================================
# carrier_conversion.py  Host delay words at the 1.25 GHz grade
# ============================================================================

import argparse
import math
import random
import sys

CARRIER_BASE_MHZ = 2402
CHANNELS = 128
SLOW_RATE = 140.625e6
FAST_RATE = 156.25e6
MAX_DELAY_SAMPLES = 255


def carrier_word(channel):
    """F(ch), unsigned 5.26 turns per sample at 140.625 MS/s."""
    return ((CARRIER_BASE_MHZ + channel) * 2**30 + 1125) // 2250


def phase(word, delay):
    """16-bit phase of the engine from F and an 8.24 delay word."""
    return (word * delay >> 34) % 2**16


def turns_apart(a, b):
    gap = abs(a - b) % 1.0
    return min(gap, 1.0 - gap)


def delay_words(channel, seconds, sample_rate):
    """Words of antenna 0 and of antennas 1 to 3 for a delay, by interface section 9."""
    word = carrier_word(channel)
    turns = word / 2**26
    target = ((CARRIER_BASE_MHZ + channel) * 1e6 * seconds) % 1.0
    samples = math.floor(seconds * sample_rate)
    rest = (target - (turns * samples) % 1.0) % 1.0
    antenna_0 = round((samples + rest / turns) * 2**24)
    others = round(seconds * SLOW_RATE * 2**24)
    return target, samples, antenna_0, others


def main():
    parser = argparse.ArgumentParser(description="phase error of the host's delay words at 1.25 GHz")
    parser.add_argument("--cases", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit-lsb", type=float, default=1.2)
    parser.add_argument("--sample-rate", type=float, default=FAST_RATE,
                        help="rate that gives the sample delay of antenna 0")
    args = parser.parse_args()

    generator = random.Random(args.seed)
    worst = 0.0
    faults = 0
    for _ in range(args.cases):
        channel = generator.randrange(CHANNELS)
        seconds = generator.uniform(0.0, MAX_DELAY_SAMPLES / FAST_RATE)
        target, samples, antenna_0, others = delay_words(channel, seconds, args.sample_rate)
        if antenna_0 >> 24 != math.floor(seconds * FAST_RATE):
            faults += 1
        for word in (antenna_0, others):
            error = turns_apart(phase(carrier_word(channel), word) / 2**16, target) * 2**16
            worst = max(worst, error)
    print(f"FIGURE carrier_conversion_worst_lsb {worst:.3f}")
    if faults:
        print(f"FAULT: {faults} of {args.cases} antenna-0 words lose the sample delay")
    if worst > args.limit_lsb:
        print(f"FAULT: phase error {worst:.3f} LSB, over {args.limit_lsb} LSB")
    if faults or worst > args.limit_lsb:
        print("FAIL: host delay words at 1.25 GHz")
        return 1
    print(f"PASS: host delay words at 1.25 GHz within {args.limit_lsb} LSB over {args.cases} cases")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a failure, never a pass
        print(f"FAIL: {type(error).__name__}: {error}")
        sys.exit(2)
