# -----------------------------------------------------------------------------
# checks.mk : scan, clock, SLVT, timing checks and unit sizes
# -----------------------------------------------------------------------------

# The checks read each level's database from the flow (CHECKS_STAGE, placed by
# default), or, when CHECKS_SIGNOFF names a folder holding each level's
# sign-off output (LEVEL/layout/final.v, LEVEL/parasitics/CORNER.spef), the
# netlists and parasitics that sign-off extracted.

SHELL          := /bin/bash
CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD   ?= $(CHECKS_ROOT)/build/checks
CHECKS_FLOW    ?= $(CHECKS_ROOT)/build/flow
CHECKS_STAGE   ?= 3_place
CHECKS_SIGNOFF ?=
CHECKS_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# pytest comes from the system package python3-pytest, so it runs on the
# system interpreter whatever python3 the PATH finds first
CHECKS_PYTEST  ?= /usr/bin/python3
CHECKS_STA     := sta -no_init -no_splash -exit -threads 4
CHECKS_LEVELS  := zsa_channel zsa_header chert_zsa
CHECKS_COPIES  := u_channel0 u_channel1 u_channel2 u_channel3 u_header

checks_db = $(CHECKS_FLOW)/$(1)/results/asap7/$(1)/base/$(CHECKS_STAGE).odb
# The top holds each partition's handed-off layout, which the partition's
# own sign-off judges
checks_output = $(1)
checks_netlist = $(if $(CHECKS_SIGNOFF),$(CHECKS_SIGNOFF)/$(call checks_output,$(1))/layout/final.v,$(CHECKS_BUILD)/netlists/$(1).v)
checks_copy_level = $(if $(filter u_header,$(1)),zsa_header,zsa_channel)

# Flat parasitics of one corner: the top's own, then each partition copy's.
# Sign-off names its parasitics by corner (SS, TT, FF).
checks_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
checks_spef = $(if $(CHECKS_SIGNOFF),$(CHECKS_SIGNOFF)/chert_zsa/parasitics/$(call checks_corner,$(1)).spef \
  $(foreach copy,$(CHECKS_COPIES),$(copy)=$(CHECKS_SIGNOFF)/$(call checks_copy_level,$(copy))/parasitics/$(call checks_corner,$(1)).spef))
CHECKS_FLAT_NETLISTS = $(foreach level,chert_zsa zsa_channel zsa_header,$(call checks_netlist,$(level)))

# A placed database has no clock tree, so its clocks are timed ideal
CHECKS_CLOCKS ?= $(if $(CHECKS_SIGNOFF),propagated,$(if $(filter 3_%,$(CHECKS_STAGE)),ideal,propagated))

.PHONY: project-checks scan-shift scan-exception clock-tree slvt-share flat-timing ir-partitions checks-netlists checks-bad

# Every check, on sign-off's output unless told otherwise. A failing check
# stops none of the others.
project-checks:
	status=0; \
	for target in scan-shift scan-exception clock-tree slvt-share flat-timing ir-partitions; do \
	  $(MAKE) -k $$target CHECKS_SIGNOFF=$(or $(CHECKS_SIGNOFF),$(CHECKS_ROOT)/build/signoff) || status=1; \
	done; \
	exit $$status

# =============================================================================
# Netlists from the databases
# =============================================================================

checks-netlists:
ifeq ($(CHECKS_SIGNOFF),)
	mkdir -p $(CHECKS_BUILD)/netlists
	for level in $(CHECKS_LEVELS); do \
	  openroad -no_init -no_splash -exit -threads 4 <(printf '%s\n' \
	    "read_db $(call checks_db,$$level)" \
	    "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(CHECKS_BUILD)/netlists/$$level.v") \
	    >$(CHECKS_BUILD)/netlists/$$level.log 2>&1 || { tail $(CHECKS_BUILD)/netlists/$$level.log; exit 1; }; \
	done
endif

# =============================================================================
# Scan shift through every chain
# =============================================================================

# The top runs with its partitions' own netlists, so that its 16 partition
# chains are shifted through them
checks_scan_input = $(if $(CHECKS_SIGNOFF),--netlist $(call checks_netlist,$(1)),--odb $(call checks_db,$(1)))
checks_scan_partition = $(if $(CHECKS_SIGNOFF),$(call checks_netlist,$(1)),$(call checks_db,$(1)))

scan-shift:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --level zsa_channel \
	  $(call checks_scan_input,zsa_channel) --out $(CHECKS_BUILD)/scan/zsa_channel
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --level zsa_header \
	  $(call checks_scan_input,zsa_header) --out $(CHECKS_BUILD)/scan/zsa_header
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --level chert_zsa \
	  $(call checks_scan_input,chert_zsa) \
	  --partition zsa_channel=$(call checks_scan_partition,zsa_channel) \
	  --partition zsa_header=$(call checks_scan_partition,zsa_header) \
	  --out $(CHECKS_BUILD)/scan/chert_zsa

