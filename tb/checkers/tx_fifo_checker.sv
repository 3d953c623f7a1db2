// Transmit FIFO checker
module tx_fifo_checker
  import fwd_pkg::*;
#(
  parameter int PW = 5
) (
  input logic          wr_clk,
  input logic          wr_rst,
  input logic          wr_en,
  input logic          write,
  input logic          wr_clear,
  input logic          wr_stop,
  input logic          wr_ready,
  input logic          wr_dropped,
  input logic [1:0]    wr_credit_inc,
  input logic [PW-1:0] wr_bin,
  input logic [PW-1:0] wr_gray,
  input logic          rd_clk,
  input logic          rd_rst,
  input logic          rd_valid,
  input logic          rd_en,
  input logic          pop,
  input logic          rd_clear,
  input logic          rd_stop,
  input logic [PW-1:0] rd_bin
);

  localparam int DEPTH = TX_CREDITS;

  logic [PW-1:0] used;
  logic          flushing;
  logic [PW:0]   uncredited;
  logic [4:0]    low_cycles;

  // Judge nothing until the edge after the first reset, since the registers may start at
  // random. The flags rely on their declared start values, which a random start keeps. The occupancy
  // checks read both pointers, so they wait for both sides.
  logic wr_seen_reset = 1'b0;
  logic wr_checking = 1'b0;
  logic wr_in_reset;
  logic rd_seen_reset = 1'b0;
  logic rd_checking = 1'b0;
  logic rd_in_reset;

  always_ff @(posedge wr_clk) begin
    if (wr_rst === 1'b1) begin
      wr_seen_reset <= 1'b1;
    end
    wr_checking <= wr_seen_reset;
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst === 1'b1) begin
      rd_seen_reset <= 1'b1;
    end
    rd_checking <= rd_seen_reset;
  end

  assign wr_in_reset = !wr_checking || (wr_rst !== 1'b0);
  assign rd_in_reset = !rd_checking || (rd_rst !== 1'b0);

  assign used = wr_bin - rd_bin;
  assign flushing = wr_stop | rd_stop;

  // Occupancy never exceeds the depth
  no_overflow: assert property (@(posedge wr_clk) disable iff (wr_in_reset || !rd_checking)
    write && !flushing |-> used < PW'(DEPTH))
    else $error("tx_fifo overflow: write with %0d flits held", used);

  no_underflow: assert property (@(posedge rd_clk) disable iff (rd_in_reset || !wr_checking)
    pop && !flushing |-> used != '0)
    else $error("tx_fifo underflow");

  read_when_valid: assert property (@(posedge rd_clk) disable iff (rd_in_reset)
    rd_en |-> rd_valid)
    else $error("tx_fifo read without rd_valid");

  // Gray pointers step one bit at a time, except for the flush clear
  wr_gray_step: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    !$past(wr_clear) |-> $countones(wr_gray ^ $past(wr_gray)) <= 1)
    else $error("tx_fifo write pointer changed %b -> %b", $past(wr_gray), wr_gray);

  if (FLITS_PER_ENTRY == 1) begin : g_single_check
    rd_gray_step: assert property (@(posedge rd_clk) disable iff (rd_in_reset)
      !$past(rd_clear) |-> $countones(g_single.rd_gray ^ $past(g_single.rd_gray)) <= 1)
      else $error("tx_fifo read pointer changed");
  end else begin : g_pair_check
    even_gray_step: assert property (@(posedge rd_clk) disable iff (rd_in_reset)
      !$past(rd_clear) |-> $countones(g_pair.even_gray ^ $past(g_pair.even_gray)) <= 1)
      else $error("tx_fifo even read count changed");
    odd_gray_step: assert property (@(posedge rd_clk) disable iff (rd_in_reset)
      !$past(rd_clear) |-> $countones(g_pair.odd_gray ^ $past(g_pair.odd_gray)) <= 1)
      else $error("tx_fifo odd read count changed");
  end

  // No transfer while either side flushes
  no_write_in_flush: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    (wr_stop || !wr_ready) |-> !write)
    else $error("tx_fifo write during flush");

  no_read_in_flush: assert property (@(posedge rd_clk) disable iff (rd_in_reset)
    rd_stop |-> !rd_valid)
    else $error("tx_fifo read during flush");

  // Every refused write is reported, and only those
  drop_reported: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    !$past(wr_rst) |-> wr_dropped == $past(wr_en & ~write))
    else $error("tx_fifo wr_dropped does not match the refused write");

  // Ready stays low for at least 12 cycles and returns no credit meanwhile
  always_ff @(posedge wr_clk) begin
    if (wr_rst || wr_ready) begin
      low_cycles <= '0;
    end else if (low_cycles != 5'd31) begin
      low_cycles <= low_cycles + 1'b1;
    end
  end

  ready_hold: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    $rose(wr_ready) |-> low_cycles >= 5'd12)
    else $error("tx_fifo wr_ready rose after %0d low cycles", low_cycles);

  no_credit_when_low: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    !wr_ready |-> wr_credit_inc == '0)
    else $error("tx_fifo credit increment while not ready");

  // Credits never exceed the flits written since ready rose
  always_ff @(posedge wr_clk) begin
    if (wr_rst || !wr_ready) begin
      uncredited <= '0;
    end else begin
      uncredited <= uncredited + (PW+1)'(write) - (PW+1)'(wr_credit_inc);
    end
  end

  credit_bound: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    $signed(uncredited) >= 0 && uncredited <= (PW+1)'(DEPTH))
    else $error("tx_fifo credits out of range: %0d uncredited", $signed(uncredited));

endmodule

bind tx_fifo tx_fifo_checker #(.PW(PW)) u_checker (.*);
