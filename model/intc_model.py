"""Cycle-level reference model of Adapazari-INTC, at 24 scan lanes or 12."""

import sys
from collections import deque
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))

import ecc  # noqa: E402
import regmap as rm  # noqa: E402
from regmap import Access  # noqa: E402

BANKS = rm.BANKS
ROWS = rm.ROWS

# Scan lanes, the planned count first
LANES = BANKS
LANE_CHOICES = (BANKS, BANKS // 2)
SOURCES = rm.SOURCES
CORES = rm.CORES
PRIORITY_NONE = 0xFF
OKAY, SLVERR, DECERR = 0, 2, 3
ADDRESS_MASK = 0xFFFC
FULL_STROBE = 0xF

assert BANKS * ROWS == SOURCES


# Field access

def get_field(value, f):
    return (value & f.mask) >> f.lsb


def put_field(value, f, x):
    return (value & ~f.mask) | ((x << f.lsb) & f.mask)


def pack(fields, **values):
    by_name = {f.name: f for f in fields}
    word = 0
    for name, x in values.items():
        word = put_field(word, by_name[name], int(x))
    return word


def fields_mask(fields):
    mask = 0
    for f in fields:
        mask |= f.mask
    return mask


# Source entry layout

ENTRY = {f.name: f for f in rm.ENTRY}
ENTRY_READ_ONLY = ("queued", "check")
ENTRY_WRITABLE = fields_mask(f for f in rm.ENTRY if f.name not in ENTRY_READ_ONLY)
ENTRY_RESET = sum(f.reset << f.lsb for f in rm.ENTRY if f.name not in ENTRY_READ_ONLY)
ENTRY_RESET_WORD = ecc.encode(ENTRY_RESET)
CHECK_MASK = ENTRY["check"].mask
ROW_MASK = (1 << BANKS) - 1
WORD_MASK = (1 << rm.ENTRY_BITS) - 1


def entry(**values):
    """Table data of an entry, with unnamed fields at their reset values."""
    data = ENTRY_RESET
    for name, x in values.items():
        data = put_field(data, ENTRY[name], int(x))
    return data


@lru_cache(maxsize=None)
def decode(word):
    return ecc.decode(word)


# Register map lookups

REGISTER = {r.name: r for r in rm.REGISTERS}
LINK_BY_OFFSET = {r.offset: r for r in rm.LINK_REGISTERS}
LINK = {r.name: r for r in rm.LINK_REGISTERS}
XIRR_FIELDS = LINK["XIRR"].fields
XISR_FIELD = next(f for f in XIRR_FIELDS if f.name == "xisr")
XIRR_CPPR_FIELD = next(f for f in XIRR_FIELDS if f.name == "cppr")
CPPR_FIELD = LINK["CPPR"].fields[0]
MFRR_FIELD = LINK["MFRR"].fields[0]


def _address_table():
    table = {}
    for reg in rm.REGISTERS:
        for index in range(reg.count):
            table[reg.address(index)] = (reg, index)
    return table


ADDRESS = _address_table()


def xirr(cppr, xisr):
    return pack(XIRR_FIELDS, cppr=cppr, xisr=xisr)


def field_of(register, name):
    return next(f for f in REGISTER[register].fields if f.name == name)


@dataclass
class Timing:
    # Cycles from the sample of the sweep's last row to the first cycle the result
    # stands in the presenters (broadcast, three tree stages, accumulator, candidate).
    result_delay: int = 7
    # Extra register stage from a presenter's accept or EOI to A and P.
    state_delay: int = 1
    # Sweep sample of a row to the error report at the update engine and ERRORS.
    report_delay: int = 2
    # Cycles after the clearing sweep's load before the second phase of a table write.
    retarget_margin: int = 4
    # The update engine takes the banks at most once in this many cycles.
    stall_spacing: int = 8
    # Entries of the link response queue.
    response_depth: int = 4


@dataclass
class Pins:
    rst_n: int = 1
    cfg_rst_n: int = 1
    test_mode: int = 0
    ev_valid: list = field(default_factory=lambda: [0, 0])
    ev_source: list = field(default_factory=lambda: [0, 0])
    ev_assert: list = field(default_factory=lambda: [1, 1])
    link_req_valid: int = 0
    link_req_core: int = 0
    link_req_reg: int = 0
    link_req_write: int = 0
    link_req_data: int = 0
    link_rsp_ready: int = 1
    axi_awvalid: int = 0
    axi_awaddr: int = 0
    axi_wvalid: int = 0
    axi_wdata: int = 0
    axi_wstrb: int = FULL_STROBE
    axi_bready: int = 1
    axi_arvalid: int = 0
    axi_araddr: int = 0
    axi_rready: int = 1


@dataclass
class Outputs:
    ev_ready: tuple
    link_req_ready: int
    link_rsp_valid: int
    link_rsp_core: int
    link_rsp_data: int
    irq: int
    axi_awready: int
    axi_wready: int
    axi_bvalid: int
    axi_bresp: int
    axi_arready: int
    axi_rvalid: int
    axi_rdata: int
    axi_rresp: int


class SourceState:
    """P, A and T flops, 64 rows of 24, and the ordered updates of each cycle."""

    ORDER = {"accept": 0, "eoi": 1, "register": 2, "event0": 3, "event1": 4}

    def __init__(self):
        self.reset()

    def reset(self):
        self.pending = [0] * ROWS
        self.active = [0] * ROWS
        self.trigger = [0] * ROWS
        self.updates = {}
        self.range_error = False

    @staticmethod
    def bit(vector, source):
        row, lane = divmod(source, BANKS)
        return (vector[row] >> lane) & 1

    @staticmethod
    def put(vector, source, value):
        row, lane = divmod(source, BANKS)
        if value:
            vector[row] |= 1 << lane
        else:
            vector[row] &= ~(1 << lane)

    def schedule(self, cycle, kind, *args):
        self.updates.setdefault(cycle, []).append((self.ORDER[kind], kind, args))

    def commit(self, cycle):
        """Apply this cycle's requests: accept, EOI, register, event port 0, event port 1."""
        self.range_error = False
        requests = self.updates.pop(cycle, None)
        if not requests:
            return
        requests.sort(key=lambda item: item[0])
        for _, kind, args in requests:
            getattr(self, "_" + kind.rstrip("01"))(*args)

    def _accept(self, source):
        self.put(self.active, source, 1)
        if not self.bit(self.trigger, source):
            self.put(self.pending, source, 0)

    def _eoi(self, source):
        self.put(self.active, source, 0)

    def _register(self, row, set_bits, clear_bits):
        self.pending[row] = (self.pending[row] | set_bits) & ~clear_bits

    def _event(self, source, asserted):
        if source >= SOURCES:
            self.range_error = True
        elif asserted:
            self.put(self.pending, source, 1)
        elif self.bit(self.trigger, source):
            self.put(self.pending, source, 0)


class SourceTable:
    """The 24 banks of 64 codewords; source n is bank n mod 24, row n div 24."""

    def __init__(self):
        self.words = [0] * SOURCES
        self.faults = {}
        self.stuck = None
        self.priority = [PRIORITY_NONE] * SOURCES
        self.target = [0] * SOURCES
        self.row_ready = [0] * ROWS
        self.row_errors = [()] * ROWS
        self.refresh_all()

    @staticmethod
    def location(source):
        return source % BANKS, source // BANKS

    def store(self, source, word, refresh=True):
        stuck_low, stuck_high = self.faults.get(source, (0, 0))
        self.words[source] = ((word & ~stuck_low) | stuck_high) & WORD_MASK
        if refresh:
            self.refresh_row(source // BANKS)

    def read(self, source):
        word = self.words[source]
        if self.stuck is not None and source % BANKS == self.stuck[0]:
            _, bit, value = self.stuck
            word = word | (1 << bit) if value else word & ~(1 << bit)
        return word

    # Test hook like the SRAM model's fault: one bit of every word of a bank reads as value
    def stick(self, bank, bit, value):
        self.stuck = (bank, bit, value & 1)
        self.refresh_all()

    def refresh_all(self):
        for row in range(ROWS):
            self.refresh_row(row)

    def refresh_row(self, row):
        """Recompute what the sweep sees in one row: eligible banks and ECC findings."""
        ready = 0
        errors = []
        for bank in range(BANKS):
            source = row * BANKS + bank
            data, status = decode(self.read(source))
            priority = get_field(data, ENTRY["priority"])
            self.priority[source] = priority
            self.target[source] = get_field(data, ENTRY["target"])
            if status != "ok":
                errors.append((bank, status))
            if status != "uncorrectable" and not get_field(data, ENTRY["mask"]) \
                    and priority != PRIORITY_NONE:
                ready |= 1 << bank
        self.row_ready[row] = ready
        self.row_errors[row] = tuple(errors)


class Sweep:
    """Row counter, per-core accumulators and the result pipeline to the presenters."""

    def __init__(self, timing, lanes=LANES):
        if lanes not in LANE_CHOICES:
            raise ValueError("scan lanes must be one of %s, not %r" % (LANE_CHOICES, lanes))
        self.timing = timing
        self.lanes = lanes
        self.halves = BANKS // lanes
        self.reset()

    # Every CLAIM_SLOTS-th report slot is a claim slot. A scrub ends within 16 cycles, and
    # the count is prime to LANES and to the slots of a sweep.
    CLAIM_SLOTS = 17

    def reset(self):
        """Core reset; the sweep number and the report slots count from 0 again."""
        self.number = -1
        self.slots = 0
        self.slot = None
        self.stop()

    def stop(self):
        self.running = False
        self.row = 0
        self.half = 0
        self.start_cycle = None
        self.best = {}
        self.results = deque()

    def start(self):
        self.stop()
        self.running = True

    def halt(self):
        """Stop reading rows; results already in the pipeline still arrive."""
        self.running = False
        self.row = 0
        self.half = 0
        self.best = {}

    def findings(self, table, row, half):
        """ECC findings of the banks read in this cycle, lowest bank first."""
        first = half * self.lanes
        return tuple(item for item in table.row_errors[row]
                     if first <= item[0] < first + self.lanes)

    def step(self, cycle, state, table):
        """Read one row, or half a row at 12 lanes, and return the row and its findings."""
        row = self.row
        half = self.half
        if row == 0 and half == 0:
            self.start_cycle = cycle
            self.number += 1
            self.best = {}

        read_mask = ((1 << self.lanes) - 1) << (half * self.lanes)
        lanes = table.row_ready[row] & state.pending[row] & ~state.active[row] & read_mask
        base = row * BANKS
        best = self.best
        while lanes:
            low = lanes & -lanes
            lanes ^= low
            source = base + low.bit_length() - 1
            priority = table.priority[source]
            core = table.target[source]
            held = best.get(core)
            if held is None or priority < held[0]:
                best[core] = (priority, source)

        self.slot = self.slots
        self.slots += 1
        last_half = half == self.halves - 1
        if row == ROWS - 1 and last_half:
            self.results.append((cycle + self.timing.result_delay - 1, self.start_cycle, best))
        self.half = 0 if last_half else half + 1
        if last_half:
            self.row = (row + 1) % ROWS
        return row, self.findings(table, row, half)

    def claim(self):
        """Whether the read just made is reported in a claim slot."""
        return self.slot % self.CLAIM_SLOTS == 0

    def due(self, cycle):
        if self.results and self.results[0][0] == cycle:
            return self.results.popleft()
        return None


class Presenter:
    """One core's candidate, CPPR, MFRR and the sources it accepted lately."""

    IPI = "ipi"

    def __init__(self):
        self.reset()

    def reset(self):
        self.cppr = rm.LINK_RESET["CPPR"]
        self.mfrr = rm.LINK_RESET["MFRR"]
        self.candidate = None
        self.accepted_now = None
        self.accepted_before = None
        self._decision = None

    def set_cppr(self, value):
        self.cppr = value
        self._decision = None

    def set_mfrr(self, value):
        self.mfrr = value
        self._decision = None

    def set_candidate(self, candidate):
        self.candidate = candidate
        self._decision = None

    def decision(self):
        if self._decision is None:
            candidate_priority = self.candidate[0] if self.candidate else PRIORITY_NONE
            if self.candidate and candidate_priority < self.cppr and candidate_priority < self.mfrr:
                self._decision = self.candidate
            elif self.mfrr < self.cppr and self.mfrr <= candidate_priority:
                self._decision = self.IPI
            else:
                self._decision = False
        return self._decision

    def poll(self):
        choice = self.decision()
        if choice == self.IPI:
            return xirr(self.cppr, rm.XISR_IPI)
        if choice:
            return xirr(self.cppr, rm.XISR_BASE + choice[1])
        return xirr(self.cppr, 0)

    def accept(self):
        """Return the XIRR value and the accepted source, if any."""
        value = self.poll()
        choice = self.decision()
        if choice == self.IPI:
            self.set_cppr(self.mfrr)
            return value, None
        if choice:
            priority, source = choice
            self.set_cppr(priority)
            self.set_candidate(None)
            self.accepted_now = source
            return value, source
        return value, None

    def eoi(self, data):
        self.set_cppr(get_field(data, XIRR_CPPR_FIELD))
        xisr = get_field(data, XISR_FIELD)
        if rm.XISR_BASE <= xisr < rm.XISR_BASE + SOURCES:
            return xisr - rm.XISR_BASE
        return None

    def load(self, result):
        # A result may have sampled its row before a recent accept reached A and P,
        # so a source accepted in this load interval or the one before is dropped.
        if result is not None and result[1] in (self.accepted_now, self.accepted_before):
            result = None
        self.set_candidate(result)
        self.accepted_before = self.accepted_now
        self.accepted_now = None


class Link:
    """Request register and in-order response queue of the presenter link."""

    def __init__(self, depth):
        self.depth = depth
        self.reset()

    def reset(self):
        self.request = None
        self.responses = deque()
        self.ready = 0

    def next_ready(self):
        # Room for the request in flight and one more taken in the next cycle.
        return int(len(self.responses) + (self.request is not None) + 1 <= self.depth)


class EventPort:
    def __init__(self):
        self.reset()

    def reset(self):
        self.held = None
        self.ready = 0


@dataclass
class Operation:
    kind: str
    source: int = 0
    data: int = 0
    two_phase: bool = False
    stage: int = 0
    waiting: bool = False
    loads: int = None
    resume: int = None
    row: int = 0
    done: bool = False
    result: tuple = None


class UpdateEngine:
    """Table reads and writes, scrub, and table initialization, one operation at a time."""

    def __init__(self, model):
        self.model = model
        self.reset()

    def reset(self):
        self.op = None
        self.parked = None
        self.aside = None
        self.claim = None
        self.held = None
        self.last_stall = -(1 << 30)
        self.inject = 0

    @property
    def busy(self):
        return self.op is not None

    @property
    def initializing(self):
        return self.op is not None and self.op.kind == "init"

    @property
    def quiet(self):
        """Idle as the BIST sees it: a write waiting for its sweep loads counts as idle, and
        a scrub in either hold does not."""
        return (self.op is None or self.op.waiting) and not self.holding

    @property
    def holding(self):
        return self.claim is not None or self.held is not None

    def start(self, op):
        assert self.op is None
        self.op = op

    # Between the two steps of a write the engine is free for a scrub until the second step
    # is due, so a scrub can run while the write waits for its sweep loads
    def between_steps(self, cycle):
        op = self.op
        return op is not None and op.kind == "write" and op.stage == 1 \
            and (op.waiting or cycle < op.resume)

    def second_step_due(self, cycle):
        op = self.op
        return op is not None and op.kind == "write" and op.stage == 1 \
            and not self.between_steps(cycle)

    def free_for_scrub(self, cycle):
        return self.op is None or self.between_steps(cycle)

    def scrub(self, source, cycle):
        if self.op is not None:
            assert self.aside is None and self.between_steps(cycle)
            self.aside = self.op
        self.op = Operation("scrub", source)

    # A write waiting for its second phase is set aside while a BIST initializes the table
    def park(self):
        assert self.op is None or self.op.waiting
        self.parked, self.op = self.op, None

    def unpark(self):
        if self.parked is not None:
            self.op, self.parked = self.parked, None

    def waiting_write(self):
        for op in (self.op, self.aside):
            if op is not None and op.waiting:
                return op
        return None

    # The second phase waits for a sweep start and then two result loads. The first load
    # is normally the result of the sweep before, so the second is that of a sweep that
    # began after the first phase.
    def sweep_started(self):
        op = self.waiting_write()
        if op is not None and op.loads is None:
            op.loads = 0

    def sweep_loaded(self, cycle):
        op = self.waiting_write()
        if op is None or op.loads is None:
            return
        op.loads += 1
        if op.loads == 2:
            op.waiting = False
            op.resume = cycle + self.model.timing.retarget_margin

    def step(self, cycle):
        """Run one cycle; return True when the engine holds the banks this cycle."""
        op = self.op
        if op is None or op.done:
            return False
        if op.kind == "init":
            self._init_row(op)
            return True
        if op.waiting or (op.resume is not None and cycle < op.resume):
            return False
        if cycle - self.last_stall < self.model.timing.stall_spacing:
            return False
        self.last_stall = cycle
        getattr(self, "_" + op.kind)(op, cycle)
        return True

    def finish(self):
        op, self.op = self.op, None
        if self.aside is not None:
            self.op, self.aside = self.aside, None
        return op

    # Bank accesses

    def _write_entry(self, source, data, inject):
        table = self.model.table
        table.store(source, ecc.encode(data) ^ inject)
        self.model.state.put(self.model.state.trigger, source, get_field(data, ENTRY["trigger"]))

    def _init_row(self, op):
        table = self.model.table
        state = self.model.state
        for bank in range(BANKS):
            table.store(op.row * BANKS + bank, ENTRY_RESET_WORD, refresh=False)
        table.refresh_row(op.row)
        state.trigger[op.row] = ROW_MASK if ENTRY["trigger"].reset else 0
        op.row += 1
        op.done = op.row == ROWS

    def _read(self, op, cycle):
        word = self.model.table.read(op.source)
        data, status = decode(word)
        if status == "uncorrectable":
            op.result = (SLVERR, word)
        else:
            state = self.model.state
            queued = state.bit(state.pending, op.source) & state.bit(state.active, op.source)
            value = put_field(data, ENTRY["queued"], queued)
            op.result = (OKAY, (value & ~CHECK_MASK) | (word & CHECK_MASK))
        op.done = True

    def _write(self, op, cycle):
        if op.two_phase and op.stage == 0:
            self._write_entry(op.source, put_field(op.data, ENTRY["mask"], 1), self.inject)
            op.stage = 1
            op.waiting = True
            return
        self._write_entry(op.source, op.data, self.inject)
        op.result = (OKAY, 0)
        op.done = True

    def _scrub(self, op, cycle):
        # Stage 0 reads the entry again by {row, bank}, so a table write that landed
        # after the sweep's read is what gets corrected, never the older value.
        if op.stage == 0:
            data, status = decode(self.model.table.read(op.source))
            if status != "corrected":
                op.done = True
                return
            op.data = data
            op.stage = 1
            return
        self._write_entry(op.source, op.data, 0)
        op.done = True


class Bist:
    """March C- on every bank at once, then re-initialization of the table."""

    MARCH = (
        (1, (("w", 0),)),
        (1, (("r", 0), ("w", 1))),
        (1, (("r", 1), ("w", 0))),
        (-1, (("r", 0), ("w", 1))),
        (-1, (("r", 1), ("w", 0))),
        (1, (("r", 0),)),
    )

    # Engine idle cycles needed before the March, so that the stopped sweep's last
    # results and a write they release are through
    QUIET_CYCLES = 16

    def __init__(self, model):
        self.model = model
        self.reset()

    def reset(self):
        self.phase = "idle"
        self.quiet = 0
        self.running = 0
        self.done = 0
        self.fail = 0
        self.steps = None
        self.start_cycle = None
        self.end_cycle = None

    def start(self, cycle):
        self.reset()
        self.running = 1
        self.phase = "drain"
        self.start_cycle = cycle
        self.model.sweep.halt()
        for presenter in self.model.presenters:
            presenter.set_candidate(None)

    @classmethod
    def march_steps(cls):
        for direction, operations in cls.MARCH:
            rows = range(ROWS) if direction > 0 else range(ROWS - 1, -1, -1)
            for row in rows:
                for operation in operations:
                    yield row, operation

    def step(self, cycle):
        model = self.model
        if self.phase == "drain":
            self.quiet = self.quiet + 1 if model.engine.quiet else 0
            if self.quiet < self.QUIET_CYCLES:
                return
            self.steps = list(self.march_steps())
            self.index = 0
            self.phase = "march"
        elif self.phase == "march":
            self._march_step(*self.steps[self.index])
            self.index += 1
            if self.index == len(self.steps):
                model.engine.park()
                model.engine.start(Operation("init"))
                self.phase = "reinit"
        elif self.phase == "reinit":
            if not model.engine.initializing:
                self.phase = "idle"
                self.running = 0
                self.done = 1
                self.end_cycle = cycle

    def _march_step(self, row, operation):
        table = self.model.table
        kind, value = operation
        word = WORD_MASK if value else 0
        for bank in range(BANKS):
            source = row * BANKS + bank
            if kind == "w":
                table.store(source, word, refresh=False)
            elif table.read(source) != word:
                self.fail |= 1 << bank


class Tap:
    """IEEE 1149.1 controller with IDCODE, BYPASS and the BIST instructions."""

    NEXT = {
        "reset": ("idle", "reset"),
        "idle": ("idle", "select_dr"),
        "select_dr": ("capture_dr", "select_ir"),
        "capture_dr": ("shift_dr", "exit1_dr"),
        "shift_dr": ("shift_dr", "exit1_dr"),
        "exit1_dr": ("pause_dr", "update_dr"),
        "pause_dr": ("pause_dr", "exit2_dr"),
        "exit2_dr": ("shift_dr", "update_dr"),
        "update_dr": ("idle", "select_dr"),
        "select_ir": ("capture_ir", "reset"),
        "capture_ir": ("shift_ir", "exit1_ir"),
        "shift_ir": ("shift_ir", "exit1_ir"),
        "exit1_ir": ("pause_ir", "update_ir"),
        "pause_ir": ("pause_ir", "exit2_ir"),
        "exit2_ir": ("shift_ir", "update_ir"),
        "update_ir": ("idle", "select_dr"),
    }
    IR_CAPTURE = 0b0001

    def __init__(self, model):
        self.model = model
        self.start_toggle = 0
        self.reset()

    def reset(self):
        self.state = "reset"
        self.ir = rm.TAP_INSTRUCTIONS["IDCODE"]
        self.ir_shift = 0
        self.dr = 0
        self.tdo = 0

    def instruction(self):
        names = {code: name for name, code in rm.TAP_INSTRUCTIONS.items()}
        return names.get(self.ir, "BYPASS")

    def dr_length(self):
        return {"IDCODE": 32, "MBIST_START": 1, "MBIST_STATUS": rm.MBIST_STATUS_BITS}.get(
            self.instruction(), 1)

    def capture(self):
        name = self.instruction()
        if name == "IDCODE":
            return rm.TAP_IDCODE
        if name == "MBIST_STATUS":
            bist = self.model.bist
            return bist.fail | (bist.done << BANKS) | (bist.running << (BANKS + 1))
        return 0

    def clock(self, tms, tdi):
        """One TCK period: rising-edge actions and move, then falling-edge output."""
        if self.state == "capture_dr":
            self.dr = self.capture()
        elif self.state == "shift_dr":
            self.dr = (self.dr >> 1) | ((tdi & 1) << (self.dr_length() - 1))
        elif self.state == "capture_ir":
            self.ir_shift = self.IR_CAPTURE
        elif self.state == "shift_ir":
            self.ir_shift = (self.ir_shift >> 1) | ((tdi & 1) << (rm.TAP_IR_BITS - 1))
        self.state = self.NEXT[self.state][tms & 1]

        if self.state == "shift_dr":
            self.tdo = self.dr & 1
        elif self.state == "shift_ir":
            self.tdo = self.ir_shift & 1
        elif self.state == "update_ir":
            self.ir = self.ir_shift
        elif self.state == "update_dr" and self.instruction() == "MBIST_START" and self.dr & 1:
            self.start_toggle ^= 1
        elif self.state == "reset":
            self.ir = rm.TAP_INSTRUCTIONS["IDCODE"]
        return self.tdo


class Bridge:
    """Core side of the configuration port: register accesses and table operations."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.request = None
        self.fresh = False
        self.response = None
        self.op = None

    # The core side is done once it has answered, so an answer that a configuration reset
    # left untaken does not keep the AXI port closed
    @property
    def busy(self):
        return self.request is not None or self.op is not None


@dataclass
class AxiAccess:
    write: bool
    address: int
    data: int = 0
    strobe: int = FULL_STROBE
    sent: bool = False


class AxiPort:
    """AXI4-Lite slave on cfg_clk; one access at a time, write data ahead of its address."""

    def __init__(self):
        self.reset()
        self.wait_core_idle = True

    def reset(self):
        self.awready = self.wready = self.arready = 0
        self.bvalid = self.bresp = 0
        self.rvalid = self.rresp = self.rdata = 0
        self.access = None
        self.answer = None
        self.held_data = None

    def take(self, response, data=0):
        """The configuration side takes the answer; bvalid or rvalid rises on the next edge."""
        self.answer = (self.access.write, response, data)
        self.access = None

    def present(self):
        write, response, data = self.answer
        if write:
            self.bvalid, self.bresp = 1, response
        else:
            self.rvalid, self.rresp, self.rdata = 1, response, data
        self.answer = None

    def edge(self, pins, cfg_reset, cfg_closing, core_reset, view, bridge):
        if cfg_reset:
            self.reset()
            self.wait_core_idle = True
            return

        if self.bvalid and pins.axi_bready:
            self.bvalid = 0
        if self.rvalid and pins.axi_rready:
            self.rvalid = 0
        if self.answer is not None:
            self.present()

        taken = None
        if self.wready and pins.axi_wvalid:
            self.held_data = (pins.axi_wdata, pins.axi_wstrb)
        elif self.awready and pins.axi_awvalid:
            taken = AxiAccess(True, pins.axi_awaddr, *self.held_data)
            self.held_data = None
        elif self.arready and pins.axi_arvalid:
            taken = AxiAccess(False, pins.axi_araddr)
        self.awready = self.wready = self.arready = 0

        # An access goes to the core side on the edge after its handshake, and never once
        # the configuration reset is a cycle from taking effect
        if self.access is not None:
            if core_reset:
                self.take(SLVERR)
            elif view["response"] is not None:
                self.take(*view["response"])
                bridge.response = None
            elif not self.access.sent and not cfg_closing:
                bridge.request = self.access
                bridge.fresh = True
                self.access.sent = True
        elif view["response"] is not None:
            bridge.response = None
        if taken is not None:
            self.access = taken

        if self.wait_core_idle and not view["busy"] and not core_reset:
            self.wait_core_idle = False
        idle = self.access is None and self.answer is None and not self.bvalid \
            and not self.rvalid
        open_ = idle and not core_reset and not view["closed"] and not self.wait_core_idle \
            and not cfg_closing

        # Write data is taken whenever the port is open and holds none, and a read address
        # only when no write data is offered, so a write that meets a read goes first
        if open_ and self.held_data is None:
            self.wready = 1
            self.arready = int(pins.axi_arvalid and not pins.axi_wvalid)
        elif open_:
            self.awready = 1


class Intc:
    """The whole block, advanced one core clock cycle per step()."""

    def __init__(self, timing=None, lanes=LANES, **overrides):
        self.timing = timing or Timing(**overrides)
        self.cycle = 0
        self.state = SourceState()
        self.table = SourceTable()
        self.sweep = Sweep(self.timing, lanes)
        self.presenters = [Presenter() for _ in range(CORES)]
        self.link = Link(self.timing.response_depth)
        self.ports = [EventPort(), EventPort()]
        self.engine = UpdateEngine(self)
        self.bist = Bist(self)
        self.tap = Tap(self)
        self.bridge = Bridge()
        self.axi = AxiPort()
        # Reset chains, each entry 1 while that flop holds the reset. The core reset passes
        # two synchronizer flops and two more, the configuration reset two and one more.
        self.core_sync = [1, 1, 1, 1]
        self.cfg_sync = [1, 1, 1]
        self.bist_sync = [0, 0, 0]
        # The bridge's answer to a core reset: held from the reset until the table is
        # initialized, so the configuration side sees even a reset shorter than its clock
        self.reset_answer = True
        self.irq = 0
        self.errors = 0
        self.ecc_source = 0
        self.reports = deque()
        self.loads = []
        self._reset_core()

    # Outputs during the current cycle; every one comes from a register

    def outputs(self):
        link = self.link
        head = link.responses[0] if link.responses else None
        axi = self.axi
        return Outputs(
            ev_ready=(self.ports[0].ready, self.ports[1].ready),
            link_req_ready=link.ready,
            link_rsp_valid=int(head is not None),
            link_rsp_core=head[0] if head else 0,
            link_rsp_data=head[1] if head else 0,
            irq=self.irq,
            axi_awready=axi.awready, axi_wready=axi.wready,
            axi_bvalid=axi.bvalid, axi_bresp=axi.bresp,
            axi_arready=axi.arready, axi_rvalid=axi.rvalid,
            axi_rdata=axi.rdata, axi_rresp=axi.rresp,
        )

    @property
    def core_reset(self):
        return bool(self.core_sync[3])

    @property
    def config_reset(self):
        return bool(self.cfg_sync[2])

    # Closing flops. The ready registers of the event ports and the link sample the core
    # chain's third flop, and the AXI ready registers the configuration chain's second, so
    # every ready output is already low on the edge where its reset takes effect. The AXI
    # port also closes while any core flop after the first stage holds the reset.
    # In test mode these copies are bypassed like the resets, so step() reads them
    # through closings().

    @property
    def core_closing(self):
        return bool(self.core_sync[2])

    @property
    def core_closing_ahead(self):
        return any(self.core_sync[1:])

    @property
    def config_closing(self):
        return bool(self.cfg_sync[1])

    def closings(self, pins):
        """Core closing, the AXI port's core closing and configuration closing on this edge."""
        if pins.test_mode:
            return not pins.rst_n, not pins.rst_n, not pins.cfg_rst_n
        return self.core_closing, self.core_closing_ahead, self.config_closing

    @property
    def init_busy(self):
        return self.engine.initializing and not self.bist.running

    def step(self, pins):
        cycle = self.cycle
        core_reset = (not pins.rst_n) if pins.test_mode else bool(self.core_sync[3])
        core_closing, core_closing_ahead, config_closing = self.closings(pins)

        # The cfg_clk edge samples the core-side registers as they stand in this cycle.
        # The port closes on the synchronized reset, two cycles before the core side resets,
        # and stays closed while any later stage holds it, then while the table initializes.
        # The bridge answers SLVERR from the edge after the core reset until then.
        view = {
            "response": self.bridge.response,
            "busy": self.bridge.busy,
            "closed": self.engine.initializing or self.bist.running or core_closing_ahead,
        }
        answer = self.reset_answer

        # The core side samples cfg_rst_n on the clk edge after a request is sent. In test
        # mode that is the pin, which can fall between two cfg_clk edges and drop the request.
        if self.bridge.fresh:
            self.bridge.fresh = False
            if pins.test_mode and not pins.cfg_rst_n:
                self.bridge.request = None

        if core_reset:
            self._reset_core()
        else:
            self._core_cycle(pins, cycle, core_closing)
            if not self.engine.initializing:
                self.reset_answer = False

        # cfg_clk rises with the clk edge that ends every odd cycle
        if cycle % 2 == 1:
            cfg_reset = (not pins.cfg_rst_n) if pins.test_mode else self.config_reset
            self.axi.edge(pins, cfg_reset, config_closing, answer, view, self.bridge)
            self.cfg_sync = [int(not pins.cfg_rst_n)] + self.cfg_sync[:2]

        self.core_sync = [int(not pins.rst_n)] + self.core_sync[:3]
        self.cycle += 1

    # Core reset

    def _reset_core(self):
        self.state.reset()
        self.sweep.reset()
        for presenter in self.presenters:
            presenter.reset()
        self.link.reset()
        for port in self.ports:
            port.reset()
        self.engine.reset()
        self.bist.reset()
        self.bridge.reset()
        self.irq = 0
        self.errors = 0
        self.ecc_source = 0
        self.reports.clear()
        self.bist_sync = [self.tap.start_toggle] * 3
        self.engine.start(Operation("init"))
        self.reset_answer = True

    # One core cycle

    def _core_cycle(self, pins, cycle, closing):
        timing = self.timing
        irq = 0
        for core, presenter in enumerate(self.presenters):
            if presenter.decision():
                irq |= 1 << core

        # Event ports
        for number, port in enumerate(self.ports):
            if port.held is not None:
                self.state.schedule(cycle, "event%d" % number, *port.held)
            port.held = None
            if pins.ev_valid[number] and port.ready:
                port.held = (pins.ev_source[number], pins.ev_assert[number])

        # Presenter link
        link = self.link
        if link.responses and pins.link_rsp_ready:
            link.responses.popleft()
        if link.request is not None:
            link.responses.append((link.request[0], self._serve(link.request, cycle)))
            link.request = None
        if pins.link_req_valid and link.ready:
            link.request = (pins.link_req_core, pins.link_req_reg, pins.link_req_write,
                            pins.link_req_data)

        # Configuration access, update engine and sweep
        self._config_access(cycle)
        stalled = self.engine.step(cycle)
        if self.engine.op is not None and self.engine.op.done:
            finished = self.engine.finish()
            if finished.kind == "init" and self.bist.phase != "drain":
                self.sweep.start()
                self.engine.unpark()
            elif finished is self.bridge.op:
                self.bridge.response = finished.result
                self.bridge.op = None
        sweep_started = False
        if self.sweep.running and not stalled:
            row, findings = self.sweep.step(cycle, self.state, self.table)
            sweep_started = self.sweep.start_cycle == cycle
            if findings:
                self.reports.append((cycle + timing.report_delay, row, self.sweep.number,
                                     findings, self.sweep.claim()))
        self._error_reports(cycle)

        # Sweep result load, after this cycle's request; a BIST keeps the candidates empty
        loaded = self.sweep.due(cycle)
        if loaded is not None:
            _, _, best = loaded
            for core, presenter in enumerate(self.presenters):
                presenter.load(None if self.bist.running else best.get(core))
            self.loads.append(cycle)
            self.engine.sweep_loaded(cycle)
        if sweep_started:
            self.engine.sweep_started()

        # Memory BIST
        if self.bist_sync[2] != self.bist_sync[1] and not self.bist.running:
            self.bist.start(cycle)
        self.bist_sync = [self.tap.start_toggle, self.bist_sync[0], self.bist_sync[1]]
        self.bist.step(cycle)

        # Source state
        self.state.commit(cycle)
        if self.state.range_error:
            self._set_error("event_range")

        # Registered outputs
        self.irq = irq
        open_ = int(not self.bist.running and not closing)
        for port in self.ports:
            port.ready = open_
        link.ready = int(link.next_ready() and not closing)

    def _serve(self, request, cycle):
        core, reg, write, data = request
        presenter = self.presenters[core]
        register = LINK_BY_OFFSET.get(reg)
        name = register.name if register else None
        delay = self.timing.state_delay

        if name == "XIRR_POLL" and not write:
            return presenter.poll()
        if name == "XIRR" and write:
            source = presenter.eoi(data)
            if source is not None:
                self.state.schedule(cycle + delay, "eoi", source)
            return 0
        if name == "XIRR":
            value, source = presenter.accept()
            if source is not None:
                self.state.schedule(cycle + delay, "accept", source)
            return value
        if name == "CPPR":
            if write:
                presenter.set_cppr(get_field(data, CPPR_FIELD))
                return 0
            return put_field(0, CPPR_FIELD, presenter.cppr)
        if name == "MFRR":
            if write:
                presenter.set_mfrr(get_field(data, MFRR_FIELD))
                return 0
            return put_field(0, MFRR_FIELD, presenter.mfrr)
        if name == "REJECT" and write:
            presenter.set_candidate(None)
        return 0

    # Configuration registers

    def _config_access(self, cycle):
        bridge = self.bridge
        access = bridge.request
        if access is None or bridge.op is not None or bridge.response is not None:
            return
        decoded = ADDRESS.get(access.address & ADDRESS_MASK)
        if decoded is None:
            bridge.response = (DECERR, 0)
        elif access.write and access.strobe != FULL_STROBE:
            bridge.response = (SLVERR, 0)
        elif decoded[0].name == "TABLE":
            if self.engine.busy or self.bist.running:
                return
            index = decoded[1]
            if access.write:
                data = access.data & ENTRY_WRITABLE
                op = Operation("write", index, data,
                               two_phase=not get_field(data, ENTRY["mask"]))
            else:
                op = Operation("read", index)
            self.engine.start(op)
            bridge.op = op
        elif access.write:
            self._register_write(decoded[0], decoded[1], access.data, cycle)
            bridge.response = (OKAY, 0)
        else:
            bridge.response = (OKAY, self._register_read(decoded[0], decoded[1]))
        bridge.request = None

    def _register_read(self, reg, index):
        if reg.name == "INFO":
            values = {f.name: f.reset for f in reg.fields}
            values["lanes"] = self.sweep.lanes
            return pack(reg.fields, **values)
        if reg.name == "STATUS":
            engine = self.engine
            table_busy = (engine.busy and not engine.initializing) or engine.holding
            return pack(reg.fields, init_busy=self.init_busy, bist_active=self.bist.running,
                        table_busy=table_busy)
        if reg.name == "ERRORS":
            return self.errors
        if reg.name == "ECC_SOURCE":
            return self.ecc_source
        if reg.name == "ECC_INJECT":
            return self.engine.inject
        if reg.name in ("PENDING", "PENDING_CLEAR"):
            return self.state.pending[index]
        if reg.name == "ACTIVE":
            return self.state.active[index]
        raise KeyError(reg.name)

    def _register_write(self, reg, index, data, cycle):
        bits = data & fields_mask(reg.fields)
        if reg.access == Access.R:
            return
        if reg.name == "ECC_INJECT" and reg.access == Access.RW:
            self.engine.inject = bits
        elif reg.name == "ERRORS" and reg.access == Access.W1C:
            self.errors &= ~bits
        elif reg.name == "PENDING" and reg.access == Access.W1S:
            self.state.schedule(cycle, "register", index, bits, 0)
        elif reg.name == "PENDING_CLEAR" and reg.access == Access.W1C:
            self.state.schedule(cycle, "register", index, 0, bits)
        else:
            raise KeyError(reg.name)

    def _set_error(self, name):
        self.errors |= field_of("ERRORS", name).mask

    # Report order. Sweep k searches the banks read in one cycle from lane k mod LANES,
    # upwards when that lane is even and downwards when it is odd, so that an entry whose
    # error outlasts every rewrite cannot hide the others read with it.
    def _reported(self, number, findings):
        lanes = self.sweep.lanes
        start = number % lanes

        def distance(item):
            lane = item[0] % lanes
            return (lane - start) % lanes if start % 2 == 0 else (start - lane) % lanes

        return min(findings, key=distance)

    def _error_reports(self, cycle):
        engine = self.engine
        if engine.holding and self._scrub_can_start(cycle):
            if engine.claim is not None:
                engine.scrub(engine.claim, cycle)
                engine.claim = None
            else:
                engine.scrub(engine.held, cycle)
                engine.held = None
        while self.reports and self.reports[0][0] <= cycle:
            _, row, number, findings, claim = self.reports.popleft()
            bank, status = self._reported(number, findings)
            uncorrectable = status == "uncorrectable"
            source = row * BANKS + bank
            self._set_error("ecc_uncorrectable" if uncorrectable else "ecc_corrected")
            self.ecc_source = pack(REGISTER["ECC_SOURCE"].fields, source=source,
                                   uncorrectable=uncorrectable)
            if not uncorrectable and self.sweep.running:
                self._scrub_report(source, cycle, claim)

    # A BIST holds back the table access that the port has passed on, so the access is not
    # due then and a held scrub goes first, which the BIST waits for
    def _scrub_can_start(self, cycle):
        access_due = self.bridge.request is not None and not self.bist.running
        return self.engine.free_for_scrub(cycle) and not access_due

    # A report that the engine cannot take at once, because it is busy or a table access or
    # a write's second step is due to start, waits in a hold. One from a claim slot takes the
    # claim hold if that is free, and any report the scrub hold otherwise. A hold that the
    # engine emptied in this cycle is free, and a report that finds its holds full leads to
    # no rewrite.
    def _scrub_report(self, source, cycle, claim=False):
        engine = self.engine
        if self._scrub_can_start(cycle):
            engine.scrub(source, cycle)
        elif claim and engine.claim is None:
            engine.claim = source
        elif engine.held is None:
            engine.held = source

    # Test access port and back doors

    def tck(self, tms, tdi):
        return self.tap.clock(tms, tdi)

    def trst(self):
        self.tap.reset()

    def preload(self, source, data, inject=0):
        """Store an entry and its trigger copy without a bus access."""
        self.table.store(source, ecc.encode(data) ^ inject)
        self.state.put(self.state.trigger, source, get_field(data, ENTRY["trigger"]))


class Bench:
    """Pin-level driver around the model: queues, handshakes and a record of what happened."""

    def __init__(self, model=None, **timing):
        self.model = model or Intc(**timing)
        self.pins = Pins()
        self.events = [deque(), deque()]
        self.taken = []
        self.requests = deque()
        self.in_flight = deque()
        self.responses = []
        self.axi_queue = deque()
        self.axi_current = None
        self.irq = 0
        self.irq_rises = [[] for _ in range(CORES)]
        self.handlers = {}
        self.deliveries = []

    @property
    def cycle(self):
        return self.model.cycle

    # Stimulus

    def event(self, source, asserted=1, port=0):
        self.events[port].append((source, asserted))

    def request(self, core, reg, write=0, data=0, at=0):
        entry = {"core": core, "reg": reg, "write": write, "data": data, "at": at,
                 "taken": None, "response": None, "done": None}
        self.requests.append(entry)
        return entry

    def accept(self, core, at=0):
        return self.request(core, LINK["XIRR"].offset, at=at)

    def eoi(self, core, cppr, xisr, at=0):
        return self.request(core, LINK["XIRR"].offset, 1, xirr(cppr, xisr), at=at)

    def write_cppr(self, core, value, at=0):
        return self.request(core, LINK["CPPR"].offset, 1, value, at=at)

    def write_mfrr(self, core, value, at=0):
        return self.request(core, LINK["MFRR"].offset, 1, value, at=at)

    def handle(self, core, enable=True):
        """Let the core accept whatever it is offered and end it at once."""
        self.handlers[core] = enable

    def axi(self, write, address, data=0, strobe=FULL_STROBE):
        access = {"write": write, "address": address, "data": data, "strobe": strobe,
                  "phase": "address", "data_taken": False, "response": None, "rdata": None,
                  "start": None, "end": None}
        self.axi_queue.append(access)
        return access

    # Running

    def step(self):
        model = self.model
        pins = self.pins
        cycle = model.cycle
        out = model.outputs()

        for port in (0, 1):
            queue = self.events[port]
            pins.ev_valid[port] = int(bool(queue))
            if queue:
                pins.ev_source[port], pins.ev_assert[port] = queue[0]

        head = next((r for r in self.requests if r["at"] <= cycle), None)
        if head is not None:
            pins.link_req_valid = 1
            pins.link_req_core = head["core"]
            pins.link_req_reg = head["reg"]
            pins.link_req_write = head["write"]
            pins.link_req_data = head["data"]
        else:
            pins.link_req_valid = 0

        if cycle % 2 == 0:
            self._drive_axi(cycle)

        model.step(pins)

        for port in (0, 1):
            if pins.ev_valid[port] and out.ev_ready[port]:
                source, asserted = self.events[port].popleft()
                self.taken.append((cycle, port, source, asserted))
        if pins.link_req_valid and out.link_req_ready:
            self.requests.remove(head)
            head["taken"] = cycle
            self.in_flight.append(head)
        if out.link_rsp_valid and pins.link_rsp_ready:
            request = self.in_flight.popleft()
            assert request["core"] == out.link_rsp_core
            request["response"] = out.link_rsp_data
            request["done"] = cycle
            self.responses.append(request)
            self._handled(request)

        rises = out.irq & ~self.irq
        self.irq = out.irq
        while rises:
            low = rises & -rises
            rises ^= low
            core = low.bit_length() - 1
            self.irq_rises[core].append(cycle)
        for core, enabled in self.handlers.items():
            if enabled and (out.irq >> core) & 1 and not self._busy(core):
                self.accept(core)

        if cycle % 2 == 1:
            self._axi_handshakes(out)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit=5000):
        for _ in range(limit):
            if condition():
                return self.cycle
            self.step()
        raise TimeoutError("condition not met in %d cycles" % limit)

    def start(self, reset_cycles=4):
        """Assert both resets, release them and wait for the table initialization."""
        self.pins.rst_n = 0
        self.pins.cfg_rst_n = 0
        self.run(reset_cycles)
        self.pins.rst_n = 1
        self.pins.cfg_rst_n = 1
        self.run_until(lambda: self.model.sweep.running and not self.model.core_reset)
        return self

    def wait(self, entry, limit=5000):
        key = "end" if "phase" in entry else "done"
        self.run_until(lambda: entry[key] is not None, limit)
        return entry

    def axi_write(self, address, data, strobe=FULL_STROBE, limit=5000):
        return self.wait(self.axi(True, address, data, strobe), limit)["response"]

    def axi_read(self, address, limit=5000):
        access = self.wait(self.axi(False, address), limit)
        return access["response"], access["rdata"]

    def call(self, core, reg, write=0, data=0):
        return self.wait(self.request(core, reg, write, data))["response"]

    def reset_domain(self, pin, cycles):
        """Hold one reset pin low for some cycles; an AXI access the port drops is marked lost."""
        setattr(self.pins, pin, 0)
        self.run(cycles)
        if pin == "cfg_rst_n" and self.axi_current is not None:
            self.axi_current["response"] = "lost"
            self._axi_done(self.axi_current)
            self.pins.axi_awvalid = self.pins.axi_wvalid = self.pins.axi_arvalid = 0
        setattr(self.pins, pin, 1)

    # Registers by name

    def write_register(self, name, data, index=0):
        return self.axi_write(REGISTER[name].address(index), data)

    def read_register(self, name, index=0):
        return self.axi_read(REGISTER[name].address(index))

    # Internals

    def _busy(self, core):
        return any(r["core"] == core for r in self.requests) or \
            any(r["core"] == core for r in self.in_flight)

    def _handled(self, request):
        core = request["core"]
        if request["reg"] != LINK["XIRR"].offset or request["write"]:
            return
        xisr = get_field(request["response"], XISR_FIELD)
        if xisr >= rm.XISR_BASE:
            self.deliveries.append((request["taken"] + 1, core, xisr - rm.XISR_BASE))
        if self.handlers.get(core) and xisr >= rm.XISR_BASE:
            self.eoi(core, get_field(request["response"], XIRR_CPPR_FIELD), xisr)

    def _drive_axi(self, cycle):
        pins = self.pins
        if self.axi_current is None and self.axi_queue:
            self.axi_current = self.axi_queue.popleft()
            self.axi_current["start"] = cycle
        access = self.axi_current
        addressing = access is not None and access["phase"] == "address"
        write = addressing and access["write"]
        read = addressing and not access["write"]
        pins.axi_awvalid = int(write)
        pins.axi_wvalid = int(write and not access["data_taken"])
        pins.axi_arvalid = int(read)
        if write:
            pins.axi_awaddr = access["address"]
            pins.axi_wdata = access["data"]
            pins.axi_wstrb = access["strobe"]
        if read:
            pins.axi_araddr = access["address"]

    def _axi_handshakes(self, out):
        access = self.axi_current
        if access is None:
            return
        if access["phase"] == "address":
            if access["write"] and self.pins.axi_wvalid and out.axi_wready:
                access["data_taken"] = True
            elif access["write"] and out.axi_awready:
                access["phase"] = "response"
            elif not access["write"] and out.axi_arready:
                access["phase"] = "response"
        elif access["write"] and out.axi_bvalid and self.pins.axi_bready:
            access["response"] = out.axi_bresp
            self._axi_done(access)
        elif not access["write"] and out.axi_rvalid and self.pins.axi_rready:
            access["response"] = out.axi_rresp
            access["rdata"] = out.axi_rdata
            self._axi_done(access)

    def _axi_done(self, access):
        access["end"] = self.model.cycle
        self.axi_current = None
