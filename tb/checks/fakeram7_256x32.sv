module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  // every word reads x until it is written
  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // A read at an unknown address gives x; an unknown write or enable is taken as a write anywhere.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown(addr_in) && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && !$isunknown(addr_in) && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (ce_in !== 1'b0 && we_in === 1'b0) begin
      rd_out <= {BITS{1'bx}};
    end else if (ce_in !== 1'b0) begin
      for (int i = 0; i < WORD_DEPTH; i++)
        mem[i] <= {BITS{1'bx}};
      rd_out <= {BITS{1'bx}};
    end
  end

  // known contents for the scan test
  int key;
  initial key = $urandom;

  always @(sram_check_pkg::load) begin
    for (int i = 0; i < WORD_DEPTH; i++)
      mem[i] = BITS'(sram_check_pkg::word_pattern(i, key));
    sram_check_pkg::loaded++;
  end

  always @(sram_check_pkg::compare) begin
    for (int i = 0; i < WORD_DEPTH; i++) begin
      if (mem[i] !== BITS'(sram_check_pkg::word_pattern(i, key))) begin
        if (sram_check_pkg::changed_words < 8)
          $display("SRAM %m word %0d changed to %h", i, mem[i]);
        sram_check_pkg::changed_words++;
      end
    end
    sram_check_pkg::compared++;
  end

endmodule
