#!/usr/bin/env python3
# Reset-state runs of the testbench

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

# Keep compiled modules out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim  # noqa: E402
import gates_netlist as gates  # noqa: E402

ROOT = gate_sim.ROOT
CHECKER = "tb/swc_tb_reset_state.sv"
STARTS = {"zeros": "+verilator+rand+reset+0", "ones": "+verilator+rand+reset+1"}
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
            "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-MULTIDRIVEN"]

# Bad inputs of the self-test: one register instance each that keeps its
# clock but loses its asynchronous reset
LOST_RESETS = [
    ("swc_sync.sv", "stage2", "clk", "rst_n",
     "swc_tb.dut.u_port3.u_tx_path.u_tx_fifo.g_rgray_sync[3].u_sync"),
    ("swc_rx_path.sv", "seg_alloc_valid_q", "core_clk", "core_rst_n",
     "swc_tb.dut.u_port0.u_rx_path"),
]


def design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)


# Build the bench with the checker bound into the RTL in rtl_dir. The code
# is compiled without optimisation: the bench's tasks are inlined into one
# process of several megabytes, which takes over ten minutes to optimise,
# and the runs are short.
def build(rtl_dir, work, jobs, timeout):
    stated = design()
    rtl = [os.path.join(rtl_dir, os.path.relpath(path, "rtl")) for path in stated["files"]]
    sources = [os.path.join(gate_sim.SRAMS, name) for name in gate_sim.SRAM_FILES]
    sources += rtl + stated["bench"]["files"] + [CHECKER]
    for source in sources:
        if not os.path.isfile(os.path.join(ROOT, source)):
            gates.fail(f"no file {source}")
    log = os.path.join(work, "build.log")
    shown = os.path.relpath(rtl_dir, ROOT) if rtl_dir.startswith(ROOT + os.sep) else rtl_dir
    print(f"reset state: building the bench on {shown}, log in {log}", flush=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", *WARNINGS, "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", stated["bench"]["top"],
               "--output-split-cfuncs", "1000", "--output-groups", str(jobs), "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0", "--Mdir", os.path.join(work, "obj"), "-o", "bench",
               *sources]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        gates.fail(f"the bench does not build, see {log}")
    return os.path.join(work, "obj", "bench")


# Run every plusargs entry of the bench from each start, or stop at the first failure
def run_all(binary, work, timeout, stop_at_failure):
    stated = design()
    period = stated["clocks"][0]["period_ns"]
    failures = []
    for plusargs in stated["bench"]["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        for start, seed in STARTS.items():
            log = os.path.join(work, f"{name}.{start}.log")
            arguments = [binary, seed, *plusargs.split(), f"+period_ns={period}"]
            try:
                result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
                output, code = result.stdout + result.stderr, result.returncode
            except subprocess.TimeoutExpired:
                output, code = f"timed out after {timeout} s", None
            with open(log, "w") as handle:
                handle.write(output)
            verdict = judge(output, code)
            print(f"reset state: {name} from {start}: {verdict}", flush=True)
            if verdict != "passed":
                failures.append((name, start, output))
                if stop_at_failure:
                    return failures
    return failures


# A run passes with BENCH PASS, no failure and at least one reset-state check
def judge(output, code):
    counted = re.search(r"^reset state: (\d+) checks at reset assertion, (\d+) misses$", output, re.M)
    if code is None:
        return "FAILED, " + output
    if "BENCH FAIL" in output or not re.search(r"^BENCH PASS$", output, re.M):
        first = re.search(r"^BENCH FAIL.*$", output, re.M)
        return "FAILED, " + (first[0] if first else f"no BENCH PASS, exit {code}")
    if code != 0:
        return f"FAILED, exit {code}"
    if not counted:
        return "FAILED, the reset-state total is missing"
    if int(counted[1]) == 0:
        return "FAILED, no reset assertion was checked"
    return "passed"


# Take the reset off one register instance, keeping its clock
def lose_reset(rtl_dir, file, register, clock, reset, path):
    target = os.path.join(rtl_dir, file)
    with open(target) as handle:
        text = handle.read()
    assignments = list(re.finditer(rf"^[ \t]*{register} <= (.+);\n", text, re.M))
    if len(assignments) != 2:
        gates.fail(f"{file}: expected a reset and a clocked assignment of {register}, found {len(assignments)}")
    value, following = assignments[0][1], assignments[1][1]
    for match in reversed(assignments):
        text = text[:match.start()] + text[match.end():]
    replacement = (f"  bit lost_reset;\n"
                   f"  initial lost_reset = $sformatf(\"%m\") == \"{path}\";\n"
                   f"  always @(posedge {clock} or negedge {reset}) if (!lost_reset) {register} <= !{reset} ? {value} : {following};\n"
                   f"  always @(posedge {clock}) if (lost_reset) {register} <= {following};\n\n"
                   f"endmodule")
    head, _, tail = text.rpartition("endmodule")
    with open(target, "w") as handle:
        handle.write(head + replacement + tail)


def self_test(work, jobs, timeout):
    failed = 0
    for file, register, clock, reset, path in LOST_RESETS:
        label = f"{path}.{register}"
        folder = os.path.join(work, "self_test", register)
        shutil.rmtree(folder, ignore_errors=True)
        rtl_dir = os.path.join(folder, "rtl")
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl_dir)
        lose_reset(rtl_dir, file, register, clock, reset, path)
        print(f"self-test: {label} without its reset", flush=True)
        failures = run_all(build(rtl_dir, folder, jobs, timeout), folder, timeout, stop_at_failure=True)
        misses = [line for _, _, output in failures for line in output.splitlines()
                  if line.startswith("BENCH FAIL at") and f"{path}.u_reset_state:" in line]
        if misses:
            print(f"self-test: caught, {misses[0]}", flush=True)
        else:
            print(f"self-test: FAILED, {label} without its reset was not caught", flush=True)
            failed += 1
    return failed


def main():
    parser = argparse.ArgumentParser(description="Check hidden registers at every reset assertion")
    parser.add_argument("--work", default="build/reset_state")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--self-test", action="store_true",
                        help="check that a register without its reset fails the check")
    args = parser.parse_args()
    os.chdir(ROOT)
    gates.check_tools("verilator")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    if args.self_test:
        if self_test(work, args.jobs, args.timeout):
            return 1
        print("self-test: every register without its reset fails the check, as it must", flush=True)
        return 0

    failures = run_all(build(os.path.join(ROOT, "rtl"), work, args.jobs, args.timeout), work, args.timeout, False)
    if failures:
        print(f"reset state: {len(failures)} runs FAILED", flush=True)
        return 1
    print("reset state: every run passes, with every hidden register at its reset value on each reset", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
