// ============================================================
// ring_select_pair.sv
// coarse_hist and seed_select as clu_top joins them, for the proof that
// ring_load and ring_rotate are never high together
// ============================================================

// With BROKEN = 1 the histogram's ring_free comes from a free input
// instead of seed_select, and the proof must fail.
module ring_select_pair #(
    parameter bit BROKEN = 1'b0
) (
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
    input  logic              seed_enable,
    input  logic              free_input,
    output logic              clash
);

  logic             ring_load;
  logic             ring_rotate;
  logic             ring_free;
  logic [3:0]       head_stored;
  logic [3:0][21:0] head_sum;
  logic [3:0][1:0]  head_corner;

  coarse_hist u_coarse_hist (
      .clk (clk), .rst_n (rst_n), .test_mode (test_mode), .flush (flush),
      .bin_valid (bin_valid), .bin_last (bin_last), .bin_drop (bin_drop),
      .bin_stored (bin_stored), .bin_coarse_hit (bin_coarse_hit),
      .bin_corner (bin_corner), .bin_energy (bin_energy),
      .bin_same_coarse (bin_same_coarse), .bin_addend (bin_addend),
      .bin_second_higher (bin_second_higher),
      .ring_free (BROKEN ? free_input : ring_free),
      .ring_rotate (ring_rotate), .ring_load (ring_load),
      .head_stored (head_stored), .head_sum (head_sum), .head_corner (head_corner)
  );

  seed_select #(.LANES (4)) u_seed_select (
      .clk (clk), .rst_n (rst_n), .flush (flush), .ring_load (ring_load),
      .head_stored (head_stored), .head_sum (head_sum), .head_corner (head_corner),
      .ring_rotate (ring_rotate), .ring_free (ring_free),
      .seed_enable (seed_enable), .seeds_done (), .seed_valid (), .seed_lane (),
      .seed_x (), .seed_y ()
  );

  assign clash = ring_load & ring_rotate;

endmodule
