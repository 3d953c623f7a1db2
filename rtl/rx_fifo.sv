// Receive clock-crossing FIFO
module rx_fifo
  import fwd_pkg::*;
(
  input  logic                              wr_clk,
  input  logic                              wr_rst,
  input  logic                              wr_valid,
  input  logic                              wr_single,
  input  logic [FLITS_PER_ENTRY*FLIT_W-1:0] wr_entry,
  output logic                              wr_accept,
  input  logic                              rd_clk,
  input  logic                              rd_rst,
  output logic                              rd_valid,
  output logic [FLIT_W-1:0]                 rd_flit,
  input  logic                              rd_en,
  output logic [1:0]                        rd_drop_inc,
  output logic                              rd_flush,
  input  logic                              scan_en
);

  localparam int ENTRY_W = FLITS_PER_ENTRY * FLIT_W;
  localparam int DEPTH = 8 / FLITS_PER_ENTRY;
  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;
  localparam int DROP_W = 4;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DROP_W-1:0] drop_to_gray(input logic [DROP_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DROP_W-1:0] drop_from_gray(input logic [DROP_W-1:0] gray);
    logic [DROP_W-1:0] value;
    value[DROP_W-1] = gray[DROP_W-1];
    for (int i = DROP_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [ENTRY_W-1:0] mem [DEPTH];
  logic [DEPTH-1:0]   mem_single;

  // Write side
  logic              wr_req;
  logic              wr_ack;
  logic              wr_clear;
  logic              wr_stop;
  logic [PW-1:0]     wr_bin;
  logic [PW-1:0]     wr_gray;
  logic [DROP_W-1:0] drop_bin [FLITS_PER_ENTRY];
  logic [DROP_W-1:0] drop_gray [FLITS_PER_ENTRY];
  logic [FLITS_PER_ENTRY-1:0] drop_data;
  logic [PW-1:0]     rd_gray_wr;
  logic              full;
  logic              write;
  logic              drop;

  // Read side
  logic              rd_req;
  logic              rd_ack;
  logic              rd_clear;
  logic              rd_stop;
  logic [PW-1:0]     rd_bin;
  logic [PW-1:0]     rd_gray;
  logic              half;
  logic              single;
  logic [PW-1:0]     wr_gray_rd;
  logic [DROP_W-1:0] drop_gray_rd [FLITS_PER_ENTRY];
  logic              valid_q;
  logic              pop;
  logic              advance;
  logic              ready_hold;
  logic              ready_advance;
  logic [DROP_W-1:0] drop_seen [FLITS_PER_ENTRY];
  logic [DROP_W-1:0] drop_diff [FLITS_PER_ENTRY];
  logic [1:0]        drop_step [FLITS_PER_ENTRY];
  logic [1:0]        drop_total;

  // Write side flush and pointer crossing
  fifo_flush u_wr_flush (
    .clk      (wr_clk),
    .rst      (wr_rst),
    .peer_req (rd_req),
    .peer_ack (rd_ack),
    .peer_zero(rd_gray_wr == '0),
    .req      (wr_req),
    .ack      (wr_ack),
    .clear    (wr_clear),
    .stop     (wr_stop)
  );

  sync_bit #(
    .WIDTH(PW)
  ) u_rd_sync (
    .clk(wr_clk),
    .d  (rd_gray),
    .q  (rd_gray_wr)
  );

  // Full when the write pointer is one lap ahead
  assign full = wr_gray == {~rd_gray_wr[PW-1:PW-2], rd_gray_wr[PW-3:0]};
  assign write = wr_valid & ~wr_stop & ~full;
  assign drop = wr_valid & ~wr_stop & full;
  assign wr_accept = ~wr_stop;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // Count dropped data flits, one Gray count per flit of an entry, because idle flits are never counted
  for (genvar slot = 0; slot < FLITS_PER_ENTRY; slot++) begin : g_drop
    assign drop_data[slot] = wr_entry[ENTRY_W - (slot + 1) * FLIT_W + KIND_BIT] && (slot == 0 || !wr_single);

    always_ff @(posedge wr_clk) begin
      if (wr_clear) begin
        drop_bin[slot] <= '0;
        drop_gray[slot] <= '0;
      end else if (drop && drop_data[slot]) begin
        drop_bin[slot] <= drop_bin[slot] + 1'b1;
        drop_gray[slot] <= drop_to_gray(drop_bin[slot] + 1'b1);
      end
    end
  end

  // Clock each entry only in the cycle that writes it. An entry below FLIT_W 256 holds one flit
  // or two, so that a flit never waits for the next word to pair it.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic               slot_clk;
    logic [ENTRY_W-1:0] word;
    logic               word_single;

    clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (write && wr_bin[AW-1:0] == AW'(slot)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= wr_entry;
      word_single <= wr_single;
    end

    assign mem[slot] = word;
    assign mem_single[slot] = word_single;
  end

  // Read side flush and pointer crossing
  fifo_flush u_rd_flush (
    .clk      (rd_clk),
    .rst      (rd_rst),
    .peer_req (wr_req),
    .peer_ack (wr_ack),
    .peer_zero((wr_gray_rd == '0) && (drop_gray_rd[0] == '0) && (drop_gray_rd[FLITS_PER_ENTRY-1] == '0)),
    .req      (rd_req),
    .ack      (rd_ack),
    .clear    (rd_clear),
    .stop     (rd_stop)
  );

  sync_bit #(
    .WIDTH(PW)
  ) u_wr_sync (
    .clk(rd_clk),
    .d  (wr_gray),
    .q  (wr_gray_rd)
  );

  for (genvar slot = 0; slot < FLITS_PER_ENTRY; slot++) begin : g_drop_sync
    sync_bit #(
      .WIDTH(DROP_W)
    ) u_drop_sync (
      .clk(rd_clk),
      .d  (drop_gray[slot]),
      .q  (drop_gray_rd[slot])
    );
  end

  assign rd_valid = valid_q & ~rd_stop;
  assign rd_flush = rd_stop;
  assign pop = rd_en & rd_valid;
  assign advance = pop & ((FLITS_PER_ENTRY == 1) | half | single);

  // Look ahead to both pointer outcomes so that rd_en only selects
  assign ready_hold = rd_gray != wr_gray_rd;
  assign ready_advance = to_gray(rd_bin + 1'b1) != wr_gray_rd;

  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_clear) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= advance ? ready_advance : ready_hold;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (advance) begin
      rd_bin <= rd_bin + 1'b1;
      rd_gray <= to_gray(rd_bin + 1'b1);
    end
  end

  // Flit select within a two-flit entry
  if (FLITS_PER_ENTRY == 2) begin : g_pair
    always_ff @(posedge rd_clk) begin
      if (rd_rst || rd_clear) begin
        half <= 1'b0;
      end else if (pop) begin
        half <= ~advance;
      end
    end

    assign single = mem_single[rd_bin[AW-1:0]];

    assign rd_flit = half ? mem[rd_bin[AW-1:0]][FLIT_W-1:0] : mem[rd_bin[AW-1:0]][ENTRY_W-1 -: FLIT_W];
  end else begin : g_single
    assign half = 1'b0;
    assign single = 1'b0;
    assign rd_flit = mem[rd_bin[AW-1:0]];
  end

  // Drop count, in flits, at most three per cycle; the first flit of an entry takes up to two of them
  for (genvar slot = 0; slot < FLITS_PER_ENTRY; slot++) begin : g_drop_count
    logic [1:0] limit;

    if (slot == 0) begin : g_first
      assign limit = (FLITS_PER_ENTRY == 1) ? 2'd3 : 2'd2;
    end else begin : g_second
      assign limit = 2'd3 - drop_step[0];
    end

    assign drop_diff[slot] = drop_from_gray(drop_gray_rd[slot]) - drop_seen[slot];
    assign drop_step[slot] = (drop_diff[slot] > DROP_W'(limit)) ? limit : drop_diff[slot][1:0];

    always_ff @(posedge rd_clk) begin
      if (rd_rst || rd_stop) begin
        drop_seen[slot] <= '0;
      end else begin
        drop_seen[slot] <= drop_seen[slot] + DROP_W'(drop_step[slot]);
      end
    end
  end

  assign drop_total = (FLITS_PER_ENTRY == 1) ? drop_step[0] : drop_step[0] + drop_step[FLITS_PER_ENTRY-1];

  always_ff @(posedge rd_clk) begin
    if (rd_rst || rd_stop) begin
      rd_drop_inc <= '0;
    end else begin
      rd_drop_inc <= drop_total;
    end
  end

endmodule
