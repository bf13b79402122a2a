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

LANES, PORTS, WALKERS, LINKS = 4, 4, 2, 5
UPDATE_BITS = 57

# testbench hooks: (name in the testbench, width, type when not a vector)
CORE_HOOKS = [("clk_core", 1), ("core_rst_n", 1), ("kill_valid", 1), ("kill_session", 6), ("killing", 64),
              ("port_down", 4), ("rx_msg_valid", 4), ("md_valid", 4), ("md_ready", 4),
              ("md_data", LANES * UPDATE_BITS, "mce_pkg::level_update_t [%d:0]" % (LANES - 1))]
LANE_HOOKS = [("trace_admit_valid", 1), ("trace_admit_port", 2), ("trace_admit_held", 1),
              ("trace_resume_valid", 1), ("trace_resume_parked", 1), ("trace_resume_port", 2),
              ("trace_walker_valid", 1), ("trace_walker_order", 32)]
WALKER_HOOKS = [("quarantine", 1), ("quarantine_node", 20)]
PORT_HOOKS = [("walk_done_valid", 1), ("walk_done_session", 6), ("walk_cancelled", 32), ("walk_traded", 32)]
FREELIST_HOOKS = [("bump", 21), ("free_count", 21)]
SRAM_HOOKS = [("sram_rst_n", 1), ("clk_sram", 1), ("req_valid", 7)]
MAC_HOOKS = [("tx_rst_n", 1), ("clk_tx", 1), ("tx_rec_valid", 1), ("rx_rst_n", 1)]

# Hooks that synthesis may remove and that only report events the smoke case
# never causes: kills, link loss, walks, quarantines, freelist jumps and the
# first access after a reset, and parked barrier markers. Without a driven net
# they are tied to zero.
INACTIVE = {"kill_valid", "kill_session", "killing", "port_down", "rx_msg_valid", "quarantine", "walk_done_valid",
            "walk_done_session", "walk_cancelled", "walk_traded", "bump", "free_count", "req_valid", "tx_rec_valid",
            "trace_resume_parked"}
MARKET_DATA = ("md_valid", "md_ready", "md_data")

# Synthesis can leave a port name on a wire that no longer has a driver, so a
# reset hook without one is taken from the last stage of its synchronizer.
RESET_SOURCES = {
    "u_core.core_rst_n": ["u_clocks.u_core_reset", "u_clocks.u_core_status"],
    "u_sram.sram_rst_n": ["u_clocks.u_sram_reset"],
}
RESET_SOURCES.update({"g_link[%d].u_mac.tx_rst_n" % n: ["u_clocks.u_tx_reset"] for n in range(LINKS)})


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
    stage = top["netnames"].get(instance + ".stage") or top["netnames"].get(instance + ".g_behaviour.stage")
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


def bit_names(top):
    names = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: len(item[0])):
        if net.get("hide_name", 0) == 0:
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    names.setdefault(bit, (name, index, len(net["bits"])))
    return names


def bit_reference(names, bit):
    if bit in ("0", "1"):
        return "1'b" + bit
    if bit not in names:
        return None
    name, index, width = names[bit]
    return reference(name) if width == 1 else "%s[%d]" % (reference(name), index)


def pointer_step(top, names, driven, pointer):
    """Expression that is 1 in the cycles after which a FIFO pointer steps, its reset and clock.

    Bit 0 of the pointer toggles at every step, so a step is an enabled
    flip-flop whose input differs from its output.
    """
    net = top["netnames"].get(pointer)
    if net is None or not isinstance(net["bits"][0], int) or net["bits"][0] not in driven:
        return None
    cells = [cell for cell in top["cells"].values()
             if cell["type"] == "TRELLIS_FF" and cell["connections"].get("Q") == [net["bits"][0]]]
    if len(cells) != 1:
        return None
    parameters, connections = cells[0]["parameters"], cells[0]["connections"]
    pins = {pin: bit_reference(names, connections[pin][0]) for pin in ("CLK", "CE", "DI", "Q", "LSR")}
    if None in pins.values() or parameters.get("CLKMUX") != "CLK" or parameters.get("CEMUX") not in ("CE", "INV") or \
            parameters.get("LSRMUX") not in ("LSR", "INV") or parameters.get("SRMODE") != "ASYNC":
        return None
    enable = pins["CE"] if parameters["CEMUX"] == "CE" else "!" + pins["CE"]
    reset = pins["LSR"] if parameters["LSRMUX"] == "LSR" else "!" + pins["LSR"]
    return "%s && %s != %s" % (enable, pins["DI"], pins["Q"]), reset, pins["CLK"]


