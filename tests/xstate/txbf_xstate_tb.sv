`timescale 1ns/100fs

module txbf_xstate_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real REG_PERIOD = 10.0;
  localparam real RESET_LENGTH = 20.0;
  localparam int ACT_CYCLES = 4;
  localparam int PARK_CYCLES = ACT_CYCLES + 8 + 2;
  localparam int RELEASE_LIMIT = 64;
  localparam real RUN_LENGTH = 1000.0;
  localparam real PULSE_START = 0.344;
  localparam real PULSE_LENGTH = 0.5;
  localparam real REG_IDLE = 1000.0;
  localparam int RESET_CYCLES = 48;

`ifndef XSTATE_HISTORY
`define XSTATE_HISTORY dut.u_clkrst.request_history
`endif
`ifndef XSTATE_REQUEST
`define XSTATE_REQUEST dut.u_regs.request
`endif

  // power-up cases
  // power: both resets held for 20 ns from an unknown start.
  // pulse: both resets pulsed for 0.5 ns from an unknown start.
  // history: the pulse, with the clock and reset unit started in a known state, its request
  // history at 16'h9404, the request synchronizer at 0, and phase and half_clk from +phase
  // and +half.
  // regidle: the pulse, with reg_clk starting 1 us later and the register block's command
  // request at 1 with a table swap in its fields, as its power-up state.
  string power_case;
  int start_phase = 0;
  int start_half = 0;
  real reset_end;
  real run_end;

  initial begin
    if (!$value$plusargs("case=%s", power_case))
      power_case = "power";
    void'($value$plusargs("phase=%d", start_phase));
    void'($value$plusargs("half=%d", start_half));
    if (power_case != "power" && power_case != "pulse" && power_case != "history" && power_case != "regidle")
      $fatal(1, "xstate: unknown case %s", power_case);
`ifdef XSTATE_GATES
    if (power_case == "history")
      $fatal(1, "xstate: the history case forces registers of the RTL");
`endif
    reset_end = (power_case == "power") ? RESET_LENGTH : PULSE_START + PULSE_LENGTH;
    run_end = (power_case == "regidle") ? REG_IDLE + RUN_LENGTH : RUN_LENGTH;
    $display("xstate: case %s", power_case);
  end

  logic core_clk;
  logic reg_clk;
  logic scan_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;
  logic div_sync = 1'b0;
  logic ing_valid = 1'b0;
  logic ing_sob = 1'b0;
  logic ing_eob = 1'b0;
  logic [127:0] ing_data = '0;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [37:0] scan_in = '0;
  wire ing_ready;
  wire egr_valid;
  wire [511:0] egr_data;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire [37:0] scan_out;

  txbf dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .scan_clk   (scan_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .div_sync   (div_sync),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_sob    (ing_sob),
    .ing_eob    (ing_eob),
    .ing_data   (ing_data),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .csr_req    (csr_req),
    .csr_we     (csr_we),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // the divided clocks and the domain reset, seen at a partition's ports
  wire beam_half_clk = dut.u_beam0.half_clk;
  wire beam_qtr_clk = dut.u_beam0.qtr_clk;
  wire beam_rst_n = dut.u_beam0.rst_n;
  wire [1:0] beam_div_phase = dut.u_beam0.div_phase;

  // clocks and resets
  // Both clocks and both resets start unknown. The resets fall in the
  // nonblocking region of time 0, when every process already waits on them.
  initial begin
    #0;
    if (power_case == "power") begin
      core_rst_n <= 1'b0;
      reg_rst_n <= 1'b0;
      #(RESET_LENGTH);
    end else begin
      core_rst_n <= 1'b1;
      reg_rst_n <= 1'b1;
      #(PULSE_START);
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      #(PULSE_LENGTH);
    end
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  end

  // power-up states
  // each register is forced for an instant and keeps the value until its next clock edge
  initial begin
    #0;
`ifndef XSTATE_GATES
    if (power_case == "history") begin
      force `XSTATE_HISTORY = 16'h9404;
      force dut.u_clkrst.u_core_request_sync.first_stage = 1'b0;
      force dut.u_clkrst.u_core_request_sync.second_stage = 1'b0;
      force dut.u_clkrst.phase = 2'(start_phase);
      force dut.u_clkrst.div_phase = 2'(start_phase + 1);
      force dut.u_clkrst.qtr_divided = !start_phase[1];
      force dut.u_clkrst.half_divided = start_half[0];
      force dut.u_clkrst.release_count = 6'd0;
      force dut.u_clkrst.sequencer_rst_n = 1'b1;
      force dut.u_clkrst.egress_rst_n = 1'b1;
      #(0.01);
      release `XSTATE_HISTORY;
      release dut.u_clkrst.u_core_request_sync.first_stage;
      release dut.u_clkrst.u_core_request_sync.second_stage;
      release dut.u_clkrst.phase;
      release dut.u_clkrst.div_phase;
      release dut.u_clkrst.qtr_divided;
      release dut.u_clkrst.half_divided;
      release dut.u_clkrst.release_count;
      release dut.u_clkrst.sequencer_rst_n;
      release dut.u_clkrst.egress_rst_n;
    end
