// PCS boundary register
module pcs_register
  import fwd_pkg::*;
(
  input  logic              clk,
  input  logic [WORD_W-1:0] data_in,
  input  logic              valid_in,
  output logic [WORD_W-1:0] data_out,
  output logic              valid_out
);

  always_ff @(posedge clk) begin
    data_out  <= data_in;
    valid_out <= valid_in;
  end

endmodule
