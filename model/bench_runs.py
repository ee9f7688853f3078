#!/usr/bin/env python3
"""Throughput, latency and order runs of the top-level testbench, driven over a switch model."""

import argparse
import importlib
import random
import sys
from collections import deque

from enargite_ref import DEFAULT_THRESHOLDS, IDENTITY_MAP, PORTS, QUEUE_DEPTH, RELEASES, Flit

# BENCH SETTINGS
STAGE_DEPTH = 6
CREDIT_START_DELAY = 32
RELEASE_EDGES = 4
ZERO_LOAD_LIMIT = 8
PRESSURE_LIMIT = 5
SLACK_TURN = 8
URGENT_WAIT_LIMIT = 64
MASK64 = (1 << 64) - 1

# The core reset is released at the negative edge that ends bench cycle 65, six ring cycles and three core
# cycles after time zero, so the first working edge of the switch is bench edge 70 (model cycle 0).
RELEASE_CYCLE = 65
LIVE_CYCLE = RELEASE_CYCLE + RELEASE_EDGES + 1

# the configuration copy after reset completes at this model cycle
CONFIG_READY_CYCLE = 0

# A ring access is not modelled. Its wait is taken as this many core cycles.
RING_WRITE_CYCLES = 45
RING_READ_CYCLES = 45

STREAM_OFF, STREAM_FIXED, STREAM_ROTATE, STREAM_ALTERNATE, STREAM_RANDOM, STREAM_SHARE = range(6)
URGENCY_FIXED, URGENCY_RANDOM, URGENCY_BURST = range(3)


class BenchError(Exception):
    pass


class Item:
    __slots__ = ("flit", "stamp", "zero_load")

    def __init__(self, flit, stamp=0, zero_load=False):
        self.flit = flit
        self.stamp = stamp
        self.zero_load = zero_load


