#!/bin/sh
# The kit's density deck and a stricter copy of its antenna deck on one GDS
set -eu

gds=$1
out=$2
threads=${THREADS:-2}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")

# Density, with no fill in the block
klayout -b -r "$decks/density.drc" -rd input="$gds" -rd topcell=dsc -rd threads="$threads" \
  -rd log="$out/density_deck.log" -rd report="$out/density.lyrdb" > "$out/density.log" 2>&1
grep -q 'TopMetal2  Density' "$out/density.log"
grep 'Density % =' "$out/density.log" | sed 's/.*: //' > "$out/density.txt"

# Antennas with protection from diffusion counted layer by layer
# The stock deck takes any diffusion on a net (a driver's drain or a diode) as
# protection at every layer once the whole net joins it. This copy takes it only
# at a layer whose partial net (the metal up to that layer that reaches the
# gate) joins it, and holds every other layer to the limit without diffusion.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/antenna_strict.drc"
for change in "'d' => diode }, \"put('has_diode', 0)\"" '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area('; do
  grep -qF -- "$change" "$out/antenna_strict.drc"
done
klayout -b -r "$out/antenna_strict.drc" -rd input="$gds" -rd topcell=dsc -rd threads="$threads" \
  -rd report="$out/antenna_strict.lyrdb" > "$out/antenna_strict.log" 2>&1
grep -q 'Executing rule Ant.i' "$out/antenna_strict.log"

# Nets over the cumulative limit, with the gate's place
${PYTHON:-python3} - "$out/antenna_strict.lyrdb" > "$out/antenna_strict.txt" <<'EOF'
import re
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
worst = {}
for item in root.find("items").iter("item"):
    values = [value.text or "" for value in item.iter("value")]
    place = next(value for value in values if value.startswith("polygon"))
    ratios = [float(value.split(":")[1]) for value in values if re.match(r"\[#sum_m1_\w+\] float", value)]
    corner = re.search(r"\(([-\d.]+),([-\d.]+)", place).groups()
    key = tuple(round(float(number), 2) for number in corner)
    worst[key] = max(worst.get(key, 0.0), max(ratios, default=0.0))
for (x, y), ratio in sorted(worst.items(), key=lambda entry: -entry[1]):
    print(f"{ratio:8.1f}  gate at ({x}, {y})")
print(f"{len(worst)} gate shapes over the limit")
EOF
cat "$out/density.txt" "$out/antenna_strict.txt"
