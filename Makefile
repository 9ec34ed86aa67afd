# ============================================================================
# Makefile : build, implementation and sign-off targets
# ============================================================================

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -c
.DEFAULT_GOAL  := help

FLOW_HOME      ?= /opt/orfs/flow
NUM_CORES      ?= 8
CPU_SET        ?=
PIN            := $(if $(CPU_SET),taskset -c $(CPU_SET))
BUILD          := build/flow
PARTITIONS     := gather_bank decode_pack
LEVELS         := $(PARTITIONS) svd_top

# The platform sets its own list, so this one goes on make's command line.
# DFFHQx4 has no scan twin, and SDF and ICG cells come from the scan step
# and the RTL.
DONT_USE       := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis maps to LVT and RVT alone. SLVT is left to timing repair, which
# keeps its share of the cells under the specification's 28%.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

# One ORFS run of a level. NUM_CORES_LEVEL and CPU_SET_LEVEL, where given,
# set a level's own thread count and cores, so that levels can run side by
# side (make signoff).
level_cores = $(or $(NUM_CORES_$(1)),$(NUM_CORES))
level_pin   = $(if $(or $(CPU_SET_$(1)),$(CPU_SET)),taskset -c $(or $(CPU_SET_$(1)),$(CPU_SET)))
orfs = $(call level_pin,$(1)) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk PROJECT_ROOT=$(CURDIR) \
         WORK_HOME=$(CURDIR)/$(BUILD)/$(1) NUM_CORES=$(call level_cores,$(1)) \
         DONT_USE_CELLS='$(DONT_USE)'
results = $(BUILD)/$(1)/results/asap7/$(1)/base
openroad = $(PIN) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

include flow/route.mk
include flow/route_gather_bank.mk
include flow/route_svd_top.mk
include flow/droute.mk
include flow/eco.mk
include flow/eco_repair.mk

# Partition views come from the final database and its SPEF. VIEW_STAGE=grt
# or cts (or VIEW_STAGE_PARTITION) writes them from an earlier database with
# estimated parasitics, so that the top can start before the partitions are
# routed. The top is then built again on
# the final views.
VIEW_STAGE     ?= final
$(foreach level,$(PARTITIONS),$(eval VIEW_STAGE_$(level) ?= $(VIEW_STAGE)))
view_files     := final:6_final.odb grt:5_1_grt.odb cts:4_cts.odb
view_database   = $(patsubst $(1):%,%,$(filter $(1):%,$(view_files)))

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# Each stage is keyed on the content of its inputs and of the stage before
# it, and leaves a stamp named by that key. A stage runs again when its key
# has no stamp, and clears the stamps of the stages after it.
content_key = $(shell (echo $(1); cat $(sort $(2)) 2>/dev/null) | sha1sum | cut -c1-16)

