#!/usr/bin/env python3
# ------------------------------------------------------------------
# lre_model.py: transaction-level reference model of the engine
# ------------------------------------------------------------------

import argparse
import collections
import dataclasses
import random
import sys

MASK32 = 0xFFFFFFFF
POISON_SYNDROME = 0x7F
LINE_MASK = (1 << 34) - 1
WORD_MASK = (1 << 64) - 1

WALK_QUEUE_RECORDS = 512
LINE_BUFFER_SLOTS = 128
CONFLICT_LIMIT = 4
CHECKPOINT_DISTANCE = 64

MARKER_RECORD = 0x5E01
MARKER_NOOP = 0x5E02
MARKER_CHECKPOINT = 0x5E03


class ModelError(Exception):
    pass


# ==================================================================
# Sequence numbers
# ==================================================================

def distance(older_seq, newer_seq):
    return (newer_seq - older_seq) & MASK32


def is_older(a, b):
    return 0 < distance(a, b) < 1 << 31


def advance(seq, count=1):
    return (seq + count) & MASK32


def is_between(low, seq, high):
    """True when seq lies in [low, high) taken modulo 2^32."""
    return distance(low, seq) < distance(low, high)


# ==================================================================
# SEC-DED code
# ==================================================================

COLUMNS = ([v for v in range(256) if bin(v).count("1") == 3]
           + [v for v in range(256) if bin(v).count("1") == 5][:8])
COLUMN_BIT = {column: bit for bit, column in enumerate(COLUMNS)}

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


def check_byte(word):
    check = 0
    for bit in range(64):
        if word >> bit & 1:
            check ^= COLUMNS[bit]
    return check


def decode_word(word, check):
    syndrome = check ^ check_byte(word)
    if syndrome == 0:
        return word, CLEAN
    if syndrome in COLUMN_BIT:
        return word ^ 1 << COLUMN_BIT[syndrome], CORRECTED
    # A check-bit error leaves the data as received. It is still counted
    # as a corrected word.
    if bin(syndrome).count("1") == 1:
        return word, CORRECTED
    return word, UNCORRECTABLE


def words(data):
    return [data >> 64 * k & WORD_MASK for k in range(4)]


def join_words(values, width):
    result = 0
    for k, value in enumerate(values):
        result |= value << width * k
    return result


def encode_line(data):
    return join_words([check_byte(word) for word in words(data)], 8)


def decode_line(data, ecc):
    results = [decode_word(word, ecc >> 8 * k & 0xFF)
               for k, word in enumerate(words(data))]
    corrected = join_words([word for word, _ in results], 64)
    return corrected, [status for _, status in results]


def poison_byte(word):
    return check_byte(word) ^ POISON_SYNDROME


def home_ecc(data, statuses):
    checks = [poison_byte(word) if status == UNCORRECTABLE else check_byte(word)
              for word, status in zip(words(data), statuses)]
    return join_words(checks, 8)


def poison_line(data):
    return join_words([poison_byte(word) for word in words(data)], 8)


# ==================================================================
# CRC-32C and log headers
# ==================================================================

def crc32c(data):
    crc = MASK32
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = crc >> 1 ^ (0x82F63B78 if crc & 1 else 0)
    return crc ^ MASK32


def record_crc(word0, seq, data):
    return crc32c(word0.to_bytes(8, "little")
                  + seq.to_bytes(4, "little")
                  + data.to_bytes(32, "little"))


def header_line(marker, home, seq, data):
    """Header line and its ECC; data is the corrected beat, 0 for a no-op or checkpoint."""
    word0 = home & LINE_MASK | marker << 48
    word1 = seq | record_crc(word0, seq, data) << 32
    line = word0 | word1 << 64
    return line, encode_line(line)


@dataclasses.dataclass
class Header:
    word0: int
    marker: int
    home: int
    seq: int
    crc: int

    def crc_matches(self, data):
        return self.crc == record_crc(self.word0, self.seq, data)


def parse_header(line):
    word0, word1 = words(line)[:2]
    return Header(word0, word0 >> 48, word0 & LINE_MASK, word1 & MASK32, word1 >> 32)


# ==================================================================
# Hash table
# ==================================================================

NUM_SLICES = 8
SLICE_WAYS = {8: 2, 16: 1}
SET_INDEX_BITS = 7


def split_line(line, num_slices=NUM_SLICES):
    """Set key (slice and set index, the low address bits) and tag of a line."""
    low = (num_slices.bit_length() - 1) + SET_INDEX_BITS
    return line & (1 << low) - 1, (line & LINE_MASK) >> low


