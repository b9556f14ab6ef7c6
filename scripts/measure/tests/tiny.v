// ============================================================================
// tiny.v : small gate-level design for the measurement scripts' tests
// ============================================================================

// A three-bit counter behind a clock gate, two scan chains and one macro.
module tiny (clk, rst_n, enable, scan_en, scan_in, scan_out, ready);
  input clk;
  input rst_n;
  input enable;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output ready;
  wire enable_n, gate_on, gated_clk;
  wire qn0, qn1, qn2, qn3, d0, d1, d2, sum1, carry, sum2, link, chip_enable;

  // clock gate, open in reset
  INVx1_ASAP7_75t_L u_enable_n (.A(enable), .Y(enable_n));
  NAND2xp5_ASAP7_75t_L u_gate_on (.A(enable_n), .B(rst_n), .Y(gate_on));
  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(gate_on), .SE(scan_en), .GCLK(gated_clk));

  // counter
  AND2x2_ASAP7_75t_L u_d0 (.A(rst_n), .B(qn0), .Y(d0));
  XOR2xp5_ASAP7_75t_L u_sum1 (.A(qn1), .B(qn0), .Y(sum1));
  AND2x2_ASAP7_75t_L u_d1 (.A(rst_n), .B(sum1), .Y(d1));
  NOR2xp33_ASAP7_75t_L u_carry (.A(qn1), .B(qn0), .Y(carry));
  XNOR2xp5_ASAP7_75t_L u_sum2 (.A(qn2), .B(carry), .Y(sum2));
  AND2x2_ASAP7_75t_L u_d2 (.A(rst_n), .B(sum2), .Y(d2));

  // chains: f0, f1 and f2, inverter, f3
  SDFHx1_ASAP7_75t_L f0 (.CLK(gated_clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(qn0));
  SDFHx1_ASAP7_75t_L f1 (.CLK(gated_clk), .D(d1), .SE(scan_en), .SI(qn0), .QN(qn1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(gated_clk), .D(d2), .SE(scan_en), .SI(scan_in[1]), .QN(qn2));
  INVx1_ASAP7_75t_L u_link (.A(qn2), .Y(link));
  SDFHx1_ASAP7_75t_L f3 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(link), .QN(qn3));
  BUFx2_ASAP7_75t_L u_out0 (.A(qn1), .Y(scan_out[0]));
  BUFx2_ASAP7_75t_L u_out1 (.A(qn3), .Y(scan_out[1]));
  INVx1_ASAP7_75t_L u_ready (.A(qn3), .Y(ready));

  // macro enabled at count 3
  NOR2xp33_ASAP7_75t_L u_chip_enable (.A(qn0), .B(qn1), .Y(chip_enable));
  fakeram_256x64 u_macro (.clk(gated_clk), .ce_in(chip_enable), .we_in(1'b0), .addr_in(8'h00),
                          .wd_in(64'h0), .rd_out());
endmodule
