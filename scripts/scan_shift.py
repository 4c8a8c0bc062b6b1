#!/usr/bin/env python3
# Scan shift simulation of the gate netlists

import argparse
import os
import random
import sys

# Keep compiled modules out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
import gates_netlist as gates  # noqa: E402

# Bits checked at each scan output after the chain has filled
CHECKED = 64


def is_buffer(cell):
    return cell.startswith("sg13g2_buf") or cell.startswith("sg13g2_dlygate")


def is_inverter(cell):
    return cell.startswith("sg13g2_inv")


def is_latch(cell):
    return cell.startswith("sg13g2_dll") or cell.startswith("sg13g2_dlh")


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.cache = {}

    # Follow a clock pin back to a port through buffers, inverters and gates
    def clock_root(self, module, net):
        for _ in range(256):
            if net in module.port_bits() and module.port_bits()[net] == "input":
                return net
            driver = module.drivers.get(net)
            if driver is None:
                return f"undriven net {net}"
            instance, pin = driver
            for name in ("CLK", "A", "A_N"):
                if name in instance.bit_nets:
                    net = instance.bit_nets[name]
                    break
            else:
                return f"{instance.cell} {instance.name}"
        return "a loop"

    # Walk back from a scan output to a scan input
    def trace(self, module_name, out_bit):
        key = (module_name, out_bit)
        if key in self.cache:
            return self.cache[key]
        module = self.netlist.connect(module_name)
        elements = []
        inverted = 0
        seen = set()
        net = module.find(out_bit)
        start = None
        broken = None
        while True:
            if net in module.port_bits() and module.port_bits()[net] == "input":
                start = net
                break
            if net.startswith("constant"):
                broken = f"tied to {net[-1]}"
                break
            if net in seen:
                broken = f"loop at net {net}"
                break
            seen.add(net)
            driver = module.drivers.get(net)
            if driver is None:
                broken = f"net {net} has no driver"
                break
            instance, pin = driver
            if instance.cell in self.netlist.modules:
                inner = self.trace(instance.cell, pin)
                if inner["broken"]:
                    broken = f"inside {instance.name}: {inner['broken']}"
                    break
                for element in reversed(inner["elements"]):
                    kind, name, domain = element
                    outer = self.clock_root(module, instance.bit_nets[domain]) if domain in instance.bit_nets else domain
                    elements.append((kind, f"{instance.name}/{name}", outer))
                inverted ^= inner["inverted"]
                net = instance.bit_nets[inner["start"]]
            elif "SCD" in instance.pins and pin == "Q":
                domain = self.clock_root(module, instance.bit_nets["CLK"])
                elements.append(("flop", instance.name, domain))
                net = instance.bit_nets["SCD"]
            elif is_latch(instance.cell) and pin == "Q":
                gate = "GATE_N" if "GATE_N" in instance.bit_nets else "GATE"
                domain = self.clock_root(module, instance.bit_nets[gate])
                elements.append(("latch", instance.name, domain))
                net = instance.bit_nets["D"]
            elif is_buffer(instance.cell):
                net = instance.bit_nets["A"]
            elif is_inverter(instance.cell):
                inverted ^= 1
                net = instance.bit_nets["A"]
            else:
                broken = f"{instance.cell} {instance.name} drives the chain at net {net}"
                break
        if broken and elements:
            broken += f", at the scan input of {elements[-1][1]}"
        elements.reverse()
        result = {"elements": elements, "start": start, "inverted": inverted, "broken": broken}
        self.cache[key] = result
        return result


def scan_flop_names(netlist, module_name, prefix=""):
    module = netlist.modules[module_name]
    names = []
    plain = []
    for instance in module.instances:
        if instance.cell in netlist.modules:
            inner_names, inner_plain = scan_flop_names(netlist, instance.cell, f"{prefix}{instance.name}/")
            names.extend(inner_names)
            plain.extend(inner_plain)
        elif "SCD" in instance.pins:
            names.append(prefix + instance.name)
        elif gate_sim.is_flop(instance):
            plain.append(prefix + instance.name)
    return names, plain


