// Allocator checker
module allocator_checker
  import fwd_pkg::*;
(
  input logic                        clk,
  input logic                        rst,
  input logic [PORTS-1:0][PORTS-1:0] output_grant,
  input logic [PORTS-1:0][PORTS-1:0] input_request,
  input logic [PORTS-1:0][VCS-1:0]   vc_chosen,
  input logic [PORTS-1:0]            input_granted,
  input logic [PORTS-1:0]            credit_available,
  input logic [PORTS-1:0]            tx_ready_q,
  input logic [PORTS-1:0]            grant_valid,
  input logic [PORTS-1:0][PORTS-1:0] grant_input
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

  // Transpose the grant to see it per input
  logic [PORTS-1:0][PORTS-1:0] grant_by_input;

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      for (int o = 0; o < PORTS; o++) begin
        grant_by_input[i][o] = output_grant[o][i];
      end
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : gen_output
    one_grant_per_output: assert property (@(posedge clk) disable iff (in_reset)
      $onehot0(output_grant[o]))
      else $error("output %0d granted to several inputs: %b", o, output_grant[o]);

    grant_needs_credit: assert property (@(posedge clk) disable iff (in_reset)
      |output_grant[o] |-> credit_available[o] && (tx_ready_q[o] || $past(tx_ready_q[o])))
      else $error("output %0d granted without a credit or while not ready", o);
  end

  for (genvar i = 0; i < PORTS; i++) begin : gen_input
    one_grant_per_input: assert property (@(posedge clk) disable iff (in_reset)
      $onehot0(grant_by_input[i]))
      else $error("input %0d granted by several outputs: %b", i, grant_by_input[i]);

    grant_follows_request: assert property (@(posedge clk) disable iff (in_reset)
      (grant_by_input[i] & ~input_request[i]) == '0)
      else $error("input %0d granted an output that it did not request", i);

    one_vc_per_input: assert property (@(posedge clk) disable iff (in_reset)
      $onehot0(vc_chosen[i]))
      else $error("input %0d chose several VCs: %b", i, vc_chosen[i]);

    registered_grant: assert property (@(posedge clk) disable iff (in_reset)
      grant_valid[i] == $past(input_granted[i]))
      else $error("input %0d grant register does not follow the grant", i);
  end

  registered_select: assert property (@(posedge clk) disable iff (in_reset)
    grant_input == $past(output_grant))
    else $error("crossbar grant register does not follow the grant");

endmodule

bind allocator allocator_checker u_allocator_checker (
  .clk             (clk),
  .rst             (rst),
  .output_grant    (output_grant),
  .input_request   (input_request),
  .vc_chosen       (vc_chosen),
  .input_granted   (input_granted),
  .credit_available(credit_available),
  .tx_ready_q      (tx_ready_q),
  .grant_valid     (grant_valid),
  .grant_input     (grant_input)
);
