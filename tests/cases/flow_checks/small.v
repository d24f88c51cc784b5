module small (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;
  wire stage;
  DFFHQNx1_ASAP7_75t_L first (.CLK(core_clk), .D(data_in), .QN(stage));
  DFFHQNx1_ASAP7_75t_L second (.CLK(core_clk), .D(stage), .QN(data_out));
  fakeram_256x64 left_bank (.clk(core_clk), .ce_in(stage), .we_in(stage), .addr_in({8{stage}}), .wd_in({64{stage}}));
  fakeram_256x64 right_bank (.clk(core_clk), .ce_in(stage), .we_in(stage), .addr_in({8{stage}}), .wd_in({64{stage}}));
endmodule
