# DESIGN
export DESIGN_NAME     = frc
export DESIGN_NICKNAME = frc
export PLATFORM        = asap7

FRC_FLOW  := $(abspath $(dir $(DESIGN_CONFIG)))
FRC_ROOT  ?= $(abspath $(FRC_FLOW)/..)

export SYNTH_NETLIST_FILES ?= $(FRC_ROOT)/build/synth/frc.synth.v
export SDC_FILE            ?= $(FRC_ROOT)/constraints/frc_func.sdc
export FRC_SDC             := $(SDC_FILE)

# Both test controls stay live in the flow, so the shift paths get hold repair.
export SCAN_CONTROLS_FREE  = 1

# LIBRARIES AND CORNERS
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# Outline from the cell area with scan at 58%, 1.4:1. The macro columns,
# pin channels and bands are derived in doc/floorplan.rst.
# The outline was computed by floorplan.tcl from the netlist of the
# register-transfer freeze (20,659 um2 of cells with scan, 40 macros, 58%,
# 1.4:1) and is kept from then on.
export DIE_AREA  = 0 0 302.994 217.620
export CORE_AREA = 2.160 2.160 300.834 215.460
export FLOORPLAN_UTILIZATION  = 0.58
export FLOORPLAN_ASPECT       = 1.4
export FLOORPLAN_MARGIN       = 2.16
export FLOORPLAN_CELL_AREA   ?=
export FLOORPLAN_REGION_DENSITY = 0.65
export FLOORPLAN_CHANNEL_FLOPS  = field 1000 cache 2000
export FLOORPLAN_REGION_AREA    = west 1100 centre 7300 east 200 north 6300 south 4900
export PRE_FLOORPLAN_TCL    = $(FRC_FLOW)/floorplan.tcl
export FOOTPRINT_TCL        = $(FRC_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(FRC_FLOW)/macros.tcl
export POST_FLOORPLAN_TCL  ?= $(wildcard $(FRC_FLOW)/scan_swap.tcl)
export MACRO_ROWS_HALO_X    = 0.54
export MACRO_ROWS_HALO_Y    = 0.54
# Cells keep 1.08 um off the macros for pin access. The platform's 10 um
# halo became soft blockages of 4.1 um that took 8 um of each channel.
export MACRO_PLACE_HALO     = 1.08 1.08

export PDN_TCL              = $(FRC_FLOW)/pdn.tcl
export SUPPLY_STRAP_PITCH   = 5.4
export SUPPLY_STRAP_OFFSET  = 2.7

# PLACEMENT
# The rows hold 67% of cells on average once scan, ties and repair buffers
# are in, so a 65% target cannot be met.
export PLACE_DENSITY        = 0.72
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FRC_FLOW)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL ?= $(FRC_FLOW)/place_post.tcl

# CLOCK TREE
export PRE_CTS_TCL          = $(FRC_FLOW)/cts_pre.tcl
export POST_CTS_TCL         = $(FRC_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_DISTANCE     = 60
# Sign-off read setup about 10 ps better than the flow's last estimate and
# hold at the input registers 11 to 18 ps worse (runs 023 and 024), so repair
# aims above 0.
export HOLD_SLACK_MARGIN    = 20
export SETUP_SLACK_MARGIN   = 15

# ROUTING
export MIN_ROUTING_LAYER    = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER    = M7
export PRE_GLOBAL_ROUTE_TCL = $(FRC_FLOW)/grt.tcl
export POST_DETAIL_ROUTE_TCL = $(FRC_FLOW)/route_post.tcl
export SKIP_REPORT_METRICS  = 1

# FINISH
# The stock drop analysis stops on M8 and M9, which have no resistance in
# the platform. The final hook sets it and runs the analysis with the SRAM
# power and the M9 pins as sources.
export PWR_NETS_VOLTAGES    =
export GND_NETS_VOLTAGES    =
export POST_FINAL_REPORT_TCL = $(FRC_FLOW)/final.tcl
