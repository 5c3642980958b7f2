# Constraints for the views
import argparse
import re
import sys

CLOCK_DRIVER = re.compile(r"^set_driving_cell .*\[get_ports \{core_clk fabric_clk\}\]\s*$")
CLOCK_PORT = re.compile(r"^create_clock -name (\w+) -period (\S+) \[get_ports (\w+)\]\s*$")


def fail(message):
    print(f"sdc: {message}", file=sys.stderr)
    sys.exit(1)


# Remove the lines that match a pattern, which must match exactly count lines
def drop(lines, pattern, count, what):
    kept = [line for line in lines if not re.search(pattern, line)]
    if len(lines) - len(kept) != count:
        fail(f"expected {count} line(s) of {what}, found {len(lines) - len(kept)}")
    return kept


# Replace one line that matches a pattern by new lines
def replace(lines, pattern, new_lines, what):
    places = [index for index, line in enumerate(lines) if re.search(pattern, line)]
    if len(places) != 1:
        fail(f"expected one line of {what}, found {len(places)}")
    return lines[:places[0]] + new_lines + lines[places[0] + 1:]


# Read each clock's early and late arrival at the reference register, by mode, in ps
def read_arrivals(path, mode):
    arrivals = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}: unreadable line '{line.strip()}'")
            if fields[0] == mode:
                arrivals[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
    return arrivals


parser = argparse.ArgumentParser()
parser.add_argument("kind", choices=["model", "module"])
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--mode")
parser.add_argument("--corner")
parser.add_argument("--arrivals")
arguments = parser.parse_args()

with open(arguments.source) as stream:
    lines = stream.read().splitlines()
if not lines or not lines[0].startswith("# "):
    fail(f"{arguments.source} has no title line")

# Leave the clock ports undriven
# write_timing_model adds the driving cell's delay to every arc of the model, and the module's own
# clock tree drives these ports, so the views are written from an ideal edge at the port.
lines = drop(lines, CLOCK_DRIVER.pattern, 1, "clock-port driving cells")

if arguments.kind == "model":
    lines[0] = f"{lines[0]}, without clock-port drivers, for the timing models (written by flow/views/sdc.py)"
    print(f"sdc: {arguments.out} from {arguments.source}, clock-port driving cells left out")

else:
    arrivals = read_arrivals(arguments.arrivals, arguments.mode)
    lines[0] = f"{lines[0]} at {arguments.corner}, for the module (written by flow/views/sdc.py)"

    # Add virtual clocks for the budgets of each port clock
    clocks = [CLOCK_PORT.match(line) for line in lines]
    clocks = [match for match in clocks if match]
    if sorted(match.group(1) for match in clocks) != ["core_clk", "fabric_clk"]:
        fail(f"{arguments.source}: expected create_clock on core_clk and fabric_clk")
    last = max(index for index, line in enumerate(lines) if CLOCK_PORT.match(line))
    virtual = [
        "",
        "# The port budgets count from each clock's arrival at the block's reference register, the one",
        "# nearest the mean arrival, late for -max and early for -min. The arrivals were measured on the",
        f"# routed block at {arguments.corner}, and virtual clocks carry them as source latency. The clock of the",
        "# outputs carries them the other way round, because a capturing clock's early latency sets the",
        "# setup check.",
    ]
    for match in clocks:
        name, period = match.group(1), match.group(2)
        if name not in arrivals:
            fail(f"{arguments.arrivals} gives no {arguments.mode} arrival for {name}")
        early, late, _ = arrivals[name]
        for suffix, first, second in (("inputs", early, late), ("outputs", late, early)):
            virtual.append(f"create_clock -name {name}_{suffix} -period {period}")
            virtual.append(f"set_clock_latency -source -early {first:.1f} [get_clocks {name}_{suffix}]")
            virtual.append(f"set_clock_latency -source -late {second:.1f} [get_clocks {name}_{suffix}]")
    lines = lines[:last + 1] + virtual + lines[last + 1:]

    # Refer the port budgets to the virtual clocks
    lines = drop(lines, r"^source /opt/signoff/sdc\.tcl\s*$", 1, "the sign-off helper")
    for clock, variable in (("core_clk", "outside"), ("fabric_clk", "fabric_outside")):
        lines = replace(lines, rf"^set {variable} \[at_mean_arrival {clock}\]\s*$",
                        [f"set {variable} [list -clock {clock}_inputs]",
                         f"set {variable}_outputs [list -clock {clock}_outputs]"], f"the {clock} budget reference")
        outputs = 0
        for index, line in enumerate(lines):
            if line.startswith(f"set_output_delay {{*}}${variable} "):
                lines[index] = line.replace(f"{{*}}${variable} ", f"{{*}}${variable}_outputs ", 1)
                outputs += 1
        if not outputs:
            fail(f"no output budget counts from ${variable}")

    # Extend the crossing bounds to the virtual clocks
    crossings = 0
    for index, line in enumerate(lines):
        if line.startswith(("set_max_delay", "set_false_path")) and "[get_clocks " in line:
            line, count = re.subn(r"\[get_clocks (core_clk|fabric_clk)\]",
                                  r"[get_clocks {\1 \1_inputs \1_outputs}]", line)
            lines[index] = line
            crossings += count
    if crossings != 8:
        fail(f"expected 8 clock references in the crossing bounds, found {crossings}")

    # Leave out the SRAM derates, which name cells inside the block
    places = [index for index, line in enumerate(lines) if line.startswith("set sram_cells ")]
    if (len(places) != 1 or not lines[places[0] - 1].startswith("# The SRAM views are typical only")
            or lines[places[0] - 2].strip()):
        fail("expected one SRAM cell list under its comment")
    lines = lines[:places[0] - 2] + lines[places[0] + 1:]
    lines = drop(lines, r"\$sram_cells", 2, "SRAM derates")
    print(f"sdc: {arguments.out} from {arguments.source} at {arguments.corner}, "
          + ", ".join(f"{name} at {arrivals[name][2]} +{arrivals[name][0]:.1f}/+{arrivals[name][1]:.1f} ps"
                      for name in sorted(arrivals)))

with open(arguments.out, "w") as stream:
    stream.write("\n".join(lines) + "\n")
