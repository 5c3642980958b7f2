// Coefficient banks

module dpd_coef_bank #(
  parameter int TAPS = 7
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 swap,
  input  logic                 shadow_we,
  input  logic                 shadow_is_table,
  input  logic [5:0]           shadow_index,
  input  logic [9:0]           shadow_wdata,
  output logic                 bank_sel,
  output logic [TAPS*10-1:0]   active_taps,
  output logic [383:0]         active_table,
  output logic [TAPS*10-1:0]   shadow_taps,
  output logic [383:0]         shadow_table
);

  // Toggle the bank number
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_sel <= 1'b0;
    end else if (swap) begin
      bank_sel <= !bank_sel;
    end
  end

  // The active and shadow sets exchange contents on a swap, so bank_sel drives no select and the
  // outputs come straight from flops. Reset clears the shadow on its first edge and the active
  // set from the shadow on the next one.
  logic       exchange;
  logic [9:0] write_value;

  assign exchange    = swap || rst;
  assign write_value = rst ? 10'd0 : shadow_wdata;

  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic       hit;
    logic       shadow_load;
    logic       active_clock;
    logic       shadow_clock;
    logic [9:0] active_value;
    logic [9:0] shadow_value;

    assign hit         = rst || (shadow_we && !shadow_is_table && shadow_index == 6'(tap));
    assign shadow_load = hit || swap;

    dpd_clock_gate u_active_gate (
      .clk     (clk),
      .en      (exchange),
      .scan_en (scan_en),
      .gclk    (active_clock)
    );

    dpd_clock_gate u_shadow_gate (
      .clk     (clk),
      .en      (shadow_load),
      .scan_en (scan_en),
      .gclk    (shadow_clock)
    );

    always_ff @(posedge active_clock) begin
      active_value <= shadow_value;
    end

    // A write in the swap cycle lands in the new shadow, never in the set going live
    always_ff @(posedge shadow_clock) begin
      shadow_value <= hit ? write_value : active_value;
    end

    assign active_taps[10*tap +: 10] = active_value;
    assign shadow_taps[10*tap +: 10] = shadow_value;
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic       hit;
    logic       shadow_load;
    logic       active_clock;
    logic       shadow_clock;
    logic [5:0] active_value;
    logic [5:0] shadow_value;

    assign hit         = rst || (shadow_we && shadow_is_table && shadow_index == 6'(entry));
    assign shadow_load = hit || swap;

    dpd_clock_gate u_active_gate (
      .clk     (clk),
      .en      (exchange),
      .scan_en (scan_en),
      .gclk    (active_clock)
    );

    dpd_clock_gate u_shadow_gate (
      .clk     (clk),
      .en      (shadow_load),
      .scan_en (scan_en),
      .gclk    (shadow_clock)
    );

    always_ff @(posedge active_clock) begin
      active_value <= shadow_value;
    end

    always_ff @(posedge shadow_clock) begin
      shadow_value <= hit ? write_value[5:0] : active_value;
    end

    assign active_table[6*entry +: 6] = active_value;
    assign shadow_table[6*entry +: 6] = shadow_value;
  end

endmodule
