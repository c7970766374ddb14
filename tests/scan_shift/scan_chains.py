import argparse
import json
import re
import sys

from netlist import Netlist, is_constant

CHAIN_COUNT = 16
PCLK_CHAIN = 15
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK", "rd_out"}
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^fakeram")


def inverts(master):
    return master.startswith("INV")


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.sources = {}

    def master(self, instance):
        return self.netlist.instances[instance][0]

    # Source port of a net through buffers, inverters and clock gates, with the inversion count
    def source(self, net, through_gates):
        key = (net, through_gates)
        if key in self.sources:
            return self.sources[key]
        inversions = 0
        path = net
        for _ in range(256):
            drivers = self.netlist.drivers.get(path, [])
            if is_constant(path):
                result = (f"constant {path}", inversions)
                break
            if len(drivers) != 1:
                result = ("undriven" if not drivers else "driven more than once", inversions)
                break
            instance, pin = drivers[0]
            if instance is None:
                result = (pin, inversions)
                break
            master = self.master(instance)
            if BUFFER.match(master):
                inversions += inverts(master)
                path = self.netlist.net(instance, "A")
            elif through_gates and CLOCK_GATE.match(master):
                path = self.netlist.net(instance, "CLK")
            else:
                result = (f"{master} {instance}", inversions)
                break
            if path is None:
                result = ("unconnected buffer input", inversions)
                break
        else:
            result = ("buffer loop", inversions)
        self.sources[key] = result
        return result

    # Scan inputs and chain outputs reached from a net through buffers and inverters
    def successors(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for instance, pin in self.netlist.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append((None, pin, inversions))
                    continue
                master = self.master(instance)
                if BUFFER.match(master) and pin == "A":
                    pending.append((self.netlist.net(instance, "Y"), inversions + inverts(master)))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((instance, pin, inversions))
        return found

    def flop_edge(self, instance):
        port, inversions = self.source(self.netlist.net(instance, "CLK"), True)
        falling = SCAN_FLOP.match(self.master(instance)).group(1) == "L"
        return port, "fall" if (inversions + falling) % 2 else "rise"

    def chain(self, index):
        members = []
        inversions = 0
        net = self.netlist.resolve(f"scan_in[{index}]")
        visited = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                where = members[-1]["name"] if members else f"scan_in[{index}]"
                if not found:
                    return members, inversions, f"ends after {len(members)} flops at {where}"
                names = ", ".join(item[0] or item[1] for item in found[:4])
                return members, inversions, f"{where} drives {len(found)} scan inputs: {names}"
            instance, pin, step = found[0]
            inversions += step
            if instance is None:
                if pin != f"scan_out[{index}]":
                    return members, inversions, f"reaches {pin}"
                return members, inversions, None
            if instance in visited:
                return members, inversions, f"loops at {instance}"
            visited.add(instance)
            port, edge = self.flop_edge(instance)
            members.append({"name": instance, "clock": port, "edge": edge})
            inversions += 1
            net = self.netlist.net(instance, "QN")


def read_report(path):
    chains = {}
    current = None
    for line in open(path):
        match = re.match(r"^chain (\d+) scan_in", line)
        if match:
            current = int(match.group(1))
            chains[current] = []
        elif current is not None and line.startswith("  ") and line.strip():
            chains[current].append(line.strip().replace("\\", ""))
    return chains


# Cycles from scan_in to scan_out, both sampled a quarter period after the rising edge
def shift_cycles(members):
    time = 0.25
    for member in members:
        if member["edge"] == "rise":
            time = int(time) + 1
        else:
            time = int(time + 0.5) + 0.5
    return int(time - 0.25) + 1 if members else 0


def trace(arguments):
    netlist = Netlist(arguments.netlist)
    netlist.connect(OUTPUT_PINS)
    tracer = Tracer(netlist)
    errors = []
    chains = []

    # CHAINS
    chained = set()
    for index in range(CHAIN_COUNT):
        members, inversions, problem = tracer.chain(index)
        chained.update(member["name"] for member in members)
        clocks = sorted({member["clock"] for member in members})
        wanted = "pclk" if index == PCLK_CHAIN else "clk"
        if problem is None and clocks != [wanted]:
            problem = f"clocked from {', '.join(clocks)}, not {wanted} alone"
        if problem:
            errors.append(f"chain {index}: {problem}")
        chains.append({
            "chain": index,
            "flops": len(members),
            "cycles": shift_cycles(members) if problem is None else -1,
            "inverting": inversions % 2,
            "clocks": clocks,
            "falling": sum(member["edge"] == "fall" for member in members),
            "first": members[0]["name"] if members else "",
            "last": members[-1]["name"] if members else "",
            "members": [member["name"] for member in members],
            "problem": problem,
        })

    # SCAN FLOPS
    scan_flops = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    plain_flops = [name for name, (master, _) in netlist.instances.items() if PLAIN_FLOP.match(master)]
    outside = [name for name in scan_flops if name not in chained]
    if outside:
        errors.append(f"{len(outside)} scan flops in no chain, first {outside[0]}")
    enables = {}
    for name in scan_flops:
        source = tracer.source(netlist.net(name, "SE"), False)
        enables.setdefault(source, []).append(name)
    for name, (master, _) in netlist.instances.items():
        if CLOCK_GATE.match(master):
            source = tracer.source(netlist.net(name, "SE"), False)
            enables.setdefault(source, []).append(name)
    enabled = 0
    for (port, inversions), names in enables.items():
        if port != "scan_en" or inversions % 2:
            errors.append(f"{len(names)} scan enables from {port} with {inversions} inversions, first {names[0]}")
        else:
            enabled += len(names)
    enable_note = f"{enabled} flops and clock gates take scan_en on their scan enable"

    # MACROS
    macros = [name for name, (master, _) in netlist.instances.items() if MACRO.match(master)]
    macro_nets = set()
    for name in macros:
        for pin, nets in netlist.instances[name][1].items():
            if pin in OUTPUT_PINS:
                macro_nets.update(netlist.resolve(net) for net in nets)
    fed = 0
    for chain in chains:
        for member in chain["members"]:
            if netlist.net(member, "SI") in macro_nets:
                errors.append(f"chain {chain['chain']}: {member} takes its scan input from a macro")
                fed += 1
    macro_note = f"{len(macros)} macros, {fed} scan inputs fed from them"

    # STITCH REPORT
    report_note = "no stitch report given"
    if arguments.report:
        report = read_report(arguments.report)
        differences = 0
        for chain in chains:
            expected = report.get(chain["chain"])
            if expected is None:
                errors.append(f"chain {chain['chain']}: not in {arguments.report}")
                differences += 1
            elif expected != chain["members"]:
                position = next((i for i, (a, b) in enumerate(zip(expected, chain["members"])) if a != b),
                                min(len(expected), len(chain["members"])))
                errors.append(f"chain {chain['chain']}: {len(chain['members'])} flops against {len(expected)} "
                              f"in the stitch report, first difference at position {position}")
                differences += 1
            chain["report_flops"] = len(expected) if expected is not None else -1
        report_note = f"stitch report {arguments.report}: {CHAIN_COUNT - differences} of {CHAIN_COUNT} chains agree"

    # OUTPUT
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} other flops outside the chains, {len(macros)} macros")
    print(f"{'chain':<6}{'clock':<7}{'flops':>7}{'falling':>9}{'cycles':>8}  {'polarity':<10}{'report':>7}  first")
    for chain in chains:
        polarity = "inverted" if chain["inverting"] else "true"
        print(f"{chain['chain']:<6}{','.join(chain['clocks']) or '-':<7}{chain['flops']:>7}{chain['falling']:>9}"
              f"{chain['cycles']:>8}  {polarity:<10}{chain.get('report_flops', '-'):>7}  {chain['first']}")
    print(enable_note)
    print(macro_note)
    print(report_note)
    for error in errors:
        print(f"TRACE ERROR {error}")

    with open(arguments.svh, "w") as handle:
        cycles = ", ".join(str(chain["cycles"]) for chain in chains)
        polarity = ", ".join(str(chain["inverting"]) for chain in chains)
        longest = max(max(chain["cycles"], chain["flops"]) for chain in chains)
        handle.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        handle.write(f"localparam int LONGEST = {max(longest, 1)};\n")
        handle.write(f"localparam int EXPECTED_CYCLES [CHAIN_COUNT] = '{{{cycles}}};\n")
        handle.write(f"localparam bit EXPECTED_INVERTED [CHAIN_COUNT] = '{{{polarity}}};\n")
    for chain in chains:
        del chain["members"]
    with open(arguments.json, "w") as handle:
        json.dump({"chains": chains, "errors": errors}, handle, indent=1)
    return 1 if errors else 0


