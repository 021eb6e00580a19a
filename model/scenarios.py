from coverage import QueueMonitor, comparator_lanes, percent
from environment import Environment
from ieu_model import (ALU_FUNCTIONS, BRANCH_CONDITIONS, DATA_MASK, LANES, LOAD_IMMEDIATE, LOAD_PORTS,
                       WORD_FUNCTIONS, ModelError, alu_opcode, branch_opcode, branch_taken, is_branch, partner_a,
                       partner_b, rob_older, writes_destination)

CORNERS = [0, 1, DATA_MASK, 1 << 63, (1 << 63) - 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x00000001_00000000]
SHIFTED = [0x80000000_00000001, DATA_MASK, 0x01234567_89ABCDEF, 0x80000000, 1]
AMOUNTS = [0, 1, 31, 32, 33, 63, 64, 95, DATA_MASK]
IMMEDIATES = [0, 1, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 31, 32, 63, 0x00012345]
REGISTER_FUNCTIONS = tuple(range(10))
FILL_DELAYS = (0, 2, -1, 4, 1, -3, 3, -2)


def near(producer, consumer):
    return producer in (consumer, partner_a(consumer), partner_b(consumer))


def new_env(name, seed, iq_depth, registers=112, front_end_latency=None):
    env = Environment(name, seed, iq_depth, front_end_latency)
    env.initial_registers({number: env.random.getrandbits(64) for number in range(registers)})
    env.reset(5)
    return env


def settle(env, limit=200):
    """Tick until no op waits or runs in the cluster."""
    env.run_until(lambda: not env.cluster.busy() and not env.load_queue and not env.front_end, limit)


def settle_queues(env, limit=200):
    cluster = env.cluster
    env.run_until(lambda: not any(cluster.slot) and not any(cluster.lane_input) and not any(cluster.queue)
                  and not env.load_queue, limit)


def selected(op):
    return op.entry is not None and op.entry.select is not None


def wait_slot(env, lane, limit=100):
    env.run_until(lambda: env.can_dispatch(lane), limit)


def ready_tag(env):
    choices = env.ready_tags()
    return choices[env.random.randrange(len(choices))]


def random_alu_opcode(rng):
    pick = rng.random()
    if pick < 0.6:
        function = rng.randrange(10)
        return alu_opcode(function, False, function in WORD_FUNCTIONS and rng.random() < 0.3)
    if pick < 0.97:
        function = rng.randrange(10)
        return alu_opcode(function, True, function in WORD_FUNCTIONS and rng.random() < 0.3)
    return alu_opcode(LOAD_IMMEDIATE, rng.random() < 0.5)


class Traffic:
    """Random ops on every lane; safe dependencies keep every op selectable three cycles after dispatch."""

    def __init__(self, env, rate=1.0, dependency=0.3, branch=0.1, mispredict=0.0, loads=0.0, safe=True,
                 lanes=range(LANES), load_delay=(2, 5)):
        self.env = env
        self.rate = rate
        self.dependency = dependency
        self.branch = branch
        self.mispredict = mispredict
        self.loads = loads
        self.safe = safe
        self.lanes = list(lanes)
        self.load_delay = load_delay
        self.producers = []
        self.pending_loads = []

    def alive(self, item):
        tag = self.env.tags[item.dst_tag if hasattr(item, "dst_tag") else item.tag]
        return not item.killed and tag.live and tag.order == item.order

    def pick(self, lane):
        env = self.env
        rng = env.random
        if rng.random() >= self.dependency:
            return None
        cycle = env.cycle
        candidates = []
        for producer in self.producers:
            if not self.alive(producer):
                continue
            if self.safe and cycle - producer.cycle < (2 if near(producer.lane, lane) else 3):
                continue
            candidates.append(producer.dst_tag)
        for load in self.pending_loads:
            if not self.alive(load):
                continue
            if self.safe and (load.announced is None or load.announced > cycle):
                continue
            candidates.append(load.tag)
        if not candidates:
            return None
        return candidates[rng.randrange(len(candidates))]

    def issue_op(self, lane):
        env = self.env
        rng = env.random
        if rng.random() < self.branch:
            opcode = branch_opcode(rng.choice(BRANCH_CONDITIONS), False)
            predict = "wrong" if rng.random() < self.mispredict else "right"
        else:
            opcode = random_alu_opcode(rng)
            predict = None
        sources = (self.pick(lane), self.pick(lane))
        if writes_destination(opcode) and not env.tag_available():
            return None
        op = env.op(lane, opcode, sources, predict=predict)
        if op.dst_valid:
            op.order = env.tags[op.dst_tag].order
            self.producers.append(op)
        return op

    def add_load(self):
        env = self.env
        if not env.tag_available():
            return
        load = env.load()
        load.order = env.tags[load.tag].order
        env.schedule_load(load, env.cycle + env.random.randint(*self.load_delay))
        self.pending_loads.append(load)

    def cycle(self, dispatch=True):
        env = self.env
        rng = env.random
        cycle = env.cycle
        self.producers = [op for op in self.producers if cycle - op.cycle < 12 and not op.killed]
        self.pending_loads = [load for load in self.pending_loads
                              if not load.killed and (load.announced is None or cycle - load.announced < 8)]
        if dispatch and not env.flushing and not env.in_reset:
            for _ in range(2):
                if rng.random() < self.loads / 2 and env.rob_free() > 8:
                    self.add_load()
            lanes = list(self.lanes)
            rng.shuffle(lanes)
            for lane in lanes:
                if rng.random() < self.rate and env.can_dispatch(lane):
                    self.issue_op(lane)
        env.tick()

    def run(self, cycles, dispatch=True):
        for _ in range(cycles):
            self.cycle(dispatch)


def check_window(env, start, end, minimum):
    count = 0
    for cycle in range(start, end):
        count += len([lane for lane in env.records[cycle][1].cmp if env.records[cycle][1].cared("cmp", lane)])
    rate = count / (end - start)
    if rate * 1000 < minimum:
        raise ModelError("%s: %.3f completions per cycle in %d..%d" % (env.name, rate, start, end))
    env.windows.append((start, end, minimum))
    return rate


# 1 workload

def workload(seed, iq_depth):
    env = new_env("workload", seed, iq_depth)
    env.figures = True
    traffic = Traffic(env, rate=1.0, dependency=0.35, branch=0.1, loads=1.2, safe=True)
    start = env.cycle
    traffic.run(1000)
    end = env.cycle
    env.drain()
    check_window(env, start + 9 + 16, end + 9, 8000)
    return env


# 2 chains

def chain_case(env, producer_lane, consumer_lane, kind, delay, operand):
    """Producer woken by a load, consumer waiting on it; a second load arrives delay cycles after its value."""
    settle_queues(env)
    first = env.load()
    second = env.load()
    producer = None
    if kind != "load":
        wait_slot(env, producer_lane)
        producer = env.op(producer_lane, alu_opcode(0), (first.tag, ready_tag(env)))
    wait_slot(env, consumer_lane)
    value = first.tag if kind == "load" else producer.dst_tag
    sources = [None, None]
    sources[operand] = value
    sources[1 - operand] = second.tag
    consumer = env.op(consumer_lane, alu_opcode(env.random.choice([0, 1, 5, 8, 9])), tuple(sources))
    env.run(2)
    announce = env.cycle
    env.announce(first, 0)
    if kind == "load":
        visible = announce + 2
    else:
        select = announce + 2
        visible = select + (2 if near(producer_lane, consumer_lane) else 3)
    second_announce = visible + delay - 2
    env.run(second_announce - env.cycle)
    env.announce(second, 1)
    env.run_until(lambda: selected(consumer), 20)
    expected = max(visible, visible + delay)
    if producer is not None and producer.entry.select != announce + 2:
        raise ModelError("chains: producer selected in %d, expected %d" % (producer.entry.select, announce + 2))
    if consumer.entry.select != expected:
        raise ModelError("chains: %s consumer selected in %d, expected %d" % (kind, consumer.entry.select, expected))
    return consumer


