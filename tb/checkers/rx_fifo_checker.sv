// Receive FIFO checker
module rx_fifo_checker
  import fwd_pkg::*;
#(
  parameter int PW = 4
) (
  input logic          wr_clk,
  input logic          wr_rst,
  input logic          wr_valid,
  input logic          wr_accept,
  input logic          write,
  input logic          wr_clear,
  input logic          wr_stop,
  input logic [PW-1:0] wr_bin,
  input logic [PW-1:0] wr_gray,
  input logic [3:0]    drop_gray [FLITS_PER_ENTRY],
  input logic          rd_clk,
  input logic          rd_rst,
  input logic          rd_valid,
  input logic          rd_en,
  input logic          pop,
  input logic          rd_clear,
  input logic          rd_stop,
  input logic [PW-1:0] rd_bin,
  input logic [PW-1:0] rd_gray
);

  localparam int DEPTH = 8 / FLITS_PER_ENTRY;

  logic [PW-1:0] used;
  logic          flushing;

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

  // Both pointers are compared directly, which only a simulation can do
  assign used = wr_bin - rd_bin;
  assign flushing = wr_stop | rd_stop;

  // Occupancy never exceeds the depth
  no_overflow: assert property (@(posedge wr_clk) disable iff (wr_in_reset || !rd_checking)
    !flushing |-> used <= PW'(DEPTH))
    else $error("rx_fifo overflow: %0d entries", used);

  // A read finds an entry
  no_underflow: assert property (@(posedge rd_clk) disable iff (rd_in_reset || !wr_checking)
    pop && !flushing |-> used != '0)
    else $error("rx_fifo underflow");

  read_when_valid: assert property (@(posedge rd_clk) disable iff (rd_in_reset)
    rd_en |-> rd_valid)
    else $error("rx_fifo read without rd_valid");

  // Gray pointers step one bit at a time, except for the flush clear
  wr_gray_step: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    !$past(wr_clear) |-> $countones(wr_gray ^ $past(wr_gray)) <= 1)
    else $error("rx_fifo write pointer changed %b -> %b", $past(wr_gray), wr_gray);

  drop_gray_first_step: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    !$past(wr_clear) |-> $countones(drop_gray[0] ^ $past(drop_gray[0])) <= 1)
    else $error("rx_fifo drop count changed %b -> %b", $past(drop_gray[0]), drop_gray[0]);

  drop_gray_last_step: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    !$past(wr_clear) |-> $countones(drop_gray[FLITS_PER_ENTRY-1] ^ $past(drop_gray[FLITS_PER_ENTRY-1])) <= 1)
    else $error("rx_fifo drop count changed %b -> %b", $past(drop_gray[FLITS_PER_ENTRY-1]), drop_gray[FLITS_PER_ENTRY-1]);

  rd_gray_step: assert property (@(posedge rd_clk) disable iff (rd_in_reset)
    !$past(rd_clear) |-> $countones(rd_gray ^ $past(rd_gray)) <= 1)
    else $error("rx_fifo read pointer changed %b -> %b", $past(rd_gray), rd_gray);

  // No transfer while either side flushes
  no_write_in_flush: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    wr_stop |-> !write && !wr_accept)
    else $error("rx_fifo write during flush");

  discard_in_flush: assert property (@(posedge wr_clk) disable iff (wr_in_reset)
    wr_valid && !wr_accept |=> $stable(wr_gray) || wr_gray == '0)
    else $error("rx_fifo took an entry while not accepting");

  no_read_in_flush: assert property (@(posedge rd_clk) disable iff (rd_in_reset)
    rd_stop |-> !rd_valid)
    else $error("rx_fifo read during flush");

endmodule

bind rx_fifo rx_fifo_checker #(.PW(PW)) u_checker (.*);
