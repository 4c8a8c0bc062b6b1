# Partition pins
source $::env(PROJECT_DIR)/flow/common/pins.tcl

# PCS receive under the ingress half, transmit under the egress half
set receive [pin_names rx_rst_n rx_clk pcs_rx_c pcs_rx_d]
set transmit [pin_names pcs_tx_d pcs_tx_c tx_clk tx_rst_n]
place_pin_row south 110.0 [expr {110.0 + 3.84 * ([llength $receive] - 1)}] $receive {Metal2}
place_pin_row south 520.0 [expr {520.0 + 3.84 * ([llength $transmit] - 1)}] $transmit {Metal2}

# Top-facing buses: ingress to the west, shared ports in the middle, egress to the east
set ingress [pin_names bw_valid bw_addr bw_data lkp_req lkp_da lkp_vid lkp_head lkp_tag \
  lkp_rsp lkp_mask seg_alloc_req seg_alloc_valid seg_alloc_id seg_free_empty \
  seg_link_req seg_link_prev seg_link_next seg_link_mask seg_link_ack \
  fs_tag fs_count fs_seg fs_done fs_length fs_bad fs_err fs_fcs]
set shared [pin_names slot_bank seg_dec_req seg_dec_id seg_dec_head seg_dec_ack \
  scan_en test_mode scan_in scan_out core_rst_n core_clk \
  reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata]
set egress [pin_names br_valid br_addr br_data dq_valid dq_head dq_src dq_tag dq_deq \
  seg_next_req seg_next_id seg_next_valid seg_next_data \
  fsi_tag fsi_count fsi_seg fsi_done fsi_length fsi_bad fsi_err fsi_fcs]
place_pin_row north 10.08 896.16 [concat $ingress $shared $egress] {Metal2 Metal4}

# Stop on a port that no row placed
set placed [concat $receive $transmit $ingress $shared $egress]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK} && [$bterm getName] ni $placed} {
    utl::error FLW 924 "pins: port [$bterm getName] has no place"
  }
}
