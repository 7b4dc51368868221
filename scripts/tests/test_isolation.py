# Subcarrier isolation check tests

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "tb" / "unit" / "core" / "isolation.py"
SUBCARRIERS = 4

TOP = """module iso_top (input logic clk, input logic rst, output logic [3:0] q);
  settings u_settings (.clk(clk), .rst(rst));
  for (genvar s = 0; s < 4; s++) begin : g_subcarrier
    unit u_unit (.clk(clk), .rst(rst), .q(q[s]));
  end
endmodule
"""

UNIT = """module unit (input logic clk, input logic rst, output logic q);
  logic rst_copy, stage;
  logic [1:0] count;
  assign q = count[1];
endmodule
"""

SETTINGS = """module settings (input logic clk, input logic rst);
  logic value;
endmodule
"""


class Builder:
    """Flat netlist of make synth's form: four subcarrier units and one shared unit.

    Each unit has a reset copy and a counter, both named, and between them a
    flip-flop whose only name is one that yosys autoname derived, like the
    flip-flops that memory and FSM mapping leave behind. A copy of that
    flip-flop has lost its source line but kept its RTL name, and the shared
    unit has a flip-flop with neither.
    """

    def __init__(self):
        self.cells = {}
        self.netnames = {}
        self.next_bit = 10
        self.ports = {"clk": {"direction": "input", "bits": [2]}, "rst": {"direction": "input", "bits": [3]},
                      "q": {"direction": "output", "bits": []}}
        self.netnames["clk"] = {"hide_name": 0, "bits": [2], "attributes": {}}
        self.netnames["rst"] = {"hide_name": 0, "bits": [3], "attributes": {}}

    def bit(self, name, hdlname=None):
        if name not in self.netnames:
            attributes = {"hdlname": hdlname} if hdlname else {}
            self.netnames[name] = {"hide_name": 0, "bits": [self.next_bit], "attributes": attributes}
            self.next_bit += 1
        return self.netnames[name]["bits"][0]

    def flip_flop(self, name, src, data, reset, output):
        self.cells[name] = {
            "type": "TRELLIS_FF", "parameters": {}, "attributes": {"src": src},
            "port_directions": {"CLK": "input", "LSR": "input", "DI": "input", "Q": "output"},
            "connections": {"CLK": [2], "LSR": [reset], "DI": [data], "Q": [output]},
        }

    def lut(self, name, inputs, output):
        pins = dict(zip("ABCD", inputs + ["0"] * (4 - len(inputs))))
        self.cells[name] = {
            "type": "LUT4", "parameters": {}, "attributes": {"src": "unit.sv:3.10-3.20"},
            "port_directions": {**{pin: "input" for pin in pins}, "Z": "output"},
            "connections": {**{pin: [bit] for pin, bit in pins.items()}, "Z": [output]},
        }

    def build(self):
        value = self.bit("u_settings.value", "u_settings value")
        self.flip_flop("u_settings.value_TRELLIS_FF_Q", "settings.sv:2.9-2.14", 3, 3, value)
        self.flip_flop("u_settings.value_TRELLIS_FF_DI", "settings.sv:2.9-2.14", value, 3,
                       self.bit("u_settings.value_TRELLIS_FF_DI_Q"))
        for s in range(SUBCARRIERS):
            scope = f"g_subcarrier[{s}].u_unit"
            hdl = f"g_subcarrier[{s}] u_unit"
            rst_copy = self.bit(f"{scope}.rst_copy", f"{hdl} rst_copy")
            stage = self.bit(f"{scope}.rst_copy_LUT4_A_Z_TRELLIS_FF_Q")
            count = [self.bit(f"{scope}.count[{index}]", f"{hdl} count[{index}]") for index in range(2)]
            stage_data = self.bit(f"{scope}.stage_data")
            count_data = self.bit(f"{scope}.count_data")
            self.flip_flop(f"{scope}.rst_copy_TRELLIS_FF_Q", "unit.sv:2.9-2.17", 3, 3, rst_copy)
            self.lut(f"{scope}.stage_LUT4_Z", [value, count[1]], stage_data)
            self.flip_flop(f"{scope}.rst_copy_LUT4_A_Z_TRELLIS_FF_Q", "unit.sv:2.19-2.24", stage_data, rst_copy, stage)
            self.lut(f"{scope}.count_LUT4_Z", [stage, count[0]], count_data)
            self.flip_flop(f"{scope}.count_TRELLIS_FF_Q", "unit.sv:3.15-3.20", count_data, rst_copy, count[0])
            self.flip_flop(f"{scope}.count_TRELLIS_FF_Q_1", "unit.sv:3.15-3.20", count[0], rst_copy, count[1])
            self.flip_flop(f"{scope}.stage_TRELLIS_FF_Q", "/share/yosys/lattice/cells_map_trellis.v:16.1-16.9", stage,
                           rst_copy, self.bit(f"{scope}.stage"))
            self.ports["q"]["bits"].append(count[1])
        return {"modules": {"iso_top": {"ports": self.ports, "cells": self.cells, "netnames": self.netnames}}}


