"""Cycle estimate of Camden-BA: ingress rate, drain and latency by write queue depth."""

import argparse
from collections import deque

from camden_model import IDS, LANES, LENGTHS, WEIGHTS

DEPTHS = range(2, 9)

LENGTHS_FIFO_ENTRIES = 4
LENGTHS_WRITES = 8
SKID_ENTRIES = 2
READ_CYCLES = {LENGTHS: 4, IDS: 2, WEIGHTS: 4}


class Item:
    __slots__ = ("tag", "banks", "leave")

    def __init__(self, tag, banks):
        self.tag = tag
        self.banks = banks
        self.leave = 0


class Lane:
    def __init__(self):
        self.hub = deque()
        self.input = deque()
        self.address = None
        self.pending = []
        self.queues = [deque() for _ in range(4)]
        self.lengths_fifo = deque()
        self.samples = 0
        self.waiting_swap = False
        self.drain_plan = deque()
        self.drain_left = 0
        self.drain_beat = None
        self.drain_active = False
        self.drain_skid = deque()
        self.merge_skid = deque()


def drain_plans(result):
    """Per sub-batch and lane, the drain's beats in order: (read cycles, batch last)."""
    plans = []
    for subbatch in result.subbatches:
        lanes = [[] for _ in range(LANES)]
        for lane in range(LANES):
            for local in range(16):
                feature = 4 * local + lane
                for beat in subbatch.beats:
                    if beat.feature == feature:
                        lanes[lane].append([READ_CYCLES[beat.kind], False])
            lanes[lane][-1][1] = True
        plans.append(lanes)
    return plans


def simulate(result, depth, issue="bank", count_leaving=True, limit=10_000_000):
    """Cycle-by-cycle run of one workload. Moves decided in cycle t happen at
    edge t + 1, and stages are visited from egress back to ingress so that a
    combinational ready sees this cycle's departures.

    A beat that does not fit whole is issued with issue="bank" as every entry
    whose place in its bank queue is free, with "prefix" as the leading slots
    that fit, and with "single" one slot a cycle. count_leaving counts the
    entry written out in the same cycle as a free place."""
    tags_by_beat = [[] for _ in range(result.ingress_count)]
    for tag, banks in zip(result.tags, result.bank_trace):
        tags_by_beat[tag.ingress_index].append(Item(tag, banks))

    plans = drain_plans(result)
    egress_total = sum(len(lane) for lanes in plans for lane in lanes)
    lanes = [Lane() for _ in range(LANES)]

    accepted = []
    writes = {}
    egress_times = []
    parser_input = deque()
    parser_wait = None
    tag_stage1 = None
    tag_stage2 = None
    parser_output = deque()
    header1_leave = -10
    output_skid = deque()
    egress_subbatch = 0
    lanes_done = [False] * LANES
    round_robin = 0
    next_beat = 0
    drained = [0] * LANES

    t = 0
    while next_beat < result.ingress_count or len(egress_times) < egress_total:
        if t > limit:
            raise RuntimeError(f"no progress by cycle {t} at depth {depth}")
        edge = t + 1
        occupancy = {
            "output": len(output_skid),
            "parser_input": len(parser_input),
            "parser_output": len(parser_output),
        }
        for index, lane in enumerate(lanes):
            occupancy[("hub", index)] = len(lane.hub)
            occupancy[("input", index)] = len(lane.input)
            occupancy[("drain", index)] = len(lane.drain_skid)
            occupancy[("merge", index)] = len(lane.merge_skid)
            occupancy[("lengths", index)] = len(lane.lengths_fifo)
            occupancy[("queues", index)] = [len(queue) for queue in lane.queues]

        # Egress pins and merge
        if output_skid:
            output_skid.popleft()
            egress_times.append(edge)
        if occupancy["output"] < SKID_ENTRIES:
            for step in range(LANES):
                index = (round_robin + step) % LANES
                skid = lanes[index].merge_skid
                if skid and skid[0][0] == egress_subbatch:
                    beat = skid.popleft()
                    output_skid.append(beat)
                    round_robin = (index + 1) % LANES
                    if beat[1]:
                        lanes_done[index] = True
                        if all(lanes_done):
                            lanes_done = [False] * LANES
                            egress_subbatch += 1
                    break

        for index, lane in enumerate(lanes):
            if lane.drain_skid and occupancy[("merge", index)] < SKID_ENTRIES:
                lane.merge_skid.append(lane.drain_skid.popleft())

            # Drain unit
            if lane.drain_active:
                if lane.drain_left > 0:
                    lane.drain_left -= 1
                if lane.drain_left == 0 and occupancy[("drain", index)] < SKID_ENTRIES:
                    lane.drain_skid.append((drained[index], lane.drain_beat[1]))
                    if lane.drain_plan:
                        lane.drain_beat = lane.drain_plan.popleft()
                        lane.drain_left = lane.drain_beat[0]
                    else:
                        lane.drain_active = False
                        drained[index] += 1

            # Bank writes and lengths writes
            for queue in lane.queues:
                if queue:
                    key = queue.popleft()
                    writes[key] = max(writes.get(key, 0), edge)
            if lane.lengths_fifo:
                lane.lengths_fifo[0] -= 1
                if lane.lengths_fifo[0] == 0:
                    lane.lengths_fifo.popleft()

            # Swap
            queues_start = occupancy[("queues", index)]
            if (lane.waiting_swap and lane.address is None and not lane.input
                    and not any(queues_start) and occupancy[("lengths", index)] == 0
                    and not lane.drain_active):
                lane.waiting_swap = False
                lane.samples = 0
                plan = plans[drained[index]][index]
                lane.drain_plan = deque(plan)
                lane.drain_beat = lane.drain_plan.popleft()
                lane.drain_left = lane.drain_beat[0]
                lane.drain_active = True
                swap_hold = True
            else:
                swap_hold = lane.waiting_swap

            # Address stage
            if lane.address is not None:
                item = lane.address
                kind = item.tag.kind
                if kind in ("header0", "header1"):
                    if occupancy[("lengths", index)] < LENGTHS_FIFO_ENTRIES:
                        lane.lengths_fifo.append(LENGTHS_WRITES)
                        lane.address = None
                else:
                    free = [depth - n + (count_leaving and n > 0) for n in queues_start]
                    need = [0] * 4
                    for bank in lane.pending:
                        need[bank] += 1
                    if all(need[b] <= free[b] for b in range(4)):
                        issued = [True] * len(lane.pending)
                    else:
                        issued = []
                        stopped = False
                        for bank in lane.pending:
                            go = free[bank] > 0 and not stopped
                            if go:
                                free[bank] -= 1
                                stopped = issue == "single"
                            else:
                                # Later entries of a blocked bank stay behind it.
                                free[bank] = 0
                                stopped = issue != "bank"
                            issued.append(go)
                    for bank, go in zip(lane.pending, issued):
                        if go:
                            lane.queues[bank].append(item.tag.ingress_index)
                    lane.pending = [bank for bank, go in zip(lane.pending, issued) if not go]
                    if not lane.pending:
                        lane.address = None
            if lane.address is None and lane.input:
                lane.address = lane.input.popleft()
                lane.pending = list(lane.address.banks[index])

            # Lane input, held from the 32nd record end until the swap
            if lane.hub and occupancy[("input", index)] < SKID_ENTRIES and not swap_hold:
                item = lane.hub.popleft()
                lane.input.append(item)
                if item.tag.end:
                    lane.samples += 1
                    if lane.samples == 32:
                        lane.waiting_swap = True

        # Hub, taken by all four lanes at once
        if parser_output and all(occupancy[("hub", i)] < SKID_ENTRIES for i in range(LANES)):
            item = parser_output.popleft()
            for lane in lanes:
                lane.hub.append(item)

        # Parser stages
        if tag_stage2 is not None and occupancy["parser_output"] < SKID_ENTRIES:
            parser_output.append(tag_stage2)
            tag_stage2 = None
        if tag_stage2 is None and tag_stage1 is not None:
            tag_stage2 = tag_stage1
            tag_stage1 = None
        if tag_stage1 is None and parser_wait is not None and parser_wait.leave <= edge:
            if parser_wait.tag.kind == "header1":
                header1_leave = edge
            tag_stage1 = parser_wait
            parser_wait = None
        if parser_wait is None and parser_input:
            beat_tags = parser_input[0]
            if beat_tags:
                item = beat_tags.pop(0)
                item.leave = edge + 1
                if item.tag.first_entry:
                    # The prefix sums of the last 32 features are ready one cycle late.
                    item.leave = max(item.leave, header1_leave + 2)
                parser_wait = item
            if not beat_tags:
                parser_input.popleft()

        # Ingress
        if next_beat < result.ingress_count and occupancy["parser_input"] < SKID_ENTRIES:
            parser_input.append(tags_by_beat[next_beat])
            accepted.append(edge)
            next_beat += 1

        t += 1

    return Timing(result, accepted, writes, egress_times)