def fail(message):
    print("gate-level smoke FAIL: " + message)
    sys.exit(1)


def reference(name):
    return "u_gate.\\%s " % name


def declaration(field):
    name, width = field[:2]
    if len(field) > 2:
        return "%s %s;" % (field[2], name)
    return "logic %s%s;" % ("[%d:0] " % (width - 1) if width > 1 else "", name)


def hook_width(fields):
    return sum(field[1] for field in fields)


def unpack(fields, source):
    lines = ["  " + declaration(field) for field in fields]
    lines.append("  assign {%s} = %s;" % (", ".join(field[0] for field in fields), source))
    for field in fields:
        if len(field) > 2:
            lines.append("  initial if ($bits(%s) != %d) $fatal(1, \"FAIL testbench: %s is %%0d bits, its hook "
                         "%d\", $bits(%s));" % (field[0], field[1], field[0], field[1], field[0]))
    return lines


def hook_modules():
    """The modules that carry the hooks under the testbench's hierarchical names."""
    lane, port, walker = hook_width(LANE_HOOKS), hook_width(PORT_HOOKS), hook_width(WALKER_HOOKS)
    lines = ["module gate_lane_tables;",
             "  logic [31:0] commit_table [4096];",
             "  logic [39:0] queue_table [4096];",
             "  initial for (int i = 0; i < 4096; i++) begin",
             "    commit_table[i] = '0;",
             "    queue_table[i] = '0;",
             "  end",
             "endmodule", ""]
    lines += ["module gate_lane_hooks (input logic [%d:0] hooks);" % (lane - 1)]
    lines += unpack(LANE_HOOKS, "hooks")
    lines += ["  logic [31:0] commit_table [4096];",
              "  logic [39:0] queue_table [4096];",
              "  gate_lane_tables u_tables ();",
              "  initial for (int i = 0; i < 4096; i++) begin",
              "    commit_table[i] = '0;",
              "    queue_table[i] = '0;",
              "  end",
              "endmodule", ""]
    for name, fields in (("walker", WALKER_HOOKS), ("port", PORT_HOOKS)):
        lines.append("module gate_%s_hooks (input logic [%d:0] hooks);" % (name, hook_width(fields) - 1))
        lines += unpack(fields, "hooks")
        lines += ["endmodule", ""]

    # A forced hook reaches only the wrapper, never the netlist's registers.
    lines.append("module gate_freelist_hooks (input logic [%d:0] hooks);" % (hook_width(FREELIST_HOOKS) - 1))
    lines += unpack(FREELIST_HOOKS, "hooks")
    lines += ["endmodule", ""]

    lines += ["module gate_core_hooks (",
              "  input logic [%d:0] hooks," % (hook_width(CORE_HOOKS) - 1),
              "  input logic [%d:0][%d:0] lane_hooks," % (LANES - 1, lane - 1),
              "  input logic [%d:0][%d:0] port_hooks," % (PORTS - 1, port - 1),
              "  input logic [%d:0][%d:0] walker_hooks," % (WALKERS - 1, walker - 1),
              "  input logic [%d:0] freelist_hooks" % (hook_width(FREELIST_HOOKS) - 1),
              ");"]
    lines += unpack(CORE_HOOKS, "hooks")
    lines += ["  for (genvar k = 0; k < %d; k++) begin : g_lane" % LANES,
              "    gate_lane_hooks u_lane (.hooks(lane_hooks[k]));",
              "  end",
              "  for (genvar p = 0; p < %d; p++) begin : g_port" % PORTS,
              "    gate_port_hooks u_port (.hooks(port_hooks[p]));",
              "  end",
              "  for (genvar w = 0; w < %d; w++) begin : g_walker" % WALKERS,
              "    gate_walker_hooks u_walker (.hooks(walker_hooks[w]));",
              "  end",
              "  gate_freelist_hooks u_freelist (.hooks(freelist_hooks));",
              "endmodule", ""]
    for name, fields in (("sram", SRAM_HOOKS), ("mac", MAC_HOOKS)):
        lines.append("module gate_%s_hooks (input logic [%d:0] hooks);" % (name, hook_width(fields) - 1))
        lines += unpack(fields, "hooks")
        lines += ["endmodule", ""]
    # A copy holds what the netlist writes to a lane's market data FIFO, because
    # the FIFO's output is read only by LUTs and keeps no net of its own. Eight
    # places cover the FIFO's four.
    lines += ["module gate_md_copy (",
              "  input logic clk, reset, push, pop,",
              "  input logic [%d:0] in_data," % (UPDATE_BITS - 1),
              "  output logic valid,",
              "  output logic [%d:0] out_data" % (UPDATE_BITS - 1),
              ");",
              "  logic [%d:0] held [8];" % (UPDATE_BITS - 1),
              "  logic [3:0] write_index, read_index;",
              "  assign valid = write_index != read_index;",
              "  assign out_data = held[read_index[2:0]];",
              "  always_ff @(posedge clk or posedge reset)",
              "    if (reset) begin",
              "      write_index <= '0;",
              "      read_index <= '0;",
              "    end else begin",
              "      if (push) begin",
              "        held[write_index[2:0]] <= in_data;",
              "        write_index <= write_index + 1'b1;",
              "      end",
              "      if (pop) read_index <= read_index + 1'b1;",
              "    end",
              "endmodule", ""]
    lines += ["module \\$_TBUF_ (input logic A, E, output wire Y);",
              "  assign Y = E ? A : 1'bz;",
              "endmodule", ""]
    return "\n".join(lines)


