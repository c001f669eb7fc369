# Partition power grid: M1 rails, M2 followpins, M5 and M6 straps, power pins on M6

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps of 0.12 um at a 2.7 um pitch. At a 5.4 um pitch the FFT delay SRAM dropped 1.16% in
# sign-off (limit 1%); a static analysis of the routed partition with its grid rebuilt read 18.3 mV
# of drop there at 5.4 um and 8.0 mV at 2.7 um (uniform activity 0.2). Straps of 0.216 um at 5.4 um
# read 11.8 mV and signed off at 0.75%, but their vias onto the SRAMs' M4 supply pins have M4 shapes
# 0.096 um tall, an even multiple of M4's minimum width, which breaks M4.W.3.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# Unturned, a macro's M4 supply pins run east-west under the M5 straps, which join them.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -default \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
