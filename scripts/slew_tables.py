#!/usr/bin/env python3
"""Transition tables behind the specification's transition limits.

Reads the kit's Liberty files at SS (and TT for the tree buffers' slew ratio) and writes,
as reStructuredText, the figures that the specification (Clocks, Transition limits)
derives its clock and data limits from. Usage:

    python3 scripts/slew_tables.py PLATFORM_DIR > doc/slew_tables.rst
"""
import gzip
import re
import sys

SLEWS = [20.0, 40.0, 80.0, 160.0, 320.0]
LOAD_FF = 2.88          # a flop's or gate's output load: a few pins and a short wire
BUFFER_LOAD_FF = 23.04  # a tree buffer's output load at its middle index


def load(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced group")


def cell(text, name):
    match = re.search(r"cell \(%s\) \{" % re.escape(name), text)
    if not match:
        raise KeyError(name)
    return group(text, match.end() - 1)


def pins(body):
    return {m.group(1): group(body, m.end() - 1) for m in re.finditer(r"\n\s*pin \((\w+)\) \{", body)}


def timings(body):
    return [group(body, m.end() - 1) for m in re.finditer(r"timing \(\) \{", body)]


def attribute(body, key):
    match = re.search(r"\b%s : \"?([^\";]+)\"?;" % key, body)
    return match.group(1) if match else None


def table(body, key):
    match = re.search(r"\b%s \(\w+\) \{" % key, body)
    if not match:
        return None
    body = group(body, match.end() - 1)
    index_1 = [float(x) for x in re.search(r'index_1 \("([^"]+)"\)', body).group(1).split(",")]
    second = re.search(r'index_2 \("([^"]+)"\)', body)
    index_2 = [float(x) for x in second.group(1).split(",")] if second else None
    values = re.search(r"values \((.*?)\);", body, re.S).group(1)
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
    return index_1, index_2, rows


def interpolate(axis, values, point):
    if point <= axis[0]:
        return values[0]
    for low in range(len(axis) - 1):
        if point <= axis[low + 1]:
            share = (point - axis[low]) / (axis[low + 1] - axis[low])
            return values[low] + share * (values[low + 1] - values[low])
    raise ValueError("%s beyond the table" % point)


def lookup(tab, first, second):
    index_1, index_2, rows = tab
    column = [interpolate(index_2, row, second) for row in rows]
    return interpolate(index_1, column, first)


def library(platform, group_name, flavour, corner):
    import glob
    paths = glob.glob("%s/lib/NLDM/asap7sc7p5t_%s_%s_%s_nldm_2*.lib*" % (platform, group_name, flavour, corner))
    if len(paths) != 1:
        raise SystemExit("expected one %s %s %s Liberty file, found %d" % (group_name, flavour, corner, len(paths)))
    return load(paths[0]), paths[0].split("/")[-1]


def arcs(body, pin, kinds):
    """Every timing group of a pin whose timing_type is one of kinds."""
    return [t for t in timings(pins(body)[pin]) if attribute(t, "timing_type") in kinds]


def clock_to_output(body, output):
    """Slowest of rise and fall delay from the clock edge, against clock slew, at LOAD_FF."""
    figures = []
    for slew in SLEWS:
        worst = 0.0
        for arc in arcs(body, output, {"rising_edge", "combinational", "combinational_rise", "combinational_fall"}):
            for key in ("cell_rise", "cell_fall"):
                tab = table(arc, key)
                if tab:
                    worst = max(worst, lookup(tab, slew, LOAD_FF))
        figures.append(worst)
    return figures


def constraint(body, data_pins, kind, data_slew=None, clock_slew=None):
    """Largest setup or hold figure over the pins, their conditions and edges: against
    clock slew at a fixed data slew, or against data slew at a fixed clock slew."""
    figures = []
    for slew in SLEWS:
        worst = -1e9
        for pin in data_pins:
            for arc in arcs(body, pin, {kind}):
                for key in ("rise_constraint", "fall_constraint"):
                    tab = table(arc, key)
                    if tab:
                        first, second = (data_slew, slew) if data_slew is not None else (slew, clock_slew)
                        worst = max(worst, lookup(tab, first, second))
        figures.append(worst)
    return figures


def pulse_width(body, clock_pin):
    figures = []
    for slew in SLEWS:
        worst = 0.0
        for arc in arcs(body, clock_pin, {"min_pulse_width"}):
            for key in ("rise_constraint", "fall_constraint"):
                tab = table(arc, key)
                if tab:
                    worst = max(worst, interpolate(tab[0], tab[2][0] if len(tab[2]) == 1 else [r[0] for r in tab[2]], slew))
        figures.append(worst)
    return figures


def output_slew(body, load_ff, input_slew=20.0):
    worst = 0.0
    for arc in timings(pins(body)["Y"]):
        for key in ("rise_transition", "fall_transition"):
            tab = table(arc, key)
            if tab:
                worst = max(worst, lookup(tab, input_slew, load_ff))
    return worst


def row(cells):
    return "   ".join(cells)


def write_table(header, rows, widths):
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for cells in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(cells, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def fmt(values):
    return ["%.1f" % v for v in values]


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    platform = sys.argv[1]
    seq, seq_name = library(platform, "SEQ", "LVT", "SS")
    buffers_ss, buffers_ss_name = library(platform, "INVBUF", "LVT", "SS")
    buffers_tt, buffers_tt_name = library(platform, "INVBUF", "LVT", "TT")
    slews = ["%d ps" % s for s in SLEWS]
    widths = [34] + [8] * len(SLEWS)
    out = []
    out.append("Liberty transition tables")
    out.append("=========================")
    out.append("")
    out.append("Generated by ``scripts/slew_tables.py`` from the kit's Liberty files (%s, %s, %s);"
               % (seq_name, buffers_ss_name, buffers_tt_name))
    out.append("do not edit. Figures in ps, read from the tables by linear interpolation, as the")
    out.append("timer does. The specification and plan (Clocks, Transition limits) derives the")
    out.append("transition limits from them. Every column is a characterized slew point of the")
    out.append("tables, whose indices run 5, 10, 20, 40, 80, 160 and 320 ps.")
    out.append("")

    out.append("Clock slew at the sequential cells, SS")
    out.append("--------------------------------------")
    out.append("")
    out.append("Against the slew at the clock pin. Delays at %.2f fF; setup and hold are the" % LOAD_FF)
    out.append("largest over the data, scan input and scan enable pins (the clock gate's enable")
    out.append("and test enable), their conditions and edges, with a 20 ps data edge.")
    out.append("")
    rows = []
    for name, output, data_pins, clock_pin in (("SDFHx1_ASAP7_75t_L", "QN", ("D", "SI", "SE"), "CLK"),
                                                ("SDFHx2_ASAP7_75t_L", "QN", ("D", "SI", "SE"), "CLK"),
                                                ("ICGx1_ASAP7_75t_L", "GCLK", ("ENA", "SE"), "CLK")):
        body = cell(seq, name)
        short = name.replace("_ASAP7_75t_L", "")
        rows.append(["%s clock to %s" % (short, output)] + fmt(clock_to_output(body, output)))
        rows.append(["%s setup" % short] + fmt(constraint(body, data_pins, "setup_rising", data_slew=20.0)))
        rows.append(["%s hold" % short] + fmt(constraint(body, data_pins, "hold_rising", data_slew=20.0)))
        rows.append(["%s minimum pulse width" % short] + fmt(pulse_width(body, clock_pin)))
    out.append(write_table(["figure"] + slews, rows, widths))
    out.append("")

    out.append("Data slew at the sequential cells, SS")
    out.append("-------------------------------------")
    out.append("")
    out.append("Setup against the slew at the data pin, with a 40 ps clock edge, largest over the")
    out.append("pins, conditions and edges, and its growth over the 40 ps figure.")
    out.append("")
    rows = []
    for name, data_pins in (("SDFHx1_ASAP7_75t_L", ("D",)), ("SDFHx1_ASAP7_75t_L", ("SI",)),
                            ("SDFHx1_ASAP7_75t_L", ("SE",)), ("ICGx1_ASAP7_75t_L", ("ENA",)),
                            ("ICGx1_ASAP7_75t_L", ("SE",))):
        body = cell(seq, name)
        figures = constraint(body, data_pins, "setup_rising", clock_slew=40.0)
        short = "%s %s" % (name.replace("_ASAP7_75t_L", ""), data_pins[0])
        rows.append(["%s setup" % short] + fmt(figures))
        base = figures[SLEWS.index(40.0)]
        rows.append(["%s growth over 40 ps" % short] + fmt([f - base for f in figures]))
    out.append(write_table(["figure"] + slews, rows, widths))
    out.append("")

    out.append("Tree buffers' output slew, SS against TT")
    out.append("----------------------------------------")
    out.append("")
    out.append("Largest of rise and fall output transition with a 20 ps input edge, at %.2f fF." % BUFFER_LOAD_FF)
    out.append("")
    rows = []
    for name in ("BUFx4_ASAP7_75t_L", "BUFx12f_ASAP7_75t_L", "BUFx16f_ASAP7_75t_L", "BUFx24_ASAP7_75t_L"):
        ss = output_slew(cell(buffers_ss, name), BUFFER_LOAD_FF)
        tt = output_slew(cell(buffers_tt, name), BUFFER_LOAD_FF)
        rows.append([name.replace("_ASAP7_75t_L", ""), "%.1f" % ss, "%.1f" % tt, "%.2f" % (ss / tt)])
    out.append(write_table(["buffer", "SS", "TT", "SS / TT"], rows, [12, 8, 8, 8]))
    out.append("")

    out.append("Edge displacement from a disturbance")
    out.append("------------------------------------")
    out.append("")
    out.append("A disturbance of a tenth of the supply on a node moves its crossing of the")
    out.append("threshold by about a tenth of the time the edge takes across the full swing, which")
    out.append("is the 10 to 90% slew divided by 0.8.")
    out.append("")
    rows = [["displacement"] + ["%.1f" % (s * 0.1 / 0.8) for s in SLEWS]]
    out.append(write_table(["figure"] + slews, rows, widths))
    print("\n".join(out))


if __name__ == "__main__":
    main()
