#!/usr/bin/env python3
import re
import sys
from pathlib import Path

KIT = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
CELL = "DFFHQNx1_ASAP7_75t_{}"
FLAVOURS = (("LVT", "L"), ("RVT", "R"))
CORNERS = ("FF", "TT", "SS")


def fail(message):
    print(f"register_arcs FAIL {message}")
    sys.exit(1)


def block(text, header, start=0):
    match = re.compile(header).search(text, start)
    if not match:
        return None, None
    opening = text.index("{", match.end() - 1)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index], index
    fail(f"unbalanced braces after {header}")


def numbers(text, key):
    match = re.search(key + r'\s*\(\s*"([^)]*)"\s*\)', text)
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", match.group(1))] if match else None


def table(text, name, templates):
    body, _ = block(text, r"\b" + name + r"\s*\(\s*(\w+)\s*\)\s*\{")
    if body is None:
        fail(f"no {name} table")
    template = re.search(r"\b" + name + r"\s*\(\s*(\w+)\s*\)", text).group(1)
    first = numbers(body, "index_1") or templates[template][0]
    second = numbers(body, "index_2") or templates[template][1]
    rows = re.search(r'values\s*\((.*?)\)\s*;', body, re.S).group(1)
    values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
    if len(values) != len(first) or any(len(row) != len(second) for row in values):
        fail(f"{name} table is not {len(first)} by {len(second)}")
    return first, second, values


def bracket(axis, value):
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(first, second, values, x, y):
    i, u = bracket(first, x)
    j, v = bracket(second, y)
    low = values[i][j] + v * (values[i][j + 1] - values[i][j])
    high = values[i + 1][j] + v * (values[i + 1][j + 1] - values[i + 1][j])
    return low + u * (high - low)


def timing_to(cell_text, pin, kind):
    pin_body, _ = block(cell_text, r"\bpin\s*\(\s*" + pin + r"\s*\)\s*\{")
    if pin_body is None:
        fail(f"no pin {pin}")
    start = 0
    while True:
        body, end = block(pin_body, r"\btiming\s*\(\s*\)\s*\{", start)
        if body is None:
            fail(f"no {kind} arc from CLK on pin {pin}")
        if re.search(r'related_pin\s*:\s*"CLK"', body) and re.search(r"timing_type\s*:\s*" + kind + r"\s*;", body):
            return body
        start = end


def main():
    if len(sys.argv) != 5:
        print("usage: register_arcs.py LAUNCH_CLOCK_SLEW_PS QN_LOAD_FF D_SLEW_PS CAPTURE_CLOCK_SLEW_PS")
        sys.exit(1)
    launch_slew, load, data_slew, capture_slew = (float(value) for value in sys.argv[1:])
    print(f"DFFHQNx1 at clock slew {launch_slew:g} ps and {load:g} fF (clock to QN), "
          f"D slew {data_slew:g} ps and clock slew {capture_slew:g} ps (hold)")
    print("vt\tcorner\tclk_to_qn_rise_ps\tclk_to_qn_fall_ps\thold_rise_ps\thold_fall_ps\tlibrary")
    for flavour, suffix in FLAVOURS:
        for corner in CORNERS:
            found = sorted(KIT.glob(f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_*.lib"))
            if not found:
                fail(f"no SEQ {flavour} library at {corner}")
            text = found[0].read_text()
            templates = {}
            for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
                templates[name] = (numbers(body, "index_1"), numbers(body, "index_2"))
            cell, _ = block(text, r"\bcell\s*\(\s*" + CELL.format(suffix) + r"\s*\)\s*\{")
            if cell is None:
                fail(f"no {CELL.format(suffix)} in {found[0].name}")
            arc = timing_to(cell, "QN", "rising_edge")
            check = timing_to(cell, "D", "hold_rising")
            rise = lookup(*table(arc, "cell_rise", templates), launch_slew, load)
            fall = lookup(*table(arc, "cell_fall", templates), launch_slew, load)
            hold_rise = lookup(*table(check, "rise_constraint", templates), data_slew, capture_slew)
            hold_fall = lookup(*table(check, "fall_constraint", templates), data_slew, capture_slew)
            print(f"{flavour}\t{corner}\t{rise:.2f}\t{fall:.2f}\t{hold_rise:.2f}\t{hold_fall:.2f}\t{found[0].name}")


if __name__ == "__main__":
    main()
