// Correction lane

module dpd_corr_lane #(
  parameter int TAPS = 7
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 valid,
  input  logic                 mid_scale,
  input  logic [2*TAPS-1:0]    symbols,
  input  logic [TAPS*10-1:0]   single,
  input  logic [TAPS*12-1:0]   triple,
  input  logic [383:0]         pattern_table,
  output logic [7:0]           dac_code
);

  localparam int WIDTH = 15;
  localparam int OPERANDS = 2 * TAPS + 1;

  // Each term is offset to unsigned by flipping its sign bit, and the rounding constant is 7.
  // The bias takes back the offsets (2048 per tap, 128 for the table) and adds the 7.
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(7 - 128 - 2048 * TAPS);

  logic front_clock;
  logic back_clock;
  logic output_clock;
  logic output_enable;

  // Gate the stage clocks
  dpd_clock_gate u_front_gate (
    .clk     (clk),
    .en      (valid),
    .scan_en (scan_en),
    .gclk    (front_clock)
  );

  dpd_clock_gate u_back_gate (
    .clk     (clk),
    .en      (valid),
    .scan_en (scan_en),
    .gclk    (back_clock)
  );

  assign output_enable = valid || rst;

  dpd_clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_enable),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  logic [TAPS*12-1:0] term_next;
  logic [TAPS*12-1:0] term;
  logic [TAPS-1:0]    negative_next;
  logic [TAPS-1:0]    negative;
  logic [5:0]         index;
  logic [5:0]         entry_next;
  logic [5:0]         entry;

  // Select each tap multiple with its sign
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [1:0]  code;
    logic [11:0] multiple;

    assign code = symbols[2*(TAPS-1-tap) +: 2];

    assign multiple = code[0] ? 12'(signed'(single[10*tap +: 10])) : triple[12*tap +: 12];

    assign negative_next[tap]      = !code[1];
    assign term_next[12*tap +: 12] = multiple ^ {12{!code[1]}};
  end

  // Look up the pattern entry
  assign index      = {symbols[2*(TAPS-4) +: 2], symbols[2*(TAPS-3) +: 2], symbols[2*(TAPS-2) +: 2]};
  assign entry_next = pattern_table[6*index +: 6];

  // Register the terms and entry
  always_ff @(posedge front_clock) begin
    term     <= term_next;
    negative <= negative_next;
    entry    <= entry_next;
  end

  logic [OPERANDS*WIDTH-1:0] operands;
  logic [WIDTH-1:0]          sum_next;
  logic [WIDTH-1:0]          carry_next;
  logic [WIDTH-1:0]          sum;
  logic [WIDTH-1:0]          carry;

  // Offset the terms and add the sign corrections
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_operand
    assign operands[WIDTH*tap +: WIDTH] = {3'b000, !term[12*tap+11], term[12*tap +: 11]};
  end

  assign operands[WIDTH*TAPS +: WIDTH]     = {7'd0, !entry[5], entry[4:0], 1'b0, negative[0]};
  assign operands[WIDTH*(TAPS+1) +: WIDTH] = BIAS;

  for (genvar tap = 1; tap < TAPS; tap++) begin : g_correction
    assign operands[WIDTH*(TAPS+1+tap) +: WIDTH] = WIDTH'(negative[tap]);
  end

  dpd_carry_save #(
    .OPERANDS (OPERANDS),
    .WIDTH    (WIDTH)
  ) u_tree (
    .operands (operands),
    .sum      (sum_next),
    .carry    (carry_next)
  );

  logic [WIDTH-1:4] total;
  logic [WIDTH-1:4] total_up;
  logic [WIDTH-5:0] rounded_next;
  logic [WIDTH-5:0] rounded;

  // Add and round
  dpd_compound_adder #(
    .WIDTH (WIDTH),
    .DROP  (4)
  ) u_adder (
    .first    (sum),
    .second   (carry),
    .total    (total),
    .total_up (total_up)
  );

  // Take one more for a sum that is not negative. With the bias of 7 this rounds ties of a
  // positive sum up and ties of a negative sum down, and both adders agree for -7 to -1.
  assign rounded_next = total[WIDTH-1] ? total : total_up;

  // Register the carry-save pair and the rounded sum
  always_ff @(posedge back_clock) begin
    sum     <= sum_next;
    carry   <= carry_next;
    rounded <= rounded_next;
  end

  logic       overflow;
  logic [7:0] saturated;
  logic [7:0] code_next;

  // Saturate and offset
  assign overflow  = rounded[WIDTH-5:7] != {(WIDTH-11){rounded[WIDTH-5]}};
  assign saturated = overflow ? {rounded[WIDTH-5], {7{!rounded[WIDTH-5]}}} : rounded[7:0];
  assign code_next = mid_scale ? 8'h80 : {!saturated[7], saturated[6:0]};

  // Register the DAC code
  always_ff @(posedge output_clock) begin
    dac_code <= code_next;
  end

endmodule