class Table:
    """Latest-version table: a set of ways for every slice and set index.

    Each way holds None (invalid) or (tag, sequence number). A line is
    held in at most one way of its set.
    """

    def __init__(self, num_slices=NUM_SLICES):
        if num_slices not in SLICE_WAYS:
            raise ModelError("NUM_SLICES must be 8 or 16, not %r" % num_slices)
        self.num_slices = num_slices
        self.ways = SLICE_WAYS[num_slices]
        self.sets = {}

    def key(self, line):
        return split_line(line, self.num_slices)[0]

    def lookup(self, line):
        """Way that holds the line and its number, or (None, None)."""
        key, tag = split_line(line, self.num_slices)
        for way, entry in enumerate(self.sets.get(key, ())):
            if entry is not None and entry[0] == tag:
                return way, entry[1]
        return None, None

    def write_way(self, line):
        """Way that a host write to the line takes, None on a conflict."""
        way, _ = self.lookup(line)
        if way is not None:
            return way
        entries = self.sets.get(self.key(line), [None] * self.ways)
        return next((way for way, entry in enumerate(entries) if entry is None), None)

    def write(self, line, way, seq):
        key, tag = split_line(line, self.num_slices)
        self.sets.setdefault(key, [None] * self.ways)[way] = (tag, seq)

    def clear(self, line, seq):
        """Replay clear; True when it is effective."""
        way, current = self.lookup(line)
        if way is None or current != seq:
            return False
        key = self.key(line)
        self.sets[key][way] = None
        if not any(self.sets[key]):
            del self.sets[key]
        return True

    def entries(self):
        """Valid entries as {(set key, way): (tag, number)}."""
        return {(key, way): entry for key, entries in self.sets.items()
                for way, entry in enumerate(entries) if entry is not None}


# ==================================================================
# Media
# ==================================================================

@dataclasses.dataclass
class Command:
    write: bool
    line: int
    kind: str
    tag: int = 0
    data: int = 0
    ecc: int = 0
    seq: int = 0
    home: int = 0
    value: int = 0


@dataclasses.dataclass
class Return:
    cycle: int
    tag: int
    data: int
    ecc: int


class Media:
    """Line store of one channel.

    Commands execute in the order they are accepted, which keeps the order
    of every line. With hold_writes set, accepted writes stay volatile
    until settle() or power_fail(), and power_fail() can lose any of them,
    as long as a lost write also loses every later write to its line.
    A lost write stands for a media fault beyond the persistence that the
    engine assumes, which only the recovery rules must survive.
    Returns come back after return_latency cycles, one a cycle, oldest,
    newest or random first.
    """

    def __init__(self, return_latency=2, return_order="oldest", seed=0, hold_writes=False):
        self.store = {}
        self.pending = []
        self.returns = []
        self.accepted = []
        self.return_latency = return_latency
        self.return_order = return_order
        self.random = random.Random(seed)
        self.hold_writes = hold_writes
        self.ready = lambda cycle: True

    def contents(self, line):
        value = self.store.get(line, (0, 0))
        for command in self.pending:
            if command.line == line:
                value = (command.data, command.ecc)
        return value

    def accept(self, command, cycle):
        self.accepted.append(command)
        if not command.write:
            data, ecc = self.contents(command.line)
            self.returns.append(Return(cycle + self.return_latency, command.tag, data, ecc))
        elif self.hold_writes:
            self.pending.append(command)
        else:
            self.store[command.line] = (command.data, command.ecc)

    def next_return(self, cycle):
        ready = [item for item in self.returns if item.cycle <= cycle]
        if not ready:
            return None
        if self.return_order == "newest":
            chosen = ready[-1]
        elif self.return_order == "random":
            chosen = self.random.choice(ready)
        else:
            chosen = ready[0]
        self.returns.remove(chosen)
        return chosen

    def settle(self):
        for command in self.pending:
            self.store[command.line] = (command.data, command.ecc)
        self.pending.clear()

    def power_fail(self, lost=lambda command: False):
        lost_lines = set()
        for command in self.pending:
            if command.line in lost_lines or lost(command):
                lost_lines.add(command.line)
                continue
            self.store[command.line] = (command.data, command.ecc)
        self.pending.clear()
        self.returns.clear()

    def flip(self, line, data_bits=(), ecc_bits=()):
        mask_data = sum(1 << bit for bit in data_bits)
        mask_ecc = sum(1 << bit for bit in ecc_bits)
        for command in reversed(self.pending):
            if command.line == line:
                command.data ^= mask_data
                command.ecc ^= mask_ecc
                return
        data, ecc = self.store.get(line, (0, 0))
        self.store[line] = (data ^ mask_data, ecc ^ mask_ecc)


