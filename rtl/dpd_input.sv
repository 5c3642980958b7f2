// Symbol input and word history

module dpd_input #(
  parameter int TAPS = 7
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [63:0]          sym_data,
  input  logic                 sym_valid,
  output logic                 cap_valid,
  output logic [63:0]          cap_word,
  output logic [3:0]           group_valid,
  output logic                 dac_valid,
  output logic [2*TAPS+61:0]   window,
  output logic                 fill_done,
  output logic                 mid_scale
);

  localparam int GROUPS = 4;
  localparam int TAIL = 2 * (TAPS - 3);
  localparam int FILL_WORDS = 6;

  logic [63:0] word_q;
  logic        dac_valid_q;

  // Register the word every cycle
  always_ff @(posedge clk) begin
    word_q <= sym_data;
  end

  // Synthesis merges equal flops unless every copy is its own kept register, so each valid_q
  // copy has a block of its own.
  (* keep *) logic capture_valid_q;
  (* keep *) logic output_valid_q;

  (* keep *) always_ff @(posedge clk) begin
    capture_valid_q <= sym_valid;
  end

  (* keep *) always_ff @(posedge clk) begin
    output_valid_q <= sym_valid;
  end

  // Delay valid to the DAC edge
  always_ff @(posedge clk) begin
    dac_valid_q <= output_valid_q;
  end

  assign cap_valid   = capture_valid_q;
  assign cap_word    = word_q;
  assign dac_valid   = dac_valid_q;

  logic [GROUPS-1:0] group_clock;
  logic [63:0]       previous_word;
  logic [TAIL-1:0]   tail;
  logic [3:0]        lookahead;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    (* keep *) logic valid_q;

    (* keep *) always_ff @(posedge clk) begin
      valid_q <= sym_valid;
    end

    assign group_valid[group] = valid_q;

    dpd_clock_gate u_gate (
      .clk     (clk),
      .en      (valid_q),
      .scan_en (scan_en),
      .gclk    (group_clock[group])
    );

    logic [15:0] current_part;
    logic [15:0] previous_part;

    // Shift the history by one word
    always_ff @(posedge group_clock[group]) begin
      current_part  <= word_q[16*group +: 16];
      previous_part <= current_part;
    end

    assign previous_word[16*group +: 16] = previous_part;
  end

  // The first lanes read the end of the word before last, and the last lanes read the start of
  // the newest word. Hold those symbols in the group that reads them to keep S2 local.
  always_ff @(posedge group_clock[0]) begin
    tail <= previous_word[63 -: TAIL];
  end

  always_ff @(posedge group_clock[GROUPS-1]) begin
    lookahead <= word_q[3:0];
  end

  assign window = {lookahead, previous_word, tail};

  logic [2:0] fill_count;
  logic       fill_done_q;

  // Count the fill after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_count  <= '0;
      fill_done_q <= 1'b0;
    end else if (output_valid_q && !fill_done_q) begin
      fill_count  <= fill_count + 3'd1;
      fill_done_q <= (fill_count == 3'(FILL_WORDS - 1));
    end
  end

  assign fill_done = fill_done_q;
  assign mid_scale = rst || !fill_done_q;

endmodule
