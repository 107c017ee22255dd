import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import reference  # noqa: E402
import slot_model  # noqa: E402

# cold start where every request misses: each bank allocates in every slot
STRESS = dict(workload="random", new_fraction=1.0, cycles=3000, warmup=500)


class SlotModel(unittest.TestCase):
    def test_hits_return_at_the_hit_latency(self):
        for hit_latency in (11, 14):
            result = slot_model.run(cycles=3000, warmup=500, hit_latency=hit_latency)
            self.assertEqual(result.max_hit_latency, hit_latency)
            self.assertGreater(result.hits, 1000)

    def test_hold_reserve_of_six_covers_the_loop(self):
        result = slot_model.run(**STRESS)
        self.assertEqual(result.max_entries_used, 16)

    def test_hold_reserve_of_five_overflows(self):
        with self.assertRaises(reference.TableOverflow):
            slot_model.run(hold_reserve=5, **STRESS)

    def test_held_slot_without_permit_deadlocks(self):
        with self.assertRaises(slot_model.Deadlock):
            slot_model.run(permit_on_hold=False, **STRESS)

    def test_block_index_spreads_sixteen_byte_formats(self):
        spread = slot_model.run(fmt=3, cycles=2000, warmup=500)
        narrow = slot_model.run(fmt=3, byte_units=True, cycles=2000, warmup=500)
        self.assertEqual(sum(1 for count in spread.bank_requests if count), 8)
        self.assertEqual([bank for bank, count in enumerate(narrow.bank_requests) if count], [0, 2, 4, 6])


if __name__ == "__main__":
    unittest.main()
