module txbf_scatter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [255:0] beat_data,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic [511:0] read_data,
  output logic [1:0]   blocks_written,
  input  logic [1:0]   blocks_read,
  input  logic         egress_active,
  input  logic [6:0]   egress_bin
);

  logic       first_half;
  logic       pair_second;
  logic       lower_beat;
  logic       upper_beat;
  logic [6:0] next_index;
  logic [6:0] lower_index;
  logic [7:0] lower_address;
  logic [7:0] upper_address;
  logic [7:0] write_strobe;
  logic [1:0] blocks_ahead;
  logic [6:0] lower_bin;

  // the register is 1 in the half cycle that starts at a qtr_clk rising edge.
  // the domain reset ends at a middle edge, where it first turns 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_half <= 1'b1;
    end else begin
      first_half <= !first_half;
    end
  end

  // writer
  assign lower_beat = beat_valid && !pair_second;
  assign upper_beat = beat_valid && pair_second;
  assign lower_index = beat_first ? 7'd0 : next_index;
  assign lower_address = {blocks_written[0], lower_index};

  // a block counts as written once its last subcarrier's first beat is in,
  // half a cycle before its second beat, and long before bin 63 reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_second <= 1'b0;
      next_index <= 7'd0;
      blocks_written <= 2'd0;
    end else begin
      if (lower_beat) begin
        pair_second <= 1'b1;
        next_index <= lower_index + 7'd1;
        if (lower_index == 7'd127) begin
          blocks_written <= blocks_written + 2'd1;
        end
      end else if (upper_beat) begin
        pair_second <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lower_beat) begin
      upper_address <= lower_address;
    end
  end

  // buffers
  for (genvar m = 0; m < 8; m++) begin : g_sram
    localparam bit lower = (m < 4);

    txbf_sram_256x64 #(
      .WRITE_HOLD (txbf_pkg::LANES != 4)
    ) u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_mode     (scan_mode),
      .write_slot    (lower ? first_half : !first_half),
      .write_valid   (lower ? lower_beat : upper_beat),
      .write_address (lower ? lower_address : upper_address),
      .write_data    (beat_data[64*(m%4) +: 64]),
      .read_valid    (read_valid),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64]),
      .write_strobe  (write_strobe[m])
    );
  end

  // each SRAM writes only in its write phase
  // the phases hold in functional mode alone. In capture mode clk_half is
  // scan_clk, which the divider's holds do not stretch, so first_half and the
  // partitions' beats may take either relation.
  lower_write_phase: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) (write_strobe[3:0] == 4'd0) || first_half);
  upper_write_phase: assert property (@(posedge clk) disable iff (!rst_n || scan_mode) (write_strobe[7:4] == 4'd0) || !first_half);

  // no word is overwritten before the egress has read it
  assign blocks_ahead = blocks_written - blocks_read;
  assign lower_bin = {!lower_index[6], lower_index[5:0]};

  unread_overwrite: assert property (@(posedge clk) disable iff (!rst_n) !lower_beat || !blocks_ahead[1] || (!blocks_ahead[0] && egress_active && (egress_bin > lower_bin)));

endmodule
