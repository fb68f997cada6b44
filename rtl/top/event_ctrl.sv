// ============================================================
// event_ctrl.sv
// Event sequencing, halves, credit sums and discards
// ============================================================

module event_ctrl #(
    parameter int LANES = 4,
    parameter int MODES = 4 * LANES
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              test_mode,

    input  logic              beat_valid,
    input  logic              beat_first,
    input  logic              beat_last,
    input  logic              link_open,
    output logic              start_ok,
    output logic              beat_half,
    output logic              beat_drop,
    output logic              clear_request,
    output logic              clear_half,
    output logic              flush,

    input  logic              part_ready,
    input  logic              rail_lost,
    output logic              idle,

    input  logic              ring_load,
    input  logic              ring_free,
    output logic              seed_enable,
    input  logic              seeds_done,

    output logic              ev_start,
    output logic              ev_start_half,
    input  logic [3:0]        ev_done,
    input  logic [3:0]        credit_valid,
    input  logic [3:0][19:0]  credit_energy,
    input  logic [3:0][7:0]   credit_count,
    input  logic [3:0]        credit_last,

    output logic              send_enable,
    input  logic              merged_valid,
    input  logic              merged_live,
    input  logic [11:0]       merged_x,
    input  logic [11:0]       merged_y,

    output logic              handoff_ready,
    output logic              handoff_discard,
    output logic [7:0]        handoff_event,
    input  logic              handoff_done,
    input  logic              pass_start,
    output logic              entry_valid,
    output logic [4:0]        entry_index,
    output logic              entry_live,
    output logic [11:0]       entry_x,
    output logic [11:0]       entry_y,
    output logic [21:0]       entry_energy,
    output logic [10:0]       entry_count,

    output logic              events_inc,
    output logic              discards_inc
);

  localparam int PARTS   = 4;
  localparam int RECORDS = MODES + 1;

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] LOADED  = 2'd2;
  localparam logic [1:0] ACTIVE  = 2'd3;

  // ============================================================
  // Loading event
  // ============================================================

  // Halves alternate per event. An event holds its half from its first
  // beat until every partition has begun its credit records, which
  // follow the last read of the credit sweep.
  logic [1:0][1:0] half_state;
  logic [1:0]      seeded;
  logic            next_half;
  logic            start_half;
  logic            load_active;
  logic            load_half;
  logic            drop_active;
  logic [1:0]      owed;
  logic [2:0]      discard_count;

  logic            first_now;
  logic            last_now;
  logic            loading;

  assign flush         = rail_lost;
  assign first_now     = beat_valid & beat_first;
  assign last_now      = beat_valid & beat_last;
  assign loading       = load_active | first_now;
  assign beat_half     = first_now ? next_half : load_half;
  assign beat_drop     = drop_active | rail_lost;
  assign clear_request = first_now & ~beat_drop;
  assign clear_half    = next_half;

  // ============================================================
  // Link admission
  // ============================================================

  // start_ok tells cell_rx whether an event may begin in the next
  // cycle. It assumes that the event still loading ends now. The
  // histogram's seed bank takes one finished event at a time, so a
  // second event may begin only while the bank is free for the first.
  logic       half_new;
  logic [1:0] owed_after;
  logic       bank_ok;

  assign half_new   = first_now ? ~next_half : next_half;
  assign owed_after = owed + {1'b0, loading & ~drop_active};
  assign bank_ok    = (owed_after == 2'd0) | ((owed_after == 2'd1) & ring_free);
  assign start_ok   = part_ready & ~rail_lost & ~drop_active & (discard_count == 3'd0) & (half_state[half_new] == FREE) & bank_ok;

  // ============================================================
  // Start and partition completion
  // ============================================================

  logic       active_half;
  logic       active_busy;
  logic       start_now;
  logic [3:0] swept_mask;
  logic [3:0] swept_next;
  logic       sweep_over;
  logic [3:0] done_mask;
  logic [3:0] done_next;
  logic [3:0] last_mask;
  logic [3:0] last_next;
  logic       credits_taken;
  logic       credits_complete;

  assign active_half      = ~start_half;
  assign seed_enable      = (half_state[start_half] == LOADED) & ~seeded[start_half];
  assign start_now        = (half_state[start_half] == LOADED) & seeded[start_half] & ~active_busy & ~rail_lost;
  assign swept_next       = swept_mask | credit_valid;
  assign sweep_over       = (half_state[active_half] == ACTIVE) & (&swept_next);
  assign done_next        = done_mask | ev_done;
  assign last_next        = last_mask | (credit_valid & credit_last);
  assign credits_complete = active_busy & ~credits_taken & (&last_next);

  assign idle = (half_state[0] == FREE) & (half_state[1] == FREE) & ~active_busy & ~load_active & ~drop_active & ~beat_valid & ~link_open;

  // Events lost with the rail: both halves if loaded, the event in
  // process unless its credits are complete, and one that ends loading
  // in this cycle
  logic       lost_active;
  logic       lost_ending;
  logic [2:0] discard_add;

  assign lost_active = active_busy & ~credits_taken & ~credits_complete;
  assign lost_ending = (loading | drop_active) & last_now;
  assign discard_add = {2'b00, half_state[0] == LOADED} + {2'b00, half_state[1] == LOADED} + {2'b00, lost_active} + {2'b00, lost_ending};

  // Accumulator state, declared here for the discard count
  logic       acc_full;
  logic       sweeping;
  logic [4:0] sweep_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state    <= {FREE, FREE};
      seeded        <= 2'b00;
      next_half     <= 1'b0;
      start_half    <= 1'b0;
      load_active   <= 1'b0;
      load_half     <= 1'b0;
      drop_active   <= 1'b0;
      owed          <= 2'd0;
      active_busy   <= 1'b0;
      swept_mask    <= 4'd0;
      done_mask     <= 4'd0;
      last_mask     <= 4'd0;
      credits_taken <= 1'b0;
      ev_start      <= 1'b0;
      ev_start_half <= 1'b0;
    end else if (rail_lost) begin
      // Rail loss: every event in the partitions is discarded, and one
      // still loading is taken up to its last record and then dropped.
      // An event already being dropped stays so.
      half_state    <= {FREE, FREE};
      seeded        <= 2'b00;
      start_half    <= next_half;
      load_active   <= 1'b0;
      drop_active   <= (loading | drop_active) & ~last_now;
      owed          <= 2'd0;
      active_busy   <= 1'b0;
      swept_mask    <= 4'd0;
      done_mask     <= 4'd0;
      last_mask     <= 4'd0;
      credits_taken <= credits_taken | credits_complete;
      ev_start      <= 1'b0;
    end else begin
      ev_start <= start_now;

      // Sweep over, so the half may take the next event
      if (sweep_over) begin
        half_state[active_half] <= FREE;
      end

      // Loading
      if (first_now & ~drop_active) begin
        half_state[next_half] <= LOADING;
        load_half             <= next_half;
        next_half             <= ~next_half;
        load_active           <= 1'b1;
      end
      if (last_now) begin
        load_active <= 1'b0;
        drop_active <= 1'b0;
        if (~drop_active) begin
          half_state[beat_half] <= LOADED;
        end
      end
      owed <= owed + {1'b0, last_now & ~drop_active} - {1'b0, ring_load};

      // Seeds and start
      if (seeds_done) begin
        seeded[start_half] <= 1'b1;
      end
      if (start_now) begin
        half_state[start_half] <= ACTIVE;
        seeded[start_half]     <= 1'b0;
        start_half             <= ~start_half;
        ev_start_half          <= start_half;
        active_busy            <= 1'b1;
        swept_mask             <= 4'd0;
        done_mask              <= 4'd0;
        last_mask              <= 4'd0;
        credits_taken          <= 1'b0;
      end

      // Credits and completion of the event in process
      if (active_busy) begin
        swept_mask <= swept_next;
        last_mask  <= last_next;
        if (credits_complete) begin
          credits_taken <= 1'b1;
        end
        if (&done_next) begin
          active_busy <= 1'b0;
          done_mask   <= 4'd0;
        end else begin
          done_mask <= done_next;
        end
      end
    end
  end

  // ============================================================
  // Credit accumulator
  // ============================================================

  // Each partition's credit records are shifted into its own buffer, 17
  // deep, because the partitions can run far apart. The merged
  // positions are kept beside them, since the next event's modes may
  // arrive before this event is sent. cluster_sort then reads the
  // event in passes: each pass turns every buffer once around, index 0
  // first, and shows the four partitions' totals per index.
  logic [PARTS-1:0][27:0] credit_head;
  logic [MODES-1:0][24:0] position;
  logic [PARTS-1:0]       credit_clk;
  logic                   position_clk;
  logic                   position_turn;

  for (genvar p = 0; p < PARTS; p++) begin : g_credit
    logic [RECORDS-1:0][27:0] records;

    clock_gate u_credit_gate (
        .clk       (clk),
        .enable    (credit_valid[p] | sweeping),
        .test_mode (test_mode),
        .gated_clk (credit_clk[p])
    );

    always_ff @(posedge credit_clk[p]) begin
      records[RECORDS-1] <= sweeping ? records[0] : {credit_energy[p], credit_count[p]};
      for (int i = 0; i < RECORDS - 1; i++) begin
        records[i] <= records[i+1];
      end
    end

    assign credit_head[p] = records[0];
  end

  // The position ring has no entry for the uncredited record, so it
  // stands still on the last step of a pass
  assign position_turn = sweeping & (sweep_step != 5'(MODES));

  clock_gate u_position_gate (
      .clk       (clk),
      .enable    (merged_valid | position_turn),
      .test_mode (test_mode),
      .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position[MODES-1] <= position_turn ? position[0] : {merged_live, merged_y, merged_x};
    for (int i = 0; i < MODES - 1; i++) begin
      position[i] <= position[i+1];
    end
  end

  assign send_enable = ~acc_full;

  // ============================================================
  // Hand-off to the sort
  // ============================================================

  // The event whose credits are complete goes first: discarded events
  // are younger, and no new event starts while a discard is pending.
  logic [7:0] handoff_number;

  assign handoff_ready   = acc_full | (discard_count != 3'd0);
  assign handoff_discard = ~acc_full;
  assign handoff_event   = handoff_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_full       <= 1'b0;
      sweeping       <= 1'b0;
      sweep_step     <= 5'd0;
      discard_count  <= 3'd0;
      handoff_number <= 8'd0;
      entry_valid    <= 1'b0;
      events_inc     <= 1'b0;
      discards_inc   <= 1'b0;
    end else begin
      events_inc   <= last_now;
      discards_inc <= handoff_done & ~acc_full;
      entry_valid  <= sweeping;

      if (credits_complete) begin
        acc_full <= 1'b1;
      end else if (handoff_done) begin
        acc_full <= 1'b0;
      end

      if (pass_start) begin
        sweeping   <= 1'b1;
        sweep_step <= 5'd0;
      end else if (sweeping) begin
        sweep_step <= sweep_step + 5'd1;
        if (sweep_step == 5'(MODES)) begin
          sweeping <= 1'b0;
        end
      end

      if (handoff_done) begin
        handoff_number <= handoff_number + 8'd1;
      end

      if (rail_lost) begin
        discard_count <= discard_count + discard_add - {2'b00, handoff_done & ~acc_full};
      end else begin
        discard_count <= discard_count + {2'b00, last_now & drop_active} - {2'b00, handoff_done & ~acc_full};
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_index  <= sweep_step;
    entry_live   <= position[0][24];
    entry_x      <= position[0][11:0];
    entry_y      <= position[0][23:12];
    entry_energy <= {2'b00, credit_head[0][27:8]} + {2'b00, credit_head[1][27:8]} + {2'b00, credit_head[2][27:8]} + {2'b00, credit_head[3][27:8]};
    entry_count  <= {3'b000, credit_head[0][7:0]} + {3'b000, credit_head[1][7:0]} + {3'b000, credit_head[2][7:0]} + {3'b000, credit_head[3][7:0]};
  end

endmodule