# ==================================================================
# Engine
# ==================================================================

@dataclasses.dataclass
class HostRequest:
    write: bool
    line: int
    tag: int = 0
    data: int = 0
    ecc: int = 0


@dataclasses.dataclass(eq=False)
class Waiting:
    request: HostRequest
    reason: str
    cleared: bool = False


@dataclasses.dataclass
class WalkRecord:
    seq: int
    line: int
    kind: str
    superseding: int = None
    lines: dict = dataclasses.field(default_factory=dict)
    home_accepted: bool = False


CLOSED = "closed"
RECOVERING = "recovering"
OPEN = "open"

REGISTERS = {
    "ID":              0x000,
    "CTRL":            0x004,
    "STATUS":          0x008,
    "PACE":            0x00C,
    "LOG_BASE_LO":     0x010,
    "LOG_BASE_HI":     0x014,
    "LOG_SIZE":        0x018,
    "LOG_HEAD":        0x01C,
    "HEAD":            0x020,
    "TAIL":            0x024,
    "SAVED_HEAD":      0x028,
    "CRC_ERRORS":      0x02C,
    "CRC_ERR_ADDR_LO": 0x030,
    "CRC_ERR_ADDR_HI": 0x034,
    "CRC_ERR_SEQ":     0x038,
    "ECC_CORRECTED":   0x03C,
    "ECC_POISONED":    0x040,
    "IRQ_STATUS":      0x044,
    "IRQ_ENABLE":      0x048,
    "RECOVERY_END":    0x04C,
}

IRQ_CRC = 1
IRQ_RECOVERY = 2
IRQ_POISON = 4


