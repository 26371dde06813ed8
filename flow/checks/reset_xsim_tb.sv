`timescale 1ns/1ps

module reset_xsim_tb;

  // Reset lengths (Hubli-BEV specification, section Resets, Minimum lengths): rst_n is
  // held for 24 clk cycles, the specification's minimum; cfg_rst_n for 4 cfg_clk cycles,
  // the length that section derives as needed (q >= p + 4), two fewer than its minimum
  // of 6.
  localparam int RST_CYCLES = 24;
  localparam int CFG_RST_CYCLES = 4;

  // first edges, counted from the first sampling edge, at which each output is loaded
  localparam int REQ_READY_EDGE = 1;
  localparam int OUT_VALID_EDGE = 4;
  localparam int REG_ACK_EDGE = 2;

  localparam real CLK_PERIOD = 0.9434;
  localparam real CFG_PERIOD = 4.0;
  localparam int IDLE_CYCLES = 200;

  // Icarus takes the else branch of an if on an unknown reset, so a long unknown start
  // loads known values into registers that lack a reset. Eight cycles hide a missing
  // out_valid reset, two do not.
  localparam int UNKNOWN_CYCLES = 2;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 'x;
  logic         cfg_rst_n = 'x;
  logic         req_valid = 'x;
  logic         req_ready;
  logic [23:0]  req_coord = 'x;
  logic [7:0]   req_offset = 'x;
  logic [7:0]   req_tag = 'x;
  logic         rad_fill_valid = 'x;
  logic         rad_fill_tile = 'x;
  logic [9:0]   rad_fill_bin = 'x;
  logic [255:0] rad_fill_data = 'x;
  logic         cam_fill_valid = 'x;
  logic         cam_fill_tile = 'x;
  logic [8:0]   cam_fill_cell = 'x;
  logic [127:0] cam_fill_data = 'x;
  logic         reg_req = 'x;
  logic         reg_write = 'x;
  logic [7:0]   reg_addr = 'x;
  logic [31:0]  reg_wdata = 'x;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         out_valid;
  logic [7:0]   out_tag;
  logic [383:0] out_data;
  logic         scan_en = 'x;
  logic [2:0]   scan_in = 'x;
  logic [2:0]   scan_out;

  bev_fuser dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // edges since the first edge that samples each reset low, 0 at that edge
  bit clk_counting = 1'b0;
  bit cfg_counting = 1'b0;
  int clk_edge = -1;
  int cfg_edge = -1;
  int errors = 0;
  int clk_samples = 0;
  int cfg_samples = 0;

  always @(posedge clk) begin
    if (clk_counting) begin
      clk_edge <= clk_edge + 1;
    end
  end

  always @(posedge cfg_clk) begin
    if (cfg_counting) begin
      cfg_edge <= cfg_edge + 1;
    end
  end

  // control outputs, sampled between edges
  always @(negedge clk) begin
    if (clk_edge >= REQ_READY_EDGE) begin
      clk_samples++;
      if ($isunknown(req_ready) && errors++ < 20) begin
        $display("%t: req_ready is %b after edge s+%0d", $time, req_ready, clk_edge);
      end
    end
    if (clk_edge >= OUT_VALID_EDGE && $isunknown(out_valid) && errors++ < 20) begin
      $display("%t: out_valid is %b after edge s+%0d", $time, out_valid, clk_edge);
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_edge >= REG_ACK_EDGE) begin
      cfg_samples++;
      if ($isunknown(reg_ack) && errors++ < 20) begin
        $display("%t: reg_ack is %b after edge p+%0d", $time, reg_ack, cfg_edge);
      end
    end
  end

  // rst_n at its minimum length and cfg_rst_n at its needed length, as given above
  // Each reset falls between edges, so the next edge is the first to sample it.
  initial begin
    repeat (UNKNOWN_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    clk_counting = 1'b1;
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);

    // control inputs settle before release, data inputs stay unknown
    req_valid = 1'b0;
    rad_fill_valid = 1'b0;
    cam_fill_valid = 1'b0;
    scan_en = 1'b0;
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    finish_run();
  end

  initial begin
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    cfg_counting = 1'b1;
    repeat (CFG_RST_CYCLES) @(posedge cfg_clk);
    @(negedge cfg_clk);
    reg_req = 1'b0;
    cfg_rst_n = 1'b1;
  end

  // data outputs are not reset, so their unknown bits are only counted
  function automatic int unknown_bits(input logic [383:0] value);
    int count = 0;
    for (int i = 0; i < 384; i++) begin
      count += $isunknown(value[i]);
    end
    return count;
  endfunction

  task automatic finish_run();
    $display("data outputs, not required known: out_data %0d of 384 bits unknown, out_tag %0d of 8, reg_rdata %0d of 32",
             unknown_bits(out_data), unknown_bits({376'd0, out_tag}), unknown_bits({352'd0, reg_rdata}));
    $display("control outputs sampled: %0d clk cycles, %0d cfg_clk cycles", clk_samples, cfg_samples);
    if (errors || clk_samples < IDLE_CYCLES || cfg_samples == 0) begin
      $display("FAIL: %0d unknown control output samples", errors);
      $fatal(1);
    end
    $display("PASS: req_ready, out_valid and reg_ack are known from reset on");
    $finish;
  endtask

endmodule
