# Isolation check on a planted copy of the synthesized netlist

import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(Path(__file__).resolve().parent))

import isolation  # noqa: E402

NETLIST = Path(os.environ.get("ISOLATION_NETLIST", ROOT / "build" / "synth" / "tineola.json"))


def load():
    assert NETLIST.is_file(), f"{NETLIST} is missing, run make synth first"
    with open(NETLIST) as handle:
        design = json.load(handle)
    return design, isolation.Hierarchy(ROOT / "flow" / "rtl_files.f", ROOT)


def run(design, hierarchy):
    lines = []
    status = isolation.run(design, hierarchy, "tineola_top", out=lambda text: (print(text), lines.append(text)))
    return status, lines


def test_fails_on_a_reset_copy_fed_across_through_an_unnamed_cell():
    design, hierarchy = load()
    module = design["modules"]["tineola_top"]
    netlist = isolation.Netlist(module, hierarchy, "tineola_top")
    homes, how, merged, residue = isolation.attribute(netlist, hierarchy, 4, print)
    assert not residue and not merged

    # pick a flip-flop of subcarrier 2 that only its connections place, and feeds a named register
    target = next(name for name in sorted(homes) if how[name] == "connections" and homes[name] == 2
                  and "DI" in netlist.cells[name]["connections"]
                  and any(how.get(sink) == "own" and homes[sink] == 2 for sink in netlist.fan_out(name)))

    # take the configuration reset copy of subcarrier 1's link host
    source = next(name for name in sorted(homes) if how[name] == "own" and homes[name] == 1
                  and "g_subcarrier[1].u_link_host.config_rst_" in name)
    print(f"planting {source} into the data input of {target}")

    status, lines = run(design, hierarchy)
    assert status == 0

    cells = module["cells"]
    cells[target]["connections"]["DI"] = list(cells[source]["connections"]["Q"])
    status, lines = run(design, hierarchy)
    assert status == 1
    assert any(line.startswith(f"isolation: VIOLATION {target}: unnamed cell in conflict, fed from subcarrier 1 "
                               f"({source})") for line in lines)
