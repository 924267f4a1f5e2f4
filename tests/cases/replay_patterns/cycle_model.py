DEPTH = 32
CYCLE_LIMIT = 100000

# The order bits have no reset. A bit that is never written is modelled as
# starting at 1, and a pattern searched for it is not known to work from 0.
UNWRITTEN_ORDER_BIT = 1


# AGE MATRIX FAULTS
# Each fault sits on the order bit (row, column), row < column. A write rule
# gives the value the faulty bit takes in a cycle, or None to keep it, from
# the load strobe and the free one-hot bits of row and column. A fault with
# row_grant_ignores_column leaves the bit intact but drops the column's
# request from the row's own grant.
def never_written(load, row, column):
    return None


def written_by_row_only(load, row, column):
    return column if load and row else None


class OrderFault:
    def __init__(self, row, column, write_rule=None, row_grant_ignores_column=False):
        self.row = row
        self.column = column
        self.write_rule = write_rule
        self.row_grant_ignores_column = row_grant_ignores_column


class Entry:
    def __init__(self, update, predecessor, ready, wake):
        self.update = update
        self.predecessor = predecessor
        self.ready = ready
        self.wake = wake
        self.selected = False


class Update:
    def __init__(self, line, ident, replay):
        self.line = line
        self.ident = ident
        self.replay = replay
        self.live = replay
        self.claimed = False


class Result:
    def __init__(self):
        self.cycles = 0
        self.most_requests = 0
        self.caught = None       # (kind, cycle) of a cycle with no grant or two
        self.both_valid = 0      # cycles with both entries of the pair valid
        self.one_requests = 0    # ... and exactly one of them requesting
        self.both_request = 0    # cycles with both requesting
        self.third_between = 0   # ... and a third request between them in age
        self.wrong_valid = 0     # cycles with both valid and the faulty bit wrong
        self.wrong_requests = 0  # ... and both requesting


