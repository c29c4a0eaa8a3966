// Two tiles of two lanes, one lane a register longer

module trace_tile (clk_core, proc_data, trace_lane);
 input clk_core;
 input [1:0] proc_data;
 output [1:0] trace_lane;

 wire input_0;
 wire input_1;
 wire routed_0;
 wire routed_1;
 wire centre_0;
 wire centre_1;
 wire extra_1;

 DFFHQNx1_ASAP7_75t_R input_q_0 (.CLK(clk_core), .D(proc_data[0]), .QN(input_0));
 DFFHQNx1_ASAP7_75t_R input_q_1 (.CLK(clk_core), .D(proc_data[1]), .QN(input_1));
 AO22x1_ASAP7_75t_R switch_0 (.A1(input_0), .A2(clk_core), .B1(input_1), .B2(clk_core), .Y(routed_0));
 AO22x1_ASAP7_75t_R switch_1 (.A1(input_1), .A2(clk_core), .B1(input_0), .B2(clk_core), .Y(routed_1));
 DFFHQNx1_ASAP7_75t_R centre_q_0 (.CLK(clk_core), .D(routed_0), .QN(centre_0));
 DFFHQNx1_ASAP7_75t_R centre_q_1 (.CLK(clk_core), .D(routed_1), .QN(centre_1));
 DFFHQNx1_ASAP7_75t_R lane_q_0 (.CLK(clk_core), .D(centre_0), .QN(trace_lane[0]));
 DFFHQNx1_ASAP7_75t_R extra_q_1 (.CLK(clk_core), .D(centre_1), .QN(extra_1));
 DFFHQNx1_ASAP7_75t_R lane_q_1 (.CLK(clk_core), .D(extra_1), .QN(trace_lane[1]));
endmodule

module trace_router (clk_core, proc_data, trace_lane);
 input clk_core;
 input [3:0] proc_data;
 output [3:0] trace_lane;

 wire [3:0] tile_lane;
 wire [3:0] pipe_1;
 wire [3:0] pipe_2;

 trace_tile u_tile_0 (.clk_core(clk_core), .proc_data({proc_data[1], proc_data[0]}), .trace_lane({tile_lane[1], tile_lane[0]}));
 trace_tile u_tile_1 (.clk_core(clk_core), .proc_data(proc_data[3:2]), .trace_lane(tile_lane[3:2]));
 DFFHQNx1_ASAP7_75t_R pipe_q_1_0 (.CLK(clk_core), .D(tile_lane[0]), .QN(pipe_1[0]));
 DFFHQNx1_ASAP7_75t_R pipe_q_1_1 (.CLK(clk_core), .D(tile_lane[1]), .QN(pipe_1[1]));
 DFFHQNx1_ASAP7_75t_R pipe_q_1_2 (.CLK(clk_core), .D(tile_lane[2]), .QN(pipe_1[2]));
 DFFHQNx1_ASAP7_75t_R pipe_q_1_3 (.CLK(clk_core), .D(tile_lane[3]), .QN(pipe_1[3]));
 DFFHQNx1_ASAP7_75t_R pipe_q_2_0 (.CLK(clk_core), .D(pipe_1[0]), .QN(pipe_2[0]));
 DFFHQNx1_ASAP7_75t_R pipe_q_2_1 (.CLK(clk_core), .D(pipe_1[1]), .QN(pipe_2[1]));
 DFFHQNx1_ASAP7_75t_R pipe_q_2_2 (.CLK(clk_core), .D(pipe_1[2]), .QN(pipe_2[2]));
 DFFHQNx1_ASAP7_75t_R pipe_q_2_3 (.CLK(clk_core), .D(pipe_1[3]), .QN(pipe_2[3]));
 DFFHQNx1_ASAP7_75t_R pipe_q_3_0 (.CLK(clk_core), .D(pipe_2[0]), .QN(trace_lane[0]));
 DFFHQNx1_ASAP7_75t_R pipe_q_3_1 (.CLK(clk_core), .D(pipe_2[1]), .QN(trace_lane[1]));
 DFFHQNx1_ASAP7_75t_R pipe_q_3_2 (.CLK(clk_core), .D(pipe_2[2]), .QN(trace_lane[2]));
 DFFHQNx1_ASAP7_75t_R pipe_q_3_3 (.CLK(clk_core), .D(pipe_2[3]), .QN(trace_lane[3]));
endmodule
