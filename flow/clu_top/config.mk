# ============================================================
# config.mk
# OpenROAD-flow-scripts settings of clu_top
# ============================================================

export DESIGN_NAME             = clu_top
export DESIGN_NICKNAME         = clu_top
export PLATFORM                = ihp-sg13g2
# Set here, since the flow sets its default only after reading this file,
# and the stage rules at the end of it need the variant's folder
FLOW_VARIANT                  ?= base

PROJECT_ROOT ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
TOP_FLOW      = $(PROJECT_ROOT)/flow/clu_top
TOP_PART_VIEWS ?= $(PROJECT_ROOT)/build/clu_top/views
SRAM_DIR      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------
# Sources
# ------------------------------------------------------------

# The file list is design.json's, in its order, without the partition's own
# RTL: clu_part is taken from its Liberty view as a hardened block.
TOP_DESIGN   ?= $(PROJECT_ROOT)/design.json
TOP_SKIP_RTL ?= rtl/part/
export VERILOG_FILES = $(shell python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], name) for name in json.load(open(sys.argv[1]))["files"] if not name.startswith(sys.argv[3])))' $(TOP_DESIGN) $(PROJECT_ROOT) $(TOP_SKIP_RTL))

# build/clu_top/clu_top.sdc sources constraints/clu_top_flow.sdc by its full path
export SDC_FILE                = $(WORK_HOME)/clu_top.sdc

# ------------------------------------------------------------
# Partition views and corners
# ------------------------------------------------------------

export ADDITIONAL_LEFS         = $(TOP_PART_VIEWS)/clu_part.lef
export ADDITIONAL_TYP_LIBS     = $(TOP_PART_VIEWS)/clu_part_typ.lib
export ADDITIONAL_SLOW_LIBS    = $(TOP_PART_VIEWS)/clu_part_slow.lib
export ADDITIONAL_FAST_LIBS    = $(TOP_PART_VIEWS)/clu_part_fast.lib
export CORNERS                 = slow fast

# The partition's layout goes into the top's GDS
TOP_PART_GDS ?= $(PROJECT_ROOT)/build/clu_part/results/ihp-sg13g2/clu_part/base/6_final.gds
export ADDITIONAL_GDS          = $(TOP_PART_GDS)

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA                = 1
export ABC_CLOCK_PERIOD_IN_PS  = 8333

# ------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------

# The die is set from the partition's outline. Channels and margins are at
# most 30 um and the partitions sit on the site and row grid. Rows lie in the
# spine alone, and pdn.tcl builds the standard-cell grid over the spine.
# The spine's height is set by routing. At 378 um (the top's cells with scan
# at 60% of the spine) global routing overflowed in the histogram's part of
# the spine, x = 700 to 2,200 um, where the horizontal demand on Metal3 and
# Metal5 ran about 30% over capacity (run T4, congestion report of its 20th
# extra pass). 132 rows (498.96 um) gave the spine 32% more horizontal
# tracks and brought the cells to about 45% of it, but detailed routing
# still stalled in the histogram, whose gcells ran at about 1.3 times their
# capacity (run T10, 3,857 violations after seven passes). 158 rows
# (597.24 um) add a fifth to the spine's tracks and area and keep the die
# at 13.14 mm2, within the outline of 13.2 mm2.
PART_SIZE   := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null)
export SPINE_UM                = 597.24
FLOORPLAN   := $(shell awk -v w=$(word 1,$(PART_SIZE)) -v h=$(word 2,$(PART_SIZE)) -v spine=$(SPINE_UM) 'BEGIN { \
                 site = 0.48; row = 3.78; edge = 30.0; \
                 west = int(edge / site) * site; east = int((west + w + edge) / site) * site; \
                 low = int((h + edge) / row) * row; high = low + spine; \
                 printf "%.3f %.3f %.3f %.3f", east + w + edge, high + h + edge, low, high }')
export DIE_AREA                = 0 0 $(word 1,$(FLOORPLAN)) $(word 2,$(FLOORPLAN))
export CORE_AREA               = $(DIE_AREA)
export SPINE_LOW               = $(word 3,$(FLOORPLAN))
export SPINE_HIGH              = $(word 4,$(FLOORPLAN))

# Synthesis buffers are dropped rather than sized at the floorplan, which
# took ten minutes of repair; placement buffers the long spine wires anew.
export REMOVE_ABC_BUFFERS      = 1

