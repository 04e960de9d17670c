#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_sim.py   Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from netlist import NetlistError, read_netlists

# Output pins of the kit's cells and of the macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out", "rdata_out"}
BUFFER      = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER    = re.compile(r"^(INV|CKINV)")
LOCKUP      = re.compile(r"^DLL")

SHIFT_PERIOD_NS = 10.0
CHECKED_BITS    = 64


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for instance in module.instances:
            block = self.modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if block is not None:
                    if block.directions.get(pin) != "output":
                        continue
                    pin_bits = block.bits(pin)
                elif pin in OUTPUT_PINS:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                else:
                    continue
                for net, pin_bit in zip(bits, pin_bits):
                    if net is not None:
                        drivers[net] = (instance, pin_bit)
        for target, source in module.assigns:
            drivers[target] = (None, source)
        self.drivers[module.name] = drivers
        return drivers

    def trace(self, module, output_bit):
        """Follows a scan output back to an input port: (port, flops, inversions, lockups)."""
        drivers = self.driver_map(module)
        net = output_bit
        flops = []
        inversions = 0
        lockups = 0
        for _ in range(1_000_000):
            if module.directions.get(net.split("[")[0]) == "input" and net not in drivers:
                return net, flops, inversions, lockups
            if net not in drivers:
                raise ChainError(f"{module.name}: net {net} on the chain of {output_bit} has no driver")
            instance, pin = drivers[net]
            if instance is None:
                if pin is None:
                    raise ChainError(f"{module.name}: {net} on the chain of {output_bit} is a constant")
                net = pin
                continue
            block = self.modules.get(instance.cell)
            if block is not None:
                port, inner, inner_inversions, inner_lockups = self.trace(block, pin)
                flops.extend(f"{instance.name}/{flop}" for flop in inner)
                inversions += inner_inversions
                lockups += inner_lockups
                name, _, index = port.partition("[")
                bits = instance.pins.get(name, [])
                position = block.bits(name).index(port)
                if position >= len(bits) or bits[position] is None:
                    raise ChainError(f"{module.name}: {instance.name} input {port} is open or constant")
                net = bits[position]
                continue
            if "SI" in instance.pins and pin == "QN":
                if not instance.cell.startswith("SDFH"):
                    raise ChainError(f"{module.name}: {instance.name} ({instance.cell}) is not a rising-edge scan flop")
                flops.append(instance.name)
                inversions += 1
                net = single(instance, "SI", module)
            elif BUFFER.match(instance.cell) and pin == "Y":
                net = single(instance, "A", module)
            elif INVERTER.match(instance.cell) and pin == "Y":
                inversions += 1
                net = single(instance, "A", module)
            elif LOCKUP.match(instance.cell) and pin == "Q":
                lockups += 1
                net = single(instance, "D", module)
            else:
                raise ChainError(f"{module.name}: the chain of {output_bit} meets {instance.cell} "
                                 f"{instance.name} pin {pin}")
        raise ChainError(f"{module.name}: the chain of {output_bit} does not end")


def single(instance, pin, module):
    bits = instance.pins.get(pin)
    if not bits or len(bits) != 1 or bits[0] is None:
        raise ChainError(f"{module.name}: {instance.name} pin {pin} is open or constant")
    return bits[0]


def scan_flops(modules, top):
    """Every scan flop under the top, with instance paths."""
    found = []
    for instance in modules[top].instances:
        if instance.cell in modules:
            found.extend(f"{instance.name}/{flop}" for flop in scan_flops(modules, instance.cell))
        elif "SI" in instance.pins:
            found.append(instance.name)
    return found


