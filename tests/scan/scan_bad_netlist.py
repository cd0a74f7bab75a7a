#!/usr/bin/env python3
# ============================================================================
# scan_bad_netlist.py : faulty copies of a placed netlist for selftests
# ============================================================================

import argparse
import fnmatch
import re
import sys

FLOP = re.compile(r"\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(")


def flops(statements):
    for index, statement in enumerate(statements):
        match = FLOP.match(statement)
        if match:
            yield index, match.group(2)


def pin_net(statement, pin):
    match = re.search(rf"\.{pin}\(\s*(\\\S+ |[^()\s]+)\s*\)", statement)
    return match.group(1).strip() if match else None


def tie_scan_input(statements, count):
    for number, (index, name) in enumerate(flops(statements), start=1):
        if number == count:
            statements[index], done = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", statements[index])
            if done != 1:
                break
            return f"{name}: SI tied low"
    raise SystemExit(f"no scan flop number {count} with one SI pin")


def move_to_ring_clock(statements, count):
    number = 0
    for index, name in flops(statements):
        if pin_net(statements[index], "CLK") == "clk":
            number += 1
            if number == count:
                statements[index] = statements[index].replace(".CLK(clk)", ".CLK(ring_clk)")
                return f"{name}: clocked by ring_clk"
    raise SystemExit(f"fewer than {count} scan flops clocked by clk")


def end_on_flop(statements, pattern, chain):
    port = f"scan_out[{chain}]"
    for index, name in flops(statements):
        if fnmatch.fnmatchcase(name, pattern):
            output = pin_net(statements[index], "QN")
            break
    else:
        raise SystemExit(f"no scan flop matches {pattern}")
    if output is None:
        raise SystemExit(f"{name} has no QN net")

    # The old driver of the port keeps a net of its own, and the port is
    # driven from the flop instead.
    drivers = [index for index, statement in enumerate(statements)
               if re.search(rf"assign\s+{re.escape(port)}\s*=", statement)
               or re.search(rf"\.\w+\(\s*{re.escape(port)}\s*\)", statement)]
    if len(drivers) != 1:
        raise SystemExit(f"{port} has {len(drivers)} drivers")
    statements[drivers[0]] = statements[drivers[0]].replace(port, f"scan_out_{chain}_old")
    closing = next(index for index, statement in enumerate(statements) if "endmodule" in statement)
    statements[closing] = statements[closing].replace(
        "endmodule", f"\n assign {port} = {output};\nendmodule", 1)
    return f"{port} driven by {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=("scan-input-low", "ring-clock", "meta-end"))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--count", type=int, default=1000, help="which scan flop, from the top of the file")
    parser.add_argument("--flop", default="*u_ring_reset_sync.reset_meta*", help="flop that is to end the chain")
    parser.add_argument("--chain", type=int, default=20)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        statements = handle.read().split(";")
    if arguments.case == "scan-input-low":
        change = tie_scan_input(statements, arguments.count)
    elif arguments.case == "ring-clock":
        change = move_to_ring_clock(statements, arguments.count)
    else:
        change = end_on_flop(statements, arguments.flop, arguments.chain)
    with open(arguments.output, "w") as handle:
        handle.write(";".join(statements))
    print(f"{arguments.output}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
