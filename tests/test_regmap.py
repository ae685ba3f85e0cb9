"""Register map, generated package and SEC-DED code."""

import os
import random
import re
import subprocess
import sys
from itertools import combinations

import pytest

import ecc
import regmap as rm
from conftest import ROOT

PACKAGE = os.environ.get("INTC_PKG", str(ROOT / "rtl" / "intc_pkg.sv"))
ADDRESS_SPACE = 1 << 16


# Register map

def test_registers_do_not_overlap():
    rm.check_layout()
    spans = sorted((r.offset, r.end, r.name) for r in rm.REGISTERS)
    for (_, end, name), (start, _, following) in zip(spans, spans[1:]):
        assert end <= start, f"{name} runs into {following}"


def test_registers_fit_the_port():
    for reg in rm.REGISTERS:
        assert reg.offset % 4 == 0 and reg.stride == 4, reg.name
        assert reg.end <= ADDRESS_SPACE, reg.name
    assert rm.by_name("TABLE").count == rm.SOURCES
    for name in ("PENDING", "PENDING_CLEAR", "ACTIVE"):
        assert rm.by_name(name).count == rm.ROWS


def test_overlap_is_caught(monkeypatch):
    info = rm.by_name("INFO")
    clash = rm.Register("CLASH", info.offset, rm.Access.R, (rm.Field("x", 0, 1),))
    monkeypatch.setattr(rm, "REGISTERS", rm.REGISTERS + (clash,))
    with pytest.raises(ValueError, match="overlaps"):
        rm.check_layout()


def test_field_clash_is_caught(monkeypatch):
    bad = rm.Register("BAD", 0x7000, rm.Access.RW, (rm.Field("a", 0, 4), rm.Field("b", 3, 2)))
    monkeypatch.setattr(rm, "REGISTERS", rm.REGISTERS + (bad,))
    with pytest.raises(ValueError, match="does not fit"):
        rm.check_layout()


def test_entry_layout_fills_the_word():
    used = 0
    for f in rm.ENTRY:
        assert not used & f.mask, f.name
        used |= f.mask
    assert used == (1 << rm.ENTRY_BITS) - 1
    check = rm.entry_field("check")
    assert check.lsb == rm.DATA_BITS and check.width == rm.CHECK_BITS


# Generated package

def generate(tmp_path):
    out = tmp_path / "intc_pkg.sv"
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_pkg.py"), str(out)], check=True)
    return out.read_text()


def test_package_is_current(tmp_path):
    committed = open(PACKAGE).read()
    assert generate(tmp_path) == committed, f"{PACKAGE} differs from model/gen_pkg.py output"


def localparams(text):
    values = {}
    for name, value in re.findall(r"localparam\s+[^=;]*?\b(\w+)\s*(?:\[\w+\])?\s*=\s*([^;]+);", text):
        values[name] = value.strip()
    return values


def number(literal):
    literal = literal.replace("_", "")
    if "'" in literal:
        base, digits = literal.split("'")[1][0], literal.split("'")[1][1:]
        return int(digits, {"h": 16, "d": 10, "b": 2}[base])
    return int(literal)


def test_package_matches_declaration():
    values = localparams(open(PACKAGE).read())
    for name in ("SOURCES", "CORES", "BANKS", "ROWS", "ENTRY_BITS", "DATA_BITS", "CHECK_BITS",
                 "XISR_BASE", "XISR_IPI"):
        assert number(values[name]) == getattr(rm, name), name
    for reg in rm.REGISTERS:
        assert number(values[f"REG_{reg.name}"]) == reg.offset, reg.name
        if reg.count > 1:
            assert number(values[f"REG_{reg.name}_COUNT"]) == reg.count, reg.name
        if reg.name != "TABLE":
            for f in reg.fields:
                assert number(values[f"{reg.name}_{f.name.upper()}_LSB"]) == f.lsb
    for f in rm.ENTRY:
        assert number(values[f"ENTRY_{f.name.upper()}_LSB"]) == f.lsb
        assert number(values[f"ENTRY_{f.name.upper()}_WIDTH"]) == f.width
    for reg in rm.LINK_REGISTERS:
        assert number(values[f"LINK_{reg.name}"]) == reg.offset
    assert number(values["CPPR_RESET"]) == rm.LINK_RESET["CPPR"]
    assert number(values["MFRR_RESET"]) == rm.LINK_RESET["MFRR"]
    assert number(values["TAP_IDCODE"]) == rm.TAP_IDCODE
    for name, code in rm.TAP_INSTRUCTIONS.items():
        assert number(values[f"IR_{name}"]) == code

    columns = re.findall(r"6'h([0-9a-f]+)", values["ECC_COLUMN"])
    assert tuple(int(c, 16) for c in columns) == ecc.DATA_COLUMNS
    reset = number(values["ENTRY_RESET_DATA"])
    assert number(values["ENTRY_RESET_WORD"]) == ecc.encode(reset)
    assert reset == sum(f.reset << f.lsb for f in rm.ENTRY if f.name not in ("queued", "check"))


# SEC-DED code

WORDS = random.Random(0x1A1C).sample(range(1 << rm.DATA_BITS), 64) + [0, (1 << rm.DATA_BITS) - 1]


def test_code_is_hsiao():
    columns = ecc.DATA_COLUMNS + ecc.CHECK_COLUMNS
    assert len(set(columns)) == rm.ENTRY_BITS
    assert all(bin(c).count("1") % 2 == 1 for c in columns)
    assert all(0 < c < (1 << rm.CHECK_BITS) for c in columns)


@pytest.mark.parametrize("data", WORDS)
def test_clean_word_decodes(data):
    assert ecc.decode(ecc.encode(data)) == (data, "ok")


@pytest.mark.parametrize("data", WORDS)
def test_every_single_bit_error_is_corrected(data):
    word = ecc.encode(data)
    for position in range(rm.ENTRY_BITS):
        assert ecc.decode(word ^ (1 << position)) == (data, "corrected"), position


@pytest.mark.parametrize("data", WORDS)
def test_every_double_bit_error_is_flagged(data):
    word = ecc.encode(data)
    for first, second in combinations(range(rm.ENTRY_BITS), 2):
        flipped = word ^ (1 << first) ^ (1 << second)
        assert ecc.decode(flipped)[1] == "uncorrectable", (first, second)
