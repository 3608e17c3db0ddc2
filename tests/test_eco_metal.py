# Tests of the metal-only ECO stage's cone and spare mapping

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import eco_metal_cone as cone  # noqa: E402
import eco_metal_plan as plan  # noqa: E402

LIBERTY = """
library (small) {
  cell ("sky130_fd_sc_hd__inv_1") {
    pin ("A") { direction : "input"; }
    pin ("Y") { direction : "output"; function : "(!A)"; timing () { related_pin : "A"; } }
  }
  cell ("sky130_fd_sc_hd__inv_2") {
    pin ("A") { direction : "input"; }
    pin ("Y") { direction : "output"; function : "(!A)"; }
  }
  cell ("sky130_fd_sc_hd__buf_1") {
    pin ("A") { direction : "input"; }
    pin ("X") { direction : "output"; function : "(A)"; }
  }
  cell ("sky130_fd_sc_hd__nand2_1") {
    pin ("A") { direction : "input"; }
    pin ("B") { direction : "input"; }
    pin ("Y") { direction : "output"; function : "(!A) | (!B)"; }
  }
  cell ("sky130_fd_sc_hd__nand2_2") {
    pin ("A") { direction : "input"; }
    pin ("B") { direction : "input"; }
    pin ("Y") { direction : "output"; function : "(!A) | (!B)"; }
  }
  cell ("sky130_fd_sc_hd__nor2_1") {
    pin ("A") { direction : "input"; }
    pin ("B") { direction : "input"; }
    pin ("Y") { direction : "output"; function : "(!A&!B)"; }
  }
  cell ("sky130_fd_sc_hd__and2_1") {
    pin ("A") { direction : "input"; }
    pin ("B") { direction : "input"; }
    pin ("X") { direction : "output"; function : "(A&B)"; }
  }
  cell ("sky130_fd_sc_hd__and4_1") {
    pin ("A") { direction : "input"; }
    pin ("B") { direction : "input"; }
    pin ("C") { direction : "input"; }
    pin ("D") { direction : "input"; }
    pin ("X") { direction : "output"; function : "(A&B&C&D)"; }
  }
  cell ("sky130_fd_sc_hd__xor2_2") {
    pin ("A") { direction : "input"; }
    pin ("B") { direction : "input"; }
    pin ("X") { direction : "output"; function : "(A&!B) | (!A&B)"; }
  }
  cell ("sky130_fd_sc_hd__mux2_1") {
    pin ("A0") { direction : "input"; }
    pin ("A1") { direction : "input"; }
    pin ("S") { direction : "input"; }
    pin ("X") { direction : "output"; function : "(A0&!S) | (A1&S)"; }
  }
  cell ("sky130_fd_sc_hd__conb_1") {
    pin ("HI") { direction : "output"; function : "1"; }
    pin ("LO") { direction : "output"; function : "0"; }
  }
  cell ("sky130_fd_sc_hd__dfrtp_1") {
    ff ("IQ","IQ_N") { clocked_on : "CLK"; next_state : "D"; clear : "!RESET_B"; }
    pin ("CLK") { direction : "input"; }
    pin ("D") { direction : "input"; }
    pin ("RESET_B") { direction : "input"; }
    pin ("Q") { direction : "output"; function : "IQ"; }
  }
  cell ("sky130_fd_sc_hd__sdfrtp_2") {
    ff ("IQ","IQ_N") { clocked_on : "CLK"; next_state : "(D&!SCE) | (SCD&SCE)"; clear : "!RESET_B"; }
    pin ("CLK") { direction : "input"; }
    pin ("D") { direction : "input"; }
    pin ("RESET_B") { direction : "input"; }
    pin ("SCD") { direction : "input"; }
    pin ("SCE") { direction : "input"; }
    pin ("Q") { direction : "output"; function : "IQ"; }
    test_cell () {
      pin ("D") { direction : "input"; }
      pin ("Q") { direction : "output"; function : "IQ"; }
    }
  }
  cell ("sky130_fd_sc_hd__sdlclkp_1") {
    latch ("IQ","IQ_N") { enable : "!CLK"; data_in : "(GATE) | (SCE)"; }
    pin ("CLK") { direction : "input"; }
    pin ("GATE") { direction : "input"; }
    pin ("SCE") { direction : "input"; }
    pin ("GCLK") { direction : "output"; function : "(CLK&IQ)"; }
  }
}
"""

