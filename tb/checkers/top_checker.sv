// Top-level checker
module top_checker
  import fwd_pkg::*;
(
  input logic                        clk,
  input logic                        rst,
  input logic [PORTS-1:0]            alloc_grant_valid,
  input logic [PORTS-1:0][PORTS-1:0] grant_input,
  input logic [PORTS-1:0]            xbar_src_valid,
  input logic [PORTS-1:0]            xbar_dst_valid
);

  // Follow the grant to the crossbar output register, three cycles later
  logic [PORTS-1:0][PORTS-1:0] select_read;
  logic [PORTS-1:0][PORTS-1:0] select_send;
  logic [PORTS-1:0][PORTS-1:0] select;

  always_ff @(posedge clk) begin
    select_read <= grant_input;
    select_send <= select_read;
    select <= select_send;
  end

  // Count cycles out of reset so that $past never reaches into it
  logic [1:0] settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= '0;
    end else if (settled != 2'd3) begin
      settled <= settled + 1'b1;
    end
  end

  // Judge nothing until the edge after the first reset, since the registers may start at
  // random. The flags rely on their declared start values, which a random start keeps.
  logic seen_reset = 1'b0;
  logic checking = 1'b0;
  logic in_reset;

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      seen_reset <= 1'b1;
    end
    checking <= seen_reset;
  end

  assign in_reset = !checking || (rst !== 1'b0);

  for (genvar i = 0; i < PORTS; i++) begin : gen_input
    logic [PORTS-1:0] column;

    always_comb begin
      for (int o = 0; o < PORTS; o++) begin
        column[o] = grant_input[o][i];
      end
    end

    grant_matches_select: assert property (@(posedge clk) disable iff (in_reset)
      alloc_grant_valid[i] == |column)
      else $error("input %0d grant to the partition differs from the crossbar grant", i);

    flit_two_after_grant: assert property (@(posedge clk) disable iff (in_reset)
      settled == 2'd3 |-> xbar_src_valid[i] == $past(alloc_grant_valid[i], 2))
      else $error("partition %0d sent a flit not two cycles after its grant", i);
  end

  for (genvar o = 0; o < PORTS; o++) begin : gen_output
    delivered_when_selected: assert property (@(posedge clk) disable iff (in_reset)
      |select[o] |=> xbar_dst_valid[o])
      else $error("output %0d selected an input that sent no flit", o);
  end

endmodule

bind fwd_top top_checker u_top_checker (
  .clk              (core_clock),
  .rst              (core_rst),
  .alloc_grant_valid(alloc_grant_valid),
  .grant_input      (grant_input),
  .xbar_src_valid   (xbar_src_valid),
  .xbar_dst_valid   (xbar_dst_valid)
);
