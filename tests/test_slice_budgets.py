import math
import os
import re
import subprocess
import sys
import tomllib
from fnmatch import fnmatch
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "budgets"
NLDM = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
LIBERTY = [
    NLDM / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
    NLDM / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    NLDM / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
]
MARGIN = 10.0
SLICES = ("u_slice0", "u_slice1")
MODES = ("func", "shift")

# DELAYS OF THE CASE (ps)
# As annotated in delays.tcl and the shift SDC, under the SDC's derates
LATE, EARLY = 1.05, 0.95
CLOCK_ROOT, CLOCK_EAST, SLICE_CLOCK_BUFFER = 20, 30, 12
CLOCK_TO_Q, SETUP, HOLD = 40, 12, 6
REPEATERS = 3 * 25
INVERTERS = 2 * 20
WIRES_INTO_SLICE1 = {
    "func": {"spine_valid": 18, "spine_data[0]": 10, "spine_data[1]": 30},
    "shift": {"spine_valid": 18, "spine_data[0]": 10, "spine_data[1]": 40},
}
WIRES_OUT = {("u_slice0", "evt_valid"): 5, ("u_slice1", "evt_data[1]"): 50}
INPUTS = ("spine_valid", "spine_data[0]", "spine_data[1]")
OUTPUTS = ("evt_valid", "evt_data[0]", "evt_data[1]")


def clock_at_slice(slice_):
    return CLOCK_ROOT + (CLOCK_EAST if slice_ == "u_slice1" else 0)


def mean_arrival(slice_):
    # Three of the six registers sit behind the slice's clock buffer, and the
    # derates are even about the nominal delay, so the midpoint is nominal
    return clock_at_slice(slice_) + 3 * SLICE_CLOCK_BUFFER / 6


def input_delays(slice_, port, mode):
    # Launched in the top off clk_root, through the repeaters to u_slice1
    path = CLOCK_ROOT + CLOCK_TO_Q
    if slice_ == "u_slice1":
        path += REPEATERS + WIRES_INTO_SLICE1[mode][port]
    return LATE * path - mean_arrival(slice_), EARLY * path - mean_arrival(slice_)


def output_delays(slice_, port, mode):
    # Captured in the top off clk_root; the launch and capture clocks share the
    # root buffer, whose late and early difference comes back as pessimism.
    # Outputs count from the mean late and early clock arrival.
    after = WIRES_OUT.get((slice_, port), 0) + (INVERTERS if (slice_, port) == ("u_slice1", "evt_valid") else 0)
    credit = (LATE - EARLY) * CLOCK_ROOT
    spread = (LATE - EARLY) / 2 * mean_arrival(slice_)
    late = mean_arrival(slice_) + spread + LATE * after + SETUP - credit - EARLY * CLOCK_ROOT
    early = mean_arrival(slice_) - spread + EARLY * after - HOLD + credit - LATE * CLOCK_ROOT
    return late, early


def worst(delays, ports, mode):
    # Each mode's budget is the worst of its own runs alone
    figures = [(delays(slice_, port, mode), slice_, port, mode) for slice_ in SLICES for port in ports]
    late = max(figures, key=lambda figure: figure[0][0])
    early = min(figures, key=lambda figure: figure[0][1])
    return (late[0][0], late[1:]), (early[0][1], early[1:])


def environment(**extra):
    env = dict(os.environ, FLAT_CONSTRAINTS=str(CASE), FLAT_SLICE_COUNT="2", FLAT_LIBERTY=" ".join(str(lib) for lib in LIBERTY))
    env.update(extra)
    return env


def generate(out, **extra):
    return subprocess.run(
        [sys.executable, str(ROOT / "scripts" / "slice_budgets.py"), "--top", str(CASE / "chemung_rex"),
         "--slice", str(CASE / "rex_slice"), "--out", str(out), "--budgets", str(out / "rex_slice_budgets_{mode}.sdc"),
         "--limits", str(out / "rex_slice.budgets.toml"), "--margin", str(MARGIN), "--corner", "SS", "--jobs", "2"],
        env=environment(**extra), capture_output=True, text=True, timeout=120)


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    out = tmp_path_factory.mktemp("budgets")
    result = generate(out)
    assert result.returncode == 0, result.stdout + result.stderr
    return out


