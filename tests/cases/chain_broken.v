// The chain of chain_buffered.v with the fourth buffer's input left open, a broken chain that the tracer
// must not report (tests/chains/run.sh).
module wfc_top (clk, scan_en, scan_in, scan_out, out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output out;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(out), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  NAND2xp5_ASAP7_75t_R logic0 (.A(q0), .B(scan_en), .Y(out));
  BUFx2_ASAP7_75t_R hold0 (.A(q0), .Y(b0));
  BUFx2_ASAP7_75t_R hold1 (.A(b0), .Y(b1));
  BUFx2_ASAP7_75t_R hold2 (.A(b1), .Y(b2));
  BUFx2_ASAP7_75t_R hold3 (.A(open2), .Y(b3));
  BUFx2_ASAP7_75t_R hold4 (.A(b3), .Y(b4));
  BUFx2_ASAP7_75t_R hold5 (.A(b4), .Y(b5));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(out), .SE(scan_en), .SI(b5), .QN(scan_out[0]));
endmodule
