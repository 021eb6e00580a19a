from collections import deque

LANES = 8
LOAD_PORTS = 2
ROB_COUNT = 512
TAG_COUNT = 256
DATA_MASK = (1 << 64) - 1
OPCODE_CONFIG = 0xFE
OPCODE_FLUSH = 0xFF
BRANCH_CONDITIONS = (0, 1, 4, 5, 6, 7)
ALU_FUNCTIONS = tuple(range(11))
WORD_FUNCTIONS = (0, 1, 2, 6, 7)
LOAD_IMMEDIATE = 10


class ModelError(Exception):
    pass


def rob_older(a, b):
    return 1 <= (b - a) % ROB_COUNT <= 255


def rob_killed(rob, flush_rob):
    return 1 <= (rob - flush_rob) % ROB_COUNT <= 256


def partner_a(lane):
    return lane ^ 1


def partner_b(lane):
    return lane ^ 2


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value & DATA_MASK


def signed(value):
    value &= DATA_MASK
    return value - (1 << 64) if value >> 63 else value


def is_branch(opcode):
    return opcode >> 4 == 0x8


def is_packet(opcode):
    return opcode in (OPCODE_CONFIG, OPCODE_FLUSH)


def alu_opcode(function, immediate=False, word=False):
    return (0x40 if immediate else 0) | (0x20 if word else 0) | function


def branch_opcode(condition, predict_taken):
    return 0x80 | (0x08 if predict_taken else 0) | condition


def valid_opcode(opcode):
    if is_branch(opcode):
        return opcode & 7 in BRANCH_CONDITIONS
    if opcode >> 7 or opcode & 0x10:
        return False
    function = opcode & 0xF
    if function not in ALU_FUNCTIONS:
        return False
    return not (opcode & 0x20) or function in WORD_FUNCTIONS


def sources_used(opcode):
    if is_branch(opcode):
        return (True, True)
    if opcode & 0xF == LOAD_IMMEDIATE:
        return (False, False)
    if opcode & 0x40:
        return (True, False)
    return (True, True)


def writes_destination(opcode):
    return not is_branch(opcode)


def branch_taken(condition, a, b):
    if condition == 0:
        return a == b
    if condition == 1:
        return a != b
    if condition == 4:
        return signed(a) < signed(b)
    if condition == 5:
        return signed(a) >= signed(b)
    if condition == 6:
        return a < b
    if condition == 7:
        return a >= b
    raise ModelError("branch condition %d" % condition)


def alu_result(opcode, a, b, imm):
    function = opcode & 0xF
    word = bool(opcode & 0x20)
    immediate = sign_extend(imm, 32)
    second = immediate if opcode & 0x40 else b
    if function == LOAD_IMMEDIATE:
        return immediate
    if word:
        amount = second & 31
        low = a & 0xFFFFFFFF
        if function == 0:
            value = a + second
        elif function == 1:
            value = a - second
        elif function == 2:
            value = low << amount
        elif function == 6:
            value = low >> amount
        elif function == 7:
            value = signed(sign_extend(low, 32)) >> amount
        else:
            raise ModelError("word form of function %d" % function)
        return sign_extend(value, 32)
    amount = second & 63
    if function == 0:
        value = a + second
    elif function == 1:
        value = a - second
    elif function == 2:
        value = a << amount
    elif function == 3:
        value = int(signed(a) < signed(second))
    elif function == 4:
        value = int(a < second)
    elif function == 5:
        value = a ^ second
    elif function == 6:
        value = a >> amount
    elif function == 7:
        value = signed(a) >> amount
    elif function == 8:
        value = a | second
    elif function == 9:
        value = a & second
    else:
        raise ModelError("function %d" % function)
    return value & DATA_MASK


def execute(opcode, a, b, imm):
    """Return (result, taken, mispredict) of one op."""
    if is_branch(opcode):
        taken = branch_taken(opcode & 7, a, b)
        return 0, taken, taken != bool(opcode & 0x08)
    return alu_result(opcode, a, b, imm), False, False