# Layout: two registers of unit u_a on the core reset tree, one port register, a gated flop, and a spare group
LAYOUT = r"""
/* layout */
module acq (clk, rst_n, test_mode, scan_en, scan_in, scan_out, a, b);
 input clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [3:0] a;
 input b;
 wire staged_q;
 wire core_rst;
 wire port_rst;
 wire \u_a.x ;
 sky130_fd_sc_hd__dfrtp_1 \u_core_reset.staged$_DFF_P_  (.CLK(clk), .D(\u_core_reset.u_sync.stage[1] ), .RESET_B(1'b1), .Q(staged_q));
 sky130_fd_sc_hd__dfrtp_1 \u_core_reset.u_sync.stage[1]$_DFF_PN0_  (.CLK(clk), .D(1'b1), .RESET_B(rst_n), .Q(\u_core_reset.u_sync.stage[1] ));
 sky130_fd_sc_hd__mux2_1 reset_mux (.A0(staged_q), .A1(rst_n), .S(test_mode), .X(core_rst));
 sky130_fd_sc_hd__mux2_1 port_mux (.A0(\u_core_reset.u_sync.stage[1] ), .A1(rst_n), .S(test_mode), .X(port_rst));
 sky130_fd_sc_hd__buf_1 tree_buf (.A(core_rst), .X(core_rst_leaf));
 sky130_fd_sc_hd__buf_1 clk_buf (.A(clk), .X(clk_leaf));
 sky130_fd_sc_hd__and2_1 g1 (.A(a[0]), .B(a[1]), .X(n1));
 sky130_fd_sc_hd__sdfrtp_2 \u_a.x$_DFF_PP0_  (.CLK(clk_leaf), .D(n1), .RESET_B(core_rst_leaf), .SCD(scan_in[0]), .SCE(scan_en), .Q(\u_a.x ));
 sky130_fd_sc_hd__sdfrtp_2 \u_a.y$_DFF_PP0_  (.CLK(clk_leaf), .D(\u_a.x ), .RESET_B(core_rst_leaf), .SCD(\u_a.x ), .SCE(scan_en), .Q(\u_a.y ));
 sky130_fd_sc_hd__sdfrtp_2 \u_a.ready$_DFF_PP0_  (.CLK(clk_leaf), .D(b), .RESET_B(port_rst), .SCD(\u_a.y ), .SCE(scan_en), .Q(\u_a.ready ));
 sky130_fd_sc_hd__buf_1 out_buf (.A(\u_a.ready ), .X(scan_out[0]));
 sky130_fd_sc_hd__sdlclkp_1 \u_a.u_gate.u_cell  (.CLK(clk), .GATE(b), .SCE(scan_en), .GCLK(gclk));
 sky130_fd_sc_hd__sdfrtp_2 \u_a.z$_DFF_PP0_  (.CLK(gclk), .D(a[3]), .RESET_B(core_rst_leaf), .SCD(scan_in[1]), .SCE(scan_en), .Q(\u_a.z ));
 sky130_fd_sc_hd__buf_1 out_buf1 (.A(\u_a.z ), .X(scan_out[1]));
 sky130_fd_sc_hd__conb_1 spare_g0_conb_0 (.LO(spare_g0_lo));
 sky130_fd_sc_hd__nand2_2 spare_g0_nand2_0 (.A(spare_g0_lo), .B(spare_g0_lo));
 sky130_fd_sc_hd__inv_2 spare_g0_inv_0 (.A(spare_g0_lo));
 sky130_fd_sc_hd__xor2_2 spare_g0_xor2_0 (.A(spare_g0_lo), .B(spare_g0_lo));
 sky130_fd_sc_hd__sdfrtp_2 spare_g0_sdfrtp_0 (.CLK(spare_g0_lo), .D(spare_g0_lo), .RESET_B(spare_g0_lo), .SCD(spare_g0_lo), .SCE(spare_g0_lo));
 sky130_fd_sc_hd__sdfrtp_2 spare_g0_sdfrtp_1 (.CLK(spare_g0_lo), .D(spare_g0_lo), .RESET_B(spare_g0_lo), .SCD(spare_g0_lo), .SCE(spare_g0_lo));
endmodule
"""

