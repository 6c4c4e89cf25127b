`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_NS = 1.241;
  localparam real HCLK_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int SWEEP_CYCLES = 256;
  // two synchronizer stages and the register behind them
  localparam int SETTLE_CYCLES = 8;
  localparam logic [15:0] STATUS = 16'h0008;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;
  logic [127:0] feed_a_tdata = '0;
  logic [15:0]  feed_a_tkeep = '0;
  logic         feed_a_tlast = 1'b0;
  logic         feed_a_tvalid = 1'b0;
  logic [127:0] feed_b_tdata = '0;
  logic [15:0]  feed_b_tkeep = '0;
  logic         feed_b_tlast = 1'b0;
  logic         feed_b_tvalid = 1'b0;
  logic [383:0] rec_data;
  logic [1:0]   rec_valid;
  logic         rec_ready = 1'b1;
  logic [551:0] cap_in = '0;
  logic [551:0] cap_out;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mdd dut (.*);

  always #(CLK_NS / 2) clk = ~clk;
  always #(HCLK_NS / 2) hclk = ~hclk;

  // the only slave on the bus; an unknown hreadyout is reported below and not fed back
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  // monitors, armed at the end of each reset's least length
  bit core_armed;
  bit fabric_armed;
  int unknowns;

  task automatic report_unknown(string name, string value, string clock);
    if (unknowns < 20)
      $display("XPROP %s is %s at %0.3f ns (%s)", name, value, $realtime, clock);
    unknowns++;
  endtask

  always @(negedge clk) begin
    if (core_armed && $isunknown(rec_valid))
      report_unknown("rec_valid", $sformatf("%b", rec_valid), "clk");
  end

  always @(negedge hclk) begin
    if (fabric_armed && $isunknown(ahb_hreadyout))
      report_unknown("ahb_hreadyout", $sformatf("%b", ahb_hreadyout), "hclk");
    if (fabric_armed && $isunknown(ahb_hresp))
      report_unknown("ahb_hresp", $sformatf("%b", ahb_hresp), "hclk");
    if (fabric_armed && $isunknown(ahb_irq))
      report_unknown("ahb_irq", $sformatf("%b", ahb_irq), "hclk");
  end

  // resets at their least length, released a little after an edge
  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    core_armed = 1'b1;
    #0.1 rst_n = 1'b1;
  endtask

  task automatic fabric_reset();
    hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
    fabric_armed = 1'b1;
    #0.1 hresetn = 1'b1;
  endtask

  // one read, single transfer, with a bound on its wait states
  int failures;

  task automatic read_status(string step);
    logic [31:0] data;
    logic        error;
    int          waits;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = STATUS;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    do @(posedge hclk); while (ahb_hready !== 1'b1);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < 64);
    data = ahb_hrdata;
    error = ahb_hresp;
    $display("XPROP %s: STATUS read %h, hresp %b, %0d wait states", step, data, error, waits - 1);
    if (waits >= 64 || error !== 1'b0 || data[0] !== 1'b1 || $isunknown(data)) begin
      $display("XPROP %s: the STATUS read did not complete with OKAY and table ready", step);
      failures++;
    end
  endtask

  initial begin
    // power-up from x: both resets together, then the sweep
    fork
      core_reset();
      fabric_reset();
    join
    repeat (SWEEP_CYCLES + SETTLE_CYCLES) @(posedge clk);
    read_status("power-up");

    // each reset alone
    fabric_reset();
    repeat (SETTLE_CYCLES) @(posedge hclk);
    read_status("fabric reset");
    core_reset();
    repeat (SWEEP_CYCLES + SETTLE_CYCLES) @(posedge clk);
    read_status("core reset");
    repeat (16) @(posedge hclk);

    if (unknowns == 0 && failures == 0) begin
      $display("XPROP PASS: rec_valid, ahb_hreadyout, ahb_hresp and ahb_irq known from the end of each reset");
    end else begin
      $display("XPROP FAIL: %0d unknown control outputs, %0d failed reads", unknowns, failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  initial begin
    #20us;
    $display("XPROP FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
