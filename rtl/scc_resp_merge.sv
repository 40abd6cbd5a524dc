// Response merge, FIFO and credits

module scc_resp_merge (
  input  logic         clk,
  input  logic         mem_run,
  input  logic         scan_en,
  input  logic         stim_accept,
  output logic         credit_room,
  input  logic [7:0]   tile_valid,
  input  logic [255:0] tile_data,
  input  logic         resp_ready,
  output logic         resp_valid,
  output logic [255:0] resp_data
);

  // Edges from an accepted beat to its word at the R5 outputs, and the
  // smallest FIFO that still takes one beat per cycle.
  localparam int RETURN_DELAY = 11;
  localparam int FIFO_DEPTH   = 13;
  localparam int SLOTS        = FIFO_DEPTH + 1;

  logic [3:0]              column_valid;
  logic [255:0]            column_data;
  logic [RETURN_DELAY-1:0] expect_word;
  logic                    word_present;
  logic                    word_valid;
  logic                    word_missing;
  logic                    take_seen;
  logic                    missing_seen;
  logic [3:0]              credit_count;
  logic [3:0]              credit_kept;
  logic [3:0]              credit_next;
  logic [FIFO_DEPTH-1:0]   write_select;
  logic [FIFO_DEPTH-1:0]   read_select;
  logic [FIFO_DEPTH-1:0]   read_after;
  logic [FIFO_DEPTH-1:0]   read_next;
  logic [FIFO_DEPTH-1:0]   head_select;
  logic                    head_from_fifo;
  logic                    fifo_empty;
  logic                    empty_next;
  logic                    fifo_single;
  logic                    head_free;
  logic                    fifo_push;
  logic                    fifo_pop;
  logic [255:0]            fifo_word_inverted [FIFO_DEPTH];
  logic [255:0]            fifo_head;
  logic                    head_load;
  logic                    head_clk;
  logic [255:0]            resp_data_inverted;

  // spine registers R5, one set per column
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      column_valid[k] <= tile_valid[k] & tile_valid[k+4];
    end
    column_data <= tile_data;
  end

  // Mark the cycle in which each accepted beat reaches R5. A beat that
  // brings no word there (header, load word, or a word the MISR took) gives
  // its credit back, and a word without a mark (left over from before a
  // reset) is dropped.
  always_ff @(posedge clk) begin
    if (!mem_run) begin
      expect_word <= '0;
    end else begin
      expect_word <= {expect_word[RETURN_DELAY-2:0], stim_accept};
    end
  end

  assign word_present = &column_valid;
  assign word_valid   = word_present & expect_word[RETURN_DELAY-1];
  assign word_missing = ~word_present & expect_word[RETURN_DELAY-1];

  // registered credit returns
  always_ff @(posedge clk) begin
    if (!mem_run) begin
      take_seen    <= 1'b0;
      missing_seen <= 1'b0;
    end else begin
      take_seen    <= resp_valid & resp_ready;
      missing_seen <= word_missing;
    end
  end

  // Count the credits in four bits. The count never passes SLOTS, because
  // stim_ready is low whenever the next count would reach it.
  // Work out both outcomes of the stimulus port ahead, so stim_valid passes
  // only the last select of the count and of credit_room.
  assign credit_kept = credit_count - {3'b0, take_seen} - {3'b0, missing_seen};
  assign credit_next = stim_accept ? credit_kept + 4'd1 : credit_kept;
  assign credit_room = stim_accept ? credit_kept != 4'(SLOTS - 1) : credit_kept != 4'(SLOTS);

  always_ff @(posedge clk) begin
    if (!mem_run) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_next;
    end
  end

  // FIFO control
  assign head_free = ~resp_valid | resp_ready;
  assign fifo_push = word_valid & ~(fifo_empty & head_free);
  assign fifo_pop  = head_free & ~fifo_empty;

  // Keep both pointers one-hot, so they select entries without a decoder
  assign read_after  = {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
  assign read_next   = fifo_pop ? read_after : read_select;
  assign fifo_single = |(read_after & write_select);
  assign empty_next  = fifo_push ? 1'b0 : (fifo_pop ? fifo_single : fifo_empty);

  always_ff @(posedge clk) begin
    if (!mem_run) begin
      write_select <= FIFO_DEPTH'(1);
      read_select  <= FIFO_DEPTH'(1);
      fifo_empty   <= 1'b1;
    end else begin
      if (fifo_push) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      read_select <= read_next;
      fifo_empty  <= empty_next;
    end
  end

  // Register the read selects a second time for the 256-bit read, so the
  // FIFO control does not carry 256 loads on each select.
  always_ff @(posedge clk) begin
    if (!mem_run) begin
      head_select    <= '0;
      head_from_fifo <= 1'b0;
    end else begin
      head_select    <= read_next & {FIFO_DEPTH{~empty_next}};
      head_from_fifo <= ~empty_next;
    end
  end

  // Clock the entry at the write pointer whenever a word arrives. A word
  // that takes the bypass is also written there, but the pointers stay, so
  // the entry counts as empty and is written again before it is read. The
  // enable leaves resp_ready out, since the port budget leaves it too
  // little of the cycle to reach the gates.
  // The entries and R6 store their words inverted, because the kit's flop has
  // only an inverted output and true copies would cost an inverter per bit.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] entry_word_inverted;

    scc_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_valid & write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word_inverted <= ~column_data;
    end

    assign fifo_word_inverted[i] = entry_word_inverted;
  end

  // read select
  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      fifo_head = fifo_head | (~fifo_word_inverted[i] & {256{head_select[i]}});
    end
  end

  // head output register R6
  always_ff @(posedge clk) begin
    if (!mem_run) begin
      resp_valid <= 1'b0;
    end else if (head_free) begin
      resp_valid <= word_valid | ~fifo_empty;
    end
  end

  assign head_load = head_free & (word_valid | ~fifo_empty);

  scc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    resp_data_inverted <= ~(head_from_fifo ? fifo_head : column_data);
  end

  assign resp_data = ~resp_data_inverted;

endmodule
