import unittest

import random

from hsm_model import (REQUEST_PORT_WORDS, LayerPartition, LayerTop, MergedEvent, Request,
                       RequestGroup, end_word, header_word, hit_word, is_newer, is_older, join,
                       join_layer, port_accepts, removable, superstrip, trailer_word)


def event_schedule(start, tag, links, trailer_tags=None):
    """links: {link: [superstrip, ...]}; one word per link cycle from start."""
    schedule = {}
    for j, strips in links.items():
        words = [header_word(tag)]
        words += [hit_word(ss, (j << 12) | n) for n, ss in enumerate(strips)]
        words.append(trailer_word((trailer_tags or {}).get(j, tag)))
        for offset, word in enumerate(words):
            schedule.setdefault(start + offset, {})[j] = word
    return schedule


def merge(*schedules):
    out = {}
    for schedule in schedules:
        for cycle, words in schedule.items():
            for j, word in words.items():
                assert j not in out.setdefault(cycle, {})
                out[cycle][j] = word
    return out


def keys(event):
    return [(superstrip(h), h >> 12 & 0xF) for h in event.hits]


class TagTest(unittest.TestCase):

    def test_order(self):
        self.assertTrue(is_older(5, 6))
        self.assertTrue(is_older(250, 3))
        self.assertTrue(is_newer(3, 250))
        self.assertTrue(is_older(0, 128))
        self.assertFalse(is_newer(0, 128))


