# -----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement of the three levels
# -----------------------------------------------------------------------------

# Each stage runs when the content of its inputs changes: a stamp holds their
# checksums and is rewritten only when they differ. The stage then runs ORFS's
# do- steps, which ignore ORFS's own time stamps, so that a touched file
# rebuilds nothing and a changed hook script rebuilds its stage.

FLOW_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD    ?= $(FLOW_ROOT)/build/flow
FLOW_ORFS     ?= /opt/orfs/flow
FLOW_CORES    := 4
# The top's global route of run chert_zsa-grt-6 was built at four threads
FLOW_CORES_chert_zsa := 4
FLOW_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_LEVELS := zsa_channel zsa_header chert_zsa

# ORFS for one level: $(call flow_orfs,LEVEL[,WORK_HOME])
# The flow's global route stops on any overflow. The header's first route is
# allowed congestion, so that its report and database can be read, and its
# later incremental reroutes still stop on an overflow.
FLOW_ARGS_zsa_header := GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -allow_congestion -verbose"

# The kit's SRAMs have no GDS, so the merge leaves them as empty cells
flow_orfs = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_ORFS)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(if $(2),$(2),$(FLOW_BUILD)/$(1)) \
  NUM_CORES=$(or $(FLOW_CORES_$(1)),$(FLOW_CORES)) DONT_USE_CELLS="$(FLOW_DONT_USE)" VERILOG_FILES="$(FLOW_RTL_$(1))" \
  ZSA_VIEWS=$(FLOW_BUILD) GDS_ALLOW_EMPTY="fakeram.*" $(FLOW_ARGS_$(1))

flow_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# =============================================================================
# Inputs by stage
# =============================================================================

