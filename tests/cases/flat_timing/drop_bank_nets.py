import os
import re
import sys

source, stage, destination = sys.argv[1:4]

# Every level's netlist and parasitics are linked unchanged, except the bank's
# parasitics, which lose the nets of the release bus (rel_data), as if they
# had been extracted from an older layout.
for level in ("hazard_bank", "merger", "release_unit"):
    os.makedirs(os.path.join(destination, level), exist_ok=True)
    for name in (f"{stage}.v", f"{stage}_slow.spef", f"{stage}_fast.spef", f"{stage}.spef"):
        original = os.path.abspath(os.path.join(source, level, name))
        if not os.path.exists(original):
            continue
        copy = os.path.join(destination, level, name)
        if os.path.lexists(copy):
            os.remove(copy)
        if level != "hazard_bank" or name.endswith(".v"):
            os.symlink(original, copy)
            continue

        names = {}
        in_map = False
        dropped = 0
        keep = True
        with open(original) as spef, open(copy, "w") as out:
            for line in spef:
                if re.match(r"^\*[A-Z]", line):
                    in_map = line.startswith("*NAME_MAP")
                elif in_map and re.match(r"^\*\d+ \S+$", line):
                    index, mapped = line.split()
                    names[index] = mapped
                if line.startswith("*D_NET"):
                    net = line.split()[1]
                    keep = not names.get(net, net).replace("\\", "").startswith("rel_data[")
                    dropped += not keep
                if keep:
                    out.write(line)
                if line.startswith("*END"):
                    keep = True
        print(f"{copy}: {dropped} nets left out")
