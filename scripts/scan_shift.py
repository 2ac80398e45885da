#!/usr/bin/env python3
# =====================================================================
# scan_shift.py
# Scan chain trace and shift simulation of a netlist
# =====================================================================

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_PERIOD_NS     = 10
SIMULATION_LIMIT_S = 3600
PATTERN_MARGIN     = 64
PATTERN_START      = "0101010100110011"
PATTERN_DENSITY    = 0.125

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
FLOP = re.compile(r"^(SDF|DFF)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_")


class TraceError(Exception):
    pass


def plain(name):
    return name.lstrip("\\")


# ---------------------------------------------------------------------
# Specification
# ---------------------------------------------------------------------
# The chain counts and the limit per chain are read from the table in
# section "Scan" of the specification.
def specification_scan(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"\n====\nScan\n====\n(.*?)\n=+\n\w", text, re.S)
    if not section:
        raise SystemExit(f"scan_shift: no section Scan in {path}")
    rows = {}
    for line in section.group(1).splitlines():
        match = re.match(r"^(Partition\s+(\d+) each, (\d+) in all|Top\s+(\d+))\s.*\s([\d,]+)\s*$", line)
        if match and match.group(2):
            rows["partition"] = int(match.group(2))
            rows["partition_total"] = int(match.group(3))
            rows["limit"] = int(match.group(5).replace(",", ""))
        elif match:
            rows["top"] = int(match.group(4))
            rows["top_limit"] = int(match.group(5).replace(",", ""))
    if len(rows) != 5 or rows["limit"] != rows["top_limit"]:
        raise SystemExit(f"scan_shift: the Scan table in {path} was not read")
    return rows