# Synthesis of the RTL before the change: the same logic, built differently
BEFORE = r"""
module acq (clk, rst_n, test_mode, scan_en, scan_in, scan_out, a, b);
 input clk; input rst_n; input test_mode; input scan_en; input [1:0] scan_in; output [1:0] scan_out; input [3:0] a; input b;
 sky130_fd_sc_hd__dfrtp_1 \u_core_reset.staged$_DFF_P_  (.CLK(clk), .D(\u_core_reset.u_sync.stage[1] ), .RESET_B(hi), .Q(staged_q));
 sky130_fd_sc_hd__dfrtp_1 \u_core_reset.u_sync.stage[1]$_DFF_PN0_  (.CLK(clk), .D(hi), .RESET_B(rst_n), .Q(\u_core_reset.u_sync.stage[1] ));
 sky130_fd_sc_hd__conb_1 tie (.HI(hi));
 sky130_fd_sc_hd__mux2_1 m1 (.A0(staged_q), .A1(rst_n), .S(test_mode), .X(core_rst));
 sky130_fd_sc_hd__mux2_1 m2 (.A0(\u_core_reset.u_sync.stage[1] ), .A1(rst_n), .S(test_mode), .X(port_rst));
 sky130_fd_sc_hd__nand2_1 g1 (.A(a[0]), .B(a[1]), .Y(n1));
 sky130_fd_sc_hd__inv_1 g2 (.A(n1), .Y(n2));
 sky130_fd_sc_hd__dfrtp_1 \u_a.x$_DFF_PP0_  (.CLK(clk), .D(n2), .RESET_B(core_rst), .Q(\u_a.x ));
 sky130_fd_sc_hd__dfrtp_1 \u_a.y$_DFF_PP0_  (.CLK(clk), .D(\u_a.x ), .RESET_B(core_rst), .Q(\u_a.y ));
 sky130_fd_sc_hd__dfrtp_1 \u_a.ready$_DFF_PP0_  (.CLK(clk), .D(b), .RESET_B(port_rst), .Q(\u_a.ready ));
 sky130_fd_sc_hd__sdlclkp_1 \u_a.u_gate.u_cell  (.CLK(clk), .GATE(b), .SCE(scan_en), .GCLK(gclk));
 sky130_fd_sc_hd__dfrtp_1 \u_a.z$_DFF_PP0_  (.CLK(gclk), .D(a[3]), .RESET_B(core_rst), .Q(\u_a.z ));
 sky130_fd_sc_hd__conb_1 lo (.LO(scan_out[0]));
 sky130_fd_sc_hd__conb_1 lo1 (.LO(scan_out[1]));
endmodule
"""

