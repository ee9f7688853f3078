import json
import pathlib

import pytest

from enargite_ref import (CREDIT_START_DELAY, DEFAULT_THRESHOLDS, IDENTITY_MAP, PORTS, QUEUE_DEPTH,
                          SWITCH_ID, Flit, RingNode, Sink, Source, Switch, System, floor_list, ring_message,
                          simulate)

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


def run_case(case, switch=None, floors=None):
    switch = switch or Switch()
    maps = [IDENTITY_MAP] * PORTS
    for ingress, word in case.get("maps", {}).items():
        maps[int(ingress)] = int(word, 16)
    switch.configure(maps, floors=floors)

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
    assert ring.read(0x13) == 5
    ring_transact(ring, ring_message(1, 1, 0x09, 1))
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


# PRESSURE FLOOR (RELEASE 1.2)

class Recorded(Switch):
    """Keeps the outputs after every edge, and loads floors before the edges listed."""

    def __init__(self, release="1.2", floor_changes=()):
        self.floor_changes = dict(floor_changes)
        super().__init__(release=release)

    def reset(self):
        super().reset()
        self.record = []

    def step(self, *args, **kwargs):
        if self.cycle in self.floor_changes:
            self.configure(floors=self.floor_changes[self.cycle])
        outputs = super().step(*args, **kwargs)
        self.record.append(outputs)
        return outputs


def pins(switch, ingress):
    return [outputs[2][ingress] for outputs in switch.record]


@pytest.mark.parametrize("name", ["pressure_latency", "promotion", "arbitration_order", "dr4_urgency_inversion",
                                  "urgent_head_loses_once", "fixed_permutation"])
def test_floors_of_zero_give_release_1_1(name):
    case = load(name)
    old, new = Recorded("1.1"), Recorded("1.2")
    run_case(case, old)
    run_case(case, new, floors=[0] * PORTS)
    assert len(old.record) == case["cycles"]
    for cycle, (before, after) in enumerate(zip(old.record, new.record)):
        assert before == after, cycle


@pytest.mark.parametrize("name", ["pressure_latency", "promotion", "dr4_urgency_inversion", "urgent_head_loses_once"])
def test_floor_raises_the_pin_to_the_higher_level(name):
    # Loaded before edge 0, which is edge L + 1, so the pin shows the floors
    # from edge 1 on.
    case = load(name)
    floors = [0, 1, 2, 3, 3, 2, 1, 0]
    old, new = Recorded("1.1"), Recorded("1.2")
    run_case(case, old)
    run_case(case, new, floors=floors)
    assert new.record[0][2] == old.record[0][2]
    for cycle in range(1, case["cycles"]):
        assert new.record[cycle][2] == [max(level, floor) for level, floor in zip(old.record[cycle][2], floors)], cycle
        assert new.record[cycle][:2] == old.record[cycle][:2], cycle


def egress_level_run(floor, levels):
    # Ingress 0 waits behind ingress 1's urgency-7 stream to egress 0, whose
    # partner drives the levels listed.
    switch = Recorded()
    switch.configure(floors=[floor] + [0] * (PORTS - 1))
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink(pressure=levels) for _ in range(PORTS)]
    sources[1].flits.extend((100 + n, Flit(0, 7)) for n in range(400))
    sources[0].flits.extend((110 + n, Flit(0, 0)) for n in range(10))
    simulate(switch, sources, sinks, 500)
    return pins(switch, 0)


def test_level_above_the_floor_passes_with_the_stated_latency():
    # A level sampled at edge 300 was driven from edge 299 and is on the pin
    # after edge 303.
    trace = egress_level_run(1, [(300, 2), (340, 3), (380, 0)])
    assert trace[150:303] == [1] * 153
    assert trace[303] == 2 and trace[302] == 1
    assert trace[342] == 2 and trace[343] == 3
    assert trace[382] == 3 and trace[383:] == [1] * (500 - 383)


@pytest.mark.parametrize("floor", [2, 3])
def test_level_at_or_below_the_floor_does_not_show(floor):
    trace = egress_level_run(floor, [(300, 1), (340, 2), (380, 0), (420, 3)])
    assert trace[1:423] == [floor] * 422
    assert trace[423:] == [3] * (500 - 423)


@pytest.mark.parametrize("floor, expected", [(0, [0, 2, 2]), (1, [1, 2, 2]), (2, [2, 2, 2]), (3, [3, 3, 3])])
def test_blocked_urgency_against_the_floor(floor, expected):
    switch = Recorded()
    switch.configure(thresholds=1 | 3 << 3 | 5 << 6, floors=[floor] + [0] * (PORTS - 1))
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink() for _ in range(PORTS)]
    sources[1].flits.extend((100 + n, Flit(0, 7)) for n in range(60))
    sources[0].flits.extend((100 + n, Flit(0, urgency)) for n, urgency in enumerate([0] * 9 + [4]))
    simulate(switch, sources, sinks, 150)
    trace = pins(switch, 0)
    assert [trace[cycle] for cycle in (112, 113, 149)] == expected


