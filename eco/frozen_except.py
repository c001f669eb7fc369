#!/usr/bin/env python3
# The [frozen] except list of the ECO configuration, from the ECO stage's log
# Usage: eco/frozen_except.py ECO_LOG
#
# Prints the start cells that the ECO removed (the dead gates and the removed register) and the
# registers that it added, as the frozen check names them, in the TOML form of signoff's except.

import re
import sys


def main(log_path):
    removed = []
    added = []
    for line in open(log_path):
        match = re.match(r"ECO: removed \d+ registers and \d+ gates:\s*(.*)$", line)
        if match:
            removed += match.group(1).split()
        match = re.match(r"ECO: new register (\S+) on ", line)
        if match:
            added.append(match.group(1))
    if not removed:
        sys.exit(f"frozen_except: no removed cells in {log_path}")
    names = [name.replace("\\", "") for name in removed + added]
    print("except = [")
    for start in range(0, len(names), 6):
        print("  " + " ".join(f'"{name}",' for name in names[start:start + 6]))
    print("]")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: frozen_except.py ECO_LOG")
    main(sys.argv[1])
