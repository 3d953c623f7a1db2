// Table checker
module table_checker
  import fwd_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic [7:0][PORTS:0]   bank_request,
  input logic [7:0][PORTS:0]   bank_grant,
  input logic [PORTS:0]        served,
  input logic [PORTS:0]        pending,
  input logic [PORTS:0][DEST_W-1:0] user_dest,
  input logic [PORTS-1:0]      port_req_valid,
  input logic [PORTS-1:0][DEST_W-1:0] port_req_dest,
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

    response_served: assert property (@(posedge clk) disable iff (in_reset)
      port_rsp_valid[r] |-> $past(served[r], 2))
      else $error("port %0d response without a service two cycles before", r);
  end

  // Follow each port's lookups from the pins. The oldest unserved lookup of a port must be the
  // one that it presents to the banks from the second cycle after its pulse on, and no port
  // may have more lookups unserved than its hold queue has flits.
  localparam int ASKED = 2 * HOLD_DEPTH;
  localparam int ASKED_W = $clog2(ASKED);

  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  for (genvar r = 0; r < PORTS; r++) begin : gen_order
    logic [DEST_W-1:0]  asked_dest [ASKED];
    int                 asked_at [ASKED];
    logic [ASKED_W-1:0] head;
    logic [ASKED_W:0]   count;

    always_ff @(posedge clk) begin
      if (port_req_valid[r]) begin
        asked_dest[head + ASKED_W'(count)] <= port_req_dest[r];
        asked_at[head + ASKED_W'(count)] <= cycle;
      end
    end

    always_ff @(posedge clk) begin
      if (in_reset) begin
        head <= '0;
        count <= '0;
      end else begin
        head <= head + (served[r] ? 1'b1 : 1'b0);
        count <= count + (port_req_valid[r] ? 1'b1 : 1'b0) - (served[r] ? 1'b1 : 1'b0);
      end
    end

    served_in_order: assert property (@(posedge clk) disable iff (in_reset)
      served[r] |-> (count != '0 && user_dest[r] == asked_dest[head]))
      else $error("port %0d served out of order or without a lookup", r);

    oldest_presented: assert property (@(posedge clk) disable iff (in_reset)
      (count != '0 && cycle - asked_at[head] >= 2) |-> (pending[r] && user_dest[r] == asked_dest[head]))
      else $error("port %0d does not present its oldest lookup to the banks two cycles after its pulse", r);

    lookups_bounded: assert property (@(posedge clk) disable iff (in_reset)
      count <= (ASKED_W + 1)'(HOLD_DEPTH))
      else $error("port %0d has %0d lookups unserved, above %0d", r, count, HOLD_DEPTH);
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
  .pending       (pending),
  .user_dest     (user_dest),
  .port_req_valid(port_req_valid),
  .port_req_dest (port_req_dest),
  .port_rsp_valid(port_rsp_valid),
  .reg_rsp_valid (reg_rsp_valid),
  .reg_req_valid (reg_req_valid)
);
