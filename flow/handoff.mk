# ============================================================
# handoff.mk
# Integration views of both levels
# ============================================================

HANDOFF_DIR             := $(abspath $(BUILD))/handoff
HANDOFF_PART_DB         ?= $(abspath $(BUILD))/clu_part/results/ihp-sg13g2/clu_part/base/6_final.odb
HANDOFF_TOP_DB          ?= $(abspath $(BUILD))/clu_top/results/ihp-sg13g2/clu_top/eco/6_final.odb
HANDOFF_PART_GDS        ?= $(basename $(HANDOFF_PART_DB)).gds
HANDOFF_TOP_GDS         ?= $(basename $(HANDOFF_TOP_DB)).gds
HANDOFF_PART_PARASITICS ?= $(abspath $(BUILD))/signoff/clu_part/parasitics
HANDOFF_TOP_PARASITICS  ?= $(abspath $(BUILD))/signoff/clu_top/parasitics
# The timing views read the layout that the sign-off command exported with
# its parasitics. Its SPEF writes the nets that the tree builder names after
# gated clocks with a plain slash, where the flow's database escapes it, so
# read with the flow's 6_final.odb 1,497 loaded nets of the top found no
# parasitics (run T19); read with the exported layout every loaded net is
# annotated (run T20).
HANDOFF_PART_VIEW_DB    ?= $(HANDOFF_PART_DB)
HANDOFF_TOP_VIEW_DB     ?= $(abspath $(BUILD))/signoff/clu_top/layout/final.odb
HANDOFF_UPF             := upf/clu_top.upf
HANDOFF_THREADS         := 1

HANDOFF_CORNERS   := slow typ fast
HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_typ  := typ_1p20V_25C
HANDOFF_SPEF_fast := fast_1p32V_m40C

# The kit's extraction rules are nominal only. Without a sign-off SPEF the
# flow's extraction is scaled in capacitance by the spread that the sign-off
# command puts on the same rules at its slow and fast corners.
HANDOFF_RCX_RULES := $(TOP_PLATFORM)/rcx_patterns.rules
HANDOFF_RC_slow   := 1.12
HANDOFF_RC_typ    := 1.00
HANDOFF_RC_fast   := 0.88

# Per level: database, layout, parasitics folder, modes, supply pins
HANDOFF_DB_clu_part         = $(HANDOFF_PART_DB)
HANDOFF_GDS_clu_part        = $(HANDOFF_PART_GDS)
HANDOFF_PARASITICS_clu_part = $(HANDOFF_PART_PARASITICS)
HANDOFF_VIEW_DB_clu_part    = $(HANDOFF_PART_VIEW_DB)
HANDOFF_MODES_clu_part     := func shift
HANDOFF_SUPPLIES_clu_part  := VDD VSS
HANDOFF_DB_clu_top          = $(HANDOFF_TOP_DB)
HANDOFF_GDS_clu_top         = $(HANDOFF_TOP_GDS)
HANDOFF_PARASITICS_clu_top  = $(HANDOFF_TOP_PARASITICS)
HANDOFF_VIEW_DB_clu_top     = $(HANDOFF_TOP_VIEW_DB)
HANDOFF_MODES_clu_top      := func shift sum_only
HANDOFF_SUPPLIES_clu_top   := VDD VDDP VSS

# The top is timed on the partition's own hand-off views.
HANDOFF_BLOCK_LIB_clu_part :=
HANDOFF_BLOCK_LIB_clu_top  := $(HANDOFF_DIR)/clu_part/clu_part_%.lib
HANDOFF_BLOCK_SCAN_clu_top := $(HANDOFF_DIR)/clu_part/scan_chains.txt

HANDOFF_JOBS     := 3
HANDOFF_OPENROAD := openroad -no_init -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff handoff-part handoff-top

# Three corners at a time, one thread each
handoff:
	$(MAKE) -j$(HANDOFF_JOBS) --no-print-directory handoff-top

