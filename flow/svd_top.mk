# ============================================================================
# svd_top.mk : decoder top level on the partitions' views
# ============================================================================

export DESIGN_NAME              = svd_top
include $(PROJECT_ROOT)/flow/synth.mk
include $(PROJECT_ROOT)/flow/backend.mk

export VERILOG_FILES            = $(addprefix $(PROJECT_ROOT)/, \
                                    rtl/common/svd_pkg.sv \
                                    rtl/common/svd_sync.sv \
                                    rtl/common/svd_reset_sync.sv \
                                    rtl/common/svd_clock_gate.sv) \
                                  $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE                 = $(FLOW_DIR)/sdc/svd_top.func.sdc

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Revision B's ECO reads the bank's revision B views and layout instead
BANK_VIEWS                     ?= $(PROJECT_ROOT)/build/flow/gather_bank/views
BANK_GDS                       ?= $(PROJECT_ROOT)/build/flow/gather_bank/results/asap7/gather_bank/base/6_final.gds
VIEWS                           = $(BANK_VIEWS) \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/views
export ADDITIONAL_LEFS          = $(BANK_VIEWS)/gather_bank.lef \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/views/decode_pack.lef
# The top's GDS takes in each partition's final layout
export ADDITIONAL_GDS           = $(BANK_GDS) \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/results/asap7/decode_pack/base/6_final.gds
export ADDITIONAL_LIBS          = $(BANK_VIEWS)/gather_bank_slow.lib \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/views/decode_pack_slow.lib
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) \
                                  $(BANK_VIEWS)/gather_bank_slow.lib \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/views/decode_pack_slow.lib
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) \
                                  $(BANK_VIEWS)/gather_bank_fast.lib \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/views/decode_pack_fast.lib

# ----------------------------------------------------------------------------
# Floorplan and routing
# ----------------------------------------------------------------------------
export PDN_TCL                  = $(FLOW_DIR)/scripts/pdn_top.tcl
export MAX_ROUTING_LAYER        = M7
export IO_PLACER_H              = M4 M6
export IO_PLACER_V              = M5
export PLACE_DENSITY            = 0.50
# Repair buffers that placement puts over a partition are legalized into
# the nearest channel or strip, up to half of decode_pack's width away
export DETAIL_PLACEMENT_ARGS    = -max_displacement {110 110}
export POST_GLOBAL_PLACE_TCL    = $(FLOW_DIR)/scripts/side_split.tcl
export PRE_FINAL_REPORT_TCL     = $(FLOW_DIR)/scripts/final_rc.tcl
export SCAN_CHAINS              = clk clk apb_clk
