module txbf_beam (
  input  logic         core_clk,
  input  logic         half_clk,
  input  logic         qtr_clk,
  input  logic         rst_n,
  input  logic [1:0]   div_phase,
  input  logic         in_valid,
  input  logic         in_sob,
  input  logic [31:0]  in_data,
  input  logic [23:0]  in_step,
  input  logic [23:0]  in_slope,
  input  logic [15:0]  in_gain,
  output logic         out_valid,
  output logic         out_first,
  output logic [255:0] out_data,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int LANES = txbf_pkg::LANES;

  logic                            arrival_valid;
  logic                            arrival_sob;
  logic [23:0]                     arrival_step;
  logic [23:0]                     arrival_slope;
  logic signed [15:0]              yi;
  logic signed [15:0]              yq;
  logic signed [16:0]              ysum;
  logic [23:0]                     phi;
  logic                            pending;
  logic                            beat_valid;
  logic                            beat_first;
  logic [LANES-1:0][9:0]           lane_phase;
  logic [LANES-1:0][15:0]          lane_yi;
  logic [LANES-1:0][15:0]          lane_yq;
  logic [LANES-1:0][16:0]          lane_ysum;
  logic [LANES-1:0][31:0]          lane_sample;
  logic                            boundary_rst_n;
  logic                            unit_rst_n;

  // reset stages
  // rst_n is registered at the boundary and once more ahead of the units, so
  // that the pin drives one register and the fanout to the units' synchronous
  // resets has a whole core cycle. Two stages keep the release on the edge
  // that starts phase 3, which is neither a half_clk nor a qtr_clk edge.
  always_ff @(posedge core_clk) begin
    boundary_rst_n <= rst_n;
    unit_rst_n <= boundary_rst_n;
  end

  txbf_beam_input u_input (
    .qtr_clk  (qtr_clk),
    .rst_n    (unit_rst_n),
    .in_valid (in_valid),
    .in_sob   (in_sob),
    .in_data  (in_data),
    .in_step  (in_step),
    .in_slope (in_slope),
    .in_gain  (in_gain),
    .valid    (arrival_valid),
    .sob      (arrival_sob),
    .step     (arrival_step),
    .slope    (arrival_slope),
    .yi       (yi),
    .yq       (yq),
    .ysum     (ysum)
  );

  txbf_beam_step #(
    .DEPTH (txbf_pkg::BEAM_LATENCY / 4)
  ) u_step (
    .core_clk   (core_clk),
    .rst_n      (unit_rst_n),
    .div_phase  (div_phase),
    .valid      (arrival_valid),
    .sob        (arrival_sob),
    .step       (arrival_step),
    .slope      (arrival_slope),
    .phi        (phi),
    .pending    (pending),
    .beat_valid (beat_valid),
    .beat_first (beat_first)
  );

  if (LANES == 4) begin : four
    logic signed [15:0] shared_yi;
    logic signed [15:0] shared_yq;
    logic signed [16:0] shared_ysum;

    txbf_beam_phase u_phase (
      .core_clk   (core_clk),
      .div_phase  (div_phase),
      .phi        (phi),
      .yi         (yi),
      .yq         (yq),
      .ysum       (ysum),
      .lane_phase (lane_phase),
      .lane_yi    (shared_yi),
      .lane_yq    (shared_yq),
      .lane_ysum  (shared_ysum)
    );

    assign lane_yi = {LANES{shared_yi}};
    assign lane_yq = {LANES{shared_yq}};
    assign lane_ysum = {LANES{shared_ysum}};

    txbf_beam_collect u_collect (
      .core_clk    (core_clk),
      .half_clk    (half_clk),
      .rst_n       (unit_rst_n),
      .div_phase   (div_phase),
      .beat_valid  (beat_valid),
      .beat_first  (beat_first),
      .lane_sample (lane_sample),
      .out_valid   (out_valid),
      .out_first   (out_first),
      .out_data    (out_data)
    );
  end else begin : three
    logic [LANES-1:0]      lane_busy;
    logic [LANES-1:0][3:0] lane_element;
    logic [LANES-1:0]      lane_parity;

    txbf_beam_stream u_stream (
      .core_clk     (core_clk),
      .rst_n        (unit_rst_n),
      .div_phase    (div_phase),
      .pending      (pending),
      .phi          (phi),
      .yi           (yi),
      .yq           (yq),
      .ysum         (ysum),
      .lane_phase   (lane_phase),
      .lane_busy    (lane_busy),
      .lane_element (lane_element),
      .lane_parity  (lane_parity),
      .lane_yi      (lane_yi),
      .lane_yq      (lane_yq),
      .lane_ysum    (lane_ysum)
    );

    txbf_beam_reorder u_reorder (
      .core_clk     (core_clk),
      .half_clk     (half_clk),
      .rst_n        (unit_rst_n),
      .second_half  (div_phase[1]),
      .beat_valid   (beat_valid),
      .beat_first   (beat_first),
      .lane_busy    (lane_busy),
      .lane_element (lane_element),
      .lane_parity  (lane_parity),
      .lane_sample  (lane_sample),
      .out_valid    (out_valid),
      .out_first    (out_first),
      .out_data     (out_data)
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    txbf_beam_lane u_lane (
      .core_clk (core_clk),
      .phase    (lane_phase[l]),
      .yi       (lane_yi[l]),
      .yq       (lane_yq[l]),
      .ysum     (lane_ysum[l]),
      .sample   (lane_sample[l])
    );
  end

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