def long_chain(env, lanes, operand_pattern):
    settle(env)
    head = env.load()
    previous = head.tag
    chain = []
    for index, lane in enumerate(lanes):
        wait_slot(env, lane)
        sources = [ready_tag(env), ready_tag(env)]
        sources[operand_pattern[index % len(operand_pattern)]] = previous
        op = env.op(lane, alu_opcode(env.random.choice([0, 1, 2, 5, 6, 8])), tuple(sources))
        previous = op.dst_tag
        chain.append(op)
    env.run(2)
    announce = env.cycle
    env.announce(head, 0)
    env.run_until(lambda: selected(chain[-1]), 200)
    expected = announce + 2
    for index, op in enumerate(chain):
        if index:
            expected += 2 if near(chain[index - 1].lane, op.lane) else 3
        if op.entry.select != expected:
            raise ModelError("chains: link %d in lane %d selected in %d, expected %d"
                             % (index, op.lane, op.entry.select, expected))


def fan_out(env, producer_lane):
    settle(env)
    head = env.load()
    wait_slot(env, producer_lane)
    producer = env.op(producer_lane, alu_opcode(0), (head.tag, ready_tag(env)))
    env.tick()
    consumers = []
    for lane in range(LANES):
        sources = (producer.dst_tag, producer.dst_tag) if lane % 2 else (ready_tag(env), producer.dst_tag)
        consumers.append(env.op(lane, alu_opcode(env.random.choice([0, 3, 4, 9])), sources))
    env.run(2)
    env.announce(head, 1)
    env.run_until(lambda: all(selected(op) for op in consumers), 30)
    for op in consumers:
        expected = producer.entry.select + (2 if near(producer_lane, op.lane) else 3)
        if op.entry.select != expected:
            raise ModelError("chains: fan-out consumer in lane %d selected in %d, expected %d"
                             % (op.lane, op.entry.select, expected))


def chains(seed, iq_depth):
    env = new_env("chains", seed, iq_depth)
    cases = [(0, lane, kind, delay, operand) for lane, kind in ((0, "own"), (1, "a"), (2, "b"), (5, "other"))
             for delay in (-1, 0, 1, 2) for operand in (0, 1)]
    cases += [(3, 3 + delay + 2 * operand, "load", delay, operand) for delay in (0, 1, 2) for operand in (0, 1)]
    cases += [(6, 6, "own", 1, 1), (6, 7, "a", 0, 0), (6, 4, "b", 2, 1), (6, 3, "other", 1, 0)]
    for producer_lane, consumer_lane, kind, delay, operand in cases:
        chain_case(env, producer_lane, consumer_lane, kind, delay, operand)

    long_chain(env, [0, 0, 1, 3, 6, 7, 7, 5, 2, 0, 4, 5, 1, 3, 2, 6, 4, 4, 0, 1], [0, 1, 1, 0])
    long_chain(env, [7, 3, 1, 5, 4, 6, 2, 0, 0, 3, 7, 6, 5, 1, 4, 2], [1, 0])
    fan_out(env, 2)
    fan_out(env, 5)

    traffic = Traffic(env, rate=0.9, dependency=0.7, branch=0.1, loads=0.6, safe=False, load_delay=(2, 6))
    traffic.run(100)
    env.drain()

    seen = set()
    for op in env.ops:
        entry = op.entry
        if entry is None or entry.select is None or op.killed:
            continue
        for index, source in enumerate(entry.sources):
            if source.used:
                kind = source.kind or "early"
                seen.add((kind, entry.paths[index], index))
    required = {(kind, path, index) for index in (0, 1)
                for kind, path in [("own", "direct"), ("a", "direct"), ("b", "direct"), ("own", "bypass"),
                                   ("a", "bypass"), ("b", "bypass"), ("other", "bypass"), ("load", "bypass"),
                                   ("own", "rf"), ("a", "rf"), ("b", "rf"), ("other", "rf"), ("load", "rf"),
                                   ("early", "rf")]}
    missing = required - seen
    if missing:
        raise ModelError("chains: operand paths not covered: %s" % sorted(missing))
    if not any(op.entry and op.entry.last for op in env.ops if not op.killed):
        raise ModelError("chains: cmp_last never set")
    return env


# 3 wakeup_window

def wakeup_window(seed, iq_depth):
    env = new_env("wakeup_window", seed, iq_depth)
    for producer_lane in (0, 5):
        lanes = {"own": producer_lane, "a": partner_a(producer_lane), "b": partner_b(producer_lane),
                 "other": producer_lane ^ 4, "load": producer_lane ^ 5}
        for operand in (0, 1):
            for distance in (-4, -3, -2, -1, 0, 1, 2, 3):
                settle(env)
                start = env.cycle
                load = env.load()
                producer = env.op(producer_lane, alu_opcode(0), (ready_tag(env), ready_tag(env)))
                wake = start + 5
                announce = wake - 1
                consumers = {}
                while env.cycle <= wake + distance or env.cycle <= announce:
                    if env.cycle == announce:
                        env.announce(load, 0)
                    if env.cycle == wake + distance:
                        for kind, lane in lanes.items():
                            value = load.tag if kind == "load" else producer.dst_tag
                            sources = [ready_tag(env), ready_tag(env)]
                            sources[operand] = value
                            consumers[kind] = env.op(lane, alu_opcode(env.random.choice([0, 1, 5, 7, 8])),
                                                     tuple(sources))
                    env.tick()
                env.run_until(lambda: all(selected(op) for op in consumers.values()), 30)
                select = producer.entry.select
                if select != start + 3:
                    raise ModelError("wakeup_window: producer selected in %d" % select)
                visible = {"own": select + 2, "a": select + 2, "b": select + 2, "other": select + 3,
                           "load": announce + 2}
                for kind, op in consumers.items():
                    expected = max(visible[kind], op.cycle + 3)
                    if op.entry.select != expected:
                        raise ModelError("wakeup_window: %s consumer at distance %d selected in %d, expected %d"
                                         % (kind, distance, op.entry.select, expected))
    env.drain()
    return env


# 4 reset

def dispatch_all(env, sources=None):
    ops = []
    for lane in range(LANES):
        if sources and lane in sources:
            ops.append(env.op(lane, alu_opcode(0), sources[lane]))
        else:
            ops.append(env.op(lane, random_alu_opcode(env.random)))
    return ops


