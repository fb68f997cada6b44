// ============================================================
// coarse_hist.sv
// Coarse energy histogram, loading and seed banks
// ============================================================

module coarse_hist (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,
    input  logic              flush,

    input  logic              bin_valid,
    input  logic              bin_last,
    input  logic              bin_drop,
    input  logic [1:0]        bin_stored,
    input  logic [1:0][47:0]  bin_coarse_hit,
    input  logic [1:0][1:0]   bin_corner,
    input  logic [1:0][11:0]  bin_energy,
    input  logic              bin_same_coarse,
    input  logic [12:0]       bin_addend,
    input  logic              bin_second_higher,

    input  logic              ring_free,
    input  logic              ring_rotate,
    output logic              ring_load,
    output logic [3:0]        head_stored,
    output logic [3:0][21:0]  head_sum,
    output logic [3:0][1:0]   head_corner
);

  localparam int SLICES = 4;
  localparam int PER    = 12;
  localparam int COARSE = SLICES * PER;

  // ============================================================
  // Loading bank
  // ============================================================

  // A coarse bin is valid in the event once it has taken a cell. Its
  // first in-range cell always finds an empty bin and is stored, so
  // valid also means that the peak fields hold a stored cell.
  logic [COARSE-1:0]        valid;
  logic [COARSE-1:0][21:0]  sum;
  logic [COARSE-1:0][11:0]  peak;
  logic [COARSE-1:0][1:0]   corner;

  // The update takes three stages. The group stage reads the entries
  // that a beat selects, twelve at a time, the merge stage combines the
  // four groups, and the write stage adds to the result and writes the
  // bank. The read is split so that no stage carries a select or a read
  // line across the whole bank.
  logic             merge_valid;
  logic             merge_last;
  logic             merge_drop;
  logic [1:0]       merge_stored;
  logic [1:0][47:0] merge_hit;
  logic [1:0][1:0]  merge_corner;
  logic [1:0][11:0] merge_energy;
  logic             merge_same_coarse;
  logic [12:0]      merge_addend;
  logic             merge_second_higher;

  logic             write_valid;
  logic             write_last;
  logic             write_drop;
  logic [1:0]       write_stored;
  logic [1:0][47:0] write_hit;
  logic [1:0][1:0]  write_corner;
  logic [1:0][11:0] write_energy;
  logic             write_same_coarse;
  logic [12:0]      write_addend;
  logic             write_second_higher;

  // Event end: the bank moves to the seed bank, or is dropped
  logic due;
  logic due_drop;
  logic empty_now;

  assign ring_load = due & ~due_drop & ~flush & ring_free;
  assign empty_now = due & (due_drop | flush | ring_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      due      <= 1'b0;
      due_drop <= 1'b0;
    end else if (write_valid & write_last) begin
      due      <= 1'b1;
      due_drop <= write_drop | flush;
    end else if (empty_now) begin
      due      <= 1'b0;
      due_drop <= 1'b0;
    end
  end

  // ============================================================
  // Group and merge stages
  // ============================================================

  // Write data of the write stage, declared here for the forwarding
  logic [21:0] sum_first;
  logic [11:0] peak_first;
  logic [1:0]  corner_first;
  logic [21:0] sum_second;
  logic [11:0] peak_second;
  logic [1:0]  corner_second;

  // The write stage's data, held for one more cycle. A group read misses
  // the bank's last write, so the merge stage takes it from here.
  logic [21:0] held_sum_first;
  logic [11:0] held_peak_first;
  logic [1:0]  held_corner_first;
  logic [21:0] held_sum_second;
  logic [11:0] held_peak_second;
  logic [1:0]  held_corner_second;

  always_ff @(posedge clk) begin
    held_sum_first     <= sum_first;
    held_peak_first    <= peak_first;
    held_corner_first  <= corner_first;
    held_sum_second    <= sum_second;
    held_peak_second   <= peak_second;
    held_corner_second <= corner_second;
  end

  // A group read in the cycle that empties the bank still sees the old
  // event, so the merge stage drops it.
  logic cleared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else begin
      cleared <= empty_now;
    end
  end

  // One-hot selects, gated by the entries' valid bits so that an
  // invalid entry reads as zero. An entry that is being written in the
  // merge stage's cycle is taken from the write data, and one written in
  // the cycle before from the held data, record 1 first as in the bank.
  // A beat of a new event reads the bank as empty while the previous
  // event is still in it: while the write stage holds the previous event's
  // last beat, the beat in the merge stage is the new event's first and
  // reads empty; in the cycle after (due), the write stage already holds
  // the new event's first beat and is forwarded, while the held data and
  // the bank still belong to the previous event and read empty.
  logic [1:0]        read_valid;
  logic [1:0][21:0]  read_sum;
  logic [1:0][11:0]  read_peak;
  logic [1:0][1:0]   read_corner;

  for (genvar r = 0; r < 2; r++) begin : g_read
    logic [SLICES-1:0]        group_valid;
    logic [SLICES-1:0][21:0]  group_sum;
    logic [SLICES-1:0][11:0]  group_peak;
    logic [SLICES-1:0][1:0]   group_corner;
    logic                     now_first;
    logic                     now_second;
    logic                     held_first;
    logic                     held_second;
    logic                     any_valid;
    logic [21:0]              sum_any;
    logic [11:0]              peak_any;
    logic [1:0]               corner_any;

    // Group stage
    for (genvar g = 0; g < SLICES; g++) begin : g_group
      logic [PER-1:0] select;
      logic [21:0]    sum_or;
      logic [11:0]    peak_or;
      logic [1:0]     corner_or;

      assign select = bin_coarse_hit[r][PER*g +: PER] & valid[PER*g +: PER];

      always_comb begin
        sum_or    = '0;
        peak_or   = '0;
        corner_or = '0;
        for (int k = 0; k < PER; k++) begin
          sum_or    = sum_or | ({22{select[k]}} & sum[PER*g+k]);
          peak_or   = peak_or | ({12{select[k]}} & peak[PER*g+k]);
          corner_or = corner_or | ({2{select[k]}} & corner[PER*g+k]);
        end
      end

      always_ff @(posedge clk) begin
        group_valid[g]  <= |select;
        group_sum[g]    <= sum_or;
        group_peak[g]   <= peak_or;
        group_corner[g] <= corner_or;
      end
    end

    // The beat in the merge stage now is the one that the write stage
    // writes in the next cycle.
    always_ff @(posedge clk) begin
      now_first   <= |(bin_coarse_hit[r] & merge_hit[0]);
      now_second  <= |(bin_coarse_hit[r] & merge_hit[1]);
      held_first  <= |(bin_coarse_hit[r] & write_hit[0]);
      held_second <= |(bin_coarse_hit[r] & write_hit[1]);
    end

    // Merge stage
    always_comb begin
      any_valid  = '0;
      sum_any    = '0;
      peak_any   = '0;
      corner_any = '0;
      for (int g = 0; g < SLICES; g++) begin
        any_valid  = any_valid | group_valid[g];
        sum_any    = sum_any | group_sum[g];
        peak_any   = peak_any | group_peak[g];
        corner_any = corner_any | group_corner[g];
      end
    end

    always_ff @(posedge clk) begin
      if (write_valid & write_last) begin
        read_valid[r] <= 1'b0;
        read_sum[r]   <= 22'd0;
      end else if (now_second) begin
        read_valid[r]  <= 1'b1;
        read_sum[r]    <= sum_second;
        read_peak[r]   <= peak_second;
        read_corner[r] <= corner_second;
      end else if (now_first) begin
        read_valid[r]  <= 1'b1;
        read_sum[r]    <= sum_first;
        read_peak[r]   <= peak_first;
        read_corner[r] <= corner_first;
      end else if (due) begin
        read_valid[r] <= 1'b0;
        read_sum[r]   <= 22'd0;
      end else if (held_second) begin
        read_valid[r]  <= 1'b1;
        read_sum[r]    <= held_sum_second;
        read_peak[r]   <= held_peak_second;
        read_corner[r] <= held_corner_second;
      end else if (held_first) begin
        read_valid[r]  <= 1'b1;
        read_sum[r]    <= held_sum_first;
        read_peak[r]   <= held_peak_first;
        read_corner[r] <= held_corner_first;
      end else if (cleared) begin
        read_valid[r] <= 1'b0;
        read_sum[r]   <= 22'd0;
      end else begin
        read_valid[r]  <= any_valid;
        read_sum[r]    <= sum_any;
        read_peak[r]   <= peak_any;
        read_corner[r] <= corner_any;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_last  <= 1'b0;
      merge_drop  <= 1'b0;
      merge_hit   <= '0;
      write_valid <= 1'b0;
      write_last  <= 1'b0;
      write_drop  <= 1'b0;
      write_hit   <= '0;
    end else begin
      merge_valid <= bin_valid;
      merge_last  <= bin_last;
      merge_drop  <= bin_drop | flush;
      merge_hit   <= bin_coarse_hit;
      write_valid <= merge_valid;
      write_last  <= merge_last;
      write_drop  <= merge_drop | flush;
      write_hit   <= merge_hit;
    end
  end

  always_ff @(posedge clk) begin
    merge_stored        <= bin_stored;
    merge_corner        <= bin_corner;
    merge_energy        <= bin_energy;
    merge_same_coarse   <= bin_same_coarse;
    merge_addend        <= bin_addend;
    merge_second_higher <= bin_second_higher;
    write_stored        <= merge_stored;
    write_corner        <= merge_corner;
    write_energy        <= merge_energy;
    write_same_coarse   <= merge_same_coarse;
    write_addend        <= merge_addend;
    write_second_higher <= merge_second_higher;
  end

  // ============================================================
  // Write stage
  // ============================================================

  // Record 0
  logic take_first;

  assign sum_first    = read_sum[0] + {10'd0, write_energy[0]};
  assign take_first   = write_stored[0] & (~read_valid[0] | (write_energy[0] > read_peak[0]));
  assign peak_first   = take_first ? write_energy[0] : read_peak[0];
  assign corner_first = take_first ? write_corner[0] : read_corner[0];

  // Record 1, which carries record 0 too when both share a coarse bin
  logic joint_first;
  logic take_second;

  assign sum_second    = read_sum[1] + {9'd0, write_addend};
  assign joint_first   = write_same_coarse & write_stored[0] & (~read_valid[1] | (write_energy[0] > read_peak[1]));
  assign take_second   = write_stored[1] & (joint_first ? write_second_higher : (~read_valid[1] | (write_energy[1] > read_peak[1])));
  assign peak_second   = take_second ? write_energy[1] : joint_first ? write_energy[0] : read_peak[1];
  assign corner_second = take_second ? write_corner[1] : joint_first ? write_corner[0] : read_corner[1];

  // Each entry is clocked only when a record writes it, so its data
  // registers need no hold path. Record 1 wins when both write one
  // entry, because it then carries record 0 too.
  for (genvar k = 0; k < COARSE; k++) begin : g_coarse
    logic        write_first;
    logic        write_second;
    logic        entry_clk;
    logic [21:0] entry_sum;
    logic [11:0] entry_peak;
    logic [1:0]  entry_corner;

    assign write_first  = write_hit[0][k];
    assign write_second = write_hit[1][k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid[k] <= 1'b0;
      end else begin
        valid[k] <= (valid[k] & ~empty_now) | write_first | write_second;
      end
    end

    clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write_first | write_second),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_sum    <= write_second ? sum_second : sum_first;
      entry_peak   <= write_second ? peak_second : peak_first;
      entry_corner <= write_second ? corner_second : corner_first;
    end

    assign sum[k]    = entry_sum;
    assign peak[k]   = entry_peak;
    assign corner[k] = entry_corner;
  end

  // ============================================================
  // Seed bank
  // ============================================================

  // Each slice is a ring of 12 entries that seed_select turns one step
  // a cycle, so that its head shows coarse bins 0 to 11 in order. The
  // ring is clocked only while it loads or turns.
  //
  // The entries choose between loading and turning on ring_rotate, which
  // comes straight from seed_select's scan register, and not on
  // ring_load, which is four signals combined: the select reaches 1,200
  // flops across the spine, and the combined select was the slowest path
  // of the routed top. The two selects give the same next state whenever
  // the ring's clock runs, since ring_load holds ring_free, which is low
  // while ring_rotate is high (make ring-select-proof proves it).
  logic                     ring_clk;
  logic [COARSE-1:0]        ring_valid;
  logic [COARSE-1:0][21:0]  ring_sum;
  logic [COARSE-1:0][1:0]   ring_corner;

  clock_gate u_ring_gate (
      .clk       (clk),
      .enable    (ring_load | ring_rotate),
      .test_mode (test_mode),
      .gated_clk (ring_clk)
  );

  for (genvar k = 0; k < COARSE; k++) begin : g_ring
    localparam int NEXT = (k % PER == PER - 1) ? k - (PER - 1) : k + 1;

    always_ff @(posedge ring_clk) begin
      if (ring_rotate) begin
        ring_valid[k]  <= ring_valid[NEXT];
        ring_sum[k]    <= ring_sum[NEXT];
        ring_corner[k] <= ring_corner[NEXT];
      end else begin
        ring_valid[k]  <= valid[k];
        ring_sum[k]    <= sum[k];
        ring_corner[k] <= corner[k];
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_head
    assign head_stored[s] = ring_valid[PER * s];
    assign head_sum[s]    = ring_sum[PER * s];
    assign head_corner[s] = ring_corner[PER * s];
  end

endmodule
