# ============================================================
# checks.mk
# Four-state, clamp, scan and flat timing checks
# ============================================================

CHECKS_DIR     := $(abspath $(BUILD))/checks
CHECKS_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_CELLS   := $(CHECKS_KIT)/sg13g2_stdcell/verilog
CHECKS_LIB     := $(CHECKS_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECKS_SRAM    := $(CHECKS_KIT)/sg13g2_sram
CHECKS_THREADS := 2
CHECKS_SIMLIB   = $(shell yosys-config --datdir)/simlib.v

TOP_NETLIST_DIR  ?= $(abspath $(BUILD))/clu_top/results/ihp-sg13g2/clu_top/eco
PART_NETLIST_DIR ?= $(abspath $(BUILD))/clu_part/results/ihp-sg13g2/clu_part/base

.PHONY: fourstate clamp-check scan-sim flat-timing flat-timing-bad-input

# ============================================================
# Cell models
# ============================================================

# The kit's flops change Q in the same step as their clock, so a flop behind
# a clock buffer would take its neighbour's new value. This copy gives every
# flop and latch output 0.1 ns, and stays under the build folder.
CHECKS_QDELAY := $(CHECKS_DIR)/cells/sg13g2_stdcell_qdelay.v

$(CHECKS_QDELAY): $(CHECKS_CELLS)/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' $< > $@
	test $$(grep -c 'buf #(0.1) (Q' $@) -ge 20

CHECKS_SIM_CELLS = $(CHECKS_CELLS)/sg13g2_udp.v $(CHECKS_QDELAY)

# ============================================================
# Four-state run
# ============================================================

# FOURSTATE_NETLIST selects a gate-level netlist of clu_top. Left empty, the
# run takes the RTL, which yosys elaborates for Icarus without mapping it.
FOURSTATE_NETLIST ?=
FOURSTATE_RTL     := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
FOURSTATE_STANDIN := tests/fourstate/clu_part_unknown.sv
FOURSTATE_BENCH   := tests/fourstate/fourstate_tb.sv
FOURSTATE_WORK    := $(CHECKS_DIR)/fourstate/$(if $(FOURSTATE_NETLIST),$(notdir $(basename $(FOURSTATE_NETLIST))),rtl)

$(CHECKS_DIR)/fourstate/rtl/clu_top.v: $(FOURSTATE_RTL) $(FOURSTATE_STANDIN)
	mkdir -p $(dir $@)
	yosys -q -l $(dir $@)elaborate.log -p "read_liberty -lib $(CHECKS_LIB); \
	  read_verilog -sv -lib $(FOURSTATE_STANDIN); \
	  read_slang --keep-hierarchy --top clu_top $(FOURSTATE_RTL); \
	  hierarchy -check -top clu_top; proc; opt_clean; check -assert; \
	  write_verilog -noexpr -noattr $@" \
	  || { tail -n 5 $(dir $@)elaborate.log; echo "FAIL elaboration of the RTL"; rm -f $@; exit 1; }

# Port declarations of a module header, without comments and spacing
port_list = sed -n '/^module clu_part/,/^);/p' $(1) | sed -E 's:(//|/\*).*$$::; s/[[:space:]]+/ /g; s/^ //; s/ $$//' | grep -v '^$$'

FOURSTATE_DESIGN = $(or $(FOURSTATE_NETLIST),$(CHECKS_DIR)/fourstate/rtl/clu_top.v)

fourstate: $(CHECKS_QDELAY) $(if $(FOURSTATE_NETLIST),,$(CHECKS_DIR)/fourstate/rtl/clu_top.v)
	@mkdir -p $(FOURSTATE_WORK)
	@diff <($(call port_list,rtl/part/clu_part.sv)) <($(call port_list,$(FOURSTATE_STANDIN))) > /dev/null \
	  && echo "PASS stand-in ports equal rtl/part/clu_part.sv" \
	  || { echo "FAIL stand-in ports differ from rtl/part/clu_part.sv"; exit 1; }
	@test -s $(FOURSTATE_DESIGN) || { echo "FAIL missing $(FOURSTATE_DESIGN)"; exit 1; }
	@compile() { iverilog -g2012 $$1 -o $(FOURSTATE_WORK)/fourstate.vvp -s fourstate_tb \
	    $(FOURSTATE_BENCH) $(FOURSTATE_STANDIN) $(FOURSTATE_DESIGN) $(CHECKS_SIMLIB) $(CHECKS_SIM_CELLS) \
	    > $(FOURSTATE_WORK)/compile.log 2>&1; }; \
	compile -DCLAMP_PROBES \
	  || { echo "INFO no part_clamp instances in the design, so their outputs are not probed"; compile; } \
	  || { grep -v 'ifnone with an edge' $(FOURSTATE_WORK)/compile.log | tail -20; echo "FAIL compile"; exit 1; }
	@echo "INFO four-state run on $(or $(FOURSTATE_NETLIST),the RTL), log $(FOURSTATE_WORK)/fourstate.log"
	@vvp -n $(FOURSTATE_WORK)/fourstate.vvp > $(FOURSTATE_WORK)/fourstate.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|FOURSTATE)' $(FOURSTATE_WORK)/fourstate.log; \
	  test $$status -eq 0 && tail -n 3 $(FOURSTATE_WORK)/fourstate.log | grep -q '^FOURSTATE PASS' \
	  && ! grep -q '^FAIL' $(FOURSTATE_WORK)/fourstate.log

