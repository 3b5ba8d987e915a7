#!/usr/bin/env python3
# Bogor-MDS register names of the patched synthesis

# Synthesis may shape a register array of the patched RTL otherwise than the
# release's ([3][112] against [12][28]), so that one name stands for another
# bit in each netlist. The register comparison pairs such registers by flat
# bit index and proves each pair. This script gives the patched netlist the
# release's names of those pairs, so that a comparison by name with the
# layout, which keeps the release's names, pairs the same bits. The patch
# report adds the numbered registers that the cone copy paired.

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s+\S+\s+)(\\\S+|[A-Za-z_][\w$]*)(\s+\()$")


def progress(text):
    print(f"synth_names: {text}", flush=True)


def fail(text):
    progress(text)
    progress("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="patched synthesized netlist")
    parser.add_argument("--registers", required=True, help="the register comparison's list")
    parser.add_argument("--numbered", help="the patch report, whose numbered lines pair numbered registers")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the pairs by another name
    renames = {}
    with open(arguments.registers) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] != "paired":
                continue
            if len(words) != 5 or words[1] != "register":
                fail(f"unreadable pair: {line.strip()}")
            release_name, patched_name = words[2], words[4]
            if patched_name in renames:
                fail(f"{patched_name} is paired twice")
            renames[patched_name] = release_name
    numbered = set()
    if arguments.numbered:
        with open(arguments.numbered) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "numbered":
                    if len(words) != 3 or words[1] in renames:
                        fail(f"unreadable or repeated pair: {line.strip()}")
                    renames[words[1]] = words[2]
                    numbered.add(words[2])
    if len(set(renames.values())) != len(renames):
        fail("a release name is given to two registers")

    # Check that every patched name is one cell and that no release name
    # lands on a cell that keeps its own name
    with open(arguments.synth) as handle:
        text = handle.read()
    bases = {}
    masters = {}
    lines = text.split("\n")
    for line in lines:
        match = INSTANCE.match(line)
        if match:
            base = match.group(2).lstrip("\\").split("$", 1)[0]
            bases[base] = bases.get(base, 0) + 1
            masters[base] = match.group(1).split()[0]
    if not bases:
        fail(f"no cells found in {arguments.synth}")

    # A numbered name may belong to a gate of the other netlist, which then
    # takes a name of its own. Gates are not compared by name.
    gates = 0
    for patched_name, release_name in sorted(renames.items()):
        if bases.get(patched_name, 0) != 1:
            fail(f"{patched_name} names {bases.get(patched_name, 0)} cells of the patched netlist, not one")
        if release_name in bases and release_name not in renames:
            if release_name in numbered and not re.match(r"(DFF|SDF|DHL|DLL|ICG)", masters[release_name]):
                moved = f"{release_name}gate"
                if moved in bases:
                    fail(f"{moved} is taken as well")
                renames[release_name] = moved
                gates += 1
                progress(f"gate {release_name} is renamed {moved}")
            else:
                fail(f"{release_name} already names a cell of the patched netlist that keeps its name")

    # Rename the cells in one pass, so that names that trade places stay apart
    # Only cell names change, since a net may carry the same name.
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match:
            continue
        base, dollar, rest = match.group(2).lstrip("\\").partition("$")
        if base in renames:
            lines[number] = f"{match.group(1)}\\{renames[base]}{dollar}{rest} {match.group(3)}"

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    progress(f"gave {len(renames) - gates} registers of {arguments.synth} their release names in {arguments.out}")


if __name__ == "__main__":
    main()
