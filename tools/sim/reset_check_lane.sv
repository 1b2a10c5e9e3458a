// Lane reset check

`timescale 1ns / 1ps

module reset_check_lane;

  localparam real PERIOD = 0.66667;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 300;
  localparam int WAIT_LIMIT = 200;
  localparam int REPORT_LIMIT = 10;

  // The lane registers rst_n once and its output registers reset from that copy, so the outputs are
  // known from the second rising edge that samples rst_n low.
  localparam int RESET_REACH = 2;

  localparam logic [9:0] WORD_LINES = 10'h114;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rec_valid = 1'b0;
  logic rec_ready;
  logic [63:0] rec_data = '0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [9:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic line_done;
  logic span_valid;
  logic span_ready = 1'b0;
  logic [47:0] span_data;
  logic [3:0] scan_out;

  ebe_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .line_done(line_done),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .scan_en(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  int reset_edges = 0;
  int run_edges = 0;
  int first_known = -1;
  int reset_checked = 0;
  int run_checked = 0;
  int unknown = 0;
  int wrong = 0;
  int burst_errors = 0;
  int acks = 0;
  int line_dones = 0;
  int end_spans = 0;

  // Drive the clock
  initial begin
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // Count rising edges in reset and after it
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_edges++;
    end
    else begin
      run_edges++;
    end
  end

  // Count handshakes of the burst
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      acks += cfg_ack === 1'b1;
      line_dones += line_done === 1'b1;
      end_spans += span_valid === 1'b1 && span_ready === 1'b1 && span_data[47] === 1'b1;
    end
  end

  // Check the control outputs in the middle of every cycle
  // span_data and cfg_rdata are only read under span_valid and cfg_ack, so they are not checked.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && first_known < 0 && !$isunknown({rec_ready, cfg_ack, line_done, span_valid})) begin
      first_known = reset_edges;
    end

    if (rst_n === 1'b0 && reset_edges >= RESET_REACH) begin
      reset_checked++;
      if ($isunknown({rec_ready, cfg_ack, line_done, span_valid})) begin
        report_unknown("in reset", reset_edges);
      end
      else if (cfg_ack !== 1'b0 || line_done !== 1'b0 || span_valid !== 1'b0) begin
        wrong++;
        $error("reset edge %0d: cfg_ack %b line_done %b span_valid %b, expected low in reset",
               reset_edges, cfg_ack, line_done, span_valid);
      end
    end

    if (rst_n === 1'b1) begin
      run_checked++;
      if ($isunknown({rec_ready, cfg_ack, line_done, span_valid})) begin
        report_unknown("after reset", run_edges);
      end
    end
  end

  task automatic report_unknown(input string phase, input int edges);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $error("unknown control output, %s, edge %0d: rec_ready %b cfg_ack %b line_done %b span_valid %b",
             phase, edges, rec_ready, cfg_ack, line_done, span_valid);
    end
  endtask

  task automatic burst_error(input string message);
    burst_errors++;
    $error("burst: %s", message);
  endtask

  // Step to just after a rising edge
  task automatic step();
    @(posedge clk);
    #(PERIOD / 4.0);
  endtask

  initial begin
    int waited;

    $display("reset check ebe_lane: rst_n low for %0d cycles, %0d cycles after it, no register initialised",
             RESET_CYCLES, RUN_CYCLES);
    $display("checked: rec_ready cfg_ack line_done span_valid; not checked: span_data cfg_rdata scan_out");

    // Hold the reset, then release it
    repeat (RESET_CYCLES) step();
    rst_n = 1'b1;
    $display("rst_n high after %0d edges, outputs known from edge %0d", reset_edges, first_known);

    // Wait for the record port
    waited = 0;
    while (rec_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (rec_ready !== 1'b1) begin
      burst_error("rec_ready never rose");
    end

    // Read LINES through the configuration port
    cfg_req = 1'b1;
    cfg_addr = WORD_LINES;
    step();
    cfg_req = 1'b0;

    // Send one line-end record: lane 0, kind 2, bank 0, line 5
    rec_data = {3'd0, 2'd2, 45'd0, 14'd5};
    rec_valid = 1'b1;
    span_ready = 1'b1;
    waited = 0;
    @(posedge clk);
    while (rec_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #(PERIOD / 4.0);
    if (waited == WAIT_LIMIT) begin
      burst_error("the line-end record was never taken");
    end
    rec_valid = 1'b0;
    rec_data = '0;

    // Wait for the line-end span
    waited = 0;
    while (line_dones == 0 && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    $display("burst: %0d configuration answers, %0d line-end spans, %0d line_done pulses, %0d edges after reset",
             acks, end_spans, line_dones, run_edges);
    if (acks != 1 || end_spans != 1 || line_dones != 1) begin
      burst_error("expected one answer, one line-end span and one line_done pulse");
    end

    // Run on idle to the end
    while (run_edges < RUN_CYCLES) begin
      step();
    end
    span_ready = 1'b0;
    step();

    $display("checked %0d cycles in reset and %0d after it: %0d unknown, %0d wrong reset values, %0d burst errors",
             reset_checked, run_checked, unknown, wrong, burst_errors);
    if (unknown == 0 && wrong == 0 && burst_errors == 0) begin
      $display("RESET CHECK PASS");
    end
    else begin
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
