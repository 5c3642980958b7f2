// Capture memories and control

module dpd_capture (
  input  logic        clk,
  input  logic        rst,

  // Monitor pins
  input  logic [9:0]  obs_sample,
  input  logic        obs_valid,

  // Transmit words
  input  logic        cap_valid,
  input  logic [63:0] cap_word,

  // Core registers
  input  logic        capture_trigger,
  input  logic        capture_abort,
  input  logic        swap,
  input  logic [4:0]  obs_phase,
  input  logic [7:0]  obs_delay,
  input  logic        pass_running,
  input  logic        pass_block,
  input  logic        memory_read,
  input  logic [15:2] memory_read_addr,
  output logic        capture_busy,
  output logic        capture_block,
  output logic [1:0]  block_complete,
  output logic [1:0]  block_stale,
  output logic        newest_block,
  output logic [9:0]  block_phase,
  output logic        capture_done,
  output logic        capture_aborted,
  output logic        memory_read_done,
  output logic [31:0] memory_read_data,

  // Pass engine
  input  logic        pass_tx_even_re,
  input  logic [7:0]  pass_tx_even_addr,
  output logic [63:0] pass_tx_even_rdata,
  input  logic        pass_tx_odd_re,
  input  logic [7:0]  pass_tx_odd_addr,
  output logic [63:0] pass_tx_odd_rdata,
  input  logic        pass_obs_re,
  input  logic [6:0]  pass_obs_addr,
  output logic [63:0] pass_obs_rdata,
  input  logic        pass_rf_ren,
  input  logic [5:0]  pass_rf_raddr,
  output logic [63:0] pass_rf_rdata,
  input  logic        pass_rf_wen,
  input  logic [5:0]  pass_rf_waddr,
  input  logic [63:0] pass_rf_wdata
);

  typedef enum logic [1:0] {
    MEMORY_TX  = 2'd0,
    MEMORY_OBS = 2'd1,
    MEMORY_RF  = 2'd2
  } memory_t;

  logic [9:0]  obs_sample_q;
  logic        obs_valid_q;
  logic        any_done;
  logic        trigger_block;
  logic [9:0]  tx_count;
  logic [9:0]  obs_count;
  logic        delay_reached_q;
  logic        delay_reached;
  logic        tx_take;
  logic        obs_take;
  logic        finish;
  logic [1:0]  tx_write_even;
  logic [1:0]  tx_write_odd;
  logic [7:0]  tx_row;
  logic [63:0] tx_data;
  logic [1:0]  obs_write;
  logic [6:0]  obs_row;
  logic [63:0] obs_data;
  logic        host_tx;
  logic        host_obs;
  logic        host_rf;
  logic        host_odd;
  logic        host_tx_block;
  logic        host_obs_block;
  logic        read_pending;
  memory_t     read_memory;
  logic        read_block;
  logic        read_odd;
  logic        read_half;
  logic [63:0] read_word;
  logic [63:0] even_rdata [2];
  logic [63:0] odd_rdata [2];
  logic [63:0] obs_rdata [2];
  logic [63:0] rf_rdata;
  logic        rf_ren;
  logic [5:0]  rf_raddr;

  // Register the monitor pins
  always_ff @(posedge clk) begin
    obs_sample_q <= obs_sample;
    obs_valid_q <= obs_valid;
  end

  // Choose the block for a trigger
  assign trigger_block = pass_running ? ~pass_block : (any_done & ~newest_block);

  // Qualify the stored entries
  assign tx_take = capture_busy & cap_valid & ~tx_count[9];
  assign delay_reached = delay_reached_q | (tx_take & (tx_count[8:0] == {1'b0, obs_delay}));
  assign obs_take = capture_busy & obs_valid_q & ~obs_count[9] & delay_reached;
  assign finish = capture_busy & tx_count[9] & obs_count[9];

  // Track the capture and the block flags
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_busy <= 1'b0;
      capture_block <= 1'b0;
      block_complete <= '0;
      block_stale <= '0;
      newest_block <= 1'b0;
      block_phase <= '0;
      any_done <= 1'b0;
      capture_done <= 1'b0;
      capture_aborted <= 1'b0;
    end else begin
      capture_done <= finish;
      capture_aborted <= capture_abort & capture_busy & ~finish;

      if (capture_trigger) begin
        capture_busy <= 1'b1;
        capture_block <= trigger_block;
        block_complete[trigger_block] <= 1'b0;
        block_stale[trigger_block] <= 1'b0;
        if (trigger_block) begin
          block_phase[9:5] <= obs_phase;
        end else begin
          block_phase[4:0] <= obs_phase;
        end
      end else if (finish) begin
        capture_busy <= 1'b0;
        block_complete[capture_block] <= 1'b1;
        newest_block <= capture_block;
        any_done <= 1'b1;
      end else if (capture_abort) begin
        capture_busy <= 1'b0;
      end

      if (swap) begin
        block_stale <= 2'b11;
      end
    end
  end

  // Count the stored entries
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_count <= '0;
      obs_count <= '0;
      delay_reached_q <= 1'b0;
    end else if (capture_trigger) begin
      tx_count <= '0;
      obs_count <= '0;
      delay_reached_q <= 1'b0;
    end else begin
      if (tx_take) begin
        tx_count <= tx_count + 10'd1;
      end
      if (obs_take) begin
        obs_count <= obs_count + 10'd1;
      end
      delay_reached_q <= delay_reached;
    end
  end

  // Stage the memory writes
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_write_even <= '0;
      tx_write_odd <= '0;
      obs_write <= '0;
    end else begin
      tx_write_even[0] <= tx_take & ~tx_count[0] & ~capture_block;
      tx_write_even[1] <= tx_take & ~tx_count[0] & capture_block;
      tx_write_odd[0] <= tx_take & tx_count[0] & ~capture_block;
      tx_write_odd[1] <= tx_take & tx_count[0] & capture_block;
      obs_write[0] <= obs_take & (obs_count[1:0] == 2'd3) & ~capture_block;
      obs_write[1] <= obs_take & (obs_count[1:0] == 2'd3) & capture_block;
    end
  end

  // Pipe the write data
  always_ff @(posedge clk) begin
    tx_row <= tx_count[8:1];
    tx_data <= cap_word;
    obs_row <= obs_count[8:2];
  end

  // Assemble four samples per row
  // Write each slot with a constant base, because Yosys turns a variable-base part select into a
  // negative-base select that simulates as zero.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (obs_take && obs_count[1:0] == 2'(slot)) begin
        obs_data[16*slot +: 16] <= {{6{obs_sample_q[9]}}, obs_sample_q};
      end
    end
  end

  // Decode a host memory read
  assign host_tx = memory_read & (memory_read_addr[15:13] == 3'b100);
  assign host_obs = memory_read & (memory_read_addr[15:11] == 5'b10100);
  assign host_rf = memory_read & (memory_read_addr[15:12] == 4'hB);
  assign host_tx_block = memory_read_addr[12];
  assign host_odd = memory_read_addr[3];
  assign host_obs_block = memory_read_addr[10];

  // Drive the capture macros
  for (genvar b = 0; b < 2; b++) begin : blocks
    logic       pass_owns;
    logic       host_even_read;
    logic       host_odd_read;
    logic       host_obs_read;
    logic       even_ce;
    logic       odd_ce;
    logic       obs_ce;
    logic [7:0] even_addr;
    logic [7:0] odd_addr;
    logic [6:0] obs_addr;

    assign pass_owns = (pass_block == 1'(b));
    assign host_even_read = host_tx & ~host_odd & (host_tx_block == 1'(b));
    assign host_odd_read = host_tx & host_odd & (host_tx_block == 1'(b));
    assign host_obs_read = host_obs & (host_obs_block == 1'(b));

    assign even_ce = tx_write_even[b] | (pass_tx_even_re & pass_owns) | host_even_read;
    assign odd_ce = tx_write_odd[b] | (pass_tx_odd_re & pass_owns) | host_odd_read;
    assign obs_ce = obs_write[b] | (pass_obs_re & pass_owns) | host_obs_read;

    always_comb begin
      if (tx_write_even[b]) begin
        even_addr = tx_row;
      end else if (host_even_read) begin
        even_addr = memory_read_addr[11:4];
      end else begin
        even_addr = pass_tx_even_addr;
      end
    end

    always_comb begin
      if (tx_write_odd[b]) begin
        odd_addr = tx_row;
      end else if (host_odd_read) begin
        odd_addr = memory_read_addr[11:4];
      end else begin
        odd_addr = pass_tx_odd_addr;
      end
    end

    always_comb begin
      if (obs_write[b]) begin
        obs_addr = obs_row;
      end else if (host_obs_read) begin
        obs_addr = memory_read_addr[9:3];
      end else begin
        obs_addr = pass_obs_addr;
      end
    end

    dpd_sram_256x64 u_tx_even (
      .clk   (clk),
      .ce    (even_ce),
      .we    (tx_write_even[b]),
      .addr  (even_addr),
      .wdata (tx_data),
      .rdata (even_rdata[b])
    );

    dpd_sram_256x64 u_tx_odd (
      .clk   (clk),
      .ce    (odd_ce),
      .we    (tx_write_odd[b]),
      .addr  (odd_addr),
      .wdata (tx_data),
      .rdata (odd_rdata[b])
    );

    dpd_sram_128x64 u_obs (
      .clk   (clk),
      .ce    (obs_ce),
      .we    (obs_write[b]),
      .addr  (obs_addr),
      .wdata (obs_data),
      .rdata (obs_rdata[b])
    );
  end

  // Drive the error-sum file
  assign rf_ren = pass_rf_ren | host_rf;
  assign rf_raddr = host_rf ? memory_read_addr[8:3] : pass_rf_raddr;

  dpd_rf_64x64 u_error_sums (
    .clk   (clk),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf_rdata),
    .wen   (pass_rf_wen),
    .waddr (pass_rf_waddr),
    .wdata (pass_rf_wdata)
  );

  // Return the pass reads
  assign pass_tx_even_rdata = pass_block ? even_rdata[1] : even_rdata[0];
  assign pass_tx_odd_rdata = pass_block ? odd_rdata[1] : odd_rdata[0];
  assign pass_obs_rdata = pass_block ? obs_rdata[1] : obs_rdata[0];
  assign pass_rf_rdata = rf_rdata;

  // Remember the host read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_memory <= MEMORY_TX;
      read_block <= 1'b0;
      read_odd <= 1'b0;
      read_half <= 1'b0;
    end else begin
      read_pending <= memory_read;
      if (memory_read) begin
        if (host_tx) begin
          read_memory <= MEMORY_TX;
          read_block <= host_tx_block;
        end else if (host_obs) begin
          read_memory <= MEMORY_OBS;
          read_block <= host_obs_block;
        end else begin
          read_memory <= MEMORY_RF;
          read_block <= 1'b0;
        end
        read_odd <= host_odd;
        read_half <= memory_read_addr[2];
      end
    end
  end

  // Select the word read
  always_comb begin
    case (read_memory)
      MEMORY_TX: read_word = read_odd ? odd_rdata[read_block] : even_rdata[read_block];
      MEMORY_OBS: read_word = obs_rdata[read_block];
      default: read_word = rf_rdata;
    endcase
  end

  // Return the host read
  always_ff @(posedge clk) begin
    if (rst) begin
      memory_read_done <= 1'b0;
      memory_read_data <= '0;
    end else begin
      memory_read_done <= read_pending;
      if (read_pending) begin
        memory_read_data <= read_half ? read_word[63:32] : read_word[31:0];
      end
    end
  end

endmodule
