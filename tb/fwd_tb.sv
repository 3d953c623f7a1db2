// Forwarder top-level testbench
module fwd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fwd_pkg::*;
  import fwd_model_pkg::*;
  import fwd_bench_pkg::*;

  // Register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_FORCE_UP = 16'h0010;
  localparam logic [15:0] REG_FORCE_DOWN = 16'h0014;
  localparam logic [15:0] REG_LINK_STATE = 16'h0018;
  localparam logic [15:0] REG_PORT_STATUS = 16'h001C;
  localparam logic [31:0] ID_VALUE = {16'h4657, 16'(FLIT_W)};

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;

  localparam real RX_PERIOD = 1.28;
  localparam real TX_PERIOD = 1.28;
  localparam real HCLK_PERIOD = 2.5;
  localparam real FLIT_NS = RX_PERIOD * real'(FLIT_W) / real'(WORD_W);

  // Below FLIT_W 320 idle flits take most ingress reads at line rate, so a port cannot absorb
  // repeated table lookups. Runs with table traffic then send valid-0 words where they have
  // nothing to send, to keep their checks free of receive FIFO drops.
  localparam bit NARROW = FLIT_W < 320;
  localparam logic [COUNTERS-1:0] ALLOW_NARROW = NARROW ? (COUNTERS'(1) << K_DROP_RX_FULL) : '0;

  // Flit times from any phase to alignment
  localparam int ALIGN_BOUND = (PHASES - 1) * (SLIP_AFTER_BAD + 14) + ALIGNED_AFTER_GOOD;

  // Time each link stays down in the link run once the old mask is out of the model's margin
  localparam real LINK_DOWN_NS = 120.0;

  // Short receive resets at a 2.5 ns core clock: quiet time before a reset, in which rx_fifo
  // hands on its last entry, and after it, until the core side has cleared; then data between
  // the two resets of a pair, about 3 entries at FLIT_W 192 and 7 above, less than one lap of
  // the FIFO's pointers at every width
  localparam real SHORT_DRAIN_NS = 15.0;
  localparam real SHORT_AFTER_NS = 20.0;
  localparam real SHORT_DATA_NS = 25.0;

  localparam logic [COUNTERS-1:0] ALLOW_NONE = '0;
  localparam logic [COUNTERS-1:0] ALLOW_RX_FULL = COUNTERS'(1) << K_DROP_RX_FULL;
  localparam logic [COUNTERS-1:0] ALLOW_VC_FULL = COUNTERS'(1) << K_DROP_VC_FULL;
  localparam logic [COUNTERS-1:0] ALLOW_TX_FLUSH = COUNTERS'(1) << K_DROP_TX_FLUSH;

  string test_name;
  int seed;
  string inject;
  real period_ns;
  real core_period;
  real watchdog_ns;
  real watchdog_start;
  string run_name;
  string run_parts[$];
  bit clocks_on;
  prng bench_rng;

  // Clocks
  logic core_clk;
  logic tx_clk;
  logic hclk;
  logic rx_clk [PORTS];
  real rx_phase [PORTS];
  real tx_phase;

  // Resets
  logic core_rst_n;
  logic tx_rst_n;
  logic hresetn;
  logic rx_rst_n [PORTS];

  // PCS words
  logic [WORD_W-1:0] rx_data [PORTS];
  logic rx_valid [PORTS];
  logic [WORD_W-1:0] tx_data [PORTS];
  logic tx_valid [PORTS];

  // AHB-Lite
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Link state and test inputs
  logic [7:0] ocs_link_up;
  logic [7:0] force_up;
  logic [7:0] force_down;
  logic scan_clk;
  logic test_mode;
  logic [87:0] scan_out;

  // Slow capture: test_mode 1 and scan_en 0, every clock root on scan_clk. The agents follow
  // scan_clk then, while the functional clocks keep running at the design's pins.
  localparam real SCAN_PERIOD = 10.0;
  bit scan_on = 0;
  real scan_start;
  bit scan_watch = 0;
  int scan_off_edge;
  logic agent_hclk;
  logic agent_tx_clk;
  logic agent_rx_clk [PORTS];

  // Counter snapshots and accounting intervals
  logic [31:0] counter_now [PORTS][COUNTERS];
  logic [31:0] counter_base [PORTS][COUNTERS];
  longint counter_delta [PORTS][COUNTERS];
  real input_from [PORTS];
  real output_from [PORTS];
  bit input_disturbed [PORTS];
  bit output_disturbed [PORTS];

  // Offer times whose flits a reset may lose, per input port (-1: every port)
  real loss_from [$];
  real loss_to [$];
  int loss_port [$];

  // Receive resets, and how long after each a flit from before it may still leave
  int rx_reset_port [$];
  real rx_reset_from [$];
  real rx_reset_to [$];
  real rx_reset_reach [$];

  // Reset windows in which every received word is discarded (port -1: a core reset)
  int discard_port [$];
  real discard_from [$];
  real discard_to [$];

  // Clock generation
  // core_hold and tx_hold stop a clock low at its next falling edge
  bit core_hold = 0;
  bit tx_hold = 0;

  initial begin
    core_clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_period / 2.0);
      if (core_clk || !core_hold) core_clk = ~core_clk;
    end
  end

  initial begin
    tx_clk = 1'b0;
    wait (clocks_on);
    #(tx_phase);
    forever begin
      #(TX_PERIOD / 2.0);
      if (tx_clk || !tx_hold) tx_clk = ~tx_clk;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_on);
    #(0.37);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // scan_clk rises at scan_start and every SCAN_PERIOD after it while scan_on is set
  initial begin
    scan_clk = 1'b0;
    forever begin
      wait (scan_on);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  end

  assign agent_hclk = test_mode ? scan_clk : hclk;
  assign agent_tx_clk = test_mode ? scan_clk : tx_clk;

  // Design under test
  fwd_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .rx_clk_0       (rx_clk[0]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .pcs_rx_data_0  (rx_data[0]),
    .pcs_rx_valid_0 (rx_valid[0]),
    .pcs_tx_data_0  (tx_data[0]),
    .pcs_tx_valid_0 (tx_valid[0]),
    .rx_clk_1       (rx_clk[1]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .pcs_rx_data_1  (rx_data[1]),
    .pcs_rx_valid_1 (rx_valid[1]),
    .pcs_tx_data_1  (tx_data[1]),
    .pcs_tx_valid_1 (tx_valid[1]),
    .rx_clk_2       (rx_clk[2]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .pcs_rx_data_2  (rx_data[2]),
    .pcs_rx_valid_2 (rx_valid[2]),
    .pcs_tx_data_2  (tx_data[2]),
    .pcs_tx_valid_2 (tx_valid[2]),
    .rx_clk_3       (rx_clk[3]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .pcs_rx_data_3  (rx_data[3]),
    .pcs_rx_valid_3 (rx_valid[3]),
    .pcs_tx_data_3  (tx_data[3]),
    .pcs_tx_valid_3 (tx_valid[3]),
    .rx_clk_4       (rx_clk[4]),
    .rx_rst_n_4     (rx_rst_n[4]),
    .pcs_rx_data_4  (rx_data[4]),
    .pcs_rx_valid_4 (rx_valid[4]),
    .pcs_tx_data_4  (tx_data[4]),
    .pcs_tx_valid_4 (tx_valid[4]),
    .rx_clk_5       (rx_clk[5]),
    .rx_rst_n_5     (rx_rst_n[5]),
    .pcs_rx_data_5  (rx_data[5]),
    .pcs_rx_valid_5 (rx_valid[5]),
    .pcs_tx_data_5  (tx_data[5]),
    .pcs_tx_valid_5 (tx_valid[5]),
    .rx_clk_6       (rx_clk[6]),
    .rx_rst_n_6     (rx_rst_n[6]),
    .pcs_rx_data_6  (rx_data[6]),
    .pcs_rx_valid_6 (rx_valid[6]),
    .pcs_tx_data_6  (tx_data[6]),
    .pcs_tx_valid_6 (tx_valid[6]),
    .rx_clk_7       (rx_clk[7]),
    .rx_rst_n_7     (rx_rst_n[7]),
    .pcs_rx_data_7  (rx_data[7]),
    .pcs_rx_valid_7 (rx_valid[7]),
    .pcs_tx_data_7  (tx_data[7]),
    .pcs_tx_valid_7 (tx_valid[7]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .ocs_link_up    (ocs_link_up),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (88'd0),
    .scan_out       (scan_out)
  );

  // PCS agents
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    initial begin
      rx_clk[p] = 1'b0;
      wait (clocks_on);
      #(rx_phase[p]);
      forever #(RX_PERIOD / 2.0) rx_clk[p] = ~rx_clk[p];
    end

    assign agent_rx_clk[p] = test_mode ? scan_clk : rx_clk[p];

    pcs_sender #(.PORT(p)) u_sender (
      .clk   (agent_rx_clk[p]),
      .data  (rx_data[p]),
      .valid (rx_valid[p])
    );

    pcs_receiver #(.PORT(p)) u_receiver (
      .clk   (agent_tx_clk),
      .rst_n (tx_rst_n),
      .data  (tx_data[p]),
      .valid (tx_valid[p])
    );

    // In a slow capture every output register takes scan_clk, so an output changes only at
    // a rising edge of scan_clk
    always @(tx_data[p] or tx_valid[p]) if (scan_watch) scan_edge_check($sformatf("pcs_tx of output %0d", p));
  end

  always @(ahb_hreadyout or ahb_hresp or ahb_hrdata) if (scan_watch) scan_edge_check("the AHB-Lite outputs");

  // AHB-Lite master, the only one on the bus
  assign ahb_hready = ahb_hreadyout;

  ahb_master u_ahb (
    .hclk      (agent_hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  //--------------------------------------------------------------------------
  // Helpers

  function automatic real max_real(input real a, input real b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [15:0] counter_addr(input int port, input int k);
    return 16'(32'h0100 + 32'h0040 * port + 4 * k);
  endfunction

  function automatic logic [15:0] table_addr(input int dest, input int half);
    return 16'(32'h4000 + 8 * dest + 4 * half);
  endfunction

  function automatic string resp_name(input int resp);
    case (resp)
      0: return "OKAY";
      1: return "ERROR";
      2: return "abandoned";
      3: return "no response";
      default: return "a protocol fault";
    endcase
  endfunction

  function automatic logic [7:0] effective_mask();
    return (ocs_link_up | force_up) & ~force_down;
  endfunction

  function automatic real core_reset_ns();
    return 64.0 * max_real(max_real(core_period, RX_PERIOD), max_real(TX_PERIOD, HCLK_PERIOD)) + 0.01;
  endfunction

  function automatic real rx_reset_ns();
    return 64.0 * max_real(RX_PERIOD, core_period) + 0.01;
  endfunction

  function automatic real tx_reset_ns();
    return 64.0 * max_real(TX_PERIOD, core_period) + 0.01;
  endfunction

  function automatic longint total_received();
    longint total;
    total = 0;
    for (int p = 0; p < PORTS; p++) total += traffic[p].received;
    return total;
  endfunction

  function automatic void fail(input string message);
    model.error($realtime, message);
  endfunction

  // An output change away from a rising edge of scan_clk in a slow capture
  function automatic void scan_edge_check(input string what);
    real since;
    real phase;
    since = $realtime - scan_start;
    phase = since - $floor(since / SCAN_PERIOD) * SCAN_PERIOD;
    if (inject == "scan_edge" && scan_off_edge == 0) phase = SCAN_PERIOD / 2.0;
    if (phase > 0.001 && phase < SCAN_PERIOD - 0.001) begin
      scan_off_edge++;
      if (scan_off_edge <= 4)
        fail($sformatf("scan: %s changed %0.3f ns after a rising edge of scan_clk", what, phase));
    end
  endfunction

  task automatic finish_run();
    if (model.errors == 0) begin
      $display("%0.3f ns: run %s finished", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("%0.3f ns: run %s finished with %0d errors", $realtime, test_name, model.errors);
      $display("BENCH FAIL %s", model.first_error);
    end
    $finish;
  endtask

  task automatic wait_rx_rise(input int p);
    case (p)
      0: @(posedge rx_clk[0]);
      1: @(posedge rx_clk[1]);
      2: @(posedge rx_clk[2]);
      3: @(posedge rx_clk[3]);
      4: @(posedge rx_clk[4]);
      5: @(posedge rx_clk[5]);
      6: @(posedge rx_clk[6]);
      default: @(posedge rx_clk[7]);
    endcase
  endtask

  //--------------------------------------------------------------------------
  // Register access

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    u_ahb.transfer(1'b0, addr, 3'd2, 32'd0, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("read of %04h answered %s", addr, resp_name(resp)));
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    int resp;
    u_ahb.transfer(1'b1, addr, 3'd2, data, unused, resp);
    if (resp != RESP_OKAY) fail($sformatf("write of %04h answered %s", addr, resp_name(resp)));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [15:0] addr, input logic [2:0] size);
    logic [31:0] unused;
    int resp;
    u_ahb.transfer(write, addr, size, 32'hFFFF_FFFF, unused, resp);
    if (resp != RESP_ERROR) begin
      fail($sformatf("%s of %04h with size %0d answered %s, expected ERROR",
                     write ? "write" : "read", addr, size, resp_name(resp)));
    end
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(addr, value);
    if (value !== expected) fail($sformatf("%s reads %08h, expected %08h", what, value, expected));
  endtask

  // Link overrides, noted at the start of the transfer
  task automatic write_force(input bit down, input logic [7:0] value);
    if (down) force_down = value;
    else force_up = value;
    model.note_mask($realtime, effective_mask());
    ahb_write(down ? REG_FORCE_DOWN : REG_FORCE_UP, 32'(value));
  endtask

  task automatic set_links(input logic [7:0] mask);
    ocs_link_up = mask;
    model.note_mask($realtime, effective_mask());
  endtask

  task automatic write_entry(input int dest, input label_t label0, input label_t label1);
    ahb_write(table_addr(dest, 0), label0);
    model.note_entry($realtime, dest, {label1, label0});
    ahb_write(table_addr(dest, 1), label1);
  endtask

  function automatic label_t random_label(input int hop0);
    label_t label;
    label = 32'(bench_rng.next64());
    label[31:28] = 4'(hop0);
    return label;
  endfunction

  //--------------------------------------------------------------------------
  // Resets

  task automatic release_hresetn();
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
  endtask

  // With silent set the senders send a few idle flits and then valid 0 words, for runs
  // whose core clock reads slower than the PCS delivers
  task automatic start_up(input logic [7:0] links, input bit silent = 0);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    ocs_link_up = links;
    force_up = '0;
    force_down = '0;
    model.note_mask(0.0, effective_mask());
    clocks_on = 1;

    $display("%0.3f ns: resets asserted for %0.2f ns", $realtime, core_reset_ns());
    #(core_reset_ns());
    release_hresetn();
    #(0.53);
    core_rst_n = 1'b1;
    #(0.29);
    tx_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      #(0.11);
      rx_rst_n[p] = 1'b1;
    end

    // Let the flush handshakes settle before the first word
    #(64.0 * RX_PERIOD);
    for (int p = 0; p < PORTS; p++) begin
      if (silent) begin
        traffic[p].silent = 1;
        repeat (8) traffic[p].directed.push_back(idle_flit());
      end
      traffic[p].enabled = 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      input_from[p] = $realtime;
      output_from[p] = $realtime;
      input_disturbed[p] = 0;
      output_disturbed[p] = 0;
      for (int k = 0; k < COUNTERS; k++) counter_base[p][k] = '0;
    end
    #(24.0 * FLIT_NS);
    $display("%0.3f ns: senders running", $realtime);
  endtask

  //--------------------------------------------------------------------------
  // Traffic control

  task automatic traffic_off();
    for (int p = 0; p < PORTS; p++) traffic[p].stopping = 1;
  endtask

  function automatic bit senders_busy();
    for (int p = 0; p < PORTS; p++) begin
      if (traffic[p].stopping || traffic[p].directed.size() > 0 || traffic[p].burst_left > 0 || traffic[p].load > 0.0)
        return 1;
    end
    return 0;
  endfunction

  task automatic wait_senders();
    int polls;
    polls = 0;
    while (senders_busy() && polls < 20000) begin
      #(10.0);
      polls++;
    end
    if (senders_busy()) fail("senders never emptied their queues");
  endtask

  // Stop data and wait until no output has sent a flit for a while
  task automatic drain();
    longint previous;
    longint total;
    real quiet;
    int rounds;
    traffic_off();
    wait_senders();
    quiet = max_real(100.0, 60.0 * core_period);
    previous = -1;
    rounds = 0;
    total = total_received();
    while (total != previous && rounds < 400) begin
      previous = total;
      #(quiet);
      total = total_received();
      rounds++;
    end
    if (total != previous) fail("outputs never went quiet");
  endtask

  task automatic wait_sent();
    int polls;
    polls = 0;
    while (polls < 20000) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < PORTS; p++) if (traffic[p].directed.size() > 0) busy = 1;
      if (!busy) break;
      #(5.0);
      polls++;
    end
  endtask

  //--------------------------------------------------------------------------
  // Counters and the balance of offered, delivered and dropped flits

  task automatic read_counters();
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < COUNTERS; k++) ahb_read(counter_addr(p, k), counter_now[p][k]);
    end
  endtask

  task automatic check_accounts(input string phase, input logic [COUNTERS-1:0] allow, input int uncounted_limit);
    longint offered [PORTS];
    longint delivered_from [PORTS];
    longint delivered_to [PORTS];
    longint bad_crc [PORTS];
    longint bad_hop [PORTS];
    longint must_label [PORTS];
    longint may_label [PORTS];
    longint must_forward [PORTS];
    longint sum_offered;
    longint sum_delivered;
    longint sum_dropped;
    longint sum_flush;
    longint dropped;
    longint lost;
    logic [31:0] status;
    bit all_clean;
    real now;
    offer_t record;
    fate_set_t fates;

    drain();
    read_counters();
    now = $realtime;

    for (int p = 0; p < PORTS; p++) begin
      offered[p] = 0;
      delivered_from[p] = 0;
      delivered_to[p] = 0;
      bad_crc[p] = 0;
      bad_hop[p] = 0;
      must_label[p] = 0;
      may_label[p] = 0;
      must_forward[p] = 0;
      for (int k = 0; k < COUNTERS; k++) counter_delta[p][k] = longint'(counter_now[p][k] - counter_base[p][k]);
    end

    // Tally the flits offered and delivered in each port's interval
    foreach (model.offers[key]) begin
      int src;
      record = model.offers[key];
      src = record.src;
      if (!record.cut && !input_disturbed[src] && record.offered_at >= input_from[src]) begin
        offered[src]++;
        if (!crc_ok(record.flit)) bad_crc[src]++;
        else if (!hop_valid(record.flit)) bad_hop[src]++;
        if (record.delivered) begin
          delivered_from[src]++;
        end else if (crc_ok(record.flit) && hop_valid(record.flit)) begin
          fates = model.fates_of(record, now);
          if (fates[FATE_DROP_NO_LABEL]) may_label[src]++;
          if (fates == (4'b1 << FATE_DROP_NO_LABEL)) must_label[src]++;
          if (fates == (4'b1 << FATE_FORWARD)) must_forward[src]++;
        end
      end
      if (record.delivered && !output_disturbed[record.out] && record.delivered_at >= output_from[record.out])
        delivered_to[record.out]++;
    end

    sum_offered = 0;
    sum_delivered = 0;
    sum_dropped = 0;
    sum_flush = 0;
    all_clean = 1;
    for (int p = 0; p < PORTS; p++) begin
      if (input_disturbed[p] || output_disturbed[p]) all_clean = 0;
      if (!output_disturbed[p]) sum_flush += counter_delta[p][K_DROP_TX_FLUSH];
    end

    for (int p = 0; p < PORTS; p++) begin
      if (input_disturbed[p]) continue;
      dropped = counter_delta[p][K_DROP_RX_FULL] + counter_delta[p][K_DROP_CRC] + counter_delta[p][K_DROP_HOP] +
                counter_delta[p][K_DROP_NO_LABEL] + counter_delta[p][K_DROP_VC_FULL];
      sum_offered += offered[p];
      sum_delivered += delivered_from[p];
      sum_dropped += dropped;
      $display("%0.3f ns: %s input %0d: offered %0d delivered %0d dropped rx_full %0d crc %0d hop %0d no_label %0d vc_full %0d",
               now, phase, p, offered[p], delivered_from[p], counter_delta[p][K_DROP_RX_FULL],
               counter_delta[p][K_DROP_CRC], counter_delta[p][K_DROP_HOP],
               counter_delta[p][K_DROP_NO_LABEL], counter_delta[p][K_DROP_VC_FULL]);

      if (uncounted_limit == 0 && sum_flush == 0 && offered[p] != delivered_from[p] + dropped) begin
        fail($sformatf("%s input %0d: offered %0d is not delivered %0d plus dropped %0d",
                       phase, p, offered[p], delivered_from[p], dropped));
      end
      // Data flits read with a good CRC, and data flits lost at the full receive FIFO
      if (uncounted_limit == 0 && sum_flush == 0 &&
          counter_delta[p][K_RX_FLITS] != delivered_from[p] + counter_delta[p][K_DROP_HOP] +
                                          counter_delta[p][K_DROP_NO_LABEL] + counter_delta[p][K_DROP_VC_FULL])
        fail($sformatf("%s input %0d: RX_FLITS %0d, but %0d flits were delivered or dropped after ingress", phase, p,
                       counter_delta[p][K_RX_FLITS], delivered_from[p] + counter_delta[p][K_DROP_HOP] +
                       counter_delta[p][K_DROP_NO_LABEL] + counter_delta[p][K_DROP_VC_FULL]));
      if (counter_delta[p][K_DROP_RX_FULL] > offered[p] - counter_delta[p][K_RX_FLITS] - counter_delta[p][K_DROP_CRC])
        fail($sformatf("%s input %0d: DROP_RX_FULL %0d, but only %0d data flits were lost at rx_fifo (idle flits counted?)",
                       phase, p, counter_delta[p][K_DROP_RX_FULL],
                       offered[p] - counter_delta[p][K_RX_FLITS] - counter_delta[p][K_DROP_CRC]));
      if (counter_delta[p][K_DROP_RX_FULL] == 0) begin
        if (counter_delta[p][K_DROP_CRC] != bad_crc[p])
          fail($sformatf("%s input %0d: DROP_CRC %0d, %0d flits were sent with a bad CRC", phase, p,
                         counter_delta[p][K_DROP_CRC], bad_crc[p]));
        if (counter_delta[p][K_DROP_HOP] != bad_hop[p])
          fail($sformatf("%s input %0d: DROP_HOP %0d, %0d flits were sent with an invalid hop", phase, p,
                         counter_delta[p][K_DROP_HOP], bad_hop[p]));
        if (counter_delta[p][K_DROP_NO_LABEL] < must_label[p])
          fail($sformatf("%s input %0d: DROP_NO_LABEL %0d, at least %0d flits had no label", phase, p,
                         counter_delta[p][K_DROP_NO_LABEL], must_label[p]));
      end else begin
        if (counter_delta[p][K_DROP_CRC] > bad_crc[p])
          fail($sformatf("%s input %0d: DROP_CRC %0d above the %0d bad flits", phase, p,
                         counter_delta[p][K_DROP_CRC], bad_crc[p]));
        if (counter_delta[p][K_DROP_HOP] > bad_hop[p])
          fail($sformatf("%s input %0d: DROP_HOP %0d above the %0d invalid hops", phase, p,
                         counter_delta[p][K_DROP_HOP], bad_hop[p]));
      end
      if (counter_delta[p][K_DROP_NO_LABEL] > may_label[p])
        fail($sformatf("%s input %0d: DROP_NO_LABEL %0d, at most %0d flits could lack a label", phase, p,
                       counter_delta[p][K_DROP_NO_LABEL], may_label[p]));
      if (counter_delta[p][K_SLIPS] != 0)
        fail($sformatf("%s input %0d: %0d slips in an aligned stream", phase, p, counter_delta[p][K_SLIPS]));
      if (!allow[K_DROP_RX_FULL] && counter_delta[p][K_DROP_RX_FULL] != 0)
        fail($sformatf("%s input %0d: %0d receive FIFO drops", phase, p, counter_delta[p][K_DROP_RX_FULL]));
      if (!allow[K_DROP_VC_FULL] && counter_delta[p][K_DROP_VC_FULL] != 0)
        fail($sformatf("%s input %0d: %0d VC full drops", phase, p, counter_delta[p][K_DROP_VC_FULL]));
      if (allow == ALLOW_NONE && uncounted_limit == 0 && must_forward[p] != 0)
        fail($sformatf("%s input %0d: %0d flits were never delivered", phase, p, must_forward[p]));
    end

    for (int o = 0; o < PORTS; o++) begin
      if (output_disturbed[o]) continue;
      if (uncounted_limit == 0 && counter_delta[o][K_TX_FLITS] != delivered_to[o])
        fail($sformatf("%s output %0d: TX_FLITS %0d, %0d flits seen", phase, o, counter_delta[o][K_TX_FLITS],
                       delivered_to[o]));
      if (!allow[K_DROP_TX_FLUSH] && counter_delta[o][K_DROP_TX_FLUSH] != 0)
        fail($sformatf("%s output %0d: %0d transmit flush drops", phase, o, counter_delta[o][K_DROP_TX_FLUSH]));
    end

    if (all_clean) begin
      lost = sum_offered - sum_delivered - sum_dropped - sum_flush;
      $display("%0.3f ns: %s: offered %0d = delivered %0d + counted drops %0d + transmit flush %0d + uncounted %0d",
               now, phase, sum_offered, sum_delivered, sum_dropped, sum_flush, lost);
      if (lost < 0 || lost > longint'(uncounted_limit))
        fail($sformatf("%s: offered %0d, delivered %0d, counted drops %0d, %0d flits unaccounted",
                       phase, sum_offered, sum_delivered, sum_dropped + sum_flush, lost));
    end

    ahb_read(REG_PORT_STATUS, status);
    if (status !== 32'h0000_FFFF) fail($sformatf("%s: PORT_STATUS %08h, every port should be aligned and ready", phase, status));

    // Start the next interval
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < COUNTERS; k++) counter_base[p][k] = counter_now[p][k];
      input_from[p] = $realtime;
      output_from[p] = $realtime;
      input_disturbed[p] = 0;
      output_disturbed[p] = 0;
    end
  endtask

  task automatic note_loss(input int port, input real from, input real to);
    loss_port.push_back(port);
    loss_from.push_back(from);
    loss_to.push_back(to);
  endtask

  // A flit read just before the flush starts still crosses the pipeline, a few reads behind
  // it, and the transmit FIFO and gearbox. Twice that covers queueing at the run's load.
  function automatic void note_rx_reset(input int port, input real from, input real to);
    rx_reset_port.push_back(port);
    rx_reset_from.push_back(from);
    rx_reset_to.push_back(to);
    rx_reset_reach.push_back((inject == "stale") ? 0.0 : 2.0 * (16.0 * core_period + 8.0 * TX_PERIOD));
  endfunction

  // A receive reset flushes rx_fifo, so a flit offered before it leaves soon after the release
  // or never
  task automatic check_stale(input string phase);
    offer_t record;
    real latest;
    int stale;
    stale = 0;
    latest = -1.0e9;
    foreach (model.offers[key]) begin
      record = model.offers[key];
      if (!record.delivered) continue;
      foreach (rx_reset_port[i]) begin
        if (rx_reset_port[i] != record.src || record.offered_at >= rx_reset_from[i]) continue;
        if (record.delivered_at - rx_reset_to[i] > latest) latest = record.delivered_at - rx_reset_to[i];
        if (record.delivered_at > rx_reset_to[i] + rx_reset_reach[i]) begin
          stale++;
          if (stale <= 4)
            fail($sformatf("%s: flit %08h offered at %0.3f ns left output %0d at %0.3f ns, after the receive reset of port %0d at %0.3f ns",
                           phase, tag_of(record.flit), record.offered_at, record.out, record.delivered_at,
                           record.src, rx_reset_from[i]));
        end
      end
    end
    $display("%0.3f ns: %s: %0d receive resets, the last flit from before one left %0.1f ns after its release, %0d stale",
             $realtime, phase, rx_reset_port.size(), latest, stale);
  endtask

  // A word that arrives while its port's receive side or the core is in reset is discarded.
  // The receive domain leaves reset only on the third rx_clk edge after the release, so the
  // window runs one rx_clk period past it. A core reset also flushes the pipeline and the
  // transmit FIFOs, so nothing offered before it may leave after its release.
  function automatic void note_discard(input int port, input real from, input real to);
    discard_port.push_back(port);
    discard_from.push_back((inject == "discard") ? from - 400.0 : from);
    if (port < 0) discard_to.push_back((inject == "core_stale") ? from - 200.0 : to);
    else discard_to.push_back(to + RX_PERIOD);
  endfunction

  task automatic check_discarded(input string phase);
    offer_t record;
    int judged;
    int passed;
    int stale;
    judged = 0;
    passed = 0;
    stale = 0;
    foreach (model.offers[key]) begin
      record = model.offers[key];
      if (record.cut) continue;
      foreach (discard_port[i]) begin
        if (discard_port[i] >= 0 && discard_port[i] != record.src) continue;
        if (record.offered_at >= discard_from[i] && record.offered_at <= discard_to[i]) begin
          judged++;
          if (record.delivered) begin
            passed++;
            if (passed <= 4)
              fail($sformatf("%s: flit %08h offered at %0.3f ns to port %0d, during a reset from %0.3f to %0.3f ns, left output %0d",
                             phase, tag_of(record.flit), record.offered_at, record.src, discard_from[i],
                             discard_to[i], record.out));
          end
        end else if (discard_port[i] < 0 && record.delivered && record.offered_at < discard_from[i] &&
                     record.delivered_at > discard_to[i]) begin
          stale++;
          if (stale <= 4)
            fail($sformatf("%s: flit %08h offered at %0.3f ns left output %0d at %0.3f ns, after the core reset from %0.3f to %0.3f ns",
                           phase, tag_of(record.flit), record.offered_at, record.out, record.delivered_at,
                           discard_from[i], discard_to[i]));
        end
      end
    end
    $display("%0.3f ns: %s: %0d resets, %0d data flits offered during them, %0d of them delivered, %0d stale after a core reset",
             $realtime, phase, discard_port.size(), judged, passed, stale);
    if (judged == 0) fail($sformatf("%s: no data flit arrived during a reset", phase));
  endtask

  // Hold the port's words for a while and start its stream again on a flit boundary
  task automatic pause_sender(input int p, input real span);
    traffic[p].restart = 1;
    traffic[p].quiet_words = int'($ceil(span / RX_PERIOD));
  endtask

  // Every flit offered outside the loss windows and bound for an output must have left it
  task automatic check_losses(input string phase, input real from, input real to);
    offer_t record;
    fate_set_t fates;
    int lost;
    int excused;
    lost = 0;
    excused = 0;
    drain();
    foreach (model.offers[key]) begin
      bit excusable;
      record = model.offers[key];
      if (record.cut || record.delivered || record.offered_at < from || record.offered_at >= to) continue;
      fates = model.fates_of(record, $realtime);
      if (fates != (4'b1 << FATE_FORWARD)) continue;
      excusable = 0;
      foreach (loss_port[i]) begin
        if ((loss_port[i] < 0 || loss_port[i] == record.src) &&
            record.offered_at >= loss_from[i] && record.offered_at <= loss_to[i]) excusable = 1;
      end
      if (excusable) begin
        excused++;
      end else begin
        lost++;
        if (lost <= 4) fail($sformatf("%s: flit %08h from input %0d offered at %0.3f ns was lost away from any reset",
                                      phase, tag_of(record.flit), record.src, record.offered_at));
      end
    end
    $display("%0.3f ns: %s: %0d flits lost inside reset windows, %0d outside", $realtime, phase, excused, lost);
  endtask

  //--------------------------------------------------------------------------
  // Runs

  task automatic run_smoke();
    flit_t flit;
    int order [$];
    start_up(8'hFF);
    expect_register(REG_ID, ID_VALUE, "ID");
    for (int p = 0; p < PORTS; p++) begin
      order.delete();
      for (int i = 0; i < 2 * PORTS * VCS; i++) order.push_back(i % (PORTS * VCS));
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = bench_rng.below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      foreach (order[i]) begin
        flit = traffic[p].build(order[i] % PORTS, order[i] / PORTS, traffic[p].pick_dest());
        traffic[p].directed.push_back(flit);
        traffic[p].directed.push_back(idle_flit());
      end
    end
    $display("%0.3f ns: smoke: two flits per VC and output from every port", $realtime);
    wait_sent();
    check_accounts("smoke", ALLOW_NONE, 0);

    // The same design in a slow capture on scan_clk
    scan_capture();
  endtask

  // Slow capture: test_mode 1 and scan_en 0, so that every clock root passes scan_clk and every
  // register takes it, as when a tester clocks the design between shifts. Every port then runs on
  // one clock, so the eight ports, given the same traffic from the same edge after the same
  // resets, must forward it with the same latency in scan_clk cycles, and every output may change
  // only at a rising edge of scan_clk. The functional clocks keep running at the design's pins,
  // and the agents follow scan_clk.
  localparam int SCAN_FLITS = 16;

  task automatic scan_capture();
    int target [PORTS];
    logic [31:0] tags [PORTS][SCAN_FLITS];
    int latency [PORTS][SCAN_FLITS];
    int least;
    int most;
    int differ;
    flit_t flit;
    offer_t record;

    // Quiet senders across the switch and the resets; each restarts on a flit boundary
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].load = 0.0;
      traffic[p].burst_left = 0;
      traffic[p].gap = 0.0;
      traffic[p].restart = 1;
      traffic[p].quiet_words = 1 << 20;
    end
    #(4.0 * RX_PERIOD);

    // Every reset asserted, then the clock roots switched to scan_clk while it is low
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    force_up = '0;
    force_down = '0;
    model.note_mask($realtime, effective_mask());
    #(1.0);
    test_mode = 1'b1;
    #(1.0);
    scan_off_edge = 0;
    scan_start = $realtime;
    scan_on = 1;
    $display("%0.3f ns: scan: slow capture, test_mode 1 and scan_en 0, scan_clk at %0.1f ns", $realtime, SCAN_PERIOD);

    // Resets of 66 scan_clk cycles; hresetn released on an edge, the others between edges
    repeat (66) @(posedge scan_clk);
    #(0.1);
    hresetn = 1'b1;
    @(negedge scan_clk);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b1;
    repeat (64) @(posedge scan_clk);
    scan_watch = 1;

    // Every sender starts at the same edge, idle flits in a word every other cycle, which is
    // less than one flit per cycle at every width
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].pace = 0.5;
      traffic[p].pace_credit = 0.0;
      traffic[p].quiet_words = 0;
    end
    repeat (48) @(posedge scan_clk);

    // The same flits from every input, each to its own output
    start_permutation(target);
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < SCAN_FLITS; i++) begin
        flit = traffic[p].build(target[p], i % VCS, traffic[p].pick_dest());
        tags[p][i] = tag_of(flit);
        traffic[p].directed.push_back(flit);
      end
    end
    repeat (200) @(posedge scan_clk);

    // Same latency in scan_clk cycles at every port
    least = 1 << 30;
    most = -1;
    differ = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < SCAN_FLITS; i++) begin
        latency[p][i] = -1;
        if (!model.offers.exists(int'(tags[p][i]))) begin
          fail($sformatf("scan: flit %0d of input %0d was never sent", i, p));
          continue;
        end
        record = model.offers[int'(tags[p][i])];
        if (!record.delivered) begin
          fail($sformatf("scan: flit %08h of input %0d for output %0d was not delivered", tags[p][i], p, target[p]));
          continue;
        end
        latency[p][i] = int'((record.delivered_at - record.offered_at) / SCAN_PERIOD + 0.5);
        if (inject == "scan_latency" && p == 6 && i == 0) latency[p][i]++;
        if (latency[p][i] < least) least = latency[p][i];
        if (latency[p][i] > most) most = latency[p][i];
        if (latency[p][i] != latency[0][i]) begin
          differ++;
          if (differ <= 4)
            fail($sformatf("scan: flit %0d of input %0d took %0d scan_clk cycles to output %0d, the same flit of input 0 %0d",
                           i, p, latency[p][i], target[p], latency[0][i]));
        end
      end
    end
    $display("%0.3f ns: scan: %0d flits from each input, %0d to %0d scan_clk cycles from word to word, %0d differ from input 0",
             $realtime, SCAN_FLITS, least, most, differ);

    // The counters over AHB-Lite, also on scan_clk
    read_counters();
    for (int p = 0; p < PORTS; p++) begin
      if (counter_now[p][K_RX_FLITS] != SCAN_FLITS)
        fail($sformatf("scan: RX_FLITS of port %0d reads %0d, %0d sent", p, counter_now[p][K_RX_FLITS], SCAN_FLITS));
      if (counter_now[target[p]][K_TX_FLITS] != SCAN_FLITS)
        fail($sformatf("scan: TX_FLITS of port %0d reads %0d, %0d sent to it", target[p],
                       counter_now[target[p]][K_TX_FLITS], SCAN_FLITS));
      for (int k = K_DROP_RX_FULL; k < COUNTERS; k++) begin
        if (counter_now[p][k] != 0) fail($sformatf("scan: counter %0d of port %0d reads %0d", k, p, counter_now[p][k]));
      end
    end
    expect_register(REG_PORT_STATUS, 32'h0000_FFFF, "scan: PORT_STATUS");
    $display("%0.3f ns: scan: %0d output changes away from a rising edge of scan_clk", $realtime, scan_off_edge);
    scan_watch = 0;
  endtask

  task automatic run_random();
    start_up(8'hFF);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].load = bench_rng.uniform(0.25, 0.55);
      traffic[p].gap = 1.0 / 32.0;
    end
    $display("%0.3f ns: random: load 0.25 to 0.55 on every port", $realtime);
    #(2000.0);
    check_accounts("random", ALLOW_NONE, 0);
  endtask

  // Fairness among inputs that all wait for one output
  task automatic check_fair(input int out, input int first_index, input logic [7:0] inputs, input string phase);
    int total [PORTS];
    int seen [PORTS];
    int count [PORTS];
    int start;
    int stop;
    int low;
    int high;
    int log_size;
    log_size = model.delivery_src[out].size();
    for (int p = 0; p < PORTS; p++) begin
      total[p] = 0;
      seen[p] = 0;
      count[p] = 0;
    end
    for (int i = first_index; i < log_size; i++) total[model.delivery_src[out][i]]++;

    // From the first grant to every input until the first input runs dry
    start = -1;
    stop = log_size;
    for (int i = first_index; i < log_size; i++) begin
      bit all_seen;
      bit one_done;
      seen[model.delivery_src[out][i]]++;
      all_seen = 1;
      one_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (inputs[p] && seen[p] == 0) all_seen = 0;
        if (inputs[p] && seen[p] == total[p]) one_done = 1;
      end
      if (start < 0 && all_seen) start = i + 1;
      if (one_done) begin
        stop = i;
        break;
      end
    end
    if (start < 0 || stop <= start) begin
      fail($sformatf("%s: output %0d never served every input", phase, out));
      return;
    end
    for (int i = start; i < stop; i++) count[model.delivery_src[out][i]]++;
    low = 1 << 30;
    high = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (!inputs[p]) continue;
      if (count[p] < low) low = count[p];
      if (count[p] > high) high = count[p];
    end
    $display("%0.3f ns: %s: output %0d served its inputs between %0d and %0d times in %0d grants",
             $realtime, phase, out, low, high, stop - start);
    if (high - low > 2) fail($sformatf("%s: output %0d served its waiting inputs unevenly (%0d to %0d)", phase, out, low, high));
  endtask

  task automatic contend(input int out, input logic [7:0] inputs, input int per_input, input string phase);
    int first_index;
    first_index = model.delivery_src[out].size();
    for (int p = 0; p < PORTS; p++) begin
      if (!inputs[p]) continue;
      for (int i = 0; i < per_input; i++) begin
        traffic[p].directed.push_back(traffic[p].build(out, i % VCS, traffic[p].pick_dest()));
      end
    end
    $display("%0.3f ns: %s: %0d flits from each of inputs %08b to output %0d", $realtime, phase, per_input, inputs, out);
    wait_sent();
    drain();
    check_fair(out, first_index, inputs, phase);
  endtask

  // Flits from every other input to one output
  task automatic burst_to(input int out, input int per_input);
    for (int p = 0; p < PORTS; p++) begin
      if (p == out) continue;
      for (int i = 0; i < per_input; i++) traffic[p].directed.push_back(traffic[p].build(out, i % VCS, traffic[p].pick_dest()));
    end
  endtask

  // Flits that one output delivers over a span, as a share of its line rate
  task automatic measure_output(input int out, input real span, output real share);
    longint earlier;
    earlier = traffic[out].received;
    #(span);
    share = real'(traffic[out].received - earlier) * TX_PERIOD * real'(FLIT_W) / (real'(WORD_W) * span);
  endtask

  // Transmit reset once every flit of a burst has been granted but some have not yet left.
  // Those are lost in the transmit FIFO or counted in DROP_TX_FLUSH, and none may appear later.
  task automatic tx_reset_waiting(input int out);
    logic [31:0] flush_before;
    logic [31:0] flush_after;
    longint start_count;
    longint at_reset;
    longint late;
    int total;
    int waiting;
    int polls;

    ahb_read(counter_addr(out, K_DROP_TX_FLUSH), flush_before);
    start_count = traffic[out].received;
    total = 16 * (PORTS - 1);
    burst_to(out, 16);

    // With 16 credits an output holds more than 6 granted flits whenever any flit waits
    // for a grant, so the last 6 have all been granted
    polls = 0;
    while (traffic[out].received - start_count < total - 6 && polls < 20000) begin
      @(posedge core_clk);
      polls++;
    end
    if (traffic[out].received - start_count < total - 6) begin
      fail($sformatf("transmit reset: output %0d delivered only %0d of %0d flits", out,
                     traffic[out].received - start_count, total));
      return;
    end
    tx_rst_n = 1'b0;
    at_reset = traffic[out].received;
    waiting = total - int'(at_reset - start_count);
    #(tx_reset_ns());
    tx_rst_n = 1'b1;
    #(300.0);

    late = traffic[out].received - at_reset;
    if (inject == "tx_stale") late++;
    if (late != 0)
      fail($sformatf("transmit reset: output %0d sent %0d flits after a reset that found %0d waiting", out, late, waiting));
    ahb_read(counter_addr(out, K_DROP_TX_FLUSH), flush_after);
    if (flush_after - flush_before > waiting)
      fail($sformatf("transmit reset: output %0d counted %0d transmit flush drops for %0d flits waiting", out,
                     flush_after - flush_before, waiting));
    $display("%0.3f ns: transmit reset: %0d flits waiting at output %0d, %0d counted in DROP_TX_FLUSH, %0d sent later",
             $realtime, waiting, out, flush_after - flush_before, late);
    check_accounts("transmit reset", ALLOW_TX_FLUSH, waiting);
  endtask

  // An output drains a full transmit FIFO while core_clk is slow enough for more than 4
  // flits to leave in one of its cycles, more than the 3 slots that one cycle can return.
  // The output's rate shows that no credit was lost, after the reset and after the drain.
  task automatic slow_drain(input int out);
    real share;
    burst_to(out, 48);
    #(60.0);
    measure_output(out, 150.0, share);
    $display("%0.3f ns: slow drain: output %0d at %0.3f of its line rate after a transmit reset", $realtime, out, share);
    if (share < 0.97) fail($sformatf("slow drain: output %0d at %0.3f of its line rate after a transmit reset", out, share));

    core_period = 4.5 * FLIT_NS;
    repeat (24) @(posedge core_clk);
    core_period = period_ns;
    $display("%0.3f ns: slow drain: output %0d drained with core_clk at %0.2f ns", $realtime, out, 4.5 * FLIT_NS);

    // Idle flits filled every receive FIFO meanwhile, so let ingress read them first
    #(40.0);

    burst_to(out, 24);
    #(60.0);
    measure_output(out, 120.0, share);
    if (inject == "credits") share = share - 0.1;
    $display("%0.3f ns: slow drain: output %0d at %0.3f of its line rate after the slow drain", $realtime, out, share);
    if (share < 0.97) fail($sformatf("slow drain: output %0d at %0.3f of its line rate after the slow drain", out, share));
    check_accounts("slow drain", ALLOW_NONE, 0);
  endtask

  // With tx_clk stopped an output takes exactly 16 flits into its transmit FIFO, one for each
  // credit, however many wait for it, and once core_clk stops too the FIFO alone drains. A flit
  // sent alone first leaves an odd count of reads since the last flush, so that a credit that
  // returns only with an even or odd read is missed.
  task automatic credit_fill(input int out, input int src);
    longint earlier;
    longint taken;
    int polls;
    earlier = traffic[out].received;
    traffic[src].directed.push_back(traffic[src].build(out, 0, traffic[src].pick_dest()));
    wait_sent();
    polls = 0;
    while (traffic[out].received == earlier && polls < 1000) begin
      #(5.0);
      polls++;
    end
    if (traffic[out].received != earlier + 1) fail($sformatf("credit fill: output %0d did not deliver a single flit", out));
    #(100.0);

    tx_hold = 1;
    #(2.0 * TX_PERIOD);
    for (int i = 0; i < 24; i++) traffic[src].directed.push_back(traffic[src].build(out, i % VCS, traffic[src].pick_dest()));
    wait_sent();
    #(300.0);
    core_hold = 1;
    #(2.0 * core_period);
    earlier = traffic[out].received;
    tx_hold = 0;
    #(60.0 * TX_PERIOD);
    taken = traffic[out].received - earlier;
    if (inject == "credit_fill") taken--;
    $display("%0.3f ns: credit fill: output %0d held %0d flits with tx_clk stopped", $realtime, out, taken);
    if (taken != TX_CREDITS)
      fail($sformatf("credit fill: output %0d held %0d flits in its transmit FIFO with tx_clk stopped, expected %0d",
                     out, taken, TX_CREDITS));
    core_hold = 0;
    drain();
  endtask

  task automatic run_contention();
    int out;
    start_up(8'hFF);
    credit_fill(1, 2);
    contend(0, 8'b1111_1110, 24, "contention");
    out = 3 + bench_rng.below(5);
    contend(out, 8'hFF, 20, "contention");
    contend(bench_rng.below(8), 8'b0101_1010, 28, "contention");
    check_accounts("contention", ALLOW_NONE, 0);
    tx_reset_waiting(0);
    slow_drain(0);
  endtask

  // Table entries for a set of dests: label0 leads to an up link or fails, label1 is up
  task automatic fill_table(ref int dests[$], input logic [7:0] up);
    int ups [$];
    label_t label0;
    label_t label1;
    for (int out = 0; out < PORTS; out++) if (up[out]) ups.push_back(out);
    foreach (dests[i]) begin
      case (bench_rng.below(3))
        0: label0 = random_label(ups[bench_rng.below(ups.size())]);
        1: label0 = random_label(8 + bench_rng.below(8));
        default: begin
          int down;
          down = bench_rng.below(PORTS);
          label0 = random_label(up[down] ? 8 : down);
        end
      endcase
      label1 = random_label(ups[bench_rng.below(ups.size())]);
      write_entry(dests[i], label0, label1);
    end
  endtask

  task automatic run_fallback();
    int mixed [$];
    int shared [$];
    int incast [$];
    logic [7:0] links;
    links = 8'hFF & ~8'h24;
    start_up(links);

    for (int bank = 0; bank < 8; bank++) mixed.push_back((bench_rng.below(256) << 3) | bank);
    for (int row = 0; row < 4; row++) shared.push_back(((row * 37 + 5) << 3) | 3);
    for (int row = 0; row < 4; row++) incast.push_back(((row * 53 + 11) << 3) | 6);
    fill_table(mixed, links);
    fill_table(shared, links);
    fill_table(incast, links);

    // Some flits of every port name a down link
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = NARROW;
      traffic[p].load = 0.3;
      traffic[p].dest_pool = mixed;
    end
    $display("%0.3f ns: fallback: links 2 and 5 down, load 0.3", $realtime);
    #(600.0);
    traffic_off();
    wait_senders();

    // Every lookup of every port in one bank
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].load = 0.1;
      traffic[p].out_mask = 8'h24;
      traffic[p].dest_pool = shared;
    end
    $display("%0.3f ns: fallback: every lookup in bank 3", $realtime);
    #(500.0);
    check_accounts("fallback", ALLOW_NARROW, 0);

    // One-bank incast at line rate, overflowing hold_queue and rx_fifo. Idle flits fill the
    // stream around the bursts, as from a real PCS, and must not be counted when dropped.
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = 0;
      traffic[p].dest_pool = incast;
      traffic[p].burst_left = 48;
    end
    $display("%0.3f ns: fallback: one-bank incast from every port", $realtime);
    wait_senders();
    check_accounts("incast", ALLOW_RX_FULL | ALLOW_VC_FULL, 0);
    begin
      longint rx_full;
      rx_full = 0;
      for (int p = 0; p < PORTS; p++) rx_full += counter_delta[p][K_DROP_RX_FULL];
      if (rx_full == 0) fail("incast: no receive FIFO overflowed");
    end
  endtask

  // LINK_STATE once the synchronizer and the mask register have passed a change
  task automatic check_link_state(input string what);
    logic [31:0] expected;
    #(30.0);
    expected = {16'h0, effective_mask(), ocs_link_up};
    if (inject == "link_state") expected = 32'h0000_FFFF;
    expect_register(REG_LINK_STATE, expected, $sformatf("LINK_STATE %s", what));
  endtask

  // Every good flit for an output whose link was down all the while took the table. With a
  // single link down and two entry labels of different first hops, none may be lost either.
  task automatic check_down_window(input int out, input real from, input real to, input string how);
    offer_t record;
    int judged;
    int wrong;
    judged = 0;
    wrong = 0;
    foreach (model.offers[key]) begin
      record = model.offers[key];
      if (record.cut || record.offered_at < from || record.offered_at > to) continue;
      if (!crc_ok(record.flit) || hop0_of(label_of(record.flit)) != 4'(out)) continue;
      judged++;
      if (!record.delivered || ((record.out == out) != (inject == "link_window"))) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("link: flit %08h for output %0d, offered while %s held it down, %s", tag_of(record.flit), out,
                         how, record.delivered ? $sformatf("left output %0d", record.out) : "was lost"));
      end
    end
    $display("%0.3f ns: link: %0d flits for output %0d while %s held it down, %0d wrong", $realtime, judged, out, how, wrong);
    if (judged == 0) fail($sformatf("link: no flit for output %0d while %s held it down", out, how));
  endtask

  task automatic run_link();
    int dests [$];
    logic [7:0] links;
    logic [31:0] state;
    int window_out [$];
    real window_from [$];
    real window_to [$];
    string window_how [$];
    start_up(8'hFF);
    for (int bank = 0; bank < 8; bank++) dests.push_back((bench_rng.below(256) << 3) | bank);
    foreach (dests[i]) begin
      int first;
      int second;
      first = bench_rng.below(PORTS);
      second = (first + 1 + bench_rng.below(PORTS - 1)) % PORTS;
      write_entry(dests[i], random_label(first), random_label(second));
    end
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = NARROW;
      traffic[p].load = 0.3;
      traffic[p].dest_pool = dests;
    end
    $display("%0.3f ns: link: link and override changes under load", $realtime);
    for (int step = 0; step < 16; step++) begin
      #(bench_rng.uniform(40.0, 120.0));
      case (bench_rng.below(4))
        0, 1: begin
          links = ocs_link_up ^ (8'h1 << bench_rng.below(PORTS));
          if ($countones(~((links | force_up) & ~force_down)) <= 3) set_links(links);
        end
        2: begin
          logic [7:0] value;
          value = 8'(bench_rng.below(256)) & 8'(bench_rng.below(256));
          if ($countones(~((ocs_link_up | force_up) & ~value)) <= 3) write_force(1, value);
        end
        default: write_force(0, 8'(bench_rng.below(256)) & 8'(bench_rng.below(256)));
      endcase
      if (step % 4 == 3) begin
        #(30.0);
        ahb_read(REG_LINK_STATE, state);
        if (state[15:0] !== {effective_mask(), ocs_link_up})
          fail($sformatf("LINK_STATE %08h, expected %04h", state, {effective_mask(), ocs_link_up}));
      end
    end
    set_links(8'hFF);
    write_force(0, 8'h00);
    write_force(1, 8'h00);
    check_link_state("with every link up");

    // Each link down in turn, first at ocs_link_up and then by LINK_FORCE_DOWN. Flits offered
    // once the model no longer allows the old mask are judged while the link is down.
    for (int how = 0; how < 2; how++) begin
      for (int out = 0; out < PORTS; out++) begin
        real down_at;
        if (how == 0) set_links(8'hFF & ~(8'h1 << out));
        else write_force(1, 8'h1 << out);
        down_at = $realtime;
        check_link_state($sformatf("with link %0d down", out));
        #(max_real(0.0, down_at + model.margin + LINK_DOWN_NS - $realtime));
        window_out.push_back(out);
        window_from.push_back(down_at + model.margin);
        window_to.push_back($realtime - 20.0);
        window_how.push_back(how == 0 ? "ocs_link_up" : "LINK_FORCE_DOWN");

        // LINK_FORCE_UP overrides the link that is down
        if (how == 0) begin
          write_force(0, 8'h1 << out);
          check_link_state($sformatf("with link %0d down and forced up", out));
          set_links(8'hFF);
          write_force(0, 8'h00);
        end else begin
          write_force(1, 8'h00);
        end
        check_link_state("with every link up");
      end
    end
    #(100.0);
    check_accounts("link", ALLOW_NARROW, 0);
    foreach (window_out[i]) check_down_window(window_out[i], window_from[i], window_to[i], window_how[i]);
  endtask

  // Entries at row 0 and at each one-hot row of every bank. Each label carries its dest,
  // so that two entries sharing a word always differ.
  task automatic walk_rows(input int down);
    int walk [$];
    entry_t walk_entry [$];
    int ups [$];
    logic [31:0] value;
    entry_t expected;

    for (int out = 0; out < PORTS; out++) if (out != down) ups.push_back(out);
    for (int bank = 0; bank < 8; bank++) begin
      for (int row_bit = -1; row_bit < 8; row_bit++) begin
        int dest;
        label_t label0;
        label_t label1;
        dest = ((row_bit < 0 ? 0 : 1 << row_bit) << 3) | bank;

        // Every other entry leads with the down link, so that lookups also take label1
        label0 = random_label((row_bit % 2 == 0) ? down : ups[bench_rng.below(ups.size())]);
        label1 = random_label(ups[bench_rng.below(ups.size())]);
        label0[DEST_W-1:0] = DEST_W'(dest);
        label1[DEST_W-1:0] = ~DEST_W'(dest);
        walk.push_back(dest);
        walk_entry.push_back({label1, label0});
        write_entry(dest, label0, label1);
      end
    end
    $display("%0.3f ns: ahb: %0d entries written at row 0 and the one-hot rows of every bank", $realtime, walk.size());

    // Read every entry back once all are written
    foreach (walk[i]) begin
      expected = walk_entry[i];
      if (inject == "table" && i == 1) expected = walk_entry[0];
      ahb_read(table_addr(walk[i], 0), value);
      if (value !== expected[31:0])
        fail($sformatf("TABLE_LABEL0 of %0d (bank %0d, row %0d) reads %08h, expected %08h",
                       walk[i], walk[i] % 8, walk[i] / 8, value, expected[31:0]));
      ahb_read(table_addr(walk[i], 1), value);
      if (value !== expected[63:32])
        fail($sformatf("TABLE_LABEL1 of %0d (bank %0d, row %0d) reads %08h, expected %08h",
                       walk[i], walk[i] % 8, walk[i] / 8, value, expected[63:32]));
    end

    // Look every entry up, one flit per port at a time, so that lookups never queue in a port
    for (int p = 0; p < PORTS; p++) traffic[p].silent = NARROW;
    for (int first = 0; first < walk.size(); first += PORTS) begin
      for (int p = 0; p < PORTS && first + p < walk.size(); p++)
        traffic[p].directed.push_back(traffic[p].build(down, (first / PORTS + p) % VCS, walk[first + p]));
      wait_sent();
      #(20.0);
    end
    $display("%0.3f ns: ahb: every walked entry looked up once", $realtime);
  endtask

  task automatic idle_cycle_check(input bit selected, input logic [1:0] trans);
    bit clean;
    u_ahb.non_transfer(selected, trans, REG_FORCE_UP, clean);
    if (!clean) fail($sformatf("a cycle with hsel %0d and htrans %0d was answered with a wait or an error", selected, trans));
  endtask

  task automatic run_ahb();
    logic [31:0] value;
    int dests [$];
    label_t label0 [$];
    label_t label1 [$];
    logic [15:0] unmapped [$];
    entry_t old_entry [2];
    entry_t new_entry [2];
    int race_dest [2];
    logic [7:0] links;

    start_up(8'hFF);

    // Identity, overrides and read-only registers
    expect_register(REG_ID, ID_VALUE, "ID");
    write_force(0, 8'hFF);
    ahb_write(REG_FORCE_UP, 32'hFFFF_FFFF);
    expect_register(REG_FORCE_UP, 32'h0000_00FF, "LINK_FORCE_UP");
    write_force(1, 8'h00);
    ahb_write(REG_FORCE_DOWN, 32'hFFFF_FF00);
    expect_register(REG_FORCE_DOWN, 32'h0000_0000, "LINK_FORCE_DOWN");
    set_links(8'hA5);
    write_force(0, 8'h0F);
    write_force(1, 8'h81);
    #(20.0);
    expect_register(REG_LINK_STATE, {16'h0, effective_mask(), 8'hA5}, "LINK_STATE");
    expect_register(REG_FORCE_DOWN, 32'h0000_0081, "LINK_FORCE_DOWN");
    write_force(1, 8'h00);
    write_force(0, 8'h00);
    set_links(8'hFF);
    #(20.0);
    expect_register(REG_LINK_STATE, 32'h0000_FFFF, "LINK_STATE");
    expect_register(REG_PORT_STATUS, 32'h0000_FFFF, "PORT_STATUS");
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_LINK_STATE, 32'h0);
    ahb_write(REG_PORT_STATUS, 32'h0);
    ahb_write(counter_addr(3, K_TX_FLITS), 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_LINK_STATE, 32'h0000_FFFF, "LINK_STATE after a write");
    expect_register(REG_PORT_STATUS, 32'h0000_FFFF, "PORT_STATUS after a write");
    expect_register(counter_addr(3, K_TX_FLITS), 32'h0, "TX_FLITS of port 3 after a write");

    // Unmapped addresses and other sizes
    write_force(0, 8'h3C);
    unmapped = '{16'h0004, 16'h0008, 16'h000C, 16'h0020, 16'h00FC, 16'h0124, 16'h013C,
                 16'h0300, 16'h3FFC, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      ahb_expect_error(1, unmapped[i], 3'd2);
      ahb_expect_error(0, unmapped[i], 3'd2);
    end
    ahb_expect_error(1, REG_FORCE_UP, 3'd0);
    ahb_expect_error(1, REG_FORCE_UP, 3'd1);
    ahb_expect_error(1, REG_FORCE_UP, 3'd3);
    ahb_expect_error(0, REG_ID, 3'd1);
    ahb_expect_error(0, REG_ID, 3'd0);
    ahb_expect_error(1, REG_FORCE_UP + 16'h2, 3'd2);
    ahb_expect_error(0, REG_ID + 16'h1, 3'd2);
    expect_register(REG_FORCE_UP, 32'h0000_003C, "LINK_FORCE_UP after refused writes");
    idle_cycle_check(1, 2'b00);
    idle_cycle_check(0, 2'b10);
    expect_register(REG_FORCE_UP, 32'h0000_003C, "LINK_FORCE_UP after idle cycles");
    write_force(0, 8'h00);

    // Table entries read back, and the shared staging register
    for (int i = 0; i < 12; i++) begin
      int dest;
      do dest = bench_rng.below(1 << DEST_W); while (dest inside {dests});
      dests.push_back(dest);
      label0.push_back(32'(bench_rng.next64()));
      label1.push_back(32'(bench_rng.next64()));
      write_entry(dests[i], label0[i], label1[i]);
    end
    foreach (dests[i]) begin
      expect_register(table_addr(dests[i], 0), label0[i], $sformatf("TABLE_LABEL0 of %0d", dests[i]));
      expect_register(table_addr(dests[i], 1), label1[i], $sformatf("TABLE_LABEL1 of %0d", dests[i]));
    end
    ahb_write(table_addr(dests[0], 0), 32'h1111_1111);
    expect_register(table_addr(dests[0], 0), label0[0], "TABLE_LABEL0 before its entry is written");
    ahb_write(table_addr(dests[1], 0), 32'h2222_2222);
    model.note_entry($realtime, dests[0], {32'h3333_3333, 32'h2222_2222});
    ahb_write(table_addr(dests[0], 1), 32'h3333_3333);
    expect_register(table_addr(dests[0], 0), 32'h2222_2222, "TABLE_LABEL0 after another entry's staging write");
    expect_register(table_addr(dests[0], 1), 32'h3333_3333, "TABLE_LABEL1 after a commit");

    // Row 0 and every one-hot row of every bank, so that a stuck or shorted row or bank bit
    // makes two entries share a word
    links = 8'hFF & ~8'h40;
    set_links(links);
    walk_rows(6);

    // Table writes racing lookups of the same entries. A torn entry leads to a label
    // that neither whole entry gives.
    race_dest[0] = (bench_rng.below(256) << 3) | 1;
    race_dest[1] = (bench_rng.below(256) << 3) | 2;
    old_entry[0] = {random_label(1), random_label(6)};
    new_entry[0] = {random_label(3), random_label(4)};
    old_entry[1] = {random_label(2), random_label(5)};
    new_entry[1] = {random_label(7), random_label(6)};
    for (int d = 0; d < 2; d++) write_entry(race_dest[d], old_entry[d][31:0], old_entry[d][63:32]);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = NARROW;
      traffic[p].load = 0.12;
      traffic[p].out_fixed = 6;
      traffic[p].dest_pool.delete();
      traffic[p].dest_pool.push_back(race_dest[0]);
      traffic[p].dest_pool.push_back(race_dest[1]);
    end
    $display("%0.3f ns: ahb: table writes racing lookups of entries %0d and %0d", $realtime, race_dest[0], race_dest[1]);
    #(60.0);
    for (int round = 0; round < 10; round++) begin
      for (int d = 0; d < 2; d++) begin
        entry_t entry;
        entry = (round % 2 == 0) ? new_entry[d] : old_entry[d];
        write_entry(race_dest[d], entry[31:0], entry[63:32]);
        ahb_read(table_addr(race_dest[d], 0), value);
        if (value !== entry[31:0]) fail($sformatf("TABLE_LABEL0 of %0d reads %08h after writing %08h", race_dest[d], value, entry[31:0]));
      end
    end
    #(100.0);
    traffic_off();
    wait_senders();
    set_links(8'hFF);
    check_accounts("ahb", ALLOW_NONE, 0);
  endtask

  task automatic run_errors();
    int dests [$];
    logic [7:0] links;
    links = 8'hFF & ~8'h08;
    start_up(links);

    // Two dests whose labels both fail, two that recover
    for (int i = 0; i < 4; i++) dests.push_back((bench_rng.below(256) << 3) | (i * 2));
    write_entry(dests[0], random_label(3), random_label(12));
    write_entry(dests[1], random_label(9), random_label(3));
    write_entry(dests[2], random_label(3), random_label(5));
    write_entry(dests[3], random_label(0), random_label(3));

    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = NARROW;
      traffic[p].load = 0.3;
      traffic[p].bad_crc = 0.08;
      traffic[p].bad_hop = 0.08;
      traffic[p].dest_pool = dests;
    end
    $display("%0.3f ns: errors: bad CRCs, invalid hops and dests without a label", $realtime);
    #(800.0);
    check_accounts("errors", ALLOW_NONE, 0);
    begin
      longint no_label;
      no_label = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (counter_delta[p][K_DROP_CRC] == 0) fail($sformatf("errors: no CRC drop at input %0d", p));
        if (counter_delta[p][K_DROP_HOP] == 0) fail($sformatf("errors: no hop drop at input %0d", p));
        no_label += counter_delta[p][K_DROP_NO_LABEL];
      end
      if (no_label == 0) fail("errors: no flit lacked a label");
    end

    // Six inputs fill VC 2 towards output 7
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].bad_crc = 0.0;
      traffic[p].bad_hop = 0.0;
    end
    for (int p = 0; p < 6; p++) begin
      traffic[p].silent = 1;
      traffic[p].out_fixed = 7;
      traffic[p].vc_mask = 4'b0100;
      traffic[p].burst_left = 80;
    end
    $display("%0.3f ns: errors: six inputs fill VC 2 towards output 7", $realtime);
    wait_senders();
    check_accounts("vc_full", ALLOW_VC_FULL, 0);
    for (int p = 0; p < 6; p++) begin
      if (counter_delta[p][K_DROP_VC_FULL] == 0) fail($sformatf("vc_full: input %0d never found VC 2 full", p));
    end
  endtask

  // Realignment after one event on one port
  task automatic check_realign(input int port, input real event_at, input real next_at, input string what);
    real first;
    real limit;
    int missing;
    offer_t record;
    first = -1.0;
    foreach (model.offers[key]) begin
      record = model.offers[key];
      if (record.src != port || record.cut || !record.delivered) continue;
      if (record.offered_at < event_at || record.offered_at >= next_at) continue;
      if (first < 0.0 || record.offered_at < first) first = record.offered_at;
    end
    limit = real'(ALIGN_BOUND + 16) * FLIT_NS;
    if (first < 0.0) begin
      fail($sformatf("align: %s: port %0d delivered nothing afterwards", what, port));
      return;
    end
    missing = 0;
    foreach (model.offers[key]) begin
      record = model.offers[key];
      if (record.src != port || record.cut || record.delivered) continue;
      if (record.offered_at > first && record.offered_at < next_at - 80.0) begin
        missing++;
        if (missing <= 4)
          $display("align: %s: flit %08h offered %0.1f flit times after the event was lost", what,
                   tag_of(record.flit), (record.offered_at - event_at) / FLIT_NS);
      end
    end
    $display("align: %s: port %0d forwarded again %0.1f flit times after the event, %0d lost afterwards",
             what, port, (first - event_at) / FLIT_NS, missing);
    if (first - event_at > limit)
      fail($sformatf("align: %s: port %0d took %0.1f ns to align, the bound is %0.1f ns", what, port, first - event_at, limit));
    if (missing != 0) fail($sformatf("align: %s: port %0d lost %0d flits after aligning", what, port, missing));
  endtask

  // Bad flits sent slowly enough that the slip lands inside the burst, then silence. The port
  // must read not aligned with exactly one slip, stay so while nothing arrives, and align
  // again once its stream resumes.
  task automatic slip_status(input int port);
    logic [31:0] slips_before;
    logic [31:0] slips;
    logic [31:0] status;
    real load;

    ahb_read(counter_addr(port, K_SLIPS), slips_before);
    ahb_read(REG_PORT_STATUS, status);
    if (!status[port]) fail($sformatf("aligned status: port %0d not aligned before its slip (PORT_STATUS %08h)", port, status));

    load = traffic[port].load;
    traffic[port].load = 0.0;
    traffic[port].pace = 0.25;
    input_disturbed[port] = 1;
    for (int i = 0; i < SLIP_AFTER_BAD + 8; i++) begin
      flit_t flit;
      int bit_index;
      flit = traffic[port].build(traffic[port].pick_out(), traffic[port].pick_vc(), traffic[port].pick_dest());
      bit_index = bench_rng.below(TAG_LSB);
      flit[bit_index] = ~flit[bit_index];
      traffic[port].directed.push_back(flit);
    end
    wait_sent();
    traffic[port].pace = 0.0;

    // Twice while silent
    for (int look = 0; look < 2; look++) begin
      #(look == 0 ? 40.0 : 80.0);
      ahb_read(counter_addr(port, K_SLIPS), slips);
      ahb_read(REG_PORT_STATUS, status);
      if (inject == "aligned") status[port] = ~status[port];
      if (status[port] !== 1'b0)
        fail($sformatf("aligned status: port %0d reads aligned after %0d bad flits (PORT_STATUS %08h)",
                       port, SLIP_AFTER_BAD + 8, status));
      if (slips - slips_before != 1)
        fail($sformatf("aligned status: port %0d slipped %0d times for %0d bad flits", port, slips - slips_before,
                       SLIP_AFTER_BAD + 8));
    end

    traffic[port].pace = 1.0;
    traffic[port].load = load;
    #(real'(ALIGN_BOUND + 24) * FLIT_NS);
    ahb_read(counter_addr(port, K_SLIPS), slips);
    ahb_read(REG_PORT_STATUS, status);
    if (!status[port]) fail($sformatf("aligned status: port %0d not aligned again after its slip (PORT_STATUS %08h)", port, status));
    if (slips - slips_before > PHASES)
      fail($sformatf("aligned status: port %0d slipped %0d times in all", port, slips - slips_before));
    $display("%0.3f ns: aligned status: port %0d not aligned after its slip and aligned again, %0d slips",
             $realtime, port, slips - slips_before);
  endtask

  // A receive reset clears the port's alignment. The port's sender is quiet from before the
  // reset until the status has been read, so that it cannot align again in the meantime.
  task automatic rx_reset_status(input int port);
    logic [31:0] status;
    logic [7:0] expected;
    real load;
    real asserted_at;

    ahb_read(REG_PORT_STATUS, status);
    if (!status[port]) fail($sformatf("aligned status: port %0d not aligned before its receive reset (PORT_STATUS %08h)", port, status));

    load = traffic[port].load;
    traffic[port].load = 0.0;
    traffic[port].pace = 0.0;
    input_disturbed[port] = 1;
    #(20.0);
    rx_rst_n[port] = 1'b0;
    asserted_at = $realtime;
    #(rx_reset_ns());
    rx_rst_n[port] = 1'b1;
    note_discard(port, asserted_at, $realtime);
    #(40.0);

    ahb_read(REG_PORT_STATUS, status);
    if (inject == "rx_reset_aligned") status[port] = ~status[port];
    expected = 8'hFF & ~(8'h1 << port);
    if (status[port] !== 1'b0)
      fail($sformatf("aligned status: port %0d reads aligned after its own receive reset (PORT_STATUS %08h)", port, status));
    else if (status[7:0] !== expected)
      fail($sformatf("aligned status: PORT_STATUS %08h after the receive reset of port %0d, expected %02h in bits 7:0",
                     status, port, expected));

    traffic[port].pace = 1.0;
    traffic[port].load = load;
    #(real'(ALIGN_BOUND + 24) * FLIT_NS);
    ahb_read(REG_PORT_STATUS, status);
    if (!status[port]) fail($sformatf("aligned status: port %0d not aligned again after its receive reset (PORT_STATUS %08h)", port, status));
    $display("%0.3f ns: aligned status: port %0d not aligned after its receive reset and aligned again", $realtime, port);
  endtask

  // After a reset every port must see 8 consecutive good flits before it reads aligned. The
  // senders stay silent through a core and receive reset, so that each gearbox starts on the
  // next flit, and a bad flit leads the first eight flits, which leaves a run of 7.
  task automatic good_run_status();
    logic [31:0] status;
    logic [31:0] slips;
    real asserted_at;

    for (int p = 0; p < PORTS; p++) begin
      traffic[p].load = 0.0;
      traffic[p].silent = 1;
      input_disturbed[p] = 1;
      output_disturbed[p] = 1;
    end
    #(40.0);
    core_rst_n = 1'b0;
    asserted_at = $realtime;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    force_up = '0;
    force_down = '0;
    model.note_mask($realtime, effective_mask());
    #(core_reset_ns());
    core_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b1;
    note_discard(-1, asserted_at, $realtime);
    for (int p = 0; p < PORTS; p++) for (int k = 0; k < COUNTERS; k++) counter_base[p][k] = '0;
    #(100.0);
    ahb_read(REG_PORT_STATUS, status);
    if (status[7:0] !== 8'h00) fail($sformatf("aligned status: PORT_STATUS %08h after a core reset", status));

    for (int p = 0; p < PORTS; p++) begin
      flit_t flit;
      int bit_index;
      flit = traffic[p].build(traffic[p].pick_out(), traffic[p].pick_vc(), traffic[p].pick_dest());
      bit_index = bench_rng.below(TAG_LSB);
      flit[bit_index] = ~flit[bit_index];
      traffic[p].directed.push_back(flit);
      repeat (ALIGNED_AFTER_GOOD - 1) traffic[p].directed.push_back(traffic[p].build(traffic[p].pick_out(),
                                                                                   traffic[p].pick_vc(), traffic[p].pick_dest()));
    end
    wait_sent();
    #(40.0);
    ahb_read(REG_PORT_STATUS, status);
    if (inject == "good_run") status[7:0] = ~status[7:0];
    if (status[7:0] !== 8'h00)
      fail($sformatf("aligned status: PORT_STATUS %08h after %0d good flits", status, ALIGNED_AFTER_GOOD - 1));

    for (int p = 0; p < PORTS; p++) begin
      repeat (ALIGNED_AFTER_GOOD) traffic[p].directed.push_back(traffic[p].build(traffic[p].pick_out(),
                                                                               traffic[p].pick_vc(), traffic[p].pick_dest()));
    end
    wait_sent();
    #(40.0);
    ahb_read(REG_PORT_STATUS, status);
    if (status[7:0] !== 8'hFF)
      fail($sformatf("aligned status: PORT_STATUS %08h after %0d good flits", status, 2 * ALIGNED_AFTER_GOOD - 1));
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(counter_addr(p, K_SLIPS), slips);
      if (slips != 0) fail($sformatf("aligned status: port %0d slipped %0d times in a stream aligned from its reset", p, slips));
    end
    $display("%0.3f ns: aligned status: every port aligned after 8 good flits from a reset, none after 7", $realtime);

    for (int p = 0; p < PORTS; p++) traffic[p].silent = 0;
  endtask

  task automatic run_align();
    int port;
    real event_at [$];
    real event_start [$];
    string event_name [$];
    int event_port [$];
    logic [31:0] slips_before;
    logic [31:0] slips_after;
    logic [31:0] status;
    real end_at;

    start_up(8'hFF);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].load = (p == 2 || p == 5) ? 0.5 : 0.25;
      traffic[p].gap = 1.0 / 64.0;
    end
    #(100.0);

    // Receive reset released at each word phase
    port = 2;
    for (int phase = 0; phase < PHASES; phase++) begin
      ahb_read(counter_addr(port, K_SLIPS), slips_before);
      event_start.push_back($realtime);
      rx_rst_n[port] = 1'b0;
      input_disturbed[port] = 1;
      #(rx_reset_ns());
      do wait_rx_rise(port); while (traffic[port].word_phase != phase);
      #(0.1);
      rx_rst_n[port] = 1'b1;
      note_discard(port, event_start[event_start.size() - 1], $realtime);
      event_at.push_back($realtime);
      event_name.push_back($sformatf("rx reset released at word phase %0d", phase));
      event_port.push_back(port);
      #(real'(ALIGN_BOUND + 24) * FLIT_NS);
      ahb_read(counter_addr(port, K_SLIPS), slips_after);
      ahb_read(REG_PORT_STATUS, status);
      if (!status[port]) fail($sformatf("align: port %0d not aligned after its reset at word phase %0d", port, phase));
      if (slips_after - slips_before > PHASES - 1)
        fail($sformatf("align: port %0d slipped %0d times after its reset", port, slips_after - slips_before));
      #(60.0);
    end

    // Sender restarted at each word phase
    port = 5;
    for (int phase = 0; phase < PHASES; phase++) begin
      ahb_read(counter_addr(port, K_SLIPS), slips_before);
      do wait_rx_rise(port); while (traffic[port].word_phase != phase);
      traffic[port].restart = 1;
      input_disturbed[port] = 1;
      event_start.push_back($realtime);
      event_at.push_back($realtime);
      event_name.push_back($sformatf("sender restarted at word phase %0d", phase));
      event_port.push_back(port);
      #(real'(ALIGN_BOUND + 24) * FLIT_NS);
      ahb_read(counter_addr(port, K_SLIPS), slips_after);
      ahb_read(REG_PORT_STATUS, status);
      if (!status[port]) fail($sformatf("align: port %0d not aligned after a restart at word phase %0d", port, phase));
      if (slips_after - slips_before > PHASES - 1)
        fail($sformatf("align: port %0d slipped %0d times after a restart", port, slips_after - slips_before));
      if (phase == 0 && slips_after != slips_before)
        fail($sformatf("align: port %0d slipped after a restart on a flit boundary", port));
      #(60.0);
    end

    // Enough consecutive bad flits for a slip
    port = 6;
    ahb_read(counter_addr(port, K_SLIPS), slips_before);
    for (int i = 0; i < SLIP_AFTER_BAD + 4; i++) begin
      flit_t flit;
      int bit_index;
      flit = traffic[port].build(traffic[port].pick_out(), traffic[port].pick_vc(), traffic[port].pick_dest());
      bit_index = bench_rng.below(TAG_LSB);
      flit[bit_index] = ~flit[bit_index];
      traffic[port].directed.push_back(flit);
    end
    input_disturbed[port] = 1;
    wait_sent();

    // Flits right behind the burst may still pass before the slip, which comes only once the
    // bad flits have crossed rx_fifo and the request has crossed back
    event_start.push_back($realtime - real'(SLIP_AFTER_BAD + 4) * FLIT_NS);
    #(24.0 * FLIT_NS);
    event_at.push_back($realtime);
    event_name.push_back($sformatf("%0d consecutive bad flits", SLIP_AFTER_BAD + 4));
    event_port.push_back(port);
    #(real'(ALIGN_BOUND + 24) * FLIT_NS);
    ahb_read(counter_addr(port, K_SLIPS), slips_after);
    ahb_read(REG_PORT_STATUS, status);
    if (!status[port]) fail($sformatf("align: port %0d not aligned after a run of bad flits", port));
    if (slips_after - slips_before < 1 || slips_after - slips_before > PHASES)
      fail($sformatf("align: port %0d slipped %0d times after a run of bad flits", port, slips_after - slips_before));

    // Each event is judged up to the next disturbance of its port
    drain();
    end_at = $realtime;
    for (int i = 0; i < event_at.size(); i++) begin
      real next_at;
      next_at = end_at;
      for (int j = i + 1; j < event_at.size(); j++) begin
        if (event_port[j] == event_port[i]) begin
          next_at = event_start[j];
          break;
        end
      end
      check_realign(event_port[i], event_at[i], next_at, event_name[i]);
    end
    check_accounts("align", ALLOW_NONE, 0);

    // Aligned status of every port through a slip, and from a reset
    for (int p = 0; p < PORTS; p++) slip_status(p);
    for (int p = 0; p < PORTS; p++) rx_reset_status(p);
    good_run_status();
    check_accounts("aligned status", ALLOW_NONE, 0);
    check_discarded("align");

    // A clean interval after the reset
    for (int p = 0; p < PORTS; p++) traffic[p].load = 0.25;
    #(300.0);
    check_accounts("align after the reset", ALLOW_NONE, 0);
  endtask

  //--------------------------------------------------------------------------
  // Burst tails

  // Words that carry a transmit FIFO read: the rest of a partly sent word, an idle flit appended
  // while the FIFO was empty, and the flits read
  localparam int TAIL_WORDS = (WORD_W - ALIGN_W + (1 + FLITS_PER_ENTRY) * FLIT_W + WORD_W - 1) / WORD_W;

  // Rounds of receive resets, and extra rounds while a slip count is missing
  localparam int TAIL_ROUNDS = 3;
  localparam int TAIL_EXTRA_ROUNDS = 3;

  // Last valid word taken at each port
  real tail_word_at [PORTS];

  // Outputs, slip counts, ports seen at each slip count after power-up and after a receive
  // reset, late flits, and offers by port and order
  int tail_target [PORTS];
  logic [31:0] tail_slips [PORTS];
  int tail_seen [2][PHASES];
  int tail_late [$];
  int tail_order_key [PORTS][int];
  int tail_releasing;

  for (genvar p = 0; p < PORTS; p++) begin : gen_tail_watch
    always @(posedge rx_clk[p]) if (rx_valid[p] === 1'b1) tail_word_at[p] = $realtime;
  end

  // Latency of an uncontended flit, from the rx_clk edge at which the top's receive register
  // takes its last word to the falling tx_clk edge at which the bench has its last word:
  //   partition word register, gearbox entry, rx_fifo entry         3 rx_clk
  //   rest of a two-flit entry, or the read of its second flit      1 rx_clk or 1 core_clk
  //   pointer crossing                                              3 core_clk
  //   receive FIFO read to transmit FIFO write                      12 core_clk
  //   pointer crossing and read, top transmit register              5 tx_clk
  //   words that carry the read, to the sampling edge               TAIL_WORDS - 0.5 tx_clk
  function automatic real tail_bound();
    real entry_rest;
    entry_rest = (FLITS_PER_ENTRY == 2) ? max_real(RX_PERIOD, core_period) : 0.0;
    return 3.0 * RX_PERIOD + entry_rest + 15.0 * core_period + (real'(TAIL_WORDS) + 4.5) * TX_PERIOD;
  endfunction

  // An output that is still sending earlier flits of the same input and VC sends this one right
  // behind them, with at most one idle flit between, from pairing a lone flit or from padding
  localparam real TAIL_BEHIND = real'((2 * FLIT_W + WORD_W - 1) / WORD_W) * TX_PERIOD;

  // Edge at which the top's receive register takes the last word of a flit. This holds for
  // streams of data flits that start on a frame boundary and pause only on one.
  function automatic real tail_last_word(input offer_t record);
    int index;
    index = record.order % GROUP_FLITS;
    return record.offered_at + RX_PERIOD / 2.0 +
           real'(((index + 1) * FLIT_W - 1) / WORD_W - (index * FLIT_W) / WORD_W) * RX_PERIOD;
  endfunction

  // Latest time at which a flit may leave, given the flit ahead of it, with the simulator's
  // resolution of 1 ps
  function automatic real tail_deadline(input offer_t record);
    real deadline;
    offer_t ahead;
    deadline = tail_last_word(record) + tail_bound() + 0.001;
    if (tail_order_key[record.src].exists(record.order - 1)) begin
      ahead = model.offers[tail_order_key[record.src][record.order - 1]];
      if (ahead.delivered) deadline = max_real(deadline, ahead.delivered_at + TAIL_BEHIND);
    end
    return deadline;
  endfunction

  task automatic tail_release(input int port, input int phase);
    do wait_rx_rise(port); while (traffic[port].word_phase != phase);
    #(0.1);
    rx_rst_n[port] = 1'b1;
  endtask

  task automatic tail_rx_reset(input int port, input int phase);
    rx_rst_n[port] = 1'b0;
    #(rx_reset_ns());
    tail_release(port, phase);
  endtask

  // Power-up with every far end already sending data flits back to back, each port to its own
  // output. Each port keeps to one VC, so that its output sends its flits in arrival order.
  task automatic tail_live_start();
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    ocs_link_up = 8'hFF;
    force_up = '0;
    force_down = '0;
    model.note_mask(0.0, effective_mask());
    start_permutation(tail_target);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = 1;
      traffic[p].out_fixed = tail_target[p];
      traffic[p].vc_mask = 4'b1 << (p % VCS);
      traffic[p].burst_left = 1 << 30;
      traffic[p].enabled = 1;
    end
    clocks_on = 1;

    $display("%0.3f ns: tail: resets asserted for %0.2f ns with every far end sending", $realtime, core_reset_ns());
    #(core_reset_ns());

    // Release the core side, then each receive reset at its own word phase
    release_hresetn();
    #(0.53);
    core_rst_n = 1'b1;
    #(0.29);
    tx_rst_n = 1'b1;
    tail_releasing = PORTS;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        begin
          tail_release(port, port % PHASES);
          tail_releasing--;
        end
      join_none
    end
    wait (tail_releasing == 0);
  endtask

  // Once every port is aligned, each burst ends with the last flit of a frame and the line stays
  // quiet. Every flit since the alignment must leave by its deadline and count in RX_FLITS.
  task automatic tail_judge(input string what, input int scenario);
    logic [31:0] status;
    logic [31:0] rx_flits;
    logic [31:0] slips;
    real judge_from;
    real quiet_at;
    real bound;
    real worst;
    real latest;
    bit busy;
    offer_t record;
    int stayed [$];

    #(real'(ALIGN_BOUND + 24) * FLIT_NS);
    ahb_read(REG_PORT_STATUS, status);
    if (status[7:0] !== 8'hFF) fail($sformatf("tail: %s: PORT_STATUS %08h, every port should be aligned", what, status));
    judge_from = $realtime;
    #(real'(4 * GROUP_FLITS) * FLIT_NS);

    // End the bursts a frame on
    for (int p = 0; p < PORTS; p++) begin
      do wait_rx_rise(p); while (traffic[p].word_phase != 0);
      traffic[p].burst_left = GROUP_FLITS;
    end
    do begin
      busy = 0;
      for (int p = 0; p < PORTS; p++) if (traffic[p].burst_left > 0) busy = 1;
      #(RX_PERIOD);
    end while (busy);
    #(2.0 * RX_PERIOD);
    quiet_at = $realtime;
    bound = tail_bound();
    worst = 0.0;

    // Wait for the last deadline
    for (int p = 0; p < PORTS; p++) tail_order_key[p].delete();
    foreach (model.offers[key]) tail_order_key[model.offers[key].src][model.offers[key].order] = key;
    for (int pass = 0; pass < 16; pass++) begin
      latest = 0.0;
      foreach (model.offers[key]) begin
        if (model.offers[key].offered_at >= judge_from && !model.offers[key].delivered)
          latest = max_real(latest, tail_deadline(model.offers[key]));
      end
      if (latest < $realtime) break;
      #(latest - $realtime + 0.01);
    end

    // Judge the flits since the alignment
    foreach (model.offers[key]) begin
      real last_word;
      real deadline;
      real since;
      record = model.offers[key];
      if (record.offered_at < judge_from) continue;
      last_word = tail_last_word(record);
      deadline = tail_deadline(record);
      since = (record.delivered ? record.delivered_at : $realtime) - last_word;
      if (record.delivered && since > worst) worst = since;
      if (!record.delivered || record.delivered_at > deadline) begin
        tail_late.push_back(key);
        if (!record.delivered) stayed.push_back(key);
        fail($sformatf("tail: %s: flit %08h of port %0d, %s, %s %0.1f ns after its last word (bound %0.1f ns)",
                       what, tag_of(record.flit), record.src,
                       tail_order_key[record.src].exists(record.order + 1) ? "inside its burst" : "the last of its burst",
                       record.delivered ? "left" : "still inside on a quiet line", since, deadline - last_word));
      end
    end

    // Read the counters on the quiet line
    for (int p = 0; p < PORTS; p++) begin
      longint expected;
      expected = 0;
      foreach (model.offers[key]) begin
        record = model.offers[key];
        if (record.src == p && (record.delivered || record.offered_at >= judge_from)) expected++;
      end
      ahb_read(counter_addr(p, K_RX_FLITS), rx_flits);
      ahb_read(counter_addr(p, K_SLIPS), slips);
      if (longint'(rx_flits) != expected)
        fail($sformatf("tail: %s: RX_FLITS of port %0d reads %0d on a quiet line, %0d data flits with a good CRC were sent to it",
                       what, p, rx_flits, expected));
      if (slips - tail_slips[p] >= PHASES)
        fail($sformatf("tail: %s: port %0d slipped %0d times to align", what, p, slips - tail_slips[p]));
      else
        tail_seen[scenario][slips - tail_slips[p]]++;
      $display("%0.3f ns: tail: %s: port %0d aligned after %0d slips, RX_FLITS %0d", $realtime, what, p,
               slips - tail_slips[p], rx_flits);
      tail_slips[p] = slips;
    end

    // Report the flits still inside
    foreach (stayed[i]) begin
      record = model.offers[stayed[i]];
      if (!record.delivered)
        $display("%0.3f ns: tail: %s: flit %08h of port %0d still inside %0.1f ns after its last word, the line quiet since",
                 $realtime, what, tag_of(record.flit), record.src, $realtime - tail_last_word(record));
    end

    // Check that the lines stayed quiet
    for (int p = 0; p < PORTS; p++) begin
      if (tail_word_at[p] > quiet_at)
        fail($sformatf("tail: %s: port %0d received a word while its line should be quiet", what, p));
    end
    $display("%0.3f ns: tail: %s: slowest flit %0.1f ns after its last word, bound %0.1f ns", $realtime, what, worst, bound);
  endtask

  task automatic run_tail();
    real resumed_at [$];
    int round;
    bit missing;

    watchdog_ns = 8000.0 + 24.0 * real'(ALIGN_BOUND) * FLIT_NS;
    foreach (tail_seen[scenario, slips]) tail_seen[scenario][slips] = 0;
    for (int p = 0; p < PORTS; p++) tail_slips[p] = '0;
    tail_live_start();
    $display("%0.3f ns: tail: permutation %0d %0d %0d %0d %0d %0d %0d %0d, receive resets released", $realtime,
             tail_target[0], tail_target[1], tail_target[2], tail_target[3], tail_target[4], tail_target[5],
             tail_target[6], tail_target[7]);
    tail_judge("power-up", 0);

    // Receive resets at their minimum length while the far ends send. Below FLIT_W 256 the
    // port's first word must fall on every word of the far end's frames, which the slips to
    // alignment tell apart. At FLIT_W 192 that is 0 slips from the first word, 2 from the second
    // and 1 from the third, after which the two-flit receive entries start at odd flits.
    round = 0;
    do begin
      resumed_at.push_back($realtime);
      for (int p = 0; p < PORTS; p++) traffic[p].burst_left = 1 << 30;
      #(real'(4 * GROUP_FLITS) * FLIT_NS);
      tail_releasing = PORTS;
      for (int p = 0; p < PORTS; p++) begin
        fork
          automatic int port = p;
          begin
            tail_rx_reset(port, (port + round) % PHASES);
            tail_releasing--;
          end
        join_none
      end
      wait (tail_releasing == 0);
      $display("%0.3f ns: tail: receive resets of every port released, round %0d", $realtime, round);
      tail_judge($sformatf("receive reset %0d", round), 1);
      round++;
      missing = 0;
      for (int slips = 0; slips < PHASES; slips++) if (tail_seen[1][slips] == 0 && FLITS_PER_ENTRY == 2) missing = 1;
    end while (round < TAIL_ROUNDS || (missing && round < TAIL_ROUNDS + TAIL_EXTRA_ROUNDS));

    // Report the starts met
    for (int scenario = 0; scenario < 2; scenario++) begin
      string counts;
      counts = "";
      for (int slips = 0; slips < PHASES; slips++) counts = {counts, $sformatf(" %0d", tail_seen[scenario][slips])};
      $display("%0.3f ns: tail: %s: ports aligned after 0 to %0d slips:%s", $realtime,
               scenario == 0 ? "power-up" : "receive resets", PHASES - 1, counts);
    end
    for (int slips = 0; slips < PHASES; slips++) begin
      if (tail_seen[0][slips] == 0 && FLITS_PER_ENTRY == 2)
        fail($sformatf("tail: no port aligned after %0d slips from power-up", slips));
    end
    if (missing) fail($sformatf("tail: %0d rounds of receive resets never left a port at every slip count", round));

    // Report when the late flits left
    foreach (tail_late[i]) begin
      offer_t record;
      record = model.offers[tail_late[i]];
      foreach (resumed_at[r]) begin
        if (resumed_at[r] < record.offered_at) continue;
        if (record.delivered)
          $display("tail: flit %08h of port %0d left %0.1f ns after words came again", tag_of(record.flit),
                   record.src, record.delivered_at - resumed_at[r]);
        break;
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // Receive flit phase through a core reset

  // A port may discard words until the flush that follows a core reset is done, which the
  // receive reset's minimum length covers twice over
  function automatic real phase_flush_ns();
    return rx_reset_ns() / 2.0;
  endfunction

  // Data ended on a frame boundary, then two frames of idle flits and a pause
  task automatic phase_pause();
    for (int p = 0; p < PORTS; p++) begin
      do wait_rx_rise(p); while (traffic[p].word_phase != 0);
      traffic[p].burst_left = 0;
      repeat (2 * GROUP_FLITS) traffic[p].directed.push_back(idle_flit());
    end
    wait_sent();
    #(4.0 * RX_PERIOD);
  endtask

  task automatic phase_resume();
    for (int p = 0; p < PORTS; p++) traffic[p].burst_left = 1 << 30;
  endtask

  // Hold each port's words from a word that ends inside a flit until resume_at. The stream goes
  // on where it stopped, so the gearbox keeps the start of that flit from inside the core reset
  // through the whole flush and must not forward it with the words that complete it.
  task automatic phase_split_pause(input real resume_at);
    #(core_reset_ns() / 4.0);
    for (int p = 0; p < PORTS; p++) begin
      do wait_rx_rise(p); while (PHASES > 1 && traffic[p].word_phase == 0);
      traffic[p].quiet_words = int'($ceil((resume_at - $realtime) / RX_PERIOD));
    end
    $display("%0.3f ns: rxphase: C: every far end paused inside a flit until %0.3f ns", $realtime, resume_at);
  endtask

  task automatic phase_core_reset(output real asserted_at, output real released_at);
    core_rst_n = 1'b0;
    asserted_at = $realtime;
    force_up = '0;
    force_down = '0;
    model.note_mask($realtime, effective_mask());
    #(core_reset_ns());
    core_rst_n = 1'b1;
    released_at = $realtime;
    $display("%0.3f ns: rxphase: core reset alone from %0.3f ns", $realtime, asserted_at);
  endtask

  // Counters since the core reset
  task automatic phase_counters(input string what, input logic [31:0] slips_before [PORTS], input bit slipped);
    logic [31:0] slips;
    logic [31:0] bad;
    logic [31:0] status;
    string history;
    for (int p = 0; p < PORTS; p++) begin
      history = slipped ? $sformatf(", which slipped %0d times before it", slips_before[p]) : "";
      ahb_read(counter_addr(p, K_SLIPS), slips);
      ahb_read(counter_addr(p, K_DROP_CRC), bad);
      if (slips != 0 || bad != 0)
        fail($sformatf("rxphase: %s: port %0d%s, counts %0d slips and %0d flits with a bad CRC after the core reset",
                       what, p, history, slips, bad));
      $display("%0.3f ns: rxphase: %s: port %0d%s, %0d slips and %0d bad CRCs after the core reset",
               $realtime, what, p, history, slips, bad);
    end
    ahb_read(REG_PORT_STATUS, status);
    if (status !== 32'h0000_FFFF) fail($sformatf("rxphase: %s: PORT_STATUS %08h after the core reset", what, status));
  endtask

  // Flits that hold a word sampled from asserted_at to released_at are never forwarded. Flits
  // from first_from on must all be forwarded if they can leave before judge_to.
  task automatic phase_stream(input string what, input real asserted_at, input real released_at, input real first_from,
                              input real judge_to);
    offer_t record;
    int held;
    int passed;
    int judged;
    int lost;
    held = 0;
    passed = 0;
    judged = 0;
    lost = 0;
    foreach (model.offers[key]) begin
      real first_word;
      real last_word;
      record = model.offers[key];
      first_word = record.offered_at + RX_PERIOD / 2.0;
      last_word = tail_last_word(record);
      if (first_word <= released_at && last_word >= asserted_at) begin
        held++;
        if (record.delivered) begin
          passed++;
          if (passed <= 4)
            fail($sformatf("rxphase: %s: flit %08h of port %0d, its words sampled from %0.3f to %0.3f ns, in the core reset, left output %0d",
                           what, tag_of(record.flit), record.src, first_word, last_word, record.out));
        end
      end else if (first_word >= first_from && last_word + tail_bound() < judge_to && crc_ok(record.flit)) begin
        judged++;
        if (!record.delivered) begin
          lost++;
          if (lost <= 4)
            fail($sformatf("rxphase: %s: flit %08h of port %0d, its first word %0.1f ns after the core reset ended, was never forwarded",
                           what, tag_of(record.flit), record.src, first_word - released_at));
        end
      end
    end
    $display("%0.3f ns: rxphase: %s: %0d flits held words sampled in the core reset, %0d forwarded; %0d of %0d later flits lost",
             $realtime, what, held, passed, lost, judged);
  endtask

  task automatic run_rxphase();
    int target [PORTS];
    logic [31:0] slips_before [PORTS];
    logic [31:0] slips [PORTS];
    logic [31:0] status;
    real asserted_at [4];
    real released_at [4];
    real resumed_at [2];
    real settle;

    watchdog_ns = 9000.0 + 14.0 * real'(ALIGN_BOUND) * FLIT_NS;
    settle = real'(ALIGN_BOUND + 24) * FLIT_NS;
    start_up(8'hFF, 1);
    start_permutation(target);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].out_fixed = target[p];
      traffic[p].vc_mask = 4'b1 << (p % VCS);
    end
    phase_resume();
    #(100.0);

    // Case A: one burst of bad flits on the odd ports, which then slip through every phase
    for (int p = 1; p < PORTS; p += 2) begin
      for (int i = 0; i < SLIP_AFTER_BAD; i++) begin
        flit_t flit;
        int bit_index;
        flit = traffic[p].build(target[p], p % VCS, traffic[p].pick_dest());
        bit_index = bench_rng.below(TAG_LSB);
        flit[bit_index] = ~flit[bit_index];
        traffic[p].directed.push_back(flit);
      end
    end
    wait_sent();
    #(settle);
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(counter_addr(p, K_SLIPS), slips[p]);
      slips_before[p] = slips[p];
      if (p % 2 == 1 && slips[p] % 2 != 1)
        fail($sformatf("rxphase: A: port %0d slipped %0d times for %0d bad flits, an odd number is needed",
                       p, slips[p], SLIP_AFTER_BAD));
      if (p % 2 == 0 && slips[p] != 0) fail($sformatf("rxphase: A: port %0d slipped %0d times with no bad flit", p, slips[p]));
    end
    ahb_read(REG_PORT_STATUS, status);
    if (status !== 32'h0000_FFFF) fail($sformatf("rxphase: A: PORT_STATUS %08h before the core reset", status));
    $display("%0.3f ns: rxphase: A: slips before the core reset %0d %0d %0d %0d %0d %0d %0d %0d", $realtime,
             slips[0], slips[1], slips[2], slips[3], slips[4], slips[5], slips[6], slips[7]);

    // Far ends paused through the core reset, then good flits only
    phase_pause();
    #(100.0);
    phase_core_reset(asserted_at[0], released_at[0]);
    #(64.0 * RX_PERIOD);
    resumed_at[0] = $realtime;
    phase_resume();
    #(settle);
    phase_counters("A", slips_before, 1);

    // Case B: core resets under traffic, at two phases of port 0's words
    for (int shot = 1; shot < 3; shot++) begin
      wait_rx_rise(0);
      #(real'(shot) * RX_PERIOD / 3.0 + 0.05);
      phase_core_reset(asserted_at[shot], released_at[shot]);
      #(phase_flush_ns() + settle);
      phase_counters($sformatf("B%0d", shot), slips_before, 0);
    end

    // Case C: far ends pause partway through a flit inside a core reset and resume after the flush
    resumed_at[1] = $realtime + core_reset_ns() + phase_flush_ns();
    fork
      phase_core_reset(asserted_at[3], released_at[3]);
      phase_split_pause(resumed_at[1]);
    join
    #(phase_flush_ns() + settle);
    phase_counters("C", slips_before, 0);

    // Judge the streams once drained
    phase_pause();
    #(300.0);
    phase_stream("A", asserted_at[0], released_at[0], resumed_at[0], asserted_at[1]);
    phase_stream("B1", asserted_at[1], released_at[1], released_at[1] + phase_flush_ns(), asserted_at[2]);
    phase_stream("B2", asserted_at[2], released_at[2], released_at[2] + phase_flush_ns(), asserted_at[3]);
    // Below FLIT_W 256 the flit that shares an entry with the held one is discarded with it, and
    // it starts in the first word after the pause, so judging begins three words later
    phase_stream("C", asserted_at[3], released_at[3], resumed_at[1] + 3.0 * RX_PERIOD, $realtime);
  endtask

  task automatic run_spacing();
    int dests [PORTS];
    logic [7:0] links;
    links = 8'h7F;
    start_up(links, 1);
    for (int p = 0; p < 7; p++) begin
      dests[p] = ((p + 1) << 3) | p;
      write_entry(dests[p], random_label(p), random_label((p + 3) % 7));
    end

    // Pace the senders evenly a little above one flit per core cycle, so that ingress reads
    // back to back while rx_fifo fills only slowly
    for (int p = 0; p < 7; p++) traffic[p].pace = 1.05 * real'(FLIT_W) * RX_PERIOD / (real'(WORD_W) * core_period);
    #(40.0);

    // Fallback flit, fillers, then flits of the same VC to the same output. Data flits of
    // another VC lead in, so that a backlog forms, and pad the burst to whole word groups.
    for (int spacing = 1; spacing <= 9; spacing++) begin
      for (int filler = 0; filler < 2; filler++) begin
        int vc;
        int other_vc;
        int length;
        vc = (spacing + filler) % VCS;
        other_vc = (vc + 1) % VCS;
        for (int p = 0; p < 7; p++) begin
          length = 0;
          for (int i = 0; i < 3; i++) begin
            traffic[p].directed.push_back(traffic[p].build((p + 1) % 7, other_vc, bench_rng.below(1 << DEST_W)));
            length++;
          end
          traffic[p].directed.push_back(traffic[p].build(7, vc, dests[p]));
          length++;
          for (int i = 1; i < spacing; i++) begin
            if (filler == 0) traffic[p].directed.push_back(idle_flit());
            else traffic[p].directed.push_back(traffic[p].build((p + 1) % 7, other_vc, bench_rng.below(1 << DEST_W)));
            length++;
          end
          do begin
            traffic[p].directed.push_back(traffic[p].build(p, vc, bench_rng.below(1 << DEST_W)));
            length++;
          end while (length % GROUP_FLITS != 0);
        end
        wait_sent();
        #(30.0 * core_period);
      end
    end
    $display("%0.3f ns: spacing: fallback flits followed at 1 to 9 cycles", $realtime);
    check_accounts("spacing", ALLOW_RX_FULL, 0);
  endtask

  // An access in the first hclk cycle after hresetn rises, with an hresetn pulse
  // at a chosen cycle of a write in progress
  task automatic hresetn_during_write(input int cycle, input logic [7:0] value, input logic [7:0] earlier);
    logic [31:0] data;
    logic [31:0] again;
    int resp;
    fork
      begin
        logic [31:0] unused;
        int write_resp;
        force_up = value;
        model.note_mask($realtime, effective_mask());
        u_ahb.transfer(1'b1, REG_FORCE_UP, 3'd2, 32'(value), unused, write_resp);
      end
      begin
        @(posedge hclk);
        repeat (cycle + 1) @(posedge hclk);
        #(0.1);
        hresetn = 1'b0;
      end
    join
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    u_ahb.transfer(1'b0, REG_FORCE_UP, 3'd2, 32'd0, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("resets: read in the first cycle after hresetn answered %s", resp_name(resp)));
    again = data;
    if (data[7:0] !== value && data[7:0] !== earlier) begin
      u_ahb.transfer(1'b0, REG_FORCE_UP, 3'd2, 32'd0, again, resp);
      fail($sformatf("resets: LINK_FORCE_UP reads %02h, then %02h, after hresetn cut a write of %02h over %02h at cycle %0d",
                     data[7:0], again[7:0], value, earlier, cycle));
    end
    force_up = again[7:0];
    model.note_mask($realtime, effective_mask());
  endtask

  // Core reset during a write, and accesses in the first cycle after it ends
  task automatic core_reset_during_write(input int cycle, input logic [7:0] value);
    logic [31:0] data;
    logic [31:0] unused;
    logic [31:0] tx_before;
    int resp;
    int first_resp;
    int write_resp;
    int polls;
    real address_at;
    real asserted_at;
    ahb_read(counter_addr(0, K_TX_FLITS), tx_before);
    fork
      begin
        logic [31:0] ignored;
        force_up = value;
        model.note_mask($realtime, effective_mask());
        u_ahb.transfer(1'b1, REG_FORCE_UP, 3'd2, 32'(value), ignored, write_resp);
        if (write_resp != RESP_OKAY && write_resp != RESP_ERROR)
          fail($sformatf("resets: write cut by a core reset answered %s", resp_name(write_resp)));
      end
      begin
        @(negedge hclk);
        @(posedge hclk);
        address_at = $realtime;
        repeat (cycle) @(posedge hclk);
        #(0.23);
        core_rst_n = 1'b0;
        asserted_at = $realtime;
      end
    join

    // A request needs two core_clk edges to reach the register block, so a reset asserted
    // sooner after the address phase finds the write unserved, and it must end with ERROR
    if (asserted_at - address_at < 2.0 * core_period) begin
      if (inject == "cut_write") write_resp = (write_resp == RESP_ERROR) ? RESP_OKAY : RESP_ERROR;
      if (write_resp != RESP_ERROR)
        fail($sformatf("resets: write cut by a core reset %0.2f ns after its address phase answered %s, expected ERROR",
                       asserted_at - address_at, resp_name(write_resp)));
    end
    force_up = '0;
    force_down = '0;
    model.note_mask($realtime, effective_mask());
    for (int p = 0; p < PORTS; p++) begin
      input_disturbed[p] = 1;
      output_disturbed[p] = 1;
      for (int k = 0; k < COUNTERS; k++) counter_base[p][k] = '0;
    end

    // Refused while the core is in reset
    #(40.0);
    ahb_expect_error(0, REG_ID, 3'd2);
    ahb_expect_error(1, REG_FORCE_UP, 3'd2);
    #(max_real(0.0, asserted_at + core_reset_ns() - $realtime));

    // First cycle after the release: either answer, with the matching effect
    @(negedge hclk);
    #(0.2);
    core_rst_n = 1'b1;
    note_discard(-1, asserted_at, $realtime);
    if (cycle % 2 == 0) begin
      u_ahb.transfer(1'b1, REG_FORCE_UP, 3'd2, 32'h0000_0002, unused, first_resp, 1'b1);
    end else begin
      u_ahb.transfer(1'b0, REG_ID, 3'd2, 32'd0, data, first_resp, 1'b1);
      if (first_resp == RESP_OKAY && data !== ID_VALUE)
        fail($sformatf("resets: ID read right after a core reset gave %08h", data));
    end
    if (first_resp != RESP_OKAY && first_resp != RESP_ERROR)
      fail($sformatf("resets: access right after a core reset answered %s", resp_name(first_resp)));
    polls = 0;
    do begin
      u_ahb.transfer(1'b0, REG_FORCE_UP, 3'd2, 32'd0, data, resp);
      polls++;
    end while (resp == RESP_ERROR && polls < 40);
    if (resp != RESP_OKAY) fail("resets: register block never left the core reset");
    if (cycle % 2 == 0) begin
      if (first_resp == RESP_OKAY && data !== 32'h2)
        fail($sformatf("resets: write answered OKAY after a core reset had no effect (%08h)", data));
      if (first_resp == RESP_ERROR && data !== 32'h0)
        fail($sformatf("resets: write answered ERROR after a core reset took effect (%08h)", data));
    end else if (data !== 32'h0) begin
      fail($sformatf("resets: LINK_FORCE_UP reads %08h after a core reset", data));
    end
    ahb_read(counter_addr(0, K_TX_FLITS), unused);
    if (unused >= tx_before) fail($sformatf("resets: TX_FLITS of port 0 went from %0d to %0d over a core reset", tx_before, unused));
    $display("%0.3f ns: resets: core reset at cycle %0d of a write, which answered %s, first access after it answered %s",
             $realtime, cycle, resp_name(write_resp), resp_name(first_resp));
    force_up = data[7:0];
    model.note_mask($realtime, effective_mask());
  endtask

  task automatic run_resets();
    int dests [$];
    logic [7:0] links;
    real started;
    real asserted_at;
    real realign;
    real slow_realign;
    // Every link stays up through the resets, so that table lookups cause no receive FIFO
    // drops that a core reset would then erase from the counters
    links = 8'hFF & ~8'h10;
    start_up(8'hFF);
    for (int bank = 0; bank < 8; bank++) begin
      dests.push_back((bench_rng.below(256) << 3) | bank);
      write_entry(dests[bank], random_label(4), random_label((bank + 5) % 8 == 4 ? 0 : (bank + 5) % 8));
    end
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = NARROW;
      traffic[p].load = 0.3;
      traffic[p].dest_pool = dests;
    end
    started = $realtime;
    realign = real'(ALIGN_BOUND + 24) * FLIT_NS;
    #(150.0);

    // Each receive reset alone at its minimum length, asserted at a swept time after a word
    for (int p = 0; p < PORTS; p++) begin
      wait_rx_rise(p);
      #(real'(p) * 3.0 * RX_PERIOD / 8.0 + 0.05);
      rx_rst_n[p] = 1'b0;
      asserted_at = $realtime;
      input_disturbed[p] = 1;
      #(rx_reset_ns());
      rx_rst_n[p] = 1'b1;
      note_loss(p, asserted_at - max_real(32.0 * FLIT_NS, 60.0), $realtime + realign);
      note_rx_reset(p, asserted_at, $realtime);
      note_discard(p, asserted_at, $realtime);
      $display("%0.3f ns: resets: receive reset of port %0d", $realtime, p);
      #(40.0);
    end
    #(realign);

    // Receive resets far shorter than the flush handshake, which must still complete it. The
    // core clock slows to 2.5 ns meanwhile, so that the acknowledge returns well after the
    // reset has ended, and evenly paced words bring three flits for every four slow cycles.
    core_period = 2.5;
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = 0;
      traffic[p].pace = 0.75 * RX_PERIOD * real'(FLIT_W) / (real'(WORD_W) * core_period);
    end
    slow_realign = real'(ALIGN_BOUND + 24) * core_period / 0.75;
    traffic[0].load = 1.0;
    #(100.0);

    // Each port takes its short resets in pairs while it sends data flits only, and its sender
    // pauses around each reset and restarts on a flit boundary. A flush that ended with the
    // reset instead of the handshake would clear only the read pointer, and the port would send
    // delivered entries again unless the write pointer stood at zero; the entries written
    // between the two resets keep it off zero at one of them.
    for (int pulse = 0; pulse < 4 * PORTS; pulse++) begin
      int p;
      p = pulse % PORTS;
      if (pulse + 1 < 4 * PORTS) traffic[(pulse + 1) % PORTS].load = 1.0;
      for (int pair = 0; pair < 2; pair++) begin
        pause_sender(p, SHORT_DRAIN_NS + SHORT_AFTER_NS + RX_PERIOD);
        #(SHORT_DRAIN_NS);
        wait_rx_rise(p);
        #(real'(pulse) * RX_PERIOD / real'(4 * PORTS) + 0.05);
        rx_rst_n[p] = 1'b0;
        asserted_at = $realtime;
        input_disturbed[p] = 1;
        #(0.25);
        rx_rst_n[p] = 1'b1;
        note_loss(p, asserted_at - 100.0, $realtime + slow_realign);
        note_rx_reset(p, asserted_at, $realtime);
        note_discard(p, asserted_at, $realtime);
        $display("%0.3f ns: resets: %0.2f ns receive reset of port %0d, %0d of a pair", $realtime,
                 $realtime - asserted_at, p, pair + 1);
        #(SHORT_AFTER_NS + SHORT_DATA_NS);
      end
      traffic[p].load = 0.3;
    end

    // Transmit resets just as short, asserted at a swept time after a tx_clk edge
    for (int pulse = 0; pulse < 8; pulse++) begin
      @(posedge tx_clk);
      #(real'(pulse) * TX_PERIOD / 8.0 + 0.05);
      tx_rst_n = 1'b0;
      asserted_at = $realtime;
      for (int p = 0; p < PORTS; p++) output_disturbed[p] = 1;
      #(0.25);
      tx_rst_n = 1'b1;
      note_loss(-1, asserted_at - 100.0, $realtime + 100.0);
      $display("%0.3f ns: resets: %0.2f ns transmit reset", $realtime, $realtime - asserted_at);
      #(60.0);
    end
    #(slow_realign);
    core_period = period_ns;
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = NARROW;
      traffic[p].pace = 1.0;
    end

    // Transmit reset alone
    @(posedge core_clk);
    #(0.3);
    tx_rst_n = 1'b0;
    asserted_at = $realtime;
    for (int p = 0; p < PORTS; p++) output_disturbed[p] = 1;
    #(tx_reset_ns());
    tx_rst_n = 1'b1;
    note_loss(-1, asserted_at - 100.0, $realtime + 20.0);
    $display("%0.3f ns: resets: transmit reset", $realtime);
    #(100.0);

    // hresetn at each cycle of a write, from three phases of core_clk against hclk
    for (int shift = 0; shift < 3; shift++) begin
      #(real'(shift) * core_period / 3.0 + 0.07);
      for (int cycle = 0; cycle < 10; cycle++) begin
        logic [7:0] earlier;
        earlier = force_up;
        hresetn_during_write(cycle, 8'(1 << ((cycle + shift) % 4)) | 8'h01, earlier);
      end
    end
    $display("%0.3f ns: resets: hresetn during writes", $realtime);

    // Core reset at each cycle of a write
    for (int cycle = 0; cycle < 8; cycle++) begin
      asserted_at = $realtime;
      core_reset_during_write(cycle, 8'h20 | 8'(cycle));
      note_loss(-1, asserted_at - 100.0, $realtime + realign);
      #(realign);
    end
    write_force(0, 8'h00);

    // Every reset together at the longest minimum length
    #(50.0);
    asserted_at = $realtime;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b0;
    force_up = '0;
    force_down = '0;
    model.note_mask($realtime, effective_mask());
    #(core_reset_ns());
    @(posedge hclk);
    #(0.1);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b1;
    for (int p = 0; p < PORTS; p++) for (int k = 0; k < COUNTERS; k++) counter_base[p][k] = '0;
    note_loss(-1, asserted_at - 100.0, $realtime + realign);
    note_discard(-1, asserted_at, $realtime);
    $display("%0.3f ns: resets: every reset together", $realtime);
    #(realign + 100.0);

    // A clean interval after the last reset, with lookups in the table that the resets kept
    check_losses("resets", started, $realtime);
    check_stale("resets");
    check_discarded("resets");
    check_accounts("resets (interval with resets)", ALLOW_RX_FULL | ALLOW_VC_FULL | ALLOW_TX_FLUSH, 1 << 20);
    set_links(links);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].load = 0.3;
      traffic[p].dest_pool = dests;
    end
    #(400.0);
    check_accounts("resets", ALLOW_NARROW, 0);
  endtask

  // Mean delivered flits per output and core cycle over a window
  task automatic measure(input int cycles, output real mean);
    longint earlier [PORTS];
    longint total;
    @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) earlier[p] = traffic[p].received;
    repeat (cycles) @(posedge core_clk);
    total = 0;
    for (int p = 0; p < PORTS; p++) total += traffic[p].received - earlier[p];
    mean = real'(total) / real'(PORTS) / real'(cycles);
  endtask

  task automatic start_permutation(ref int target [PORTS]);
    for (int p = 0; p < PORTS; p++) target[p] = p;
    for (int p = PORTS - 1; p > 0; p--) begin
      int j;
      int swap;
      j = bench_rng.below(p + 1);
      swap = target[p];
      target[p] = target[j];
      target[j] = swap;
    end
  endtask

  task automatic run_saturation();
    int target [PORTS];
    real mean;
    int flush_cut;
    start_up(8'hFF, 1);
    start_permutation(target);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].silent = 1;
      traffic[p].out_fixed = target[p];
      traffic[p].burst_left = 1 << 30;
    end
    $display("%0.3f ns: saturation: permutation %0d %0d %0d %0d %0d %0d %0d %0d at core_clk %0.2f ns", $realtime,
             target[0], target[1], target[2], target[3], target[4], target[5], target[6], target[7], core_period);
    repeat (300) @(posedge core_clk);
    measure(2400, mean);
    $display("FIGURE port_flits_per_cycle %0.3f", mean);
    if (mean < 0.995) fail($sformatf("saturation: %0.3f flits per port and cycle, below 0.995", mean));
    check_accounts("saturation", ALLOW_RX_FULL, 0);

    // Transmit resets under saturation, 9/8 core cycles apart, so that they meet the
    // grant-to-write window at a new phase each time
    for (int p = 0; p < PORTS; p++) traffic[p].burst_left = 1 << 30;
    repeat (100) @(posedge core_clk);
    for (int step = 0; step < 12; step++) begin
      @(posedge core_clk);
      #(real'(step) * core_period * 9.0 / 8.0 + 0.01);
      tx_rst_n = 1'b0;
      #(tx_reset_ns());
      tx_rst_n = 1'b1;
      repeat (60) @(posedge core_clk);
      measure(320, mean);
      $display("%0.3f ns: saturation: %0.3f flits per port and cycle after transmit reset %0d", $realtime, mean, step);
      if (mean < 0.99) fail($sformatf("saturation: %0.3f flits per port and cycle after a transmit reset", mean));
    end
    check_accounts("transmit resets", ALLOW_RX_FULL | ALLOW_VC_FULL | ALLOW_TX_FLUSH, 12 * PORTS * (TX_CREDITS + 4));

    // Every output took a grant in every cycle, so each reset found flits in flight to it
    for (int o = 0; o < PORTS; o++) begin
      longint least;
      least = (inject == "tx_flush") ? 1000 : 12;
      if (counter_delta[o][K_DROP_TX_FLUSH] < least)
        fail($sformatf("transmit resets: output %0d counted %0d transmit flush drops over 12 resets under saturation",
                       o, counter_delta[o][K_DROP_TX_FLUSH]));
    end

    // A core reset while the flits granted before a transmit reset are dropped at the transmit
    // FIFOs. From its second core_clk edge every partition's counter pulses read 0
    // (tb/checkers/partition_checker.sv), and the counters start again from zero.
    if (!$value$plusargs("flush_cut=%d", flush_cut)) flush_cut = 7;
    for (int p = 0; p < PORTS; p++) traffic[p].burst_left = 1 << 30;
    repeat (100) @(posedge core_clk);
    #(0.01);
    tx_rst_n = 1'b0;
    repeat (flush_cut) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b0;
    #(core_reset_ns());
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    for (int p = 0; p < PORTS; p++) traffic[p].burst_left = 0;
    repeat (200) @(posedge core_clk);
    for (int p = 0; p < PORTS; p++) begin
      logic [31:0] flushed;
      ahb_read(counter_addr(p, K_DROP_TX_FLUSH), flushed);
      if (flushed != 0) fail($sformatf("core reset in a transmit flush: DROP_TX_FLUSH of port %0d reads %0d after it", p, flushed));
    end
    $display("%0.3f ns: saturation: core reset %0d core cycles into a transmit flush under saturation", $realtime, flush_cut);
  endtask

  task automatic run_workload();
    int target [PORTS];
    longint earlier [PORTS];
    real start;
    real span;
    start_up(8'hFF);
    start_permutation(target);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].load = 1.0;
      traffic[p].gap = 1.0 / 32.0;
      traffic[p].out_fixed = target[p];
    end
    $display("%0.3f ns: workload: line rate on every port, new permutation every 250 ns", $realtime);
    #(300.0);
    start = $realtime;
    for (int p = 0; p < PORTS; p++) earlier[p] = traffic[p].received;
    for (int epoch = 0; epoch < 10; epoch++) begin
      #(250.0);
      start_permutation(target);
      for (int p = 0; p < PORTS; p++) traffic[p].out_fixed = target[p];
    end
    span = $realtime - start;
    for (int p = 0; p < PORTS; p++) begin
      $display("workload: output %0d delivered %0.1f Gb/s", p,
               real'(traffic[p].received - earlier[p]) * real'(FLIT_W) / span);
    end
    check_accounts("workload", ALLOW_NONE, 0);
  endtask

  //--------------------------------------------------------------------------
  // Fallback throughput at line rate

  logic [31:0] fallrate_rx_full [PORTS];

  // Flits that an output may trail its input by: those that the line brings in a fallback's
  // 7 cycles, a crossing cycle of core_clk and a word and a crossing cycle at either side
  function automatic int fallrate_slack();
    return int'($ceil((8.0 * core_period + 2.0 * RX_PERIOD + 2.0 * TX_PERIOD) / FLIT_NS)) + 1;
  endfunction

  // Data flits back to back from every port whose output is up, each to its own output. A
  // fallback flit names the down link as hop 0 and dest 100 + p, whose entry leads to that
  // same output: every eighth flit when spaced is set, else each flit with chance share.
  task automatic fallrate_phase(input string phase, ref int target [PORTS], input int down,
                                input real share, input bit spaced, input int flits);
    longint offered [PORTS];
    longint fallback [PORTS];
    longint delivered [PORTS];
    longint window_in [PORTS];
    longint window_out [PORTS];
    real first [PORTS];
    real last [PORTS];
    real start;
    longint rx_full_rise [PORTS];
    longint lost;
    longint total;
    int worst_lost;
    int worst_behind;
    int behind;
    logic [31:0] rx_full;
    offer_t record;

    // Queue the flits of each port
    start = $realtime;
    for (int p = 0; p < PORTS; p++) begin
      offered[p] = 0;
      fallback[p] = 0;
      delivered[p] = 0;
      window_in[p] = 0;
      window_out[p] = 0;
      first[p] = 1.0e18;
      last[p] = 0.0;
      if (target[p] == down) continue;
      for (int i = 0; i < flits; i++) begin
        if (spaced ? (i % 8 == 7) : traffic[p].rng.chance(share))
          traffic[p].directed.push_back(traffic[p].build(down, traffic[p].pick_vc(), 100 + p));
        else
          traffic[p].directed.push_back(traffic[p].build(target[p], traffic[p].pick_vc(), traffic[p].pick_dest()));
      end
    end
    $display("%0.3f ns: fallrate %s: %0d flits from each of 7 ports at line rate", $realtime, phase, flits);
    drain();

    // Tally the phase's flits per input
    foreach (model.offers[key]) begin
      record = model.offers[key];
      if (record.offered_at < start) continue;
      offered[record.src]++;
      if (hop0_of(label_of(record.flit)) == 4'(down)) fallback[record.src]++;
      if (record.delivered) delivered[record.src]++;
      if (record.offered_at < first[record.src]) first[record.src] = record.offered_at;
      if (record.offered_at > last[record.src]) last[record.src] = record.offered_at;
    end

    // Compare each output with its input over the last three quarters of the input's flits
    foreach (model.offers[key]) begin
      real from;
      int p;
      record = model.offers[key];
      p = record.src;
      if (record.offered_at < start) continue;
      from = first[p] + (last[p] - first[p]) / 4.0;
      if (record.offered_at >= from) window_in[p]++;
      if (record.delivered && record.delivered_at >= from && record.delivered_at <= last[p]) window_out[p]++;
    end

    // Report each input, and fail once for the worst
    lost = 0;
    total = 0;
    worst_lost = -1;
    worst_behind = -1;
    behind = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (target[p] == down) continue;
      ahb_read(counter_addr(p, K_DROP_RX_FULL), rx_full);
      rx_full_rise[p] = longint'(rx_full - fallrate_rx_full[p]);
      fallrate_rx_full[p] = rx_full;
      $display("%0.3f ns: fallrate %s: input %0d to output %0d offered %0d (%0d by the table), delivered %0d, DROP_RX_FULL +%0d; the output took %0d of the %0d flits offered over %0.1f ns",
               $realtime, phase, p, target[p], offered[p], fallback[p], delivered[p], rx_full_rise[p],
               window_out[p], window_in[p], 0.75 * (last[p] - first[p]));
      total += offered[p];
      lost += offered[p] - delivered[p];
      if (offered[p] != delivered[p] && (worst_lost < 0 || offered[p] - delivered[p] > offered[worst_lost] - delivered[worst_lost]))
        worst_lost = p;
      if (window_out[p] + longint'(fallrate_slack()) < window_in[p]) begin
        behind++;
        if (worst_behind < 0 || window_in[p] - window_out[p] > window_in[worst_behind] - window_out[worst_behind])
          worst_behind = p;
      end
    end
    $display("%0.3f ns: fallrate %s: %0d of %0d flits lost", $realtime, phase, lost, total);
    if (worst_lost >= 0)
      fail($sformatf("fallrate %s: %0d of %0d flits lost; input %0d lost %0d of %0d (%0d by the table), DROP_RX_FULL +%0d",
                     phase, lost, total, worst_lost, offered[worst_lost] - delivered[worst_lost], offered[worst_lost],
                     fallback[worst_lost], rx_full_rise[worst_lost]));
    if (worst_behind >= 0)
      fail($sformatf("fallrate %s: %0d outputs fell behind their inputs; output %0d took %0d flits while input %0d offered %0d, more than %0d behind",
                     phase, behind, target[worst_behind], window_out[worst_behind], worst_behind, window_in[worst_behind],
                     fallrate_slack()));
  endtask

  // Every port at line rate to its own output of a permutation, with one output's link held
  // down by LINK_FORCE_DOWN. The port that sends to that output has no free output to fall
  // back to, so its far end sends idle flits only. Every other port p falls back through
  // entry 100 + p, which lies in a bank of its own.
  task automatic run_fallrate();
    int target [PORTS];
    int down;
    int alone;

    // Run at the functional clocks whatever +period_ns gives
    core_period = 0.85;
    watchdog_ns = 6000.0 + 3000.0 * FLIT_NS;
    start_up(8'hFF);
    start_permutation(target);
    down = bench_rng.below(PORTS);
    alone = 0;
    for (int p = 0; p < PORTS; p++) begin
      fallrate_rx_full[p] = '0;
      if (target[p] == down) alone = p;
      else write_entry(100 + p, random_label(target[p]), random_label(target[p]));
    end
    write_force(1, 8'h1 << down);
    #(model.margin + 20.0);
    $display("%0.3f ns: fallrate: permutation %0d %0d %0d %0d %0d %0d %0d %0d, link %0d down, port %0d idle, core_clk %0.2f ns, %0.3f flits per core cycle at line rate",
             $realtime, target[0], target[1], target[2], target[3], target[4], target[5], target[6], target[7],
             down, alone, core_period, core_period / FLIT_NS);

    fallrate_phase("every eighth", target, down, 0.125, 1, 800);
    fallrate_phase("random quarter", target, down, 0.25, 0, 400);
    fallrate_phase("all by the table", target, down, 1.0, 0, 400);
    check_accounts("fallrate", ALLOW_NONE, 0);
  endtask

  //--------------------------------------------------------------------------
  // Label choices kept in the choice queue

  localparam int QUEUED_BANK = 7;
  localparam int QUEUED_AFTER = 6;
  localparam int QUEUED_KINDS = 3;
  localparam string QUEUED_PATTERNS [5] = '{"DTTTTT", "DDTTTT", "DDDTTT", "DTDTDT", "TDDDTT"};

  // Deepest choice queue of a group, from the specification: the flits behind the last lead are
  // in the hold queue when its choice is made, their lookups come back one per cycle in order,
  // and the head leaves in every cycle
  function automatic int queued_depth(input string pattern);
    int tables;
    int answered;
    int kept;
    int deepest;
    tables = 0;
    for (int i = 0; i < pattern.len(); i++) if (pattern[i] == "T") tables++;
    answered = 0;
    kept = 0;
    deepest = 0;
    for (int i = 0; i < pattern.len(); i++) begin
      bit answer;
      answer = (answered < tables);
      if (answer) answered++;
      if (pattern[i] == "D") begin
        if (answer) kept++;
      end else if (kept > 0) begin
        if (!answer) kept--;
      end
      if (kept > deepest) deepest = kept;
    end
    return deepest;
  endfunction

  // Longest time from the offer of a fallback flit that meets no other flit to its delivery. It is
  // the interface's latency bound plus 6 cycles for the lookup, widened by the half cycles in which
  // the sender and receiver sample and by the words that the flit spans.
  function automatic real queued_fallback_bound();
    return (0.5 + $ceil(real'(FLIT_W) / real'(WORD_W)) + 3.0) * RX_PERIOD + 23.0 * core_period + 5.5 * TX_PERIOD;
  endfunction

  // Entries of one link mask: for every up output, one entry for each way of reaching it
  // (label0 up, label0 invalid, label0 down), and one entry without a label. An entry of the
  // earlier mask whose label0 is up or invalid still reaches its output and is kept.
  task automatic queued_entries(input int down, input int earlier, input int first_row,
                                ref int reach [PORTS][QUEUED_KINDS], ref int none);
    int row;
    int bank;
    row = first_row;
    for (int out = 0; out < PORTS; out++) begin
      if (out == down) continue;
      for (int kind = 0; kind < QUEUED_KINDS; kind++) begin
        if (earlier >= 0 && out != earlier && kind < 2) continue;
        bank = bench_rng.below(PORTS - 1);
        reach[out][kind] = (row << 3) | bank;
        case (kind)
          0: write_entry(reach[out][kind], random_label(out), random_label(bench_rng.below(PORTS)));
          1: write_entry(reach[out][kind], random_label(8 + bench_rng.below(8)), random_label(out));
          default: write_entry(reach[out][kind], random_label(down), random_label(out));
        endcase
        row++;
      end
    end
    none = (row << 3) | bench_rng.below(PORTS - 1);
    write_entry(none, random_label(8 + bench_rng.below(8)), random_label(down));
  endtask

  // One subject port sends leads, lookups to the bank that the other ports keep busy, and then
  // a pattern of direct and table flits. Each lead after the first waits for the other seven
  // ports, so the pattern's flits are queued behind the last lead when its choice comes, and
  // their own lookups, in free banks, come back one per cycle after it.
  task automatic run_queued();
    int downs [2];
    int subject;
    int pattern;
    int leads;
    int busy_lookups;
    int lead_dest [PORTS];
    int busy_dest;
    int reach [PORTS][QUEUED_KINDS];
    int none;
    int outs [$];
    int lead_key [$];
    int last_key [$];
    int group_pattern [$];
    int held [4];
    int judged [4];
    real per_flit;
    real bound;
    flit_t flit;

    core_period = 0.85;
    watchdog_ns = 20000.0;

    // Enough leads for the pattern to arrive during the waits at every width
    per_flit = FLIT_NS / core_period;
    leads = 1 + int'($ceil((real'(QUEUED_AFTER) * per_flit - 2.0) / (8.0 - per_flit)));
    busy_lookups = leads + 4;
    downs[0] = bench_rng.below(PORTS);
    downs[1] = (downs[0] + 1 + bench_rng.below(PORTS - 1)) % PORTS;

    start_up(8'hFF & ~(8'h1 << downs[0]), 1);
    $display("%0.3f ns: queued: %0d leads and %0d lookups from each other port to bank %0d, links %0d then %0d down",
             $realtime, leads, busy_lookups, QUEUED_BANK, downs[0], downs[1]);

    // Write the leads' and the other ports' entries, all in the busy bank
    busy_dest = QUEUED_BANK;
    write_entry(busy_dest, random_label(8 + bench_rng.below(8)), random_label(8 + bench_rng.below(8)));
    for (int out = 0; out < PORTS; out++) begin
      lead_dest[out] = ((1 + out) << 3) | QUEUED_BANK;
      write_entry(lead_dest[out], random_label(out), random_label(out));
    end

    for (int half = 0; half < 2; half++) begin
      int down;
      down = downs[half];
      if (half == 1) begin
        set_links(8'hFF & ~(8'h1 << down));
        #(model.margin + 20.0);
      end
      queued_entries(down, (half == 1) ? downs[0] : -1, 16 + 32 * half, reach, none);
      $display("%0.3f ns: queued: link %0d down, 20 groups", $realtime, down);

      for (int round = 0; round < 20; round++) begin
        int lead_out;

        // Spread every pattern over the subjects
        subject = (20 * half + round) % PORTS;
        pattern = ((20 * half + round) / PORTS + subject) % $size(QUEUED_PATTERNS);

        // Give the leads one output and the pattern's flits the other up outputs, one each
        outs.delete();
        for (int out = 0; out < PORTS; out++) if (out != down) outs.push_back(out);
        for (int i = outs.size() - 1; i > 0; i--) begin
          int j;
          int swap;
          j = bench_rng.below(i + 1);
          swap = outs[i];
          outs[i] = outs[j];
          outs[j] = swap;
        end
        lead_out = outs.pop_front();

        // Busy the bank from every other port
        for (int p = 0; p < PORTS; p++) begin
          if (p == subject) continue;
          repeat (busy_lookups) traffic[p].directed.push_back(traffic[p].build(down, traffic[p].pick_vc(), busy_dest));
        end

        // Queue the subject's leads behind the other ports' first lookups, then its pattern
        repeat (2) traffic[subject].directed.push_back(idle_flit());
        for (int i = 0; i < leads; i++) begin
          flit = traffic[subject].build(down, traffic[subject].pick_vc(), lead_dest[lead_out]);
          traffic[subject].directed.push_back(flit);
        end
        lead_key.push_back(int'(tag_of(flit)));
        for (int i = 0; i < QUEUED_AFTER; i++) begin
          int out;
          int dest;
          out = outs[i];
          // A direct flit names the lead entry of its own output, so that its fate is the same
          // under the other half's mask
          if (QUEUED_PATTERNS[pattern][i] == "D") begin
            flit = traffic[subject].build(out, traffic[subject].pick_vc(), lead_dest[out]);
          end else begin
            dest = traffic[subject].rng.chance(0.1) ? none : reach[out][bench_rng.below(QUEUED_KINDS)];
            flit = traffic[subject].build(down, traffic[subject].pick_vc(), dest);
          end
          traffic[subject].directed.push_back(flit);
        end
        last_key.push_back(int'(tag_of(flit)));
        group_pattern.push_back(pattern);

        wait_sent();
        #(real'(8 * busy_lookups + 8) * core_period);
      end
    end
    check_accounts("queued", ALLOW_NONE, 0);

    // A group is held when its last lead left its output a fallback bound after the group's last
    // flit was offered, so that the lead's choice came after that flit was accepted. The bound is
    // given at FLIT_W 192 only.
    bound = queued_fallback_bound() - 2.0 * core_period;
    foreach (held[d]) begin
      held[d] = 0;
      judged[d] = 0;
    end
    foreach (lead_key[g]) begin
      offer_t lead;
      offer_t last;
      int depth;
      lead = model.offers[lead_key[g]];
      last = model.offers[last_key[g]];
      depth = queued_depth(QUEUED_PATTERNS[group_pattern[g]]);
      judged[depth]++;
      if (lead.delivered && lead.delivered_at - last.offered_at >= bound) held[depth]++;
    end
    if (FLIT_W != 192) begin
      $display("%0.3f ns: queued: groups not judged at FLIT_W %0d", $realtime, FLIT_W);
      return;
    end
    for (int depth = 1; depth < 4; depth++) begin
      $display("%0.3f ns: queued: %0d of %0d groups held with up to %0d choices queued", $realtime, held[depth],
               judged[depth], depth);
      if (held[depth] == 0)
        fail($sformatf("queued: no group held its flits behind a bank wait with %0d choices queued", depth));
    end
  endtask

  //--------------------------------------------------------------------------
  // AHB-Lite transfers met by a core reset

  localparam logic [15:0] REG_UNMAPPED = 16'h0020;

  // Form of a data phase, sampled a quarter cycle after each rising edge of hclk from the end
  // of the address phase: OKAY, or ERROR in a wait cycle followed by ERROR in the ready cycle
  task automatic watch_response(output string form);
    bit error_wait;
    error_wait = 0;
    form = "no response";
    for (int cycle = 0; cycle < 400; cycle++) begin
      #(HCLK_PERIOD / 4.0);
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        form = "an unknown response";
        return;
      end
      if (ahb_hreadyout) begin
        if (ahb_hresp) form = error_wait ? "ERROR" : "a one-cycle ERROR";
        else form = error_wait ? "an ERROR without its ready cycle" : "OKAY";
        return;
      end
      if (error_wait) begin
        form = "an ERROR without its ready cycle";
        return;
      end
      error_wait = ahb_hresp;
      @(posedge hclk);
    end
  endtask

  // One transfer alone on the bus, with core_rst_n asserted for its minimum length offset hclk
  // cycles after the end of its address phase
  task automatic reset_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                input real offset, output int resp, output string form, output logic [31:0] rdata);
    fork
      u_ahb.transfer(write, addr, 3'd2, wdata, rdata, resp);
      begin
        @(negedge hclk);
        @(posedge hclk);
        fork
          watch_response(form);
          begin
            #(offset * HCLK_PERIOD + 0.01);
            core_rst_n = 1'b0;
            #(core_reset_ns());
            core_rst_n = 1'b1;
          end
        join
      end
    join
  endtask

  // Read addr until the slave serves it again after a core reset
  task automatic read_when_served(input logic [15:0] addr, output logic [31:0] data);
    int resp;
    int polls;
    polls = 0;
    do begin
      u_ahb.transfer(1'b0, addr, 3'd2, 32'd0, data, resp);
      polls++;
    end while (resp == RESP_ERROR && polls < 20);
    if (resp != RESP_OKAY) fail($sformatf("ahbreset: read of %04h after a core reset answered %s", addr, resp_name(resp)));
  endtask

  // Each transfer meets its own core reset, of the minimum length, so the sweep takes about
  // 195 ns a step. Reads and writes take turns along it to keep the run short.
  task automatic run_ahbreset();
    logic [31:0] data;
    string form;
    string kind;
    int resp;
    int wrong;
    int errors;
    real offset;
    real wrong_from;
    real wrong_to;

    core_period = 0.85;
    watchdog_ns = 24000.0;
    start_up(8'hFF, 1);
    $display("%0.3f ns: ahbreset: core_clk %0.2f ns, core resets of %0.2f ns", $realtime, core_period, core_reset_ns());

    // Unmapped transfers at each tenth of a cycle, every one of which must end in ERROR
    wrong = 0;
    wrong_from = -1.0;
    wrong_to = -1.0;
    for (int step = 0; step < 80; step++) begin
      offset = 0.1 * step;
      kind = (step % 2 == 1) ? "write" : "read";
      reset_transfer(step % 2 == 1, REG_UNMAPPED, 32'hFFFF_FFFF, offset, resp, form, data);
      if (form != "ERROR" || resp != RESP_ERROR) begin
        wrong++;
        if (wrong_from < 0.0) wrong_from = offset;
        wrong_to = offset;
        if (wrong <= 8)
          fail($sformatf("ahbreset: %s of %04h with core_rst_n asserted %0.1f hclk cycles after its address phase ended in %s (master: %s), expected ERROR",
                         kind, REG_UNMAPPED, offset, form, resp_name(resp)));
      end
      read_when_served(REG_ID, data);
      if (data !== ID_VALUE) fail($sformatf("ahbreset: ID reads %08h after a core reset", data));
      if (step % 10 == 9)
        $display("%0.3f ns: ahbreset: unmapped transfers up to %0.1f hclk cycles, %0d not ended in ERROR", $realtime, offset, wrong);
    end
    if (wrong > 0)
      fail($sformatf("ahbreset: %0d of 80 unmapped transfers met by a core reset did not end in ERROR, at offsets from %0.1f to %0.1f hclk cycles",
                     wrong, wrong_from, wrong_to));

    // Mapped transfers every half cycle: OKAY with the right data, or ERROR. A write met by the
    // reset leaves LINK_FORCE_UP cleared, since it was served before the reset or not at all.
    wrong = 0;
    errors = 0;
    for (int step = 0; step < 16; step++) begin
      offset = 0.5 * step + 0.25;
      if (step % 2 == 0) begin
        kind = "read of ID";
        reset_transfer(1'b0, REG_ID, 32'd0, offset, resp, form, data);
      end else begin
        kind = "write of LINK_FORCE_UP";
        reset_transfer(1'b1, REG_FORCE_UP, 32'h0000_005A, offset, resp, form, data);
      end
      if (form == "ERROR" && resp == RESP_ERROR) begin
        errors++;
      end else if (form != "OKAY" || resp != RESP_OKAY || (step % 2 == 0 && data !== ID_VALUE)) begin
        wrong++;
        fail($sformatf("ahbreset: %s with core_rst_n asserted %0.2f hclk cycles after its address phase ended in %s (master: %s)%s",
                       kind, offset, form, resp_name(resp), (step % 2 == 0) ? $sformatf(" with %08h", data) : ""));
      end
      if (step % 2 == 0) begin
        read_when_served(REG_ID, data);
        if (data !== ID_VALUE) fail($sformatf("ahbreset: ID reads %08h after a core reset", data));
      end else begin
        read_when_served(REG_FORCE_UP, data);
        if (data !== 32'h0) fail($sformatf("ahbreset: LINK_FORCE_UP reads %08h after a core reset met its write", data));
      end
    end
    $display("%0.3f ns: ahbreset: 16 mapped transfers met by a core reset, %0d ERROR, %0d wrong", $realtime, errors, wrong);
  endtask

  //--------------------------------------------------------------------------
  // Far-end pauses inside a flit after a core or receive reset

  localparam real PAUSE_NS = 600.0;
  localparam int PAUSE_CORE_RESETS = 3;
  localparam int PAUSE_STREAM_FLITS = 32;
  localparam int UNITS_PER_WORD = WORD_W / ALIGN_W;
  localparam int PAUSE_STREAM_W = 2 * WORD_W + FLIT_W;

  // Words taken at pcs_rx_data and the span of each data flit, cut in the far end's phase
  bit pause_watch = 0;
  real pause_word_at [PORTS][$];
  logic [PAUSE_STREAM_W-1:0] pause_stream [PORTS];
  int pause_fill [PORTS];
  int pause_first [PORTS];
  int pause_first_of [int];
  int pause_last_of [int];
  int pause_order_key [PORTS][int];
  int pause_units_at [PORTS];
  int pause_done;

  for (genvar p = 0; p < PORTS; p++) begin : gen_pause_watch
    always @(posedge rx_clk[p]) begin
      if (pause_watch && rx_valid[p] === 1'b1) begin
        int index;
        flit_t flit;
        index = pause_word_at[p].size();
        pause_word_at[p].push_back($realtime);
        if (pause_fill[p] == 0) pause_first[p] = index;
        pause_stream[p][PAUSE_STREAM_W - 1 - pause_fill[p] -: WORD_W] = rx_data[p];
        pause_fill[p] += WORD_W;
        while (pause_fill[p] >= FLIT_W) begin
          flit = pause_stream[p][PAUSE_STREAM_W-1 -: FLIT_W];
          pause_stream[p] = pause_stream[p] << FLIT_W;
          pause_fill[p] -= FLIT_W;
          if (flit[KIND_BIT] === 1'b1) begin
            pause_first_of[int'(tag_of(flit))] = pause_first[p];
            pause_last_of[int'(tag_of(flit))] = index;
          end
          pause_first[p] = (pause_fill[p] > 0) ? index : index + 1;
        end
      end
    end
  end

  // Units of the next flit at the end of a word of this phase
  function automatic int pause_units(input int phase);
    return ((phase + 1) * UNITS_PER_WORD) % PHASES;
  endfunction

  // Whether a word of the flit was taken in [from, to]
  function automatic bit pause_word_in(input int key, input real from, input real to);
    int src;
    src = model.offers[key].src;
    for (int i = pause_first_of[key]; i <= pause_last_of[key]; i++) begin
      if (pause_word_at[src][i] >= from && pause_word_at[src][i] <= to) return 1;
    end
    return 0;
  endfunction

  // Deadline of a flit: the tail run's bound after its last word (3 rx_clk, the rest of a
  // two-flit entry, 15 core_clk and the transmit side's tx_clk cycles), or right behind the
  // flit of its input ahead of it
  function automatic real pause_deadline(input int key);
    offer_t record;
    offer_t ahead;
    real deadline;
    record = model.offers[key];
    deadline = pause_word_at[record.src][pause_last_of[key]] + tail_bound() + 0.001;
    if (pause_order_key[record.src].exists(record.order - 1)) begin
      ahead = model.offers[pause_order_key[record.src][record.order - 1]];
      if (ahead.delivered) deadline = max_real(deadline, ahead.delivered_at + TAIL_BEHIND);
    end
    return deadline;
  endfunction

  // Wait for the next word
  task automatic pause_next_word(input int p);
    do wait_rx_rise(p); while (rx_valid[p] !== 1'b1);
  endtask

  // Hold the words from the one just taken until single_at, send one word, hold for PAUSE_NS
  task automatic pause_hold(input int p, input real single_at);
    real taken_at;
    traffic[p].quiet_words = 1 << 30;
    do wait_rx_rise(p); while ($realtime + RX_PERIOD < single_at - 0.001);
    traffic[p].quiet_words = 0;
    pause_next_word(p);
    traffic[p].quiet_words = 1 << 30;
    taken_at = $realtime;
    do wait_rx_rise(p); while ($realtime + RX_PERIOD < taken_at + PAUSE_NS - 0.001);
    traffic[p].quiet_words = 0;
  endtask

  // Stop every stream on a frame boundary
  task automatic pause_stop();
    for (int p = 0; p < PORTS; p++) begin
      do wait_rx_rise(p); while (traffic[p].word_phase != 0);
      traffic[p].burst_left = 0;
    end
    #(2.0 * RX_PERIOD);
  endtask

  task automatic pause_stream_on();
    for (int p = 0; p < PORTS; p++) traffic[p].burst_left = 1 << 30;
  endtask

  // Judge the flits offered since from on a quiet line. A flit with a word taken from held_from
  // to held_to must not leave, and one with a word taken up to marked_to, when the flush is done
  // at the latest, may be lost. Every other flit must leave by its deadline, except one still
  // in flight at held_from, and RX_FLITS must grow by the flits that left after counted_from.
  task automatic pause_judge(input string what, input real from, input real held_from, input real held_to,
                             input real marked_to, input real counted_from, ref logic [31:0] rx_base [PORTS],
                             ref int lost_at [PORTS]);
    offer_t record;
    real latest;
    int held;
    int held_left;
    int marked;
    int marked_left;
    int judged;
    int lost;
    int late;
    longint left_after [PORTS];
    logic [31:0] rx_flits;
    logic [31:0] grown;
    logic [31:0] bad;
    logic [31:0] status;

    // Wait for the last deadline
    for (int p = 0; p < PORTS; p++) pause_order_key[p].delete();
    foreach (model.offers[key]) pause_order_key[model.offers[key].src][model.offers[key].order] = key;
    foreach (model.offers[key]) begin
      if (!pause_first_of.exists(key) && model.offers[key].offered_at >= from)
        fail($sformatf("rxpause: %s: flit %08h of port %0d was offered but never seen whole at pcs_rx_data", what,
                       key, model.offers[key].src));
    end
    for (int pass = 0; pass < 16; pass++) begin
      latest = 0.0;
      foreach (model.offers[key]) begin
        if (model.offers[key].offered_at >= from && !model.offers[key].delivered && pause_first_of.exists(key))
          latest = max_real(latest, pause_deadline(key));
      end
      if (latest < $realtime) break;
      #(latest - $realtime + 0.01);
    end

    held = 0;
    held_left = 0;
    marked = 0;
    marked_left = 0;
    judged = 0;
    lost = 0;
    late = 0;
    for (int p = 0; p < PORTS; p++) begin
      lost_at[p] = 0;
      left_after[p] = 0;
    end

    // Classify each flit by the words that it holds
    foreach (model.offers[key]) begin
      real first_word;
      real last_word;
      real deadline;
      record = model.offers[key];
      if (record.delivered && record.delivered_at > counted_from) left_after[record.src]++;
      if (record.offered_at < from || !pause_first_of.exists(key)) continue;
      first_word = pause_word_at[record.src][pause_first_of[key]];
      last_word = pause_word_at[record.src][pause_last_of[key]];
      deadline = pause_deadline(key);
      if (pause_word_in(key, held_from, held_to)) begin
        held++;
        if (record.delivered) begin
          held_left++;
          fail($sformatf("rxpause: %s: flit %08h of port %0d, with a word taken in the reset, left output %0d",
                         what, key, record.src, record.out));
        end
      end else if (pause_word_in(key, held_from, marked_to)) begin
        marked++;
        if (record.delivered) marked_left++;
      end else if (!record.delivered && (last_word >= held_from || deadline < held_from)) begin
        judged++;
        lost++;
        lost_at[record.src]++;
        if (lost <= 4)
          fail($sformatf("rxpause: %s: flit %08h of port %0d, its words taken %0.1f to %0.1f ns after the reset ended, was never forwarded",
                         what, key, record.src, first_word - held_to, last_word - held_to));
      end else if (record.delivered) begin
        judged++;
      end
      if (record.delivered && record.delivered_at > deadline) begin
        late++;
        if (late <= 4)
          fail($sformatf("rxpause: %s: flit %08h of port %0d left %0.1f ns after its last word, bound %0.1f ns",
                         what, key, record.src, record.delivered_at - last_word, deadline - last_word));
      end
    end
    $display("%0.3f ns: rxpause: %s: %0d flits with a word in the reset, %0d forwarded; %0d with a word before the flush was done, %0d forwarded; %0d of %0d other flits lost, %0d late",
             $realtime, what, held, held_left, marked, marked_left, lost, judged, late);

    // Read the counters
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(counter_addr(p, K_RX_FLITS), rx_flits);
      ahb_read(counter_addr(p, K_DROP_CRC), bad);
      grown = rx_flits - rx_base[p];
      if (longint'(grown) != left_after[p])
        fail($sformatf("rxpause: %s: RX_FLITS of port %0d grew by %0d, %0d flits were forwarded", what, p, grown,
                       left_after[p]));
      if (bad != 0) fail($sformatf("rxpause: %s: port %0d counts %0d flits with a bad CRC", what, p, bad));
      rx_base[p] = rx_flits;
    end
    ahb_read(REG_PORT_STATUS, status);
    if (status !== 32'h0000_FFFF) fail($sformatf("rxpause: %s: PORT_STATUS %08h", what, status));
  endtask

  // Report the losses per port
  task automatic pause_report(input string what, input int lost_at [PORTS]);
    for (int p = 0; p < PORTS; p++)
      $display("%0.3f ns: rxpause: %s: port %0d paused %0d units into a flit, %0d good flits lost", $realtime, what, p,
               pause_units_at[p], lost_at[p]);
  endtask

  task automatic run_rxpause();
    logic [31:0] rx_base [PORTS];
    logic [31:0] status;
    int lost_at [PORTS];
    int cases [PHASES];
    real asserted_at;
    real released_at;
    real judged_to;
    real counted_from;

    watchdog_ns = 4000.0 + real'(PAUSE_CORE_RESETS + 1) * (2.0 * PAUSE_NS + 800.0);
    for (int p = 0; p < PORTS; p++) begin
      pause_word_at[p].delete();
      pause_fill[p] = 0;
      pause_first[p] = 0;
      rx_base[p] = '0;
    end
    for (int k = 0; k < PHASES; k++) cases[k] = 0;
    pause_first_of.delete();
    pause_last_of.delete();
    #(2.0 * RX_PERIOD);
    pause_watch = 1;

    // Stream each port to its own output
    start_up(8'hFF, 1);
    for (int p = 0; p < PORTS; p++) begin
      traffic[p].out_fixed = p;
      traffic[p].vc_mask = 4'b1 << (p % VCS);
    end
    pause_stream_on();
    #(real'(ALIGNED_AFTER_GOOD + 8) * FLIT_NS);
    ahb_read(REG_PORT_STATUS, status);
    if (status !== 32'h0000_FFFF) fail($sformatf("rxpause: PORT_STATUS %08h before the first core reset", status));
    judged_to = 0.0;

    // Pause each far end after a word of a core reset. The word's phase, and so the units of
    // the next flit that it ends with, differs between ports and resets.
    for (int round = 0; round < PAUSE_CORE_RESETS; round++) begin
      string what;
      what = $sformatf("core reset %0d", round);
      #(real'(4 * GROUP_FLITS) * FLIT_NS);
      core_rst_n = 1'b0;
      asserted_at = $realtime;
      released_at = asserted_at + core_reset_ns();
      pause_done = 0;
      for (int p = 0; p < PORTS; p++) begin
        fork
          automatic int port = p;
          automatic int phase = (p + round) % PHASES;
          automatic real offset = bench_rng.uniform(2.0 * RX_PERIOD, core_reset_ns() - real'(PHASES + 3) * RX_PERIOD);
          begin
            #(offset);
            do pause_next_word(port); while (traffic[port].word_phase != (phase + 1) % PHASES);
            pause_units_at[port] = pause_units(phase);
            pause_hold(port, released_at + PAUSE_NS);
            pause_done++;
          end
        join_none
      end
      #(core_reset_ns());
      core_rst_n = 1'b1;
      $display("%0.3f ns: rxpause: %s from %0.3f ns released", $realtime, what, asserted_at);
      wait (pause_done == PORTS);
      for (int p = 0; p < PORTS; p++) cases[pause_units_at[p]]++;
      #(real'(PAUSE_STREAM_FLITS) * FLIT_NS);
      pause_stop();
      for (int p = 0; p < PORTS; p++) rx_base[p] = '0;
      pause_judge(what, judged_to, asserted_at, released_at, released_at + phase_flush_ns(), released_at, rx_base,
                  lost_at);
      pause_report(what, lost_at);
      judged_to = $realtime;
      if (round + 1 < PAUSE_CORE_RESETS) begin
        pause_stream_on();
        #(real'(ALIGNED_AFTER_GOOD + 8) * FLIT_NS);
      end
    end

    // Reset the receive side of every port with the far ends quiet. Each far end starts on a
    // frame boundary 5 to 9 rx_clk cycles after the release, once the gearbox is out of reset and
    // takes its phase from that word, and pauses inside a flit while the flush may still run.
    counted_from = $realtime;
    asserted_at = $realtime;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    #(rx_reset_ns());
    released_at = $realtime + RX_PERIOD + 0.1;
    pause_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      fork
        automatic int port = p;
        automatic int phase = (p + PAUSE_CORE_RESETS) % PHASES;
        automatic int after = 5 + bench_rng.below(5);
        automatic int words = phase + 1 + PHASES * bench_rng.below(2);
        begin
          wait_rx_rise(port);
          #(0.1);
          rx_rst_n[port] = 1'b1;
          repeat (after) wait_rx_rise(port);
          traffic[port].burst_left = 1 << 30;
          repeat (words) pause_next_word(port);
          pause_units_at[port] = pause_units(phase);
          pause_hold(port, $realtime + PAUSE_NS);
          pause_done++;
        end
      join_none
    end
    wait (pause_done == PORTS);
    $display("%0.3f ns: rxpause: receive resets from %0.3f ns released, far ends streaming", $realtime, asserted_at);
    #(real'(PAUSE_STREAM_FLITS) * FLIT_NS);
    pause_stop();
    pause_judge("receive reset", judged_to, asserted_at, released_at, released_at + phase_flush_ns(), counted_from,
                rx_base, lost_at);
    pause_report("receive reset", lost_at);

    for (int k = 0; k < PHASES; k++)
      $display("%0.3f ns: rxpause: a core reset word ended %0d units into a flit at %0d ports", $realtime, k, cases[k]);
  endtask

  //--------------------------------------------------------------------------
  // Main

  initial begin
    clocks_on = 0;
    core_hold = 0;
    tx_hold = 0;
    scan_on = 0;
    scan_watch = 0;
    scan_off_edge = 0;
    scan_start = 0.0;
    test_mode = 1'b0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    hresetn = 1'b0;
    for (int p = 0; p < PORTS; p++) rx_rst_n[p] = 1'b0;
    ocs_link_up = 8'hFF;
    force_up = '0;
    force_down = '0;

    if (!$value$plusargs("test=%s", run_name)) run_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("inject=%s", inject)) inject = "";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.85;
    core_period = period_ns;

    // Split a run of several parts, named like align+tail, which run one after another, each
    // from its own power-up. Sign-off allows twelve runs.
    begin
      int first;
      first = 0;
      for (int i = 0; i <= run_name.len(); i++) begin
        if (i == run_name.len() || run_name[i] == "+") begin
          run_parts.push_back(run_name.substr(first, i - 1));
          first = i + 1;
        end
      end
    end
    test_name = run_parts[0];

    // The PCS must offer more than one flit per core cycle in these two runs at every width
    if (test_name == "saturation" || test_name == "spacing") core_period = 2.5;

    bench_rng = new(64'(seed) * 64'd31 + 64'd5);
    model = new();
    model.inject = inject;
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = new(p, 64'(seed));
      rx_phase[p] = bench_rng.uniform(0.0, RX_PERIOD);
    end
    tx_phase = bench_rng.uniform(0.0, TX_PERIOD);
    watchdog_start = 0.0;
    watchdog_ns = 40000.0;

    foreach (run_parts[part]) begin
      test_name = run_parts[part];
      // Start a later part with a fresh model and fresh senders, as if it ran alone
      if (part > 0) begin
        watchdog_start = $realtime;
        watchdog_ns = 40000.0;
        core_period = period_ns;
        model = new();
        model.inject = inject;
        for (int p = 0; p < PORTS; p++) begin
          traffic[p] = new(p, 64'(seed));
          traffic[p].restart = 1;
        end
      end
      $display("%0.3f ns: run %s seed %0d FLIT_W %0d core_clk %0.3f ns", $realtime, test_name, seed, FLIT_W, core_period);
      case (test_name)
        "smoke": run_smoke();
        "scan": begin
          start_up(8'hFF);
          scan_capture();
        end
        "random": run_random();
        "contention": run_contention();
        "fallback": run_fallback();
        "link": run_link();
        "ahb": run_ahb();
        "errors": run_errors();
        "align": run_align();
        "tail": run_tail();
        "rxphase": run_rxphase();
        "spacing": run_spacing();
        "resets": run_resets();
        "saturation": run_saturation();
        "workload": run_workload();
        "fallrate": run_fallrate();
        "queued": run_queued();
        "ahbreset": run_ahbreset();
        "rxpause": run_rxpause();
        default: fail($sformatf("unknown run %s", test_name));
      endcase
      if (model.errors != 0) break;
    end
    test_name = run_name;
    finish_run();
  end

  // Watchdog and error limit
  initial begin
    wait (clocks_on);
    fork
      begin
        // Each part of a run sets its own limit from its start
        while ($realtime < watchdog_start + watchdog_ns) #(50.0);
        fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
      end
      begin
        while (model.errors <= 50) #(100.0);
        fail("too many errors");
      end
    join_any
    finish_run();
  end

endmodule
