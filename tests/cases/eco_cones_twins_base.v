// Two registers on one data input, a numbered one and list[1] kept by name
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
  DFFHQNx1_ASAP7_75t_R _14_ (.CLK(clk), .D(d), .QN(qa));
  DFFHQNx1_ASAP7_75t_R \list[1]$_DFF_P_  (.CLK(clk), .D(d), .QN(qb));
  DFFHQNx1_ASAP7_75t_R \ready$_DFF_P_  (.CLK(clk), .D(dc), .QN(qc));
  assign oa = qa;
  assign ob = qb;
  assign oc = qc;
endmodule