def reset(seed, iq_depth):
    env = new_env("reset", seed, iq_depth, front_end_latency=3)
    traffic = Traffic(env, rate=1.0, dependency=0.6, branch=0.15, mispredict=0.2, loads=0.8, safe=False,
                      load_delay=(2, 12))
    env.config(0xFF, 3)
    traffic.run(60)

    # reset in mid-traffic, with junk on every input meanwhile
    env.reset(6, junk=True)
    load = env.load()
    env.announce(load, 0, early=True)
    after = dispatch_all(env, {3: (load.tag, None)})
    env.tick()
    consumer = env.op(3, alu_opcode(1), (load.tag, ready_tag(env)))
    traffic.run(40)
    env.drain()
    if any(op.entry.select != op.cycle + 3 for op in after):
        raise ModelError("reset: ops of the first cycle after reset not selected at once")
    if consumer.entry.select != consumer.cycle + 3:
        raise ModelError("reset: consumer of the load announced after reset selected in %s" % consumer.entry.select)

    # a redirect record from before reset must not hold back one after it
    settle(env)
    head = env.load()
    branch = env.op(1, branch_opcode(0, False), (head.tag, ready_tag(env)), predict="wrong")
    env.run(2)
    env.announce(head, 0)
    env.run_until(lambda: env.redirects and env.redirects[-1][1] == branch.rob, 20)
    env.front_end.clear()
    env.run(2)
    env.reset(4)
    env.next_rob = (branch.rob + 30) % 512
    dispatch_all(env)
    env.tick()
    late = env.op(2, branch_opcode(1, False), (ready_tag(env), ready_tag(env)), predict="wrong")
    env.run_until(lambda: env.redirects[-1][1] == late.rob, 20)
    env.run(4)
    env.drain()

    # minimum-length reset with traffic and owed credits
    traffic.run(45)
    env.reset(4)
    load = env.load()
    env.announce(load, 1, early=True)
    dispatch_all(env)
    env.tick()
    env.op(6, alu_opcode(0), (load.tag, load.tag))
    traffic.run(30)
    env.drain()

    # reset right after a flush and a configuration packet
    traffic.run(20)
    env.run_until(lambda: not env.flushing, 10)
    env.flush(env.rob[len(env.rob) // 2].rob if env.rob else env.next_rob)
    env.tick()
    env.config(0x0F, 5)
    env.tick()
    env.reset(5, junk=True)
    dispatch_all(env)
    traffic.run(25)
    env.drain()
    return env


# 5 flush

def load_flush_case(env, offset):
    """Older and younger load announced together; flush offset cycles later, before the younger data."""
    settle(env)
    older = env.load()
    older_user = env.op(2, alu_opcode(0), (older.tag, ready_tag(env)))
    middle = env.op(3, alu_opcode(5), (ready_tag(env), ready_tag(env)))
    younger = env.load()
    younger_users = [env.op(4, alu_opcode(1), (younger.tag, ready_tag(env))),
                     env.op(6, alu_opcode(8), (ready_tag(env), younger.tag)),
                     env.op(1, alu_opcode(0), (younger.tag, older.tag))]
    env.run(2)
    announce = env.cycle
    if offset >= 0:
        env.announce(older, 0)
        env.announce(younger, 1)
    else:
        env.announce(older, 0)
    env.run(max(offset, 0))
    env.run_until(lambda: not env.flushing, 5)
    flush_cycle = env.cycle
    env.flush(middle.rob)
    env.tick()
    if offset < 0:
        env.announce(younger, 1, killed=True)
    reused = env.op(5, alu_opcode(0), (ready_tag(env), ready_tag(env)), dst_tag=younger.tag)
    reader = env.op(7, alu_opcode(1), (younger.tag, ready_tag(env)))
    env.tick()
    reader_two = env.op(0, alu_opcode(9), (ready_tag(env), younger.tag))
    env.run_until(lambda: selected(reader_two), 30)
    if reader.entry.select != reused.entry.select + 2 or reader_two.entry.select != reused.entry.select + 3:
        raise ModelError("flush: reused tag woken at the wrong time (flush %d, announce %d)"
                         % (flush_cycle, announce))
    if older_user.entry.select is None or older_user.killed:
        raise ModelError("flush: consumer of the older load lost")
    if not all(op.killed for op in younger_users):
        raise ModelError("flush: consumer of the younger load not killed")


def flush_at_index(env):
    """A flush at the ROB index of an op in each stage of every lane. That op lives on and younger ones die."""
    settle(env)
    for lane in range(LANES):
        for offset in range(1, 10):
            wait_slot(env, lane)
            target = env.op(lane, alu_opcode(env.random.choice(REGISTER_FUNCTIONS)))
            younger = [env.op(other, random_alu_opcode(env.random))
                       for other in (partner_a(lane), lane ^ 5) if env.can_dispatch(other)]
            env.tick()
            for _ in range(offset - 1):
                for other in (lane, partner_b(lane)):
                    if env.can_dispatch(other):
                        younger.append(env.op(other, random_alu_opcode(env.random)))
                env.tick()
            env.flush(target.rob)
            env.tick()
            if target.killed or not all(op.killed for op in younger):
                raise ModelError("flush: flush at the index of an op in lane %d killed the wrong ops" % lane)
        settle(env)

        # the op at the flush index waits in the queue and is woken afterwards
        load = env.load()
        target = env.op(lane, alu_opcode(0), (load.tag, ready_tag(env)))
        env.tick()
        younger = [env.op(lane, alu_opcode(1), (load.tag, ready_tag(env))),
                   env.op(partner_a(lane), alu_opcode(5), (target.dst_tag, ready_tag(env)))]
        env.run(3)
        env.flush(target.rob)
        env.tick()
        env.announce(load, lane % LOAD_PORTS, early=True)
        env.run_until(lambda: target.done, 20)
        if not all(op.killed for op in younger):
            raise ModelError("flush: op younger than the flush index survived in lane %d" % lane)
    settle(env)


def near_flush(env, flush_rob, distances, late, shift):
    """Eight ops and two loads at signed distances from the flush index reach the tag repeaters and the dispatch
    compares in F, or in F+1 when late. In F+1 ops on both halves of the port read the tags that survive, or
    the tags of killed items given out again, so that every verdict shows."""
    rng = env.random
    env.run_until(lambda: not env.rob and not env.cluster.busy() and not env.load_queue, 60)
    slots = [("load", 0), ("load", 1)] + [("lane", lane) for lane in range(LANES)]
    robs = {slot: (flush_rob + distance) % 512 for slot, distance in zip(slots, distances)}
    older = distances[0] < 0

    flush_cycle = env.cycle + 5
    env.run(2 if late else 1)
    items = {}
    for slot in sorted(slots, key=lambda slot: (robs[slot] - flush_rob) % 512):
        env.next_rob = robs[slot]
        if slot[0] == "load":
            items[slot] = env.load()
        else:
            items[slot] = env.op(slot[1], alu_opcode(rng.choice(REGISTER_FUNCTIONS)))
    env.run(flush_cycle - env.cycle)
    env.flush(flush_rob)
    if not late:
        for port in range(LOAD_PORTS):
            env.announce(items["load", port], port)
    env.tick()
    if late:
        for port in range(LOAD_PORTS):
            env.announce(items["load", port], port, early=older, killed=not older)

    tags = [items[slot].dst_tag if slot[0] == "lane" else items[slot].tag for slot in slots]
    if older:
        for lane in range(LANES):
            tag = tags[(lane + shift) % 10]
            env.op(lane, alu_opcode(rng.choice(REGISTER_FUNCTIONS)), (tag, ready_tag(env)))
    else:
        # producer lane and reader lanes for three tags given out again
        uses = ((0, (1, 5)), (4, (2, 6)), (3, (7,)))
        for index, (producer, _) in enumerate(uses):
            env.op(producer, alu_opcode(rng.choice(REGISTER_FUNCTIONS)), dst_tag=tags[(shift + index) % 10])
        for index, (_, readers) in enumerate(uses):
            for reader in readers:
                tag = tags[(shift + index) % 10]
                env.op(reader, alu_opcode(rng.choice(REGISTER_FUNCTIONS)), (ready_tag(env), tag))
    env.tick()
    if any(item.killed == older for item in items.values()):
        raise ModelError("flush: items near the flush at %03x not handled as expected" % flush_rob)
    settle(env)


def boundary_distances(kind, shift):
    """Distances at which each item's index first differs from the flush index in a bit of its own."""
    distances = []
    taken = {}
    for place in range(10):
        step = (place + shift) % 10
        bit = step if step < 8 else 15 - step
        repeat = taken.get(bit, 0)
        taken[bit] = repeat + 1
        if kind in ("older", "younger"):
            distance = (1 << bit) + repeat
        else:
            distance = 256 - (1 << bit) - repeat
        distances.append(-distance if kind.startswith("older") else distance)
    return distances


def flush_boundaries(env):
    settle(env)

    # ops just older or younger than flush indices of alternating bits
    for flush_rob in (0x0AA, 0x155, 0x1AA, 0x055):
        for shift in (0, 4, 8):
            near_flush(env, flush_rob, [-((place + shift) % 10 + 1) for place in range(10)], False, shift)
        for shift in (0, 3, 6, 9):
            near_flush(env, flush_rob ^ 0x100, [(place + shift) % 10 + 1 for place in range(10)], False, shift)

    # the low eight bits of the flush index are all ones or all zeros, so each distance picks one bit
    for late in (False, True):
        for kind, low, shifts in (("older", 0xFF, range(10)), ("younger", 0x00, range(10)),
                                  ("older across", 0x00, (0, 5)), ("younger across", 0xFF, (0, 5))):
            for shift in shifts:
                flush_rob = ((env.next_rob + 300) & 0x100) | low
                near_flush(env, flush_rob, boundary_distances(kind, shift), late, shift)
    env.drain()


def full_rob_flush(env):
    settle(env)
    env.drain(check=False)
    env.next_rob = 400
    head = env.load()
    blocked_total = min(8 * env.iq_depth, 255)
    count = 0
    while count < 255 - blocked_total:
        for lane in range(LANES):
            if count < 255 - blocked_total and env.can_dispatch(lane):
                env.op(lane, random_alu_opcode(env.random))
                count += 1
        env.tick()
    env.run_until(lambda: env.credits == [env.iq_depth] * LANES, 40)
    blocked = 0
    while blocked < blocked_total:
        for lane in range(LANES):
            if blocked < blocked_total and env.can_dispatch(lane):
                if blocked % 2:
                    env.op(lane, branch_opcode(env.random.choice(BRANCH_CONDITIONS), False),
                           (head.tag, ready_tag(env)), predict="wrong")
                else:
                    env.op(lane, alu_opcode(env.random.choice([0, 1, 5, 8])), (ready_tag(env), head.tag))
                blocked += 1
        env.tick()
    env.run(6)
    if len(env.rob) != 256 or env.rob[0].item is not head:
        raise ModelError("flush: ROB holds %d entries before the full flush" % len(env.rob))
    env.flush((head.rob - 1) % 512)
    env.tick()
    if env.rob:
        raise ModelError("flush: full flush left %d ROB entries" % len(env.rob))
    env.drain()


def flush(seed, iq_depth):
    env = new_env("flush", seed, iq_depth)
    rng = env.random
    env.front_end_latency = lambda: rng.randint(1, 5)
    traffic = Traffic(env, rate=1.0, dependency=0.4, branch=0.15, mispredict=0.25, loads=0.8, safe=False,
                      load_delay=(2, 8))
    while env.flush_count < 48:
        if not env.flushing and env.rob and rng.random() < 0.04:
            entry = env.rob[rng.randrange(len(env.rob))]
            env.flush(entry.rob)
            traffic.cycle()
            if rng.random() < 0.5 and env.rob and not env.flushing:
                env.flush(env.rob[0].rob)
            continue
        traffic.cycle()
        if env.cycle > 2000:
            raise ModelError("flush: too few flushes")
    storm_flushes = env.flush_count
    env.drain()

    # throughput after the flushes
    steady = Traffic(env, rate=1.0, dependency=0.3, branch=0.1, loads=0.8, safe=True)
    start = env.cycle
    steady.run(70)
    end = env.cycle
    env.drain()
    check_window(env, start + 9 + 12, end + 9, 8000)

    for offset in (-1, 0, 1, 2, 3):
        load_flush_case(env, offset)
    flush_at_index(env)
    flush_boundaries(env)
    full_rob_flush(env)
    if storm_flushes < 40:
        raise ModelError("flush: only %d flushes under traffic" % storm_flushes)
    return env


# 6 redirect

def dispatch_in_order(env, specs):
    """Dispatch (lane, opcode, sources, predict) in program order, ticking when a slot is taken."""
    ops = []
    for lane, opcode, sources, predict in specs:
        wait_slot(env, lane)
        ops.append(env.op(lane, opcode, sources, predict=predict))
    return ops


def filler(env, lane):
    return (lane, random_alu_opcode(env.random), (None, None), None)


def wait_redirect(env, rob, limit=30):
    env.run_until(lambda: env.redirects and env.redirects[-1][1] == rob, limit)


def three_branches(env, flush_before_second):
    settle(env)
    env.drain(check=False)
    env.next_rob = 18
    first_load = env.load()
    second_load = env.load()
    specs = [(1, branch_opcode(4, False), (first_load.tag, None), "wrong")]
    specs += [filler(env, lane) for lane in (2, 4, 5, 6, 7, 0, 4, 5, 6)]
    specs += [(2, branch_opcode(6, False), (None, second_load.tag), "wrong")]
    specs += [filler(env, lane) for lane in (4, 5, 6, 7, 0, 5, 6, 7, 0)]
    specs += [(3, branch_opcode(1, False), (None, None), "wrong")]
    specs += [filler(env, lane) for lane in (4, 5, 6, 7)]
    ops = dispatch_in_order(env, specs)
    robs = [ops[0].rob, ops[10].rob, ops[20].rob]
    if robs != [20, 30, 40]:
        raise ModelError("redirect: branches at %s" % robs)
    sent = len(env.redirects)
    wait_redirect(env, 40)
    if flush_before_second:
        env.flush(40)
        env.run(2)
        env.announce(first_load, 0)
        wait_redirect(env, 20)
    else:
        env.run(2)
        env.announce(first_load, 0)
        wait_redirect(env, 20)
        env.flush(40)
        env.run(2)
    env.announce(second_load, 1)
    env.run_until(lambda: selected(ops[10]), 20)
    env.run(9)
    if [rob for _, rob in env.redirects[sent:]] != [40, 20]:
        raise ModelError("redirect: sequence %s" % env.redirects[sent:])
    env.flush(20)
    env.tick()
    env.drain()


def same_cycle_pair(env, record_first, older_lane, younger_lane):
    settle(env)
    sent = len(env.redirects)
    record_branch = None
    if record_first:
        record_load = env.load()
        record_branch = env.op(0, branch_opcode(0, False), (record_load.tag, None), predict="wrong")
    load = env.load()
    older = env.op(older_lane, branch_opcode(5, False), (load.tag, None), predict="wrong")
    env.tick()
    younger = env.op(younger_lane, branch_opcode(7, False), (None, load.tag), predict="wrong")
    env.tick()
    if record_first:
        env.announce(record_load, 0)
        wait_redirect(env, record_branch.rob)
    env.announce(load, 1)
    env.run_until(lambda: selected(younger), 20)
    if older.entry.select != younger.entry.select:
        raise ModelError("redirect: branch pair not selected together")
    env.run(8)
    expected = [record_branch.rob] if record_first else [older.rob]
    if [rob for _, rob in env.redirects[sent:]] != expected:
        raise ModelError("redirect: pair sent %s, expected %s" % (env.redirects[sent:], expected))
    env.flush(expected[0])
    env.tick()
    if not record_first:
        env.drain(check=False)


def mispredict_after_flush(env):
    """Branches whose events meet the cycle after a flush: the older one is sent, the younger dropped."""
    settle(env)
    sent = len(env.redirects)
    first = env.load()
    second = env.load()
    old = env.op(4, branch_opcode(0, False), (first.tag, None), predict="wrong")
    middle = env.op(5, alu_opcode(0))
    killed_early = env.op(6, branch_opcode(1, False), (second.tag, None), predict="wrong")
    killed = env.op(1, branch_opcode(4, False), (None, first.tag), predict="wrong")
    env.run(2)
    env.announce(second, 1)
    env.tick()
    announce = env.cycle
    env.announce(first, 0)
    env.run(announce + 6 - env.cycle)
    env.flush(middle.rob)
    env.run(4)
    if killed.entry.select != announce + 2 or old.entry.select != announce + 2:
        raise ModelError("redirect: flush case selected at the wrong time")
    robs = [rob for cycle, rob in env.redirects[sent:]]
    if robs != [old.rob] or env.redirects[-1][0] != announce + 8:
        raise ModelError("redirect: after flush sent %s" % env.redirects[sent:])
    env.flush(old.rob)
    env.tick()
    env.drain()


def record_killed(env):
    """A flush older than the recorded redirect empties the record, so a later younger mispredict is sent."""
    settle(env)
    sent = len(env.redirects)
    load = env.load()
    older = env.op(2, alu_opcode(0))
    branch = env.op(3, branch_opcode(0, False), (load.tag, None), predict="wrong")
    env.run(2)
    env.announce(load, 0)
    wait_redirect(env, branch.rob)
    env.flush(older.rob)
    env.tick()
    while not rob_older(branch.rob, env.next_rob):
        for lane in range(LANES):
            if env.can_dispatch(lane) and rob_older(env.next_rob, (branch.rob + 4) % 512):
                env.op(lane, alu_opcode(LOAD_IMMEDIATE, True))
        env.tick()
    late = env.op(6, branch_opcode(6, False), (None, None), predict="wrong")
    wait_redirect(env, late.rob)
    if [rob for _, rob in env.redirects[sent:]] != [branch.rob, late.rob]:
        raise ModelError("redirect: record not emptied by an older flush")
    env.flush(late.rob)
    env.tick()
    env.drain()


def redirect(seed, iq_depth):
    env = new_env("redirect", seed, iq_depth)
    three_branches(env, True)
    three_branches(env, False)
    same_cycle_pair(env, False, 6, 2)
    same_cycle_pair(env, False, 1, 5)
    same_cycle_pair(env, True, 3, 4)
    mispredict_after_flush(env)
    record_killed(env)
    env.front_end_latency = 2
    traffic = Traffic(env, rate=0.8, dependency=0.4, branch=0.3, mispredict=0.3, loads=0.6, safe=False)
    traffic.run(120)
    env.drain()
    return env


# 7 throttle

def throttle(seed, iq_depth):
    env = new_env("throttle", seed, iq_depth)
    for value in range(8):
        env.config(0xFF, value)
        env.run(2)
        sent = [0] * LANES
        burst = 12
        while any(count < burst for count in sent):
            for lane in range(LANES):
                if sent[lane] < burst and env.can_dispatch(lane):
                    env.op(lane, random_alu_opcode(env.random))
                    sent[lane] += 1
            env.tick()
        settle(env, 400)
        env.run(8)
        isolated = []
        for round_index in range(2):
            for lane in range(LANES):
                isolated.append(env.op(lane, random_alu_opcode(env.random)))
                env.tick()
            env.run(9)
        settle(env)
        for op in isolated:
            if op.entry.select != op.cycle + 3:
                raise ModelError("throttle: isolated op at T=%d selected %d cycles after dispatch"
                                 % (value, op.entry.select - op.cycle))

    # change T while the queues hold a backlog
    traffic = Traffic(env, rate=1.0, dependency=0.2, branch=0.1, loads=0.4, safe=True)
    for value in (2, 6, 0, 7, 1):
        env.config(0xFF, value)
        traffic.run(14)
    env.config(0xFF, 0)
    env.drain()

    # throttle, reset and throttle again
    for before, after in ((0, 7), (7, 7), (2, 6), (0, 5)):
        env.config(0xFF, before)
        traffic.run(16)
        env.reset(4)
        env.config(0xFF, after)
        first = [env.op(lane, random_alu_opcode(env.random)) for lane in range(1, LANES)]
        env.tick()
        first.append(env.op(0, random_alu_opcode(env.random)))
        traffic.run(20)
        env.config(0xFF, 0)
        env.drain()
        if any(op.entry.select > op.cycle + 3 for op in first):
            raise ModelError("throttle: op sent after reset held back")
    return env


# 8 config

def config(seed, iq_depth):
    env = new_env("config", seed, iq_depth)
    traffic = Traffic(env, rate=1.0, dependency=0.3, branch=0.1, loads=0.5, safe=True)
    traffic.run(20)

    # disable lane 3 in the cycle of a dispatch to it
    env.config(0xF7, 0)
    disabled_op = env.op(3, random_alu_opcode(env.random))
    env.tick()
    second_op = env.op(3, random_alu_opcode(env.random))
    traffic.lanes = [0, 1, 2, 4, 5, 6, 7]
    traffic.run(20)
    settle(env)
    env.run(10)
    if disabled_op.entry.select is None or second_op.entry.select is None:
        raise ModelError("config: op sent with the disabling packet was not executed")
    owed = env.cluster.owed[3]
    if owed == 0:
        raise ModelError("config: no credits owed by the disabled lane")
    late_op = env.op(3, random_alu_opcode(env.random))
    env.run(12)
    if late_op.entry.select != late_op.cycle + 3:
        raise ModelError("config: op for an idle disabled lane held back")
    env.config(0xFF, 0)
    env.drain()

    # disable lane 0 (its slot carries the packet) and then lanes 5 and 6 in consecutive cycles
    traffic.lanes = list(range(LANES))
    traffic.run(10)
    env.config(0xFE, 0)
    traffic.cycle()
    env.config(0x9E, 2)
    traffic.cycle()
    env.config(0x9F, 1)
    traffic.run(25)
    env.config(0xFF, 0)
    env.drain()

    # reset while lane 5 is disabled with a backlog, then enable it again
    head = env.load()
    env.config(0xDF, 0)
    env.tick()
    for _ in range(6):
        for lane in range(LANES):
            if env.can_dispatch(lane):
                env.op(lane, alu_opcode(0), (head.tag, None))
        env.tick()
    env.run(4)
    if env.cluster.owed[5] == 0 and env.cluster.queue[5] == []:
        raise ModelError("config: lane 5 has no backlog before reset")
    env.reset(4)
    dispatch_all(env)
    traffic.run(20)
    env.drain()
    env.config(0xFF, 0)
    traffic.run(15)
    env.drain()

    # every lane off under traffic, then on again
    traffic.run(8)
    env.config(0x00, 0)
    traffic.run(24)
    env.config(0xFF, 0)
    traffic.run(10)
    env.drain()

    # every lane off and drained, so that every lane clock stops; then one op for each stopped lane, and a reset
    # while all of them are stopped
    env.config(0x00, 0)
    traffic.run(8)
    settle(env)
    env.run(12)
    for lane in range(LANES):
        if not env.can_dispatch(lane):
            raise ModelError("config: no credit for an op to stopped lane %d" % lane)
        env.op(lane, random_alu_opcode(env.random))
        env.run(3)
    settle(env)
    env.run(12)
    env.reset(4)
    traffic.run(10)
    env.drain()
    return env


# 9 alu

def every_opcode():
    codes = []
    for immediate in (False, True):
        for function in ALU_FUNCTIONS:
            codes.append(alu_opcode(function, immediate))
            if function in WORD_FUNCTIONS:
                codes.append(alu_opcode(function, immediate, True))
    for condition in BRANCH_CONDITIONS:
        codes += [branch_opcode(condition, False), branch_opcode(condition, True)]
    return codes


def alu(seed, iq_depth):
    env = Environment("alu", seed, iq_depth, front_end_latency=2)
    values = CORNERS + SHIFTED + AMOUNTS + [env.random.getrandbits(64) for _ in range(8)]
    numbers = {}
    registers = {}
    for index, value in enumerate(values):
        registers[index] = value
        numbers.setdefault(value, index)
    for index in range(len(values), 96):
        registers[index] = env.random.getrandbits(64)
    env.initial_registers(registers, pinned=set(numbers.values()))
    env.reset(5)

    work = []
    plain = [0, 1, 3, 4, 5, 8, 9]
    shifts = [2, 6, 7]
    corner_tags = [numbers[value] for value in CORNERS]
    shifted_tags = [numbers[value] for value in SHIFTED]
    amount_tags = [numbers[value] for value in AMOUNTS]
    for function in plain + [0x20, 0x21]:
        word = function >= 0x20
        code = alu_opcode(function & 0xF, False, word)
        for a in corner_tags:
            for b in corner_tags:
                work.append((code, (a, b), None))
        code = alu_opcode(function & 0xF, True, word)
        for a in corner_tags:
            for imm in IMMEDIATES:
                work.append((code, (a, None), imm))
    for function in shifts:
        for word in (False, True):
            for a in shifted_tags:
                for b in amount_tags:
                    work.append((alu_opcode(function, False, word), (a, b), None))
                for imm in AMOUNTS:
                    work.append((alu_opcode(function, True, word), (a, None), imm & 0xFFFFFFFF))
    for immediate in (False, True):
        for imm in IMMEDIATES:
            work.append((alu_opcode(LOAD_IMMEDIATE, immediate), (None, None), imm))
    for condition in BRANCH_CONDITIONS:
        for a in corner_tags:
            for b in corner_tags:
                work.append((branch_opcode(condition, env.random.random() < 0.5), (a, b), "right"))
    env.random.shuffle(work)

    lane = 0
    for opcode, sources, extra in work:
        while not env.can_dispatch(lane):
            env.tick()
        if is_branch(opcode):
            env.op(lane, opcode, sources, predict=extra)
        else:
            env.op(lane, opcode, sources, imm=extra)
        lane = (lane + 1) % LANES
        if lane == 0:
            env.tick()
    env.drain()

    # opcodes that a lane has not yet run
    seen = {(op.lane, op.opcode) for op in env.ops}
    for lane in range(LANES):
        for opcode in every_opcode():
            if (lane, opcode) in seen:
                continue
            wait_slot(env, lane)
            if is_branch(opcode):
                taken = bool(opcode & 0x08)
                pair = next(pair for pair in ((a, b) for a in corner_tags for b in corner_tags)
                            if branch_taken(opcode & 7, values[pair[0]], values[pair[1]]) == taken)
                env.op(lane, opcode, pair, predict="right")
            else:
                env.op(lane, opcode, (env.random.choice(corner_tags), env.random.choice(amount_tags)))
    env.drain()
    seen = {(op.lane, op.opcode) for op in env.ops}
    if any((lane, opcode) not in seen for lane in range(LANES) for opcode in every_opcode()):
        raise ModelError("alu: an opcode did not run on every lane")

    # one mispredicting branch per condition and outcome, each alone before its flush
    pairs = ((corner_tags[0], corner_tags[0]), (corner_tags[2], corner_tags[1]), (corner_tags[1], corner_tags[2]))
    for condition in BRANCH_CONDITIONS:
        for taken_pair in pairs:
            branch = env.op(condition % LANES, branch_opcode(condition, False), taken_pair, predict="wrong")
            wait_redirect(env, branch.rob)
            env.run(3)
    env.drain()
    return env


# 10 random

def random_mix(seed, iq_depth):
    env = new_env("random", seed, iq_depth)
    rng = env.random
    env.front_end_latency = lambda: rng.randint(1, 5)
    traffic = Traffic(env, rate=0.8, dependency=0.5, branch=0.15, mispredict=0.15, loads=0.7, safe=False,
                      load_delay=(2, 14))
    resets = 0
    pause = 0
    for _ in range(1200):
        roll = rng.random()
        if roll < 0.012 and not env.flushing and env.rob:
            env.flush(env.rob[rng.randrange(len(env.rob))].rob)
        elif roll < 0.02 and env.slot_free(0):
            mask = rng.getrandbits(8) | (1 << rng.randrange(LANES))
            env.config(mask if rng.random() < 0.7 else 0xFF, rng.choice([0, 0, 0, 1, 2, 3, 5, 7]))
        elif roll < 0.022 and resets < 2:
            resets += 1
            env.reset(rng.randint(4, 7), junk=True)
        elif roll < 0.027:
            pause = rng.randint(5, 25)
        traffic.rate = 0.0 if pause else rng.choice([0.5, 0.8, 1.0])
        pause = max(0, pause - 1)
        traffic.cycle()
    env.run_until(lambda: env.slot_free(0), 10)
    env.config(0xFF, 0)
    env.drain(limit=800)
    return env


# 11 queue_fill


def round_tags(env, previous):
    """Tags of a round's ten sources. Every second round takes the complements of the round before."""
    if previous is not None:
        tags = [tag ^ 0xFF for tag in previous]
        env.reserved.difference_update(tags)
        return tags
    env.retire_tags()
    candidates = [tag.number for tag in env.tags if not tag.live and not env.tags[tag.number ^ 0xFF].live
                  and tag.number not in env.reserved and tag.number ^ 0xFF not in env.reserved]
    env.random.shuffle(candidates)
    tags = []
    for number in candidates:
        if len(tags) < 10 and number not in tags and number ^ 0xFF not in tags:
            tags.append(number)
    if len(tags) < 10:
        raise ModelError("queue_fill: too few free tag pairs")
    env.reserved.update(tag ^ 0xFF for tag in tags)
    return tags


def choose_source(monitor, lane, index, operand, tags, first, taken):
    """The source that reaches most comparator bits of this entry and operand not yet reached."""
    best = None
    for step in range(10):
        source = (first + step) % 10
        gain = sum(1 for bit in range(8) for value in (0, 1)
                   if (lane, index, operand, source, bit, value) not in monitor.wakes)
        gain = gain * 2 + (source != taken)
        if best is None or gain > best[0]:
            best = (gain, source)
    return best[1]


def short_lanes(monitor, count, round_index):
    """Lanes that give up their last entry in this round: those whose last entry has been reached most."""
    reached = []
    for lane in range(LANES):
        items = sum(1 for item in monitor.wakes if item[0] == lane and item[1] == monitor.depth - 1)
        reached.append((-items, (lane - round_index) % LANES, lane))
    return [lane for _, _, lane in sorted(reached)[:count]]


def queue_fill(seed, iq_depth):
    env = new_env("queue_fill", seed, iq_depth)
    monitor = QueueMonitor(iq_depth)
    env.monitors.append(monitor)
    rng = env.random
    depth = iq_depth
    # two loads take ROB entries, so two lanes stay one entry short when every queue is full
    spare = max(0, LANES * depth + 2 - 256)
    previous = None
    choices = {}
    shorts = []
    round_index = 0
    while round_index < 40:
        env.drain()
        complement = round_index % 2 == 1
        if not complement:
            if not [item for item in monitor.wake_missing() if item[1] > 0]:
                break
            shorts = short_lanes(monitor, spare, round_index)
        tags = round_tags(env, previous)
        previous = tags if not complement else None
        loads = [env.load(tag=tags[8]), env.load(tag=tags[9])]
        local = {}
        for lane in range(LANES):
            order = comparator_lanes(lane)
            local[lane] = [tags[order[source]] for source in range(8)] + tags[8:]

        # producers wait on the loads in the first entry of every lane
        producers = []
        for lane in range(LANES):
            gate = loads[(lane + round_index // 2) % 2]
            other = loads[1 - (lane + round_index // 2) % 2].tag if (lane + round_index) % 3 else ready_tag(env)
            producers.append(env.op(lane, alu_opcode(rng.choice(REGISTER_FUNCTIONS)), (gate.tag, other),
                                    dst_tag=tags[lane]))
        env.tick()

        # consumers of the ten sources in the other entries
        for index in range(1, depth):
            for lane in range(LANES):
                if index == depth - 1 and lane in shorts:
                    continue
                if not complement:
                    first = choose_source(monitor, lane, index, 0, local[lane], index + round_index + lane, None)
                    second = choose_source(monitor, lane, index, 1, local[lane],
                                           index + 3 * round_index + 2 * lane + 1, first)
                    choices[lane, index] = (first, second)
                first, second = choices[lane, index]
                sources = (local[lane][first], local[lane][second])
                if (index + lane + round_index // 2) % 2 == 0:
                    env.op(lane, branch_opcode(rng.choice(BRANCH_CONDITIONS), False), sources, predict="right")
                else:
                    function = rng.choice(REGISTER_FUNCTIONS)
                    word = function in WORD_FUNCTIONS and rng.random() < 0.3
                    env.op(lane, alu_opcode(function, False, word), sources)
            env.tick()

        # release the two loads in a varying order
        delay = FILL_DELAYS[round_index % len(FILL_DELAYS)]
        first_offset = max(0, -delay)
        for offset in range(first_offset + max(0, delay) + 1):
            if offset == first_offset:
                env.announce(loads[0], 0)
            if offset == first_offset + delay:
                env.announce(loads[1], 1)
            env.tick()
        round_index += 1
    env.drain()

    env.notes.append("%d rounds, entry wakeups %.1f%%, branch entries %.1f%%, oldest pairs %.1f%%"
                     % (round_index, percent(monitor.wake_figure()), percent(monitor.branch_figure()),
                        percent(monitor.pair_figure())))
    missing = [item for item in monitor.wake_missing() if item[1] > 0]
    if missing:
        raise ModelError("queue_fill: %d entry wakeups not reached, first %s" % (len(missing), missing[:4]))
    late_paths(env, monitor, iq_depth)
    return env


# 12 select_order

class Wave:
    __slots__ = ("load", "members", "released", "closed")

    def __init__(self):
        self.load = None
        self.members = []
        self.released = None
        self.closed = False


class OrderLane:
    """One lane of the select_order run: ops wait in waves, each released by a load of its own."""

    # waves taking members, members per wave, waves between full queues, cycles of dispatch per group
    OPEN = 6
    CAP = 12
    FILL_EVERY = 3
    CYCLES = 1200

    def __init__(self, lane, depth):
        self.lane = lane
        self.depth = depth
        self.waves = []
        self.draining = None
        self.pending = []
        self.sent = 0
        self.released = 0

    def open_waves(self):
        return [wave for wave in self.waves if not wave.closed and wave.released is None]

    def next_wave(self):
        return next((wave for wave in self.waves if wave.released is None and wave.members), None)

    def remaining(self, wave):
        return sum(1 for op in wave.members if op.entry is None or op.entry.select is None)


def order_entry(env, monitor, state, cycle):
    """Entry that an op sent now will take: the lowest entry free when it is written two cycles later."""
    lane = state.lane
    valid = {}
    for entry, index in monitor.slots[lane].items():
        valid[index] = (monitor.arrival[lane][index], entry.op)
    order = max([key for key, _ in valid.values()], default=0)
    writes = {cycle: None, cycle + 1: None}
    for op, sent in state.pending:
        if sent + 2 in writes and not (op.entry and monitor.index(lane, op.entry) is not None):
            writes[sent + 2] = op
    for now in (cycle, cycle + 1):
        eligible = [(key, index) for index, (key, op) in valid.items()
                    if op.wave.released is not None and op.wave.released <= now]
        freed = min(eligible)[1] if eligible else None
        op = writes[now]
        if op is not None:
            index = next(index for index in range(monitor.depth) if index not in valid)
            order += 1
            op.planned_entry = index
            valid[index] = (order, op)
        if freed is not None:
            del valid[freed]
    return next(index for index in range(monitor.depth) if index not in valid)


def member_entry(monitor, lane, op):
    if op.entry is not None:
        index = monitor.index(lane, op.entry)
        if index is not None:
            return index
    return op.planned_entry


def order_dispatch(env, monitor, state, planned, cycle):
    """Send one op into the open wave whose last member forms an oldest pair not yet reached."""
    rng = env.random
    lane = state.lane
    index = order_entry(env, monitor, state, cycle)
    choices = state.open_waves()
    while len(choices) < OrderLane.OPEN:
        state.waves.append(Wave())
        choices = state.open_waves()
    best = None
    for position, wave in enumerate(choices):
        gain = 0
        if wave.members:
            pair = (lane, member_entry(monitor, lane, wave.members[-1]), index)
            gain = int(pair not in monitor.pairs and pair not in planned)
        key = (gain, -len(wave.members), -position)
        if best is None or key > best[0]:
            best = (key, wave)
    wave = best[1]
    if wave.members:
        planned.add((lane, member_entry(monitor, lane, wave.members[-1]), index))
    if wave.load is None:
        wave.load = env.load()
    pick = rng.random()
    if pick < 0.35:
        op = env.op(lane, branch_opcode(rng.choice(BRANCH_CONDITIONS), False), (wave.load.tag, ready_tag(env)),
                    predict="right")
    elif pick < 0.7:
        function = rng.choice(REGISTER_FUNCTIONS)
        op = env.op(lane, alu_opcode(function, True, function in WORD_FUNCTIONS and rng.random() < 0.3),
                    (wave.load.tag, None))
    else:
        function = rng.choice(REGISTER_FUNCTIONS)
        op = env.op(lane, alu_opcode(function, False, function in WORD_FUNCTIONS and rng.random() < 0.3),
                    (wave.load.tag, ready_tag(env)))
    op.wave = wave
    op.planned_entry = index
    wave.members.append(op)
    if len(wave.members) >= OrderLane.CAP:
        wave.closed = True
    state.pending.append((op, cycle))
    state.sent += 1


def order_release(env, state, cycle, ports, sending):
    """Announce the next wave's load so that the wave follows the one draining without a gap."""
    draining = state.draining
    if draining is not None and state.remaining(draining) > 2:
        nearly = state.remaining(draining) <= 6
        following = state.next_wave()
        if nearly and following is not None:
            following.closed = True
        return
    if draining is None and state.sent < state.depth:
        return
    wave = state.next_wave()
    if wave is None:
        return
    # every few waves the lane first fills all of its entries, so that the deepest ones take part
    if state.released % OrderLane.FILL_EVERY == 0 and env.credits[state.lane] > 0 and sending:
        return
    port = next((port for port in range(LOAD_PORTS) if port not in ports and env.port_free(port)), None)
    if port is None:
        return
    ports.add(port)
    wave.closed = True
    env.announce(wave.load, port)
    wave.released = cycle + 2
    state.draining = wave
    state.released += 1


def select_order(seed, iq_depth):
    env = new_env("select_order", seed, iq_depth)
    monitor = QueueMonitor(iq_depth)
    env.monitors.append(monitor)
    planned = set()
    for group in ((0, 1, 2, 3), (4, 5, 6, 7)):
        states = [OrderLane(lane, iq_depth) for lane in group]
        start = env.cycle
        while True:
            cycle = env.cycle
            if cycle - start > OrderLane.CYCLES + 400:
                raise ModelError("select_order: waves still waiting at cycle %d" % cycle)
            sending = cycle - start < OrderLane.CYCLES
            ports = set()
            for state in states:
                order_release(env, state, cycle, ports, sending)
            if sending:
                for state in states:
                    if env.can_dispatch(state.lane):
                        order_dispatch(env, monitor, state, planned, cycle)
            for state in states:
                state.pending = [(op, sent) for op, sent in state.pending if sent >= cycle - 2]
            if not sending and all(state.next_wave() is None for state in states):
                break
            env.tick()
        settle(env, 400)
    env.drain()
    env.notes.append("oldest pairs %.1f%%, turned age bits %.1f%%, branch entries %.1f%%"
                     % (percent(monitor.pair_figure()), percent(monitor.turn_figure()),
                        percent(monitor.branch_figure())))
    if percent(monitor.pair_figure()) < 75 or percent(monitor.turn_figure()) < 90:
        raise ModelError("select_order: %s" % env.notes[-1])
    return env


# queue_fill, second part: the late bypass in every entry

def late_round(env, monitor, targets, near_operand):
    """One round: in each lane, the op in the target entry is woken by its own lane's producer on one operand and by
    a load announced one cycle later on the other, so that it is selected in the cycle after the near tag and takes
    both operands from the late bypass."""
    rng = env.random
    gate = env.load()
    late = env.load()
    block = env.load()
    plans = {}
    for lane, target in targets.items():
        plan = []
        if target == 0:
            # a ready op takes entry 0 and leaves it before the target arrives
            plan.append(("filler", None))
        plan.append(("producer", None))
        plan.extend(("blocker", None) for _ in range(max(0, target - 1)))
        plan.append(("target", None))
        plans[lane] = plan
    producers = {}
    targets_sent = {}
    position = {lane: 0 for lane in targets}
    waited = {lane: 0 for lane in targets}
    while any(position[lane] < len(plans[lane]) for lane in targets):
        for lane in targets:
            if position[lane] >= len(plans[lane]) or not env.can_dispatch(lane):
                continue
            kind = plans[lane][position[lane]][0]
            if kind == "target" and targets[lane] == 0 and waited[lane] < 4:
                waited[lane] += 1
                continue
            if kind == "filler":
                env.op(lane, random_alu_opcode(rng), (None, None))
            elif kind == "producer":
                producers[lane] = env.op(lane, alu_opcode(rng.choice(REGISTER_FUNCTIONS)), (gate.tag, None))
            elif kind == "blocker":
                env.op(lane, alu_opcode(rng.choice(REGISTER_FUNCTIONS)), (block.tag, None))
            else:
                sources = [late.tag, late.tag]
                sources[near_operand] = producers[lane].dst_tag
                function = rng.choice(REGISTER_FUNCTIONS)
                targets_sent[lane] = env.op(lane, alu_opcode(function, False, function in WORD_FUNCTIONS
                                                             and rng.random() < 0.3), tuple(sources))
            position[lane] += 1
        env.tick()
    env.run(3)
    for lane, op in targets_sent.items():
        if monitor.index(lane, op.entry) != targets[lane]:
            raise ModelError("queue_fill: lane %d target in entry %s, not %d"
                             % (lane, monitor.index(lane, op.entry), targets[lane]))
    # the producers are selected two cycles after the gate's announcement, their tags reach the lanes' comparators
    # two cycles later, and the second load's announcement one cycle after that
    env.announce(gate, 0)
    env.run(3)
    env.announce(late, 1)
    env.run(5)
    for lane, op in targets_sent.items():
        if op.entry.select != late.announced + 2:
            raise ModelError("queue_fill: lane %d target selected in cycle %s, not %d"
                             % (lane, op.entry.select, late.announced + 2))
    env.announce(block, 0)
    env.drain()


def late_paths(env, monitor, iq_depth):
    """Every entry of every lane with the near tag on either operand; lanes take entries a quarter of the queue
    apart, so that one round stays within the ROB."""
    for round_index in range(2 * iq_depth):
        targets = {lane: (round_index // 2 + lane * max(1, iq_depth // 8)) % iq_depth for lane in range(LANES)}
        late_round(env, monitor, targets, round_index % 2)
    env.notes.append("late bypass entries %.1f%%" % percent(monitor.late_figure()))
    missing = monitor.late_missing()
    if missing:
        raise ModelError("queue_fill: %d late-bypass entries not reached, first %s" % (len(missing), missing[:4]))


RUNS = {
    "workload": workload,
    "chains": chains,
    "wakeup_window": wakeup_window,
    "reset": reset,
    "flush": flush,
    "redirect": redirect,
    "throttle": throttle,
    "config": config,
    "alu": alu,
    "random": random_mix,
    "queue_fill": queue_fill,
    "select_order": select_order,
}
