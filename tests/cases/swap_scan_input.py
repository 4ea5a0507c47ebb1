#!/usr/bin/env python3
# deliberate test bug: the scan inputs of two scan flops trade nets in a copy of a routed DEF
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nNETS ")
found = []
for match in re.finditer(r"\( (\S+) SI \)", text[start:]):
    found.append(match)
    if len(found) == 2:
        break
if len(found) < 2:
    sys.exit("swap_scan_input: fewer than two scan inputs in the NETS section")
first, second = found
a = start + first.start()
b = start + second.start()
text = (text[:a] + second.group(0) + text[a + len(first.group(0)):b] + first.group(0)
        + text[b + len(second.group(0)):])
open(sys.argv[2], "w").write(text)
print(f"swap_scan_input: {first.group(1)} and {second.group(1)} trade scan inputs")
