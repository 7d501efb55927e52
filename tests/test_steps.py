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

    def test_side_by_side(self):
        with tempfile.TemporaryDirectory() as folder:
            env = {"PATH": "/usr/bin:/bin", "STEPS_POLL_SECONDS": "1"}
            builds = subprocess.Popen(["bash", str(SCRIPT), folder, "build=sleep 2", "check@top=true"],
                                      stdout=subprocess.PIPE, text=True, env=env)
            signoffs = subprocess.run(["bash", str(SCRIPT), folder, "top@build=echo SIGNOFF PASS"],
                                      capture_output=True, text=True, env=env)
            builds.communicate()
            table = subprocess.run(["bash", str(SCRIPT), "--table", folder, "build", "top", "check"],
                                   capture_output=True, text=True)
            ended = sorted(Path(folder, "ended").iterdir(), key=lambda path: path.stat().st_mtime_ns)
            order = [path.name for path in ended]
        self.assertEqual(signoffs.returncode, 0)
        self.assertEqual(builds.returncode, 0)
        self.assertEqual(order, ["build", "top", "check"])
        self.assertEqual(table.returncode, 0)
        self.assertIn("every step passed", table.stdout)

    def test_wait_is_bounded(self):
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run(["bash", str(SCRIPT), folder, "top@never=true"], capture_output=True, text=True,
                                    env={"PATH": "/usr/bin:/bin", "STEPS_WAIT_SECONDS": "1", "STEPS_POLL_SECONDS": "1"})
            table = subprocess.run(["bash", str(SCRIPT), "--table", folder, "top", "other"],
                                   capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("top: not run, since never did not end", result.stdout)
        self.assertEqual(table.returncode, 1)
        self.assertIn("other                        did not end", table.stdout)

    def test_bad_step(self):
        code, out = run("no command here")
        self.assertEqual(code, 2)


if __name__ == "__main__":
    unittest.main()
