# ============================================================================
# rc_fit.py : wire capacitance per layer, fitted to an extracted SPEF
# ============================================================================
#
# Run as  openroad -python -exit scripts/rc_fit.py  with RC_DB, RC_SPEF and
# RC_OUT set; make rc-fit sets them.  RC_FAST_SPEF adds the fast corner,
# RC_TCL with RC_RUN writes the flow's RC file, and RC_PREVIOUS compares the
# table with an earlier one.  RC_COMPARE="OLD NEW" only compares two tables,
# and plain python3 will do for that.
#
# The fit has no via or pin term, since the flow's estimate has none.  A via
# term takes up the capacitance of the short Metal2 wires beside the pins.
import bisect
import os
import sys

import numpy

PLATFORM_CAP = {          # pF/um, the platform's set_layer_rc values
    "Metal2": 1.69121e-04,
    "Metal3": 1.82832e-04,
    "Metal4": 1.66454e-04,
    "Metal5": 8.57431e-05,
}
PLATFORM_RES = {          # kohm/um
    "Metal2": 2.53519e-03,
    "Metal3": 1.54329e-03,
    "Metal4": 6.31424e-04,
    "Metal5": 6.84051e-04,
}
PLATFORM_SIGNAL = (2.07259e-03, 1.73072e-04)
PLATFORM_CLOCK = (2.48603e-03, 1.44812e-04)
LAYERS = list(PLATFORM_CAP)
MIN_NETS = 1000
MIN_LENGTH = 20.0         # um
SINGLE_SHARE = 0.9
AGREEMENT = 0.05


def fail(message):
    print(f"rc_fit: FAIL: {message}")
    sys.exit(1)


def median_error(predicted, extracted):
    return float(numpy.median(numpy.abs(predicted - extracted) / extracted))


# ---- SPEF ---------------------------------------------------------------------

def spef_caps(path):
    """Total capacitance of each *D_NET in pF by net name, and the C_UNIT."""
    names = {}
    caps = {}
    unit = None
    pin_cap_none = False
    net = None
    total = summed = 0.0
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                if unit is None:
                    fail(f"{path}: no *C_UNIT before the first *D_NET")
                if not pin_cap_none:
                    fail(f"{path}: no PIN_CAP NONE in *DESIGN_FLOW, totals may hold pin capacitance")
                net = names.get(parts[1], parts[1]).replace("\\", "")
                total = float(parts[2])
                summed = 0.0
                section = None
            elif net is None:
                if line.startswith("*C_UNIT"):
                    parts = line.split()
                    scale = {"PF": 1.0, "FF": 1e-3}.get(parts[2].upper()) if len(parts) == 3 else None
                    if scale is None:
                        fail(f"{path}:{number}: unknown capacitance unit: {line.strip()}")
                    unit = float(parts[1]) * scale
                elif line.startswith("*DESIGN_FLOW"):
                    pin_cap_none = '"PIN_CAP NONE"' in line
                elif line[:1] == "*" and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*END"):
                # A total is its ground and coupling capacitances and nothing else.
                if abs(summed - total) > 1e-3 * total + 1e-5:
                    fail(f"{path}:{number}: {net}: total {total} but its *CAP lines add to {summed:.6g}")
                caps[net] = total * unit
                net = None
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                parts = line.split()
                if len(parts) not in (3, 4):
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                try:
                    summed += float(parts[-1])
                except ValueError:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
    if net is not None:
        fail(f"{path}: ends inside *D_NET {net}")
    return caps, unit


# ---- database -----------------------------------------------------------------

