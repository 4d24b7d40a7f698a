"""Writes a damaged copy of the top's netlist for the stagger check's self-test.

shorten: the delay cells of the third tap (cells 30 to 44 of the line) become buffers, so partition 2 follows
partition 1 by far less than one tap.
swap: the clocks of u_partition1 and u_partition2 are exchanged, so the groups no longer follow the hierarchy.
"""

import re
import sys


def shorten(text):
    count = 0

    def replace(match):
        nonlocal count
        if 30 <= int(match.group(2)) <= 44:
            count += 1
            return "sg13g2_buf_1" + match.group(1)
        return match.group(0)

    text = re.sub(r"sg13g2_dlygate4sd3_1(\s+\\?u_clock_control[./]g_delay\[(\d+)\][^\s]*\s)", replace, text)
    if count != 15:
        sys.exit(f"damage_netlist: found {count} delay cells of the third tap, not 15")
    return text


def swap(text):
    clocks = {}
    for index in (1, 2):
        block = re.search(r"context_partition\s+u_partition%d\s*\((.*?)\);" % index, text, re.S)
        if not block:
            sys.exit(f"damage_netlist: no instance u_partition{index}")
        pin = re.search(r"\.clk\(([^()]*)\)", block.group(1))
        if not pin:
            sys.exit(f"damage_netlist: u_partition{index} has no clk connection")
        clocks[index] = (block.start(1) + pin.start(1), block.start(1) + pin.end(1), pin.group(1))
    first, second = sorted(clocks.values())
    return (text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:])


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("shorten", "swap"):
        sys.exit("usage: damage_netlist.py shorten|swap NETLIST DAMAGED")
    text = open(sys.argv[2]).read()
    text = shorten(text) if sys.argv[1] == "shorten" else swap(text)
    open(sys.argv[3], "w").write(text)


main()