# ============================================================
# Clamp structure
# ============================================================

# The top's final netlist once it exists, else its synthesised one. The top
# reads no partition's credit_index, so the flow removes those clamps and the
# partition pins are left without loads.
CLAMP_NETLIST ?= $(firstword $(wildcard $(TOP_NETLIST_DIR)/6_final.v $(TOP_NETLIST_DIR)/1_2_yosys.v \
                                        $(TOP_NETLIST_DIR)/1_synth.v))

clamp-check:
	@test -n "$(CLAMP_NETLIST)" && test -s "$(CLAMP_NETLIST)" \
	  || { echo "FAIL missing netlist of clu_top under $(TOP_NETLIST_DIR)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clamps
	$(PYTHON) scripts/check_clamps.py $(CLAMP_NETLIST) --liberty $(CHECKS_LIB) --work $(CHECKS_DIR)/clamps \
	  --allow-unloaded credit_index

# ============================================================
# Scan shift
# ============================================================

# SCAN_LEVEL = part shifts the partition's four chains, SCAN_LEVEL = top the
# top's twenty, with the partition's netlist in each of u_part0 to u_part3.
# The flow keeps the top's ten synchronizer stages out of the chains.
SCAN_LEVEL          ?= part
PART_FINAL_NETLIST  := $(PART_NETLIST_DIR)/6_final.v
PART_PLACED_NETLIST := $(CHECKS_DIR)/scan/clu_part_3_place.v
TOP_FINAL_NETLIST   := $(TOP_NETLIST_DIR)/6_final.v

# The partition's final netlist once it exists, else one written from its placed database
SCAN_PART_NETLIST ?= $(if $(wildcard $(PART_FINAL_NETLIST)),$(PART_FINAL_NETLIST),$(PART_PLACED_NETLIST))

$(PART_PLACED_NETLIST): $(wildcard $(PART_NETLIST_DIR)/3_place.odb)
	@test -s $(PART_NETLIST_DIR)/3_place.odb || { echo "FAIL missing $(PART_NETLIST_DIR)/3_place.odb"; exit 1; }
	mkdir -p $(dir $@)
	SCAN_ODB=$(PART_NETLIST_DIR)/3_place.odb SCAN_NETLIST=$@ \
	  openroad -no_init -threads 1 -exit tests/scan/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; echo "FAIL netlist from $(PART_NETLIST_DIR)/3_place.odb"; rm -f $@; exit 1; }

