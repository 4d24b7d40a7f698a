from collections import deque

from line_buffer import LineBuffer, bank_rotated
from partition import WRITE_QUEUE, Partition


class System:
    """Four partitions and the line buffer, cycle by cycle.

    A request loaded into lb_rd or lb_wr in cycle n is at its bank in cycle
    n + 1. A response selected in cycle n is taken by the partition in cycle
    n + 1. A credit pulse for a request taken by a bank in cycle n can be used
    for a request loaded in cycle n + 2.
    """

    def __init__(self, engines=4, bank_of=bank_rotated, overlap=False, write_queue=WRITE_QUEUE):
        self.engines = engines
        self.partitions = [Partition(bank_of, overlap, write_queue) for _ in range(engines)]
        self.line_buffer = LineBuffer(engines, bank_of)
        self.cycle = 0
        self.lb_rd = [None] * engines
        self.lb_wr = [None] * engines
        self.lb_rsp = [None] * engines
        self.credits = deque([([0] * engines, [0] * engines)] * 2)
        self.command_input = [None] * engines
        self.write_input = [None] * engines
        self.query_input = [[] for _ in range(engines)]
        self.ctu_ready = [True] * engines
        self.wb_ready = [True] * engines
        self.sent = []
        self.fills = []

    def errors(self):
        found = list(self.line_buffer.errors)
        for part in self.partitions:
            found += part.errors
        return found

    def step(self, commands=None, write_backs=None, queries=None):
        """commands[p]: (x0, size, standard, width, usable); write_backs[p]:
        (bx, by, info); queries[p]: list of (bx, by). Returns which commands
        and write-backs were accepted, and the Query objects of the queries
        accepted in the previous cycle."""
        commands = commands or [None] * self.engines
        write_backs = write_backs or [None] * self.engines
        queries = queries or [[] for _ in range(self.engines)]
        read_credits, write_credits = self.credits.popleft()

        # PARTITIONS
        answers = []
        for part, partition in enumerate(self.partitions):
            if self.lb_rsp[part] is not None:
                column, record = self.lb_rsp[part]
                partition.fill_response(column, record)
                self.fills.append((self.cycle, part, column, record))
            partition.credit(read_credits[part], write_credits[part])
            if self.command_input[part] is not None:
                partition.command(*self.command_input[part])
                self.command_input[part] = None
            answers.append([partition.query(bx, by) for bx, by in self.query_input[part]])
            if self.write_input[part] is not None:
                partition.write_back(*self.write_input[part])
                self.write_input[part] = None

        reads = self.lb_rd
        writes = self.lb_wr
        self.lb_rd = [p.issue_read() for p in self.partitions]
        self.lb_wr = [p.issue_write() for p in self.partitions]
        for part, write in enumerate(self.lb_wr):
            if write is not None:
                self.sent.append((self.cycle, part, write[0], write[1]))

        # LINE BUFFER
        self.lb_rsp, read_bits, write_bits = self.line_buffer.step(reads, writes)
        self.credits.append((read_bits, write_bits))

        # ENGINE HANDSHAKES
        command_taken = [False] * self.engines
        write_taken = [False] * self.engines
        for part, partition in enumerate(self.partitions):
            self.query_input[part] = list(queries[part])
            if commands[part] is not None and self.ctu_ready[part]:
                self.command_input[part] = commands[part]
                command_taken[part] = True
            if write_backs[part] is not None and self.wb_ready[part]:
                self.write_input[part] = write_backs[part]
                write_taken[part] = True

        # READY REGISTERS
        for part, partition in enumerate(self.partitions):
            self.ctu_ready[part] = partition.ctu_ready() and self.command_input[part] is None
            self.wb_ready[part] = partition.write_back_ready(int(self.write_input[part] is not None))

        self.cycle += 1
        return command_taken, write_taken, answers
