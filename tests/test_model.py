"""Reference model cases: registers, presentation, the review findings and the workload."""

import copy
import functools
import json
import random
from collections import defaultdict
from pathlib import Path

import pytest

import intc_model as im
from intc_model import (CORES, ENTRY, ENTRY_RESET, ENTRY_RESET_WORD, LANES, LINK, REGISTER, ROWS,
                        SOURCES, Bench, Presenter, UpdateEngine, entry, get_field)

CASES = Path(__file__).parent / "cases"
XIRR = LINK["XIRR"].offset
POLL = LINK["XIRR_POLL"].offset
CPPR = LINK["CPPR"].offset
MFRR = LINK["MFRR"].offset
REJECT = LINK["REJECT"].offset
LATENCY_LIMIT = 140


# Bench shortcuts

def table(source):
    return REGISTER["TABLE"].address(source)


def xisr(value):
    return get_field(value, im.XISR_FIELD)


def cppr(value):
    return get_field(value, im.XIRR_CPPR_FIELD)


def settle(bench, limit=500):
    bench.run_until(lambda: not bench.requests and not bench.in_flight, limit)


def open_cores(bench, cores, value=0xFF):
    for core in cores:
        bench.write_cppr(core, value)
    settle(bench)


def pending(model, source):
    return model.state.bit(model.state.pending, source)


def active(model, source):
    return model.state.bit(model.state.active, source)


def delivered(bench, source):
    return [(cycle, core) for cycle, core, number in bench.deliveries if number == source]


def check_each_event_once(bench, sources):
    """Every delivery of an edge source needs an event taken since the previous accept."""
    events = defaultdict(list)
    for cycle, _, source, asserted in bench.taken:
        if asserted:
            events[source].append(cycle)
    for source in sources:
        previous = -1
        for served, core in sorted(delivered(bench, source)):
            fresh = [t for t in events[source] if previous <= t < served]
            assert fresh, f"source {source} delivered to core {core} at {served} without an event"
            previous = served


def candidate_source(model, core):
    candidate = model.presenters[core].candidate
    return candidate[1] if candidate else None


# TAP sequences

def tap_idle(model):
    for tms in (1, 1, 1, 1, 1, 0):
        model.tck(tms, 0)


def tap_instruction(model, code):
    for tms in (1, 1, 0, 0):
        model.tck(tms, 0)
    for bit in range(im.rm.TAP_IR_BITS):
        model.tck(int(bit == im.rm.TAP_IR_BITS - 1), (code >> bit) & 1)
    model.tck(1, 0)
    model.tck(0, 0)


def tap_data(model, length, value=0):
    for tms in (1, 0, 0):
        model.tck(tms, 0)
    out = 0
    for bit in range(length):
        out |= model.tap.tdo << bit
        model.tck(int(bit == length - 1), (value >> bit) & 1)
    model.tck(1, 0)
    model.tck(0, 0)
    return out


# Reset values and the register map

def test_reset_values(bench):
    info = REGISTER["INFO"]
    assert bench.read_register("INFO") == (im.OKAY, im.pack(
        info.fields, sources=SOURCES, cores_minus_one=CORES - 1, lanes=LANES))
    assert bench.read_register("STATUS") == (im.OKAY, 0)
    assert bench.read_register("ERRORS") == (im.OKAY, 0)
    for source in (0, 23, 24, 777, SOURCES - 1):
        assert bench.axi_read(table(source)) == (im.OKAY, ENTRY_RESET_WORD)
    for core in (0, 17, 31):
        assert bench.call(core, CPPR) == im.rm.LINK_RESET["CPPR"]
        assert bench.call(core, MFRR) == im.rm.LINK_RESET["MFRR"]
        assert bench.call(core, POLL) == 0
    assert bench.irq == 0


def register_holes():
    spans = sorted((r.offset, r.end) for r in im.rm.REGISTERS)
    holes = []
    for (_, end), (start, _) in zip(spans, spans[1:]):
        if end < start:
            holes += [end, start - 4]
    return holes + [spans[-1][1], 0xFFFC]


def test_unmapped_addresses_get_decerr(bench):
    inject = REGISTER["ECC_INJECT"].address()
    for address in register_holes():
        assert bench.axi_read(address) == (im.DECERR, 0)
        assert bench.axi_write(address, 0xFFFFFFFF) == im.DECERR
    assert bench.read_register("ECC_INJECT") == (im.OKAY, 0)
    assert bench.axi_read(inject + 3) == (im.OKAY, 0)


def test_partial_strobe_gets_slverr(bench):
    assert bench.write_register("ECC_INJECT", 0x5) == im.OKAY
    for strobe in (0x0, 0x1, 0x7, 0xE):
        assert bench.axi_write(REGISTER["ECC_INJECT"].address(), 0x3, strobe) == im.SLVERR
    assert bench.read_register("ECC_INJECT") == (im.OKAY, 0x5)
    assert bench.axi_write(table(40), entry(priority=1, mask=1), 0x3) == im.SLVERR
    assert bench.axi_read(table(40)) == (im.OKAY, ENTRY_RESET_WORD)


def test_access_types(bench):
    model = bench.model
    assert bench.write_register("INFO", 0) == im.OKAY
    assert bench.read_register("INFO")[1] != 0
    assert bench.write_register("ACTIVE", 0xFFFFFF, 3) == im.OKAY
    assert bench.read_register("ACTIVE", 3) == (im.OKAY, 0)

    assert bench.write_register("PENDING", 0xFF00FF0F, 5) == im.OKAY
    assert bench.read_register("PENDING", 5) == (im.OKAY, 0x00FF0F)
    assert bench.write_register("PENDING", 0x000010, 5) == im.OKAY
    assert bench.write_register("PENDING_CLEAR", 0x00000F, 5) == im.OKAY
    assert bench.read_register("PENDING_CLEAR", 5) == (im.OKAY, 0x00FF10)
    assert model.state.pending[5] == 0x00FF10

    assert bench.write_register("ECC_INJECT", 0xFFFFFFFF) == im.OKAY
    assert bench.read_register("ECC_INJECT") == (im.OKAY, (1 << im.rm.ENTRY_BITS) - 1)
    assert bench.write_register("ECC_INJECT", 0) == im.OKAY

    bench.event(SOURCES + 5)
    bench.event(2047, port=1)
    bench.run(4)
    event_range = im.field_of("ERRORS", "event_range").mask
    assert bench.read_register("ERRORS") == (im.OKAY, event_range)
    assert bench.write_register("ERRORS", 0) == im.OKAY
    assert bench.read_register("ERRORS") == (im.OKAY, event_range)
    assert bench.write_register("ERRORS", event_range) == im.OKAY
    assert bench.read_register("ERRORS") == (im.OKAY, 0)


# Table window

def test_masked_write_takes_one_phase(bench):
    data = entry(priority=7, target=9, mask=1, software=0x2A)
    start = bench.cycle
    assert bench.axi_write(table(100), data) == im.OKAY
    assert bench.cycle - start < 30
    word = im.ecc.encode(data)
    assert bench.axi_read(table(100)) == (im.OKAY, word)


def test_unmasked_write_takes_two_phases(bench):
    model = bench.model
    data = entry(priority=7, target=9, mask=0, trigger=1)
    access = bench.axi(True, table(100), data)
    bench.run_until(lambda: model.engine.op is not None and model.engine.op.stage == 1)
    stored, _ = im.decode(model.table.words[100])
    assert stored == im.put_field(data, ENTRY["mask"], 1)
    assert active(model, 100) == 0 and model.state.bit(model.state.trigger, 100) == 1
    bench.wait(access)
    assert access["response"] == im.OKAY
    assert 2 * ROWS <= access["end"] - access["start"] <= 2 * ROWS + 40
    assert im.decode(model.table.words[100]) == (data, "ok")


def test_read_only_entry_fields_are_ignored(bench):
    data = entry(priority=3, mask=1)
    written = data | ENTRY["queued"].mask | ENTRY["check"].mask
    assert bench.axi_write(table(5), written) == im.OKAY
    assert bench.axi_read(table(5)) == (im.OKAY, im.ecc.encode(data))


def test_queued_bit_reads_p_and_a(bench):
    model = bench.model
    model.preload(50, entry(priority=4, target=2, mask=0))
    open_cores(bench, [2])
    bench.event(50)
    bench.run_until(lambda: bench.irq >> 2 & 1, 300)
    bench.call(2, XIRR)
    bench.event(50)
    bench.run(6)
    _, value = bench.axi_read(table(50))
    assert get_field(value, ENTRY["queued"]) == 1
    assert get_field(value, ENTRY["check"]) == im.ecc.check_bits(entry(priority=4, target=2, mask=0))


# ECC in the table

def test_single_bit_error_is_corrected_and_scrubbed(bench):
    model = bench.model
    data = entry(priority=6, target=4, mask=0)
    assert bench.write_register("ECC_INJECT", 1 << 9) == im.OKAY
    assert bench.axi_write(table(300), data) == im.OKAY
    assert bench.write_register("ECC_INJECT", 0) == im.OKAY
    open_cores(bench, [4])
    bench.event(300)
    bench.run_until(lambda: bench.irq >> 4 & 1, 300)
    assert xisr(bench.call(4, XIRR)) == 16 + 300
    assert model.table.words[300] == im.ecc.encode(data)
    _, errors = bench.read_register("ERRORS")
    assert errors == im.field_of("ERRORS", "ecc_corrected").mask
    assert bench.read_register("ECC_SOURCE") == (im.OKAY, 300)
    assert bench.axi_read(table(300)) == (im.OKAY, im.ecc.encode(data))


def test_double_bit_error_is_never_presented(bench):
    model = bench.model
    data = entry(priority=6, target=4, mask=0)
    flip = (1 << 2) | (1 << 17)
    assert bench.write_register("ECC_INJECT", flip) == im.OKAY
    assert bench.axi_write(table(301), data) == im.OKAY
    assert bench.write_register("ECC_INJECT", 0) == im.OKAY
    open_cores(bench, [4])
    bench.event(301)
    bench.run(3 * ROWS)
    assert bench.irq_rises[4] == [] and candidate_source(model, 4) is None
    stored = model.table.words[301]
    assert stored == im.ecc.encode(data) ^ flip
    assert bench.axi_read(table(301)) == (im.SLVERR, stored)
    uncorrectable = im.field_of("ERRORS", "ecc_uncorrectable").mask
    assert bench.read_register("ERRORS") == (im.OKAY, uncorrectable)
    source_field = im.field_of("ECC_SOURCE", "uncorrectable")
    assert bench.read_register("ECC_SOURCE") == (im.OKAY, source_field.mask | 301)


# ECC reports of the banks read in one cycle

CORRECTABLE_FLIP = 1 << 5
UNCORRECTABLE_FLIP = (1 << 2) | (1 << 17)
REPORTED_UNCORRECTABLE = im.field_of("ECC_SOURCE", "uncorrectable").mask
ECC_CORRECTED = im.field_of("ERRORS", "ecc_corrected").mask
ECC_UNCORRECTABLE = im.field_of("ERRORS", "ecc_uncorrectable").mask


def record_error_reports(model):
    """Log (cycle, ECC_SOURCE, sweep) of every sweep report as it lands. The sweeps are
    counted here from the first read of row 0 after the call, which must come before the
    first sweep after a core reset for the count to be the sweep number."""
    model.error_log = []
    model.sweeps_seen = 0
    read_sweeps = {}
    step = model.sweep.step

    def stepping(cycle, state, table_):
        if model.sweep.row == 0 and model.sweep.half == 0:
            model.sweeps_seen += 1
        row, findings = step(cycle, state, table_)
        if findings:
            read_sweeps[cycle + model.timing.report_delay] = model.sweeps_seen - 1
        return row, findings

    report = model._error_reports

    def recording(cycle):
        due = sum(1 for item in model.reports if item[0] <= cycle)
        report(cycle)
        assert due <= 1, f"{due} reports in cycle {cycle}"
        if due:
            model.error_log.append((cycle, model.ecc_source, read_sweeps.pop(cycle)))

    model.sweep.step = stepping
    model._error_reports = recording


