# Isopod-RSS reference model

from dataclasses import dataclass, field

RINGS_PER_SLICE = 128
LINE_SLOTS = 4
CACHE_SLOTS = 4
POINTER_MASK = 0xFFFF
UNWRITTEN_ENTRY = 0xFFFF

USUAL_KEY = bytes.fromhex(
    "6d5a56da255b0ec24167253d43a38fb0d0ca2bcbae7b30b477cb2da38030f20c"
    "6a42b73bbeac01fa")

# Opcodes
REGISTER_READ = 1
REGISTER_WRITE = 2
KEY_WRITE = 3
TABLE_WRITE = 4
RING_CONFIG = 5
RING_ENABLE = 6
RING_DISABLE = 7
TAIL_DOORBELL = 8

REQUEST_BEATS = {
    REGISTER_READ: 1,
    REGISTER_WRITE: 1,
    KEY_WRITE: 6,
    TABLE_WRITE: 2,
    RING_CONFIG: 3,
    RING_ENABLE: 1,
    RING_DISABLE: 1,
    TAIL_DOORBELL: 1,
}

# Response status
DONE = 0
BAD_REQUEST = 1
BAD_INDEX = 2
REFUSED = 3

# Ring states
DISABLED = 0
ENABLED = 1
DRAINING = 2
STOPPED = 3

# Event kinds
WRITEBACK_EVENT = 0
READ_ERROR_EVENT = 1
WRITE_ERROR_EVENT = 2

# Registers
ID = 0x0000
TIMEOUT = 0x0001
FRAMES = 0x0010
DROP_NO_RING = 0x0011
DROP_DISABLED = 0x0012
DROP_EMPTY = 0x0013
TRUNCATED = 0x0014
READ_ERRORS = 0x0015
WRITE_ERRORS = 0x0016
RING_POINTERS = 0x1000
RING_STATE = 0x2000

COUNTERS = (FRAMES, DROP_NO_RING, DROP_DISABLED, DROP_EMPTY, TRUNCATED,
            READ_ERRORS, WRITE_ERRORS)

ALL_STROBES = (1 << 64) - 1


# Field extraction

def hash_input(beat, user):
    """Return the Toeplitz input bytes taken from a frame's first beat."""
    beat = bytes(beat)
    if len(beat) != 64:
        raise ValueError("a beat is 64 bytes")
    network = (user >> 4) & 3
    transport = (user >> 6) & 3
    start = 18 if user & 0x08 else 14
    ported = transport in (1, 2)

    if network == 1:
        addresses = beat[start + 12:start + 20]
        header_length = 4 * (beat[start] & 0x0F)
        ports_at = start + header_length
        if ported and header_length >= 20 and ports_at + 4 <= 64:
            return addresses + beat[ports_at:ports_at + 4]
        return addresses

    if network == 2:
        addresses = beat[start + 8:start + 40]
        if ported:
            return addresses + beat[start + 40:start + 44]
        return addresses

    return b""


