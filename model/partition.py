from collections import deque

from availability import avail_bits, ctu_blocks
from line_buffer import BANKS, bank_rotated
from record import pack, unpack

CONTEXT_DEPTH = 16
CREDITS = 4
WRITE_QUEUE = 2


class Query:
    __slots__ = ("bx", "by", "avail", "left", "above", "above_right", "waits")

    def __init__(self, bx, by):
        self.bx = bx
        self.by = by
        self.avail = 0
        self.left = 0
        self.above = 0
        self.above_right = 0
        self.waits = {}

    @property
    def done(self):
        return not self.waits


class Partition:
    """Register files, above-row fill and line-buffer write queue of one engine.

    Within one cycle the caller applies queries before write-backs, so a query
    sees the records stored at the end of the previous cycle.
    """

    def __init__(self, bank_of=bank_rotated, overlap=False, write_queue=WRITE_QUEUE):
        self.bank_of = bank_of
        self.overlap = overlap
        self.write_queue_depth = write_queue
        self.x0 = 0
        self.blocks = 16
        self.standard = 0
        self.width = 1024
        self.usable = 0
        self.left = [0] * CONTEXT_DEPTH
        self.above = [0] * (CONTEXT_DEPTH + 1)
        self.pending = [False] * (CONTEXT_DEPTH + 1)
        self.written = [False] * (CONTEXT_DEPTH + 1)
        self.fill = deque()
        self.awaiting = {}
        self.write_queue = deque()
        self.read_credits = [CREDITS] * BANKS
        self.write_credits = [CREDITS] * BANKS
        self.waiting_queries = []
        self.errors = []

    # ENGINE SIDE
    def ctu_ready(self):
        if self.overlap:
            return not self.fill
        return not self.fill and not self.awaiting

    def write_back_ready(self, incoming=0):
        return len(self.write_queue) + incoming < self.write_queue_depth

    def command(self, x0, size, standard, width, usable):
        self.x0 = x0
        self.blocks = ctu_blocks(size)
        self.standard = standard
        self.width = width
        self.usable = usable
        for entry in range(CONTEXT_DEPTH + 1):
            column = x0 + entry
            read = entry <= self.blocks and column < width
            self.pending[entry] = read
            self.written[entry] = False
            if read:
                self.fill.append(column)
                self.awaiting[column] = self.awaiting.get(column, 0) + 1
        return list(self.fill)

    def write_back(self, bx, by, info):
        assert bx < self.blocks and by < self.blocks
        record = pack(info, self.standard)
        self.left[by] = record
        self.above[bx] = record
        self.written[bx] = True
        if by == self.blocks - 1:
            if len(self.write_queue) >= self.write_queue_depth:
                self.errors.append("write-back accepted with the write queue full")
            self.write_queue.append((self.x0 + bx, record))

    def query(self, bx, by):
        bx %= self.blocks
        by %= self.blocks
        result = Query(bx, by)
        result.avail = avail_bits(bx, by, self.blocks, self.x0, self.width, self.usable)
        if result.avail & 1:
            result.left = unpack(self.left[by], self.standard)
        for bit, entry, name in ((2, bx, "above"), (4, bx + 1, "above_right")):
            if not result.avail & bit:
                continue
            if self.pending[entry] and not self.written[entry]:
                result.waits[self.x0 + entry] = name
            else:
                setattr(result, name, unpack(self.above[entry], self.standard))
        if result.waits:
            self.waiting_queries.append(result)
        return result

    # LINE-BUFFER SIDE
    def fill_response(self, column, record):
        count = self.awaiting.get(column, 0)
        if count == 0:
            self.errors.append(f"fill response of column {column} that no read asked for")
            return
        if count == 1:
            del self.awaiting[column]
        else:
            self.awaiting[column] = count - 1

        for query in self.waiting_queries:
            name = query.waits.pop(column, None)
            if name is not None:
                setattr(query, name, unpack(record, self.standard))
        self.waiting_queries = [q for q in self.waiting_queries if q.waits]

        entry = column - self.x0
        if 0 <= entry <= self.blocks and self.pending[entry]:
            self.pending[entry] = False
            if not self.written[entry]:
                self.above[entry] = record
        elif not self.overlap:
            self.errors.append(f"fill response of column {column} outside the fill")

    def credit(self, read_bits, write_bits):
        for bank in range(BANKS):
            self.read_credits[bank] += read_bits >> bank & 1
            self.write_credits[bank] += write_bits >> bank & 1
            if self.read_credits[bank] > CREDITS or self.write_credits[bank] > CREDITS:
                self.errors.append(f"credit returned beyond {CREDITS} at bank {bank}")

    def issue_read(self):
        if not self.fill:
            return None
        bank = self.bank_of(self.fill[0])
        if self.read_credits[bank] == 0:
            return None
        self.read_credits[bank] -= 1
        return self.fill.popleft()

    def issue_write(self):
        if not self.write_queue:
            return None
        column, record = self.write_queue[0]
        bank = self.bank_of(column)
        if column in self.awaiting or self.write_credits[bank] == 0:
            return None
        self.write_credits[bank] -= 1
        return self.write_queue.popleft()
