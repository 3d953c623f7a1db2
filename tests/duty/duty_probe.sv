// Load duty of the register banks

// Count the cycles of one clock in which each entry of a bank loads
module bank_counter #(
  parameter string LEVEL = "",
  parameter string UNIT = "",
  parameter string BANK = "",
  parameter string CLOCK = "",
  parameter string ENABLE = "",
  parameter int WIDTH = 1,
  parameter int ENTRIES = 1
) (
  input logic               clk,
  input logic [ENTRIES-1:0] load
);

  longint cycles = 0;
  longint loads [ENTRIES];

  initial foreach (loads[i]) loads[i] = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    for (int i = 0; i < ENTRIES; i++) if (load[i] === 1'b1) loads[i] <= loads[i] + 1;
  end

  final begin
    longint low;
    longint high;
    longint sum;
    low = loads[0];
    high = loads[0];
    sum = 0;
    foreach (loads[i]) begin
      if (loads[i] < low) low = loads[i];
      if (loads[i] > high) high = loads[i];
      sum += loads[i];
    end
    $display("DUTY|%s|%s|%s|%0d|%0d|%s|%s|%0d|%0.1f|%0d|%0d", LEVEL, UNIT, BANK, WIDTH, WIDTH * ENTRIES,
             CLOCK, ENABLE, low, real'(sum) / ENTRIES, high, cycles);
  end

endmodule

// Banks of one partition
`define PORT_BANKS(p) \
  for (genvar e = 0; e < 16; e++) begin : g_tx_mem_``p \
    assign tx_mem_load_``p[e] = u_tb.dut.u_port``p.u_tx_fifo.write && u_tb.dut.u_port``p.u_tx_fifo.wr_bin[3:0] == 4'(e); \
  end \
  for (genvar e = 0; e < 4; e++) begin : g_rx_mem_``p \
    assign rx_mem_load_``p[e] = u_tb.dut.u_port``p.u_rx_fifo.write && u_tb.dut.u_port``p.u_rx_fifo.wr_bin[1:0] == 2'(e); \
  end \
  for (genvar e = 0; e < 8; e++) begin : g_hold_``p \
    assign hold_load_``p[e] = !u_tb.dut.u_port``p.u_hold_queue.full && u_tb.dut.u_port``p.u_hold_queue.write_pointer == 3'(e); \
  end \
  bank_counter #(`"u_port``p`", "u_tx_fifo", "mem[0..15]", "tx_fifo.wr_clk", "write && wr_bin[3:0]==i", 192, 16) \
    u_tx_mem_``p (u_tb.dut.u_port``p.u_tx_fifo.wr_clk, tx_mem_load_``p); \
  bank_counter #(`"u_port``p`", "u_tx_fifo", "wr_bin, wr_gray", "tx_fifo.wr_clk", "wr_clear || write", 10, 1) \
    u_tx_wr_``p (u_tb.dut.u_port``p.u_tx_fifo.wr_clk, u_tb.dut.u_port``p.u_tx_fifo.wr_clear || u_tb.dut.u_port``p.u_tx_fifo.write); \
  bank_counter #(`"u_port``p`", "u_rx_fifo", "mem[0..3]", "rx_fifo.wr_clk", "write && wr_bin[1:0]==i", 384, 4) \
    u_rx_mem_``p (u_tb.dut.u_port``p.u_rx_fifo.wr_clk, rx_mem_load_``p); \
  bank_counter #(`"u_port``p`", "u_rx_fifo", "wr_bin, wr_gray", "rx_fifo.wr_clk", "wr_clear || write", 6, 1) \
    u_rx_wr_``p (u_tb.dut.u_port``p.u_rx_fifo.wr_clk, u_tb.dut.u_port``p.u_rx_fifo.wr_clear || u_tb.dut.u_port``p.u_rx_fifo.write); \
  bank_counter #(`"u_port``p`", "u_hold_queue", "entry_flit/table/port[0..7]", "hold_queue.clk", "!full && write_pointer==i", 196, 8) \
    u_hold_``p (u_tb.dut.u_port``p.u_hold_queue.clk, hold_load_``p); \
  bank_counter #(`"u_port``p`", "u_hold_queue", "write_pointer, read_pointer, count", "hold_queue.clk", "rst || push || pop", 10, 1) \
    u_hold_pointers_``p (u_tb.dut.u_port``p.u_hold_queue.clk, u_tb.dut.u_port``p.u_hold_queue.rst || u_tb.dut.u_port``p.u_hold_queue.push || u_tb.dut.u_port``p.u_hold_queue.pop); \
  bank_counter #(`"u_port``p`", "u_ingress", "stage0_flit, stage1_flit", "ingress.clk", "none", 384, 1) \
    u_ingress_stages_``p (u_tb.dut.u_port``p.u_ingress.clk, 1'b1); \
  bank_counter #(`"u_port``p`", "u_ingress", "write_flit, write_port", "ingress.clk", "none", 195, 1) \
    u_ingress_write_``p (u_tb.dut.u_port``p.u_ingress.clk, 1'b1); \
  bank_counter #(`"u_port``p`", "u_ingress", "lookup_flit", "ingress.clk", "!lookup_pending", 192, 1) \
    u_ingress_lookup_``p (u_tb.dut.u_port``p.u_ingress.clk, !u_tb.dut.u_port``p.u_ingress.lookup_pending); \
  bank_counter #(`"u_port``p`", "u_vc_buffer", "xbar_src_flit", "vc_buffer.clk", "none", 192, 1) \
    u_vc_out_``p (u_tb.dut.u_port``p.u_vc_buffer.clk, 1'b1); \
  bank_counter #(`"u_port``p`", "u_rx_gearbox", "word", "rx_gearbox.clk", "none", 256, 1) \
    u_rx_word_``p (u_tb.dut.u_port``p.u_rx_gearbox.clk, 1'b1); \
  bank_counter #(`"u_port``p`", "u_rx_gearbox", "held, out_entry", "rx_gearbox.clk", "take", 384, 1) \
    u_rx_entry_``p (u_tb.dut.u_port``p.u_rx_gearbox.clk, u_tb.dut.u_port``p.u_rx_gearbox.take); \
  bank_counter #(`"u_port``p`", "u_tx_gearbox", "pcs_tx_data, held", "tx_gearbox.clk", "send", 256, 1) \
    u_tx_word_``p (u_tb.dut.u_port``p.u_tx_gearbox.clk, u_tb.dut.u_port``p.u_tx_gearbox.send); \
  bank_counter #(`"u_port``p`", "fwd_port", "dst_flit", "core_clock", "none", 192, 1) \
    u_dst_``p (u_tb.dut.u_port``p.core_clock, 1'b1);

module duty_probe;

  fwd_tb u_tb ();

  // Partitions
  logic [15:0] tx_mem_load_0, tx_mem_load_1, tx_mem_load_2, tx_mem_load_3;
  logic [15:0] tx_mem_load_4, tx_mem_load_5, tx_mem_load_6, tx_mem_load_7;
  logic [3:0]  rx_mem_load_0, rx_mem_load_1, rx_mem_load_2, rx_mem_load_3;
  logic [3:0]  rx_mem_load_4, rx_mem_load_5, rx_mem_load_6, rx_mem_load_7;
  logic [7:0]  hold_load_0, hold_load_1, hold_load_2, hold_load_3;
  logic [7:0]  hold_load_4, hold_load_5, hold_load_6, hold_load_7;

  `PORT_BANKS(0)
  `PORT_BANKS(1)
  `PORT_BANKS(2)
  `PORT_BANKS(3)
  `PORT_BANKS(4)
  `PORT_BANKS(5)
  `PORT_BANKS(6)
  `PORT_BANKS(7)

  // Configuration and table access
  bank_counter #("fwd_top", "u_regs", "address, write, wdata", "regs.clk", "state==IDLE && request_seen", 45, 1)
    u_regs_request (u_tb.dut.u_regs.clk, u_tb.dut.u_regs.state == 2'd0 && u_tb.dut.u_regs.request_seen);
  bank_counter #("fwd_top", "u_regs", "staging", "regs.clk", "rst || state==DECODE && write && is_table && !address[2]", 32, 1)
    u_regs_staging (u_tb.dut.u_regs.clk, u_tb.dut.u_regs.rst
                    || u_tb.dut.u_regs.state == 2'd1 && u_tb.dut.u_regs.write && u_tb.dut.u_regs.is_table
                       && !u_tb.dut.u_regs.address[2]);
  bank_counter #("fwd_top", "u_regs", "counter (9 per port, wrapping)", "regs.clk", "none", 2304, 1)
    u_regs_counters (u_tb.dut.u_regs.clk, 1'b1);
  bank_counter #("fwd_top", "u_regs", "event_count, aligned", "regs.clk", "none", 152, 1)
    u_regs_events (u_tb.dut.u_regs.clk, 1'b1);
  logic [1:0] force_load;
  assign force_load[0] = u_tb.dut.u_regs.rst || u_tb.dut.u_regs.state == 2'd1 && !u_tb.dut.u_regs.table_access
                         && u_tb.dut.u_regs.write && u_tb.dut.u_regs.is_force_up;
  assign force_load[1] = u_tb.dut.u_regs.rst || u_tb.dut.u_regs.state == 2'd1 && !u_tb.dut.u_regs.table_access
                         && u_tb.dut.u_regs.write && u_tb.dut.u_regs.is_force_down;
  bank_counter #("fwd_top", "u_regs", "force_up, force_down", "regs.clk",
                 "rst || state==DECODE && !table_access && write && is_force_*", 8, 2)
    u_regs_force (u_tb.dut.u_regs.clk, force_load);
  bank_counter #("fwd_top", "u_table", "port_dest_q, reading_bank, port_rsp_entry", "path_table.clk", "none", 632, 1)
    u_table_pipe (u_tb.dut.u_table.clk, 1'b1);

  // Spine
  bank_counter #("fwd_top", "u_crossbar", "src_flit_q, dst_flit", "crossbar.clk", "none", 3072, 1)
    u_crossbar_flits (u_tb.dut.u_crossbar.clk, 1'b1);
  bank_counter #("fwd_top", "u_allocator", "push_port_q, push_onehot_q, grant_vc", "allocator.clk", "none", 104, 1)
    u_allocator_pipe (u_tb.dut.u_allocator.clk, 1'b1);

  // Transmit credits of each output
  logic [7:0] credit_load;
  for (genvar o = 0; o < 8; o++) begin : g_credit
    assign credit_load[o] = u_tb.dut.u_allocator.gen_credit[o].u_credit.rst
                         || u_tb.dut.u_allocator.gen_credit[o].u_credit.ready_rise
                         || u_tb.dut.u_allocator.gen_credit[o].u_credit.tx_ready;
  end
  bank_counter #("fwd_top", "u_allocator", "credit count[0..7]", "allocator.clk", "rst || ready_rise || tx_ready", 5, 8)
    u_credits (u_tb.dut.u_allocator.clk, credit_load);

  // Head queues, one entry of rest_q per push
  logic [31:0] head_push;
  for (genvar i = 0; i < 8; i++) begin : g_head_input
    for (genvar v = 0; v < 4; v++) begin : g_head_vc
      assign head_push[i * 4 + v] = u_tb.dut.u_allocator.gen_input[i].gen_vc[v].u_queue.push;
    end
  end
  bank_counter #("fwd_top", "u_allocator", "head_queue rest_q (any entry), 32 queues", "allocator.clk", "push",
                 90, 32)
    u_head_queues (u_tb.dut.u_allocator.clk, head_push);

endmodule
