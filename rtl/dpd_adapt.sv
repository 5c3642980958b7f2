// Table and tap adaptation

module dpd_adapt #(
  parameter int TAPS = 7
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               accumulate_start,
  input  logic               write_start,
  input  logic [4:0]         phase,
  input  logic [5:0]         lag,
  input  logic [39:0]        ref_levels,
  input  logic [3:0]         tap_shift,
  input  logic [3:0]         table_shift,
  input  logic [TAPS*10-1:0] active_taps,
  input  logic [383:0]       active_table,
  output logic               tx_re,
  output logic [7:0]         tx_even_row,
  output logic [7:0]         tx_odd_row,
  output logic               obs_re,
  output logic [6:0]         obs_row,
  input  logic [63:0]        tx_even_word,
  input  logic [63:0]        tx_odd_word,
  input  logic [39:0]        obs_samples,
  output logic               rf_ren,
  output logic [5:0]         rf_raddr,
  input  logic [63:0]        rf_rdata,
  output logic               rf_wen,
  output logic [5:0]         rf_waddr,
  output logic [63:0]        rf_wdata,
  output logic               accumulate_done,
  output logic               shadow_we,
  output logic               shadow_is_table,
  output logic [5:0]         shadow_index,
  output logic [9:0]         shadow_wdata,
  output logic               shadow_last,
  output logic [63:0]        visited
);

  // Place the tap window of sample 0
  logic signed [7:0]  first_offset;
  logic signed [10:0] first_word;
  logic [4:0]         symbol_offset;
  logic               spill;

  // Register the offset on every cycle, since the lag is final a cycle before the start
  always_ff @(posedge clk) begin
    first_offset <= 8'(phase) - 8'(lag) + 8'(3 - TAPS);
  end

  assign first_word = 11'(first_offset >>> 5);

  always_ff @(posedge clk) begin
    if (accumulate_start) begin
      symbol_offset <= first_offset[4:0];
      spill         <= 6'(first_offset[4:0]) + 6'(TAPS) > 6'd32;
    end
  end

  // Read stage
  logic               issue_valid;
  logic               issue_last;
  logic               issue_usable;
  logic [8:0]         issue_sample;
  logic signed [10:0] issue_word;
  logic signed [10:0] word_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (accumulate_start) begin
      issue_valid <= 1'b1;
    end else if (issue_last) begin
      issue_valid <= 1'b0;
    end
  end

  assign word_next = accumulate_start ? first_word : issue_word + 11'sd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_sample <= '0;
      issue_word   <= '0;
      tx_even_row  <= '0;
      tx_odd_row   <= '0;
    end else if (accumulate_start || issue_valid) begin
      issue_sample <= accumulate_start ? 9'd0 : issue_sample + 9'd1;
      issue_word   <= word_next;
      tx_even_row  <= 8'((word_next + 11'sd1) >>> 1);
      tx_odd_row   <= 8'(word_next >>> 1);
    end
  end

  assign issue_last = issue_valid && issue_sample == 9'd511;
  assign tx_re      = issue_valid;
  assign obs_re     = issue_valid;
  assign obs_row    = issue_sample[8:2];

  // Skip windows that leave the capture
  assign issue_usable = issue_word >= 11'sd0 && !(issue_word == 11'sd511 && spill);

  // Macro read stage
  logic       fetch_valid;
  logic       fetch_last;
  logic       fetch_usable;
  logic       fetch_low_odd;
  logic [1:0] fetch_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_last  <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_last  <= issue_last;
    end
  end

  always_ff @(posedge clk) begin
    fetch_usable  <= issue_usable;
    fetch_low_odd <= issue_word[0];
    fetch_slot    <= issue_sample[1:0];
  end

  // Symbol select stage
  logic       select_valid;
  logic       select_last;
  logic       select_usable;
  logic       select_low_odd;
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
    select_usable  <= fetch_usable;
    select_low_odd <= fetch_low_odd;
    select_slot    <= fetch_slot;
  end

  // Cut symbols j+3-TAPS to j+2 from two words
  logic [127:0]      pair;
  logic [2*TAPS-1:0] window;
  logic [1:0]        before_code;
  logic [1:0]        center_code;
  logic [1:0]        after_code;
  logic [5:0]        select_pattern;
  logic signed [9:0] select_sample;
  logic signed [9:0] select_reference;
  logic [TAPS-1:0]   select_positive;

  assign pair             = select_low_odd ? {tx_even_word, tx_odd_word} : {tx_odd_word, tx_even_word};
  assign window           = pair[{1'b0, symbol_offset, 1'b0} +: 2 * TAPS];
  assign before_code      = window[2 * (TAPS - 4) +: 2];
  assign center_code      = window[2 * (TAPS - 3) +: 2];
  assign after_code       = window[2 * (TAPS - 2) +: 2];
  assign select_pattern   = {before_code, center_code, after_code};
  assign select_sample    = obs_samples[10 * select_slot +: 10];
  assign select_reference = ref_levels[10 * center_code +: 10];

  // Take the sign of a(j+2-k)
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      select_positive[k] = window[2 * (TAPS - 1 - k) + 1];
    end
  end

  // Error stage, also the sum read
  logic               error_valid;
  logic               error_last;
  logic [5:0]         error_pattern;
  logic signed [9:0]  error_sample;
  logic signed [9:0]  error_reference;
  logic [TAPS-1:0]    error_positive;
  logic signed [10:0] error_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_valid <= 1'b0;
      error_last  <= 1'b0;
    end else begin
      error_valid <= select_valid && select_usable;
      error_last  <= select_last;
    end
  end

  always_ff @(posedge clk) begin
    error_pattern   <= select_pattern;
    error_sample    <= select_sample;
    error_reference <= select_reference;
    error_positive  <= select_positive;
  end

  assign error_value = 11'(error_sample) - 11'(error_reference);

  // Update stage
  logic               update_valid;
  logic               update_last;
  logic [5:0]         update_pattern;
  logic signed [10:0] update_error;
  logic               update_zero;
  logic [TAPS-1:0]    update_positive;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= 1'b0;
      update_last  <= 1'b0;
    end else begin
      update_valid <= error_valid;
      update_last  <= error_last;
    end
  end

  always_ff @(posedge clk) begin
    update_pattern  <= error_pattern;
    update_error    <= error_value;
    update_zero     <= error_value == 11'sd0;
    update_positive <= error_positive;
  end

  // Correlate error and symbol signs
  logic signed [10:0] gradient [TAPS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      if (accumulate_start) begin
        gradient[k] <= '0;
      end else if (update_valid && !update_zero) begin
        if (update_error[10] == update_positive[k]) begin
          gradient[k] <= gradient[k] - 11'sd1;
        end else begin
          gradient[k] <= gradient[k] + 11'sd1;
        end
      end
    end
  end

  // Mark visited patterns
  always_ff @(posedge clk) begin
    if (accumulate_start) begin
      visited <= '0;
    end else if (update_valid) begin
      visited[update_pattern] <= 1'b1;
    end
  end

  // Register the stored sum
  logic signed [20:0] stored_error;
  logic [9:0]         stored_count;

  always_ff @(posedge clk) begin
    stored_error <= rf_rdata[20:0];
    stored_count <= rf_rdata[41:32];
  end

  // Sum stage
  logic               sum_valid;
  logic               sum_last;
  logic [5:0]         sum_pattern;
  logic signed [10:0] sum_error;
  logic               sum_visited;
  logic [2:0]         forward;

  // Sums of the last three samples, the first one being written
  logic               recent_valid [2];
  logic [5:0]         recent_pattern [2];
  logic signed [20:0] recent_error [3];
  logic [9:0]         recent_count [3];
  logic               recent_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= update_valid;
      sum_last  <= update_last;
    end
  end

  // The read misses the last three sums, since the oldest is written in the cycle of the read
  // and the macro then returns the old word. Forward them from the pipe instead.
  always_ff @(posedge clk) begin
    sum_pattern <= update_pattern;
    sum_error   <= update_error;
    sum_visited <= visited[update_pattern];
    forward[0]  <= sum_valid && sum_pattern == update_pattern;
    forward[1]  <= recent_valid[0] && recent_pattern[0] == update_pattern;
    forward[2]  <= recent_valid[1] && recent_pattern[1] == update_pattern;
  end

  // Pick the newest sum, with unvisited entries read as zero
  logic signed [20:0] base_error;
  logic [9:0]         base_count;

  always_comb begin
    if (forward[0]) begin
      base_error = recent_error[0];
      base_count = recent_count[0];
    end else if (forward[1]) begin
      base_error = recent_error[1];
      base_count = recent_count[1];
    end else if (forward[2]) begin
      base_error = recent_error[2];
      base_count = recent_count[2];
    end else if (sum_visited) begin
      base_error = stored_error;
      base_count = stored_count;
    end else begin
      base_error = '0;
      base_count = '0;
    end
  end

  // Write stage and its two copies
  always_ff @(posedge clk) begin
    if (rst) begin
      recent_valid[0] <= 1'b0;
      recent_valid[1] <= 1'b0;
      recent_last     <= 1'b0;
      accumulate_done <= 1'b0;
    end else begin
      recent_valid[0] <= sum_valid;
      recent_valid[1] <= recent_valid[0];
      recent_last     <= sum_last;
      accumulate_done <= recent_last;
    end
  end

  always_ff @(posedge clk) begin
    recent_pattern[0] <= sum_pattern;
    recent_pattern[1] <= recent_pattern[0];
    recent_error[0]   <= base_error + 21'(sum_error);
    recent_error[1]   <= recent_error[0];
    recent_error[2]   <= recent_error[1];
    recent_count[0]   <= base_count + 10'd1;
    recent_count[1]   <= recent_count[0];
    recent_count[2]   <= recent_count[1];
  end

  assign rf_wen   = recent_valid[0];
  assign rf_waddr = recent_pattern[0];
  assign rf_wdata = {22'd0, recent_count[0], {11{recent_error[0][20]}}, recent_error[0]};

  // Count the shadow entries, table first and then taps
  logic       entry_valid;
  logic       entry_last;
  logic [6:0] entry;

  assign entry_last = entry_valid && entry == 7'(64 + TAPS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (write_start) begin
      entry_valid <= 1'b1;
    end else if (entry_last) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || write_start) begin
      entry <= '0;
    end else if (entry_valid) begin
      entry <= entry + 7'd1;
    end
  end

  // Share the read port between the sums and the write-back
  assign rf_ren   = entry_valid ? !entry[6] : error_valid;
  assign rf_raddr = entry_valid ? entry[5:0] : error_pattern;

  // Lookup stage
  logic       lookup_valid;
  logic       lookup_last;
  logic       lookup_tap;
  logic [5:0] lookup_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_last  <= 1'b0;
    end else begin
      lookup_valid <= entry_valid;
      lookup_last  <= entry_last;
    end
  end

  always_ff @(posedge clk) begin
    lookup_tap   <= entry[6];
    lookup_index <= entry[5:0];
  end

  // Fetch the active value and the tap count
  logic signed [9:0]  lookup_current;
  logic signed [10:0] lookup_gradient;
  logic signed [9:0]  tap_value;

  always_comb begin
    tap_value       = '0;
    lookup_gradient = '0;
    for (int k = 0; k < TAPS; k++) begin
      if (lookup_index[3:0] == 4'(k)) begin
        tap_value       = active_taps[10 * k +: 10];
        lookup_gradient = gradient[k];
      end
    end
  end

  assign lookup_current = lookup_tap ? tap_value : 10'(signed'(active_table[6 * lookup_index +: 6]));

  // Scale stage
  logic               scale_valid;
  logic               scale_last;
  logic               scale_tap;
  logic [5:0]         scale_index;
  logic               scale_visited;
  logic signed [9:0]  scale_current;
  logic signed [10:0] scale_gradient;
  logic signed [20:0] scale_value;
  logic [3:0]         scale_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale_valid <= 1'b0;
      scale_last  <= 1'b0;
    end else begin
      scale_valid <= lookup_valid;
      scale_last  <= lookup_last;
    end
  end

  always_ff @(posedge clk) begin
    scale_tap      <= lookup_tap;
    scale_index    <= lookup_index;
    scale_visited  <= visited[lookup_index];
    scale_current  <= lookup_current;
    scale_gradient <= lookup_gradient;
  end

  // Unvisited entries keep their value, so they shift zero
  always_comb begin
    if (scale_tap) begin
      scale_value = 21'(scale_gradient);
      scale_shift = tap_shift;
    end else begin
      scale_value = scale_visited ? stored_error : 21'sd0;
      scale_shift = table_shift;
    end
  end

  // Limit stage
  logic               limit_valid;
  logic               limit_last;
  logic               limit_tap;
  logic [5:0]         limit_index;
  logic signed [9:0]  limit_current;
  logic signed [20:0] limit_step;
  logic signed [21:0] difference;
  logic signed [9:0]  limited;

  always_ff @(posedge clk) begin
    if (rst) begin
      limit_valid <= 1'b0;
      limit_last  <= 1'b0;
    end else begin
      limit_valid <= scale_valid;
      limit_last  <= scale_last;
    end
  end

  always_ff @(posedge clk) begin
    limit_tap     <= scale_tap;
    limit_index   <= scale_index;
    limit_current <= scale_current;
    limit_step    <= scale_value >>> scale_shift;
  end

  assign difference = 22'(limit_current) - 22'(limit_step);

  // Saturate to the entry width
  always_comb begin
    if (limit_tap) begin
      if (difference > 22'sd511) begin
        limited = 10'sd511;
      end else if (difference < -22'sd512) begin
        limited = -10'sd512;
      end else begin
        limited = difference[9:0];
      end
    end else begin
      if (difference > 22'sd31) begin
        limited = 10'sd31;
      end else if (difference < -22'sd32) begin
        limited = -10'sd32;
      end else begin
        limited = difference[9:0];
      end
    end
  end

  // Shadow write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_we   <= 1'b0;
      shadow_last <= 1'b0;
    end else begin
      shadow_we   <= limit_valid;
      shadow_last <= limit_last;
    end
  end

  always_ff @(posedge clk) begin
    shadow_is_table <= !limit_tap;
    shadow_index    <= limit_index;
    shadow_wdata    <= limited;
  end

endmodule
