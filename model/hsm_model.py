"""Transaction-level reference model of Bonaire-HSM.

One layer is modelled as a partition (ingress, event alignment, merge) and a
top slice (hit store and join).  Time advances in link cycles of the layer;
the merge settles completely between two link cycles, which is how the
interface specification states the merged order.  Outcomes that depend on
cycle timing (ingress refusals, the instant a reset acts, whether a buffer is
free) are parameters, so a caller enumerates the legal alternatives.
"""

from collections import deque
from dataclasses import dataclass, field

LINKS = 8
HIT_STORE_WORDS = 256
READ_LIMIT_RESET = 540

# A layer's request port takes this many words in a row while its join takes none: the join's
# receive queue of 8, the head and read registers of the request queue, and its register file
# of 32, whose count includes the word in the capture flops.
REQUEST_PORT_WORDS = 8 + 2 + 32

# edges from a request's acceptance to its first result at the run port, in an idle layer whose
# join waits with the event stored, for a request on the first stored hit and run_ready high
REQUEST_RESULT_EDGES = 12

KIND_HIT = 0
KIND_HEADER = 1
KIND_TRAILER = 2
KIND_RESERVED = 3


def hit_word(superstrip, data):
    return (0, ((superstrip & 0xFFFF) << 16) | (data & 0xFFFF))


def header_word(tag):
    return (1, 0x10000000 | (tag & 0xFF))


def trailer_word(tag):
    return (1, 0x20000000 | (tag & 0xFF))


def word_kind(word):
    header, data = word
    if not header:
        return KIND_HIT
    code = (data >> 28) & 0xF
    if code == 1:
        return KIND_HEADER
    if code == 2:
        return KIND_TRAILER
    return KIND_RESERVED


def word_tag(word):
    return word[1] & 0xFF


def superstrip(hit):
    return (hit >> 16) & 0xFFFF


def is_older(a, b):
    """Tag a is older than tag b."""
    return 1 <= (b - a) % 256 <= 128


def is_newer(a, b):
    """Tag a is newer than tag b."""
    return 129 <= (b - a) % 256 <= 255


@dataclass
class MergedEvent:
    tag: int
    hits: list
    truncated: bool = False
    dropped: bool = False
    mismatch: bool = False
    cycle: int = 0

    def marker(self):
        return (self.tag | (self.truncated << 8) | (self.dropped << 9)
                | (self.mismatch << 10))


@dataclass
class _Entry:
    word: tuple
    refused: int = 0


