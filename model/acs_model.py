"""Event-level reference model of Sandalwood-ACS."""

from collections import deque
from dataclasses import dataclass, field

BANKS = 4
SETS = 128
WAYS = 2
SLOTS = 16
FILL_ENTRIES = 4
CONTEXT_DEPTH = 2
LIST_ENTRIES = 512
CONTEXT_BYTES = 64
BEAT_BYTES = 32
ADDRESS_MASK = (1 << 40) - 1

OKAY, EXOKAY, SLVERR, DECERR = 0, 1, 2, 3


def fold(tag):
    return (tag & 0x1FF) ^ ((tag >> 9) & 0x1FF) ^ ((tag >> 18) & 0x1F)


def flow_hash(flow, seed):
    """Return (bank, set, tag) of a flow ID."""
    tag = (flow >> 9) & 0x7FFFFF
    index = (flow & 0x1FF) ^ fold(tag) ^ (seed & 0x1FF)
    return index >> 7, index & 0x7F, tag


def flow_from_line(tag, bank, set_index, seed):
    index = (bank << 7) | set_index
    return (tag << 9) | (index ^ fold(tag) ^ (seed & 0x1FF))


def make_handle(bank, way, set_index):
    return (bank << 8) | (way << 7) | set_index


def split_handle(handle):
    return (handle >> 8) & 3, (handle >> 7) & 1, handle & 0x7F


def context_address(base, flow):
    return ((base & ~0x3F) + flow * CONTEXT_BYTES) & ADDRESS_MASK


@dataclass
class Way:
    valid: bool = False
    lock: bool = False
    waiter: bool = False
    pending: bool = False
    dirty: bool = False
    tag: int = 0
    slot: int = 0

    def free(self):
        return self.valid and not (self.lock or self.waiter or self.pending)


@dataclass
class Slot:
    bank: int
    set_index: int
    way: int
    outstanding: int = 0
    queued: int = 0
    failed: bool = False


@dataclass
class FillEntry:
    set_index: int
    way: int
    tag: int
    reading: bool = True
    writing: bool = False
    victim_line: int = 0


@dataclass
class Dispatch:
    desc: int
    context: bytes
    handle: int
    unlocked: bool
    error: bool


@dataclass
class Bank:
    tags: list = field(default_factory=lambda: [[Way() for _ in range(WAYS)] for _ in range(SETS)])
    lines: dict = field(default_factory=dict)
    slots: dict = field(default_factory=dict)
    fills: dict = field(default_factory=dict)
    events: deque = field(default_factory=deque)
    contexts: deque = field(default_factory=deque)
    lists: dict = field(default_factory=dict)
    ready: deque = field(default_factory=deque)
    hits: int = 0
    misses: int = 0
    fill_errors: int = 0
    evict_errors: int = 0
    evict_error_line: int = 0
    release_errors: int = 0


