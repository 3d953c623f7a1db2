// Register block
module regs
  import fwd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  // Held-data handshake from the AHB slave
  input  logic                         hs_req,
  input  logic [13:0]                  hs_addr,
  input  logic                         hs_write,
  input  logic [31:0]                  hs_wdata,
  output logic                         hs_ack,
  output logic [31:0]                  hs_rdata,
  output logic                         hs_err,

  // Table access
  output logic                         table_req_valid,
  output logic                         table_req_write,
  output logic [DEST_W-1:0]            table_req_dest,
  output logic [63:0]                  table_req_data,
  input  logic                         table_rsp_valid,
  input  logic [63:0]                  table_rsp_entry,

  // Link state
  output logic [PORTS-1:0]             force_up,
  output logic [PORTS-1:0]             force_down,
  input  logic [PORTS-1:0]             link_synced,
  input  logic [PORTS-1:0]             link_up,
  input  logic [PORTS-1:0]             tx_ready,

  // Port events, registered here before use
  input  logic [PORTS-1:0]             stat_rx_flit,
  input  logic [PORTS-1:0]             stat_tx_flit,
  input  logic [PORTS-1:0][1:0]        stat_drop_rx_full,
  input  logic [PORTS-1:0]             stat_drop_crc,
  input  logic [PORTS-1:0]             stat_drop_hop,
  input  logic [PORTS-1:0]             stat_drop_label,
  input  logic [PORTS-1:0]             stat_drop_vc,
  input  logic [PORTS-1:0]             stat_drop_flush,
  input  logic [PORTS-1:0]             stat_slip,
  input  logic [PORTS-1:0]             stat_aligned
);

  localparam int COUNTERS = 9;

  // Capture port events
  logic [PORTS-1:0][COUNTERS-1:0][1:0] event_count;
  logic [PORTS-1:0]                    aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_count <= '0;
      aligned <= '0;
    end else begin
      aligned <= stat_aligned;
      for (int p = 0; p < PORTS; p++) begin
        event_count[p][0] <= {1'b0, stat_rx_flit[p]};
        event_count[p][1] <= {1'b0, stat_tx_flit[p]};
        event_count[p][2] <= stat_drop_rx_full[p];
        event_count[p][3] <= {1'b0, stat_drop_crc[p]};
        event_count[p][4] <= {1'b0, stat_drop_hop[p]};
        event_count[p][5] <= {1'b0, stat_drop_label[p]};
        event_count[p][6] <= {1'b0, stat_drop_vc[p]};
        event_count[p][7] <= {1'b0, stat_drop_flush[p]};
        event_count[p][8] <= {1'b0, stat_slip[p]};
      end
    end
  end

  // Count events, wrapping
  logic [PORTS-1:0][COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        for (int k = 0; k < COUNTERS; k++) begin
          counter[p][k] <= counter[p][k] + 32'(event_count[p][k]);
        end
      end
    end
  end

  // Take the request once it is seen on core_clk
  logic request_seen;

  sync_bit u_request_sync (
    .clk(clk),
    .d  (hs_req),
    .q  (request_seen)
  );

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    TABLE,
    ACK
  } state_t;

  state_t      state;
  logic [15:0] address;
  logic        write;
  logic [31:0] wdata;
  logic [31:0] staging;

  always_ff @(posedge clk) begin
    if (state == IDLE && request_seen) begin
      address <= {hs_addr, 2'b00};
      write <= hs_write;
      wdata <= hs_wdata;
    end
  end

  // Decode the address
  logic                is_id;
  logic                is_force_up;
  logic                is_force_down;
  logic                is_link_state;
  logic                is_port_status;
  logic                is_counter;
  logic                is_table;
  logic [2:0]          counter_port;
  logic [3:0]          counter_index;
  logic                mapped;
  logic [31:0]         read_data;

  assign counter_port = {address[9], address[7:6]};
  assign counter_index = address[5:2];
  assign is_id = address == 16'h0000;
  assign is_force_up = address == 16'h0010;
  assign is_force_down = address == 16'h0014;
  assign is_link_state = address == 16'h0018;
  assign is_port_status = address == 16'h001C;
  assign is_counter = address[15:10] == 6'b0 && address[9] != address[8] && counter_index < 4'(COUNTERS);
  assign is_table = address[15:14] == 2'b01;
  assign mapped = is_id || is_force_up || is_force_down || is_link_state || is_port_status || is_counter || is_table;

  always_comb begin
    read_data = '0;
    if (is_id) begin
      read_data = {16'h4657, 16'(FLIT_W)};
    end
    if (is_force_up) begin
      read_data[PORTS-1:0] = force_up;
    end
    if (is_force_down) begin
      read_data[PORTS-1:0] = force_down;
    end
    if (is_link_state) begin
      read_data[15:0] = {link_up, link_synced};
    end
    if (is_port_status) begin
      read_data[15:0] = {tx_ready, aligned};
    end
    for (int k = 0; k < COUNTERS; k++) begin
      if (is_counter && counter_index == 4'(k)) begin
        read_data = counter[counter_port][k];
      end
    end
  end

  // Send label1 writes with the staging word, and every table read, to the bank
  logic table_access;

  assign table_access = is_table && (!write || address[2]);
  assign table_req_write = write;
  assign table_req_dest = address[13:3];
  assign table_req_data = {wdata, staging};

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      hs_ack <= 1'b0;
      table_req_valid <= 1'b0;
      force_up <= '0;
      force_down <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (table_access) begin
            state <= TABLE;
            table_req_valid <= 1'b1;
          end else begin
            state <= ACK;
            hs_ack <= 1'b1;
            if (write && is_force_up) begin
              force_up <= wdata[PORTS-1:0];
            end
            if (write && is_force_down) begin
              force_down <= wdata[PORTS-1:0];
            end
          end
        end
        TABLE: begin
          if (table_rsp_valid) begin
            state <= ACK;
            table_req_valid <= 1'b0;
            hs_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            hs_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staging <= '0;
    end else if (state == DECODE && write && is_table && !address[2]) begin
      staging <= wdata;
    end
  end

  // Load the response words only as the acknowledge rises, and leave them out of the reset. The slave
  // still sees an acknowledge for up to two hclk cycles after the core reset clears it, and samples
  // these words behind it.
  always_ff @(posedge clk) begin
    if (!rst && state == DECODE && !table_access) begin
      hs_rdata <= read_data;
      hs_err <= !mapped;
    end else if (!rst && state == TABLE && table_rsp_valid) begin
      hs_rdata <= address[2] ? table_rsp_entry[63:32] : table_rsp_entry[31:0];
      hs_err <= 1'b0;
    end
  end

endmodule
