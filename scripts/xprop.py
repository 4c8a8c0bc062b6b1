#!/usr/bin/env python3
# Four-state reset check of the gate netlists

import argparse
import os
import sys

# Keep compiled modules out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
import gates_netlist as gates  # noqa: E402

# Outputs that must be 0 or 1 after reset: pulses, acknowledges, error
# flags and interrupts, the client transmit interface, which has no
# qualifier so the PCS reads every column, and fs_tag and fs_count, which
# the egresses compare in every cycle
CONTROL = {
    "port": ["pcs_tx_d", "pcs_tx_c", "bw_valid", "br_valid", "lkp_req", "dq_deq",
             "seg_alloc_req", "seg_link_req", "seg_dec_req", "seg_next_req",
             "fs_tag", "fs_count", "fs_done", "fs_bad", "fs_err", "reg_ack"],
    "top": ["hreadyout", "hresp", "irq",
            "pcs0_tx_d", "pcs0_tx_c", "pcs1_tx_d", "pcs1_tx_c",
            "pcs2_tx_d", "pcs2_tx_c", "pcs3_tx_d", "pcs3_tx_c"],
}

# Fields read only with their qualifier, and the scan outputs, which show
# the last flip-flop of a chain and are read only in shift. seg_dec_head
# belongs to the seg_dec_req message. fs_seg is read only for an open frame
# whose committed count lies in the segment wanted, so it carries no head
# while no frame is open.
DATA = {
    "port": ["bw_addr", "bw_data", "br_addr", "lkp_da", "lkp_vid", "lkp_head", "lkp_tag",
             "seg_link_prev", "seg_link_next", "seg_link_mask", "seg_dec_id", "seg_dec_head",
             "seg_next_id", "fs_seg", "fs_length", "fs_fcs", "reg_rdata", "scan_out"],
    "top": ["hrdata", "scan_out"],
}


# Replace the input of the cell that drives an output port with X
def force_x(netlist, top, port):
    module = netlist.connect(top)
    bit = module.bits(port)[-1]
    net = module.find(bit)
    driver = module.drivers.get(net)
    if driver is None:
        gates.fail(f"{port} has no driver in {top}")
    instance, pin = driver
    names = ["A"] if "A" in instance.spans else [p for p in ("D", "RESET_B") if p in instance.spans]
    if not names:
        gates.fail(f"cannot force {port} through {instance.cell}")
    print(f"force: {port} driver {instance.cell} {instance.name}, pins {', '.join(names)} set to X", flush=True)
    return {instance.spans[name]: "1'bx" for name in names}


def run_level(level, paths, work, timeout, forced):
    top = "swc_port" if level == "port" else "swc_core"
    print(f"xprop: reading {', '.join(paths)}", flush=True)
    netlist = gates.Netlist(paths)
    if top not in netlist.modules:
        gates.fail(f"no module {top} in {', '.join(paths)}")
    edits = {}
    if forced:
        edits = force_x(netlist, top, forced)
    module = netlist.connect(top)
    outputs = [name for name in module.order if module.ports.get(name) == "output"]
    listed = CONTROL[level] + DATA[level]
    for name in outputs:
        if name not in listed:
            gates.fail(f"{top} output {name} is in neither the control nor the data list")
    for name in listed:
        if name not in outputs:
            gates.fail(f"{top} has no output {name}")

    # Compile and simulate the reset
    files = gate_sim.prepare_simulation(netlist, work, {top: edits})
    binary = gate_sim.compile_bench(level, top, files, work, "reset", timeout, f"xprop: compiling {level}")
    trace_file = os.path.join(work, f"{level}_reset_outputs.txt")
    gate_sim.run_bench(level, binary, files, work, "reset", [], trace_file, timeout, "xprop")

    # One line per core cycle after the release: cycle, then name=value
    samples = {name: [] for name in outputs}
    with open(trace_file) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if len(rows) != 64:
        gates.fail(f"{trace_file} has {len(rows)} cycles, expected 64")
    for row in rows:
        for field in row[1:]:
            name, value = field.split("=")
            if name not in samples:
                gates.fail(f"{trace_file}: unknown output {name}")
            if len(value) != len(module.bits(name)):
                gates.fail(f"{trace_file}: {name} has {len(value)} bits")
            samples[name].append(value)
    for name in outputs:
        if len(samples[name]) != len(rows):
            gates.fail(f"{trace_file}: output {name} is not logged")

    failures = []
    for name in outputs:
        values = samples[name]
        unknown = [n for n, v in enumerate(values) if any(c not in "01" for c in v)]
        kind = "control" if name in CONTROL[level] else "data"
        last = values[-1]
        shown = hex(int(last, 2)) if all(c in "01" for c in last) else last
        if kind == "control" and unknown:
            verdict = "FAILED"
            failures.append(f"{level} {name} is unknown in {len(unknown)} of {len(values)} cycles "
                            f"after reset, first in cycle {unknown[0]} ({values[unknown[0]]})")
        elif kind == "control":
            verdict = "passed"
        else:
            verdict = f"not checked, unknown in {len(unknown)} cycles" if unknown else "not checked, known"
        print(f"xprop: {level} {kind} {name}[{len(last)}] = {shown}: {verdict}", flush=True)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    gate_sim.add_arguments(parser, "build/gates/xprop", 900)
    parser.add_argument("--force-x", metavar="OUTPUT",
                        help="drive one output of the level to X through its driving cell")
    args = gate_sim.parse_arguments(parser, "check that a partition output forced to X is caught")

    if args.self_test:
        result = gate_sim.run_again(os.path.abspath(__file__), args, "forced", ["--force-x", "reg_ack"])
        caught = "FAILED: port reg_ack is unknown" in result.stdout
        others = [line for line in result.stdout.splitlines()
                  if line.startswith("FAILED:") and "reg_ack" not in line]
        if result.returncode != 0 and caught and not others:
            print("self-test: the forced output fails the check, as it must", flush=True)
            return 0
        print("self-test: FAILED, the forced output was not caught as expected", flush=True)
        return 1

    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    failures = []
    for level, paths in gate_sim.level_netlists(args, work):
        failures += run_level(level, paths, work, args.timeout, args.force_x)

    if gate_sim.report_failures(failures, "xprop"):
        return 1
    print("xprop: every control output is known after reset", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
