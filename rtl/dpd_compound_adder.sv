// Compound prefix adder

module dpd_compound_adder #(
  parameter int WIDTH = 15,
  parameter int DROP = 4
) (
  input  logic [WIDTH-1:0]    first,
  input  logic [WIDTH-1:0]    second,
  output logic [WIDTH-1:DROP] total,
  output logic [WIDTH-1:DROP] total_up
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;
  logic [WIDTH-1:0] next_generate;
  logic [WIDTH-1:0] next_propagate;

  always_comb begin
    half_sum        = first ^ second;
    group_generate  = first & second;
    group_propagate = half_sum;

    // Form the prefix carries in the Kogge-Stone pattern
    for (int level = 0; level < LEVELS; level++) begin
      next_generate  = group_generate;
      next_propagate = group_propagate;
      for (int position = 0; position < WIDTH; position++) begin
        if (position >= (1 << level)) begin
          next_generate[position]  = group_generate[position] | (group_propagate[position] & group_generate[position-(1<<level)]);
          next_propagate[position] = group_propagate[position] & group_propagate[position-(1<<level)];
        end
      end
      group_generate  = next_generate;
      group_propagate = next_propagate;
    end

    // Add with carry in of zero and of one, above the dropped bits
    for (int position = DROP; position < WIDTH; position++) begin
      total[position]    = half_sum[position] ^ group_generate[position-1];
      total_up[position] = half_sum[position] ^ (group_generate[position-1] | group_propagate[position-1]);
    end
  end

endmodule