# After the change: u_a.y takes x, or a new register without a clear when all four bits of a are set, and a new
# register with a clear samples b
AFTER = BEFORE.replace(
    r"sky130_fd_sc_hd__dfrtp_1 \u_a.y$_DFF_PP0_  (.CLK(clk), .D(\u_a.x ), .RESET_B(core_rst), .Q(\u_a.y ));",
    r"""sky130_fd_sc_hd__dfrtp_1 \u_a.y$_DFF_PP0_  (.CLK(clk), .D(n5), .RESET_B(core_rst), .Q(\u_a.y ));
 sky130_fd_sc_hd__nand2_1 g3 (.A(\u_a.all ), .B(\u_a.seen ), .Y(n3));
 sky130_fd_sc_hd__inv_1 g4 (.A(\u_a.x ), .Y(n4));
 sky130_fd_sc_hd__nand2_1 g5 (.A(n3), .B(n4), .Y(n5));
 sky130_fd_sc_hd__nand2_1 g6 (.A(a[0]), .B(a[1]), .Y(n6));
 sky130_fd_sc_hd__nand2_1 g7 (.A(a[2]), .B(a[3]), .Y(n7));
 sky130_fd_sc_hd__nor2_1 g8 (.A(n6), .B(n7), .Y(n8));
 sky130_fd_sc_hd__dfrtp_1 \u_a.all$_DFF_P_  (.CLK(clk), .D(n8), .RESET_B(hi), .Q(\u_a.all ));
 sky130_fd_sc_hd__buf_1 g9 (.A(b), .X(n9));
 sky130_fd_sc_hd__dfrtp_1 \u_a.seen$_DFF_PP0_  (.CLK(clk), .D(n9), .RESET_B(core_rst), .Q(\u_a.seen ));""")

CENTRES = {
    "u_core_reset.staged$_DFF_P_": (10, 10), "u_core_reset.u_sync.stage[1]$_DFF_PN0_": (12, 10),
    "reset_mux": (14, 10), "port_mux": (16, 10), "tree_buf": (50, 50), "clk_buf": (50, 60), "g1": (40, 40),
    "u_a.x$_DFF_PP0_": (40, 45), "u_a.y$_DFF_PP0_": (45, 45), "u_a.ready$_DFF_PP0_": (48, 45), "out_buf": (90, 45),
    "u_a.u_gate.u_cell": (60, 60), "u_a.z$_DFF_PP0_": (62, 60), "out_buf1": (90, 60),
    "spare_g0_conb_0": (100, 100), "spare_g0_nand2_0": (101, 100), "spare_g0_inv_0": (102, 100),
    "spare_g0_xor2_0": (103, 100), "spare_g0_sdfrtp_0": (104, 100), "spare_g0_sdfrtp_1": (105, 100),
}
SPARES = [{"group": 0, "name": name, "function": name.split("_")[2], "master": master} for name, master in [
    ("spare_g0_conb_0", "sky130_fd_sc_hd__conb_1"), ("spare_g0_nand2_0", "sky130_fd_sc_hd__nand2_2"),
    ("spare_g0_inv_0", "sky130_fd_sc_hd__inv_2"), ("spare_g0_xor2_0", "sky130_fd_sc_hd__xor2_2"),
    ("spare_g0_sdfrtp_0", "sky130_fd_sc_hd__sdfrtp_2"), ("spare_g0_sdfrtp_1", "sky130_fd_sc_hd__sdfrtp_2")]]
CHAINS = {0: [("clk", "u_a.x$_DFF_PP0_"), ("clk", "u_a.y$_DFF_PP0_"), ("clk", "u_a.ready$_DFF_PP0_")],
          1: [("clk", "u_a.z$_DFF_PP0_")]}

@pytest.fixture
def files(tmp_path):
    paths = {}
    for name, text in (("small.lib", LIBERTY), ("layout.v", LAYOUT), ("before.v", BEFORE), ("after.v", AFTER)):
        paths[name] = tmp_path / name
        paths[name].write_text(text)
    return paths


