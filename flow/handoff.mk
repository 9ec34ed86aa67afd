# ============================================================================
# handoff.mk : hand-off views of revisions A and B
# ============================================================================

# Each revision and level gets a folder of its own under HANDOFF/REVISION.
# Revision A comes from the flow's final databases and revision B from the
# ECO's. decode_pack has no revision B change, so revision B takes revision
# A's files for it.
#
# HANDOFF_LAYOUTS=existing takes the final databases as they stand, keyed
# on their content, and does not ask the flow or the ECO for them. The
# layouts of record were built by earlier commits, whose stage keys differ
# from the present scripts'.
HANDOFF          := $(BUILD)/handoff
HANDOFF_LAYOUTS  ?= flow
HANDOFF_CORNERS  := slow typical fast
HANDOFF_MODES    := func shift
handoff_inputs    = flow/handoff.mk flow/scripts/views.tcl flow/scripts/handoff_sdc.tcl \
                    flow/scripts/abstract_m7.tcl $(wildcard flow/sdc/*.sdc)
handoff_files     = 6_final.odb 6_final.gds 6_final.v 6_final.spef 6_final.def scan_chains.txt

handoff_source_A_gather_bank = $(call results,gather_bank)
handoff_source_A_decode_pack = $(call results,decode_pack)
handoff_source_A_svd_top     = $(call results,svd_top)
handoff_source_B_gather_bank = $(call eco_revb_dir,gather_bank)
handoff_source_B_svd_top     = $(call eco_revb_dir,svd_top)

handoff_stage_A = $(call stamp,$(1),final)
handoff_stage_B = $(call eco_revb_dir,$(1))/stamps/eco.$(eco_revb_key_$(1))
handoff_stage_key_A = $(final_key_$(1))
handoff_stage_key_B = $(eco_revb_key_$(1))

handoff_dir   = $(HANDOFF)/$(1)/$(2)
handoff_stamp = $(HANDOFF)/stamps/$(1)-$(2).$(handoff_key_$(1)_$(2))

# ----------------------------------------------------------------------------
# Keys
# ----------------------------------------------------------------------------
# A final database is keyed on its stage key, or with HANDOFF_LAYOUTS=existing
# on the content of its files
define handoff_keys
handoff_existing_$(1)_$(2) := $$(addprefix $$(handoff_source_$(1)_$(2))/,$$(handoff_files))
handoff_needs_$(1)_$(2)    := $$(if $$(filter existing,$$(HANDOFF_LAYOUTS)), \
                                $$(handoff_existing_$(1)_$(2)),$$(call handoff_stage_$(1),$(2)))
handoff_base_key_$(1)_$(2) := $$(if $$(filter existing,$$(HANDOFF_LAYOUTS)), \
                                $$(call content_key,existing,$$(handoff_existing_$(1)_$(2))), \
                                $$(call handoff_stage_key_$(1),$(2)))
endef
$(foreach revision,A B,$(foreach level,gather_bank svd_top,$(eval $(call handoff_keys,$(revision),$(level)))))
$(eval $(call handoff_keys,A,decode_pack))

handoff_key_A_gather_bank := $(call content_key,A $(handoff_base_key_A_gather_bank),$(handoff_inputs))
handoff_key_A_decode_pack := $(call content_key,A $(handoff_base_key_A_decode_pack),$(handoff_inputs))
handoff_key_A_svd_top     := $(call content_key,A $(handoff_base_key_A_svd_top) \
                               $(handoff_key_A_gather_bank) $(handoff_key_A_decode_pack),$(handoff_inputs))
handoff_key_B_gather_bank := $(call content_key,B $(handoff_base_key_B_gather_bank),$(handoff_inputs))
handoff_key_B_decode_pack := $(call content_key,B $(handoff_key_A_decode_pack),$(handoff_inputs))
handoff_key_B_svd_top     := $(call content_key,B $(handoff_base_key_B_svd_top) \
                               $(handoff_key_B_gather_bank) $(handoff_key_B_decode_pack),$(handoff_inputs))

# One ORFS session of a hand-off step, its logs beside the views
handoff_orfs = $(call orfs,$(2)) \
                 RESULTS_DIR=$(abspath $(call handoff_dir,$(1),$(2)))/work \
                 OBJECTS_DIR=$(abspath $(call handoff_dir,$(1),$(2)))/work/objects \
                 REPORTS_DIR=$(abspath $(call handoff_dir,$(1),$(2)))/work/reports \
                 LOG_DIR=$(abspath $(call handoff_dir,$(1),$(2)))/logs

# The top is timed through its partitions' views of the same revision and
# corner
handoff_libs = $(if $(filter svd_top,$(2)),ADDITIONAL_LIBS="$(abspath \
                 $(call handoff_dir,$(1),gather_bank)/gather_bank_$(3).lib \
                 $(call handoff_dir,$(1),decode_pack)/decode_pack_$(3).lib)")

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# GDS, netlist, SPEF and scan chains are the final database's own. LEF and
# Liberty come from views.tcl, one corner a session, and the SDC of each
# mode from handoff_sdc.tcl.
define handoff_level
$(call handoff_stamp,$(1),$(2)): $(handoff_needs_$(1)_$(2)) $(3)
	rm -f $(HANDOFF)/stamps/$(1)-$(2).*
	rm -rf $(call handoff_dir,$(1),$(2))
	mkdir -p $(call handoff_dir,$(1),$(2))/work $(HANDOFF)/stamps
	cp $(handoff_source_$(1)_$(2))/6_final.gds $(call handoff_dir,$(1),$(2))/$(2).gds
	cp $(handoff_source_$(1)_$(2))/6_final.v $(call handoff_dir,$(1),$(2))/$(2).v
	cp $(handoff_source_$(1)_$(2))/6_final.spef $(call handoff_dir,$(1),$(2))/$(2).spef
	cp $(handoff_source_$(1)_$(2))/scan_chains.txt $(call handoff_dir,$(1),$(2))/$(2).scan_chains.txt

	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$$$corner ODB=$(abspath $(handoff_source_$(1)_$(2)))/6_final.odb \
	    SPEF=$(abspath $(handoff_source_$(1)_$(2)))/6_final.spef \
	    SDC=$(CURDIR)/flow/sdc/$(2).func.sdc OUT=$(abspath $(call handoff_dir,$(1),$(2))) \
	    $(call handoff_orfs,$(1),$(2)) $(call handoff_libs,$(1),$(2),$$$$corner) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner || exit 1; \
	done

	for mode in $(HANDOFF_MODES); do \
	  MODE=$$$$mode ODB=$(abspath $(handoff_source_$(1)_$(2)))/6_final.odb \
	    SPEF=$(abspath $(handoff_source_$(1)_$(2)))/6_final.spef \
	    SDC=$(CURDIR)/flow/sdc/$(2).$$$$mode.sdc \
	    OUT=$(abspath $(call handoff_dir,$(1),$(2)))/$(2).$$$$mode.sdc \
	    $(call handoff_orfs,$(1),$(2)) $(call handoff_libs,$(1),$(2),slow) \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$$$mode || exit 1; \
	done
$(if $(filter svd_top,$(2)),$(call handoff_top_extra,$(1)))
	rm -rf $(call handoff_dir,$(1),$(2))/work
	touch $$@
endef

# The top's abstract opens the reserved M7 tracks, and its GDS is merged
# again with the partitions of its own revision, because the ECO streams the
# top with the partition GDS that svd_top.mk names
define handoff_top_extra
	ODB=$(abspath $(handoff_source_$(1)_svd_top))/6_final.odb \
	  LEF=$(abspath $(call handoff_dir,$(1),svd_top))/svd_top.lef \
	  $(call handoff_orfs,$(1),svd_top) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract_m7.tcl \
	  RUN_LOG_NAME_STEM=abstract_m7
	$(if $(filter B,$(1)),$(call handoff_merge,$(1)))
endef

# The platform adds the LEFs of the other threshold flavours to
# ADDITIONAL_LEFS, and a value on the command line replaces them, so they
# are named here again
handoff_flavour_lefs = $(foreach flavour,R SL, \
                         $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

define handoff_merge
	cp $(handoff_source_$(1)_svd_top)/6_final.def $(call handoff_dir,$(1),svd_top)/work/
	$(call handoff_orfs,$(1),svd_top) \
	  ADDITIONAL_LEFS='$(handoff_flavour_lefs) $(abspath $(addprefix $(HANDOFF)/$(1)/, \
	    gather_bank/gather_bank.lef decode_pack/decode_pack.lef))' \
	  ADDITIONAL_GDS='$(abspath $(addprefix $(HANDOFF)/$(1)/, \
	    gather_bank/gather_bank.gds decode_pack/decode_pack.gds))' \
	  do-gds
	mv $(call handoff_dir,$(1),svd_top)/work/6_final.gds $(call handoff_dir,$(1),svd_top)/svd_top.gds
endef

$(eval $(call handoff_level,A,gather_bank))
$(eval $(call handoff_level,A,decode_pack))
$(eval $(call handoff_level,A,svd_top,$(call handoff_stamp,A,gather_bank) $(call handoff_stamp,A,decode_pack)))
$(eval $(call handoff_level,B,gather_bank))
$(eval $(call handoff_level,B,svd_top,$(call handoff_stamp,B,gather_bank) $(call handoff_stamp,B,decode_pack)))

$(call handoff_stamp,B,decode_pack): $(call handoff_stamp,A,decode_pack)
	rm -f $(HANDOFF)/stamps/B-decode_pack.*
	rm -rf $(call handoff_dir,B,decode_pack)
	mkdir -p $(HANDOFF)/B
	cp -r $(call handoff_dir,A,decode_pack) $(call handoff_dir,B,decode_pack)
	touch $@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Each revision ends with the excerpt of its views for the run record. The
# script refuses a missing or empty view, and a LEF whose signal pins differ
# from the netlist's port bits.
.PHONY: handoff handoff-A handoff-B
handoff: handoff-A handoff-B

define handoff_revision
handoff-$(1): $(foreach level,$(LEVELS),$(call handoff_stamp,$(1),$(level)))
	python3 flow/scripts/handoff_excerpt.py $(HANDOFF)/$(1) > $(HANDOFF)/$(1)/excerpt.rst
	@echo "handoff-$(1): views in $(HANDOFF)/$(1), excerpt in $(HANDOFF)/$(1)/excerpt.rst"
endef
$(foreach revision,A B,$(eval $(call handoff_revision,$(revision))))
