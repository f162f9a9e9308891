module rec (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  output scan_out;

  SDFHx1_ASAP7_75t_R u_free (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in), .QN(scan_out));
endmodule
