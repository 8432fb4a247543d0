module txbf_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  input  logic        core_reset_n,
  input  logic        active,
  input  logic        swap_pending,
  input  logic        framing_error,
  input  logic        sync_error,
  input  logic        running,
  input  logic        aligned,
  output logic        enable,
  output logic [6:0]  guard_lower,
  output logic [6:0]  guard_upper,
  output logic        command_request,
  output logic        command_table_read,
  output logic        command_table_write,
  output logic        command_block_read,
  output logic        command_swap,
  output logic        command_clear,
  output logic [7:0]  command_entry,
  output logic        command_high,
  output logic [63:0] command_data,
  input  logic        command_ack,
  input  logic [31:0] command_rdata
);

  logic [6:0]  status_sync;
  logic        ack_sync;
  logic        core_in_reset;
  logic        serving;
  logic        waiting;
  logic        ack;
  logic [31:0] rdata;
  logic        access_error;
  logic [31:0] hold_low;
  logic        start;
  logic        at_id;
  logic        at_lanes;
  logic        at_ctrl;
  logic        at_status;
  logic        at_guard;
  logic        at_block;
  logic        at_table;
  logic        ctrl_command;
  logic        to_datapath;
  logic [31:0] local_rdata;
  logic        request;

  // synchronizers from the core domains
  txbf_sync #(
    .WIDTH (7)
  ) u_status_sync (
    .clk (clk),
    .d   ({core_reset_n, aligned, running, sync_error, framing_error, swap_pending, active}),
    .q   (status_sync)
  );

  txbf_sync u_ack_sync (
    .clk (clk),
    .d   (command_ack),
    .q   (ack_sync)
  );

  assign core_in_reset = !status_sync[6];

  // address decode
  assign at_id = (csr_addr == 16'h0000);
  assign at_lanes = (csr_addr == 16'h0004);
  assign at_ctrl = (csr_addr == 16'h0008);
  assign at_status = (csr_addr == 16'h000C);
  assign at_guard = (csr_addr == 16'h0010);
  assign at_block = (csr_addr == 16'h0014);
  assign at_table = (csr_addr[15:11] == 5'b00010) && (csr_addr[1:0] == 2'b00);
  assign ctrl_command = at_ctrl && csr_we && (csr_wdata[1] || csr_wdata[2]);
  assign to_datapath = (at_table && (!csr_we || csr_addr[2])) || (at_block && !csr_we) || ctrl_command;

  always_comb begin
    local_rdata = 32'd0;
    if (!csr_we) begin
      if (at_id) begin
        local_rdata = txbf_pkg::BLOCK_ID;
      end else if (at_lanes) begin
        local_rdata = 32'(txbf_pkg::LANES);
      end else if (at_ctrl) begin
        local_rdata = {31'd0, enable};
      end else if (at_status) begin
        local_rdata = {24'd0, status_sync[5], status_sync[4], core_in_reset, access_error, status_sync[3:0]};
      end else if (at_guard) begin
        local_rdata = {17'd0, guard_upper, 1'b0, guard_lower};
      end
    end
  end

  // four-phase port
  assign start = csr_req && !serving && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serving <= 1'b0;
      waiting <= 1'b0;
      ack <= 1'b0;
      rdata <= 32'd0;
      request <= 1'b0;
      access_error <= 1'b0;
      enable <= 1'b0;
      guard_lower <= 7'd0;
      guard_upper <= 7'd0;
      hold_low <= 32'd0;
    end else begin
      if (start) begin
        serving <= 1'b1;
      end

      if (ack && !csr_req) begin
        ack <= 1'b0;
        rdata <= 32'd0;
      end

      // register block access, or the start of a datapath access
      if (serving && !waiting) begin
        if (at_ctrl && csr_we) begin
          enable <= csr_wdata[0];
          if (csr_wdata[2]) begin
            access_error <= 1'b0;
          end
        end
        if (at_guard && csr_we) begin
          guard_lower <= csr_wdata[6:0];
          guard_upper <= csr_wdata[14:8];
        end
        if (at_table && csr_we && !csr_addr[2]) begin
          hold_low <= csr_wdata;
        end
        if (!to_datapath) begin
          ack <= 1'b1;
          rdata <= local_rdata;
          serving <= 1'b0;
        end else if (core_in_reset) begin
          ack <= 1'b1;
          rdata <= 32'd0;
          access_error <= 1'b1;
          serving <= 1'b0;
        end else if (!ack_sync) begin
          request <= 1'b1;
          waiting <= 1'b1;
        end
      end

      // datapath access
      if (waiting) begin
        if (ack_sync) begin
          ack <= 1'b1;
          rdata <= csr_we ? 32'd0 : command_rdata;
          request <= 1'b0;
          waiting <= 1'b0;
          serving <= 1'b0;
        end else if (core_in_reset) begin
          ack <= 1'b1;
          rdata <= 32'd0;
          access_error <= 1'b1;
          request <= 1'b0;
          waiting <= 1'b0;
          serving <= 1'b0;
        end
      end

      if (core_in_reset) begin
        enable <= 1'b0;
      end
    end
  end

  // command fields, held while the request is high
  always_ff @(posedge clk) begin
    if (serving && !waiting && !request) begin
      command_table_read <= at_table && !csr_we;
      command_table_write <= at_table && csr_we;
      command_block_read <= at_block;
      command_swap <= at_ctrl && csr_wdata[1];
      command_clear <= at_ctrl && csr_wdata[2];
      command_entry <= csr_addr[10:3];
      command_high <= csr_addr[2];
      command_data <= {csr_wdata, hold_low};
    end
  end

  // the request register takes its reset only at reg_clk edges, and the
  // datapath may leave reset before reg_clk runs, so the block's reset,
  // asserted at once through its synchronizer, holds the request at 0.
  assign command_request = request && rst_n;

  assign csr_ack = ack && rst_n;
  assign csr_rdata = rst_n ? rdata : 32'd0;

endmodule
