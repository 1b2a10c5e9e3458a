// Re-sort under proof
module resort_formal (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        out_ready
);

  // Reset in the first cycle, free after it
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = !started | rst_in;

  // Port protocol of the skid side, from the Lane pipeline page and the words of the bias unit
  // A line is a start word with its count (at most 256), that many crossings and a marker, and a
  // word that waits for in_ready stays as it is.
  logic        in_ready;
  logic        transfer;
  logic        start_word;
  logic        marker_word;
  logic        crossing_word;
  logic        expect_start;
  logic [8:0]  crossings_left;
  logic        waiting;
  logic [31:0] waiting_data;

  assign transfer = in_valid & in_ready;
  assign start_word = (in_data[31:30] == 2'b11) & (in_data[29:9] == '0) & (in_data[8:0] <= 9'd256);
  assign marker_word = (in_data[31:30] == 2'b10) & (in_data[29:14] == '0);
  assign crossing_word = (in_data[31:21] == '0);

  always_comb begin
    if (!rst & in_valid) begin
      if (expect_start) begin
        assume (start_word);
      end
      else if (crossings_left != 9'd0) begin
        assume (crossing_word);
      end
      else begin
        assume (marker_word);
      end
    end
    if (!rst & waiting) begin
      assume (in_valid & (in_data == waiting_data));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_start <= 1'b1;
      crossings_left <= 9'd0;
      waiting <= 1'b0;
      waiting_data <= 32'd0;
    end
    else begin
      waiting <= in_valid & !in_ready;
      waiting_data <= in_data;
      if (transfer) begin
        if (expect_start) begin
          expect_start <= 1'b0;
          crossings_left <= in_data[8:0];
        end
        else if (crossings_left != 9'd0) begin
          crossings_left <= crossings_left - 9'd1;
        end
        else begin
          expect_start <= 1'b1;
        end
      end
    end
  end

`ifdef REPLAY
  // Hold every input to the recorded case
  `include "resort_repeat_room_case.svh"

  logic [7:0] cycle = 8'd0;

  always_ff @(posedge clk) begin
    if (cycle != 8'hff) begin
      cycle <= cycle + 8'd1;
    end
  end

  always_comb begin
    if (cycle < 8'(CASE_CYCLES)) begin
      assume ({rst_in, in_valid, out_ready, in_data} == CASE_INPUTS[cycle]);
    end
  end

  // Show that the whole case runs
  always_ff @(posedge clk) begin
    cover (cycle == 8'(CASE_CYCLES - 1));
  end
`endif

  logic        out_valid;
  logic [31:0] out_data;
  logic        extra_pass;

  resort u_resort (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .extra_pass(extra_pass)
  );

endmodule
