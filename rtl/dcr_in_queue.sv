module dcr_in_queue
  import dcr_pkg::*;
#(
  parameter int WIDTH = 125
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int PTR_BITS = $clog2(SLICE_CREDITS);

  logic [WIDTH-1:0]    slot [SLICE_CREDITS];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic             stored;
  logic             store;
  logic             unload;

  // an empty queue passes the pushed event straight to the head
  assign stored = (count != '0);
  assign head_valid = stored | push;
  assign head_data = stored ? slot[read_ptr] : push_data;
  assign store = push & (stored | ~pop);
  assign unload = pop & stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      credit <= pop;
      if (store) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (unload) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS+1)'(store) - (PTR_BITS+1)'(unload);
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      slot[write_ptr] <= push_data;
    end
  end

endmodule
