module slc (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;
  wire enable_n;
  wire gated_clk;
  wire leaf0;
  wire leaf1;
  wire leaf2;
  wire chain0;
  wire chain1;

  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable_n), .SE(scan_en), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_R u_leaf0 (.A(gated_clk), .Y(leaf0));
  BUFx2_ASAP7_75t_R u_leaf1 (.A(leaf0), .Y(leaf1));
  BUFx2_ASAP7_75t_R u_leaf2 (.A(leaf1), .Y(leaf2));
  SDFHx1_ASAP7_75t_R u_gated0 (.CLK(leaf2), .D(1'b0), .SE(scan_en), .SI(scan_in), .QN(chain0));
  SDFHx1_ASAP7_75t_R u_gated1 (.CLK(leaf2), .D(1'b0), .SE(scan_en), .SI(chain0), .QN(chain1));
  SDFHx1_ASAP7_75t_R u_enable (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1), .QN(enable_n));
  assign scan_out = enable_n;
endmodule