def test_function_parser():
    print("eco_metal: Liberty functions")
    node = cone.parse_function("(A&!B) | (!A&B)")
    assert cone.variables(node) == {"A", "B"}
    assert cone.evaluate(node, {"A": 0b1100, "B": 0b1010}, 0b1111) == 0b0110
    assert cone.evaluate(cone.parse_function("A'"), {"A": 0b01}, 0b11) == 0b10
    assert cone.evaluate(cone.parse_function("A B + C"), {"A": 0b1100, "B": 0b1010, "C": 0b0001}, 0b1111) == 0b1001
    assert cone.parse_function("1") == ("const", 1)
    with pytest.raises(cone.EcoError):
        cone.parse_function("(A&B")


def test_liberty(files):
    print("eco_metal: Liberty cells, registers, clock gates and ties")
    library = cone.read_liberty([files["small.lib"]])
    assert library["sky130_fd_sc_hd__sdfrtp_2"].register == {"clear": ["RESET_B"], "preset": []}
    assert library["sky130_fd_sc_hd__sdfrtp_2"].inputs == {"CLK", "D", "RESET_B", "SCD", "SCE"}
    assert library["sky130_fd_sc_hd__sdfrtp_2"].outputs == {"Q": None}
    assert library["sky130_fd_sc_hd__sdlclkp_1"].state and library["sky130_fd_sc_hd__sdlclkp_1"].outputs["GCLK"] is None
    assert library["sky130_fd_sc_hd__conb_1"].outputs == {"HI": ("const", 1), "LO": ("const", 0)}
    assert cone.is_buffer(library["sky130_fd_sc_hd__buf_1"]) and cone.is_inverter(library["sky130_fd_sc_hd__inv_1"])


def test_netlist(files):
    print("eco_metal: netlist reader")
    library = cone.read_liberty([files["small.lib"]])
    netlist = cone.read_netlist(files["layout.v"], library)
    assert netlist.ports["a[3]"] == "input" and netlist.ports["scan_out[1]"] == "output"
    assert netlist.cells["u_a.x$_DFF_PP0_"][1]["RESET_B"] == "core_rst_leaf"
    assert netlist.drivers["u_a.x"] == ("u_a.x$_DFF_PP0_", "Q")
    assert cone.leaf_key(netlist, library, "u_a.x") == "reg:u_a.x"
    assert cone.leaf_key(netlist, library, "gclk") == "out:u_a.u_gate.u_cell/GCLK"
    assert cone.trace_clock(netlist, library, "clk_leaf") == ("port:clk", False)
    assert cone.trace_clock(netlist, library, "gclk") == ("gate:u_a.u_gate.u_cell", False)


def test_exact_comparison(files):
    print("eco_metal: exact comparison, by every combination and by the equivalence checker")
    library = cone.read_liberty([files["small.lib"]])
    layout = cone.read_netlist(files["layout.v"], library)
    before = cone.read_netlist(files["before.v"], library)
    assert cone.exactly_equal((layout, library, "n1"), (before, library, "n2"))
    assert not cone.exactly_equal((layout, library, "n1"), (before, library, "n1"))
    assert cone.exactly_equal((layout, library, "n1"), (before, library, "n1"), complement=True)

    # Wide cones go to the checker, which must find the one pair that differs among equal ones
    cone.EXHAUSTIVE_LEAVES, kept = 0, cone.EXHAUSTIVE_LEAVES
    try:
        answers = cone.solve([cone.prepare((layout, library, "n1"), (before, library, net)) for net in ("n2", "n1", "n2")])
    finally:
        cone.EXHAUSTIVE_LEAVES = kept
    assert answers == [True, False, True]


