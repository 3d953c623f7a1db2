// Credit counter checker
module credit_checker
  import fwd_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic [4:0] count,
  input logic       tx_ready,
  input logic       granted,
  input logic [1:0] credit_inc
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

  count_in_range: assert property (@(posedge clk) disable iff (in_reset)
    count <= 5'(TX_CREDITS))
    else $error("credit count %0d above %0d", count, TX_CREDITS);

  grant_spends_credit: assert property (@(posedge clk) disable iff (in_reset)
    granted |-> count != 0 && (tx_ready || $past(tx_ready)))
    else $error("grant with count %0d, ready %b", count, tx_ready);

  no_overflow: assert property (@(posedge clk) disable iff (in_reset)
    tx_ready && $past(tx_ready) |-> 6'(count) + 6'(credit_inc) <= 6'(TX_CREDITS) + 6'(granted))
    else $error("credit return %0d would pass %0d from %0d", credit_inc, TX_CREDITS, count);

endmodule

bind credit_counter credit_checker u_credit_checker (
  .clk       (clk),
  .rst       (rst),
  .count     (count),
  .tx_ready  (tx_ready),
  .granted   (granted),
  .credit_inc(credit_inc)
);
