// behavioural stand-ins for the few kit cells that the RTL instantiates, for the project's own benches
// (the kit's own models use primitives that the simulator does not read)

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE, CLK, SCE;
  reg enable_latched;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sg13g2_mux2_2 (X, A0, A1, S);
  output X;
  input A0, A1, S;

  assign X = S ? A1 : A0;
endmodule

module sg13g2_IOPadIn (iovdd, iovss, vdd, vss, pad, p2c);
  inout iovdd, iovss, vdd, vss;
  input pad;
  output p2c;

  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (iovdd, iovss, vdd, vss, pad, c2p);
  inout iovdd, iovss, vdd, vss;
  output pad;
  input c2p;

  assign pad = c2p;
endmodule

module sg13g2_IOPadVdd (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_IOPadVss (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_IOPadIOVdd (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

module sg13g2_IOPadIOVss (iovdd, iovss, vdd, vss);
  inout iovdd, iovss, vdd, vss;
endmodule

// the kit's bond pad: metal only, joined to its pad cell's pin
module bondpad_70x70 (pad);
  inout pad;
endmodule
