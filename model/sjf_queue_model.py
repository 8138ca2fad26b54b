#!/usr/bin/env python3
import argparse
import random

SLICES = 4
LINK_DEPTH = [4, 6, 6, 6, 4]          # Q0 to Q4, rows per lane
BUFFER_SLOTS = 4


class Row:
    def __init__(self, lane, build, generator):
        self.lane = lane
        self.build = build
        self.banks = [generator.randrange(8) for _ in range(SLICES)]


class Slice:
    def __init__(self, index, cq_depth, buffer_slots=BUFFER_SLOTS):
        self.index = index
        self.cq_depth = cq_depth
        self.buffer_slots = buffer_slots
        self.stages = [[None, None, None] for _ in range(2)]   # S1, S2, S3
        self.queue = [[], []]
        self.s5 = [None, None]
        self.s6 = [None, None]
        self.verdicts = [[], []]
        self.space = [False, False]
        self.ready = [False, False]
        self.out = [None, None]
        self.priority = 0
        self.busy = set()                                      # banks written back this cycle
        self.parked = []                                       # insert buffer, slot order
        self.insert_count = 0
        self.full_stalls = 0

    def needs_bank(self, row, lane):
        return lane == 0 if row.build else True

    def step(self, heads, out_space):
        busy = self.busy
        taken = [heads[lane] is not None and self.ready[lane] for lane in range(2)]

        # Candidates and grant
        eligible = [False, False]
        wants = [None, None]
        for lane in range(2):
            queue = self.queue[lane]
            if not queue:
                continue
            launch = self.space[lane] and (len(self.verdicts[lane]) > 0 or self.s6[lane] is not None)
            room = (self.s5[lane] is not None) + (self.s6[lane] is not None) + len(self.verdicts[lane]) - launch <= 1
            row = queue[0]
            if self.needs_bank(row, lane):
                wants[lane] = row.banks[self.index]
            if wants[lane] is None:
                eligible[lane] = room
            elif row.build:
                slot_free = len(self.parked) < self.buffer_slots
                eligible[lane] = room and (wants[lane] not in busy or slot_free)
                if room and not eligible[lane]:
                    self.full_stalls += 1
            else:
                eligible[lane] = room and wants[lane] not in busy and not self.parked
        grant = list(eligible)
        if all(eligible) and wants[0] is not None and wants[0] == wants[1]:
            grant[1 - self.priority] = False
            self.priority ^= 1

        # Insert buffer issue, clear of the busy banks and of lane 0's head
        written = set()
        for slot, bank in enumerate(self.parked):
            if bank not in busy and bank != wants[0]:
                written.add(self.parked.pop(slot))
                self.insert_count += 1
                break

        # Verdict buffer and output register
        out = [None, None]
        for lane in range(2):
            survivor = self.s6[lane]
            if self.space[lane] and self.verdicts[lane]:
                out[lane] = self.verdicts[lane].pop(0)
                if survivor:
                    self.verdicts[lane].append(survivor)
            elif self.space[lane] and survivor:
                out[lane] = survivor
            elif survivor:
                self.verdicts[lane].append(survivor)
            assert len(self.verdicts[lane]) <= 2

        # Stage moves
        for lane in range(2):
            occupancy = sum(stage is not None for stage in self.stages[lane]) + len(self.queue[lane])
            self.s6[lane] = self.s5[lane]
            self.s5[lane] = None
            if grant[lane]:
                row = self.queue[lane].pop(0)
                self.s5[lane] = row
                if lane == 0 and row.build:
                    if wants[0] in busy:
                        self.parked.append(wants[0])
                    else:
                        written.add(wants[0])
                        self.insert_count += 1
            if self.stages[lane][2] is not None:
                self.queue[lane].append(self.stages[lane][2])
            assert len(self.queue[lane]) <= self.cq_depth
            self.stages[lane] = [heads[lane] if taken[lane] else None] + self.stages[lane][:2]
            self.ready[lane] = occupancy + taken[lane] - grant[lane] < self.cq_depth
        assert len(self.parked) <= self.buffer_slots
        self.busy = written
        self.space = list(out_space)
        previous, self.out = self.out, out
        return taken, previous


def simulate(cq_depth, cycles, build, skid_depth, seed, link_depth=LINK_DEPTH):
    """Rows per cycle leaving slice 3 (probe stream) or beats taken per cycle (build stream)."""
    generator = random.Random(seed)
    slices = [Slice(index, cq_depth) for index in range(SLICES)]
    queues = [[[], []] for _ in range(SLICES + 1)]             # Q0 to Q4
    spaces = [[True, True] for _ in range(SLICES + 1)]
    port_valid, skid, ready = False, 0, True
    delivered = 0
    beats = 0
    first = None

    for cycle in range(cycles):
        # Slices, on this cycle's registered values
        results = []
        for index, slice_model in enumerate(slices):
            heads = [queues[index][lane][0] if queues[index][lane] else None for lane in range(2)]
            results.append(slice_model.step(heads, spaces[index + 1]))

        # Tag stage, taking one beat of two rows when Q0 has room in both lanes
        pops0 = results[0][0]
        room = all(len(queues[0][lane]) < link_depth[0] or pops0[lane] for lane in range(2))
        tagged = skid > 0 and room
        if tagged:
            beats += 1
            first = cycle if first is None else first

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
                assert len(queues[index][lane]) <= link_depth[index]
                spaces[index][lane] = len(queues[index][lane]) <= link_depth[index] - 3

        # Port register and skid buffer, with a source that always has a beat
        skid += port_valid - tagged
        port_valid = ready
        ready = skid + port_valid <= skid_depth - 1

    if build:
        return beats / (cycles - first)
    return delivered / cycles


def slice_build(cycles, seed):
    """Inserts per cycle and cycles stalled on a full insert buffer, for one slice fed without a stall."""
    generator = random.Random(seed)
    slice_model = Slice(0, 8)
    heads = [Row(lane, True, generator) for lane in range(2)]
    for cycle in range(cycles):
        taken, _ = slice_model.step(heads, [True, True])
        for lane in range(2):
            if taken[lane]:
                heads[lane] = Row(lane, True, generator)
    return slice_model.insert_count / cycles, slice_model.full_stalls


def main():
    parser = argparse.ArgumentParser(description="Ansan-SJF throughput and build-rate estimate")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--skid", type=int, default=3, help="ingress skid buffer entries")
    parser.add_argument("--alone-cycles", type=int, default=200000, help="cycles of the slice fed without a stall")
    arguments = parser.parse_args()

    print(f"rows per cycle, uniform random keys, every row surviving, skid buffer of {arguments.skid}")
    for cq_depth in range(4, 13):
        rate = simulate(cq_depth, arguments.cycles, False, arguments.skid, arguments.seed)
        print(f"  CQ_DEPTH {cq_depth:2d}: {rate:.3f}")

    rate = simulate(8, arguments.cycles, True, arguments.skid, arguments.seed)
    print(f"build beats per cycle at the tag stage, CQ_DEPTH 8: {rate:.4f}")
    rate, stalls = slice_build(arguments.alone_cycles, arguments.seed)
    print(f"one slice fed without a stall, {arguments.alone_cycles} cycles: {rate:.5f} inserts per cycle, "
          f"{stalls} cycles stalled on a full insert buffer")


if __name__ == "__main__":
    main()
