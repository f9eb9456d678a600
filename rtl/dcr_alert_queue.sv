module dcr_alert_queue
  import dcr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reserve,
  input  logic                  unreserve,
  input  logic                  push,
  input  logic [ALERT_BITS-1:0] push_data,
  input  logic                  push_restore,
  output logic                  room,
  output logic                  spare,
  output logic                  stalled,
  output logic                  al_valid,
  input  logic                  al_ready,
  output logic [ALERT_BITS-1:0] al_data,
  output logic                  al_restore
);

  // the output register is the eighth entry
  localparam int STORE_DEPTH = SLICE_ALERT_DEPTH - 1;

  logic [ALERT_BITS:0] slot [STORE_DEPTH];
  logic [2:0]          write_ptr;
  logic [2:0]          read_ptr;
  logic [2:0]          stored_count;
  logic [3:0]          committed;
  logic                stored;
  logic                pop;
  logic                out_load;
  logic                take_stored;
  logic                take_push;
  logic                store_push;
  logic [5:0]          wait_count;

  assign stored = (stored_count != 3'd0);
  assign pop = al_valid & al_ready;
  assign out_load = ~al_valid | al_ready;
  assign take_stored = out_load & stored;
  assign take_push = out_load & ~stored & push;
  assign store_push = push & ~take_push;

  // entries held plus operations in flight, at most eight
  assign room = ~committed[3];

  // at most three entries held or in flight leaves room for events beside visits made ahead of the scanner's pace
  assign spare = ~committed[3] & ~committed[2];

  // no alert has left the queue for 63 cycles while one waited
  assign stalled = &wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      al_valid <= 1'b0;
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      stored_count <= 3'd0;
      committed <= 4'd0;
      wait_count <= 6'd0;
    end else begin
      if (out_load) begin
        al_valid <= stored | push;
      end
      if (store_push) begin
        write_ptr <= (write_ptr == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
      end
      if (take_stored) begin
        read_ptr <= (read_ptr == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
      end
      stored_count <= stored_count + {2'd0, store_push} - {2'd0, take_stored};
      committed <= committed + {3'd0, reserve} - {3'd0, unreserve} - {3'd0, pop};
      if (~al_valid | al_ready) begin
        wait_count <= 6'd0;
      end else if (~stalled) begin
        wait_count <= wait_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store_push) begin
      slot[write_ptr] <= {push_restore, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (take_stored) begin
      {al_restore, al_data} <= slot[read_ptr];
    end else if (take_push) begin
      al_restore <= push_restore;
      al_data <= push_data;
    end
  end

endmodule
