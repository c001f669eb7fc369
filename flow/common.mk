# Settings shared by both levels (paths from the repository root)

# sources
DEGU_RTL ?= rtl/degu_pkg.sv $(filter-out rtl/degu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang

# synthesis
# No adder map and no ABC pass inside Yosys's own script, with LVT first for the flops and clock
# buffers: the partition then meets the core clock at placement with 21% SLVT cells after
# synthesis, under the 25% ceiling. ABC still maps the cells, with its speed script.
export CORNER = WC
export CORNERS = slow fast
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_REPEATABLE_BUILD = 1

# Flat synthesis keeps every register under one dotted name that the constraints and sign-off's
# flat reading of the layout both match.
export SYNTH_HIERARCHICAL = 0

# macros
MACRO_VIEWS = $(FLOW_HOME)/platforms/asap7
PARTITION_MACROS = fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64 fakeram7_128x64
TOP_MACROS = fakeram7_128x64 fakeram_256x64
PARTITION_MACRO_LEFS = $(foreach macro,$(PARTITION_MACROS),$(MACRO_VIEWS)/lef/$(macro).lef)
PARTITION_MACRO_LIBS = $(foreach macro,$(PARTITION_MACROS),$(MACRO_VIEWS)/lib/NLDM/$(macro).lib)
TOP_MACRO_LEFS = $(foreach macro,$(TOP_MACROS),$(MACRO_VIEWS)/lef/$(macro).lef)
TOP_MACRO_LIBS = $(foreach macro,$(TOP_MACROS),$(MACRO_VIEWS)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Partition outline from the first synthesis of chn_part by flow/scripts/outline.tcl: 32,164 cells,
# 4,837 um2 with every flop at scan flop size, 1,212 um2 of macros, so a core of 158.382 x 70.74 um
# at 54%, and the die one margin wider on every side.
PART_WIDTH = 160.542
PART_HEIGHT = 72.9
PART_MARGIN = 1.08
PART_CORE_LLX = $(PART_MARGIN)
PART_CORE_LLY = $(PART_MARGIN)
PART_CORE_URX = $(shell echo "$(PART_WIDTH) - $(PART_MARGIN)" | bc)
PART_CORE_URY = $(shell echo "$(PART_HEIGHT) - $(PART_MARGIN)" | bc)

# scan
export SCAN_BUFFER = BUFx2_ASAP7_75t_L

# macro keep-out, on each side
MACRO_HALO = 2

# repair
# Before routing, hold is repaired to 8 ps on estimated parasitics. A scan link between two LVT
# flops on one clock leaf keeps about +10 ps at FF, so it needs no buffer at this margin, while
# the 20 ps of release 1.0 gave every such link one. What routing takes from an endpoint is
# repaired on the extracted parasitics of the routed level (HOLD_ROUTED_MARGIN, flow/LEVEL/config.mk).
# Hold repair alone may take the RVT delay cells. Slew is repaired 20% below the limits, since
# long nets out of the top's register bank read 0.41 ns after routing against 0.32.
export HOLD_SLACK_MARGIN = 8
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# The routed repair is part of each level's own layout, so the router may move other wires round
# the new cells (see flow/scripts/eco.tcl).
export ECO_HOLD_WIRES = 0
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export SKIP_CTS_REPAIR_TIMING = 1

# clock tree
# The hook estimates clock wires on M5, since the platform's clock wire estimate is about 2.7
# times M5's resistance, and the tree is built of BUFx12 alone.
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# global and detailed route
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
