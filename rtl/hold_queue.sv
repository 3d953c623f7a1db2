// Hold queue behind a fallback flit
module hold_queue
  import fwd_pkg::*;
#(
  localparam int COUNT_W = $clog2(HOLD_DEPTH + 1),
  localparam int POINTER_W = $clog2(HOLD_DEPTH)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [FLIT_W-1:0]  push_flit,
  input  logic               push_table,
  input  logic [2:0]         push_port,
  input  logic               pop,
  output logic [FLIT_W-1:0]  head_flit,
  output logic               head_table,
  output logic [2:0]         head_port,
  output logic [COUNT_W-1:0] count,
  input  logic               scan_en
);

  logic [FLIT_W-1:0]    entry_flit [HOLD_DEPTH];
  logic                 entry_table [HOLD_DEPTH];
  logic [2:0]           entry_port [HOLD_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 full;

  assign full = (count == COUNT_W'(HOLD_DEPTH));

  // Fill the free slot in every cycle so that the write enable does not wait for the CRC verdict.
  // Only that slot's clock runs.
  for (genvar slot = 0; slot < HOLD_DEPTH; slot++) begin : g_slot
    logic              slot_clk;
    logic [FLIT_W-1:0] flit;
    logic              table_flag;
    logic [2:0]        port;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (!full && write_pointer == POINTER_W'(slot)),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      flit <= push_flit;
      table_flag <= push_table;
      port <= push_port;
    end

    assign entry_flit[slot] = flit;
    assign entry_table[slot] = table_flag;
    assign entry_port[slot] = port;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_flit = entry_flit[read_pointer];
  assign head_table = entry_table[read_pointer];
  assign head_port = entry_port[read_pointer];

endmodule
