# Release 1.3: HSTATUS.CORE_RESET_SEEN from spare cells on release 1.2's routed top
# Edits as cell, pin, net. A net named meco_* is new. The old netlist's nets were found by
# simulating the routed netlist against the patched register port (plan, Release 1.3):
#   _4597_  accept_error, acc & (map_error | is_core & core_reset_sync)
#   _4049_, _4592_, _3793_  address-phase decode: with hresetn and _4597_ they give exactly a word
#           write to HSTATUS (_4592_ is !word_access)
#   _4061_  accept_local && !hwrite, the load of a local read
#   _3764_  !haddr[3]
#   _4159_  SCRATCH's bit 1 of the local read data, input C of _8244_ in hrdata[1]'s next state
#   _3772_  core_reset_sync; net26 hresetn after its input buffer; net43 hwdata[1]
# Cluster 06 holds the flops and nine gates. Its two buffers carry core_reset_sync and hresetn to
# the two gates of cluster 04, 93 um south, since cluster 06 has no third NOR2 or NAND2.
set hclk_leaf clknet_2_0__leaf_hclk_regs
set edits [list \
  spare_06_flop0 CLK $hclk_leaf \
  spare_06_flop0 D meco_hstatus_write_next \
  spare_06_flop0 QN meco_hstatus_write_n \
  spare_06_flop1 CLK $hclk_leaf \
  spare_06_flop1 D meco_reset_seen_next \
  spare_06_flop1 QN meco_reset_seen_n \
  spare_06_nand0 A _4597_ \
  spare_06_nand0 B _4049_ \
  spare_06_nand0 Y meco_error_hit_n \
  spare_06_nor0 A _4592_ \
  spare_06_nor0 B _3793_ \
  spare_06_nor0 Y meco_word_hit \
  spare_06_nand1 A meco_word_hit \
  spare_06_nand1 B meco_hresetn \
  spare_06_nand1 Y meco_word_hit_n \
  spare_06_nor1 A meco_error_hit_n \
  spare_06_nor1 B meco_word_hit_n \
  spare_06_nor1 Y meco_hstatus_write_next \
  spare_06_xor0 A _4597_ \
  spare_06_xor0 B meco_hstatus_write_next \
  spare_06_xor0 Y meco_accept_error \
  _8904_ A1 meco_accept_error \
  _8909_ A1 meco_accept_error \
  _8911_ B1 meco_accept_error \
  spare_06_inv0 A meco_hstatus_write_n \
  spare_06_inv0 Y meco_hstatus_write \
  spare_06_aoi0 A1 meco_hstatus_write \
  spare_06_aoi0 A2 net43 \
  spare_06_aoi0 B meco_reset_seen_n \
  spare_06_aoi0 Y meco_seen_kept \
  spare_06_buf0 A net26 \
  spare_06_buf0 Y meco_hresetn \
  spare_06_buf1 A _3772_ \
  spare_06_buf1 Y meco_reset_sync \
  spare_04_nor0 A meco_reset_sync \
  spare_04_nor0 B meco_seen_kept \
  spare_04_nor0 Y meco_seen_clear \
  spare_04_nand0 A meco_hresetn \
  spare_04_nand0 B meco_seen_clear \
  spare_04_nand0 Y meco_reset_seen_far \
  spare_04_buf0 A meco_reset_seen_far \
  spare_04_buf0 Y meco_reset_seen_next \
  spare_06_oai0 A1 _3764_ \
  spare_06_oai0 A2 meco_reset_seen_n \
  spare_06_oai0 B _4061_ \
  spare_06_oai0 Y meco_read_seen \
  spare_06_mux0 A1 _4061_ \
  spare_06_mux0 A2 meco_read_seen \
  spare_06_mux0 B1 _4159_ \
  spare_06_mux0 B2 _4159_ \
  spare_06_mux0 Y meco_read_bit1 \
  _8244_ C meco_read_bit1]

set eco_title "ECO degu_chn release 1.3 on release 1.2's final database"