FLOW_RTL_COMMON := $(FLOW_ROOT)/rtl/zsa_pkg.sv $(sort $(wildcard $(FLOW_ROOT)/rtl/lib/*.sv))
FLOW_RTL_zsa_channel := $(FLOW_RTL_COMMON) $(sort $(wildcard $(FLOW_ROOT)/rtl/channel/*.sv))
FLOW_RTL_zsa_header  := $(FLOW_RTL_COMMON) $(sort $(wildcard $(FLOW_ROOT)/rtl/header/*.sv))
FLOW_RTL_chert_zsa   := $(FLOW_RTL_COMMON) $(sort $(wildcard $(FLOW_ROOT)/rtl/top/*.sv))

FLOW_VIEWS := $(foreach level,zsa_channel zsa_header,$(FLOW_BUILD)/$(level)/views/$(level).lef \
  $(FLOW_BUILD)/$(level)/views/$(level)_slow.lib $(FLOW_BUILD)/$(level)/views/$(level)_fast.lib)

FLOW_SYNTH_INPUTS = $(FLOW_RTL_$(1)) $(FLOW_ROOT)/constraints/$(1).sdc $(FLOW_ROOT)/flow/$(1)/config.mk \
  $(if $(filter chert_zsa,$(1)),$(FLOW_VIEWS))
FLOW_FLOORPLAN_INPUTS = $(call FLOW_SYNTH_INPUTS,$(1)) \
  $(filter-out %/cts_pre.tcl %/cts_post.tcl,$(wildcard $(FLOW_ROOT)/flow/$(1)/*.tcl)) \
  $(FLOW_ROOT)/flow/common/pin_rows.tcl $(FLOW_ROOT)/flow/common/macro_place.tcl \
  $(FLOW_ROOT)/flow/common/scan_swap.tcl
FLOW_PLACE_INPUTS = $(call FLOW_FLOORPLAN_INPUTS,$(1)) $(FLOW_ROOT)/flow/common/scan_stitch.tcl \
  $(FLOW_ROOT)/flow/common/supplies.tcl
FLOW_CTS_INPUTS = $(call FLOW_PLACE_INPUTS,$(1)) $(FLOW_ROOT)/flow/common/cts_pre.tcl \
  $(if $(filter zsa_header chert_zsa,$(1)),$(FLOW_ROOT)/flow/common/scan_reorder.tcl) \
  $(FLOW_ROOT)/flow/common/cts_post.tcl $(wildcard $(FLOW_ROOT)/flow/$(1)/cts_*.tcl)
FLOW_GRT_INPUTS = $(call FLOW_CTS_INPUTS,$(1)) $(wildcard $(FLOW_ROOT)/flow/common/grt_*.tcl)
FLOW_ROUTE_INPUTS = $(call FLOW_GRT_INPUTS,$(1)) $(wildcard $(FLOW_ROOT)/flow/common/route_*.tcl)
FLOW_FINAL_INPUTS = $(call FLOW_ROUTE_INPUTS,$(1)) $(wildcard $(FLOW_ROOT)/flow/common/final_*.tcl)
FLOW_VIEW_INPUTS = $(call FLOW_FINAL_INPUTS,$(1)) $(FLOW_ROOT)/flow/common/abstract.tcl \
  $(if $(filter zsa_channel zsa_header,$(1)),$(FLOW_ROOT)/flow/common/eco.tcl $(FLOW_ROOT)/flow/common/eco_report.tcl \
  $(FLOW_ROOT)/flow/common/eco_fix.tcl) \
  $(if $(filter eco_swap,$(FLOW_LAYOUT_$(1))),$(FLOW_ROOT)/flow/common/eco_swap.tcl)

# =============================================================================
# Stamps
# =============================================================================

# Each stamp is reached from its own stage alone: GNU make takes a stamp that
# two targets share as changed the second time, whatever its time stamp.
.PHONY: flow-always
flow-always:

.PRECIOUS: $(FLOW_BUILD)/%/stamps/synth.sha $(FLOW_BUILD)/%/stamps/floorplan.sha \
  $(FLOW_BUILD)/%/stamps/place.sha $(FLOW_BUILD)/%/stamps/views.sha \
  $(FLOW_BUILD)/%/stamps/cts.sha $(FLOW_BUILD)/%/stamps/grt.sha \
  $(FLOW_BUILD)/%/stamps/route.sha $(FLOW_BUILD)/%/stamps/final.sha \
  $(FLOW_BUILD)/%/synth.done $(FLOW_BUILD)/%/floorplan.done $(FLOW_BUILD)/%/place.done \
  $(FLOW_BUILD)/%/cts.done $(FLOW_BUILD)/%/grt.done $(FLOW_BUILD)/%/route.done \
  $(FLOW_BUILD)/%/final.done $(FLOW_BUILD)/%/views.done

flow_stamp = @mkdir -p $(@D); sha256sum $(2) > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/%/stamps/synth.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_SYNTH_INPUTS,$*))

$(FLOW_BUILD)/%/stamps/floorplan.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_FLOORPLAN_INPUTS,$*))

$(FLOW_BUILD)/%/stamps/place.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_PLACE_INPUTS,$*))

$(FLOW_BUILD)/%/stamps/cts.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_CTS_INPUTS,$*))

$(FLOW_BUILD)/%/stamps/grt.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_GRT_INPUTS,$*))

$(FLOW_BUILD)/%/stamps/route.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_ROUTE_INPUTS,$*))

$(FLOW_BUILD)/%/stamps/final.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_FINAL_INPUTS,$*))

$(FLOW_BUILD)/%/stamps/views.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_VIEW_INPUTS,$*))

# The top reads the partitions' views, so they are built before its stamp
$(FLOW_BUILD)/chert_zsa/stamps/synth.sha: $(FLOW_BUILD)/zsa_channel/views.done \
  $(FLOW_BUILD)/zsa_header/views.done flow-always
	$(call flow_stamp,chert_zsa,$(call FLOW_SYNTH_INPUTS,chert_zsa))

# =============================================================================
# Stages
# =============================================================================

# The earlier stage comes first among the prerequisites, so that the top's
# stamps see the partitions' views already built.

$(FLOW_BUILD)/%/synth.done: $(FLOW_BUILD)/%/stamps/synth.sha
	$(call flow_orfs,$*) clean_synth
	$(call flow_orfs,$*) do-yosys-canonicalize do-yosys do-1_synth
	$(FLOW_PYTHON) $(FLOW_ROOT)/flow/common/cell_report.py \
	  $(FLOW_BUILD)/$*/reports/asap7/$*/base/synth_stat.txt \
	  --netlist $(call flow_results,$*)/1_2_yosys.v > $(FLOW_BUILD)/$*/synth_cells.txt; \
	  status=$$?; cat $(FLOW_BUILD)/$*/synth_cells.txt; exit $$status
	touch $@

$(FLOW_BUILD)/%/floorplan.done: $(FLOW_BUILD)/%/synth.done $(FLOW_BUILD)/%/stamps/floorplan.sha
	$(call flow_orfs,$*) do-floorplan
	touch $@

$(FLOW_BUILD)/%/place.done: $(FLOW_BUILD)/%/floorplan.done $(FLOW_BUILD)/%/stamps/place.sha
	$(call flow_orfs,$*) do-place
	touch $@

$(FLOW_BUILD)/%/cts.done: $(FLOW_BUILD)/%/place.done $(FLOW_BUILD)/%/stamps/cts.sha
	$(call flow_orfs,$*) do-cts
	touch $@

# The top's second repair on global-route parasitics
# (flow/chert_zsa/grt_timing.tcl) is not run: its reroute packed the gap
# above the header, where the detailed route then held 12,081 markers after
# iteration 1 against 2,325 without it (runs chert_zsa-grt-14 and
# chert_zsa-route-7). What placement's estimate misses is left to the ECO
# round on routed parasitics.
$(FLOW_BUILD)/%/grt.done: $(FLOW_BUILD)/%/cts.done $(FLOW_BUILD)/%/stamps/grt.sha
	$(call flow_orfs,$*) do-grt
	touch $@

# Detailed routing is most of a level's run time. It takes more threads, and
# stops after iteration 8, the ninth: the channel still held 14,000 violations
# in its second iteration after an hour, and what is left goes to the DRC
# record.
FLOW_ROUTE_CORES := 8
FLOW_ROUTE_CORES_zsa_channel := 12
FLOW_ROUTE_CORES_zsa_header  := 12
FLOW_ROUTE_CORES_chert_zsa   := 10
FLOW_ROUTE_ITERATIONS := 8
$(FLOW_BUILD)/%/route.done: $(FLOW_BUILD)/%/grt.done $(FLOW_BUILD)/%/stamps/route.sha
	$(call flow_orfs,$*) NUM_CORES=$(or $(FLOW_ROUTE_CORES_$*),$(FLOW_ROUTE_CORES)) \
	  DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_ITERATIONS) \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# The header's route once ran in saved parts, because on its first placement
# eight iterations took four to six hours (runs zsa_header-route-1 and -2).
# With the SRAM pin edges kept clear and cells padded, it takes the common
# rule above.

$(FLOW_BUILD)/%/final.done: $(FLOW_BUILD)/%/route.done $(FLOW_BUILD)/%/stamps/final.sha
	$(call flow_orfs,$*) do-finish do-gds
	touch $@

# Timing views and abstract of a routed partition, one session a corner
$(FLOW_BUILD)/%/views.done: $(FLOW_BUILD)/%/final.done $(FLOW_BUILD)/%/stamps/views.sha
	mkdir -p $(FLOW_BUILD)/$*/views
	for corner in slow fast typical; do \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner ZSA_VIEW_CORNER=$$corner \
	    ZSA_VIEW_DIR=$(FLOW_BUILD)/$*/views || exit 1; \
	done
	touch $@


# A partition's views come from its last ECO round, the database that its
# own sign-off reads, and the top merges that round's GDS
FLOW_LAYOUT_zsa_channel := eco_fix
FLOW_LAYOUT_zsa_header  := eco_swap

define flow_partition_views
$$(FLOW_BUILD)/$(1)/views.done: $$(FLOW_BUILD)/$(1)/$$(FLOW_LAYOUT_$(1)).done $$(FLOW_BUILD)/$(1)/stamps/views.sha
	mkdir -p $$(FLOW_BUILD)/$(1)/views
	for corner in slow fast typical; do \
	  $$(call flow_orfs,$(1)) FLOW_VARIANT=$$(FLOW_LAYOUT_$(1)) \
	    run RUN_SCRIPT=$$(FLOW_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$$$corner ZSA_VIEW_CORNER=$$$$corner \
	    ZSA_VIEW_DIR=$$(FLOW_BUILD)/$(1)/views || exit 1; \
	done
	touch $$@
endef
$(foreach level,zsa_channel zsa_header,$(eval $(call flow_partition_views,$(level))))


# Views of a partition from its clock-tree database, so that the top can be
# placed before the partition is routed. The routed views replace them.
.PHONY: views-early-%
views-early-%: $(FLOW_BUILD)/%/cts.done
	mkdir -p $(FLOW_BUILD)/$*/views
	for corner in slow fast typical; do \
	  $(call flow_orfs,$*) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_early_$$corner ZSA_VIEW_CORNER=$$corner ZSA_VIEW_STAGE=cts \
	    ZSA_VIEW_DIR=$(FLOW_BUILD)/$*/views || exit 1; \
	done
	touch $(FLOW_BUILD)/$*/views.done

# =============================================================================
# Targets
# =============================================================================

FLOW_STAGES := synth floorplan place cts grt route final

$(foreach stage,$(FLOW_STAGES) views,$(eval .PHONY: channel-$(stage) header-$(stage)))
$(foreach stage,$(FLOW_STAGES) views,$(eval channel-$(stage): $(FLOW_BUILD)/zsa_channel/$(stage).done))
$(foreach stage,$(FLOW_STAGES) views,$(eval header-$(stage): $(FLOW_BUILD)/zsa_header/$(stage).done))
$(foreach stage,$(FLOW_STAGES) views,$(eval .PHONY: top-$(stage)))
$(foreach stage,$(FLOW_STAGES) views,$(eval top-$(stage): $(FLOW_BUILD)/chert_zsa/$(stage).done))

# =============================================================================
# Hand-off
# =============================================================================

# Every level hands off its GDS, abstract LEF, Liberty by corner, final
# netlist, parasitics by corner and constraints by mode, as listed in the
# integration notes. A partition's come from its last ECO round.
FLOW_HANDOFF      ?= $(FLOW_ROOT)/build/handoff
FLOW_HANDOFF_WORK ?= $(FLOW_ROOT)/build/handoff-work

flow_layout         = $(or $(FLOW_LAYOUT_$(1)),base)
flow_layout_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(call flow_layout,$(1))

# The parasitics are sign-off's own extraction of the handed-off database, in
# a run of its own. FLOW_HANDOFF_SIGNOFF_LEVEL can name another run's folder.
flow_handoff_signoff = $(or $(FLOW_HANDOFF_SIGNOFF_$(1)),$(FLOW_BUILD)/$(1)/handoff_signoff)

.PRECIOUS: $(FLOW_BUILD)/%/handoff_parasitics.done

$(FLOW_BUILD)/%/handoff_parasitics.done: $(FLOW_BUILD)/%/views.done $(FLOW_ROOT)/constraints/%.sdc
	cd $(FLOW_ROOT) && signoff run signoff/$*.toml --only parasitics -j $(FLOW_CORES) \
	  --out $(FLOW_BUILD)/$*/handoff_signoff
	for corner in SS TT FF; do test -s $(FLOW_BUILD)/$*/handoff_signoff/parasitics/$$corner.spef || exit 1; done
	touch $@

# Constraints of each mode on the final layout: $(call flow_handoff_sdc,LEVEL)
FLOW_HANDOFF_ARGS_chert_zsa := ZSA_HANDOFF_LIBS='$$(ZSA_SRAM_LIBS)'
flow_handoff_sdc = for mode in func shift; do \
  $(call flow_orfs,$(1),$(FLOW_HANDOFF_WORK)/$(1)) FLOW_VARIANT=$(call flow_layout,$(1)) $(FLOW_HANDOFF_ARGS_$(1)) \
    run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
    ZSA_HANDOFF_MODE=$$mode ZSA_HANDOFF_ODB=$(call flow_layout_results,$(1))/6_final.odb \
    ZSA_HANDOFF_PARASITICS=$(call flow_handoff_signoff,$(1))/parasitics \
    ZSA_HANDOFF_SDC_OUT=$(FLOW_HANDOFF)/$(1)/$(1)_$$mode.sdc || exit 1; \
  test -s $(FLOW_HANDOFF)/$(1)/$(1)_$$mode.sdc || exit 1; \
  done

.PHONY: handoff handoff-views
handoff: channel-views header-views top-views \
  $(foreach level,$(FLOW_LEVELS),$(FLOW_BUILD)/$(level)/handoff_parasitics.done)
	$(MAKE) --no-print-directory -C $(FLOW_ROOT) handoff-views

# Copies and writes the views from what the stages above built, and builds
# nothing itself, so that it can be run on another build's folders. It reads
# FLOW_BUILD and the sign-off runs, and writes only FLOW_HANDOFF and
# FLOW_HANDOFF_WORK.
handoff-views:
	rm -rf $(FLOW_HANDOFF) $(FLOW_HANDOFF_WORK)
	mkdir -p $(foreach level,$(FLOW_LEVELS),$(FLOW_HANDOFF)/$(level))
	$(call flow_handoff_sdc,zsa_channel)
	$(call flow_handoff_sdc,zsa_header)
	$(call flow_handoff_sdc,chert_zsa)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/handoff.py --root $(FLOW_ROOT) --flow-build $(FLOW_BUILD) --out $(FLOW_HANDOFF) \
	  $(foreach level,$(FLOW_LEVELS),--level $(level) $(call flow_layout,$(level)) $(call flow_handoff_signoff,$(level)))

.PHONY: place-all
place-all: channel-place header-place top-place

# Floorplan and scan rules on each placed level
.PHONY: check-floorplan
check-floorplan: place-all
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level zsa_channel --results $(call flow_results,zsa_channel)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level zsa_header --results $(call flow_results,zsa_header)
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level chert_zsa --results $(call flow_results,chert_zsa)

# Top pin table of the integration notes, from the placed top
.PHONY: pin-table
pin-table: $(FLOW_BUILD)/chert_zsa/place.done
	ZSA_PIN_ODB=$(call flow_results,chert_zsa)/3_place.odb ZSA_PIN_TABLE=$(FLOW_ROOT)/doc/pins_chert_zsa.rst \
	  openroad -no_init -exit $(FLOW_ROOT)/flow/common/pin_table.tcl

# Pictures of the placed levels for runs/
.PHONY: pictures
pictures: place-all
	for level in $(FLOW_LEVELS); do \
	  $(FLOW_PYTHON) $(FLOW_ROOT)/flow/common/picture.py $(FLOW_BUILD)/$$level/results/asap7/$$level/base/3_place.odb \
	    $(FLOW_ROOT)/runs/$$level-place.png || exit 1; \
	done

# =============================================================================
# Continuous integration
# =============================================================================

# The channel from a clean start through global placement, in a folder of its
# own, then its constraints, macros and supplies, and its floorplan rules
FLOW_CI         := $(FLOW_BUILD)/ci/zsa_channel
FLOW_CI_RESULTS := $(FLOW_CI)/results/asap7/zsa_channel/base

.PHONY: ci-place ci-floorplan-check
ci-place:
	rm -rf $(FLOW_CI)
	$(call flow_orfs,zsa_channel,$(FLOW_CI)) synth
	$(call flow_orfs,zsa_channel,$(FLOW_CI)) floorplan
	$(call flow_orfs,zsa_channel,$(FLOW_CI)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call flow_orfs,zsa_channel,$(FLOW_CI)) run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/ci_check.tcl \
	  RUN_LOG_NAME_STEM=ci_check ZSA_CHECK_ODB=3_3_place_gp.odb

ci-floorplan-check:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py --level zsa_channel \
	  --results $(FLOW_CI_RESULTS) --odb 3_3_place_gp.odb

# Early sign-off of each level: the channel on what ci-place placed, the
# header on its netlist, and the top on a netlist with the partitions as
# black boxes, since their abstracts need the partitions placed first
FLOW_TOP_EARLY := $(FLOW_BUILD)/chert_zsa_early
FLOW_EARLY_OUT ?= $(FLOW_ROOT)/build/signoff-early

.PHONY: ci-early-zsa_channel ci-early-zsa_header ci-early-chert_zsa top-synth-early
ci-early-zsa_channel:
	signoff run signoff/zsa_channel.toml -j $(FLOW_CORES) --out $(FLOW_EARLY_OUT)/zsa_channel --early $(FLOW_CI_RESULTS)/3_3_place_gp.odb

ci-early-zsa_header: $(FLOW_BUILD)/zsa_header/synth.done
	signoff run signoff/zsa_header.toml -j $(FLOW_CORES) --out $(FLOW_EARLY_OUT)/zsa_header --early $(call flow_results,zsa_header)/1_2_yosys.v

top-synth-early:
	$(call flow_orfs,chert_zsa) WORK_HOME=$(FLOW_TOP_EARLY) ADDITIONAL_LEFS= \
	  ADDITIONAL_LIBS='$$(ZSA_SRAM_LIBS)' SYNTH_BLACKBOXES="zsa_channel zsa_header" \
	  SYNTH_CANONICALIZE_TCL=$(FLOW_ROOT)/flow/common/blackbox_params.tcl \
	  VERILOG_FILES="$(FLOW_RTL_chert_zsa) $(FLOW_RTL_zsa_channel) $(FLOW_RTL_zsa_header)" \
	  clean_synth do-yosys-canonicalize do-yosys

ci-early-chert_zsa: top-synth-early
	signoff run signoff/chert_zsa.toml -j $(FLOW_CORES) --out $(FLOW_EARLY_OUT)/chert_zsa --early $(FLOW_TOP_EARLY)/results/asap7/chert_zsa/base/1_2_yosys.v

# =============================================================================
# ECO
# =============================================================================

# An ECO round repairs a level's routed database in a variant of its own, so
# that the base variant stays as the flow built it. flow/common/eco.tcl writes
# the variant's 6_1_fill.odb, and ORFS's final report and GDS follow from it.
# The round re-routes what the routed stage left with a violation, as listed
# in its router report.
FLOW_ECO_VARIANT     := eco
FLOW_ECO_CLOCK_SLEW  := 50
FLOW_ECO_ARGS_zsa_header := ZSA_ECO_ALLOW_CONGESTION=1 ZSA_ECO_FIX_SPLIT="slew ports" ZSA_ECO_PORT_GROUPS=leaf \
  ZSA_ECO_PORT_OFFSET=nearest
# Sign-off configuration that reads a level's repair rounds: the level's own
# judges its last round and reads the earlier ones by variant
flow_eco_signoff = signoff/$(1).toml

FLOW_ECO_INPUTS = $(call FLOW_FINAL_INPUTS,$(1)) $(FLOW_ROOT)/flow/common/eco.tcl \
  $(FLOW_ROOT)/flow/common/eco_report.tcl

flow_eco_results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_ECO_VARIANT)

.PRECIOUS: $(FLOW_BUILD)/%/stamps/eco.sha $(FLOW_BUILD)/%/eco.done

$(FLOW_BUILD)/%/stamps/eco.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_ECO_INPUTS,$*))

