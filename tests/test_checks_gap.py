import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
WORK = os.path.join(ROOT, "build", "checks", "test", "gap")


def run(flat, view="view_gap_view.txt"):
    command = [sys.executable, os.path.join(ROOT, "checks", "view_gap.py"), "--tool", "false", "--top", "eme_top",
               "--copies", "2", "--work", WORK, "--log", "view=" + os.path.join(CASES, view),
               "--log", "flat=" + os.path.join(CASES, flat)]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)


class ViewGap(unittest.TestCase):

    def test_small_reports_pass(self):
        result = run("view_gap_flat.txt")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for expected in ("worst of all: view -22.6, flat -19.8",
                         "scan         output     2    -19.8    -22.6     -4.1     -2.8",
                         "  model        u_lane_0/mdl_data[262]          flat     19.7 view     17.9 gap   -1.8"):
            self.assertIn(expected, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("VIEW GAP PASS"))

    def test_cut_report_fails(self):
        result = run("view_gap_flat_cut.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL the flat report stops before its end", result.stdout)

    def test_unparsed_line_fails(self):
        result = run("view_gap_flat_unparsed.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL unparsed line 'pin flat u_lane_0/lbl_data[0] input 48.3 185.4 ps'", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("VIEW GAP FAIL"))

    def test_missing_pin_fails(self):
        result = run("view_gap_flat_missing.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL 1 lane pins in one report and not the other, first u_lane_1/scan_out[0]", result.stdout)

    def test_missing_report_fails(self):
        missing = os.path.join(WORK, "no_such_report")
        result = run(missing)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(f"FAIL missing file {missing}", result.stdout)


if __name__ == "__main__":
    unittest.main()
