import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
WORK = os.path.join(ROOT, "build", "checks", "test", "timing")


def run(script, *arguments):
    command = [sys.executable, os.path.join(ROOT, "checks", script), *arguments, "--tool", "false", "--work", WORK]
    return subprocess.run(command, capture_output=True, text=True)


class FlatTiming(unittest.TestCase):

    def test_negative_slack_and_cut_report_fail(self):
        result = run("flat_timing.py", "--top", "eme_top", "--hard-block", "eme_lane", "--copies", "8",
                     "--sdc", os.path.join(ROOT, "constraints", "eme_top.func.sdc"), "--corner", "slow", "--corner", "fast",
                     "--log", "slow=" + os.path.join(CASES, "flat_timing_negative.txt"),
                     "--log", "fast=" + os.path.join(CASES, "flat_timing_cut.txt"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for expected in ("FAIL slow: setup_wns -12.5 ps", "FAIL fast: no hold_wns in the report",
                         "FAIL fast: parasitics read for 7 block copies, 8 expected", "FAIL fast: the report stops"):
            self.assertIn(expected, result.stdout)
        self.assertNotIn("hold_wns 3.1", result.stdout.split("FAIL", 1)[1])
        self.assertTrue(result.stdout.rstrip().endswith("FLAT TIMING FAIL"))

    def test_unlisted_and_loaded_drivers_fail(self):
        result = run("flat_timing.py", "--top", "eme_top", "--hard-block", "eme_lane", "--copies", "8",
                     "--sdc", os.path.join(ROOT, "constraints", "eme_top.func.sdc"), "--corner", "slow",
                     "--log", "slow=" + os.path.join(CASES, "flat_timing_unlisted.txt"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for expected in ("FAIL slow: unparsed line 'driver slow u_lane_6/_41177_/CON",
                         "FAIL slow: drivers without parasitics: 3 listed, 4 counted",
                         "FAIL slow: drivers with loads and no parasitics: 1, first u_lane_5/output4226/Y",
                         "1 eme_lane BUFx2_ASAP7_75t_R/Y, with loads", "1 eme_lane fakeram_256x64/rd_out, no load"):
            self.assertIn(expected, result.stdout)
        with open(os.path.join(WORK, "unannotated.slow.txt")) as handle:
            listed = handle.read().splitlines()
        self.assertEqual(listed[1], "_40339_/CON _28159_ eme_top - FAx1_ASAP7_75t_R 0")
        self.assertEqual(len(listed), 4)
        self.assertTrue(result.stdout.rstrip().endswith("FLAT TIMING FAIL"))

    def test_short_and_missing_start_groups_fail(self):
        result = run("flat_timing.py", "--top", "eme_top", "--hard-block", "eme_lane", "--copies", "8",
                     "--sdc", os.path.join(ROOT, "constraints", "eme_top.func.sdc"), "--corner", "slow",
                     "--from-slack", "core=u_reset.core_rst_n*:100", "--from-slack", "lane=u_reset.lane_rst_n*:100",
                     "--from-slack", "state=u_reset.state_rst_n*:100", "--from-slack", "spare=u_reset.spare*:100",
                     "--log", "slow=" + os.path.join(CASES, "flat_timing_from_short.txt"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for expected in ("FAIL slow: from core: setup slack 84.2 ps, under 100.0 ps",
                         "FAIL slow: from state (u_reset.state_rst_n*): no such register",
                         "FAIL slow: no slack from spare in the report", "from lane           131.0 ps"):
            self.assertIn(expected, result.stdout)
        self.assertNotIn("FAIL slow: from lane", result.stdout)

    def test_tool_that_cannot_run_fails(self):
        result = run("flat_timing.py", "--top", "eme_top", "--hard-block", "eme_lane", "--copies", "8",
                     "--sdc", os.path.join(ROOT, "constraints", "eme_top.func.sdc"), "--corner", "slow")
        self.assertEqual(result.returncode, 1)
        self.assertIn("no parasitics of eme_top", result.stdout)


class ClockTree(unittest.TestCase):

    def test_late_skewed_and_cut_reports_fail(self):
        result = run("clock_tree.py", "--level", "eme_lane", "--corner", "typical", "--corner", "slow",
                     "--log", "typical=" + os.path.join(CASES, "clock_tree_lane_cut.txt"),
                     "--log", "slow=" + os.path.join(CASES, "clock_tree_lane_late.txt"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for expected in ("FAIL typical: unparsed line", "FAIL typical: unclocked clk_core", "FAIL typical: the report stops",
                         "FAIL slow: clk_core skew 45.0 ps, target 30", "FAIL slow: clk_core insertion 315.0 ps, target 300"):
            self.assertIn(expected, result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("CLOCK TREE FAIL"))


if __name__ == "__main__":
    unittest.main()