# =============================================================================
# Clock insertion and skew at SS
# =============================================================================

# Each partition alone, then the top flat through both levels
clock-tree: checks-netlists
	mkdir -p $(CHECKS_BUILD)/clock_tree
	status=0; \
	for level in zsa_channel zsa_header; do \
	  output=$$level; \
	  ZSA_TOP=$$level ZSA_NETLISTS=$(if $(CHECKS_SIGNOFF),$(CHECKS_SIGNOFF)/$$output/layout/final.v,$(CHECKS_BUILD)/netlists/$$level.v) \
	  ZSA_SPEF="$(if $(CHECKS_SIGNOFF),$(CHECKS_SIGNOFF)/$$output/parasitics/SS.spef)" \
	    $(CHECKS_STA) $(CHECKS_ROOT)/scripts/clock_tree.tcl >$(CHECKS_BUILD)/clock_tree/$$level.log 2>&1 || status=1; \
	  grep -v '^Warning' $(CHECKS_BUILD)/clock_tree/$$level.log; \
	done; \
	ZSA_TOP=chert_zsa ZSA_NETLISTS="$(CHECKS_FLAT_NETLISTS)" ZSA_SPEF="$(call checks_spef,slow)" \
	  $(CHECKS_STA) $(CHECKS_ROOT)/scripts/clock_tree.tcl >$(CHECKS_BUILD)/clock_tree/chert_zsa.log 2>&1 || status=1; \
	grep -v '^Warning' $(CHECKS_BUILD)/clock_tree/chert_zsa.log; \
	exit $$status

# =============================================================================
# SLVT share
# =============================================================================

slvt-share:
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py \
	  $(foreach level,$(CHECKS_LEVELS),$(if $(CHECKS_SIGNOFF),$(call checks_netlist,$(level)),$(call checks_db,$(level))))

# =============================================================================
# Flat timing across both levels, a session for each mode and corner
# =============================================================================

CHECKS_FLAT_RUNS := func-slow func-fast shift-slow shift-fast

.PHONY: $(addprefix flat-timing-,$(CHECKS_FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(CHECKS_FLAT_RUNS))

$(addprefix flat-timing-,$(CHECKS_FLAT_RUNS)): flat-timing-%: checks-netlists
	mkdir -p $(CHECKS_BUILD)/flat_timing
	SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) ZSA_CORNER=$(word 2,$(subst -, ,$*)) ZSA_CLOCKS=$(CHECKS_CLOCKS) \
	ZSA_NETLISTS="$(CHECKS_FLAT_NETLISTS)" ZSA_SPEF="$(call checks_spef,$(word 2,$(subst -, ,$*)))" \
	  $(CHECKS_STA) $(CHECKS_ROOT)/scripts/flat_timing.tcl >$(CHECKS_BUILD)/flat_timing/$*.log 2>&1; \
	status=$$?; awk '/^setup WNS/ { shown = 1 } shown || /^flat_timing: /' $(CHECKS_BUILD)/flat_timing/$*.log; exit $$status

# =============================================================================
# Proof of the functional-mode scan exceptions
# =============================================================================

# The top's SDC cuts the scan ports in functional mode. The proof traces them
# through every level's netlist, and reads the scan flop's function from the
# slow Liberty.
CHECKS_LIBERTY_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
CHECKS_SCAN_LIBERTY = $(wildcard $(CHECKS_LIBERTY_DIR)/asap7sc7p5t_*_SS_nldm_*.lib*) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_256x32,$(CHECKS_LIBERTY_DIR)/$(macro).lib)

scan-exception: checks-netlists
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_exception_proof.py --top chert_zsa \
	  $(foreach level,$(CHECKS_LEVELS),--netlist $(call checks_netlist,$(level))) \
	  $(foreach lib,$(CHECKS_SCAN_LIBERTY),--liberty $(lib))

# =============================================================================
# Top drop with the partitions' current spread
# =============================================================================

# Sign-off's solver draws a partition's power from its centre line, so this
# check spreads it over the vias under the partition's pins, as they carried it
# in the partition's own sign-off run
CHECKS_IR_SIGNOFF = $(or $(CHECKS_SIGNOFF),$(CHECKS_ROOT)/build/signoff)

