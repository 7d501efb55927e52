import struct
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "checks" / "gds_same.py"


def record(kind, body=b""):
    return struct.pack(">HH", len(body) + 4, kind) + body


def stream(date, width=100, end=True):
    dates = struct.pack(">12H", *([date] * 12))
    data = record(0x0002, struct.pack(">H", 600)) + record(0x0102, dates) + record(0x0206, b"LIB\0")
    data += record(0x0502, dates) + record(0x0606, b"TOP\0") + record(0x0D02, struct.pack(">i", width))
    data += record(0x0700)
    return data + (record(0x0400) if end else b"")


def compare(first, second, *flags):
    with tempfile.TemporaryDirectory() as folder:
        left, right = Path(folder) / "a.gds", Path(folder) / "b.gds"
        left.write_bytes(first)
        right.write_bytes(second)
        result = subprocess.run([sys.executable, str(SCRIPT), *flags, str(left), str(right)], capture_output=True, text=True)
    return result.returncode, result.stdout


class GdsSame(unittest.TestCase):
    def test_dates_only(self):
        code, out = compare(stream(2025), stream(2026))
        self.assertEqual(code, 0, out)
        self.assertIn("GDS SAME", out)

    def test_shape_differs(self):
        code, out = compare(stream(2025), stream(2025, width=120))
        self.assertEqual(code, 1)
        self.assertIn("DIFFER", out)

    def test_cut_stream(self):
        code, out = compare(stream(2025), stream(2025, end=False))
        self.assertEqual(code, 1)
        self.assertIn("ERROR", out)

    def test_bytes_dated_pair(self):
        code, out = compare(stream(2025), stream(2026), "--bytes")
        self.assertEqual(code, 1)
        self.assertIn("DIFFER at record 1 (dates)", out)

    def test_bytes_same(self):
        code, out = compare(stream(0), stream(0), "--bytes")
        self.assertEqual(code, 0, out)
        self.assertIn("GDS BYTES SAME", out)

    def test_bytes_trailing(self):
        code, out = compare(stream(0), stream(0) + b"\0\0", "--bytes")
        self.assertEqual(code, 1)
        self.assertIn("after the end", out)


if __name__ == "__main__":
    unittest.main()
