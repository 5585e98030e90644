from . import fit
from .fixed import saturate

PIPELINES = 2
OFFSETS = 3
LOOP_CYCLES = 7
ITERATIONS = 3
CAPTURE_DELAY = 5
WRITE_CYCLE = 18
FINISH_CYCLE = 21
TAKE_DELAY = 14
QUEUE_ENTRIES = 8
LATE_ENTRIES = 8
AMP_BITS = 20
NOT_FITTED = (1 << (AMP_BITS - 1)) - 1

# launch slots (offset, pipeline) in the order they are tried
SLOTS = [(offset, pipeline) for offset in range(OFFSETS) for pipeline in range(PIPELINES)]


class Request:
    def __init__(self, channel, crossing, clean, y, own):
        self.channel = channel
        self.crossing = crossing
        self.clean = clean
        self.y = y
        self.own = own


def requests(y, own, clipped, error, crossing):
    """
    requests of one input crossing from the channels' windows (position 5 is the sample of the
    crossing), in ascending channel order
    """
    found = []
    for channel in range(y.shape[0]):
        if not (clipped[channel, -1] and not clipped[channel, -2]):
            continue
        clean = 0
        while clean < fit.MAX_CLEAN:
            position = y.shape[1] - 2 - clean
            if clipped[channel, position] or error[channel, position]:
                break
            clean += 1
        chosen = slice(y.shape[1] - 1 - clean, y.shape[1] - 1)
        found.append(Request(channel, crossing, clean, y[channel, chosen].copy(), own[channel, chosen].copy()))
    return found


def write_cycle(launch):
    """the tower term is written at the end of an even cycle, a fit phase 1 edge"""
    cycle = launch + WRITE_CYCLE
    return cycle + (cycle & 1)


def finish_cycle(launch):
    """t4 and the finished-fit registers, at the first fit phase 1 edge after cycle L+21"""
    cycle = launch + FINISH_CYCLE
    return cycle + (cycle & 1)


