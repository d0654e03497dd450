"""Lane arithmetic against doc/processing.rst and the mass error bound of doc/model.rst."""
import math
import os
import re
from fractions import Fraction

import numpy as np
import pytest

from conftest import (ANGLE_LSB, PT_LSB, ROOT, TC, TD, deltas, gev, key_for, key_half_m2, mass_key,
                      mass_keys, rad, table_index)
from gtmodel import emulator, lane

# stated worst relative mass error for pT from 3 GeV, masses from 1 GeV and abs(deta) up to 5
MASS_ERROR_BOUND = 0.00652


def test_table_index_edges():
    assert [table_index(v) for v in (0, 1, 127)] == [0, 1, 127]
    assert table_index(128) == 128 and table_index(255) == 255
    assert table_index(256) == 256 and table_index(257) == 256 and table_index(258) == 257
    assert table_index(8192) == 896 and table_index(16383) == 1023
    for v in range(16384):
        assert lane.table_index(v) == table_index(v)


def test_tables_match_the_definition():
    cosh_table, cos_table = lane.tables()
    assert list(cosh_table) == TC
    assert list(cos_table) == TD
    assert TC[0] == 0 and TD[0] == 0


def test_block_ram_contents_match_the_tables():
    # 16 entries per INITVAL, each in a 20-bit slot with two zero bits on top
    with open(os.path.join(ROOT, "rtl", "gen", "lane_tables_pkg.sv")) as handle:
        text = handle.read()
    for name, table in (("TC_INIT", TC), ("TD_INIT", TD)):
        body = text.split(f"{name} = {{")[1].split("};")[0]
        values = [int(digits, 16) for digits in re.findall(r"320'h([0-9a-f]{80})", body)]
        assert len(values) == 64
        words = [value >> (20 * k) & 0xFFFFF for value in reversed(values) for k in range(16)]
        assert words == table


def test_delta_phi_wraps_at_pi():
    assert deltas(0, 4090, 0, -4090) == (0, 12)
    assert deltas(0, 4095, 0, -4096) == (0, 1)
    assert deltas(0, 0, 0, -4096) == (0, 4096)
    assert deltas(8191, 0, -8192, 0) == (16383, 0)
    for case in [(0, 4090, 0, -4090), (0, 4095, 0, -4096), (0, 0, 0, -4096), (8191, 0, -8192, 0),
                 (-5, -4000, 7, 4000)]:
        assert tuple(lane.deltas(*case)) == deltas(*case)


def test_dr2_is_exact():
    for ve, vp in [(0, 0), (16383, 4096), (30, 40), (1, 4096)]:
        assert lane.r2(ve, vp) == ve * ve + vp * vp


def test_mass_keys_match_the_steps():
    rng = np.random.default_rng(2024)
    count = 20000
    pt_a = rng.integers(0, 1 << 16, count)
    pt_b = rng.integers(0, 1 << 16, count)
    ve = np.concatenate([rng.integers(0, 16384, count // 2), rng.integers(0, 300, count // 2)])
    vp = np.concatenate([rng.integers(0, 4097, count // 2), rng.integers(0, 300, count // 2)])
    for mode in (2, 3):
        model = emulator.mass_key_array(pt_a, pt_b, ve, vp, mode).tolist()
        ours = [mass_key(int(a), int(b), int(e), int(p), mode)
                for a, b, e, p in zip(pt_a, pt_b, ve, vp)]
        assert model == ours
        assert [lane.mass_key(int(a), int(b), int(e), int(p), mode)
                for a, b, e, p in zip(pt_a[:2000], pt_b[:2000], ve[:2000], vp[:2000])] == ours[:2000]


def test_zero_products_and_zero_angles():
    assert mass_key(0, 500, 100, 100) == 0
    assert mass_key(500, 500, 0, 0) == 0
    assert lane.mass_key(500, 500, 0, 0, 2) == 0
    assert lane.mass_key(500, 500, 1000, 0, 3) == 0   # cosh term forced off in mode 3


def test_keys_are_ordered_like_values():
    keys = sorted({mass_key(a, b, e, p) for a in (96, 160, 3000, 65535) for b in (96, 128, 40000)
                   for e in (0, 5, 200, 4096, 9000) for p in (0, 3, 650, 4096)} - {0})
    values = [key_half_m2(k) for k in keys]
    assert values == sorted(values)


def test_jpsi_key_is_inside_the_window():
    pt_a, pt_b = gev(5), gev(4)
    ve, vp = rad(0.5), rad(0.5)
    true_mass = math.sqrt(2 * 5 * 4 * (math.cosh(0.5) - math.cos(0.5)))
    assert true_mass == pytest.approx(3.1626, abs=1e-4)
    key = mass_key(pt_a, pt_b, ve, vp)
    low, high = mass_keys(2.9, 3.3)
    assert low <= key <= high
    assert lane.mass_key(pt_a, pt_b, ve, vp, 2) == key
    mass = math.sqrt(2 * key_half_m2(key))
    assert abs(mass / true_mass - 1) < 0.01


def test_window_keys_round_inwards():
    for m_lo, m_hi in [(2.9, 3.3), (1.0, 1.1), (60.0, 120.0), (8.5, 11.0)]:
        low, high = mass_keys(m_lo, m_hi)
        assert key_half_m2(low) >= Fraction(m_lo) ** 2 / 2 > key_half_m2(low - 1)
        assert key_half_m2(high) <= Fraction(m_hi) ** 2 / 2 < key_half_m2(high + 1)
        assert lane.key_at_or_above(m_lo * m_lo / 2) == low
        assert lane.key_at_or_below(m_hi * m_hi / 2) == high


def test_key_for_exact_powers():
    assert key_for(Fraction(1), True) == 58 << 16
    assert key_for(Fraction(1), False) == 58 << 16
    assert key_half_m2(58 << 16) == 1


def relative_errors(pt_a, pt_b, ve, vp):
    keys = emulator.mass_key_array(pt_a, pt_b, ve, vp, lane.MODE_MASS).astype(np.int64)
    half = (65536 + (keys & 0xFFFF)).astype(np.float64) * np.exp2((keys >> 16) - 74.0)
    half[keys == 0] = 0.0
    key_mass = np.sqrt(2 * half)
    a, b = pt_a * PT_LSB, pt_b * PT_LSB
    exact = np.sqrt(2 * a * b * (np.cosh(ve * ANGLE_LSB) - np.cos(vp * ANGLE_LSB)))
    inside = exact >= 1.0
    return np.abs(key_mass[inside] / exact[inside] - 1), int(inside.sum())


def test_mass_error_bound_on_a_fresh_sample():
    rng = np.random.default_rng(90210)
    count = 400000
    eta_limit = int(5 / ANGLE_LSB)
    pt_a = np.round(np.exp(rng.uniform(math.log(3), math.log(2047), count)) / PT_LSB).astype(np.int64)
    pt_b = np.round(np.exp(rng.uniform(math.log(3), math.log(2047), count)) / PT_LSB).astype(np.int64)
    ve = rng.integers(0, eta_limit + 1, count)
    vp = rng.integers(0, 4097, count)

    # lower bin edges of the index, where the midpoint entry is furthest off
    edges = np.array([v for v in range(128, eta_limit + 1) if table_index(v) != table_index(v - 1)])
    half = count // 2
    ve[:half] = rng.choice(edges, half)
    vp[:half // 2] = 0
    errors, checked = relative_errors(pt_a, pt_b, ve, vp)
    assert checked > count // 2
    assert errors.max() <= MASS_ERROR_BOUND, f"worst {errors.max():.5%} over {checked} pairs"
