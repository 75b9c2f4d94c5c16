# -----------------------------------------------------------------------------
# Makefile : Chert-ZSA build, test and sign-off entry points
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
LEVELS  := zsa_channel zsa_header chert_zsa
PYTHON  ?= /usr/bin/python3
JOBS    ?= 4

.PHONY: all test ci model-test bench lock early signoff clean xcheck cases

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

-include model/model.mk
-include flow/flow.mk

clean:
	rm -rf build/*

# =============================================================================
# Project checks that sign-off does not make
# =============================================================================

xcheck:
	bash scripts/xcheck.sh
