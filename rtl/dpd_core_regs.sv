// Core register decode

module dpd_core_regs #(
  parameter int TAPS = 7
) (
  input  logic               clk,
  input  logic               rst,

  // Host channel
  input  logic               req_valid,
  input  logic [15:0]        req_addr,
  input  logic               req_write,
  input  logic [31:0]        req_wdata,
  input  logic [3:0]         req_strb,
  output logic               rsp_valid,
  output logic [31:0]        rsp_rdata,
  output logic               rsp_err,

  // Datapath
  input  logic               fill_done,
  input  logic               bank_sel,
  input  logic [TAPS*10-1:0] active_taps,
  input  logic [383:0]       active_table,
  input  logic [TAPS*10-1:0] shadow_taps,
  input  logic [383:0]       shadow_table,
  output logic               swap,
  output logic               shadow_we,
  output logic               shadow_is_table,
  output logic [5:0]         shadow_index,
  output logic [9:0]         shadow_wdata,

  // Pass engine
  output logic               pass_start,
  output logic               pass_block,
  output logic [4:0]         pass_phase,
  output logic [39:0]        ref_levels,
  output logic [3:0]         tap_shift,
  output logic [3:0]         table_shift,
  input  logic               pass_busy,
  input  logic               pass_done,
  input  logic [5:0]         pass_lag,
  input  logic [21:0]        pass_peak,
  input  logic [12:0]        pass_cycles,
  input  logic [63:0]        pass_visited,
  input  logic               pass_sh_we,
  input  logic               pass_sh_is_table,
  input  logic [5:0]         pass_sh_index,
  input  logic [9:0]         pass_sh_wdata,

  // Capture
  output logic               capture_trigger,
  output logic               capture_abort,
  output logic [7:0]         obs_delay,
  output logic               pass_running,
  output logic               memory_read,
  output logic [15:2]        memory_read_addr,
  input  logic               capture_busy,
  input  logic               capture_block,
  input  logic [1:0]         block_complete,
  input  logic [1:0]         block_stale,
  input  logic               newest_block,
  input  logic [9:0]         block_phase,
  input  logic               capture_done,
  input  logic               capture_aborted,
  input  logic               memory_read_done,
  input  logic [31:0]        memory_read_data,

  // Monitor phase
  output logic [4:0]         obs_phase
);

  typedef enum logic [2:0] {
    IDLE        = 3'd0,
    DECODE      = 3'd1,
    EXECUTE     = 3'd2,
    SWAP_WAIT   = 3'd3,
    MEMORY_WAIT = 3'd4
  } state_t;

  // One-hot register selects
  localparam int SELECT_SWAP         = 0;
  localparam int SELECT_TRIGGER      = 1;
  localparam int SELECT_PASS         = 2;
  localparam int SELECT_ABORT        = 3;
  localparam int SELECT_STATUS       = 4;
  localparam int SELECT_EVENTS       = 5;
  localparam int SELECT_LAG          = 6;
  localparam int SELECT_PEAK         = 7;
  localparam int SELECT_CYCLES       = 8;
  localparam int SELECT_VISITED_LOW  = 9;
  localparam int SELECT_VISITED_HIGH = 10;
  localparam int SELECT_OBS_PHASE    = 11;
  localparam int SELECT_OBS_DELAY    = 12;
  localparam int SELECT_ADAPT_SHIFT  = 13;
  localparam int SELECT_REF          = 14;
  localparam int SELECT_SHADOW_TAP   = 15;
  localparam int SELECT_SHADOW_TABLE = 16;
  localparam int SELECT_ACTIVE_TAP   = 17;
  localparam int SELECT_ACTIVE_TABLE = 18;
  localparam int SELECT_TX_MEMORY    = 19;
  localparam int SELECT_OBS_MEMORY   = 20;
  localparam int SELECT_RF_MEMORY    = 21;
  localparam int SELECTS             = 22;

  localparam logic [6:0] TAP_COUNT = 7'(TAPS);

  state_t             state;
  logic [SELECTS-1:0] decoded;
  logic [SELECTS-1:0] target;
  logic [15:2]        request_addr;
  logic               request_write;
  logic [11:0]        request_wdata;
  logic [1:0]         request_strb;
  logic [5:0]         index;
  logic [63:0]        index_hot;
  logic [9:0]         shadow_tap;
  logic [9:0]         active_tap;
  logic [5:0]         shadow_entry;
  logic [5:0]         active_entry;
  logic [9:0]         reference;
  logic [9:0]         entry_select;
  logic [9:0]         entry_value;
  logic [9:0]         merged_entry;
  logic [31:0]        status_word;
  logic [31:0]        read_data;
  logic               read_only;
  logic               capture_locked;
  logic               pass_locked;
  logic               tx_in_use;
  logic               obs_in_use;
  logic               write_refused;
  logic               read_refused;
  logic               refuse;
  logic               execute;
  logic               write_cycle;
  logic               capture_write;
  logic               pass_write;
  logic               swap_accept;
  logic               trigger_accept;
  logic               trigger_refused;
  logic               abort_accept;
  logic               pass_accept;
  logic               pass_launch;
  logic               pass_stale;
  logic               pass_candidate;
  logic               any_complete;
  logic               memory_accept;
  logic               host_shadow_write;
  logic               pass_active;
  logic               pass_done_q;
  logic               swap_target;
  logic [4:0]         events;
  logic [4:0]         events_set;
  logic [4:0]         events_clear;

  assign index = request_addr[7:2];
  assign execute = (state == EXECUTE);

  // Latch the request
  // The fields load on every idle cycle and hold from the cycle after req_valid, which keeps req_valid off their enables.
  always_ff @(posedge clk) begin
    if (rst) begin
      request_addr <= '0;
      request_write <= 1'b0;
      request_wdata <= '0;
      request_strb <= '0;
      index_hot <= '0;
    end else if (state == IDLE) begin
      request_addr <= req_addr[15:2];
      index_hot <= 64'd1 << req_addr[7:2];
      request_write <= req_write;
      request_wdata <= req_wdata[11:0];
      request_strb <= req_strb[1:0];
    end
  end

  // Decode the address
  always_comb begin
    decoded = '0;
    case (request_addr[15:8])
      8'h10: begin
        case (index)
          6'h00: decoded[SELECT_SWAP] = 1'b1;
          6'h01: decoded[SELECT_TRIGGER] = 1'b1;
          6'h02: decoded[SELECT_PASS] = 1'b1;
          6'h03: decoded[SELECT_ABORT] = 1'b1;
          6'h04: decoded[SELECT_STATUS] = 1'b1;
          6'h05: decoded[SELECT_EVENTS] = 1'b1;
          6'h06: decoded[SELECT_LAG] = 1'b1;
          6'h07: decoded[SELECT_PEAK] = 1'b1;
          6'h08: decoded[SELECT_CYCLES] = 1'b1;
          6'h09: decoded[SELECT_VISITED_LOW] = 1'b1;
          6'h0A: decoded[SELECT_VISITED_HIGH] = 1'b1;
          6'h0C: decoded[SELECT_OBS_PHASE] = 1'b1;
          6'h0D: decoded[SELECT_OBS_DELAY] = 1'b1;
          6'h0E: decoded[SELECT_ADAPT_SHIFT] = 1'b1;
          6'h10: decoded[SELECT_REF] = 1'b1;
          6'h11: decoded[SELECT_REF] = 1'b1;
          6'h12: decoded[SELECT_REF] = 1'b1;
          6'h13: decoded[SELECT_REF] = 1'b1;
          default: decoded = '0;
        endcase
      end
      8'h20: decoded[SELECT_SHADOW_TAP] = ({1'b0, index} < TAP_COUNT);
      8'h21: decoded[SELECT_SHADOW_TABLE] = 1'b1;
      8'h24: decoded[SELECT_ACTIVE_TAP] = ({1'b0, index} < TAP_COUNT);
      8'h25: decoded[SELECT_ACTIVE_TABLE] = 1'b1;
      default: begin
        decoded[SELECT_TX_MEMORY] = (request_addr[15:13] == 3'b100);
        decoded[SELECT_OBS_MEMORY] = (request_addr[15:11] == 5'b10100);
        decoded[SELECT_RF_MEMORY] = (request_addr[15:9] == 7'b1011000);
      end
    endcase
  end

  // Select bank entries
  // The index is kept one-hot from the request latch on, so the 64-way table select is a flat AND-OR.
  always_comb begin
    shadow_tap = '0;
    active_tap = '0;
    for (int k = 0; k < TAPS; k++) begin
      shadow_tap = shadow_tap | (shadow_taps[10*k +: 10] & {10{index_hot[k]}});
      active_tap = active_tap | (active_taps[10*k +: 10] & {10{index_hot[k]}});
    end
  end

  always_comb begin
    shadow_entry = '0;
    active_entry = '0;
    for (int i = 0; i < 64; i++) begin
      shadow_entry = shadow_entry | (shadow_table[6*i +: 6] & {6{index_hot[i]}});
      active_entry = active_entry | (active_table[6*i +: 6] & {6{index_hot[i]}});
    end
  end

  assign reference = ref_levels[10*index[1:0] +: 10];

  always_comb begin
    case (request_addr[15:8])
      8'h20: entry_select = shadow_tap;
      8'h21: entry_select = {{4{shadow_entry[5]}}, shadow_entry};
      8'h24: entry_select = active_tap;
      8'h25: entry_select = {{4{active_entry[5]}}, active_entry};
      default: entry_select = reference;
    endcase
  end

  // Register the decode and the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      target <= '0;
      entry_value <= '0;
    end else if (state == DECODE) begin
      target <= decoded;
      entry_value <= entry_select;
    end
  end

  // Assemble the status word
  assign status_word = {
    21'b0,
    fill_done,
    newest_block,
    block_stale,
    block_complete,
    pass_block,
    pass_running,
    capture_block,
    capture_busy,
    bank_sel
  };

  // Choose the block for a pass
  assign any_complete = |block_complete;
  assign pass_candidate = block_complete[newest_block] ? newest_block : ~newest_block;
  assign pass_stale = block_stale[pass_candidate];

  // Check the request against the running work
  assign read_only = target[SELECT_STATUS] | target[SELECT_LAG] | target[SELECT_PEAK] | target[SELECT_CYCLES]
                   | target[SELECT_VISITED_LOW] | target[SELECT_VISITED_HIGH] | target[SELECT_ACTIVE_TAP]
                   | target[SELECT_ACTIVE_TABLE] | target[SELECT_TX_MEMORY] | target[SELECT_OBS_MEMORY]
                   | target[SELECT_RF_MEMORY];
  assign capture_locked = target[SELECT_SWAP] | target[SELECT_TRIGGER] | target[SELECT_OBS_PHASE] | target[SELECT_OBS_DELAY];
  assign pass_locked = target[SELECT_SWAP] | target[SELECT_PASS] | target[SELECT_ADAPT_SHIFT] | target[SELECT_REF]
                     | target[SELECT_SHADOW_TAP] | target[SELECT_SHADOW_TABLE];
  assign tx_in_use = (capture_busy & (capture_block == request_addr[12])) | (pass_running & (pass_block == request_addr[12]));
  assign obs_in_use = (capture_busy & (capture_block == request_addr[10])) | (pass_running & (pass_block == request_addr[10]));
  assign write_refused = read_only | (capture_locked & capture_busy) | (pass_locked & pass_running)
                       | (target[SELECT_PASS] & ~any_complete);
  assign read_refused = (target[SELECT_TX_MEMORY] & tx_in_use) | (target[SELECT_OBS_MEMORY] & obs_in_use)
                      | (target[SELECT_RF_MEMORY] & pass_running);
  assign refuse = ~(|target) | (request_write ? write_refused : read_refused);

  // Read the selected register
  always_comb begin
    read_data = '0;
    if (target[SELECT_STATUS]) begin
      read_data = read_data | status_word;
    end
    if (target[SELECT_EVENTS]) begin
      read_data = read_data | {27'b0, events};
    end
    if (target[SELECT_LAG]) begin
      read_data = read_data | {26'b0, pass_lag};
    end
    if (target[SELECT_PEAK]) begin
      read_data = read_data | {{10{pass_peak[21]}}, pass_peak};
    end
    if (target[SELECT_CYCLES]) begin
      read_data = read_data | {19'b0, pass_cycles};
    end
    if (target[SELECT_VISITED_LOW]) begin
      read_data = read_data | pass_visited[31:0];
    end
    if (target[SELECT_VISITED_HIGH]) begin
      read_data = read_data | pass_visited[63:32];
    end
    if (target[SELECT_OBS_PHASE]) begin
      read_data = read_data | {27'b0, obs_phase};
    end
    if (target[SELECT_OBS_DELAY]) begin
      read_data = read_data | {24'b0, obs_delay};
    end
    if (target[SELECT_ADAPT_SHIFT]) begin
      read_data = read_data | {20'b0, table_shift, 4'b0, tap_shift};
    end
    if (target[SELECT_REF] | target[SELECT_SHADOW_TAP] | target[SELECT_SHADOW_TABLE]
        | target[SELECT_ACTIVE_TAP] | target[SELECT_ACTIVE_TABLE]) begin
      read_data = read_data | {{22{entry_value[9]}}, entry_value};
    end
  end

  // Merge the written lanes
  assign merged_entry[7:0] = request_strb[0] ? request_wdata[7:0] : entry_value[7:0];
  assign merged_entry[9:8] = request_strb[1] ? request_wdata[9:8] : entry_value[9:8];

  // Qualify the actions
  assign write_cycle = execute & request_write;
  assign capture_write = write_cycle & ~capture_busy;
  assign pass_write = write_cycle & ~pass_running;
  assign swap_accept = capture_write & ~pass_running & target[SELECT_SWAP];
  assign trigger_accept = capture_write & target[SELECT_TRIGGER];
  assign trigger_refused = write_cycle & capture_busy & target[SELECT_TRIGGER];
  assign abort_accept = write_cycle & target[SELECT_ABORT];
  assign pass_accept = pass_write & any_complete & target[SELECT_PASS];
  assign pass_launch = pass_accept & ~pass_stale;
  assign memory_accept = execute & ~request_write & ~refuse
                       & (target[SELECT_TX_MEMORY] | target[SELECT_OBS_MEMORY] | target[SELECT_RF_MEMORY]);
  assign host_shadow_write = pass_write & (target[SELECT_SHADOW_TAP] | target[SELECT_SHADOW_TABLE]);

  // Sequence the request
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      rsp_valid <= 1'b0;
      rsp_err <= 1'b0;
      rsp_rdata <= '0;
      swap_target <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (req_valid) begin
            state <= DECODE;
          end
        end

        DECODE: state <= EXECUTE;

        EXECUTE: begin
          if (swap_accept) begin
            state <= SWAP_WAIT;
            swap_target <= ~bank_sel;
          end else if (memory_accept) begin
            state <= MEMORY_WAIT;
          end else begin
            state <= IDLE;
            rsp_valid <= 1'b1;
            rsp_err <= refuse;
            rsp_rdata <= (refuse || request_write) ? '0 : read_data;
          end
        end

        // Answer a swap only once bank_sel has toggled, so a later shadow write cannot reach the bank going live.
        SWAP_WAIT: begin
          if (bank_sel == swap_target) begin
            state <= IDLE;
            rsp_valid <= 1'b1;
            rsp_err <= 1'b0;
            rsp_rdata <= '0;
          end
        end

        MEMORY_WAIT: begin
          if (memory_read_done) begin
            state <= IDLE;
            rsp_valid <= 1'b1;
            rsp_err <= 1'b0;
            rsp_rdata <= memory_read_data;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      obs_phase <= '0;
      obs_delay <= 8'd5;
      tap_shift <= 4'd4;
      table_shift <= 4'd8;
      ref_levels <= '0;
    end else begin
      if (capture_write && target[SELECT_OBS_PHASE] && request_strb[0]) begin
        obs_phase <= request_wdata[4:0];
      end
      if (capture_write && target[SELECT_OBS_DELAY] && request_strb[0]) begin
        obs_delay <= request_wdata[7:0];
      end
      if (pass_write && target[SELECT_ADAPT_SHIFT] && request_strb[0]) begin
        tap_shift <= request_wdata[3:0];
      end
      if (pass_write && target[SELECT_ADAPT_SHIFT] && request_strb[1]) begin
        table_shift <= request_wdata[11:8];
      end
      for (int c = 0; c < 4; c++) begin
        if (pass_write && target[SELECT_REF] && index_hot[16 + c]) begin
          ref_levels[10*c +: 10] <= merged_entry;
        end
      end
    end
  end

  // Collect the events
  assign events_set = {pass_done, capture_done, capture_aborted, pass_accept & pass_stale, trigger_refused};
  assign events_clear = (write_cycle && target[SELECT_EVENTS] && request_strb[0]) ? request_wdata[4:0] : 5'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= (events & ~events_clear) | events_set;
    end
  end

  // Pulse the commands
  always_ff @(posedge clk) begin
    if (rst) begin
      swap <= 1'b0;
      capture_trigger <= 1'b0;
      capture_abort <= 1'b0;
      memory_read <= 1'b0;
      pass_start <= 1'b0;
      pass_block <= 1'b0;
      pass_phase <= '0;
    end else begin
      swap <= swap_accept;
      capture_trigger <= trigger_accept;
      capture_abort <= abort_accept;
      memory_read <= memory_accept;
      pass_start <= pass_launch;
      if (pass_launch) begin
        pass_block <= pass_candidate;
        pass_phase <= pass_candidate ? block_phase[9:5] : block_phase[4:0];
      end
    end
  end

  // Hold the pass one cycle past its done pulse, so its last shadow write has landed before a host write samples the entry it merges over.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active <= 1'b0;
      pass_done_q <= 1'b0;
    end else begin
      pass_done_q <= pass_done;
      if (pass_launch) begin
        pass_active <= 1'b1;
      end else if (pass_done_q) begin
        pass_active <= 1'b0;
      end
    end
  end

  assign pass_running = pass_active | pass_busy;
  assign memory_read_addr = request_addr;

  // Share the shadow write port
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_we <= 1'b0;
      shadow_is_table <= 1'b0;
      shadow_index <= '0;
      shadow_wdata <= '0;
    end else if (host_shadow_write) begin
      shadow_we <= 1'b1;
      shadow_is_table <= target[SELECT_SHADOW_TABLE];
      shadow_index <= index;
      shadow_wdata <= merged_entry;
    end else begin
      shadow_we <= pass_sh_we;
      shadow_is_table <= pass_sh_is_table;
      shadow_index <= pass_sh_index;
      shadow_wdata <= pass_sh_wdata;
    end
  end

endmodule