# Wire parasitics of every stage's estimates, correlated with sign-off's
# extraction (scripts/fit_layer_rc.py). The platform's values hold no
# coupling: Metal5 read 0.086 fF/um against 0.233 in run T7's extraction,
# and its routed top lost 5.3 ns of setup from the tree's estimate.
export LAYER_PARASITICS_FILE   = $(TOP_FLOW)/layer_rc.tcl

export POST_FLOORPLAN_TCL      = $(TOP_FLOW)/scan_swap.tcl
export MAKE_TRACKS             = $(TOP_FLOW)/tracks.tcl
export FASTROUTE_TCL           = $(TOP_FLOW)/fastroute.tcl
export MACRO_PLACEMENT_TCL     = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO        = 0 0
export POST_TAPCELL_TCL        = $(TOP_FLOW)/tsum.tcl
export PDN_TCL                 = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL            = $(TOP_FLOW)/taps.tcl
export MAX_ROUTING_LAYER       = TopMetal1
export IO_PLACER_H             = Metal3
export IO_PLACER_V             = Metal2
export PRE_IO_PLACEMENT_TCL    = $(TOP_FLOW)/pins.tcl
export SKIP_REPORT_METRICS     = 1

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/after_global_place.tcl
export PRE_DETAIL_PLACE_TCL    = $(TOP_FLOW)/spine_core.tcl
export POST_DETAIL_PLACE_TCL   = $(TOP_FLOW)/repair.tcl
# At 0.65 the placer packed the histogram into the east half of its region,
# where global routing then overflowed (run T5); 0.52 spreads it over the
# whole region.
export PLACE_DENSITY           = 0.52

# Port buffers start at their pins on the die's edges, up to 1.1 mm from the
# spine's rows.
export DETAIL_PLACEMENT_ARGS   = -max_displacement {1000 1200}
export GPL_ROUTABILITY_DRIVEN  = 1
# The timing-driven placer's virtual buffering stops with a logger error on
# the clamps' enable nets, so placement is driven by wire length and
# routability, and repair follows it.
export GPL_TIMING_DRIVEN       = 0
export TNS_END_PERCENT         = 20
export SETUP_SLACK_MARGIN      = 0.05
# Hold is repaired after global routing to 0.12 ns on the routed estimate,
# since sign-off's extraction of run T19 read 0.06 ns less on scan paths
# whose launch and capture hang on different tree branches.
export HOLD_SLACK_MARGIN       = 0.12
# The repair on the built tree keeps hold to 0.05 ns (post_cts.tcl).
export CTS_HOLD_SLACK_MARGIN   = 0.05

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, and the root needs a
# buffer distance to reach the spine's centre from the west pin. At 100 um
# the register branch had 18 buffers, at 200 um 13.
export CTS_CLUSTER_SIZE        = 8
export CTS_BUF_DISTANCE        = 200
export CTS_SNAPSHOTS           = 1
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(TOP_FLOW)/post_cts.tcl
export TOP_SDC                 = $(SDC_FILE)
export TOP_PART_LATENCY_LIB    = $(TOP_PART_VIEWS)/clu_part_slow.lib

