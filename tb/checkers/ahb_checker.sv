// AHB-Lite slave checker
module ahb_checker (
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic        core_in_reset,
  input logic        ack_seen,
  input logic        hs_req,
  input logic [13:0] hs_addr,
  input logic        hs_write,
  input logic [31:0] hs_wdata
);

  // Judge nothing until the edge after the first reset, since the registers may start at
  // random. The flags rely on their declared start values, which a random start keeps.
  logic seen_reset = 1'b0;
  logic checking = 1'b0;
  logic in_reset;
  logic seen_core_reset = 1'b0;
  logic core_checking = 1'b0;
  logic core_held;

  always_ff @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      seen_reset <= 1'b1;
    end
    if (core_in_reset === 1'b1) begin
      seen_core_reset <= 1'b1;
    end
    checking <= seen_reset;
    core_checking <= seen_core_reset;
  end

  assign in_reset = !checking || (hresetn !== 1'b1);
  assign core_held = !core_checking || (core_in_reset !== 1'b0);

  // Responses
  error_first_then_last: assert property (@(posedge hclk) disable iff (in_reset)
    hresp && !hreadyout |=> hresp && hreadyout)
    else $error("ERROR response without its second cycle");

  error_last_after_first: assert property (@(posedge hclk) disable iff (in_reset)
    hresp && hreadyout |-> $past(hresp && !hreadyout))
    else $error("ERROR response without its first cycle");

  ready_after_reset: assert property (@(posedge hclk) disable iff (!checking)
    $past(!hresetn) |-> hreadyout && !hresp)
    else $error("slave not ready with OKAY after hresetn");

  no_wait_without_transfer: assert property (@(posedge hclk) disable iff (in_reset)
    hreadyout && !(hsel && hready && htrans[1]) |=> hreadyout && !hresp)
    else $error("wait state or ERROR with no transfer");

  // Held-data handshake, cleared only by the core reset
  request_after_ack_low: assert property (@(posedge hclk) disable iff (core_held)
    $rose(hs_req) |-> !ack_seen)
    else $error("request raised before the acknowledge fell");

  data_held: assert property (@(posedge hclk) disable iff (core_held)
    hs_req && $past(hs_req) |-> $stable(hs_addr) && $stable(hs_write) && $stable(hs_wdata))
    else $error("handshake data changed while the request was up");

  request_held: assert property (@(posedge hclk) disable iff (core_held)
    $fell(hs_req) |-> $past(ack_seen))
    else $error("request dropped before its acknowledge");

endmodule

bind ahb_slave ahb_checker u_ahb_checker (
  .hclk         (hclk),
  .hresetn      (hresetn),
  .hsel         (hsel),
  .htrans       (htrans),
  .hready       (hready),
  .hreadyout    (hreadyout),
  .hresp        (hresp),
  .core_in_reset(core_in_reset),
  .ack_seen     (ack_seen),
  .hs_req       (hs_req),
  .hs_addr      (hs_addr),
  .hs_write     (hs_write),
  .hs_wdata     (hs_wdata)
);
