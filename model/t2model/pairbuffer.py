# Pair buffer order, region and completion rules
SEQ_RANGE = 4096
MAX_RANGES = 4

# pair depth D: the block's 512, or the 1024 of t2_comb_demap_pb1024
# The lead limit is D pairs. The DONE window, which is also the start range, the slide and the expiry
# window, is 1,024 numbers at D = 512 and 1,536 at D = 1024. At D = 1024 a beat 1,536 to 2,559 numbers
# past the other sub-stream's frontier lies beyond the overrun region and restarts both sub-streams, since
# the seq circle holds only four leads; at D = 512 no beat lies there.
DEPTHS = (512, 1024)
DEPTH = 512
WINDOWS = {512: 1024, 1024: 1536}
BEYOND_FROM = {512: SEQ_RANGE - 1024, 1024: 1536}

# flag bits
FLAG_TAG = 0
FLAG_CELL_ORDER = 1
FLAG_ESTIMATE_ORDER = 2
FLAG_OVERRUN = 3
FLAG_SKIPPED = 4
FLAG_SEQ = 5
FLAG_RESTART = 6
FLAG_RETURN = 7


def seq_add(s, n):
    return (s + n) % SEQ_RANGE


def seq_distance(a, b):
    """(a - b) mod 4096."""
    return (a - b) % SEQ_RANGE


def in_range(seq_range, s):
    low, high = seq_range[0], seq_range[1]
    return seq_distance(s, low) <= seq_distance(high, low)


def check_depth(depth):
    if depth not in DEPTHS:
        raise ValueError(f"no pair buffer of depth {depth}; the depths are {DEPTHS}")
    return depth


class SubStream:
    """Frontier, half-pair state and skipped ranges of one sub-stream in a buffer of depth pairs."""

    def __init__(self, name, depth=DEPTH):
        self.name = name
        self.depth = check_depth(depth)
        self.clear()

    def copy(self):
        other = SubStream(self.name, self.depth)
        other.started = self.started
        other.frontier = self.frontier
        other.half = self.half
        other.poison = self.poison
        other.ranges = list(self.ranges)
        return other

    def clear(self):
        self.started = False
        self.frontier = 0
        self.half = 0
        self.poison = 0
        self.ranges = []

    def region(self, s):
        """Region of seq s against this sub-stream: DONE, AHEAD, FAR or BEYOND."""
        if self.started and 1 <= seq_distance(self.frontier, s) <= WINDOWS[self.depth]:
            return "DONE"
        if not self.started or seq_distance(s, self.frontier) <= self.depth - 1:
            return "AHEAD"
        if seq_distance(s, self.frontier) >= BEYOND_FROM[self.depth]:
            return "BEYOND"
        return "FAR"

    def skipped(self, s):
        return any(in_range(seq_range, s) for seq_range in self.ranges)


def add_range(ranges, low, high, depth=DEPTH):
    """Ranges after adding [low, high], or None when the add restarts both sub-streams."""
    # a start range is never extended
    if ranges and not ranges[-1][2] and low == seq_add(ranges[-1][1], 1):
        merged = (ranges[-1][0], high, False)
        if seq_distance(merged[1], merged[0]) + 1 > depth - 1:
            return None
        return ranges[:-1] + [merged]
    if seq_distance(high, low) + 1 > depth - 1:
        return None
    if len(ranges) == MAX_RANGES:
        return None
    return ranges + [(low, high, False)]


def order_step(stream, index, s):
    """Apply the order step to a copy of the sub-stream.

    Returns (kind, next_stream, order_error, new_range) with kind one of
    accept0, accept1, drop or restart.
    """
    after = stream.copy()
    d = seq_distance(s, stream.frontier)
    lead = stream.depth
    window = WINDOWS[stream.depth]

    # start a sub-stream
    if not stream.started:
        after.started = True
        if index == 0:
            after.ranges = [(seq_add(s, -window), seq_add(s, -1), True)]
            after.frontier = s
            after.half = 1
            return "accept0", after, False, None
        after.ranges = [(seq_add(s, -window), s, True)]
        after.frontier = seq_add(s, 1)
        after.half = 0
        return "drop", after, False, None

    # expect index 0 of the frontier pair
    if stream.half == 0:
        if index == 0:
            if d == 0:
                after.half = 1
                return "accept0", after, False, None
            if d <= lead - 1:
                after.frontier = s
                after.half = 1
                return "accept0", after, True, (stream.frontier, seq_add(s, -1))
            return "restart", after, False, None
        if d <= lead - 2:
            after.frontier = seq_add(s, 1)
            after.half = 0
            return "drop", after, True, (stream.frontier, s)
        return "restart", after, False, None

    # expect index 1 of the frontier pair
    if index == 1:
        if d == 0:
            after.half = 0
            after.frontier = seq_add(s, 1)
            return "accept1", after, False, None
        if d <= lead - 2:
            after.frontier = seq_add(s, 1)
            after.half = 0
            return "drop", after, True, (stream.frontier, s)
        return "restart", after, False, None
    if d <= lead - 1:
        after.frontier = s
        after.half = 1
        new_range = (stream.frontier, seq_add(s, -1)) if d >= 1 else None
        return "accept0", after, True, new_range
    return "restart", after, False, None


