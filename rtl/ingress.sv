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
  output logic               stat_aligned,
  input  logic               scan_en
);

  localparam int BAD_W = $clog2(SLIP_AFTER_BAD);
  localparam int GOOD_W = $clog2(ALIGNED_AFTER_GOOD);

  logic [7:0]         link_mask;

  logic               stage0_valid;
  logic [FLIT_W-1:0]  stage0_flit;
  logic [LABEL_W-1:0] stage0_label;
  logic [3:0]         stage0_hop;
  logic [CRC_W-1:0]   stage0_pop_delta;
  logic [CRC_W-1:0]   stage0_strip_delta;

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
  logic               needs_table;
  logic               hold_busy;
  logic               direct;
  logic               head_ready;
  logic               take_choice;

  logic               choice_ready;
  logic               choice_drop;
  logic [2:0]         choice_port;
  logic [LABEL_W-1:0] choice_label;
  logic [CRC_W-1:0]   choice_delta;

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

  // Read only while the hold queue, after this cycle's departure, has room for this flit and the
  // two ahead of it, whose verdicts are not known yet
  assign rd_en = rd_valid && (hold_count + COUNT_W'(stage0_valid) + COUNT_W'(stage1_valid)
                              < COUNT_W'(HOLD_DEPTH) + COUNT_W'(hold_pop));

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
    .delta      (stage0_pop_delta)
  );

  // Strip the whole label from the CRC of a flit whose hop is down. Its table choice adds the
  // new label back, which is the same patch because the patch is linear in the label.
  crc_delta u_strip_delta (
    .label_diff (stage0_label),
    .delta      (stage0_strip_delta)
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
    stage1_delta <= link_mask[stage0_hop[2:0]] ? stage0_pop_delta : stage0_strip_delta;
  end

  // Judge, pop and patch (cycle 2)
  assign good_flit = stage1_valid && crc_good && stage1_data;
  assign accept = good_flit && stage1_hop_valid;

  assign popped_flit = {stage1_flit[LABEL_LSB +: 28], 4'hF,
                        stage1_flit[LABEL_LSB-1:CRC_W],
                        stage1_flit[CRC_W-1:0] ^ stage1_delta};

  // Queue every table flit, and every flit behind a queued one
  assign needs_table = !stage1_link_up;
  assign hold_busy = (hold_count != '0);
  assign direct = accept && !needs_table && !hold_busy;

  assign hold_push = accept && (needs_table || hold_busy);
  assign hold_flit = popped_flit;
  assign hold_table = needs_table;
  assign hold_port = stage1_port;

  // Let the head go when it needs no table or its choice is ready
  assign head_ready = !head_table || choice_ready;
  assign hold_pop = hold_busy && head_ready;
  assign take_choice = hold_busy && head_table && choice_ready;

  // Load the write stage, which the VC buffer writes in the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= direct || (hold_pop && !(head_table && choice_drop));
    end
  end

  always_ff @(posedge clk) begin
    if (!hold_busy) begin
      write_flit <= popped_flit;
      write_port <= stage1_port;
    end else if (head_table) begin
      write_flit <= {choice_label, head_flit[LABEL_LSB-1:CRC_W], head_flit[CRC_W-1:0] ^ choice_delta};
      write_port <= choice_port;
    end else begin
      write_flit <= head_flit;
      write_port <= head_port;
    end
  end

  // Request the table entry of each table flit as it is accepted
  always_ff @(posedge clk) begin
    if (rst) begin
      table_req_valid <= 1'b0;
      table_req_dest <= '0;
    end else begin
      table_req_valid <= accept && needs_table;
      if (accept && needs_table) begin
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
    .take            (take_choice),
    .choice_ready    (choice_ready),
    .choice_drop     (choice_drop),
    .choice_port     (choice_port),
    .new_label       (choice_label),
    .new_delta       (choice_delta),
    .scan_en         (scan_en)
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
      stat_drop_label <= take_choice && choice_drop;
    end
  end

endmodule
