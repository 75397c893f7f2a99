# ----------------------------------------------------------------------------
# trunk_windows.py
# Pin windows of the clock trunk below the trunk layers
# ----------------------------------------------------------------------------

# A window reaches the pin-access length along x and y around its pin, or
# the given margin past the pin where the pin is longer. In the second round,
# where two windows would meet, each is cut back at the middle between the
# two pins, on the axis where they lie further apart, with a gap between the
# cuts, so that no wire below the trunk layers can pass from one pin's window
# into another's and run longer than the pin-access length. A window keeps
# its pin. (Run 15's trial of cut windows for every trunk net at once kept
# 429 nets against 490, since the router then lacked room: the second round
# cuts only the windows of the nets that the first round left.) Two pins of
# one cell are not cut apart: their gap (0.07 to 0.24 um) would leave no M4
# or M5 room on that side, since metal keeps 0.072 um from a wide
# obstruction, and run 18's second round lost such nets at the window edge.
def pin_windows(boxes, access, least, gap, owners=None):
    full = []
    for box in boxes:
        x_bloat = max(least, (access - box.dx()) // 2)
        y_bloat = max(least, (access - box.dy()) // 2)
        full.append((box.xMin() - x_bloat, box.yMin() - y_bloat, box.xMax() + x_bloat, box.yMax() + y_bloat))
    if gap is None:
        return full
    size = 2 * access
    buckets = {}
    for index, window in enumerate(full):
        for x in range(window[0] // size, window[2] // size + 1):
            for y in range(window[1] // size, window[3] // size + 1):
                buckets.setdefault((x, y), []).append(index)
    cut = []
    for index, window in enumerate(full):
        x1, y1, x2, y2 = window
        pin = boxes[index]
        others = set()
        for x in range(window[0] // size, window[2] // size + 1):
            for y in range(window[1] // size, window[3] // size + 1):
                others.update(buckets.get((x, y), []))
        others.discard(index)
        for other in others:
            if owners is not None and owners[other] == owners[index]:
                continue
            o = full[other]
            if o[0] >= window[2] or o[2] <= window[0] or o[1] >= window[3] or o[3] <= window[1]:
                continue
            near = boxes[other]
            apart_x = max(near.xMin() - pin.xMax(), pin.xMin() - near.xMax())
            apart_y = max(near.yMin() - pin.yMax(), pin.yMin() - near.yMax())
            if apart_x >= apart_y:
                if pin.xMax() <= near.xMin():
                    x2 = min(x2, (pin.xMax() + near.xMin() - gap) // 2)
                else:
                    x1 = max(x1, (near.xMax() + pin.xMin() + gap) // 2)
            else:
                if pin.yMax() <= near.yMin():
                    y2 = min(y2, (pin.yMax() + near.yMin() - gap) // 2)
                else:
                    y1 = max(y1, (near.yMax() + pin.yMin() + gap) // 2)
        cut.append((min(x1, pin.xMin()), min(y1, pin.yMin()), max(x2, pin.xMax()), max(y2, pin.yMax())))
    return cut
