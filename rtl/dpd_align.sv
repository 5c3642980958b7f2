// Lag alignment

module dpd_align (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [4:0]         phase,
  output logic               tx_even_re,
  output logic               tx_odd_re,
  output logic [7:0]         tx_row,
  output logic               obs_re,
  output logic [6:0]         obs_row,
  input  logic [63:0]        tx_even_word,
  input  logic [63:0]        tx_odd_word,
  input  logic [39:0]        obs_samples,
  output logic               done,
  output logic [5:0]         lag,
  output logic signed [21:0] peak
);

  // Read stage
  logic       read_valid;
  logic [8:0] read_sample;
  logic       read_usable;
  logic       read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (start) begin
      read_valid <= 1'b1;
    end else if (read_last) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_sample <= '0;
    end else if (read_valid) begin
      read_sample <= read_sample + 9'd1;
    end
  end

  assign read_last  = read_valid && read_sample == 9'd511;
  assign tx_even_re = read_valid && !read_sample[0];
  assign tx_odd_re  = read_valid && read_sample[0];
  assign tx_row     = read_sample[8:1];
  assign obs_re     = read_valid;
  assign obs_row    = read_sample[8:2];

  // Skip samples whose lag window starts before symbol 0
  assign read_usable = {read_sample, 5'd0} + 14'(phase) >= 14'd63;

  // Macro read stage
  logic       fetch_valid;
  logic       fetch_last;
  logic       fetch_usable;
  logic       fetch_odd;
  logic [1:0] fetch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      fetch_last  <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    fetch_usable <= read_usable;
    fetch_odd    <= read_sample[0];
    fetch_slot   <= read_sample[1:0];
  end

  // Candidate select stage
  logic       select_valid;
  logic       select_last;
  logic       select_usable;
  logic       select_odd;
  logic [1:0] select_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_last  <= 1'b0;
    end else begin
      select_valid <= fetch_valid;
      select_last  <= fetch_last;
    end
  end

  always_ff @(posedge clk) begin
    select_usable <= fetch_usable;
    select_odd    <= fetch_odd;
    select_slot   <= fetch_slot;
  end

  // Hold the two words before the current one
  logic [63:0]  select_word;
  logic [127:0] history;

  assign select_word = select_odd ? tx_odd_word : tx_even_word;

  always_ff @(posedge clk) begin
    if (select_valid) begin
      history <= {select_word, history[127:64]};
    end
  end

  // Slot r holds lag (p - r) mod 64, so only slots up to p take the newest word
  logic [127:0] window;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      if (r > int'(phase)) begin
        window[2 * r +: 2] = history[2 * r +: 2];
      end else begin
        window[2 * r +: 2] = select_word[2 * r +: 2];
      end
    end
    window[127:64] = history[127:64];
  end

  // Form the sample times each level
  logic signed [9:0]  sample;
  logic signed [11:0] sample_one;
  logic signed [11:0] sample_three;
  logic               select_used;

  assign sample       = obs_samples[10 * select_slot +: 10];
  assign sample_one   = 12'(sample);
  assign sample_three = sample_one + (sample_one <<< 1);
  assign select_used  = select_valid && select_usable;

  // Accumulate stage
  logic               accumulate_last;
  logic [127:0]       candidate;
  logic signed [11:0] product [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_last <= 1'b0;
    end else begin
      accumulate_last <= select_last;
    end
  end

  // Index the products by Gray code
  always_ff @(posedge clk) begin
    candidate <= window;
    if (select_used) begin
      product[0] <= -sample_three;
      product[1] <= -sample_one;
      product[2] <= sample_three;
      product[3] <= sample_one;
    end else begin
      product[0] <= '0;
      product[1] <= '0;
      product[2] <= '0;
      product[3] <= '0;
    end
  end

  // Scan control
  logic       scan_valid;
  logic [5:0] scan_count;
  logic [5:0] scan_lag;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_valid <= 1'b0;
    end else if (accumulate_last) begin
      scan_valid <= 1'b1;
    end else if (scan_count == 6'd63) begin
      scan_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || accumulate_last) begin
      scan_count <= '0;
    end else if (scan_valid) begin
      scan_count <= scan_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_last) begin
      scan_lag <= 6'(phase);
    end else if (scan_valid) begin
      scan_lag <= scan_lag - 6'd1;
    end
  end

  // Correlate every slot
  logic signed [21:0] accumulator [64];
  logic signed [21:0] sum [64];
  logic signed [21:0] following [64];

  always_comb begin
    for (int r = 0; r < 64; r++) begin
      sum[r] = accumulator[r] + 22'(product[candidate[2 * r +: 2]]);
    end
  end

  // Rotate the slots through slot 0 to scan them
  always_comb begin
    for (int r = 0; r < 63; r++) begin
      following[r] = accumulator[r + 1];
    end
    following[63] = '0;
  end

  // Select after the adder to keep the wide control fanout off the carry path
  always_ff @(posedge clk) begin
    for (int r = 0; r < 64; r++) begin
      if (start) begin
        accumulator[r] <= '0;
      end else if (scan_valid) begin
        accumulator[r] <= following[r];
      end else begin
        accumulator[r] <= sum[r];
      end
    end
  end

  // Keep the smallest lag of equal peaks
  logic signed [21:0] scan_value;
  logic               scan_better;

  assign scan_value  = accumulator[0];
  assign scan_better = scan_value > peak || (scan_value == peak && scan_lag < lag);

  always_ff @(posedge clk) begin
    if (scan_valid && (scan_count == 6'd0 || scan_better)) begin
      lag  <= scan_lag;
      peak <= scan_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= scan_valid && scan_count == 6'd63;
    end
  end

endmodule
