// Clock-crossing units testbench
module cdc_units_tb;
  import fwd_pkg::*;

  localparam int ENTRY_W = FLITS_PER_ENTRY * FLIT_W;
  localparam int ACC_W = 2048;
  localparam int GRANT_DELAY = 7;
  localparam logic [FLIT_W-1:0] IDLE = idle_flit();

  // Settings
  string test;
  int    seed;
  int    core_ps;
  int    rx_ps;
  int    tx_ps;
  int    run_ns;
  int    rx_valid_pct;
  int    rd_ready_pct;
  int    rd_stall_max;
  int    slip_gap;
  int    tx_want_pct;
  int    reset_gap_ns;
  int    credit_load;
  bit    check_drops;
  bit    check_rate;
  longint sending_since;
  bit    sending;
  int    errors;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic core_rst;
  logic rx_rst;
  logic tx_rst;

  // Receive path
  logic [255:0]        rx_word = '0;
  logic                rx_word_valid = 1'b0;
  logic                rx_accept;
  logic                slip_toggle = 1'b0;
  logic                gb_valid;
  logic                gb_single;
  logic [ENTRY_W-1:0]  gb_entry;
  logic                rd_valid;
  logic [FLIT_W-1:0]   rd_flit;
  logic                rd_en = 1'b0;
  logic [1:0]          rd_drop_inc;

  // Transmit path
  logic                tx_wr_en = 1'b0;
  logic [FLIT_W-1:0]   tx_wr_flit = '0;
  logic                wr_dropped;
  logic                wr_ready;
  logic [1:0]          wr_credit_inc;
  logic                txf_valid;
  logic [ENTRY_W-1:0]  txf_entry;
  logic                txf_pop;
  logic [255:0]        pcs_tx_data;
  logic                pcs_tx_valid;

  reset_sync u_core_reset (.clk(core_clk), .rst_n(core_rst_n), .rst(core_rst));
  reset_sync u_rx_reset (.clk(rx_clk), .rst_n(rx_rst_n), .rst(rx_rst));
  reset_sync u_tx_reset (.clk(tx_clk), .rst_n(tx_rst_n), .rst(tx_rst));

  rx_gearbox u_rx_gearbox (
    .clk         (rx_clk),
    .rst         (rx_rst),
    .pcs_rx_data (rx_word),
    .pcs_rx_valid(rx_word_valid),
    .accept      (rx_accept),
    .slip_toggle (slip_toggle),
    .out_valid   (gb_valid),
    .out_single  (gb_single),
    .out_entry   (gb_entry)
  );

  rx_fifo u_rx_fifo (
    .wr_clk     (rx_clk),
    .wr_rst     (rx_rst),
    .wr_valid   (gb_valid),
    .wr_single  (gb_single),
    .wr_entry   (gb_entry),
    .wr_accept  (rx_accept),
    .rd_clk     (core_clk),
    .rd_rst     (core_rst),
    .rd_valid   (rd_valid),
    .rd_flit    (rd_flit),
    .rd_en      (rd_en),
    .rd_drop_inc(rd_drop_inc),
    .scan_en    (1'b0)
  );

  tx_fifo u_tx_fifo (
    .wr_clk       (core_clk),
    .wr_rst       (core_rst),
    .wr_en        (tx_wr_en),
    .wr_flit      (tx_wr_flit),
    .wr_dropped   (wr_dropped),
    .wr_ready     (wr_ready),
    .wr_credit_inc(wr_credit_inc),
    .rd_clk       (tx_clk),
    .rd_rst       (tx_rst),
    .rd_valid     (txf_valid),
    .rd_entry     (txf_entry),
    .rd_en        (txf_pop),
    .scan_en      (1'b0)
  );

  tx_gearbox u_tx_gearbox (
    .clk         (tx_clk),
    .rst         (tx_rst),
    .in_valid    (txf_valid),
    .in_entry    (txf_entry),
    .in_pop      (txf_pop),
    .pcs_tx_data (pcs_tx_data),
    .pcs_tx_valid(pcs_tx_valid)
  );

  // Flit contents follow from the sequence number in the label field
  function automatic logic [FLIT_W-1:0] make_flit(input int unsigned seq);
    logic [FLIT_W-1:0] flit;
    int unsigned       hash;
    hash = seq * 32'h9E37_79B1 + 32'h7F4A_7C15;
    for (int i = 0; i < FLIT_W / 32; i++) begin
      hash = hash ^ (hash << 13);
      hash = hash ^ (hash >> 17);
      hash = hash ^ (hash << 5);
      flit[i*32 +: 32] = hash;
    end
    flit[FLIT_W-1 -: 32] = seq;
    flit[KIND_BIT] = 1'b1;
    return flit;
  endfunction

  // 64 bits of the stream of flits base, base+1, .. from bit position pos
  function automatic logic [63:0] stream_bits(input int unsigned base, input longint pos);
    logic [FLIT_W-1:0] flit;
    flit = make_flit(base + int'(pos / FLIT_W));
    return flit[FLIT_W - 1 - int'(pos % FLIT_W) -: 64];
  endfunction

  function automatic logic [255:0] stream_word(input int unsigned base, input longint pos);
    logic [255:0] word;
    for (int c = 0; c < 4; c++) begin
      word[255 - 64*c -: 64] = stream_bits(base, pos + 64*c);
    end
    return word;
  endfunction

  function automatic logic [FLIT_W-1:0] stream_flit(input int unsigned base, input longint pos);
    logic [FLIT_W-1:0] flit;
    for (int c = 0; c < FLIT_W / 64; c++) begin
      flit[FLIT_W - 1 - 64*c -: 64] = stream_bits(base, pos + 64*c);
    end
    return flit;
  endfunction

  function automatic bit chance(input int pct);
    return ($urandom % 100) < pct;
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %0t ps: %s", $time, message);
    $error("%s", message);
  endtask

  // Settings by test
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "cut";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    core_ps = 850;
    rx_ps = 1280;
    tx_ps = 1280;
    run_ns = 30000;
    rx_valid_pct = 100;
    rd_ready_pct = 100;
    rd_stall_max = 0;
    slip_gap = 0;
    tx_want_pct = 100;
    reset_gap_ns = 0;
    credit_load = TX_CREDITS;
    check_drops = 1'b0;
    check_rate = 1'b0;
    case (test)
      "cut": begin
        rx_valid_pct = 80;
        slip_gap = 60;
        tx_want_pct = 30;
      end
      "full": begin
        rd_ready_pct = 70;
        rd_stall_max = 60;
        check_drops = 1'b1;
      end
      "rate": begin
        check_rate = 1'b1;
      end
      "sat": begin
        core_ps = 2500;
        check_drops = 1'b1;
      end
      "idle": begin
        rx_valid_pct = 50;
        tx_want_pct = 3;
      end
      "reset": begin
        core_ps = 850 + 2 * ($urandom % 826);
        rx_ps = 1000 + 2 * ($urandom % 351);
        tx_ps = 1000 + 2 * ($urandom % 351);
        rx_valid_pct = 70 + $urandom % 31;
        rd_ready_pct = 60 + $urandom % 41;
        tx_want_pct = 40 + $urandom % 61;
        reset_gap_ns = 1500;
        run_ns = 80000;
      end
      "flush": begin
        core_ps = 850 + 2 * ($urandom % 826);
        rx_ps = 1000 + 2 * ($urandom % 351);
        tx_ps = 1000 + 2 * ($urandom % 351);
        rx_valid_pct = 20;
        tx_want_pct = 4;
        reset_gap_ns = 500;
        run_ns = 60000;
      end
      "overflow": begin
        tx_ps = 4000;
        credit_load = TX_CREDITS + 4;
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $fatal(1, "unknown test");
      end
    endcase
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("rx_ps=%d", rx_ps));
    void'($value$plusargs("tx_ps=%d", tx_ps));
    $display("test %s seed %0d FLIT_W %0d: core %0d ps, rx %0d ps, tx %0d ps", test, seed, FLIT_W, core_ps, rx_ps, tx_ps);
  end

  initial begin
    #1;
    forever #(core_ps / 2) core_clk = ~core_clk;
  end

  initial begin
    #1;
    forever #(rx_ps / 2) rx_clk = ~rx_clk;
  end

  initial begin
    #1;
    forever #(tx_ps / 2) tx_clk = ~tx_clk;
  end

  // Receive sender: restart on a flit boundary whenever the gearbox leaves its reset. The stream
  // goes on through a flush, and no flit that holds a word sent while the FIFO refuses may arrive.
  int unsigned seq_next = 1;
  int unsigned rx_base;
  longint      rx_pos;
  bit          rx_run;
  bit          rx_open;
  int          rx_restarts;
  int          rx_resumes;
  int unsigned rx_floor_next;
  int unsigned rx_floor_pending;

  always @(negedge rx_clk) begin
    if (rx_rst !== 1'b0) begin
      rx_run = 1'b0;
      rx_open = 1'b0;
      rx_word_valid <= chance(50);
      rx_word <= {8{$urandom}};
    end else begin
      if (!rx_run) begin
        rx_run = 1'b1;
        rx_base = seq_next;
        rx_pos = 0;
        rx_restarts++;
        rx_floor_pending = rx_base;
      end
      if (rx_accept !== 1'b1) begin
        rx_open = 1'b0;
      end else if (!rx_open) begin
        rx_open = 1'b1;
        rx_floor_next = rx_floor_pending;
        rx_resumes++;
      end
      if (sending && chance(rx_valid_pct)) begin
        longint last;
        rx_word <= stream_word(rx_base, rx_pos);
        rx_word_valid <= 1'b1;
        rx_pos += 256;
        last = rx_base + (rx_pos - 1) / FLIT_W;
        if (last + 1 > seq_next) seq_next = int'(last + 1);
        if (rx_accept !== 1'b1) rx_floor_pending = int'(last + 1);
      end else begin
        rx_word_valid <= 1'b0;
      end
    end
  end

  // Slip requests from the core side
  int slips_sent;
  int slip_wait;

  always @(negedge core_clk) begin
    if (slip_gap > 0 && sending && !core_rst) begin
      if (slip_wait == 0) begin
        slip_toggle <= ~slip_toggle;
        slips_sent++;
        slip_wait = slip_gap + $urandom % slip_gap;
      end else begin
        slip_wait--;
      end
    end
  end

  // Receive reader with stalls
  int stall_left;

  always @(negedge core_clk) begin
    if (stall_left > 0) begin
      stall_left--;
      rd_en <= 1'b0;
    end else if (rd_stall_max > 0 && chance(2)) begin
      stall_left = 1 + $urandom % rd_stall_max;
      rd_en <= 1'b0;
    end else begin
      rd_en <= rd_valid && (sending ? chance(rd_ready_pct) : 1'b1);
    end
  end

  // Receive scoreboard
  int unsigned rx_last;
  int unsigned rx_floor;
  int          rx_floor_resumes;
  bit          rx_guard;
  longint      sb_pos;
  int          sb_slips;
  int          rx_flits;
  int          rx_missing;
  int          rx_drops;
  int          run_now;
  int          run_best;
  bit          phases_seen [WORD_W / ALIGN_W];

  always @(posedge core_clk) begin
    if (rx_floor_resumes != rx_resumes) begin
      rx_floor_resumes = rx_resumes;
      rx_floor = rx_floor_next;
      rx_guard = 1'b0;
    end
    if (core_rst) begin
      rx_guard = 1'b1;
      run_now = 0;
    end else begin
      rx_drops += int'(rd_drop_inc);
      if (rd_en && rd_valid) begin
        run_now++;
        if (run_now > run_best) run_best = run_now;
      end else begin
        run_now = 0;
      end
    end
    if (rd_en && rd_valid) begin
      rx_flits++;
      if (slip_gap > 0) begin
        bit found;
        found = 1'b0;
        for (int j = 0; j <= slips_sent - sb_slips; j++) begin
          if (!found && rd_flit == stream_flit(rx_base, sb_pos + longint'(j) * ALIGN_W)) begin
            found = 1'b1;
            phases_seen[int'(((sb_pos + longint'(j) * ALIGN_W) % WORD_W) / ALIGN_W)] = 1'b1;
            sb_pos += longint'(j) * ALIGN_W + FLIT_W;
            sb_slips += j;
          end
        end
        if (!found) fail($sformatf("rx flit %0d is not cut from the stream at bit %0d", rx_flits, sb_pos));
      end else begin
        int unsigned seq;
        seq = rd_flit[FLIT_W-1 -: 32];
        if (rd_flit != make_flit(seq)) begin
          fail($sformatf("rx flit %0d has wrong contents (label %0d)", rx_flits, seq));
        end else if (seq <= rx_last) begin
          fail($sformatf("rx flit %0d repeated after %0d", seq, rx_last));
        end else if (rx_guard) begin
          fail($sformatf("rx flit %0d delivered before the flush ended", seq));
        end else if (seq < rx_floor) begin
          fail($sformatf("rx flit %0d holds a word from before the flush ended (first new %0d)", seq, rx_floor));
        end else begin
          if (rx_last != 0) rx_missing += int'(seq - rx_last - 1);
          rx_last = seq;
        end
      end
    end
  end

  // Transmit allocator model: credits, grant pipeline, reload on ready
  int unsigned tx_seq_next = 1;
  int          credits;
  bit          ready_top;
  bit          ready_top_prev;
  logic [1:0]  credit_top;
  bit          grant_valid [GRANT_DELAY];
  int unsigned grant_seq [GRANT_DELAY];
  int          grants;
  int          grant_cycles;
  int          sat_cycles;
  int          epoch_grants;
  int          epoch_writes;
  int          epoch_credits;
  int          tx_drops;
  int          rises;
  int unsigned tx_floor;
  bit          tx_guard;

  always @(negedge core_clk) begin
    if (core_rst) begin
      for (int i = 0; i < GRANT_DELAY; i++) grant_valid[i] = 1'b0;
      ready_top = 1'b0;
      ready_top_prev = 1'b0;
      credit_top = '0;
      credits = 0;
    end else begin
      ready_top_prev = ready_top;
      credits += int'(credit_top);
      epoch_credits += int'(credit_top);
      ready_top = wr_ready;
      credit_top = wr_credit_inc;
      if (ready_top && !ready_top_prev) begin
        if (rises > 0) begin
          $display("%0t ps: tx epoch %0d ends: %0d grants, %0d writes taken, %0d credits back", $time, rises, epoch_grants, epoch_writes, epoch_credits);
        end
        credits = credit_load;
        rises++;
        epoch_grants = 0;
        epoch_writes = 0;
        epoch_credits = 0;
        tx_floor = tx_seq_next;
        tx_guard = 1'b0;
      end
      if (credits > credit_load) fail($sformatf("credit count %0d above %0d", credits, credit_load));
      for (int i = GRANT_DELAY - 1; i > 0; i--) begin
        grant_valid[i] = grant_valid[i-1];
        grant_seq[i] = grant_seq[i-1];
      end
      grant_valid[0] = 1'b0;
      if (ready_top && credits > 0 && sending && chance(tx_want_pct)) begin
        credits--;
        grant_valid[0] = 1'b1;
        grant_seq[0] = tx_seq_next;
        tx_seq_next++;
        grants++;
        epoch_grants++;
      end
      if (sending && ready_top) begin
        sat_cycles++;
        if (grant_valid[0]) grant_cycles++;
      end
    end
    tx_wr_en <= grant_valid[GRANT_DELAY-1];
    tx_wr_flit <= make_flit(grant_seq[GRANT_DELAY-1]);
  end

  // A write is taken unless wr_dropped follows it
  bit write_pending;

  always @(posedge core_clk) begin
    if (core_rst) begin
      write_pending = 1'b0;
    end else begin
      if (wr_dropped) tx_drops++;
      if (write_pending && !wr_dropped) epoch_writes++;
      write_pending = tx_wr_en;
    end
  end

  // Transmit deserializer and scoreboard
  logic [ACC_W-1:0] acc;
  int               acc_bits;
  int               tx_flits;
  int               tx_idles;
  int               tx_words;
  int               tx_busy_cycles;
  int               tx_quiet_cycles;
  int unsigned      tx_last;
  int unsigned      tx_epoch_first;

  always @(posedge tx_clk) begin
    if (tx_rst) begin
      acc_bits = 0;
      tx_guard = 1'b1;
    end else begin
      if (sending) begin
        if (pcs_tx_valid) tx_busy_cycles++;
        else tx_quiet_cycles++;
      end
      if (pcs_tx_valid) begin
        tx_words++;
        acc[ACC_W - 1 - acc_bits -: 256] = pcs_tx_data;
        acc_bits += 256;
        while (acc_bits >= FLIT_W) begin
          logic [FLIT_W-1:0] flit;
          flit = acc[ACC_W-1 -: FLIT_W];
          acc = acc << FLIT_W;
          acc_bits -= FLIT_W;
          if (flit == IDLE) begin
            tx_idles++;
            if (check_rate && sending && $time > sending_since + 2000000) fail("idle flit sent while the line should be saturated");
          end else begin
            int unsigned seq;
            seq = flit[FLIT_W-1 -: 32];
            tx_flits++;
            if (flit != make_flit(seq)) begin
              fail($sformatf("tx flit %0d has wrong contents (label %0d)", tx_flits, seq));
            end else if (seq <= tx_last) begin
              fail($sformatf("tx flit %0d repeated after %0d", seq, tx_last));
            end else if (tx_guard) begin
              fail($sformatf("tx flit %0d sent between transmit reset and ready", seq));
            end else if (seq < tx_floor) begin
              fail($sformatf("tx flit %0d is older than the flush (first new %0d)", seq, tx_floor));
            end
            tx_last = seq;
          end
        end
      end else if (acc_bits != 0) begin
        fail($sformatf("transmit stopped with %0d bits of a flit pending", acc_bits));
        acc_bits = 0;
      end
      if (check_rate && sending && $time > sending_since + 2000000 && !pcs_tx_valid) fail("transmit word missing while saturated");
    end
  end

  // Random one-sided resets
  int resets_core;
  int resets_rx;
  int resets_tx;

  task automatic pulse_reset(input int which);
    int slow_ps;
    int cycles;
    slow_ps = (which == 1) ? ((rx_ps > core_ps) ? rx_ps : core_ps) : (which == 2) ? ((tx_ps > core_ps) ? tx_ps : core_ps) : 2500;
    cycles = chance(25) ? 1 + $urandom % 8 : 64 + $urandom % 100;
    case (which)
      0: begin core_rst_n = 1'b0; resets_core++; end
      1: begin rx_rst_n = 1'b0; resets_rx++; end
      default: begin tx_rst_n = 1'b0; resets_tx++; end
    endcase
    #(cycles * slow_ps);
    case (which)
      0: core_rst_n = 1'b1;
      1: rx_rst_n = 1'b1;
      default: tx_rst_n = 1'b1;
    endcase
  endtask

  // Sequence
  initial begin
    sending = 1'b0;
    #200000;
    rx_rst_n = 1'b1;
    #(($urandom % 7) * 1000);
    core_rst_n = 1'b1;
    #(($urandom % 7) * 1000);
    tx_rst_n = 1'b1;
    #20000;
    sending = 1'b1;
    sending_since = $time;
    $display("%0t ps: traffic starts", $time);
    if (reset_gap_ns > 0) begin
      int elapsed;
      elapsed = 0;
      while (elapsed < run_ns - 10000) begin
        int gap;
        gap = reset_gap_ns / 2 + $urandom % reset_gap_ns;
        #(gap * 1000);
        elapsed += gap;
        pulse_reset($urandom % 3);
        if (elapsed % 10000 < gap) $display("%0t ps: %0d core, %0d rx, %0d tx resets so far", $time, resets_core, resets_rx, resets_tx);
      end
      #10000000;
    end else begin
      for (int i = 0; i < run_ns / 5000; i++) begin
        #5000000;
        $display("%0t ps: %0d rx flits, %0d tx flits", $time, rx_flits, tx_flits);
      end
    end
    sending = 1'b0;
    $display("%0t ps: traffic stops, draining", $time);
    #5000000;
    finish_checks();
  end

  task automatic finish_checks();
    real tx_grant_rate;
    real line_use;
    // Every complete flit arrives, whatever follows it on the line
    if (reset_gap_ns == 0 && slip_gap == 0) rx_missing += int'(rx_base + rx_pos / FLIT_W - 1 - rx_last);
    tx_grant_rate = (sat_cycles > 0) ? real'(grant_cycles) / sat_cycles : 0.0;
    line_use = (tx_busy_cycles + tx_quiet_cycles > 0) ? real'(tx_busy_cycles) / (tx_busy_cycles + tx_quiet_cycles) : 0.0;
    $display("rx: %0d flits, %0d missing, %0d counted drops, %0d restarts, longest read run %0d", rx_flits, rx_missing, rx_drops, rx_restarts, run_best);
    $display("rx: %0d slips sent, %0d seen in the stream", slips_sent, sb_slips);
    $display("tx: %0d grants, %0d flits, %0d idle flits, %0d dropped writes, %0d words, %0d ready rises", grants, tx_flits, tx_idles, tx_drops, tx_words, rises);
    $display("tx: grant rate %0.3f per core cycle, line busy %0.3f", tx_grant_rate, line_use);
    $display("resets: %0d core, %0d rx, %0d tx", resets_core, resets_rx, resets_tx);
    if (rx_flits < 100) fail("too few rx flits");
    if (tx_flits < 20) fail("too few tx flits");
    if (slip_gap > 0 && sb_slips != slips_sent) fail("not every slip request was applied once");
    if (slip_gap > 0) begin
      int phase_count;
      phase_count = 0;
      for (int p = 0; p < WORD_W / ALIGN_W; p++) phase_count += int'(phases_seen[p]);
      $display("rx: flits started at %0d of %0d word phases", phase_count, WORD_W / ALIGN_W);
      if (phase_count != WORD_W / ALIGN_W) fail("not every word phase was cut");
    end
    if (check_drops && rx_missing != rx_drops) fail($sformatf("%0d flits missing but %0d drops counted", rx_missing, rx_drops));
    if (!check_drops && reset_gap_ns == 0 && (rx_missing != 0 || rx_drops != 0)) fail("rx flits lost at full read rate");
    if (test == "full" && run_best < 8) fail("the reader never took 8 flits back to back");
    if (credits != credit_load) fail($sformatf("%0d credits at the end, expected %0d", credits, credit_load));
    if (epoch_grants != epoch_writes) fail($sformatf("last tx epoch: %0d grants but %0d writes taken", epoch_grants, epoch_writes));
    if (epoch_credits != epoch_writes) fail($sformatf("last tx epoch: %0d writes but %0d credits back", epoch_writes, epoch_credits));
    if (reset_gap_ns == 0 && (tx_drops != 0 || tx_flits != grants)) fail("tx flits lost without a reset");
    if (test == "sat" && tx_grant_rate < 0.99) fail("transmit FIFO did not take a write every core cycle");
    if (test == "idle" && FLIT_W != WORD_W && tx_idles == 0) fail("no idle flit was sent");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #1000000000;
    fail("watchdog");
    $finish;
  end

endmodule
