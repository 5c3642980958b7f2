// Host request channel

module dpd_host_channel (
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        host_address_load,
  input  logic [15:0] host_addr,
  input  logic        host_write,
  input  logic [3:0]  host_strb,
  input  logic        host_data_load,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic        host_error,
  output logic [31:0] host_rdata,
  output logic        core_in_reset,

  output logic        req_valid,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    BUSY,
    WITHDRAWN,
    DONE
  } core_state_t;

  logic        request;
  logic        pending;
  logic        start;
  logic        channel_free;
  logic        acknowledge_seen;
  logic [15:0] request_addr;
  logic        request_write;
  logic [3:0]  request_strb;
  logic [31:0] request_wdata;
  logic        address_clock;
  logic        data_clock;

  core_state_t core_state;
  logic        request_seen;
  logic        request_take;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_err;

  // Synchronize into the fabric domain
  // The acknowledge copy resets high. After a fabric reset no request is raised until the acknowledge has
  // been seen low.
  dpd_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  dpd_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk (fabric_clk),
    .rst (fabric_rst),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // Hold the request fields
  // The address fields are clocked only in an address phase that loads them, the write data only in
  // the data phase that loads it.
  dpd_clock_gate u_address_gate (
    .clk     (fabric_clk),
    .en      (host_address_load),
    .scan_en (scan_en),
    .gclk    (address_clock)
  );

  dpd_clock_gate u_data_gate (
    .clk     (fabric_clk),
    .en      (host_data_load),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge address_clock) begin
    request_addr <= host_addr;
    request_write <= host_write;
    request_strb <= host_strb;
  end

  always_ff @(posedge data_clock) begin
    request_wdata <= host_wdata;
  end

  // Start the request
  // A read starts with its address phase, a write once its write data has been taken.
  assign start = (host_address_load & ~host_write) | host_data_load;
  assign channel_free = ~acknowledge_seen & ~core_in_reset;

  // End the request
  // A core reset seen here ends an outstanding or waiting request with ERROR.
  assign host_done = (request & acknowledge_seen) | ((request | pending) & core_in_reset);
  assign host_error = core_in_reset | response_err;
  assign host_rdata = response_rdata;

  // Drive the request line
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (host_done) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if ((start || pending) && channel_free) begin
      request <= 1'b1;
      pending <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
    end
  end

  // Synchronize into the core domain
  // The request copy resets high. After a core reset the line must be seen low before a request is taken.
  dpd_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (request),
    .q   (request_seen)
  );

  assign request_take = (core_state == IDLE) & request_seen;

  // Step the core side of the handshake
  // A request line that falls before the response (a fabric reset) moves the core side to WITHDRAWN.
  // That response is dropped and never acknowledged against a later request.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state <= WAIT_LOW;
      acknowledge <= 1'b0;
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_take;
      case (core_state)
        WAIT_LOW: begin
          if (!request_seen) begin
            core_state <= IDLE;
          end
        end

        IDLE: begin
          if (request_seen) begin
            core_state <= BUSY;
          end
        end

        BUSY: begin
          if (rsp_valid && request_seen) begin
            acknowledge <= 1'b1;
            core_state <= DONE;
          end else if (rsp_valid) begin
            core_state <= IDLE;
          end else if (!request_seen) begin
            core_state <= WITHDRAWN;
          end
        end

        WITHDRAWN: begin
          if (rsp_valid) begin
            core_state <= IDLE;
          end
        end

        DONE: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state <= IDLE;
          end
        end

        default: begin
          core_state <= WAIT_LOW;
        end
      endcase
    end
  end

  // Capture the request for the core registers
  always_ff @(posedge core_clk) begin
    if (request_take) begin
      req_addr <= request_addr;
      req_write <= request_write;
      req_wdata <= request_wdata;
      req_strb <= request_strb;
    end
  end

  // Hold the response while acknowledged
  always_ff @(posedge core_clk) begin
    if (core_state == BUSY && rsp_valid) begin
      response_rdata <= rsp_rdata;
      response_err <= rsp_err;
    end
  end

endmodule
