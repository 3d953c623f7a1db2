// VC buffer checker
module vc_buffer_checker
  import fwd_pkg::*;
#(
  localparam int OCCUPANCY_W = $clog2(VC_DEPTH + 1)
) (
  input logic                   clk,
  input logic                   rst,
  input logic [OCCUPANCY_W-1:0] occupancy [VCS],
  input logic                   alloc_grant_valid,
  input logic [1:0]             alloc_grant_vc
);

  logic seen_reset = 1'b0;
  logic checking = 1'b0;
  logic in_reset;

  // Judge nothing until the edge after the first reset, since the registers may start at
  // random. The flags rely on their declared start values, which a random start keeps.
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      seen_reset <= 1'b1;
    end
    checking <= seen_reset;
  end

  assign in_reset = !checking || (rst !== 1'b0);

  // Check that every VC holds 0 to 32 flits and that no empty VC is granted
  for (genvar v = 0; v < VCS; v++) begin : g_vc
    a_occupancy: assert property (@(posedge clk) disable iff (in_reset)
      occupancy[v] <= OCCUPANCY_W'(VC_DEPTH))
      else $error("VC %0d holds %0d flits", v, occupancy[v]);

    a_grant_not_empty: assert property (@(posedge clk) disable iff (in_reset)
      (alloc_grant_valid && alloc_grant_vc == 2'(v)) |-> occupancy[v] != '0)
      else $error("grant for empty VC %0d", v);
  end

endmodule

bind vc_buffer vc_buffer_checker u_vc_buffer_checker (
  .clk               (clk),
  .rst               (rst),
  .occupancy         (occupancy),
  .alloc_grant_valid (alloc_grant_valid),
  .alloc_grant_vc    (alloc_grant_vc)
);
