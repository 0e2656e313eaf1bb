module are_tile #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire [3:0]           tile_id,
  input  wire [128*LANES-1:0] ctb_data,
  input  wire [7:0]           in_push,
  input  wire                 issue,
  input  wire [1:0]           issue_fmt,
  input  wire                 cfg_valid,
  input  wire [1:0]           cfg_lane,
  input  wire [31:0]          cfg_seed,
  input  wire [16*LANES-1:0]  rsd_rdata,
  output wire                 res_valid,
  output wire [16*LANES-1:0]  res_data,
  output wire [LANES-1:0]     res_nan,
  output wire [LANES-1:0]     res_ovf,
  output wire [16*LANES-1:0]  rsd_wdata,
  input  wire                 scan_en,
  input  wire                 test_mode,
  input  wire [3:0]           scan_in,
  output wire [3:0]           scan_out
);

  // reset and tile index, registered at the edge
  reg       reset;
  reg [3:0] tile_index;

  always @(posedge clk) begin
    reset <= ~rst_n;
    tile_index <= tile_id;
  end

  // control
  wire             pop;
  wire [2*LANES-1:0] unpack_format;
  wire [1:0]       normalize_format;
  wire [7:0]       stage_enable;
  wire             result_enable;
  wire             result_select;
  wire             residual_enable;
  wire             residual_select;
  wire             lfsr_step;
  wire [LANES-1:0] lfsr_load;
  wire [LANES-1:0] lfsr_enable;
  wire [31:0]      seed;

  are_tile_ctrl #(
    .LANES (LANES)
  ) u_ctrl (
    .clk              (clk),
    .rst              (reset),
    .issue            (issue),
    .issue_format     (issue_fmt),
    .cfg_valid        (cfg_valid),
    .cfg_lane         (cfg_lane),
    .cfg_seed         (cfg_seed),
    .pop              (pop),
    .unpack_format    (unpack_format),
    .normalize_format (normalize_format),
    .stage_enable     (stage_enable),
    .result_enable    (result_enable),
    .result_select    (result_select),
    .residual_enable  (residual_enable),
    .residual_select  (residual_select),
    .result_valid     (res_valid),
    .lfsr_step        (lfsr_step),
    .lfsr_load        (lfsr_load),
    .lfsr_enable      (lfsr_enable),
    .seed             (seed)
  );

  // port queues
  wire [128*LANES-1:0] head;

  are_tile_inq #(
    .LANES (LANES)
  ) u_inq (
    .clk       (clk),
    .rst       (reset),
    .test_mode (test_mode),
    .data      (ctb_data),
    .push      (in_push),
    .pop       (pop),
    .head      (head)
  );

  // lanes, each taking its element of every port
  genvar l;
  genvar p;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_lane
      wire [127:0] lane_head;

      for (p = 0; p < 8; p = p + 1) begin : gen_port
        assign lane_head[16*p +: 16] = head[16*LANES*p + 16*l +: 16];
      end

      are_tile_lane #(
        .LANE  (l),
        .LANES (LANES)
      ) u_lane (
        .clk              (clk),
        .rst              (reset),
        .test_mode        (test_mode),
        .tile_id          (tile_index),
        .head             (lane_head),
        .residual_in      (rsd_rdata[16*l +: 16]),
        .unpack_format    (unpack_format[2*l +: 2]),
        .normalize_format (normalize_format),
        .stage_enable     (stage_enable),
        .result_enable    (result_enable),
        .result_select    (result_select),
        .residual_enable  (residual_enable),
        .residual_select  (residual_select),
        .lfsr_step        (lfsr_step),
        .lfsr_load        (lfsr_load[l]),
        .lfsr_enable      (lfsr_enable[l]),
        .seed             (seed),
        .result           (res_data[16*l +: 16]),
        .result_nan       (res_nan[l]),
        .result_overflow  (res_ovf[l]),
        .residual         (rsd_wdata[16*l +: 16])
      );
    end
  endgenerate

  // scan chains are stitched in the flow
  assign scan_out = 4'd0;

endmodule
