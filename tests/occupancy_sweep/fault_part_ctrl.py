# ============================================================
# fault_part_ctrl.py
# Copy of part_ctrl with a count bit faulted by plusargs
# ============================================================

# usage: fault_part_ctrl.py IN OUT
# +fault_part=u_partN +fault_entry=E +fault_bit=B makes that partition write
# bit B of occupancy entry E as 0, the fault of a stuck-at-0 mutant on the
# count's write.

import sys

source, target = sys.argv[1:3]
text = open(source).read()

write = """      end else begin
        occupancy[b] <= occupancy_next[b];
      end"""
if text.count(write) != 1:
    sys.exit("fault_part_ctrl.py: the count's write was not found once")
text = text.replace(write, """      end else if (b == fault_entry) begin
        occupancy[b] <= occupancy_next[b] & ~(3'(1) << fault_bit);
      end else begin
        occupancy[b] <= occupancy_next[b];
      end""")

anchor = "  always_ff @(posedge clk) begin\n    for (int b = 0; b < 2 * BINS; b++) begin"
if text.count(anchor) != 1:
    sys.exit("fault_part_ctrl.py: the count's register was not found once")
text = text.replace(anchor, """  int fault_entry = -1;
  int fault_bit   = 0;
  string fault_target;
  initial begin
    if ($value$plusargs("fault_part=%s", fault_target) && ($sformatf("%m") == {"clu_tb.dut.", fault_target, ".u_ctrl"})) begin
      void'($value$plusargs("fault_entry=%d", fault_entry));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      $display("- fault: %m entry %0d bit %0d written as 0", fault_entry, fault_bit);
    end
  end

""" + anchor)
open(target, "w").write(text)