def verdict(arguments):
    traced = json.load(open(arguments.json))
    runs = []
    for path in arguments.logs:
        results = {}
        for line in open(path):
            match = re.match(r"^SHIFT chain (\d+) expected (-?\d+) (\d) measured (-?\d+) (-?\d) mismatches (\d+)", line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        runs.append((path, results))

    failing = []
    simulation_failing = []
    for chain in traced["chains"]:
        index = chain["chain"]
        problems = []
        if chain["problem"]:
            problems.append(f"trace: {chain['problem']}")
        for path, results in runs:
            result = results.get(index)
            if result is None:
                problems.append(f"no result in {path}")
                continue
            expected, inverted, measured, polarity, mismatches = result
            if mismatches or measured != expected or polarity != inverted:
                seen = f"shifts in {measured} cycles, {'inverted' if polarity else 'true'}" if measured >= 0 \
                    else "no shift delay fits"
                if expected >= 0:
                    seen = f"{mismatches} bits wrong at {expected} cycles, {seen}"
                problems.append(f"seed run {path}: {seen}")
                simulation_failing.append(index)
        polarity = "inverted" if chain["inverting"] else "true"
        if problems:
            failing.append(index)
            print(f"FAIL chain {index:>2}: {'; '.join(problems)}")
        else:
            print(f"PASS chain {index:>2}: {chain['cycles']} cycles, {chain['flops']} flops, {polarity}, "
                  f"{','.join(chain['clocks'])}")
    other_errors = [error for error in traced["errors"] if not error.startswith("chain ")]
    for error in other_errors:
        print(f"FAIL {error}")
    if arguments.expect_fail is not None:
        # The flops behind a cut belong to no chain, so that error is expected too
        if failing == [arguments.expect_fail] and arguments.expect_fail in simulation_failing:
            print(f"SCAN_SHIFT BROKEN PASS: the check fails in simulation on chain {arguments.expect_fail} alone")
            return 0
        print(f"SCAN_SHIFT BROKEN FAIL: the check should fail on chain {arguments.expect_fail} alone, failed on {failing}")
        return 1
    failed = failing or traced["errors"]
    print(f"SCAN_SHIFT {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_command = commands.add_parser("trace")
    trace_command.add_argument("netlist")
    trace_command.add_argument("--report")
    trace_command.add_argument("--svh", required=True)
    trace_command.add_argument("--json", required=True)
    verdict_command = commands.add_parser("verdict")
    verdict_command.add_argument("json")
    verdict_command.add_argument("logs", nargs="+")
    verdict_command.add_argument("--expect-fail", type=int)
    arguments = parser.parse_args()
    if arguments.command == "trace":
        return trace(arguments)
    return verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
