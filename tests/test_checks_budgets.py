import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
WORK = os.path.join(ROOT, "build", "checks", "test", "budgets")
LANE_SDC = os.path.join(ROOT, "constraints", "eme_lane_revc.func.sdc")


def run(*arguments):
    command = [sys.executable, os.path.join(ROOT, "checks", "lane_budgets.py"), "--top", "eme_top", "--hard-block", "eme_lane",
               "--lane-sdc", LANE_SDC, *arguments, "--tool", "false", "--work", WORK]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


class LaneBudgets(unittest.TestCase):

    def test_small_report_passes(self):
        result = run("--copies", "2", "--log", os.path.join(CASES, "lane_budgets_small.txt"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for expected in ("smp_tdata       600   707.7  1/smp_tdata[11]           -107.7   109.8",
                         "mdl_*           725   636.6  1/mdl_data[250]             88.4   197.1",
                         "smp_bound       450   597.6  0/smp_bound               -147.6   254.1",
                         "lane_id             untimed"):
            self.assertIn(expected, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("LANE BUDGETS PASS"))

    def test_cut_report_fails(self):
        result = run("--copies", "2", "--log", os.path.join(CASES, "lane_budgets_cut.txt"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL the report stops before its end", result.stdout)

    def test_unparsed_line_fails(self):
        result = run("--copies", "2", "--log", os.path.join(CASES, "lane_budgets_unparsed.txt"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL unparsed line 'pin u_lane_1 mdl_data[250] output", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("LANE BUDGETS FAIL"))

    def test_wrong_copy_count_fails(self):
        result = run("--copies", "8", "--log", os.path.join(CASES, "lane_budgets_small.txt"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("parasitics read for 2 block copies, 8 expected", result.stdout)

    def test_missing_layout_fails(self):
        missing = os.path.join(WORK, "no_such_layout")
        result = run("--copies", "8", "--netlist", missing, "--netlist", missing, "--sdc", LANE_SDC,
                     "--top-spef", missing, "--block-spef", missing)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(f"FAIL missing file {missing}", result.stdout)


if __name__ == "__main__":
    unittest.main()
