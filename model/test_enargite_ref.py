import json
import pathlib

import pytest

from enargite_ref import (CREDIT_START_DELAY, DEFAULT_THRESHOLDS, IDENTITY_MAP, PORTS, QUEUE_DEPTH,
                          SWITCH_ID, Flit, RingNode, Sink, Source, Switch, ring_message, simulate)

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def load(name):
    return json.loads((CASES / f"{name}.json").read_text())


def cycled(value, n):
    return value[n % len(value)] if isinstance(value, list) else value


def stream_flits(stream):
    flits = []
    for n in range(stream["count"]):
        urgency = cycled(stream["urgency"], n)
        if "every" in stream and (n + 1) % stream["every"][0] == 0:
            urgency = stream["every"][1]
        flit = Flit(cycled(stream["dest"], n), urgency, tag=stream["ingress"] << 16 | n, data=n * 0x9E3779B97F4A7C15)
        flits.append((stream["start"] + n * stream.get("interval", 1), flit))
    return flits


def run_case(case):
    switch = Switch()
    maps = [IDENTITY_MAP] * PORTS
    for ingress, word in case.get("maps", {}).items():
        maps[int(ingress)] = int(word, 16)
    switch.configure(maps)

    sources = [Source() for _ in range(PORTS)]
    for stream in case["streams"]:
        sources[stream["ingress"]].flits.extend(stream_flits(stream))
    sinks = []
    for j in range(PORTS):
        settings = case.get("sinks", {}).get(str(j), {})
        sinks.append(Sink(settings.get("credit_start", CREDIT_START_DELAY), settings.get("pressure", ())))

    pressure = simulate(switch, sources, sinks, case["cycles"])
    return switch, sources, sinks, pressure


def measure(case, expect, sinks, pressure):
    window = case.get("window", [0, case["cycles"]])
    span = window[1] - window[0]
    per_egress = [sum(window[0] <= cycle < window[1] for cycle, _ in sink.received) / span for sink in sinks]
    latency = {}
    for sink in sinks:
        for cycle, entry in sink.received:
            latency.setdefault(entry.flit.tag >> 16, []).append(cycle - entry.cycle)
    flat = [value for values in latency.values() for value in values]

    result = {
        "throughput_flits_per_cycle": sum(per_egress),
        "slowest_egress_flits_per_cycle": min(per_egress),
        "first_latency_cycles": min(flat),
        "max_latency_cycles": max(flat),
    }
    if "egress_flits_per_cycle" in expect:
        result["egress_flits_per_cycle"] = {j: per_egress[int(j)] for j in expect["egress_flits_per_cycle"]}
    if "latency_cycles" in expect:
        result["latency_cycles"] = {i: sorted(set(latency[int(i)])) for i in expect["latency_cycles"]}
    if "order" in expect:
        result["order"] = {j: [[entry.flit.tag >> 16, entry.flit.tag & 0xFFFF] for _, entry in sinks[int(j)].received]
                           for j in expect["order"]}
    if "arrivals" in expect:
        result["arrivals"] = {j: [cycle for cycle, _ in sinks[int(j)].received] for j in expect["arrivals"]}
    if "pressure" in expect:
        result["pressure"] = {i: [[cycle, pressure[cycle][int(i)]] for cycle, _ in points]
                              for i, points in expect["pressure"].items()}
    return result


def same(result, expect):
    if isinstance(expect, dict):
        return result.keys() == expect.keys() and all(same(result[key], expect[key]) for key in expect)
    if isinstance(expect, list):
        return len(result) == len(expect) and all(same(a, b) for a, b in zip(result, expect))
    return result == pytest.approx(expect)


def check_delivery(case, switch, sinks):
    assert not switch.errors
    sent = sum(stream["count"] for stream in case["streams"])
    received = [entry for sink in sinks for _, entry in sink.received]
    assert len(received) == sent
    last = {}
    for j, sink in enumerate(sinks):
        for _, entry in sink.received:
            assert entry.flit.dest == j
            assert entry.flit.data == (entry.flit.tag & 0xFFFF) * 0x9E3779B97F4A7C15
            pair = (entry.flit.tag >> 16, j)
            assert last.get(pair, -1) < entry.flit.tag & 0xFFFF
            last[pair] = entry.flit.tag & 0xFFFF


# DIRECTED CASES

@pytest.mark.parametrize("name", ["fixed_permutation", "rotating_permutation", "dr2_sparse_urgent",
                                  "dr4_urgency_inversion", "r2_2_urgent_every_100", "pressure_latency",
                                  "arbitration_order", "promotion", "incast_single_flits",
                                  "urgent_head_loses_once", "run_behind_lost_head"])
def test_case(name):
    case = load(name)
    switch, _, sinks, pressure = run_case(case)
    check_delivery(case, switch, sinks)
    result = measure(case, case["expect"], sinks, pressure)
    for key, value in case["expect"].items():
        assert same(result[key], value), (key, result[key])


# SPECULATION AND HOLD-OFF