def test_changed_cone(files):
    print("eco_metal: changed endpoints, new registers and the cone cut at the layout's nets")
    result = cone.analyse(files["layout.v"], files["after.v"], files["before.v"], [files["small.lib"]])
    assert [entry["endpoint"] for entry in result["changed"]] == ["next:u_a.y"]
    registers = {entry["register"]: entry for entry in result["new_registers"]}
    assert set(registers) == {"u_a.all", "u_a.seen"}
    assert registers["u_a.all"]["clear"]["tie"] == 1
    assert registers["u_a.seen"]["clear"]["source"] == "reg:u_core_reset.staged"
    assert {c[0] for c in registers["u_a.seen"]["clear"]["candidates"]} == {"u_a.x$_DFF_PP0_", "u_a.y$_DFF_PP0_", "u_a.z$_DFF_PP0_"}
    assert registers["u_a.seen"]["clock"] == "port:clk"

    # The new register's data is the port b itself, the changed register reads the layout's x, and the half of
    # the new register's data that the layout carries inverted takes an inverter on the layout's and2
    assert registers["u_a.seen"]["d"] == {"layout": ["b"]}
    functions = sorted(gate["function"] for gate in result["gates"])
    assert functions == ["inv", "inv", "nand2", "nand2", "nand2", "nor2"]
    assert {"function": "inv", "inputs": {"A": {"layout": ["n1"]}}, "output": "n7"} in result["gates"]
    assert any(gate["inputs"] == {"A": {"layout": ["u_a.x"]}} for gate in result["gates"])


def make_planner(files, data, reach=300.0, spares=None):
    library = cone.read_liberty([files["small.lib"]])
    netlist = cone.read_netlist(files["layout.v"], library)
    chains = {chain: list(members) for chain, members in CHAINS.items()}
    return plan.Planner(data, netlist, library, dict(CENTRES), [dict(s) for s in (spares or SPARES)], chains, reach)


def test_assignment():
    print("eco_metal: least-cost assignment")
    assert plan.assign([[4, 1, 3], [2, 0, 5], [3, 2, 2]]) == [1, 0, 2]
    assert plan.assign([[1, 9, 9, 0], [9, 1, 9, 0]]) in ([3, 1], [0, 3])


def test_free_spares(files):
    print("eco_metal: free spares from their ties")
    planner = make_planner(files, {"gates": [], "new_registers": [], "changed": []})
    assert all(spare["free"] for spare in planner.spares)
    planner.netlist.cells["spare_g0_inv_0"][1]["A"] = "n1"
    assert not planner.is_free(next(s for s in planner.spares if s["name"] == "spare_g0_inv_0"))


def test_refusal_by_reach(files):
    print("eco_metal: a change that needs more spares of one function than lie within reach is refused")
    data = {"gates": [{"function": "xor2", "inputs": {"A": {"layout": ["a[0]"]}, "B": {"layout": ["b"]}},
                       "output": f"n{index}"} for index in range(2)], "new_registers": [], "changed": []}
    for index in range(2):
        data["changed"].append({"endpoint": f"pin:x{index}", "kind": "pin", "instance": "u_a.x$_DFF_PP0_", "pin": "D",
                                "root": {"net": f"n{index}"}})
    with pytest.raises(plan.Refusal, match=r"needs 2 xor2 within 300 um .* and 1 free xor2 spares lie within reach"):
        make_planner(files, data).plan()
    with pytest.raises(plan.Refusal, match=r"needs 2 xor2 within 10 um .* and 0 free xor2 spares lie within reach"):
        make_planner(files, data, reach=10.0).plan()


def registers_data(clear):
    return {"gates": [], "changed": [], "new_registers": [{
        "register": "u_a.seen", "instance": "u_a.seen$_DFF_PP0_", "master": "sky130_fd_sc_hd__dfrtp_1",
        "d": {"layout": ["b"]}, "clock": "port:clk", "clock_inverted": False, "clear": clear, "complemented": False}]}


