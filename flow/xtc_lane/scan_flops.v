// Plain flops to their scan twins, scan enable and input tied until stitching
module DFFHQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFHQNx2_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFHQNx3_ASAP7_75t_L (input CLK, input D, output QN);
  SDFHx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFLQNx1_ASAP7_75t_L (input CLK, input D, output QN);
  SDFLx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFLQNx2_ASAP7_75t_L (input CLK, input D, output QN);
  SDFLx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFLQNx3_ASAP7_75t_L (input CLK, input D, output QN);
  SDFLx3_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule
