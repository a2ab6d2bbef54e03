# A copy of a patched netlist in which the first new cell that reads a voxel bit reads the next bit instead.
#
#   python3 tests/cases/functional_bad/spoil.py fn_patched.v spoiled.v
import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(fmt_cell_\d+ \([^;]*?\\blend\.voxel\[)(\d+)(\] )", re.S)
match = pattern.search(text)
if match is None:
    sys.exit("no new cell reads a voxel bit")
bit = int(match.group(2))
text = text[:match.start(2)] + str((bit + 1) % 12) + text[match.end(2):]
print(f"{match.group(1).split()[0]} reads blend.voxel[{(bit + 1) % 12}] in place of blend.voxel[{bit}]")
with open(target, "w") as handle:
    handle.write(text)
