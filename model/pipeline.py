"""Cycle model of the lookup pipeline, its credits and the sweep slots."""

import os
import random
import re
from collections import deque


def package_value(name):
    """A localparam of rtl/iotlb_pkg.sv, the design's shared sizes."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "iotlb_pkg.sv")
    with open(path) as package:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, package.read())
    if match is None:
        raise KeyError(name)
    return int(match.group(1))


PORTS = package_value("PORTS")
SLICES = package_value("SLICES")
SLICE_REQUEST_CREDITS = package_value("SLICE_REQ_CREDITS")
SLICE_RESPONSE_CREDITS = package_value("SLICE_RSP_CREDITS")
LANDING_ENTRIES = SLICE_RESPONSE_CREDITS
ISSUE_WINDOW = 2
PORT_BUFFER = 2
MISS_ENTRIES = 8

MASK64 = (1 << 64) - 1


class Streams:
    """The testbench's random streams (xorshift64*), seeded the same way."""

    def __init__(self, seed, count=13):
        from page_table import mix
        self.state = [mix(seed * 16 + index + 1) for index in range(count)]

    def draw(self, index):
        x = self.state[index]
        x ^= x >> 12
        x ^= (x << 25) & MASK64
        x ^= x >> 27
        self.state[index] = x
        return ((x * 0x2545F4914F6CDD1D) & MASK64) >> 32

    def pick(self, index, low, high):
        if high <= low:
            return low
        return low + self.draw(index) % (high - low + 1)


class Request:
    __slots__ = ("port", "slice", "miss", "accept", "ready", "arrival")

    def __init__(self, port, slice_index, miss, accept):
        self.port = port
        self.slice = slice_index
        self.miss = miss
        self.accept = accept
        self.ready = 0
        self.arrival = 0


class Slice:
    def __init__(self):
        self.queue = deque()
        self.credits = SLICE_RESPONSE_CREDITS
        self.credit_returns = []
        self.e3 = None
        self.e4 = None
        self.e5 = None
        self.sweep_refused = 0
        self.sweep_slots = 0
        self.misses = []
        self.install_write = None


