# ============================================================================
# checks_layout.mk : flat timing and targets of the final layout
# ============================================================================

LAYOUT_CHECKS  := build/checks_layout
FLAT_SESSIONS  := func.slow func.fast shift.slow shift.fast

# Netlist and SPEF of a level; FLAT_VIEWS names a folder of LEVEL.v and
# LEVEL.spef to time other views than the final ones
FLAT_VIEWS     ?=
flat_view       = $(if $(FLAT_VIEWS),$(FLAT_VIEWS)/$(1).$(2),$(call results,$(1))/6_final.$(2))
flat_files      = FLOW_HOME=$(FLOW_HOME) \
                  $(foreach level,$(LEVELS),NETLIST_$(level)=$(call flat_view,$(level),v) \
                    SPEF_$(level)=$(call flat_view,$(level),spef))
flat_sta        = $(PIN) sta -no_init -no_splash -threads 1 -exit flow/checks/flat_timing.tcl

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session for each mode and corner, all four at once on a thread each
.PHONY: check-flat-timing check-flat-timing-fails
check-flat-timing:
	mkdir -p $(LAYOUT_CHECKS)/flat
	pids=""; \
	for session in $(FLAT_SESSIONS); do \
	  MODE=$${session%.*} CORNER=$${session#*.} $(flat_files) $(flat_sta) \
	    > $(LAYOUT_CHECKS)/flat/$$session.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $(FLAT_SESSIONS); do \
	  grep -h "^FLAT" $(LAYOUT_CHECKS)/flat/$$session.log || echo "FLAT FAIL $$session: no verdict"; \
	done; \
	exit $$status

# The check must refuse a missing SPEF, a SPEF that lacks the wires of
# 500 nets, a clock tightened past the design's reach, a clock gate cut
# from its clock, and one whose scan enable stays held. Each run starts
# from the complete set of files.
check-flat-timing-fails:
	mkdir -p $(LAYOUT_CHECKS)/flat_fails
	for level in $(LEVELS); do \
	  test -f $(call flat_view,$$level,v) && test -f $(call flat_view,$$level,spef) || \
	    { echo "check-flat-timing-fails: views of $$level missing"; exit 1; }; \
	done
	if MODE=func CORNER=slow $(flat_files) SPEF_decode_pack=$(LAYOUT_CHECKS)/flat_fails/missing.spef \
	     $(flat_sta) > $(LAYOUT_CHECKS)/flat_fails/missing_spef.log 2>&1; then \
	  echo "check-flat-timing-fails: a missing SPEF passed"; exit 1; \
	fi
	grep "FLAT FAIL .*missing .*missing.spef" $(LAYOUT_CHECKS)/flat_fails/missing_spef.log
	awk '/^\*D_NET/ { count++; skip = (count <= 500) } !skip { print } /^\*END/ { skip = 0 }' \
	  $(call flat_view,decode_pack,spef) > $(LAYOUT_CHECKS)/flat_fails/short.spef
	if MODE=func CORNER=slow $(flat_files) SPEF_decode_pack=$(LAYOUT_CHECKS)/flat_fails/short.spef \
	     $(flat_sta) > $(LAYOUT_CHECKS)/flat_fails/short_spef.log 2>&1; then \
	  echo "check-flat-timing-fails: a SPEF without 500 nets passed"; exit 1; \
	fi
	grep "FLAT FAIL .*drivers with loads but no parasitics" $(LAYOUT_CHECKS)/flat_fails/short_spef.log
	sed 's/-name clk     -period 1000 /-name clk     -period 700 /' flow/sdc/svd_top.func.sdc \
	  > $(LAYOUT_CHECKS)/flat_fails/svd_top.tight.sdc
	grep -q -- "-period 700 " $(LAYOUT_CHECKS)/flat_fails/svd_top.tight.sdc
	if MODE=func CORNER=slow SDC=$(LAYOUT_CHECKS)/flat_fails/svd_top.tight.sdc $(flat_files) \
	     $(flat_sta) > $(LAYOUT_CHECKS)/flat_fails/tight_clock.log 2>&1; then \
	  echo "check-flat-timing-fails: a 700 ps clock passed"; exit 1; \
	fi
	grep "FLAT FAIL .*setup slack" $(LAYOUT_CHECKS)/flat_fails/tight_clock.log
	cat flow/sdc/svd_top.shift.sdc > $(LAYOUT_CHECKS)/flat_fails/svd_top.cut_gate.sdc
	echo "set_disable_timing -from CLK -to GCLK [get_cells u_bank0/u_dma_gate/u_icg]" \
	  >> $(LAYOUT_CHECKS)/flat_fails/svd_top.cut_gate.sdc
	if MODE=shift CORNER=slow SDC=$(LAYOUT_CHECKS)/flat_fails/svd_top.cut_gate.sdc $(flat_files) \
	     $(flat_sta) > $(LAYOUT_CHECKS)/flat_fails/cut_gate.log 2>&1; then \
	  echo "check-flat-timing-fails: a clock gate cut from its clock passed"; exit 1; \
	fi
	grep "FLAT FAIL .*registers of u_bank0 have no clock arrival" $(LAYOUT_CHECKS)/flat_fails/cut_gate.log
	cat flow/sdc/svd_top.shift.sdc > $(LAYOUT_CHECKS)/flat_fails/svd_top.pinned_gate.sdc
	echo "set_case_analysis 1 [get_pins u_bank0/u_dma_gate/u_icg/SE]" \
	  >> $(LAYOUT_CHECKS)/flat_fails/svd_top.pinned_gate.sdc
	if MODE=shift CORNER=slow SDC=$(LAYOUT_CHECKS)/flat_fails/svd_top.pinned_gate.sdc $(flat_files) \
	     $(flat_sta) > $(LAYOUT_CHECKS)/flat_fails/pinned_gate.log 2>&1; then \
	  echo "check-flat-timing-fails: a clock gate held by its scan enable passed"; exit 1; \
	fi
	grep "FLAT FAIL .*u_bank0/u_dma_gate/u_icg/SE is still held constant" \
	  $(LAYOUT_CHECKS)/flat_fails/pinned_gate.log
	echo "check-flat-timing-fails: all five bad inputs were refused, as they must be"

# ----------------------------------------------------------------------------
# Targets of the final layout
# ----------------------------------------------------------------------------
# The floorplan check on the routed database, then the SLVT share; both
# run, so that one report holds every miss
define final_rules
.PHONY: check-final-$(1)
check-final-$(1):
	test -f $(call results,$(1))/6_final.odb || \
	  { echo "CHECK FAIL $(1): $(call results,$(1))/6_final.odb missing"; exit 1; }
	status=0; \
	LEVEL=$(1) ODB=$(call results,$(1))/6_final.odb CONFIG=flow/$(1).mk \
	  $(openroad) flow/check_floorplan.tcl || status=1; \
	LEVEL=$(1) $(foreach level,$(LEVELS),ODB_$(level)=$(call results,$(level))/6_final.odb) \
	  $(openroad) flow/checks/final_targets.tcl || status=1; \
	exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

.PHONY: check-final
check-final:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory check-final-$$level || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# The kit's rules over the whole die
# ----------------------------------------------------------------------------
# The sign-off's drc check reads a sample of 10 um windows of a large die,
# and the flow's deck drops M1 to M3 spacing faults between long edges that
# end at short ones. check-drc-whole runs the flow's deck and the project's
# short-edge deck on each final GDS of both revisions, whole
# (flow/checks/drc_whole.py); each writes its counts and places to
# build/checks_layout/drc/NAME/summary.txt.
DRC_WHOLE_GDS := gather_bank=$(call results,gather_bank)/6_final.gds \
                 decode_pack=$(call results,decode_pack)/6_final.gds \
                 svd_top=$(call results,svd_top)/6_final.gds \
                 gather_bank.revb=$(call eco_revb_dir,gather_bank)/6_final.gds \
                 svd_top.revb=$(call eco_revb_dir,svd_top)/6_final.gds
DRC_WHOLE_TIMEOUT ?= 60
DRC_WHOLE_JOBS    ?= 4
drc_whole_names := $(foreach pair,$(DRC_WHOLE_GDS),$(firstword $(subst =, ,$(pair))))
drc_whole_gds    = $(patsubst $(1)=%,%,$(filter $(1)=%,$(DRC_WHOLE_GDS)))

.PHONY: check-drc-whole check-drc-whole-fails drc-stock-rules $(addprefix check-drc-whole-,$(drc_whole_names))
define drc_whole_rule
check-drc-whole-$(1):
	$(PIN) python3 flow/checks/drc_whole.py --label $(1) --gds $(call drc_whole_gds,$(1)) \
	  --out $(LAYOUT_CHECKS)/drc/$(1) --timeout $(DRC_WHOLE_TIMEOUT)
endef
$(foreach name,$(drc_whole_names),$(eval $(call drc_whole_rule,$(name))))

check-drc-whole:
	status=0; \
	for name in $(drc_whole_names); do \
	  $(MAKE) --no-print-directory check-drc-whole-$$name || status=1; \
	done; \
	exit $$status

# The check must refuse a layout with an M1, an M2 and an M3 gap of 15 nm
# between long sides (which the flow's deck does not mark) and an M6 bend,
# and a GDS that is not there, and must pass the same shapes at 18 nm
check-drc-whole-fails:
	rm -rf $(LAYOUT_CHECKS)/drc_fails
	mkdir -p $(LAYOUT_CHECKS)/drc_fails
	klayout -b -r tests/cases/drc_cases.py -rd folder=$(LAYOUT_CHECKS)/drc_fails
	test -s $(LAYOUT_CHECKS)/drc_fails/drc_bad.gds && test -s $(LAYOUT_CHECKS)/drc_fails/drc_good.gds
	status=0; python3 flow/checks/drc_whole.py --label bad --gds $(LAYOUT_CHECKS)/drc_fails/drc_bad.gds \
	  --out $(LAYOUT_CHECKS)/drc_fails/bad > $(LAYOUT_CHECKS)/drc_fails/bad.txt || status=$$?; \
	cat $(LAYOUT_CHECKS)/drc_fails/bad.txt; \
	test $$status -eq 1 || { echo "check-drc-whole-fails: the bad layout gave exit $$status, not 1"; exit 1; }
	for rule in "own/M1.S.1 2" "own/M2.S.1 1" "own/M3.S.1 1" "M6.AUX.3 1"; do \
	  grep -q "judged: $$rule markers" $(LAYOUT_CHECKS)/drc_fails/bad.txt || \
	    { echo "check-drc-whole-fails: not marked as many times in the bad layout: $$rule"; exit 1; }; \
	done
	status=0; python3 flow/checks/drc_whole.py --label missing --gds $(LAYOUT_CHECKS)/drc_fails/none.gds \
	  --out $(LAYOUT_CHECKS)/drc_fails/missing || status=$$?; \
	test $$status -eq 2 || { echo "check-drc-whole-fails: a missing GDS gave exit $$status, not 2"; exit 1; }
	python3 flow/checks/drc_whole.py --label good --gds $(LAYOUT_CHECKS)/drc_fails/drc_good.gds \
	  --out $(LAYOUT_CHECKS)/drc_fails/good
	echo "check-drc-whole-fails: the bad layout and the missing GDS were refused and the good layout passed, as they must"

# Under make signoff: every final GDS, once revision B's are written too
.PHONY: signoff-drc-whole
signoff-drc-whole: $(foreach level,$(LEVELS),$(call stamp,$(level),final)) \
                   $(foreach level,$(ECO_REVB_LEVELS),$(call eco_revb_dir,$(level))/stamps/eco.$(eco_revb_key_$(level)))
	$(MAKE) --no-print-directory -k check-drc-whole

# Writes flow/checks/drc_stock_rules.txt from the flow's stock design gcd
drc-stock-rules:
	$(PIN) flow/checks/drc_stock_rules.sh $(BUILD)/drc_stock