def wrapper(top):
    """A mce_top that holds the netlist and gives the testbench its hooks."""
    netnames, ports = top["netnames"], top["ports"]
    driven = driven_bits(top)
    names = bit_names(top)
    connected, missing = [], []

    def net(name, width):
        found = netnames.get(name)
        if found is None or len(found["bits"]) != width:
            return None
        if all(b in driven if isinstance(b, int) else b in ("0", "1") for b in found["bits"]):
            return reference(name)
        return None

    def hook(name, width):
        source = net(name, width)
        if source:
            connected.append("%s net" % name)
            return source
        for instance in RESET_SOURCES.get(name, []):
            source = last_stage(top, instance)
            if source:
                connected.append("%s last stage of %s" % (name, instance))
                return source
        found = netnames.get(name)
        if found is None:
            reason = "not in the netlist"
        elif len(found["bits"]) != width:
            reason = "%d bits instead of %d" % (len(found["bits"]), width)
        else:
            reason = "bits without a driver"
        if name.rsplit(".", 1)[1] in INACTIVE:
            connected.append("%s tied to zero, %s" % (name, reason))
        else:
            missing.append("%s %s" % (name, reason))
        return "%d'd0" % width

    def group(prefix, fields, given=None):
        given = given or {}
        return "{%s}" % ", ".join(given.get(field[0]) or hook(prefix + field[0], field[1]) for field in fields)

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

    # market data handshake, from its nets or from a copy of each lane's FIFO
    market = {field[0]: net("u_core." + field[0], field[1]) for field in CORE_HOOKS if field[0] in MARKET_DATA}
    if all(market.values()):
        connected += ["u_core.%s net" % name for name in MARKET_DATA]
    else:
        lines += ["  logic [%d:0] md_copy_valid, md_copy_pop;" % (LANES - 1),
                  "  logic [%d:0][%d:0] md_copy_data;" % (LANES - 1, UPDATE_BITS - 1)]
        for lane in range(LANES):
            prefix = "u_core.g_lane[%d].u_lane." % lane
            push = pointer_step(top, names, driven, prefix + "u_md.wr_ptr")
            pop = pointer_step(top, names, driven, prefix + "u_md.rd_ptr")
            data = net(prefix + "md_in", UPDATE_BITS)
            if not (push and pop and data):
                missing.append("%smd_in or the pointers of %su_md" % (prefix, prefix))
                continue
            connected.append("u_core.md_*[%d] copy of %su_md, written from %smd_in" % (lane, prefix, prefix))
            lines += ["  assign md_copy_pop[%d] = %s;" % (lane, pop[0]),
                      "  gate_md_copy u_md_copy_%d (.clk(%s), .reset(%s), .push(%s), .pop(md_copy_pop[%d]), "
                      ".in_data(%s), .valid(md_copy_valid[%d]), .out_data(md_copy_data[%d]));"
                      % (lane, pop[2], pop[1], push[0], lane, data, lane, lane)]
        market = {"md_valid": "md_copy_valid", "md_ready": "md_copy_pop", "md_data": "md_copy_data"}
        lines.append("")

    lane_hooks = [group("u_core.g_lane[%d].u_lane." % k, LANE_HOOKS) for k in range(LANES)]
    port_hooks = [group("u_core.g_port[%d].u_port." % p, PORT_HOOKS) for p in range(PORTS)]
    walker_hooks = [group("u_core.g_walker[%d].u_walker." % w, WALKER_HOOKS) for w in range(WALKERS)]
    lines.append("  gate_core_hooks u_core (")
    lines.append(",\n".join([
        "    .hooks(%s)" % group("u_core.", CORE_HOOKS, market),
        "    .lane_hooks({%s})" % ", ".join(reversed(lane_hooks)),
        "    .port_hooks({%s})" % ", ".join(reversed(port_hooks)),
        "    .walker_hooks({%s})" % ", ".join(reversed(walker_hooks)),
        "    .freelist_hooks(%s)" % group("u_core.u_freelist.", FREELIST_HOOKS)]))
    lines += ["  );", ""]
    lines.append("  gate_sram_hooks u_sram (.hooks(%s));" % group("u_sram.", SRAM_HOOKS))
    lines.append("")
    lines.append("  wire [%d:0][%d:0] mac_hooks = {%s};" % (LINKS - 1, hook_width(MAC_HOOKS) - 1, ", ".join(
        group("g_link[%d].u_mac." % n, MAC_HOOKS) for n in reversed(range(LINKS)))))
    lines.append("  for (genvar n = 0; n < %d; n++) begin : g_link" % LINKS)
    lines.append("    gate_mac_hooks u_mac (.hooks(mac_hooks[n]));")
    lines.append("  end")
    lines += ["", "endmodule", ""]
    return "\n".join(lines), connected, missing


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

    text, connected, missing = wrapper(top)
    wrapper_path = os.path.join(out, "mce_top_wrapper.sv")
    with open(wrapper_path, "w") as handle:
        handle.write(text + hook_modules())
    with open(os.path.join(out, "hooks.txt"), "w") as handle:
        handle.write("\n".join(connected + missing) + "\n")
    if missing:
        fail("%d hooks not found in the netlist: %s" % (len(missing), ", ".join(missing)))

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
        fail("case %s did not pass on the netlist" % args.case)
    print("gate-level smoke pass: case %s on the synthesized netlist" % args.case)
    return 0


if __name__ == "__main__":
    sys.exit(main())
