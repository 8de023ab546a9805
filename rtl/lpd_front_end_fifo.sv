// Flop FIFO with show-ahead read and an occupancy count
//
// With REGISTERED_HEAD the head comes from a register that holds the entry at
// the read pointer, loaded each cycle with the entry that the push and pop of
// that cycle leave there, so that the read multiplexer lies before a register
// and the head reaches its loads at clock-to-output delay. Both candidates,
// the entry at the read pointer and the one after it, are selected from
// registered pointers, and the pop only picks between them. The head is the
// same in every cycle as without the register.

module lpd_front_end_fifo #(
  parameter int WIDTH = 14,
  parameter int DEPTH = 16,
  parameter bit RESET_DATA = 1'b1,
  parameter bit REGISTERED_HEAD = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic                     not_empty,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    do_push;
  logic                    do_pop;

  // push into a full FIFO and pop from an empty one are ignored
  assign do_push = push && count != DEPTH[POINTER_BITS:0];
  assign do_pop = pop && not_empty;
  assign not_empty = count != '0;

  generate
    if (REGISTERED_HEAD) begin : g_head_register
      logic [POINTER_BITS-1:0] read_next;
      logic [WIDTH-1:0]        stay_word;
      logic [WIDTH-1:0]        next_word;
      logic [WIDTH-1:0]        head_q;

      assign read_next = read_pointer + 1'b1;
      assign stay_word = (do_push && write_pointer == read_pointer) ? push_data : entry[read_pointer];
      assign next_word = (do_push && write_pointer == read_next) ? push_data : entry[read_next];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          head_q <= '0;
        else
          head_q <= do_pop ? next_word : stay_word;
      end

      assign head = head_q;
    end else begin : g_head_select
      assign head = entry[read_pointer];
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (do_push)
        write_pointer <= write_pointer + 1'b1;
      if (do_pop)
        read_pointer <= read_pointer + 1'b1;
      if (do_push && !do_pop)
        count <= count + 1'b1;
      else if (do_pop && !do_push)
        count <= count - 1'b1;
    end
  end

  // storage
  generate
    if (RESET_DATA) begin : g_reset
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          for (int i = 0; i < DEPTH; i++)
            entry[i] <= '0;
        end else if (do_push) begin
          entry[write_pointer] <= push_data;
        end
      end
    end else begin : g_plain
      always_ff @(posedge clk) begin
        if (do_push)
          entry[write_pointer] <= push_data;
      end
    end
  endgenerate

endmodule
