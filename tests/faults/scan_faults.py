#!/usr/bin/env python3
# =====================================================================
# scan_faults.py
# Damaged copies of a stitched partition netlist
# =====================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


def chain_flops(modules, top, index):
    _, elements, _ = scan_shift.Tracer(modules).trace(top, f"scan_in[{index}]")
    return [element[1] for element in elements if element[0] == "flop"]


# The statement of one instance, found by its name as written
def locate(text, name):
    match = re.search(rf"\s{re.escape(name)}\s+\(", text)
    if not match:
        raise SystemExit(f"scan_faults: instance {name} not found")
    return match.start(), text.index(");", match.start())


def pin_connection(text, name, pin):
    start, end = locate(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"scan_faults: {name} has no pin {pin}")
    return match.group(1)


def connect(text, name, pin, net):
    start, end = locate(text, name)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"scan_faults: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="wdb_subchannel")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        good = handle.read()
    modules = netlist.read([args.netlist])
    os.makedirs(args.out, exist_ok=True)
    faults = {}

    # Cut: a flop in the middle of chain 3 takes its own output again,
    # as before stitching.
    flops = chain_flops(modules, args.top, 3)
    cut = flops[len(flops) // 2]
    faults["cut"] = connect(good, cut, "SI", pin_connection(good, cut, "QN"))

    # Swapped: two flops of chains 2 and 9 exchange their scan inputs.
    first = chain_flops(modules, args.top, 2)[50]
    second = chain_flops(modules, args.top, 9)[70]
    first_input = pin_connection(good, first, "SI")
    second_input = pin_connection(good, second, "SI")
    swapped = connect(good, first, "SI", second_input)
    faults["swapped"] = connect(swapped, second, "SI", first_input)

    # Shortened: chain 5 bypasses one flop, which is left on no chain.
    flops = chain_flops(modules, args.top, 5)
    skipped, following = flops[300], flops[301]
    shortened = connect(good, following, "SI", pin_connection(good, skipped, "SI"))
    faults["shortened"] = connect(shortened, skipped, "SI", pin_connection(good, skipped, "QN"))

    # Scan enable: one flop of chain 6 keeps its functional input in
    # shift, so the chain is intact in structure but not in function.
    held = chain_flops(modules, args.top, 6)[400]
    faults["scan_enable"] = connect(good, held, "SE", "1'b0")

    for name, text in faults.items():
        with open(os.path.join(args.out, f"{name}.v"), "w") as handle:
            handle.write(text)
    print(f"scan_faults: {len(faults)} netlists in {args.out}: {' '.join(faults)}")
    plain = scan_shift.plain
    print(f"  cut at {plain(cut)}, swapped {plain(first)} and {plain(second)}, "
          f"skipped {plain(skipped)}, enable held on {plain(held)}")


if __name__ == "__main__":
    main()
