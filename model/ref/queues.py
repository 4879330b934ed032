# Block queue model and dispatch latency

import argparse
import random
import sys
import time as wallclock
from collections import deque

from . import params as P

STAGE_CYCLES = {name: cycles for name, _, cycles in P.LATENCY_STAGES}
TO_DISTRIBUTOR = STAGE_CYCLES["port register"] + STAGE_CYCLES["hash and steer"]
TO_TEST = STAGE_CYCLES["row bus with one repeater register"] + STAGE_CYCLES["input register"] + 1
TEST_TO_SLICE_OUTPUT = (STAGE_CYCLES["read data register"] + STAGE_CYCLES["window test and dispatch build"]
                        + STAGE_CYCLES["slice output register"])
SLICE_TO_BUFFER = STAGE_CYCLES["row merge to the east"]
TEST_ROUND_CYCLE = 1


class Stream:
    """One ingress stream: unfragmented packets and fragmented datagrams, offered every cycle."""

    def __init__(self, rng, share, fragments):
        self.rng = rng
        self.share = share
        self.fragments = fragments
        self.pending = deque()

    def head(self):
        if not self.pending:
            target = self.rng.randrange(P.SLICES)
            if self.rng.random() < self.share:
                count = self.rng.randint(*self.fragments)
                for n in range(count):
                    self.pending.append((target, count, n == count - 1))
            else:
                self.pending.append((target, 1, True))
        return self.pending[0]


class SliceQueue:
    def __init__(self, phase):
        self.phase = phase
        self.queue = deque()
        self.reentry = deque()
        self.jobs = deque()
        self.dispatch_credit = P.DSP_BUFFER_DEPTH
        self.beat_left = 0


def simulate(depth, seed, share, fragments, warmup=P.QUEUE_WARMUP, cycles=P.QUEUE_CYCLES):
    rng = random.Random(seed)
    streams = [Stream(rng, share, fragments) for _ in range(P.LANES)]
    slices = [SliceQueue(rng.randrange(P.ROUND_CYCLES)) for _ in range(P.SLICES)]
    credits = [depth] * P.SLICES
    credit_returns = deque()
    arrivals = deque()
    beats_to_buffer = deque()
    buffers = [deque() for _ in range(P.SLICES)]
    buffer_credit_returns = deque()
    port_lock = [None] * P.LANES
    accepted = 0
    dispatched = 0
    peak = [0] * P.SLICES

    for now in range(warmup + cycles):
        measuring = now >= warmup

        # Return credits that have reached the distributor
        while credit_returns and credit_returns[0][0] <= now:
            credits[credit_returns.popleft()[1]] += 1
        while buffer_credit_returns and buffer_credit_returns[0][0] <= now:
            slices[buffer_credit_returns.popleft()[1]].dispatch_credit += 1

        # Distribute both stream heads, lane 0 first; a head without credit stalls its stream
        for stream in streams:
            target, count, last = stream.head()
            if credits[target] == 0:
                continue
            credits[target] -= 1
            stream.pending.popleft()
            arrivals.append((now + TO_TEST, target, count, last))
            if measuring:
                accepted += 1
        while arrivals and arrivals[0][0] <= now:
            _, target, count, last = arrivals.popleft()
            slices[target].queue.append((count, last))

        # Slice rounds: one front operation at round cycle 1, one dispatch beat per round
        for number, item in enumerate(slices):
            peak[number] = max(peak[number], len(item.queue))
            round_cycle = (now - item.phase) % P.ROUND_CYCLES
            if round_cycle != TEST_ROUND_CYCLE:
                continue
            if len(item.jobs) < P.JOB_QUEUE_DEPTH:
                if item.reentry:
                    item.jobs.append((now + TEST_TO_SLICE_OUTPUT - 1, item.reentry.popleft()))
                elif item.queue:
                    count, last = item.queue.popleft()
                    credit_returns.append((now + P.CREDIT_RETURN_CYCLES, number))
                    if count == 1:
                        item.jobs.append((now + TEST_TO_SLICE_OUTPUT - 1, 1))
                    elif last:
                        item.reentry.append(count)
            if item.beat_left == 0 and item.jobs and item.jobs[0][0] <= now:
                item.beat_left = item.jobs.popleft()[1]
            if item.beat_left and item.dispatch_credit:
                item.dispatch_credit -= 1
                item.beat_left -= 1
                beats_to_buffer.append((now + 1 + SLICE_TO_BUFFER, number, item.beat_left == 0))

        while beats_to_buffer and beats_to_buffer[0][0] <= now:
            _, number, last = beats_to_buffer.popleft()
            buffers[number].append(last)

        # Dispatch merge: a port keeps its packet; a free port takes the fullest buffer holding a whole packet
        for port in range(P.LANES):
            source = port_lock[port]
            if source is None:
                candidates = [n for n in range(P.SLICES)
                              if buffers[n] and n not in port_lock
                              and (True in buffers[n] or len(buffers[n]) == P.DSP_BUFFER_DEPTH)]
                if not candidates:
                    continue
                source = max(candidates, key=lambda n: len(buffers[n]))
                port_lock[port] = source
            if not buffers[source]:
                continue
            last = buffers[source].popleft()
            buffer_credit_returns.append((now + P.CREDIT_RETURN_CYCLES, source))
            if measuring:
                dispatched += 1
            if last:
                port_lock[port] = None

    return accepted / cycles, dispatched / cycles, max(peak)


