// Four-state reset testbench
`timescale 1ns / 1ps

module xprop_tb;

  localparam int PORTS = 8;
  localparam real CORE_PERIOD = 0.85;
  localparam real RX_PERIOD = 1.28;
  localparam real TX_PERIOD = 1.28;
  localparam real HCLK_PERIOD = 2.5;
  localparam real SCAN_PERIOD = 10.0;

  // Minimum low time of each reset: 64 cycles of the slowest clock that it must clear
  localparam real CORE_RESET = 64.0 * HCLK_PERIOD;
  localparam real RX_RESET = 64.0 * RX_PERIOD;
  localparam real TX_RESET = 64.0 * TX_PERIOD;

  // Window after the last release in which every control output must be known
  localparam real WATCH = 200.0 * CORE_PERIOD;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic tx_clk = 1'b0;
  logic tx_rst_n;
  logic hclk = 1'b0;
  logic hresetn;
  logic rx_clk_0 = 1'b0, rx_clk_1 = 1'b0, rx_clk_2 = 1'b0, rx_clk_3 = 1'b0;
  logic rx_clk_4 = 1'b0, rx_clk_5 = 1'b0, rx_clk_6 = 1'b0, rx_clk_7 = 1'b0;
  logic rx_rst_n_0, rx_rst_n_1, rx_rst_n_2, rx_rst_n_3, rx_rst_n_4, rx_rst_n_5, rx_rst_n_6, rx_rst_n_7;
  logic [255:0] pcs_rx_data_0 = '0, pcs_rx_data_1 = '0, pcs_rx_data_2 = '0, pcs_rx_data_3 = '0;
  logic [255:0] pcs_rx_data_4 = '0, pcs_rx_data_5 = '0, pcs_rx_data_6 = '0, pcs_rx_data_7 = '0;
  logic pcs_rx_valid_0 = 1'b0, pcs_rx_valid_1 = 1'b0, pcs_rx_valid_2 = 1'b0, pcs_rx_valid_3 = 1'b0;
  logic pcs_rx_valid_4 = 1'b0, pcs_rx_valid_5 = 1'b0, pcs_rx_valid_6 = 1'b0, pcs_rx_valid_7 = 1'b0;
  logic [255:0] pcs_tx_data_0, pcs_tx_data_1, pcs_tx_data_2, pcs_tx_data_3;
  logic [255:0] pcs_tx_data_4, pcs_tx_data_5, pcs_tx_data_6, pcs_tx_data_7;
  logic pcs_tx_valid_0, pcs_tx_valid_1, pcs_tx_valid_2, pcs_tx_valid_3;
  logic pcs_tx_valid_4, pcs_tx_valid_5, pcs_tx_valid_6, pcs_tx_valid_7;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [7:0] ocs_link_up = '0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [87:0] scan_in = '0;
  logic [87:0] scan_out;

  fwd_top dut (.*);

  // Every clock runs from the start
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  always #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
  always #(RX_PERIOD / 2.0) rx_clk_0 = ~rx_clk_0;
  always #(RX_PERIOD / 2.0) rx_clk_1 = ~rx_clk_1;
  always #(RX_PERIOD / 2.0) rx_clk_2 = ~rx_clk_2;
  always #(RX_PERIOD / 2.0) rx_clk_3 = ~rx_clk_3;
  always #(RX_PERIOD / 2.0) rx_clk_4 = ~rx_clk_4;
  always #(RX_PERIOD / 2.0) rx_clk_5 = ~rx_clk_5;
  always #(RX_PERIOD / 2.0) rx_clk_6 = ~rx_clk_6;
  always #(RX_PERIOD / 2.0) rx_clk_7 = ~rx_clk_7;

  // Control outputs. Data outputs may be unknown while not valid, and scan_out carries no control.
  localparam int CONTROLS = PORTS + 2;
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];

  assign controls = {ahb_hresp, ahb_hreadyout, pcs_tx_valid_7, pcs_tx_valid_6, pcs_tx_valid_5, pcs_tx_valid_4,
                     pcs_tx_valid_3, pcs_tx_valid_2, pcs_tx_valid_1, pcs_tx_valid_0};

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      names[port] = $sformatf("pcs_tx_valid_%0d", port);
    end
    names[PORTS] = "ahb_hreadyout";
    names[PORTS + 1] = "ahb_hresp";
  end

  // A reset named in +skip_reset= is never asserted, which shows that the check sees unknown outputs
  string skipped = "";
  function automatic logic asserted(string name);
    return name != skipped;
  endfunction

  logic watching = 1'b0;
  int unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  realtime released;
  int failures;

  // Sample every control output at both edges of each clock that drives one
  task automatic sample();
    if (!watching) return;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_samples[index] == 0) first_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
    end
  endtask

  always @(core_clk) sample();
  always @(tx_clk) sample();
  always @(hclk) sample();

  initial begin
    failures = 0;
    void'($value$plusargs("skip_reset=%s", skipped));
    if (skipped != "") $display("xprop: %s is left released from the start", skipped);

    // Assert each reset from time 0 and release it after its minimum length, hresetn on an hclk edge
    core_rst_n = !asserted("core_rst_n");
    tx_rst_n = !asserted("tx_rst_n");
    hresetn = !asserted("hresetn");
    {rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0} =
      asserted("rx_rst_n") ? 8'h00 : 8'hff;
    $display("xprop: resets asserted, clocks running, all state unknown");
    fork
      begin
        #(RX_RESET);
        {rx_rst_n_7, rx_rst_n_6, rx_rst_n_5, rx_rst_n_4, rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0} = 8'hff;
        if (asserted("rx_rst_n")) $display("xprop: rx_rst_n_0 to rx_rst_n_7 released at %0.2f ns", $realtime);
      end
      begin
        #(TX_RESET);
        tx_rst_n = 1'b1;
        if (asserted("tx_rst_n")) $display("xprop: tx_rst_n released at %0.2f ns", $realtime);
      end
      begin
        #(CORE_RESET);
        core_rst_n = 1'b1;
        if (asserted("core_rst_n")) $display("xprop: core_rst_n released at %0.2f ns", $realtime);
      end
      begin
        @(posedge hclk);
        #(0.1);
        hresetn = 1'b1;
        if (asserted("hresetn")) $display("xprop: hresetn released at %0.2f ns", $realtime);
      end
    join

    // Watch the control outputs from the last release on
    released = $realtime;
    watching = 1'b1;
    $display("xprop: watching %0d control outputs for %0.1f ns from %0.2f ns", CONTROLS, WATCH, released);
    #(WATCH);
    watching = 1'b0;

    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("FAIL xprop/%s: unknown in %0d samples, first at %0.2f ns", names[index], unknown_samples[index],
                 first_unknown[index]);
        failures++;
      end else begin
        $display("PASS xprop/%s: known in every sample after reset", names[index]);
      end
    end
    if (failures != 0) begin
      $error("xprop: %0d control outputs unknown after reset", failures);
      $display("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
