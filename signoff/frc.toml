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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl_regs.u_cfg_core.request", "u_ctrl_regs.u_cfg_fabric.ack", "u_ctrl_regs.u_status_core.in_reset", "u_ctrl_regs.u_status_core.request", "u_ctrl_regs.u_status_fabric.ack", "u_ctrl_regs.u_status_fabric.u_core_reset_sync.q"]
reason = "Request and acknowledge levels of the two four-phase handshakes between hclk and core_clk, and the core reset notice with its return, each through a two-stage synchronizer."

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fabric_reset.stage1", "u_fabric_reset.stage2"]
modes = ["func"]
reason = "The fabric reset asserts at once and releases through its own synchronizer."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_port_reset.stage1", "u_port_reset.stage2"]
modes = ["func"]
reason = "The core reset asserts at once and releases through two synchronizers, one for the core and one for the port handshake gating."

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
