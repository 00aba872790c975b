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

    # Each probed net costs the simulator an event per change, so the code on that event is
    # kept to a few array operations and does nothing outside the windows.
    scope = args.scope
    paths = [f"{scope}.{reference(net)}" for net in nets]
    lines = [
        "`timescale 1ps/1ps",
        "module power_probe;",
        f"    localparam integer NETS = {len(nets)};",
        "",
        "    // per net: 0 low, 1 high, 2 unknown",
        "    byte state [NETS];",
        "    longint rise [NETS];",
        "    longint high_time [NETS];",
        "    longint toggles [NETS];",
        "    bit active;",
        "",
        "    task automatic window_start;",
        "        for (int index = 0; index < NETS; index++) begin",
        "            high_time[index] = 0;",
        "            toggles[index] = 0;",
        "            rise[index] = $time;",
        "        end",
    ]
    for index, path in enumerate(paths):
        lines.append(f"        state[{index}] = {path} === 1'b1 ? 1 : {path} === 1'b0 ? 0 : 2;")
    lines += [
        "        active = 1'b1;",
        "    endtask",
        "",
        "    task automatic window_end;",
        "        active = 1'b0;",
        "        for (int index = 0; index < NETS; index++)",
        "            if (state[index] == 1)",
        "                high_time[index] += $time - rise[index];",
        "    endtask",
        "",
        "    string names [3] = '{" + ", ".join(f'"{name}"' for name in WINDOWS) + "};",
        "",
        "    initial begin",
        "        real start_ns [3];",
        "        real end_ns [3];",
        "        longint start_ps;",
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
        "",
        "        // The workload can start a window a cycle before the last one ends, and such a",
        "        // window starts when the last one has been written.",
        "        for (int window = 0; window < 3; window++) begin",
        "            if (end_ns[window] <= start_ns[window] || end_ns[window] * 1000.0 <= $time) begin",
        "                $display(\"ERROR power probe: %s window out of order\", names[window]);",
        "                $finish;",
        "            end",
        "            if (start_ns[window] * 1000.0 > $time)",
        "                #(longint'(start_ns[window] * 1000.0) - $time);",
        "            else if (start_ns[window] * 1000.0 < $time)",
        "                $display(\"NOTE power probe: %s window starts %0d ps late\", names[window],",
        "                         $time - longint'(start_ns[window] * 1000.0));",
        "            start_ps = $time;",
        "            window_start();",
        "            #(longint'(end_ns[window] * 1000.0) - $time);",
        "            window_end();",
        "            file = $fopen({folder, \"/\", names[window], \".activity\"}, \"w\");",
        "            $fdisplay(file, \"window %s %0d %0d\", names[window], start_ps, $time);",
        "            for (int index = 0; index < NETS; index++)",
        "                $fdisplay(file, \"%0d %0d %0d\", index, high_time[index], toggles[index]);",
        "            $fdisplay(file, \"end\");",
        "            $fclose(file);",
        "            $display(\"NOTE power probe: %s window written\", names[window]);",
        "        end",
        "    end",
        "",
        "    // nets",
    ]
    for index, path in enumerate(paths):
        lines += [
            f"    always @({path}) if (active) begin",
            f"        if ({path} === 1'b1) begin",
            f"            if (state[{index}] == 0) toggles[{index}]++;",
            f"            state[{index}] = 1;",
            f"            rise[{index}] = $time;",
            f"        end else if ({path} === 1'b0) begin",
            f"            if (state[{index}] == 1) begin",
            f"                toggles[{index}]++;",
            f"                high_time[{index}] += $time - rise[{index}];",
            f"            end",
            f"            state[{index}] = 0;",
            f"        end else begin",
            f"            if (state[{index}] == 1) high_time[{index}] += $time - rise[{index}];",
            f"            state[{index}] = 2;",
            f"        end",
            f"    end",
        ]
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