class PairBuffer:
    """Pair-stream control of pb_match: one decision per cycle from the input registers."""

    def __init__(self, depth=DEPTH):
        self.depth = check_depth(depth)
        self.cells = SubStream("C", depth)
        self.estimates = SubStream("E", depth)

    def reset(self):
        self.cells.clear()
        self.estimates.clear()

    def decide(self, cell_beat, estimate_beat):
        """Decide one cycle's beats.

        Returns (events, writes, completion): events is a set of flag bits, writes a list of
        (memory, half, seq, beat) and completion None or (kind, seq) with kind C, E or tie.
        """
        beats = {"C": cell_beat, "E": estimate_beat}
        streams = {"C": self.cells, "E": self.estimates}
        other = {"C": "E", "E": "C"}
        order_flag = {"C": FLAG_CELL_ORDER, "E": FLAG_ESTIMATE_ORDER}
        events = set()
        restart = False
        results = {}

        # run the order step of each sub-stream
        for name in ("C", "E"):
            beat = beats[name]
            if beat is None:
                continue
            kind, after, order_error, new_range = order_step(streams[name], beat["idx"], beat["seq"])
            if kind == "restart":
                restart = True
            if order_error:
                events.add(order_flag[name])
            if new_range is not None:
                ranges = add_range(after.ranges, *new_range, self.depth)
                if ranges is None:
                    restart = True
                else:
                    after.ranges = ranges
            results[name] = (kind, after)

        # restart on a beat beyond the overrun region of the other sub-stream
        for name in ("C", "E"):
            beat = beats[name]
            if beat is not None and streams[other[name]].region(beat["seq"]) == "BEYOND":
                restart = True

        # find completing index-1 beats that are not dropped on their own
        live_second = {}
        for name, (kind, after) in results.items():
            beat = beats[name]
            tag_error = name == "C" and beat["chan"] >= 12
            if kind == "accept1" and not streams[name].poison and not tag_error:
                live_second[name] = beat["seq"]
        tie = len(live_second) == 2 and live_second["C"] == live_second["E"]

        # decide each accepted beat against the other sub-stream
        writes = []
        completion = None
        for name, (kind, after) in results.items():
            beat = beats[name]
            s = beat["seq"]
            y = streams[other[name]]
            tag_error = name == "C" and beat["chan"] >= 12
            region = y.region(s)
            if kind == "accept0":
                if tag_error:
                    events.add(FLAG_TAG)
                    after.poison = 1
                elif region == "FAR":
                    events.add(FLAG_OVERRUN)
                    after.poison = 1
                else:
                    after.poison = 0
                    writes.append((name, 0, s, beat))
            elif kind == "accept1":
                dropped_range = False
                if streams[name].poison or tag_error:
                    if tag_error:
                        events.add(FLAG_TAG)
                    dropped_range = True
                elif tie:
                    completion = ("tie", s)
                elif region == "DONE":
                    if y.skipped(s):
                        events.add(FLAG_SKIPPED)
                    else:
                        completion = (name, s)
                elif region == "AHEAD":
                    writes.append((name, 1, s, beat))
                else:
                    events.add(FLAG_OVERRUN)
                    dropped_range = True
                if dropped_range:
                    ranges = add_range(after.ranges, s, s, self.depth)
                    if ranges is None:
                        restart = True
                    else:
                        after.ranges = ranges

        # restart drops every beat of the cycle
        if restart:
            self.reset()
            return {FLAG_RESTART}, [], None

        # commit
        for name, (kind, after) in results.items():
            if name == "C":
                self.cells = after
            else:
                self.estimates = after
        after_streams = {"C": self.cells, "E": self.estimates}

        # slide the start range while the other sub-stream has not started
        # Each stored half overwrites the slot of the pair D below it, so only the last D pairs that X
        # passed stay intact. With half set, pair f - D has lost its index-0 half as well.
        for name in ("C", "E"):
            stream = after_streams[name]
            if streams[other[name]].started or not stream.ranges or not stream.ranges[0][2]:
                continue
            high = seq_add(stream.frontier, stream.half - self.depth - 1)
            if 1 <= seq_distance(high, stream.ranges[0][1]) <= SEQ_RANGE // 2 - 1:
                stream.ranges[0] = (seq_add(high, 1 - WINDOWS[self.depth]), high, True)

        # expire the ranges that the other sub-stream has passed
        # Only a pass within the DONE window counts. A sub-stream far behind a range has not passed it.
        for name in ("C", "E"):
            stream = after_streams[name]
            y = after_streams[other[name]]
            if y.started:
                stream.ranges = [r for r in stream.ranges
                                 if seq_distance(y.frontier, seq_add(r[1], 1)) >= WINDOWS[self.depth]]
        return events, writes, completion