# The clock-slew target is the specification's 60 ps at the typical corner,
# less 10 ps for the estimated wires of the split clock nets
$(FLOW_BUILD)/%/eco.done: $(FLOW_BUILD)/%/final.done $(FLOW_BUILD)/%/stamps/eco.sha
	rm -rf $(call flow_eco_results,$*)
	$(call flow_orfs,$*) FLOW_VARIANT=$(FLOW_ECO_VARIANT) \
	  DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_ITERATIONS) \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ZSA_ECO_BASE=$(call flow_results,$*) ZSA_ECO_CLOCK_SLEW=$(FLOW_ECO_CLOCK_SLEW) \
	  ZSA_ECO_DRC_REPORT=$(FLOW_BUILD)/$*/reports/asap7/$*/base/5_route_drc.rpt $(FLOW_ECO_ARGS_$*)
	test -f $(call flow_eco_results,$*)/6_1_fill.odb
	$(call flow_orfs,$*) FLOW_VARIANT=$(FLOW_ECO_VARIANT) do-6_report do-gds
	touch $@

$(foreach level,channel header top,$(eval .PHONY: $(level)-eco))
channel-eco: $(FLOW_BUILD)/zsa_channel/eco.done
header-eco: $(FLOW_BUILD)/zsa_header/eco.done
top-eco: $(FLOW_BUILD)/chert_zsa/eco.done

