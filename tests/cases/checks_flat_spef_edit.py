#!/usr/bin/env python3
# Bad parasitics for the flat checks: one net of a SPEF, chosen by a pin on it, loaded at that pin as by
# a long detour, or left out. Run as: checks_flat_spef_edit.py IN OUT PIN (--load FF | --drop)

import argparse
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pin", help="INSTANCE:PIN or a port name, as in the netlist")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--load", type=float, help="capacitance to add at the pin, fF")
    action.add_argument("--drop", action="store_true", help="leave the net out")
    options = parser.parse_args()

    with open(options.source) as handle:
        lines = handle.readlines()

    # OpenRCX writes indices from a name map, the placement estimate writes names.
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not re.match(r"^\*\d+ ", line):
            break
        elif in_map and line.strip():
            index, name = line.split(None, 1)
            names[index] = name.strip()

    def resolve(token):
        instance, _, pin = token.rpartition(":")
        if not instance:
            return plain(names.get(token, token))
        return plain(names.get(instance, instance)) + ":" + pin

    # The load is given in fF, the file may count in another unit.
    farads = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}
    unit = next((line.split()[1:3] for line in lines if line.startswith("*C_UNIT")), ["1", "FF"])
    load = None if options.drop else options.load * 1e-15 / (float(unit[0]) * farads[unit[1].upper()])

    # nets, each from its *D_NET line to its *END
    starts = [number for number, line in enumerate(lines) if line.startswith("*D_NET")]
    chosen = None
    for start in starts:
        end = start
        while not lines[end].startswith("*END"):
            end += 1
        for line in lines[start:end]:
            fields = line.split()
            if fields and fields[0] in ("*P", "*I") and resolve(fields[1]) == options.pin:
                chosen = (start, end, fields[1])
                break
        if chosen:
            break
    if chosen is None:
        print(f"checks_flat_spef_edit: no net of {options.source} reaches {options.pin}")
        return 1

    start, end, node = chosen
    net = resolve(lines[start].split()[1])
    if options.drop:
        edited = lines[:start] + lines[end + 1:]
    else:
        head = lines[start].split()
        total = float(head[2]) + load
        caps = [number for number in range(start, end) if lines[number].startswith("*CAP")]
        if not caps:
            print(f"checks_flat_spef_edit: net {net} has no *CAP section")
            return 1
        last = caps[0]
        while last + 1 < end and re.match(r"^\d+ ", lines[last + 1]):
            last += 1
        index = int(lines[last].split()[0]) + 1 if last > caps[0] else 1
        edited = lines[:start] + [f"*D_NET {head[1]} {total:g}\n"] + lines[start + 1:last + 1] \
            + [f"{index} {node} {load:g}\n"] + lines[last + 1:]
    with open(options.target, "w") as handle:
        handle.writelines(edited)
    change = "left out" if options.drop else f"loaded with {options.load:g} fF"
    print(f"checks_flat_spef_edit: net {net} at {options.pin} {change}, to {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
