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
# run, which the sign-off bench list leaves out because it holds twelve runs
ci-function:
	signoff run signoff/clu_top.toml --only lock,design,bench,coverage,mutants \
		--out $(CI_OUT)/ci_function -j 4
	$(MAKE) sim TEST=smoke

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
# shows every miss; the target fails if any step failed.
.PHONY: signoff
signoff:
	@status=0; \
	step() { echo "== $$*"; "$$@" || { echo "== failed: $$*"; status=1; }; }; \
	step $(MAKE) part-final; \
	step signoff run signoff/clu_part.toml -j $(NUM_CORES); \
	step $(MAKE) part-views PART_SPEF_DIR=$(BUILD)/signoff/clu_part/parasitics; \
	step $(MAKE) top-route; \
	step $(MAKE) top-eco; \
	step signoff run signoff/clu_top.toml -j $(NUM_CORES); \
	step $(MAKE) scan-sim SCAN_LEVEL=part; \
	step $(MAKE) scan-sim SCAN_LEVEL=top; \
	step $(MAKE) clamp-check; \
	step $(MAKE) fourstate FOURSTATE_NETLIST=$(abspath $(BUILD))/clu_top/results/ihp-sg13g2/clu_top/eco/6_final.v; \
	step $(MAKE) flat-timing; \
	step $(MAKE) antenna-strict; \
	step $(MAKE) ring-select-proof; \
	exit $$status
