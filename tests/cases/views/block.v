module block (input clk, input d, output q);
  wire [5:0] late;
  wire early;
  wire n;

  BUFx2_ASAP7_75t_R u_early (.A(clk), .Y(early));
  leaf u_leaf (.clk(early), .d(d));

  BUFx2_ASAP7_75t_R u_late0 (.A(clk), .Y(late[0]));
  BUFx2_ASAP7_75t_R u_late1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_R u_late2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_R u_late3 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_R u_late4 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_R u_late5 (.A(late[4]), .Y(late[5]));
  DFFHQNx1_ASAP7_75t_R u_register (.CLK(late[5]), .D(d), .QN(n));
  assign q = n;
endmodule
