# ----------------------------------------------------------------------
# test_pins.py  Pin table check and LPF generator tests
# ----------------------------------------------------------------------

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_pins.py"
GENERATOR = ROOT / "scripts" / "pins_lpf.py"
CASES = ROOT / "tests" / "cases" / "pins"

# case: one expected text per fault line
BAD_TABLES = {
    "wrong_bank": [
        "lane_in[5]: bank 7 in table, iodb has bank 6 for R6",
    ],
    "lvds_output_cd": [
        "trig_out[2]: LVDS output on a C/D pair, true LVDS outputs need an A/B pair",
    ],
    "duplicate_pin": [
        "led[3]: pin A8 already used by led[0]",
    ],
    "wrong_vccio": [
        "geo_addr[2]: LVCMOS33 needs VCCIO 3.3 V, table gives 2.5 V",
        "geo_addr[2]: VCCIO 2.5 V in bank 0, plan is 3.3 V",
        "bank 0 has more than one VCCIO: 2.5 V (geo_addr[2]), 3.3 V (programn_out)",
    ],
    "xclk_not_pll": [
        "xclk_in: must be on LLC_GPLL0T_IN, pin V3 is 'plain I/O'",
    ],
    "not_complement": [
        "lane_in[7]: pin_n V6 is not the complement of W5",
    ],
    "rgmii_rxc_not_clock": [
        "rgmii_rxc: pin B13 is not clock-capable (PCLKT or GR_PCLK)",
    ],
    "lane_wrong_side": [
        "lane_in[15]: must be on the right side, bank 6 is left",
        "lane_in[3]: must be on the left side, bank 3 is right",
    ],
    "missing_bit": [
        "led[3]: missing from the table",
        "107 I/O pins, plan has exactly 108",
    ],
    "flash_wrong_pin": [
        "flash_csn: must be the bank 8 CSSPIN pin, pin AB2 is 'SN/CSN' in bank 8",
    ],
    "second_edge_bank": [
        "left lanes use banks 6, 7, plan allows 1 edge-clock bank per side",
    ],
    "lvds_top_bank": [
        "trig_out[0]: LVDS in bank 1, allowed only in banks 2, 3, 6, 7",
        "trig_out[0]: VCCIO 2.5 V in bank 1, plan is 3.3 V",
        "trig_out[0]: must be on the left side, bank 1 is top",
        "bank 1 has more than one VCCIO: 2.5 V (trig_out[0]), 3.3 V (rgmii_rxc)",
    ],
}


def run(script, *args):
    return subprocess.run([sys.executable, str(script), *map(str, args)],
                          capture_output=True, text=True, cwd=ROOT, timeout=120)


# ----------------------------------------------------------------------
# Committed table
# ----------------------------------------------------------------------

def test_committed_table_passes():
    result = run(CHECK)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "70 rows, 108 I/O, 38 LVDS pairs" in result.stdout
    assert "left bank 6, right bank 3" in result.stdout
    assert "FAULT" not in result.stdout


def test_generated_outputs_match_table():
    result = run(GENERATOR, "--check")
    assert result.returncode == 0, result.stdout + result.stderr


# ----------------------------------------------------------------------
# Bad tables
# ----------------------------------------------------------------------

@pytest.mark.parametrize("case", sorted(BAD_TABLES))
def test_bad_table_fails(case):
    result = run(CHECK, CASES / f"{case}.csv")
    assert result.returncode == 1, result.stdout + result.stderr
    faults = [line for line in result.stdout.splitlines() if line.startswith("FAULT:")]
    for text in BAD_TABLES[case]:
        assert sum(text in line for line in faults) == 1, (text, faults)
    assert len(faults) == len(BAD_TABLES[case]), faults
    assert "FAIL" in result.stdout


def test_every_case_file_is_used():
    files = {path.stem for path in CASES.glob("*.csv")}
    assert files - {"missing_column"} == set(BAD_TABLES)


# ----------------------------------------------------------------------
# Inputs that cannot be read
# ----------------------------------------------------------------------

def test_missing_database_fails(tmp_path):
    result = run(CHECK, "--iodb", tmp_path / "iodb.json")
    assert result.returncode == 2
    assert "cannot read package CABGA554" in result.stderr
    assert "PASS" not in result.stdout


def test_truncated_database_fails():
    result = run(CHECK, "--iodb", CASES / "iodb_truncated.json")
    assert result.returncode == 2
    assert "cannot read package CABGA554" in result.stderr


def test_missing_table_fails(tmp_path):
    result = run(CHECK, tmp_path / "pins.csv")
    assert result.returncode == 2
    assert "cannot read pin table" in result.stderr


def test_missing_column_fails():
    result = run(CHECK, CASES / "missing_column.csv")
    assert result.returncode == 2
    assert "missing ['vccio']" in result.stderr


# ----------------------------------------------------------------------
# Generator
# ----------------------------------------------------------------------

def test_generator_detects_stale_output(tmp_path):
    lpf = tmp_path / "tsf_top.lpf"
    doc = tmp_path / "pinout.rst"
    assert run(GENERATOR, "--lpf", lpf, "--doc", doc).returncode == 0
    assert run(GENERATOR, "--check", "--lpf", lpf, "--doc", doc).returncode == 0

    lpf.write_text(lpf.read_text().replace('SITE "W2"', 'SITE "W3"'))
    result = run(GENERATOR, "--check", "--lpf", lpf, "--doc", doc)
    assert result.returncode == 1
    assert "tsf_top.lpf differs" in result.stderr


def test_generator_fails_on_missing_output(tmp_path):
    result = run(GENERATOR, "--check", "--lpf", tmp_path / "none.lpf",
                 "--doc", tmp_path / "none.rst")
    assert result.returncode == 1
    assert "cannot read" in result.stderr


def test_generator_fails_on_unreadable_table(tmp_path):
    result = run(GENERATOR, "--table", CASES / "missing_column.csv",
                 "--lpf", tmp_path / "out.lpf", "--doc", tmp_path / "out.rst")
    assert result.returncode == 2
    assert not (tmp_path / "out.lpf").exists()


def test_lpf_constrains_every_row():
    lpf = (ROOT / "constraints" / "tsf_top.lpf").read_text()
    assert lpf.count("LOCATE COMP") == 70
    assert lpf.count("IOBUF PORT") == 70
    assert 'FREQUENCY PORT "xclk_in" 40 MHZ;' in lpf
    assert 'FREQUENCY PORT "osc_25m" 25 MHZ;' in lpf
    assert 'FREQUENCY PORT "rgmii_rxc" 125 MHZ;' in lpf
