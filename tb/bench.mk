# ============================================================
# bench.mk
# Verilator build and runs of the top-level testbench
# ============================================================

TB_DIR      := $(BUILD)/tb
TB_BIN      := $(TB_DIR)/obj/clu_tb
TB_THREADS  ?= 4
TB_TESTS    := smoke workload random backpressure fullbins edges modes zeroweight \
               core_reset apb_reset power rail_credits sumonly sweep_writes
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
