`timescale 1ns/1ps

// PAD CELLS
module sg13g2_IOPadIn (
  input  wire pad,
  output wire p2c
);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (
  input  wire c2p,
  output wire pad
);
  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd;
endmodule

module sg13g2_IOPadVss;
endmodule

module sg13g2_IOPadIOVdd;
endmodule

module sg13g2_IOPadIOVss;
endmodule

// STANDARD CELLS
module sg13g2_mux2_2 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  logic open;

  always_latch begin
    if (!CLK) begin
      open = GATE || SCE;
    end
  end

  assign GCLK = CLK && open;
endmodule

module sg13g2_tiehi (
  output wire L_HI
);
  assign L_HI = 1'b1;
endmodule

module sg13g2_tielo (
  output wire L_LO
);
  assign L_LO = 1'b0;
endmodule
