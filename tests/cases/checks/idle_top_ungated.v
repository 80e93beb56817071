// ============================================================================
// idle_top_ungated.v : top netlist whose registers never stop
// ============================================================================

module tiac_top (clk, rst_n, adc_data, adc_valid, adc_ovr, cor_data, cor_valid, cor_ovr,
  ring_clk, ring_rst_n, ring_node_id, ring_in_valid, ring_in_data, ring_out_valid,
  ring_out_data, link_active, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input [255:0] adc_data;
  input adc_valid;
  input [31:0] adc_ovr;
  output [319:0] cor_data;
  output cor_valid;
  output [31:0] cor_ovr;
  input ring_clk;
  input ring_rst_n;
  input [1:0] ring_node_id;
  input ring_in_valid;
  input [15:0] ring_in_data;
  output ring_out_valid;
  output [15:0] ring_out_data;
  input link_active;
  input scan_en;
  input test_mode;
  input [39:0] scan_in;
  output [39:0] scan_out;
  wire valid_n;
  wire data_n_0;
  wire data_n_1;
  wire data_n_2;
  wire data_n_3;
  wire data_n_4;
  wire data_n_5;
  wire data_n_6;
  wire data_n_7;
  DFFHQNx1_ASAP7_75t_R u_valid (.CLK(clk), .D(adc_valid), .QN(valid_n));
  INVx1_ASAP7_75t_R u_valid_out (.A(valid_n), .Y(cor_valid));
  DFFHQNx1_ASAP7_75t_R u_data_0 (.CLK(clk), .D(adc_data[0]), .QN(data_n_0));
  INVx1_ASAP7_75t_R u_data_out_0 (.A(data_n_0), .Y(cor_data[0]));
  DFFHQNx1_ASAP7_75t_R u_data_1 (.CLK(clk), .D(adc_data[1]), .QN(data_n_1));
  INVx1_ASAP7_75t_R u_data_out_1 (.A(data_n_1), .Y(cor_data[1]));
  DFFHQNx1_ASAP7_75t_R u_data_2 (.CLK(clk), .D(adc_data[2]), .QN(data_n_2));
  INVx1_ASAP7_75t_R u_data_out_2 (.A(data_n_2), .Y(cor_data[2]));
  DFFHQNx1_ASAP7_75t_R u_data_3 (.CLK(clk), .D(adc_data[3]), .QN(data_n_3));
  INVx1_ASAP7_75t_R u_data_out_3 (.A(data_n_3), .Y(cor_data[3]));
  DFFHQNx1_ASAP7_75t_R u_data_4 (.CLK(clk), .D(adc_data[4]), .QN(data_n_4));
  INVx1_ASAP7_75t_R u_data_out_4 (.A(data_n_4), .Y(cor_data[4]));
  DFFHQNx1_ASAP7_75t_R u_data_5 (.CLK(clk), .D(adc_data[5]), .QN(data_n_5));
  INVx1_ASAP7_75t_R u_data_out_5 (.A(data_n_5), .Y(cor_data[5]));
  DFFHQNx1_ASAP7_75t_R u_data_6 (.CLK(clk), .D(adc_data[6]), .QN(data_n_6));
  INVx1_ASAP7_75t_R u_data_out_6 (.A(data_n_6), .Y(cor_data[6]));
  DFFHQNx1_ASAP7_75t_R u_data_7 (.CLK(clk), .D(adc_data[7]), .QN(data_n_7));
  INVx1_ASAP7_75t_R u_data_out_7 (.A(data_n_7), .Y(cor_data[7]));
endmodule
