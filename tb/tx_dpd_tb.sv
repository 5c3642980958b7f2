// Pre-distortion lane testbench

`timescale 1ns/1ps

module tx_dpd_tb;

  import dpd_model_pkg::*;

  // Fabric registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_HOST_STATUS = 16'h0004;
  localparam logic [15:0] REG_SCRATCH = 16'h0008;

  // Commands
  localparam logic [15:0] REG_SWAP = 16'h1000;
  localparam logic [15:0] REG_TRIGGER = 16'h1004;
  localparam logic [15:0] REG_PASS = 16'h1008;
  localparam logic [15:0] REG_ABORT = 16'h100C;

  // Core registers
  localparam logic [15:0] REG_STATUS = 16'h1010;
  localparam logic [15:0] REG_EVENTS = 16'h1014;
  localparam logic [15:0] REG_LAG = 16'h1018;
  localparam logic [15:0] REG_PEAK = 16'h101C;
  localparam logic [15:0] REG_PASS_CYCLES = 16'h1020;
  localparam logic [15:0] REG_VISITED_LOW = 16'h1024;
  localparam logic [15:0] REG_VISITED_HIGH = 16'h1028;
  localparam logic [15:0] REG_OBS_PHASE = 16'h1030;
  localparam logic [15:0] REG_OBS_DELAY = 16'h1034;
  localparam logic [15:0] REG_ADAPT_SHIFT = 16'h1038;
  localparam logic [15:0] REG_REF = 16'h1040;

  // Banks and memories
  localparam logic [15:0] REG_SHADOW_TAP = 16'h2000;
  localparam logic [15:0] REG_SHADOW_TABLE = 16'h2100;
  localparam logic [15:0] REG_ACTIVE_TAP = 16'h2400;
  localparam logic [15:0] REG_ACTIVE_TABLE = 16'h2500;
  localparam logic [15:0] MEMORY_TRANSMIT = 16'h8000;
  localparam logic [15:0] MEMORY_OBSERVATION = 16'hA000;
  localparam logic [15:0] MEMORY_SUMS = 16'hB000;

  // Status bits
  localparam int STATUS_BANK_SEL = 0;
  localparam int STATUS_CAPTURE_BUSY = 1;
  localparam int STATUS_CAPTURE_BLOCK = 2;
  localparam int STATUS_PASS_BUSY = 3;
  localparam int STATUS_PASS_BLOCK = 4;
  localparam int STATUS_COMPLETE = 5;
  localparam int STATUS_STALE = 7;
  localparam int STATUS_NEWEST = 9;
  localparam int STATUS_FILL_DONE = 10;

  // Event bits
  localparam int EVENT_TRIGGER_REFUSED = 0;
  localparam int EVENT_PASS_STALE = 1;
  localparam int EVENT_CAPTURE_ABORTED = 2;
  localparam int EVENT_CAPTURE_DONE = 3;
  localparam int EVENT_PASS_DONE = 4;

  // Expected responses
  localparam int OKAY = 0;
  localparam int ERROR = 1;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // Traffic and symbol modes
  localparam int TRAFFIC_IDLE = 0;
  localparam int TRAFFIC_LINE = 1;
  localparam int TRAFFIC_FULL = 2;
  localparam int TRAFFIC_GAPS = 3;
  localparam int TRAFFIC_ALTERNATE = 4;
  localparam int SYMBOLS_RANDOM = 0;
  localparam int SYMBOLS_FIXED = 1;
  localparam int SYMBOLS_EXTREME = 2;

  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;

  localparam int MAX_WORDS = 1 << 17;
  localparam logic [255:0] MID_SCALE = {32{8'h80}};

  // Ports
  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic [63:0]  sym_data;
  logic         sym_valid;
  logic [255:0] dac_code;
  logic         dac_valid;
  logic [9:0]   obs_sample;
  logic         obs_valid;
  logic [4:0]   obs_phase;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  tx_dpd dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .dac_code      (dac_code),
    .dac_valid     (dac_valid),
    .obs_sample    (obs_sample),
    .obs_valid     (obs_valid),
    .obs_phase     (obs_phase),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run settings
  string test_name;
  int tap_count;
  int errors;
  real core_period;
  real fabric_period;
  real fabric_phase;
  real deadline;

  // Generate the clocks
  initial begin
    core_period = 1.0;
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Fabric clock runs with a phase that no core edge shares
  initial begin
    fabric_period = 4.0;
    fabric_phase = 1.37;
    void'($value$plusargs("fabric_ns=%f", fabric_period));
    fabric_clk = 1'b0;
    #(fabric_phase);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
      #(fabric_period / 2.0);
    end
  end

  // Report progress
  function automatic void note(string message);
    $display("[%10.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("[%10.3f ns] %s: ERROR %s", $realtime, test_name, message);
    if (errors == 40) begin
      $display("[%10.3f ns] %s: too many errors, stopping", $realtime, test_name);
      finish_run();
    end
  endfunction

  // Stored words and samples
  logic [63:0] words [MAX_WORDS];
  real word_time [MAX_WORDS];
  int word_generation [MAX_WORDS];
  int word_rise [MAX_WORDS];
  int word_phase [MAX_WORDS];
  int word_count;
  int driven_index;
  real observation_time [MAX_WORDS];
  int observation_value [MAX_WORDS];
  int observation_count;

  // Traffic settings
  int traffic_mode;
  int symbol_mode;
  logic [63:0] fixed_word;
  int line_accumulator;
  int burst_left;
  int gap_left;

  // Monitor settings
  bit monitor_on;
  bit monitor_late;
  bit held_sample;
  int held_word;
  int monitor_delay;
  int monitor_lag;
  int monitor_gain;
  int monitor_noise;
  int monitor_shape [PATTERNS];
  bit monitor_flat;
  int monitor_level;

  // Reset tracking
  int core_edges;
  int rise_count;
  int reset_edges;
  int generation;
  int fill_low;
  int fill_high;
  real core_fall_time;
  real core_rise_time;
  real fabric_fall_time;
  real fabric_rise_time;

  // Output checking state
  coef_set epoch_coefs [$];
  int epoch_first_word [$];
  int epoch_last_word [$];
  bit epoch_strict [$];
  int out_epoch;
  int core_cycles;
  bit valid_history [2];
  int index_history [2];
  logic [255:0] previous_dac;
  bit traffic_seen;
  int checked_words;
  int correct_words;
  int nontrivial_words;
  int latency_measured;
  int latency_changes;
  int mismatch_reports;
  bit count_extremes;
  int ties_positive;
  int ties_negative;
  int saturated_high;
  int saturated_low;
  int largest_sum;
  int smallest_sum;

  // Bench view of the design state
  bank_model banks;
  block_tracker tracker;
  int model_obs_phase;
  int model_obs_delay;
  logic [31:0] model_adapt_shift;
  int model_ref [4];
  logic [31:0] model_scratch;
  int pass_count;
  int max_pass_cycles;
  logic [31:0] last_visited [2];
  bit watch_visited;

  // Decide whether a word goes out
  function automatic bit next_valid();
    case (traffic_mode)
      TRAFFIC_FULL: return 1'b1;
      TRAFFIC_ALTERNATE: begin
        line_accumulator = 1 - line_accumulator;
        return line_accumulator[0];
      end
      TRAFFIC_LINE: begin
        line_accumulator += 425;
        if (line_accumulator >= 512) begin
          line_accumulator -= 512;
          return 1'b1;
        end
        return 1'b0;
      end
      TRAFFIC_GAPS: begin
        if (burst_left > 0) begin
          burst_left--;
          return 1'b1;
        end
        if (gap_left > 0) begin
          gap_left--;
          return 1'b0;
        end
        burst_left = $urandom_range(40, 1) - 1;
        gap_left = ($urandom_range(9, 0) == 0) ? $urandom_range(200, 30) : $urandom_range(12, 1);
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  // Choose the symbols of a word
  function automatic logic [63:0] next_symbols();
    logic [63:0] value;
    int choice;
    value = {$urandom(), $urandom()};
    if (symbol_mode == SYMBOLS_FIXED) return fixed_word;
    if (symbol_mode == SYMBOLS_EXTREME) begin
      choice = $urandom_range(9, 0);
      case (choice)
        0: value = {32{2'b10}};
        1: value = {32{2'b00}};
        2: value = {16{2'b00, 2'b10}};
        3: value = {16{2'b10, 2'b00}};
        4: value = {8{2'b10, 2'b10, 2'b00, 2'b00}};
        default: ;
      endcase
    end
    return value;
  endfunction

  function automatic logic [1:0] stream_code(int j);
    return words[j / 32][2 * (j % 32) +: 2];
  endfunction

  // Sample of the monitor for one transmitted word
  function automatic int monitor_sample(int m);
    int j;
    int value;
    if (monitor_flat) return monitor_level;
    j = 32 * m + word_phase[m] - monitor_lag;
    value = monitor_gain * level(stream_code(j));
    value += monitor_shape[pattern(stream_code(j - 1), stream_code(j), stream_code(j + 1))];
    value += $urandom_range(2 * monitor_noise, 0) - monitor_noise;
    return saturate(value, -512, 511);
  endfunction

  // Record each core edge
  always @(posedge core_clk) begin
    core_edges++;
    if (core_rst_n) begin
      rise_count++;
      reset_edges = 0;
    end else begin
      rise_count = 0;
      reset_edges++;
    end
    if (sym_valid) begin
      word_time[driven_index] = $realtime;
      word_generation[driven_index] = generation;
      word_rise[driven_index] = core_rst_n ? rise_count : 0;
      if (core_rst_n && fill_low < 0) fill_low = driven_index;
      if (core_rst_n && rise_count >= 4 && fill_high < 0) fill_high = driven_index;
    end
    if (obs_valid) begin
      observation_time[observation_count] = $realtime;
      observation_value[observation_count] = signed_field(32'(obs_sample), 10);
      observation_count++;
    end
  end

  // Track the resets
  always @(negedge core_rst_n) begin
    generation++;
    core_fall_time = $realtime;
    fill_low = -1;
    fill_high = -1;
    model_core_reset();
  end

  always @(posedge core_rst_n) core_rise_time = $realtime;

  always @(negedge fabric_rst_n) begin
    fabric_fall_time = $realtime;
    model_scratch = 0;
  end

  always @(posedge fabric_rst_n) fabric_rise_time = $realtime;

  // Clear the bench view of the core
  function automatic void model_core_reset();
    coef_set zero;
    banks.reset();
    tracker.reset();
    model_obs_phase = 0;
    model_obs_delay = 5;
    model_adapt_shift = 32'h0804;
    foreach (model_ref[c]) model_ref[c] = 0;
    last_visited = '{0, 0};
    zero = new();
    epoch_coefs.push_back(zero);
    epoch_first_word.push_back(0);
    epoch_last_word.push_back(MAX_WORDS);
    epoch_strict.push_back(0);
    out_epoch = epoch_coefs.size() - 1;
  endfunction

  // Codes of one word under one bank state
  function automatic logic [255:0] expected_codes(int u, int epoch);
    return code_word(words[u - 1], words[u], words[u + 1], epoch_coefs[epoch], tap_count);
  endfunction

  function automatic int lanes_differing(logic [255:0] first, logic [255:0] second);
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (first[8 * lane +: 8] != second[8 * lane +: 8]) count++;
    end
    return count;
  endfunction

  // Lowest bank state at or after the current one that gives these codes
  function automatic int matching_epoch(int u, logic [255:0] codes);
    for (int epoch = out_epoch; epoch < epoch_coefs.size(); epoch++) begin
      if (expected_codes(u, epoch) == codes) return epoch;
    end
    return -1;
  endfunction

  // Latencies in one to twelve words that explain an output word
  function automatic int latency_matches(int v, int epoch, output int found);
    int count;
    count = 0;
    found = 0;
    for (int latency = 1; latency <= 12; latency++) begin
      if (v - latency - 1 < fill_low || v - latency + 1 > v) continue;
      if (expected_codes(v - latency, epoch) == dac_code) begin
        count++;
        found = latency;
      end
    end
    return count;
  endfunction

  // Count sums at the edges of the range
  function automatic void count_sums(int u, int epoch);
    logic [191:0] window;
    int sum;
    int rounded;
    window = {words[u + 1], words[u], words[u - 1]};
    for (int lane = 0; lane < LANES; lane++) begin
      sum = lane_sum(window, lane, epoch_coefs[epoch], tap_count);
      rounded = round_sixteenth(sum);
      if (sum > 0 && sum % 16 == 8) ties_positive++;
      if (sum < 0 && (-sum) % 16 == 8) ties_negative++;
      if (rounded > 127) saturated_high++;
      if (rounded < -128) saturated_low++;
      if (sum > largest_sum) largest_sum = sum;
      if (sum < smallest_sum) smallest_sum = sum;
    end
  endfunction

  // Check one word against the model at five words of latency
  function automatic void check_code(int v);
    int u;
    int epoch;
    int found;
    int match_count;
    logic [255:0] old_codes;
    logic [255:0] new_codes;
    int lane;
    u = v - LATENCY_WORDS;
    checked_words++;
    epoch = matching_epoch(u, dac_code);

    // Report a mismatch with what the output does match
    if (epoch < 0) begin
      mismatch_reports++;
      if (mismatch_reports <= 6) begin
        match_count = latency_matches(v, out_epoch, found);
        new_codes = expected_codes(u, out_epoch);
        lane = 0;
        while (lane < LANES - 1 && dac_code[8 * lane +: 8] == new_codes[8 * lane +: 8]) lane++;
        fail($sformatf("word %0d: DAC codes differ from the model in %0d lanes (lane %0d is %02h, expected %02h)%s", u,
                       lanes_differing(dac_code, new_codes), lane, dac_code[8 * lane +: 8], new_codes[8 * lane +: 8],
                       (match_count == 1) ? $sformatf(", output matches latency %0d", found) : ""));
      end else begin
        errors++;
      end
      return;
    end
    correct_words++;

    // Place a swap boundary
    if (epoch > out_epoch) begin
      old_codes = expected_codes(u, out_epoch);
      new_codes = expected_codes(u, epoch);
      if (u < epoch_first_word[epoch] || u > epoch_last_word[epoch]) begin
        fail($sformatf("swap took effect on word %0d, outside words %0d to %0d", u, epoch_first_word[epoch], epoch_last_word[epoch]));
      end
      if (epoch_strict[epoch]) begin
        if (lanes_differing(old_codes, new_codes) != LANES || lanes_differing(expected_codes(u - 1, out_epoch), expected_codes(u - 1, epoch)) != LANES) begin
          fail($sformatf("swap boundary at word %0d is not distinct in every lane", u));
        end else begin
          note($sformatf("swap landed on word %0d in all 32 lanes, word %0d on the old bank in all lanes", u, u - 1));
        end
      end
      out_epoch = epoch;
    end

    // Catch an old bank after its swap has completed
    for (int later = epoch + 1; later < epoch_coefs.size(); later++) begin
      if (epoch_last_word[later] < u && expected_codes(u, later) != dac_code) begin
        fail($sformatf("word %0d still uses the bank replaced by a completed swap", u));
        out_epoch = later;
        break;
      end
    end

    // Measure the latency
    if (dac_code != MID_SCALE && (latency_measured == 0 || checked_words % 8 == 0)) begin
      match_count = latency_matches(v, epoch, found);
      if (match_count == 1) begin
        nontrivial_words++;
        if (latency_measured == 0) begin
          latency_measured = found;
          note($sformatf("latency measured at %0d words", found));
        end else if (found != latency_measured) begin
          latency_changes++;
          fail($sformatf("latency changed from %0d to %0d words at word %0d", latency_measured, found, u));
        end
      end
    end
    if (count_extremes) count_sums(u, epoch);
  endfunction

  // Check one output word, with the fill after a core reset
  function automatic void check_word(int v);
    logic [255:0] codes;
    int epoch;
    if (word_rise[v] == 0 || word_generation[v] != generation) begin
      if (dac_code != MID_SCALE) fail($sformatf("word %0d taken in reset is not mid-scale", v));
      return;
    end
    if (v < fill_low + FILL_WORDS) begin
      if (dac_code != MID_SCALE) fail($sformatf("word %0d is sent before the fill has ended", v));
      return;
    end

    // Resolve which of the first words was counted
    if (v < fill_high + FILL_WORDS) begin
      epoch = matching_epoch(v - LATENCY_WORDS, dac_code);
      codes = expected_codes(v - LATENCY_WORDS, (epoch < 0) ? out_epoch : epoch);
      if (dac_code == MID_SCALE && codes != MID_SCALE) begin
        fill_low = v - FILL_WORDS + 1;
        return;
      end
      if (epoch < 0) begin
        fail($sformatf("word %0d after the reset is neither mid-scale nor the model's codes", v));
        return;
      end
      fill_low = v - FILL_WORDS;
      fill_high = v - FILL_WORDS;
    end
    check_code(v);
  endfunction

  // Check the outputs, then drive the next inputs
  always @(negedge core_clk) begin
    bit valid;
    int index;
    bit sample;
    int sample_word;
    bit next_held;
    int next_word;
    core_cycles++;

    // Check dac_valid against sym_valid two cycles back
    if (core_cycles > 3 && dac_valid !== valid_history[1]) begin
      fail($sformatf("dac_valid is %b, sym_valid two cycles earlier was %b", dac_valid, valid_history[1]));
    end

    // Check the codes
    if (core_cycles > 3) begin
      if (!core_rst_n || reset_edges > 0) begin
        if (reset_edges >= 3 && dac_code !== MID_SCALE) fail("dac_code is not mid-scale during core reset");
      end else if (!dac_valid) begin
        if (dac_code !== previous_dac) fail("dac_code changed while dac_valid was low");
      end else if (valid_history[1]) begin
        traffic_seen = 1;
        check_word(index_history[1]);
      end
    end
    previous_dac = dac_code;
    valid_history[1] = valid_history[0];
    index_history[1] = index_history[0];

    // Drive the next word
    valid = next_valid();
    index = -1;
    if (valid) begin
      if (word_count >= MAX_WORDS - 2) begin
        fail("word store is full");
        finish_run();
      end
      index = word_count;
      word_count++;
      words[index] = next_symbols();
      word_phase[index] = int'(obs_phase);
      driven_index = index;
      sym_data = words[index];
      sym_valid = 1'b1;
    end else begin
      sym_data = {$urandom(), $urandom()};
      sym_valid = 1'b0;
    end

    // Return the monitor sample of the word that went out monitor_delay words earlier
    sample = valid && monitor_on && index - monitor_delay >= 4;
    sample_word = index - monitor_delay;

    // Hold the sample one cycle in the late monitor, so it lands between words
    if (monitor_late) begin
      next_held = sample;
      next_word = sample_word;
      sample = held_sample;
      sample_word = held_word;
      held_sample = next_held;
      held_word = next_word;
    end
    if (sample) begin
      obs_valid = 1'b1;
      obs_sample = 10'(monitor_sample(sample_word));
    end else begin
      obs_valid = 1'b0;
      obs_sample = 10'($urandom());
    end
    valid_history[0] = valid;
    index_history[0] = index;

    if ($realtime > deadline) begin
      fail($sformatf("watchdog: the run passed %0.0f ns", deadline));
      finish_run();
    end
  end

  // One AHB transfer and its outcome
  class ahb_transfer;
    bit ours;
    logic [1:0] trans;
    logic [15:0] address;
    bit write;
    logic [2:0] size;
    logic [2:0] burst;
    logic [3:0] protection;
    logic [31:0] wdata;
    int other_waits;
    int tag;
    int half;
    bit accepted;
    bit done;
    bit error;
    logic [31:0] rdata;
    int waits;
    real address_time;
    real end_time;
    string fault;

    function new(logic [15:0] address, bit write, logic [31:0] wdata, logic [2:0] size);
      this.ours = 1;
      this.trans = HTRANS_NONSEQ;
      this.address = address;
      this.write = write;
      this.size = size;
      this.burst = 3'd0;
      this.protection = 4'b0011;
      this.wdata = wdata;
      this.other_waits = 0;
      this.tag = 0;
      this.half = 0;
      this.accepted = 0;
      this.done = 0;
      this.error = 0;
      this.waits = 0;
      this.fault = "";
    endfunction
  endclass

  // Bus state of the master
  ahb_transfer ahb_queue [$];
  ahb_transfer address_slot;
  ahb_transfer data_slot;
  bit ready_seen;
  bit response_seen;
  logic [31:0] rdata_seen;
  bit error_pending;
  real fabric_edge_time;
  int bus_cycles;
  bit trace;

  always @(posedge fabric_clk) fabric_edge_time = $realtime;

  // Run the bus at each falling edge, for the rising edge after it
  always @(negedge fabric_clk) begin
    bit bus_ready;
    bus_cycles++;

    // Close the data phase at the last edge
    if (data_slot != null) begin
      if (ready_seen) begin
        if (data_slot.ours) begin
          data_slot.error = response_seen;
          if (response_seen && !error_pending) data_slot.fault = "ERROR without its first cycle";
          if (!response_seen && error_pending) data_slot.fault = "OKAY after the first ERROR cycle";
        end
        data_slot.rdata = rdata_seen;
        data_slot.end_time = fabric_edge_time;
        data_slot.done = 1;
        if (trace) begin
          $display("[%10.3f ns] bus: %s 0x%04h size %0d data 0x%08h %s after %0d waits, address at %0.3f", $realtime, data_slot.write ? "write" : "read",
                   data_slot.address, data_slot.size, data_slot.write ? data_slot.wdata : data_slot.rdata, data_slot.error ? "ERROR" : "OKAY",
                   data_slot.waits, data_slot.address_time);
        end
        data_slot = null;
      end else begin
        if (data_slot.ours) begin
          if (error_pending) data_slot.fault = "second ERROR cycle with HREADYOUT low";
          if (response_seen) error_pending = 1;
        end
        data_slot.waits++;
      end
    end

    // Move the address phase on
    if (ready_seen && address_slot != null) begin
      data_slot = address_slot;
      address_slot = null;
      data_slot.accepted = 1;
      data_slot.address_time = fabric_edge_time;
      error_pending = 0;
    end

    // Drive the address phase
    if (address_slot == null && ahb_queue.size() > 0) address_slot = ahb_queue.pop_front();
    if (address_slot != null) begin
      ahb_hsel = address_slot.ours;
      ahb_haddr = address_slot.address;
      ahb_htrans = address_slot.trans;
      ahb_hwrite = address_slot.write;
      ahb_hsize = address_slot.size;
      ahb_hburst = address_slot.burst;
      ahb_hprot = address_slot.protection;
    end else begin
      ahb_hsel = 1'b0;
      ahb_haddr = 16'($urandom());
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 1'($urandom());
      ahb_hsize = 3'd2;
      ahb_hburst = 3'd0;
      ahb_hprot = 4'b0011;
    end

    // Drive the write data
    if (data_slot != null && data_slot.write) begin
      ahb_hwdata = data_slot.wdata;
    end else begin
      ahb_hwdata = $urandom();
    end

    // Select HREADY from the slave in its data phase
    if (data_slot == null) begin
      bus_ready = 1'b1;
    end else if (data_slot.ours) begin
      bus_ready = ahb_hreadyout;
    end else begin
      bus_ready = (data_slot.waits >= data_slot.other_waits);
    end
    ahb_hready = bus_ready;
    ready_seen = bus_ready;
    response_seen = ahb_hresp;
    rdata_seen = ahb_hrdata;
  end

  // Load a set from a test case file
  logic [9:0] coef_words [MAX_TAPS + PATTERNS];

  // Capture in progress
  ahb_transfer trigger_transfer;
  int capture_index;
  int capture_first;
  int capture_phase;
  int capture_delay;

  // Pass in progress
  ahb_transfer pass_transfer;
  pass_result expected_pass;

  // Fabric edges in and after a fabric reset, for the HREADYOUT checks
  int fabric_reset_edges;
  int fabric_held_edges;
  int fabric_rise_edges;
  int fabric_ready_edge;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
      fabric_rise_edges = 0;
    end else begin
      fabric_reset_edges = 0;
      fabric_rise_edges++;
    end
  end

  always @(posedge fabric_rst_n) begin
    fabric_held_edges = fabric_reset_edges;
    fabric_ready_edge = 0;
  end

  // Hold HREADYOUT low in fabric reset and at the two edges that release it
  // HREADYOUT comes from flops, so its value at a falling edge is the one the next rising edge samples.
  always @(negedge fabric_clk) begin
    if (!fabric_rst_n && fabric_reset_edges >= 3 && ahb_hreadyout !== 1'b0) fail("HREADYOUT is high during fabric reset");
    if (fabric_rst_n && fabric_held_edges >= 3 && fabric_rise_edges < 2 && ahb_hreadyout !== 1'b0) begin
      fail($sformatf("HREADYOUT is high at edge %0d after fabric_rst_n rises", fabric_rise_edges + 1));
    end
    if (fabric_rst_n && fabric_ready_edge == 0 && ahb_hreadyout === 1'b1) fabric_ready_edge = fabric_rise_edges + 1;
  end

  // Rising fabric edge, counted from the last rise of fabric_rst_n, at which a transfer was accepted
  function automatic int fabric_edge_of(real time_ns);
    return int'($ceil((time_ns - fabric_rise_time) / fabric_period - 0.001));
  endfunction

  // Check the rounding and saturation of the model itself
  function automatic void model_self_test();
    int sums [10];
    int rounded [10];
    logic [7:0] codes [10];
    sums = '{8, -8, 7, -7, 24, -24, 2039, 2040, -2040, -2056};
    rounded = '{1, -1, 0, 0, 2, -2, 127, 128, -128, -129};
    codes = '{8'h81, 8'h7F, 8'h80, 8'h80, 8'h82, 8'h7E, 8'hFF, 8'hFF, 8'h00, 8'h00};
    foreach (sums[n]) begin
      if (round_sixteenth(sums[n]) != rounded[n]) fail($sformatf("model rounds %0d to %0d", sums[n], round_sixteenth(sums[n])));
      if (dac_value(sums[n]) != codes[n]) fail($sformatf("model codes %0d as %02h", sums[n], dac_value(sums[n])));
    end
    if (level(2'b00) != -3 || level(2'b01) != -1 || level(2'b11) != 1 || level(2'b10) != 3) fail("model Gray levels are wrong");
    if (signed_field(32'h200, 10) != -512 || signed_field(32'h1F, 6) != 31) fail("model field signs are wrong");
  endfunction

  // Steps of the tests, kept out of line so that each is compiled once
  class test_steps;

    // Wait for a transfer to end
    static task await(ahb_transfer t);
      int guard;
      guard = 0;
      while (!t.done) begin
        @(posedge fabric_clk);
        guard++;
        if (guard == 3000) begin
          fail($sformatf("transfer at 0x%04h has not ended after 3000 fabric cycles", t.address));
          finish_run();
        end
      end
      if (t.fault != "") fail($sformatf("transfer at 0x%04h: %s", t.address, t.fault));
    endtask

    static function ahb_transfer make(logic [15:0] address, bit write, logic [31:0] wdata, logic [2:0] size);
      ahb_transfer t;
      t = new(address, write, wdata, size);
      return t;
    endfunction

    static function void check_response(ahb_transfer t, int response, string what);
      if (response == OKAY && t.error) fail($sformatf("%s at 0x%04h got ERROR, expected OKAY", what, t.address));
      if (response == ERROR && !t.error) fail($sformatf("%s at 0x%04h got OKAY, expected ERROR", what, t.address));
    endfunction

    static task write_reg(logic [15:0] address, logic [31:0] data, int response);
      ahb_transfer t;
      t = make(address, 1, data, 3'd2);
      ahb_queue.push_back(t);
      await(t);
      check_response(t, response, "write");
    endtask

    static task read_reg(logic [15:0] address, output logic [31:0] data, input int response);
      ahb_transfer t;
      t = make(address, 0, 0, 3'd2);
      ahb_queue.push_back(t);
      await(t);
      check_response(t, response, "read");
      data = t.rdata;
    endtask

    static task check_reg(logic [15:0] address, logic [31:0] expected, string what);
      logic [31:0] data;
      read_reg(address, data, OKAY);
      if (data !== expected) fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    static task read_status(output logic [31:0] status);
      read_reg(REG_STATUS, status, OKAY);
    endtask

    static task clear_events(logic [31:0] bits);
      write_reg(REG_EVENTS, bits, OKAY);
    endtask

    // Check and clear one event
    static task expect_event(int bit_number, bit expected, string what);
      logic [31:0] events;
      read_reg(REG_EVENTS, events, OKAY);
      if (events[bit_number] !== expected) fail($sformatf("event %s is %b, expected %b", what, events[bit_number], expected));
      if (events[bit_number]) clear_events(32'(1) << bit_number);
    endtask

    // Wait for some core cycles or words
    static task wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    static task wait_words(int count);
      int target;
      target = word_count + count;
      while (word_count < target) @(posedge core_clk);
    endtask

    static task wait_until(real time_ns);
      if ($realtime < time_ns) #(time_ns - $realtime);
    endtask

    // Write a set into the shadow bank, every write in one pipelined run
    static task program_shadow(coef_set coefs);
      ahb_transfer sent [$];
      ahb_transfer t;
      for (int k = 0; k < tap_count; k++) begin
        t = make(REG_SHADOW_TAP + 16'(4 * k), 1, 32'(coefs.taps[k]), 3'd2);
        sent.push_back(t);
        ahb_queue.push_back(t);
      end
      for (int i = 0; i < PATTERNS; i++) begin
        t = make(REG_SHADOW_TABLE + 16'(4 * i), 1, 32'(coefs.entries[i]), 3'd2);
        sent.push_back(t);
        ahb_queue.push_back(t);
      end
      foreach (sent[n]) begin
        await(sent[n]);
        check_response(sent[n], OKAY, "shadow write");
      end
      banks.load_shadow(coefs);
    endtask

    // Read a whole bank and compare it with a set
    static task check_bank(bit active, coef_set expected, string what);
      ahb_transfer sent [$];
      ahb_transfer t;
      int bad;
      for (int k = 0; k < tap_count; k++) begin
        t = make((active ? REG_ACTIVE_TAP : REG_SHADOW_TAP) + 16'(4 * k), 0, 0, 3'd2);
        sent.push_back(t);
        ahb_queue.push_back(t);
      end
      for (int i = 0; i < PATTERNS; i++) begin
        t = make((active ? REG_ACTIVE_TABLE : REG_SHADOW_TABLE) + 16'(4 * i), 0, 0, 3'd2);
        sent.push_back(t);
        ahb_queue.push_back(t);
      end
      bad = 0;
      foreach (sent[n]) begin
        await(sent[n]);
        check_response(sent[n], OKAY, "bank read");
        if (n < tap_count) begin
          if (sent[n].rdata !== 32'(expected.taps[n])) begin
            bad++;
            if (bad <= 4) fail($sformatf("%s tap %0d reads %0d, expected %0d", what, n, $signed(sent[n].rdata), expected.taps[n]));
          end
        end else if (sent[n].rdata !== 32'(expected.entries[n - tap_count])) begin
          bad++;
          if (bad <= 4) fail($sformatf("%s table %0d reads %0d, expected %0d", what, n - tap_count, $signed(sent[n].rdata), expected.entries[n - tap_count]));
        end
      end
      if (bad > 4) fail($sformatf("%s differs in %0d entries", what, bad));
    endtask

    // Swap the banks, with the words on which the swap may land
    static task swap_bank(int response, bit strict);
      ahb_transfer t;
      logic [31:0] status;
      if (response == OKAY) begin
        banks.swap();
        tracker.swap();
        epoch_coefs.push_back(banks.active().copy());
        epoch_first_word.push_back(word_count - 1 - LATENCY_WORDS);
        epoch_last_word.push_back(MAX_WORDS);
        epoch_strict.push_back(strict);
      end
      t = make(REG_SWAP, 1, $urandom(), 3'd2);
      ahb_queue.push_back(t);
      await(t);
      check_response(t, response, "swap");
      if (response == OKAY && !t.error) begin
        epoch_last_word[epoch_last_word.size() - 1] = word_count + 1;
      end
      if (response == OKAY && t.error) begin
        banks.swap();
        void'(epoch_coefs.pop_back());
        void'(epoch_first_word.pop_back());
        void'(epoch_last_word.pop_back());
        void'(epoch_strict.pop_back());
      end
      read_status(status);
      if (status[STATUS_BANK_SEL] !== 1'(banks.bank_sel)) fail($sformatf("bank_sel is %b after the swap, expected %0d", status[STATUS_BANK_SEL], banks.bank_sel));
      for (int b = 0; b < 2; b++) begin
        if (status[STATUS_STALE + b] !== tracker.stale[b]) fail($sformatf("block %0d stale is %b after a swap", b, status[STATUS_STALE + b]));
      end
    endtask

    static task load_coefs(string path, output coef_set coefs);
      coefs = new();
      $readmemh(path, coef_words);
      for (int k = 0; k < MAX_TAPS; k++) coefs.taps[k] = signed_field(32'(coef_words[k]), 10);
      for (int i = 0; i < PATTERNS; i++) coefs.entries[i] = signed_field(32'(coef_words[MAX_TAPS + i]), 10);
    endtask

    static function coef_set random_coefs(int tap_range, int main_range, int entry_range);
      coef_set coefs;
      coefs = new();
      for (int k = 0; k < MAX_TAPS; k++) coefs.taps[k] = $urandom_range(2 * tap_range, 0) - tap_range;
      coefs.taps[2] = $urandom_range(2 * main_range, 0) - main_range;
      for (int i = 0; i < PATTERNS; i++) coefs.entries[i] = $urandom_range(2 * entry_range, 0) - entry_range;
      return coefs;
    endfunction

    // Set the capture registers and the monitor to match
    static task set_observation(int phase, int delay, int lag);
      write_reg(REG_OBS_PHASE, 32'(phase), OKAY);
      model_obs_phase = phase;
      write_reg(REG_OBS_DELAY, 32'(delay), OKAY);
      model_obs_delay = delay;
      monitor_delay = delay;
      monitor_lag = lag;
      wait_core(4);
      if (obs_phase !== 5'(phase)) fail($sformatf("obs_phase is %0d, expected %0d", obs_phase, phase));
    endtask

    static task set_references(int gain);
      int offsets [4];
      offsets = '{-5, 3, 7, -2};
      for (int c = 0; c < 4; c++) begin
        model_ref[c] = gain * level(2'(c)) + offsets[c];
        write_reg(REG_REF + 16'(4 * c), 32'(model_ref[c]), OKAY);
      end
      for (int c = 0; c < 4; c++) check_reg(REG_REF + 16'(4 * c), 32'(model_ref[c]), "REF");
    endtask

    static task set_adapt_shift(int tap_shift, int table_shift);
      model_adapt_shift = 32'((table_shift << 8) | tap_shift);
      write_reg(REG_ADAPT_SHIFT, model_adapt_shift, OKAY);
      check_reg(REG_ADAPT_SHIFT, model_adapt_shift, "ADAPT_SHIFT");
    endtask

    // Start a capture; hold stops the words across the trigger
    static task capture_start(bit hold, int expected_block);
      int saved;
      logic [31:0] status;
      saved = traffic_mode;
      if (hold) begin
        traffic_mode = TRAFFIC_IDLE;
        wait_core(4);
      end
      trigger_transfer = make(REG_TRIGGER, 1, $urandom(), 3'd2);
      ahb_queue.push_back(trigger_transfer);
      await(trigger_transfer);
      check_response(trigger_transfer, OKAY, "trigger");
      if (hold) begin
        wait_core(12);
        traffic_mode = saved;
      end
      read_status(status);
      if (!status[STATUS_CAPTURE_BUSY]) fail("capture is not busy after its trigger");
      if (expected_block < 0) begin
        expected_block = int'(status[STATUS_CAPTURE_BLOCK]);
        note($sformatf("block order is open here, the design chose block %0d", expected_block));
      end else if (status[STATUS_CAPTURE_BLOCK] !== 1'(expected_block)) begin
        fail($sformatf("capture went to block %0d, expected block %0d", status[STATUS_CAPTURE_BLOCK], expected_block));
        expected_block = int'(status[STATUS_CAPTURE_BLOCK]);
      end
      if (status[STATUS_COMPLETE + expected_block]) fail("the capture block is still marked complete");
      capture_index = expected_block;
      capture_phase = model_obs_phase;
      capture_delay = model_obs_delay;
      tracker.start(expected_block);
      note($sformatf("capture started in block %0d at phase %0d", expected_block, model_obs_phase));
    endtask

    // Compare the block flags with the bench's view
    static task check_blocks(string what);
      logic [31:0] status;
      read_status(status);
      for (int b = 0; b < 2; b++) begin
        if (status[STATUS_COMPLETE + b] !== tracker.complete[b]) fail($sformatf("block %0d complete is %b %s", b, status[STATUS_COMPLETE + b], what));
        if (status[STATUS_STALE + b] !== tracker.stale[b]) fail($sformatf("block %0d stale is %b %s", b, status[STATUS_STALE + b], what));
      end
      if (status[STATUS_NEWEST] !== 1'(tracker.newest)) fail($sformatf("newest block is %0d %s", status[STATUS_NEWEST], what));
    endtask

    // Wait for the capture to complete
    static task capture_wait();
      logic [31:0] status;
      real limit;
      limit = $realtime + 40000.0;
      do begin
        read_status(status);
        if ($realtime > limit) begin
          fail("capture did not complete");
          return;
        end
      end while (status[STATUS_CAPTURE_BUSY]);
      tracker.finish(capture_index);
      check_blocks("after a capture");
      expect_event(EVENT_CAPTURE_DONE, 1, "CAPTURE_DONE");
      note($sformatf("capture in block %0d complete", capture_index));
    endtask

    // Rebuild the block from the bench's own records and read it back
    static task capture_model(output capture_block block, input int readback);
      int candidates [$];
      int first_word;
      int sample;
      int bad;
      real latest;
      logic [31:0] low_half;
      logic [31:0] high_half;
      ahb_transfer sent [$];
      ahb_transfer t;
      block = new();
      block.phase = capture_phase;

      // Find transmit word 0 among the words the trigger timing allows
      latest = trigger_transfer.end_time + 8.0 * core_period;
      for (int w = 0; w < word_count; w++) begin
        if (word_time[w] >= trigger_transfer.address_time && word_time[w] <= latest) candidates.push_back(w);
      end
      if (candidates.size() == 0) begin
        for (int w = 0; w < word_count; w++) begin
          if (word_time[w] > latest) begin
            candidates.push_back(w);
            break;
          end
        end
      end
      read_reg(MEMORY_TRANSMIT + 16'(capture_index * 16'h1000), low_half, OKAY);
      read_reg(MEMORY_TRANSMIT + 16'(capture_index * 16'h1000 + 4), high_half, OKAY);
      first_word = -1;
      foreach (candidates[n]) begin
        if (words[candidates[n]] == {high_half, low_half} && first_word < 0) first_word = candidates[n];
      end
      if (first_word < 0) begin
        fail($sformatf("transmit word 0 (%08h%08h) is none of the %0d words allowed by the trigger timing", high_half, low_half, candidates.size()));
        first_word = (candidates.size() > 0) ? candidates[0] : 0;
      end
      for (int w = 0; w < CAPTURE_WORDS; w++) block.words[w] = words[first_word + w];
      capture_first = first_word;

      // Take the samples from the edge of transmit word OBS_DELAY
      sample = -1;
      for (int n = 0; n < observation_count; n++) begin
        if (observation_time[n] >= word_time[first_word + capture_delay] - 0.001) begin
          sample = n;
          break;
        end
      end
      if (sample < 0 || sample + CAPTURE_WORDS > observation_count) begin
        fail("the bench holds too few observation samples for the block");
        sample = 0;
      end
      for (int n = 0; n < CAPTURE_WORDS; n++) block.samples[n] = observation_value[sample + n];
      note($sformatf("block %0d starts at stream word %0d", capture_index, first_word));

      // Read back some or all of the block
      for (int w = 0; w < CAPTURE_WORDS; w++) begin
        if (readback == 2 || w < 2 || w == 255 || w == 256 || w == 511 || (readback == 1 && w % 37 == 0)) begin
          for (int h = 0; h < 2; h++) begin
            t = make(MEMORY_TRANSMIT + 16'(capture_index * 16'h1000 + 8 * w + 4 * h), 0, 0, 3'd2);
            t.tag = w;
            t.half = h;
            sent.push_back(t);
            ahb_queue.push_back(t);
          end
        end
      end
      for (int r = 0; r < CAPTURE_WORDS / 4; r++) begin
        if (readback == 2 || r == 0 || r == 127 || (readback == 1 && r % 13 == 0)) begin
          for (int h = 0; h < 2; h++) begin
            t = make(MEMORY_OBSERVATION + 16'(capture_index * 16'h400 + 8 * r + 4 * h), 0, 0, 3'd2);
            t.tag = 1000 + r;
            t.half = h;
            sent.push_back(t);
            ahb_queue.push_back(t);
          end
        end
      end
      bad = 0;
      foreach (sent[n]) begin
        logic [31:0] expected;
        await(sent[n]);
        check_response(sent[n], OKAY, "capture memory read");
        if (sent[n].tag < 1000) begin
          expected = block.transmit_half(sent[n].tag, sent[n].half);
        end else begin
          expected = block.observation_half(sent[n].tag - 1000, sent[n].half);
        end
        if (sent[n].rdata !== expected) begin
          bad++;
          if (bad <= 4) fail($sformatf("capture memory 0x%04h reads 0x%08h, expected 0x%08h", sent[n].address, sent[n].rdata, expected));
        end
      end
      if (bad > 4) fail($sformatf("capture memory differs in %0d reads", bad));
      note($sformatf("capture contents checked in %0d reads", sent.size()));
    endtask

    static task pass_start(capture_block block, int expected_block);
      logic [31:0] status;
      int reference [4];
      foreach (reference[c]) reference[c] = model_ref[c];
      expected_pass = run_pass(block, tap_count, reference, int'(model_adapt_shift[3:0]), int'(model_adapt_shift[11:8]), banks.active());
      pass_transfer = make(REG_PASS, 1, $urandom(), 3'd2);
      ahb_queue.push_back(pass_transfer);
      await(pass_transfer);
      check_response(pass_transfer, OKAY, "pass");
      read_status(status);
      if (!status[STATUS_PASS_BUSY]) fail("pass is not busy after its command");
      if (status[STATUS_PASS_BLOCK] !== 1'(expected_block)) fail($sformatf("pass runs on block %0d, expected %0d", status[STATUS_PASS_BLOCK], expected_block));
      note($sformatf("pass started on block %0d (model lag %0d, peak %0d, %0d samples adapted)", expected_block, expected_pass.lag,
                     expected_pass.peak, expected_pass.adapted_samples));
    endtask

    // Wait for the pass and check its results
    static task pass_finish(bit read_sums);
      logic [31:0] status;
      logic [31:0] value;
      real last_busy;
      real first_idle_end;
      real limit;
      int cycles;
      int low_bound;
      int high_bound;
      ahb_transfer t;
      ahb_transfer sent [$];
      last_busy = pass_transfer.end_time;
      limit = $realtime + 20000.0;

      // Poll until the pass has ended
      forever begin
        t = make(REG_STATUS, 0, 0, 3'd2);
        ahb_queue.push_back(t);
        await(t);
        check_response(t, OKAY, "status poll");
        if (t.error || t.rdata[STATUS_PASS_BUSY]) begin
          last_busy = t.address_time;

          // Hold VISITED to the last pass or this one while it runs
          if (watch_visited) begin
            for (int h = 0; h < 2; h++) begin
              read_reg(h ? REG_VISITED_HIGH : REG_VISITED_LOW, value, OKAY);
              if (value !== last_visited[h] && value !== expected_pass.visited_word(h)) begin
                fail($sformatf("VISITED_%s reads 0x%08h during a pass, neither the last pass (0x%08h) nor this one (0x%08h)", h ? "HI" : "LO", value,
                               last_visited[h], expected_pass.visited_word(h)));
              end
            end
          end
        end else begin
          first_idle_end = t.end_time;
          break;
        end
        if ($realtime > limit) begin
          fail("pass did not end");
          return;
        end
      end
      expect_event(EVENT_PASS_DONE, 1, "PASS_DONE");

      // Compare the results
      check_reg(REG_LAG, 32'(expected_pass.lag), "LAG");
      check_reg(REG_PEAK, 32'(expected_pass.peak), "PEAK");
      check_reg(REG_VISITED_LOW, expected_pass.visited_word(0), "VISITED_LO");
      check_reg(REG_VISITED_HIGH, expected_pass.visited_word(1), "VISITED_HI");
      for (int h = 0; h < 2; h++) last_visited[h] = expected_pass.visited_word(h);
      check_bank(0, expected_pass.updated, "shadow bank after the pass");
      banks.load_shadow(expected_pass.updated);

      // Check the error sums of the visited patterns
      if (read_sums) begin
        for (int i = 0; i < PATTERNS; i++) begin
          if (!expected_pass.visited[i]) continue;
          for (int h = 0; h < 2; h++) begin
            t = make(MEMORY_SUMS + 16'(8 * i + 4 * h), 0, 0, 3'd2);
            t.tag = i;
            t.half = h;
            sent.push_back(t);
            ahb_queue.push_back(t);
          end
        end
        foreach (sent[n]) begin
          await(sent[n]);
          check_response(sent[n], OKAY, "error sum read");
          if (sent[n].half == 0 && sent[n].rdata !== 32'(expected_pass.error_sum[sent[n].tag])) begin
            fail($sformatf("E(%0d) reads %0d, expected %0d", sent[n].tag, $signed(sent[n].rdata), expected_pass.error_sum[sent[n].tag]));
          end
          if (sent[n].half == 1 && sent[n].rdata[15:0] !== 16'(expected_pass.count[sent[n].tag])) begin
            fail($sformatf("N(%0d) reads %0d, expected %0d", sent[n].tag, sent[n].rdata[15:0], expected_pass.count[sent[n].tag]));
          end
        end
      end

      // Hold PASS_CYCLES to the window seen from the bus
      read_reg(REG_PASS_CYCLES, value, OKAY);
      cycles = int'(value[12:0]);
      if (value[31:13] != 0) fail("PASS_CYCLES has bits set above 12");
      low_bound = int'((last_busy - pass_transfer.end_time) / core_period) - 2;
      high_bound = int'((first_idle_end - pass_transfer.address_time) / core_period) + 2;
      if (cycles < low_bound || cycles > high_bound) begin
        fail($sformatf("PASS_CYCLES is %0d, the bus saw the pass last for %0d to %0d cycles", cycles, low_bound, high_bound));
      end
      if (cycles > 4096) fail($sformatf("pass took %0d cycles, more than 4096", cycles));
      pass_count++;
      if (cycles > max_pass_cycles) max_pass_cycles = cycles;
      note($sformatf("pass done: lag %0d, peak %0d, %0d cycles (bus window %0d to %0d)", expected_pass.lag, expected_pass.peak, cycles, low_bound, high_bound));
    endtask

    // A pass on a stale block ends at once and writes nothing
    static task stale_pass();
      logic [31:0] status;
      coef_set old_value;
      old_value = banks.shadow().copy();
      write_reg(REG_PASS, $urandom(), OKAY);
      read_status(status);
      if (status[STATUS_PASS_BUSY]) fail("a pass on a stale block is still busy");
      expect_event(EVENT_PASS_STALE, 1, "PASS_STALE");
      check_bank(0, old_value, "shadow bank after a stale pass");
      note("stale pass wrote nothing and set PASS_STALE");
    endtask

    // Apply a reset pulse
    static task reset_pulse(int kind, real length);
      #(0.11);
      if (trace) $display("[%10.3f ns] reset %0d for %0.1f ns", $realtime, kind, length);
      if (kind & RESET_CORE) begin
        core_rst_n = 1'b0;
        core_fall_time = $realtime;
      end
      if (kind & RESET_FABRIC) begin
        fabric_rst_n = 1'b0;
        fabric_fall_time = $realtime;
      end
      #(length);
      if (kind & RESET_CORE) begin
        core_rst_n = 1'b1;
        core_rise_time = $realtime;
      end
      if (kind & RESET_FABRIC) begin
        fabric_rst_n = 1'b1;
        fabric_rise_time = $realtime;
      end
    endtask

    // Wait until core-side accesses are carried out again
    static task settle_core();
      wait_until(core_rise_time + 4.0 * fabric_period);
      @(posedge fabric_clk);
    endtask

    // Wait for the third fabric edge after the rise, so the next address phase is at the fourth or later
    static task settle_fabric();
      wait_until(fabric_rise_time + 2.0 * fabric_period);
      @(posedge fabric_clk);
    endtask

    // Check the reset values that a core reset restores
    static task check_core_reset_values();
      logic [31:0] status;
      read_status(status);
      if (status[9:0] !== 10'd0) fail($sformatf("STATUS after core reset is 0x%03h", status[9:0]));
      check_reg(REG_EVENTS, 0, "EVENTS after core reset");
      check_reg(REG_LAG, 0, "LAG after core reset");
      check_reg(REG_PEAK, 0, "PEAK after core reset");
      check_reg(REG_PASS_CYCLES, 0, "PASS_CYCLES after core reset");
      check_reg(REG_VISITED_LOW, 0, "VISITED_LO after core reset");
      check_reg(REG_VISITED_HIGH, 0, "VISITED_HI after core reset");
      check_reg(REG_OBS_PHASE, 0, "OBS_PHASE after core reset");
      check_reg(REG_OBS_DELAY, 5, "OBS_DELAY after core reset");
      check_reg(REG_ADAPT_SHIFT, 32'h0804, "ADAPT_SHIFT after core reset");
      for (int c = 0; c < 4; c++) check_reg(REG_REF + 16'(4 * c), 0, "REF after core reset");
      check_reg(REG_SHADOW_TAP, 32'(banks.shadow().taps[0]), "shadow tap 0 after core reset");
      check_reg(REG_ACTIVE_TAP + 16'(4 * (tap_count - 1)), 32'(banks.active().taps[tap_count - 1]), "last active tap after core reset");
      check_reg(REG_SHADOW_TABLE + 16'(4 * 63), 32'(banks.shadow().entries[63]), "shadow table 63 after core reset");
      check_reg(REG_ACTIVE_TABLE + 16'(4 * 21), 32'(banks.active().entries[21]), "active table 21 after core reset");
    endtask

    // Start both domains
    static task bring_up();
      logic [31:0] id;
      logic [31:0] value;
      core_rst_n = 1'b0;
      core_fall_time = $realtime;
      fabric_rst_n = 1'b0;
      fabric_fall_time = $realtime;
      #(40.3);
      fabric_rst_n = 1'b1;
      fabric_rise_time = $realtime;
      #(3.1);
      core_rst_n = 1'b1;
      core_rise_time = $realtime;
      settle_core();

      // Read the build
      read_reg(REG_ID, id, OKAY);
      if (id[31:16] !== 16'h4450 || id[15:8] !== 8'h01) fail($sformatf("ID reads 0x%08h", id));
      tap_count = int'(id[7:0]);
      if (tap_count < 5 || tap_count > 9) begin
        fail($sformatf("ID gives %0d taps", tap_count));
        tap_count = 7;
      end
      note($sformatf("ID 0x%08h, %0d taps", id, tap_count));
      check_reg(REG_HOST_STATUS, 0, "HOST_STATUS");
      check_reg(REG_SCRATCH, 0, "SCRATCH after reset");
      check_core_reset_values();
      if (obs_phase !== 5'd0) fail("obs_phase is not 0 after reset");
    endtask

    // Common start of the traffic runs
    static task start_nominal(int mode);
      coef_set nominal;
      load_coefs("tests/cases/coef_nominal.hex", nominal);
      program_shadow(nominal);
      swap_bank(OKAY, 0);
      check_bank(1, nominal, "active bank");
      traffic_mode = mode;
      symbol_mode = SYMBOLS_RANDOM;
    endtask

    // Check that the host port answers after a reset
    static task check_alive(string what);
      logic [31:0] value;
      logic [31:0] data;
      read_reg(REG_ID, value, OKAY);
      if (value[31:16] !== 16'h4450) fail($sformatf("ID reads 0x%08h %s", value, what));
      data = $urandom();
      write_reg(REG_SCRATCH, data, OKAY);
      model_scratch = data;
      check_reg(REG_SCRATCH, data, $sformatf("SCRATCH %s", what));
      data = 32'($urandom_range(1000, 0) - 500);
      write_reg(REG_SHADOW_TAP + 4, data, OKAY);
      banks.shadow().taps[1] = int'($signed(data));
      check_reg(REG_SHADOW_TAP + 4, data, $sformatf("shadow tap 1 %s", what));
    endtask

    // Show bit-exact traffic on a fresh bank after a core reset
    static task check_traffic_after(string what, bit full);
      coef_set coefs;
      int checked_before;
      coefs = random_coefs(120, 400, full ? 31 : 0);
      if (full) begin
        program_shadow(coefs);
      end else begin
        for (int k = 0; k < tap_count; k++) write_reg(REG_SHADOW_TAP + 16'(4 * k), 32'(coefs.taps[k]), OKAY);
        for (int i = 0; i < 4; i++) begin
          coefs.entries[i * 17] = $urandom_range(63, 0) - 32;
          write_reg(REG_SHADOW_TABLE + 16'(4 * i * 17), 32'(coefs.entries[i * 17]), OKAY);
        end
        for (int i = 0; i < PATTERNS; i++) begin
          if (i % 17 != 0) coefs.entries[i] = banks.shadow().entries[i];
        end
        banks.load_shadow(coefs);
      end
      swap_bank(OKAY, 0);
      checked_before = correct_words;
      wait_words(40);
      if (correct_words - checked_before < 20) fail($sformatf("only %0d words checked %s", correct_words - checked_before, what));
    endtask

    // One transfer of any size and kind
    static task access(logic [15:0] address, bit write, logic [31:0] data, logic [2:0] size, int response, string what, output ahb_transfer t);
      t = make(address, write, data, size);
      ahb_queue.push_back(t);
      await(t);
      check_response(t, response, what);
    endtask

    // A set that differs from another in every lane of every word
    static function coef_set strict_partner(coef_set coefs);
      coef_set other;
      other = coefs.copy();
      other.taps[2] = -coefs.taps[2];
      return other;
    endfunction

    // Outcomes the reset rules allow for one transfer
    static function void core_rule(ahb_transfer t, real fall, real rise, output bit okay_allowed, output bit error_allowed);
      if (t.address_time < fall + 3.0 * fabric_period) begin
        okay_allowed = (t.end_time <= fall + 4.0 * fabric_period);
        error_allowed = 1;
      end else if (t.address_time < rise) begin
        okay_allowed = 0;
        error_allowed = 1;
      end else if (t.address_time < rise + 4.0 * fabric_period) begin
        okay_allowed = 1;
        error_allowed = 1;
      end else begin
        okay_allowed = 1;
        error_allowed = 0;
      end
    endfunction

    // An address phase at the first two edges after the rise is still in the reset, the third may be
    static function void fabric_rule(ahb_transfer t, real fall, real rise, output bit okay_allowed, output bit error_allowed);
      int edge_number;
      edge_number = int'($ceil((t.address_time - rise) / fabric_period - 0.001));
      if (t.address_time >= rise && edge_number >= 4) begin
        okay_allowed = 1;
        error_allowed = 0;
      end else if (t.address_time >= rise && edge_number == 3) begin
        okay_allowed = 1;
        error_allowed = 1;
      end else if (t.address_time >= rise) begin
        okay_allowed = 0;
        error_allowed = 1;
      end else if (t.end_time <= fall + 3.0 * fabric_period) begin
        okay_allowed = 1;
        error_allowed = 1;
      end else begin
        okay_allowed = 0;
        error_allowed = (t.end_time > rise);
      end
    endfunction

    // Outcomes the reset rules allow for a transfer, from the last pulse of each reset in kind
    static function void reset_outcome(ahb_transfer t, int kind, output bit okay_allowed, output bit error_allowed);
      bit okay;
      bit error;
      okay_allowed = 1;
      error_allowed = 0;
      if (kind & RESET_CORE) begin
        core_rule(t, core_fall_time, core_rise_time, okay, error);
        if (t.end_time < core_fall_time) begin
          okay = 1;
          error = 0;
        end
        okay_allowed &= okay;
        error_allowed |= error;
      end
      if (kind & RESET_FABRIC) begin
        fabric_rule(t, fabric_fall_time, fabric_rise_time, okay, error);
        if (t.end_time < fabric_fall_time) begin
          okay = 1;
          error = 0;
        end
        okay_allowed &= okay;
        error_allowed |= error;
      end
    endfunction

    static function void judge_response(ahb_transfer t, int kind, string what);
      bit okay_allowed;
      bit error_allowed;
      reset_outcome(t, kind, okay_allowed, error_allowed);
      if (t.error && !error_allowed) begin
        fail($sformatf("%s with reset %0d got ERROR (address %0.3f, end %0.3f, core reset %0.3f to %0.3f, fabric reset %0.3f to %0.3f)", what, kind,
                       t.address_time, t.end_time, core_fall_time, core_rise_time, fabric_fall_time, fabric_rise_time));
      end
      if (!t.error && !okay_allowed) begin
        fail($sformatf("%s with reset %0d got OKAY (address %0.3f, end %0.3f, core reset %0.3f to %0.3f, fabric reset %0.3f to %0.3f)", what, kind,
                       t.address_time, t.end_time, core_fall_time, core_rise_time, fabric_fall_time, fabric_rise_time));
      end
    endfunction

    // Reset at an offset from the address phase of a core-side read, write or swap
    static task reset_across_transfer(int kind, real offset, real length, int operation);
      ahb_transfer t;
      logic [31:0] old_value;
      logic [31:0] written;
      logic [31:0] value;
      logic [31:0] status;
      real push_delay;
      real reset_delay;
      bit write;
      bit old_bank;
      bit toggled;
      int epoch;
      string what;
      write = (operation != 0);
      what = (operation == 2) ? "swap" : write ? "write" : "read";
      old_value = 32'(banks.shadow().taps[1]);
      old_bank = 1'(banks.bank_sel);
      written = 32'($urandom_range(1000, 0) - 500);
      @(posedge fabric_clk);
      push_delay = 0.0;
      while (fabric_period + offset + push_delay < 0.0) push_delay += fabric_period;
      reset_delay = push_delay + fabric_period + offset;
      t = make((operation == 2) ? REG_SWAP : REG_SHADOW_TAP + 4, write, written, 3'd2);

      // Offer the swap's bank to the output check until the outcome is known
      epoch = -1;
      if (operation == 2) begin
        epoch_coefs.push_back(banks.shadow().copy());
        epoch_first_word.push_back(word_count - 1 - LATENCY_WORDS);
        epoch_last_word.push_back(MAX_WORDS);
        epoch_strict.push_back(0);
        epoch = epoch_coefs.size() - 1;
      end
      fork
        begin
          #(push_delay);
          ahb_queue.push_back(t);
        end
        begin
          #(reset_delay);
          reset_pulse(kind, length);
        end
      join
      await(t);
      judge_response(t, kind, $sformatf("%s with the reset at %0.1f ns from its address phase", what, offset));
      if (!t.error && !write && t.rdata !== old_value && !((kind & RESET_CORE) && t.rdata === 0)) begin
        fail($sformatf("read across reset %0d returned 0x%08h, expected 0x%08h", kind, t.rdata, old_value));
      end

      // Read the register back once the port is free again
      if (kind & RESET_CORE) settle_core();
      if (kind & RESET_FABRIC) settle_fabric();
      if (operation == 2) begin
        read_status(status);
        toggled = (status[STATUS_BANK_SEL] != old_bank);
        if (kind & RESET_CORE) begin
          // The reset clears bank_sel, and only a swap whose address phase followed the reset can set it again
          if (status[STATUS_BANK_SEL] !== 1'(!t.error && t.address_time > core_rise_time)) begin
            fail($sformatf("bank_sel is %b after a swap that got %s across a core reset", status[STATUS_BANK_SEL], t.error ? "ERROR" : "OKAY"));
          end
          banks.bank_sel = int'(status[STATUS_BANK_SEL]);
          if (banks.bank_sel == 1) tracker.swap();
        end else begin
          if (!t.error && !toggled) fail("bank_sel did not toggle on a swap that got OKAY across a fabric reset");
          if (toggled) begin
            banks.swap();
            tracker.swap();
            epoch_last_word[epoch] = word_count + 1;
          end else if (out_epoch == epoch) begin
            fail("output took the bank of a swap that never toggled bank_sel");
          end else begin
            void'(epoch_coefs.pop_back());
            void'(epoch_first_word.pop_back());
            void'(epoch_last_word.pop_back());
            void'(epoch_strict.pop_back());
          end
        end
        note($sformatf("swap with reset %0d at %0.1f ns got %s, bank_sel %0d", kind, offset, t.error ? "ERROR" : "OKAY", banks.bank_sel));
        return;
      end
      read_reg(REG_SHADOW_TAP + 4, value, OKAY);
      if (kind & RESET_CORE) begin
        if (value !== 0) fail($sformatf("shadow tap 1 reads 0x%08h after core reset", value));
      end else if (write && !t.error) begin
        if (value !== written) fail($sformatf("shadow tap 1 reads 0x%08h after a completed write of 0x%08h", value, written));
      end else if (write) begin
        if (value !== written && value !== old_value) fail($sformatf("shadow tap 1 reads 0x%08h, neither old nor written value", value));
      end else if (value !== old_value) begin
        fail($sformatf("shadow tap 1 reads 0x%08h after fabric reset, expected 0x%08h", value, old_value));
      end
      banks.shadow().taps[1] = signed_field(value, 10);
    endtask

    // Read a block and the error sums back after a core reset, which keeps both
    static task check_kept_memories(capture_block block, int index, pass_result result);
      ahb_transfer sent [$];
      ahb_transfer t;
      logic [31:0] expected;
      int picked [6];
      int bad;
      picked = '{0, 1, 2, 255, 256, 511};
      foreach (picked[n]) begin
        for (int h = 0; h < 2; h++) begin
          t = make(MEMORY_TRANSMIT + 16'(index * 16'h1000 + 8 * picked[n] + 4 * h), 0, 0, 3'd2);
          t.tag = picked[n];
          t.half = h;
          sent.push_back(t);
          ahb_queue.push_back(t);
        end
      end
      picked = '{0, 1, 63, 64, 126, 127};
      foreach (picked[n]) begin
        for (int h = 0; h < 2; h++) begin
          t = make(MEMORY_OBSERVATION + 16'(index * 16'h400 + 8 * picked[n] + 4 * h), 0, 0, 3'd2);
          t.tag = 1000 + picked[n];
          t.half = h;
          sent.push_back(t);
          ahb_queue.push_back(t);
        end
      end
      for (int i = 0; i < PATTERNS; i++) begin
        if (!result.visited[i]) continue;
        for (int h = 0; h < 2; h++) begin
          t = make(MEMORY_SUMS + 16'(8 * i + 4 * h), 0, 0, 3'd2);
          t.tag = 2000 + i;
          t.half = h;
          sent.push_back(t);
          ahb_queue.push_back(t);
        end
      end
      bad = 0;
      foreach (sent[n]) begin
        await(sent[n]);
        check_response(sent[n], OKAY, "memory read after core reset");
        if (sent[n].tag >= 2000) begin
          if (sent[n].half == 0) expected = 32'(result.error_sum[sent[n].tag - 2000]);
          else expected = {sent[n].rdata[31:16], 16'(result.count[sent[n].tag - 2000])};
        end else if (sent[n].tag >= 1000) begin
          expected = block.observation_half(sent[n].tag - 1000, sent[n].half);
        end else begin
          expected = block.transmit_half(sent[n].tag, sent[n].half);
        end
        if (sent[n].rdata !== expected) begin
          bad++;
          if (bad <= 4) fail($sformatf("0x%04h reads 0x%08h after core reset, expected 0x%08h as before it", sent[n].address, sent[n].rdata, expected));
        end
      end
      if (bad > 4) fail($sformatf("%0d memory reads changed across the core reset", bad));
      note($sformatf("capture block %0d and the error sums kept across the core reset, %0d reads", index, sent.size()));
    endtask

    // Program the shadow taps alone and swap them in, the table being zero after a core reset
    static task swap_in_taps();
      coef_set coefs;
      coefs = random_coefs(120, 400, 0);
      for (int k = 0; k < tap_count; k++) write_reg(REG_SHADOW_TAP + 16'(4 * k), 32'(coefs.taps[k]), OKAY);
      banks.load_shadow(coefs);
      swap_bank(OKAY, 0);
    endtask

    // Sustained workload with a capture and a pass
    static task test_workload();
      capture_block block;
      coef_set second;
      deadline = 120000.0;
      start_nominal(TRAFFIC_IDLE);
      set_references(40);
      set_observation(13, 7, 21);
      monitor_on = 1;
      traffic_mode = TRAFFIC_LINE;
      note("traffic on 425 of every 512 cycles");
      wait_words(800);

      // Capture under traffic and read all of it back
      capture_start(0, 0);
      capture_wait();
      capture_model(block, 2);

      // Adapt and swap the result in
      pass_start(block, 0);
      if (expected_pass.lag != monitor_lag) fail($sformatf("model finds lag %0d, the monitor delays by %0d", expected_pass.lag, monitor_lag));
      pass_finish(1);
      note("swap to the adapted bank under traffic");
      swap_bank(OKAY, 0);
      check_bank(1, banks.active(), "active bank after the swap");
      wait_words(1500);

      // Second set under traffic
      load_coefs("tests/cases/coef_second.hex", second);
      program_shadow(second);
      swap_bank(OKAY, 0);
      wait_words(1500);
      traffic_mode = TRAFFIC_IDLE;
    endtask

    // Swaps under traffic and with the words stopped
    static task test_swap();
      coef_set first;
      coef_set second;
      coef_set third;
      ahb_transfer swap_transfer;
      ahb_transfer tap_write;
      ahb_transfer entry_write;
      ahb_transfer status_read;
      logic [31:0] tap_value;
      logic [31:0] entry_value;
      deadline = 60000.0;
      load_coefs("tests/cases/coef_swap_a.hex", first);
      load_coefs("tests/cases/coef_swap_b.hex", second);
      program_shadow(first);
      swap_bank(OKAY, 0);
      program_shadow(second);

      // Swap under full, line and gapped traffic
      traffic_mode = TRAFFIC_FULL;
      wait_words(200);
      note("swap under full traffic");
      swap_bank(OKAY, 1);
      wait_words(200);
      program_shadow(first);
      traffic_mode = TRAFFIC_LINE;
      wait_words(100);
      note("swap under line traffic");
      swap_bank(OKAY, 1);
      wait_words(200);
      program_shadow(second);
      traffic_mode = TRAFFIC_GAPS;
      wait_words(100);
      note("swap under gapped traffic");
      swap_bank(OKAY, 1);
      wait_words(300);

      // Swap and shadow writes with the words stopped, all in one pipelined run
      traffic_mode = TRAFFIC_IDLE;
      wait_core(30);
      third = random_coefs(100, 450, 31);
      program_shadow(third);
      note("swap with sym_valid idle, shadow writes right behind it");
      banks.swap();
      tracker.swap();
      epoch_coefs.push_back(banks.active().copy());
      epoch_first_word.push_back(word_count - 1 - LATENCY_WORDS);
      epoch_last_word.push_back(word_count + 1);
      epoch_strict.push_back(0);
      tap_value = 32'($urandom_range(1023, 0) - 512);
      entry_value = 32'($urandom_range(63, 0) - 32);
      swap_transfer = make(REG_SWAP, 1, 0, 3'd2);
      tap_write = make(REG_SHADOW_TAP, 1, tap_value, 3'd2);
      entry_write = make(REG_SHADOW_TABLE + 16'(4 * 5), 1, entry_value, 3'd2);
      status_read = make(REG_STATUS, 0, 0, 3'd2);
      ahb_queue.push_back(swap_transfer);
      ahb_queue.push_back(tap_write);
      ahb_queue.push_back(entry_write);
      ahb_queue.push_back(status_read);
      await(swap_transfer);
      await(tap_write);
      await(entry_write);
      await(status_read);
      check_response(swap_transfer, OKAY, "idle swap");
      check_response(tap_write, OKAY, "shadow write after swap");
      check_response(entry_write, OKAY, "shadow write after swap");
      if (status_read.rdata[STATUS_BANK_SEL] !== 1'(banks.bank_sel)) fail("bank_sel did not toggle on an idle swap");
      banks.shadow().taps[0] = signed_field(tap_value, 10);
      banks.shadow().entries[5] = signed_field(entry_value, 6);
      check_bank(1, third, "active bank after the idle swap");
      check_bank(0, banks.shadow(), "shadow bank after the idle swap");

      // Traffic on the new bank
      traffic_mode = TRAFFIC_LINE;
      wait_words(300);
      swap_bank(OKAY, 0);
      wait_words(300);

      // Stop mid-stream, swap while words wait in the pipeline, resume
      program_shadow(strict_partner(banks.active()));
      traffic_mode = TRAFFIC_IDLE;
      wait_core(20);
      note("swap with words waiting in the pipeline");
      swap_bank(OKAY, 1);
      traffic_mode = TRAFFIC_LINE;
      wait_words(300);
      traffic_mode = TRAFFIC_IDLE;
    endtask

    // Full-scale coefficients, saturation and rounding ties
    static task test_extremes();
      coef_set sets [6];
      string names [6];
      int largest;
      int smallest;
      deadline = 60000.0;
      load_coefs("tests/cases/coef_full_scale.hex", sets[0]);
      load_coefs("tests/cases/coef_max.hex", sets[1]);
      load_coefs("tests/cases/coef_min.hex", sets[2]);
      load_coefs("tests/cases/coef_ties.hex", sets[3]);
      sets[4] = random_coefs(511, 511, 31);
      sets[4].taps[0] = -512;
      sets[4].entries[0] = -32;
      sets[5] = random_coefs(200, 300, 31);
      names = '{"full-scale", "largest", "smallest", "ties", "random full range", "random"};
      count_extremes = 1;
      symbol_mode = SYMBOLS_EXTREME;
      traffic_mode = TRAFFIC_FULL;
      foreach (sets[n]) begin
        note($sformatf("%s set", names[n]));
        program_shadow(sets[n]);
        swap_bank(OKAY, 0);
        check_bank(1, sets[n], $sformatf("active %s set", names[n]));
        wait_words(300);
      end
      traffic_mode = TRAFFIC_IDLE;
      wait_core(20);

      // Require the run to have reached each edge
      largest = 511 * 3 * tap_count + 4 * 31;
      smallest = -512 * 3 * tap_count - 4 * 32;
      note($sformatf("ties %0d positive and %0d negative, %0d saturated high and %0d low, sums %0d to %0d",
                     ties_positive, ties_negative, saturated_high, saturated_low, smallest_sum, largest_sum));
      if (ties_positive == 0 || ties_negative == 0) fail("the run reached no rounding tie of one sign");
      if (saturated_high == 0 || saturated_low == 0) fail("the run reached no saturation at one end");
      if (largest_sum < largest) fail($sformatf("largest sum reached is %0d, below the full-scale %0d", largest_sum, largest));
      if (smallest_sum > smallest) fail($sformatf("smallest sum reached is %0d, above the full-scale %0d", smallest_sum, smallest));
    endtask

    // Alignment and adaptation at the ends of the symbol range
    static task test_align_ends();
      capture_block block;
      int flat_levels [2];
      deadline = 100000.0;
      flat_levels = '{-6, 5};
      start_nominal(TRAFFIC_IDLE);
      set_references(40);
      monitor_on = 1;

      // Phase 31 with lag 0
      set_observation(31, 5, 0);
      traffic_mode = TRAFFIC_FULL;
      wait_words(600);
      capture_start(0, 0);
      capture_wait();
      capture_model(block, 1);
      pass_start(block, 0);
      if (expected_pass.lag != 0) fail($sformatf("model finds lag %0d at phase 31, the monitor gives 0", expected_pass.lag));
      pass_finish(1);

      // Phase 0 with lag 63
      set_observation(0, 9, 63);
      wait_words(100);
      capture_start(0, 1);
      capture_wait();
      capture_model(block, 1);
      pass_start(block, 1);
      if (expected_pass.lag != 63) fail($sformatf("model finds lag %0d at phase 0, the monitor gives 63", expected_pass.lag));
      pass_finish(1);

      // One pattern in every sample, with the updates unscaled
      fixed_word = {$urandom(), $urandom()};
      symbol_mode = SYMBOLS_FIXED;
      set_adapt_shift(0, 0);
      set_observation(17, 6, 40);
      wait_words(100);
      capture_start(1, tracker.choose(0, 0));
      capture_wait();
      capture_model(block, 1);
      pass_start(block, capture_index);
      if (expected_pass.largest_run < 500) fail($sformatf("bench gave only %0d samples of one pattern in a row", expected_pass.largest_run));
      if (expected_pass.correlation[expected_pass.lag] != expected_pass.correlation[expected_pass.lag + 32] || expected_pass.lag >= 32) begin
        fail("bench did not give the tie between lags 32 apart");
      end
      pass_finish(1);
      symbol_mode = SYMBOLS_RANDOM;
      wait_words(200);

      // Peak on lag p+1, the last lag that the peak search compares
      set_adapt_shift(4, 8);
      set_observation(12, 5, 13);
      wait_words(100);
      capture_start(0, tracker.choose(0, 0));
      capture_wait();
      capture_model(block, 0);
      pass_start(block, capture_index);
      if (expected_pass.lag != 13) fail($sformatf("model finds lag %0d at phase 12, the monitor gives 13", expected_pass.lag));
      pass_finish(0);

      // A constant monitor level of each sign, so that one lag summing a wrong level or product stands out as the peak
      monitor_flat = 1;
      foreach (flat_levels[n]) begin
        monitor_level = flat_levels[n];
        note($sformatf("monitor held at a constant %0d", monitor_level));
        set_observation(n ? 25 : 4, 5, 0);
        wait_words(20);
        capture_start(0, tracker.choose(0, 0));
        capture_wait();
        capture_model(block, 0);
        pass_start(block, capture_index);
        pass_finish(0);
      end
      monitor_flat = 0;
      traffic_mode = TRAFFIC_IDLE;
    endtask

    // Requests that meet on one resource
    static task test_collisions();
      capture_block first_block;
      capture_block second_block;
      capture_block block;
      logic [31:0] value;
      logic [31:0] status;
      ahb_transfer t;
      int old_tap;
      deadline = 120000.0;
      start_nominal(TRAFFIC_IDLE);
      set_references(40);
      set_observation(9, 5, 30);
      monitor_on = 1;
      traffic_mode = TRAFFIC_FULL;

      // Nothing to pass or abort yet
      note("PASS with no complete block, ABORT with no capture");
      write_reg(REG_PASS, 0, ERROR);
      write_reg(REG_ABORT, 0, OKAY);
      check_reg(REG_EVENTS, 0, "EVENTS after ABORT with no capture");
      wait_words(200);

      // Capture block 0, held open by stopping the words
      capture_start(0, 0);
      traffic_mode = TRAFFIC_IDLE;
      note("requests during a capture");
      swap_bank(ERROR, 0);
      write_reg(REG_TRIGGER, 0, ERROR);
      expect_event(EVENT_TRIGGER_REFUSED, 1, "TRIGGER_REFUSED");
      write_reg(REG_OBS_PHASE, 22, ERROR);
      check_reg(REG_OBS_PHASE, 9, "OBS_PHASE after a refused write");
      if (obs_phase !== 5'd9) fail("obs_phase changed on a refused write");
      write_reg(REG_OBS_DELAY, 11, ERROR);
      check_reg(REG_OBS_DELAY, 5, "OBS_DELAY after a refused write");
      read_reg(MEMORY_TRANSMIT, value, ERROR);
      read_reg(MEMORY_OBSERVATION + 16'h0008, value, ERROR);
      read_reg(MEMORY_TRANSMIT + 16'h1000, value, OKAY);
      read_reg(MEMORY_OBSERVATION + 16'h0400, value, OKAY);
      write_reg(REG_PASS, 0, ERROR);
      read_status(status);
      if (!status[STATUS_CAPTURE_BUSY]) fail("the held capture has ended");
      traffic_mode = TRAFFIC_FULL;
      capture_wait();
      capture_model(first_block, 1);

      // Capture block 1 at a new phase while a pass runs on block 0
      set_observation(20, 5, 30);
      capture_start(0, 1);
      traffic_mode = TRAFFIC_IDLE;
      pass_start(first_block, 0);
      note("requests during a pass and a capture");
      read_reg(MEMORY_TRANSMIT + 16'h0010, value, ERROR);
      read_reg(MEMORY_OBSERVATION + 16'h0010, value, ERROR);
      read_reg(MEMORY_TRANSMIT + 16'h1010, value, ERROR);
      read_reg(MEMORY_OBSERVATION + 16'h0410, value, ERROR);
      read_reg(MEMORY_SUMS, value, ERROR);
      old_tap = banks.shadow().taps[0];
      write_reg(REG_SHADOW_TAP, 32'(old_tap + 1), ERROR);
      write_reg(REG_SHADOW_TABLE + 16'h0010, 0, ERROR);
      read_reg(REG_SHADOW_TAP, value, OKAY);
      if (value !== 32'(old_tap) && value !== 32'(expected_pass.updated.taps[0])) fail($sformatf("shadow tap 0 reads %0d during the pass", $signed(value)));
      write_reg(REG_REF, 0, ERROR);
      write_reg(REG_ADAPT_SHIFT, 0, ERROR);
      check_reg(REG_REF, 32'(model_ref[0]), "REF(0) after a refused write");
      check_reg(REG_ADAPT_SHIFT, model_adapt_shift, "ADAPT_SHIFT after a refused write");
      swap_bank(ERROR, 0);
      write_reg(REG_PASS, 0, ERROR);
      read_status(status);
      if (!status[STATUS_PASS_BUSY] || !status[STATUS_CAPTURE_BUSY]) fail("pass or capture ended before the requests were made");
      traffic_mode = TRAFFIC_FULL;
      pass_finish(0);
      capture_wait();
      capture_model(second_block, 1);

      // The oldest block is in use by the pass
      pass_start(second_block, 1);
      capture_start(0, 0);
      capture_wait();
      read_status(status);
      if (!status[STATUS_PASS_BUSY]) begin
        fail("pass ended before a capture could meet it");
      end else begin
        note("trigger while the oldest block is in use by the pass");
        capture_start(0, 0);
        write_reg(REG_ABORT, 0, OKAY);
        expect_event(EVENT_CAPTURE_ABORTED, 1, "CAPTURE_ABORTED");
        read_status(status);
        if (status[STATUS_CAPTURE_BUSY] || status[STATUS_COMPLETE]) fail("aborted capture is busy or complete");
        note("ABORT with no capture during a pass");
        write_reg(REG_ABORT, 0, OKAY);
        read_status(status);
        if (!status[STATUS_PASS_BUSY]) fail("pass ended at an ABORT");
      end
      pass_finish(0);

      // Newest block aborted, so PASS takes block 1 at the phase of its own trigger
      note("pass on block 1 after block 0 was retriggered and aborted, with OBS_PHASE moved on");
      check_blocks("after the aborted retrigger");
      set_observation(27, 5, 30);
      pass_start(second_block, tracker.pass_block());
      pass_finish(0);

      // Stale after one swap
      note("pass on a block made stale by one swap");
      swap_bank(OKAY, 0);
      read_status(status);
      if (!status[STATUS_STALE + 1]) fail("block 1 is not stale after a swap");
      stale_pass();

      // Stale after two swaps
      note("pass on a block made stale by two swaps");
      capture_start(0, tracker.choose(0, 0));
      capture_wait();
      swap_bank(OKAY, 0);
      swap_bank(OKAY, 0);
      stale_pass();

      // A capture with no samples runs until ABORT
      note("capture with obs_valid stopped");
      monitor_on = 0;
      wait_words(20);
      capture_start(0, tracker.choose(0, 0));
      wait_words(800);
      read_status(status);
      if (!status[STATUS_CAPTURE_BUSY]) fail("capture with no samples has ended");
      swap_bank(ERROR, 0);
      write_reg(REG_TRIGGER, 0, ERROR);
      expect_event(EVENT_TRIGGER_REFUSED, 1, "TRIGGER_REFUSED");
      write_reg(REG_ABORT, 0, OKAY);
      expect_event(EVENT_CAPTURE_ABORTED, 1, "CAPTURE_ABORTED");
      read_status(status);
      if (status[STATUS_CAPTURE_BUSY] || status[STATUS_COMPLETE + capture_index]) fail("aborted capture is busy or complete");
      note("swap and trigger after the ABORT");
      swap_bank(OKAY, 0);
      monitor_on = 1;
      wait_words(20);
      capture_start(0, tracker.choose(0, 0));
      capture_wait();
      capture_model(block, 1);
      pass_start(block, capture_index);
      pass_finish(0);

      // A capture with the words stopped
      note("capture with sym_valid stopped");
      traffic_mode = TRAFFIC_IDLE;
      capture_start(0, tracker.choose(0, 0));
      wait_core(300);
      read_status(status);
      if (!status[STATUS_CAPTURE_BUSY]) fail("capture with no words has ended");

      // Clear events one at a time
      write_reg(REG_TRIGGER, 0, ERROR);
      write_reg(REG_EVENTS, 0, OKAY);
      write_reg(REG_EVENTS, 32'(1) << EVENT_PASS_STALE, OKAY);
      check_reg(REG_EVENTS, 32'(1) << EVENT_TRIGGER_REFUSED, "EVENTS after clearing other bits");
      write_reg(REG_ABORT, 0, OKAY);
      check_reg(REG_EVENTS, (32'(1) << EVENT_TRIGGER_REFUSED) | (32'(1) << EVENT_CAPTURE_ABORTED), "EVENTS after ABORT");
      write_reg(REG_EVENTS, 32'h1F, OKAY);
      check_reg(REG_EVENTS, 0, "EVENTS after clearing all");
      traffic_mode = TRAFFIC_FULL;
      wait_words(200);
      traffic_mode = TRAFFIC_IDLE;
    endtask

    // Host port protocol
    static task test_ahb();
      ahb_transfer t;
      ahb_transfer sent [$];
      logic [31:0] value;
      logic [31:0] data;
      logic [31:0] expected;
      logic [15:0] unmapped [$];
      logic [15:0] read_only [$];
      int core_waits;
      int ref_value;
      deadline = 60000.0;
      start_nominal(TRAFFIC_LINE);

      // Zero-wait fabric registers
      note("fabric registers with no wait state");
      access(REG_ID, 0, 0, 3'd2, OKAY, "ID read", t);
      if (t.waits != 0) fail($sformatf("ID read took %0d wait states", t.waits));
      data = $urandom();
      access(REG_SCRATCH, 1, data, 3'd2, OKAY, "SCRATCH write", t);
      if (t.waits != 0) fail($sformatf("SCRATCH write took %0d wait states", t.waits));
      model_scratch = data;
      check_reg(REG_SCRATCH, data, "SCRATCH");

      // Back-to-back writes and reads
      note("pipelined writes and reads");
      for (int n = 0; n < 6; n++) begin
        data = $urandom();
        t = make(REG_SCRATCH, 1, data, 3'd2);
        t.tag = 1;
        sent.push_back(t);
        ahb_queue.push_back(t);
        t = make(REG_SCRATCH, 0, 0, 3'd2);
        t.tag = 0;
        t.wdata = data;
        sent.push_back(t);
        ahb_queue.push_back(t);
      end
      foreach (sent[n]) begin
        await(sent[n]);
        check_response(sent[n], OKAY, "pipelined access");
        if (sent[n].waits != 0) fail("pipelined fabric access took a wait state");
        if (sent[n].tag == 0 && sent[n].rdata !== sent[n].wdata) fail($sformatf("read right after a write gave 0x%08h, expected 0x%08h", sent[n].rdata, sent[n].wdata));
      end
      model_scratch = sent[sent.size() - 1].wdata;
      sent.delete();

      // Byte and halfword lanes
      note("byte and halfword lanes");
      for (int lane = 0; lane < 4; lane++) begin
        data = $urandom();
        access(REG_SCRATCH + 16'(lane), 1, data, 3'd0, OKAY, "byte write", t);
        model_scratch[8 * lane +: 8] = data[8 * lane +: 8];
        access(REG_SCRATCH + 16'(lane), 0, 0, 3'd0, OKAY, "byte read", t);
        if (t.rdata !== model_scratch) fail($sformatf("byte %0d read gave 0x%08h, expected 0x%08h", lane, t.rdata, model_scratch));
      end
      for (int half = 0; half < 2; half++) begin
        data = $urandom();
        access(REG_SCRATCH + 16'(2 * half), 1, data, 3'd1, OKAY, "halfword write", t);
        model_scratch[16 * half +: 16] = data[16 * half +: 16];
        access(REG_SCRATCH + 16'(2 * half), 0, 0, 3'd1, OKAY, "halfword read", t);
        if (t.rdata !== model_scratch) fail($sformatf("halfword %0d read gave 0x%08h, expected 0x%08h", half, t.rdata, model_scratch));
      end

      // Misaligned and oversize transfers
      note("misaligned and oversize transfers");
      for (int n = 0; n < 5; n++) begin
        logic [15:0] address;
        logic [2:0] size;
        address = REG_SCRATCH + 16'((n < 2) ? 2 * n + 1 : n - 1);
        size = (n < 2) ? 3'd1 : 3'd2;
        access(address, 1, $urandom(), size, ERROR, "misaligned write", t);
        if (t.waits != 1) fail($sformatf("fabric ERROR took %0d wait states, not 1", t.waits));
        access(address, 0, 0, size, ERROR, "misaligned read", t);
      end
      access(REG_OBS_DELAY + 16'd1, 1, 32'hFF, 3'd1, ERROR, "misaligned core write", t);
      access(REG_OBS_DELAY + 16'd2, 0, 0, 3'd2, ERROR, "misaligned core read", t);
      access(REG_SHADOW_TAP + 16'd3, 1, 32'h11, 3'd2, ERROR, "misaligned core write", t);
      for (int size = 3; size < 8; size++) begin
        access(REG_SCRATCH, 1, $urandom(), 3'(size), ERROR, "oversize write", t);
        access(REG_SCRATCH, 0, 0, 3'(size), ERROR, "oversize read", t);
        access(REG_OBS_DELAY, 1, 32'h9, 3'(size), ERROR, "oversize core write", t);
      end
      check_reg(REG_SCRATCH, model_scratch, "SCRATCH after refused writes");
      check_reg(REG_OBS_DELAY, 32'(model_obs_delay), "OBS_DELAY after refused writes");

      // Unmapped addresses
      note("unmapped addresses");
      unmapped = '{16'h000C, 16'h0FFC, 16'h102C, 16'h103C, 16'h1050, 16'h10FC, 16'h2000 + 16'(4 * tap_count), 16'h20FC, 16'h2200,
                   16'h2400 + 16'(4 * tap_count), 16'h2600, 16'h3000, 16'h7FFC, 16'hA800, 16'hAFFC, 16'hB200, 16'hC000, 16'hFFFC};
      foreach (unmapped[n]) begin
        access(unmapped[n], 0, 0, 3'd2, ERROR, "unmapped read", t);
        access(unmapped[n], 1, $urandom(), 3'd2, ERROR, "unmapped write", t);
      end

      // Read-only registers and memories
      note("writes to read-only registers and memories");
      read_only = '{REG_ID, REG_HOST_STATUS, REG_STATUS, REG_LAG, REG_PEAK, REG_PASS_CYCLES, REG_VISITED_LOW, REG_VISITED_HIGH,
                    REG_ACTIVE_TAP, REG_ACTIVE_TAP + 16'(4 * (tap_count - 1)), REG_ACTIVE_TABLE + 16'h0014, MEMORY_TRANSMIT + 16'h1008,
                    MEMORY_OBSERVATION + 16'h0404, MEMORY_SUMS + 16'h0018};
      foreach (read_only[n]) access(read_only[n], 1, 32'hFFFF_FFFF, 3'd2, ERROR, "read-only write", t);
      check_reg(REG_ID, 32'h4450_0100 + 32'(tap_count), "ID after a write");
      check_bank(1, banks.active(), "active bank after refused writes");

      // Commands read as zero and do nothing
      note("command reads");
      for (int n = 0; n < 4; n++) begin
        access(REG_SWAP + 16'(4 * n), 0, 0, 3'd2, OKAY, "command read", t);
        if (t.rdata !== 0) fail($sformatf("command 0x%04h reads 0x%08h", t.address, t.rdata));
      end
      read_reg(REG_STATUS, value, OKAY);
      if (value[STATUS_BANK_SEL] !== 1'(banks.bank_sel) || value[STATUS_CAPTURE_BUSY] || value[STATUS_PASS_BUSY]) fail("a command read had an effect");

      // IDLE and BUSY
      note("IDLE and BUSY transfers");
      t = make(REG_SCRATCH, 1, $urandom(), 3'd2);
      t.trans = HTRANS_IDLE;
      ahb_queue.push_back(t);
      await(t);
      if (t.error || t.waits != 0) fail("IDLE did not get a zero-wait OKAY");
      t = make(REG_STATUS, 0, 0, 3'd2);
      t.trans = HTRANS_IDLE;
      ahb_queue.push_back(t);
      await(t);
      if (t.error || t.waits != 0) fail("IDLE to a core address did not get a zero-wait OKAY");
      check_reg(REG_SCRATCH, model_scratch, "SCRATCH after an IDLE write");

      // Burst of reads with BUSY
      sent.delete();
      for (int n = 0; n < 5; n++) begin
        t = make((n == 0) ? REG_ID : (n < 3) ? REG_HOST_STATUS : REG_SCRATCH, 0, 0, 3'd2);
        t.trans = (n == 0) ? HTRANS_NONSEQ : (n == 1) ? HTRANS_BUSY : HTRANS_SEQ;
        if (n == 3) t.trans = HTRANS_BUSY;
        t.burst = 3'd1;
        sent.push_back(t);
        ahb_queue.push_back(t);
      end
      foreach (sent[n]) begin
        await(sent[n]);
        if (sent[n].error || sent[n].waits != 0) fail($sformatf("burst beat %0d did not get a zero-wait OKAY", n));
      end
      if (sent[0].rdata !== 32'h4450_0100 + 32'(tap_count) || sent[2].rdata !== 0 || sent[4].rdata !== model_scratch) fail("burst reads returned wrong data");

      // Burst of core writes with BUSY
      sent.delete();
      for (int n = 0; n < 5; n++) begin
        int c;
        c = (n < 2) ? n : n - 1;
        t = make(REG_REF + 16'(4 * c), 1, 32'($urandom_range(1023, 0) - 512), 3'd2);
        t.trans = (n == 0) ? HTRANS_NONSEQ : (n == 2) ? HTRANS_BUSY : HTRANS_SEQ;
        t.burst = 3'd3;
        t.protection = 4'($urandom());
        if (t.trans != HTRANS_BUSY) model_ref[c] = signed_field(t.wdata, 10);
        sent.push_back(t);
        ahb_queue.push_back(t);
      end
      foreach (sent[n]) begin
        await(sent[n]);
        if (sent[n].error) fail($sformatf("core burst beat %0d got ERROR", n));
        if (sent[n].trans == HTRANS_BUSY && sent[n].waits != 0) fail("BUSY in a core burst took a wait state");
      end
      for (int c = 0; c < 4; c++) check_reg(REG_REF + 16'(4 * c), 32'(model_ref[c]), "REF after a burst");

      // HREADY from another slave
      note("transfers behind another slave's wait states");
      sent.delete();
      for (int n = 0; n < 12; n++) begin
        t = make(REG_SCRATCH, 1, $urandom(), 3'd2);
        t.ours = 0;
        t.other_waits = n % 4;
        sent.push_back(t);
        ahb_queue.push_back(t);
        case (n % 3)
          0: t = make(REG_SCRATCH, 0, 0, 3'd2);
          1: t = make(REG_OBS_DELAY, 0, 0, 3'd2);
          default: t = make(REG_REF + 16'h0004, 0, 0, 3'd2);
        endcase
        t.tag = 1 + n % 3;
        sent.push_back(t);
        ahb_queue.push_back(t);
      end
      foreach (sent[n]) begin
        await(sent[n]);
        if (!sent[n].ours && sent[n].waits != sent[n].other_waits) fail("the other slave's wait states were not honoured");
        if (sent[n].ours) begin
          check_response(sent[n], OKAY, "read behind another slave");
          expected = (sent[n].tag == 1) ? model_scratch : (sent[n].tag == 2) ? 32'(model_obs_delay) : 32'(model_ref[1]);
          if (sent[n].rdata !== expected) fail($sformatf("read of 0x%04h behind another slave gave 0x%08h, expected 0x%08h", sent[n].address, sent[n].rdata, expected));
        end
      end
      check_reg(REG_SCRATCH, model_scratch, "SCRATCH after writes to another slave");

      // Narrow accesses to core registers
      note("byte and halfword lanes on core registers");
      ref_value = model_ref[1] & 32'h3FF;
      access(REG_REF + 16'd5, 1, 32'h0000_0200 | 32'($urandom() & 32'hFFFF_00FF), 3'd0, OKAY, "core byte write", t);
      ref_value = (ref_value & 32'h0FF) | 32'h200;
      model_ref[1] = signed_field(32'(ref_value), 10);
      access(REG_REF + 16'd4, 1, 32'h0000_005A | 32'($urandom() & 32'hFFFF_FF00), 3'd0, OKAY, "core byte write", t);
      ref_value = (ref_value & 32'h300) | 32'h05A;
      model_ref[1] = signed_field(32'(ref_value), 10);
      access(REG_REF + 16'd6, 1, $urandom(), 3'd1, OKAY, "core halfword write", t);
      access(REG_REF + 16'd7, 0, 0, 3'd0, OKAY, "core byte read", t);
      if (t.rdata !== 32'(model_ref[1])) fail($sformatf("REF(1) byte read gave 0x%08h, expected 0x%08h", t.rdata, 32'(model_ref[1])));
      check_reg(REG_REF + 16'd4, 32'(model_ref[1]), "REF(1) after narrow writes");
      access(REG_OBS_DELAY + 16'd1, 1, 32'h0000_3300, 3'd0, OKAY, "core byte write", t);
      check_reg(REG_OBS_DELAY, 32'(model_obs_delay), "OBS_DELAY after a write above its field");
      access(REG_OBS_DELAY, 1, 32'hFFFF_FF00 | 32'(model_obs_delay + 1), 3'd1, OKAY, "core halfword write", t);
      model_obs_delay = model_obs_delay + 1;
      check_reg(REG_OBS_DELAY, 32'(model_obs_delay), "OBS_DELAY after a halfword write");
      access(REG_SHADOW_TAP + 16'd1, 1, 32'h0000_0100, 3'd0, OKAY, "shadow tap byte write", t);
      banks.shadow().taps[0] = signed_field((32'(banks.shadow().taps[0]) & 32'h0FF) | 32'h100, 10);
      check_reg(REG_SHADOW_TAP, 32'(banks.shadow().taps[0]), "shadow tap 0 after a byte write");

      // Wait states of a core read
      core_waits = 0;
      for (int n = 0; n < 8; n++) begin
        access(REG_OBS_DELAY, 0, 0, 3'd2, OKAY, "core read", t);
        if (t.waits < 1 || t.waits > 20) fail($sformatf("core read took %0d wait states", t.waits));
        core_waits += t.waits;
      end
      note($sformatf("a core read takes %0.1f wait states on average", real'(core_waits) / 8.0));

      // ERROR from the core side keeps its two cycles
      swap_bank(OKAY, 0);
      write_reg(REG_PASS, 0, ERROR);
      wait_words(200);
      traffic_mode = TRAFFIC_IDLE;
    endtask

    // Core reset alone
    static task test_core_reset();
      ahb_transfer status_read;
      ahb_transfer scratch_read;
      ahb_transfer late_read;
      logic [31:0] value;
      logic [31:0] status;
      coef_set coefs;
      capture_block kept_block;
      pass_result kept_pass;
      real offset;
      int lone_word;
      logic [255:0] echoes [$];
      bit counted;
      bit uncounted;
      deadline = 120000.0;
      start_nominal(TRAFFIC_LINE);
      set_references(40);
      set_observation(11, 8, 0);
      monitor_on = 1;
      write_reg(REG_SCRATCH, 32'h5CA7_C0DE, OKAY);
      model_scratch = 32'h5CA7_C0DE;
      wait_words(300);

      // Fill a block and the error sums for the reset to keep
      capture_start(0, 0);
      capture_wait();
      capture_model(kept_block, 0);
      pass_start(kept_block, 0);
      pass_finish(0);
      kept_pass = expected_pass;
      monitor_on = 0;
      wait_words(20);

      // Reset in mid-traffic
      note("core reset in mid-traffic");
      @(posedge fabric_clk);
      #(0.7);
      core_rst_n = 1'b0;
      core_fall_time = $realtime;
      repeat (6) @(posedge fabric_clk);
      check_reg(REG_HOST_STATUS, 1, "HOST_STATUS during core reset");
      read_reg(REG_STATUS, value, ERROR);
      check_reg(REG_SCRATCH, model_scratch, "SCRATCH during core reset");
      repeat (3) @(posedge fabric_clk);
      #(0.7);
      core_rst_n = 1'b1;
      core_rise_time = $realtime;

      // Access in the first cycle after the reset ends
      status_read = make(REG_STATUS, 0, 0, 3'd2);
      scratch_read = make(REG_SCRATCH, 0, 0, 3'd2);
      ahb_queue.push_back(status_read);
      ahb_queue.push_back(scratch_read);
      await(status_read);
      await(scratch_read);
      if (status_read.address_time - core_rise_time > fabric_period) fail("bench missed the first cycle after the core reset");
      if (!status_read.error && status_read.rdata[9:0] !== 0) fail($sformatf("STATUS right after core reset reads 0x%08h", status_read.rdata));
      note($sformatf("core-side read in the first cycle after core reset got %s", status_read.error ? "ERROR" : "OKAY"));
      check_response(scratch_read, OKAY, "fabric read right after core reset");
      if (scratch_read.rdata !== model_scratch) fail("SCRATCH changed at a core reset");
      wait_until(core_rise_time + 4.0 * fabric_period - fabric_period);
      @(posedge fabric_clk);
      late_read = make(REG_OBS_DELAY, 0, 0, 3'd2);
      ahb_queue.push_back(late_read);
      await(late_read);
      if (late_read.address_time < core_rise_time + 4.0 * fabric_period) fail("bench placed the late read too early");
      check_response(late_read, OKAY, "core read 4 cycles after core reset");
      if (late_read.rdata !== 5) fail($sformatf("OBS_DELAY after core reset reads %0d", late_read.rdata));
      check_reg(REG_HOST_STATUS, 0, "HOST_STATUS after core reset");
      check_core_reset_values();
      if (obs_phase !== 5'd0) fail("obs_phase is not 0 after core reset");
      check_kept_memories(kept_block, 0, kept_pass);
      wait_words(20);
      read_status(status);
      if (!status[STATUS_FILL_DONE]) fail("fill is not done after 20 words");
      check_traffic_after("after the mid-traffic core reset", 1);
      wait_words(300);

      // Fill with a bank swapped before the first word
      note("core reset with the words stopped, bank ready before traffic");
      traffic_mode = TRAFFIC_IDLE;
      wait_core(10);
      reset_pulse(RESET_CORE, 30.0);
      settle_core();
      read_status(status);
      if (status[STATUS_FILL_DONE]) fail("fill is done before any word after the reset");
      coefs = random_coefs(100, 450, 31);
      program_shadow(coefs);
      swap_bank(OKAY, 0);
      traffic_mode = TRAFFIC_LINE;
      wait_words(5);
      traffic_mode = TRAFFIC_IDLE;
      read_status(status);
      if (status[STATUS_FILL_DONE]) fail("fill is done after five words");
      traffic_mode = TRAFFIC_LINE;
      wait_words(2);
      traffic_mode = TRAFFIC_IDLE;
      read_status(status);
      if (!status[STATUS_FILL_DONE]) fail("fill is not done after seven words");
      traffic_mode = TRAFFIC_LINE;
      wait_words(200);

      // Lone word in cycle 1 to 4 after a 16 ns reset, then new taps before traffic resumes
      // The taps go live before the second word reaches S2, so the echoes show which word the fill counted first.
      for (int cycle = 1; cycle <= 4; cycle++) begin
        note($sformatf("16 ns core reset, a lone word in cycle %0d after it ends", cycle));
        traffic_mode = TRAFFIC_IDLE;
        wait_core(12);
        @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b0;
        core_fall_time = $realtime;
        #(16.0);
        core_rst_n = 1'b1;
        core_rise_time = $realtime;
        repeat (cycle - 1) @(posedge core_clk);
        traffic_mode = TRAFFIC_FULL;
        @(negedge core_clk);
        #(0.1);
        traffic_mode = TRAFFIC_IDLE;
        lone_word = word_count - 1;
        @(posedge core_clk);
        #(0.1);
        if (word_rise[lone_word] != cycle) fail($sformatf("bench placed the lone word in cycle %0d, not %0d", word_rise[lone_word], cycle));
        settle_core();
        read_status(status);
        if (status[STATUS_FILL_DONE]) fail("fill is done after one word");
        swap_in_taps();

        // Collect the echoes of the next nine words
        traffic_mode = TRAFFIC_FULL;
        echoes.delete();
        while (echoes.size() < 9) begin
          @(negedge core_clk);
          if (dac_valid) echoes.push_back(dac_code);
        end
        traffic_mode = TRAFFIC_IDLE;

        // Echo k belongs to word lone+1+k and carries the codes of word lone+k-4 once the fill is over
        counted = 1;
        uncounted = 1;
        foreach (echoes[k]) begin
          if (echoes[k] !== ((k < 5) ? MID_SCALE : expected_codes(lone_word + k - 4, epoch_coefs.size() - 1))) counted = 0;
          if (echoes[k] !== ((k < 6) ? MID_SCALE : expected_codes(lone_word + k - 4, epoch_coefs.size() - 1))) uncounted = 0;
        end
        if (!counted && !uncounted) fail($sformatf("echoes after a lone word in cycle %0d fit neither fill count", cycle));
        if (cycle >= 4 && !counted) fail("the fill did not count a word taken in the fourth cycle after the reset");
        if (counted) note($sformatf("the fill counted the lone word in cycle %0d", cycle));
        else note($sformatf("the fill did not count the lone word in cycle %0d", cycle));
        read_status(status);
        if (!status[STATUS_FILL_DONE]) fail("fill is not done after ten words");
      end
      traffic_mode = TRAFFIC_LINE;
      wait_words(100);

      // Reset in each phase of a host transfer
      note("core reset across each phase of a core-side transfer");
      check_alive("before the sweep");
      for (int n = 0; n < 44; n++) begin
        offset = -8.0 + real'(n) + 0.3;
        reset_across_transfer(RESET_CORE, offset, 20.0, n % 2);
        check_alive($sformatf("after the core reset at %0.1f ns", offset));
      end
      check_traffic_after("after the reset sweep", 1);
      wait_words(300);
      traffic_mode = TRAFFIC_IDLE;
    endtask

    // Fabric reset alone
    static task test_fabric_reset();
      capture_block block;
      ahb_transfer other;
      ahb_transfer early;
      ahb_transfer late;
      ahb_transfer write;
      ahb_transfer probe;
      logic [31:0] value;
      logic [31:0] expected;
      int edge_number;
      bit served;
      real offset;
      logic [31:0] old_ref;
      logic [31:0] new_ref;
      int checked_before;
      int missed_before;
      int first_after;
      deadline = 90000.0;
      start_nominal(TRAFFIC_IDLE);
      set_references(40);
      set_observation(5, 5, 12);
      monitor_on = 1;
      traffic_mode = TRAFFIC_LINE;
      write_reg(REG_SCRATCH, 32'h1234_5678, OKAY);
      model_scratch = 32'h1234_5678;
      wait_words(300);

      // Reset during a capture, with an address phase taken in the reset
      capture_start(0, 0);
      note("fabric reset in mid-traffic during a capture");
      @(posedge fabric_clk);
      #(1.1);
      fabric_rst_n = 1'b0;
      fabric_fall_time = $realtime;
      repeat (4) @(posedge fabric_clk);
      other = make(REG_SCRATCH, 1, 32'hDEAD_BEEF, 3'd2);
      other.ours = 0;
      early = make(REG_SCRATCH, 1, 32'hFACE_0FF1, 3'd2);
      ahb_queue.push_back(other);
      ahb_queue.push_back(early);
      repeat (6) @(posedge fabric_clk);
      #(0.7);
      fabric_rst_n = 1'b1;
      fabric_rise_time = $realtime;
      await(other);
      await(early);
      if (!early.accepted || early.address_time < fabric_fall_time || early.address_time > fabric_rise_time) fail("bench did not place an address phase inside the fabric reset");
      check_response(early, ERROR, "transfer accepted in fabric reset");
      if (early.end_time < fabric_rise_time) fail("transfer accepted in fabric reset ended before the reset did");
      check_reg(REG_SCRATCH, 0, "SCRATCH after fabric reset");
      check_reg(REG_OBS_PHASE, 5, "OBS_PHASE after fabric reset");
      for (int c = 0; c < 4; c++) check_reg(REG_REF + 16'(4 * c), 32'(model_ref[c]), "REF after fabric reset");
      check_bank(1, banks.active(), "active bank after fabric reset");
      capture_wait();
      capture_model(block, 1);

      // Reset during a pass
      pass_start(block, 0);
      note("fabric reset during a pass");
      reset_pulse(RESET_FABRIC, 24.0);
      settle_fabric();
      pass_finish(1);

      // Write in its data phase when the reset starts
      note("fabric reset with a core write in its data phase");
      old_ref = 32'(model_ref[2]);
      new_ref = 32'(model_ref[2] + 17);
      write = make(REG_REF + 16'h0008, 1, new_ref, 3'd2);
      ahb_queue.push_back(write);
      while (!write.accepted) @(posedge fabric_clk);
      #(0.3);
      fabric_rst_n = 1'b0;
      fabric_fall_time = $realtime;
      #(30.0);
      fabric_rst_n = 1'b1;
      fabric_rise_time = $realtime;
      await(write);
      if (write.end_time - write.address_time < 2.0 * fabric_period) fail("bench placed the reset after the write had ended");
      check_response(write, ERROR, "write in its data phase at fabric reset");
      if (write.end_time < fabric_rise_time) fail("write in its data phase ended before the fabric reset did");
      read_reg(REG_REF + 16'h0008, value, OKAY);
      if (value !== old_ref && value !== new_ref) fail($sformatf("REF(2) reads 0x%08h after the reset, neither old nor new", value));
      model_ref[2] = signed_field(value, 10);

      // Access in the first cycle after the reset ends
      note("fabric reset, then an access at the first edge with HREADYOUT high");
      @(posedge fabric_clk);
      #(0.3);
      fabric_rst_n = 1'b0;
      fabric_fall_time = $realtime;
      repeat (6) @(posedge fabric_clk);
      #(0.7);
      fabric_rst_n = 1'b1;
      fabric_rise_time = $realtime;
      do begin
        @(posedge fabric_clk);
        #(0.1);
      end while (ahb_hreadyout !== 1'b1 && fabric_rise_edges < 8);
      late = make(REG_ID, 0, 0, 3'd2);
      ahb_queue.push_back(late);
      await(late);
      if (fabric_ready_edge < 3 || fabric_ready_edge > 4) fail($sformatf("HREADYOUT is first high at edge %0d after fabric_rst_n rises, expected edge 3 or 4", fabric_ready_edge));
      if (fabric_edge_of(late.address_time) != fabric_ready_edge) fail("bench missed the first edge with HREADYOUT high after the fabric reset");
      check_response(late, OKAY, "read at the first edge with HREADYOUT high after fabric reset");
      if (late.rdata !== 32'h4450_0100 + 32'(tap_count)) fail($sformatf("ID at the first edge with HREADYOUT high after fabric reset reads 0x%08h", late.rdata));
      note($sformatf("HREADYOUT first high at edge %0d after the rise, ID read there got %s", fabric_ready_edge, late.error ? "ERROR" : "OKAY"));
      check_reg(REG_OBS_DELAY, 5, "OBS_DELAY after fabric reset");

      // One access at each of the first edges after a fabric reset
      note("fabric reset, then one access at each of edges 1 to 5 after the rise");
      for (int n = 0; n < 15; n++) begin
        edge_number = 1 + n / 3;
        @(posedge fabric_clk);
        reset_pulse(RESET_FABRIC, 20.0);
        model_scratch = 0;
        repeat (edge_number - 1) @(posedge fabric_clk);
        case (n % 3)
          0: begin
            probe = make(REG_ID, 0, 0, 3'd2);
            expected = 32'h4450_0100 + 32'(tap_count);
          end
          1: begin
            probe = make(REG_OBS_DELAY, 0, 0, 3'd2);
            expected = 5;
          end
          default: begin
            expected = $urandom();
            probe = make(REG_SCRATCH, 1, expected, 3'd2);
          end
        endcase
        ahb_queue.push_back(probe);
        await(probe);
        if (fabric_edge_of(probe.address_time) != edge_number) fail($sformatf("bench placed the address phase at edge %0d, not %0d", fabric_edge_of(probe.address_time), edge_number));
        served = (edge_number >= 4) || (fabric_ready_edge != 0 && fabric_ready_edge <= edge_number);
        if (edge_number <= 2) check_response(probe, ERROR, $sformatf("access at edge %0d after fabric reset", edge_number));
        if (served) check_response(probe, OKAY, $sformatf("access at edge %0d after fabric reset", edge_number));
        if (!probe.error && !probe.write && probe.rdata !== expected) fail($sformatf("read of 0x%04h at edge %0d after fabric reset gave 0x%08h, expected 0x%08h", probe.address, edge_number, probe.rdata, expected));
        if (probe.write) begin
          settle_fabric();
          read_reg(REG_SCRATCH, value, OKAY);
          if (!probe.error && value !== expected) fail($sformatf("SCRATCH reads 0x%08h after a write at edge %0d, expected 0x%08h", value, edge_number, expected));
          if (probe.error && value !== expected && value !== 0) fail($sformatf("SCRATCH reads 0x%08h after a refused write at edge %0d", value, edge_number));
          model_scratch = value;
        end
        note($sformatf("access to 0x%04h at edge %0d after fabric reset got %s, HREADYOUT first high at edge %0d", probe.address, edge_number, probe.error ? "ERROR" : "OKAY", fabric_ready_edge));
      end
      check_alive("after fabric reset");

      // Words in every cycle through a 16 ns fabric reset during a capture, the first core cycle after it included
      note("16 ns fabric reset under full traffic during a capture");
      traffic_mode = TRAFFIC_FULL;
      capture_start(0, tracker.choose(0, 0));
      wait_words(100);
      checked_before = correct_words;
      missed_before = checked_words - correct_words;
      @(posedge core_clk);
      #(0.2);
      fabric_rst_n = 1'b0;
      fabric_fall_time = $realtime;
      #(16.0);
      fabric_rst_n = 1'b1;
      fabric_rise_time = $realtime;
      first_after = word_count;
      @(posedge core_clk);
      #(0.1);
      if (word_count <= first_after || word_time[first_after] - fabric_rise_time > core_period) fail("bench missed the first core cycle after the fabric reset");
      settle_fabric();
      model_scratch = 0;
      capture_wait();
      capture_model(block, 0);
      if (first_after - capture_first < 0 || first_after - capture_first >= CAPTURE_WORDS) begin
        fail("the word after the fabric reset is outside the captured block");
      end else begin
        for (int h = 0; h < 2; h++) begin
          read_reg(MEMORY_TRANSMIT + 16'(capture_index * 16'h1000 + 8 * (first_after - capture_first) + 4 * h), value, OKAY);
          if (value !== words[first_after][32 * h +: 32]) fail($sformatf("captured word after the fabric reset reads 0x%08h in half %0d, expected 0x%08h", value, h, words[first_after][32 * h +: 32]));
        end
      end
      if (correct_words - checked_before < 400) fail($sformatf("only %0d words checked across the fabric reset", correct_words - checked_before));
      if (checked_words - correct_words != missed_before) fail($sformatf("%0d words across the fabric reset differ from the model", checked_words - correct_words - missed_before));
      note($sformatf("word %0d, taken %0.2f ns after fabric_rst_n rose, coded and captured as transmit word %0d", first_after,
                     word_time[first_after] - fabric_rise_time, first_after - capture_first));
      traffic_mode = TRAFFIC_LINE;

      // Fabric reset across each nanosecond of a core-side transfer
      note("fabric reset across each phase of a core-side transfer");
      for (int n = 0; n < 32; n++) begin
        offset = -12.0 + 0.5 * real'(n) + 0.2;
        reset_across_transfer(RESET_FABRIC, offset, 20.0, n % 2);
        check_alive($sformatf("after the fabric reset at %0.1f ns", offset));
      end
      swap_bank(OKAY, 0);
      wait_words(500);
      traffic_mode = TRAFFIC_IDLE;
    endtask

    // Resets at their minimum length
    static task test_reset_min();
      capture_block block;
      logic [31:0] status;
      real offset;
      real fractions [4];
      int kinds [3];
      deadline = 120000.0;
      fractions = '{0.15, 0.4, 0.65, 0.9};
      kinds = '{RESET_CORE, RESET_FABRIC, RESET_BOTH};
      start_nominal(TRAFFIC_LINE);
      check_alive("before the resets");

      // Each reset in each core cycle of a transfer, from the reset ending one fabric cycle before the address phase
      // to the acknowledge falling again, with a read, a write and a swap in turn
      foreach (kinds[k]) begin
        note($sformatf("16 ns reset %0d across each core cycle of a transfer", kinds[k]));
        for (int n = 0; n < 60; n++) begin
          offset = -20.0 + real'(n) + fractions[(n / 3) % 4];
          reset_across_transfer(kinds[k], offset, 16.0, n % 3);
          check_alive($sformatf("after reset %0d at %0.1f ns", kinds[k], offset));
          if ((kinds[k] & RESET_CORE) && n % 6 == 5) check_traffic_after($sformatf("after reset %0d at %0.1f ns", kinds[k], offset), 0);
        end
      end

      // Both resets apart, overlapping
      note("core and fabric resets apart, overlapping");
      fork
        reset_pulse(RESET_CORE, 16.0);
        begin
          #(5.3);
          reset_pulse(RESET_FABRIC, 16.0);
        end
      join
      settle_core();
      settle_fabric();
      check_alive("after overlapping resets");
      check_traffic_after("after overlapping resets", 0);
      fork
        reset_pulse(RESET_FABRIC, 16.0);
        begin
          #(9.1);
          reset_pulse(RESET_CORE, 16.0);
        end
      join
      settle_core();
      settle_fabric();
      check_alive("after resets in the other order");
      check_traffic_after("after resets in the other order", 0);

      // Core reset during a capture clears it
      note("16 ns core reset during a capture");
      monitor_on = 1;
      set_observation(3, 5, 10);
      capture_start(0, 0);
      reset_pulse(RESET_CORE, 16.0);
      settle_core();
      read_status(status);
      if (status[9:0] !== 0) fail($sformatf("STATUS after a core reset in a capture is 0x%03h", status[9:0]));
      write_reg(REG_PASS, 0, ERROR);
      set_observation(3, 5, 10);
      capture_start(0, 0);
      capture_wait();
      capture_model(block, 0);

      // Fabric reset during a pass leaves it running
      note("16 ns fabric reset during a pass");
      check_traffic_after("before the pass", 0);
      capture_start(0, 1);
      capture_wait();
      capture_model(block, 0);
      pass_start(block, 1);
      reset_pulse(RESET_FABRIC, 16.0);
      settle_fabric();
      pass_finish(0);
      wait_words(200);

      // Core reset after a pass clears its results
      note("16 ns core reset after a pass");
      reset_pulse(RESET_CORE, 16.0);
      settle_core();
      check_core_reset_values();
      check_traffic_after("after the core reset that followed a pass", 0);
      traffic_mode = TRAFFIC_IDLE;
    endtask

    // Apply both resets apart by an offset, the core reset first when it is positive
    static task reset_apart(int kind, real apart);
      if (kind != RESET_BOTH || apart == 0.0) begin
        reset_pulse(kind, 16.0);
      end else begin
        fork
          begin
            if (apart < 0.0) #(-apart);
            reset_pulse(RESET_CORE, 16.0);
          end
          begin
            if (apart > 0.0) #(apart);
            reset_pulse(RESET_FABRIC, 16.0);
          end
        join
      end
    endtask

    // Resets at their minimum length from random start states
    static task test_reset_random();
      capture_block block;
      ahb_transfer stream [$];
      ahb_transfer t;
      logic [31:0] value;
      int entries [$];
      int old_entries [$];
      int kind;
      int start;
      int entry;
      int span;
      real apart;
      bit kept;
      string states [4];
      deadline = 200000.0;
      states = '{"host idle", "capture running", "pass running", "shadow writes in flight"};
      start_nominal(TRAFFIC_LINE);
      set_references(40);
      monitor_on = 1;
      check_alive("before the resets");
      for (int n = 0; n < 12; n++) begin
        kind = 1 + n % 3;
        start = n / 3;
        apart = (kind == RESET_BOTH && n % 2 == 0) ? real'($urandom_range(24000, 0)) / 1000.0 - 12.0 : 0.0;

        // Reach the start state
        traffic_mode = TRAFFIC_LINE;
        if (start == 1 || start == 2) begin
          set_observation($urandom_range(31, 0), 5, $urandom_range(63, 0));
          capture_start(0, tracker.choose(0, 0));
        end
        if (start == 2) begin
          capture_wait();
          capture_model(block, 0);
          pass_start(block, capture_index);
        end
        stream.delete();
        entries.delete();
        old_entries.delete();
        if (start == 3) begin
          for (int i = 0; i < PATTERNS; i++) entries.push_back(i);
          entries.shuffle();
          entries = entries[0:15];
          foreach (entries[m]) begin
            old_entries.push_back(banks.shadow().entries[entries[m]]);
            t = make(REG_SHADOW_TABLE + 16'(4 * entries[m]), 1, 32'($urandom_range(63, 0) - 32), 3'd2);
            stream.push_back(t);
            ahb_queue.push_back(t);
          end
        end
        traffic_mode = $urandom_range(TRAFFIC_ALTERNATE, TRAFFIC_IDLE);
        span = (start == 1) ? 600000 : (start == 2) ? 1100000 : (start == 3) ? 300000 : 40000;
        #(real'($urandom_range(span, 0)) / 1000.0);
        note($sformatf("16 ns reset %0d%s from %s, traffic mode %0d", kind, (apart != 0.0) ? $sformatf(" apart by %0.2f ns", apart) : "",
                       states[start], traffic_mode));
        reset_apart(kind, apart);
        settle_core();
        settle_fabric();
        traffic_mode = TRAFFIC_LINE;

        // Judge the writes in flight and read their entries back
        foreach (stream[m]) begin
          await(stream[m]);
          judge_response(stream[m], kind, "shadow write in flight");
        end
        foreach (stream[m]) begin
          read_reg(REG_SHADOW_TABLE + 16'(4 * entries[m]), value, OKAY);
          entry = signed_field(value, 6);
          if (kind & RESET_CORE) begin
            if (!stream[m].error && stream[m].address_time > core_rise_time) kept = (value === stream[m].wdata);
            else if (!(kind & RESET_FABRIC)) kept = (entry == 0);
            else kept = (entry == 0 || value === stream[m].wdata);
          end else begin
            kept = (value === stream[m].wdata) || (stream[m].error && entry == old_entries[m]);
          end
          if (!kept || value !== 32'(entry)) begin
            fail($sformatf("shadow table %0d reads 0x%08h after a write of 0x%08h that got %s across reset %0d", entries[m], value, stream[m].wdata,
                           stream[m].error ? "ERROR" : "OKAY", kind));
          end
          banks.shadow().entries[entries[m]] = entry;
        end

        // Check what each reset clears and what it keeps
        if (kind & RESET_FABRIC) begin
          check_reg(REG_SCRATCH, 0, "SCRATCH after fabric reset");
          model_scratch = 0;
        end
        if (kind & RESET_CORE) begin
          check_reg(REG_HOST_STATUS, 0, "HOST_STATUS after core reset");
          check_core_reset_values();
          if (obs_phase !== 5'd0) fail("obs_phase is not 0 after core reset");
        end else begin
          check_reg(REG_OBS_PHASE, 32'(model_obs_phase), "OBS_PHASE after fabric reset");
          check_reg(REG_OBS_DELAY, 32'(model_obs_delay), "OBS_DELAY after fabric reset");
          check_reg(REG_ADAPT_SHIFT, model_adapt_shift, "ADAPT_SHIFT after fabric reset");
          for (int c = 0; c < 4; c++) check_reg(REG_REF + 16'(4 * c), 32'(model_ref[c]), "REF after fabric reset");
          if (start == 1) begin
            capture_wait();
            capture_model(block, 0);
          end
          if (start == 2) pass_finish(0);
          check_bank(1, banks.active(), "active bank after fabric reset");
        end

        // Recover in full
        check_alive($sformatf("after reset %0d from %s", kind, states[start]));
        if (kind & RESET_CORE) begin
          check_traffic_after($sformatf("after reset %0d from %s", kind, states[start]), 0);
          if (start == 1 || start == 2) begin
            set_observation($urandom_range(31, 0), 5, $urandom_range(63, 0));
            capture_start(0, 0);
            capture_wait();
            capture_model(block, 0);
            pass_start(block, 0);
            pass_finish(0);
          end
        end
      end
      wait_words(100);
      traffic_mode = TRAFFIC_IDLE;
    endtask

    // Random gaps, random sets, several swaps
    static task test_gaps();
      capture_block block;
      coef_set coefs;
      deadline = 120000.0;
      start_nominal(TRAFFIC_IDLE);
      set_references(40);
      set_observation(7, 6, 33);
      monitor_on = 1;
      traffic_mode = TRAFFIC_GAPS;
      wait_words(300);
      for (int n = 0; n < 8; n++) begin
        coefs = random_coefs(150, 480, 31);
        program_shadow(coefs);
        wait_words($urandom_range(200, 20));
        if (n % 3 == 2) begin
          note("swap inside a long gap");
          traffic_mode = TRAFFIC_IDLE;
          wait_core($urandom_range(150, 40));
          swap_bank(OKAY, 0);
          wait_core($urandom_range(150, 40));
          traffic_mode = TRAFFIC_GAPS;
        end else begin
          note("swap under gaps");
          swap_bank(OKAY, 0);
        end
        wait_words($urandom_range(600, 200));
      end

      // Capture and pass under gaps
      capture_start(0, 0);
      capture_wait();
      capture_model(block, 1);
      pass_start(block, 0);
      if (expected_pass.lag != monitor_lag) fail($sformatf("model finds lag %0d, the monitor delays by %0d", expected_pass.lag, monitor_lag));
      pass_finish(0);
      swap_bank(OKAY, 0);
      wait_words(1000);

      // Capture with every sample one cycle behind its word, so it arrives between words
      note("capture with a word every other cycle and the samples in between");
      traffic_mode = TRAFFIC_ALTERNATE;
      monitor_late = 1;
      set_observation(20, 6, 6);
      wait_words(100);
      capture_start(0, tracker.choose(0, 0));
      capture_wait();
      capture_model(block, 1);
      pass_start(block, capture_index);
      if (expected_pass.lag != monitor_lag) fail($sformatf("model finds lag %0d, the monitor delays by %0d", expected_pass.lag, monitor_lag));
      watch_visited = 1;
      pass_finish(1);
      watch_visited = 0;
      traffic_mode = TRAFFIC_IDLE;
    endtask

  endclass

  // Close the run
  function automatic void finish_run();
    if (traffic_seen) begin
      if (checked_words == 0 || latency_measured == 0) begin
        errors++;
        $display("[%10.3f ns] %s: ERROR the latency could not be measured", $realtime, test_name);
      end
      $display("FIGURE symbols_per_valid_cycle %0.3f", (checked_words > 0) ? 32.0 * real'(correct_words) / real'(checked_words) : 0.0);
      $display("FIGURE latency_words %0d", latency_measured);
    end
    if (pass_count > 0) $display("FIGURE adapt_pass_cycles %0d", max_pass_cycles);
    $display("[%10.3f ns] %s: %0d words checked, %0d with a measured latency, %0d bus cycles, %0d errors", $realtime, test_name, checked_words,
             nontrivial_words, bus_cycles, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // Run one test
  initial begin
    errors = 0;
    word_count = 0;
    observation_count = 0;
    driven_index = 0;
    traffic_mode = TRAFFIC_IDLE;
    symbol_mode = SYMBOLS_RANDOM;
    fixed_word = 0;
    line_accumulator = 0;
    burst_left = 0;
    gap_left = 0;
    monitor_on = 0;
    monitor_late = 0;
    held_sample = 0;
    held_word = 0;
    watch_visited = 0;
    monitor_delay = 5;
    monitor_lag = 0;
    monitor_gain = 40;
    monitor_noise = 6;
    monitor_flat = 0;
    monitor_level = 0;
    core_edges = 0;
    rise_count = 0;
    reset_edges = 0;
    generation = 0;
    fill_low = -1;
    fill_high = -1;
    core_cycles = 0;
    valid_history = '{0, 0};
    index_history = '{-1, -1};
    previous_dac = MID_SCALE;
    traffic_seen = 0;
    checked_words = 0;
    correct_words = 0;
    nontrivial_words = 0;
    latency_measured = 0;
    latency_changes = 0;
    mismatch_reports = 0;
    count_extremes = 0;
    ties_positive = 0;
    ties_negative = 0;
    saturated_high = 0;
    saturated_low = 0;
    largest_sum = 0;
    smallest_sum = 0;
    model_scratch = 0;
    bus_cycles = 0;
    trace = $test$plusargs("trace");
    pass_count = 0;
    max_pass_cycles = 0;
    deadline = 200000.0;
    core_fall_time = 0.0;
    core_rise_time = 0.0;
    fabric_fall_time = 0.0;
    fabric_rise_time = 0.0;
    banks = new();
    tracker = new();
    model_core_reset();
    ready_seen = 1'b0;
    response_seen = 1'b0;
    error_pending = 1'b0;
    address_slot = null;
    data_slot = null;
    sym_valid = 1'b0;
    sym_data = '0;
    obs_valid = 1'b0;
    obs_sample = '0;
    scan_en = 1'b0;
    scan_in = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    foreach (monitor_shape[i]) monitor_shape[i] = $urandom_range(48, 0) - 24;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    note("start");
    model_self_test();
    test_steps::bring_up();

    case (test_name)
      "workload": test_steps::test_workload();
      "swap": test_steps::test_swap();
      "extremes": test_steps::test_extremes();
      "align_ends": test_steps::test_align_ends();
      "collisions": test_steps::test_collisions();
      "ahb": test_steps::test_ahb();
      "core_reset": test_steps::test_core_reset();
      "fabric_reset": test_steps::test_fabric_reset();
      "reset_min": test_steps::test_reset_min();
      "reset_random": test_steps::test_reset_random();
      "gaps": test_steps::test_gaps();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    test_steps::wait_core(20);
    note("done");
    finish_run();
  end

endmodule
