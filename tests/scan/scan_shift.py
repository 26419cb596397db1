#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHAIN_CLOCKS = {index: "core_clk" for index in range(8)}
CHAIN_CLOCKS[8] = "ring_clk"
MARGIN = 256
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|(.)", re.S)


class Netlist:
    def __init__(self, path):
        with open(path) as file:
            self.text = file.read()
        self.parent = {}
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.loads = {}
        self.drivers = {}
        self.parse()
        for name, pins in self.pins.items():
            for pin, (net, _, _) in pins.items():
                if net is None:
                    continue
                root = self.find(net)
                if pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
                    self.drivers.setdefault(root, []).append((name, pin))
                else:
                    self.loads.setdefault(root, []).append((name, pin))

    def tokens(self):
        for match in TOKEN.finditer(self.text):
            escaped, word, constant, number, other = match.groups()
            if escaped:
                yield "id", escaped, match.start(), match.end()
            elif word:
                yield "id", word, match.start(), match.end()
            elif constant:
                yield "const", constant, match.start(), match.end()
            elif number:
                yield "num", number, match.start(), match.end()
            elif other:
                yield "punct", other, match.start(), match.end()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    # a net reference: name, name[bit] or a constant; anything else is kept as None
    @staticmethod
    def reference(items):
        if len(items) == 1 and items[0][0] in ("id", "const"):
            return items[0][1]
        if len(items) == 4 and items[0][0] == "id" and [item[1] for item in (items[1], items[3])] == ["[", "]"]:
            return "%s[%s]" % (items[0][1], items[2][1])
        return None

    def parse(self):
        stream = list(self.tokens())
        position = 0
        while position < len(stream) and stream[position][1] != ";":
            position += 1
        position += 1
        while position < len(stream):
            kind, value, start, _ = stream[position]
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                while stream[position][1] != ";":
                    position += 1
                position += 1
                continue
            if value == "assign":
                equals = position + 1
                while stream[equals][1] != "=":
                    equals += 1
                end = equals + 1
                while stream[end][1] != ";":
                    end += 1
                left = self.reference(stream[position + 1:equals])
                right = self.reference(stream[equals + 1:end])
                if left is None or right is None:
                    raise SystemExit("scan: unparsed assign at offset %d" % start)
                self.union(left, right)
                position = end + 1
                continue
            cell, name = value, stream[position + 1][1]
            if kind != "id" or stream[position + 2][1] != "(":
                raise SystemExit("scan: unparsed statement at offset %d" % start)
            position += 3
            pins = {}
            while stream[position][1] != ")":
                if stream[position][1] == ",":
                    position += 1
                    continue
                if stream[position][1] != "." or stream[position + 2][1] != "(":
                    raise SystemExit("scan: unparsed pin list of %s" % name)
                pin = stream[position + 1][1]
                depth, end = 1, position + 3
                while depth:
                    depth += {"(": 1, ")": -1}.get(stream[end][1], 0)
                    end += 1
                inner = stream[position + 3:end - 1]
                net = self.reference(inner) if inner else None
                span = (inner[0][2], inner[-1][3]) if inner else (stream[end - 1][2], stream[end - 1][2])
                pins[pin] = (net, span[0], span[1])
                position = end
            if stream[position + 1][1] != ";":
                raise SystemExit("scan: unparsed end of %s" % name)
            self.cells[name] = cell
            self.pins[name] = pins
            self.spans[name] = (start, stream[position + 1][3])
            position += 2

    def net(self, name, pin):
        entry = self.pins[name].get(pin)
        return None if entry is None or entry[0] is None else self.find(entry[0])

    def is_scan(self, name):
        return "SCD" in self.pins[name] and "Q" in self.pins[name]

    def is_buffer(self, name):
        return re.match(r"sg13g2_(buf|dlygate\w*|dlyb)_\d+$", self.cells[name]) is not None

    # the scan cells and scan_out ports that a net reaches, through buffers
    def successors(self, net):
        found, pending, seen = [], [net], set()
        outputs = {self.find("scan_out[%d]" % index): index for index in CHAIN_CLOCKS}
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append(("port", outputs[current]))
            for name, pin in self.loads.get(current, []):
                if pin == "SCD" and self.is_scan(name):
                    found.append(("cell", name))
                elif pin == "A" and self.is_buffer(name):
                    output = self.net(name, "X")
                    if output is not None:
                        pending.append(output)
        return found

    # the clock port of a cell, through buffers and clock gates; inverters are not expected
    def clock_port(self, name):
        ports = {self.find(port): port for port in set(CHAIN_CLOCKS.values())}
        net = self.net(name, "CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in ports:
                return ports[net]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            if self.is_buffer(driver):
                net = self.net(driver, "A")
            elif pin == "GCLK":
                net = self.net(driver, "CLK")
            else:
                return None
        return None

    # flops from scan_in to scan_out, or the reason the chain cannot be followed
    def trace(self, index):
        flops, seen = [], set()
        net = self.find("scan_in[%d]" % index)
        while True:
            found = self.successors(net)
            where = "after %s" % flops[-1] if flops else "at scan_in[%d]" % index
            if len(found) != 1:
                targets = ", ".join("scan_out[%s]" % item[1] if item[0] == "port" else item[1] for item in found)
                return flops, "chain breaks %s, %d flops in, which reaches %s" % (where, len(flops), targets or "no scan input")
            kind, target = found[0]
            if kind == "port":
                if target != index:
                    return flops, "chain ends at scan_out[%d]" % target
                drivers = len(self.drivers.get(self.find("scan_out[%d]" % index), []))
                if drivers != 1:
                    return flops, "scan_out[%d] has %d drivers" % (index, drivers)
                return flops, None
            if target in seen:
                return flops, "chain loops back to %s" % target
            seen.add(target)
            flops.append(target)
            net = self.net(target, "Q")
            if net is None:
                return flops, "%s has no Q net" % target


def write_models(cells, work):
    with open(os.path.join(cells, "sg13g2_stdcell.v")) as file:
        text = file.read()
    # Each flop's Q gets 0.1 ns so that a flop whose clock comes through a gate or a buffer
    # still samples its neighbour's old value. With zero delay Q can change before that clock edge.
    text, count = re.subn(r"buf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"buf #(0.1) (\1, int_fwire_\2);", text)
    if count == 0:
        raise SystemExit("scan: no flop outputs found to delay in the cell models")
    path = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(path, "w") as file:
        file.write(text)
    return path


def simulate(netlist, args, cycles):
    work = args.work
    models = [os.path.join(args.cells, "sg13g2_stdcell.v"), os.path.join(args.cells, "sg13g2_udp.v")]
    macros = sorted({cell for cell in netlist.cells.values() if cell.startswith("RM_IHPSG13_")})
    if macros:
        models += [os.path.join(args.srams, name) for name in
                   ("RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
        models += [os.path.join(args.srams, cell + ".v") for cell in macros]
    missing = [path for path in models + [args.testbench] if not os.path.isfile(path)]
    if missing:
        print("scan: missing models or testbench: %s" % " ".join(missing))
        return None
    models[0] = write_models(args.cells, work)
    binary = os.path.join(work, "scan_tb")
    log = os.path.join(work, "shift.log")
    if os.path.exists(log):
        os.remove(log)
    compile_command = ["iverilog", "-g2012", "-s", "scan_tb", "-o", binary, args.netlist, args.testbench] + models
    try:
        result = subprocess.run(compile_command, capture_output=True, text=True)
    except OSError as error:
        print("scan: %s" % error)
        return None
    with open(os.path.join(work, "compile.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode:
        print(result.stderr[-3000:])
        return None
    command = ["vvp", "-n", binary, "+cycles=%d" % cycles, "+log=%s" % log]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print("scan: simulation timed out after %d s" % args.timeout)
        return None
    except OSError as error:
        print("scan: %s" % error)
        return None
    with open(os.path.join(work, "simulation.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode or not os.path.exists(log):
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    rows = []
    with open(log) as file:
        for line in file:
            match = re.fullmatch(r"([01xz]{9}) ([01xz]{9})", line.strip())
            if not match:
                print("scan: unparsed shift log line: %r" % line)
                return None
            rows.append((match.group(1)[::-1], match.group(2)[::-1]))
    if len(rows) != cycles:
        print("scan: shift log holds %d of %d cycles" % (len(rows), cycles))
        return None
    return rows


# every delay at which scan_out repeats scan_in over at least MARGIN cycles
def latencies(inputs, outputs):
    return [delay for delay in range(1, len(inputs) - MARGIN + 1) if outputs[delay:] == inputs[:len(inputs) - delay]]


def check(args):
    if not os.path.isfile(args.netlist) or os.path.getsize(args.netlist) == 0:
        print("scan: no netlist at %s" % args.netlist)
        print("SCAN FAIL")
        return 1
    if not os.path.isfile(args.renamed):
        print("scan: no list of renamed nets at %s" % args.renamed)
        print("SCAN FAIL")
        return 1
    with open(args.renamed) as file:
        renamed = [line.split() for line in file if line.strip()]
    netlist = Netlist(args.netlist)
    scan_cells = sorted(name for name in netlist.cells if netlist.is_scan(name))
    print("scan: %d scan flops in %s" % (len(scan_cells), args.netlist))

    # structure
    traced = {}
    on_chains = set()
    for index, clock in CHAIN_CLOCKS.items():
        flops, problem = netlist.trace(index)
        on_chains.update(flops)
        if problem is None:
            strays = sorted({netlist.clock_port(flop) or "untraced" for flop in flops} - {clock})
            if strays:
                problem = "chain holds flops clocked by %s" % ", ".join(strays)
        traced[index] = (len(flops), problem)
    unchained = len(scan_cells) - len(on_chains)

    # simulation
    lengths = [length for length, problem in traced.values() if problem is None]
    cycles = 2 * max(lengths + [len(scan_cells) // len(CHAIN_CLOCKS)]) + MARGIN
    os.makedirs(args.work, exist_ok=True)
    rows = simulate(netlist, args, cycles)

    failures = 0
    for index, clock in CHAIN_CLOCKS.items():
        length, problem = traced[index]
        reasons = [problem] if problem else []
        if rows is None:
            measured = "not simulated"
            reasons.append("no shift result")
        else:
            inputs = "".join(row[0][index] for row in rows)
            outputs = "".join(row[1][index] for row in rows)
            found = latencies(inputs, outputs)
            measured = " ".join(str(delay) for delay in found) or "none"
            if len(found) != 1:
                reasons.append("scan_out[%d] never repeats scan_in[%d] over %d cycles" % (index, index, cycles)
                               if not found else "several latencies fit")
            elif problem is None and found[0] != length:
                reasons.append("shift latency differs from the traced length")
        verdict = "FAIL" if reasons else "PASS"
        failures += bool(reasons)
        print("chain %d %-8s traced %-5s latency %-5s %s%s" % (index, clock, length if problem is None else "-", measured,
                                                              verdict, "  (" + "; ".join(reasons) + ")" if reasons else ""))
    print("scan: %d of %d scan flops on no chain" % (unchained, len(scan_cells)))
    if unchained:
        failures += 1
    for name, pins in renamed:
        print("net %s FAIL  (an internal net with %s pins has the name of port %s, so a netlist written from "
              "the database shorts the two; renamed for this check)" % (name, pins, name))
        failures += 1
    print("SCAN PASS" if failures == 0 else "SCAN FAIL")
    return 1 if failures else 0


# a copy of the netlist with one link cut and one scan enable lost
def damage(args):
    netlist = Netlist(args.netlist)
    edits = []
    for index, pin in ((args.cut, "SCD"), (args.no_enable, "SCE")):
        flops, problem = netlist.trace(index)
        if problem:
            raise SystemExit("scan: chain %d of the source netlist is already broken: %s" % (index, problem))
        victim = flops[len(flops) // 2]
        _, start, end = netlist.pins[victim][pin]
        if pin == "SCD":
            q_start, q_end = netlist.pins[victim]["Q"][1:]
            replacement = netlist.text[q_start:q_end]
            # an escaped name ends at white space
            if replacement.startswith("\\"):
                replacement += " "
            print("scan: chain %d, %s/SCD now takes its own Q" % (index, victim))
        else:
            replacement = "1'b0"
            print("scan: chain %d, %s/SCE now tied low" % (index, victim))
        edits.append((start, end, replacement))
    text = netlist.text
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as file:
        file.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("--netlist", required=True)
    run.add_argument("--testbench", required=True)
    run.add_argument("--cells", required=True)
    run.add_argument("--srams", required=True)
    run.add_argument("--work", required=True)
    run.add_argument("--renamed", required=True)
    run.add_argument("--timeout", type=int, default=600)
    broken = commands.add_parser("damage")
    broken.add_argument("--netlist", required=True)
    broken.add_argument("--output", required=True)
    broken.add_argument("--cut", type=int, required=True)
    broken.add_argument("--no-enable", type=int, required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else damage(args)


if __name__ == "__main__":
    sys.exit(main())