class Bench:
    def __init__(self, switch_class, seed=1, quiet=False, release=None):
        self.switch = switch_class(release=release) if release else switch_class()
        self.quiet = quiet
        self.cycle = 0
        self.errors = []
        self.figures = {}
        self.random_state = (0x2545F4914F6CDD1D ^ (seed * 0x9E3779B97F4A7C15)) & MASK64

        # upstream
        self.offer_queue = [deque() for _ in range(PORTS)]
        self.up_credits = [0] * PORTS
        self.stream_mode = [STREAM_OFF] * PORTS
        self.stream_dest = [0] * PORTS
        self.stream_second = [0] * PORTS
        self.stream_urgency_mode = [0] * PORTS
        self.stream_urgency = [0] * PORTS
        self.stream_remaining = [0] * PORTS
        self.stream_gap = [0] * PORTS
        self.stream_percent = [100] * PORTS
        self.stream_index = [0] * PORTS
        self.stream_wait = [0] * PORTS
        self.flit_sequence = [0] * PORTS

        # downstream
        self.down_buffer = [0] * PORTS
        self.switch_credits = [0] * PORTS
        self.down_pulse_last = [False] * PORTS
        self.drain_enable = [True] * PORTS
        self.drain_period = [1] * PORTS
        self.return_enable = [True] * PORTS
        self.credit_delay = [2] * PORTS
        self.credit_due = [deque() for _ in range(PORTS)]
        self.initial_remaining = [0] * PORTS
        self.initial_start = [0] * PORTS
        self.egress_pressure = [0] * PORTS

        # progress and pressure watch
        self.last_output_cycle = [0] * PORTS
        self.last_starved_cycle = [0] * PORTS
        self.stall_reported = [False] * PORTS
        self.oldest_stamp = [-1] * PORTS
        self.oldest_since = [0] * PORTS
        self.pressure_now = [0] * PORTS
        self.pressure_change_cycle = [0] * PORTS

        # scoreboard
        self.expect_queue = [[deque() for _ in range(PORTS)] for _ in range(PORTS)]
        self.outstanding = 0
        self.flits_out = [0] * PORTS
        self.latency_max = 0
        self.latency_by_ingress = [0] * PORTS
        self.zero_load_max = -1
        self.zero_load_count = 0
        self.delivery_log = [[] for _ in range(PORTS)]
        self.log_on = [False] * PORTS
        self.contest_urgency = [[] for _ in range(PORTS)]
        self.age_order = [[] for _ in range(PORTS)]
        self.use_map = [IDENTITY_MAP] * PORTS

        # port drives seen by the switch at the next edge
        self.drive_flits = [None] * PORTS
        self.drive_credit = [False] * PORTS
        self.outputs = ([None] * PORTS, [False] * PORTS, [0] * PORTS)

    # RANDOM NUMBERS
    def random32(self):
        state = self.random_state
        state ^= state << 13 & MASK64
        state ^= state >> 7
        state ^= state << 17 & MASK64
        self.random_state = state
        return state >> 32

    def random_below(self, limit):
        return self.random32() % limit

    # REPORTING
    def fail(self, text):
        self.errors.append((self.cycle, text))
        if not self.quiet:
            print(f"BENCH ERROR cycle {self.cycle}: {text}")

    def note(self, text):
        if not self.quiet:
            print(f"bench: cycle {self.cycle}: {text}")

    def figure(self, name, value):
        self.figures[name] = value
        if not self.quiet:
            print(f"FIGURE {name} {value:.4f}" if isinstance(value, float) else f"FIGURE {name} {value}")

    # FLITS
    def make_flit(self, ingress, dest, urgency):
        for _ in range(8):
            self.random32()
        flit = Flit(dest, urgency, tag=ingress << 19 | self.flit_sequence[ingress] & 0x7FFFF)
        self.flit_sequence[ingress] += 1
        return flit

    def mapped(self, ingress, raw):
        return self.use_map[ingress] >> 3 * raw & 7

    def stream_flit(self, ingress):
        index = self.stream_index[ingress]
        mode = self.stream_mode[ingress]
        if mode == STREAM_ROTATE:
            dest = (ingress + index) % PORTS
        elif mode == STREAM_ALTERNATE:
            dest = self.stream_dest[ingress] if index % 2 == 0 else self.stream_second[ingress]
        elif mode == STREAM_RANDOM:
            dest = self.random_below(self.stream_second[ingress] if self.stream_second[ingress] > 0 else PORTS)
        elif mode == STREAM_SHARE:
            dest = self.stream_dest[ingress] if index % 8 == 0 else self.stream_second[ingress]
        else:
            dest = self.stream_dest[ingress]
        urgency_mode = self.stream_urgency_mode[ingress]
        if urgency_mode == URGENCY_RANDOM:
            urgency = self.random_below(8)
        elif urgency_mode == URGENCY_BURST:
            urgency = 7 if index % 100 == 99 else self.stream_urgency[ingress]
        else:
            urgency = self.stream_urgency[ingress]
        self.stream_index[ingress] += 1
        return self.make_flit(ingress, dest, urgency)

    # SCOREBOARD
    def scoreboard_check(self, egress, flit):
        ingress = flit.tag >> 19
        if flit.dest != egress:
            self.fail(f"flit tag {flit.tag:x} for egress {flit.dest} left egress {egress}")
            return
        queue = self.expect_queue[ingress][egress]
        if not queue:
            self.fail(f"egress {egress} sent tag {flit.tag:x}, which ingress {ingress} has not outstanding")
            return
        head = queue[0]
        if head.flit is not flit:
            found = next((k for k, item in enumerate(queue) if item.flit is flit), -1)
            if found > 0:
                self.fail(f"pair {ingress}->{egress} out of order: tag {flit.tag:x} overtook {found} older flits")
                del queue[found]
                self.outstanding -= 1
            else:
                self.fail(f"egress {egress} sent a flit that matches no flit sent on pair {ingress}->{egress}")
            return
        queue.popleft()
        self.outstanding -= 1
        latency = self.cycle - 1 - head.stamp
        self.latency_max = max(self.latency_max, latency)
        self.latency_by_ingress[ingress] = max(self.latency_by_ingress[ingress], latency)
        if head.zero_load:
            self.zero_load_count += 1
            self.zero_load_max = max(self.zero_load_max, latency)
            if latency > ZERO_LOAD_LIMIT:
                self.fail(f"zero-load flit {ingress}->{egress} took {latency} cycles")
        if self.log_on[egress]:
            self.delivery_log[egress].append((ingress, flit.urgency, flit.tag, latency, self.cycle - 1))

    # LINK MODELS
    def monitor_egress(self, egress_flits):
        for j in range(PORTS):
            entry = egress_flits[j]
            if entry is None:
                continue
            if self.switch_credits[j] <= 0:
                self.fail(f"egress {j} sent without a credit")
            else:
                self.switch_credits[j] -= 1
            if self.cycle > LIVE_CYCLE:
                self.down_buffer[j] += 1
                if self.down_buffer[j] > QUEUE_DEPTH:
                    self.fail(f"downstream buffer {j} overflowed")
            self.scoreboard_check(j, entry.flit)
            self.flits_out[j] += 1
            self.last_output_cycle[j] = self.cycle

    def monitor_ingress(self, credits, pressures):
        for i in range(PORTS):
            if credits[i] and self.cycle > LIVE_CYCLE:
                self.up_credits[i] += 1
                if self.up_credits[i] > QUEUE_DEPTH:
                    self.fail(f"ingress {i} returned more than 64 credits")
            if pressures[i] != self.pressure_now[i]:
                self.pressure_now[i] = pressures[i]
                self.pressure_change_cycle[i] = self.cycle - 1

    def monitor_progress(self):
        for j in range(PORTS):
            if self.switch_credits[j] <= 0:
                self.last_starved_cycle[j] = self.cycle
        if self.outstanding == 0:
            return
        for i in range(PORTS):
            dest = -1
            oldest = self.cycle
            for j in range(PORTS):
                queue = self.expect_queue[i][j]
                if queue and queue[0].stamp < oldest:
                    oldest = queue[0].stamp
                    dest = j
            if dest < 0:
                continue
            if oldest != self.oldest_stamp[i]:
                self.oldest_stamp[i] = oldest
                self.oldest_since[i] = self.cycle
            if self.stall_reported[i]:
                continue
            if (self.cycle - self.oldest_since[i] > 200 and self.cycle - self.last_output_cycle[dest] > 200
                    and self.cycle - self.last_starved_cycle[dest] > 50):
                self.fail(f"no progress: ingress {i}'s oldest flit for egress {dest} waits since cycle {oldest}")
                self.stall_reported[i] = True

    def model_downstream(self):
        for j in range(PORTS):
            pulse = False
            if self.down_pulse_last[j]:
                self.switch_credits[j] += 1
            if self.drain_enable[j] and self.down_buffer[j] > 0 and self.cycle % self.drain_period[j] == 0:
                self.down_buffer[j] -= 1
                self.credit_due[j].append(self.cycle + self.credit_delay[j])
            if self.return_enable[j]:
                if self.initial_remaining[j] > 0 and self.cycle >= self.initial_start[j]:
                    pulse = True
                    self.initial_remaining[j] -= 1
                elif self.credit_due[j] and self.credit_due[j][0] <= self.cycle:
                    pulse = True
                    self.credit_due[j].popleft()
            self.drive_credit[j] = pulse
            self.down_pulse_last[j] = pulse

    def model_upstream(self):
        for i in range(PORTS):
            item = None
            if self.offer_queue[i]:
                if self.up_credits[i] > 0 and self.offer_queue[i][0].stamp <= self.cycle:
                    item = self.offer_queue[i].popleft()
            elif self.stream_mode[i] != STREAM_OFF and self.stream_remaining[i] != 0:
                if self.stream_wait[i] > 0:
                    self.stream_wait[i] -= 1
                elif self.up_credits[i] > 0 and (self.stream_percent[i] >= 100
                                                 or self.random_below(100) < self.stream_percent[i]):
                    item = Item(self.stream_flit(i))
                    self.stream_wait[i] = self.stream_gap[i]
                    if self.stream_remaining[i] > 0:
                        self.stream_remaining[i] -= 1
            self.drive_flits[i] = None
            if item is not None:
                self.drive_flits[i] = item.flit
                self.up_credits[i] -= 1
                item.stamp = self.cycle
                self.expect_queue[i][item.flit.dest].append(item)
                self.outstanding += 1

    # CLOCK
    def posedge(self):
        self.cycle += 1
        egress_flits, credits, pressures = self.outputs
        self.monitor_egress(egress_flits)
        self.monitor_ingress(credits, pressures)
        self.monitor_progress()
        flits = list(self.drive_flits)
        credit = list(self.drive_credit)
        self.model_downstream()
        self.model_upstream()
        if self.cycle >= LIVE_CYCLE:
            if self.cycle - LIVE_CYCLE == CONFIG_READY_CYCLE:
                self.switch.configure(self.use_map, DEFAULT_THRESHOLDS)
            self.outputs = self.switch.step(flits, credit, list(self.egress_pressure))
            for cycle, i, text in self.switch.errors:
                self.fail(f"switch: ingress {i}: {text}")
            self.switch.errors.clear()

    def run(self, task):
        """Runs a test generator, which yields once per negative edge it waits for."""
        for _ in task:
            self.posedge()

    # SEQUENCING HELPERS
    def wait_cycles(self, count):
        for _ in range(count):
            yield

    def measure_rate(self, warm, window):
        yield from self.wait_cycles(warm)
        start_total = sum(self.flits_out)
        slice_total = start_total
        for k in range(1, window + 1):
            yield
            if k % 200 == 0:
                total = sum(self.flits_out)
                if total == slice_total:
                    self.fail("no flit left the switch for 200 cycles under load")
                slice_total = total
        return (sum(self.flits_out) - start_total) / window

    def credits_home(self):
        for i in range(PORTS):
            if self.up_credits[i] != QUEUE_DEPTH:
                return False
            if self.switch_credits[i] != QUEUE_DEPTH or self.initial_remaining[i] != 0:
                return False
            if self.down_buffer[i] != 0 or self.credit_due[i]:
                return False
        return True

    def flits_home(self):
        if self.outstanding != 0:
            return False
        for i in range(PORTS):
            if self.offer_queue[i]:
                return False
            if self.stream_mode[i] != STREAM_OFF and self.stream_remaining[i] != 0:
                return False
        return True

    def drain_flits(self, limit=8000):
        idle = 0
        for _ in range(limit):
            yield
            idle = idle + 1 if self.flits_home() else 0
            if idle >= 8:
                return
        self.fail(f"{self.outstanding} flits never came out")
        raise BenchError("flits never came out")

    def settle(self, limit=8000):
        idle = 0
        for j in range(PORTS):
            self.drain_enable[j] = True
            self.return_enable[j] = True
        for _ in range(limit):
            yield
            idle = idle + 1 if self.flits_home() and self.credits_home() else 0
            if idle >= 8:
                return
        self.fail("the switch did not settle with every flit out and every credit home")
        raise BenchError("did not settle")

    def wait_output_stops(self, egress, quiet):
        last = self.flits_out[egress]
        still = 0
        k = 0
        while k < 4000 and still < quiet:
            yield
            if self.flits_out[egress] == last:
                still += 1
            else:
                still = 0
                last = self.flits_out[egress]
            k += 1

    def stop_streams(self):
        for i in range(PORTS):
            self.stream_remaining[i] = 0
            self.stream_mode[i] = STREAM_OFF

    def start_stream(self, ingress, mode, dest, second, urgency_mode, urgency, gap=0, percent=100, count=-1):
        self.stream_mode[ingress] = mode
        self.stream_dest[ingress] = dest
        self.stream_second[ingress] = second
        self.stream_urgency_mode[ingress] = urgency_mode
        self.stream_urgency[ingress] = urgency
        self.stream_gap[ingress] = gap
        self.stream_percent[ingress] = percent
        self.stream_remaining[ingress] = count
        self.stream_index[ingress] = 0
        self.stream_wait[ingress] = 0

    def offer(self, ingress, dest, raw_urgency, not_before=0, zero_load=False):
        self.offer_queue[ingress].append(Item(self.make_flit(ingress, dest, raw_urgency), not_before, zero_load))

    def start_up(self):
        while self.cycle < RELEASE_CYCLE:
            yield
        for j in range(PORTS):
            self.initial_remaining[j] = QUEUE_DEPTH
            self.initial_start[j] = self.cycle + RELEASE_EDGES + CREDIT_START_DELAY
        yield from self.wait_ready()

    def wait_ready(self, limit=3000):
        for _ in range(limit):
            yield
            if self.credits_home():
                return
        self.fail("credits did not come home after the core reset")
        raise BenchError("no credits")

    def ring_write_config(self, maps=None, thresholds=None):
        # ring write and wait_config, with the copy taking effect at the end of the write
        yield from self.wait_cycles(RING_WRITE_CYCLES)
        self.switch.configure(maps if maps is not None else self.use_map,
                              thresholds if thresholds is not None else self.thresholds)
        if maps is not None:
            self.use_map = list(maps)
        if thresholds is not None:
            self.thresholds = thresholds
        yield from self.wait_cycles(RING_READ_CYCLES)

    def zero_load_probe(self, offset):
        yield from self.settle()
        start = self.cycle + 2
        for i in range(PORTS):
            self.offer(i, (i + offset) % PORTS, self.random_below(8), start, True)
        yield from self.drain_flits()

    def random_permutation(self):
        order = list(range(PORTS))
        for k in range(PORTS - 1, 0, -1):
            other = self.random_below(k + 1)
            order[k], order[other] = order[other], order[k]
        return order

    # ARBITRATION REFERENCE
    def check_classes(self, ingress, level, label):
        owner = [-1] * 8
        levels = []
        for k, value in enumerate(level):
            if owner[value] < 0:
                owner[value] = ingress[k]
                levels.append(value)
            elif owner[value] != ingress[k]:
                self.fail(f"{label}: bench setup puts urgency {value} on two ingresses")
        for high in levels:
            above = sum(other > high for other in levels)
            last = max(k for k, value in enumerate(level) if value == high)
            ahead = sum(level[k] < high for k in range(last))
            bound = SLACK_TURN * (1 + above)
            if ahead > bound:
                self.fail(f"{label}: {ahead} less urgent flits left before the last urgency-{high} flit of "
                          f"ingress {owner[high]}, at most {bound} allowed; order {''.join(map(str, ingress))}")

    def blocked_contest(self, egress, filler, label):
        yield from self.settle()
        self.drain_enable[egress] = False
        for _ in range(QUEUE_DEPTH + STAGE_DEPTH + 4):
            self.offer(filler, egress, 0)
        yield from self.wait_output_stops(egress, 40)
        if self.down_buffer[egress] != QUEUE_DEPTH:
            self.fail(f"{label}: egress {egress} passed {self.down_buffer[egress]} flits on 64 credits")
        self.delivery_log[egress] = []
        self.log_on[egress] = True
        total = 0
        for i in range(PORTS):
            urgencies = self.contest_urgency[i]
            for q, raw in enumerate(urgencies):
                if q > 0 and self.mapped(i, raw) > self.mapped(i, urgencies[q - 1]):
                    self.fail(f"{label}: bench setup promotes ingress {i}")
                self.offer(i, egress, raw)
            total += len(urgencies)
        yield from self.wait_cycles(60)
        if self.delivery_log[egress]:
            self.fail(f"{label}: egress {egress} sent without a credit")
        self.drain_enable[egress] = True
        yield from self.drain_flits()
        self.log_on[egress] = False

        order = []
        level = []
        for k, (ingress, urgency, *_rest) in enumerate(self.delivery_log[egress]):
            if k < STAGE_DEPTH:
                if ingress != filler:
                    self.fail(f"{label}: ingress {ingress} overtook the staged flits")
                continue
            order.append(ingress)
            level.append(self.mapped(ingress, urgency))
        if len(order) != total + 4:
            self.fail(f"{label}: {len(order)} of {total + 4} contest flits came out")
        self.check_classes(order, level, label)
        self.note(f"{label}: order {''.join(map(str, order))}")
        self.contest_urgency = [[] for _ in range(PORTS)]

    def establish_age(self, egress, order):
        yield from self.settle()
        for ingress in order:
            self.offer(ingress, egress, 0)
            yield from self.wait_cycles(14)
        yield from self.drain_flits()
        self.age_order[egress] = list(order)

    def race(self, egress, member, raw, label):
        age = list(self.age_order[egress])
        expected = -1
        best = -1
        for candidate in age:
            for m, ingress in enumerate(member):
                if ingress == candidate and self.mapped(ingress, raw[m]) > best:
                    best = self.mapped(ingress, raw[m])
                    expected = ingress
        yield from self.settle()
        self.delivery_log[egress] = []
        self.log_on[egress] = True
        start = self.cycle + 2
        for m, ingress in enumerate(member):
            self.offer(ingress, egress, raw[m], start)
        yield from self.drain_flits()
        self.log_on[egress] = False
        observed = [record[0] for record in self.delivery_log[egress]]
        if len(observed) != len(member):
            self.fail(f"{label}: {len(observed)} of {len(member)} race flits came out")
        elif observed[0] != expected:
            self.fail(f"{label}: ingress {observed[0]} won, expected {expected} "
                      f"(age order {''.join(map(str, age))}, racers {''.join(map(str, member))})")
        for ingress in observed:
            if ingress in age:
                age.remove(ingress)
            age.append(ingress)
        self.age_order[egress] = age

    # TESTS
    def run_permutation(self):
        warm = 300
        window = 2000
        yield from self.start_up()
        yield from self.zero_load_probe(1)
        yield from self.zero_load_probe(6)

        order = self.random_permutation()
        yield from self.settle()
        for i in range(PORTS):
            self.start_stream(i, STREAM_FIXED, order[i], 0, URGENCY_RANDOM, 0)
        yield from self.wait_cycles(warm)
        start_count = list(self.flits_out)
        self.latency_max = 0
        self.window_start = self.cycle
        yield from self.wait_cycles(window)
        counts = [self.flits_out[j] - start_count[j] for j in range(PORTS)]
        self.check_figure("throughput_flits_per_cycle", sum(counts) / window, 7.99)
        self.check_figure("slowest_egress_flits_per_cycle", min(counts) / window, 0.998)
        self.check_figure("permutation_latency_cycles", self.latency_max, ZERO_LOAD_LIMIT, lower=False)
        self.stop_streams()
        yield from self.settle()

    def run_workload(self):
        warm = 300
        window = 2000
        yield from self.run_permutation()

        for i in range(PORTS):
            self.start_stream(i, STREAM_ROTATE, 0, 0, URGENCY_RANDOM, 0)
        rate = yield from self.measure_rate(warm, window)
        self.check_figure("rotating_throughput_flits_per_cycle", rate, 7.9)
        self.stop_streams()
        yield from self.settle()

        # ingress i starts i cycles late
        for i in range(PORTS):
            self.start_stream(i, STREAM_ROTATE, 0, 0, URGENCY_RANDOM, 0)
            self.stream_wait[i] = i
        rate = yield from self.measure_rate(warm, window)
        self.check_figure("skewed_rotating_flits_per_cycle", rate, 7.9)
        self.stop_streams()
        yield from self.settle()

        # 4-cycle credit stall at egress 5
        for i in range(PORTS):
            self.start_stream(i, STREAM_ROTATE, 0, 0, URGENCY_RANDOM, 0)
        yield from self.wait_cycles(warm)
        self.return_enable[5] = False
        k = 0
        while k < 200 and self.switch_credits[5] > 0:
            yield
            k += 1
        stall_last = self.last_output_cycle[5]
        self.return_enable[5] = True
        while self.last_output_cycle[5] == stall_last and self.cycle < stall_last + 40:
            yield
        self.note(f"egress 5 sent nothing for {self.last_output_cycle[5] - stall_last - 1} cycles")
        if self.last_output_cycle[5] - stall_last - 1 < 4:
            self.fail("the credit stall at egress 5 did not stop the egress for 4 cycles")
        rate = yield from self.measure_rate(warm, window)
        self.check_figure("stalled_rotating_flits_per_cycle", rate, 7.9)
        self.stop_streams()
        yield from self.settle()

    def run_contention(self):
        window = 1000
        yield from self.start_up()
        yield from self.zero_load_probe(3)

        # urgency, then age
        yield from self.establish_age(4, [5, 2, 0, 6, 3, 1, 4, 7])
        for trial in range(16):
            member = []
            raw = []
            for i in range(PORTS):
                if self.random_below(100) < 60 or (i == PORTS - 1 and len(member) < 2):
                    member.append(i)
                    raw.append(3 if trial < 8 else 2 + self.random_below(3))
            yield from self.race(4, member, raw, f"race {trial}")

        # urgency classes behind a stalled egress
        for _ in range(12):
            self.contest_urgency[0].append(6)
            self.contest_urgency[6].append(5)
            self.contest_urgency[3].append(4)
            self.contest_urgency[4].append(2)
            self.contest_urgency[1].append(1)
        yield from self.blocked_contest(2, 5, "urgency order")

        # DR-2
        yield from self.settle()
        self.start_stream(2, STREAM_FIXED, 6, 0, URGENCY_FIXED, 2)
        self.start_stream(5, STREAM_FIXED, 6, 0, URGENCY_FIXED, 5, 4)
        yield from self.wait_cycles(400)
        start_count = self.flits_out[6]
        self.latency_by_ingress[5] = 0
        yield from self.wait_cycles(window)
        self.check_figure("sparse_urgent_egress_utilization", (self.flits_out[6] - start_count) / window, 0.99)
        self.check_figure("sparse_urgent_latency_cycles", self.latency_by_ingress[5], ZERO_LOAD_LIMIT, lower=False)
        self.stop_streams()
        yield from self.settle()

        # DR-4
        yield from self.settle()
        self.delivery_log[3] = []
        self.log_on[3] = True
        start = self.cycle + 2
        for _ in range(48):
            self.offer(4, 3, 4, start)
        self.offer(0, 3, 6, start + 8)
        for _ in range(32):
            self.offer(0, 3, 1, start + 8)
        yield from self.drain_flits()
        self.log_on[3] = False
        urgent_latency = -1
        entry = -1
        for ingress, urgency, _tag, latency, stamp in self.delivery_log[3]:
            if ingress == 0 and urgency == 6:
                urgent_latency = latency
                entry = stamp - latency
        if len(self.delivery_log[3]) != 81:
            self.fail("DR-4 flits missing")
        self.check_figure("dr4_urgent_head_latency_cycles", urgent_latency, ZERO_LOAD_LIMIT, lower=False)
        order = []
        level = []
        for ingress, urgency, _tag, latency, stamp in self.delivery_log[3]:
            if stamp - latency >= entry:
                order.append(ingress)
                level.append(self.mapped(ingress, urgency))
        self.check_classes(order, level, "DR-4")

        # R2-2
        yield from self.settle()
        self.start_stream(3, STREAM_FIXED, 7, 0, URGENCY_BURST, 0)
        yield from self.wait_cycles(300)
        start_count = self.flits_out[7]
        yield from self.wait_cycles(window)
        self.check_figure("urgency_burst_egress_flits_per_cycle", (self.flits_out[7] - start_count) / window, 0.998)
        self.stop_streams()
        yield from self.settle()

        # per-pair order under random destinations, with one egress stopping
        for i in range(PORTS):
            self.start_stream(i, STREAM_RANDOM, 0, 0, URGENCY_RANDOM, 0, 0, 60)
        yield from self.wait_cycles(300)
        self.drain_enable[2] = False
        yield from self.wait_cycles(150)
        self.drain_enable[2] = True
        yield from self.wait_cycles(200)
        self.stop_streams()
        yield from self.settle()

    def run_congestion(self):
        yield from self.start_up()

        self.contest_urgency[1].append(6)
        for _ in range(24):
            self.contest_urgency[1].append(1)
            self.contest_urgency[2].append(4)
        yield from self.blocked_contest(4, 7, "stalled DR-4")

        for _ in range(5):
            self.contest_urgency[1].append(5)
        for _ in range(24):
            self.contest_urgency[1].append(1)
            self.contest_urgency[2].append(3)
        yield from self.blocked_contest(3, 7, "stalled mixed queue")

        # lone urgent flit against an urgency-1 backlog at an egress draining one flit in four
        worst = 0
        for trial in range(8):
            yield from self.settle()
            self.drain_period[5] = 4
            self.start_stream(3, STREAM_FIXED, 5, 0, URGENCY_FIXED, 1)
            yield from self.wait_cycles(300 + 7 * trial)
            while self.cycle % 4 != 0:
                yield
            yield from self.wait_cycles(trial % 4 + 1)
            arrival = self.cycle
            self.latency_by_ingress[6] = 0
            self.offer(6, 5, 7)
            k = 0
            while k < 400 and len(self.expect_queue[6][5]) + len(self.offer_queue[6]) > 0:
                yield
                k += 1
            if len(self.expect_queue[6][5]) + len(self.offer_queue[6]) > 0:
                self.fail(f"urgent flit (trial {trial}, sent at cycle {arrival + 1}) still queued after 400 cycles")
                worst = max(worst, 400)
            else:
                worst = max(worst, self.latency_by_ingress[6])
                self.note(f"urgent flit (trial {trial}) took {self.latency_by_ingress[6]} cycles")
            self.stop_streams()
            self.drain_period[5] = 1
            yield from self.settle()
        self.check_figure("lone_urgent_worst_cycles", worst, URGENT_WAIT_LIMIT, lower=False)

    def run_alternating(self):
        window = 1000
        yield from self.start_up()
        yield from self.zero_load_probe(4)

        yield from self.settle()
        self.latency_max = 0
        self.offer(0, 0, 3, self.cycle + 2, True)
        self.offer(0, 1, 3, self.cycle + 3)
        yield from self.drain_flits()
        self.check_figure("alternating_pair_latency_cycles", self.latency_max, ZERO_LOAD_LIMIT, lower=False)

        yield from self.settle()
        self.start_stream(0, STREAM_ALTERNATE, 0, 1, URGENCY_RANDOM, 0)
        yield from self.wait_cycles(200)
        start_count = list(self.flits_out)
        self.latency_max = 0
        yield from self.wait_cycles(window)
        total = self.flits_out[0] - start_count[0] + self.flits_out[1] - start_count[1]
        self.check_figure("alternating_throughput_flits_per_cycle", total / window, 0.99)
        self.check_figure("alternating_latency_cycles", self.latency_max, ZERO_LOAD_LIMIT, lower=False)
        self.stop_streams()
        yield from self.settle()

        self.start_stream(1, STREAM_ALTERNATE, 0, 3, URGENCY_RANDOM, 0)
        self.start_stream(6, STREAM_ALTERNATE, 0, 4, URGENCY_RANDOM, 0)
        rate = yield from self.measure_rate(200, window)
        self.check_figure("shared_alternating_flits_per_cycle", rate, 1.5)
        self.stop_streams()
        yield from self.settle()

        for i in range(PORTS):
            self.start_stream(i, STREAM_ALTERNATE, i, i ^ 1, URGENCY_RANDOM, 0)
        yield from self.wait_cycles(200)
        start_count = list(self.flits_out)
        yield from self.wait_cycles(window)
        total = sum(self.flits_out) - sum(start_count)
        self.check_figure("alternating_all_throughput_flits_per_cycle", total / window, 7.9)
        self.stop_streams()
        yield from self.settle()

    def run_destinations(self):
        yield from self.start_up()

        for i in range(2):
            self.start_stream(i, STREAM_RANDOM, 0, 2, URGENCY_FIXED, 0)
        yield from self.wait_cycles(400)
        self.stop_streams()
        yield from self.drain_flits(2000)
        yield from self.settle()

        lowest = 8.0
        for trial in range(3):
            for i in range(1, PORTS):
                self.start_stream(i, STREAM_SHARE, 0, i, URGENCY_FIXED if trial < 2 else URGENCY_RANDOM, 2)
            rate = yield from self.measure_rate(300, 2000)
            self.note(f"one in eight, trial {trial}: {rate:.4f} flits per cycle")
            lowest = min(lowest, rate)
            self.stop_streams()
            yield from self.drain_flits(2000)
            yield from self.settle()
        self.check_figure("one_in_eight_flits_per_cycle", lowest, 6.5)

        for i in range(PORTS):
            self.start_stream(i, STREAM_RANDOM, 0, PORTS, URGENCY_RANDOM, 0)
        self.latency_max = 0
        rate = yield from self.measure_rate(300, 2000)
        self.figure("random_flits_per_cycle", rate)
        self.figure("random_latency_max_cycles", self.latency_max)
        self.stop_streams()
        yield from self.drain_flits(2000)
        yield from self.settle()

    def measure_pressure(self, ingress, egress, value):
        start = self.cycle
        self.egress_pressure[egress] = value
        for _ in range(20):
            yield
            if self.pressure_now[ingress] == value:
                return self.pressure_change_cycle[ingress] - start
        return -1

    def expect_pressure(self, ingress, value, label):
        if self.pressure_now[ingress] != value:
            self.fail(f"{label}: ingress {ingress} pressure {self.pressure_now[ingress]}, expected {value}")

    def run_pressure(self):
        self.thresholds = DEFAULT_THRESHOLDS
        yield from self.start_up()
        yield from self.zero_load_probe(2)

        yield from self.wait_cycles(10)
        for i in range(PORTS):
            self.expect_pressure(i, 0, "idle")

        # ingress 3 held behind an urgency-7 stream to egress 2
        self.start_stream(7, STREAM_FIXED, 2, 0, URGENCY_FIXED, 7)
        yield from self.wait_cycles(50)
        for _ in range(12):
            self.offer(3, 2, 0)
        yield from self.wait_cycles(60)
        if len(self.expect_queue[3][2]) < 2:
            self.fail("ingress 3 was not held behind the urgency-7 stream")
        self.expect_pressure(3, 0, "held at urgency 0")
        worst = 0
        for value in [2, 3, 1, 0, 3, 0, 1, 2, 0]:
            latency = yield from self.measure_pressure(3, 2, value)
            if latency < 0:
                self.fail(f"egress pressure {value} never reached ingress 3")
            else:
                worst = max(worst, latency)
            yield from self.wait_cycles(12)
            for i in range(PORTS):
                if i not in (3, 7):
                    self.expect_pressure(i, 0, "empty queue")
        self.check_figure("pressure_latency_cycles", worst, PRESSURE_LIMIT, lower=False)

        # blocked urgency against the thresholds
        self.egress_pressure[2] = 0
        self.offer(3, 2, 5)
        yield from self.wait_cycles(40)
        self.expect_pressure(3, 2, "blocked urgency 5, thresholds 2 4 6")
        yield from self.ring_write_config(thresholds=6 | 6 << 3 | 7 << 6)
        yield from self.wait_cycles(10)
        self.expect_pressure(3, 0, "blocked urgency 5, thresholds 6 6 7")
        yield from self.ring_write_config(thresholds=1 | 2 << 3 | 5 << 6)
        yield from self.wait_cycles(10)
        self.expect_pressure(3, 3, "blocked urgency 5, thresholds 1 2 5")
        maps = list(self.use_map)
        maps[3] = IDENTITY_MAP & ~(7 << 15)
        yield from self.ring_write_config(maps=maps, thresholds=DEFAULT_THRESHOLDS)
        yield from self.wait_cycles(10)
        self.expect_pressure(3, 2, "queued flit keeps the urgency mapped on arrival")
        maps[3] = IDENTITY_MAP
        yield from self.ring_write_config(maps=maps)
        self.stop_streams()
        yield from self.settle()

        # promotion: urgency 6 behind six urgency-1 flits against urgency 4
        yield from self.wait_cycles(2 * RING_READ_CYCLES)
        self.start_stream(7, STREAM_FIXED, 2, 0, URGENCY_FIXED, 7)
        yield from self.wait_cycles(50)
        for _ in range(6):
            self.offer(3, 2, 1)
        self.offer(3, 2, 6)
        for _ in range(16):
            self.offer(4, 2, 4)
        yield from self.wait_cycles(60)
        self.delivery_log[2] = []
        self.log_on[2] = True
        self.stop_streams()
        yield from self.drain_flits()
        self.log_on[2] = False
        order = []
        level = []
        for ingress, *_rest in self.delivery_log[2]:
            if ingress != 7:
                order.append(ingress)
                level.append(6 if ingress == 3 else 4)
        if len(order) != 23:
            self.fail(f"promotion: {len(order)} of 23 flits came out")
        self.check_classes(order, level, "promotion")
        yield from self.settle()

        # credit starvation
        self.drain_enable[5] = False
        for _ in range(90):
            self.offer(1, 5, 0)
        yield from self.wait_output_stops(5, 40)
        yield from self.wait_cycles(10)
        self.expect_pressure(1, 3, "credit starvation")
        self.expect_pressure(0, 0, "empty queue")
        self.drain_enable[5] = True
        yield from self.settle()
        self.expect_pressure(1, 0, "drained")

    def check_figure(self, name, value, limit=None, lower=True):
        self.figure(name, value)
        if limit is None:
            return
        ok = value >= limit if lower else value <= limit
        self.results.append((name, value, limit, lower, ok))
        if not ok:
            shown = f"{value:.4f}" if isinstance(value, float) else str(value)
            self.fail(f"{name} {shown} against {'at least' if lower else 'at most'} {limit}")

    def finish(self, name, task):
        self.results = []
        self.test_name = name
        try:
            self.run(task)
            self.run(self.settle())
        except BenchError:
            pass
        if self.zero_load_count > 0:
            self.check_figure("uncontended_latency_cycles", self.zero_load_max, ZERO_LOAD_LIMIT, lower=False)
        return self


