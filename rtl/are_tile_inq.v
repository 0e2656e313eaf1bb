module are_tile_inq #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 test_mode,
  input  wire [128*LANES-1:0] data,
  input  wire [7:0]           push,
  input  wire                 pop,
  output wire [128*LANES-1:0] head
);

  localparam WIDTH = 16 * LANES;

  // One-hot pointers, a write pointer and a read pointer per port. The eight
  // read pointers always hold the same value; each drives only its own
  // port's 5 x WIDTH selects, since one pointer for all ports drove 2,560
  // gates and missed setup at SS on the way to the T0 registers. Each copy's
  // next value comes from itself, so synthesis does not merge them.
  reg [39:0] write_select;
  reg [39:0] read_select;
  integer p;

  always @(posedge clk) begin
    if (rst) begin
      write_select <= {8{5'b00001}};
      read_select <= {8{5'b00001}};
    end else begin
      for (p = 0; p < 8; p = p + 1) begin
        if (push[p]) begin
          write_select[5*p +: 5] <= {write_select[5*p +: 4], write_select[5*p+4]};
        end
      end
      for (p = 0; p < 8; p = p + 1) begin
        if (pop) begin
          read_select[5*p +: 5] <= {read_select[5*p +: 4], read_select[5*p+4]};
        end
      end
    end
  end

  // entries, each behind its own clock gate
  wire [40*WIDTH-1:0] picked;

  genvar port;
  genvar slot;
  generate
    for (port = 0; port < 8; port = port + 1) begin : gen_port
      for (slot = 0; slot < 5; slot = slot + 1) begin : gen_entry
        wire       entry_clk;
        reg  [WIDTH-1:0] entry;

        are_clock_gate u_gate (
          .clk       (clk),
          .enable    (push[port] & write_select[5*port+slot]),
          .test_mode (test_mode),
          .gated_clk (entry_clk)
        );

        always @(posedge entry_clk) begin
          entry <= data[WIDTH*port +: WIDTH];
        end

        assign picked[WIDTH*(5*port+slot) +: WIDTH] = entry & {WIDTH{read_select[5*port+slot]}};
      end

      assign head[WIDTH*port +: WIDTH] = picked[WIDTH*(5*port) +: WIDTH] | picked[WIDTH*(5*port+1) +: WIDTH] | picked[WIDTH*(5*port+2) +: WIDTH] | picked[WIDTH*(5*port+3) +: WIDTH] | picked[WIDTH*(5*port+4) +: WIDTH];
    end
  endgenerate

endmodule
