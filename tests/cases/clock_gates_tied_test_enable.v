module pcs_clock_gate(clk, enable, test_enable, gated_clk);
  input clk;
  input enable;
  input test_enable;
  output gated_clk;
  ICGx1_ASAP7_75t_R u_icg (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable)
  );
endmodule

module materon_pcs(clk_a, scan_en, d, q);
  input clk_a;
  input scan_en;
  input d;
  output q;
  wire gated;
  wire enable;
  wire q_n;
  pcs_clock_gate \u_kes.group[0].u_clock_gate  (
    .clk(clk_a),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(gated)
  );
  DFFHQNx1_ASAP7_75t_R \u_kes.theta[0][0]$_DFF_P_  (
    .QN(q_n),
    .CLK(gated),
    .D(d)
  );
  DFFHQNx1_ASAP7_75t_R \u_kes.tag_base[0]$_DFF_P_  (
    .QN(enable),
    .CLK(clk_a),
    .D(q_n)
  );
  INVx1_ASAP7_75t_R \u_kes.out  (
    .A(q_n),
    .Y(q)
  );
endmodule
