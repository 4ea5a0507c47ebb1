#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys
import textwrap

UNITS = ["top", "u_ingest", "u_ing_to_core", "u_ring_buffer", "u_trigger", "u_rewind", "u_tap_store", "u_fir",
         "u_fir.u_history", "u_out_packer", "u_out_fifo", "u_out_link", "u_ing_reset_sync", "u_core_reset_sync",
         "u_out_reset_sync"]
NO_UNIT = "(no unit)"
CLASSES = ["registers", "latches", "clock gates", "clock tree", "port buffers", "inverters", "buffers", "hold/delay",
           "other logic", "macros", "tap/fill/decap"]
PIN_KINDS = ["register D", "register SI", "register SE", "latch D", "clock gate", "macro", "logic", "output port",
             "several", "no load"]
POWER_CLASSES = ["clock network", "registers", "logic", "macros"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNITS_HEADER = ["unit", "logic", "logic_um2", "flops", "flops_um2", "gates", "gates_um2", "macros"]


class InputError(Exception):
    pass


def open_input(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path}: missing or empty")
    return open(path)


def plain(name):
    return name.replace("\\", "")


# cell sizes and pin directions
def read_lefs(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        for number, line in enumerate(open_input(path), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"area": None, "block": False, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "END" and words[1:] == [macro]:
                if masters[macro]["area"] is None:
                    raise InputError(f"{path}:{number}: {macro} has no SIZE")
                macro = None
            elif words[0] == "CLASS" and pin is None:
                masters[macro]["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                masters[macro]["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and words[1:] == [pin]:
                pin = None
    return masters


def base_class(master, masters):
    if master not in masters:
        raise InputError(f"cell {master} is in no LEF that was read")
    if masters[master]["block"]:
        return "macros"
    for pattern, kind in [("TAPCELL|FILLER|DECAP", "tap/fill/decap"), ("DFF|SDF", "registers"), ("DLL", "latches"),
                          ("ICG", "clock gates"), ("INV|CKINV", "inverters"), ("BUF", "buffers"), ("HB", "hold/delay")]:
        if re.match(pattern, master):
            return kind
    return "other logic"


def read_netlist(path, masters):
    cells = {}
    for line in open_input(path):
        match = re.match(r"^\s+(\S+)\s+\\?(\S+)\s*\($", line)
        if match and match.group(1) in masters:
            cells[match.group(2)] = match.group(1)
    if not cells:
        raise InputError(f"{path}: no cell instances found")
    return cells


# A DEF is read for its components, ports and net connections.
def read_def(path, connections=True):
    cells, ports, nets = {}, {}, []
    section = None
    ended = set()
    statement = ""
    for number, line in enumerate(open_input(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS"):
            section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            ended.add(section)
            if section == "COMPONENTS" and not connections:
                break
            section = None
            continue
        if section == "COMPONENTS":
            if words[0] != "-" or not line.rstrip().endswith(";"):
                raise InputError(f"{path}:{number}: component not understood: {line.strip()}")
            cells[plain(words[1])] = words[2]
        elif section == "PINS":
            if words[0] == "-":
                port = plain(words[1])
            if "DIRECTION" in words:
                ports[port] = words[words.index("DIRECTION") + 1]
        elif section == "NETS":
            if words[0] == "-":
                statement = line
            elif statement:
                statement += line
            if statement and (words[0].startswith("+") or line.rstrip().endswith(";")):
                head = re.split(r"\s\+\s|;", statement)[0]
                nets.append([(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)])
                statement = ""
    if not cells or "COMPONENTS" not in ended:
        raise InputError(f"{path}: no complete COMPONENTS section")
    if connections and (not nets or "NETS" not in ended):
        raise InputError(f"{path}: no complete NETS section")
    return cells, ports, nets


def own_unit(name, synthesized):
    if "." not in name:
        return "top" if name in synthesized else None
    unit = "u_fir.u_history" if name.startswith("u_fir.u_history.") else name.split(".")[0]
    if unit not in UNITS:
        raise InputError(f"{name}: unit {unit} is not one of the block's units")
    return unit


# cells of one DEF with their units and classes
class Layout:
    def __init__(self, path, masters, synthesized):
        self.cells, ports, nets = read_def(path)
        self.masters = masters
        self.pin_net = collections.defaultdict(dict)
        self.loads = []
        self.driver = []
        for index, connections in enumerate(nets):
            drivers, loads = [], []
            for inst, pin in connections:
                if inst == "PIN":
                    (drivers if ports.get(pin) == "INPUT" else loads).append((None, pin))
                    continue
                if inst not in self.cells:
                    raise InputError(f"{path}: net connects {inst}, which is not a component")
                self.pin_net[inst][pin] = index
                direction = masters[self.cells[inst]]["pins"].get(pin)
                (drivers if direction == "OUTPUT" else loads).append((inst, pin))
            if len(drivers) > 1:
                raise InputError(f"{path}: net {index} has {len(drivers)} drivers")
            self.driver.append(drivers[0] if drivers else None)
            self.loads.append(loads)
        self.base = {name: base_class(master, masters) for name, master in self.cells.items()}
        self.classes = dict(self.base)
        self.mark_clock_tree()
        self.mark_port_buffers()
        self.own = {name: own_unit(name, synthesized) for name in self.cells}
        self.ends = {}
        self.units = {name: self.unit(name) for name in self.cells}

    def inputs(self, inst):
        pins = self.masters[self.cells[inst]]["pins"]
        return [net for pin, net in self.pin_net[inst].items() if pins.get(pin) == "INPUT"]

    def outputs(self, inst):
        pins = self.masters[self.cells[inst]]["pins"]
        return [net for pin, net in self.pin_net[inst].items() if pins.get(pin) == "OUTPUT"]

    # Clock nets are found back from the clock pins through buffers, inverters, delay cells and clock
    # gates, and the cells of the tree forward from them, so that a tree buffer left without loads counts too.
    def mark_clock_tree(self):
        chain = ("buffers", "inverters", "hold/delay")
        nets = {net for net, loads in enumerate(self.loads) if any(inst and pin in ("CLK", "clk") for inst, pin in loads)}
        pending = list(nets)
        while pending:
            driver = self.driver[pending.pop()]
            if driver is None or driver[0] is None:
                continue
            inst = driver[0]
            found = self.inputs(inst) if self.base[inst] in chain else \
                [self.pin_net[inst]["CLK"]] if self.base[inst] == "clock gates" else []
            pending += [net for net in found if net not in nets]
            nets.update(found)
        pending = list(nets)
        while pending:
            for inst, pin in self.loads[pending.pop()]:
                if inst is None or not (self.base[inst] in chain or self.base[inst] == "clock gates" and pin == "CLK"):
                    continue
                if self.base[inst] in chain:
                    self.classes[inst] = "clock tree"
                found = [net for net in self.outputs(inst) if net not in nets]
                pending += found
                nets.update(found)

    # port buffers: buffers with an input port at their input or an output port at their output
    def mark_port_buffers(self):
        for inst, kind in self.classes.items():
            if kind != "buffers":
                continue
            at_input = any(self.driver[net] and self.driver[net][0] is None for net in self.inputs(inst))
            at_output = any(load[0] is None for net in self.outputs(inst) for load in self.loads[net])
            if at_input or at_output:
                self.classes[inst] = "port buffers"

    # end loads of a cell that the flow inserted, through other inserted cells, as a count per unit
    def end_units(self, inst, active=frozenset()):
        if inst in self.ends:
            return self.ends[inst]
        counts = collections.Counter()
        for net in self.outputs(inst):
            for load, pin in self.loads[net]:
                if load is None:
                    counts["top"] += 1
                elif self.own[load] is not None:
                    counts[self.own[load]] += 1
                elif load not in active and self.base[load] != "tap/fill/decap":
                    counts.update(self.end_units(load, active | {inst}))
        self.ends[inst] = counts
        return counts

    def unit(self, inst):
        if self.base[inst] == "tap/fill/decap":
            return NO_UNIT
        if self.own[inst] is not None:
            return self.own[inst]
        counts = self.end_units(inst)
        if not counts:
            return NO_UNIT
        return max(sorted(counts), key=lambda unit: counts[unit])

    def mixed(self):
        return [inst for inst in self.cells if self.own[inst] is None and len(self.ends.get(inst, ())) > 1]

    # the kinds of pin at the end of a hold cell's chain of inserted buffers and delay cells
    def end_pins(self, inst, active=frozenset()):
        kinds = set()
        for net in self.outputs(inst):
            for load, pin in self.loads[net]:
                if load is None:
                    kinds.add("output port")
                    continue
                kind = self.base[load]
                if self.own[load] is None and kind in ("buffers", "hold/delay") and load not in active:
                    kinds |= self.end_pins(load, active | {inst})
                elif kind == "registers":
                    kinds.add("register " + pin)
                elif kind == "latches":
                    kinds.add("latch D")
                elif kind in ("clock gates", "macros"):
                    kinds.add({"clock gates": "clock gate", "macros": "macro"}[kind])
                else:
                    kinds.add("logic")
        return kinds


def cell_table(view, cells, units, classes, masters):
    table = collections.defaultdict(lambda: [0, 0.0])
    for name, master in cells.items():
        entry = table[units[name], classes[name]]
        entry[0] += 1
        entry[1] += masters[master]["area"]
    if not table:
        raise InputError(f"{view}: no cells")
    return table


def text_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [title, ""]
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def matrix(title, table, rows, columns, value, number):
    body = []
    for row in rows + ["total"]:
        values = [sum(value(table[key]) for key in table if key[1] == column and row in ("total", key[0]))
                  for column in columns]
        if row == "total" or any(values):
            body.append([row] + [number(item) for item in values] + [number(sum(values))])
    return text_table(title, [""] + columns + ["total"], body)


def count(value):
    return f"{value:d}" if value else "."


def um2(value):
    return f"{value:.1f}" if value else "."


def milliwatt(value):
    return f"{value:.3f}" if value else "."


# the synthesized counts against the synthesis tool's own table of units
def check_units(path, table):
    lines = [line.split() for line in open_input(path) if line.strip()]
    if lines[0] != UNITS_HEADER:
        raise InputError(f"{path}: header not understood: {' '.join(lines[0])}")
    groups = {"logic": ["inverters", "buffers", "hold/delay", "other logic"], "flops": ["registers", "latches"],
              "gates": ["clock gates"], "macros": ["macros"]}
    rows, faults = [], []
    for fields in lines[1:]:
        if len(fields) != len(UNITS_HEADER):
            raise InputError(f"{path}: line not understood: {' '.join(fields)}")
        unit = {"(top)": "top"}.get(fields[0], fields[0])
        members = {"total": UNITS, "u_fir": ["u_fir", "u_fir.u_history"]}.get(unit, [unit])
        row = [fields[0]]
        for group, column in [("logic", 1), ("flops", 3), ("gates", 5), ("macros", 7)]:
            keys = [(member, kind) for member in members for kind in groups[group]]
            ours = sum(table[key][0] for key in keys if key in table)
            if ours != int(fields[column]):
                faults.append(f"{fields[0]} {group}: {ours} here, {fields[column]} in {os.path.basename(path)}")
            row.append(f"{ours}/{fields[column]}")
            if group != "macros":
                area = sum(table[key][1] for key in keys if key in table)
                row.append(f"{area:.1f}/{fields[column + 1]}")
        rows.append(row)
    text = text_table(f"Synthesized cells against {path} (here/there)",
                      ["unit", "logic", "logic um2", "flops", "flops um2", "gates", "gates um2", "macros"], rows)
    if faults:
        raise InputError("synthesized counts differ from the unit table:\n  " + "\n  ".join(faults))
    return text


def read_list(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    return [line.strip() for line in open(path) if line.strip()]


def hold_breakdown(final, run, synthesized, masters, standard_area):
    listed = {}
    for name, stage in [("hold_cells_cts.txt", "clock tree (6_1_cts), hold list"),
                        ("hold_cells_shift.txt", "scan order (6_1_reorder), shift hold list"),
                        ("hold_cells_reorder.txt", "scan order (6_1_reorder), functional hold list")]:
        for cell in read_list(os.path.join(run, name)):
            listed[cell] = stage
    missing = sorted(cell for cell in listed if cell not in final.cells)
    first_seen = [("synthesis", set(synthesized))]
    for stage, name in [("floorplan to placement (5_place)", "5_place.def"), ("clock tree (6_1_cts)", "6_1_cts.def"),
                        ("scan order (6_1_reorder)", "6_1_reorder.def")]:
        first_seen.append((stage, set(read_def(os.path.join(run, name), False)[0])))
    stages = [stage for stage, names in first_seen] + ["global route to finish (6_2 to 6_final)"]

    # Hold repair names its cells hold<n> at every stage, and delay cells also come from other repairs.
    cells = []
    for name, master in sorted(final.cells.items()):
        repaired = re.fullmatch(r"hold[0-9]+", name)
        if not repaired and not master.startswith("HB"):
            continue
        first = next((stage for stage, names in first_seen if name in names), stages[-1])
        if name in listed:
            stage = listed[name]
        elif first == stages[3] and repaired:
            raise InputError(f"{name} first appears in 6_1_reorder.def, but no hold list holds it")
        else:
            stage = first + (", hold repair" if repaired else ", delay cells under other names")
        kinds = final.end_pins(name)
        pin = kinds.pop() if len(kinds) == 1 else "several" if kinds else "no load"
        cells.append([name, master, masters[master]["area"], final.units[name], pin, stage])
    if not cells:
        raise InputError("the final layout holds no hold or delay cells")

    order = sorted({cell[5] for cell in cells}, key=lambda stage: (stages.index(stage.split(",")[0]), stage))
    pins = sorted({cell[4] for cell in cells}, key=lambda pin: (PIN_KINDS + [pin]).index(pin))
    by_unit = collections.defaultdict(lambda: [0])
    by_stage = collections.defaultdict(lambda: [0])
    history = collections.defaultdict(lambda: [0])
    areas = collections.Counter()
    for name, master, area, unit, pin, stage in cells:
        by_unit[unit, pin][0] += 1
        by_stage[stage, pin][0] += 1
        if unit == "u_fir.u_history":
            history[stage, pin][0] += 1
        areas[stage] += area
    text = matrix("Hold and delay cells of the final layout by unit and by the pin they end on", by_unit,
                  UNITS + [NO_UNIT], pins, lambda entry: entry[0], count)
    text += "\n" + matrix("Hold and delay cells of the final layout by stage and by the pin they end on", by_stage,
                          order, pins, lambda entry: entry[0], count)
    text += "\n" + matrix("Hold and delay cells of u_fir.u_history by stage and by the pin they end on", history,
                          order, pins, lambda entry: entry[0], count)
    body = [[stage, sum(by_stage[stage, pin][0] for pin in pins), f"{areas[stage]:.1f}",
             f"{100 * areas[stage] / standard_area:.2f}"] for stage in order]
    total = sum(areas.values())
    body.append(["total", len(cells), f"{total:.1f}", f"{100 * total / standard_area:.2f}"])
    text += "\n" + text_table(f"Hold and delay cells by stage, against {standard_area:.1f} um2 of standard cells",
                              ["stage", "cells", "area um2", "share %"], body)
    text += (f"\nThe flow's hold lists name {len(listed)} cells, {len(listed) - len(missing)} of them in the final layout"
             + (f", missing: {' '.join(missing)}" if missing else "") + ".\n")
    return text, [[name, master, f"{area:.5f}", unit, pin, stage] for name, master, area, unit, pin, stage in cells]


def power_breakdown(path, final):
    group = {"clock tree": "clock network", "clock gates": "clock network", "registers": "registers",
             "latches": "registers", "macros": "macros"}
    handle = open_input(path)
    header = handle.readline().rstrip("\n").split("\t")
    if header != POWER_HEADER:
        raise InputError(f"{path}: header not understood: {header}")
    table = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    seen = set()
    total = 0.0
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            values = [float(field) * 1e3 for field in fields[2:]]
            if not all(math.isfinite(value) for value in values):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: line not understood: {line.rstrip()}")
        inst = fields[0]
        if final.cells.get(inst) != fields[1] or inst in seen:
            raise InputError(f"{path}:{number}: {inst} {fields[1]} is not a cell of the final layout, or comes twice")
        seen.add(inst)
        entry = table[final.units[inst], group.get(final.classes[inst], "logic")]
        for index, value in enumerate(values):
            entry[index] += value
        total += values[3]
    if len(seen) != len(final.cells):
        raise InputError(f"{path}: {len(seen)} of the final layout's {len(final.cells)} cells have a line")
    parts = [sum(entry[index] for entry in table.values()) for index in range(4)]
    if abs(parts[0] + parts[1] + parts[2] - total) > 1e-4 * abs(total):
        raise InputError(f"{path}: internal, switching and leakage power add up to "
                         f"{parts[0] + parts[1] + parts[2]:.4f} mW, and the total column to {total:.4f} mW")
    text = matrix(f"Power on the workload at TT from {path} (mW)", table, UNITS + [NO_UNIT], POWER_CLASSES,
                  lambda entry: entry[3], milliwatt)
    for position, names in enumerate([UNITS + [NO_UNIT], POWER_CLASSES]):
        summed = sum(entry[3] for key, entry in table.items() if key[position] in names)
        if abs(summed - total) > 1e-6:
            raise InputError(f"power by {names[0]} and the rest adds up to {summed:.6f} mW, not {total:.6f} mW")
    text += (f"\ntotal {total:.3f} mW: internal {parts[0]:.3f}, switching {parts[1]:.3f}, leakage {parts[2]:.3f}"
             f" ({len(seen)} instances)\n")
    tsv = [[unit, kind] + [f"{value:.6f}" for value in entry] for (unit, kind), entry in sorted(table.items())]
    return text, tsv


def write_tsv(path, header, rows):
    with open(path, "w") as handle:
        for row in [header] + rows:
            handle.write("\t".join(row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="cells, area, hold cells and power of the block by unit and class")
    parser.add_argument("root", nargs="?", default=".", help="a built checkout (default: .)")
    parser.add_argument("--top", default="honfleur_drb")
    parser.add_argument("--run", default="build/flow/main", help="flow results, from the root")
    parser.add_argument("--power", help="per-instance power table (default: the sign-off's, under build/signoff)")
    parser.add_argument("--out", help="output folder (default: build/breakdown under the root)")
    args = parser.parse_args()
    root = args.root
    run = os.path.join(root, args.run)
    power = args.power or os.path.join(root, "build/signoff", args.top, "power/instances.tsv")
    out = args.out or os.path.join(root, "build/breakdown")
    lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

    masters = read_lefs([os.path.join(lef, name) for name in
                         ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
                          "asap7sc7p5t_28_R_1x_220121a.lef",
                          "fakeram7_2048x39.lef", "fakeram_256x128.lef"]])
    synthesized = read_netlist(os.path.join(root, "build/synth", args.top + ".v"), masters)
    synth_units = {name: own_unit(name, synthesized) for name in synthesized}
    synth_classes = {name: base_class(master, masters) for name, master in synthesized.items()}
    views = [("synthesis", "synthesized netlist", cell_table("synthesis", synthesized, synth_units, synth_classes, masters))]
    text = [check_units(os.path.join(root, "build/synth/units.txt"), views[0][2])]
    notes = ["Cells that the flow inserted (a name without a unit that is not in the synthesized netlist) are given to "
             "the unit of the cells they drive, followed through other inserted cells to the first cell of a unit or "
             "port. Loads at ports alone count as top, loads in several units give the unit with the most, and a cell "
             "without loads stays without a unit. Clock tree cells are the buffers, inverters and delay cells on the "
             "nets from the clock ports through clock gates to the clock pins. Port buffers are the other buffers "
             "with a port at their input or output. In the power table, lockup latches count as registers, and port "
             "buffers, hold, delay and repair cells as logic."]
    for key, view in [("5_place", "placed layout (5_place)"), ("6_final", "final layout (6_final)")]:
        layout = Layout(os.path.join(run, key + ".def"), masters, synthesized)
        views.append((key, view, cell_table(view, layout.cells, layout.units, layout.classes, masters)))
        inserted = [inst for inst in layout.cells if layout.own[inst] is None and layout.base[inst] != "tap/fill/decap"]
        alone = [inst for inst in inserted if layout.units[inst] == NO_UNIT]
        notes.append(f"{view}: {len(inserted)} inserted cells, {len(layout.mixed())} of them with loads in several "
                     f"units, {len(alone)} without loads" + (f" ({' '.join(sorted(alone))})" if alone else ""))

    rows = []
    for key, view, table in views:
        text.append(matrix(f"Cells of the {view}", table, UNITS + [NO_UNIT], CLASSES, lambda entry: entry[0], count))
        text.append(matrix(f"Area of the {view} (um2)", table, UNITS + [NO_UNIT], CLASSES, lambda entry: entry[1], um2))
        rows += [[key, unit, kind, str(entry[0]), f"{entry[1]:.4f}"] for (unit, kind), entry in sorted(table.items())]
    final_table = views[-1][2]
    standard_area = sum(entry[1] for (unit, kind), entry in final_table.items()
                        if kind not in ("macros", "tap/fill/decap"))
    hold_text, hold_rows = hold_breakdown(layout, run, synthesized, masters, standard_area)
    power_text, power_rows = power_breakdown(power, layout)
    text += [hold_text, power_text, "\n".join(textwrap.wrap(notes[0], 116) + notes[1:]) + "\n"]

    os.makedirs(out, exist_ok=True)
    write_tsv(os.path.join(out, "cells.tsv"), ["view", "unit", "class", "cells", "area_um2"], rows)
    write_tsv(os.path.join(out, "hold_cells.tsv"), ["instance", "cell", "area_um2", "unit", "pin", "stage"], hold_rows)
    write_tsv(os.path.join(out, "power.tsv"),
              ["unit", "class", "internal_mw", "switching_mw", "leakage_mw", "total_mw"], power_rows)
    report = "\n".join(text)
    with open(os.path.join(out, "breakdown.txt"), "w") as handle:
        handle.write(report)
    print(report)


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        sys.exit(f"breakdown: {error}")
