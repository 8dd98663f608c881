# Transaction-level reference model of Oder-BTQ; the testbench scoreboard (tb/btq_scoreboard.sv) mirrors it step for step

NONE, UPDATE, ALLOCATE, AGE = 0, 1, 2, 3

QUEUE_DEPTH = 128
UPPER_ENTRIES = 16
TAGGED_ROWS = 512
BASE_ROWS = 256
LFSR_RESET = 0xACE1
CTRL_RESET = 0x7
AGING_PERIOD_RESET = 65536
AGING_PERIOD_FLOOR = 4096
ID_VALUE = 0x0BD70000

CSR_CTRL = 0x000
CSR_AGING_PERIOD = 0x004
CSR_STATUS = 0x008
CSR_ID = 0x00C
CSR_TRAINED = 0x010
CSR_ALLOCS = 0x014
CSR_ALLOC_DROP = 0x018
CSR_UPD_TAGMISS = 0x01C
CSR_SWEEPS = 0x020
CSR_RDR_IGNORED = 0x024
CSR_RET_SKIPPED = 0x028
CSR_RET_STRAY = 0x02C
CSR_DROPPED_BLOCKS = 0x030

COUNTER_NAMES = {
    CSR_TRAINED: "trained",
    CSR_ALLOCS: "allocs",
    CSR_ALLOC_DROP: "alloc_drop",
    CSR_UPD_TAGMISS: "upd_tagmiss",
    CSR_SWEEPS: "sweeps",
    CSR_RDR_IGNORED: "rdr_ignored",
    CSR_RET_SKIPPED: "ret_skipped",
    CSR_RET_STRAY: "ret_stray",
    CSR_DROPPED_BLOCKS: "dropped_blocks",
}


def lfsr_next(value):
    new_bit = ((value >> 15) ^ (value >> 13) ^ (value >> 12) ^ (value >> 10)) & 1
    return ((value << 1) | new_bit) & 0xFFFF


def base_index(pc):
    """Base bank, row and half for a block PC given as PC[47:5]."""
    bank = (pc >> 1) & 1
    row = (pc >> 2) & 0x7F
    half = pc & 1
    return bank, row, half


def group_fields(group, g):
    field = (group >> (10 * g)) & 0x3FF
    return (field >> 7) & 7, (field >> 4) & 7, (field >> 1) & 7, field & 1


def make_group(fields):
    value = 0
    for g, (prov, alt, ctr, altdir) in enumerate(fields):
        value |= ((prov & 7) << 7 | (alt & 7) << 4 | (ctr & 7) << 1 | (altdir & 1)) << (10 * g)
    return value


def tagged_entry(row, k):
    entry = (row >> (16 * k)) & 0xFFFF
    ctr = (entry >> 2) & 7
    if ctr >= 4:
        ctr -= 8
    return entry >> 5, ctr, entry & 3


def make_tagged_entry(tag, ctr, useful):
    return ((tag & 0x7FF) << 5) | ((ctr & 7) << 2) | (useful & 3)


def base_counter(row, half, slot):
    return (row >> (32 * half + 2 * slot)) & 3


class Block:
    def __init__(self, pc, mask, hist, group, idx, tag, uzero):
        self.pc = pc
        self.mask = mask
        self.hist = hist
        self.group = group
        self.idx = list(idx)
        self.tag = list(tag)
        self.uzero = uzero
        self.branch = 0
        self.taken = 0
        self.mispredict = 0
        self.upper_pointer = -1

    @property
    def upper(self):
        return self.pc >> 11

    def uzero_bit(self, t, g):
        return (self.uzero >> (4 * (t - 1) + g)) & 1