`endif
    if (power_case == "regidle") begin
      force `XSTATE_REQUEST = 1'b1;
      force dut.u_regs.command_table_read = 1'b0;
      force dut.u_regs.command_table_write = 1'b0;
      force dut.u_regs.command_block_read = 1'b0;
      force dut.u_regs.command_swap = 1'b1;
      force dut.u_regs.command_clear = 1'b0;
      force dut.u_regs.command_entry = 8'd0;
      force dut.u_regs.command_high = 1'b0;
      force dut.u_regs.command_data = 64'd0;
      force dut.u_regs.enable = 1'b1;
      force dut.u_regs.guard_lower = 7'd0;
      force dut.u_regs.guard_upper = 7'd0;
      #(0.01);
      release `XSTATE_REQUEST;
      release dut.u_regs.command_table_read;
      release dut.u_regs.command_table_write;
      release dut.u_regs.command_block_read;
      release dut.u_regs.command_swap;
      release dut.u_regs.command_clear;
      release dut.u_regs.command_entry;
      release dut.u_regs.command_high;
      release dut.u_regs.command_data;
      release dut.u_regs.enable;
      release dut.u_regs.guard_lower;
      release dut.u_regs.guard_upper;
    end
  end

  initial begin
    core_clk <= 1'b0;
    forever begin
      #(0.4445) core_clk = 1'b1;
      #(0.4444) core_clk = 1'b0;
    end
  end

  initial begin
    reg_clk <= 1'b0;
    #0;
    #(3.1416);
    if (power_case == "regidle")
      #(REG_IDLE);
    forever begin
      #(REG_PERIOD / 2.0) reg_clk = 1'b1;
      #(REG_PERIOD / 2.0) reg_clk = 1'b0;
    end
  end

  int core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    div_sync <= (core_cycles % 4) == 3;
  end

  // checks
  int errors = 0;
  int checks = 0;
  real released_at = -1.0;
  int qtr_rises = 0;
  int half_rises = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("xstate: %s at %0.4f ns (core cycle %0d)", what, $realtime, core_cycles);
  endtask

  task automatic check_ports();
    checks++;
    if ($isunknown(ing_ready))
      fail("ing_ready unknown");
    if ($isunknown(egr_valid))
      fail("egr_valid unknown");
    if ($isunknown(csr_ack))
      fail("csr_ack unknown");
    if ($isunknown(egr_data))
      fail("egr_data unknown");
    else if (egr_valid === 1'b0 && egr_data !== '0)
      fail("egr_data not 0 while egr_valid is 0");
    if ($isunknown(csr_rdata))
      fail("csr_rdata unknown");
    else if (csr_ack === 1'b0 && csr_rdata !== '0)
      fail("csr_rdata not 0 while csr_ack is 0");
    if ($isunknown(beam_rst_n))
      fail("domain reset unknown");
  endtask

  task automatic check_dividers();
    if ($isunknown(beam_half_clk))
      fail("half_clk unknown");
    if ($isunknown(beam_qtr_clk))
      fail("qtr_clk unknown");
    if ($isunknown(beam_div_phase))
      fail("div_phase unknown");
  endtask

  // values only change at clock edges and at the reset release, so a look
  // shortly after every edge covers the whole run
  always @(core_clk or reg_clk) begin
    #(0.05);
    if (core_cycles >= ACT_CYCLES)
      check_ports();
    if (core_cycles >= PARK_CYCLES)
      check_dividers();
  end

  int reset_cycle = -1;
  int release_cycle = -1;
  real half_rise_at = -1.0;

  always @(negedge beam_rst_n) begin
    if (reset_cycle < 0 && released_at < 0.0)
      reset_cycle = core_cycles;
  end

  always @(posedge beam_rst_n) begin
    if (released_at < 0.0 && $realtime > reset_end && reset_cycle >= 0) begin
      released_at = $realtime;
      release_cycle = core_cycles;
      if (release_cycle - reset_cycle < RESET_CYCLES)
        fail($sformatf("domain reset lasted %0d core cycles, fewer than %0d", release_cycle - reset_cycle,
                       RESET_CYCLES));
    end
  end

  always @(negedge beam_rst_n) begin
    if (released_at >= 0.0)
      fail("domain reset asserted again");
  end

  always @(posedge beam_qtr_clk) begin
    if (released_at >= 0.0)
      qtr_rises++;
  end

  always @(posedge beam_half_clk) begin
    half_rise_at = $realtime;
    if (released_at >= 0.0)
      half_rises++;
  end

  // half_clk rises on every qtr_clk rising edge
  always @(posedge beam_qtr_clk) begin
    #(0.01);
    if (released_at >= 0.0 && ($realtime - half_rise_at) > 0.02)
      fail("qtr_clk rose without half_clk");
  end

  // the divider has no reset of its own, so it starts unknown
  initial begin
    #(CORE_PERIOD / 2.0);
    if (power_case != "history" && (!$isunknown(beam_qtr_clk) || !$isunknown(beam_div_phase)))
      fail("divider known at the start, not a four-state start");
  end

  // register port
  logic [31:0] status_read;
  int status_reads = 0;

  task automatic read_status();
    int edges = 0;
    @(negedge reg_clk);
    csr_addr = 16'h000C;
    csr_we = 1'b0;
    csr_req = 1'b1;
    do begin
      @(negedge reg_clk);
      edges++;
    end while (csr_ack !== 1'b1 && edges < 64);
    if (csr_ack !== 1'b1)
      fail("no csr_ack for a STATUS read");
    status_read = csr_rdata;
    status_reads++;
    csr_req = 1'b0;
    @(negedge reg_clk);
    @(negedge reg_clk);
  endtask

  // STATUS once the core domain is out of reset and aligned, and again 100 core cycles later
  initial begin
    #0;
    #(reset_end);
    if (power_case == "regidle")
      #(REG_IDLE);
    #(40.0);
    do
      read_status();
    while ((status_read[5] !== 1'b0 || status_read[7] !== 1'b1) && $realtime < run_end - 200.0);
    #(100 * CORE_PERIOD);
    read_status();
    if (status_read !== 32'h80)
      fail($sformatf("STATUS reads 0x%08x, expected 0x80 (table 0 active, nothing pending)", status_read));
  end

  initial begin
    #0;
    #(reset_end + RELEASE_LIMIT * CORE_PERIOD);
    if (released_at < 0.0)
      fail("domain reset not released");
    #(run_end - reset_end - RELEASE_LIMIT * CORE_PERIOD);
    if (status_reads < 2)
      fail($sformatf("%0d STATUS reads, expected at least 2", status_reads));
    if (qtr_rises < 10 || half_rises < 20)
      fail($sformatf("divided clocks not running after the reset (%0d qtr, %0d half rises)", qtr_rises, half_rises));
    if (checks == 0)
      fail("no check ran");
    $display("xstate: domain reset released at %0.4f ns after %0d core cycles, %0d qtr and %0d half rises after it, STATUS 0x%08x, %0d checks",
             released_at, release_cycle - reset_cycle, qtr_rises, half_rises, status_read, checks);
    if (errors == 0) begin
      $display("xstate: PASS");
      $finish;
    end
    $display("xstate: FAIL (%0d errors)", errors);
    $fatal(1, "four-state power-up check failed");
  end

endmodule