# Follow a scan enable pin back to a port, through buffers, inverters and
# module pins, and count the inversions
def enable_root(netlist, module_name, net, depth=0):
    module = netlist.connect(module_name)
    inverted = 0
    for _ in range(256):
        if net in module.port_bits() and module.port_bits()[net] == "input":
            return net, inverted, None
        if net.startswith("constant"):
            return None, inverted, f"tied to {net[-1]}"
        driver = module.drivers.get(net)
        if driver is None:
            return None, inverted, f"net {net} has no driver"
        instance, pin = driver
        if is_buffer(instance.cell):
            net = instance.bit_nets["A"]
        elif is_inverter(instance.cell):
            inverted ^= 1
            net = instance.bit_nets["A"]
        else:
            return None, inverted, f"driven by {instance.cell} {instance.name}"
    return None, inverted, "a loop"


# Every scan flip-flop must take its scan input whenever scan_en is high, so
# that D is never sampled in the shift mode, whose constraints drop the hold
# check at D
def check_scan_enable(netlist, top):
    errors = []
    checked = 0

    # scopes lists the enclosing module and instance, innermost first
    def visit(module_name, prefix, scopes):
        nonlocal checked
        module = netlist.connect(module_name)
        for instance in module.instances:
            if instance.cell in netlist.modules:
                visit(instance.cell, f"{prefix}{instance.name}/", [(module_name, instance)] + scopes)
                continue
            if "SCE" not in instance.bit_nets:
                continue
            checked += 1
            port, inverted, broken = enable_root(netlist, module_name, instance.bit_nets["SCE"])
            for parent_name, holder in scopes:
                if broken:
                    break
                if port not in holder.bit_nets:
                    broken = f"reaches {holder.name}/{port}, which is not connected"
                    break
                port, more, broken = enable_root(netlist, parent_name, holder.bit_nets[port])
                inverted ^= more
            if not broken and port != "scan_en":
                broken = f"reaches port {port}"
            if not broken and inverted:
                broken = "is inverted"
            if broken:
                errors.append(f"scan enable of {prefix}{instance.name} {broken}, not scan_en")

    visit(top, "", [])
    print(f"trace: {top}: {checked} scan flip-flops, {len(errors)} with another scan enable than scan_en",
          flush=True)
    if checked == 0:
        errors.append(f"{top} has no scan flip-flop")
    return errors[:20] + ([f"and {len(errors) - 20} more"] if len(errors) > 20 else [])


# Trace every chain of a level and check the stitching
def trace_level(netlist, top, chains):
    tracer = Tracer(netlist)
    module = netlist.connect(top)
    results = []
    errors = []
    on_chain = {}
    for chain in range(chains):
        out_bit = f"scan_out[{chain}]"
        if out_bit not in module.port_bits():
            errors.append(f"{top} has no port {out_bit}")
            results.append(None)
            continue
        result = tracer.trace(top, out_bit)
        results.append(result)
        flops = [e for e in result["elements"] if e[0] == "flop"]
        latches = [e for e in result["elements"] if e[0] == "latch"]
        if result["broken"]:
            errors.append(f"chain {chain} is broken: {result['broken']}")
        elif result["start"] != f"scan_in[{chain}]":
            errors.append(f"chain {chain} starts at {result['start']}, not scan_in[{chain}]")
        if not flops:
            errors.append(f"chain {chain} has no flip-flop")

        # domain changes must each have a lockup latch clocked by the launching side
        domains = []
        crossings = []
        previous = None
        pending_latch = None
        for kind, name, domain in result["elements"]:
            if kind == "latch":
                pending_latch = (name, domain)
                continue
            if previous is not None and domain != previous[1]:
                crossings.append(f"{previous[1]} to {domain}")
                if pending_latch is None or pending_latch[1] != previous[1]:
                    errors.append(f"chain {chain} changes from {previous[1]} to {domain} "
                                  f"at {name} without a lockup latch")
            if not domains or domains[-1] != domain:
                domains.append(domain)
            previous = (name, domain)
            pending_latch = None
            if name in on_chain:
                errors.append(f"{name} is on chains {on_chain[name]} and {chain}")
            on_chain[name] = chain
        result["length"] = len(flops)
        result["latches"] = len(latches)
        result["domains"] = domains
        result["crossings"] = crossings
        print(f"trace: {top} chain {chain}: {len(flops)} flip-flops, {len(latches)} lockup latches, "
              f"domains {' > '.join(domains) if domains else 'none'}"
              + (f", crossings {', '.join(crossings)}" if crossings else "")
              + (", inverted" if result["inverted"] else ""), flush=True)

    names, plain = scan_flop_names(netlist, top)
    missing = [n for n in names if n not in on_chain]
    for name in missing[:10]:
        errors.append(f"scan flip-flop {name} is on no chain")
    if len(missing) > 10:
        errors.append(f"{len(missing) - 10} more scan flip-flops are on no chain")
    for name in plain[:10]:
        errors.append(f"flip-flop {name} has no scan input")
    total = sum(r["length"] for r in results if r)
    print(f"trace: {top}: {len(names)} scan flip-flops, {total} on the {chains} chains", flush=True)
    return results, errors


