// Pipeline latency checker
module latency_checker
  import fwd_pkg::*;
(
  input logic                    clk,
  input logic                    rst,
  input logic [PORTS-1:0]        req_valid,
  input logic [2*PORTS-1:0]      req_vc,
  input logic [3*PORTS-1:0]      req_port,
  input logic [PORTS-1:0]        grant_valid,
  input logic [2*PORTS-1:0]      grant_vc,
  input logic [PORTS-1:0]        src_valid,
  input logic [PORTS*FLIT_W-1:0] src_flits,
  input logic [PORTS-1:0]        dst_valid,
  input logic [PORTS*FLIT_W-1:0] dst_flits,
  input logic [PORTS-1:0]        tx_ready,
  input logic [2*PORTS-1:0]      credit_inc
);

  localparam int GRANT_DELAY = 2;
  localparam int SOURCE_DELAY = 2;
  localparam int CROSSBAR_DELAY = 2;
  localparam int SLOT_W = $clog2(VC_DEPTH);

  // Output ports of the flits queued at the top, per input and VC
  logic [2:0]                queued_port [PORTS][VCS][VC_DEPTH];
  logic [SLOT_W-1:0]         queued_head [PORTS][VCS];
  logic [SLOT_W:0]           queued_count [PORTS][VCS];

  // Credits of each output as the partitions see them, and its recent ready state
  logic [5:0]                credits [PORTS];
  logic [2:0]                ready_history [PORTS];

  // Expected events, one shift register per port
  logic [GRANT_DELAY-1:0]    expect_grant [PORTS];
  logic [SOURCE_DELAY-1:0]   expect_source [PORTS];
  logic [CROSSBAR_DELAY-1:0] sent_valid [PORTS];
  logic [FLIT_W-1:0]         sent_flit [PORTS][CROSSBAR_DELAY];

  // Judge nothing until the edge after the first reset, since the registers may start at
  // random. The flags rely on their declared start values, which a random start keeps.
  logic seen_reset = 1'b0;
  logic checking = 1'b0;
  logic in_reset;

  always_ff @(posedge clk) begin
    if (rst === 1'b1) begin
      seen_reset <= 1'b1;
    end
    checking <= seen_reset;
  end

  assign in_reset = !checking || (rst !== 1'b0);

  // Check and track at each clock edge, on the values that the edge finds
  always_ff @(posedge clk) begin
    if (in_reset) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          queued_head[p][v] <= '0;
          queued_count[p][v] <= '0;
        end
        expect_grant[p] <= '0;
        expect_source[p] <= '0;
        sent_valid[p] <= '0;
        credits[p] <= '0;
        ready_history[p] <= '0;
      end
    end else begin
      logic [PORTS-1:0] input_busy;
      logic [PORTS-1:0] output_busy;
      logic [PORTS-1:0] output_asked;
      logic [PORTS-1:0] output_shared;
      logic [PORTS-1:0] uncontended;
      logic [2:0]       granted_port [PORTS];

      // Find inputs and outputs that already have queued flits
      input_busy = '0;
      output_busy = '0;
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          for (int k = 0; k < VC_DEPTH; k++) begin
            if ((SLOT_W + 1)'(k) < queued_count[p][v]) begin
              input_busy[p] = 1'b1;
              output_busy[queued_port[p][v][queued_head[p][v] + SLOT_W'(unsigned'(k))]] = 1'b1;
            end
          end
        end
      end

      // Find requests that no other request, queued flit or credit shortage meets
      output_asked = '0;
      output_shared = '0;
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p]) begin
          output_shared[req_port[3*p +: 3]] = output_asked[req_port[3*p +: 3]];
          output_asked[req_port[3*p +: 3]] = 1'b1;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        int output_port;
        output_port = int'(req_port[3*p +: 3]);
        uncontended[p] = req_valid[p] && !input_busy[p] && !output_busy[output_port] && !output_shared[output_port]
                         && &ready_history[output_port] && credits[output_port] >= 6'd2;
      end

      // Check the events that are due
      for (int p = 0; p < PORTS; p++) begin
        if (expect_grant[p][GRANT_DELAY-1]) begin
          a_uncontended_grant: assert (grant_valid[p])
            else $error("uncontended request of port %0d not granted %0d cycles after it was announced", p, GRANT_DELAY);
        end
        if (grant_valid[p]) begin
          a_granted_on_queue: assert (queued_count[p][grant_vc[2*p +: 2]] != '0)
            else $error("port %0d granted on an empty VC", p);
        end
        if (expect_source[p][SOURCE_DELAY-1]) begin
          a_source_on_time: assert (src_valid[p])
            else $error("port %0d did not send its granted flit %0d cycles after the grant", p, SOURCE_DELAY);
        end
        if (sent_valid[p][CROSSBAR_DELAY-1]) begin
          logic arrived;
          arrived = 1'b0;
          for (int q = 0; q < PORTS; q++) begin
            if (dst_valid[q] && dst_flits[q*FLIT_W +: FLIT_W] == sent_flit[p][CROSSBAR_DELAY-1]) begin
              arrived = 1'b1;
            end
          end
          a_crossbar_on_time: assert (arrived)
            else $error("a flit from port %0d did not reach an output %0d cycles after it left", p, CROSSBAR_DELAY);
        end
      end

      // Note the output of each grant before its queue entry goes
      for (int p = 0; p < PORTS; p++) begin
        granted_port[p] = queued_port[p][grant_vc[2*p +: 2]][queued_head[p][grant_vc[2*p +: 2]]];
      end

      // Track the queues
      for (int p = 0; p < PORTS; p++) begin
        for (int v = 0; v < VCS; v++) begin
          logic push;
          logic pop;
          push = req_valid[p] && req_vc[2*p +: 2] == 2'(v);
          pop = grant_valid[p] && grant_vc[2*p +: 2] == 2'(v) && queued_count[p][v] != '0;
          if (push) begin
            queued_port[p][v][queued_head[p][v] + SLOT_W'(queued_count[p][v])] <= req_port[3*p +: 3];
          end
          if (pop) begin
            queued_head[p][v] <= queued_head[p][v] + 1'b1;
          end
          queued_count[p][v] <= queued_count[p][v] + (push ? 1'b1 : 1'b0) - (pop ? 1'b1 : 1'b0);
        end
      end

      // Count credits, reloaded when an output becomes ready
      for (int o = 0; o < PORTS; o++) begin
        int taken;
        taken = 0;
        for (int p = 0; p < PORTS; p++) begin
          if (grant_valid[p] && queued_count[p][grant_vc[2*p +: 2]] != '0 && granted_port[p] == 3'(o)) begin
            taken++;
          end
        end
        ready_history[o] <= {ready_history[o][1:0], tx_ready[o]};
        if (!tx_ready[o]) begin
          credits[o] <= '0;
        end else if (!ready_history[o][0]) begin
          credits[o] <= 6'(TX_CREDITS);
        end else begin
          credits[o] <= 6'(int'(credits[o]) - taken + int'(credit_inc[2*o +: 2]));
        end
      end

      // Shift the expectations
      for (int p = 0; p < PORTS; p++) begin
        expect_grant[p] <= {expect_grant[p][GRANT_DELAY-2:0], uncontended[p]};
        expect_source[p] <= {expect_source[p][SOURCE_DELAY-2:0], grant_valid[p]};
        sent_valid[p] <= {sent_valid[p][CROSSBAR_DELAY-2:0], src_valid[p]};
        sent_flit[p][0] <= src_flits[p*FLIT_W +: FLIT_W];
        for (int d = 1; d < CROSSBAR_DELAY; d++) begin
          sent_flit[p][d] <= sent_flit[p][d-1];
        end
      end
    end
  end

endmodule

bind fwd_top latency_checker u_latency_checker (
  .clk         (core_clock),
  .rst         (core_rst),
  .req_valid   (alloc_req_valid),
  .req_vc      (alloc_req_vc),
  .req_port    (alloc_req_port),
  .grant_valid (alloc_grant_valid),
  .grant_vc    (alloc_grant_vc),
  .src_valid   (xbar_src_valid),
  .src_flits   (xbar_src_flit),
  .dst_valid   (xbar_dst_valid),
  .dst_flits   (xbar_dst_flit),
  .tx_ready    (alloc_tx_ready),
  .credit_inc  (alloc_credit_inc)
);
