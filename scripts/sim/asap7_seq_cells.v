// The kit's sequential cells switch their outputs at once from UDP tables. In a zero-delay
// netlist with a clock tree, a flop whose clock passes more buffers then samples its
// neighbour's new value (Icarus), and Verilator runs them a delta late behind a clock
// gate, so a scan chain loses a flop there. These models of the same cells update with
// nonblocking assignments, so every flop samples before any flop changes. They replace
// the kit's sequential file in every check.

// flop core, unknown after an edge from 0 to X unless D would keep it
module txs_sim_flop (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= (CLK === 1'b1 || ~D === QN) ? ~D : 1'bx;
endmodule

// clock gate core, latch open while CLK is low
module txs_sim_icg (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_q;
  always @(CLK or ENA or SE) if (!CLK) enable_q = ENA | SE;
  assign GCLK = CLK & enable_q;
endmodule

// flops
module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  txs_sim_flop u_flop (QN, D, CLK);
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  txs_sim_flop u_flop (QN, D, CLK);
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  txs_sim_flop u_flop (QN, D, CLK);
endmodule

// SETN wins over RESETN, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN === 1'b0) QN <= 1'b0;
    else if (RESETN === 1'b0) QN <= (SETN === 1'b1) ? 1'b1 : 1'bx;
    else if (SETN !== 1'b1 || RESETN !== 1'b1) QN <= 1'bx;
    else QN <= (CLK === 1'b1 || ~D === QN) ? ~D : 1'bx;
  end
endmodule

// scan flops
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  txs_sim_flop u_flop (QN, SE ? SI : D, CLK);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  txs_sim_flop u_flop (QN, SE ? SI : D, CLK);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  txs_sim_flop u_flop (QN, SE ? SI : D, CLK);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  txs_sim_flop u_flop (QN, SE ? SI : D, CLK);
endmodule

// clock gates
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  txs_sim_icg u_icg (GCLK, ENA, SE, CLK);
endmodule
