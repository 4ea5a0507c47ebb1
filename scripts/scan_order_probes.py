#!/usr/bin/env python3
import argparse
import os
import re
import sys

CHAINS = 16
LONGEST = 2048
DUT_PATH = "honfleur_drb_scan_order_tb.dut"

CHAIN_LINE = re.compile(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] flops (\d+)")
ELEMENT_LINE = re.compile(r"  (flop|path|lockup) (\S+) (\S+)")
INSTANCE_LINE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
HISTORY_REGISTER = re.compile(r"(.*)g_stage\[\d+\]\.g_column\[(\d+)\]\.value\$_DFF_P_")

# cell families that each kind of line may name
KIND_CELLS = {"flop": ("SDFH",), "path": ("DFFHQN",), "lockup": ("DLL",)}
REGISTER_CELLS = ("SDF", "DFF")
MACRO_CELLS = ("fakeram",)


class InputError(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise InputError(f"missing chain order file {path}")
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = CHAIN_LINE.fullmatch(line)
        element = ELEMENT_LINE.fullmatch(line)
        if header:
            index, port_in, port_out, length = map(int, header.groups())
            if index in chains:
                raise InputError(f"{path}:{number}: chain {index} listed twice")
            current = {"in": port_in, "out": port_out, "length": length, "elements": [], "line": number}
            chains[index] = current
        elif element and current is not None:
            current["elements"].append((element.group(1), element.group(2), number))
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line}")

    if sorted(chains) != list(range(CHAINS)):
        raise InputError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for port in ("in", "out"):
        if sorted(chain[port] for chain in chains.values()) != list(range(CHAINS)):
            raise InputError(f"{path}: scan_{port} ports are not each used once")
    for index, chain in chains.items():
        positions = sum(kind != "lockup" for kind, _, _ in chain["elements"])
        if positions != chain["length"] or not 0 < positions <= LONGEST:
            raise InputError(f"{path}:{chain['line']}: chain {index} lists {positions} flops, "
                             f"its header {chain['length']}")
    return chains


def read_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    cells = {}
    for line in open(path):
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise InputError(f"{path}: no instances")
    return cells


def escaped(name):
    return f"{DUT_PATH}.\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--shift-enable", default="u_fir.visit_stage[6]$_DFF_P_")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spares-used", default="")
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    cells = read_instances(arguments.netlist)

    # every listed element must be an instance of its kind of cell
    errors = []
    gates = {}
    listed = set()
    enable = None
    positions = {}
    for index, chain in sorted(chains.items()):
        position = 0
        elements = []
        for kind, name, number in chain["elements"]:
            cell = cells.get(name)
            if cell is None:
                errors.append(f"line {number}: no instance {name} in the netlist")
                continue
            if not cell.startswith(KIND_CELLS[kind]):
                errors.append(f"line {number}: {kind} {name} is a {cell}")
            if name in listed:
                errors.append(f"line {number}: {name} listed again")
            listed.add(name)
            if kind == "lockup":
                continue
            gate = -1
            if kind == "path":
                match = HISTORY_REGISTER.fullmatch(name)
                if match is None:
                    errors.append(f"line {number}: path {name} is not a history register")
                    continue
                gate_name = f"{match.group(1)}g_gate[{match.group(2)}].u_gate.u_icg"
                if not cells.get(gate_name, "").startswith("ICG"):
                    errors.append(f"line {number}: no clock gate {gate_name} for {name}")
                    continue
                gate = gates.setdefault(gate_name, len(gates))
            if name == arguments.shift_enable:
                enable = (index, position)
            elements.append((name, kind == "path", gate))
            position += 1
        positions[index] = elements

    # Full scan: no register of the netlist is left out of the chains, but for spare registers that no
    # metal-only change has put to use.
    used = set()
    if arguments.spares_used:
        with open(arguments.spares_used) as handle:
            used = {line.strip() for line in handle if line.strip()}
    unlisted = sorted(name for name, cell in cells.items() if cell.startswith(REGISTER_CELLS) and name not in listed
                      and not (name.startswith(arguments.spare_prefix) and name not in used))
    for name in unlisted[:10]:
        errors.append(f"register {name} ({cells[name]}) is on no chain")
    if len(unlisted) > 10:
        errors.append(f"and {len(unlisted) - 10} more registers on no chain")
    if enable is None:
        errors.append(f"the history's shift enable {arguments.shift_enable} is not a listed flop")
    if errors:
        for error in errors[:40]:
            print(f"scan_order: {error}")
        raise InputError(f"{len(errors)} errors in {arguments.chains} against {arguments.netlist}, "
                         f"the first: {errors[0]}")

    macros = sorted(name for name, cell in cells.items() if cell.startswith(MACRO_CELLS))
    longest = max(len(elements) for elements in positions.values())
    lines = [f"// generated by scripts/scan_order_probes.py from {arguments.chains} and {arguments.netlist}",
             "module scan_order_probes;", "",
             f"  localparam int Longest = {longest};",
             f"  localparam int Gates = {len(gates)};", "",
             f"  int    length [{CHAINS}];",
             f"  int    input_port [{CHAINS}];",
             f"  int    output_port [{CHAINS}];",
             f"  string name [{CHAINS}][Longest];",
             f"  bit    in_history [{CHAINS}][Longest];",
             f"  int    gate [{CHAINS}][Longest];",
             f"  logic  state [{CHAINS}][Longest];",
             "  string gate_name [Gates];",
             "  logic  gate_enable [Gates];",
             f"  int    enable_chain = {enable[0]};",
             f"  int    enable_position = {enable[1]};", "",
             "  task automatic describe();"]
    for index, elements in sorted(positions.items()):
        lines += [f"    length[{index}] = {len(elements)};",
                  f"    input_port[{index}] = {chains[index]['in']};",
                  f"    output_port[{index}] = {chains[index]['out']};"]
        for position, (name, history, gate) in enumerate(elements):
            lines.append(f"    name[{index}][{position}] = \"{name}\";")
            if history:
                lines.append(f"    in_history[{index}][{position}] = 1'b1;")
                lines.append(f"    gate[{index}][{position}] = {gate};")
    for gate_name, gate in gates.items():
        lines.append(f"    gate_name[{gate}] = \"{gate_name}\";")
    lines += ["  endtask", "", "  task automatic read_state();"]
    for index, elements in sorted(positions.items()):
        for position, (name, _, _) in enumerate(elements):
            lines.append(f"    state[{index}][{position}] = {escaped(name)}.QN;")
    lines += ["  endtask", "", "  task automatic read_gates();"]
    for gate_name, gate in gates.items():
        lines.append(f"    gate_enable[{gate}] = {escaped(gate_name)}.ENA;")
    lines += ["  endtask", "", "  task automatic fill_macros();"]
    for name in macros:
        lines.append(f"    {escaped(name)}.rd_out = {{4{{$urandom}}}};")
    lines += ["  endtask", "", "endmodule", ""]

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output + ".new", "w") as output:
        output.write("\n".join(lines))
    os.replace(arguments.output + ".new", arguments.output)
    print(f"scan_order probes: {sum(map(len, positions.values()))} registers in {CHAINS} chains, "
          f"{len(gates)} history gates, {len(macros)} macros, shift enable at chain {enable[0]} position {enable[1]}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"scan_order FAIL {error}")
        sys.exit(1)
