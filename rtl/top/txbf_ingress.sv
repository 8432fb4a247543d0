module txbf_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable_level,
  input  logic         phase_agrees,
  input  logic         port_open,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic         ing_sob,
  input  logic         ing_eob,
  input  logic [127:0] ing_data,
  input  logic         loading,
  input  logic [1:0]   blocks_read,
  input  logic         egress_active,
  input  logic [6:0]   egress_bin,
  input  logic         egress_busy,
  input  logic         status_clear,
  output logic         beam_valid,
  output logic         beam_first,
  output logic [127:0] beam_data,
  output logic         prefetch_start,
  output logic [5:0]   prefetch_block,
  output logic         block_start,
  output logic [5:0]   block_count,
  output logic         datapath_idle,
  output logic         running,
  output logic         framing_error
);

  typedef enum logic [1:0] {
    IDLE,
    FETCH,
    RUN,
    DRAIN
  } state_t;

  localparam int FLUSH_CYCLES = txbf_pkg::BEAM_LATENCY / 4 + 4;

  state_t     state;
  state_t     state_next;
  logic       enable;
  logic       armed;
  logic       phase_ready;
  logic       start;
  logic       ready;
  logic       accept;
  logic       take;
  logic       synced;
  logic [6:0] subcarrier;
  logic [6:0] subcarrier_after;
  logic [1:0] blocks_complete;
  logic [1:0] blocks_after;
  logic [1:0] blocks_owed;
  logic [6:0] bin_after;
  logic       interlock;
  logic       cadence_stop;
  logic       check;
  logic       check_first;
  logic       check_last;
  logic       marker_sob;
  logic       marker_eob;
  logic [4:0] flush_count;

  txbf_sync u_enable_sync (
    .clk (clk),
    .d   (enable_level),
    .q   (enable)
  );

  // the port closes at once on a core reset, before the domain reset arrives.
  assign ing_ready = ready && port_open;
  assign accept = ing_valid && ing_ready;
  assign take = accept && (synced || ing_sob);
  assign start = (state == IDLE) && enable && armed && phase_ready;
  assign block_start = take && (subcarrier == 7'd0);
  assign prefetch_start = start || (take && (subcarrier == 7'd64));
  assign prefetch_block = start ? 6'd0 : block_count;

  // datapath state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = FETCH;
        end
      end
      FETCH: begin
        if (!enable) begin
          state_next = DRAIN;
        end else if (!loading) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (!enable) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if ((blocks_complete == blocks_read) && !egress_busy && (flush_count == 5'd0)) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      datapath_idle <= 1'b1;
      running <= 1'b0;
      armed <= 1'b0;
      phase_ready <= 1'b0;
    end else begin
      state <= state_next;
      phase_ready <= phase_agrees;
      datapath_idle <= (state_next == IDLE);
      running <= (state_next == FETCH) || (state_next == RUN);
      armed <= armed || !enable;
    end
  end

  // subcarrier and block counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subcarrier <= 7'd0;
      synced <= 1'b0;
      block_count <= 6'd0;
      blocks_complete <= 2'd0;
    end else begin
      if (start) begin
        subcarrier <= 7'd0;
        synced <= 1'b0;
        block_count <= 6'd0;
      end else begin
        if (take) begin
          subcarrier <= subcarrier + 7'd1;
          synced <= 1'b1;
        end
        if (block_start) begin
          block_count <= block_count + 6'd1;
        end
      end
      if (take && (subcarrier == 7'd127)) begin
        blocks_complete <= blocks_complete + 2'd1;
      end
    end
  end

  // ready for the next cycle
  // the interlock compares the egress position of the block two ahead in the
  // same bank with the bin of the next subcarrier.
  assign subcarrier_after = take ? subcarrier + 7'd1 : subcarrier;
  assign blocks_after = blocks_complete + {1'b0, take && (subcarrier == 7'd127)};
  assign blocks_owed = blocks_after - blocks_read;
  assign bin_after = {!subcarrier_after[6], subcarrier_after[5:0]};
  assign interlock = blocks_owed[1] && (blocks_owed[0] || !egress_active || (egress_bin <= bin_after));

  if (txbf_pkg::LANES == 3) begin : g_cadence
    logic [1:0] cadence;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cadence <= 2'd0;
      end else if (start) begin
        cadence <= 2'd0;
      end else begin
        cadence <= cadence + 2'd1;
      end
    end

    assign cadence_stop = !start && (cadence == 2'd2);
  end else begin : g_no_cadence
    assign cadence_stop = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (state_next == RUN) && !interlock && !cadence_stop;
    end
  end

  // partition feed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beam_valid <= 1'b0;
      beam_first <= 1'b0;
    end else begin
      beam_valid <= take;
      beam_first <= block_start;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beam_data <= ing_data;
    end
  end

  // the drain also waits for the partial block to leave the partitions, so
  // that no beat is in flight when the dividers may realign.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_count <= 5'd0;
    end else if (beam_valid) begin
      flush_count <= 5'(FLUSH_CYCLES);
    end else if (flush_count != 5'd0) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  // marker checks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
    end else begin
      check <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      check_first <= (subcarrier == 7'd0);
      check_last <= (subcarrier == 7'd127);
      marker_sob <= ing_sob;
      marker_eob <= ing_eob;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (check && ((marker_sob != check_first) || (marker_eob != check_last))) begin
      framing_error <= 1'b1;
    end else if (status_clear) begin
      framing_error <= 1'b0;
    end
  end

endmodule
