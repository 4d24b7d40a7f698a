// Clocks of the five shift groups and of the APB domain.
module clock_control #(
  parameter int DELAY_CELLS = 15          // delay cells between neighbouring taps
) (
  input  logic       clk,
  input  logic       pclk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       clk_top,             // group 0
  output logic [3:0] clk_partition,       // groups 1 to 4
  output logic       apb_clk
);

  localparam int LENGTH = 4 * DELAY_CELLS;

  logic              shift_select;
  logic [LENGTH:0]   delay_line;

  assign shift_select = test_mode & scan_en;

  // STAGGER DELAY LINE
  // Tap k is k * DELAY_CELLS cells down the line, tap 0 is clk itself.
  assign delay_line[0] = clk;

  for (genvar index = 0; index < LENGTH; index++) begin : g_delay
    clock_delay u_delay (
      .clk_in  (delay_line[index]),
      .clk_out (delay_line[index + 1])
    );
  end

  // GROUP MUXES
  // The top's mux selects clk on both inputs, so every group sees the same insertion in func and capture.
  clock_mux u_mux_top (
    .clk_0   (clk),
    .clk_1   (delay_line[0]),
    .select  (shift_select),
    .clk_out (clk_top)
  );

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    clock_mux u_mux (
      .clk_0   (clk),
      .clk_1   (delay_line[(partition + 1) * DELAY_CELLS]),
      .select  (shift_select),
      .clk_out (clk_partition[partition])
    );
  end

  // APB CLOCK
  clock_mux u_mux_apb (
    .clk_0   (pclk),
    .clk_1   (clk),
    .select  (test_mode),
    .clk_out (apb_clk)
  );

endmodule
