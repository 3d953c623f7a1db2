// Alternate-path table
module path_table
  import fwd_pkg::*;
#(
  localparam int SLOTS = HOLD_DEPTH - 1,
  localparam int COUNT_W = $clog2(SLOTS + 1),
  localparam int POINTER_W = $clog2(SLOTS)
) (
  input  logic                         clk,
  input  logic                         rst,

  // Port lookups, registered here before use
  input  logic [PORTS-1:0]             port_req_valid,
  input  logic [PORTS-1:0][DEST_W-1:0] port_req_dest,
  output logic [PORTS-1:0]             port_rsp_valid,
  output logic [PORTS-1:0][63:0]       port_rsp_entry,

  // Register block access
  input  logic                         reg_req_valid,
  input  logic                         reg_req_write,
  input  logic [DEST_W-1:0]            reg_req_dest,
  input  logic [63:0]                  reg_req_data,
  output logic                         reg_rsp_valid,
  output logic [63:0]                  reg_rsp_entry,

  input  logic                         scan_en
);

  localparam int BANKS = 8;
  localparam int USERS = PORTS + 1;
  localparam int REG_USER = PORTS;

  // Capture port lookups
  logic [PORTS-1:0]             port_valid_q;
  logic [PORTS-1:0][DEST_W-1:0] port_dest_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= '0;
    end else begin
      port_valid_q <= port_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_dest_q <= port_req_dest;
  end

  // Queue each port's lookups in order behind a head register, which alone meets the bank
  // arbiters. The free slot loads in every cycle, so that its clock enable comes from the
  // pointers alone. A lookup stays in the slots only while the head waits for its bank, so the
  // slots and the head hold HOLD_DEPTH lookups.
  logic [PORTS-1:0]             head_valid;
  logic [PORTS-1:0][DEST_W-1:0] head_dest;

  logic [USERS-1:0]             user_valid;
  logic [USERS-1:0][DEST_W-1:0] user_dest;
  logic [USERS-1:0]             pending;
  logic [USERS-1:0]             served;

  for (genvar r = 0; r < PORTS; r++) begin : g_queue
    logic [DEST_W-1:0]    entry_dest [SLOTS];
    logic [POINTER_W-1:0] write_pointer;
    logic [POINTER_W-1:0] read_pointer;
    logic [COUNT_W-1:0]   count;
    logic                 full;
    logic                 advance;
    logic [POINTER_W-1:0] write_step;
    logic [POINTER_W-1:0] read_step;
    logic                 taken;
    logic                 front_valid;
    logic [DEST_W-1:0]    front_dest;
    logic [DEST_W-1:0]    oldest_dest;

    assign full = (count == COUNT_W'(SLOTS));
    assign advance = !head_valid[r] || served[r];

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic              slot_clk;
      logic [DEST_W-1:0] dest;

      clock_gate u_gate (
        .clk        (clk),
        .enable     (!full && write_pointer == POINTER_W'(slot)),
        .test_enable(scan_en),
        .gated_clk  (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        dest <= port_dest_q[r];
      end

      assign entry_dest[slot] = dest;
    end

    // Write every new lookup into the slots, so that the write side never waits for the bank
    // grant. A head that moves takes the oldest slot, which is the new lookup itself when the
    // slots were empty.
    assign write_step = (write_pointer == POINTER_W'(SLOTS - 1)) ? '0 : write_pointer + 1'b1;
    assign read_step = (read_pointer == POINTER_W'(SLOTS - 1)) ? '0 : read_pointer + 1'b1;
    assign taken = advance && (count != '0 || port_valid_q[r]);

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (port_valid_q[r]) begin
          write_pointer <= write_step;
        end
        if (taken) begin
          read_pointer <= read_step;
        end
        count <= count + COUNT_W'(port_valid_q[r]) - COUNT_W'(taken);
      end
    end

    // Refill the head once it is served, from the queue first
    always_ff @(posedge clk) begin
      if (rst) begin
        front_valid <= 1'b0;
      end else if (advance) begin
        front_valid <= (count != '0) || port_valid_q[r];
      end
    end

    // Select the oldest slot by its pointer alone, so that no pointer value reads past the slots
    always_comb begin
      oldest_dest = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        oldest_dest = oldest_dest | ((read_pointer == POINTER_W'(slot)) ? entry_dest[slot] : '0);
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        front_dest <= (count != '0) ? oldest_dest : port_dest_q[r];
      end
    end

    assign head_valid[r] = front_valid;
    assign head_dest[r] = front_dest;
  end

  assign user_valid = {reg_req_valid, head_valid};
  assign user_dest = {reg_req_dest, head_dest};
  assign pending[PORTS-1:0] = head_valid;

  // Ignore the register block's request for three cycles after it is served. It sees its
  // response two cycles after service, and its held request still reaches here one cycle later.
  logic [2:0] answered;

  assign pending[REG_USER] = reg_req_valid && !(|answered);

  always_ff @(posedge clk) begin
    if (rst) begin
      answered <= '0;
    end else begin
      answered <= {answered[1:0], served[REG_USER]};
    end
  end

  // Arbitrate each bank and address it
  logic [BANKS-1:0][USERS-1:0] bank_request;
  logic [BANKS-1:0][USERS-1:0] bank_grant;
  logic [BANKS-1:0][63:0]      bank_read;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    logic [7:0] row;
    logic       write;

    for (genvar r = 0; r < USERS; r++) begin : gen_request
      assign bank_request[b][r] = pending[r] && user_dest[r][2:0] == 3'(b);
    end

    round_robin #(
      .WIDTH(USERS)
    ) u_arbiter (
      .clk    (clk),
      .rst    (rst),
      .request(bank_request[b]),
      .advance(1'b1),
      .grant  (bank_grant[b])
    );

    always_comb begin
      row = '0;
      for (int r = 0; r < USERS; r++) begin
        row = row | (bank_grant[b][r] ? user_dest[r][DEST_W-1:3] : '0);
      end
    end

    assign write = bank_grant[b][REG_USER] && reg_req_write;

    sram_table u_bank (
      .clk       (clk),
      .enable    (|bank_request[b]),
      .write_en  (write),
      .addr      (row),
      .write_data(reg_req_data),
      .read_data (bank_read[b])
    );
  end

  always_comb begin
    served = '0;
    for (int b = 0; b < BANKS; b++) begin
      served = served | bank_grant[b];
    end
  end

  // Route read data back from the bank that served each requester
  logic [USERS-1:0]      reading;
  logic [USERS-1:0][2:0] reading_bank;
  logic [USERS-1:0][63:0] entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= '0;
    end else begin
      reading <= served;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < USERS; r++) begin
      reading_bank[r] <= user_dest[r][2:0];
    end
  end

  always_comb begin
    for (int r = 0; r < USERS; r++) begin
      entry[r] = bank_read[reading_bank[r]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_rsp_valid <= '0;
      reg_rsp_valid <= 1'b0;
    end else begin
      port_rsp_valid <= reading[PORTS-1:0];
      reg_rsp_valid <= reading[REG_USER];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < PORTS; r++) begin
      port_rsp_entry[r] <= entry[r];
    end
    reg_rsp_entry <= entry[REG_USER];
  end

endmodule
