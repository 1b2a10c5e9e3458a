// Core reset distribution
module core_reset #(
  parameter int COLUMNS = 4,
  parameter int HEADS = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  output logic               sync_rst_n,
  output logic               west_rst_n,
  output logic [HEADS-1:0]   tracker_rst_n,
  output logic [COLUMNS-1:0] column_rst_n,
  output logic [COLUMNS-1:0] lane_rst_n,
  output logic               core_busy
);

  logic [3:0]           hold_count;
  logic [COLUMNS-2:0]   last_lane_up;

  // synchronize the pin
  sync_2ff u_sync (
    .clk(clk),
    .d(rst_n),
    .q(sync_rst_n)
  );

  // stretch to at least 16 cycles
  // Credits and line_done pulses in flight drain west while the ingress and tracker are still held.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      hold_count <= '0;
      west_rst_n <= 1'b0;
    end
    else if (!west_rst_n) begin
      hold_count <= hold_count + 4'd1;
      west_rst_n <= &hold_count;
    end
  end

  // copy the west stage for each head's deadline tracker
  // Each copy serves about 40 registers beside its own counters, which keeps the west reset's fanout
  // off the counters' enables.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      tracker_rst_n <= '0;
    end
    else if (!west_rst_n) begin
      tracker_rst_n <= {HEADS{&hold_count}};
    end
  end

  // pipe east, one register per column
  always_ff @(posedge clk) begin
    column_rst_n[0] <= west_rst_n;
  end

  for (genvar column = 1; column < COLUMNS; column++) begin : g_column
    always_ff @(posedge clk) begin
      column_rst_n[column] <= column_rst_n[column-1];
    end
  end

  // copy each column's stage for the lanes' pins
  // The copy keeps the spine's reset fanout off the flop-to-pin path into the lanes.
  always_ff @(posedge clk) begin
    lane_rst_n <= {column_rst_n[COLUMNS-2:0], west_rst_n};
  end

  // bring the last column's release back west, one register per column
  // The first stage rises in the cycle in which the last lane's own reset register releases.
  always_ff @(posedge clk) begin
    last_lane_up[COLUMNS-2] <= column_rst_n[COLUMNS-1];
  end

  for (genvar column = 0; column < COLUMNS - 2; column++) begin : g_return
    always_ff @(posedge clk) begin
      last_lane_up[column] <= last_lane_up[column+1];
    end
  end

  // flag busy until the release is back at the west end
  always_ff @(posedge clk) begin
    core_busy <= !(west_rst_n && last_lane_up[0]);
  end

endmodule
