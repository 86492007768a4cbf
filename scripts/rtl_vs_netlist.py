# ============================================================================
# rtl_vs_netlist.py : RTL and netlist lanes and tone unit simulated
# ============================================================================
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPOSITORY, "tb", "rtl_vs_netlist_tb.sv")
DESIGN = os.path.join(REPOSITORY, "design.json")
ARRAYS = os.path.join(REPOSITORY, "flow", "register_arrays.tcl")

LIBRARIES = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]

LANE_REGISTERS = ["m2_rows_q[0]", "m2_rows_q[1]", "ac_product_q[0]", "ac_product_q[1]"]

# unit, module in the hierarchical netlist, folder, compared registers, cycles
# A lane cycle takes about 15 ms in Icarus and a tone unit cycle about
# 0.5 ms, and the bench sends tones at least 41 cycles apart.
UNITS = [
    ("lane 0",    "lane$weevil_csre.u_proc.g_lane[0].u_lane", "lane_0",    LANE_REGISTERS, 2000),
    ("lane 1",    "lane$weevil_csre.u_proc.g_lane[1].u_lane", "lane_1",    LANE_REGISTERS, 2000),
    ("tone unit", "tone_unit$weevil_csre.u_tone_unit",        "tone_unit", ["tone_event"], 10000),
]

SEED    = 1
TIMEOUT = 300
JOBS    = 2

# Gate pairs with the same pins, for the damaged netlist
SWAPS = {"nand2": "nor2", "nor2": "nand2", "and2": "or2", "or2": "and2",
         "nand3": "nor3", "nor3": "nand3", "a21oi": "o21ai", "o21ai": "a21oi"}


class Failure(Exception):
    pass


def kit():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise Failure("PDK_ROOT is not set")
    return os.path.join(root, "ihp-sg13g2", "libs.ref")


# ============================================================================
# Verilog text
# ============================================================================

