# Flow constraints: functional mode with the test inputs left free, so that repair also sees the
# scan shift paths and the reset bypasses that the shift mode times
source constraints/chn_part/func.sdc
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
