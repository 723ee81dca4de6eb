# ---------------------------------------------------------------
# ussch_model.py    Transaction-level reference model of ussch
# ---------------------------------------------------------------

import copy
from collections import deque

FLOWS = 512
PRIORITIES = 8
TABLE_WORDS = 256
IE_LIMIT = 253
RECORD_SIZE = 16
BACKLOG_MAX = (1 << 20) - 1
COUNTER_MAX = 0xFFFF

START_CODE = 0xC5
RESPONSE_CODE = 0x5C
IUC_OF_PROFILE = (5, 6, 9, 10)

# Opcodes and payload lengths
REG_WRITE = 1
REG_READ = 2
QOS_WRITE = 3
QOS_READ = 4
STATE_READ = 5
CAP_WRITE = 6
CAP_READ = 7
PAYLOAD_LENGTH = {REG_WRITE: 1, REG_READ: 0, QOS_WRITE: 2, QOS_READ: 0,
                  STATE_READ: 0, CAP_WRITE: 2, CAP_READ: 0}

# Register map
ID = 0x000
CTRL = 0x001
MAP_PERIOD = 0x002
MAP_NEXT = 0x003
MAP_MINISLOTS = 0x004
REGIONS = 0x005
FRAME_LEN = 0x006
DEFICIT_MAX = 0x007
STATUS = 0x008
TS_LAST = 0x009
MAP_COUNT = 0x00A
REQ_DROPS = 0x00B
CFG_ERRORS = 0x00C
ID_VALUE = 0x55C40001
WRITE_MASK = {CTRL: 0x7, MAP_PERIOD: 0xFFFF, MAP_NEXT: 0xFFFFFFFF,
              MAP_MINISLOTS: 0xFFF, REGIONS: 0xFFFF, FRAME_LEN: 0x1FF,
              DEFICIT_MAX: 0xFFFF}
READ_ONLY = (ID, STATUS, TS_LAST, MAP_COUNT, REQ_DROPS, CFG_ERRORS)

# Status codes
EXECUTED = 0
FORMAT_ERROR = 1
OPCODE_ERROR = 2
ADDRESS_ERROR = 3


# ---------------------------------------------------------------
# Field helpers
# ---------------------------------------------------------------

def make_qos(sid=0, priority=0, profile=0, enable=1, rate=0, burst=0,
             quantum=0):
    return ((sid & 0x3FFF) << 50 | (priority & 7) << 47
            | (profile & 3) << 45 | (enable & 1) << 44
            | (rate & 0xFFFF) << 28 | (burst & 0xFFFF) << 12
            | (quantum & 0xFFF))


def qos_fields(word):
    return {"sid": word >> 50 & 0x3FFF, "priority": word >> 47 & 7,
            "profile": word >> 45 & 3, "enable": word >> 44 & 1,
            "rate": word >> 28 & 0xFFFF, "burst": word >> 12 & 0xFFFF,
            "quantum": word & 0xFFF}


def make_request(flow, size, upper=0):
    return (upper << 25) | (flow & 0x1FF) << 16 | (size & 0xFFFF)


def make_capacity(values):
    word = 0
    for profile, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * profile)
    return word


def make_ie(sid, iuc, offset):
    return (sid & 0x3FFF) << 18 | (iuc & 0xF) << 14 | (offset & 0x3FFF)


def header(opcode, length, address, start=START_CODE):
    return (start & 0xFF) << 24 | (opcode & 0xF) << 20 \
        | (length & 0xF) << 16 | (address & 0xFFFF)


def is_dropped(word):
    return (word & 0xFFFF) == 0 or (word >> 25) != 0


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# ---------------------------------------------------------------
# Flow state
# ---------------------------------------------------------------

