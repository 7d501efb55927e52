import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "checks", "mutants.py")
LIST = os.path.join(ROOT, "checks", "mutants_revd.txt")
CHANGED = ["eme_packet_decoder.sv", "eme_sample_control.sv", "eme_top.sv"]
sys.path.insert(0, os.path.join(ROOT, "checks"))
import mutants  # noqa: E402

# a stand-in for the simulator: a copy fails once its files differ from the design's by more than an order of terms
FAKE_SIMULATOR = """import os, sys
filelist = sys.argv[sys.argv.index("-f") + 1]
folder = os.path.dirname(filelist)
names = ("eme_packet_decoder.sv", "eme_sample_control.sv", "eme_top.sv")
same = all(sorted(open(os.path.join(folder, name)).read()) == sorted(open(os.path.join(os.environ["DESIGN"], name)).read())
           for name in names)
print("BENCH PASS" if same else "BENCH FAIL changed")
"""


class Mutants(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.work = self.folder.name
        self.rtl = os.path.join(self.work, "rtl")
        os.makedirs(self.rtl)
        lines = {name: [] for name in CHANGED}
        for mutant in mutants.parse(open(LIST).read(), CHANGED):
            if mutant["line"] not in lines[mutant["file"]]:
                lines[mutant["file"]].append(mutant["line"])
        for name, body in lines.items():
            with open(os.path.join(self.rtl, name), "w") as handle:
                handle.write("module m;\n" + "".join(f"  {line}\n" for line in body) + "endmodule\n")
        with open(os.path.join(self.rtl, "eme_top.f"), "w") as handle:
            handle.write("rtl/eme_pkg.sv\n" + "".join(f"{self.rtl}/{name}\n" for name in CHANGED))
        self.simulator = os.path.join(self.work, "simulator.py")
        with open(self.simulator, "w") as handle:
            handle.write(FAKE_SIMULATOR)

    def tearDown(self):
        self.folder.cleanup()

    def run_script(self, mutants=None, simulator=None):
        command = [sys.executable, SCRIPT, "--simulator", simulator or f"{sys.executable} {self.simulator}",
                   "--name", "MUTANTS REVD", "--rtl", self.rtl, "--bench", "eme_tb.f", "--work",
                   os.path.join(self.work, "runs"), "--mutants", mutants or LIST]
        return subprocess.run(command, capture_output=True, text=True, timeout=60, env=dict(os.environ, DESIGN=self.rtl))

    def test_every_mutant_caught(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertTrue(result.stdout.rstrip().endswith("MUTANTS REVD PASS"))

    def test_surviving_mutant_fails(self):
        result = self.run_script(os.path.join(ROOT, "tests", "cases", "mutants_revd_noop.txt"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("mutant unmarked_never_seen: caught", result.stdout)
        self.assertIn("FAIL mutant unmarked_terms_reordered survived", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("MUTANTS REVD FAIL"))

    def test_unchanged_line_fails_before_any_run(self):
        listing = os.path.join(self.work, "unchanged.txt")
        with open(listing, "w") as handle:
            handle.write("mutant same\nfile eme_top.sv\n"
                         "line assign round_pending = decoder_busy || count_increment[2];\n"
                         "into assign round_pending =  decoder_busy || count_increment[2];\n"
                         "runs +test=marks\n")
        result = self.run_script(listing, simulator="false")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("the replacement changes nothing", result.stdout)

    def test_missing_line_fails(self):
        listing = os.path.join(self.work, "missing.txt")
        with open(listing, "w") as handle:
            handle.write("mutant gone\nfile eme_top.sv\nline assign nothing = 1'b0;\ninto assign nothing = 1'b1;\n"
                         "runs +test=marks\n")
        result = self.run_script(listing, simulator="false")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("occurs 0 times", result.stdout)

    def test_wrapped_statement(self):
        with open(os.path.join(self.rtl, "eme_sample_control.sv"), "w") as handle:
            handle.write("module m;\n  assign mark_guard = round_pending\n    && spacing;\n  assign other = 1'b0;\nendmodule\n")
        mutant = {"name": "wrapped", "file": "eme_sample_control.sv",
                  "line": "assign mark_guard = round_pending && spacing;", "into": "assign mark_guard = 1'b0;"}
        text = mutants.mutate(mutant, self.rtl)
        self.assertEqual(text.split("\n")[1:4], ["  assign mark_guard = 1'b0;", "  assign other = 1'b0;", "endmodule"])

    def test_failing_design_fails(self):
        with open(self.simulator, "w") as handle:
            handle.write("print('BENCH FAIL always')\n")
        result = self.run_script()
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("FAIL the unmutated design fails", result.stdout)


if __name__ == "__main__":
    unittest.main()