class LayerPartition:
    """Ingress FIFOs, event alignment and merge tree of one layer.

    ``view_lag`` is how many link cycles the write side's view of the read
    pointer trails the reads (0 is the ideal FIFO); it only moves the point
    at which hits are refused.
    """

    def __init__(self, mask=0, depth=16, view_lag=0):
        self.mask = mask
        self.depth = depth
        self.view_lag = view_lag
        self.events = []
        self.merged = [0] * LINKS
        self.refused = [0] * LINKS
        self.refused_carried = [0] * LINKS
        self.truncations = [0] * LINKS
        self.markers = 0
        self.tag_differs = 0
        self.cycle = 0
        self.link_reset_until = None
        self.core_reset_until = None
        self._core_clear()

    def active(self):
        return [j for j in range(LINKS) if not (self.mask >> j) & 1]

    def _core_clear(self):
        self.expected = None
        self.fifo = [deque() for _ in range(LINKS)]
        self.state = ['wait'] * LINKS
        self.pending_refused = [0] * LINKS
        self.blocked = [False] * LINKS
        self.pops = [deque() for _ in range(LINKS)]
        self._open_event()

    def _open_event(self):
        self.begun = False
        self.hits = []
        self.truncated = False
        self.dropped = False
        self.mismatch = False

    def clear_counters(self):
        self.merged = [0] * LINKS
        self.refused = [0] * LINKS
        self.refused_carried = [0] * LINKS
        self.truncations = [0] * LINKS
        self.markers = 0
        self.tag_differs = 0

    def core_reset(self, until):
        """Core reset from the current cycle until link cycle ``until``."""
        self._core_clear()
        self.clear_counters()
        self.core_reset_until = until

    def set_mask(self, mask):
        """A new link mask from the current cycle. A masked link leaves the event at once. A link
        unmasked after a link has opened or closed its part of the expected event is late: it
        shows its end and drops words up to a newer header until the end marker."""
        for j in range(LINKS):
            now = (mask >> j) & 1
            before = (self.mask >> j) & 1
            if now and not before:
                self.fifo[j].clear()
                self.state[j] = 'wait'
            elif before and not now:
                self.state[j] = 'late' if self.begun else 'wait'
        self.mask = mask
        self.settle()

    def link_reset(self, until):
        """Link reset from the current cycle until link cycle ``until``."""
        for j in self.active():
            if self.state[j] == 'open':
                self._close(j, truncated=True)
            self.fifo[j].clear()
            self.pending_refused[j] = 0
            self.blocked[j] = False
        self.link_reset_until = until
        self.settle()

    def _occupancy_view(self, j):
        recent = sum(1 for c in self.pops[j] if c > self.cycle - self.view_lag)
        return len(self.fifo[j]) + recent

    def arrive(self, j, word):
        """Word on link j, sampled in the current link cycle."""
        if (self.mask >> j) & 1:
            return
        for until in (self.link_reset_until, self.core_reset_until):
            if until is not None and self.cycle < until:
                return
        kind = word_kind(word)
        if kind == KIND_RESERVED:
            return
        occupancy = self._occupancy_view(j)

        # after a control word was lost, everything up to a header that fits is refused
        if self.blocked[j] and kind != KIND_HEADER:
            if kind == KIND_HIT:
                self.refused[j] += 1
                self.pending_refused[j] += 1
            return
        if kind == KIND_HIT:
            if self.depth - occupancy < 2:
                self.refused[j] += 1
                self.pending_refused[j] += 1
                return
            self.fifo[j].append(_Entry(word))
            return
        if occupancy >= self.depth:
            self.blocked[j] = True
            return
        entry = _Entry(word)
        if kind == KIND_TRAILER:
            entry.refused = min(self.pending_refused[j], 255)
            self.pending_refused[j] = 0
        else:
            self.blocked[j] = False
            self.pending_refused[j] = 0
        self.fifo[j].append(entry)

    def _pop(self, j):
        self.pops[j].append(self.cycle)
        while self.pops[j] and self.pops[j][0] <= self.cycle - max(self.view_lag, 1):
            self.pops[j].popleft()
        entry = self.fifo[j].popleft()
        self.refused_carried[j] += entry.refused
        return entry

    def _close(self, j, truncated):
        self.state[j] = 'closed'
        if truncated:
            self.truncated = True
            self.truncations[j] += 1

    def settle(self):
        links = self.active()
        while True:
            progressed = False

            # expected tag after core reset
            if self.expected is None:
                for j in links:
                    while self.fifo[j] and word_kind(self.fifo[j][0].word) != KIND_HEADER:
                        self._pop(j)
                heads = [j for j in links if self.fifo[j]]
                if not heads:
                    return
                self.expected = word_tag(self.fifo[heads[0]][0].word)

            # alignment at the heads
            for j in links:
                fifo = self.fifo[j]
                if self.state[j] == 'wait':
                    while fifo:
                        entry = fifo[0]
                        kind = word_kind(entry.word)
                        if kind in (KIND_HIT, KIND_TRAILER):
                            self._pop(j)
                            continue
                        tag = word_tag(entry.word)
                        if tag == self.expected:
                            self._pop(j)
                            self.state[j] = 'open'
                            self.begun = True
                            progressed = True
                        elif is_older(tag, self.expected):
                            self._pop(j)
                            continue
                        else:
                            self._close(j, truncated=True)
                            self.begun = True
                            progressed = True
                        break
                elif self.state[j] == 'late':
                    while fifo:
                        entry = fifo[0]
                        if (word_kind(entry.word) == KIND_HEADER
                                and is_newer(word_tag(entry.word), self.expected)):
                            break
                        self._pop(j)
                elif self.state[j] == 'open' and fifo:
                    entry = fifo[0]
                    kind = word_kind(entry.word)
                    if kind == KIND_HEADER:
                        self._close(j, truncated=True)
                        progressed = True
                    elif kind == KIND_TRAILER:
                        self._pop(j)
                        if word_tag(entry.word) != self.expected:
                            self.mismatch = True
                            self.tag_differs += 1
                        elif entry.refused:
                            self.dropped = True
                        self._close(j, truncated=False)
                        progressed = True

            # end marker; none while every link is masked
            if not links:
                return
            if all(self.state[j] in ('closed', 'late') for j in links):
                self.events.append(MergedEvent(self.expected, self.hits, self.truncated,
                                               self.dropped, self.mismatch, self.cycle))
                self.markers += 1
                self.expected = (self.expected + 1) % 256
                self.state = ['wait'] * LINKS
                self._open_event()
                continue

            # merge pop: every link shows a hit or has closed
            ready = all(self.state[j] in ('closed', 'late')
                        or (self.state[j] == 'open' and self.fifo[j]
                            and word_kind(self.fifo[j][0].word) == KIND_HIT)
                        for j in links)
            candidates = [j for j in links if self.state[j] == 'open']
            if ready and candidates:
                winner = min(candidates,
                             key=lambda j: (superstrip(self.fifo[j][0].word[1]), j))
                self.hits.append(self._pop(winner).word[1])
                self.merged[winner] += 1
                continue

            if not progressed:
                return

    def run(self, schedule, actions=None, end_cycle=None):
        """Play a schedule {cycle: {link: word}} with actions {cycle: [callable]}."""
        actions = actions or {}
        last = max(list(schedule) + list(actions) + [0])
        if end_cycle is not None:
            last = max(last, end_cycle)
        for cycle in range(last + 1):
            self.cycle = cycle
            for action in actions.get(cycle, []):
                action(self)
            for j, word in sorted(schedule.get(cycle, {}).items()):
                self.arrive(j, word)
            self.settle()
        return self.events


