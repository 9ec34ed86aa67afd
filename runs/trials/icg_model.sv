// icg_model.sv : behavioral stand-in for the kit's ICGx1_ASAP7_75t_L, used only
// by the interface probes of interface_probes.sh
module ICGx1_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic en_l;
  always_latch if (!CLK) en_l = ENA | SE;
  assign GCLK = CLK & en_l;
endmodule
