// APB3 register file: identification, counter control, MBIST status and counter copies.
module apb_registers (
  input  logic             clk,                  // pclk, or clk in test mode
  input  logic             rst_n,                // synchronized APB reset
  // APB
  input  logic [7:0]       apb_paddr,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  // counter control to the core clock
  output logic             counter_enable,
  output logic             clear_request,
  input  logic             clear_acknowledge,
  // counter snapshot from the core clock
  output logic             counter_request,
  input  logic             counter_acknowledge,
  input  logic [4:0][31:0] counter_snapshot,
  // MBIST status snapshot from the core clock
  output logic             status_request,
  input  logic             status_acknowledge,
  input  logic [15:0]      status_snapshot
);

  localparam logic [31:0] ID_VALUE = 32'h4C42_0100;

  localparam logic [5:0] WORD_ID           = 6'h00;
  localparam logic [5:0] WORD_CONTROL      = 6'h01;
  localparam logic [5:0] WORD_MBIST_STATUS = 6'h02;

  logic [5:0]       word;
  logic             setup;
  logic             write;
  logic [31:0]      read_value;
  logic             read_error;
  logic             clear;
  logic [4:0][31:0] counter_copy;
  logic [15:0]      status_copy;
  logic             unused_bits;

  assign word        = apb_paddr[7:2];
  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:2]};

  // COPIES FROM THE CORE CLOCK
  snapshot_receiver #(
    .WIDTH (160)
  ) u_counter_copy (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (counter_request),
    .acknowledge (counter_acknowledge),
    .snapshot    (counter_snapshot),
    .copy        (counter_copy)
  );

  snapshot_receiver #(
    .WIDTH (16)
  ) u_status_copy (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .snapshot    (status_snapshot),
    .copy        (status_copy)
  );

  // READ DECODE
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_CONTROL:      read_value = {31'd0, counter_enable};
      WORD_MBIST_STATUS: read_value = {16'd0, status_copy};
      6'h03:             read_value = counter_copy[0];
      6'h04:             read_value = counter_copy[1];
      6'h05:             read_value = counter_copy[2];
      6'h06:             read_value = counter_copy[3];
      6'h07:             read_value = counter_copy[4];
      default:           read_error = 1'b1;
    endcase
  end

  // BUS
  // Read data is taken in the setup phase, and again in every access cycle that waits for the end of the
  // reset, so an access that straddles the reset still returns its register.
  assign setup = apb_psel && (!apb_penable || !apb_pready);
  assign write = apb_psel && apb_penable && apb_pready && apb_pwrite;
  assign clear = write && word == WORD_CONTROL && apb_pwdata[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_pready     <= 1'b0;
      apb_prdata     <= '0;
      apb_pslverr    <= 1'b0;
      counter_enable <= 1'b0;
    end else begin
      apb_pready <= 1'b1;

      if (setup) begin
        apb_prdata  <= read_value;
        apb_pslverr <= read_error;
      end

      if (write && word == WORD_CONTROL) begin
        counter_enable <= apb_pwdata[0];
      end
    end
  end

  // COUNTER CLEAR
  event_sender u_clear (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (clear),
    .request     (clear_request),
    .acknowledge (clear_acknowledge)
  );

endmodule