def run(tmp_path, design):
    for name, text in (("top.sv", TOP), ("unit.sv", UNIT), ("settings.sv", SETTINGS)):
        (tmp_path / name).write_text(text)
    (tmp_path / "files.f").write_text("unit.sv\nsettings.sv\ntop.sv\n")
    netlist = tmp_path / "netlist.json"
    netlist.write_text(json.dumps(design))
    result = subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--top", "iso_top",
                             "--file-list", str(tmp_path / "files.f"), "--root", str(tmp_path), "--minimum", "1"],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def rewire(design, cell, pin, source):
    cells = design["modules"]["iso_top"]["cells"]
    bit = cells[source]["connections"]["Q"][0]
    cells[cell]["connections"][pin] = [bit]


def test_places_every_cell_of_a_clean_netlist(tmp_path):
    result = run(tmp_path, Builder().build())
    assert result.returncode == 0
    assert "13 placed by their own register names" in result.stdout
    assert "4 placed by the deepest name on their output" in result.stdout
    assert "1 placed by the instances of their source module" in result.stdout
    assert "4 placed by the one subcarrier their fan-in and fan-out reach" in result.stdout
    assert "0 unplaced" in result.stdout
    assert "PASS" in result.stdout


def test_fails_on_a_feed_through_an_unnamed_cell(tmp_path):
    design = Builder().build()
    cells = design["modules"]["iso_top"]["cells"]
    lut = "g_subcarrier[2].u_unit.stage_LUT4_Z"
    cells[lut]["connections"]["A"] = cells["g_subcarrier[1].u_unit.rst_copy_TRELLIS_FF_Q"]["connections"]["Q"]
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert ("VIOLATION g_subcarrier[2].u_unit.rst_copy_LUT4_A_Z_TRELLIS_FF_Q: unnamed cell in conflict, "
            "fed from subcarrier 1 (g_subcarrier[1].u_unit.rst_copy_TRELLIS_FF_Q)") in result.stdout
    assert "FAIL" in result.stdout


def test_fails_on_a_feed_between_named_registers(tmp_path):
    design = Builder().build()
    rewire(design, "g_subcarrier[2].u_unit.count_TRELLIS_FF_Q_1", "LSR", "g_subcarrier[1].u_unit.rst_copy_TRELLIS_FF_Q")
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert ("VIOLATION g_subcarrier[2].u_unit.count_TRELLIS_FF_Q_1: subcarrier 2 fed from "
            "g_subcarrier[1].u_unit.rst_copy_TRELLIS_FF_Q (subcarrier 1)") in result.stdout


def test_fails_on_a_feed_through_a_shared_cell(tmp_path):
    design = Builder().build()
    cells = design["modules"]["iso_top"]["cells"]
    relay = "u_settings.value_TRELLIS_FF_DI"
    rewire(design, relay, "DI", "g_subcarrier[1].u_unit.rst_copy_TRELLIS_FF_Q")
    cells["g_subcarrier[2].u_unit.stage_LUT4_Z"]["connections"]["A"] = cells[relay]["connections"]["Q"]
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert (f"VIOLATION {relay}: shared register fed from g_subcarrier[1].u_unit.rst_copy_TRELLIS_FF_Q "
            "(subcarrier 1) feeding g_subcarrier[2].u_unit.rst_copy_LUT4_A_Z_TRELLIS_FF_Q "
            "(subcarrier 2)") in result.stdout


def test_fails_on_a_cell_that_cannot_be_placed(tmp_path):
    design = Builder().build()
    cells = design["modules"]["iso_top"]["cells"]
    cells["g_subcarrier[0].u_unit.loose_TRELLIS_FF_Q"] = {
        "type": "TRELLIS_FF", "parameters": {}, "attributes": {"src": "unit.sv:2.19-2.24"},
        "port_directions": {"CLK": "input", "LSR": "input", "DI": "input", "Q": "output"},
        "connections": {"CLK": [2], "LSR": ["0"], "DI": ["1"], "Q": [900]},
    }
    result = run(tmp_path, design)
    assert result.returncode == 1
    assert ("UNPLACED g_subcarrier[0].u_unit.loose_TRELLIS_FF_Q: no flip-flop, RAM or port in its fan-in "
            "or fan-out") in result.stdout
    assert "FAIL, 1 sequential cells could not be placed" in result.stdout


def test_fails_on_a_missing_top(tmp_path):
    result = run(tmp_path, {"modules": {}})
    assert result.returncode == 1
    assert "FAIL, no module iso_top" in result.stdout
