# ============================================================================
# decode_pack.mk : decode-and-pack partition
# ============================================================================

export DESIGN_NAME              = decode_pack
include $(PROJECT_ROOT)/flow/synth.mk
include $(PROJECT_ROOT)/flow/backend.mk

export VERILOG_FILES            = $(addprefix $(PROJECT_ROOT)/, \
                                    rtl/common/svd_pkg.sv \
                                    rtl/common/svd_sync.sv \
                                    rtl/common/svd_clock_gate.sv \
                                    rtl/macros/svd_sram_2p_128x64.sv) \
                                  $(sort $(wildcard $(PROJECT_ROOT)/rtl/decode_pack/*.sv))
export SDC_FILE                 = $(FLOW_DIR)/sdc/decode_pack.func.sdc

export ADDITIONAL_LEFS          = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS          = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export PDN_TCL                  = $(FLOW_DIR)/scripts/pdn_partition.tcl
export MAX_ROUTING_LAYER        = M6
export IO_PLACER_H              = M6
export IO_PLACER_V              = M3 M5
export PLACE_DENSITY            = 0.56
export SCAN_CHAINS              = clk clk clk clk clk clk clk clk