SCAN_WORK     := $(CHECKS_DIR)/scan/$(SCAN_LEVEL)
SCAN_LIBS     := $(CHECKS_LIB) $(CHECKS_SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
SCAN_MODELS   := $(CHECKS_SRAM)/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(CHECKS_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SCAN_NETLISTS  = $(if $(filter top,$(SCAN_LEVEL)),$(TOP_FINAL_NETLIST)) $(SCAN_PART_NETLIST)
SCAN_ARGS      = $(if $(filter top,$(SCAN_LEVEL)), \
                   --top clu_top --chains 20 --clock clk pclk --high test_mode scan_en rst_n presetn \
                   --unscanned '_sync/(meta|q)\$$' '_reset/(meta|held)\$$', \
                   --top clu_part --chains 4 --clock clk --high test_mode scan_en rst_n)

scan-sim: $(CHECKS_QDELAY) $(if $(filter $(PART_PLACED_NETLIST),$(SCAN_PART_NETLIST)),$(PART_PLACED_NETLIST))
	@mkdir -p $(SCAN_WORK)
	@for file in $(SCAN_NETLISTS); do \
	  test -s $$file || { echo "FAIL missing $$file"; exit 1; }; \
	done
	@echo "INFO scan shift of $(SCAN_NETLISTS), log $(SCAN_WORK)/scan.log"
	@rm -f $(SCAN_WORK)/scan_setup.svh
	@$(PYTHON) tests/scan/scan_chains.py $(SCAN_NETLISTS) $(SCAN_ARGS) --liberty $(SCAN_LIBS) \
	  --setup $(SCAN_WORK)/scan_setup.svh --work $(SCAN_WORK); traced=$$?; \
	test -s $(SCAN_WORK)/scan_setup.svh || exit 1; \
	iverilog -g2012 -I $(SCAN_WORK) -o $(SCAN_WORK)/scan.vvp -s scan_tb tests/scan/scan_tb.sv \
	  $(SCAN_NETLISTS) $(CHECKS_SIM_CELLS) $(SCAN_MODELS) > $(SCAN_WORK)/compile.log 2>&1 \
	  || { grep -v 'ifnone with an edge' $(SCAN_WORK)/compile.log | tail -20; echo "FAIL compile"; exit 1; }; \
	vvp -n $(SCAN_WORK)/scan.vvp > $(SCAN_WORK)/scan.log 2>&1; simulated=$$?; \
	grep -E '^(PASS|FAIL|INFO|SCAN)' $(SCAN_WORK)/scan.log; \
	test $$traced -eq 0 && test $$simulated -eq 0 && tail -n 3 $(SCAN_WORK)/scan.log | grep -q '^SCAN PASS'

# ============================================================
# Flat timing
# ============================================================

# Sign-off's final netlists and parasitics of both levels, one sta session
# for each mode and corner. FLAT_PARASITICS = none with synthesised netlists
# is a trial only: no clock trees, no wires.
FLAT_TOP_DIR      ?= $(abspath $(BUILD))/signoff/clu_top
FLAT_PART_DIR     ?= $(abspath $(BUILD))/signoff/clu_part
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_DIR)/layout/final.v
FLAT_PART_NETLIST ?= $(FLAT_PART_DIR)/layout/final.v
FLAT_PARASITICS   ?= spef
FLAT_MODES        ?= func sum_only shift
FLAT_CORNERS      ?= slow:slow_1p08V_125C fast:fast_1p32V_m40C
FLAT_WORK         := $(CHECKS_DIR)/flat

flat-timing:
	@mkdir -p $(FLAT_WORK)
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do echo "$$mode $${corner%%:*} $${corner#*:}"; done; \
	done | xargs -P $(CHECKS_THREADS) -L 1 sh -c ' \
	  FLAT_MODE=$$0 FLAT_CORNER=$$1 FLAT_PARASITICS=$(FLAT_PARASITICS) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/parasitics/$$2.spef FLAT_PART_SPEF=$(FLAT_PART_DIR)/parasitics/$$2.spef \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_WORK)/$$0_$$1.log 2>&1; true'
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT_WORK)/$${mode}_$${corner%%:*}.log; \
	    grep -E '^(PASS|FAIL|INFO (setup|hold))' $$log | sed "s/^/$$mode $${corner%%:*}: /"; \
	    tail -n 1 $$log | grep -q '^FLAT PASS' || { echo "$$mode $${corner%%:*}: FAIL, see $$log"; failed=1; }; \
	  done; \
	done; \
	$(MAKE) --no-print-directory flat-timing-bad-input || failed=1; \
	exit $$failed

# The same session with the partition's parasitics cut to one net must fail
# on the parasitics (loaded drivers without parasitics, nets read in part);
# if it does not, the parasitics check cannot fail and the target fails.
flat-timing-bad-input:
	@awk '/^\*D_NET/ {n++; if (n > 1) skip = 1} !skip {print} /^\*END/ {skip = 0}' \
	  $(FLAT_PART_DIR)/parasitics/fast_1p32V_m40C.spef > $(FLAT_WORK)/cut_part.spef
	@FLAT_MODE=func FLAT_CORNER=fast FLAT_PARASITICS=spef \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
	  FLAT_TOP_SPEF=$(FLAT_TOP_DIR)/parasitics/fast_1p32V_m40C.spef FLAT_PART_SPEF=$(FLAT_WORK)/cut_part.spef \
	  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_WORK)/bad_input.log 2>&1; true
	@rm -f $(FLAT_WORK)/cut_part.spef
	@grep -q '^FAIL parasitics: .* partially annotated' $(FLAT_WORK)/bad_input.log \
	  && grep -q '^FAIL parasitics: .* unannotated drivers have loads' $(FLAT_WORK)/bad_input.log \
	  && tail -n 1 $(FLAT_WORK)/bad_input.log | grep -q '^FLAT FAIL' \
	  && echo "bad input (partition parasitics cut to one net): FAIL as it should" \
	  || { echo "bad input: FAIL, the cut parasitics were not caught ($(FLAT_WORK)/bad_input.log)"; exit 1; }

# ============================================================
# Ring select proof
# ============================================================

