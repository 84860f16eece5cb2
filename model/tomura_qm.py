# Tomura-QM reference model

from bisect import bisect_right
from collections import deque

POINTERS = 8192
BANK_POINTERS = 2048
QUEUES = 64
CELL_BYTES = 256
SHARED_MARGIN = 8
FREE_LAG = 4
MASK32 = (1 << 32) - 1

EXHAUSTION = "exhaustion"
THRESHOLD = "threshold"
ADMIT = "admit"


def cells_of(packet_bytes):
    return -(-packet_bytes // CELL_BYTES)


# Admission

def alpha_times(code, shared):
    code = min(code, 6)
    if code >= 3:
        return shared << (code - 3)
    return shared >> (3 - code)


def pool_unused(pool, mirrored, revision):
    # Revisions before ECO 2 take P - M signed, so kept cells beyond the pool size add to U.
    if revision in (ECO2, ECO3):
        return max(0, pool - mirrored)
    return pool - mirrored


def free_shared(free, unfilled, pool, mirrored, revision=None):
    return max(0, free - unfilled - pool_unused(pool, mirrored, revision))


def decide(length, cells, free, unfilled, pool, mirrored, reserve, alpha_code, revision=None):
    beyond = max(0, cells - max(0, reserve - length))
    shared = free_shared(free, unfilled, pool, mirrored, revision)
    if beyond > 0 and shared < beyond + SHARED_MARGIN:
        return EXHAUSTION
    if length > reserve and length - reserve >= alpha_times(alpha_code, shared):
        return THRESHOLD
    return ADMIT


def marked(length, ecn, step_threshold):
    return bool(ecn) and length > step_threshold


def decisions_in_window(free_low, free_high, unfilled_low, unfilled_high, **rule):
    # The decision only moves towards admission as F rises and as V falls, so
    # the two corners of the lag windows bound every outcome that the slice may give.
    order = [EXHAUSTION, THRESHOLD, ADMIT]
    low = order.index(decide(free=free_low, unfilled=unfilled_high, **rule))
    high = order.index(decide(free=free_high, unfilled=unfilled_low, **rule))
    return set(order[low:high + 1])


# Queue settings word

def pack_settings(reserve, step_threshold, alpha_code):
    return (min(alpha_code, 6) << 28) | ((step_threshold & 0x3FFF) << 14) | (reserve & 0x3FFF)


def unpack_settings(word):
    alpha_code = min((word >> 28) & 7, 6)
    return word & 0x3FFF, (word >> 14) & 0x3FFF, alpha_code


RESET_SETTINGS = pack_settings(16, 256, 3)


# Counter words

def counter_word0(packets, nbytes):
    return ((packets & 0xFFFFFF) << 40) | (nbytes & ((1 << 40) - 1))


def counter_word1(marked_packets, watermark):
    return ((marked_packets & MASK32) << 32) | (watermark & 0x3FFF)


def split_word0(word):
    return word >> 40, word & ((1 << 40) - 1)


def split_word1(word):
    return word >> 32, word & 0x3FFF


# Register map

FIXED_REGISTERS = {
    0x0200: ("mirror_pool", "RW", 16, 0xFF),
    0x0201: ("report_window", "RW", 4096, MASK32),
    0x0202: ("link_inject", "RW", 0, 0x7F7F),
    0x0203: ("free_inject", "RW", 0, 0xFFFF),
    0x0210: ("link_corrected", "RO", 0, MASK32),
    0x0211: ("link_double", "RO", 0, MASK32),
    0x0212: ("free_corrected", "RO", 0, MASK32),
    0x0213: ("free_double", "RO", 0, MASK32),
    0x0214: ("last_double", "RO", 0, MASK32),
    0x0215: ("release_errors", "RO", 0, MASK32),
    0x0216: ("unreported_drops", "RO", 0, MASK32),
    0x0217: ("free_count", "RO", POINTERS, 0x3FFF),
    0x0218: ("status", "RO", 0, 1),
    0x0219: ("unfilled_reserves", "RO", QUEUES * 16, 0xFFFFF),
}


# Revisions

RELEASED = ("tomura_qm", "tomura_qm_900", "tomura_qm_1000")
ECO1 = "tomura_qm_900_eco1"
ECO2 = "tomura_qm_900_eco2"
ECO3 = "tomura_qm_900_eco3"
REVISIONS = RELEASED + (ECO1, ECO2, ECO3)
ECO1_REGISTERS = {
    0x021A: ("starved_cells", "RO", 0, MASK32),
}


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision}")


