"""Transaction-level reference model of tlb_unit."""

from __future__ import annotations

from dataclasses import dataclass, field

PORTS = 8
SLICES = 4
SETS = 256
WAYS = 4
LEVELS = 4
WAITER_SLOTS = 8
MERGE_ENTRIES = 12

VPN_MASK = (1 << 36) - 1
PPN_MASK = (1 << 36) - 1
MASK48 = (1 << 48) - 1

# opcodes
OP_TRANSLATE = 0
OP_CFG_WRITE = 1
OP_CFG_READ = 2
OP_RESERVED = 3

# response status
ST_TRANSLATED = 0
ST_FAULT = 1
ST_BOUNCE = 2
ST_RETRY = 3
ST_CFG_ACK = 4
ST_CFG_DATA = 5
ST_ERROR = 6

# retry causes
RETRY_NO_FILL = 0
RETRY_WAITERS_FULL = 1
RETRY_TABLE_FULL = 2

# shootdown kinds
SD_PAGE = 0
SD_ASID = 1
SD_VMID = 2
SD_ALL = 3

# register addresses
REG_UNIT_ID = 0x00
REG_CONTROL = 0x01
REG_RESERVED = 0x02       # A0
REG_BOUNCE_STATUS = 0x02  # A1
REG_HOME_MAP_0 = 0x08
REG_TABLE_BASE_0 = 0x10

# page-table entry fields
PTE_VALID = 1 << 0
PTE_LEAF = 1 << 1
PERM_GLOBAL = 1 << 4


def bits(word: int, high: int, low: int) -> int:
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def check_width(name: str, value: int, width: int) -> None:
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value:#x} does not fit in {width} bits")


# Flit formats

@dataclass(frozen=True)
class Request:
    opcode: int
    id: int
    vmid: int = 0
    asid: int = 0
    vpn: int = 0

    def encode(self) -> int:
        check_width("opcode", self.opcode, 2)
        check_width("id", self.id, 6)
        check_width("vmid", self.vmid, 4)
        check_width("asid", self.asid, 16)
        check_width("vpn", self.vpn, 36)
        return self.opcode << 62 | self.id << 56 | self.vmid << 52 | self.asid << 36 | self.vpn

    @classmethod
    def decode(cls, word: int) -> Request:
        return cls(bits(word, 63, 62), bits(word, 61, 56), bits(word, 55, 52), bits(word, 51, 36), bits(word, 35, 0))


@dataclass(frozen=True)
class ConfigPacket:
    opcode: int
    id: int
    address: int
    data: int = 0

    def encode(self) -> int:
        check_width("opcode", self.opcode, 2)
        check_width("id", self.id, 6)
        check_width("address", self.address, 8)
        check_width("data", self.data, 48)
        return self.opcode << 62 | self.id << 56 | self.address << 48 | self.data

    @classmethod
    def decode(cls, word: int) -> ConfigPacket:
        return cls(bits(word, 63, 62), bits(word, 61, 56), bits(word, 55, 48), bits(word, 47, 0))


@dataclass(frozen=True)
class Response:
    status: int
    id: int
    payload: int = 0

    def encode(self) -> int:
        check_width("status", self.status, 3)
        check_width("id", self.id, 6)
        check_width("payload", self.payload, 48)
        return self.status << 61 | self.id << 55 | self.payload

    @classmethod
    def decode(cls, word: int) -> Response:
        if bits(word, 54, 48):
            raise ValueError(f"response {word:#018x} has bits 54:48 set")
        return cls(bits(word, 63, 61), bits(word, 60, 55), bits(word, 47, 0))

    @classmethod
    def translated(cls, id: int, ppn: int, perm: int) -> Response:
        return cls(ST_TRANSLATED, id, (ppn & PPN_MASK) << 8 | (perm & 0xFF))

    @classmethod
    def fault(cls, id: int, level: int) -> Response:
        return cls(ST_FAULT, id, level & 3)

    @classmethod
    def bounce(cls, id: int, home: int) -> Response:
        return cls(ST_BOUNCE, id, home & 7)

    @classmethod
    def retry(cls, id: int, cause: int) -> Response:
        return cls(ST_RETRY, id, cause & 3)


