#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_metal_reference.py   Metal patch made in generic logic on a netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Output expression of each kind, over the kit's pin names
KINDS = {
    "inv":   ("Y", "~A"),
    "buf":   ("Y", "A"),
    "nand2": ("Y", "~(A & B)"),
    "nor2":  ("Y", "~(A | B)"),
    "xor2":  ("Y", "A ^ B"),
    "aoi22": ("Y", "~((A1 & A2) | (B1 & B2))"),
    "oai22": ("Y", "~((A1 | A2) & (B1 | B2))"),
    "ao21":  ("Y", "(A1 & A2) | B"),
    "flop":  ("QN", "~D"),
}

REGISTER = "DFFHQNx1_ASAP7_75t_R"

SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+ )|[^()\s]*)\s*\)")


def plain(name):
    """A name as text, without the escapes of a DEF or a Verilog identifier."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def verilog(name):
    text = plain(name)
    return text if SIMPLE.match(text) else f"\\{text} "


def read_patch(path):
    cuts, cut_nets, joins, gates = [], [], [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "cut" and len(words) == 3 and words[1] in ("pin", "net"):
            (cuts if words[1] == "pin" else cut_nets).append(plain(words[2]))
        elif words[0] == "connect" and len(words) == 3:
            joins.append((plain(words[1]), plain(words[2])))
        elif words[0] == "gate" and len(words) >= 4:
            if words[2] not in KINDS:
                raise ValueError(f"{where}: no generic form of kind {words[2]}")
            pins = dict(word.split("=", 1) for word in words[3:])
            gates.append((words[1], words[2], {pin: plain(net) for pin, net in pins.items()}))
        else:
            raise ValueError(f"{where}: cannot read '{line.strip()}'")
    return cuts, cut_nets, joins, gates


def main():
    parser = argparse.ArgumentParser(description="apply a metal patch as generic logic to a netlist copy")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--map", help="the ECO stage's map of gates onto spare cells")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Each new register takes the name of the spare flop that the stage used
    # for it, and that spare in the reference a name of its own, so that the
    # checker pairs the register with the spare by name
    spare_of = {}
    if arguments.map:
        for line in Path(arguments.map).read_text().splitlines()[1:]:
            words = line.split()
            if len(words) >= 3 and words[1] == "flop":
                spare_of[words[0]] = words[2]

    try:
        cuts, cut_nets, joins, gates = read_patch(arguments.patch)
    except (OSError, ValueError) as error:
        print(f"reference: {error}")
        return 1

    text = Path(arguments.netlist).read_text()
    begin = re.search(rf"^module {re.escape(arguments.top)} ", text, re.M)
    if not begin:
        print(f"reference: no module {arguments.top} in {arguments.netlist}")
        return 1
    end = text.index("endmodule", begin.start())
    body = text[begin.start():end]

    # Statements of the module, each ending in a semicolon
    statements = [statement + ";" for statement in body.split(";")[:-1]]
    declared = set()
    for statement in statements:
        match = re.match(r"\s*(?:input|output|inout|wire)\s+(?:\[[^\]]*\]\s*)?(.*);", statement, re.S)
        if match:
            declared.add(plain(match.group(1)))

    renamed = {spare: f"{spare}_free" for spare in spare_of.values()}
    pending_cuts = set(cuts)
    pending_joins = dict(joins)
    edited = []
    for statement in statements:
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            edited.append(statement)
            continue
        name = plain(match.group(2))
        if name in renamed:
            statement = statement.replace(match.group(2), verilog(renamed.pop(name)), 1)

        def replace(pin_match):
            pin, net = pin_match.group(1), pin_match.group(2)
            reference = f"{name}/{pin}"
            if reference in pending_cuts or (net and plain(net) in cut_nets):
                pending_cuts.discard(reference)
                net = ""
            if reference in pending_joins:
                if net:
                    raise ValueError(f"connect pin {reference} is still on {plain(net)}")
                net = verilog(pending_joins.pop(reference))
            return f".{pin}({net})"

        try:
            statement = PIN.sub(replace, statement)
        except ValueError as error:
            print(f"reference: {error}")
            return 1
        # A pin that the netlist leaves out is added
        for reference in [key for key in pending_joins if key.rsplit("/", 1)[0] == name]:
            pin = reference.rsplit("/", 1)[1]
            statement = re.sub(r"\)\s*\);\s*$", f"),\n    .{pin}({verilog(pending_joins.pop(reference))}));",
                               statement)
        edited.append(statement)

    if pending_cuts or pending_joins or renamed:
        print(f"reference: pins or spares not found: {sorted(pending_cuts | set(pending_joins) | set(renamed))}")
        return 1

    # A wire for every net the netlist lacks, ahead of its first use
    nets = {net for _, _, pins in gates for net in pins.values()} | {net for _, net in joins}
    edited[0] += "".join(f"\n wire {verilog(net)};" for net in sorted(nets - declared))

    # Generic logic of each gate
    lines = ["", " // metal patch in generic logic"]
    for name, kind, pins in gates:
        output, expression = KINDS[kind]
        inputs = re.findall(r"[A-Z]\w*", expression)
        if sorted(pins) != sorted(set(inputs) | {output}):
            print(f"reference: gate {name} gives pins {sorted(pins)}, kind {kind} needs "
                  f"{sorted(set(inputs) | {output})}")
            return 1
        # The netlist reader takes no behavioural register, so a new one is
        # the kit's plain flop on the clock port
        if kind == "flop":
            register = verilog(spare_of.get(name, f"eco_{name}"))
            lines.append(f" {REGISTER} {register} (.CLK({arguments.clock}), .D({verilog(pins['D'])}), "
                         f".QN({verilog(pins['QN'])}));")
            continue
        expression = re.sub(r"[A-Z]\w*", lambda pin: verilog(pins[pin.group(0)]), expression)
        lines.append(f" assign {verilog(pins[output])} = {expression};")

    result = text[:begin.start()] + "".join(edited) + "\n".join(lines) + "\n" + text[end:]
    Path(arguments.out).write_text(result)
    print(f"reference: {len(gates)} gates in generic logic, {len(cuts)} pins and {len(cut_nets)} nets cut, "
          f"{len(joins)} pins connected, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
