#!/usr/bin/env python3
"""Run the testbench's smoke case on the synthesized netlist.

usage: gate_smoke.py NETLIST_JSON VARIANT OUTDIR [--case smoke]
"""
import argparse
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
YOSYS_LATTICE = os.path.join(os.path.dirname(os.path.realpath(subprocess.run(
    ["sh", "-c", "command -v yosys"], capture_output=True, text=True).stdout.strip() or "/usr/local/bin/yosys")),
    "..", "share", "yosys", "lattice")

# primitives that the Yosys simulation library does not model
EXTRA_MODELS = {
    "EHXPLLL": os.path.join(ROOT, "tb", "sim", "EHXPLLL.sv"),
    "IDDRX1F": os.path.join(ROOT, "tb", "sim", "IDDRX1F.sv"),
    "ODDRX1F": os.path.join(ROOT, "tb", "sim", "ODDRX1F.sv"),
    "DELAYG": os.path.join(ROOT, "tb", "sim", "DELAYG.sv"),
    "MULT18X18D": os.path.join(HERE, "MULT18X18D.sv"),
    "TRELLIS_IO": os.path.join(HERE, "GATE_TRELLIS_IO.sv"),
    "DP16KD": os.path.join(HERE, "GATE_DP16KD.sv"),
}
LIBRARY_CELLS = {"LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21", "$_TBUF_"}

# testbench hooks: (wrapper port, flattened netlist name, width)
CORE_HOOKS = [("clk_core", "u_core.clk_core", 1), ("core_rst_n", "u_core.core_rst_n", 1),
              ("kill_valid", "u_core.kill_valid", 1), ("kill_session", "u_core.kill_session", 6),
              ("killing", "u_core.killing", 64), ("port_down", "u_core.port_down", 4),
              ("rx_msg_valid", "u_core.rx_msg_valid", 4)]
LANE_HOOKS = [("trace_admit_valid", "trace_admit_valid", 1), ("trace_admit_port", "trace_admit_port", 2),
              ("trace_walker_valid", "trace_walker_valid", 1), ("trace_walker_order", "trace_walker_order", 32)]
PORT_HOOKS = [("walk_done_valid", "walk_done_valid", 1), ("walk_done_session", "walk_done_session", 6),
              ("walk_cancelled", "walk_cancelled", 32), ("walk_traded", "walk_traded", 32)]
SRAM_HOOKS = [("sram_rst_n", "u_sram.sram_rst_n", 1), ("clk_sram", "u_sram.clk_sram", 1),
              ("req_valid", "u_sram.req_valid", 7)]
MAC_HOOKS = [("tx_rst_n", "tx_rst_n", 1), ("clk_tx", "clk_tx", 1), ("tx_rec_valid", "tx_rec_valid", 1),
             ("rx_rst_n", "rx_rst_n", 1)]


# Synthesis can leave a port name on a wire that no longer has a driver, so a
# reset hook without one is taken from the last stage of its synchronizer.
RESET_SOURCES = {
    "u_core.core_rst_n": ["u_clocks.u_core_reset", "u_clocks.u_core_status"],
    "u_sram.sram_rst_n": ["u_clocks.u_sram_reset"],
}
RESET_SOURCES.update({"g_link[%d].u_mac.tx_rst_n" % n: ["u_clocks.u_tx_reset"] for n in range(5)})


def driven_bits(top):
    bits = set()
    for cell in top["cells"].values():
        for port, connection in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                bits.update(b for b in connection if isinstance(b, int))
    for port in top["ports"].values():
        if port["direction"] in ("input", "inout"):
            bits.update(b for b in port["bits"] if isinstance(b, int))
    return bits


def last_stage(top, instance):
    """Netlist reference to the output of a reset synchronizer.

    The name of the last stage often has no driver, so the flip-flop that
    samples the stage before it is looked up instead.
    """
    stage = top["netnames"].get(instance + ".stage")
    if stage is None or len(stage["bits"]) < 2:
        return None
    before = stage["bits"][-2]
    outputs = [cell["connections"]["Q"][0] for cell in top["cells"].values()
               if cell["type"] == "TRELLIS_FF" and cell["connections"].get("DI") == [before]]
    if len(outputs) != 1:
        return None
    for name, net in sorted(top["netnames"].items()):
        if net.get("hide_name", 0) == 0 and outputs[0] in net["bits"]:
            if len(net["bits"]) == 1:
                return reference(name)
            return "%s[%d]" % (reference(name), net["bits"].index(outputs[0]))
    return None