def budget_lines(sdc):
    found = {}
    for line in sdc.read_text().splitlines():
        if line.startswith("set_"):
            match = re.fullmatch(r"set_(input|output)_delay \{\*\}\$outside -(max|min) (-?\d+) \[get_ports (.+)\]", line)
            assert match, f"cannot read '{line}'"
            ports = match[4].strip("{}").split()
            for port in ports:
                assert (match[1], match[2], port) not in found, f"{port} has two -{match[2]} delays"
                found[match[1], match[2], port] = int(match[3])
    return found


def budget(found, direction, side, port):
    bus = re.sub(r"\[\d+\]$", "", port)
    for key in ((direction, side, port), (direction, side, f"{bus}[*]")):
        if key in found:
            return found[key]
    raise AssertionError(f"no -{side} {direction} delay for {port}")


def worst_rows(report, mode):
    rows = {}
    section = report.read_text().split(f"{mode.upper()} MODE: BUDGETS PER BUS (ps)\n", 1)[1].split("\n\n", 1)[0]
    for line in section.splitlines()[1:]:
        words = line.split()
        if words[2] != "-":
            rows[words[0]] = (words[3:7], words[8:12])
    return rows


@pytest.mark.parametrize("mode", MODES)
@pytest.mark.parametrize("direction, delays, bus, ports", [
    ("input", input_delays, "spine_valid", ("spine_valid",)),
    ("input", input_delays, "spine_data", ("spine_data[0]", "spine_data[1]")),
    ("output", output_delays, "evt_valid", ("evt_valid",)),
    ("output", output_delays, "evt_data", ("evt_data[0]", "evt_data[1]")),
])
def test_budgets_match_hand_figures(generated, mode, direction, delays, bus, ports):
    found = budget_lines(generated / f"rex_slice_budgets_{mode}.sdc")
    (late, late_at), (early, early_at) = worst(delays, ports, mode)
    for port in ports:
        assert 0 <= budget(found, direction, "max", port) - (late + MARGIN) < 1
        assert 0 <= (early - MARGIN) - budget(found, direction, "min", port) < 1

    at_late, at_early = worst_rows(generated / "slice_budgets.txt", mode)[bus]
    assert at_late[0] == late_at[0]
    assert at_early[0] == early_at[0]
    if bus == "spine_data":
        assert at_late[:3] == [late_at[0], late_at[1], late_at[2]]


@pytest.mark.parametrize("mode", MODES)
def test_untimed_ports_keep_the_estimate(generated, mode):
    sdc = generated / f"rex_slice_budgets_{mode}.sdc"
    found = budget_lines(sdc)
    text = sdc.read_text()
    for direction, port, reason in (("input", "cfg_mode", "unread (u_slice0, u_slice1)"),
                                    ("output", "evt_data[2]", "constant 0 (u_slice0)")):
        assert (found[direction, "max", port], found[direction, "min", port]) == (400, 0)
        assert re.search(rf"^# {re.escape(port)}: .*{re.escape(reason)}", text, re.M)
    assert not any(port == "clk" for _, _, port in found)


@pytest.mark.parametrize("mode", MODES)
def test_first_line_names_generator_and_inputs(generated, mode):
    first = (generated / f"rex_slice_budgets_{mode}.sdc").read_text().splitlines()[0]
    assert first.startswith("# Generated by scripts/slice_budgets.py")
    assert str(CASE / "chemung_rex") in first and str(CASE / "rex_slice") in first
    assert first.endswith(f", {mode} at SS")


# The case's scan route into u_slice1's spine_data[1] is 10 ps longer in shift
# (its shift SDC), as the top's scan links are timed at shift's period alone.
# A func budget that took the shift figure would ask the slice for time that
# func mode never needs.
def test_modes_kept_apart(generated):
    func = budget(budget_lines(generated / "rex_slice_budgets_func.sdc"), "input", "max", "spine_data[1]")
    shift = budget(budget_lines(generated / "rex_slice_budgets_shift.sdc"), "input", "max", "spine_data[1]")
    (func_late, func_at), _ = worst(input_delays, ("spine_data[0]", "spine_data[1]"), "func")
    (shift_late, shift_at), _ = worst(input_delays, ("spine_data[0]", "spine_data[1]"), "shift")
    assert (func_at[2], shift_at[2]) == ("func", "shift")
    assert shift_late - func_late == pytest.approx(LATE * 10)
    assert func == math.ceil(func_late + MARGIN)
    assert shift == math.ceil(shift_late + MARGIN)


