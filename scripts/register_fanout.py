# ============================================================================
# register_fanout.py : loads of copied registers in a netlist
# ============================================================================
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import tempfile

LIBRARIES = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
    "sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]
TOP = "weevil_csre"


def fail(message):
    print(f"register_fanout: FAIL: {message}")
    sys.exit(1)


# ---- netlist ------------------------------------------------------------------

def flatten(netlist, work):
    """Flattened JSON of a Verilog netlist, written by yosys."""
    flat = os.path.join(work, "flat.json")
    libraries = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    reads = "; ".join(f"read_liberty -lib {os.path.join(libraries, lib)}" for lib in LIBRARIES)
    script = (f"{reads}; read_verilog {netlist}; hierarchy -top {TOP}; "
              f"setattr -mod -unset keep_hierarchy; flatten; write_json {flat}")
    log = os.path.join(work, "flatten.log")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-p", script], stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"yosys could not read {netlist} (see {log})")
    return flat


def load(path, work):
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")
    if not path.endswith(".json"):
        path = flatten(path, work)
    with open(path) as source:
        design = json.load(source)
    module = design["modules"].get(TOP)
    if module is None:
        fail(f"{path} holds no module {TOP}")
    return design, module, path


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = f"{name}[{index}]" if len(net["bits"]) > 1 else name
                    self.names[bit].append((name, label))
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.loads[bit].append((name, pin))
        for name, port in module["ports"].items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.loads[bit].append((name, "port"))

    def is_flop(self, cell):
        pins = cell["connections"]
        return "CLK" in pins and "Q" in pins

    def passes(self, name):
        """Output pin of a buffer or inverter, whose loads count as the driver's."""
        cell = self.cells.get(name)
        if cell is None:
            return None
        if re.match(r"sg13g2_buf_", cell["type"]):
            return "X"
        if re.match(r"sg13g2_inv_", cell["type"]):
            return "Y"
        return None

    def sinks(self, bit, seen=None):
        """Input pins on a net, seen through buffers and inverters."""
        seen = seen if seen is not None else set()
        count = 0
        for name, pin in self.loads[bit]:
            output = self.passes(name)
            if output is not None and name not in seen:
                seen.add(name)
                count += self.sinks(self.cells[name]["connections"][output][0], seen)
            else:
                count += 1
        return count


# ---- groups -------------------------------------------------------------------

def pattern(text):
    return re.compile("^" + ".*".join(re.escape(part) for part in text.split("*")) + "$")


def read_groups(path):
    groups = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ("flops", "net"):
                fail(f"{path}:{number}: expected kind, group, name, count and limit")
            kind, group, name, count, limit = fields
            groups.append((kind, group, name, int(count), int(limit)))
    if not groups:
        fail(f"{path} names no group")
    return groups


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def register(name):
    """RTL name of a flop instance: the cell's suffix and bit index dropped."""
    return re.sub(r"\[\d+\]$", "", name.split("$", 1)[0])


def check(netlist, groups, verbose):
    failures = []
    rows = []
    for kind, group, name, count, limit in groups:
        match = pattern(name)
        drivers = []
        if kind == "flops":
            for cell_name, cell in netlist.cells.items():
                if netlist.is_flop(cell) and match.match(register(cell_name)):
                    drivers.append((cell_name, cell["connections"]["Q"][0]))
        else:
            for bit, names in netlist.names.items():
                labels = [label for net, label in names if match.match(net)]
                if labels:
                    drivers.append((min(labels), bit))
        if not drivers:
            failures.append(f"{group}: {name} matches nothing")
            continue
        if len(drivers) != count:
            failures.append(f"{group}: {len(drivers)} {kind} where the RTL has {count}")
        by_register = collections.defaultdict(list)
        for driver, bit in sorted(drivers, key=lambda item: natural(item[0])):
            pins = len(netlist.loads[bit])
            sinks = netlist.sinks(bit)
            by_register[register(driver) if kind == "flops" else driver].append((driver, pins, sinks))
            if sinks > limit:
                failures.append(f"{group}: {driver} drives {sinks} loads, above {limit}")
        for reg, members in by_register.items():
            sinks = [member[2] for member in members]
            rows.append((group, reg, len(members), min(sinks), max(sinks)))
            if verbose:
                for driver, pins, sink_count in members:
                    print(f"    {driver:64s} {pins:5d} pins {sink_count:5d} loads")
    return rows, failures


