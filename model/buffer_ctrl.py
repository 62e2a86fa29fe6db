"""Profile buffer rotation, cycle by cycle as rpe_buffer_ctrl.

Cycle t is the clock cycle in which an input is high at the unit's port. An event decided in
cycle t shows on a registered output (search_start, refine_start, dropped) in cycle t + 1, and
fill_grant answers fill_open in the same cycle.
"""

from model import wear_tx

SEARCH_PERIOD = 2250
BUFFERS = 3

# Cycles from the receiver's pt_open and pt_close to the resampler's fill_open and fill_close:
# ten in the calibration mapper and one in the resampler's input register.
FILL_DELAY = 11

# From the search_start pulse to search_done at 8 lanes (2,084 + LANES), and from the
# refine_start pulse to the refiner's handover of the record's last word with rec_ready high.
SEARCH_CYCLES = 2092
HANDOVER_CYCLES = 1998


class BufferControl:
    """Registers of rpe_buffer_ctrl and one clock step."""

    def __init__(self):
        self.fill_active = False
        self.fill_index = 0
        self.search_active = False
        self.search_index = 0
        self.refine_active = False
        self.refine_index = 0
        self.waiting = []
        self.search_timer = 0
        self.sequence = 0
        self.meta = [dict(seq=0, n_valid=0, flags=0, few=0, o_star=0, theta0=0)
                     for _ in range(BUFFERS)]

    def step(self, fill_open=False, fill_close=None, search_done=None, refine_done=False):
        """Advance one cycle.

        fill_close is None or (n_valid, flags); search_done is None or (o_star, theta0, few).
        Returns the decisions of this cycle.
        """
        # Refine done, then the handoff
        refine_free = not self.refine_active or refine_done
        handoff = (self.search_active and self.search_timer == SEARCH_PERIOD and refine_free)
        search_free = not self.search_active or handoff
        refine_after = handoff or (self.refine_active and not refine_done)
        refine_index_after = self.search_index if handoff else self.refine_index

        # Fill close joins the queue of filled buffers
        close = fill_close is not None and self.fill_active
        queued = list(self.waiting)
        if close:
            queued.append(self.fill_index)

        # Search start from the oldest filled buffer
        start = search_free and len(queued) > 0
        search_after = start or (self.search_active and not handoff)
        search_index_after = queued[0] if start else self.search_index
        left = queued[1:] if start else queued

        # Fill open: a free buffer, else the oldest filled one, else none
        owned = set()
        if self.fill_active and not close:
            owned.add(self.fill_index)
        if search_after:
            owned.add(search_index_after)
        if refine_after:
            owned.add(refine_index_after)
        owned.update(left)
        free = [index for index in range(BUFFERS) if index not in owned]
        steal = fill_open and not free and len(left) > 0
        grant = fill_open and (bool(free) or steal)
        grant_index = free[0] if free else (left[0] if left else 0)
        abandoned = fill_open and self.fill_active and not close

        decision = dict(
            grant=grant, grant_index=grant_index, steal=steal, start=start, handoff=handoff,
            abandoned=abandoned, abandoned_index=self.fill_index,
            dropped=fill_open and (steal or not grant or abandoned),
            search_index=search_index_after, refine_index=refine_index_after,
            sequence=self.sequence)

        # Outputs registered at the end of the cycle
        if start:
            if close and not self.waiting:
                decision["search_n_valid"] = fill_close[0]
            else:
                decision["search_n_valid"] = self.meta[queued[0]]["n_valid"]
        if handoff:
            meta = self.meta[self.search_index]
            decision["refine"] = dict(
                buffer=self.search_index, n_valid=meta["n_valid"], o_star=meta["o_star"],
                theta0=meta["theta0"], seq=meta["seq"],
                flags=(meta["few"] << 3) | meta["flags"])

        # Profile data
        if grant:
            self.meta[grant_index]["seq"] = self.sequence
        if close:
            self.meta[self.fill_index]["n_valid"] = fill_close[0]
            self.meta[self.fill_index]["flags"] = fill_close[1]
        if search_done is not None:
            meta = self.meta[self.search_index]
            meta["o_star"], meta["theta0"], meta["few"] = search_done

        # Ownership
        if start:
            self.search_timer = 1
        elif self.search_active and self.search_timer != SEARCH_PERIOD:
            self.search_timer += 1
        self.search_active = search_after
        self.search_index = search_index_after
        self.refine_active = refine_after
        self.refine_index = refine_index_after
        if fill_open:
            self.fill_active = grant
            self.fill_index = grant_index
        elif close:
            self.fill_active = False
        self.waiting = left[1:] if steal else left
        if fill_open:
            self.sequence = (self.sequence + 1) % 64
        return decision