class Pipeline:
    """Port input register to port output register, one step per clock edge.

    step(k) computes the state after edge k from the state after edge k - 1.
    A credit freed at edge k can be used from step k + top_credit_delay at the
    top (the slice's pulse, the top's input register, then its counter) and
    from step k + slice_credit_delay in a slice (the top's pulse, then the
    slice's counter).
    """

    def __init__(self, top_credit_delay=2, slice_credit_delay=2, sweeping=True,
                 walker_latency=(16, 24), seed=1):
        self.top_credit_delay = top_credit_delay
        self.slice_credit_delay = slice_credit_delay
        self.sweeping = sweeping
        self.walker_latency = walker_latency
        self.random = random.Random(seed)
        self.ports = [deque() for _ in range(PORTS)]
        self.windows = [[] for _ in range(PORTS)]
        self.outputs = [None] * PORTS
        self.landing = [[] for _ in range(SLICES)]
        self.slices = [Slice() for _ in range(SLICES)]
        self.top_credits = [SLICE_REQUEST_CREDITS] * SLICES
        self.top_credit_returns = [[] for _ in range(SLICES)]
        self.round_robin = [0] * SLICES
        self.delivered = []

    def ready(self, port):
        return len(self.ports[port]) < PORT_BUFFER

    def accept(self, port, request):
        self.ports[port].append(request)

    def step(self, k):
        delivered = []

        # port output registers, taken at once
        for port in range(PORTS):
            if self.outputs[port] is not None:
                delivered.append(self.outputs[port])
                self.outputs[port] = None

        # oldest landing entry for each port
        for port in range(PORTS):
            best = None
            for slice_index in range(SLICES):
                for entry in self.landing[slice_index]:
                    if entry.port == port and (best is None or entry.arrival < best[1].arrival):
                        best = (slice_index, entry)
                        break
            if best is not None:
                slice_index, entry = best
                self.landing[slice_index].remove(entry)
                self.outputs[port] = entry
                self.slices[slice_index].credit_returns.append(k + self.slice_credit_delay)

        # slice response registers into the landing buffers
        for slice_index, unit in enumerate(self.slices):
            if unit.e5 is not None:
                unit.e5.arrival = k
                self.landing[slice_index].append(unit.e5)
                assert len(self.landing[slice_index]) <= LANDING_ENTRIES
                unit.e5 = None

        # slices
        for slice_index, unit in enumerate(self.slices):
            self.slice_step(k, slice_index, unit)

        # request credits back at the top
        for slice_index in range(SLICES):
            returns = self.top_credit_returns[slice_index]
            while returns and returns[0] <= k:
                returns.pop(0)
                self.top_credits[slice_index] += 1

        # round-robin grant per slice over the oldest entry of each port for it
        granted = []
        for slice_index in range(SLICES):
            if self.top_credits[slice_index] == 0:
                continue
            for offset in range(PORTS):
                port = (self.round_robin[slice_index] + offset) % PORTS
                candidate = None
                for entry in self.windows[port]:
                    if entry.slice == slice_index:
                        candidate = entry
                        break
                if candidate is not None and candidate.ready < k:
                    granted.append((port, candidate))
                    self.top_credits[slice_index] -= 1
                    self.round_robin[slice_index] = (port + 1) % PORTS
                    self.slices[slice_index].queue.append(candidate)
                    break
        for port, entry in granted:
            self.windows[port].remove(entry)

        # port input registers into the issue windows
        for port in range(PORTS):
            if self.ports[port] and len(self.windows[port]) < ISSUE_WINDOW:
                entry = self.ports[port].popleft()
                entry.ready = k + (2 if entry.miss else 0)
                self.windows[port].append(entry)

        return delivered

    def slice_step(self, k, slice_index, unit):
        while unit.credit_returns and unit.credit_returns[0] <= k:
            unit.credit_returns.pop(0)
            unit.credits += 1

        # E4 to E5: hits first, then answers from the miss queue
        if unit.e4 is not None and not unit.e4.miss:
            unit.e5 = unit.e4
        else:
            if unit.e4 is not None:
                unit.credits += 1
                unit.e4.ready = k + 6 + self.random.randint(*self.walker_latency)
                unit.misses.append([unit.e4, "walk"])
            for miss in unit.misses:
                if miss[1] == "answer" and unit.credits > 0:
                    unit.credits -= 1
                    unit.e5 = miss[0]
                    unit.misses.remove(miss)
                    break
        unit.e4 = unit.e3
        unit.e3 = None

        # slot arbitration
        waiting_answers = sum(1 for miss in unit.misses if miss[1] == "answer")
        fills = [miss for miss in unit.misses if miss[1] == "walk" and miss[0].ready < k]
        in_flight = (1 if unit.e4 is not None else 0)
        slot = None
        if self.sweeping and unit.sweep_refused >= 3:
            slot = "sweep"
        elif unit.install_write is not None:
            slot = "write"
        elif fills:
            slot = "read"
        elif (unit.queue and unit.credits > waiting_answers
              and MISS_ENTRIES - len(unit.misses) > in_flight):
            slot = "lookup"
        elif self.sweeping:
            slot = "sweep"

        if slot == "sweep":
            unit.sweep_refused = 0
            unit.sweep_slots += 1
        elif self.sweeping:
            unit.sweep_refused += 1
        if slot == "write":
            unit.install_write[1] = "answer"
            unit.install_write = None
        elif slot == "read":
            unit.install_write = fills[0]
            fills[0][1] = "installing"
        elif slot == "lookup":
            entry = unit.queue.popleft()
            unit.credits -= 1
            unit.e3 = entry
            self.top_credit_returns[slice_index].append(k + self.top_credit_delay)


def hit_latency(**settings):
    """Edges from acceptance to the first edge after which the response is visible."""
    pipe = Pipeline(sweeping=False, **settings)
    request = Request(0, 3, False, 0)
    pipe.accept(0, request)
    for k in range(1, 40):
        if pipe.step(k):
            # delivered at edge k, so first visible after edge k - 1
            return k - 1 - request.accept
    raise RuntimeError("no response")


def workload_rate(seed=1, warm=400, window=10000, churn_interval=128, walker_seed=None, **settings):
    """Lookups per 1,000 cycles for the testbench's saturated workload.

    Each port draws its requests from the bench's own generator stream, so
    the slice sequence is the bench's. A new PASID arrives every
    `churn_interval` cycles with one lookup on each port, which misses.
    The walker's latencies are drawn from `walker_seed`, by default the seed.
    """
    streams = Streams(seed)
    pipe = Pipeline(seed=seed if walker_seed is None else walker_seed, **settings)
    churn = [deque() for _ in range(PORTS)]
    count = 0
    start = warm
    for k in range(1, warm + window + 1):
        if k % churn_interval == 0:
            for port in range(PORTS):
                churn[port].append(streams.pick(12, 0, 2047))
        taken = [port for port in range(PORTS) if pipe.ready(port)]
        delivered = pipe.step(k)
        for port in taken:
            if churn[port]:
                vpn = churn[port].popleft()
                slice_index = (vpn >> 8) & 7
                pipe.accept(port, Request(port, slice_index, True, k))
            else:
                index = streams.pick(8 + port, 0, 3)
                offset = streams.pick(8 + port, 0, 511)
                slice_index = 2 * index + ((offset >> 8) & 1)
                pipe.accept(port, Request(port, slice_index, False, k))
        if k > start:
            count += len(delivered)
    sweep_share = sum(unit.sweep_slots for unit in pipe.slices) / (SLICES * (warm + window))
    return count * 1000 // window, sweep_share
