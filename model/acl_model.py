"""Bit-exact transaction model of the Bengaline-ACL classifier."""

RULES = 64
SLICES = 4
BOUNDARIES = 60
ALL_RULES = (1 << RULES) - 1

# BANK CODES
CODE_PROTO = 8
CODE_PORT0 = 9
CODE_PORT1 = 10
CODE_IDLE = 15
RESET_MAP = [0, 1, 2, 3, 4, 5, 6, 7, CODE_PROTO, CODE_IDLE, CODE_PORT0]
BANK_DEPTH = [256] * 10 + [128]
PORT_BANK = 10

# RING
OP_RESERVED = 0
OP_READ = 1
OP_WRITE = 2
OP_RESPONSE = 3
STATUS_OK = 0
STATUS_CORE_RESET = 1
STATUS_BAD_ADDRESS = 2
STATUS_NO_TIME = 3

# TOP REGISTERS
TOP_ID = 0x00
TOP_STATUS = 0x01
TOP_EPOCH_SWAP = 0x02
TOP_SCRATCH = 0x03
ID_VALUE = 0x41434C00

# FRONTEND REGISTERS
FE_STATUS = 0x00
FE_LOOKUPS = 0x01
FE_FRAGMENTS = 0x02
FE_BOUNDARY0 = 0x40
FE_BOUNDARY1 = 0x80

# SLICE REGISTERS
SL_STATUS = 0x00
SL_ENABLE_LO = 0x01
SL_ENABLE_HI = 0x02
SL_HOLD_LO = 0x03
SL_HOLD_HI = 0x04
SL_STAGE_CHUNK = 0x08
SL_STAGE_PROTO = 0x10
SL_STAGE_PORT = 0x11
SL_STAGE_PRIORITY = 0x12
SL_COMMIT = 0x13
SL_DIRECT_ENTRY = 0x14
SL_DIRECT_DATA_LO = 0x15
SL_DIRECT_DATA_HI = 0x16
SL_PORT_REGISTER = 0x17
SL_TABLE_REPLACE = 0x18
SL_BANK_MAP_LO = 0x19
SL_BANK_MAP_HI = 0x1A
SL_PRIORITY = 0x20

MASK32 = 0xFFFFFFFF


class Indeterminate(Exception):
    """A lookup read a table bit of an enabled rule whose value is not known."""


def popcount(value):
    return bin(value).count("1")


def interval_index(port, boundaries):
    return sum(1 for boundary in boundaries if port >= boundary)


def key_fields(key):
    source = (key >> 80) & MASK32
    destination = (key >> 48) & MASK32
    address = (source << 32) | destination
    chunks = [(address >> (56 - 8 * k)) & 0xFF for k in range(8)]
    return {
        "chunks": chunks,
        "port": (key >> 32) & 0xFFFF,
        "proto": (key >> 24) & 0xFF,
        "fragment": (key >> 23) & 1,
        "tag": key & 0x7FFFFF,
    }


def make_key(source, destination, port, proto, fragment, tag):
    return ((source & MASK32) << 80) | ((destination & MASK32) << 48) | ((port & 0xFFFF) << 32) \
        | ((proto & 0xFF) << 24) | ((fragment & 1) << 23) | (tag & 0x7FFFFF)


def result_word(tag, hit, slice_index, rule):
    if not hit:
        return (tag & 0x7FFFFF) << 9
    return ((tag & 0x7FFFFF) << 9) | (1 << 8) | (slice_index << 6) | rule


class Stage:
    def __init__(self):
        self.chunk = [0] * 8           # {mask, value} as written, 16 bits
        self.proto = 0
        self.port = 0
        self.priority = 0

    def copy(self):
        other = Stage()
        other.chunk = list(self.chunk)
        other.proto = self.proto
        other.port = self.port
        other.priority = self.priority
        return other

    def column_bit(self, table, entry):
        if table < 8 or table == 8:
            field = self.chunk[table] if table < 8 else self.proto
            value = field & 0xFF
            mask = (field >> 8) & 0xFF
            return int((entry & mask) == (value & mask))
        low = self.port & 0x3F
        high = (self.port >> 8) & 0x3F
        any_port = (self.port >> 16) & 1
        if entry == 63:
            return any_port
        return int(bool(any_port) or (low <= entry <= high))


