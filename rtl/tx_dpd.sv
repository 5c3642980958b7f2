// Transmit pre-distortion lane

module tx_dpd #(
  parameter int TAPS = 5
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic [63:0]  sym_data,
  input  logic         sym_valid,

  output logic [255:0] dac_code,
  output logic         dac_valid,

  input  logic [9:0]   obs_sample,
  input  logic         obs_valid,
  output logic [4:0]   obs_phase,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);


  // Reset synchronizers
  logic core_rst;
  logic fabric_rst;

  dpd_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_rst)
  );

  dpd_reset_sync u_fabric_reset_sync (
    .clk      (fabric_clk),
    .rst_n_in (fabric_rst_n),
    .rst      (fabric_rst)
  );

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Datapath nets
  logic [3:0]              group_valid;
  logic [2*TAPS+61:0]      window;
  logic                    mid_scale;
  logic [4*TAPS*10-1:0]    group_single;
  logic [4*TAPS*12-1:0]    group_triple;
  logic [4*384-1:0]        group_table;
  logic                    cap_valid;
  logic [63:0]             cap_word;
  logic                    fill_done;

  // Coefficient bank nets
  logic                    bank_sel;
  logic [TAPS*10-1:0]      active_taps;
  logic [383:0]            active_table;
  logic [TAPS*10-1:0]      shadow_taps;
  logic [383:0]            shadow_table;
  logic                    swap;
  logic                    shadow_we;
  logic                    shadow_is_table;
  logic [5:0]              shadow_index;
  logic [9:0]              shadow_wdata;

  // Host channel nets
  logic                    host_address_load;
  logic [15:0]             host_addr;
  logic                    host_write;
  logic [3:0]              host_strb;
  logic                    host_data_load;
  logic [31:0]             host_wdata;
  logic                    host_done;
  logic                    host_error;
  logic [31:0]             host_rdata;
  logic                    core_in_reset;
  logic                    req_valid;
  logic [15:0]             req_addr;
  logic                    req_write;
  logic [31:0]             req_wdata;
  logic [3:0]              req_strb;
  logic                    rsp_valid;
  logic [31:0]             rsp_rdata;
  logic                    rsp_err;

  // Capture and register nets
  logic                    capture_trigger;
  logic                    capture_abort;
  logic [7:0]              obs_delay;
  logic                    pass_running;
  logic                    memory_read;
  logic [15:2]             memory_read_addr;
  logic                    capture_busy;
  logic                    capture_block;
  logic [1:0]              block_complete;
  logic [1:0]              block_stale;
  logic                    newest_block;
  logic [9:0]              block_phase;
  logic                    capture_done;
  logic                    capture_aborted;
  logic                    memory_read_done;
  logic [31:0]             memory_read_data;

  // Pass engine nets
  logic                    pass_start;
  logic                    pass_block;
  logic [4:0]              pass_phase;
  logic [39:0]             ref_levels;
  logic [3:0]              tap_shift;
  logic [3:0]              table_shift;
  logic                    pass_busy;
  logic                    pass_done;
  logic [5:0]              pass_lag;
  logic [21:0]             pass_peak;
  logic [12:0]             pass_cycles;
  logic [63:0]             pass_visited;
  logic                    pass_sh_we;
  logic                    pass_sh_is_table;
  logic [5:0]              pass_sh_index;
  logic [9:0]              pass_sh_wdata;
  logic                    pass_tx_even_re;
  logic [7:0]              pass_tx_even_addr;
  logic [63:0]             pass_tx_even_rdata;
  logic                    pass_tx_odd_re;
  logic [7:0]              pass_tx_odd_addr;
  logic [63:0]             pass_tx_odd_rdata;
  logic                    pass_obs_re;
  logic [6:0]              pass_obs_addr;
  logic [63:0]             pass_obs_rdata;
  logic                    pass_rf_ren;
  logic [5:0]              pass_rf_raddr;
  logic [63:0]             pass_rf_rdata;
  logic                    pass_rf_wen;
  logic [5:0]              pass_rf_waddr;
  logic [63:0]             pass_rf_wdata;

  // Input stage
  dpd_input #(
    .TAPS (TAPS)
  ) u_input (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .cap_valid   (cap_valid),
    .cap_word    (cap_word),
    .group_valid (group_valid),
    .dac_valid   (dac_valid),
    .window      (window),
    .fill_done   (fill_done),
    .mid_scale   (mid_scale)
  );

  // Coefficient banks
  dpd_coef_bank #(
    .TAPS (TAPS)
  ) u_coef_bank (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .swap            (swap),
    .shadow_we       (shadow_we),
    .shadow_is_table (shadow_is_table),
    .shadow_index    (shadow_index),
    .shadow_wdata    (shadow_wdata),
    .bank_sel        (bank_sel),
    .active_taps     (active_taps),
    .active_table    (active_table),
    .shadow_taps     (shadow_taps),
    .shadow_table    (shadow_table)
  );

  // Broadcast copies
  dpd_broadcast #(
    .TAPS (TAPS)
  ) u_broadcast (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .swap         (swap),
    .active_taps  (active_taps),
    .active_table (active_table),
    .group_single (group_single),
    .group_triple (group_triple),
    .group_table  (group_table)
  );

  // Correction lanes
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    dpd_corr_lane #(
      .TAPS (TAPS)
    ) u_lane (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .valid         (group_valid[lane/8]),
      .mid_scale     (mid_scale),
      .symbols       (window[2*lane +: 2*TAPS]),
      .single        (group_single[TAPS*10*(lane/8) +: TAPS*10]),
      .triple        (group_triple[TAPS*12*(lane/8) +: TAPS*12]),
      .pattern_table (group_table[384*(lane/8) +: 384]),
      .dac_code      (dac_code[8*lane +: 8])
    );
  end

  // AHB-Lite slave
  dpd_host #(
    .TAPS (TAPS)
  ) u_host (
    .clk               (fabric_clk),
    .rst               (fabric_rst),
    .scan_en           (scan_en),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .host_address_load (host_address_load),
    .host_addr         (host_addr),
    .host_write        (host_write),
    .host_strb         (host_strb),
    .host_data_load    (host_data_load),
    .host_wdata        (host_wdata),
    .host_done         (host_done),
    .host_error        (host_error),
    .host_rdata        (host_rdata),
    .core_in_reset     (core_in_reset)
  );

  // Host channel
  dpd_host_channel u_host_channel (
    .fabric_clk        (fabric_clk),
    .fabric_rst        (fabric_rst),
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .host_address_load (host_address_load),
    .host_addr         (host_addr),
    .host_write        (host_write),
    .host_strb         (host_strb),
    .host_data_load    (host_data_load),
    .host_wdata        (host_wdata),
    .host_done         (host_done),
    .host_error        (host_error),
    .host_rdata        (host_rdata),
    .core_in_reset     (core_in_reset),
    .req_valid         (req_valid),
    .req_addr          (req_addr),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .req_strb          (req_strb),
    .rsp_valid         (rsp_valid),
    .rsp_rdata         (rsp_rdata),
    .rsp_err           (rsp_err)
  );

  // Core registers
  dpd_core_regs #(
    .TAPS (TAPS)
  ) u_core_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .req_valid        (req_valid),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .req_strb         (req_strb),
    .rsp_valid        (rsp_valid),
    .rsp_rdata        (rsp_rdata),
    .rsp_err          (rsp_err),
    .fill_done        (fill_done),
    .bank_sel         (bank_sel),
    .active_taps      (active_taps),
    .active_table     (active_table),
    .shadow_taps      (shadow_taps),
    .shadow_table     (shadow_table),
    .swap             (swap),
    .shadow_we        (shadow_we),
    .shadow_is_table  (shadow_is_table),
    .shadow_index     (shadow_index),
    .shadow_wdata     (shadow_wdata),
    .pass_start       (pass_start),
    .pass_block       (pass_block),
    .pass_phase       (pass_phase),
    .ref_levels       (ref_levels),
    .tap_shift        (tap_shift),
    .table_shift      (table_shift),
    .pass_busy        (pass_busy),
    .pass_done        (pass_done),
    .pass_lag         (pass_lag),
    .pass_peak        (pass_peak),
    .pass_cycles      (pass_cycles),
    .pass_visited     (pass_visited),
    .pass_sh_we       (pass_sh_we),
    .pass_sh_is_table (pass_sh_is_table),
    .pass_sh_index    (pass_sh_index),
    .pass_sh_wdata    (pass_sh_wdata),
    .obs_phase        (obs_phase),
    .capture_trigger  (capture_trigger),
    .capture_abort    (capture_abort),
    .obs_delay        (obs_delay),
    .pass_running     (pass_running),
    .memory_read      (memory_read),
    .memory_read_addr (memory_read_addr),
    .capture_busy     (capture_busy),
    .capture_block    (capture_block),
    .block_complete   (block_complete),
    .block_stale      (block_stale),
    .newest_block     (newest_block),
    .block_phase      (block_phase),
    .capture_done     (capture_done),
    .capture_aborted  (capture_aborted),
    .memory_read_done (memory_read_done),
    .memory_read_data (memory_read_data)
  );

  // Capture and memories
  dpd_capture u_capture (
    .clk                (core_clk),
    .rst                (core_rst),
    .obs_sample         (obs_sample),
    .obs_valid          (obs_valid),
    .cap_valid          (cap_valid),
    .cap_word           (cap_word),
    .capture_trigger    (capture_trigger),
    .capture_abort      (capture_abort),
    .swap               (swap),
    .obs_phase          (obs_phase),
    .obs_delay          (obs_delay),
    .pass_running       (pass_running),
    .pass_block         (pass_block),
    .memory_read        (memory_read),
    .memory_read_addr   (memory_read_addr),
    .capture_busy       (capture_busy),
    .capture_block      (capture_block),
    .block_complete     (block_complete),
    .block_stale        (block_stale),
    .newest_block       (newest_block),
    .block_phase        (block_phase),
    .capture_done       (capture_done),
    .capture_aborted    (capture_aborted),
    .memory_read_done   (memory_read_done),
    .memory_read_data   (memory_read_data),
    .pass_tx_even_re    (pass_tx_even_re),
    .pass_tx_even_addr  (pass_tx_even_addr),
    .pass_tx_even_rdata (pass_tx_even_rdata),
    .pass_tx_odd_re     (pass_tx_odd_re),
    .pass_tx_odd_addr   (pass_tx_odd_addr),
    .pass_tx_odd_rdata  (pass_tx_odd_rdata),
    .pass_obs_re        (pass_obs_re),
    .pass_obs_addr      (pass_obs_addr),
    .pass_obs_rdata     (pass_obs_rdata),
    .pass_rf_ren        (pass_rf_ren),
    .pass_rf_raddr      (pass_rf_raddr),
    .pass_rf_rdata      (pass_rf_rdata),
    .pass_rf_wen        (pass_rf_wen),
    .pass_rf_waddr      (pass_rf_waddr),
    .pass_rf_wdata      (pass_rf_wdata)
  );

  // Pass engine
  dpd_pass #(
    .TAPS (TAPS)
  ) u_pass (
    .clk                (core_clk),
    .rst                (core_rst),
    .pass_start         (pass_start),
    .pass_phase         (pass_phase),
    .ref_levels         (ref_levels),
    .tap_shift          (tap_shift),
    .table_shift        (table_shift),
    .active_taps        (active_taps),
    .active_table       (active_table),
    .pass_busy          (pass_busy),
    .pass_done          (pass_done),
    .pass_lag           (pass_lag),
    .pass_peak          (pass_peak),
    .pass_cycles        (pass_cycles),
    .pass_visited       (pass_visited),
    .pass_sh_we         (pass_sh_we),
    .pass_sh_is_table   (pass_sh_is_table),
    .pass_sh_index      (pass_sh_index),
    .pass_sh_wdata      (pass_sh_wdata),
    .pass_tx_even_re    (pass_tx_even_re),
    .pass_tx_even_addr  (pass_tx_even_addr),
    .pass_tx_even_rdata (pass_tx_even_rdata),
    .pass_tx_odd_re     (pass_tx_odd_re),
    .pass_tx_odd_addr   (pass_tx_odd_addr),
    .pass_tx_odd_rdata  (pass_tx_odd_rdata),
    .pass_obs_re        (pass_obs_re),
    .pass_obs_addr      (pass_obs_addr),
    .pass_obs_rdata     (pass_obs_rdata),
    .pass_rf_ren        (pass_rf_ren),
    .pass_rf_raddr      (pass_rf_raddr),
    .pass_rf_rdata      (pass_rf_rdata),
    .pass_rf_wen        (pass_rf_wen),
    .pass_rf_waddr      (pass_rf_waddr),
    .pass_rf_wdata      (pass_rf_wdata)
  );

endmodule
