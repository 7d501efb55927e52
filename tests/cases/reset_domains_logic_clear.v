module reset_case (clk_core, rst_core_n, valid_in, valid_out);
 input clk_core;
 input rst_core_n;
 input valid_in;
 output valid_out;

 wire high;
 wire first_n;
 wire first;
 wire running_n;
 wire running;
 wire reset_n;
 wire reset_d;
 wire take;
 wire held_n;

 TIEHIx1_ASAP7_75t_R tie (.H(high));
 DFFASRHQNx1_ASAP7_75t_R sync_first (.CLK(clk_core), .D(high), .QN(first_n), .RESETN(rst_core_n), .SETN(high));
 INVx1_ASAP7_75t_R sync_first_inv (.A(first_n), .Y(first));
 DFFASRHQNx1_ASAP7_75t_R sync_last (.CLK(clk_core), .D(first), .QN(running_n), .RESETN(valid_in), .SETN(high));
 INVx1_ASAP7_75t_R sync_last_inv (.A(running_n), .Y(running));
 INVx1_ASAP7_75t_R reset_inv (.A(running), .Y(reset_d));
 DFFHQNx1_ASAP7_75t_R reset_stage (.CLK(clk_core), .D(reset_d), .QN(reset_n));
 AND3x1_ASAP7_75t_R gate (.A(valid_in), .B(running), .C(reset_n), .Y(take));
 DFFHQNx1_ASAP7_75t_R held (.CLK(clk_core), .D(take), .QN(held_n));
 INVx1_ASAP7_75t_R out_inv (.A(held_n), .Y(valid_out));
endmodule
