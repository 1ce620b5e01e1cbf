import sys
from pathlib import Path

import pytest

CASE = Path(__file__).resolve().parent
sys.path.insert(0, str(CASE.parents[2] / "scripts"))
import bus_report  # noqa: E402
import gatesim  # noqa: E402
from gatesim import CheckError  # noqa: E402


def small_top(tmp_path, old=None, new=None):
    text = (CASE / "small_top.v").read_text()
    if old is not None:
        assert old in text
        text = text.replace(old, new)
    path = tmp_path / "small_top.v"
    path.write_text(text)
    return bus_report.Top(gatesim.Netlist(path))


def broken_def(tmp_path, old, new):
    text = (CASE / "routed.def").read_text()
    assert old in text
    path = tmp_path / "broken.def"
    path.write_text(text.replace(old, new))
    return path


# DEF LENGTHS
def test_wire_lengths_by_hand():
    nets = bus_report.read_def(CASE / "routed.def")
    assert len(nets) == 9
    expected = {
        "tag_q": {"M2": 15.0, "M3": 12.0, "M4": 6.5},
        "tag_buffered": {"M4": 8.5, "M5": 18.0},
        "tag_inverted": {"M5": 11.0, "M6": 0.5, "M7": 3.0},
    }
    for name, layers in expected.items():
        assert nets[name].length == {layer: layers.get(layer, 0.0) for layer in bus_report.LAYERS}
    assert [nets[name].vias for name in expected] == [3, 1, 1]
    assert not any(nets["credit"].length.values())
    assert nets["credit_gated"].instances == {"_101_", "u_ingress.row_return[0]$_DFF_P_"}
    assert nets["rst_n"].instances == {"PIN", "u_ingress.spine_valid$_DFF_P_", "u_slice0", "_101_"}


def test_malformed_segment_names_its_line(tmp_path):
    path = broken_def(tmp_path, "( * 32000 ) via3_4", "( 32000 ) via3_4")
    with pytest.raises(CheckError, match=r"broken\.def:39: unparsed NETS line: expected a coordinate"):
        bus_report.read_def(path)


def test_diagonal_wire_fails(tmp_path):
    path = broken_def(tmp_path, "( 40000 * ) VIA45", "( 40000 33000 ) VIA45")
    with pytest.raises(CheckError, match="diagonal"):
        bus_report.read_def(path)


def test_wire_above_m7_fails(tmp_path):
    path = broken_def(tmp_path, "NEW M7 ( 12000 70000 )", "NEW M8 ( 12000 70000 )")
    with pytest.raises(CheckError, match="wire on M8"):
        bus_report.read_def(path)


def test_via_off_its_layer_fails(tmp_path):
    path = broken_def(tmp_path, "( 40000 * ) VIA45", "( 40000 * ) VIA56")
    with pytest.raises(CheckError, match="VIA56 .M5, M6. does not land on M4"):
        bus_report.read_def(path)


def test_unknown_via_fails(tmp_path):
    path = broken_def(tmp_path, "( 40000 * ) VIA45", "( 40000 * ) VIA45_1_1")
    with pytest.raises(CheckError, match="VIA45_1_1 is defined neither"):
        bus_report.read_def(path)


def test_net_count_must_match(tmp_path):
    path = broken_def(tmp_path, "NETS 9 ;", "NETS 10 ;")
    with pytest.raises(CheckError, match="declares 10 nets, 9 found"):
        bus_report.read_def(path)


def test_unclosed_net_fails(tmp_path):
    path = broken_def(tmp_path, "+ USE SIGNAL ;\nEND NETS", "+ USE SIGNAL\nEND NETS")
    with pytest.raises(CheckError, match="no closing"):
        bus_report.read_def(path)


# TRACING
def test_input_traced_to_its_register(tmp_path):
    top = small_top(tmp_path)
    defs = bus_report.read_def(CASE / "routed.def")
    row, failures = bus_report.trace_group(top, defs, "u_slice0", "spine_valid", "input", 1)
    assert failures == []
    assert row["blocks"] == {"u_ingress"}
    assert row["repeaters"] == 2
    assert row["length"] == {"M1": 0.0, "M2": 15.0, "M3": 12.0, "M4": 15.0, "M5": 29.0, "M6": 0.5, "M7": 3.0}
    assert row["longest"] == pytest.approx(74.5)
    assert not row["feedthrough"]


def test_reset_from_a_port_and_output_through_a_gate(tmp_path):
    top = small_top(tmp_path)
    defs = bus_report.read_def(CASE / "routed.def")
    row, failures = bus_report.trace_group(top, defs, "u_slice0", "rst_n", "input", 1)
    assert failures == [] and row["blocks"] == {"port rst_n"}
    row, failures = bus_report.trace_group(top, defs, "u_slice0", "credit_row", "output", 1)
    assert failures == [] and row["blocks"] == {"u_ingress"}
    assert (row["repeaters"], row["gates"]) == (0, 1)


def test_cut_repeater_fails(tmp_path):
    top = small_top(tmp_path, ".Y(tag_inverted)", ".Y(tag_cut)")
    defs = bus_report.read_def(CASE / "routed.def")
    row, failures = bus_report.trace_group(top, defs, "u_slice0", "spine_valid", "input", 1)
    assert row is None
    assert failures == ["u_slice0/spine_valid: unconnected, no driver"]


def test_repeater_fed_by_logic_fails(tmp_path):
    top = small_top(tmp_path, "BUFx4_ASAP7_75t_R place1 (.A(tag_q)", "BUFx4_ASAP7_75t_R place1 (.A(credit_gated)")
    defs = bus_report.read_def(CASE / "routed.def")
    row, failures = bus_report.trace_group(top, defs, "u_slice0", "spine_valid", "input", 1)
    assert row is None
    assert "driven by _101_ (AND2x2_ASAP7_75t_R)" in failures[0]


def test_unconnected_slice_port_fails(tmp_path):
    top = small_top(tmp_path, "    .credit_row(credit),\n", "")
    defs = bus_report.read_def(CASE / "routed.def")
    row, failures = bus_report.trace_group(top, defs, "u_slice0", "credit_row", "output", 1)
    assert row is None and failures == ["u_slice0/credit_row is unconnected"]
