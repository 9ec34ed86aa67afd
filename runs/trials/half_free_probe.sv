// half_free_probe.sv : bound into svd_tb, checks that each view batch's half
// is FREE no later than the transfer of its batch's data_tlast beat
// (runs without resets; the batch count restarts with rst_n)
module half_probe;
  logic released [0:4095];
  int vs, dl, h0, h1, checked, late;
  int batch_of [0:1];
  initial begin vs=0; dl=0; checked=0; late=0; foreach (released[i]) released[i]=0; end
  always @(negedge svd_tb.dut.clk) begin
    if (!svd_tb.dut.u_half_control.rst_q_n) begin
      vs=0; dl=0; foreach (released[i]) released[i]=0;
    end else begin
      if (svd_tb.dut.u_half_control.g_half[0].view_start_here && svd_tb.dut.u_half_control.g_half[0].state==2) begin batch_of[0]=vs; vs++; end
      if (svd_tb.dut.u_half_control.g_half[1].view_start_here && svd_tb.dut.u_half_control.g_half[1].state==2) begin batch_of[1]=vs; vs++; end
      if (svd_tb.dut.u_half_control.g_half[0].release_half) released[batch_of[0]]=1;
      if (svd_tb.dut.u_half_control.g_half[1].release_half) released[batch_of[1]]=1;
      if (svd_tb.dut.data_tvalid && svd_tb.dut.data_tready && svd_tb.dut.data_tlast) begin
        checked++;
        if (!released[dl]) begin late++; $display("PROBE LATE batch %0d at %t", dl, $time); end
        dl++;
      end
    end
  end
  final $display("PROBE checked=%0d late=%0d view_batches=%0d", checked, late, vs);
endmodule
bind svd_tb half_probe p();