def chain_log_lengths(paths):
    lengths = {}
    for path in paths:
        for match in re.finditer(r"^scan: chain (\d+) holds (\d+) flops", Path(path).read_text(), re.M):
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(top, module, chains, clocks, high):
    declarations = []
    connections = []
    settings = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(module.bits(port))
        vector = f"[{width - 1}:0] " if port in module.ranges else ""
        kind = "logic" if direction == "input" else "wire"
        declarations.append(f"  {kind} {vector}{port};")
        connections.append(f"    .{port} ({port})")
        if direction != "input" or port == "scan_in":
            continue
        if port in clocks:
            settings.append(f"    {port} = 1'b0;")
        elif port in ("scan_en", "test_mode") or port in high:
            settings.append(f"    {port} = {width}'b" + "1" * width + ";")
        else:
            settings.append(f"    {port} = '0;")

    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    parities = ", ".join(str(chain["inversions"] % 2) for chain in chains)
    cycles = max(chain["length"] for chain in chains) + CHECKED_BITS
    clock_rise = "\n".join(f"      {clock} = 1'b1;" for clock in clocks)
    clock_fall = "\n".join(f"      {clock} = 1'b0;" for clock in clocks)
    half = SHIFT_PERIOD_NS / 2
    return f"""// ----------------------------------------------------------------------------
// scan_tb.sv   Shift test of {top}, written by scan_sim.py
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS  = {count};
  localparam int CYCLES  = {cycles};
  localparam int CHECKED = {CHECKED_BITS};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{parities}}};

{chr(10).join(declarations)}

  {top} dut (
{("," + chr(10)).join(connections)}
  );

  bit          history [CHAINS][CYCLES];
  logic [31:0] lfsr    [CHAINS];
  int          errors  [CHAINS];
  int          checked [CHAINS];
  int          failed;

  initial begin
{chr(10).join(settings)}
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]    = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
      errors[chain]  = 0;
      checked[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Compare, then drive the next bit, with the clocks low
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + CHECKED) begin
          logic expected;
          expected = history[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("SCAN MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        history[chain][cycle] = lfsr[chain][0];
        scan_in[chain]        = lfsr[chain][0];
        lfsr[chain]           = {{1'b0, lfsr[chain][31:1]}} ^ (lfsr[chain][0] ? 32'h8020_0003 : 32'h0);
      end
      #{half};
{clock_rise}
      #{half};
{clock_fall}
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN CHAIN %0d length %0d inverting %0d checked %0d mismatches %0d",
               chain, LENGTH[chain], INVERT[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != CHECKED)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else
      $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
"""


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def judge(log_text, status, chains):
    problems = []
    if status != 0:
        problems.append(f"the simulator exited with {status}")
    seen = {}
    for match in re.finditer(r"^SCAN CHAIN (\d+) length (\d+) inverting (\d) checked (\d+) mismatches (\d+)",
                             log_text, re.M):
        seen[int(match.group(1))] = (int(match.group(4)), int(match.group(5)))
    for chain in chains:
        index = chain["index"]
        if index not in seen:
            problems.append(f"chain {index} has no result line")
            continue
        checked, mismatches = seen[index]
        if checked != CHECKED_BITS or mismatches:
            problems.append(f"chain {index}: {mismatches} of {checked} bits wrong")
    if not re.search(r"^SCAN PASS: ", log_text, re.M):
        problems.append("no SCAN PASS line")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then its blocks'")
    parser.add_argument("--models", nargs="+", default=[], help="cell and macro models")
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--high", nargs="*", default=[], help="inputs held high besides scan_en and test_mode")
    parser.add_argument("--chain-log", nargs="*", default=[], help="flow logs with the chain lengths")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files}, {top} and {folder} filled in")
    parser.add_argument("--folder", required=True, help="scratch folder of the run")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist + arguments.models:
        if not Path(path).is_file():
            sys.exit(f"SCAN FAIL: {path} not found")

    # Chains from the netlist
    try:
        modules = read_netlists(arguments.netlist)
    except NetlistError as error:
        sys.exit(f"SCAN FAIL: {error}")
    if arguments.top not in modules:
        sys.exit(f"SCAN FAIL: no module {arguments.top} in {arguments.netlist[0]}")
    module = modules[arguments.top]
    for port in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if port not in module.directions:
            sys.exit(f"SCAN FAIL: {arguments.top} has no port {port}")
    width = len(module.bits("scan_out"))
    if len(module.bits("scan_in")) != width:
        sys.exit("SCAN FAIL: scan_in and scan_out differ in width")

    tracer = Tracer(modules)
    chains = []
    problems = []
    members = {}
    for index in range(width):
        try:
            port, flops, inversions, lockups = tracer.trace(module, f"scan_out[{index}]")
        except ChainError as error:
            problems.append(str(error))
            continue
        if port != f"scan_in[{index}]":
            problems.append(f"chain {index} starts at {port}, not scan_in[{index}]")
            continue
        if not flops:
            problems.append(f"chain {index} holds no flop")
            continue
        for flop in flops:
            members.setdefault(flop, []).append(index)
        chains.append({"index": index, "length": len(flops), "inversions": inversions, "lockups": lockups})

    everything = scan_flops(modules, arguments.top)
    outside = [flop for flop in everything if flop not in members]
    shared = [flop for flop, indices in members.items() if len(indices) > 1]
    if outside:
        problems.append(f"{len(outside)} scan flops lie on no chain, e.g. {outside[0]}")
    if shared:
        problems.append(f"{len(shared)} scan flops lie on two chains, e.g. {shared[0]}")
    logged = chain_log_lengths(arguments.chain_log)
    for chain in chains:
        if chain["index"] in logged and logged[chain["index"]] != chain["length"]:
            problems.append(f"chain {chain['index']}: {chain['length']} flops in the netlist, "
                            f"{logged[chain['index']]} in the flow log")
    if arguments.chain_log and not logged:
        problems.append("the flow logs give no chain lengths")

    for chain in chains:
        print(f"chain {chain['index']:3d}: {chain['length']:5d} flops, "
              f"{'inverting' if chain['inversions'] % 2 else 'non-inverting'} "
              f"({chain['inversions']} inversions, {chain['lockups']} lockups)")
    print(f"scan flops: {len(everything)}, on chains: {len(members)}")
    if problems:
        for problem in problems:
            print(f"SCAN FAIL: {problem}")
        sys.exit(1)

    # Simulation
    bench = folder / "scan_tb.sv"
    bench.write_text(testbench(arguments.top, module, chains, arguments.clock, arguments.high))
    files = folder / "files.f"
    lines = [str(bench)] + [str(Path(path).resolve()) for path in arguments.netlist]
    for model in arguments.models:
        lines.append(f"-v {Path(model).resolve()}")
    files.write_text("\n".join(lines) + "\n")

    command = arguments.simulate.format(files=files, top="scan_tb", folder=folder)
    log = folder / "scan_sim.log"
    print(f"simulating {sum(chain['length'] for chain in chains)} flops in {len(chains)} chains, log {log}")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"SCAN FAIL: the simulation ran over {arguments.timeout} s")
        sys.exit(1)
    except OSError as error:
        print(f"SCAN FAIL: the simulator did not start ({error})")
        sys.exit(1)

    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("SCAN MISMATCH", "SCAN FAIL")):
            print(line)
    problems = judge(text, status, chains)
    if problems:
        for problem in problems:
            print(f"SCAN FAIL: {problem}")
        sys.exit(1)
    print(f"SCAN PASS: {len(chains)} chains of {arguments.top}, {CHECKED_BITS} bits each through "
          f"{sum(chain['length'] for chain in chains)} flops")


if __name__ == "__main__":
    main()
