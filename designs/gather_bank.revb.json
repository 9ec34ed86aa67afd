{
  "top": "gather_bank",
  "files": [
    "build/revb/rtl/common/svd_pkg.sv",
    "build/revb/rtl/common/svd_sync.sv",
    "build/revb/rtl/common/svd_reset_sync.sv",
    "build/revb/rtl/common/svd_clock_gate.sv",
    "build/revb/rtl/macros/svd_sram_sp_256x128.sv",
    "build/revb/rtl/gather_bank/gather_bank.sv",
    "build/revb/rtl/gather_bank/gb_batch_end.sv",
    "build/revb/rtl/gather_bank/gb_line_align.sv",
    "build/revb/rtl/gather_bank/gb_macro_control.sv",
    "build/revb/rtl/gather_bank/gb_oldest.sv",
    "build/revb/rtl/gather_bank/gb_request_queue.sv",
    "build/revb/rtl/gather_bank/gb_return_credits.sv",
    "build/revb/rtl/gather_bank/gb_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "svd_tb",
    "files": [
      "build/revb/rtl/macros/svd_sram_2p_128x64.sv",
      "build/revb/rtl/decode_pack/decode_pack.sv",
      "build/revb/rtl/decode_pack/dp_back.sv",
      "build/revb/rtl/decode_pack/dp_dispatch_queue.sv",
      "build/revb/rtl/decode_pack/dp_front.sv",
      "build/revb/rtl/decode_pack/dp_lane.sv",
      "build/revb/rtl/decode_pack/dp_offset.sv",
      "build/revb/rtl/decode_pack/dp_order_queue.sv",
      "build/revb/rtl/decode_pack/dp_packer_expand.sv",
      "build/revb/rtl/decode_pack/dp_packer_merge.sv",
      "build/revb/rtl/decode_pack/dp_packer_order.sv",
      "build/revb/rtl/decode_pack/dp_parser.sv",
      "build/revb/rtl/decode_pack/dp_receive.sv",
      "build/revb/rtl/decode_pack/dp_reorder.sv",
      "build/revb/rtl/decode_pack/dp_reqgen.sv",
      "build/revb/rtl/decode_pack/dp_return_fifo.sv",
      "build/revb/rtl/decode_pack/dp_skid.sv",
      "build/revb/rtl/decode_pack/dp_view_buffer.sv",
      "build/revb/rtl/top/svd_apb_port.sv",
      "build/revb/rtl/top/svd_base_table.sv",
      "build/revb/rtl/top/svd_counters.sv",
      "build/revb/rtl/top/svd_dma_ingress.sv",
      "build/revb/rtl/top/svd_half_control.sv",
      "build/revb/rtl/top/svd_reg_block.sv",
      "build/revb/rtl/top/svd_req_crossbar.sv",
      "build/revb/rtl/top/svd_top.sv",
      "build/revb/rtl/top/svd_view_ingress.sv",
      "build/revb/tb/svd_tb_pkg.sv",
      "build/revb/tb/svd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=inline",
      "+test=long",
      "+test=random",
      "+test=halves",
      "+test=merges",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=latency",
      "+test=malformed"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/specification.rst",
  "model": "model/svd_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gather_bank.mk",
    "sdc": [
      "flow/sdc/gather_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
