#!/bin/bash
# Antenna check of a GDS with the kit's own KLayout antenna deck, made strict: a diffusion (a driver or a diode)
# protects a gate only from the metal layer that joins it to that gate, and the flag that waives the cumulative
# ratio for a net with a diode anywhere is off. The kit's deck reads the whole net for its diode flag, so it passes
# a net whose driver only a higher metal reaches, which is how an SRAM input breaks the rule. The strict copy is
# written at run time from the kit's deck into the output folder; each edit must hit exactly once.
#   scripts/antenna_strict.sh GDS TOPCELL OUTDIR [THREADS]
# Prints one line for each marker and ends on 'PASS antenna-strict' or 'FAIL antenna-strict'.
set -u
gds=$1 top=$2 out=$3 threads=${4:-4}
fail() { echo "FAIL antenna-strict: $*"; exit 1; }
deck_dir=${PDK_ROOT:?}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
deck=$deck_dir/antenna.drc
[ -f "$deck" ] || fail "the kit's deck $deck is missing"
[ -f "$gds" ] || fail "no GDS at $gds"
mkdir -p "$out" || fail "cannot make $out"
# KLayout reads a relative report path from the layout's folder
out=$(realpath "$out")
for pattern in 'area(d) > 0.16 ? 1 : 0' '{ var =>' 'area(#{var})'; do
    [ "$(grep -cF "$pattern" "$deck")" = 1 ] || fail "the kit's deck does not hold '$pattern' exactly once"
done
[ "$(grep -c '^ *script_dir = ' "$deck")" = 1 ] || fail "the kit's deck does not set script_dir exactly once"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck" > "$out/strict.drc" || fail "sed failed"
grep -qF '"put('"'"'has_diode'"'"', 0)"' "$out/strict.drc" || fail "the diode flag was not turned off"
grep -qF '{ "d" => diode, var => eval(layer.to_s) }' "$out/strict.drc" || fail "the layer loop was not edited"
grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc" || fail "the ratio was not edited"
rm -f "$out/antenna.lyrdb"
klayout -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
    -rd threads="$threads" > "$out/klayout.log" 2>&1 || fail "klayout stopped, see $out/klayout.log"
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report, see $out/klayout.log"
python3 - "$out/antenna.lyrdb" <<'PYTHON'
import re
import sys
import xml.etree.ElementTree as ET

root = ET.parse(sys.argv[1]).getroot()
categories = [c.findtext("name") for c in root.iter("category")]
if not any(name and name.startswith("Ant.") for name in categories):
    print("FAIL antenna-strict: the report names no antenna rule")
    sys.exit(1)
# the cumulative ratio that each metal's rule reads, as the deck names it
ratio_names = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
count = {}
for item in root.find("items").iter("item"):
    category = item.findtext("category").strip("'")
    count[category] = count.get(category, 0) + 1
    xs, ys, properties = [], [], {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:") or text.startswith("box:"):
            for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text):
                xs.append(float(x))
                ys.append(float(y))
        else:
            match = re.match(r"\[#?(\w+)\]\s+\w+:\s+(\S+)", text)
            if match:
                properties[match.group(1)] = match.group(2)
    where = f"({min(xs):.2f} {min(ys):.2f}) to ({max(xs):.2f} {max(ys):.2f})" if xs else "no position"
    layer = category.split("_", 1)[-1]
    ratio = properties.get(ratio_names.get(layer, ""), "")
    print(f"marker {category} {where}" + (f" ratio {float(ratio):.1f}" if ratio else ""))
for category in sorted(count):
    print(f"{category}: {count[category]} markers")
if count:
    print(f"FAIL antenna-strict: {sum(count.values())} markers in {len(count)} rules")
    sys.exit(1)
print(f"PASS antenna-strict: no marker in {len([c for c in categories if c and c.startswith('Ant.')])} antenna rules")
PYTHON
