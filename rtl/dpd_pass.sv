// Pass engine

module dpd_pass #(
  parameter int TAPS = 7
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               pass_start,
  input  logic [4:0]         pass_phase,
  input  logic [39:0]        ref_levels,
  input  logic [3:0]         tap_shift,
  input  logic [3:0]         table_shift,
  input  logic [TAPS*10-1:0] active_taps,
  input  logic [383:0]       active_table,
  output logic               pass_busy,
  output logic               pass_done,
  output logic [5:0]         pass_lag,
  output logic [21:0]        pass_peak,
  output logic [12:0]        pass_cycles,
  output logic [63:0]        pass_visited,
  output logic               pass_sh_we,
  output logic               pass_sh_is_table,
  output logic [5:0]         pass_sh_index,
  output logic [9:0]         pass_sh_wdata,
  output logic               pass_tx_even_re,
  output logic [7:0]         pass_tx_even_addr,
  input  logic [63:0]        pass_tx_even_rdata,
  output logic               pass_tx_odd_re,
  output logic [7:0]         pass_tx_odd_addr,
  input  logic [63:0]        pass_tx_odd_rdata,
  output logic               pass_obs_re,
  output logic [6:0]         pass_obs_addr,
  input  logic [63:0]        pass_obs_rdata,
  output logic               pass_rf_ren,
  output logic [5:0]         pass_rf_raddr,
  input  logic [63:0]        pass_rf_rdata,
  output logic               pass_rf_wen,
  output logic [5:0]         pass_rf_waddr,
  output logic [63:0]        pass_rf_wdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ALIGN,
    STATE_ADAPT,
    STATE_WRITE
  } state_t;

  state_t state;
  logic   align_start;
  logic   align_done;
  logic   accumulate_start;
  logic   accumulate_done;
  logic   write_start;
  logic   shadow_last;

  // Sequence alignment, adaptation and write-back
  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= STATE_IDLE;
      pass_busy        <= 1'b0;
      pass_done        <= 1'b0;
      align_start      <= 1'b0;
      accumulate_start <= 1'b0;
      write_start      <= 1'b0;
    end else begin
      pass_done        <= 1'b0;
      align_start      <= 1'b0;
      accumulate_start <= 1'b0;
      write_start      <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (pass_start) begin
            state       <= STATE_ALIGN;
            pass_busy   <= 1'b1;
            align_start <= 1'b1;
          end
        end
        STATE_ALIGN: begin
          if (align_done) begin
            state            <= STATE_ADAPT;
            accumulate_start <= 1'b1;
          end
        end
        STATE_ADAPT: begin
          if (accumulate_done) begin
            state       <= STATE_WRITE;
            write_start <= 1'b1;
          end
        end
        STATE_WRITE: begin
          if (shadow_last) begin
            state     <= STATE_IDLE;
            pass_busy <= 1'b0;
            pass_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Count from the start edge to the last shadow write
  logic [12:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
    end else if (state == STATE_IDLE && pass_start) begin
      cycle_count <= 13'd1;
    end else if (pass_busy) begin
      cycle_count <= cycle_count + 13'd1;
    end
  end

  // Publish the results together at the end
  logic [5:0]         align_lag;
  logic signed [21:0] align_peak;
  logic [63:0]        visited;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_lag     <= '0;
      pass_peak    <= '0;
      pass_cycles  <= '0;
      pass_visited <= '0;
    end else if (state == STATE_WRITE && shadow_last) begin
      pass_lag     <= align_lag;
      pass_peak    <= align_peak;
      pass_cycles  <= cycle_count;
      pass_visited <= visited;
    end
  end

  // Register the macro data once for both units
  logic [63:0] tx_even_word;
  logic [63:0] tx_odd_word;
  logic [39:0] obs_samples;

  always_ff @(posedge clk) begin
    tx_even_word <= pass_tx_even_rdata;
    tx_odd_word  <= pass_tx_odd_rdata;
    for (int s = 0; s < 4; s++) begin
      obs_samples[10 * s +: 10] <= pass_obs_rdata[16 * s +: 10];
    end
  end

  // Alignment
  logic       align_even_re;
  logic       align_odd_re;
  logic [7:0] align_tx_row;
  logic       align_obs_re;
  logic [6:0] align_obs_row;

  dpd_align u_align (
    .clk          (clk),
    .rst          (rst),
    .start        (align_start),
    .phase        (pass_phase),
    .tx_even_re   (align_even_re),
    .tx_odd_re    (align_odd_re),
    .tx_row       (align_tx_row),
    .obs_re       (align_obs_re),
    .obs_row      (align_obs_row),
    .tx_even_word (tx_even_word),
    .tx_odd_word  (tx_odd_word),
    .obs_samples  (obs_samples),
    .done         (align_done),
    .lag          (align_lag),
    .peak         (align_peak)
  );

  // Adaptation and write-back
  logic       adapt_tx_re;
  logic [7:0] adapt_even_row;
  logic [7:0] adapt_odd_row;
  logic       adapt_obs_re;
  logic [6:0] adapt_obs_row;

  dpd_adapt #(
    .TAPS (TAPS)
  ) u_adapt (
    .clk              (clk),
    .rst              (rst),
    .accumulate_start (accumulate_start),
    .write_start      (write_start),
    .phase            (pass_phase),
    .lag              (align_lag),
    .ref_levels       (ref_levels),
    .tap_shift        (tap_shift),
    .table_shift      (table_shift),
    .active_taps      (active_taps),
    .active_table     (active_table),
    .tx_re            (adapt_tx_re),
    .tx_even_row      (adapt_even_row),
    .tx_odd_row       (adapt_odd_row),
    .obs_re           (adapt_obs_re),
    .obs_row          (adapt_obs_row),
    .tx_even_word     (tx_even_word),
    .tx_odd_word      (tx_odd_word),
    .obs_samples      (obs_samples),
    .rf_ren           (pass_rf_ren),
    .rf_raddr         (pass_rf_raddr),
    .rf_rdata         (pass_rf_rdata),
    .rf_wen           (pass_rf_wen),
    .rf_waddr         (pass_rf_waddr),
    .rf_wdata         (pass_rf_wdata),
    .accumulate_done  (accumulate_done),
    .shadow_we        (pass_sh_we),
    .shadow_is_table  (pass_sh_is_table),
    .shadow_index     (pass_sh_index),
    .shadow_wdata     (pass_sh_wdata),
    .shadow_last      (shadow_last),
    .visited          (visited)
  );

  // Give the capture memories to the running unit
  logic aligning;

  assign aligning          = state == STATE_ALIGN;
  assign pass_tx_even_re   = aligning ? align_even_re : adapt_tx_re;
  assign pass_tx_even_addr = aligning ? align_tx_row : adapt_even_row;
  assign pass_tx_odd_re    = aligning ? align_odd_re : adapt_tx_re;
  assign pass_tx_odd_addr  = aligning ? align_tx_row : adapt_odd_row;
  assign pass_obs_re       = aligning ? align_obs_re : adapt_obs_re;
  assign pass_obs_addr     = aligning ? align_obs_row : adapt_obs_row;

endmodule