def toeplitz(data, key):
    """32-bit Toeplitz hash, input bit 0 being bit 7 of the first byte."""
    key_value = int.from_bytes(key, "big")
    key_bits = 8 * len(key)
    if 8 * len(data) + 31 > key_bits:
        raise ValueError("input longer than the key allows")
    result = 0
    for i in range(8 * len(data)):
        if (data[i // 8] >> (7 - i % 8)) & 1:
            result ^= (key_value >> (key_bits - 32 - i)) & 0xFFFFFFFF
    return result


def table_index(function, hash_value):
    return 128 * (function & 7) + (hash_value & 0x7F)


def frame_length(beat_count, last_keep):
    """Frame length in bytes from the beat count and the last beat's keep bits."""
    if last_keep == 0:
        raise ValueError("the last beat keeps at least one byte")
    return 64 * (beat_count - 1) + last_keep.bit_length()


def completion_bytes(hash_value, written, truncated, write_error, user):
    value = hash_value & 0xFFFFFFFF
    value |= (written & 0xFFFF) << 32
    value |= int(bool(truncated)) << 48
    value |= int(bool(write_error)) << 49
    value |= (user & 0xFF) << 56
    value |= 1 << 127
    return value.to_bytes(16, "little")


def event_value(ring, count, kind):
    return (ring & 0x1FF) | ((count & 7) << 9) | ((kind & 0xF) << 12)


# Request packets

def header(opcode, tag=0, index=0, immediate=0):
    return (opcode & 0xF) | ((tag & 0xFF) << 8) | ((index & 0xFFFF) << 16) \
        | ((immediate & 0xFFFFFFFF) << 32)


def key_packet(key, tag=0):
    beats = [header(KEY_WRITE, tag)]
    for i in range(5):
        beats.append(int.from_bytes(key[8 * i:8 * i + 8], "little"))
    return beats


def table_packet(word, entries, tag=0):
    value = 0
    for i, entry in enumerate(entries):
        value |= (entry & 0xFFFF) << (16 * i)
    return [header(TABLE_WRITE, tag, word), value]


def ring_config_packet(ring, base, size_log2, buffer_units, tag=0):
    settings = (size_log2 & 0xF) | ((buffer_units & 0x3FF) << 16)
    return [header(RING_CONFIG, tag, ring), base, settings]


def response_fields(beat):
    return {
        "opcode": beat & 0xF,
        "status": (beat >> 4) & 0xF,
        "tag": (beat >> 8) & 0xFF,
        "index": (beat >> 16) & 0xFFFF,
    }


# Block state

@dataclass
class Write:
    number: int
    kind: str
    ring: int
    address: int
    data: bytes
    strobe: int
    count: int = 0
    answered: bool = False


@dataclass
class Read:
    ring: int
    address: int
    arid: int
    fetch: int
    limit: int


@dataclass
class Ring:
    number: int
    base: int = 0
    size_log2: int = 4
    buffer_units: int = 1
    configured: bool = False
    state: int = DISABLED
    head: int = 0
    fetch: int = 0
    tail: int = 0
    writeback: int = 0
    completed: int = 0
    write_error: bool = False
    read: Read = None
    cache: dict = field(default_factory=dict)
    line: dict = field(default_factory=dict)

    @property
    def size(self):
        return 1 << self.size_log2

    def line_address(self, count):
        return self.base + 64 * ((count % self.size) // LINE_SLOTS)


@dataclass
class Outcome:
    kind: str
    ring: int = None
    hash: int = 0
    entry: int = 0
    writes: list = field(default_factory=list)
    written: int = 0
    truncated: bool = False


def ahead(a, b):
    return (a - b) & POINTER_MASK


class RssModel:
    def __init__(self, slices=4):
        if not 2 <= slices <= 5:
            raise ValueError("SLICES is 2 to 5")
        self.slices = slices
        self.reset()

    # Reset

    def reset(self):
        self.key = None
        self.table = [None] * 256
        self.timeout_period = 4096
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.rings = [Ring(number) for number in range(RINGS_PER_SLICE * self.slices)]
        self.writes = []
        self.writeback_queue = []
        self.events = []
        self.responses = []
        self.draining = None
        self.draining_request = None

    @property
    def ring_count(self):
        return RINGS_PER_SLICE * self.slices

    # Hash and ring choice

    def hash_of(self, beat, user):
        if self.key is None:
            return 0
        return toeplitz(hash_input(beat, user), self.key)

    def table_entry(self, index):
        word = self.table[index // 4]
        if word is None:
            return UNWRITTEN_ENTRY
        return (word >> (16 * (index % 4))) & 0xFFFF

    def choose(self, beat, user):
        hash_value = self.hash_of(beat, user)
        index = table_index(user & 7, hash_value)
        return hash_value, index, self.table_entry(index)

    # Configuration requests

    def request(self, beats):
        """Apply one request packet and return its response beats, or None
        while a disable waits for its ring to go quiet."""
        first = beats[0]
        opcode = first & 0xF
        tag = (first >> 8) & 0xFF
        index = (first >> 16) & 0xFFFF
        immediate = first >> 32

        def answer(status, data=None):
            beat = opcode | (status << 4) | (tag << 8) | (index << 16)
            response = [beat] if data is None else [beat, data & ((1 << 64) - 1)]
            self.responses.append(response)
            return response

        if opcode not in REQUEST_BEATS or len(beats) != REQUEST_BEATS[opcode]:
            return answer(BAD_REQUEST)

        if opcode == REGISTER_READ:
            value = self.register_value(index)
            if value is None:
                return answer(BAD_INDEX)
            return answer(DONE, value)

        if opcode == REGISTER_WRITE:
            if index != TIMEOUT:
                return answer(BAD_INDEX)
            self.timeout_period = immediate & 0xFFFF
            return answer(DONE)

        if opcode == KEY_WRITE:
            self.key = b"".join(beat.to_bytes(8, "little") for beat in beats[1:])
            return answer(DONE)

        if opcode == TABLE_WRITE:
            if index > 255:
                return answer(BAD_INDEX)
            self.table[index] = beats[1] & ((1 << 64) - 1)
            return answer(DONE)

        if opcode == RING_CONFIG:
            size_log2 = beats[2] & 0xF
            units = (beats[2] >> 16) & 0x3FF
            if not 4 <= size_log2 <= 15 or not 1 <= units <= 1023:
                return answer(BAD_REQUEST)
        if index >= self.ring_count:
            return answer(BAD_INDEX)
        ring = self.rings[index]

        if opcode == RING_CONFIG:
            if ring.state != DISABLED:
                return answer(REFUSED)
            ring.base = beats[1] & ~0x3F & ((1 << 64) - 1)
            ring.size_log2 = size_log2
            ring.buffer_units = units
            ring.configured = True
            return answer(DONE)

        if opcode == RING_ENABLE:
            if ring.state != DISABLED:
                return answer(REFUSED)
            ring.state = ENABLED
            ring.head = ring.fetch = ring.tail = ring.writeback = 0
            ring.completed = 0
            ring.write_error = False
            ring.cache.clear()
            ring.line.clear()
            return answer(DONE)

        if opcode == TAIL_DOORBELL:
            if ring.state != ENABLED:
                return answer(REFUSED)
            ring.tail = immediate & POINTER_MASK
            return answer(DONE)

        # Disable
        if ring.state == DISABLED:
            return answer(DONE)
        ring.state = DRAINING
        self.draining = ring.number
        self.draining_request = answer
        self._progress()
        return self.responses[-1] if self.draining is None else None

    def register_value(self, address):
        if address == ID:
            return 0x1550 | (self.slices << 16) | (0x15 << 20)
        if address == TIMEOUT:
            return self.timeout_period
        if address in self.counters:
            return self.counters[address]
        if RING_POINTERS <= address < RING_POINTERS + self.ring_count:
            ring = self.rings[address - RING_POINTERS]
            return ring.head | (ring.fetch << 16) | (ring.tail << 32) | (ring.writeback << 48)
        if RING_STATE <= address < RING_STATE + self.ring_count:
            ring = self.rings[address - RING_STATE]
            return ring.state | (ring.completed << 2) | (int(ring.read is not None) << 5)
        return None

    def _count(self, counter):
        self.counters[counter] = (self.counters[counter] + 1) & 0xFFFFFFFF

    # Descriptor reads

    def wants_read(self, ring):
        return (ring.state == ENABLED and ring.read is None and ring.fetch != ring.tail
                and ahead(ring.fetch, ring.head) < CACHE_SLOTS)

    def issue_reads(self):
        """Issue a read for every ring that wants one and return the new reads."""
        issued = []
        for ring in self.rings:
            if not self.wants_read(ring):
                continue
            # Keep the tail of this moment, so a later doorbell cannot claim
            # descriptors that the line in flight may have missed
            line_end = (ring.fetch - ring.fetch % LINE_SLOTS + LINE_SLOTS) & POINTER_MASK
            limit = ring.tail if ahead(ring.tail, ring.fetch) < ahead(line_end, ring.fetch) else line_end
            ring.read = Read(ring.number, ring.line_address(ring.fetch),
                             ring.number // RINGS_PER_SLICE, ring.fetch, limit)
            issued.append(ring.read)
        return issued

    def read_return(self, ring_number, line, error=False):
        ring = self.rings[ring_number]
        read = ring.read
        if read is None:
            raise RuntimeError(f"no read in flight for ring {ring_number}")
        ring.read = None

        if error:
            self._count(READ_ERRORS)
            if ring.state == ENABLED:
                ring.state = STOPPED
            self.events.append(event_value(ring.number, 0, READ_ERROR_EVENT))
        elif ring.state == ENABLED:
            bound = (ring.head + CACHE_SLOTS) & POINTER_MASK
            if ahead(read.limit, ring.fetch) < ahead(bound, ring.fetch):
                bound = read.limit
            count = ring.fetch
            while count != bound:
                slot = count % LINE_SLOTS
                descriptor = line[16 * slot:16 * slot + 8]
                ring.cache[count % CACHE_SLOTS] = int.from_bytes(descriptor, "little") & ~0x3F
                count = (count + 1) & POINTER_MASK
            ring.fetch = bound
        self._progress()

    # Frames

    def frame(self, beats, last_keep, user):
        """Take one frame and return its outcome. A frame whose descriptor is
        posted but not yet fetched returns kind 'wait' and changes nothing."""
        beats = [bytes(beat) for beat in beats]
        hash_value, index, entry = self.choose(beats[0], user)
        outcome = Outcome("written", entry, hash_value, index)

        if entry >= self.ring_count:
            outcome.kind = "drop_no_ring"
            outcome.ring = None
            self._count(FRAMES)
            self._count(DROP_NO_RING)
            return outcome

        ring = self.rings[entry]
        if ring.state != ENABLED:
            outcome.kind = "drop_disabled"
            self._count(FRAMES)
            self._count(DROP_DISABLED)
            return outcome
        if ring.head == ring.tail:
            outcome.kind = "drop_empty"
            self._count(FRAMES)
            self._count(DROP_EMPTY)
            return outcome
        if ring.head == ring.fetch:
            outcome.kind = "wait"
            return outcome
        self._count(FRAMES)

        # Data writes, cut at the buffer size
        buffer = ring.cache.pop(ring.head % CACHE_SLOTS)
        count = ring.head
        ring.head = (ring.head + 1) & POINTER_MASK
        length = frame_length(len(beats), last_keep)
        limit = 64 * ring.buffer_units
        outcome.written = min(length, limit)
        outcome.truncated = length > limit
        if outcome.truncated:
            self._count(TRUNCATED)
        for number in range((outcome.written + 63) // 64):
            strobe = ALL_STROBES
            if number == len(beats) - 1 and not outcome.truncated:
                strobe = last_keep
            outcome.writes.append(self._issue("data", ring.number, buffer + 64 * number,
                                              beats[number], strobe))

        # Completion into the ring's open line
        slot = count % LINE_SLOTS
        ring.line[slot] = completion_bytes(hash_value, outcome.written, outcome.truncated,
                                           False, user)
        ring.completed += 1
        if slot == LINE_SLOTS - 1:
            self._read_out(ring)
        return outcome

    def _issue(self, kind, ring, address, data, strobe, count=0):
        write = Write(len(self.writes), kind, ring, address, bytes(data), strobe, count)
        self.writes.append(write)
        return write

    # Writebacks

    def timeout(self, ring_number):
        """The ring's timeout expired: write back the completions that wait."""
        ring = self.rings[ring_number]
        if ring.completed:
            self._read_out(ring)
            self._progress()

    def _read_out(self, ring):
        first = ring.writeback
        strobe = 0
        data = bytearray(64)
        for i in range(ring.completed):
            slot = (first + i) % LINE_SLOTS
            strobe |= 0xFFFF << (16 * slot)
            data[16 * slot:16 * slot + 16] = ring.line[slot]
        self.writeback_queue.append({
            "ring": ring.number,
            "address": ring.line_address(first),
            "data": data,
            "strobe": strobe,
            "count": ring.completed,
            "sequence": len(self.writes),
        })
        ring.writeback = (first + ring.completed) & POINTER_MASK
        ring.completed = 0

    def _release_writebacks(self):
        while self.writeback_queue:
            entry = self.writeback_queue[0]
            if not all(write.answered for write in self.writes[:entry["sequence"]]):
                return
            self.writeback_queue.pop(0)
            ring = self.rings[entry["ring"]]
            data = entry["data"]
            if ring.write_error:
                for slot in range(LINE_SLOTS):
                    if entry["strobe"] >> (16 * slot) & 1:
                        data[16 * slot + 6] |= 0x02
            self._issue("writeback", ring.number, entry["address"], data, entry["strobe"],
                        entry["count"])

    def answer(self, write_number, error=False):
        """A write response for the write of that number."""
        write = self.writes[write_number]
        if write.answered:
            raise RuntimeError(f"write {write_number} answered twice")
        write.answered = True
        ring = self.rings[write.ring]
        if error:
            self._count(WRITE_ERRORS)
            ring.write_error = True
            if ring.state == ENABLED:
                ring.state = STOPPED
            self.events.append(event_value(ring.number, 0, WRITE_ERROR_EVENT))
        if write.kind == "writeback":
            self.events.append(event_value(ring.number, write.count, WRITEBACK_EVENT))
        self._progress()

    def accept_event(self):
        value = self.events.pop(0)
        self._progress()
        return value

    # Drain

    def _progress(self):
        self._release_writebacks()
        if self.draining is None:
            return
        ring = self.rings[self.draining]
        if ring.read is not None:
            return
        if ring.completed:
            self._read_out(ring)
            self._release_writebacks()
        busy = any(entry["ring"] == ring.number for entry in self.writeback_queue) \
            or any(write.ring == ring.number and not write.answered for write in self.writes) \
            or any(value & 0x1FF == ring.number for value in self.events)
        if busy:
            return
        ring.state = DISABLED
        self.draining = None
        self.draining_request(DONE)
