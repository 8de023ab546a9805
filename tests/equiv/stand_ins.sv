// SRAM macros and the clock gate cell as the equivalence proofs see them
//
// A macro's read data comes from a black box on its read_data wire. The proof cuts that wire into an input
// that the two designs share, so that they see the same contents in every macro, and compares the macro's
// input pins (pins), which is what makes that sharing sound.

(* blackbox *)
module equiv_source #(
  parameter int BITS = 64
) (
  output logic [BITS-1:0] data
);
endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [7:0]   A_ADDR,
  input  logic [63:0]  A_DIN,
  input  logic         A_DLY,
  output logic [63:0]  A_DOUT,
  input  logic [63:0]  A_BM,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [7:0]   A_BIST_ADDR,
  input  logic [63:0]  A_BIST_DIN,
  input  logic [63:0]  A_BIST_BM
);

  logic [63:0] read_data_a;

  equiv_source #(
    .BITS (64)
  ) u_source_a (
    .data (read_data_a)
  );

  assign A_DOUT = read_data_a;

  logic [279:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                  A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [8:0]   A_ADDR,
  input  logic [63:0]  A_DIN,
  input  logic         A_DLY,
  output logic [63:0]  A_DOUT,
  input  logic [63:0]  A_BM,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [8:0]   A_BIST_ADDR,
  input  logic [63:0]  A_BIST_DIN,
  input  logic [63:0]  A_BIST_BM
);

  logic [63:0] read_data_a;

  equiv_source #(
    .BITS (64)
  ) u_source_a (
    .data (read_data_a)
  );

  assign A_DOUT = read_data_a;

  logic [281:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                  A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [5:0]   A_ADDR,
  input  logic [63:0]  A_DIN,
  input  logic         A_DLY,
  output logic [63:0]  A_DOUT,
  input  logic [63:0]  A_BM,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [5:0]   A_BIST_ADDR,
  input  logic [63:0]  A_BIST_DIN,
  input  logic [63:0]  A_BIST_BM
);

  logic [63:0] read_data_a;

  equiv_source #(
    .BITS (64)
  ) u_source_a (
    .data (read_data_a)
  );

  assign A_DOUT = read_data_a;

  logic [275:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                  A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [7:0]   A_ADDR,
  input  logic [31:0]  A_DIN,
  input  logic         A_DLY,
  output logic [31:0]  A_DOUT,
  input  logic [31:0]  A_BM,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [7:0]   A_BIST_ADDR,
  input  logic [31:0]  A_BIST_DIN,
  input  logic [31:0]  A_BIST_BM,
  input  logic         B_CLK,
  input  logic         B_MEN,
  input  logic         B_WEN,
  input  logic         B_REN,
  input  logic [7:0]   B_ADDR,
  input  logic [31:0]  B_DIN,
  input  logic         B_DLY,
  output logic [31:0]  B_DOUT,
  input  logic [31:0]  B_BM,
  input  logic         B_BIST_CLK,
  input  logic         B_BIST_EN,
  input  logic         B_BIST_MEN,
  input  logic         B_BIST_WEN,
  input  logic         B_BIST_REN,
  input  logic [7:0]   B_BIST_ADDR,
  input  logic [31:0]  B_BIST_DIN,
  input  logic [31:0]  B_BIST_BM
);

  logic [31:0] read_data_a;

  equiv_source #(
    .BITS (32)
  ) u_source_a (
    .data (read_data_a)
  );

  logic [31:0] read_data_b;

  equiv_source #(
    .BITS (32)
  ) u_source_b (
    .data (read_data_b)
  );

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

  logic [303:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                  A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY,
                  B_BM, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM};

endmodule

module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [8:0]   A_ADDR,
  input  logic [15:0]  A_DIN,
  input  logic         A_DLY,
  output logic [15:0]  A_DOUT,
  input  logic [15:0]  A_BM,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [8:0]   A_BIST_ADDR,
  input  logic [15:0]  A_BIST_DIN,
  input  logic [15:0]  A_BIST_BM,
  input  logic         B_CLK,
  input  logic         B_MEN,
  input  logic         B_WEN,
  input  logic         B_REN,
  input  logic [8:0]   B_ADDR,
  input  logic [15:0]  B_DIN,
  input  logic         B_DLY,
  output logic [15:0]  B_DOUT,
  input  logic [15:0]  B_BM,
  input  logic         B_BIST_CLK,
  input  logic         B_BIST_EN,
  input  logic         B_BIST_MEN,
  input  logic         B_BIST_WEN,
  input  logic         B_BIST_REN,
  input  logic [8:0]   B_BIST_ADDR,
  input  logic [15:0]  B_BIST_DIN,
  input  logic [15:0]  B_BIST_BM
);

  logic [15:0] read_data_a;

  equiv_source #(
    .BITS (16)
  ) u_source_a (
    .data (read_data_a)
  );

  logic [15:0] read_data_b;

  equiv_source #(
    .BITS (16)
  ) u_source_b (
    .data (read_data_b)
  );

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

  logic [179:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                  A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY,
                  B_BM, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM};

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic         A_CLK,
  input  logic         A_MEN,
  input  logic         A_WEN,
  input  logic         A_REN,
  input  logic [8:0]   A_ADDR,
  input  logic [31:0]  A_DIN,
  input  logic         A_DLY,
  output logic [31:0]  A_DOUT,
  input  logic [31:0]  A_BM,
  input  logic         A_BIST_CLK,
  input  logic         A_BIST_EN,
  input  logic         A_BIST_MEN,
  input  logic         A_BIST_WEN,
  input  logic         A_BIST_REN,
  input  logic [8:0]   A_BIST_ADDR,
  input  logic [31:0]  A_BIST_DIN,
  input  logic [31:0]  A_BIST_BM,
  input  logic         B_CLK,
  input  logic         B_MEN,
  input  logic         B_WEN,
  input  logic         B_REN,
  input  logic [8:0]   B_ADDR,
  input  logic [31:0]  B_DIN,
  input  logic         B_DLY,
  output logic [31:0]  B_DOUT,
  input  logic [31:0]  B_BM,
  input  logic         B_BIST_CLK,
  input  logic         B_BIST_EN,
  input  logic         B_BIST_MEN,
  input  logic         B_BIST_WEN,
  input  logic         B_BIST_REN,
  input  logic [8:0]   B_BIST_ADDR,
  input  logic [31:0]  B_BIST_DIN,
  input  logic [31:0]  B_BIST_BM
);

  logic [31:0] read_data_a;

  equiv_source #(
    .BITS (32)
  ) u_source_a (
    .data (read_data_a)
  );

  logic [31:0] read_data_b;

  equiv_source #(
    .BITS (32)
  ) u_source_b (
    .data (read_data_b)
  );

  assign A_DOUT = read_data_a;
  assign B_DOUT = read_data_b;

  logic [307:0] pins;

  assign pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_EN, A_BIST_MEN, A_BIST_WEN,
                  A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY,
                  B_BM, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM};

endmodule

// The kit's integrated clock gate: a latch open while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
