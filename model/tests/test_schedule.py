import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import schedule


class Schedule(unittest.TestCase):
    def replay(self, bands, starts=None, **settings):
        run = schedule.Schedule(bands, **settings)
        return run.run(starts if starts is not None else schedule.steady(8, settings.get("slot", 960)))

    def test_built_size(self):
        for pattern in (schedule.steady, schedule.with_gaps):
            run = self.replay(48, pattern(8, 960))
            self.assertEqual(run.violations, [])
            summary = run.summary()
            self.assertEqual(summary["latency"], 2370)
            if pattern is schedule.steady:
                self.assertEqual(summary["cycles_per_pixel"], 960)
            self.assertEqual(summary["next_column_wait"], 0)
            self.assertEqual((summary["update"], summary["downdate"], summary["readback"]), (9, 9, 7))
            self.assertGreaterEqual(summary["row_hazard"], 810)
            self.assertEqual(summary["rows"], "2/2/2")

    def test_largest_size(self):
        run = self.replay(52)
        self.assertEqual(run.violations, [])
        self.assertEqual(run.summary()["latency"], 2550)

    def test_short_step_starves_the_forward_step(self):
        run = self.replay(48, step=36)
        self.assertTrue(any("reciprocal read-back" in text for text in run.violations))

    def test_long_lane_breaks_the_update_recurrence(self):
        run = self.replay(48, lane=30)
        self.assertTrue(any("update x" in text for text in run.violations))

    def test_slot_of_whole_steps_makes_broadcasts_meet(self):
        run = self.replay(48, slot=945)
        self.assertTrue(any("broadcasts" in text for text in run.violations))


if __name__ == "__main__":
    unittest.main()
