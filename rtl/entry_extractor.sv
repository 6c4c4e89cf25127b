module entry_extractor
  import mdd_pkg::*;
#(
  parameter int FEED = 0
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  input  logic [511:0] window,
  input  logic [5:0]   start,
  input  logic [5:0]   length,
  input  logic [19:0]  offsets_a,
  input  logic [14:0]  offsets_b,
  input  logic [3:0]   msg_num,

  output logic         out_valid,
  output entry_t       out_entry,
  output logic         busy
);

  // stage 1: rotate the window copy to the entry start
  logic [1023:0] window_twice;
  logic [255:0]  rotated;
  logic [255:0]  masked;

  assign window_twice = {window, window};
  assign rotated = window_twice[start * 8 +: 256];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      masked[i * 8 +: 8] = (6'(i) < length) ? rotated[i * 8 +: 8] : 8'd0;
    end
  end

  logic         stage_valid;
  logic [255:0] stage_bytes;
  logic [19:0]  stage_offsets_a;
  logic [14:0]  stage_offsets_b;
  logic [3:0]   stage_msg_num;

  always_ff @(posedge clk) begin
    stage_bytes <= masked;
    stage_offsets_a <= offsets_a;
    stage_offsets_b <= offsets_b;
    stage_msg_num <= msg_num;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  // stage 2: field split, bytes past the first 32 read as zero
  logic [511:0] padded;
  logic [7:0]   price_level;
  logic [7:0]   entry_type;
  logic [7:0]   update_action;
  logic [31:0]  quantity;
  logic [31:0]  sid;
  logic [31:0]  seq;
  logic [63:0]  price;

  assign padded = {256'd0, stage_bytes};
  assign price_level = padded[stage_offsets_a[4:0] * 8 +: 8];
  assign entry_type = padded[stage_offsets_a[9:5] * 8 +: 8];
  assign update_action = padded[stage_offsets_a[14:10] * 8 +: 8];
  assign quantity = padded[stage_offsets_a[19:15] * 8 +: 32];
  assign sid = padded[stage_offsets_b[4:0] * 8 +: 32];
  assign seq = padded[stage_offsets_b[9:5] * 8 +: 32];
  assign price = padded[stage_offsets_b[14:10] * 8 +: 64];

  always_ff @(posedge clk) begin
    out_entry.msg_num <= stage_msg_num;
    out_entry.feed <= 1'(FEED);
    out_entry.price_level <= price_level;
    out_entry.update_action <= update_action;
    out_entry.entry_type <= entry_type;
    out_entry.quantity <= quantity;
    out_entry.price <= price;
    out_entry.seq <= seq;
    out_entry.sid <= sid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  assign busy = stage_valid | out_valid;

endmodule