class Slice:
    def __init__(self, index):
        self.index = index
        self.value = [[0] * depth for depth in BANK_DEPTH]
        self.known = [[0] * depth for depth in BANK_DEPTH]
        self.reset()

    # RESET
    def reset(self):
        self.bank_map = list(RESET_MAP)
        self.epoch = 0
        self.enable = 0
        self.hold = 0
        self.priority = [0] * RULES
        self.stage = Stage()
        self.direct_entry = 0
        self.direct_lo = 0
        self.stage_refused = 0
        self.direct_refused = 0
        self.job = None                # pending commit, replace or copy-back
        self.registered = None         # idle epoch whose port bank is held

    def scramble_idle_banks(self):
        """A reset during a copy leaves the copy target partly written."""
        for bank in range(11):
            self.known[bank] = [0] * BANK_DEPTH[bank]

    # BANKS
    def bank_of(self, code):
        for bank, bank_code in enumerate(self.bank_map):
            if bank_code == code:
                return bank
        return None

    def spare(self):
        for bank in range(10):
            if self.bank_map[bank] == CODE_IDLE:
                return bank
        return None

    def table_bank(self, table, epoch):
        if table < 9:
            return self.bank_of(table)
        return self.bank_of(CODE_PORT0 + epoch)

    def busy(self):
        return self.job is not None or self.registered is not None

    def copying(self):
        return self.job is not None and self.job["kind"] in ("commit", "copy_back")

    def port_ready(self, epoch):
        return self.bank_of(CODE_PORT0 + epoch) is not None and not self.copying()

    # LOOKUP
    def match(self, chunks, proto, index, epoch, enable=None, hold=None):
        enable = self.enable if enable is None else enable
        hold = self.hold if hold is None else hold
        active = enable & ~hold & ALL_RULES
        vector = active
        entries = list(chunks) + [proto, index]
        for table in range(10):
            bank = self.table_bank(table, epoch)
            if bank is None:
                raise Indeterminate("slice %d has no bank for table %d" % (self.index, table))
            entry = entries[table]
            if self.known[bank][entry] & active != active:
                raise Indeterminate("slice %d table %d entry %d" % (self.index, table, entry))
            vector &= self.value[bank][entry]
        return vector

    def winner(self, vector):
        best = None
        for rule in range(RULES):
            if (vector >> rule) & 1:
                if best is None or self.priority[rule] < self.priority[best]:
                    best = rule
        return best

    # COPY ENGINE
    def copy_table(self, source, target, entries, rule=None, stage=None, table=None):
        for entry in range(entries):
            word = self.value[source][entry]
            known = self.known[source][entry]
            if rule is not None:
                bit = stage.column_bit(table, entry)
                word = (word & ~(1 << rule)) | (bit << rule)
                known |= 1 << rule
            self.value[target][entry] = word
            self.known[target][entry] = known

    def accept_commit(self, data):
        rule = data & 0x3F
        mask = (data >> 16) & 0x3FF
        self.job = {"kind": "commit", "rule": rule, "mask": mask, "stage": self.stage.copy()}
        if popcount(mask) >= 2:
            self.hold |= 1 << rule

    def finish(self):
        """Runs the pending job to its end, as the copy engine does over many reserved slots."""
        job = self.job
        if job is None:
            return
        if job["kind"] == "commit":
            rule = job["rule"]
            for table in range(10):
                if not (job["mask"] >> table) & 1:
                    continue
                source = self.table_bank(table, self.epoch)
                target = self.spare()
                entries = 64 if table == 9 else 256
                self.copy_table(source, target, entries, rule, job["stage"], table)
                code = self.bank_map[source]
                self.bank_map[target] = code
                self.bank_map[source] = CODE_IDLE
                if table == 9:
                    self.copy_table(target, PORT_BANK, 64)
                    self.bank_map[PORT_BANK] = code
                    self.bank_map[target] = CODE_IDLE
            self.priority[rule] = job["stage"].priority
            self.hold &= ~(1 << rule)
        elif job["kind"] == "replace":
            target = self.spare()
            source = self.bank_of(job["table"])
            self.bank_map[target] = job["table"]
            self.bank_map[source] = CODE_IDLE
        elif job["kind"] == "copy_back":
            source = self.bank_of(CODE_PORT0 + self.epoch)
            self.bank_map[PORT_BANK] = CODE_IDLE
            self.copy_table(source, PORT_BANK, 64)
            self.bank_map[PORT_BANK] = CODE_PORT0 + self.epoch
            self.bank_map[source] = CODE_IDLE
        self.job = None

    def new_epoch(self, epoch):
        if epoch == self.epoch:
            return
        self.epoch = epoch
        if self.registered == epoch:
            self.registered = None
            self.job = {"kind": "copy_back"}

    # REGISTERS
    def status(self):
        return int(self.busy()) | (self.stage_refused << 1) | (self.direct_refused << 2) \
            | (int(self.copying()) << 4) | (int(self.registered is not None) << 5) | (self.epoch << 6)

    def read(self, address):
        if address == SL_STATUS:
            return self.status()
        if address == SL_ENABLE_LO:
            return self.enable & MASK32
        if address == SL_ENABLE_HI:
            return self.enable >> 32
        if address == SL_HOLD_LO:
            return self.hold & MASK32
        if address == SL_HOLD_HI:
            return self.hold >> 32
        if SL_STAGE_CHUNK <= address < SL_STAGE_CHUNK + 8:
            return self.stage.chunk[address - SL_STAGE_CHUNK]
        if address == SL_STAGE_PROTO:
            return self.stage.proto
        if address == SL_STAGE_PORT:
            return self.stage.port
        if address == SL_STAGE_PRIORITY:
            return self.stage.priority
        if address == SL_DIRECT_ENTRY:
            return self.direct_entry
        if address == SL_DIRECT_DATA_LO:
            return self.direct_lo
        if address == SL_BANK_MAP_LO:
            return sum(self.bank_map[bank] << (4 * bank) for bank in range(8))
        if address == SL_BANK_MAP_HI:
            return sum(self.bank_map[8 + bank] << (4 * bank) for bank in range(3))
        if SL_PRIORITY <= address < SL_PRIORITY + 16:
            base = 4 * (address - SL_PRIORITY)
            return sum(self.priority[base + j] << (8 * j) for j in range(4))
        return 0

    def write(self, address, data):
        data &= MASK32
        if address == SL_STATUS:
            if (data >> 1) & 1:
                self.stage_refused = 0
            if (data >> 2) & 1:
                self.direct_refused = 0
        elif address == SL_ENABLE_LO:
            self.enable = (self.enable & ~MASK32) | data
        elif address == SL_ENABLE_HI:
            self.enable = (self.enable & MASK32) | (data << 32)
        elif SL_STAGE_CHUNK <= address <= SL_STAGE_PRIORITY:
            if self.busy():
                self.stage_refused = 1
            elif address < SL_STAGE_PROTO:
                self.stage.chunk[address - SL_STAGE_CHUNK] = data & 0xFFFF
            elif address == SL_STAGE_PROTO:
                self.stage.proto = data & 0xFFFF
            elif address == SL_STAGE_PORT:
                self.stage.port = data & 0x13F3F
            else:
                self.stage.priority = data & 0xFF
        elif address == SL_COMMIT:
            if not self.busy():
                self.accept_commit(data)
        elif address in (SL_DIRECT_ENTRY, SL_DIRECT_DATA_LO, SL_DIRECT_DATA_HI):
            if self.busy():
                self.direct_refused = 1
            elif address == SL_DIRECT_ENTRY:
                self.direct_entry = data & 0xFF
            elif address == SL_DIRECT_DATA_LO:
                self.direct_lo = data
            else:
                spare = self.spare()
                self.value[spare][self.direct_entry] = (data << 32) | self.direct_lo
                self.known[spare][self.direct_entry] = (1 << 64) - 1
                self.direct_entry = (self.direct_entry + 1) & 0xFF
        elif address == SL_PORT_REGISTER:
            if data & 1:
                if self.busy():
                    self.direct_refused = 1
                else:
                    self.registered = 1 - self.epoch
                    self.bank_map[self.spare()] = CODE_PORT0 + self.registered
            elif self.registered is not None:
                bank = self.bank_of(CODE_PORT0 + self.registered)
                self.bank_map[bank] = CODE_IDLE
                self.registered = None
        elif address == SL_TABLE_REPLACE:
            if self.busy():
                self.direct_refused = 1
            elif (data & 0xF) <= 8:
                self.job = {"kind": "replace", "table": data & 0xF}


