// Crossbar checker
module crossbar_checker
  import fwd_pkg::*;
(
  input logic                         clk,
  input logic                         rst,
  input logic [PORTS-1:0][PORTS-1:0]  grant_input,
  input logic [PORTS-1:0][PORTS-1:0]  select,
  input logic [PORTS-1:0][FLIT_W-1:0] src_flit_q,
  input logic [PORTS-1:0]             src_valid_q,
  input logic [PORTS-1:0]             dst_valid,
  input logic [PORTS-1:0][FLIT_W-1:0] dst_flit
);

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

  // Count cycles out of reset so that $past never reaches into it
  logic [1:0] settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= '0;
    end else if (settled != 2'd3) begin
      settled <= settled + 1'b1;
    end
  end

  select_follows_grant: assert property (@(posedge clk) disable iff (in_reset)
    settled == 2'd3 |-> select == $past(grant_input, 3))
    else $error("crossbar select differs from the grant three cycles before");

  for (genvar o = 0; o < PORTS; o++) begin : gen_output
    one_input_per_output: assert property (@(posedge clk) disable iff (in_reset)
      $onehot0(select[o]))
      else $error("output %0d selects several inputs: %b", o, select[o]);

    for (genvar i = 0; i < PORTS; i++) begin : gen_input
      selected_flit: assert property (@(posedge clk) disable iff (in_reset)
        select[o][i] && src_valid_q[i] |=> dst_valid[o] && dst_flit[o] == $past(src_flit_q[i]))
        else $error("output %0d did not carry the flit of input %0d", o, i);
    end

    no_unselected_flit: assert property (@(posedge clk) disable iff (in_reset)
      (select[o] & src_valid_q) == '0 |=> !dst_valid[o])
      else $error("output %0d valid without a selected flit", o);
  end

endmodule

bind crossbar crossbar_checker u_crossbar_checker (
  .clk        (clk),
  .rst        (rst),
  .grant_input(grant_input),
  .select     (select),
  .src_flit_q (src_flit_q),
  .src_valid_q(src_valid_q),
  .dst_valid  (dst_valid),
  .dst_flit   (dst_flit)
);
