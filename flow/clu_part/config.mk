# ============================================================
# config.mk
# OpenROAD-flow-scripts settings of the partition clu_part
# ============================================================

PART_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PART_ROOT     := $(abspath $(PART_FLOW_DIR)/../..)
SRAM_NAME     := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_DIR      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME   = clu_part
export PLATFORM      = ihp-sg13g2
FLOW_VARIANT        ?= base

export SKIP_REPORT_METRICS  = 1

# ------------------------------------------------------------
# Corners and macro views
# ------------------------------------------------------------

export CORNERS              = slow fast
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export SRAM_NAME

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

PART_RTL                   ?= $(addprefix $(PART_ROOT)/rtl/part/,sram_2p.sv div_pipe.sv lane.sv part_ctrl.sv clu_part.sv)
export VERILOG_FILES        = $(PART_RTL)
export SDC_FILE             = $(PART_ROOT)/constraints/clu_part_func.sdc
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL   = 0
export SYNTH_CANONICALIZE_TCL = $(PART_FLOW_DIR)/synth_names.tcl
export ABC_AREA             = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Flops map to sg13g2_dfrbp, so that scan_replace turns them into sg13g2_sdfrbp.
export DONT_USE_CELLS       = sg13g2_dfrbpq_1 sg13g2_dfrbpq_2

# ABC maps against the slow corner, where the partition is timed.
export LIB_FILES            = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# Starting outline of the plan; floorplan.tcl replaces it with one sized from the cell area.
export DIE_AREA             = 0 0 1750.08 801.36
export CORE_AREA            = 0 0 1750.08 801.36
export PART_UTILIZATION     = 0.52
export PART_ASPECT          = 2.1875

# The top is planned round this outline, so it stays fixed (um, core width and height).
export PART_CORE_SIZE       = 2306.40 1058.40
export REMOVE_ABC_BUFFERS   = 1
export MAKE_TRACKS          = $(PART_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(PART_FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL   = $(PART_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS       = $(PART_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(PART_FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO     = 20 20
export TAPCELL_TCL          = $(PART_FLOW_DIR)/rows.tcl
export PDN_TCL              = $(PART_FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export PLACE_DENSITY        = 0.62
export GPL_TIMING_DRIVEN    = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(PART_FLOW_DIR)/detail_place.tcl

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE     = 8
export CTS_BUF_DISTANCE     = 100
# Hold is repaired to 0.05 ns over the 50 ps uncertainty. At 0.03 ns run
# P19 came to sign-off with +0.0138 ns at the fast corner, on the SRAM
# address path g_lane[1].u_sram.b_address_q[0] to u_macro/B_ADDR[0], and
# flat timing reads a block's inner hold a few ps worse than the block
# alone, which left the top's flat reading no margin of 0.02 ns.
export HOLD_SLACK_MARGIN    = 0.05
export SETUP_SLACK_MARGIN   = 0.05
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS        = 1
export PRE_CTS_TCL          = $(PART_FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL         = $(PART_FLOW_DIR)/post_cts.tcl
export PART_SDC             = $(SDC_FILE)

# The memories' read takes about 6.6 ns at slow and their inputs need up to 1.03 ns of
# hold, so their clock pins hang on a branch this much (ns) ahead of the registers.
export PART_SRAM_CLOCK_LEAD = 0.5

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW_DIR)/global_route.tcl

# Plain fill only, since decap cells break M1.b on this kit.
export FILL_CELLS           = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------
# Stage inputs that the flow's own rules leave out
# ------------------------------------------------------------

PART_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

$(PART_RESULTS)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)
$(PART_RESULTS)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(PART_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(PART_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL)
$(PART_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)
