# Deliberate test bug: broken copies of the views for the views check
import argparse
import re
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    print(f"break_views: {message}", file=sys.stderr)
    sys.exit(1)


# Shift the SS setup value of sym_data[0] for a rising input by 3 ps
with open(f"{arguments.views}/tx_dpd_SS.lib") as stream:
    text = stream.read()
pin = re.search(r'pin\("sym_data\[0\]"\) \{.*?\n    \}', text, re.S)
if not pin:
    fail("no pin sym_data[0] in the SS model")
arc = re.search(r'timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\)', pin.group(0))
if not arc:
    fail("no rising setup value on sym_data[0]")
start = pin.start() + arc.start(1)
shifted = float(arc.group(1)) + 3.0
text = text[:start] + f"{shifted:.5f}" + text[pin.start() + arc.end(1):]
with open(f"{arguments.out}/tx_dpd_SS.lib", "w") as stream:
    stream.write(text)
print(f"break_views: SS setup of sym_data[0] rise from {arc.group(1)} to {shifted:.5f} ps")

# Hand the SS model over as the FF one, late and early; the SS early model stays as it is
shutil.copy(f"{arguments.views}/tx_dpd_SS.lib", f"{arguments.out}/tx_dpd_FF.lib")
shutil.copy(f"{arguments.views}/tx_dpd_SS_early.lib", f"{arguments.out}/tx_dpd_SS_early.lib")
shutil.copy(f"{arguments.views}/tx_dpd_SS_early.lib", f"{arguments.out}/tx_dpd_FF_early.lib")
print("break_views: FF models, late and early, replaced by the SS ones")

# Move dac_code[0] 10 um into the block, off the east edge
with open(f"{arguments.views}/tx_dpd.lef") as stream:
    text = stream.read()
pin = re.search(r"  PIN dac_code\[0\]\n.*?  END dac_code\[0\]\n", text, re.S)
if not pin:
    fail("no pin dac_code[0] in the abstract")
moved = []


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    moved.append((x0, x1))
    return f"RECT  {x0 - 10:.3f} {y0:.3f} {x1 - 10:.3f} {y1:.3f} ;"


body = re.sub(r"RECT\s+([-0-9. ]+?)\s*;", move, pin.group(0))
if not moved:
    fail("dac_code[0] has no shape")
text = text[:pin.start()] + body + text[pin.end():]
with open(f"{arguments.out}/tx_dpd.lef", "w") as stream:
    stream.write(text)
print(f"break_views: dac_code[0] moved from x = {moved[0][0]:g} to {moved[0][0] - 10:g} um")
