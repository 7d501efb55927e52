import subprocess
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "flow" / "steps.sh"


def run(*steps):
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run(["bash", str(SCRIPT), folder, *steps], capture_output=True, text=True)
    return result.returncode, result.stdout


class Steps(unittest.TestCase):
    def test_all_pass(self):
        code, out = run("one=true", "two=echo SIGNOFF PASS")
        self.assertEqual(code, 0)
        self.assertIn("every step passed", out)

    def test_failure_runs_on_and_is_named(self):
        code, out = run("first=false", "second=true")
        self.assertEqual(code, 1)
        self.assertIn("== second: pass", out)
        self.assertIn("failed: first", out)

    def test_open_signoff_fails(self):
        code, out = run("lane=echo SIGNOFF OPEN", "top=echo SIGNOFF PASS; exit 0")
        self.assertEqual(code, 1)
        self.assertIn("failed: lane", out)

    def test_verdict_lines_as_printed(self):
        code, out = run("lane=echo 'SIGNOFF PASS eme_lane: 29 passed; not applicable: frozen'",
                        "top=echo 'SIGNOFF OPEN eme_top_revc (not signed off): 28 passed; open: power'")
        self.assertEqual(code, 1)
        self.assertIn("failed: top", out)
        self.assertNotIn("failed: lane", out)

    def test_bad_step(self):
        code, out = run("no command here")
        self.assertEqual(code, 2)


if __name__ == "__main__":
    unittest.main()
