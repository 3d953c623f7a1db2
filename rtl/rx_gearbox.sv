// Receive gearbox
module rx_gearbox
  import fwd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic [255:0]                      pcs_rx_data,
  input  logic                              pcs_rx_valid,
  input  logic                              accept,
  input  logic                              slip_toggle,
  output logic                              out_valid,
  output logic                              out_single,
  output logic [FLITS_PER_ENTRY*FLIT_W-1:0] out_entry
);

  localparam int ENTRY_W = FLITS_PER_ENTRY * FLIT_W;
  localparam int UNIT = ALIGN_W;
  localparam int WORD_UNITS = WORD_W / UNIT;
  localparam int FLIT_UNITS = FLIT_W / UNIT;
  localparam int ENTRY_UNITS = ENTRY_W / UNIT;
  localparam int HELD_UNITS = ENTRY_UNITS - 1;
  localparam int HELD_W = (HELD_UNITS > 0) ? HELD_UNITS * UNIT : UNIT;
  localparam int JOIN_W = HELD_W + WORD_W;
  localparam int FILL_W = $clog2(ENTRY_UNITS + WORD_UNITS);
  localparam int PHASE_W = (HELD_UNITS > 0) ? $clog2(HELD_UNITS + 1) : 1;

  logic [WORD_W-1:0] word;
  logic              word_valid;
  logic              word_fresh;
  logic [HELD_W-1:0] held;
  logic [FILL_W-1:0] held_stale;
  logic [FILL_W-1:0] fill;
  logic              toggle_sync;
  logic              toggle_seen;
  logic              slip_pending;
  logic              take;
  logic              slip;
  logic              lone;
  logic [FILL_W-1:0] kept_stale;
  logic [FILL_W-1:0] stale;
  logic              first_good;
  logic              second_good;
  logic [JOIN_W-1:0] joined [2**PHASE_W];
  logic [JOIN_W-1:0] stream;
  logic [FILL_W-1:0] total;
  logic              complete;
  logic [JOIN_W-1:0] picked;
  logic [HELD_W-1:0] rest;

  // Slip requests
  sync_bit u_slip_sync (
    .clk(clk),
    .d  (slip_toggle),
    .q  (toggle_sync)
  );

  // Register the PCS word, which arrives late in the cycle. A word is taken even while the FIFO
  // flushes, so that the cut keeps the far end's flit phase, and is marked stale.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_fresh <= 1'b0;
    end else begin
      word_valid <= pcs_rx_valid;
      word_fresh <= accept;
    end
  end

  always_ff @(posedge clk) begin
    word <= pcs_rx_data;
  end

  assign take = word_valid;
  assign slip = take & slip_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen <= toggle_sync;
      slip_pending <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      slip_pending <= (toggle_sync ^ toggle_seen) | (slip_pending & ~slip);
    end
  end

  // Append the word behind the held units
  for (genvar p = 0; p < 2**PHASE_W; p++) begin : g_join
    if (p == 0) begin : g_empty
      assign joined[p] = {word, {HELD_W{1'b0}}};
    end else if (p == HELD_UNITS) begin : g_full
      assign joined[p] = {held, word};
    end else if (p > HELD_UNITS) begin : g_unused
      assign joined[p] = joined[HELD_UNITS];
    end else begin : g_part
      assign joined[p] = {held[HELD_W-1 -: p*UNIT], word, {(HELD_UNITS-p)*UNIT{1'b0}}};
    end
  end

  assign picked = joined[PHASE_W'(fill)];

  // Drop the leading unit on a slip
  always_comb begin
    stream = picked;
    total = fill + FILL_W'(WORD_UNITS);
    kept_stale = held_stale;
    if (slip) begin
      stream = {picked[JOIN_W-UNIT-1:0], {UNIT{1'b0}}};
      total = fill + FILL_W'(WORD_UNITS - 1);
      if (held_stale != '0) begin
        kept_stale = held_stale - 1'b1;
      end
    end
  end

  assign complete = total >= FILL_W'(ENTRY_UNITS);
  assign rest = HELD_W'((stream << ENTRY_W) >> (JOIN_W - HELD_W));

  // Send a whole flit that waits alone in an entry as soon as no word follows it
  assign lone = (FLITS_PER_ENTRY == 2) && !take && fill >= FILL_W'(FLIT_UNITS);

  // Count the units from the front up to the last one taken while the FIFO did not accept. A word
  // taken then makes every unit before it stale too, since the FIFO cannot take what is cut from it.
  assign stale = (word_fresh && accept) ? kept_stale : total;

  // A flit is lost only if one of its own units is stale
  assign first_good = stale == '0;
  assign second_good = (FLITS_PER_ENTRY == 2) && stale <= FILL_W'(FLIT_UNITS);

  // Cut one entry per complete word, or one flit alone. An entry whose first flit is lost writes its
  // second flit alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      held_stale <= '0;
      out_valid <= 1'b0;
      out_single <= 1'b0;
    end else begin
      out_valid <= (take && complete && (first_good || second_good))
                || (lone && accept && held_stale == '0);
      out_single <= lone || (FLITS_PER_ENTRY == 2 && take && complete && !first_good);
      if (take) begin
        fill <= complete ? total - FILL_W'(ENTRY_UNITS) : total;
        if (!complete) begin
          held_stale <= stale;
        end else if (stale > FILL_W'(ENTRY_UNITS)) begin
          held_stale <= stale - FILL_W'(ENTRY_UNITS);
        end else begin
          held_stale <= '0;
        end
      end else if (lone) begin
        fill <= fill - FILL_W'(FLIT_UNITS);
        held_stale <= (held_stale > FILL_W'(FLIT_UNITS)) ? held_stale - FILL_W'(FLIT_UNITS) : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      if (complete) begin
        held <= rest;
        if (first_good) begin
          out_entry <= stream[JOIN_W-1 -: ENTRY_W];
        end else begin
          out_entry <= ENTRY_W'(stream[JOIN_W-1 -: ENTRY_W] << FLIT_W);
        end
      end else begin
        held <= stream[JOIN_W-1 -: HELD_W];
      end
    end else if (lone) begin
      held <= held << FLIT_W;
      out_entry <= ENTRY_W'({held, {UNIT{1'b0}}});
    end
  end

endmodule
