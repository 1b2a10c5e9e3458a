// Edge bias engine top
module ebe_top #(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      hclk,
  input  logic                      rst_n,
  input  logic                      hresetn,
  input  logic                      rec_valid,
  output logic                      rec_ready,
  input  logic [127:0]              rec_data,
  input  logic [LANES-1:0]          line_start,
  output logic [LANES-1:0]          span_valid,
  input  logic [LANES-1:0]          span_ready,
  output logic [48*LANES-1:0]       span_data,
  input  logic                      hsel,
  input  logic [15:0]               haddr,
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [2:0]                hburst,
  input  logic [3:0]                hprot,
  input  logic                      hmastlock,
  input  logic                      hready,
  input  logic [31:0]               hwdata,
  output logic [31:0]               hrdata,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic                      irq,
  input  logic                      scan_en,
  input  logic [4*LANES+4:0]        scan_in,
  output logic [4*LANES+4:0]        scan_out
);

  localparam int COLUMNS = (LANES + 1) / 2;

  logic                         sync_rst_n;
  logic                         west_rst_n;
  logic [LANES-1:0]             tracker_rst_n;
  logic [COLUMNS-1:0]           column_rst_n;
  logic [COLUMNS-1:0]           pin_rst_n;
  logic                         core_busy;
  logic [LANES-1:0]             lane_rst_n;
  logic [1:0]                   record_valid;
  logic [2*LANES-1:0]           record_hit;
  logic [121:0]                 record_data;
  logic [2*LANES*COLUMNS-1:0]   stage_hit;
  logic [122*COLUMNS-1:0]       stage_data;
  logic [LANES-1:0]             fifo_credit;
  logic [LANES-1:0]             ingress_credit;
  logic [LANES-1:0]             lane_rec_valid;
  logic [LANES-1:0]             lane_rec_ready;
  logic [64*LANES-1:0]          lane_rec_data;
  logic [LANES-1:0]             lane_cfg_req;
  logic [LANES-1:0]             lane_cfg_write;
  logic [10*LANES-1:0]          lane_cfg_addr;
  logic [32*LANES-1:0]          lane_cfg_wdata;
  logic [LANES-1:0]             lane_cfg_ack;
  logic [32*LANES-1:0]          lane_cfg_rdata;
  logic [LANES-1:0]             lane_line_done;
  logic [LANES-1:0]             lane_span_valid;
  logic                         absent_clear;
  logic [15:0]                  absent_drops;
  logic [LANES-1:0]             miss_sticky;
  logic [16*LANES-1:0]          miss_count;
  logic [LANES-1:0]             sticky_clear;
  logic [LANES-1:0]             count_clear;
  logic                         start;
  logic                         start_write;
  logic [3:0]                   start_window;
  logic [9:0]                   start_word;
  logic [31:0]                  start_wdata;
  logic                         bridge_idle;
  logic                         bridge_done;
  logic [31:0]                  response_rdata;
  logic                         core_in_reset;
  logic                         core_block;
  logic                         access_valid;
  logic                         access_write;
  logic [3:0]                   access_window;
  logic [9:0]                   access_word;
  logic [31:0]                  access_wdata;
  logic                         access_done;
  logic [31:0]                  access_rdata;

  // distribute the core reset
  core_reset #(
    .COLUMNS(COLUMNS),
    .HEADS(LANES)
  ) u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .sync_rst_n(sync_rst_n),
    .west_rst_n(west_rst_n),
    .tracker_rst_n(tracker_rst_n),
    .column_rst_n(column_rst_n),
    .lane_rst_n(pin_rst_n),
    .core_busy(core_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    assign lane_rst_n[lane] = pin_rst_n[lane % COLUMNS];
  end

  // carry records to the lanes
  record_ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(clk),
    .rst_n(west_rst_n),
    .sync_rst_n(sync_rst_n),
    .core_busy(core_busy),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .credit_return(ingress_credit),
    .record_valid(record_valid),
    .record_hit(record_hit),
    .record_data(record_data),
    .absent_clear(absent_clear),
    .absent_drops(absent_drops)
  );

  record_spine #(
    .LANES(LANES),
    .COLUMNS(COLUMNS)
  ) u_spine (
    .clk(clk),
    .column_rst_n(column_rst_n),
    .scan_en(scan_en),
    .in_valid(record_valid),
    .in_hit(record_hit),
    .in_data(record_data),
    .stage_hit(stage_hit),
    .stage_data(stage_data),
    .fifo_credit(fifo_credit),
    .ingress_credit(ingress_credit)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_fifo
    localparam int HOME = lane % COLUMNS;

    lane_fifo #(
      .LANE(lane)
    ) u_fifo (
      .clk(clk),
      .rst_n(column_rst_n[HOME]),
      .scan_en(scan_en),
      .slot_hit({stage_hit[2*LANES*HOME + LANES + lane], stage_hit[2*LANES*HOME + lane]}),
      .slot_data(stage_data[122*HOME +: 122]),
      .lane_valid(lane_rec_valid[lane]),
      .lane_ready(lane_rec_ready[lane]),
      .lane_data(lane_rec_data[64*lane +: 64]),
      .credit(fifo_credit[lane])
    );
  end

  // serve the AHB and cross into the core
  ahb_slave #(
    .LANES(LANES)
  ) u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .irq(irq),
    .miss_sticky(miss_sticky),
    .start(start),
    .start_write(start_write),
    .start_window(start_window),
    .start_word(start_word),
    .start_wdata(start_wdata),
    .idle(bridge_idle),
    .done(bridge_done),
    .response_rdata(response_rdata),
    .core_in_reset(core_in_reset),
    .core_block(core_block)
  );

  config_bridge u_bridge (
    .hclk(hclk),
    .clk(clk),
    .rst_n(west_rst_n),
    .scan_en(scan_en),
    .core_busy(core_busy),
    .start(start),
    .start_write(start_write),
    .start_window(start_window),
    .start_word(start_word),
    .start_wdata(start_wdata),
    .idle(bridge_idle),
    .done(bridge_done),
    .response_rdata(response_rdata),
    .core_in_reset(core_in_reset),
    .core_block(core_block),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_window(access_window),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  config_fabric #(
    .LANES(LANES),
    .COLUMNS(COLUMNS)
  ) u_fabric (
    .clk(clk),
    .west_rst_n(west_rst_n),
    .column_rst_n(column_rst_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_window(access_window),
    .access_word(access_word),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .cfg_req(lane_cfg_req),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack),
    .cfg_rdata(lane_cfg_rdata),
    .miss_sticky(miss_sticky),
    .miss_count(miss_count),
    .absent_drops(absent_drops),
    .sticky_clear(sticky_clear),
    .count_clear(count_clear),
    .absent_clear(absent_clear)
  );

  // track line deadlines
  deadline_tracker #(
    .LANES(LANES),
    .COLUMNS(COLUMNS)
  ) u_deadline (
    .clk(clk),
    .head_rst_n(tracker_rst_n),
    .column_rst_n(column_rst_n),
    .line_start(line_start),
    .line_done(lane_line_done),
    .sticky_clear(sticky_clear),
    .count_clear(count_clear),
    .miss_sticky(miss_sticky),
    .miss_count(miss_count)
  );

  // place lane i in column i mod COLUMNS
  ebe_lane u_lane [LANES-1:0] (
    .clk(clk),
    .rst_n(lane_rst_n),
    .rec_valid(lane_rec_valid),
    .rec_ready(lane_rec_ready),
    .rec_data(lane_rec_data),
    .cfg_req(lane_cfg_req),
    .cfg_write(lane_cfg_write),
    .cfg_addr(lane_cfg_addr),
    .cfg_wdata(lane_cfg_wdata),
    .cfg_ack(lane_cfg_ack),
    .cfg_rdata(lane_cfg_rdata),
    .line_done(lane_line_done),
    .span_valid(lane_span_valid),
    .span_ready(span_ready),
    .span_data(span_data),
    .scan_en(scan_en),
    .scan_in(scan_in[4*LANES-1:0]),
    .scan_out(scan_out[4*LANES-1:0])
  );

  // close each span port at a core reset
  // The piped reset clears a lane's span registers up to seven cycles after the synchronizer, so a synchronizer
  // beside each port closes it at once. The port opens again only once the column's reset has come and gone,
  // because a column register is the nearest timing point that knows the lane has been reset.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_span_gate
    localparam int HOME = lane % COLUMNS;

    logic port_rst_n;
    logic column_seen;
    logic port_open;

    sync_2ff u_sync (
      .clk(clk),
      .d(rst_n),
      .q(port_rst_n)
    );

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        column_seen <= 1'b0;
        port_open <= 1'b0;
      end
      else if (!column_rst_n[HOME]) begin
        column_seen <= 1'b1;
      end
      else if (column_seen) begin
        port_open <= 1'b1;
      end
    end

    assign span_valid[lane] = lane_span_valid[lane] && port_open && port_rst_n;
  end

  // tie the top chains, stitched after placement
  assign scan_out[4*LANES+4:4*LANES] = '0;

endmodule
