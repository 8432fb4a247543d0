module txbf_slope_tables (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         datapath_idle,
  input  logic         prefetch_start,
  input  logic [5:0]   prefetch_block,
  input  logic         block_start,
  input  logic [5:0]   block_count,
  output logic         loading,
  output logic [255:0] coefficients,
  output logic         active,
  output logic         swap_pending,
  output logic         status_clear,
  input  logic         command_request,
  input  logic         command_table_read,
  input  logic         command_table_write,
  input  logic         command_block_read,
  input  logic         command_swap,
  input  logic         command_clear,
  input  logic [7:0]   command_entry,
  input  logic         command_high,
  input  logic [63:0]  command_data,
  output logic         command_ack,
  output logic [31:0]  command_rdata
);

  logic         request;
  logic         capture;
  logic         execute;
  logic         busy;
  logic         exec_table_read;
  logic         exec_table_write;
  logic         exec_block_read;
  logic         exec_swap;
  logic         exec_clear;
  logic [7:0]   exec_entry;
  logic         exec_high;
  logic [63:0]  exec_data;
  logic         exec_table;
  logic [1:0]   read_stage;
  logic [1:0]   read_table;
  logic         read_high;
  logic         take_pending;
  logic         swap_now;
  logic         prefetch_read;
  logic [1:0]   prefetch_beam;
  logic [5:0]   prefetch_address;
  logic [1:0]   capture_valid;
  logic [1:0]   capture_table;
  logic [1:0]   capture_beam [2];
  logic [255:0] next_coefficients;
  logic [63:0]  table_data [2];

  // command capture
  txbf_sync u_request_sync (
    .clk (clk),
    .d   (command_request),
    .q   (request)
  );

  assign capture = request && !busy && !command_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      execute <= 1'b0;
    end else begin
      execute <= capture;
      if (capture) begin
        busy <= 1'b1;
      end else if (command_ack && !request) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      exec_table_read <= command_table_read;
      exec_table_write <= command_table_write;
      exec_block_read <= command_block_read;
      exec_swap <= command_swap;
      exec_clear <= command_clear;
      exec_entry <= command_entry;
      exec_high <= command_high;
      exec_data <= command_data;
    end
  end

  // table commands use the shadow table, the one the prefetch does not read.
  assign exec_table = !active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= 2'b00;
    end else begin
      read_stage <= {read_stage[0], execute && exec_table_read};
    end
  end

  always_ff @(posedge clk) begin
    read_table <= {read_table[0], exec_table};
    if (execute) begin
      read_high <= exec_high;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_ack <= 1'b0;
      command_rdata <= 32'd0;
    end else if (command_ack && !request) begin
      command_ack <= 1'b0;
      command_rdata <= 32'd0;
    end else if (read_stage[1]) begin
      command_ack <= 1'b1;
      command_rdata <= read_high ? table_data[read_table[1]][63:32] : table_data[read_table[1]][31:0];
    end else if (execute && exec_block_read) begin
      command_ack <= 1'b1;
      command_rdata <= {26'd0, block_count};
    end else if (execute && !exec_table_read) begin
      command_ack <= 1'b1;
    end
  end

  assign status_clear = execute && exec_clear;

  // active table and swap
  assign take_pending = swap_pending && (datapath_idle || prefetch_start);
  assign swap_now = execute && exec_swap && datapath_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (take_pending || swap_now) begin
        active <= !active;
      end
      if (execute && exec_swap && !datapath_idle) begin
        swap_pending <= 1'b1;
      end else if (take_pending) begin
        swap_pending <= 1'b0;
      end
    end
  end

  // prefetch of the next block's four entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_read <= 1'b0;
      prefetch_beam <= 2'd0;
      capture_valid <= 2'b00;
    end else begin
      if (prefetch_start) begin
        prefetch_read <= 1'b1;
        prefetch_beam <= 2'd0;
      end else if (prefetch_read) begin
        prefetch_read <= (prefetch_beam != 2'd3);
        prefetch_beam <= prefetch_beam + 2'd1;
      end
      capture_valid <= {capture_valid[0], prefetch_read};
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_start) begin
      prefetch_address <= prefetch_block;
    end
  end

  always_ff @(posedge clk) begin
    capture_table <= {capture_table[0], active};
    capture_beam[0] <= prefetch_beam;
    capture_beam[1] <= capture_beam[0];
  end

  assign loading = prefetch_read || (capture_valid != 2'b00);

  always_ff @(posedge clk) begin
    for (int beam = 0; beam < 4; beam++) begin
      if (capture_valid[1] && capture_beam[1] == 2'(beam)) begin
        next_coefficients[64*beam +: 64] <= capture_table[1] ? table_data[1] : table_data[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      coefficients <= next_coefficients;
    end
  end

  // tables
  for (genvar t = 0; t < 2; t++) begin : g_table
    logic prefetch_here;
    logic command_here;
    // verilator lint_off UNUSEDSIGNAL
    logic write_strobe;
    // verilator lint_on UNUSEDSIGNAL

    assign prefetch_here = prefetch_read && (active == 1'(t));
    assign command_here = execute && (exec_table == 1'(t));

    txbf_sram_256x64 u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_mode     (1'b0),
      .write_slot    (command_here && exec_table_write),
      .write_valid   (command_here && exec_table_write),
      .write_address (exec_entry),
      .write_data    (exec_data),
      .read_valid    (prefetch_here || (command_here && exec_table_read)),
      .read_address  (prefetch_here ? {prefetch_address, prefetch_beam} : exec_entry),
      .read_data     (table_data[t]),
      .write_strobe  (write_strobe)
    );
  end

endmodule
