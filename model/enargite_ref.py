from collections import deque
from dataclasses import dataclass

PORTS = 8
QUEUE_DEPTH = 64
WINDOW = 4
STAGE_DEPTH = 6
CREDIT_START_DELAY = 32
IDENTITY_MAP = 0xFAC688
DEFAULT_THRESHOLDS = 2 | 4 << 3 | 6 << 6
SWITCH_ID = 0x454E5357
RELEASES = ("1.1", "1.2")
DEFAULT_RELEASE = "1.2"


@dataclass
class Flit:
    dest: int
    urgency: int
    tag: int = 0
    data: int = 0

    def pack(self):
        return self.data | self.dest << 256 | self.urgency << 259 | self.tag << 262

    @classmethod
    def unpack(cls, word):
        return cls(word >> 256 & 7, word >> 259 & 7, word >> 262 & 0x3FFFFF, word & (1 << 256) - 1)


@dataclass
class Entry:
    flit: Flit
    mapped: int
    cycle: int                # cycle the flit was on the ingress port (E0)


@dataclass
class Allowance:
    count: int                # flits bound for the egress among the allowed positions
    urgency: int              # effective urgency of the first of them
    run: int                  # later ones at that urgency, at most 3


def map_entry(word, raw):
    return word >> 3 * raw & 7


def threshold_list(word):
    return [word & 7, word >> 3 & 7, word >> 6 & 7]


def floor_list(word):
    return [word >> 2 * n & 3 for n in range(PORTS)]


class Ingress:
    def __init__(self, number):
        self.queue = deque()
        self.depth = 0                      # allowed positions of the window
        self.suspended = False
        self.hold_off = 0                   # edges still held to the head's run
        self.lfsr = number + 1              # x^5 + x^3 + 1
        self.allow = [None] * PORTS         # request register (E1), one Allowance per egress
        self.grant = 0                      # grant register (E4), one bit per egress
        self.send = None                    # send register (E5)
        self.pending = QUEUE_DEPTH          # credits not yet returned
        self.credit = False                 # ingN_credit
        self.status = None                  # head egress and blocked urgency, registered for the lane
        self.blocked_level = 0              # promotion lane registers
        self.lane = 0                       # lane pressure register (E3)
        self.pressure = 0                   # ingN_pressure

    def outstanding(self):
        return QUEUE_DEPTH - len(self.queue) - self.pending

    def effective(self, position):
        return max((entry.mapped for entry in list(self.queue)[position:]), default=0)

    def head_group(self):
        """Flits from the head onwards bound for the head's egress, within the window."""
        run = 0
        for entry in list(self.queue)[:WINDOW]:
            if entry.flit.dest != self.queue[0].flit.dest:
                break
            run += 1
        return run


class Partition:
    def __init__(self):
        self.allow = [None] * PORTS         # registered allowance of each ingress (E2)
        self.older = [[row < column for column in range(PORTS)] for row in range(PORTS)]
        self.line = [None] * 4              # granted ingress, 0 is the grant register (E3)
        self.head = None                    # registered ingress head (E6)
        self.staging = deque()
        self.credit = 0
        self.returned = False               # egr_credit registered at the pin
        self.out = None                     # egress register (E7)
        self.egress_pressure = 0
        self.pressure = 0                   # port_pressure