MODULE   = re.compile(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(.*?^endmodule\b", re.M | re.S)
INSTANCE = re.compile(r"^(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()", re.M)
CELL     = re.compile(r"^\s+(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?:,|\s*$)", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    """A name as Verilog writes it, escaped where it must be."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def modules(text):
    """Module name to its text and span."""
    found = {}
    for match in MODULE.finditer(text):
        found[plain(match.group(1))] = (match.group(0), match.span())
    return found


def instances(body, known):
    return {plain(match.group(2)) for match in INSTANCE.finditer(body) if plain(match.group(2)) in known}


def closure(found, top):
    order = [top]
    for name in order:
        for child in sorted(instances(found[name][0], found)):
            if child not in order:
                order.append(child)
    return order


def renamed(found, top, prefix, name):
    """The module tree under top, with top called name and the rest prefixed."""
    tree = closure(found, top)
    names = {old: (name if old == top else prefix + old) for old in tree}

    def module_line(match):
        return "module " + verilog_name(names[plain(match.group(1))]) + " ("

    def instance_line(match):
        cell = plain(match.group(2))
        if cell not in names:
            return match.group(0)
        return match.group(1) + verilog_name(names[cell]) + match.group(3) + match.group(4) + match.group(5)

    texts = []
    for old in tree:
        body = re.sub(r"^module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", module_line, found[old][0], count=1)
        texts.append(INSTANCE.sub(instance_line, body))
    return "\n".join(texts) + "\n"


def cells(body):
    """Instance name to cell type and pin connections."""
    found = {}
    for match in CELL.finditer(body):
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        found[plain(match.group(2))] = (match.group(1), pins)
    return found


# ============================================================================
# RTL
# ============================================================================

def elaborate(work):
    """The RTL as synthesis reads it, lowered to generic gates without optimization.

    Lowered to gates on one net a bit, a lane simulates in Icarus some
    fifteen times faster than at word level."""
    with open(DESIGN) as source:
        design = json.load(source)
    files = " ".join(os.path.join(REPOSITORY, path) for path in design["files"])
    reads = "\n".join(f"read_liberty -lib {os.path.join(kit(), lib)}" for lib in LIBRARIES)
    output = os.path.join(work, "rtl_elaborated.v")
    # Modules take the names of their instances, so a unit's submodules end
    # in its own path.  Select takes [ and ] for a set of characters.
    patterns = []
    for unit, module, folder, registers, cycles in UNITS:
        base, path = module.split("$", 1)
        path = re.sub(r"[\[\]]", "?", path)
        patterns += [f"{base}${path}", f"*${path}.*"]
    script = (f"{reads}\n"
              f"read_slang {files} -D SYNTHESIS --keep-hierarchy --compat=vcs --top {design['top']}\n"
              f"hierarchy -top {design['top']}\n"
              f"script {ARRAYS}\n"
              f"select {' '.join(patterns)}\n"
              f"proc\n"
              f"techmap\n"
              f"opt_clean\n"
              f"splitnets\n"
              f"write_verilog -selected -noattr {output}\n")
    script_path = os.path.join(work, "elaborate.ys")
    with open(script_path, "w") as out:
        out.write(script)
    log = os.path.join(work, "elaborate.log")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-s", script_path], cwd=REPOSITORY,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Failure(f"yosys could not elaborate the RTL (see {log})")
    with open(output) as source:
        return source.read()


def rtl_bits(body, register):
    """Bit to the RTL expression of that bit of the register."""
    split = re.findall(r"^\s*(?:wire|reg)\s+" + re.escape("\\" + register) + r"\[(\d+)\]\s*;", body, re.M)
    if split:
        return {int(bit): verilog_name(f"{register}[{bit}]") for bit in split}
    declared = re.search(r"^\s*(?:reg|wire|output)\s*\[(\d+):(\d+)\]\s+"
                         + re.escape(verilog_name(register).rstrip()) + r"\s*;", body, re.M)
    if declared is None:
        return {}
    low, high = int(declared.group(2)), int(declared.group(1))
    return {bit: f"{verilog_name(register)}[{bit}]" for bit in range(low, high + 1)}


# ============================================================================
# Bench inputs
# ============================================================================

def reference(net):
    """A netlist net as a hierarchical name may end."""
    net = net.strip()
    return net + " " if net.startswith("\\") else net


def flop_outputs(body, register):
    """Bit to the netlist expression of the flop named after that bit."""
    outputs = {}
    name = re.compile(re.escape(register) + r"\[(\d+)\]\$")
    for instance, (cell, pins) in cells(body).items():
        match = name.match(instance)
        if match is None or "CLK" not in pins:
            continue
        if pins.get("Q"):
            outputs[int(match.group(1))] = reference(pins["Q"])
        elif pins.get("Q_N"):
            outputs[int(match.group(1))] = "~" + reference(pins["Q_N"])
    return outputs


def prepare(netlist, rtl_text, work):
    """Writes each unit's RTL and netlist modules and register probes.

    Returns the units' folders and a line a unit on its register bits."""
    if not os.path.isfile(netlist):
        raise Failure(f"no netlist at {netlist}")
    with open(netlist) as source:
        gates = modules(source.read())
    rtls = modules(rtl_text)

    folders = []
    summary = []
    for unit, module, name, registers, cycles in UNITS:
        if module not in gates:
            raise Failure(f"no module {module} in {netlist}")
        if module not in rtls:
            raise Failure(f"no module {module} in the elaborated RTL")
        folder = os.path.join(work, name)
        os.makedirs(folder)
        base = bench_name(module)
        with open(os.path.join(folder, "rtl_unit.v"), "w") as out:
            out.write(renamed(rtls, module, "rtl_", "rtl_" + base))
        with open(os.path.join(folder, "netlist_unit.v"), "w") as out:
            out.write(renamed(gates, module, "netlist_", "netlist_" + base))

        # ---- register probes ----
        probes = ["// Register probes of " + unit, ""]
        counts = []
        for index, register in enumerate(registers):
            rtl = rtl_bits(rtls[module][0], register)
            if not rtl:
                raise Failure(f"no register {register} in the RTL of {unit}")
            gate = flop_outputs(gates[module][0], register)
            if not gate:
                raise Failure(f"no flop of {register} in {module} of {netlist}")
            width = max(rtl) + 1
            shared = [bit for bit in gate if bit in rtl]
            mask = sum(1 << bit for bit in shared)
            # bits of an output port are compared there
            port = re.search(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?" + re.escape(verilog_name(register).rstrip())
                             + r"\s*;", rtls[module][0], re.M)
            unnamed = [bit for bit in rtl if bit not in gate]
            constant = 0 if port else sum(1 << bit for bit in unnamed)
            rtl_bus = ", ".join(f"u_rtl_{base}.{rtl[bit]}" if bit in rtl else "1'b0"
                                for bit in reversed(range(width)))
            gate_bus = ", ".join(f"u_netlist_{base}.{gate[bit]}" if bit in shared else "1'b0"
                                 for bit in reversed(range(width)))
            probes += [
                f"  rtl_vs_netlist_item #(.NAME(\"{register}\"), .WIDTH({width}), .MASK({width}'h{mask:x}),",
                f"                        .CONSTANT({width}'h{constant:x}), .REGISTER(1'b1)) u_register_{index} (",
                f"    .clk (clk), .enable (enable), .report (report),",
                f"    .rtl ({{{rtl_bus}}}),",
                f"    .netlist ({{{gate_bus}}}));",
                "",
            ]
            rest = "" if not unnamed else \
                f" ({len(unnamed)} " + ("at the port)" if port else "to stay constant)")
            counts.append(f"{register} {len(shared)} of {len(rtl)}{rest}")
        with open(os.path.join(folder, "rtl_vs_netlist_registers.svh"), "w") as out:
            out.write("\n".join(probes))
        summary.append(f"{unit}: bits by flop name " + ", ".join(counts))
        folders.append((unit, base, folder, cycles))
    return folders, summary


def bench_name(module):
    """The bench's name of a unit, the module's name in the RTL."""
    return module.split("$", 1)[0]


# ============================================================================
# Simulation
# ============================================================================

def models(work):
    """The kit's cell models with 100 ps on every flop and latch output.

    With zero delays a flop behind a clock gate samples the new value of a
    flop on the ungated clock."""
    stdcell = os.path.join(kit(), "sg13g2_stdcell", "verilog")
    with open(os.path.join(stdcell, "sg13g2_stdcell.v")) as source:
        text = source.read()
    text, edits = re.subn(r"^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);", r"\1buf #(0.1) (\2, int_fwire_\3);",
                          text, flags=re.M)
    if edits == 0:
        raise Failure("the kit flop models no longer match the output delay edit")
    path = os.path.join(work, "sg13g2_stdcell_qdelay.v")
    with open(path, "w") as out:
        out.write(text)
    return [path, os.path.join(stdcell, "sg13g2_udp.v")]


def simulate(unit, base, folder, library, cycles, seed, limit):
    """Compiles and runs one unit.  Returns its report lines and a failure or None."""
    compiled = os.path.join(folder, "rtl_vs_netlist.vvp")
    log = os.path.join(folder, "compile.log")
    lane = ["-DLANE"] if base == "lane" else []
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *lane, "-s", "rtl_vs_netlist_tb", "-I", folder,
               "-o", compiled, *library, os.path.join(folder, "rtl_unit.v"),
               os.path.join(folder, "netlist_unit.v"), BENCH]
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        return [], f"{unit}: compile failed (see {log})"

    log = os.path.join(folder, "sim.log")
    began = time.time()
    try:
        with open(log, "w") as out:
            status = subprocess.run(["vvp", "-n", compiled, f"+cycles={cycles}", f"+seed={seed}"],
                                    stdout=out, stderr=subprocess.STDOUT, timeout=limit).returncode
    except subprocess.TimeoutExpired:
        return [], f"{unit}: the simulation timed out after {limit} s"
    with open(log) as source:
        lines = source.read().splitlines()
    seconds = time.time() - began
    report = [f"{unit}: {line}" if line.startswith(("MISMATCH", "FAIL")) else
              f"{unit}: {line.split(' ', 1)[1]}, {seconds:.0f} s"
              for line in lines if line.startswith(("MISMATCH", "FAIL", "RESULT"))]
    errors = [line for line in lines if re.search(r"assert|error", line, re.I)]
    verdict = [line for line in lines if line.startswith("RTL_VS_NETLIST ")]
    if errors:
        return report, f"{unit}: the simulation reported {errors[0].strip()} (see {log})"
    if status != 0 or not verdict:
        return report, f"{unit}: the simulation did not finish (exit {status}, see {log})"
    if not verdict[-1].startswith(f"RTL_VS_NETLIST PASS {cycles} cycles"):
        return report, f"{unit}: " + verdict[-1].replace("RTL_VS_NETLIST FAIL ", "")
    return report, None


def check(netlist, rtl_text, work, cycles=None, seed=SEED, limit=TIMEOUT, jobs=JOBS):
    """Prints one line starting with rtl_vs_netlist: PASS or FAIL."""
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    try:
        folders, summary = prepare(netlist, rtl_text, work)
        library = models(work)
    except Failure as failure:
        print(f"rtl_vs_netlist: FAIL, {failure}")
        return 1
    for line in summary:
        print(line)

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        runs = [pool.submit(simulate, unit, base, folder, library, cycles or length, seed + index, limit)
                for index, (unit, base, folder, length) in enumerate(folders)]
        results = [run.result() for run in runs]
    failures = []
    for report, failure in results:
        for line in report:
            print(line)
        if failure:
            failures.append(failure)
    if failures:
        print("rtl_vs_netlist: FAIL, " + "; ".join(failures))
        return 1
    print("rtl_vs_netlist: PASS, outputs and registers match in every cycle")
    return 0


# ============================================================================
# Self-test
# ============================================================================

def swapped(cell):
    match = re.fullmatch(r"sg13g2_(\w+?)_(\d+)", cell)
    if match and match.group(1) in SWAPS:
        return f"sg13g2_{SWAPS[match.group(1)]}_{match.group(2)}"
    return None


def damage_gate(text, module, register, path):
    """Gives the nearest gate in the fan-in of the register's lowest flop the
    function of its twin with the same pins."""
    with open(os.path.join(kit(), "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")) as source:
        library = set(re.findall(r"^module\s+(sg13g2_\w+)", source.read(), re.M))
    body, (begin, end) = modules(text)[module]
    found = cells(body)
    drivers = {}
    for instance, (cell, pins) in found.items():
        for pin in ("X", "Y", "Q"):
            if pin in pins:
                drivers[pins[pin]] = instance
    name = re.compile(re.escape(register) + r"\[(\d+)\]\$")
    flops = sorted((int(name.match(instance).group(1)), instance) for instance in found if name.match(instance))
    if not flops:
        raise Failure(f"no flop of {register} in {module}")
    bit, flop = flops[0]
    queue = [drivers.get(found[flop][1]["D"])]
    visited = set()
    while queue:
        instance = queue.pop(0)
        if instance is None or instance in visited or "CLK" in found[instance][1]:
            continue
        visited.add(instance)
        cell, pins = found[instance]
        twin = swapped(cell)
        if twin in library:
            escaped = re.escape(verilog_name(instance).rstrip())
            body, count = re.subn(r"^(\s+)" + re.escape(cell) + r"(\s+" + escaped + r"\s*\()",
                                  r"\g<1>" + twin + r"\2", body, count=1, flags=re.M)
            if count != 1:
                raise Failure(f"cannot rewrite {instance}")
            with open(path, "w") as out:
                out.write(text[:begin] + body + text[end:])
            return f"{instance} {cell} made {twin}, in the fan-in of {register}[{bit}]"
        queue += [drivers.get(net) for pin, net in sorted(pins.items()) if pin not in ("X", "Y")]
    raise Failure(f"no gate with a twin in the fan-in of {register}[{bit}]")


def unknown_cell(text, module, path):
    """Gives the module's first inverter a cell type that the kit lacks."""
    body, (begin, end) = modules(text)[module]
    body, count = re.subn(r"^(\s+)sg13g2_inv_1(\s)", r"\1sg13g2_inv_0\2", body, count=1, flags=re.M)
    if count != 1:
        raise Failure(f"no inverter in {module}")
    with open(path, "w") as out:
        out.write(text[:begin] + body + text[end:])


def drop_module(text, module, path):
    body, (begin, end) = modules(text)[module]
    with open(path, "w") as out:
        out.write(text[:begin] + text[end:])


def selftest(netlist, rtl_text, work, jobs=JOBS):
    """Every bad input must fail, with a reason that names the damage."""
    if not os.path.isfile(netlist):
        print(f"rtl_vs_netlist selftest: no netlist at {netlist}")
        return 1
    with open(netlist) as source:
        text = source.read()
    lane, lane_module = UNITS[0][0], UNITS[0][1]
    tone_module = UNITS[2][1]

    gate_path = os.path.join(work, "gate.v")
    damage = damage_gate(text, lane_module, "m2_rows_q[0]", gate_path)
    print(f"bad input gate: {lane} {damage}")
    module_path = os.path.join(work, "module.v")
    drop_module(text, tone_module, module_path)
    cell_path = os.path.join(work, "cell.v")
    unknown_cell(text, tone_module, cell_path)

    # name, netlist, cycles of every unit, time limit, expected reason
    cases = [
        ("gate",     gate_path,                      500,     TIMEOUT, rf"{lane}: MISMATCH .* m2_rows_q\[0\]"),
        ("module",   module_path,                    None,    TIMEOUT, r"FAIL, no module tone_unit"),
        ("cell",     cell_path,                      300,     TIMEOUT, r"FAIL, .*tone unit: compile failed"),
        ("missing",  os.path.join(work, "absent.v"), None,    TIMEOUT, r"FAIL, no netlist at"),
        ("time_out", netlist,                        1000000, 5,       r"FAIL, .*timed out after 5 s"),
    ]
    failed = 0
    for name, path, cycles, limit, expected in cases:
        log = os.path.join(work, f"{name}.log")
        command = [sys.executable, __file__, path, "--work", os.path.join(work, name),
                   "--rtl", os.path.join(work, "rtl_elaborated.v"), "--timeout", str(limit), "--jobs", str(jobs)]
        if cycles:
            command += ["--cycles", str(cycles)]
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        with open(log, "w") as out:
            out.write(result.stdout)
        lines = result.stdout.splitlines()
        hit = next((line for line in lines if re.search(expected, line)), None)
        if result.returncode != 0 and hit and lines[-1].startswith("rtl_vs_netlist: FAIL"):
            print(f"bad input {name}: check failed as it must ({hit.strip()})")
        else:
            print(f"bad input {name}: check did not fail as expected (exit {result.returncode}, see {log})")
            failed += 1
    if failed:
        print(f"rtl_vs_netlist selftest: {failed} bad inputs were not caught")
        return 1
    print("rtl_vs_netlist selftest: every bad input failed as it must")
    return 0


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Lanes and tone unit of the RTL and a netlist, simulated side by side.")
    parser.add_argument("netlist", help="synthesized hierarchical Verilog netlist")
    parser.add_argument("--work", help="folder for the bench sources and logs")
    parser.add_argument("--rtl", help="RTL already elaborated by this script")
    parser.add_argument("--cycles", type=int, help="cycles of every unit, in place of its own")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="simulation limit in seconds")
    parser.add_argument("--jobs", type=int, default=JOBS, help="simulations at once")
    parser.add_argument("--selftest", action="store_true", help="show the check failing on bad netlists")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        work = os.path.abspath(args.work or scratch)
        os.makedirs(work, exist_ok=True)
        try:
            if args.rtl:
                with open(args.rtl) as source:
                    rtl_text = source.read()
            else:
                rtl_text = elaborate(work)
        except (Failure, OSError) as failure:
            print(f"rtl_vs_netlist: FAIL, {failure}")
            return 1
        if args.selftest:
            try:
                return selftest(os.path.abspath(args.netlist), rtl_text, work, args.jobs)
            except Failure as failure:
                print(f"rtl_vs_netlist selftest: {failure}")
                return 1
        return check(os.path.abspath(args.netlist), rtl_text, os.path.join(work, "check"),
                     args.cycles, args.seed, args.timeout, args.jobs)


if __name__ == "__main__":
    sys.exit(main())