class MergeTest(unittest.TestCase):

    def test_order_and_marker(self):
        links = {j: [j, 10, 40 - j] for j in range(8)}
        links[2] = []
        partition = LayerPartition()
        events = partition.run(event_schedule(0, 7, links))
        self.assertEqual(len(events), 1)
        event = events[0]
        self.assertEqual(event.tag, 7)
        self.assertEqual(event.marker(), 7)
        expected = sorted((ss, j) for j, strips in links.items() for ss in strips)
        self.assertEqual(keys(event), expected)
        self.assertEqual(partition.merged[3], 3)
        self.assertEqual(partition.markers, 1)

    def test_same_superstrip_keeps_arrival_order(self):
        partition = LayerPartition()
        links = {j: [] for j in range(8)}
        links[4] = [9, 9, 9]
        event = partition.run(event_schedule(0, 1, links))[0]
        self.assertEqual([h & 0xFFF for h in event.hits], [0, 1, 2])

    def test_reserved_control_word_dropped(self):
        schedule = event_schedule(0, 3, {j: [5] for j in range(8)})
        schedule[1][0] = (1, 0x70000055)
        schedule = merge(schedule, {1: {}})
        partition = LayerPartition()
        event = partition.run(schedule)[0]
        self.assertEqual(len(event.hits), 7)
        self.assertEqual(event.marker(), 3)

    def test_trailer_tag_mismatch(self):
        partition = LayerPartition()
        event = partition.run(event_schedule(0, 9, {j: [1] for j in range(8)}, {5: 0x33}))[0]
        self.assertTrue(event.mismatch)
        self.assertEqual(event.marker(), 9 | 1 << 10)
        self.assertEqual(partition.tag_differs, 1)

    def test_masked_link_ignored(self):
        partition = LayerPartition(mask=1 << 6)
        links = {j: [j] for j in range(8)}
        event = partition.run(event_schedule(0, 2, links))[0]
        self.assertEqual(len(event.hits), 7)
        self.assertEqual(event.marker(), 2)

    def test_r2_overflow_keeps_trailer(self):
        # R2: links 0..6 send 20 low hits, link 7 sends 20 hits at 0x8000 and up
        links = {j: list(range(0, 40, 2)) for j in range(7)}
        links[7] = list(range(0x8000, 0x8014))
        clean = {j: [100 + j] for j in range(8)}
        schedule = merge(event_schedule(0, 40, links), event_schedule(30, 41, clean),
                         event_schedule(40, 42, clean))
        for lag in range(4):
            partition = LayerPartition(view_lag=lag)
            events = partition.run(schedule)
            self.assertEqual([e.tag for e in events], [40, 41, 42])
            first = events[0]
            self.assertTrue(first.dropped)
            self.assertFalse(first.truncated)
            kept = [h for h in first.hits if superstrip(h) >= 0x8000]
            self.assertEqual(len(kept) + partition.refused[7], 20)
            self.assertEqual([superstrip(h) for h in kept],
                             list(range(0x8000, 0x8000 + len(kept))))
            self.assertEqual(len(first.hits), 140 + len(kept))
            for event in events[1:]:
                self.assertEqual(event.marker(), event.tag)
                self.assertEqual(len(event.hits), 8)
        self.assertEqual(len(LayerPartition(view_lag=0).run(schedule)[0].hits), 155)
        self.assertEqual(len(LayerPartition(depth=8).run(schedule)[0].hits), 147)

    def test_header_ahead_gives_empty_truncated_events(self):
        links = {j: [j] for j in range(8)}
        schedule = merge(event_schedule(0, 10, links), event_schedule(10, 13, links))
        events = LayerPartition().run(schedule)
        self.assertEqual([e.tag for e in events], [10, 11, 12, 13])
        self.assertEqual([len(e.hits) for e in events], [8, 0, 0, 8])
        self.assertEqual([e.truncated for e in events], [False, True, True, False])

    def test_header_inside_event_truncates(self):
        links = {j: [1, 2] for j in range(8)}
        schedule = event_schedule(0, 5, links)
        del schedule[3][4]
        schedule = merge(schedule, event_schedule(10, 6, links))
        partition = LayerPartition()
        events = partition.run(schedule)
        self.assertEqual([e.tag for e in events], [5, 6])
        self.assertTrue(events[0].truncated)
        self.assertEqual(len(events[0].hits), 16)
        self.assertEqual(events[1].marker(), 6)
        self.assertEqual(partition.truncations[4], 1)

    def test_r4_link_reset_with_one_long_link(self):
        # link 3 is inside a long event while the others wait with the next header
        short = {j: [j] for j in range(8) if j != 3}
        long = {3: list(range(0x100, 0x100 + 40))}
        schedule = merge(event_schedule(0, 20, short), event_schedule(0, 20, long),
                         event_schedule(12, 21, {j: [0x10 + j] for j in short}),
                         event_schedule(50, 21, {3: [0x200]}),
                         event_schedule(70, 22, {j: [j] for j in range(8)}))
        for reset_at, until, survives in ((11, 13, False), (14, 16, False), (25, 27, False),
                                          (8, 11, True), (10, 12, True)):
            partition = LayerPartition()
            actions = {reset_at: [lambda p, until=until: p.link_reset(until)]}
            events = partition.run(schedule, actions)
            self.assertEqual([e.tag for e in events], [20, 21, 22])
            self.assertTrue(events[0].truncated)
            if survives:
                self.assertEqual(events[1].marker(), 21)
                self.assertEqual(len(events[1].hits), 8)
            else:
                self.assertTrue(events[1].truncated)
                self.assertEqual([superstrip(h) for h in events[1].hits], [0x200])
            self.assertEqual(events[2].marker(), 22)

    def test_link_reset_longer_than_events(self):
        links = {j: [j, 0x40] for j in range(8)}
        schedule = merge(*(event_schedule(20 * n, n, links) for n in range(6)))
        partition = LayerPartition()
        events = partition.run(schedule, {21: [lambda p: p.link_reset(75)]})
        self.assertEqual([e.tag for e in events], [0, 1, 2, 3, 4, 5])
        self.assertEqual([len(e.hits) for e in events], [16, 0, 0, 0, 16, 16])
        self.assertEqual([e.truncated for e in events], [False, True, True, True, False, False])

    def test_r3_core_reset_mid_event(self):
        links = {j: list(range(10)) for j in range(8)}
        schedule = merge(event_schedule(0, 60, links), event_schedule(20, 61, links))
        for length in (1, 2, 5):
            partition = LayerPartition()
            events = partition.run(schedule, {4: [lambda p, n=length: p.core_reset(4 + n)]})
            self.assertEqual([e.tag for e in events], [61])
            self.assertEqual(events[0].marker(), 61)
            self.assertEqual(len(events[0].hits), 80)
            self.assertEqual(partition.markers, 1)

    def test_double_control_drop_keeps_next_event_out(self):
        # link 1 holds the merge; link 0 fills its FIFO and loses T(N) and H(N+1)
        schedule = {}
        for j in range(2, 8):
            schedule = merge(schedule, event_schedule(0, 19, {j: [j]}))
        schedule = merge(schedule, {0: {1: header_word(19)}, 30: {1: trailer_word(19)}})
        words = [header_word(19)] + [hit_word(0x100 + n, n) for n in range(14)]
        words += [trailer_word(19), header_word(20), hit_word(0x300, 0x30), trailer_word(20),
                  header_word(21), hit_word(0x500, 0x50), hit_word(0x501, 0x51),
                  trailer_word(21)]
        schedule = merge(schedule, {n: {0: w} for n, w in enumerate(words)})
        for n, tag in ((1, 20), (2, 21), (3, 22), (4, 23)):
            lanes = {j: [0x40 + j] for j in range(1, 8)}
            if tag >= 22:
                lanes[0] = [0x40]
            schedule = merge(schedule, event_schedule(40 * n, tag, lanes))
        partition = LayerPartition()
        events = partition.run(schedule)
        self.assertEqual([e.tag for e in events], [19, 20, 21, 22, 23])
        self.assertEqual(len(events[0].hits), 20)
        for event in events[1:3]:
            self.assertTrue(event.truncated)
            self.assertEqual(sorted(h & 0xFFF for h in event.hits if superstrip(h) >= 0x300), [])
        self.assertEqual([e.marker() for e in events[3:]], [22, 23])
        self.assertEqual(partition.refused[0], 3)

    def test_drop_count_cleared_by_kept_header(self):
        schedule = {}
        for j in range(2, 8):
            schedule = merge(schedule, event_schedule(0, 19, {j: [j]}))
        schedule = merge(schedule, {0: {1: header_word(19)}, 30: {1: trailer_word(19)}})
        words = [header_word(19)] + [hit_word(0x100 + n, n) for n in range(14)]
        words += [trailer_word(19), header_word(20), hit_word(0x300, 0x30), trailer_word(20)]
        schedule = merge(schedule, {n: {0: w} for n, w in enumerate(words)})
        schedule = merge(schedule, event_schedule(40, 20, {j: [0x40 + j] for j in range(1, 8)}))
        schedule = merge(schedule, event_schedule(80, 21, {j: [0x40 + j] for j in range(8)}))
        partition = LayerPartition()
        events = partition.run(schedule)
        self.assertEqual([e.tag for e in events], [19, 20, 21])
        self.assertTrue(events[1].truncated)
        self.assertEqual(events[2].marker(), 21)
        self.assertEqual(partition.refused[0], 1)
        # with one more entry the trailer is kept and carries the count
        events = LayerPartition(depth=17).run(schedule)
        self.assertEqual(events[1].marker(), 20 | 1 << 9)
        self.assertEqual(events[2].marker(), 21)

    def test_expected_tag_from_first_header_lowest_link(self):
        schedule = event_schedule(0, 30, {j: [1] for j in range(8)})
        schedule[0][0] = header_word(29)
        events = LayerPartition().run(schedule)
        self.assertEqual(events[0].tag, 29)
        self.assertTrue(events[0].truncated)

    def test_unmask_inside_event_takes_part_from_next(self):
        # link 3 masked; every link sends 30 hits, superstrip 1000 + 16c + j in link cycle c
        links = {j: [1000 + 16 * c + j for c in range(30)] for j in range(8)}
        late_links = {3: [1000 + 16 * c + 3 for c in range(30)]}
        early = {j: strips for j, strips in links.items() if j != 3}
        following = {j: [2000 + j, 2008 + j] for j in range(8)}
        cases = (
            # unmasked while its words of the event arrive
            merge(event_schedule(0, 50, links), event_schedule(60, 51, following)),
            # its header arrives after the unmask
            merge(event_schedule(0, 50, early), event_schedule(18, 50, late_links),
                  event_schedule(60, 51, following)),
            # lagging: its trailer of 49 and header of 50 are still on the wire
            merge(event_schedule(0, 50, early), event_schedule(14, 49, {3: [900, 901]}),
                  event_schedule(18, 50, late_links), event_schedule(60, 51, following)),
        )
        for schedule in cases:
            for unmask_at in (15, 16, 17):
                partition = LayerPartition(mask=1 << 3)
                events = partition.run(schedule, {unmask_at: [lambda p: p.set_mask(0)]})
                self.assertEqual([e.marker() for e in events], [50, 51])
                expected = sorted((ss, j) for j, strips in early.items() for ss in strips)
                self.assertEqual(keys(events[0]), expected)
                self.assertEqual(keys(events[1]),
                                 sorted((ss, j) for j, strips in following.items()
                                        for ss in strips))
                self.assertEqual(partition.merged[3], 2)
                self.assertEqual(partition.truncations, [0] * 8)

    def test_unmask_before_event_begins_takes_part(self):
        links = {j: [j] for j in range(8)}
        schedule = merge(event_schedule(0, 4, links), event_schedule(20, 5, links))
        partition = LayerPartition(mask=1 << 6)
        events = partition.run(schedule, {10: [lambda p: p.set_mask(0)]})
        self.assertEqual([len(e.hits) for e in events], [7, 8])

    def test_all_links_masked_inside_event_end_it_at_unmask(self):
        # hits at link cycles 1 and 2, masked at 8, hits at 12 and 16, unmasked at 14
        schedule = {}
        for j in range(8):
            for cycle, word in ((0, header_word(70)), (1, hit_word(0x10 + j, j << 12)),
                                (2, hit_word(0x20 + j, j << 12)), (12, hit_word(0x30 + j, j << 12)),
                                (16, hit_word(0x40 + j, j << 12)), (18, trailer_word(70))):
                schedule.setdefault(cycle, {})[j] = word
        schedule = merge(schedule, event_schedule(40, 71, {j: [0x50 + j] for j in range(8)}))
        partition = LayerPartition()
        actions = {8: [lambda p: p.set_mask(0xFF)], 14: [lambda p: p.set_mask(0)]}
        events = partition.run(schedule, actions)
        self.assertEqual([e.marker() for e in events], [70, 71])
        # the second hits wait for a word behind them on every link, so one leaves
        self.assertEqual(keys(events[0]), [(0x10 + j, j) for j in range(8)] + [(0x20, 0)])
        self.assertEqual(events[0].cycle, 14)
        self.assertEqual(len(events[1].hits), 8)
        # no marker while every link stays masked
        partition = LayerPartition()
        events = partition.run(schedule, {8: [lambda p: p.set_mask(0xFF)]})
        self.assertEqual(events, [])


