// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST instructions.
module tap_controller #(
  parameter logic [31:0] IDCODE_VALUE = 32'h1C7B_00D3
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  // MBIST start to the core clock
  output logic        start_request,
  input  logic        start_acknowledge,
  // MBIST status from the core clock
  output logic        status_request,
  input  logic        status_acknowledge,
  input  logic [15:0] status_snapshot
);

  localparam logic [3:0] IR_IDCODE       = 4'b0010;
  localparam logic [3:0] IR_MBIST_START  = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;       // IDCODE uses all bits, MBIST_STATUS 15:0, the one-bit registers bit 0
  logic [15:0] status_copy;
  logic        start;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift    <= IR_CAPTURE;
        SHIFT_IR:         ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {16'd0, status_copy};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift        <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift[15:0]  <= {tdi, dr_shift[15:1]};
        default:         dr_shift[0]     <= tdi;
      endcase
    end
  end

  assign start = state == UPDATE_DR && instruction == IR_MBIST_START && dr_shift[0];

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo        <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo        <= state == SHIFT_IR ? ir_shift[0] : dr_shift[0];
      tdo_enable <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

  // MBIST HANDSHAKES
  event_sender u_start (
    .clk         (tck),
    .rst_n       (trst_n),
    .event_pulse (start),
    .request     (start_request),
    .acknowledge (start_acknowledge)
  );

  snapshot_receiver #(
    .WIDTH (16)
  ) u_status_copy (
    .clk         (tck),
    .rst_n       (trst_n),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .snapshot    (status_snapshot),
    .copy        (status_copy)
  );

endmodule
