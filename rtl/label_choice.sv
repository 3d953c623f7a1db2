// Alternate label choice
module label_choice
  import fwd_pkg::*;
#(
  localparam int COUNT_W = $clog2(CHOICE_DEPTH + 1),
  localparam int POINTER_W = $clog2(CHOICE_DEPTH)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               table_rsp_valid,
  input  logic [63:0]        table_rsp_entry,
  input  logic [7:0]         link_up,
  input  logic               take,
  output logic               choice_ready,
  output logic               choice_drop,
  output logic [2:0]         choice_port,
  output logic [LABEL_W-1:0] new_label,
  output logic [CRC_W-1:0]   new_delta,
  input  logic               scan_en
);

  logic               response_valid;
  logic [63:0]        response_entry;
  logic [LABEL_W-1:0] label0;
  logic [LABEL_W-1:0] label1;
  logic               use0;
  logic               use1;
  logic [31:0]        fresh;
  logic [31:0]        selected;
  logic [31:0]        oldest;
  logic [CRC_W-1:0]   delta0;
  logic [CRC_W-1:0]   delta1;
  logic [CRC_W-1:0]   delta_kept;

  logic [31:0]          entry_choice [CHOICE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic                 full;
  logic                 push;
  logic                 pop;

  // Register the response
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= table_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_entry <= table_rsp_entry;
  end

  // Choose a label whose first hop is valid and up, kept as the drop flag and label bits 30 to 0
  assign label0 = response_entry[31:0];
  assign label1 = response_entry[63:32];
  assign use0 = !label0[31] && link_up[label0[30:28]];
  assign use1 = !label1[31] && link_up[label1[30:28]];
  assign fresh = {!use0 && !use1, use0 ? label0[30:0] : label1[30:0]};

  // Keep a choice whose flit is not at the head yet. The free slot loads in every cycle, so that
  // its clock enable comes from the pointers alone.
  assign full = (count == COUNT_W'(CHOICE_DEPTH));
  assign push = response_valid && !(take && count == '0);
  assign pop = take && count != '0;

  for (genvar slot = 0; slot < CHOICE_DEPTH; slot++) begin : g_slot
    logic        slot_clk;
    logic [31:0] choice;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!full && write_pointer == POINTER_W'(slot)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      choice <= fresh;
    end

    assign entry_choice[slot] = choice;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(CHOICE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(CHOICE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Select the oldest slot by its pointer alone, so that no pointer value reads past the slots
  always_comb begin
    oldest = '0;
    for (int slot = 0; slot < CHOICE_DEPTH; slot++) begin
      oldest = oldest | ((read_pointer == POINTER_W'(slot)) ? entry_choice[slot] : '0);
    end
  end

  // Offer the oldest choice, a kept one before the one just made
  assign choice_ready = response_valid || count != '0;
  assign selected = (count != '0) ? oldest : fresh;
  assign choice_drop = selected[31];
  assign choice_port = selected[30:28];
  assign new_label = {selected[27:0], 4'hF};

  // Patch the CRC of each label that the choice may take, so that the link mask selects among the
  // finished patches and does not pass through the patch's logic
  crc_delta u_delta0 (
    .label_diff ({label0[27:0], 4'hF}),
    .delta      (delta0)
  );

  crc_delta u_delta1 (
    .label_diff ({label1[27:0], 4'hF}),
    .delta      (delta1)
  );

  crc_delta u_delta_kept (
    .label_diff ({oldest[27:0], 4'hF}),
    .delta      (delta_kept)
  );

  assign new_delta = (count != '0) ? delta_kept : (use0 ? delta0 : delta1);

endmodule
