module dcr_alert_station
  import dcr_pkg::*;
#(
  parameter int         LOCALS = 1,
  parameter bit         PATCH = 1'b1,
  parameter logic [1:0] SLICE = 2'd0,
  parameter bit         SELECT_COPY = 1'b0
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              up_valid,
  output logic                              up_ready,
  input  logic [ALERT_BITS-1:0]             up_data,
  input  logic                              up_restore,
  input  logic [LOCALS-1:0]                 local_valid,
  output logic [LOCALS-1:0]                 local_ready,
  input  logic [LOCALS-1:0][ALERT_BITS-1:0] local_data,
  input  logic [LOCALS-1:0]                 local_restore,
  output logic                              out_valid,
  output logic                              out_select,
  input  logic                              out_ready,
  output logic [ALERT_BITS-1:0]             out_data,
  output logic                              out_restore
);

  localparam int SOURCES = LOCALS + 1;
  localparam int POINTER_BITS = 2;

  logic [SOURCES-1:0]               source_valid;
  logic [SOURCES-1:0][ALERT_BITS:0] source_data;
  logic [SOURCES-1:0]               ready;
  logic [SOURCES-1:0]               fresh;
  logic [SOURCES-1:0]               grant;
  logic [SOURCES-1:0]               picked;
  logic [SOURCES-1:0]               leftover;
  logic [SOURCES-1:0]               ready_next;
  logic [ALERT_BITS:0]              picked_data;
  logic [ALERT_BITS:0]              leftover_data;
  logic [POINTER_BITS-1:0]          last;
  logic [POINTER_BITS-1:0]          winner;
  logic                             found;
  logic                             load;
  logic                             skid_valid;
  logic [ALERT_BITS:0]              skid_word;
  logic                             out_valid_next;
  logic                             skid_valid_next;
  logic [1:0]                       room;
  logic [ALERT_BITS:0]              out_word;

  // source 0 is the upstream bus, sources 1 and up are local
  assign source_valid[0] = up_valid;
  assign source_data[0] = {up_restore, up_data};
  for (genvar i = 0; i < LOCALS; i++) begin : source
    logic [ALERT_BITS-1:0] patched;

    // a scanner alert learns its slice here, in key bits 47:46
    always_comb begin
      patched = local_data[i];
      if (PATCH && local_restore[i]) begin
        patched[KEY_BITS-1 -: 2] = SLICE;
      end
    end

    assign source_valid[i+1] = local_valid[i];
    assign source_data[i+1] = {local_restore[i], patched};
  end

  assign up_ready = ready[0];
  assign local_ready = ready[SOURCES-1:1];
  assign fresh = source_valid & ready;
  assign load = ~out_valid | out_ready;

  // round robin among the transfers of this cycle, starting after the last winner
  always_comb begin
    found = 1'b0;
    winner = last;
    for (int step = 1; step <= SOURCES; step++) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (!found && fresh[i] && i == (int'(last) + step) % SOURCES) begin
          found = 1'b1;
          winner = POINTER_BITS'(i);
        end
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      picked[i] = found && (int'(winner) == i);
      grant[i] = picked[i] && load && !skid_valid;
    end
  end

  // a transfer that does not reach the output register goes to the skid
  assign leftover = fresh & ~grant;

  always_comb begin
    picked_data = '0;
    leftover_data = '0;
    for (int i = 0; i < SOURCES; i++) begin
      picked_data = picked_data | ({(ALERT_BITS + 1){picked[i]}} & source_data[i]);
      leftover_data = leftover_data | ({(ALERT_BITS + 1){leftover[i]}} & source_data[i]);
    end
  end

  assign out_valid_next = load ? (skid_valid | (|grant)) : 1'b1;
  assign skid_valid_next = (skid_valid & ~load) | (|leftover);

  // readies are registered, so no more sources are made ready than there are free places
  // next cycle. Sources still waiting come first, then those that just sent, then idle ones
  // with the upstream bus first
  assign room = 2'd2 - {1'b0, out_valid_next} - {1'b0, skid_valid_next};

  always_comb begin
    logic [1:0] given;
    ready_next = '0;
    given = 2'd0;
    for (int step = 1; step <= SOURCES; step++) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (source_valid[i] && !fresh[i] && given < room && i == (int'(last) + step) % SOURCES) begin
          ready_next[i] = 1'b1;
          given = given + 2'd1;
        end
      end
    end
    for (int step = 1; step <= SOURCES; step++) begin
      for (int i = 0; i < SOURCES; i++) begin
        if (fresh[i] && given < room && i == (int'(last) + step) % SOURCES) begin
          ready_next[i] = 1'b1;
          given = given + 2'd1;
        end
      end
    end
    for (int i = 0; i < SOURCES; i++) begin
      if (!source_valid[i] && given < room) begin
        ready_next[i] = 1'b1;
        given = given + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      last <= '0;
      skid_valid <= 1'b0;
    end else begin
      ready <= ready_next;
      if (found) begin
        last <= winner;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // out_valid can have a copy that steers the data select behind the station, apart from the flag that the handshake
  // and the output register's load use, so that each can be placed beside its own loads. Both processes carry keep,
  // because synthesis merges equal registers unless each of them does
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

  if (SELECT_COPY) begin : select_copy
    logic valid_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_copy <= 1'b0;
      end else begin
        valid_copy <= out_valid_next;
      end
    end

    assign out_select = valid_copy;
  end else begin : select_shared
    assign out_select = out_valid;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_word <= skid_valid ? skid_word : picked_data;
    end
    if (|leftover) begin
      skid_word <= leftover_data;
    end
  end

  assign out_data = out_word[ALERT_BITS-1:0];
  assign out_restore = out_word[ALERT_BITS];

endmodule