class Engine:
    """One engine with its register map, request and return ports and media.

    The model decides every lookup, host or walker, in one call, so a
    lookup sees the table as left by every lookup decided before it. One
    call of step() is one media command slot. Within a slot the model
    works in a fixed order, which is one of the orders the interface
    specification leaves free:

    1. pace accumulator and strobe,
    2. one media command (replay first at a strobe or while a write
       waits in the conflict queue, foreground otherwise),
    3. one media return,
    4. walker: replay and home writes in log order, clears and
       retirement in log order, checkpoint, then one descriptor taken,
    5. intake: one eligible retry, else one new host request.

    Host commands and replay commands are two FIFO streams, so each
    stream keeps its own order at the media port.

    ECC_CORRECTED counts, as the hardware does, every word with a nonzero
    correctable syndrome in every walker read return: header and data
    lines, the checkpoint line, and returns discarded after the end of a
    recovery walk.

    num_slices is NUM_SLICES of the hardware: 8 slices of two ways or 16
    slices of one way.
    """

    def __init__(self, media=None, num_slices=NUM_SLICES):
        self.media = media if media is not None else Media()
        self.num_slices = num_slices
        self.host_queue = collections.deque()
        self.host_returns = []
        self.cycle = 0
        self.fabric_in_reset = False
        self.core_in_reset = False
        self.reset()

    # ------------------------------------------------------------------
    # Core reset
    # ------------------------------------------------------------------

    def reset(self):
        self.state = CLOSED
        self.pace = 0
        self.log_base = 0
        self.log_size_code = 9
        self.log_head = 0
        self.crc_errors = 0
        self.crc_error_line = 0
        self.crc_error_seq = 0
        self.ecc_corrected = 0
        self.ecc_poisoned = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.recovery_end = 0
        self.checkpoint_found = False

        self.head = 0
        self.tail = 0
        self.saved_head = 0
        self.taken = 0
        self.replay_next = 0
        self.header_next = 0
        self.accumulator = 0
        self.strobe = False

        self.table = Table(self.num_slices)
        self.conflict_queue = []
        self.walk_queue = collections.deque()
        self.inflight = {}
        self.slot_owner = {}
        self.walker_reads = 0
        self.superseding_max = None
        self.checkpoint = None
        self.checkpoint_issued = False
        self.recovery = None

        self.host_commands = collections.deque()
        self.replay_commands = collections.deque()
        self.stats = collections.Counter()

    # ------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------

    @property
    def log_size(self):
        return 1 << self.log_size_code

    def header_address(self, seq):
        return (self.log_base + 2 * (seq % self.log_size)) & LINE_MASK

    def data_address(self, seq):
        return (self.header_address(seq) + 1) & LINE_MASK

    def checkpoint_address(self):
        return (self.log_base + 2 * self.log_size) & LINE_MASK

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def status(self):
        return (int(self.state == OPEN)
                | int(self.state == RECOVERING) << 1
                | int(self.head == self.tail) << 2
                | int(bool(self.conflict_queue)) << 3
                | int(self.checkpoint_found) << 4)

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_enable)

    def reg_read(self, offset):
        values = {
            0x000: 0x4C524501,
            0x008: self.status(),
            0x00C: self.pace,
            0x010: self.log_base & MASK32,
            0x014: self.log_base >> 32,
            0x018: self.log_size_code,
            0x01C: self.log_head,
            0x020: self.head,
            0x024: self.tail,
            0x028: self.saved_head,
            0x02C: self.crc_errors,
            0x030: self.crc_error_line & MASK32,
            0x034: self.crc_error_line >> 32,
            0x038: self.crc_error_seq,
            0x03C: self.ecc_corrected,
            0x040: self.ecc_poisoned,
            0x044: self.irq_status,
            0x048: self.irq_enable,
            0x04C: self.recovery_end,
        }
        return values.get(offset, 0)

    def reg_write(self, offset, value):
        value &= MASK32
        closed = self.state == CLOSED

        # LOG_* are held through the recovery walk as well, since the walk reads them.
        if offset == 0x004 and value & 1 and closed:
            self._start_recovery()
        elif offset == 0x00C:
            self.pace = value & 0xFFFF
        elif offset == 0x010 and closed:
            self.log_base = self.log_base & ~MASK32 | value
        elif offset == 0x014 and closed:
            self.log_base = self.log_base & MASK32 | (value & 3) << 32
        elif offset == 0x018 and closed:
            code = value & 0x1F
            self.log_size_code = code if 9 <= code <= 20 else 9
        elif offset == 0x01C and closed:
            self.log_head = value
        elif offset == 0x02C:
            self.crc_errors = 0
        elif offset == 0x03C:
            self.ecc_corrected = 0
        elif offset == 0x040:
            self.ecc_poisoned = 0
        elif offset == 0x044:
            self.irq_status &= ~value
        elif offset == 0x048:
            self.irq_enable = value & 7

    def ahb_transfer(self, offset, write=False, value=0, size=2):
        """One AHB-Lite transfer as (response, read data).

        The response is None while ahb_hreadyout is held low, which is the
        case throughout a fabric reset. The wait states of the handshake
        and the ERROR tail after a core reset are not modelled.
        """
        if self.fabric_in_reset:
            return None, 0
        if self.core_in_reset or size != 2:
            return "ERROR", 0
        if write:
            self.reg_write(offset, value)
            return "OKAY", 0
        return "OKAY", self.reg_read(offset)

    def _count_corrected(self, statuses):
        self.ecc_corrected = min(MASK32, self.ecc_corrected + statuses.count(CORRECTED))

    def _count_poisoned(self, count):
        if count:
            self.ecc_poisoned = min(MASK32, self.ecc_poisoned + count)
            self.irq_status |= IRQ_POISON

    # ------------------------------------------------------------------
    # Cycle
    # ------------------------------------------------------------------

    def step(self):
        self.cycle += 1

        total = self.accumulator + self.pace
        self.strobe = bool(total >> 16)
        self.accumulator = total & 0xFFFF

        self._issue_command()
        self._deliver_return()

        if self.state == RECOVERING:
            self._recovery_step()
        elif self.state == OPEN:
            self._walk_step()
            self._intake_step()

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, predicate, limit=100000):
        for _ in range(limit):
            if predicate():
                return
            self.step()
        if not predicate():
            raise ModelError("condition not reached in %d cycles" % limit)

    def idle(self):
        return (not self.host_queue and not self.conflict_queue
                and self.head == self.tail and not self.host_commands
                and not self.replay_commands and not self.media.returns
                and self.checkpoint is None)

    # ------------------------------------------------------------------
    # Media egress
    # ------------------------------------------------------------------

    def write_waiting(self):
        return any(waiting.request.write for waiting in self.conflict_queue)

    def _issue_command(self):
        if not self.media.ready(self.cycle):
            return
        if self.strobe or self.write_waiting() or self.state == RECOVERING:
            order = (self.replay_commands, self.host_commands)
        else:
            order = (self.host_commands, self.replay_commands)
        for stream in order:
            if stream:
                command = stream.popleft()
                self._check_log_write(command)
                self.media.accept(command, self.cycle)
                self._accepted(command)
                return

    def _check_log_write(self, command):
        if command.kind in ("data", "header", "noop"):
            if distance(self.saved_head, command.seq) >= self.log_size:
                raise ModelError("record %d overwrites a slot at or after saved head %d"
                                 % (command.seq, self.saved_head))

    def _accepted(self, command):
        if command.kind in ("header", "noop"):
            if command.seq != self.header_next:
                raise ModelError("header %d accepted out of order" % command.seq)
            self.header_next = advance(self.header_next)
        elif command.kind == "home" and self.state == OPEN:
            self.inflight[command.seq].home_accepted = True
        elif command.kind == "checkpoint":
            self.saved_head = command.seq
            self.checkpoint = None
            self.checkpoint_issued = False
            self.stats["checkpoints"] += 1
            if self.state == RECOVERING:
                self.state = OPEN
                self.recovery = None
                self.irq_status |= IRQ_RECOVERY

    def _deliver_return(self):
        returned = self.media.next_return(self.cycle)
        if returned is None:
            return
        if not returned.tag >> 8:
            self.host_returns.append((returned.tag & 0xFF, returned.data, returned.ecc))
            return

        self.walker_reads -= 1
        decoded = decode_line(returned.data, returned.ecc)
        self._count_corrected(decoded[1])
        slot = returned.tag >> 1 & 0x7F
        beat = returned.tag & 1
        owner = self.slot_owner.get(slot)
        if owner is None:
            return
        if owner == "checkpoint":
            self.recovery["checkpoint"] = decoded
            del self.slot_owner[slot]
        else:
            self.inflight[owner].lines[beat] = decoded

    def _walker_read(self, seq):
        slot = seq % LINE_BUFFER_SLOTS
        self.slot_owner[slot] = seq
        for beat, line in enumerate((self.header_address(seq), self.data_address(seq))):
            tag = 0x100 | slot << 1 | beat
            self.replay_commands.append(Command(False, line, "log_read", tag=tag, seq=seq))
            self.walker_reads += 1

    def _home_write(self, seq, home, data, statuses, passed):
        if passed:
            ecc = home_ecc(data, statuses)
            self._count_poisoned(statuses.count(UNCORRECTABLE))
        else:
            ecc = poison_line(data)
            self._count_poisoned(4)
            self.crc_errors = min(MASK32, self.crc_errors + 1)
            self.crc_error_line = home
            self.crc_error_seq = seq
            self.irq_status |= IRQ_CRC
        self.replay_commands.append(Command(True, home, "home", data=data, ecc=ecc, seq=seq))

    # ------------------------------------------------------------------
    # Intake and conflict queue
    # ------------------------------------------------------------------

    def fg_req_ready(self):
        return (self.state == OPEN and self._log_room()
                and len(self.conflict_queue) < CONFLICT_LIMIT)

    def _log_room(self):
        return (distance(self.head, self.tail) < WALK_QUEUE_RECORDS
                and distance(self.saved_head, self.tail) < self.log_size)

    def _eligible(self, position):
        waiting = self.conflict_queue[position]
        key = self.table.key(waiting.request.line)
        if any(self.table.key(other.request.line) == key
               for other in self.conflict_queue[:position]):
            return False
        return waiting.reason == "blocked" or waiting.cleared

    def _blocked(self, key, waiting):
        queue = self.conflict_queue
        ahead = queue[:queue.index(waiting)] if waiting is not None else queue
        return any(self.table.key(other.request.line) == key for other in ahead)

    def _intake_step(self):
        for position in range(len(self.conflict_queue)):
            if self._eligible(position):
                waiting = self.conflict_queue[position]
                # A retried write takes a new number, so it waits for room in
                # the walk queue and the log like a new write.
                if not waiting.request.write or self._log_room():
                    self._decide(waiting.request, waiting)
                return
        if self.host_queue and self.fg_req_ready():
            self._decide(self.host_queue.popleft(), None)

    def _decide(self, request, waiting):
        """Host lookup; waiting is the conflict-queue entry of a retry."""
        blocked = self._blocked(self.table.key(request.line), waiting)

        if request.write:
            seq = self.tail
            self.tail = advance(self.tail)
            way = None if blocked else self.table.write_way(request.line)
            if way is not None:
                self.table.write(request.line, way, seq)
                self._log_record(seq, request)
                self._leave_queue(waiting)
                self.stats["writes_accepted"] += 1
                return
            outcome = "blocked" if blocked else "conflict"
            self._log_noop(seq, request.line)
            self.stats["writes_" + outcome] += 1
        else:
            if not blocked:
                _, entry_seq = self.table.lookup(request.line)
                line = request.line if entry_seq is None else self.data_address(entry_seq)
                self.host_commands.append(Command(False, line, "read", tag=request.tag & 0xFF))
                self._leave_queue(waiting)
                return
            outcome = "blocked"

        if waiting is None:
            self.conflict_queue.append(Waiting(request, outcome))
        else:
            # A retry that fails keeps its place and waits for the next
            # clear. Only a retry blocked by an older request to its index
            # may go again once that request has left.
            waiting.reason = outcome
            waiting.cleared = False

    def _leave_queue(self, waiting):
        if waiting is not None:
            self.conflict_queue.remove(waiting)

    def _log_record(self, seq, request):
        corrected, _ = decode_line(request.data, request.ecc)
        header, header_ecc = header_line(MARKER_RECORD, request.line, seq, corrected)
        self.host_commands.append(Command(True, self.data_address(seq), "data",
                                          data=request.data, ecc=request.ecc, seq=seq))
        self.host_commands.append(Command(True, self.header_address(seq), "header",
                                          data=header, ecc=header_ecc, seq=seq,
                                          home=request.line, value=corrected))
        self.walk_queue.append((seq, request.line, False))

    def _log_noop(self, seq, line):
        # The no-op header carries the home line of the write it stands for.
        header, header_ecc = header_line(MARKER_NOOP, line, seq, 0)
        self.host_commands.append(Command(True, self.header_address(seq), "noop",
                                          data=header, ecc=header_ecc, seq=seq, home=line))
        self.walk_queue.append((seq, line, True))

    # ------------------------------------------------------------------
    # Normal walk
    # ------------------------------------------------------------------

    def _walk_step(self):
        self._replay_in_order()
        self._retire_in_order()
        self._checkpoint_step()
        if self.strobe or self.write_waiting():
            self._take_descriptor()

    def _take_descriptor(self):
        if not self.walk_queue:
            return
        seq, line, noop = self.walk_queue[0]
        committed = is_older(seq, self.header_next)
        if not committed or distance(self.head, seq) >= LINE_BUFFER_SLOTS:
            return
        self.walk_queue.popleft()
        self.taken = advance(seq)

        if noop:
            self.inflight[seq] = WalkRecord(seq, line, "noop")
            return
        way, entry_seq = self.table.lookup(line)
        if way is None:
            # Only this record's own clear can free its line's way, and
            # that comes after this lookup.
            raise ModelError("record %d finds its line 0x%x in no way" % (seq, line))
        if entry_seq == seq:
            self.inflight[seq] = WalkRecord(seq, line, "current")
            self._walker_read(seq)
        else:
            superseding = entry_seq if is_older(seq, entry_seq) and is_older(entry_seq, self.tail) else None
            self.inflight[seq] = WalkRecord(seq, line, "superseded", superseding)

    def _replay_in_order(self):
        while self.replay_next != self.taken:
            record = self.inflight[self.replay_next]
            if record.kind == "current":
                if len(record.lines) < 2:
                    return
                self._replay_record(record)
            self.replay_next = advance(self.replay_next)

    def _replay_record(self, record):
        header, _ = record.lines[0]
        data, statuses = record.lines[1]
        fields = parse_header(header)
        passed = (fields.marker == MARKER_RECORD and fields.seq == record.seq
                  and fields.home == record.line and fields.crc_matches(data))
        self._home_write(record.seq, record.line, data, statuses, passed)
        del self.slot_owner[record.seq % LINE_BUFFER_SLOTS]
        self.stats["replayed"] += 1

    def _retire_in_order(self):
        while self.head != self.replay_next:
            record = self.inflight[self.head]
            if record.kind == "current":
                if not record.home_accepted:
                    return
                self._clear(record)
            elif record.kind == "superseded":
                self.stats["superseded"] += 1
                if record.superseding is not None and (
                        self.superseding_max is None
                        or is_older(self.superseding_max, record.superseding)):
                    self.superseding_max = record.superseding
            del self.inflight[self.head]
            self.head = advance(self.head)

    def _clear(self, record):
        if not self.table.clear(record.line, record.seq):
            return
        key = self.table.key(record.line)
        for waiting in self.conflict_queue:
            if self.table.key(waiting.request.line) == key:
                waiting.cleared = True

    def _checkpoint_step(self):
        if self.checkpoint is None:
            moved = distance(self.saved_head, self.head)
            log_full = distance(self.saved_head, self.tail) >= self.log_size
            if moved and (moved >= CHECKPOINT_DISTANCE or log_full):
                self._take_checkpoint()
        if self.checkpoint is None or self.checkpoint_issued:
            return

        # The checkpoint waits for every header up to the newest number
        # that superseded a skipped record below the saved head.
        head, superseding = self.checkpoint
        if superseding is not None and not is_older(superseding, self.header_next):
            return
        self._write_checkpoint(head)

    def _take_checkpoint(self):
        # Drop a kept number once its header has been accepted, since it can
        # no longer hold a checkpoint back. Kept longer, it would age to half
        # the number space, where the modular compare reads it as not yet
        # accepted and the checkpoint would never be issued.
        superseding = self.superseding_max
        if superseding is not None and not is_between(self.header_next, superseding, self.tail):
            superseding = self.superseding_max = None
        self.checkpoint = (self.head, superseding)

    def _write_checkpoint(self, head):
        line, ecc = header_line(MARKER_CHECKPOINT, 0, head, 0)
        self.replay_commands.append(Command(True, self.checkpoint_address(), "checkpoint",
                                            data=line, ecc=ecc, seq=head))
        self.checkpoint_issued = True

    # ------------------------------------------------------------------
    # Recovery walk
    # ------------------------------------------------------------------

    def _start_recovery(self):
        self.state = RECOVERING
        self.checkpoint_found = False
        self.recovery = {"checkpoint": None, "expected": None, "next_read": None, "end": None}
        self.slot_owner[0] = "checkpoint"
        self.replay_commands.append(Command(False, self.checkpoint_address(), "log_read", tag=0x100))
        self.walker_reads += 1

    def _recovery_step(self):
        recovery = self.recovery
        if recovery["expected"] is None:
            if recovery["checkpoint"] is None:
                return
            line, _ = recovery["checkpoint"]
            fields = parse_header(line)
            self.checkpoint_found = fields.marker == MARKER_CHECKPOINT and fields.crc_matches(0)
            start = fields.seq if self.checkpoint_found else self.log_head
            recovery["expected"] = recovery["next_read"] = start

        while recovery["end"] is None and recovery["expected"] != recovery["next_read"]:
            record = self.inflight[recovery["expected"]]
            if len(record.lines) < 2:
                break
            self._recover_record(record)

        if recovery["end"] is None:
            if distance(recovery["expected"], recovery["next_read"]) < LINE_BUFFER_SLOTS:
                seq = recovery["next_read"]
                self.inflight[seq] = WalkRecord(seq, 0, "current")
                self._walker_read(seq)
                recovery["next_read"] = advance(seq)
        elif self.walker_reads == 0 and not self.checkpoint_issued:
            # The checkpoint waits for every read beyond the end to return,
            # so that none of them can land in a slot of the normal walk.
            self._finish_recovery(recovery["end"])

    def _recover_record(self, record):
        recovery = self.recovery
        header, _ = record.lines[0]
        data, statuses = record.lines[1]
        fields = parse_header(header)
        kind_ok = fields.marker in (MARKER_RECORD, MARKER_NOOP)
        crc_data = data if fields.marker == MARKER_RECORD else 0
        if not (kind_ok and fields.seq == record.seq and fields.crc_matches(crc_data)):
            recovery["end"] = record.seq
            self.inflight.clear()
            self.slot_owner.clear()
            return

        del self.inflight[record.seq]
        del self.slot_owner[record.seq % LINE_BUFFER_SLOTS]
        recovery["expected"] = advance(record.seq)
        if fields.marker == MARKER_RECORD:
            self._home_write(record.seq, fields.home, data, statuses, True)
            self.stats["recovered"] += 1
        else:
            self.stats["recovered_noops"] += 1

    def _finish_recovery(self, end):
        self.recovery_end = end
        tail = advance(end, self.log_size)
        self.tail = self.head = self.taken = self.replay_next = self.header_next = tail
        self.superseding_max = None
        self._write_checkpoint(tail)