class Switch:
    """Core clock domain of the switch, one call of step() per core cycle."""

    def __init__(self, stage_depth=STAGE_DEPTH, release=DEFAULT_RELEASE):
        if release not in RELEASES:
            raise ValueError(f"release {release} is not one of {', '.join(RELEASES)}")
        self.release = release
        self.stage_depth = stage_depth

        # synchronizers into core_clk and the snapshot registers, which have no reset
        self.request_sync = [False, False]
        self.ring_sync = [True, True]
        self.snapshot = [0] * 32
        self.reset()

    def reset(self):
        self.ingress = [Ingress(i) for i in range(PORTS)]
        self.partition = [Partition() for _ in range(PORTS)]
        self.maps = [IDENTITY_MAP] * PORTS
        self.thresholds = DEFAULT_THRESHOLDS
        self.floors = [0] * PORTS           # floors in use, release 1.2
        self.config_ready = False
        self.request_last = False           # configuration handshake, core side
        self.config_load = False
        self.acknowledge = False            # cfg_ack
        self.reload_asked = True            # cfg_reload
        self.loaded = False                 # the last edge loaded the shadows
        self.cycle = 0
        self.flits_in = [0] * PORTS
        self.promoted = [0] * PORTS
        self.flits_out = [0] * PORTS
        self.stalls = [0] * PORTS
        self.errors = []

    def configure(self, maps=None, thresholds=None, floors=None):
        """Copy at the edge that ended the last step, as edge L of the specification."""
        self._load(maps, thresholds, floors)
        self.config_ready = True

    def _load(self, maps, thresholds, floors):
        if maps is not None:
            self.maps = list(maps)
        if thresholds is not None:
            self.thresholds = thresholds
        if floors is not None:
            if self.release == "1.1" and any(floors):
                raise ValueError("release 1.1 has no pressure floor")
            self.floors = list(floors)

    def counters(self):
        return self.flits_in + self.promoted + self.flits_out + self.stalls

    # CLOCK EDGE

    def step(self, flits=None, egress_credit=None, egress_pressure=None, ring=None):
        """ring holds cfg_req, the transfer copy and ring_rst_n as this edge samples them, or None
        where the configuration comes through configure()."""
        flits = flits or [None] * PORTS
        egress_credit = egress_credit or [False] * PORTS
        egress_pressure = egress_pressure or [0] * PORTS

        requests = [ingress.allow for ingress in self.ingress]
        sends = [ingress.send for ingress in self.ingress]
        grants = [sum(1 << j for j in range(PORTS) if self.partition[j].line[0] == i) for i in range(PORTS)]
        port_pressure = [partition.pressure for partition in self.partition]

        for i in range(PORTS):
            self._ingress_edge(i, flits[i], grants[i], port_pressure)
        for j in range(PORTS):
            self._partition_edge(j, requests, sends, egress_credit[j], egress_pressure[j])
        if ring is not None:
            self.handshake_edge(*ring)
        self.cycle += 1
        return ([partition.out for partition in self.partition],
                [ingress.credit for ingress in self.ingress],
                [ingress.pressure for ingress in self.ingress])

    def _ingress_edge(self, i, flit, grant, port_pressure):
        ingress = self.ingress[i]
        queue = ingress.queue
        returnable = ingress.pending > 0

        # pressure lane and output register
        # The blocked urgency takes one register more than the egress pressure,
        # which alone has a latency limit. The floor in use joins at the lane
        # register, for an empty ingress too.
        ingress.pressure = ingress.lane
        lane = 0
        level = 0
        if ingress.status is not None:
            head_dest, blocked = ingress.status
            lane = max(port_pressure[head_dest], ingress.blocked_level)
            if blocked is not None:
                level = sum(blocked >= threshold for threshold in threshold_list(self.thresholds))
        ingress.lane = max(lane, self.floors[i])
        ingress.blocked_level = level
        ingress.status = None
        if queue:
            blocked = max(entry.mapped for entry in list(queue)[1:]) if len(queue) >= 2 else None
            ingress.status = (queue[0].flit.dest, blocked)

        # send or waste
        # Only the head can leave. A grant from any other egress, or a second
        # grant in the same edge, is wasted and suspends the ingress.
        ingress.send = None
        sent = bool(queue) and bool(ingress.grant >> queue[0].flit.dest & 1)
        wasted = ingress.grant & ~((1 << queue[0].flit.dest) if sent else 0) != 0
        if sent:
            head = queue.popleft()
            if max([head.mapped] + [entry.mapped for entry in queue]) > head.mapped:
                self.promoted[i] += 1
            ingress.send = head
            ingress.pending += 1
            ingress.depth = max(ingress.depth - 1, 0)

        # suspension and hold-off
        ending = ingress.suspended and sent and not wasted
        if wasted:
            ingress.suspended = True
        elif sent:
            ingress.suspended = False
        if ending:
            ingress.hold_off = self._hold_off_draw(ingress)
        ingress.lfsr = (ingress.lfsr << 1 & 0x1F) | ((ingress.lfsr >> 4 ^ ingress.lfsr >> 2) & 1)

        # arriving flit
        held = len(queue)
        if flit is not None:
            if ingress.outstanding() > 0:
                queue.append(Entry(flit, map_entry(self.maps[i], flit.urgency), self.cycle))
                self.flits_in[i] += 1
            else:
                self.errors.append((self.cycle, i, "flit with no credit outstanding"))

        # depth
        window = min(WINDOW, len(queue))
        if window == 0:
            ingress.depth = 0
        elif ingress.suspended or ingress.hold_off > 0:
            ingress.depth = ingress.head_group()
            if not ingress.suspended:
                ingress.hold_off -= 1
        else:
            ingress.depth = 1 if ingress.depth == 0 else min(ingress.depth + 1, window)
            ingress.depth = max(ingress.depth, ingress.head_group())

        # allowance for each egress
        # A held flit's effective urgency is taken over the flits held before
        # the edge, and an arriving flit counts at its own mapped urgency.
        allow = [None] * PORTS
        for position in range(ingress.depth):
            entry = queue[position]
            level = entry.mapped if position >= held else max(e.mapped for e in list(queue)[position:held])
            request = allow[entry.flit.dest]
            if request is None:
                allow[entry.flit.dest] = Allowance(1, level, 0)
            else:
                request.count += 1
                if level == request.urgency:
                    request.run = min(request.run + 1, 3)
        ingress.allow = allow

        # grant register and credit return
        ingress.grant = grant
        started = self.cycle >= CREDIT_START_DELAY and self.config_ready
        ingress.credit = started and returnable
        if ingress.credit:
            ingress.pending -= 1

    def hold_reset(self, ring):
        """One edge with the logic in core reset, which the synchronizers ignore."""
        self.reset()
        self.request_sync = [ring[0], self.request_sync[0]]
        self.ring_sync = [ring[2], self.ring_sync[0]]
        return [None] * PORTS, [False] * PORTS, [0] * PORTS

    def handshake_edge(self, request, transfer, ring_running):
        """Core side of the configuration handshake at one edge."""
        seen = self.request_sync[1]
        running = self.ring_sync[1]
        self.loaded = self.config_load
        if self.config_load:
            self._load(*transfer)
        self.config_ready = self.config_ready or self.config_load or not running
        self.acknowledge = seen and (self.acknowledge or self.config_load)
        self.reload_asked = self.reload_asked and not self.config_load
        self.config_load = seen and not self.request_last
        self.request_last = seen
        self.request_sync = [request, self.request_sync[0]]
        self.ring_sync = [ring_running, self.ring_sync[0]]

    def _hold_off_draw(self, ingress):
        # The seeds of ingresses 0, 1 and 3 lie one step apart on the LFSR's
        # cycle, so the ingress number is mixed in to part such neighbours.
        return (ingress.lfsr ^ self.ingress.index(ingress)) & 7

    def _partition_edge(self, j, requests, sends, credit_pulse, egress_pressure):
        partition = self.partition[j]

        # arbitration on the registered allowances
        # Grants of the last three edges are not yet in a registered allowance.
        winner = None
        # A grant that its ingress did not use is freed at its landing edge.
        in_flight = sum(granted is not None for granted in partition.line[:3]) + (partition.head is not None)
        if len(partition.staging) + in_flight + 1 <= self.stage_depth:
            level = {}
            for i in range(PORTS):
                request = partition.allow[i]
                unseen = sum(granted == i for granted in partition.line[:3])
                if request is not None and request.count > unseen:
                    level[i] = request.urgency if unseen <= request.run else 0
            if level:
                top = max(level.values())
                candidates = [i for i in level if level[i] == top]
                winner = next(i for i in candidates
                              if all(k == i or partition.older[i][k] for k in candidates))

        # landing (E7) and registered head (E6)
        landing = partition.head
        if landing is not None:
            assert partition.line[3] is not None, "landing without a grant"
        partition.head = None
        for i in range(PORTS):
            if sends[i] is not None and sends[i].flit.dest == j:
                assert partition.line[2] == i, "flit arrived without its grant"
                partition.head = sends[i]

        # grant delay line and age matrix
        partition.line = [winner] + partition.line[:-1]
        if winner is not None:
            for k in range(PORTS):
                if k != winner:
                    partition.older[winner][k] = False
                    partition.older[k][winner] = True

        # pressure
        starving = 3 if partition.credit == 0 and partition.staging else 0
        partition.pressure = max(partition.egress_pressure, starving)
        partition.egress_pressure = egress_pressure

        # egress register, staging bypassed when empty
        waiting = bool(partition.staging) or landing is not None
        partition.out = None
        if partition.credit > 0:
            if partition.staging:
                partition.out = partition.staging.popleft()
            elif landing is not None:
                partition.out, landing = landing, None
        if landing is not None:
            partition.staging.append(landing)
            assert len(partition.staging) <= self.stage_depth, "staging overflow"
        if waiting and partition.credit == 0:
            self.stalls[j] += 1
        if partition.out is not None:
            self.flits_out[j] += 1
            partition.credit -= 1
        if partition.returned:
            partition.credit += 1
        partition.returned = credit_pulse
        assert partition.credit <= QUEUE_DEPTH, "egress credit above the partner buffer"

        # allowance registers (E2)
        partition.allow = [allow[j] for allow in requests]


