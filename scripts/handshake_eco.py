#!/usr/bin/env python3
# ============================================================================
# handshake_eco.py : handshake register in the synthesized netlist
# ============================================================================

"""Makes in release 1.4's synthesized netlist and scan chain record the
change that flow/handshake_eco.tcl makes in its routed database, so that the
sign-off equivalence of the final and the synthesized netlists holds."""

import argparse
import re
import sys

MODULE = "\\axi_slave$weevil_csre.u_axi_slave"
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


def patch_netlist(text):
    start = text.find("module " + MODULE + " ")
    if start < 0:
        raise PatchError(f"no module {MODULE}")
    end = text.find("\nendmodule", start)
    if end < 0:
        raise PatchError(f"{MODULE} has no endmodule")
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
    return text[:start] + body + "\n" + cells.rstrip("\n") + text[end:], len(connections)


def patch_record(text):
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
    return "\n".join(lines), fields[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist_in")
    parser.add_argument("netlist_out")
    parser.add_argument("record_in")
    parser.add_argument("record_out")
    args = parser.parse_args()
    try:
        with open(args.netlist_in) as handle:
            netlist, moved = patch_netlist(handle.read())
        with open(args.record_in) as handle:
            record, chain = patch_record(handle.read())
    except (OSError, PatchError) as error:
        print(f"handshake_eco: FAIL, {error}")
        return 1
    with open(args.netlist_out, "w") as handle:
        handle.write(netlist)
    with open(args.record_out, "w") as handle:
        handle.write(record)
    print(f"handshake_eco: {moved} connections of bridge_req_valid renamed, register added, chain {chain} one longer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
