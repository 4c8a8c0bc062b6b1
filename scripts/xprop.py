#!/usr/bin/env python3
# Four-state reset check of the gate netlists

import argparse
import os
import subprocess
import sys

# Keep compiled modules out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gates_netlist as gates  # noqa: E402
import scan_shift  # noqa: E402

ROOT = scan_shift.ROOT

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

    files = scan_shift.prepare_simulation(netlist, work, {top: edits})

    sources = [os.path.join(ROOT, "tb/gates", f"{top}_gates_tb.v")]
    sources += [f[0] for f in files.values()]
    sources += [os.path.join(scan_shift.CELLS, "sg13g2_stdcell.v"), os.path.join(scan_shift.CELLS, "sg13g2_udp.v")]
    sources += [os.path.join(scan_shift.SRAMS, f) for f in scan_shift.SRAM_FILES]
    for source in sources:
        if not os.path.isfile(source):
            gates.fail(f"no file {source}")
    binary = os.path.join(work, f"{level}_reset.vvp")
    compile_log = os.path.join(work, f"{level}_reset_compile.log")
    print(f"xprop: compiling {level}", flush=True)
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL",
                                 "-s", f"{top}_gates_tb", "-o", binary] + sources,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        gates.fail(f"iverilog failed on {level}, see {compile_log}")

    trace_file = os.path.join(work, f"{level}_reset_outputs.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    arguments = ["+mode=reset", f"+trace={trace_file}"]
    for name, (_, sdf) in files.items():
        arguments.append(f"+{name}_sdf={sdf}")
    run_log = os.path.join(work, f"{level}_reset_run.log")
    print(f"xprop: running {level}, log in {run_log}", flush=True)
    try:
        with open(run_log, "w") as handle:
            result = subprocess.run(["vvp", "-n", binary] + arguments,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        gates.fail(f"simulation of {level} ran past {timeout} s")
    with open(run_log) as handle:
        log = handle.read()
    if result.returncode != 0 or "reset done" not in log:
        gates.fail(f"simulation of {level} did not finish, see {run_log}")
    if "SDF ERROR" in log:
        gates.fail(f"SDF annotation failed on {level}, see {run_log}")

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
    parser.add_argument("--port", default=os.environ.get("PORT_DB", os.path.join(scan_shift.PORT_BASE, "4_cts.odb")),
                        help="partition database (.odb) or netlist (.v)")
    parser.add_argument("--top", default=os.environ.get("TOP_DB", os.path.join(scan_shift.TOP_BASE, "3_place.odb")),
                        help="top database (.odb) or netlist (.v)")
    parser.add_argument("--level", choices=["port", "top", "both"], default="both")
    parser.add_argument("--work", default="build/gates/xprop")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--force-x", metavar="OUTPUT",
                        help="drive one output of the level to X through its driving cell")
    parser.add_argument("--self-test", action="store_true",
                        help="check that a partition output forced to X is caught")
    args = parser.parse_args()
    os.chdir(ROOT)
    gates.check_tools("iverilog", "vvp")
    if args.port.endswith(".odb") or args.top.endswith(".odb"):
        gates.check_tools("openroad")

    if args.self_test:
        command = [sys.executable, os.path.abspath(__file__), "--level", "port", "--port", args.port,
                   "--work", os.path.join(args.work, "forced"), "--force-x", "reg_ack"]
        print(f"self-test: {' '.join(command)}", flush=True)
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write(result.stdout)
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
    port_netlist = gates.netlist_path(args.port, "swc_port", work)
    failures = []
    levels = ["port", "top"] if args.level == "both" else [args.level]
    for level in levels:
        paths = [port_netlist]
        if level == "top":
            paths = [gates.netlist_path(args.top, "swc_core", work), port_netlist]
        failures += run_level(level, paths, work, args.timeout, args.force_x)

    for failure in failures:
        print(f"FAILED: {failure}", flush=True)
    if failures:
        print(f"xprop: {len(failures)} failures", flush=True)
        return 1
    print("xprop: every control output is known after reset", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