class RingNode:
    """Ring clock domain, one call of step() per ring cycle.

    With handshake False a transfer completes at once, in the ring cycle of
    the write. With handshake True the ring side of the four-phase handshake
    runs, and System steps the core side with it."""

    def __init__(self, node_id, switch, handshake=False):
        self.node_id = node_id
        self.switch = switch
        self.handshake = handshake
        self.transfer = None                # transfer copy, no reset
        self.acknowledge_sync = [False, False]
        self.reload_sync = [False, False]
        self.reset()

    def reset(self):
        self.maps = [IDENTITY_MAP] * PORTS
        self.thresholds = DEFAULT_THRESHOLDS
        self.floor = 0                      # PRESS_FLOOR, release 1.2
        self.dirty = False
        self.loading = False
        self.request = False                # cfg_req
        self.written = False
        self.out = None

    def has_floor(self):
        return self.switch.release != "1.1"

    def working(self):
        return list(self.maps), self.thresholds, floor_list(self.floor) if self.has_floor() else None

    def reload(self):
        self.switch.configure(*self.working())

    def status(self):
        busy = self.dirty or self.reload_sync[1] or self.loading or self.request or self.acknowledge_sync[1]
        return 2 if busy else 0

    def read(self, address):
        if address < 8:
            return self.maps[address]
        if address == 0x08:
            return self.thresholds
        if address == 0x0A:
            return self.status()
        if address == 0x0B:
            return SWITCH_ID
        if address == 0x0C and self.has_floor():
            return self.floor
        if 0x10 <= address < 0x30:
            return self.switch.snapshot[address - 0x10]
        return 0

    def write(self, address, data):
        if address < 8:
            self.maps[address] = data & 0xFFFFFF
            self._mark()
        elif address == 0x08:
            self.thresholds = data & 0x1FF
            self._mark()
        elif address == 0x0C and self.has_floor():
            self.floor = data & 0xFFFF
            self._mark()
        elif address == 0x09 and data & 1:
            self.switch.snapshot = [value & 0xFFFFFFFF for value in self.switch.counters()]

    def _mark(self):
        self.written = True
        if not self.handshake:
            self.reload()

    def step(self, message=None, core=(False, False)):
        """core holds cfg_ack and cfg_reload as this ring edge samples them."""
        acknowledge_seen = self.acknowledge_sync[1]
        reload_seen = self.reload_sync[1]

        # transfer copy
        # It takes the working registers from before a write at this edge, so
        # such a write waits for the next transfer.
        start = (self.handshake and not (self.loading or self.request or acknowledge_seen)
                 and (self.dirty or reload_seen))
        if start:
            self.transfer = self.working()

        # message
        out = self.out
        self.out = None
        self.written = False
        if message is not None:
            node = message >> 42 & 0x3F
            op = message >> 40 & 3
            address = message >> 32 & 0xFF
            data = message & 0xFFFFFFFF
            if node == self.node_id and op in (1, 2):
                if op == 1:
                    self.write(address, data)
                self.out = self.node_id << 42 | 3 << 40 | address << 32 | self.read(address)
            else:
                self.out = message

        # handshake, ring side
        if self.handshake:
            self.dirty = self.written or (self.dirty and not start)
            self.request = self.loading or (self.request and not acknowledge_seen)
            self.loading = start
        self._sample(core)
        return out

    def hold_reset(self, core=(False, False)):
        """One ring edge in ring reset. An incoming message is lost."""
        self.reset()
        self._sample(core)
        return None

    def _sample(self, core):
        self.acknowledge_sync = [core[0], self.acknowledge_sync[0]]
        self.reload_sync = [core[1], self.reload_sync[0]]


