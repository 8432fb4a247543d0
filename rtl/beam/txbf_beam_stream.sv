module txbf_beam_stream (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [1:0]             div_phase,
  input  logic                   pending,
  input  logic [23:0]            phi,
  input  logic signed [15:0]     yi,
  input  logic signed [15:0]     yq,
  input  logic signed [16:0]     ysum,
  output logic [2:0][9:0]        lane_phase,
  output logic [2:0]             lane_busy,
  output logic [2:0][3:0]        lane_element,
  output logic [2:0]             lane_parity,
  output logic [2:0][15:0]       lane_yi,
  output logic [2:0][15:0]       lane_yq,
  output logic [2:0][16:0]       lane_ysum
);

  logic        fill;
  logic        write_parity;
  logic        next_valid;
  logic [23:0] next_phi;
  logic [23:0] triple;
  logic [23:0] next_triple;
  logic [48:0] next_y;
  logic        next_parity;
  logic        running;
  logic [4:0]  position;
  logic        boundary;
  logic        restart;
  logic        advance;
  logic        consume;
  logic [2:0]  enter;
  logic [2:0]  busy_next;

  // next subcarrier for the lanes, its phase one cycle before its samples
  assign fill = pending && div_phase == 2'd1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      write_parity <= 1'b0;
    end else begin
      next_valid <= fill || (next_valid && !consume);
      if (fill)
        write_parity <= !write_parity;
    end
  end

  assign triple = phi + {phi[22:0], 1'b0};

  always_ff @(posedge core_clk) begin
    if (pending && div_phase == 2'd0) begin
      next_phi <= phi;
      next_triple <= triple;
    end
  end

  always_ff @(posedge core_clk) begin
    if (fill) begin
      next_y <= {ysum, yq, yi};
      next_parity <= write_parity;
    end
  end

  // Lane l takes element position + l of the current subcarrier, or element
  // position + l - 16 of the next one once that reaches 16. The lanes enter the
  // next subcarrier over one or two cycles, and only if it is waiting when the
  // first lane would enter. Otherwise the stream stops and restarts at lane 0.
  assign boundary = running && position >= 5'd14 && position <= 5'd16;
  assign restart = !running && next_valid;
  assign advance = restart || (running && (!boundary || next_valid));
  assign consume = restart || (running && advance && position >= 5'd16);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= '0;
    end else begin
      running <= advance;
      if (restart)
        position <= 5'd3;
      else if (!advance)
        position <= '0;
      else if (position >= 5'd16)
        position <= position - 5'd13;
      else
        position <= position + 5'd3;
    end
  end

  // running element phase per lane
  for (genvar l = 0; l < 3; l++) begin : lane
    logic [4:0]  lane_position;
    logic [1:0]  entry_element;
    logic [23:0] entry_theta;
    logic [23:0] theta;
    logic [23:0] advanced;
    logic [23:0] increment;
    logic [48:0] head_y;
    logic        entered;
    logic        entered_late;
    logic [48:0] product_y;

    assign lane_position = position + 5'(l);
    assign enter[l] = restart || (running && advance && lane_position >= 5'd16 && lane_position <= 5'd18);
    assign busy_next[l] = enter[l] || (running && (lane_position <= 5'd15 || lane_position >= 5'd19));
    assign entry_element = restart ? 2'(l) : lane_position[1:0];

    always_comb begin
      case (entry_element)
        2'd1: entry_theta = next_phi;
        2'd2: entry_theta = {next_phi[22:0], 1'b0};
        default: entry_theta = '0;
      endcase
    end

    assign advanced = theta + increment;

    always_ff @(posedge core_clk) begin
      if (enter[l])
        theta <= entry_theta;
      else
        theta <= advanced;
    end

    always_ff @(posedge core_clk) begin
      if (enter[l]) begin
        increment <= next_triple;
        head_y <= next_y;
        lane_parity[l] <= next_parity;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n)
        lane_busy[l] <= 1'b0;
      else
        lane_busy[l] <= busy_next[l];
    end

    always_ff @(posedge core_clk) begin
      lane_element[l] <= restart ? 4'(l) : lane_position[3:0];
      entered <= enter[l];
      entered_late <= entered;
    end

    // The product stage is three cycles behind the phase, so the lane's copy of
    // the subcarrier changes two cycles after it entered.
    always_ff @(posedge core_clk) begin
      if (entered_late)
        product_y <= head_y;
    end

    assign lane_phase[l] = theta[23:14];
    assign lane_yi[l] = product_y[15:0];
    assign lane_yq[l] = product_y[31:16];
    assign lane_ysum[l] = product_y[48:32];
  end

endmodule