# ------------------------------------------------------------
# Views of one level
# ------------------------------------------------------------

define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).gds: $$(HANDOFF_GDS_$(1))
	mkdir -p $$(dir $$@)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v &: \
		$$(HANDOFF_DB_$(1)) flow/handoff/abstract.tcl scripts/antenna_lef.py
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	HANDOFF_DB=$$< HANDOFF_NAME=$(1) HANDOFF_LEF=$(HANDOFF_DIR)/$(1)/$(1).lef \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_NETLIST_PG=$(HANDOFF_DIR)/$(1)/$(1)_pg.v \
	  $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl > $(HANDOFF_DIR)/$(1)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/logs/abstract.log; exit 1; }
	openroad -python -exit scripts/antenna_lef.py --db $$< --lef $(HANDOFF_DIR)/$(1)/$(1).lef \
	  > $(HANDOFF_DIR)/$(1)/logs/antenna_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/logs/antenna_lef.log; rm -f $(HANDOFF_DIR)/$(1)/$(1).lef; exit 1; }

$(HANDOFF_DIR)/$(1)/pin_map.txt: $(HANDOFF_DIR)/$(1)/$(1).lef flow/handoff/pin_map.py
	$(PYTHON) flow/handoff/pin_map.py $$< --out $$@ > /dev/null

# Every mode's SDC with the files it sources, and the functional one
# without set_driving_cell for the timing views
$(HANDOFF_DIR)/$(1)/logs/sdc.done: $(foreach mode,$(HANDOFF_MODES_$(1)),constraints/$(1)_$(mode).sdc) flow/handoff/sdc.py
	rm -rf $(HANDOFF_DIR)/$(1)/sdc $(HANDOFF_DIR)/$(1)/view_sdc
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	$(PYTHON) flow/handoff/sdc.py --out $(HANDOFF_DIR)/$(1)/sdc $(foreach mode,$(HANDOFF_MODES_$(1)),constraints/$(1)_$(mode).sdc)
	$(PYTHON) flow/handoff/sdc.py --out $(HANDOFF_DIR)/$(1)/view_sdc --no-driver constraints/$(1)_func.sdc
	touch $$@

# Parasitics and Liberty of one corner. A sign-off parasitics folder, when
# there is one, must hold every corner and be newer than the database.
$(HANDOFF_DIR)/$(1)/$(1)_%.lib $(HANDOFF_DIR)/$(1)/$(1)_%.spef: \
		$$(HANDOFF_VIEW_DB_$(1)) $(HANDOFF_DIR)/$(1)/logs/sdc.done $(HANDOFF_BLOCK_LIB_$(1)) flow/handoff/views.tcl
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	@rm -f $(HANDOFF_DIR)/$(1)/$(1)_$$*.lib $(HANDOFF_DIR)/$(1)/$(1)_$$*.spef
	@if [ -d $$(HANDOFF_PARASITICS_$(1)) ]; then \
	  spef=$$(HANDOFF_PARASITICS_$(1))/$$(HANDOFF_SPEF_$$*).spef; \
	  test -s $$$$spef || { echo "FAIL missing $$$$spef"; exit 1; }; \
	  test ! $$< -nt $$$$spef || { echo "FAIL $$$$spef is older than $$<"; exit 1; }; \
	  cp $$$$spef $(HANDOFF_DIR)/$(1)/$(1)_$$*.spef; \
	  echo "$$*: sign-off parasitics, $$$$spef" > $(HANDOFF_DIR)/$(1)/logs/parasitics_$$*.txt; \
	else \
	  echo "$$*: the flow's extraction, $(HANDOFF_RCX_RULES), capacitance times $$(HANDOFF_RC_$$*)" \
	    > $(HANDOFF_DIR)/$(1)/logs/parasitics_$$*.txt; \
	fi
	HANDOFF_DB=$$< HANDOFF_NAME=$(1) HANDOFF_CORNER=$$* \
	HANDOFF_LIBS="$$(TOP_VIEW_LIBS_$$*) $(subst %,$$*,$(HANDOFF_BLOCK_LIB_$(1)))" \
	HANDOFF_SPEF_IN=$$$$(test -s $(HANDOFF_DIR)/$(1)/$(1)_$$*.spef && echo $(HANDOFF_DIR)/$(1)/$(1)_$$*.spef) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$$*.spef HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) \
	HANDOFF_RC_SCALE=$$(HANDOFF_RC_$$*) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/view_sdc/$(1)_func.sdc \
	HANDOFF_LIB=$(HANDOFF_DIR)/$(1)/$(1)_$$*.lib \
	  $(HANDOFF_OPENROAD) flow/handoff/views.tcl > $(HANDOFF_DIR)/$(1)/logs/views_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_DIR)/$(1)/logs/views_$$*.log; rm -f $(HANDOFF_DIR)/$(1)/$(1)_$$*.lib; exit 1; }

