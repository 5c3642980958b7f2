// Carry-save adder tree

module dpd_carry_save #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 15
) (
  input  logic [OPERANDS*WIDTH-1:0] operands,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  if (OPERANDS <= 2) begin : g_last
    assign sum   = operands[WIDTH-1:0];
    assign carry = operands[OPERANDS*WIDTH-1 -: WIDTH];
  end else begin : g_level
    localparam int ADDERS = OPERANDS / 3;
    localparam int REDUCED = OPERANDS - ADDERS;

    logic [REDUCED*WIDTH-1:0] reduced;

    // Reduce three rows to two
    for (genvar adder = 0; adder < ADDERS; adder++) begin : g_adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first  = operands[WIDTH*(3*adder) +: WIDTH];
      assign second = operands[WIDTH*(3*adder+1) +: WIDTH];
      assign third  = operands[WIDTH*(3*adder+2) +: WIDTH];

      assign reduced[WIDTH*(2*adder) +: WIDTH]   = first ^ second ^ third;
      assign reduced[WIDTH*(2*adder+1) +: WIDTH] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    // Pass the remaining rows
    if (OPERANDS > 3 * ADDERS) begin : g_pass
      assign reduced[REDUCED*WIDTH-1 : 2*ADDERS*WIDTH] = operands[OPERANDS*WIDTH-1 : 3*ADDERS*WIDTH];
    end

    dpd_carry_save #(
      .OPERANDS (REDUCED),
      .WIDTH    (WIDTH)
    ) u_next (
      .operands (reduced),
      .sum      (sum),
      .carry    (carry)
    );
  end

endmodule
