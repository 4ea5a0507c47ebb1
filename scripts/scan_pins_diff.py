#!/usr/bin/env python3
import re
import sys

# scan pins: scan input, enable and output of a scan flop, and every pin of a lockup latch
SCAN_PINS = {"SDFH": ("CLK", "QN", "SE", "SI"), "DLL": ("CLK", "D", "Q")}


def read_def(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"scan_pins_diff: FAIL no COMPONENTS in {path}")
    masters = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name, master = entry.split()[:2]
        masters[name] = master
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"scan_pins_diff: FAIL no NETS in {path}")
    nets = {}
    pin_net = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split(None, 1)[0]
        head = entry.split("+", 1)[0]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        nets[name] = pins
        for pin in pins:
            pin_net[pin] = name
    return masters, nets, pin_net


def scan_pins(masters):
    pins = set()
    for inst, master in masters.items():
        for prefix, names in SCAN_PINS.items():
            if master.startswith(prefix) and not inst.startswith("spare_"):
                pins.add((inst, prefix, names))
    return pins


before_masters, before_nets, before_pin = read_def(sys.argv[1])
after_masters, after_nets, after_pin = read_def(sys.argv[2])

compared = 0
differences = []
for inst, prefix, names in sorted(scan_pins(before_masters)):
    if after_masters.get(inst) != before_masters[inst]:
        differences.append(f"{inst} is {after_masters.get(inst)}, was {before_masters[inst]}")
        continue
    for pin in names:
        key = (inst, pin)
        net_before = before_pin.get(key)
        net_after = after_pin.get(key)
        compared += 1
        if net_before != net_after:
            differences.append(f"{inst}/{pin} on {net_after}, was {net_before}")
        elif net_before is not None and before_nets[net_before] != after_nets[net_after]:
            differences.append(f"{inst}/{pin}: net {net_before} has other pins")

for port in sorted(key for key in before_pin if key[0] == "PIN" and key[1].startswith("scan_")):
    compared += 1
    if before_pin[port] != after_pin.get(port) or before_nets[before_pin[port]] != after_nets.get(after_pin.get(port)):
        differences.append(f"port {port[1]} on {after_pin.get(port)}, was {before_pin[port]}")

if compared < 1000:
    sys.exit(f"scan_pins_diff: FAIL only {compared} scan pins found in {sys.argv[1]}")
for line in differences[:20]:
    print(f"  {line}")
verdict = "FAIL" if differences else "passed"
print(f"scan_pins_diff: {compared} scan pins compared, {len(differences)} differ, {verdict}")
sys.exit(1 if differences else 0)
