// Serial configuration link receiver for coefficient writes and staged settings.
module dpc_config_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [1:0]  cfg_data,
  output logic        coef_write,
  output logic [7:0]  coef_address,
  output logic [31:0] coef_data,
  output logic        staged_bank,
  output logic [6:0]  staged_doppler
);

  localparam logic [1:0] COEFFICIENT_MESSAGE = 2'd0;
  localparam logic [1:0] SETTINGS_MESSAGE = 2'd1;
  localparam logic [4:0] COEFFICIENT_LAST = 5'd20;
  localparam logic [4:0] SETTINGS_LAST = 5'd4;

  // PIN REGISTERS
  logic       link_valid;
  logic [1:0] link_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= cfg_data;
  end

  // MESSAGE
  logic [4:0]  beat;
  logic [1:0]  message_type;
  logic [39:0] payload;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      message_type <= '0;
    end else if (!link_valid) begin
      beat <= '0;
    end else begin
      if (beat == '0) begin
        message_type <= link_data;
      end
      if (beat != '1) begin
        beat <= beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_valid && beat != '0) begin
      payload <= {payload[37:0], link_data};
    end
  end

  // COEFFICIENT WRITE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
    end else begin
      coef_write <= link_valid & (beat == COEFFICIENT_LAST) & (message_type == COEFFICIENT_MESSAGE);
    end
  end

  assign coef_address = payload[39:32];
  assign coef_data = payload[31:0];

  // STAGED SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_bank <= 1'b0;
      staged_doppler <= '0;
    end else if (link_valid && beat == SETTINGS_LAST && message_type == SETTINGS_MESSAGE) begin
      {staged_bank, staged_doppler} <= {payload[5:0], link_data};
    end
  end

endmodule
