#!/usr/bin/env python3
# Bogor-MDS [frozen] exceptions of an ECO

import argparse
import re
import sys


def say(text):
    print(f"frozen_except: {text}", file=sys.stderr, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, help="report of eco/cone_patch.py on the start database")
    parser.add_argument("--log", required=True, help="log of eco/patch.tcl")
    parser.add_argument("--new-cells", required=True, help="new cells that eco/patch.tcl lists")
    parser.add_argument("--prefix", required=True, help="start of the names of the copied gates")
    arguments = parser.parse_args()

    # Read the cells that the patch removes and the registers it adds or reclocks
    names = {"swept": [], "removed": [], "reclocked": []}
    try:
        with open(arguments.patch) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] in names:
                    names[words[0]].append(words[1].replace("\\", ""))
        with open(arguments.log) as handle:
            log = handle.read()
        with open(arguments.new_cells) as handle:
            names["added"] = [name for name in handle.read().split() if not name.startswith(arguments.prefix + "_")]
    except OSError as error:
        say(f"FAIL can't read the inputs: {error}")
        return 1
    buffers = re.findall(r"^ECO: removed chain buffer (\S+)$", log, re.MULTILINE)
    if "ECO: chain lengths after" not in log:
        say(f"FAIL {arguments.log} is not the log of a finished patch")
        return 1
    for kind, found in names.items():
        say(f"{len(found)} {kind}")
    say(f"{len(buffers)} chain buffers removed")

    # Write the TOML list, ten names a line
    listed = names["swept"] + buffers + names["removed"] + names["added"] + names["reclocked"]
    if not listed:
        say("FAIL the patch changes no start cell")
        return 1
    print("except = [")
    for start in range(0, len(listed), 10):
        print("    " + ", ".join(f'"{name}"' for name in listed[start:start + 10]) + ",")
    print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
