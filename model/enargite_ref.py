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
        self.lane = 0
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

    def __init__(self, stage_depth=STAGE_DEPTH):
        self.stage_depth = stage_depth
        self.reset()

    def reset(self):
        self.ingress = [Ingress(i) for i in range(PORTS)]
        self.partition = [Partition() for _ in range(PORTS)]
        self.maps = [IDENTITY_MAP] * PORTS
        self.thresholds = DEFAULT_THRESHOLDS
        self.config_ready = False
        self.cycle = 0
        self.flits_in = [0] * PORTS
        self.promoted = [0] * PORTS
        self.flits_out = [0] * PORTS
        self.stalls = [0] * PORTS
        self.snapshot = [0] * 32
        self.errors = []

    def configure(self, maps=None, thresholds=None):
        if maps is not None:
            self.maps = list(maps)
        if thresholds is not None:
            self.thresholds = thresholds
        self.config_ready = True

    def counters(self):
        return self.flits_in + self.promoted + self.flits_out + self.stalls

    # CLOCK EDGE

    def step(self, flits=None, egress_credit=None, egress_pressure=None):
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
        # which alone has a latency limit.
        ingress.pressure = ingress.lane
        ingress.lane = 0
        level = 0
        if ingress.status is not None:
            head_dest, blocked = ingress.status
            ingress.lane = max(port_pressure[head_dest], ingress.blocked_level)
            if blocked is not None:
                level = sum(blocked >= threshold for threshold in threshold_list(self.thresholds))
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
    """Ring clock domain, one call of step() per ring cycle."""

    def __init__(self, node_id, switch):
        self.node_id = node_id
        self.switch = switch
        self.reset()

    def reset(self):
        self.maps = [IDENTITY_MAP] * PORTS
        self.thresholds = DEFAULT_THRESHOLDS
        self.out = None

    def reload(self):
        self.switch.configure(self.maps, self.thresholds)

    def read(self, address):
        if address < 8:
            return self.maps[address]
        if address == 0x08:
            return self.thresholds
        if address == 0x0B:
            return SWITCH_ID
        if 0x10 <= address < 0x30:
            return self.switch.snapshot[address - 0x10]
        return 0

    def write(self, address, data):
        if address < 8:
            self.maps[address] = data & 0xFFFFFF
            self.reload()
        elif address == 0x08:
            self.thresholds = data & 0x1FF
            self.reload()
        elif address == 0x09 and data & 1:
            self.switch.snapshot = [value & 0xFFFFFFFF for value in self.switch.counters()]

    def step(self, message=None):
        out = self.out
        self.out = None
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
        return out


def ring_message(node, op, address, data=0):
    return node << 42 | op << 40 | address << 32 | data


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
