import sys

from availability import ctu_blocks
from line_buffer import bank_plain, bank_rotated
from record import HEVC, get_field, make_info, pack, unpack
from system import System

ENGINES = 4


def bottom_record(row, column):
    return pack(make_info(mv0_x=column, mv1_x=row + 1, qp=row & 0x3F), HEVC)


class Engine:
    """One wavefront engine: CTU commands back to back, each followed by its
    bottom-row write-backs, rows k, k + 4 and so on."""

    def __init__(self, index, rows, size_code, width):
        self.index = index
        self.rows = list(range(index, rows, ENGINES))
        self.size_code = size_code
        self.blocks = ctu_blocks(size_code)
        self.width = width
        self.ctus = -(-width // self.blocks)
        self.row_position = 0
        self.ctu = 0
        self.started = False
        self.next_bx = None
        self.row_of_column = {}
        self.finished = False

    @property
    def row(self):
        return self.rows[self.row_position]

    def x0(self):
        return self.ctu * self.blocks

    def command(self, sent):
        if self.finished or self.next_bx is not None:
            return None
        row = self.row
        x0 = self.x0()
        if row > 0:
            for column in range(x0, min(x0 + self.blocks + 1, self.width)):
                if (row - 1, column) not in sent:
                    return None
        usable = (1 if self.ctu > 0 else 0) | (6 if row > 0 else 0)
        return (x0, self.size_code, HEVC, self.width, usable)

    def command_taken(self):
        x0 = self.x0()
        for column in range(x0, min(x0 + self.blocks + 1, self.width)):
            self.row_of_column[column] = self.row
        self.started = True
        self.next_bx = 0

    def write_back(self):
        if self.next_bx is None:
            return None
        by = self.blocks - 1
        column = self.x0() + self.next_bx
        return (self.next_bx, by, make_info(mv0_x=column, mv1_x=self.row + 1, qp=self.row & 0x3F))

    def write_taken(self):
        self.next_bx += 1
        if self.next_bx < self.blocks and self.x0() + self.next_bx < self.width:
            return
        self.next_bx = None
        self.ctu += 1
        if self.ctu == self.ctus:
            self.ctu = 0
            self.row_position += 1
            self.started = False
            if self.row_position == len(self.rows):
                self.finished = True


def sustained(bank_of=bank_rotated, overlap=False, write_queue=2, rows=8, size_code=2, width=1024, limit=200000):
    system = System(ENGINES, bank_of, overlap, write_queue)
    engines = [Engine(k, rows, size_code, width) for k in range(ENGINES)]
    sent = {}
    window_reads = 0
    window_cycles = 0
    errors = []
    checked = 0

    while not all(e.finished for e in engines) or not system.line_buffer.idle():
        if system.cycle > limit:
            errors.append("workload did not finish")
            break
        commands = [e.command(sent) for e in engines]
        write_backs = [e.write_back() for e in engines]
        all_active = all(e.started for e in engines)
        reads_before = system.line_buffer.reads
        fills_before = len(system.fills)
        sent_before = len(system.sent)

        command_taken, write_taken, _ = system.step(commands, write_backs)

        for k, engine in enumerate(engines):
            if command_taken[k]:
                engine.command_taken()
            if write_taken[k]:
                engine.write_taken()
        for cycle, part, column, record in system.sent[sent_before:]:
            sent[(get_field(unpack(record, HEVC), "mv1_x") - 1, column)] = cycle
        for cycle, part, column, record in system.fills[fills_before:]:
            row = engines[part].row_of_column[column]
            expected = bottom_record(row - 1, column) if row > 0 else 0
            checked += 1
            if record != expected:
                errors.append(f"row {row} column {column}: fill returned {record:#x}, expected {expected:#x}")
        if all_active:
            window_reads += system.line_buffer.reads - reads_before
            window_cycles += 1

    errors += system.errors()
    lb = system.line_buffer
    return {
        "reads_per_cycle": window_reads / window_cycles if window_cycles else 0.0,
        "window_cycles": window_cycles,
        "cycles": lb.cycles,
        "reads": lb.reads,
        "writes": lb.writes,
        "conflict_cycles": lb.conflict_cycles,
        "forward_hits": lb.forward_hits,
        "unordered_writes": lb.unordered_writes,
        "fills_checked": checked,
        "errors": errors,
    }


def fill_bound(blocks, period_gap):
    """Reads per cycle of four engines that each send blocks + 1 reads and
    then wait period_gap cycles before the next fill starts."""
    return ENGINES * (blocks + 1) / (blocks + 1 + period_gap)


def main():
    rows = int(sys.argv[1]) if len(sys.argv) > 1 else 8
    print(f"sustained workload: four engines, 64-pixel CTUs, 4,096-pixel picture, {rows} CTU rows")
    print(f"upper bound with a 22-cycle CTU: {fill_bound(16, 5):.3f} reads per cycle")
    print(f"{'CTU command accepted':<28}{'write queue':>12}{'(c + c div 16) mod 4':>22}{'c mod 4':>10}")
    failed = False
    for rule_name, overlap, queue in (("after the fill returns", False, 2),
                                      ("after the last fill read", True, 2),
                                      ("after the last fill read", True, 4),
                                      ("after the last fill read", True, 6),
                                      ("after the last fill read", True, 8)):
        figures = []
        for mapping in (bank_rotated, bank_plain):
            result = sustained(mapping, overlap, queue, rows)
            figures.append(result["reads_per_cycle"])
            for error in result["errors"][:5]:
                print("   ", error)
            failed |= bool(result["errors"]) or result["unordered_writes"] > 0
        print(f"{rule_name:<28}{queue:>12}{figures[0]:>22.3f}{figures[1]:>10.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
