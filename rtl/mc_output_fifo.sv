module mc_output_fifo
  import mc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [60:0] write_beat,

  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [63:0] pred_data,
  output logic        beat_credit,
  output logic        piece_done,
  output logic        occupied
);

  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);

  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic                  empty;
  logic                  full;
  logic                  load;
  logic                  pop;
  logic                  port_clk;
  logic [59:0]           port_beat;
  logic                  port_piece_end;

  wire [60:0] entries [OUTPUT_DEPTH];

  // entries
  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [60:0] entry;

    mc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_valid && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_beat;
    end

    assign entries[e] = entry;
  end

  assign empty = write_pointer == read_pointer;
  assign full = write_pointer == {!read_pointer[POINTER_BITS], read_pointer[POINTER_BITS-1:0]};

  // pred_ready comes late in the cycle, so it only enables the port register and the pop
  assign load = !pred_valid || pred_ready;
  assign pop = load && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pred_valid <= 1'b0;
      beat_credit <= 1'b0;
      piece_done <= 1'b0;
      occupied <= 1'b0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (load) begin
        pred_valid <= !empty;
      end
      beat_credit <= pred_valid && pred_ready;
      piece_done <= pred_valid && pred_ready && port_piece_end;
      occupied <= !empty || pred_valid || write_valid;
    end
  end

  // port register

  mc_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= entries[read_pointer[POINTER_BITS-1:0]][59:0];
    port_piece_end <= entries[read_pointer[POINTER_BITS-1:0]][60];
  end

  assign pred_data = {4'b0000, port_beat};

  // the read sequencer issues a beat-producing row only against a credit, so a write never finds the FIFO full
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(write_valid && full));

endmodule
