import os
import re
import sys

source, stage, destination = sys.argv[1:4]

# The top's netlist leaves the clock pin of u_merger open, and the top's
# parasitics lose that pin, so the design still reads whole. Every other file
# is linked unchanged.
for level in ("hazard_bank", "merger", "release_unit"):
    os.makedirs(os.path.join(destination, level), exist_ok=True)
    for name in (f"{stage}.v", f"{stage}_slow.spef", f"{stage}_fast.spef", f"{stage}.spef"):
        original = os.path.abspath(os.path.join(source, level, name))
        if not os.path.exists(original):
            continue
        copy = os.path.join(destination, level, name)
        if os.path.lexists(copy):
            os.remove(copy)
        if level != "release_unit":
            os.symlink(original, copy)
            continue

        with open(original) as text:
            lines = text.readlines()
        if name.endswith(".v"):
            start = next(i for i, line in enumerate(lines) if re.match(r"^\s*merger u_merger \(", line))
            end = next(i for i in range(start, len(lines)) if lines[i].rstrip().endswith(");"))
            for i in range(start, end + 1):
                lines[i] = re.sub(r"\.clk\([^)]*\)", ".clk(merger_clock_open)", lines[i])
            module_end = next(i for i, line in enumerate(lines) if line.rstrip().endswith(");"))
            lines.insert(module_end + 1, " wire merger_clock_open;\n")
        else:
            mapped = [line.split()[0] for line in lines if re.match(r"^\*\d+ u_merger$", line.strip())]
            instance = re.escape(mapped[0] if mapped else "u_merger")
            pin = re.compile(rf"(^|\s){instance}:clk(\s|$)")
            lines = [line for line in lines if not pin.search(line)]
        with open(copy, "w") as out:
            out.writelines(lines)
        print(f"{copy}: clock pin of u_merger left open")