class Op:
    """One slot of the dispatch port, an op or a packet on slot 0."""

    def __init__(self, lane, opcode, imm=0, src1_tag=0, src1_ready=True, src2_tag=0, src2_ready=True,
                 dst_valid=False, dst_tag=0, rob=0):
        self.lane = lane
        self.opcode = opcode
        self.imm = imm & 0xFFFFFFFF
        self.src_tag = [src1_tag & 0xFF, src2_tag & 0xFF]
        self.src_ready = [bool(src1_ready), bool(src2_ready)]
        self.dst_valid = bool(dst_valid)
        self.dst_tag = dst_tag & 0xFF
        self.rob = rob % ROB_COUNT
        self.entry = None
        self.mark = False


class Inputs:
    def __init__(self):
        self.rst_n = 1
        self.slots = [None] * LANES
        self.ld_wake = [None] * LOAD_PORTS
        self.ld = [None] * LOAD_PORTS
        self.rf_rdata = [None] * (2 * LANES)


class Outputs:
    def __init__(self):
        self.credit = 0
        self.cmp = {}
        self.wake = {}
        self.redir = None
        self.rf = {}
        self.res = {}
        self.care = {"credit": 0xFF, "cmp": 0xFF, "wake": 0x3FF, "redir": 1, "rf": 0xFFFF, "res": 0xFF}
        self.owners = []
        self.clock_run = 0
        self.clock_stop = 0

    def ignore_all(self):
        for group in self.care:
            self.care[group] = 0

    def ignore(self, group, index):
        self.care[group] &= ~(1 << index)

    def cared(self, group, index):
        return bool(self.care[group] >> index & 1)

    def valid_bits(self, group):
        if group == "credit":
            return self.credit
        if group == "redir":
            return int(self.redir is not None)
        bits = 0
        for index in getattr(self, group):
            bits |= 1 << index
        return bits


class Source:
    __slots__ = ("tag", "used", "ready", "hit", "kind", "lane")

    def __init__(self, tag, used, ready):
        self.tag = tag
        self.used = used
        self.ready = ready or not used
        self.hit = None
        self.kind = None
        self.lane = None

    def since(self, cycle):
        if self.hit is None:
            return 2
        offset = 0 if self.kind in ("own", "a", "b") else 1
        return min(2, cycle - self.hit + offset)


class Entry:
    def __init__(self, op, cycle):
        used = sources_used(op.opcode)
        self.op = op
        self.lane = op.lane
        self.dispatch = cycle
        self.sources = [Source(op.src_tag[s], used[s], op.src_ready[s]) for s in range(2)]
        self.ready_at_dispatch = all(source.ready for source in self.sources)
        self.select = None
        self.paths = [None, None]
        self.bypass = [None, None]
        self.operands = [0, 0]
        self.result = None
        self.taken = False
        self.mispredict = False
        self.last = False
        self.kill = None
        self.reset = False
        op.entry = self

    def eligible(self):
        return all(source.ready for source in self.sources)

    def alive(self, cycle, delay):
        return self.kill is None or cycle < self.kill + delay


class Announcement:
    def __init__(self, cycle, port, tag, rob, dropped):
        self.cycle = cycle
        self.port = port
        self.tag = tag
        self.rob = rob
        self.dropped = dropped
        self.kill = None

    def alive(self, cycle, delay):
        return self.kill is None or cycle < self.kill + delay


