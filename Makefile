# ============================================================
# Makefile
# Build, test and hand-off targets of Piemontite-CLU
# ============================================================

SHELL       := /bin/bash
PYTHON      ?= python3
BUILD       ?= build
NUM_CORES   ?= 8
export TMPDIR := /tmp

.PHONY: all test cases sim part top signoff clean

all: part top

include flow/clu_part/part.mk
include flow/clu_top/top.mk
include tb/bench.mk
include tests/checks.mk
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*

# ============================================================
# Continuous integration
# ============================================================

CI_OUT   := $(BUILD)/signoff
PART_GP  := $(BUILD)/clu_part/results/ihp-sg13g2/clu_part/base

.PHONY: ci ci-function ci-flow ci-part ci-top

ci:
	$(MAKE) -j2 ci-function ci-flow

# lock, design, bench, coverage and mutants of the whole RTL, then the smoke
# run, which the sign-off bench list leaves out because it holds twelve runs,
# and the hand-off UPF writer and check on a small netlist
ci-function:
	signoff run signoff/clu_top.toml --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/ci_function -j 4
	$(MAKE) sim TEST=smoke
	$(PYTHON) tests/unit/test_upf.py

# partition placed, then its checks beside the top's synthesis
ci-flow:
	$(MAKE) part-floorplan
	$(MAKE) -j2 ci-part ci-top

ci-part:
	$(MAKE) part-place
	signoff run signoff/clu_part.toml --early $(PART_GP)/3_place.odb
	$(MAKE) part-check

ci-top:
	$(MAKE) top-synth
	signoff run signoff/clu_top.toml -D variant=base --early $(TOP_RESULTS)/1_2_yosys.v

# ============================================================
# Sign-off of every level
# ============================================================

# Each step runs even when an earlier sign-off run fails, so that one pass
# shows every miss; the target fails if any step failed. Once the top's
# layout exists, the top's sign-off run and the own checks run side by side
# (signoff-checks below); flat timing reads the top's sign-off netlist and
# parasitics, and the stricter antenna deck waits for that run to keep the
# cores within bounds.
.PHONY: signoff signoff-checks
signoff:
	@status=0; \
	step() { echo "== $$*"; "$$@" || { echo "== failed: $$*"; status=1; }; }; \
	rm -rf $(SIGNOFF_STEP_DIR); \
	step $(MAKE) part-final; \
	step signoff run signoff/clu_part.toml -j $(NUM_CORES); \
	step $(MAKE) part-views PART_SPEF_DIR=$(BUILD)/signoff/clu_part/parasitics; \
	step $(MAKE) top-route; \
	step $(MAKE) top-eco; \
	step $(MAKE) -j 6 -O signoff-checks; \
	exit $$status

# Every step records its exit status and returns success, so that a failing
# step neither stops the others nor the steps that wait for it;
# signoff-checks then fails for each step that failed.
SIGNOFF_STEP_DIR := $(BUILD)/signoff_steps
SIGNOFF_STEPS    := top-run scan-part scan-top clamps fourstate flat antennas ring
signoff_step      = @mkdir -p $(SIGNOFF_STEP_DIR); echo "== $(2)"; $(2); status=$$?; \
                    echo $$status > $(SIGNOFF_STEP_DIR)/$(1); \
                    test $$status -eq 0 || echo "== failed: $(2)"

.PHONY: $(SIGNOFF_STEPS:%=signoff-%)
signoff-checks: $(SIGNOFF_STEPS:%=signoff-%)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  test "$$(cat $(SIGNOFF_STEP_DIR)/$$step 2>/dev/null)" = 0 \
	    || { echo "== failed: signoff-$$step"; failed=1; }; \
	done; exit $$failed

signoff-top-run:
	$(call signoff_step,top-run,signoff run signoff/clu_top.toml -j $(NUM_CORES))
signoff-scan-part: $(CHECKS_QDELAY)
	$(call signoff_step,scan-part,$(MAKE) scan-sim SCAN_LEVEL=part)
signoff-scan-top: $(CHECKS_QDELAY)
	$(call signoff_step,scan-top,$(MAKE) scan-sim SCAN_LEVEL=top)
signoff-clamps:
	$(call signoff_step,clamps,$(MAKE) clamp-check)
signoff-fourstate: $(CHECKS_QDELAY)
	$(call signoff_step,fourstate,$(MAKE) fourstate \
	  FOURSTATE_NETLIST=$(abspath $(BUILD))/clu_top/results/ihp-sg13g2/clu_top/eco/6_final.v)
signoff-flat: signoff-top-run
	$(call signoff_step,flat,$(MAKE) flat-timing)
signoff-antennas: signoff-top-run
	$(call signoff_step,antennas,$(MAKE) antenna-strict)
signoff-ring:
	$(call signoff_step,ring,$(MAKE) ring-select-proof)
