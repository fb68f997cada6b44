# ============================================================
# top.mk
# Physical flow targets of clu_top
# ============================================================

TOP_BUILD     ?= $(abspath $(BUILD))/clu_top
TOP_CONFIG    := $(abspath flow/clu_top/config.mk)
TOP_RESULTS    = $(TOP_BUILD)/results/ihp-sg13g2/clu_top/base
TOP_LOGS       = $(TOP_BUILD)/logs/ihp-sg13g2/clu_top/base
TOP_CORES     := 8
TOP_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------
# Partition views
# ------------------------------------------------------------

# The partition's own abstract and timing views once it has written them
# all, else trial views from its floorplanned or placed database.
TOP_PART_BUILD ?= $(abspath $(BUILD))/clu_part
TOP_PART_FINAL := $(wildcard $(TOP_PART_BUILD)/views/clu_part.lef $(TOP_PART_BUILD)/views/clu_part_slow.lib \
                             $(TOP_PART_BUILD)/views/clu_part_typ.lib $(TOP_PART_BUILD)/views/clu_part_fast.lib)
TOP_PART_VIEWS ?= $(if $(word 4,$(TOP_PART_FINAL)),$(TOP_PART_BUILD)/views,$(TOP_BUILD)/views)
TOP_PART_DB    ?= $(firstword $(wildcard $(TOP_PART_BUILD)/results/ihp-sg13g2/clu_part/base/3_place.odb) \
                              $(wildcard $(TOP_PART_BUILD)/results/ihp-sg13g2/clu_part/base/2_floorplan.odb))
TOP_PART_SDC   ?= $(basename $(TOP_PART_DB)).sdc

