module txbf_clkrst (
  input  logic       core_clk,
  input  logic       reg_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       core_rst_n,
  input  logic       reg_rst_n,
  input  logic       div_sync,
  input  logic       datapath_idle,
  input  logic       sync_error_clear,
  output logic       clk_core,
  output logic       clk_half,
  output logic       clk_qtr,
  output logic       clk_reg,
  output logic       domain_rst_n,
  output logic       egress_rst_n,
  output logic       register_rst_n,
  output logic       port_rst_n,
  output logic       core_reset_n,
  output logic [1:0] div_phase,
  output logic       aligned,
  output logic       phase_agrees,
  output logic       sync_error
);

  logic        half_divided;
  logic        qtr_divided;
  logic        request_raw_n;
  logic        request_n;
  logic        request;
  logic [15:0] request_history;
  logic        sequence_busy;
  logic [5:0]  release_count;
  logic        sequencer_rst_n;
  logic        park;
  logic [1:0]  phase;
  logic [1:0]  phase_next;
  logic [1:0]  reference;
  logic        sync_seen;
  logic        sync_pulse;
  logic        hold;
  logic        phase_one;

  // clock muxes
  txbf_clkmux u_core_mux (
    .a      (core_clk),
    .b      (scan_clk),
    .select (scan_mode),
    .out    (clk_core)
  );

  txbf_clkmux u_half_mux (
    .a      (half_divided),
    .b      (scan_clk),
    .select (scan_mode),
    .out    (clk_half)
  );

  txbf_clkmux u_qtr_mux (
    .a      (qtr_divided),
    .b      (scan_clk),
    .select (scan_mode),
    .out    (clk_qtr)
  );

  txbf_clkmux u_reg_mux (
    .a      (reg_clk),
    .b      (scan_clk),
    .select (scan_mode),
    .out    (clk_reg)
  );

  // reset request
  txbf_rst_sync u_core_rst_sync (
    .clk         (clk_core),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (request_raw_n)
  );

  txbf_sync u_core_request_sync (
    .clk (clk_core),
    .d   (request_raw_n),
    .q   (request_n)
  );

  txbf_rst_sync u_reg_rst_sync (
    .clk         (clk_reg),
    .async_rst_n (reg_rst_n),
    .sync_rst_n  (register_rst_n)
  );

  // the qtr_clk ports close as soon as core_rst_n falls. The domain reset
  // reaches their registers only at a later qtr_clk edge.
  txbf_rst_sync u_port_rst_sync (
    .clk         (clk_qtr),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (port_rst_n)
  );

  assign request = !request_n;

  // sequencer
  // the history register holds the request of the last 16 cycles. The
  // sequence runs while any of its bits is 1, so that a short pulse gives the
  // whole sequence whatever the power-up state, which is shifted out.
  always_ff @(posedge clk_core) begin
    request_history <= {request_history[14:0], request};
  end

  assign sequence_busy = request || (request_history != 16'd0);

  // park after eight cycles at a phase that does not cut a qtr_clk high pulse.
  // the second term only settles an unknown phase in simulation.
  assign park = request_history[9] || (request_history[8] && (phase != 2'd0));

  assign hold = sync_seen && datapath_idle && (phase != reference);

  always_comb begin
    if (park) begin
      phase_next = 2'd3;
    end else if (hold) begin
      phase_next = phase;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  // the release and phase_agrees change only at the edge that starts phase 1,
  // which is neither a half_clk nor a qtr_clk edge, so the divided domains
  // never sample them as they change.
  assign phase_one = (phase == 2'd0) && (phase_next == 2'd1);

  always_ff @(posedge clk_core) begin
    if (sequence_busy) begin
      release_count <= 6'd0;
    end else if (!release_count[5]) begin
      release_count <= release_count + 6'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sequence_busy) begin
      sequencer_rst_n <= 1'b0;
    end else if (release_count[5] && phase_one) begin
      sequencer_rst_n <= 1'b1;
    end
  end

  assign domain_rst_n = sequencer_rst_n;
  assign core_reset_n = sequencer_rst_n;

  // the egress's 63 synchronous resets get a core cycle of their own from
  // this copy. It changes two core cycles after a qtr_clk edge, so the egress
  // still leaves reset at the qtr_clk edge after the domain release.
  always_ff @(posedge clk_core) begin
    egress_rst_n <= sequencer_rst_n;
  end

  // divider
  always_ff @(posedge clk_core) begin
    phase <= phase_next;
    qtr_divided <= !phase_next[1];
    div_phase <= phase_next + 2'd1;
  end

  // half_clk toggles from its own state, so that synthesis cannot merge its
  // flip-flop with div_phase[0], which has the same value but is data.
  always_ff @(posedge clk_core) begin
    if (park) begin
      half_divided <= 1'b0;
    end else if (!hold) begin
      half_divided <= !half_divided;
    end
  end

  // alignment to div_sync
  always_ff @(posedge clk_core) begin
    if (sequence_busy) begin
      reference <= 2'd0;
      sync_seen <= 1'b0;
      sync_pulse <= 1'b0;
    end else begin
      reference <= div_sync ? 2'd0 : reference + 2'd1;
      sync_seen <= sync_seen || div_sync;
      sync_pulse <= div_sync;
    end
  end

  always_ff @(posedge clk_core) begin
    if (sequence_busy) begin
      aligned <= 1'b0;
      phase_agrees <= 1'b0;
      sync_error <= 1'b0;
    end else begin
      aligned <= aligned || (sync_seen && (phase == reference));
      if (phase_one) begin
        phase_agrees <= sync_seen && (phase == reference);
      end
      if (sync_pulse && !datapath_idle && (phase != 2'd0)) begin
        sync_error <= 1'b1;
      end else if (sync_error_clear) begin
        sync_error <= 1'b0;
      end
    end
  end

endmodule
