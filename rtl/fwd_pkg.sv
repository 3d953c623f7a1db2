// Forwarder constants and flit fields
package fwd_pkg;

  localparam int FLIT_W = 192;

  localparam int PORTS = 8;
  localparam int VCS = 4;
  localparam int VC_DEPTH = 32;
  localparam int WORD_W = 256;
  localparam int LABEL_W = 32;
  localparam int DEST_W = 11;
  localparam int CRC_W = 32;
  localparam int HEADER_W = 46;
  localparam int PAYLOAD_W = FLIT_W - HEADER_W - CRC_W;

  // Field positions, counted from bit 0 of the flit
  localparam int LABEL_LSB = FLIT_W - LABEL_W;
  localparam int DEST_LSB = LABEL_LSB - DEST_W;
  localparam int VC_LSB = DEST_LSB - 2;
  localparam int KIND_BIT = VC_LSB - 1;
  localparam int PAYLOAD_LSB = CRC_W;

  // Alignment unit and entries of the clock-crossing FIFOs
  localparam int ALIGN_W = (FLIT_W % WORD_W == 0) ? WORD_W
                         : (FLIT_W % 128 == 0 && WORD_W % 128 == 0) ? 128 : 64;
  localparam int FLITS_PER_ENTRY = (FLIT_W < WORD_W) ? 2 : 1;
  localparam int SLICES = FLIT_W / 64;
  localparam int HOLD_DEPTH = 8;
  localparam int CHOICE_DEPTH = HOLD_DEPTH - 1;

  // Alignment hunting
  localparam int SLIP_AFTER_BAD = 16;
  localparam int ALIGNED_AFTER_GOOD = 8;

  localparam int TX_CREDITS = 16;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;

  // CRC of the protected bits, MSB first, register preset to ones, result inverted
  function automatic logic [31:0] crc_of(input logic [FLIT_W-1:0] flit);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int i = FLIT_W - 1; i >= CRC_W; i--) begin
      if (state[31] ^ flit[i]) begin
        state = {state[30:0], 1'b0} ^ CRC_POLY;
      end else begin
        state = {state[30:0], 1'b0};
      end
    end
    return ~state;
  endfunction

  // CRC change caused by a label change, linear in the label difference
  function automatic logic [31:0] crc_label_delta(input logic [31:0] label_diff);
    logic [31:0] state;
    state = 32'h0;
    for (int i = FLIT_W - 1; i >= CRC_W; i--) begin
      logic bit_in;
      bit_in = (i >= LABEL_LSB) ? label_diff[i - LABEL_LSB] : 1'b0;
      if (state[31] ^ bit_in) begin
        state = {state[30:0], 1'b0} ^ CRC_POLY;
      end else begin
        state = {state[30:0], 1'b0};
      end
    end
    return state;
  endfunction

  // Idle flit: every field zero, kind idle, valid CRC
  function automatic logic [FLIT_W-1:0] idle_flit();
    logic [FLIT_W-1:0] flit;
    flit = '0;
    flit[CRC_W-1:0] = crc_of(flit);
    return flit;
  endfunction

endpackage
