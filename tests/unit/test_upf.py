#!/usr/bin/env python3
# ============================================================
# test_upf.py
# Hand-off UPF writer and check on a small netlist
# ============================================================

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow" / "handoff"))

import netlist_clamps  # noqa: E402

# Two partitions, the second with one clamp removed and its enable behind a
# buffer, as the flow leaves them
NETLIST = r"""module clu_top (clk, test_mode, a0, a1, b0, y0, y1, z0);
 input clk;
 input test_mode;
 input a0;
 input a1;
 input b0;
 output y0;
 output y1;
 output z0;
 wire release;
 wire enable;
 wire enable_buffered;
 sg13g2_dfrbpq_1 \u_power_ctrl.clamp_release$_DFF_PN0_  (.CLK(clk), .D(a0), .RESET_B(a1), .Q(release));
 sg13g2_or2_1 _100_ (.A(release), .B(test_mode), .X(enable));
 sg13g2_buf_4 place10 (.A(enable), .X(enable_buffered));
 sg13g2_and2_1 \g_part[0].u_part_clamp.g_bit[0].u_and.u_cell  (.A(a0), .B(enable), .X(y0));
 sg13g2_and2_1 \g_part[0].u_part_clamp.g_bit[1].u_and.u_cell  (.A(a1), .B(enable), .X(y1));
 sg13g2_and2_1 \g_part[1].u_part_clamp.g_bit[0].u_and.u_cell  (.A(b0), .B(enable_buffered), .X(z0));
endmodule
"""


class HandoffUpf(unittest.TestCase):

    def setUp(self):
        self.folder = pathlib.Path(tempfile.mkdtemp())
        self.netlist = self.folder / "clu_top.v"
        self.netlist.write_text(NETLIST)
        self.source = (ROOT / "upf" / "clu_top.upf").read_text()
        written = self.folder / "clu_top.upf"
        subprocess.run([sys.executable, str(ROOT / "flow" / "handoff" / "upf.py"),
                        "--source", str(ROOT / "upf" / "clu_top.upf"),
                        "--netlist", str(self.netlist), "--out", str(written)],
                       check=True, capture_output=True)
        self.upf = written.read_text()
        self.module = netlist_clamps.read_netlist(self.netlist)

    def verdicts(self, upf):
        return netlist_clamps.check_upf(upf, self.source, self.module)

    def test_written_upf_passes(self):
        verdicts = self.verdicts(self.upf)
        self.assertEqual(len(verdicts), 3)
        self.assertTrue(all(passed for passed, _ in verdicts), verdicts)
        strategies = netlist_clamps.read_isolation(self.upf)
        self.assertEqual(strategies["partition_outputs_0"][0], "enable")
        self.assertEqual(strategies["partition_outputs_1"],
                         ("enable", ["g_part[1].u_part_clamp.g_bit[0].u_and.u_cell"]))

    def test_missing_clamp_fails(self):
        upf = self.upf.replace("    {{g_part[0].u_part_clamp.g_bit[1].u_and.u_cell} X}\n", "")
        self.assertFalse(self.verdicts(upf)[1][0])

    def test_extra_instance_fails(self):
        upf = self.upf.replace("    {{g_part[0].u_part_clamp.g_bit[1].u_and.u_cell} X}\n",
                               "    {{g_part[0].u_part_clamp.g_bit[1].u_and.u_cell} X}\n"
                               "    {{g_part[0].u_part_clamp.g_bit[94].u_and.u_cell} X}\n")
        self.assertFalse(self.verdicts(upf)[1][0])

    def test_rtl_signal_fails(self):
        upf = self.upf.replace("-isolation_signal {enable}", "-isolation_signal {u_power_ctrl/clamp_release}", 1)
        self.assertFalse(self.verdicts(upf)[2][0])

    def test_changed_domains_fail(self):
        upf = self.upf.replace("u_part3", "u_part4")
        self.assertFalse(self.verdicts(upf)[0][0])

    def test_source_upf_fails(self):
        verdicts = self.verdicts(self.source)
        self.assertFalse(verdicts[1][0] and verdicts[2][0])


if __name__ == "__main__":
    unittest.main()
