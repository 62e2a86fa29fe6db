"""Wear stream output, cycle by cycle as rpe_wear_tx."""

RECORD_WORDS = 259

# Cycles from the refiner's handover of a record's last word to record_sent with wear_ready
# high: one in the output register, one in record_sent itself.
SENT_DELAY = 2


def takes(last_handover, stalls=None):
    """Cycles in which the east port takes each word of one record.

    With rec_ready high the refiner hands word k over in cycle last_handover - 258 + k. A word it
    cannot hand over is offered from then on, and the next word follows it in the cycle after it
    is taken. stalls maps a word to the cycles for which wear_ready is held low while that word
    waits in the output register. Cycles are counted as last_handover is, and record_sent is high
    in the cycle after the last take.
    """
    remaining = dict(stalls or {})
    first = last_handover - (RECORD_WORDS - 1)
    output = None
    skid = None
    offered = 0
    result = []
    cycle = first
    while len(result) < RECORD_WORDS:
        rec_valid = offered < RECORD_WORDS and cycle >= first + offered
        accept = rec_valid and skid is None

        # Hold wear_ready low while the waiting word has stall cycles left
        wear_ready = output is None or remaining.get(output, 0) == 0
        if not wear_ready:
            remaining[output] -= 1
        if output is not None and wear_ready:
            result.append(cycle)

        # Load the output and skid registers
        if wear_ready:
            if skid is not None:
                output = skid
            else:
                output = offered if accept else None
            skid = None
        elif accept:
            skid = offered
        if accept:
            offered += 1
        cycle += 1
    return result


def last_take(last_handover, stalls=None):
    """Cycle in which the port takes the record's last word."""
    return takes(last_handover, stalls)[-1]
