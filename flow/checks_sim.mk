# ============================================================================
# checks_sim.mk : scan shift, four-state, latency and fairness simulations
# ============================================================================

CHECKS_BUILD := build/checks

.PHONY: check-scan check-four-state check-sim-fails $(addprefix check-scan-,$(LEVELS)) \
        check-latency check-latency-rtl $(addprefix check-latency-,$(LEVELS)) check-fairness

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan_netlist    = $(call results,$(1))/6_final.v
scan_partitions = $(foreach level,$(PARTITIONS),$(level)=$(call scan_netlist,$(level)))

check-scan: $(addprefix check-scan-,$(LEVELS))

# The top runs the partitions as models of their chains, once their own
# netlists have passed
define scan_rules
check-scan-$(1): $(call stamp,$(1),final) $(if $(filter svd_top,$(1)), \
                   $(addprefix check-scan-,$(PARTITIONS)))
	FLOW_HOME=$(FLOW_HOME) $(PIN) flow/checks/scan_shift.sh $(1) $(call scan_netlist,$(1)) \
	  $(CHECKS_BUILD)/scan/$(1) $(if $(filter svd_top,$(1)),$(scan_partitions))
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# ----------------------------------------------------------------------------
# Four-state
# ----------------------------------------------------------------------------
check-four-state:
	FLOW_HOME=$(FLOW_HOME) $(PIN) flow/checks/four_state.sh rtl $(CHECKS_BUILD)/four_state

# ----------------------------------------------------------------------------
# Conflict-free line latency
# ----------------------------------------------------------------------------
latency_netlist = $(call results,$(1))/6_final.v

check-latency: check-latency-rtl $(addprefix check-latency-,$(LEVELS))

check-latency-rtl:
	FLOW_HOME=$(FLOW_HOME) $(PIN) flow/checks/latency.sh rtl $(CHECKS_BUILD)/latency/rtl

# The final netlists are taken as they stand, and the script fails on a
# missing one, so that this target never starts the flow
define latency_rules
check-latency-$(1):
	FLOW_HOME=$(FLOW_HOME) $(PIN) flow/checks/latency.sh rtl $(CHECKS_BUILD)/latency/$(1) \
	  $(1)=$(call latency_netlist,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call latency_rules,$(level))))

# ----------------------------------------------------------------------------
# Bank fairness
# ----------------------------------------------------------------------------
# Revision A's scheduler is the bad input, so the check passes only when
# revision A exceeds the bound and revision B meets it
check-fairness: $(revb_stamp)
	$(PIN) flow/checks/fairness.sh rtl $(REVB)/rtl $(CHECKS_BUILD)/fairness

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A check passes here only by refusing its input with its own failure line,
# so that a crash or a missing tool cannot count as a refusal.
define must_refuse
	if $(2) > $(3) 2>&1; then \
	  echo "check-sim-fails: $(1) passed a bad input"; exit 1; \
	elif grep -q "$(4)" $(3); then \
	  grep "$(4)" $(3) | head -3; \
	  echo "check-sim-fails: $(1) refused the bad input, as it must"; \
	else \
	  tail -20 $(3); echo "check-sim-fails: $(1) did not run"; exit 1; \
	fi
endef

bad_rtl     := $(CHECKS_BUILD)/four_state_bad
bad_scan    := $(CHECKS_BUILD)/scan_bad
bad_netlist := $(bad_scan)/gather_bank_broken.v

check-sim-fails: $(call stamp,gather_bank,final)
	# offs_tlast loses its reset in a copy of the RTL
	rm -rf $(bad_rtl)
	mkdir -p $(bad_rtl)
	cp -r rtl $(bad_rtl)/rtl
	perl -ni -e 'print unless /^\s*offs_tlast\s*<=\s*1.b0;/' $(bad_rtl)/rtl/decode_pack/dp_offset.sv
	! cmp -s rtl/decode_pack/dp_offset.sv $(bad_rtl)/rtl/decode_pack/dp_offset.sv
	$(call must_refuse,four-state,FLOW_HOME=$(FLOW_HOME) $(PIN) flow/checks/four_state.sh $(bad_rtl)/rtl $(bad_rtl), \
	  $(bad_rtl)/run.log,^FOUR-STATE FAIL)

	# One flop of gather_bank's chain 0 shifts from its own QN in a copy of the
	# netlist. The trace must refuse it, and so must the simulation against
	# the chains of the good netlist.
	rm -rf $(bad_scan)
	mkdir -p $(bad_scan)
	BREAK_OUT=$(bad_netlist) $(PIN) tclsh flow/checks/scan_shift.tcl gather_bank \
	  $(call scan_netlist,gather_bank) $(bad_scan)/good_chains.svh
	$(call must_refuse,scan trace,FLOW_HOME=$(FLOW_HOME) $(PIN) flow/checks/scan_shift.sh \
	  gather_bank $(bad_netlist) $(bad_scan)/trace,$(bad_scan)/trace.log,^SCAN FAIL)
	$(call must_refuse,scan simulation,DESCRIPTION=$(bad_scan)/good_chains.svh FLOW_HOME=$(FLOW_HOME) \
	  $(PIN) flow/checks/scan_shift.sh gather_bank $(bad_netlist) $(bad_scan)/simulation, \
	  $(bad_scan)/simulation.log,^SCAN SHIFT FAIL)

	# The stitch's description of the good netlist, one flop short on every chain
	mkdir -p $(bad_scan)/short
	cp $(call scan_netlist,gather_bank) $(bad_scan)/short/6_final.v
	awk '!/^#/ { $$3 -= 1 } { print }' $(call results,gather_bank)/scan_chains.txt \
	  > $(bad_scan)/short/scan_chains.txt
	$(call must_refuse,stitch comparison,$(PIN) tclsh flow/checks/scan_shift.tcl gather_bank \
	  $(bad_scan)/short/6_final.v $(bad_scan)/short/chains.svh,$(bad_scan)/short.log,^SCAN FAIL)