$(HANDOFF_DIR)/$(1)/scan_chains.txt: $$(HANDOFF_DB_$(1)) $(HANDOFF_BLOCK_SCAN_$(1)) flow/handoff/scan_chains.py
	mkdir -p $(HANDOFF_DIR)/$(1)/logs
	openroad -python -exit flow/handoff/scan_chains.py $$< --out $$@.tmp \
	  $(if $(HANDOFF_BLOCK_SCAN_$(1)),--block-chains $(HANDOFF_BLOCK_SCAN_$(1))) \
	  > $(HANDOFF_DIR)/$(1)/logs/scan_chains.log 2>&1 \
	  || { grep -E '^FAIL|Error' $(HANDOFF_DIR)/$(1)/logs/scan_chains.log; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@

HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).lef $(1).v $(1)_pg.v pin_map.txt scan_chains.txt logs/sdc.done \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef))
endef

$(eval $(call handoff_level,clu_part))
$(eval $(call handoff_level,clu_top))

$(HANDOFF_DIR)/clu_top/clu_top.upf: $(HANDOFF_UPF) $(HANDOFF_DIR)/clu_top/clu_top.v flow/handoff/upf.py \
		flow/handoff/netlist_clamps.py
	$(PYTHON) flow/handoff/upf.py --source $(HANDOFF_UPF) --netlist $(HANDOFF_DIR)/clu_top/clu_top.v --out $@

# ------------------------------------------------------------
# Checks
# ------------------------------------------------------------

# Where each level's views came from
handoff_notes = { echo "database: $(2)"; echo "layout: $(3)"; \
	  echo "timing views: $(HANDOFF_VIEW_DB_$(1)) with constraints/$(1)_func.sdc without set_driving_cell"; \
	  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/logs/parasitics_$(corner).txt); } \
	  | tee $(HANDOFF_DIR)/$(1)/notes.txt

handoff-part: $(HANDOFF_FILES_clu_part)
	@$(call handoff_notes,clu_part,$(HANDOFF_PART_DB),$(HANDOFF_PART_GDS))
	$(PYTHON) flow/handoff/check.py $(HANDOFF_DIR)/clu_part --name clu_part --gds $(HANDOFF_PART_GDS) \
	  --modes $(HANDOFF_MODES_clu_part) --supplies $(HANDOFF_SUPPLIES_clu_part)

handoff-top: handoff-part $(HANDOFF_FILES_clu_top) $(HANDOFF_DIR)/clu_top/clu_top.upf
	@$(call handoff_notes,clu_top,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_GDS))
	$(PYTHON) flow/handoff/check.py $(HANDOFF_DIR)/clu_top --name clu_top --gds $(HANDOFF_TOP_GDS) \
	  --modes $(HANDOFF_MODES_clu_top) --supplies $(HANDOFF_SUPPLIES_clu_top) --upf $(HANDOFF_UPF)
