# Degu-CHN top: OpenROAD-flow-scripts configuration (paths from the repository root)
export DESIGN_NAME = degu_chn
export DESIGN_NICKNAME = degu_chn
export PLATFORM = asap7

include flow/common.mk

# design; chn_part comes from its timing view as a black box
export VERILOG_FILES = $(filter-out rtl/chn_part.sv,$(DEGU_RTL))
export SDC_FILE = flow/degu_chn/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# macros and the partition, by its abstract from build/chn_part
PART_VIEWS = build/chn_part/abstract
export ADDITIONAL_LEFS = $(TOP_MACRO_LEFS) $(PART_VIEWS)/chn_part.lef
# The partition's units are read with the other sources, and the elaborator needs their macros
# known to parse them.
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS) $(PART_VIEWS)/chn_part_slow.lib \
  $(filter-out $(TOP_MACRO_LIBS),$(PARTITION_MACRO_LIBS))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PART_VIEWS)/chn_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PART_VIEWS)/chn_part_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS) $(PART_VIEWS)/chn_part_typical.lib

# floorplan: a lane strip, the partition column, a channel and the east column across, the four
# partitions and three channels up, with a margin at the south and north edges
export LANE_STRIP = 10
export CHANNEL = 12
export EAST_COLUMN = 35
export EDGE_MARGIN = 5
export PART_WIDTH PART_HEIGHT
TOP_WIDTH = $(shell echo "$(LANE_STRIP) + $(PART_WIDTH) + $(CHANNEL) + $(EAST_COLUMN)" | bc)
TOP_HEIGHT = $(shell echo "2 * $(EDGE_MARGIN) + 4 * $(PART_HEIGHT) + 3 * $(CHANNEL)" | bc)
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(PART_MARGIN) $(PART_MARGIN) $(shell echo "$(TOP_WIDTH) - $(PART_MARGIN)" | bc) \
  $(shell echo "$(TOP_HEIGHT) - $(PART_MARGIN)" | bc)
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = flow/scripts/degu_chn_macros.tcl
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(MACRO_HALO)
export IO_CONSTRAINTS = flow/scripts/place_pins.tcl
export PIN_TABLE = flow/degu_chn/pins.tsv
export PDN_TCL = flow/scripts/degu_chn_pdn.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl

# clock tree: the SRAM clock pins behind their own gates come up to the registers after the tree
# (flow/scripts/clock_trim.tcl); the rest of the top's tree balances against the partitions' views
export CLOCK_TRIM = macros

# global route: register clock pins far from their leaf move to a nearer one first
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/clock_reach.tcl

# routed hold repair: sign-off's +5 ps and 3 ps for the difference between the stage's reading and
# sign-off's
export HOLD_ROUTED_MARGIN = 8

# placement
export PLACE_DENSITY = 0.55
export PRE_GLOBAL_PLACE_TCL = flow/scripts/degu_chn_channels.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/detail_place_post.tcl
# spare cells: 1% of the 1,259 um2 of the top's own standard cells in release 1.0
export SPARE_AREA = 12.6
# Each lane port register chain trails its partition's lane chain, so the partition's scan inputs
# stay wired as in the RTL and scan rewires top ports alone.
export SCAN_CHAINS = {lane0_clk 0 scan_out[0] u_part0/scan_out[0]} {lane1_clk 4 scan_out[4] u_part1/scan_out[0]} \
  {lane2_clk 8 scan_out[8] u_part2/scan_out[0]} {lane3_clk 12 scan_out[12] u_part3/scan_out[0]} \
  {core_clk 16 scan_out[16]} {core_clk 17 scan_out[17]} {hclk 18 scan_out[18]}

# final report
export PRE_FINAL_REPORT_TCL = flow/scripts/final_pre.tcl
export ADDITIONAL_GDS = build/chn_part/final.gds
