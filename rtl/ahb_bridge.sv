module ahb_bridge (
  input  logic        hclk,
  input  logic        fabric_reset,
  input  logic        clk,
  input  logic        bridge_reset,
  input  logic        core_reset,
  input  logic        table_ready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  output logic        bus_req,
  output logic [15:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_err,
  input  logic        irq_level
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    FABRIC_IDLE,
    FABRIC_HOLD,
    FABRIC_WRITE_DATA,
    FABRIC_WAIT,
    FABRIC_ERROR_FIRST,
    FABRIC_ERROR_LAST
  } fabric_state_t;

  // hclk side
  fabric_state_t state_q;
  fabric_state_t state_next;
  logic          hreadyout_q;
  logic          hresp_q;
  logic [31:0]   hrdata_q;
  logic          req_toggle_q;
  logic          ack_okay_sync;
  logic          ack_error_sync;
  logic          ack_okay_seen_q;
  logic          ack_error_seen_q;
  logic          okay_event;
  logic          error_event;
  logic          irq_sync;
  logic          irq_q;
  logic [15:0]   fabric_addr_q;
  logic          fabric_write_q;
  logic          fabric_fault_q;
  logic [31:0]   fabric_wdata_q;
  logic          accept;
  logic          word_access;
  logic          hold_next;
  logic [2:0]    hold_history_q;
  logic          read_done;

  // clk side
  logic          req_sync;
  logic          req_seen_q;
  logic          ack_okay_toggle_q;
  logic          ack_error_toggle_q;
  logic          busy_q;
  logic          drop_q;
  logic          bus_req_q;
  logic [15:0]   bus_addr_q;
  logic          bus_write_q;
  logic [31:0]   bus_wdata_q;
  logic [31:0]   rsp_rdata_q;
  logic          start;
  logic          reject;
  logic          issue;
  logic          abort;
  logic          finish;
  logic          busy_next;
  logic          answer_okay;
  logic          answer_error;

  // address phase, IDLE and BUSY ignored
  assign accept = ahb_hsel & ahb_hready & ((ahb_htrans == HTRANS_NONSEQ) | (ahb_htrans == HTRANS_SEQ)) & hreadyout_q;
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);

  // acknowledges from clk, one toggle for each response
  sync_2ff u_ack_okay_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (ack_okay_toggle_q),
    .q     (ack_okay_sync)
  );

  sync_2ff u_ack_error_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (ack_error_toggle_q),
    .q     (ack_error_sync)
  );

  assign okay_event = ack_okay_sync ^ ack_okay_seen_q;
  assign error_event = ack_error_sync ^ ack_error_seen_q;

  // transfer state
  always_comb begin
    state_next = state_q;
    case (state_q)
      FABRIC_HOLD: begin
        if (fabric_fault_q) begin
          state_next = FABRIC_ERROR_FIRST;
        end else if (fabric_write_q) begin
          state_next = FABRIC_WRITE_DATA;
        end else begin
          state_next = FABRIC_WAIT;
        end
      end
      FABRIC_WRITE_DATA: begin
        state_next = FABRIC_WAIT;
      end
      FABRIC_WAIT: begin
        if (okay_event) begin
          state_next = FABRIC_IDLE;
        end else if (error_event) begin
          state_next = FABRIC_ERROR_FIRST;
        end
      end
      FABRIC_ERROR_FIRST: begin
        state_next = FABRIC_ERROR_LAST;
      end
      default: begin
        if (!accept) begin
          state_next = FABRIC_IDLE;
        end else if (!word_access) begin
          state_next = FABRIC_ERROR_FIRST;
        end else if (ahb_hwrite) begin
          state_next = FABRIC_WRITE_DATA;
        end else begin
          state_next = FABRIC_WAIT;
        end
      end
    endcase
  end

  // a master may start a transfer in the first cycle after hresetn rises,
  // while the synchronized reset is still high, so that transfer is held in
  // wait states and goes ahead once the reset ends. The hold lasts three
  // cycles at most in reset, which covers the synchronizer's tail. Masters
  // drive IDLE while hresetn is low, so the history of accepts clears and a
  // hold state found at power-up drains away.
  assign hold_next = accept | ((state_q == FABRIC_HOLD) & (hold_history_q != 3'd0));

  always_ff @(posedge hclk) begin
    hold_history_q <= {hold_history_q[1:0], accept};
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      state_q <= hold_next ? FABRIC_HOLD : FABRIC_IDLE;
      hreadyout_q <= ~hold_next;
      hresp_q <= 1'b0;
      req_toggle_q <= 1'b0;
      ack_okay_seen_q <= 1'b0;
      ack_error_seen_q <= 1'b0;
    end else begin
      state_q <= state_next;
      hreadyout_q <= (state_next == FABRIC_IDLE) | (state_next == FABRIC_ERROR_LAST);
      hresp_q <= (state_next == FABRIC_ERROR_FIRST) | (state_next == FABRIC_ERROR_LAST);
      ack_okay_seen_q <= ack_okay_sync;
      ack_error_seen_q <= ack_error_sync;
      if (state_next == FABRIC_WAIT && state_q != FABRIC_WAIT) begin
        req_toggle_q <= ~req_toggle_q;
      end
    end
  end

  // qualified data toward clk
  always_ff @(posedge hclk) begin
    if (accept) begin
      fabric_addr_q <= ahb_haddr;
      fabric_write_q <= ahb_hwrite;
      fabric_fault_q <= ~word_access;
    end
    if (state_q == FABRIC_WRITE_DATA) begin
      fabric_wdata_q <= ahb_hwdata;
    end
  end

  // read data, zero outside a read that completes
  assign read_done = (state_q == FABRIC_WAIT) & okay_event & ~fabric_write_q;

  always_ff @(posedge hclk) begin
    if (read_done) begin
      hrdata_q <= rsp_rdata_q;
    end else begin
      hrdata_q <= '0;
    end
  end

  // interrupt
  sync_2ff u_irq_sync (
    .clk   (hclk),
    .reset (fabric_reset),
    .d     (irq_level),
    .q     (irq_sync)
  );

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_sync;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign ahb_irq = irq_q;

  // request from hclk
  sync_2ff u_req_sync (
    .clk   (clk),
    .reset (bridge_reset),
    .d     (req_toggle_q),
    .q     (req_sync)
  );

  // a request is refused at once while the core is in reset or sweeping, so the
  // fabric side always takes its response from an acknowledge toggle
  assign start = (req_sync ^ req_seen_q) & ~busy_q & ~bridge_reset;
  assign reject = start & (core_reset | ~table_ready);
  assign issue = start & ~core_reset & table_ready;

  // a core reset ends the access in ctrl_regs and wins over an acknowledge in
  // the same cycle, because ctrl_regs masks the schema request of that cycle
  assign abort = busy_q & core_reset;
  assign finish = busy_q & bus_ack & ~core_reset;
  assign busy_next = (busy_q & ~bus_ack) | issue;

  // busy follows ctrl_regs and survives a bridge reset, so an access already in
  // ctrl_regs runs to its end, its acknowledge is dropped and no new access
  // overtakes it
  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      busy_q <= busy_next;
      drop_q <= busy_next & (drop_q | bridge_reset);
    end
  end

  assign answer_okay = finish & ~bus_err & ~drop_q;
  assign answer_error = reject | ((abort | (finish & bus_err)) & ~drop_q);

  always_ff @(posedge clk) begin
    if (bridge_reset) begin
      req_seen_q <= 1'b0;
      ack_okay_toggle_q <= 1'b0;
      ack_error_toggle_q <= 1'b0;
      bus_req_q <= 1'b0;
    end else begin
      bus_req_q <= issue;
      if (start) begin
        req_seen_q <= req_sync;
      end
      if (answer_okay) begin
        ack_okay_toggle_q <= ~ack_okay_toggle_q;
      end
      if (answer_error) begin
        ack_error_toggle_q <= ~ack_error_toggle_q;
      end
    end
  end

  // qualified data from hclk
  always_ff @(posedge clk) begin
    if (issue) begin
      bus_addr_q <= fabric_addr_q;
      bus_write_q <= fabric_write_q;
      bus_wdata_q <= fabric_wdata_q;
    end
  end

  // read data toward hclk
  always_ff @(posedge clk) begin
    if (finish) begin
      rsp_rdata_q <= bus_rdata;
    end
  end

  assign bus_req = bus_req_q;
  assign bus_addr = bus_addr_q;
  assign bus_write = bus_write_q;
  assign bus_wdata = bus_wdata_q;

endmodule
