module entry_queue
  import mdd_pkg::*;
#(
  parameter int EXTRACTORS = 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [EXTRACTORS-1:0]   push_valid,
  input  entry_t [EXTRACTORS-1:0] push_entry,
  output logic                    push_room,
  output logic [1:0]              head_valid,
  output entry_t [1:0]            head_entry,
  input  logic [1:0]              head_pop
);

  // two head registers in front of a circular store, sixteen entries in all
  localparam int DEPTH = 16;
  localparam int STORE = DEPTH - 2;
  // entries of four issue cycles can arrive after the flag last showed room: the walker's issue register,
  // the extractor's two stages and this flag's own register
  localparam int ROOM = 4 * EXTRACTORS;

  function automatic logic [STORE-1:0] rotate(input logic [STORE-1:0] one_hot, input logic [1:0] step);
    rotate = one_hot;
    for (int k = 0; k < 3; k++) begin
      if (step > 2'(k)) begin
        rotate = {rotate[STORE-2:0], rotate[STORE-1]};
      end
    end
  endfunction

  function automatic logic [3:0] wrap(input logic [4:0] position);
    if (position >= 5'(STORE)) begin
      wrap = 4'(position - 5'(STORE));
    end else begin
      wrap = position[3:0];
    end
  endfunction

  entry_t [STORE-1:0] store_q;
  logic [STORE-1:0]   read_q;
  logic [3:0]         write_q;
  logic [3:0]         stored_q;
  logic [1:0]         head_valid_q;
  entry_t [1:0]       head_q;
  logic               room_q;

  // pushes padded to four
  entry_t [3:0] pushed;
  logic [1:0]   push_count;

  always_comb begin
    pushed = '0;
    push_count = '0;
    for (int k = 0; k < EXTRACTORS; k++) begin
      pushed[k] = push_entry[k];
      push_count = push_count + 2'(push_valid[k]);
    end
  end

  // the first four of heads, store and pushes, before the pop
  logic [1:0]   head_count;
  entry_t       store_first;
  entry_t       store_second;
  entry_t [3:0] follow;
  logic [4:0]   total;

  assign head_count = 2'(head_valid_q[0]) + 2'(head_valid_q[1]);
  // even and odd slots are read apart, since the two entries at the read pointer always lie in both halves
  entry_t even_read;
  entry_t odd_read;
  logic   read_odd;

  always_comb begin
    even_read = '0;
    odd_read = '0;
    read_odd = 1'b0;
    for (int k = 0; k < STORE / 2; k++) begin
      even_read = even_read | (store_q[2*k] & {$bits(entry_t){read_q[2*k] | read_q[(2*k + STORE - 1) % STORE]}});
      odd_read = odd_read | (store_q[2*k+1] & {$bits(entry_t){read_q[2*k+1] | read_q[2*k]}});
      read_odd = read_odd | read_q[2*k+1];
    end
  end

  assign store_first = read_odd ? odd_read : even_read;
  assign store_second = read_odd ? even_read : odd_read;
  assign total = 5'(head_count) + 5'(stored_q) + 5'(push_count);

  always_comb begin
    case (head_count)
      2'd0: begin
        follow = pushed;
      end
      2'd1: begin
        follow[0] = head_q[0];
        follow[1] = pushed[0];
        follow[2] = pushed[1];
        follow[3] = pushed[2];
      end
      default: begin
        follow[0] = head_q[0];
        follow[1] = head_q[1];
        if (stored_q != 4'd0) begin
          follow[2] = store_first;
        end else begin
          follow[2] = pushed[0];
        end
        if (stored_q > 4'd1) begin
          follow[3] = store_second;
        end else if (stored_q == 4'd1) begin
          follow[3] = pushed[0];
        end else begin
          follow[3] = pushed[1];
        end
      end
    endcase
  end

  // outcomes for each pop count, chosen by the late pop at the end
  logic [1:0]      pop_count;
  logic [4:0]      offered;
  logic [2:0][4:0] remaining;
  logic [2:0][3:0] stored_next;
  logic [2:0][STORE-1:0] read_next;
  logic [2:0]      room_next;
  logic [2:0][1:0] valid_next;

  assign pop_count = head_pop[1] ? 2'd2 : 2'(head_pop[0]);
  assign offered = 5'(stored_q) + 5'(push_count);

  for (genvar p = 0; p < 3; p++) begin : g_outcome
    logic [2:0] wanted;
    logic [1:0] taken;

    assign wanted = 3'(p) + 3'd2 - 3'(head_count);
    assign taken = (5'(wanted) > offered) ? offered[1:0] : wanted[1:0];
    assign remaining[p] = total - 5'(p);
    assign stored_next[p] = 4'(offered - 5'(taken));
    assign read_next[p] = rotate(read_q, taken);
    assign room_next[p] = remaining[p] <= 5'(DEPTH - ROOM);
    assign valid_next[p][0] = remaining[p] != 5'd0;
    assign valid_next[p][1] = remaining[p] > 5'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid_q <= '0;
      read_q <= STORE'(1);
      write_q <= '0;
      stored_q <= '0;
      room_q <= 1'b0;
    end else begin
      head_valid_q <= valid_next[pop_count];
      read_q <= read_next[pop_count];
      write_q <= wrap(5'(write_q) + 5'(push_count));
      stored_q <= stored_next[pop_count];
      room_q <= room_next[pop_count];
    end
  end

  always_ff @(posedge clk) begin
    if (pop_count != 2'd0 || head_valid_q != 2'b11) begin
      case (pop_count)
        2'd0: begin
          head_q[0] <= follow[0];
          head_q[1] <= follow[1];
        end
        2'd1: begin
          head_q[0] <= follow[1];
          head_q[1] <= follow[2];
        end
        default: begin
          head_q[0] <= follow[2];
          head_q[1] <= follow[3];
        end
      endcase
    end
  end

  // every push is written to the store; entries that went straight to the heads are skipped by the read pointer.
  // consecutive pushes alternate between the even and odd slots, so each half takes at most two inputs
  localparam int LANES = (EXTRACTORS + 1) / 2;

  entry_t [1:0][LANES-1:0] half_in;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      half_in[0][m] = write_q[0] ? pushed[2*m+1] : pushed[2*m];
      half_in[1][m] = write_q[0] ? pushed[2*m] : pushed[2*m+1];
    end
  end

  for (genvar slot = 0; slot < STORE; slot++) begin : g_store
    logic [3:0] offset;

    assign offset = wrap(5'(slot) + 5'(STORE) - 5'(write_q));

    always_ff @(posedge clk) begin
      if (offset < 4'(push_count)) begin
        store_q[slot] <= half_in[slot % 2][offset[3:1]];
      end
    end
  end

  // the first push stands in for a missing first head, so an entry can issue in the cycle it arrives
  assign head_valid[0] = head_valid_q[0] | push_valid[0];
  assign head_valid[1] = head_valid_q[1];
  assign head_entry[0] = head_valid_q[0] ? head_q[0] : pushed[0];
  assign head_entry[1] = head_q[1];
  assign push_room = room_q;

endmodule
