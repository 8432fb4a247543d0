module txbf_tb;

  localparam int SCRIPT_WORDS = 4096;
  localparam int INGRESS_BEATS = 16384;
  localparam int EGRESS_ROWS = 96 * 128;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WRITE_BACKGROUND = 8'h03;
  localparam logic [7:0] OP_READ_BACKGROUND = 8'h04;
  localparam logic [7:0] OP_REQUEST_WAIT = 8'h05;
  localparam logic [7:0] OP_SEGMENT = 8'h06;
  localparam logic [7:0] OP_OFFER = 8'h07;
  localparam logic [7:0] OP_FLOW = 8'h08;
  localparam logic [7:0] OP_FLOW_WAIT = 8'h09;
  localparam logic [7:0] OP_SEGMENT_END = 8'h0A;
  localparam logic [7:0] OP_WAIT_QTR = 8'h0B;
  localparam logic [7:0] OP_WAIT_REG = 8'h0C;
  localparam logic [7:0] OP_WAIT_PS = 8'h0D;
  localparam logic [7:0] OP_WAIT_EGRESS = 8'h0E;
  localparam logic [7:0] OP_CORE_RESET = 8'h0F;
  localparam logic [7:0] OP_REG_RESET = 8'h10;
  localparam logic [7:0] OP_DIV_SYNC = 8'h11;
  localparam logic [7:0] OP_DIV_SYNC_HOLD = 8'h12;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h13;
  localparam logic [7:0] OP_PRINT = 8'h14;
  localparam logic [7:0] OP_FIGURES = 8'h15;
  localparam logic [7:0] OP_NO_GAP = 8'h16;
  localparam logic [7:0] OP_FILLER = 8'h17;
  localparam logic [7:0] OP_LANES = 8'h18;
  localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h19;
  localparam logic [7:0] OP_WAIT_REQUEST_SEEN = 8'h1A;
  localparam logic [7:0] OP_QUIET = 8'h1B;
  localparam logic [7:0] OP_REG_CLOCK = 8'h1C;
  localparam logic [7:0] OP_BEGIN = 8'h7E;

  localparam logic [15:0] MAGIC = 16'h7B1F;
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_LANES = 16'h0004;
  localparam logic [15:0] ADDR_CTRL = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_BLOCK = 16'h0014;

  localparam int END_FIXED = 0;
  localparam int END_RUNTIME = 1;
  localparam int END_CORE_RESET = 2;

  localparam int CLOSE_DELAY_QTR = 16;
  localparam int WAIT_LIMIT_QTR = 20000;
  localparam int REG_STOP_QTR = 400;

  localparam real SCAN_HALF_NS = 5.0;
  localparam int SCAN_WAIT_LIMIT = 400;
  localparam int SCAN_BEATS = 256;
  localparam int SCAN_EGRESS_EDGES = 281;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic div_sync = 1'b0;
  logic ing_valid = 1'b0;
  wire ing_ready;
  logic ing_sob = 1'b0;
  logic ing_eob = 1'b0;
  logic [127:0] ing_data = '0;
  wire egr_valid;
  wire [511:0] egr_data;
  logic csr_req = 1'b0;
  logic csr_we = 1'b0;
  logic [15:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  wire csr_ack;
  wire [31:0] csr_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [37:0] scan_in = '0;
  wire [37:0] scan_out;

  txbf dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .div_sync(div_sync),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_sob(ing_sob),
    .ing_eob(ing_eob),
    .ing_data(ing_data),
    .egr_valid(egr_valid),
    .egr_data(egr_data),
    .csr_req(csr_req),
    .csr_we(csr_we),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files

  string test_name = "workload";
  logic [63:0] script [SCRIPT_WORDS];
  logic [131:0] ingress [INGRESS_BEATS];
  logic [511:0] egress [EGRESS_ROWS];

  // failure reporting

  int errors = 0;
  bit keep_going = 1'b0;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL %s (test %s, %0t ps)", reason, test_name, $time);
    if (!keep_going)
      $fatal(1, "%s", reason);
  endtask

  // power-up
  // both resets fall in the nonblocking region of time 0, once every process waits on them, so
  // that the reset synchronizers take their asynchronous reset from any power-up state
  initial begin
    core_rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
  end

  // clocks

  // core_clk and reg_clk are held at 0 in the scan run
  bit scan_capture = 1'b0;

  real period_ns = 0.8889;
  real core_high_ns = 0.444;
  real core_low_ns = 0.445;
  real drive_delay_ns = 0.1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    drive_delay_ns = period_ns / 8.0;
    forever begin
      #(core_low_ns) core_clk = !scan_capture;
      #(core_high_ns) core_clk = 1'b0;
    end
  end

  // reg_clk runs at a phase unrelated to core_clk
  bit reg_clock_stopped = 1'b0;
  bit reg_clock_parked = 1'b0;

  initial begin
    #(3.1416);
    forever begin
      reg_clk = !scan_capture;
      #(5.0);
      reg_clk = 1'b0;
      #(5.0);
      if (reg_clock_stopped) begin
        reg_clock_parked = 1'b1;
        wait (!reg_clock_stopped);
        reg_clock_parked = 1'b0;
      end
    end
  end

  // shared state

  longint core_cycle = 0;
  longint qtr_count = 0;
  longint reg_cycle = 0;
  longint qtr_base = 0;
  event core_tick;
  event qtr_tick;
  event reg_tick;

  bit sync_hold = 1'b0;
  longint suppress_edge = -100;
  longint extra_edge = -100;
  bit extra_realign = 1'b0;

  int lanes = 0;
  bit checks_on = 1'b0;
  longint checks_from_cycle = -1;
  bit reg_checks_on = 1'b0;

  bit core_reset_pending = 1'b0;
  longint core_reset_cycle = 0;
  bit quiet_reset = 1'b0;
  bit quiet_forced = 1'b0;
  bit ingress_closed = 1'b0;
  longint close_at_qtr = -1;
  bit expect_ready_high = 1'b0;
  int core_resets = 0;
  int reg_resets = 0;

  bit reg_reset_since_edge = 1'b0;
  bit reg_reset_held = 1'b0;
  longint reg_release_cycle = -100;

  // segment and ingress driver

  bit segment_active = 1'b0;
  bit segment_stopped = 1'b0;
  bit filler_on = 1'b0;
  int beat_pointer = 0;
  int budget = 0;
  int gap_percent = 0;
  int segment_junk = 0;
  int segment_base = 0;
  int segment_available = 0;
  int segment_limit = 0;
  int segment_accepted = 0;
  int segment_started = 0;
  int segment_received = 0;
  int segments = 0;
  bit driven_filler = 1'b0;
  longint sob_accept_qtr = -1;
  longint block3_cycle = -1;
  longint block6_cycle = -1;
  longint first_valid_qtr = -1;
  longint traffic_from_ns = -1;
  longint traffic_to_ns = -1;
  bit no_gap = 1'b0;
  longint last_block_end_qtr = -1;
  int accept_history = 0;
  int beats_accepted = 0;

  bit monitor_in_block = 1'b0;
  int monitor_bin = 0;
  bit reset_in_block = 1'b0;
  int blocks_compared = 0;
  int blocks_abandoned = 0;
  int abandoned_before = 0;

  logic sampled_ready = 1'b0;
  logic sampled_valid = 1'b0;
  logic [511:0] sampled_data = '0;

  function automatic bit is_qtr_edge(input longint edge_number);
    return ((edge_number - qtr_base) & 3) == 0;
  endfunction

  function automatic bit pulse_at(input longint edge_number);
    if (sync_hold)
      return 1'b0;
    if (edge_number == extra_edge)
      return 1'b1;
    return is_qtr_edge(edge_number) && edge_number != suppress_edge;
  endfunction

  function automatic int complete_blocks();
    if (segment_accepted <= segment_junk)
      return 0;
    return (segment_accepted - segment_junk) / 128;
  endfunction

  function automatic string access_name(input logic write, input logic [15:0] address);
    string name;
    name = write ? "write" : "read";
    return $sformatf("%s of 0x%04x", name, address);
  endfunction

  function automatic string sample_text(input logic [31:0] sample);
    return $sformatf("(%0d, %0d)", $signed(sample[15:0]), $signed(sample[31:16]));
  endfunction

  // egress comparison

  task automatic compare_bin(input logic [511:0] seen);
    int row;
    logic [511:0] wanted;
    int shown;
    row = (segment_base + segment_started - 1) * 128 + monitor_bin;
    wanted = egress[row];
    if (seen === wanted)
      return;
    shown = 0;
    for (int e = 0; e < 16; e++) begin
      if (seen[32 * e +: 32] !== wanted[32 * e +: 32] && shown < 4) begin
        $display("  block %0d of segment %0d, bin %0d, element %0d: expected %s seen %s",
                 segment_started - 1, segments, monitor_bin, e,
                 sample_text(wanted[32 * e +: 32]), sample_text(seen[32 * e +: 32]));
        shown++;
      end
    end
    fail($sformatf("egress mismatch in block %0d of segment %0d at bin %0d",
                   segment_started - 1, segments, monitor_bin));
  endtask

  task automatic monitor_egress();
    if (monitor_in_block) begin
      if (!sampled_valid) begin
        if (reset_in_block) begin
          $display("note: block %0d abandoned at bin %0d by the core reset", segment_started - 1,
                   monitor_bin);
          blocks_abandoned++;
          monitor_in_block = 1'b0;
        end else begin
          fail($sformatf("egr_valid fell at bin %0d of a block without a core reset",
                         monitor_bin));
          monitor_in_block = 1'b0;
        end
        return;
      end
      compare_bin(sampled_data);
      monitor_bin++;
      if (monitor_bin == 128) begin
        monitor_in_block = 1'b0;
        segment_received++;
        blocks_compared++;
        last_block_end_qtr = qtr_count;
        traffic_to_ns = $time;
      end
      return;
    end
    if (!sampled_valid)
      return;
    if (!segment_active && segment_received >= segment_limit) begin
      fail("egress block with no block expected");
      return;
    end
    if (segment_started >= segment_limit) begin
      fail($sformatf("egress block %0d beyond the %0d expected in segment %0d", segment_started,
                     segment_limit, segments));
      return;
    end
    if (segment_started >= complete_blocks())
      fail($sformatf("egress of block %0d began before its last subcarrier was accepted",
                     segment_started));
    if (no_gap && lanes == 4 && segment_started > 0 && last_block_end_qtr != qtr_count - 1)
      fail($sformatf("gap of %0d qtr cycles before block %0d at full rate",
                     qtr_count - 1 - last_block_end_qtr, segment_started));
    if (segment_started == 0)
      first_valid_qtr = qtr_count;
    monitor_in_block = 1'b1;
    reset_in_block = 1'b0;
    segment_started++;
    monitor_bin = 0;
    compare_bin(sampled_data);
    monitor_bin = 1;
  endtask

  // ingress transfers and rules at each qtr_clk edge

  task automatic ingress_edge();
    bit accepted;
    accepted = ing_valid && sampled_ready;
    accept_history = ((accept_history << 1) | int'(accepted)) & 15;
    if (lanes == 3 && accept_history == 15)
      fail("ingress took four beats in four consecutive qtr_clk cycles with three lanes");
    if (lanes == 4 && expect_ready_high && !sampled_ready)
      fail("ing_ready fell in running traffic with four lanes");
    if (!accepted)
      return;
    if (driven_filler) begin
      fail("ing_ready accepted a beat while the datapath should be idle");
      return;
    end
    if (segment_accepted == segment_junk && ing_sob !== 1'b1)
      fail("case file: the first beat after the junk has no ing_sob");
    if (segment_accepted == 0 && lanes == 4)
      expect_ready_high = 1'b1;
    if (segment_accepted == segment_junk) begin
      sob_accept_qtr = qtr_count;
      traffic_from_ns = $time;
    end
    if (segment_accepted == segment_junk + 3 * 128)
      block3_cycle = core_cycle;
    if (segment_accepted == segment_junk + 6 * 128)
      block6_cycle = core_cycle;
    segment_accepted++;
    beats_accepted++;
    beat_pointer++;
    budget--;
  endtask

  task automatic drive_ingress();
    if (segment_active && !segment_stopped && budget > 0) begin
      driven_filler = 1'b0;
      ing_valid = ($urandom_range(99) >= gap_percent);
      {ing_eob, ing_sob, ing_data} = ingress[beat_pointer][129:0];
    end else if (filler_on && (!segment_active || segment_stopped)) begin
      driven_filler = 1'b1;
      ing_valid = 1'b1;
      ing_sob = 1'b0;
      ing_eob = 1'($urandom_range(1));
      ing_data = {$urandom, $urandom, $urandom, $urandom};
    end else begin
      driven_filler = 1'b0;
      ing_valid = 1'b0;
      ing_sob = 1'b0;
      ing_eob = 1'b0;
      ing_data = '0;
    end
  endtask

  // core side: samples before each edge, transfers at qtr edges, drives after

  initial begin
    forever begin
      @(negedge core_clk);
      sampled_ready = ing_ready;
      sampled_valid = egr_valid;
      sampled_data = egr_data;
      if (checks_on) begin
        if (sampled_valid !== 1'b1 && sampled_data !== '0)
          fail("egr_data is not 0 while egr_valid is 0");
        if (sampled_valid === 1'bx || sampled_ready === 1'bx)
          fail("ing_ready or egr_valid unknown");
        if ((quiet_reset || quiet_forced) && (sampled_ready !== 1'b0 || sampled_valid !== 1'b0))
          fail($sformatf("ing_ready %b egr_valid %b while the core is in reset or must stay idle",
                         sampled_ready, sampled_valid));
        if (ingress_closed && sampled_ready !== 1'b0)
          fail("ing_ready is 1 after the datapath was disabled");
      end

      @(posedge core_clk);
      core_cycle++;
      if (!checks_on && checks_from_cycle >= 0 && core_cycle >= checks_from_cycle)
        checks_on = 1'b1;
      if (core_reset_pending && core_cycle >= core_reset_cycle + 4) begin
        core_reset_pending = 1'b0;
        quiet_reset = 1'b1;
      end
      if (is_qtr_edge(core_cycle)) begin
        qtr_count++;
        if (close_at_qtr >= 0 && qtr_count >= close_at_qtr) begin
          ingress_closed = 1'b1;
          close_at_qtr = -1;
        end
        monitor_egress();
        ingress_edge();
        -> qtr_tick;
      end
      if (core_cycle == extra_edge && extra_realign)
        qtr_base = core_cycle;
      -> core_tick;

      #(drive_delay_ns);
      div_sync = pulse_at(core_cycle + 1);
      if (is_qtr_edge(core_cycle))
        drive_ingress();
    end
  end

  // register port master

  typedef struct {
    logic write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int limit;
    int number;
  } request_t;

  request_t requests [$];
  int requests_issued = 0;
  int requests_taken = 0;
  int requests_done = 0;
  int request_seen = 0;
  logic [31:0] last_read = '0;
  realtime master_free_time = -1.0;
  int fast_ack_least = 1000;
  int fast_ack_most = 0;
  int slow_ack_least = 1000;
  int slow_ack_most = 0;
  bit master_lowering = 1'b0;
  bit master_waiting = 1'b0;
  bit hold_requests = 1'b0;

  // the block must ignore the bus while csr_req is 0, so it carries writes then
  task automatic scramble_bus();
    case ($urandom_range(3))
      0: csr_addr = 16'h1000 + 16'(8 * $urandom_range(255));
      1: csr_addr = ADDR_CTRL;
      2: csr_addr = 16'h0010;
      default: csr_addr = 16'($urandom);
    endcase
    csr_we = 1'b1;
    csr_wdata = $urandom;
  endtask

  task automatic open_datapath();
    quiet_reset = 1'b0;
    ingress_closed = 1'b0;
    close_at_qtr = -1;
  endtask

  initial begin
    request_t request;
    int cycles;
    bit acked;
    bit relaxed;
    logic [31:0] data;
    forever begin
      while (requests_taken == requests_issued || hold_requests) begin
        @(reg_tick);
        #(0.1);
        if (requests_taken == requests_issued && reg_checks_on)
          scramble_bus();
      end
      request = requests.pop_front();
      requests_taken++;
      if ($realtime == master_free_time)
        #(0.1);
      csr_addr = request.address;
      csr_we = request.write;
      csr_wdata = request.write ? request.data : 32'h0;
      csr_req = 1'b1;
      master_waiting = 1'b1;
      relaxed = (reg_cycle - reg_release_cycle) <= 3 || !reg_rst_n;
      if (request.write && request.address == ADDR_CTRL) begin
        if (request.data[0])
          open_datapath();
        else
          expect_ready_high = 1'b0;
      end
      cycles = 0;
      acked = 1'b0;
      data = '0;
      while (!acked) begin
        @(negedge reg_clk);
        acked = (csr_ack === 1'b1);
        data = csr_rdata;
        @(reg_tick);
        cycles++;
        if (cycles == 1)
          request_seen = request.number;
        if (reg_reset_held) begin
          cycles = 0;
          relaxed = 1'b1;
          acked = 1'b0;
        end
        if (cycles > 400) begin
          fail($sformatf("no csr_ack for %s", access_name(request.write, request.address)));
          break;
        end
      end
      if (!relaxed && request.limit <= 3) begin
        fast_ack_least = (cycles < fast_ack_least) ? cycles : fast_ack_least;
        fast_ack_most = (cycles > fast_ack_most) ? cycles : fast_ack_most;
      end else if (!relaxed) begin
        slow_ack_least = (cycles < slow_ack_least) ? cycles : slow_ack_least;
        slow_ack_most = (cycles > slow_ack_most) ? cycles : slow_ack_most;
      end
      // a register of the register block acks in the second cycle after the request is seen
      if (request.limit == 3 && !relaxed && cycles != 3)
        fail($sformatf("csr_ack for %s after %0d reg_clk edges, expected 3",
                       access_name(request.write, request.address), cycles));
      if (cycles > request.limit + (relaxed ? 3 : 0))
        fail($sformatf("csr_ack for %s after %0d reg_clk cycles, limit %0d",
                       access_name(request.write, request.address), cycles,
                       request.limit + (relaxed ? 3 : 0)));
      if (!request.write && ((data & request.mask) !== (request.data & request.mask)))
        fail($sformatf("read of 0x%04x gave 0x%08x, expected 0x%08x under mask 0x%08x",
                       request.address, data, request.data & request.mask, request.mask));
      last_read = data;
      if (request.write && request.address == ADDR_CTRL && !request.data[0])
        close_at_qtr = qtr_count + CLOSE_DELAY_QTR;
      #(0.1);
      csr_req = 1'b0;
      scramble_bus();
      master_waiting = 1'b0;
      master_lowering = 1'b1;
      cycles = 0;
      do begin
        @(negedge reg_clk);
        acked = (csr_ack === 1'b1);
        @(reg_tick);
        cycles++;
      end while (acked && cycles < 64);
      if (acked)
        fail("csr_ack stayed 1 after csr_req fell");
      master_lowering = 1'b0;
      master_free_time = $realtime;
      requests_done++;
    end
  end

  // register side edges and rules

  initial begin
    forever begin
      @(negedge reg_clk);
      if (reg_checks_on) begin
        if (csr_ack !== 1'b1 && csr_rdata !== '0)
          fail("csr_rdata is not 0 while csr_ack is 0");
        if (reg_reset_held && csr_ack !== 1'b0)
          fail("csr_ack is 1 while the register block is in reset");
        if (csr_ack === 1'b1 && !master_waiting && !master_lowering)
          fail("csr_ack with no request");
      end
      @(posedge reg_clk);
      reg_cycle++;
      reg_reset_held = reg_reset_since_edge || !reg_rst_n;
      reg_reset_since_edge = !reg_rst_n;
      -> reg_tick;
    end
  end

  task automatic request_access(input logic write, input logic [15:0] address,
                                input logic [31:0] data, input logic [31:0] mask,
                                input int limit, input bit wait_done);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    request.mask = mask;
    request.limit = limit;
    request.number = requests_issued + 1;
    requests.push_back(request);
    requests_issued++;
    if (wait_done)
      wait (requests_done == requests_issued);
  endtask

  // waits

  task automatic wait_qtr(input int count);
    repeat (count) @(qtr_tick);
  endtask

  task automatic wait_until_budget_spent(input string what);
    int waited;
    waited = 0;
    while (budget > 0) begin
      @(qtr_tick);
      if (++waited > WAIT_LIMIT_QTR) begin
        fail($sformatf("%s: ingress took %0d of the beats offered", what, segment_accepted));
        return;
      end
    end
  endtask

  task automatic wait_accepted(input int count);
    int waited;
    waited = 0;
    while (segment_accepted < count) begin
      @(qtr_tick);
      if (++waited > WAIT_LIMIT_QTR) begin
        fail($sformatf("ingress stopped at beat %0d of %0d", segment_accepted, count));
        return;
      end
    end
  endtask

  task automatic wait_egress(input bit finished);
    int waited;
    waited = 0;
    while ((finished ? segment_received : segment_started) < complete_blocks()) begin
      @(qtr_tick);
      if (++waited > WAIT_LIMIT_QTR) begin
        fail($sformatf("egress %s %0d of %0d complete blocks", finished ? "finished" : "started",
                       finished ? segment_received : segment_started, complete_blocks()));
        return;
      end
    end
  endtask

  task automatic wait_received(input int count);
    int waited;
    waited = 0;
    while (segment_received < count || monitor_in_block) begin
      @(qtr_tick);
      if (++waited > WAIT_LIMIT_QTR) begin
        fail($sformatf("egress sent %0d of %0d blocks", segment_received, count));
        return;
      end
    end
  endtask

  // interpreter

  int pc = 0;

  function automatic logic [63:0] next_word();
    logic [63:0] value;
    value = script[pc];
    pc++;
    return value;
  endfunction

  task automatic print_text(input int words);
    string text;
    logic [63:0] value;
    text = "";
    for (int w = 0; w < words; w++) begin
      value = next_word();
      for (int c = 7; c >= 0; c--)
        text = {text, string'(value[8 * c +: 8])};
    end
    while (text.len() > 0 && text[text.len() - 1] == " ")
      text = text.substr(0, text.len() - 2);
    $display("check: %s", text);
  endtask

  task automatic begin_segment(input int junk, input int start, input logic [63:0] extent);
    if (monitor_in_block)
      fail("a block is still leaving when the next segment starts");
    segments++;
    abandoned_before = blocks_abandoned;
    segment_active = 1'b1;
    segment_stopped = 1'b0;
    beat_pointer = start;
    budget = 0;
    gap_percent = 0;
    segment_junk = junk;
    segment_base = int'(extent[63:32]);
    segment_available = int'(extent[31:0]);
    segment_limit = segment_available;
    segment_accepted = 0;
    segment_started = 0;
    segment_received = 0;
    sob_accept_qtr = -1;
    block3_cycle = -1;
    block6_cycle = -1;
    first_valid_qtr = -1;
    no_gap = 1'b0;
    expect_ready_high = 1'b0;
    if (segment_base + segment_available > EGRESS_ROWS / 128)
      fail("case file: segment exceeds the bench's memories");
  endtask

  task automatic end_segment(input int kind, input int count);
    int waited;
    if (kind == END_CORE_RESET) begin
      segment_limit = segment_received;
      if (monitor_in_block)
        fail("egress still valid after the core reset");
      $display("check: segment %0d cut by the core reset, %0d blocks compared, %0d abandoned",
               segments, segment_received, blocks_abandoned - abandoned_before);
      segment_active = 1'b0;
      return;
    end
    waited = 0;
    while (!ingress_closed) begin
      @(qtr_tick);
      if (++waited > WAIT_LIMIT_QTR) begin
        fail("segment end: no disable closed the ingress");
        break;
      end
    end
    if (kind == END_RUNTIME) begin
      count = complete_blocks();
      if (count > segment_available)
        fail($sformatf("segment took %0d blocks, the case holds %0d", count, segment_available));
    end else if (budget != 0) begin
      fail("case file: segment ends with beats still offered");
    end
    segment_stopped = 1'b1;
    budget = 0;
    wait_qtr(2);
    if (complete_blocks() != count)
      fail($sformatf("ingress completed %0d blocks, the model %0d", complete_blocks(), count));
    segment_limit = count;
    wait_received(count);
    $display("check: segment %0d, %0d blocks compared with the model", segments,
             segment_received);
    segment_active = 1'b0;
  endtask

  task automatic core_reset(input bit assert_reset, input int phase, input int offset_ps);
    // from an unknown start the ports are judged only once the first reset has run its course
    if (!assert_reset) begin
      core_rst_n = 1'b1;
      if (!checks_on && checks_from_cycle < 0)
        checks_from_cycle = core_cycle + 64;
      return;
    end
    do @(core_tick); while (((core_cycle - qtr_base) & 3) != phase);
    #(offset_ps / 1000.0);
    core_rst_n = 1'b0;
    core_resets++;
    core_reset_pending = 1'b1;
    core_reset_cycle = core_cycle;
    expect_ready_high = 1'b0;
    if (segment_active)
      segment_stopped = 1'b1;
    if (monitor_in_block)
      reset_in_block = 1'b1;
  endtask

  task automatic reg_reset(input bit assert_reset);
    if (!assert_reset) begin
      reg_rst_n = 1'b1;
      reg_checks_on = 1'b1;
      reg_release_cycle = reg_cycle;
      return;
    end
    reg_rst_n = 1'b0;
    reg_resets++;
    reg_reset_since_edge = 1'b1;
    expect_ready_high = 1'b0;
    if (close_at_qtr < 0 && !ingress_closed)
      close_at_qtr = qtr_count + CLOSE_DELAY_QTR;
  endtask

  task automatic move_div_sync(input int shift, input bit realign);
    longint edge_number;
    edge_number = core_cycle + 5;
    while (!is_qtr_edge(edge_number))
      edge_number++;
    suppress_edge = edge_number;
    extra_edge = edge_number + shift;
    extra_realign = realign;
    while (core_cycle <= edge_number + 4)
      @(core_tick);
    extra_realign = 1'b0;
  endtask

  // reg_clk stops low after a whole cycle, and restarts away from the core_clk edge that
  // resumed the script
  task automatic reg_clock(input bit run);
    if (!run) begin
      reg_clock_stopped = 1'b1;
      wait (reg_clock_parked);
      return;
    end
    #(1.3);
    reg_clock_stopped = 1'b0;
  endtask

  // reg_clk stops between two register accesses while the datapath runs on, and the port must
  // serve again as soon as it restarts
  bit reg_stop_done = 1'b0;

  task automatic reg_stop_in_traffic(input int beats);
    int blocks_before;
    int beats_before;
    wait (segment_active && segment_accepted >= beats);
    hold_requests = 1'b1;
    wait (requests_done == requests_taken && !master_waiting && !master_lowering);
    reg_clock(1'b0);
    if (csr_ack !== 1'b0)
      fail("csr_ack is 1 with reg_clk stopped between accesses");
    blocks_before = blocks_compared;
    beats_before = beats_accepted;
    wait_qtr(REG_STOP_QTR);
    if (blocks_compared - blocks_before < 2 || beats_accepted - beats_before < 256)
      fail($sformatf("with reg_clk stopped the datapath took %0d beats and sent %0d blocks",
                     beats_accepted - beats_before, blocks_compared - blocks_before));
    $display("check: reg_clk stopped for %0d qtr cycles in traffic: %0d beats taken, %0d blocks compared",
             REG_STOP_QTR, beats_accepted - beats_before, blocks_compared - blocks_before);
    if (csr_ack !== 1'b0)
      fail("csr_ack is 1 with reg_clk stopped between accesses");
    reg_clock(1'b1);
    hold_requests = 1'b0;

    // register port after the restart
    request_access(1'b0, ADDR_ID, txbf_pkg::BLOCK_ID, 32'hFFFF_FFFF, 3, 1'b1);
    request_access(1'b0, ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, 3, 1'b1);
    request_access(1'b0, ADDR_BLOCK, 32'h0, 32'h0, 16, 1'b1);
    $display("check: register port serves after reg_clk restarts, CTRL.enable still 1");
    reg_stop_done = 1'b1;
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [63:0] extent);
    int reads;
    logic [31:0] mask;
    mask = extent[31:0];
    reads = 0;
    forever begin
      request_access(1'b0, ADDR_STATUS, 32'h0, 32'h0, 3, 1'b1);
      if ((last_read & mask) == value)
        break;
      if (++reads > int'(extent[63:32]) / 4) begin
        fail($sformatf("STATUS stayed 0x%08x, waiting for 0x%08x under mask 0x%08x", last_read,
                       value, mask));
        break;
      end
    end
  endtask

  task automatic read_lanes();
    request_access(1'b0, ADDR_LANES, 32'h0, 32'h0, 3, 1'b1);
    lanes = int'(last_read);
    if (lanes != 3 && lanes != 4)
      fail($sformatf("LANES reads %0d, not 3 or 4", lanes));
    if (lanes != txbf_pkg::LANES)
      fail($sformatf("LANES reads %0d, the build has %0d", lanes, txbf_pkg::LANES));
    $display("check: LANES reads %0d", lanes);
  endtask

  task automatic figures();
    longint cycles;
    int latency;
    read_lanes();
    $display("FIGURE lanes %0d", lanes);
    if (block3_cycle < 0 || block6_cycle < 0 || first_valid_qtr < 0 || sob_accept_qtr < 0) begin
      fail("figures: the workload did not reach block 6");
      return;
    end
    cycles = block6_cycle - block3_cycle;
    $display("FIGURE subcarrier_cycles %0.6f", real'(cycles) / 384.0);
    latency = int'(first_valid_qtr - 1 - sob_accept_qtr);
    $display("FIGURE latency_qtr_cycles %0d", latency);
    $display("FIGURE traffic_from_ns %0d", traffic_from_ns);
    $display("FIGURE traffic_to_ns %0d", traffic_to_ns);
    if (cycles * lanes != 384 * 16)
      fail($sformatf("throughput %0d core cycles for 384 subcarriers, expected %0d", cycles,
                     384 * 16 / lanes));
    if (latency > (lanes == 4 ? 144 : 190))
      fail($sformatf("latency %0d qtr_clk cycles over the limit", latency));
  endtask

  // scan capture
  // scan_mode is 1 and scan_en 0 throughout, so every scan_clk cycle is a capture cycle and the
  // netlist's scan flip-flops take their functional inputs. The two passes drive every input 1 ns
  // after a rising edge and 1 ns after a falling edge, and must see the same cycles.

  longint scan_cycle = 0;
  event scan_tick;
  real scan_drive_ns = 1.0;
  bit scan_checks_on = 1'b0;
  bit scan_sync_on = 1'b0;
  longint scan_sync_base = 0;
  logic scan_ready_at_edge = 1'b0;
  logic scan_valid_at_edge = 1'b0;

  function automatic logic [546:0] scan_ports();
    return {ing_ready, egr_valid, csr_ack, csr_rdata, egr_data};
  endfunction

  initial begin
    logic [546:0] high_ports;
    wait (scan_capture);
    #(2.0);
    forever begin
      scan_ready_at_edge = ing_ready;
      scan_valid_at_edge = egr_valid;
      scan_clk = 1'b1;
      scan_cycle++;
      -> scan_tick;
      #(SCAN_HALF_NS - 0.1);
      high_ports = scan_ports();
      #(0.1);
      scan_clk = 1'b0;
      #(SCAN_HALF_NS - 0.1);
      if (scan_checks_on && scan_ports() !== high_ports)
        fail("a port changed in the low phase of scan_clk");
      #(0.1);
    end
  end

  // egress beats, each counted at the edge after the one that presented it
  longint scan_egress_first = -1;
  longint scan_egress_last = -1;
  int scan_egress_beats = 0;

  initial begin
    wait (scan_capture);
    forever begin
      @(scan_tick);
      if (scan_checks_on && scan_valid_at_edge === 1'b1) begin
        if (scan_egress_beats == 0)
          scan_egress_first = scan_cycle - 1;
        else if (scan_egress_last != scan_cycle - 2)
          fail($sformatf("scan: egress beat %0d came %0d cycles after the one before",
                         scan_egress_beats, scan_cycle - 1 - scan_egress_last));
        scan_egress_last = scan_cycle - 1;
        scan_egress_beats++;
      end
    end
  end

  // div_sync marks every fourth scan_clk cycle, counted from the reset release of the pass
  initial begin
    wait (scan_capture);
    forever begin
      @(scan_tick);
      #(scan_drive_ns);
      div_sync = scan_sync_on && ((scan_cycle - scan_sync_base) % 4 == 0);
    end
  end

  task automatic scan_edges(input int count);
    repeat (count) @(scan_tick);
    #(scan_drive_ns);
  endtask

  // one register access, starting at the drive time; edges counts the rising edges up to the
  // one after which csr_ack is 1
  task automatic scan_access(input logic write, input logic [15:0] address,
                             input logic [31:0] data, output logic [31:0] read_data,
                             output int edges);
    csr_addr = address;
    csr_we = write;
    csr_wdata = write ? data : 32'h0;
    csr_req = 1'b1;
    edges = 0;
    do begin
      @(scan_tick);
      #(0.5);
      edges++;
    end while (csr_ack !== 1'b1 && edges < SCAN_WAIT_LIMIT);
    read_data = csr_rdata;
    if (edges >= SCAN_WAIT_LIMIT)
      fail($sformatf("scan: no csr_ack for the %s", access_name(write, address)));
    #(scan_drive_ns - 0.5);
    csr_req = 1'b0;
    scan_edges(2);
    if (csr_ack !== 1'b0)
      fail($sformatf("scan: csr_ack stayed 1 after the %s", access_name(write, address)));
  endtask

  task automatic scan_pass(input int pass, output int ready_edges, output int block_edges,
                           output int egress_edges);
    logic [31:0] data;
    int edges;
    int reads;
    int taken;
    longint release_cycle;
    longint first_edge;
    scan_drive_ns = (pass == 0) ? 1.0 : SCAN_HALF_NS + 1.0;

    // resets assert in the high phase, where the port check does not look
    @(scan_tick);
    #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_sync_on = 1'b0;
    scan_edges(4);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_cycle = scan_cycle;
    scan_sync_base = release_cycle;
    scan_checks_on = 1'b1;

    // register block
    scan_edges(4);
    scan_access(1'b0, ADDR_ID, 32'h0, data, edges);
    if (data !== txbf_pkg::BLOCK_ID || edges != 2)
      fail($sformatf("scan: ID read 0x%08x after %0d edges, expected 0x%08x after 2", data, edges,
                     txbf_pkg::BLOCK_ID));
    reads = 0;
    do begin
      scan_access(1'b0, ADDR_STATUS, 32'h0, data, edges);
      reads++;
    end while (data[5] !== 1'b0 && reads < 40);
    if (data[5] !== 1'b0)
      fail($sformatf("scan: STATUS.core_reset still 1 after %0d reads", reads));

    // enable and alignment
    scan_access(1'b1, ADDR_CTRL, 32'h1, data, edges);
    scan_sync_on = 1'b1;
    edges = 0;
    do begin
      @(scan_tick);
      #(0.5);
      edges++;
    end while (ing_ready !== 1'b1 && edges < SCAN_WAIT_LIMIT);
    ready_edges = int'(scan_cycle - release_cycle);
    if (ing_ready !== 1'b1) begin
      fail("scan: ing_ready did not rise after the enable");
      return;
    end

    // two blocks back to back from the first cycle with ing_ready at 1
    scan_egress_beats = 0;
    scan_egress_first = -1;
    taken = 0;
    first_edge = -1;
    #(scan_drive_ns - 0.5);
    ing_valid = 1'b1;
    while (taken < SCAN_BEATS) begin
      ing_sob = (taken % 128 == 0);
      ing_eob = (taken % 128 == 127);
      ing_data = {8{16'(taken)}};
      @(scan_tick);
      if (scan_ready_at_edge !== 1'b1) begin
        fail($sformatf("scan: ing_ready fell after %0d of %0d beats", taken, SCAN_BEATS));
        break;
      end
      if (taken == 0)
        first_edge = scan_cycle;
      taken++;
      #(scan_drive_ns);
    end
    ing_valid = 1'b0;
    ing_sob = 1'b0;
    ing_eob = 1'b0;
    ing_data = '0;

    // one egress block at a fixed distance from the first beat
    do
      scan_edges(1);
    while (!(scan_egress_beats > 0 && scan_egress_last < scan_cycle - 2) &&
           scan_cycle - first_edge < SCAN_EGRESS_EDGES + 200);
    egress_edges = (scan_egress_beats > 0 && first_edge >= 0) ? int'(scan_egress_first - first_edge) : -1;
    if (scan_egress_beats == 0)
      fail("scan: no egress beat after the two blocks");
    else if (scan_egress_beats != 128 || egress_edges != SCAN_EGRESS_EDGES)
      fail($sformatf("scan: %0d egress beats from %0d edges after the first beat, expected 128 from %0d",
                     scan_egress_beats, egress_edges, SCAN_EGRESS_EDGES));

    // BLOCK crosses to the datapath and back
    scan_access(1'b0, ADDR_BLOCK, 32'h0, data, block_edges);
    if (data !== 32'd2 || block_edges > 16)
      fail($sformatf("scan: BLOCK read %0d after %0d edges, expected 2 within 16", data,
                     block_edges));
    scan_access(1'b0, ADDR_STATUS, 32'h0, data, edges);
    if ((data & 32'hE0) !== 32'hC0)
      fail($sformatf("scan: STATUS 0x%08x with the datapath running", data));
    scan_access(1'b1, ADDR_CTRL, 32'h0, data, edges);
    scan_edges(32);
    if (scan_egress_beats != 128)
      fail($sformatf("scan: %0d egress beats by the end of the pass, expected 128", scan_egress_beats));
  endtask

  // capture mode with div_sync on every fourth cycle from before the reset release, so that the
  // dividers realign while the domains are still in reset. The egress is specified for one phase
  // of the first beat against div_sync alone, so this pass checks the register block and the
  // ingress, and leaves the egress to the design's assertions.
  task automatic scan_sync_pass(input int delay, output int ready_edges, output int egress_beats);
    logic [31:0] data;
    int edges;
    int reads;
    int taken;
    longint release_cycle;
    scan_drive_ns = 1.0;

    @(scan_tick);
    #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_sync_base = scan_cycle + 1;
    scan_sync_on = 1'b1;
    scan_edges(12);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    release_cycle = scan_cycle;
    scan_checks_on = 1'b1;
    scan_egress_beats = 0;
    scan_egress_first = -1;

    // aligned and out of reset, then the enable after a delay that sets the first beat's phase
    scan_edges(4);
    reads = 0;
    do begin
      scan_access(1'b0, ADDR_STATUS, 32'h0, data, edges);
      reads++;
    end while ((data[5] !== 1'b0 || data[7] !== 1'b1) && reads < 40);
    if (data !== 32'h80)
      fail($sformatf("scan: STATUS 0x%08x after %0d reads with div_sync from the reset, expected 0x80",
                     data, reads));
    scan_edges(delay);
    scan_access(1'b1, ADDR_CTRL, 32'h1, data, edges);
    edges = 0;
    do begin
      @(scan_tick);
      #(0.5);
      edges++;
    end while (ing_ready !== 1'b1 && edges < SCAN_WAIT_LIMIT);
    ready_edges = int'(scan_cycle - release_cycle);
    if (ing_ready !== 1'b1) begin
      fail("scan: ing_ready did not rise after the enable with div_sync from the reset");
      return;
    end

    // two blocks from the first cycle with ing_ready at 1
    taken = 0;
    edges = 0;
    #(scan_drive_ns - 0.5);
    ing_valid = 1'b1;
    while (taken < SCAN_BEATS && edges < SCAN_BEATS + SCAN_WAIT_LIMIT) begin
      ing_sob = (taken % 128 == 0);
      ing_eob = (taken % 128 == 127);
      ing_data = {8{16'(taken)}};
      @(scan_tick);
      edges++;
      if (scan_ready_at_edge === 1'b1)
        taken++;
      #(scan_drive_ns);
    end
    ing_valid = 1'b0;
    ing_sob = 1'b0;
    ing_eob = 1'b0;
    ing_data = '0;
    if (taken != SCAN_BEATS)
      fail($sformatf("scan: ingress took %0d of %0d beats with div_sync from the reset", taken,
                     SCAN_BEATS));

    scan_edges(SCAN_EGRESS_EDGES);
    scan_access(1'b1, ADDR_CTRL, 32'h0, data, edges);
    scan_edges(32);
    egress_beats = scan_egress_beats;
  endtask

  task automatic scan_run();
    int ready_edges [2];
    int block_edges [2];
    int egress_edges [2];
    scan_capture = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b0;

    // the first reset settles the power-up state, so that both passes start alike
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_edges(16);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_edges(100);

    for (int pass = 0; pass < 2; pass++) begin
      scan_pass(pass, ready_edges[pass], block_edges[pass], egress_edges[pass]);
      $display("check: scan capture, inputs %0.1f ns after the edge: ing_ready after %0d edges, egress %0d edges after the first beat, BLOCK acked after %0d",
               scan_drive_ns, ready_edges[pass], egress_edges[pass], block_edges[pass]);
    end
    if (ready_edges[0] != ready_edges[1] || block_edges[0] != block_edges[1] ||
        egress_edges[0] != egress_edges[1])
      fail("scan: inputs driven in the low phase of scan_clk were taken at another edge");

    for (int delay = 0; delay < 4; delay++) begin
      int sync_ready_edges;
      int sync_egress_beats;
      scan_sync_pass(delay, sync_ready_edges, sync_egress_beats);
      $display("check: scan capture, div_sync from the reset, enable %0d edges later: ing_ready after %0d edges, %0d egress beats",
               delay, sync_ready_edges, sync_egress_beats);
    end
    scan_checks_on = 1'b0;
    scan_sync_on = 1'b0;
  endtask

  task automatic run_script();
    logic [63:0] value;
    logic [63:0] extra;
    logic [7:0] code;
    logic [23:0] a;
    logic [31:0] b;
    forever begin
      value = next_word();
      code = value[63:56];
      a = value[55:32];
      b = value[31:0];
      case (code)
        OP_END: return;
        OP_WRITE, OP_WRITE_BACKGROUND:
          request_access(1'b1, a[15:0], b, 32'h0, int'(a[23:16]), code == OP_WRITE);
        OP_READ, OP_READ_BACKGROUND: begin
          extra = next_word();
          request_access(1'b0, a[15:0], b, extra[31:0], int'(a[23:16]), code == OP_READ);
        end
        OP_REQUEST_WAIT: wait (requests_done == requests_issued);
        OP_SEGMENT: begin
          extra = next_word();
          begin_segment(int'(a), int'(b), extra);
        end
        OP_OFFER: begin
          gap_percent = int'(a);
          budget += int'(b);
          wait_until_budget_spent("offer");
        end
        OP_FLOW: begin
          gap_percent = int'(a);
          budget += int'(b);
        end
        OP_FLOW_WAIT: wait_until_budget_spent("flow");
        OP_SEGMENT_END: end_segment(int'(a), int'(b));
        OP_WAIT_QTR: wait_qtr(int'(b));
        OP_WAIT_REG: repeat (int'(b)) @(reg_tick);
        OP_WAIT_PS: #(b / 1000.0);
        OP_WAIT_EGRESS: wait_egress(a[0]);
        OP_CORE_RESET: core_reset(a[0], int'(a[9:8]), int'(b));
        OP_REG_RESET: reg_reset(a[0]);
        OP_DIV_SYNC: move_div_sync(int'($signed(a[7:0])), a[8]);
        OP_DIV_SYNC_HOLD: sync_hold = b[0];
        OP_WAIT_STATUS: begin
          extra = next_word();
          wait_status(b, extra);
        end
        OP_PRINT: print_text(int'(a));
        OP_FIGURES: figures();
        OP_NO_GAP: no_gap = a[0];
        OP_FILLER: filler_on = b[0];
        OP_LANES: read_lanes();
        OP_WAIT_ACCEPTED: wait_accepted(int'(b));
        OP_WAIT_REQUEST_SEEN: wait (request_seen == requests_issued);
        OP_QUIET: quiet_forced = b[0];
        OP_REG_CLOCK: reg_clock(b[0]);
        default: begin
          fail($sformatf("case file: unknown operation 0x%02x at word %0d", code, pc - 1));
          return;
        end
      endcase
    end
  endtask

  initial begin
    string folder;
    longint watchdog_ns;
    int reg_stop_beats;
    if ($value$plusargs("test=%s", test_name))
      ;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 300000;
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '1;
    for (int i = 0; i < INGRESS_BEATS; i++)
      ingress[i] = '0;
    for (int i = 0; i < EGRESS_ROWS; i++)
      egress[i] = '0;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: the run passed %0d ns", watchdog_ns));
        $finish;
      end
    join_none
    if (test_name == "scan") begin
      scan_run();
    end else begin
      folder = {"tests/cases/", test_name, "/"};
      $readmemh({folder, "script.hex"}, script);
      $readmemh({folder, "ingress.hex"}, ingress);
      $readmemh({folder, "egress.hex"}, egress);
      if (script[0][63:56] !== OP_BEGIN || script[0][47:32] !== MAGIC) begin
        fail($sformatf("cannot read %sscript.hex", folder));
        $finish;
      end
      pc = 1;
      if ($value$plusargs("reg_stop_beats=%d", reg_stop_beats))
        fork
          reg_stop_in_traffic(reg_stop_beats);
        join_none
      run_script();
      if (requests_done != requests_issued)
        fail("register requests still open at the end");
      if (segment_active)
        fail("case file: a segment is still open at the end");
      if (reg_stop_beats > 0 && !reg_stop_done)
        fail("the run ended before reg_clk was stopped and restarted in traffic");
      $display("check: %0d blocks compared, %0d abandoned, %0d beats accepted, %0d register accesses",
               blocks_compared, blocks_abandoned, beats_accepted, requests_done);
      $display("check: %0d core resets, %0d register resets, %0d core cycles", core_resets,
               reg_resets, core_cycle);
      $display("check: csr_ack after %0d to %0d reg_clk edges in the register block, %0d to %0d across",
               fast_ack_least, fast_ack_most, slow_ack_least, slow_ack_most);
    end
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
