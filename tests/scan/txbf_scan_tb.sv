`timescale 1ns/1ps

module txbf_scan_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 38;
`else
  localparam int PORTS = 8;
`endif

  localparam real PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

`ifdef SCAN_TOP
  txbf dut (
    .core_clk   (1'b0),
    .reg_clk    (1'b0),
    .scan_clk   (scan_clk),
    .core_rst_n (1'b0),
    .reg_rst_n  (1'b0),
    .div_sync   (1'b0),
    .ing_valid  (1'b0),
    .ing_ready  (),
    .ing_sob    (1'b0),
    .ing_eob    (1'b0),
    .ing_data   (128'd0),
    .egr_valid  (),
    .egr_data   (),
    .csr_req    (1'b0),
    .csr_we     (1'b0),
    .csr_addr   (16'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (),
    .csr_rdata  (),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // in shift mode the top's clock muxes put scan_clk on all three clocks
  txbf_beam dut (
    .core_clk  (scan_clk),
    .half_clk  (scan_clk),
    .qtr_clk   (scan_clk),
    .rst_n     (1'b0),
    .div_phase (2'd0),
    .in_valid  (1'b0),
    .in_sob    (1'b0),
    .in_data   (32'd0),
    .in_step   (24'd0),
    .in_slope  (24'd0),
    .in_gain   (16'd0),
    .out_valid (),
    .out_first (),
    .out_data  (),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // pattern
  // Each line of the trace holds the inputs for the next rising edge and the
  // outputs sampled before it.
  int cycles;
  int trace;
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] next_state(input logic [63:0] value);
    logic [63:0] mixed;
    mixed = value ^ (value << 13);
    mixed = mixed ^ (mixed >> 7);
    return mixed ^ (mixed << 17);
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", path))
      $fatal(1, "scan: +cycles and +trace are needed");
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "scan: cannot write %s", path);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 2.0);
      scan_clk = 1'b0;
      state = next_state(state);
      scan_in = state[PORTS-1:0];
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      #(PERIOD / 2.0);
      scan_clk = 1'b1;
    end
    $fclose(trace);
    $display("scan: %0d cycles shifted", cycles);
    $finish;
  end

endmodule
