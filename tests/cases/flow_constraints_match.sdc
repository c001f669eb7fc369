# Bad input: the functional constraints with a load on a port that does not exist
source constraints/chn_part/func.sdc
set_load 10 [get_ports {no_such_port}]
