include = "signoff/swc_port.limits.toml"
design = "designs/swc_port.json"

[vars]
# Synthesis in the flow's own variant, the layout from the last ECO round on
# the routed partition (PORT_ROUNDS in the Makefile), through the link
# "final" that make final-port points at that round
base = "build/flow/swc_port/results/ihp-sg13g2/swc_port/base"
flow = "build/flow/swc_port/results/ihp-sg13g2/swc_port/final"

[files]
synth = "$base/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The top's SRAMs, which the bench's top-level RTL instantiates around the partition
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/swc_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swc_port.shift.sdc"]

# Core buses: 3.0 ns inside the partition, 5.5 ns for the top
[[timing.port]]
name = ["slot_bank", "br_data", "lkp_rsp", "lkp_mask", "dq_valid", "dq_head", "dq_src", "dq_tag",
        "seg_alloc_valid", "seg_alloc_id", "seg_free_empty", "seg_link_ack", "seg_dec_ack",
        "seg_next_valid", "seg_next_data", "fsi_*", "reg_req", "reg_write", "reg_addr", "reg_wdata"]
modes = ["func"]
input_ns = [0.1, 5.5]
against = "mean"

[[timing.port]]
name = ["bw_*", "br_valid", "br_addr", "lkp_req", "lkp_da", "lkp_vid", "lkp_head", "lkp_tag", "dq_deq",
        "seg_alloc_req", "seg_link_req", "seg_link_prev", "seg_link_next", "seg_link_mask",
        "seg_dec_req", "seg_dec_id", "seg_dec_head", "seg_next_req", "seg_next_id", "fs_*",
        "reg_ack", "reg_rdata"]
modes = ["func"]
output_ns = [0.0, 5.5]
against = "mean"

# Core reset, registered at the top beside the partition's pin
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.1, 3.5]
against = "mean"

# PCS ports: the top's budgets less 0.3 ns (setup) and 0.1 ns (hold) of top wiring
[[timing.port]]
name = ["pcs_rx_d", "pcs_rx_c"]
modes = ["func"]
input_ns = [0.9, 6.1]
against = "mean"

[[timing.port]]
name = ["pcs_tx_d", "pcs_tx_c"]
modes = ["func"]
output_ns = [-0.6, 6.1]
against = "mean"

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.8, 18.0]
output_ns = [0.0, 18.0]
against = "mean"

# Drivers and loads of every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped at floorplan and stitched by location after global placement"

# Lockup latches between the chains' clock domains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1) where a chain passes from one clock domain to the next"

# Reserved bits of the only writable register
[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "PORT_CTRL uses write data bits 0, 1 and 16 to 27; the other bits are reserved and ignored on write"

# Clock-domain crossings of the receive and transmit FIFOs and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_path.u_fifo.rgray", "u_rx_path.u_fifo.wgray", "u_rx_path.u_fifo.rbin[3]", "u_rx_path.u_fifo.wbin[3]",
        "u_tx_path.u_tx_fifo.rgray", "u_tx_path.u_tx_fifo.wgray", "u_tx_path.u_tx_fifo.rbin[3]", "u_tx_path.u_tx_fifo.wbin[3]",
        "u_tx_path.u_frame_count.written_gray", "u_tx_path.u_frame_count.written[4]",
        "u_tx_path.u_encoder.discard_toggle", "u_tx_path.u_encoder.done_toggle",
        "u_rx_path.u_fifo.u_wside_reset.request", "u_rx_path.u_fifo.u_wside_reset.clear",
        "u_rx_path.u_fifo.u_rside_reset.request", "u_rx_path.u_fifo.u_rside_reset.clear",
        "u_tx_path.u_tx_fifo.u_wside_reset.request", "u_tx_path.u_tx_fifo.u_wside_reset.clear",
        "u_tx_path.u_tx_fifo.u_rside_reset.request", "u_tx_path.u_tx_fifo.u_rside_reset.clear"]
reason = "Gray-coded FIFO pointers and frame count, the encoder's toggles and each FIFO side's reset request and clear, each through a two-flop synchronizer; synthesis merges each Gray count's top bit with its binary count's. A FIFO side sees the other side's reset only through the request and clear, so it is cleared on its own clock edge"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n", "core_reset_q_n"]
reason = "each reset asserts asynchronously only in its own domain and is released through a reset synchronizer there; the core reset reaches the transmit clock through u_core_reset_sync, which asserts asynchronously and clears only the encoder's two toggles, whose only readers are core registers held in the same reset"

[[crossing]]
scheme = "qualified"
from = ["u_rx_path.u_fifo.storage", "u_tx_path.u_tx_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"
