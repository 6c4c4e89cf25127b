`timescale 1ns/1ps

module scan_tb;

  localparam real SHIFT_NS = 10.0;

  logic         clk;
  logic         rst_n = 1'b1;
  logic         hclk;
  logic         hresetn = 1'b1;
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
  logic         rec_ready = 1'b0;
  logic [551:0] cap_in = '0;
  logic [551:0] cap_out;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // the tester's one shift clock drives both clock ports
  logic shift_clock = 1'b0;
  assign clk = shift_clock;
  assign hclk = shift_clock;

  mdd dut (.*);

  `include "scan_chains.svh"

  // one random stream for each chain, long enough to fill the longest chain and empty it again
  localparam int CYCLES = 2 * MAX_LENGTH + 16;
  localparam int SNAPSHOT = MAX_LENGTH + 3;

  bit stream [CHAINS][CYCLES];
  int chain_errors [CHAINS];
  int first_known [CHAINS];
  int errors;

  task automatic chain_error(int chain, string message);
    if (chain_errors[chain] < 4)
      $display("SCAN chain %0d: %s", chain, message);
    chain_errors[chain]++;
    errors++;
  endtask

  // Each scan flop drives SI from QN, so a bit is inverted once at every flop and leaves a chain of
  // length L after L edges, inverted when L is odd. Every flop starts at x, so the output must stay
  // unknown until then.
  task automatic check_outputs(int edge_index);
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      logic expected;
      length = LENGTH[c];
      if (!$isunknown(scan_out[c]) && first_known[c] < 0)
        first_known[c] = edge_index + 1;
      if (edge_index < length - 1) begin
        if (!$isunknown(scan_out[c]))
          chain_error(c, $sformatf("scan_out known after %0d edges, the chain is shorter than %0d", edge_index + 1, length));
      end else begin
        expected = stream[c][edge_index - length + 1] ^ length[0];
        if (scan_out[c] !== expected)
          chain_error(c, $sformatf("scan_out %b after %0d edges, %b expected", scan_out[c], edge_index + 1, expected));
      end
    end
  endtask

  // every flop in its reported place
  task automatic check_flops(int edge_index);
    for (int c = 0; c < CHAINS; c++) begin
      for (int k = 0; k < LENGTH[c]; k++) begin
        logic expected;
        expected = stream[c][edge_index - k] ^ ~k[0];
        if (chain_state[c][k] !== expected)
          chain_error(c, $sformatf("flop %0d holds %b after %0d edges, %b expected", k, chain_state[c][k], edge_index + 1, expected));
      end
    end
  endtask

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      first_known[c] = -1;
      for (int t = 0; t < CYCLES; t++)
        stream[c][t] = 1'($urandom);
    end

    // known words in every macro before the first edge
    #1;
    -> sram_check_pkg::load;
    #1;
    if (sram_check_pkg::loaded != MACROS) begin
      $display("SCAN %0d of %0d macros loaded", sram_check_pkg::loaded, MACROS);
      errors++;
    end

    // shift: data set while the clock is low, outputs read a quarter period after the edge
    for (int t = 0; t < CYCLES; t++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stream[c][t];
      #(SHIFT_NS / 2) shift_clock = 1'b1;
      #(SHIFT_NS / 4);
      check_outputs(t);
      if (t == SNAPSHOT)
        check_flops(t);
      #(SHIFT_NS / 4) shift_clock = 1'b0;
    end

    // the macros were never enabled while scan_en was high
    -> sram_check_pkg::compare;
    #1;
    if (sram_check_pkg::compared != MACROS || sram_check_pkg::changed_words != 0) begin
      $display("SCAN macros: %0d of %0d compared, %0d words changed by the shift", sram_check_pkg::compared, MACROS,
               sram_check_pkg::changed_words);
      errors++;
    end

    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d: %0d flops and %0d lockup latches reported, first output after %0d edges, %0d errors",
               c, LENGTH[c], LOCKUPS[c], first_known[c], chain_errors[c]);
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d cycles, every flop in place, %0d macros unchanged", CHAINS, CYCLES,
               MACROS);
    end else begin
      $display("SCAN FAIL: %0d errors", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
