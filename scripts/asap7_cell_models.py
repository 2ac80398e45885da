#!/usr/bin/env python3
# =====================================================================
# asap7_cell_models.py
# Simulation models of the kit's cells from Liberty
# =====================================================================

"""Write one Verilog module for each cell of the kit's typical Liberty.

Each output of a combinational cell becomes one user-defined primitive
whose rows are the prime implicants of the output and of its inverse.
Icarus evaluates it as one table, faster than the kit's gate-level
models (which exist for RVT only), and an unknown input gives an unknown
output only where the known inputs leave the output open.
Flops and latches follow their ff and latch groups, and the integrated
clock gate is written out by hand, since Liberty gives its function as
a state table. Every cell is written under the R, L and SL names.

The data output of every flop and latch gets a delay of 10 ps. The clock
paths through the tree, the domain muxes and the clock gates have no
delay, so without it a flop can take its neighbor's new value in the
same time step.
"""

import argparse
import gzip
import os
import re
import sys

THRESHOLDS = ("R", "L", "SL")
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
OUTPUT_DELAY = "0.01"

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA, SE, CLK;
  reg    enabled;

  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
"""


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ---------------------------------------------------------------------
# Liberty groups of interest
# ---------------------------------------------------------------------
def read_cells(path):
    cells = {}
    depth = 0
    cell = None
    group = None
    with open_text(path) as handle:
        for line in handle:
            code = re.sub(r'"[^"]*"', '""', line)
            opened = code.count("{")
            closed = code.count("}")
            stripped = line.strip()

            if depth == 1 and opened:
                match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                if match:
                    cell = {"pins": {}, "ff": None, "latch": None, "gate": False}
                    cells[match.group(1)] = cell
            elif depth == 2 and cell is not None:
                match = re.match(r"(pin|ff|latch)\s*\(([^)]*)\)", stripped)
                if match and opened:
                    names = [name.strip().strip('"') for name in match.group(2).split(",")]
                    group = {"kind": match.group(1), "names": names}
                    if group["kind"] == "pin":
                        cell["pins"][names[0]] = group
                    else:
                        cell[group["kind"]] = group
                if stripped.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
            elif depth == 3 and group is not None:
                match = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match:
                    group[match.group(1)] = match.group(2).strip()

            depth += opened - closed
            if depth <= 2:
                group = None
            if depth <= 1:
                cell = None
    return cells


def expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|()]", text) or re.search(r"[\w)]\s+[\w(~]", text):
        raise ValueError(f"function {function!r} not understood")
    return text


# ---------------------------------------------------------------------
# Combinational tables
# ---------------------------------------------------------------------
def truth_table(function, inputs):
    code = compile(expression(function), function, "eval")
    table = []
    for row in range(1 << len(inputs)):
        values = {pin: (row >> (len(inputs) - 1 - index)) & 1 for index, pin in enumerate(inputs)}
        table.append(eval(code, {"__builtins__": {}}, values) & 1)
    return table


# Prime implicants as strings of 0, 1 and ? (Quine and McCluskey).
# A cube is a pair of a free mask and the values of the other inputs.
def prime_implicants(minterms, width):
    cubes = {(0, term) for term in minterms}
    primes = set()
    while cubes:
        merged = set()
        used = set()
        for free, value in cubes:
            for position in range(width):
                bit = 1 << position
                if free & bit or value & bit:
                    continue
                partner = (free, value | bit)
                if partner in cubes:
                    merged.add((free | bit, value))
                    used.update(((free, value), partner))
        primes |= cubes - used
        cubes = merged
    text = []
    for free, value in primes:
        text.append("".join("?" if free >> position & 1 else str(value >> position & 1)
                            for position in reversed(range(width))))
    return sorted(text)


def primitive(name, inputs, function):
    table = truth_table(function, inputs)
    ones = [row for row, value in enumerate(table) if value]
    zeros = [row for row, value in enumerate(table) if not value]
    lines = [f"primitive {name} (Y, {', '.join(inputs)});",
             "  output Y;",
             f"  input  {', '.join(inputs)};",
             "  table"]
    for value, rows in (("1", ones), ("0", zeros)):
        for cube in prime_implicants(rows, len(inputs)):
            lines.append(f"    {' '.join(cube)} : {value};")
    lines += ["  endtable", "endprimitive"]
    return "\n".join(lines) + "\n"


# A scan flop's next state as a select between two pins, which Icarus
# evaluates at each edge far faster than the sum of products. An unknown
# select still gives a known value where both sides agree.
def next_state(function, inputs):
    table = truth_table(function, inputs)
    width = len(inputs)

    def literal(values):
        for index, pin in enumerate(inputs):
            column = [row >> (width - 1 - index) & 1 for row in range(1 << width)]
            if values == column:
                return pin
            if values == [1 - value for value in column]:
                return f"~{pin}"
        return None

    for index, select in enumerate(inputs):
        bit = 1 << (width - 1 - index)
        high = [table[row | bit] for row in range(1 << width)]
        low = [table[row & ~bit] for row in range(1 << width)]
        if literal(high) and literal(low) and high != low:
            return f"{select} ? {literal(high)} : {literal(low)}"
    return expression(function)


def edge(clock):
    clock = clock.strip()
    if re.fullmatch(r"\w+", clock):
        return f"posedge {clock}"
    match = re.fullmatch(r"!\s*(\w+)", clock)
    if match:
        return f"negedge {match.group(1)}"
    raise ValueError(f"clock {clock!r} not understood")


# ---------------------------------------------------------------------
# Module text
# ---------------------------------------------------------------------
def model(name, cell, primitives):
    if cell["gate"]:
        return CLOCK_GATE.format(name=name)

    pins = cell["pins"]
    outputs = [pin for pin, group in pins.items() if group.get("direction") == "output"]
    inputs = [pin for pin, group in pins.items() if group.get("direction") == "input"]
    if not outputs:
        return None
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    if inputs:
        lines.append(f"  input  {', '.join(inputs)};")

    state = cell["ff"] or cell["latch"]
    delay = ""
    if state:
        if any(key in state for key in ("clear", "preset")):
            return None
        stored, inverted = state["names"]
        lines.append(f"  reg    {stored};")
        if any(re.search(rf"\b{inverted}\b", pins[pin].get("function", "")) for pin in outputs):
            lines.append(f"  wire   {inverted} = ~{stored};")
        if cell["ff"]:
            lines.append(f"  always @({edge(state['clocked_on'])})")
            used = [pin for pin in inputs if re.search(rf"\b{pin}\b", state["next_state"])]
            lines.append(f"    {stored} <= {next_state(state['next_state'], used)};")
        else:
            enable = expression(state["enable"])
            data = expression(state["data_in"])
            signals = sorted(set(re.findall(r"\w+", enable + " " + data)))
            lines.append(f"  always @({' or '.join(signals)})")
            lines.append(f"    if ({enable})")
            lines.append(f"      {stored} = {data};")
        delay = f"#{OUTPUT_DELAY} "

    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            return None
        used = [signal for signal in inputs if re.search(rf"\b{signal}\b", function)]
        if state or not used:
            lines.append(f"  assign {delay}{pin} = {expression(function)};")
            continue
        table = f"asap7_{name.split('_ASAP7_')[0]}_{pin}"
        primitives[table] = primitive(table, used, function)
        lines.append(f"  {table} u_{pin.lower()} ({pin}, {', '.join(used)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = []
    for family in FAMILIES:
        matches = sorted(entry for entry in os.listdir(args.liberty)
                         if re.fullmatch(rf"asap7sc7p5t_{family}_RVT_TT_nldm_\d+\.lib(\.gz)?", entry))
        if not matches:
            sys.exit(f"asap7_cell_models: no typical RVT Liberty of {family} in {args.liberty}")
        sources.append(os.path.join(args.liberty, matches[-1]))

    modules = []
    primitives = {}
    skipped = []
    for source in sources:
        for name, cell in read_cells(source).items():
            text = model(name, cell, primitives)
            if text is None:
                skipped.append(name)
                continue
            base = name[:-len("_R")] if name.endswith("_R") else name
            for flavor in THRESHOLDS:
                modules.append(text.replace(name, f"{base}_{flavor}"))

    with open(args.out, "w") as handle:
        handle.write("// Generated by scripts/asap7_cell_models.py from\n")
        for source in sources:
            handle.write(f"// {source}\n")
        handle.write("`timescale 1ns/10ps\n\n")
        handle.write("\n".join(primitives.values()))
        handle.write("\n")
        handle.write("\n".join(modules))
    print(f"asap7_cell_models: {len(modules)} modules, {len(primitives)} tables; "
          f"no model for {' '.join(skipped) or 'none'}")


if __name__ == "__main__":
    main()
