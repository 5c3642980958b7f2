// Coefficient broadcast

module dpd_broadcast #(
  parameter int TAPS = 7
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   swap,
  input  logic [TAPS*10-1:0]     active_taps,
  input  logic [383:0]           active_table,
  output logic [4*TAPS*10-1:0]   group_single,
  output logic [4*TAPS*12-1:0]   group_triple,
  output logic [4*384-1:0]       group_table
);

  localparam int GROUPS = 4;

  logic               reload;
  logic [TAPS*12-1:0] triple;

  // Reload on the edge after bank_sel toggles, and in reset
  always_ff @(posedge clk) begin
    reload <= rst || swap;
  end

  // Form the triple multiples
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [11:0] single_wide;

    assign single_wide          = 12'(signed'(active_taps[10*tap +: 10]));
    assign triple[12*tap +: 12] = (single_wide << 1) + single_wide;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic               tap_clock;
    logic               table_clock;
    logic [TAPS*10-1:0] single_copy;
    logic [TAPS*12-1:0] triple_copy;
    logic [383:0]       table_copy;

    dpd_clock_gate u_tap_gate (
      .clk     (clk),
      .en      (reload),
      .scan_en (scan_en),
      .gclk    (tap_clock)
    );

    dpd_clock_gate u_table_gate (
      .clk     (clk),
      .en      (reload),
      .scan_en (scan_en),
      .gclk    (table_clock)
    );

    // Copy the active bank
    always_ff @(posedge tap_clock) begin
      single_copy <= active_taps;
      triple_copy <= triple;
    end

    always_ff @(posedge table_clock) begin
      table_copy <= active_table;
    end

    assign group_single[TAPS*10*group +: TAPS*10] = single_copy;
    assign group_triple[TAPS*12*group +: TAPS*12] = triple_copy;
    assign group_table[384*group +: 384]          = table_copy;
  end

endmodule
