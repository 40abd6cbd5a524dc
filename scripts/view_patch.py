"""Put the derated input checks into a timing view.

Usage: view_patch.py RAW_LIB CHECKS_TSV OUTPUT_LIB [BOUND_PORTS]

RAW_LIB is write_timing_model's view, CHECKS_TSV the table that
scripts/view_checks.tcl measured in the same session. Each setup_rising and
hold_rising arc of RAW_LIB becomes a table over the constrained pin's
transition with the derated checks. The 'plain' rows (no derate, zero
transition) must equal the model's own scalar values within 0.05 ps, and
every check arc must have a measured row and every measured row an arc;
anything else fails, and no output is written.

BOUND_PORTS, comma-separated, names inputs whose paths the SDC bounds with
set_max_delay: view_checks.tcl counts every check from the capture clock's
next edge, and where the bound differs from that clock's period (the top's
fab_rst_n: 1000 ps into fab_clk flops, period 2000 ps) its plain check
differs from the model's by a constant. For these ports alone the model's
value stands at zero transition with no derate, and the derated checks are
the model's value plus each derated row less the plain row, which the
reference cancels out of. Each such port must have a check arc in the view,
and each of its differences is printed.
"""

import re
import sys

TOLERANCE = 0.05  # ps; the model prints five decimals
TEMPLATE = "view_check_slew"


def fail(message):
    print(f"view_patch: FAIL {message}")
    sys.exit(1)


def read_checks(path):
    derated = {}
    plain = {}
    slews = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["pass", "slew", "port", "check", "rise", "fall"]:
            fail(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} has {len(fields)} fields")
            name, slew, port, check, rise, fall = fields
            key = (port, check)
            values = []
            for text in (rise, fall):
                try:
                    values.append(float(text) if text else None)
                except ValueError:
                    fail(f"{path}:{number} has the value {text!r}")
            if name == "plain":
                plain[key] = values
            elif name == "derated":
                slew = float(slew)
                if slew not in slews:
                    slews.append(slew)
                derated.setdefault(key, {})[slew] = values
            else:
                fail(f"{path}:{number} names the pass {name!r}")
    if not slews or not plain:
        fail(f"{path} lacks the derated or the plain pass")
    if slews != sorted(slews):
        fail(f"{path} has its transitions out of order: {slews}")
    return derated, plain, slews


def patch(raw_path, derated, plain, slews, bound_ports=()):
    pin = None
    check = None
    edge = None
    seen = set()
    bound_seen = set()
    differences = []
    worst = {}
    out = []
    lines = open(raw_path).read().split("\n")
    template_done = False
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            check = None
        match = re.match(r"\s*timing_type\s*:\s*(setup_rising|hold_rising)\s*;", line)
        if match:
            check = match.group(1).split("_")[0]
        elif re.match(r"\s*timing_type\s*:", line):
            check = None
        match = re.match(r"(\s*)(rise|fall)_constraint\(scalar\)\s*\{", line)
        if match and check:
            edge = match.group(2)
            out.append(f"{match.group(1)}{edge}_constraint({TEMPLATE}) {{")
            continue
        match = re.match(r'(\s*)values\("([-0-9.eE+]+)"\);', line)
        if match and check and edge:
            key = (pin, check)
            index = 0 if edge == "rise" else 1
            if key not in plain or key not in derated:
                fail(f"no measured {check} check for {pin}")
            model = float(match.group(2))
            measured = plain[key][index]
            if measured is None:
                fail(f"no measured {check} {edge} check for {pin}, the model has {model}")
            offset = 0.0
            if pin in bound_ports:
                offset = model - measured
                bound_seen.add(pin)
                print(f"view_patch: {pin} {check} {edge}: bounded input, the model has {model:.3f} ps and the "
                      f"analysis from the next edge {measured:.3f} ps; derated rows shifted by {offset:+.3f} ps")
            else:
                differences.append(abs(measured - model))
            if abs(measured + offset - model) > TOLERANCE:
                fail(f"{pin} {check} {edge}: the model has {model:.3f} ps, the same analysis without derate "
                     f"{measured:.3f} ps")
            row = []
            for slew in slews:
                value = derated[key].get(slew, [None, None])[index]
                if value is None:
                    fail(f"no derated {check} {edge} check for {pin} at {slew}")
                row.append(value + offset)
            gain = row[0] - model
            if check not in worst or gain > worst[check][0]:
                worst[check] = (gain, pin, edge)
            seen.add(key)
            out.append(f'{match.group(1)}values("{", ".join(f"{value:.5f}" for value in row)}");')
            edge = None
            continue
        out.append(line)
        if not template_done and re.match(r"\s*nom_voltage\s*:", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append("")
            out.append(f"{indent}lu_table_template({TEMPLATE}) {{")
            out.append(f"{indent}  variable_1 : constrained_pin_transition;")
            out.append(f'{indent}  index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");')
            out.append(f"{indent}}}")
            template_done = True
    if not template_done:
        fail(f"{raw_path} has no nom_voltage line to put the template after")
    missing = set(plain) - seen
    if missing:
        fail(f"{len(missing)} measured checks have no arc in the view, e.g. {sorted(missing)[:3]}")
    if not seen:
        fail(f"{raw_path} has no setup or hold arc")
    if set(bound_ports) - bound_seen:
        fail(f"bounded inputs with no check arc in the view: {sorted(set(bound_ports) - bound_seen)}")
    if not differences:
        fail(f"{raw_path} has no check outside the bounded inputs to compare with the model")
    return out, len(seen), max(differences), worst


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: view_patch.py RAW_LIB CHECKS_TSV OUTPUT_LIB [BOUND_PORTS]")
    raw_path, checks_path, output = sys.argv[1:4]
    bound_ports = tuple(name for name in (sys.argv[4].split(",") if len(sys.argv) == 5 else []) if name)
    derated, plain, slews = read_checks(checks_path)
    lines, count, difference, worst = patch(raw_path, derated, plain, slews, bound_ports)
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"view_patch: {count} checks at transitions {', '.join(f'{s:g}' for s in slews)} ps; "
          f"model and plain analysis within {difference:.3f} ps")
    for check, (gain, pin, edge) in sorted(worst.items()):
        print(f"view_patch: largest {check} increase at {slews[0]:g} ps: {gain:+.1f} ps ({pin} {edge})")
    print(f"view_patch: wrote {output}")


if __name__ == "__main__":
    main()