@dataclass(frozen=True)
class Shootdown:
    kind: int
    vmid: int = 0
    asid: int = 0
    vpn: int = 0

    def encode(self) -> int:
        check_width("kind", self.kind, 2)
        check_width("vmid", self.vmid, 4)
        check_width("asid", self.asid, 16)
        check_width("vpn", self.vpn, 36)
        return self.kind << 62 | self.vmid << 52 | self.asid << 36 | self.vpn

    @classmethod
    def decode(cls, word: int) -> Shootdown:
        return cls(bits(word, 63, 62), bits(word, 55, 52), bits(word, 51, 36), bits(word, 35, 0))


@dataclass(frozen=True)
class L2Read:
    tag: int
    address: int

    def encode(self) -> int:
        check_width("tag", self.tag, 3)
        check_width("address", self.address, 48)
        if self.address % 8:
            raise ValueError(f"PTE address {self.address:#x} is not a multiple of 8")
        return self.tag << 61 | self.address

    @classmethod
    def decode(cls, word: int) -> L2Read:
        return cls(bits(word, 63, 61), bits(word, 47, 0))


@dataclass(frozen=True)
class Pte:
    valid: bool
    leaf: bool
    perm: int
    ppn: int

    def encode(self) -> int:
        check_width("perm", self.perm, 8)
        check_width("ppn", self.ppn, 36)
        return self.ppn << 12 | self.perm << 2 | int(self.leaf) << 1 | int(self.valid)

    @classmethod
    def decode(cls, word: int) -> Pte:
        return cls(bool(word & PTE_VALID), bool(word & PTE_LEAF), bits(word, 9, 2), bits(word, 47, 12))


def pte(ppn: int, perm: int = 0, valid: bool = True, leaf: bool = False) -> int:
    return Pte(valid, leaf, perm, ppn).encode()


# Hash

def home_bucket(vpn: int, vmid: int) -> int:
    return bits(vpn, 5, 0) ^ bits(vpn, 17, 12) ^ bits(vpn, 29, 24) ^ vmid


def home_slice(vpn: int) -> int:
    return bits(vpn, 7, 6) ^ bits(vpn, 19, 18) ^ bits(vpn, 31, 30)


def set_index(vpn: int, vmid: int) -> int:
    return bits(vpn, 15, 8) ^ bits(vpn, 27, 20) ^ (bits(vpn, 35, 32) << 4 | vmid)


# Page-table addressing

def table_index(vpn: int, level: int) -> int:
    return (vpn >> (9 * (3 - level))) & 0x1FF


def pte_address(table_ppn: int, level: int, vpn: int) -> int:
    return (table_ppn << 12) + 8 * table_index(vpn, level)


def table_prefix(vpn: int, level: int) -> int:
    """VPN bits that select the table read at this level (1 to 3)."""
    return vpn >> (9 * (4 - level))


class PageTableBuilder:
    """Writes four-level tables into a page-table memory, taking table pages from next_ppn upwards."""

    def __init__(self, memory: dict[int, int], next_ppn: int = 0x100):
        self.memory = memory
        self.next_ppn = next_ppn

    def new_table(self) -> int:
        ppn = self.next_ppn
        self.next_ppn += 1
        return ppn

    def map(self, root: int, vpn: int, ppn: int, perm: int = 0x0F, global_page: bool = False) -> None:
        if global_page:
            perm |= PERM_GLOBAL
        table = root
        for level in range(3):
            address = pte_address(table, level, vpn)
            entry = Pte.decode(self.memory.get(address, 0))
            if not entry.valid:
                entry = Pte(True, False, 0, self.new_table())
                self.memory[address] = entry.encode()
            table = entry.ppn
        self.memory[pte_address(table, 3, vpn)] = pte(ppn, perm, leaf=True)

    def entry_address(self, root: int, vpn: int, level: int) -> int:
        table = root
        for step in range(level):
            table = Pte.decode(self.memory[pte_address(table, step, vpn)]).ppn
        return pte_address(table, level, vpn)


# Outcomes, kept as tuples until encoded with the request id

def translated(ppn: int, perm: int) -> tuple:
    return ("translated", ppn, perm)