class Scheduler:
    def __init__(self, tables):
        self.tables = tables
        self.launches = [set() for _ in range(PIPELINES)]
        self.queue = []
        self.blocked = {}
        self.finished = []
        self.late = []
        self.last = {}
        self.counters = {"launched": 0, "deferred": 0, "dropped": 0, "unfitted": 0}
        # (window, channel) -> list of (amplitude, forced, outcome)
        self.contributions = {}
        self.outcomes = []

    def _free_slot(self, capture):
        for offset, pipeline in SLOTS:
            launch = 2 * capture + offset
            taken = self.launches[pipeline]
            if all(launch - LOOP_CYCLES * i not in taken for i in range(ITERATIONS)):
                return offset, pipeline, launch
        return None

    def _launch(self, request, capture, kappa):
        offset, pipeline, launch = self._free_slot(capture)
        self.launches[pipeline].add(launch)
        result = fit.fit(request.y[None, :], request.own[None, :], [request.channel], request.clean, self.tables, kappa)
        return {"offset": offset, "pipeline": pipeline, "launch": launch, "write": write_cycle(launch),
                "finish": finish_cycle(launch), "ok": bool(result["ok"][0]), "energy": int(result["energy"][0]),
                "row": int(result["row"][0]), "time": int(result["time"][0])}

    def _contribute(self, window, channel, amplitude, forced, outcome, term):
        self.contributions.setdefault((window, channel), []).append((amplitude, forced, outcome, term))

    def _mark(self, request, outcome):
        self._contribute(request.crossing + 3, request.channel, NOT_FITTED, True, outcome, False)

    def _blocked(self, channel, capture):
        return any(r.channel == channel for r, _ in self.queue) or self.blocked.get(channel) == capture

    def capture(self, capture, arrivals, enable, kappa):
        """assignment at capture crossing x = c + 5 of the requests of crossing c, then the deferred queue"""
        for request in arrivals:
            outcome = {"channel": request.channel, "crossing": request.crossing, "clean": request.clean,
                       "capture": capture}
            self.outcomes.append(outcome)
            if request.clean < fit.MIN_CLEAN or not enable:
                outcome["kind"] = "not fitted"
                self.counters["unfitted"] += 1
                self._mark(request, outcome)
                continue
            if self._blocked(request.channel, capture):
                outcome["kind"] = "dropped"
                outcome["blocked"] = True
                self.counters["dropped"] += 1
                self._mark(request, outcome)
                continue
            if self._free_slot(capture) is None:
                self._mark(request, outcome)
                if len(self.queue) < QUEUE_ENTRIES:
                    outcome["kind"] = "deferred"
                    self.counters["deferred"] += 1
                    self.queue.append((request, outcome))
                else:
                    outcome["kind"] = "dropped"
                    self.counters["dropped"] += 1
                continue
            result = self._launch(request, capture, kappa)
            outcome.update(result)
            self.counters["launched"] += 1
            self.finished.append((result, request, outcome))
            if result["ok"]:
                outcome["kind"] = "fitted"
                window = request.crossing + 2 + min((result["row"] + 32) >> 6, 3)
                outcome["window"] = window
                self._contribute(window, request.channel, int(saturate(result["energy"], AMP_BITS)), False, outcome,
                                 True)
            else:
                outcome["kind"] = "ended early"
                outcome["window"] = request.crossing + 3
                self.counters["unfitted"] += 1
                self._contribute(request.crossing + 3, request.channel, NOT_FITTED, True, outcome, True)

        while self.queue and self._free_slot(capture) is not None:
            request, outcome = self.queue.pop(0)
            result = self._launch(request, capture, kappa)
            outcome["late"] = dict(result, capture=capture)
            self.finished.append((result, request, outcome))
            # an offset 2 launch reads the channel's record in the next crossing
            if result["offset"] == OFFSETS - 1:
                self.blocked[request.channel] = capture + 1

    def reset(self, first, last, arrivals):
        """
        fit_rst asserted alone from the boundary of core crossing `first` to the end of `last`.
        tower terms not yet taken by the core and fits not yet finished are lost, and the request
        side starts again with free slots and an empty queue.
        """
        cleared = 2 * first
        for result, _, outcome in self.finished:
            if result["finish"] >= cleared:
                outcome["lost"] = True
        for terms in self.contributions.values():
            for _, _, outcome, term in terms:
                if term and outcome["window"] + TAKE_DELAY > first:
                    outcome["kind"] = "abandoned"
        for _, outcome in self.queue:
            outcome["queue cleared"] = True
        self.queue = []
        self.blocked = {}
        self.launches = [set() for _ in range(PIPELINES)]
        for request in arrivals:
            self.outcomes.append({"channel": request.channel, "crossing": request.crossing, "clean": request.clean,
                                  "capture": request.crossing + CAPTURE_DELAY, "kind": "abandoned"})
            if request.clean >= fit.MIN_CLEAN:
                self.counters["launched"] += 1
            else:
                self.counters["unfitted"] += 1
                self._mark(request, self.outcomes[-1])

    def finish(self):
        """late-fit table and last fits in the order the fits finish, pipeline 0 first on a tie"""
        self.late = []
        self.last = {}
        order = sorted(self.finished, key=lambda item: (item[0]["finish"], item[0]["launch"], item[0]["pipeline"]))
        for result, request, outcome in order:
            if outcome.get("lost"):
                continue
            if "late" in outcome:
                self.late.append({"channel": request.channel, "crossing": request.crossing,
                                  "energy": result["energy"], "time": result["time"], "ok": result["ok"]})
            elif result["ok"]:
                self.last[request.channel] = (result["finish"], result["energy"], result["time"], request.crossing)

    def late_table(self):
        """the ring as read back: entry e holds the newest write with index e modulo its size"""
        table = [None] * LATE_ENTRIES
        for index, entry in enumerate(self.late):
            table[index % LATE_ENTRIES] = entry
        return table, len(self.late) % LATE_ENTRIES

    def window_terms(self, window, channel):
        """fit amplitude added to a channel's part of a window and whether the tower word is forced"""
        terms = [term for term in self.contributions.get((window, channel), []) if term[2].get("kind") != "abandoned"]
        return sum(term[0] for term in terms), any(term[1] for term in terms)
