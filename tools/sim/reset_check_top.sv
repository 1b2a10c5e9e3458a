// Top reset check

`timescale 1ns / 1ps

module reset_check_top;

  localparam int LANES = 8;
  localparam real PERIOD = 0.66667;
  localparam real HCLK_PERIOD = 1.25;
  localparam real HCLK_PHASE = 0.17;
  localparam int RESET_CYCLES = 16;
  localparam int HRESET_CYCLES = 4;
  localparam int RUN_CYCLES = 600;
  localparam int WAIT_LIMIT = 300;
  localparam int REPORT_LIMIT = 10;

  // rst_n passes two synchronizer stages, the stretch register, one register a column (four columns),
  // the copy for the lane pins and the lane's own register before a lane's outputs reset.
  localparam int RESET_REACH = 9;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0008;
  localparam logic [15:0] ADDRESS_LANE0_LINES = 16'h1450;
  localparam logic [31:0] BLOCK_ID = 32'h45424531;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic rec_valid = 1'b0;
  logic rec_ready;
  logic [127:0] rec_data = '0;
  logic [LANES-1:0] line_start = '0;
  logic [LANES-1:0] span_valid;
  logic [LANES-1:0] span_ready = '0;
  logic [48*LANES-1:0] span_data;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic irq;
  logic [4*LANES+4:0] scan_out;

  // Feed hreadyout back as the bus's hready, high while it is still unknown
  assign hready = hreadyout !== 1'b0;

  ebe_top #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .hclk(hclk),
    .rst_n(rst_n),
    .hresetn(hresetn),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .line_start(line_start),
    .span_valid(span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'b000),
    .hprot(4'b0011),
    .hmastlock(1'b0),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int reset_edges = 0;
  int run_edges = 0;
  int hreset_edges = 0;
  int hrun_edges = 0;
  int first_known = -1;
  int reset_checked = 0;
  int run_checked = 0;
  int hreset_checked = 0;
  int hrun_checked = 0;
  int unknown = 0;
  int wrong = 0;
  int burst_errors = 0;
  int end_spans [LANES];

  // Drive the clocks
  initial begin
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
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

  always @(posedge hclk) begin
    if (hresetn === 1'b0) begin
      hreset_edges++;
    end
    else begin
      hrun_edges++;
    end
  end

  // Count line-end spans
  initial begin
    foreach (end_spans[lane]) begin
      end_spans[lane] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        end_spans[lane] += span_valid[lane] === 1'b1 && span_ready[lane] === 1'b1 &&
                           span_data[48*lane+47] === 1'b1;
      end
    end
  end

  // Check the clk outputs in the middle of every cycle
  // span_data is only read under span_valid, so it is not checked.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && first_known < 0 && !$isunknown({rec_ready, span_valid})) begin
      first_known = reset_edges;
    end

    if (rst_n === 1'b0 && reset_edges >= RESET_REACH) begin
      reset_checked++;
      if ($isunknown({rec_ready, span_valid})) begin
        report_unknown($sformatf("rst_n low, clk edge %0d: rec_ready %b span_valid %b",
                                 reset_edges, rec_ready, span_valid));
      end
      else if (rec_ready !== 1'b0 || span_valid !== '0) begin
        wrong++;
        $error("rst_n low, clk edge %0d: rec_ready %b span_valid %b, expected low in reset",
               reset_edges, rec_ready, span_valid);
      end
    end

    if (rst_n === 1'b1) begin
      run_checked++;
      if ($isunknown({rec_ready, span_valid})) begin
        report_unknown($sformatf("after rst_n, clk edge %0d: rec_ready %b span_valid %b",
                                 run_edges, rec_ready, span_valid));
      end
    end
  end

  // Check the hclk outputs in the middle of every hclk cycle
  // hrdata is only read in the last cycle of a read, so it is not checked.
  always @(negedge hclk) begin
    if (hresetn === 1'b0 && hreset_edges >= 1) begin
      hreset_checked++;
      if ($isunknown({hreadyout, hresp, irq})) begin
        report_unknown($sformatf("hresetn low, hclk edge %0d: hreadyout %b hresp %b irq %b",
                                 hreset_edges, hreadyout, hresp, irq));
      end
      else if (hreadyout !== 1'b1) begin
        wrong++;
        $error("hresetn low, hclk edge %0d: hreadyout %b, expected high in reset", hreset_edges, hreadyout);
      end
    end

    if (hresetn === 1'b1) begin
      hrun_checked++;
      if ($isunknown({hreadyout, hresp, irq})) begin
        report_unknown($sformatf("after hresetn, hclk edge %0d: hreadyout %b hresp %b irq %b",
                                 hrun_edges, hreadyout, hresp, irq));
      end
    end
  end

  task automatic report_unknown(input string sample);
    unknown++;
    if (unknown <= REPORT_LIMIT) begin
      $error("unknown control output, %s", sample);
    end
  endtask

  task automatic burst_error(input string message);
    burst_errors++;
    $error("burst: %s", message);
  endtask

  // Check that the bridge's start changes only on hclk edges
  // start is the request flop's D input and the enable of the gate that loads the request word. A change
  // between edges, as an hresetn assertion could make, lets the two take different values at the next edge.
  realtime hclk_rise = -1.0;

  always @(posedge hclk) begin
    hclk_rise = $realtime;
  end

  always @(dut.u_bridge.start) begin
    if (hclk_rise >= 0.0 && $realtime != hclk_rise) begin
      burst_error($sformatf("the bridge's start went to %b at %0.3f ns, %0.3f ns after a rising hclk edge, with hresetn %b",
                            dut.u_bridge.start, $realtime, $realtime - hclk_rise, hresetn));
    end
  end

  // Step to just after a rising edge of either clock
  task automatic step();
    @(posedge clk);
    #(PERIOD / 4.0);
  endtask

  task automatic hstep();
    @(posedge hclk);
    #(HCLK_PERIOD / 4.0);
  endtask

  // Make one AHB-Lite transfer and return its response
  task automatic transfer(input logic [15:0] address, input logic write, input logic [2:0] size,
                          input logic [31:0] data, output logic response, output logic [31:0] rdata);
    int waited = 0;

    // Drive the address phase
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = size;
    hstep();

    // Drive the data phase until hreadyout is high
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(negedge hclk);
    while (hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    if (waited == WAIT_LIMIT) begin
      burst_error($sformatf("transfer to 0x%04h never ended", address));
    end
    response = hresp;
    rdata = hrdata;
    hstep();
    hwdata = '0;
  endtask

  initial begin
    logic response;
    logic [31:0] rdata;
    int waited;

    $display("reset check ebe_top: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles, %0d clk cycles after rst_n, no register initialised",
             RESET_CYCLES, HRESET_CYCLES, RUN_CYCLES);
    $display("checked: rec_ready span_valid[%0d:0] hreadyout hresp irq; not checked: span_data hrdata scan_out", LANES - 1);

    // Release the AHB reset at an hclk edge
    repeat (HRESET_CYCLES) hstep();
    hresetn = 1'b1;
    $display("hresetn high after %0d hclk edges", hreset_edges);

    // Release the core reset away from the clock edges
    while (reset_edges < RESET_CYCLES) begin
      step();
    end
    #(PERIOD / 8.0);
    rst_n = 1'b1;
    $display("rst_n high after %0d clk edges, outputs known from edge %0d", reset_edges, first_known);

    // Wait for the core domain to leave reset
    waited = 0;
    while (rec_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    if (rec_ready !== 1'b1) begin
      burst_error("rec_ready never rose");
    end
    $display("burst: rec_ready high at clk edge %0d after rst_n", run_edges);

    // Read the identifier and a lane register, enable every interrupt and make one bad-size transfer
    hstep();
    transfer(ADDRESS_ID, 1'b0, 3'd2, '0, response, rdata);
    if (response !== 1'b0 || rdata !== BLOCK_ID) begin
      burst_error($sformatf("ID read gives response %b data %h", response, rdata));
    end
    transfer(ADDRESS_IRQ_ENABLE, 1'b1, 3'd2, '1, response, rdata);
    if (response !== 1'b0) begin
      burst_error("IRQ_ENABLE write ends with ERROR");
    end
    transfer(ADDRESS_LANE0_LINES, 1'b0, 3'd2, '0, response, rdata);
    if (response !== 1'b0) begin
      burst_error("lane 0 LINES read ends with ERROR");
    end
    transfer(ADDRESS_ID, 1'b0, 3'd0, '0, response, rdata);
    if (response !== 1'b1) begin
      burst_error("byte read does not end with ERROR");
    end
    $display("burst: four AHB transfers done at hclk edge %0d after hresetn", hrun_edges);

    // Send a beat with line-end records for lanes 0 and 1
    step();
    span_ready = '1;
    rec_data = {3'd1, 2'd2, 45'd0, 14'd1, 3'd0, 2'd2, 45'd0, 14'd0};
    rec_valid = 1'b1;
    waited = 0;
    @(posedge clk);
    while (rec_ready !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #(PERIOD / 4.0);
    if (waited == WAIT_LIMIT) begin
      burst_error("the beat was never taken");
    end
    rec_valid = 1'b0;
    rec_data = '0;

    // Wait for both line-end spans
    waited = 0;
    while ((end_spans[0] == 0 || end_spans[1] == 0) && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    $display("burst: line-end spans of lanes 0 and 1: %0d and %0d, at clk edge %0d after rst_n",
             end_spans[0], end_spans[1], run_edges);
    if (end_spans[0] != 1 || end_spans[1] != 1) begin
      burst_error("expected one line-end span from each of lanes 0 and 1");
    end

    // Strobe line_start of lane 7, which has no line, so that irq rises
    line_start[LANES-1] = 1'b1;
    step();
    line_start = '0;
    waited = 0;
    while (irq !== 1'b1 && waited < WAIT_LIMIT) begin
      step();
      waited++;
    end
    $display("burst: irq %b at clk edge %0d after rst_n", irq, run_edges);
    if (irq !== 1'b1) begin
      burst_error("a deadline miss of lane 7 did not raise irq");
    end

    // Assert hresetn between hclk edges as the bridge's request for a core read starts
    hsel = 1'b1;
    haddr = ADDRESS_LANE0_LINES;
    htrans = 2'b10;
    hwrite = 1'b0;
    hsize = 3'd2;
    hstep();
    hsel = 1'b0;
    htrans = 2'b00;
    @(negedge hclk);
    #(HCLK_PERIOD / 8.0);
    $display("burst: hresetn falls at %0.3f ns, in the first data-phase cycle of a lane 0 LINES read, with the bridge's start %b",
             $realtime, dut.u_bridge.start);
    if (dut.u_bridge.start !== 1'b1) begin
      burst_error("the bridge's start is not high in the read's first data-phase cycle");
    end
    hresetn = 1'b0;
    repeat (HRESET_CYCLES) hstep();
    hresetn = 1'b1;
    transfer(ADDRESS_LANE0_LINES, 1'b0, 3'd2, '0, response, rdata);
    if (response !== 1'b0) begin
      burst_error("lane 0 LINES read after the AHB reset ends with ERROR");
    end
    $display("burst: lane 0 LINES read after the AHB reset done at hclk edge %0d", hrun_edges);

    // Run on idle to the end
    while (run_edges < RUN_CYCLES) begin
      step();
    end
    span_ready = '0;
    step();

    $display("checked %0d clk and %0d hclk cycles in reset, %0d clk and %0d hclk cycles after it: %0d unknown, %0d wrong reset values, %0d burst errors",
             reset_checked, hreset_checked, run_checked, hrun_checked, unknown, wrong, burst_errors);
    if (unknown == 0 && wrong == 0 && burst_errors == 0) begin
      $display("RESET CHECK PASS");
    end
    else begin
      $display("RESET CHECK FAIL");
    end
    $finish;
  end

endmodule
