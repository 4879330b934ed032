# Block transaction model

from . import params as P
from .hashes import toeplitz_slice
from .slice import ModelError, Slice


class Block:
    def __init__(self, hash_key=0, age_interval=P.AGE_INTERVAL_RESET, trace=None):
        self.hash_key = hash_key
        self.slices = [Slice(n, age_interval, trace) for n in range(P.SLICES)]
        self.on_dispatch = None
        self.on_release = None
        self.on_sa_ack = None
        for item in self.slices:
            item.on_dispatch = self.dispatched
            item.on_release = self.released
            item.on_sa_ack = self.sa_acked

    def route(self, descriptor):
        return toeplitz_slice(self.hash_key, descriptor.src, descriptor.dst)

    def input_full(self, descriptor):
        return self.slices[self.route(descriptor)].input_full()

    def offer(self, descriptor, time):
        self.slices[self.route(descriptor)].offer(descriptor, time)

    def sa_command(self, write, sa, data, time):
        self.slices[sa >> 8].sa_command(write, sa & 0xFF, data, time)

    def complete(self, tag, passed, gen, esn_high, time):
        self.slices[tag >> 8].complete(tag, passed, gen, esn_high, time)

    def set_age_interval(self, interval, time):
        for item in self.slices:
            item.set_age_interval(interval, time)

    def run_until(self, time):
        # Step the slices round by round, so a completion reaches its slice in time
        while self.slices[0].round_time <= time:
            for item in self.slices:
                item.round(item.round_time)
                item.round_time += P.ROUND_CYCLES

    def busy(self):
        return any(item.busy() for item in self.slices)

    def open_contexts(self):
        return sum(item.open_contexts() for item in self.slices)

    def dispatched(self, word, time):
        if self.on_dispatch:
            self.on_dispatch(word, time)

    def released(self, word, time):
        if self.on_release:
            self.on_release(word, time)

    def sa_acked(self, data, time):
        if self.on_sa_ack:
            self.on_sa_ack(data, time)


class Engine:
    """Decryption engine of the case runs: completes in dispatch order unless held."""

    def __init__(self, block, pass_of_handle):
        self.block = block
        self.pass_of_handle = pass_of_handle
        self.beats = []
        self.hold_count = 0
        self.held = []

    def hold(self, count):
        if self.hold_count:
            raise ModelError("engine hold given while another is open")
        self.hold_count = count

    def take(self, word, time):
        if self.beats and word["first"]:
            raise ModelError(f"beat of handle {word['handle']} starts a packet inside another")
        if not self.beats and not word["first"]:
            raise ModelError(f"beat of handle {word['handle']} has no first flag")
        self.beats.append(word)
        if not word["last"]:
            return
        handles = [beat["handle"] for beat in self.beats]
        passes = {self.pass_of_handle(handle) for handle in handles}
        if len(passes) != 1:
            raise ModelError(f"buffers {handles} of one packet give different pass bits")
        completion = (word["tag"], passes.pop(), word["gen"], word["esn"] >> 32)
        self.beats = []
        if self.hold_count:
            self.held.append(completion)
            if len(self.held) == self.hold_count:
                for offset, held in enumerate(reversed(self.held)):
                    self.block.complete(*held, time + P.ENGINE_LATENCY + offset)
                self.held = []
                self.hold_count = 0
            return
        self.block.complete(*completion, time + P.ENGINE_LATENCY)

    def open_hold(self):
        return self.hold_count - len(self.held) if self.hold_count else 0
