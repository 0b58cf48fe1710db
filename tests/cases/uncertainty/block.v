module block (input clk, input d, output q);
  wire launch;
  wire capture;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(launch), .QN(capture));
  assign q = capture;
endmodule
