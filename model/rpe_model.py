"""Sylph-RPE engine model."""

from dataclasses import dataclass, field

from model import buffer_ctrl, cal_mapper, corr_search, gn_refiner, resampler, stripe_rx

TARGETS = 256
SIGNATURE_LEN = 512
RECORD_TAG = 0b10
SEQUENCE_MODULO = 64

LATENCY_LIMIT = 4750
SEARCH_PERIOD = 2250
REFINE_LIMIT = 2048
OUTPUT_MARGIN = 16

# The receiver's markers and points follow the capture at the pins by two cycles. Profiles keep the
# capture cycles, and the buffer rotation gets the receiver's own.
RECEIVER_DELAY = 2

FLAG_INCOMPLETE = 0
FLAG_OVERRUN = 1
FLAG_ORDER = 2
FLAG_FEW_POINTS = 3


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack16(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


# Settings and tables

@dataclass
class Settings:
    threshold: int = 16
    spacing: int = 48
    n_min: int = 16
    nominal_ty: int = 0
    nominal_tz: int = 0
    search_base: int = 0
    pivot_min: int = 16
    dist_origin_y: int = 0
    dist_origin_z: int = 0

    def register_words(self):
        return {
            "THRESHOLD": self.threshold & 0xFF,
            "SPACING": self.spacing & 0xFFFF,
            "N_MIN": self.n_min & 0x1FF,
            "NOMINAL": pack16(self.nominal_ty, self.nominal_tz),
            "SEARCH_BASE": self.search_base & 0x1FF,
            "PIVOT_MIN": self.pivot_min & 0xFFFF,
            "DIST_ORIGIN": pack16(self.dist_origin_y, self.dist_origin_z),
        }


@dataclass
class Tables:
    calibration: list
    signature: list
    distance: list

    def calibration_words(self):
        return [pack16(y, z) for row in self.calibration for y, z in row]

    def signature_words(self):
        return [pack16(angle, (curvature & 0xFF) << 8) for angle, curvature in self.signature]

    def distance_words(self):
        return [pack16(d, ((gy & 0xFF) << 8) | (gz & 0xFF))
                for row in self.distance for d, gy, gz in row]


# Wear record words

def header_word(sequence, flags, n_valid, o_star):
    return ((RECORD_TAG << 30) | ((sequence & 0x3F) << 24) | ((flags & 0x3F) << 18)
            | ((n_valid & 0x1FF) << 9) | (o_star & 0x1FF))


def point_word(k, o_star, valid, distance):
    arc_index = (o_star + k) % SIGNATURE_LEN
    if not valid:
        return arc_index << 23
    return (arc_index << 23) | (1 << 22) | (distance & 0xFFFF)


def record_words(sequence, flags, n_valid, o_star, distances, valid, ty, tz, theta):
    words = [header_word(sequence, flags, n_valid, o_star)]
    words.extend(point_word(k, o_star, valid[k], distances[k]) for k in range(TARGETS))
    words.append(pack16(ty, tz))
    words.append(pack16(theta, sum(1 for k in range(TARGETS) if valid[k])))
    return words


# Results

@dataclass
class Record:
    sequence: int
    words: list
    last_point_cycle: int
    deadline: int
    last_take: int
    o_star: int
    theta: int
    ty: int
    tz: int
    flags: int
    n_valid: int
    targets: list


@dataclass
class Result:
    records: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)
    profiles: list = field(default_factory=list)


# Receiver

def receive(points):
    """Opened profiles, each with its accepted points and their capture cycles."""
    trace = stripe_rx.simulate(points)
    profiles = []
    counters = {"PROFILES": 0, "ORDER_ERR": 0, "INCOMPLETE": 0}
    current = None
    for edge, out in enumerate(trace):
        cycle = edge - RECEIVER_DELAY
        if out.order_drop:
            counters["ORDER_ERR"] += 1
        if out.close and current is not None:
            current["close_cycle"] = cycle
            current["incomplete"] = out.incomplete
            current["order_err"] = out.order_err
            counters["INCOMPLETE"] += out.incomplete
            current = None
        if out.open:
            current = {"sequence": counters["PROFILES"] % SEQUENCE_MODULO, "points": [],
                       "cycles": [], "open_cycle": cycle, "close_cycle": None, "incomplete": 0,
                       "order_err": 0}
            counters["PROFILES"] += 1
            profiles.append(current)
        if out.valid and current is not None:
            current["points"].append(out.point)
            current["cycles"].append(cycle)
    return profiles, counters


# Buffer rotation

