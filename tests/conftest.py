"""Fixtures of the model tests."""

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import intc_model  # noqa: E402


@pytest.fixture
def bench():
    return intc_model.Bench().start()


@pytest.fixture
def root():
    return ROOT