# A fix round mends the few misses that sign-off still finds on the ECO
# round. It reads sign-off's own extraction of that round, so its estimate
# differs from sign-off only on the nets that it edits, and writes the
# variant that the ECO sign-off reads.
FLOW_ECO_FIX_VARIANT := eco_fix
FLOW_ECO_FIX_INPUTS = $(call FLOW_ECO_INPUTS,$(1)) $(FLOW_ROOT)/flow/common/eco_fix.tcl

flow_eco_parasitics = $(FLOW_BUILD)/$(1)/eco_signoff/parasitics

.PRECIOUS: $(FLOW_BUILD)/%/stamps/eco_fix.sha $(FLOW_BUILD)/%/eco_fix.done \
  $(FLOW_BUILD)/%/eco_parasitics.done

$(FLOW_BUILD)/%/stamps/eco_fix.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_ECO_FIX_INPUTS,$*))

$(FLOW_BUILD)/%/eco_parasitics.done: $(FLOW_BUILD)/%/eco.done
	cd $(FLOW_ROOT) && signoff run $(call flow_eco_signoff,$*) -D variant=$(FLOW_ECO_VARIANT) --only parasitics \
	  -j $(FLOW_CORES) --out $(FLOW_BUILD)/$*/eco_signoff
	for corner in SS TT FF; do test -s $(call flow_eco_parasitics,$*)/$$corner.spef || exit 1; done
	touch $@