class Cluster:
    """Cycle model of ieu at its ports; step() takes one cycle's inputs and gives that cycle's outputs."""

    def __init__(self, iq_depth=32):
        self.iq_depth = iq_depth
        self.cycle = 0
        self.reset_start = None
        self.last_rst_n = None
        self.selected = []
        self.clear()

    def clear(self):
        self.slot = [None] * LANES
        self.lane_input = [None] * LANES
        self.queue = [[] for _ in range(LANES)]
        self.history = [deque([False] * 7, maxlen=7) for _ in range(LANES)]
        self.owed = [0] * LANES
        self.enable = [True] * LANES
        self.throttle = 0
        self.config_pending = {}
        self.flush_pending = None
        self.record = None
        self.issued = {}
        self.loads = {}
        self.credit_schedule = {}
        self.redir_schedule = {}

    def issued_at(self, cycle):
        return self.issued.get(cycle, ())

    def in_flight(self):
        return self.busy() or any(self.owed) or bool(self.credit_schedule)

    def busy(self):
        busy = any(self.slot) or any(self.lane_input) or any(self.queue) or self.redir_schedule
        cycle = self.cycle
        for select in range(cycle - 7, cycle):
            for entry in self.issued_at(select):
                if entry.kill is None and select + 6 >= cycle:
                    busy = True
        return bool(busy)

    def lane_clocks(self, cycle, rst_n):
        """Masks of the lanes whose clock must run at the end of this cycle and of those whose clock must not."""
        run = 0
        stop = 0
        lane_in_reset = self.last_rst_n == 0
        for lane in range(LANES):
            holds_op = self.slot[lane] is not None or self.lane_input[lane] is not None or bool(self.queue[lane])
            for select in range(cycle - 5, cycle):
                for entry in self.issued_at(select):
                    if entry.lane == lane and entry.alive(cycle, 2):
                        holds_op = True
            credit_leaving = self.credit_schedule.get(cycle + 1, 0) >> lane & 1
            if holds_op or lane_in_reset:
                run |= 1 << lane
            elif rst_n and not self.enable[lane] and not any(self.history[lane]) and not credit_leaving:
                stop |= 1 << lane
        return run, stop

    def step(self, inputs):
        cycle = self.cycle
        self.cycle += 1
        if cycle in self.config_pending and inputs.rst_n:
            mask, throttle = self.config_pending.pop(cycle)
            self.enable = [bool(mask >> lane & 1) for lane in range(LANES)]
            self.throttle = throttle
        clock_run, clock_stop = self.lane_clocks(cycle, inputs.rst_n)
        self.last_rst_n = inputs.rst_n
        if not inputs.rst_n:
            outputs = self.reset_step(cycle)
        else:
            self.reset_start = None
            outputs = self.cycle_step(cycle, inputs)
        outputs.clock_run = clock_run
        outputs.clock_stop = clock_stop
        return outputs

    def cycle_step(self, cycle, inputs):
        flush_seen = self.flush_pending
        self.flush_pending = None

        packet = inputs.slots[0]
        flush_now = None
        config_now = None
        if packet is not None and packet.opcode == OPCODE_FLUSH:
            flush_now = packet.rob
        elif packet is not None and packet.opcode == OPCODE_CONFIG:
            config_now = (packet.imm & 0xFF, packet.imm >> 8 & 7)
        if flush_now is not None and any(inputs.slots[1:]):
            raise ModelError("cycle %d: op sent beside a flush packet" % cycle)

        outputs = self.outputs(cycle)
        self.operand_stage(cycle, inputs, outputs)
        self.redirect_pick(cycle, flush_seen)

        freed = [0] * LANES
        if flush_seen is not None:
            flush_rob = flush_seen[1]
            for lane in range(LANES):
                if self.slot[lane] is not None and rob_killed(self.slot[lane].op.rob, flush_rob):
                    raise ModelError("cycle %d: slot register holds an op younger than the flush" % cycle)
                entry = self.lane_input[lane]
                if entry is not None and rob_killed(entry.op.rob, flush_rob):
                    entry.kill = flush_seen[0]
                    self.lane_input[lane] = None
                    freed[lane] += 1
                kept = []
                for entry in self.queue[lane]:
                    if rob_killed(entry.op.rob, flush_rob):
                        entry.kill = flush_seen[0]
                        freed[lane] += 1
                    else:
                        kept.append(entry)
                self.queue[lane] = kept

        self.wakeup(cycle, inputs, outputs)

        self.selected = []
        for lane in range(LANES):
            chosen = None
            if sum(self.history[lane]) < 8 - self.throttle:
                for entry in self.queue[lane]:
                    if entry.eligible():
                        chosen = entry
                        break
            self.history[lane].append(chosen is not None)
            if chosen is not None:
                self.queue[lane].remove(chosen)
                self.issue(chosen, cycle)
                freed[lane] += 1

        for lane in range(LANES):
            self.owed[lane] += freed[lane]
            if self.enable[lane] and self.owed[lane]:
                self.owed[lane] -= 1
                self.credit_schedule[cycle + 2] = self.credit_schedule.get(cycle + 2, 0) | 1 << lane

        for lane in range(LANES):
            if self.lane_input[lane] is not None:
                self.queue[lane].append(self.lane_input[lane])
                if len(self.queue[lane]) > self.iq_depth:
                    raise ModelError("cycle %d: lane %d queue overflow" % (cycle, lane))
            self.lane_input[lane] = self.slot[lane]
            op = inputs.slots[lane]
            if op is not None and not is_packet(op.opcode):
                if op.lane != lane:
                    raise ModelError("op for lane %d on slot %d" % (op.lane, lane))
                entry = Entry(op, cycle)
                self.top_compare(entry, outputs)
                self.slot[lane] = entry
            else:
                self.slot[lane] = None

        for port in range(LOAD_PORTS):
            wake = inputs.ld_wake[port]
            if wake is None:
                continue
            tag, rob = wake
            dropped = flush_now is not None and rob_killed(rob, flush_now)
            dropped = dropped or (flush_seen is not None and rob_killed(rob, flush_seen[1]))
            self.loads.setdefault(cycle, []).append(Announcement(cycle, port, tag, rob, dropped))

        if config_now is not None:
            self.config_pending[cycle + 2] = config_now

        if flush_now is not None:
            self.flush_pending = (cycle, flush_now)
            for select, entries in self.issued.items():
                for entry in entries:
                    if entry.kill is None and rob_killed(entry.op.rob, flush_now):
                        entry.kill = cycle
            for announcements in self.loads.values():
                for load in announcements:
                    if load.kill is None and rob_killed(load.rob, flush_now):
                        load.kill = cycle

        for group, index, owner, delay in outputs.owners:
            if owner.kill is not None and cycle < owner.kill + delay:
                outputs.ignore(group, index)

        for select in [select for select in self.issued if select < cycle - 7]:
            del self.issued[select]
        for announce in [announce for announce in self.loads if announce < cycle - 6]:
            del self.loads[announce]
        return outputs

    def reset_step(self, cycle):
        if self.reset_start is None:
            self.reset_start = cycle
        for entries in self.issued.values():
            for entry in entries:
                entry.reset = True
        for lane in range(LANES):
            for entry in [self.slot[lane], self.lane_input[lane]] + self.queue[lane]:
                if entry is not None:
                    entry.reset = True
        if cycle - self.reset_start < 2:
            outputs = self.outputs(cycle)
            outputs.ignore_all()
        else:
            outputs = Outputs()
        self.clear()
        self.selected = []
        return outputs

    def outputs(self, cycle):
        outputs = Outputs()
        outputs.credit = self.credit_schedule.pop(cycle, 0)

        for entry in self.issued_at(cycle - 1):
            if not entry.alive(cycle, 2):
                continue
            for source_index in range(2):
                if entry.paths[source_index] == "rf":
                    port = 2 * entry.lane + source_index
                    outputs.rf[port] = entry.sources[source_index].tag
                    outputs.owners.append(("rf", port, entry, 2))

        for entry in self.issued_at(cycle - 2):
            if entry.op.dst_valid and entry.alive(cycle, 1):
                outputs.wake[entry.lane] = entry.op.dst_tag
                outputs.owners.append(("wake", entry.lane, entry, 1))
        for load in self.loads.get(cycle - 1, ()):
            if not load.dropped and load.alive(cycle, 1):
                outputs.wake[LANES + load.port] = load.tag
                outputs.owners.append(("wake", LANES + load.port, load, 1))

        for entry in self.issued_at(cycle - 5):
            if entry.op.dst_valid and entry.alive(cycle, 2):
                outputs.res[entry.lane] = (entry.op.dst_tag, entry.result)
                outputs.owners.append(("res", entry.lane, entry, 2))

        for entry in self.issued_at(cycle - 6):
            if entry.alive(cycle, 2):
                branch = is_branch(entry.op.opcode)
                outputs.cmp[entry.lane] = (entry.op.rob, branch, entry.taken, entry.mispredict, entry.last)
                outputs.owners.append(("cmp", entry.lane, entry, 2))

        redirect = self.redir_schedule.pop(cycle, None)
        if redirect is not None:
            entry = redirect
            outputs.redir = (entry.op.rob, entry.taken)
            outputs.owners.append(("redir", 0, entry, 2))
        return outputs

    def lane_tags(self, cycle, lane):
        near = {lane: "own", partner_a(lane): "a", partner_b(lane): "b"}
        tags = []
        for entry in self.issued_at(cycle - 2):
            if entry.lane in near and entry.op.dst_valid and entry.alive(cycle, 1):
                tags.append((entry.op.dst_tag, near[entry.lane], entry.lane))
        for entry in self.issued_at(cycle - 3):
            if entry.lane not in near and entry.op.dst_valid and entry.alive(cycle, 1):
                tags.append((entry.op.dst_tag, "other", entry.lane))
        for load in self.loads.get(cycle - 2, ()):
            if not load.dropped and load.alive(cycle, 1):
                tags.append((load.tag, "load", None))
        return tags

    def wakeup(self, cycle, inputs, outputs):
        for lane in range(LANES):
            tags = self.lane_tags(cycle, lane)
            waiting = list(self.queue[lane])
            if self.lane_input[lane] is not None:
                waiting.append(self.lane_input[lane])
            for entry in waiting:
                for source in entry.sources:
                    if source.ready:
                        continue
                    for tag, kind, producer in tags:
                        if tag == source.tag:
                            source.ready = True
                            source.hit = cycle
                            source.kind = kind
                            source.lane = producer
                            break
            if self.slot[lane] is not None:
                self.top_compare(self.slot[lane], outputs)

    def top_compare(self, entry, outputs):
        tags = set(outputs.wake.values())
        for source in entry.sources:
            if not source.ready and source.tag in tags:
                source.ready = True

    def issue(self, entry, cycle):
        entry.select = cycle
        ready_cycle = []
        for index, source in enumerate(entry.sources):
            ready_cycle.append(-1 if source.hit is None else source.hit)
            if not source.used:
                continue
            since = source.since(cycle)
            entry.paths[index] = ("direct", "bypass", "rf")[since]
        used = [source.used for source in entry.sources]
        entry.last = all(used) and ready_cycle[1] > ready_cycle[0]
        self.issued.setdefault(cycle, []).append(entry)
        self.selected.append(entry)

    def operand_stage(self, cycle, inputs, outputs):
        for entry in self.issued_at(cycle - 2):
            for index, source in enumerate(entry.sources):
                if entry.paths[index] != "bypass":
                    continue
                matches = [data for tag, data in outputs.res.values() if tag == source.tag]
                for load in inputs.ld:
                    if load is not None and load[0] == source.tag:
                        matches.append(load[1])
                if len(matches) == 1:
                    entry.bypass[index] = matches[0]
                elif entry.kill is None:
                    raise ModelError("cycle %d: lane %d bypass request for tag %02x matched %d buses"
                                     % (cycle, entry.lane, source.tag, len(matches)))
        for entry in self.issued_at(cycle - 3):
            for index, source in enumerate(entry.sources):
                path = entry.paths[index]
                value = 0
                if path == "rf":
                    value = inputs.rf_rdata[2 * entry.lane + index]
                elif path == "direct":
                    result = outputs.res.get(source.lane)
                    if result is not None and result[0] == source.tag:
                        value = result[1]
                    else:
                        value = None
                elif path == "bypass":
                    value = entry.bypass[index]
                if value is None:
                    if entry.kill is None:
                        raise ModelError("cycle %d: lane %d operand %d has no data on path %s"
                                         % (cycle, entry.lane, index + 1, path))
                    value = 0
                entry.operands[index] = value
            entry.result, entry.taken, entry.mispredict = execute(entry.op.opcode, entry.operands[0],
                                                                  entry.operands[1], entry.op.imm)

    def redirect_pick(self, cycle, flush_seen):
        if flush_seen is not None and self.record is not None:
            flush_rob = flush_seen[1]
            if self.record == flush_rob or rob_killed(self.record, flush_rob):
                self.record = None
        candidates = [entry for entry in self.issued_at(cycle - 5)
                      if entry.mispredict and entry.alive(cycle, 1)]
        if not candidates:
            return
        oldest = candidates[0]
        for entry in candidates[1:]:
            if rob_older(entry.op.rob, oldest.op.rob):
                oldest = entry
        if self.record is None or rob_older(oldest.op.rob, self.record):
            self.record = oldest.op.rob
            self.redir_schedule[cycle + 1] = oldest
