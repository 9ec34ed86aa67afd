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
VIEWS                           = $(PROJECT_ROOT)/build/flow/gather_bank/views \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/views
export ADDITIONAL_LEFS          = $(PROJECT_ROOT)/build/flow/gather_bank/views/gather_bank.lef \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/views/decode_pack.lef
# The top's GDS takes in each partition's final layout
export ADDITIONAL_GDS           = $(PROJECT_ROOT)/build/flow/gather_bank/results/asap7/gather_bank/base/6_final.gds \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/results/asap7/decode_pack/base/6_final.gds
export ADDITIONAL_LIBS          = $(PROJECT_ROOT)/build/flow/gather_bank/views/gather_bank_slow.lib \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/views/decode_pack_slow.lib
export SLOW_LIB_FILES           = $(WC_NLDM_LIB_FILES) \
                                  $(PROJECT_ROOT)/build/flow/gather_bank/views/gather_bank_slow.lib \
                                  $(PROJECT_ROOT)/build/flow/decode_pack/views/decode_pack_slow.lib
export FAST_LIB_FILES           = $(BC_NLDM_LIB_FILES) \
                                  $(PROJECT_ROOT)/build/flow/gather_bank/views/gather_bank_fast.lib \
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
