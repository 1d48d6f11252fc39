// Delay and Doppler precompensation of one beam by overlap-save.
module dpc_beam
  import dpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [23:0] smp_data,
  output logic        res_valid,
  output logic [23:0] res_data,
  input  logic [31:0] tw_data,
  input  logic        ctl_frame,
  input  logic        ctl_run,
  input  logic        ctl_swap,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_data,
  output logic        evt_saturation,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int W = DATAPATH_WIDTH;

  // SCAN
  assign scan_out = '0;

  // RESET
  // The pin is registered, and the register drives the partition's reset a
  // cycle later, in step with clk at both edges. The reset tree then has a
  // whole cycle instead of the pin's input budget. Scan holds it inactive,
  // as at the top.
  logic reset_q;
  logic core_rst_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign core_rst_n = reset_q | test_mode;

  // CONFIGURATION LINK
  logic        coef_write;
  logic [7:0]  coef_write_address;
  logic [31:0] coef_write_data;
  logic        staged_bank;
  logic [6:0]  staged_doppler;

  dpc_config_rx u_config_rx (
    .clk(clk),
    .rst_n(core_rst_n),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .coef_write(coef_write),
    .coef_address(coef_write_address),
    .coef_data(coef_write_data),
    .staged_bank(staged_bank),
    .staged_doppler(staged_doppler)
  );

  // BLOCK CONTROL
  logic       run;
  logic       ingress_enable;
  logic [7:0] position;
  logic       forward_valid;
  logic       forward_first;
  logic       ramp_valid;
  logic       ramp_parity;
  logic       ramp_bank;
  logic [6:0] ramp_doppler;
  logic [1:0] ramp_quarter;
  logic       inverse_valid;
  logic       inverse_parity;
  logic       output_valid;
  logic       output_parity;
  logic       fft_out_start;
  logic       fft_out_inverse;
  logic       fft_out_valid;
  logic       fft_saturation;
  logic       ramp_clip;
  logic       output_clip;

  dpc_block_control u_block_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .ctl_frame(ctl_frame),
    .ctl_run(ctl_run),
    .ctl_swap(ctl_swap),
    .staged_bank(staged_bank),
    .staged_doppler(staged_doppler),
    .fft_out_start(fft_out_start),
    .fft_out_inverse(fft_out_inverse),
    .fft_out_valid(fft_out_valid),
    .fft_saturation(fft_saturation),
    .ramp_clip(ramp_clip),
    .output_clip(output_clip),
    .run(run),
    .ingress_enable(ingress_enable),
    .position(position),
    .forward_valid(forward_valid),
    .forward_first(forward_first),
    .ramp_valid(ramp_valid),
    .ramp_parity(ramp_parity),
    .ramp_bank(ramp_bank),
    .ramp_doppler(ramp_doppler),
    .ramp_quarter(ramp_quarter),
    .inverse_valid(inverse_valid),
    .inverse_parity(inverse_parity),
    .output_valid(output_valid),
    .output_parity(output_parity),
    .evt_saturation(evt_saturation)
  );

  // INPUT RING
  logic        ingress_valid;
  logic        mid_write;
  logic [6:0]  mid_address;
  logic [31:0] mid_data;
  logic        in_a_enable;
  logic        in_a_write;
  logic [7:0]  in_a_address;
  logic [31:0] in_a_wdata;
  logic [31:0] in_a_rdata;
  logic        in_b_enable;
  logic        in_b_write;
  logic [7:0]  in_b_address;
  logic [31:0] in_b_wdata;
  logic [31:0] in_b_rdata;
  logic [31:0] reorder_a_rdata;
  logic [31:0] reorder_b_rdata;

  logic                fft_in_start;
  logic                fft_in_inverse;
  logic                fft_in_valid;
  logic signed [W-1:0] fft_in_re;
  logic signed [W-1:0] fft_in_im;

  dpc_framer u_framer (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .ingress_enable(ingress_enable),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .ingress_valid(ingress_valid),
    .position(position),
    .forward_valid(forward_valid),
    .forward_first(forward_first),
    .inverse_valid(inverse_valid),
    .inverse_parity(inverse_parity),
    .mid_write(mid_write),
    .mid_parity(ramp_parity),
    .mid_address(mid_address),
    .mid_data(mid_data),
    .ram_a_enable(in_a_enable),
    .ram_a_write(in_a_write),
    .ram_a_address(in_a_address),
    .ram_a_wdata(in_a_wdata),
    .ram_b_enable(in_b_enable),
    .ram_b_write(in_b_write),
    .ram_b_address(in_b_address),
    .ram_b_wdata(in_b_wdata),
    .ram_b_rdata(in_b_rdata),
    .reorder_rdata(reorder_b_rdata),
    .fft_in_start(fft_in_start),
    .fft_in_inverse(fft_in_inverse),
    .fft_in_valid(fft_in_valid),
    .fft_in_re(fft_in_re),
    .fft_in_im(fft_in_im)
  );

  dpc_sram_2p #(
    .A_READS(1'b0)
  ) u_in_ram (
    .clk(clk),
    .rst_n(core_rst_n),
    .a_enable(in_a_enable),
    .a_write(in_a_write),
    .a_address(in_a_address),
    .a_wdata(in_a_wdata),
    .a_rdata(in_a_rdata),
    .b_enable(in_b_enable),
    .b_write(in_b_write),
    .b_address(in_b_address),
    .b_wdata(in_b_wdata),
    .b_rdata(in_b_rdata)
  );

  // FFT
  // tw_data is registered once here, which TWIDDLE_PHASE counts.
  logic [31:0]         tw_data_q;
  logic                delay_write;
  logic [7:0]          delay_write_address;
  logic [31:0]         delay_write_data;
  logic                delay_read;
  logic [7:0]          delay_read_address;
  logic [31:0]         delay_read_data;
  logic [31:0]         delay_a_rdata;
  logic signed [W-1:0] fft_out_re;
  logic signed [W-1:0] fft_out_im;

  always_ff @(posedge clk) begin
    tw_data_q <= tw_data;
  end

  dpc_fft u_fft (
    .clk(clk),
    .rst_n(core_rst_n),
    .flush(!run),
    .in_start(fft_in_start),
    .in_inverse(fft_in_inverse),
    .in_valid(fft_in_valid),
    .in_re(fft_in_re),
    .in_im(fft_in_im),
    .tw_data(tw_data_q),
    .delay_write(delay_write),
    .delay_write_address(delay_write_address),
    .delay_write_data(delay_write_data),
    .delay_read(delay_read),
    .delay_read_address(delay_read_address),
    .delay_read_data(delay_read_data),
    .out_start(fft_out_start),
    .out_inverse(fft_out_inverse),
    .out_valid(fft_out_valid),
    .out_re(fft_out_re),
    .out_im(fft_out_im),
    .sat_event(fft_saturation)
  );

  dpc_sram_2p #(
    .A_READS(1'b0),
    .B_WRITES(1'b0)
  ) u_delay_ram (
    .clk(clk),
    .rst_n(core_rst_n),
    .a_enable(delay_write),
    .a_write(1'b1),
    .a_address(delay_write_address),
    .a_wdata(delay_write_data),
    .a_rdata(delay_a_rdata),
    .b_enable(delay_read),
    .b_write(1'b0),
    .b_address(delay_read_address),
    .b_wdata('0),
    .b_rdata(delay_read_data)
  );

  // RAMP MULTIPLIER
  logic                coef_read;
  logic [7:0]          coef_read_address;
  logic [31:0]         coef_read_data;
  logic [31:0]         coef_a_rdata;

  dpc_ramp u_ramp (
    .clk(clk),
    .rst_n(core_rst_n),
    .position(position),
    .ramp_valid(ramp_valid),
    .ramp_bank(ramp_bank),
    .ramp_doppler(ramp_doppler),
    .ramp_quarter(ramp_quarter),
    .fft_out_re(fft_out_re),
    .fft_out_im(fft_out_im),
    .coef_read(coef_read),
    .coef_address(coef_read_address),
    .coef_rdata(coef_read_data),
    .mid_write(mid_write),
    .mid_address(mid_address),
    .mid_data(mid_data),
    .ramp_clip(ramp_clip)
  );

  dpc_sram_2p #(
    .A_READS(1'b0),
    .B_WRITES(1'b0)
  ) u_coef_ram (
    .clk(clk),
    .rst_n(core_rst_n),
    .a_enable(coef_write),
    .a_write(1'b1),
    .a_address(coef_write_address),
    .a_wdata(coef_write_data),
    .a_rdata(coef_a_rdata),
    .b_enable(coef_read),
    .b_write(1'b0),
    .b_address(coef_read_address),
    .b_wdata('0),
    .b_rdata(coef_read_data)
  );

  // REORDER AND EGRESS
  logic        reorder_a_enable;
  logic        reorder_a_write;
  logic [7:0]  reorder_a_address;
  logic [31:0] reorder_a_wdata;
  logic        reorder_b_enable;
  logic        reorder_b_write;
  logic [7:0]  reorder_b_address;
  logic [31:0] reorder_b_wdata;

  dpc_reorder u_reorder (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .position(position),
    .mid_write(mid_write),
    .mid_parity(ramp_parity),
    .mid_address(mid_address),
    .mid_data(mid_data),
    .inverse_valid(inverse_valid),
    .inverse_parity(inverse_parity),
    .output_valid(output_valid),
    .output_parity(output_parity),
    .fft_out_re(fft_out_re),
    .fft_out_im(fft_out_im),
    .ingress_valid(ingress_valid),
    .ram_a_enable(reorder_a_enable),
    .ram_a_write(reorder_a_write),
    .ram_a_address(reorder_a_address),
    .ram_a_wdata(reorder_a_wdata),
    .ram_a_rdata(reorder_a_rdata),
    .ram_b_enable(reorder_b_enable),
    .ram_b_write(reorder_b_write),
    .ram_b_address(reorder_b_address),
    .ram_b_wdata(reorder_b_wdata),
    .ram_b_rdata(reorder_b_rdata),
    .output_clip(output_clip),
    .res_valid(res_valid),
    .res_data(res_data)
  );

  dpc_reorder_ram u_reorder_ram (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(run),
    .a_enable(reorder_a_enable),
    .a_write(reorder_a_write),
    .a_address(reorder_a_address),
    .a_wdata(reorder_a_wdata),
    .a_rdata(reorder_a_rdata),
    .b_enable(reorder_b_enable),
    .b_write(reorder_b_write),
    .b_address(reorder_b_address),
    .b_wdata(reorder_b_wdata),
    .b_rdata(reorder_b_rdata)
  );

endmodule
