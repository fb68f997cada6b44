// ============================================================
// seed_select.sv
// Up to LANES seeds per slice from the seed bank
// ============================================================

module seed_select #(
    parameter int LANES = 4
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              flush,

    input  logic              ring_load,
    input  logic [3:0]        head_stored,
    input  logic [3:0][21:0]  head_sum,
    input  logic [3:0][1:0]   head_corner,
    output logic              ring_rotate,
    output logic              ring_free,

    input  logic              seed_enable,
    output logic              seeds_done,

    output logic [3:0]        seed_valid,
    output logic [3:0][2:0]   seed_lane,
    output logic [3:0][11:0]  seed_x,
    output logic [3:0][11:0]  seed_y
);

  localparam int SLICES = 4;
  localparam int PER    = 12;

  // ============================================================
  // Sequence
  // ============================================================

  // One turn of the ring sorts every slice's candidates into a list of
  // its LANES highest sums. A strictly higher sum goes ahead, so ties go
  // to the lower coarse index. The list then leaves from its head, one
  // lane a cycle, once seed_enable shows that the previous event has
  // started.
  logic       scanning;
  logic       sending;
  logic [3:0] step;
  logic [2:0] lane;
  logic       scan_end;
  logic       send_now;
  logic       send_end;

  assign ring_rotate = scanning;
  assign ring_free   = ~scanning & ~sending;
  assign scan_end    = scanning & (step == 4'(PER - 1));
  assign send_now    = sending & seed_enable;
  assign send_end    = send_now & (lane == 3'(LANES - 1));

  // ============================================================
  // Highest candidates per slice
  // ============================================================

  logic [SLICES-1:0][LANES-1:0]        best_valid;
  logic [SLICES-1:0][LANES-1:0][21:0]  best_sum;
  logic [SLICES-1:0][LANES-1:0][3:0]   best_index;
  logic [SLICES-1:0][LANES-1:0][1:0]   best_corner;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic             candidate;
    logic [LANES-1:0] above;

    // The list is sorted with its valid entries first, so the head
    // goes in at the first entry that it is above, and that entry and
    // the ones behind it move back by one.
    assign candidate = scanning & head_stored[s];

    for (genvar j = 0; j < LANES; j++) begin : g_above
      assign above[j] = candidate & (~best_valid[s][j] | (head_sum[s] > best_sum[s][j]));
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        best_valid[s] <= '0;
      end else if (flush | ring_load) begin
        best_valid[s] <= '0;
      end else if (send_now) begin
        best_valid[s] <= best_valid[s] >> 1;
      end else if (|above) begin
        best_valid[s] <= {best_valid[s][LANES-2:0], 1'b1};
      end
    end

    for (genvar j = 0; j < LANES; j++) begin : g_entry
      logic [21:0] shift_sum;
      logic [3:0]  shift_index;
      logic [1:0]  shift_corner;
      logic [21:0] next_sum;
      logic [3:0]  next_index;
      logic [1:0]  next_corner;

      // taken when the head goes in here or ahead of here
      if (j == 0) begin : g_first
        assign shift_sum    = head_sum[s];
        assign shift_index  = step;
        assign shift_corner = head_corner[s];
      end else begin : g_behind
        assign shift_sum    = above[j-1] ? best_sum[s][j-1]    : head_sum[s];
        assign shift_index  = above[j-1] ? best_index[s][j-1]  : step;
        assign shift_corner = above[j-1] ? best_corner[s][j-1] : head_corner[s];
      end

      // taken when the list's head leaves as a seed
      if (j == LANES - 1) begin : g_last
        assign next_sum    = '0;
        assign next_index  = '0;
        assign next_corner = '0;
      end else begin : g_ahead
        assign next_sum    = best_sum[s][j+1];
        assign next_index  = best_index[s][j+1];
        assign next_corner = best_corner[s][j+1];
      end

      always_ff @(posedge clk) begin
        if (send_now) begin
          best_sum[s][j]    <= next_sum;
          best_index[s][j]  <= next_index;
          best_corner[s][j] <= next_corner;
        end else if (above[j]) begin
          best_sum[s][j]    <= shift_sum;
          best_index[s][j]  <= shift_index;
          best_corner[s][j] <= shift_corner;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning   <= 1'b0;
      sending    <= 1'b0;
      step       <= 4'd0;
      lane       <= 3'd0;
      seeds_done <= 1'b0;
    end else begin
      seeds_done <= 1'b0;
      if (flush) begin
        scanning <= 1'b0;
        sending  <= 1'b0;
      end else if (scanning) begin
        step <= step + 4'd1;
        if (scan_end) begin
          scanning <= 1'b0;
          sending  <= 1'b1;
        end
      end else if (sending) begin
        if (send_now) begin
          lane <= lane + 3'd1;
        end
        if (send_end) begin
          sending    <= 1'b0;
          seeds_done <= 1'b1;
        end
      end else if (ring_load) begin
        scanning <= 1'b1;
        step     <= 4'd0;
        lane     <= 3'd0;
      end
    end
  end

  // ============================================================
  // Seed ports
  // ============================================================

  // Seed at the centre of the bin that holds the coarse bin's most
  // energetic stored cell, in units of 1/8 count
  logic [SLICES-1:0][3:0] send_index;
  logic [SLICES-1:0][1:0] send_corner;
  logic [SLICES-1:0][1:0] band;
  logic [SLICES-1:0][1:0] pair;
  logic [SLICES-1:0][4:0] column;
  logic [SLICES-1:0][2:0] row;

  for (genvar s = 0; s < SLICES; s++) begin : g_port
    assign send_index[s]  = best_index[s][0];
    assign send_corner[s] = best_corner[s][0];
    assign band[s]        = (send_index[s] >= 4'd9) ? 2'd3 : (send_index[s] >= 4'd6) ? 2'd2 : (send_index[s] >= 4'd3) ? 2'd1 : 2'd0;
    assign pair[s]        = 2'(send_index[s] - {band[s], 1'b0} - {2'b00, band[s]});
    assign column[s]      = 5'(6 * s) + {2'b00, pair[s], 1'b0} + {4'b0000, send_corner[s][0]};
    assign row[s]         = {band[s], send_corner[s][1]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_valid[s] <= 1'b0;
      end else begin
        seed_valid[s] <= send_now & best_valid[s][0] & ~flush;
      end
    end

    always_ff @(posedge clk) begin
      seed_lane[s] <= lane;
      seed_x[s]    <= {column[s], 7'b1000000};
      seed_y[s]    <= {row[s], 9'b100000000};
    end
  end

endmodule
