// AHB-Lite host port

module dpd_host #(
  parameter int TAPS = 7
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  output logic        host_address_load,
  output logic [15:0] host_addr,
  output logic        host_write,
  output logic [3:0]  host_strb,
  output logic        host_data_load,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic        host_error,
  input  logic [31:0] host_rdata,
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4450_0100 + 32'(TAPS);

  typedef enum logic [2:0] {
    RESUME,
    IDLE,
    ERROR,
    WRITE_DATA,
    WAIT_CORE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        data_phase;
  logic        accept;
  logic        oversize;
  logic        misaligned;
  logic        core_side;
  logic [9:0]  register_index;
  logic        is_id;
  logic        is_status;
  logic        is_scratch;
  logic        fabric_refused;
  logic        refused;
  logic [3:0]  strobe;
  logic [31:0] register_data;
  logic [31:0] scratch;
  logic [31:0] scratch_next;
  logic        scratch_load;
  logic        scratch_write;
  logic [3:0]  scratch_strobe;
  logic [3:0]  scratch_lane_load;
  logic        ready_next;
  logic        response_next;
  logic        rdata_load;
  logic [31:0] rdata_next;
  logic        rdata_clock;
  logic        strobe_clock;

  // Ignore burst fields and protection
  logic        unused;

  assign unused = ^{ahb_hburst, ahb_hprot, ahb_htrans[0]};

  // Track the data phase
  // This flop has no reset and loads on every ahb_hready, in reset too. A transfer accepted during reset,
  // or stalled across it, is then still answered with ERROR after the reset.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_phase <= ahb_hsel & ahb_htrans[1];
    end
  end

  // Decode the address phase
  assign accept = ahb_hready & ahb_hsel & ahb_htrans[1];
  assign oversize = ahb_hsize[2] | (ahb_hsize[1] & ahb_hsize[0]);
  assign misaligned = (ahb_hsize[0] & ahb_haddr[0]) | (ahb_hsize[1] & (ahb_haddr[1] | ahb_haddr[0]));
  assign core_side = |ahb_haddr[15:12];
  assign register_index = ahb_haddr[11:2];
  assign is_id = register_index == 10'd0;
  assign is_status = register_index == 10'd1;
  assign is_scratch = register_index == 10'd2;
  assign fabric_refused = ~core_side & ~(is_scratch | (~ahb_hwrite & (is_id | is_status)));
  assign refused = oversize | misaligned | fabric_refused | (core_side & core_in_reset);

  // Select byte lanes
  always_comb begin
    case (ahb_hsize[1:0])
      2'd0:    strobe = 4'b0001 << ahb_haddr[1:0];
      2'd1:    strobe = 4'b0011 << {ahb_haddr[1], 1'b0};
      default: strobe = 4'b1111;
    endcase
  end

  // Merge scratch write data
  // Write data is taken in the data phase. A read in the same cycle sees the merged word.
  assign scratch_lane_load = {4{scratch_write}} & scratch_strobe;

  always_comb begin
    scratch_next = scratch;
    for (int lane = 0; lane < 4; lane++) begin
      if (scratch_lane_load[lane]) begin
        scratch_next[8*lane +: 8] = ahb_hwdata[8*lane +: 8];
      end
    end
  end

  // Select fabric read data
  always_comb begin
    if (is_id) begin
      register_data = ID_VALUE;
    end else if (is_status) begin
      register_data = {31'd0, core_in_reset};
    end else begin
      register_data = scratch_next;
    end
  end

  // Pass the request to the channel
  assign host_addr = ahb_haddr;
  assign host_write = ahb_hwrite;
  assign host_strb = strobe;
  assign host_wdata = ahb_hwdata;

  // Choose the next response
  always_comb begin
    state_next = state;
    ready_next = 1'b0;
    response_next = 1'b0;
    rdata_load = 1'b0;
    rdata_next = host_rdata;
    scratch_load = 1'b0;
    host_address_load = 1'b0;
    host_data_load = 1'b0;

    case (state)
      RESUME,
      IDLE: begin
        if (state == RESUME && data_phase) begin
          response_next = 1'b1;
          state_next = ERROR;
        end else if (accept && refused) begin
          response_next = 1'b1;
          state_next = ERROR;
        end else if (accept && core_side) begin
          host_address_load = 1'b1;
          if (ahb_hwrite) begin
            state_next = WRITE_DATA;
          end else begin
            state_next = WAIT_CORE;
          end
        end else begin
          ready_next = 1'b1;
          state_next = IDLE;
          rdata_load = accept & ~ahb_hwrite;
          rdata_next = register_data;
          scratch_load = accept & ahb_hwrite;
        end
      end

      ERROR: begin
        ready_next = 1'b1;
        response_next = 1'b1;
        state_next = IDLE;
      end

      WRITE_DATA: begin
        host_data_load = 1'b1;
        state_next = WAIT_CORE;
      end

      WAIT_CORE: begin
        if (host_done && host_error) begin
          response_next = 1'b1;
          state_next = ERROR;
        end else if (host_done) begin
          ready_next = 1'b1;
          rdata_load = 1'b1;
          state_next = IDLE;
        end
      end

      default: begin
        state_next = RESUME;
      end
    endcase
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RESUME;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
      scratch_write <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= ready_next;
      ahb_hresp <= response_next;
      scratch_write <= scratch_load;
    end
  end

  // Register the read data
  // The read data is clocked only in reset and in the cycles that load it.
  dpd_clock_gate u_rdata_gate (
    .clk     (clk),
    .en      (rst | rdata_load),
    .scan_en (scan_en),
    .gclk    (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= rdata_next;
    end
  end

  // Register SCRATCH
  // Each byte lane is clocked only in reset and in the data phase of a write to that lane.
  for (genvar lane = 0; lane < 4; lane++) begin : g_scratch_lane
    logic lane_clock;

    dpd_clock_gate u_scratch_gate (
      .clk     (clk),
      .en      (rst | scratch_lane_load[lane]),
      .scan_en (scan_en),
      .gclk    (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      if (rst) begin
        scratch[8*lane +: 8] <= '0;
      end else begin
        scratch[8*lane +: 8] <= ahb_hwdata[8*lane +: 8];
      end
    end
  end

  // Hold the write lanes
  // The lanes are clocked only in the address phase of a write to SCRATCH.
  dpd_clock_gate u_strobe_gate (
    .clk     (clk),
    .en      (scratch_load),
    .scan_en (scan_en),
    .gclk    (strobe_clock)
  );

  always_ff @(posedge strobe_clock) begin
    scratch_strobe <= strobe;
  end

endmodule
