// Radix-2^2 single-delay-feedback FFT of 128 points for both passes.
module dpc_fft
  import dpc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic flush,
  input  logic in_start,
  input  logic in_inverse,
  input  logic in_valid,
  input  logic signed [DATAPATH_WIDTH-1:0] in_re,
  input  logic signed [DATAPATH_WIDTH-1:0] in_im,
  input  logic [31:0] tw_data,
  output logic        delay_write,
  output logic [7:0]  delay_write_address,
  output logic [31:0] delay_write_data,
  output logic        delay_read,
  output logic [7:0]  delay_read_address,
  input  logic [31:0] delay_read_data,
  output logic out_start,
  output logic out_inverse,
  output logic out_valid,
  output logic signed [DATAPATH_WIDTH-1:0] out_re,
  output logic signed [DATAPATH_WIDTH-1:0] out_im,
  output logic sat_event
);

  localparam int W = DATAPATH_WIDTH;

  // PIPELINE OFFSETS
  // Cycles from the unit's input to the input of each step, for the point
  // at the same slot position.
  localparam int STAGE1 = 1;
  localparam int ROTATE1 = STAGE1 + 65;
  localparam int STAGE2 = ROTATE1 + 1;
  localparam int MULTIPLY1 = STAGE2 + 33;
  localparam int STAGE3 = MULTIPLY1 + 3;
  localparam int ROTATE2 = STAGE3 + 17;
  localparam int STAGE4 = ROTATE2 + 1;
  localparam int MULTIPLY2 = STAGE4 + 9;
  localparam int STAGE5 = MULTIPLY2 + 3;
  localparam int ROTATE3 = STAGE5 + 5;
  localparam int STAGE6 = ROTATE3 + 1;
  localparam int MULTIPLY3 = STAGE6 + 3;
  localparam int STAGE7 = MULTIPLY3 + 4;
  localparam int SWAP = STAGE7 + 2;
  localparam int OUTPUT_STAGES = FFT_LATENCY - SWAP;
  localparam int TWIDDLE_STAGES = MULTIPLY1 - FFT_TWIDDLE_DELAY;

  // SLOT POSITIONS AND TAGS
  localparam int AT_STAGE1 = 0;
  localparam int AT_ROTATE1 = 1;
  localparam int AT_STAGE2 = 2;
  localparam int AT_MULTIPLY1 = 3;
  localparam int AT_STAGE3 = 4;
  localparam int AT_ROTATE2 = 5;
  localparam int AT_STAGE4 = 6;
  localparam int AT_TABLE2 = 7;
  localparam int AT_MULTIPLY2 = 8;
  localparam int AT_STAGE5 = 9;
  localparam int AT_ROTATE3 = 10;
  localparam int AT_STAGE6 = 11;
  localparam int AT_EXPONENT3 = 12;
  localparam int AT_MULTIPLY3 = 13;
  localparam int AT_STAGE7 = 14;
  localparam int AT_SWAP = 15;
  localparam int AT_OUTPUT = 16;
  localparam int POINTS = 17;

  // The multiplier tags sit at the saturation step, and the second table
  // one cycle ahead of its coefficient register. Each point takes its tags
  // from the point before it, so neighbouring offsets must differ by 1 to
  // 127 cycles.
  function automatic int offset(int point);
    case (point)
      AT_STAGE1: return STAGE1;
      AT_ROTATE1: return ROTATE1;
      AT_STAGE2: return STAGE2;
      AT_MULTIPLY1: return MULTIPLY1 + 2;
      AT_STAGE3: return STAGE3;
      AT_ROTATE2: return ROTATE2;
      AT_STAGE4: return STAGE4;
      AT_TABLE2: return MULTIPLY2 - 1;
      AT_MULTIPLY2: return MULTIPLY2 + 2;
      AT_STAGE5: return STAGE5;
      AT_ROTATE3: return ROTATE3;
      AT_STAGE6: return STAGE6;
      AT_EXPONENT3: return MULTIPLY3;
      AT_MULTIPLY3: return MULTIPLY3 + 3;
      AT_STAGE7: return STAGE7;
      AT_SWAP: return SWAP;
      default: return FFT_LATENCY;
    endcase
  endfunction

  logic [6:0]                  port_position;
  logic [POINTS-1:0][6:0]      positions;
  logic [POINTS-1:0]           starts;
  logic [POINTS-1:0]           lives;
  logic [POINTS-1:0]           inverses;
  logic [POINTS-1:0]           valids;
  logic [POINTS-1:0]           source_lives;
  logic [POINTS-1:0]           source_inverses;
  logic [POINTS-1:0]           source_valids;

  assign port_position = in_start ? 7'd0 : positions[AT_STAGE1] + 7'd1;
  assign source_lives = {lives[POINTS-2:0], in_start};
  assign source_inverses = {inverses[POINTS-2:0], in_start & in_inverse};
  assign source_valids = {valids[POINTS-2:0], in_start & in_valid};

  for (genvar point = 0; point < POINTS; point++) begin : g_slot
    dpc_fft_slot #(
      .OFFSET(offset(point))
    ) u_slot (
      .clk(clk),
      .rst_n(rst_n),
      .flush(flush),
      .port_position(port_position),
      .source_live(source_lives[point]),
      .source_inverse(source_inverses[point]),
      .source_valid(source_valids[point]),
      .position(positions[point]),
      .start(starts[point]),
      .live(lives[point]),
      .inverse(inverses[point]),
      .valid(valids[point])
    );
  end

  // INPUT SWAP
  logic                input_swap;
  logic signed [W-1:0] input_re;
  logic signed [W-1:0] input_im;

  assign input_swap = in_start ? in_inverse : inverses[AT_STAGE1];

  always_ff @(posedge clk) begin
    input_re <= input_swap ? in_im : in_re;
    input_im <= input_swap ? in_re : in_im;
  end

  // STAGE 1, BF2I OVER 128
  logic signed [W-1:0] stage1_re;
  logic signed [W-1:0] stage1_im;
  logic                stage1_clip;

  dpc_fft_stage_ram #(
    .WIDTH(W)
  ) u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(input_re),
    .in_im(input_im),
    .second(positions[AT_STAGE1][6]),
    .inverse(inverses[AT_STAGE1]),
    .valid(valids[AT_STAGE1]),
    .delay_write(delay_write),
    .delay_write_address(delay_write_address),
    .delay_write_data(delay_write_data),
    .delay_read(delay_read),
    .delay_read_address(delay_read_address),
    .delay_read_data(delay_read_data),
    .out_re(stage1_re),
    .out_im(stage1_im),
    .clip(stage1_clip)
  );

  // STAGE 2, BF2II OVER 64
  logic signed [W-1:0] rotate1_re;
  logic signed [W-1:0] rotate1_im;
  logic                rotate1_clip;
  logic signed [W-1:0] stage2_re;
  logic signed [W-1:0] stage2_im;
  logic                stage2_clip;

  dpc_fft_rotate #(
    .WIDTH(W)
  ) u_rotate1 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(stage1_re),
    .in_im(stage1_im),
    .select(positions[AT_ROTATE1][6] & positions[AT_ROTATE1][5]),
    .valid(valids[AT_ROTATE1]),
    .out_re(rotate1_re),
    .out_im(rotate1_im),
    .clip(rotate1_clip)
  );

  dpc_fft_stage #(
    .WIDTH(W),
    .DEPTH(32)
  ) u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(rotate1_re),
    .in_im(rotate1_im),
    .second(positions[AT_STAGE2][5]),
    .inverse(inverses[AT_STAGE2]),
    .valid(valids[AT_STAGE2]),
    .out_re(stage2_re),
    .out_im(stage2_im),
    .clip(stage2_clip)
  );

  // MULTIPLIER 1, W_128 FROM THE TWIDDLE BROADCAST
  logic [TWIDDLE_STAGES-1:0][31:0] twiddle;

  always_ff @(posedge clk) begin
    twiddle[0] <= tw_data;
    for (int index = 1; index < TWIDDLE_STAGES; index++) begin
      twiddle[index] <= twiddle[index-1];
    end
  end

  logic signed [W-1:0] multiply1_re;
  logic signed [W-1:0] multiply1_im;
  logic                multiply1_clip;

  dpc_fft_cmul #(
    .WIDTH(W)
  ) u_multiply1 (
    .clk(clk),
    .rst_n(rst_n),
    .x_re(stage2_re),
    .x_im(stage2_im),
    .c_re(twiddle[TWIDDLE_STAGES-1][31:16]),
    .c_im(twiddle[TWIDDLE_STAGES-1][15:0]),
    .valid(valids[AT_MULTIPLY1]),
    .y_re(multiply1_re),
    .y_im(multiply1_im),
    .clip(multiply1_clip)
  );

  // STAGE 3, BF2I OVER 32
  logic signed [W-1:0] stage3_re;
  logic signed [W-1:0] stage3_im;
  logic                stage3_clip;

  dpc_fft_stage #(
    .WIDTH(W),
    .DEPTH(16)
  ) u_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(multiply1_re),
    .in_im(multiply1_im),
    .second(positions[AT_STAGE3][4]),
    .inverse(inverses[AT_STAGE3]),
    .valid(valids[AT_STAGE3]),
    .out_re(stage3_re),
    .out_im(stage3_im),
    .clip(stage3_clip)
  );

  // STAGE 4, BF2II OVER 16
  logic signed [W-1:0] rotate2_re;
  logic signed [W-1:0] rotate2_im;
  logic                rotate2_clip;
  logic signed [W-1:0] stage4_re;
  logic signed [W-1:0] stage4_im;
  logic                stage4_clip;

  dpc_fft_rotate #(
    .WIDTH(W)
  ) u_rotate2 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(stage3_re),
    .in_im(stage3_im),
    .select(positions[AT_ROTATE2][4] & positions[AT_ROTATE2][3]),
    .valid(valids[AT_ROTATE2]),
    .out_re(rotate2_re),
    .out_im(rotate2_im),
    .clip(rotate2_clip)
  );

  dpc_fft_stage #(
    .WIDTH(W),
    .DEPTH(8)
  ) u_stage4 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(rotate2_re),
    .in_im(rotate2_im),
    .second(positions[AT_STAGE4][3]),
    .inverse(inverses[AT_STAGE4]),
    .valid(valids[AT_STAGE4]),
    .out_re(stage4_re),
    .out_im(stage4_im),
    .clip(stage4_clip)
  );

  // MULTIPLIER 2, W_32 FROM THE CONSTANT TABLE
  logic [4:0]  exponent2;
  logic [31:0] table2;
  logic [31:0] coefficient2;

  assign exponent2 = 5'(positions[AT_TABLE2][2:0]) * 5'({positions[AT_TABLE2][3], positions[AT_TABLE2][4]});

  dpc_fft_w32 u_table2 (
    .exponent(exponent2),
    .coefficient(table2)
  );

  always_ff @(posedge clk) begin
    coefficient2 <= table2;
  end

  logic signed [W-1:0] multiply2_re;
  logic signed [W-1:0] multiply2_im;
  logic                multiply2_clip;

  dpc_fft_cmul #(
    .WIDTH(W)
  ) u_multiply2 (
    .clk(clk),
    .rst_n(rst_n),
    .x_re(stage4_re),
    .x_im(stage4_im),
    .c_re(coefficient2[31:16]),
    .c_im(coefficient2[15:0]),
    .valid(valids[AT_MULTIPLY2]),
    .y_re(multiply2_re),
    .y_im(multiply2_im),
    .clip(multiply2_clip)
  );

  // STAGE 5, BF2I OVER 8
  logic signed [W-1:0] stage5_re;
  logic signed [W-1:0] stage5_im;
  logic                stage5_clip;

  dpc_fft_stage #(
    .WIDTH(W),
    .DEPTH(4)
  ) u_stage5 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(multiply2_re),
    .in_im(multiply2_im),
    .second(positions[AT_STAGE5][2]),
    .inverse(inverses[AT_STAGE5]),
    .valid(valids[AT_STAGE5]),
    .out_re(stage5_re),
    .out_im(stage5_im),
    .clip(stage5_clip)
  );

  // STAGE 6, BF2II OVER 4
  logic signed [W-1:0] rotate3_re;
  logic signed [W-1:0] rotate3_im;
  logic                rotate3_clip;
  logic signed [W-1:0] stage6_re;
  logic signed [W-1:0] stage6_im;
  logic                stage6_clip;

  dpc_fft_rotate #(
    .WIDTH(W)
  ) u_rotate3 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(stage5_re),
    .in_im(stage5_im),
    .select(positions[AT_ROTATE3][2] & positions[AT_ROTATE3][1]),
    .valid(valids[AT_ROTATE3]),
    .out_re(rotate3_re),
    .out_im(rotate3_im),
    .clip(rotate3_clip)
  );

  dpc_fft_stage #(
    .WIDTH(W),
    .DEPTH(2)
  ) u_stage6 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(rotate3_re),
    .in_im(rotate3_im),
    .second(positions[AT_STAGE6][1]),
    .inverse(inverses[AT_STAGE6]),
    .valid(valids[AT_STAGE6]),
    .out_re(stage6_re),
    .out_im(stage6_im),
    .clip(stage6_clip)
  );

  // MULTIPLIER 3, W_8
  logic [1:0] exponent3;

  assign exponent3 = positions[AT_EXPONENT3][0] ? {positions[AT_EXPONENT3][1], positions[AT_EXPONENT3][2]} : 2'd0;

  logic signed [W-1:0] multiply3_re;
  logic signed [W-1:0] multiply3_im;
  logic                multiply3_clip;

  dpc_fft_w8 #(
    .WIDTH(W)
  ) u_multiply3 (
    .clk(clk),
    .rst_n(rst_n),
    .x_re(stage6_re),
    .x_im(stage6_im),
    .exponent(exponent3),
    .valid(valids[AT_MULTIPLY3]),
    .y_re(multiply3_re),
    .y_im(multiply3_im),
    .clip(multiply3_clip)
  );

  // STAGE 7, BUTTERFLY OVER 2
  logic signed [W-1:0] stage7_re;
  logic signed [W-1:0] stage7_im;
  logic                stage7_clip;

  dpc_fft_stage #(
    .WIDTH(W),
    .DEPTH(1)
  ) u_stage7 (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(multiply3_re),
    .in_im(multiply3_im),
    .second(positions[AT_STAGE7][0]),
    .inverse(inverses[AT_STAGE7]),
    .valid(valids[AT_STAGE7]),
    .out_re(stage7_re),
    .out_im(stage7_im),
    .clip(stage7_clip)
  );

  // OUTPUT SWAP AND PADDING
  logic [OUTPUT_STAGES-1:0][2*W-1:0] result;

  always_ff @(posedge clk) begin
    result[0] <= inverses[AT_SWAP] ? {stage7_im, stage7_re} : {stage7_re, stage7_im};
    for (int index = 1; index < OUTPUT_STAGES; index++) begin
      result[index] <= result[index-1];
    end
  end

  assign out_re = result[OUTPUT_STAGES-1][2*W-1:W];
  assign out_im = result[OUTPUT_STAGES-1][W-1:0];
  assign out_start = starts[AT_OUTPUT];
  assign out_inverse = inverses[AT_OUTPUT];
  assign out_valid = valids[AT_OUTPUT];

  // SATURATION EVENTS
  logic [12:0] clips;

  assign clips = {stage1_clip, rotate1_clip, stage2_clip, multiply1_clip, stage3_clip, rotate2_clip, stage4_clip,
                  multiply2_clip, stage5_clip, rotate3_clip, stage6_clip, multiply3_clip, stage7_clip};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sat_event <= 1'b0;
    end else begin
      sat_event <= |clips;
    end
  end

endmodule