class WithoutHoldOff(Switch):
    def _hold_off_draw(self, ingress):
        return 0


def shared_alternating_rate(switch, cycles=1200, warm=300):
    switch.configure()
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink() for _ in range(PORTS)]
    for i, other in ((1, 3), (6, 4)):
        sources[i].flits.extend((100, Flit(0 if n % 2 == 0 else other, 3, tag=i << 16 | n)) for n in range(2000))
    simulate(switch, sources, sinks, cycles)
    return sum(1 for sink in sinks for cycle, _ in sink.received if cycle >= warm) / (cycles - warm)


def test_hold_off_breaks_the_refill_parity():
    # A suspended ingress refills its allowance in four edges, an even count,
    # so without the draw both ingresses resume on the same parity and lock.
    assert shared_alternating_rate(Switch()) > 1.9
    assert shared_alternating_rate(WithoutHoldOff()) < 1.5


class SuspensionTrace(Switch):
    def _ingress_edge(self, i, flit, grant, port_pressure):
        super()._ingress_edge(i, flit, grant, port_pressure)
        if i == 0:
            self.trace.append(self.ingress[0].suspended)

    def reset(self):
        super().reset()
        self.trace = []


def test_wasted_grant_suspends_until_the_head_leaves():
    switch = SuspensionTrace()
    switch.configure()
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink() for _ in range(PORTS)]
    # Ingress 1 keeps egress 0 busy at a higher urgency, so ingress 0's
    # speculative flit for egress 1 is granted before its head.
    sources[1].flits.extend((100, Flit(0, 7, tag=1 << 16 | n)) for n in range(40))
    sources[0].flits.extend([(110, Flit(0, 1, tag=0)), (110, Flit(1, 1, tag=1))])
    simulate(switch, sources, sinks, 300)
    assert any(switch.trace)
    assert not switch.trace[-1]
    assert [entry.flit.tag for _, entry in sinks[1].received] == [1]
    assert [entry.flit.tag for _, entry in sinks[0].received][-1] == 0


def test_hold_off_lfsr():
    switch = Switch()
    assert [ingress.lfsr for ingress in switch.ingress] == list(range(1, PORTS + 1))
    states = []
    for _ in range(32):
        states.append(switch.ingress[0].lfsr)
        switch.step()
    assert states[:6] == [1, 2, 4, 9, 18, 5]
    assert len(set(states[:31])) == 31 and states[31] == 1


# PORT RULES

def test_zero_load_latency_every_pair():
    for i in range(PORTS):
        for j in range(PORTS):
            switch = Switch()
            switch.configure()
            sources = [Source() for _ in range(PORTS)]
            sinks = [Sink() for _ in range(PORTS)]
            sources[i].flits.append((100, Flit(j, 0)))
            simulate(switch, sources, sinks, 120)
            assert [cycle for cycle, _ in sinks[j].received] == [107]


def test_credit_return_after_reset():
    switch = Switch()
    switch.configure()
    pulses = [switch.step()[1][0] for _ in range(200)]
    assert pulses.index(True) == CREDIT_START_DELAY
    assert sum(pulses) == QUEUE_DEPTH
    assert all(pulses[CREDIT_START_DELAY:CREDIT_START_DELAY + QUEUE_DEPTH])


def test_credit_return_waits_for_configuration():
    switch = Switch()
    pulses = [switch.step()[1][0] for _ in range(50)]
    switch.configure()
    pulses += [switch.step()[1][0] for _ in range(100)]
    assert pulses.index(True) == 50
    assert sum(pulses) == QUEUE_DEPTH


def test_flit_without_credit_is_dropped():
    switch = Switch()
    switch.configure()
    switch.step([Flit(0, 0)] + [None] * (PORTS - 1))
    assert switch.errors == [(0, 0, "flit with no credit outstanding")]
    assert switch.flits_in[0] == 0


def test_egress_waits_for_credit():
    switch = Switch()
    switch.configure()
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink(start=200) for _ in range(PORTS)]
    sources[0].flits.extend((100 + n, Flit(2, 0, tag=n)) for n in range(10))
    simulate(switch, sources, sinks, 260)
    cycles = [cycle for cycle, _ in sinks[2].received]
    assert cycles[0] == 203 and len(cycles) == 10
    assert switch.stalls[2] > 0 and switch.flits_out[2] == 10


def test_staging_reservation_holds_six():
    switch = Switch()
    switch.configure()
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink(start=10_000) for _ in range(PORTS)]
    sources[0].flits.extend((100 + n, Flit(1, 0)) for n in range(20))
    simulate(switch, sources, sinks, 200)
    assert len(switch.partition[1].staging) == 6
    assert len(switch.ingress[0].queue) == 14


def test_promotion_counter():
    switch = Switch()
    switch.configure()
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink(start=150) for _ in range(PORTS)]
    sources[0].flits.extend([(100, Flit(0, 1)), (101, Flit(0, 1)), (102, Flit(0, 6)), (103, Flit(0, 1))])
    simulate(switch, sources, sinks, 200)
    assert switch.promoted[0] == 2 and switch.flits_in[0] == 4