class Flow:
    __slots__ = ("backlog", "credit", "deficit", "listed")

    def __init__(self):
        self.backlog = 0
        self.credit = 0
        self.deficit = 0
        self.listed = 0

    def key(self):
        return (self.backlog, self.credit, self.deficit, self.listed)

    def word_a(self):
        return (self.backlog & 0xFFFFF) << 12 | (self.deficit & 0xFFF)

    def word_b(self):
        return ((self.credit & 0xFFFFF) << 12
                | (self.deficit >> 12 & 0xF) << 8 | (self.listed & 1) << 7)


class Grant:
    __slots__ = ("flow", "size", "offset", "minislots", "profile", "second",
                 "sequence", "sid")

    def __init__(self, flow, size, offset, minislots, profile, second,
                 sequence, sid):
        self.flow = flow
        self.size = size
        self.offset = offset
        self.minislots = minislots
        self.profile = profile
        self.second = second
        self.sequence = sequence
        self.sid = sid

    def descriptor(self):
        return ((self.sequence & 0xFF) << 56 | (self.second & 1) << 55
                | (self.profile & 3) << 53 | (self.flow & 0x1FF) << 44
                | (self.minislots & 0x3FFF) << 30
                | (self.offset & 0x3FFF) << 16 | (self.size & 0xFFFF))


class MapResult:
    def __init__(self):
        self.sequence = 0
        self.timestamp = 0
        self.minislots = 0
        self.ies = []
        self.grants = []
        self.closed = False
        self.visits = []
        self.returns = []

    def beats(self):
        words = [(self.sequence & 0xFF) << 56 | (self.minislots & 0xFFFF) << 32
                 | (self.timestamp & 0xFFFFFFFF)]
        for index in range(0, len(self.ies), 2):
            low = self.ies[index]
            high = self.ies[index + 1] if index + 1 < len(self.ies) else 0
            words.append(high << 32 | low)
        return words

    def stream(self):
        """Beats with their map_first and map_last flags"""
        words = self.beats()
        return [(index == 0, index == len(words) - 1, word)
                for index, word in enumerate(words)]

    def descriptors(self):
        return [grant.descriptor() for grant in self.grants]


# ---------------------------------------------------------------
# Block model
# ---------------------------------------------------------------