@dataclass
class Request:
    superstrip: int
    road: int


@dataclass
class RequestGroup:
    requests: list
    tag: int
    spare: int = 0
    # READ_LIMIT writes during the join, as (request index, limit): the limit is in force from
    # the request of that index on
    limits: tuple = ()
    # a timing parameter: with a limit raised after a cut was certain, the requests from this
    # index on had been discarded already
    taken: int = None

    def words(self):
        out = []
        for request in self.requests:
            out.append((request.superstrip & 0xFFFF) | ((request.road & 0x1FFF) << 16))
        out.append((1 << 29) | (self.tag & 0xFF) | ((self.spare & 0x1FFFFF) << 8
                                                    & 0x1FFFFF00))
        return out


def port_accepts(offered):
    """Words a layer accepts of ``offered`` back to back while its join takes none, and whether
    req_ready is still high then."""
    accepted = min(offered, REQUEST_PORT_WORDS)
    return accepted, accepted < REQUEST_PORT_WORDS


@dataclass
class JoinResult:
    words: list
    reads: int
    cut: bool


def join(hits, requests, read_limit=READ_LIMIT_RESET, limits=(), taken=None):
    """Join stored hits with one request group, counting reads as the interface does.

    ``limits`` holds READ_LIMIT writes as (request index, limit). ``taken`` stops the join before
    that request with the cut flag, as a discard on a cut that was certain before a raise."""
    changes = dict(limits)
    words = []
    reads = 0
    position = 0
    position_read = False
    highest = None
    run = []
    count = len(hits)
    last = superstrip(hits[-1]) if hits else None

    for number, request in enumerate(requests):
        read_limit = changes.get(number, read_limit)
        if number == taken:
            return JoinResult(words, reads, True)
        target = request.superstrip
        if highest is not None and target < highest:
            continue

        # repeat: the run once more, and no further
        if highest is not None and target == highest:
            for index in run:
                if reads >= read_limit:
                    return JoinResult(words, reads, True)
                reads += 1
                words.append((request.road << 32) | hits[index])
            continue

        highest = target
        run = []
        if last is None or target > last:
            continue

        # walk from the position to the first higher hit or the last hit
        index = position
        while index < count:
            if not (index == position and position_read):
                if reads >= read_limit:
                    return JoinResult(words, reads, True)
                reads += 1
            key = superstrip(hits[index])
            if key > target:
                position = index
                position_read = True
                break
            if key == target:
                run.append(index)
                words.append((request.road << 32) | hits[index])
            index += 1
        else:
            position = count
            position_read = False
    return JoinResult(words, reads, False)


