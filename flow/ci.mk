# ============================================================================
# ci.mk : checks that run on every landing
# ============================================================================

SIGNOFF_JOBS   ?= 4
CI_OUT         := build/signoff/ci

.PHONY: ci ci-bench ci-bench-revb ci-mutants ci-early ci-floorplan synth-svd_top-ci

ci: ci-bench ci-bench-revb ci-mutants ci-early ci-place ci-floorplan check-latency-rtl \
    check-drc-whole-fails

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
# Coverage runs in the bench's invocation, which adds about 45 s a level
# where a separate pass would take 70 s
ci-bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	    --out $(CI_OUT)/bench-$$level || exit 1; \
	done

# Revision B's bench on its patched copy of the sources
ci-bench-revb: revb-sources
	for config in gather_bank.revb svd_top.revb; do \
	  signoff run signoff/$$config.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	    --out $(CI_OUT)/bench-$$config || exit 1; \
	done

# The top's draw covers the modules of every level
ci-mutants:
	signoff run signoff/svd_top.toml --only mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/mutants

# ----------------------------------------------------------------------------
# Constraints of every level
# ----------------------------------------------------------------------------
# CI places decode_pack and gather_bank through global placement. The top is
# judged on its own synthesized netlist, with the partitions as black boxes,
# since their views come from a full placement.
top_ci_home    := $(BUILD)/svd_top_ci
top_ci_netlist := $(top_ci_home)/svd_top_synth.v
top_ci_files    = $(addprefix $(CURDIR)/, rtl/common/svd_pkg.sv rtl/common/svd_sync.sv \
                    rtl/common/svd_reset_sync.sv rtl/common/svd_clock_gate.sv \
                    $(wildcard rtl/macros/*) $(wildcard rtl/gather_bank/*.sv) \
                    $(wildcard rtl/decode_pack/*.sv) $(wildcard rtl/top/*.sv))

synth-svd_top-ci:
	rm -rf $(top_ci_home)
	mkdir -p $(top_ci_home)
	-$(PIN) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/svd_top.mk PROJECT_ROOT=$(CURDIR) \
	  WORK_HOME=$(CURDIR)/$(top_ci_home) NUM_CORES=2 \
	  VERILOG_FILES='$(top_ci_files)' SYNTH_BLACKBOXES='gather_bank decode_pack' \
	  ADDITIONAL_LEFS= ADDITIONAL_LIBS= \
	  'SLOW_LIB_FILES=$$(WC_NLDM_LIB_FILES)' 'FAST_LIB_FILES=$$(BC_NLDM_LIB_FILES)' \
	  DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth \
	  > $(top_ci_home)/synth.log 2>&1
	# The netlist is all CI needs; the database step after it stops on the
	# black boxes, which have no LEF here
	test -s $(top_ci_home)/results/asap7/svd_top/base/1_2_yosys.v || \
	  { tail -20 $(top_ci_home)/synth.log; echo "CI FAIL: top-level synthesis"; exit 1; }
	# The black boxes keep the partitions' local parameters, which a netlist
	# reader refuses on an instance of a cell
	perl -0pe 's/\b(gather_bank|decode_pack) #\(.*?\n\s*\) (u_\w+) \(/$$1 $$2 (/gs' \
	  $(top_ci_home)/results/asap7/svd_top/base/1_2_yosys.v > $(top_ci_netlist)

ci-early: ci-place synth-svd_top-ci $(call stamp,gather_bank,globalplace)
	signoff run signoff/gather_bank.toml -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early-gather_bank \
	  --early $(call results,gather_bank)/3_3_place_gp.odb
	signoff run signoff/decode_pack.toml -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early-decode_pack \
	  --early $(call results,decode_pack)/3_3_place_gp.odb
	signoff run signoff/svd_top.toml -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early-svd_top \
	  --early $(top_ci_netlist)

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the globally placed partitions
# ----------------------------------------------------------------------------
ci-floorplan: $(foreach level,$(PARTITIONS),$(call stamp,$(level),globalplace))
	for level in $(PARTITIONS); do \
	  LEVEL=$$level ODB=$(call results,$$level)/3_3_place_gp.odb CONFIG=flow/$$level.mk \
	    $(openroad) flow/check_floorplan.tcl || exit 1; \
	done
	rm -f $(BUILD)/tests/bad_floorplan_gp.odb
	mkdir -p $(BUILD)/tests
	ODB=$(call results,gather_bank)/3_3_place_gp.odb OUT=$(BUILD)/tests/bad_floorplan_gp.odb \
	  $(openroad) tests/cases/bad_floorplan.tcl
	if LEVEL=gather_bank ODB=$(BUILD)/tests/bad_floorplan_gp.odb CONFIG=flow/gather_bank.mk \
	     $(openroad) flow/check_floorplan.tcl; then \
	  echo "CI FAIL: the floorplan check passed a wrong floorplan"; exit 1; \
	else \
	  echo "ci-floorplan: the check refused the wrong floorplan, as it must"; \
	fi
