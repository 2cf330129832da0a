// Reset from unknown state

`timescale 1ns/1ps

module reset_xstate_tb;

  import iotlb_pkg::*;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int WALK_CREDITS = 4;
  localparam int FILL_DELAY = 6;
  localparam int RUN_CYCLES = 1500;
  localparam int REPORT_LIMIT = 20;

  // clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #0.5555 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // every input starts unknown
  logic                   rst_n = 1'bx;
  logic                   apb_presetn = 1'bx;
  logic [PORTS-1:0]       tr_req_valid = 'x;
  logic [REQ_W-1:0]       tr_req_data [PORTS];
  logic [PORTS-1:0]       tr_rsp_ready = 'x;
  logic                   ptw_link_ack = 1'bx;
  logic                   ptw_req_credit = 1'bx;
  logic                   ptw_fill_valid = 1'bx;
  logic [PTW_FILL_W-1:0]  ptw_fill_data = 'x;
  logic                   inv_req_valid = 1'bx;
  logic [INV_W-1:0]       inv_req_data = 'x;
  logic                   apb_psel = 1'bx;
  logic                   apb_penable = 1'bx;
  logic                   apb_pwrite = 1'bx;
  logic [11:0]            apb_paddr = 'x;
  logic [31:0]            apb_pwdata = 'x;
  logic                   scan_mode = 1'bx;
  logic                   scan_en = 1'bx;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;

  // outputs
  logic [PORTS-1:0]       tr_req_ready;
  logic [PORTS-1:0]       tr_rsp_valid;
  logic [RSP_W-1:0]       tr_rsp_data [PORTS];
  logic                   ptw_link_req;
  logic                   ptw_req_valid;
  logic [PTW_REQ_W-1:0]   ptw_req_data;
  logic                   inv_req_ready;
  logic                   inv_cpl_valid;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_out;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      tr_req_data[port] = 'x;
    end
  end

  iotlb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .tr0_req_valid(tr_req_valid[0]), .tr0_req_ready(tr_req_ready[0]), .tr0_req_data(tr_req_data[0]),
    .tr0_rsp_valid(tr_rsp_valid[0]), .tr0_rsp_ready(tr_rsp_ready[0]), .tr0_rsp_data(tr_rsp_data[0]),
    .tr1_req_valid(tr_req_valid[1]), .tr1_req_ready(tr_req_ready[1]), .tr1_req_data(tr_req_data[1]),
    .tr1_rsp_valid(tr_rsp_valid[1]), .tr1_rsp_ready(tr_rsp_ready[1]), .tr1_rsp_data(tr_rsp_data[1]),
    .tr2_req_valid(tr_req_valid[2]), .tr2_req_ready(tr_req_ready[2]), .tr2_req_data(tr_req_data[2]),
    .tr2_rsp_valid(tr_rsp_valid[2]), .tr2_rsp_ready(tr_rsp_ready[2]), .tr2_rsp_data(tr_rsp_data[2]),
    .tr3_req_valid(tr_req_valid[3]), .tr3_req_ready(tr_req_ready[3]), .tr3_req_data(tr_req_data[3]),
    .tr3_rsp_valid(tr_rsp_valid[3]), .tr3_rsp_ready(tr_rsp_ready[3]), .tr3_rsp_data(tr_rsp_data[3]),
    .ptw_link_req(ptw_link_req),
    .ptw_link_ack(ptw_link_ack),
    .ptw_req_valid(ptw_req_valid),
    .ptw_req_data(ptw_req_data),
    .ptw_req_credit(ptw_req_credit),
    .ptw_fill_valid(ptw_fill_valid),
    .ptw_fill_data(ptw_fill_data),
    .inv_req_valid(inv_req_valid),
    .inv_req_ready(inv_req_ready),
    .inv_req_data(inv_req_data),
    .inv_cpl_valid(inv_cpl_valid),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // unknown outputs
  int  unknowns = 0;
  bit  core_checking = 1'b0;
  bit  apb_checking = 1'b0;

  task automatic unknown(input string name, input string domain);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("reset_xstate: FAIL %s unknown at %0t ps (%s domain)", name, $time, domain);
    end
  endtask

  // sample the core outputs in the middle of each cycle once the core reset has ended
  always @(negedge clk) begin
    if (core_checking) begin
      for (int port = 0; port < PORTS; port++) begin
        if ($isunknown(tr_req_ready[port])) unknown($sformatf("tr%0d_req_ready", port), "core");
        if ($isunknown(tr_rsp_valid[port])) unknown($sformatf("tr%0d_rsp_valid", port), "core");
        if (tr_rsp_valid[port] === 1'b1 && $isunknown(tr_rsp_data[port])) begin
          unknown($sformatf("tr%0d_rsp_data while valid", port), "core");
        end
      end
      if ($isunknown(ptw_link_req)) unknown("ptw_link_req", "core");
      if ($isunknown(ptw_req_valid)) unknown("ptw_req_valid", "core");
      if (ptw_req_valid === 1'b1 && $isunknown(ptw_req_data)) unknown("ptw_req_data while valid", "core");
      if ($isunknown(inv_req_ready)) unknown("inv_req_ready", "core");
      if ($isunknown(inv_cpl_valid)) unknown("inv_cpl_valid", "core");
    end
  end

  // sample the APB outputs in the middle of each APB cycle once the APB reset has ended
  always @(negedge apb_pclk) begin
    if (apb_checking) begin
      if ($isunknown(apb_pready)) unknown("apb_pready", "APB");
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr", "APB");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata)) begin
        unknown("apb_prdata while ready", "APB");
      end
    end
  end

  // core reset for its minimum length
  initial begin
    #0.2;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    tr_req_valid = '0;
    tr_rsp_ready = '1;
    ptw_link_ack = 1'b0;
    ptw_req_credit = 1'b0;
    ptw_fill_valid = 1'b0;
    inv_req_valid = 1'b0;
    $display("reset_xstate: both resets asserted from an unknown state");
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_checking = 1'b1;
    $display("reset_xstate: core reset released after %0d clk cycles at %0t ps", CORE_RESET_CYCLES, $time);
  end

  // APB reset for its minimum length
  initial begin
    #0.2;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_checking = 1'b1;
    $display("reset_xstate: APB reset released after %0d apb_pclk cycles at %0t ps", APB_RESET_CYCLES, $time);
  end

  // walker: acknowledge the link, grant credits and answer every walk with a fill
  int walks = 0;
  logic [MISS_ID_W-1:0] pending_fill [$];
  int fill_due [$];
  int core_cycle = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  initial begin
    wait (core_checking);
    wait (ptw_link_req === 1'b1);
    repeat (4) @(posedge clk);
    ptw_link_ack <= 1'b1;
    repeat (4) @(posedge clk);
    repeat (WALK_CREDITS) begin
      ptw_req_credit <= 1'b1;
      @(posedge clk);
      ptw_req_credit <= 1'b0;
      @(posedge clk);
    end
  end

  always @(posedge clk) begin
    ptw_fill_valid <= 1'b0;
    ptw_fill_data <= 'x;
    if (core_checking && ptw_req_valid === 1'b1) begin
      walks++;
      pending_fill.push_back(ptw_req_data[PTW_REQ_MISS_ID_LSB +: MISS_ID_W]);
      fill_due.push_back(core_cycle + FILL_DELAY);
    end
    if (fill_due.size() > 0 && fill_due[0] <= core_cycle) begin
      void'(fill_due.pop_front());
      ptw_fill_valid <= 1'b1;
      ptw_fill_data <= {pending_fill.pop_front(), 1'b0, 36'h0_1234_5678, 4'b0011, 4'b0000, SIZE_4K};
    end
  end

  // one lookup on every port once the walker link is up
  int responses = 0;
  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (core_checking && tr_rsp_valid[port] === 1'b1 && tr_rsp_ready[port]) responses++;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_request
    initial begin
      wait (ptw_link_ack === 1'b1);
      repeat (8 + port) @(posedge clk);
      tr_req_valid[port] <= 1'b1;
      tr_req_data[port] <= {20'h00100 + 20'(port), 36'h0_0000_1000 + 36'(port << 8), 12'(port), 4'b0001};
      do @(posedge clk); while (tr_req_ready[port] !== 1'b1);
      tr_req_valid[port] <= 1'b0;
      tr_req_data[port] <= 'x;
    end
  end

  // one invalidation of all entries after the lookups
  int completions = 0;
  always @(posedge clk) begin
    if (core_checking && inv_cpl_valid === 1'b1) begin
      completions++;
      $display("reset_xstate: invalidation completed at %0t ps", $time);
    end
  end

  initial begin
    wait (responses == PORTS);
    repeat (4) @(posedge clk);
    inv_req_valid <= 1'b1;
    inv_req_data <= '0;
    do @(posedge clk); while (inv_req_ready !== 1'b1);
    $display("reset_xstate: invalidation accepted at %0t ps", $time);
    inv_req_valid <= 1'b0;
    inv_req_data <= 'x;
  end

  // APB reads in the first cycle after the APB reset and later
  int apb_reads = 0;

  task automatic apb_read(input logic [11:0] address);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    $display("reset_xstate: APB read of %03h gives %08h, pslverr %b", address, apb_prdata, apb_pslverr);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
    apb_reads++;
  endtask

  initial begin
    wait (apb_checking);
    @(posedge apb_pclk);
    apb_read(REG_ID);
    repeat (4) @(posedge apb_pclk);
    apb_read(REG_ID);
    apb_read(REG_STATUS);
    apb_read(12'hFF0);
  end

  // verdict
  initial begin
    wait (core_checking);
    repeat (RUN_CYCLES) @(posedge clk);
    $display("reset_xstate: %0d walks, %0d of %0d responses, %0d invalidation completions, %0d APB reads",
             walks, responses, PORTS, completions, apb_reads);
    $display("FIGURE unknown_outputs %0d", unknowns);
    if (unknowns > 0) begin
      $error("reset_xstate: FAIL %0d samples of unknown outputs after reset", unknowns);
    end else if (responses != PORTS || completions != 1 || apb_reads != 4) begin
      $error("reset_xstate: FAIL the traffic after reset did not complete, so the outputs were not all exercised");
    end else begin
      $display("reset_xstate: PASS no control output unknown after reset");
    end
    $finish;
  end

endmodule