$(FLOW_BUILD)/%/eco_fix.done: $(FLOW_BUILD)/%/eco_parasitics.done $(FLOW_BUILD)/%/stamps/eco_fix.sha
	rm -rf $(FLOW_BUILD)/$*/results/asap7/$*/$(FLOW_ECO_FIX_VARIANT)
	$(call flow_orfs,$*) FLOW_VARIANT=$(FLOW_ECO_FIX_VARIANT) \
	  DETAILED_ROUTE_END_ITERATION=$(FLOW_ROUTE_ITERATIONS) \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_fix.tcl RUN_LOG_NAME_STEM=6_0_eco_fix \
	  ZSA_ECO_BASE=$(call flow_eco_results,$*) ZSA_ECO_PARASITICS=$(call flow_eco_parasitics,$*) \
	  ZSA_ECO_CLOCK_SLEW=$(FLOW_ECO_CLOCK_SLEW) $(FLOW_ECO_ARGS_$*)
	test -f $(FLOW_BUILD)/$*/results/asap7/$*/$(FLOW_ECO_FIX_VARIANT)/6_1_fill.odb
	$(call flow_orfs,$*) FLOW_VARIANT=$(FLOW_ECO_FIX_VARIANT) do-6_report do-gds
	touch $@

.PHONY: channel-eco-fix header-eco-fix
channel-eco-fix: $(FLOW_BUILD)/zsa_channel/eco_fix.done
header-eco-fix: $(FLOW_BUILD)/zsa_header/eco_fix.done

