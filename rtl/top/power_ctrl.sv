// ============================================================
// power_ctrl.sv
// Partition isolation, reset and clock sequence
// ============================================================

module power_ctrl (
    input  logic clk,
    input  logic rst_n,

    input  logic vddp_good,
    input  logic part_on,
    input  logic idle,

    output logic clamp_release,
    output logic part_rst_n,
    output logic gate_enable,

    output logic part_ready,
    output logic rail_lost,
    output logic status_off,
    output logic status_on,
    output logic status_vddp
);

  localparam int RESET_CYCLES   = 16;
  localparam int RELEASE_CYCLES = 2;

  typedef enum logic [2:0] {
    OFF,
    WAKE,
    RELEASE,
    ON,
    DRAIN,
    ISOLATED,
    RESET
  } state_t;

  state_t     state;
  logic [4:0] count;
  logic       vddp;
  logic       fall;

  sync_bit u_vddp_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (vddp_good),
      .q     (vddp)
  );

  // The clamps close on the cycle after the synchronizer shows the fall,
  // within three cycles of the pin
  assign fall        = ~vddp & (state != OFF) & (state != ISOLATED) & (state != RESET);
  // The link closes at the edge that registers rail_lost, so that no event
  // begins after the loading event has been marked for dropping
  assign part_ready  = (state == ON) & part_on & ~fall;
  assign status_off  = state == OFF;
  assign status_on   = state == ON;
  assign status_vddp = vddp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= OFF;
      count         <= 5'd0;
      clamp_release <= 1'b0;
      part_rst_n    <= 1'b0;
      gate_enable   <= 1'b0;
      rail_lost     <= 1'b0;
    end else begin
      rail_lost <= 1'b0;
      if (fall) begin
        // Unexpected loss: clamps now, then reset and clock
        state         <= ISOLATED;
        clamp_release <= 1'b0;
        rail_lost     <= (state == ON) | (state == DRAIN);
      end else begin
        case (state)
          OFF: begin
            count <= 5'd0;
            if (part_on & vddp) begin
              state       <= WAKE;
              gate_enable <= 1'b1;
            end
          end
          WAKE: begin
            count <= count + 5'd1;
            if (count == 5'(RESET_CYCLES - 1)) begin
              state      <= RELEASE;
              count      <= 5'd0;
              part_rst_n <= 1'b1;
            end
          end
          RELEASE: begin
            count <= count + 5'd1;
            if (count == 5'(RELEASE_CYCLES - 1)) begin
              state         <= ON;
              clamp_release <= 1'b1;
            end
          end
          ON: begin
            if (~part_on) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (idle) begin
              state         <= ISOLATED;
              clamp_release <= 1'b0;
            end
          end
          ISOLATED: begin
            state      <= RESET;
            part_rst_n <= 1'b0;
          end
          RESET: begin
            state       <= OFF;
            gate_enable <= 1'b0;
          end
          default: begin
            state <= OFF;
          end
        endcase
      end
    end
  end

endmodule
