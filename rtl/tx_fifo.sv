// Transmit clock-crossing FIFO
module tx_fifo
  import fwd_pkg::*;
(
  input  logic                              wr_clk,
  input  logic                              wr_rst,
  input  logic                              wr_en,
  input  logic [FLIT_W-1:0]                 wr_flit,
  output logic                              wr_dropped,
  output logic                              wr_ready,
  output logic [1:0]                        wr_credit_inc,
  input  logic                              rd_clk,
  input  logic                              rd_rst,
  output logic                              rd_valid,
  output logic [FLITS_PER_ENTRY*FLIT_W-1:0] rd_entry,
  input  logic                              rd_en,
  input  logic                              scan_en
);

  localparam int DEPTH = TX_CREDITS;
  localparam int AW = $clog2(DEPTH);
  localparam int PW = AW + 1;
  localparam int READY_HOLD = 12;
  localparam int HOLD_W = $clog2(READY_HOLD);
  localparam logic [FLIT_W-1:0] IDLE = idle_flit();

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] gray);
    logic [PW-1:0] value;
    value[PW-1] = gray[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  logic [FLIT_W-1:0] mem [DEPTH];

  // Write side
  logic              wr_req;
  logic              wr_ack;
  logic              wr_clear;
  logic              wr_stop;
  logic [PW-1:0]     wr_bin;
  logic [PW-1:0]     wr_gray;
  logic              write;
  logic              ready_next;
  logic [HOLD_W-1:0] low_cycles;
  logic [PW-1:0]     rd_count_wr;
  logic              rd_zero_wr;
  logic [PW-1:0]     freed_seen;
  logic [PW-1:0]     freed_diff;
  logic [1:0]        freed_step;

  // Read side
  logic              rd_req;
  logic              rd_ack;
  logic              rd_clear;
  logic              rd_stop;
  logic [PW-1:0]     rd_bin;
  logic [PW-1:0]     wr_gray_rd;
  logic [PW-1:0]     wr_count_rd;
  logic              pop;

  // Write side flush
  fifo_flush u_wr_flush (
    .clk      (wr_clk),
    .rst      (wr_rst),
    .peer_req (rd_req),
    .peer_ack (rd_ack),
    .peer_zero(rd_zero_wr),
    .req      (wr_req),
    .ack      (wr_ack),
    .clear    (wr_clear),
    .stop     (wr_stop)
  );

  // Accept writes only while ready, so that in-flight flits after a flush are dropped
  assign write = wr_en & wr_ready & ~wr_stop;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin <= wr_bin + 1'b1;
      wr_gray <= to_gray(wr_bin + 1'b1);
    end
  end

  // Clock each slot only in the cycle that writes it
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic              slot_clk;
    logic [FLIT_W-1:0] word;

    clock_gate u_gate (
      .clk        (wr_clk),
      .enable     (write && wr_bin[AW-1:0] == AW'(slot)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= wr_flit;
    end

    assign mem[slot] = word;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_dropped <= 1'b0;
    end else begin
      wr_dropped <= wr_en & ~write;
    end
  end

  // Ready falls with the flush and stays low for at least READY_HOLD cycles
  assign ready_next = ~wr_stop & (wr_ready | (low_cycles == HOLD_W'(READY_HOLD - 1)));

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_ready <= 1'b0;
      low_cycles <= '0;
    end else begin
      wr_ready <= ready_next;
      if (wr_ready) begin
        low_cycles <= '0;
      end else if (low_cycles != HOLD_W'(READY_HOLD - 1)) begin
        low_cycles <= low_cycles + 1'b1;
      end
    end
  end

  // Credits from the read count, at most three per cycle
  assign freed_diff = rd_count_wr - freed_seen;
  assign freed_step = (freed_diff > PW'(3)) ? 2'd3 : freed_diff[1:0];

  always_ff @(posedge wr_clk) begin
    if (wr_rst || wr_clear) begin
      freed_seen <= '0;
      wr_credit_inc <= '0;
    end else if (ready_next) begin
      freed_seen <= (freed_diff > PW'(3)) ? freed_seen + PW'(3) : rd_count_wr;
      wr_credit_inc <= freed_step;
    end else begin
      wr_credit_inc <= '0;
    end
  end

  // Read side flush and write pointer crossing
  fifo_flush u_rd_flush (
    .clk      (rd_clk),
    .rst      (rd_rst),
    .peer_req (wr_req),
    .peer_ack (wr_ack),
    .peer_zero(wr_gray_rd == '0),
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

  assign wr_count_rd = from_gray(wr_gray_rd);
  assign pop = rd_en & rd_valid;

  if (FLITS_PER_ENTRY == 1) begin : g_single
    logic [PW-1:0] rd_gray;
    logic [PW-1:0] rd_gray_wr;
    logic          valid_q;
    logic          ready_hold;
    logic          ready_advance;

    assign rd_valid = valid_q & ~rd_stop;
    assign rd_entry = mem[rd_bin[AW-1:0]];

    assign ready_hold = rd_bin != wr_count_rd;
    assign ready_advance = (rd_bin + 1'b1) != wr_count_rd;

    always_ff @(posedge rd_clk) begin
      if (rd_rst || rd_clear) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pop ? ready_advance : ready_hold;
      end
    end

    always_ff @(posedge rd_clk) begin
      if (rd_clear) begin
        rd_bin <= '0;
        rd_gray <= '0;
      end else if (pop) begin
        rd_bin <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
      end
    end

    // Read pointer back to the write side
    sync_bit #(
      .WIDTH(PW)
    ) u_rd_sync (
      .clk(wr_clk),
      .d  (rd_gray),
      .q  (rd_gray_wr)
    );

    assign rd_count_wr = from_gray(rd_gray_wr);
    assign rd_zero_wr = rd_gray_wr == '0;
  end else begin : g_pair
    // A pop takes two flits when two are ready, else one flit and an idle flit.
    // Even and odd flits are counted apart, so that each Gray count steps by
    // one at most per cycle and the write side can add them back up.
    logic [PW-1:0] even_bin;
    logic [PW-1:0] even_gray;
    logic [PW-1:0] odd_bin;
    logic [PW-1:0] odd_gray;
    logic [PW-1:0] even_gray_wr;
    logic [PW-1:0] odd_gray_wr;
    logic [PW-1:0] ready_count;
    logic [PW-1:0] left_count;
    logic          one_q;
    logic          two_q;
    logic          take_even;
    logic          take_odd;

    assign rd_valid = one_q & ~rd_stop;
    assign rd_entry = {mem[rd_bin[AW-1:0]], two_q ? mem[AW'(rd_bin[AW-1:0] + 1'b1)] : IDLE};

    assign take_even = pop & (two_q | ~rd_bin[0]);
    assign take_odd = pop & (two_q | rd_bin[0]);

    assign ready_count = wr_count_rd - rd_bin;
    assign left_count = ready_count - (pop ? (two_q ? PW'(2) : PW'(1)) : PW'(0));

    always_ff @(posedge rd_clk) begin
      if (rd_rst || rd_clear) begin
        one_q <= 1'b0;
        two_q <= 1'b0;
      end else begin
        one_q <= left_count != '0;
        two_q <= left_count > PW'(1);
      end
    end

    always_ff @(posedge rd_clk) begin
      if (rd_clear) begin
        rd_bin <= '0;
        even_bin <= '0;
        even_gray <= '0;
        odd_bin <= '0;
        odd_gray <= '0;
      end else begin
        if (pop) begin
          rd_bin <= rd_bin + (two_q ? PW'(2) : PW'(1));
        end
        if (take_even) begin
          even_bin <= even_bin + 1'b1;
          even_gray <= to_gray(even_bin + 1'b1);
        end
        if (take_odd) begin
          odd_bin <= odd_bin + 1'b1;
          odd_gray <= to_gray(odd_bin + 1'b1);
        end
      end
    end

    // Both counts back to the write side
    sync_bit #(
      .WIDTH(2 * PW)
    ) u_rd_sync (
      .clk(wr_clk),
      .d  ({even_gray, odd_gray}),
      .q  ({even_gray_wr, odd_gray_wr})
    );

    assign rd_count_wr = from_gray(even_gray_wr) + from_gray(odd_gray_wr);
    assign rd_zero_wr = (even_gray_wr == '0) && (odd_gray_wr == '0);
  end

endmodule
