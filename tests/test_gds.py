import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "gds"
UNITS = 1000

SLICES = [
    ("u_slice0", 10000, 10000, "N"),
    ("u_slice1", 40000, 10000, "FS"),
    ("u_slice2", 10000, 40000, "FN"),
    ("u_slice3", 40000, 40000, "S"),
]

# Points (x, y) take the half width as their extension, (x, y, ext) their own
WIRES = {
    "tag_end": [(1000, 72000), (5000, 72000), (5004, 72000, 0)],
    "tag_start": [(1000, 73008, 0), (1000, 73014), (5000, 73014)],
    "tag_back": [(1000, 74016), (5000, 74016), (5000, 74022), (4992, 74022, 0)],
    "tag_plain": [(1000, 75024), (5000, 75024)],
}
MARKER = db.DBox(1, 1, 3, 2)


def slice_size():
    size = re.search(r"SIZE (\S+) BY (\S+) ;", (CASE / "rex_slice.lef").read_text())
    return float(size[1]), float(size[2])


def m2_width():
    layer = re.search(r"LAYER M2\n(.*?)END M2", (CASE / "tech.lef").read_text(), re.S)[1]
    return round(float(re.search(r"WIDTH (\S+) ;", layer)[1]) * UNITS)


def point_text(point, previous):
    x = "*" if previous and point[0] == previous[0] else point[0]
    y = "*" if previous and point[1] == previous[1] else point[1]
    return f"( {x} {y}{f' {point[2]}' if len(point) == 3 else ''} )"


def routed_def():
    components = "\n".join(f"    - {name} rex_slice + FIXED ( {x} {y} ) {orient} ;" for name, x, y, orient in SLICES)
    nets = []
    for name, points in WIRES.items():
        route = " ".join(point_text(point, previous) for point, previous in zip(points, [None] + points))
        nets.append(f"    - {name} + ROUTED M2 {route} + USE SIGNAL ;")
    return "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN chemung_rex ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 70000 80000 ) ;",
        f"COMPONENTS {len(SLICES)} ;", components, "END COMPONENTS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def write_slice_gds(path):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("rex_slice")
    width, height = slice_size()
    cell.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, width, height))
    cell.shapes(layout.layer(19, 0)).insert(MARKER)
    layout.write(str(path))


def stream(folder, lefs):
    """Runs the GDS writer from the folder, with the DEF and the slice's files under it as the Makefile has them."""
    return subprocess.run(
        [sys.executable, str(ROOT / "flow" / "lib" / "gds.py"), "--def", "flow/chemung_rex/6_final.def",
         "--design", "chemung_rex", "--tech", str(CASE / "tech.lyt"), "--lef", str(CASE / "tech.lef"), *lefs,
         "--gds", "flow/rex_slice/6_final.gds", "--out", "flow/chemung_rex/6_final.gds"],
        cwd=folder, capture_output=True, text=True)


@pytest.fixture(scope="module")
def folder(tmp_path_factory):
    folder = tmp_path_factory.mktemp("gds")
    (folder / "flow" / "chemung_rex").mkdir(parents=True)
    (folder / "flow" / "rex_slice" / "views").mkdir(parents=True)
    (folder / "flow" / "chemung_rex" / "6_final.def").write_text(routed_def())
    shutil.copy(CASE / "rex_slice.lef", folder / "flow" / "rex_slice" / "views")
    write_slice_gds(folder / "flow" / "rex_slice" / "6_final.gds")
    return folder


@pytest.fixture(scope="module")
def streamed(folder):
    run = stream(folder, ["flow/rex_slice/views/rex_slice.lef"])
    assert run.returncode == 0, run.stderr
    layout = db.Layout()
    layout.read(str(folder / "flow" / "chemung_rex" / "6_final.gds"))
    return layout, layout.cell("chemung_rex")


# BLOCKS
def test_flipped_slices_stay_on_their_rows(streamed):
    layout, top = streamed
    width, height = slice_size()
    places = {instance.property(1): instance for instance in top.each_inst() if instance.cell.name == "rex_slice"}
    assert sorted(places) == [name for name, *_ in SLICES]
    mirror = {"N": (1, 1), "FS": (1, -1), "FN": (-1, 1), "S": (-1, -1)}
    for name, x, y, orient in SLICES:
        origin = db.DPoint(x / UNITS, y / UNITS)
        assert places[name].dbbox() == db.DBox(origin, origin + db.DVector(width, height)), f"{name} ({orient})"
        sx, sy = mirror[orient]
        marker = db.DBox(MARKER.left if sx > 0 else width - MARKER.right, MARKER.bottom if sy > 0 else height - MARKER.top,
                         MARKER.right if sx > 0 else width - MARKER.left, MARKER.top if sy > 0 else height - MARKER.bottom)
        assert places[name].dcplx_trans * MARKER == marker.moved(origin - db.DPoint()), f"{name} ({orient})"


def test_slice_missing_from_the_lefs_fails(folder):
    run = stream(folder, [])
    assert run.returncode != 0
    assert "cell rex_slice is placed but no LEF has it" in run.stderr


def test_missing_lef_fails(folder):
    run = stream(folder, ["flow/rex_slice/views/rex_slice_typo.lef"])
    assert run.returncode != 0
    assert "no file flow/rex_slice/views/rex_slice_typo.lef" in run.stderr


# SHORT WIRE ENDS
def test_short_wire_ends_keep_every_segment(streamed):
    layout, top = streamed
    half = m2_width() / 2
    wanted = db.Region()
    for points in WIRES.values():
        ends = [(point[0], point[1], point[2] if len(point) == 3 else half) for point in points]
        for index, (first, second) in enumerate(zip(ends, ends[1:])):
            begin = first[2] if index == 0 else half
            end = second[2] if index == len(ends) - 2 else half
            if (second[0], second[1]) < (first[0], first[1]):
                first, second, begin, end = second, first, end, begin
            if first[1] == second[1]:
                box = db.DBox(first[0] - begin, first[1] - half, second[0] + end, first[1] + half)
            else:
                box = db.DBox(first[0] - half, first[1] - begin, first[0] + half, second[1] + end)
            wanted.insert((box * (1 / UNITS)).to_itype(layout.dbu))
    drawn = db.Region(top.shapes(layout.layer(20, 0)))
    assert drawn.count() > 0
    assert (drawn ^ wanted).is_empty(), [box.to_dtype(layout.dbu).to_s() for box in (drawn ^ wanted).each()]
