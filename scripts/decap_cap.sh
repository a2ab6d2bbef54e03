#!/bin/sh
# Capacitance between VDD and VSS of the kit's decap cells at 1.2 V, typical
# models, from a small-signal analysis at 1 MHz in ngspice
set -eu
kit=$PDK_ROOT/ihp-sg13g2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cat > "$work/.spiceinit" <<INIT
set ngbehavior=hsa
set ng_nomodcheck
osdi $kit/libs.tech/ngspice/osdi/psp103.osdi
INIT
cat > "$work/decap.sp" <<DECK
* decap cell capacitance
.lib $kit/libs.tech/ngspice/models/cornerMOSlv.lib mos_tt
.include $kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
V8 vdd8 0 dc 1.2 ac 1
X8 vdd8 0 sg13g2_decap_8
V4 vdd4 0 dc 1.2 ac 1
X4 vdd4 0 sg13g2_decap_4
.control
ac lin 1 1e6 1e6
let c8 = -imag(i(V8)) / (2 * pi * 1e6)
let c4 = -imag(i(V4)) / (2 * pi * 1e6)
print c8 c4
.endc
.end
DECK
cd "$work"
ngspice -b decap.sp > decap.log 2>&1 || { cat decap.log; echo "FAIL ngspice"; exit 1; }
c8=$(sed -n 's/^c8 = //p' decap.log)
c4=$(sed -n 's/^c4 = //p' decap.log)
[ -n "$c8" ] && [ -n "$c4" ] || { cat decap.log; echo "FAIL no capacitance printed"; exit 1; }
echo "sg13g2_decap_8 $c8 F"
echo "sg13g2_decap_4 $c4 F"