def chain_pattern(chain, cycles):
    generator = random.Random(1000 + chain)
    bits = [i % 2 for i in range(16)]
    walk = [0] * 12
    walk[chain % 12] = 1
    bits += walk + [1 - b for b in walk]
    while len(bits) < cycles:
        bits.append(generator.randint(0, 1))
    return bits[:cycles]


def simulate(level, top, files, results, chains, work, timeout):
    lengths = [r["length"] if r else 0 for r in results]
    cycles = max(lengths) + CHECKED + 4
    patterns = [chain_pattern(c, cycles) for c in range(chains)]
    pattern_file = os.path.join(work, f"{level}_scan_in.txt")
    with open(pattern_file, "w") as handle:
        for n in range(cycles):
            handle.write("".join(str(patterns[c][n]) for c in reversed(range(chains))) + "\n")

    # Compile and shift
    trace_file = os.path.join(work, f"{level}_scan_out.txt")
    binary = gate_sim.compile_bench(level, top, files, work, "shift", timeout,
                                    f"sim: compiling {level} for {cycles} shift cycles")
    gate_sim.run_bench(level, binary, files, work, "shift", [f"+cycles={cycles}", f"+pattern={pattern_file}"],
                       trace_file, timeout, "sim")

    with open(trace_file) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles:
        gates.fail(f"{trace_file} has {len(rows)} cycles, expected {cycles}")
    errors = []
    for chain in range(chains):
        column = [row[len(row) - 1 - chain] for row in rows]
        length = lengths[chain]
        flip = results[chain]["inverted"] if results[chain] else 0
        expected = [str(b ^ flip) for b in patterns[chain]]
        window = range(length, cycles)
        unknown = [n for n in window if column[n] not in "01"]
        mismatches = [n for n in window if column[n] != expected[n - length]]

        # find the delay at which the output repeats the input
        measured = None
        for delay in range(0, cycles - CHECKED + 1):
            if all(column[n] == expected[n - delay] for n in range(delay, cycles)):
                measured = delay
                break
        first_known = next((n for n in range(cycles) if column[n] in "01"), None)
        if not unknown and not mismatches:
            verdict = "passed"
        else:
            verdict = "FAILED"
            if unknown:
                errors.append(f"{level} chain {chain}: output is {column[unknown[0]]} in cycle {unknown[0]}")
            if measured is None:
                errors.append(f"{level} chain {chain}: output never repeats the input "
                              f"({len(mismatches)} of {len(window)} bits differ)")
            elif measured < length:
                errors.append(f"{level} chain {chain}: too short, {measured} cycles for {length} flip-flops")
            elif measured > length:
                errors.append(f"{level} chain {chain}: too long, {measured} cycles for {length} flip-flops")
        print(f"sim: {level} chain {chain}: length {length}, "
              f"measured {measured if measured is not None else 'none'}, "
              f"first known output in cycle {first_known}, {verdict}", flush=True)
    return errors


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    gate_sim.add_arguments(parser, "build/gates", 3600)
    parser.add_argument("--cut-link", type=int, metavar="CHAIN",
                        help="tie the scan input of one flip-flop in this partition chain to 0 "
                             "and simulate against the uncut lengths")
    parser.add_argument("--cut-enable", action="store_true",
                        help="tie the scan enable of one partition flip-flop to 0 and check the enables")
    parser.add_argument("--trace-only", action="store_true",
                        help="trace the chains and check the scan enables, without simulation")
    args = gate_sim.parse_arguments(parser, "check that a cut chain and a cut scan enable are caught")

    if args.self_test:
        return self_test(args)

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    failures = []

    for level, paths in gate_sim.level_netlists(args, work):
        top = "swc_port" if level == "port" else "swc_core"
        chains = 4 if level == "port" else 24
        port_netlist = paths[-1]
        print(f"trace: reading {', '.join(paths)}", flush=True)
        netlist = gates.Netlist(paths)
        if top not in netlist.modules:
            gates.fail(f"no module {top} in {', '.join(paths)}")
        results, errors = trace_level(netlist, top, chains)
        errors += check_scan_enable(netlist, top)

        if args.cut_enable:
            cut = cut_link(netlist, 1)
            if cut is None:
                gates.fail("cannot find a flip-flop in partition chain 1")
            module = netlist.modules["swc_port"]
            instance = next(i for i in module.instances if i.name == cut[3])
            copy = os.path.join(work, "cut_enable_" + os.path.basename(port_netlist))
            gates.rewrite(netlist, port_netlist, {}, {instance.spans["SCE"]: "1'b0"}, copy)
            print(f"cut: tied the scan enable of {cut[3]} in swc_port to 0", flush=True)
            cut_paths = [copy if path == port_netlist else path for path in paths]
            errors += [f"cut netlist: {e}" for e in check_scan_enable(gates.Netlist(cut_paths), top)]

        cut = None
        if args.cut_link is not None:
            cut = cut_link(netlist, args.cut_link)
            if cut is None:
                gates.fail(f"cannot cut partition chain {args.cut_link}")
            print(f"cut: tied the scan input of {cut[3]} in {cut[0]} chain {args.cut_link} to 0", flush=True)
            cut_paths = []
            for path in paths:
                if path == cut[1][0]:
                    copy = os.path.join(work, "cut_" + os.path.basename(path))
                    gates.rewrite(netlist, path, {}, {cut[1]: cut[2]}, copy)
                    cut_paths.append(copy)
                else:
                    cut_paths.append(path)
            _, cut_errors = trace_level(gates.Netlist(cut_paths), top, chains)
            errors += [f"cut netlist: {e}" for e in cut_errors]

        for error in errors:
            print(f"trace: {error}", flush=True)
        failures += errors
        if any(r is None or r["broken"] for r in results):
            print(f"sim: {level} not simulated, its chains do not trace", flush=True)
            continue
        if args.trace_only:
            print(f"sim: {level} not simulated (--trace-only)", flush=True)
            continue
        files = gate_sim.prepare_simulation(netlist, work, {cut[0]: {cut[1]: cut[2]}} if cut else None)
        failures += simulate(level, top, files, results, chains, work, args.timeout)

    if gate_sim.report_failures(failures, "scan shift"):
        return 1
    if args.trace_only:
        print("scan shift: every chain traces and every scan enable is scan_en; nothing was simulated", flush=True)
        return 0
    print("scan shift: every chain passed", flush=True)
    return 0


