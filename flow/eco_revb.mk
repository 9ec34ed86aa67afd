# ============================================================================
# eco_revb.mk : revision B as an ECO on the routed databases
# ============================================================================

# Revision B leaves each level's routed database where it is and writes its
# own under ECO_REVB_HOME/LEVEL/revb. ECO_REVB_BASE_LEVEL names the routed
# database that the ECO starts from, with its 6_final.sdc, 6_final.spef and
# scan_chains.txt beside it. When it is given on the command line, the stage
# keys on that file and no longer waits for the level's final stage.
#
# The top takes the partition views and GDS that svd_top.mk names, which are
# revision A's. Its revision B on the bank's revision B views needs a views
# step on build/flow/gather_bank/revb first. The top's ECO also gives the
# bank master in its database the abstract of the bank's revision B LEF,
# since the bank's ECO can change its obstructions.
ECO_REVB_LEVELS    := gather_bank svd_top
ECO_REVB_HOME      ?= $(BUILD)
ECO_REVB_LIMIT     ?= 300
ECO_REVB_FORCE     ?= 0
eco_revb_dir        = $(ECO_REVB_HOME)/$(1)/revb
eco_revb_inputs     = flow/eco_revb.mk flow/scripts/eco_revb.tcl flow/scripts/eco_recipe.tcl flow/scripts/eco_masters.tcl \
                      flow/scripts/eco_revb_write.tcl flow/scripts/eco_timing.tcl flow/scripts/eco_apply.tcl \
                      flow/scripts/eco_count.tcl $(ECO_REVB_RECIPE_$(1)) $(ECO_REVB_RECIPE_$(1):.tcl=.v)

# Each level's change is a recipe and a patch module in eco/
ECO_REVB_RECIPE_gather_bank := eco/bank_fairness.eco.tcl
ECO_REVB_RECIPE_svd_top     := eco/malformed_views.eco.tcl

# Patch nets longer than this get buffers
ECO_REVB_MAX_WIRE_UM ?= 60

# Detailed routing stops after its second round (iteration 1) in the bank,
# whose routed database keeps thousands of markers that further rounds
# would work on for hours. The top's keeps four, and two rounds left 76
# more around the patch (top-20-revb), so it takes five.
ECO_REVB_DROUTE_ITER_gather_bank ?= 1
ECO_REVB_DROUTE_ITER_svd_top     ?= 4

define eco_revb_keys
ECO_REVB_BASE_$(1)  ?= $$(call results,$(1))/6_final.odb
eco_revb_given_$(1) := $$(filter command line,$$(origin ECO_REVB_BASE_$(1)))
eco_revb_needs_$(1) := $$(if $$(eco_revb_given_$(1)),$$(ECO_REVB_BASE_$(1)),$$(call stamp,$(1),final))
eco_revb_synth_key_$(1) := $$(call content_key,$(1) $$(revb_key) $$(synth_key_$(1)) \
                             $$(if $$(filter svd_top,$(1)),$$(eco_revb_key_gather_bank)),flow/eco_revb.mk)
eco_revb_key_$(1)   := $$(call content_key,$$(eco_revb_synth_key_$(1)) \
                         $$(if $$(eco_revb_given_$(1)),,$$(final_key_$(1))), \
                         $$(call eco_revb_inputs,$(1)) $$(if $$(eco_revb_given_$(1)),$$(ECO_REVB_BASE_$(1))))
endef
$(foreach level,$(ECO_REVB_LEVELS),$(eval $(call eco_revb_keys,$(level))))

# ----------------------------------------------------------------------------
# The bank's revision B views
# ----------------------------------------------------------------------------
# The top of revision B is synthesized, patched and timed on them, one
# corner a session as for revision A
revb_views_dir      := $(call eco_revb_dir,gather_bank)/views
revb_views_key      := $(call content_key,$(eco_revb_key_gather_bank),flow/scripts/views.tcl)
revb_views_stamp    := $(call eco_revb_dir,gather_bank)/stamps/views.$(revb_views_key)

