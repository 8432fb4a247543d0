`timescale 1ns/100fs

module txbf_xstate_tb;

  localparam real CORE_PERIOD = 0.8889;
  localparam real REG_PERIOD = 10.0;
  localparam real RESET_LENGTH = 20.0;
  localparam int ACT_CYCLES = 4;
  localparam int PARK_CYCLES = ACT_CYCLES + 8 + 2;
  localparam int RELEASE_LIMIT = 64;
  localparam real RUN_LENGTH = 400.0;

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
    core_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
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
    #(3.1416);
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

  always @(posedge beam_rst_n) begin
    if (released_at < 0.0 && $realtime > RESET_LENGTH)
      released_at = $realtime;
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
    if (released_at >= 0.0)
      half_rises++;
  end

  // the divider has no reset of its own, so it starts unknown
  initial begin
    #(CORE_PERIOD / 2.0);
    if (!$isunknown(beam_qtr_clk) || !$isunknown(beam_div_phase))
      fail("divider known at the start, not a four-state start");
  end

  initial begin
    #(RESET_LENGTH + RELEASE_LIMIT * CORE_PERIOD);
    if (released_at < 0.0)
      fail("domain reset not released");
    #(RUN_LENGTH - RESET_LENGTH - RELEASE_LIMIT * CORE_PERIOD);
    if (qtr_rises < 10 || half_rises < 20)
      fail($sformatf("divided clocks not running after the reset (%0d qtr, %0d half rises)", qtr_rises, half_rises));
    if (checks == 0)
      fail("no check ran");
    $display("xstate: domain reset released at %0.4f ns, %0d qtr and %0d half rises after it, %0d checks",
             released_at, qtr_rises, half_rises, checks);
    if (errors == 0) begin
      $display("xstate: PASS");
      $finish;
    end
    $display("xstate: FAIL (%0d errors)", errors);
    $fatal(1, "four-state power-up check failed");
  end

endmodule
