// Ingress pipeline and fallback sequencing
module ingress
  import fwd_pkg::*;
#(
  localparam int COUNT_W = $clog2(HOLD_DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               align_rst,

  // Receive FIFO
  input  logic               rd_valid,
  input  logic [FLIT_W-1:0]  rd_flit,
  output logic               rd_en,
  input  logic [1:0]         rd_drop_inc,
  input  logic               rx_flush,
  output logic               slip_toggle,

  // Hold queue
  output logic               hold_push,
  output logic [FLIT_W-1:0]  hold_flit,
  output logic               hold_table,
  output logic [2:0]         hold_port,
  output logic               hold_pop,
  input  logic [FLIT_W-1:0]  head_flit,
  input  logic               head_table,
  input  logic [2:0]         head_port,
  input  logic [COUNT_W-1:0] hold_count,

  // VC buffer write
  output logic               write_valid,
  output logic [FLIT_W-1:0]  write_flit,
  output logic [2:0]         write_port,

  // Alternate-path table
  output logic               table_req_valid,
  output logic [DEST_W-1:0]  table_req_dest,
  input  logic               table_rsp_valid,
  input  logic [63:0]        table_rsp_entry,

  // Link state and counters
  input  logic [7:0]         link_up,
  output logic               stat_rx_flit,
  output logic [1:0]         stat_drop_rx_full,
  output logic               stat_drop_crc,
  output logic               stat_drop_hop,
  output logic               stat_drop_label,
  output logic               stat_slip,
  output logic               stat_aligned
);

  localparam int BAD_W = $clog2(SLIP_AFTER_BAD);
  localparam int GOOD_W = $clog2(ALIGNED_AFTER_GOOD);

  logic [7:0]         link_mask;

  logic               stage0_valid;
  logic [FLIT_W-1:0]  stage0_flit;
  logic [LABEL_W-1:0] stage0_label;
  logic [3:0]         stage0_hop;
  logic [CRC_W-1:0]   stage0_delta;

  logic               stage1_valid;
  logic [FLIT_W-1:0]  stage1_flit;
  logic               stage1_data;
  logic               stage1_hop_valid;
  logic               stage1_link_up;
  logic [2:0]         stage1_port;
  logic [CRC_W-1:0]   stage1_delta;
  logic               crc_good;

  logic               good_flit;
  logic               accept;
  logic [FLIT_W-1:0]  popped_flit;
  logic               hold_busy;
  logic               direct;
  logic               hold_ready;
  logic               start_lookup;

  logic               lookup_pending;
  logic [FLIT_W-1:0]  lookup_flit;
  logic               choice_valid;
  logic               choice_drop;
  logic [2:0]         choice_port;
  logic [LABEL_W-1:0] choice_label;
  logic [CRC_W-1:0]   choice_crc;

  logic [BAD_W-1:0]   bad_count;
  logic [GOOD_W-1:0]  good_count;
  logic               slip_now;

  // Register the link mask
  always_ff @(posedge clk) begin
    if (rst) begin
      link_mask <= '0;
    end else begin
      link_mask <= link_up;
    end
  end

  // Read only while the hold queue has room for this flit and the two ahead of it, whose
  // verdicts are not known yet
  assign rd_en = rd_valid && (hold_count + COUNT_W'(stage0_valid) + COUNT_W'(stage1_valid) < COUNT_W'(HOLD_DEPTH));

  // Capture the read flit (cycle 0)
  always_ff @(posedge clk) begin
    if (rst) begin
      stage0_valid <= 1'b0;
    end else begin
      stage0_valid <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    stage0_flit <= rd_flit;
  end

  // Sum the CRC groups, decode the header and check the link (cycle 1)
  assign stage0_label = stage0_flit[LABEL_LSB +: LABEL_W];
  assign stage0_hop = stage0_label[31:28];

  crc_check u_crc_check (
    .clk      (clk),
    .flit     (stage0_flit),
    .crc_good (crc_good)
  );

  crc_delta u_pop_delta (
    .label_diff (stage0_label ^ {stage0_label[27:0], 4'hF}),
    .delta      (stage0_delta)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_flit <= stage0_flit;
    stage1_data <= stage0_flit[KIND_BIT];
    stage1_hop_valid <= !stage0_hop[3];
    stage1_link_up <= link_mask[stage0_hop[2:0]];
    stage1_port <= stage0_hop[2:0];
    stage1_delta <= stage0_delta;
  end

  // Judge, pop and patch (cycle 2)
  assign good_flit = stage1_valid && crc_good && stage1_data;
  assign accept = good_flit && stage1_hop_valid;

  // A fallback flit is popped and patched here as well. Its table patch later works on the
  // difference between this popped label and the new one, which gives the same CRC because
  // the patch is linear in the label.
  assign popped_flit = {stage1_flit[LABEL_LSB +: 28], 4'hF,
                        stage1_flit[LABEL_LSB-1:CRC_W],
                        stage1_flit[CRC_W-1:0] ^ stage1_delta};

  // Queue every flit behind a pending lookup
  assign hold_busy = lookup_pending || (hold_count != '0);
  assign direct = accept && !hold_busy;
  assign hold_ready = !lookup_pending && (hold_count != '0);

  assign hold_push = accept && hold_busy;
  assign hold_flit = popped_flit;
  assign hold_table = !stage1_link_up;
  assign hold_port = stage1_port;
  assign hold_pop = hold_ready;

  assign start_lookup = (direct && !stage1_link_up) || (hold_ready && head_table);

  // Load the write stage, which the VC buffer writes in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (direct && stage1_link_up)
                  || (hold_ready && !head_table)
                  || (choice_valid && !choice_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      write_flit <= {choice_label, lookup_flit[LABEL_LSB-1:CRC_W], choice_crc};
      write_port <= choice_port;
    end else if (hold_count != '0) begin
      write_flit <= head_flit;
      write_port <= head_port;
    end else begin
      write_flit <= popped_flit;
      write_port <= stage1_port;
    end
  end

  // Keep the fallback flit and request its table entry
  always_ff @(posedge clk) begin
    if (!lookup_pending) begin
      if (hold_count != '0) begin
        lookup_flit <= head_flit;
      end else begin
        lookup_flit <= popped_flit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      table_req_valid <= 1'b0;
    end else begin
      if (start_lookup) begin
        lookup_pending <= 1'b1;
      end else if (choice_valid) begin
        lookup_pending <= 1'b0;
      end
      if (start_lookup) begin
        table_req_valid <= 1'b1;
      end else if (table_rsp_valid) begin
        table_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_req_dest <= '0;
    end else if (start_lookup) begin
      if (hold_count != '0) begin
        table_req_dest <= head_flit[DEST_LSB +: DEST_W];
      end else begin
        table_req_dest <= stage1_flit[DEST_LSB +: DEST_W];
      end
    end
  end

  label_choice u_label_choice (
    .clk             (clk),
    .rst             (rst),
    .table_rsp_valid (table_rsp_valid),
    .table_rsp_entry (table_rsp_entry),
    .link_up         (link_mask),
    .held_label      (lookup_flit[LABEL_LSB +: LABEL_W]),
    .held_crc        (lookup_flit[CRC_W-1:0]),
    .choice_valid    (choice_valid),
    .choice_drop     (choice_drop),
    .choice_port     (choice_port),
    .new_label       (choice_label),
    .new_crc         (choice_crc)
  );

  // Hunt for flit alignment
  assign slip_now = !rx_flush && stage1_valid && !crc_good && bad_count == BAD_W'(SLIP_AFTER_BAD - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_count <= '0;
      good_count <= '0;
      stat_slip <= 1'b0;
      stat_aligned <= 1'b0;
    end else begin
      stat_slip <= slip_now;
      if (rx_flush) begin
        bad_count <= '0;
        good_count <= '0;
        stat_aligned <= 1'b0;
      end else if (stage1_valid && !crc_good) begin
        good_count <= '0;
        if (slip_now) begin
          bad_count <= '0;
          stat_aligned <= 1'b0;
        end else begin
          bad_count <= bad_count + 1'b1;
        end
      end else if (stage1_valid) begin
        bad_count <= '0;
        if (good_count == GOOD_W'(ALIGNED_AFTER_GOOD - 1)) begin
          stat_aligned <= 1'b1;
        end else begin
          good_count <= good_count + 1'b1;
        end
      end
    end
  end

  // Keep the slip toggle through a core reset. The gearbox keeps its flit phase then, and it
  // follows the toggle silently only in its own reset, so a cleared toggle would slip it.
  always_ff @(posedge clk) begin
    if (align_rst) begin
      slip_toggle <= 1'b0;
    end else if (slip_now && !rst) begin
      slip_toggle <= !slip_toggle;
    end
  end

  // Pulse the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_rx_flit <= 1'b0;
      stat_drop_rx_full <= '0;
      stat_drop_crc <= 1'b0;
      stat_drop_hop <= 1'b0;
      stat_drop_label <= 1'b0;
    end else begin
      stat_rx_flit <= good_flit;
      stat_drop_rx_full <= rd_drop_inc;
      stat_drop_crc <= stage1_valid && !crc_good;
      stat_drop_hop <= good_flit && !stage1_hop_valid;
      stat_drop_label <= choice_valid && choice_drop;
    end
  end

endmodule