class Classifier:
    def __init__(self):
        self.slices = [Slice(index) for index in range(SLICES)]
        self.reset_core()

    # RESET
    def reset_core(self):
        for slice_ in self.slices:
            if slice_.job is not None:
                slice_.scramble_idle_banks()
            slice_.reset()
        self.epoch = 0
        self.swap_pending = None
        self.swap_refused = 0
        self.scratch = 0
        self.boundaries = [[0] * BOUNDARIES, [0] * BOUNDARIES]
        self.boundary_refused = 0
        self.frontend_epoch = 0
        self.lookups = 0
        self.fragments = 0

    # LOOKUP
    def lookup(self, key, count=True):
        fields = key_fields(key)
        index = interval_index(fields["port"], self.boundaries[self.epoch])
        best = None
        for slice_ in self.slices:
            vector = slice_.match(fields["chunks"], fields["proto"], index, self.epoch)
            rule = slice_.winner(vector)
            if rule is None:
                continue
            candidate = (slice_.priority[rule], slice_.index, rule)
            if best is None or candidate < best:
                best = candidate
        if count:
            self.lookups = (self.lookups + 1) & MASK32
            self.fragments = (self.fragments + fields["fragment"]) & MASK32
            self.frontend_epoch = self.epoch
        if best is None:
            return result_word(fields["tag"], 0, 0, 0)
        return result_word(fields["tag"], 1, best[1], best[2])

    # ENGINE
    def finish_all(self):
        """Completes every pending swap and copy, in the order the hardware would."""
        for slice_ in self.slices:
            if slice_.job is not None and slice_.job["kind"] != "copy_back":
                slice_.finish()
        if self.swap_pending is not None:
            self.epoch = self.swap_pending
            self.frontend_epoch = self.epoch
            self.swap_pending = None
            for slice_ in self.slices:
                slice_.new_epoch(self.epoch)
        for slice_ in self.slices:
            slice_.finish()

    def busy(self):
        return any(slice_.busy() for slice_ in self.slices) or self.swap_pending is not None

    # REGISTERS
    def read(self, block, address):
        if block == 0:
            if address == TOP_ID:
                return ID_VALUE
            if address == TOP_STATUS:
                return int(self.swap_pending is not None) | (self.swap_refused << 1) | (self.epoch << 2)
            if address == TOP_SCRATCH:
                return self.scratch
            return 0
        if block == 1:
            if address == FE_STATUS:
                return self.boundary_refused | (self.frontend_epoch << 1)
            if address == FE_LOOKUPS:
                return self.lookups
            if address == FE_FRAGMENTS:
                return self.fragments
            for epoch, base in ((0, FE_BOUNDARY0), (1, FE_BOUNDARY1)):
                if base <= address < base + BOUNDARIES:
                    return self.boundaries[epoch][address - base]
            return 0
        if 2 <= block <= 5:
            return self.slices[block - 2].read(address)
        return 0

    def write(self, block, address, data):
        data &= MASK32
        if block == 0:
            if address == TOP_STATUS and (data >> 1) & 1:
                self.swap_refused = 0
            elif address == TOP_EPOCH_SWAP:
                target = data & 1
                ready = all(slice_.port_ready(target) for slice_ in self.slices)
                if ready and self.swap_pending is None:
                    self.swap_pending = target
                else:
                    self.swap_refused = 1
            elif address == TOP_SCRATCH:
                self.scratch = data
        elif block == 1:
            if address == FE_STATUS and data & 1:
                self.boundary_refused = 0
            elif address == FE_LOOKUPS:
                self.lookups = 0
            elif address == FE_FRAGMENTS:
                self.fragments = 0
            for epoch, base in ((0, FE_BOUNDARY0), (1, FE_BOUNDARY1)):
                if base <= address < base + BOUNDARIES:
                    if epoch == self.epoch:
                        self.boundary_refused = 1
                    else:
                        self.boundaries[epoch][address - base] = data & 0xFFFF
        elif 2 <= block <= 5:
            self.slices[block - 2].write(address, data)

    # RING
    def ring_packet(self, words, status=None):
        """Returns the four words that leave the stop for one whole packet that arrived."""
        header, address, data0, data1 = [word & 0xFFFF for word in words]
        opcode = header >> 14
        hop = header & 0xFF
        if opcode in (OP_RESERVED, OP_RESPONSE):
            return [header, address, data0, data1]
        if hop != 0:
            return [(header & 0xFF00) | (hop - 1), address, data0, data1]
        block = address >> 8
        register = address & 0xFF
        if status is None:
            status = STATUS_OK if block <= 5 else STATUS_BAD_ADDRESS
        response = (OP_RESPONSE << 14) | (status << 12)
        if opcode == OP_WRITE:
            if status == STATUS_OK:
                self.write(block, register, (data0 << 16) | data1)
            return [response, address, data0, data1]
        value = self.read(block, register) if status == STATUS_OK else 0
        return [response, address, value >> 16, value & 0xFFFF]

    def ring_stream(self, inputs):
        """Maps a list of (valid, word) ring cycles to the list seen on ring_out, 12 cycles later.

        Words of a partial packet are dropped. No reset occurs inside the stream.
        """
        outputs = [(0, 0)] * len(inputs)
        start = None
        for cycle, (valid, _word) in enumerate(inputs + [(0, 0)]):
            if valid and start is None:
                start = cycle
            if start is not None and (not valid or cycle - start == 4):
                if cycle - start == 4:
                    words = [inputs[start + k][1] for k in range(4)]
                    for k, word in enumerate(self.ring_packet(words)):
                        outputs[start + k] = (1, word)
                    start = cycle if valid else None
                else:
                    start = None
        return outputs


def ring_header(opcode, hop, status=0, reserved=0):
    return (opcode << 14) | (status << 12) | (reserved << 8) | (hop & 0xFF)