def ecc_sweeps(flips, lanes=LANES, model_class=im.Intc, sweeps=4):
    """Store masked entries with the given bit flips, then after every sweep read ECC_SOURCE
    and ERRORS, clear ERRORS and note which entries hold their correct codeword again."""
    model = model_class() if lanes == LANES else model_class(lanes=lanes)
    bench = Bench(model=model).start()
    assert model.sweep.start_cycle is None
    data = entry(priority=6, target=4, mask=1)
    for source, flip in flips.items():
        model.preload(source, data, inject=flip)
    record_error_reports(model)

    # Registers are read once the last row's reports and scrub are through, and the reads
    # must end before the next sweep reports the first row
    read_row = max(source // LANES for source in flips) + 14
    readings = []
    start = None
    for _ in range(sweeps):
        bench.run_until(lambda: model.sweep.start_cycle != start
                        and model.sweep.row == read_row, 4 * ROWS)
        start = model.sweep.start_cycle
        reports = len(model.error_log)
        _, reported = bench.read_register("ECC_SOURCE")
        _, errors = bench.read_register("ERRORS")
        assert bench.write_register("ERRORS", errors) == im.OKAY
        assert len(model.error_log) == reports, "a report met the register accesses"
        rewritten = {source: model.table.words[source] == im.ecc.encode(data)
                     for source in flips}
        readings.append((reported, errors, rewritten))
    return readings, [source for _, source, _ in model.error_log], model


def test_upper_correctable_error_is_reported_in_the_downward_sweep_1():
    # Sweep 0 searches row 36 upwards from bank 0 and finds bank 9, sweep 1 downwards from
    # bank 1 through bank 23 and finds bank 16
    readings, reports, _ = ecc_sweeps({873: UNCORRECTABLE_FLIP, 880: CORRECTABLE_FLIP})
    assert readings[0] == (REPORTED_UNCORRECTABLE | 873, ECC_UNCORRECTABLE,
                           {873: False, 880: False})
    assert readings[1] == (880, ECC_CORRECTED, {873: False, 880: True})
    for reading in readings[2:]:
        assert reading == (REPORTED_UNCORRECTABLE | 873, ECC_UNCORRECTABLE,
                           {873: False, 880: True})
    assert reports == [REPORTED_UNCORRECTABLE | 873, 880] + \
        [REPORTED_UNCORRECTABLE | 873] * (len(readings) - 2)


def test_lower_correctable_error_is_reported_in_the_upward_sweep_0():
    readings, reports, _ = ecc_sweeps({873: CORRECTABLE_FLIP, 880: UNCORRECTABLE_FLIP})
    assert readings[0] == (873, ECC_CORRECTED, {873: True, 880: False})
    for reading in readings[1:]:
        assert reading == (REPORTED_UNCORRECTABLE | 880, ECC_UNCORRECTABLE,
                           {873: True, 880: False})
    assert reports == [873] + [REPORTED_UNCORRECTABLE | 880] * (len(readings) - 1)


def test_half_rows_report_apart_at_12_lanes():
    readings, reports, model = ecc_sweeps({170: UNCORRECTABLE_FLIP, 185: UNCORRECTABLE_FLIP},
                                          lanes=12)
    _, info = Bench(model=im.Intc(lanes=12)).start().read_register("INFO")
    assert get_field(info, im.field_of("INFO", "lanes")) == 12
    for reading in readings:
        assert reading == (REPORTED_UNCORRECTABLE | 185, ECC_UNCORRECTABLE,
                           {170: False, 185: False})
    assert reports == [REPORTED_UNCORRECTABLE | 170, REPORTED_UNCORRECTABLE | 185] * len(readings)
    cycles = [cycle for cycle, _, _ in model.error_log]
    assert {second - first for first, second in zip(cycles[::2], cycles[1::2])} == {1}
    assert {second - first for first, second in zip(cycles[::2], cycles[2::2])} == {2 * ROWS}


def test_order_turns_within_a_half_row_at_12_lanes():
    # Banks 14 and 20 are lanes 2 and 8 of the second half of row 7
    readings, reports, _ = ecc_sweeps({182: UNCORRECTABLE_FLIP, 188: CORRECTABLE_FLIP}, lanes=12)
    assert readings[0] == (REPORTED_UNCORRECTABLE | 182, ECC_UNCORRECTABLE,
                           {182: False, 188: False})
    assert readings[1] == (188, ECC_CORRECTED, {182: False, 188: True})
    for reading in readings[2:]:
        assert reading == (REPORTED_UNCORRECTABLE | 182, ECC_UNCORRECTABLE,
                           {182: False, 188: True})
    assert reports == [REPORTED_UNCORRECTABLE | 182, 188] + \
        [REPORTED_UNCORRECTABLE | 182] * (len(readings) - 2)


def test_banks_9_and_16_are_read_in_separate_cycles_at_12_lanes():
    readings, reports, _ = ecc_sweeps({873: UNCORRECTABLE_FLIP, 880: CORRECTABLE_FLIP}, lanes=12)
    assert readings[0] == (880, ECC_CORRECTED | ECC_UNCORRECTABLE, {873: False, 880: True})
    assert reports[:2] == [REPORTED_UNCORRECTABLE | 873, 880]
    assert reports[2:] == [REPORTED_UNCORRECTABLE | 873] * (len(readings) - 1)


class FirstFindingModel(im.Intc):
    """A fixed order: the lowest bank with any error, while the lowest correctable one is
    scrubbed."""

    def _error_reports(self, cycle):
        while self.reports and self.reports[0][0] <= cycle:
            _, row, _, findings, _ = self.reports.popleft()
            bank, status = findings[0]
            uncorrectable = status == "uncorrectable"
            self._set_error("ecc_uncorrectable" if uncorrectable else "ecc_corrected")
            self.ecc_source = im.pack(REGISTER["ECC_SOURCE"].fields,
                                      source=row * LANES + bank, uncorrectable=uncorrectable)
            corrected = [bank for bank, status in findings if status == "corrected"]
            if corrected and self.sweep.running and not self.engine.busy \
                    and self.bridge.request is None:
                self.engine.start(im.Operation("scrub", row * LANES + corrected[0]))


class UncorrectableFirstModel(im.Intc):
    """An uncorrectable error reported ahead of any correctable one."""

    def _error_reports(self, cycle):
        for number, (when, row, sweep, findings, claim) in enumerate(self.reports):
            worst = tuple(item for item in findings if item[1] == "uncorrectable")
            self.reports[number] = (when, row, sweep, worst or findings, claim)
        super()._error_reports(cycle)


class WholeRowSweep(im.Sweep):
    """Findings of a whole row reported once, with the row's second half."""

    def findings(self, table, row, half):
        return table.row_errors[row] if half == self.halves - 1 else ()


class WholeRowModel(im.Intc):
    def __init__(self, lanes=LANES, **overrides):
        super().__init__(lanes=lanes, **overrides)
        self.sweep.__class__ = WholeRowSweep


def test_first_finding_report_hides_the_correctable_error():
    readings, reports, _ = ecc_sweeps({873: UNCORRECTABLE_FLIP, 880: CORRECTABLE_FLIP},
                                      model_class=FirstFindingModel)
    assert readings[0] == (REPORTED_UNCORRECTABLE | 873, ECC_UNCORRECTABLE,
                           {873: False, 880: True})
    assert 880 not in reports


def test_uncorrectable_first_report_never_scrubs_the_lower_correctable_error():
    readings, reports, _ = ecc_sweeps({873: CORRECTABLE_FLIP, 880: UNCORRECTABLE_FLIP},
                                      model_class=UncorrectableFirstModel)
    assert {reading[0] for reading in readings} == {REPORTED_UNCORRECTABLE | 880}
    assert not any(reading[2][873] for reading in readings)
    assert 873 not in reports


def test_first_finding_report_within_a_half_row_at_12_lanes():
    readings, reports, _ = ecc_sweeps({182: UNCORRECTABLE_FLIP, 188: CORRECTABLE_FLIP},
                                      lanes=12, model_class=FirstFindingModel)
    assert 188 not in reports


def test_whole_row_report_at_12_lanes_shows_one_half_a_sweep():
    # Banks 2 and 17 are lanes 2 and 5, and only the downward sweep 1 reaches lane 5 first
    readings, reports, _ = ecc_sweeps({170: UNCORRECTABLE_FLIP, 185: UNCORRECTABLE_FLIP},
                                      lanes=12, model_class=WholeRowModel)
    shown = [REPORTED_UNCORRECTABLE | source for source in (170, 185, 170, 170)]
    assert [source for source, _, _ in readings] == shown
    assert reports == shown


# Turning report order and the scrub hold, with a stuck SRAM bit

BANKS = im.BANKS
STUCK_BIT = 16
ROW_10_UNCORRECTABLE_SWEEPS = {1, 4, 6, 7} | set(range(9, 24, 2))
EXAMPLE_SWEEPS = 27
SOURCE_FIELD = im.field_of("ECC_SOURCE", "source")


class CorrectableFirstModel(im.Intc):
    """The earlier rule: the lowest correctable error ahead of any uncorrectable one, and a
    report that finds the engine busy dropped."""

    def _error_reports(self, cycle):
        while self.reports and self.reports[0][0] <= cycle:
            _, row, _, findings, _ = self.reports.popleft()
            corrected = [bank for bank, status in findings if status == "corrected"]
            uncorrectable = not corrected
            bank = min(corrected) if corrected else min(bank for bank, _ in findings)
            source = row * LANES + bank
            self._set_error("ecc_uncorrectable" if uncorrectable else "ecc_corrected")
            self.ecc_source = im.pack(REGISTER["ECC_SOURCE"].fields, source=source,
                                      uncorrectable=uncorrectable)
            if not uncorrectable and self.sweep.running and not self.engine.busy \
                    and self.bridge.request is None:
                self.engine.start(im.Operation("scrub", source))


class NoHoldModel(im.Intc):
    """The turning order without the hold: a report that finds the engine busy is dropped."""

    def _scrub_report(self, source, cycle, claim=False):
        if self._scrub_can_start(cycle):
            self.engine.scrub(source, cycle)


def reported_sweeps(model):
    """Sweeps in which each source was reported."""
    sweeps = defaultdict(list)
    for _, value, sweep in model.error_log:
        sweeps[get_field(value, SOURCE_FIELD)].append(sweep)
    return sweeps


def longest_gap(sweeps, total, first=0):
    """Most consecutive sweeps from first to total - 1 without a report."""
    marks = [first - 1] + sorted(set(s for s in sweeps if first <= s < total)) + [total]
    return max(after - before - 1 for before, after in zip(marks, marks[1:]))


def stuck_row_example(lanes, correctable, model_class=im.Intc):
    """Bit 16 of bank 3 stuck at 0 under source 243, an uncorrectable source 247 and one
    correctable source, all written through the AXI port. The correctable one is written once
    sweep 1 has read it, so that sweep 2, which reports source 243, is the first to find it.
    Return the model and every value that the scrub hold took."""
    model = model_class(lanes=lanes)
    bench = Bench(model=model).start()
    record_error_reports(model)
    model.table.stick(3, STUCK_BIT, 0)
    assert bench.axi_write(table(243), 0x00012040) == im.OKAY
    assert bench.write_register("ECC_INJECT", 0x3) == im.OKAY
    assert bench.axi_write(table(247), 0x00002010) == im.OKAY
    assert bench.write_register("ECC_INJECT", 0) == im.OKAY
    assert model.sweeps_seen == 1 or (model.sweeps_seen == 2 and model.sweep.row < 10), \
        "the writes ran past row 10 of sweep 1"
    row = correctable // BANKS
    bench.run_until(lambda: model.sweeps_seen == 2 and model.sweep.row > row, 4 * ROWS)
    assert bench.write_register("ECC_INJECT", 0x0800000) == im.OKAY
    assert bench.axi_write(table(correctable), 0x00002011) == im.OKAY
    assert bench.write_register("ECC_INJECT", 0) == im.OKAY
    held = set()
    while model.sweeps_seen <= EXAMPLE_SWEEPS:
        bench.step()
        held.add(model.engine.held)
    bench.run(ROWS)
    return model, held - {None}


def check_stuck_row_example(lanes, correctable):
    model, held = stuck_row_example(lanes, correctable)
    sweeps = EXAMPLE_SWEEPS
    row_10 = {}
    for _, value, sweep in model.error_log:
        source = get_field(value, SOURCE_FIELD)
        if source in (243, 247):
            assert sweep not in row_10, f"two reports of row 10 in sweep {sweep}"
            row_10[sweep] = value
    expected = {sweep: REPORTED_UNCORRECTABLE | 247
                if sweep % lanes in ROW_10_UNCORRECTABLE_SWEEPS else 243
                for sweep in range(1, sweeps)}
    assert {sweep: row_10.get(sweep) for sweep in expected} == expected
    reported = reported_sweeps(model)
    for source in (243, 247):
        assert longest_gap(reported[source], sweeps, first=1) < 3
    assert reported[correctable] == [2]
    assert held == {correctable}
    assert model.table.words[correctable] == im.ecc.encode(0x00002011)


def test_stuck_entry_and_uncorrectable_entry_of_row_10_take_turns():
    assert REPORTED_UNCORRECTABLE == 1 << 31
    check_stuck_row_example(24, 284)


def test_stuck_entry_and_uncorrectable_entry_take_turns_at_12_lanes():
    # Source 255 is bank 15, lane 3 of the second half, reported in the cycle after the
    # first half while the scrub of source 243 holds the engine
    check_stuck_row_example(12, 255)


def test_correctable_first_rule_hides_source_247_and_starves_source_284():
    model, held = stuck_row_example(24, 284, CorrectableFirstModel)
    reported = reported_sweeps(model)
    assert 247 not in reported
    assert len(reported[284]) > 20
    assert model.table.words[284] != im.ecc.encode(0x00002011)


def test_without_the_hold_source_284_waits_for_a_sweep_of_source_247():
    # Sweeps 2 and 3 report source 243 and its scrub holds the engine, sweep 4 reports 247
    model, held = stuck_row_example(24, 284, NoHoldModel)
    assert reported_sweeps(model)[284] == [2, 3, 4]


# Bounds of the report order and the scrub hold, by random draws

PLAIN = entry(priority=6, target=4, mask=1)
OVER_STUCK_BIT = entry(priority=6, target=4, mask=1, software=1)
FLIP_BITS = [bit for bit in range(im.rm.ENTRY_BITS) if bit != STUCK_BIT]


def group_sources(rng, lanes):
    """Sources of one group of banks read in one cycle: a row, or half a row at 12 lanes."""
    row = rng.randrange(ROWS)
    half = rng.randrange(BANKS // lanes)
    return [row * BANKS + half * lanes + lane for lane in range(lanes)]


def double_flip(rng):
    first, second = rng.sample(FLIP_BITS, 2)
    return (1 << first) | (1 << second)


def run_sweeps(lanes, entries, stuck=None, sweeps=None, until=None, model_class=im.Intc):
    """Preload {source: (data, flip)} before sweep 0, with one entry over a stuck bit if given,
    and run until the sweep count is passed or until() holds at the start of a sweep."""
    model = model_class(lanes=lanes)
    bench = Bench(model=model).start()
    record_error_reports(model)
    if stuck is not None:
        model.table.stick(stuck % BANKS, STUCK_BIT, 0)
        model.preload(stuck, OVER_STUCK_BIT)
    for source, (data, flip) in entries.items():
        model.preload(source, data, inject=flip)
    for source in list(entries) + ([stuck] if stuck is not None else []):
        assert im.decode(model.table.read(source))[1] != "ok"
    seen = 0
    while sweeps is None or model.sweeps_seen <= sweeps:
        bench.step()
        if model.sweeps_seen != seen:
            seen = model.sweeps_seen
            if until is not None and until(model):
                break
    bench.run(4)
    return model


def persistent_group(rng, lanes, count):
    """count errors in one group that outlast every rewrite: uncorrectable entries, and half
    the time one entry over a stuck bit. Two uncorrectable entries elsewhere besides."""
    group = group_sources(rng, lanes)
    chosen = rng.sample(group, count)
    stuck = chosen[0] if rng.random() < 0.5 else None
    entries = {source: (PLAIN, double_flip(rng)) for source in chosen if source != stuck}
    others = [s for s in range(SOURCES) if s not in group]
    for source in rng.sample(others, 2):
        entries[source] = (PLAIN, double_flip(rng))
    return chosen, entries, stuck


def report_gaps(lanes, draws, count, seed, model_class=im.Intc):
    """Longest run of sweeps without a report of each persistent error in its group."""
    rng = random.Random(seed)
    gaps = []
    for _ in range(draws):
        chosen, entries, stuck = persistent_group(rng, lanes, rng.randint(*count))
        sweeps = 2 * lanes + 2
        model = run_sweeps(lanes, entries, stuck, sweeps, model_class=model_class)
        reported = reported_sweeps(model)
        gaps += [(source, longest_gap(reported[source], sweeps)) for source in chosen]
    return gaps


@pytest.mark.parametrize("lanes", im.LANE_CHOICES)
def test_every_error_is_reported_in_any_lanes_consecutive_sweeps(lanes):
    gaps = report_gaps(lanes, 12, (3, 8), 30 + lanes)
    assert [gap for gap in gaps if gap[1] >= lanes] == []


@pytest.mark.parametrize("lanes", im.LANE_CHOICES)
def test_two_errors_of_a_group_are_each_reported_in_any_three_sweeps(lanes):
    gaps = report_gaps(lanes, 20, (2, 2), 40 + lanes)
    assert [gap for gap in gaps if gap[1] >= 3] == []


def test_correctable_first_rule_hides_errors_for_good():
    gaps = report_gaps(24, 12, (3, 8), 54, CorrectableFirstModel)
    assert [gap for gap in gaps if gap[1] >= 24]


def rewrite_runs(lanes, draws, seed, model_class=im.Intc):
    """One entry over a stuck bit and C correctable errors, half of them in the rows that
    the sweep reads next. Return C, the sweeps in which each error was reported and whether
    it holds its correct codeword at the end."""
    rng = random.Random(seed)
    runs = []
    for _ in range(draws):
        count = rng.randint(1, 8)
        stuck = rng.randrange(SOURCES)
        row = stuck // BANKS
        sources = set()
        while len(sources) < count:
            if rng.random() < 0.5:
                near = (row + rng.randrange(11)) % ROWS
                source = near * BANKS + rng.randrange(BANKS)
            else:
                source = rng.randrange(SOURCES)
            if source != stuck:
                sources.add(source)
        entries = {source: (PLAIN, 1 << rng.choice(FLIP_BITS)) for source in sources}

        def clean(model):
            return all(model.table.words[s] == im.ecc.encode(PLAIN) for s in sources)

        model = run_sweeps(lanes, entries, stuck, count * lanes + 1, clean, model_class)
        reported = reported_sweeps(model)
        runs.append((count, {s: reported[s] for s in sources}, clean(model)))
    return runs


def rewrite_misses(runs, lanes):
    misses = []
    for count, reported, clean in runs:
        last = max((max(sweeps, default=-1) for sweeps in reported.values()))
        if not clean or last >= count * lanes:
            misses.append(("bound", count, last, clean))
        if count == 1:
            (sweeps,) = reported.values()
            if len(sweeps) != 1 or sweeps[0] >= 3:
                misses.append(("alone", sweeps))
    return misses


@pytest.mark.parametrize("lanes", im.LANE_CHOICES)
def test_correctable_errors_beside_a_stuck_entry_are_all_rewritten(lanes):
    runs = rewrite_runs(lanes, 16, 60 + lanes)
    assert sum(1 for count, _, _ in runs if count == 1) >= 2
    assert rewrite_misses(runs, lanes) == []


def test_without_the_hold_errors_beside_a_stuck_entry_wait():
    assert rewrite_misses(rewrite_runs(24, 16, 84, NoHoldModel), 24)


# Claim slots and the claim hold

CLAIM_SLOTS = 17
CLAIM_EXAMPLE = {243: 0x00012040, 267: 0x00012041}
SOURCE_308 = 0x00002011


class OneHoldModel(im.Intc):
    """Release 2.1's rule: every report that the engine cannot take waits in the one scrub
    hold."""

    def _scrub_report(self, source, cycle, claim=False):
        super()._scrub_report(source, cycle)


def record_slots(model):
    """Number the report slots here, one for each read of the sweep since the core reset, and
    keep the slot of every read by (sweep, row, half). Call after record_error_reports."""
    model.slot_count = 0
    model.slot_log = {}
    step = model.sweep.step

    def stepping(cycle, state, table_):
        half = model.sweep.half
        row, findings = step(cycle, state, table_)
        model.slot_log[(model.sweeps_seen - 1, row, half)] = model.slot_count
        model.slot_count += 1
        return row, findings

    model.sweep.step = stepping


def claim_setup(lanes, model_class=im.Intc):
    """Bit 16 of bank 3 stuck at 0 under sources 243 and 267, and a correctable source 308,
    all written through the AXI port. Return the bench and the first whole sweep after the
    writes."""
    model = model_class(lanes=lanes)
    bench = Bench(model=model).start()
    record_error_reports(model)
    record_slots(model)
    model.table.stick(3, STUCK_BIT, 0)
    for source, data in CLAIM_EXAMPLE.items():
        assert bench.axi_write(table(source), data) == im.OKAY
    assert bench.write_register("ECC_INJECT", 0x0800000) == im.OKAY
    assert bench.axi_write(table(308), SOURCE_308) == im.OKAY
    assert bench.write_register("ECC_INJECT", 0) == im.OKAY
    return bench, model.sweeps_seen


def claim_example(lanes, model_class=im.Intc):
    bench, first = claim_setup(lanes, model_class)
    model = bench.model
    while model.sweeps_seen <= first + CLAIM_SLOTS:
        bench.step()
    bench.run(ROWS)
    return model, first


@pytest.mark.parametrize("lanes", im.LANE_CHOICES)
def test_source_308_is_rewritten_by_its_first_claim_slot(lanes):
    model, first = claim_example(lanes)
    reported = reported_sweeps(model)
    half = 20 // lanes
    claims = [sweep for sweep in range(first, first + CLAIM_SLOTS)
              if model.slot_log[(sweep, 12, half)] % CLAIM_SLOTS == 0]
    assert claims
    assert model.table.words[308] == im.ecc.encode(SOURCE_308)
    sweeps = reported[308]
    assert sweeps == list(range(sweeps[0], sweeps[-1] + 1))
    assert sweeps[-1] <= claims[0] < first + CLAIM_SLOTS
    for source in CLAIM_EXAMPLE:
        assert set(range(first, first + CLAIM_SLOTS)) <= set(reported[source])


def test_one_hold_never_rewrites_source_308():
    model, first = claim_example(24, OneHoldModel)
    assert model.table.words[308] != im.ecc.encode(SOURCE_308)
    assert set(range(first, first + CLAIM_SLOTS)) <= set(reported_sweeps(model)[308])


def group_of(source, lanes):
    return source // BANKS, source % BANKS // lanes


def claim_draw(rng, lanes, column=None):
    """Entries that keep their errors (a stuck column or none, up to six entries over a stuck
    bit, up to two uncorrectable entries) and two to eight correctable errors elsewhere, half
    of them in the groups of the others. Half the time the entries that keep their errors are
    in consecutive rows, one a row, and the correctable errors elsewhere in the rows just
    after them, as in the claim example. Return the column, the faults of the stuck entries,
    {source: (data, flip)} to preload and the correctable sources."""
    if column is None and rng.random() < 0.3:
        bit = rng.randrange(im.rm.ENTRY_BITS)
        column = (rng.randrange(BANKS), bit, 1 - (ENTRY_RESET_WORD >> bit & 1))
    free = [s for s in range(SOURCES) if column is None or s % BANKS != column[0]]
    count = rng.randint(0, 6) + rng.randint(0, 2)
    if rng.random() < 0.5:
        first_row = rng.randrange(ROWS)
        rows = [(first_row + offset) % ROWS for offset in range(count + 4)]
        persistent = [rng.choice([s for s in free if s // BANKS == row]) for row in rows[:count]]
        free = [s for s in free if s // BANKS in rows[count:]]
    else:
        persistent = rng.sample(free, count)
    stuck = persistent[:len(persistent) // 2 + 1] if persistent else []
    faults = {}
    entries = {}
    plain_word = im.ecc.encode(PLAIN)
    for source in persistent:
        if source in stuck:
            bit = rng.randrange(im.rm.ENTRY_BITS)
            faults[source] = (1 << bit, 0) if plain_word >> bit & 1 else (0, 1 << bit)
            entries[source] = (PLAIN, 0)
        else:
            entries[source] = (PLAIN, double_flip(rng))
    groups = {group_of(s, lanes) for s in persistent}
    if column is not None:
        groups |= {(row, column[0] // lanes) for row in range(ROWS)}
    near = [s for s in free if group_of(s, lanes) in groups and s not in entries]
    correctable = []
    for _ in range(rng.randint(2, 8)):
        pool = near if near and rng.random() < 0.5 else free
        source = rng.choice(pool)
        while source in entries:
            source = rng.choice(free)
        entries[source] = (PLAIN, 1 << rng.choice(FLIP_BITS))
        correctable.append(source)
    return column, faults, entries, correctable


def run_claim_draw(lanes, draw, model_class=im.Intc):
    """Preload a draw before sweep 0 and run until its correctable errors all hold their
    correct codewords at the start of a sweep, or for 17 times LANES sweeps."""
    column, faults, entries, correctable = draw
    model = model_class(lanes=lanes)
    bench = Bench(model=model).start()
    record_error_reports(model)
    if column is not None:
        model.table.stick(*column)
    model.table.faults.update(faults)
    for source, (data, flip) in entries.items():
        model.preload(source, data, inject=flip)
    for source in entries:
        assert im.decode(model.table.read(source))[1] != "ok", source
    good = im.ecc.encode(PLAIN)
    seen = 0
    while model.sweeps_seen <= CLAIM_SLOTS * lanes:
        bench.step()
        if model.sweeps_seen != seen:
            seen = model.sweeps_seen
            if all(model.table.words[s] == good for s in correctable):
                break
    bench.run(4)
    for source in faults:
        assert im.decode(model.table.read(source))[1] == "corrected", source
    return model


def claim_misses(lanes, draws, seed, model_class=im.Intc):
    """Correctable errors not rewritten within 17 sweeps when alone in their groups, and
    within 17 times LANES sweeps in any case. The first draw has bit 3 of bank 3 stuck at 0.
    Return the misses and how many errors were alone and not."""
    rng = random.Random(seed)
    good = im.ecc.encode(PLAIN)
    misses = []
    alone_count = shared_count = 0
    for number in range(draws):
        column = (3, 3, 0) if number == 0 else None
        draw = claim_draw(rng, lanes, column)
        column, _, entries, correctable = draw
        model = run_claim_draw(lanes, draw, model_class)
        reported = reported_sweeps(model)
        for source in correctable:
            group = group_of(source, lanes)
            alone = all(group_of(other, lanes) != group for other in entries if other != source)
            if column is not None and column[0] // lanes == group[1]:
                alone = False
            alone_count += alone
            shared_count += not alone
            bound = CLAIM_SLOTS if alone else CLAIM_SLOTS * lanes
            last = max(reported[source], default=None)
            if model.table.words[source] != good or last is None or last >= bound:
                misses.append((number, source, alone, last, sorted(entries), column))
    return misses, alone_count, shared_count


@pytest.mark.parametrize("lanes", im.LANE_CHOICES)
def test_every_correctable_error_is_rewritten_within_the_claim_bounds(lanes):
    misses, alone, shared = claim_misses(lanes, 16, 90 + lanes)
    assert alone >= 10 and shared >= 10
    assert misses == []


# STATUS.table_busy during a scrub

TABLE_BUSY = im.field_of("STATUS", "table_busy").mask


def status_around_a_scrub(model_class=im.Intc):
    """Read STATUS back to back over two sweeps with one correctable entry in the table, from
    every start phase of a read. Return table_busy of every read with the engine's operation
    and its stage when the read was taken."""
    base = Bench(model=model_class()).start()
    data = entry(priority=6, target=4, mask=1)
    base.model.preload(880, data, inject=CORRECTABLE_FLIP)
    samples = []
    for offset in range(12):
        bench = copy.deepcopy(base)
        model = bench.model
        operations = []
        read = model._register_read

        def sampling(reg, index, model=model, operations=operations, read=read):
            op = model.engine.op
            if reg.name == "STATUS":
                operations.append((op.kind, op.stage) if op else None)
            return read(reg, index)

        model._register_read = sampling
        bench.run(offset)
        busy = []
        end = model.cycle + 2 * ROWS
        while model.cycle < end:
            response, value = bench.read_register("STATUS")
            assert response == im.OKAY
            busy.append(value & TABLE_BUSY)
        assert model.table.words[880] == im.ecc.encode(data)
        samples += zip(busy, operations, strict=True)
    return samples


def test_table_busy_is_set_during_a_scrub():
    samples = status_around_a_scrub()
    operations = {operation for _, operation in samples}
    assert {None, ("scrub", 1)} <= operations <= {None, ("scrub", 0), ("scrub", 1)}
    for busy, operation in samples:
        assert busy == (TABLE_BUSY if operation else 0), operation


class AccessBusyModel(im.Intc):
    """table_busy from a table access alone, without the scrub."""

    def _register_read(self, reg, index):
        value = super()._register_read(reg, index)
        if reg.name == "STATUS":
            value = (value & ~TABLE_BUSY) | (TABLE_BUSY if self.bridge.op is not None else 0)
        return value


def test_access_only_table_busy_misses_the_scrub():
    samples = status_around_a_scrub(AccessBusyModel)
    assert ("scrub", 1) in {operation for _, operation in samples}
    assert not any(busy for busy, _ in samples)


def status_around_a_held_scrub(model_class=im.Intc):
    """Read STATUS back to back through sweep 0 with bit 16 of bank 3 stuck under source 243
    and a correctable source 284, from every start phase of a read. Return table_busy of
    every read with the engine's operation and the held scrub when the read was taken."""
    base = Bench(model=model_class()).start()
    base.model.table.stick(3, STUCK_BIT, 0)
    base.model.preload(243, 0x00012040)
    base.model.preload(284, 0x00002011, inject=0x0800000)
    samples = []
    for offset in range(12):
        bench = copy.deepcopy(base)
        model = bench.model
        states = []
        read = model._register_read

        def sampling(reg, index, model=model, states=states, read=read):
            if reg.name == "STATUS":
                op = model.engine.op
                states.append((op.kind if op else None, model.engine.held))
            return read(reg, index)

        model._register_read = sampling
        bench.run(offset)
        busy = []
        end = model.cycle + ROWS + 16
        while model.cycle < end:
            response, value = bench.read_register("STATUS")
            assert response == im.OKAY
            busy.append(value & TABLE_BUSY)
        assert model.table.words[284] == im.ecc.encode(0x00002011)
        samples += zip(busy, states, strict=True)
    return samples


def test_table_busy_is_set_while_a_scrub_is_held():
    samples = status_around_a_held_scrub()
    assert {held for _, (_, held) in samples} == {None, 284}
    for busy, (operation, held) in samples:
        assert busy == (TABLE_BUSY if operation or held is not None else 0), (operation, held)


def status_around_a_claim():
    """Read STATUS back to back, from every start phase of a read, through the sweep of the
    claim example in which the read of source 308 is a claim slot. Return table_busy of every
    read with the source of the engine's scrub and both holds when the read was taken."""
    samples = []
    for offset in range(12):
        # Set up afresh each time, because a copy would share the recording closures
        bench, first = claim_setup(24)
        model = bench.model
        bench.run_until(lambda: model.sweeps_seen > first and model.sweep.row == 0
                        and (model.slot_count + 12) % CLAIM_SLOTS == 0, 20 * 2 * ROWS)
        states = []
        read = model._register_read

        def sampling(reg, index, model=model, states=states, read=read):
            if reg.name == "STATUS":
                engine = model.engine
                scrub = engine.op.source if engine.op else None
                states.append((scrub, getattr(engine, "claim", None), engine.held))
            return read(reg, index)

        model._register_read = sampling
        bench.run(offset)
        busy = []
        end = model.cycle + ROWS + 32
        while model.cycle < end:
            response, value = bench.read_register("STATUS")
            assert response == im.OKAY
            busy.append(value & TABLE_BUSY)
        assert model.table.words[308] == im.ecc.encode(SOURCE_308)
        samples += zip(busy, states, strict=True)
    return samples


def test_table_busy_is_set_while_a_scrub_waits_in_the_claim_hold():
    samples = status_around_a_claim()
    assert {claim for _, (_, claim, _) in samples} == {None, 308}
    assert {held for _, (_, _, held) in samples} == {None, 267}
    for busy, (scrub, claim, held) in samples:
        waiting = scrub is not None or claim is not None or held is not None
        assert busy == (TABLE_BUSY if waiting else 0), (scrub, claim, held)
    order = []
    for _, (scrub, _, _) in samples[:len(samples) // 12]:
        if scrub is not None and scrub not in order:
            order.append(scrub)
    assert order == [243, 308, 267]


def test_bist_waits_for_a_held_scrub_and_then_serves_the_access():
    # The port passes on a table write around the hold of source 284, just before the BIST
    # start. The BIST holds the write back and waits for the held scrub, so the scrub must
    # not wait for the write.
    base = Bench().start()
    base.model.table.stick(3, STUCK_BIT, 0)
    base.model.preload(243, 0x00012040)
    base.model.preload(284, 0x00002011, inject=0x0800000)
    held = 0
    for offset in range(40):
        bench = copy.deepcopy(base)
        bench.run(offset)
        write = bench.axi(True, table(500), entry(priority=3, target=1, mask=offset % 2))
        bench.run(offset % 13)
        held += bench.model.engine.held is not None
        start_bist(bench)
        bench.run_until(lambda: bench.model.bist.done, 3000)
        assert bench.wait(write, 3000)["response"] == im.OKAY
    assert held


# Presenter link

def test_link_answers_in_the_second_cycle(bench):
    request = bench.request(3, MFRR)
    bench.wait(request)
    assert request["done"] - request["taken"] == 2
    assert request["response"] == 0xFF
    for reg in (5, 6, 7):
        assert bench.call(1, reg, 1, 0xFFFFFFFF) == 0
        assert bench.call(1, reg) == 0
    assert bench.call(1, REJECT) == 0


def test_link_responses_in_order_under_back_pressure(bench):
    bench.pins.link_rsp_ready = 0
    requests = [bench.request(core, MFRR if core % 2 else CPPR) for core in range(10)]
    readiness = []
    for _ in range(20):
        readiness.append(bench.model.outputs().link_req_ready)
        bench.step()
    taken = [r for r in requests if r["taken"] is not None]
    assert len(taken) == bench.model.timing.response_depth
    assert readiness[-1] == 0
    bench.pins.link_rsp_ready = 1
    settle(bench)
    assert [r["core"] for r in bench.responses] == list(range(10))
    assert [r["response"] for r in bench.responses] == [0xFF if c % 2 else 0 for c in range(10)]


def test_irq_follows_presentation_by_one_cycle(bench):
    model = bench.model
    model.preload(10, entry(priority=0x20, target=6, mask=0))
    bench.event(10)
    bench.run_until(lambda: candidate_source(model, 6) == 10, 300)
    bench.run(4)
    assert bench.irq_rises[6] == []
    request = bench.write_cppr(6, 0xFF)
    bench.run_until(lambda: bench.irq_rises[6], 20)
    assert bench.irq_rises[6][0] == request["taken"] + 3


def test_poll_has_no_side_effect(bench):
    model = bench.model
    model.preload(11, entry(priority=0x30, target=7, mask=0))
    open_cores(bench, [7])
    bench.event(11)
    bench.run_until(lambda: bench.irq >> 7 & 1, 300)
    first = bench.call(7, POLL)
    assert (cppr(first), xisr(first)) == (0xFF, 16 + 11)
    assert bench.call(7, POLL) == first
    assert candidate_source(model, 7) == 11 and active(model, 11) == 0


def test_back_to_back_accepts(bench):
    """Review finding 5: the second accept sees the raised CPPR and no candidate."""
    model = bench.model
    model.preload(12, entry(priority=0x30, target=8, mask=0))
    open_cores(bench, [8])
    bench.event(12)
    bench.run_until(lambda: bench.irq >> 8 & 1, 300)
    first = bench.accept(8)
    second = bench.accept(8)
    bench.wait(second)
    assert second["taken"] == first["taken"] + 1
    assert (cppr(first["response"]), xisr(first["response"])) == (0xFF, 16 + 12)
    assert (cppr(second["response"]), xisr(second["response"])) == (0x30, 0)


def test_ipi_wins_a_tie_with_the_candidate(bench):
    """Review finding 14: a source must be more favored than MFRR as well."""
    model = bench.model
    model.preload(13, entry(priority=0x40, target=9, mask=0))
    open_cores(bench, [9])
    bench.event(13)
    bench.run_until(lambda: candidate_source(model, 9) == 13, 300)
    bench.write_mfrr(9, 0x40)
    settle(bench)
    value = bench.call(9, POLL)
    assert xisr(value) == im.rm.XISR_IPI
    value = bench.call(9, XIRR)
    assert (cppr(value), xisr(value)) == (0xFF, im.rm.XISR_IPI)
    assert bench.call(9, CPPR) == 0x40
    assert candidate_source(model, 9) == 13
    bench.write_mfrr(9, 0x41)
    bench.eoi(9, 0xFF, im.rm.XISR_IPI)
    settle(bench)
    assert xisr(bench.call(9, XIRR)) == 16 + 13


def test_cppr_resets_closed(bench):
    model = bench.model
    model.preload(14, entry(priority=0x00, target=10, mask=0))
    bench.event(14)
    bench.run(3 * ROWS)
    assert candidate_source(model, 10) == 14
    assert bench.irq_rises[10] == [] and xisr(bench.call(10, XIRR)) == 0


def test_reject_leaves_the_source_pending(bench):
    model = bench.model
    model.preload(15, entry(priority=0x10, target=11, mask=0))
    open_cores(bench, [11])
    bench.event(15)
    bench.run_until(lambda: bench.irq >> 11 & 1, 300)
    assert bench.call(11, REJECT, 1, 0) == 0
    assert candidate_source(model, 11) is None and pending(model, 15) == 1
    bench.run(4)
    assert bench.irq >> 11 & 1 == 0
    bench.run_until(lambda: candidate_source(model, 11) == 15, 2 * ROWS)
    assert xisr(bench.call(11, XIRR)) == 16 + 15


def test_withdrawn_source_is_presented_once(bench):
    model = bench.model
    source = 5 * LANES + 2
    model.preload(source, entry(priority=0x10, target=12, mask=0))
    open_cores(bench, [12])
    bench.pins.link_rsp_ready = 1
    bench.event(source)
    bench.run_until(lambda: pending(model, source) and model.sweep.row == 5, 300)
    bench.step()
    model.state.schedule(model.cycle, "register", 5, 0, 1 << 2)
    bench.run_until(lambda: bench.irq >> 12 & 1, 2 * ROWS)
    value = bench.call(12, XIRR)
    assert xisr(value) == 16 + source and pending(model, source) == 0
    bench.eoi(12, 0xFF, 16 + source)
    bench.run(3 * ROWS)
    assert len(bench.irq_rises[12]) == 1 and active(model, source) == 0


# Source state ordering

@pytest.mark.parametrize("case", json.loads((CASES / "source_meetings.json").read_text())["cases"],
                         ids=lambda case: case["name"])
def test_requests_meeting_on_one_source(case):
    state = im.SourceState()
    source = 2 * LANES + 7
    state.put(state.trigger, source, case["trigger"])
    state.put(state.pending, source, case["before"][0])
    state.put(state.active, source, case["before"][1])
    row, lane = divmod(source, LANES)
    for request in case["requests"]:
        kind = request[0]
        if kind.startswith("event"):
            state.schedule(9, kind, source, request[1])
        elif kind == "register_set":
            state.schedule(9, "register", row, 1 << lane, 0)
        elif kind == "register_clear":
            state.schedule(9, "register", row, 0, 1 << lane)
        else:
            state.schedule(9, kind, source)
    state.commit(9)
    assert [state.bit(state.pending, source), state.bit(state.active, source)] == case["after"]


def test_event_meeting_an_accept_at_the_pins(bench):
    """An event taken in the cycle an accept is served lands after it: the source is queued."""
    model = bench.model
    model.preload(16, entry(priority=0x10, target=13, mask=0))
    open_cores(bench, [13])
    bench.event(16)
    bench.run_until(lambda: bench.irq >> 13 & 1, 300)
    request = bench.accept(13)
    bench.run_until(lambda: request["taken"] is not None, 10)
    bench.event(16)
    bench.step()
    assert bench.taken[-1][0] == request["taken"] + 1
    bench.run(4)
    assert (pending(model, 16), active(model, 16)) == (1, 1)
    bench.eoi(13, 0xFF, 16 + 16)
    bench.run_until(lambda: bench.irq >> 13 & 1, 4 * ROWS)
    assert xisr(bench.call(13, XIRR)) == 16 + 16


# Second review, case 4: deassert and the trigger copy

def test_deassert_depends_on_the_trigger_copy(bench):
    model = bench.model
    assert bench.axi_write(table(20), entry(priority=0x10, mask=1, trigger=0)) == im.OKAY
    assert bench.axi_write(table(21), entry(priority=0x10, mask=1, trigger=1)) == im.OKAY
    for source in (20, 21):
        bench.event(source)
    bench.run(4)
    assert (pending(model, 20), pending(model, 21)) == (1, 1)
    bench.event(20, 0)
    bench.event(21, 0, port=1)
    bench.run(4)
    assert (pending(model, 20), pending(model, 21)) == (1, 0)

    assert bench.axi_write(table(20), entry(priority=0x10, mask=1, trigger=1)) == im.OKAY
    bench.event(20, 0)
    bench.run(4)
    assert pending(model, 20) == 0


# Review finding 2: level sources

def test_level_source_is_presented_again_after_eoi(bench):
    model = bench.model
    model.preload(30, entry(priority=0x20, target=14, mask=0, trigger=1))
    open_cores(bench, [14])
    bench.event(30)
    bench.run_until(lambda: bench.irq >> 14 & 1, 300)
    assert xisr(bench.call(14, XIRR)) == 16 + 30
    bench.eoi(14, 0xFF, 16 + 30)
    bench.run_until(lambda: len(bench.irq_rises[14]) == 2, 4 * ROWS)
    assert xisr(bench.call(14, XIRR)) == 16 + 30

    bench.event(30, 0)
    bench.run(4)
    bench.eoi(14, 0xFF, 16 + 30)
    bench.run(4 * ROWS)
    assert bench.irq >> 14 & 1 == 0 and xisr(bench.call(14, XIRR)) == 0
    assert len(bench.irq_rises[14]) == 2


# Review finding 3 and second review case 1: accept and early EOI at every phase

class OneIntervalPresenter(Presenter):
    """Remembers only the source accepted since the last load."""

    def load(self, result):
        if result is not None and result[1] == self.accepted_now:
            result = None
        self.set_candidate(result)
        self.accepted_now = None


def eoi_phase_runs(presenter_class=None):
    base = Bench().start()
    source = 5
    base.model.preload(source, entry(priority=3, target=0, mask=0))
    open_cores(base, [0])
    base.event(source)
    base.run_until(lambda: candidate_source(base.model, 0) == source, 300)
    first_load = base.model.loads[-1]
    counts = {}
    for offset in range(1, ROWS + 3):
        bench = copy.deepcopy(base)
        if presenter_class:
            for presenter in bench.model.presenters:
                presenter.__class__ = presenter_class
        bench.handle(0)
        bench.accept(0, at=first_load + offset - 1)
        bench.run(first_load + offset + 4 * ROWS - bench.cycle)
        counts[offset] = len(delivered(bench, source))
        if presenter_class is None:
            check_each_event_once(bench, [source])
    return counts


def test_edge_event_delivered_once_at_every_accept_phase():
    counts = eoi_phase_runs()
    assert set(counts.values()) == {1}


def test_one_interval_memory_delivers_twice():
    """The same runs with a presenter that forgets the previous interval must fail."""
    counts = eoi_phase_runs(OneIntervalPresenter)
    twice = [offset for offset, count in counts.items() if count > 1]
    assert twice and max(twice) <= ROWS + 2


# Review finding 4: retarget during service

def test_retarget_during_service_waits_for_eoi(bench):
    model = bench.model
    source = 40
    model.preload(source, entry(priority=0x20, target=1, mask=0))
    open_cores(bench, [1, 2])
    bench.event(source)
    bench.run_until(lambda: bench.irq >> 1 & 1, 300)
    assert xisr(bench.call(1, XIRR)) == 16 + source
    bench.event(source)
    assert bench.axi_write(table(source), entry(priority=0x20, target=2, mask=0)) == im.OKAY
    bench.run(3 * ROWS)
    assert bench.irq_rises[2] == [] and candidate_source(model, 2) is None
    assert (pending(model, source), active(model, source)) == (1, 1)
    bench.eoi(1, 0xFF, 16 + source)
    bench.run_until(lambda: bench.irq >> 2 & 1, 4 * ROWS)
    assert xisr(bench.call(2, XIRR)) == 16 + source
    assert bench.irq_rises[1] == [bench.irq_rises[1][0]]


# Second review case 2: retarget of a source held as candidate

class OnePhaseEngine(UpdateEngine):
    def _write(self, op, cycle):
        op.two_phase = False
        super()._write(op, cycle)


def retarget_runs(engine_class=None):
    base = Bench().start()
    source = 4 * LANES + 4
    base.model.preload(source, entry(priority=5, target=1, mask=0))
    open_cores(base, [1, 2])
    base.event(source)
    base.run_until(lambda: candidate_source(base.model, 1) == source, 300)
    counts = {}
    for delay in range(0, 3 * ROWS, 6):
        bench = copy.deepcopy(base)
        if engine_class:
            bench.model.engine.__class__ = engine_class
        bench.handle(1)
        bench.handle(2)
        write = bench.axi(True, table(source), entry(priority=5, target=2, mask=0))
        bench.accept(1, at=bench.cycle + delay)
        bench.wait(write)
        bench.run(4 * ROWS)
        counts[delay] = len(delivered(bench, source))
    return counts


def test_retarget_of_a_held_candidate_delivers_once():
    counts = retarget_runs()
    assert set(counts.values()) == {1}


def test_one_phase_retarget_delivers_twice():
    counts = retarget_runs(OnePhaseEngine)
    assert any(count > 1 for count in counts.values())


# Second review case 5: scrub against a newer table write

class SweptCopyEngine(UpdateEngine):
    """Writes back the data the sweep saw instead of reading the entry again."""

    def _scrub(self, op, cycle):
        self._write_entry(op.source, self.model.swept[op.source], 0)
        op.done = True


def record_swept_data(model):
    model.swept = {}
    step = model.sweep.step

    def recording(cycle, state, table_):
        row, findings = step(cycle, state, table_)
        for lane, _ in findings:
            source = row * LANES + lane
            model.swept[source] = im.decode(table_.words[source])[0]
        return row, findings

    model.sweep.step = recording


def scrub_runs(engine_class=None):
    base = Bench().start()
    source = 10 * LANES + 3
    old = entry(priority=9, target=2, mask=1, software=0x11)
    new = entry(priority=9, target=2, mask=1, software=0x22)
    base.model.preload(source, old, inject=1 << 4)
    outcomes = {}
    for delay in range(0, ROWS + 8):
        bench = copy.deepcopy(base)
        if engine_class:
            bench.model.engine.__class__ = engine_class
            record_swept_data(bench.model)
        bench.run(delay)
        assert bench.axi_write(table(source), new) == im.OKAY
        bench.run(2 * ROWS)
        outcomes[delay] = im.decode(bench.model.table.words[source])
    return outcomes, new


def test_scrub_never_undoes_a_newer_write():
    outcomes, new = scrub_runs()
    assert all(outcome == (new, "ok") for outcome in outcomes.values())


def test_scrub_from_the_swept_copy_undoes_a_write():
    outcomes, new = scrub_runs(SweptCopyEngine)
    assert any(data != new for data, _ in outcomes.values())


# Review finding 8 and second review case 3: one domain reset alone

def core_snapshot(model):
    return {
        "pending": list(model.state.pending),
        "active": list(model.state.active),
        "trigger": list(model.state.trigger),
        "words": list(model.table.words),
        "presenters": [(p.cppr, p.mfrr, p.candidate) for p in model.presenters],
        "sweep": (model.sweep.running, model.sweep.row),
        "errors": model.errors,
    }


def busy_bench():
    bench = Bench().start()
    rng = random.Random(8)
    sources = rng.sample(range(SOURCES), 48)
    for number, source in enumerate(sources):
        bench.model.preload(source, entry(priority=rng.randrange(1, 0xFF), target=number % 8,
                                          mask=0, trigger=number % 3 == 0))
    open_cores(bench, range(8))
    for core in range(8):
        bench.handle(core)
    for number in range(120):
        bench.event(rng.choice(sources), port=number % 2)
    bench.run(100)
    return bench, sources


def test_cfg_reset_alone_leaves_the_core_side(bench):
    bench, _ = busy_bench()
    bench.write_register("PENDING", 0xFFFFFF, 7)
    twin = copy.deepcopy(bench)
    for run in (bench, twin):
        run.axi(True, table(77), entry(priority=0x33, target=5, mask=0))
        run.run_until(lambda: run.model.bridge.op is not None)
    lost = bench.axi_current
    bench.reset_domain("cfg_rst_n", 6)
    twin.run(6)
    assert lost["response"] == "lost"
    twin.run_until(lambda: twin.axi_current is None)
    bench.run(twin.cycle - bench.cycle)
    assert core_snapshot(bench.model) == core_snapshot(twin.model)
    assert bench.deliveries == twin.deliveries

    bench.model.preload(77, entry(priority=0x55, mask=1))
    first = bench.axi(False, table(77))
    bench.wait(first)
    assert (first["response"], first["rdata"]) == (im.OKAY, im.ecc.encode(entry(priority=0x55, mask=1)))


def test_cfg_reset_during_a_table_write_finishes_it(bench):
    model = bench.model
    data = entry(priority=0x21, target=3, mask=0)
    bench.axi(True, table(88), data)
    bench.run_until(lambda: model.bridge.op is not None)
    bench.reset_domain("cfg_rst_n", 6)
    assert model.bridge.op is not None and model.bridge.op.kind == "write"
    read = bench.axi(False, table(88))
    idle = None
    while read["phase"] == "address":
        if idle is None and not model.bridge.busy:
            idle = bench.cycle
        bench.step()
    assert idle is not None and bench.cycle > idle
    assert im.decode(model.table.words[88]) == (data, "ok")
    bench.wait(read)
    assert (read["response"], read["rdata"]) == (im.OKAY, im.ecc.encode(data))


def test_core_reset_alone_answers_the_outstanding_write(bench):
    model = bench.model
    write = bench.axi(True, table(99), entry(priority=0x21, target=3, mask=0))
    bench.run_until(lambda: model.engine.op is not None and model.engine.op.stage == 1)
    axi_before = (model.axi.wait_core_idle, model.cfg_sync)
    bench.pins.rst_n = 0
    ready = []
    for _ in range(12):
        out = model.outputs()
        ready.append((out.ev_ready, out.link_req_ready, out.axi_awready, out.axi_arready))
        bench.step()
    assert write["response"] == im.SLVERR
    assert ready[-1] == ((0, 0), 0, 0, 0)
    assert (model.axi.wait_core_idle, model.cfg_sync) == axi_before

    read = bench.axi(False, REGISTER["STATUS"].address())
    bench.pins.rst_n = 1
    release = None
    event_ready = None
    while read["end"] is None:
        out = model.outputs()
        if release is None and not model.core_reset:
            release = bench.cycle
        if release is not None and event_ready is None and out.ev_ready == (1, 1):
            event_ready = bench.cycle
        bench.step()
    assert event_ready == release + 1
    assert read["response"] == im.OKAY and read["rdata"] == 0
    assert read["end"] - release <= ROWS + 12
    assert model.table.words[99] == ENTRY_RESET_WORD


# rst_n falls at twelve points of the read traffic, both phases against cfg_clk among
# them, and stays low for one, two or eight samples
@pytest.mark.parametrize("offset", range(12))
@pytest.mark.parametrize("samples", [1, 2, 8])
def test_axi_port_takes_nothing_once_the_core_reset_takes_effect(bench, offset, samples):
    model = bench.model
    pins = bench.pins
    pins.axi_arvalid = 1
    pins.axi_araddr = REGISTER["STATUS"].address()
    handshakes = []

    def cycle():
        out = model.outputs()
        if model.cycle % 2 == 1 and out.axi_arready and pins.axi_arvalid:
            handshakes.append(model.cycle)
        model.step(pins)

    for _ in range(20 + offset):
        cycle()
    assert handshakes
    served = len(handshakes)
    pins.rst_n = 0
    fall = model.cycle
    effect = None
    while effect is None:
        if model.cycle == fall + samples:
            pins.rst_n = 1
        if model.core_reset:
            effect = model.cycle
        cycle()
    assert effect - fall == 4
    pins.rst_n = int(model.cycle >= fall + samples)
    while model.engine.initializing or model.core_reset or not pins.rst_n:
        if model.cycle == fall + samples:
            pins.rst_n = 1
        cycle()
    assert all(handshake < effect for handshake in handshakes[served:])

    # The port opens again once the table is initialized, and serves the waiting read
    pins.rst_n = 1
    for _ in range(200):
        cycle()
        if len(handshakes) > served and handshakes[-1] > effect:
            break
    assert handshakes[-1] > effect and not model.core_reset and not model.engine.initializing


def test_core_reset_clears_core_state_and_keeps_the_table_for_init(bench):
    bench, _ = busy_bench()
    model = bench.model
    bench.reset_domain("rst_n", 6)
    assert not any(model.state.pending) and not any(model.state.active)
    assert not any(model.state.trigger) and bench.irq == 0
    assert all(p.candidate is None and p.cppr == 0 and p.mfrr == 0xFF for p in model.presenters)
    bench.run_until(lambda: model.sweep.running)
    assert all(word == ENTRY_RESET_WORD for word in model.table.words)


def test_test_mode_bypasses_the_reset_synchronizers(bench):
    model = bench.model
    bench.pins.test_mode = 1
    bench.pins.rst_n = 0
    bench.step()
    assert model.engine.initializing and not model.sweep.running
    bench.pins.rst_n = 1
    bench.pins.test_mode = 0


# Release 1.2: no port completes a handshake on the edge where its reset takes effect.
# Each run holds one channel's valid high, lets a reset fall and rise, and compares every
# handshake with the last handshake edge that the interface gives for that port and reset.

CHANNELS = ("ev0", "ev1", "link", "aw", "w", "ar")
AXI_CHANNELS = ("aw", "w", "ar")
INJECT_VALUE = 0x155

# Fall of rst_n and of cfg_rst_n, in cycles after an even start cycle; None leaves the pin
# high. cfg_clk rises on the clk edges that end odd cycles, so rst_n falling in an odd cycle
# puts its edge E on a cfg_clk edge.
RESET_CASES = {
    "rst_n_E_on_cfg_edge": (1, None),
    "rst_n_E_between_cfg_edges": (2, None),
    "cfg_rst_n_odd": (None, 1),
    "cfg_rst_n_even": (None, 2),
    "both_E_on_cfg_edge": (1, 1),
    "both_E_between_cfg_edges": (2, 2),
    "cfg_rst_n_first_E_on_cfg_edge": (7, 1),
    "cfg_rst_n_first_E_between_cfg_edges": (8, 2),
}

# Cycles that each pin stays low: one sample of its own clock, and a long reset
RESET_LENGTHS = ((1, 2), (10, 10))

# Back-to-back AXI accesses repeat within twelve cycles, so six even offsets meet every phase
TRAFFIC_OFFSETS = range(0, 12, 2)


class CoreResetClosingModel(im.Intc):
    """Release 1.1: the event and link ready registers close on the core reset itself."""

    @property
    def core_closing(self):
        return False


class ConfigResetClosingModel(im.Intc):
    """Release 1.1: the AXI ready registers close on the configuration reset itself."""

    @property
    def config_closing(self):
        return False


class TwoFlopConfigResetModel(ConfigResetClosingModel):
    """Release 1.1's configuration reset, two flops long and closing on itself."""

    @property
    def config_reset(self):
        return bool(self.cfg_sync[1])


class InitClosingModel(im.Intc):
    """Release 1.0: the AXI port closes only once the table initialization holds it."""

    @property
    def core_closing_ahead(self):
        return False


def next_cfg_edge(cycle):
    return cycle | 1


def expected_closing(channel, core_fall, core_low, config_fall, config_low):
    """Edges E, the last handshake edge and the open edge, from the interface text."""
    axi = channel in AXI_CHANNELS
    expected = {"core_effect": None, "config_effect": None, "open": None, "ready": None}
    rows = []
    ready_edges = []
    if core_fall is not None:
        effect = core_fall + 4
        expected["core_effect"] = effect
        release = core_fall + core_low + 4

        # The AXI port's last handshake is on the last cfg_clk edge before E
        rows.append((effect - 2 if axi and effect % 2 else effect - 1, effect))
        if axi:
            # The table initialization ends 64 cycles after edge R
            ready_edges.append(next_cfg_edge(release + ROWS))
        else:
            # Ready rises on edge R, so the first transfer is on R + 1
            expected["open"] = release + 1
    if config_fall is not None:
        effect = next_cfg_edge(config_fall) + 6
        expected["config_effect"] = effect
        if axi:
            rows.append((effect - 2, effect))
            ready_edges.append(next_cfg_edge(config_fall + config_low) + 6)

    # The row that closes the port first decides its last handshake
    expected["last"], expected["effect"] = min(rows) if rows else (None, None)
    if ready_edges:
        expected["ready"] = max(ready_edges)
    return expected


def drive_channel(pins, channel, cycle):
    if channel.startswith("ev"):
        port = int(channel[2])
        pins.ev_valid[port] = 1
        pins.ev_source[port] = cycle % SOURCES
    elif channel == "link":
        pins.link_req_valid = 1
        pins.link_req_core = cycle % CORES
        pins.link_req_reg = MFRR
    elif channel == "ar":
        pins.axi_arvalid = 1
        pins.axi_araddr = REGISTER["STATUS"].address()
    else:
        pins.axi_awvalid = pins.axi_wvalid = 1
        pins.axi_awaddr = REGISTER["ECC_INJECT"].address()
        pins.axi_wdata = INJECT_VALUE


def handshake(out, pins, channel, cycle):
    if channel.startswith("ev"):
        port = int(channel[2])
        return pins.ev_valid[port] and out.ev_ready[port]
    if channel == "link":
        return pins.link_req_valid and out.link_req_ready
    if cycle % 2 == 0:
        return False
    if channel == "aw":
        return pins.axi_awvalid and out.axi_awready
    if channel == "w":
        return pins.axi_wvalid and out.axi_wready
    return pins.axi_arvalid and out.axi_arready


def answer(out, channel, cycle):
    if channel == "link" and out.link_rsp_valid:
        return (cycle, out.link_rsp_core, out.link_rsp_data)
    if channel in AXI_CHANNELS and cycle % 2 == 1:
        if out.axi_bvalid:
            return (cycle, out.axi_bresp, 0)
        if out.axi_rvalid:
            return (cycle, out.axi_rresp, out.axi_rdata)
    return None


def closing_run(base, channel, core_fall, core_low, config_fall, config_low, test_mode=0):
    model = copy.deepcopy(base)
    pins = im.Pins()
    pins.test_mode = test_mode
    rule = expected_test_mode if test_mode else expected_closing
    expected = rule(channel, core_fall, core_low, config_fall, config_low)
    run = {"expected": expected, "handshakes": [], "port_handshakes": [], "answers": [],
           "core_effect": None, "config_effect": None}
    # The two halves of a write are one transfer of the port
    port_channels = ("aw", "w") if channel in ("aw", "w") else (channel,)
    idle_edges = []
    end = max(expected["open"] or expected["ready"] or 0, model.cycle + 40) + 24
    while model.cycle < end:
        cycle = model.cycle
        pins.rst_n = int(core_fall is None or not core_fall <= cycle < core_fall + core_low)
        pins.cfg_rst_n = int(config_fall is None or
                             not config_fall <= cycle < config_fall + config_low)
        drive_channel(pins, channel, cycle)
        out = model.outputs()
        if handshake(out, pins, channel, cycle):
            run["handshakes"].append(cycle)
        if any(handshake(out, pins, name, cycle) for name in port_channels):
            run["port_handshakes"].append(cycle)
        reply = answer(out, channel, cycle)
        if reply:
            run["answers"].append(reply)
        if run["core_effect"] is None and model.core_reset:
            run["core_effect"] = cycle
        if run["config_effect"] is None and cycle % 2 == 1 and model.config_reset:
            run["config_effect"] = cycle
        if cycle % 2 == 1 and not model.bridge.busy:
            idle_edges.append(cycle)
        model.step(pins)
    run["model"] = model

    # The AXI ready registers rise on the first cfg_clk edge that finds the core side idle
    # once the resets are released and the table is initialized
    if expected["ready"] is not None:
        expected["open"] = next(e for e in idle_edges if e >= expected["ready"]) + 2
    return run


def closing_faults(channel, run, start):
    """What a run did against the interface text, as (kind, detail) pairs."""
    expected = run["expected"]
    handshakes = run["handshakes"]
    faults = []
    for name in ("core_effect", "config_effect"):
        if run[name] != expected[name]:
            faults.append(("effect", (name, run[name], expected[name])))

    last = expected["last"]
    if last is None:
        gaps = sorted(set(range(start, max(handshakes) + 1)) - set(handshakes))
        if gaps:
            faults.append(("gap", gaps[0]))
        return faults

    effect = expected["effect"]
    closed = [h for h in handshakes if last < h < expected["open"]]
    faults += [("late", h - effect) for h in closed]
    before = [h for h in handshakes if h <= last]
    if channel not in AXI_CHANNELS and before[-1] != last:
        faults.append(("last", (before[-1] - effect, last - effect)))

    after = [h for h in run["port_handshakes"] if h >= expected["open"]]
    if not after or after[0] != expected["open"]:
        faults.append(("open", (after[0] if after else None, expected["open"])))
        return faults

    # The transfer taken on the first open edge is served
    taken = after[0]
    model = run["model"]
    if channel.startswith("ev"):
        if not pending(model, taken % SOURCES):
            faults.append(("served", taken))
    else:
        reply = next((a for a in run["answers"] if a[0] > taken), None)
        if channel == "link":
            good = reply is not None and reply[1:] == (taken % CORES, 0xFF)
        elif channel == "ar":
            good = reply is not None and reply[1:] == (im.OKAY, 0)
        else:
            good = reply is not None and reply[1] == im.OKAY and \
                model.engine.inject == INJECT_VALUE
        if not good:
            faults.append(("served", (taken, reply)))
    return faults


@functools.lru_cache(maxsize=None)
def started_model(model_class):
    return Bench(model=model_class()).start().model


def closing_runs(channel, case, model_class=im.Intc):
    """Runs of one channel and reset case over both reset lengths and the traffic phases."""
    base = started_model(model_class)
    start = base.cycle + 10 + base.cycle % 2
    core_delay, config_delay = RESET_CASES[case]
    results = []
    for core_low, config_low in RESET_LENGTHS:
        for offset in TRAFFIC_OFFSETS if channel in AXI_CHANNELS else (0,):
            origin = start + offset
            core_fall = None if core_delay is None else origin + core_delay
            config_fall = None if config_delay is None else origin + config_delay
            run = closing_run(base, channel, core_fall, core_low, config_fall, config_low)
            results.append((run, closing_faults(channel, run, base.cycle)))
    return results


@pytest.mark.parametrize("case", RESET_CASES)
@pytest.mark.parametrize("channel", CHANNELS)
def test_no_handshake_on_the_reset_edge(channel, case):
    results = closing_runs(channel, case)
    assert [faults for _, faults in results if faults] == []

    # The AXI traffic reaches the table's last handshake edge in at least one phase
    runs = [run for run, _ in results if run["expected"]["last"] is not None]
    if channel in AXI_CHANNELS:
        assert any(run["expected"]["last"] in run["handshakes"] for run in runs)


def late_handshakes(channel, case, model_class):
    return [detail for _, faults in closing_runs(channel, case, model_class)
            for kind, detail in faults if kind == "late" and detail >= 0]


@pytest.mark.parametrize("case", ["rst_n_E_on_cfg_edge", "rst_n_E_between_cfg_edges"])
@pytest.mark.parametrize("channel", ["ev0", "ev1", "link"])
def test_ready_on_the_core_reset_takes_a_transfer_on_edge_e(channel, case):
    assert late_handshakes(channel, case, CoreResetClosingModel) == [0, 0]


@pytest.mark.parametrize("channel", AXI_CHANNELS)
def test_axi_ready_on_the_config_reset_takes_a_transfer_on_edge_e(channel):
    for case in ("cfg_rst_n_odd", "cfg_rst_n_even"):
        assert 0 in late_handshakes(channel, case, ConfigResetClosingModel)


@pytest.mark.parametrize("channel", AXI_CHANNELS)
def test_two_flop_config_reset_takes_effect_a_cycle_early(channel):
    results = closing_runs(channel, "cfg_rst_n_odd", TwoFlopConfigResetModel)
    effects = [detail for _, faults in results for kind, detail in faults if kind == "effect"]
    assert effects and all(got == wanted - 2 for _, got, wanted in effects)


@pytest.mark.parametrize("case", ["rst_n_E_on_cfg_edge", "rst_n_E_between_cfg_edges"])
@pytest.mark.parametrize("channel", AXI_CHANNELS)
def test_axi_closing_on_the_table_initialization_takes_a_transfer_late(channel, case):
    assert late_handshakes(channel, case, InitClosingModel)


# A write whose data is taken on or before the last edge and whose address is not. After
# rst_n its address opens the port and the write is served; cfg_rst_n clears the held data.
@pytest.mark.parametrize("case", ["rst_n_E_on_cfg_edge", "rst_n_E_between_cfg_edges",
                                  "cfg_rst_n_odd", "cfg_rst_n_even"])
def test_write_straddling_the_closing(case):
    straddled = 0
    for run, faults in closing_runs("aw", case):
        assert faults == []
        addresses = set(run["handshakes"])
        before = [h for h in run["port_handshakes"] if h <= run["expected"]["last"]]
        after = [h for h in run["port_handshakes"] if h >= run["expected"]["open"]]
        if before[-1] in addresses:
            continue
        straddled += 1
        assert (after[0] in addresses) == case.startswith("rst_n")
    assert straddled


# An AXI write taken on E - 1 or E - 2 of cfg_rst_n never reaches the core side; each
# write carries its own data, so ECC_INJECT shows the last write that the core side served
@pytest.mark.parametrize("fall", [1, 2])
def test_axi_write_on_the_last_config_edges_has_no_effect(fall):
    base = started_model(im.Intc)
    start = base.cycle + 10 + base.cycle % 2
    dropped = set()
    for offset in TRAFFIC_OFFSETS:
        model = copy.deepcopy(base)
        pins = im.Pins()
        pins.axi_awvalid = pins.axi_wvalid = 1
        pins.axi_awaddr = REGISTER["ECC_INJECT"].address()
        pins.axi_wdata = 1
        config_fall = start + offset + fall
        effect = next_cfg_edge(config_fall) + 6
        held = None
        taken = {}
        answered = []
        while model.cycle <= effect:
            cycle = model.cycle
            pins.cfg_rst_n = int(cycle < config_fall)
            out = model.outputs()
            model.step(pins)
            if cycle % 2 and out.axi_wready:
                held = pins.axi_wdata
                pins.axi_wdata += 1
            if cycle % 2 and out.axi_awready:
                taken[cycle] = held
            if cycle % 2 and out.axi_bvalid:
                answered.append(cycle)

        served = [edge for edge in taken if edge < effect - 4]
        late = [edge for edge in taken if edge >= effect - 4]
        assert model.engine.inject == taken[max(served)]
        for edge in late:
            assert not [reply for reply in answered if reply > edge]
            dropped.add(effect - edge)
    assert dropped == {2, 4}


# Release 1.4: in test mode every port closes and opens with the bypassed reset. Edge E is
# the first edge of the reset's own clock that samples the pin low and edge R the first that
# samples it high again. Falls are in cycles after the even start cycle, so a fall in an odd
# cycle is sampled first by a cfg_clk edge.
TEST_MODE_CASES = {
    "rst_n_on_cfg_edge": (1, None),
    "rst_n_between_cfg_edges": (2, None),
    "cfg_rst_n_on_cfg_edge": (None, 1),
    "cfg_rst_n_between_cfg_edges": (None, 2),
    "both_on_cfg_edge": (1, 1),
    "both_between_cfg_edges": (2, 2),
    "rst_n_first": (1, 4),
    "cfg_rst_n_first": (4, 2),
}


class UnbypassedClosingModel(im.Intc):
    """Before release 1.4: in test mode the ready registers still read the closing flops."""

    def closings(self, pins):
        return self.core_closing, self.core_closing_ahead, self.config_closing


class FlopAxiClosingModel(im.Intc):
    """The earlier model: in test mode the AXI port saw the core reset through the flops
    alone, and missed the bypassed reset on the first cfg_clk edge that sampled the pin."""

    def closings(self, pins):
        core, _, config = super().closings(pins)
        return core, self.core_closing_ahead, config


def expected_test_mode(channel, core_fall, core_low, config_fall, config_low):
    """The last edge with ready high and the port's open edge, from the test-mode table."""
    axi = channel in AXI_CHANNELS
    expected = {"core_effect": None, "config_effect": None, "open": None, "ready": None,
                "config_last": None}
    last_edges = []
    ready_edges = []
    if core_fall is not None:
        release = core_fall + core_low
        if axi:
            # Ready falls on the first cfg_clk edge that samples the pin low
            last_edges.append(next_cfg_edge(core_fall))
            ready_edges.append(next_cfg_edge(release + ROWS))
        else:
            last_edges.append(core_fall)
            expected["open"] = release + 1
    if config_fall is not None and axi:
        expected["config_last"] = next_cfg_edge(config_fall)
        last_edges.append(expected["config_last"])
        ready_edges.append(next_cfg_edge(config_fall + config_low))
    expected["last"] = min(last_edges) if last_edges else None
    if ready_edges:
        expected["ready"] = max(ready_edges)
    return expected


def faults_in_test_mode(channel, run, start):
    """What a test-mode run did against the interface's test-mode table."""
    expected = run["expected"]
    handshakes = run["handshakes"]
    faults = []
    last = expected["last"]
    if last is None:
        gaps = sorted(set(range(start, max(handshakes) + 1)) - set(handshakes))
        if gaps:
            faults.append(("gap", gaps[0]))
        return faults

    faults += [("late", h - last) for h in handshakes if last < h < expected["open"]]
    before = [h for h in handshakes if h <= last]
    if channel not in AXI_CHANNELS and before[-1] != last:
        faults.append(("last", before[-1] - last))

    # A transfer taken on the closing edge is lost, or under rst_n alone answered with SLVERR
    model = run["model"]
    replies = [a for a in run["answers"] if last < a[0] <= expected["open"]]
    if channel.startswith("ev") and pending(model, last % SOURCES):
        faults.append(("lost", last))
    elif channel == "link" and replies:
        faults.append(("lost", replies[0]))
    elif channel in ("aw", "ar") and last in handshakes:
        if expected["config_last"] == last and replies:
            faults.append(("lost", replies[0]))
        elif expected["config_last"] is None and [r[1] for r in replies[:1]] != [im.SLVERR]:
            faults.append(("slverr", replies[:1]))

    after = [h for h in run["port_handshakes"] if h >= expected["open"]]
    if not after or after[0] != expected["open"]:
        faults.append(("open", (after[0] if after else None, expected["open"])))
        return faults

    # The transfer taken on the first open edge is served
    taken = after[0]
    if channel.startswith("ev"):
        if not pending(model, taken % SOURCES):
            faults.append(("served", taken))
    else:
        reply = next((a for a in run["answers"] if a[0] > taken), None)
        if channel == "link":
            good = reply is not None and reply[1:] == (taken % CORES, 0xFF)
        elif channel == "ar":
            good = reply is not None and reply[1:] == (im.OKAY, 0)
        else:
            good = reply is not None and reply[1] == im.OKAY and \
                model.engine.inject == INJECT_VALUE
        if not good:
            faults.append(("served", (taken, reply)))
    return faults


def runs_in_test_mode(channel, case, model_class=im.Intc):
    base = started_model(model_class)
    start = base.cycle + 10 + base.cycle % 2
    core_delay, config_delay = TEST_MODE_CASES[case]
    results = []
    for core_low, config_low in RESET_LENGTHS:
        for offset in TRAFFIC_OFFSETS if channel in AXI_CHANNELS else (0,):
            origin = start + offset
            core_fall = None if core_delay is None else origin + core_delay
            config_fall = None if config_delay is None else origin + config_delay
            run = closing_run(base, channel, core_fall, core_low, config_fall, config_low,
                              test_mode=1)
            results.append((run, faults_in_test_mode(channel, run, base.cycle)))
    return results


@pytest.mark.parametrize("case", TEST_MODE_CASES)
@pytest.mark.parametrize("channel", CHANNELS)
def test_test_mode_ports_follow_the_bypassed_reset(channel, case):
    results = runs_in_test_mode(channel, case)
    assert [faults for _, faults in results if faults] == []

    # The AXI traffic reaches the last ready edge in at least one phase
    runs = [run for run, _ in results if run["expected"]["last"] is not None]
    if channel in AXI_CHANNELS:
        assert any(run["expected"]["last"] in run["handshakes"] for run in runs)


def fault_kinds_in_test_mode(channel, case, model_class):
    results = runs_in_test_mode(channel, case, model_class)
    return {(kind, detail if kind == "late" else None)
            for _, faults in results for kind, detail in faults}


# Before release 1.4 the event ports and the link opened three clk cycles after the logic
# behind them, and the AXI port two cfg_clk cycles late after cfg_rst_n
@pytest.mark.parametrize("case", ["rst_n_on_cfg_edge", "rst_n_between_cfg_edges"])
@pytest.mark.parametrize("channel", ["ev0", "ev1", "link"])
def test_unbypassed_closing_opens_the_core_ports_late(channel, case):
    assert ("open", None) in fault_kinds_in_test_mode(channel, case, UnbypassedClosingModel)


@pytest.mark.parametrize("channel", AXI_CHANNELS)
def test_unbypassed_closing_opens_the_axi_port_late(channel):
    for case in ("cfg_rst_n_on_cfg_edge", "cfg_rst_n_between_cfg_edges"):
        assert ("open", None) in fault_kinds_in_test_mode(channel, case, UnbypassedClosingModel)


# The AXI port under rst_n in test mode. When the first cfg_clk edge that samples the pin is
# edge E itself, a port that sees the reset through the flops takes one more transfer, on the
# next cfg_clk edge.
@pytest.mark.parametrize("model_class", [FlopAxiClosingModel, UnbypassedClosingModel])
@pytest.mark.parametrize("channel", AXI_CHANNELS)
def test_axi_closing_from_the_flops_takes_a_transfer_late_in_test_mode(channel, model_class):
    assert ("late", 2) in fault_kinds_in_test_mode(channel, "rst_n_on_cfg_edge", model_class)
    assert fault_kinds_in_test_mode(channel, "rst_n_between_cfg_edges", model_class) == set()


def test_unbypassed_closing_flops_open_the_ports_late_in_test_mode():
    bench = Bench(model=UnbypassedClosingModel()).start()
    model = bench.model
    pins = bench.pins
    pins.test_mode = 1
    pins.rst_n = 0
    bench.run(6)
    pins.rst_n = 1
    ready = []
    while len(ready) < 8:
        out = model.outputs()
        ready.append(out.ev_ready == (1, 1) and out.link_req_ready)
        bench.step()
    assert not model.core_reset and ready.index(True) == 4

    bench.run_until(lambda: not model.engine.initializing and bench.cycle % 2 == 0)
    pins.cfg_rst_n = 0
    bench.run(4)
    pins.cfg_rst_n = 1
    release = next_cfg_edge(bench.cycle)
    while not model.outputs().axi_wready:
        bench.step()
    assert bench.cycle == release + 5


# The same reset lengths on the release 1.4 model: ready is visible in the cycle after edge R
def test_test_mode_opens_the_ports_on_edge_r(bench):
    model = bench.model
    pins = bench.pins
    pins.test_mode = 1
    pins.rst_n = 0
    bench.run(6)
    pins.rst_n = 1
    ready = []
    while len(ready) < 8:
        out = model.outputs()
        ready.append(out.ev_ready == (1, 1) and out.link_req_ready)
        bench.step()
    assert ready.index(True) == 1

    bench.run_until(lambda: not model.engine.initializing and bench.cycle % 2 == 0)
    pins.cfg_rst_n = 0
    bench.run(4)
    pins.cfg_rst_n = 1
    release = next_cfg_edge(bench.cycle)
    while not model.outputs().axi_wready:
        bench.step()
    assert bench.cycle == release + 1


# An AXI write in test mode whose address handshake falls just before cfg_rst_n: on edge E it
# is lost, on E - 1 (of cfg_clk) the slave is reset before it is passed on, and on E - 2 the
# core side samples the pin on the clk edge after the request is sent, so the write is
# dropped when the pin fell between two cfg_clk edges and carried out when it fell on one.
# No response reaches the bus in either case.
def write_outcomes_in_test_mode(between, bridge_class=None):
    base = started_model(im.Intc)
    start = base.cycle + 10 + base.cycle % 2
    outcome = {}
    for offset in TRAFFIC_OFFSETS:
        model = copy.deepcopy(base)
        if bridge_class:
            model.bridge.__class__ = bridge_class
        pins = im.Pins()
        pins.test_mode = 1
        pins.axi_awvalid = pins.axi_wvalid = 1
        pins.axi_awaddr = REGISTER["ECC_INJECT"].address()
        pins.axi_wdata = 1
        config_fall = start + offset + 1 + between
        effect = next_cfg_edge(config_fall)
        held = None
        taken = {}
        answered = []
        while model.cycle <= effect + 4:
            cycle = model.cycle
            pins.cfg_rst_n = int(not config_fall <= cycle < config_fall + 4)
            out = model.outputs()
            model.step(pins)
            if cycle % 2 and out.axi_wready:
                held = pins.axi_wdata
                pins.axi_wdata += 1
            if cycle % 2 and out.axi_awready:
                taken[cycle] = held
            if cycle % 2 and out.axi_bvalid:
                answered.append(cycle)

        edge = max(taken)
        assert edge <= effect and not [reply for reply in answered if reply > effect]
        outcome[effect - edge] = model.engine.inject == taken[edge]
    return outcome


@pytest.mark.parametrize("between", [0, 1])
def test_test_mode_axi_write_on_the_last_config_edges(between):
    outcome = write_outcomes_in_test_mode(between)
    assert {distance: outcome[distance] for distance in (0, 2, 4)} == \
        {0: False, 2: False, 4: not between}
    assert all(outcome[distance] for distance in outcome if distance > 4)


class UnsampledRequestBridge(im.Bridge):
    """A core side that never samples the cfg_rst_n pin on the edge after a request."""

    @property
    def fresh(self):
        return False

    @fresh.setter
    def fresh(self, value):
        pass


def test_test_mode_request_unsampled_by_the_core_side_is_carried_out():
    outcome = write_outcomes_in_test_mode(1, UnsampledRequestBridge)
    assert outcome[4]


# A one-cycle rst_n pulse in test mode whose edge E falls on a cfg_clk edge: a write whose
# address was taken on E - 2 reaches the core side after the reset, is carried out during the
# table initialization and is still answered with SLVERR. No other write taken before E
# outlasts the reset.
def test_test_mode_one_cycle_core_reset_lets_one_write_through():
    base = started_model(im.Intc)
    start = base.cycle + 10 + base.cycle % 2
    through = {}
    for core_low in (1, 2):
        for offset in range(1, 13):
            model = copy.deepcopy(base)
            pins = im.Pins()
            pins.test_mode = 1
            pins.axi_awaddr = REGISTER["ECC_INJECT"].address()
            pins.axi_wdata = INJECT_VALUE
            core_fall = start + offset
            address = None
            response = None
            while model.cycle < core_fall + ROWS + 20:
                cycle = model.cycle
                pins.rst_n = int(not core_fall <= cycle < core_fall + core_low)
                pins.axi_awvalid = pins.axi_wvalid = int(start <= cycle and address is None)
                out = model.outputs()
                model.step(pins)
                if cycle % 2 and address is None and pins.axi_awvalid and out.axi_awready:
                    address = cycle
                if cycle % 2 and response is None and out.axi_bvalid:
                    response = out.axi_bresp
            if address is not None and address < core_fall:
                outcome = (model.engine.inject == INJECT_VALUE, response)
                through[(core_low, core_fall % 2, core_fall - address)] = outcome
    kept = {key: response for key, (effect, response) in through.items() if effect}
    assert kept == {(1, 1, 2): im.SLVERR}
    assert len(through) > len(kept)


# The configuration side takes the core side's answer on a cfg_clk edge and presents it on the
# next one. rst_n falls at every phase of one access: an answer taken by edge E is presented at
# the latest on the first cfg_clk edge after E, and the SLVERR of one that was not taken, at
# the earliest on the second.

class EarlyResponseAxiPort(im.AxiPort):
    """The earlier model: the answer is presented on the edge that takes it."""

    def take(self, response, data=0):
        super().take(response, data)
        self.present()


def response_edges(channel, port_class=None):
    base = started_model(im.Intc)
    start = base.cycle + 10 + base.cycle % 2
    outcomes = []
    for offset in range(-4, 20):
        model = copy.deepcopy(base)
        if port_class:
            model.axi.__class__ = port_class
        pins = im.Pins()
        core_fall = start + offset
        effect = core_fall + 4
        address = None
        rise = None
        while rise is None and model.cycle < start + 200:
            cycle = model.cycle
            pins.rst_n = int(not core_fall <= cycle < core_fall + 2)
            if cycle == start:
                drive_channel(pins, channel, cycle)
            out = model.outputs()
            taken = address is None and handshake(out, pins, channel, cycle)
            reply = answer(out, channel, cycle)
            model.step(pins)
            if taken:
                address = cycle
                pins.axi_awvalid = pins.axi_wvalid = pins.axi_arvalid = 0
            if reply:
                # Seen on the cfg_clk edge after the one that raised it
                rise = (cycle - 2, reply[1])
        if address is not None and address < effect:
            assert rise is not None, f"no answer to the access taken on {address}"
            outcomes.append((rise[0], rise[1], effect))
    return outcomes


@pytest.mark.parametrize("channel", ["aw", "ar"])
def test_answer_is_presented_on_the_cfg_edge_after_it_is_taken(channel):
    outcomes = response_edges(channel)
    first_after = {effect: next_cfg_edge(effect + 1) for _, _, effect in outcomes}
    kept = [rise - first_after[effect] for rise, response, effect in outcomes
            if response == im.OKAY]
    failed = [rise - first_after[effect] for rise, response, effect in outcomes
              if response == im.SLVERR]
    assert len(kept) + len(failed) == len(outcomes)
    assert kept and max(kept) == 0
    assert failed and min(failed) == 2


@pytest.mark.parametrize("channel", ["aw", "ar"])
def test_answer_presented_on_the_taking_edge_is_a_cycle_early(channel):
    outcomes = response_edges(channel, EarlyResponseAxiPort)
    failed = [rise - next_cfg_edge(effect + 1) for rise, response, effect in outcomes
              if response == im.SLVERR]
    assert failed and min(failed) == 0


# Review findings 6 and 7: BIST and the TAP

def test_tap_reset_is_asynchronous_and_first_edges_count():
    model = im.Intc()
    tap_idle(model)
    tap_instruction(model, 0x9)
    for tms in (1, 0, 0):
        model.tck(tms, 0)
    assert model.tap.state == "shift_dr"
    model.trst()
    assert model.tap.state == "reset" and model.tap.instruction() == "IDCODE"
    for tms in (0, 1, 1, 0, 0):
        model.tck(tms, 0)
    assert model.tap.state == "shift_ir"
    tap_idle(model)
    assert tap_data(model, 32) == im.rm.TAP_IDCODE
    tap_instruction(model, 0x3)
    assert model.tap.instruction() == "BYPASS"
    assert tap_data(model, 2, 0b01) == 0b10


def start_bist(bench):
    tap_idle(bench.model)
    tap_instruction(bench.model, im.rm.TAP_INSTRUCTIONS["MBIST_START"])
    tap_data(bench.model, 1, 1)


def test_bist_start_is_ignored_in_reset(bench):
    model = bench.model
    bench.pins.rst_n = 0
    bench.run(3)
    start_bist(bench)
    bench.run(3)
    bench.pins.rst_n = 1
    bench.run_until(lambda: model.sweep.running)
    bench.run(10)
    assert not model.bist.running and not model.bist.done


def test_bist_during_traffic_leaves_a_masked_table():
    bench, sources = busy_bench()
    model = bench.model
    for number in range(200):
        bench.event(sources[number % len(sources)], port=number % 2)
    bench.run(20)
    start_bist(bench)
    bench.run_until(lambda: model.bist.running, 10)
    bench.run(3)
    assert model.outputs().ev_ready == (0, 0)
    state = (list(model.state.pending), list(model.state.active))
    bench.run_until(lambda: model.bist.done, 1000)
    assert 640 <= model.bist.end_cycle - model.bist.start_cycle <= 760
    assert (list(model.state.pending), list(model.state.active)) == state
    assert not any(model.state.trigger)
    assert all(word == ENTRY_RESET_WORD for word in model.table.words)

    tap_idle(model)
    tap_instruction(model, im.rm.TAP_INSTRUCTIONS["MBIST_STATUS"])
    status = tap_data(model, im.rm.MBIST_STATUS_BITS)
    assert status == 1 << LANES

    rises = [len(r) for r in bench.irq_rises]
    bench.run(3 * ROWS)
    assert [len(r) for r in bench.irq_rises] == rises
    assert all(p.candidate is None for p in model.presenters)
    assert bench.axi_read(table(sources[0])) == (im.OKAY, ENTRY_RESET_WORD | (
        (pending(model, sources[0]) & active(model, sources[0])) << ENTRY["queued"].lsb))

    waiting = next(s for s in sources if pending(model, s) and not active(model, s))
    assert bench.axi_write(table(waiting), entry(priority=1, target=20, mask=0)) == im.OKAY
    open_cores(bench, [20])
    bench.run_until(lambda: bench.irq >> 20 & 1, 3 * ROWS)
    assert xisr(bench.call(20, XIRR)) == 16 + waiting


def test_bist_reports_a_faulty_bank(bench):
    model = bench.model
    model.table.faults[7 * LANES + 5] = (0, 1 << 3)
    start_bist(bench)
    bench.run_until(lambda: model.bist.done, 1000)
    tap_idle(model)
    tap_instruction(model, im.rm.TAP_INSTRUCTIONS["MBIST_STATUS"])
    assert tap_data(model, im.rm.MBIST_STATUS_BITS) == (1 << LANES) | (1 << 5)


# Review finding 9: source numbers from row and lane

def test_source_numbers_from_row_and_lane(bench):
    model = bench.model
    row = 37
    sources = [row * LANES + lane for lane in range(LANES)]
    sources += [r * LANES + 11 for r in (0, 1, 2, 62, 63, 20, 40, 50)]
    for core, source in enumerate(sources):
        model.preload(source, entry(priority=0x80, target=core, mask=0))
        bench.event(source, port=core % 2)
    open_cores(bench, range(CORES))
    bench.run(3 * ROWS)
    assert [candidate_source(model, core) for core in range(CORES)] == sources


# Review finding 1: sustained events on both ports

def test_sustained_workload_two_events_a_cycle():
    bench = Bench().start()
    model = bench.model
    rng = random.Random(1536)
    sources = rng.sample(range(SOURCES), 96)
    for number, source in enumerate(sources):
        model.preload(source, entry(priority=rng.randrange(1, 0xFF), target=number % CORES, mask=0))
    open_cores(bench, range(CORES))
    for core in range(CORES):
        bench.handle(core)

    cycles = 4000
    to_pending = 0
    start = bench.cycle
    for _ in range(cycles):
        for port in (0, 1):
            if not bench.events[port]:
                busy = [s for s in sources if pending(model, s)]
                choice = rng.choice(busy) if busy and rng.random() < 0.5 else rng.choice(sources)
                to_pending += choice in busy
                bench.event(choice, port=port)
        bench.step()
    taken = [t for t in bench.taken if t[0] >= start]
    events_per_kcycle = 1000 * len(taken) // cycles
    assert events_per_kcycle == 2000
    assert to_pending >= 0.45 * len(taken)
    assert len(bench.deliveries) > 1000

    bench.events = [type(bench.events[0])(), type(bench.events[0])()]
    bench.run(6 * ROWS)
    assert not any(model.state.pending) and not any(model.state.active)
    check_each_event_once(bench, sources)


# Review finding 10: event-to-interrupt latency over every row phase

def latency_profile(result_delay):
    worst = 0
    for rows in (range(0, ROWS, 2), range(1, ROWS, 2)):
        base = Bench(result_delay=result_delay).start()
        sources = [row * LANES + core % LANES for core, row in enumerate(rows)]
        for core, source in enumerate(sources):
            base.model.preload(source, entry(priority=0x40, target=core, mask=0))
        open_cores(base, range(CORES))
        for offset in range(ROWS):
            bench = copy.deepcopy(base)
            bench.run(offset)
            for number, source in enumerate(sources):
                bench.event(source, port=number % 2)
            bench.run_until(lambda: all(bench.irq_rises), 2 * LATENCY_LIMIT)
            taken = {source: cycle for cycle, _, source, _ in bench.taken}
            for core, source in enumerate(sources):
                worst = max(worst, bench.irq_rises[core][0] - taken[source])
    return worst


def test_latency_bound_over_every_row_phase():
    worst = latency_profile(im.Timing.result_delay)
    assert worst == 2 * ROWS + 1 + im.Timing.result_delay
    assert worst <= LATENCY_LIMIT


def test_latency_bound_breaks_at_result_delay_12():
    assert latency_profile(11) == LATENCY_LIMIT
    assert latency_profile(12) > LATENCY_LIMIT


def test_reraise_right_after_accept_waits_at_most_one_extra_sweep():
    """A result equal to a recently accepted source is dropped, so a new event can wait a sweep more."""
    base = Bench().start()
    source = 5
    base.model.preload(source, entry(priority=3, target=0, mask=0))
    open_cores(base, [0])
    base.event(source)
    base.run_until(lambda: candidate_source(base.model, 0) == source, 300)
    first_load = base.model.loads[-1]
    worst = 0
    for offset in range(1, ROWS + 3):
        bench = copy.deepcopy(base)
        bench.wait(bench.accept(0, at=first_load + offset - 1))
        bench.eoi(0, 0xFF, 16 + source)
        bench.event(source)
        bench.run_until(lambda: len(bench.taken) == 2, 10)
        bench.run_until(lambda: len(bench.irq_rises[0]) == 2, 4 * ROWS)
        worst = max(worst, bench.irq_rises[0][1] - bench.taken[1][0])
    assert LATENCY_LIMIT < worst <= LATENCY_LIMIT + ROWS


# A table write whose second step meets a BIST start: answered once, and its entry holds
# the written value only when the answer comes after the BIST
def test_bist_start_against_a_write_step():
    outcomes = set()
    for delay in range(0, 3 * ROWS, 7):
        bench = im.Bench().start()
        model = bench.model
        data = entry(priority=5, target=3, mask=0)
        access = bench.axi(True, table(200), data)
        bench.run_until(lambda: model.engine.op is not None and model.engine.op.stage == 1)
        bench.run(delay)
        start_bist(bench)
        bench.run_until(lambda: model.bist.done, 2000)
        bench.wait(access)
        assert access["response"] == im.OKAY
        stored, _ = im.decode(model.table.words[200])
        if access["end"] > model.bist.end_cycle:
            outcomes.add("after")
            assert stored == data
        else:
            outcomes.add("before" if access["end"] < model.bist.start_cycle else "held")
            assert model.table.words[200] == ENTRY_RESET_WORD
        bench.run(3 * ROWS)
        assert model.engine.op is None and model.engine.parked is None
    assert outcomes == {"before", "held", "after"}, outcomes


# After cfg_rst_n alone the AXI port opens on edge R once the core side has finished what it
# was serving, also when the answer came while the port was in reset and was dropped. Reads
# run up to the fall. A two-phase table write outlasts a functional reset's closing, so a
# long reset lets its answer arrive in the reset.
def release_ready_edges(test_mode, write, bridge_class=None):
    base = started_model(im.Intc)
    start = base.cycle + 10 + base.cycle % 2
    edges = {}
    for offset in range(12):
        model = copy.deepcopy(base)
        if bridge_class:
            model.bridge.__class__ = bridge_class
        pins = im.Pins()
        pins.test_mode = test_mode
        pins.axi_araddr = REGISTER["STATUS"].address()
        pins.axi_awaddr = table(7)
        pins.axi_wdata = entry(priority=9, target=1, mask=0)
        config_fall = start + offset + (10 if write else 0)
        config_low = 4 * ROWS if write else 10
        delay = 0 if test_mode else 6
        effect = next_cfg_edge(config_fall) + delay
        release = next_cfg_edge(config_fall + config_low) + delay
        dropped = False
        ready_edge = None
        while ready_edge is None and model.cycle < release + 40:
            cycle = model.cycle
            pins.cfg_rst_n = int(not config_fall <= cycle < config_fall + config_low)
            if write:
                pins.axi_awvalid = pins.axi_wvalid = int(cycle <= start + 4)
            else:
                pins.axi_arvalid = int(cycle < config_fall)
            if cycle == release:
                dropped = model.bridge.response is not None
            model.step(pins)
            if cycle >= effect and cycle % 2 and model.outputs().axi_wready:
                ready_edge = cycle
        edges[offset] = (ready_edge - release, dropped)
    return edges


@pytest.mark.parametrize("write", [0, 1])
@pytest.mark.parametrize("test_mode", [0, 1])
def test_axi_port_opens_on_edge_r_after_a_dropped_answer(test_mode, write):
    edges = release_ready_edges(test_mode, write)
    assert {edge for edge, _ in edges.values()} == {0}
    if test_mode or write:
        assert any(dropped for _, dropped in edges.values())


class AnswerHoldsBusyBridge(im.Bridge):
    """The earlier model: an answer not yet taken kept the core side busy."""

    @property
    def busy(self):
        return super().busy or self.response is not None


@pytest.mark.parametrize("test_mode", [0, 1])
def test_untaken_answer_as_busy_opens_a_cfg_cycle_late(test_mode):
    edges = release_ready_edges(test_mode, 1, AnswerHoldsBusyBridge)
    assert {edge for edge, _ in edges.values()} == {2}
