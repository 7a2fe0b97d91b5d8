"""Kit sequential Liberty with clock gates that OpenSTA times as in silicon, for scan shift."""

import argparse
import collections
import pathlib
import re
import sys

# With SE held at 1, OpenSTA takes a clock gate's unconditional CLK to GCLK
# arc for the default of this conditional fall arc and disables it, so no
# rising edge passes the gate and every gated register goes unclocked. The
# condition is dropped from the arc alone; power and pulse-width groups keep it.
CONDITION = 'when : "(ENA) + (!ENA * SE)";'
ARC = "timing_type : combinational_fall;"

# Without a function on GCLK, OpenSTA sets the output of a clock gate to 0
# whenever ENA is 0 and never looks at SE, so a gate whose enable is held low
# while scan_en holds it open stops the clock. The SRAM gates are such gates in
# shift. GCLK gets the gate's logic as seen at the rising clock edge.
GATED_CLOCK_PIN = re.compile(r"\s*pin\s*\(\s*\"?GCLK\"?\s*\)\s*\{")
GATED_CLOCK_FUNCTION = '      function : "(CLK * (ENA + SE))";\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    lines = args.source.read_text().splitlines(keepends=True)
    kept = []
    cell = None
    gates = set()
    dropped = collections.Counter()
    functions = collections.Counter()
    for index, line in enumerate(lines):
        match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)", line)
        if match:
            cell = match.group(1)
        if "clock_gating_integrated_cell" in line:
            gates.add(cell)
        if line.strip() == CONDITION and index > 0 and lines[index - 1].strip() == ARC:
            dropped[cell] += 1
            continue
        kept.append(line)
        if cell in gates and GATED_CLOCK_PIN.match(line):
            kept.append(GATED_CLOCK_FUNCTION)
            functions[cell] += 1

    if not gates or set(dropped) != gates or set(dropped.values()) != {1}:
        sys.exit(f"{args.source}: clock gates {sorted(gates)}, conditions dropped {dict(dropped)}")
    if set(functions) != gates or set(functions.values()) != {1}:
        sys.exit(f"{args.source}: clock gates {sorted(gates)}, GCLK functions added {dict(functions)}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("".join(kept))
    print(f"{args.output}: condition dropped from the GCLK fall arc and GCLK function added in {len(gates)} clock gates")


if __name__ == "__main__":
    main()