class LaneModel:
    def __init__(self, lines, fault=None, pair=None):
        self.pending = list(lines)
        self.fault = fault
        self.pair = pair if pair is not None else (fault.row, fault.column) if fault else None
        self.pipe = {}           # stage 3 to 7 -> update
        self.stage1 = None
        self.stage2 = None
        self.entries = [None] * DEPTH
        self.order = [[0] * DEPTH for _ in range(DEPTH)]
        self.faulty_bit = UNWRITTEN_ORDER_BIT
        self.owner = {}          # line -> ident of its newest update
        self.credits = DEPTH
        self.credit_return = 0
        self.next_ident = 0
        self.result = Result()

    def busy(self):
        return self.pending or self.pipe or self.stage1 or self.stage2 or any(self.entries)

    def true_older(self, first, second):
        if first < second:
            return self.order[first][second]
        return 1 - self.order[second][first]

    def order_bit(self, row, column, granting):
        fault = self.fault
        if fault is None or (row, column) != (fault.row, fault.column):
            return self.order[row][column]
        if fault.row_grant_ignores_column:
            return 1 if granting == row else self.order[row][column]
        return self.faulty_bit

    def grants(self, requests):
        granted = []
        for index in requests:
            blocked = False
            for other in requests:
                if other < index and self.order_bit(other, index, index):
                    blocked = True
                elif other > index and not self.order_bit(index, other, index):
                    blocked = True
            if not blocked:
                granted.append(index)
        return granted

    def count_pair(self, requests):
        first, second = self.pair
        result = self.result
        if not (self.entries[first] and self.entries[second]):
            return
        result.both_valid += 1
        if (first in requests) != (second in requests):
            result.one_requests += 1
        if first in requests and second in requests:
            result.both_request += 1
            for third in requests:
                if third in self.pair:
                    continue
                if (self.true_older(first, third) and self.true_older(third, second)) or \
                   (self.true_older(second, third) and self.true_older(third, first)):
                    result.third_between += 1
                    break

    def count_wrong_bit(self, requests):
        fault = self.fault
        if not (self.entries[fault.row] and self.entries[fault.column]):
            return
        if self.order_bit(fault.row, fault.column, None) == self.order[fault.row][fault.column]:
            return
        self.result.wrong_valid += 1
        if fault.row in requests and fault.column in requests:
            self.result.wrong_requests += 1

    def owner_state(self, update):
        owner = self.owner.get(update.line)
        if owner is None:
            return None, None
        if update.claimed:
            return owner, "wait"
        stage = next((number for number, other in self.pipe.items() if other.live and other.ident == owner), None)
        queued = any(entry and entry.update.ident == owner for entry in self.entries)
        if stage in (3, 4) or queued:
            return owner, "wait"
        if stage == 5:
            return owner, "wake"
        if stage in (6, 7):
            return owner, "ready"
        return owner, None

    def step(self):
        result = self.result
        cycle = result.cycles

        # requests and grant
        requests = [index for index, entry in enumerate(self.entries)
                    if entry and not entry.selected and (entry.ready or entry.wake)]
        result.most_requests = max(result.most_requests, len(requests))
        granted = self.grants(requests)
        if requests and not granted:
            result.caught = ("no grant", cycle)
            return False
        if len(granted) > 1:
            result.caught = ("two grants", cycle)
            return False
        if self.pair:
            self.count_pair(set(requests))
        if self.fault:
            self.count_wrong_bit(set(requests))

        # S0 issue
        issue = None
        if granted:
            issue = Update(self.entries[granted[0]].update.line, self.entries[granted[0]].update.ident, True)
        elif self.pending and self.credits > 0:
            issue = Update(self.pending.pop(0), self.next_ident, False)
            self.next_ident += 1
            self.credits -= 1

        # S2 tag lookup
        stage2 = self.stage2
        free_index = next((index for index, entry in enumerate(self.entries) if entry is None), None)
        waking = self.pipe.get(5)
        new_entry = None
        load = stage2 is not None and not stage2.replay
        if load:
            predecessor, state = self.owner_state(stage2)
            self.owner[stage2.line] = stage2.ident
            if state:
                new_entry = Entry(stage2, predecessor, state == "ready", state == "wake")
            stage2.live = state is None

        # pipeline advance
        pipe = {number + 1: update for number, update in self.pipe.items() if number < 7}
        if stage2 is not None and stage2.live:
            pipe[3] = stage2

        # credits
        self.credits += self.credit_return
        self.credit_return = 1 if load and stage2.live else 0

        # queue entries
        for index, entry in enumerate(self.entries):
            if entry is None:
                continue
            if entry.selected:
                self.entries[index] = None
                self.credits += 1
                continue
            if entry.wake:
                entry.ready = True
            entry.wake = bool(waking and waking.live and not entry.ready and entry.predecessor == waking.ident)
        if granted:
            self.entries[granted[0]].selected = True

        # age matrix write
        onehot = [0] * DEPTH
        if free_index is not None:
            onehot[free_index] = 1
        fault = self.fault
        if fault is not None and fault.write_rule is not None:
            value = fault.write_rule(load, onehot[fault.row], onehot[fault.column])
            if value is not None:
                self.faulty_bit = value
        if load and free_index is not None:
            for other in range(DEPTH):
                if other < free_index:
                    self.order[other][free_index] = 1
                elif other > free_index:
                    self.order[free_index][other] = 0
            if new_entry:
                self.entries[free_index] = new_entry

        # stage registers
        following = self.stage1
        if following is not None and not following.replay and load and stage2.line == following.line:
            following.claimed = True
        self.pipe = pipe
        self.stage2 = following
        self.stage1 = issue
        result.cycles += 1
        return True


def simulate(lines, fault=None, pair=None):
    model = LaneModel(lines, fault, pair)
    while model.busy() and model.result.cycles < CYCLE_LIMIT:
        if not model.step():
            break
    return model.result