def schedule(profiles, handover_cycles, lanes, n_min):
    markers = []
    for profile in profiles:
        close = profile["close_cycle"]
        markers.append({"open_cycle": profile["open_cycle"] + RECEIVER_DELAY,
                        "close_cycle": None if close is None else close + RECEIVER_DELAY})
    search_cycles = corr_search.done_cycle(TARGETS, n_min, lanes)
    return buffer_ctrl.schedule(markers, search_cycles=search_cycles,
                                handover_cycles=handover_cycles)


# Fill

def fill(profile, tables, settings):
    mapped = []
    for column, row, intensity in profile["points"]:
        y, z = cal_mapper.map_point(tables.calibration, column, row)
        mapped.append((y, z, intensity >= settings.threshold))

    # Points and close keep their spacing through the mapper, so capture cycles serve
    result = resampler.resample(mapped, settings.spacing, profile["cycles"], profile["close_cycle"])
    padding = TARGETS - result["n_valid"]
    return {
        "points": list(result["points"]) + [(0, 0)] * padding,
        "angle_curv": list(result["angle_curv"]) + [(0, 0)] * padding,
        "n_valid": result["n_valid"],
        "overrun": result["overrun"],
    }


# Search and refine

def search(buffer, tables, settings, lanes):
    return corr_search.search(buffer["angle_curv"], buffer["n_valid"], tables.signature,
                              settings.search_base, settings.n_min, lanes)


def refine_record(profile, buffer, found, tables, settings):
    o_star, theta0, few_points = found
    flags = ((profile["incomplete"] << FLAG_INCOMPLETE) | (buffer["overrun"] << FLAG_OVERRUN)
             | (profile["order_err"] << FLAG_ORDER) | (few_points << FLAG_FEW_POINTS))
    registers = {
        "nominal_ty": settings.nominal_ty,
        "nominal_tz": settings.nominal_tz,
        "pivot_min": settings.pivot_min,
        "dist_origin_y": settings.dist_origin_y,
        "dist_origin_z": settings.dist_origin_z,
    }
    fit = gn_refiner.refine(buffer["points"], buffer["n_valid"], o_star, theta0,
                            profile["sequence"], flags, registers, tables.distance)

    # Build the record from the fit and hold the refiner's own framing to it
    words = record_words(profile["sequence"], fit["flags"], buffer["n_valid"], o_star,
                         fit["distances"], fit["valid"], fit["ty"], fit["tz"], fit["theta"])
    if words != fit["words"]:
        raise AssertionError("refiner record framing differs for profile %d" % profile["sequence"])
    return fit, words


# Engine

def run(points, tables, settings, lanes=8):
    """Records of a stream of (capture cycle, column, row, intensity) after a core reset."""
    profiles, counters = receive(points)

    # Fill and search every closed profile first, because the refine time depends on the search
    for profile in profiles:
        profile["buffer"] = None
        profile["found"] = None
        if profile["close_cycle"] is not None:
            profile["buffer"] = fill(profile, tables, settings)
            profile["found"] = search(profile["buffer"], tables, settings, lanes)
    handovers = [gn_refiner.last_word_edge(p["found"][2] if p["found"] else 0) for p in profiles]
    slots = schedule(profiles, handovers, lanes, settings.n_min)

    result = Result(profiles=profiles)
    counters.update({"RECORDS": 0, "DROPPED": 0, "OVERRUN": 0})
    for profile, slot in zip(profiles, slots):
        profile["slot"] = slot
        buffer = profile["buffer"]
        if slot["buffer"] is None:
            counters["DROPPED"] += 1
            continue
        if buffer is None:
            continue
        counters["OVERRUN"] += buffer["overrun"]
        if slot["dropped"]:
            counters["DROPPED"] += 1
            continue

        fit, words = refine_record(profile, buffer, profile["found"], tables, settings)

        # Hold a profile that waited for the search to the rotation's own bound
        last_point = profile["cycles"][-1]
        deadline = max(last_point + LATENCY_LIMIT,
                       slot["search_start"] + SEARCH_PERIOD + REFINE_LIMIT + OUTPUT_MARGIN)
        result.records.append(Record(
            sequence=profile["sequence"], words=words, last_point_cycle=last_point,
            deadline=deadline, last_take=slot["last_take"], o_star=profile["found"][0],
            theta=fit["theta"], ty=fit["ty"], tz=fit["tz"], flags=fit["flags"],
            n_valid=buffer["n_valid"], targets=buffer["points"][:buffer["n_valid"]]))
        counters["RECORDS"] += 1
    result.counters = counters
    return result
