#!/usr/bin/env python3
import argparse
import random

QUEUE_DEPTH = 4
SLICES = 4


class Row:
    def __init__(self, lane, build, generator):
        self.lane = lane
        self.build = build
        self.banks = [generator.randrange(8) for _ in range(SLICES)]


class Slice:
    def __init__(self, index, cq_depth, window):
        self.index = index
        self.cq_depth = cq_depth
        self.window = window
        self.stages = [[None, None, None] for _ in range(2)]   # S1, S2, S3
        self.queue = [[], []]
        self.s5 = [None, None]
        self.s6 = [None, None]
        self.buffer = [[], []]
        self.space = [False, False]
        self.ready = [False, False]
        self.out = [None, None]
        self.priority = 0
        self.inserts = [None, None]                            # banks granted one and two cycles ago
        self.insert_count = 0

    def needs_bank(self, row, lane):
        return lane == 0 if row.build else True

    def step(self, heads, out_space):
        busy = {bank for bank in self.inserts if bank is not None}
        taken = [heads[lane] is not None and self.ready[lane] for lane in range(2)]

        # Candidates and grant
        candidate = [None, None]
        eligible = [False, False]
        for lane in range(2):
            queue = self.queue[lane]
            if not queue:
                continue
            launch = self.space[lane] and (len(self.buffer[lane]) > 0 or self.s6[lane] is not None)
            room = (self.s5[lane] is not None) + (self.s6[lane] is not None) + len(self.buffer[lane]) - launch <= 1
            index = 0
            if lane == 0 and queue[0].build:
                span = self.window if self.window else 1
                free = [i for i in range(min(span, len(queue))) if queue[i].banks[self.index] not in busy]
                index = free[0] if free else 0
            candidate[lane] = index
            row = queue[index]
            eligible[lane] = room and not (self.needs_bank(row, lane) and row.banks[self.index] in busy)
        grant = list(eligible)
        if all(eligible):
            rows = [self.queue[lane][candidate[lane]] for lane in range(2)]
            if all(self.needs_bank(rows[lane], lane) for lane in range(2)) and \
               rows[0].banks[self.index] == rows[1].banks[self.index]:
                grant[1 - self.priority] = False
                self.priority ^= 1

        # Verdict buffer and output register
        out = [None, None]
        for lane in range(2):
            survivor = self.s6[lane]
            if self.space[lane] and self.buffer[lane]:
                out[lane] = self.buffer[lane].pop(0)
                if survivor:
                    self.buffer[lane].append(survivor)
            elif self.space[lane] and survivor:
                out[lane] = survivor
            elif survivor:
                self.buffer[lane].append(survivor)
            assert len(self.buffer[lane]) <= 2

        # Stage moves
        new_insert = None
        for lane in range(2):
            occupancy = sum(stage is not None for stage in self.stages[lane]) + len(self.queue[lane])
            self.s6[lane] = self.s5[lane]
            self.s5[lane] = None
            if grant[lane]:
                row = self.queue[lane].pop(candidate[lane])
                self.s5[lane] = row
                if lane == 0 and row.build:
                    new_insert = row.banks[self.index]
                    self.insert_count += 1
            if self.stages[lane][2] is not None:
                self.queue[lane].append(self.stages[lane][2])
            assert len(self.queue[lane]) <= self.cq_depth
            self.stages[lane] = [heads[lane] if taken[lane] else None] + self.stages[lane][:2]
            self.ready[lane] = occupancy + taken[lane] - grant[lane] < self.cq_depth
        self.inserts = [new_insert, self.inserts[0]]
        self.space = list(out_space)
        previous, self.out = self.out, out
        return taken, previous


def simulate(cq_depth, cycles, build, window, skid_depth, seed):
    generator = random.Random(seed)
    slices = [Slice(index, cq_depth, window) for index in range(SLICES)]
    queues = [[[], []] for _ in range(SLICES + 1)]             # Q0 to Q4
    spaces = [[True, True] for _ in range(SLICES + 1)]
    port_valid, skid, ready = False, 0, True
    delivered = 0

    for cycle in range(cycles):
        # Slices, on this cycle's registered values
        results = []
        for index, slice_model in enumerate(slices):
            heads = [queues[index][lane][0] if queues[index][lane] else None for lane in range(2)]
            results.append(slice_model.step(heads, spaces[index + 1]))

        # Tag stage, taking one beat of two rows when Q0 has room in both lanes
        pops0 = results[0][0]
        room = all(len(queues[0][lane]) < QUEUE_DEPTH or pops0[lane] for lane in range(2))
        tagged = skid > 0 and room

        # Queues
        for index in range(SLICES + 1):
            for lane in range(2):
                if index < SLICES and results[index][0][lane]:
                    queues[index][lane].pop(0)
                if index == SLICES:
                    queues[index][lane].clear()
                pushed = results[index - 1][1][lane] if index > 0 else (Row(lane, build, generator) if tagged else None)
                if pushed is not None:
                    queues[index][lane].append(pushed)
                    delivered += index == SLICES and not build
                assert len(queues[index][lane]) <= QUEUE_DEPTH
                spaces[index][lane] = len(queues[index][lane]) <= QUEUE_DEPTH - 3

        # Port register and skid buffer, with a source that always has a beat
        skid += port_valid - tagged
        port_valid = ready
        ready = skid + port_valid <= skid_depth - 1

    if build:
        return slices[0].insert_count / cycles
    return delivered / cycles


def slice_build_rate(window, cycles, seed):
    generator = random.Random(seed)
    slice_model = Slice(0, 8, window)
    heads = [Row(lane, True, generator) for lane in range(2)]
    for cycle in range(cycles):
        taken, _ = slice_model.step(heads, [True, True])
        for lane in range(2):
            if taken[lane]:
                heads[lane] = Row(lane, True, generator)
    return slice_model.insert_count / cycles


def main():
    parser = argparse.ArgumentParser(description="Ansan-SJF throughput and build-rate estimate")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skid", type=int, default=3, help="ingress skid buffer entries")
    arguments = parser.parse_args()

    print(f"rows per cycle, uniform random keys, every row surviving, skid buffer of {arguments.skid}")
    for cq_depth in range(4, 13):
        rate = simulate(cq_depth, arguments.cycles, False, 1, arguments.skid, arguments.seed)
        print(f"  CQ_DEPTH {cq_depth:2d}: {rate:.3f}")

    print(f"build keys per cycle in slice 0, CQ_DEPTH 8, skid buffer of {arguments.skid}")
    for window in (1, 4):
        rate = simulate(8, arguments.cycles, True, window, arguments.skid, arguments.seed)
        alone = slice_build_rate(window, arguments.cycles, arguments.seed)
        print(f"  window {window}: {rate:.3f} in the cascade, {alone:.3f} for a slice fed without a stall")


if __name__ == "__main__":
    main()
