#!/usr/bin/env python3
# ============================================================================
# register_activity.py : register load activity from a workload trace
# ============================================================================
import argparse
import collections
import re
import subprocess
import sys
import time


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


# ============================================================================
# Source
# ============================================================================

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | '[01xXzZ] | \d[\d_]*(\.\d+)?)
  | (?P<string>"")
  | (?P<name>[A-Za-z_$][\w$]*)
  | (?P<symbol><<=|>>=|\+=|-=|\|=|&=|\^=|<=|>=|==|!=|&&|\|\||::|\+:|-:|<<|>>|\*\*|\+\+|--|[-+*/%&|^~!<>=?:;,.@#(){}\[\]'])
""", re.VERBOSE)

BLOCKING = {"=", "+=", "-=", "|=", "&=", "^=", "<<=", ">>="}
STATEMENT_START = {";", "begin", "end", "else", ")", ":", "endcase"}
DATA_TYPES = {"logic", "reg", "bit", "wire", "int", "integer", "byte", "shortint", "longint", "real",
              "string", "var", "signed", "unsigned"}
PROCESSES = {"always_ff", "always_comb", "always_latch", "always", "initial", "final"}
DIRECTIONS = {"input", "output", "inout"}
GATE_MODULE = "clock_gate"


def strip_source(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r'"(\\.|[^"\\])*"', '""', text)
    return re.sub(r"\(\*[^()]*?\*\)", "", text)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unexpected character {text[position]!r}")
        if match.lastgroup != "space":
            tokens.append(match.group(0))
        position = match.end()
    return tokens


def closing(tokens, index):
    """Index after the bracket group that opens at index."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for position in range(index, len(tokens)):
        token = tokens[position]
        if token in pairs:
            stack.append(pairs[token])
        elif stack and token == stack[-1]:
            stack.pop()
            if not stack:
                return position + 1
    fail(f"unbalanced {tokens[index]} in the source")


def statement_end(tokens, index):
    """Index after the ';' that ends the statement starting at index."""
    while index < len(tokens):
        if tokens[index] in ("(", "[", "{"):
            index = closing(tokens, index)
        elif tokens[index] == ";":
            return index + 1
        else:
            index += 1
    fail("statement without ';' in the source")


def block_end(tokens, index):
    """Index after the procedural statement starting at index."""
    if tokens[index] == "begin":
        depth = 0
        for position in range(index, len(tokens)):
            if tokens[position] in ("begin", "fork", "case", "casez", "casex"):
                depth += 1
            elif tokens[position] in ("end", "join", "join_any", "join_none", "endcase"):
                depth -= 1
                if depth == 0:
                    end = position + 1
                    if end + 1 < len(tokens) and tokens[end] == ":":
                        end += 2
                    return end
        fail("'begin' without 'end' in the source")
    end = statement_end(tokens, index)
    while end < len(tokens) and tokens[end] == "else":
        end = block_end(tokens, end + 1)
    return end


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}
        self.declared = collections.defaultdict(set)
        self.processes = []
        self.instances = []


def parse_header(module, tokens, index):
    while tokens[index] == "import":
        index = statement_end(tokens, index)
    if tokens[index] == "#":
        index = closing(tokens, index + 1)
    if tokens[index] == "(":
        end = closing(tokens, index)
        items = []
        item = []
        depth = 0
        for token in tokens[index + 1:end - 1]:
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            if token == "," and depth == 0:
                items.append(item)
                item = []
            else:
                item.append(token)
        items.append(item)
        direction = None
        for item in items:
            if item and item[0] in DIRECTIONS:
                direction = item[0]
            while item and item[-1] == "]":
                depth = 0
                for position in range(len(item) - 1, -1, -1):
                    depth += {"]": 1, "[": -1}.get(item[position], 0)
                    if depth == 0:
                        item = item[:position]
                        break
            if not item or direction is None:
                fail(f"{module.path}: port list of {module.name} not understood")
            module.ports[item[-1]] = direction
            module.declared[()].add(item[-1])
        index = end
    if tokens[index] != ";":
        fail(f"{module.path}: header of {module.name} not understood")
    return index + 1


def declaration_names(tokens, index, end):
    """Names declared by the declaration tokens[index:end]."""
    if tokens[index] not in DATA_TYPES:
        index += 1
        while tokens[index] == "::":
            index += 2
    while index < end and (tokens[index] in DATA_TYPES or tokens[index] == "["):
        index = closing(tokens, index) if tokens[index] == "[" else index + 1
    names = []
    expect = True
    while index < end:
        token = tokens[index]
        if token in ("[", "(", "{"):
            index = closing(tokens, index)
            continue
        if token == ",":
            expect = True
        elif token == "=":
            expect = False
        elif expect and re.match(r"[A-Za-z_]", token):
            names.append(token)
            expect = False
        index += 1
    return names


def process_targets(module, tokens, scope):
    """Clock and assigned names of one always_ff."""
    if tokens[1] != "@" or tokens[2] != "(":
        fail(f"{module.path}: always_ff without an event control in {module.name}")
    events_end = closing(tokens, 2)
    events = tokens[3:events_end - 1]
    clocks = [events[position + 1] for position, token in enumerate(events) if token == "posedge"]
    if len(clocks) != 1 or "negedge" in events[:events.index("posedge")]:
        fail(f"{module.path}: always_ff in {module.name} ({' '.join(events)}) has no single rising clock")
    body = tokens[events_end:]
    local = set()
    for position, token in enumerate(body):
        if (token in DATA_TYPES and body[position - 1] in (";", "begin", "(")
                and (re.match(r"[A-Za-z_\[]", body[position + 1]))):
            local.update(declaration_names(body, position, statement_end(body, position) - 1))
    # A '<=' assigns only where a statement may start, elsewhere it compares
    targets = []
    for position, token in enumerate(body):
        if token != "<=" and token not in BLOCKING:
            continue
        first = position - 1
        if body[first] == "}":
            depth = 0
            while True:
                depth += {"}": 1, "{": -1}.get(body[first], 0)
                if depth == 0:
                    break
                first -= 1
            names = [body[inner] for inner in range(first + 1, position - 1)
                     if re.match(r"[A-Za-z_]", body[inner]) and body[inner - 1] in ("{", ",")]
        else:
            while True:
                while body[first] == "]":
                    depth = 0
                    while True:
                        depth += {"]": 1, "[": -1}.get(body[first], 0)
                        first -= 1
                        if depth == 0:
                            break
                if not re.match(r"[A-Za-z_]", body[first]):
                    first = None
                    break
                if body[first - 1] == ".":
                    first -= 2
                    continue
                break
            if first is None:
                continue
            names = [body[first]]
        if body[first - 1] not in STATEMENT_START:
            continue
        for name in names:
            if name not in local:
                targets.append((name, token))
    module.processes.append({"clock": clocks[0], "scope": scope, "targets": targets})


def parse_module(module, tokens, index):
    index = parse_header(module, tokens, index)
    scope = []
    while True:
        token = tokens[index]
        after = tokens[index + 1] if index + 1 < len(tokens) else ""
        if token == "endmodule":
            if scope:
                fail(f"{module.path}: generate block {scope[-1][0]} of {module.name} not closed")
            return index + 1
        if token in ("generate", "endgenerate"):
            index += 1
        elif token == "end":
            if not scope:
                fail(f"{module.path}: 'end' outside a generate block in {module.name}")
            scope.pop()
            index += 3 if after == ":" else 1
        elif token in ("for", "if", "else", "begin"):
            indexed = token == "for"
            if token == "else" and after == "if":
                index += 1
                continue
            if token in ("for", "if"):
                index = closing(tokens, index + 1)
            elif token == "else":
                index += 1
            if tokens[index] != "begin" or tokens[index + 1] != ":":
                fail(f"{module.path}: unnamed or unbracketed generate block in {module.name}")
            scope.append((tokens[index + 2], indexed))
            index += 3
        elif token in PROCESSES:
            start = index
            index += 1
            if tokens[index] == "@":
                index = closing(tokens, index + 1) if tokens[index + 1] == "(" else index + 2
            index = block_end(tokens, index)
            if token == "always_ff":
                process_targets(module, tokens[start:index], tuple(scope))
        elif token == "function":
            index = tokens.index("endfunction", index) + 1
        elif token == "task":
            index = tokens.index("endtask", index) + 1
        elif token in ("assign", "localparam", "parameter", "typedef", "genvar", "import", "assert"):
            index = statement_end(tokens, index)
        elif token in DATA_TYPES or (re.match(r"[A-Za-z_]", token) and after not in ("#", "(")
                                     and not (re.match(r"[A-Za-z_]", after) and tokens[index + 2] == "(")):
            end = statement_end(tokens, index)
            for name in declaration_names(tokens, index, end - 1):
                module.declared[tuple(scope)].add(name)
            index = end
        elif re.match(r"[A-Za-z_]", token):
            kind = token
            index += 1
            if tokens[index] == "#":
                index = closing(tokens, index + 1)
            name = tokens[index]
            index += 1
            while tokens[index] == "[":
                index = closing(tokens, index)
            end = closing(tokens, index)
            connections = {}
            position = index + 1
            while position < end - 1:
                if tokens[position] == "." and tokens[position + 2] == "(":
                    close = closing(tokens, position + 2)
                    connections[tokens[position + 1]] = tokens[position + 3:close - 1]
                    position = close
                else:
                    position += 1
            module.instances.append({"kind": kind, "name": name, "scope": tuple(scope),
                                     "connections": connections})
            index = statement_end(tokens, end)
        else:
            fail(f"{module.path}: {token!r} not understood at module level of {module.name}")


def parse_sources(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            tokens = tokenize(strip_source(source.read()), path)
        index = 0
        while index < len(tokens):
            if tokens[index] == "module":
                module = Module(tokens[index + 1], path)
                index = parse_module(module, tokens, index + 2)
                modules[module.name] = module
            elif tokens[index] == "package":
                index = tokens.index("endpackage", index) + 1
            else:
                index += 1
    return modules


def lookup(module, scope, name):
    """Scope of the declaration of name seen from scope."""
    for depth in range(len(scope), -1, -1):
        if name in module.declared[scope[:depth]]:
            return scope[:depth]
    return None


# ============================================================================
# Trace header
# ============================================================================

class Trace:
    def __init__(self, path):
        self.path = path
        self.variables = collections.defaultdict(dict)
        self.children = collections.defaultdict(set)
        self.timescale = None
        self.file = open(path)
        self.line_number = 0
        stack = []
        text = []
        while True:
            line = self.file.readline()
            self.line_number += 1
            if not line:
                fail(f"{path} ends inside its header")
            text.extend(line.split())
            if "$end" not in text:
                continue
            keyword = text[0]
            if keyword == "$scope":
                if len(text) != 4:
                    fail(f"{path}:{self.line_number}: scope not understood")
                if stack:
                    self.children[tuple(stack)].add(text[2])
                stack.append(text[2])
            elif keyword == "$upscope":
                stack.pop()
            elif keyword == "$var":
                if len(text) not in (6, 7) or not text[2].isdigit():
                    fail(f"{path}:{self.line_number}: variable not understood")
                self.variables[tuple(stack)][text[4]] = (text[3], int(text[2]))
            elif keyword == "$timescale":
                self.timescale = " ".join(text[1:-1])
            elif keyword == "$enddefinitions":
                break
            elif keyword not in ("$version", "$date", "$comment"):
                fail(f"{path}:{self.line_number}: header keyword {keyword} not understood")
            text = []
        if stack:
            fail(f"{path}: scopes left open in the header")

    def expand(self, path, scope):
        """Trace paths of a source generate scope below path."""
        paths = [path]
        for name, indexed in scope:
            found = []
            for base in paths:
                for child in self.children[base]:
                    if (indexed and re.fullmatch(re.escape(name) + r"\[\d+\]", child)) or child == name:
                        found.append(base + (child,))
            paths = sorted(found, key=natural)
        return paths


def natural(path):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", ".".join(path))]


# ============================================================================
# Elaboration
# ============================================================================

class Group:
    def __init__(self, path, name, unit, top_depth):
        self.path = path
        self.name = name
        self.label = ".".join(path[top_depth:] + (name,))
        self.unit = unit
        self.elements = []
        self.bits = 0
        self.domain = None
        self.clock = None
        self.gate = None
        self.changed = 0
        self.bit_changes = 0


class Gate:
    def __init__(self, path, domain, top_depth):
        self.path = path
        self.domain = domain
        self.label = ".".join(path[top_depth:])
        self.enable = None
        self.output = None
        self.parent = None
        self.high = 0
        self.pulses = 0


def unit_of(path, top_depth):
    relative = path[top_depth:]
    if not relative:
        return "top level"
    if relative[0] == "u_proc" and len(relative) > 1:
        parts = []
        for part in relative[1:]:
            parts.append(part)
            if not re.search(r"\[\d+\]$", part):
                return ".".join(parts)
        return "u_proc"
    return relative[0]


def elaborate(modules, trace, top_path, top_module, roots):
    groups = []
    gates = {}
    gate_parents = {}
    absent = []
    instances = []
    stateful = {}

    # A trace of registers alone leaves out instances without state
    def has_state(kind):
        if kind not in stateful:
            module = modules.get(kind)
            stateful[kind] = False
            stateful[kind] = module is not None and (
                kind == GATE_MODULE or bool(module.processes)
                or any(has_state(instance["kind"]) for instance in module.instances))
        return stateful[kind]

    def walk(module_name, path, parent):
        module = modules[module_name]
        instances.append((module, path, parent))
        for instance in module.instances:
            for base in trace.expand(path, instance.get("scope", ())):
                child = base + (instance["name"],)
                if instance["name"] not in trace.children[base]:
                    if not has_state(instance["kind"]):
                        continue
                    fail(f"instance {'.'.join(child)} of {instance['kind']} is not in the trace")
                if instance["kind"] in modules:
                    walk(instance["kind"], child, (path, base, instance))

    walk(top_module, top_path, None)

    def resolve_clock(module, path, scope_path, scope, name, parent):
        """Root domain and gate of a clock net seen from a scope of an instance."""
        declared = lookup(module, scope, name)
        if declared is None:
            fail(f"clock {name} of {'.'.join(path)} is not declared")
        for instance in module.instances:
            if instance["kind"] != GATE_MODULE or instance["connections"].get("gclk") != [name]:
                continue
            if instance["scope"] != scope[:len(instance["scope"])]:
                continue
            gate_path = scope_path[:len(path) + len(instance["scope"])] + (instance["name"],)
            source = instance["connections"].get("clk", [])
            if len(source) != 1:
                fail(f"clock of gate {'.'.join(gate_path)} is not a plain net")
            domain, upstream = resolve_clock(module, path, scope_path, instance["scope"], source[0], parent)
            gate_parents[gate_path] = upstream
            return domain, gate_path
        if declared == () and module.ports.get(name) == "input":
            if parent is None:
                if name not in roots:
                    fail(f"top-level clock {name} is neither of {', '.join(roots)}")
                return name, None
            parent_path, parent_base, instance = parent
            source = instance["connections"].get(name)
            if source is None or len(source) != 1:
                fail(f"clock port {name} of {'.'.join(path)} is not connected to a plain net")
            parent_module = next(m for m, p, _ in instances if p == parent_path)
            grand = next(g for m, p, g in instances if p == parent_path)
            return resolve_clock(parent_module, parent_path, parent_base, instance["scope"], source[0], grand)
        fail(f"clock {name} of {'.'.join(scope_path)} comes from neither a port nor a clock gate")

    for module, path, parent in instances:
        by_name = {}
        for process in module.processes:
            for name, operator in process["targets"]:
                declared = lookup(module, process["scope"], name)
                if declared is None:
                    fail(f"{module.path}: {name} assigned in an always_ff of {module.name} is not declared")
                if operator != "<=":
                    fail(f"{module.path}: {name} takes a blocking assignment in an always_ff of {module.name}")
                by_name.setdefault((declared, name), []).append(process)
        for (declared, name), processes in sorted(by_name.items()):
            scope_paths = trace.expand(path, declared)
            if not scope_paths:
                absent.append(".".join(path[len(top_path):] + tuple(part for part, _ in declared) + (name,)))
                continue
            for scope_path in scope_paths:
                group = Group(scope_path, name, unit_of(scope_path, len(top_path)), len(top_path))
                pattern = re.compile(re.escape(name) + r"(\[\d+\])*")
                for variable, (identifier, width) in trace.variables[scope_path].items():
                    if pattern.fullmatch(variable):
                        group.elements.append((variable, identifier, width))
                        group.bits += width
                if not group.elements:
                    fail(f"register {group.label} is not in the trace")
                clocks = set()
                for process in processes:
                    clock_name = process["clock"]
                    clock_scope = lookup(module, process["scope"], clock_name)
                    if clock_scope is None:
                        fail(f"clock {clock_name} of {group.label} is not declared")
                    if len(clock_scope) <= len(declared):
                        clock_paths = [scope_path[:len(path) + len(clock_scope)]]
                    else:
                        clock_paths = trace.expand(scope_path, clock_scope[len(declared):])
                    if not clock_paths:
                        fail(f"clock {clock_name} of {group.label} is not in the trace")
                    for clock_path in clock_paths:
                        domain, gate_path = resolve_clock(module, path, clock_path, clock_scope, clock_name, parent)
                        clock_variable = trace.variables[clock_path].get(clock_name)
                        if clock_variable is None:
                            fail(f"clock {clock_name} of {group.label} is not in the trace")
                        clocks.add((domain, gate_path, clock_variable[0]))
                # A register may be written in slices, each behind a gate of
                # its own in one domain; it is then counted under the first.
                pairs = {(domain, gate) for domain, gate, _ in clocks}
                if len(pairs) != 1 and (len({domain for domain, _ in pairs}) != 1
                                        or any(gate is None for _, gate in pairs)):
                    fail(f"register {group.label} is written under more than one clock")
                group.domain, gate_path, group.clock = sorted(clocks, key=lambda item: str(item[1]))[0]
                if gate_path is not None:
                    if gate_path not in gates:
                        gates[gate_path] = Gate(gate_path, group.domain, len(top_path))
                    group.gate = gates[gate_path]
                groups.append(group)

    # ---- every gate instance, with or without registers of its own ----
    for module, path, parent in instances:
        for instance in module.instances:
            if instance["kind"] != GATE_MODULE:
                continue
            source = instance["connections"].get("gclk", [])
            if len(source) != 1:
                fail(f"gclk of gate {instance['name']} in {module.name} is not a plain net")
            for base in trace.expand(path, instance["scope"]):
                domain, gate_path = resolve_clock(module, path, base, instance["scope"], source[0], parent)
                if gate_path not in gates:
                    gates[gate_path] = Gate(gate_path, domain, len(top_path))
    for gate_path, upstream in gate_parents.items():
        if gate_path in gates and upstream is not None:
            gates[gate_path].parent = gates.get(upstream)

    for gate in gates.values():
        variables = trace.variables[gate.path]
        if "enable" not in variables or "gclk" not in variables:
            fail(f"enable or gclk of gate {gate.label} is not in the trace")
        gate.enable = variables["enable"][0]
        gate.output = variables["gclk"][0]
    return groups, list(gates.values()), absent


# ============================================================================
# Trace values
# ============================================================================

def count_changes(trace, groups, gates, roots, watched):
    """Walks the value changes and counts loads at the rising edges of each domain."""
    root_ids = {}
    for root in roots:
        variable = trace.variables[trace.top].get(root)
        if variable is None or variable[1] != 1:
            fail(f"root clock {root} is not in the trace")
        root_ids[root] = variable[0]

    register_ids = collections.defaultdict(list)
    for group in groups:
        for _, identifier, _ in group.elements:
            register_ids[identifier].append(group)
    sampled_ids = {gate.enable for gate in gates} | {identifier for identifier, _ in watched.values()}
    clock_ids = {group.clock for group in groups} | {gate.output for gate in gates}
    tracked = set(register_ids) | sampled_ids | clock_ids | set(root_ids.values())

    # ---- state per variable ----
    value = {}
    at_edge = {root: {} for root in roots}
    pending = {root: set() for root in roots}
    domain_of = {}
    for identifier, owners in register_ids.items():
        domains = {group.domain for group in owners}
        if len(domains) != 1:
            fail(f"trace variable {identifier} belongs to registers of two domains")
        domain_of[identifier] = domains.pop()
    rising = collections.Counter()
    cycles = collections.Counter()
    sampled_high = collections.Counter()
    before = {}
    rises = set()
    time_now = None
    started = False
    file = trace.file
    line_number = trace.line_number
    line = "\n"

    # A step closes at the next time stamp.  Registers are compared after the
    # edge, gate enables are sampled as they stood before it.
    def close_step():
        for root in roots:
            if root_ids[root] not in rises:
                continue
            cycles[root] += 1
            domain_changed = set()
            for identifier in pending[root]:
                old = at_edge[root][identifier]
                new = value[identifier]
                at_edge[root][identifier] = new
                flips = bin(int(old, 2) ^ int(new, 2)).count("1")
                if flips == 0:
                    continue
                for group in register_ids[identifier]:
                    group.bit_changes += flips
                    domain_changed.add(group)
            for group in domain_changed:
                group.changed += 1
            pending[root].clear()
            for identifier in sampled_ids:
                if before.get(identifier, value.get(identifier)) == "1":
                    sampled_high[(root, identifier)] += 1
        before.clear()
        rises.clear()

    # ---- value changes ----
    for line in file:
        line_number += 1
        code = line[:1]
        if code == "#":
            if started:
                close_step()
            try:
                stamp = int(line[1:])
            except ValueError:
                fail(f"{trace.path}:{line_number}: time stamp not understood")
            if time_now is not None and stamp < time_now:
                fail(f"{trace.path}:{line_number}: time runs backwards")
            time_now = stamp
            started = True
            continue
        if code in ("0", "1", "x", "z", "X", "Z"):
            identifier = line[1:].rstrip("\n")
            new = code
        elif code in ("b", "B"):
            parts = line[1:].split()
            if len(parts) != 2:
                fail(f"{trace.path}:{line_number}: value change not understood")
            new, identifier = parts
        elif code in ("r", "R"):
            parts = line[1:].split()
            if len(parts) != 2:
                fail(f"{trace.path}:{line_number}: value change not understood")
            continue
        elif code == "$" or line.strip() == "":
            if code == "$" and line.split()[0] not in ("$dumpvars", "$end", "$dumpall", "$dumpon",
                                                       "$dumpoff", "$comment"):
                fail(f"{trace.path}:{line_number}: {line.split()[0]} not understood")
            continue
        else:
            fail(f"{trace.path}:{line_number}: line not understood")
        if not identifier or not started:
            fail(f"{trace.path}:{line_number}: value change not understood")
        if identifier not in tracked:
            continue
        if new.strip("01"):
            fail(f"{trace.path}:{line_number}: value {new} of a tracked variable is not two-state")
        old = value.get(identifier)
        if identifier in sampled_ids and identifier not in before:
            before[identifier] = old
        value[identifier] = new
        if old == "0" and new == "1":
            rising[identifier] += 1
            rises.add(identifier)
        if identifier in domain_of:
            root = domain_of[identifier]
            if identifier not in at_edge[root]:
                at_edge[root][identifier] = new if old is None else old
            pending[root].add(identifier)
    if not line.endswith("\n"):
        fail(f"{trace.path}:{line_number}: trace cut inside a line")
    if started:
        close_step()
    file.close()

    # ---- consistency with the clocks ----
    for gate in gates:
        gate.high = sampled_high[(gate.domain, gate.enable)]
        gate.pulses = rising[gate.output]
    for group in groups:
        if group.gate is None and rising[group.clock] != cycles[group.domain]:
            fail(f"clock of {group.label} rises {rising[group.clock]} times, "
                 f"{group.domain} {cycles[group.domain]} times")
    figures = {label: sampled_high[(root, identifier)] for label, (identifier, root) in watched.items()}
    return cycles, figures, time_now


# ============================================================================
# Report
# ============================================================================

def percent(count, total):
    return f"{100.0 * count / total:.1f}" if total else "-"


def table(rows, heading, right):
    widths = [max(len(str(row[column])) for row in rows + [heading]) for column in range(len(heading))]
    lines = []
    for row in [heading] + rows:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    lines.insert(1, "  " + "  ".join("-" * width for width in widths))
    return lines


def source_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return f"commit {commit}" + (" with uncommitted changes" if changes else "")


def report(groups, gates, absent, cycles, figures, bench_cycles, trace, roots, finish_time, lanes):
    lines = []
    out = lines.append
    out(f"REGISTER ACTIVITY workload run (+test=workload) of activity_report_tb on the RTL of {source_commit()}")
    out(f"  trace              {trace.path} ({trace.timescale}, ends at {finish_time})")
    for root in roots:
        extra = f", the bench counted {bench_cycles}" if root == roots[0] else ""
        out(f"  {root + ' cycles':<18} {cycles[root]}{extra}")
    out(f"  register groups    {len(groups)} with {sum(group.bits for group in groups)} flops, "
        f"{len(gates)} clock gates")
    out(f"  processing busy    {figures['busy']} clk_core cycles "
        f"({percent(figures['busy'], cycles[roots[0]])}%, u_proc.busy high at the edge)")
    for lane in range(lanes):
        count = figures[f"lane {lane}"]
        out(f"  lane {lane} issue       {count} clk_core cycles ({percent(count, cycles[roots[0]])}%, op_valid "
            f"high at the edge)")
    out("")
    out("  A load is counted when a register holds a new value after a rising edge of its clock domain")
    out("  (clk_core, or clk_fabric for fabric-clock registers), so each share is a lower bound of the")
    out("  duty of the register's load enable: a register written with its old value does not show.")
    out("  Shares are of all rising edges of the domain in the run, reset included.  The enable duty of")
    out("  a clock gate is the share of edges at which its enable is high just before the edge.")
    if absent:
        out("  Registers of generate branches not built in this design: " + ", ".join(absent))
    out("")

    # ---- units ----
    units = collections.OrderedDict()
    for group in sorted(groups, key=lambda group: natural((group.unit,))):
        units.setdefault(group.unit, []).append(group)
    rows = []
    totals = [0, 0, 0, 0.0, 0.0]
    for unit, members in units.items():
        flops = sum(group.bits for group in members)
        gated = sum(group.bits for group in members if group.gate)
        ungated = flops - gated
        weighted = sum(group.bits * group.changed / cycles[group.domain] for group in members if not group.gate)
        bit_weighted = sum(group.bit_changes / cycles[group.domain] for group in members if not group.gate)
        domains = sorted({group.domain for group in members})
        rows.append([unit, "/".join(domains), flops, gated, ungated,
                     f"{100.0 * weighted / ungated:.1f}" if ungated else "-",
                     f"{100.0 * bit_weighted / ungated:.1f}" if ungated else "-"])
        totals = [totals[0] + flops, totals[1] + gated, totals[2] + ungated,
                  totals[3] + weighted, totals[4] + bit_weighted]
    rows.append(["all units", "", totals[0], totals[1], totals[2],
                 f"{100.0 * totals[3] / totals[2]:.1f}" if totals[2] else "-",
                 f"{100.0 * totals[4] / totals[2]:.1f}" if totals[2] else "-"])
    out("UNITS flops per unit, with the flop-weighted mean share of cycles in which the ungated flops load")
    out("  group %: share of cycles in which the flop's group takes a new value, each flop weighted once")
    out("  bit %: share of cycles in which the flop itself takes a new value")
    lines.extend(table(rows, ["unit", "clock", "flops", "gated", "ungated", "group %", "bit %"], {2, 3, 4, 5, 6}))
    out("")

    # ---- groups ----
    def idle(group):
        return group.bits * (1.0 - group.changed / cycles[group.domain])

    rows = []
    for rank, group in enumerate(sorted(groups, key=lambda group: (-idle(group), group.label)), 1):
        total = cycles[group.domain]
        gate = group.gate
        rows.append([rank, group.label, group.unit, group.domain, group.bits, group.changed,
                     percent(group.changed, total), percent(group.bit_changes, group.bits * total),
                     f"{idle(group):.1f}", gate.label if gate else "-",
                     percent(gate.high, total) if gate else "-"])
    out("GROUPS register groups by bits x (1 - share), largest first")
    out("  loads: cycles in which any bit of the group changes, share %: of the domain's cycles")
    out("  bit %: mean share of cycles in which one bit changes, enable %: duty of the gate's enable")
    lines.extend(table(rows, ["rank", "group", "unit", "clock", "bits", "loads", "share %", "bit %",
                              "bits x (1-share)", "clock gate", "enable %"], {0, 4, 5, 6, 7, 8, 10}))
    return lines


# ============================================================================
# Gate duty bounds
# ============================================================================

def pattern_regex(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def read_bounds(path):
    bounds = []
    try:
        with open(path) as source:
            text = source.readlines()
    except OSError as error:
        fail(f"no duty bounds: {error}")
    for number, line in enumerate(text, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        parts = line.split(None, 2)
        if len(parts) != 3:
            fail(f"{path}:{number}: a gate pattern, a bound in percent and a reason are expected")
        try:
            bound = float(parts[1])
        except ValueError:
            fail(f"{path}:{number}: bound {parts[1]} is not a number")
        if not 0.0 <= bound <= 100.0:
            fail(f"{path}:{number}: bound {parts[1]} is not a percentage")
        bounds.append({"pattern": parts[0], "regex": pattern_regex(parts[0]), "bound": bound,
                       "reason": parts[2], "line": number, "gates": 0})
    if not bounds:
        fail(f"{path} holds no bound")
    return bounds


def gate_duties(gates, cycles, bounds, bounds_path):
    """Duty of every gate from its gated clock's pulses, against its bound."""
    rows = []
    problems = []
    for gate in sorted(gates, key=lambda gate: natural((gate.label,))):
        total = cycles[gate.domain]
        duty = 100.0 * gate.pulses / total if total else 0.0
        bound = None
        if bounds is not None:
            bound = next((entry for entry in bounds if entry["regex"].fullmatch(gate.label)), None)
        verdict = "ok"
        if gate.pulses != gate.high:
            problems.append(f"GATE FAIL {gate.label} passes {gate.pulses} pulses with its enable high at "
                            f"{gate.high} edges")
            verdict = "enable"
        if bounds is not None:
            if bound is None:
                problems.append(f"DUTY FAIL {gate.label} has no line in {bounds_path}")
                verdict = "no bound"
            else:
                bound["gates"] += 1
                if duty > bound["bound"]:
                    problems.append(f"DUTY FAIL {gate.label} pulses at {duty:.1f}% of {gate.domain} edges, "
                                    f"bound {bound['bound']:g}% ({bounds_path} line {bound['line']})")
                    verdict = "over"
        rows.append([gate.label, gate.domain, gate.parent.label if gate.parent else "-", gate.pulses,
                     f"{duty:.1f}", percent(gate.high, total),
                     f"{bound['bound']:g}" if bound else "-", verdict])
    lines = ["GATES duty of every clock gate: share of its domain's edges at which the gated clock pulses"]
    lines.append("  enable %: share of edges with the enable high just before the edge, bound %: "
                 + (f"from {bounds_path}" if bounds is not None else "no bounds given"))
    lines.extend(table(rows, ["gate", "clock", "parent", "pulses", "duty %", "enable %", "bound %", "verdict"],
                       {3, 4, 5, 6}))
    if bounds is not None:
        unused = [entry for entry in bounds if entry["gates"] == 0]
        for entry in unused:
            lines.append(f"  note: {bounds_path} line {entry['line']} ({entry['pattern']}) matches no gate")
    lines.append("")
    lines.extend(problems)
    if bounds is not None and not problems:
        lines.append(f"DUTY PASS {len(gates)} gates within their bounds")
    elif problems:
        lines.append(f"DUTY FAIL {len(problems)} failures")
    return lines, len(problems)


# ============================================================================
# Main
# ============================================================================

def bench_result(path):
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        fail(f"no run log: {error}")
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        fail(f"the workload run in {path} did not end with BENCH PASS")
    found = re.findall(r"^ACTIVITY core_cycles (\d+)$", text, re.M)
    lanes = re.findall(r"^FIGURE lanes (\d+)$", text, re.M)
    if len(found) != 1 or len(lanes) != 1:
        fail(f"{path} gives no single cycle count or lane count of the bench")
    return int(found[0]), int(lanes[0])


def main():
    parser = argparse.ArgumentParser(description="Register load activity of the workload run")
    parser.add_argument("--trace", required=True)
    parser.add_argument("--run-log", required=True)
    parser.add_argument("--scope", required=True, help="trace scope of the design top, dotted")
    parser.add_argument("--top", default="weevil_csre")
    parser.add_argument("--output", required=True)
    parser.add_argument("--bounds", help="maximum gate duties, one gate pattern a line")
    parser.add_argument("sources", nargs="+")
    arguments = parser.parse_args()
    roots = ["clk_core", "clk_fabric"]
    started = time.time()

    try:
        bench_cycles, lanes = bench_result(arguments.run_log)
        modules = parse_sources(arguments.sources)
        if arguments.top not in modules:
            fail(f"module {arguments.top} is not in the sources")
        try:
            trace = Trace(arguments.trace)
        except OSError as error:
            fail(f"no trace: {error}")
        trace.top = tuple(arguments.scope.split("."))
        if trace.top not in trace.variables:
            fail(f"scope {arguments.scope} is not in {arguments.trace}")
        groups, gates, absent = elaborate(modules, trace, trace.top, arguments.top, roots)
        if not groups:
            fail("no register found")

        # ---- figures beside the table ----
        proc = trace.top + ("u_proc",)
        watched = {"busy": (trace.variables[proc].get("busy", (None,))[0], roots[0])}
        for lane in range(lanes):
            scope = proc + (f"g_lane[{lane}]", "u_lane")
            watched[f"lane {lane}"] = (trace.variables[scope].get("op_valid", (None,))[0], roots[0])
        missing = [label for label, (identifier, _) in watched.items() if identifier is None]
        if missing:
            fail(f"{', '.join(missing)} not in the trace")

        cycles, figures, finish_time = count_changes(trace, groups, gates, roots, watched)
        # A build with --x-initial-edge also counts the clock's first change
        # at time zero, which the trace shows as its initial value.
        if bench_cycles - cycles[roots[0]] not in (0, 1):
            fail(f"the trace holds {cycles[roots[0]]} clk_core cycles, the bench ran {bench_cycles}")
        lines = report(groups, gates, absent, cycles, figures, bench_cycles, trace, roots, finish_time, lanes)
        bounds = read_bounds(arguments.bounds) if arguments.bounds else None
        duty_lines, failures = gate_duties(gates, cycles, bounds, arguments.bounds)
        lines.append("")
        lines.extend(duty_lines)
    except ReportError as error:
        print(f"register_activity: FAIL: {error}", file=sys.stderr)
        return 1

    lines.append("")
    lines.append(f"register_activity: {len(groups)} groups, {len(gates)} gates, {cycles[roots[0]]} clk_core cycles, "
                 f"{time.time() - started:.0f} s")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"register_activity: FAIL: {failures} gate duty failures", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
