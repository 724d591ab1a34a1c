#!/usr/bin/env python3
"""Data super blocks under the packer's deadline rule"""

# A cycle-level sketch of the rule in the FRL packer section: the PCS pattern, the super-block positions, the
# regenerator's wraps, video credits, island packets and the choice of each super block. It models no pipeline,
# slip buffer, rate buffer or tx_ready departure, so its figures are estimates for the design, not results of the RTL.

import argparse
import random

PAYLOAD_LIMIT = 480
OWED_BLOCKS = 6
CHOICE_POSITION = 499
LAST_POSITION = 510


def payload_position(position):
    return 1 <= position <= 125 or 129 <= position <= 253 or 256 <= position <= 380 or 384 <= position <= 508


def bounds(wraps):
    high = wraps + (wraps >> 9) + 2
    first = high + (high >> 5) + 2
    return [first + index * high for index in range(OWED_BLOCKS + 1)]


def simulate(name, wrap_cycles, line_wraps, due_wraps, step, lines, acr_cycles, sample_cycles, seed, rule=True):
    generator = random.Random(seed)
    accumulator = generator.randrange(81)
    next_wrap = generator.random() * wrap_cycles
    next_acr = generator.randrange(acr_cycles)
    next_sample = generator.randrange(sample_cycles) if sample_cycles else None

    cycle = 0
    position = 0
    datapath = True
    datapath_next = True
    word = 0
    wraps_total = 0
    credits = 0
    line_waiting = None
    islands = []
    parts_left = 0
    block_wraps = 0
    measured = None
    blocks = 0
    data_blocks = 0
    line_latency = []
    island_wait = []
    credit_peak = 0

    while wraps_total < lines * line_wraps:
        # Regenerator wraps, line starts and words due
        while next_wrap <= cycle:
            next_wrap += wrap_cycles
            wraps_total += 1
            block_wraps += 1
            if word == 0:
                line_waiting = cycle
            if word < due_wraps:
                credits += 2
            word = (word + 1) % line_wraps
        credit_peak = max(credit_peak, credits)

        # Island packets offered by the re-framer
        if cycle >= next_acr:
            islands.append(cycle)
            next_acr += acr_cycles
        if next_sample is not None and cycle >= next_sample:
            islands.append(cycle)
            next_sample += sample_cycles

        # Rule for the next super block
        wraps_left = 0 if word == 0 else line_wraps - word
        due_left = max(0, due_wraps - word) if word else 0
        owed = credits + 2 * due_left
        owed_blocks = -(-owed // PAYLOAD_LIMIT)
        if measured is None or not rule:
            due = True
        else:
            due = (line_waiting is not None or bool(islands) or parts_left > 0 or owed_blocks > OWED_BLOCKS
                   or wraps_left <= bounds(measured)[owed_blocks])
        if position == CHOICE_POSITION:
            datapath_next = due
        elif position > CHOICE_POSITION:
            datapath_next = datapath_next or due

        # PCS pattern and one transfer
        ready = accumulator + step >= 81
        accumulator = (accumulator + step) % 81
        if ready:
            if datapath and payload_position(position):
                if line_waiting is not None and credits:
                    credits -= 1
                elif line_waiting is not None:
                    line_latency.append(cycle - line_waiting)
                    line_waiting = None
                elif parts_left or islands:
                    if not parts_left:
                        island_wait.append(cycle - islands.pop(0))
                        parts_left = 6
                    parts_left -= 1
                elif credits:
                    credits -= 1
            if position == LAST_POSITION:
                position = 0
                blocks += 1
                data_blocks += datapath
                datapath = datapath_next
                datapath_next = False
                measured = block_wraps
                block_wraps = 0
            else:
                position += 1
        cycle += 1

    name = name if rule else name + " all"
    print("%-14s %5d super blocks, data %5.1f%%, line group latency max %3d cycles, island wait max %4d cycles, "
          "credits max %4d" % (name, blocks, 100.0 * data_blocks / blocks, max(line_latency), max(island_wait or [0]),
                               credit_peak), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    seed = parser.parse_args().seed
    print("packer rule estimate, seed %d; 'all' lines carry data in every super block, as release 1.1" % seed,
          flush=True)

    # Wrap period in core cycles is 1125 / (pixel MHz / 4); audio sets every 18,750 core cycles at 48 kHz
    for rule in (True, False):
        simulate("1080p60", 1125 / 37.125, 550, 480, 48, 120, 8192, 18750, seed, rule)
        simulate("4K120", 1125 / 266.64, 1000, 960, 48, 40, 4096, 5860, seed, rule)
        simulate("4K60", 1125 / 148.5, 1100, 960, 48, 40, 4096, 18750, seed, rule)
        simulate("720p60", 1125 / 18.5625, 1650, 320, 48, 40, 8192, 18750, seed, rule)


if __name__ == "__main__":
    main()
