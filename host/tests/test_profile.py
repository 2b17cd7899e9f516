# ============================================================================
# test_profile.py  Channel description builder and profile text
# ============================================================================

import pathlib
import unittest

from wobbegong import profile

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

BASE = """
seed    7
path    *  *  0   0    0.125  300   0  0     0
path    *  *  2   40   0.25   100   3  -250  0
array   2  30  -30
rxcorr  exp  0.6  17.2
output  *  0.125  0.01
"""


def refusal(text):
    try:
        profile.build(text, "case")
    except profile.DescriptionError as error:
        return str(error)
    return None


class Builder(unittest.TestCase):
    def test_short_profile(self):
        built = profile.build((CASES / "channel_short.txt").read_text(), "channel_short")
        expected = profile.read_profile_text((CASES / "profile_short.txt").read_text())
        self.assertEqual(built.words(), expected)

    def test_text_matches_words(self):
        built = profile.build(BASE)
        self.assertEqual(profile.read_profile_text(built.text("base")), built.words())

    # Interface specification, section 5.2
    def test_rician_example(self):
        words = profile.build((CASES / "channel_example.txt").read_text()).words()
        self.assertEqual(words[0x002], 0x4000)
        self.assertEqual(words[0x062], 0x075C28F6)
        self.assertEqual((words[0x140], words[0x141]), (0x6EDA, 0x0))
        self.assertEqual((words[0x148], words[0x149]), (0x0, 0x6EDA))
        self.assertEqual((words[0x142], words[0x143]), (0x0, 0x39126))
        self.assertEqual((words[0x150], words[0x151]), (0x39126, 0x0))

    def test_disabled_paths(self):
        words = profile.build(BASE).words()
        self.assertEqual(words[0x80 + 1], profile.DISABLED_DELAY)
        self.assertEqual(words[0x80 + 2], 40)
        self.assertEqual(words[0x01], 0)

    def test_refusals(self):
        cases = {
            "path * * 1 2049 0.1 10 0 0 0": "DELAY 2049 over 2048 samples",
            "path * * 1 20 0.1 1000.5 0 0 0": "DOPPLER 1000.5 Hz outside 0 to 1000 Hz",
            "path * * 1 20 0.1 10 0 -1001 0": "LOS_DOPPLER -1001 Hz",
            "path * * 1 20 0.1 10 -0.5 0 0": "K -0.5 below 0",
            "path * * 1 20 -0.1 10 0 0 0": "POWER -0.1 below 0",
            "txcorr 0 1 0.9 0\ntxcorr 0 2 -0.9 0": "txcorr is not positive semidefinite",
            "rxcorr 1 1 0.5 0": "diagonal entry (1, 1)",
            "rxcorr 0 1 0.2 0.1\nrxcorr 1 0 0.2 0.1": "not Hermitian",
            "output 3 0.5 0.01": "output 3: GAIN 0.5 would clamp the output",
            "path 1 1 0 0 0.2 300 0 0 0": "diffuse power",
            "path 1 1 0 0 0.125 200 0 0 0": "DOPPLER 200 differs",
            "crest 0.5": "crest: F 0.5 below 1",
            "tap 0 100 10": "unknown line kind 'tap'",
            "path * * 1 20 0.1 10 0 0": "9 fields expected, 8 given",
            "path * * 1 x 0.1 10 0 0 0": "DELAY 'x' is not a whole number",
        }
        for line, message in cases.items():
            with self.subTest(line=line):
                text = refusal(BASE + line + "\n")
                self.assertIsNotNone(text, "not refused")
                self.assertIn(message, text)

    def test_refusal_names_line(self):
        text = refusal(BASE + "path 0 1 3 2100 0.01 10 0 0 0\n")
        self.assertEqual(text, "case:8: path 0 1 3: DELAY 2100 over 2048 samples")

    def test_coefficient_clamp(self):
        text = refusal("seed 1\npath 0 0 0 0 1.0 10 0 0 0\noutput * 0.01 0\n")
        self.assertIn("would clamp the coefficient", text)

    def test_missing_seed(self):
        self.assertIn("no seed line", refusal("path 0 0 0 0 0.01 10 0 0 0\n"))

    def test_root_of_identity(self):
        root, smallest = profile.hermitian_root([[complex(r == c) for c in range(4)] for r in range(4)])
        self.assertAlmostEqual(smallest, 1.0)
        self.assertAlmostEqual(root[2][2].real, 1.0)


class ProfileText(unittest.TestCase):
    def test_cases_parse(self):
        for path in sorted(CASES.glob("profile_*.txt")):
            with self.subTest(path=path.name):
                self.assertEqual(len(profile.read_profile_text(path.read_text(), path.name)), 512)

    def test_bad_line(self):
        with self.assertRaisesRegex(profile.ProfileTextError, "x:2: line 'tap 9 1 1' not understood"):
            profile.read_profile_text("seed 1\ntap 9 1 1\n", "x")


if __name__ == "__main__":
    unittest.main()
