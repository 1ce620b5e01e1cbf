import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import flat_timing  # noqa: E402

# Run I's flat reports as the parser reads them. The run record gives no flat
# TNS, so each TNS line carries its WNS, or 0.0 where that WNS is positive.
CASE = ROOT / "tests" / "cases" / "flat_timing" / "run_i"
RUN_I_FAILURES = [
    "FLAT TIMING FAIL func SS setup -124.8 ps",
    "FLAT TIMING FAIL func SS hold -25.9 ps",
    "FLAT TIMING FAIL func FF hold -10.2 ps",
    "FLAT TIMING FAIL shift SS hold -25.9 ps",
    "FLAT TIMING FAIL shift FF hold -18.0 ps",
]


def read_case(folder):
    return {(mode, corner): flat_timing.read_report(folder / f"flat_{mode}_{corner}.txt")
            for mode in flat_timing.MODES for corner in flat_timing.CORNERS}


def copy_case(tmp_path, edit):
    for report in CASE.iterdir():
        (tmp_path / report.name).write_text(edit(report.read_text()))
    return tmp_path


def test_run_i_fails(capsys):
    assert flat_timing.decide(read_case(CASE)) == 1
    assert capsys.readouterr().out.splitlines() == RUN_I_FAILURES


def test_non_negative_slacks_pass(tmp_path, capsys):
    def non_negative(text):
        text = re.sub(r"_wns -", "_wns ", text)
        return re.sub(r"_tns -[\d.]+", "_tns 0.0", text)

    assert flat_timing.decide(read_case(copy_case(tmp_path, non_negative))) == 0
    assert capsys.readouterr().out.splitlines() == ["FLAT TIMING PASS"]


def test_missing_mode_and_corner_fails():
    figures = read_case(CASE)
    del figures["shift", "FF"]
    with pytest.raises(KeyError):
        flat_timing.decide(figures)


@pytest.mark.parametrize("line", ["hold_wns -25.9 ps", "hold_wns", "hold_wns INF"])
def test_unread_line_fails(tmp_path, line):
    report = tmp_path / "flat_func_SS.txt"
    report.write_text((CASE / report.name).read_text().replace("hold_wns -25.9", line))
    with pytest.raises(SystemExit) as error:
        flat_timing.read_report(report)
    assert error.value.code not in (0, None)
    assert "cannot read" in str(error.value.code)


def test_short_report_fails(tmp_path):
    report = tmp_path / "flat_func_SS.txt"
    report.write_text("\n".join((CASE / report.name).read_text().splitlines()[:4]) + "\n")
    with pytest.raises(SystemExit) as error:
        flat_timing.read_report(report)
    assert "missing figures" in str(error.value.code)
