# ============================================================
# part.mk
# Partition flow targets, synthesis to views
# ============================================================

PART_CORES    := 8
PART_VARIANT  ?= base
PART_WORK     := $(abspath $(BUILD))/clu_part
PART_CONFIG   := $(abspath flow/clu_part/config.mk)
PART_RESULTS  := $(PART_WORK)/results/ihp-sg13g2/clu_part/$(PART_VARIANT)
PART_REPORTS  := $(PART_WORK)/reports/ihp-sg13g2/clu_part/$(PART_VARIANT)
PART_PLACED   := $(PART_RESULTS)/3_place.odb
PART_OPENROAD := openroad -no_init -threads $(PART_CORES)

PART_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(PART_CONFIG) WORK_HOME=$(PART_WORK) \
	FLOW_VARIANT=$(PART_VARIANT) NUM_CORES=$(PART_CORES) \
	$(if $(PART_RTL),PART_RTL="$(abspath $(PART_RTL))")

.PHONY: part part-synth part-floorplan part-gpl part-place part-cts part-grt part-route part-final \
	part-views part-early part-check part-timing part-snapshot part-routed-snapshot

part: part-final

# ------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------

part-synth:
	$(PART_ORFS) synth
	@awk '$$NF == "cells" && !total { total = $$1 } \
	     $$3 ~ /^sg13g2_buf_/ { buffers += $$1 } \
	     $$3 ~ /^sg13g2_tie/ { ties += $$1 } \
	     $$3 ~ /^RM_IHPSG13/ { macros += $$1 } \
	     END { printf "Synthesized: %d cells, %d buffers, %d ties, %d macros, %d cells without buffers and ties\n", \
	           total, buffers, ties, macros, total - buffers - ties }' $(PART_REPORTS)/synth_stat.txt

part-floorplan: part-synth
	$(PART_ORFS) floorplan

part-gpl: part-floorplan
	$(PART_ORFS) $(PART_RESULTS)/3_3_place_gp.odb

part-place: part-floorplan
	$(PART_ORFS) place

part-cts: part-place
	$(PART_ORFS) cts

part-grt: part-cts
	$(PART_ORFS) grt

part-route: part-grt
	$(PART_ORFS) route

part-final: part-route
	$(PART_ORFS) finish

# ------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------

# Each Liberty view is written in a session with only its corner loaded, on the
# parasitics that sign-off extracted from the final layout, so a whole sign-off
# run comes first. The abstract then gets its pins' antenna values from the
# layout (scripts/antenna_lef.py), which write_abstract_lef leaves out, and
# clu_part_antenna.json summarises each port's wire inside the partition by
# layer, for the top's reckoning of the stricter antenna deck.
PART_FINAL_VARIANT ?= base
PART_FINAL_RESULTS := $(PART_WORK)/results/ihp-sg13g2/clu_part/$(PART_FINAL_VARIANT)
PART_VIEWS         := $(PART_WORK)/views
PART_SPEF_DIR      ?= $(BUILD)/signoff/clu_part/parasitics
PART_SPEF_slow     := slow_1p08V_125C
PART_SPEF_typ      := typ_1p20V_25C
PART_SPEF_fast     := fast_1p32V_m40C

part-views:
	mkdir -p $(PART_VIEWS)
	$(foreach corner,slow typ fast, \
		$(PART_ORFS) run RUN_SCRIPT=$(abspath flow/clu_part/views.tcl) RUN_LOG_NAME_STEM=views_$(corner) \
			CORNERS=$(corner) PART_ODB=$(PART_FINAL_RESULTS)/6_final.odb PART_VIEW_DIR=$(PART_VIEWS) \
			PART_SPEF=$(abspath $(PART_SPEF_DIR))/$(PART_SPEF_$(corner)).spef &&) true
	openroad -python -exit scripts/antenna_lef.py --db $(PART_FINAL_RESULTS)/6_final.odb --lef $(PART_VIEWS)/clu_part.lef
	openroad -python -exit scripts/strict_antenna.py --db $(PART_FINAL_RESULTS)/6_final.odb --summary \
		--out $(PART_VIEWS)/clu_part_antenna.json
	cp $(PART_FINAL_RESULTS)/6_final.gds $(PART_VIEWS)/clu_part.gds

# ------------------------------------------------------------
# Checks and views of the placed partition
# ------------------------------------------------------------

part-early: part-place
	signoff run signoff/clu_part.toml --early $(PART_PLACED)

part-check: part-place
	$(PART_OPENROAD) -python -exit scripts/check_floorplan.py \
		--config flow/clu_part/config.mk \
		--floorplan $(PART_RESULTS)/2_floorplan.odb \
		--placed $(PART_PLACED)

part-timing: part-place
	$(PART_ORFS) run RUN_SCRIPT=$(abspath flow/clu_part/timing.tcl) RUN_LOG_NAME_STEM=3_place_timing \
		PART_STAGE=3_place PART_REPORT=$(PART_REPORTS)/3_place_timing.rpt

part-routed-snapshot:
	PART_ODB=$(PART_FINAL_RESULTS)/6_final.odb PART_IMAGE=$(PART_WORK)/clu_part_routed.png \
		QT_QPA_PLATFORM=offscreen $(PART_OPENROAD) -exit flow/clu_part/snapshot.tcl

part-snapshot: part-place
	PART_ODB=$(PART_PLACED) PART_DEF=$(PART_RESULTS)/3_place.def PART_IMAGE=$(PART_WORK)/clu_part_placed.png \
		QT_QPA_PLATFORM=offscreen $(PART_OPENROAD) -exit flow/clu_part/snapshot.tcl

# Drop maps of VDD and VSS from the partition's sign-off run, written to doc/img
PART_IR_DIR ?= $(abspath $(BUILD))/signoff/clu_part/ir
.PHONY: part-ir-maps
part-ir-maps:
	$(PYTHON) flow/clu_part/ir_map.py $(PART_IR_DIR)/VDD.voltage.csv doc/img/clu_part_ir_vdd.png
	$(PYTHON) flow/clu_part/ir_map.py $(PART_IR_DIR)/VSS.voltage.csv doc/img/clu_part_ir_vss.png --ground
