module txbf (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         div_sync,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic         ing_sob,
  input  logic         ing_eob,
  input  logic [127:0] ing_data,
  output logic         egr_valid,
  output logic [511:0] egr_data,
  input  logic         csr_req,
  input  logic         csr_we,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [37:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [37:0]  scan_out
);

  logic         clk_core;
  logic         clk_half;
  logic         clk_qtr;
  logic         clk_reg;
  logic         domain_rst_n;
  logic         egress_rst_n;
  logic         register_rst_n;
  logic         port_rst_n;
  logic         core_reset_n;
  logic [1:0]   div_phase;
  logic         aligned;
  logic         phase_agrees;
  logic         sync_error;
  logic         datapath_idle;
  logic         running;
  logic         framing_error;
  logic         status_clear;
  logic         enable;
  logic [6:0]   guard_lower;
  logic [6:0]   guard_upper;
  logic         command_request;
  logic         command_table_read;
  logic         command_table_write;
  logic         command_block_read;
  logic         command_swap;
  logic         command_clear;
  logic [7:0]   command_entry;
  logic         command_high;
  logic [63:0]  command_data;
  logic         command_ack;
  logic [31:0]  command_rdata;
  logic         beam_valid;
  logic         beam_first;
  logic [127:0] beam_data;
  logic         prefetch_start;
  logic [5:0]   prefetch_block;
  logic         block_start;
  logic [5:0]   block_count;
  logic         loading;
  logic [255:0] coefficients;
  logic         active;
  logic         swap_pending;
  // the four partitions run in lockstep, so only u_beam0's flags are used
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]   beam_out_valid;
  logic [3:0]   beam_out_first;
  // verilator lint_on UNUSEDSIGNAL
  logic [255:0] beam_out_data [4];
  logic         combined_valid;
  logic         combined_first;
  logic [255:0] combined_data;
  logic [511:0] scatter_data;
  logic [1:0]   blocks_written;
  logic [1:0]   blocks_read;
  logic         read_valid;
  logic [7:0]   read_address;
  logic         egress_active;
  logic [6:0]   egress_bin;
  logic         egress_busy;
  logic         egress_valid;
  logic [511:0] egress_data;

  txbf_clkrst u_clkrst (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .div_sync         (div_sync),
    .datapath_idle    (datapath_idle),
    .sync_error_clear (status_clear),
    .clk_core         (clk_core),
    .clk_half         (clk_half),
    .clk_qtr          (clk_qtr),
    .clk_reg          (clk_reg),
    .domain_rst_n     (domain_rst_n),
    .egress_rst_n     (egress_rst_n),
    .register_rst_n   (register_rst_n),
    .port_rst_n       (port_rst_n),
    .core_reset_n     (core_reset_n),
    .div_phase        (div_phase),
    .aligned          (aligned),
    .phase_agrees     (phase_agrees),
    .sync_error       (sync_error)
  );

  txbf_regs u_regs (
    .clk                 (clk_reg),
    .rst_n               (register_rst_n),
    .csr_req             (csr_req),
    .csr_we              (csr_we),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_ack             (csr_ack),
    .csr_rdata           (csr_rdata),
    .core_reset_n        (core_reset_n),
    .active              (active),
    .swap_pending        (swap_pending),
    .framing_error       (framing_error),
    .sync_error          (sync_error),
    .running             (running),
    .aligned             (aligned),
    .enable              (enable),
    .guard_lower         (guard_lower),
    .guard_upper         (guard_upper),
    .command_request     (command_request),
    .command_table_read  (command_table_read),
    .command_table_write (command_table_write),
    .command_block_read  (command_block_read),
    .command_swap        (command_swap),
    .command_clear       (command_clear),
    .command_entry       (command_entry),
    .command_high        (command_high),
    .command_data        (command_data),
    .command_ack         (command_ack),
    .command_rdata       (command_rdata)
  );

  txbf_ingress u_ingress (
    .clk            (clk_qtr),
    .rst_n          (domain_rst_n),
    .enable_level   (enable),
    .phase_agrees   (phase_agrees),
    .ing_valid      (ing_valid),
    .port_open      (port_rst_n),
    .ing_ready      (ing_ready),
    .ing_sob        (ing_sob),
    .ing_eob        (ing_eob),
    .ing_data       (ing_data),
    .loading        (loading),
    .blocks_read    (blocks_read),
    .egress_active  (egress_active),
    .egress_bin     (egress_bin),
    .egress_busy    (egress_busy),
    .status_clear   (status_clear),
    .beam_valid     (beam_valid),
    .beam_first     (beam_first),
    .beam_data      (beam_data),
    .prefetch_start (prefetch_start),
    .prefetch_block (prefetch_block),
    .block_start    (block_start),
    .block_count    (block_count),
    .datapath_idle  (datapath_idle),
    .running        (running),
    .framing_error  (framing_error)
  );

  txbf_slope_tables u_tables (
    .clk                 (clk_qtr),
    .rst_n               (domain_rst_n),
    .datapath_idle       (datapath_idle),
    .prefetch_start      (prefetch_start),
    .prefetch_block      (prefetch_block),
    .block_start         (block_start),
    .block_count         (block_count),
    .loading             (loading),
    .coefficients        (coefficients),
    .active              (active),
    .swap_pending        (swap_pending),
    .status_clear        (status_clear),
    .command_request     (command_request),
    .command_table_read  (command_table_read),
    .command_table_write (command_table_write),
    .command_block_read  (command_block_read),
    .command_swap        (command_swap),
    .command_clear       (command_clear),
    .command_entry       (command_entry),
    .command_high        (command_high),
    .command_data        (command_data),
    .command_ack         (command_ack),
    .command_rdata       (command_rdata)
  );

  // beam partitions
  txbf_beam u_beam0 (
    .core_clk  (clk_core),
    .half_clk  (clk_half),
    .qtr_clk   (clk_qtr),
    .rst_n     (domain_rst_n),
    .div_phase (div_phase),
    .in_valid  (beam_valid),
    .in_sob    (beam_first),
    .in_data   (beam_data[31:0]),
    .in_step   (coefficients[23:0]),
    .in_slope  (coefficients[47:24]),
    .in_gain   (coefficients[63:48]),
    .out_valid (beam_out_valid[0]),
    .out_first (beam_out_first[0]),
    .out_data  (beam_out_data[0]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[13:6]),
    .scan_out  (scan_out[13:6])
  );

  txbf_beam u_beam1 (
    .core_clk  (clk_core),
    .half_clk  (clk_half),
    .qtr_clk   (clk_qtr),
    .rst_n     (domain_rst_n),
    .div_phase (div_phase),
    .in_valid  (beam_valid),
    .in_sob    (beam_first),
    .in_data   (beam_data[63:32]),
    .in_step   (coefficients[87:64]),
    .in_slope  (coefficients[111:88]),
    .in_gain   (coefficients[127:112]),
    .out_valid (beam_out_valid[1]),
    .out_first (beam_out_first[1]),
    .out_data  (beam_out_data[1]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[21:14]),
    .scan_out  (scan_out[21:14])
  );

  txbf_beam u_beam2 (
    .core_clk  (clk_core),
    .half_clk  (clk_half),
    .qtr_clk   (clk_qtr),
    .rst_n     (domain_rst_n),
    .div_phase (div_phase),
    .in_valid  (beam_valid),
    .in_sob    (beam_first),
    .in_data   (beam_data[95:64]),
    .in_step   (coefficients[151:128]),
    .in_slope  (coefficients[175:152]),
    .in_gain   (coefficients[191:176]),
    .out_valid (beam_out_valid[2]),
    .out_first (beam_out_first[2]),
    .out_data  (beam_out_data[2]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[29:22]),
    .scan_out  (scan_out[29:22])
  );

  txbf_beam u_beam3 (
    .core_clk  (clk_core),
    .half_clk  (clk_half),
    .qtr_clk   (clk_qtr),
    .rst_n     (domain_rst_n),
    .div_phase (div_phase),
    .in_valid  (beam_valid),
    .in_sob    (beam_first),
    .in_data   (beam_data[127:96]),
    .in_step   (coefficients[215:192]),
    .in_slope  (coefficients[239:216]),
    .in_gain   (coefficients[255:240]),
    .out_valid (beam_out_valid[3]),
    .out_first (beam_out_first[3]),
    .out_data  (beam_out_data[3]),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in[37:30]),
    .scan_out  (scan_out[37:30])
  );

  txbf_combine u_combine (
    .clk        (clk_half),
    .rst_n      (domain_rst_n),
    .beat_valid (beam_out_valid[0]),
    .beat_first (beam_out_first[0]),
    .beam0_data (beam_out_data[0]),
    .beam1_data (beam_out_data[1]),
    .beam2_data (beam_out_data[2]),
    .beam3_data (beam_out_data[3]),
    .out_valid  (combined_valid),
    .out_first  (combined_first),
    .out_data   (combined_data)
  );

  txbf_scatter u_scatter (
    .clk            (clk_half),
    .rst_n          (domain_rst_n),
    .scan_mode      (scan_mode),
    .beat_valid     (combined_valid),
    .beat_first     (combined_first),
    .beat_data      (combined_data),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .read_data      (scatter_data),
    .blocks_written (blocks_written),
    .blocks_read    (blocks_read),
    .egress_active  (egress_active),
    .egress_bin     (egress_bin)
  );

  txbf_egress u_egress (
    .clk               (clk_qtr),
    .rst_n             (egress_rst_n),
    .guard_lower_level (guard_lower),
    .guard_upper_level (guard_upper),
    .blocks_written    (blocks_written),
    .read_data         (scatter_data),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .blocks_read       (blocks_read),
    .active            (egress_active),
    .bin               (egress_bin),
    .busy              (egress_busy),
    .egr_valid         (egress_valid),
    .egr_data          (egress_data)
  );

  // egress port, closed from the assertion of core_rst_n
  assign egr_valid = egress_valid && port_rst_n;
  // egr_data is 0 in every cycle in which egr_valid is 0, whatever the egress's
  // data registers hold, which have no reset
  assign egr_data = egr_valid ? egress_data : 512'd0;

  // the top's own chains are stitched by the flow.
  assign scan_out[5:0] = 6'd0;

endmodule