# A swap round gives the cells on the fix round's last failing setup paths
# their SLVT twins, which share their layout. It reads sign-off's extraction
# of the fix round and changes no wire, so its estimate is sign-off's figure.
FLOW_ECO_SWAP_VARIANT := eco_swap
FLOW_ECO_SWAP_INPUTS = $(call FLOW_ECO_FIX_INPUTS,$(1)) $(FLOW_ROOT)/flow/common/eco_swap.tcl

flow_fix_results    = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/$(FLOW_ECO_FIX_VARIANT)
flow_fix_parasitics = $(FLOW_BUILD)/$(1)/eco_fix_signoff/parasitics

.PRECIOUS: $(FLOW_BUILD)/%/stamps/eco_swap.sha $(FLOW_BUILD)/%/eco_swap.done \
  $(FLOW_BUILD)/%/eco_fix_parasitics.done

$(FLOW_BUILD)/%/stamps/eco_swap.sha: flow-always
	$(call flow_stamp,$*,$(call FLOW_ECO_SWAP_INPUTS,$*))

$(FLOW_BUILD)/%/eco_fix_parasitics.done: $(FLOW_BUILD)/%/eco_fix.done
	cd $(FLOW_ROOT) && signoff run $(call flow_eco_signoff,$*) -D variant=$(FLOW_ECO_FIX_VARIANT) --only parasitics \
	  -j $(FLOW_CORES) --out $(FLOW_BUILD)/$*/eco_fix_signoff
	for corner in SS TT FF; do test -s $(call flow_fix_parasitics,$*)/$$corner.spef || exit 1; done
	touch $@

$(FLOW_BUILD)/%/eco_swap.done: $(FLOW_BUILD)/%/eco_fix_parasitics.done $(FLOW_BUILD)/%/stamps/eco_swap.sha
	rm -rf $(FLOW_BUILD)/$*/results/asap7/$*/$(FLOW_ECO_SWAP_VARIANT)
	$(call flow_orfs,$*) FLOW_VARIANT=$(FLOW_ECO_SWAP_VARIANT) \
	  run RUN_SCRIPT=$(FLOW_ROOT)/flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=6_0_eco_swap \
	  ZSA_ECO_BASE=$(call flow_fix_results,$*) ZSA_ECO_PARASITICS=$(call flow_fix_parasitics,$*) \
	  ZSA_ECO_CLOCK_SLEW=$(FLOW_ECO_CLOCK_SLEW)
	test -f $(FLOW_BUILD)/$*/results/asap7/$*/$(FLOW_ECO_SWAP_VARIANT)/6_1_fill.odb
	$(call flow_orfs,$*) FLOW_VARIANT=$(FLOW_ECO_SWAP_VARIANT) do-6_report do-gds
	touch $@

.PHONY: header-eco-swap
header-eco-swap: $(FLOW_BUILD)/zsa_header/eco_swap.done