def simulate(opens, closes, searches, takes, cycles):
    """Run the unit against scripted inputs and return its output events.

    opens: cycles of fill_open. closes: {cycle: (n_valid, flags)}. searches: per search start in
    order, (cycles to search_done, o_star, theta0, few). takes: per refine start in order, cycles
    from the refine_start pulse to the port's take of the record's last word. refine_done is the
    wear output's record_sent, high in the cycle after that take. Events are (cycle, kind, fields)
    as the unit's ports show them.
    """
    unit = BufferControl()
    opens = set(opens)
    events = []
    search_done_at = {}
    refine_done_at = set()
    search_count = 0
    refine_count = 0
    for cycle in range(cycles):
        search_done = search_done_at.pop(cycle, None)
        decision = unit.step(
            fill_open=cycle in opens, fill_close=closes.get(cycle), search_done=search_done,
            refine_done=cycle in refine_done_at)
        if cycle in opens:
            events.append((cycle, "grant", (int(decision["grant"]), decision["grant_index"])))
        if decision["start"]:
            events.append((cycle + 1, "search", (decision["search_n_valid"],
                                                 decision["search_index"])))
            duration, o_star, theta0, few = searches[search_count]
            search_count += 1
            search_done_at[cycle + 1 + duration] = (o_star, theta0, few)
        if decision["handoff"]:
            refine = decision["refine"]
            events.append((cycle + 1, "refine", (refine["buffer"], refine["n_valid"],
                                                 refine["o_star"], refine["theta0"], refine["seq"],
                                                 refine["flags"])))
            refine_done_at.add(cycle + 1 + takes[refine_count] + 1)
            refine_count += 1
        if decision["dropped"]:
            events.append((cycle + 1, "dropped", ()))
    return events


def schedule(profiles, fill_delay=FILL_DELAY, search_cycles=SEARCH_CYCLES,
             handover_cycles=HANDOVER_CYCLES):
    """Outcome of each profile: its buffer, when it was searched and refined, or that it was lost.

    profiles are the receiver's, in order, with "open_cycle" and "close_cycle" (None if it never
    closed), and optionally "wear_stalls", the stalls of its record at the port as wear_tx.takes
    takes them (wear_ready is high otherwise). handover_cycles, one figure or a list per profile,
    counts from the refine_start pulse to the refiner's handover of the last record word with
    rec_ready high. The result has one entry per profile with "sequence", "dropped" (True if the
    profile got no buffer or was discarded while waiting for the search), "buffer",
    "search_start", "refine_start", "last_take" (the port takes the last word) and "refine_done"
    (record_sent, the cycle after), None where the stage was not reached.
    """
    if isinstance(handover_cycles, int):
        handover_cycles = [handover_cycles] * len(profiles)
    take_cycles = [wear_tx.last_take(handover, profile.get("wear_stalls"))
                   for handover, profile in zip(handover_cycles, profiles)]
    unit = BufferControl()
    opens = {}
    closes = {}
    for number, profile in enumerate(profiles):
        opens[profile["open_cycle"] + fill_delay] = number
        if profile["close_cycle"] is not None:
            closes[profile["close_cycle"] + fill_delay] = number

    results = [dict(sequence=number % 64, dropped=False, buffer=None, search_start=None,
                    refine_start=None, last_take=None, refine_done=None)
               for number in range(len(profiles))]
    owner = [None] * BUFFERS
    filling = None
    search_done_at = None
    refine_done_at = None
    last_event = max(list(opens) + list(closes) + [0])
    longest = max(take_cycles + [search_cycles]) + 1
    stalled = sum(take - handover - 1 for take, handover in zip(take_cycles, handover_cycles))
    end = last_event + (BUFFERS + 1) * (SEARCH_PERIOD + longest) + stalled
    for cycle in range(end):
        open_number = opens.get(cycle)
        close_number = closes.get(cycle)
        fill_close = None
        if close_number is not None and close_number == filling:
            fill_close = (0, 0)
        search_done = None
        if search_done_at == cycle:
            search_done = (0, 0, 0)
            search_done_at = None
        refine_done = refine_done_at == cycle
        if refine_done:
            number = owner[unit.refine_index]
            results[number]["last_take"] = cycle - 1
            results[number]["refine_done"] = cycle
            owner[unit.refine_index] = None
            refine_done_at = None
        decision = unit.step(fill_open=open_number is not None, fill_close=fill_close,
                             search_done=search_done, refine_done=refine_done)
        if decision["start"]:
            number = owner[decision["search_index"]]
            results[number]["search_start"] = cycle + 1
            search_done_at = cycle + 1 + search_cycles
        if decision["handoff"]:
            number = owner[decision["refine_index"]]
            results[number]["refine_start"] = cycle + 1
            refine_done_at = cycle + 1 + take_cycles[number] + 1
        if fill_close is not None:
            filling = None
        if open_number is not None:
            if decision["abandoned"]:
                results[owner[decision["abandoned_index"]]]["dropped"] = True
                owner[decision["abandoned_index"]] = None
            if decision["steal"]:
                results[owner[decision["grant_index"]]]["dropped"] = True
            if decision["grant"]:
                owner[decision["grant_index"]] = open_number
                results[open_number]["buffer"] = decision["grant_index"]
                filling = open_number
            else:
                results[open_number]["dropped"] = True
                filling = None
    return results
