// Register access crossing

module iotlb_cdc (
  // APB clock domain
  input  logic        apb_pclk,
  input  logic        start,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] wdata,
  output logic        core_ready,
  output logic        idle,
  output logic        done,
  output logic [31:0] rdata,
  output logic        error,

  // core clock domain
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_req_valid,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge_seen;

  logic        request_seen;
  logic        ready;
  logic        serving;
  logic        acknowledge;
  logic        accept;
  logic [31:0] response_rdata;
  logic        response_error;

  // The request is not cleared by the APB reset. A handshake that an APB
  // reset interrupts runs to its end, and only the core side being not ready
  // takes the request down early.
  always_ff @(posedge apb_pclk) begin
    if (!core_ready) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done) begin
      request <= 1'b0;
    end
  end

  // request word, held while the request is up
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      request_write <= write;
      request_address <= address;
      request_wdata <= wdata;
    end
  end

  // synchronize the core side state
  iotlb_sync u_ready_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (ready),
    .q     (core_ready)
  );

  iotlb_sync u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // handshake state seen from the APB side
  assign idle = !request && !acknowledge_seen;
  assign done = request && acknowledge_seen;
  assign rdata = response_rdata;
  assign error = response_error;

  // The request synchronizer follows the APB side through a core reset, so a
  // request that was up before the reset is never taken for a new one.
  iotlb_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  // serve a request once per rising edge
  assign accept = ready && request_seen && !serving && !acknowledge;
  assign reg_req_valid = accept && core_rst_n;
  assign reg_write = request_write;
  assign reg_addr = request_address;
  assign reg_wdata = request_wdata;

  // The core side becomes ready after a reset only once it sees the request
  // low, which the APB side forces while the core side is not ready.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      serving <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      ready <= ready || !request_seen;
      serving <= accept || (serving && !reg_rsp_valid);
      acknowledge <= (serving && reg_rsp_valid) || (acknowledge && request_seen);
    end
  end

  // Hold the response without reset, so a core reset cannot change it
  // under an acknowledge that is already on its way.
  always_ff @(posedge clk) begin
    if (serving && reg_rsp_valid) begin
      response_rdata <= reg_rdata;
      response_error <= reg_error;
    end
  end

endmodule
