# Channel partition: OpenROAD-flow-scripts configuration (paths from the repository root)
export DESIGN_NAME = chn_part
export DESIGN_NICKNAME = chn_part
export PLATFORM = asap7

include flow/common.mk

# design
export VERILOG_FILES = $(DEGU_RTL)
export SDC_FILE = flow/chn_part/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# synthesis
export ADDITIONAL_LEFS = $(PARTITION_MACRO_LEFS)
export ADDITIONAL_LIBS = $(PARTITION_MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PARTITION_MACRO_LIBS)

# floorplan
export DIE_AREA = 0 0 $(PART_WIDTH) $(PART_HEIGHT)
export CORE_AREA = $(PART_CORE_LLX) $(PART_CORE_LLY) $(PART_CORE_URX) $(PART_CORE_URY)
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = flow/scripts/chn_part_macros.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export IO_CONSTRAINTS = flow/scripts/place_pins.tcl
export PIN_TABLE = flow/chn_part/pins.tsv
export PDN_TCL = flow/scripts/chn_part_pdn.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# clock tree: the 13 clock gates on the partition's clock pin form two clusters, which takes one
# buffer level off every branch (the stock macro clustering of four gates within 75 um built three
# levels ahead of the data path gate). The partition's sinks are all its own registers and macros,
# so flow/scripts/clock_trim.tcl takes out the levels and delay buffers that the builder stacked and
# balances the SRAM clock pins after the tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -macro_clustering_size 12 -macro_clustering_max_diameter 200
export CLOCK_TRIM = all

# routed hold repair
# Sign-off asks +5 ps of hold, and the partition's registers read 4 to 6 ps less hold in flat
# timing at the top than alone, so the routed partition is repaired to 12 ps.
export HOLD_ROUTED_MARGIN = 12

# placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = flow/scripts/chn_part_channels.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/detail_place_post.tcl
export SCAN_CHAINS = {lane_clk 0 scan_out[0]} {core_clk 1 scan_out[1]} {core_clk 2 scan_out[2]} {core_clk 3 scan_out[3]}

# spare cells: 1% of the 5,442 um2 of standard cells in release 1.0
export SPARE_AREA = 54.4
