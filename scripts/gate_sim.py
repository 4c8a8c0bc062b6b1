# Gate-level simulation in Icarus

import os
import subprocess
import sys

import gates_netlist as gates

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PORT_BASE = "build/flow/swc_port/results/ihp-sg13g2/swc_port/base"
TOP_BASE = "build/flow/swc_core/results/ihp-sg13g2/swc_core/base"
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAMS = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_FILES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
              "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
              "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
              "RM_IHPSG13_2P_256x32_c2_bm_bist.v"]


def is_flop(instance):
    return "CLK" in instance.pins and ("Q" in instance.pins or "Q_N" in instance.pins) \
        and not instance.cell.endswith("gcp_1")


# Add the database, level, work folder and timeout arguments
def add_arguments(parser, work, timeout):
    parser.add_argument("--port", default=os.environ.get("PORT_DB", os.path.join(PORT_BASE, "4_cts.odb")),
                        help="partition database (.odb) or netlist (.v)")
    parser.add_argument("--top", default=os.environ.get("TOP_DB", os.path.join(TOP_BASE, "3_place.odb")),
                        help="top database (.odb) or netlist (.v)")
    parser.add_argument("--level", choices=["port", "top", "both"], default="both")
    parser.add_argument("--work", default=work)
    parser.add_argument("--timeout", type=int, default=timeout)


# Add the self-test, parse the arguments and check the tools they call for
def parse_arguments(parser, self_test_help):
    parser.add_argument("--self-test", action="store_true", help=self_test_help)
    args = parser.parse_args()
    os.chdir(ROOT)
    gates.check_tools("iverilog", "vvp")
    if args.port.endswith(".odb") or args.top.endswith(".odb"):
        gates.check_tools("openroad")
    return args


# Yield each level asked for with its netlists. The top's netlist is written
# only when its level comes up, after the partition's has been checked.
def level_netlists(args, work):
    port_netlist = gates.netlist_path(args.port, "swc_port", work)
    levels = ["port", "top"] if args.level == "both" else [args.level]
    for level in levels:
        paths = [port_netlist]
        if level == "top":
            paths = [gates.netlist_path(args.top, "swc_core", work), port_netlist]
        yield level, paths


# Give instances plain names and write one SDF per module with a clock to
# output delay on every flip-flop. Without a delay on Q, a flop behind a
# deeper zero-delay clock tree samples its neighbour's new value in Icarus.
def prepare_simulation(netlist, work, edits=None):
    files = {}
    for name, module in netlist.modules.items():
        path = module.path
        if sum(1 for m in netlist.modules.values() if m.path == path) != 1:
            gates.fail(f"{path} holds more than one module")
        renames = {}
        entries = []
        for index, instance in enumerate(module.instances):
            if instance.cell in netlist.modules:
                continue
            plain = f"cell_{index}"
            renames[instance.name_span] = plain + " "
            if is_flop(instance) and "Q" in instance.pins:
                entries.append(f'(CELL (CELLTYPE "{instance.cell}") (INSTANCE {plain})\n'
                               f' (DELAY (ABSOLUTE (IOPATH (posedge CLK) Q (0.1) (0.1)))))\n')
        netlist_file = os.path.join(work, f"{name}_sim.v")
        gates.rewrite(netlist, path, renames, (edits or {}).get(name, {}), netlist_file)
        sdf_file = os.path.join(work, f"{name}.sdf")
        with open(sdf_file, "w") as handle:
            handle.write(f'(DELAYFILE\n(SDFVERSION "3.0")\n(DESIGN "{name}")\n(TIMESCALE 1ns)\n')
            handle.writelines(entries)
            handle.write(")\n")
        files[name] = (netlist_file, sdf_file)
    return files


# Compile the level's testbench with its netlists and the cell and SRAM models
def compile_bench(level, top, files, work, mode, timeout, progress):
    sources = [os.path.join(ROOT, "tb/gates", f"{top}_gates_tb.v")]
    sources += [f[0] for f in files.values()]
    sources += [os.path.join(CELLS, "sg13g2_stdcell.v"), os.path.join(CELLS, "sg13g2_udp.v")]
    sources += [os.path.join(SRAMS, f) for f in SRAM_FILES]
    for source in sources:
        if not os.path.isfile(source):
            gates.fail(f"no file {source}")
    binary = os.path.join(work, f"{level}_{mode}.vvp")
    compile_log = os.path.join(work, f"{level}_{mode}_compile.log")
    print(progress, flush=True)
    with open(compile_log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL",
                                 "-s", f"{top}_gates_tb", "-o", binary] + sources,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        gates.fail(f"iverilog failed on {level}, see {compile_log}")
    return binary


# Run the testbench in one mode with each module's SDF, tracing into trace_file
def run_bench(level, binary, files, work, mode, arguments, trace_file, timeout, label):
    if os.path.exists(trace_file):
        os.remove(trace_file)
    arguments = [f"+mode={mode}"] + arguments + [f"+trace={trace_file}"]
    for name, (_, sdf) in files.items():
        arguments.append(f"+{name}_sdf={sdf}")
    run_log = os.path.join(work, f"{level}_{mode}_run.log")
    print(f"{label}: running {level}, log in {run_log}", flush=True)
    try:
        with open(run_log, "w") as handle:
            result = subprocess.run(["vvp", "-n", binary] + arguments,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        gates.fail(f"simulation of {level} ran past {timeout} s")
    with open(run_log) as handle:
        log = handle.read()
    if result.returncode != 0 or f"{mode} done" not in log:
        gates.fail(f"simulation of {level} did not finish, see {run_log}")
    if "SDF ERROR" in log:
        gates.fail(f"SDF annotation failed on {level}, see {run_log}")


# Run a check again on the partition alone and echo its output
def run_again(script, args, folder, extra):
    command = [sys.executable, script, "--level", "port", "--port", args.port,
               "--work", os.path.join(args.work, folder)] + extra
    print(f"self-test: {' '.join(command)}", flush=True)
    os.makedirs(os.path.join(args.work, folder), exist_ok=True)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    sys.stdout.write(result.stdout)
    return result


# Print each failure and their count, and return the exit status
def report_failures(failures, label):
    for failure in failures:
        print(f"FAILED: {failure}", flush=True)
    if failures:
        print(f"{label}: {len(failures)} failures", flush=True)
        return 1
    return 0
