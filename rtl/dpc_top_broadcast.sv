// Broadcast of the twiddle word, the frame controls, the links and the core reset to the partitions.
module dpc_top_broadcast (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [31:0]      tw_word,
  input  logic             ctl_frame,
  input  logic             ctl_run,
  input  logic             ctl_swap,
  input  logic [3:0]       cfg_valid,
  input  logic [3:0][1:0]  cfg_data,
  output logic [3:0][31:0] beam_tw_data,
  output logic [3:0]       beam_ctl_frame,
  output logic [3:0]       beam_ctl_run,
  output logic [3:0]       beam_ctl_swap,
  output logic [3:0]       beam_cfg_valid,
  output logic [3:0][1:0]  beam_cfg_data,
  output logic [3:0]       beam_rst_n
);

  // BRANCH STAGE
  // Every partition has its own branch and pin registers, so each branch
  // counts the same two registers. The branch stage of u_beam2 is placed in
  // the strip next to it. The keep attributes stop synthesis from merging
  // the equal copies.
  logic [3:0][31:0] tw_branch;
  logic [3:0]       frame_branch;
  logic [3:0]       run_branch;
  logic [3:0]       swap_branch;
  logic [3:0]       cfg_valid_branch;
  logic [3:0][1:0]  cfg_data_branch;

  (* keep *)
  always_ff @(posedge clk) begin
    tw_branch <= {4{tw_word}};
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_branch <= '0;
      run_branch <= '0;
      swap_branch <= '0;
      cfg_valid_branch <= '0;
      cfg_data_branch <= '0;
    end else begin
      frame_branch <= {4{ctl_frame}};
      run_branch <= {4{ctl_run}};
      swap_branch <= {4{ctl_swap}};
      cfg_valid_branch <= cfg_valid;
      cfg_data_branch <= cfg_data;
    end
  end

  // PIN STAGE
  (* keep *)
  always_ff @(posedge clk) begin
    beam_tw_data <= tw_branch;
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_ctl_frame <= '0;
      beam_ctl_run <= '0;
      beam_ctl_swap <= '0;
      beam_cfg_valid <= '0;
      beam_cfg_data <= '0;
    end else begin
      beam_ctl_frame <= frame_branch;
      beam_ctl_run <= run_branch;
      beam_ctl_swap <= swap_branch;
      beam_cfg_valid <= cfg_valid_branch;
      beam_cfg_data <= cfg_data_branch;
    end
  end

  // RESET COPIES
  // One register per partition so that all four leave reset in the same
  // cycle. Scan holds them inactive like the synchronizer output.
  logic [3:0] reset_copy;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_copy <= '0;
    end else begin
      reset_copy <= '1;
    end
  end

  assign beam_rst_n = reset_copy | {4{test_mode}};

endmodule
