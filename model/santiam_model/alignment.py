from .lane import Framer, LANES, LOCKED

# delays in lane words, rounded up from the crossing latencies
LOCK_VIEW_DELAY = 2
HEAD_DELAY = 3
REALIGN_DELAY = 2

# 32 core cycles for all eight superframe starts
WINDOW_WORDS = 16


def predict(lanes, start, skews, offsets):
    """Run eight framers and the fill on the bus words of every lane.

    A locked lane is held with its superframe start at the head for at most
    the window, while the other lanes lock and reach theirs. Returns the
    framers' events, the realign request times, and the transmit word of
    the first superframe start that all lanes share (a tuple of the lanes'
    words where they align on different ones, None if they never align).
    """
    framers = [Framer() for _ in range(LANES)]
    locked_since = [None] * LANES
    arrivals = [{} for _ in range(LANES)]
    held = [None] * LANES
    dropped = [True] * LANES
    requests = []
    pending_request = None
    aligned = None

    for w in range(len(lanes[0])):
        if pending_request == w:
            for framer in framers:
                framer.request_realign()
            pending_request = None

        # framers and superframe starts reaching the heads
        for lane in range(LANES):
            framer = framers[lane]
            marker = framer.step(w, lanes[lane][w])
            if framer.state == LOCKED:
                if locked_since[lane] is None:
                    locked_since[lane] = w
            else:
                locked_since[lane] = None
                dropped[lane] = True
                held[lane] = None
            if marker:
                complete = w + (1 if framer.offset else 0)
                arrivals[lane][complete + HEAD_DELAY] = w - 1 - skews[lane] + start + 1

        if aligned is not None or pending_request is not None:
            continue

        # hold each lane in the core's view at its superframe start
        view = [since is not None and w >= since + LOCK_VIEW_DELAY for since in locked_since]
        for lane in range(LANES):
            if view[lane] and held[lane] is None and w in arrivals[lane]:
                held[lane] = (w, arrivals[lane][w])
        everyone = all(view) and all(dropped)
        if everyone and None not in held:
            words = {item[1] for item in held}
            aligned = words.pop() if len(words) == 1 else tuple(sorted(words))
            continue

        # window expiry
        for lane in range(LANES):
            if held[lane] is None or w < held[lane][0] + WINDOW_WORDS:
                continue
            if not everyone:
                held[lane] = None
                continue
            requests.append(w)
            pending_request = w + REALIGN_DELAY
            dropped = [False] * LANES
            held = [None] * LANES
            break

    return {
        "events": [framer.events for framer in framers],
        "requests": requests,
        "aligned": aligned,
    }