.PHONY: views-revb-gather_bank
views-revb-gather_bank: $(revb_views_stamp)
$(revb_views_stamp): $(call eco_revb_dir,gather_bank)/stamps/eco.$(eco_revb_key_gather_bank)
	rm -f $(call eco_revb_dir,gather_bank)/stamps/views.*
	mkdir -p $(revb_views_dir)
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner ODB=$(abspath $(call eco_revb_dir,gather_bank))/6_final.odb \
	    SPEF=$(abspath $(call eco_revb_dir,gather_bank))/6_final.spef \
	    SDC=$(CURDIR)/flow/sdc/gather_bank.func.sdc OUT=$(abspath $(revb_views_dir)) \
	    $(call eco_revb_orfs,gather_bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	touch $@

# ORFS writes every file of a revision B step into the level's revb folder.
# The top reads the bank's revision B views.
eco_revb_level_vars_gather_bank :=
eco_revb_level_vars_svd_top     := BANK_VIEWS=$(abspath $(revb_views_dir)) \
                                   BANK_GDS=$(abspath $(call eco_revb_dir,gather_bank))/6_final.gds \
                                   ECO_BLOCK_LEFS=$(abspath $(revb_views_dir))/gather_bank.lef
eco_revb_orfs = $(call orfs,$(1)) FLOW_VARIANT=revb $(eco_revb_level_vars_$(1)) \
                  RESULTS_DIR=$(abspath $(call eco_revb_dir,$(1))) \
                  LOG_DIR=$(abspath $(call eco_revb_dir,$(1)))/logs \
                  REPORTS_DIR=$(abspath $(call eco_revb_dir,$(1)))/reports \
                  OBJECTS_DIR=$(abspath $(call eco_revb_dir,$(1)))/objects

# ----------------------------------------------------------------------------
# Stages of each level
# ----------------------------------------------------------------------------
define eco_revb_rules
.PHONY: eco-revb-synth-$(1) eco-revb-$(1)

eco-revb-synth-$(1): $(call eco_revb_dir,$(1))/stamps/synth.$(eco_revb_synth_key_$(1))
$(call eco_revb_dir,$(1))/stamps/synth.$(eco_revb_synth_key_$(1)): $(revb_stamp) \
    $(if $(filter svd_top,$(1)),$(revb_views_stamp))
	rm -rf $(call eco_revb_dir,$(1))/stamps
	mkdir -p $(call eco_revb_dir,$(1))/stamps
	verilog="$$$$($(call orfs,$(1)) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p' \
	  | sed 's|$(CURDIR)/rtl/|$(abspath $(REVB))/rtl/|g')"; \
	  test -n "$$$$verilog" && \
	  $(call eco_revb_orfs,$(1)) DONT_USE_CELLS='$(SYNTH_DONT_USE)' VERILOG_FILES="$$$$verilog" \
	    do-yosys-canonicalize do-yosys
	touch $$@

# The ECO script reads revision B flat, as BLIF, in which each cell keeps
# its instance path
eco-revb-$(1): $(call eco_revb_dir,$(1))/stamps/eco.$(eco_revb_key_$(1))
$(call eco_revb_dir,$(1))/stamps/eco.$(eco_revb_key_$(1)): \
    $(call eco_revb_dir,$(1))/stamps/synth.$(eco_revb_synth_key_$(1)) $(eco_revb_needs_$(1))
	rm -f $(call eco_revb_dir,$(1))/stamps/eco.*
	mkdir -p $(call eco_revb_dir,$(1))/objects $(call eco_revb_dir,$(1))/logs
	TMPDIR=/tmp $(PIN) yosys -q -p "read_verilog $(call eco_revb_dir,$(1))/1_2_yosys.v; \
	  hierarchy -top $(1); setattr -mod -unset keep_hierarchy; \
	  scratchpad -set flatten.separator /; flatten; \
	  write_blif -cname -impltf $(call eco_revb_dir,$(1))/objects/revb_flat.blif"
	ECO_BASE_ODB=$(abspath $(ECO_REVB_BASE_$(1))) \
	  ECO_BLIF=$(abspath $(call eco_revb_dir,$(1)))/objects/revb_flat.blif \
	  ECO_DROUTE_ITER=$(ECO_REVB_DROUTE_ITER_$(1)) ECO_MAX_WIRE_UM=$(ECO_REVB_MAX_WIRE_UM) \
	  ECO_LIMIT=$(ECO_REVB_LIMIT) ECO_FORCE=$(ECO_REVB_FORCE) \
	  ECO_RECIPE=$(CURDIR)/$(ECO_REVB_RECIPE_$(1)) \
	  $(call eco_revb_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_revb.tcl \
	    RUN_LOG_NAME_STEM=eco_revb
	cp $(call eco_revb_dir,$(1))/6_final.odb $(call eco_revb_dir,$(1))/5_3_fillcell.odb
	cp $(call eco_revb_dir,$(1))/6_final.sdc $(call eco_revb_dir,$(1))/5_route.sdc
	$(call eco_revb_orfs,$(1)) $(ECO_SETTINGS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=eco_revb_swaps
	$(call eco_revb_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_apply.tcl \
	  RUN_LOG_NAME_STEM=eco_revb_apply
	$(call eco_revb_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_revb_write.tcl \
	  RUN_LOG_NAME_STEM=eco_revb_write
	$(call eco_revb_orfs,$(1)) do-gds
	ECO_BEFORE=$(abspath $(ECO_REVB_BASE_$(1))) \
	  ECO_AFTER=$(abspath $(call eco_revb_dir,$(1)))/6_final.odb ECO_LIMIT=$(ECO_REVB_LIMIT) \
	  $(openroad) flow/scripts/eco_count.tcl | tee $(call eco_revb_dir,$(1))/logs/eco_count.log
	touch $$@
endef
$(foreach level,$(ECO_REVB_LEVELS),$(eval $(call eco_revb_rules,$(level))))

# ----------------------------------------------------------------------------
# Sign-off of revision B
# ----------------------------------------------------------------------------
# decode_pack is unchanged, so its revision A run serves. The top's run reads
# the bank's revision B report, so it comes after it. As for revision A,
# under make signoff (SIGNOFF_KEEP_GOING) a run that ends in SIGNOFF FAIL
# lets the runs after it go on, and make signoff judges both by their
# verdicts at the end.
.PHONY: signoff-revb signoff-gather_bank.revb signoff-svd_top.revb
signoff-revb: signoff-gather_bank.revb signoff-svd_top.revb check-scan-revb

signoff-gather_bank.revb: $(call eco_revb_dir,gather_bank)/stamps/eco.$(eco_revb_key_gather_bank)
	mkdir -p $(SIGNOFF_OUT)
	start=$$(date +%s); \
	$(signoff_pin) signoff run signoff/gather_bank.revb.toml -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/gather_bank.revb \
	  2>&1 | tee $(SIGNOFF_OUT)/gather_bank.revb.log | tail -n 40; \
	status=$$?; echo "signoff-gather_bank.revb: $$(( ($$(date +%s) - start) / 60 )) min"; \
	$(if $(SIGNOFF_KEEP_GOING),true,exit $$status)

signoff-svd_top.revb: $(call eco_revb_dir,svd_top)/stamps/eco.$(eco_revb_key_svd_top) signoff-gather_bank.revb
	mkdir -p $(SIGNOFF_OUT)
	start=$$(date +%s); \
	$(signoff_pin) signoff run signoff/svd_top.revb.toml --only $(SIGNOFF_ONLY_svd_top) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT)/svd_top.revb \
	  2>&1 | tee $(SIGNOFF_OUT)/svd_top.revb.log | tail -n 40; \
	status=$$?; echo "signoff-svd_top.revb: $$(( ($$(date +%s) - start) / 60 )) min"; \
	$(if $(SIGNOFF_KEEP_GOING),true,exit $$status)

# ----------------------------------------------------------------------------
# Scan shift of revision B
# ----------------------------------------------------------------------------
# The bank and the top from their ECO, decode_pack from revision A
revb_scan_netlist_gather_bank = $(call eco_revb_dir,gather_bank)/6_final.v
revb_scan_netlist_decode_pack = $(call results,decode_pack)/6_final.v
revb_scan_netlist_svd_top     = $(call eco_revb_dir,svd_top)/6_final.v

.PHONY: check-scan-revb
check-scan-revb: $(call eco_revb_dir,gather_bank)/stamps/eco.$(eco_revb_key_gather_bank) \
                 $(call eco_revb_dir,svd_top)/stamps/eco.$(eco_revb_key_svd_top)
	FLOW_HOME=$(FLOW_HOME) $(PIN) flow/checks/scan_shift.sh gather_bank $(revb_scan_netlist_gather_bank) \
	  $(CHECKS_BUILD)/scan_revb/gather_bank
	FLOW_HOME=$(FLOW_HOME) $(PIN) flow/checks/scan_shift.sh decode_pack $(revb_scan_netlist_decode_pack) \
	  $(CHECKS_BUILD)/scan_revb/decode_pack
	FLOW_HOME=$(FLOW_HOME) $(PIN) flow/checks/scan_shift.sh svd_top $(revb_scan_netlist_svd_top) \
	  $(CHECKS_BUILD)/scan_revb/svd_top gather_bank=$(revb_scan_netlist_gather_bank) \
	  decode_pack=$(revb_scan_netlist_decode_pack)