class Ussch:
    def __init__(self):
        self.capacity = [None] * TABLE_WORDS
        self.reset()

    # Core reset and initialization sweep
    def reset(self):
        self.qos = [0] * FLOWS
        self.flows = [Flow() for _ in range(FLOWS)]
        self.lists = [[deque(), deque()] for _ in range(PRIORITIES)]
        self.toggle = [0] * PRIORITIES
        self.registers = {CTRL: 0, MAP_PERIOD: 0, MAP_NEXT: 0,
                          MAP_MINISLOTS: 0, REGIONS: 0, FRAME_LEN: 0x100,
                          DEFICIT_MAX: 0xFFFF}
        self.record = []
        self.ts_valid = 0
        self.ts_last = 0
        self.sequence = 0
        self.map_count = 0
        self.req_drops = 0
        self.cfg_errors = 0

    def snapshot(self):
        return (tuple(flow.key() for flow in self.flows),
                tuple(tuple(tuple(sub) for sub in prio) for prio in self.lists),
                tuple(self.toggle), tuple(self.record))

    # Eligibility and pushes
    def eligible(self, index):
        flow = self.flows[index]
        fields = qos_fields(self.qos[index])
        return fields["enable"] == 1 and flow.backlog > 0 and flow.credit >> 4 > 0

    def push(self, index):
        priority = qos_fields(self.qos[index])["priority"]
        if self.toggle[priority] is None:
            raise ValueError("push to priority %d, whose sub-list order is "
                             "unknown" % priority)
        self.lists[priority][self.toggle[priority]].append(index)
        self.toggle[priority] ^= 1
        self.flows[index].listed = 1

    def settle(self, index):
        if self.flows[index].listed == 0 and self.eligible(index):
            self.push(index)

    # Requests
    def request(self, word):
        if is_dropped(word):
            self.req_drops = min(self.req_drops + 1, COUNTER_MAX)
            return False
        index = word >> 16 & 0x1FF
        flow = self.flows[index]
        flow.backlog = min(flow.backlog + (word & 0xFFFF), BACKLOG_MAX)
        self.settle(index)
        return True

    # Refill sweep
    def refill(self):
        for index in range(FLOWS):
            fields = qos_fields(self.qos[index])
            flow = self.flows[index]
            flow.credit = min(flow.credit + fields["rate"], fields["burst"] * 16)
            self.settle(index)

    # Returns from the packer
    def give_back(self, index, size, second):
        fields = qos_fields(self.qos[index])
        flow = self.flows[index]
        flow.backlog = min(flow.backlog + size, BACKLOG_MAX)
        flow.credit = min(flow.credit + size * 16, fields["burst"] * 16)
        if not second:
            flow.deficit = min(flow.deficit + size,
                               self.registers[DEFICIT_MAX])
        self.settle(index)

    # Visit of one popped flow
    def visit(self, index, second):
        fields = qos_fields(self.qos[index])
        flow = self.flows[index]
        if not self.eligible(index):
            flow.listed = 0
            return 0
        size = min(flow.backlog, flow.credit >> 4)
        if not second:
            size = min(size, flow.deficit + fields["quantum"])
        flow.backlog -= size
        flow.credit -= size * 16
        if not second:
            flow.deficit = min(flow.deficit + fields["quantum"] - size,
                               self.registers[DEFICIT_MAX])
        if flow.backlog == 0:
            flow.deficit = 0
        if self.eligible(index):
            self.push(index)
        else:
            flow.listed = 0
        return size

    # Pass-1 visit of a recorded flow, which pops nothing
    def visit_recorded(self, index):
        fields = qos_fields(self.qos[index])
        flow = self.flows[index]
        size = 0
        if self.eligible(index):
            size = min(flow.backlog, flow.credit >> 4,
                       flow.deficit + fields["quantum"])
            flow.backlog -= size
            flow.credit -= size * 16
            flow.deficit = min(flow.deficit + fields["quantum"] - size,
                               self.registers[DEFICIT_MAX])
            if flow.backlog == 0:
                flow.deficit = 0
        pushed = not flow.listed and self.eligible(index)
        if pushed:
            self.push(index)
        return size, pushed

    # Popped flow already visited from the record in this MAP
    def skip(self, index):
        if self.eligible(index):
            self.push(index)
            return True
        self.flows[index].listed = 0
        return False

    # Capacity table
    def cumulative(self, minislot, profile, frame, total):
        if minislot < 0:
            return 0
        word = self.capacity[minislot % frame]
        if word is None:
            raise ValueError("capacity word %d not written" % (minislot % frame))
        return (minislot // frame) * total + (word >> (16 * profile) & 0xFFFF)

    # Timestamp sample
    def sample(self, value):
        value &= 0xFFFFFFFF
        previous = self.ts_last
        first = self.ts_valid == 0
        self.ts_valid = 1
        self.ts_last = value
        refill = False
        if self.registers[CTRL] & 2 and not first \
                and (value >> 10 & 1) != (previous >> 10 & 1):
            refill = True
        return refill, self.due()

    def due(self, take=True):
        """MAP start, if one is due and CTRL bit 2 does not hold it back.
        A start held back is made when the bit is cleared."""
        registers = self.registers
        if not self.ts_valid or registers[CTRL] & 5 != 1 \
                or signed32(self.ts_last - registers[MAP_NEXT]) < 0:
            return None
        start = registers[MAP_NEXT]
        if take:
            registers[MAP_NEXT] = (start + registers[MAP_PERIOD]) \
                & 0xFFFFFFFF
        return start

    # MAP build: walk, grants, packing
    def build_map(self, timestamp, extra=0, between=None):
        """Builds one MAP. extra is the number of pops and record visits
        still in flight when the MAP closes, whose grants are returned
        whole. between, if given, runs on the model after pass 1."""
        result = MapResult()
        result.sequence = self.sequence
        result.timestamp = timestamp
        total_minislots = self.registers[MAP_MINISLOTS]
        result.minislots = total_minislots
        contention = self.registers[REGIONS] & 0xFF
        ranging = self.registers[REGIONS] >> 8 & 0xFF
        frame = self.registers[FRAME_LEN]
        if contention:
            result.ies.append(make_ie(0x3FFF, 1, 0))
        if ranging:
            result.ies.append(make_ie(0x3FFF, 3, contention))
        start = contention + ranging
        totals = None
        late = 0
        recorded = set()

        def in_flight():
            nonlocal late
            if not result.closed:
                return True
            if late >= extra:
                return False
            late += 1
            return True

        def place(index, size, second, priority):
            nonlocal start, totals
            if size == 0:
                return
            if result.closed:
                result.returns.append((index, size, second, priority))
                return
            fields = qos_fields(self.qos[index])
            profile = fields["profile"]
            if totals is None:
                totals = [self.cumulative(frame - 1, p, frame, 0)
                          for p in range(4)]
            total = totals[profile]
            base = self.cumulative(start - 1, profile, frame, total)
            count = 1
            while self.cumulative(start + count - 1, profile, frame,
                                  total) - base < size:
                count += 1
            placed = size
            if start + count > total_minislots:
                count = total_minislots - start
                placed = self.cumulative(total_minislots - 1, profile, frame,
                                         total) - base
            grant = Grant(index, placed, start, count, profile, second,
                          result.sequence, fields["sid"])
            result.grants.append(grant)
            result.ies.append(make_ie(fields["sid"], IUC_OF_PROFILE[profile],
                                      start))
            start += count
            if placed < size:
                result.returns.append((index, size - placed, second, None))
            if start >= total_minislots \
                    or len(result.grants) >= IE_LIMIT:
                result.closed = True

        def note(index, second, size, pushed, priority, kind):
            result.visits.append((index, second, size, pushed, priority,
                                  qos_fields(self.qos[index])["priority"],
                                  kind))

        stopped = False
        for second in (0, 1):
            if second and between is not None:
                between(self)
            for priority in range(PRIORITIES - 1, -1, -1):
                sub = self.lists[priority]
                remaining = [len(sub[0]), len(sub[1])]

                # Recorded flows of this priority ahead of the pops
                if not second:
                    for entry in [entry for entry in self.record
                                  if entry[1] == priority]:
                        if not in_flight():
                            stopped = True
                            break
                        self.record.remove(entry)
                        index = entry[0]
                        size, pushed = self.visit_recorded(index)
                        recorded.add(index)
                        note(index, second, size, pushed, priority, "record")
                        place(index, size, second, priority)
                if stopped:
                    break

                turn = 0
                while remaining[0] + remaining[1] > 0:
                    if not in_flight():
                        stopped = True
                        break
                    if remaining[turn] == 0:
                        turn ^= 1
                    index = sub[turn].popleft()
                    remaining[turn] -= 1
                    turn ^= 1
                    if not second and index in recorded:
                        pushed = self.skip(index)
                        note(index, second, 0, pushed, priority, "skip")
                        continue
                    size = self.visit(index, second)
                    note(index, second, size, self.flows[index].listed,
                         priority, "pop")
                    place(index, size, second, priority)
                if stopped:
                    break
            if stopped:
                break

        # Returns reach the engine after the pops already in flight. Grants
        # returned whole are recorded, cut remainders are not.
        for index, size, second, priority in result.returns:
            self.give_back(index, size, second)
            if priority is not None and len(self.record) < RECORD_SIZE:
                self.record.append((index, priority))

        result.ies.append(make_ie(0, 7, start))
        self.sequence = (self.sequence + 1) & 0xFF
        self.map_count = (self.map_count + 1) & 0xFFFF
        return result

    def map_is_exact(self, limit=24):
        """True when in-flight pops after a close cannot change the state."""
        outcomes = set()
        for extra in range(limit + 1):
            trial = copy.deepcopy(self)
            trial.build_map(0, extra)
            outcomes.add(trial.snapshot())
        return len(outcomes) == 1

    def tail_is_quiet(self, span=16):
        """True when every push by a pass-1 visit comes at least span pops
        ahead of the pass-2 snapshot of its priority, so that pass 2 never
        races a late push of pass 1."""
        trial = copy.deepcopy(self)
        result = trial.build_map(0, 0)
        visits = result.visits
        first_pass = [visit for visit in visits if visit[1] == 0]
        second_pass = [visit for visit in visits if visit[1] == 1]
        for position, visit in enumerate(first_pass):
            if not visit[3]:
                continue
            pushed = visit[5]
            later = len(first_pass) - position - 1
            ahead = len([other for other in second_pass if other[4] > pushed])
            reached = any(other[4] <= pushed for other in second_pass) \
                or not result.closed
            if reached and later + ahead < span:
                return False
        return True

    # Registers
    def status(self, init_done=1, map_busy=0, sweep_busy=0):
        return (init_done & 1) | self.ts_valid << 1 | map_busy << 2 \
            | sweep_busy << 3

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address in self.registers:
            return self.registers[address]
        if address == STATUS:
            return self.status()
        if address == TS_LAST:
            return self.ts_last
        if address == MAP_COUNT:
            return self.map_count
        if address == REQ_DROPS:
            return self.req_drops
        if address == CFG_ERRORS:
            return self.cfg_errors
        raise KeyError(address)

    # Configuration packets
    def packet(self, words):
        """Runs one packet (its words up to cfg_in_last) and returns the
        response words."""
        first = words[0]
        opcode = first >> 20 & 0xF
        length = first >> 16 & 0xF
        address = first & 0xFFFF
        payload = words[1:]
        data = []
        if first >> 24 != START_CODE or len(payload) != length:
            status = FORMAT_ERROR
        elif opcode in PAYLOAD_LENGTH and length != PAYLOAD_LENGTH[opcode]:
            status = FORMAT_ERROR
        elif opcode not in PAYLOAD_LENGTH:
            status = OPCODE_ERROR
        elif not self.address_valid(opcode, address):
            status = ADDRESS_ERROR
        else:
            status = EXECUTED
            data = self.execute(opcode, address, payload)
        if status != EXECUTED:
            self.cfg_errors = min(self.cfg_errors + 1, COUNTER_MAX)
        response = (RESPONSE_CODE << 24 | opcode << 20 | len(data) << 16
                    | status << 12 | (first & 0xFFF))
        return [response] + data

    def address_valid(self, opcode, address):
        if opcode == REG_WRITE:
            return address in WRITE_MASK
        if opcode == REG_READ:
            return address <= CFG_ERRORS
        if opcode in (QOS_WRITE, QOS_READ, STATE_READ):
            return address < FLOWS
        return address < TABLE_WORDS

    def execute(self, opcode, address, payload):
        if opcode == REG_WRITE:
            self.registers[address] = payload[0] & WRITE_MASK[address]
            return []
        if opcode == REG_READ:
            return [self.read_register(address)]
        if opcode == QOS_WRITE:
            self.qos[address] = payload[1] << 32 | payload[0]
            self.settle(address)
            return []
        if opcode == QOS_READ:
            word = self.qos[address]
            return [word & 0xFFFFFFFF, word >> 32]
        if opcode == STATE_READ:
            flow = self.flows[address]
            return [flow.word_a(), flow.word_b()]
        if opcode == CAP_WRITE:
            self.capacity[address] = payload[1] << 32 | payload[0]
            return []
        word = self.capacity[address]
        return [word & 0xFFFFFFFF, word >> 32]
