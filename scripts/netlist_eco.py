#!/usr/bin/env python3
# ============================================================================
# netlist_eco.py : layout ECOs made in the synthesized netlist
# ============================================================================

"""Makes in a synthesized netlist and its scan chain record the change that
a netlist ECO makes in the routed database, so that the sign-off
equivalence of the final and the synthesized netlists holds.  handshake
follows flow/handshake_eco.tcl on release 1.4's netlist, pulse follows
flow/pulse_eco.tcl on release 1.5's."""

import argparse
import re
import sys

SLAVE = "\\axi_slave$weevil_csre.u_axi_slave"
BRIDGE = "\\fabric_bridge$weevil_csre.u_bridge"

# ---- handshake register ------------------------------------------------------

REGISTER = "handshake_q$_SDFF_PP0_"
CHAIN_REGISTER = "u_axi_slave/" + REGISTER
CHAIN_NEXT = "u_axi_slave/awvalid_q$_DFF_PN0_"

CELLS = """\
  wire bridge_req_accept;
  wire handshake_valids;
  wire handshake_taken_n;
  wire handshake_d;
  wire handshake_q;
  sg13g2_and2_1 handshake_valids_and (
    .A(axi_awvalid),
    .B(axi_wvalid),
    .X(handshake_valids)
  );
  sg13g2_a22oi_1 handshake_taken (
    .A1(axi_awready),
    .A2(handshake_valids),
    .B1(axi_arready),
    .B2(axi_arvalid),
    .Y(handshake_taken_n)
  );
  sg13g2_nor2_1 handshake_clear (
    .A(handshake_taken_n),
    .B(clear),
    .Y(handshake_d)
  );
  sg13g2_dfrbpq_1 \\{register}  (
    .CLK(clk),
    .D(handshake_d),
    .Q(handshake_q),
    .RESET_B({tie})
  );
  sg13g2_and2_1 handshake_request (
    .A(handshake_q),
    .B(bridge_q),
    .X(bridge_req_valid)
  );
"""


class PatchError(Exception):
    pass


def module_span(text, module):
    start = text.find("module " + module + " ")
    if start < 0:
        raise PatchError(f"no module {module}")
    end = text.find("\nendmodule", start)
    if end < 0:
        raise PatchError(f"{module} has no endmodule")
    return start, end


def patch_handshake(text):
    start, end = module_span(text, SLAVE)
    body = text[start:end]
    if "handshake_q" in body:
        raise PatchError("the netlist already holds the handshake register")

    # The old request term keeps its cells and loads under a new name
    connections = re.findall(r"\.\w+\(bridge_req_valid\)", body)
    if len(connections) < 2:
        raise PatchError(f"bridge_req_valid has {len(connections)} pin connections in the slave")
    body = re.sub(r"(\.\w+)\(bridge_req_valid\)", r"\1(bridge_req_accept)", body)

    # Tie cell of the registers without a reset
    ties = re.findall(r"\.L_HI\((\S+?)\)", body)
    if not ties:
        raise PatchError("no tie-high cell in the slave")
    for net in ("axi_awvalid", "axi_wvalid", "axi_arvalid", "axi_awready", "axi_arready", "clear", "bridge_q", "clk"):
        if not re.search(r"\bwire " + net + ";", body):
            raise PatchError(f"no wire {net} in the slave")

    cells = CELLS.replace("{register}", REGISTER).replace("{tie}", ties[0])
    return (text[:start] + body + "\n" + cells.rstrip("\n") + text[end:],
            f"{len(connections)} connections of bridge_req_valid renamed, register added")


def record_handshake(text):
    lines = text.split("\n")
    if any(line.strip() == CHAIN_REGISTER for line in lines):
        raise PatchError("the chain record already holds the handshake register")
    hits = [number for number, line in enumerate(lines) if line.strip() == CHAIN_NEXT]
    if len(hits) != 1:
        raise PatchError(f"{CHAIN_NEXT} is listed {len(hits)} times in the chain record")
    position = hits[0]
    header = position
    while header >= 0 and not lines[header].startswith("chain "):
        header -= 1
    fields = lines[header].split() if header >= 0 else []
    if len(fields) != 4 or not fields[3].isdigit():
        raise PatchError(f"no chain header above {CHAIN_NEXT}")
    fields[3] = str(int(fields[3]) + 1)
    lines[header] = " ".join(fields)
    lines.insert(position, "  " + CHAIN_REGISTER)
    return "\n".join(lines), f"chain {fields[1]} one longer"


# ---- gated request valid -----------------------------------------------------

VALID_OLD = "bus_req_valid$_SDFF_PP0_"
VALID_NEW = "bus_req_valid_q$_SDFF_PP0_"

GATE = """\
  sg13g2_nor2b_1 bus_req_valid_gate (
    .A(next_clear),
    .B_N(bus_req_valid_q),
    .Y(bus_req_valid)
  );
"""


def patch_pulse(text):
    start, end = module_span(text, BRIDGE)
    body = text[start:end]
    if "bus_req_valid_q" in body:
        raise PatchError("the netlist already holds the gated request valid")
    if body.count("\\" + VALID_OLD + " ") != 1:
        raise PatchError(f"{VALID_OLD} is not in the bridge exactly once")
    for net in ("bus_req_valid", "next_clear"):
        if not re.search(r"\bwire " + net + ";", body):
            raise PatchError(f"no wire {net} in the bridge")

    # The register and its loads in the bridge keep the register's output
    connections = re.findall(r"\.\w+\(bus_req_valid\)", body)
    if ".Q(bus_req_valid)" not in connections or len(connections) < 2:
        raise PatchError(f"bus_req_valid has {len(connections)} pin connections in the bridge")
    body = re.sub(r"(\.\w+)\(bus_req_valid\)", r"\1(bus_req_valid_q)", body)
    body = body.replace("\\" + VALID_OLD + " ", "\\" + VALID_NEW + " ")
    body = re.sub(r"\bwire bus_req_valid;", "wire bus_req_valid;\n  wire bus_req_valid_q;", body, count=1)
    return (text[:start] + body + "\n" + GATE.rstrip("\n") + text[end:],
            f"{len(connections)} connections of bus_req_valid moved to the register, gate added")


def record_pulse(text):
    lines = text.split("\n")
    old = "u_bridge/" + VALID_OLD
    hits = [number for number, line in enumerate(lines) if line.strip() == old]
    if len(hits) != 1:
        raise PatchError(f"{old} is listed {len(hits)} times in the chain record")
    lines[hits[0]] = lines[hits[0]].replace(VALID_OLD, VALID_NEW)
    return "\n".join(lines), "request register renamed"


PATCHES = {
    "handshake": (patch_handshake, record_handshake),
    "pulse":     (patch_pulse, record_pulse),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", choices=sorted(PATCHES))
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("record_in")
    parser.add_argument("record_out")
    args = parser.parse_args()
    patch_text, patch_chain = PATCHES[args.change]
    try:
        with open(args.netlist_in) as handle:
            netlist, text_done = patch_text(handle.read())
        with open(args.record_in) as handle:
            record, chain_done = patch_chain(handle.read())
    except (OSError, PatchError) as error:
        print(f"netlist_eco {args.change}: FAIL, {error}")
        return 1
    with open(args.netlist_out, "w") as handle:
        handle.write(netlist)
    with open(args.record_out, "w") as handle:
        handle.write(record)
    print(f"netlist_eco {args.change}: {text_done}, {chain_done}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
