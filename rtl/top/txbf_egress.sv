module txbf_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   guard_lower_level,
  input  logic [6:0]   guard_upper_level,
  input  logic [1:0]   blocks_written,
  input  logic [511:0] read_data,
  output logic         read_valid,
  output logic [7:0]   read_address,
  output logic [1:0]   blocks_read,
  output logic         active,
  output logic [6:0]   bin,
  output logic         busy,
  output logic         egr_valid,
  output logic [511:0] egr_data
);

  logic [13:0] guard_sample;
  logic [13:0] guard_previous;
  logic [13:0] guard_stable;
  logic [5:0]  guard_lower;
  logic [5:0]  guard_upper;
  logic        block_end;
  logic        pending;
  logic        block_next;
  logic        active_next;
  logic [6:0]  bin_next;
  logic [1:0]  blocks_read_next;
  logic [5:0]  guard_lower_next;
  logic [5:0]  guard_upper_next;
  logic        null_next;
  logic        null_bin;
  logic        read_stage_valid;
  logic        read_stage_null;

  // GUARD from the register block, taken when two samples agree
  txbf_sync #(
    .WIDTH (14)
  ) u_guard_sync (
    .clk (clk),
    .d   ({guard_upper_level, guard_lower_level}),
    .q   (guard_sample)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_previous <= 14'd0;
      guard_stable <= 14'd0;
    end else begin
      guard_previous <= guard_sample;
      if (guard_sample == guard_previous) begin
        guard_stable <= guard_sample;
      end
    end
  end

  // bin counter
  assign block_end = active && (bin == 7'd127);
  assign pending = (blocks_written != (blocks_read + {1'b0, block_end}));
  assign block_next = !active || block_end;
  assign active_next = block_next ? pending : 1'b1;
  assign bin_next = block_next ? 7'd0 : bin + 7'd1;
  assign blocks_read_next = blocks_read + {1'b0, block_end};

  // GUARD is sampled at the start of each block, fields above 63 taken as 63
  assign guard_lower_next = block_next ? (guard_stable[6] ? 6'd63 : guard_stable[5:0]) : guard_lower;
  assign guard_upper_next = block_next ? (guard_stable[13] ? 6'd63 : guard_stable[12:7]) : guard_upper;
  assign null_next = (bin_next == 7'd0) || ((bin_next >= (7'd64 - {1'b0, guard_upper_next})) && (bin_next < (7'd64 + {1'b0, guard_lower_next})));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bin <= 7'd0;
      blocks_read <= 2'd0;
      guard_lower <= 6'd0;
      guard_upper <= 6'd0;
      null_bin <= 1'b1;
      read_valid <= 1'b0;
      read_address <= 8'd0;
    end else begin
      active <= active_next;
      bin <= bin_next;
      blocks_read <= blocks_read_next;
      guard_lower <= guard_lower_next;
      guard_upper <= guard_upper_next;
      null_bin <= null_next;
      read_valid <= active_next && !null_next;
      read_address <= {blocks_read_next[0], !bin_next[6], bin_next[5:0]};
    end
  end

  // read, capture, present
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      read_stage_null <= 1'b0;
      egr_valid <= 1'b0;
    end else begin
      read_stage_valid <= active;
      read_stage_null <= null_bin;
      egr_valid <= read_stage_valid;
    end
  end

  // The data registers take no reset: the top gates egr_data with egr_valid at
  // the port, and read_stage_valid, reset to 0, clears them at the next edge.
  always_ff @(posedge clk) begin
    egr_data <= (read_stage_valid && !read_stage_null) ? read_data : 512'd0;
  end

  assign busy = active || read_stage_valid || egr_valid;

endmodule