# IDEAL HEAD-OF-LINE SWITCH
def ideal_hol(cycles=20000, warm=2000, seed=1):
    """Uniform random traffic into an input-queued switch with one-cycle feedback and random service."""
    generator = random.Random(seed)
    heads = [generator.randrange(PORTS) for _ in range(PORTS)]
    sent = 0
    for cycle in range(cycles):
        contenders = {}
        for i, dest in enumerate(heads):
            contenders.setdefault(dest, []).append(i)
        for dest, group in contenders.items():
            winner = generator.choice(group)
            heads[winner] = generator.randrange(PORTS)
            if cycle >= warm:
                sent += 1
    return sent / (cycles - warm)


TESTS = ["workload", "contention", "congestion", "alternating", "destinations", "pressure"]


def run_test(switch_class, name, seed=1, quiet=False, release=None):
    bench = Bench(switch_class, seed, quiet, release)
    return bench.finish(name, getattr(bench, "run_" + name)())


def load_class(path):
    module, _, name = path.partition(":")
    return getattr(importlib.import_module(module), name or "Switch")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--switch", default="enargite_ref:Switch", help="module:class of the switch model")
    parser.add_argument("--test", action="append", choices=TESTS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--release", choices=RELEASES, help="release of the switch model, its default if not given")
    parser.add_argument("--quiet", action="store_true")
    options = parser.parse_args()
    switch_class = load_class(options.switch)

    failed = 0
    for name in options.test or TESTS:
        print(f"== {name}")
        bench = run_test(switch_class, name, options.seed, options.quiet, options.release)
        for figure, value, limit, lower, ok in bench.results:
            text = f"{value:.4f}" if isinstance(value, float) else str(value)
            print(f"{figure:45s} {text:>9s}  {'>=' if lower else '<='} {limit:<6}  {'PASS' if ok else 'FAIL'}")
        if "random_flits_per_cycle" in bench.figures:
            print(f"{'random_flits_per_cycle':45s} {bench.figures['random_flits_per_cycle']:9.4f}")
            print(f"{'ideal_hol_random_flits_per_cycle':45s} {ideal_hol():9.4f}")
        if options.quiet:
            for cycle, text in bench.errors:
                print(f"BENCH ERROR cycle {cycle}: {text}")
        print(f"{name}: {'BENCH PASS' if not bench.errors else f'BENCH FAIL {len(bench.errors)} errors'}")
        failed += bool(bench.errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
