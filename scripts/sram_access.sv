module hanoi_sram_clock_pin (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren
);

  real from_ns;
  real to_ns;
  bit counting;
  longint unsigned edges [8];

  initial
    counting = $value$plusargs("access_from_ns=%f", from_ns) && $value$plusargs("access_to_ns=%f", to_ns);

  // rising edges in (from_ns, to_ns], by the levels of the enables
  always @(posedge clk)
    if (counting && $realtime > from_ns && $realtime <= to_ns)
      edges[{men, wen, ren}]++;

  final
    if (counting)
      $display("ACCESS %m %0d %0d %0d %0d %0d %0d %0d %0d", edges[0], edges[1], edges[2], edges[3],
        edges[4], edges[5], edges[6], edges[7]);

endmodule

module hanoi_sram_access_window;

  real to_ns;

  // the run stops just after the window, and the counts are printed on the way out
  initial
    if ($value$plusargs("access_to_ns=%f", to_ns)) begin
      #(to_ns + 1.0);
      $finish;
    end

endmodule

bind hanoi_tb hanoi_sram_access_window access_window ();

// one monitor on each clock pin of the Liberty, with the pins of its when conditions
bind RM_IHPSG13_1P_1024x32_c2_bm_bist hanoi_sram_clock_pin a_clk (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_1P_1024x32_c2_bm_bist hanoi_sram_clock_pin a_bist_clk (.clk(A_BIST_CLK), .men(A_BIST_MEN),
  .wen(A_BIST_WEN), .ren(A_BIST_REN));

bind RM_IHPSG13_1P_1024x64_c2_bm_bist hanoi_sram_clock_pin a_clk (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_1P_1024x64_c2_bm_bist hanoi_sram_clock_pin a_bist_clk (.clk(A_BIST_CLK), .men(A_BIST_MEN),
  .wen(A_BIST_WEN), .ren(A_BIST_REN));

bind RM_IHPSG13_2P_256x32_c2_bm_bist hanoi_sram_clock_pin a_clk (.clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist hanoi_sram_clock_pin a_bist_clk (.clk(A_BIST_CLK), .men(A_BIST_MEN),
  .wen(A_BIST_WEN), .ren(A_BIST_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist hanoi_sram_clock_pin b_clk (.clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN));
bind RM_IHPSG13_2P_256x32_c2_bm_bist hanoi_sram_clock_pin b_bist_clk (.clk(B_BIST_CLK), .men(B_BIST_MEN),
  .wen(B_BIST_WEN), .ren(B_BIST_REN));