def encode_outcome(outcome: tuple, id: int) -> int:
    kind = outcome[0]
    if kind == "translated":
        return Response.translated(id, outcome[1], outcome[2]).encode()
    if kind == "fault":
        return Response.fault(id, outcome[1]).encode()
    if kind == "bounce":
        return Response.bounce(id, outcome[1]).encode()
    if kind == "retry":
        return Response.retry(id, outcome[1]).encode()
    raise ValueError(outcome)


# Configuration registers

class Registers:
    def __init__(self):
        self.unit_id = 0
        self.control = 1
        self.home_map = [0] * 4
        self.table_base = [0] * 16

    def read(self, address: int) -> int:
        if address == REG_UNIT_ID:
            return self.unit_id
        if address == REG_CONTROL:
            return self.control
        if REG_HOME_MAP_0 <= address < REG_HOME_MAP_0 + 4:
            return self.home_map[address - REG_HOME_MAP_0]
        if REG_TABLE_BASE_0 <= address < REG_TABLE_BASE_0 + 16:
            return self.table_base[address - REG_TABLE_BASE_0]
        return 0

    def write(self, address: int, data: int) -> None:
        if address == REG_UNIT_ID:
            self.unit_id = data & 0x7
        elif address == REG_CONTROL:
            self.control = data & 0x1
        elif REG_HOME_MAP_0 <= address < REG_HOME_MAP_0 + 4:
            self.home_map[address - REG_HOME_MAP_0] = data & MASK48
        elif REG_TABLE_BASE_0 <= address < REG_TABLE_BASE_0 + 16:
            self.table_base[address - REG_TABLE_BASE_0] = data & PPN_MASK

    def home(self, bucket: int) -> int:
        return bits(self.home_map[bucket // 16], 3 * (bucket % 16) + 2, 3 * (bucket % 16))


def home_map_address(bucket: int) -> int:
    return REG_HOME_MAP_0 + bucket // 16


# Lookup array

@dataclass
class TlbEntry:
    vmid: int
    vpn: int
    asid: int
    ppn: int
    perm: int

    @property
    def global_page(self) -> bool:
        return bool(self.perm & PERM_GLOBAL)

    def hits(self, vmid: int, asid: int, vpn: int) -> bool:
        return self.vmid == vmid and self.vpn == vpn and (self.global_page or self.asid == asid)

    def removed_by(self, shootdown: Shootdown) -> bool:
        if shootdown.kind == SD_PAGE:
            return self.vmid == shootdown.vmid and self.vpn == shootdown.vpn
        if shootdown.kind == SD_ASID:
            return self.vmid == shootdown.vmid and self.asid == shootdown.asid and not self.global_page
        if shootdown.kind == SD_VMID:
            return self.vmid == shootdown.vmid
        return True


class LookupArray:
    """One slice's 4-way, 256-set array with tree pseudo-LRU.

    Each set keeps three bits [root, left, right]. root 0 sends the next
    victim to ways 0 and 1, root 1 to ways 2 and 3. left picks way 0 (0) or
    way 1 (1), right picks way 2 (0) or way 3 (1). A hit or a fill of way w
    points every bit on its path away from w. The victim is taken from the
    tree alone, valid or not, and the bits reset to zero, so after reset the
    fills of one set go to ways 0, 2, 1, 3 in turn.
    """

    def __init__(self):
        self.ways: list[list[TlbEntry | None]] = [[None] * WAYS for _ in range(SETS)]
        self.plru: list[list[int]] = [[0, 0, 0] for _ in range(SETS)]

    def find(self, vmid: int, asid: int, vpn: int) -> int | None:
        for way, entry in enumerate(self.ways[set_index(vpn, vmid)]):
            if entry is not None and entry.hits(vmid, asid, vpn):
                return way
        return None

    def touch(self, index: int, way: int) -> None:
        tree = self.plru[index]
        if way < 2:
            tree[0] = 1
            tree[1] = 1 - way
        else:
            tree[0] = 0
            tree[2] = 3 - way

    def victim(self, index: int) -> int:
        tree = self.plru[index]
        if tree[0] == 0:
            return tree[1]
        return 2 + tree[2]

    def fill(self, entry: TlbEntry) -> int:
        index = set_index(entry.vpn, entry.vmid)
        way = self.victim(index)
        self.ways[index][way] = entry
        self.touch(index, way)
        return way

    def invalidate(self, shootdown: Shootdown) -> list[TlbEntry]:
        removed = []
        for row in self.ways:
            for way, entry in enumerate(row):
                if entry is not None and entry.removed_by(shootdown):
                    removed.append(entry)
                    row[way] = None
        return removed

    def entries(self) -> list[TlbEntry]:
        return [entry for row in self.ways for entry in row if entry is not None]


# Uncertainty windows

@dataclass
class Window:
    """What a request may still see from before the operations that overlap it.

    A window is opened when a request is sampled and collects the old state
    of every configuration write, shootdown and page-table write that is
    pending then or issued before the request is answered.
    """

    vmid: int
    asid: int
    vpn: int
    units: set[int]
    homes: set[int]
    bases: set[int]
    controls: set[int]
    old_entries: list[TlbEntry] = field(default_factory=list)
    old_pointers: dict[tuple, set[int]] = field(default_factory=dict)
    old_memory: dict[int, set[int]] = field(default_factory=dict)

    def add_register(self, address: int, value: int) -> None:
        if address == REG_UNIT_ID:
            self.units.add(value)
        elif address == REG_CONTROL:
            self.controls.add(value)
        elif address == home_map_address(home_bucket(self.vpn, self.vmid)):
            bucket = home_bucket(self.vpn, self.vmid) % 16
            self.homes.add(bits(value, 3 * bucket + 2, 3 * bucket))
        elif address == REG_TABLE_BASE_0 + self.vmid:
            self.bases.add(value)

    def add_pointers(self, pointers: dict[tuple, list[int]]) -> None:
        for key, values in pointers.items():
            if key[0] == self.vmid and key[2] == table_prefix(self.vpn, key[1]):
                self.old_pointers.setdefault(key, set()).update(values)

    def add_operation(self, operation: Operation) -> None:
        for address, value in operation.old_registers:
            self.add_register(address, value)
        for address, value in operation.new_registers:
            self.add_register(address, value)
        self.old_entries.extend(entry for entry in operation.removed_entries if entry.vmid == self.vmid and entry.vpn == self.vpn)
        self.add_pointers(operation.removed_pointers)
        self.bases.update(operation.old_bases.get(self.vmid, ()))

    def add_memory(self, address: int, old: int) -> None:
        self.old_memory.setdefault(address, set()).add(old)


@dataclass
class Operation:
    """A configuration write or shootdown, pending until it is acknowledged."""

    port: int | None
    old_registers: list[tuple[int, int]] = field(default_factory=list)
    new_registers: list[tuple[int, int]] = field(default_factory=list)
    removed_entries: list[TlbEntry] = field(default_factory=list)
    removed_pointers: dict[tuple, list[int]] = field(default_factory=dict)
    old_bases: dict[int, set[int]] = field(default_factory=dict)


# Merge table

@dataclass
class MergeEntry:
    vmid: int
    vpn: int
    asid: int
    window: Window
    waiters: list[Ticket] = field(default_factory=list)
    tlb_no_fill: bool = False
    pwc_no_fill: bool = False
    written: bool = False
    result: tuple | None = None

    @property
    def draining(self) -> bool:
        return self.result is not None

    def marked_by(self, shootdown: Shootdown) -> bool:
        if shootdown.kind == SD_PAGE:
            return self.vmid == shootdown.vmid and self.vpn == shootdown.vpn
        if shootdown.kind in (SD_ASID, SD_VMID):
            return self.vmid == shootdown.vmid
        return True


@dataclass
class Ticket:
    port: int
    request: Request
    window: Window | None = None
    fixed: frozenset[int] | None = None
    local: bool = False
    hit: TlbEntry | None = None
    entry: MergeEntry | None = None
    retry: int | None = None
    fresh_allowed: bool = False
    answered: bool = False
    generation: int = 0
    flag_read: bool = False


@dataclass
class WalkPath:
    outcome: tuple
    reads: list[int]
    pointers: list[tuple[tuple, int]]


# Revisions
A0 = "A0"
A1 = "A1"


# Unit

class TlbUnitModel:
    """Answers requests with the set of responses the interface allows.

    Every operation takes effect in the model when it is issued. The old
    state it replaced stays visible to requests whose window overlaps the
    operation, and those requests are given both outcomes. Revision A1 adds
    the sticky bounce flag and lets a miss allocate past no-fill entries that
    have not written the lookup array. The flag is set when a bounce is
    answered, so a read of it issued while a bounce is in flight may or may not
    report that bounce.
    """

    def __init__(self, memory: dict[int, int] | None = None, merge_entries: int = MERGE_ENTRIES,
                 revision: str = A0):
        if not 12 <= merge_entries <= 24:
            raise ValueError("MERGE_ENTRIES must be 12 to 24")
        if revision not in (A0, A1):
            raise ValueError(f"unknown revision {revision}")
        self.memory = memory if memory is not None else {}
        self.merge_entries = merge_entries
        self.revision = revision
        self.bounce_flag: set[int] = {0}
        self.bounces_in_flight: list[Ticket] = []
        self.registers = Registers()
        self.arrays = [LookupArray() for _ in range(SLICES)]
        self.merge = [[] for _ in range(SLICES)]
        self.pwc: dict[tuple, list[int]] = {}
        self.stale_bases: dict[int, set[int]] = {}
        self.pending_config: list[Operation] = []
        self.pending_shootdown: Operation | None = None
        self.open_windows: list[Window] = []
        self.l2_reads: list[list[int]] = [[] for _ in range(SLICES)]
        self.generation = getattr(self, "generation", 0) + 1

    def reset(self) -> None:
        """Discards every register, entry, walk and open request. The page-table memory stays."""
        self.__init__(self.memory, self.merge_entries, self.revision)

    # page-table memory

    def write_pte(self, address: int, value: int) -> None:
        old = self.memory.get(address, 0)
        for window in self.open_windows:
            window.add_memory(address, old)
        self.memory[address] = value

    # configuration

    def configure(self, port: int, word: int, acknowledged: bool = True) -> frozenset[int]:
        packet = ConfigPacket.decode(word)
        if packet.opcode == OP_CFG_WRITE:
            self.write_register(port, packet.address, packet.data, acknowledged)
            return frozenset({Response(ST_CFG_ACK, packet.id).encode()})
        if packet.opcode == OP_CFG_READ and self.revision == A1 and packet.address == REG_BOUNCE_STATUS:
            values = set(self.bounce_flag)
            self.bounce_flag = {0}
            for ticket in self.bounces_in_flight:
                ticket.flag_read = True
                values.add(1)
            return frozenset(Response(ST_CFG_DATA, packet.id, value).encode() for value in values)
        if packet.opcode == OP_CFG_READ:
            values = {self.registers.read(packet.address)}
            for operation in self.pending_config:
                if operation.port == port:
                    continue
                for address, value in operation.old_registers + operation.new_registers:
                    if address == packet.address:
                        values.add(value)
            return frozenset(Response(ST_CFG_DATA, packet.id, value).encode() for value in values)
        raise ValueError(f"opcode {packet.opcode} is not a configuration packet")

    def write_register(self, port: int, address: int, data: int, acknowledged: bool = True) -> None:
        operation = Operation(port)
        old = self.registers.read(address)
        self.registers.write(address, data)
        new = self.registers.read(address)
        operation.old_registers.append((address, old))
        operation.new_registers.append((address, new))

        # table base write empties the page-walk cache
        if REG_TABLE_BASE_0 <= address < REG_TABLE_BASE_0 + 16:
            vmid = address - REG_TABLE_BASE_0
            operation.removed_pointers = self.pwc
            self.pwc = {}
            if old != new:
                self.stale_bases.setdefault(vmid, set()).add(old)

        self.issue(operation)
        if not acknowledged:
            self.pending_config.append(operation)

    def acknowledge_config(self, port: int) -> None:
        for operation in self.pending_config:
            if operation.port == port:
                self.pending_config.remove(operation)
                return
        raise ValueError(f"port {port} has no configuration write pending")

    # shootdown

    def shootdown(self, word: int, acknowledged: bool = True) -> None:
        if self.pending_shootdown is not None:
            raise ValueError("the unit takes one shootdown at a time")
        shootdown = Shootdown.decode(word)
        operation = Operation(None)

        # lookup arrays
        for array in self.arrays:
            operation.removed_entries.extend(array.invalidate(shootdown))

        # walks in flight
        for entries in self.merge:
            for entry in entries:
                entry.pwc_no_fill = True
                if entry.marked_by(shootdown):
                    entry.tlb_no_fill = True

        # page-walk cache and old table bases
        operation.removed_pointers = self.pwc
        self.pwc = {}
        for vmid in list(self.stale_bases):
            if shootdown.kind == SD_ALL or (shootdown.kind == SD_VMID and shootdown.vmid == vmid):
                operation.old_bases[vmid] = self.stale_bases.pop(vmid)

        self.issue(operation)
        if not acknowledged:
            self.pending_shootdown = operation

    def acknowledge_shootdown(self) -> None:
        if self.pending_shootdown is None:
            raise ValueError("no shootdown pending")
        self.pending_shootdown = None

    def issue(self, operation: Operation) -> None:
        for window in self.open_windows:
            window.add_operation(operation)

    # requests

    def translate(self, port: int, word: int, observed: int | None = None) -> frozenset[int]:
        """Allowed responses to a request that is sampled and answered with nothing in between."""
        return self.answer(self.sample(port, word), observed)

    def translate_batch(self, requests: list[tuple[int, int]]) -> list[frozenset[int]]:
        """Requests that all reach their slices before any of their walks ends, in slice order."""
        tickets = [self.sample(port, word) for port, word in requests]
        return [self.answer(ticket) for ticket in tickets]

    def sample(self, port: int, word: int) -> Ticket:
        if not 0 <= port < PORTS:
            raise ValueError(f"port {port} out of range")
        request = Request.decode(word)
        ticket = Ticket(port, request, generation=self.generation)

        if request.opcode in (OP_CFG_WRITE, OP_CFG_READ):
            ticket.fixed = self.configure(port, word)
            return ticket
        if request.opcode == OP_RESERVED:
            ticket.fixed = frozenset({Response(ST_ERROR, request.id).encode()})
            return ticket

        # home check
        ticket.window = self.open_window(request.vmid, request.asid, request.vpn)
        bucket = home_bucket(request.vpn, request.vmid)
        ticket.local = self.registers.home(bucket) == self.registers.unit_id
        if self.revision == A1 and self.may_bounce(ticket):
            self.bounces_in_flight.append(ticket)
        if not ticket.local:
            return ticket

        # lookup
        slice_number = home_slice(request.vpn)
        array = self.arrays[slice_number]
        way = array.find(request.vmid, request.asid, request.vpn)
        if way is not None:
            index = set_index(request.vpn, request.vmid)
            ticket.hit = array.ways[index][way]
            array.touch(index, way)
            return ticket

        # merge
        entries = self.merge[slice_number]
        if self.revision == A1:
            return self.merge_a1(ticket, entries)
        entry = next((e for e in entries if e.vmid == request.vmid and e.vpn == request.vpn), None)
        if entry is not None and entry.tlb_no_fill:
            ticket.retry = RETRY_NO_FILL
            ticket.fresh_allowed = entry.draining
        elif entry is not None and len(entry.waiters) >= WAITER_SLOTS:
            ticket.retry = RETRY_WAITERS_FULL
            ticket.fresh_allowed = entry.draining
        elif entry is not None:
            ticket.entry = entry
            entry.waiters.append(ticket)
        elif len(entries) >= self.merge_entries:
            ticket.retry = RETRY_TABLE_FULL
            ticket.fresh_allowed = any(e.draining for e in entries)
        else:
            window = self.open_window(request.vmid, request.asid, request.vpn)
            entry = MergeEntry(request.vmid, request.vpn, request.asid, window)
            entry.waiters.append(ticket)
            entries.append(entry)
            ticket.entry = entry
        return ticket

    def merge_a1(self, ticket: Ticket, entries: list[MergeEntry]) -> Ticket:
        """A1 merge: no-fill entries that have not written the lookup array no longer block an allocation."""
        request = ticket.request
        same_page = [e for e in entries if e.vmid == request.vmid and e.vpn == request.vpn]
        live = next((e for e in same_page if not e.tlb_no_fill), None)
        written = [e for e in same_page if e.tlb_no_fill and e.written]
        if live is not None and len(live.waiters) >= WAITER_SLOTS:
            ticket.retry = RETRY_WAITERS_FULL
            ticket.fresh_allowed = live.draining
        elif live is not None:
            ticket.entry = live
            live.waiters.append(ticket)
        elif written:
            ticket.retry = RETRY_NO_FILL
            ticket.fresh_allowed = all(e.draining for e in written)
        elif len(entries) >= self.merge_entries:
            ticket.retry = RETRY_TABLE_FULL
            ticket.fresh_allowed = any(e.draining for e in entries)
        else:
            window = self.open_window(request.vmid, request.asid, request.vpn)
            entry = MergeEntry(request.vmid, request.vpn, request.asid, window)
            entry.waiters.append(ticket)
            entries.append(entry)
            ticket.entry = entry
        return ticket

    def may_bounce(self, ticket: Ticket) -> bool:
        return any(home != unit for unit in ticket.window.units for home in ticket.window.homes)

    def note_bounce(self, ticket: Ticket, responses: frozenset[int], observed: int | None) -> None:
        """A1 bounce flag: set as a bounce is answered, and left open by a bounce that may
        already have been taken by a read, or that pending writes only make possible."""
        self.bounces_in_flight.remove(ticket)
        statuses = {Response.decode(word).status for word in responses}
        if observed is not None and observed in responses:
            statuses = {Response.decode(observed).status}
        if ST_BOUNCE not in statuses:
            return
        if statuses == {ST_BOUNCE} and not ticket.flag_read:
            self.bounce_flag = {1}
        else:
            self.bounce_flag = self.bounce_flag | {1}

    def answer(self, ticket: Ticket, observed: int | None = None) -> frozenset[int]:
        """Allowed responses to a sampled request. An observed response within them steers the model's state."""
        if ticket.answered:
            raise ValueError("request answered twice")
        if ticket.generation != self.generation:
            raise ValueError("request was discarded by a reset and is never answered")
        ticket.answered = True
        if ticket.fixed is not None:
            return ticket.fixed

        request = ticket.request
        window = ticket.window
        self.close_window(window)
        outcomes = set()

        # bounce
        local_possible = False
        for unit in window.units:
            for home in window.homes:
                if home == unit:
                    local_possible = True
                else:
                    outcomes.add(("bounce", home))

        # lookup
        if local_possible:
            if not ticket.local:
                outcomes |= self.fresh_outcomes(window)
            elif ticket.hit is not None:
                outcomes.add(translated(ticket.hit.ppn, ticket.hit.perm))
                if not self.still_present(ticket.hit):
                    outcomes |= self.fresh_outcomes(window)
            elif ticket.retry is not None:
                outcomes.add(("retry", ticket.retry))
                if ticket.fresh_allowed:
                    outcomes |= self.fresh_outcomes(window)
            else:
                outcomes |= self.finish_walk(ticket.entry, request.id, observed)
                self.release_waiter(ticket)
            outcomes |= {translated(e.ppn, e.perm) for e in window.old_entries if e.hits(request.vmid, request.asid, request.vpn)}

        responses = frozenset(encode_outcome(outcome, request.id) for outcome in outcomes)
        if ticket in self.bounces_in_flight:
            self.note_bounce(ticket, responses, observed)
        return responses

    # windows

    def open_window(self, vmid: int, asid: int, vpn: int) -> Window:
        registers = self.registers
        window = Window(vmid, asid, vpn, {registers.unit_id}, {registers.home(home_bucket(vpn, vmid))},
                        {registers.table_base[vmid]}, {registers.control})
        window.bases.update(self.stale_bases.get(vmid, ()))
        pending = list(self.pending_config)
        if self.pending_shootdown is not None:
            pending.append(self.pending_shootdown)
        for operation in pending:
            window.add_operation(operation)
        self.open_windows.append(window)
        return window

    def close_window(self, window: Window) -> None:
        if window in self.open_windows:
            self.open_windows.remove(window)

    def still_present(self, entry: TlbEntry) -> bool:
        return any(entry is other for array in self.arrays for other in array.entries())

    # walks

    def fresh_outcomes(self, window: Window) -> set[tuple]:
        """Outcomes of a lookup made at some point in the window, without changing the model's state."""
        array = self.arrays[home_slice(window.vpn)]
        way = array.find(window.vmid, window.asid, window.vpn)
        outcomes = self.walk_outcomes(window)
        if way is not None:
            entry = array.ways[set_index(window.vpn, window.vmid)][way]
            outcomes.add(translated(entry.ppn, entry.perm))
        return outcomes

    def walk_outcomes(self, window: Window) -> set[tuple]:
        starts = {(0, base) for base in window.bases}
        if 1 in window.controls:
            for level in range(1, LEVELS):
                key = (window.vmid, level, table_prefix(window.vpn, level))
                for ppn in self.pwc.get(key, []):
                    starts.add((level, ppn))
                for ppn in window.old_pointers.get(key, ()):
                    starts.add((level, ppn))

        outcomes = set()
        for level, table in starts:
            self.walk_from(level, table, window, outcomes)
        return outcomes

    def walk_from(self, level: int, table: int, window: Window, outcomes: set[tuple]) -> None:
        address = pte_address(table, level, window.vpn)
        for word in {self.memory.get(address, 0)} | window.old_memory.get(address, set()):
            entry = Pte.decode(word)
            if level == 3:
                outcomes.add(translated(entry.ppn, entry.perm) if entry.valid else ("fault", 3))
            elif not entry.valid or entry.leaf:
                outcomes.add(("fault", level))
            else:
                self.walk_from(level + 1, entry.ppn, window, outcomes)

    def walk_path(self, vmid: int, vpn: int) -> WalkPath:
        """The walk the model takes itself, from the deepest pointer it holds."""
        level = 0
        table = self.registers.table_base[vmid]
        if self.registers.control & 1:
            for depth in range(LEVELS - 1, 0, -1):
                pointers = self.pwc.get((vmid, depth, table_prefix(vpn, depth)))
                if pointers:
                    level, table = depth, pointers[-1]
                    break

        reads = []
        fills = []
        while True:
            address = pte_address(table, level, vpn)
            reads.append(address)
            entry = Pte.decode(self.memory.get(address, 0))
            if level == 3:
                outcome = translated(entry.ppn, entry.perm) if entry.valid else ("fault", 3)
                return WalkPath(outcome, reads, fills)
            if not entry.valid or entry.leaf:
                return WalkPath(("fault", level), reads, fills)
            level += 1
            table = entry.ppn
            fills.append(((vmid, level, table_prefix(vpn, level)), table))

    def finish_walk(self, entry: MergeEntry, id: int, observed: int | None) -> set[tuple]:
        """Ends the walk at its first answer. Later waiters get exactly the result chosen then."""
        if entry.result is not None:
            return {entry.result}

        # result
        self.close_window(entry.window)
        allowed = self.walk_outcomes(entry.window)
        path = self.walk_path(entry.vmid, entry.vpn)
        entry.result = path.outcome
        if observed is not None:
            for outcome in allowed:
                if encode_outcome(outcome, id) == observed:
                    entry.result = outcome
        self.l2_reads[home_slice(entry.vpn)].extend(path.reads)

        # lookup array fill
        if entry.result[0] == "translated" and not entry.tlb_no_fill:
            self.arrays[home_slice(entry.vpn)].fill(TlbEntry(entry.vmid, entry.vpn, entry.asid, entry.result[1], entry.result[2]))
            entry.written = True

        # page-walk cache fill
        if self.registers.control & 1 and not entry.pwc_no_fill:
            for key, ppn in path.pointers:
                values = self.pwc.setdefault(key, [])
                if ppn in values:
                    values.remove(ppn)
                values.append(ppn)

        return allowed

    def release_waiter(self, ticket: Ticket) -> None:
        entry = ticket.entry
        entry.waiters.remove(ticket)
        if not entry.waiters:
            self.merge[home_slice(entry.vpn)].remove(entry)
