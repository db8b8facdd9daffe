from dataclasses import dataclass

PARTITIONS = 4
BUCKETS = 64
SLOTS = 16
PIVOTS = 64
OVERFLOW_ENTRIES = 16
RESULT_WORDS = 4096

LATENCY = 14
RESPONSE_STAGE = LATENCY - 1
RESULT_STAGE = 11
RESET_HOLD = 3
RELEASE_DISCARD = 3
RELEASE_NOT_READY = 83

OP_LOOKUP = 0
OP_ENTRY_WRITE = 1
OP_ENTRY_READ = 2
OP_PIVOT_WRITE = 3
OP_PIVOT_READ = 4
OP_OVERFLOW_WRITE = 5
OP_OVERFLOW_READ = 6
OP_RESULT_WRITE = 7
OP_RESULT_READ = 8
OP_OVERFLOW_RESULT_WRITE = 9
OP_OVERFLOW_RESULT_READ = 10
WRITE_OPS = (1, 3, 5, 7, 9)
SLOT_CHECKED_OPS = (1, 2, 7, 8)

KIND_LOOKUP = 1
KIND_READ = 2
KIND_ERROR = 3

ERROR_RESERVED = 1
ERROR_IDLE_SLOT = 2
ERROR_NOT_READY = 3
ERROR_ADDRESS = 4


def ones(width):
    return (1 << width) - 1


def field(value, high, low):
    return (value >> low) & ones(high - low + 1)


def parity(value):
    return bin(value).count("1") & 1


ENTRY_BITS = 160
PIVOT_BITS = 81
RESULT_BITS = 78
KEY_BITS = 72
RSP_BITS = 192

ENTRY_VALID = 157
PIVOT_VALID = 80


# table words

def make_entry(value, mask, priority, valid=1):
    return (value & ones(72)) | (mask & ones(72)) << 72 | (priority & ones(13)) << 144 | (valid & 1) << 157


def make_pivot(value, mask, valid=1):
    return (value & ones(40)) | (mask & ones(40)) << 40 | (valid & 1) << 80


def make_result(interfaces, pointer):
    data = 0
    for index, interface in enumerate(interfaces[:4]):
        if interface is not None:
            data |= (1 << 12 | interface & ones(12)) << (13 * index)
    return data | (pointer & ones(24)) << 52


def make_key(vrf, source, group):
    return (vrf & 0xff) << 64 | (source & ones(32)) << 32 | (group & ones(32))


def entry_word(data, inversion):
    data &= ones(158)
    parity0 = parity(field(data, 78, 0)) ^ (inversion & 1)
    parity1 = parity(field(data, 157, 79)) ^ (inversion >> 1 & 1)
    return data | parity0 << 158 | parity1 << 159


def entry_parity_good(word):
    return (field(word, 158, 158) == parity(field(word, 78, 0))
            and field(word, 159, 159) == parity(field(word, 157, 79)))


def result_word(data, inversion):
    low = field(data, 37, 0)
    high = field(data, 75, 38)
    parity0 = parity(low) ^ (inversion & 1)
    parity1 = parity(high) ^ (inversion >> 1 & 1)
    return low | parity0 << 38 | high << 39 | parity1 << 77


def result_data(word):
    return field(word, 37, 0) | field(word, 76, 39) << 38


def result_parity_good(word):
    return (field(word, 38, 38) == parity(field(word, 37, 0))
            and field(word, 77, 77) == parity(field(word, 76, 39)))


def pivot_key(key):
    return field(key, 71, 64) << 32 | field(key, 31, 16) << 16 | field(key, 63, 48)


def entry_matches(word, key):
    value = field(word, 71, 0)
    mask = field(word, 143, 72)
    return (key ^ value) & mask == 0


def pivot_matches(word, key40):
    value = field(word, 39, 0)
    mask = field(word, 79, 40)
    return (key40 ^ value) & mask == 0


# requests and responses

def make_request(opcode, tag, address=0, data=0, inversion=0):
    return ((opcode & 0xf) << 188 | (tag & 0xffff) << 172 | (address & 0xfff) << 160
            | (inversion & 3) << 158 | data & ones(158))


def lookup_request(tag, key, interface):
    return make_request(OP_LOOKUP, tag, interface, key)


