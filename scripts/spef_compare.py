# ============================================================================
# spef_compare.py : two extractions of one database, net by net
# ============================================================================
#
# python3 scripts/spef_compare.py REFERENCE.spef OTHER.spef
import statistics
import sys


def fail(message):
    print(f"spef_compare: FAIL: {message}")
    sys.exit(1)


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    nets = {}
    c_unit = r_unit = None
    net = None
    section = None
    try:
        spef = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3 or c_unit is None or r_unit is None:
                    fail(f"{path}:{number}: unparsed line or no units: {line.strip()}")
                net = names.get(parts[1], parts[1]).replace("\\", "")
                nets[net] = [float(parts[2]) * c_unit, 0.0]
                section = None
            elif line.startswith("*C_UNIT") or line.startswith("*R_UNIT"):
                parts = line.split()
                scales = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
                if len(parts) != 3 or parts[2].upper() not in scales:
                    fail(f"{path}:{number}: unknown unit: {line.strip()}")
                value = float(parts[1]) * scales[parts[2].upper()]
                if parts[0] == "*C_UNIT":
                    c_unit = value
                else:
                    r_unit = value
            elif net is None:
                if line[:1] == "*" and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                parts = line.split()
                if len(parts) != 4:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                nets[net][1] += float(parts[3]) * r_unit
    if not nets:
        fail(f"{path}: no *D_NET")
    return nets


def main():
    if len(sys.argv) != 3:
        fail("usage: spef_compare.py REFERENCE.spef OTHER.spef")
    reference = read_spef(sys.argv[1])
    other = read_spef(sys.argv[2])
    common = [name for name in reference if name in other and reference[name][0] > 1e-3]
    if len(common) < 1000:
        fail(f"only {len(common)} nets above 1 fF in both extractions")

    cap_ratios = [other[name][0] / reference[name][0] for name in common]
    resistive = [name for name in common if reference[name][1] > 10.0 and other[name][1] > 0.0]
    res_ratios = [other[name][1] / reference[name][1] for name in resistive]
    total_ref = sum(reference[name][0] for name in common)
    total_other = sum(other[name][0] for name in common)

    print(f"nets compared                 {len(common)}")
    print(f"capacitance, summed ratio     {total_other / total_ref:.3f}")
    print(f"capacitance, median ratio     {statistics.median(cap_ratios):.3f}")
    if res_ratios:
        print(f"resistance, median ratio      {statistics.median(res_ratios):.3f} over {len(res_ratios)} nets")
    else:
        print("resistance, median ratio      no net above 10 ohm in both")


if __name__ == "__main__":
    main()
