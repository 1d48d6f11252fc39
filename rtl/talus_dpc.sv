// Top level of Talus-DPC: four dpc_beam partitions and the logic they share.
module talus_dpc
  import dpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        out_valid,
  output logic [95:0] out_data,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // RESETS
  // The core reset asserts and releases in step with clk, so that no
  // register on clk, and no SRAM control input behind one, changes between
  // clock edges. It is also synchronized to reg_clk, where it asserts at
  // once and clears the completion and dwell synchronizers of the register
  // port.
  logic core_rst_n;
  logic port_rst_n;
  logic core_port_rst_n;

  dpc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_n)
  );

  dpc_reset_sync u_port_reset (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .sync_rst_n(port_rst_n)
  );

  dpc_reset_sync u_core_port_reset (
    .clk(reg_clk),
    .async_rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_port_rst_n)
  );

  // REGISTER PORT
  logic        request;
  logic        host_write;
  logic [11:0] host_address;
  logic [31:0] host_wdata;
  logic        core_busy;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        dwell_status;

  dpc_top_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .rst_n(port_rst_n),
    .core_rst_n(core_port_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .request(request),
    .host_write(host_write),
    .host_address(host_address),
    .host_wdata(host_wdata),
    .core_busy(core_busy),
    .core_done(core_done),
    .core_rdata(core_rdata),
    .core_dwell(dwell_status)
  );

  logic             start;
  logic             stop;
  logic             active;
  logic             arming;
  logic             cadence_error;
  logic             commit_set;
  logic             commit;
  logic             bank;
  logic [1:0]       bank_locked;
  logic [7:0]       running_entry;
  logic [7:0]       next_entry;
  logic             dwell_event;
  logic             no_commit_event;
  logic             sched_request;
  logic             sched_write;
  logic [7:0]       sched_entry;
  logic [63:0]      sched_wdata;
  logic             sched_grant;
  logic             sched_rdata_valid;
  logic [63:0]      sched_rdata;
  logic             tw_request;
  logic             tw_write;
  logic [7:0]       tw_address;
  logic [31:0]      tw_wdata;
  logic             tw_grant;
  logic             tw_rdata_valid;
  logic [31:0]      tw_rdata;
  logic [3:0]       coef_load;
  logic [7:0]       coef_address;
  logic [31:0]      coef_word;
  logic [3:0]       coef_ready;
  logic [3:0]       saturation;

  dpc_top_reg_access u_reg_access (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .host_write(host_write),
    .host_address(host_address),
    .host_wdata(host_wdata),
    .busy(core_busy),
    .done(core_done),
    .rdata(core_rdata),
    .dwell_status(dwell_status),
    .start(start),
    .stop(stop),
    .active(active),
    .arming(arming),
    .cadence_error(cadence_error),
    .commit_set(commit_set),
    .commit(commit),
    .bank(bank),
    .bank_locked(bank_locked),
    .running_entry(running_entry),
    .next_entry(next_entry),
    .dwell_event(dwell_event),
    .no_commit_event(no_commit_event),
    .sched_request(sched_request),
    .sched_write(sched_write),
    .sched_entry(sched_entry),
    .sched_wdata(sched_wdata),
    .sched_grant(sched_grant),
    .sched_rdata_valid(sched_rdata_valid),
    .sched_rdata(sched_rdata),
    .tw_request(tw_request),
    .tw_write(tw_write),
    .tw_address(tw_address),
    .tw_wdata(tw_wdata),
    .tw_grant(tw_grant),
    .tw_rdata_valid(tw_rdata_valid),
    .tw_rdata(tw_rdata),
    .coef_load(coef_load),
    .coef_address(coef_address),
    .coef_word(coef_word),
    .coef_ready(coef_ready),
    .saturation(saturation)
  );

  // INGRESS AND FRAMER
  logic             sample_valid;
  logic             sample_accept;
  logic             lane_valid;
  logic [3:0][23:0] lane_data;
  logic             settings_sent;
  logic             dwell_last_frame;
  logic             running;
  logic             first_sample;
  logic             frame_event;
  logic [7:0]       position;
  logic             egress_valid;
  logic             ctl_frame;
  logic             ctl_run;
  logic             ctl_swap;

  dpc_top_ingress u_ingress (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .sample_accept(sample_accept),
    .sample_valid(sample_valid),
    .lane_valid(lane_valid),
    .lane_data(lane_data)
  );

  dpc_top_framer u_framer (
    .clk(clk),
    .rst_n(core_rst_n),
    .in_valid(in_valid),
    .sample_valid(sample_valid),
    .start(start),
    .stop(stop),
    .settings_sent(settings_sent),
    .dwell_last_frame(dwell_last_frame),
    .active(active),
    .arming(arming),
    .running(running),
    .first_sample(first_sample),
    .frame_event(frame_event),
    .position(position),
    .sample_accept(sample_accept),
    .egress_valid(egress_valid),
    .cadence_error(cadence_error),
    .ctl_frame(ctl_frame),
    .ctl_run(ctl_run),
    .ctl_swap(ctl_swap)
  );

  // SEQUENCER AND SCHEDULE MEMORY
  logic        sched_ram_enable;
  logic        sched_ram_write;
  logic [7:0]  sched_ram_address;
  logic [63:0] sched_ram_wdata;
  logic        settings_load;
  logic        settings_bank;
  logic [27:0] settings_shift;
  logic [3:0]  link_idle;

  dpc_top_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .active(active),
    .running(running),
    .first_sample(first_sample),
    .frame_event(frame_event),
    .position(position),
    .settings_sent(settings_sent),
    .dwell_last_frame(dwell_last_frame),
    .access_request(sched_request),
    .access_write(sched_write),
    .access_entry(sched_entry),
    .access_wdata(sched_wdata),
    .access_grant(sched_grant),
    .access_rdata_valid(sched_rdata_valid),
    .ram_enable(sched_ram_enable),
    .ram_write(sched_ram_write),
    .ram_address(sched_ram_address),
    .ram_wdata(sched_ram_wdata),
    .ram_rdata(sched_rdata),
    .settings_load(settings_load),
    .settings_bank(settings_bank),
    .settings_shift(settings_shift),
    .link_idle(link_idle),
    .commit_set(commit_set),
    .commit(commit),
    .bank(bank),
    .bank_locked(bank_locked),
    .running_entry(running_entry),
    .next_entry(next_entry),
    .dwell_event(dwell_event),
    .no_commit_event(no_commit_event)
  );

  dpc_sram_1p #(
    .WIDTH(64)
  ) u_sched_ram (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(sched_ram_enable),
    .write(sched_ram_write),
    .address(sched_ram_address),
    .wdata(sched_ram_wdata),
    .rdata(sched_rdata)
  );

  // TWIDDLE TABLE
  logic        tw_ram_enable;
  logic        tw_ram_write;
  logic [7:0]  tw_ram_address;
  logic [31:0] tw_ram_wdata;
  logic [31:0] tw_word;

  dpc_top_twiddle u_twiddle (
    .clk(clk),
    .rst_n(core_rst_n),
    .active(active),
    .position(position),
    .access_request(tw_request),
    .access_write(tw_write),
    .access_address(tw_address),
    .access_wdata(tw_wdata),
    .access_grant(tw_grant),
    .access_rdata_valid(tw_rdata_valid),
    .ram_enable(tw_ram_enable),
    .ram_write(tw_ram_write),
    .ram_address(tw_ram_address),
    .ram_wdata(tw_ram_wdata),
    .ram_rdata(tw_rdata),
    .tw_word(tw_word)
  );

  dpc_sram_1p #(
    .WIDTH(32)
  ) u_twiddle_ram (
    .clk(clk),
    .rst_n(core_rst_n),
    .enable(tw_ram_enable),
    .write(tw_ram_write),
    .address(tw_ram_address),
    .wdata(tw_ram_wdata),
    .rdata(tw_rdata)
  );

  // CONFIGURATION LINKS
  logic [3:0]      cfg_valid;
  logic [3:0][1:0] cfg_data;

  for (genvar b = 0; b < 4; b++) begin : g_link
    dpc_top_cfg_tx u_cfg_tx (
      .clk(clk),
      .rst_n(core_rst_n),
      .settings_load(settings_load),
      .settings_bank(settings_bank),
      .settings_shift(settings_shift[7*b +: 7]),
      .coef_load(coef_load[b]),
      .coef_address(coef_address),
      .coef_word(coef_word),
      .coef_ready(coef_ready[b]),
      .idle(link_idle[b]),
      .cfg_valid(cfg_valid[b]),
      .cfg_data(cfg_data[b])
    );
  end

  // PARTITION BRANCHES
  logic [3:0][23:0] result_data;
  logic [3:0]       beam_rst_n;
  logic [3:0]       smp_valid;
  logic [3:0][23:0] smp_data;
  logic [3:0][31:0] tw_data;
  logic [3:0]       beam_ctl_frame;
  logic [3:0]       beam_ctl_run;
  logic [3:0]       beam_ctl_swap;
  logic [3:0]       beam_cfg_valid;
  logic [3:0][1:0]  beam_cfg_data;
  logic [3:0]       res_valid;         // out_valid comes from the captured pattern
  logic [3:0][23:0] res_data;
  logic [3:0]       evt_saturation;
  logic [3:0][3:0]  beam_scan_out;

  dpc_top_branch u_branch0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sample_valid(lane_valid),
    .sample_data(lane_data[0]),
    .tw_word(tw_word),
    .frame(ctl_frame),
    .run(ctl_run),
    .swap(ctl_swap),
    .link_valid(cfg_valid[0]),
    .link_data(cfg_data[0]),
    .result_data(result_data[0]),
    .saturation(saturation[0]),
    .beam_rst_n(beam_rst_n[0]),
    .smp_valid(smp_valid[0]),
    .smp_data(smp_data[0]),
    .tw_data(tw_data[0]),
    .ctl_frame(beam_ctl_frame[0]),
    .ctl_run(beam_ctl_run[0]),
    .ctl_swap(beam_ctl_swap[0]),
    .cfg_valid(beam_cfg_valid[0]),
    .cfg_data(beam_cfg_data[0]),
    .res_data(res_data[0]),
    .evt_saturation(evt_saturation[0])
  );

  dpc_top_branch u_branch1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sample_valid(lane_valid),
    .sample_data(lane_data[1]),
    .tw_word(tw_word),
    .frame(ctl_frame),
    .run(ctl_run),
    .swap(ctl_swap),
    .link_valid(cfg_valid[1]),
    .link_data(cfg_data[1]),
    .result_data(result_data[1]),
    .saturation(saturation[1]),
    .beam_rst_n(beam_rst_n[1]),
    .smp_valid(smp_valid[1]),
    .smp_data(smp_data[1]),
    .tw_data(tw_data[1]),
    .ctl_frame(beam_ctl_frame[1]),
    .ctl_run(beam_ctl_run[1]),
    .ctl_swap(beam_ctl_swap[1]),
    .cfg_valid(beam_cfg_valid[1]),
    .cfg_data(beam_cfg_data[1]),
    .res_data(res_data[1]),
    .evt_saturation(evt_saturation[1])
  );

  dpc_top_branch u_branch2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sample_valid(lane_valid),
    .sample_data(lane_data[2]),
    .tw_word(tw_word),
    .frame(ctl_frame),
    .run(ctl_run),
    .swap(ctl_swap),
    .link_valid(cfg_valid[2]),
    .link_data(cfg_data[2]),
    .result_data(result_data[2]),
    .saturation(saturation[2]),
    .beam_rst_n(beam_rst_n[2]),
    .smp_valid(smp_valid[2]),
    .smp_data(smp_data[2]),
    .tw_data(tw_data[2]),
    .ctl_frame(beam_ctl_frame[2]),
    .ctl_run(beam_ctl_run[2]),
    .ctl_swap(beam_ctl_swap[2]),
    .cfg_valid(beam_cfg_valid[2]),
    .cfg_data(beam_cfg_data[2]),
    .res_data(res_data[2]),
    .evt_saturation(evt_saturation[2])
  );

  dpc_top_branch u_branch3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .sample_valid(lane_valid),
    .sample_data(lane_data[3]),
    .tw_word(tw_word),
    .frame(ctl_frame),
    .run(ctl_run),
    .swap(ctl_swap),
    .link_valid(cfg_valid[3]),
    .link_data(cfg_data[3]),
    .result_data(result_data[3]),
    .saturation(saturation[3]),
    .beam_rst_n(beam_rst_n[3]),
    .smp_valid(smp_valid[3]),
    .smp_data(smp_data[3]),
    .tw_data(tw_data[3]),
    .ctl_frame(beam_ctl_frame[3]),
    .ctl_run(beam_ctl_run[3]),
    .ctl_swap(beam_ctl_swap[3]),
    .cfg_valid(beam_cfg_valid[3]),
    .cfg_data(beam_cfg_data[3]),
    .res_data(res_data[3]),
    .evt_saturation(evt_saturation[3])
  );

  // PARTITIONS
  // The partitions' scan chains are joined to the top's chains at scan
  // insertion; until then their inputs are tied low.
  dpc_beam u_beam0 (
    .clk(clk),
    .rst_n(beam_rst_n[0]),
    .smp_valid(smp_valid[0]),
    .smp_data(smp_data[0]),
    .res_valid(res_valid[0]),
    .res_data(res_data[0]),
    .tw_data(tw_data[0]),
    .ctl_frame(beam_ctl_frame[0]),
    .ctl_run(beam_ctl_run[0]),
    .ctl_swap(beam_ctl_swap[0]),
    .cfg_valid(beam_cfg_valid[0]),
    .cfg_data(beam_cfg_data[0]),
    .evt_saturation(evt_saturation[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'b0000),
    .scan_out(beam_scan_out[0])
  );

  dpc_beam u_beam1 (
    .clk(clk),
    .rst_n(beam_rst_n[1]),
    .smp_valid(smp_valid[1]),
    .smp_data(smp_data[1]),
    .res_valid(res_valid[1]),
    .res_data(res_data[1]),
    .tw_data(tw_data[1]),
    .ctl_frame(beam_ctl_frame[1]),
    .ctl_run(beam_ctl_run[1]),
    .ctl_swap(beam_ctl_swap[1]),
    .cfg_valid(beam_cfg_valid[1]),
    .cfg_data(beam_cfg_data[1]),
    .evt_saturation(evt_saturation[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'b0000),
    .scan_out(beam_scan_out[1])
  );

  dpc_beam u_beam2 (
    .clk(clk),
    .rst_n(beam_rst_n[2]),
    .smp_valid(smp_valid[2]),
    .smp_data(smp_data[2]),
    .res_valid(res_valid[2]),
    .res_data(res_data[2]),
    .tw_data(tw_data[2]),
    .ctl_frame(beam_ctl_frame[2]),
    .ctl_run(beam_ctl_run[2]),
    .ctl_swap(beam_ctl_swap[2]),
    .cfg_valid(beam_cfg_valid[2]),
    .cfg_data(beam_cfg_data[2]),
    .evt_saturation(evt_saturation[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'b0000),
    .scan_out(beam_scan_out[2])
  );

  dpc_beam u_beam3 (
    .clk(clk),
    .rst_n(beam_rst_n[3]),
    .smp_valid(smp_valid[3]),
    .smp_data(smp_data[3]),
    .res_valid(res_valid[3]),
    .res_data(res_data[3]),
    .tw_data(tw_data[3]),
    .ctl_frame(beam_ctl_frame[3]),
    .ctl_run(beam_ctl_run[3]),
    .ctl_swap(beam_ctl_swap[3]),
    .cfg_valid(beam_cfg_valid[3]),
    .cfg_data(beam_cfg_data[3]),
    .evt_saturation(evt_saturation[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(4'b0000),
    .scan_out(beam_scan_out[3])
  );

  // EGRESS
  dpc_top_egress u_egress (
    .clk(clk),
    .rst_n(core_rst_n),
    .egress_valid(egress_valid),
    .result_data(result_data),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  // SCAN
  assign scan_out = '0;

endmodule
