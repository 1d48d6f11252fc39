// Top-side registers on the branch to one partition, from the shared logic to its pins and back.
(* keep_hierarchy *)
module dpc_top_branch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // shared sources
  input  logic        sample_valid,       // ingress stage two
  input  logic [23:0] sample_data,
  input  logic [31:0] tw_word,
  input  logic        frame,
  input  logic        run,
  input  logic        swap,
  input  logic        link_valid,
  input  logic [1:0]  link_data,
  output logic [23:0] result_data,        // egress stage one
  output logic        saturation,

  // partition pins
  output logic        beam_rst_n,
  output logic        smp_valid,
  output logic [23:0] smp_data,
  output logic [31:0] tw_data,
  output logic        ctl_frame,
  output logic        ctl_run,
  output logic        ctl_swap,
  output logic        cfg_valid,
  output logic [1:0]  cfg_data,
  input  logic [23:0] res_data,
  input  logic        evt_saturation
);

  // Each partition has its own instance, kept apart in synthesis so that the
  // equal registers of the four branches are not merged. Every path counts
  // the same two registers here, of which the first is placed halfway on
  // long branches (in the strip for u_beam2).

  // HALFWAY STAGE
  logic        valid_q1;
  logic [23:0] data_q1;
  logic [31:0] tw_q1;
  logic        frame_q1;
  logic        run_q1;
  logic        swap_q1;
  logic        link_valid_q1;
  logic [1:0]  link_data_q1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q1 <= 1'b0;
      frame_q1 <= 1'b0;
      run_q1 <= 1'b0;
      swap_q1 <= 1'b0;
      link_valid_q1 <= 1'b0;
      link_data_q1 <= '0;
    end else begin
      valid_q1 <= sample_valid;
      frame_q1 <= frame;
      run_q1 <= run;
      swap_q1 <= swap;
      link_valid_q1 <= link_valid;
      link_data_q1 <= link_data;
    end
  end

  always_ff @(posedge clk) begin
    data_q1 <= sample_data;
    tw_q1 <= tw_word;
  end

  // PIN STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      ctl_frame <= 1'b0;
      ctl_run <= 1'b0;
      ctl_swap <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_data <= '0;
      saturation <= 1'b0;
    end else begin
      smp_valid <= valid_q1;
      ctl_frame <= frame_q1;
      ctl_run <= run_q1;
      ctl_swap <= swap_q1;
      cfg_valid <= link_valid_q1;
      cfg_data <= link_data_q1;
      saturation <= evt_saturation;
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= data_q1;
    tw_data <= tw_q1;
    result_data <= res_data;
  end

  // RESET COPY
  // All four copies enter and leave reset in the same cycle, one cycle after
  // the core reset, in step with clk. Scan holds them inactive like the
  // synchronizer output.
  logic reset_q;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  assign beam_rst_n = reset_q | test_mode;

endmodule
