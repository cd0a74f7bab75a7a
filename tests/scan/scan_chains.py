#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain structure of the placed slice netlist
# ============================================================================

import argparse
import fnmatch
import re
import sys
from collections import Counter

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{}.,;:=#])
  | (?P<other>\S)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
FIRST_STAGES = ("*sync_meta*", "*reset_meta*")
CLOCK_PORTS = ("clk", "ring_clk")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            result.append(match.group())
        position = match.end()
    return result


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def model_outputs(paths):
    """Output pins of every module in the cell and macro models."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            words = tokens(handle.read())
        module = None
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("module", "primitive"):
                module = words[index + 1]
                outputs.setdefault(module, set())
                index += 2
                continue
            if word in ("endmodule", "endprimitive"):
                module = None
            elif word == "output" and module is not None:
                index += 1
                while index < len(words) and words[index] not in (";", ")") + DIRECTIONS:
                    if words[index] == "[":
                        index = words.index("]", index)
                    elif re.fullmatch(r"[A-Za-z_]\w*", words[index]) and words[index] not in ("logic", "wire", "reg", "signed"):
                        outputs[module].add(words[index])
                    index += 1
                continue
            index += 1
    return outputs


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression(words, index, module):
    """Bits of one connection, most significant first, and the next index."""
    word = words[index]
    if word == "{":
        bits = []
        index += 1
        while words[index] != "}":
            if words[index] == ",":
                index += 1
                continue
            part, index = expression(words, index, module)
            bits.extend(part)
        return bits, index + 1
    if "'" in word:
        width, value = word.split("'")
        digits = re.sub(r"^[sS]?[bB]", "", value).replace("_", "")
        if not re.fullmatch(r"[01]+", digits):
            raise NetlistError(f"{module.name}: constant {word} is not binary")
        digits = digits.zfill(int(width or len(digits)))
        return [f"1'b{digit}" for digit in digits], index + 1
    if index + 1 < len(words) and words[index + 1] == "[" and not word.startswith("\\"):
        if words[index + 3] == "]":
            return [f"{word}[{words[index + 2]}]"], index + 4
        high, low = int(words[index + 2]), int(words[index + 4])
        step = -1 if high >= low else 1
        return [f"{word}[{bit}]" for bit in range(high, low + step, step)], index + 6
    return module.bits(word), index + 1


def read_netlist(path, outputs):
    with open(path) as handle:
        words = tokens(handle.read())
    modules = {}
    statements = []
    current = []
    for word in words:
        if word in (";", "endmodule"):
            statements.append(current + ([word] if word == "endmodule" else []))
            current = []
        else:
            current.append(word)

    module = None
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
        elif statement[-1] == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: text outside a module: {' '.join(statement[:6])}")
        elif head in DIRECTIONS + ("wire",):
            index = 1
            span = None
            if statement[index] == "[":
                span = (int(statement[index + 1]), int(statement[index + 3]))
                index += 5
            for name in statement[index:]:
                if name == ",":
                    continue
                if span:
                    module.ranges[name] = span
                if head != "wire":
                    module.ports[name] = head
        elif head == "assign":
            equals = statement.index("=")
            left, _ = expression(statement, 1, module)
            right, _ = expression(statement, equals + 1, module)
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for target, source in zip(left, right):
                module.driver[target] = ("assign", source)
        else:
            read_instance(module, statement, outputs)

    for module in modules.values():
        for name, direction in module.ports.items():
            for bit in module.bits(name):
                if direction == "input":
                    module.driver[bit] = ("port", bit)
    return modules


def read_instance(module, statement, outputs):
    cell, name = statement[0], statement[1]
    if statement[2] != "(":
        raise NetlistError(f"{module.name}: unread statement {' '.join(statement[:6])}")
    pins = {}
    index = 3
    while statement[index] != ")":
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != ".":
            raise NetlistError(f"{module.name}: {name} is connected by position")
        pin = statement[index + 1]
        if statement[index + 3] == ")":
            index += 4
            continue
        bits, index = expression(statement, index + 3, module)
        index += 1
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for offset, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
    module.cells[name] = cell
    module.pins[name] = pins
    if cell not in outputs:
        raise NetlistError(f"{module.name}: no model for {cell} ({name})")
    for pin, net in pins.items():
        if pin.split("[")[0] in outputs[cell]:
            if net in module.driver:
                raise NetlistError(f"{module.name}: net {net} has two drivers")
            module.driver[net] = (name, pin)
        else:
            module.loads.setdefault(net, []).append((name, pin))


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def is_flop(cell):
    return cell.startswith("SDFH")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


def trace_segment(module, net, modules, start_port):
    """Walk back from a net to the input port start_port. Returns the flops
    from scan_in to scan_out as (path, module, instance) and the count of
    inversions, including those of every flop."""
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"{module.name}: loop through net {net}")
        seen.add(net)
        if net not in module.driver:
            raise NetlistError(f"{module.name}: net {net} has no driver")
        source, pin = module.driver[net]
        if source == "port":
            if net != start_port:
                raise NetlistError(f"{module.name}: chain reaches port {net}, not {start_port}")
            flops.reverse()
            return flops, inversions
        if source == "assign":
            net = pin
            continue
        cell = module.cells[source]
        pins = module.pins[source]
        if is_flop(cell) and pin == "QN":
            flops.append(("", module.name, source))
            inversions += 1
            net = pins.get("SI")
        elif (is_buffer(cell) or is_inverter(cell)) and pin == "Y":
            inversions += is_inverter(cell)
            net = pins.get("A")
        elif cell in modules and pin.startswith("scan_out["):
            bit = pin[len("scan_out"):]
            inner, inner_inversions = trace_segment(
                modules[cell], f"scan_out{bit}", modules, f"scan_in{bit}")
            flops.extend((f"{source}.{path}" if path else source, block, flop)
                         for path, block, flop in reversed(inner))
            inversions += inner_inversions
            net = pins.get(f"scan_in{bit}")
        else:
            raise NetlistError(f"{module.name}: chain broken at {source} ({cell}) pin {pin}")
        if net is None:
            raise NetlistError(f"{module.name}: {source} ({cell}) has its scan input open")
        if net.startswith("1'b"):
            raise NetlistError(f"{module.name}: {source} ({cell}) has its scan input tied to {net}")


def clock_source(module, net, modules, parents):
    """Top clock port that drives a net, through buffers, inverters, clock
    gates and the block pins of the bank instances."""
    seen = set()
    while True:
        if (module.name, net) in seen:
            raise NetlistError(f"{module.name}: clock loop through {net}")
        seen.add((module.name, net))
        source, pin = module.driver.get(net, (None, None))
        if source is None:
            raise NetlistError(f"{module.name}: clock net {net} has no driver")
        if source == "port":
            if not parents:
                return net
            parent, instance = parents[-1]
            net = parent.pins[instance].get(net)
            if net is None:
                raise NetlistError(f"{parent.name}: {instance} has its clock pin open")
            module, parents = parent, parents[:-1]
            continue
        if source == "assign":
            net = pin
            continue
        cell = module.cells[source]
        if is_buffer(cell) or is_inverter(cell):
            net = module.pins[source].get("A")
        elif cell.startswith("ICG"):
            net = module.pins[source].get("CLK")
        else:
            raise NetlistError(f"{module.name}: clock net {net} is driven by {source} ({cell})")


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def display(flop):
    path, _, name = flop
    return ".".join(part.lstrip("\\") for part in (path, name) if part)


def expected_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\+chain(\d+)=(\d+)", line.strip())
            if not match:
                raise NetlistError(f"{path}: unread line {line.strip()!r}")
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="netlist of the top level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a block instantiated in the top")
    parser.add_argument("--model", action="append", default=[], help="cell or macro model")
    parser.add_argument("--design", default="strand_slice")
    parser.add_argument("--lengths", required=True, help="+chainN=LENGTH lines, one a chain")
    parser.add_argument("--report", help="chain table written here")
    arguments = parser.parse_args()

    try:
        outputs = model_outputs(arguments.model)
        modules = {}
        for path in arguments.block:
            for name, module in read_netlist(path, outputs).items():
                for port, direction in module.ports.items():
                    if direction == "output":
                        outputs.setdefault(name, set()).add(port)
                modules[name] = module
        modules.update(read_netlist(arguments.top, outputs))
        if arguments.design not in modules:
            raise NetlistError(f"no module {arguments.design} in {arguments.top}")
        top = modules[arguments.design]
        lengths = expected_lengths(arguments.lengths)
        if not lengths:
            raise NetlistError(f"{arguments.lengths} lists no chain")
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"FAIL: {type(error).__name__}: {error}")
        return 1

    failures = []
    rows = []
    chained = Counter()
    chain_count = len(top.bits("scan_out"))
    if sorted(lengths) != list(range(chain_count)):
        failures.append(f"lengths given for chains {sorted(lengths)}, netlist has {chain_count}")

    for chain in range(chain_count):
        try:
            flops, inversions = trace_segment(top, f"scan_out[{chain}]", modules, f"scan_in[{chain}]")
        except NetlistError as error:
            failures.append(f"chain {chain}: {error}")
            continue

        domains = Counter()
        for path, block, flop in flops:
            chained[(path, flop)] += 1
            parents = []
            if path:
                parents.append((top, path))
            try:
                domains[clock_source(modules[block], modules[block].pins[flop]["CLK"], modules, parents)] += 1
            except (NetlistError, KeyError) as error:
                failures.append(f"chain {chain}: {flop}: {error}")
                domains["?"] += 1

        first = display(flops[0]) if flops else "-"
        last = display(flops[-1]) if flops else "-"
        domain = "+".join(sorted(domains)) or "-"
        rows.append((chain, len(flops), inversions % 2, domain, first, last))

        if len(flops) != lengths.get(chain):
            failures.append(f"chain {chain}: {len(flops)} flops, the stitch reported {lengths.get(chain)}")
        if len(domains) != 1 or not set(domains) <= set(CLOCK_PORTS):
            failures.append(f"chain {chain}: flops of {dict(domains)}")
        if any(fnmatch.fnmatchcase(last, pattern) for pattern in FIRST_STAGES):
            failures.append(f"chain {chain}: ends on the synchronizer first stage {last}")

    # Every scan flop of the top and of each bank instance on one chain
    everything = [("", name) for name, cell in top.cells.items() if is_flop(cell)]
    for instance, cell in top.cells.items():
        if cell in modules and cell != arguments.design:
            everything += [(instance, name) for name, inner in modules[cell].cells.items() if is_flop(inner)]
    unchained = [flop for flop in everything if chained[flop] == 0]
    twice = [flop for flop, count in chained.items() if count > 1]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {display((unchained[0][0], '', unchained[0][1]))}")
    if twice:
        failures.append(f"{len(twice)} scan flops on two chains")

    table = [f"{'chain':>5}  {'flops':>6}  {'inverts':>7}  {'clock':<8}  {'first':<44}  last"]
    for chain, count, invert, domain, first, last in rows:
        table.append(f"{chain:>5}  {count:>6}  {invert:>7}  {domain:<8}  {first:<44}  {last}")
    table.append(f"{len(everything)} scan flops, {sum(chained.values())} on chains")
    print("\n".join(table))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(table) + "\n")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        if len(failures) > 20:
            print(f"FAIL: {len(failures) - 20} more")
        return 1
    print(f"PASS: {len(rows)} chains, one clock each, none ending on a synchronizer first stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
