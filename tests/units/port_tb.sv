// Port partition unit testbench
module port_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import fwd_pkg::*;

  // The receive and transmit clocks run faster than the line so that groups of flits
  // reach ingress back to back and spacings of one cycle can be made.
  localparam int CORE_PERIOD = 850;
  localparam int RX_PERIOD = 400;
  localparam int TX_PERIOD = 400;
  localparam int SCAN_PERIOD = 10000;
  localparam int KEY_LSB = PAYLOAD_LSB;
  localparam int SEND_AHEAD = 8;
  localparam int FRAME_FLITS = 256 / ALIGN_W;

  logic              core_clk = 1'b0;
  logic              rx_clk = 1'b0;
  logic              tx_clk = 1'b0;
  logic              scan_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic              rx_rst_n = 1'b0;
  logic              tx_rst_n = 1'b0;

  logic [255:0]      pcs_rx_data = '0;
  logic              pcs_rx_valid = 1'b0;
  logic [255:0]      pcs_tx_data;
  logic              pcs_tx_valid;
  logic              alloc_req_valid;
  logic [1:0]        alloc_req_vc;
  logic [2:0]        alloc_req_port;
  logic              alloc_grant_valid = 1'b0;
  logic [1:0]        alloc_grant_vc = '0;
  logic [1:0]        alloc_credit_inc;
  logic              alloc_tx_ready;
  logic              xbar_src_valid;
  logic [FLIT_W-1:0] xbar_src_flit;
  logic              xbar_dst_valid = 1'b0;
  logic [FLIT_W-1:0] xbar_dst_flit = '0;
  logic              table_req_valid;
  logic [10:0]       table_req_dest;
  logic              table_rsp_valid = 1'b0;
  logic [63:0]       table_rsp_entry = '0;
  logic [7:0]        link_up = 8'hFF;
  logic              stat_rx_flit;
  logic              stat_tx_flit;
  logic [1:0]        stat_drop_rx_full;
  logic              stat_drop_crc;
  logic              stat_drop_hop;
  logic              stat_drop_label;
  logic              stat_drop_vc;
  logic              stat_drop_flush;
  logic              stat_slip;
  logic              stat_aligned;
  logic [7:0]        scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RX_PERIOD / 2) rx_clk = !rx_clk;
  always #(TX_PERIOD / 2) tx_clk = !tx_clk;
  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  fwd_port dut (
    .rx_clk            (rx_clk),
    .rx_rst_n          (rx_rst_n),
    .pcs_rx_data       (pcs_rx_data),
    .pcs_rx_valid      (pcs_rx_valid),
    .pcs_tx_data       (pcs_tx_data),
    .pcs_tx_valid      (pcs_tx_valid),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .tx_clk            (tx_clk),
    .tx_rst_n          (tx_rst_n),
    .alloc_req_valid   (alloc_req_valid),
    .alloc_req_vc      (alloc_req_vc),
    .alloc_req_port    (alloc_req_port),
    .alloc_grant_valid (alloc_grant_valid),
    .alloc_grant_vc    (alloc_grant_vc),
    .alloc_credit_inc  (alloc_credit_inc),
    .alloc_tx_ready    (alloc_tx_ready),
    .xbar_src_valid    (xbar_src_valid),
    .xbar_src_flit     (xbar_src_flit),
    .xbar_dst_valid    (xbar_dst_valid),
    .xbar_dst_flit     (xbar_dst_flit),
    .table_req_valid   (table_req_valid),
    .table_req_dest    (table_req_dest),
    .table_rsp_valid   (table_rsp_valid),
    .table_rsp_entry   (table_rsp_entry),
    .link_up           (link_up),
    .stat_rx_flit      (stat_rx_flit),
    .stat_tx_flit      (stat_tx_flit),
    .stat_drop_rx_full (stat_drop_rx_full),
    .stat_drop_crc     (stat_drop_crc),
    .stat_drop_hop     (stat_drop_hop),
    .stat_drop_label   (stat_drop_label),
    .stat_drop_vc      (stat_drop_vc),
    .stat_drop_flush   (stat_drop_flush),
    .stat_slip         (stat_slip),
    .stat_aligned      (stat_aligned),
    .scan_clk          (scan_clk),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  // Outputs are judged once the resets have acted
  bit checking = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Flits

  int unsigned next_key = 1;

  function automatic logic [FLIT_W-1:0] with_crc(input logic [FLIT_W-1:0] flit);
    logic [FLIT_W-1:0] result;
    result = flit;
    result[CRC_W-1:0] = crc_of(flit);
    return result;
  endfunction

  function automatic logic [FLIT_W-1:0] make_flit(input logic [31:0] label, input logic [10:0] dest,
                                                  input logic [1:0] vc, input int unsigned key);
    logic [FLIT_W-1:0] flit;
    for (int i = 0; i < FLIT_W; i += 32) begin
      flit[i +: 32] = $urandom;
    end
    flit[LABEL_LSB +: LABEL_W] = label;
    flit[DEST_LSB +: DEST_W] = dest;
    flit[VC_LSB +: 2] = vc;
    flit[KIND_BIT] = 1'b1;
    flit[KEY_LSB +: 32] = key;
    return with_crc(flit);
  endfunction

  function automatic logic [31:0] label_to(input int port);
    return {4'(port), 28'($urandom)};
  endfunction

  function automatic int unsigned key_of(input logic [FLIT_W-1:0] flit);
    return flit[KEY_LSB +: 32];
  endfunction

  // Table and link state as the model sees them

  logic [63:0] table_mem [2048];
  logic [7:0]  model_link = 8'hFF;

  // Expected results

  logic [FLIT_W-1:0] expect_write [$];
  logic [2:0]        expect_port [$];
  logic [FLIT_W-1:0] expect_vc [VCS][$];
  logic [FLIT_W-1:0] expect_line [$];
  bit                table_flit [int unsigned];
  longint            read_cycle [int unsigned];

  int expect_rx = 0;
  int expect_crc = 0;
  int expect_hop = 0;
  int expect_label = 0;
  int expect_vc_drop = 0;
  int seen_rx = 0;
  int seen_tx = 0;
  int seen_crc = 0;
  int seen_hop = 0;
  int seen_label = 0;
  int seen_vc_drop = 0;
  int seen_flush = 0;
  int seen_rx_full = 0;
  int seen_slip = 0;
  int expect_slip = 0;
  int delivered = 0;

  int direct_latency_max = 0;
  int direct_latency_min = 1000;
  int table_latency_max = 0;
  int vc_write_latency_max = 0;
  int table_write_latency_min = 1000;
  int table_write_latency_max = 0;
  int read_stalls = 0;
  int window_reads = 0;
  int window_cycles = 0;
  bit count_stalls = 1'b0;

  // Judge a flit as the specification does and queue what must come out
  task automatic expect_flit(input logic [FLIT_W-1:0] flit);
    logic [31:0] label;
    logic [31:0] chosen;
    logic [63:0] entry;
    logic [FLIT_W-1:0] result;
    int hop;
    bit found;
    if (crc_of(flit) != flit[CRC_W-1:0]) begin
      expect_crc++;
      return;
    end
    if (!flit[KIND_BIT]) begin
      return;
    end
    expect_rx++;
    label = flit[LABEL_LSB +: LABEL_W];
    hop = label[31:28];
    if (hop >= 8) begin
      expect_hop++;
      return;
    end
    if (model_link[hop]) begin
      chosen = label;
    end else begin
      entry = table_mem[flit[DEST_LSB +: DEST_W]];
      found = 1'b0;
      for (int i = 0; i < 2 && !found; i++) begin
        chosen = entry[32*i +: 32];
        found = !chosen[31] && model_link[chosen[30:28]];
      end
      table_flit[key_of(flit)] = 1'b1;
      if (!found) begin
        expect_label++;
        return;
      end
    end
    result = flit;
    result[LABEL_LSB +: LABEL_W] = {chosen[27:0], 4'hF};
    result = with_crc(result);
    expect_write.push_back(result);
    expect_port.push_back(chosen[30:28]);
  endtask

  // PCS receive side

  // A new frame of whole words starts only while fewer than SEND_AHEAD flits, the receive FIFO's
  // 8, wait before ingress. The rest of the frame then fits in the gearbox, so the receive FIFO
  // never overflows and a stalled ingress stops the sender. The sender pauses only at frame
  // ends, as a far end that sends back to back does, since a pause inside a frame makes the
  // receive side write single-flit entries.
  logic [FLIT_W-1:0] send_queue [$];
  bit                line_bits [$];
  int                line_flits = 0;
  int                read_flits = 0;

  always @(posedge core_clk) begin
    if (dut.rd_en) begin
      read_flits++;
    end
  end

  always @(posedge rx_clk) begin
    logic [FLIT_W-1:0] flit;
    logic [255:0] word;
    while (line_bits.size() < 256 && send_queue.size() != 0 &&
           (line_flits % FRAME_FLITS != 0 || line_flits - read_flits < SEND_AHEAD)) begin
      flit = send_queue.pop_front();
      line_flits++;
      for (int i = FLIT_W - 1; i >= 0; i--) begin
        line_bits.push_back(flit[i]);
      end
    end
    if (line_bits.size() >= 256) begin
      for (int i = 255; i >= 0; i--) begin
        word[i] = line_bits.pop_front();
      end
      pcs_rx_data <= word;
      pcs_rx_valid <= 1'b1;
    end else begin
      pcs_rx_valid <= 1'b0;
    end
  end

  // Send a group of flits back to back, completed to whole words with idle flits
  task automatic send_group(input logic [FLIT_W-1:0] flits [$]);
    logic [FLIT_W-1:0] group [$];
    group = flits;
    while ((group.size() * FLIT_W) % 256 != 0) begin
      group.push_back(idle_flit());
    end
    foreach (group[i]) begin
      expect_flit(group[i]);
      send_queue.push_back(group[i]);
    end
  endtask

  task automatic wait_line_empty();
    while (send_queue.size() != 0 || line_bits.size() != 0) begin
      @(posedge core_clk);
    end
    repeat (6) @(posedge core_clk);
    while (dut.rd_valid) begin
      @(posedge core_clk);
    end
    repeat (4) @(posedge core_clk);
  endtask

  // Allocator, credits and crossbar of the top

  int         queued [VCS];
  bit         grant_enable = 1'b1;
  int         credits = 0;
  bit         ready_seen = 1'b0;
  int         grant_next = 0;
  logic [1:0] granted [$];
  logic [2:0] grant_delay = '0;
  logic       source_valid = 1'b0;
  logic [FLIT_W-1:0] source_flit;
  int         occupancy_model [VCS];

  always @(posedge core_clk) begin
    int vc;
    bit picked;

    if (alloc_tx_ready && !ready_seen) begin
      credits = TX_CREDITS;
    end else if (alloc_tx_ready) begin
      credits += alloc_credit_inc;
    end
    ready_seen = alloc_tx_ready;
    if (credits > TX_CREDITS) begin
      fail($sformatf("credits %0d over %0d", credits, TX_CREDITS));
    end

    // Grant one VC in round robin
    picked = 1'b0;
    vc = 0;
    if (checking && grant_enable && alloc_tx_ready && credits > 0) begin
      for (int i = 0; i < VCS && !picked; i++) begin
        vc = (grant_next + i) % VCS;
        picked = queued[vc] > 0;
      end
    end
    alloc_grant_valid <= picked;
    alloc_grant_vc <= 2'(vc);
    if (picked) begin
      queued[vc]--;
      occupancy_model[vc]--;
      credits--;
      grant_next = (vc + 1) % VCS;
      granted.push_back(2'(vc));
    end

    // A request counts from the next allocation on
    if (checking && alloc_req_valid) begin
      queued[alloc_req_vc]++;
    end

    // Crossbar registers at the spine
    grant_delay <= {grant_delay[1:0], alloc_grant_valid};
    source_valid <= xbar_src_valid;
    source_flit <= xbar_src_flit;
    xbar_dst_valid <= source_valid;
    xbar_dst_flit <= source_flit;
  end

  // Table of the top: every request pulse is answered in order, four cycles later when its bank
  // is free, or later by a random wait
  int          table_wait_max = 0;
  longint      table_due [$];
  logic [10:0] table_dest [$];
  longint      table_last_due = 0;

  always @(posedge core_clk) begin
    longint due;
    table_rsp_valid <= 1'b0;
    if (checking && table_req_valid) begin
      due = cycle + 3 + $urandom_range(table_wait_max, 0);
      if (due <= table_last_due) begin
        due = table_last_due + 1;
      end
      table_due.push_back(due);
      table_dest.push_back(table_req_dest);
      table_last_due = due;
    end
    if (table_due.size() != 0 && table_due[0] == cycle) begin
      table_rsp_valid <= 1'b1;
      table_rsp_entry <= table_mem[table_dest[0]];
      void'(table_due.pop_front());
      void'(table_dest.pop_front());
    end
  end

  // Partition outputs against the expected flits

  always @(posedge core_clk) begin
    logic [FLIT_W-1:0] flit;
    logic [1:0] vc;
    int unsigned key;
    int latency;

    if (checking) begin
      seen_rx += int'(stat_rx_flit);
      seen_tx += int'(stat_tx_flit);
      seen_crc += int'(stat_drop_crc);
      seen_hop += int'(stat_drop_hop);
      seen_label += int'(stat_drop_label);
      seen_vc_drop += int'(stat_drop_vc);
      seen_flush += int'(stat_drop_flush);
      seen_rx_full += int'(stat_drop_rx_full);
      seen_slip += int'(stat_slip);

      // Receive FIFO reads, and flits left waiting in it
      if (count_stalls && dut.rd_valid && !dut.rd_en) begin
        read_stalls++;
      end
      if (count_stalls && dut.rd_en && dut.rd_flit[KIND_BIT]) begin
        window_reads++;
      end
      if (count_stalls && window_reads != 0 && window_reads < 120) begin
        window_cycles++;
      end
      if (dut.rd_en) begin
        read_cycle[key_of(dut.rd_flit)] = cycle;
      end

      // VC buffer writes, announced one cycle later
      if (alloc_req_valid || stat_drop_vc) begin
        if (expect_write.size() == 0) begin
          fail("unexpected VC buffer write");
        end else begin
          flit = expect_write.pop_front();
          vc = flit[VC_LSB +: 2];
          if (alloc_req_valid) begin
            if (alloc_req_vc != vc || alloc_req_port != expect_port[0]) begin
              fail($sformatf("request vc %0d port %0d, expected vc %0d port %0d", alloc_req_vc, alloc_req_port, vc, expect_port[0]));
            end
            expect_vc[vc].push_back(flit);
            occupancy_model[vc]++;
            key = key_of(flit);
            if (read_cycle.exists(key)) begin
              latency = int'(cycle - read_cycle[key]) - 1;
              if (!table_flit.exists(key) && latency > vc_write_latency_max) begin
                vc_write_latency_max = latency;
              end
              if (table_flit.exists(key)) begin
                table_write_latency_min = (latency < table_write_latency_min) ? latency : table_write_latency_min;
                table_write_latency_max = (latency > table_write_latency_max) ? latency : table_write_latency_max;
              end
            end
          end else begin
            if (occupancy_model[vc] < VC_DEPTH) begin
              fail($sformatf("VC %0d drop at occupancy %0d", vc, occupancy_model[vc]));
            end
          end
          void'(expect_port.pop_front());
        end
      end

      // Crossbar source, exactly two cycles after the grant
      if (xbar_src_valid !== grant_delay[1]) begin
        fail("xbar_src_valid not two cycles after a grant");
      end
      if (xbar_src_valid && granted.size() != 0) begin
        vc = granted.pop_front();
        if (expect_vc[vc].size() == 0) begin
          fail($sformatf("flit from empty VC %0d", vc));
        end else begin
          flit = expect_vc[vc].pop_front();
          if (xbar_src_flit !== flit) begin
            fail($sformatf("VC %0d flit key %0d, expected key %0d", vc, key_of(xbar_src_flit), key_of(flit)));
          end
          expect_line.push_back(flit);
        end
      end

      // Transmit FIFO writes
      if (dut.dst_valid) begin
        key = key_of(dut.dst_flit);
        if (read_cycle.exists(key)) begin
          latency = int'(cycle - read_cycle[key]);
          if (table_flit.exists(key)) begin
            if (latency > table_latency_max) begin
              table_latency_max = latency;
            end
          end else begin
            if (latency > direct_latency_max) begin
              direct_latency_max = latency;
            end
            if (latency < direct_latency_min) begin
              direct_latency_min = latency;
            end
          end
        end
      end
    end
  end

  // PCS transmit side
  bit tx_bits [$];

  always @(posedge tx_clk) begin
    logic [FLIT_W-1:0] flit;
    if (checking && pcs_tx_valid) begin
      for (int i = 255; i >= 0; i--) begin
        tx_bits.push_back(pcs_tx_data[i]);
      end
      while (tx_bits.size() >= FLIT_W) begin
        for (int i = FLIT_W - 1; i >= 0; i--) begin
          flit[i] = tx_bits.pop_front();
        end
        if (flit != idle_flit()) begin
          if (expect_line.size() == 0) begin
            fail("unexpected flit on the transmit line");
          end else if (flit !== expect_line[0]) begin
            fail($sformatf("line flit key %0d, expected key %0d", key_of(flit), key_of(expect_line[0])));
            void'(expect_line.pop_front());
          end else begin
            void'(expect_line.pop_front());
            delivered++;
          end
        end
      end
    end
  end

  // Phase control

  task automatic drain(input string name);
    int timeout;
    wait_line_empty();
    timeout = 0;
    while ((expect_write.size() != 0 || expect_line.size() != 0 || table_req_valid || table_due.size() != 0
            || dut.u_hold_queue.count != 0) && timeout < 4000) begin
      @(posedge core_clk);
      timeout++;
    end
    repeat (20) @(posedge core_clk);
    if (timeout >= 4000) begin
      fail($sformatf("%s: not drained, %0d writes and %0d line flits outstanding", name,
                     expect_write.size(), expect_line.size()));
    end
    for (int v = 0; v < VCS; v++) begin
      if (expect_vc[v].size() != 0) begin
        fail($sformatf("%s: VC %0d still holds %0d expected flits", name, v, expect_vc[v].size()));
      end
    end
    if (seen_rx != expect_rx || seen_crc != expect_crc || seen_hop != expect_hop || seen_label != expect_label) begin
      fail($sformatf("%s: counters rx %0d/%0d crc %0d/%0d hop %0d/%0d label %0d/%0d (seen/expected)", name,
                     seen_rx, expect_rx, seen_crc, expect_crc, seen_hop, expect_hop, seen_label, expect_label));
    end
    if (seen_tx != delivered) begin
      fail($sformatf("%s: %0d transmit FIFO writes for %0d delivered flits", name, seen_tx, delivered));
    end
    if (seen_rx_full != 0 || seen_flush != 0) begin
      fail($sformatf("%s: %0d receive-full and %0d flush drops", name, seen_rx_full, seen_flush));
    end
    $display("[%0d] %s done: rx %0d, delivered %0d, drops crc %0d hop %0d label %0d vc %0d, errors %0d",
             cycle, name, seen_rx, delivered, seen_crc, seen_hop, seen_label, seen_vc_drop, errors);
  endtask

  task automatic fill_table();
    for (int d = 0; d < 2048; d++) begin
      table_mem[d] = {$urandom, $urandom};
    end
  endtask

  task automatic set_links(input logic [7:0] mask);
    model_link = mask;
    link_up <= mask;
    repeat (4) @(posedge core_clk);
  endtask

  // Direct forwarding over every port and VC, single flits and trains
  task automatic test_forward();
    logic [FLIT_W-1:0] group [$];
    $display("[%0d] forward: direct flits to every port and VC", cycle);
    set_links(8'hFF);
    for (int n = 0; n < 60; n++) begin
      group.delete();
      for (int i = 0; i < 1 + $urandom_range(5, 0); i++) begin
        group.push_back(make_flit(label_to($urandom_range(7, 0)), 11'($urandom), 2'($urandom), next_key++));
      end
      send_group(group);
      if ($urandom_range(3, 0) == 0) begin
        wait_line_empty();
      end else begin
        repeat ($urandom_range(12, 2)) @(posedge core_clk);
      end
    end
    drain("forward");
  endtask

  // Latency of single flits without contention
  task automatic test_latency();
    logic [FLIT_W-1:0] group [$];
    $display("[%0d] latency: single direct and fallback flits", cycle);
    set_links(8'b1101_1111);
    table_wait_max = 0;
    direct_latency_max = 0;
    direct_latency_min = 1000;
    table_latency_max = 0;
    vc_write_latency_max = 0;
    for (int n = 0; n < 16; n++) begin
      group.delete();
      if (n % 2 == 0) begin
        group.push_back(make_flit(label_to(n % 5), 11'($urandom), 2'(n), next_key++));
      end else begin
        table_mem[11'(n)] = {label_to(1), label_to(4)};
        group.push_back(make_flit(label_to(5), 11'(n), 2'(n), next_key++));
      end
      send_group(group);
      wait_line_empty();
      repeat (20) @(posedge core_clk);
    end
    drain("latency");
    $display("[%0d] latency: read to VC buffer write %0d, read to transmit FIFO write %0d to %0d direct, %0d fallback",
             cycle, vc_write_latency_max, direct_latency_min, direct_latency_max, table_latency_max);
    if (vc_write_latency_max != 3) begin
      fail($sformatf("read to VC buffer write took %0d cycles", vc_write_latency_max));
    end
    if (direct_latency_max != 11 || direct_latency_min != 11) begin
      fail("a direct flit did not reach the transmit FIFO in cycle 11");
    end
    if (table_latency_max != 11 + 6) begin
      fail($sformatf("fallback flit took %0d cycles, expected 17", table_latency_max));
    end
  endtask

  // Trains at one read per cycle in which every eighth, every second or every flit needs the
  // table. With the banks free, ingress must never leave a flit waiting in the receive FIFO, and
  // every table flit must reach the VC buffer 9 cycles after its read.
  task automatic test_line_rate();
    logic [FLIT_W-1:0] group [$];
    int share [3] = '{8, 2, 1};
    $display("[%0d] line_rate: trains with table flits at one read per cycle", cycle);
    set_links(8'b1101_1111);
    table_wait_max = 0;
    for (int d = 0; d < 8; d++) begin
      table_mem[11'(400 + d)] = {label_to(d % 5), label_to(5)};
    end
    foreach (share[k]) begin
      wait_line_empty();
      read_stalls = 0;
      window_reads = 0;
      window_cycles = 0;
      table_write_latency_min = 1000;
      table_write_latency_max = 0;
      group.delete();
      for (int i = 0; i < 120; i++) begin
        if (i % share[k] == share[k] - 1) begin
          group.push_back(make_flit(label_to(5), 11'(400 + i % 8), 2'(i), next_key++));
        end else begin
          group.push_back(make_flit(label_to(i % 5), 11'($urandom), 2'(i), next_key++));
        end
      end
      count_stalls = 1'b1;
      send_group(group);
      wait_line_empty();
      count_stalls = 1'b0;
      drain($sformatf("line_rate 1 in %0d", share[k]));
      $display("[%0d] line_rate: 1 in %0d flits to the table, 120 data flits read in %0d cycles, %0d reads stalled, table flit read to VC buffer write %0d to %0d",
               cycle, share[k], window_cycles + 1, read_stalls, table_write_latency_min, table_write_latency_max);
      if (read_stalls != 0) begin
        fail($sformatf("line_rate: %0d cycles with a flit left in the receive FIFO (1 in %0d to the table)", read_stalls, share[k]));
      end
      if (window_cycles + 1 != 120) begin
        fail($sformatf("line_rate: 120 data flits read in %0d cycles (1 in %0d to the table)", window_cycles + 1, share[k]));
      end
      if (table_write_latency_min != 9 || table_write_latency_max != 9) begin
        fail($sformatf("line_rate: table flits written %0d to %0d cycles after their read, expected 9",
                       table_write_latency_min, table_write_latency_max));
      end
    end
  endtask

  // A fallback flit followed by another flit at every spacing from 1 to 9 reads. The
  // spacing is measured at the receive FIFO, and the idle gap is corrected until it is met.
  task automatic test_spacing();
    logic [FLIT_W-1:0] group [$];
    int unsigned first;
    int unsigned second;
    int gap;
    int spacing;
    bit met;
    $display("[%0d] spacing: flits behind a fallback flit at 1 to 9 cycles", cycle);
    set_links(8'b1101_1111);
    table_mem[11'd100] = {label_to(9), label_to(2)};
    table_mem[11'd101] = {label_to(6), label_to(5)};
    table_mem[11'd102] = {label_to(5), label_to(12)};
    for (int variant = 0; variant < 4; variant++) begin
      for (int target = 1; target <= 9; target++) begin
        gap = target;
        met = 1'b0;
        for (int attempt = 0; attempt < 12 && !met; attempt++) begin
          group.delete();
          for (int i = 0; i < 2 + attempt / 4; i++) begin
            group.push_back(idle_flit());
          end
          first = next_key++;
          group.push_back(make_flit(label_to(5), 11'd100, 2'd1, first));
          for (int i = 1; i < gap; i++) begin
            group.push_back(idle_flit());
          end
          second = next_key++;
          case (variant)
            0: group.push_back(make_flit(label_to(3), 11'($urandom), 2'd1, second));
            1: group.push_back(make_flit(label_to(0), 11'($urandom), 2'd2, second));
            2: group.push_back(make_flit(label_to(5), 11'd101, 2'd1, second));
            default: group.push_back(make_flit(label_to(5), 11'd102, 2'd1, second));
          endcase
          for (int i = 0; i < variant; i++) begin
            group.push_back(make_flit(label_to($urandom_range(4, 0)), 11'($urandom), 2'($urandom), next_key++));
          end
          send_group(group);
          wait_line_empty();
          repeat (16) @(posedge core_clk);
          spacing = int'(read_cycle[second] - read_cycle[first]);
          met = (spacing == target);
          if (!met && spacing >= 1) begin
            gap = gap + target - spacing;
            if (gap < 1) begin
              gap = 1;
            end
          end
        end
        if (!met) begin
          fail($sformatf("spacing %0d behind a fallback flit never made (variant %0d)", target, variant));
        end
      end
    end
    drain("spacing");
  endtask

  // Trains behind fallback flits fill the hold queue and stop reading
  task automatic test_hold_full();
    logic [FLIT_W-1:0] group [$];
    $display("[%0d] hold_full: trains behind fallback flits", cycle);
    set_links(8'b1101_1111);
    table_mem[11'd200] = {label_to(1), label_to(7)};
    for (int n = 0; n < 12; n++) begin
      table_wait_max = n % 4;
      group.delete();
      group.push_back(make_flit(label_to(5), 11'd200, 2'(n), next_key++));
      for (int i = 0; i < 6; i++) begin
        if (i == n % 6) begin
          group.push_back(make_flit(label_to(5), 11'd200, 2'($urandom), next_key++));
        end else begin
          group.push_back(make_flit(label_to($urandom_range(4, 0)), 11'($urandom), 2'($urandom), next_key++));
        end
      end
      send_group(group);
      wait_line_empty();
    end
    table_wait_max = 0;
    drain("hold_full");
  endtask

  // CRC, hop and label drops among good flits
  task automatic test_drops();
    logic [FLIT_W-1:0] group [$];
    logic [FLIT_W-1:0] flit;
    $display("[%0d] drops: bad CRC, invalid hop, no label", cycle);
    set_links(8'b0101_1111);
    table_mem[11'd300] = {label_to(7), label_to(13)};
    table_mem[11'd301] = {label_to(5), label_to(2)};
    table_mem[11'd302] = {label_to(14), label_to(0)};
    for (int n = 0; n < 40; n++) begin
      group.delete();
      for (int i = 0; i < 4; i++) begin
        case ($urandom_range(6, 0))
          0: begin
            flit = make_flit(label_to($urandom_range(4, 0)), 11'($urandom), 2'($urandom), next_key++);
            flit[$urandom_range(FLIT_W - 1, 0)] ^= 1'b1;
          end
          1: begin
            flit = idle_flit();
            flit[$urandom_range(FLIT_W - 1, 0)] ^= 1'b1;
          end
          2: flit = make_flit(label_to($urandom_range(15, 8)), 11'($urandom), 2'($urandom), next_key++);
          3: flit = make_flit(label_to(5), 11'd300, 2'($urandom), next_key++);
          4: flit = make_flit(label_to(7), 11'd302, 2'($urandom), next_key++);
          5: flit = make_flit(label_to(5), 11'd301, 2'($urandom), next_key++);
          default: flit = make_flit(label_to($urandom_range(4, 0)), 11'($urandom), 2'($urandom), next_key++);
        endcase
        group.push_back(flit);
      end
      send_group(group);
      wait_line_empty();
    end
    drain("drops");
  endtask

  // A VC fills to 32 while no grant comes, and the rest is dropped at its tail
  task automatic test_vc_full();
    logic [FLIT_W-1:0] group [$];
    $display("[%0d] vc_full: 40 flits into VC 2 without grants", cycle);
    set_links(8'hFF);
    grant_enable = 1'b0;
    for (int n = 0; n < 10; n++) begin
      group.delete();
      for (int i = 0; i < 4; i++) begin
        group.push_back(make_flit(label_to($urandom_range(7, 0)), 11'($urandom), 2'd2, next_key++));
      end
      send_group(group);
      wait_line_empty();
    end
    repeat (10) @(posedge core_clk);
    if (seen_vc_drop != 8) begin
      fail($sformatf("vc_full: %0d tail drops, expected 8", seen_vc_drop));
    end
    grant_enable = 1'b1;
    drain("vc_full");
  endtask

  // Random traffic over a random link mask and table waits
  task automatic test_random();
    logic [FLIT_W-1:0] group [$];
    logic [FLIT_W-1:0] flit;
    $display("[%0d] random: mixed traffic", cycle);
    for (int phase = 0; phase < 4; phase++) begin
      set_links(8'($urandom) | 8'h11);
      table_wait_max = phase;
      for (int n = 0; n < 40; n++) begin
        group.delete();
        for (int i = 0; i < 1 + $urandom_range(6, 0); i++) begin
          flit = make_flit({4'($urandom_range(9, 0)), 28'($urandom)}, 11'($urandom_range(63, 0)), 2'($urandom), next_key++);
          if ($urandom_range(15, 0) == 0) begin
            flit[$urandom_range(FLIT_W - 1, 0)] ^= 1'b1;
          end
          group.push_back(flit);
        end
        send_group(group);
        if ($urandom_range(2, 0) == 0) begin
          wait_line_empty();
        end else begin
          repeat ($urandom_range(10, 1)) @(posedge core_clk);
        end
      end
      drain($sformatf("random %0d", phase));
    end
    table_wait_max = 0;
  endtask

  // Noise of a few units ahead of the stream moves every flit boundary, so ingress must slip
  // once for each unit. The counts keep the line in whole words and, below 256 bits, in pairs.
  task automatic test_align();
    logic [FLIT_W-1:0] group [$];
    int units;
    int fillers;
    int slips_before;
    bit unaligned_seen;
    $display("[%0d] align: noise ahead of the stream, then slips and relock", cycle);
    set_links(8'hFF);
    wait_line_empty();
    slips_before = seen_slip;
    units = 1;
    fillers = 80;
    while ((units * ALIGN_W + fillers * FLIT_W) % 256 != 0 || fillers % FLITS_PER_ENTRY != 0) begin
      fillers++;
      if (fillers == 84) begin
        units++;
        fillers = 80;
      end
    end
    if (FLIT_W == ALIGN_W) begin
      units = 0;
    end
    $display("[%0d] align: %0d units of noise, %0d idle flits", cycle, units, fillers);
    for (int i = 0; i < units * ALIGN_W; i++) begin
      line_bits.push_back(1'($urandom));
    end
    for (int i = 0; i < fillers; i++) begin
      send_queue.push_back(idle_flit());
    end
    unaligned_seen = 1'b0;
    while (send_queue.size() != 0 || line_bits.size() != 0) begin
      @(posedge core_clk);
      unaligned_seen |= !stat_aligned;
    end
    wait_line_empty();
    expect_slip += units;
    if (units != 0) begin
      if (seen_slip - slips_before != units) begin
        fail($sformatf("align: %0d slips, expected %0d", seen_slip - slips_before, units));
      end
      if (!unaligned_seen) begin
        fail("align: stat_aligned never fell");
      end
    end
    if (!stat_aligned) begin
      fail("align: not aligned again after the slip");
    end

    // The noise and the flits cut from it count as CRC drops
    expect_crc = seen_crc;
    for (int n = 0; n < 10; n++) begin
      group.delete();
      for (int i = 0; i < 4; i++) begin
        group.push_back(make_flit(label_to($urandom_range(7, 0)), 11'($urandom), 2'($urandom), next_key++));
      end
      send_group(group);
      wait_line_empty();
    end
    drain("align");
  endtask

  // A core reset alone keeps the receive flit phase. The port first slips once, so that a cleared
  // slip toggle would look like a request, and is reset with the line quiet; then it is reset in
  // the middle of a stream of idle flits. Neither reset may cost a slip or a bad flit.
  task automatic core_pulse();
    core_rst_n <= 1'b0;
    repeat (64) @(posedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic send_data_groups(input int count);
    logic [FLIT_W-1:0] group [$];
    for (int n = 0; n < count; n++) begin
      group.delete();
      for (int i = 0; i < 4; i++) begin
        group.push_back(make_flit(label_to($urandom_range(7, 0)), 11'($urandom), 2'($urandom), next_key++));
      end
      send_group(group);
      wait_line_empty();
    end
  endtask

  task automatic test_core_reset();
    int units;
    int fillers;
    int slips_before;
    int crc_before;
    $display("[%0d] core_reset: one slip, then core resets on a quiet line and in a stream", cycle);
    set_links(8'hFF);
    wait_line_empty();
    slips_before = seen_slip;
    units = (FLIT_W == ALIGN_W) ? 0 : 1;
    fillers = 80;
    while ((units * ALIGN_W + fillers * FLIT_W) % 256 != 0) begin
      fillers++;
    end
    for (int i = 0; i < units * ALIGN_W; i++) begin
      line_bits.push_back(1'($urandom));
    end
    for (int i = 0; i < fillers; i++) begin
      send_queue.push_back(idle_flit());
    end
    wait_line_empty();
    expect_slip += units;
    if (seen_slip - slips_before != units) begin
      fail($sformatf("core_reset: %0d slips on the noise, expected %0d", seen_slip - slips_before, units));
    end
    expect_crc = seen_crc;
    drain("core_reset noise");

    // Reset with the line quiet
    slips_before = seen_slip;
    crc_before = seen_crc;
    core_pulse();
    repeat (100) @(posedge core_clk);
    send_data_groups(10);
    if (seen_slip != slips_before || seen_crc != crc_before) begin
      fail($sformatf("core_reset on a quiet line: %0d slips and %0d CRC drops after it",
                     seen_slip - slips_before, seen_crc - crc_before));
    end
    drain("core_reset quiet");

    // Reset while idle flits stream in
    slips_before = seen_slip;
    crc_before = seen_crc;
    for (int i = 0; i < 1200; i++) begin
      logic [FLIT_W-1:0] idle;
      idle = idle_flit();
      for (int b = FLIT_W - 1; b >= 0; b--) begin
        line_bits.push_back(idle[b]);
      end
    end
    repeat (50) @(posedge core_clk);
    core_pulse();
    wait_line_empty();
    send_data_groups(10);
    if (seen_slip != slips_before || seen_crc != crc_before) begin
      fail($sformatf("core_reset in a stream: %0d slips and %0d CRC drops after it",
                     seen_slip - slips_before, seen_crc - crc_before));
    end
    drain("core_reset stream");
  endtask

  // Control outputs are known once the resets have acted
  task automatic check_known();
    if ($isunknown({alloc_req_valid, alloc_req_vc, alloc_req_port, alloc_credit_inc, alloc_tx_ready,
                    xbar_src_valid, table_req_valid, table_req_dest, pcs_tx_valid, scan_out,
                    stat_rx_flit, stat_tx_flit, stat_drop_rx_full, stat_drop_crc, stat_drop_hop,
                    stat_drop_label, stat_drop_vc, stat_drop_flush, stat_slip, stat_aligned})) begin
      fail($sformatf("a control output is unknown after reset: req %b %b %b credit %b ready %b src %b table %b %b line %b scan %b stat %b%b%b%b%b%b%b%b%b%b",
                     alloc_req_valid, alloc_req_vc, alloc_req_port, alloc_credit_inc, alloc_tx_ready, xbar_src_valid,
                     table_req_valid, table_req_dest, pcs_tx_valid, scan_out, stat_rx_flit, stat_tx_flit,
                     stat_drop_rx_full, stat_drop_crc, stat_drop_hop, stat_drop_label, stat_drop_vc,
                     stat_drop_flush, stat_slip, stat_aligned));
    end
  endtask

  // Run

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    fill_table();

    // Hold every reset for 64 cycles of the slowest clock
    repeat (64) @(posedge core_clk);
    checking = 1'b1;
    core_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    tx_rst_n <= 1'b1;
    repeat (100) @(posedge core_clk);
    if (!alloc_tx_ready) begin
      fail("alloc_tx_ready low after reset");
    end
    check_known();

    if (test_name == "all" || test_name == "forward") test_forward();
    if (test_name == "all" || test_name == "latency") test_latency();
    if (test_name == "all" || test_name == "line_rate") test_line_rate();
    if (test_name == "all" || test_name == "spacing") test_spacing();
    if (test_name == "all" || test_name == "hold_full") test_hold_full();
    if (test_name == "all" || test_name == "drops") test_drops();
    if (test_name == "all" || test_name == "vc_full") test_vc_full();
    if (test_name == "all" || test_name == "random") test_random();
    if (test_name == "all" || test_name == "align") test_align();
    if (test_name == "all" || test_name == "core_reset") test_core_reset();

    if (!stat_aligned) begin
      fail("stat_aligned low after good traffic");
    end
    if (seen_slip != expect_slip) begin
      fail($sformatf("%0d slips, expected %0d", seen_slip, expect_slip));
    end
    if (scan_out !== 8'h00) begin
      fail("scan_out not zero");
    end
    if (errors == 0) begin
      $display("PORT UNIT PASS (%0d flits delivered, FLIT_W %0d)", delivered, FLIT_W);
    end else begin
      $display("PORT UNIT FAIL (%0d errors)", errors);
      $fatal(1, "port unit test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd400_000_000);
    $display("PORT UNIT FAIL (watchdog)");
    $fatal(1, "watchdog");
  end

endmodule
