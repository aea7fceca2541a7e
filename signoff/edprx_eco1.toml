include = "signoff/edprx_eco1.limits.toml"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco1/synth.v"
def = "build/eco1/final.def"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"

# scan ports in functional mode, a quarter of their chain's clock period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every port in shift mode, a quarter of the 40 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_lnka_n", "rst_lnkb_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset port asserts asynchronously and is released by its domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_lnka_n", "rst_lnkb_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are bypassed by scan_mode, so each port drives its domain's resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["lnka_lock", "lnkb_lock"]
reason = "the PHY's lock is asynchronous; link control and the register bank each synchronize it in two stages"

[[crossing]]
scheme = "synchroniser"
from = ["*wr_gray_q*", "*rd_gray_q*"]
reason = "buffer pointers cross in Gray code, published one cycle after the SRAM edge of their last word"

[[crossing]]
scheme = "synchroniser"
from = ["*live_q*", "*hold_q*", "*clear_q*", "*realign_q*"]
reason = "half handshake levels, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["*_channel.req", "*channel.ack"]
reason = "register channel round levels"

[[crossing]]
scheme = "qualified"
from = ["*ctl_held*", "*sts_held*"]
reason = "register channel words, held while the level that qualifies them passes a synchronizer"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the register port is 32 bits wide, and no writable register field lies above bit 15"

# the ECO starts from the released routed layout and keeps all of it but the patch
# Excepted: the cells of the changed registers' old cones, which the patch leaves dead; the new
# clock leaf buffers, set where a sink would overfill a leaf; the new registers, which are new
# sinks of the clock trees.
[frozen]
start = "build/edprx/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_reg_bank._1111_",
    "u_reg_bank._1175_",
    "u_reg_bank._1176_",
    "u_reg_bank._1177_",
    "u_reg_bank._1178_",
    "u_reg_bank._1179_",
    "u_reg_bank._1180_",
    "u_reg_bank._1181_",
    "u_reg_bank._1182_",
    "u_reg_bank._1183_",
    "u_reg_bank._1185_",
    "u_reg_bank._1186_",
    "u_reg_bank._1187_",
    "u_reg_bank._1188_",
    "u_reg_bank._1189_",
    "u_reg_bank._1815_",
    "u_reg_bank._1816_",
    "u_reg_bank._1817_",
    "u_reg_bank._1818_",
    "u_reg_bank._1819_",
    "eco1_clock_leaf_*",
    "u_link_a.restart_flag$_DFF_PP0_",
    "u_link_a.u_channel.sts_held[65]$_DFFE_PP_",
    "u_link_b.restart_flag$_DFF_PP0_",
    "u_link_b.u_channel.sts_held[65]$_DFFE_PP_",
    "u_reg_bank.irq_enable[7]$_DFFE_PP0P_",
    "u_reg_bank.irq_enable[8]$_DFFE_PP0P_",
    "u_reg_bank.irq_status[7]$_DFF_PP0_",
    "u_reg_bank.irq_status[8]$_DFF_PP0_",
    "u_reg_bank.u_linka_channel.round_end$_DFF_PP0_",
    "u_reg_bank.u_linka_channel.sts[65]$_DFFE_PP0P_",
    "u_reg_bank.u_linkb_channel.round_end$_DFF_PP0_",
    "u_reg_bank.u_linkb_channel.sts[65]$_DFFE_PP0P_",
]
reason = "ECO 1 adds the aligner restart interrupts to the released layout"

# the patch's own size, from its trial round with a margin of 10% for cells and 25% for nets,
# because the router also moves neighbouring nets (264 nets of the patch and 64 neighbours in
# that round)
[[goal]]
figure = "cells_added"
max = 164

[[goal]]
figure = "cells_removed"
max = 22

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 410