ir-partitions:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTHON) scripts/ir_partitions.py \
	  --odb $(CHECKS_FLOW)/chert_zsa/results/asap7/chert_zsa/base/6_final.odb \
	  --cell-power $(CHECKS_IR_SIGNOFF)/chert_zsa/power/instances.tsv \
	  --partition u_header=$(CHECKS_IR_SIGNOFF)/zsa_header \
	  $(foreach core,0 1 2 3,--partition u_channel$(core)=$(CHECKS_IR_SIGNOFF)/zsa_channel) \
	  --out $(CHECKS_BUILD)/ir_partitions

# =============================================================================
# Each check on its bad input
# =============================================================================

# Passes only when every check fails on its fixture. The flat timing check's
# second fixture keeps its late inputs inside 577.2 ps, so that only the
# ports' own budgets catch them.
checks-bad:
	mkdir -p $(CHECKS_BUILD)/bad
	! $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --level zsa_channel \
	  --netlist $(CHECKS_ROOT)/tests/checks/scan_enable_tied.v --out $(CHECKS_BUILD)/bad/scan_shift \
	  >$(CHECKS_BUILD)/bad/scan_shift.log 2>&1
	grep '^SCAN' $(CHECKS_BUILD)/bad/scan_shift.log
	grep -q '^SCAN chain 2 .* mismatches [1-9]' $(CHECKS_BUILD)/bad/scan_shift.log
	! ZSA_TOP=zsa_channel ZSA_NETLISTS=$(CHECKS_ROOT)/tests/checks/clock_skewed.v \
	  $(CHECKS_STA) $(CHECKS_ROOT)/scripts/clock_tree.tcl >$(CHECKS_BUILD)/bad/clock_tree.log 2>&1
	grep '^clock_tree: FAIL' $(CHECKS_BUILD)/bad/clock_tree.log
	! $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/slvt_share.py $(CHECKS_ROOT)/tests/checks/slvt_heavy.v \
	  >$(CHECKS_BUILD)/bad/slvt_share.log 2>&1
	grep 'over 35%' $(CHECKS_BUILD)/bad/slvt_share.log
	! SIGNOFF_MODE=func ZSA_CORNER=slow ZSA_NETLISTS=$(CHECKS_ROOT)/tests/checks/flat_budget.v \
	  $(CHECKS_STA) $(CHECKS_ROOT)/scripts/flat_timing.tcl >$(CHECKS_BUILD)/bad/flat_timing.log 2>&1
	grep 'ports of u_channel2 outside their budgets (input link_\* within 0.0 to 500.0 ps: 1 of 1)' $(CHECKS_BUILD)/bad/flat_timing.log
	! SIGNOFF_MODE=func ZSA_CORNER=slow ZSA_NETLISTS=$(CHECKS_ROOT)/tests/checks/flat_link_budget.v \
	  $(CHECKS_STA) $(CHECKS_ROOT)/scripts/flat_timing.tcl >$(CHECKS_BUILD)/bad/flat_link_budget.log 2>&1
	grep 'ports of u_channel2 outside their budgets (input link_\* within 0.0 to 500.0 ps: 1 of 1)' $(CHECKS_BUILD)/bad/flat_link_budget.log
	grep 'ports of u_header outside their budgets (input \* within 20.0 to 488.4 ps: 1 of 1)' $(CHECKS_BUILD)/bad/flat_link_budget.log
	grep -E 'outside budget: u_channel2/link_cmd_valid late (5[0-6][0-9]|57[0-6])\.' $(CHECKS_BUILD)/bad/flat_link_budget.log
	grep -E 'outside budget: u_header/req_valid late (5[0-6][0-9]|57[0-6])\.' $(CHECKS_BUILD)/bad/flat_link_budget.log
	! $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_exception_proof.py --top scan_bad_top \
	  --netlist $(CHECKS_ROOT)/tests/checks/scan_exception_bad.v \
	  $(foreach lib,$(CHECKS_SCAN_LIBERTY),--liberty $(lib)) >$(CHECKS_BUILD)/bad/scan_exception.log 2>&1
	grep 'scan_in\[1\] reaches flop1_data/D' $(CHECKS_BUILD)/bad/scan_exception.log
	grep 'flop2/SE is driven by flop0/QN' $(CHECKS_BUILD)/bad/scan_exception.log
	grep 'scan_out\[2\] is driven by chain2_out/Y' $(CHECKS_BUILD)/bad/scan_exception.log
	grep 'follow scan_en inverted' $(CHECKS_BUILD)/bad/scan_exception.log
	! $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/unit_cells.py $(foreach lib,$(CHECKS_SCAN_LIBERTY),--liberty $(lib)) \
	  --final zsa_channel=$(CHECKS_ROOT)/tests/checks/unit_cells_bad.v >$(CHECKS_BUILD)/bad/unit_cells.log 2>&1
	grep 'unit_cells: FAIL: .*unit_cells_bad.v:16: positional connection' $(CHECKS_BUILD)/bad/unit_cells.log
	cd $(CHECKS_ROOT) && $(CHECKS_PYTEST) -m pytest -q tests/test_ir_partitions.py -k 'not scaled_header'
	cd $(CHECKS_ROOT) && $(CHECKS_PYTEST) -m pytest -q tests/test_check_floorplan.py

