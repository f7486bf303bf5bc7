[files]
synth = "build/synth/frc.synth.v"     # no function changes, so the base netlist stays the reference
def = "build/eco/results/eco.def"
gds = "build/eco/results/eco.gds"

[frozen]
start = "build/eco/base_frame.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "The start is the frame of the base DEF (outline, rows, pins and macros), so that placement covers the macros alone: standard cells are swapped, resized and added by the ECO, and equivalence with the synthesized netlist holds the function."

# UPDATED EXTRACTION
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/kit/rcx_patterns.rules"

# CELL VIEWS WITHOUT BANNED CELLS
# A banned instance left in the layout then has no view and fails.
[platform]
lef = [
  "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
  "build/eco/kit/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/eco/kit/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/eco/kit/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/eco/kit/asap7sc7p5t_28_SRAM_1x_220121a.lef",
]
