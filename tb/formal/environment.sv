// Legal use of the top's test pins, and the events that the proofs must be able to reach.
module talus_dpc_environment (
  input logic       scan_en,
  input logic       test_mode,
  input logic [4:0] scan_in,
  input logic       extra_sample,
  input logic       sample_taken,
  input logic       bank_loaded
);

  // ASSUMPTIONS
  always_comb begin
    assume (!scan_en);
    assume (!test_mode);
    assume (scan_in == '0);
  end

  // REACHABLE EVENTS
  // A cover that fails shows that the assumptions or the cut register port
  // leave the block unable to run, which would make the proofs empty.
  always_comb begin
    cover (extra_sample);
    cover (sample_taken);
    cover (bank_loaded);
  end

endmodule

bind talus_dpc talus_dpc_environment u_environment (
  .scan_en(scan_en),
  .test_mode(test_mode),
  .scan_in(scan_in),
  .extra_sample(u_framer.sample_valid && !(u_framer.first_sample || (u_framer.running && !u_framer.halt))),
  .sample_taken(u_beam0.u_framer.accept),
  .bank_loaded(u_beam0.u_block_control.frame_start && u_beam0.u_block_control.swap)
);