# The IR check's bad input needs the routed top, so it runs with make signoff
# and not in CI
.PHONY: ir-partitions-bad
ir-partitions-bad:
	cd $(CHECKS_ROOT) && $(CHECKS_PYTEST) -m pytest -q tests/test_ir_partitions.py -k scaled_header

# =============================================================================
# Cells by unit
# =============================================================================

# A synthesis of each level with the flow's own settings and its units kept as
# modules, then each level's cells by unit from that synthesis, from the flow's
# flat synthesis and from the final netlist of the layout that it hands off.
# The rule that places each cell in a unit is given in the script's help.
UNITS_BUILD    ?= $(CHECKS_ROOT)/build/units
UNITS_TABLE    ?= $(CHECKS_ROOT)/doc/cells_by_unit.rst
# The channel's address generator sits inside its command queue
UNITS_PATHS_zsa_channel := u_cmd_queue.u_addr_gen
UNITS_LAYOUT    = $(or $(FLOW_LAYOUT_$(1)),base)
UNITS_RESULTS   = $(CHECKS_FLOW)/$(1)/results/asap7/$(1)/$(call UNITS_LAYOUT,$(1))
UNITS_FINAL     = $(or $(wildcard $(call UNITS_RESULTS,$(1))/6_final.v),$(UNITS_BUILD)/final/$(1).v)
UNITS_KEPT      = $(UNITS_BUILD)/synth/$(1)/results/asap7/$(1)/base/1_2_yosys.v
UNITS_STAT      = $(UNITS_BUILD)/synth/$(1)/reports/asap7/$(1)/base/synth_stat.txt
UNITS_LIBERTY   = $(CHECKS_SCAN_LIBERTY) $(foreach level,zsa_channel zsa_header,$(CHECKS_FLOW)/$(level)/views/$(level)_slow.lib)
UNITS_SOURCES  := each level's synthesis with its units kept as modules (make unit-synth-LEVEL), \
  its flow synthesis (1_2_yosys.v) and the final netlist of its handed-off layout \
  (zsa_channel eco_fix, zsa_header eco_swap, chert_zsa base)

.PHONY: unit-cells $(addprefix unit-synth-,$(CHECKS_LEVELS)) $(addprefix unit-netlist-,$(CHECKS_LEVELS))

$(addprefix unit-synth-,$(CHECKS_LEVELS)): unit-synth-%:
	$(call flow_orfs,$*,$(UNITS_BUILD)/synth/$*) FLOW_BUILD=$(CHECKS_FLOW) ZSA_VIEWS=$(CHECKS_FLOW) \
	  SYNTH_CANONICALIZE_TCL=$(CHECKS_ROOT)/flow/common/unit_hierarchy.tcl ZSA_UNIT_PATHS="$(UNITS_PATHS_$*)" \
	  clean_synth do-yosys-canonicalize do-yosys

# A layout without its own netlist has one written from its database, without
# fill and tap cells
$(addprefix unit-netlist-,$(CHECKS_LEVELS)): unit-netlist-%:
	if [ ! -f $(call UNITS_RESULTS,$*)/6_final.v ]; then \
	  mkdir -p $(UNITS_BUILD)/final && \
	  openroad -no_init -no_splash -exit -threads 2 <(printf '%s\n' \
	    "read_db $(call UNITS_RESULTS,$*)/6_final.odb" \
	    "write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(UNITS_BUILD)/final/$*.v") \
	    >$(UNITS_BUILD)/final/$*.log 2>&1 || { tail $(UNITS_BUILD)/final/$*.log; exit 1; }; \
	fi

unit-cells: $(addprefix unit-synth-,$(CHECKS_LEVELS)) $(addprefix unit-netlist-,$(CHECKS_LEVELS))
	$(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/unit_cells.py \
	  $(foreach lib,$(UNITS_LIBERTY),--liberty $(lib)) \
	  $(foreach level,$(CHECKS_LEVELS),--kept $(level)=$(call UNITS_KEPT,$(level)) \
	    --stat $(level)=$(call UNITS_STAT,$(level)) \
	    --synthesis $(level)=$(CHECKS_FLOW)/$(level)/results/asap7/$(level)/base/1_2_yosys.v \
	    --final $(level)=$(call UNITS_FINAL,$(level))) \
	  --json $(UNITS_BUILD)/cells_by_unit.json --table $(UNITS_TABLE) --sources "$(UNITS_SOURCES)"