# ---------------------------------------------------------------------
# Netlist connectivity
# ---------------------------------------------------------------------
class Connectivity:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.outputs = {}
        for bit in module.bits("scan_out"):
            self.outputs.setdefault(module.net(bit), []).append(bit)

        for instance in module.instances.values():
            inputs = self.input_pins(instance)
            for pin, bits in instance.pins.items():
                if pin in inputs:
                    for index, bit in enumerate(bits):
                        self.loads.setdefault(module.net(bit), []).append((instance, pin, index))

    def input_pins(self, instance):
        master = instance.master
        if master in self.modules:
            child = self.modules[master]
            return {port for port in child.ports if child.directions[port] == "input"}
        if BUFFER.match(master) or INVERTER.match(master):
            return {"A"}
        if FLOP.match(master):
            return {"SI"}
        if LATCH.match(master):
            return {"D"}
        return set()

    def pin_net(self, instance, pin, index=0):
        bits = instance.pins.get(pin)
        if not bits:
            raise TraceError(f"{plain(instance.name)} has no connection on {pin}")
        return self.module.net(bits[index])

    # Scan sinks of a net, through buffers and inverters
    def sinks(self, start):
        found = []
        frontier = [(start, 0)]
        seen = set()
        while frontier:
            net, inversion = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.outputs.get(net, []):
                found.append(("port", bit, inversion))
            for instance, pin, index in self.loads.get(net, []):
                master = instance.master
                if master in self.modules:
                    if pin != "scan_in":
                        continue
                    port_bit = self.modules[master].bits(pin)[index]
                    found.append(("module", (instance, pin, index, port_bit), inversion))
                elif BUFFER.match(master):
                    frontier.append((self.pin_net(instance, "Y"), inversion))
                elif INVERTER.match(master):
                    frontier.append((self.pin_net(instance, "Y"), inversion ^ 1))
                elif FLOP.match(master):
                    found.append(("flop", instance, inversion))
                elif LATCH.match(master):
                    found.append(("latch", instance, inversion))
        return found


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.connectivity = {}
        self.traced = {}

    def of(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = Connectivity(self.modules[name], self.modules)
        return self.connectivity[name]

    # Follows one chain from an input port bit to an output port bit
    def trace(self, module_name, start_bit):
        key = (module_name, start_bit)
        if key in self.traced:
            return self.traced[key]
        view = self.of(module_name)
        module = view.module
        net = module.net(start_bit)
        elements = []
        inversion = 0
        visited = set()
        while True:
            sinks = view.sinks(net)
            if len(sinks) == 0:
                raise TraceError(f"{module_name}: chain from {start_bit} ends after "
                                 f"{len(elements)} elements at net {plain(net)}")
            if len(sinks) > 1:
                names = ", ".join(self.describe(sink) for sink in sinks[:4])
                raise TraceError(f"{module_name}: chain from {start_bit} forks after "
                                 f"{len(elements)} elements into {names}")
            kind, item, path_inversion = sinks[0]
            inversion ^= path_inversion

            if kind == "port":
                result = (item, elements, inversion)
                self.traced[key] = result
                return result

            if kind == "module":
                instance, pin, index, port_bit = item
                end_bit, inner, inner_inversion = self.trace(instance.master, port_bit)
                elements.append(("module", instance.name, instance.master, port_bit, end_bit, inner))
                inversion ^= inner_inversion
                port, _, bit_index = end_bit.partition("[")
                position = 0
                if bit_index:
                    position = self.modules[instance.master].bits(port).index(end_bit)
                net = view.pin_net(instance, port, position)
                continue

            instance = item
            if instance.name in visited:
                raise TraceError(f"{module_name}: chain from {start_bit} loops at {plain(instance.name)}")
            visited.add(instance.name)
            if kind == "flop":
                if not SCAN_FLOP.match(instance.master):
                    raise TraceError(f"{module_name}: {plain(instance.name)} ({instance.master}) "
                                     f"is no scan flop")
                elements.append(("flop", instance.name))
                inversion ^= 1
                net = view.pin_net(instance, "QN")
            else:
                elements.append(("latch", instance.name))
                net = view.pin_net(instance, "Q")

    @staticmethod
    def describe(sink):
        kind, item, _ = sink
        if kind == "port":
            return f"port {item}"
        if kind == "module":
            return f"{plain(item[0].name)}/{item[3]}"
        return plain(item.name)


def count(elements, kind):
    return sum(1 for element in elements if element[0] == kind)


def flatten(elements, prefix=""):
    for element in elements:
        if element[0] == "module":
            yield from flatten(element[5], prefix + plain(element[1]) + "/")
        else:
            yield element[0], prefix + plain(element[1])


def all_flops(modules, name, prefix=""):
    for instance in modules[name].instances.values():
        if instance.master in modules:
            yield from all_flops(modules, instance.master, prefix + plain(instance.name) + "/")
        elif FLOP.match(instance.master):
            yield prefix + plain(instance.name), instance.master


# ---------------------------------------------------------------------
# Chain check
# ---------------------------------------------------------------------
def check_chains(modules, top, level, specification, failures):
    module = modules[top]
    inputs = module.bits("scan_in")
    partition_count = specification["partition"]
    own_count = specification["top"]
    limit = specification["limit"]
    if level == "partition":
        expected = partition_count
    else:
        expected = own_count + specification["partition_total"]
        partitions = sum(1 for instance in module.instances.values() if instance.master in modules)
        if partitions * partition_count != specification["partition_total"]:
            failures.append(f"{partitions} partitions of {partition_count} chains, the specification "
                            f"gives {specification['partition_total']} partition chains")

    if len(inputs) != expected or len(module.bits("scan_out")) != expected:
        failures.append(f"{len(inputs)} scan_in and {len(module.bits('scan_out'))} scan_out bits, "
                        f"the specification gives {expected} chains")

    tracer = Tracer(modules)
    chains = []
    for index in range(len(inputs)):
        start = f"scan_in[{index}]"
        try:
            end, elements, inversion = tracer.trace(top, start)
        except TraceError as error:
            failures.append(str(error))
            chains.append(None)
            continue
        chain = {
            "index": index,
            "end": end,
            "elements": list(flatten(elements)),
            "inversion": inversion,
            "partitions": [element[1] for element in elements if element[0] == "module"],
        }
        chain["flops"] = count(chain["elements"], "flop")
        chain["latches"] = count(chain["elements"], "latch")
        chains.append(chain)

        if end != f"scan_out[{index}]":
            failures.append(f"chain {index} leaves at {end}, not at scan_out[{index}]")
        if chain["flops"] == 0:
            failures.append(f"chain {index} holds no flop")
        if chain["flops"] > limit:
            failures.append(f"chain {index} holds {chain['flops']} flops, over the limit of {limit}")

        # Chain k of partition s is top chain 8 + 12s + k.
        if level == "top":
            if index < own_count and chain["partitions"]:
                failures.append(f"top chain {index} passes through {plain(chain['partitions'][0])}")
            if index >= own_count:
                partition, position = divmod(index - own_count, partition_count)
                names = [plain(name) for name in chain["partitions"]]
                if len(names) != 1 or not re.search(rf"\[{partition}\]", names[0]):
                    failures.append(f"top chain {index} passes through {names or 'no partition'}, "
                                    f"not partition {partition}")
                for element in elements:
                    if element[0] == "module" and element[3] != f"scan_in[{position}]":
                        failures.append(f"top chain {index} enters {plain(element[1])} at {element[3]}, "
                                        f"not at scan_in[{position}]")

    # Every flop on exactly one chain
    placed = {}
    for chain in chains:
        if chain is None:
            continue
        for kind, name in chain["elements"]:
            if kind == "flop":
                placed[name] = placed.get(name, 0) + 1
    flops = dict(all_flops(modules, top))
    missing = sorted(name for name in flops if name not in placed)
    twice = sorted(name for name, times in placed.items() if times > 1)
    if missing:
        failures.append(f"{len(missing)} of {len(flops)} flops on no traced chain, for example {missing[:3]}")
    if twice:
        failures.append(f"{len(twice)} flops on more than one chain, for example {twice[:3]}")
    return chains, len(flops)


# ---------------------------------------------------------------------
# Shift simulation
# ---------------------------------------------------------------------
def write_bench(work, module, chains, cycles):
    # Each chain gets its own pattern: an alternating start, then sparse
    # random ones. Few flops change at each edge, which keeps the logic
    # behind them quiet and the simulation short, and no shift of the
    # pattern by a few places matches it.
    patterns = []
    for chain in chains:
        generator = random.Random(1000 + chain["index"])
        pattern = [int(bit) for bit in PATTERN_START]
        pattern += [int(generator.random() < PATTERN_DENSITY) for _ in range(cycles - len(pattern))]
        patterns.append(pattern)

    # The value seen after edge n left scan_in at edge n - flops + 1.
    expected_rows = []
    checked = 0
    for cycle in range(cycles):
        row = []
        for chain, pattern in zip(chains, patterns):
            source = cycle - chain["flops"] + 1
            if source < 0:
                row.append("x")
            else:
                row.append(str(pattern[source] ^ chain["inversion"]))
                checked += 1
        expected_rows.append("".join(reversed(row)))
    stimulus_rows = ["".join(str(pattern[cycle]) for pattern in reversed(patterns))
                     for cycle in range(cycles)]

    with open(os.path.join(work, "stimulus.mem"), "w") as handle:
        handle.write("\n".join(stimulus_rows) + "\n")
    with open(os.path.join(work, "expected.mem"), "w") as handle:
        handle.write("\n".join(expected_rows) + "\n")

    declarations = []
    connections = []
    for port in module.ports:
        width = len(module.bits(port))
        vector = f"[{width - 1}:0] " if port in module.ranges else ""
        kind = "wire" if module.directions[port] == "output" else "reg"
        if port not in ("scan_in", "scan_out", "scan_clk"):
            declarations.append(f"  {kind} {vector}{port};")
        connections.append(f"    .{port} ({port})")
    inputs = [port for port in module.ports if module.directions[port] == "input"
              and port not in ("scan_in", "scan_clk")]
    settings = []
    for port in inputs:
        value = "'1" if port in ("test_mode", "scan_en") or port.startswith("rst_") else "'0"
        settings.append(f"    {port} = {value};")

    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};

  reg  [CHAINS-1:0] stimulus [CYCLES];
  reg  [CHAINS-1:0] expected [CYCLES];
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  reg               scan_clk;
{chr(10).join(declarations)}

  integer mismatches [CHAINS];
  integer first_cycle [CHAINS];
  integer checked;
  integer failed;

  {module.name} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemb("stimulus.mem", stimulus);
    $readmemb("expected.mem", expected);
{chr(10).join(settings)}
    scan_clk = 0;
    scan_in  = '0;
    checked  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain]  = 0;
      first_cycle[chain] = -1;
    end

    // Shift: inputs change with the clock low, outputs are read just
    // before the falling edge.
    #{SCAN_PERIOD_NS};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #{SCAN_PERIOD_NS / 2} scan_clk = 1;
      #{SCAN_PERIOD_NS / 2 - 1};
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (expected[cycle][chain] !== 1'bx) begin
          checked = checked + 1;
          if (scan_out[chain] !== expected[cycle][chain]) begin
            if (first_cycle[chain] < 0) begin
              first_cycle[chain] = cycle;
              $display("MISMATCH chain %0d cycle %0d scan_out %b expected %b",
                       chain, cycle, scan_out[chain], expected[cycle][chain]);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
      end
      #1 scan_clk = 0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d mismatches %0d", chain, mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failed = failed + 1;
      end
    end
    $display("CHECKED %0d", checked);
    if (failed == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL %0d chains", failed);
    end
    $finish;
  end

endmodule
"""
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as handle:
        handle.write(bench)
    return checked


def simulate(work, sources):
    build = ["iverilog", "-g2012", "-o", "scan_shift.vvp", "-s", "scan_shift_tb", "scan_shift_tb.sv"]
    build += [os.path.abspath(source) for source in sources]
    with open(os.path.join(work, "iverilog.log"), "w") as log:
        result = subprocess.run(build, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"scan_shift: iverilog failed, see {work}/iverilog.log")
    with open(os.path.join(work, "vvp.log"), "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=SIMULATION_LIMIT_S)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode = -1
    with open(os.path.join(work, "vvp.log")) as log:
        lines = log.read().splitlines()
    return returncode, lines


# ---------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    started = time.time()
    for path in args.netlist + args.model + [args.cells]:
        if not os.path.isfile(path):
            raise SystemExit(f"scan_shift: {path} is missing")
    os.makedirs(args.work, exist_ok=True)

    specification = specification_scan(args.spec)
    try:
        modules = netlist.read(args.netlist)
    except netlist.NetlistError as error:
        raise SystemExit(f"scan_shift: {error}")
    if args.top not in modules:
        raise SystemExit(f"scan_shift: no module {args.top} in {args.netlist}")

    failures = []
    chains, flops = check_chains(modules, args.top, args.level, specification, failures)

    print(f"{'Chain':>5}  {'Flops':>5}  {'Latches':>7}  {'Inverts':>7}  {'Through':<28}  First flop")
    for chain in chains:
        if chain is None:
            continue
        through = ",".join(plain(name) for name in chain["partitions"]) or "-"
        first = next((name for kind, name in chain["elements"] if kind == "flop"), "-")
        print(f"{chain['index']:>5}  {chain['flops']:>5}  {chain['latches']:>7}  "
              f"{chain['inversion']:>7}  {through:<28}  {first}")
    traced = [chain for chain in chains if chain is not None]
    with open(os.path.join(args.work, "chains.txt"), "w") as handle:
        for chain in traced:
            handle.write(f"chain {chain['index']} {chain['flops']} flops, to {chain['end']}\n")
            handle.write("".join(f"  {kind} {name}\n" for kind, name in chain["elements"]))
    print(f"{len(traced)} of {len(chains)} chains traced, {sum(c['flops'] for c in traced)} "
          f"of {flops} flops, {sum(c['latches'] for c in traced)} lockup latches")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print("SCAN SHIFT FAIL (trace)")
        return 1

    # The run lasts twice the longest chain and a margin, so every chain
    # shows more bits of its pattern than the longest chain holds.
    cycles = 2 * max(chain["flops"] for chain in chains) + PATTERN_MARGIN
    checked = write_bench(args.work, modules[args.top], chains, cycles)
    returncode, lines = simulate(args.work, [args.cells] + args.model + args.netlist)

    for line in lines:
        if line.startswith("MISMATCH") or (line.startswith("CHAIN ") and not line.endswith(" 0")):
            print(line)
    reported = [int(line.split()[1]) for line in lines if line.startswith("CHECKED ")]
    passed = returncode == 0 and lines and "SHIFT PASS" in lines and reported == [checked]
    print(f"{cycles} shift cycles, {checked} output bits compared, "
          f"{time.time() - started:.0f} s")
    if not passed:
        if reported != [checked]:
            print(f"FAIL  the bench compared {reported} bits, {checked} were due")
        print(f"SCAN SHIFT FAIL (simulation, see {args.work}/vvp.log)")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
