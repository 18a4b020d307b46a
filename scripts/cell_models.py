#!/usr/bin/env python3
import glob
import os
import re
import sys

FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def main():
    netlist, macro_dir, output = sys.argv[1:4]
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")

    # CELLS OF THE NETLIST
    with open(netlist) as handle:
        text = handle.read()
    cells = sorted(set(INSTANCE.findall(text)) - {"module"})

    # KIT MODELS UNDER THEIR RVT NAMES
    # dff.v is left out because it redefines the DFFHQN cells without their UDPs.
    sources = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v"))) + [os.path.join(kit, "empty.v")]
    models = {}
    primitives = {}
    for path in sources:
        with open(path) as handle:
            source = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", source, re.M | re.S):
            models.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive\s+(\w+)\b.*?^endprimitive", source, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    macros = set()
    for path in glob.glob(os.path.join(macro_dir, "*.sv")) + glob.glob(os.path.join(macro_dir, "*.v")):
        with open(path) as handle:
            macros.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))

    # RENAMED COPIES
    out = ["`timescale 1ns/1ps"]
    out += primitives.values()
    missing = []
    for cell in cells:
        if cell in macros:
            continue
        match = FLAVOR.match(cell)
        base = match.group(1) + "R" if match else cell
        if base not in models:
            missing.append(cell)
            continue
        out.append(simulation_model(models[base], base, cell))
    if missing:
        print(f"no simulation model for {len(missing)} cells: {' '.join(missing)}")
        sys.exit(1)
    with open(output, "w") as handle:
        handle.write("\n\n".join(out) + "\n")
    print(f"{len(cells)} cell types, {len(set(cells) - macros)} modelled from the kit")


# Timing checks are not simulated, so the delayed copies of the pins that
# $setuphold would drive are tied to the pins, and the timing gates and the
# specify block go.
def simulation_model(model, base, cell):
    model = re.sub(r"^module\s+" + base + r"\b", "module " + cell, model, count=1)
    model = re.sub(r"^\s*// Timing\b.*?^\s*endspecify\s*$", "", model, flags=re.M | re.S)
    model = re.sub(r"^\s*specify\b.*?^\s*endspecify\s*$", "", model, flags=re.M | re.S)
    header = re.search(r"^module\s+\w+\s*\(([^)]*)\)", model)
    ports = header.group(1).replace(" ", "").split(",") if header else []
    delayed = [port for port in ports if re.search(r"\bdelayed_" + port + r"\b", model)]
    ties = "".join(f"\tassign delayed_{port} = {port};\n" for port in delayed)
    return re.sub(r"(?=^endmodule)", ties, model, flags=re.M)


if __name__ == "__main__":
    main()
