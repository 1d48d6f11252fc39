// Dwell sequencer with the schedule memory port and the coefficient bank bookkeeping.
module dpc_top_sequencer
  import dpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // run state
  input  logic        start,
  input  logic        active,
  input  logic        running,
  input  logic        first_sample,
  input  logic        frame_event,
  input  logic [7:0]  position,
  output logic        settings_sent,
  output logic        dwell_last_frame,

  // register access to the schedule
  input  logic        access_request,
  input  logic        access_write,
  input  logic [7:0]  access_entry,
  input  logic [63:0] access_wdata,
  output logic        access_grant,
  output logic        access_rdata_valid,

  // schedule memory
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [63:0] ram_wdata,
  input  logic [63:0] ram_rdata,

  // staged settings for the links
  output logic        settings_load,
  output logic        settings_bank,
  output logic [27:0] settings_shift,     // seven bits per beam
  input  logic [3:0]  link_idle,

  // commit and status
  input  logic        commit_set,
  output logic        commit,
  output logic        bank,
  output logic [1:0]  bank_locked,
  output logic [7:0]  running_entry,
  output logic [7:0]  next_entry,
  output logic        dwell_event,
  output logic        no_commit_event
);

  localparam logic [7:0] FETCH_POSITION = 8'd0;
  localparam logic [7:0] DECISION_POSITION = 8'(COMMIT_POSITION);
  localparam logic [7:0] FREE_POSITION = 8'(RELEASE_POSITION);

  // ARMING STEPS
  // Entry 0 is fetched in the start cycle itself; the framer is armed once
  // every link has sent its settings.
  localparam logic [1:0] ARM_IDLE = 2'd0;
  localparam logic [1:0] ARM_READ = 2'd1;
  localparam logic [1:0] ARM_DRAIN = 2'd2;

  logic [1:0] arm_step;
  logic       arm_fetch;
  logic       arm_load;
  logic [2:0] fetch_pipe;

  assign arm_fetch = start;
  assign arm_load = (arm_step == ARM_READ) & fetch_pipe[2];
  assign settings_sent = (arm_step == ARM_DRAIN) & (&link_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_step <= ARM_IDLE;
    end else if (start) begin
      arm_step <= ARM_READ;
    end else if (arm_load) begin
      arm_step <= ARM_DRAIN;
    end else if (settings_sent) begin
      arm_step <= ARM_IDLE;
    end
  end

  // SCHEDULE MEMORY PORT
  // The fetch takes the port; a register access waits for the next cycle.
  logic       dwell_first;
  logic       current_last;
  logic       dwell_fetch;
  logic       fetch;
  logic [7:0] fetch_entry;
  logic [2:0] access_pipe;

  assign dwell_fetch = running & dwell_first & (position == FETCH_POSITION);
  assign fetch = arm_fetch | dwell_fetch;
  assign fetch_entry = (arm_fetch | current_last) ? 8'd0 : running_entry + 8'd1;

  assign access_grant = access_request & ~fetch;
  assign ram_enable = fetch | access_request;
  assign ram_write = access_write & ~fetch;
  assign ram_address = fetch ? fetch_entry : access_entry;
  assign ram_wdata = access_wdata;
  assign access_rdata_valid = access_pipe[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe <= '0;
      access_pipe <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], fetch};
      access_pipe <= {access_pipe[1:0], access_grant & ~access_write};
    end
  end

  // FETCHED ENTRY
  logic [15:0] next_length;
  logic        next_last;
  logic [27:0] next_shift;
  logic [27:0] fetched_shift;

  assign fetched_shift = {ram_rdata[30:24], ram_rdata[22:16], ram_rdata[14:8], ram_rdata[6:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_entry <= '0;
      next_length <= '0;
      next_last <= 1'b0;
      next_shift <= '0;
    end else begin
      if (fetch) begin
        next_entry <= fetch_entry;
      end
      if (fetch_pipe[2]) begin
        next_length <= ram_rdata[47:32];
        next_last <= ram_rdata[48];
        next_shift <= fetched_shift;
      end
    end
  end

  // DWELL
  logic [15:0] blocks_left;             // frames of the dwell after this one
  logic [15:0] next_blocks_left;
  logic        old_busy;                // the bank that is not current is still read
  logic        swap;                    // taken at the commit decision
  logic        decide;
  logic        release_bank;

  assign dwell_last_frame = blocks_left == '0;
  assign next_blocks_left = (next_length == '0) ? '0 : next_length - 16'd1;
  assign decide = running & dwell_last_frame & (position == DECISION_POSITION);
  assign release_bank = running & dwell_first & (position == FREE_POSITION);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_entry <= '0;
      blocks_left <= '0;
      current_last <= 1'b0;
      dwell_first <= 1'b0;
      bank <= 1'b0;
      old_busy <= 1'b0;
      swap <= 1'b0;
      no_commit_event <= 1'b0;
    end else begin
      no_commit_event <= 1'b0;
      if (start) begin
        running_entry <= '0;
        blocks_left <= '0;
        current_last <= 1'b0;
        dwell_first <= 1'b0;
        bank <= 1'b0;
        old_busy <= 1'b0;
        swap <= 1'b0;
      end else if (first_sample) begin
        running_entry <= next_entry;
        blocks_left <= next_blocks_left;
        current_last <= next_last;
        dwell_first <= 1'b1;
      end else if (running) begin
        if (frame_event) begin
          if (dwell_last_frame) begin
            running_entry <= next_entry;
            blocks_left <= next_blocks_left;
            current_last <= next_last;
            dwell_first <= 1'b1;
            bank <= bank ^ swap;
            old_busy <= swap;
            no_commit_event <= ~swap;
          end else begin
            blocks_left <= blocks_left - 16'd1;
            dwell_first <= 1'b0;
          end
        end
        if (decide) begin
          swap <= commit;
        end
        if (release_bank) begin
          old_busy <= 1'b0;
        end
      end else begin
        dwell_first <= 1'b0;
        old_busy <= 1'b0;
      end
    end
  end

  // COMMIT
  // A commit written in the decision cycle is kept for the following change.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else if (commit_set) begin
      commit <= 1'b1;
    end else if (start | decide) begin
      commit <= 1'b0;
    end
  end

  // SETTINGS
  assign settings_load = arm_load | decide;
  assign settings_bank = ~arm_load & (bank ^ commit);
  assign settings_shift = arm_load ? fetched_shift : next_shift;

  // STATUS
  // A coefficient write in the release cycle itself is carried out.
  assign dwell_event = release_bank;
  assign bank_locked[0] = active & (~bank | (old_busy & ~release_bank));
  assign bank_locked[1] = active & (bank | (old_busy & ~release_bank));

endmodule
