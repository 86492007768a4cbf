# ============================================================================
# rc_fit.py : wire capacitance per layer, fitted to an extracted SPEF
# ============================================================================
#
# Run as  openroad -python -exit scripts/rc_fit.py  with
#   RC_DB    routed database (.odb)
#   RC_SPEF  its extraction at one corner (.spef)
#   RC_OUT   table of the fit (text)
#   RC_TCL   optional: set_layer_rc and set_wire_rc commands for the flow
#
# For every routed signal net it sums the wire length on each routing layer
# and counts the vias, reads the net's total capacitance from the SPEF
# (*D_NET, ground and coupling, without pin capacitance), and fits one
# capacitance per um for each layer and one per via by least squares.  The
# platform's layer values (setRC.tcl) stand beside the fit, so that the
# ratio shows how light the flow's estimates are on this block.  With
# RC_TCL it also writes the flow's wire capacitances: each layer takes the
# larger of its fit and the platform's value scaled by the ratio of all
# extracted to all estimated capacitance (the fit shares the short
# lower-layer wires near pins with the via term), and the signal wire
# estimate takes all extracted capacitance over all wire length.
# Resistances stay the platform's.  It fails
# when a file is missing, a SPEF line does not parse, or too few nets match.
import os
import re
import sys

import numpy
import odb

PLATFORM_CAP = {          # pF/um, the platform's set_layer_rc values
    "Metal2": 1.69121e-04,
    "Metal3": 1.82832e-04,
    "Metal4": 1.66454e-04,
    "Metal5": 8.57431e-05,
}
LAYERS = list(PLATFORM_CAP)
MIN_NETS = 1000


def fail(message):
    print(f"rc_fit: FAIL: {message}")
    sys.exit(1)


def spef_caps(path):
    """Total capacitance of each *D_NET in pF, by net name."""
    names = {}
    caps = {}
    unit = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(parts[2].upper())
                if scale is None:
                    fail(f"unknown capacitance unit: {line.strip()}")
                unit = float(parts[1]) * scale
            elif line.startswith("*NAME_MAP"):
                continue
            elif line.startswith("*") and names is not None and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    fail(f"unparsed line: {line.strip()}")
                if unit is None:
                    fail("no *C_UNIT before the first *D_NET")
                name = names.get(parts[1], parts[1]).replace("\\", "")
                caps[name] = float(parts[2]) * unit
    return caps


def wire_lengths(block):
    """Length in um on each layer and via count of each routed signal net."""
    dbu = block.getDbUnitsPerMicron()
    lengths = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        per_layer = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        itr = odb.dbWirePathItr()
        itr.begin(wire)
        path = odb.dbWirePath()
        while itr.getNextPath(path):
            shape = odb.dbWirePathShape()
            while itr.getNextShape(shape):
                s = shape.shape
                if s.isVia():
                    vias += 1
                    continue
                name = s.getTechLayer().getName()
                if name in per_layer:
                    width = min(s.getDX(), s.getDY())
                    per_layer[name] += max(s.getDX(), s.getDY()) - width
        lengths[net.getName().replace("\\", "")] = (
            [per_layer[layer] / dbu for layer in LAYERS], vias)
    return lengths


def main():
    for name in ("RC_DB", "RC_SPEF", "RC_OUT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    for name in ("RC_DB", "RC_SPEF"):
        if not os.path.isfile(os.environ[name]):
            fail(f"{os.environ[name]} missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["RC_DB"])
    block = db.getChip().getBlock()
    lengths = wire_lengths(block)
    caps = spef_caps(os.environ["RC_SPEF"])
    rows = []
    targets = []
    for name, (per_layer, vias) in lengths.items():
        if name not in caps or sum(per_layer) < 20.0:
            continue
        rows.append(per_layer + [vias])
        targets.append(caps[name])
    if len(rows) < MIN_NETS:
        fail(f"only {len(rows)} nets in both the database and the SPEF")
    a = numpy.array(rows)
    b = numpy.array(targets)
    fit, *_ = numpy.linalg.lstsq(a, b, rcond=None)
    predicted = a @ fit
    platform = a[:, :len(LAYERS)] @ numpy.array([PLATFORM_CAP[l] for l in LAYERS])
    with open(os.environ["RC_OUT"], "w") as out:
        out.write("# rc_fit.py: wire capacitance per layer fitted to\n")
        out.write(f"#   {os.path.basename(os.environ['RC_SPEF'])}, {len(rows)} nets\n")
        out.write(f"{'layer':8} {'fit pF/um':>12} {'platform':>12} {'ratio':>7} {'length um':>12}\n")
        for i, layer in enumerate(LAYERS):
            out.write(f"{layer:8} {fit[i]:12.4e} {PLATFORM_CAP[layer]:12.4e} "
                      f"{fit[i] / PLATFORM_CAP[layer]:7.2f} {a[:, i].sum():12.0f}\n")
        out.write(f"{'via':8} {fit[-1]:12.4e} {'':12} {'':7} {a[:, -1].sum():12.0f}\n")
        residual = numpy.abs(predicted - b) / numpy.maximum(b, 1e-6)
        out.write(f"median relative error of the fit      {numpy.median(residual):.3f}\n")
        out.write(f"extracted over platform, all nets     {b.sum() / platform.sum():.3f}\n")
        out.write(f"extracted per um of wire, all nets    {b.sum() / a[:, :len(LAYERS)].sum():.4e} pF/um\n")
    print(open(os.environ["RC_OUT"]).read())
    if os.environ.get("RC_TCL"):
        write_tcl(os.environ["RC_TCL"], fit, a, b.sum() / platform.sum(),
                  b.sum() / a[:, :len(LAYERS)].sum())


PLATFORM_RES = {          # kohm/um, the platform's set_layer_rc values
    "Metal2": 2.53519e-03,
    "Metal3": 1.54329e-03,
    "Metal4": 6.31424e-04,
    "Metal5": 6.84051e-04,
}


def write_tcl(path, fit, a, ratio, mean_cap):
    caps = {l: max(fit[i], PLATFORM_CAP[l] * ratio) for i, l in enumerate(LAYERS)}
    lengths = {l: a[:, i].sum() for i, l in enumerate(LAYERS)}
    total = sum(lengths.values())
    mean_res = sum(PLATFORM_RES[l] * lengths[l] for l in LAYERS) / total
    with open(path, "w") as out:
        out.write("# Generated by scripts/rc_fit.py from "
                  f"{os.path.basename(os.environ['RC_SPEF'])}; do not edit.\n")
        out.write(f"# Wire capacitance per layer: the larger of the fit to the sign-off\n")
        out.write(f"# extraction and the platform's value times {ratio:.3f}; resistance is\n")
        out.write("# the platform's.\n")
        out.write("set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10\n")
        for l in LAYERS:
            out.write(f"set_layer_rc -layer {l} -resistance {PLATFORM_RES[l]:.5e} "
                      f"-capacitance {caps[l]:.5e}\n")
        out.write(f"set_wire_rc -signal -resistance {mean_res:.5e} -capacitance {mean_cap:.5e}\n")
        out.write("set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04\n")
        for via in ("Via1", "Via2", "Via3", "Via4"):
            out.write(f"set_layer_rc -via {via} -resistance 2.0E-3\n")
        out.write("set_layer_rc -via TopVia1 -resistance 0.4E-3\n")
        out.write("set_layer_rc -via TopVia2 -resistance 0.22E-3\n")


main()
