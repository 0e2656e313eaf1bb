module are_tile_ctrl #(
  parameter LANES = 4
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             issue,
  input  wire [1:0]       issue_format,
  input  wire             cfg_valid,
  input  wire [1:0]       cfg_lane,
  input  wire [31:0]      cfg_seed,
  output wire             pop,
  output wire [2*LANES-1:0] unpack_format,
  output wire [1:0]       normalize_format,
  output wire [7:0]       stage_enable,
  output wire             result_enable,
  output wire             result_select,
  output wire             residual_enable,
  output wire             residual_select,
  output wire             result_valid,
  output wire             lfsr_step,
  output wire [LANES-1:0] lfsr_load,
  output wire [LANES-1:0] lfsr_enable,
  output wire [31:0]      seed
);

  // issue and valid pipeline, ungated
  reg       issued;
  reg [8:0] valid;
  reg       load_valid;

  always @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
      valid <= 9'd0;
      load_valid <= 1'b0;
    end else begin
      issued <= issue;
      valid <= {valid[7:0], issued};
      load_valid <= cfg_valid;
    end
  end

  // format pipeline, T0 to T5, and the seed load fields
  reg [1:0]  issued_format;
  reg [11:0] format_pipe;
  reg [1:0]  load_lane;
  reg [31:0] load_seed;

  // The unpack units take the format from a copy for each lane: one
  // register for all 32 units missed setup at SS by 79 ps after routing.
  reg [2*LANES-1:0] lane_format;

  always @(posedge clk) begin
    issued_format <= issue_format;
    lane_format <= {LANES{issue_format}};
    format_pipe <= {format_pipe[9:0], issued_format};
    load_lane <= cfg_lane;
    load_seed <= cfg_seed;
  end

  assign pop = issued;
  assign unpack_format = lane_format;
  assign normalize_format = format_pipe[11:10];

  // clock gate enables, each stage opened by the valid of the stage before it
  // gates of registers that are cleared at reset stay open while the reset lasts
  assign stage_enable = {valid[6:0], issued};
  assign result_enable = valid[6] | valid[7] | rst;
  assign result_select = valid[6];
  assign residual_enable = valid[7] | valid[8] | rst;
  assign residual_select = valid[7];
  assign result_valid = valid[7];
  assign lfsr_step = valid[6];

  genvar l;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : gen_lane
      assign lfsr_load[l] = load_valid & (load_lane == l);
      assign lfsr_enable[l] = rst | valid[6] | lfsr_load[l];
    end
  endgenerate

  assign seed = load_seed;

endmodule