def ring_message(node, op, address, data=0):
    return node << 42 | op << 40 | address << 32 | data


class System:
    """Core and ring domains together, joined by the configuration handshake.

    Time counts in steps of 0.3125 ns, so a core cycle takes 3 steps and a
    ring cycle 32. No traffic runs, so every ingress is empty."""

    CORE_STEPS = 3
    RING_STEPS = 32

    def __init__(self, release=DEFAULT_RELEASE, node_id=1, ring_phase=1):
        self.switch = Switch(release=release)
        self.ring = RingNode(node_id, self.switch, handshake=True)
        self.node_id = node_id
        self.ring_phase = ring_phase
        self.time = 0
        self.core_reset = False             # as the logic sees them, after the synchronizers
        self.ring_reset = False
        self.messages = deque()
        self.responses = []                 # (core edges so far, message)
        self.pressure = []                  # ingN_pressure after each core edge
        self.copy_edges = []                # core edges that loaded the shadows

    def tick(self):
        core_edge = self.time % self.CORE_STEPS == 0
        ring_edge = self.time % self.RING_STEPS == self.ring_phase

        # Both edges sample what crosses before either one changes it.
        to_core = (self.ring.request, self.ring.transfer, not self.ring_reset)
        to_ring = (self.switch.acknowledge, self.switch.reload_asked)

        if core_edge:
            if self.core_reset:
                outputs = self.switch.hold_reset(to_core)
            else:
                outputs = self.switch.step(ring=to_core)
                if self.switch.loaded:
                    self.copy_edges.append(len(self.pressure))
            self.pressure.append(outputs[2])
        if ring_edge:
            message = self.messages.popleft() if self.messages else None
            if self.ring_reset:
                self.ring.hold_reset(to_ring)
            else:
                out = self.ring.step(message, to_ring)
                if out is not None:
                    self.responses.append((len(self.pressure), out))
        self.time += 1

    def run_core(self, cycles):
        end = len(self.pressure) + cycles
        while len(self.pressure) < end:
            self.tick()

    def run_ring(self, cycles):
        for _ in range(cycles * self.RING_STEPS):
            self.tick()

    def access(self, op, address, data=0, limit=8):
        """Sends one message to this node and returns its response."""
        self.messages.append(ring_message(self.node_id, op, address, data))
        seen = len(self.responses)
        for _ in range(limit * self.RING_STEPS):
            self.tick()
            if len(self.responses) > seen:
                return self.responses[-1][1] & 0xFFFFFFFF
        raise AssertionError(f"no response to the access of address {address:#04x}")

    def wait_config(self, limit=40):
        """Reads STATUS until bit 1 is clear, and returns the core edges run by its response."""
        for _ in range(limit):
            if not self.access(2, 0x0A) & 2:
                return self.responses[-1][0]
        raise AssertionError("configuration transfer did not finish")