def fixed_registers(revision):
    check_revision(revision)
    if revision in (ECO1, ECO2, ECO3):
        return {**FIXED_REGISTERS, **ECO1_REGISTERS}
    return FIXED_REGISTERS


def register(address, revision=RELEASED[0]):
    """Return (name, queue, access) or None for an unmapped address."""
    banks = [(0x0000, "queue_settings", "RW"), (0x0080, "queue_length", "RO"),
             (0x0100, "counter_word0", "RO"), (0x0140, "counter_word1", "RO")]
    for base, name, access in banks:
        if base <= address < base + QUEUES:
            return name, address - base, access
    fixed = fixed_registers(revision)
    if address in fixed:
        name, access, _, _ = fixed[address]
        return name, None, access
    return None


# Ring frames

KIND_WRITE = 1
KIND_READ = 2
KIND_WRITE_DONE = 8
KIND_READ_DATA = 9
KIND_BUSY = 10
KIND_NOT_READY = 11
KIND_ADDRESS_ERROR = 12
FRAME_WORDS = {KIND_WRITE: 2, KIND_READ: 1, KIND_WRITE_DONE: 1, KIND_READ_DATA: 3,
               KIND_BUSY: 1, KIND_NOT_READY: 1, KIND_ADDRESS_ERROR: 1}
RING_DELAY = 3


def ring_header(kind, hops, tag, address):
    return ((kind & 15) << 28) | ((hops & 31) << 23) | ((tag & 7) << 20) | (address & 0xFFFF)


def parse_header(word):
    return {"kind": word >> 28, "hops": (word >> 23) & 31, "tag": (word >> 20) & 7,
            "address": word & 0xFFFF}


def is_request(kind):
    return kind in (KIND_WRITE, KIND_READ)


def response_frame(request_word, kind, value=0):
    """Return a response as (header bit, word) slots."""
    head = parse_header(request_word)
    words = [(1, ring_header(kind, 0, head["tag"], head["address"]))]
    if kind == KIND_READ_DATA:
        words += [(0, (value >> 32) & MASK32), (0, value & MASK32)]
    return words


def forward(slots):
    """Split an incoming slot stream into forwarded slots and taken requests.

    slots holds None for an idle slot or a (header bit, word) pair. The result
    gives the outgoing slots before any response is placed (3 cycles later)
    and the whole requests addressed to this slice, as lists of words. A
    header starts a new frame and abandons an open one, an idle slot ends a
    frame, and a data word outside an open frame is forwarded undecoded.
    """
    out, taken, frame = [None] * len(slots), [], None
    for index, slot in enumerate(slots):
        if slot is None:
            frame = None
            continue
        header, word = slot
        if header:
            head = parse_header(word)
            mine = is_request(head["kind"]) and head["hops"] == 0
            frame = {"words": [word], "left": FRAME_WORDS.get(head["kind"], 1) - 1, "mine": mine}
            if not mine:
                if is_request(head["kind"]):
                    word -= 1 << 23
                out[index] = (1, word)
        elif frame is not None and frame["left"] > 0:
            frame["left"] -= 1
            frame["words"].append(word)
            if not frame["mine"]:
                out[index] = (0, word)
        else:
            out[index] = (0, word)
            continue
        if frame["left"] == 0:
            if frame["mine"]:
                taken.append(frame["words"])
            frame = None
    return out, taken


