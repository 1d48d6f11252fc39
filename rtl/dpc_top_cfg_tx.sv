// Serial configuration link transmitter for one partition.
module dpc_top_cfg_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        settings_load,
  input  logic        settings_bank,
  input  logic [6:0]  settings_shift,
  input  logic        coef_load,
  input  logic [7:0]  coef_address,
  input  logic [31:0] coef_word,
  output logic        coef_ready,
  output logic        idle,
  output logic        cfg_valid,
  output logic [1:0]  cfg_data
);

  localparam logic [1:0] COEF_TYPE = 2'd0;
  localparam logic [1:0] SETTINGS_TYPE = 2'd1;
  localparam logic [4:0] COEF_CYCLES = 5'd21;
  localparam logic [4:0] SETTINGS_CYCLES = 5'd5;

  // PENDING SETTINGS
  // Settings that find the link busy wait for the end of its message and go
  // ahead of the next coefficient write. A later load replaces them.
  logic       pending;
  logic       pending_bank;
  logic [6:0] pending_shift;
  logic       send_settings;
  logic       send_bank;
  logic [6:0] send_shift;

  assign send_settings = ~cfg_valid & (pending | settings_load);
  assign send_bank = settings_load ? settings_bank : pending_bank;
  assign send_shift = settings_load ? settings_shift : pending_shift;
  assign coef_ready = ~cfg_valid & ~pending & ~settings_load;
  assign idle = ~cfg_valid & ~pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= ~send_settings & (pending | settings_load);
    end
  end

  always_ff @(posedge clk) begin
    if (settings_load) begin
      pending_bank <= settings_bank;
      pending_shift <= settings_shift;
    end
  end

  // SHIFTER
  // A message starts only while cfg_valid is low, which leaves the idle
  // cycle between messages.
  logic [39:0] payload;
  logic [4:0]  remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_data <= '0;
      remaining <= '0;
    end else if (send_settings) begin
      cfg_valid <= 1'b1;
      cfg_data <= SETTINGS_TYPE;
      remaining <= SETTINGS_CYCLES - 5'd1;
    end else if (coef_load) begin
      cfg_valid <= 1'b1;
      cfg_data <= COEF_TYPE;
      remaining <= COEF_CYCLES - 5'd1;
    end else if (remaining != '0) begin
      cfg_data <= payload[39:38];
      remaining <= remaining - 5'd1;
    end else begin
      cfg_valid <= 1'b0;
      cfg_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_settings) begin
      payload <= {send_bank, send_shift, 32'd0};
    end else if (coef_load) begin
      payload <= {coef_address, coef_word};
    end else begin
      payload <= {payload[37:0], 2'b00};
    end
  end

endmodule