def lookup_response(tag, hit, rpf, parity_error, entry_id, pointer):
    return (KIND_LOOKUP << 188 | (tag & 0xffff) << 172 | hit << 171 | rpf << 170
            | parity_error << 169 | (entry_id & ones(13)) << 156 | (pointer & ones(24)) << 132)


def read_response(tag, data):
    return KIND_READ << 188 | (tag & 0xffff) << 172 | data & ones(160)


def error_response(tag, code):
    return KIND_ERROR << 188 | (tag & 0xffff) << 172 | code << 168


FULL_CARE = ones(RSP_BITS)
LOOKUP_RESULT_BITS = 1 << 170 | ones(24) << 132
LOOKUP_PARITY_BIT = 1 << 169
LOOKUP_SEARCH_BITS = ones(40) << 132


@dataclass
class Inputs:
    rst_n: int = 1
    req_valid: int = 0
    req_data: int = 0
    test_mode: int = 0
    scan_en: int = 0


@dataclass
class Outputs:
    valid: int
    data: int
    valid_care: int
    data_care: int


@dataclass
class LookupOutcome:
    hit: int = 0
    rpf: int = 0
    parity_error: int = 0
    entry_id: int = 0
    pointer: int = 0
    care: int = FULL_CARE
    overflow: int = 0


