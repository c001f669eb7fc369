#!/usr/bin/env python3
# Register names of a synthesized netlist made to match a reference netlist
# Usage: eco/register_names.py REFERENCE.v NETLIST.v OUT.v
#
# Yosys names each register after its RTL signal and the internal cell that it was first mapped to
# (u_core_regs.ack$_SDFFE_PN0P_). When a change of reset or enable alters that cell, the register
# takes the reference's name again, so that both layouts and the sign-off compare it by name.

import re
import sys

INSTANCE = re.compile(r"^(\s+)(\S+)(\s+)\\(\S+)(\s+\()", re.M)
SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")


def registers(text):
    names = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(4)
        suffix = SUFFIX.match(name)
        if "DFF" in cell and suffix:
            names.setdefault(suffix.group(1), []).append(name)
    return names


def main(reference_path, netlist_path, out_path):
    reference = registers(open(reference_path).read())
    text = open(netlist_path).read()
    renames = {}
    for base, names in registers(text).items():
        if base not in reference or len(names) != 1 or len(reference[base]) != 1:
            continue
        if names[0] != reference[base][0]:
            renames[names[0]] = reference[base][0]

    def rename(match):
        name = match.group(4)
        if name not in renames:
            return match.group(0)
        return f"{match.group(1)}{match.group(2)}{match.group(3)}\\{renames[name]}{match.group(5)}"

    text = INSTANCE.sub(rename, text)
    with open(out_path, "w") as out:
        out.write(text)
    for old, new in sorted(renames.items()):
        print(f"register {old} named {new}")
    print(f"registers renamed: {len(renames)}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: register_names.py REFERENCE.v NETLIST.v OUT.v")
    main(*sys.argv[1:])