def test_several_modes_need_a_mode_in_the_path(generated, tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import slice_budgets

    tables = [generated / f"budgets_{mode}_SS.txt" for mode in MODES]
    with pytest.raises(slice_budgets.BudgetError, match="need a path with"):
        slice_budgets.generate(tables, tmp_path / "budgets.sdc", tmp_path / "report.txt")
    assert not (tmp_path / "budgets.sdc").exists()


@pytest.mark.parametrize("mode", MODES)
def test_slice_alone_reads_the_budgets(generated, mode, tmp_path):
    script = tmp_path / "alone.tcl"
    script.write_text("\n".join([
        f"foreach lib {{{' '.join(str(lib) for lib in LIBERTY)}}} {{ read_liberty $lib }}",
        f"read_verilog {CASE / 'rex_slice' / 'layout' / 'final.v'}",
        "link_design rex_slice",
        "create_clock -name clk -period 888.9 [get_ports clk]",
        "set ::clock_tree_built 1",
        f"read_sdc {generated / f'rex_slice_budgets_{mode}.sdc'}",
        "check_setup -no_input_delay -unconstrained_endpoints -verbose",
        ""]))
    result = subprocess.run(["sta", "-exit", "-no_init", "-no_splash", str(script)],
                            capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    for complaint in ("not found", "missing set_input_delay", "unconstrained endpoint", "Error"):
        assert complaint not in output, output


def test_wrong_slice_count_fails(tmp_path):
    result = generate(tmp_path, FLAT_SLICE_COUNT="3")
    assert result.returncode != 0
    assert "sta failed" in result.stderr
    assert "expected 3 slices, found 2" in (tmp_path / "budgets_func_SS.log").read_text()


def test_unread_table_line_fails(generated, tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import slice_budgets

    table = tmp_path / "table.txt"
    table.write_text((generated / "budgets_func_SS.txt").read_text() + "port u_slice0 spine_valid input 12.0\n")
    with pytest.raises(slice_budgets.BudgetError, match="cannot read"):
        slice_budgets.generate([table], tmp_path / "budgets.sdc", tmp_path / "report.txt")


def port_limits(path):
    entries = tomllib.loads(path.read_text())["timing"]["port"]
    assert entries[0]["name"] == "*"
    return entries


def limit_for(entries, direction, port, mode):
    matched = [entry for entry in entries[1:] if direction + "_ns" in entry and fnmatch(port, entry["name"])
               and entry["modes"] == [mode]]
    assert len(matched) == 1, f"{port}: {len(matched)} entries"
    return matched[0][direction + "_ns"]


def test_limits_repeat_the_sdc(generated):
    entries = port_limits(generated / "rex_slice.budgets.toml")
    everything = {}
    for mode in MODES:
        found = budget_lines(generated / f"rex_slice_budgets_{mode}.sdc")
        everything.update({(mode,) + key: value for key, value in found.items()})
        ports = {(direction, port) for direction, _, port in found}
        for direction, port in ports:
            early, late = limit_for(entries, direction, port, mode)
            bus = [other for side, other in ports if side == direction and re.sub(r"\[\d+\]$", "", other)
                   == re.sub(r"\[\d+\]$", "", port)]
            assert round(early * 1000) == max(budget(found, direction, "min", other) for other in bus)
            assert round(late * 1000) == min(budget(found, direction, "max", other) for other in bus)
    assert "modes" not in entries[0]
    for direction in ("input", "output"):
        early, late = entries[0][direction + "_ns"]
        assert late * 1000 == min(value for (_, side, bound, _), value in everything.items()
                                  if side == direction and bound == "max")
        assert early * 1000 == max(value for (_, side, bound, _), value in everything.items()
                                   if side == direction and bound == "min")
    assert entries[0]["driver"] == "BUFx2_ASAP7_75t_R"


def test_pattern_that_reaches_another_port_fails():
    sys.path.insert(0, str(ROOT / "scripts"))
    import slice_budgets

    groups = [("input", ["spine_data*"], 500, -20)]
    with pytest.raises(slice_budgets.BudgetError, match="would also match spine_data_valid"):
        slice_budgets.check_patterns(groups, {"spine_data[0]", "spine_data_valid"})
