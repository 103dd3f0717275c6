module sram_macro #(
  parameter int WORDS     = 512,
  parameter int BITS      = 64,
  parameter bit MASKED    = 1'b0,
  parameter int MASK_LANE = 1,
  localparam int ADDRESS_BITS = (WORDS > 256) ? 9 : (WORDS > 128) ? 8 : (WORDS > 64) ? 7 : 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    men,
  input  logic                    wen,
  input  logic                    ren,
  input  logic [ADDRESS_BITS-1:0] addr,
  input  logic [BITS-1:0]         din,
  // a masked unit repeats each lane's mask over the lane, so only the lane's
  // lowest bit is read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BITS-1:0]         bm,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [BITS-1:0]         dout,
  input  logic                    bist_clk,
  input  logic                    bist_en,
  input  logic                    bist_hold,
  input  logic                    bist_men,
  input  logic                    bist_wen,
  input  logic                    bist_ren,
  input  logic [ADDRESS_BITS-1:0] bist_addr,
  input  logic [1:0]              bist_background
);

  localparam int HALF     = BITS / 2;
  localparam int LANES    = BITS / MASK_LANE;
  localparam int LANE_END = MASKED ? LANES * MASK_LANE : BITS;

  logic                    macro_men;
  logic [ADDRESS_BITS-1:0] macro_addr;
  logic [BITS-1:0]         macro_din;
  logic [BITS-1:0]         macro_bm;
  logic [BITS-1:0]         macro_dout;
  logic [ADDRESS_BITS-1:0] macro_bist_addr;
  logic [1:0]              delayed_background;
  logic [BITS-1:0]         macro_bist_din;
  logic                    read_done;
  logic                    read_access;
  logic                    done_clock;
  logic                    dout_clock;

  // functional access is shut off around and during a test run
  assign macro_men = men & ~bist_hold;

  // hold delay on every driven address and data pin
  for (genvar bit_index = 0; bit_index < ADDRESS_BITS; bit_index++) begin : g_addr_delay
    hold_delay u_addr (
      .in  (addr[bit_index]),
      .out (macro_addr[bit_index])
    );

    hold_delay u_bist_addr (
      .in  (bist_addr[bit_index]),
      .out (macro_bist_addr[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < BITS; bit_index++) begin : g_din_delay
    if (bit_index < LANE_END) begin : g_driven
      hold_delay u_din (
        .in  (din[bit_index]),
        .out (macro_din[bit_index])
      );
    end else begin : g_unwritten
      assign macro_din[bit_index] = din[bit_index];
    end
  end

  // one delayed mask per lane, and bits above the last lane are never written
  if (MASKED) begin : g_mask_delay
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic lane_mask;

      hold_delay u_bm (
        .in  (bm[lane * MASK_LANE]),
        .out (lane_mask)
      );

      assign macro_bm[lane * MASK_LANE +: MASK_LANE] = {MASK_LANE{lane_mask}};
    end

    if (LANE_END < BITS) begin : g_unwritten
      assign macro_bm[BITS-1:LANE_END] = '0;
    end
  end else begin : g_mask_tied
    assign macro_bm = bm;
  end

  // test backgrounds are solid, so one register drives each half word
  for (genvar half_index = 0; half_index < 2; half_index++) begin : g_background_delay
    hold_delay u_background (
      .in  (bist_background[half_index]),
      .out (delayed_background[half_index])
    );
  end

  assign macro_bist_din = {{(BITS - HALF){delayed_background[1]}}, {HALF{delayed_background[0]}}};

  // macro
  if (WORDS == 512 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (macro_addr),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_bm),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  (macro_bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 64 && BITS == 64) begin : g_macro
    RM_IHPSG13_1P_64x64_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (macro_addr),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_bm),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  (macro_bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_macro
    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (macro_addr),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_bm),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  (macro_bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end else if (WORDS == 256 && BITS == 48) begin : g_macro
    RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen),
      .A_REN       (ren),
      .A_ADDR      (macro_addr),
      .A_DIN       (macro_din),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        (macro_bm),
      .A_BIST_CLK  (bist_clk),
      .A_BIST_EN   (bist_en),
      .A_BIST_MEN  (bist_men),
      .A_BIST_WEN  (bist_wen),
      .A_BIST_REN  (bist_ren),
      .A_BIST_ADDR (macro_bist_addr),
      .A_BIST_DIN  (macro_bist_din),
      .A_BIST_BM   ({BITS{1'b1}})
    );
  end

  // read flag, on a gate that opens for a read and the cycle after it
  assign read_access = (macro_men & ren) | (bist_men & bist_ren);

  clock_gate u_done_gate (
    .clk         (clk),
    .enable      (read_access | read_done),
    .test_enable (test_enable),
    .gated_clk   (done_clock)
  );

  always_ff @(posedge done_clock or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_access;
    end
  end

  // output register at the macro pins
  // It loads through a clock gate rather than an enable mux, so the register
  // is the first cell that the macro output meets.
  clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_enable),
    .gated_clk   (dout_clock)
  );

  always_ff @(posedge dout_clock) begin
    dout <= macro_dout;
  end

endmodule