# ------------------------------------------------------------
# Routing
# ------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL    = $(TOP_FLOW)/global_route.tcl
# post_global_route.tcl repairs in rounds, each routed afresh
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_FLOW)/post_global_route.tcl
# post_global_route.tcl repairs antennas with diodes alone
export SKIP_ANTENNA_REPAIR     = 1
# The repair of the routed database on its extracted wiring (eco.tcl and
# eco_repair.tcl) follows detailed routing in the same session, so that the
# router keeps its own wires and routes only the changed nets again. Its
# extraction takes the sign-off command's capacitance spread at the slow and
# fast corners (C_UNIT 1.12 and 0.88 in that command's SPEF), which the
# flow's single fit of layer_rc.tcl leaves out. In run T7 the repair sent
# 4,593 changed nets back to the router, from a routed estimate 5.6 ns short
# of sign-off; the routed rounds of post_global_route.tcl now leave it only
# the estimate's scatter. TOP_ECO = 0 leaves the repair out.
TOP_ECO ?= 1
ifeq ($(TOP_ECO),1)
export POST_DETAIL_ROUTE_TCL   = $(TOP_FLOW)/eco.tcl
endif
# Database slots for the cells and nets that the route and ECO stages add,
# made before the detailed router's threads run, so that the incremental
# global routing visits the new nets in the same order in every run
# (reserve.tcl). Run T33's route stage added 211 diodes in its first antenna
# repair alone, before the diodes of the stricter deck and the repair's cells.
export PRE_DETAIL_ROUTE_TCL    = $(TOP_FLOW)/reserve.tcl
export TOP_RESERVE_SLOTS       = 8192
export TOP_RESERVE_MASTER      = sg13g2_buf_1
export ECO_C_SLOW              = 1.12
export ECO_C_FAST              = 0.88
export ECO_SETUP_MARGIN        = 0.05
export ECO_HOLD_MARGIN         = 0.05
# The ECO stage (eco_stage.tcl) repairs, routes and extracts in rounds, and
# repairs hold in passes within a round, each judged on the extraction with
# the unchanged nets' parasitics read back; both counts are fixed so that
# the stage always ends
export ECO_ROUNDS              = 2
export ECO_HOLD_PASSES         = 2
# Hold endpoints that the hold repair leaves under its margin on the
# extracted wiring get a cell of their own at the endpoint's pin, the
# smallest of these that meets the margin without a setup miss
# Register clock pins' slew at typical: the sign-off limit is 0.150 ns; the
# ECO stage buffers the far registers of a leaf net over 0.140 ns
# (eco_stage.tcl, clock_buffers.tcl)
export ECO_CLOCK_SLEW          = 0.140
export ECO_CLOCK_BUFFER        = sg13g2_buf_8
export ECO_HOLD_CELLS          = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
# The ECO stage puts one ECO_PART_CLOCK_BUFFER between each partition
# clock gate and its partition's clock pin (part_clock_buffers.tcl)
export ECO_PART_CLOCK_BUFFER   = sg13g2_buf_16

# Diodes for the kit's stricter antenna deck (strict_diodes.tcl): each gate
# whose ratio, reckoned as that deck counts it by scripts/strict_antenna.py,
# reaches 180 gets a diode beside it. The reckoning reads 0 to 3% under the
# deck on run T24's flagged gates (it leaves out vias, patches and the
# cells' own Metal1), so 180 leaves room. The partition's ports are reckoned
# with the summary that its views carry, when there is one.
export STRICT_ANTENNA_RATIO    = 180
export STRICT_ANTENNA_ROUNDS   = 3
export STRICT_ANTENNA_BLOCKS   = $(if $(wildcard $(TOP_PART_VIEWS)/clu_part_antenna.json),clu_part=$(TOP_PART_VIEWS)/clu_part_antenna.json)

# Plain fill only, since decap cells break M1.b on this kit
export FILL_CELLS              = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------
# Stage inputs that the flow's own rules leave out
# ------------------------------------------------------------

TOP_STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/$(FLOW_VARIANT)

$(TOP_STAGE_RESULTS)/2_2_floorplan_macro.odb: $(MACRO_PLACEMENT_TCL) $(TOP_FLOW)/netlist.tcl
$(TOP_STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(PDN_TCL) $(POST_PDN_TCL) $(TOP_FLOW)/straps.tcl
$(TOP_STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FASTROUTE_TCL) $(TOP_FLOW)/part_gates.tcl \
  $(TOP_FLOW)/blockages.tcl $(TOP_FLOW)/scan_stitch.tcl $(TOP_FLOW)/regions_release.tcl
$(TOP_STAGE_RESULTS)/3_4_place_resized.odb: $(LAYER_PARASITICS_FILE)
$(TOP_STAGE_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL)
$(TOP_STAGE_RESULTS)/4_1_cts.odb: $(POST_CTS_TCL) $(TOP_FLOW)/clock_moves.tcl
$(TOP_STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(FASTROUTE_TCL) \
  $(TOP_FLOW)/net_names.tcl $(TOP_FLOW)/clock_moves.tcl $(TOP_FLOW)/clamp_hold.tcl
$(TOP_STAGE_RESULTS)/5_2_route.odb: $(PRE_DETAIL_ROUTE_TCL) $(POST_DETAIL_ROUTE_TCL) $(TOP_FLOW)/eco_repair.tcl $(TOP_FLOW)/clamp_hold.tcl \
  $(TOP_FLOW)/strict_diodes.tcl $(PROJECT_ROOT)/scripts/strict_antenna.py
