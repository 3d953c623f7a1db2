// Unit testbench of the top's own blocks
`timescale 1ns / 1ps

module top_units_tb;
  import fwd_pkg::*;

  localparam real CORE_HALF = 0.425;
  localparam real HOST_HALF = 1.25;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic core_rst;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(HOST_HALF) hclk = ~hclk;

  reset_sync u_core_reset (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .rst  (core_rst)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    errors++;
    $error("%s", text);
  endtask

  // Allocator
  logic [PORTS-1:0]            req_valid = '0;
  logic [PORTS-1:0][1:0]       req_vc = '0;
  logic [PORTS-1:0][2:0]       req_port = '0;
  logic [PORTS-1:0][1:0]       credit_inc = '0;
  logic [PORTS-1:0]            tx_ready = '0;
  logic [PORTS-1:0]            grant_valid;
  logic [PORTS-1:0][1:0]       grant_vc;
  logic [PORTS-1:0][PORTS-1:0] grant_input;
  logic [PORTS-1:0]            tx_ready_seen;

  allocator u_allocator (
    .clk          (core_clk),
    .rst          (core_rst),
    .req_valid    (req_valid),
    .req_vc       (req_vc),
    .req_port     (req_port),
    .credit_inc   (credit_inc),
    .tx_ready     (tx_ready),
    .grant_valid  (grant_valid),
    .grant_vc     (grant_vc),
    .grant_input  (grant_input),
    .tx_ready_seen(tx_ready_seen)
  );

  // Table with the register block as ninth requester
  logic [PORTS-1:0]             lookup_valid = '0;
  logic [PORTS-1:0][DEST_W-1:0] lookup_dest = '0;
  logic [PORTS-1:0]             lookup_rsp_valid;
  logic [PORTS-1:0][63:0]       lookup_rsp_entry;
  logic                         reg_table_req_valid;
  logic                         reg_table_req_write;
  logic [DEST_W-1:0]            reg_table_req_dest;
  logic [63:0]                  reg_table_req_data;
  logic                         reg_table_rsp_valid;
  logic [63:0]                  reg_table_rsp_entry;

  path_table u_table (
    .clk           (core_clk),
    .rst           (core_rst),
    .port_req_valid(lookup_valid),
    .port_req_dest (lookup_dest),
    .port_rsp_valid(lookup_rsp_valid),
    .port_rsp_entry(lookup_rsp_entry),
    .reg_req_valid (reg_table_req_valid),
    .reg_req_write (reg_table_req_write),
    .reg_req_dest  (reg_table_req_dest),
    .reg_req_data  (reg_table_req_data),
    .reg_rsp_valid (reg_table_rsp_valid),
    .reg_rsp_entry (reg_table_rsp_entry),
    .scan_en       (1'b0)
  );

  // AHB-Lite slave, register block and link state
  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        hs_req;
  logic [13:0] hs_addr;
  logic        hs_write;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic [31:0] hs_rdata;
  logic        hs_err;

  ahb_slave u_ahb_slave (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hreadyout),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .hrdata   (hrdata),
    .core_rst (core_rst),
    .hs_req   (hs_req),
    .hs_addr  (hs_addr),
    .hs_write (hs_write),
    .hs_wdata (hs_wdata),
    .hs_ack   (hs_ack),
    .hs_rdata (hs_rdata),
    .hs_err   (hs_err)
  );

  logic [PORTS-1:0]      ocs_link_up = '0;
  logic [PORTS-1:0]      force_up;
  logic [PORTS-1:0]      force_down;
  logic [PORTS-1:0]      link_synced;
  logic [PORTS-1:0]      link_up;
  logic [PORTS-1:0]      stat_rx_flit = '0;
  logic [PORTS-1:0]      stat_tx_flit = '0;
  logic [PORTS-1:0][1:0] stat_drop_rx_full = '0;
  logic [PORTS-1:0]      stat_drop_crc = '0;
  logic [PORTS-1:0]      stat_drop_hop = '0;
  logic [PORTS-1:0]      stat_drop_label = '0;
  logic [PORTS-1:0]      stat_drop_vc = '0;
  logic [PORTS-1:0]      stat_drop_flush = '0;
  logic [PORTS-1:0]      stat_slip = '0;
  logic [PORTS-1:0]      stat_aligned = '0;

  regs u_regs (
    .clk              (core_clk),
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

  link_sync u_link_sync (
    .clk        (core_clk),
    .rst        (core_rst),
    .ocs_link_up(ocs_link_up),
    .force_up   (force_up),
    .force_down (force_down),
    .link_synced(link_synced),
    .link_up    (link_up)
  );

  // ------------------------------------------------------------------
  // Partition model for the allocator, stepped at the falling edge
  // ------------------------------------------------------------------

  typedef enum int {
    TRAFFIC_NONE,
    TRAFFIC_PERMUTATION,
    TRAFFIC_HOTSPOT,
    TRAFFIC_VC_SPREAD,
    TRAFFIC_RANDOM
  } traffic_t;

  traffic_t traffic = TRAFFIC_NONE;
  int       shift = 3;
  bit       return_credits = 1'b1;
  int       return_delay = 12;
  int       push_percent = 100;
  bit       random_ready = 1'b0;

  int queued [PORTS][VCS][$];
  int outstanding [PORTS];
  int due [PORTS][$];
  int grants_to [PORTS];
  int grants_from [PORTS];
  int grants_vc [PORTS][VCS];
  int ready_fell_at [PORTS];
  int extra_inc [PORTS];
  int hot_sequence [$];
  int vc_sequence [$];

  task automatic clear_allocator_counts();
    for (int o = 0; o < PORTS; o++) begin
      grants_to[o] = 0;
      grants_from[o] = 0;
      for (int v = 0; v < VCS; v++) begin
        grants_vc[o][v] = 0;
      end
    end
    hot_sequence.delete();
    vc_sequence.delete();
  endtask

  function automatic int total_queued();
    int total = 0;
    for (int i = 0; i < PORTS; i++) begin
      for (int v = 0; v < VCS; v++) begin
        total += queued[i][v].size();
      end
    end
    return total;
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst) begin
      // Check and retire the grants registered at the last rising edge
      for (int i = 0; i < PORTS; i++) begin
        automatic int granted_output = -1;
        automatic int hits = 0;
        for (int o = 0; o < PORTS; o++) begin
          if (grant_input[o][i]) begin
            granted_output = o;
            hits++;
          end
        end
        if (hits > 1) begin
          fail($sformatf("input %0d granted by %0d outputs", i, hits));
        end
        if (grant_valid[i] != (hits == 1)) begin
          fail($sformatf("input %0d grant_valid %b against the crossbar grant", i, grant_valid[i]));
        end
        if (grant_valid[i] && hits == 1) begin
          automatic int v = int'(grant_vc[i]);
          if (queued[i][v].size() == 0) begin
            fail($sformatf("input %0d VC %0d granted while empty", i, v));
          end else if (queued[i][v][0] != granted_output) begin
            fail($sformatf("input %0d VC %0d head wants output %0d, granted %0d", i, v, queued[i][v][0], granted_output));
          end else begin
            void'(queued[i][v].pop_front());
          end
          if (!tx_ready[granted_output] && cycle >= ready_fell_at[granted_output] + 3) begin
            fail($sformatf("output %0d granted while not ready", granted_output));
          end
          outstanding[granted_output]++;
          if (outstanding[granted_output] > TX_CREDITS) begin
            fail($sformatf("output %0d has %0d flits outstanding", granted_output, outstanding[granted_output]));
          end
          grants_to[granted_output]++;
          grants_from[i]++;
          grants_vc[i][v]++;
          if (granted_output == 0) begin
            hot_sequence.push_back(i);
          end
          if (i == 0) begin
            vc_sequence.push_back(v);
          end
          if (return_credits && tx_ready[granted_output]) begin
            due[granted_output].push_back(cycle + return_delay);
          end
        end
      end

      // Return credits, at most three per cycle and only while ready
      for (int o = 0; o < PORTS; o++) begin
        automatic int count = 0;
        while (tx_ready[o] && due[o].size() > 0 && due[o][0] <= cycle && count < 3) begin
          void'(due[o].pop_front());
          count++;
        end
        credit_inc[o] = 2'(count + extra_inc[o]);
        outstanding[o] -= count;
      end

      // Toggle the transmit side at random, dropping flits in flight as a flush would
      if (random_ready) begin
        for (int o = 0; o < PORTS; o++) begin
          if (tx_ready[o] && $urandom_range(0, 399) == 0) begin
            tx_ready[o] = 1'b0;
            ready_fell_at[o] = cycle;
            due[o].delete();
            credit_inc[o] = '0;
          end else if (!tx_ready[o] && cycle > ready_fell_at[o] + 12 && $urandom_range(0, 7) == 0) begin
            tx_ready[o] = 1'b1;
            outstanding[o] = 0;
          end
        end
      end

      // Announce new flits
      for (int i = 0; i < PORTS; i++) begin
        automatic int v = 0;
        automatic int o = 0;
        automatic bit send = 1'b0;
        case (traffic)
          TRAFFIC_PERMUTATION: begin
            v = $urandom_range(0, VCS - 1);
            o = (i + shift) % PORTS;
            send = 1'b1;
          end
          TRAFFIC_HOTSPOT: begin
            v = $urandom_range(0, VCS - 1);
            o = 0;
            send = 1'b1;
          end
          TRAFFIC_VC_SPREAD: begin
            v = $urandom_range(0, VCS - 1);
            o = v;
            send = i == 0;
          end
          TRAFFIC_RANDOM: begin
            v = $urandom_range(0, VCS - 1);
            o = $urandom_range(0, PORTS - 1);
            send = 1'b1;
          end
          default: begin
            send = 1'b0;
          end
        endcase
        if (send && $urandom_range(0, 99) < push_percent && queued[i][v].size() < VC_DEPTH) begin
          req_valid[i] = 1'b1;
          req_vc[i] = 2'(v);
          req_port[i] = 3'(o);
          queued[i][v].push_back(o);
        end else begin
          req_valid[i] = 1'b0;
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drain_allocator(input int limit);
    int waited = 0;
    traffic = TRAFFIC_NONE;
    while (total_queued() > 0 && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    core_cycles(40);
    if (total_queued() != 0) begin
      fail($sformatf("%0d flits left in the allocator after %0d cycles", total_queued(), limit));
    end
  endtask

  // ------------------------------------------------------------------
  // Allocator tests
  // ------------------------------------------------------------------

  task automatic test_permutation();
    int window = 600;
    $display("[units] allocator: permutation, one flit per output per cycle");
    return_credits = 1'b1;
    return_delay = 12;
    push_percent = 100;
    for (int round = 0; round < 3; round++) begin
      shift = 1 + 3 * round;
      traffic = TRAFFIC_PERMUTATION;
      core_cycles(100);
      clear_allocator_counts();
      core_cycles(window);
      for (int o = 0; o < PORTS; o++) begin
        if (grants_to[o] < window - 1) begin
          fail($sformatf("shift %0d: output %0d took %0d flits in %0d cycles", shift, o, grants_to[o], window));
        end
      end
      $display("[units]   shift %0d: output 0 took %0d flits in %0d cycles", shift, grants_to[0], window);
      drain_allocator(200);
    end
  endtask

  task automatic test_hotspot_fairness();
    int window = 800;
    $display("[units] allocator: eight inputs on one output, fairness");
    return_credits = 1'b1;
    return_delay = 12;
    push_percent = 100;
    traffic = TRAFFIC_HOTSPOT;
    core_cycles(100);
    clear_allocator_counts();
    core_cycles(window);
    traffic = TRAFFIC_NONE;
    if (grants_to[0] < window - 1) begin
      fail($sformatf("hot output took %0d flits in %0d cycles", grants_to[0], window));
    end
    for (int i = 0; i < PORTS; i++) begin
      if (grants_from[i] < grants_to[0] / PORTS - 1 || grants_from[i] > grants_to[0] / PORTS + 1) begin
        fail($sformatf("input %0d got %0d of %0d grants", i, grants_from[i], grants_to[0]));
      end
    end
    for (int start = 0; start + PORTS <= hot_sequence.size(); start++) begin
      bit [PORTS-1:0] seen = '0;
      for (int k = 0; k < PORTS; k++) begin
        seen[hot_sequence[start + k]] = 1'b1;
      end
      if (seen != '1) begin
        fail($sformatf("grants %0d to %0d of the hot output repeat an input", start, start + PORTS - 1));
        break;
      end
    end
    $display("[units]   hot output took %0d flits, input 0 got %0d", grants_to[0], grants_from[0]);
    drain_allocator(1200);
  endtask

  task automatic test_vc_fairness();
    $display("[units] allocator: four VCs of one input, round robin");
    return_credits = 1'b1;
    push_percent = 100;

    // Fill the four VCs while their outputs are held not ready
    @(negedge core_clk);
    tx_ready[3:0] = '0;
    for (int o = 0; o < 4; o++) begin
      ready_fell_at[o] = cycle;
      due[o].delete();
    end
    traffic = TRAFFIC_VC_SPREAD;
    core_cycles(200);
    @(negedge core_clk);
    tx_ready[3:0] = '1;
    for (int o = 0; o < 4; o++) begin
      outstanding[o] = 0;
    end
    core_cycles(4);
    clear_allocator_counts();
    core_cycles(100);
    traffic = TRAFFIC_NONE;
    if (vc_sequence.size() < 99) begin
      fail($sformatf("input 0 took %0d grants in 100 cycles", vc_sequence.size()));
    end
    for (int start = 0; start + VCS <= vc_sequence.size(); start++) begin
      bit [VCS-1:0] seen = '0;
      for (int k = 0; k < VCS; k++) begin
        seen[vc_sequence[start + k]] = 1'b1;
      end
      if (seen != '1) begin
        fail($sformatf("VC grants %0d to %0d repeat a VC", start, start + VCS - 1));
        break;
      end
    end
    drain_allocator(400);
  endtask

  task automatic test_credits();
    int granted_before;
    $display("[units] allocator: sixteen credits, returns, and reload on transmit ready");
    return_credits = 1'b0;
    push_percent = 100;
    traffic = TRAFFIC_HOTSPOT;
    clear_allocator_counts();
    core_cycles(80);
    if (grants_to[0] != TX_CREDITS) begin
      fail($sformatf("output 0 took %0d flits on %0d credits", grants_to[0], TX_CREDITS));
    end

    // Return three credits at once
    @(negedge core_clk);
    due[0].push_back(cycle);
    due[0].push_back(cycle);
    due[0].push_back(cycle);
    core_cycles(30);
    if (grants_to[0] != TX_CREDITS + 3) begin
      fail($sformatf("output 0 took %0d flits after three returns", grants_to[0]));
    end

    // Drop ready: returns are ignored and nothing is granted
    @(negedge core_clk);
    tx_ready[0] = 1'b0;
    ready_fell_at[0] = cycle;
    core_cycles(4);
    granted_before = grants_to[0];
    extra_inc[0] = 3;
    core_cycles(8);
    extra_inc[0] = 0;
    core_cycles(20);
    if (grants_to[0] != granted_before) begin
      fail("output 0 granted while its transmit side was not ready");
    end

    // Raise ready: the count reloads to sixteen
    @(negedge core_clk);
    tx_ready[0] = 1'b1;
    outstanding[0] = 0;
    core_cycles(60);
    if (grants_to[0] != granted_before + TX_CREDITS) begin
      fail($sformatf("output 0 took %0d flits after the reload, expected %0d", grants_to[0] - granted_before, TX_CREDITS));
    end

    // A fall and rise while flits wait, in mid-grant
    return_credits = 1'b1;
    due[0].delete();
    for (int k = 0; k < TX_CREDITS; k++) begin
      due[0].push_back(cycle + 2 + k);
    end
    core_cycles(30);
    @(negedge core_clk);
    tx_ready[0] = 1'b0;
    ready_fell_at[0] = cycle;
    due[0].delete();
    core_cycles(16);
    @(negedge core_clk);
    tx_ready[0] = 1'b1;
    outstanding[0] = 0;
    core_cycles(100);
    traffic = TRAFFIC_NONE;
    drain_allocator(1500);
  endtask

  task automatic test_random_traffic();
    $display("[units] allocator: random traffic with transmit resets");
    return_credits = 1'b1;
    push_percent = 60;
    traffic = TRAFFIC_RANDOM;
    random_ready = 1'b1;
    for (int k = 0; k < 3000; k++) begin
      @(negedge core_clk);
      return_delay = $urandom_range(8, 15);
    end
    random_ready = 1'b0;
    @(negedge core_clk);
    for (int o = 0; o < PORTS; o++) begin
      if (!tx_ready[o]) begin
        tx_ready[o] = 1'b1;
        outstanding[o] = 0;
      end
    end
    push_percent = 100;
    drain_allocator(3000);
  endtask

  // ------------------------------------------------------------------
  // Port lookup model for the table, stepped at the falling edge
  // ------------------------------------------------------------------

  logic [63:0] table_model [2**DEST_W];
  logic [63:0] table_before [2**DEST_W];
  bit          table_written [2**DEST_W];
  bit          lookup_auto = 1'b0;
  bit          lookup_same_bank = 1'b0;
  int          lookup_bank = 0;
  int          lookup_fixed = -1;
  int          lookup_dests [PORTS][$];
  int          lookup_issued [PORTS][$];
  int          lookup_done [PORTS];
  int          lookup_worst_wait = 0;
  int          race_dest = -1;
  bit          race_new_seen = 1'b0;
  int          race_old_count = 0;
  int          race_new_count = 0;
  int          race_write_done_at = -1;
  logic [63:0] race_new_entry;

  function automatic int pick_dest(input int port);
    int dest;
    if (lookup_fixed >= 0) begin
      return lookup_fixed;
    end
    do begin
      dest = $urandom_range(0, 2**DEST_W - 1);
      if (lookup_same_bank) begin
        dest = (dest & ~7) | lookup_bank;
      end
    end while (!table_written[dest]);
    return dest;
  endfunction

  // Send one lookup pulse, as a partition does for each table flit
  function automatic void issue(input int port, input int dest);
    lookup_valid[port] = 1'b1;
    lookup_dest[port] = DEST_W'(dest);
    lookup_dests[port].push_back(dest);
    lookup_issued[port].push_back(cycle);
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst) begin
      for (int p = 0; p < PORTS; p++) begin
        if (lookup_rsp_valid[p]) begin
          if (lookup_dests[p].size() == 0) begin
            fail($sformatf("port %0d response without a lookup", p));
          end else begin
            automatic int dest = lookup_dests[p].pop_front();
            automatic int issued = lookup_issued[p].pop_front();
            automatic int wait_cycles = cycle - issued;
            if (dest == race_dest) begin
              if (lookup_rsp_entry[p] == race_new_entry) begin
                race_new_seen = 1'b1;
                race_new_count++;
              end else if (lookup_rsp_entry[p] == table_before[dest] && !race_new_seen) begin
                race_old_count++;
                if (race_write_done_at >= 0 && issued > race_write_done_at) begin
                  fail($sformatf("port %0d read the old entry after the write completed", p));
                end
              end else begin
                fail($sformatf("port %0d read %h at raced entry %0d", p, lookup_rsp_entry[p], dest));
              end
            end else if (lookup_rsp_entry[p] !== table_model[dest]) begin
              fail($sformatf("port %0d entry %0d read %h, expected %h", p, dest, lookup_rsp_entry[p], table_model[dest]));
            end
            if (wait_cycles > lookup_worst_wait) begin
              lookup_worst_wait = wait_cycles;
            end
            lookup_done[p]++;
          end
        end
      end

      // End each pulse after one cycle. In auto mode every port sends a lookup in every cycle
      // while fewer than HOLD_DEPTH are unanswered, as a hold queue full of table flits does.
      for (int p = 0; p < PORTS; p++) begin
        lookup_valid[p] = 1'b0;
        if (lookup_auto && lookup_dests[p].size() < HOLD_DEPTH) begin
          issue(p, pick_dest(p));
        end
      end
    end
  end

  task automatic lookup_once(input int port, input int dest);
    @(negedge core_clk);
    #0.01;
    issue(port, dest);
  endtask

  task automatic wait_lookups(input int limit);
    int waited = 0;
    bit busy = 1'b1;
    while (busy && waited < limit) begin
      core_cycles(1);
      waited++;
      busy = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        busy |= lookup_dests[p].size() != 0;
      end
    end
    if (busy) begin
      fail($sformatf("table lookups still open after %0d cycles", limit));
    end
  endtask

  // ------------------------------------------------------------------
  // AHB-Lite master, stepped at the falling edge of hclk
  // ------------------------------------------------------------------

  int host_cycle = 0;

  always @(posedge hclk) begin
    host_cycle <= host_cycle + 1;
  end

  // Run one transfer; the response is OKAY (0) or ERROR (1)
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic error, output logic [31:0] read_data);
    int waits = 0;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout && waits < 400) begin
      if (hresp) begin
        @(negedge hclk);
        if (!(hreadyout && hresp)) begin
          fail($sformatf("ERROR at %h without its second cycle", address));
        end
        break;
      end
      @(negedge hclk);
      waits++;
    end
    if (waits >= 400) begin
      fail($sformatf("AHB transfer at %h never completed", address));
    end
    error = hresp;
    read_data = hrdata;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic        error;
    logic [31:0] read_data;
    ahb_transfer(1'b1, address, data, 3'd2, error, read_data);
    if (error != expect_error) begin
      fail($sformatf("write %h to %h answered %s", data, address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] read_data, input logic expect_error = 1'b0);
    logic error;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, error, read_data);
    if (error != expect_error) begin
      fail($sformatf("read of %h answered %s", address, error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] read_data;
    ahb_read(address, read_data);
    if (read_data !== expected) begin
      fail($sformatf("read of %h gave %h, expected %h", address, read_data, expected));
    end
  endtask

  task automatic table_write(input int dest, input logic [63:0] entry);
    ahb_write(16'h4000 + 16'(8 * dest), entry[31:0]);
    ahb_write(16'h4004 + 16'(8 * dest), entry[63:32]);
    table_model[dest] = entry;
    table_written[dest] = 1'b1;
  endtask

  function automatic logic [15:0] counter_address(input int port, input int index);
    return 16'h0100 + 16'(64 * port) + 16'(4 * index);
  endfunction

  // ------------------------------------------------------------------
  // Table tests
  // ------------------------------------------------------------------

  task automatic test_table_basic();
    logic [31:0] read_data;
    $display("[units] table: AHB writes and reads, lookup latency");
    for (int d = 0; d < 64; d++) begin
      int dest = d * 31 + (d % 8);
      table_write(dest, {$urandom(), $urandom()});
    end
    for (int d = 0; d < 64; d += 7) begin
      int dest = d * 31 + (d % 8);
      ahb_check(16'h4000 + 16'(8 * dest), table_model[dest][31:0]);
      ahb_check(16'h4004 + 16'(8 * dest), table_model[dest][63:32]);
    end

    for (int b = 0; b < 8; b++) begin
      table_write(100 * 8 + b, {$urandom(), $urandom()});
    end

    // Without a conflict the response comes four cycles after the pulse
    for (int p = 0; p < PORTS; p++) begin
      int dest = 100 * 8 + (p + 3) % 8;
      int issued;
      lookup_once(p, dest);
      issued = cycle;
      @(negedge core_clk);
      while (!lookup_rsp_valid[p] && cycle < issued + 20) begin
        @(negedge core_clk);
      end
      if (cycle - issued != 4) begin
        fail($sformatf("port %0d lookup took %0d cycles, expected 4", p, cycle - issued));
      end
      wait_lookups(10);
    end

    // Eight ports on eight banks at once are all served in four cycles
    lookup_worst_wait = 0;
    @(negedge core_clk);
    #0.01;
    for (int p = 0; p < PORTS; p++) begin
      issue(p, 100 * 8 + (p + 5) % 8);
    end
    wait_lookups(20);
    if (lookup_worst_wait != 4) begin
      fail($sformatf("parallel lookups on eight banks took up to %0d cycles", lookup_worst_wait));
    end

    // A pulse in every cycle from every port, each to the next bank, is answered at the same
    // latency, one response per port and cycle
    lookup_worst_wait = 0;
    for (int k = 0; k < 24; k++) begin
      @(negedge core_clk);
      #0.01;
      for (int p = 0; p < PORTS; p++) begin
        issue(p, 100 * 8 + (p + k) % 8);
      end
    end
    wait_lookups(20);
    if (lookup_worst_wait != 4) begin
      fail($sformatf("back-to-back lookups on free banks took up to %0d cycles", lookup_worst_wait));
    end

    // A pulse in every cycle from every port to a bank of its own, so that each head is
    // served in every cycle and refilled straight from the request register
    lookup_worst_wait = 0;
    for (int k = 0; k < 24; k++) begin
      @(negedge core_clk);
      #0.01;
      for (int p = 0; p < PORTS; p++) begin
        issue(p, 100 * 8 + p);
      end
    end
    wait_lookups(20);
    if (lookup_worst_wait != 4) begin
      fail($sformatf("back-to-back lookups to a bank of each port's own took up to %0d cycles", lookup_worst_wait));
    end
  endtask

  task automatic test_table_conflicts();
    int least;
    int most;
    $display("[units] table: eight ports on one bank");
    for (int d = 0; d < 256; d += 9) begin
      table_write(d * 8 + 5, {$urandom(), $urandom()});
    end

    // One burst: all eight served within nine cycles of arbitration
    lookup_worst_wait = 0;
    lookup_same_bank = 1'b1;
    lookup_bank = 5;
    @(negedge core_clk);
    #0.01;
    for (int p = 0; p < PORTS; p++) begin
      issue(p, pick_dest(p));
    end
    wait_lookups(40);
    if (lookup_worst_wait > 4 + PORTS - 1) begin
      fail($sformatf("a lookup waited %0d cycles behind seven others", lookup_worst_wait));
    end

    // Continuous load: the bank round robin shares the bank evenly
    for (int p = 0; p < PORTS; p++) begin
      lookup_done[p] = 0;
    end
    lookup_auto = 1'b1;
    core_cycles(800);
    lookup_auto = 1'b0;
    wait_lookups(200);
    least = lookup_done[0];
    most = lookup_done[0];
    for (int p = 1; p < PORTS; p++) begin
      least = lookup_done[p] < least ? lookup_done[p] : least;
      most = lookup_done[p] > most ? lookup_done[p] : most;
    end
    if (most - least > 1) begin
      fail($sformatf("lookups per port on one bank range from %0d to %0d", least, most));
    end
    $display("[units]   %0d to %0d lookups per port, longest wait %0d cycles", least, most, lookup_worst_wait);
    lookup_same_bank = 1'b0;
  endtask

  task automatic test_table_race();
    int dest = 5 * 8 + 3;
    logic [31:0] read_data;
    $display("[units] table: AHB write racing lookups of the same entry");
    table_write(dest, 64'h1111_2222_3333_4444);
    for (int round = 0; round < 4; round++) begin
      table_before[dest] = table_model[dest];
      race_new_entry = {$urandom(), $urandom()};
      race_dest = dest;
      race_new_seen = 1'b0;
      race_old_count = 0;
      race_new_count = 0;
      race_write_done_at = -1;
      lookup_fixed = dest;
      lookup_auto = 1'b1;
      core_cycles(20 + round);
      ahb_write(16'h4000 + 16'(8 * dest), race_new_entry[31:0]);
      ahb_write(16'h4004 + 16'(8 * dest), race_new_entry[63:32]);
      race_write_done_at = cycle;
      core_cycles(40);
      lookup_auto = 1'b0;
      wait_lookups(200);
      table_model[dest] = race_new_entry;
      if (race_old_count == 0 || race_new_count == 0) begin
        fail($sformatf("race round %0d saw %0d old and %0d new entries", round, race_old_count, race_new_count));
      end
      ahb_check(16'h4004 + 16'(8 * dest), race_new_entry[63:32]);
    end
    race_dest = -1;
    lookup_fixed = -1;
  endtask

  // ------------------------------------------------------------------
  // Register tests
  // ------------------------------------------------------------------

  task automatic pulse_events(input int port, input int index, input int count);
    for (int k = 0; k < count; k++) begin
      @(negedge core_clk);
      case (index)
        0: stat_rx_flit[port] = 1'b1;
        1: stat_tx_flit[port] = 1'b1;
        3: stat_drop_crc[port] = 1'b1;
        4: stat_drop_hop[port] = 1'b1;
        5: stat_drop_label[port] = 1'b1;
        6: stat_drop_vc[port] = 1'b1;
        7: stat_drop_flush[port] = 1'b1;
        8: stat_slip[port] = 1'b1;
        default: stat_drop_rx_full[port] = 2'(1 + k % 3);
      endcase
      @(negedge core_clk);
      stat_rx_flit = '0;
      stat_tx_flit = '0;
      stat_drop_crc = '0;
      stat_drop_hop = '0;
      stat_drop_label = '0;
      stat_drop_vc = '0;
      stat_drop_flush = '0;
      stat_slip = '0;
      stat_drop_rx_full = '0;
    end
  endtask

  function automatic int expected_count(input int port, input int index);
    int events = (port * 3 + index * 5) % 11 + 1;
    int total = 0;
    if (index != 2) begin
      return events;
    end
    for (int k = 0; k < events; k++) begin
      total += 1 + k % 3;
    end
    return total;
  endfunction

  task automatic test_registers();
    logic [31:0] read_data;
    $display("[units] registers: every register");
    ahb_check(16'h0000, {16'h4657, 16'(FLIT_W)});

    // Link overrides and state
    ocs_link_up = 8'b1010_0101;
    ahb_write(16'h0010, 32'hFFFF_FF30);
    ahb_write(16'h0014, 32'h0000_0081);
    ahb_check(16'h0010, 32'h0000_0030);
    ahb_check(16'h0014, 32'h0000_0081);
    ahb_check(16'h0018, {16'h0, (8'b1010_0101 | 8'h30) & ~8'h81, 8'b1010_0101});
    if (link_up != ((8'b1010_0101 | 8'h30) & ~8'h81)) begin
      fail($sformatf("link_up %b after the overrides", link_up));
    end
    ocs_link_up = 8'b0101_1010;
    core_cycles(6);
    if (link_up != ((8'b0101_1010 | 8'h30) & ~8'h81)) begin
      fail($sformatf("link_up %b after a link change", link_up));
    end
    ahb_write(16'h0010, 32'h0);
    ahb_write(16'h0014, 32'h0);
    ahb_check(16'h0018, {16'h0, 8'b0101_1010, 8'b0101_1010});

    // Port status
    stat_aligned = 8'b1100_0011;
    @(negedge core_clk);
    tx_ready = 8'b0111_1110;
    core_cycles(4);
    ahb_check(16'h001C, {16'h0, 8'b0111_1110, 8'b1100_0011});
    tx_ready = '1;
    for (int o = 0; o < PORTS; o++) begin
      outstanding[o] = 0;
    end

    // Read-only registers ignore writes
    ahb_write(16'h0000, 32'h1234_5678);
    ahb_check(16'h0000, {16'h4657, 16'(FLIT_W)});
    ahb_write(16'h0018, 32'hFFFF_FFFF);
    ahb_write(16'h001C, 32'hFFFF_FFFF);
    if (force_up != 0 || force_down != 0) begin
      fail("a write to a read-only register changed an override");
    end

    // Counters
    $display("[units] registers: counters");
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 9; k++) begin
        pulse_events(p, k, (p * 3 + k * 5) % 11 + 1);
      end
    end
    core_cycles(4);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 9; k++) begin
        ahb_check(counter_address(p, k), 32'(expected_count(p, k)));
      end
    end
    ahb_write(counter_address(3, 2), 32'h0);
    ahb_check(counter_address(3, 2), 32'(expected_count(3, 2)));
  endtask

  task automatic test_errors();
    logic        error;
    logic [31:0] read_data;
    logic [15:0] unmapped [12] = '{16'h0004, 16'h0008, 16'h000C, 16'h0020, 16'h00FC, 16'h0124,
                                   16'h02FC, 16'h0300, 16'h3FFC, 16'h8000, 16'hC000, 16'hFFFC};
    $display("[units] registers: ERROR responses");
    ahb_transfer(1'b1, 16'h0010, 32'hFF, 3'd0, error, read_data);
    if (!error) fail("byte write answered OKAY");
    ahb_transfer(1'b1, 16'h0010, 32'hFF, 3'd1, error, read_data);
    if (!error) fail("halfword write answered OKAY");
    ahb_transfer(1'b0, 16'h0000, 32'h0, 3'd3, error, read_data);
    if (!error) fail("doubleword read answered OKAY");
    ahb_transfer(1'b1, 16'h0012, 32'hFF, 3'd2, error, read_data);
    if (!error) fail("unaligned write answered OKAY");
    ahb_transfer(1'b0, 16'h0001, 32'h0, 3'd2, error, read_data);
    if (!error) fail("unaligned read answered OKAY");
    if (force_up != 0) begin
      fail("a refused write changed LINK_FORCE_UP");
    end
    foreach (unmapped[k]) begin
      ahb_read(unmapped[k], read_data, 1'b1);
      ahb_write(unmapped[k], 32'hFFFF_FFFF, 1'b1);
    end
    ahb_check(16'h0000, {16'h4657, 16'(FLIT_W)});
  endtask

  task automatic test_resets();
    logic        error;
    logic [31:0] read_data;
    int          dest = 77;
    $display("[units] registers: first transfer after hresetn");

    // hresetn alone while idle, then a write in the first cycle after it rises
    @(negedge hclk);
    hresetn = 1'b0;
    @(negedge hclk);
    hresetn = 1'b1;
    hsel = 1'b1;
    haddr = 16'h0010;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = 32'h0000_005A;
    while (!hreadyout) @(negedge hclk);
    if (hresp) fail("first write after hresetn answered ERROR");
    ahb_check(16'h0010, 32'h0000_005A);

    // hresetn in the middle of a transfer, then a write at once
    for (int delay = 0; delay < 8; delay++) begin
      @(negedge hclk);
      hsel = 1'b1;
      haddr = 16'h0014;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = 32'h0000_00C3;
      repeat (delay) @(negedge hclk);
      hresetn = 1'b0;
      @(negedge hclk);
      hresetn = 1'b1;
      hsel = 1'b1;
      haddr = 16'h0010;
      htrans = 2'b10;
      hwrite = 1'b1;
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = 32'(delay + 1);
      while (!hreadyout) @(negedge hclk);
      if (hresp) fail($sformatf("write after hresetn in a transfer (delay %0d) answered ERROR", delay));
      ahb_check(16'h0010, 32'(delay + 1));
      ahb_read(16'h0014, read_data);
      if (read_data != 0 && read_data != 32'hC3) begin
        fail($sformatf("abandoned write left LINK_FORCE_DOWN at %h", read_data));
      end
      ahb_write(16'h0014, 32'h0);
    end

    // Core reset: transfers get ERROR and have no effect, the table keeps its entries
    $display("[units] registers: transfers while the core is in reset");
    table_write(dest, 64'hAAAA_BBBB_CCCC_DDDD);
    pulse_events(2, 4, 5);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge hclk);
    ahb_write(16'h0010, 32'h0000_00FF, 1'b1);
    ahb_read(16'h0000, read_data, 1'b1);
    ahb_write(16'h4000 + 16'(8 * dest), 32'h1234_5678, 1'b1);
    ahb_write(16'h4004 + 16'(8 * dest), 32'h9ABC_DEF0, 1'b1);
    repeat (64) @(negedge hclk);
    core_rst_n = 1'b1;

    // A transfer in the release window may be refused or served, but never half done
    ahb_transfer(1'b1, 16'h0014, 32'h0000_0042, 3'd2, error, read_data);
    repeat (4) @(negedge hclk);
    ahb_read(16'h0014, read_data);
    if (!error && read_data != 32'h42) fail("OKAY write after core reset had no effect");
    if (error && read_data != 32'h0) fail("refused write after core reset had an effect");
    ahb_write(16'h0014, 32'h0);
    ahb_check(16'h0010, 32'h0);
    ahb_check(counter_address(2, 4), 32'h0);
    ahb_check(16'h4000 + 16'(8 * dest), 32'hCCCC_DDDD);
    ahb_check(16'h4004 + 16'(8 * dest), 32'hAAAA_BBBB);
    lookup_once(1, dest);
    wait_lookups(10);

    // hresetn and the core reset together
    @(negedge hclk);
    hresetn = 1'b0;
    core_rst_n = 1'b0;
    repeat (64) @(negedge hclk);
    hresetn = 1'b1;
    ahb_write(16'h0010, 32'h0000_0001, 1'b1);
    core_rst_n = 1'b1;
    repeat (10) @(negedge hclk);
    ahb_write(16'h0010, 32'h0000_0003);
    ahb_check(16'h0010, 32'h0000_0003);
    ahb_write(16'h0010, 32'h0);
  endtask

  task automatic test_back_to_back();
    $display("[units] registers: pipelined transfers");
    @(negedge hclk);
    hsel = 1'b1;
    haddr = 16'h0010;
    htrans = 2'b10;
    hwrite = 1'b1;

    // Second address phase waits behind the first data phase
    @(negedge hclk);
    hwdata = 32'h0000_0011;
    haddr = 16'h0014;
    while (!hreadyout) @(negedge hclk);
    if (hresp) fail("first of two pipelined writes answered ERROR");

    // Third address phase, unaligned, behind the second data phase
    @(negedge hclk);
    hwdata = 32'h0000_0022;
    haddr = 16'h0003;
    while (!hreadyout) @(negedge hclk);
    if (hresp) fail("second of two pipelined writes answered ERROR");
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    if (!(!hreadyout && hresp)) fail("unaligned pipelined transfer did not start an ERROR");
    @(negedge hclk);
    if (!(hreadyout && hresp)) fail("unaligned pipelined transfer did not end its ERROR");
    ahb_check(16'h0010, 32'h11);
    ahb_check(16'h0014, 32'h22);
    ahb_write(16'h0010, 32'h0);
    ahb_write(16'h0014, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  initial begin
    for (int o = 0; o < PORTS; o++) begin
      outstanding[o] = 0;
      ready_fell_at[o] = -100;
      extra_inc[o] = 0;
    end
    for (int d = 0; d < 2**DEST_W; d++) begin
      table_written[d] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      lookup_done[p] = 0;
    end
    repeat (10) @(negedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    core_cycles(10);
    tx_ready = '1;
    core_cycles(4);

    test_permutation();
    test_hotspot_fairness();
    test_vc_fairness();
    test_credits();
    test_random_traffic();
    test_table_basic();
    test_table_conflicts();
    test_table_race();
    test_registers();
    test_errors();
    test_back_to_back();
    test_resets();

    core_cycles(20);
    if (errors == 0) begin
      $display("UNITS PASS");
    end else begin
      $display("UNITS FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2ms;
    $display("UNITS FAIL: watchdog");
    $finish;
  end

endmodule
