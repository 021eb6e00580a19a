from ieu_model import LANES, is_branch, partner_a, partner_b

SOURCES = 10
TAG_BITS = 8


def comparator_lanes(lane):
    """Producer lanes in comparator order: own, partner A, partner B, then the five others ascending."""
    near = [lane, partner_a(lane), partner_b(lane)]
    return near + [other for other in range(LANES) if other not in near]


class QueueMonitor:
    """Follows the queue entry of every op and records what a run reaches there.

    The lane is taken to fill its lowest free entry, as the register-transfer level does. Only the stimulus and
    the coverage figures use this, and no expected output depends on it.
    """

    def __init__(self, depth):
        self.depth = depth
        self.slots = [{} for _ in range(LANES)]
        self.arrival = [[None] * depth for _ in range(LANES)]
        self.count = 0
        self.wakes = set()
        self.pairs = set()
        self.held = set()
        self.branches = set()
        self.older = [[0] * depth for _ in range(LANES)]
        self.turned = [[0] * depth for _ in range(LANES)]
        self.turns = set()
        self.late = set()

    def index(self, lane, entry):
        return self.slots[lane].get(entry)

    def step(self, env, cycle, inputs, outputs):
        loads = {}
        if cycle >= 2:
            for port, wake in enumerate(env.records[cycle - 2][0].ld_wake):
                if wake is not None:
                    loads[wake[0]] = port
        for lane in range(LANES):
            slots = self.slots[lane]
            queue = env.cluster.queue[lane]
            current = set(queue)
            left = [entry for entry in slots if entry not in current]
            old = [entry for entry in queue if entry in slots]
            written = [entry for entry in queue if entry not in slots]
            if inputs.rst_n:
                self.observe(cycle, lane, old, left, loads)
            for entry in written:
                used = set(slots.values())
                index = next(index for index in range(self.depth) if index not in used)
                slots[entry] = index
                entry.slot = index
                self.record_write(lane, index)
            for entry in left:
                del slots[entry]

    def observe(self, cycle, lane, old, left, loads):
        slots = self.slots[lane]
        arrival = self.arrival[lane]
        selected = [entry for entry in left if entry.select == cycle]
        eligible = [entry for entry in old if entry.eligible()] + selected
        eligible.sort(key=lambda entry: arrival[slots[entry]])
        if selected:
            chosen = slots[selected[0]]
            if eligible[0] is not selected[0]:
                raise AssertionError("cycle %d: lane %d selected entry %d over an older one" % (cycle, lane, chosen))
            if is_branch(selected[0].op.opcode):
                self.branches.add((lane, chosen))
            # an operand taken from the late bypass: woken by a near tag in the cycle before its selection, or by a
            # far tag or a load announcement in the cycle of its selection
            for operand, path in enumerate(selected[0].paths):
                if path == "bypass":
                    near = selected[0].sources[operand].kind in ("own", "a", "b")
                    self.late.add((lane, chosen, operand, "near" if near else "far"))
            if len(eligible) > 1:
                self.pairs.add((lane, chosen, slots[eligible[1]]))
            for entry in old:
                index = slots[entry]
                if not entry.eligible() and arrival[index] < arrival[chosen]:
                    self.held.add((lane, index, chosen))

        mask = 0
        for entry in eligible:
            mask |= 1 << slots[entry]
        younger = mask
        for entry in eligible:
            index = slots[entry]
            younger &= ~(1 << index)
            self.older[lane][index] |= younger
            hits = self.turned[lane][index] & mask
            if hits:
                self.turned[lane][index] &= ~hits
                for other in range(self.depth):
                    if hits >> other & 1:
                        self.turns.add((lane, index, other))

        for entry in old + left:
            for operand, source in enumerate(entry.sources):
                if source.hit != cycle or not source.used:
                    continue
                if source.kind == "load":
                    number = 8 + loads[source.tag]
                else:
                    number = comparator_lanes(lane).index(source.lane)
                for bit in range(TAG_BITS):
                    self.wakes.add((lane, slots[entry], operand, number, bit, source.tag >> bit & 1))

    def record_write(self, lane, index):
        # a write that makes its entry the younger of a pair turns that pair's age bit, which must then be
        # seen by both entries together before the other entry is written again
        self.count += 1
        arrival = self.arrival[lane]
        for other in range(self.depth):
            if other == index or arrival[other] is None:
                continue
            if arrival[index] is not None and arrival[index] < arrival[other]:
                self.turned[lane][index] |= 1 << other
            self.turned[lane][other] &= ~(1 << index)
        arrival[index] = self.count

    # figures, as (reached, total)

    def wake_figure(self, lanes=range(LANES)):
        reached = sum(1 for item in self.wakes if item[0] in lanes)
        return reached, len(lanes) * self.depth * 2 * SOURCES * TAG_BITS * 2

    def wake_missing(self, lanes=range(LANES)):
        missing = []
        for lane in lanes:
            for entry in range(self.depth):
                for operand in (0, 1):
                    for source in range(SOURCES):
                        for bit in range(TAG_BITS):
                            for value in (0, 1):
                                if (lane, entry, operand, source, bit, value) not in self.wakes:
                                    missing.append((lane, entry, operand, source, bit, value))
        return missing

    def ordered_total(self, lanes):
        return len(lanes) * self.depth * (self.depth - 1)

    def pair_figure(self, lanes=range(LANES)):
        return sum(1 for item in self.pairs if item[0] in lanes), self.ordered_total(lanes)

    def together_figure(self, lanes=range(LANES)):
        reached = sum(bin(self.older[lane][index]).count("1") for lane in lanes for index in range(self.depth))
        return reached, self.ordered_total(lanes)

    def turn_figure(self, lanes=range(LANES)):
        return sum(1 for item in self.turns if item[0] in lanes), self.ordered_total(lanes)

    def late_missing(self, kinds=("near", "far"), lanes=range(LANES)):
        return [(lane, entry, operand, kind) for lane in lanes for entry in range(self.depth) for operand in (0, 1)
                for kind in kinds if (lane, entry, operand, kind) not in self.late]

    def late_figure(self, lanes=range(LANES)):
        reached = sum(1 for item in self.late if item[0] in lanes)
        return reached, len(lanes) * self.depth * 2 * 2

    def branch_figure(self, lanes=range(LANES)):
        return sum(1 for item in self.branches if item[0] in lanes), len(lanes) * self.depth


def percent(figure):
    reached, total = figure
    return 100.0 * reached / total if total else 100.0