# Pick a flip-flop in the middle of a partition chain and tie its scan input low
def cut_link(netlist, chain):
    tracer = Tracer(netlist)
    netlist.connect("swc_port")
    result = tracer.trace("swc_port", f"scan_out[{chain}]")
    flops = [e for e in result["elements"] if e[0] == "flop"]
    if len(flops) < 3:
        return None
    name = flops[len(flops) // 2][1]
    module = netlist.modules["swc_port"]
    instance = next(i for i in module.instances if i.name == name)
    return ("swc_port", instance.spans["SCD"], "1'b0", name)


def self_test(args):
    script = os.path.abspath(__file__)
    result = gate_sim.run_again(script, args, "cut", ["--cut-link", "1", "--timeout", str(args.timeout)])
    traced = "cut netlist: chain 1 is broken" in result.stdout
    simulated = "FAILED: port chain 1:" in result.stdout
    others = [line for line in result.stdout.splitlines()
              if line.startswith("FAILED:") and "chain 1" not in line
              and not line.startswith("FAILED: cut netlist:")]
    if not (result.returncode != 0 and traced and simulated and not others):
        print("self-test: FAILED, the cut chain was not caught as expected", flush=True)
        return 1
    print("self-test: the cut chain fails the trace and the simulation, as it must", flush=True)

    result = gate_sim.run_again(script, args, "cut", ["--cut-enable", "--trace-only"])
    caught = [line for line in result.stdout.splitlines()
              if line.startswith("FAILED: cut netlist: scan enable of") and "tied to 0" in line]
    others = [line for line in result.stdout.splitlines()
              if line.startswith("FAILED:") and not line.startswith("FAILED: cut netlist:")]
    if result.returncode != 0 and len(caught) == 1 and not others:
        print("self-test: the cut scan enable fails the check, as it must", flush=True)
        return 0
    print("self-test: FAILED, the cut scan enable was not caught as expected", flush=True)
    return 1


if __name__ == "__main__":
    sys.exit(main())
