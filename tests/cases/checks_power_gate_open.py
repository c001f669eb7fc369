#!/usr/bin/env python3
# Bad partition netlist for checks/idle_power.py: the enable of the datapath clock gate at the root
# of the core tree tied high, so the datapath clock runs with no readout window open.
# Run as: tests/cases/checks_power_gate_open.py GOOD_NETLIST BAD_NETLIST

import re
import sys

GATE = re.compile(r"(ICGx\w+_ASAP7_75t_\w+\s+\\u_dp_gate\.u_icg\s+\()(.*?)(\);)", re.S)

with open(sys.argv[1]) as handle:
    netlist = handle.read()

gates = GATE.findall(netlist)
if len(gates) != 1:
    sys.exit(f"{len(gates)} datapath clock gates in {sys.argv[1]}, expected one")
netlist, count = GATE.subn(lambda match: match.group(1) + re.sub(r"\.ENA\([^)]*\)", ".ENA(1'b1)", match.group(2))
                          + match.group(3), netlist)

with open(sys.argv[2], "w") as handle:
    handle.write(netlist)
print(f"tied the enable of u_dp_gate.u_icg high in {sys.argv[2]}")
