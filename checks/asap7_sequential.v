// Sequential cell models for Verilator

// Flops with an inverted output
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK); always @(posedge CLK) QN <= ~D; endmodule
module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK); always @(posedge CLK) QN <= ~D; endmodule
module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK); always @(posedge CLK) QN <= ~D; endmodule
module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, input CLK); always @(negedge CLK) QN <= ~D; endmodule
module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, input CLK); always @(negedge CLK) QN <= ~D; endmodule
module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, input CLK); always @(negedge CLK) QN <= ~D; endmodule

// Flops with a true output
module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK); always @(posedge CLK) Q <= D; endmodule
module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK); always @(negedge CLK) Q <= D; endmodule

// Scan flops, which have only the inverted output
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK); always @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK); always @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK); always @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK); always @(posedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK); always @(negedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK); always @(negedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK); always @(negedge CLK) QN <= ~(SE ? SI : D); endmodule
module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK); always @(negedge CLK) QN <= ~(SE ? SI : D); endmodule

// Latches, open while the clock is high (DHL) or low (DLL)
module DHLx1_ASAP7_75t_R (output reg Q, input D, input CLK); always @(CLK or D) if (CLK) Q = D; endmodule
module DHLx2_ASAP7_75t_R (output reg Q, input D, input CLK); always @(CLK or D) if (CLK) Q = D; endmodule
module DHLx3_ASAP7_75t_R (output reg Q, input D, input CLK); always @(CLK or D) if (CLK) Q = D; endmodule
module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK); always @(CLK or D) if (!CLK) Q = D; endmodule
module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK); always @(CLK or D) if (!CLK) Q = D; endmodule
module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK); always @(CLK or D) if (!CLK) Q = D; endmodule

// Clock gates with a test enable
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); reg open; always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; assign GCLK = CLK & open; endmodule
