include = ["signoff/frc.limits.toml", "signoff/$variant.toml"]
name = "frc-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[[mode]]
name = "func"
sdc = ["constraints/frc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The scan flops and chains are put in by the layout flow after the floorplan; the RTL ties the scan outputs low."

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "haddr[8]", "haddr[9]", "haddr[10]", "haddr[11]", "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]", "htrans[0]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]", "vec_data[57]", "vec_data[58]", "vec_data[59]", "vec_data[60]", "vec_data[61]", "vec_data[62]", "vec_data[63]"]
reason = "The register block decodes haddr[7:2] and takes every access as a single word, so the upper and byte address bits, htrans[0], hburst and hprot carry nothing it uses; no register has bits 31 to 28; vec_data[63:57] are reserved bits of the vector beat."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_regs.u_cfg_core.request", "u_ctrl_regs.u_cfg_fabric.ack", "u_ctrl_regs.u_status_core.in_reset", "u_ctrl_regs.u_status_core.request", "u_ctrl_regs.u_status_fabric.ack", "u_ctrl_regs.u_status_fabric.u_core_reset_sync.q"]
reason = "Request and acknowledge levels of the two four-phase handshakes between hclk and core_clk, and the core reset notice with its return, each through a two-stage synchronizer."

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ctrl_regs.u_bus.error_enable"]
modes = ["func"]
reason = "The bus port's ERROR mask is cleared by the pin and set by the next hclk edge, so that hreadyout is 1 from the fall of hresetn and a non-word access in the first cycle after the release still gets its ERROR. Its release can change a response only for a non-word access sampled at the release edge."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.stage1", "u_fabric_reset.stage2"]
modes = ["func"]
reason = "The fabric reset asserts at once and releases through its own synchronizer."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_port_reset.stage1", "u_port_reset.g_hold.hold", "u_port_reset.stage2", "u_prev_fill_reset.stage1", "u_prev_fill_reset.g_hold.hold", "u_prev_fill_reset.stage2", "u_next_fill_reset.stage1", "u_next_fill_reset.g_hold.hold", "u_next_fill_reset.stage2", "u_vec_close.stage1"]
modes = ["func"]
reason = "The core reset asserts at once and releases through four synchronizers, one for the core and three of five stages for the handshake gating of the pixel port and the two fill ports, which release as the core's logic leaves reset; the core's copy, which asserts at once with the raw reset, is synchronized once more (u_vec_close) for its assertion before it gates the vector port and resets the core's logic."

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_regs.u_cfg_fabric.hold"]
to = ["u_ctrl_regs.u_cfg_core.cfg_out"]
reason = "The configuration is held stable by the fabric until its acknowledge has been synchronized into the core, which then loads it."

[[crossing]]
scheme = "qualified"
from = ["u_ctrl_regs.u_status_core.hold_frame_count", "u_ctrl_regs.u_status_core.hold_drop_count", "u_ctrl_regs.u_status_core.hold_stray_count", "u_ctrl_regs.u_status_core.hold_frame_event", "u_ctrl_regs.u_status_core.hold_sof_event"]
to = ["u_ctrl_regs.u_status_fabric.frame_count", "u_ctrl_regs.u_status_fabric.drop_count", "u_ctrl_regs.u_status_fabric.stray_count", "u_ctrl_regs.u_status_fabric.frame_event_copy", "u_ctrl_regs.u_status_fabric.sof_event_copy"]
reason = "The status copy is held stable by the core until its request has been synchronized into the fabric, which then loads it."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "In scan shift test_mode bypasses the reset synchronizers and the tester holds both resets steady while the chains shift."
