# Directed case runner

import argparse
import sys
import time as wallclock

from . import params as P
from .block import Block, Engine
from .cases import CaseError, read_case
from .slice import ModelError


class CaseFailure(Exception):
    pass


def status_text(codes):
    return "/".join(f"{code} ({P.STATUS_NAMES[code]})" for code in codes)


def run_case(path, verbose=False):
    title, steps = read_case(path)
    lines = {}
    passes = {}
    for step in steps:
        if step.descriptor is not None:
            lines[step.descriptor.handle] = step
            passes[step.descriptor.handle] = step.passed

    trace = print if verbose else None
    block = Block(hash_key=0, age_interval=P.AGE_INTERVAL_CASES, trace=trace)
    engine = Engine(block, passes.get)
    released = {}
    acks = []
    packet = []

    def fail(step, text):
        raise CaseFailure(f"{path}:{step.line}: {step.text}\n    {text}")

    # Check the release stream as it comes out
    def on_release(word, now):
        handle = word["handle"]
        if handle not in lines:
            raise CaseFailure(f"{path}: release of unknown handle {handle}")
        if handle in released:
            fail(lines[handle], f"handle {handle} released twice")
        if packet and word["first"]:
            fail(lines[handle], f"handle {handle} starts a release inside another packet")
        if packet and word["status"] != packet[0]["status"]:
            fail(lines[handle], "beats of one packet carry different statuses")
        packet.append(word)
        if word["last"]:
            packet.clear()
        released[handle] = (word["status"], now)
        if verbose:
            print(f"{now:7d} release handle {handle} status {P.STATUS_NAMES[word['status']]} "
                  f"sa {word['sa']:03x} index {word['index']} first {word['first']} last {word['last']}")

    def on_dispatch(word, now):
        if verbose:
            print(f"{now:7d} dispatch handle {word['handle']} offset {word['offset']:x} first {word['first']} "
                  f"last {word['last']} tag {word['tag']:03x} esn {word['esn']:016x} gen {word['gen']}")
        engine.take(word, now)

    block.on_release = on_release
    block.on_dispatch = on_dispatch
    block.on_sa_ack = lambda data, now: acks.append(now)

    now = 0
    try:
        for step in steps:
            if step.kind in ("P", "F"):
                while block.input_full(step.descriptor):
                    now += 1
                    block.run_until(now)
                block.run_until(now)
                block.offer(step.descriptor, now)
                now += 1
            elif step.kind == "I":
                block.run_until(now)
                acks.clear()
                block.sa_command(1, step.value, step.data, now)
                while not acks:
                    now += 1
                    block.run_until(now)
                now = acks[0] + 1
            elif step.kind == "H":
                block.run_until(now)
                engine.hold(step.value)
            elif step.kind == "G":
                block.run_until(now)
                block.set_age_interval(step.value, now)
            else:
                now += step.value

        # Drain until every handle is out
        limit = now + P.RUN_TIMEOUT_CYCLES
        while len(released) < len(lines) or block.busy():
            if now > limit:
                missing = sorted(set(lines) - set(released))
                step = lines[missing[0]] if missing else steps[-1]
                fail(step, f"timeout after {P.RUN_TIMEOUT_CYCLES} cycles: handles {missing[:8]} not released")
            now += P.ROUND_CYCLES
            block.run_until(now)
    except ModelError as error:
        raise CaseFailure(f"{path}: model error: {error}") from None

    if engine.open_hold():
        raise CaseFailure(f"{path}: engine hold still waits for {engine.open_hold()} packets")
    for handle, step in lines.items():
        status, at = released[handle]
        if status not in step.expected:
            fail(step, f"handle {handle}: expected {status_text(step.expected)}, "
                       f"model released {status_text((status,))} at cycle {at}")
    return title, len(lines), now


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.ref.run_cases")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args(argv)

    print(f"model: WINDOW_BITS {P.WINDOW_BITS}, TAG_BITS {P.TAG_BITS}, INQ_DEPTH {P.INQ_DEPTH}, "
          f"age interval {P.AGE_INTERVAL_CASES}")
    failures = 0
    start = wallclock.time()
    for path in args.cases:
        try:
            title, handles, cycles = run_case(path, args.verbose)
            print(f"PASS {path}: {title} ({handles} handles, {cycles} cycles)")
        except (CaseFailure, CaseError, OSError) as error:
            failures += 1
            print(f"FAIL {error}")
        sys.stdout.flush()
    elapsed = wallclock.time() - start
    print(f"{len(args.cases) - failures} of {len(args.cases)} cases passed in {elapsed:.1f} s")
    if failures or not args.cases:
        print("MODEL CHECK FAIL")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
