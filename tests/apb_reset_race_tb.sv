// APB reset racing a register access

`timescale 1ns/1ps

module apb_reset_race_tb;

  import iotlb_pkg::*;

  localparam int COPIES = 2;
  localparam int DUT = 0;
  localparam int SHADOW = 1;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int APB_RESET_CYCLES = 4;
  localparam int WALK_CREDITS = 4;
  localparam int FILL_DELAY = 6;
  localparam int ACCESS_LIMIT = 200;
  localparam int LOOKUP_LIMIT = 500;
  localparam int CYCLE_REPEATS = 4;
  localparam int GROUP_TRIALS = 25;
  localparam int REPORT_LIMIT = 6;
  localparam logic [PASID_W-1:0] PASID = 20'h0_A5C3;
  localparam logic [31:0] CTRL_COUNT = 32'h1;
  localparam logic [31:0] CTRL_CLEAR_AND_STOP = 32'h6;
  localparam logic [31:0] LOG_VALID = 32'h8000_0000;

  // The dut's reset falls 5 to 45 ps before the edge that ends the setup phase, the shadow's 10 ps
  // after it, and the flops are compared 20 ps after it.
  localparam int OFFSET_MIN_PS = 5;
  localparam int OFFSET_MAX_PS = 45;
  localparam int SHADOW_DELAY_PS = 10;
  localparam int BLEND_DELAY_PS = 20;

  // clocks
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  always #0.5555 clk = ~clk;
  always #5 apb_pclk = ~apb_pclk;

  // inputs shared by both copies
  logic                   rst_n = 1'b1;
  logic [PORTS-1:0]       tr_req_valid = '0;
  logic [REQ_W-1:0]       tr_req_data [PORTS];
  logic                   ptw_link_ack = 1'b0;
  logic                   ptw_req_credit = 1'b0;
  logic                   ptw_fill_valid = 1'b0;
  logic [PTW_FILL_W-1:0]  ptw_fill_data = '0;

  // APB inputs, one bus a copy
  logic                   apb_presetn [COPIES];
  logic                   apb_psel [COPIES];
  logic                   apb_penable [COPIES];
  logic                   apb_pwrite [COPIES];
  logic [11:0]            apb_paddr [COPIES];
  logic [31:0]            apb_pwdata [COPIES];

  // outputs of each copy
  wire  [PORTS-1:0]       tr_req_ready [COPIES];
  wire  [PORTS-1:0]       tr_rsp_valid [COPIES];
  wire  [RSP_W-1:0]       tr_rsp_data [COPIES][PORTS];
  wire                    ptw_link_req [COPIES];
  wire                    ptw_req_valid [COPIES];
  wire  [PTW_REQ_W-1:0]   ptw_req_data [COPIES];
  wire                    inv_req_ready [COPIES];
  wire                    inv_cpl_valid [COPIES];
  wire  [31:0]            apb_prdata [COPIES];
  wire                    apb_pready [COPIES];
  wire                    apb_pslverr [COPIES];
  wire  [SCAN_CHAINS-1:0] scan_out [COPIES];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      tr_req_data[port] = '0;
    end
    for (int copy = 0; copy < COPIES; copy++) begin
      apb_presetn[copy] = 1'b1;
      apb_psel[copy] = 1'b0;
      apb_penable[copy] = 1'b0;
      apb_pwrite[copy] = 1'b0;
      apb_paddr[copy] = '0;
      apb_pwdata[copy] = '0;
    end
  end

  // Count the register requests that each copy's core side serves from the racing setup phase to
  // the release of the reset, and the writes served while the registers are read back.
  bit          race_window = 1'b0;
  bit          readback_window = 1'b0;
  int          served [COPIES];
  logic [44:0] served_word [COPIES];
  int          readback_writes [COPIES];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    iotlb_top u_top (
      .clk(clk),
      .rst_n(rst_n),
      .tr0_req_valid(tr_req_valid[0]), .tr0_req_ready(tr_req_ready[copy][0]), .tr0_req_data(tr_req_data[0]),
      .tr0_rsp_valid(tr_rsp_valid[copy][0]), .tr0_rsp_ready(1'b1), .tr0_rsp_data(tr_rsp_data[copy][0]),
      .tr1_req_valid(tr_req_valid[1]), .tr1_req_ready(tr_req_ready[copy][1]), .tr1_req_data(tr_req_data[1]),
      .tr1_rsp_valid(tr_rsp_valid[copy][1]), .tr1_rsp_ready(1'b1), .tr1_rsp_data(tr_rsp_data[copy][1]),
      .tr2_req_valid(tr_req_valid[2]), .tr2_req_ready(tr_req_ready[copy][2]), .tr2_req_data(tr_req_data[2]),
      .tr2_rsp_valid(tr_rsp_valid[copy][2]), .tr2_rsp_ready(1'b1), .tr2_rsp_data(tr_rsp_data[copy][2]),
      .tr3_req_valid(tr_req_valid[3]), .tr3_req_ready(tr_req_ready[copy][3]), .tr3_req_data(tr_req_data[3]),
      .tr3_rsp_valid(tr_rsp_valid[copy][3]), .tr3_rsp_ready(1'b1), .tr3_rsp_data(tr_rsp_data[copy][3]),
      .ptw_link_req(ptw_link_req[copy]),
      .ptw_link_ack(ptw_link_ack),
      .ptw_req_valid(ptw_req_valid[copy]),
      .ptw_req_data(ptw_req_data[copy]),
      .ptw_req_credit(ptw_req_credit),
      .ptw_fill_valid(ptw_fill_valid),
      .ptw_fill_data(ptw_fill_data),
      .inv_req_valid(1'b0),
      .inv_req_ready(inv_req_ready[copy]),
      .inv_req_data('0),
      .inv_cpl_valid(inv_cpl_valid[copy]),
      .apb_pclk(apb_pclk),
      .apb_presetn(apb_presetn[copy]),
      .apb_psel(apb_psel[copy]),
      .apb_penable(apb_penable[copy]),
      .apb_pwrite(apb_pwrite[copy]),
      .apb_paddr(apb_paddr[copy]),
      .apb_pwdata(apb_pwdata[copy]),
      .apb_prdata(apb_prdata[copy]),
      .apb_pready(apb_pready[copy]),
      .apb_pslverr(apb_pslverr[copy]),
      .scan_mode(1'b0),
      .scan_en(1'b0),
      .scan_in('0),
      .scan_out(scan_out[copy])
    );

    // Sample the core-side register port at the clk edge where the registers take it.
    always @(posedge clk) begin
      if (race_window && u_top.u_apb.reg_req_valid === 1'b1) begin
        served[copy]++;
        served_word[copy] = {u_top.u_apb.reg_write, u_top.u_apb.reg_addr, u_top.u_apb.reg_wdata};
      end
      if (readback_window && u_top.u_apb.reg_req_valid === 1'b1 && u_top.u_apb.reg_write !== 1'b0) begin
        readback_writes[copy]++;
      end
    end
  end

  // failures of the bench itself, which void the run
  int bench_faults = 0;

  function automatic void bench_fault(input string message);
    bench_faults++;
    if (bench_faults <= REPORT_LIMIT) begin
      $display("apb_reset_race: FAIL %s at %0t ps", message, $realtime);
    end
  endfunction

  // ---------------------------------------------------------------------
  // translation traffic, the same into both copies

  int core_cycle = 0;
  bit core_running = 1'b0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  // The copies differ only on the APB side, so their core outputs must agree.
  int copy_mismatches = 0;

  always @(posedge clk) begin
    if (core_running) begin
      if (tr_req_ready[DUT] !== tr_req_ready[SHADOW] || tr_rsp_valid[DUT] !== tr_rsp_valid[SHADOW]
          || ptw_link_req[DUT] !== ptw_link_req[SHADOW] || ptw_req_valid[DUT] !== ptw_req_valid[SHADOW]
          || (ptw_req_valid[DUT] === 1'b1 && ptw_req_data[DUT] !== ptw_req_data[SHADOW])) begin
        copy_mismatches++;
      end
      for (int port = 0; port < PORTS; port++) begin
        if (tr_rsp_valid[DUT][port] === 1'b1 && tr_rsp_data[DUT][port] !== tr_rsp_data[SHADOW][port]) begin
          copy_mismatches++;
        end
      end
    end
  end

  // walker: acknowledge the link, grant credits, answer every walk with a fault
  logic [MISS_ID_W-1:0] walk_ids [$];
  int walk_due [$];
  int credits_to_send = 0;
  int walks = 0;

  initial begin
    wait (core_running);
    wait (ptw_link_req[DUT] === 1'b1);
    repeat (4) @(posedge clk);
    ptw_link_ack <= 1'b1;
    credits_to_send = WALK_CREDITS;
  end

  always @(posedge clk) begin
    ptw_req_credit <= 1'b0;
    ptw_fill_valid <= 1'b0;
    if (ptw_link_ack && ptw_req_valid[DUT] === 1'b1) begin
      walks++;
      walk_ids.push_back(ptw_req_data[DUT][PTW_REQ_MISS_ID_LSB +: MISS_ID_W]);
      walk_due.push_back(core_cycle + FILL_DELAY);
    end
    if (walk_due.size() > 0 && walk_due[0] <= core_cycle) begin
      void'(walk_due.pop_front());
      ptw_fill_valid <= 1'b1;
      ptw_fill_data <= {walk_ids.pop_front(), 1'b1, PPN_W'(0), PERM_W'(0), ATTR_W'(0), SIZE_4K};
      credits_to_send++;
    end else if (credits_to_send > 0) begin
      ptw_req_credit <= 1'b1;
      credits_to_send--;
    end
  end

  // responses at the dut, by port
  bit                  response_seen [PORTS];
  logic [STATUS_W-1:0] response_status [PORTS];
  logic [TAG_W-1:0]    response_tag [PORTS];

  always @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (tr_rsp_valid[DUT][port] === 1'b1) begin
        response_seen[port] = 1'b1;
        response_status[port] = tr_rsp_data[DUT][port][RSP_STATUS_LSB +: STATUS_W];
        response_tag[port] = tr_rsp_data[DUT][port][RSP_TAG_LSB +: TAG_W];
      end
    end
  end

  // one lookup of an unmapped page, which the walker answers with a fault
  task automatic fault_lookup(input int port, input logic [TAG_W-1:0] tag);
    int waited;
    logic [VPN_W-1:0] vpn;
    vpn = {4'h0, 32'($urandom)};
    response_seen[port] = 1'b0;
    @(posedge clk);
    tr_req_valid[port] <= 1'b1;
    tr_req_data[port] <= {PASID, vpn, tag, 4'b0001};
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (tr_req_ready[DUT][port] !== 1'b1 && waited < LOOKUP_LIMIT);
    tr_req_valid[port] <= 1'b0;
    waited = 0;
    while (!response_seen[port] && waited < LOOKUP_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!response_seen[port]) begin
      bench_fault($sformatf("no response to the lookup on port %0d", port));
    end else if (response_status[port] !== STATUS_FAULT || response_tag[port] !== tag) begin
      bench_fault($sformatf("port %0d answered status %b tag %03h, expected a fault for tag %03h",
                            port, response_status[port], response_tag[port], tag));
    end
  endtask

  // ---------------------------------------------------------------------
  // APB master, one for each copy

  // Drive the setup phase now, at a falling edge, and return at the rising edge that samples pready,
  // with apb_psel still high.
  task automatic apb_access(input int copy, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int cycles);
    apb_psel[copy] = 1'b1;
    apb_penable[copy] = 1'b0;
    apb_pwrite[copy] = write;
    apb_paddr[copy] = address;
    apb_pwdata[copy] = wdata;
    cycles = 1;
    @(posedge apb_pclk);
    if (apb_pready[copy] === 1'b1) bench_fault($sformatf("copy %0d raised pready in the setup phase", copy));
    @(negedge apb_pclk);
    apb_penable[copy] = 1'b1;
    do begin
      @(posedge apb_pclk);
      cycles++;
    end while (apb_pready[copy] !== 1'b1 && cycles < ACCESS_LIMIT);
    if (apb_pready[copy] !== 1'b1) bench_fault($sformatf("copy %0d access to %03h never completed", copy, address));
    rdata = apb_prdata[copy];
    error = apb_pslverr[copy];
  endtask

  task automatic apb_end(input int copy);
    @(negedge apb_pclk);
    apb_psel[copy] = 1'b0;
    apb_penable[copy] = 1'b0;
  endtask

  // one access after at least one idle cycle
  task automatic apb_transfer(input int copy, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output int cycles);
    bit error;
    @(negedge apb_pclk);
    apb_access(copy, write, address, wdata, rdata, error, cycles);
    apb_end(copy);
    if (error !== 1'b0) bench_fault($sformatf("copy %0d access to %03h ended in an error", copy, address));
  endtask

  task automatic write_both(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata [COPIES];
    int cycles [COPIES];
    fork
      apb_transfer(DUT, 1'b1, address, value, rdata[DUT], cycles[DUT]);
      apb_transfer(SHADOW, 1'b1, address, value, rdata[SHADOW], cycles[SHADOW]);
    join
  endtask

  task automatic expect_both(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] rdata [COPIES];
    int cycles [COPIES];
    fork
      apb_transfer(DUT, 1'b0, address, '0, rdata[DUT], cycles[DUT]);
      apb_transfer(SHADOW, 1'b0, address, '0, rdata[SHADOW], cycles[SHADOW]);
    join
    for (int copy = 0; copy < COPIES; copy++) begin
      if ((rdata[copy] & mask) !== (value & mask)) begin
        bench_fault($sformatf("copy %0d read %08h from %03h, expected %08h under mask %08h",
                              copy, rdata[copy], address, value, mask));
      end
    end
  endtask

  // assert the APB reset of both copies in mid-cycle and release it at a falling edge
  task automatic apb_reset_both(input int length);
    @(posedge apb_pclk);
    #2;
    for (int copy = 0; copy < COPIES; copy++) apb_presetn[copy] = 1'b0;
    repeat (length) @(posedge apb_pclk);
    @(negedge apb_pclk);
    for (int copy = 0; copy < COPIES; copy++) apb_presetn[copy] = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // access lengths

  int cycle_checks = 0;
  int cycle_mismatches = 0;

  task automatic expect_cycles(input string name, input int copy, input int cycles, input int expected);
    cycle_checks++;
    if (cycles != expected) begin
      cycle_mismatches++;
      $display("apb_reset_race: FAIL copy %0d took %0d cycles for an access %s, expected %0d", copy, cycles, name, expected);
    end
  endtask

  task automatic idle_access(input int copy);
    logic [31:0] rdata;
    int cycles;
    apb_transfer(copy, 1'b0, REG_ID, '0, rdata, cycles);
    expect_cycles("with the crossing idle", copy, cycles, 5);
  endtask

  task automatic back_to_back(input int copy);
    logic [31:0] rdata;
    bit error;
    int cycles;
    @(negedge apb_pclk);
    apb_access(copy, 1'b0, REG_ID, '0, rdata, error, cycles);
    @(negedge apb_pclk);
    apb_access(copy, 1'b0, REG_STATUS, '0, rdata, error, cycles);
    apb_end(copy);
    expect_cycles("right after the previous one", copy, cycles, 6);
  endtask

  // Called at the falling edge where apb_presetn rises. A delay of 0 puts the setup phase in that
  // cycle, 1 in the next.
  task automatic access_after_reset(input int copy, input int delay);
    logic [31:0] rdata;
    bit error;
    int cycles;
    repeat (delay) @(negedge apb_pclk);
    apb_access(copy, 1'b0, REG_ID, '0, rdata, error, cycles);
    apb_end(copy);
    if (delay == 0) expect_cycles("set up in the cycle where apb_presetn rises", copy, cycles, 7);
    else expect_cycles("set up in the first cycle after apb_presetn rises", copy, cycles, 6);
    if (error !== 1'b0 || rdata !== ID_VALUE) begin
      bench_fault($sformatf("copy %0d read %08h, error %b, from ID after the reset", copy, rdata, error));
    end
  endtask

  task automatic check_access_cycles();
    for (int repeat_index = 0; repeat_index < CYCLE_REPEATS; repeat_index++) begin
      fork
        idle_access(DUT);
        idle_access(SHADOW);
      join
      fork
        back_to_back(DUT);
        back_to_back(SHADOW);
      join
      for (int delay = 0; delay < 2; delay++) begin
        apb_reset_both(APB_RESET_CYCLES);
        fork
          access_after_reset(DUT, delay);
          access_after_reset(SHADOW, delay);
        join
      end
    end
    $display("apb_reset_race: access lengths: %0d checked, %0d wrong", cycle_checks, cycle_mismatches);
  endtask

  // ---------------------------------------------------------------------
  // race model

  logic [31:0] blended;
  int          race_bits;
  string       race_flops;
  int          trials_caught [string];

  // Take each bit that differs between the copies from either one at random, as a flop whose input
  // changed inside its setup and hold window resolves.
  function automatic logic [31:0] blend(input string name, input logic [31:0] dut_value, input logic [31:0] shadow_value,
                                        input int width);
    logic [31:0] value;
    bit differs;
    value = dut_value;
    differs = 1'b0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (dut_value[bit_index] !== shadow_value[bit_index]) begin
        differs = 1'b1;
        race_bits++;
        race_flops = (width == 1) ? {race_flops, " ", name} : $sformatf("%s %s[%0d]", race_flops, name, bit_index);
        if ($urandom_range(0, 1) == 1) value[bit_index] = shadow_value[bit_index];
      end
    end
    if (differs) trials_caught[name] = trials_caught.exists(name) ? trials_caught[name] + 1 : 1;
    return value;
  endfunction

  // Put the blended value into the dut. The flop keeps it after the release until its next edge.
  `define RACE_BLEND(path) \
    blended = blend(`"path`", 32'(g_copy[DUT].u_top.path), 32'(g_copy[SHADOW].u_top.path), \
                    $bits(g_copy[DUT].u_top.path)); \
    force g_copy[DUT].u_top.path = blended; \
    release g_copy[DUT].u_top.path;

  // every flop of the APB clock domain
  task automatic blend_apb_flops();
    `RACE_BLEND(u_apb.u_reset_clocked.first_stage)
    `RACE_BLEND(u_apb.u_reset_clocked.second_stage)
    `RACE_BLEND(u_apb.pending)
    `RACE_BLEND(u_apb.ready_q)
    `RACE_BLEND(u_apb.error_q)
    `RACE_BLEND(u_apb.rdata_q)
    `RACE_BLEND(u_apb.u_cdc.request)
    `RACE_BLEND(u_apb.u_cdc.request_write)
    `RACE_BLEND(u_apb.u_cdc.request_address)
    `RACE_BLEND(u_apb.u_cdc.request_wdata)
    `RACE_BLEND(u_apb.u_cdc.u_ready_sync.first_stage)
    `RACE_BLEND(u_apb.u_cdc.u_ready_sync.q)
    `RACE_BLEND(u_apb.u_cdc.u_acknowledge_sync.first_stage)
    `RACE_BLEND(u_apb.u_cdc.u_acknowledge_sync.q)
    `RACE_BLEND(u_apb_reset.first_stage)
    `RACE_BLEND(u_apb_reset.second_stage)
  endtask

  // ---------------------------------------------------------------------
  // trials

  localparam logic [44:0] ISSUED_WORD = {1'b1, REG_CTRL, CTRL_COUNT};
  localparam int READBACKS = 6;
  localparam logic [11:0] READBACK_ADDRESS [READBACKS] = '{REG_CTRL, REG_FAULT_LOG, REG_HITS, REG_MISSES, REG_FAULTS,
                                                          REG_INVALIDATIONS};

  int trials = 200;
  int trials_run = 0;
  int trials_differing = 0;
  int mixed_taken = 0;
  int outcome_none = 0;
  int outcome_issued = 0;
  int outcome_wrong = 0;
  int group_differing = 0;
  int group_mixed = 0;
  int group_wrong = 0;

  task automatic read_back(input int copy, output logic [31:0] values [READBACKS]);
    int cycles;
    for (int index = 0; index < READBACKS; index++) begin
      apb_transfer(copy, 1'b0, READBACK_ADDRESS[index], '0, values[index], cycles);
    end
  endtask

  // Judge what one copy did with the racing write, from its core-side port and its registers.
  // Returns empty when the outcome is allowed, and sets issued when the write took effect.
  function automatic string judge(input int copy, input logic [31:0] values [READBACKS], input logic [31:0] log_value,
                                  output bit issued);
    issued = 1'b0;
    if (readback_writes[copy] > 0) return $sformatf("served %0d writes during the reads after the reset", readback_writes[copy]);
    if (served[copy] > 1) return $sformatf("served %0d register requests", served[copy]);
    if (served[copy] == 1 && served_word[copy] !== ISSUED_WORD) begin
      return $sformatf("served a mixed CTRL write (write %b, address %03h, data %08h)",
                       served_word[copy][44], served_word[copy][43:32], served_word[copy][31:0]);
    end
    issued = served[copy] == 1;
    if (values[0] !== (issued ? CTRL_COUNT : 32'h0)) return $sformatf("read CTRL %08h after serving %0d writes", values[0], served[copy]);
    if (values[1] !== log_value) return $sformatf("read FAULT_LOG %08h, expected %08h", values[1], log_value);
    for (int index = 2; index < READBACKS; index++) begin
      if (values[index] !== 32'h0) return $sformatf("read %08h from counter %03h, expected 0", values[index], READBACK_ADDRESS[index]);
    end
    return "";
  endfunction

  task automatic run_trial(input int trial);
    int fault_port;
    logic [TAG_W-1:0] fault_tag;
    logic [31:0] log_value;
    int offset_ps;
    int reset_cycles;
    int idle_cycles;
    logic request;
    logic [44:0] word;
    bit mixed;
    bit issued;
    string verdict;
    string shadow_verdict;
    logic [31:0] values [COPIES][READBACKS];

    offset_ps = $urandom_range(OFFSET_MIN_PS, OFFSET_MAX_PS);
    reset_cycles = ($urandom_range(0, 3) == 0) ? $urandom_range(APB_RESET_CYCLES + 1, 2 * APB_RESET_CYCLES) : APB_RESET_CYCLES;
    idle_cycles = $urandom_range(1, 3);

    // count and log two faults
    write_both(REG_CTRL, CTRL_COUNT);
    repeat (2) fault_lookup($urandom_range(0, PORTS - 1), TAG_W'($urandom));
    expect_both(REG_FAULTS, 32'd2, '1);
    expect_both(REG_FAULT_LOG, LOG_VALID, LOG_VALID);

    // clear the counters and the log, stop counting, then log one fault
    write_both(REG_CTRL, CTRL_CLEAR_AND_STOP);
    fault_port = $urandom_range(0, PORTS - 1);
    fault_tag = TAG_W'($urandom);
    fault_lookup(fault_port, fault_tag);
    log_value = LOG_VALID | (32'(fault_port) << 28) | 32'(fault_tag);

    // set up the CTRL write in both copies after some idle cycles
    repeat (idle_cycles) @(posedge apb_pclk);
    @(negedge apb_pclk);
    for (int copy = 0; copy < COPIES; copy++) begin
      served[copy] = 0;
      readback_writes[copy] = 0;
      apb_psel[copy] = 1'b1;
      apb_penable[copy] = 1'b0;
      apb_pwrite[copy] = 1'b1;
      apb_paddr[copy] = REG_CTRL;
      apb_pwdata[copy] = CTRL_COUNT;
    end
    race_window = 1'b1;

    // assert the dut's reset before the edge that ends the setup phase and the shadow's after it
    #((5000 - offset_ps) / 1000.0);
    apb_presetn[DUT] = 1'b0;
    @(posedge apb_pclk);
    #(SHADOW_DELAY_PS / 1000.0);
    apb_presetn[SHADOW] = 1'b0;
    #((BLEND_DELAY_PS - SHADOW_DELAY_PS) / 1000.0);

    // resolve the flops that the race caught
    race_bits = 0;
    race_flops = "";
    blend_apb_flops();
    request = g_copy[DUT].u_top.u_apb.u_cdc.request;
    word = {g_copy[DUT].u_top.u_apb.u_cdc.request_write, g_copy[DUT].u_top.u_apb.u_cdc.request_address,
            g_copy[DUT].u_top.u_apb.u_cdc.request_wdata};
    mixed = request === 1'b1 && word !== ISSUED_WORD;
    if (race_bits > 0) begin
      trials_differing++;
      group_differing++;
    end
    if (mixed) begin
      mixed_taken++;
      group_mixed++;
    end

    // abandon the access, hold the reset and release both copies together
    for (int copy = 0; copy < COPIES; copy++) begin
      apb_psel[copy] <= 1'b0;
      apb_penable[copy] <= 1'b0;
    end

    // see that the released flops kept their blended values
    #1;
    if (g_copy[DUT].u_top.u_apb.u_cdc.request !== request
        || {g_copy[DUT].u_top.u_apb.u_cdc.request_write, g_copy[DUT].u_top.u_apb.u_cdc.request_address,
            g_copy[DUT].u_top.u_apb.u_cdc.request_wdata} !== word) begin
      bench_fault($sformatf("trial %0d: the dut lost its blended request after the release of the force", trial));
    end
    repeat (reset_cycles) @(posedge apb_pclk);
    @(negedge apb_pclk);
    for (int copy = 0; copy < COPIES; copy++) apb_presetn[copy] = 1'b1;
    race_window = 1'b0;

    // read back from the first cycle after the release
    readback_window = 1'b1;
    fork
      read_back(DUT, values[DUT]);
      read_back(SHADOW, values[SHADOW]);
    join
    readback_window = 1'b0;

    verdict = judge(DUT, values[DUT], log_value, issued);
    if (verdict != "") begin
      outcome_wrong++;
      group_wrong++;
      if (outcome_wrong <= REPORT_LIMIT) begin
        $display("apb_reset_race: trial %0d: reset %0d ps before the edge for %0d cycles, flops caught:%s; %s",
                 trial, offset_ps, reset_cycles, race_flops, verdict);
      end
    end else if (issued) begin
      outcome_issued++;
    end else begin
      outcome_none++;
    end

    // The shadow saw its reset after the edge, so it must perform the write as issued.
    shadow_verdict = judge(SHADOW, values[SHADOW], log_value, issued);
    if (shadow_verdict != "" || !issued) begin
      bench_fault($sformatf("trial %0d: the shadow copy did not perform the write as issued: %s", trial, shadow_verdict));
    end
    trials_run++;
  endtask

  // ---------------------------------------------------------------------
  // sequence and verdict

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("trials=%d", trials));

    // both resets for their minimum length
    #0.2;
    rst_n = 1'b0;
    for (int copy = 0; copy < COPIES; copy++) apb_presetn[copy] = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
        @(negedge apb_pclk);
        for (int copy = 0; copy < COPIES; copy++) apb_presetn[copy] = 1'b1;
      end
    join
    core_running = 1'b1;
    wait (ptw_link_ack && credits_to_send == 0);
    $display("apb_reset_race: walker link up at %0t ps", $realtime);

    // leave the APB reset's release behind before timing idle accesses
    repeat (APB_RESET_CYCLES) @(posedge apb_pclk);
    check_access_cycles();

    for (int trial = 1; trial <= trials; trial++) begin
      run_trial(trial);
      if (trial % GROUP_TRIALS == 0 || trial == trials) begin
        $display("apb_reset_race: trials to %0d: %0d caught differing flops, %0d took a mixed word, %0d wrong outcomes",
                 trial, group_differing, group_mixed, group_wrong);
        group_differing = 0;
        group_mixed = 0;
        group_wrong = 0;
      end
    end

    foreach (trials_caught[name]) begin
      $display("apb_reset_race: %s differed between the copies in %0d trials", name, trials_caught[name]);
    end
    $display("apb_reset_race: %0d walks, %0d core output mismatches between the copies", walks, copy_mismatches);
    $display("FIGURE race_trials %0d", trials_run);
    $display("FIGURE race_trials_differing %0d", trials_differing);
    $display("FIGURE race_mixed_words %0d", mixed_taken);
    $display("FIGURE race_outcomes_none %0d", outcome_none);
    $display("FIGURE race_outcomes_issued %0d", outcome_issued);
    $display("FIGURE race_outcomes_wrong %0d", outcome_wrong);
    $display("FIGURE access_length_errors %0d", cycle_mismatches);
    if (copy_mismatches > 0) bench_fault($sformatf("the copies' core outputs differed %0d times", copy_mismatches));
    if (trials_differing == 0) bench_fault("no trial caught a differing flop, so the race was not modelled");

    if (bench_faults > 0) begin
      $error("apb_reset_race: FAIL the bench failed %0d times, so the trials prove nothing", bench_faults);
    end else if (outcome_wrong > 0 || cycle_mismatches > 0) begin
      $error("apb_reset_race: FAIL %0d of %0d trials wrote a mixed or repeated word or read back a wrong outcome, %0d access lengths wrong",
             outcome_wrong, trials_run, cycle_mismatches);
    end else begin
      $display("apb_reset_race: PASS %0d trials, each with no write or the write as issued, and every access length as specified",
               trials_run);
    end
    $finish;
  end

endmodule
