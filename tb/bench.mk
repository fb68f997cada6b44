# ============================================================
# bench.mk
# Verilator build and runs of the top-level testbench
# ============================================================

TB_DIR      := $(BUILD)/tb
TB_BIN      := $(TB_DIR)/obj/clu_tb
TB_THREADS  ?= 4
TB_TESTS    := smoke workload random backpressure fullbins edges modes zeroweight \
               core_reset apb_reset power rail_credits sumonly sweep_writes bincounts \
               backtoback rail_start
TEST        ?= $(TB_TESTS)
PERIOD_NS   ?= 8.333

TB_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_MODELS   := $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
               $(TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TB_RTL      := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv) $(wildcard rtl/part/*.sv)
TB_FLAGS    := --binary --timing -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
               -DFUNCTIONAL --top-module clu_tb -j $(TB_THREADS)

.PHONY: sim sim-build

# ============================================================
# Build
# ============================================================

sim-build: $(TB_BIN)

$(TB_BIN): tb/clu_tb.sv $(TB_RTL)
	mkdir -p $(TB_DIR)
	verilator $(TB_FLAGS) --Mdir $(TB_DIR)/obj -o clu_tb \
	  $(TB_MODELS) $(TB_RTL) tb/clu_tb.sv > $(TB_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(TB_DIR)/build.log; exit 1; }

# ============================================================
# Runs
# ============================================================

# A run passes when its last line other than the simulator's own report is
# BENCH PASS and it printed no failure.
sim: $(TB_BIN)
	@failed=0; \
	for test in $(TEST); do \
	  log=$(TB_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BIN) +test=$$test +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    printf '%-14s PASS  %6.2f s  %s\n' $$test $$seconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf '%-14s FAIL  %6.2f s  see %s\n' $$test $$seconds $$log; \
	    grep -v '^- ' $$log | tail -n 8 | sed 's/^/    /'; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ============================================================
# Occupancy fault sweep
# ============================================================

# Each count bit of every occupancy entry of every partition written as 0,
# one at a time, against the runs of SWEEP_TESTS. Prints the survivors and
# their count; the list of every fault is in $(SWEEP_DIR)/sweep.txt.
SWEEP_DIR   := $(BUILD)/occupancy_sweep
SWEEP_TESTS ?= bincounts
SWEEP_BIN   := $(SWEEP_DIR)/obj/clu_tb

$(SWEEP_BIN): tb/clu_tb.sv $(TB_RTL) tests/occupancy_sweep/fault_part_ctrl.py
	rm -rf $(SWEEP_DIR)/rtl && mkdir -p $(SWEEP_DIR)/rtl && cp -r rtl/. $(SWEEP_DIR)/rtl/
	$(PYTHON) tests/occupancy_sweep/fault_part_ctrl.py rtl/part/part_ctrl.sv $(SWEEP_DIR)/rtl/part/part_ctrl.sv
	verilator $(TB_FLAGS) --Mdir $(SWEEP_DIR)/obj -o clu_tb $(TB_MODELS) \
	  $(SWEEP_DIR)/rtl/common/*.sv $(SWEEP_DIR)/rtl/top/*.sv $(SWEEP_DIR)/rtl/part/*.sv tb/clu_tb.sv > $(SWEEP_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(SWEEP_DIR)/build.log; exit 1; }

.PHONY: occupancy-sweep
occupancy-sweep: $(SWEEP_BIN)
	tests/occupancy_sweep/sweep.sh $(SWEEP_BIN) $(SWEEP_DIR) $(SWEEP_TESTS) > $(SWEEP_DIR)/sweep.txt
	@grep survives $(SWEEP_DIR)/sweep.txt | awk '{ print $$1, $$2, $$3 }' | sort -k1,1 -k2n | \
	  awk '{ key = $$1; list[key] = list[key] " " $$2 "." $$3 } END { for (k in list) print k ":" list[k] }'
	@echo "survivors: $$(grep -c survives $(SWEEP_DIR)/sweep.txt) of $$(wc -l < $(SWEEP_DIR)/sweep.txt)"