def place_response(out_slots, words):
    """Put a response into the first run of idle slots as long as itself."""
    for start in range(len(out_slots) - len(words) + 1):
        if all(slot is None for slot in out_slots[start:start + len(words)]):
            out_slots[start:start + len(words)] = words
            return start
    return None


# Flow cache

class FlowCache:
    def __init__(self):
        self.entries = {}

    def suppresses(self, flow, now, window):
        entry = self.entries.get(flow & 0xFF)
        if entry is None:
            return False
        tag, time = entry
        return tag == flow >> 8 and ((now - time) & MASK32) < window

    def record(self, flow, now):
        self.entries[flow & 0xFF] = (flow >> 8, now & MASK32)


# Slice at its ports

class Cell:
    def __init__(self, edge, ptr, nbytes, first, last, ce):
        self.edge, self.ptr, self.bytes = edge, ptr, nbytes
        self.first, self.last, self.ce = first, last, ce


class Slice:
    """Transaction model of one slice.

    Call, for every edge in rising order: release(), then enqueue(), then
    dequeue(). Edges are clk edge numbers. F is taken without lag, which is
    one of the outcomes that the slice may give.
    """

    def __init__(self, revision=RELEASED[0]):
        check_revision(revision)
        self.revision = revision
        self.settings = [RESET_SETTINGS] * QUEUES
        self.pool = 16
        self.window = 4096
        self.free = [deque(range(bank * BANK_POINTERS, (bank + 1) * BANK_POINTERS)) for bank in range(4)]
        self.cells = [deque() for _ in range(QUEUES)]
        self.length = [0] * QUEUES
        self.admitted = [[] for _ in range(QUEUES)]
        self.taken = [[] for _ in range(QUEUES)]
        self.word0 = [0] * QUEUES
        self.marked_packets = [0] * QUEUES
        self.watermark = [0] * QUEUES
        self.pending_peaks = []
        self.mirrored = 0
        self.cache = FlowCache()
        self.unreported = 0
        self.starved_cells = 0
        self.release_errors = 0
        self.packet = None
        self.last_report_edge = None
        self.next_bank = 0

    def core_reset(self):
        """Return to the reset state, outside any packet."""
        self.__init__(self.revision)

    # registers
    def unfilled(self):
        return sum(max(0, unpack_settings(word)[0] - length)
                   for word, length in zip(self.settings, self.length))

    def free_count(self):
        return sum(len(bank) for bank in self.free)

    def write(self, address, value):
        entry = register(address, self.revision)
        if entry is None or entry[2] != "RW":
            return KIND_ADDRESS_ERROR
        name, queue, _ = entry
        if name == "queue_settings":
            reserve, step, alpha = unpack_settings(value)
            self.settings[queue] = pack_settings(reserve, step, alpha)
        elif name == "mirror_pool":
            self.pool = value & 0xFF
        elif name == "report_window":
            self.window = value & MASK32
        return KIND_WRITE_DONE

    def read(self, address):
        entry = register(address, self.revision)
        if entry is None:
            return KIND_ADDRESS_ERROR, 0
        name, queue, _ = entry
        values = {"queue_settings": lambda: self.settings[queue],
                  "queue_length": lambda: self.length[queue],
                  "counter_word0": lambda: self.word0[queue],
                  "counter_word1": lambda: self.counter_word1(queue),
                  "mirror_pool": lambda: self.pool, "report_window": lambda: self.window,
                  "release_errors": lambda: self.release_errors,
                  "unreported_drops": lambda: self.unreported,
                  "starved_cells": lambda: self.starved_cells,
                  "free_count": self.free_count, "status": lambda: 1,
                  "unfilled_reserves": self.unfilled}
        return KIND_READ_DATA, values.get(name, lambda: 0)()

    def counter_word1(self, queue):
        self._settle_peaks(None)
        return counter_word1(self.marked_packets[queue], self.watermark[queue])

    # pointers
    def _allocate(self):
        for step in range(4):
            bank = (self.next_bank + step) % 4
            if self.free[bank]:
                self.next_bank = (bank + 1) % 4
                return self.free[bank].popleft()
        return None

    def release(self, edge, ptr, mirror=False):
        bank = ptr >> 11
        if len(self.free[bank]) >= BANK_POINTERS:
            self.release_errors += 1
            return
        self.free[bank].append(ptr)
        if mirror:
            self.mirrored -= 1

    # enqueue
    def enqueue(self, edge, queue, first, last, cell_bytes, pkt_bytes=0, ecn=0, flow=0, free=None):
        """Return (discard, ptr, drop) for a descriptor sampled at edge."""
        if first:
            self.packet = self._admit(edge, queue, pkt_bytes, ecn, flow, free)
        packet = self.packet
        if packet is None:
            return True, 0, None
        if last:
            self.packet = None
        if packet["decision"] != ADMIT:
            if not first or not packet["reported"]:
                return True, 0, None
            ptr = self._allocate()
            drop = {"ptr": ptr, "queue": packet["queue"], "bytes": packet["bytes"],
                    "reason": 1 if packet["decision"] == EXHAUSTION else 0}
            return False, ptr, drop
        # discard an admitted cell that finds no pointer, the packet stays admitted
        ptr = self._allocate()
        if ptr is None:
            self.starved_cells = min(self.starved_cells + 1, MASK32)
            return True, 0, None
        queue = packet["queue"]
        self.cells[queue].append(Cell(edge, ptr, cell_bytes, first, last, packet["ce"]))
        self.length[queue] += 1
        self.admitted[queue].append(edge)
        packet["cells"].append(edge)
        if last:
            self.pending_peaks.append((queue, packet["ce"], list(packet["cells"])))
        return False, ptr, None

    def _admit(self, edge, queue, pkt_bytes, ecn, flow, free):
        reserve, step, alpha = unpack_settings(self.settings[queue])
        length = self.length[queue]
        free = self.free_count() if free is None else free
        decision = decide(length, cells_of(pkt_bytes), free, self.unfilled(), self.pool,
                          self.mirrored, reserve, alpha, self.revision)
        packet = {"queue": queue, "bytes": pkt_bytes, "decision": decision, "cells": [],
                  "ce": decision == ADMIT and marked(length, ecn, step), "reported": False}
        if decision != ADMIT:
            packets, nbytes = split_word0(self.word0[queue])
            self.word0[queue] = counter_word0(packets + 1, nbytes + pkt_bytes)
            cache_free = self.last_report_edge != edge - 1
            # A kept first cell needs its pointer at once, so with none free the drop goes unreported.
            pointer_free = self.free_count() > 0
            if (self.mirrored < self.pool and pointer_free and cache_free
                    and not self.cache.suppresses(flow, edge, self.window)):
                packet["reported"] = True
                self.mirrored += 1
                self.cache.record(flow, edge)
                self.last_report_edge = edge
            else:
                self.unreported += 1
        return packet

    # dequeue
    def dequeue(self, edge, queue):
        """Return the response to a request sampled at edge, None when empty."""
        cells = self.cells[queue]
        if not cells or cells[0].edge > edge - 4:
            return None
        cell = cells.popleft()
        self.length[queue] -= 1
        self.taken[queue].append(edge)
        return cell

    def qstat(self, edge, queue):
        appended = bisect_right(self.admitted[queue], edge - 5)
        removed = bisect_right(self.taken[queue], edge - 2)
        return appended - removed > 0

    def _settle_peaks(self, edge):
        # Each appended cell sees the dequeue of the request 3 edges later
        # in the same queue update, so the peak needs the requests up to there.
        for queue, ce, cells in self.pending_peaks:
            peak = 0
            for cell_edge in cells:
                appended = bisect_right(self.admitted[queue], cell_edge)
                removed = bisect_right(self.taken[queue], cell_edge + 3)
                peak = max(peak, appended - removed)
            self.watermark[queue] = max(self.watermark[queue], peak)
            self.marked_packets[queue] = (self.marked_packets[queue] + int(ce)) & MASK32
        self.pending_peaks = []
