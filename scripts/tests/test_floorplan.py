"""Floorplan script on a small fake netlist, and the placement check."""

import importlib.util
import json
import os
import subprocess
import sys
import types

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def load_floorplan():
    spec = importlib.util.spec_from_file_location("floorplan", os.path.join(ROOT, "flow", "floorplan.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Pairs:
    """Iterates as (key, value) like the maps of the nextpnr bindings."""

    def __init__(self):
        self.items = {}

    def __iter__(self):
        return iter(list(self.items.items()))

    def __getitem__(self, key):
        return self.items[key]


class Cell:
    def __init__(self, name, kind, **params):
        self.name = name
        self.type = kind
        self.ports = Pairs()
        self.params = Pairs()
        self.attrs = Pairs()
        self.params.items.update(params)
        self.bel = None

    def setAttr(self, key, value):
        self.attrs.items[key] = value


class Context:
    def __init__(self, width=20, height=20):
        self.cells = Pairs()
        self.bels = {}
        for x in range(width):
            for y in range(height):
                for index in range(2):
                    self.bels[f"X{x}/Y{y}/SLICEA.COMB{index}"] = (x, y, "TRELLIS_COMB")
                    self.bels[f"X{x}/Y{y}/SLICEA.FF{index}"] = (x, y, "TRELLIS_FF")
        for x in range(0, width, 2):
            self.bels[f"X{x}/Y5/EBR"] = (x, 5, "DP16KD")
        self.bels["X0/Y10/IOLOGICA"] = (0, 10, "IOLOGIC")
        self.bels["X19/Y10/IOLOGICA"] = (19, 10, "IOLOGIC")
        self.regions = {}
        self.constrained = {}
        self.bound = {}
        self.strength = {}

    def add(self, name, kind, **params):
        self.cells.items[name] = Cell(name, kind, **params)
        return self.cells.items[name]

    def connect(self, driver, driver_port, users):
        net = types.SimpleNamespace(name=f"{driver.name}.{driver_port}",
                                    driver=types.SimpleNamespace(cell=driver, port=driver_port), users=[])
        driver.ports.items[driver_port] = types.SimpleNamespace(net=net)
        for cell, port in users:
            net.users.append(types.SimpleNamespace(cell=cell, port=port))
            cell.ports.items[port] = types.SimpleNamespace(net=net)

    def getBels(self):
        return list(self.bels)

    def getBelLocation(self, bel):
        x, y, _ = self.bels[bel]
        return types.SimpleNamespace(x=x, y=y)

    def getBelType(self, bel):
        return self.bels[bel][2]

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = [(x0, y0, x1, y1)]

    def addBelToRegion(self, name, bel):
        x, y, _ = self.bels[bel]
        self.regions[name].append((x, y, x, y))

    def constrainCellToRegion(self, cell, region):
        self.constrained[cell] = region

    def checkBelAvail(self, bel):
        return bel not in self.bound.values()

    def bindBel(self, bel, cell, strength):
        self.bound[cell.name] = bel
        self.strength[cell.name] = strength
        cell.bel = bel

    def unbindBel(self, bel):
        for name in [name for name, site in self.bound.items() if site == bel]:
            del self.bound[name]
            self.cells.items[name].bel = None

    def isBelLocationValid(self, bel, explain):
        return True

    def pack(self):
        raise AssertionError("the fake netlist is packed already")


def small_design():
    context = Context()
    for index in range(20):
        context.add(f"u_a.count_{index}", "TRELLIS_FF")
        context.add(f"u_b.word_{index}", "TRELLIS_COMB")
    # A flip-flop named after another unit, packed with its driving LUT
    lut = context.add("u_a.sum_LUT4_Z", "TRELLIS_COMB")
    flop = context.add("u_b.sum_TRELLIS_FF_Q", "TRELLIS_FF", SD="1")
    context.connect(lut, "F", [(flop, "DI")])
    # A carry feeder that nextpnr adds without a name
    feeder = context.add("$nextpnr_CCU2C_1$CCU2_COMB0", "TRELLIS_COMB")
    carry = context.add("u_b.add_CCU2C$CCU2_COMB0", "TRELLIS_COMB")
    context.connect(feeder, "FCO", [(carry, "FCI")])
    # A bus register that feeds an I/O register only
    pin = context.add("out_data[0]$tr_io$IOL", "IOLOGIC")
    pin.attrs.items["BEL"] = "X19/Y10/IOLOGICA"
    stage = context.add("u_c.stage_TRELLIS_FF_Q", "TRELLIS_FF")
    context.connect(stage, "Q", [(pin, "TXDATA0"), (pin, "TXDATA1")])
    context.add("glue_LUT4_Z", "TRELLIS_COMB")
    for index in range(3):
        context.add(f"u_b.memory_{index}", "DP16KD")
    return context


@pytest.fixture
def floorplan():
    module = load_floorplan()
    module.REGIONS = {
        "left": [(0, 0, 9, 19)],
        "right": [(10, 0, 17, 19)],
        "bus_left": [(18, 0, 18, 19)],
        "bus_right": [(19, 0, 19, 19)],
    }
    module.PLACEMENT = [("u_a.", "left"), ("u_b.", "right")]
    module.HOLD = {"left": "hard", "right": "hard", "bus_left": "hard", "bus_right": "hard"}
    module.DEVICE_MIDDLE_X = 9
    return module


def test_committed_table_is_consistent():
    module = load_floorplan()
    module.check_table(module.REGIONS, module.PLACEMENT, module.HOLD)
    assert module.region_of_name("u_core.g_subcarrier[2].u_link_host.u_counters_cross.dst_data_TRELLIS_FF_Q",
                                 module.PLACEMENT)[1] == "host"
    assert module.region_of_name("u_core.g_subcarrier[2].u_link_host.u_counters_cross.held_TRELLIS_FF_Q",
                                 module.PLACEMENT)[1] == "link2"
    assert module.region_of_name("u_core.g_subcarrier[1].u_link_host.u_snapshot_cross.gray_TRELLIS_FF_Q",
                                 module.PLACEMENT) is None


def test_regions_applied(floorplan, tmp_path, monkeypatch):
    context = small_design()
    monkeypatch.setenv("FLOORPLAN_REPORT", str(tmp_path / "floorplan.md"))
    floorplan.main(context, "user", "weak")
    assert context.constrained["u_a.count_3"] == "left"
    assert context.constrained["u_b.word_3"] == "right"
    assert context.constrained["$nextpnr_CCU2C_1$CCU2_COMB0"] == "right"
    assert context.constrained["u_c.stage_TRELLIS_FF_Q"] == "bus_right"
    assert "glue_LUT4_Z" not in context.constrained
    assert "bus_left" not in context.regions
    assert context.cells["u_a.count_3"].attrs["FLOORPLAN_REGION"] == "left"
    # The pair of unequal names goes to one region
    assert context.constrained["u_a.sum_LUT4_Z"] == context.constrained["u_b.sum_TRELLIS_FF_Q"]
    assert "| left (hard) | 1 / 400 (0%) | 21 / 400 (5%) |" in (tmp_path / "floorplan.md").read_text()
    # EBRs are fixed on distinct sites of their region
    sites = [context.bels[context.bound[f"u_b.memory_{index}"]] for index in range(3)]
    assert len(set(sites)) == 3 and all(10 <= x <= 17 and kind == "DP16KD" for x, _, kind in sites)
    assert {context.strength[f"u_b.memory_{index}"] for index in range(3)} == {"user"}
    # Lone flip-flops seed their region, weakly bound
    seeded = [name for name, strength in context.strength.items() if strength == "weak"]
    assert seeded and all(name.startswith("u_a.count_") for name in seeded)
    assert all(context.bels[context.bound[name]][0] <= 9 for name in seeded)


def test_anchored_region_fixes_only_its_memories(floorplan):
    floorplan.HOLD["right"] = "anchored"
    floorplan.FILL_LIMIT["TRELLIS_COMB"] = 0.01
    context = small_design()
    floorplan.main(context, "user", "weak")
    assert "u_b.word_3" not in context.constrained
    assert context.cells["u_b.word_3"].attrs["FLOORPLAN_SOFT_REGION"] == "right"
    assert context.constrained["u_b.memory_0"] == "right" and "u_b.memory_0" in context.bound
    assert context.constrained["u_a.count_3"] == "left"


@pytest.mark.parametrize("change, message", [
    (lambda module: module.HOLD.update(middle="hard"), "HOLD lists"),
    (lambda module: module.HOLD.update(left="seeded"), "unknown hold 'seeded'"),
    (lambda module: module.PLACEMENT.append(("u_missing.", "left")), "no cell matches the prefixes 'u_missing.'"),
    (lambda module: (module.REGIONS.update(spare=[(0, 0, 0, 0)]), module.HOLD.update(spare="hard")),
     "overlap at tile X0/Y0"),
    (lambda module: module.PLACEMENT.append(("u_a.", "right")), "prefixes listed twice"),
    (lambda module: module.PLACEMENT.append(("u_z.", "nowhere")), "which is not defined"),
    (lambda module: module.REGIONS.update(left=[(0, 0, 0, 0)]), "regions over their fill limit: left needs 21"),
])
def test_bad_tables_fail(floorplan, change, message):
    change(floorplan)
    context = small_design()
    with pytest.raises(floorplan.FloorplanError, match=message.replace("[", r"\[").replace(".", r"\.")):
        floorplan.main(context, "user", "weak")
    assert not context.constrained


def test_empty_region_fails(floorplan):
    floorplan.REGIONS["spare"] = [(0, 0, 0, 0)]
    floorplan.HOLD["spare"] = "hard"
    floorplan.REGIONS["left"] = [(1, 0, 9, 19)]
    with pytest.raises(floorplan.FloorplanError, match="no cell is placed in the regions spare"):
        floorplan.main(small_design(), "user", "weak")


def write_routed(path, cells):
    routed = {"modules": {"top": {"cells": {}}}}
    for name, (bel, region) in cells.items():
        attributes = {"NEXTPNR_BEL": bel}
        if region:
            attributes["FLOORPLAN_REGION"] = region
        routed["modules"]["top"]["cells"][name] = {"type": "TRELLIS_FF", "attributes": attributes}
    path.write_text(json.dumps(routed))


def draw(tmp_path, floorplan_text, cells):
    (tmp_path / "plan.py").write_text(floorplan_text)
    write_routed(tmp_path / "routed.json", cells)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "placement_png.py"),
                             str(tmp_path / "routed.json"), str(tmp_path / "placement.png"),
                             "--floorplan", str(tmp_path / "plan.py")], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


