// PCS transmit-side word sink
module pcs_receiver
  import fwd_pkg::*;
  import fwd_model_pkg::*;
  import fwd_bench_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [WORD_W-1:0] data,
  input  logic              valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAM_W = 2 * WORD_W + FLIT_W;

  // Transmit reset takes effect at the port within this many tx_clk edges of tx_rst_n falling
  localparam int RESET_EDGES = 5;

  logic [STREAM_W-1:0] stream;
  int fill;
  int reset_edges;
  int idle_errors;
  int pulse_edges;

  initial begin
    stream = '0;
    fill = 0;
    reset_edges = 0;
    idle_errors = 0;
    pulse_edges = 0;
  end

  // A reset shorter than a clock period may fall between two sampling edges. The design
  // still resets on the next edges and sends nothing for a while, so a flit cut short there
  // is dropped.
  always @(negedge rst_n) pulse_edges = RESET_EDGES;

  // Sample mid-cycle. The stream restarts on a flit boundary after every transmit reset.
  always @(negedge clk) begin
    flit_t flit;
    if (pulse_edges > 0) pulse_edges--;
    if (!rst_n) begin
      fill = 0;
      reset_edges++;
      if (reset_edges > RESET_EDGES && valid !== 1'b0) begin
        model.error($realtime, $sformatf("output %0d: pcs_tx_valid is %b in transmit reset", PORT, valid));
      end
    end else begin
      reset_edges = 0;
      if ($isunknown(valid)) begin
        model.error($realtime, $sformatf("output %0d: pcs_tx_valid is unknown", PORT));
      end else if (!valid && fill != 0 && pulse_edges > 0) begin
        fill = 0;
      end else if (!valid && fill != 0) begin
        model.error($realtime, $sformatf("output %0d: the stream paused %0d bits into a flit", PORT, fill));
        fill = 0;
      end else if (valid) begin
        stream[STREAM_W - 1 - fill -: WORD_W] = data;
        fill += WORD_W;
        while (fill >= FLIT_W) begin
          flit = stream[STREAM_W-1 -: FLIT_W];
          stream = stream << FLIT_W;
          fill -= FLIT_W;
          if (crc_ok(flit) && flit[KIND_BIT] === 1'b0) begin
            if (flit !== idle_flit()) begin
              idle_errors++;
              if (idle_errors <= 4) model.error($realtime, $sformatf("output %0d: idle flit with fields set", PORT));
            end
          end else begin
            traffic[PORT].received++;
            model.deliver(PORT, flit, $realtime);
          end
        end
      end
    end
  end

endmodule
