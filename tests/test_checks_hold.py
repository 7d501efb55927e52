import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
WORK = os.path.join(ROOT, "build", "checks", "test", "hold")


def run(*arguments):
    command = [sys.executable, os.path.join(ROOT, "checks", "hold_classes.py"), *arguments, "--tool", "false", "--work", WORK]
    return subprocess.run(command, capture_output=True, text=True)


class HoldClasses(unittest.TestCase):

    def test_cut_report_fails(self):
        result = run("--level", "eme_lane", "--layout", os.path.join(WORK, "unused"),
                     "--log", os.path.join(CASES, "hold_classes_cut.txt"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("the report stops before its end", result.stdout + result.stderr)

    def test_missing_database_fails(self):
        result = run("--level", "eme_lane", "--layout", os.path.join(WORK, "no_such_layout"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("missing file", result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()
