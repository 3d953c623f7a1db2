// Forwarder top
module fwd_top
  import fwd_pkg::*;
(
  // Clocks and resets
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              tx_clk,
  input  logic              tx_rst_n,
  input  logic              hclk,
  input  logic              hresetn,

  // PCS port 0
  input  logic              rx_clk_0,
  input  logic              rx_rst_n_0,
  input  logic [255:0]      pcs_rx_data_0,
  input  logic              pcs_rx_valid_0,
  output logic [255:0]      pcs_tx_data_0,
  output logic              pcs_tx_valid_0,
  // PCS port 1
  input  logic              rx_clk_1,
  input  logic              rx_rst_n_1,
  input  logic [255:0]      pcs_rx_data_1,
  input  logic              pcs_rx_valid_1,
  output logic [255:0]      pcs_tx_data_1,
  output logic              pcs_tx_valid_1,
  // PCS port 2
  input  logic              rx_clk_2,
  input  logic              rx_rst_n_2,
  input  logic [255:0]      pcs_rx_data_2,
  input  logic              pcs_rx_valid_2,
  output logic [255:0]      pcs_tx_data_2,
  output logic              pcs_tx_valid_2,
  // PCS port 3
  input  logic              rx_clk_3,
  input  logic              rx_rst_n_3,
  input  logic [255:0]      pcs_rx_data_3,
  input  logic              pcs_rx_valid_3,
  output logic [255:0]      pcs_tx_data_3,
  output logic              pcs_tx_valid_3,
  // PCS port 4
  input  logic              rx_clk_4,
  input  logic              rx_rst_n_4,
  input  logic [255:0]      pcs_rx_data_4,
  input  logic              pcs_rx_valid_4,
  output logic [255:0]      pcs_tx_data_4,
  output logic              pcs_tx_valid_4,
  // PCS port 5
  input  logic              rx_clk_5,
  input  logic              rx_rst_n_5,
  input  logic [255:0]      pcs_rx_data_5,
  input  logic              pcs_rx_valid_5,
  output logic [255:0]      pcs_tx_data_5,
  output logic              pcs_tx_valid_5,
  // PCS port 6
  input  logic              rx_clk_6,
  input  logic              rx_rst_n_6,
  input  logic [255:0]      pcs_rx_data_6,
  input  logic              pcs_rx_valid_6,
  output logic [255:0]      pcs_tx_data_6,
  output logic              pcs_tx_valid_6,
  // PCS port 7
  input  logic              rx_clk_7,
  input  logic              rx_rst_n_7,
  input  logic [255:0]      pcs_rx_data_7,
  input  logic              pcs_rx_valid_7,
  output logic [255:0]      pcs_tx_data_7,
  output logic              pcs_tx_valid_7,

  // AHB-Lite
  input  logic              ahb_hsel,
  input  logic [15:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [2:0]        ahb_hburst,
  input  logic [3:0]        ahb_hprot,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic              ahb_hresp,
  output logic [31:0]       ahb_hrdata,

  // Optical link state, asynchronous
  input  logic [7:0]        ocs_link_up,

  // Test
  input  logic              scan_clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic [87:0]       scan_in,
  output logic [87:0]       scan_out
);


  // Clock roots and core reset
  logic core_clock;
  logic host_clock;
  logic core_rst;

  clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (core_clock)
  );

  clock_mux u_host_clock_mux (
    .func_clk (hclk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (host_clock)
  );

  reset_sync u_core_reset (
    .clk  (core_clock),
    .rst_n(core_rst_n),
    .rst  (core_rst)
  );

  // PCS boundary registers. Each PCS word is registered once at the top on its port's clock, so that
  // the port budgets count from registers of this level, and the partition takes it one cycle later.
  // Every port has its own transmit clock mux, so that each port's transmit tree stays local.
  logic [PORTS-1:0]              rx_clock;
  logic [PORTS-1:0]              tx_clock;
  logic [PORTS-1:0][WORD_W-1:0]  rx_data;
  logic [PORTS-1:0]              rx_valid;
  logic [PORTS-1:0][WORD_W-1:0]  tx_data;
  logic [PORTS-1:0]              tx_valid;

  clock_mux u_tx_clock_mux_0 (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clock[0])
  );

  clock_mux u_tx_clock_mux_1 (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clock[1])
  );

  clock_mux u_tx_clock_mux_2 (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clock[2])
  );

  clock_mux u_tx_clock_mux_3 (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clock[3])
  );

  clock_mux u_tx_clock_mux_4 (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clock[4])
  );

  clock_mux u_tx_clock_mux_5 (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clock[5])
  );

  clock_mux u_tx_clock_mux_6 (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clock[6])
  );

  clock_mux u_tx_clock_mux_7 (
    .func_clk (tx_clk),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (tx_clock[7])
  );

  clock_mux u_rx_clock_mux_0 (
    .func_clk (rx_clk_0),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[0])
  );

  clock_mux u_rx_clock_mux_1 (
    .func_clk (rx_clk_1),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[1])
  );

  clock_mux u_rx_clock_mux_2 (
    .func_clk (rx_clk_2),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[2])
  );

  clock_mux u_rx_clock_mux_3 (
    .func_clk (rx_clk_3),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[3])
  );

  clock_mux u_rx_clock_mux_4 (
    .func_clk (rx_clk_4),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[4])
  );

  clock_mux u_rx_clock_mux_5 (
    .func_clk (rx_clk_5),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[5])
  );

  clock_mux u_rx_clock_mux_6 (
    .func_clk (rx_clk_6),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[6])
  );

  clock_mux u_rx_clock_mux_7 (
    .func_clk (rx_clk_7),
    .scan_clk (scan_clk),
    .test_mode(test_mode),
    .clk      (rx_clock[7])
  );

  pcs_register u_rx_register_0 (
    .clk      (rx_clock[0]),
    .data_in  (pcs_rx_data_0),
    .valid_in (pcs_rx_valid_0),
    .data_out (rx_data[0]),
    .valid_out(rx_valid[0])
  );

  pcs_register u_rx_register_1 (
    .clk      (rx_clock[1]),
    .data_in  (pcs_rx_data_1),
    .valid_in (pcs_rx_valid_1),
    .data_out (rx_data[1]),
    .valid_out(rx_valid[1])
  );

  pcs_register u_rx_register_2 (
    .clk      (rx_clock[2]),
    .data_in  (pcs_rx_data_2),
    .valid_in (pcs_rx_valid_2),
    .data_out (rx_data[2]),
    .valid_out(rx_valid[2])
  );

  pcs_register u_rx_register_3 (
    .clk      (rx_clock[3]),
    .data_in  (pcs_rx_data_3),
    .valid_in (pcs_rx_valid_3),
    .data_out (rx_data[3]),
    .valid_out(rx_valid[3])
  );

  pcs_register u_rx_register_4 (
    .clk      (rx_clock[4]),
    .data_in  (pcs_rx_data_4),
    .valid_in (pcs_rx_valid_4),
    .data_out (rx_data[4]),
    .valid_out(rx_valid[4])
  );

  pcs_register u_rx_register_5 (
    .clk      (rx_clock[5]),
    .data_in  (pcs_rx_data_5),
    .valid_in (pcs_rx_valid_5),
    .data_out (rx_data[5]),
    .valid_out(rx_valid[5])
  );

  pcs_register u_rx_register_6 (
    .clk      (rx_clock[6]),
    .data_in  (pcs_rx_data_6),
    .valid_in (pcs_rx_valid_6),
    .data_out (rx_data[6]),
    .valid_out(rx_valid[6])
  );

  pcs_register u_rx_register_7 (
    .clk      (rx_clock[7]),
    .data_in  (pcs_rx_data_7),
    .valid_in (pcs_rx_valid_7),
    .data_out (rx_data[7]),
    .valid_out(rx_valid[7])
  );

  pcs_register u_tx_register_0 (
    .clk      (tx_clock[0]),
    .data_in  (tx_data[0]),
    .valid_in (tx_valid[0]),
    .data_out (pcs_tx_data_0),
    .valid_out(pcs_tx_valid_0)
  );

  pcs_register u_tx_register_1 (
    .clk      (tx_clock[1]),
    .data_in  (tx_data[1]),
    .valid_in (tx_valid[1]),
    .data_out (pcs_tx_data_1),
    .valid_out(pcs_tx_valid_1)
  );

  pcs_register u_tx_register_2 (
    .clk      (tx_clock[2]),
    .data_in  (tx_data[2]),
    .valid_in (tx_valid[2]),
    .data_out (pcs_tx_data_2),
    .valid_out(pcs_tx_valid_2)
  );

  pcs_register u_tx_register_3 (
    .clk      (tx_clock[3]),
    .data_in  (tx_data[3]),
    .valid_in (tx_valid[3]),
    .data_out (pcs_tx_data_3),
    .valid_out(pcs_tx_valid_3)
  );

  pcs_register u_tx_register_4 (
    .clk      (tx_clock[4]),
    .data_in  (tx_data[4]),
    .valid_in (tx_valid[4]),
    .data_out (pcs_tx_data_4),
    .valid_out(pcs_tx_valid_4)
  );

  pcs_register u_tx_register_5 (
    .clk      (tx_clock[5]),
    .data_in  (tx_data[5]),
    .valid_in (tx_valid[5]),
    .data_out (pcs_tx_data_5),
    .valid_out(pcs_tx_valid_5)
  );

  pcs_register u_tx_register_6 (
    .clk      (tx_clock[6]),
    .data_in  (tx_data[6]),
    .valid_in (tx_valid[6]),
    .data_out (pcs_tx_data_6),
    .valid_out(pcs_tx_valid_6)
  );

  pcs_register u_tx_register_7 (
    .clk      (tx_clock[7]),
    .data_in  (tx_data[7]),
    .valid_in (tx_valid[7]),
    .data_out (pcs_tx_data_7),
    .valid_out(pcs_tx_valid_7)
  );

  // Partition signals, indexed by port
  logic [PORTS-1:0]              alloc_req_valid;
  logic [PORTS-1:0][1:0]         alloc_req_vc;
  logic [PORTS-1:0][2:0]         alloc_req_port;
  logic [PORTS-1:0]              alloc_grant_valid;
  logic [PORTS-1:0][1:0]         alloc_grant_vc;
  logic [PORTS-1:0][1:0]         alloc_credit_inc;
  logic [PORTS-1:0]              alloc_tx_ready;
  logic [PORTS-1:0]              xbar_src_valid;
  logic [PORTS-1:0][FLIT_W-1:0]  xbar_src_flit;
  logic [PORTS-1:0]              xbar_dst_valid;
  logic [PORTS-1:0][FLIT_W-1:0]  xbar_dst_flit;
  logic [PORTS-1:0]              table_req_valid;
  logic [PORTS-1:0][DEST_W-1:0]  table_req_dest;
  logic [PORTS-1:0]              table_rsp_valid;
  logic [PORTS-1:0][63:0]        table_rsp_entry;
  logic [PORTS-1:0]              link_up;
  logic [PORTS-1:0]              stat_rx_flit;
  logic [PORTS-1:0]              stat_tx_flit;
  logic [PORTS-1:0][1:0]         stat_drop_rx_full;
  logic [PORTS-1:0]              stat_drop_crc;
  logic [PORTS-1:0]              stat_drop_hop;
  logic [PORTS-1:0]              stat_drop_label;
  logic [PORTS-1:0]              stat_drop_vc;
  logic [PORTS-1:0]              stat_drop_flush;
  logic [PORTS-1:0]              stat_slip;
  logic [PORTS-1:0]              stat_aligned;

  fwd_port u_port0 (
    .rx_clk           (rx_clk_0),
    .rx_rst_n         (rx_rst_n_0),
    .pcs_rx_data      (rx_data[0]),
    .pcs_rx_valid     (rx_valid[0]),
    .pcs_tx_data      (tx_data[0]),
    .pcs_tx_valid     (tx_valid[0]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .alloc_req_valid  (alloc_req_valid[0]),
    .alloc_req_vc     (alloc_req_vc[0]),
    .alloc_req_port   (alloc_req_port[0]),
    .alloc_grant_valid(alloc_grant_valid[0]),
    .alloc_grant_vc   (alloc_grant_vc[0]),
    .alloc_credit_inc (alloc_credit_inc[0]),
    .alloc_tx_ready   (alloc_tx_ready[0]),
    .xbar_src_valid   (xbar_src_valid[0]),
    .xbar_src_flit    (xbar_src_flit[0]),
    .xbar_dst_valid   (xbar_dst_valid[0]),
    .xbar_dst_flit    (xbar_dst_flit[0]),
    .table_req_valid  (table_req_valid[0]),
    .table_req_dest   (table_req_dest[0]),
    .table_rsp_valid  (table_rsp_valid[0]),
    .table_rsp_entry  (table_rsp_entry[0]),
    .link_up          (link_up),
    .stat_rx_flit     (stat_rx_flit[0]),
    .stat_tx_flit     (stat_tx_flit[0]),
    .stat_drop_rx_full(stat_drop_rx_full[0]),
    .stat_drop_crc    (stat_drop_crc[0]),
    .stat_drop_hop    (stat_drop_hop[0]),
    .stat_drop_label  (stat_drop_label[0]),
    .stat_drop_vc     (stat_drop_vc[0]),
    .stat_drop_flush  (stat_drop_flush[0]),
    .stat_slip        (stat_slip[0]),
    .stat_aligned     (stat_aligned[0]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  fwd_port u_port1 (
    .rx_clk           (rx_clk_1),
    .rx_rst_n         (rx_rst_n_1),
    .pcs_rx_data      (rx_data[1]),
    .pcs_rx_valid     (rx_valid[1]),
    .pcs_tx_data      (tx_data[1]),
    .pcs_tx_valid     (tx_valid[1]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .alloc_req_valid  (alloc_req_valid[1]),
    .alloc_req_vc     (alloc_req_vc[1]),
    .alloc_req_port   (alloc_req_port[1]),
    .alloc_grant_valid(alloc_grant_valid[1]),
    .alloc_grant_vc   (alloc_grant_vc[1]),
    .alloc_credit_inc (alloc_credit_inc[1]),
    .alloc_tx_ready   (alloc_tx_ready[1]),
    .xbar_src_valid   (xbar_src_valid[1]),
    .xbar_src_flit    (xbar_src_flit[1]),
    .xbar_dst_valid   (xbar_dst_valid[1]),
    .xbar_dst_flit    (xbar_dst_flit[1]),
    .table_req_valid  (table_req_valid[1]),
    .table_req_dest   (table_req_dest[1]),
    .table_rsp_valid  (table_rsp_valid[1]),
    .table_rsp_entry  (table_rsp_entry[1]),
    .link_up          (link_up),
    .stat_rx_flit     (stat_rx_flit[1]),
    .stat_tx_flit     (stat_tx_flit[1]),
    .stat_drop_rx_full(stat_drop_rx_full[1]),
    .stat_drop_crc    (stat_drop_crc[1]),
    .stat_drop_hop    (stat_drop_hop[1]),
    .stat_drop_label  (stat_drop_label[1]),
    .stat_drop_vc     (stat_drop_vc[1]),
    .stat_drop_flush  (stat_drop_flush[1]),
    .stat_slip        (stat_slip[1]),
    .stat_aligned     (stat_aligned[1]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  fwd_port u_port2 (
    .rx_clk           (rx_clk_2),
    .rx_rst_n         (rx_rst_n_2),
    .pcs_rx_data      (rx_data[2]),
    .pcs_rx_valid     (rx_valid[2]),
    .pcs_tx_data      (tx_data[2]),
    .pcs_tx_valid     (tx_valid[2]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .alloc_req_valid  (alloc_req_valid[2]),
    .alloc_req_vc     (alloc_req_vc[2]),
    .alloc_req_port   (alloc_req_port[2]),
    .alloc_grant_valid(alloc_grant_valid[2]),
    .alloc_grant_vc   (alloc_grant_vc[2]),
    .alloc_credit_inc (alloc_credit_inc[2]),
    .alloc_tx_ready   (alloc_tx_ready[2]),
    .xbar_src_valid   (xbar_src_valid[2]),
    .xbar_src_flit    (xbar_src_flit[2]),
    .xbar_dst_valid   (xbar_dst_valid[2]),
    .xbar_dst_flit    (xbar_dst_flit[2]),
    .table_req_valid  (table_req_valid[2]),
    .table_req_dest   (table_req_dest[2]),
    .table_rsp_valid  (table_rsp_valid[2]),
    .table_rsp_entry  (table_rsp_entry[2]),
    .link_up          (link_up),
    .stat_rx_flit     (stat_rx_flit[2]),
    .stat_tx_flit     (stat_tx_flit[2]),
    .stat_drop_rx_full(stat_drop_rx_full[2]),
    .stat_drop_crc    (stat_drop_crc[2]),
    .stat_drop_hop    (stat_drop_hop[2]),
    .stat_drop_label  (stat_drop_label[2]),
    .stat_drop_vc     (stat_drop_vc[2]),
    .stat_drop_flush  (stat_drop_flush[2]),
    .stat_slip        (stat_slip[2]),
    .stat_aligned     (stat_aligned[2]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  fwd_port u_port3 (
    .rx_clk           (rx_clk_3),
    .rx_rst_n         (rx_rst_n_3),
    .pcs_rx_data      (rx_data[3]),
    .pcs_rx_valid     (rx_valid[3]),
    .pcs_tx_data      (tx_data[3]),
    .pcs_tx_valid     (tx_valid[3]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .alloc_req_valid  (alloc_req_valid[3]),
    .alloc_req_vc     (alloc_req_vc[3]),
    .alloc_req_port   (alloc_req_port[3]),
    .alloc_grant_valid(alloc_grant_valid[3]),
    .alloc_grant_vc   (alloc_grant_vc[3]),
    .alloc_credit_inc (alloc_credit_inc[3]),
    .alloc_tx_ready   (alloc_tx_ready[3]),
    .xbar_src_valid   (xbar_src_valid[3]),
    .xbar_src_flit    (xbar_src_flit[3]),
    .xbar_dst_valid   (xbar_dst_valid[3]),
    .xbar_dst_flit    (xbar_dst_flit[3]),
    .table_req_valid  (table_req_valid[3]),
    .table_req_dest   (table_req_dest[3]),
    .table_rsp_valid  (table_rsp_valid[3]),
    .table_rsp_entry  (table_rsp_entry[3]),
    .link_up          (link_up),
    .stat_rx_flit     (stat_rx_flit[3]),
    .stat_tx_flit     (stat_tx_flit[3]),
    .stat_drop_rx_full(stat_drop_rx_full[3]),
    .stat_drop_crc    (stat_drop_crc[3]),
    .stat_drop_hop    (stat_drop_hop[3]),
    .stat_drop_label  (stat_drop_label[3]),
    .stat_drop_vc     (stat_drop_vc[3]),
    .stat_drop_flush  (stat_drop_flush[3]),
    .stat_slip        (stat_slip[3]),
    .stat_aligned     (stat_aligned[3]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  fwd_port u_port4 (
    .rx_clk           (rx_clk_4),
    .rx_rst_n         (rx_rst_n_4),
    .pcs_rx_data      (rx_data[4]),
    .pcs_rx_valid     (rx_valid[4]),
    .pcs_tx_data      (tx_data[4]),
    .pcs_tx_valid     (tx_valid[4]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .alloc_req_valid  (alloc_req_valid[4]),
    .alloc_req_vc     (alloc_req_vc[4]),
    .alloc_req_port   (alloc_req_port[4]),
    .alloc_grant_valid(alloc_grant_valid[4]),
    .alloc_grant_vc   (alloc_grant_vc[4]),
    .alloc_credit_inc (alloc_credit_inc[4]),
    .alloc_tx_ready   (alloc_tx_ready[4]),
    .xbar_src_valid   (xbar_src_valid[4]),
    .xbar_src_flit    (xbar_src_flit[4]),
    .xbar_dst_valid   (xbar_dst_valid[4]),
    .xbar_dst_flit    (xbar_dst_flit[4]),
    .table_req_valid  (table_req_valid[4]),
    .table_req_dest   (table_req_dest[4]),
    .table_rsp_valid  (table_rsp_valid[4]),
    .table_rsp_entry  (table_rsp_entry[4]),
    .link_up          (link_up),
    .stat_rx_flit     (stat_rx_flit[4]),
    .stat_tx_flit     (stat_tx_flit[4]),
    .stat_drop_rx_full(stat_drop_rx_full[4]),
    .stat_drop_crc    (stat_drop_crc[4]),
    .stat_drop_hop    (stat_drop_hop[4]),
    .stat_drop_label  (stat_drop_label[4]),
    .stat_drop_vc     (stat_drop_vc[4]),
    .stat_drop_flush  (stat_drop_flush[4]),
    .stat_slip        (stat_slip[4]),
    .stat_aligned     (stat_aligned[4]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (scan_out[39:32])
  );

  fwd_port u_port5 (
    .rx_clk           (rx_clk_5),
    .rx_rst_n         (rx_rst_n_5),
    .pcs_rx_data      (rx_data[5]),
    .pcs_rx_valid     (rx_valid[5]),
    .pcs_tx_data      (tx_data[5]),
    .pcs_tx_valid     (tx_valid[5]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .alloc_req_valid  (alloc_req_valid[5]),
    .alloc_req_vc     (alloc_req_vc[5]),
    .alloc_req_port   (alloc_req_port[5]),
    .alloc_grant_valid(alloc_grant_valid[5]),
    .alloc_grant_vc   (alloc_grant_vc[5]),
    .alloc_credit_inc (alloc_credit_inc[5]),
    .alloc_tx_ready   (alloc_tx_ready[5]),
    .xbar_src_valid   (xbar_src_valid[5]),
    .xbar_src_flit    (xbar_src_flit[5]),
    .xbar_dst_valid   (xbar_dst_valid[5]),
    .xbar_dst_flit    (xbar_dst_flit[5]),
    .table_req_valid  (table_req_valid[5]),
    .table_req_dest   (table_req_dest[5]),
    .table_rsp_valid  (table_rsp_valid[5]),
    .table_rsp_entry  (table_rsp_entry[5]),
    .link_up          (link_up),
    .stat_rx_flit     (stat_rx_flit[5]),
    .stat_tx_flit     (stat_tx_flit[5]),
    .stat_drop_rx_full(stat_drop_rx_full[5]),
    .stat_drop_crc    (stat_drop_crc[5]),
    .stat_drop_hop    (stat_drop_hop[5]),
    .stat_drop_label  (stat_drop_label[5]),
    .stat_drop_vc     (stat_drop_vc[5]),
    .stat_drop_flush  (stat_drop_flush[5]),
    .stat_slip        (stat_slip[5]),
    .stat_aligned     (stat_aligned[5]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:40]),
    .scan_out         (scan_out[47:40])
  );

  fwd_port u_port6 (
    .rx_clk           (rx_clk_6),
    .rx_rst_n         (rx_rst_n_6),
    .pcs_rx_data      (rx_data[6]),
    .pcs_rx_valid     (rx_valid[6]),
    .pcs_tx_data      (tx_data[6]),
    .pcs_tx_valid     (tx_valid[6]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .alloc_req_valid  (alloc_req_valid[6]),
    .alloc_req_vc     (alloc_req_vc[6]),
    .alloc_req_port   (alloc_req_port[6]),
    .alloc_grant_valid(alloc_grant_valid[6]),
    .alloc_grant_vc   (alloc_grant_vc[6]),
    .alloc_credit_inc (alloc_credit_inc[6]),
    .alloc_tx_ready   (alloc_tx_ready[6]),
    .xbar_src_valid   (xbar_src_valid[6]),
    .xbar_src_flit    (xbar_src_flit[6]),
    .xbar_dst_valid   (xbar_dst_valid[6]),
    .xbar_dst_flit    (xbar_dst_flit[6]),
    .table_req_valid  (table_req_valid[6]),
    .table_req_dest   (table_req_dest[6]),
    .table_rsp_valid  (table_rsp_valid[6]),
    .table_rsp_entry  (table_rsp_entry[6]),
    .link_up          (link_up),
    .stat_rx_flit     (stat_rx_flit[6]),
    .stat_tx_flit     (stat_tx_flit[6]),
    .stat_drop_rx_full(stat_drop_rx_full[6]),
    .stat_drop_crc    (stat_drop_crc[6]),
    .stat_drop_hop    (stat_drop_hop[6]),
    .stat_drop_label  (stat_drop_label[6]),
    .stat_drop_vc     (stat_drop_vc[6]),
    .stat_drop_flush  (stat_drop_flush[6]),
    .stat_slip        (stat_slip[6]),
    .stat_aligned     (stat_aligned[6]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[55:48]),
    .scan_out         (scan_out[55:48])
  );

  fwd_port u_port7 (
    .rx_clk           (rx_clk_7),
    .rx_rst_n         (rx_rst_n_7),
    .pcs_rx_data      (rx_data[7]),
    .pcs_rx_valid     (rx_valid[7]),
    .pcs_tx_data      (tx_data[7]),
    .pcs_tx_valid     (tx_valid[7]),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .tx_clk           (tx_clk),
    .tx_rst_n         (tx_rst_n),
    .alloc_req_valid  (alloc_req_valid[7]),
    .alloc_req_vc     (alloc_req_vc[7]),
    .alloc_req_port   (alloc_req_port[7]),
    .alloc_grant_valid(alloc_grant_valid[7]),
    .alloc_grant_vc   (alloc_grant_vc[7]),
    .alloc_credit_inc (alloc_credit_inc[7]),
    .alloc_tx_ready   (alloc_tx_ready[7]),
    .xbar_src_valid   (xbar_src_valid[7]),
    .xbar_src_flit    (xbar_src_flit[7]),
    .xbar_dst_valid   (xbar_dst_valid[7]),
    .xbar_dst_flit    (xbar_dst_flit[7]),
    .table_req_valid  (table_req_valid[7]),
    .table_req_dest   (table_req_dest[7]),
    .table_rsp_valid  (table_rsp_valid[7]),
    .table_rsp_entry  (table_rsp_entry[7]),
    .link_up          (link_up),
    .stat_rx_flit     (stat_rx_flit[7]),
    .stat_tx_flit     (stat_tx_flit[7]),
    .stat_drop_rx_full(stat_drop_rx_full[7]),
    .stat_drop_crc    (stat_drop_crc[7]),
    .stat_drop_hop    (stat_drop_hop[7]),
    .stat_drop_label  (stat_drop_label[7]),
    .stat_drop_vc     (stat_drop_vc[7]),
    .stat_drop_flush  (stat_drop_flush[7]),
    .stat_slip        (stat_slip[7]),
    .stat_aligned     (stat_aligned[7]),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:56]),
    .scan_out         (scan_out[63:56])
  );

  // Chains of the top are stitched after synthesis
  assign scan_out[87:64] = '0;

  // Allocator and crossbar
  logic [PORTS-1:0][PORTS-1:0] grant_input;
  logic [PORTS-1:0]            tx_ready_seen;

  allocator u_allocator (
    .clk          (core_clock),
    .rst          (core_rst),
    .req_valid    (alloc_req_valid),
    .req_vc       (alloc_req_vc),
    .req_port     (alloc_req_port),
    .credit_inc   (alloc_credit_inc),
    .tx_ready     (alloc_tx_ready),
    .grant_valid  (alloc_grant_valid),
    .grant_vc     (alloc_grant_vc),
    .grant_input  (grant_input),
    .tx_ready_seen(tx_ready_seen)
  );

  crossbar u_crossbar (
    .clk        (core_clock),
    .rst        (core_rst),
    .grant_input(grant_input),
    .src_valid  (xbar_src_valid),
    .src_flit   (xbar_src_flit),
    .dst_valid  (xbar_dst_valid),
    .dst_flit   (xbar_dst_flit)
  );

  // Alternate-path table
  logic              reg_table_req_valid;
  logic              reg_table_req_write;
  logic [DEST_W-1:0] reg_table_req_dest;
  logic [63:0]       reg_table_req_data;
  logic              reg_table_rsp_valid;
  logic [63:0]       reg_table_rsp_entry;

  path_table u_table (
    .clk           (core_clock),
    .rst           (core_rst),
    .port_req_valid(table_req_valid),
    .port_req_dest (table_req_dest),
    .port_rsp_valid(table_rsp_valid),
    .port_rsp_entry(table_rsp_entry),
    .reg_req_valid (reg_table_req_valid),
    .reg_req_write (reg_table_req_write),
    .reg_req_dest  (reg_table_req_dest),
    .reg_req_data  (reg_table_req_data),
    .reg_rsp_valid (reg_table_rsp_valid),
    .reg_rsp_entry (reg_table_rsp_entry),
    .scan_en       (scan_en)
  );

  // AHB-Lite slave and register block
  logic        hs_req;
  logic [13:0] hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;

  ahb_slave u_ahb_slave (
    .hclk     (host_clock),
    .hresetn  (hresetn),
    .hsel     (ahb_hsel),
    .haddr    (ahb_haddr),
    .htrans   (ahb_htrans),
    .hwrite   (ahb_hwrite),
    .hsize    (ahb_hsize),
    .hwdata   (ahb_hwdata),
    .hready   (ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp    (ahb_hresp),
    .hrdata   (ahb_hrdata),
    .core_rst (core_rst),
    .hs_req   (hs_req),
    .hs_addr  (hs_addr),
    .hs_write (hs_write),
    .hs_wdata (hs_wdata),
    .hs_ack   (hs_ack),
    .hs_rdata (hs_rdata),
    .hs_err   (hs_err)
  );

  logic [PORTS-1:0] force_up;
  logic [PORTS-1:0] force_down;
  logic [PORTS-1:0] link_synced;

  regs u_regs (
    .clk              (core_clock),
    .rst              (core_rst),
    .hs_req           (hs_req),
    .hs_addr          (hs_addr),
    .hs_write         (hs_write),
    .hs_wdata         (hs_wdata),
    .hs_ack           (hs_ack),
    .hs_rdata         (hs_rdata),
    .hs_err           (hs_err),
    .table_req_valid  (reg_table_req_valid),
    .table_req_write  (reg_table_req_write),
    .table_req_dest   (reg_table_req_dest),
    .table_req_data   (reg_table_req_data),
    .table_rsp_valid  (reg_table_rsp_valid),
    .table_rsp_entry  (reg_table_rsp_entry),
    .force_up         (force_up),
    .force_down       (force_down),
    .link_synced      (link_synced),
    .link_up          (link_up),
    .tx_ready         (tx_ready_seen),
    .stat_rx_flit     (stat_rx_flit),
    .stat_tx_flit     (stat_tx_flit),
    .stat_drop_rx_full(stat_drop_rx_full),
    .stat_drop_crc    (stat_drop_crc),
    .stat_drop_hop    (stat_drop_hop),
    .stat_drop_label  (stat_drop_label),
    .stat_drop_vc     (stat_drop_vc),
    .stat_drop_flush  (stat_drop_flush),
    .stat_slip        (stat_slip),
    .stat_aligned     (stat_aligned)
  );

  // Link state
  link_sync u_link_sync (
    .clk        (core_clock),
    .rst        (core_rst),
    .ocs_link_up(ocs_link_up),
    .force_up   (force_up),
    .force_down (force_down),
    .link_synced(link_synced),
    .link_up    (link_up)
  );

endmodule
