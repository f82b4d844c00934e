// Four-state reset bench
`timescale 1ns/1ps
module xprop_bench;

  localparam real CORE_HALF = 0.5;
  localparam real FABRIC_HALF = 1.25;
  localparam int RESET_CORE_CYCLES = 40;
  localparam int CHECK_AFTER = 16;
  localparam int CORE_CYCLES = 700;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic         lookup_req_valid;
  logic         lookup_req_ready;
  logic [31:0]  lookup_req_lpa;
  logic         lookup_rsp_valid;
  logic [1:0]   lookup_rsp_status;
  logic [31:0]  lookup_rsp_ppa;
  logic         update_req_valid;
  logic         update_req_ready;
  logic [31:0]  update_req_lpa;
  logic [31:0]  update_req_ppa;
  logic [3:0]   update_req_id;
  logic         update_rsp_valid;
  logic [3:0]   update_rsp_id;
  logic [1:0]   update_rsp_status;
  logic         fill_valid;
  logic         fill_ready;
  logic         fill_first;
  logic [21:0]  fill_segment;
  logic [255:0] fill_data;
  logic         fill_done_valid;
  logic [21:0]  fill_done_segment;
  logic [1:0]   fill_done_status;
  logic [6:0]   fill_done_extents;
  logic         writeback_valid;
  logic         writeback_ready;
  logic         writeback_first;
  logic         writeback_last;
  logic [127:0] writeback_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  l2pc_top dut (.*);

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) hclk = ~hclk;

  // Check the control outputs on every edge from CHECK_AFTER core cycles after both resets rise
  logic checking = 1'b0;
  int   core_checked = 0;
  int   fabric_checked = 0;
  int   unknown = 0;

  task automatic report_unknown(string name, string value);
    if (unknown < 10) $display("xprop: %0t ns: %s is %s", $realtime, name, value);
    unknown++;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_checked++;
      if ($isunknown(lookup_req_ready)) report_unknown("lookup_req_ready", $sformatf("%b", lookup_req_ready));
      if ($isunknown(lookup_rsp_valid)) report_unknown("lookup_rsp_valid", $sformatf("%b", lookup_rsp_valid));
      if ($isunknown(lookup_rsp_status)) report_unknown("lookup_rsp_status", $sformatf("%b", lookup_rsp_status));
      if ($isunknown(update_req_ready)) report_unknown("update_req_ready", $sformatf("%b", update_req_ready));
      if ($isunknown(update_rsp_valid)) report_unknown("update_rsp_valid", $sformatf("%b", update_rsp_valid));
      if ($isunknown(update_rsp_status)) report_unknown("update_rsp_status", $sformatf("%b", update_rsp_status));
      if ($isunknown(fill_ready)) report_unknown("fill_ready", $sformatf("%b", fill_ready));
      if ($isunknown(fill_done_valid)) report_unknown("fill_done_valid", $sformatf("%b", fill_done_valid));
      if ($isunknown(fill_done_status)) report_unknown("fill_done_status", $sformatf("%b", fill_done_status));
      if ($isunknown(writeback_valid)) report_unknown("writeback_valid", $sformatf("%b", writeback_valid));
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      fabric_checked++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // Show the responses
  always @(posedge core_clk) begin
    if (lookup_rsp_valid === 1'b1) $display("xprop: lookup response, status %b, ppa %h", lookup_rsp_status, lookup_rsp_ppa);
    if (update_rsp_valid === 1'b1) $display("xprop: update response %0d, status %b", update_rsp_id, update_rsp_status);
    if (fill_done_valid === 1'b1) $display("xprop: fill of segment %0d done, status %b, %0d extents", fill_done_segment, fill_done_status, fill_done_extents);
  end

  // Core port driver: X payload while idle, ready taken at the rising edge
  task automatic core_idle();
    lookup_req_valid = 1'b0;
    lookup_req_lpa   = 'x;
    update_req_valid = 1'b0;
    update_req_lpa   = 'x;
    update_req_ppa   = 'x;
    update_req_id    = 'x;
    fill_valid       = 1'b0;
    fill_first       = 1'bx;
    fill_segment     = 'x;
    fill_data        = 'x;
  endtask

  task automatic lookup(logic [31:0] lpa);
    lookup_req_valid = 1'b1;
    lookup_req_lpa   = lpa;
    do @(posedge core_clk); while (lookup_req_ready !== 1'b1);
    @(negedge core_clk);
    lookup_req_valid = 1'b0;
    lookup_req_lpa   = 'x;
    $display("xprop: lookup %h accepted", lpa);
  endtask

  task automatic update(logic [31:0] lpa, logic [31:0] ppa, logic [3:0] id);
    update_req_valid = 1'b1;
    update_req_lpa   = lpa;
    update_req_ppa   = ppa;
    update_req_id    = id;
    do @(posedge core_clk); while (update_req_ready !== 1'b1);
    @(negedge core_clk);
    update_req_valid = 1'b0;
    update_req_lpa   = 'x;
    update_req_ppa   = 'x;
    update_req_id    = 'x;
    $display("xprop: update %0d accepted", id);
  endtask

  // Fill one segment of a single run of pages
  task automatic fill(logic [21:0] segment, logic [31:0] first_ppa);
    for (int beat = 0; beat < 128; beat++) begin
      fill_valid   = 1'b1;
      fill_first   = (beat == 0);
      fill_segment = segment;
      for (int lane = 0; lane < 8; lane++) fill_data[32*lane +: 32] = first_ppa + 32'(8 * beat + lane);
      do @(posedge core_clk); while (fill_ready !== 1'b1);
      @(negedge core_clk);
    end
    fill_valid   = 1'b0;
    fill_first   = 1'bx;
    fill_segment = 'x;
    fill_data    = 'x;
    $display("xprop: 128 fill beats of segment %0d accepted", segment);
  endtask

  // AHB-Lite driver: address phase, then data phase until the slave is ready
  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    ahb_hburst = 'x;
    ahb_hprot  = 'x;
    ahb_hwdata = 'x;
  endtask

  task automatic ahb_transfer(logic write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_idle();
    if (write) ahb_hwdata = wdata;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    $display("xprop: AHB %0s %h: data %h, response %b", write ? "write" : "read", address, write ? wdata : ahb_hrdata, ahb_hresp);
    @(negedge hclk);
    ahb_hwdata = 'x;
  endtask

  // Core traffic after the reset
  initial begin
    @(posedge checking);
    @(negedge core_clk);
    lookup(32'h0000_0400);
    lookup(32'h0000_0c00);
    update(32'h0000_0800, 32'h1234_5678, 4'd3);
    fill(22'd5, 32'h0010_0000);
    repeat (40) @(negedge core_clk);
    lookup(32'h0000_1400 + 32'd17);
    lookup(32'h0000_1800);
  end

  // Fabric traffic after the reset
  initial begin
    @(posedge checking);
    @(negedge hclk);
    ahb_transfer(1'b0, 12'h000, 3'd2, 'x);
    ahb_transfer(1'b1, 12'h004, 3'd2, 32'hcafe_0001);
    ahb_transfer(1'b0, 12'h004, 3'd2, 'x);
    ahb_transfer(1'b0, 12'h00c, 3'd2, 'x);
    ahb_transfer(1'b0, 12'h010, 3'd2, 'x);
    ahb_transfer(1'b0, 12'h004, 3'd1, 'x);
    ahb_transfer(1'b0, 12'h800, 3'd2, 'x);
  end

  // Write-back ready at random
  always @(negedge core_clk) begin
    if (checking) writeback_ready = 1'($urandom_range(1));
  end

  // Hold every input unknown in the reset, then release both resets and start checking
  initial begin
    $display("xprop: every register and SRAM word starts unknown, every input is unknown in the reset");
    lookup_req_valid = 1'bx;
    lookup_req_lpa   = 'x;
    update_req_valid = 1'bx;
    update_req_lpa   = 'x;
    update_req_ppa   = 'x;
    update_req_id    = 'x;
    fill_valid       = 1'bx;
    fill_first       = 1'bx;
    fill_segment     = 'x;
    fill_data        = 'x;
    writeback_ready  = 1'bx;
    ahb_hsel         = 1'bx;
    ahb_htrans       = 'x;
    ahb_haddr        = 'x;
    ahb_hwrite       = 1'bx;
    ahb_hsize        = 'x;
    ahb_hburst       = 'x;
    ahb_hprot        = 'x;
    ahb_hwdata       = 'x;
    repeat (RESET_CORE_CYCLES) @(negedge core_clk);
    core_idle();
    ahb_idle();
    writeback_ready = 1'b0;
    @(negedge hclk);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    $display("xprop: both resets rise at %0t ns, after %0d core cycles low", $realtime, RESET_CORE_CYCLES);
    repeat (CHECK_AFTER) @(posedge core_clk);
    @(negedge core_clk);
    checking = 1'b1;
    $display("xprop: checking every control output from %0d core cycles after the resets rise", CHECK_AFTER);
    repeat (CORE_CYCLES) @(negedge core_clk);
    $display("xprop: %0d core and %0d fabric edges checked, %0d unknown values", core_checked, fabric_checked, unknown);
    if (unknown == 0) $display("XPROP PASS: no control output unknown from %0d core cycles after reset", CHECK_AFTER);
    else $display("XPROP FAIL: %0d unknown control output values", unknown);
    $finish;
  end

endmodule
