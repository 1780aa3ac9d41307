# ============================================================================
# release.py : frame admission, release order and muting on a tick timeline
# ============================================================================

# Times are local ticks of 1/16.384 MHz counted from the pps that starts
# the case. The rules follow the project's interface document (admission in
# section 4.3, release in section 5.1). Coding is taken as instantaneous, so
# a case must space its releases wider than the encoder's frame time.

FRAME_TICKS = 393_216
HORIZON_TICKS = 3_145_728
COUNT_MODULUS = 5000
SLOTS = 8


class Arrival:
    """A frame that reaches admission at tick with its timestamp in ticks."""

    def __init__(self, tick, count, stamp, label):
        self.tick = tick
        self.count = count
        self.stamp = stamp
        self.label = label


def release_timeline(arrivals, net_delay, delay_changes=(), end_tick=None):
    """Return (events, drops).

    events lists (tick, count, arrival or None for a muted frame) in output
    order. drops lists (tick, counter, arrival).
    """
    pending = sorted(arrivals, key=lambda arrival: arrival.tick)
    changes = sorted(delay_changes)
    buffered = []
    events = []
    drops = []
    last_count = None
    last_time = None

    def release_time(arrival):
        return arrival.stamp + net_delay

    def following(arrival):
        return last_count is not None and arrival.count == (last_count + 1) % COUNT_MODULUS

    # The following count goes first, else the earliest release time
    def next_frame():
        if not buffered:
            return None
        for arrival in buffered:
            if following(arrival):
                return arrival
        return min(buffered, key=release_time)

    # A frame that restarts the count must be due by the muting deadline
    def releasable(arrival, now):
        if arrival is None or release_time(arrival) > now:
            return False
        return last_count is None or following(arrival) or release_time(arrival) <= last_time + FRAME_TICKS

    while True:
        candidate = next_frame()
        times = []
        if pending:
            times.append(pending[0].tick)
        if changes:
            times.append(changes[0][0])
        if candidate is not None:
            times.append(release_time(candidate))
        if last_count is not None and (candidate is None or not following(candidate)):
            times.append(last_time + FRAME_TICKS)
        times += [release_time(arrival) for arrival in buffered if arrival is not candidate]
        if not times or (end_tick is None and not pending and not buffered and not changes):
            break
        now = min(times)
        if end_tick is not None and now > end_tick:
            break

        # Register writes
        while changes and changes[0][0] <= now:
            net_delay = changes.pop(0)[1]

        # Admission
        while pending and pending[0].tick <= now:
            arrival = pending.pop(0)
            release = release_time(arrival)
            if len(buffered) >= SLOTS:
                drops.append((now, "FRAME_NO_SLOT", arrival))
            elif any(b.count == arrival.count and b.stamp == arrival.stamp for b in buffered):
                drops.append((now, "FRAME_DUPLICATE", arrival))
            elif release <= now:
                drops.append((now, "FRAME_LATE", arrival))
            elif release - now > HORIZON_TICKS:
                drops.append((now, "FRAME_FAR", arrival))
            else:
                buffered.append(arrival)

        # Release or mute
        while True:
            candidate = next_frame()
            if releasable(candidate, now):
                buffered.remove(candidate)
                last_count = candidate.count
                last_time = release_time(candidate)
                events.append((now, candidate.count, candidate))
            elif last_count is not None and last_time + FRAME_TICKS <= now and \
                    (candidate is None or not following(candidate)):
                last_count = (last_count + 1) % COUNT_MODULUS
                last_time += FRAME_TICKS
                events.append((last_time, last_count, None))
            else:
                break

        # Stale frames
        candidate = next_frame()
        for arrival in list(buffered):
            if arrival is not candidate and release_time(arrival) <= now:
                buffered.remove(arrival)
                drops.append((now, "FRAMES_STALE", arrival))
    return events, drops
