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
# step on build/flow/gather_bank/revb first.
ECO_REVB_LEVELS    := gather_bank svd_top
ECO_REVB_HOME      ?= $(BUILD)
ECO_REVB_LIMIT     ?= 300
ECO_REVB_FORCE     ?= 0
eco_revb_dir        = $(ECO_REVB_HOME)/$(1)/revb
eco_revb_inputs     = flow/eco_revb.mk flow/scripts/eco_revb.tcl flow/scripts/eco_count.tcl

# Detailed routing stops after its second round (iteration 1). The routed
# databases keep thousands of markers, which further rounds would work on
# for hours.
ECO_REVB_DROUTE_ITER_gather_bank ?= 1
ECO_REVB_DROUTE_ITER_svd_top     ?= 1

define eco_revb_keys
ECO_REVB_BASE_$(1)  ?= $$(call results,$(1))/6_final.odb
eco_revb_given_$(1) := $$(filter command line,$$(origin ECO_REVB_BASE_$(1)))
eco_revb_needs_$(1) := $$(if $$(eco_revb_given_$(1)),$$(ECO_REVB_BASE_$(1)),$$(call stamp,$(1),final))
eco_revb_synth_key_$(1) := $$(call content_key,$(1) $$(revb_key) $$(synth_key_$(1)),flow/eco_revb.mk)
eco_revb_key_$(1)   := $$(call content_key,$$(eco_revb_synth_key_$(1)) \
                         $$(if $$(eco_revb_given_$(1)),,$$(final_key_$(1))), \
                         $$(eco_revb_inputs) $$(if $$(eco_revb_given_$(1)),$$(ECO_REVB_BASE_$(1))))
endef
$(foreach level,$(ECO_REVB_LEVELS),$(eval $(call eco_revb_keys,$(level))))

# ORFS writes every file of a revision B step into the level's revb folder
eco_revb_orfs = $(call orfs,$(1)) FLOW_VARIANT=revb \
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
$(call eco_revb_dir,$(1))/stamps/synth.$(eco_revb_synth_key_$(1)): $(revb_stamp)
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
	  ECO_DROUTE_ITER=$(ECO_REVB_DROUTE_ITER_$(1)) \
	  ECO_LIMIT=$(ECO_REVB_LIMIT) ECO_FORCE=$(ECO_REVB_FORCE) \
	  $(call eco_revb_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_revb.tcl \
	    RUN_LOG_NAME_STEM=eco_revb
	$(call eco_revb_orfs,$(1)) do-gds
	ECO_BEFORE=$(abspath $(ECO_REVB_BASE_$(1))) \
	  ECO_AFTER=$(abspath $(call eco_revb_dir,$(1)))/6_final.odb ECO_LIMIT=$(ECO_REVB_LIMIT) \
	  $(openroad) flow/scripts/eco_count.tcl | tee $(call eco_revb_dir,$(1))/logs/eco_count.log
	touch $$@
endef
$(foreach level,$(ECO_REVB_LEVELS),$(eval $(call eco_revb_rules,$(level))))
