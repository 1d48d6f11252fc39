// Core side of the register port: access sequencing, CTRL, STATUS and the schedule staging register.
module dpc_top_reg_access (
  input  logic             clk,
  input  logic             rst_n,

  // from and to the host side
  input  logic             request,           // reg_clk level
  input  logic             host_write,        // reg_clk, held while the request is seen
  input  logic [11:0]      host_address,
  input  logic [31:0]      host_wdata,
  output logic             busy,
  output logic             done,
  output logic [31:0]      rdata,
  output logic             dwell_status,      // interrupt level: STATUS.cadence_err or STATUS.dwell

  // run state
  output logic             start,
  output logic             stop,
  input  logic             active,
  input  logic             arming,
  input  logic             cadence_error,

  // sequencer
  output logic             commit_set,
  input  logic             commit,
  input  logic             bank,
  input  logic [1:0]       bank_locked,
  input  logic [7:0]       running_entry,
  input  logic [7:0]       next_entry,
  input  logic             dwell_event,
  input  logic             no_commit_event,
  output logic             sched_request,
  output logic             sched_write,
  output logic [7:0]       sched_entry,
  output logic [63:0]      sched_wdata,
  input  logic             sched_grant,
  input  logic             sched_rdata_valid,
  input  logic [63:0]      sched_rdata,

  // twiddle table
  output logic             tw_request,
  output logic             tw_write,
  output logic [7:0]       tw_address,
  output logic [31:0]      tw_wdata,
  input  logic             tw_grant,
  input  logic             tw_rdata_valid,
  input  logic [31:0]      tw_rdata,

  // coefficient writes over the links
  output logic [3:0]       coef_load,
  output logic [7:0]       coef_address,
  output logic [31:0]      coef_word,
  input  logic [3:0]       coef_ready,

  input  logic [3:0]       saturation
);

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h001;
  localparam logic [11:0] SEQUENCE_ADDRESS = 12'h002;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  dpc_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_seen)
  );

  // ACCESS STATE
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PERFORM = 3'd1;
  localparam logic [2:0] READ_WAIT = 3'd2;
  localparam logic [2:0] ARM_WAIT = 3'd3;
  localparam logic [2:0] DONE = 3'd4;

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        take;
  logic        write;
  logic [11:0] address;
  logic [31:0] wdata;

  // The host fields have been stable since before the request was presented
  assign take = (state == IDLE) & request_seen;

  always_ff @(posedge clk) begin
    if (take) begin
      write <= host_write;
      address <= host_address;
      wdata <= host_wdata;
    end
  end

  // DECODE
  logic       is_ctrl;
  logic       is_status;
  logic       is_sequence;
  logic       is_twiddle;
  logic       is_schedule;
  logic       is_coef;
  logic [1:0] coef_beam;
  logic       coef_bank;
  logic       perform;

  assign is_ctrl = address == CTRL_ADDRESS;
  assign is_status = address == STATUS_ADDRESS;
  assign is_sequence = address == SEQUENCE_ADDRESS;
  assign is_twiddle = address[11:8] == 4'h1;
  assign is_schedule = address[11:9] == 3'b001;
  assign is_coef = address[11:10] == 2'b01;
  assign coef_beam = address[9:8];
  assign coef_bank = address[7];
  assign perform = state == PERFORM;

  // CTRL
  assign commit_set = perform & is_ctrl & write & wdata[1];
  assign start = perform & is_ctrl & write & wdata[0] & ~active;
  assign stop = perform & is_ctrl & write & ~wdata[0] & active;

  // SCHEDULE STAGING
  logic [31:0] staging;
  logic        stage_low;

  assign stage_low = perform & is_schedule & write & ~address[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= '0;
    end else if (stage_low) begin
      staging <= wdata;
    end
  end

  assign sched_request = perform & is_schedule & ~stage_low;
  assign sched_write = write;
  assign sched_entry = address[8:1];
  assign sched_wdata = {wdata, staging};

  // TWIDDLE TABLE
  logic tw_refused;

  assign tw_refused = perform & is_twiddle & write & active;
  assign tw_request = perform & is_twiddle & ~tw_refused;
  assign tw_write = write;
  assign tw_address = address[7:0];
  assign tw_wdata = wdata;

  // COEFFICIENTS
  // The bank is checked in the cycle the message is handed to the link, so
  // a release while the write waits for the link is honoured.
  logic coef_refused;
  logic coef_sent;

  assign coef_refused = perform & is_coef & write & bank_locked[coef_bank];
  assign coef_sent = perform & is_coef & write & ~bank_locked[coef_bank] & coef_ready[coef_beam];
  assign coef_address = address[7:0];
  assign coef_word = wdata;

  always_comb begin
    coef_load = '0;
    coef_load[coef_beam] = coef_sent;
  end

  // STATUS
  logic [11:0] sticky;
  logic [11:0] sticky_set;
  logic [11:0] sticky_clear;

  assign sticky_set = {saturation, 3'b000, dwell_event, tw_refused, coef_refused, no_commit_event, cadence_error};
  assign sticky_clear = (perform & is_status & write) ? wdata[11:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_set | (sticky & ~sticky_clear);
    end
  end

  // INTERRUPT LEVEL
  // The OR of the two bits is registered, so that the reg_clk synchronizer
  // samples a single flop and never a gate that two bits can glitch.
  logic irq_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= sticky[0] | sticky[4];
    end
  end

  assign dwell_status = irq_level;

  // READ DATA
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (is_ctrl) begin
      register_value[0] = active;
      register_value[1] = commit;
    end else if (is_status) begin
      register_value[4:0] = sticky[4:0];
      register_value[11:8] = sticky[11:8];
      register_value[16] = active;
      register_value[17] = bank;
    end else if (is_sequence) begin
      register_value[7:0] = running_entry;
      register_value[15:8] = next_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (take) begin
      rdata <= '0;
    end else if (perform & ~write) begin
      rdata <= register_value;
    end else if (state == READ_WAIT) begin
      if (sched_rdata_valid) begin
        rdata <= address[0] ? sched_rdata[63:32] : sched_rdata[31:0];
      end else if (tw_rdata_valid) begin
        rdata <= tw_rdata;
      end
    end
  end

  // SEQUENCING
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_seen) begin
          state_next = PERFORM;
        end
      end
      PERFORM: begin
        if (start) begin
          state_next = ARM_WAIT;
        end else if (sched_request) begin
          if (sched_grant) begin
            state_next = write ? DONE : READ_WAIT;
          end
        end else if (tw_request) begin
          if (tw_grant) begin
            state_next = write ? DONE : READ_WAIT;
          end
        end else if (is_coef & write) begin
          if (coef_refused | coef_sent) begin
            state_next = DONE;
          end
        end else begin
          state_next = DONE;
        end
      end
      READ_WAIT: begin
        if (sched_rdata_valid | tw_rdata_valid) begin
          state_next = DONE;
        end
      end
      ARM_WAIT: begin
        if (!arming) begin
          state_next = DONE;
        end
      end
      default: begin
        if (!request_seen) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      state <= state_next;
      busy <= state_next != IDLE;
      done <= state_next == DONE;
    end
  end

endmodule