# The histogram's ring entries choose between loading and turning on
# ring_rotate alone, which is safe only if ring_load and ring_rotate are
# never high together. The proof takes the real coarse_hist and
# seed_select, joined as in clu_top, with every flop free in its one step,
# so it holds in every state. The same proof with the histogram's
# ring_free cut from seed_select must find a counterexample; if it does
# not, the proof cannot fail and the target fails.
RING_PROOF_WORK := $(CHECKS_DIR)/ring_select
RING_PROOF_RTL  := rtl/common/clock_gate.sv rtl/top/coarse_hist.sv rtl/top/seed_select.sv \
                   tests/formal/ring_select_pair.sv
RING_PROOF_CMD   = read_liberty -lib $(CHECKS_LIB); \
                   read_slang $(RING_PROOF_RTL) --top ring_select_pair -G BROKEN=$(1); \
                   proc; flatten; async2sync; opt_clean; \
                   sat -seq 1 -prove clash 0 -verify -show-ports

.PHONY: ring-select-proof
ring-select-proof:
	@mkdir -p $(RING_PROOF_WORK)
	@yosys -q -l $(RING_PROOF_WORK)/proof.log -p "$(call RING_PROOF_CMD,0)" > /dev/null 2>&1 \
	  && grep -q 'no model found: SUCCESS' $(RING_PROOF_WORK)/proof.log \
	  || { echo "ring select proof: FAIL, see $(RING_PROOF_WORK)/proof.log"; exit 1; }
	@if yosys -q -l $(RING_PROOF_WORK)/broken.log -p "$(call RING_PROOF_CMD,1)" > /dev/null 2>&1; then \
	  echo "ring select proof: FAIL, the cut pair was proved too ($(RING_PROOF_WORK)/broken.log)"; exit 1; fi
	@grep -q 'model found: FAIL' $(RING_PROOF_WORK)/broken.log \
	  || { echo "ring select proof: FAIL, the cut pair gave no counterexample ($(RING_PROOF_WORK)/broken.log)"; exit 1; }
	@echo "ring select proof: PASS (proved; the cut pair fails as it should)"

# ============================================================
# Antennas across the partition edge
# ============================================================

# The partition's abstract carries no antenna values, so the router and the
# sign-off command's antenna check cannot see a top wire that ends on a
# gate inside a partition. The kit's own antenna deck credits a diode that
# only a higher metal joins. This target runs a stricter copy of that deck,
# written into the build folder at run time (a diode counts only on the
# layers up to which it is joined), on the top's merged layout.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_TOP   ?= clu_top
ANTENNA_GDS   ?= $(TOP_NETLIST_DIR)/6_final.gds
ANTENNA_WORK  := $(CHECKS_DIR)/antenna/$(ANTENNA_TOP)
ANTENNA_THREADS ?= 6

.PHONY: antenna-strict
antenna-strict:
	@test -s $(ANTENNA_GDS) || { echo "FAIL missing $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(ANTENNA_WORK)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_WORK)/strict.drc
	@test $$(diff $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_WORK)/strict.drc | grep -c '^>') -eq 4 \
	  || { echo "FAIL the kit's antenna deck changed: the stricter copy does not apply"; exit 1; }
	@rm -f $(ANTENNA_WORK)/antenna.lyrdb
	@echo "INFO stricter antenna deck on $(ANTENNA_GDS), log $(ANTENNA_WORK)/antenna.log"
	@klayout -b -r $(ANTENNA_WORK)/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(ANTENNA_WORK)/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_WORK)/antenna.log 2>&1 \
	  || { tail -5 $(ANTENNA_WORK)/antenna.log; echo "FAIL the antenna deck stopped"; exit 1; }
	@$(PYTHON) scripts/antenna_report.py $(ANTENNA_WORK)/antenna.lyrdb

# ------------------------------------------------------------
# The top's drc with the kit's extra rules
# ------------------------------------------------------------

# The top's sign-off run holds its GDS to the kit's main rules, as a release
# run over 10,000 cells does; this run adds the extra rules, once, from a copy
# of the top's configuration with extra_rules set, in a folder of its own.
TOP_DRC_EXTRA_OUT   ?= $(BUILD)/signoff/clu_top_drc_extra
TOP_DRC_EXTRA_CORES ?= 4
# The flow variant whose layout is judged: eco, the signed-off top, or base
TOP_DRC_EXTRA_VARIANT ?= eco
.PHONY: top-drc-extra
top-drc-extra:
	@mkdir -p $(BUILD)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/clu_top.toml > $(BUILD)/clu_top_drc_extra.toml
	@grep -q '^extra_rules = true$$' $(BUILD)/clu_top_drc_extra.toml \
	  || { echo "FAIL signoff/clu_top.toml sets no extra_rules = false to turn"; exit 1; }
	signoff run $(BUILD)/clu_top_drc_extra.toml -D variant=$(TOP_DRC_EXTRA_VARIANT) --only drc \
	  --out $(TOP_DRC_EXTRA_OUT) -j $(TOP_DRC_EXTRA_CORES)