def test_new_register(files):
    print("eco_metal: a new register on its clock's leaf, its unit's clear and the nearest chain")
    clear = {"source": "reg:u_core_reset.staged", "inverted": False,
             "candidates": [["u_a.x$_DFF_PP0_", "RESET_B", "core_rst_leaf"]]}
    planner = make_planner(files, registers_data(clear)).plan()
    connections = {(instance, pin): net for instance, pin, net in planner.connections}
    flop = next(name for name in planner.used if "sdfrtp" in name)
    assert connections[(flop, "CLK")] == "clk_leaf"
    assert connections[(flop, "RESET_B")] == "core_rst_leaf"
    assert connections[(flop, "D")] == "b"

    # It joins chain 0 after y, the nearest flop that is not the chain's last, and ready shifts from it
    assert [member[1] for member in planner.chains[0]] == ["u_a.x$_DFF_PP0_", "u_a.y$_DFF_PP0_", flop,
                                                            "u_a.ready$_DFF_PP0_"]
    assert connections[(flop, "SCD")] == "u_a.y" and connections[(flop, "SCE")] == "scan_en"
    assert connections[("u_a.ready$_DFF_PP0_", "SCD")] == connections[(flop, "Q")]


def test_register_without_clear(files):
    print("eco_metal: a register that the RTL does not clear takes its group's high tie")
    planner = make_planner(files, registers_data({"source": "1'b1", "tie": 1, "candidates": []})).plan()
    flop = next(name for name in planner.used if "sdfrtp" in name)
    connections = {(instance, pin): net for instance, pin, net in planner.connections}
    assert connections[(flop, "RESET_B")] == "spare_g0_hi"
    assert connections[("spare_g0_conb_0", "HI")] == "spare_g0_hi"
    assert "spare_g0_hi" in planner.new_nets


def test_refusal_of_the_port_clear(files):
    print("eco_metal: a clear from the synchronizer output that clears the port registers is refused")
    clear = {"source": "reg:u_core_reset.staged", "inverted": False,
             "candidates": [["u_a.ready$_DFF_PP0_", "RESET_B", "port_rst"]]}
    with pytest.raises(plan.Refusal, match="synchronizer output that clears the port registers"):
        make_planner(files, registers_data(clear)).plan()


def test_refusal_of_another_reset(files):
    print("eco_metal: a clear from another reset's tree is refused")
    clear = {"source": "reg:u_sample_reset.u_sync.stage[1]", "inverted": False,
             "candidates": [["u_a.x$_DFF_PP0_", "RESET_B", "core_rst_leaf"]]}
    with pytest.raises(plan.Refusal, match="another reset's tree"):
        make_planner(files, registers_data(clear)).plan()


def test_refusal_of_another_clock(files):
    print("eco_metal: a clock from another clock's tree is refused")
    clear = {"source": "reg:u_core_reset.staged", "inverted": False,
             "candidates": [["u_a.x$_DFF_PP0_", "RESET_B", "core_rst_leaf"]]}
    data = registers_data(clear)
    data["new_registers"][0]["clock"] = "port:smp_clk"
    with pytest.raises(plan.Refusal, match="no leaf of the clock tree comes from port:smp_clk"):
        make_planner(files, data).plan()

    # A leaf that the nearest search hands over from the gated branch is caught by its trace
    planner = make_planner(files, registers_data(clear))
    planner._leaves = {("port:clk", False): ["gclk"]}
    with pytest.raises(plan.Refusal, match="another clock's tree"):
        planner.plan()


def test_written_plan(files, tmp_path):
    print("eco_metal: the plan, the used spares and the chain list as written")
    clear = {"source": "1'b1", "tie": 1, "candidates": []}
    planner = make_planner(files, registers_data(clear)).plan()
    planner.write(tmp_path / "plan.tcl", tmp_path / "used.tsv", tmp_path / "chains.txt", "cone.json")
    text = (tmp_path / "plan.tcl").read_text()
    assert text.startswith("# Generated by scripts/eco_metal_plan.py")
    assert "{{spare_g0_sdfrtp_0} {CLK} {clk_leaf}}" in text
    assert (tmp_path / "used.tsv").read_text().splitlines()[0].startswith("spare_g0_conb_0\t")
    chains = plan.read_chains(tmp_path / "chains.txt")
    assert [member[1] for member in chains[0]][2] == "spare_g0_sdfrtp_0"
