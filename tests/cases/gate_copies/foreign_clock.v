// The same netlist with the copy clocked from another source, which the script must refuse.
// Hand-made like copies.v, with the copy clocked from the data input.
module top (clk, en, d, q0, q1);
  input clk;
  input en;
  input d;
  output q0;
  output q1;
  wire tap_out;
  wire en_n;
  wire en_copy;
  wire gclk;
  wire gclk_copy;
  wire low;
  TIELOx1_ASAP7_75t_R tie (.L(low));
  BUFx4_ASAP7_75t_R tap (.A(clk),
    .Y(tap_out));
  INVx1_ASAP7_75t_R inv_a (.A(en),
    .Y(en_n));
  INVx1_ASAP7_75t_R inv_b (.A(en_n),
    .Y(en_copy));
  ICGx1_ASAP7_75t_R \u_gate.u_icg  (.ENA(en),
    .GCLK(gclk),
    .SE(low),
    .CLK(clk));
  ICGx1_ASAP7_75t_R \u_gate.u_icg_east_south_1  (.ENA(en_copy),
    .GCLK(gclk_copy),
    .SE(low),
    .CLK(d));
  DFFHQNx1_ASAP7_75t_R \r0  (.D(d),
    .QN(q0),
    .CLK(gclk));
  DFFHQNx1_ASAP7_75t_R \r1  (.D(d),
    .QN(q1),
    .CLK(gclk_copy));
endmodule
