// Pre-distortion reference model

package dpd_model_pkg;

  localparam int MAX_TAPS = 9;
  localparam int LANES = 32;
  localparam int PATTERNS = 64;
  localparam int CAPTURE_WORDS = 512;
  localparam int CAPTURE_SYMBOLS = 16384;
  localparam int LAGS = 64;
  localparam int LATENCY_WORDS = 5;
  localparam int FILL_WORDS = 6;

  // Decode a Gray PAM4 code
  function automatic int level(logic [1:0] code);
    case (code)
      2'b00: return -3;
      2'b01: return -1;
      2'b11: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int sign(int value);
    if (value > 0) return 1;
    if (value < 0) return -1;
    return 0;
  endfunction

  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Round a sum to sixteenths, ties away from zero
  function automatic int round_sixteenth(int sum);
    if (sum >= 0) return (sum + 8) / 16;
    return -((8 - sum) / 16);
  endfunction

  function automatic logic [7:0] dac_value(int sum);
    return 8'(saturate(round_sixteenth(sum), -128, 127) + 128);
  endfunction

  // Read a signed field
  function automatic int signed_field(logic [31:0] value, int width);
    logic [31:0] shifted;
    shifted = value << (32 - width);
    return $signed(shifted) >>> (32 - width);
  endfunction

  // One coefficient set
  class coef_set;
    int taps [MAX_TAPS];
    int entries [PATTERNS];

    function new();
      foreach (taps[k]) taps[k] = 0;
      foreach (entries[i]) entries[i] = 0;
    endfunction

    function coef_set copy();
      coef_set other = new();
      other.taps = taps;
      other.entries = entries;
      return other;
    endfunction

    function bit same(coef_set other, int tap_count);
      for (int k = 0; k < tap_count; k++) begin
        if (taps[k] != other.taps[k]) return 0;
      end
      foreach (entries[i]) begin
        if (entries[i] != other.entries[i]) return 0;
      end
      return 1;
    endfunction
  endclass

  // Pattern index of a symbol and its neighbours
  function automatic int pattern(logic [1:0] previous_code, logic [1:0] code, logic [1:0] next_code);
    return 16 * int'(previous_code) + 4 * int'(code) + int'(next_code);
  endfunction

  // Sum of one lane; the window holds the previous, current and next word
  function automatic int lane_sum(logic [191:0] window, int lane, coef_set coefs, int tap_count);
    int position;
    int sum;
    position = 32 + lane;
    sum = 0;
    for (int k = 0; k < tap_count; k++) begin
      sum += coefs.taps[k] * level(window[2 * (position + 2 - k) +: 2]);
    end
    sum += 4 * coefs.entries[pattern(window[2 * (position - 1) +: 2], window[2 * position +: 2], window[2 * (position + 1) +: 2])];
    return sum;
  endfunction

  // DAC codes of one word
  function automatic logic [255:0] code_word(logic [63:0] previous, logic [63:0] current, logic [63:0] next, coef_set coefs, int tap_count);
    logic [191:0] window;
    logic [255:0] codes;
    window = {next, current, previous};
    for (int lane = 0; lane < LANES; lane++) begin
      codes[8 * lane +: 8] = dac_value(lane_sum(window, lane, coefs, tap_count));
    end
    return codes;
  endfunction

  // Both banks and the bank select
  class bank_model;
    coef_set bank [2];
    int bank_sel;

    function new();
      reset();
    endfunction

    function void reset();
      bank[0] = new();
      bank[1] = new();
      bank_sel = 0;
    endfunction

    function coef_set active();
      return bank[bank_sel];
    endfunction

    function coef_set shadow();
      return bank[1 - bank_sel];
    endfunction

    function void swap();
      bank_sel = 1 - bank_sel;
    endfunction

    function void load_shadow(coef_set coefs);
      bank[1 - bank_sel] = coefs.copy();
    endfunction
  endclass

  // Contents of one capture block
  class capture_block;
    logic [63:0] words [CAPTURE_WORDS];
    int samples [CAPTURE_WORDS];
    int phase;

    function logic [1:0] code(int j);
      return words[j / 32][2 * (j % 32) +: 2];
    endfunction

    function int symbol(int j);
      return level(code(j));
    endfunction

    function logic [31:0] transmit_half(int word, int half);
      return words[word][32 * half +: 32];
    endfunction

    // Two samples of a row, each sign-extended to 16 bits
    function logic [31:0] observation_half(int row, int half);
      logic [15:0] low;
      logic [15:0] high;
      low = 16'(samples[4 * row + 2 * half]);
      high = 16'(samples[4 * row + 2 * half + 1]);
      return {high, low};
    endfunction
  endclass

  // Outcome of one pass
  class pass_result;
    int correlation [LAGS];
    int lag;
    int peak;
    int error_sum [PATTERNS];
    int count [PATTERNS];
    bit visited [PATTERNS];
    int sign_sum [MAX_TAPS];
    int aligned_samples;
    int adapted_samples;
    int largest_run;
    coef_set updated;

    function logic [31:0] visited_word(int half);
      logic [31:0] bits;
      for (int i = 0; i < 32; i++) bits[i] = visited[32 * half + i];
      return bits;
    endfunction
  endclass

  // Alignment and adaptation of one block
  function automatic pass_result run_pass(capture_block block, int tap_count, int reference [4], int tap_shift, int table_shift, coef_set active);
    pass_result result;
    int p;
    int j;
    int error;
    int index;
    int previous_index;
    int run;
    result = new();
    p = block.phase;

    // Correlate every lag
    foreach (result.correlation[lag]) result.correlation[lag] = 0;
    result.aligned_samples = 0;
    for (int n = 0; n < CAPTURE_WORDS; n++) begin
      if (32 * n + p - 63 >= 0 && 32 * n + p <= CAPTURE_SYMBOLS - 1) begin
        result.aligned_samples++;
        for (int lag = 0; lag < LAGS; lag++) begin
          result.correlation[lag] += block.samples[n] * block.symbol(32 * n + p - lag);
        end
      end
    end

    // Take the first largest
    result.lag = 0;
    result.peak = result.correlation[0];
    for (int lag = 1; lag < LAGS; lag++) begin
      if (result.correlation[lag] > result.peak) begin
        result.lag = lag;
        result.peak = result.correlation[lag];
      end
    end

    // Sum errors and sign products
    foreach (result.error_sum[i]) begin
      result.error_sum[i] = 0;
      result.count[i] = 0;
      result.visited[i] = 0;
    end
    foreach (result.sign_sum[k]) result.sign_sum[k] = 0;
    result.adapted_samples = 0;
    result.largest_run = 0;
    previous_index = -1;
    run = 0;
    for (int n = 0; n < CAPTURE_WORDS; n++) begin
      j = 32 * n + p - result.lag;
      if (j + 3 - tap_count < 0 || j + 2 > CAPTURE_SYMBOLS - 1) begin
        previous_index = -1;
        continue;
      end
      result.adapted_samples++;
      error = block.samples[n] - reference[block.code(j)];
      index = pattern(block.code(j - 1), block.code(j), block.code(j + 1));
      result.error_sum[index] += error;
      result.count[index] += 1;
      result.visited[index] = 1;
      for (int k = 0; k < tap_count; k++) begin
        result.sign_sum[k] += sign(error) * sign(block.symbol(j + 2 - k));
      end
      run = (index == previous_index) ? run + 1 : 1;
      if (run > result.largest_run) result.largest_run = run;
      previous_index = index;
    end

    // Update the shadow set
    result.updated = active.copy();
    foreach (result.updated.entries[i]) begin
      if (result.visited[i]) begin
        result.updated.entries[i] = saturate(active.entries[i] - (result.error_sum[i] >>> table_shift), -32, 31);
      end
    end
    for (int k = 0; k < tap_count; k++) begin
      result.updated.taps[k] = saturate(active.taps[k] - (result.sign_sum[k] >>> tap_shift), -512, 511);
    end
    return result;
  endfunction

  // Capture block bookkeeping
  class block_tracker;
    bit complete [2];
    bit stale [2];
    bit ever_complete [2];
    int completed_at [2];
    int newest;
    int completions;
    int starts;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (complete[b]) begin
        complete[b] = 0;
        stale[b] = 0;
        ever_complete[b] = 0;
        completed_at[b] = 0;
      end
      newest = 0;
      completions = 0;
      starts = 0;
    endfunction

    function int older(int key_zero, int key_one);
      if (key_zero < key_one) return 0;
      if (key_one < key_zero) return 1;
      return -1;
    endfunction

    // Block for a trigger, or -1 where the order is open
    function int choose(bit pass_running, int pass_block);
      int by_completion;
      int by_flag;
      if (pass_running) return 1 - pass_block;
      if (starts == 0) return 0;

      // Read an aborted block both as completed before and as never completed
      by_completion = older(ever_complete[0] ? completed_at[0] : -1, ever_complete[1] ? completed_at[1] : -1);
      by_flag = older(complete[0] ? completed_at[0] : -1, complete[1] ? completed_at[1] : -1);
      return (by_completion == by_flag) ? by_completion : -1;
    endfunction

    function void start(int block);
      complete[block] = 0;
      stale[block] = 0;
      starts++;
    endfunction

    function void finish(int block);
      complete[block] = 1;
      ever_complete[block] = 1;
      completions++;
      completed_at[block] = completions;
      newest = block;
    endfunction

    function void swap();
      stale[0] = 1;
      stale[1] = 1;
    endfunction

    // Newest complete block, or -1
    function int pass_block();
      if (complete[0] && complete[1]) return (completed_at[0] > completed_at[1]) ? 0 : 1;
      if (complete[0]) return 0;
      if (complete[1]) return 1;
      return -1;
    endfunction
  endclass

endpackage
