#!/usr/bin/env python3
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("FF", "TT")
WORST_COUNT = 20
NEAR_PS = 6.0
HISTOGRAM_TOP_PS = 30

HISTORY = re.compile(r"^u_fir\.u_history\.g_stage\[(\d+)\]\.g_column\[(\d+)\]\.[^/]+/(\w+)$")
TAIL_LATCH = re.compile(r"^u_fir\.u_history\.g_tail_latch\[(\d+)\]\.")
SCAN_PORT = re.compile(r"^(scan_in\[\d+\]|scan_out\[\d+\]|scan_en)$")
KINDS = ("history hop", "gate or latch hop", "scan path", "crossing", "macro pin", "other")


def fail(message):
    print(f"hold_paths FAIL {message}")
    sys.exit(1)


def read_facts(path):
    if not path.is_file():
        fail(f"missing {path}")
    hold = []
    clocks = {}
    macro_pins = set()
    ended = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                fail(f"{where}: line after the end record")
            kind = fields[0]
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("min", "max") or fields[3] not in ("0", "1"):
                    fail(f"{where}: slack line not understood")
                try:
                    slack_ps = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"{where}: slack {fields[4]!r} is not a number")
                if not fields[5] or not fields[6]:
                    fail(f"{where}: slack line without endpoint or startpoint")
                if fields[1] == "min":
                    hold.append((slack_ps, fields[5], fields[6]))
            elif kind == "sink":
                if len(fields) != 4 or not fields[1] or not fields[2]:
                    fail(f"{where}: sink line not understood")
                try:
                    float(fields[3])
                except ValueError:
                    fail(f"{where}: sink arrival {fields[3]!r} is not a number")
                clocks[fields[2]] = fields[1]
            elif kind == "macro_pin":
                if len(fields) != 2:
                    fail(f"{where}: macro_pin line not understood")
                macro_pins.add(fields[1])
            elif kind == "end":
                ended = True
            elif not re.fullmatch(r"[a-z_]+", kind):
                fail(f"{where}: record {kind!r} not understood")
    if not ended:
        fail(f"{path}: no end record, the file is cut short")
    if not hold:
        fail(f"{path}: no hold slack lines")
    if not clocks:
        fail(f"{path}: no sink lines")
    return hold, clocks, macro_pins


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def clock_of(pin, clocks):
    owner = instance(pin)
    return clocks.get(f"{owner}/CLK") if owner else None


def classify(end, start, clocks, macro_pins):
    end_history = HISTORY.match(end)
    start_history = HISTORY.match(start)
    if end_history and start_history and end_history.group(3) == "D" \
            and end_history.group(2) == start_history.group(2) \
            and int(start_history.group(1)) == int(end_history.group(1)) + 1:
        return "history hop"
    if TAIL_LATCH.match(end) or (end_history and end_history.group(1) == "63" and TAIL_LATCH.match(start)):
        return "gate or latch hop"
    if end.endswith("/SI") or SCAN_PORT.match(end) or SCAN_PORT.match(start) \
            or end.startswith("scan_lockup") or start.startswith("scan_lockup"):
        return "scan path"
    launch = clock_of(start, clocks)
    capture = clock_of(end, clocks)
    if launch and capture and launch != capture:
        return "crossing"
    if end in macro_pins or start in macro_pins:
        return "macro pin"
    return "other"


def main():
    if len(sys.argv) != 2:
        print("usage: hold_paths.py SIGNOFF_FOLDER")
        sys.exit(1)
    folder = Path(sys.argv[1])

    facts = {}
    for mode in MODES:
        for corner in CORNERS:
            hold, clocks, macro_pins = read_facts(folder / "timing" / mode / corner / "sta.tsv")
            paths = []
            for slack, end, start in hold:
                paths.append((slack, end, start, classify(end, start, clocks, macro_pins)))
            paths.sort()
            facts[mode, corner] = paths

    # worst paths
    for corner in CORNERS:
        for mode in MODES:
            print(f"worst {WORST_COUNT} hold paths, {mode} {corner}")
            print("slack_ps\tkind\tendpoint\tstartpoint")
            for slack, end, start, kind in facts[mode, corner][:WORST_COUNT]:
                print(f"{slack:.3f}\t{kind}\t{end}\t{start}")
            print()
        same = [path[1:3] for path in facts["func", corner][:WORST_COUNT]] == \
            [path[1:3] for path in facts["shift", corner][:WORST_COUNT]]
        print(f"{corner}: func and shift worst {WORST_COUNT} are {'the same paths' if same else 'different paths'}")
        print()

    # worst paths outside the history
    for mode in MODES:
        print(f"worst {WORST_COUNT} hold paths outside the history's hops, {mode} FF")
        print("slack_ps\tkind\tendpoint\tstartpoint")
        others = [path for path in facts[mode, "FF"] if path[3] not in ("history hop", "gate or latch hop")]
        for slack, end, start, kind in others[:WORST_COUNT]:
            print(f"{slack:.3f}\t{kind}\t{end}\t{start}")
        print()

    # near misses by kind
    print(f"hold endpoints under {NEAR_PS:g} ps at FF, by kind")
    print("kind\t" + "\t".join(MODES))
    counts = {mode: {kind: 0 for kind in KINDS} for mode in MODES}
    for mode in MODES:
        for slack, end, start, kind in facts[mode, "FF"]:
            if slack < NEAR_PS:
                counts[mode][kind] += 1
    for kind in KINDS:
        print(kind + "\t" + "\t".join(str(counts[mode][kind]) for mode in MODES))
    print("all\t" + "\t".join(str(sum(counts[mode].values())) for mode in MODES))
    print()

    # slack histogram
    print("hold slack at FF in 1 ps bins, history hops and all other endpoints")
    print("bin_ps\t" + "\t".join(f"{mode} history\t{mode} other" for mode in MODES))
    bins = {}
    lowest = 0
    for mode in MODES:
        for slack, end, start, kind in facts[mode, "FF"]:
            group = "history" if kind == "history hop" else "other"
            index = min(int(slack // 1), HISTOGRAM_TOP_PS)
            lowest = min(lowest, index)
            bins[mode, group, index] = bins.get((mode, group, index), 0) + 1
    for index in range(lowest, HISTOGRAM_TOP_PS + 1):
        label = f"{index} to {index + 1}" if index < HISTOGRAM_TOP_PS else f"{HISTOGRAM_TOP_PS} and over"
        row = [str(bins.get((mode, group, index), 0)) for mode in MODES for group in ("history", "other")]
        print(label + "\t" + "\t".join(row))


if __name__ == "__main__":
    main()