def routed_nets(block):
    """Names, clock and non-default rule flags, pin and via counts and wire
    segments of the routed nets."""
    import odb
    names = []
    clock = []
    rule = []
    pins = []
    vias = []
    segments = []         # net, layer, x0, y0, x1, y1
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        index = len(names)
        count = 0
        path_itr = odb.dbWirePathItr()
        path_itr.begin(wire)
        path = odb.dbWirePath()
        while path_itr.getNextPath(path):
            shape = odb.dbWirePathShape()
            while path_itr.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    count += 1
                    continue
                layer = box.getTechLayer().getName()
                if layer in LAYERS:
                    segments.append((index, LAYERS.index(layer),
                                     box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        names.append(net.getName().replace("\\", ""))
        clock.append(net.getSigType() == "CLOCK")
        rule.append(net.getNonDefaultRule() is not None)
        pins.append(len(net.getITerms()) + len(net.getBTerms()))
        vias.append(count)
    return {"names": names, "clock": numpy.array(clock), "rule": numpy.array(rule),
            "pins": numpy.array(pins), "vias": numpy.array(vias, float),
            "segments": numpy.array(segments, numpy.int64)}


def power_shapes(block):
    """Boxes of the supply nets' wires, by layer name."""
    shapes = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    shapes.setdefault(box.getTechLayer().getName(), []).append(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def merged(intervals):
    starts, ends = [], []
    for start, end in sorted(intervals):
        if ends and start <= ends[-1]:
            ends[-1] = max(ends[-1], end)
        else:
            starts.append(start)
            ends.append(end)
    return starts, ends


def covered(track, start, end):
    if track is None:
        return 0
    starts, ends = track
    i = bisect.bisect_right(ends, start)
    length = 0
    while i < len(starts) and starts[i] < end:
        length += min(end, ends[i]) - max(start, starts[i])
        i += 1
    return length


def surroundings(block, segments):
    """Per segment: run length, length beside a wire on each adjacent track,
    beside supply wire of its layer, under supply wire of the layer above,
    and over a macro.  Only segments in the layer's direction count."""
    tech = block.getDataBase().getTech()
    power = power_shapes(block)
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    result = numpy.zeros((len(segments), 6))
    for layer_index, name in enumerate(LAYERS):
        layer = tech.findLayer(name)
        pitch = layer.getPitch()
        horizontal = layer.getDirection() == "HORIZONTAL"
        above = layer.getUpperLayer().getUpperLayer().getName()

        # tracks of the layer's own wires
        rows = numpy.flatnonzero(segments[:, 1] == layer_index)
        on_track = {}
        tracks = {}
        for row in rows:
            x0, y0, x1, y1 = segments[row, 2:]
            if horizontal != (x1 - x0 >= y1 - y0):
                continue
            if horizontal:
                key, start, end = round((y0 + y1) / 2 / pitch), x0, x1
            else:
                key, start, end = round((x0 + x1) / 2 / pitch), y0, y1
            on_track[row] = (key, start, end)
            tracks.setdefault(key, []).append((start, end))
        tracks = {key: merged(spans) for key, spans in tracks.items()}

        # supply wires of the layer, on every track they touch
        supply = {}
        for x0, y0, x1, y1 in power.get(name, []):
            low, high, start, end = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
            for key in range(round(low / pitch), round(high / pitch) + 1):
                supply.setdefault(key, []).append((start, end))
        supply = {key: merged(spans) for key, spans in supply.items()}

        for row, (key, start, end) in on_track.items():
            result[row, 0] = end - start
            result[row, 1] = covered(tracks.get(key - 1), start, end)
            result[row, 2] = covered(tracks.get(key + 1), start, end)
            result[row, 3] = max(covered(supply.get(key + step), start, end) for step in (-1, 0, 1))

        # supply wires of the layer above, and macros
        chosen = numpy.array(sorted(on_track), numpy.int64)
        if len(chosen) == 0:
            continue
        boxes = segments[chosen, 2:]
        along, other = (0, 1) if horizontal else (1, 0)
        macro_boxes = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in macros]
        for column, others in ((4, power.get(above, [])), (5, macro_boxes)):
            for first in range(0, len(others), 200):
                part = numpy.array(others[first:first + 200], numpy.int64)
                run = (numpy.minimum(boxes[:, None, along + 2], part[None, :, along + 2])
                       - numpy.maximum(boxes[:, None, along], part[None, :, along]))
                across = ((boxes[:, None, other] < part[None, :, other + 2])
                          & (boxes[:, None, other + 2] > part[None, :, other]))
                result[chosen, column] += (numpy.clip(run, 0, None) * across).sum(1)
            result[chosen, column] = numpy.minimum(result[chosen, column], result[chosen, 0])
    return result


# ---- fits ---------------------------------------------------------------------

def fit_corner(lengths, caps, signal):
    """Per-layer fit of the signal nets, and extracted over platform."""
    fit, *_ = numpy.linalg.lstsq(lengths[signal], caps[signal], rcond=None)
    platform = lengths[signal] @ numpy.array(list(PLATFORM_CAP.values()))
    return fit, caps[signal].sum() / platform.sum()


def analyse(nets, around, caps, dbu):
    names, clock, pins, vias, segments = (nets[key] for key in ("names", "clock", "pins", "vias", "segments"))
    count = len(names)
    length = numpy.zeros((count, len(LAYERS)))
    run = segments[:, 4:6] - segments[:, 2:4]
    centre_line = (run.max(1) - run.min(1)) / dbu
    numpy.add.at(length, (segments[:, 0], segments[:, 1]), centre_line)
    per_net = numpy.zeros((count, len(LAYERS), around.shape[1]))
    numpy.add.at(per_net, (segments[:, 0], segments[:, 1]), around / dbu)
    beside = per_net[:, :, 1] + per_net[:, :, 2]

    extracted = numpy.array([caps.get(name, numpy.nan) for name in names])
    total = length.sum(1)
    found = ~numpy.isnan(extracted) & (total >= MIN_LENGTH)
    signal = found & ~clock
    clocks = found & clock
    if signal.sum() < MIN_NETS:
        fail(f"only {signal.sum()} signal nets in both the database and the SPEF")
    if clocks.sum() == 0:
        fail("no clock net in both the database and the SPEF")
    platform = numpy.array(list(PLATFORM_CAP.values()))

    fit, ratio = fit_corner(length, extracted, signal)
    counted = numpy.column_stack([length, vias])
    with_via, *_ = numpy.linalg.lstsq(counted[signal], extracted[signal], rcond=None)
    clock_fit, *_ = numpy.linalg.lstsq(length[clocks], extracted[clocks], rcond=None)
    surrounded = numpy.column_stack([length, beside])
    neighbour, *_ = numpy.linalg.lstsq(surrounded[signal], extracted[signal], rcond=None)

    rows = []
    for i, layer in enumerate(LAYERS):
        single = signal & (length[:, i] >= SINGLE_SHARE * total)
        if single.sum() < 20:
            fail(f"only {single.sum()} nets run {SINGLE_SHARE:.0%} on {layer}")
        others = length[single] @ fit - length[single, i] * fit[i]
        slope, *_ = numpy.linalg.lstsq(numpy.column_stack([length[single, i], numpy.ones(single.sum())]),
                                       extracted[single] - others, rcond=None)
        preferred = around[segments[:, 1] == i, 0].sum()
        shares = [around[segments[:, 1] == i, column].sum() / preferred for column in (3, 4, 5)]
        under = per_net[single, i, 4] / numpy.maximum(per_net[single, i, 0], 1e-9)
        rows.append({
            "layer": layer, "platform": platform[i], "fit": fit[i], "via": with_via[i],
            "single": slope[0], "nets": int(single.sum()), "clock": clock_fit[i],
            "error": median_error(length[single] @ fit, extracted[single]),
            "neighbour error": median_error(surrounded[single] @ neighbour, extracted[single]),
            "single cover": beside[single, i].sum() / per_net[single, i, 0].sum(),
            "length": length[signal, i].sum(),
            "bare": neighbour[i], "side": neighbour[len(LAYERS) + i],
            "cover": beside[signal, i].sum() / per_net[signal, i, 0].sum(),
            "beside power": shares[0], "under power": shares[1], "over macros": shares[2],
            "under spread": numpy.quantile(under, [0.1, 0.9]),
        })

    # longest two-pin nets on one layer
    examples = []
    for i, layer in enumerate(LAYERS):
        pure = numpy.flatnonzero(signal & (length[:, i] >= 0.98 * total) & (pins == 2))
        for net in pure[numpy.argsort(-length[pure, i])][:2]:
            examples.append((names[net], layer, length[net, i], extracted[net],
                             beside[net, i] / per_net[net, i, 0], int(vias[net])))

    # clock wires against the signal wires' fit
    ruled = clocks & nets["rule"]
    clock_check = {
        "predicted": (surrounded[clocks] @ neighbour).sum() / extracted[clocks].sum(),
        "error": median_error(surrounded[clocks] @ neighbour, extracted[clocks]),
        "ruled nets": int(ruled.sum()),
        "ruled per um": extracted[ruled].sum() / max(total[ruled].sum(), 1e-9),
        "ruled cover": beside[ruled].sum() / max(per_net[ruled, :, 0].sum(), 1e-9),
        "ruled share": extracted[ruled].sum() / extracted[clocks].sum(),
    }

    return {
        "rows": rows, "clock check": clock_check, "fit": fit, "ratio": ratio, "via per via": with_via[-1],
        "error": median_error(length[signal] @ fit, extracted[signal]),
        "via error": median_error(counted[signal] @ with_via, extracted[signal]),
        "neighbour error": median_error(surrounded[signal] @ neighbour, extracted[signal]),
        "signal nets": int(signal.sum()), "clock nets": int(clocks.sum()),
        "signal per um": extracted[signal].sum() / total[signal].sum(),
        "clock per um": extracted[clocks].sum() / total[clocks].sum(),
        "clock error": median_error(length[clocks] @ clock_fit, extracted[clocks]),
        "examples": examples, "length": length, "extracted": extracted,
        "signal": signal, "clocks": clocks,
    }


# ---- table --------------------------------------------------------------------

def write_table(path, result, sources, corners):
    rows = result["rows"]
    with open(path, "w") as out:
        out.write(f"# rc_fit.py on {sources}\n")
        out.write(f"# {result['signal nets']} signal nets and {result['clock nets']} clock nets "
                  f"of {MIN_LENGTH:.0f} um or more; capacitance in pF/um\n\n")
        out.write("Fit of total capacitance to length per layer, against the platform.\n")
        out.write(f"{'layer':8} {'platform':>11} {'fit':>11} {'ratio':>6} {'via fit':>8} "
                  f"{'single':>7} {'nets':>5} {'error':>6} {'clock':>6} {'length um':>10}\n")
        for row in rows:
            platform = row["platform"]
            out.write(f"{row['layer']:8} {platform:11.4e} {row['fit']:11.4e} {row['fit'] / platform:6.2f} "
                      f"{row['via'] / platform:8.2f} {row['single'] / platform:7.2f} {row['nets']:5d} "
                      f"{row['error']:6.3f} {row['clock'] / platform:6.2f} {row['length']:10.0f}\n")
        out.write(f"{'signal':8} {PLATFORM_SIGNAL[1]:11.4e} {result['signal per um']:11.4e} "
                  f"{result['signal per um'] / PLATFORM_SIGNAL[1]:6.2f}\n")
        out.write(f"{'clock':8} {PLATFORM_CLOCK[1]:11.4e} {result['clock per um']:11.4e} "
                  f"{result['clock per um'] / PLATFORM_CLOCK[1]:6.2f}\n")
        out.write(f"median relative error, signal nets     {result['error']:.3f}\n")
        out.write(f"  with a via term ({result['via per via'] * 1e3:.3f} fF a via)    {result['via error']:.3f}\n")
        out.write(f"  clock nets, their own fit            {result['clock error']:.3f}\n")
        out.write(f"extracted over platform, signal nets   {result['ratio']:.3f}\n\n")

        out.write("Fit to bare length and length beside a wire on an adjacent track (each side),\n"
                  "and where the layer's wires run: shares of length in the layer's direction,\n"
                  "under supply above with its 10th to 90th percentile over single-layer nets.\n")
        out.write(f"{'layer':8} {'bare':>11} {'per side':>11} {'cover':>6} {'ratio':>6} {'single':>7} "
                  f"{'error':>6} {'beside supply':>14} {'under supply above':>19} {'over macros':>12}\n")
        for row in rows:
            at_cover = row["bare"] + row["side"] * row["cover"]
            low, high = row["under spread"]
            out.write(f"{row['layer']:8} {row['bare']:11.4e} {row['side']:11.4e} {row['cover']:6.2f} "
                      f"{at_cover / row['platform']:6.2f} {row['single cover']:7.2f} {row['neighbour error']:6.3f} "
                      f"{row['beside power']:14.3f} {row['under power']:8.3f} ({low:.2f}-{high:.2f}) "
                      f"{row['over macros']:12.3f}\n")
        out.write(f"median relative error, signal nets     {result['neighbour error']:.3f}\n")
        check = result["clock check"]
        out.write(f"  on clock nets                        {check['error']:.3f}, "
                  f"total {check['predicted']:.3f} of extracted\n")
        out.write(f"clock nets with a non-default rule     {check['ruled nets']}, {check['ruled per um']:.4e} pF/um, "
                  f"cover {check['ruled cover']:.2f}, {check['ruled share']:.1%} of clock capacitance\n\n")

        out.write("Fits at each corner given (per-layer ratios to the platform).\n")
        out.write(f"{'spef':24} {'C_UNIT':>7} " + " ".join(f"{layer:>7}" for layer in LAYERS) + f" {'ratio':>6}\n")
        for name, unit, fit, ratio in corners:
            out.write(f"{name:24} {unit:7.3f} "
                      + " ".join(f"{fit[i] / PLATFORM_CAP[layer]:7.3f}" for i, layer in enumerate(LAYERS))
                      + f" {ratio:6.3f}\n")
        out.write("\nLongest two-pin nets on one layer.\n")
        out.write(f"{'net':40} {'layer':7} {'um':>7} {'fF':>7} {'fF/um':>7} {'cover':>6} {'vias':>5}\n")
        for name, layer, length, cap, cover, count in result["examples"]:
            out.write(f"{name[:40]:40} {layer:7} {length:7.1f} {cap * 1e3:7.2f} "
                      f"{cap * 1e3 / length:7.4f} {cover:6.2f} {count:5d}\n")


def read_table(path):
    """Fitted values of a table: each layer, signal and clock."""
    if not os.path.isfile(path):
        fail(f"{path} missing")
    keys = LAYERS + ["signal", "clock"]
    values = {}
    with open(path) as table:
        lines = table.read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("layer ")]
    if not starts:
        fail(f"{path}: no table header")
    for line in lines[starts[0] + 1:]:
        parts = line.split()
        if not parts or parts[0] not in keys:
            break
        try:
            values[parts[0]] = float(parts[2])
        except (IndexError, ValueError):
            fail(f"{path}: unparsed line: {line}")
    missing = [key for key in keys if key not in values]
    if missing:
        fail(f"{path}: no row for {', '.join(missing)}")
    return values


def compare(previous_path, current_path):
    previous = read_table(previous_path)
    current = read_table(current_path)
    apart = []
    print(f"{'':8} {'previous':>11} {'current':>11} {'change':>8}")
    for key in LAYERS + ["signal", "clock"]:
        change = current[key] / previous[key] - 1
        print(f"{key:8} {previous[key]:11.4e} {current[key]:11.4e} {change:+8.1%}")
        if abs(change) > AGREEMENT:
            apart.append(key)
    if apart:
        fail(f"more than {AGREEMENT:.0%} from {previous_path}: {', '.join(apart)}")
    print(f"rc_fit: every value within {AGREEMENT:.0%} of {previous_path}")


# ---- flow file ----------------------------------------------------------------

def write_tcl(path, run, database, corners):
    with open(path, "w") as out:
        out.write("# " + "=" * 76 + "\n")
        out.write("# rc_fitted.tcl : wire RC fitted to sign-off's extraction\n")
        out.write("# " + "=" * 76 + "\n\n")
        out.write(f"# Generated by scripts/rc_fit.py from sign-off's slow-corner extraction\n"
                  f"# of run {run}'s routed database {database}, and the fast corner's lines\n"
                  f"# from its fast-corner extraction; do not edit.\n\n")
        out.write("# Capacitance is the fit of each layer without a via term, and extracted\n"
                  "# capacitance over routed length for the signal and clock wires.\n"
                  "# Resistance is the platform's.  A corner not named below takes the\n"
                  "# slow corner's values.\n")
        for name, scale, fit, signal_cap, clock_cap in corners:
            option = "" if name is None else f" -corner {name}"
            out.write(f"\n# {'all corners' if name is None else name + ' corner'}, "
                      f"from {scale}\n")
            out.write(f"set_layer_rc{option} -layer Metal1 -resistance 8.54576e-03 -capacitance 1e-10\n")
            for i, layer in enumerate(LAYERS):
                out.write(f"set_layer_rc{option} -layer {layer} -resistance {PLATFORM_RES[layer]:.5e} "
                          f"-capacitance {fit[i]:.5e}\n")
            out.write(f"set_wire_rc{option} -signal -resistance {PLATFORM_SIGNAL[0]:.5e} -capacitance {signal_cap:.5e}\n")
            out.write(f"set_wire_rc{option} -clock -resistance {PLATFORM_CLOCK[0]:.5e} -capacitance {clock_cap:.5e}\n")
        out.write("\n")
        for via in ("Via1", "Via2", "Via3", "Via4"):
            out.write(f"set_layer_rc -via {via} -resistance 2.0e-3\n")
        out.write("set_layer_rc -via TopVia1 -resistance 0.4e-3\n")
        out.write("set_layer_rc -via TopVia2 -resistance 0.22e-3\n")


# ---- main ---------------------------------------------------------------------

def main():
    if os.environ.get("RC_COMPARE"):
        paths = os.environ["RC_COMPARE"].split()
        if len(paths) != 2:
            fail("RC_COMPARE needs two tables, the previous and the current")
        compare(*paths)
        return

    for name in ("RC_DB", "RC_SPEF", "RC_OUT"):
        if not os.environ.get(name):
            fail(f"{name} is not set")
    spefs = [os.environ["RC_SPEF"]] + ([os.environ["RC_FAST_SPEF"]] if os.environ.get("RC_FAST_SPEF") else [])
    for path in [os.environ["RC_DB"]] + spefs:
        if not os.path.isfile(path):
            fail(f"{path} missing")
    if os.environ.get("RC_TCL") and not os.environ.get("RC_RUN"):
        fail("RC_TCL needs RC_RUN, the run that made the database")
    if os.environ.get("RC_PREVIOUS") and not os.path.isfile(os.environ["RC_PREVIOUS"]):
        fail(f"{os.environ['RC_PREVIOUS']} missing")

    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["RC_DB"])
    block = db.getChip().getBlock()
    nets = routed_nets(block)
    around = surroundings(block, nets["segments"])
    caps, unit = spef_caps(spefs[0])
    result = analyse(nets, around, caps, block.getDbUnitsPerMicron())
    names = nets["names"]

    corners = [(os.path.basename(spefs[0]), unit, result["fit"], result["ratio"])]
    flow_corners = [(None, os.path.basename(spefs[0]), result["fit"],
                     result["signal per um"], result["clock per um"])]
    if len(spefs) > 1:
        fast_caps, fast_unit = spef_caps(spefs[1])
        extracted = numpy.array([fast_caps.get(name, numpy.nan) for name in names])
        lost = numpy.isnan(extracted) & (result["signal"] | result["clocks"])
        if lost.any():
            fail(f"{lost.sum()} fitted nets missing from {spefs[1]}")
        fit, ratio = fit_corner(result["length"], extracted, result["signal"])
        corners.append((os.path.basename(spefs[1]), fast_unit, fit, ratio))
        length = result["length"].sum(1)
        flow_corners.append(("fast", os.path.basename(spefs[1]), fit,
                             extracted[result["signal"]].sum() / length[result["signal"]].sum(),
                             extracted[result["clocks"]].sum() / length[result["clocks"]].sum()))

    run = f"run {os.environ['RC_RUN']}'s " if os.environ.get("RC_RUN") else ""
    sources = f"{run}{os.path.basename(os.environ['RC_DB'])} and {os.path.basename(spefs[0])}"
    write_table(os.environ["RC_OUT"], result, sources, corners)
    print(open(os.environ["RC_OUT"]).read())
    if os.environ.get("RC_TCL"):
        write_tcl(os.environ["RC_TCL"], os.environ["RC_RUN"], os.path.basename(os.environ["RC_DB"]),
                  flow_corners)
        print(f"rc_fit: wrote {os.environ['RC_TCL']}")
    if os.environ.get("RC_PREVIOUS"):
        compare(os.environ["RC_PREVIOUS"], os.environ["RC_OUT"])


main()
