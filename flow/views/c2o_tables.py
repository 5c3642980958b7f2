# Write the block's clock-to-output tables into its timing models
#
# write_timing_model gives each output the delay of its driver against the total capacitance at
# the driver, with the output wire lumped into the pin's capacitance, and the late arc only. This
# script takes the model's cell as written (inputs, clock tree paths, area and supplies) and puts
# in every output's timing tables from the block's own timing of the routed database (model.tcl:
# the arrival at the port from the clock port's edge, and the slew at the port, late and early,
# at each external load). The output pins get no capacitance of their own, so the tables' index
# is the module's load on the port.
#
# Two libraries come out: the late one for setup (read_liberty -max) and the early one for hold
# (read_liberty -min); they differ only in the outputs' tables.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True, help="the model as write_timing_model wrote it")
parser.add_argument("--figures", required=True, help="clock-to-output figures of model.tcl")
parser.add_argument("--corner", required=True)
parser.add_argument("--late", required=True)
parser.add_argument("--early", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"c2o_tables: {message}", file=sys.stderr)
    sys.exit(1)


# Read the figures: one line a side, port, clock, edge, transition and load
with open(arguments.figures) as stream:
    lines = [line.split() for line in stream if line.strip()]
if not lines or lines[-1] != ["complete"]:
    fail(f"{arguments.figures} is incomplete")
if lines[0] != ["corner", arguments.corner]:
    fail(f"{arguments.figures} is not for corner {arguments.corner}")
if lines[1][0] != "loads":
    fail(f"{arguments.figures} names no loads")
loads = [float(value) for value in lines[1][1:]]
figures = {}
for fields in lines[2:-1]:
    if len(fields) != 8 or fields[0] not in ("max", "min") or fields[3] != "rising" \
            or fields[4] not in ("rise", "fall"):
        fail(f"unparsed line '{' '.join(fields)}'")
    side, port, clock, edge, rf = fields[:5]
    load, delay, slew = (float(value) for value in fields[5:])
    figures.setdefault((side, port, clock), {}).setdefault(rf, {})[load] = (delay, slew)
for key, tables in figures.items():
    for rf, points in tables.items():
        if sorted(points) != sorted(loads):
            fail(f"{' '.join(key)} {rf} has figures at {sorted(points)}, not at every load")

with open(arguments.model) as stream:
    text = stream.read()

# The loads' template goes after the model's own templates
templates = list(re.finditer(r"\n  lu_table_template\([^)]*\) \{\n.*?\n  \}", text, re.S))
if not templates:
    fail(f"{arguments.model} has no table template")
index = ", ".join(f"{load:.5f}" for load in loads)
template = ("\n  lu_table_template(output_load) {\n    variable_1 : total_output_net_capacitance;\n"
            f"    index_1(\"{index}\");\n  }}")
text = text[:templates[-1].end()] + template + text[templates[-1].end():]


def timing_group(side, port, clock):
    tables = figures[(side, port, clock)]
    body = [f'      timing() {{', f'        related_pin : "{clock}";', '        timing_type : rising_edge;']
    for rf in ("rise", "fall"):
        if rf not in tables:
            continue
        points = tables[rf]
        for kind, column in ((f"cell_{rf}", 0), (f"{rf}_transition", 1)):
            values = ", ".join(f"{points[load][column]:.5f}" for load in loads)
            body += [f"        {kind}(output_load) {{", f'          index_1("{index}");',
                     f'          values("{values}");', "        }"]
    body.append("      }")
    return "\n".join(body)


def rewrite(side):
    written = set()

    def pin(match):
        name, body = match.group(1), match.group(2)
        if "direction : output;" not in body:
            return match.group(0)
        clocks = sorted(clock for (kind, port, clock) in figures if kind == side and port == name)
        kinds = set(re.findall(r"timing_type : (\w+);", body))
        if kinds - {"rising_edge"}:
            fail(f"output {name} has arcs of kind {' '.join(sorted(kinds - {'rising_edge'}))}")
        related = sorted(set(re.findall(r'related_pin : "([^"]+)";', body)))
        if related != clocks:
            fail(f"output {name}: the model relates it to {related}, the figures to {clocks}")
        written.add(name)
        groups = "\n".join(timing_group(side, name, clock) for clock in clocks)
        return (f'    pin("{name}") {{\n      direction : output;\n      capacitance : 0;\n'
                + (groups + "\n" if groups else "") + "    }\n")

    result = re.sub(r'    pin\("([^"]+)"\) \{\n(.*?)\n    \}\n', pin, text, flags=re.S)
    ports = {port for (kind, port, clock) in figures if kind == side}
    if ports - written:
        fail(f"{len(ports - written)} outputs with figures are not in the model, such as {sorted(ports - written)[0]}")
    return result, len(written)


late, count = rewrite("max")
early, _ = rewrite("min")
name = f"tx_dpd_{arguments.corner}"
if not re.search(rf"^library \({name}\) \{{", early, re.M):
    fail(f"{arguments.model} is not the library {name}")
early = re.sub(rf"^library \({name}\) \{{", f"library ({name}_early) {{", early, count=1, flags=re.M)
for path, library in ((arguments.late, late), (arguments.early, early)):
    with open(path, "w") as stream:
        stream.write(library)
print(f"c2o_tables: {count} outputs' tables at {len(loads)} loads from {arguments.figures} "
      f"into {arguments.late} and {arguments.early}")
