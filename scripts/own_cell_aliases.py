#!/usr/bin/env python3
"""Write LVT and SLVT aliases of the kit's RVT cell models for gate-level simulation."""
import argparse
import glob
import os
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def cell_ports(text, start):
    end = text.index("endmodule", start)
    directions = {}
    for kind, names in DIRECTION.findall(text[start:end]):
        for name in names.split(","):
            directions[name.strip()] = kind
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
    parser.add_argument("--flavors", default="L,SL")
    parser.add_argument("output")
    args = parser.parse_args()

    # dff.v repeats the sequential cells without X handling, so it is left out
    files = sorted(path for path in glob.glob(os.path.join(args.models, "*.v"))
                   if os.path.basename(path) != "dff.v")
    if not files:
        sys.exit(f"no cell models in {args.models}")

    lines = []
    count = 0
    for path in files:
        text = open(path).read()
        for match in MODULE.finditer(text):
            base, header = match.group(1), match.group(2) or ""
            ports = [name.strip() for name in header.split(",") if name.strip()]
            directions = cell_ports(text, match.end())
            for flavor in args.flavors.split(","):
                lines.append(f"module {base}_ASAP7_75t_{flavor} ({', '.join(ports)});")
                for port in ports:
                    lines.append(f"    {directions.get(port, 'input')} {port};")
                if ports:
                    pins = ", ".join(f".{port}({port})" for port in ports)
                    lines.append(f"    {base}_ASAP7_75t_R rvt ({pins});")
                lines.append("endmodule")
                count += 1

    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        handle.write("\n".join(lines) + "\n")
    print(f"{count} aliases from {len(files)} model files")


if __name__ == "__main__":
    main()