class MfibModel:
    """Port-level model of the block, stepped once a clock cycle.

    Cycle c starts at clock edge c. step() returns the outputs expected during cycle c
    and then applies the inputs of cycle c, which edge c + 1 captures.
    """

    def __init__(self, entries_per_bucket=16):
        self.entries_per_bucket = entries_per_bucket
        self.cycle = 0
        self.known_from = None
        self.state = "unknown"
        self.reset_low = False
        self.release_edge = None
        self.reset_edge = None
        self.last_write_edge = None
        self.scheduled = {}
        self.result_log = []
        self.stats = dict(lookups=0, hits=0, rpf=0, overflow=0, parity_errors=0, misses=0, errors=0,
                          reads=0, writes=0, discarded=0, unknown_results=0)
        self.pivots = [[(0, 0) for _ in range(PIVOTS)] for _ in range(PARTITIONS)]
        self.buckets = [[[(0, 0) for _ in range(SLOTS)] for _ in range(BUCKETS)] for _ in range(PARTITIONS)]
        self.overflow = [(0, 0) for _ in range(OVERFLOW_ENTRIES)]
        self.results = [(0, 0) for _ in range(RESULT_WORDS)]
        self.overflow_results = [(0, 0) for _ in range(OVERFLOW_ENTRIES)]

    def step(self, inputs):
        if inputs.test_mode:
            self.known_from = None
        outputs = self._outputs(self.cycle)
        self._edge(self.cycle + 1, inputs)
        self.cycle += 1
        return outputs

    def _outputs(self, cycle):
        if self.known_from is None or cycle < self.known_from:
            return Outputs(0, 0, 0, 0)
        response = self.scheduled.pop(cycle, None)
        if response is None:
            return Outputs(0, 0, 1, FULL_CARE)
        data, care = response
        return Outputs(1, data & care, 1, care)

    # clock edge

    def _edge(self, edge, inputs):
        if inputs.test_mode:
            self._scramble()
            return

        if not inputs.rst_n:
            if not self.reset_low:
                self.reset_low = True
                self.reset_edge = edge
                self._enter_reset(edge)
            if inputs.req_valid:
                self.stats["discarded"] += 1
                if edge < self.reset_edge + RESET_HOLD:
                    self._unknown_request(inputs.req_data, result_words=False)
            return

        if self.reset_low:
            self.reset_low = False
            self.release_edge = edge
            self.state = "release"

        if not inputs.req_valid:
            return
        if self.state in ("unknown", "scrambled"):
            self._unknown_request(inputs.req_data)
            return
        if self.state == "release":
            since = edge - self.release_edge
            if since < RELEASE_DISCARD:
                self.stats["discarded"] += 1
                return
            if since < RELEASE_NOT_READY:
                self._error(edge, inputs.req_data, ERROR_NOT_READY)
                return
            self.state = "run"
        self._request(edge, inputs.req_data)

    def _scramble(self):
        self.state = "scrambled"
        self.known_from = None
        self.reset_low = False
        self.scheduled.clear()
        self.result_log.clear()
        self.last_write_edge = None
        self.pivots = [[(0, 0) for _ in range(PIVOTS)] for _ in range(PARTITIONS)]
        self.buckets = [[[(0, 0) for _ in range(SLOTS)] for _ in range(BUCKETS)] for _ in range(PARTITIONS)]
        self.overflow = [(0, 0) for _ in range(OVERFLOW_ENTRIES)]
        self.results = [(0, 0) for _ in range(RESULT_WORDS)]
        self.overflow_results = [(0, 0) for _ in range(OVERFLOW_ENTRIES)]

    def _enter_reset(self, first_low):
        held = first_low + RESET_HOLD
        if self.known_from is None:
            self.known_from = held
        for edge in [e for e in self.scheduled if e >= held]:
            del self.scheduled[edge]

        # a result write is done when its stage-11 edge is F1 + 2 or earlier
        for edge, table, index, old in reversed(self.result_log):
            if table == "result" and edge + RESULT_STAGE >= held:
                self.results[index] = old
            elif table == "overflow" and edge + RESULT_STAGE + 1 >= held:
                # no stage is given for an overflow result write, so one this close is unknown
                self.overflow_results[index] = (0, 0)
        self.result_log.clear()

        self.state = "reset"
        self.last_write_edge = None
        for partition in range(PARTITIONS):
            self.pivots[partition] = [(0, 1 << PIVOT_VALID)] * PIVOTS
            self.buckets[partition] = [[(0, ones(ENTRY_BITS))] * SLOTS for _ in range(BUCKETS)]
        self.overflow = [(0, 1 << ENTRY_VALID)] * OVERFLOW_ENTRIES

    def _unknown_request(self, request, result_words=True):
        # a result write that may or may not be done leaves its word unknown
        opcode = field(request, 191, 188)
        address = field(request, 171, 160)
        if opcode == OP_RESULT_WRITE and result_words:
            self.results[address] = (0, 0)
        elif opcode == OP_OVERFLOW_RESULT_WRITE:
            self.overflow_results[address & 0xf] = (0, 0)

    # request execution

    def _schedule(self, edge, data, care=FULL_CARE):
        self.scheduled[edge + RESPONSE_STAGE] = (data, care)

    def _error(self, edge, request, code):
        self.stats["errors"] += 1
        self._schedule(edge, error_response(field(request, 187, 172), code))

    def _request(self, edge, request):
        opcode = field(request, 191, 188)
        tag = field(request, 187, 172)
        address = field(request, 171, 160)
        inversion = field(request, 159, 158)
        data = field(request, 157, 0)

        if self.last_write_edge == edge - 1:
            self._error(edge, request, ERROR_IDLE_SLOT)
            return
        if opcode > OP_OVERFLOW_RESULT_READ:
            self._error(edge, request, ERROR_RESERVED)
            return
        if opcode in SLOT_CHECKED_OPS and address & 0xf >= self.entries_per_bucket:
            self._error(edge, request, ERROR_ADDRESS)
            return

        partition = address >> 10
        bucket = address >> 4 & 0x3f
        slot = address & 0xf
        pivot = address & 0x3f
        index = address & 0xf

        if opcode in WRITE_OPS:
            self.last_write_edge = edge
            self.stats["writes"] += 1
        elif opcode != OP_LOOKUP:
            self.stats["reads"] += 1

        if opcode == OP_LOOKUP:
            outcome = self.lookup(field(request, 71, 0), address)
            self._schedule(edge, lookup_response(tag, outcome.hit, outcome.rpf, outcome.parity_error,
                                                 outcome.entry_id, outcome.pointer), outcome.care)
        elif opcode == OP_ENTRY_WRITE:
            self.buckets[partition][bucket][slot] = (entry_word(data, inversion), ones(ENTRY_BITS))
        elif opcode == OP_ENTRY_READ:
            self._read(edge, tag, self.buckets[partition][bucket][slot], ENTRY_BITS)
        elif opcode == OP_PIVOT_WRITE:
            self.pivots[partition][pivot] = (data & ones(PIVOT_BITS), ones(PIVOT_BITS))
        elif opcode == OP_PIVOT_READ:
            self._read(edge, tag, self.pivots[partition][pivot], PIVOT_BITS)
        elif opcode == OP_OVERFLOW_WRITE:
            self.overflow[index] = (entry_word(data, inversion), ones(ENTRY_BITS))
        elif opcode == OP_OVERFLOW_READ:
            self._read(edge, tag, self.overflow[index], ENTRY_BITS)
        elif opcode == OP_RESULT_WRITE:
            self.result_log.append((edge, "result", address, self.results[address]))
            self.results[address] = (result_word(data, inversion), ones(RESULT_BITS))
        elif opcode == OP_RESULT_READ:
            self._read(edge, tag, self.results[address], RESULT_BITS)
        elif opcode == OP_OVERFLOW_RESULT_WRITE:
            self.result_log.append((edge, "overflow", index, self.overflow_results[index]))
            self.overflow_results[index] = (result_word(data, inversion), ones(RESULT_BITS))
        elif opcode == OP_OVERFLOW_RESULT_READ:
            self._read(edge, tag, self.overflow_results[index], RESULT_BITS)

        self.result_log = [item for item in self.result_log if item[0] > edge - 2 * LATENCY]

    def _read(self, edge, tag, word, width):
        value, known = word
        unknown = ones(width) & ~known
        self._schedule(edge, read_response(tag, value & known), FULL_CARE & ~unknown)

    # search

    def lookup(self, key, interface):
        self.stats["lookups"] += 1
        outcome = LookupOutcome()
        candidates = []
        uncertain = False
        search_key = pivot_key(key)

        for partition in range(PARTITIONS):
            selected = None
            for index, (word, known) in enumerate(self.pivots[partition]):
                if known >> PIVOT_VALID & 1 and not word >> PIVOT_VALID & 1:
                    continue
                if known != ones(PIVOT_BITS):
                    uncertain = True
                    break
                if pivot_matches(word, search_key):
                    selected = index
                    break
            if selected is None:
                continue
            for slot, (word, known) in enumerate(self.buckets[partition][selected]):
                if slot >= self.entries_per_bucket:
                    break
                if known >> ENTRY_VALID & 1 and not word >> ENTRY_VALID & 1:
                    continue
                if known != ones(ENTRY_BITS):
                    uncertain = True
                    continue
                if not entry_parity_good(word):
                    outcome.parity_error = 1
                    continue
                if entry_matches(word, key):
                    candidates.append((field(word, 156, 144), partition << 10 | selected << 4 | slot))

        for index, (word, known) in enumerate(self.overflow):
            if known >> ENTRY_VALID & 1 and not word >> ENTRY_VALID & 1:
                continue
            if known != ones(ENTRY_BITS):
                uncertain = True
                continue
            if not entry_parity_good(word):
                outcome.parity_error = 1
                continue
            if entry_matches(word, key):
                candidates.append((field(word, 156, 144), 1 << 12 | index))

        if uncertain:
            outcome.care = FULL_CARE & ~LOOKUP_SEARCH_BITS
            return outcome

        if not candidates:
            self.stats["misses"] += 1
            self.stats["parity_errors"] += outcome.parity_error
            return outcome

        priority, entry_id = min(candidates, key=lambda item: (-item[0], item[1]))
        outcome.hit = 1
        outcome.entry_id = entry_id
        outcome.overflow = entry_id >> 12
        if outcome.overflow:
            word, known = self.overflow_results[entry_id & 0xf]
        else:
            word, known = self.results[entry_id]
        self.stats["hits"] += 1
        self.stats["overflow"] += outcome.overflow

        if known != ones(RESULT_BITS):
            self.stats["unknown_results"] += 1
            outcome.care = FULL_CARE & ~LOOKUP_RESULT_BITS
            if not outcome.parity_error:
                outcome.care &= ~LOOKUP_PARITY_BIT
            return outcome

        data = result_data(word)
        outcome.pointer = field(data, 75, 52)
        if not result_parity_good(word):
            outcome.parity_error = 1
        else:
            for slot in range(4):
                listed = field(data, 13 * slot + 12, 13 * slot)
                if listed >> 12 and listed & 0xfff == interface:
                    outcome.rpf = 1
        self.stats["rpf"] += outcome.rpf
        self.stats["parity_errors"] += outcome.parity_error
        return outcome