def test_pressure_from_blocked_urgency():
    switch = Switch()
    switch.configure(thresholds=1 | 3 << 3 | 5 << 6)
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink() for _ in range(PORTS)]
    sources[1].flits.extend((100 + n, Flit(0, 7)) for n in range(60))
    sources[0].flits.extend((100 + n, Flit(0, urgency)) for n, urgency in enumerate([0] * 9 + [4]))
    pressure = simulate(switch, sources, sinks, 150)
    assert [pressure[cycle][0] for cycle in (113, 114, 150)] == [0, 2, 2]
    assert pressure[150][1] == 3


# RING NODE

def ring_transact(ring, message):
    ring.step(message)
    return ring.step()


def test_ring_register_map():
    switch = Switch()
    ring = RingNode(5, switch)
    assert ring_transact(ring, ring_message(5, 2, 0x0B)) == ring_message(5, 3, 0x0B, SWITCH_ID)
    assert ring_transact(ring, ring_message(5, 2, 0x03)) == ring_message(5, 3, 0x03, IDENTITY_MAP)
    assert ring_transact(ring, ring_message(5, 2, 0x08)) == ring_message(5, 3, 0x08, DEFAULT_THRESHOLDS)
    assert ring_transact(ring, ring_message(5, 1, 0x08, 0xFFFFFFFF)) == ring_message(5, 3, 0x08, 0x1FF)
    assert switch.thresholds == 0x1FF and switch.config_ready
    assert ring_transact(ring, ring_message(5, 1, 0x0B, 0)) == ring_message(5, 3, 0x0B, SWITCH_ID)
    assert ring_transact(ring, ring_message(5, 2, 0x40)) == ring_message(5, 3, 0x40, 0)
    assert ring_transact(ring, ring_message(5, 1, 0x09, 1)) == ring_message(5, 3, 0x09, 0)
    assert ring_transact(ring, ring_message(6, 2, 0x0B)) == ring_message(6, 2, 0x0B)
    assert ring_transact(ring, None) is None


def test_ring_reset_keeps_core_configuration():
    switch = Switch()
    ring = RingNode(1, switch)
    ring_transact(ring, ring_message(1, 1, 0x02, 0x123456))
    ring.reset()
    assert switch.maps[2] == 0x123456
    assert ring.read(0x02) == IDENTITY_MAP
    switch.reset()
    assert switch.maps[2] == IDENTITY_MAP and not switch.config_ready
    ring.reload()
    assert switch.maps[2] == IDENTITY_MAP and switch.config_ready


def test_counter_snapshot():
    switch = Switch()
    ring = RingNode(1, switch)
    ring.reload()
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink(start=140) for _ in range(PORTS)]
    sources[3].flits.extend((100 + n, Flit(6, 0)) for n in range(5))
    simulate(switch, sources, sinks, 200)
    ring_transact(ring, ring_message(1, 1, 0x09, 1))
    assert ring.read(0x13) == 5 and ring.read(0x26) == 5 and ring.read(0x2E) > 0
    switch.reset()
    assert ring.read(0x13) == 0


# REVIEW CASES

def test_downward_urgency_step_lets_at_most_three_grants_pass():
    switch = Switch()
    switch.configure()
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink() for _ in range(PORTS)]
    sources[1].flits.extend((100, Flit(0, 3, tag=1 << 16 | n)) for n in range(200))
    sources[0].flits.extend([(120, Flit(0, 6, tag=0))] + [(120, Flit(0, 5, tag=n)) for n in range(1, 40)])
    simulate(switch, sources, sinks, 400)
    order = [entry.flit.tag >> 16 for _, entry in sinks[0].received]
    first = order.index(0)
    between = order[first + 1:order.index(0, first + 1)]
    assert 0 < len(between) <= 3


class AllowanceTrace(Switch):
    def reset(self):
        super().reset()
        self.trace = []

    def _ingress_edge(self, i, flit, grant, port_pressure):
        super()._ingress_edge(i, flit, grant, port_pressure)
        if i == 0:
            self.trace.append(self.ingress[0].allow[0])


def test_arriving_flit_above_the_held_ones_ends_the_run():
    switch = AllowanceTrace()
    switch.configure()
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink() for _ in range(PORTS)]
    # Egress 0 is kept full by ingress 1, so ingress 0's urgency-1 flit is
    # still held when its urgency-7 follower arrives.
    sources[1].flits.extend((100, Flit(0, 6, tag=1 << 16 | n)) for n in range(60))
    sources[0].flits.extend([(110, Flit(0, 1, tag=0)), (111, Flit(0, 7, tag=1))])
    simulate(switch, sources, sinks, 300)
    seen = [allow for allow in switch.trace if allow is not None and allow.count == 2]
    assert (seen[0].urgency, seen[0].run) == (1, 0)
    assert (seen[1].urgency, seen[1].run) == (7, 1)
