# ----------------------------------------------------------------------------
# test_ordering.py
# Self-test of the same-line ordering rules
# ----------------------------------------------------------------------------

import unittest

from model import ordering
from model.ordering import READ, FULL_WRITE, PARTIAL_WRITE, SCRUB
from model.reed_solomon import NONE, CE, DE


class TestFollowTable(unittest.TestCase):

    def test_followed_entries(self):
        requests = [
            (READ, 1),
            (FULL_WRITE, 1),
            (READ, 2),
            (SCRUB, 1),
            (READ, 1),
            (PARTIAL_WRITE, 1),
            (SCRUB, 2),
        ]
        self.assertEqual(ordering.followed(requests), [
            [],
            [0],
            [],
            [1],
            [1, 3],
            [0, 1, 3, 4],
            [],
        ])

    def test_reads_and_scrubs_pass_older_reads(self):
        self.assertFalse(ordering.must_follow(READ, READ))
        self.assertFalse(ordering.must_follow(SCRUB, READ))
        self.assertTrue(ordering.must_follow(READ, SCRUB))
        self.assertTrue(ordering.must_follow(PARTIAL_WRITE, READ))


class TestDoneForOrdering(unittest.TestCase):

    def test_write_behind_a_read_that_ends_in_ue(self):
        model = ordering.OrderingModel()
        read = model.accept(READ, 5)
        write = model.accept(FULL_WRITE, 5)
        model.issue_read(read)
        model.decoded(read, DE)
        self.assertFalse(model.may_issue(write))
        model.issue_read(read)
        self.assertFalse(model.may_issue(write))
        model.decoded(read, DE)
        self.assertTrue(model.is_done(read))
        self.assertEqual(model.entries[read].outcome, "UE")
        self.assertTrue(model.may_issue(write))
        model.issue_write(write)

    def test_read_ended_by_reset(self):
        model = ordering.OrderingModel()
        read = model.accept(READ, 5)
        write = model.accept(PARTIAL_WRITE, 5)
        model.issue_read(read)
        model.reset_memory()
        self.assertEqual(model.entries[read].outcome, "reset")
        self.assertTrue(model.may_issue(write))

    def test_scrub_holds_a_write_until_its_write_back(self):
        model = ordering.OrderingModel()
        scrub = model.accept(SCRUB, 9)
        write = model.accept(FULL_WRITE, 9)
        model.issue_read(scrub)
        self.assertFalse(model.may_issue(write))
        model.decoded(scrub, CE)
        self.assertFalse(model.may_issue(write))
        model.issue_write(scrub)
        self.assertTrue(model.may_issue(write))

    def test_scrub_without_write_back(self):
        for line_class, outcome in ((NONE, "clean"), (DE, "cancelled")):
            model = ordering.OrderingModel()
            scrub = model.accept(SCRUB, 9)
            model.issue_read(scrub)
            model.decoded(scrub, line_class)
            self.assertEqual(model.entries[scrub].outcome, outcome)
            with self.assertRaises(ordering.OrderingError):
                model.issue_write(scrub)

    def test_cancelled_rmw_releases_a_read(self):
        model = ordering.OrderingModel()
        rmw = model.accept(PARTIAL_WRITE, 3)
        read = model.accept(READ, 3)
        model.issue_read(rmw)
        self.assertFalse(model.may_issue(read))
        model.decoded(rmw, DE)
        self.assertEqual(model.entries[rmw].outcome, "cancelled")
        self.assertTrue(model.may_issue(read))

    def test_lost_merge_read_goes_again_after_reset(self):
        model = ordering.OrderingModel()
        rmw = model.accept(PARTIAL_WRITE, 3)
        model.issue_read(rmw)
        model.reset_memory()
        self.assertTrue(model.may_issue(rmw))
        model.issue_read(rmw)
        model.decoded(rmw, CE)
        model.issue_write(rmw)
        self.assertTrue(model.is_done(rmw))

    def test_unexpected_events_raise(self):
        model = ordering.OrderingModel()
        read = model.accept(READ, 1)
        write = model.accept(FULL_WRITE, 1)
        with self.assertRaises(ordering.OrderingError):
            model.decoded(read, NONE)
        with self.assertRaises(ordering.OrderingError):
            model.issue_write(write)
        with self.assertRaises(ordering.OrderingError):
            model.issue_write(read)

    def test_summary_rows(self):
        rows = ordering.summary([(READ, 0), (FULL_WRITE, 0)])
        self.assertEqual(rows[1][3], [0])
        self.assertIn("retry", rows[0][4])


if __name__ == "__main__":
    unittest.main()
