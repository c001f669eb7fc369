# Bad input: the functional constraints with the channel output left unconstrained
source constraints/chn_part/func.sdc
unset_output_delay -clock core_clk [get_ports {out_data[*]}]
