// Register block checker
module regs_checker (
  input logic        clk,
  input logic        rst,
  input logic        request_seen,
  input logic        hs_ack,
  input logic [31:0] hs_rdata,
  input logic        hs_err,
  input logic        table_req_valid,
  input logic        table_rsp_valid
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

  // The slave can still see an acknowledge after it falls or the core reset clears it, so the response
  // may change only as the acknowledge rises, through the core reset as well
  response_held: assert property (@(posedge clk) disable iff (!checking)
    !$stable(hs_rdata) || !$stable(hs_err) |-> $rose(hs_ack))
    else $error("response changed other than with the rise of the acknowledge");

  ack_after_request: assert property (@(posedge clk) disable iff (in_reset)
    $rose(hs_ack) |-> request_seen)
    else $error("acknowledge raised without a request");

  ack_until_request_falls: assert property (@(posedge clk) disable iff (in_reset)
    $fell(hs_ack) |-> !request_seen)
    else $error("acknowledge dropped while the request was up");

  table_request_held: assert property (@(posedge clk) disable iff (in_reset)
    table_req_valid && !table_rsp_valid |=> table_req_valid)
    else $error("table request dropped before its response");

endmodule

bind regs regs_checker u_regs_checker (
  .clk            (clk),
  .rst            (rst),
  .request_seen   (request_seen),
  .hs_ack         (hs_ack),
  .hs_rdata       (hs_rdata),
  .hs_err         (hs_err),
  .table_req_valid(table_req_valid),
  .table_rsp_valid(table_rsp_valid)
);
