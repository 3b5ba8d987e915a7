#!/usr/bin/env python3
# Bogor-MDS judgement of the patched database against the patched synthesis

# The register comparison lists every cut cell whose inputs differ between
# the patched synthesis and the database. Scan (SE, SI and the scan flop
# type), the clock tree (CLK of registers and clock gates, cloned clock
# gates) and the lockup latches differ by design, and sign-off's own checks
# judge them. Any other difference is a patch that does not do what the
# patched RTL does.

import sys

if len(sys.argv) != 2:
    print("verify: usage: verify_patch.py COMPARISON")
    sys.exit(2)

scan_pins = {"SE", "SI", "CLK"}
misses = []
rows = 0
counted = False
with open(sys.argv[1]) as handle:
    for line in handle:
        if line.startswith("count:"):
            counted = True
            continue
        if line.startswith("#") or not line.strip():
            continue
        words = line.split(None, 4)
        if len(words) < 5:
            misses.append(f"unreadable line: {line.strip()}")
            continue
        rows += 1
        kind, cell_type, name, clock, pins = words
        pins = pins.strip()
        if kind == "paired":
            continue
        if kind == "added" and cell_type == "register" and name.startswith("scan_lockup_"):
            continue
        if kind == "added" and cell_type == "clock_gate" and "_copy_" in name:
            continue
        if kind == "changed" and cell_type == "output" and name == "scan_out":
            continue
        if kind == "changed" and cell_type in ("register", "clock_gate", "macro"):
            differing = [pin for pin in pins.split(",") if pin not in scan_pins and not pin.startswith("type ")
                         and not (cell_type == "macro" and pin == "clk")]
            if not differing:
                continue
            misses.append(f"{kind} {cell_type} {name}: {','.join(differing)}")
            continue
        misses.append(f"{kind} {cell_type} {name} ({pins})")
if not counted:
    misses.append("the comparison has no count line")
for miss in misses:
    print(f"verify: {miss}")
print(f"verify: {rows} rows read, {len(misses)} differences beyond scan and the clock tree")
print("VERIFY " + ("FAIL" if misses else "PASS"))
sys.exit(1 if misses else 0)
