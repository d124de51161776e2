
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the resets are asynchronous and have no budget of their own: they arrive
# at the clock edge only so that the synchronizers' first stages are timed,
# and set_max_delay bounds them
[[timing.port]]
name = "mc_rst_n"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "presetn"
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ports that the specification budgets in neither mode: clocks, resets, scan
# pins in func and the functional ports in shift
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into eight chains after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["mc_rst_n", "presetn"]
modes = ["func"]
reason = "both edges pass the two-stage reset synchronizers u_reset_mc and u_reset_apb; the pin also gates the valid and ready outputs and the other domain's view of this one, through its synchronizer"

[[crossing]]
scheme = "other"
from = ["mc_rst_n", "presetn"]
modes = ["shift"]
reason = "scan_mode bypasses both reset synchronizers, and the tester holds the resets steady through the shift"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_mode"]
modes = ["shift"]
reason = "the tester holds scan_en and scan_mode at 1 through the shift and changes them only with both clocks stopped"

# handshake requests and acknowledges, and each domain's reset state
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.ctrl_req", "u_registers.status_ack", "u_registers.u_bridge.ctrl_ack", "u_registers.u_bridge.status_req"]
reason = "request and acknowledge of the CTRL and status handshakes, each through a two-stage mc_sync_bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_apb.sync_stage2", "u_registers.u_bridge.mc_up", "u_registers.u_mc_alive_sync.sync_stage2"]
reason = "the reset state of each domain, and the pclk side's echo of the mc_clk side's, each through a two-stage mc_sync_bit in the other domain"

# data held while the request is up
[[crossing]]
scheme = "qualified"
from = ["u_registers.ctrl_hold", "u_registers.u_bridge.status_hold"]
reason = "held steady from before the request rises until the acknowledge returns; captured only on the synchronized request"

# structure
[[allow]]
what = "constant_output"
names = ["pred_data[60]", "pred_data[61]", "pred_data[62]", "pred_data[63]"]
reason = "bits 63:60 of a prediction beat are zero by the interface document"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL, the only writable register, has two bits; the other write data bits are not stored"

[[allow]]
what = "unread_input"
names = ["ref_row_data[250]", "ref_row_data[251]", "ref_row_data[252]", "ref_row_data[253]", "ref_row_data[254]", "ref_row_data[255]"]
reason = "a window row carries 25 samples in bits 249:0; the interface document has the unit ignore bits 255:250"
