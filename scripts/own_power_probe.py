#!/usr/bin/env python3
"""Switching activity of a gate-level run over the workload windows, written as SAIF."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import own_netlist  # noqa: E402

WINDOWS = ("full", "half", "idle")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)$")


def reference(net):
    # an escaped name needs its closing space inside a hierarchical reference
    return f"{net} " if net.startswith("\\") else net


def probe(args):
    netlist = own_netlist.Netlist(args.netlist)
    nets = set(netlist.ports)
    for cell, pins in netlist.pins.items():
        master = netlist.cells[cell]
        if args.registers_only and not (own_netlist.is_flop(master) or own_netlist.is_clock_gate(master)):
            continue
        nets.update(netlist.resolve(net) for pin, net in pins.items()
                    if not args.registers_only or own_netlist.is_output(master, pin))
    nets = sorted(net for net in nets if IDENTIFIER.match(net))

    # The timer takes activities by pin, so each net is written under the output pin that
    # drives it, or as a port of the top.
    os.makedirs(args.output, exist_ok=True)
    with open(os.path.join(args.output, "nets.txt"), "w") as handle:
        for net in nets:
            driver = netlist.driver(net)
            if net in netlist.ports:
                handle.write(f"{net} - {net}\n")
            elif driver:
                handle.write(f"{net} {driver[0]} {driver[1]}\n")
            else:
                handle.write(f"{net} - -\n")

    scope = args.scope
    lines = [
        "`timescale 1ns/1ps",
        "module power_probe;",
        f"    localparam integer NETS = {len(nets)};",
        "",
        "    longint last_change [NETS];",
        "    longint high_time [NETS];",
        "    longint toggles [NETS];",
        "    bit level [NETS];",
        "    bit known [NETS];",
        "",
        "    function automatic void note(input integer index, input logic value);",
        "        longint now;",
        "        now = longint'($realtime * 1000.0);",
        "        if (known[index] && level[index])",
        "            high_time[index] += now - last_change[index];",
        "        if (value === 1'b0 || value === 1'b1) begin",
        "            if (known[index] && level[index] != value)",
        "                toggles[index]++;",
        "            level[index] = value;",
        "            known[index] = 1'b1;",
        "        end else begin",
        "            known[index] = 1'b0;",
        "        end",
        "        last_change[index] = now;",
        "    endfunction",
        "",
        "    // window bookkeeping",
        "    longint base_high [NETS];",
        "    longint base_toggles [NETS];",
        "",
        "    task automatic snapshot(output longint high_now [NETS], output longint toggles_now [NETS]);",
        "        longint now;",
        "        now = longint'($realtime * 1000.0);",
        "        for (int index = 0; index < NETS; index++) begin",
        "            high_now[index] = high_time[index] + ((known[index] && level[index]) ? now - last_change[index] : 0);",
        "            toggles_now[index] = toggles[index];",
        "        end",
        "    endtask",
        "",
        "    longint end_high [NETS];",
        "    longint end_toggles [NETS];",
        "    string names [3] = '{" + ", ".join(f'"{name}"' for name in WINDOWS) + "};",
        "",
        "    initial begin",
        "        real start_ns [3];",
        "        real end_ns [3];",
        "        string folder;",
        "        integer file;",
        "        if (!$value$plusargs(\"activity_dir=%s\", folder))",
        "            folder = \".\";",
        "        for (int window = 0; window < 3; window++) begin",
        "            if (!$value$plusargs({names[window], \"_start_ns=%f\"}, start_ns[window])",
        "                    || !$value$plusargs({names[window], \"_end_ns=%f\"}, end_ns[window])) begin",
        "                $display(\"ERROR power probe: no %s window given\", names[window]);",
        "                $finish;",
        "            end",
        "        end",
        "        for (int window = 0; window < 3; window++) begin",
        "            if (start_ns[window] < $realtime || end_ns[window] <= start_ns[window]) begin",
        "                $display(\"ERROR power probe: %s window out of order\", names[window]);",
        "                $finish;",
        "            end",
        "            #(start_ns[window] - $realtime);",
        "            snapshot(base_high, base_toggles);",
        "            #(end_ns[window] - $realtime);",
        "            snapshot(end_high, end_toggles);",
        "            file = $fopen({folder, \"/\", names[window], \".activity\"}, \"w\");",
        "            $fdisplay(file, \"window %s %0d %0d\", names[window],",
        "                      longint'(start_ns[window] * 1000.0), longint'(end_ns[window] * 1000.0));",
        "            for (int index = 0; index < NETS; index++)",
        "                $fdisplay(file, \"%0d %0d %0d\", index, end_high[index] - base_high[index],",
        "                          end_toggles[index] - base_toggles[index]);",
        "            $fdisplay(file, \"end\");",
        "            $fclose(file);",
        "            $display(\"NOTE power probe: %s window written\", names[window]);",
        "        end",
        "    end",
        "",
        "    // nets",
    ]
    for index, net in enumerate(nets):
        path = f"{scope}.{reference(net)}"
        lines.append(f"    always @({path}) note({index}, {path});")
    lines.append("")
    lines.append("endmodule")
    with open(os.path.join(args.output, "power_probe.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"probe on {len(nets)} nets")


def saif_name(net):
    if net.startswith("\\"):
        net = net[1:]
    return re.sub(r"([^\w])", r"\\\1", net)


def saif(args):
    nets = [line.split() for line in open(os.path.join(args.folder, "nets.txt"))]
    for window in WINDOWS:
        path = os.path.join(args.folder, f"{window}.activity")
        if not os.path.exists(path):
            sys.exit(f"FAIL power: no activity for the {window} window ({path})")
        lines = open(path).read().splitlines()
        if not lines or lines[-1] != "end" or not lines[0].startswith("window "):
            sys.exit(f"FAIL power: {path} is incomplete")
        _, _, start_ps, end_ps = lines[0].split()
        duration = int(end_ps) - int(start_ps)

        output = [
            "(SAIFILE",
            '(SAIFVERSION "2.0")',
            '(DIRECTION "backward")',
            f'(DESIGN "{args.design}")',
            "(DIVIDER / )",
            "(TIMESCALE 1 ps)",
            f"(DURATION {duration})",
        ]
        ports = []
        cells = {}
        for line in lines[1:-1]:
            index, high, toggles = (int(value) for value in line.split())
            high = min(max(high, 0), duration)
            entry = f"(T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles})"
            _, instance, pin = nets[index]
            if instance == "-" and pin != "-":
                ports.append(f"({saif_name(pin)} {entry})")
            elif instance != "-":
                cells.setdefault(instance, []).append(f"({pin} {entry})")

        scopes = args.scope.split(".")
        for depth, scope in enumerate(scopes):
            output.append("  " * depth + f"(INSTANCE {scope}")
        indent = "  " * len(scopes)
        output.append(indent + "(NET")
        output.extend(indent + "  " + port for port in ports)
        output.append(indent + ")")
        for instance, pins in cells.items():
            output.append(indent + f"(INSTANCE {saif_name(instance)} (NET " + " ".join(pins) + "))")
        for depth in reversed(range(len(scopes))):
            output.append("  " * depth + ")")
        output.append(")")
        with open(os.path.join(args.folder, f"{window}.saif"), "w") as handle:
            handle.write("\n".join(output) + "\n")
        print(f"{window}: {duration / 1000.0:.0f} ns, {len(ports)} ports, {len(cells)} cells")


def windows(args):
    figures = {}
    if os.path.exists(args.log):
        for line in open(args.log, errors="replace"):
            match = re.match(r"FIGURE ((?:full|half|idle)_(?:start|end)_ns) (\d+)", line)
            if match:
                figures[match.group(1)] = int(match.group(2))
    needed = [f"{window}_{edge}_ns" for window in WINDOWS for edge in ("start", "end")]
    missing = [name for name in needed if name not in figures]
    if missing:
        sys.exit(f"FAIL power: the workload run printed no {', '.join(missing)} ({args.log})")
    with open(args.output, "w") as handle:
        handle.write("\n".join(f"+{name}={figures[name]}" for name in needed) + "\n")
    print(" ".join(f"{name} {figures[name]}" for name in needed))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    probe_parser = commands.add_parser("probe")
    probe_parser.add_argument("netlist")
    probe_parser.add_argument("output")
    probe_parser.add_argument("--scope", default="ilf_tb.dut")
    probe_parser.add_argument("--registers-only", action="store_true",
                              help="probe flop and clock-gate outputs and ports, and leave the rest to the timer")
    saif_parser = commands.add_parser("saif")
    saif_parser.add_argument("folder")
    saif_parser.add_argument("--scope", default="ilf_tb.dut")
    saif_parser.add_argument("--design", default="ilf_top")
    windows_parser = commands.add_parser("windows")
    windows_parser.add_argument("log")
    windows_parser.add_argument("output")
    args = parser.parse_args()

    if args.command == "windows":
        windows(args)
    elif args.command == "probe":
        if not os.path.exists(args.netlist):
            sys.exit(f"FAIL power: no netlist at {args.netlist}")
        probe(args)
    else:
        saif(args)


if __name__ == "__main__":
    main()
