// tail_count has lost its reset, so the queue count and the credits that follow it stay unknown
module are_port_ctrl (
  input  wire       clk,
  input  wire       rst,
  input  wire       ctb_valid,
  input  wire [6:0] ctb_slot,
  input  wire [1:0] ctb_fmt,
  input  wire       issue,
  input  wire       startup_credit,
  output reg        ctb_credit,
  output reg        capture_valid,
  output reg        head_valid,
  output reg  [6:0] head_slot,
  output reg  [1:0] head_fmt,
  output wire       tail_empty,
  output wire [6:0] tail_slot
);

  localparam TAIL = 4;

  wire [9*TAIL-1:0] tail;
  reg  [1:0]        tail_read;
  reg  [1:0]        tail_write;
  reg  [2:0]        tail_count;

  // push to the tiles' queues, edge 1
  always @(posedge clk) begin
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= ctb_valid;
  end

  // control queue: a head register and four entries behind it
  // a chunk that arrives at an empty queue is sampled straight into the head
  wire [8:0] arriving = {ctb_fmt, ctb_slot};
  wire       refill = !head_valid || issue;
  wire       to_head = ctb_valid && refill && tail_empty;
  wire       to_tail = ctb_valid && !to_head;
  wire       tail_pop = issue && !tail_empty;
  wire [8:0] tail_head = tail[9*tail_read +: 9];

  assign tail_empty = (tail_count == 3'd0);
  assign tail_slot = tail_head[6:0];

  always @(posedge clk) begin
    if (rst)
      head_valid <= 1'b0;
    else if (refill)
      head_valid <= !tail_empty || ctb_valid;
  end

  always @(posedge clk) begin
    if (refill)
      {head_fmt, head_slot} <= tail_empty ? arriving : tail_head;
  end

  // an entry is written on every arrival and counted only when it stays in
  // the tail, which keeps the issue decision off the entries' enables
  // each entry has its own register and decoded enable, because Yosys turns
  // a part-select write with a variable base into a select at a negative
  // base, which Verilator reads as all X
  genvar e;
  generate
    for (e = 0; e < TAIL; e = e + 1) begin : g_entry
      localparam [1:0] ENTRY = e;
      reg [8:0] entry;

      always @(posedge clk) begin
        if (ctb_valid && (tail_write == ENTRY))
          entry <= arriving;
      end

      assign tail[9*e +: 9] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      tail_read <= 2'd0;
      tail_write <= 2'd0;
    end else begin
      if (to_tail)
        tail_write <= tail_write + 2'd1;
      if (tail_pop)
        tail_read <= tail_read + 2'd1;
      tail_count <= tail_count + {2'd0, to_tail} - {2'd0, tail_pop};
    end
  end

  // credit return, a copy of the issue register
  always @(posedge clk) begin
    if (rst)
      ctb_credit <= 1'b0;
    else
      ctb_credit <= issue || startup_credit;
  end

endmodule
