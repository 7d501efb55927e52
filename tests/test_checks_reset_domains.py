import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_R_1x_220121a.lef")
LIBERTY = os.path.join(PLATFORM, "lib", "NLDM", "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib")


def check(case, ports=("rst_core_n",)):
    with tempfile.TemporaryDirectory() as folder:
        report = os.path.join(folder, "report.txt")
        command = [sys.executable, os.path.join(ROOT, "checks", "reset_domains.py"),
                   "--netlist", os.path.join(CASES, case), "--lef", LEF, "--liberty", LIBERTY,
                   "--reset-ports", *ports, "--report", report]
        result = subprocess.run(command, capture_output=True, text=True)
        text = ""
        if os.path.exists(report):
            with open(report) as handle:
                text = handle.read()
    return result, text


class ResetDomains(unittest.TestCase):

    def test_gate_from_synchronizer_fails(self):
        result, report = check("reset_domains_gate.v")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL, 1 register inputs or output ports", result.stdout)
        self.assertIn("  held/D <- sync_last (rst_core_n)", report)
        self.assertIn("  reset_stage/D <- sync_last (rst_core_n)", report)
        self.assertIn("  sync_last/D <- sync_first (rst_core_n)", report)

    def test_gate_from_registered_reset_passes(self):
        result, report = check("reset_domains_registered.v")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("register inputs and output ports that an asynchronously cleared net reaches: 0", report)

    def test_port_gated_by_synchronizer_fails(self):
        result, report = check("reset_domains_port.v")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("  output port/valid_out <- sync_last (rst_core_n)", report)

    def test_reset_stage_on_another_clock_fails(self):
        result, report = check("reset_domains_other_clock.v")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("  reset_stage/D <- sync_last (rst_core_n)", report.split("each input")[-1])

    def test_clear_from_logic_fails(self):
        result, _ = check("reset_domains_logic_clear.v")
        self.assertEqual(result.returncode, 1)
        self.assertIn("sync_last/RESETN: asynchronous pin driven by valid_in", result.stdout)

    def test_unknown_reset_port_fails(self):
        result, _ = check("reset_domains_registered.v", ("rst_state_n",))
        self.assertEqual(result.returncode, 1)
        self.assertIn("reset port rst_state_n is not an input", result.stdout)

    def test_missing_netlist_fails(self):
        result, _ = check("no_such_netlist.v")
        self.assertEqual(result.returncode, 1)
        self.assertIn("does not exist", result.stdout)


if __name__ == "__main__":
    unittest.main()
