// March C- BIST controller for every SRAM wrapper, followed by the functional-port test.
// A run starts when the synchronized BIST request is seen with the core out of
// reset, takes the functional ports, enables the BIST ports with a quiet cycle
// on both sides of every bist_en change, and sweeps one 256-word address
// counter through the elements. The pass bits are set only at the end of a
// complete run, so an abort or a core reset leaves them cleared.
module bist_ctrl
  import stylus_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bist_req,
  output logic                bist_en,
  output logic                bist_men,
  output logic                bist_wen,
  output logic                bist_ren,
  output logic [7:0]          bist_addr,
  output logic [1:0]          bist_data_sel,
  output logic                bist_fport,
  output logic                bist_check,
  input  logic [NUM_BINS+1:0] bist_fail,
  output logic                bist_active,
  output logic                bist_end,
  output logic                bist_done,
  output logic [NUM_BINS+1:0] bist_pass
);

  typedef enum logic [3:0] {
    IDLE,
    TAKE,
    ENTER,
    SETTLE,
    MARCH,
    LEAVE_GUARD,
    LEAVE,
    LEAVE_SETTLE,
    PORT_TEST,
    DRAIN,
    HOLD
  } state_t;

  // background codes of the wrapper collars
  localparam logic [1:0] ZEROS = 2'd0;
  localparam logic [1:0] ONES = 2'd1;
  localparam logic [1:0] PATTERN = 2'd2;
  localparam logic [1:0] MASKED_COMPLEMENT = 2'd3;

  localparam logic [3:0] LAST_MARCH_ELEMENT = 4'd5;
  localparam logic [3:0] LAST_ELEMENT = 4'd8;

  // The last read's result reaches bist_fail four edges after it leaves the
  // sequencer (bus register, macro, read register, fail flag). Three drain
  // cycles and the first cycle in HOLD cover them.
  localparam logic [1:0] DRAIN_LAST = 2'd2;

  logic       request;
  state_t     state;
  state_t     state_next;
  logic [3:0] element;
  logic       second_op;
  logic [7:0] address;
  logic [1:0] drain_count;

  logic       has_second_op;
  logic       descending;
  logic       op_write;
  logic [1:0] op_sel;
  logic       address_last;
  logic       element_last_op;
  logic [3:0] element_next;
  logic       next_descending;

  logic       run_state;
  logic       access_state;
  logic       enable_state;

  // request synchronizer
  sync_2ff u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(bist_req),
    .q(request)
  );

  // element table
  always_comb begin
    has_second_op = 1'b0;
    descending = 1'b0;
    op_write = 1'b0;
    op_sel = ZEROS;
    case (element)
      4'd0: begin
        op_write = 1'b1;
        op_sel = ZEROS;
      end
      4'd1: begin
        has_second_op = 1'b1;
        op_write = second_op;
        op_sel = second_op ? ONES : ZEROS;
      end
      4'd2: begin
        has_second_op = 1'b1;
        op_write = second_op;
        op_sel = second_op ? ZEROS : ONES;
      end
      4'd3: begin
        has_second_op = 1'b1;
        descending = 1'b1;
        op_write = second_op;
        op_sel = second_op ? ONES : ZEROS;
      end
      4'd4: begin
        has_second_op = 1'b1;
        descending = 1'b1;
        op_write = second_op;
        op_sel = second_op ? ZEROS : ONES;
      end
      4'd5: begin
        op_sel = ZEROS;
      end
      4'd6: begin
        op_write = 1'b1;
        op_sel = PATTERN;
      end
      4'd7: begin
        has_second_op = 1'b1;
        op_write = second_op;
        op_sel = second_op ? MASKED_COMPLEMENT : PATTERN;
      end
      default: begin
        op_sel = ONES;
      end
    endcase
  end

  assign address_last = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_last_op = address_last && (second_op || !has_second_op);
  assign element_next = element + 4'd1;
  assign next_descending = (element_next == 4'd3) || (element_next == 4'd4);

  // sequencer
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request) begin
          state_next = TAKE;
        end
      end
      TAKE: begin
        if (request) begin
          state_next = ENTER;
        end else begin
          state_next = IDLE;
        end
      end
      ENTER: begin
        if (request) begin
          state_next = SETTLE;
        end else begin
          state_next = LEAVE_GUARD;
        end
      end
      SETTLE: begin
        if (request) begin
          state_next = MARCH;
        end else begin
          state_next = LEAVE_GUARD;
        end
      end
      MARCH: begin
        if (!request || (element_last_op && element == LAST_MARCH_ELEMENT)) begin
          state_next = LEAVE_GUARD;
        end
      end
      LEAVE_GUARD: begin
        state_next = LEAVE;
      end
      LEAVE: begin
        state_next = LEAVE_SETTLE;
      end
      LEAVE_SETTLE: begin
        if (request) begin
          state_next = PORT_TEST;
        end else begin
          state_next = IDLE;
        end
      end
      PORT_TEST: begin
        if (!request) begin
          state_next = IDLE;
        end else if (element_last_op && element == LAST_ELEMENT) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!request) begin
          state_next = IDLE;
        end else if (drain_count == DRAIN_LAST) begin
          state_next = HOLD;
        end
      end
      HOLD: begin
        if (!request) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // address and element counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 4'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (state == TAKE) begin
      element <= 4'd0;
      second_op <= 1'b0;
      address <= 8'd0;
    end else if (state == MARCH || state == PORT_TEST) begin
      if (has_second_op && !second_op) begin
        second_op <= 1'b1;
      end else if (address_last) begin
        second_op <= 1'b0;
        element <= element_next;
        address <= next_descending ? 8'd255 : 8'd0;
      end else begin
        second_op <= 1'b0;
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= 2'd0;
    end else if (state == DRAIN) begin
      drain_count <= drain_count + 2'd1;
    end else begin
      drain_count <= 2'd0;
    end
  end

  // bus register
  // Every bus signal passes one register here, so the guard cycles reach the
  // wrappers unchanged and the long wires start at a flop.
  assign run_state = state != IDLE && state != HOLD;
  assign access_state = state == MARCH || state == PORT_TEST;
  assign enable_state = state == ENTER || state == SETTLE || state == MARCH || state == LEAVE_GUARD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= 8'd0;
      bist_data_sel <= ZEROS;
      bist_check <= 1'b0;
      bist_active <= 1'b0;
      bist_end <= 1'b0;
    end else begin
      bist_en <= enable_state;
      bist_men <= access_state;
      bist_wen <= access_state && op_write;
      bist_ren <= access_state && !op_write;
      bist_addr <= address;
      bist_data_sel <= op_sel;
      bist_check <= access_state && !op_write;
      bist_active <= run_state;
      bist_end <= bist_active && !run_state;
    end
  end

  assign bist_fport = bist_active;

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_pass <= '0;
    end else if (state == TAKE) begin
      bist_done <= 1'b0;
      bist_pass <= '0;
    end else if (state == HOLD && bist_active) begin
      bist_done <= 1'b1;
      bist_pass <= ~bist_fail;
    end
  end

endmodule