def fail(message):
    print("gate-level smoke FAIL: " + message)
    sys.exit(1)


def reference(name):
    return "u_gate.\\%s " % name


def wrapper(top):
    """A mce_top that holds the netlist and gives the testbench its hooks."""
    netnames, ports = top["netnames"], top["ports"]
    driven = driven_bits(top)
    missing = []

    def hook(name, width):
        if name in netnames and len(netnames[name]["bits"]) == width:
            if all(b in driven for b in netnames[name]["bits"] if isinstance(b, int)):
                return reference(name)
        for instance in RESET_SOURCES.get(name, []):
            source = last_stage(top, instance)
            if source:
                return source
        missing.append(name)
        return "%d'd0" % width

    lines = ["module mce_top #(parameter logic [7:0] VARIANT = \"A\") ("]
    declarations = []
    for name, port in ports.items():
        width = len(port["bits"])
        direction = port["direction"]
        kind = "wire" if direction == "inout" else "logic"
        declarations.append("  %s %s %s%s" % (direction, kind, "[%d:0] " % (width - 1) if width > 1 else "", name))
    lines.append(",\n".join(declarations))
    lines += [");", ""]
    lines.append("  mce_top_gate u_gate (%s);" % ", ".join(".%s(%s)" % (n, n) for n in ports))
    lines.append("")

    lane_hooks = []
    for lane in range(4):
        prefix = "u_core.g_lane[%d].u_lane." % lane
        lane_hooks.append("{%s}" % ", ".join(hook(prefix + name, width) for _, name, width in LANE_HOOKS))
    port_hooks = []
    for port_number in range(4):
        prefix = "u_core.g_port[%d].u_port." % port_number
        port_hooks.append("{%s}" % ", ".join(hook(prefix + name, width) for _, name, width in PORT_HOOKS))
    lines.append("  gate_core_hooks u_core (")
    connections = ["    .%s(%s)" % (port, hook(name, width)) for port, name, width in CORE_HOOKS]
    connections.append("    .lane_hooks({%s})" % ", ".join(reversed(lane_hooks)))
    connections.append("    .port_hooks({%s})" % ", ".join(reversed(port_hooks)))
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    lines.append("  gate_sram_hooks u_sram (%s);" % ", ".join(
        ".%s(%s)" % (port, hook(name, width)) for port, name, width in SRAM_HOOKS))
    lines.append("")
    for port, name, width in MAC_HOOKS:
        lines.append("  wire [4:0] mac_%s = {%s};" % (port, ", ".join(
            hook("g_link[%d].u_mac.%s" % (link, name), width) for link in reversed(range(5)))))
    lines.append("  for (genvar n = 0; n < 5; n++) begin : g_link")
    lines.append("    gate_mac_hooks u_mac (%s);" % ", ".join(
        ".%s(mac_%s[n])" % (port, port) for port, _, _ in MAC_HOOKS))
    lines.append("  end")
    lines += ["", "endmodule", ""]
    return "\n".join(lines), missing