def test_floor_and_level_change_in_one_cycle():
    # The floor is loaded at edge 299 and the level 2 sampled at edge 300.
    switch = Recorded(floor_changes={300: [1] + [0] * (PORTS - 1)})
    sources = [Source() for _ in range(PORTS)]
    sinks = [Sink(pressure=[(300, 2), (400, 0)]) for _ in range(PORTS)]
    switch.configure()
    sources[1].flits.extend((100 + n, Flit(0, 7)) for n in range(400))
    sources[0].flits.extend((110 + n, Flit(0, 0)) for n in range(10))
    simulate(switch, sources, sinks, 500)
    assert pins(switch, 0)[299:305] == [0, 0, 1, 1, 2, 2]
    assert pins(switch, 0)[402:405] == [2, 1, 1]


def test_floor_register_at_once():
    switch = Switch()
    ring = RingNode(5, switch)
    assert ring_transact(ring, ring_message(5, 2, 0x0C)) == ring_message(5, 3, 0x0C, 0)
    assert ring_transact(ring, ring_message(5, 1, 0x0C, 0xFFFF1B27)) == ring_message(5, 3, 0x0C, 0x1B27)
    assert switch.floors == floor_list(0x1B27) == [3, 1, 2, 0, 3, 2, 1, 0]
    assert ring_transact(ring, ring_message(5, 2, 0x0C)) == ring_message(5, 3, 0x0C, 0x1B27)
    for address in (0x0D, 0x0E, 0x0F):
        assert ring_transact(ring, ring_message(5, 1, address, 0xFFFF)) == ring_message(5, 3, address, 0)
        assert ring_transact(ring, ring_message(5, 2, address)) == ring_message(5, 3, address, 0)
    ring.reset()
    assert ring.read(0x0C) == 0 and switch.floors == [3, 1, 2, 0, 3, 2, 1, 0]


def test_floor_register_unmapped_in_release_1_1():
    switch = Switch(release="1.1")
    ring = RingNode(5, switch)
    assert ring_transact(ring, ring_message(5, 1, 0x0C, 0xFFFF)) == ring_message(5, 3, 0x0C, 0)
    assert ring_transact(ring, ring_message(5, 2, 0x0C)) == ring_message(5, 3, 0x0C, 0)
    assert switch.floors == [0] * PORTS and not switch.config_ready
    with pytest.raises(ValueError):
        switch.configure(floors=[1] + [0] * (PORTS - 1))
    with pytest.raises(ValueError):
        Switch(release="1.0")


# FLOOR THROUGH THE HANDSHAKE

FLOORS = 0x8000 | 3 << 6 | 1                # ingress 0 at 1, 3 at 3, 7 at 2


def ready_system(release="1.2"):
    system = System(release)
    system.run_ring(12)
    assert system.copy_edges and system.switch.config_ready and system.access(2, 0x0A) == 0
    return system


def test_floor_shows_on_an_empty_ingress_two_edges_after_the_copy():
    system = ready_system()
    assert system.access(1, 0x0C, FLOORS) == FLOORS
    cleared = system.wait_config()
    edge = system.copy_edges[-1]
    assert len(system.copy_edges) == 2
    assert system.pressure[edge + 1] == [0] * PORTS
    assert system.pressure[edge + 2] == floor_list(FLOORS)
    assert all(pins == floor_list(FLOORS) for pins in system.pressure[edge + 2:])
    assert edge + 2 < cleared


@pytest.mark.parametrize("release, status", [("1.2", 2), ("1.1", 0)])
def test_status_right_behind_a_floor_write(release, status):
    system = ready_system(release)
    copies = len(system.copy_edges)
    system.messages.extend([ring_message(1, 1, 0x0C, FLOORS), ring_message(1, 2, 0x0A)])
    system.run_ring(4)
    assert [message & 0xFFFFFFFF for _, message in system.responses[-2:]] == [FLOORS if status else 0, status]
    system.wait_config()
    assert len(system.copy_edges) == copies + (status != 0)
    assert system.pressure[-1] == (floor_list(FLOORS) if status else [0] * PORTS)


def run_to_copy(system, copies, limit=100):
    for _ in range(limit * System.RING_STEPS):
        if len(system.copy_edges) >= copies:
            return system.copy_edges[copies - 1]
        system.tick()
    raise AssertionError("no copy")


