"""Stripe receiver reference model"""

CLOSE_CYCLES = 190

# Pipeline latencies between a point's capture and the search start
RX_LATENCY = 2
MAPPER_LATENCY = 10
RESAMPLER_LATENCY = 1
START_LATENCY = 1
CLOSE_TIMEOUT = CLOSE_CYCLES - RX_LATENCY - MAPPER_LATENCY - RESAMPLER_LATENCY - START_LATENCY
INITIAL_CREDITS = 8
LAST_COLUMN = 2047


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.port_valid = 0
        self.port_point = (0, 0, 0)
        self.credit = 0
        self.initial_ready = 0
        self.initial_left = INITIAL_CREDITS
        self.open = 0
        self.last_column = 0
        self.idle = 0
        self.order_flag = 0
        self.outputs = Outputs()


class Outputs:
    def __init__(self):
        self.credit = 0
        self.valid = 0
        self.point = (0, 0, 0)
        self.open = 0
        self.close = 0
        self.incomplete = 0
        self.order_err = 0
        self.order_drop = 0

    def word(self):
        """Pack as the testbench compares them, point fields only with valid."""
        point = self.point if self.valid else (0, 0, 0)
        flags = (self.credit << 6) | (self.valid << 5) | (self.open << 4) | (self.close << 3)
        flags |= (self.incomplete << 2) | (self.order_err << 1) | self.order_drop
        return (flags << 35) | (point[0] << 24) | (point[1] << 8) | point[2]


def step(regs, valid, point, run):
    """Advance every register by one clock edge."""
    out = Outputs()
    column = regs.port_point[0]

    # Return a point credit first, initial credits in free cycles
    if regs.port_valid:
        credit = 1
    elif regs.initial_ready and regs.initial_left:
        credit = 1
        regs.initial_left -= 1
    else:
        credit = 0

    # Decide on the point captured at the previous edge
    offered = regs.port_valid and run
    accept = offered and (column == 0 or (regs.open and column > regs.last_column))
    drop = offered and not accept
    timeout = regs.open and not accept and regs.idle == CLOSE_TIMEOUT - 1
    new_profile = accept and column == 0

    out.valid = int(accept)
    out.point = regs.port_point
    out.order_drop = int(drop)
    if (new_profile and regs.open) or timeout:
        out.close = 1
        out.incomplete = int(regs.last_column != LAST_COLUMN)
        out.order_err = int(regs.order_flag or drop)
    out.open = int(new_profile)

    # Update the open profile
    if new_profile:
        regs.open = 1
        regs.last_column = 0
        regs.idle = 0
        regs.order_flag = 0
    elif accept:
        regs.last_column = column
        regs.idle = 0
    elif timeout:
        regs.open = 0
    else:
        if regs.open:
            regs.idle += 1
        if drop and regs.open:
            regs.order_flag = 1

    # Capture the pins
    regs.credit = credit
    regs.initial_ready = 1
    regs.port_valid = int(valid)
    regs.port_point = point
    out.credit = regs.credit
    regs.outputs = out


def simulate(points_with_cycles, run=True, resets=(), cycles=None):
    """Return one Outputs per clock edge, as sampled at that edge.

    Edge 0 is the first edge at which a point can be captured after the initial reset. A point
    (edge, column, row, intensity) is captured at that edge. run is a bool or a function of the
    edge, and each reset is an inclusive (first, last) range of edges held in reset.
    """
    points = {edge: (column, row, intensity) for edge, column, row, intensity in points_with_cycles}
    if cycles is None:
        cycles = max(list(points) + [0]) + CLOSE_CYCLES + 16
    run_at = run if callable(run) else (lambda edge: run)
    in_reset = set()
    for first, last in resets:
        in_reset.update(range(first, last + 1))

    regs = Registers()
    trace = []
    for edge in range(cycles):
        if edge in in_reset:
            regs.reset()
            trace.append(Outputs())
            continue
        trace.append(regs.outputs)
        point = points.get(edge)
        step(regs, point is not None, point if point is not None else (0, 0, 0), run_at(edge))
    return trace


def receive(points_with_cycles, run=True, resets=(), cycles=None):
    """Return the profiles, credit edges and drop edges of a point stream.

    Each profile is a dict with its accepted points (column, row, intensity), the edges at which
    pt_open and pt_close are seen, and its incomplete and order_err flags. Output edges are two
    after the capture edge.
    """
    trace = simulate(points_with_cycles, run, resets, cycles)
    profiles = []
    current = None
    credits = []
    drops = []
    for edge, out in enumerate(trace):
        if out.credit:
            credits.append(edge)
        if out.order_drop:
            drops.append(edge)
        if out.close and current is not None:
            current["close_cycle"] = edge
            current["incomplete"] = out.incomplete
            current["order_err"] = out.order_err
            profiles.append(current)
            current = None
        if out.open:
            current = {"points": [], "open_cycle": edge, "close_cycle": None,
                       "incomplete": None, "order_err": None}
        if out.valid and current is not None:
            current["points"].append(out.point)
    if current is not None:
        profiles.append(current)
    return {"profiles": profiles, "credits": credits, "drops": drops}
