// Core register file

module iotlb_regs
  import iotlb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      reg_req_valid,
  input  logic                      reg_write,
  input  logic [11:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_rsp_valid,
  output logic [31:0]               reg_rdata,
  output logic                      reg_error,

  input  logic [PORTS-1:0]          rsp_fire,
  input  logic [PORTS*STATUS_W-1:0] rsp_status,
  input  logic [PORTS*TAG_W-1:0]    rsp_tag,
  input  logic                      inv_cpl,
  input  logic [5:0]                status_active_ids,
  input  logic [5:0]                status_flushing_ids,
  input  logic                      status_link_up,
  input  logic                      status_inv_busy
);

  localparam int COUNT_W = $clog2(PORTS + 1);

  typedef enum int {
    READ_ID,
    READ_CTRL,
    READ_STATUS,
    READ_HITS,
    READ_MISSES,
    READ_FAULTS,
    READ_INVALIDATIONS,
    READ_FAULT_LOG,
    READ_COUNT
  } read_index_t;

  logic [READ_COUNT-1:0] mapped;
  logic                  ctrl_write;
  logic                  counter_clear;
  logic                  log_clear;
  logic [READ_COUNT-1:0] read_select;

  logic                  count_enable;
  logic [PORTS-1:0]          counted_fire;
  logic [PORTS-1:0]          logged_fire;
  logic [PORTS*STATUS_W-1:0] delivered_status;
  logic [PORTS*TAG_W-1:0]    delivered_tag;
  logic [COUNT_W-1:0]    hit_events;
  logic [COUNT_W-1:0]    miss_events;
  logic [COUNT_W-1:0]    fault_events;
  logic [COUNT_W-1:0]    hit_count;
  logic [COUNT_W-1:0]    miss_count;
  logic [COUNT_W-1:0]    fault_count;
  logic                  invalidation_count;
  logic [31:0]           hits;
  logic [31:0]           misses;
  logic [31:0]           faults;
  logic [31:0]           invalidations;

  logic                  fault_seen;
  logic [PORT_W-1:0]     fault_port;
  logic [TAG_W-1:0]      fault_tag;
  logic                  log_valid;
  logic [PORT_W-1:0]     log_port;
  logic [TAG_W-1:0]      log_tag;

  // decode the access
  assign mapped[READ_ID] = reg_addr == REG_ID;
  assign mapped[READ_CTRL] = reg_addr == REG_CTRL;
  assign mapped[READ_STATUS] = reg_addr == REG_STATUS;
  assign mapped[READ_HITS] = reg_addr == REG_HITS;
  assign mapped[READ_MISSES] = reg_addr == REG_MISSES;
  assign mapped[READ_FAULTS] = reg_addr == REG_FAULTS;
  assign mapped[READ_INVALIDATIONS] = reg_addr == REG_INVALIDATIONS;
  assign mapped[READ_FAULT_LOG] = reg_addr == REG_FAULT_LOG;

  assign ctrl_write = reg_req_valid && reg_write && mapped[READ_CTRL];
  assign counter_clear = ctrl_write && reg_wdata[1];
  assign log_clear = ctrl_write && reg_wdata[2];

  // answer one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rsp_valid <= 1'b0;
      reg_error <= 1'b0;
      read_select <= '0;
    end else begin
      reg_rsp_valid <= reg_req_valid;
      reg_error <= reg_req_valid && (reg_write ? !mapped[READ_CTRL] : !(|mapped));
      read_select <= (reg_req_valid && !reg_write) ? mapped : '0;
    end
  end

  // control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_enable <= 1'b1;
    end else if (ctrl_write) begin
      count_enable <= reg_wdata[0];
    end
  end

  // Register the delivered responses first, so that the ready pins end at a
  // flop. A clear or a disabled count drops a response here, at the edge where
  // it is delivered, as the counters did before.
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear || !count_enable) begin
      counted_fire <= '0;
    end else begin
      counted_fire <= rsp_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || log_clear) begin
      logged_fire <= '0;
    end else begin
      logged_fire <= rsp_fire;
    end
  end

  always_ff @(posedge clk) begin
    delivered_status <= rsp_status;
    delivered_tag <= rsp_tag;
  end

  // count responses by status
  always_comb begin
    hit_events = '0;
    miss_events = '0;
    fault_events = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (counted_fire[port]) begin
        case (delivered_status[port*STATUS_W +: STATUS_W])
          STATUS_HIT: hit_events = hit_events + 1'b1;
          STATUS_FILL: miss_events = miss_events + 1'b1;
          STATUS_FAULT: fault_events = fault_events + 1'b1;
          default: ;
        endcase
      end
    end
  end

  // Register the event counts first, so the 32-bit add starts from a flop.
  // The count enable has already acted on the responses.
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      hit_count <= '0;
      miss_count <= '0;
      fault_count <= '0;
    end else begin
      hit_count <= hit_events;
      miss_count <= miss_events;
      fault_count <= fault_events;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear || !count_enable) begin
      invalidation_count <= 1'b0;
    end else begin
      invalidation_count <= inv_cpl;
    end
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (!rst_n || counter_clear) begin
      hits <= '0;
      misses <= '0;
      faults <= '0;
      invalidations <= '0;
    end else begin
      hits <= hits + 32'(hit_count);
      misses <= misses + 32'(miss_count);
      faults <= faults + 32'(fault_count);
      invalidations <= invalidations + 32'(invalidation_count);
    end
  end

  // pick the highest port that delivered a fault
  always_comb begin
    fault_seen = 1'b0;
    fault_port = '0;
    fault_tag = '0;
    for (int port = 0; port < PORTS; port++) begin
      if (logged_fire[port] && delivered_status[port*STATUS_W +: STATUS_W] == STATUS_FAULT) begin
        fault_seen = 1'b1;
        fault_port = PORT_W'(port);
        fault_tag = delivered_tag[port*TAG_W +: TAG_W];
      end
    end
  end

  // fault log
  always_ff @(posedge clk) begin
    if (!rst_n || log_clear) begin
      log_valid <= 1'b0;
      log_port <= '0;
      log_tag <= '0;
    end else if (fault_seen) begin
      log_valid <= 1'b1;
      log_port <= fault_port;
      log_tag <= fault_tag;
    end
  end

  // read data, zero on writes and errors
  always_comb begin
    reg_rdata = '0;
    if (read_select[READ_ID]) reg_rdata = reg_rdata | ID_VALUE;
    if (read_select[READ_CTRL]) reg_rdata = reg_rdata | {31'd0, count_enable};
    if (read_select[READ_STATUS]) reg_rdata = reg_rdata | {14'd0, status_inv_busy, status_link_up, 2'd0, status_flushing_ids, 2'd0, status_active_ids};
    if (read_select[READ_HITS]) reg_rdata = reg_rdata | hits;
    if (read_select[READ_MISSES]) reg_rdata = reg_rdata | misses;
    if (read_select[READ_FAULTS]) reg_rdata = reg_rdata | faults;
    if (read_select[READ_INVALIDATIONS]) reg_rdata = reg_rdata | invalidations;
    if (read_select[READ_FAULT_LOG]) reg_rdata = reg_rdata | {log_valid, 1'b0, log_port, 16'd0, log_tag};
  end

endmodule