# ==================================================================
# Testbench helpers
# ==================================================================

def write_request(line, data, tag=0):
    return HostRequest(True, line, tag, data, encode_line(data))


def read_request(line, tag):
    return HostRequest(False, line, tag)


def open_engine(engine, log_base=0x1000000, log_size_code=9, log_head=0, pace=0, limit=20000):
    engine.reg_write(REGISTERS["LOG_BASE_LO"], log_base & MASK32)
    engine.reg_write(REGISTERS["LOG_BASE_HI"], log_base >> 32)
    engine.reg_write(REGISTERS["LOG_SIZE"], log_size_code)
    engine.reg_write(REGISTERS["LOG_HEAD"], log_head)
    engine.reg_write(REGISTERS["PACE"], pace)
    engine.reg_write(REGISTERS["IRQ_ENABLE"], 7)
    engine.reg_write(REGISTERS["CTRL"], 1)
    engine.run_until(lambda: engine.state == OPEN, limit)


def power_cycle(engine, lost=lambda command: False):
    engine.media.power_fail(lost)
    engine.host_queue.clear()
    engine.reset()


def drain(engine, limit=100000):
    engine.run_until(engine.idle, limit)


def home_data(engine, line):
    data, ecc = engine.media.contents(line)
    return decode_line(data, ecc)