class BtqModel:
    def __init__(self, num_tables=7):
        self.num_tables = num_tables
        self.reset()

    # Core reset and clearing
    def reset(self):
        self.head = 0
        self.tail = 0
        self.entries = {}
        self.upper_value = [0] * UPPER_ENTRIES
        self.upper_refs = [0] * UPPER_ENTRIES
        self.upper_waiting = []
        self.tagged_rows = [[0] * TAGGED_ROWS for _ in range(self.num_tables + 1)]
        self.base = [0] * BASE_ROWS
        self.lfsr = LFSR_RESET
        self.ctrl = CTRL_RESET
        self.aging_period = AGING_PERIOD_RESET
        self.age_count = 0
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.last_alloc_table = 0
        self.cleared()

    def cleared(self):
        """Hook: every table row is zero again."""

    def row_changed(self, lane, index, value):
        """Hook: a table row took a new value (lane 0 is the base table)."""

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    # Queue state
    def live_count(self):
        return (self.tail - self.head) & 0xFF

    def distance(self, entry_id):
        return (entry_id - self.head) & 0xFF

    def classify(self, entry_id):
        d = self.distance(entry_id)
        if d < self.live_count():
            return "live"
        if d < QUEUE_DEPTH:
            return "unwritten"
        return "released"

    def is_live(self, entry_id):
        return self.classify(entry_id) == "live"

    def entry(self, entry_id):
        return self.entries[entry_id & 0x7F]

    def live_ids(self):
        return [(self.head + i) & 0xFF for i in range(self.live_count())]

    def upper_held(self):
        return sum(1 for refs in self.upper_refs if refs > 0)

    def upper_stalled(self):
        return len(self.upper_waiting) > 0

    # Upper-PC table
    def upper_attach(self, block):
        for i in range(UPPER_ENTRIES):
            if self.upper_refs[i] > 0 and self.upper_value[i] == block.upper:
                self.upper_refs[i] += 1
                block.upper_pointer = i
                return True
        for i in range(UPPER_ENTRIES):
            if self.upper_refs[i] == 0:
                self.upper_value[i] = block.upper
                self.upper_refs[i] = 1
                block.upper_pointer = i
                return True
        return False

    def upper_detach(self, block):
        if block.upper_pointer >= 0:
            self.upper_refs[block.upper_pointer] -= 1
            block.upper_pointer = -1
        elif block in self.upper_waiting:
            self.upper_waiting.remove(block)
        while self.upper_waiting and self.upper_attach(self.upper_waiting[0]):
            self.upper_waiting.pop(0)

    # Metadata write
    def write(self, block):
        entry_id = self.tail
        self.entries[entry_id & 0x7F] = block
        self.tail = (self.tail + 1) & 0xFF
        if self.upper_waiting or not self.upper_attach(block):
            self.upper_waiting.append(block)
        return entry_id

    # Redirect
    def squash_from(self, first_id):
        while self.tail != first_id:
            self.tail = (self.tail - 1) & 0xFF
            self.upper_detach(self.entries.pop(self.tail & 0x7F))

    def redirect(self, entry_id):
        kind = self.classify(entry_id)
        if kind == "live":
            self.squash_from((entry_id + 1) & 0xFF)
            block = self.entry(entry_id)
            return (1, block.pc, block.hist)
        if kind == "unwritten":
            self.count("rdr_ignored")
            return None
        self.squash_from(self.head)
        return (0, 0, 0)

    # Retire
    def retire(self, entry_id, slot, branch, taken, mispredict, end):
        if not self.is_live(entry_id):
            self.count("ret_stray")
            return
        block = self.entry(entry_id)
        if branch:
            bit = 1 << slot
            block.branch |= bit
            block.taken = (block.taken & ~bit) | (bit if taken else 0)
            block.mispredict = (block.mispredict & ~bit) | (bit if mispredict else 0)
        if end:
            while True:
                closed_id = self.head
                self.complete(self.entries.pop(closed_id & 0x7F))
                self.head = (self.head + 1) & 0xFF
                if closed_id == entry_id:
                    break
                self.count("ret_skipped")

    def complete(self, block):
        self.upper_detach(block)
        self.train(block)

    # One cycle at the ports: redirect first, then the write, then the records
    def cycle(self, redirect_id=None, write=None, records=()):
        response = None
        squashing = False
        tail_before = self.tail
        if redirect_id is not None:
            response = self.redirect(redirect_id)
            squashing = response is not None
        write_id = None
        if write is not None:
            if squashing:
                write_id = tail_before
            else:
                write_id = self.write(write)
        for record in records:
            self.retire(*record)
        return write_id, response

    # Training
    def lfsr_step(self):
        self.lfsr = lfsr_next(self.lfsr)
        return self.lfsr

    def train(self, block):
        if not self.ctrl & 1:
            self.count("dropped_blocks")
            return
        self.count("trained")
        requests = {}
        base_moves = {}
        for g in range(4):
            group_branches = (block.branch >> (4 * g)) & 0xF
            if not group_branches:
                continue
            taken_g = ((block.branch & block.taken) >> (4 * g)) & 0xF != 0
            prov, alt, ctr, altdir = group_fields(block.group, g)
            if prov == 0:
                for s in range(4 * g, 4 * g + 4):
                    if (block.branch >> s) & 1:
                        base_moves[s] = (block.taken >> s) & 1
            elif prov <= self.num_tables:
                provider_dir = 0 if ctr & 4 else 1
                up = down = 0
                if provider_dir != altdir:
                    up = 1 if provider_dir == taken_g else 0
                    down = 1 - up
                requests.setdefault(prov, {})[g] = (UPDATE, int(taken_g), up, down)
        mispredicted = block.branch & block.mispredict
        if self.ctrl & 2 and mispredicted:
            s = (mispredicted & -mispredicted).bit_length() - 1
            g = s // 4
            prov = group_fields(block.group, g)[0]
            candidates = [t for t in range(prov + 1, self.num_tables + 1) if block.uzero_bit(t, g)]
            if candidates:
                r = self.lfsr_step() & 3
                if r != 0 or len(candidates) == 1:
                    choice = candidates[0]
                else:
                    choice = candidates[1]
                self.last_alloc_table = choice
                requests.setdefault(choice, {})[g] = (ALLOCATE, (block.taken >> s) & 1, 0, 0)
        if base_moves:
            self.apply_base(block.pc, base_moves)
        for t in sorted(requests):
            self.apply_tagged(t, block.idx[t], block.tag[t], requests[t])
        self.age_count += 1
        if self.ctrl & 4 and self.age_count >= self.aging_period:
            self.sweep()
            self.age_count = 0

    def apply_base(self, pc, moves):
        bank, row, half = base_index(pc)
        index = bank * 128 + row
        value = self.base[index]
        for slot, direction in moves.items():
            shift = 32 * half + 2 * slot
            counter = (value >> shift) & 3
            counter = min(counter + 1, 3) if direction else max(counter - 1, 0)
            value = (value & ~(3 << shift)) | (counter << shift)
        self.set_base(index, value)

    def apply_tagged(self, t, index, tag, ops):
        value = self.tagged_rows[t][index]
        for k, (op, direction, up, down) in ops.items():
            old_tag, ctr, useful = tagged_entry(value, k)
            if op == UPDATE:
                if old_tag != tag:
                    self.count("upd_tagmiss")
                    continue
                ctr = min(ctr + 1, 3) if direction else max(ctr - 1, -4)
                if up:
                    useful = min(useful + 1, 3)
                if down:
                    useful = max(useful - 1, 0)
                new_entry = make_tagged_entry(old_tag, ctr, useful)
            elif op == ALLOCATE:
                if useful != 0:
                    self.count("alloc_drop")
                    continue
                self.count("allocs")
                new_entry = make_tagged_entry(tag, 0 if direction else -1, 0)
            else:
                continue
            value = (value & ~(0xFFFF << (16 * k))) | (new_entry << (16 * k))
        self.set_tagged(t, index, value)

    def sweep(self):
        self.count("sweeps")
        for t in range(1, self.num_tables + 1):
            for index in range(TAGGED_ROWS):
                value = self.tagged_rows[t][index]
                for k in range(4):
                    if (value >> (16 * k)) & 3:
                        value -= 1 << (16 * k)
                self.set_tagged(t, index, value)

    def set_tagged(self, t, index, value):
        if self.tagged_rows[t][index] != value:
            self.tagged_rows[t][index] = value
            self.row_changed(t, index, value)

    def set_base(self, index, value):
        if self.base[index] != value:
            self.base[index] = value
            self.row_changed(0, index, value)

    # Registers
    def status(self):
        return self.live_count() << 8 | self.upper_held() << 16

    def csr_read(self, addr):
        if addr == CSR_CTRL:
            return self.ctrl, 0
        if addr == CSR_AGING_PERIOD:
            return self.aging_period, 0
        if addr == CSR_STATUS:
            return self.status(), 0
        if addr == CSR_ID:
            return ID_VALUE | self.num_tables, 0
        if addr in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[addr]], 0
        return 0, 1

    def csr_write(self, addr, data):
        if addr == CSR_CTRL:
            self.ctrl = data & 7
            return 0
        if addr == CSR_AGING_PERIOD:
            self.aging_period = max(data & 0x1FFFF, AGING_PERIOD_FLOOR)
            return 0
        return 1
