// Port partition checker: what the partition's own ports show (doc/interface.rst). It reads
// only the ports of fwd_port, so that it also judges the partition as one flat module.
module partition_checker (
  input logic       clk,
  input logic       core_rst_n,
  input logic       alloc_req_valid,
  input logic [1:0] alloc_credit_inc,
  input logic       alloc_tx_ready,
  input logic       xbar_src_valid,
  input logic       table_req_valid,
  input logic       stat_rx_flit,
  input logic       stat_tx_flit,
  input logic [1:0] stat_drop_rx_full,
  input logic       stat_drop_crc,
  input logic       stat_drop_hop,
  input logic       stat_drop_label,
  input logic       stat_drop_vc,
  input logic       stat_drop_flush,
  input logic       stat_slip
);

  // core_rst_n is released through two flip-flops with an asynchronous clear and a plain one,
  // and every other core register resets synchronously (doc/spec.rst, section Resets). The
  // synchronized reset is therefore up from the first core clock edge after core_rst_n falls,
  // and from the second edge on every core output that is a valid, a pulse or a level shows its
  // reset value until core_rst_n rises again. Only resets after the first are judged, since the
  // design may start in any state and its clocks may start with the reset already low. The flags
  // rely on their declared start values, which a random start keeps.
  logic [1:0] low_edges = 2'd0;
  logic       released = 1'b0;

  always_ff @(posedge clk) begin
    if (core_rst_n !== 1'b0) begin
      low_edges <= 2'd0;
    end else if (low_edges != 2'd3) begin
      low_edges <= low_edges + 2'd1;
    end
    if (core_rst_n === 1'b1) begin
      released <= 1'b1;
    end
  end

  a_core_reset_outputs: assert property (@(posedge clk)
    (released && low_edges >= 2'd2 && core_rst_n === 1'b0) |->
      ({alloc_req_valid, alloc_credit_inc, alloc_tx_ready, xbar_src_valid, table_req_valid, stat_rx_flit, stat_tx_flit,
        stat_drop_rx_full, stat_drop_crc, stat_drop_hop, stat_drop_label, stat_drop_vc, stat_drop_flush, stat_slip} === '0))
    else $error("partition output pulse or valid %b in core reset (alloc_req_valid, alloc_credit_inc, alloc_tx_ready, xbar_src_valid, table_req_valid, stat_rx_flit, stat_tx_flit, stat_drop_rx_full, crc, hop, label, vc, flush, slip)",
                {alloc_req_valid, alloc_credit_inc, alloc_tx_ready, xbar_src_valid, table_req_valid, stat_rx_flit, stat_tx_flit,
                 stat_drop_rx_full, stat_drop_crc, stat_drop_hop, stat_drop_label, stat_drop_vc, stat_drop_flush, stat_slip});

endmodule

bind fwd_port partition_checker u_partition_checker (
  .clk               (test_mode ? scan_clk : core_clk),
  .core_rst_n        (core_rst_n),
  .alloc_req_valid   (alloc_req_valid),
  .alloc_credit_inc  (alloc_credit_inc),
  .alloc_tx_ready    (alloc_tx_ready),
  .xbar_src_valid    (xbar_src_valid),
  .table_req_valid   (table_req_valid),
  .stat_rx_flit      (stat_rx_flit),
  .stat_tx_flit      (stat_tx_flit),
  .stat_drop_rx_full (stat_drop_rx_full),
  .stat_drop_crc     (stat_drop_crc),
  .stat_drop_hop     (stat_drop_hop),
  .stat_drop_label   (stat_drop_label),
  .stat_drop_vc      (stat_drop_vc),
  .stat_drop_flush   (stat_drop_flush),
  .stat_slip         (stat_slip)
);