def warmup_subbatch(result):
    """The steady window starts after the last beat of the first sub-batch that
    holds entries. An empty sub-batch ahead of it is bound by the lengths
    writes and leaves a backlog that would count against the workload."""
    for subbatch in result.subbatches:
        if any(map(any, subbatch.lengths)):
            return subbatch.index
    return 0


class Timing:
    def __init__(self, result, accepted, writes, egress_times):
        self.accepted = accepted
        self.writes = writes
        self.egress_times = egress_times
        self.ingress_cycles = accepted[-1] - accepted[0] + 1
        self.total_cycles = egress_times[-1] - accepted[0] + 1
        self.warmup = warmup_subbatch(result)
        self.throughput = None
        if self.warmup + 1 < len(result.subbatches):
            last = result.subbatches[self.warmup].last_ingress
            beats = len(accepted) - 1 - last
            self.throughput = 100.0 * beats / (accepted[-1] - accepted[last])

    def latency(self, ingress_index):
        return self.writes[ingress_index] - self.accepted[ingress_index]


def print_table(name, result, file=None):
    print(f"{name}: {result.ingress_count} ingress beats, "
          f"{sum(len(s.beats) for s in result.subbatches)} egress beats", file=file)
    print("depth  ingress_cycles  total_cycles  throughput_pct  (one slot a cycle)", file=file)
    for depth in DEPTHS:
        timing = simulate(result, depth)
        other = simulate(result, depth, "single", count_leaving=False)
        value = "-" if timing.throughput is None else f"{timing.throughput:.1f}"
        alternative = "-" if other.throughput is None else f"{other.throughput:.1f}"
        print(f"{depth:5d}  {timing.ingress_cycles:14d}  {timing.total_cycles:12d}  "
              f"{value:>14}  ({alternative})", file=file)


def latency_record():
    from camden_model import Record
    lengths = [0] * 64
    lengths[0] = 4
    lengths[1] = 4
    entries = [(0x100 + i, 0x3F80) for i in range(8)]
    return Record(lengths, entries)


def main():
    import gen_cases
    from camden_model import run

    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(gen_cases.CASES))
    args = parser.parse_args()

    records = [latency_record()] * 32
    timing = simulate(run(records), 4)
    print(f"latency without contention, ingress beat taken to bank write: {timing.latency(2)} cycles")
    print()
    for name in args.cases:
        case = gen_cases.CASES[name]()
        print_table(name, run(case.beats, case.registers, case.changes))
        print()


if __name__ == "__main__":
    main()
