# ============================================================================
# compare_liberty.py : Liberty views against full timing at chosen ports
# ============================================================================

import argparse
import bisect
import os
import re
import subprocess
import sys

INTERFACES = [
    ("IQ, west",        ["iq_i[0]", "iq_q[11]", "iq_valid", "iq_sync"]),
    ("results, east",   ["res_ready", "res_data[0]", "res_data[63]", "res_valid", "ts_strobe"]),
    ("AXI, north",      ["axi_awaddr[2]", "axi_wdata[31]", "axi_rready", "axi_rdata[0]", "axi_rvalid", "axi_bvalid"]),
    ("BIST, south",     ["bist_addr[0]", "bist_din[63]", "bist_dout[0]", "bist_dout[63]"]),
]
FIGURES = {
    "setup":      ("setup_rising", "constraint"),
    "hold":       ("hold_rising",  "constraint"),
    "output_max": ("rising_edge",  "cell"),
    "output_min": ("rising_edge",  "cell"),
}
TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"\\]+|[(){}:;,]')
PORT  = re.compile(r"^PORT (derated|nominal) (\S+) (\S+) (rise|fall) (\S+)$", re.M)
LOAD  = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", re.M)


def fail(message):
    print(f"compare_liberty: FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

def parse_group(tokens, position):
    """One group's attributes and subgroups, from just after its '{'."""
    group = {"attributes": {}, "groups": []}
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return group, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            group["attributes"][name] = tokens[position + 1].strip('"')
            position += 3
            continue
        # name ( arguments ) followed by a body or by ';'
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if position < len(tokens) and tokens[position] == "{":
            body, position = parse_group(tokens, position + 1)
            body["type"] = name
            body["arguments"] = arguments
            group["groups"].append(body)
        else:
            group["attributes"].setdefault(name, arguments)
            if position < len(tokens) and tokens[position] == ";":
                position += 1
    return group, position


def liberty_pins(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    library, _ = parse_group(tokens, tokens.index("{") + 1)
    pins = {}
    for cell in library["groups"]:
        if cell["type"] != "cell":
            continue
        for group in cell["groups"]:
            if group["type"] == "pin":
                pins[group["arguments"][0]] = group
            elif group["type"] == "bus":
                for pin in group["groups"]:
                    if pin["type"] == "pin":
                        pins[pin["arguments"][0]] = pin
    return pins


def numbers(group, name):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(group["attributes"][name]).strip())]


def table_value(table, load):
    """A scalar, or a table over output load read at the given load."""
    values = numbers(table, "values")
    if len(values) == 1:
        return values[0]
    index = numbers(table, "index_1")
    at = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (load - low) / (high - low)


def liberty_figure(pin, figure, edge, load):
    timing_type, kind = FIGURES[figure]
    group = f"{edge}_{kind}" if kind == "constraint" else f"cell_{edge}"
    for timing in pin["groups"]:
        if timing["type"] == "timing" and timing["attributes"].get("timing_type") == timing_type:
            for table in timing["groups"]:
                if table["type"] == group:
                    return table_value(table, load)
    return None


# ============================================================================
# Full timing
# ============================================================================

def full_timing(views, corner, ports):
    libraries = os.environ.get(f"VIEW_{corner.upper()}_LIBS", "")
    if not libraries:
        fail(f"VIEW_{corner.upper()}_LIBS names no Liberty")
    environment = dict(os.environ, PORT_VIEWS=views, PORT_CORNER=corner, PORT_LIBS=libraries,
                       PORT_NAMES=" ".join(ports))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "scripts/report_port_timing.tcl"],
                         env=environment, capture_output=True, text=True)
    log = run.stdout + run.stderr
    with open(os.path.join(views, "check", f"ports_{corner}.log"), "w") as file:
        file.write(log)
    if run.returncode != 0 or re.search(r"^Error", log, re.M):
        fail(f"sta at the {corner} corner ended with exit {run.returncode}; see views/check/ports_{corner}.log")
    figures = {}
    for timing, port, figure, edge, value in PORT.findall(log):
        figures[(timing, port, figure, edge)] = float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--corners", default="slow typ fast")
    arguments = parser.parse_args()
    views = arguments.views
    os.makedirs(os.path.join(views, "check"), exist_ok=True)

    sdc_file = os.path.join(views, "weevil_csre_func.sdc")
    if not os.path.isfile(sdc_file):
        fail(f"no hand-off SDC at {sdc_file}")
    with open(sdc_file) as file:
        loads = {port: float(load) for load, port in LOAD.findall(file.read())}
    ports = [port for _, names in INTERFACES for port in names]

    print("Worst of rise and fall in ns.  Outputs read at the SDC's load and the view's pin capacitance,")
    print("as a timer at the top reads them; full timing with the SDC's derates and without them.")
    print(f"{'corner':6} {'interface':14} {'port':14} {'figure':10} {'Liberty':>8} {'full':>8} "
          f"{'nominal':>8} {'Liberty-full':>13}")
    for corner in arguments.corners.split():
        library = os.path.join(views, f"weevil_csre_{corner}.lib")
        if not os.path.isfile(library):
            fail(f"no Liberty view at {library}")
        pins = liberty_pins(library)
        timed = full_timing(views, corner, ports)
        for interface, names in INTERFACES:
            for port in names:
                if port not in pins:
                    fail(f"{port} is not in {library}")
                attributes = pins[port]["attributes"]
                if attributes.get("direction") == "input":
                    shown = ("setup", "hold")
                    load = 0.0
                else:
                    shown = ("output_max", "output_min")
                    load = loads.get(port, 0.0) + float(attributes.get("capacitance", 0.0))
                for figure in shown:
                    pick = min if figure == "output_min" else max
                    values = {}
                    for source in ("Liberty", "derated", "nominal"):
                        if source == "Liberty":
                            found = [liberty_figure(pins[port], figure, edge, load) for edge in ("rise", "fall")]
                        else:
                            found = [timed.get((source, port, figure, edge)) for edge in ("rise", "fall")]
                        found = [value for value in found if value is not None]
                        if not found:
                            fail(f"{corner} {port} {figure}: no {source} figure")
                        values[source] = pick(found)
                    print(f"{corner:6} {interface:14} {port:14} {figure:10} {values['Liberty']:8.3f} "
                          f"{values['derated']:8.3f} {values['nominal']:8.3f} "
                          f"{values['Liberty'] - values['derated']:+13.3f}")


if __name__ == "__main__":
    main()