def report(rows, failures):
    print(f"{'group':14s} {'register or net':58s} {'bits':>5s} {'loads':>11s}")
    for group, reg, bits, low, high in rows:
        loads = f"{low}" if low == high else f"{low} to {high}"
        print(f"{group:14s} {reg:58s} {bits:5d} {loads:>11s}")
    for failure in failures:
        print(f"register_fanout: FAIL: {failure}")
    if not failures:
        print("register_fanout: PASS")
    return 1 if failures else 0


# ---- damaged netlist ------------------------------------------------------------

def merge_copies(design, netlist, groups, path):
    """Merge two flops of a copied group that share their inputs, as opt_merge would."""
    for kind, group, name, count, limit in groups:
        if kind != "flops" or count < 2:
            continue
        match = pattern(name)
        twins = collections.defaultdict(list)
        for cell_name, cell in sorted(netlist.cells.items()):
            if netlist.is_flop(cell) and match.match(register(cell_name)):
                inputs = tuple((pin, tuple(bits)) for pin, bits in sorted(cell["connections"].items()) if pin != "Q")
                twins[inputs].append(cell_name)
        pairs = [flops for flops in twins.values() if len(flops) >= 2]
        if not pairs:
            continue
        kept, merged = pairs[0][:2]
        kept_q = netlist.cells[kept]["connections"]["Q"][0]
        merged_q = netlist.cells[merged]["connections"]["Q"][0]
        module = design["modules"][TOP]
        del module["cells"][merged]
        for cell in module["cells"].values():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    cell["connections"][pin] = [kept_q if bit == merged_q else bit for bit in bits]
        with open(path, "w") as out:
            json.dump(design, out)
        return group, kept, merged
    fail("no copied group has two flops with the same inputs")


def run_check(netlist, groups):
    result = subprocess.run([sys.executable, __file__, netlist, groups],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    failures = [line for line in result.stdout.splitlines() if line.startswith("register_fanout: FAIL")]
    return result.returncode, failures


def selftest(args, work):
    design, module, flat = load(args.netlist, work)
    netlist = Netlist(module)
    groups = read_groups(args.groups)
    passed = 0
    failed = 0

    status, failures = run_check(flat, args.groups)
    if status == 0:
        print("good input: the check passes")
        passed += 1
    else:
        print(f"good input: the check fails (exit {status})")
        failed += 1

    damaged = os.path.join(work, "merged.json")
    group, kept, merged = merge_copies(design, netlist, groups, damaged)
    status, failures = run_check(damaged, args.groups)
    print(f"bad input: {merged} merged into {kept}")
    for line in failures:
        print(f"    {line}")
    if status != 0 and any(f": {group}: " in line for line in failures):
        print("bad input: the check fails as it must")
        passed += 1
    else:
        print(f"bad input: the check did not fail on {group} (exit {status})")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


# ---- main ---------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Loads of copied registers and reset branches in a netlist.")
    parser.add_argument("netlist", help="synthesized Verilog netlist, or its flattened JSON")
    parser.add_argument("groups", help="groups of flops and nets with their counts and load limits")
    parser.add_argument("--work", help="folder for the flattened netlist")
    parser.add_argument("--selftest", action="store_true", help="show the check failing on merged copies")
    parser.add_argument("-v", "--verbose", action="store_true", help="print every flop and net")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        work = args.work or scratch
        os.makedirs(work, exist_ok=True)
        if args.selftest:
            return selftest(args, work)
        design, module, flat = load(args.netlist, work)
        rows, failures = check(Netlist(module), read_groups(args.groups), args.verbose)
        return report(rows, failures)


if __name__ == "__main__":
    sys.exit(main())
