// Reset synchronizer

module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  logic meta;

  // Assert and release on the clock, because no ASAP7 scan flop has an asynchronous reset.
  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    rst  <= meta;
  end

endmodule