PLAN = 'REGIONS = {"left": [(2, 2, 10, 10)], "right": [(20, 2, 30, 10), (20, 11, 22, 12)]}\n'


def test_placement_inside_regions(tmp_path):
    result = draw(tmp_path, PLAN, {"a": ("X5/Y5/SLICEA", "left"), "b": ("X21/Y12/SLICEB", "right"),
                                   "c": ("X50/Y50/SLICEC", None)})
    assert result.returncode == 0
    assert (tmp_path / "placement.png").stat().st_size > 0


def test_placement_outside_region_fails(tmp_path):
    result = draw(tmp_path, PLAN, {"a": ("X5/Y5/SLICEA", "left"), "b": ("X25/Y12/SLICEB", "right")})
    assert result.returncode == 2
    assert "b at X25/Y12/SLICEB lies outside region right" in result.stderr


def test_placement_without_regions_fails(tmp_path):
    result = draw(tmp_path, PLAN, {"a": ("X5/Y5/SLICEA", None)})
    assert result.returncode == 2
    assert "the floorplan was not applied" in result.stderr


def place_all(context, strays):
    """Bind every cell on a free site of its region, or on the site given in strays."""
    sites = {}
    for bel, (x, y, kind) in context.bels.items():
        sites.setdefault(kind, []).append((x, y, bel))
    for name, cell in context.cells:
        if cell.bel:
            continue
        if name in strays:
            context.bindBel(strays[name], cell, "weak")
            continue
        region = cell.attrs.items.get("FLOORPLAN_REGION") or cell.attrs.items.get("FLOORPLAN_SOFT_REGION")
        for x, y, bel in sorted(sites.get(cell.type, [])):
            rectangles = context.regions.get(region, [(0, 0, 19, 19)])
            if context.checkBelAvail(bel) and any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rectangles):
                context.bindBel(bel, cell, "weak")
                break