# TRAFFIC

class Source:
    """Upstream link partner: sends its flits in order whenever it holds a credit."""

    def __init__(self, flits=()):
        self.flits = deque(flits)     # (earliest cycle, Flit)
        self.credits = 0
        self.returned = 0

    def offer(self, cycle):
        if self.credits > 0 and self.flits and self.flits[0][0] <= cycle:
            self.credits -= 1
            return self.flits.popleft()[1]
        return None


class Sink:
    """Downstream link partner: returns its 64 credits from cycle 32, then one a cycle after each flit arrives."""

    def __init__(self, start=CREDIT_START_DELAY, pressure=()):
        self.initial = QUEUE_DEPTH
        self.start = start
        self.freed = deque()
        self.received = []
        self.pressure_changes = sorted(pressure)     # (cycle, level)

    def credit(self, cycle):
        if cycle < self.start:
            return False
        if self.initial > 0:
            self.initial -= 1
            return True
        if self.freed and self.freed[0] <= cycle:
            self.freed.popleft()
            return True
        return False

    def pressure(self, cycle):
        return max([(start, level) for start, level in self.pressure_changes if start <= cycle],
                   default=(0, 0))[1]

    def receive(self, cycle, entry):
        self.received.append((cycle, entry))
        self.freed.append(cycle + 1)


def simulate(switch, sources, sinks, cycles):
    """Runs the switch from its first cycle after reset and returns ingN_pressure for each cycle."""
    returned = [False] * PORTS
    pressure_trace = [[0] * PORTS]
    for cycle in range(cycles):
        flits = [sources[i].offer(cycle) for i in range(PORTS)]
        for i in range(PORTS):
            if returned[i]:
                sources[i].credits += 1
        credits = [sinks[j].credit(cycle) for j in range(PORTS)]
        pressures = [sinks[j].pressure(cycle) for j in range(PORTS)]
        egress, returned, pressure = switch.step(flits, credits, pressures)
        for j in range(PORTS):
            if egress[j] is not None:
                sinks[j].receive(cycle + 1, egress[j])
        pressure_trace.append(pressure)
    return pressure_trace
