// Port partition
module fwd_port
  import fwd_pkg::*;
(
  // PCS receive
  input  logic              rx_clk,
  input  logic              rx_rst_n,
  input  logic [255:0]      pcs_rx_data,
  input  logic              pcs_rx_valid,

  // PCS transmit
  output logic [255:0]      pcs_tx_data,
  output logic              pcs_tx_valid,

  // Clocks and resets from the spine
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              tx_clk,
  input  logic              tx_rst_n,

  // Allocator
  output logic              alloc_req_valid,
  output logic [1:0]        alloc_req_vc,
  output logic [2:0]        alloc_req_port,
  input  logic              alloc_grant_valid,
  input  logic [1:0]        alloc_grant_vc,
  output logic [1:0]        alloc_credit_inc,
  output logic              alloc_tx_ready,

  // Crossbar
  output logic              xbar_src_valid,
  output logic [FLIT_W-1:0] xbar_src_flit,
  input  logic              xbar_dst_valid,
  input  logic [FLIT_W-1:0] xbar_dst_flit,

  // Alternate-path table
  output logic              table_req_valid,
  output logic [10:0]       table_req_dest,
  input  logic              table_rsp_valid,
  input  logic [63:0]       table_rsp_entry,

  // Link state and status
  input  logic [7:0]        link_up,
  output logic              stat_rx_flit,
  output logic              stat_tx_flit,
  output logic [1:0]        stat_drop_rx_full,
  output logic              stat_drop_crc,
  output logic              stat_drop_hop,
  output logic              stat_drop_label,
  output logic              stat_drop_vc,
  output logic              stat_drop_flush,
  output logic              stat_slip,
  output logic              stat_aligned,

  // Test
  input  logic              scan_clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  localparam int ENTRY_W = FLITS_PER_ENTRY * FLIT_W;
  localparam int COUNT_W = $clog2(HOLD_DEPTH + 1);

  logic               core_clock;
  logic               rx_clock;
  logic               tx_clock;
  logic               core_rst;
  logic               rx_rst;
  logic               rx_core_rst;
  logic               tx_rst;

  logic               rx_entry_valid;
  logic               rx_entry_single;
  logic [ENTRY_W-1:0] rx_entry;
  logic               rx_accept;
  logic               slip_toggle;
  logic               rd_valid;
  logic [FLIT_W-1:0]  rd_flit;
  logic               rd_en;
  logic [1:0]         rd_drop_inc;
  logic               rx_flush;

  logic               hold_push;
  logic [FLIT_W-1:0]  hold_flit;
  logic               hold_table;
  logic [2:0]         hold_port;
  logic               hold_pop;
  logic [FLIT_W-1:0]  head_flit;
  logic               head_table;
  logic [2:0]         head_port;
  logic [COUNT_W-1:0] hold_count;

  logic               write_valid;
  logic [FLIT_W-1:0]  write_flit;
  logic [2:0]         write_port;

  logic               dst_valid;
  logic [FLIT_W-1:0]  dst_flit;
  logic               tx_dropped;
  logic               tx_written;
  logic               tx_entry_valid;
  logic [ENTRY_W-1:0] tx_entry;
  logic               tx_pop;

  // Select the scan clock at each clock root
  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (core_clock)
  );

  clock_mux u_rx_clock_mux (
    .func_clk  (rx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (rx_clock)
  );

  clock_mux u_tx_clock_mux (
    .func_clk  (tx_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (tx_clock)
  );

  // Synchronize the reset of each domain
  reset_sync u_core_reset_sync (
    .clk   (core_clock),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync u_rx_reset_sync (
    .clk   (rx_clock),
    .rst_n (rx_rst_n),
    .rst   (rx_rst)
  );

  // Take the receive reset into the core domain as well, for the slip toggle
  reset_sync u_rx_core_reset_sync (
    .clk   (core_clock),
    .rst_n (rx_rst_n),
    .rst   (rx_core_rst)
  );

  reset_sync u_tx_reset_sync (
    .clk   (tx_clock),
    .rst_n (tx_rst_n),
    .rst   (tx_rst)
  );

  // Receive path
  rx_gearbox u_rx_gearbox (
    .clk          (rx_clock),
    .rst          (rx_rst),
    .pcs_rx_data  (pcs_rx_data),
    .pcs_rx_valid (pcs_rx_valid),
    .accept       (rx_accept),
    .slip_toggle  (slip_toggle),
    .out_valid    (rx_entry_valid),
    .out_single   (rx_entry_single),
    .out_entry    (rx_entry)
  );

  rx_fifo u_rx_fifo (
    .wr_clk      (rx_clock),
    .wr_rst      (rx_rst),
    .wr_valid    (rx_entry_valid),
    .wr_single   (rx_entry_single),
    .wr_entry    (rx_entry),
    .wr_accept   (rx_accept),
    .rd_clk      (core_clock),
    .rd_rst      (core_rst),
    .rd_valid    (rd_valid),
    .rd_flit     (rd_flit),
    .rd_en       (rd_en),
    .rd_drop_inc (rd_drop_inc),
    .rd_flush    (rx_flush),
    .scan_en     (scan_en)
  );

  ingress u_ingress (
    .clk               (core_clock),
    .rst               (core_rst),
    .align_rst         (rx_core_rst),
    .rd_valid          (rd_valid),
    .rd_flit           (rd_flit),
    .rd_en             (rd_en),
    .rd_drop_inc       (rd_drop_inc),
    .rx_flush          (rx_flush),
    .slip_toggle       (slip_toggle),
    .hold_push         (hold_push),
    .hold_flit         (hold_flit),
    .hold_table        (hold_table),
    .hold_port         (hold_port),
    .hold_pop          (hold_pop),
    .head_flit         (head_flit),
    .head_table        (head_table),
    .head_port         (head_port),
    .hold_count        (hold_count),
    .write_valid       (write_valid),
    .write_flit        (write_flit),
    .write_port        (write_port),
    .table_req_valid   (table_req_valid),
    .table_req_dest    (table_req_dest),
    .table_rsp_valid   (table_rsp_valid),
    .table_rsp_entry   (table_rsp_entry),
    .link_up           (link_up),
    .stat_rx_flit      (stat_rx_flit),
    .stat_drop_rx_full (stat_drop_rx_full),
    .stat_drop_crc     (stat_drop_crc),
    .stat_drop_hop     (stat_drop_hop),
    .stat_drop_label   (stat_drop_label),
    .stat_slip         (stat_slip),
    .stat_aligned      (stat_aligned),
    .scan_en           (scan_en)
  );

  hold_queue u_hold_queue (
    .clk        (core_clock),
    .rst        (core_rst),
    .push       (hold_push),
    .push_flit  (hold_flit),
    .push_table (hold_table),
    .push_port  (hold_port),
    .pop        (hold_pop),
    .head_flit  (head_flit),
    .head_table (head_table),
    .head_port  (head_port),
    .count      (hold_count),
    .scan_en    (scan_en)
  );

  vc_buffer u_vc_buffer (
    .clk               (core_clock),
    .rst               (core_rst),
    .write_valid       (write_valid),
    .write_flit        (write_flit),
    .write_port        (write_port),
    .alloc_req_valid   (alloc_req_valid),
    .alloc_req_vc      (alloc_req_vc),
    .alloc_req_port    (alloc_req_port),
    .alloc_grant_valid (alloc_grant_valid),
    .alloc_grant_vc    (alloc_grant_vc),
    .xbar_src_valid    (xbar_src_valid),
    .xbar_src_flit     (xbar_src_flit),
    .stat_drop_vc      (stat_drop_vc)
  );

  // Register the crossbar input
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      dst_valid <= 1'b0;
    end else begin
      dst_valid <= xbar_dst_valid;
    end
  end

  always_ff @(posedge core_clock) begin
    dst_flit <= xbar_dst_flit;
  end

  // Transmit path
  tx_fifo u_tx_fifo (
    .wr_clk        (core_clock),
    .wr_rst        (core_rst),
    .wr_en         (dst_valid),
    .wr_flit       (dst_flit),
    .wr_dropped    (tx_dropped),
    .wr_ready      (alloc_tx_ready),
    .wr_credit_inc (alloc_credit_inc),
    .rd_clk        (tx_clock),
    .rd_rst        (tx_rst),
    .rd_valid      (tx_entry_valid),
    .rd_entry      (tx_entry),
    .rd_en         (tx_pop),
    .scan_en       (scan_en)
  );

  tx_gearbox u_tx_gearbox (
    .clk          (tx_clock),
    .rst          (tx_rst),
    .in_valid     (tx_entry_valid),
    .in_entry     (tx_entry),
    .in_pop       (tx_pop),
    .pcs_tx_data  (pcs_tx_data),
    .pcs_tx_valid (pcs_tx_valid)
  );

  // Count transmit FIFO writes. The FIFO flags a dropped write one cycle late, so the write is
  // delayed to meet it.
  always_ff @(posedge core_clock) begin
    if (core_rst) begin
      tx_written <= 1'b0;
      stat_tx_flit <= 1'b0;
      stat_drop_flush <= 1'b0;
    end else begin
      tx_written <= dst_valid;
      stat_tx_flit <= tx_written && !tx_dropped;
      stat_drop_flush <= tx_dropped;
    end
  end

  // Tie off the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