TOP_VIEW_LEFS      = $(TOP_PLATFORM)/lef/sg13g2_tech.lef $(TOP_PLATFORM)/lef/sg13g2_stdcell.lef \
                 $(TOP_SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TOP_VIEW_LIBS_slow = $(TOP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(TOP_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
TOP_VIEW_LIBS_typ  = $(TOP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(TOP_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
TOP_VIEW_LIBS_fast = $(TOP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(TOP_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib

$(TOP_BUILD)/views/clu_part_%.lib: $(TOP_PART_DB) flow/clu_top/views.tcl
	mkdir -p $(TOP_BUILD)/views
	VIEW_CORNER=$* VIEW_LEF_CORNER=typ VIEW_DIR=$(TOP_BUILD)/views \
	VIEW_LEFS="$(TOP_VIEW_LEFS)" VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" \
	PART_DB=$(TOP_PART_DB) PART_SDC=$(TOP_PART_SDC) PLATFORM_DIR=$(TOP_PLATFORM) \
	openroad -threads $(TOP_CORES) -no_init -exit flow/clu_top/views.tcl \
	  > $(TOP_BUILD)/views/clu_part_$*.log 2>&1 || (tail -20 $(TOP_BUILD)/views/clu_part_$*.log; exit 1)

$(TOP_BUILD)/views/clu_part.lef: $(TOP_BUILD)/views/clu_part_typ.lib

.PHONY: top-views
top-views: $(TOP_BUILD)/views/clu_part.lef $(TOP_BUILD)/views/clu_part_slow.lib \
           $(TOP_BUILD)/views/clu_part_fast.lib

# ------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------

# The platform holds repair to cells of the same footprint, which leaves the
# spine's long nets on the smallest buffers; it is set on the command line
# because the platform's own setting overrides the design's.
ORFS_TOP = $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
           NUM_CORES=$(TOP_CORES) PROJECT_ROOT=$(CURDIR) TOP_PART_VIEWS=$(abspath $(TOP_PART_VIEWS)) \
           MATCH_CELL_FOOTPRINT=0

$(TOP_BUILD)/clu_top.sdc: constraints/clu_top_flow.sdc
	mkdir -p $(TOP_BUILD)
	echo "source $(abspath constraints/clu_top_flow.sdc)" > $@

TOP_VIEWS = $(TOP_PART_VIEWS)/clu_part.lef $(TOP_PART_VIEWS)/clu_part_slow.lib \
            $(TOP_PART_VIEWS)/clu_part_typ.lib $(TOP_PART_VIEWS)/clu_part_fast.lib

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-drop top-early
top-synth: $(TOP_BUILD)/clu_top.sdc $(TOP_VIEWS)
	$(ORFS_TOP) synth
	set -o pipefail; TOP_NETLIST=$(TOP_RESULTS)/1_2_yosys.v TOP_LIBS="$(TOP_VIEW_LIBS_typ) $(TOP_PART_VIEWS)/clu_part_typ.lib" \
	  VIEW_LEFS="$(TOP_VIEW_LEFS) $(TOP_PART_VIEWS)/clu_part.lef" \
	  openroad -no_init -exit flow/clu_top/cells.tcl | tee $(TOP_LOGS)/1_3_cells.log

top-floorplan: top-synth
	$(ORFS_TOP) floorplan

top-place: top-floorplan
	$(ORFS_TOP) place
	$(ORFS_TOP) CORNERS=slow TOP_REPORT_STAGE=3_place RUN_SCRIPT=$(abspath flow/clu_top/report.tcl) \
	  RUN_LOG_NAME_STEM=3_place_report run
	TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_DEF=$(TOP_RESULTS)/3_place.def TOP_IMAGE=$(TOP_BUILD)/clu_top_placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOP_CORES) -exit flow/clu_top/snapshot.tcl

# The tree, with repair after it, then a report with hold at the fast corner
top-cts: top-place
	$(ORFS_TOP) cts
	$(ORFS_TOP) TOP_REPORT_STAGE=4_cts RUN_SCRIPT=$(abspath flow/clu_top/report.tcl) RUN_LOG_NAME_STEM=4_cts_report run
	TOP_ODB=$(TOP_RESULTS)/4_cts.odb TOP_DEF=$(TOP_RESULTS)/4_cts.def TOP_IMAGE=$(TOP_BUILD)/clu_top_cts.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOP_CORES) -exit flow/clu_top/snapshot.tcl

# Global routing, whose log holds its timing and overflow
top-grt: top-cts
	$(ORFS_TOP) grt

# Detailed routing, fill, final report and GDS
top-route: top-grt
	$(ORFS_TOP) route
	$(ORFS_TOP) finish
	TOP_ODB=$(TOP_RESULTS)/6_final.odb TOP_DEF=$(TOP_RESULTS)/6_final.def TOP_IMAGE=$(TOP_BUILD)/clu_top_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOP_CORES) -exit flow/clu_top/snapshot.tcl

# The routed database as it stood before the repair of its wiring
# (5_2_route_before_eco.odb, written by eco.tcl in a route with TOP_ECO = 1),
# finished as a variant of its own, as in run T7
TOP_UNREPAIRED = $(TOP_BUILD)/results/ihp-sg13g2/clu_top/unrepaired
.PHONY: top-unrepaired
top-unrepaired:
	mkdir -p $(TOP_UNREPAIRED)
	cp $(TOP_RESULTS)/5_2_route_before_eco.odb $(TOP_UNREPAIRED)/5_2_route.odb
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP_RESULTS)/1_2_yosys.v $(TOP_UNREPAIRED)/
	NET_NAMES_ODB=$(TOP_UNREPAIRED)/5_2_route.odb openroad -no_init -exit flow/clu_top/net_names.tcl
	$(ORFS_TOP) FLOW_VARIANT=unrepaired do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	TOP_ODB=$(TOP_UNREPAIRED)/6_final.odb TOP_DEF=$(TOP_UNREPAIRED)/6_final.def TOP_IMAGE=$(TOP_BUILD)/clu_top_unrepaired.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOP_CORES) -exit flow/clu_top/snapshot.tcl

# Layer parasitics for the flow's estimates, fitted to the sign-off run's
# slow extraction of a routed top (run T7's, variant unrepaired)
TOP_RC_DEF  ?= $(TOP_BUILD)/results/ihp-sg13g2/clu_top/unrepaired/6_final.def
TOP_RC_SPEF ?= $(abspath $(BUILD))/signoff/clu_top/parasitics/slow_1p08V_125C.spef
TOP_RC_RUN  ?= run T7
.PHONY: top-layer-rc
top-layer-rc:
	$(PYTHON) scripts/fit_layer_rc.py $(TOP_RC_DEF) $(TOP_RC_SPEF) flow/clu_top/layer_rc.tcl --run "$(TOP_RC_RUN)"

# Static drop at the sizing load, typical corner, of the placed database or
# of a later stage (TOP_DROP_STAGE=4_cts)
TOP_DROP_STAGE ?= 3_place
top-drop:
	$(ORFS_TOP) CORNERS= TOP_DROP_STAGE=$(TOP_DROP_STAGE) RUN_SCRIPT=$(abspath flow/clu_top/drop.tcl) \
	  RUN_LOG_NAME_STEM=$(TOP_DROP_STAGE)_drop run

# Early sign-off on the placed database, else on the synthesised netlist
TOP_EARLY = $(firstword $(wildcard $(TOP_RESULTS)/3_place.odb) $(TOP_RESULTS)/1_2_yosys.v)
top-early:
	signoff run signoff/clu_top.toml -D variant=base --early $(TOP_EARLY)

# Drop maps of the three supplies from the top's sign-off run, written to doc/img.
# VDDP reaches the top's analysis only at the four partitions' pins.
TOP_IR_DIR ?= $(abspath $(BUILD))/signoff/clu_top/ir
.PHONY: top-ir-maps
top-ir-maps:
	$(PYTHON) flow/clu_part/ir_map.py $(TOP_IR_DIR)/VDD.voltage.csv doc/img/clu_top_ir_vdd.png
	$(PYTHON) flow/clu_part/ir_map.py $(TOP_IR_DIR)/VDDP.voltage.csv doc/img/clu_top_ir_vddp.png --pixel 10 --dot 12
	$(PYTHON) flow/clu_part/ir_map.py $(TOP_IR_DIR)/VSS.voltage.csv doc/img/clu_top_ir_vss.png --ground

# ------------------------------------------------------------
# Repair of the finished top
# ------------------------------------------------------------

# eco_stage.tcl repairs a copy of the finished top (variant base) on its
# extracted wiring, with a clock buffer at each partition's clock pin
# (part_clock_buffers.tcl), and writes variant eco, which the flow's final
# report and GDS steps then finish: the last misses of run T30 (one setup path, four
# hold paths) were left to it. make signoff runs it after top-route, and the
# sign-off configuration and the own checks judge variant eco. It extracts
# copies in a process of their own, since OpenRCX drops the router's patch
# rectangles from the wires that it extracts (seen on run T23's routed top:
# 99,587 patch rectangles before extract_parasitics, 26 after), and the
# repaired top of run T19, extracted in its own session, failed sign-off's
# routing check on 19,795 minimum-area shapes. TOP_ECO_VARIANT names the
# variant that it writes (eco unless given).
TOP_ECO_VARIANT ?= eco
TOP_ECO_RESULTS = $(TOP_BUILD)/results/ihp-sg13g2/clu_top/$(TOP_ECO_VARIANT)
.PHONY: top-eco
top-eco:
	test -s $(TOP_RESULTS)/6_1_fill.odb
	rm -rf $(TOP_ECO_RESULTS) && mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc \
	  $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO_VARIANT) RUN_SCRIPT=$(abspath flow/clu_top/eco_stage.tcl) \
	  RUN_LOG_NAME_STEM=6_eco run
	$(ORFS_TOP) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_final.sdc do-6_report do-gds
	TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_DEF=$(TOP_ECO_RESULTS)/6_final.def TOP_IMAGE=$(TOP_BUILD)/clu_top_$(TOP_ECO_VARIANT).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(TOP_CORES) -exit flow/clu_top/snapshot.tcl

# ------------------------------------------------------------
# Scan hop length
# ------------------------------------------------------------

# Pin-to-pin length of every hop into a top scan flop, of the repaired top
# unless TOP_SCAN_DB names another database
TOP_SCAN_DB ?= $(TOP_ECO_RESULTS)/6_final.odb
.PHONY: top-scan-length
top-scan-length:
	SCAN_LENGTH_DB=$(TOP_SCAN_DB) openroad -no_init -exit flow/clu_top/scan_length.tcl > $(TOP_BUILD)/scan_length.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/scan_length.log; exit 1; }
	grep '^Scan wire' $(TOP_BUILD)/scan_length.log