def removable(hits, requests):
    """Requests that the request queue may remove before the join, against the stored event that
    the join pairs the group with: the event of the group's tag, or the oldest stored event for
    the first group after a core reset.  Every request but the first below the first hit, and,
    once the event is complete, the first request above the last hit with every later one.
    Which of them the queue removes depends on when the event's record arrives."""
    if not hits:
        return set(range(len(requests)))
    first = superstrip(hits[0])
    last = superstrip(hits[-1])
    out = set()
    beyond = False
    for index, request in enumerate(requests):
        beyond = beyond or request.superstrip > last
        if beyond or (index > 0 and request.superstrip < first):
            out.add(index)
    return out


def end_word(tag, marker_flags=0, overflow=False, cut=False, tag_error=False):
    return ((1 << 45) | (tag & 0xFF) | (marker_flags & 0x700) | (overflow << 11)
            | (cut << 12) | (tag_error << 13))


@dataclass
class StoredEvent:
    tag: int
    hits: list
    flags: int
    overflow: bool


@dataclass
class LayerCounters:
    events: int = 0
    hits_lost: int = 0
    cuts: int = 0
    tag_errors: int = 0


@dataclass
class LayerTop:
    """Hit store and join of one layer.

    ``ends`` holds, for each result group, every end word that the interface
    allows; it differs from the last word of the group only where the
    interface leaves the flags of a mismatched join open.
    """

    read_limit: int = READ_LIMIT_RESET
    counters: LayerCounters = field(default_factory=LayerCounters)
    stored: deque = field(default_factory=deque)
    groups: deque = field(default_factory=deque)
    results: list = field(default_factory=list)
    ends: list = field(default_factory=list)
    next_tag: int = None
    discarded: list = field(default_factory=list)

    def store(self, event, lost=False):
        """A merged event reaches the hit store; ``lost`` when no buffer was free."""
        if lost:
            self.counters.hits_lost += len(event.hits)
            self.counters.tag_errors += 1
            return
        kept = event.hits[:HIT_STORE_WORDS]
        overflow = len(event.hits) > HIT_STORE_WORDS
        self.counters.hits_lost += len(event.hits) - len(kept)
        self.stored.append(StoredEvent(event.tag, kept, event.marker() & 0x700, overflow))
        self.step()

    def request(self, group):
        self.groups.append(group)
        self.step()

    def _emit(self, words, ends):
        self.results.append(words)
        self.ends.append(ends)
        self.counters.events += 1

    def step(self):
        while self.stored:
            event = self.stored[0]

            # the stored event's group has gone by
            if self.next_tag is not None and is_newer(self.next_tag, event.tag):
                self.stored.popleft()
                self.counters.hits_lost += len(event.hits)
                self.counters.tag_errors += 1
                continue
            if not self.groups:
                return
            group = self.groups.popleft()

            # the group's event has gone by: no reads
            if self.next_tag is not None and is_older(self.next_tag, event.tag):
                word = end_word(group.tag, tag_error=True)
                self._emit([word], [word])
                self.discarded.append(len(self.results) - 1)
                self.counters.tag_errors += 1
                self.next_tag = (group.tag + 1) % 256
                continue

            # the request queue removes what cannot match, which changes no result
            removed = removable(event.hits, group.requests)
            kept = [r for index, r in enumerate(group.requests) if index not in removed]

            # indices of the kept requests
            def renumber(index):
                return sum(1 for n in range(index) if n not in removed)

            limits = [(renumber(index), limit) for index, limit in group.limits]
            taken = None if group.taken is None else renumber(group.taken)
            outcome = join(event.hits, kept, self.read_limit, limits, taken)
            self.counters.cuts += outcome.cut
            self.next_tag = (group.tag + 1) % 256
            if group.tag == event.tag:
                word = end_word(event.tag, event.flags, event.overflow, outcome.cut)
                self._emit(outcome.words + [word], [word])
                self.stored.popleft()
                continue
            full = end_word(event.tag, event.flags, event.overflow, outcome.cut, True)
            bare = end_word(event.tag, 0, False, outcome.cut, True)
            self._emit(outcome.words + [full], [full, bare] if bare != full else [full])
            self.counters.tag_errors += 1
            if is_newer(group.tag, event.tag):
                self.stored.popleft()


def join_layer(events, groups, read_limit=READ_LIMIT_RESET, lost_tags=()):
    """Result groups of one layer when every event is stored before its group is needed."""
    top = LayerTop(read_limit=read_limit)
    for event in events:
        top.store(event, lost=event.tag in lost_tags)
    for group in groups:
        top.request(group)
    return top