class JoinTest(unittest.TestCase):

    def hits(self, strips):
        return [(ss << 16) | n for n, ss in enumerate(strips)]

    def test_repeat_and_miss(self):
        hits = self.hits([2, 4, 4, 7])
        requests = [Request(1, 10), Request(4, 11), Request(4, 12), Request(5, 13), Request(7, 14)]
        outcome = join(hits, requests)
        self.assertEqual(outcome.words, [(11 << 32) | hits[1], (11 << 32) | hits[2],
                                         (12 << 32) | hits[1], (12 << 32) | hits[2],
                                         (14 << 32) | hits[3]])
        self.assertEqual(outcome.reads, 6)
        self.assertFalse(outcome.cut)

    def test_lower_request_yields_nothing(self):
        hits = self.hits([3, 5])
        outcome = join(hits, [Request(5, 1), Request(3, 2), Request(5, 3)])
        self.assertEqual(outcome.words, [(1 << 32) | hits[1], (3 << 32) | hits[1]])

    def test_no_read_past_last_hit(self):
        hits = self.hits([5] * 256)
        requests = [Request(5, 1), Request(5, 2)] + [Request(6 + n, 3) for n in range(126)]
        outcome = join(hits, requests)
        self.assertEqual(outcome.reads, 512)
        self.assertEqual(len(outcome.words), 512)

    def test_envelope_event_has_512_reads(self):
        strips = [10 + 3 * (n // 4) for n in range(256)]
        requests = []
        for run in range(64):
            requests += [Request(10 + 3 * run, run), Request(10 + 3 * run, run + 64)]
        outcome = join(self.hits(strips), requests)
        self.assertEqual(outcome.reads, 512)
        self.assertEqual(len(outcome.words), 512)

    def test_r5_read_limit_cut(self):
        hits = self.hits([9] * 8)
        outcome = join(hits, [Request(9, n) for n in range(128)])
        self.assertTrue(outcome.cut)
        self.assertEqual(outcome.reads, 540)
        self.assertEqual(len(outcome.words), 540)
        self.assertEqual(outcome.words[-1], (67 << 32) | hits[3])
        outcome = join(self.hits([9] * 16), [Request(9, n) for n in range(75)])
        self.assertEqual(len(outcome.words), 540)

    def test_request_above_last_hit_needs_no_read(self):
        hits = self.hits([1, 2, 3, 4, 5])
        outcome = join(hits, [Request(1, 1), Request(9, 2)])
        self.assertEqual(outcome.reads, 2)
        self.assertEqual(outcome.words, [(1 << 32) | hits[0]])
        outcome = join(hits, [Request(1, 1), Request(9, 2)], read_limit=2)
        self.assertFalse(outcome.cut)
        outcome = join(hits, [Request(1, 1), Request(9, 2)], read_limit=1)
        self.assertTrue(outcome.cut)
        self.assertEqual(outcome.words, [(1 << 32) | hits[0]])

    def test_run_end_not_read_again(self):
        hits = self.hits([1, 3, 3, 6])
        outcome = join(hits, [Request(1, 1), Request(3, 2)])
        self.assertEqual(outcome.reads, 4)
        outcome = join(hits, [Request(1, 1), Request(2, 2), Request(3, 3), Request(6, 4)])
        self.assertEqual(outcome.reads, 4)
        self.assertEqual(len(outcome.words), 4)
        outcome = join(hits, [Request(0, 1)])
        self.assertEqual(outcome.reads, 1)

    def test_requests_below_first_hit(self):
        hits = self.hits([200] * 256)
        requests = [Request(n, 1) for n in range(126)] + [Request(200, 2), Request(200, 3)]
        outcome = join(hits, requests)
        self.assertEqual(outcome.reads, 1 + 255 + 256)
        self.assertEqual(len(outcome.words), 512)
        self.assertFalse(join(hits, requests, read_limit=512).cut)
        outcome = join(hits, requests, read_limit=511)
        self.assertTrue(outcome.cut)
        self.assertEqual(len(outcome.words), 511)

    def test_lower_request_needs_no_read(self):
        hits = self.hits([2, 4, 4, 8])
        outcome = join(hits, [Request(4, 1), Request(3, 2), Request(4, 3)])
        self.assertEqual(outcome.reads, 4 + 2)
        self.assertEqual(len(outcome.words), 4)

    def test_repeat_reads_run_only(self):
        hits = self.hits([4, 4, 4, 9])
        outcome = join(hits, [Request(4, 1)] * 3)
        self.assertEqual(outcome.reads, 4 + 3 + 3)
        self.assertFalse(join(hits, [Request(4, 1)] * 3, read_limit=10).cut)
        outcome = join(hits, [Request(4, 1)] * 3, read_limit=9)
        self.assertTrue(outcome.cut)
        self.assertEqual(len(outcome.words), 8)
        outcome = join(hits, [Request(5, 1), Request(5, 2)])
        self.assertEqual(outcome.reads, 4)
        self.assertEqual(outcome.words, [])

    def test_limit_lowered_while_waiting(self):
        hits = self.hits([2000 + 3 * n for n in range(100)])
        requests = [Request(2000 + 3 * n, n) for n in range(100)]
        for limit in (0, 10):
            outcome = join(hits, requests, limits=[(40, limit)])
            self.assertTrue(outcome.cut)
            self.assertEqual(outcome.reads, 41)
            self.assertEqual(len(outcome.words), 41)
        outcome = join(hits, requests, limits=[(40, 10), (46, 540)])
        self.assertTrue(outcome.cut)
        self.assertEqual(len(outcome.words), 41)

    def test_limit_raised_after_certain_cut(self):
        hits = self.hits([5000] * 100 + [5001 + n for n in range(20)])
        requests = [Request(5000, n) for n in range(4)] + [Request(5001 + n, 9) for n in range(20)]
        outcome = join(hits, requests, read_limit=250, limits=[(2, 1000)])
        self.assertFalse(outcome.cut)
        self.assertEqual(outcome.reads, 420)
        outcome = join(hits, requests, read_limit=250, limits=[(2, 1000)], taken=4)
        self.assertTrue(outcome.cut)
        self.assertEqual(len(outcome.words), 400)

    def test_held_hit_before_cut_after_repeat(self):
        strips = [100 + 2 * n for n in range(70)]
        requests = [Request(s, n) for n, s in enumerate(strips)]
        requests.insert(39, Request(176, 99))
        outcome = join(self.hits(strips), requests, read_limit=41)
        self.assertTrue(outcome.cut)
        self.assertEqual(outcome.reads, 41)
        self.assertEqual(len(outcome.words), 41)
        self.assertEqual(outcome.words[-1] & 0xFFFFFFFF, self.hits(strips)[39])

    def test_overflow_and_cut_in_end_word(self):
        top = LayerTop(read_limit=20)
        from hsm_model import MergedEvent
        top.store(MergedEvent(4, self.hits([1] * 300)))
        top.request(RequestGroup([Request(1, 2)], 4))
        words = top.results[0]
        self.assertEqual(len(words), 21)
        self.assertEqual(words[-1], end_word(4, overflow=True, cut=True))
        self.assertEqual(top.counters.hits_lost, 44)
        self.assertEqual(top.counters.cuts, 1)


class AlignmentTest(unittest.TestCase):

    def events(self, tags):
        from hsm_model import MergedEvent
        return [MergedEvent(t, [(t << 16) | 1]) for t in tags]

    def test_group_older_keeps_event(self):
        groups = [RequestGroup([Request(10, 1)], 10), RequestGroup([Request(11, 2)], 10),
                  RequestGroup([Request(11, 3)], 11)]
        top = join_layer(self.events([10, 11]), groups)
        self.assertEqual(top.results[1], [(2 << 32) | (11 << 16) | 1,
                                          end_word(11, tag_error=True)])
        self.assertEqual(top.results[2], [(3 << 32) | (11 << 16) | 1, end_word(11)])
        self.assertEqual(top.counters.tag_errors, 1)

    def test_group_newer_releases_events(self):
        groups = [RequestGroup([Request(30, 1)], 30), RequestGroup([Request(31, 2)], 32),
                  RequestGroup([Request(33, 3)], 33)]
        top = join_layer(self.events([30, 31, 32, 33]), groups)
        self.assertEqual(top.results[1], [(2 << 32) | (31 << 16) | 1,
                                          end_word(31, tag_error=True)])
        self.assertEqual(top.results[2], [(3 << 32) | (33 << 16) | 1, end_word(33)])
        self.assertEqual(top.counters.tag_errors, 2)
        self.assertEqual(top.counters.hits_lost, 1)
        self.assertEqual(top.counters.events, 3)

    def test_lost_event_group_discarded(self):
        groups = [RequestGroup([Request(t, t)], t) for t in (20, 21, 22, 23)]
        top = join_layer(self.events([20, 21, 22, 23]), groups, lost_tags={22})
        self.assertEqual(top.results[2], [end_word(22, tag_error=True)])
        self.assertEqual(top.discarded, [2])
        self.assertEqual(top.results[3], [(23 << 32) | (23 << 16) | 1, end_word(23)])
        self.assertEqual(top.counters.tag_errors, 2)
        self.assertEqual(top.counters.hits_lost, 1)

    def test_lost_empty_event_burst(self):
        from hsm_model import MergedEvent
        events = [MergedEvent(t, [], truncated=True) for t in range(50, 54)]
        events.append(MergedEvent(54, [(54 << 16) | 1]))
        groups = [RequestGroup([Request(t, t)], t) for t in range(50, 55)]
        top = join_layer(events, groups, lost_tags={51, 52, 53})
        self.assertEqual(top.results[0], [end_word(50, 1 << 8)])
        for n in (1, 2, 3):
            self.assertEqual(top.results[n], [end_word(50 + n, tag_error=True)])
        self.assertEqual(top.results[4], [(54 << 32) | (54 << 16) | 1, end_word(54)])
        self.assertEqual(top.counters.tag_errors, 6)
        self.assertEqual(top.counters.hits_lost, 0)

    def test_discarded_group_never_reads(self):
        from hsm_model import MergedEvent
        top = LayerTop(read_limit=4)
        top.store(MergedEvent(7, self.hits_on(9, 40)))
        top.request(RequestGroup([Request(9, 1)] * 100, 5))
        self.assertEqual(top.results, [[(1 << 32) | (9 << 16) | n for n in range(4)]
                                       + [end_word(7, cut=True, tag_error=True)]])
        top.request(RequestGroup([Request(9, 1)] * 100, 6))
        self.assertEqual(top.results[1], [end_word(6, tag_error=True)])
        self.assertEqual(top.counters.cuts, 1)
        top.read_limit = 100
        top.request(RequestGroup([Request(9, 2)], 7))
        self.assertEqual(len(top.results[2]), 41)
        self.assertEqual(top.results[2][-1], end_word(7))
        self.assertEqual(top.counters.tag_errors, 2)

    def hits_on(self, strip, count):
        return [(strip << 16) | n for n in range(count)]

    def test_newer_group_then_late_stored_event(self):
        from hsm_model import MergedEvent
        top = LayerTop()
        top.request(RequestGroup([Request(1, 1)], 99))
        top.store(MergedEvent(99, [(1 << 16) | 5]))
        top.store(MergedEvent(100, [(1 << 16) | 6]))
        # group 100 is skipped by the neighbor; group 101 meets event 100
        top.request(RequestGroup([Request(1, 2)], 101))
        self.assertEqual(top.results[1], [(2 << 32) | (1 << 16) | 6,
                                          end_word(100, tag_error=True)])
        # event 101 is stored only now and is released without a join
        top.store(MergedEvent(101, [(1 << 16) | n for n in range(200)]))
        self.assertEqual(len(top.stored), 0)
        top.store(MergedEvent(102, [(1 << 16) | 7]))
        top.request(RequestGroup([Request(1, 3)], 102))
        self.assertEqual(top.results[2], [(3 << 32) | (1 << 16) | 7, end_word(102)])
        self.assertEqual(top.counters.tag_errors, 2)
        self.assertEqual(top.counters.hits_lost, 200)

    def test_unknown_tag_after_reset_joins_and_compares(self):
        from hsm_model import MergedEvent
        top = LayerTop()
        top.store(MergedEvent(7, [(3 << 16) | 1], dropped=True))
        top.request(RequestGroup([Request(3, 4)], 200))
        self.assertEqual(top.ends[0], [end_word(7, 1 << 9, tag_error=True),
                                       end_word(7, tag_error=True)])
        self.assertEqual(len(top.stored), 1)
        # predicted 201 is older than 7: the next group is discarded whatever its tag
        top.request(RequestGroup([Request(3, 5)], 7))
        self.assertEqual(top.results[1], [end_word(7, tag_error=True)])
        # predicted 8 is newer than 7: event 7 is released without a join
        self.assertEqual(len(top.stored), 0)
        self.assertEqual(top.counters.hits_lost, 1)
        top.store(MergedEvent(8, [(3 << 16) | 2]))
        top.request(RequestGroup([Request(3, 6)], 8))
        self.assertEqual(top.results[2], [(6 << 32) | (3 << 16) | 2, end_word(8)])
        self.assertEqual(top.counters.tag_errors, 3)

    def test_empty_event_gives_end_word_only(self):
        from hsm_model import MergedEvent
        top = join_layer([MergedEvent(3, [], truncated=True)],
                         [RequestGroup([Request(1, 1), Request(2, 2)], 3)])
        self.assertEqual(top.results, [[end_word(3, 1 << 8)]])

    def test_request_words(self):
        group = RequestGroup([Request(0x1234, 0x1ABC)], 0x56, spare=0x1FFFFF)
        words = group.words()
        self.assertEqual(words[0], 0x1ABC1234)
        self.assertEqual(words[1] & 0x200000FF, 0x20000056)


class RequestPortTest(unittest.TestCase):

    def test_queue_fills_to_42_words(self):
        self.assertEqual(REQUEST_PORT_WORDS, 42)
        self.assertEqual(port_accepts(41), (41, True))
        self.assertEqual(port_accepts(42), (42, False))
        self.assertEqual(port_accepts(61), (42, False))

    def test_removal_below_first_hit_keeps_first_request(self):
        hits = [(200 << 16) | n for n in range(256)]
        requests = [Request(n, 1) for n in range(126)] + [Request(200, 2), Request(200, 3)]
        self.assertEqual(removable(hits, requests), set(range(1, 126)))
        self.assertEqual(removable([], requests), set(range(128)))

    def test_removal_after_first_request_above_last_hit(self):
        hits = [(ss << 16) for ss in (4, 6, 9)]
        requests = [Request(4, 1), Request(10, 2), Request(5, 3), Request(12, 4)]
        self.assertEqual(removable(hits, requests), {1, 2, 3})

    def test_removal_changes_no_result(self):
        rng = random.Random(5)
        for _ in range(400):
            strips = sorted(rng.randint(20, 60) for _ in range(rng.randint(1, 30)))
            hits = [(ss << 16) | n for n, ss in enumerate(strips)]
            requests = [Request(rng.randint(0, 80), rng.getrandbits(13))
                        for _ in range(rng.randint(1, 40))]
            requests.sort(key=lambda r: r.superstrip)
            if rng.random() < 0.3:
                requests.insert(rng.randrange(len(requests) + 1), Request(rng.randint(0, 80), 7))
            limit = rng.choice((5, 20, 540))
            whole = join(hits, requests, limit)
            # the queue removes any of the requests below the first hit but the first, and
            # every request from one above the last hit on, depending on when records arrive
            removed = {i for i in removable(hits, requests) if requests[i].superstrip < strips[0]
                       and rng.random() < 0.5}
            above = [i for i, r in enumerate(requests) if r.superstrip > strips[-1]]
            if above:
                removed |= set(range(rng.choice(above), len(requests)))
            for subset in (removed, removable(hits, requests)):
                kept = [r for i, r in enumerate(requests) if i not in subset]
                self.assertEqual(join(hits, kept, limit), whole)

    def test_first_group_after_reset_against_oldest_event(self):
        # no tag is known after a core reset: the first group meets the oldest stored event,
        # whose record the queue classifies it against, and a misaligned tag is only flagged
        older = [(0xFFF0 << 16) | n for n in range(256)]
        requests = [Request(0xFFF0 - 0x7F0 + 16 * n, n) for n in range(126)]
        requests += [Request(0xFFF0, 200), Request(0xFFF0, 201)]
        top = LayerTop()
        top.store(MergedEvent(40, older))
        top.store(MergedEvent(41, [(0x10 << 16) | 1]))
        top.request(RequestGroup(requests, 40))
        self.assertEqual(len(top.results[0]), 513)
        self.assertEqual(top.results[0][-1], end_word(40))
        self.assertEqual(top.results[0][:-1], join(older, requests).words)
        top.request(RequestGroup([Request(0x10, 3)], 41))
        self.assertEqual(top.results[1], [(3 << 32) | (0x10 << 16) | 1, end_word(41)])


if __name__ == '__main__':
    unittest.main()
