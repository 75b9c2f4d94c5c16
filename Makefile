# -----------------------------------------------------------------------------
# Makefile : Chert-ZSA build, test and sign-off entry points
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
LEVELS  := zsa_channel zsa_header chert_zsa
PYTHON  ?= /usr/bin/python3
JOBS    ?= 4

.PHONY: all test ci model-test bench bench-32 bench-probes lock early signoff clean xcheck cases

all: test

# =============================================================================
# Continuous integration
# =============================================================================

test ci:
	bash scripts/ci_steps.sh

model-test:
	$(PYTHON) -m pytest -q tests/test_zsa_ref.py

cases:
	$(PYTHON) model/zsa_ref.py cases tests/cases/block_forms.hex

# =============================================================================
# Sign-off by level
# =============================================================================

bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done

lock:
	signoff lock

# =============================================================================
# Bench at 32 tracker entries, outside CI
# =============================================================================

# The requirement's throughput condition is 32 entries and the design is built
# at 16. The rule runs the whole bench on a copy of the package at 32, which
# the ID register reports to the bench. rtl/ is never edited.
BENCH_32 := build/bench-32

bench-32:
	mkdir -p $(BENCH_32)
	sed 's/^\( *localparam int TRACKER_ENTRIES *= *\)16;/\132;/' rtl/zsa_pkg.sv >$(BENCH_32)/zsa_pkg.sv
	grep -q 'TRACKER_ENTRIES = 32;' $(BENCH_32)/zsa_pkg.sv
	$(PYTHON) scripts/bench_variant.py design.json rtl/zsa_pkg.sv $(BENCH_32)/zsa_pkg.sv >$(BENCH_32)/design.json
	sed 's|^design = .*|design = "$(BENCH_32)/design.json"|' signoff/chert_zsa.toml >$(BENCH_32)/chert_zsa_32.toml
	signoff run $(BENCH_32)/chert_zsa_32.toml -j $(JOBS) --only design,bench --out $(BENCH_32)/signoff

# =============================================================================
# Bench with internal covers, outside CI
# =============================================================================

# Sign-off's bench may not reach inside the design, so the covers and the
# request count of tb/zsa_tb_probes.sv are bound in a build of their own. The
# SRAM models are run-time copies of the kit's without their specify blocks,
# and a write stores the new word instead of its OR with the old one.
PROBES      := build/bench-probes
PROBE_TESTS ?= hazards downlink write_queue evict slots order
PROBE_SRAMS := fakeram_256x64 fakeram_256x128 fakeram7_256x32

bench-probes:
	mkdir -p $(PROBES)
	for model in $(PROBE_SRAMS); do \
	  sed -e '/^\s*specify/,/^\s*endspecify/d' -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' \
	    $(FLOW_HOME)/platforms/asap7/verilog/$$model.v >$(PROBES)/$$model.v; \
	  grep -q 'mem\[addr_in\] <= (wd_in);' $(PROBES)/$$model.v; \
	done
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -j $(JOBS) --Mdir $(PROBES)/obj -o bench --top-module chert_zsa_tb \
	  $(PROBES)/*.v tb/zsa_tb_cell_models.sv rtl/zsa_pkg.sv rtl/lib/*.sv rtl/channel/*.sv rtl/header/*.sv \
	  rtl/top/*.sv tb/zsa_tb_pkg.sv tb/zsa_tb_scoreboard_pkg.sv tb/zsa_tb_l2.sv tb/zsa_tb_axi_monitor.sv \
	  tb/zsa_tb_links.sv tb/zsa_tb_reg_master.sv tb/chert_zsa_tb.sv tb/zsa_tb_probes.sv >$(PROBES)/build.log 2>&1
	status=0; for test in $(PROBE_TESTS); do \
	  $(PROBES)/obj/bench +test=$$test +period_ns=0.888 >$(PROBES)/$$test.log 2>&1; \
	  grep -q '^BENCH PASS' $(PROBES)/$$test.log || status=1; \
	  echo "== $$test: $$(grep -E '^BENCH (PASS|FAIL)' $(PROBES)/$$test.log)"; \
	  grep '^PROBE' $(PROBES)/$$test.log; \
	done; exit $$status

# Every level from RTL to GDS, the partitions' ECO and fix rounds, then a full
# sign-off run of each, partitions first, since the top reads their reports.
# A failing level stops nothing, and the target fails at the end. The runs
# renew runs/signoff.csv.
SIGNOFF_CONFIGS := zsa_channel zsa_header chert_zsa

signoff:
	$(MAKE) channel-views header-views top-final
	status=0; for level in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$level.toml -j $(JOBS) --record || status=1; \
	done; \
	$(MAKE) project-checks || status=1; \
	$(MAKE) ir-partitions-bad || status=1; \
	exit $$status

-include model/model.mk
-include flow/flow.mk
-include flow/checks.mk

clean:
	rm -rf build/*

# =============================================================================
# Project checks that sign-off does not make
# =============================================================================

xcheck:
	bash scripts/xcheck.sh