def test_floor_write_at_the_edge_that_loads_the_copy():
    # The floor write is performed at the ring edge that loads the copy for
    # the thresholds written just before it.
    system = ready_system()
    system.messages.extend([ring_message(1, 1, 0x08, 0x049), ring_message(1, 1, 0x0C, FLOORS)])
    first = run_to_copy(system, 2)
    assert system.switch.thresholds == 0x049 and system.switch.floors == [0] * PORTS
    second = run_to_copy(system, 3)
    system.wait_config()
    assert len(system.copy_edges) == 3
    assert system.pressure[first:second + 2] == [[0] * PORTS] * (second + 2 - first)
    assert system.pressure[second + 2] == floor_list(FLOORS)


def test_floor_write_during_a_transfer():
    # The floor and thresholds written while the map's transfer is under way
    # follow with the next transfer and load together.
    system = ready_system()
    system.access(1, 0x02, 0x123456)
    while not system.ring.request:
        system.tick()
    assert system.access(1, 0x0C, FLOORS) == FLOORS
    assert system.access(1, 0x08, 0x049) == 0x049
    first = run_to_copy(system, 2)
    assert system.switch.maps[2] == 0x123456
    assert system.switch.floors == [0] * PORTS and system.switch.thresholds == DEFAULT_THRESHOLDS
    second = run_to_copy(system, 3)
    assert system.switch.floors == floor_list(FLOORS) and system.switch.thresholds == 0x049
    system.wait_config()
    assert len(system.copy_edges) == 3
    assert system.pressure[first:second + 2] == [[0] * PORTS] * (second + 2 - first)
    assert system.pressure[second + 2] == floor_list(FLOORS)
    assert system.pressure[-1] == floor_list(FLOORS)


def test_core_reset_clears_the_floors_until_the_reload():
    system = ready_system()
    system.access(1, 0x0C, FLOORS)
    system.wait_config()
    # The reset lasts long enough for the ring to see the reload asked.
    start = len(system.pressure)
    system.core_reset = True
    system.run_core(40)
    system.core_reset = False
    released = len(system.pressure)
    copies = len(system.copy_edges)
    assert system.pressure[start:released] == [[0] * PORTS] * 40
    assert system.access(2, 0x0A) == 2
    assert system.access(2, 0x0C) == FLOORS
    edge = run_to_copy(system, copies + 1)
    system.wait_config()
    assert system.pressure[released:edge + 2] == [[0] * PORTS] * (edge + 2 - released)
    assert system.pressure[edge + 2] == floor_list(FLOORS)
    assert system.pressure[-1] == floor_list(FLOORS)


def test_core_reset_with_the_ring_in_reset_shows_no_floor():
    system = ready_system()
    system.access(1, 0x0C, FLOORS)
    system.wait_config()
    copies = len(system.copy_edges)
    system.ring_reset = True
    system.run_ring(2)
    system.core_reset = True
    system.run_core(6)
    system.core_reset = False
    system.run_core(8)
    assert system.switch.config_ready and system.switch.reload_asked
    system.run_ring(3)
    assert len(system.copy_edges) == copies
    assert system.pressure[-1] == [0] * PORTS
    system.ring_reset = False
    assert system.access(2, 0x0C) == 0
    system.wait_config()
    assert len(system.copy_edges) == copies + 1
    assert system.pressure[-1] == [0] * PORTS


def test_ring_reset_keeps_the_floors_in_use():
    system = ready_system()
    system.access(1, 0x0C, FLOORS)
    system.wait_config()
    copies = len(system.copy_edges)
    answered = len(system.responses)
    start = len(system.pressure)
    system.ring_reset = True
    system.messages.append(ring_message(1, 1, 0x0C, 0x5555))
    system.run_ring(3)
    system.ring_reset = False
    assert len(system.responses) == answered
    assert system.access(2, 0x0C) == 0
    assert system.access(2, 0x0A) == 0
    assert len(system.copy_edges) == copies
    assert system.switch.floors == floor_list(FLOORS)
    assert all(pins == floor_list(FLOORS) for pins in system.pressure[start:])

    # any write then carries every working register, floors of 0 included
    system.access(1, 0x02, 0x123456)
    system.wait_config()
    edge = system.copy_edges[-1]
    assert len(system.copy_edges) == copies + 1
    assert system.pressure[edge + 1] == floor_list(FLOORS)
    assert system.pressure[edge + 2] == [0] * PORTS
    assert system.switch.maps[2] == 0x123456


def test_handshake_gives_release_1_1_without_floor_writes():
    traces = []
    for release in ("1.1", "1.2"):
        system = ready_system(release)
        for address, data in ((0x08, 0x049), (0x03, 0x123456), (0x0D, 7)):
            system.access(1, address, data)
        system.wait_config()
        system.core_reset = True
        system.run_core(6)
        system.core_reset = False
        system.wait_config()
        traces.append((system.pressure, system.copy_edges, system.responses, system.switch.thresholds,
                       system.switch.maps))
    assert traces[0] == traces[1]