HOOK_MODULES = """
module gate_lane_tables;
  logic [31:0] commit_table [4096];
  logic [39:0] queue_table [4096];
  initial for (int i = 0; i < 4096; i++) begin
    commit_table[i] = '0;
    queue_table[i] = '0;
  end
endmodule

module gate_lane_hooks (input logic [35:0] hooks);
  logic trace_admit_valid, trace_walker_valid;
  logic [1:0] trace_admit_port;
  logic [31:0] trace_walker_order;
  logic [31:0] commit_table [4096];
  logic [39:0] queue_table [4096];
  assign {trace_admit_valid, trace_admit_port, trace_walker_valid, trace_walker_order} = hooks;
  gate_lane_tables u_tables ();
  initial for (int i = 0; i < 4096; i++) begin
    commit_table[i] = '0;
    queue_table[i] = '0;
  end
endmodule

module gate_port_hooks (input logic [70:0] hooks);
  logic walk_done_valid;
  logic [5:0] walk_done_session;
  logic [31:0] walk_cancelled, walk_traded;
  assign {walk_done_valid, walk_done_session, walk_cancelled, walk_traded} = hooks;
endmodule

module gate_core_hooks (
  input logic clk_core, core_rst_n, kill_valid,
  input logic [5:0] kill_session,
  input logic [63:0] killing,
  input logic [3:0] port_down, rx_msg_valid,
  input logic [3:0][35:0] lane_hooks,
  input logic [3:0][70:0] port_hooks
);
  for (genvar k = 0; k < 4; k++) begin : g_lane
    gate_lane_hooks u_lane (.hooks(lane_hooks[k]));
  end
  for (genvar p = 0; p < 4; p++) begin : g_port
    gate_port_hooks u_port (.hooks(port_hooks[p]));
  end
endmodule

module gate_sram_hooks (input logic sram_rst_n, clk_sram, input logic [6:0] req_valid);
endmodule

module gate_mac_hooks (input logic tx_rst_n, clk_tx, tx_rec_valid, rx_rst_n);
endmodule

module \\$_TBUF_ (input logic A, E, output wire Y);
  assign Y = E ? A : 1'bz;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("variant")
    parser.add_argument("out")
    parser.add_argument("--case", default="smoke")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    with open(args.netlist) as handle:
        design = json.load(handle)
    top = design["modules"].get("mce_top")
    if top is None:
        fail("no mce_top in " + args.netlist)
    kinds = {cell["type"] for cell in top["cells"].values()} - {"$scopeinfo"}
    unmodelled = sorted(kinds - LIBRARY_CELLS - set(EXTRA_MODELS))
    if unmodelled:
        fail("no simulation model for " + ", ".join(unmodelled))

    gate = os.path.join(out, "mce_top_gate.v")
    script = "; ".join([
        "read_json " + os.path.abspath(args.netlist),
        "delete t:$scopeinfo",
        "chtype -map TRELLIS_IO GATE_TRELLIS_IO",
        "chtype -map DP16KD GATE_DP16KD",
        "rename mce_top mce_top_gate",
        "write_verilog -noattr -selected " + gate,
    ])
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(gate):
        fail("yosys could not write the netlist: " + result.stderr.strip()[-300:])

    text, missing = wrapper(top)
    wrapper_path = os.path.join(out, "mce_top_wrapper.sv")
    with open(wrapper_path, "w") as handle:
        handle.write(text + HOOK_MODULES)
    with open(os.path.join(out, "missing_hooks.txt"), "w") as handle:
        handle.write("\n".join(missing) + "\n")
    if missing:
        print("hooks without a driven net in the netlist, tied to zero: " + ", ".join(missing))

    library = os.path.normpath(os.path.join(YOSYS_LATTICE, "cells_sim_ecp5.v"))
    sources = [os.path.join(ROOT, "rtl", "common", "mce_pkg.sv"), library, gate, wrapper_path]
    sources += [EXTRA_MODELS[k] for k in sorted(kinds & set(EXTRA_MODELS))]
    defines = subprocess.run(["make", "-s", "--no-print-directory", "VARIANT=" + args.variant, "--eval",
                              "release-print-%: ; @echo $($*)", "release-print-TB_DEFINES"],
                             cwd=ROOT, capture_output=True, text=True).stdout.strip()
    if not defines:
        fail("could not read TB_DEFINES from tb/tb.mk")
    command = ["make", "tb-run", "VARIANT=" + args.variant, "CASES=" + args.case,
               "TB_DIR=" + os.path.join(out, "tb"), "TB_RTL=" + " ".join(sources),
               "TB_DEFINES=%s +incdir+%s -Wno-MULTIDRIVEN" % (defines, os.path.dirname(library))]
    print("$ " + " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT)
    if result.returncode != 0:
        fail("case %s did not pass on the netlist%s" % (
            args.case, " (hooks tied to zero: %d)" % len(missing) if missing else ""))
    print("gate-level smoke pass: case %s on the synthesized netlist" % args.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
