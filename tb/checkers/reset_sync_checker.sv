// Reset synchronizer checker
module reset_sync_checker (
  input logic clk,
  input logic rst_n,
  input logic rst
);

  // Two flip-flops with an asynchronous clear and one plain flip-flop follow rst_n (doc/spec.rst,
  // section Resets), so rst stays up after the first two clk edges that see rst_n high. Only
  // releases after a reset that was low over two clk edges or more are judged, and only from the
  // second reset on, since the design may start in any state and its clocks may start with the
  // reset already low. The flags rely on their declared start values, which a random start keeps.
  logic [1:0] low_edges = 2'd0;
  logic [1:0] high_edges = 2'd0;
  logic       released = 1'b0;
  logic       judged = 1'b0;

  // Count clk edges on each side of the release
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      low_edges <= 2'd0;
    end else if (low_edges != 2'd3) begin
      low_edges <= low_edges + 2'd1;
    end

    if (rst_n !== 1'b1) begin
      high_edges <= 2'd0;
    end else if (high_edges != 2'd3) begin
      high_edges <= high_edges + 2'd1;
    end

    // Decide at the first high edge whether this release counts
    if (rst_n === 1'b1 && high_edges == 2'd0) begin
      judged <= released && low_edges >= 2'd2;
    end

    if (rst_n === 1'b1) begin
      released <= 1'b1;
    end
  end

  // Hold rst through the second edge
  a_reset_held: assert property (@(posedge clk)
    (judged && (high_edges == 2'd1 || high_edges == 2'd2)) |-> rst === 1'b1)
    else $error("%m: rst %b after clk edge %0d of the release, expected 1 through edge 2",
                $sampled(rst), $sampled(high_edges));

endmodule

bind reset_sync reset_sync_checker u_reset_sync_checker (
  .clk   (clk),
  .rst_n (rst_n),
  .rst   (rst)
);