def latency_table():
    return P.LATENCY_STAGES, sum(cycles for _, _, cycles in P.LATENCY_STAGES)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.ref.queues")
    parser.add_argument("--cycles", type=int, default=P.QUEUE_CYCLES)
    parser.add_argument("--warmup", type=int, default=P.QUEUE_WARMUP)
    args = parser.parse_args(argv)

    print("Dispatch latency of an unfragmented packet, farthest slice, no contention")
    rows, total = latency_table()
    for name, place, cycles in rows:
        print(f"  {name:40s} {place:22s} {cycles:3d}")
    print(f"  {'total':40s} {'':22s} {total:3d}   (limit {P.LATENCY_LIMIT})")

    print(f"\nAccepted rate with two streams offered every cycle, {P.SLICES} slices, one front operation per "
          f"{P.ROUND_CYCLES} cycles, {args.cycles} cycles after {args.warmup} of warm-up")
    failed = total > P.LATENCY_LIMIT
    summary = []
    for mix, share, fragments in P.QUEUE_MIXES:
        print(f"\n  Traffic: {mix}")
        print(f"  {'depth':>5s} {'seed':>4s} {'accepted/cycle':>15s} {'dispatched/cycle':>17s} {'peak queue':>10s}")
        for depth in P.QUEUE_DEPTHS:
            rates = []
            for seed in P.QUEUE_SEEDS:
                start = wallclock.time()
                rate, beats, peak = simulate(depth, seed, share, fragments, args.warmup, args.cycles)
                rates.append(rate)
                print(f"  {depth:5d} {seed:4d} {rate:15.4f} {beats:17.4f} {peak:10d}   "
                      f"({wallclock.time() - start:.1f} s)")
                sys.stdout.flush()
            summary.append((mix, depth, min(rates)))
            if mix == P.SIZING_MIX and depth == P.INQ_DEPTH and min(rates) < P.RATE_LIMIT:
                failed = True

    print(f"\nLowest rate of three seeds (limit {P.RATE_LIMIT}); INQ_DEPTH is {P.INQ_DEPTH}, "
          f"sized for '{P.SIZING_MIX}'")
    print(f"  {'traffic':26s} " + " ".join(f"{depth:>8d}" for depth in P.QUEUE_DEPTHS))
    for mix, _, _ in P.QUEUE_MIXES:
        rates = [rate for name, _, rate in summary if name == mix]
        print(f"  {mix:26s} " + " ".join(f"{rate:8.4f}" for rate in rates))
    print("QUEUES FAIL" if failed else "QUEUES PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
