// The same logic from another run, which keeps bank[0] as the name of the twin
module toy_twins (clk, x, y, e, oa, ob, oc);
  input clk;
  input x;
  input y;
  input e;
  output oa;
  output ob;
  output oc;
  wire d, qa, qb, qc, dc;
  AND2x2_ASAP7_75t_R u_d (.A(x), .B(y), .Y(d));
  XOR2xp5_ASAP7_75t_R u_dc (.A(qa), .B(e), .Y(dc));
  DFFHQNx1_ASAP7_75t_R _12_ (.CLK(clk), .D(d), .QN(qa));
  DFFHQNx1_ASAP7_75t_R \bank[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(qb));
  DFFHQNx1_ASAP7_75t_R \ready$_DFF_P_  (.CLK(clk), .D(dc), .QN(qc));
  assign oa = qa;
  assign ob = qb;
  assign oc = qc;
endmodule
