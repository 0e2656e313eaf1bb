module top_paths (
  input wire        clk,
  input wire        core_reset,
  input wire        issue,
  input wire [1:0]  issue_format,
  input wire        cfg_valid,
  input wire [1:0]  cfg_lane,
  input wire [31:0] cfg_seed,
  input wire        test_mode,
  input wire [17:0] rounded,
  input wire [15:0] next_residual
);
  // reset registers of the top and of the tile
  reg reset_early_spine, reset_spine, reset_early_result, tile_reset_early, tile_rst_n, reset;
  always @(posedge clk) begin
    reset_early_spine <= core_reset;
    reset_spine <= reset_early_spine;
    reset_early_result <= core_reset;
    tile_reset_early <= core_reset;
    tile_rst_n <= !tile_reset_early;
    reset <= ~tile_rst_n;
  end

  // issue register and delay line
  reg issue_valid;
  reg [9:0] line_valid;
  always @(posedge clk) begin
    issue_valid <= reset_spine ? 1'b0 : issue;
    line_valid <= reset_spine ? 10'd0 : {line_valid[8:0], issue_valid};
  end
  wire chunk_valid = line_valid[9];
  wire chunk_next = !reset_spine && line_valid[8];

  // macro write and west load
  reg write_enable, west_load;
  always @(posedge clk) begin
    write_enable <= chunk_next;
    west_load <= chunk_next && !reset_early_result;
  end

  wire result_enable_w, result_select_w, residual_enable_w, residual_select_w, result_valid_w;
  wire result_enable_m, result_select_m, residual_enable_m, residual_select_m, result_valid_m;

  // control as written and mutated
  are_tile_ctrl u_written (
    .clk (clk), .rst (reset), .issue (issue_valid), .issue_format (issue_format),
    .cfg_valid (cfg_valid), .cfg_lane (cfg_lane), .cfg_seed (cfg_seed),
    .result_enable (result_enable_w), .result_select (result_select_w),
    .residual_enable (residual_enable_w), .residual_select (residual_select_w), .result_valid (result_valid_w)
  );

  are_tile_ctrl_mutant u_mutant (
    .clk (clk), .rst (reset), .issue (issue_valid), .issue_format (issue_format),
    .cfg_valid (cfg_valid), .cfg_lane (cfg_lane), .cfg_seed (cfg_seed),
    .result_enable (result_enable_m), .result_select (result_select_m),
    .residual_enable (residual_enable_m), .residual_select (residual_select_m), .result_valid (result_valid_m)
  );

  // lane 0's result with its flags, its residual and the mid-way register
  // Each clock gate is an enable that test_mode forces. The datapath values are
  // free inputs shared by both copies, so only the enables can tell them apart.
  reg [17:0] result_w, result_m, midway_w, midway_m;
  reg [15:0] residual_w, residual_m;
  always @(posedge clk) begin
    if (result_enable_w | test_mode) result_w <= result_select_w ? rounded : 18'd0;
    if (result_enable_m | test_mode) result_m <= result_select_m ? rounded : 18'd0;
    if (residual_enable_w | test_mode) residual_w <= residual_select_w ? next_residual : 16'd0;
    if (residual_enable_m | test_mode) residual_m <= residual_select_m ? next_residual : 16'd0;
    if (result_valid_w | test_mode) midway_w <= result_w;
    if (result_valid_m | test_mode) midway_m <= result_m;
  end

  // what the result port, the counters and the macro take
  always @* begin
    assert (result_valid_w == result_valid_m);
`ifdef RESULT
    if (west_load || chunk_valid) assert (midway_w == midway_m);
`endif
`ifdef RESIDUAL
    if (write_enable) assert (residual_w == residual_m);
`endif
`ifdef TILE_PORTS
    assert (result_w == result_m && residual_w == residual_m);
`endif
  end

`ifdef LONG_RESET
  // rst_n is low for eight cycles at least, two are assumed
  reg low_1, low_2;
  always @(posedge clk) begin
    low_1 <= core_reset;
    low_2 <= low_1;
  end
  always @* if (low_1 && !low_2) assume (core_reset);
`endif
endmodule