# ==================================================================
# Scenarios
# ==================================================================

def line_value(number):
    return number * 0x0001000100010001000100010001000100010001000100010001000100010001 & (1 << 256) - 1


def scenario_basic():
    engine = Engine()
    open_engine(engine, pace=0x4000)
    engine.host_queue.extend([write_request(0x10, line_value(1)), read_request(0x10, 1),
                              write_request(0x10, line_value(2)), read_request(0x10, 2)])
    drain(engine)
    engine.host_queue.append(read_request(0x10, 3))
    drain(engine)
    return engine, {"returns": [(tag, hex(data)) for tag, data, _ in engine.host_returns],
                    "home": hex(home_data(engine, 0x10)[0])}


def scenario_conflict():
    engine = Engine()
    open_engine(engine, pace=0)
    line_a, line_b, line_c = 0x25, 0x25 | 1 << 10, 0x25 | 2 << 10
    engine.host_queue.extend([write_request(line_a, line_value(1)),
                              write_request(line_b, line_value(2)),
                              write_request(line_c, line_value(3)),
                              read_request(line_b, 7)])

    # The walk runs only while a write waits, so the last record stays in the log.
    engine.run_until(lambda: not engine.conflict_queue and engine.host_returns)
    waited = engine.cycle
    engine.reg_write(REGISTERS["PACE"], 0x8000)
    drain(engine)
    return engine, {"queue_empty_at": waited,
                    "home_a": hex(home_data(engine, line_a)[0]),
                    "home_b": hex(home_data(engine, line_b)[0]),
                    "home_c": hex(home_data(engine, line_c)[0]),
                    "read_b": hex(engine.host_returns[0][1])}


