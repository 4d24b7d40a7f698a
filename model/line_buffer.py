from collections import deque

BANKS = 4
ENTRIES = 256
COLUMNS = BANKS * ENTRIES
READ_DEPTH = 4
WRITE_DEPTH = 4
RESPONSE_DEPTH = 2


def bank_rotated(column):
    return (column + column // 16) % BANKS


def bank_plain(column):
    return column % BANKS


def index_of(column):
    return column // BANKS


def round_robin(last, candidates, count):
    for step in range(1, count + 1):
        choice = (last + step) % count
        if choice in candidates:
            return choice
    return None


class Read:
    __slots__ = ("column", "partition", "expected", "ordered", "forwarded", "record")

    def __init__(self, column, partition):
        self.column = column
        self.partition = partition
        self.expected = None
        self.ordered = True
        self.forwarded = False
        self.record = None


class Write:
    __slots__ = ("column", "record", "partition", "age")

    def __init__(self, column, record, partition, age):
        self.column = column
        self.record = record
        self.partition = partition
        self.age = age


class LineBuffer:
    """The four banks cycle by cycle, with a check of every read against the
    youngest write that reached its bank before the grant."""

    def __init__(self, partitions=4, bank_of=bank_rotated):
        self.partitions = partitions
        self.bank_of = bank_of
        self.sram = [[0] * ENTRIES for _ in range(BANKS)]
        self.read_buffers = [[deque() for _ in range(partitions)] for _ in range(BANKS)]
        self.write_buffers = [[deque() for _ in range(partitions)] for _ in range(BANKS)]
        self.response_buffers = [[deque() for _ in range(partitions)] for _ in range(BANKS)]
        self.reserved = [[0] * partitions for _ in range(BANKS)]
        self.read_last = [partitions - 1] * BANKS
        self.write_last = [partitions - 1] * BANKS
        self.select_last = [BANKS - 1] * partitions
        self.stage1 = [None] * BANKS
        self.stage2 = [None] * BANKS
        self.age = 0

        # ghost state
        self.latest = [0] * COLUMNS
        self.unordered = set()

        # counters as in the register map
        self.cycles = 0
        self.reads = 0
        self.writes = 0
        self.conflict_cycles = 0
        self.forward_hits = 0
        self.unordered_writes = 0
        self.errors = []

    def idle(self):
        for bank in range(BANKS):
            if self.stage1[bank] or self.stage2[bank]:
                return False
            for part in range(self.partitions):
                if (self.read_buffers[bank][part] or self.write_buffers[bank][part]
                        or self.response_buffers[bank][part]):
                    return False
        return True

    def step(self, reads, writes):
        """One cycle. reads[p] is a column or None, writes[p] a (column, record)
        or None, both as they reach the banks in this cycle. Returns the
        lb_rsp of each partition and the credit pulses (bit b for bank b)."""
        read_credits = [0] * self.partitions
        write_credits = [0] * self.partitions
        arriving = [None] * BANKS
        waiting = False

        # ARRIVALS
        for part in range(self.partitions):
            if writes[part] is not None:
                column, record = writes[part]
                bank = self.bank_of(column)
                for other in range(self.partitions):
                    if other != part and any(w.column == column for w in self.write_buffers[bank][other]):
                        self.unordered_writes += 1
                        self.unordered.add(column)
                buffer = self.write_buffers[bank][part]
                if len(buffer) >= WRITE_DEPTH:
                    self.errors.append(f"write buffer overflow, partition {part}, bank {bank}")
                self.age += 1
                buffer.append(Write(column, record, part, self.age))
                self.latest[column] = record
            if reads[part] is not None:
                column = reads[part]
                bank = self.bank_of(column)
                buffer = self.read_buffers[bank][part]
                if len(buffer) >= READ_DEPTH:
                    self.errors.append(f"read buffer overflow, partition {part}, bank {bank}")
                buffer.append(Read(column, part))

        for bank in range(BANKS):
            writes_waiting = [p for p in range(self.partitions) if self.write_buffers[bank][p]]
            reads_waiting = [p for p in range(self.partitions)
                             if self.read_buffers[bank][p] and self.reserved[bank][p] < RESPONSE_DEPTH]

            # WRITE GRANT
            write_part = round_robin(self.write_last[bank], writes_waiting, self.partitions)
            granted_write = None
            if write_part is not None:
                self.write_last[bank] = write_part
                granted_write = self.write_buffers[bank][write_part][0]

            # READ GRANT AND FORWARDING COMPARE
            read_part = round_robin(self.read_last[bank], reads_waiting, self.partitions)
            granted_read = None
            if read_part is not None:
                self.read_last[bank] = read_part
                granted_read = self.read_buffers[bank][read_part].popleft()
                self.reserved[bank][read_part] += 1
                read_credits[read_part] |= 1 << bank
                column = granted_read.column
                matches = [w for p in range(self.partitions) for w in self.write_buffers[bank][p]
                           if w.column == column]
                if matches:
                    granted_read.forwarded = True
                    granted_read.record = max(matches, key=lambda w: w.age).record
                else:
                    granted_read.record = self.sram[bank][index_of(column)]
                granted_read.expected = self.latest[column]
                granted_read.ordered = column not in self.unordered
                self.reads += 1
                self.forward_hits += int(granted_read.forwarded)
            if any(self.read_buffers[bank][p] for p in range(self.partitions)):
                waiting = True

            # WRITE APPLIED AT THE EDGE
            if granted_write is not None:
                self.write_buffers[bank][write_part].popleft()
                self.sram[bank][index_of(granted_write.column)] = granted_write.record
                write_credits[write_part] |= 1 << bank
                self.writes += 1
                column = granted_write.column
                if column in self.unordered and not any(
                        w.column == column for p in range(self.partitions) for w in self.write_buffers[bank][p]):
                    self.unordered.discard(column)
                    self.latest[column] = self.sram[bank][index_of(column)]

            # PIPELINE
            arriving[bank] = self.stage2[bank]
            self.stage2[bank] = self.stage1[bank]
            self.stage1[bank] = granted_read

        # RESPONSE SELECTION
        responses = [None] * self.partitions
        for part in range(self.partitions):
            candidates = {}
            for bank in range(BANKS):
                if self.response_buffers[bank][part]:
                    candidates[bank] = self.response_buffers[bank][part][0]
                elif arriving[bank] is not None and arriving[bank].partition == part:
                    candidates[bank] = arriving[bank]
            chosen = round_robin(self.select_last[part], candidates, BANKS)
            for bank in range(BANKS):
                response = arriving[bank]
                if response is None or response.partition != part:
                    continue
                if bank == chosen and candidates[bank] is response:
                    continue
                self.response_buffers[bank][part].append(response)
                if len(self.response_buffers[bank][part]) > RESPONSE_DEPTH:
                    self.errors.append(f"response buffer overflow, partition {part}, bank {bank}")
            if chosen is None:
                continue
            self.select_last[part] = chosen
            response = candidates[chosen]
            if self.response_buffers[chosen][part] and self.response_buffers[chosen][part][0] is response:
                self.response_buffers[chosen][part].popleft()
            self.reserved[chosen][part] -= 1
            if response.ordered and response.record != response.expected:
                self.errors.append(
                    f"column {response.column}: partition {part} read {response.record:#x},"
                    f" youngest write {response.expected:#x}")
            responses[part] = (response.column, response.record)

        self.cycles += 1
        self.conflict_cycles += int(waiting)
        return responses, read_credits, write_credits