def test_restore_moves_stray_cell(floorplan):
    context = small_design()
    floorplan.main(context, "user", "weak")
    assert not floorplan.is_placed(context)
    place_all(context, {"u_b.word_0": "X3/Y7/SLICEA.COMB0"})
    assert floorplan.is_placed(context)
    nearest = min(abs(x - 3) + abs(y - 7) for bel, (x, y, kind) in context.bels.items()
                  if kind == "TRELLIS_COMB" and 10 <= x <= 17 and context.checkBelAvail(bel))
    floorplan.restore(context, "strong")
    x, y, kind = context.bels[context.bound["u_b.word_0"]]
    assert kind == "TRELLIS_COMB" and 10 <= x <= 17 and abs(x - 3) + abs(y - 7) == nearest
    assert context.strength["u_b.word_0"] == "strong"
    # A cell already inside stays where it is
    floorplan.restore(context, "strong")
    assert context.bels[context.bound["u_b.word_0"]][:2] == (x, y)


def test_restore_refuses_a_macro_member(floorplan):
    context = small_design()
    floorplan.main(context, "user", "weak")
    place_all(context, {"u_b.sum_TRELLIS_FF_Q": "X15/Y1/SLICEA.FF0"})
    with pytest.raises(floorplan.FloorplanError, match="inside a macro"):
        floorplan.restore(context, "strong")


def test_restore_fails_without_a_free_site(floorplan):
    context = small_design()
    floorplan.main(context, "user", "weak")
    place_all(context, {"u_b.word_0": "X3/Y7/SLICEA.COMB0"})
    filler = 0
    for bel, (x, y, kind) in context.bels.items():
        if kind == "TRELLIS_COMB" and 10 <= x <= 17 and context.checkBelAvail(bel):
            context.bindBel(bel, context.add(f"filler_{filler}", "TRELLIS_COMB"), "weak")
            filler += 1
    with pytest.raises(floorplan.FloorplanError, match="no legal free site in region right for u_b.word_0"):
        floorplan.restore(context, "strong")