def scenario_second_failure():
    media = Media(hold_writes=True)
    engine = Engine(media)
    open_engine(engine, pace=0)
    media.settle()
    first = engine.tail
    line_a, line_b = 0x40, 0x41
    engine.host_queue.extend([write_request(line_a, line_value(1)), write_request(line_b, line_value(2))])
    engine.run_until(lambda: engine.header_next == advance(first, 2))
    power_cycle(engine, lost=lambda command: command.kind == "data" and command.seq == first)
    open_engine(engine)
    recovery_end = engine.recovery_end
    media.settle()
    engine.host_queue.append(write_request(line_b, line_value(3)))
    engine.run_until(lambda: engine.header_next == advance(engine.saved_head))
    power_cycle(engine)
    open_engine(engine)
    media.settle()
    return engine, {"first_end": recovery_end, "second_end": engine.recovery_end,
                    "home_b": hex(home_data(engine, line_b)[0])}


def scenario_poison():
    engine = Engine()
    open_engine(engine, pace=0)
    data = line_value(5)
    ecc = encode_line(data) ^ POISON_SYNDROME << 8
    engine.host_queue.append(HostRequest(True, 0x77, 0, data, ecc))
    engine.run_until(lambda: engine.header_next == engine.tail)
    engine.reg_write(REGISTERS["PACE"], 0xFFFF)
    drain(engine)
    return engine, {"statuses": home_data(engine, 0x77)[1],
                    "ECC_POISONED": engine.reg_read(REGISTERS["ECC_POISONED"])}


SCENARIOS = {
    "basic": scenario_basic,
    "conflict": scenario_conflict,
    "second-failure": scenario_second_failure,
    "poison": scenario_poison,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run a scenario on the engine model.")
    parser.add_argument("scenario", choices=sorted(SCENARIOS))
    arguments = parser.parse_args(argv)
    engine, outcome = SCENARIOS[arguments.scenario]()
    for name, value in outcome.items():
        print("%-14s %s" % (name, value))
    for name in ("HEAD", "TAIL", "SAVED_HEAD", "CRC_ERRORS", "ECC_CORRECTED",
                 "ECC_POISONED", "IRQ_STATUS", "RECOVERY_END"):
        print("%-14s 0x%08x" % (name, engine.reg_read(REGISTERS[name])))
    print("%-14s %d" % ("cycles", engine.cycle))
    return 0


if __name__ == "__main__":
    sys.exit(main())
