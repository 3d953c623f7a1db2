// Port partition checker
module port_checker
  import fwd_pkg::*;
#(
  localparam int COUNT_W = $clog2(HOLD_DEPTH + 1),
  localparam int KEY_W = LABEL_LSB - CRC_W
) (
  input  logic                   clk,
  input  logic                   rst,

  // Receive FIFO read
  input  logic                   rd_valid,
  input  logic                   rd_en,
  input  logic [FLIT_W-1:0]      rd_flit,

  // Ingress verdict in cycle 2
  input  logic                   verdict_valid,
  input  logic                   crc_good,
  input  logic                   verdict_data,
  input  logic                   verdict_hop_valid,
  input  logic                   verdict_link_up,
  input  logic [DEST_W-1:0]      verdict_dest,

  // Write slot users
  input  logic                   slot_direct,
  input  logic                   slot_hold,

  // Hold queue and label choices
  input  logic                   hold_push,
  input  logic                   hold_pop,
  input  logic [COUNT_W-1:0]     hold_count,
  input  logic                   head_table,
  input  logic [FLIT_W-1:0]      head_flit,
  input  logic                   choice_ready,
  input  logic                   take_choice,

  // VC buffer
  input  logic                   write_valid,
  input  logic [FLIT_W-1:0]      write_flit,

  // Table
  input  logic                   table_req_valid,
  input  logic [DEST_W-1:0]      table_req_dest,
  input  logic                   table_rsp_valid
);

  logic seen_reset = 1'b0;
  logic checking = 1'b0;
  logic in_reset;
  logic direct_verdict;
  logic table_verdict;
  logic held;

  // Judge nothing until the edge after the first reset, since the registers may start at
  // random. The flags rely on their declared start values, which a random start keeps.
  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      seen_reset <= 1'b1;
    end
    checking <= seen_reset;
  end

  assign in_reset = !checking || (rst !== 1'b0);

  assign direct_verdict = verdict_valid && crc_good && verdict_data && verdict_hop_valid && verdict_link_up;
  assign table_verdict = verdict_valid && crc_good && verdict_data && verdict_hop_valid && !verdict_link_up;
  assign held = (hold_count != '0);

  // Check one VC buffer write per cycle
  a_one_write: assert property (@(posedge clk) disable iff (in_reset)
    $onehot0({slot_direct, slot_hold}))
    else $error("two flits claim the VC buffer write in one cycle");

  // Check the hold queue bounds
  a_hold_overflow: assert property (@(posedge clk) disable iff (in_reset)
    hold_count <= COUNT_W'(HOLD_DEPTH) && !(hold_push && !hold_pop && hold_count == COUNT_W'(HOLD_DEPTH)))
    else $error("hold queue overflow at %0d entries", hold_count);

  a_hold_underflow: assert property (@(posedge clk) disable iff (in_reset)
    hold_pop |-> hold_count != '0)
    else $error("pop from an empty hold queue");

  // Check that every accepted table flit sends one request pulse with its dest, in the next cycle
  a_request_pulse: assert property (@(posedge clk) disable iff (in_reset)
    table_req_valid == $past(table_verdict)
        && (!table_req_valid || table_req_dest == $past(verdict_dest)))
    else $error("table request pulse does not match the table flit accepted a cycle before");

  // Check that responses answer requests in order and that every choice has its flit. The dests
  // of the requests not yet taken wait here, and the head takes the oldest.
  localparam int ASKED = 2 * HOLD_DEPTH;
  localparam int ASKED_W = $clog2(ASKED);

  logic [DEST_W-1:0] asked_dest [ASKED];
  logic [ASKED_W-1:0] asked_head;
  logic [ASKED_W:0]   asked_count;
  logic [ASKED_W:0]   unanswered;
  logic               response_seen;

  always_ff @(posedge clk) begin
    if (table_req_valid) begin
      asked_dest[asked_head + ASKED_W'(asked_count)] <= table_req_dest;
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      asked_head <= '0;
      asked_count <= '0;
      unanswered <= '0;
      response_seen <= 1'b0;
    end else begin
      asked_head <= asked_head + (take_choice ? 1'b1 : 1'b0);
      asked_count <= asked_count + (table_req_valid ? 1'b1 : 1'b0) - (take_choice ? 1'b1 : 1'b0);
      unanswered <= unanswered + (table_req_valid ? 1'b1 : 1'b0) - (table_rsp_valid ? 1'b1 : 1'b0);
      response_seen <= table_rsp_valid;
    end
  end

  a_response_expected: assert property (@(posedge clk) disable iff (in_reset)
    table_rsp_valid |-> unanswered != '0)
    else $error("table response without a request");

  a_requests_bounded: assert property (@(posedge clk) disable iff (in_reset)
    unanswered <= (ASKED_W + 1)'(HOLD_DEPTH) && asked_count <= (ASKED_W + 1)'(HOLD_DEPTH))
    else $error("%0d table requests unanswered, %0d untaken, above the hold queue's %0d", unanswered, asked_count, HOLD_DEPTH);

  a_choice_in_order: assert property (@(posedge clk) disable iff (in_reset)
    take_choice |-> (asked_count != '0 && head_flit[DEST_LSB +: DEST_W] == asked_dest[asked_head]))
    else $error("hold queue head took the choice of another flit's request");

  // Check that the choices made and not taken fit the choice queue
  a_choice_kept: assert property (@(posedge clk) disable iff (in_reset)
    (asked_count - unanswered - (response_seen ? 1'b1 : 1'b0)) <= (ASKED_W + 1)'(CHOICE_DEPTH))
    else $error("more label choices waiting than the choice queue holds");

  // Check that the head leaves as soon as it may, so that a fallback adds no occupancy
  a_head_leaves: assert property (@(posedge clk) disable iff (in_reset)
    (hold_count != '0 && (!head_table || choice_ready)) |-> hold_pop)
    else $error("hold queue head kept although it could leave");

  a_choice_waits_for_head: assert property (@(posedge clk) disable iff (in_reset)
    take_choice |-> (hold_pop && head_table))
    else $error("label choice taken without a table flit leaving");

  // Check that a flit that needs no table and is not held reaches the VC buffer three cycles
  // after its read
  a_direct_latency: assert property (@(posedge clk) disable iff (in_reset)
    (direct_verdict && !held) |=> (write_valid
      && $past(rd_en, 3)
      && write_flit[LABEL_LSB-1:CRC_W] == $past(rd_flit[LABEL_LSB-1:CRC_W], 3)))
    else $error("direct flit not written three cycles after its read");

  // Check the order within each VC. Every write must be the oldest flit of its VC still
  // waiting, and the flits that it passes count as dropped. The oldest entry is forgotten when
  // more flits wait than the window holds, which only dropped flits can cause.
  localparam int WINDOW = 32;
  localparam int WINDOW_W = $clog2(WINDOW);

  logic [1:0]          read_vc;
  logic [1:0]          write_vc;
  logic                found;

  assign read_vc = rd_flit[VC_LSB +: 2];
  assign write_vc = write_flit[VC_LSB +: 2];

  // Keep each VC's window in a block of its own
  logic [VCS-1:0]    found_in;
  logic [WINDOW_W:0] found_at_in [VCS];

  for (genvar v = 0; v < VCS; v++) begin : g_window
    logic [KEY_W-1:0]    window [WINDOW];
    logic [WINDOW_W-1:0] head;
    logic [WINDOW_W:0]   count;
    logic [WINDOW_W-1:0] head_step;
    logic [WINDOW_W:0]   count_step;
    logic                push;

    // Find the written flit among the waiting ones
    always_comb begin
      found_in[v] = 1'b0;
      found_at_in[v] = '0;
      for (int k = 0; k < WINDOW; k++) begin
        if (!found_in[v] && (WINDOW_W + 1)'(k) < count
            && window[head + WINDOW_W'(unsigned'(k))] == write_flit[LABEL_LSB-1:CRC_W]) begin
          found_in[v] = 1'b1;
          found_at_in[v] = (WINDOW_W + 1)'(k);
        end
      end
    end

    // Drop the written flit and the ones it passed, then add the flit just read
    always_comb begin
      head_step = head;
      count_step = count;
      if (write_valid && write_vc == 2'(v) && found_in[v]) begin
        head_step = head + WINDOW_W'(found_at_in[v]) + 1'b1;
        count_step = count - found_at_in[v] - 1'b1;
      end
      push = rd_en && rd_valid && rd_flit[KIND_BIT] && read_vc == 2'(v);
    end

    always_ff @(posedge clk) begin
      if (push) begin
        window[head_step + WINDOW_W'(count_step)] <= rd_flit[LABEL_LSB-1:CRC_W];
      end
    end

    always_ff @(posedge clk) begin
      if (in_reset) begin
        head <= '0;
        count <= '0;
      end else if (push && count_step == (WINDOW_W + 1)'(WINDOW)) begin
        head <= head_step + 1'b1;
        count <= count_step;
      end else begin
        head <= head_step;
        count <= count_step + (push ? 1'b1 : 1'b0);
      end
    end
  end

  assign found = found_in[write_vc];

  always_ff @(posedge clk) begin
    if (!in_reset && write_valid) begin
      a_order: assert (found)
        else $error("flit written out of order in VC %0d", write_vc);
    end
  end

endmodule

bind ingress port_checker u_port_checker (
  .clk               (clk),
  .rst               (rst),
  .rd_valid          (rd_valid),
  .rd_en             (rd_en),
  .rd_flit           (rd_flit),
  .verdict_valid     (stage1_valid),
  .crc_good          (crc_good),
  .verdict_data      (stage1_data),
  .verdict_hop_valid (stage1_hop_valid),
  .verdict_link_up   (stage1_link_up),
  .verdict_dest      (stage1_flit[DEST_LSB +: DEST_W]),
  .slot_direct       (direct),
  .slot_hold         (hold_pop && !(head_table && choice_drop)),
  .hold_push         (hold_push),
  .hold_pop          (hold_pop),
  .hold_count        (hold_count),
  .head_table        (head_table),
  .head_flit         (head_flit),
  .choice_ready      (choice_ready),
  .take_choice       (take_choice),
  .write_valid       (write_valid),
  .write_flit        (write_flit),
  .table_req_valid   (table_req_valid),
  .table_req_dest    (table_req_dest),
  .table_rsp_valid   (table_rsp_valid)
);
