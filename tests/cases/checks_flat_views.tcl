# Netlist and estimated parasitics of a placed database, for trying the flat checks before the
# routed views exist: openroad -no_splash -exit tests/cases/checks_flat_views.tcl
# with VIEW_DATABASE, VIEW_NETLIST, VIEW_SPEF and VIEW_LIBRARIES set.

foreach name {VIEW_DATABASE VIEW_NETLIST VIEW_SPEF VIEW_LIBRARIES} {
  if {![info exists ::env($name)]} {
    puts "FAIL flat_views: $name is not set"
    exit 1
  }
}

foreach library $::env(VIEW_LIBRARIES) {
  read_liberty $library
}
read_db $::env(VIEW_DATABASE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Placement estimates stand in for extraction here, so these views never sign anything off.
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
write_verilog $::env(VIEW_NETLIST)
puts "flat_views: [[ord::get_db_block] getName] to $::env(VIEW_NETLIST) and $::env(VIEW_SPEF)"
