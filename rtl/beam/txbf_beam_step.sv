module txbf_beam_step #(
  parameter int DEPTH = 3
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [1:0]  div_phase,
  input  logic        valid,
  input  logic        sob,
  input  logic [23:0] step,
  input  logic [23:0] slope,
  output logic [23:0] phi,
  output logic        pending,
  output logic        beat_valid,
  output logic        beat_first
);

  logic [23:0]      running;
  logic [23:0]      advanced;
  logic             arrived_valid;
  logic             arrived_sob;
  logic [23:0]      arrived_step;
  logic [23:0]      arrived_slope;
  logic [DEPTH-1:0] chain_valid;
  logic [DEPTH-1:0] chain_sob;

  // With four lanes the schedule runs one core cycle ahead of the qtr_clk
  // edge. At either lane count the departure control changes at the edge before
  // a qtr_clk edge, so the half_clk output register never samples it changing.
  localparam logic [1:0] UPDATE_PHASE = (txbf_pkg::LANES == 4) ? 2'd3 : 2'd0;
  localparam logic [1:0] CHAIN_PHASE = 2'd3;

  // The input stage registers hold for a whole qtr_clk cycle, so this copy is
  // refreshed on every core edge and read only at div_phase 0 and 2.
  always_ff @(posedge core_clk) begin
    if (!rst_n)
      arrived_valid <= 1'b0;
    else
      arrived_valid <= valid;
  end

  always_ff @(posedge core_clk) begin
    arrived_sob <= sob;
    arrived_step <= step;
    arrived_slope <= slope;
  end

  // running spatial step, held one more qtr_clk cycle to meet the samples
  assign advanced = running + arrived_slope;

  always_ff @(posedge core_clk) begin
    if (div_phase == UPDATE_PHASE && arrived_valid) begin
      if (arrived_sob)
        running <= arrived_step;
      else
        running <= advanced;
    end
  end

  always_ff @(posedge core_clk) begin
    if (div_phase == UPDATE_PHASE)
      phi <= running;
  end

  // departure control, one stage per qtr_clk cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      chain_valid <= '0;
      chain_sob <= '0;
    end else if (div_phase == CHAIN_PHASE) begin
      chain_valid <= {chain_valid[DEPTH-2:0], arrived_valid};
      chain_sob <= {chain_sob[DEPTH-2:0], arrived_valid && arrived_sob};
    end
  end

  assign pending = chain_valid[2];
  assign beat_valid = chain_valid[DEPTH-1];
  assign beat_first = chain_sob[DEPTH-1];

endmodule
