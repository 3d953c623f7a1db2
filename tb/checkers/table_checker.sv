// Table checker
module table_checker
  import fwd_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic [7:0][PORTS:0]   bank_request,
  input logic [7:0][PORTS:0]   bank_grant,
  input logic [PORTS:0]        served,
  input logic [PORTS-1:0]      port_rsp_valid,
  input logic                  reg_rsp_valid,
  input logic                  reg_req_valid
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

  // Transpose the bank grant to see it per requester
  logic [PORTS:0][7:0] grant_by_user;

  always_comb begin
    for (int r = 0; r <= PORTS; r++) begin
      for (int b = 0; b < 8; b++) begin
        grant_by_user[r][b] = bank_grant[b][r];
      end
    end
  end

  for (genvar b = 0; b < 8; b++) begin : gen_bank
    one_access_per_bank: assert property (@(posedge clk) disable iff (in_reset)
      $onehot0(bank_grant[b]))
      else $error("bank %0d served several requesters: %b", b, bank_grant[b]);

    grant_follows_request: assert property (@(posedge clk) disable iff (in_reset)
      (bank_grant[b] & ~bank_request[b]) == '0)
      else $error("bank %0d served a requester that did not ask", b);

    no_idle_bank: assert property (@(posedge clk) disable iff (in_reset)
      |bank_request[b] |-> |bank_grant[b])
      else $error("bank %0d left a request waiting while idle", b);
  end

  for (genvar r = 0; r <= PORTS; r++) begin : gen_user
    one_bank_per_user: assert property (@(posedge clk) disable iff (in_reset)
      $onehot0(grant_by_user[r]))
      else $error("requester %0d served by several banks", r);
  end

  for (genvar r = 0; r < PORTS; r++) begin : gen_port
    response_after_two: assert property (@(posedge clk) disable iff (in_reset)
      $past(served[r], 2) |-> port_rsp_valid[r])
      else $error("port %0d response missing two cycles after service", r);

    response_single: assert property (@(posedge clk) disable iff (in_reset)
      port_rsp_valid[r] |=> !port_rsp_valid[r])
      else $error("port %0d response longer than one cycle", r);
  end

  register_response_after_two: assert property (@(posedge clk) disable iff (in_reset)
    $past(served[PORTS], 2) |-> reg_rsp_valid)
    else $error("register block response missing two cycles after service");

  register_response_asked: assert property (@(posedge clk) disable iff (in_reset)
    reg_rsp_valid |-> reg_req_valid)
    else $error("register block response without its request");

endmodule

bind path_table table_checker u_table_checker (
  .clk           (clk),
  .rst           (rst),
  .bank_request  (bank_request),
  .bank_grant    (bank_grant),
  .served        (served),
  .port_rsp_valid(port_rsp_valid),
  .reg_rsp_valid (reg_rsp_valid),
  .reg_req_valid (reg_req_valid)
);