synth_inputs_gather_bank = $(wildcard rtl/common/*.sv rtl/macros/*.sv rtl/gather_bank/*.sv) \
                           flow/synth.mk flow/gather_bank.mk flow/sdc/gather_bank.func.sdc
synth_inputs_decode_pack = $(wildcard rtl/common/*.sv rtl/macros/*.sv rtl/decode_pack/*.sv) \
                           flow/synth.mk flow/decode_pack.mk flow/sdc/decode_pack.func.sdc
synth_inputs_svd_top     = $(wildcard rtl/common/*.sv rtl/top/*.sv) \
                           flow/synth.mk flow/svd_top.mk flow/sdc/svd_top.func.sdc
floorplan_inputs         = flow/backend.mk \
                           $(addprefix flow/scripts/, plan.tcl size.tcl scan_flops.tcl \
                             macros.tcl tapcell.tcl fastroute.tcl)
floorplan_inputs_gather_bank = flow/scripts/macros_gather_bank.tcl flow/scripts/pdn_partition.tcl
floorplan_inputs_decode_pack = flow/scripts/macros_decode_pack.tcl flow/scripts/pdn_partition.tcl
floorplan_inputs_svd_top     = $(addprefix flow/scripts/, macros_svd_top.tcl pdn_top.tcl \
                                 plan_svd_top.tcl size_svd_top.tcl)
place_inputs             = flow/scripts/pins.tcl flow/scripts/place_repair.tcl \
                           flow/scripts/supply_connect.tcl
place_inputs_svd_top     = flow/scripts/side_split.tcl
cts_inputs               = flow/clock_route.mk $(addprefix flow/scripts/, scan_stitch.tcl \
                             cts_prepare.tcl cts_finish.tcl port_skew.tcl)
grt_inputs               = flow/route.mk
grt_inputs_gather_bank   = flow/route_gather_bank.mk flow/scripts/grt_congested.tcl
grt_inputs_svd_top       = flow/route_svd_top.mk flow/scripts/grt_congested.tcl
route_inputs             = flow/droute.mk
route_inputs_svd_top     = flow/route_svd_top.mk
eco_inputs               = flow/eco.mk flow/scripts/eco_timing.tcl flow/scripts/eco_apply.tcl
eco_inputs_svd_top       = flow/eco_repair.mk flow/scripts/eco_repair.tcl
final_inputs             = flow/scripts/final_rc.tcl

STAGES := synth floorplan globalplace place cts grt route eco final

define level_keys
synth_key_$(1)       := $$(call content_key,$$(synth_views_$(1)),$$(synth_inputs_$(1)))
floorplan_key_$(1)   := $$(call content_key,$$(synth_key_$(1)),$$(floorplan_inputs) \
                          $$(floorplan_inputs_$(1)))
globalplace_key_$(1) := $$(call content_key,$$(floorplan_key_$(1)),$$(place_inputs) \
                          $$(place_inputs_$(1)) flow/scripts/pins_$(1).tcl)
place_key_$(1)       := $$(globalplace_key_$(1))
cts_key_$(1)         := $$(call content_key,$$(place_key_$(1)),$$(cts_inputs))
grt_key_$(1)         := $$(call content_key,$$(cts_key_$(1)),$$(grt_inputs) $$(grt_inputs_$(1)))
route_key_$(1)       := $$(call content_key,$$(grt_key_$(1)),$$(route_inputs) $$(route_inputs_$(1)))
eco_key_$(1)         := $$(call content_key,$$(route_key_$(1)),$$(eco_inputs) $$(eco_inputs_$(1)))
final_key_$(1)       := $$(call content_key,$$(eco_key_$(1)),$$(final_inputs))
views_key_$(1)       := $$(call content_key,$$($$(VIEW_STAGE_$(1))_key_$(1)),flow/scripts/views.tcl)
endef
$(foreach level,$(PARTITIONS),$(eval $(call level_keys,$(level))))

# The top is synthesized on the partitions' views, so their keys are its inputs.
# VIEW_STAGE=existing takes the views as they stand, keyed on their content.
synth_views_svd_top      = $(if $(filter existing,$(VIEW_STAGE)), \
                             $(call content_key,views,$(wildcard $(BUILD)/*/views/*.lib $(BUILD)/*/views/*.lef)), \
                             $(views_key_gather_bank) $(views_key_decode_pack))
$(eval $(call level_keys,svd_top))

stamp = $(BUILD)/$(1)/stamps/$(2).$($(2)_key_$(1))

# Clear the stamps of a stage and of every stage after it
define clear_stamps
	mkdir -p $(BUILD)/$(1)/stamps
	rm -f $(foreach stage,$(wordlist $(2),$(words $(STAGES)),$(STAGES)),$(BUILD)/$(1)/stamps/$(stage).*)
endef

# ----------------------------------------------------------------------------
# Stages of every level
# ----------------------------------------------------------------------------
define level_rules
.PHONY: synth-$(1) floorplan-$(1) globalplace-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) \
        eco-$(1) final-$(1) views-$(1) early-$(1) early-synth-$(1) report-$(1)

synth-$(1): $(call stamp,$(1),synth)
$(call stamp,$(1),synth): $(synth_needs_$(1))
	$(call clear_stamps,$(1),1)
	$(call orfs,$(1)) DONT_USE_CELLS='$(SYNTH_DONT_USE)' clean_synth synth
	grep -A40 "=== design hierarchy ===" $(BUILD)/$(1)/reports/asap7/$(1)/base/synth_stat.txt \
	  | grep -m1 -i "cells" || true
	touch $$@

floorplan-$(1): $(call stamp,$(1),floorplan)
$(call stamp,$(1),floorplan): $(call stamp,$(1),synth)
	$(call clear_stamps,$(1),2)
	DESIGN_NAME=$(1) SYNTH_ODB=$(call results,$(1))/1_synth.odb SIZE_FILE=$(BUILD)/$(1)/size.mk \
	  $(openroad) flow/scripts/size.tcl
	$(call orfs,$(1)) do-floorplan
	touch $$@

globalplace-$(1): $(call stamp,$(1),globalplace)
$(call stamp,$(1),globalplace): $(call stamp,$(1),floorplan)
	$(call clear_stamps,$(1),3)
	$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $$@

place-$(1): $(call stamp,$(1),place)
$(call stamp,$(1),place): $(call stamp,$(1),globalplace)
	$(call clear_stamps,$(1),4)
	$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $$@

cts-$(1): $(call stamp,$(1),cts)
$(call stamp,$(1),cts): $(call stamp,$(1),place)
	$(call clear_stamps,$(1),5)
	$(call orfs,$(1)) clean_cts do-cts
	touch $$@

grt-$(1): $(call stamp,$(1),grt)
$(call stamp,$(1),grt): $(call stamp,$(1),cts)
	$(call clear_stamps,$(1),6)
	$(call orfs,$(1)) clean_route
	$(if $(GRT_SCRIPT_$(1)), \
	  $(call orfs,$(1)) GLOBAL_ROUTE_ARGS='$(or $(GLOBAL_ROUTE_ARGS_$(1)),$(GLOBAL_ROUTE_ARGS))' \
	    CLOCK_NDR='$(CLOCK_NDR_$(1))' GRT_LAYER_ADJUSTMENTS='$(GRT_LAYER_ADJUSTMENTS_$(1))' \
	    run RUN_SCRIPT=$(CURDIR)/$(GRT_SCRIPT_$(1)) \
	    RUN_LOG_NAME_STEM=5_1_grt, \
	  $(call orfs,$(1)) GLOBAL_ROUTE_ARGS='$(or $(GLOBAL_ROUTE_ARGS_$(1)),$(GLOBAL_ROUTE_ARGS))' do-5_1_grt)
	touch $$@

route-$(1): $(call stamp,$(1),route)
$(call stamp,$(1),route): $(call stamp,$(1),grt)
	$(call clear_stamps,$(1),7)
	$(call orfs,$(1)) $(DROUTE_SETTINGS_$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

eco-$(1): $(call stamp,$(1),eco)
$(call stamp,$(1),eco): $(call stamp,$(1),route)
	$(call clear_stamps,$(1),8)
	$(call orfs,$(1)) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco
	$(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply
	$(if $(filter $(1),$(ECO_REPAIR_LEVELS)), \
	  $(call orfs,$(1)) $(ECO_REPAIR_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_repair.tcl \
	    RUN_LOG_NAME_STEM=5_6_eco_repair)
	touch $$@

final-$(1): $(call stamp,$(1),final)
$(call stamp,$(1),final): $(call stamp,$(1),eco)
	$(call clear_stamps,$(1),9)
	$(call orfs,$(1)) do-finish do-gds
	touch $$@

early-$(1): $(call stamp,$(1),place)
	$(PIN) signoff run signoff/$(1).toml --early $(call results,$(1))/3_place.odb

early-synth-$(1): $(call stamp,$(1),synth)
	$(PIN) signoff run signoff/$(1).toml --early $(call results,$(1))/1_2_yosys.v

views-$(1): $(call stamp,$(1),views)
$(call stamp,$(1),views): $(call stamp,$(1),$(VIEW_STAGE_$(1))) flow/scripts/views.tcl
	rm -f $(BUILD)/$(1)/stamps/views.*
	mkdir -p $(BUILD)/$(1)/views
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$$$corner ODB=$(CURDIR)/$(call results,$(1))/$(call view_database,$(VIEW_STAGE_$(1))) \
	    $(if $(filter final,$(VIEW_STAGE_$(1))),SPEF=$(CURDIR)/$(call results,$(1))/6_final.spef) \
	    SDC=$(CURDIR)/flow/sdc/$(1).func.sdc OUT=$(CURDIR)/$(BUILD)/$(1)/views \
	    $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$$$corner || exit 1; \
	done
	touch $$@

report-$(1): $(call stamp,$(1),place)
	mkdir -p $(BUILD)/$(1)/reports/placed
	ODB=$(CURDIR)/$(call results,$(1))/3_place.odb SDC=$(CURDIR)/flow/sdc/$(1).func.sdc \
	  OUT=$(CURDIR)/$(BUILD)/$(1)/reports/placed \
	  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place | tee $(BUILD)/$(1)/reports/placed/report.log
	ODB=$(call results,$(1))/3_place.odb PICTURE=runs/$(1)_placed.png QT_QPA_PLATFORM=offscreen \
	  $(PIN) openroad -no_init -no_splash -exit flow/scripts/picture.tcl
endef
synth_needs_svd_top := $(if $(filter existing,$(VIEW_STAGE)),, \
                         $(foreach level,$(PARTITIONS),$(call stamp,$(level),views)))
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# decode_pack through global placement, held to its constraints, macros
# and supplies
.PHONY: ci-place
ci-place: $(call stamp,decode_pack,globalplace)
	mkdir -p $(BUILD)/decode_pack/ci
	ODB=$(CURDIR)/$(call results,decode_pack)/3_3_place_gp.odb \
	  SDC=$(CURDIR)/flow/sdc/decode_pack.func.sdc OUT=$(CURDIR)/$(BUILD)/decode_pack/ci \
	  $(call orfs,decode_pack) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_place.tcl \
	  RUN_LOG_NAME_STEM=ci_place

# ----------------------------------------------------------------------------
# Floorplan targets
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(foreach level,$(LEVELS),$(call stamp,$(level),place))
	for level in $(LEVELS); do \
	  LEVEL=$$level ODB=$(call results,$$level)/3_place.odb CONFIG=flow/$$level.mk \
	    $(openroad) flow/check_floorplan.tcl || exit 1; \
	done

# A deliberately wrong floorplan that the check must refuse
check-floorplan-fails: $(call stamp,gather_bank,place)
	rm -f $(BUILD)/tests/bad_floorplan.odb
	mkdir -p $(BUILD)/tests
	ODB=$(call results,gather_bank)/3_place.odb OUT=$(BUILD)/tests/bad_floorplan.odb \
	  $(openroad) tests/cases/bad_floorplan.tcl
	if LEVEL=gather_bank ODB=$(BUILD)/tests/bad_floorplan.odb CONFIG=flow/gather_bank.mk \
	     $(openroad) flow/check_floorplan.tcl; then \
	  echo "check-floorplan-fails: the check passed a wrong floorplan"; exit 1; \
	else \
	  echo "check-floorplan-fails: the check refused the wrong floorplan, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, both revisions and their views,
# then the command at every level and the project's own checks. A failure of
# one is reported at the end, so that every check runs.
#
# The steps run side by side (SIGNOFF_MAKE_JOBS), each level on its own
# cores (SIGNOFF_PLACEMENT, for this 15-core machine; give
# SIGNOFF_PLACEMENT= elsewhere): decode_pack on cores 0 to 7 and the bank
# on 8 to 14, each on 8 threads, then the top on 0 to 7, and the sign-off
# runs on 8 to 14. The top's lvs check needs all of the machine's memory
# (signoff/pending), so it runs last, alone, in a run of its own; the top's
# other checks run in the level's main run. Revision B's top leaves lvs out
# for the same reason (signoff/pending). The wall time of each part is
# printed at its end.
SIGNOFF_OUT       := build/signoff
SIGNOFF_MAKE_JOBS ?= 4
SIGNOFF_PLACEMENT ?= CPU_SET_decode_pack=0-7 CPU_SET_gather_bank=8-14 CPU_SET_svd_top=0-7 \
                     SIGNOFF_CPU_SET=8-14
SIGNOFF_CPU_SET   ?=
signoff_pin        = $(if $(SIGNOFF_CPU_SET),taskset -c $(SIGNOFF_CPU_SET))
# Every check of a block but lvs
SIGNOFF_NO_LVS    := lock,design,bench,coverage,mutants,gatesim,size,equiv,rtl,structure,crossings, \
                     frozen,placement,macros,grid,routing,antenna,power,ir,drc,corners,parasitics, \
                     slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record
SIGNOFF_ONLY_svd_top := $(subst $(eval) ,,$(SIGNOFF_NO_LVS))

.PHONY: signoff signoff-run signoff-checks signoff-svd_top-lvs
# Each sign-off run is judged by its verdict, the last SIGNOFF line of its
# log. Only SIGNOFF PASS is signed off: OPEN and PARTIAL exit 0 from the
# command, so the exit status alone does not tell. The top's main run leaves
# lvs out and its lvs run takes lvs alone, so both are PARTIAL and the top
# is not signed off while that split stands (signoff/pending).
SIGNOFF_RUNS      := gather_bank decode_pack svd_top svd_top.lvs gather_bank.revb svd_top.revb
signoff_verdict    = awk '/^SIGNOFF [A-Z]+/ {verdict = $$1 " " $$2} END {print verdict}' $(SIGNOFF_OUT)/$(1).log 2>/dev/null
signoff:
	start=$$(date +%s); status=0; \
	rm -f $(foreach run,$(SIGNOFF_RUNS),$(SIGNOFF_OUT)/$(run).log); \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_MAKE_JOBS) $(SIGNOFF_PLACEMENT) SIGNOFF_KEEP_GOING=1 \
	  signoff-run || status=1; \
	echo "signoff: all but the top's lvs took $$(( ($$(date +%s) - start) / 60 )) min (status $$status)"; \
	$(MAKE) --no-print-directory $(SIGNOFF_PLACEMENT) signoff-svd_top-lvs || status=1; \
	echo "signoff: the whole took $$(( ($$(date +%s) - start) / 60 )) min (status $$status)"; \
	missed=""; \
	for run in $(SIGNOFF_RUNS); do \
	  verdict=$$($(call signoff_verdict,$$run)); \
	  echo "signoff: $$run: $${verdict:-no verdict (the run did not end)}"; \
	  test "$$verdict" = "SIGNOFF PASS" || missed="$$missed $$run"; \
	done; \
	if [ -n "$$missed" ]; then \
	  echo "signoff: NOT SIGNED OFF: no SIGNOFF PASS from$$missed"; status=1; \
	elif [ $$status -ne 0 ]; then \
	  echo "signoff: NOT SIGNED OFF: a step other than the sign-off runs failed"; \
	else \
	  echo "signoff: every run SIGNOFF PASS"; \
	fi; \
	exit $$status

signoff-run: handoff $(foreach level,$(LEVELS),signoff-$(level)) signoff-revb check-scan \
             signoff-checks signoff-drc-whole check-fairness

# The checks that take the final layouts as they stand, once they are built
signoff-checks: $(foreach level,$(LEVELS),$(call stamp,$(level),final))
	$(MAKE) --no-print-directory -k check-four-state check-flat-timing check-final check-latency

# The top's levels check reads the partitions' whole runs, so they come
# first. Under make signoff (SIGNOFF_KEEP_GOING) a run that ends in SIGNOFF
# FAIL lets the runs after it go on, and make signoff judges every run by
# its verdict at the end.
define signoff_rule
.PHONY: signoff-$(1)
signoff-$(1): $(call stamp,$(1),final) $(if $(filter svd_top,$(1)),$(addprefix signoff-,$(PARTITIONS)))
	mkdir -p $(SIGNOFF_OUT)
	start=$$$$(date +%s); \
	$$(signoff_pin) signoff run signoff/$(1).toml $(if $(SIGNOFF_ONLY_$(1)),--only $(SIGNOFF_ONLY_$(1))) \
	  -j $$(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/$(1) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log | tail -n 40; \
	status=$$$$?; echo "signoff-$(1): $$$$(( ($$$$(date +%s) - start) / 60 )) min"; \
	$$(if $$(SIGNOFF_KEEP_GOING),true,exit $$$$status)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

signoff-svd_top-lvs: $(call stamp,svd_top,final)
	mkdir -p $(SIGNOFF_OUT)
	start=$$(date +%s); \
	signoff run signoff/svd_top.toml --only lvs -j 1 --out $(SIGNOFF_OUT)/svd_top.lvs 2>&1 \
	  | tee $(SIGNOFF_OUT)/svd_top.lvs.log | tail -n 20; \
	status=$$?; echo "signoff-svd_top-lvs: $$(( ($$(date +%s) - start) / 60 )) min"; exit $$status

.PHONY: help
help:
	@echo "targets: synth-LEVEL floorplan-LEVEL globalplace-LEVEL place-LEVEL early-LEVEL"
	@echo "         report-LEVEL ci-place check-floorplan check-floorplan-fails"
	@echo "         early-synth-LEVEL views-PARTITION cts-LEVEL grt-LEVEL route-LEVEL eco-LEVEL final-LEVEL"
	@echo "         handoff handoff-A handoff-B signoff signoff-LEVEL"
	@echo "levels:  $(LEVELS)"
include flow/ci.mk
include flow/revision_b.mk
include flow/eco_revb.mk
# Revision B's top is synthesized on the partitions' views, as revision A's
$(call eco_revb_dir,svd_top)/stamps/synth.$(eco_revb_synth_key_svd_top): $(synth_needs_svd_top)
include flow/handoff.mk
-include flow/checks_sim.mk
-include flow/checks_layout.mk
include model/murphi/model.mk