class AcsModel:
    """Drive with ingress(), release(), fill_response(), write_response() and
    add_credits()/credit(). Dispatches collect in self.dispatched, AXI requests
    in self.reads and self.writes, and the memory image in self.memory."""

    def __init__(self, seed=0, base=0, credits=0, fill_entries=FILL_ENTRIES, ordered_reads=False):
        self.seed = seed & 0x1FF
        self.base = base & ~0x3F & ADDRESS_MASK
        self.credits = credits
        self.fill_entries = fill_entries
        self.ordered_reads = ordered_reads
        self.banks = [Bank() for _ in range(BANKS)]
        self.memory = {}
        self.free_entries = LIST_ENTRIES
        self.dispatched = []
        self.reads = []
        self.writes = []
        self.appends = 0
        self.replays = 0
        self.events_in = 0
        self.releases = 0
        self.next_bank = 0

    # memory image

    def read_memory(self, address):
        return bytes(self.memory.get(address, bytes(CONTEXT_BYTES)))

    def address_of(self, bank, set_index, tag):
        return context_address(self.base, flow_from_line(tag, bank, set_index, self.seed))

    # ports

    def ingress(self, desc):
        bank, _, _ = flow_hash(desc & 0xFFFFFFFF, self.seed)
        self.banks[bank].events.append(desc)
        self.events_in += 1
        self._settle()

    def add_credits(self, count):
        self.credits = min(255, self.credits + count)
        self._settle()

    def credit(self):
        self.add_credits(1)

    def release(self, handle, beats):
        """beats: list of (half, data of 32 bytes, 32-bit mask)."""
        bank_index, way_index, set_index = split_handle(handle)
        bank = self.banks[bank_index]
        way = bank.tags[set_index][way_index]
        self.releases += 1
        if not (way.valid and way.lock):
            bank.release_errors += 1
            self._settle()
            return
        line = bytearray(bank.lines[(set_index, way_index)])
        written = False
        for half, data, mask in beats:
            for byte in range(BEAT_BYTES):
                if mask >> byte & 1:
                    line[half * BEAT_BYTES + byte] = data[byte]
                    written = True
        bank.lines[(set_index, way_index)] = bytes(line)
        if written:
            way.dirty = True
        if way.waiter and bank.slots[way.slot].queued > 0:
            self._pop(bank_index, way.slot)
        else:
            way.lock = False
        self._settle()

    def fill_response(self, bank_index, entry, resp=OKAY, data=None):
        bank = self.banks[bank_index]
        fill = bank.fills[entry]
        assert fill.reading, "read response for an entry with no read outstanding"
        way = bank.tags[fill.set_index][fill.way]
        slot_index = way.slot
        slot = bank.slots[slot_index]
        fill.reading = False
        way.pending = False
        if resp in (SLVERR, DECERR):
            bank.fill_errors += 1
            way.valid = False
            way.lock = False
            bank.lines.pop((fill.set_index, fill.way), None)
            slot.failed = True
            slot.queued = 0
            moved = bank.lists.pop(slot_index, deque())
            bank.ready.extend((desc, slot_index) for desc in moved)
        else:
            if data is None:
                data = self.read_memory(self.address_of(bank_index, fill.set_index, fill.tag))
            bank.lines[(fill.set_index, fill.way)] = bytes(data)
            self._pop(bank_index, slot_index)
        if not fill.writing:
            del bank.fills[entry]
        self._settle()

    def write_response(self, bank_index, entry, resp=OKAY):
        bank = self.banks[bank_index]
        fill = bank.fills[entry]
        assert fill.writing, "write response for an entry with no eviction"
        fill.writing = False
        if resp in (SLVERR, DECERR):
            bank.evict_errors += 1
            if not bank.evict_error_line >> 31:
                bank.evict_error_line = (1 << 31) | fill.victim_line
        if not fill.reading:
            del bank.fills[entry]
        self._settle()

    # order partition

    def _pop(self, bank_index, slot_index):
        bank = self.banks[bank_index]
        bank.slots[slot_index].queued -= 1
        desc = bank.lists[slot_index].popleft()
        bank.ready.append((desc, slot_index))

    def _append(self, bank_index, slot_index, desc):
        bank = self.banks[bank_index]
        slot = bank.slots[slot_index]
        slot.outstanding += 1
        slot.queued += 1
        bank.lists.setdefault(slot_index, deque()).append(desc)
        self.free_entries -= 1
        self.appends += 1

    def _replay(self, bank_index):
        bank = self.banks[bank_index]
        desc, slot_index = bank.ready.popleft()
        self.free_entries += 1
        self.replays += 1
        slot = bank.slots[slot_index]
        way = bank.tags[slot.set_index][slot.way]
        if slot.failed:
            bank.contexts.append(Dispatch(desc, bytes(CONTEXT_BYTES), make_handle(bank_index, slot.way, slot.set_index), True, True))
        else:
            line = bank.lines[(slot.set_index, slot.way)]
            bank.contexts.append(Dispatch(desc, line, make_handle(bank_index, slot.way, slot.set_index), False, False))
        slot.outstanding -= 1
        if slot.outstanding == 0:
            way.waiter = False
            del bank.slots[slot_index]

    # bank tag loop for the event at the head of the bank's buffer

    def _free_slot(self, bank):
        for index in range(SLOTS):
            if index not in bank.slots:
                return index
        return None

    def _free_entry(self, bank):
        for index in range(self.fill_entries):
            if index not in bank.fills:
                return index
        return None

    def _places(self, bank):
        return CONTEXT_DEPTH - len(bank.contexts)

    def _try_event(self, bank_index):
        bank = self.banks[bank_index]
        desc = bank.events[0]
        flow = desc & 0xFFFFFFFF
        ordered = self.ordered_reads and (desc >> 32) & 1
        _, set_index, tag = flow_hash(flow, self.seed)
        ways = bank.tags[set_index]
        hit = next((index for index, way in enumerate(ways) if way.valid and way.tag == tag), None)

        if hit is not None:
            way = ways[hit]
            handle = make_handle(bank_index, hit, set_index)
            passes = ordered and not way.waiter and not way.pending
            if way.free() or passes:
                if self._places(bank) == 0:
                    return False
                if not ordered:
                    way.lock = True
                bank.hits += 1
                bank.contexts.append(Dispatch(desc, bank.lines[(set_index, hit)], handle, bool(ordered), False))
            elif way.waiter:
                self._append(bank_index, way.slot, desc)
            else:
                slot_index = self._free_slot(bank)
                if slot_index is None:
                    return False
                bank.slots[slot_index] = Slot(bank_index, set_index, hit)
                way.waiter = True
                way.slot = slot_index
                self._append(bank_index, slot_index, desc)
            bank.events.popleft()
            return True

        if any(fill.writing and fill.victim_line == ((tag << 7) | set_index) for fill in bank.fills.values()):
            return False
        candidates = [index for index, way in enumerate(ways)
                      if (not way.valid and not way.waiter) or way.free()]
        if not candidates:
            return False
        candidates.sort(key=lambda index: (ways[index].valid, ways[index].dirty, index))
        victim = candidates[0]
        slot_index = self._free_slot(bank)
        entry = self._free_entry(bank)
        if slot_index is None or entry is None:
            return False

        way = ways[victim]
        fill = FillEntry(set_index, victim, tag)
        if way.valid and way.dirty:
            fill.writing = True
            fill.victim_line = (way.tag << 7) | set_index
            address = self.address_of(bank_index, set_index, way.tag)
            data = bank.lines[(set_index, victim)]
            self.writes.append((bank_index, entry, address, data))
            self.memory[address] = data
        bank.fills[entry] = fill
        self.reads.append((bank_index, entry, context_address(self.base, flow)))
        bank.misses += 1
        bank.slots[slot_index] = Slot(bank_index, set_index, victim)
        ways[victim] = Way(valid=True, lock=True, waiter=True, pending=True, tag=tag, slot=slot_index)
        self._append(bank_index, slot_index, desc)
        bank.events.popleft()
        return True

    # run every bank until nothing more moves, then dispatch

    def _settle(self):
        moved = True
        while moved:
            moved = False
            for bank_index, bank in enumerate(self.banks):
                while bank.ready and self._places(bank) > 0:
                    self._replay(bank_index)
                    moved = True
                while bank.events and self._try_event(bank_index):
                    moved = True
            while self.credits > 0:
                for offset in range(BANKS):
                    bank_index = (self.next_bank + offset) % BANKS
                    if self.banks[bank_index].contexts:
                        break
                else:
                    break
                self.dispatched.append(self.banks[bank_index].contexts.popleft())
                self.credits -= 1
                self.next_bank = (bank_index + 1) % BANKS
                moved = True

    # helpers for tests and benches

    def flow_in(self, bank, set_index, tag):
        return flow_from_line(tag, bank, set_index, self.seed)

    def outstanding_reads(self):
        return [(bank, entry) for bank, entry, _ in self.reads
                if entry in self.banks[bank].fills and self.banks[bank].fills[entry].reading]

    def answer_reads(self, resp=OKAY):
        """Answer every outstanding fill in request order."""
        answered = set()
        for bank, entry, _ in list(self.reads):
            key = (bank, entry)
            fill = self.banks[bank].fills.get(entry)
            if fill is not None and fill.reading and key not in answered:
                answered.add(key)
                self.fill_response(bank, entry, resp)

    def answer_writes(self, resp=OKAY):
        for bank_index, bank in enumerate(self.banks):
            for entry, fill in list(bank.fills.items()):
                if fill.writing:
                    self.write_response(bank_index, entry, resp)
